#!/usr/bin/env python3
# Clock interface targets of a finished run

import argparse
import json
import pathlib
import re
import statistics
import sys

from run_figures import sink_arrivals

DESIGN = "serifos_saic"
PORTS = ("clk_eq", "clk_ring")
CLOCK = "clk_eq"
CORNER = "slow_1p08V_125C"
MEAN_ARRIVAL_LIMIT_NS = 2.3
ARRIVAL_SPREAD_LIMIT_NS = 0.50
PORT_BUFFER_MASTER = "sg13g2_buf_"
# The core starts 11.3 um inside the die's edge, so the row nearest a pin lies 11 to 15 um from it
PORT_BUFFER_DISTANCE_UM = 30.0
PIN_CAPACITANCE_LIMIT_FF = 20.0
SETUP_LIMIT_NS = 0.0
HOLD_LIMIT_NS = -0.05
ECO_CORNERS = ("slow", "fast")
REROUTED_NETS_LIMIT = 400
POWER_LIMIT_MW = 23.0


PENDING = pathlib.Path("tb/pending")


class Miss(Exception):
    pass


# Keys of the project's own rows in the pending file, those without a colon
def pending_keys(path):
    keys = set()
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


# Text of one DEF section, between its header and its END line
def def_section(text, name, path):
    header = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"\nEND {name}\n", header.end()) if header else -1
    if end < 0:
        raise Miss(f"{path}: no {name} section")
    return text[header.end():end]


# Statements of a DEF section with the names given, each as its words
# Only the wanted statements are split into words, since the NETS section holds every route.
def def_statements(section, names):
    statements = {}
    for statement in section.split(";"):
        head = statement.split(maxsplit=2)
        if len(head) >= 2 and head[0] == "-" and head[1] in names:
            statements[head[1]] = statement.split()
    return statements


# The DEF point that follows PLACED or FIXED in a statement
def def_location(words, what, path):
    points = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
    if len(points) != 1 or words[points[0] + 1] != "(" or words[points[0] + 4] != ")":
        raise Miss(f"{path}: no single placement for {what}")
    return int(words[points[0] + 2]), int(words[points[0] + 3])


# The capacitance of each pin group of a port in a Liberty text, in the library's unit
def pin_capacitances(text, port, path):
    groups = list(re.finditer(rf"\bpin\s*\(\s*\"?{port}\"?\s*\)\s*\{{", text))
    if not groups:
        raise Miss(f"{path}: no pin group for {port}")
    capacitances = []
    for group in groups:
        # Keep only the group's own attributes, since nested timing or power groups have values of their own
        depth = 1
        own = []
        for position in range(group.end(), len(text)):
            character = text[position]
            depth += {"{": 1, "}": -1}.get(character, 0)
            if depth == 0:
                break
            if depth == 1 and character not in "{}":
                own.append(character)
        else:
            raise Miss(f"{path}: the pin group of {port} is not closed")
        values = re.findall(r"(?:^|[;\s])capacitance\s*:\s*([^;\s]+)\s*;", "".join(own))
        if len(values) != 1:
            raise Miss(f"{path}: {len(values)} capacitance attributes in the pin group of {port}")
        try:
            capacitances.append(float(values[0]))
        except ValueError:
            raise Miss(f"{path}: the capacitance of {port} is not a number: {values[0]}") from None
    return capacitances


def main():
    parser = argparse.ArgumentParser(description="Check a finished run against the clock interface targets.")
    parser.add_argument("run", nargs="?", default="build", help="run folder with flow/ and signoff/ (default build)")
    parser.add_argument("--flow", help="flow outputs (default RUN/flow)")
    parser.add_argument("--signoff", help=f"sign-off outputs (default RUN/signoff/{DESIGN})")
    parser.add_argument("--stage", default="eco", help="flow stage whose DEF holds the port buffers (default eco)")
    arguments = parser.parse_args()
    run = pathlib.Path(arguments.run)
    flow = pathlib.Path(arguments.flow or run / "flow")
    signoff = pathlib.Path(arguments.signoff or run / "signoff" / DESIGN)
    stage = flow / arguments.stage
    print(f"clock check: flow {flow}, stage {stage}, sign-off {signoff}")

    # Read the targets listed as open
    # A missed target listed there is reported as open, and a listed target that is met fails the check.
    pending = pending_keys(PENDING)
    results = []
    missed = set()

    def judge(ok, text, key=None):
        if key in pending:
            if not ok:
                missed.add(key)
                print(f"OPEN  {text} (pending {key})")
                return
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {text}")

    # Check the mean and spread of the register arrivals
    sta_file = signoff / "timing" / "func" / CORNER / "sta.tsv"
    try:
        arrivals = sink_arrivals(sta_file, CLOCK)
        if not arrivals:
            raise Miss(f"{sta_file}: no sink rows of {CLOCK}")
        mean = statistics.mean(arrivals)
        spread = max(arrivals) - min(arrivals)
        judge(mean <= MEAN_ARRIVAL_LIMIT_NS, f"{CLOCK} mean register insertion delay at {CORNER}: "
              f"{mean:.3f} ns, at most {MEAN_ARRIVAL_LIMIT_NS:.3f} ns ({len(arrivals):,} registers)", "clock_insertion")
        judge(spread <= ARRIVAL_SPREAD_LIMIT_NS, f"{CLOCK} register arrival spread at {CORNER}: "
              f"{spread:.3f} ns ({min(arrivals):.3f} to {max(arrivals):.3f}), at most {ARRIVAL_SPREAD_LIMIT_NS:.3f} ns",
              "clock_spread")
    except (Miss, OSError, ValueError) as error:
        judge(False, f"{CLOCK} register arrivals: {error}")

    # Check the buffer on each clock port in the ECO's DEF
    def_file = stage / f"{DESIGN}.def"
    try:
        text = def_file.read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise Miss(f"{def_file}: no UNITS DISTANCE MICRONS")
        pins = def_statements(def_section(text, "PINS", def_file), PORTS)
        nets = def_section(text, "NETS", def_file)
        components = def_section(text, "COMPONENTS", def_file)
    except (Miss, OSError) as error:
        judge(False, f"clock port buffers: {error}")
    else:
        for port in PORTS:
            try:
                if port not in pins or "NET" not in pins[port][:-1]:
                    raise Miss(f"{def_file}: no pin {port} on a net")
                net = pins[port][pins[port].index("NET") + 1]
                pin_x, pin_y = def_location(pins[port], f"pin {port}", def_file)
                words = def_statements(nets, {net}).get(net)
                if words is None:
                    raise Miss(f"{def_file}: no net {net}")

                # Read the connections ahead of the net's first attribute
                header = words[:words.index("+")] if "+" in words else words
                connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(header[2:]))
                cells = [(cell, pin) for cell, pin in connections if cell != "PIN"]
                if len(cells) != 1:
                    names = ", ".join(f"{cell}/{pin}" for cell, pin in cells) or "nothing"
                    judge(False, f"{port} drives {len(cells)} cells, exactly 1 wanted: {names}", "clock_ports")
                    continue
                cell = cells[0][0]
                component = def_statements(components, {cell}).get(cell)
                if component is None or len(component) < 3:
                    raise Miss(f"{def_file}: no component {cell}")
                master = component[2]
                judge(master.startswith(PORT_BUFFER_MASTER),
                      f"{port} drives one cell, {cell} of {master}, wanted {PORT_BUFFER_MASTER}*", "clock_ports")

                # Measure from the pin to the cell's origin
                cell_x, cell_y = def_location(component, f"component {cell}", def_file)
                distance = (abs(cell_x - pin_x) + abs(cell_y - pin_y)) / int(units.group(1))
                judge(distance <= PORT_BUFFER_DISTANCE_UM, f"{port} buffer {cell} at {distance:,.1f} um "
                      f"from its pin (Manhattan), at most {PORT_BUFFER_DISTANCE_UM:.1f} um", "clock_ports")
            except (Miss, ValueError, IndexError) as error:
                judge(False, f"{port} port buffer: {error}")

    # Check the clock pin capacitance of every slow Liberty view
    views = flow / "views"
    libraries = sorted(path for path in views.glob("*.lib") if "slow" in path.name)
    if not libraries:
        judge(False, f"clock pin capacitance: no slow Liberty view (*slow*.lib) in {views}")
    for library in libraries:
        try:
            text = re.sub(r"/\*.*?\*/", " ", library.read_text(), flags=re.S)
        except OSError as error:
            judge(False, f"clock pin capacitance: {error}")
            continue
        unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*\"?(pf|ff)\"?\s*\)", text, re.I)
        if not unit:
            judge(False, f"clock pin capacitance: {library}: no capacitive_load_unit in pF or fF")
            continue
        scale = float(unit.group(1)) * (1000.0 if unit.group(2).lower() == "pf" else 1.0)
        for port in PORTS:
            try:
                for value in pin_capacitances(text, port, library):
                    judge(value * scale <= PIN_CAPACITANCE_LIMIT_FF, f"{port} pin capacitance in {library.name}: "
                          f"{value * scale:.1f} fF, at most {PIN_CAPACITANCE_LIMIT_FF:.1f} fF", "clock_pin_load")
            except Miss as error:
                judge(False, f"{port} pin capacitance: {error}")

    # Check the slack at the start of each stage after routing, and the nets that they route again together
    # The balance stage starts on the database as routing leaves it, and the timing ECO on the balanced one.
    # flow/eco.tcl writes both logs, with a start line for each corner and a count of rerouted nets, or a line
    # that the round changed no cell, for every round that it names.
    total = 0
    parts = []
    counted = True
    for stage, name, eco_log in (("balance", "clock balance stage", flow / "balance" / "balance.log"),
                                 ("timing ECO", "timing ECO", flow / "eco" / "eco.log")):
        try:
            lines = eco_log.read_text().splitlines()
        except OSError as error:
            judge(False, f"{name} start and reroute: {error}")
            counted = False
            continue
        starts = {}
        for line in lines:
            if not line.startswith("eco start:"):
                continue
            match = re.fullmatch(r"eco start: (\w+) corner, worst setup (\S+) ns, setup TNS (\S+) ns, "
                                 r"worst hold (\S+) ns", line)
            try:
                starts.setdefault(match.group(1), []).append((float(match.group(2)), float(match.group(4))))
            except (AttributeError, ValueError):
                judge(False, f"{eco_log}: an unparsed line: {line}")
        for corner in ECO_CORNERS:
            if len(starts.get(corner, [])) != 1:
                judge(False, f"{eco_log}: {len(starts.get(corner, []))} 'eco start: {corner} corner' lines, 1 wanted")
                continue
            setup, hold = starts[corner][0]
            judge(setup >= SETUP_LIMIT_NS, f"routed setup at the {name}'s start at the {corner} corner: "
                  f"{setup:.3f} ns, at least {SETUP_LIMIT_NS:.3f} ns", "routed_slack")
            judge(hold >= HOLD_LIMIT_NS, f"routed hold at the {name}'s start at the {corner} corner: "
                  f"{hold:.3f} ns, at least {HOLD_LIMIT_NS:.3f} ns", "routed_slack")

        rounds = {}
        idle = set()
        seen = set()
        for line in lines:
            named = re.match(r"eco:? round (\d+)\b", line)
            if named:
                seen.add(int(named.group(1)))
            rerouted = re.fullmatch(r"eco: round (\d+), (\d+) diodes, (\d+) wires stripped, (\d+) nets to route again",
                                    line)
            if rerouted:
                rounds.setdefault(int(rerouted.group(1)), []).append(int(rerouted.group(4)))
            elif re.fullmatch(r"eco: round \d+ changed no cell", line):
                idle.add(int(named.group(1)))
            elif "nets to route again" in line and not re.fullmatch(r"eco: round \d+, \d+ nets to route again", line):
                judge(False, f"{eco_log}: an unparsed line: {line}")
        unsettled = sorted(number for number in seen | {1}
                           if len(rounds.get(number, [])) + (number in idle) != 1)
        if unsettled:
            judge(False, f"{eco_log}: no single count of rerouted nets or 'changed no cell' line for round "
                  + ", ".join(map(str, unsettled)))
            counted = False
        elif not any(line.startswith("eco end:") for line in lines):
            judge(False, f"{eco_log}: no 'eco end' line, so the {name} did not finish")
            counted = False
        else:
            total += sum(counts[0] for counts in rounds.values())
            parts.append(f"{stage} " + (", ".join(f"round {number} {rounds[number][0]:,}" for number in sorted(rounds))
                                        or "no round routed"))
    # A count that could not be made has failed above, and leaves its pending row undecided
    undecided = set() if counted else {"eco_reroute"}
    if counted:
        judge(total <= REROUTED_NETS_LIMIT, f"nets routed again after routing: {total:,} ({'; '.join(parts)}), "
              f"at most {REROUTED_NETS_LIMIT:,}", "eco_reroute")

    # Check the power on the workload, which the sign-off command reports without a limit
    report_file = signoff / "report.json"
    try:
        figures = json.loads(report_file.read_text())["figures"]
        if "power_mw" not in figures:
            raise Miss(f"{report_file}: no power_mw figure")
        power = float(figures["power_mw"])
        judge(power <= POWER_LIMIT_MW, f"power on the workload: {power:.2f} mW, at most {POWER_LIMIT_MW:.1f} mW", "power")
    except (OSError, ValueError, KeyError, TypeError, Miss) as error:
        judge(False, f"power on the workload: {error}")

    # Fail a pending row whose target was met
    for key in sorted(pending & {"clock_insertion", "clock_spread", "clock_ports", "clock_pin_load", "routed_slack",
                                 "eco_reroute", "power"} - missed - undecided):
        judge(False, f"{PENDING}: row {key} is listed, but its target is met")

    failed = results.count(False)
    print(f"clock check: {results.count(True)} passed, {len(missed)} open, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
