#!/usr/bin/env python3
# Serifos-SAIC model self-check

import argparse
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import saic_model as model
import gen_bursts

SPREAD_LIMIT = 5115
EASY_CIR_DB = 10
EASY_BER_LIMIT = 0.10

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL " + message)
    return condition


# Training sequences

def check_tsc_table():
    print("checking training sequence table")
    for code in range(8):
        bits = model.tsc_bits(code)
        check(len(bits) == 26, "TSC %d has %d bits" % (code, len(bits)))
        check(bits[0:5] == bits[16:21], "TSC %d bits 0-4 differ from bits 16-20" % code)
        check(bits[5:10] == bits[21:26], "TSC %d bits 5-9 differ from bits 21-25" % code)

        # Check the midamble's ideal correlation over shifts 1 to 5
        symbols = [1 - 2 * b for b in bits]
        for shift in range(-5, 6):
            value = sum(symbols[5 + k] * symbols[5 + k + shift] for k in range(16))
            check(value == (16 if shift == 0 else 0),
                  "TSC %d midamble correlation %d at shift %d" % (code, value, shift))


# Rounding

def check_rounding():
    print("checking rnd, rnd_away and llr6 ties")
    cases = [
        (model.rnd_away(8, 4), 1), (model.rnd_away(-8, 4), -1),
        (model.rnd_away(24, 4), 2), (model.rnd_away(-24, 4), -2),
        (model.rnd_away(7, 4), 0), (model.rnd_away(-7, 4), 0),
        (model.rnd_away(-9, 4), -1), (model.rnd_away(0, 4), 0),
        (model.rnd(-8, 4), 0), (model.rnd(8, 4), 1), (model.rnd(-9, 4), -1),
        (model.llr6(-16, 1), -1), (model.llr6(16, 1), 1),
        (model.llr6(-64, 3), -1), (model.llr6(-63, 3), 0), (model.llr6(64, 3), 1),
        (model.llr6(488, 0), 31), (model.llr6(-488, 0), -31),
        (model.llr6(-32768, 0), -31), (model.llr6(32767, 3), 31),
        (model.sat(40000, 16), 32767), (model.sat(-40000, 16), -32768),
    ]
    for index, (got, want) in enumerate(cases):
        check(got == want, "rounding case %d gives %d, expected %d" % (index, got, want))


# Solver against floating point

def float_solve(A, b):
    size = len(b)
    rows = [[float(value) for value in A[i]] + [float(b[i])] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(size):
            if r != column:
                factor = rows[r][column] / rows[column][column]
                for k in range(column, size + 1):
                    rows[r][k] -= factor * rows[column][k]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def float_taps(solution):
    # Solve the normalized and loaded equations, put the constrained coefficient in its
    # place, and scale by the model's power of two to Q1.14
    u = float_solve(solution["A"], solution["b"])
    theta = [value * 32768.0 for value in u]
    theta.insert(solution["fixed"], float(model.FIXED_VALUE))
    scale = 2.0 ** -(1 + solution["g"])
    return [value * scale for value in theta[0:8]] + [-value * scale for value in theta[8:13]]


def check_solver(label, entry):
    solution = entry["solve"]
    reference = [max(-32768.0, min(32767.0, tap)) for tap in float_taps(solution)]
    error = max(abs(a - b) for a, b in zip(entry["taps"], reference))

    # Allow 4 LSB of final rounding, plus one LSB for each unit of the largest
    # coefficient divided by the smallest pivot, because the rounding of the
    # L terms scales with the solution and is divided by the pivot; the taps
    # carry that error divided by the power of two of their scaling
    pivot = min(solution["D"]) / float(1 << 22)
    largest = max(abs(value) for value in solution["u"]) / float(1 << 15)
    tolerance = 4.0 + (1.0 + largest) / pivot / 2.0 ** solution["g"]
    check(error <= tolerance, "%s taps differ from floating point by %.1f LSB, "
          "tolerance %.1f" % (label, error, tolerance))
    return error / tolerance


# Metric spread

def spread(values):
    low = model.min16(values)
    return max(model.signed(value - low, 16) for value in values)


def check_spread(label, entry, tsc):
    table = model.branch_table(entry["taps"][8:13])
    worst = 0
    worst_sum = 0
    for n in range(2, model.BURST_LENGTH):
        worst = max(worst, spread(entry["alpha"][n]), spread(entry["beta"][n]))
    for n in range(3, model.BURST_LENGTH):
        metrics = model.step_metrics(entry["y"], table, tsc, n)
        sums = [model.wrap16(entry["alpha"][n - 1][h >> 1] + metrics[h]
                             + entry["beta"][n][h % 16]) for h in range(32)]
        worst_sum = max(worst_sum, spread(sums))
    check(worst <= SPREAD_LIMIT, "%s metric spread %d" % (label, worst))
    check(worst_sum < 32768, "%s LLR sum spread %d" % (label, worst_sum))
    return worst, worst_sum


# Test set

def read_seed(path):
    with open(path) as handle:
        match = re.search(r"--seed (\d+)", handle.readline())
    return int(match.group(1)) if match else gen_bursts.DEFAULT_SEED


def check_test_set(case_dir):
    seed = read_seed(os.path.join(case_dir, "bursts.hex"))
    print("regenerating test set, seed %d" % seed)
    bursts = gen_bursts.make_test_set(seed)
    files = gen_bursts.test_set_files(bursts)
    for name, (values, _) in files.items():
        path = os.path.join(case_dir, name)
        on_disk = model.read_hex(path) if os.path.exists(path) else []
        check(on_disk == values, "%s differs from the generator and model" % path)
    check(files["expected_llr_cfg0.hex"][0] != files["expected_llr_cfg1.hex"][0],
          "configurations 0 and 1 give the same LLRs")

    worst_tap_ratio = 0.0
    worst_spread = 0
    worst_sum = 0
    easy_errors = 0
    easy_bits = 0
    for index, burst in enumerate(bursts):
        tsc, shift = gen_bursts.CONFIG0[burst["slot"]]
        result = model.process_burst(burst["xi"], burst["xq"], tsc, shift)
        for entry in result["passes"]:
            label = "burst %d pass %d" % (index, entry["pass"])
            worst_tap_ratio = max(worst_tap_ratio, check_solver(label, entry))
            metric_spread, sum_spread = check_spread(label, entry, tsc)
            worst_spread = max(worst_spread, metric_spread)
            worst_sum = max(worst_sum, sum_spread)
        errors = gen_bursts.bit_errors(burst, result["decisions"])
        print("burst %2d CIR %3d dB SNR %2d dB: BER %.3f (%d of 116)" % (
            index, burst["cir"], burst["snr"], errors / 116.0, errors))
        if burst["cir"] >= EASY_CIR_DB:
            easy_errors += errors
            easy_bits += 116

    print("largest tap error against floating point: %.2f of tolerance" % worst_tap_ratio)
    print("largest metric spread: %d (limit %d)" % (worst_spread, SPREAD_LIMIT))
    print("largest spread of alpha + BM + beta: %d" % worst_sum)
    easy_ber = easy_errors / float(easy_bits)
    print("BER at CIR %d dB and above: %.3f" % (EASY_CIR_DB, easy_ber))
    check(easy_ber <= EASY_BER_LIMIT, "BER %.3f on the easy bursts" % easy_ber)


# Rotation of the signal between the branches

ROTATION_SEED = 90
ROTATION_CONDITIONS = [(5, 20), (0, 15), (-3, 20), (10, 25), (100, 12), (100, 8), (5, 12)]
ROTATION_BURSTS = 28
ROTATION_DECISIONS_LIMIT = 1
ROTATION_LLR_LIMIT = 1


def rotated(xi, xq):
    # the same burst with its carrier phase turned by 90 degrees
    return list(xq), [-value for value in xi]


def single_path_burst(rng, tsc, amplitude, degrees, sigma):
    bits, symbols = gen_bursts.burst_symbols(rng, tsc)
    cosine = math.cos(math.radians(degrees))
    sine = math.sin(math.radians(degrees))
    xi = [gen_bursts.quantize(amplitude * cosine * a + rng.gauss(0.0, sigma)) for a in symbols]
    xq = [gen_bursts.quantize(amplitude * sine * a + rng.gauss(0.0, sigma)) for a in symbols]
    return {"xi": xi, "xq": xq, "bits": bits, "tsc": tsc,
            "label": "single path A %d at %d degrees, noise %d" % (amplitude, degrees, sigma)}


def rotation_bursts():
    rng = random.Random(ROTATION_SEED)
    pulse = gen_bursts.laurent_c0()
    bursts = []
    for (amplitude, degrees, sigma) in [(300, 90, 0), (1000, 89, 0), (1000, 80, 0),
                                        (600, 85, 60), (600, 70, 90)]:
        bursts.append(single_path_burst(rng, rng.randrange(8), amplitude, degrees, sigma))
    for index in range(ROTATION_BURSTS):
        cir_db, snr_db = ROTATION_CONDITIONS[index % len(ROTATION_CONDITIONS)]
        burst = gen_bursts.make_burst(rng, pulse, rng.randrange(8), cir_db, snr_db)
        burst["label"] = "generated burst %d, CIR %d dB SNR %d dB" % (index, cir_db, snr_db)
        bursts.append(burst)
    return bursts


def check_rotation():
    # A burst and its rotation by 90 degrees carry the same information, so they must
    # give the same decisions and LLRs within the rounding of the solver
    print("checking bursts beside their rotations by 90 degrees")
    worst_decisions = 0
    worst_llr = 0
    for burst in rotation_bursts():
        shift = 2
        straight = model.process_burst(burst["xi"], burst["xq"], burst["tsc"], shift)
        xi, xq = rotated(burst["xi"], burst["xq"])
        turned = model.process_burst(xi, xq, burst["tsc"], shift)
        decisions = sum(a != b for a, b in zip(straight["decisions"], turned["decisions"]))
        llr = max(abs(a - b) for a, b in zip(straight["llrs"], turned["llrs"]))
        errors = (gen_bursts.bit_errors(burst, straight["decisions"]),
                  gen_bursts.bit_errors(burst, turned["decisions"]))
        zeros = (straight["llrs"].count(0), turned["llrs"].count(0))
        print("%s: %d and %d of 116 wrong, %d and %d LLRs zero, %d decisions differ, "
              "LLRs differ by up to %d" % (burst["label"], errors[0], errors[1], zeros[0],
                                           zeros[1], decisions, llr))
        worst_decisions = max(worst_decisions, decisions)
        worst_llr = max(worst_llr, llr)
        check(decisions <= ROTATION_DECISIONS_LIMIT,
              "%s: %d decisions differ from its rotation's" % (burst["label"], decisions))
        check(llr <= ROTATION_LLR_LIMIT,
              "%s: LLRs differ from its rotation's by up to %d" % (burst["label"], llr))
        if burst["label"].startswith("single path") and "noise 0" in burst["label"]:
            check(errors == (0, 0) and zeros == (0, 0),
                  "%s: noiseless burst not decoded without error and with every LLR set"
                  % burst["label"])
    print("largest difference from the rotation: %d decisions, %d in an LLR"
          % (worst_decisions, worst_llr))


# Channels whose energy lies at any lag

PATH_SEED = 2
PATH_PHASES = 8
PATH_AMPLITUDE = 600
TWO_PATH_SEED = 3
TWO_PATH_BURSTS = 25
TWO_PATH_AMPLITUDE = 500
TWO_PATH_NOISE = 25
TWO_PATH_ERROR_LIMIT = 0.002


def check_single_paths():
    # A noiseless single path at any lag and phase must decode without error, apart from a
    # symbol whose only sample falls beyond the burst
    print("checking noiseless single paths at lags 0 to 4")
    rng = random.Random(PATH_SEED)
    for lag in range(5):
        counts = []
        for _ in range(PATH_PHASES):
            degrees = rng.uniform(0.0, 360.0)
            burst = gen_bursts.path_burst(rng, rng.randrange(8), [(lag, PATH_AMPLITUDE, degrees)])
            result = model.process_burst(burst["xi"], burst["xq"], burst["tsc"], 2)
            errors = gen_bursts.path_errors(burst, result["decisions"])
            counts.append(errors)
            check(errors == 0, "single path at lag %d, %.1f degrees, tsc %d: %d of %d decisions wrong"
                  % (lag, degrees, burst["tsc"], errors, len(gen_bursts.heard_symbols(burst["paths"]))))
        print("lag %d: wrong decisions per burst %s" % (lag, " ".join(str(count) for count in counts)))


def check_two_paths():
    # Two paths 3 or 4 symbols apart, the later one as strong or twice as strong, at random phases
    # and with noise. Constraining the middle tap, which reaches only the earlier path, loses 1 to
    # 2% of the decisions here, so the limit of 0.2% requires the constrained tap to follow the paths.
    print("checking two paths at lags 0 and 3 or 4 with noise")
    rng = random.Random(TWO_PATH_SEED)
    wrong = 0
    decisions = 0
    for later in (3, 4):
        for ratio in (1, 2):
            errors = []
            for _ in range(TWO_PATH_BURSTS):
                paths = [(0, TWO_PATH_AMPLITUDE, rng.uniform(0.0, 360.0)),
                         (later, ratio * TWO_PATH_AMPLITUDE, rng.uniform(0.0, 360.0))]
                burst = gen_bursts.path_burst(rng, rng.randrange(8), paths, TWO_PATH_NOISE)
                result = model.process_burst(burst["xi"], burst["xq"], burst["tsc"], 2)
                errors.append(gen_bursts.path_errors(burst, result["decisions"]))
                decisions += len(gen_bursts.heard_symbols(paths))
            wrong += sum(errors)
            print("lags 0 and %d, later path %d times as strong: wrong decisions per burst %s"
                  % (later, ratio, " ".join(str(count) for count in errors)))
    rate = wrong / float(decisions)
    print("two paths: %d of %d decisions wrong (%.2f%%, limit %.2f%%)"
          % (wrong, decisions, 100.0 * rate, 100.0 * TWO_PATH_ERROR_LIMIT))
    check(rate <= TWO_PATH_ERROR_LIMIT, "two paths: %.2f%% of decisions wrong" % (100.0 * rate))


def load_tsc_table(path):
    with open(path) as handle:
        table = [line.strip() for line in handle if line.strip()]
    assert len(table) == 8, "%s must hold 8 lines" % path
    model.TSC[:] = table


def main():
    parser = argparse.ArgumentParser(prog="check_model.py")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--tsc-table", help="replace the training sequences, 8 lines of 26 bits")
    arguments = parser.parse_args()

    if arguments.tsc_table:
        load_tsc_table(arguments.tsc_table)
    check_tsc_table()
    check_rounding()
    check_test_set(arguments.cases)
    check_rotation()
    check_single_paths()
    check_two_paths()

    if failures:
        print("check_model: %d failures" % len(failures))
        sys.exit(1)
    print("check_model: pass")


if __name__ == "__main__":
    main()
