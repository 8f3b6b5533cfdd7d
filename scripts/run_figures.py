#!/usr/bin/env python3
"""Print a sign-off run's figures as reStructuredText tables for a run record.

Reads report.json and timing/MODE/CORNER/sta.tsv of one sign-off output folder
(default build/signoff/serifos_saic) and prints the verdict, the worst setup and
hold slack of each mode and corner with its path, the clock arrival at the
registers of each clock and corner, the IR drop and the power figures. A missing
file, check or row stops it with an error."""
import json
import pathlib
import statistics
import sys

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


# Clock arrivals in ns at the registers of one clock, from the sink rows of a sign-off sta.tsv
def sink_arrivals(sta_file, clock):
    arrivals = []
    for line in pathlib.Path(sta_file).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "sink":
            continue
        if len(fields) != 4:
            raise ValueError(f"{sta_file}: a sink row of {len(fields)} fields: {line}")
        if fields[1] == clock:
            try:
                arrivals.append(float(fields[3]))
            except ValueError:
                raise ValueError(f"{sta_file}: a sink row without an arrival: {line}") from None
    return arrivals


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    line = lambda r: "  ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(r) for r in rows] + [rule])


def main():
    folder = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/serifos_saic")
    report = json.loads((folder / "report.json").read_text())
    print("Verdict:", report["verdict"])
    print()

    items = {item["name"]: item for item in report["checks"]["slack"]["items"]}
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                item = items[f"{kind}/{mode}/{corner}"]
                slack, _, path = item["text"].partition(" (at least 0), ")
                rows.append([mode, corner, kind, slack, path.replace("$", "\\$")])
    print(table(["Mode", "Corner", "Check", "Slack", "Worst path"], rows))
    print()

    rows = []
    for clock in ("clk_eq", "clk_ring"):
        for corner in CORNERS:
            arrivals = sink_arrivals(folder / "timing" / "func" / corner / "sta.tsv", clock)
            if not arrivals:
                sys.exit(f"run_figures: no sink rows for {clock} at {corner}")
            rows.append([clock, corner, f"{statistics.mean(arrivals):.3f}", f"{min(arrivals):.3f}",
                         f"{max(arrivals):.3f}", f"{len(arrivals):,}"])
    print(table(["Clock", "Corner", "Mean", "Earliest", "Latest", "Registers"], rows))
    print()

    rows = [[item["name"], item["text"]] for item in report["checks"]["ir"]["items"]]
    print(table(["IR item", "Result"], rows))
    print()

    figures = report["figures"]
    names = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns",
             "workload_energy_nj", "cell_area_um2", "wire_length_um", "setup_slack_ns", "hold_slack_ns")
    print(table(["Figure", "Value"], [[name, f"{figures[name]:.6g}"] for name in names]))


if __name__ == "__main__":
    main()
