"""Compare the top's stage databases of two build folders as DEF text."""
import argparse
import hashlib
import os
import subprocess
import sys
import tempfile

STAGES = ["3_3_place_gp", "3_4_place_resized", "3_5_place_dp", "4_1_cts", "5_1_grt", "5_2_route"]
RESULTS = "ldpc_top/results/ihp-sg13g2/ldpc_top/base"


def write_def(openroad, odb, out):
    script = os.path.join(os.path.dirname(out), "write_def.tcl")
    with open(script, "w") as file:
        file.write(f"read_db {{{odb}}}\nwrite_def {{{out}}}\n")
    result = subprocess.run([openroad, "-exit", "-no_init", "-threads", "1", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(out):
        sys.exit(f"write_def failed on {odb}: {result.stdout[-400:]}{result.stderr[-400:]}")


def first_difference(path_a, path_b):
    with open(path_a) as file_a, open(path_b) as file_b:
        lines_a = file_a.read().splitlines()
        lines_b = file_b.read().splitlines()
    differing = sum(1 for a, b in zip(lines_a, lines_b) if a != b) + abs(len(lines_a) - len(lines_b))
    for number, (a, b) in enumerate(zip(lines_a, lines_b), 1):
        if a != b:
            return differing, number, a.strip(), b.strip()
    return differing, min(len(lines_a), len(lines_b)) + 1, "", ""


def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="build folder of the first run")
    parser.add_argument("second", help="build folder of the second run")
    parser.add_argument("--stages", nargs="+", default=STAGES)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    failed = 0
    with tempfile.TemporaryDirectory() as work:
        for stage in args.stages:
            defs = []
            for index, build in enumerate([args.first, args.second]):
                odb = os.path.join(build, RESULTS, stage + ".odb")
                if not os.path.exists(odb):
                    sys.exit(f"missing {odb}")
                defs.append(os.path.join(work, f"{index}_{stage}.def"))
                write_def(args.openroad, odb, defs[-1])
            if digest(defs[0]) == digest(defs[1]):
                print(f"same     {stage:20s} sha256 {digest(defs[0])}, {os.path.getsize(defs[0])} bytes")
                continue
            failed += 1
            count, line, a, b = first_difference(*defs)
            print(f"DIFFERS  {stage:20s} {count} lines differ in place, the first at line {line}:")
            print(f"         first:  {a[:120]}")
            print(f"         second: {b[:120]}")
    if failed:
        sys.exit(f"{failed} of {len(args.stages)} stages differ")
    print(f"all {len(args.stages)} stages the same")


if __name__ == "__main__":
    main()
