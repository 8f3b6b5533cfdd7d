#!/usr/bin/env python3
# Serifos-SAIC reference model

import argparse
import os
import sys

BURST_LENGTH = 148
TSC_START = 61
TSC_LENGTH = 26
TAIL_SYMBOLS = (0, 1, 2, 145, 146, 147)
DATA_SYMBOLS = tuple(range(3, 61)) + tuple(range(87, 145))

SYMBOL_SCALE = 1024
LOAD = 4096
PIVOT_FLOOR = 256
KNOWN_MISMATCH = 1023
ALPHA_START = 1023
STATES = 16
HYPOTHESES = 32
LLR_WORDS = 29
ORDER = 13
UNKNOWNS = 12

# The constrained coefficient is that of the channel tap with the best score, fixed to -1
FIRST_CHANNEL_INDEX = 8
CHANNEL_TAPS = 5
SCORE_ROWS = (0, 4)
SCORE_WEIGHTS = (3, 2, 2)
SCORE_SHIFT = 3
FIXED_VALUE = -(1 << 15)
TAP_UNIT_BITS = 16

PASS_POSITIONS = {
    1: range(65, 87),
    2: range(4, BURST_LENGTH),
    3: range(4, BURST_LENGTH),
}

# GSM normal burst training sequences, 3GPP TS 45.002 section 5.2.3, bit 0 first
TSC = [
    "00100101110000100010010111",
    "00101101110111100010110111",
    "01000011101110100100001110",
    "01000111101101000100011110",
    "00011010111001000001101011",
    "01001110101100000100111010",
    "10100111110110001010011111",
    "11101111000100101110111100",
]

# Element numbering of the symmetric matrix, row by row over i <= j
ELEMENTS = [(i, j) for i in range(ORDER) for j in range(i, ORDER)]
ELEMENT_INDEX = {pair: e for e, pair in enumerate(ELEMENTS)}


# Operators

def rnd(x, s):
    return (x + (1 << (s - 1))) >> s


def rnd_away(x, s):
    magnitude = (abs(x) + (1 << (s - 1))) >> s
    return -magnitude if x < 0 else magnitude


def sat(x, w):
    high = (1 << (w - 1)) - 1
    low = -(1 << (w - 1))
    return max(low, min(high, x))


def bitlen(m):
    return m.bit_length()


def wrap16(x):
    return x & 0xFFFF


def signed(x, w):
    x &= (1 << w) - 1
    return x - (1 << w) if x >> (w - 1) else x


def less16(a, b):
    return signed(a - b, 16) < 0


def min16(values):
    best = values[0]
    for value in values[1:]:
        if less16(value, best):
            best = value
    return best


# Symbols

def tsc_bits(code):
    return [int(bit) for bit in TSC[code]]


def known_symbol(n, tsc):
    if n < 0 or n >= BURST_LENGTH or n in TAIL_SYMBOLS:
        return 1
    if TSC_START <= n < TSC_START + TSC_LENGTH:
        return 1 - 2 * tsc_bits(tsc)[n - TSC_START]
    return None


def known_bit(n, tsc):
    symbol = known_symbol(n, tsc)
    if symbol is None:
        return None
    return (1 - symbol) // 2


def pass_symbols(tsc, raw=None):
    symbols = []
    for n in range(BURST_LENGTH):
        symbol = known_symbol(n, tsc)
        if symbol is None:
            symbol = 1 if raw is None or raw[n] >= 0 else -1
        symbols.append(symbol)
    return symbols


# Correlation

def sample(values, n):
    return values[n] if 0 <= n < BURST_LENGTH else 0


def symbol_at(symbols, n):
    return symbols[n] if 0 <= n < BURST_LENGTH else 1


def regressor(xi, xq, symbols, n):
    z = [sample(xi, n - k) for k in range(4)]
    z += [sample(xq, n - k) for k in range(4)]
    z += [SYMBOL_SCALE * symbol_at(symbols, n - k) for k in range(5)]
    return z


def correlate(xi, xq, symbols, pass_number):
    R = [0] * len(ELEMENTS)
    for n in PASS_POSITIONS[pass_number]:
        z = regressor(xi, xq, symbols, n)
        for e, (i, j) in enumerate(ELEMENTS):
            R[e] += z[i] * z[j]
    for value in R:
        assert -(1 << 39) <= value < (1 << 39)
    return R


def matrix_element(R, i, j):
    if i > j:
        i, j = j, i
    return R[ELEMENT_INDEX[(i, j)]]


# Solver

def reciprocal(d):
    kd = 0
    while (d << kd) < (1 << 22):
        kd += 1
    dn = d << kd
    assert (1 << 22) <= dn < (1 << 23)
    return kd, ((1 << 46) - 1) // dn


def unknown_index(p, fixed):
    # matrix index of unknown p, skipping the constrained coefficient
    return p if p < fixed else p + 1


def tap_scores(R, sh):
    # correlation of the symbols at lag l with xi[n] and xq[n], magnitudes shifted by sh, weighted
    # over lags m-2 to m
    lag_sums = [sum(abs(matrix_element(R, row, FIRST_CHANNEL_INDEX + l)) >> sh for row in SCORE_ROWS)
                for l in range(CHANNEL_TAPS)]
    return [rnd(sum(weight * lag_sums[m - d] for d, weight in enumerate(SCORE_WEIGHTS) if m >= d),
                SCORE_SHIFT)
            for m in range(CHANNEL_TAPS)]


def constrained_tap(scores):
    # the best score, ties to the smallest lag
    best = 0
    for m in range(1, CHANNEL_TAPS):
        if scores[m] > scores[best]:
            best = m
    return best


def solve(R):
    m = max(abs(value) for value in R)
    sh = max(0, bitlen(m) - 22)

    # Choose the constrained channel tap
    scores = tap_scores(R, sh)
    tap = constrained_tap(scores)
    fixed = FIRST_CHANNEL_INDEX + tap

    # Normalize and load
    A = [[matrix_element(R, unknown_index(p, fixed), unknown_index(q, fixed)) >> sh
          for q in range(UNKNOWNS)] for p in range(UNKNOWNS)]
    b = [matrix_element(R, unknown_index(p, fixed), fixed) >> sh for p in range(UNKNOWNS)]
    for p in range(UNKNOWNS):
        A[p][p] += LOAD

    # Factorize
    U = [[0] * UNKNOWNS for _ in range(UNKNOWNS)]
    L = [[0] * UNKNOWNS for _ in range(UNKNOWNS)]
    D = [0] * UNKNOWNS
    kd = [0] * UNKNOWNS
    r = [0] * UNKNOWNS
    for j in range(UNKNOWNS):
        for i in range(j, UNKNOWNS):
            acc = (A[i][j] << 16) - sum(L[i][k] * U[j][k] for k in range(j))
            U[i][j] = sat(rnd(acc, 16), 24)
        D[j] = max(U[j][j], PIVOT_FLOOR)
        kd[j], r[j] = reciprocal(D[j])
        for i in range(j + 1, UNKNOWNS):
            L[i][j] = sat(rnd(U[i][j] * r[j], 30 - kd[j]), 24)

    # Forward substitution
    y = [0] * UNKNOWNS
    for i in range(UNKNOWNS):
        acc = (b[i] << 16) - sum(L[i][k] * y[k] for k in range(i))
        y[i] = sat(rnd(acc, 16), 24)

    # Diagonal scaling
    v = [sat(rnd(y[i] * r[i], 31 - kd[i]), 24) for i in range(UNKNOWNS)]

    # Back substitution
    u = [0] * UNKNOWNS
    for i in reversed(range(UNKNOWNS)):
        acc = (v[i] << 16) - sum(L[k][i] * u[k] for k in range(i + 1, UNKNOWNS))
        u[i] = sat(rnd(acc, 16), 24)

    # Taps, scaled by a power of two that brings the largest coefficient into [1, 2)
    theta = [0] * ORDER
    for p in range(UNKNOWNS):
        theta[unknown_index(p, fixed)] = u[p]
    theta[fixed] = FIXED_VALUE
    g = bitlen(max(abs(value) for value in theta)) - TAP_UNIT_BITS
    taps = [sat(rnd(theta[k], 1 + g), 16) for k in range(8)]
    taps += [sat(rnd(-theta[8 + m], 1 + g), 16) for m in range(5)]

    return {"sh": sh, "scores": scores, "tap": tap, "fixed": fixed, "A": A, "b": b, "U": U,
            "D": D, "kd": kd, "r": r, "L": L, "y": y, "v": v, "u": u, "theta": theta, "g": g,
            "taps": taps}


# Whitening

def whiten(xi, xq, taps):
    wi = taps[0:4]
    wq = taps[4:8]
    y = []
    for n in range(BURST_LENGTH):
        acc = sum(wi[k] * sample(xi, n - k) + wq[k] * sample(xq, n - k)
                  for k in range(4))
        y.append(sat(rnd(acc, 12), 16))
    return y


# Branch metrics

def bit(value, m):
    return (value >> m) & 1


def branch_table(c):
    return [sum((1 - 2 * bit(h, m)) * c[m] for m in range(5))
            for h in range(HYPOTHESES)]


def branch_metrics(y_n, table, known):
    metrics = []
    for h in range(HYPOTHESES):
        d = 4 * y_n - table[h]
        mg = min(abs(d) >> 9, 31)
        metric = mg * mg
        if known is not None and bit(h, 0) != known:
            metric = KNOWN_MISMATCH
        metrics.append(metric)
    return metrics


def step_metrics(y, table, tsc, n):
    return branch_metrics(y[n], table, known_bit(n, tsc))


# Forward recursion

def forward(y, taps, tsc):
    table = branch_table(taps[8:13])
    alpha = [None] * BURST_LENGTH
    alpha[2] = [0] + [ALPHA_START] * (STATES - 1)
    for n in range(3, BURST_LENGTH):
        metrics = step_metrics(y, table, tsc, n)
        previous = alpha[n - 1]
        current = []
        for s in range(STATES):
            p0 = s >> 1
            p1 = p0 + 8
            current.append(min16([
                wrap16(previous[p0] + metrics[2 * p0 + bit(s, 0)]),
                wrap16(previous[p1] + metrics[2 * p1 + bit(s, 0)]),
            ]))
        alpha[n] = current
    return alpha


# Backward recursion

def backward(y, taps, tsc, alpha):
    table = branch_table(taps[8:13])
    beta = [None] * BURST_LENGTH
    raw = [None] * BURST_LENGTH
    decisions = [None] * BURST_LENGTH
    beta[BURST_LENGTH - 1] = [0] * STATES
    for n in range(BURST_LENGTH - 1, 2, -1):
        metrics = step_metrics(y, table, tsc, n)
        t = [wrap16(alpha[n - 1][h >> 1] + metrics[h] + beta[n][h % STATES])
             for h in range(HYPOTHESES)]
        m0 = min16([t[h] for h in range(0, HYPOTHESES, 2)])
        m1 = min16([t[h] for h in range(1, HYPOTHESES, 2)])
        raw[n] = signed(m1 - m0, 16)
        decisions[n] = 1 if raw[n] < 0 else 0
        beta[n - 1] = [
            min16([
                wrap16(metrics[2 * p] + beta[n][(2 * p) % STATES]),
                wrap16(metrics[2 * p + 1] + beta[n][(2 * p + 1) % STATES]),
            ])
            for p in range(STATES)
        ]
    return {"raw": raw, "decisions": decisions, "beta": beta}


# LLR output

def llr6(raw, llr_shift):
    return min(max(rnd_away(raw, 4 + llr_shift), -31), 31)


def pack_llr_words(llrs):
    assert len(llrs) == 4 * LLR_WORDS
    words = []
    for w in range(LLR_WORDS):
        word = 0
        for i in range(4):
            word |= (llrs[4 * w + i] & 0x3F) << (6 * i)
        words.append(word)
    return words


# Burst

def process_burst(xi, xq, tsc, llr_shift):
    passes = []
    raw = None
    for pass_number in (1, 2, 3):
        symbols = pass_symbols(tsc, raw)
        R = correlate(xi, xq, symbols, pass_number)
        solution = solve(R)
        taps = solution["taps"]
        y = whiten(xi, xq, taps)
        alpha = forward(y, taps, tsc)
        result = backward(y, taps, tsc, alpha)
        raw = result["raw"]
        passes.append({
            "pass": pass_number,
            "symbols": symbols,
            "R": R,
            "solve": solution,
            "taps": taps,
            "y": y,
            "alpha": alpha,
            "beta": result["beta"],
            "raw": raw,
            "decisions": result["decisions"],
        })
    llrs = [llr6(raw[n], llr_shift) for n in DATA_SYMBOLS]
    return {
        "passes": passes,
        "llrs": llrs,
        "words": pack_llr_words(llrs),
        "decisions": [passes[-1]["decisions"][n] for n in DATA_SYMBOLS],
    }


# Test case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def split_sample(word):
    return signed(word, 12), signed(word >> 12, 12)


def load_case(case_dir, burst, config=0):
    words = read_hex(os.path.join(case_dir, "bursts.hex"))
    slots = read_hex(os.path.join(case_dir, "burst_slot.hex"))
    settings = read_hex(os.path.join(case_dir, "config%d.hex" % config))
    block = words[burst * BURST_LENGTH:(burst + 1) * BURST_LENGTH]
    assert len(block) == BURST_LENGTH, "burst %d not in %s" % (burst, case_dir)
    xi = []
    xq = []
    for word in block:
        i_value, q_value = split_sample(word)
        xi.append(i_value)
        xq.append(q_value)
    slot = slots[burst]
    return {
        "xi": xi,
        "xq": xq,
        "slot": slot,
        "tsc": settings[slot] & 7,
        "llr_shift": (settings[slot] >> 3) & 3,
    }


# Dump

def hex_word(value, bits):
    return "%0*x" % ((bits + 3) // 4, value & ((1 << bits) - 1))


def metric_word(metrics):
    word = 0
    for s, value in enumerate(metrics):
        word |= (value & 0xFFFF) << (16 * s)
    return word


def dump_quantities(result):
    # Each quantity is (name, width, [(index, value)])
    quantities = []
    for entry in result["passes"]:
        number = entry["pass"]
        solution = entry["solve"]
        sized = []
        sized.append(("sym", 4, [(n, (1 - a) // 2) for n, a in enumerate(entry["symbols"])]))
        sized.append(("R", 40, list(enumerate(entry["R"]))))
        sized.append(("sh", 8, [(0, solution["sh"])]))
        sized.append(("score", 24, list(enumerate(solution["scores"]))))
        sized.append(("tap", 8, [(0, solution["tap"])]))
        sized.append(("A", 24, [(p * UNKNOWNS + q, solution["A"][p][q])
                                for p in range(UNKNOWNS) for q in range(UNKNOWNS)]))
        sized.append(("b", 24, list(enumerate(solution["b"]))))
        sized.append(("U", 24, [(i * UNKNOWNS + j, solution["U"][i][j])
                                for i in range(UNKNOWNS) for j in range(UNKNOWNS)]))
        sized.append(("D", 24, list(enumerate(solution["D"]))))
        sized.append(("kd", 8, list(enumerate(solution["kd"]))))
        sized.append(("r", 24, list(enumerate(solution["r"]))))
        sized.append(("L", 24, [(i * UNKNOWNS + j, solution["L"][i][j])
                                for i in range(UNKNOWNS) for j in range(UNKNOWNS)]))
        sized.append(("solve_y", 24, list(enumerate(solution["y"]))))
        sized.append(("v", 24, list(enumerate(solution["v"]))))
        sized.append(("u", 24, list(enumerate(solution["u"]))))
        sized.append(("g", 8, [(0, solution["g"])]))
        sized.append(("taps", 16, list(enumerate(entry["taps"]))))
        sized.append(("y", 16, list(enumerate(entry["y"]))))
        sized.append(("alpha", 256, [(n, metric_word(entry["alpha"][n]))
                                     for n in range(2, BURST_LENGTH)]))
        sized.append(("beta", 256, [(n, metric_word(entry["beta"][n]))
                                    for n in range(2, BURST_LENGTH)]))
        sized.append(("raw", 16, [(n, entry["raw"][n])
                                  for n in range(3, BURST_LENGTH)]))
        sized.append(("dec", 4, [(n, entry["decisions"][n])
                                 for n in range(3, BURST_LENGTH)]))
        quantities += [(name, number, width, items) for name, width, items in sized]
    quantities.append(("llr", 0, 6, list(enumerate(result["llrs"]))))
    quantities.append(("llr_words", 0, 24, list(enumerate(result["words"]))))
    return quantities


def write_hex_dir(directory, quantities, title):
    os.makedirs(directory, exist_ok=True)
    for name, number, width, items in quantities:
        file_name = "%s_pass%d.hex" % (name, number) if number else "%s.hex" % name
        with open(os.path.join(directory, file_name), "w") as handle:
            handle.write("// %s\n" % title)
            expected = 0
            for index, value in items:
                if index != expected:
                    handle.write("@%x\n" % index)
                handle.write(hex_word(value, width) + "\n")
                expected = index + 1


def dump(arguments):
    case = load_case(arguments.case_dir, arguments.burst, arguments.config)
    result = process_burst(case["xi"], case["xq"], case["tsc"], case["llr_shift"])
    title = "saic_model.py dump %s %d --config %d" % (
        arguments.case_dir, arguments.burst, arguments.config)
    quantities = dump_quantities(result)

    print("burst %d slot %d tsc %d llr_shift %d" % (
        arguments.burst, case["slot"], case["tsc"], case["llr_shift"]))
    for name, number, width, items in quantities:
        for index, value in items:
            print("%s %d %d %s" % (name, number, index, hex_word(value, width)))

    if arguments.hex_dir:
        write_hex_dir(arguments.hex_dir, quantities, title)
        print("wrote %d files to %s" % (len(quantities), arguments.hex_dir),
              file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(prog="saic_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    dump_parser = commands.add_parser("dump")
    dump_parser.add_argument("case_dir")
    dump_parser.add_argument("burst", type=int)
    dump_parser.add_argument("--config", type=int, choices=(0, 1), default=0)
    dump_parser.add_argument("--hex-dir")
    arguments = parser.parse_args()
    if arguments.command == "dump":
        dump(arguments)


if __name__ == "__main__":
    main()
