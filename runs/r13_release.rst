r13: release 1.0 from a clean checkout
======================================

This is the release run of commit efcbd85, the flow of r12 with r12's setup row taken
out of ``signoff/pending``. It cloned the repository into an empty folder, with no
``build/`` link, and ran

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

with only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set and an empty HOME. The make
rebuilt every stage from synthesis to GDS, ran the whole ``signoff run`` and then the own
checks, which build the hand-off views and read them back. ``--record`` wrote the run's
figures to runs/signoff.csv, so the record check had nothing to compare (N/A); the
committed file held r09's figures.

Stages
------

Every stage repeated r12 exactly at eight threads (twelve in the router): the global
route summary is the same line for line, and both routes went through the same router
passes (23,995, 2,899, 1,975, 53, 6, 6, 0).

.. code-block:: text

   1_synth 121 s     2_scan 7 s        3_floorplan 9 s     4_pdn 75 s
   5_global_place 1222 s               6_detail_place 43 s 7_place 82 s
   8_cts 1518 s      9_global_route 940 s                  10_route 2862 s
   10_eco 3238 s     11_final 182 s    11_gds 15 s

The clock tree stage's time includes about 20 minutes in which the run was held, so that
it did not route at the same time as r12's ECO stage, which needed 39 GB. The ECO stage
again found one hold miss at FF (-0.7 ps) on the extracted route, added two cells,
routed the whole block again to zero markers, and ended at +23.3 ps of setup and +2.8 ps
of hold at FF on the flow's own extraction. The run reached the end of sign-off after 3 hours 32 minutes, with other work on the
machine.

Sign-off
--------

``signoff run`` (build/signoff/full) ended:

.. code-block:: text

   SIGNOFF OPEN sinr (not signed off): 27 passed; open: clocks; not applicable: lock,
   frozen, antenna, levels, faults, record
   OPEN  clocks   14 of 16 items passed
         slew/func/TT: 95.748 ps (at most 60), H buffer flops; 55 of 19362 pins over
   figures: synth_cells=89707 die_area_um2=38323 core_area_um2=34292 cell_area_um2=15675
   wire_length_um=6.4294e+05 power_mw=51.32 period_ns=0.941 setup_slack_ns=0.011303
   hold_slack_ns=0.002806 timed_endpoints=78794 exceptions=14 excepted_endpoints=168

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup, SS
     - +11.3 ps, ``m_axis_tready`` to ``m_axis_tdata[12]``
   * - Hold, both modes
     - SS +30.1 ps, TT +14.0 ps, FF +2.8 ps (predictor output into the H buffer)
   * - Electrical
     - no pin over its slew or capacitance limit
   * - Clock-pin slew at TT
     - 95.7 ps on 55 pins (open, pending)
   * - Routing, DRC, LVS
     - 0 violations, 0 shorts, 0 of 99,643 signal nets open; deck of 258 rules clean
   * - IR drop
     - VDD 1.17% (8.2 mV at ``u_sram_a0``), VSS 1.00% (7.0 mV at ``u_sram_b0``)
   * - Power, bench workload at TT
     - 51.3 mW, of it 28.0 mW in the SRAMs, 9.1 mW in the clock and 0.8 mW leakage
       (estimate, typical-only SRAM model)

The worst setup path at SS starts at the result stream's ``m_axis_tready`` input, whose
hold at FF (0 ps of minimum input delay) took four hold buffers, and the buffers take
90 ps of the path:

.. code-block:: text

   0.4700  0.7788 v input external delay
   0.0019  0.7807 v m_axis_tready (in)
   0.0223  0.8030 v hold16941/Y (BUFx2_ASAP7_75t_L)
   0.0210  0.8240 v hold8139/Y (BUFx2_ASAP7_75t_L)
   0.0237  0.8477 v hold8058/Y (BUFx2_ASAP7_75t_L)
   0.0226  0.8703 v input1/Y (BUFx2_ASAP7_75t_L)
   0.0240  0.8944 v hold8059/Y (BUFx2_ASAP7_75t_L)
   ...
   0.0627  1.0617 ^ place4289/Y (BUFx5_ASAP7_75t_L)     44 loads
   0.0785  1.1402 ^ _121353_/Y (AO32x1_ASAP7_75t_L)
           1.1403 ^ m_axis_tdata[12]$_SDFFCE_PN0P_/D
           1.1516   data required time
           0.0113   slack (MET)

The worst hold path at FF is a predictor output into the H buffer, captured on a gated
leaf that arrives 49 ps after the launching leaf:

.. code-block:: text

   0.1820 ^ u_front.g_predictor[0].u_predictor.prediction[14]$_DFF_P_/CLK
   0.2431 v u_front.u_hbuffer.g_copy[1].g_port[6].g_ue[1].u_entry.g_chunk[0].value[14]$_DFF_P_/D
   0.2316 ^ capture clock at the same flop, then uncertainty +8.0, pessimism -4.2,
            hold time +4.9 ps
   0.2403   data required time
   0.0028   slack (MET)

The lock check was not applicable, because the locked limits are not kept beside a clean
checkout. Frozen, antenna, levels and faults had nothing to judge (no frozen design, no
antenna rules in the kit, no hardened partition, no fault entries). ``signoff lock`` in the working repository, whose limits files are the release
commit's, passed (0 of 1 locked files missing or changed).

Own checks
----------

``make own-checks`` ran on the final layout and passed, and each check also failed on its
bad input:

.. code-block:: text

   insertion 347.5 ps (limit 350), skew 70.6 ps (limit 80)
   check_floorplan: pass; check_utilization: pass (45.9%, the larger core fails at 41.3%)
   reset X: PASS, bad input caught
   check_views: pass (port timing of the models within 1.71 ps of flat timing)
   SLVT 3043 of 99317 logic cells, 3.06% (limit 35%)
   check_exceptions: pass, the multicycle path from the Gram register file fails
   scan shift: PASS in 90 s (16 chains), broken chains caught

``make signoff`` exited 0 after 3 hours 41 minutes. The final DEF is byte for byte r12's.

The layout picture (runs/final.png) is this block.
