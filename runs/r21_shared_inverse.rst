r21: the shared inverse with the new leaves and chains
======================================================

Commit b2dd05b in the work area (a clone of main with its own build folder), from
synthesis to GDS, then the whole ``signoff run`` (build/signoff/r21). It is the first run of
the inverse on two shared lanes and one reciprocal unit, with r20's clock leaves and scan
chains and the outline held at its frozen size.

Stages
------

.. code-block:: text

   1_synth 143 s     2_scan 8 s       3_floorplan 10 s    4_pdn 75 s
   5_global_place 877 s               6_detail_place 57 s 7_place 103 s
   8_cts 481 s       9_global_route 394 s                 10_route 2330 s
   10_rcx 35 s       10_eco stopped   11_final 195 s      11_gds 10 s

Synthesis gave 79,231 cells (89,711 in r18), of them 24,003 in the inverse when each unit
is mapped on its own (37,126). The floorplan kept the 226.80 x 151.20 um core at 41.8%
starting utilization. The tree stage built 435 gates with 1,338 copies and 188 leaf
buffers, and the chains changed leaf on 1,957 of 18,260 hops. Global route ended with
setup +9.4 ps and hold +9.4 ps at FF on the estimate, and hold buffers by class
``{scan hop} 1406 {scan port} 1 functional 1479``. The router ended at 0 markers.

The ECO stage read one hold miss at FF (-1.2 ps, a scan input port path), inserted one
buffer and started its patch route on two nets. Its second pass stopped with:

.. code-block:: text

   [ERROR DRT-1231] Pin u_back.u_gram.active_off\[795\]$_DFF_P_/SE does not have access point
   FLOW ERROR: ECO routing stopped: DRT-1231

The cause was not found in the session. To read the run's other figures, the routed
database was handed to the final stage unchanged (``make -C flow gds -o 10_eco.odb`` with
``10_route.odb`` copied to it), so the layout signed off below still holds the miss.

Sign-off
--------

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.001121 ns (at least 0), scan_in[2] to
              u_back.u_gram.active_diagonal[16]$_DFF_P_/SI; 1 of 38452 endpoints miss
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   figures: power_mw=47.938 clock_power_mw=7.897 clock_slew_ps=46.665 setup_slack_ns=0.01866
   SIGNOFF FAIL sinr (not signed off): 28 passed; failed: slack, record

The record check fails because runs/signoff.csv holds release 1.1's figures. The one miss
is again a scan input port path into a chain whose first flop sits in the Gram register
file, late on the tree against the register that the port budget counts from (r20 had the
same on ``scan_in[14]``). The own clock check passed: insertion 313.0 ps, skew 53.2 ps.

Cells by unit
-------------

.. list-table:: r18 (release 1.1, final) and r21 (global route, which the final stage kept)
   :header-rows: 1

   * - Unit
     - r18
     - r21
   * - Inverse unit
     - 27,110
     - 17,226
   * - Clock tree
     - 3,643
     - 2,264
   * - Hold buffers
     - 5,838
     - 2,886
   * - H buffer, Gram file, gather, lanes, queue, control and the rest
     - 60,073
     - 59,683
   * - Total
     - 96,664
     - 82,059

Before and after
----------------

.. list-table:: r18 and r21 on the extracted layout
   :header-rows: 1

   * - Figure
     - r18
     - r21
   * - Placed cells, cell area
     - 96,664, 15,708 um2
     - 82,059, 13,690 um2
   * - Hold buffers, scan hop, scan port, functional
     - 4,251, 5, 1,582
     - 1,406, 1, 1,479
   * - Clock cells (gates, buffers)
     - 3,643
     - 2,264
   * - Power, clock, sequential, combinational, SRAMs
     - 55.3, 13.2, 8.7, 5.5, 28.0 mW
     - 47.9, 7.9, 6.6, 5.5, 28.0 mW
   * - Setup at SS
     - +18.3 ps
     - +18.7 ps
   * - Hold at FF
     - +2.1 ps
     - -1.1 ps (one port path)
   * - Insertion and skew (own check)
     - 318.4 ps, 68.1 ps
     - 313.0 ps, 53.2 ps
   * - Clock-pin slew at TT
     - 34.6 ps
     - 46.7 ps
   * - Starting utilization
     - 45.9%
     - 41.8%
   * - Pool latency and interval (bench)
     - 756, 288
     - 756, 288

Aims: power 47.9 mW against 50 mW and clock 7.9 mW against 10 mW are met. The cell count
of 82,059 is 2,059 over the aim of 80,000; this is the first of the attempts on it (the
three changes of the plan's Sizing section).
