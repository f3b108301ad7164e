# Doorframe-SINR

Doorframe-SINR is the uplink SINR predictor of a massive-MIMO baseband SoC. For each pool
of eight candidate UEs on one subband it predicts every UE's channel from four aged SRS
estimates, builds the 8x8 Gram matrix over 16 antenna ports, evaluates up to 18
co-scheduling candidates of one to four UEs (at `INV_INTERVAL = 16`) with a post-MMSE
inverse in block floating point, and streams the eight candidates with the highest summed
spectral efficiency to the MAC scheduler. It is one flat ASAP7 hard macro (`sinr`) at
1.0625 GHz (941 ps) at SS with four `fakeram7_256x32` SRAMs.

![Final block](runs/final.png)

The folder doc/ holds the specification with its floorplan and clocking (Doorframe-SINR
plan and specification), the ports and registers (Doorframe-SINR interface), the
integration notes (Doorframe-SINR integration notes) and the design review's findings with
their fixes and tests (Design review). The folder runs/ holds the table of runs and a
record of each run that decided something.

## Status

Release 1.1 (commit a6a42db, run r18, below) is the signed-off release. Main has since
changed for area and power (the inverse unit shares two elimination lanes and one
reciprocal unit, frames start 288 or at least 298 cycles apart, clock leaves are limited
by load, the scan chains are cut from the clock tree, and the flow holds the frozen
outline) and in the register handshake: a core reset clears neither the core's
acknowledge nor its request synchronizer, so read data never changes while the register
side may capture it and each access is performed exactly once (interface, Reset timing).
Run r22 built this design in a work area with the RTL of commit 7b3859d and the flow of
commit 35af844 (the later commits change comments, documents and records only, and
synthesis of main's RTL writes the same netlist byte for byte) and ended SIGNOFF PASS with
`make signoff SIGNOFF_FLAGS=--record`: setup +2.6 ps at SS, hold +1.7 ps at FF, 48.2 mW
(runs/r22). runs/signoff.csv holds r22's figures. One own check fails: the hand-off views'
slow output arc of `m_axis_tlast` lies 3.04 ps from flat timing against a 3.0 ps tolerance.
Main is not a release: no clean-checkout rebuild or `signoff run --release` has been run.

Closed:
- Specification, interface, integration notes and review table, with the reference model
  and its tests.
- Full RTL at `INV_INTERVAL = 16`, chosen from the synthesized counts of every interval
  (see the plan's Sizing section). The outline was fixed at RTL freeze, die 239.76 x
  159.84 um and core 226.80 x 151.20 um, both 3:2, at 45.9% starting utilization; the
  flow now keeps it, and the shared inverse lowered the starting utilization to 41.8% (r21).
- The top-level bench with ten runs (the nine of release 1.1 and `pivots`), bit-exact
  against the model; `signoff` passes
  design, bench, coverage (99.7% of lines) and mutants (26 of 30 and 18 of 20 caught) in
  CI, and every surviving mutant fails a unit bench (below).
- The flow from RTL to GDS, one script a stage with a checkpoint and content-hash stamps.
  Its ECO stage reads the constraints on the extracted route as sign-off does and repairs
  what it finds there. In r16 to r18 it read sign-off's setup to within 0.1 ps and had
  nothing to repair. It repairs setup by threshold swaps first and keeps every wire of the
  route through the repair, so that swaps alone need no routing (r22: 21 swaps, setup
  -20.1 to +2.6 ps, no route). Cells that move pins, and hold buffers below its floor, go
  to a patch route of their nets alone: the route is extracted in a session of its own,
  because extraction rewrote every wire of the session and dropped the router's patches,
  which is why the patch route once counted over a million markers. With work given to it
  (a hold margin of 6 ps), the patch route of 12 new cells ended at 0 markers in 18
  minutes (r19), where routing the whole block again took 57 minutes in r12.
- Every check of `signoff` in r18, from a clean checkout, and its release bars: setup at
  SS, hold at SS, TT and FF in both modes, clock-pin slew at TT, data-pin slew and
  capacitance, router markers, DRC and LVS among them, and the project's clock insertion
  and skew.
- Sign-off of main's design with the mended handshake: every check of `signoff` in r22,
  in a work area (SIGNOFF PASS), and the own checks of clock insertion and skew, floorplan,
  utilization, four-state reset, SLVT share, exceptions and scan shift on its final layout.
- The register handshake across a core reset. The unit bench `regs_cut` cuts a read by
  a core reset of 4 to 8 cycles at every `clk` cycle around the core's perform edge and at
  every `reg_clk` phase in 100 ps steps, and fails when read data changes within 1,291 ps
  (the constraints' 941 ps between the clocks plus the insertion limit) of a capture, as
  it did on the RTL before the change (smallest margin 16 ps).
- The hand-off views with their own check (`make views`, `make views-check`).
- The project's own checks, each also run on a bad input that it must fail (below).

Open:
- The hand-off views' own check fails on r22: the slow derated output arc of
  `m_axis_tlast` in the Liberty model lies 3.04 ps from flat timing of the routed block,
  against the check's 3.0 ps tolerance (nominal 2.89 ps). Every other pin and arc is within
  it. The cause has not been looked into. The miss stands in `signoff/pending` under the
  key `views` with this figure.
- Setup at SS has 2.6 ps of slack in r22, the ECO stage's margin and no more.
- The cell aim of at most 80,000, set after release 1.1: 82,535 placed cells in r22 (82,059
  in r21) after the first attempt (the three changes of the plan's Sizing section). The
  power aims (50 mW, 10 mW of clock) are met in r22 (48.2 and 8.1 mW).
- Release 1.2: no clean-checkout `make signoff` or `signoff run --release` of main yet.
- The ECO stage's patch route, which it now runs only for cells that move pins or for hold
  below its floor, stopped on a pin without access point in r21 and, restarted, left 179
  markers in r22 (173 of them double spacing of the clock trunk against the rails) that
  its later passes did not clear. It has not been run to a clean end since r20.
- Mutant 1 of the new draw (select of a held reciprocal on lane 1) survives and no bench
  catches it; it is argued, not proved, equivalent under the start rule (below).

Surviving mutants (draw of the default seed on the RTL with the shared inverse). `signoff`
counts the top-level bench alone, and none of these six shows at the block's ports, so they
stay survivors there (26 of 30 and 18 of 20 caught). Five of them, written back into a
copy of the RTL by `tests/cases/rtl_variant.py`, fail a unit bench
(`tests/unit/survivors/run.py`). The condition that keeps each from the ports is held on
all ten bench runs, by a checker bound into the RTL (`tests/unit/top_bounds/run.py`) or by
the bench itself, and each such check also runs on a design or clock that breaks its
condition and must fail there. The reciprocal seed mutant of this draw (21), which changes
the reciprocals of pivots 4201 and 8402, is caught by the bench run `pivots`.

| Mutant (draw number) | Why the ports do not show it | Unit bench that fails | Held on every bench run |
|---|---|---|---|
| Select of a held reciprocal on elimination lane 1, bit 0 of the running select stuck at 0 (1) | It matters only when two updates of lane 1 are selected in one cycle, and the slot table and the start rule never select two. Not proved equivalent, and no bench catches it. | none | At most one update per lane and cycle, candidates 16 or at least 26 cycles apart, frames 288 or at least 298 apart; all three fail on a sequencer with the old start rule. |
| Code unit's leading one at bits 32 and 33 (22) | Only negative numerators reach bits 32 and 33, and their code is forced to 0. | `back_code`, numerators up to 2^33 against the model | A positive numerator stays below 2^32. |
| Write enable of H buffer copy 1, UE pair 0, port 14 stuck at 1 (97) | Its extra loads fall in the three cycles before its real write. | `front_hbuffer`, every address presented with write low | The entry is never read between an extra load and its real write. |
| Reset value of the write enable of correlator lane 0 (98) | In reset it writes the lane's last entry into the shadow bank, which is written whole again before the next load. | `front_correlator`, no write in any cycle of a reset | Every load of the active bank follows writes of all 36 entries since the last load or core reset. |
| Acknowledge guard of the bridge (3) | No acknowledge is in the synchronizer when a request starts, so reg_ack only comes one reg_clk later (20 ns instead of 16 ns). | `regs_bridge`, reg_ack by the cycle and a late acknowledge at the start of a request | No acknowledge in the synchronizer's first stage when a request starts, and reg_ack within 39.5 ns (bench). |
| Reset value of the acknowledge synchronizer's first stage (23) | It holds off by one cycle only a request first sampled in the second reg_clk cycle after the bridge's reset. | `regs_bridge`, a request in each of the first four cycles after the reset | reg_ack within 39.5 ns (bench). |

## Release 1.1

Release 1.1 is tagged `release-1.1` and is signed off. It is the design of commit 0035034
with this record: the commits between them change records and documents only, and
runs/signoff.csv is the same file. Run r18 cloned commit 0035034 into an empty folder and
ran `make signoff SIGNOFF_FLAGS=--record` with an empty HOME; it rebuilt every stage to
GDS, ended SIGNOFF PASS and passed the own checks, exit 0 after 2 hours 17 minutes.
Every checkpoint up to the final database, DEF and netlist was byte for byte that of r17
in the work area. `signoff run --release` on the same build then ended SIGNOFF PASS
(runs/r18). At the release, `signoff/pending` is empty and runs/signoff.csv holds r18's
figures, which the record check compares with a rebuild's; on main the file now holds
r22's. To rebuild the release:

    git checkout release-1.1
    make signoff

The views are then under build/flow/views/, and the integration notes describe them.

## Release 1.0

Release 1.0 is commit efcbd85, tagged `release-1.0`. It is not signed off. Run r13
rebuilt it from a clean checkout with `make signoff SIGNOFF_FLAGS=--record`, which ended
SIGNOFF OPEN with the clock-pin slew at TT as the only open item of `signoff`, and the own
checks passed (runs/r13). `signoff run --release` was not run, because an item is open.
The run wrote its figures to runs/signoff.csv, which commits from c3d3373 held until r16
and r17 wrote their own; at the release commit the file still holds r09's figures.
To rebuild the release:

    git checkout release-1.0
    make signoff SIGNOFF_FLAGS=--record

The views are then under build/flow/views/, and the integration notes describe them.

## Targets

The r22 column is main's design (RTL of commit 7b3859d, flow of commit 35af844) built in a
work area by `make signoff SIGNOFF_FLAGS=--record`, which ran the whole `signoff run`
(SIGNOFF PASS) and then the own checks on the final layout; it is not a release. The r18
column is release 1.1: `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
0035034. Bench figures come from `signoff` on the frozen RTL. The r13 column is release
1.0.

| Target | Limit | r22 (main, work area) | r18 (release 1.1) | r13 (release 1.0) | Status (r22) |
|---|---|---|---|---|---|
| Setup at SS, 941 ps | WNS >= 0 | +2.6 ps | +18.3 ps | +11.3 ps | met |
| Hold at SS, TT and FF, both modes | >= 0 | SS +3.7, TT +4.5, FF +1.7 ps (one scan port path) | SS +15.4, TT +10.9, FF +2.1 ps | SS +30.1, TT +14.0, FF +2.8 ps | met |
| Clock insertion from the corner pin | <= 350 ps | 316.8 ps | 318.4 ps | 347.5 ps | met |
| Clock skew | <= 80 ps | 50.8 ps | 68.1 ps | 70.6 ps | met |
| Clock-pin slew at TT | <= 60 ps | 54.5 ps | 34.6 ps | 95.7 ps, 55 pins | met |
| Slew and capacitance on data pins | Liberty and SDC limits | no pin over (worst 314.8 ps against 320, at FF) | no pin over (worst 258.7 ps against 320) | no pin over | met |
| SLVT share of cells | <= 35% | 3.14% of 82,535 placed cells | 3.93% of 96,664 placed cells | 3.06% of 99,317 | met |
| Static IR drop, VDD and VSS | <= 3% | VDD 1.17%, VSS 1.00% | VDD 1.17%, VSS 1.00% | VDD 1.17%, VSS 1.00% | met |
| No timing exception on the Gram register file and gather | none | none in either mode | none in either mode | none | met |
| Router markers, main route and ECO route | 0 | 0, no ECO route (threshold swaps only) | 0, no ECO route needed | 0 and 0 | met |
| Routing, DRC and LVS at sign-off | no error | routing, DRC and LVS clean | routing, DRC and LVS clean | clean | met |
| Pool interval | <= 288 cycles | 288 | 288 | 288 | met |
| Pool latency | <= 768 cycles | 756 | 756 | 756 | met |
| Outline | 3:2, die 38,323.0 to 38,323.5 um2 | same | die 239.76 x 159.84 um (38,323.2 um2), core 226.80 x 151.20 um | same | met |
| Starting utilization | 46% | 41.8% (at most 46%) | 45.9% | 45.9% | met |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches | 99.7% of lines, 99.6% of branches | same | met |
| Power | (recorded) | 48.2 mW, 8.1 mW clock, 28.0 mW SRAMs | 55.3 mW on the bench workload at TT, 13.2 mW of it in the clock and 28.0 mW in the SRAMs (estimate, typical-only model) | 51.3 mW, 9.1 mW clock | recorded |
| Placed cells | about 52,000 (estimate) | 82,535 (aim 80,000) | 96,664 | 99,317 | above the estimate |

## Equivalence

Sign-off's `rtl` check compares the netlist with the RTL register by register, from
matching start states. On release 1.1's netlists it proves every output, macro input,
register clock and reset, and the next state of 19,638 of the 19,642 registers (58,780 of
58,784 compare points, with ABC). The other four points rest on 64 random runs of 20,000
cycles, which found no difference, and every full run's note says so. They are bit 5 of
the candidate count in its four copies: the ingest copy, both pool-queue entries and the
active pool's `pool_count[5]`. The ingest clamps the count to 18 (`sinr_ingest.sv`, the
`header_count` assignment), so the bit is 0 whenever it is loaded, and synthesis ties the
ingest copy's input to logic 0, which leaves the four flops constant in the netlist. In the
RTL the bit is 0 only by the clamp's value, and these registers have no reset, so each holds
its power-up value until the first pool passes. Equality from every start state therefore
cannot be proved. A Yosys SAT proof shows the clamp's bit 5 to be 0, and with the registers
matched by name the four next states equal the RTL's in one step, so the logic agrees and
the gap is in the check's method. Forming the clamp at five bits and zero-extending it would
make the bit a literal zero, as for 25 carry bits that the check decides without a note,
but that RTL change was not made or tested. These figures come from
`signoff run signoff/sinr.toml --only rtl -D final=2_scan` on r18's scan netlist.

## Own checks

These cover the targets that `signoff` does not measure. Each runs on the design and on a
bad input that the project generates, and the bad input must fail.

| Check | Script | Bad input |
|---|---|---|
| Floorplan, pins, macros and their spacing, keep-outs, chains, routing layers | `tests/check_floorplan.tcl` | one SRAM moved (`tests/cases/moved_sram.tcl`) |
| Starting utilization and 3:2 outline | `tests/check_utilization.tcl` | a taller core (`tests/cases/cells_outline.tcl`) |
| No exception on the Gram register file and gather | `tests/check_exceptions.tcl` | a multicycle path from the file (`tests/cases/exceptions_multicycle.tcl`) |
| SLVT share at most 35% | `tests/check_cells.tcl` | every cell swapped to SLVT (`tests/cases/cells_slvt.tcl`) |
| Scan shift through all 16 chains (Icarus, kit cell models) | `tests/scan/run` | a chain with two inputs swapped, and one with its enable tied off (`tests/cases/scan_broken_chain.py`) |
| No control output unknown after reset (Icarus, four-state) | `tests/reset_x/run` | the RTL with the reset of `m_axis_tlast` removed (`tests/cases/reset_x_no_tlast_reset.py`) |
| Clock insertion at most 350 ps and skew at most 80 ps from the `clk` pin | `tests/check_clock.tcl` | the placed database, which has no tree |
| Hand-off views against each other and the routed block (pins, sides, layers, port timing within 3 ps) | `tests/check_views.tcl` | a LEF with one pin moved and a model with one pin missing (`tests/cases/views_moved_pin.tcl`) |

The four-state check cannot give the RTL to Icarus directly, because Icarus 13 rejects the
struct patterns and array parameters of five RTL files. It elaborates the unchanged RTL with
Yosys and simulates that netlist in Icarus, which is stated in its output. Skew is the
spread of the latest arrivals at SS with the late derate, over all 19,321 `core_clk`
sinks with the SRAMs.

## Build and test

The project needs the machine's EDA tools (Yosys with `read_slang`, OpenROAD, KLayout's
Python module at `$PYTHON_EXE`, Verilator, Icarus Verilog), Python 3, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and the `signoff` command, which is the project's
sign-off and a required tool.

The test command, which CI runs, is:

    make test

It runs the model's own tests, regenerates the bench cases and compares them with the
committed ones, runs the unit benches and the four-state reset check, runs `signoff` on
the lock, the design, the top-level bench, coverage and mutants, takes the flow through
placement, runs `signoff run --early` on the placed database, and runs the floorplan,
utilization, exception, SLVT and scan shift checks on the placed design.

Other targets:

| Command | What it does |
|---|---|
| `make model` | the model's unit tests |
| `make cases` | rewrites `tests/cases/` from the model for the RTL's `INV_INTERVAL` |
| `make unit` | unit benches of the clusters under `tests/unit/` |
| `make bench` | `signoff` on lock, design, bench, coverage and mutants |
| `make place` | synthesis, scan replacement, floorplan, power grid, placement and scan stitching under `build/flow/` |
| `make early` | `signoff run --early` on the placed database |
| `make gds` | the flow on to the clock tree, routing, ECO, fill and GDS |
| `make signoff` | rebuilds what changed up to GDS, runs the whole `signoff run`, then the own checks on the final layout, and fails when any fails |
| `make sources` | rewrites the IR feed points (`signoff/sinr.sources.toml`) from the power grid |
| `make views` | the hand-off views under `build/flow/views/` (GDS, LEF, netlists, SPEF, SDC per mode, Liberty at SS and FF) |
| `make views-check` | reads the views back against each other and the routed block, and fails on a LEF with one pin moved |

`NUM_THREADS` (default 8) pins the flow's thread count, and the router runs on twelve, so
that a run repeats exactly: r13 rebuilt r12's final layout byte for byte. CI took 25 to 31
minutes on clean clones with an empty HOME, most of it in global placement, which runs
mostly on one thread. `make signoff` from a clean checkout took 2 hours 17 minutes (r18; 3 hours 41
minutes in r13, whose ECO stage routed the block a second time), most of it in detailed
routing, global placement and sign-off. `build/` is a
work area and is not committed.
