Design review
=============

The plan was reviewed before any design work, against the requirements and the plan
alone. Each finding below gives the case that fails, worked from the plan's own
numbers. The specification (Doorframe-SINR plan and specification) carries every fix.
A later reading of the plan added C1 and C2.

Severity is high where a pool is lost, corrupted or mis-scored in normal operation, medium
where it happens at a limit or an error, and low where a budget or a statement was wrong.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1, header copies
     - With three copies, at ``F(k) + 308`` pool ``k+2`` fills the ingest copy, ``k+1``
       holds the prediction copy and ``k`` waits for the inverse unit, so pool ``k`` is
       inverted with another pool's noise power and candidate list.
     - high
     - Coefficients in two copies. Tag, count, noise power, candidate list, bank and UE
       enables in a four-deep queue. Each candidate carries its UEs, size and noise power
       down the inverse pipeline.
     - bench run ``workload``: 20 back-to-back pools, each with its own noise power and
       candidates, bit-exact against the model
   * - R2, result slots
     - With two slots, ``F(k+2)`` waits for pool ``k``'s last beat at about
       ``F(k) + 746``, so intervals alternate between 288 and 458 cycles.
     - medium
     - Three slots (working list and two output buffers), one reserved at ``F(k)``.
     - run ``workload`` (interval figure at most 288) and run ``backpressure`` (no pool
       lost under random stalls)
   * - R3, latency sum
     - The stated depth bound did not follow from the plan's own offsets and ignored the
       interval.
     - low
     - The specification derives ``718 + P - INV_INTERVAL + D`` and the bound on ``D``
       for each interval (Frame schedule).
     - run ``workload`` (latency figure at most 768)
   * - R4, ingest gate
     - A gate at ``F(k) + 20`` makes a pool ready exactly at ``F(k) + 288``, so one idle
       feeder cycle delays every later frame.
     - low
     - Gate at ``F(k) + 12``, leaving 10 cycles of slack in the RTL.
     - run ``gaps`` (interval still 288 with idle feeder cycles)
   * - R5, framing
     - A core reset at beat 50 leaves the feeder sending beats 51 to 135. Counting 136
       beats misframes every later pool, and ending at ``tlast`` starts a frame on stale
       SRAM words.
     - high
     - A pool is accepted only with ``tlast`` on its 136th beat alone. Otherwise it is
       discarded through the next ``tlast`` and counted, and no frame starts. The model
       applies the same rule.
     - run ``framing`` (early and missing ``tlast``, a core reset in mid-pool, good pools
       after)
   * - R6, shared exponent
     - With one exponent for ``G_aa = 2^18`` and ``G_uu = 8`` the mantissa LSB is 32, the
       weak UE's pivot rounds to zero, and a noise power of 0 makes every SINR infinite.
     - medium
     - A power-of-two exponent per UE from its diagonal. Pivots and noise power floored at
       one LSB, and the SINR code saturated at both ends, in the RTL and the model alike.
     - run ``numerics`` (the spread, a rank-deficient candidate, zero noise power, SINR
       past both code ends) and the inverse unit's own bench
   * - R7, table writes
     - The ranker reads the table 277 of every 288 cycles, so a write lands inside a pool
       on a cycle that varies by one.
     - medium
     - Two table banks and a select. The select and the UE enables are sampled at
       ``F(k)`` and travel with the pool, and the beats show the bank.
     - run ``bankflip``
   * - R8, malformed candidates
     - Candidate {3, 3} reads 0 for its off-diagonal entry and ranks first; a count of 25
       at an interval of 12 issues candidate 24 into the next pool's first slot.
     - medium
     - Candidates checked at ingest, counted and skipped by the ranker when invalid. The
       count is clamped to ``288 / INV_INTERVAL``.
     - run ``malformed``
   * - R9, clock trunk
     - A hand-built trunk leaves gated branches unbalanced, and 157 um of trunk over an
       LVT tree gives about 380 ps of insertion against 350.
     - high
     - The tree builder balances every sink from the pin, with M5 wire estimates, a
       non-default rule on the root nets, at most about 64 flops per clock gate, and SLVT
       clock buffers allowed.
     - the own clock check on every tree, which read 347.3 ps of insertion and 53.7 ps
       of skew at global route on the first (run r04)
   * - R10, area budget
     - Counting what the plan defines gives about 18,000 flops, not 14,000, which puts the
       first outline at 52% utilization.
     - medium
     - Flops budgeted per unit, the outline estimate moved to about 192 x 128 um, and
       ``INV_INTERVAL`` chosen from the synthesized count plus placement growth.
     - first synthesis and placement (see the run records)
   * - R11, access repeated
     - The core raises its acknowledge, ``rst_n`` clears it before the register side sees
       it, and after the reset the core performs the access again.
     - low
     - The core reset clears neither the core's acknowledge nor its request synchronizer,
       so an access performed before the reset completes with its read data and is not
       performed again, and one not performed by then is performed after the reset. The
       specification states the outcome.
     - run ``core_reset`` (``rst_n`` during a write and a read); unit bench ``regs_cut``
       (a read cut at every ``clk`` cycle around the core's perform edge, every
       ``reg_clk`` phase)
   * - C1, deselected bank in use
     - Software flips the select at ``F(k) + 10`` and at once rewrites the old bank,
       which pool ``k`` is still to be scored with, so pool ``k`` is ranked with a mix of
       old and new entries. No register tells when the old bank is free.
     - medium
     - ``STATUS.BANKn_BUSY`` is high while bank ``n`` is selected or any started pool that
       sampled it is unscored. Software waits for it to fall before writing the bank.
     - run ``bankflip`` (busy bit seen high after the flip, bank rewritten only after it
       falls, every pool scored by one bank as a whole)
   * - C2, pool with no result
     - A pool with count 0, or with every candidate invalid, has nothing to send, so its
       result slot is never released. After three such pools no frame starts.
     - high
     - Every accepted pool sends exactly eight beats. Ranks without a candidate are sent
       invalid with zero fields, and the slot is released on the eighth beat.
     - run ``malformed`` (a pool with count 0 and one with all candidates invalid, then
       good pools)

Clock tree review
-----------------

The clock tree part of the plan (Clocks and clock gating) was reviewed in the same way
before its first full run, against the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1, cell area in the floorplan
     - The Sizing section gives 14,585 um2 before scan, and scan replacement adds about
       1,430 um2, so the 14,324 um2 that the floorplan counts after scan would put the
       starting utilization at 50.8%.
     - high (as reported)
     - No change to the outline. The Sizing table is the first synthesis, and the
       floorplan counts the frozen RTL's synthesis after scan replacement, which the
       utilization check measures at 45.9%. The Sizing section now says which is which.
     - ``make utilization-check`` in CI
   * - T2, skew over its aim
     - The plan's own 40 ps spread at the leaf drivers plus a leaf stage of 17 to 49 ps
       gives 72 ps at the tree, and a full ICGx4 leaf is 10 ps slower than a light
       BUFx6f leaf.
     - medium
     - Leaves cut to 16 flops and 30 um, and the last level of the tree to eight leaf
       drivers within 40 um, which shortened the latest leaves and the spread at the
       drivers. The plan gives the measured spread.
     - r16 at the tree (48.1 ps), r17 on extraction (68.1 ps)
   * - T3, derate not stated
     - With the 5% derate on top, an insertion of 330 ps is 346.5 ps, and a skew counted
       without the common path exceeds 80 ps.
     - medium
     - The plan states that insertion and skew are the latest arrivals at SS with the
       late derate and no common-path credit, as the clock check measures them, and the
       budget is given on that basis.
     - ``make clock-check`` on every tree and the final layout
   * - T4, slew corner
     - The flow repairs at SS and FF only. A full leaf of 24 flops over 40 um reads 43 to
       50 ps at TT against a repair target of 48 ps, and more if its driver sits at one
       end.
     - medium
     - Leaf slew is judged at TT on the global routes and on extraction. Drivers are
       placed at the middle of their flops, and leaves are cut to 16 flops and 30 um.
     - r15 (24 flops, 40 um: 52.8 ps at global route), r16 and r17 (35.9 and 34.6 ps at
       sign-off)
   * - T5, insertion table
     - The rows summed to 292 ps, not 330, the spread at the drivers had no row, and the
       port net was put at 5 ps.
     - low
     - The table is now the measured latest sink of r16, stage by stage.
     - r16 at the tree
   * - T6, SRAM clock pins
     - The SRAM view is typical only, so the SRAM sinks do not track the corners like
       the SLVT tree.
     - low
     - Already marked: timing and power that rest on the SRAM view are estimates, and
       the SRAM hold margin stays in the flow's hold repair at every corner.
     - sign-off slack at SS and FF
   * - T7, reg_clk tree
     - The plan named only a root buffer for ``reg_clk``.
     - low
     - The plan places the ``reg_clk`` pin with the ``reg_`` pins and applies the same
       leaf rules to its seven flops and two gates.
     - r17 (sign-off clocks)

Sizing review
-------------

The parts of the plan added for the area and power recovery (the start rule in Frame
schedule, and in Sizing the budget by unit, the inverse schedule, the scan order and the
leaf size) were reviewed against the requirements and the plan alone, before the shared
inverse was merged.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1, branch Y negations
     - The plan negated the imaginary parts of branch Y's entries (0,1), (0,2), (1,3) and
       (2,3). For a three-UE candidate with B00 = B11 = B22 = 8191, B01 = (3000, 2000),
       B02 = (1000, -3000) and B12 = (2000, 2500), that gives S2 = 6437 against 3886, about
       nine codes high.
     - high
     - The text was wrong and the RTL right: the entries (0,2), (0,3), (1,2) and (1,3) are
       negated, and (0,1) and (2,3) pass unchanged. The plan now says so.
     - ``back_inverse`` unit bench, 3,000 candidates at each interval against the model;
       bench run ``numerics``
   * - S2, leaf slew after sizing
     - The 43.9 ps worst TT slew could be read as taken before the drivers are sized down
       on the placement estimate, which reads leaf slew low, and the Clock tree section
       still gave 16 flops and 30 um.
     - medium
     - The figures are taken after sizing, on the global-route estimate at TT, which read
       r18 within 0.1 ps of extraction; the plan says so, a size that meets no target
       keeps the largest, and the Clock tree section now points to one rule.
     - run r20, clock-pin slew at TT on extraction (sign-off)
   * - S3, SRAM power
     - The budget counts 28.0 mW for four SRAMs, where the specification counts 4 mW each
       for IR analysis. The cell rows summed to 96,668.
     - low
     - Sign-off adds the 4 mW of the locked limits to each SRAM's Liberty power, in the
       power figure and in the IR analysis, and the aims are stated in sign-off's figure.
       The plan says so. The SRAM row no longer counts four cells.
     - sign-off power and IR checks; noted, not changed (locked limits)
   * - S4, savings against the cell aim
     - The stated savings (1,500 clock cells, 3,000 hold buffers) exceed the measured ones
       (1,296 and 2,601); with the inverse's 10,480 they come to about 82,300 cells.
     - low
     - The plan gives the measured savings and the shortfall.
     - runs r20 and later, cells by unit at global route and after routing
   * - S5, skew budget
     - The aim of 60 ps at the tree with 20 ps for extraction contradicts r18, whose
       estimate read 82.6 ps and extraction 68.1 ps; the new tree's 75.6 ps misses the aim.
     - low
     - The plan states the estimate's 14.5 ps over extraction and judges the skew on
       extraction.
     - own clock check on extraction (run r20)
   * - S6, gate power
     - 2.7 fJ a cycle is 2.9 uW per gate, and the 2.2 fF clock pin adds 1.2 uW, so a gate
       costs about 4 uW, not 2 uW.
     - low
     - Corrected.
     - none needed
   * - S7, scan wire
     - The hops add 39 mm of wire, about 6.8 pF, not 4 pF.
     - low
     - Corrected; the power and setup cost are read on extraction.
     - run r20
   * - S8, chain statements
     - Parity, the hops between tree buffers (255 of 2,032 cross them) and the
       synchronizer swap were stated loosely.
     - low
     - Every flop inverts and only buffers sit between them, so parity follows the
       length; the hop claim says mostly; the swap takes the last flop that is not a
       first stage.
     - scan shift check on the final netlist
   * - S9, start rule untested at its boundary
     - The gaps run idles at most 8 cycles, so no bench run makes a pool ready 289 to 297
       cycles after the previous frame, and spacings of 17 to 25 would corrupt codes.
     - low
     - A unit bench of the sequencer with late pools, and checks bound into every bench
       run that frame starts are 288 or at least 298 cycles apart.
     - ``front_pool`` unit bench, case ``late``

Closure findings
----------------

The first full pass (run r09) ended SIGNOFF FAIL. The table gives the cause of each
class of miss, the change to the flow or its checks, and the run that covers it (see the
run records).

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - Item
     - Cause
     - Fix
     - Covered by
   * - K1, router markers and DRC
     - Clock nets started on M4, so every sink took a via stack and patches (478
       rect-only markers), and the double-width trunk rule drew even multiples of the
       minimum width, which the deck forbids on M4 to M7.
     - Clock routed from M2, the trunk kept at the default width with double spacing, and
       sixteen router passes. The two markers left in r10 were the abutted SRAMs'
       pins, and the SRAMs of a column now stand one row apart.
     - r10 (2 markers, drc and lvs clean), r11 (0 markers)
   * - K2, estimate against extraction
     - The platform's M2 wire values were 36% (R) and 30% (C) above extraction, and the
       estimate's extra capacitance put insertion 19 ps high at SS.
     - Wire values per layer fitted to r09's extraction; repair margins at global route
       from the measured spread (plan, Timing closure).
     - r10 (global route against extracted slack)
   * - K3, ECO reroute
     - A patch route counted over a million markers in its first pass (r09, and r10 with
       the guides of unchanged nets cleared). The stage extracted the route in its own
       session first, and extraction rewrote every net's wire and dropped the router's
       188,934 patches (r19), so the router started from a damaged block.
     - The route is extracted in a session of its own, and the ECO stage routes only the
       nets of new and resized cells with every other wire kept. It fails on more markers
       than the main route left, and it is in the GDS chain. Since r22 it repairs setup by
       threshold swaps first and adds cells only when swaps or the hold floor call for
       them, because the patch route stopped on DRT-1231 in r21 and, restarted, ended at
       179 markers in r22 (173 of them double spacing of the clock trunk to the rails).
     - r12 and r13 (whole-block ECO route, 0 markers), r19 (patch route of 12 cells,
       0 markers in 18 minutes), r22 (21 threshold swaps, no route)
   * - K4, hold buffers on scan hops
     - 16,321 of 19,346 scan hops crossed clock leaves and saw the skew between them.
     - Chains re-stitched leaf by leaf after the tree, with members and ends kept.
     - r10 (hold buffers 2,436 at the tree against 7,719), scan shift check on the final
       netlist
   * - K5, setup on the correlator inputs
     - An INVx1 drove a 28 fF select tree at 357 ps of slew on the extracted layout.
     - Slew repaired to 80% of the limit at global route, on extracted wire values, and
       setup repaired again after hold there.
     - r10 (signoff slack, setup +9.7 ps), r12 and r13 (+11.3 ps)
   * - K6, scan-enable slew
     - Extraction put 78 pins of the scan-enable tree above 320 ps (r09). With slew
       repaired to 80% of the limit, r10 still had 88, on nets that each drove 94 pins
       over more than 100 um, where the wire's resistance sets the far pins' slew.
     - Fanout held to 32 at global route on the scan-enable tree alone. Held on every
       net (r11), it put fanout buffers into the correlator's select tree and cost
       12.1 ps of setup.
     - r11 (signoff electrical), r12 and r13 (electrical and slack pass)
   * - K7, clock-pin slew at TT
     - Leaves under the H buffer's clock gates drive 10 to 17 flops spread over 55 to
       104 um, and the far sinks see 73 ps at TT (r09, 95.7 ps in r13). The stock tree
       put two or three buffer levels below every weak ICGx1, padded the ungated
       branches with delay buffers to match, and used up the insertion margin, so four
       attempts to split its leaves (r10 to r12) each cost more insertion than it had.
     - A designed tree (plan, Clock tree): a root buffer fixed at the pin, the builder's
       H-tree from the middle to the leaf drivers alone, gates copied by position onto
       leaves of at most 16 flops within 30 um, with no buffer below a gate. Leaf slew is
       judged at TT on the global routes.
     - r14 (trials at the tree), r15 (first full stages, 24-flop leaves too wide at TT),
       r16 (TT slew 34.8 ps on the global routes), r17 (sign-off clocks, 34.6 ps), r18
       (release 1.1 from a clean checkout: SIGNOFF PASS, its release bars, 34.6 ps)
   * - K8, shift mode in the flow
     - OpenSTA passes no clock edge through an ICG whose SE pin is held by case
       analysis, which left 13,868 flops untimed in the flow's shift view.
     - The flow holds the scan flops' SE pins at 1 and leaves the gates' SE free. The
       final stage fails on any flop without a clock arrival in shift mode.
     - r10 (final stage, shift mode)
   * - K9, surviving mutants
     - Six mutants change nothing at the ports under the specified clocks and ranges.
     - Unit benches that fail on each, and checks on every bench run that hold the ranges
       the claims rest on, each seen failing on a bad input.
     - ``make unit`` (README, Surviving mutants)
   * - K10, enables of the gate copies
     - A gate copied onto several leaves shares its enable net with its copies, and the
       Gram register file's active-bank load reached 76 gate enables over 48 by 35 um.
       Extraction put 31 of them above the slew limit (373 ps at FF against 320), where
       the global-route estimate had met 80% of it.
     - The gate enables and their buffers are held to a fanout of 32 at global route, as
       the scan-enable tree is (K6).
     - r16 (signoff electrical failed), r17 (passed, worst 258.7 ps)

Findings kept as they are
-------------------------

- The locked cell limit of 104,000 is the planned placed size after the trial synthesis,
  with the clock tree and hold repair, as the locked limits give it. The architecture's
  estimate of about 52,000 cells came before that synthesis.
- The static IR drop could not be judged without the SoC's strap pitch. The SRAM columns,
  at about 11 W/mm2 locally, are where the grid design starts.
