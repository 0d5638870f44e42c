"""Endpoint slack of the study sessions (scripts/study_timing.tcl): summary,
histogram, grouping by unit and by path class, memory reads, and the worst
path of each class for the session that reports them in full.
"""
import argparse
import collections
import math
import pathlib
import re
import sys

BIN_NS = 0.1
BINS = 20
FIRST_BIN_NS = -1.0
MAX_ROLES = {"setup", "latch_setup", "output_setup", "recovery"}
MIN_ROLES = {"hold", "latch_hold", "removal", "output_hold"}
FANOUT_ENDPOINTS = 16
CLASSES = ["memory read", "memory write and address", "datapath stage", "control fanout",
           "port", "boundary", "reset", "scan", "bist"]
BIST_UNITS = {"u_bist", "u_bist_ctrl", "u_tap"}


def fail(text):
    sys.exit(f"study_slack: {text}")


class Session:
    def __init__(self, path):
        self.path = path
        self.load = collections.defaultdict(list)
        self.endpoints = []
        self.memories = []
        self.paths = []
        self.nets = []
        self.report = collections.defaultdict(list)
        self.period = None
        counted = None
        ended = False
        if not path.is_file():
            fail(f"{path} is missing")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            words = line.split()
            kind = words[0] if words else ""
            if ended:
                fail(f"{path}:{number}: a line after the end")
            if kind == "load" and len(words) >= 3:
                self.load[words[1]].append(" ".join(words[2:]))
            elif kind == "period" and len(words) == 2:
                self.period = float(words[1])
            elif kind == "endpoint" and len(words) == 6:
                self.endpoints.append((words[1], float(words[2]), words[3], words[4], words[5]))
            elif kind == "endpoints" and len(words) == 2:
                counted = int(words[1])
            elif kind == "memory_read" and len(words) == 6:
                self.memories.append((words[1], words[2], float(words[3]), words[4], words[5]))
            elif kind == "memory_read" and len(words) == 4 and words[3] == "none":
                fail(f"{path}:{number}: no read path through {words[1]}")
            elif kind == "path" and len(words) == 5:
                self.paths.append((words[1].replace("_", " "), float(words[2]), words[3], words[4]))
            elif kind == "net" and len(words) == 3:
                self.nets.append((words[1].replace("_", " "), words[2]))
            elif kind == "report" and len(words) >= 2:
                self.report[words[1].replace("_", " ")].append(line.split(" ", 2)[2] if len(words) > 2 else "")
            elif kind == "end" and len(words) == 1:
                ended = True
            else:
                fail(f"{path}:{number}: unparsed line: {line}")
        if not ended:
            fail(f"{path}: no end line; the session did not finish")
        if counted is None or counted != len(self.endpoints):
            fail(f"{path}: {len(self.endpoints)} endpoints read, the session counted {counted}")
        for key in ("design", "corner", "mode"):
            if len(self.load[key]) != 1:
                fail(f"{path}: no single '{key}' line")
        self.design = self.load["design"][0]
        self.corner = self.load["corner"][0]
        self.mode = self.load["mode"][0]
        self.flat = len(self.load["netlist"]) > 1
        self.level = f"{self.design} flat" if self.flat else self.design
        if self.period is None:
            fail(f"{path}: no period line")
        if not self.endpoints:
            fail(f"{path}: no endpoints")
        if not self.memories:
            fail(f"{path}: no memory reads")
        roles = MAX_ROLES if self.corner == "slow" else MIN_ROLES
        for role, *_ in self.endpoints:
            if role not in roles:
                fail(f"{path}: role {role} at the {self.corner} corner")
        self.starts = collections.Counter(start for _, _, _, start, _ in self.endpoints)


def is_port(name):
    return "/" not in name


def unit(name):
    parts = re.split(r"[./]", name)
    if re.fullmatch(r"u_core\d", parts[0]) and len(parts) > 1 and parts[1].startswith("u_"):
        return f"{parts[0]}/{parts[1]}"
    if not parts[0].startswith("u_") and not is_port(name):
        return "(top)"
    return parts[0] if not is_port(name) else "(ports)"


def partition(name):
    first = re.split(r"[./]", name)[0]
    return first if re.fullmatch(r"u_core\d", first) else "top"


def own_unit(name):
    parts = re.split(r"[./]", name)
    return parts[1] if re.fullmatch(r"u_core\d", parts[0]) and len(parts) > 1 else parts[0]


def path_class(session, role, end, start):
    if role in {"recovery", "removal"}:
        return "reset"
    if re.search(r"/SC[DE]$", end) or any(re.search(r"(^|[/.])scan_", name) for name in (start, end)):
        return "scan"
    if own_unit(end) in BIST_UNITS or own_unit(start) in BIST_UNITS or re.search(r"/[AB]_BIST", end):
        return "bist"
    if re.search(r"u_macro/[AB]_DOUT", start):
        return "memory read"
    if "u_macro/" in end:
        return "memory write and address"
    if is_port(start) or is_port(end):
        return "port"
    if session.flat and partition(start) != partition(end):
        return "boundary"
    if any(re.fullmatch(r"u_core\d/[^/]+", name) for name in (start, end)):
        return "boundary"
    if session.starts[start] >= FANOUT_ENDPOINTS:
        return "control fanout"
    return "datapath stage"


def signed(value):
    return f"{value:+.3f}"


def summary_rows(sessions):
    rows = []
    for session in sessions:
        if session.corner == "slow":
            groups = [("setup", {"setup", "latch_setup", "output_setup"}), ("recovery", {"recovery"})]
        else:
            groups = [("hold", {"hold", "latch_hold", "output_hold"}), ("removal", {"removal"})]
        for label, roles in groups:
            slacks = [slack for role, slack, *_ in session.endpoints if role in roles]
            if not slacks:
                continue
            failing = [slack for slack in slacks if slack < 0]
            rows.append([session.level, session.mode, session.corner, label, signed(min(slacks)),
                         f"{sum(failing):.3f}", f"{len(failing)} of {len(slacks)}"])
    return rows


def rst_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def histogram(sessions, level):
    chosen = [session for session in sessions if session.level == level and session.corner == "slow"]
    header = ["slack at 7.692 ns"] + [session.mode for session in chosen]
    counts = []
    for session in chosen:
        bins = [0] * (BINS + 2)
        for role, slack, *_ in session.endpoints:
            index = math.floor(round((slack - FIRST_BIN_NS) / BIN_NS, 6)) + 1
            bins[min(max(index, 0), BINS + 1)] += 1
        counts.append(bins)
    rows = []
    for index in range(BINS + 2):
        if index == 0:
            label = f"below {FIRST_BIN_NS:+.1f}"
        elif index == BINS + 1:
            label = f"{FIRST_BIN_NS + BINS * BIN_NS:+.1f} and above"
        else:
            low = FIRST_BIN_NS + (index - 1) * BIN_NS
            label = f"{low:+.1f} to {low + BIN_NS:+.1f}"
        rows.append([label] + [str(bins[index]) for bins in counts])
    for shift, label in ((0.0, "failing at 7.692 ns"), (0.308, "failing at 8.0 ns"), (1.003, "failing at 8.695 ns")):
        rows.append([label] + [str(sum(1 for _, slack, *_ in session.endpoints if slack + shift < 0))
                               for session in chosen])
    return rst_table(header, rows)


def grouping(sessions, level, key):
    chosen = [session for session in sessions if session.level == level and session.corner == "slow"]
    found = collections.defaultdict(dict)
    for session in chosen:
        for role, slack, end, start, _ in session.endpoints:
            name = unit(end) if key == "unit" else path_class(session, role, end, start)
            count, worst = found[name].get(session.mode, (0, math.inf))
            found[name][session.mode] = (count + (slack < 0), min(worst, slack))
    order = CLASSES if key == "class" else sorted(found)
    rows = []
    for name in order:
        if name not in found:
            continue
        if key == "unit" and not any(count for count, _ in found[name].values()):
            continue
        rows.append([name] + [f"{found[name][session.mode][0]}, {signed(found[name][session.mode][1])}"
                              if session.mode in found[name] else "none" for session in chosen])
    return rst_table([key] + [f"{session.mode}: failing, worst" for session in chosen], rows)


def memory_table(sessions, level):
    chosen = [session for session in sessions if session.level == level and session.corner == "slow"
              and session.mode == "func"]
    if len(chosen) != 1:
        fail(f"no single slow func session of {level}")
    rows = [[f"``{name}``", macro, signed(slack), f"``{end}``"]
            for name, macro, slack, _, end in sorted(chosen[0].memories, key=lambda memory: memory[2])]
    return rst_table(["memory", "macro", "read slack, func", "capture register"], rows)


def tables(arguments):
    sessions = [Session(pathlib.Path(path)) for path in arguments.reports]
    levels = list(dict.fromkeys(session.level for session in sessions))
    out = [f".. generated by scripts/study_slack.py tables from {len(sessions)} sessions of scripts/study_timing.tcl", ""]
    out += [".. rubric:: Own sessions, worst and total slack", "", rst_table(["level", "mode", "corner", "check", "worst ns", "total ns", "failing endpoints"],
                                     summary_rows(sessions)), ""]
    for level in levels:
        if not any(session.level == level and session.corner == "slow" for session in sessions):
            continue
        out += [f".. rubric:: {level}, histogram", "", histogram(sessions, level), ""]
        out += [f".. rubric:: {level}, by path class", "", grouping(sessions, level, "class"), ""]
        out += [f".. rubric:: {level}, by unit", "", grouping(sessions, level, "unit"), ""]
        out += [f".. rubric:: {level}, memory reads", "", memory_table(sessions, level), ""]
    text = "\n".join(out)
    if arguments.out:
        pathlib.Path(arguments.out).write_text(text)
    else:
        print(text)


def worst(arguments):
    session = Session(pathlib.Path(arguments.report))
    if session.corner != "slow":
        fail(f"{arguments.report}: worst paths come from the slow corner")
    best = {}
    streams = {}
    for role, slack, end, start, _ in session.endpoints:
        name = path_class(session, role, end, start)
        if name not in best or slack < best[name][0]:
            best[name] = (slack, start, end)
        # the output stream's worst port path too, whose fix differs from the input's
        stream = next((port for port in (start, end) if is_port(port) and port.startswith("m_axis_")), None)
        if name == "port" and stream and ("m_axis" not in streams or slack < streams["m_axis"][0]):
            streams["m_axis"] = (slack, start, end)
    for name in CLASSES:
        if name in best and (not arguments.classes or name in arguments.classes):
            slack, start, end = best[name]
            print(name.replace(" ", "_"), start, end)
    if "m_axis" in streams and streams["m_axis"][1:] != best["port"][1:]:
        slack, start, end = streams["m_axis"]
        print("output_stream_port", start, end)


POWER_GROUPS = ["power", "internal_power", "switching_power", "leakage_power", "clock_power",
                "sequential_power", "combinational_power", "macro_power"]


def figures_of(path, names):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    import json
    found = json.loads(path.read_text()).get("figures", {})
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return found


def figures(arguments):
    out = [".. generated by scripts/study_slack.py figures from sign-off's report.json of each run", ""]
    timing_names = ["period_ns"] + \
        [f"setup_slack_{mode}_slow_1p08V_125C_ns" for mode in ("func", "capture", "bist")] + \
        [f"hold_slack_{mode}_fast_1p32V_m40C_ns" for mode in ("func", "capture", "bist")]
    rows = []
    for release, study in zip(arguments.release, arguments.timing):
        before = figures_of(release, timing_names)
        after = figures_of(study, timing_names)
        if abs(after["period_ns"] - arguments.period) > 1e-6:
            fail(f"{study}: period_ns is {after['period_ns']}, not {arguments.period}")
        level = pathlib.Path(study).parent.name.split(".")[0]
        for mode in ("func", "capture", "bist"):
            setup = f"setup_slack_{mode}_slow_1p08V_125C_ns"
            hold = f"hold_slack_{mode}_fast_1p32V_m40C_ns"
            rows.append([f"``{level}``", mode, signed(before[setup]), signed(after[setup]),
                         signed(before[hold]), signed(after[hold])])
    out += [".. rubric:: Sign-off, worst setup and hold", "", rst_table(["level", "mode", "setup, slow, 8.695 ns", f"setup, slow, {arguments.period} ns",
                       "hold, fast, 8.695 ns", f"hold, fast, {arguments.period} ns"], rows), ""]
    names = [f"{group}_mw" for group in POWER_GROUPS]
    core_before, top_before = (figures_of(path, names) for path in arguments.release)
    core_after, top_after = (figures_of(path, names) for path in arguments.power)
    config = pathlib.Path("signoff/ldpc_top_130.toml").read_text()
    stated = re.search(r"^macro_mw\.ldpc_core = ([\d.]+)$", config, re.M)
    if stated is None:
        fail("signoff/ldpc_top_130.toml states no macro_mw.ldpc_core")
    if abs(float(stated.group(1)) - core_after["power_mw"]) > 0.001:
        fail(f"signoff/ldpc_top_130.toml counts each core at {stated.group(1)} mW, "
             f"its run at {arguments.period} ns gives {core_after['power_mw']:.4f} mW")
    rows = []
    for group in POWER_GROUPS:
        name = f"{group}_mw"
        rows.append([group.replace("_", " "), f"{core_before[name]:.2f}", f"{core_after[name]:.2f}",
                     f"{top_before[name]:.2f}", f"{top_after[name]:.2f}"])
    out += [".. rubric:: Sign-off, power on the workload, typical corner", "", rst_table(["group, mW", "ldpc_core 8.695 ns", f"ldpc_core {arguments.period} ns",
                       "ldpc_top 8.695 ns", f"ldpc_top {arguments.period} ns"], rows), ""]
    text = "\n".join(out)
    pathlib.Path(arguments.out).write_text(text)
    print(text)


WIRE = re.compile(r"^\[INFO GRT-0240\] Net (\S+) detailed route wire length: ([\d.]+)um$")


def wires_of(path):
    lengths = {}
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    for line in path.read_text().splitlines():
        match = WIRE.match(line)
        if match:
            lengths[match.group(1).replace("\\[", "[").replace("\\]", "]")] = float(match.group(2))
        elif line.startswith(("Error", "[ERROR")):
            fail(f"{path}: {line}")
    return lengths


def paths(arguments):
    core_wires = wires_of(arguments.core_wires)
    top_wires = wires_of(arguments.top_wires)
    out = []
    for report in arguments.reports:
        session = Session(pathlib.Path(report))
        if not session.paths:
            fail(f"{report}: no paths")
        for name, slack, start, end in [(path[0], path[1], path[2], path[3]) for path in session.paths]:
            out.append(f"== {session.level}, {name}: {signed(slack)} ns, {start} to {end}")
            lengths = []
            for net_class, net in session.nets:
                if net_class != name:
                    continue
                core = re.match(r"u_core\d/(.*)$", net)
                if session.design == "ldpc_core":
                    length = core_wires.get(net)
                elif session.flat and core:
                    length = core_wires.get(core.group(1))
                else:
                    length = top_wires.get(net)
                if length is None:
                    fail(f"{report}: no wire length of {net}")
                lengths.append(f"{net} {length:.0f} um")
            out.append("wires: " + ", ".join(lengths))
            out.extend(session.report[name])
    text = "\n".join(out)
    pathlib.Path(arguments.out).write_text(text + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    table_command = commands.add_parser("tables")
    table_command.add_argument("reports", nargs="+")
    table_command.add_argument("--out")
    worst_command = commands.add_parser("worst")
    worst_command.add_argument("report")
    worst_command.add_argument("--classes", nargs="*")
    figure_command = commands.add_parser("figures")
    figure_command.add_argument("--period", type=float, required=True)
    figure_command.add_argument("--release", nargs=2, required=True)
    figure_command.add_argument("--timing", nargs=2, required=True)
    figure_command.add_argument("--power", nargs=2, required=True)
    figure_command.add_argument("--out", required=True)
    path_command = commands.add_parser("paths")
    path_command.add_argument("reports", nargs="+")
    path_command.add_argument("--core-wires", required=True)
    path_command.add_argument("--top-wires", required=True)
    path_command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"tables": tables, "worst": worst, "figures": figures, "paths": paths}[arguments.command](arguments)


if __name__ == "__main__":
    main()
