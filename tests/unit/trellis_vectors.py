#!/usr/bin/env python3
# Trellis unit vectors

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import saic_model as model

TRELLIS_QUANTITIES = ("taps", "y", "alpha", "raw", "dec", "llr_words")


def trellis_quantities(result):
    # Same names and widths as the model's dump, for synthetic passes
    quantities = []
    for entry in result["passes"]:
        number = entry["pass"]
        quantities.append(("taps", number, 16, list(enumerate(entry["taps"]))))
        quantities.append(("y", number, 16, list(enumerate(entry["y"]))))
        quantities.append(("alpha", number, 256, [(n, model.metric_word(entry["alpha"][n]))
                                                  for n in range(2, model.BURST_LENGTH)]))
        quantities.append(("raw", number, 16, [(n, entry["raw"][n])
                                               for n in range(3, model.BURST_LENGTH)]))
        quantities.append(("dec", number, 4, [(n, entry["decisions"][n])
                                              for n in range(3, model.BURST_LENGTH)]))
    quantities.append(("llr_words", 0, 24, list(enumerate(result["words"]))))
    return quantities


def write_case(directory, result, slot, tsc, llr_shift, llr_buffer, title):
    # Keep only what the trellis reads or writes
    if "solve" in result["passes"][0]:
        quantities = model.dump_quantities(result)
    else:
        quantities = trellis_quantities(result)
    quantities = [q for q in quantities if q[0] in TRELLIS_QUANTITIES]
    model.write_hex_dir(directory, quantities, title)
    with open(os.path.join(directory, "params.hex"), "w") as handle:
        handle.write("// slot, tsc, llr_shift, llr_buffer\n")
        for value in (slot, tsc, llr_shift, llr_buffer):
            handle.write("%x\n" % value)


def recursion_pass(number, taps, y, tsc):
    alpha = model.forward(y, taps, tsc)
    result = model.backward(y, taps, tsc, alpha)
    return {"pass": number, "taps": taps, "y": y, "alpha": alpha,
            "beta": result["beta"], "raw": result["raw"],
            "decisions": result["decisions"]}


def synthetic_result(rng, tsc, llr_shift, style):
    # Draw each pass's taps and whitened burst, then run both recursions
    passes = []
    for number in (1, 2, 3):
        taps = [rng.randrange(-32768, 32768) for _ in range(13)]
        if style == "extreme":
            channel = [rng.choice((-32768, 32767)) for _ in range(5)]
            y = [rng.choice((-32768, 32767, rng.randrange(-32768, 32768)))
                 for _ in range(model.BURST_LENGTH)]
        else:
            scale = rng.choice((2000, 6000, 16000))
            channel = [rng.randrange(-scale, scale + 1) for _ in range(5)]
            symbols = model.pass_symbols(tsc)
            for n in model.DATA_SYMBOLS:
                symbols[n] = rng.choice((1, -1))
            noise = rng.choice((50, 400, 3000))
            y = []
            for n in range(model.BURST_LENGTH):
                clean = sum(channel[m] * model.symbol_at(symbols, n - m) for m in range(5))
                y.append(model.sat((clean >> 2) + int(rng.gauss(0, noise)), 16))
        taps[8:13] = channel
        passes.append(recursion_pass(number, taps, y, tsc))
    raw = passes[-1]["raw"]
    llrs = [model.llr6(raw[n], llr_shift) for n in model.DATA_SYMBOLS]
    return {"passes": passes, "llrs": llrs, "words": model.pack_llr_words(llrs)}


def main():
    parser = argparse.ArgumentParser(prog="trellis_vectors.py")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--bursts", default="0,6,13")
    parser.add_argument("--synthetic", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1147)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    count = 0

    # model bursts through all three passes
    if os.path.exists(os.path.join(arguments.cases, "bursts.hex")):
        for text in arguments.bursts.split(","):
            burst = int(text)
            for config in (0, 1):
                case = model.load_case(arguments.cases, burst, config)
                result = model.process_burst(case["xi"], case["xq"], case["tsc"], case["llr_shift"])
                directory = os.path.join(arguments.out, "case%d" % count)
                title = "saic_model.py dump %s %d --config %d" % (arguments.cases, burst, config)
                write_case(directory, result, case["slot"], case["tsc"], case["llr_shift"],
                           count % 2, title)
                print("case%d: burst %d config %d slot %d tsc %d llr_shift %d" % (
                    count, burst, config, case["slot"], case["tsc"], case["llr_shift"]))
                count += 1
    else:
        print("no bursts in %s, synthetic cases only" % arguments.cases)

    # synthetic passes for wrap-around and saturation
    for index in range(arguments.synthetic):
        style = "extreme" if index % 2 else "channel"
        slot = rng.randrange(8)
        tsc = rng.randrange(8)
        llr_shift = index % 4
        result = synthetic_result(rng, tsc, llr_shift, style)
        directory = os.path.join(arguments.out, "case%d" % count)
        write_case(directory, result, slot, tsc, llr_shift, count % 2,
                   "trellis_vectors.py synthetic %s seed %d" % (style, arguments.seed))
        print("case%d: synthetic %s slot %d tsc %d llr_shift %d" % (
            count, style, slot, tsc, llr_shift))
        count += 1

    with open(os.path.join(arguments.out, "count.hex"), "w") as handle:
        handle.write("%x\n" % count)
    print("wrote %d cases to %s" % (count, arguments.out))


if __name__ == "__main__":
    main()
