#!/usr/bin/env python3
# Solver unit vectors

import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
import saic_model as model
import gen_bursts

ELEMENT_COUNT = len(model.ELEMENTS)
TAP_COUNT = 13
CHANNEL_TAP = 8
LOW = -(1 << 39)
HIGH = (1 << 39) - 1


def gram(vectors):
    R = [0] * ELEMENT_COUNT
    for z in vectors:
        for e, (i, j) in enumerate(model.ELEMENTS):
            R[e] += z[i] * z[j]
    return [max(LOW, min(HIGH, value)) for value in R]


def random_symmetric(rng, bits):
    return [rng.randint(-(1 << bits), (1 << bits) - 1) for _ in range(ELEMENT_COUNT)]


def spd(rng, scale, count):
    return gram([[rng.randint(-scale, scale) for _ in range(model.ORDER)] for _ in range(count)])


def edge_cases(rng):
    cases = []

    # all zeros, block exponent 0
    cases.append(("zeros", [0] * ELEMENT_COUNT))

    # rank one, every pivot after the first clamps
    z = [rng.randint(-2047, 2047) for _ in range(model.ORDER)]
    cases.append(("rank one", gram([z] * 5)))

    # repeated columns, singular
    vectors = []
    for _ in range(30):
        z = [rng.randint(-2047, 2047) for _ in range(model.ORDER)]
        z[5] = z[4]
        z[9] = z[8]
        vectors.append(z)
    cases.append(("repeated columns", gram(vectors)))

    # negative diagonal, clamped pivots
    R = random_symmetric(rng, 20)
    for p in range(model.ORDER):
        R[model.ELEMENT_INDEX[(p, p)]] = -abs(R[model.ELEMENT_INDEX[(p, p)]])
    cases.append(("negative diagonal", R))

    # extreme values, largest block exponent
    R = [rng.choice((LOW, HIGH, rng.randint(LOW, HIGH))) for _ in range(ELEMENT_COUNT)]
    R[0] = LOW
    cases.append(("extremes", R))
    cases.append(("full scale random", random_symmetric(rng, 39)))
    cases.append(("huge spd", spd(rng, 2047, 144)))

    # small values, block exponent 0
    cases.append(("small random", random_symmetric(rng, 10)))
    cases.append(("small spd", spd(rng, 7, 20)))

    # block exponent boundaries
    for peak in ((1 << 22) - 1, 1 << 22, -(1 << 22), -(1 << 22) - 1, (1 << 23) - 1):
        R = random_symmetric(rng, 21)
        R[rng.randrange(ELEMENT_COUNT)] = peak
        cases.append(("peak %d" % peak, R))

    # saturated L and taps from a weak pivot
    R = spd(rng, 2047, 40)
    R[model.ELEMENT_INDEX[(3, 3)]] = 1 << 12
    cases.append(("weak pivot", R))

    # random positive definite sets of every scale
    for case in range(24):
        scale = rng.choice((15, 255, 1023, 2047))
        cases.append(("spd %d" % case, spd(rng, scale, rng.choice((13, 22, 60, 144)))))
    for case in range(8):
        cases.append(("random %d" % case, random_symmetric(rng, rng.randint(8, 39))))
    return cases


def isolated(values, diagonal, tap):
    # Uncoupled unknowns give L = 0. A diagonal of 28672 makes A[p][p] = 2**15 and u[p] = b[p],
    # a diagonal of 0 leaves A[p][p] = LOAD and u[p] = 8 * b[p] before saturation. Only
    # R[0][8+tap] and R[4][8+tap] score, which puts the constraint on the given tap.
    fixed = CHANNEL_TAP + tap
    R = [0] * ELEMENT_COUNT
    for p, value in enumerate(values):
        i = model.unknown_index(p, fixed)
        R[model.ELEMENT_INDEX[(i, i)]] = diagonal
        R[model.ELEMENT_INDEX[(min(i, fixed), max(i, fixed))]] = value
    return R


def spread(rng, lead, position):
    values = [rng.randint(-lead, lead) for _ in range(model.UNKNOWNS)]
    values[position] = rng.choice((lead, -lead))
    return values


def scoring(rng, values):
    # keep the score of the constrained tap clear of zero
    for p in (0, 4):
        if abs(values[p]) < (1 << 12):
            values[p] = rng.choice((1, -1)) * rng.randrange(1 << 12, 1 << 14)
    return values


def tap_cases(rng):
    cases = []

    # every tap shift g, the largest coefficient on a random unknown, every tap constrained
    for g in range(7):
        for copy in range(2):
            lead = rng.randrange(1 << (15 + g), 1 << (16 + g))
            values = scoring(rng, spread(rng, lead, rng.randrange(model.UNKNOWNS)))
            cases.append(("tap shift %d" % g, isolated(values, 28672, (2 * g + copy) % 5)))
    for copy in range(2):
        lead = rng.randrange(1 << 19, 1 << 20)
        values = scoring(rng, spread(rng, lead, rng.randrange(model.UNKNOWNS)))
        cases.append(("tap shift 7", isolated(values, 0, copy * 4)))
        values = [rng.randint(-(1 << 20), 1 << 20) for _ in range(model.UNKNOWNS)]
        values[rng.randrange(model.UNKNOWNS)] = -(1 << 20) - rng.randint(1, 1 << 20)
        cases.append(("tap shift 8", isolated(scoring(rng, values), 0, 1 + copy * 2)))

    # coefficients that round up to 2**15 and saturate
    for g in (0, 3, 6):
        top = 1 << (16 + g)
        values = [rng.randint(-(top >> 1), top >> 1) for _ in range(model.UNKNOWNS)]
        values[rng.randrange(CHANNEL_TAP)] = top - rng.randint(1, 1 << g)
        values[rng.randrange(CHANNEL_TAP, model.UNKNOWNS)] = -(top - rng.randint(1, 1 << g))
        cases.append(("saturated taps %d" % g, isolated(scoring(rng, values), 28672, g % 5)))

    # u saturated at 2**23 - 1 and at -(2**23 - 1), tap shift 7
    values = [rng.randint(-(1 << 18), 1 << 18) for _ in range(model.UNKNOWNS)]
    values[rng.randrange(CHANNEL_TAP)] = 1 << 20
    values[rng.randrange(CHANNEL_TAP, model.UNKNOWNS)] = -(1 << 20)
    cases.append(("saturated taps 7", isolated(scoring(rng, values), 0, 2)))
    return cases


def channel_gram(rng, tap, gain, count):
    # Build regressors whose xi and xq follow the symbols at lag tap, the other lags weaker
    vectors = []
    weights = [gain * rng.uniform(0.05, 0.3) for _ in range(5)]
    weights[tap] = gain
    phase = rng.uniform(0.0, 6.283)
    for _ in range(count):
        symbols = [rng.choice((-1024, 1024)) for _ in range(5)]
        channel = sum(w * a for w, a in zip(weights, symbols))
        xi = [int(channel * math.cos(phase)) + rng.randint(-60, 60) for _ in range(4)]
        xq = [int(channel * math.sin(phase)) + rng.randint(-60, 60) for _ in range(4)]
        vectors.append(xi + xq + symbols)
    return gram(vectors)


def lag_scores(R, values):
    # put the score elements R[0][8+l] and R[4][8+l] in place, xi first
    for l, (xi, xq) in enumerate(values):
        R[model.ELEMENT_INDEX[(0, CHANNEL_TAP + l)]] = xi
        R[model.ELEMENT_INDEX[(4, CHANNEL_TAP + l)]] = xq
    return R


def selection_cases(rng):
    cases = []

    # each channel tap the constrained one, the signal at either sign
    for tap in range(5):
        for gain in (0.4, -0.4, 1.6):
            cases.append(("channel at lag %d" % tap, channel_gram(rng, tap, gain, rng.choice((22, 144)))))

    # equal scores at lags 1 and 3, s(1) = 3 * s(3), which the smaller lag wins
    # A block exponent of 9 is set by R[0][0], and the negative elements are taken with and
    # without bits below the exponent, which the magnitude must round down alike.
    for negative in (False, True):
        R = [0] * ELEMENT_COUNT
        for p in range(model.ORDER):
            R[model.ELEMENT_INDEX[(p, p)]] = 1 << 24
        R[0] = (1 << 31) - 1
        sign = -1 if negative else 1
        low = 0x1FF if negative else 0
        R = lag_scores(R, [(0, 0), (sign * ((3000 << 9) + low), sign * (1500 << 9)), (0, 0),
                           (sign * (1000 << 9), sign * ((500 << 9) + low)), (0, 0)])
        cases.append(("tie at lags 1 and 3%s" % (", negative" if negative else ""), R))

    # the largest scores, every score element at full scale
    R = [0] * ELEMENT_COUNT
    R = lag_scores(R, [(-(1 << 39), (1 << 39) - 1)] * 5)
    cases.append(("largest scores", R))

    # scores one apart, the later lag higher
    R = [0] * ELEMENT_COUNT
    for p in range(model.ORDER):
        R[model.ELEMENT_INDEX[(p, p)]] = 1 << 20
    R = lag_scores(R, [(0, 0), (-2999, 1500), (0, 0), (1000, -500), (0, 0)])
    cases.append(("scores one apart", R))
    return cases


def saturated_taps(solution):
    theta = solution["theta"]
    shift = 1 + solution["g"]
    exact = [model.rnd(theta[k], shift) for k in range(CHANNEL_TAP)]
    exact += [model.rnd(-theta[k], shift) for k in range(CHANNEL_TAP, TAP_COUNT)]
    return [k for k in range(TAP_COUNT) if exact[k] != solution["taps"][k]]


def burst_cases():
    cases = []
    for number, burst in enumerate(gen_bursts.make_test_set()):
        tsc = gen_bursts.SLOT_TSC[burst["slot"]]
        result = model.process_burst(burst["xi"], burst["xq"], tsc, 2)
        for entry in result["passes"]:
            cases.append(("burst %d pass %d" % (number, entry["pass"]), entry["R"]))
    return cases


def main():
    parser = argparse.ArgumentParser(prog="solver_vectors.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-bursts", action="store_true")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    cases = edge_cases(rng)
    cases += tap_cases(rng)
    cases += selection_cases(rng)
    if not arguments.no_bursts:
        cases += burst_cases()

    # write count, then per case the slot, g and constrained tap, 91 elements and 13 taps
    shifts = [0] * 9
    constrained = [0] * 5
    ties = 0
    saturated = set()
    with open(arguments.out, "w") as handle:
        handle.write("%012x\n" % len(cases))
        for number, (name, R) in enumerate(cases):
            solution = model.solve(R)
            shifts[solution["g"]] += 1
            constrained[solution["tap"]] += 1
            ties += solution["scores"].count(solution["scores"][solution["tap"]]) > 1
            saturated.update(saturated_taps(solution))
            handle.write("%012x // %s\n" % ((solution["tap"] << 12) | (solution["g"] << 8) | (number % 8), name))
            for value in R:
                handle.write("%012x\n" % (value & ((1 << 48) - 1)))
            for value in solution["taps"]:
                handle.write("%012x\n" % (value & 0xFFFF))
    print("wrote %d cases to %s" % (len(cases), arguments.out))
    print("cases by tap shift g 0 to 8: %s" % " ".join(str(count) for count in shifts))
    print("cases by constrained tap 0 to 4: %s" % " ".join(str(count) for count in constrained))
    print("cases with a tie for the best score: %d" % ties)
    print("taps seen saturated: %s" % " ".join(str(k) for k in sorted(saturated)))

    # refuse a set that misses a tap shift, a constrained tap, a tie or a saturated whitening or channel tap
    if (0 in shifts or 0 in constrained or ties == 0 or min(saturated, default=TAP_COUNT) >= CHANNEL_TAP
            or max(saturated, default=0) < CHANNEL_TAP):
        print("solver_vectors.py: the cases miss a tap shift, a constrained tap, a tie or a saturated tap",
              file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
