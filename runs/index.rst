Runs
====

Every run that decided something, with its record. WNS and TNS are setup at SS after the
named stage, with estimated parasitics, on ideal clocks up to placement and on the built
tree after it. Hold and overflow are judged from the clock tree on, DRC from detailed
routing on.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells (synthesis)
     - Cell area (um2)
   * - r01
     - first RTL, interval 12
     - detailed placement
     - -380.8
     - -85,294
     - not run
     - not run
     - not run
     - 98,742 (sum of units)
     - 15,268
   * - r02
     - interval 16, prefix adders
     - scan stitching
     - -73.2
     - -1,786
     - not run
     - not run
     - not run
     - 92,873
     - 14,585
   * - r03
     - carry-save lane products
     - scan stitching
     - -9.6
     - -94
     - not run
     - not run
     - not run
     - 89,711
     - 14,324
   * - r04
     - clock tree and global route on r03
     - global route
     - -43.2
     - -3,958
     - -5.6 (FF), +12.7 (SS)
     - 0
     - not run
     - 100,402 (after the tree)
     - not measured
   * - r05
     - repair after scan stitching
     - scan stitching
     - -0.1
     - -0.1
     - not run
     - not run
     - not run
     - 89,711
     - 14,324
   * - r06
     - buffer tree on scan_en
     - scan stitching
     - -1.2
     - -1.2
     - not run
     - not run
     - not run
     - 89,711
     - 14,324
   * - r07
     - tree and global route on r06, SRAM clock buffers, repair at global route
     - global route
     - +5.1
     - 0
     - +4.7 (FF), +17.9 (SS)
     - 0
     - not run
     - 100,242 (after the tree)
     - not measured
   * - r08
     - trial detailed route of r07, stopped in its second pass
     - detailed route (stopped)
     - not timed
     - not timed
     - not timed
     - 0
     - 31,906 after the first pass
     - as r07
     - as r07
   * - r09
     - 3:2 die, M2 and M3 kept freer at global route, router held to six passes
     - GDS (ECO reroute did not converge)
     - -10.0 (extracted)
     - -13.8
     - -29.1 (FF), -24.8 (SS), extracted
     - 0
     - 509 router markers
     - 100,527 (after the tree)
     - 17,002 (design area at routing)
   * - r10
     - clock from M2, extracted wire values, leaf-order scan, margins from extraction
     - GDS (ECO patch route stopped); full sign-off
     - +9.7 (signoff)
     - 0
     - -0.76 (FF, signoff), -6.2 (FF, flow extraction)
     - 0
     - 2 router markers; deck clean
     - 94,338 (placed, signoff)
     - 15,216 (signoff)
   * - r11
     - SRAM gap, fanout 32, hold margins 15 ps
     - GDS (final stage on the route); sign-off of slack, electrical, clocks, routing
     - -12.1 (signoff)
     - -76.2 (flow)
     - +5.6 (FF, signoff)
     - 0
     - 0 router markers
     - 99,571 logic cells
     - 17,131 (design area at global route)
   * - r12
     - fanout limit on the scan-enable tree alone, setup after hold, first ECO reroute
     - GDS from r11's tree; sign-off of slack, electrical, clocks
     - +11.3 (signoff)
     - 0
     - +2.8 (FF, signoff)
     - 0
     - 0 router markers (route and ECO)
     - 99,317 logic cells
     - 17,195 (design area at global route)
   * - r13
     - release 1.0: ``make signoff`` from a clean checkout of efcbd85
     - GDS, views, whole sign-off, own checks
     - +11.3 (signoff)
     - 0
     - +2.8 (FF, signoff)
     - 0
     - 0 router markers; deck, LVS and routing clean
     - 99,317 logic cells
     - 15,675 (signoff)
   * - r14
     - designed clock tree, trials at the tree on r13's placement
     - clock tree (six trials)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r15
     - designed tree, leaves of 24 flops in 40 um and of 16 in 30 um
     - global route (stopped, GRT-0229)
     - +20.0 (tree)
     - 0
     - +14.4 (FF, tree)
     - not run
     - not run
     - 97,698 and 99,240 (tree)
     - not run
   * - r16
     - designed tree, 16-flop leaves, fanout repair before global routing
     - GDS, views, whole sign-off, own checks
     - +14.4 (signoff)
     - 0
     - +4.0 (FF, signoff)
     - 0
     - 0 router markers; deck, LVS and routing clean
     - 96,640 placed cells
     - 15,707 (signoff)
   * - r17
     - r16 with the gate enables held to a fanout of 32
     - GDS, views, whole sign-off (SIGNOFF PASS), own checks
     - +18.3 (signoff)
     - 0
     - +2.1 (FF, signoff)
     - 0
     - 0 router markers; deck, LVS and routing clean
     - 96,664 placed cells
     - 15,708 (signoff)
   * - r18
     - release 1.1: commit 0035034 from a clean checkout
     - GDS, views, whole sign-off (SIGNOFF PASS) and its release bars, own checks
     - +18.3 (signoff)
     - 0
     - +2.1 (FF, signoff)
     - 0
     - 0 router markers; deck, LVS and routing clean
     - 96,664 placed cells
     - 15,708 (signoff)
   * - r19
     - ECO stage: extraction in a session of its own, patch route (trials on r17's route,
       hold margin 6 ps to give it work)
     - ECO, final, GDS; sign-off routing, DRC, LVS and slack only
     - +18.2 (signoff)
     - 0
     - +6.6 (FF, signoff)
     - 0
     - 0 router markers; deck, LVS and routing clean
     - 12 cells added to r17's
     - not measured
   * - r20
     - leaves by load and drivers sized to them, scan chains cut from the clock tree
       (r18's placement)
     - GDS, whole sign-off (FAIL on one port hold path, -0.19 ps)
     - +16.4 (signoff)
     - 0
     - -0.19 (FF, signoff)
     - 0
     - 0 router markers; deck, LVS and routing clean
     - 92,307 placed cells
     - 15,087 (signoff)
   * - r21
     - inverse on two shared lanes and one reciprocal unit, with r20's leaves and chains
     - GDS with the ECO stage stopped (DRT-1231); whole sign-off (FAIL on one port hold path)
     - +18.7 (signoff)
     - 0
     - -1.1 (FF, signoff)
     - 0
     - 0 router markers; deck, LVS and routing clean
     - 82,059 placed cells
     - 13,690 (signoff)
   * - r22
     - register handshake held through a core reset; ECO stage by threshold swaps with the
       route's wires kept
     - GDS, whole sign-off (PASS); views check fails by 0.04 ps
     - +2.6 (signoff)
     - 0
     - +1.7 (FF, signoff)
     - 0
     - 0 router markers (main route, no ECO route); deck, LVS and routing clean
     - 82,535 placed cells
     - 13,742 (signoff)

Each run has a record here under its number: stock adder mapping and the carry chains
that missed (r01), the interval set from the counts with prefix adders (r02), and the
lanes' products in carry-save form, which brought placed timing within 5% of the period
(r03), the first clock tree and global route (r04), the repair after scan stitching (r05),
the buffer tree on the scan enable (r06), the tree and global route with SRAM clock
buffers and repair on routed estimates (r07), the stopped trial route (r08), and the 3:2
outline taken to GDS with the full sign-off (r09), the clean route with the clock
from M2, extracted wire values and leaf-order scan chains (r10), and the SRAM gap, fanout
limit and hold margins, which met hold and slew and lost setup (r11), the fanout limit
confined to the scan-enable tree with the first run of the ECO stage's reroute (r12), and
the release run from a clean checkout (r13), the trials of the designed clock tree
(r14), its first full stages (r15), its first run to sign-off (r16), and the fanout limit on
the gate enables that passed sign-off in the work area (r17), release 1.1 from a clean
checkout (r18), the ECO stage's patch route with its cause (r19), and the clock leaves sized by load with
the scan chains cut from the clock tree (r20), the shared inverse with them (r21), and the register handshake held through a core reset (r22).

``place.png`` is the placed block of r09 (cells grey, SRAMs outlined at the west edge) and
``final.png`` the routed block of r22 without its supply grid (``make -C flow
image_final``). ``clock.png`` is r17's routed clock tree from the ``clk`` pin at the
south-west corner to the leaf drivers, over the placed cells and the SRAM columns; r18
rebuilt r17's database byte for byte, so it is also release 1.1's. ``signoff.csv`` holds
the main figures of r22's sign-off run, which wrote them (``--record``), and a rebuild's
record check compares against it; at the release 1.1 tag it holds r18's.
