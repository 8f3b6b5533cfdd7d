#!/usr/bin/env python3
# Serifos-SAIC synthetic bursts

import argparse
import contextlib
import math
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import saic_model as model

DEFAULT_SEED = 45002
BT = 0.3
PULSE_SPAN = 4
CHANNEL_TAPS = 5
CHANNEL_DECAY_DB = 6.0
TARGET_RMS = 600.0
SLOTS = 8

# Training code sent in each slot
SLOT_TSC = [0, 1, 2, 3, 4, 5, 6, 7]

# Carrier-to-interference and signal-to-noise ratio (dB) of each burst
BURST_CONDITIONS = [
    (5, 20), (5, 20), (5, 20), (10, 25), (5, 20), (5, 20), (0, 15), (5, 20),
    (5, 20), (10, 25), (5, 20), (5, 20), (5, 20), (-3, 20), (5, 20), (5, 20),
]

# Per-slot configurations as (tsc, llr_shift)
CONFIG0 = [(SLOT_TSC[slot], 2) for slot in range(SLOTS)]
# config1 gives each slot the complement of its TSC and an llr_shift from 0 to 3, so that with the
# directed set every configuration bit of every slot is 0 in some configuration and 1 in another
CONFIG1 = [(7 - SLOT_TSC[slot], shift) for slot, shift in enumerate([0, 1, 3, 0, 1, 3, 3, 1])]


# Laurent main pulse

# GMSK is approximated by the main pulse C0 of P. A. Laurent, "Exact and
# approximate construction of digital phase modulations by superposition of
# amplitude modulated pulses (AMP)". After derotation the burst is then a real
# symbol stream through C0 and the channel.

def gaussian_q(x):
    return 0.5 * math.erfc(x / math.sqrt(2.0))


def frequency_pulse(t):
    # Take t in symbol periods, centred on the pulse
    alpha = 2.0 * math.pi * BT / math.sqrt(math.log(2.0))
    return 0.5 * (gaussian_q(alpha * (t - 0.5)) - gaussian_q(alpha * (t + 0.5)))


def laurent_c0(points_per_symbol=400):
    # Integrate the truncated frequency pulse into the phase pulse q(t)
    steps = PULSE_SPAN * points_per_symbol
    dt = 1.0 / points_per_symbol
    phase = [0.0]
    for k in range(steps):
        t0 = k * dt - PULSE_SPAN / 2.0
        phase.append(phase[-1] + 0.5 * dt * (frequency_pulse(t0) + frequency_pulse(t0 + dt)))
    scale = 0.5 / phase[-1]
    phase = [value * scale for value in phase]

    def s_pulse(t):
        if t < 0.0 or t > 2.0 * PULSE_SPAN:
            return 0.0
        if t > PULSE_SPAN:
            t = 2.0 * PULSE_SPAN - t
        index = min(int(round(t * points_per_symbol)), steps)
        return math.sin(math.pi * phase[index])

    def c0(t):
        value = 1.0
        for i in range(PULSE_SPAN):
            value *= s_pulse(t + i)
        return value

    # Sample at symbol spacing through the peak at (PULSE_SPAN + 1) / 2
    return [c0(k + 0.5) for k in range(PULSE_SPAN + 1)]


# Channels

def random_channel(rng):
    taps = []
    for k in range(CHANNEL_TAPS):
        power = 10.0 ** (-CHANNEL_DECAY_DB * k / 10.0)
        sigma = math.sqrt(power / 2.0)
        taps.append(complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma)))
    return taps


def convolve(first, second):
    out = [0j] * (len(first) + len(second) - 1)
    for i, a in enumerate(first):
        for j, b in enumerate(second):
            out[i + j] += a * b
    return out


def best_window(response):
    energies = [sum(abs(response[k + m]) ** 2 for m in range(CHANNEL_TAPS))
                for k in range(len(response) - CHANNEL_TAPS + 1)]
    return energies.index(max(energies))


def burst_symbols(rng, tsc):
    bits = [rng.getrandbits(1) for _ in range(model.BURST_LENGTH)]
    for n in range(model.BURST_LENGTH):
        known = model.known_bit(n, tsc)
        if known is not None:
            bits[n] = known
    return bits, [1 - 2 * b for b in bits]


def transmit(symbols, response, offset):
    signal = []
    for n in range(model.BURST_LENGTH):
        acc = 0j
        for k, tap in enumerate(response):
            m = n + offset - k
            acc += tap * (symbols[m] if 0 <= m < model.BURST_LENGTH else 1)
        signal.append(acc)
    return signal


def mean_power(signal):
    return sum(abs(value) ** 2 for value in signal) / len(signal)


def quantize(value):
    return max(-2048, min(2047, int(math.floor(value + 0.5))))


# Bursts

def make_burst(rng, pulse, tsc, cir_db, snr_db):
    bits, symbols = burst_symbols(rng, tsc)
    response = convolve(pulse, random_channel(rng))
    offset = best_window(response)
    wanted = transmit(symbols, response, offset)

    interferer_tsc = (tsc + 1 + rng.randrange(7)) % 8
    _, interferer_symbols = burst_symbols(rng, interferer_tsc)
    interferer_response = convolve(pulse, random_channel(rng))
    interferer = transmit(interferer_symbols, interferer_response, offset)

    # Scale wanted to the target RMS per branch and interferer to the CIR
    wanted_gain = TARGET_RMS / math.sqrt(mean_power(wanted) / 2.0)
    wanted_power = 2.0 * TARGET_RMS ** 2
    interferer_gain = math.sqrt(wanted_power / 10.0 ** (cir_db / 10.0)
                                / mean_power(interferer))
    noise_sigma = TARGET_RMS / 10.0 ** (snr_db / 20.0)

    xi = []
    xq = []
    clipped = 0
    for n in range(model.BURST_LENGTH):
        value = wanted_gain * wanted[n] + interferer_gain * interferer[n]
        value += complex(rng.gauss(0.0, noise_sigma), rng.gauss(0.0, noise_sigma))
        for part in (value.real, value.imag):
            clipped += not -2048.5 <= part < 2047.5
        i_value = quantize(value.real)
        q_value = quantize(value.imag)
        xi.append(i_value)
        xq.append(q_value)
    return {
        "xi": xi, "xq": xq, "bits": bits, "tsc": tsc,
        "interferer_tsc": interferer_tsc, "cir": cir_db, "snr": snr_db,
        "clipped": clipped,
    }


def path_burst(rng, tsc, paths, sigma=0.0):
    # Send the burst over paths of (lag, amplitude, degrees), with white noise of sigma per branch
    bits, symbols = burst_symbols(rng, tsc)
    xi = []
    xq = []
    for n in range(model.BURST_LENGTH):
        value = 0j
        for lag, amplitude, degrees in paths:
            m = n - lag
            symbol = symbols[m] if 0 <= m < model.BURST_LENGTH else 1
            value += amplitude * symbol * complex(math.cos(math.radians(degrees)),
                                                  math.sin(math.radians(degrees)))
        if sigma:
            value += complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma))
        xi.append(quantize(value.real))
        xq.append(quantize(value.imag))
    return {"xi": xi, "xq": xq, "bits": bits, "tsc": tsc, "paths": paths}


def heard_symbols(paths):
    # data symbols with at least one path inside the burst
    first = min(lag for lag, _, _ in paths)
    return [n for n in model.DATA_SYMBOLS if n + first < model.BURST_LENGTH]


def path_errors(burst, decisions):
    heard = set(heard_symbols(burst["paths"]))
    return sum(burst["bits"][n] != decision
               for n, decision in zip(model.DATA_SYMBOLS, decisions) if n in heard)


def make_test_set(seed=DEFAULT_SEED):
    rng = random.Random(seed)
    pulse = laurent_c0()
    bursts = []
    for index, (cir_db, snr_db) in enumerate(BURST_CONDITIONS):
        slot = index % SLOTS
        burst = make_burst(rng, pulse, SLOT_TSC[slot], cir_db, snr_db)
        burst["slot"] = slot
        bursts.append(burst)
    return bursts


def config_words(config):
    return [(shift << 3) | tsc for tsc, shift in config]


def expected_words(bursts, config):
    words = []
    for burst in bursts:
        tsc, shift = config[burst["slot"]]
        words += model.process_burst(burst["xi"], burst["xq"], tsc, shift)["words"]
    return words


def bit_errors(burst, decisions):
    sent = [burst["bits"][n] for n in model.DATA_SYMBOLS]
    return sum(a != b for a, b in zip(sent, decisions))


# Fault model of the branch-metric unit

# The mirror output of table label 8 in the trellis serves hypothesis 23 in the
# forward recursion and hypothesis 29 in the backward one, because the backward
# table is built from the taps in reverse order.
FAULT_HYPOTHESES = {"forward": 23, "backward": 29}

# Candidate conditions (CIR, SNR in dB) for the directed search
DIRECTED_CONDITIONS = [(0, 5), (0, 10), (5, 8), (20, 6)]
DIRECTED_BURSTS = 8
DIRECTED_CANDIDATES = 5000


@contextlib.contextmanager
def fault_branch_metrics(hypothesis):
    # Drop the +1 that the clip adds for a negative error with its lower nine
    # bits zero, so mg = abs(d) / 512 - 1 instead of abs(d) / 512 at those d.
    exact = model.branch_metrics

    def faulty(y_n, table, known):
        metrics = exact(y_n, table, known)
        d = 4 * y_n - table[hypothesis]
        if d < 0 and d % 512 == 0 and metrics[hypothesis] != model.KNOWN_MISMATCH:
            metrics[hypothesis] = min((-d >> 9) - 1, 31) ** 2
        return metrics

    model.branch_metrics = faulty
    try:
        yield
    finally:
        model.branch_metrics = exact


def fault_raw(xi, xq, tsc):
    raw = None
    for pass_number in (1, 2, 3):
        symbols = model.pass_symbols(tsc, raw)
        taps = model.solve(model.correlate(xi, xq, symbols, pass_number))["taps"]
        y = model.whiten(xi, xq, taps)
        with fault_branch_metrics(FAULT_HYPOTHESES["forward"]):
            alpha = model.forward(y, taps, tsc)
        with fault_branch_metrics(FAULT_HYPOTHESES["backward"]):
            beta = model.backward(y, taps, tsc, alpha)["beta"]

        # Form raw[n] from alpha[n] + beta[n] as the trellis does. With exact
        # metrics this equals the model's sum over hypotheses, but under the
        # fault it takes the forward metric of step n, not the backward one.
        raw = [None] * model.BURST_LENGTH
        for n in range(3, model.BURST_LENGTH):
            total = [model.wrap16(alpha[n][s] + beta[n][s]) for s in range(model.STATES)]
            raw[n] = model.signed(model.min16(total[1::2]) - model.min16(total[0::2]), 16)
    return raw


def fault_sites(result, tsc):
    sites = []
    for entry in result["passes"]:
        table = model.branch_table(entry["taps"][8:13])
        for direction, hypothesis in FAULT_HYPOTHESES.items():
            for n in range(3, model.BURST_LENGTH):
                d = 4 * entry["y"][n] - table[hypothesis]
                known = model.known_bit(n, tsc)
                if known not in (None, model.bit(hypothesis, 0)):
                    continue
                if d < 0 and d % 512 == 0 and -d < 32 * 512:
                    sites.append((entry["pass"], direction, n, -d >> 9))
    return sites


def llr_words(raw, shift):
    return model.pack_llr_words([model.llr6(raw[n], shift) for n in model.DATA_SYMBOLS])


# Directed bursts

_pulse = None


def directed_candidate(task):
    global _pulse
    seed, index = task
    if _pulse is None:
        _pulse = laurent_c0()
    rng = random.Random("%d/%d" % (seed, index))
    tsc = rng.randrange(8)
    cir_db, snr_db = rng.choice(DIRECTED_CONDITIONS)
    burst = make_burst(rng, _pulse, tsc, cir_db, snr_db)
    burst["candidate"] = index

    # Run the fault model only where the exact model meets a fault site
    result = model.process_burst(burst["xi"], burst["xq"], tsc, 0)
    sites = fault_sites(result, tsc)
    if not sites:
        return None
    exact = result["passes"][-1]["raw"]
    faulty = fault_raw(burst["xi"], burst["xq"], tsc)
    differences = {}
    for shift in range(4):
        count = sum(a != b for a, b in zip(llr_words(exact, shift), llr_words(faulty, shift)))
        if count:
            differences[shift] = count
    if not differences:
        return None
    burst["sites"] = sites
    burst["differences"] = differences
    return burst


def search_directed(seed, wanted, limit, jobs):
    found = []
    tasks = [(seed, index) for index in range(limit)]
    with multiprocessing.Pool(jobs) as pool:
        for index, burst in enumerate(pool.imap(directed_candidate, tasks, chunksize=8)):
            if (index + 1) % 250 == 0:
                print("%d candidates, %d kept" % (index + 1, len(found)), flush=True)
            if burst is None:
                continue
            print("candidate %d kept: tsc %d CIR %d dB SNR %d dB, fault sites %s, "
                  "words changed per llr_shift %s" % (
                      index, burst["tsc"], burst["cir"], burst["snr"],
                      burst["sites"], burst["differences"]), flush=True)
            found.append(burst)
            if len(found) == wanted:
                pool.terminate()
                break
    return found


def directed_configs(bursts):
    # Give each burst its own slot, set to its TSC and to shifts that show the fault
    config0 = [(slot, 2) for slot in range(SLOTS)]
    config1 = list(config0)
    for slot, burst in enumerate(bursts):
        burst["slot"] = slot
        shifts = sorted(burst["differences"])
        config0[slot] = (burst["tsc"], shifts[0])
        config1[slot] = (burst["tsc"], shifts[-1])
    return config0, config1


# Output files

def write_hex(path, title, values, digits):
    with open(path, "w") as handle:
        handle.write("// %s\n" % title)
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def test_set_files(bursts, config0=CONFIG0, config1=CONFIG1):
    samples = []
    for burst in bursts:
        samples += [((q & 0xFFF) << 12) | (i & 0xFFF)
                    for i, q in zip(burst["xi"], burst["xq"])]
    return {
        "bursts.hex": (samples, 6),
        "burst_slot.hex": ([burst["slot"] for burst in bursts], 1),
        "config0.hex": (config_words(config0), 2),
        "config1.hex": (config_words(config1), 2),
        "expected_llr_cfg0.hex": (expected_words(bursts, config0), 6),
        "expected_llr_cfg1.hex": (expected_words(bursts, config1), 6),
    }


def write_test_set(directory, title, files):
    os.makedirs(directory, exist_ok=True)
    for name, (values, digits) in files.items():
        write_hex(os.path.join(directory, name), title, values, digits)
        print("wrote %s (%d words)" % (os.path.join(directory, name), len(values)))


# Single paths at the lags that the middle channel tap cannot reach, sent in the slots of the
# first directed bursts and with their training codes
DIRECTED_PATH_LAGS = (3, 4)
DIRECTED_PATH_AMPLITUDE = 600


def directed_paths(seed, config0):
    rng = random.Random("%d/paths" % seed)
    bursts = []
    for slot, lag in enumerate(DIRECTED_PATH_LAGS):
        degrees = rng.uniform(0.0, 360.0)
        burst = path_burst(rng, config0[slot][0], [(lag, DIRECTED_PATH_AMPLITUDE, degrees)])
        burst["slot"] = slot
        bursts.append(burst)
        print("slot %d: single path at lag %d, %.1f degrees" % (slot, lag, degrees))
    return bursts


def main_directed(arguments):
    out = arguments.out or "tests/cases/directed"
    print("searching up to %d candidates for %d bursts that expose the fault model, seed %d" % (
        arguments.candidates, arguments.bursts, arguments.seed))
    bursts = search_directed(arguments.seed, arguments.bursts, arguments.candidates,
                             arguments.jobs)
    if not bursts:
        sys.exit("no candidate changes an LLR word under the fault model")
    if len(bursts) < arguments.bursts:
        print("only %d bursts found" % len(bursts))
    config0, config1 = directed_configs(bursts)
    for burst in bursts:
        print("slot %d: candidate %d, config0 %s, config1 %s" % (
            burst["slot"], burst["candidate"], config0[burst["slot"]], config1[burst["slot"]]))
    bursts += directed_paths(arguments.seed, config0)

    title = ("generated by model/gen_bursts.py, run from the repository root as "
             "python3 model/gen_bursts.py --directed --seed %d --bursts %d" % (
                 arguments.seed, arguments.bursts))
    write_test_set(out, title, test_set_files(bursts, config0, config1))


def main():
    parser = argparse.ArgumentParser(prog="gen_bursts.py")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--out", help="default tests/cases, or tests/cases/directed")
    parser.add_argument("--directed", action="store_true",
                        help="search for bursts that expose the branch-metric fault model")
    parser.add_argument("--bursts", type=int, default=DIRECTED_BURSTS, choices=range(1, SLOTS + 1))
    parser.add_argument("--candidates", type=int, default=DIRECTED_CANDIDATES)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    if arguments.directed:
        main_directed(arguments)
        return

    print("generating %d bursts, seed %d" % (len(BURST_CONDITIONS), arguments.seed))
    bursts = make_test_set(arguments.seed)

    # Report pass-3 bit errors
    for index, burst in enumerate(bursts):
        tsc, shift = CONFIG0[burst["slot"]]
        result = model.process_burst(burst["xi"], burst["xq"], tsc, shift)
        errors = bit_errors(burst, result["decisions"])
        print("burst %2d slot %d tsc %d interferer tsc %d CIR %3d dB SNR %2d dB: "
              "%3d of 116 bits wrong (BER %.3f), %d samples clipped" % (
                  index, burst["slot"], tsc, burst["interferer_tsc"], burst["cir"],
                  burst["snr"], errors, errors / 116.0, burst["clipped"]))

    title = ("generated by model/gen_bursts.py, run from the repository root as "
             "python3 model/gen_bursts.py --seed %d" % arguments.seed)
    write_test_set(arguments.out or "tests/cases", title, test_set_files(bursts))


if __name__ == "__main__":
    main()
