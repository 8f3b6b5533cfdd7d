#!/usr/bin/env python3
# Solver unit vectors

import argparse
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


def isolated(values, diagonal):
    # Uncoupled unknowns give L = 0. A diagonal of 28672 makes A[p][p] = 2**15 and u[p] = b[p],
    # a diagonal of 0 leaves A[p][p] = LOAD and u[p] = 8 * b[p] before saturation.
    R = [0] * ELEMENT_COUNT
    for p, value in enumerate(values):
        i = model.unknown_index(p)
        R[model.ELEMENT_INDEX[(i, i)]] = diagonal
        R[model.ELEMENT_INDEX[(min(i, model.FIXED_INDEX), max(i, model.FIXED_INDEX))]] = value
    return R


def spread(rng, lead, position):
    values = [rng.randint(-lead, lead) for _ in range(model.UNKNOWNS)]
    values[position] = rng.choice((lead, -lead))
    return values


def tap_cases(rng):
    cases = []

    # every tap shift g, the largest coefficient on a random unknown
    for g in range(7):
        for _ in range(2):
            lead = rng.randrange(1 << (15 + g), 1 << (16 + g))
            values = spread(rng, lead, rng.randrange(model.UNKNOWNS))
            cases.append(("tap shift %d" % g, isolated(values, 28672)))
    for _ in range(2):
        lead = rng.randrange(1 << 19, 1 << 20)
        values = spread(rng, lead, rng.randrange(model.UNKNOWNS))
        cases.append(("tap shift 7", isolated(values, 0)))
        values = [rng.randint(-(1 << 20), 1 << 20) for _ in range(model.UNKNOWNS)]
        values[rng.randrange(model.UNKNOWNS)] = -(1 << 20) - rng.randint(1, 1 << 20)
        cases.append(("tap shift 8", isolated(values, 0)))

    # coefficients that round up to 2**15 and saturate
    for g in (0, 3, 6):
        top = 1 << (16 + g)
        values = [rng.randint(-(top >> 1), top >> 1) for _ in range(model.UNKNOWNS)]
        values[rng.randrange(CHANNEL_TAP)] = top - rng.randint(1, 1 << g)
        values[rng.randrange(CHANNEL_TAP, model.UNKNOWNS)] = -(top - rng.randint(1, 1 << g))
        cases.append(("saturated taps %d" % g, isolated(values, 28672)))

    # u saturated at 2**23 - 1 and at -(2**23 - 1), tap shift 7
    values = [rng.randint(-(1 << 18), 1 << 18) for _ in range(model.UNKNOWNS)]
    values[rng.randrange(CHANNEL_TAP)] = 1 << 20
    values[rng.randrange(CHANNEL_TAP, model.UNKNOWNS)] = -(1 << 20)
    cases.append(("saturated taps 7", isolated(values, 0)))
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
    if not arguments.no_bursts:
        cases += burst_cases()

    # write count, then per case the slot and g, 91 elements and 13 taps
    shifts = [0] * 9
    saturated = set()
    with open(arguments.out, "w") as handle:
        handle.write("%012x\n" % len(cases))
        for number, (name, R) in enumerate(cases):
            solution = model.solve(R)
            shifts[solution["g"]] += 1
            saturated.update(saturated_taps(solution))
            handle.write("%012x // %s\n" % ((solution["g"] << 8) | (number % 8), name))
            for value in R:
                handle.write("%012x\n" % (value & ((1 << 48) - 1)))
            for value in solution["taps"]:
                handle.write("%012x\n" % (value & 0xFFFF))
    print("wrote %d cases to %s" % (len(cases), arguments.out))
    print("cases by tap shift g 0 to 8: %s" % " ".join(str(count) for count in shifts))
    print("taps seen saturated: %s" % " ".join(str(k) for k in sorted(saturated)))

    # refuse a set that misses a tap shift or a saturated whitening or channel tap
    if 0 in shifts or min(saturated, default=TAP_COUNT) >= CHANNEL_TAP or max(saturated, default=0) < CHANNEL_TAP:
        print("solver_vectors.py: the cases miss a tap shift or a saturated tap", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
