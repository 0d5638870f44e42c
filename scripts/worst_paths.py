"""Sign-off's worst setup and hold path of a level, in a few lines each.

Reads every mode and corner under build/signoff/LEVEL/timing and prints, for
setup and for hold, the path of least slack: start, end, mode, corner, slack,
and the data path's stages of largest delay. With --table, it prints instead
an RST table of the worst path of each mode, corner and check, with the
largest slew on its data path.
"""
import argparse
import pathlib
import re
import sys

STAGE = re.compile(r"^\s*(\d+)?\s+([\d.]+)?\s+([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)(?:\s+\((\S+)\))?")


def paths(report):
    for block in report.read_text().split("\nStartpoint: ")[1:]:
        start = block.split("\n", 1)[0].strip()
        end = re.search(r"^Endpoint: (.*)$", block, re.M).group(1).strip()
        group = re.search(r"^Path Group: (.*)$", block, re.M).group(1).strip()
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if slack is None:
            sys.exit(f"{report}: a path from {start} has no slack line")
        # the data path starts at the last line that names the startpoint
        lines = block.split("data arrival time")[0].split("\n")
        name = start.split()[0]
        named = [index for index, line in enumerate(lines) if f" {name}/" in line or f" {name} " in line]
        if not named:
            sys.exit(f"{report}: the path from {start} never names it")
        stages = []
        for line in lines[named[-1]:]:
            match = STAGE.match(line)
            if match and match.group(7):
                stages.append((float(match.group(4)), match.group(6), match.group(7), float(match.group(3))))
        yield float(slack.group(1)), start, end, group, stages


def table(root, level):
    rows = []
    for mode in ("func", "shift", "capture", "bist"):
        for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
            for check in ("setup", "hold"):
                report = root / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"{report} is missing")
                found = [path for path in paths(report) if path[3] != "asynchronous"]
                if not found:
                    sys.exit(f"{report}: no {check} path read")
                slack, start, end, _, stages = min(found, key=lambda path: path[0])
                if not stages:
                    sys.exit(f"{report}: the path to {end} has no data stage")
                _, pin, cell, slew = max(stages, key=lambda stage: stage[3])
                rows.append((f"``{level}``", mode, corner.split("_")[0], check, f"{slack:+.3f}",
                             f"``{start.split()[0]}``", f"``{end.split()[0]}``", f"{slew:.3f} at ``{pin}`` ({cell})"))
    header = ("level", "mode", "corner", "check", "slack ns", "from", "to", "largest data slew ns")
    print(".. list-table::\n   :header-rows: 1\n")
    for row in [header] + rows:
        print("\n".join((f"   * - {cell}" if index == 0 else f"     - {cell}") for index, cell in enumerate(row)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("timing", help="sign-off's timing folder of a level")
    parser.add_argument("--stages", type=int, default=4)
    parser.add_argument("--table", metavar="LEVEL", help="print an RST table for the level so named")
    arguments = parser.parse_args()

    root = pathlib.Path(arguments.timing)
    if arguments.table:
        table(root, arguments.table)
        return
    for check in ("setup", "hold"):
        reports = sorted(root.glob(f"*/*/{check}.rpt"))
        if not reports:
            sys.exit(f"{root}: no {check}.rpt")
        worst = None
        for report in reports:
            for path in paths(report):
                if path[3] == "asynchronous":
                    continue
                if worst is None or path[0] < worst[0][0]:
                    worst = (path, report.parent.parent.name, report.parent.name)
        if worst is None:
            sys.exit(f"{root}: no {check} path read")
        (slack, start, end, group, stages), mode, corner = worst
        print(f"{check}: {slack:+.3f} ns, mode {mode}, corner {corner}")
        print(f"  from {start}")
        print(f"  to   {end}")
        print(f"  {len(stages)} stages, {sum(stage[0] for stage in stages):.3f} ns; largest:")
        for delay, pin, cell, _ in sorted(stages, reverse=True)[:arguments.stages]:
            print(f"    {delay:.3f} ns  {pin} ({cell})")


if __name__ == "__main__":
    main()
