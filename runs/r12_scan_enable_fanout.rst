r12: fanout limit on the scan-enable tree alone
================================================

r11 met hold and the data-pin slew but lost setup (-12.1 ps on 16 correlator inputs),
because its fanout limit of 32 applied to every net and buffered the correlator's select
nets with BUFx3 fanout buffers. This run starts from r11's clock tree with two changes at
global route.

Changes
-------

- The fanout limit holds on the scan-enable tree only. Global route traces the tree from
  the ``scan_en`` port through its buffers (595 nets), keeps the 532 other nets above 32
  loads out of the fanout repair, and then repairs those for slew and capacitance alone.
- Setup is repaired again after hold at global route.

Global route
------------

.. code-block:: text

   fanout repair:  10 slew and 285 fanout violations, 460 buffers in 292 nets
   slew repair:    264 slew violations, 486 buffers in 242 nets, 23 cells resized
   setup repair:   76 endpoints, 107 cells resized
   hold repair:    1,520 endpoints, 1,514 hold buffers
   setup again:    no setup violations found

   before repair   slow setup  -5.1 ps   fast hold -13.1 ps
   after repair    slow setup +11.3 ps   fast hold  +5.1 ps   congestion markers 0
   elapsed 18 min (r11: 24 min)

r11 put 1,198 buffers into 824 nets for the design-wide limit. The correlator's path now
ends at global route with positive slack, and the worst setup endpoint has moved to the
result stream's output registers.

Detailed routing
----------------

.. code-block:: text

   router passes    23,995   2,899   1,975   53   6   6   0
   elapsed 49 min on 12 threads, peak 35.3 GB

ECO stage
---------

Extraction of the route gave:

.. code-block:: text

   slow setup WNS  +24.7 ps   (m_axis_tdata[12] output register)
   slow hold  WNS  +13.0 ps
   fast hold  WNS   -0.7 ps   (1 endpoint)

The ECO stage repaired the one hold miss with two cells, took every wire off and routed
the whole block again on the updated guides. This is the first run of that stage:

.. code-block:: text

   2 cells new or resized, 0 threshold swaps
   router passes    23,988   ...   61   6   6   0
   router markers 0, 0 left by the main route
   after the ECO, extracted   slow setup +23.3 ps   fast hold +2.8 ps
   stage 57 min, peak 38.6 GB

Partial sign-off
----------------

``signoff run --only slack,electrical,clocks`` on the final database and GDS
(build/signoff/r12_partial):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.941 setup_slack_ns=0.011303 hold_slack_ns=0.002806
   OPEN  clocks       slew/func/TT: 95.748 ps (at most 60), H buffer flops; 55 of 19362 pins over

Setup is met by 11.3 ps at sign-off (the flow's own extraction read 23.3 ps), hold by
2.8 ps at FF, and no pin is over its slew or capacitance limit. The hold buffers by class
are 6,788 on scan hops, 10 on scan ports and 2,711 on functional paths.

Clock-pin slew at TT
--------------------

The earlier attempts were the stock tree (r09, 73.1 ps on 35 pins), the leaves routed
from M2 (r10, 69.8 ps on 29 pins), and splitting the wide gated leaves in two below the
leaf buffer at the tree, measured in three variants, which added 8 to
12 ps of insertion and was not taken. The databases and logs of those
variants were not kept, so only those figures stand for them.

The tree is r11's, so the misses are the same leaves: BUFx12f leaf buffers below the H
buffer's clock gates, each driving 10 to 16 flops over 53 to 81 um of bounding box. A
fourth attempt was measured at the tree on r11's placement and not taken. Each leaf
buffer whose flops spread over more than 50 um (585 leaves) got a second buffer of the
same cell on the same input, with the flops shared between the two by position, so that
the tree keeps its depth:

.. list-table::
   :header-rows: 1

   * - At the tree, placement estimate
     - r11
     - Two buffers a wide leaf
   * - Worst clock-pin slew at TT
     - 54.7 ps
     - 45.1 ps
   * - Pins over 40 ps at TT
     - 202
     - 37
   * - Insertion at SS
     - 348.8 ps
     - 360.4 ps
   * - Clock buffers
     - 2,836
     - 3,421

The second buffer loads the net above each leaf, and the insertion went over its limit.
The estimate also reads the routed leaves' slew low (54.7 ps estimated against 92.7 ps
extracted on r11), so the gain on the routed block is not known.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - Setup at SS (sign-off)
     - -12.1 ps, 16 endpoints
     - +11.3 ps
   * - Hold at FF (sign-off)
     - +5.6 ps
     - +2.8 ps
   * - Data-pin slew and capacitance
     - met
     - met
   * - Clock-pin slew at TT
     - 92.7 ps, 70 pins
     - 95.7 ps, 55 pins
   * - Router markers (main route, ECO route)
     - 0, not run
     - 0, 0

The own checks (``make own-checks``) passed on the final database: insertion 347.5 ps and
skew 70.6 ps, SLVT 3.06% of 99,317 logic cells, no exception on the Gram register file,
the views within 1.71 ps of flat timing, and all 16 chains shifting. Each also failed on
its bad input. Routing, DRC, LVS, power and IR were left to the release run (r13), which
builds the same flow from a clean checkout.
