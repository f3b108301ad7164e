#!/usr/bin/env python3
import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(ROOT, "model"))

import sinr_model as model  # noqa: E402

RTL = ["sinr_back", "sinr_gram", "sinr_inverse", "sinr_scale", "sinr_eliminate", "sinr_multiply", "sinr_compress", "sinr_leading_one", "sinr_reciprocal",
       "sinr_code", "sinr_log_table", "sinr_ranker", "sinr_output", "sinr_clock_gate", "sinr_gated_register"]
START_TO_LAST_BEAT = 346  # inverse start to last beat, plus 288 - INV_INTERVAL


# STIMULUS

def random_predictions(rng):
    style = rng.choice(["random", "random", "spread", "weak", "copies"])
    ues = []
    for _ in range(8):
        amplitude = {"spread": rng.choice([2047, 1, 0, 3]), "weak": rng.choice([0, 1, 4])}.get(
            style, int(2 ** rng.uniform(0, 11)))
        ues.append([tuple(max(-2048, min(2047, int(rng.gauss(0, amplitude)))) for _ in range(2))
                    for _ in range(16)])
    if style == "copies":
        for u in rng.sample(range(8), 2):
            ues[u] = list(ues[rng.randrange(8)])
    return ues


def random_candidate(rng):
    kind = rng.random()
    ues = rng.sample(range(8), rng.randint(1, 4))
    slots = ues + [15] * (4 - len(ues))
    if kind < 0.05:
        slots[rng.randrange(4)] = rng.randint(8, 14)
    elif kind < 0.10 and len(ues) > 1:
        slots[1] = slots[0]
    elif kind < 0.13:
        slots = [15] + slots[:3]
    elif kind < 0.15:
        slots = [15, 15, 15, 15]
    return sum(slot << (4 * i) for i, slot in enumerate(slots))


def make_pool(rng, clamp, tag):
    gram = model.correlator(random_predictions(rng))
    count = rng.choice([clamp, clamp, rng.randint(0, clamp), 0, 1])
    noise = rng.choice([0, 1, (1 << 20) - 1, rng.randrange(1 << 20), int(2 ** rng.uniform(0, 12))])
    words = [random_candidate(rng) for _ in range(36)]
    valid = [model.check_candidate(word)[0] if n < count else rng.random() < 0.5 for n, word in enumerate(words)]
    bank = rng.randrange(2)
    enable = rng.choice([0xFF, 0xFF, 0xFF, rng.randrange(256)])
    gap = rng.choice([0, 0, 0, 1, 7, 10, 14, rng.randrange(200)])
    return dict(gram=gram, tag=tag, count=count, noise=noise, words=words, valid=valid, bank=bank,
                enable=enable, gap=gap)


def pool_line(pool):
    value = pool["gap"]
    value = value << 8 | pool["enable"]
    value = value << 1 | pool["bank"]
    for flag in pool["valid"][::-1]:
        value = value << 1 | int(flag)
    for word in pool["words"][::-1]:
        value = value << 16 | word
    value = value << 20 | pool["noise"]
    value = value << 6 | pool["count"]
    value = value << 12 | pool["tag"]
    for a, b in sorted(pool["gram"], key=lambda pair: -model.gram_entry_number(*pair)):
        re, im = pool["gram"][(a, b)]
        value = value << 40 | (im & 0xFFFFF) << 20 | (re & 0xFFFFF)
    return "%x" % value


def expected_beats(pool, table):
    candidates = []
    for index in range(pool["count"]):
        valid, ues = model.check_candidate(pool["words"][index])
        codes = model.evaluate_candidate(pool["gram"], ues, pool["noise"]) if valid else None
        candidates.append(model.Candidate(index, valid, ues, codes))
    result = model.Pool(pool["tag"], candidates, 0)
    bank = pool["bank"]
    return model.pool_result_beats(result, table[64 * bank:64 * bank + 64], bank, pool["enable"])


# BUILD AND RUN

def build(interval, build_dir):
    files = [os.path.join(ROOT, "rtl", name + ".sv") for name in RTL]
    files += [os.path.join(ROOT, "tests", "unit", "ICGx1_ASAP7_75t_L.sv"), os.path.join(HERE, "back_cluster_tb.sv")]
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "back_cluster_tb", "-GINV_INTERVAL=%d" % interval, "--Mdir", build_dir] + files
    with open(os.path.join(build_dir, "build.log"), "w") as log:
        subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT)


def check(pools, table, output, interval, ready):
    starts, beats, scored, released = {}, [], [], []
    reset = None
    errors = []
    for line in output.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "START":
            starts[int(words[2])] = int(words[1])
        elif words[0] == "BEAT":
            beats.append((int(words[1]), int(words[2], 16), int(words[3])))
        elif words[0] == "SCORED":
            scored.append(int(words[1]))
        elif words[0] == "RELEASE":
            released.append(int(words[1]))
        elif words[0] == "RESET":
            reset = (int(words[1]), int(words[2]))
        elif words[0] == "ERROR":
            errors.append(line)
    # Pools started before a reset may be cut anywhere; the rest must be whole
    before = [beat for beat in beats if reset is None or beat[0] < reset[0]]
    after = [beat for beat in beats if reset is not None and beat[0] >= reset[0]]
    first_live = len(pools) if reset is None else reset[1]
    expected_before = [beat for k in range(min(first_live, len(pools))) for beat in expected_beats(pools[k], table)]
    expected_after = [beat for k in range(first_live, len(pools)) for beat in expected_beats(pools[k], table)]
    if reset is None and len(beats) != 8 * len(pools):
        errors.append("%d pools gave %d beats" % (len(pools), len(beats)))
    if len(before) > len(expected_before) or len(after) != len(expected_after):
        errors.append("beats before and after reset: %d and %d, expected at most %d and %d"
                      % (len(before), len(after), len(expected_before), len(expected_after)))
    for position, (cycle, data, last) in enumerate(before):
        if position < len(expected_before) and (data != expected_before[position] or last != int(position % 8 == 7)):
            errors.append("beat %d at %d: %016x last %d, model %016x" % (position, cycle, data, last, expected_before[position]))
    for position, (cycle, data, last) in enumerate(after):
        if position < len(expected_after) and (data != expected_after[position] or last != int(position % 8 == 7)):
            errors.append("beat %d after reset at %d: %016x last %d, model %016x"
                          % (position, cycle, data, last, expected_after[position]))
    latest = 0
    if reset is None:
        if len(scored) != len(pools) or len(released) != len(pools):
            errors.append("%d pools, %d scored, %d released" % (len(pools), len(scored), len(released)))
        for k in range(min(len(pools), len(beats) // 8)):
            last_beat = beats[8 * k + 7][0]
            latest = max(latest, last_beat - starts[k])
            if ready == 100 and last_beat - starts[k] > START_TO_LAST_BEAT - interval:
                errors.append("pool %d: last beat %d cycles after start" % (k, last_beat - starts[k]))
            if k < len(scored) and not starts[k] < scored[k] < last_beat:
                errors.append("pool %d: scored at %d" % (k, scored[k]))
            if k < len(released) and released[k] != last_beat + 1:
                errors.append("pool %d: released at %d, last beat %d" % (k, released[k], last_beat))
    return errors, latest


def main():
    parser = argparse.ArgumentParser(description="Pools through sinr_back on the front's frame schedule, result beats checked against the model.")
    parser.add_argument("--interval", type=int, action="append", choices=model.INV_INTERVALS)
    parser.add_argument("--pools", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    failed = False
    for interval in arguments.interval or [12, 16]:
        build_dir = os.path.join(ROOT, "build", "unit", "back_cluster_%d" % interval)
        os.makedirs(build_dir, exist_ok=True)
        build(interval, build_dir)
        model.EVENTS.clear()
        for ready, reset_at in ((100, 0), (60, 0), (15, 0), (70, 2500)):
            rng = random.Random(arguments.seed * 1000 + interval * 10 + ready)
            clamp = model.candidate_clamp(interval)
            table = [rng.choice([0, 16, 32, 48, rng.randrange(256)]) for _ in range(128)]
            pools = [make_pool(rng, clamp, rng.randrange(4096)) for _ in range(arguments.pools)]
            table_path = os.path.join(build_dir, "table.hex")
            pool_path = os.path.join(build_dir, "pools.hex")
            with open(table_path, "w") as handle:
                handle.write("\n".join("%02x" % value for value in table) + "\n")
            with open(pool_path, "w") as handle:
                handle.write("\n".join(pool_line(pool) for pool in pools) + "\n")
            command = [os.path.join(build_dir, "Vback_cluster_tb"), "+table=" + table_path, "+pools=" + pool_path,
                       "+count=%d" % len(pools), "+ready=%d" % ready, "+reset_at=%d" % reset_at,
                       "+verilator+seed+%d" % arguments.seed]
            result = subprocess.run(command, capture_output=True, text=True)
            errors, latest = check(pools, table, result.stdout, interval, ready)
            if result.returncode:
                errors.append("simulation exit %d: %s" % (result.returncode, result.stderr[-400:]))
            for error in errors[:12]:
                print(error)
            print("INV_INTERVAL %d ready %d%%%s: %d pools, longest start to last beat %d, %d mismatches"
                  % (interval, ready, " reset at %d" % reset_at if reset_at else "", len(pools), latest, len(errors)))
            failed |= bool(errors)
        for event in ("rank_tie", "noise_floored", "sinr_nonpositive"):
            if not model.EVENTS[event]:
                print("INV_INTERVAL %d: no pool reached %s" % (interval, event))
                failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
