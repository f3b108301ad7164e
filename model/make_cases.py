#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import time
from collections import namedtuple
from pathlib import Path

import sinr_model as model

ROOT = Path(__file__).resolve().parent.parent
WORD_MASK = (1 << 128) - 1
IGNORED_HEADER_BITS = 0xF000 | 0xFF000000 | (WORD_MASK ^ ((1 << 52) - 1))

RunCase = namedtuple("RunCase", "words tables ue_enable table_select")


# STREAM WORDS

def stream_word(data, last=False, idle=0, drained_reset=False, abrupt_reset=False):
    assert 0 <= idle <= 4095
    return idle << 132 | abrupt_reset << 130 | drained_reset << 129 | last << 128 | data


def pool_words(beats, idles=None):
    idles = idles or [0] * len(beats)
    return [stream_word(beat, index == len(beats) - 1, idles[index]) for index, beat in enumerate(beats)]


# POOL ENCODING

def encode_candidate(ues):
    slots = list(ues) + [model.EMPTY_SLOT] * (model.SLOTS - len(ues))
    return sum(slot << (4 * i) for i, slot in enumerate(slots))


def encode_pool(tag, count, noise, coefficients, candidates, estimates, junk=0):
    assert junk & ~IGNORED_HEADER_BITS == 0
    field = 0
    for u in range(model.UES):
        for t in range(model.SNAPSHOTS):
            field |= (coefficients[u][t] & 0x3FF) << (10 * (4 * u + t))
    for n, word in enumerate(candidates):
        field |= word << (320 + 16 * n)
    beats = [tag | count << 16 | noise << 32 | junk]
    beats += [(field >> (128 * n)) & WORD_MASK for n in range(7)]
    for j in range(128):
        group = j >> 5
        port = (j >> 1) & 15
        snapshot = 2 * (j & 1)
        places = [(group, snapshot), (group, snapshot + 1), (group + 4, snapshot), (group + 4, snapshot + 1)]
        beat = 0
        for word_index, (ue, t) in enumerate(places):
            i, q = estimates[ue][port][t]
            beat |= ((q & 0xFFFF) << 16 | (i & 0xFFFF)) << (32 * word_index)
        beats.append(beat)
    assert len(beats) == model.POOL_BEATS
    return beats


# TABLES

def efficiency_table(gap_db, cap, step=1):
    """Shannon efficiency with a gap, in 1/16 bit/s/Hz, at the lowest code of each entry."""
    entries = []
    for index in range(64):
        sinr_db = index - 10
        efficiency = 16 * math.log2(1 + 10 ** ((sinr_db - gap_db) / 10))
        value = round(efficiency) if step == 1 else step * math.floor(efficiency / step)
        entries.append(min(cap, value))
    return entries


TABLE_FIRST = efficiency_table(3.0, 255)
TABLE_SECOND = efficiency_table(6.0, 200)
TABLE_REWRITTEN = efficiency_table(0.0, 240, step=8)


# CHANNELS

def complex_gauss(rng):
    return complex(rng.gauss(0, math.sqrt(0.5)), rng.gauss(0, math.sqrt(0.5)))


def clip16(value):
    return max(-32768, min(32767, round(value)))


def aged_channel(rng, amplitude, signature, correlation):
    """Estimates[port][snapshot] of one UE whose channel ages over four snapshots."""
    channel = list(signature)
    snapshots = []
    for t in range(model.SNAPSHOTS):
        if t:
            channel = [correlation * h + math.sqrt(1 - correlation ** 2) * complex_gauss(rng) for h in channel]
        estimate = [amplitude * (h + 0.05 * complex_gauss(rng)) for h in channel]
        snapshots.append([(clip16(h.real), clip16(h.imag)) for h in estimate])
    return [[snapshots[t][port] for t in range(model.SNAPSHOTS)] for port in range(model.PORTS)]


def predictor_taps(rng, gain=1.0):
    taps = [-0.12, 0.06, 0.26, 0.80]
    return [max(-512, min(511, round(512 * gain * (tap + rng.uniform(-0.05, 0.05))))) for tap in taps]


def mean_diagonal(coefficients, estimates):
    predictions = [model.predictor(estimates[u], coefficients[u]) for u in range(model.UES)]
    gram = model.correlator(predictions)
    return sum(gram[(u, u)][0] for u in range(model.UES)) / model.UES


def random_candidates(rng, count):
    """Valid candidates up to count, with repeats for ties; random words past it."""
    candidates = []
    for n in range(model.CANDIDATE_FIELDS):
        if n >= count:
            candidates.append(rng.getrandbits(16))
        elif candidates and rng.random() < 0.15:
            earlier = model.check_candidate(rng.choice(candidates))[1]
            if len(earlier) == 2:
                earlier.reverse()
            candidates.append(encode_candidate(earlier))
        else:
            size = rng.choice([1, 2, 2, 3, 3, 4, 4, 4])
            candidates.append(encode_candidate(rng.sample(range(model.UES), size)))
    return candidates


def realistic_pool(rng, tag, count, strength=(1000, 12000), gain=1.0, snr_db=(0, 50)):
    coupling = rng.uniform(0.0, 0.7)
    common = [complex_gauss(rng) for _ in range(model.PORTS)]
    coefficients = []
    estimates = []
    for _ in range(model.UES):
        amplitude = math.exp(rng.uniform(math.log(strength[0]), math.log(strength[1])))
        phase = cmath.exp(1j * rng.uniform(0, 2 * math.pi))
        signature = [math.sqrt(1 - coupling) * complex_gauss(rng) + math.sqrt(coupling) * phase * h
                     for h in common]
        estimates.append(aged_channel(rng, amplitude, signature, rng.uniform(0.9, 0.99)))
        coefficients.append(predictor_taps(rng, gain))
    reference = mean_diagonal(coefficients, estimates)
    noise = max(1, min(0xFFFFF, round(reference / 10 ** (rng.uniform(*snr_db) / 10))))
    candidates = random_candidates(rng, min(count, model.CANDIDATE_FIELDS))
    return encode_pool(tag, count, noise, coefficients, candidates, estimates)


def realistic_pools(rng, first_tag, pools, count):
    return [realistic_pool(rng, (first_tag + n) & 0xFFF, count) for n in range(pools)]


# DIRECTED UES

EXACT_TAPS = [256, 256, 0, 0]
SATURATING_TAPS = [511, 511, 511, 511]


def exact_ue(rng, predictions):
    """Taps of one half on the two oldest snapshots reproduce the wanted predictions exactly."""
    estimates = []
    for i, q in predictions:
        spare = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(2)]
        estimates.append([(16 * i, 16 * q), (16 * i, 16 * q)] + spare)
    return EXACT_TAPS, estimates


def saturated_ue(signs):
    estimates = []
    for sign_i, sign_q in signs:
        value = (32767 if sign_i > 0 else -32768, 32767 if sign_q > 0 else -32768)
        estimates.append([value] * model.SNAPSHOTS)
    return SATURATING_TAPS, estimates


def random_predictions(rng, magnitude, ports=model.PORTS):
    predictions = [(rng.randint(-magnitude, magnitude), rng.randint(-magnitude, magnitude)) for _ in range(ports)]
    return predictions + [(0, 0)] * (model.PORTS - ports)


def directed_pool(tag, noise, ues, candidate_lists, count=None):
    coefficients = [taps for taps, _ in ues]
    estimates = [values for _, values in ues]
    candidates = [encode_candidate(ues_listed) for ues_listed in candidate_lists]
    candidates += [0xFFFF] * (model.CANDIDATE_FIELDS - len(candidates))
    return encode_pool(tag, len(candidate_lists) if count is None else count, noise,
                       coefficients, candidates, estimates)


# RECIPROCAL ROUNDING

def tie_distance(pivot):
    """(2q - 1) * m - 2^28 for the normalized pivot m and its rounded reciprocal q."""
    normalized = pivot << (13 - model.msb(pivot))
    reciprocal, _ = model.pivot_reciprocal(pivot)
    return (2 * reciprocal - 1) * normalized - (1 << 28)


# Level 1 pivots whose reciprocal lies close to a rounding tie, where the correction
# step of the reciprocal unit decides by a few units.
NEAR_TIE_PIVOTS = [pivot for pivot in range(2048, 8192) if abs(tie_distance(pivot)) < 128]


def codes_rounded_other_way(gram, ues, noise, pivot):
    """Codes of a candidate with the level 1 reciprocal of one pivot rounded the other way."""
    exact = model.pivot_reciprocal
    step = -1 if tie_distance(pivot) < 0 else 1

    def other_way(value):
        reciprocal, shift = exact(value)
        return (reciprocal + step if value == pivot else reciprocal), shift

    def level_1(matrix, slot):
        model.pivot_reciprocal = other_way
        try:
            return model.eliminate(matrix, slot)
        finally:
            model.pivot_reciprocal = exact

    scaled, exponents = model.scaling(model.gather(gram, ues), len(ues), noise)
    upper = model.eliminate(level_1(scaled, 2), 3)
    lower = model.eliminate(level_1(scaled, 0), 1)
    schur = [model.eliminate(upper, 1)[(0, 0)][0], model.eliminate(upper, 0)[(1, 1)][0],
             model.eliminate(lower, 3)[(2, 2)][0], model.eliminate(lower, 2)[(3, 3)][0]]
    return [model.sinr_code(schur[i], exponents[i], noise) if i < len(ues) else 0 for i in range(model.SLOTS)]


def predictions_with_diagonal(rng, base, coupling, diagonal):
    """Predictions near a multiple of base whose Gram diagonal is exactly diagonal."""
    while True:
        amplitude = math.sqrt(512 * diagonal / model.PORTS)
        values = [amplitude * (math.sqrt(coupling) * h + math.sqrt(1 - coupling) * complex_gauss(rng))
                  for h in base]
        predictions = [(round(h.real), round(h.imag)) for h in values[:-1]]
        rest = 512 * diagonal - sum(i * i + q * q for i, q in predictions)
        if rest < 0 or max(max(abs(i), abs(q)) for i, q in predictions) > 2047:
            continue
        for imaginary in range(0, 2048):
            if imaginary * imaginary > rest:
                break
            real = round(math.sqrt(rest - imaginary * imaginary))
            last = (real, imaginary)
            if real <= 2047 and model.correlator([predictions + [last]] * model.UES)[(0, 0)][0] == diagonal:
                return predictions + [last]


def near_tie_pool(rng, tag, pivots):
    """Eight UEs on one strong common channel, each loaded diagonal on a near-tie pivot.

    Every pivot is the level 1 pivot of a candidate whose codes change when its
    reciprocal is rounded the other way, so that the correction shows at the port.
    """
    noise = rng.randint(1, 400)
    base = [complex_gauss(rng) for _ in range(model.PORTS)]
    predictions = [predictions_with_diagonal(rng, base, rng.uniform(0.95, 0.999), pivot - noise)
                   for pivot in pivots]
    gram = model.correlator(predictions)
    lists = []
    for ue, pivot in enumerate(pivots):
        for _ in range(2000):
            others = rng.sample([other for other in range(model.UES) if other != ue], rng.choice([2, 3]))
            ues = others[:2] + [ue] + others[2:] if rng.random() < 0.5 else [ue] + others
            codes = model.evaluate_candidate(gram, ues, noise)
            if codes != codes_rounded_other_way(gram, ues, noise, pivot):
                lists.append(ues)
                break
        else:
            raise AssertionError(f"no candidate shows the rounding of pivot {pivot}")
    ues = [exact_ue(rng, values) for values in predictions]
    return directed_pool(tag, noise, ues, lists)


# EXACT PIVOTS

def codes_with_reciprocal_error(gram, ues, noise, pivot, error):
    """Codes of a candidate when every elimination on one pivot value uses a reciprocal off by error."""
    exact = model.pivot_reciprocal

    def wrong(value):
        reciprocal, shift = exact(value)
        return (reciprocal + error if max(value, 1) == pivot else reciprocal), shift

    model.pivot_reciprocal = wrong
    try:
        return model.evaluate_candidate(gram, ues, noise)
    finally:
        model.pivot_reciprocal = exact


def exact_pivot_pool(rng, tag, pivots):
    """Eight UEs on one strong common channel, each loaded diagonal equal to a level 1 pivot.

    A loaded diagonal between 2048 and 8191 scales with e = 0, so it reaches level 1
    unchanged. UEs 0 to 3 each lead candidates whose codes change when the reciprocal
    of their pivot is one too high, or one too low, or both where any candidate shows it.
    """
    noise = rng.randint(1, 400)

    # The last port of the common channel is given an eighth of its power, so that the
    # other ports leave room for it to complete each diagonal exactly.
    base = [complex_gauss(rng) for _ in range(model.PORTS - 1)]
    power = sum(abs(h) ** 2 for h in base)
    base = [h * math.sqrt(14 / power) for h in base] + [complex(1, 1)]
    predictions = [predictions_with_diagonal(rng, base, rng.uniform(0.95, 0.999), pivot - noise)
                   for pivot in pivots]
    gram = model.correlator(predictions)
    lists = []
    for ue, pivot in enumerate(pivots[:4]):
        missing = {-1, 1}
        for _ in range(4000):
            others = rng.sample([other for other in range(model.UES) if other != ue], rng.choice([2, 3]))
            ues = others[:2] + [ue] + others[2:] if rng.random() < 0.5 else [ue] + others
            codes = model.evaluate_candidate(gram, ues, noise)
            shown = {error for error in missing if codes != codes_with_reciprocal_error(gram, ues, noise, pivot, error)}
            if shown:
                lists.append(ues)
                missing -= shown
            if not missing:
                break
        assert len(missing) < 2, f"no candidate shows a reciprocal error on pivot {pivot}"
        assert pivot != 4201 or not missing, f"pivot 4201 shows no reciprocal error of {missing}"
    ues = [exact_ue(rng, values) for values in predictions]
    return directed_pool(tag, noise, ues, lists)

# RUNS

def plain_run(rng, clamp, pools, first_tag, table_select=0):
    words = []
    for beats in realistic_pools(rng, first_tag, pools, clamp):
        words += pool_words(beats)
    return RunCase(words, TABLE_FIRST + TABLE_SECOND + TABLE_FIRST, 0xFF, table_select)


def workload(rng, clamp):
    return plain_run(rng, clamp, 24, 0xFF0)


def backpressure(rng, clamp):
    return plain_run(rng, clamp, 16, 0x200)


def reg_reset(rng, clamp):
    return plain_run(rng, clamp, 12, 0x700)


def gaps(rng, clamp):
    words = []
    for beats in realistic_pools(rng, 0x300, 16, clamp):
        idles = [0] * model.POOL_BEATS
        for _ in range(rng.choice([8, 8, 8, 5, 3])):
            idles[rng.randrange(model.POOL_BEATS)] += 1
        words += pool_words(beats, idles)
    return RunCase(words, TABLE_FIRST + TABLE_SECOND + TABLE_FIRST, 0xFF, 1)


def bankflip(rng, clamp):
    words = []
    for beats in realistic_pools(rng, 0x600, 40, clamp):
        words += pool_words(beats)
    return RunCase(words, TABLE_FIRST + TABLE_SECOND + TABLE_REWRITTEN, 0xFF, 0)


def framing(rng, clamp):
    pools = iter(realistic_pools(rng, 0x400, 16, clamp))
    words = []

    # good pool, then a fragment ended early
    words += pool_words(next(pools))
    words += pool_words(next(pools)[:50])
    words += pool_words(next(pools))

    # no tlast on beat 136: the next pool is discarded through its own tlast
    missing = pool_words(next(pools))
    missing[-1] &= ~(1 << 128)
    words += missing + pool_words(next(pools))
    words += pool_words(next(pools))

    # a single-beat fragment
    words += pool_words(next(pools)[:1])
    words += pool_words(next(pools))

    # drained core reset on beat 70, the tail is dropped after it
    interrupted = pool_words(next(pools))
    interrupted[70] |= 1 << 129
    words += interrupted
    words += pool_words(next(pools))

    # after the reset: an early tlast on beat 135 and a missing tlast ended by a short burst
    words += pool_words(next(pools)[:135])
    missing = pool_words(next(pools))
    missing[-1] &= ~(1 << 128)
    words += missing + pool_words(next(pools)[:20])
    for beats in pools:
        words += pool_words(beats)
    return RunCase(words, TABLE_FIRST + TABLE_SECOND + TABLE_FIRST, 0xFF, 0)


def core_reset(rng, clamp):
    pools = iter(realistic_pools(rng, 0x500, 16, clamp))
    words = []
    for _ in range(4):
        words += pool_words(next(pools))

    # drained core reset between pools
    first = pool_words(next(pools))
    first[0] |= 1 << 129
    words += first
    for _ in range(3):
        words += pool_words(next(pools))

    # Reset on beat 36 of a back-to-back pool. In steady state this falls about 70 cycles
    # into a frame, clear of every result burst, so that a lost pool is lost whole. It also
    # falls just after a candidate of an older pool has left elimination level 1, so the
    # reset cuts that candidate inside levels 2 and 3.
    interrupted = pool_words(next(pools))
    interrupted[36] |= 1 << 130
    words += interrupted
    for beats in pools:
        words += pool_words(beats)
    return RunCase(words, TABLE_FIRST + TABLE_SECOND + TABLE_FIRST, 0xFF, 0)


def numerics(rng, clamp):
    pools = []
    zero = [(0, 0)] * model.PORTS

    # spread of 2^18 to 8 on the diagonal, saturated predictions, a rank-deficient pair
    strong = saturated_ue([(-1, -1)] * model.PORTS)
    weak_predictions = [(16 if port % 2 == 0 else -16, 0) for port in range(model.PORTS)]
    weak_predictions[0] = (17, 1)
    weak = exact_ue(rng, weak_predictions)
    twin_predictions = random_predictions(rng, 300)
    mixed = saturated_ue([(rng.choice([-1, 1]), rng.choice([-1, 1])) for _ in range(model.PORTS)])
    ues = [strong, weak, exact_ue(rng, twin_predictions), exact_ue(rng, twin_predictions), mixed,
           exact_ue(rng, random_predictions(rng, 100)), exact_ue(rng, random_predictions(rng, 40)),
           exact_ue(rng, random_predictions(rng, 1000))]
    lists = [[0, 1], [1, 0], [0], [1], [0, 1, 5], [5, 1, 0, 4], [2, 3], [3, 2], [2, 3, 5],
             [0, 2, 3, 1], [4, 0], [4], [7, 6, 1], [1, 7, 0, 6], [2, 7, 3], [6, 1]]
    pools.append(directed_pool(0x0A1, 1, ues, lists))

    # noise power 0, a UE with no channel, the same rank-deficient pair
    ues = [strong, exact_ue(rng, zero), exact_ue(rng, twin_predictions), exact_ue(rng, twin_predictions),
           weak, mixed, exact_ue(rng, random_predictions(rng, 2047)), exact_ue(rng, random_predictions(rng, 5))]
    lists = [[1], [0, 1], [2, 3], [3, 2, 4], [6], [7], [7, 4], [0, 5], [6, 0, 5, 2], [1, 7], [5, 6, 3], [4, 1]]
    pools.append(directed_pool(0x0A2, 0, ues, lists))

    # largest noise power, every SINR far below -10 dB
    ues = [exact_ue(rng, random_predictions(rng, 400)) for _ in range(6)] + [exact_ue(rng, zero), weak]
    lists = [[0], [1, 2], [3, 4, 5], [6], [7], [0, 6, 7, 1], [6, 7], [2, 0]]
    pools.append(directed_pool(0x0A3, 0xFFFFF, ues, lists))

    # A noise power of 2^19 + 128 scales to 2048.5, which rounds to 2048, so a UE with no
    # channel gets a negative numerator.
    ues = [exact_ue(rng, zero), exact_ue(rng, zero)] + [exact_ue(rng, random_predictions(rng, 1500))
                                                          for _ in range(6)]
    lists = [[0], [1, 0], [2, 0], [3, 4, 5, 6], [7], [0, 7, 1]]
    pools.append(directed_pool(0x0A4, 0x80080, ues, lists))

    # Tiny rank-one channels on port 0 alone with noise power 0. The rounded Gram matrix
    # plus noise is not positive definite here, and elimination saturates off the diagonal.
    tiny = [(19, -20), (10, 2), (-15, -13), (4, -8), (10, -9), (7, 20), (1, -15), (5, 9)]
    ues = [exact_ue(rng, [value] + [(0, 0)] * (model.PORTS - 1)) for value in tiny]
    lists = [[0, 6, 2, 4], [0, 6, 2, 7], [0, 6, 4, 2], [0, 6, 4, 7], [1, 2, 3], [5], [3, 5, 7], [7, 6, 5, 4]]
    pools.append(directed_pool(0x0A5, 0, ues, lists))

    # full-scale estimates with taps that sum to up to two: saturation on some ports
    hot = realistic_pool(rng, 0x0A6, clamp, strength=(8000, 26000), gain=1.9, snr_db=(20, 45))
    pools.append(hot)

    # level 1 pivots next to a rounding tie of their reciprocal
    pivots = rng.sample(NEAR_TIE_PIVOTS, 24)
    for n in range(3):
        pools.append(near_tie_pool(rng, 0x0A7 + n, pivots[8 * n:8 * n + 8]))

    pools += realistic_pools(rng, 0x0AA, 2, clamp)
    words = []
    for beats in pools:
        words += pool_words(beats)
    return RunCase(words, TABLE_FIRST + TABLE_SECOND + TABLE_FIRST, 0xFF, 0)


def malformed(rng, clamp):
    ue_enable = 0xB7
    pools = []
    sample = realistic_pool(rng, 0, clamp)
    header = model.parse_header(sample[:8])
    estimates = model.parse_estimates(sample[8:])

    def pool(tag, count, candidates):
        candidates = candidates + [rng.getrandbits(16) for _ in range(model.CANDIDATE_FIELDS - len(candidates))]
        junk = rng.getrandbits(128) & IGNORED_HEADER_BITS
        return encode_pool(tag, count, header.noise, header.coefficients, candidates, estimates, junk)

    # repeated, out-of-range, empty and non-prefix candidates among valid ones
    mixed = [0xFF10, 0xFF33, 0xFF92, 0xFFFF, 0xF1F0, 0xFF1F, 0x2F10, 0x3210, 0xEFF0, 0x0123,
             0xFFF5, 0x1FFF, 0x7654, 0xFF88, 0xF210, 0x4FFF, 0xFF02, 0x0000]
    pools.append(pool(0xB01, len(mixed), mixed))

    # a count above the clamp: the fields past it are never checked
    valid = [encode_candidate(rng.sample(range(8), rng.randint(1, 4))) for _ in range(clamp)]
    pools.append(pool(0xB02, 200, valid + [0xFFFF] * (model.CANDIDATE_FIELDS - clamp)))
    pools.append(pool(0xB03, clamp + 1, valid + [0xFF33] * (model.CANDIDATE_FIELDS - clamp)))

    # count 0 with invalid fields, and a pool whose candidates are all invalid
    pools.append(pool(0xB04, 0, [0xFFFF, 0xFF33, 0xF1F0]))
    pools.append(pool(0xB05, 6, [0xFFFF, 0xFF33, 0xF1F0, 0xFF9F, 0x1111, 0xFFFC]))

    # every valid candidate lists a disabled UE, so no rank is filled
    pools.append(pool(0xB06, 5, [0xFF03, 0xFFF6, 0x6310, 0xFF63, 0xFFF3]))

    # fewer rankable candidates than ranks, with a count below the fields written
    pools.append(pool(0xB07, 5, [0xFF10, 0xFF33, 0xFFF3, 0xF542, 0xFFF7, 0xFFFF, 0xFF33]))
    pools.append(realistic_pool(rng, 0xB08, clamp))

    # Every field invalid, under each odd count up to one past the clamp: the invalid count
    # must stop exactly at the count.
    invalid = [0xFFFF, 0xFF33, 0xFFF9, 0xF1F0, 0x1111, 0x0FFF, 0x3F21]
    for count in range(1, clamp + 2, 2):
        pools.append(pool(0xB10 + count, count, [rng.choice(invalid) for _ in range(model.CANDIDATE_FIELDS)]))

    words = []
    for beats in pools:
        words += pool_words(beats)
    return RunCase(words, TABLE_FIRST + TABLE_SECOND + TABLE_FIRST, ue_enable, 0)


def pivots(rng, clamp):
    # The range ends, both sides of 4096, and a spread drawn over the range. A one-bit
    # error in a seed of the reciprocal unit can show on a single mantissa, as it does
    # on 4201, so that value is listed as well.
    chosen = [2048, 2049, 4095, 4096, 4097, 4201, 8191]
    chosen += rng.sample(sorted(set(range(2048, 8192)) - set(chosen)), 24 - len(chosen))
    rng.shuffle(chosen)

    # Idles before the last beat make pools 1, 3 and 4 ready 289, 297 and 293 cycles
    # after the previous frame start, where the sequencer holds them until 298, and
    # pool 5 ready after 298. Pool 2 follows its held predecessor at the full rate.
    late = [0, 12, 0, 20, 16, 40]
    words = []
    for n in range(6):
        checked = chosen[4 * n:4 * n + 4]
        partners = rng.sample(range(2048, 8192), 4)
        idles = [0] * (model.POOL_BEATS - 1) + [late[n]]
        words += pool_words(exact_pivot_pool(rng, 0x0C1 + n, checked + partners), idles)
    return RunCase(words, TABLE_FIRST + TABLE_SECOND + TABLE_FIRST, 0xFF, 0)

RUNS = [
    ("workload", 1001, workload),
    ("backpressure", 1002, backpressure),
    ("gaps", 1003, gaps),
    ("framing", 1004, framing),
    ("numerics", 1005, numerics),
    ("bankflip", 1006, bankflip),
    ("malformed", 1007, malformed),
    ("core_reset", 1008, core_reset),
    ("reg_reset", 1009, reg_reset),
    ("pivots", 1010, pivots),
]

# Events that a run must reach, or its case does not test what it is for.
REQUIRED_EVENTS = {
    "numerics": ["predictor_saturated", "noise_floored", "diagonal_floored", "offdiagonal_saturated",
                 "sinr_nonpositive", "code_saturated_low", "code_saturated_high"],
    "framing": ["early_tlast", "missing_tlast"],
    "workload": ["rank_tie"],
}


# FILES

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_run(folder, case, inv_interval):
    result = model.run_stimulus(case.words, inv_interval, case.tables, case.ue_enable)
    folder.mkdir(parents=True, exist_ok=True)
    config = [case.ue_enable, case.table_select, inv_interval, result.accepted, result.dropped,
              result.invalid, len(result.expected), len(case.words), result.first_after_reset]
    config += [0] * (16 - len(config))
    write_lines(folder / "stimulus.hex", case.words, 36)
    write_lines(folder / "tables.hex", case.tables, 2)
    write_lines(folder / "config.hex", config, 8)
    write_lines(folder / "expected.hex", result.expected, 48)
    return result


def check_bankflip(result):
    """Every pool must score differently with bank 0 before and after the rewrite."""
    mask = (1 << 64) - 1
    for pool in range(len(result.expected) // 8):
        lines = result.expected[8 * pool:8 * pool + 8]
        assert any(line & mask != (line >> 128) & mask for line in lines), f"bankflip pool {pool}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("inv_interval", nargs="?", type=int, default=12, choices=model.INV_INTERVALS)
    parser.add_argument("--output", type=Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()
    clamp = model.candidate_clamp(arguments.inv_interval)

    for name, seed, build in RUNS:
        start = time.monotonic()
        case = build(random.Random(seed), clamp)
        model.EVENTS.clear()
        result = write_run(arguments.output / name, case, arguments.inv_interval)
        if name == "bankflip":
            check_bankflip(result)
        missing = [event for event in REQUIRED_EVENTS.get(name, []) if not model.EVENTS[event]]
        assert not missing, f"{name}: no {', '.join(missing)}"
        events = " ".join(f"{event}={count}" for event, count in sorted(model.EVENTS.items()))
        print(f"{name}: {len(case.words)} beats, {len(result.expected) // 8} pools, "
              f"accepted {result.accepted} dropped {result.dropped} invalid {result.invalid}, "
              f"{time.monotonic() - start:.1f} s, {events}")


if __name__ == "__main__":
    main()
