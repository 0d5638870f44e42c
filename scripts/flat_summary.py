#!/usr/bin/env python3
import argparse
import sys

TIMING_GROUPS = ["top_to_core", "core_to_top", "core_to_core", "all"]
VERDICTS = {"timing": "FLAT TIMING", "clock": "FLAT CLOCK"}


def session_errors(path):
    """The error lines of the session's log, which lies beside its report."""
    log = path[:-len(".rpt")] + ".log" if path.endswith(".rpt") else path + ".log"
    try:
        with open(log) as stream:
            return [f"{log}: {line}" for line in stream.read().splitlines() if line.startswith("Error")]
    except OSError:
        return [f"{log}: no log"]


def read_report(path, kind):
    """The report's lines keyed by their first word, and what is wrong with it."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        return None, [f"{path}: {error.strerror}"] + session_errors(path)
    fields = {}
    verdict = None
    for line in lines:
        if line.startswith(VERDICTS[kind] + " "):
            verdict = line.split()[-1]
            break
        words = line.split()
        if len(words) >= 2:
            fields.setdefault(words[0], []).append(words[1:])
    problems = []
    if verdict is None:
        problems.append(f"{path}: no '{VERDICTS[kind]}' line")
    elif verdict != "PASS":
        failures = [f"{path}: {' '.join(words)}" for words in fields.get("FAIL", [])]
        problems.extend(failures or [f"{path}: {VERDICTS[kind]} {verdict}"])
    for key in ("corner", "mode"):
        if key not in fields:
            problems.append(f"{path}: no {key} line")
    return fields, problems


def timing_row(fields):
    row = []
    for check in ("setup", "hold"):
        found = {words[0]: words[1] for words in fields.get(check, []) if words}
        row.extend(found.get(group, "missing") for group in TIMING_GROUPS)
    return row


def clock_row(fields):
    row = []
    for clock in ("clk", "ring_clk", "tck"):
        found = {words[0]: words[1] for words in fields.get(clock, []) if len(words) >= 2}
        row.append(f"{found.get('insertion_min', '-')} to {found.get('insertion_max', '-')}")
        row.append(found.get("skew", "-"))
    shares = {words[0]: float(words[-1]) for words in fields.get("hold_buffers", [])}
    top = [share for level, share in shares.items() if not level.startswith("u_core")]
    cores = [share for level, share in shares.items() if level.startswith("u_core")]
    row.append(f"{100 * max(top):.2f}%" if top else "-")
    row.append(f"{100 * max(cores):.2f}%" if cores else "-")
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", choices=sorted(VERDICTS), required=True)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    if args.kind == "timing":
        header = ["corner", "mode"] + [f"setup {group}" for group in TIMING_GROUPS] + \
            [f"hold {group}" for group in TIMING_GROUPS]
    else:
        header = ["corner", "mode", "clk insertion", "clk skew", "ring_clk insertion",
                  "ring_clk skew", "tck insertion", "tck skew", "hold top", "hold core"]
    rows = []
    problems = []
    for path in args.reports:
        fields, found = read_report(path, args.kind)
        problems.extend(found)
        if fields is None or "corner" not in fields or "mode" not in fields:
            continue
        body = timing_row(fields) if args.kind == "timing" else clock_row(fields)
        if "missing" in body:
            problems.append(f"{path}: no line for {header[2 + body.index('missing')]}")
        rows.append([fields["corner"][0][0], fields["mode"][0][0]] + body)

    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    for problem in problems:
        print(f"FAIL {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"{VERDICTS[args.kind]} {verdict} ({len(rows)} of {len(args.reports)} reports)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
