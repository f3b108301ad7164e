r18: release 1.1 from a clean checkout
======================================

This is the release run of the designed clock tree, commit 0035034, whose flow is that of
r17 (commit 3baea1f: the later commits change records and documents only). It cloned the
repository into an empty folder, with no ``build/`` link, and ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12

with only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set and an empty HOME, and with the
locked limits beside the clone, so that the lock check ran. ``SIGNOFF_CORES`` sets how
many checks run at once and changes no result. The make rebuilt every stage from
synthesis to GDS, ran the whole ``signoff run`` and then the own checks, which build the
hand-off views and read them back. ``--record`` wrote the run's figures to
runs/signoff.csv, and the file came out equal to the committed one, which r17 wrote.
``signoff run --release`` followed on the same build.

Stages
------

Every checkpoint from synthesis to the final database, DEF and netlist is byte for byte
that of the work area, whose placement r13 made and whose tree, routes and final
database r17 made; only the GDS differs, in its header's date. Both detailed routes went
through the same router passes (23,827, 2,982, 2,016, 71, 16, 5, 0).

.. code-block:: text

   1_synth 83 s      2_scan 5 s        3_floorplan 5 s     4_pdn 63 s
   5_global_place 688 s                6_detail_place 27 s 7_place 42 s
   8_cts 173 s       9_global_route 334 s                  10_route 3622 s
   10_eco 178 s      11_final 252 s    11_gds 13 s

The ECO stage found no violation on the extracted route and passed the routed database
on. ``make signoff`` exited 0 after 2 hours 17 minutes (8,217 s): 91 minutes of stages,
29 minutes of ``signoff run`` at twelve checks at once, and the own checks with the views.

Sign-off
--------

``signoff run --record`` (build/signoff/full) ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
         setup/func/SS 0.018254 ns, u_front.correlator_port[2]$_DFF_P_/QN to
                       u_front.g_correlator[1].u_correlator.a_i[7]$_DFF_P_/D
         hold/func/FF  0.002092 ns, sram_wdata[32]$_DFF_P_/QN to u_sram_a1.u_macro/wd_in[0]
   PASS  clocks       16 of 16 items passed
         slew/func/TT 34.593 ps (at most 60); 0 of 19362 pins over
         port_skew/func/SS/core_clk 0.027617 ns (at most 0.04705); 0 of 250 port registers over
   PASS  electrical   13 of 13 items passed
         slew/func/FF 0 pins over; worst _131626_/A2 0.2587 ns (at most 0.32)
   PASS  routing      0 of 96990 signal nets open, 0 shorts, 0 violations
   PASS  drc          ran 258 rules, no marker
   PASS  lvs          0 of 96992 nets open, 0 shorts, 0 of 316 ports unlabelled
   PASS  ir           drop/VDD 1.1734 %, drop/VSS 1.0009 % (at most 3)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sinr: 29 passed; not applicable: frozen, antenna, levels, faults, record

Of its 94 figures, all but the RTL simulation's run time (3.8 s against 2.8 s) equal r17's.
Frozen, antenna, levels and faults had nothing to judge (no frozen design, no antenna
rules in the kit, no hardened partition, no fault entries).

``signoff run --release`` (build/signoff/release, 27 minutes) then ended, with the same
figures but the RTL simulation's run time, and the record check now comparing 15 figures
with runs/signoff.csv:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS sinr: 30 passed; not applicable: frozen, antenna, levels, faults

Its report.json marks the run as a release, with no check left out.

The worst setup path at SS, register to register in the correlator's input select, where
a select register drives 71 loads through a buffer tree:

.. code-block:: text

     0.0049    0.0049 ^ clk (in)
     0.0171    0.0219 ^ clkroot_clk/Y (BUFx12f_ASAP7_75t_SL)
     0.0437    0.0657 ^ wire7385/Y (BUFx12f_ASAP7_75t_SL)
     ...       (five H-tree levels)
     0.0419    0.2570 ^ clkbuf_leaf_24_clkroot_clk_out/Y (BUFx8_ASAP7_75t_SL)
     0.0267    0.2838 ^ clkleaf_clk_52/Y (BUFx6f_ASAP7_75t_SL)
     0.0828    0.3676 v u_front.correlator_port[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.1632    0.6533 v place5614/Y (BUFx5_ASAP7_75t_L)           71 loads
     ...
     0.0004    1.1200 ^ u_front.g_correlator[1].u_correlator.a_i[7]$_DFF_P_/D
               1.1786 ^ capture clock at clkleaf_clk_161/Y
     -0.0280, +0.0136, -0.0260   uncertainty, reconvergence pessimism, setup time
               1.1383   data required time
               0.0183   slack (MET)

The worst hold path at FF, into an SRAM's write data, which rests on the SRAM's typical
view and is an estimate:

.. code-block:: text

     0.0137    0.1708 ^ u_front.u_ingest.u_sram_pins.g_chunk[0].u_clock_gate.u_icg_copy5/GCLK
     0.0305    0.2016 ^ sram_wdata[32]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...       (four hold buffers and one placement buffer)
     0.0012    0.2684 v u_sram_a1.u_macro/wd_in[0] (fakeram7_256x32)
     0.0035    0.2252 ^ u_sram_a1.u_macro/clk (clkleaf_sram_u_sram_a1_u_macro)
     +0.0080, -0.0170, +0.0500   uncertainty, reconvergence pessimism, hold time
               0.2663   data required time
               0.0021   slack (MET)

Own checks
----------

``make own-checks`` ran on the final layout and passed, and each check also failed on its
bad input:

.. code-block:: text

   check_clock: insertion 318.4 ps (limit 350), skew 68.1 ps (limit 80); SRAM clock pins
                283.7 to 310.0 ps; the placed database fails (clk drives a flop without a tree)
   check_floorplan: pass; the moved SRAM fails
   check_utilization: pass (45.867%); the taller core fails at 41.321%
   reset X: PASS; m_axis_tlast without its reset fails
   check_views: pass (port timing of the models within 1.66 ps of the routed block, derated);
                the moved LEF pin and the missing model pin fail
   check_cells: SLVT 3800 of 96664 logic cells, 3.93% (limit 35%); all-SLVT fails
   check_exceptions: pass; the multicycle path from the Gram register file fails
   scan shift: PASS in 126 s, 16 chains; the swapped and the tied-off chain fail

Before and after
----------------

.. list-table:: Release 1.0 (r13, stock tree) and release 1.1 (r18, designed tree), on the extracted layout
   :header-rows: 1

   * - Figure
     - r13
     - r18
   * - Insertion at SS (own check)
     - 347.5 ps
     - 318.4 ps
   * - Skew at SS (own check)
     - 70.6 ps
     - 68.1 ps
   * - Clock-pin slew at TT (sign-off)
     - 95.7 ps, 55 pins over 60
     - 34.6 ps
   * - Hold at FF (sign-off)
     - +2.8 ps
     - +2.1 ps
   * - Setup at SS (sign-off)
     - +11.3 ps
     - +18.3 ps
   * - Clock cells
     - 2,836 clock buffers, 401 ICGx1
     - 2 root buffers, 1 trunk repeater, 449 tree buffers, 544 leaf buffers (4 of them at the
       SRAMs), 2,647 ICGx4 (401 gates and 2,246 copies)
   * - Hold buffers: scan hop, scan port, functional
     - 6,788, 10, 2,711
     - 4,251, 5, 1,582
   * - Clock power at TT (sign-off, bench workload)
     - 9.1 mW of 51.3 mW
     - 13.2 mW of 55.3 mW
   * - Placed cells (sign-off)
     - 99,317
     - 96,664
   * - ``make signoff`` from a clean checkout
     - 3 h 41 min
     - 2 h 17 min

The hold buffers of r18 were counted on its final database by the class of the input that
each chain of them ends at; r13's come from r16's record. The layout picture
(runs/final.png) and the clock tree picture (runs/clock.png) were drawn from r17's
database, which is byte for byte this run's.
