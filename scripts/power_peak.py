#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CORE_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
WINDOW = re.compile(r"POWER WINDOW (start|end) ([0-9.]+) ns(?:, ([0-9]+) cycles)?")
BENCH_FAILURE = re.compile(r"Assertion failed|%Error|%Fatal|BENCH FAIL")


def fail(message):
    print(f"power_peak: {message}", file=sys.stderr)
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")


def simulate(arguments):
    with open(arguments.design) as stream:
        design = json.load(stream)
    bench = design["bench"]
    if arguments.plusargs not in bench["plusargs"]:
        fail(f"{arguments.plusargs} is not a run of the bench in {arguments.design}")
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    objects = os.path.join(out, "obj")
    program = os.path.join(objects, "bench")

    # bench and dump module, built once for both windows
    if not os.path.isfile(program):
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            fail("PDK_ROOT is not set")
        models = [os.path.join(pdk, SRAM_MODELS, name) for name in CORE_MODELS]
        models += [os.path.join(pdk, SRAM_MODELS, macro + ".v")
                   for macro in design["macros"] if macro.startswith("RM_")]
        models.append(os.path.join(ROOT, "scripts/models/sg13g2_slgcp_1.v"))
        rtl = []
        for pattern in design["files"]:
            found = sorted(glob.glob(os.path.join(ROOT, pattern)))
            if not found:
                fail(f"{pattern} matches no file")
            rtl += found
        tb = [os.path.join(ROOT, path) for path in bench["files"]]
        tb.append(os.path.join(ROOT, "tb/power_dump.sv"))
        for path in models + tb:
            need_file(path)
        includes = sorted({os.path.dirname(path) for path in rtl + tb})
        command = ["verilator", "--binary", "--timing", "-DFUNCTIONAL", "--trace",
                   "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "-Wno-MULTITOP", "--x-initial", "unique", "--x-assign", "unique",
                   "--Mdir", objects, "-o", "bench", "-j", str(arguments.jobs),
                   "--build-jobs", str(arguments.jobs), "-O1"]
        command += ["-I" + path for path in includes] + models + rtl + tb
        log = os.path.join(out, "build.log")
        with open(log, "w") as stream:
            stream.write(" ".join(command) + "\n")
            built = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
        if built.returncode != 0 or not os.path.isfile(program):
            fail(f"the bench does not build (see {log})")

    # one bench run, dumping its window
    vcd = os.path.abspath(arguments.vcd)
    if os.path.exists(vcd):
        os.remove(vcd)
    log = os.path.splitext(vcd)[0] + ".log"
    run = [program, arguments.plusargs, f"+power_vcd={vcd}", f"+power_window={arguments.window}",
           f"+period_ns={design['clocks'][0]['period_ns']}"]
    with open(log, "w") as stream:
        stream.write(" ".join(run) + "\n")
        stream.flush()
        try:
            result = subprocess.run(run, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            fail(f"{arguments.plusargs} timed out after {arguments.timeout} s (see {log})")
    with open(log, errors="replace") as stream:
        lines = stream.read().splitlines()
    problems = [line for line in lines if BENCH_FAILURE.search(line)]
    if result.returncode != 0 or problems or "BENCH PASS" not in lines:
        fail(f"{arguments.plusargs} does not pass: {problems[0] if problems else 'no BENCH PASS'} (see {log})")
    window = {}
    for line in lines:
        found = WINDOW.search(line)
        if found:
            window[found.group(1) + "_ns"] = float(found.group(2))
            if found.group(3):
                window["cycles"] = int(found.group(3))
    if "start_ns" not in window or "end_ns" not in window or not os.path.isfile(vcd):
        fail(f"{arguments.plusargs} never opened or closed the {arguments.window} window (see {log})")
    window.update({"window": arguments.window, "plusargs": arguments.plusargs})
    with open(os.path.splitext(vcd)[0] + ".window.json", "w") as stream:
        json.dump(window, stream, indent=1)
    print(f"{arguments.window}: {arguments.plusargs} passes, window {window['start_ns']:.1f} to "
          f"{window['end_ns']:.1f} ns, {window['cycles']} cycles")


def normal(name):
    # the netlist keeps hierarchy with / and flattened levels with .
    return name.replace("\\", "").replace("/", ".")


def read_header(stream):
    scopes = []
    variables = []
    tokens = []
    scale = None
    for line in stream:
        tokens += line.split()
        if "$enddefinitions" in tokens:
            break
        while "$end" in tokens:
            end = tokens.index("$end")
            statement = tokens[:end]
            tokens = tokens[end + 1:]
            if not statement:
                continue
            if statement[0] == "$timescale":
                found = re.fullmatch(r"(1|10|100)\s*(s|ms|us|ns|ps|fs)", "".join(statement[1:]))
                if not found:
                    fail(f"unknown VCD timescale {' '.join(statement[1:])}")
                unit = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[found.group(2)]
                scale = int(found.group(1)) * unit
            elif statement[0] == "$scope":
                scopes.append(statement[2])
            elif statement[0] == "$upscope":
                scopes.pop()
            elif statement[0] == "$var":
                width = int(statement[2])
                code = statement[3]
                name = statement[4]
                bits = statement[5] if len(statement) > 5 else ""
                variables.append((list(scopes), name, bits, width, code))
    else:
        fail("the VCD has no $enddefinitions")
    if scale is None:
        fail("the VCD has no $timescale")
    return variables, scale


def bit_names(name, bits, width):
    # (offset from the least significant bit, names to look up in turn)
    found = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", bits)
    if found:
        high = int(found.group(1))
        low = int(found.group(2)) if found.group(2) is not None else high
    else:
        high, low = width - 1, 0
    step = 1 if high >= low else -1
    element = re.fullmatch(r"(.*)\[(\d+)\]", name)
    result = []
    for offset in range(width):
        index = low + offset * step
        names = [f"{name}[{index}]"] if found or width > 1 else [name]
        if found and width == 1:
            names.append(name)

        # synthesis flattens an unpacked array into one vector with element 0
        # in the low bits, named base[0][bit] or base[bit]
        if element and low == 0 and step == 1:
            base, number = element.group(1), int(element.group(2))
            flat = number * width + offset
            names += [f"{base}[0][{flat}]", f"{base}[{flat}]"]
        result.append((offset, names))
    return result


STATE = str.maketrans("xXzZuU", "000000")


def format_code(number):
    characters = []
    while True:
        characters.append(chr(33 + number % 94))
        number //= 94
        if number == 0:
            return "".join(characters)


def convert(arguments):
    for path in (arguments.vcd, arguments.map):
        need_file(path)
    window = None
    if arguments.window:
        need_file(arguments.window)
        with open(arguments.window) as stream:
            window = json.load(stream)

    # netlist names: key -> pins, and the register outputs among them
    pins_of = {}
    instance_pins_of = {}
    registers = set()
    macro_pins = set()
    highest = {}
    with open(arguments.map) as stream:
        for line in stream:
            kind, key, pin = line.rstrip("\n").split("\t")
            key = normal(key)
            if kind == "instance":
                instance_pins_of.setdefault(key, []).append(pin)
            else:
                pins_of.setdefault(key, []).append(pin)
            bit = re.fullmatch(r"(.*)\[(\d+)\]", key)
            if bit:
                highest[bit.group(1)] = max(highest.get(bit.group(1), -1), int(bit.group(2)))
            if kind == "register":
                registers.add(pin)
            elif kind == "memory":
                macro_pins.add(pin)

    prefix = [part for part in arguments.prefix.split(".") if part]
    found_pins = {}
    mapping = {}
    names = []
    with open(arguments.vcd, errors="replace") as stream:
        variables, scale = read_header(stream)
        for scopes, name, bits, width, code in variables:
            if scopes[:len(prefix)] != prefix:
                continue
            path = ".".join(scopes[len(prefix):] + [name])

            # a vector with more bits in the netlist than in the RTL was
            # re-encoded by synthesis (a state machine) and is left out
            if width > 1 and not re.fullmatch(r".*\[\d+\]", name) and highest.get(normal(path), -1) >= width:
                continue
            for offset, candidates in bit_names(path, bits, width):
                pins = []
                for table in (pins_of, instance_pins_of):
                    for candidate in candidates:
                        pins = table.get(normal(candidate), [])
                        if pins:
                            break
                    if pins:
                        break
                for pin in pins:
                    if pin in found_pins:
                        continue
                    new_code = format_code(len(names))
                    names.append(pin)
                    found_pins[pin] = new_code
                    mapping.setdefault(code, {}).setdefault(offset, []).append(new_code)
        if not names:
            fail(f"no signal under {arguments.prefix} matches a netlist name")

        # value changes of the mapped bits inside the window, in picoseconds
        start = round(window["start_ns"] * 1000) if window else None
        end = round(window["end_ns"] * 1000) if window else None
        masks = {code: sum(1 << offset for offset in bits) for code, bits in mapping.items()}
        values = {code: 0 for code in mapping}
        known = {code: False for code in mapping}
        with open(arguments.out, "w") as output:
            output.write("$timescale 1ps $end\n$scope module power $end\n")
            for pin, new_code in found_pins.items():
                output.write(f"$var wire 1 {new_code} {pin} $end\n")
            output.write("$upscope $end\n$enddefinitions $end\n")
            time = None
            pending = []
            for line in stream:
                first = line[:1]
                if first == "$" or first == "\n" or not first:
                    if line.startswith("$dumpoff"):
                        break
                    continue
                if first == "#":
                    now = round(int(line[1:]) * scale)
                    if time is None and start is not None and abs(now - start) > 1000 * arguments.tolerance_ns:
                        fail(f"the VCD starts at {now} ps, the window at {start} ps")
                    if end is not None and now > end:
                        break
                    if pending:
                        output.write(f"#{time}\n" + "".join(pending))
                        pending = []
                    time = now
                    continue
                if first in "bB":
                    value, code = line[1:].split()
                else:
                    value, code = first, line[1:].strip()
                bits = mapping.get(code)
                if bits is None:
                    continue
                number = int(value.translate(STATE), 2)
                if known[code]:
                    changed = (number ^ values[code]) & masks[code]
                else:
                    changed = masks[code]
                    known[code] = True
                values[code] = number
                while changed:
                    lowest = changed & -changed
                    offset = lowest.bit_length() - 1
                    changed ^= lowest
                    level = "1" if number >> offset & 1 else "0"
                    for new_code in bits[offset]:
                        pending.append(level + new_code + "\n")
            if time is None:
                fail("the VCD has no value changes")
            if pending:
                output.write(f"#{time}\n" + "".join(pending))
            output.write(f"#{time if end is None else end}\n")
    missing = [code for code, state in known.items() if not state]
    if missing:
        fail(f"{len(missing)} mapped signals have no value in the VCD")

    annotated_registers = len(registers & found_pins.keys())
    annotated_macro = len(macro_pins & found_pins.keys())
    print(f"{os.path.basename(arguments.out)}: {len(names)} pins named from the simulation, "
          f"{annotated_registers} of {len(registers)} register outputs, "
          f"{annotated_macro} of {len(macro_pins)} memory pins")


def read_report(path):
    need_file(path)
    with open(path) as stream:
        # report_power escapes the brackets of instance names, which JSON does not allow
        text = re.sub(r'\\([^"\\/bfnrtu])', r"\1", stream.read())
    try:
        return json.loads(text)
    except json.JSONDecodeError as error:
        fail(f"{path} cannot be read: {error}")


GROUPS = [("memories", "Macro"), ("clock", "Clock"), ("registers", "Sequential"),
          ("logic", "Combinational")]


def group_power(path):
    report = read_report(path)
    row = {}
    for label, group in GROUPS + [("pads", "Pad"), ("total", "Total")]:
        if group not in report or "total" not in report[group]:
            fail(f"{path} has no {group} power")
        row[label] = 1e3 * report[group]["total"]
    for part in ("internal", "switching", "leakage"):
        if part not in report["Total"]:
            fail(f"{path} has no total {part} power")
        row[part] = 1e3 * report["Total"][part]
    return row


def compare(arguments):
    figures = {}
    for activity, path in (("workload", arguments.workload), ("bist", arguments.bist)):
        row = group_power(path)
        blocks_path = path[:-len(".json")] + ".blocks.json"
        if os.path.isfile(blocks_path):
            blocks = {entry["name"]: 1e3 * entry["total"] for entry in read_report(blocks_path)}
            row["blocks"] = blocks
            row["outside_blocks"] = row["total"] - sum(blocks.values())
        figures[activity] = row

    columns = ["total"] + [label for label, _ in GROUPS] + ["leakage"]
    print("power in mW at the typical corner")
    print(f"{'activity':10}" + "".join(f"{column:>11}" for column in columns))
    for activity, row in figures.items():
        print(f"{activity:10}" + "".join(f"{row[column]:11.2f}" for column in columns))
    for activity, row in figures.items():
        if "blocks" in row:
            parts = [f"{name} {value:.2f}" for name, value in sorted(row["blocks"].items())]
            print(f"{activity}: " + ", ".join(parts) + f", top level {row['outside_blocks']:.2f}")

    peak = max(figures, key=lambda activity: figures[activity]["total"])
    other = "bist" if peak == "workload" else "workload"
    ratio = figures[peak]["total"] / figures[other]["total"]
    print(f"peak: {peak}, {figures[peak]['total']:.2f} mW, {ratio:.3f} times the {other}")
    if arguments.out:
        with open(arguments.out, "w") as stream:
            json.dump({"peak": peak, "ratio": ratio, "power_mw": figures}, stream, indent=1)


def table(arguments):
    columns = ["total"] + [label for label, _ in GROUPS] + ["internal", "switching", "leakage"]
    print("power in mW at the typical corner")
    print(f"{'activity':12}" + "".join(f"{column:>11}" for column in columns))
    for entry in arguments.reports:
        label, _, path = entry.partition("=")
        if not path:
            fail(f"{entry} is not LABEL=REPORT")
        row = group_power(path)
        print(f"{label:12}" + "".join(f"{row[column]:11.2f}" for column in columns))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("simulate", help="bench run with a VCD of its power window")
    command.add_argument("--design", required=True)
    command.add_argument("--plusargs", required=True, help="the bench run, such as +test=workload")
    command.add_argument("--window", required=True, choices=["workload", "bist"])
    command.add_argument("--vcd", required=True)
    command.add_argument("--out", required=True, help="folder of the built bench")
    command.add_argument("--jobs", type=int, default=3)
    command.add_argument("--timeout", type=float, default=1800)

    command = commands.add_parser("convert", help="RTL VCD to a VCD of netlist pins")
    command.add_argument("--vcd", required=True)
    command.add_argument("--window", help="window.json of the run; without it, the whole VCD")
    command.add_argument("--map", required=True, help="names written by power_peak.tcl")
    command.add_argument("--prefix", required=True, help="RTL scope of the netlist's top")
    command.add_argument("--out", required=True)
    command.add_argument("--tolerance-ns", type=float, default=10.0)

    command = commands.add_parser("compare", help="the two activities side by side")
    command.add_argument("--workload", required=True, help="report_power JSON of the workload")
    command.add_argument("--bist", required=True, help="report_power JSON of BIST")
    command.add_argument("--out")

    command = commands.add_parser("table", help="several reports side by side")
    command.add_argument("reports", nargs="+", help="LABEL=report_power JSON")

    arguments = parser.parse_args()
    {"simulate": simulate, "convert": convert, "compare": compare, "table": table}[arguments.command](arguments)


if __name__ == "__main__":
    main()
