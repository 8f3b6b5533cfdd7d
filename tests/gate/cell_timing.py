"""Timing copies of the kit's cell models and of an SDF file, for Icarus.

Icarus rejects the cells' conditional and edge-sensitive paths and annotates
no COND entry, so each cell keeps one plain path for every input and output
that its specify block joins, and the SDF keeps the unconditional IOPATH
entries. Timing checks are dropped from both: Icarus performs none, and the
delayed_* copies of the inputs that they would drive are assigned from the
pins instead.
"""
import re
import sys


def cell_models(source, target):
    text = open(source).read()

    # keep one plain path for each input and output pair
    def plain_paths(match):
        pairs = []
        for path in re.finditer(r"\(\s*(?:posedge|negedge)?\s*(\w+)\s*=>\s*\(?\s*(\w+)", match.group(0)):
            if path.groups() not in pairs:
                pairs.append(path.groups())
        lines = [f"\t\t({start} => {end}) = (0.0, 0.0);" for start, end in pairs]
        return "\tspecify\n" + "\n".join(lines) + "\n\tendspecify"

    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", plain_paths, text, flags=re.S | re.M)

    # drive the delayed inputs from the pins
    def assign_delayed(match):
        names = [name.strip() for name in match.group(1).split(",")]
        lines = [match.group(0)]
        for name in names:
            lines.append(f"\tassign {name} = {name[len('delayed_'):]};")
        return "\n".join(lines)

    text = re.sub(r"^\s*wire\s+(delayed_[^;]*);", assign_delayed, text, flags=re.M)

    # give each flip-flop with a clear a setup and hold window
    def add_window(match):
        body = match.group(0)
        if "reg notifier;" not in body or not re.search(r"input CLK, D, RESET_B;", body):
            return body
        return body.replace("endmodule", WINDOW + "endmodule")

    text = re.sub(r"^module\b.*?^endmodule\b", add_window, text, flags=re.S | re.M)

    # resolve delays to the picosecond
    text = text.replace("`timescale 1ns/10ps", "`timescale 1ns/1ps")
    open(target, "w").write(text)
    print(f"cell_timing: cell models with plain paths in {target}")


# A change of D within the window around a rising clock edge makes the output
# unknown, as the kit's notifier does. The first stages of synchronizers are
# left out: they sample whatever D holds at the edge, so a sweep of the input
# across the edge reaches both of their resolutions.
WINDOW = """
\t// setup and hold window
\tlocalparam real SETUP = 0.15;
\tlocalparam real HOLD = 0.02;
\trealtime data_change;
\trealtime clock_edge;
\treg window_check;
\treg window_report;
\tstring name;

\tinitial begin
\t\tnotifier = 1'b0;
\t\tdata_change = -1.0e9;
\t\tclock_edge = -1.0e9;
\t\tname = $sformatf("%m");
\t\twindow_check = !$test$plusargs("no_window");
\t\twindow_report = $test$plusargs("window_report");
\t\tfor (int i = 0; i < name.len(); i++) begin
\t\t\tif (name.substr(i, i + 10) == "first_stage" || name.substr(i, i + 8) == "pin_level") begin
\t\t\t\twindow_check = 1'b0;
\t\t\tend
\t\tend
\tend

\talways @(D) begin
\t\tdata_change = $realtime;
\t\tif (window_check && RESET_B === 1'b1 && $realtime - clock_edge <= HOLD) begin
\t\t\tnotifier = !notifier;
\t\t\tif (window_report) $display("window %0.3f ns: %m D changed %0.3f ns after CLK", $realtime, $realtime - clock_edge);
\t\tend
\tend

\talways @(posedge CLK) begin
\t\tclock_edge = $realtime;
\t\tif (window_check && RESET_B === 1'b1 && $realtime - data_change < SETUP) begin
\t\t\tnotifier = !notifier;
\t\t\tif (window_report) $display("window %0.3f ns: %m D changed %0.3f ns before CLK", $realtime, $realtime - data_change);
\t\tend
\tend

"""


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced SDF")


def sdf(source, target):
    text = open(source).read()

    # drop conditional paths, timing checks and the zero interconnect
    kept = []
    position = 0
    dropped = 0
    for match in re.finditer(r"\((COND|TIMINGCHECK|INTERCONNECT)\b", text):
        if match.start() < position:
            continue
        kept.append(text[position:match.start()])
        position = closing(text, match.start())
        dropped += 1
    kept.append(text[position:])
    text = "".join(kept)

    # drop the top level's cell, which held only the interconnect
    text = re.sub(r"\(CELL\s*\(CELLTYPE \"[^\"]*\"\)\s*\(INSTANCE\)\s*\(DELAY\s*\(ABSOLUTE\s*\)\s*\)\s*\)", "", text)

    # take the larger value as the typical one, which Icarus reads
    text = re.sub(r"([-0-9.]+)::([-0-9.]+)", r"\2:\2:\2", text)

    # give the clear arcs a rise delay, which they never use
    text = re.sub(r"\(\s*\)", "(0:0:0)", text)
    open(target, "w").write(text)
    print(f"cell_timing: {dropped} conditional paths, checks and interconnects dropped, SDF in {target}")


if __name__ == "__main__":
    {"models": cell_models, "sdf": sdf}[sys.argv[1]](sys.argv[2], sys.argv[3])
