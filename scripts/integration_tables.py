import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

MODES = ("func", "shift", "capture", "bist")
CORNERS = (("slow", "slow"), ("typ", "typical"), ("fast", "fast"))
CLOCKS = ("clk", "ring_clk", "tck")

# ports, direction, clock as printed
GROUPS = (
    (("s_axis_tdata", "s_axis_tvalid", "s_axis_tlast"), "input", "``clk``"),
    (("s_axis_tready",), "output", "``clk``"),
    (("m_axis_tdata", "m_axis_tuser", "m_axis_tvalid", "m_axis_tlast"), "output", "``clk``"),
    (("m_axis_tready",), "input", "``clk``"),
    (("ring_in_data", "ring_in_mark"), "input", "``ring_clk``"),
    (("ring_out_data", "ring_out_mark"), "output", "``ring_clk``"),
    (("tms", "tdi"), "input", "``tck``"),
    (("tdo", "tdo_en"), "output", "``tck``, falling"),
    (("scan_in",), "input", "``clk``"),
    (("scan_out",), "output", "``clk``"),
)

# constant test controls and resets, which have no budget
UNBUDGETED = {"scan_mode", "scan_en", "rst_n", "ring_rst_n", "trst_n"}

# The arrival table has one figure for every mode, so the modes must agree
# to within a picosecond.
ARRIVAL_TOLERANCE_NS = 0.001


def fail(message):
    sys.exit(f"integration_tables: {message}")


def read_margins(path):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["port", "direction", "setup_ns", "hold_ns"]:
        fail(f"{path} line 1: expected the header 'port direction setup_ns hold_ns'")
    margins = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            fail(f"{path} line {number}: cannot parse '{line}'")
        name, direction, *slacks = fields
        values = []
        for text in slacks:
            if text == "none":
                values.append(None)
                continue
            try:
                values.append(float(text))
            except ValueError:
                fail(f"{path} line {number}: cannot parse '{line}'")
        if name in margins:
            fail(f"{path} line {number}: {name} is listed twice")
        margins[name] = (direction, dict(zip(("setup", "hold"), values)))
    return margins


def read_arrivals(path):
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError, TypeError):
        fail(f"{path} has no figures")
    arrivals = {}
    for clock in CLOCKS:
        for corner, _ in CORNERS:
            values = {}
            for mode in MODES:
                pattern = re.compile(rf"clock_arrival_{clock}_{mode}_{corner}_\w+_ns")
                keys = [key for key in figures if pattern.fullmatch(key)]
                if len(keys) != 1:
                    fail(f"{path} has {len(keys)} figures clock_arrival_{clock}_{mode}_{corner}_*_ns, not one")
                value = figures[keys[0]]
                if not isinstance(value, (int, float)):
                    fail(f"{path}: {keys[0]} is not a number")
                values[mode] = value
            if max(values.values()) - min(values.values()) > ARRIVAL_TOLERANCE_NS:
                fail(f"{path}: the mean arrival of {clock} at {corner} differs between modes {values}")
            arrivals[clock, corner] = values["func"]
    return arrivals


def worst(margins, group, check):
    ports, _, _ = group
    found = []
    for mode in MODES:
        for corner, _ in CORNERS:
            for port in ports:
                slack = margins[mode, corner][port][1][check]
                if slack is not None:
                    found.append((round(slack, 3), mode, port))
    if not found:
        fail(f"{', '.join(ports)}: no timed {check} path in any mode or corner")
    # adding zero turns a rounded -0.0 into 0.0
    slack = min(value for value, _, _ in found) + 0.0
    binding = [(mode, port) for value, mode, port in found if value == slack]
    port = min((ports.index(port), port) for _, port in binding)[1]
    modes = [mode for mode in MODES if any(mode == other for other, _ in binding)]
    # the modes are named only where func does not bind
    note = check
    if "func" not in modes:
        note += " in " + " and ".join(f"``{mode}``" for mode in modes)
    if len(ports) > 1:
        note = f"``{port}``, {note}"
    return f"{slack:.3f} ns ({note})"


def cell(first, text):
    lead = "   * - " if first else "     - "
    return textwrap.fill(text, width=72, initial_indent=lead, subsequent_indent="       ",
                         break_long_words=False, break_on_hyphens=False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margins", type=Path, default=Path("build/handoff/ldpc_top/work"),
                        help="folder of the hand-off's ldpc_top_MODE_CORNER.margins")
    parser.add_argument("--report", type=Path, default=Path("build/signoff/ldpc_top/report.json"),
                        help="sign-off's report of the top")
    parser.add_argument("--out", type=Path, default=Path("doc/clock_ports.inc"))
    arguments = parser.parse_args()

    margins = {}
    for mode in MODES:
        for corner, _ in CORNERS:
            margins[mode, corner] = read_margins(arguments.margins / f"ldpc_top_{mode}_{corner}.margins")
    arrivals = read_arrivals(arguments.report)

    # every port in exactly one group, in every file
    grouped = {port: (direction, ports) for ports, direction, _ in GROUPS for port in ports}
    for (mode, corner), table in margins.items():
        name = arguments.margins / f"ldpc_top_{mode}_{corner}.margins"
        for port, (direction, _) in table.items():
            if port in UNBUDGETED:
                continue
            if port not in grouped:
                fail(f"{name}: {port} is in no port group")
            if direction != grouped[port][0]:
                fail(f"{name}: {port} is an {direction}, its group's ports are {grouped[port][0]}s")
        for port, (_, ports) in grouped.items():
            if port not in table:
                fail(f"{name}: {port} of the group {', '.join(ports)} is missing")

    lines = [
        ".. generated by scripts/integration_tables.py from the hand-off's margins and sign-off's report"
        " of ldpc_top, not edited by hand",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        cell(True, "clock"),
    ]
    lines += [cell(False, title) for _, title in CORNERS]
    for clock in CLOCKS:
        lines.append(cell(True, f"``{clock}``"))
        lines += [cell(False, f"{arrivals[clock, corner]:.2f} ns") for corner, _ in CORNERS]

    lines += ["", ".. list-table::", "   :header-rows: 1", ""]
    lines += [cell(True, "ports"), cell(False, "clock"), cell(False, "later by at most"),
              cell(False, "earlier by at most")]
    for group in GROUPS:
        ports, direction, clock = group
        later, earlier = ("setup", "hold") if direction == "input" else ("hold", "setup")
        lines.append(cell(True, ", ".join(f"``{port}``" for port in ports)))
        lines.append(cell(False, clock))
        lines.append(cell(False, worst(margins, group, later)))
        lines.append(cell(False, worst(margins, group, earlier)))

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
