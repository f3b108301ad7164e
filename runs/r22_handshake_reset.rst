r22: the register handshake held through a core reset
======================================================

The RTL of commit 7b3859d in a work area (a clone of main with its own build folder),
from synthesis through detailed routing, then the ECO stage in three forms (commits
cf10e77, f9bef34 and 35af844), the final stage, GDS, the whole ``signoff run`` with
``--record`` and the own checks, with the flow of commit 35af844. The later commits change
RTL comments only, and synthesis of their RTL wrote the same netlist byte for byte, so
every stage after it kept its checkpoint. It is the first layout of the handshake in which
a core reset clears neither the core's acknowledge nor its request synchronizer.

Stages
------

.. code-block:: text

   1_synth 276 s     2_scan 16 s      3_floorplan 14 s    4_pdn 180 s
   5_global_place 1620 s              6_detail_place 148 s 7_place 200 s
   8_cts 1134 s      9_global_route 1262 s                10_route 6272 s
   10_rcx 46 s       10_eco 498 s (third form)  11_final 383 s  11_gds 32 s

The stages ran beside a second flow run for part of the time, and on this machine the
router's first two passes took 28 and 33 minutes, so the times are longer than r21's
(global placement 877 s, route 2,330 s there).

Synthesis gave 79,116 cells (79,231 in r21), and the floorplan kept the frozen core at
41.8% starting utilization. The handshake change moved global placement, and the placed
block read setup -54.5 ps on five endpoints of an elimination lane's carry chain, 25 gates
with short wires, where r21 read +1.2 ps. The tree stage repaired setup to +20.3 ps (84,887
cells, 1,396 gate copies, 193 leaf buffers). Global route ended with setup +11.8 ps and hold
+13.1 ps at FF on the estimate, 0 congestion markers, 82,535 cells and hold buffers by class
``{scan hop} 1506 {scan port} 3 functional 1682`` (r21: 82,059 cells; 1,406, 1 and 1,479).
The router ended at 0 markers after five passes (21,960, 2,803, 1,943, 58, 0).

The placement checks of the test command passed on this placement: floorplan, starting
utilization 41.766%, exceptions, SLVT share, scan shift through all chains, and
``signoff run --early`` (lock, placement, constrained, sdc), each bad input failing as it
must.

ECO stage
---------

.. code-block:: text

   routed, extracted
     slow setup WNS    -20.1 ps  TNS     -124.1 ps
     fast hold  WNS      2.1 ps  TNS        0.0 ps
   routed, extracted, shift mode
     fast hold  WNS      0.3 ps  TNS        0.0 ps

Setup missed on ten correlator input registers (``a_i`` and ``b_i`` of both lanes, behind
the select tree), 32 ps below the global-route estimate. In shift mode the worst hold was a
scan hop into ``u_back.u_inverse.u_scale.loaded[26]``. In its first form the stage repaired
shift-mode hold first, inserted one buffer there, and then stopped in repair_design:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place3709/Y' and
   net 'net3703' at grid (158175, 60705): found route to 1 pins, expected 2

It now repairs function mode first and shift-mode hold after it. Run that way, it resized
21 cells (20 threshold swaps and one inverter sized up), which took setup to +2.6 ps in
its session, inserted one hold buffer, found nothing below 3 ps in shift mode, and started
the patch route. Its passes left 520 and then 184 markers, and its third pass stopped as
r21's had, on a flop that the repair had not added:

.. code-block:: text

   [ERROR DRT-1231] Pin u_back.u_inverse.g_shared.u_eliminate.g_lane\[1\].scaled_carry\[33\]$_DFF_P_/D does not have access point

The stage took the wires off that flop's five nets and started the route again, from pin
access. The restarted route went 709, 363, 356, 181 and then 179 markers in each of its
last thirteen passes, and the stage failed on them:

.. code-block:: text

   Viol/Layer          M1     M2     M3     M4     V5
   CutSpcTbl            0      0      0      0      1
   Metal Spacing       53    121      3      0      0
   Short                0      0      0      1      0

173 of the 179 name a clock trunk net (``clk`` and the ``clknet_*_clkroot_clk_out`` nets,
which carry the double-spacing rule) against VDD or VSS on M1 and M2. The main route had
ended at 0 on the same wires, so the router could not clear in a later session what it had
drawn in the first. The first form's second pass held the same set (53 and 121 on M1 and
M2) before it stopped.

Second form: threshold swaps first (commit f9bef34)
---------------------------------------------------

In a trial session on the extracted route, repair by threshold swaps alone
(``repair_timing -sequence vt_swap``) took setup from -20.1 to +2.6 ps, but it still sized
one inverter up (``_109176_``, INVx1 to INVx2); with ``-skip_last_gasp`` as well, it made 21
swaps and no other change, with the same +2.6 ps and hold unchanged. The stage now repairs
setup that way first, falls back to the full repair only if swaps leave setup short, and
inserts hold buffers only below a floor of 1 ps (0 ps in the flow's shift view) or when a
patch route runs anyway. With swaps only, it runs no route.

This form made the 21 swaps and ran no route, and the whole sign-off then failed three
checks: lvs (60 of 82,863 nets open), parasitics (the same 60 nets without full parasitics
at each corner) and routing. odb's ``swapMaster`` takes the wires off every net of the
cell that it swaps, even between LVT and SLVT with the same footprint and pins. A trial
session that swapped the 21 cells by odb alone, without the resizer or the global router,
found all 81 of their nets without a wire afterwards.

Third form: wires kept through the repair (commit 35af844)
----------------------------------------------------------

Every signal wire is detached from its net before the repair, with the net's terminals
noted, and attached again after it to each net whose terminals are unchanged and that no
new or resized cell touches; the stage fails if a wire comes back with another length or
opcode count. On r22 it made the same 21 swaps and attached all 82,837 wires again:

.. code-block:: text

   0 cells new or resized, 21 threshold swaps
   wires attached again 82837, taken off 0
   no patch route: the route's wires are kept
   after the ECO, extracted
     slow setup WNS      2.6 ps  TNS        0.0 ps
     fast hold  WNS      2.1 ps  TNS        0.0 ps
   after the ECO, extracted, shift mode
     fast hold  WNS      0.3 ps  TNS        0.0 ps

Sign-off
--------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` with the third form ended:

.. code-block:: text

   SIGNOFF PASS sinr: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote runs/signoff.csv. The routing check took 2,504 s of the run's 42 minutes (wall clock, 13:54 to 14:36).

.. list-table::
   :header-rows: 1

   * - Figure
     - r22 (sign-off)
     - r21 (sign-off)
     - r18 (release 1.1)
   * - Setup at SS
     - +2.6 ps, ``u_front.correlator_port[2]`` to ``g_correlator[0]...b_i[7]``
     - +18.7 ps
     - +18.3 ps
   * - Hold at SS, TT, FF (both modes)
     - +3.7, +4.5, +1.7 ps, all at ``scan_in[3]`` to ``u_scale.loaded[26]`` SI
     - +7.9, +4.3, -1.1 ps
     - +15.4, +10.9, +2.1 ps
   * - Clock-pin slew at TT
     - 54.5 ps (limit 60)
     - 46.7 ps
     - 34.6 ps
   * - Port skew at SS, ``core_clk``
     - 13.9 ps (limit 47.05)
     -
     -
   * - Data-pin slew, worst
     - 314.8 ps at FF (limit 320), ``_115047_/B``, a swapped cell's input
     - no pin over
     - 258.7 ps
   * - Static IR drop, VDD and VSS
     - 1.17%, 1.00%
     - 1.17% worst
     - 1.17%, 1.00%
   * - Power at TT on the bench workload
     - 48.2 mW (clock 8.1, SRAMs 28.0)
     - 47.9 mW (clock 7.9)
     - 55.3 mW (clock 13.2)
   * - Placed cells, cell area
     - 82,535, 13,741.7 um2
     - 82,059, 13,690 um2
     - 96,664, 15,708 um2
   * - Wire length, vias
     - 623,562 um, 959,984
     -
     - 626,570 um

Setup at +2.6 ps is the ECO stage's 2 ps margin and no more. The worst hold at FF is the
scan port path that the flow's shift view read at +0.3 ps; sign-off read it at +1.7 ps in
both modes.

Own checks on the final layout
------------------------------

- Clock: insertion 316.8 ps (limit 350), skew 50.8 ps (limit 80); pass, and it fails the
  placed database as it must.
- Floorplan, starting utilization, four-state reset: pass, each bad input failing as it
  must.
- SLVT share: 3.14% of 82,535 logic cells (limit 35%); pass, and the all-SLVT copy fails.
- Exceptions on the final layout (no exception on the Gram register file and gather) and
  scan shift through all 16 chains of the final netlist: pass, and the multicycle case,
  the swapped chain and the tied enable fail as they must.
- Hand-off views: **fail**. ``check_views`` read the slow derated output arc of
  ``m_axis_tlast`` 3.04 ps off flat timing, against its tolerance of 3.0 ps (nominal
  2.89 ps; the same figure on the second form's layout). Every other pin, side, layer and
  arc was within it. The cause was not looked into in the session.

The signed-off GDS was written twice at the same moment, by this run's GDS stage and by an
own check of the second form's run that was still going, in the same build folder. A later
rewrite by the GDS script differed from it only in the 236 structures' date fields, so the
file that sign-off read is the database's.
