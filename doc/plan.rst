Doorframe-SINR plan and specification
=====================================

Doorframe-SINR predicts the uplink post-MMSE SINR of co-scheduled UEs for the MAC
scheduler of a massive-MIMO baseband SoC. The block works on pools of eight candidate UEs
on one subband. For each pool it predicts every UE's channel from four aged SRS
estimates, builds the 8x8 Gram matrix over 16 antenna ports, evaluates up to 36
candidates of one to four UEs each, and streams the eight candidates with the highest
summed spectral efficiency, each with the SINR code of its UEs.

The block is one flat ASAP7 hard macro (level ``sinr``) with four ``fakeram7_256x32``
SRAMs, clocked at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C. Ports, beat layouts and
registers are specified in the interface document (Doorframe-SINR interface). This
document gives the arithmetic, the schedule and the physical plan. Every result is
bit-exact against the reference model in ``model/``, which follows this document step
by step.

Notation
--------

- ``rne(x, n)`` is ``x / 2^n`` rounded to the nearest integer, ties to even. ``x`` is a
  signed integer and ``n >= 0``. ``rne(x, 0) = x``.
- ``sat(x, lo, hi)`` clamps ``x`` to ``[lo, hi]``.
- ``msb(x)`` is the index of the leading one of a positive integer (``msb(1) = 0``).
- A complex value is written ``(re, im)``. ``conj`` negates the imaginary part.

Pool data flow
--------------

We keep the data flow of the architecture plan.

.. list-table::
   :header-rows: 1

   * - Unit
     - Work per pool
     - Busy cycles
   * - Ingest
     - header into registers, 512 estimate words into one SRAM half, two words a cycle
     - 264
   * - Predictor, two lanes
     - lane 0 on bank 0 (UEs 0 to 3), lane 1 on bank 1 (UEs 4 to 7), one four-tap
       prediction every four cycles per lane
     - 256
   * - H buffer
     - two copies by pool parity, 8 UEs x 16 ports x 24 bits
     -
   * - Correlator, two lanes
     - 36 Gram entries, 16 cycles each, both lanes in step
     - 288
   * - Gram register file and gather
     - shadow bank written by the correlator, active bank loaded in one cycle, the
       gather presents one candidate's ten entries in one cycle
     -
   * - Inverse and SINR
     - one candidate every ``INV_INTERVAL`` cycles
     - 288
   * - Ranker and output
     - spectral efficiency from the table, top eight streamed as 64-bit beats
     - 8 beats

Predictor
---------

For UE ``u``, port ``p`` and each component ``x`` (I and Q separately), with estimates
``h[u][p][t]`` of snapshots ``t = 0..3`` and signed 10-bit coefficients ``c[u][t]``::

    acc  = sum over t of c[u][t] * h[u][p][t]       (exact, 28 bits)
    pred = sat(rne(acc, 13), -2048, 2047)           (12 bits)

The coefficients are fractions with nine fraction bits, so the shift of 13 drops the
coefficient's nine fraction bits and four more bits of the estimate. ``|acc|`` reaches
``2^26``, so the saturation is reachable with large estimates and coefficients.

Correlator
----------

For ``a <= b`` over ports ``p = 0..15``, with 12-bit predictions ``g = (gi, gq)``::

    re = sum over p of gi[a][p]*gi[b][p] + gq[a][p]*gq[b][p]
    im = sum over p of gq[a][p]*gi[b][p] - gi[a][p]*gq[b][p]
    G[a][b] = (rne(re, 9), rne(im, 9))

This is ``sum h_a * conj(h_b)``. The sums are exact (29 bits). Each component is at most
``16 * 2 * 2048^2 = 2^27`` in magnitude, so after the shift it fits 20-bit two's
complement with no saturation. A diagonal entry has ``im = 0`` and ``0 <= re <= 2^18``,
and it is stored as a 20-bit unsigned value. An off-diagonal entry is stored as 40 bits,
``{im[19:0], re[19:0]}``.

The 36 entries are numbered in row order of the upper triangle, ``(0,0), (0,1), ...,
(0,7), (1,1), ..., (7,7)``. The correlator computes them in the order of UE
availability given under Frame schedule.

Gram register file and gather
-----------------------------

The shadow bank takes each entry as the correlator finishes it. At a fixed offset in
the frame the whole shadow bank is copied into the active bank in one cycle. The gather
reads only the active bank.

A candidate lists UEs ``u[0..n-1]`` in slots 0 to ``n-1``. The gather forms the 4x4
Hermitian matrix ``M`` on slots ``i, j`` (four diagonal and six upper entries):

- ``M[i][i] = G[u_i][u_i]`` for ``i < n``.
- For ``i < j < n``, ``M[i][j] = G[u_i][u_j]`` if ``u_i < u_j``, else
  ``conj(G[u_j][u_i])``.
- Entries that involve a slot ``>= n`` (a pad slot) are not formed and read as zero.

Inverse and SINR
----------------

The unit evaluates one candidate every ``INV_INTERVAL`` cycles with noise power
``s = max(noise, 1)``, where ``noise`` is the pool's unsigned 20-bit noise power.

Scaling. For every real slot ``i < n``::

    A_ii = M[i][i] + s                     (at most 2^18 + 2^20 - 1, 21 bits)
    L_i  = msb(A_ii)                       (0 to 20)
    e_i  = ceil((L_i - 12) / 2)            (-6 to 4)

The matrix ``B = D (M + s I) D`` with ``D = diag(2^-e_i)`` has entries::

    B_ii = rne(A_ii * 2^(-2 e_i))     when e_i > 0, else A_ii * 2^(-2 e_i) exactly
    B_ij = rne(M[i][j] * 2^(-(e_i + e_j))) per component, likewise exact for a left shift

Here ``rne(x * 2^-k)`` means ``rne(x, k)`` for ``k > 0`` and ``x * 2^-k`` for ``k <= 0``.
A pad slot has ``e_i = 0``, ``B_ii = 8192`` and zero off-diagonal entries. Every ``B_ii``
lies in ``[2048, 8192]`` (14-bit unsigned mantissas) and every off-diagonal component
is held in 15-bit two's complement. The scaling leaves each SINR unchanged and keeps a
weak UE beside a strong one from losing its diagonal in a shared exponent.

Elimination step. Eliminating slot ``k`` from a Hermitian matrix on a set of slots
replaces it by its Schur complement on the other slots::

    p  = max(B_kk, 1)                        pivot floored at one LSB
    m  = p * 2^(13 - msb(p))                 normalised, in [8192, 16383]
    q  = (floor(2^28 / m) + 1) >> 1          2^27 / m rounded, in [8193, 16384]
    r  = 14 + msb(p)                         its shift
    B'_ii = max(B_ii - rne(|B_ik|^2 * q, r), 1)
    B'_ij = sat(B_ij - rne(B_ik * conj(B_jk) * q, r), -16383, 16383)   per component

for every remaining ``i`` and every remaining ``i < j``. ``|B_ik|^2`` and the complex
product ``B_ik * conj(B_jk)`` are exact before the multiplication by ``q``. For
``i > k`` the entry ``B_ik`` is ``conj(B_ki)``. No tie can occur in ``q``, because
``2^28 / m`` is an odd integer for no ``m`` in range. Since ``1 / p`` is
``q * 2^-r`` to 14 bits, each update is the Schur complement term rounded once.

Schur complements. Two branches run from the same ``B``:

- Branch X eliminates slot 2, then slot 3, leaving ``X`` on slots 0 and 1.
- Branch Y eliminates slot 0, then slot 1, leaving ``Y`` on slots 2 and 3.

The final step eliminates the partner slot in each 2x2 matrix::

    S_0 = X_00 after eliminating slot 1 from X
    S_1 = X_11 after eliminating slot 0 from X
    S_2 = Y_22 after eliminating slot 3 from Y
    S_3 = Y_33 after eliminating slot 2 from Y

Each ``S_i`` lies in ``[1, 8192]`` and is ``1 / [B^-1]_ii``. A pad slot, with zero
off-diagonal entries, changes nothing when it is eliminated. For a candidate of size 1,
``S_0 = B_00``.

SINR. The post-MMSE SINR of slot ``i`` is ``S_i * 4^e_i / s - 1``. We form it without
division::

    N_i = S_i * 2^(2 e_i + 12) - s * 2^12        (signed, at most 2^33)

If ``N_i <= 0`` the code is 0. Otherwise, with the logarithm ``lg`` below::

    lam  = lg(N_i) - lg(s) - 12 * 256            log2 of the SINR, in 1/256 units
    code = sat(rne(lam * 3083, 16) + 40, 0, 255)

``lg(x)`` for a positive integer ``x``, with ``E = msb(x)``, takes the eight bits that
follow the leading one (``f = (x >> (E - 8)) & 255`` for ``E >= 8``, else
``f = (x << (8 - E)) & 255``) and returns ``256 * E + T[f]``, where
``T[f] = round(256 * log2(1 + f / 256))`` (no value is a tie, and ``T[255] = 255``).
The constant 3083 is ``40 log10(2) * 2^16 / 256`` rounded, so ``rne(lam * 3083, 16)`` is
the SINR in quarter decibels.

The code is the SINR in 0.25 dB steps with an offset of 40: code 0 stands for -10 dB and
below (and for ``N_i <= 0``), code 255 for 53.75 dB and above. Pad slots report code 0.

Ranker
------

The spectral efficiency of a slot is the entry ``code >> 2`` of the pool's table bank,
an 8-bit unsigned value in 1/16 bit/s/Hz. A candidate's score is the sum over its real
slots (10 bits).

A candidate is ranked only if it is valid (see Pool state) and every UE it lists is set
in the pool's UE enable mask. The ranker keeps the eight highest scores. Candidates are
scored in index order, and a later candidate displaces an earlier one only with a
strictly higher score, so among equal scores the lower index ranks first.

Every accepted pool sends exactly eight result beats, rank 0 first, with ``tlast`` on the
eighth. A rank with no ranked candidate is sent invalid, with every field zero except
the pool tag and the table bank. This holds also for a pool whose count is 0 or whose
candidates are all invalid, so every result slot is released.

Pool state
----------

The ingest checks every candidate up to the clamped count. A candidate is valid when
slot 0 holds a UE, the slots that hold UEs form a prefix, every UE index is below 8 and
no UE appears twice. The count is clamped to ``288 / INV_INTERVAL``, and candidates past the
clamped count are ignored. Invalid candidates within the clamped count are counted in
``CANDIDATES_INVALID`` (Doorframe-SINR interface, Register port).

Four pools are live at once in steady state. The predictor coefficients are held in two
copies (ingest and prediction). The pool tag, clamped count, noise power, candidate list
with its valid bits, table bank and UE enable mask move through a four-deep queue. Each
candidate carries its slots' UE indices, size and the noise power down the inverse
pipeline, and the tag and table bank travel into the result slot.

Frame schedule
--------------

A frame sequencer starts pool ``k`` exactly 288 cycles after the previous frame, or at
least 298 cycles after it, and never in between::

    F(k) = F(k-1) + 288                    if ready(k) <= F(k-1) + 288
    F(k) = max(F(k-1) + 298, ready(k))     otherwise

where ``ready(k)`` is the first cycle at which pool ``k`` is fully written to its SRAM
half and a result slot is free. The gap of 10 cycles keeps two candidates of consecutive
frames apart on the inverse unit's shared lanes (Sizing, Inverse schedule at an interval
of 16). Every unit then runs from fixed offsets after ``F(k)``.
``P`` is the predictor lane latency from the SRAM read of a prediction's last snapshot
to the first cycle in which the prediction can be read from the H buffer (the RTL has
``P = 6``), and ``D`` the inverse depth from the gather select to the ranker input.

.. list-table::
   :header-rows: 1

   * - Event
     - Offset from F(k)
   * - Predictor reads (UE-major, then port, then snapshot)
     - 0 to 255
   * - UEs ``u`` and ``u + 4`` readable in the H buffer
     - from ``64(u + 1) + P``
   * - Correlator slot ``t = 0..17``, one entry per lane
     - ``112 + P + 16t`` to ``127 + P + 16t``
   * - Shadow bank copied into the active bank
     - ``405 + P``
   * - Inverse issues candidate ``n``
     - ``406 + P + n * INV_INTERVAL``
   * - Last result beat
     - ``406 + P + 288 - INV_INTERVAL + D + 10`` at most

The correlator works in slots of 16 cycles, one entry per lane per slot, taking the
entries in the order below. Lane 0 takes the even positions and lane 1 the odd ones.
Slot ``t`` starts at ``112 + P + 16t`` and needs entries ``2t`` and ``2t + 1`` of the
order, which are available once the UEs they use are complete: 3 entries at
``64 + P``, 10 at ``128 + P``, 21 at ``192 + P`` and 36 at ``256 + P``. The first slot
that needs the fourth entry starts at ``128 + P``, which fixes the start at
``112 + P``. The order lists the pairs of ``{0, 4}`` first, then those completed by
``{1, 5}``, then ``{2, 6}``, then ``{3, 7}``, each group in row order::

    (0,0) (0,4) (4,4)
    (0,1) (0,5) (1,1) (1,4) (1,5) (4,5) (5,5)
    (0,2) (0,6) (1,2) (1,6) (2,2) (2,4) (2,5) (2,6) (4,6) (5,6) (6,6)
    (0,3) (0,7) (1,3) (1,7) (2,3) (2,7) (3,3) (3,4) (3,5) (3,6) (3,7) (4,7) (5,7) (6,7) (7,7)

Interval. The correlator and the inverse unit are each busy for exactly 288 cycles of
every frame, so 288 is the shortest interval between frames, and
``288 / INV_INTERVAL`` candidates fill the inverse unit's frame. ``INV_INTERVAL`` takes
8, 9, 12 or 16.

Ingest gate. The ingest does not accept the first beat of pool ``k+1`` before
``F(k) + 12``. The header beats take cycles 12 to 19 and the estimate beats one every two
cycles from 20. The last beat is accepted at ``F(k) + 274`` and ``ready`` follows it
by 4 cycles, at ``F(k) + 278``, 10 cycles ahead of ``F(k) + 288``. A feeder that idles
up to 10 cycles in a pool therefore costs no throughput. Without the gate a saturated
feeder would finish a pool about 20 cycles early, and the wait would count in the latency.

SRAM halves. Pool ``k+1`` writes the SRAM half that pool ``k-1`` used, which the
predictor released at ``F(k-1) + 256``, before ``F(k) + 12``.

Latency. A pool that is fed at full rate behind its predecessor waits for its frame:
its last beat comes at ``F(k-1) + 274`` and its frame starts 14 cycles later, at
``F(k-1) + 288``. From that last beat to the pool's last result beat, without
back-pressure on the result stream, the latency is::

    14 + 406 + P + 288 - INV_INTERVAL + D + 10 = 718 + P - INV_INTERVAL + D

A pool that arrives after an idle feeder starts 4 cycles after its last beat and is 10
cycles faster. At ``P = 6`` the 768-cycle limit allows ``D`` up to 52, 53, 56 and 60 for
intervals of 8, 9, 12 and 16. We plan ``D <= 48``, which leaves 8 cycles of margin at an
interval of 12. Any extra cycle in this chain comes out of that margin. The RTL has
``INV_INTERVAL = 16`` and ``D = 48``, and the bench's workload run measures 756 cycles.

Result slots. A slot is held from ``F(k)`` until the pool's eighth beat leaves, about
``F(k) + 746``, so there are three: the ranker's working list and two output buffers.
The sequencer reserves one at ``F(k)`` and counts it free again from the third cycle
after the eighth beat leaves. An eighth beat that leaves at ``F(k-1) + 285`` therefore
still allows ``F(k) = F(k-1) + 288``, and one at ``F(k-1) + 286`` or ``+ 287`` gives
``F(k-1) + 298``. With the result stream stalled and no slot free, no frame starts,
the ingest holds ``s_axis_tready`` low once it holds a complete pool, and nothing is
dropped.

Framing and errors
------------------

- A pool is exactly 136 beats, with ``s_axis_tlast`` on the 136th and on no other. A
  ``tlast`` before beat 136 ends the fragment there. A beat 136 without ``tlast`` makes
  the ingest discard through the next ``tlast``. Either way no frame starts and the
  dropped-pool counter adds one. The next beat starts a new pool.
- After a core reset the ingest takes the next beat as the first of a pool, so the tail
  of an interrupted pool is dropped by the same rule, and pools after it are framed
  correctly.
- An invalid candidate is skipped by the ranker and counted. A count above the clamp is
  cut to the clamp.
- A noise power of 0 is taken as 1. Every pivot is floored at 1, and the SINR code
  saturates at both ends.

Resets
------

Each reset is sampled as data by a two-flop synchronizer in its own domain and then used
synchronously, because no ASAP7 scan flop has an asynchronous reset. Assertion therefore
takes two edges as release does, and needs the clock running. The timing at the ports
and the shortest reset are given in the interface (Doorframe-SINR interface, Reset
timing).

- ``rst_n`` alone clears every pool in flight, the result slots, the sequencer, the
  counters, the table select and the UE enable mask. The table contents are kept. The
  core's request synchronizer and acknowledge are not cleared, so an access that the
  core performed before the reset acts keeps its acknowledge and read data until the
  register side drops the request, and it is not performed again. The reset clears a
  captured access that has not been performed, and the core captures the request again
  and performs it after the reset.
- ``reg_rst_n`` alone clears the register bridge. The core sees the request fall and
  completes its side of the handshake. A write that the core performed before the reset
  stays performed. The core's streams are not affected.

Clocks and clock gating
-----------------------

``core_clk`` (port ``clk``, 941 ps) clocks everything except the register bridge, which
``reg_clk`` (4.0 ns, asynchronous) clocks. Banks of registers with a common enable sit
behind the clock-gate wrapper around the kit's integrated clock gate, with ``scan_en``
on its test enable. One gate drives at most about 64 flops, so a wide enable has several
gates.

The bridge passes the request to the core and the acknowledge back as levels through
two-flop synchronizers. Address, write data and read data are held stable during the
handshake and cross as qualified data.

Clock tree
~~~~~~~~~~

The clock enters at the south-west corner and most of its 19,362 sinks sit in the center
and east, so the tree is built from the leaves up and reaches them from the middle of
the block. About 13,800 flops sit behind 401 clock gates and about 5,500 are ungated.
Placement puts the flops of one gate next to the logic that reads them, not next to each
other, so on r13's placement a gate's flops spread over up to 180 um (half perimeter),
and 184 of the 399 core gates span more than 100 um.

We use four levels, from the pin down:

- Root. A BUFx12f sits at each clock pin and is fixed there once it is legalized, so the
  port drives a few fF. In r13 the port net ran 20 fF to the first buffer and took 45 ps
  at SS. The ``reg_clk`` pin is on the south edge with the ``reg_`` pins.
- Run and tree. The tree builder starts at the root's output and builds an H-tree from
  the middle of the leaf drivers, about (120, 79) um, with a repeater on the run from the
  corner. Its last level takes at most eight leaf drivers within 40 um. It sees only the
  leaf drivers and the SRAM leaf buffers as sinks and adds nothing below them.
- Leaf drivers. Every flop hangs on a leaf driven by a clock gate (ICGx1 to ICGx5) or a
  leaf buffer (BUFx2 to BUFx8) placed at the middle of its flops. A gated group wider than one leaf is split
  by position, and each part gets its own copy of the gate on the same enable, test enable
  and clock. No buffer stands below a gate, so gated and ungated flops reach the same
  depth and the builder needs no delay buffers to balance them. Each SRAM gets a BUFx12f
  beside its clock pin on the same level. ``reg_clk`` follows the same rules.
- Leaves. The flops' clock pins.

Every cell in the tree is SLVT, so that its stages track each other from SS to FF. The
split cuts a group across its wider side at the widest gap in its middle half, and
repeats until each part fits one leaf. The copies share their gate's enable, so an enable
net now spreads as far as the gate's flops did. Global route holds the enable nets, with
the buffers that drive them, to a fanout of 32, as it does the scan-enable tree: without
that limit, the active bank's load enable reached 76 gate enables over 48 by 35 um, and 31
of them read up to 373 ps of slew at FF once extracted (r16).

Leaf size. Up to r18 a leaf held at most 16 flops within 30 um of half perimeter, which
gave 2,246 gate copies and 544 leaf buffers and kept the clock-pin slew at TT to 34.6 ps
against 60 ps. Since r20 a leaf is limited by its load, and each driver is sized to its
leaf, as derived in the Sizing section (Leaf size and clock power): a gated leaf holds at
most 16 flops, an ungated one 32, both within 48 um, and the slew at TT is judged on the
global-route estimate, which read r18's worst clock pin within 0.1 ps of extraction.

Insertion and skew are the latest arrivals at SS with the 5% late derate, from the pin,
as the project's clock check measures them. The budget below is the latest sink of r16
at the tree, on the placement estimate:

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay (ps)
   * - Port net into the root buffer
     - 6
   * - Root buffer, repeater and tree root, corner to middle
     - 106
   * - Four H-tree levels
     - 118
   * - Cluster buffer (eight leaf drivers)
     - 48
   * - Leaf driver and leaf wire
     - 38
   * - Latest sink
     - 316

The limit is 350 ps. r13's placement estimate read its latest sink at 348.8 ps and
sign-off's extraction at 347.5 ps, and we keep at least 20 ps of margin at the tree for
the repair and legalization that follow.

Skew is the spread of the same arrivals, with no credit for the common path, against
80 ps. The builder balances wire, not load. In r16 the leaf drivers' inputs spread over
33 ps and the leaf stage takes 18 to 28 ps on a leaf buffer and 19 to 40 ps on a gate,
so the arrivals spread over 48 ps at the tree. The placement estimate reads the skew high
rather than low: r18's tree read 82.6 ps on it and 68.1 ps on extraction.

Release 1.1 (run r18, from a clean checkout) measured 318.4 ps of insertion and 68.1 ps
of skew on the extracted layout, and 34.6 ps of clock-pin slew at TT.

The flow's placement estimate uses one clock wire value. It was fitted to r09's clock on
M4 and M5 (20.6 ohm/um), matches the leaves' wire alone, and leaves out their vias, so
the placement estimate reads leaf slew low (54.7 ps on r11's tree where extraction read
92.7 ps). Leaf slew is therefore judged at TT on the global routes, which carry the vias,
and on extraction.

Test
----

Sixteen scan chains shift at 200 MHz with ``scan_en`` high. Chains 0 to 14 hold the
``core_clk`` flops, balanced in length, and chain 15 holds the ``reg_clk`` flops. No
chain ends on a synchronizer's first stage. The scan ports stand in the RTL with their
outputs tied low, and the flow stitches the chains after placement.

Hierarchy
---------

The top ``sinr`` holds the reset synchronizers, the register bridge (``reg_clk``), the
core-domain registers, the four SRAM wrappers and two clusters. The front end
(``u_front``) holds the ingest, the pool queue and coefficient copies, the frame sequencer,
the predictor lanes, the H buffer and the correlator lanes. The back end (``u_back``)
holds the Gram register file with the gather, the inverse and SINR unit, the ranker and
the output buffers. The clusters meet at the correlator's write port into the shadow bank,
the metadata of the pool in the active bank, and two pulses back to the sequencer (pool
scored, result slot released).

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_reset_core``, ``u_reset_reg``
     - ``sinr_reset_sync``
     - two-flop reset synchronizers
   * - ``u_bridge``
     - ``sinr_reg_bridge``
     - ``reg_clk`` side of the register port
   * - ``u_config``
     - ``sinr_config``
     - table, control, status and counters, core side of the handshake
   * - ``u_sram_a0``, ``u_sram_a1``, ``u_sram_b0``, ``u_sram_b1``
     - ``sinr_sram``
     - ``fakeram7_256x32`` wrappers, halves A and B, banks 0 and 1
   * - ``u_front``
     - ``sinr_front``
     - ingest to correlator
   * - ``u_back``
     - ``sinr_back``
     - Gram register file to result stream

Floorplan
---------

The outline is a 3:2 rectangle (width to height) at 46% starting utilization, counting
the standard cells after scan replacement and the four SRAMs over the core. The
utilization is low because the gather's wiring dominates the center.

The outline was fixed at RTL freeze:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Ratio
   * - Die
     - 239.76
     - 159.84
     - 3:2
   * - Core
     - 226.80
     - 151.20
     - 3:2

At RTL freeze the core held 14,324 um2 of standard cells and 1,405 um2 of SRAMs, a
starting utilization of 45.9%. The core is 4.32 um (16 rows) in from the north and south
edges and 6.48 um (120 sites) from the east and west edges, so that the die is 3:2 as
well. The flow now takes these sizes as given rather than from the netlist, so a later
netlist keeps the outline and lowers the utilization. The shared inverse (Sizing) brought
the standard cells to 12,924 um2 and the starting utilization to 41.8% (r21), and the
flow stops at the floorplan if a netlist would fill the core past 46%.

- West third: the SRAMs in two columns of two. Column A is flush with the core's west
  edge and column B stands about 16 um east of it. Both are mirrored so that their pins
  (all on the macro's west edge on M4) face east. Rows of at least 14 um stay free above
  and below each column so that they get tap cells.
- The ingest and the SRAM interface registers sit in the channel between the columns and
  east of column B. The input stream crosses column A on M5 to M7.
- Center-west: predictor lanes, then the H buffer and the correlator lanes.
- Center: the Gram register file, with the gather between the active bank and the inverse
  unit's input register.
- Center-east: inverse and SINR. East edge: ranker, output buffers and the ``m_axis_``
  pins.
- South-east: register bridge and configuration registers next to the ``reg_`` pins.
- North edge: scan pins. South-west corner: ``clk`` and ``rst_n``.

Signals route on M1 to M7. M8 and M9 belong to the SoC's grid.

Power
-----

There is one supply pair, VDD and VSS. The grid has M1 and M2 rails, M5 and M6 straps and
M7 straps, and the M7 straps are the block's supply pins, where the SoC's M8 straps land.
Each SRAM has a macro grid joining its M4 supply pins to M5. The SRAM columns draw about
11 W/mm2 locally, so the straps over them are the first place to look for drop. IR
analysis feeds the grid at the crossings of the SoC's M8 straps with our M7 straps,
never along whole strap lengths, and counts each SRAM at 4 mW. The static drop must stay
within 3% on VDD and on VSS.

Timing closure
--------------

The flow repairs timing on its own parasitic estimates and sign-off judges extracted ones,
so the estimates are set from an extraction. We compared run r09's global-route estimate
with the extraction of its routed block (OpenRCX with the platform's rules), net by net
and endpoint by endpoint. The clock went to the same layers at the same length under both,
within 1%. The difference was in the platform's wire values and in the estimate's length,
which exceeds the routed length by about 14% on short signal nets.

.. list-table:: Wire values per layer, fitted over 49,205 routed signal nets
   :header-rows: 1

   * - Layer
     - R extracted (ohm/um)
     - R platform (ohm/um)
     - C extracted (fF/um)
     - C platform (fF/um)
   * - M2
     - 29.7
     - 46.2
     - 0.142
     - 0.185
   * - M3
     - 31.3
     - 36.3
     - 0.157
     - 0.154
   * - M4
     - 18.0
     - 20.3
     - 0.178
     - 0.189
   * - M5
     - 19.0
     - 19.3
     - 0.191
     - 0.172
   * - M6
     - 11.9
     - 11.9
     - 0.186
     - 0.176
   * - M7
     - 12.5
     - 12.5
     - 0.178
     - 0.147

Vias matched the platform's values. The clock averaged 0.175 fF/um and 20.6 ohm/um of wire
(37 ohm/um with its vias, because short leaves carry many). The flow now uses the extracted
values from the clock tree on, for the layers and for the placement estimate of signal and
clock wire.

With the platform's values, insertion read 19 ps high at SS (1 ps at FF) from the extra
estimated capacitance on the clock buffers. The spread of arrivals inside a leaf
did not change. The worst hold miss at FF came from one 105 um M2 scan-in net, which the
estimate made 24 ps slower than extraction. Over the endpoints within 50 ps of failing,
extraction moved setup by +27.6 ps on average with a 1st percentile of -11.6 ps, and hold
at FF by -1.9 ps with a 1st percentile of -14.0 ps. Global route therefore repairs setup
to a 12 ps margin. Hold is repaired to 15 ps at the tree and at global route, because a
10 ps margin left four scan inputs short at FF once extracted (r10). Slew is repaired to
80% of the limit, because 78 pins repaired on the estimate missed the limit once
extracted. The scan-enable tree is held to a fanout of 32 before global routing, because
its far pins are limited by wire resistance, which the estimate reads low. What remains
is repaired on the extracted parasitics by the ECO stage. The stage reads an extraction
made in a session of its own, since extraction rewrites the wires of the session that runs
it. It repairs setup by threshold swaps first, which keep every footprint and pin and so
need no routing. Other repairs, and hold buffers, come only when swaps leave setup short
or hold falls below its floor (1 ps, and 0 ps in the flow's shift view, which reads the scan
port paths below sign-off); the stage then routes only the nets of the cells that it
changed. That patch route stopped on a pin without access point in r21 and, restarted,
left 173 double-spacing markers of the clock trunk in r22, so the stage avoids it where
it can.

Each port budget counts from the register whose clock arrival lies nearest the mean as
the constraints are read, so the constraints must be read on the parasitics that the stage
judges. The ECO stage of r12 read them before its extraction, when the mean arrival at SS
was 178 ps instead of 288 ps, and its setup on the result stream read 12 ps better than
sign-off's (23.3 against 11.3 ps). Global route, the ECO stage and the final stage now read
the constraints on their own parasitics, as sign-off does, and the ECO stage then matched
sign-off's worst setup to within 1.4 ps on r13's route.

The clock leaves have routed from M2 since r10, and the fitted clock value no longer
matches them. On r11 the placement estimate put the worst clock-pin slew at TT at
54.7 ps, where the extracted block read 92.7 ps.

Test cases
----------

The reference model in ``model/`` follows this document step by step in integers, and
it also writes the inputs and expected results of every testbench run. Each run has
its own folder ``tests/cases/NAME/``, which the testbench reads with ``$readmemh`` from
the project root. ``python3 model/make_cases.py`` writes every folder for
``INV_INTERVAL`` = 12, and an interval of 8, 9 or 16 can be given as its argument. Each
run draws from its own fixed seed, so a second call rewrites the files identically.
``python3 -m unittest discover -s model`` tests the model against hand-worked values
and against a floating-point inverse.

Files
~~~~~

Every file is plain hex, one value per line, with no comments or address markers.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Digits
     - Contents
   * - ``stimulus.hex``
     - one per input beat
     - 36
     - the beat and what the testbench does before it
   * - ``tables.hex``
     - 192
     - 2
     - table entries
   * - ``config.hex``
     - 16
     - 8
     - register values and expected counters
   * - ``expected.hex``
     - eight per accepted pool
     - 48
     - result beats

A stimulus line holds one input beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - ``[127:0]``
     - ``s_axis_tdata``
   * - ``[128]``
     - ``s_axis_tlast``
   * - ``[129]``
     - drained core reset before this beat: wait for every result beat expected so far,
       hold ``rst_n`` low for 8 cycles, then write ``CONTROL`` and ``UE_ENABLE`` again
       from ``config.hex``
   * - ``[130]``
     - core reset in mid-traffic before this beat: hold ``rst_n`` low for 8 cycles at once
   * - ``[131]``
     - 0
   * - ``[143:132]``
     - idle cycles with ``s_axis_tvalid`` low before this beat is presented (0 to 4095)

Lines 0 to 63 of ``tables.hex`` are bank 0 as first written and lines 64 to 127 are
bank 1. Lines 128 to 191 are the entries that the bank-flip run writes into bank 0
later. Every other run repeats lines 0 to 63 there.

.. list-table::
   :header-rows: 1

   * - ``config.hex`` line
     - Value
   * - 0
     - ``UE_ENABLE``, written at the start and after each drained core reset
   * - 1
     - ``TABLE_SELECT`` at the start
   * - 2
     - ``INV_INTERVAL`` that the run assumes, checked against ``PARAMS``
   * - 3, 4, 5
     - ``POOLS_ACCEPTED``, ``POOLS_DROPPED`` and ``CANDIDATES_INVALID`` at the end,
       counted since the last core reset
   * - 6
     - lines in ``expected.hex``
   * - 7
     - lines in ``stimulus.hex``
   * - 8
     - in a run with a core reset in mid-traffic, the index of the first expected pool
       fed wholly after it, else 0
   * - 9 to 15
     - 0

An expected line holds the same result beat three times: ``[63:0]`` scored with bank 0
as first written, ``[127:64]`` with bank 1 and ``[191:128]`` with bank 0 after the
rewrite. Bit 49 of each is its bank. The testbench chooses by the bank bit and by the
phase of the bank-flip procedure. All eight beats of a pool use one alternative, and the
alternatives are used only in the order bank 0, bank 1, rewritten bank 0. The model
assumes that ``UE_ENABLE`` and ``TABLE_SELECT`` hold the values of ``config.hex`` for
every pool apart from the select flips of the bank-flip run. A reset in mid-traffic
therefore appears only in a run whose values equal the reset values.

The model frames the stimulus by the 136-beat and ``tlast`` rule and restarts framing
at each core reset, which drops the tail of an interrupted pool. A core reset in
mid-traffic may also lose pools that were fed before it, depending on timing. Those
pools stay in ``expected.hex``, and the testbench accepts that each one before the
index in line 8 is either received whole or lost whole.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Pools expected
     - Content
   * - ``workload``
     - 24
     - realistic pools back to back with the result stream always ready, for the
       interval and latency figures and the power activity
   * - ``backpressure``
     - 16
     - realistic pools, with random stalls of ``m_axis_tready`` from the testbench
   * - ``gaps``
     - 16
     - up to 8 idle cycles spread over each pool, scored with bank 1
   * - ``framing``
     - 8
     - early ``tlast`` (beat 50, beat 1, beat 135), missing ``tlast`` ended by the next
       pool and by a 20-beat burst, a drained core reset on beat 70 of a pool
   * - ``numerics``
     - 8
     - a ``2^18`` to 8 diagonal spread, saturated predictions, two UEs with identical
       channels, noise power 0 and ``0xFFFFF``, SINR past both code ends, a negative
       numerator, off-diagonal saturation in the elimination
   * - ``bankflip``
     - 40
     - realistic pools while the testbench flips ``TABLE_SELECT``, rewrites bank 0 from
       lines 128 to 191 and flips back
   * - ``malformed``
     - 8
     - repeated, out-of-range, empty and non-prefix candidates, counts of 0, of the
       clamp plus one and of 200, invalid fields past the count, a pool with no valid
       candidate, junk in the ignored header bits, ``UE_ENABLE`` = ``0xB7``
   * - ``core_reset``
     - 15
     - a drained core reset between pools, then a core reset in mid-traffic on beat 30
       of a pool, which line 8 marks
   * - ``reg_reset``
     - 12
     - realistic pools while the testbench resets the register side
   * - ``pivots``
     - 6
     - diagonals with noise power set to exact level 1 pivots (2048, 2049, 4095 to 4097,
       4201, 8191 and 17 drawn), each on candidates whose codes change when its
       reciprocal is one off; pools late by 12, 20, 16 and 40 idle cycles, so that the
       start rule holds three frames to 298 cycles

Realistic pools have estimates of a few thousand LSB that age over the four snapshots,
predictor taps that sum to about one, and a noise power that spreads the SINR codes over
most of the range. Their candidates include repeats, so that equal scores occur, and
every table rises with its index. The reset in mid-traffic falls about 64 cycles into
a frame with the feeder at full rate, well clear of any result burst, so a lost pool is
lost whole.

Sizing
------

``INV_INTERVAL`` is set from the first synthesis. The flat netlist after mapping at SS
(LVT, before scan replacement and placement) has these counts for each interval:

.. list-table::
   :header-rows: 1

   * - ``INV_INTERVAL``
     - Cells
     - Cell area (um2)
     - Candidates per pool
   * - 8
     - 112,216
     - 17,236
     - 36
   * - 9
     - 111,489
     - 17,127
     - 32
   * - 12
     - 99,923
     - 15,551
     - 24
   * - 16
     - 92,873
     - 14,585
     - 18

These are the first synthesis's figures. The frozen RTL, after scan replacement, holds
14,324 um2 of cells, which the floorplan counts.

Placement adds about 13% (hold buffers, SRAM input buffers and the tree), so every
interval lands far above the 52,000 placed cells that the architecture estimated, and
16 comes nearest. The RTL therefore has ``INV_INTERVAL = 16``, which gives 18 candidates
per pool and allows an inverse depth of up to 60 cycles.

The estimate was short mainly in logic, not in flops (19,600 against 18,000). The largest
blocks at an interval of 16 are the H buffer with its port read mux (16,800 cells), the
inverse unit (37,100, of which the scaling stage, three elimination levels with their
carry-save multipliers and the exact reciprocals make up most), the Gram register file
and gather (15,400) and the two correlator lanes (11,700). These counts come from mapping
each unit on its own and add up to about 17% more than the flat netlist.

Budget by unit
~~~~~~~~~~~~~~

Release 1.1 (run r18) places 96,664 cells in 15,708 um2 and draws 55.3 mW at TT on the
bench's workload. The table splits both by unit. Registers and SRAMs keep their RTL
paths, so they name their unit, and every other logic cell is counted with the unit whose
registers drive it, nearest first (``flow/units.tcl``, which the placement, global route
and final stages now report). Cells that no register drives (input-port logic and ties)
count as other. The power is sign-off's, per instance, summed the same way.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Power (mW)
   * - Inverse unit
     - 27,110
     - 3,982
     - 5.78
   * - H buffer with its read path
     - 14,039
     - 2,945
     - 1.76
   * - Gram register file
     - 9,372
     - 1,812
     - 0.54
   * - Gather and candidate fields (back end)
     - 3,219
     - 522
     - 0.58
   * - Correlator lanes
     - 6,610
     - 974
     - 2.10
   * - Predictor lanes
     - 4,435
     - 621
     - 1.58
   * - Front end (ingest beat, coefficients, correlator control)
     - 4,543
     - 609
     - 1.08
   * - Pool queue
     - 2,980
     - 606
     - 0.04
   * - Top level (pool fields, SRAM write data)
     - 5,392
     - 716
     - 0.29
   * - Configuration registers
     - 3,587
     - 656
     - 0.05
   * - Output buffers and ranker
     - 2,516
     - 473
     - 0.10
   * - Sequencer, ingest, SRAM wrappers, bridge, resets
     - 602
     - 79
     - 0.15
   * - Clock tree (2,647 gates, 996 buffers)
     - 3,643
     - 974
     - 13.15
   * - Hold buffers
     - 5,838
     - 426
     - 0.10
   * - Port buffers and other
     - 2,778
     - 314
     - 0.05
   * - SRAM macros (Liberty, plus 4 mW each by the specification)
     -
     -
     - 27.96
   * - Total
     - 96,664
     - 15,708
     - 55.32

Sign-off adds the specification's 4 mW to each SRAM's own Liberty power, in the power
figure and in the IR analysis, so the SRAMs count 28.0 mW, or 7 mW each, where the
specification counts 4 mW. The aims are at most 80,000 cells, at most 50 mW and at most
10 mW of clock, all as sign-off measures them. The SRAMs' 28.0 mW is fixed, so the 5.3 mW
to find comes from the clock and the logic, and the 16,700 cells mostly from the inverse
unit, the clock tree and the hold buffers, the three parts that the sections below change.
On r18's placement the last two give these savings at global route:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Power
   * - Inverse on two shared lanes and one reciprocal unit
     - -10,480 in the flat netlist
     - small, since the work per candidate is the same
   * - Leaves sized by load, drivers sized by leaf
     - -1,296 clock cells (2,246 to 1,367 gate copies, 544 to 271 leaf buffers, 449 to
       305 tree buffers)
     - -31% of clock power on the estimate, about 9.1 mW on the workload
   * - Scan chains cut from the clock tree
     - -2,601 hold buffers at the tree (5,353 to 2,752)
     - more scan wire on the flops' outputs

Together they come to about 82,300 cells, 2,300 over the aim, so the cell aim is not met
by these three changes alone.

Inverse schedule at an interval of 16
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At ``INV_INTERVAL = 16`` the inverse unit shares two elimination lanes and one
reciprocal unit among every update and pivot of a candidate, and the scaling stage
rounds four entries a cycle. The arithmetic, the depth ``D = 48`` and the order of the
codes are unchanged, so the unit stays bit-exact and the ranker sees the same stream.

Cycle 0 of a candidate is the first cycle in which its scaled matrix can be read, three
cycles after the gathered entries. One candidate needs these operations:

.. list-table::
   :header-rows: 1

   * - Step
     - Operations
     - Unit
     - Cycles
   * - Scaling
     - four noise-loaded diagonals, 16 shifted and rounded entries
     - scaling stage, four entries a cycle
     - -3 to 2
   * - Level 1
     - 9 updates a branch, branch X eliminating slot 2 and branch Y slot 0
     - lanes A and B
     - 3 to 15
   * - Level 2
     - 4 updates a branch, eliminating the next slot
     - lanes A and B
     - 13 to 19
   * - Level 3
     - 2 updates a branch, ``S1``, ``S0``, ``S3`` and ``S2``
     - lanes A and B
     - 23 to 28
   * - Reciprocals
     - 2 pivots at level 1, 2 at level 2 and 4 at level 3
     - one reciprocal unit
     - 0 to 25
   * - Code
     - one slot a cycle, slots 1, 0, 3, 2
     - code unit
     - 30 to 41

Each lane takes one update a cycle and each update keeps its pipeline from the
existing lanes: operands are selected in its issue cycle ``s``, the target is read in
cycle ``s`` at level 1 and ``s + 3`` at levels 2 and 3, the reciprocal is needed in
``s + 2``, so the pivot enters the reciprocal unit by ``s - 3``, and the result can be
read from ``s + 7``. Level 1 keeps its early target read because the scaled matrix is
reloaded 16 cycles after it appears.

Slot table
^^^^^^^^^^

The 30 updates fill 30 of the 32 lane slots of an interval and the 8 pivots take 8 of
the 16 reciprocal slots. In the table ``X1.n`` is update ``n`` of level 1 on branch X,
in the order of the operation table (``B'33``, ``B'03``, ``B'13``, ``B'00``,
``B'11``, ``B'01``, components re before im), and the cycle is given after "at". A
row holds every cycle of that residue modulo 16.

.. list-table::
   :header-rows: 1

   * - Cycle mod 16
     - Lane A
     - Lane B
     - Reciprocal unit
   * - 0
     - X2.3 at 16
     - Y2.0 at 16
     - X1 pivot at 0
   * - 1
     - idle
     - Y2.1 at 17
     - Y1 pivot at 1
   * - 2
     - idle
     - Y2.2 at 18
     - idle
   * - 3
     - X1.0 at 3
     - Y2.3 at 19
     - idle
   * - 4
     - X1.1 at 4
     - Y1.0 at 4
     - X3.0 pivot at 20
   * - 5
     - X1.2 at 5
     - Y1.1 at 5
     - X3.1 pivot at 21
   * - 6
     - X1.3 at 6
     - Y1.2 at 6
     - idle
   * - 7
     - X1.4 at 7
     - X3.0 at 23
     - idle
   * - 8
     - X1.5 at 8
     - X3.1 at 24
     - Y3.0 pivot at 24
   * - 9
     - X1.6 at 9
     - Y1.3 at 9
     - Y3.1 pivot at 25
   * - 10
     - X1.7 at 10
     - Y1.4 at 10
     - X2 pivot at 10
   * - 11
     - X1.8 at 11
     - Y3.0 at 27
     - Y2 pivot at 11
   * - 12
     - Y3.1 at 28
     - Y1.5 at 12
     - idle
   * - 13
     - X2.0 at 13
     - Y1.6 at 13
     - idle
   * - 14
     - X2.1 at 14
     - Y1.7 at 14
     - idle
   * - 15
     - X2.2 at 15
     - Y1.8 at 15
     - idle

The level 3 results leave the lanes at cycles 30, 31, 34 and 35 as ``S1``, ``S0``,
``S3`` and ``S2``, exactly as before, and the first code follows at cycle 36, 39
cycles after the gathered entries. Branch Y no longer runs four cycles behind branch X
as a whole. Its level 1 pivot enters one cycle after that of X, and its updates fill
the slots that branch X and level 3 leave free on lane B. Every read falls inside the
life of the register it reads:

- The scaled matrix can be read in four groups of four entries from cycles 0 to 3 and is
  replaced 16 cycles later. The last level 1 read is at cycle 15.
- A level 1 or level 2 result can be read from ``s + 7`` to ``s + 22``. Every reader
  (the next level's operands, targets and pivot) comes within that window.
- A held reciprocal is loaded five cycles after its pivot and is read within 11 cycles.

Branch Y reads the scaled register through the slot relabelling 2, 3, 0, 1. Its entries
(0,2), (0,3), (1,2) and (1,3) come from stored entries whose slots the relabelling puts in
the other order, so their imaginary parts are negated in logic, and its entries (0,1) and
(2,3) are stored (2,3) and (0,1) unchanged. The separate entry
register of branch Y is removed.

Scaling stage
^^^^^^^^^^^^^

The gathered entries and the exponents are captured once through clock gates, and
four shift-and-round paths then work on one group a cycle: the four diagonals first,
then (0,1) and (0,2), then (0,3) and (1,2), then (1,3) and (2,3). Each group is written
into its quarter of the scaled register, which already has one clock gate a quarter.
The pivots need only the diagonals at cycles 0 and 1, and the first update reads
(2,3) at cycle 3, when the last group is in place, so the spread adds no cycle.

Hardware
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - Shared
   * - Elimination lanes (two products, sum, scale by ``q``, rounding)
     - 3
     - 2
   * - Reciprocal units
     - 2
     - 1
   * - Scaling shift-and-round paths
     - 16
     - 4
   * - Half and sticky flops in the scaling stage
     - 288
     - 72, behind two clock gates
   * - Capture of the gathered entries and exponents
     - 344 flops loaded every cycle
     - 344 flops behind six clock gates
   * - Branch Y entry register
     - 240 flops
     - none, four 15-bit negations
   * - Result and held-reciprocal registers
     - 470 flops with load enables
     - 470 flops behind 30 clock gates
   * - Pivot select
     - 2-way and 6-way
     - 8-way
   * - Level 3 result select into the code unit
     - none
     - 15-bit 2-way

The operand selects of a lane are AND-OR trees with one term per update and operand,
so moving updates between lanes keeps their total at 30 terms per operand. The lanes
gain only the merge of the early and late target paths. The level 3 pivots are used in
the cycle the reciprocal unit delivers them, so only the four pivots of levels 1 and 2
are held.

The unit report of the synthesis after the change (``INV_INTERVAL = 16``, each unit
mapped on its own) against r18:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells (flops) at r18
     - Cells (flops) shared
   * - Scaling
     - 6,099 (859)
     - 3,373 (657)
   * - Elimination, three lanes at r18, one two-lane unit now
     - 23,191 (1,940)
     - 15,720 (1,479)
   * - Reciprocal units
     - 4,806 (472)
     - 2,403 (236)
   * - Code
     - 1,633 (206)
     - 1,633 (206)
   * - Candidate queue, relabelling and branch Y entry
     - 1,397 (418)
     - 874 (174)
   * - Inverse unit
     - 37,126 (3,895)
     - 24,003 (2,752)
   * - Block, units summed
     - 104,720 (19,602)
     - 91,585 (18,459)
   * - Block, flat netlist
     - 89,711 cells, 14,289 um2
     - 79,231 cells, 12,968 um2

The two lanes hold 9,938 cells of multipliers, as two of the three lanes did before.

Frame starts
^^^^^^^^^^^^

A shared resource is now used by one candidate over more than 16 cycles, so two
candidates may meet on it. Within a frame the candidates issue exactly 16 cycles apart,
and the table holds because no two uses of a resource share a residue. Across frames
the spacing from the last candidate of one frame to the first of the next is
``F(k+1) - F(k) - 272`` cycles. Two candidates can meet only at a spacing that equals a
difference between two uses of one resource, and for the table above these
differences, at 16 and beyond, are 17 to 25 (lane A uses cycles 3 to 28, lane B 4 to
27, the reciprocal unit 0 to 25). Every spacing of 26 or more is free.

The sequencer therefore starts a frame exactly 288 cycles after the previous one, or
298 cycles or more after it, and never in between::

    F(k) = F(k-1) + 288     if ready(k) <= F(k-1) + 288
    F(k) = max(F(k-1) + 298, ready(k))     otherwise

The sequencer applies the rule at every interval. Below an interval of 16 the unit
keeps its separate levels, whose resources one candidate uses within one interval, so
there the rule only holds a few pools that it need not hold. These cases show the
rule:

- Spacing 16. Frames 288 apart put the next frame's first candidate 16 cycles after
  the last one, as within a frame.
- Spacing 17. A pool ready at ``F(k-1) + 289`` would start its first candidate 17
  cycles after the last one, and that candidate's ``X1.8`` at its cycle 11 would meet
  the last candidate's ``Y3.1`` at cycle 28 on lane A. The rule holds the pool until
  ``F(k-1) + 298``, a spacing of 26, at which the new candidate's first lane slot
  (cycle 3, that is 29) follows the old one's last (28), and its first pivot (26)
  follows the last pivot (25).
- Long gap. A pool that arrives after an idle feeder starts at ``ready(k)``, at least
  298 cycles after the previous frame, and meets nothing.

The unit itself requires its candidates to issue exactly 16 cycles apart or at least
26. Spacings of 17 to 25 corrupt the codes.

A start on a 16-cycle grid would also separate the frames, but it can hold a late pool
for 15 cycles against 9.

Latency
^^^^^^^

The unit keeps ``D = 48``, so a pool fed at full rate keeps the latency of the frame
schedule, ``718 + P - INV_INTERVAL + D = 756`` at ``P = 6``. A pool held by the start
rule was ready at ``F(k-1) + 289`` or later, so its last beat came at ``F(k-1) + 285``
or later and its frame starts at most 13 cycles after it, one cycle sooner than at full
rate.

.. list-table::
   :header-rows: 1

   * - Pool
     - Last beat to ``F(k)``
     - Latency
   * - Fed at full rate
     - 14
     - 756
   * - Held by the start rule
     - 13 at most
     - 755 at most
   * - After an idle feeder, unheld
     - 4
     - 746
   * - Any, with a 16-cycle start grid instead
     - 19 at most
     - 761 at most

The limit of 768 cycles leaves 12 cycles for any later deepening of the unit, against
7 with the start grid. The rule costs throughput only for a feeder that idles 12 to 20 cycles
within a pool (a pool is then ready 289 to 297 cycles after the previous frame, as the
bench run ``pivots`` measures), which already misses the 288-cycle frame.

Options
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Option
     - Figures
     - Taken
   * - Two lanes with every resource's uses inside 16 cycles
     - The 18 level 1 updates must read the scaled matrix within its 16 cycles, and
       the level 3 updates come 20 cycles after the first level 1 update, so no
       16-cycle window of one lane can hold both
     - no
   * - One reciprocal unit with every use inside 16 cycles
     - the eight pivots span cycles 0 to 25
     - no
   * - Two lanes and one reciprocal unit on the modulo table, 16-cycle start grid
     - as below, latency up to 761
     - no
   * - The same table with the start rule of 288 or at least 298 cycles
     - -9,874 cells (elimination and reciprocal units), latency up to 756
     - yes
   * - Scaling spread over four cycles
     - -2,726 cells, no added cycle
     - yes
   * - One lane
     - 30 updates in 16 slots
     - no

Scan order from the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stitching cuts the core flops into 15 vertical stripes, and the tree stage used to
reorder each chain by clock leaf within its own flops. A leaf of 30 um straddles two or
three stripes, so in r18 4,998 of the 19,346 hops still changed leaf. A hop between two
leaves sees their skew and the 5% derate of the tree below their common branch, and at
the tree's hold margin of 15 ps it took a buffer in 70% of such hops (3,874 buffers at the
tree, against 117 on the 14,348 hops within a leaf). In r18 the scan hops held 4,251 of
the 5,838 hold buffers.

The tree stage therefore lays out the flops of each clock in one depth-first walk of its
tree: the subtrees below a net in nearest-neighbour order on their centres, and the flops
of a leaf in nearest-neighbour order, each from where the last one ended. The walk is cut
into chains of the stitched lengths (1,287 or 1,288 on ``core_clk``, 45 on ``reg_clk``),
so the chains stay balanced. Every flop inverts and the only other cells on a chain are
buffers, so a chain's inversion count is its length and does not change. The parts are matched to
the scan ports from west to east, and each chain starts at the end nearer its scan input.
A chain that would end on a synchronizer's first stage swaps its last flop with the last
flop of the chain that is not a first stage. Consecutive flops then share a leaf wherever
a leaf holds more than one flop of the chain, and otherwise mostly sit on leaves of one
tree buffer.

On r18's placement with the leaves below, 2,032 hops change leaf, 1,777 of them between
leaves of one tree buffer, and the tree stage adds 2,752 hold buffers of every class
against 5,353. The hops grow from 52 mm to 91 mm of wire, which adds about 6.8 pF to the
flops' outputs at 0.175 fF/um. Its power and setup cost are read on extraction (r20).

Leaf size and clock power
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock draws 13.2 mW of r18's 55.3 mW. An integrated clock gate loads the tree with
2.2 fF at every size and, from its Liberty tables, takes about 2.7 fJ of internal energy
a cycle as an ICGx4 and 1.9 fJ as an ICGx1 whether it is enabled or not, and its clock pin
another 1.2 uW at 0.7 V, so each of r18's 2,647 gates costs about 4 uW before its flops,
about 10.6 mW of the 13.2 mW. The gates' flops are spread by placement,
so the 30 um limit, not the 16-flop limit, made most of the 2,246 copies: half of the
gate leaves held five flops or fewer. The 544 ungated leaves hold 4 to 16 flops within
10 um.

The TT clock-pin slew is measured at 34.6 ps in r18 against 60 ps, so the leaf size is
set from it. On r18's leaves the slew and delay of a driver grow by about 1.8 ps and
0.9 ps a flop and 0.6 ps and 0.3 ps per um of half perimeter at SS, so a leaf's load is
counted as one a flop and 0.35 per um. The global-route estimate at TT, with the fitted
wire values, read r18's worst clock pin at 34.5 ps where extraction read 34.6 ps, so
leaves are judged on it:

.. list-table::
   :header-rows: 1

   * - Leaves (flops, load, half perimeter)
     - Gate copies
     - Leaf buffers
     - Worst TT slew
     - Clock power, estimate
   * - r18: 16, none, 30 um
     - 2,246
     - 544
     - 34.5 ps
     - 15.7 mW
   * - gates 16, 32; buffers 32, 40
     - 1,166
     - 271
     - 51.6 ps
     -
   * - gates 16, 30; buffers 32, 40; both 48 um
     - 1,367
     - 271
     - 43.9 ps
     - 10.9 mW

The estimate is TT power with the default switching activity, which reads r18's clock
19% above the workload. Each row is measured after the drivers are sized as below. We take
the last row, which leaves 16 ps of slew margin for the difference between the estimate
and extraction. After the tree each gate and leaf buffer is sized to its leaf, as the smallest ICGx1 to ICGx5 or BUFx2 to BUFx8 that keeps the
leaf within 50 ps of slew and 36 ps of delay on the placement estimate at SS, or the
largest where none does. On r18's
placement that gives 162 ICGx1, 755 ICGx2, 371 ICGx3, 165 ICGx4 and 315 ICGx5, and
38 BUFx2 to 72 BUFx6f. A small leaf on a weaker driver comes nearer the delay of a large
leaf, so the placement estimate's skew falls from 82.6 ps to 75.6 ps and its insertion
from 315.5 ps to 311.2 ps. In r18 extraction read the skew 14.5 ps below the placement
estimate (68.1 ps against 82.6 ps), so 75.6 ps at the tree is taken as inside the 80 ps
limit, to be confirmed on extraction. The tree above the leaves falls from 449 to 305 buffers.
