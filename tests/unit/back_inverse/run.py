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

RTL = ["sinr_inverse", "sinr_scale", "sinr_eliminate", "sinr_multiply", "sinr_compress", "sinr_leading_one", "sinr_reciprocal", "sinr_code",
       "sinr_log_table", "sinr_clock_gate", "sinr_gated_register"]
PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
CODE_LATENCY = 39


# STIMULUS

def predictions_for(rng, style):
    """Eight UEs of 16 ports of 12-bit predictions, with a per-UE amplitude."""
    ues = []
    for u in range(8):
        if style == "spread":
            amplitude = rng.choice([2047, 2047, 1, 2, 3, 0])
        elif style == "saturated":
            amplitude = 2048
        elif style == "weak":
            amplitude = rng.choice([0, 1, 2, 4, 8])
        else:
            amplitude = int(2 ** rng.uniform(0, 11))
        ports = []
        for _ in range(16):
            if style == "saturated":
                ports.append((rng.choice([-2048, 2047]), rng.choice([-2048, 2047])))
            else:
                ports.append(tuple(max(-2048, min(2047, int(rng.gauss(0, amplitude)))) for _ in range(2)))
        ues.append(ports)
    if style in ("deficient", "spread"):
        # copies and scaled copies make rank-deficient candidates
        for u in rng.sample(range(8), 3):
            source = rng.randrange(8)
            factor = rng.choice([1, -1, 2])
            ues[u] = [tuple(max(-2048, min(2047, factor * v)) for v in port) for port in ues[source]]
    return ues


def indefinite_gram(rng):
    """Entries up to 1.9 times the Cauchy-Schwarz bound, so that updates saturate."""
    diagonal = [int(2 ** rng.uniform(0, 18)) for _ in range(8)]
    gram = {(a, a): (diagonal[a], 0) for a in range(8)}
    for a in range(8):
        for b in range(a + 1, 8):
            bound = rng.uniform(0, 1.9) * ((diagonal[a] + 1) * (diagonal[b] + 1)) ** 0.5 / 1.42
            gram[(a, b)] = tuple(max(-(1 << 19), min((1 << 19) - 1, int(rng.uniform(-bound, bound))))
                                 for _ in range(2))
    return gram


def noise_for(rng):
    return rng.choice([0, 1, 2, (1 << 20) - 1, rng.randrange(1 << 20), int(2 ** rng.uniform(0, 20)),
                       int(2 ** rng.uniform(0, 8))])


def candidate_fields(gram, ues, noise):
    diagonal = [gram[(ue, ue)][0] if i < len(ues) else 0 for i, ue in enumerate(ues + [None] * (4 - len(ues)))]
    off = []
    conjugate = []
    for i, j in PAIRS:
        if j < len(ues):
            a, b = sorted((ues[i], ues[j]))
            off.append(gram[(a, b)])
            conjugate.append(int(ues[i] > ues[j]))
        else:
            off.append((0, 0))
            conjugate.append(0)
    return diagonal, off, conjugate


def vector_line(diagonal, off, conjugate, size, noise, index, rankable, bank, gap):
    value = gap
    for d in diagonal[::-1]:
        value = value << 20 | d
    for re, im in off[::-1]:
        value = value << 40 | (im & 0xFFFFF) << 20 | (re & 0xFFFFF)
    for c in conjugate[::-1]:
        value = value << 1 | c
    value = value << 4 | ((1 << size) - 1)
    value = value << 20 | max(noise, 1)
    value = value << 6 | index
    value = value << 1 | rankable
    value = value << 1 | bank
    return "%x" % value


def directed_cases():
    """A 2^18 diagonal beside one of 8, copies, zero channels and both noise extremes."""
    strong = [(-2048, -2048)] * 16
    eight = [(16, 16)] * 8 + [(0, 0)] * 8
    weak = [(1, 0)] + [(0, 0)] * 15
    zero = [(0, 0)] * 16
    opposite = [(2047, 2047)] * 16
    predictions = [strong, eight, strong, weak, zero, opposite, eight, [(-16, 16)] * 8 + [(0, 0)] * 8]
    gram = model.correlator(predictions)
    assert gram[(0, 0)][0] == 1 << 18 and gram[(1, 1)][0] == 8
    cases = []
    for noise in (0, 1, 7, (1 << 20) - 1):
        for ues in ([0, 1], [1, 0], [0, 2], [2, 0, 1], [0, 1, 2, 3], [3, 2, 1, 0], [4], [4, 5], [0, 5],
                    [1, 6], [6, 1, 7], [0, 1, 2, 5], [5, 4, 3, 2], [7, 6, 5, 4], [1], [0]):
            cases.append((gram, ues, noise, 0))
    return cases


# Extra cycles between two candidates. At an interval of 16 the unit's lanes are shared
# on a 16-cycle table, and the sequencer never spaces candidates 17 to 25 cycles apart.
def gaps_for(interval):
    return [0] * 12 + list(range(10 if interval == 16 else 1, 25))


def make_cases(rng, count, interval):
    styles = ["random", "random", "spread", "saturated", "weak", "deficient"]
    cases = directed_cases()
    while len(cases) < count:
        style = rng.choice(styles + ["indefinite"])
        if style == "indefinite":
            gram = indefinite_gram(rng)
        else:
            gram = model.correlator(predictions_for(rng, style))
        noise = noise_for(rng)
        for _ in range(rng.randint(10, 60)):
            ues = rng.sample(range(8), rng.randint(1, 4))
            try:
                model.evaluate_candidate(gram, ues, noise)
            except AssertionError:
                continue
            cases.append((gram, ues, noise, rng.choice(gaps_for(interval))))
    return cases[:count]


# BUILD AND RUN

def build(interval, build_dir):
    files = [os.path.join(ROOT, "rtl", name + ".sv") for name in RTL]
    files += [os.path.join(ROOT, "tests", "unit", "ICGx1_ASAP7_75t_L.sv"), os.path.join(HERE, "back_inverse_tb.sv")]
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "back_inverse_tb", "-GINV_INTERVAL=%d" % interval, "--Mdir", build_dir] + files
    with open(os.path.join(build_dir, "build.log"), "w") as log:
        subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT)


def check(cases, output):
    issues = []
    codes = []
    schurs = []
    fields = []
    for line in output.splitlines():
        words = line.split()
        if not words or words[0] not in ("ISSUE", "CODE", "SCHUR", "FIELDS"):
            continue
        values = [int(word) for word in words[1:]]
        if words[0] == "ISSUE":
            issues.append(values[0])
        elif words[0] == "CODE":
            codes.append(values)
        elif words[0] == "SCHUR":
            schurs.append(values)
        elif words[0] == "FIELDS":
            fields.append(values)
    errors = []
    if len(codes) != 4 * len(cases) or len(schurs) != 4 * len(cases) or len(fields) != len(cases):
        errors.append("expected %d candidates, saw %d codes, %d Schur complements and %d field sets"
                      % (len(cases), len(codes), len(schurs), len(fields)))
    for n, (gram, ues, noise, _) in enumerate(cases):
        if 4 * n + 3 >= min(len(codes), len(schurs)) or n >= len(fields):
            break
        scaled, exponents = model.scaling(model.gather(gram, ues), len(ues), noise)
        schur = model.schur_complements(scaled)
        expected = model.evaluate_candidate(gram, ues, noise)
        candidate_codes = codes[4 * n:4 * n + 4]
        seen_schur = {slot: (value, exponent) for _, index, slot, value, exponent in schurs[4 * n:4 * n + 4]}
        seen_code = {slot: code for _, slot, code, _, _ in candidate_codes}
        problems = []
        cycles = [cycle - candidate_codes[0][0] for cycle, *_ in candidate_codes]
        if [slot for _, slot, *_ in candidate_codes] != [1, 0, 3, 2] or cycles != [0, 1, 4, 5]:
            problems.append("slot order %s" % candidate_codes)
        if candidate_codes[0][0] - issues[n] != CODE_LATENCY:
            problems.append("latency %d" % (candidate_codes[0][0] - issues[n]))
        for _, slot, _, real, bank in candidate_codes:
            if real != int(slot < len(ues)) or bank != (n // 2) % 2:
                problems.append("slot %d real %d bank %d" % (slot, real, bank))
        if fields[n][1:] != [n % 64, n % 2]:
            problems.append("fields %s" % fields[n])
        for slot in range(4):
            if seen_code.get(slot) != expected[slot]:
                problems.append("code %d: %s, model %d" % (slot, seen_code.get(slot), expected[slot]))
            if slot < len(ues) and seen_schur.get(slot) != (schur[slot], exponents[slot]):
                problems.append("S%d: %s, model %s" % (slot, seen_schur.get(slot), (schur[slot], exponents[slot])))
        if problems:
            errors.append("candidate %d ues %s noise %d: %s" % (n, ues, noise, "; ".join(problems)))
    return errors


def main():
    parser = argparse.ArgumentParser(description="Random and extreme candidates through sinr_inverse, checked against the model.")
    parser.add_argument("--interval", type=int, action="append", choices=model.INV_INTERVALS)
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    failed = False
    for interval in arguments.interval or [12, 16]:
        rng = random.Random(arguments.seed * 100 + interval)
        cases = make_cases(rng, arguments.count, interval)
        build_dir = os.path.join(ROOT, "build", "unit", "back_inverse_%d" % interval)
        os.makedirs(build_dir, exist_ok=True)
        build(interval, build_dir)
        vectors = os.path.join(build_dir, "vectors.hex")
        with open(vectors, "w") as handle:
            for n, (gram, ues, noise, gap) in enumerate(cases):
                diagonal, off, conjugate = candidate_fields(gram, ues, noise)
                handle.write(vector_line(diagonal, off, conjugate, len(ues), noise, n % 64, n % 2,
                                         (n // 2) % 2, gap) + "\n")
        result = subprocess.run([os.path.join(build_dir, "Vback_inverse_tb"), "+vectors=" + vectors,
                                 "+count=%d" % len(cases)], capture_output=True, text=True, check=True)
        model.EVENTS.clear()
        errors = check(cases, result.stdout)
        for event in ("noise_floored", "diagonal_floored", "offdiagonal_saturated", "sinr_nonpositive",
                      "code_saturated_low", "code_saturated_high"):
            if not model.EVENTS[event]:
                errors.append("no candidate reached %s" % event)
        for error in errors[:20]:
            print(error)
        print("INV_INTERVAL %d: %d candidates, %d mismatches" % (interval, len(cases), len(errors)))
        failed |= bool(errors)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
