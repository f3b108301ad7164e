#!/usr/bin/env python3

import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import sinr_model as model  # noqa: E402

RTL = ["sinr_front", "sinr_ingest", "sinr_pool_queue", "sinr_sequencer", "sinr_predictor",
       "sinr_hbuffer", "sinr_correlator", "sinr_gated_register", "sinr_clock_gate",
       "sinr_multiply", "sinr_compress"]

LANE_LATENCY = 6
FRAME = 288
LATE_START = 298
GATE = 12
READY_DELAY = 4
LOAD_OFFSET = 405 + LANE_LATENCY
TESTS = ("stream", "gaps", "stall", "reset", "late")


# POOL STIMULUS

def random_candidate(rng):
    kind = rng.random()
    ues = rng.sample(range(8), rng.randint(1, 4))
    slots = ues + [15] * (4 - len(ues))
    if kind < 0.06:
        slots[rng.randrange(4)] = rng.randint(8, 14)
    elif kind < 0.12 and len(ues) > 1:
        slots[1] = slots[0]
    elif kind < 0.16:
        slots = [15] + slots[:3]
    elif kind < 0.20 and len(ues) < 4:
        slots[len(ues)], slots[len(ues) - 1] = slots[len(ues) - 1], 15
        slots[len(ues)] = rng.randrange(8)
    elif kind < 0.22:
        slots = [15, 15, 15, 15]
    return sum(slot << (4 * i) for i, slot in enumerate(slots))


def make_pool(rng, tag, style="random", count=None):
    count = rng.randint(1, 40) if count is None else count
    noise = rng.randrange(1 << 20)
    beat0 = tag | count << 16 | noise << 32 | rng.getrandbits(12) << 52 | rng.getrandbits(4) << 12
    if style == "extreme":
        coefficients = [rng.choice([-512, 511, -512, 0]) for _ in range(32)]
        # UEs 0 and 4 predict (-2048, -2048) on every port, the largest Gram entries.
        coefficients[0:4] = coefficients[16:20] = [-512] * 4
    else:
        coefficients = [rng.randint(-512, 511) for _ in range(32)]
    field = 0
    for index, value in enumerate(coefficients):
        field |= (value & 0x3FF) << (10 * index)
    for n in range(36):
        field |= random_candidate(rng) << (320 + 16 * n)
    header = [beat0] + [(field >> (128 * i)) & ((1 << 128) - 1) for i in range(7)]
    estimates = []
    for j in range(128):
        words = []
        for _ in range(4):
            if style == "extreme" and j < 32:
                i, q = 32767, 32767
            elif style == "extreme":
                i, q = rng.choice([-32768, 32767]), rng.choice([-32768, 32767])
            elif style == "small":
                i, q = rng.randint(-300, 300), rng.randint(-300, 300)
            else:
                i, q = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
            words.append((q & 0xFFFF) << 16 | (i & 0xFFFF))
        estimates.append(sum(word << (32 * k) for k, word in enumerate(words)))
    return header + estimates


def stream_of(pools, rng, gaps=False):
    """Beat lines (reset, idle, last, data) with tlast on the final beat of each pool."""
    lines = []
    for beats in pools:
        for index, data in enumerate(beats):
            idle = rng.randint(0, 3) if gaps and rng.random() < 0.05 else 0
            lines.append([0, idle, int(index == len(beats) - 1), data])
    return lines


def build_test(name, rng):
    tag = iter(range(0x100, 0x1000, 0x35))
    pools = []
    if name == "stream":
        pools.append(make_pool(rng, next(tag)))
        pools.append(make_pool(rng, next(tag), count=40))
        pools.append(make_pool(rng, next(tag), "extreme"))
        pools.append(make_pool(rng, next(tag))[:50])
        pools.append(make_pool(rng, next(tag), "small"))
        pools.append(make_pool(rng, next(tag)) + make_pool(rng, 0)[:3])
        pools.append(make_pool(rng, next(tag), count=0))
        pools.append(make_pool(rng, next(tag), count=36))
        pools.append(make_pool(rng, next(tag)))
        return stream_of(pools, rng), {}
    if name == "gaps":
        for _ in range(5):
            pools.append(make_pool(rng, next(tag)))
        return stream_of(pools, rng, gaps=True), {}
    if name == "late":
        # Idles before the closing beats delay each pool past its frame by 11 to 25
        # cycles, so that most starts fall where only a spacing of 298 or more is taken.
        for _ in range(7):
            pools.append(make_pool(rng, next(tag)))
        lines = stream_of(pools, rng)
        for k, delay in enumerate([11, 13, 15, 17, 19, 25], start=1):
            closing = (k + 1) * 136 - 1
            lines[closing][1] = min(delay, 15)
            lines[closing - 1][1] = delay - min(delay, 15)
        return lines, {}
    if name == "stall":
        for _ in range(6):
            pools.append(make_pool(rng, next(tag)))
        return stream_of(pools, rng), {"release_delay": 1100, "scored_delay": 700}
    if name == "reset":
        for _ in range(6):
            pools.append(make_pool(rng, next(tag)))
        lines = stream_of(pools, rng)
        lines[2 * 136 + 60][0] = 1
        lines[4 * 136][0] = 1
        return lines, {}
    raise ValueError(name)


def write_beats(path, lines):
    with open(path, "w") as handle:
        for reset, idle, last, data in lines:
            handle.write("%036x\n" % (reset << 140 | idle << 136 | last << 128 | data))


# SIMULATION

def build(interval, build_dir):
    files = [os.path.join(ROOT, "rtl", name + ".sv") for name in RTL]
    files += [os.path.join(ROOT, "tests", "unit", "ICGx1_ASAP7_75t_L.sv"),
              os.path.join(ROOT, "tests", "unit", "front_pool", "front_pool_tb.sv")]
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "front_pool_tb", "-GINV_INTERVAL=%d" % interval,
               "--Mdir", build_dir] + files
    with open(os.path.join(build_dir, "build.log"), "w") as log:
        subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT)


def simulate(build_dir, beats_path, options, seed):
    command = [os.path.join(build_dir, "Vfront_pool_tb"), "+beats=" + beats_path, "+seed=%d" % seed]
    command += ["+%s=%d" % item for item in options.items()]
    result = subprocess.run(command, check=True, capture_output=True, text=True)
    events = [line.split() for line in result.stdout.splitlines() if line.strip()]
    return events


# CHECKS

class Checker:
    def __init__(self, name, interval):
        self.name = name
        self.interval = interval
        self.clamp = model.candidate_clamp(interval)
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)

    def replay_framing(self, lines, accepts):
        """Framer outcome of every beat, with its accept cycle."""
        framer = model.Framer()
        pools = []
        drops = []
        beat_roles = []
        for (reset, _, last, data), accept in zip(lines, accepts):
            if reset:
                framer.reset()
            position = len(framer.beats)
            role = "discard" if framer.discarding else ("header" if position < 8 else "estimate")
            beat_roles.append((role, position))
            outcome, beats = framer.push(data, last)
            if outcome == "accepted":
                pools.append((beats, accept[0]))
            elif outcome == "dropped" and last:
                drops.append(accept[0])
            elif outcome == "dropped":
                drops.append(None)
        return pools, drops, beat_roles

    def run(self, lines, events, options):
        kinds = {}
        for event in events:
            kinds.setdefault(event[0], []).append(event)
        for event in kinds.get("ERROR", []):
            self.failures.append(" ".join(event))
        self.expect("DONE" in kinds, "simulation did not finish")
        accepts = [(int(e[1]), int(e[2])) for e in kinds.get("ACCEPT", [])]
        self.expect(len(accepts) == len(lines), "accepted %d beats of %d" % (len(accepts), len(lines)))
        if len(accepts) != len(lines):
            return
        resets = [(int(a[1]), int(b[1])) for a, b in zip(kinds.get("RESET", []), kinds.get("RESET_END", []))]
        starts = [(int(e[1]), int(e[2]), int(e[3]), int(e[4])) for e in kinds.get("START", [])]
        releases = [int(e[1]) for e in kinds.get("RELEASE", [])]
        pools, drops, roles = self.replay_framing(lines, accepts)

        def after_reset(cycle):
            return max([end for start, end in resets if start <= cycle] + [-1])

        # Dropped pools: one pulse per dropped pool, the cycle after its closing tlast.
        observed_drops = [int(e[1]) for e in kinds.get("DROP", [])]
        self.expect(len(observed_drops) == len(drops),
                    "%d drops, expected %d" % (len(observed_drops), len(drops)))

        # Pool starts: as soon as written and credited, exactly 288 cycles after the previous
        # one or at least 298. A reset before the start decision loses a complete pool.
        started = []
        remaining = list(starts)
        previous = None
        taken = 0
        for beats, last_accept in pools:
            boundary = after_reset(last_accept)
            if previous is not None and previous < boundary:
                previous = None
                taken = 0
            earliest = last_accept + READY_DELAY - 1
            if previous is not None:
                earliest = max(earliest, previous + FRAME - 1)
            decision = earliest
            while 3 - taken + sum(1 for r in releases if boundary < r < decision) <= 0:
                decision += 1
            if previous is not None and previous + FRAME - 1 < decision < previous + LATE_START - 1:
                decision = previous + LATE_START - 1
            if any(last_accept < begin <= decision for begin, _ in resets):
                continue
            tag = beats[0] & 0xFFF
            if not remaining:
                self.expect(False, "pool %x never started" % tag)
                continue
            start = remaining.pop(0)
            self.expect(start[0] == decision + 1,
                        "pool %x started at %d, expected %d" % (tag, start[0], decision + 1))
            started.append((beats, last_accept, start))
            previous = start[0]
            taken += 1
        self.expect(not remaining, "%d unexpected starts" % len(remaining))
        starts = [start for _, _, start in started]

        # Flow control: headers one a cycle, estimates one in two, the gate at F + 12.
        previous_accept = None
        previous_role = None
        for index, ((role, position), (accept, presented)) in enumerate(zip(roles, accepts)):
            boundary = after_reset(accept)
            expected = presented
            if previous_accept is not None and previous_accept > boundary:
                expected = max(expected, previous_accept + (2 if previous_role == "estimate" else 1))
            if role == "header" and position == 0:
                recent = [s[0] for s in starts if boundary < s[0] <= accept]
                if recent:
                    expected = max(expected, recent[-1] + GATE)
                waiting = [p for p in started if boundary < p[1] < accept]
                if waiting:
                    held = [s[0] for s in starts if s[0] > waiting[-1][1]]
                    self.expect(bool(held) and accept >= held[0] + GATE,
                                "beat %d accepted while a pool was held" % index)
            self.expect(accept == expected,
                        "beat %d (%s %d) accepted at %d, expected %d" % (index, role, position, accept, expected))
            previous_accept = accept
            previous_role = role

        # Per-pool results.
        # Outputs of the first reset cycle come from flops loaded before it, so they are ignored.
        def live(event):
            return not any(begin <= int(event[1]) <= end for begin, end in resets)

        loads = [int(e[1]) for e in kinds.get("LOAD", []) if live(e)]
        inverse = [e for e in kinds.get("INV", []) if live(e)]
        grams = [(int(e[1]), int(e[2]), int(e[3]), int(e[4], 16)) for e in kinds.get("GRAM", []) if live(e)]
        window_start = -1
        matched_loads = 0
        for beats, _, start in started:
            f = start[0]
            cut = any(f < begin <= f + LOAD_OFFSET + 1 for begin, _ in resets)
            pool = model.evaluate_pool(beats, self.interval)
            tag = beats[0] & 0xFFF
            self.expect(start[1] == pool.invalid_count,
                        "pool %x invalid count %d, expected %d" % (tag, start[1], pool.invalid_count))
            if cut:
                self.expect(f + LOAD_OFFSET not in loads, "pool %x loaded after a reset" % tag)
                later = [begin for begin, _ in resets if f < begin]
                window_start = max(window_start, later[0])
                continue
            self.expect(f + LOAD_OFFSET in loads, "pool %x: no gram_load at F + %d" % (tag, LOAD_OFFSET))
            matched_loads += 1
            records = [e for e in inverse if int(e[1]) == f + LOAD_OFFSET + 1]
            self.expect(len(records) == 1, "pool %x: no inv_start at F + %d" % (tag, LOAD_OFFSET + 1))
            if records:
                self.check_metadata(records[0], beats, start)
            window = [g for g in grams if window_start < g[0] < f + LOAD_OFFSET]
            self.check_gram(tag, beats, window)
            window_start = f + LOAD_OFFSET
        self.expect(matched_loads == len(loads), "%d gram loads, %d expected" % (len(loads), matched_loads))
        self.expect(matched_loads == len(inverse), "%d inverse starts, %d expected" % (len(inverse), matched_loads))
        self.check_banks(kinds, starts, resets)

    def check_gram(self, tag, beats, window):
        header = model.parse_header(beats[:8])
        estimates = model.parse_estimates(beats[8:])
        predictions = [model.predictor(estimates[u], header.coefficients[u]) for u in range(8)]
        gram = model.correlator(predictions)
        expected = {}
        for (a, b), (re, im) in gram.items():
            if a == b:
                assert im == 0 and 0 <= re <= 1 << 18
            expected[model.gram_entry_number(a, b)] = (im & 0xFFFFF) << 20 | (re & 0xFFFFF)
        seen = {}
        for cycle, lane, entry, value in window:
            self.expect(entry not in seen, "pool %x: entry %d written twice" % (tag, entry))
            seen[entry] = value
        self.expect(sorted(seen) == list(range(36)), "pool %x: %d entries written" % (tag, len(seen)))
        for entry, value in seen.items():
            self.expect(expected.get(entry) == value,
                        "pool %x entry %d: %010x, expected %010x" % (tag, entry, value, expected.get(entry, 0)))

    def check_metadata(self, record, beats, start):
        header = model.parse_header(beats[:8])
        count = min(header.count, self.clamp)
        tag, pool_count, noise = int(record[2]), int(record[3]), int(record[4])
        cand, valid = int(record[5], 16), int(record[6], 16)
        bank, ue_enable = int(record[7]), int(record[8])
        self.expect((tag, pool_count, noise) == (header.tag, count, header.noise),
                    "pool %x metadata %s" % (header.tag, record[2:5]))
        self.expect((bank, ue_enable) == (start[2], start[3]),
                    "pool %x bank %d ue_enable %d, sampled %d %d" % (header.tag, bank, ue_enable, start[2], start[3]))
        for n in range(36):
            field = (cand >> (16 * n)) & 0xFFFF
            bit = (valid >> n) & 1
            expected_field = header.candidates[n] if n < self.clamp else 0
            expected_bit = int(n < count and model.check_candidate(header.candidates[n])[0])
            self.expect(field == expected_field, "pool %x candidate %d field %04x" % (header.tag, n, field))
            self.expect(bit == expected_bit, "pool %x candidate %d valid %d" % (header.tag, n, bit))

    def check_banks(self, kinds, starts, resets):
        changes = []
        for event in kinds.get("START", []):
            changes.append((int(event[1]) + 1, "push", int(event[3])))
        for event in kinds.get("SCORED", []):
            changes.append((int(event[1]) + 1, "pop", None))
        for begin, end in resets:
            changes.append((begin, "reset", None))
        queue = []
        expected = []
        value = 0
        for cycle, action, bank in sorted(changes, key=lambda c: (c[0], c[1] != "reset", c[1] != "pop")):
            if action == "reset":
                queue = []
            elif action == "pop":
                queue.pop(0)
            else:
                queue.append(bank)
            new = sum(1 << b for b in set(queue))
            if new != value and action != "reset":
                expected.append((cycle, new))
            value = new
        observed = [(int(e[1]), int(e[2])) for e in kinds.get("BANK", [])]
        merged = {}
        for cycle, new in expected:
            merged[cycle] = new
        expected = []
        for cycle, new in sorted(merged.items()):
            if not expected or expected[-1][1] != new:
                expected.append((cycle, new))
        self.expect(observed == expected, "bank_in_use changes %s, expected %s" % (observed[:6], expected[:6]))


def main():
    """Every test at the planned interval, and the stream test at an interval of 8 (36 candidates)."""
    if len(sys.argv) > 1 or "INV_INTERVAL" in os.environ:
        plan = [(int(os.environ.get("INV_INTERVAL", "12")), sys.argv[1:] or list(TESTS))]
    else:
        plan = [(12, list(TESTS)), (8, ["stream"])]
    failed = 0
    for interval, tests in plan:
        build_dir = os.path.join(ROOT, "build", "unit", "front_pool_%d" % interval)
        os.makedirs(build_dir, exist_ok=True)
        build(interval, build_dir)
        for name in tests:
            rng = random.Random(1000 * interval + TESTS.index(name))
            lines, options = build_test(name, rng)
            beats_path = os.path.join(build_dir, name + ".hex")
            write_beats(beats_path, lines)
            events = simulate(build_dir, beats_path, options, TESTS.index(name) + 1)
            checker = Checker(name, interval)
            checker.run(lines, events, options)
            for message in checker.failures[:20]:
                print("  " + message)
            print("front_pool %s INV_INTERVAL=%d: %s (%d pools started, %d gram writes)" % (
                name, interval, "FAIL" if checker.failures else "PASS",
                sum(e[0] == "START" for e in events), sum(e[0] == "GRAM" for e in events)))
            failed += bool(checker.failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
