#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_MODELS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CORE_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
FAILURE = re.compile(r"Assertion failed|%Error|%Fatal|BENCH FAIL")


def expand(patterns, base):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(base, pattern)))
        if not found:
            sys.exit(f"error: {pattern} matches no file")
        files += found
    return files


def memory_models(macros):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("error: PDK_ROOT is not set")
    directory = os.path.join(pdk, SRAM_MODELS)
    files = [os.path.join(directory, name) for name in CORE_MODELS]
    # the benches place memory faults through these models, which wrap the kit's cores
    if any(macro.startswith("RM_") for macro in macros):
        files.append(os.path.join(ROOT, "tb/sram_fault_models.sv"))
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"error: memory model {path} is missing")
    return files


def copy_with_patch(patch, out):
    # the patch is applied to a copy of the RTL, never to the checkout
    source = os.path.join(out, "source")
    shutil.rmtree(source, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(source, "rtl"))
    with open(patch) as stream:
        result = subprocess.run(["patch", "-p1", "-d", source], stdin=stream,
                                capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        sys.exit(f"error: {patch} does not apply\n{result.stderr}")
    return source


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="designs/NAME.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", help="RTL patch, applied to a copy")
    parser.add_argument("--only", help="one plusargs entry, such as +test=bist")
    parser.add_argument("--period", default="8.695")
    parser.add_argument("--timeout", type=float, default=8.0,
                        help="factor on the bench's own seconds")
    arguments = parser.parse_args()

    with open(arguments.design) as stream:
        design = json.load(stream)
    bench = design["bench"]
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    rtl_base = ROOT
    if arguments.patch:
        rtl_base = copy_with_patch(os.path.abspath(arguments.patch), out)
    rtl = expand(design["files"], rtl_base)
    tb = expand(bench["files"], ROOT)
    includes = sorted({os.path.dirname(path) for path in rtl + tb})
    model = os.path.join(ROOT, "scripts/models/sg13g2_slgcp_1.v")

    # build
    objects = os.path.join(out, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-DFUNCTIONAL",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", objects, "-o", "bench",
               "-j", "2", "--build-jobs", "2", "-O1"]
    command += ["-I" + path for path in includes]
    command += memory_models(design.get("macros", [])) + [model] + rtl + tb
    log = os.path.join(out, "build.log")
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        built = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print(f"FAIL build of {bench['top']} (see {log})")
        return 1

    # runs
    failures = 0
    limit = bench.get("seconds", 40) * arguments.timeout
    tests = bench["plusargs"]
    if arguments.only:
        tests = [test for test in tests if test == arguments.only]
        if not tests:
            sys.exit(f"error: {arguments.only} is not a plusargs entry of {arguments.design}")
    for test in tests:
        name = test.lstrip("+").replace("=", "_")
        log = os.path.join(out, f"run_{name}.log")
        run = [os.path.join(objects, "bench"), test, f"+period_ns={arguments.period}"]
        try:
            with open(log, "w") as stream:
                result = subprocess.run(run, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=limit)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
        with open(log, errors="replace") as stream:
            lines = stream.read().splitlines()
        problems = [line for line in lines if FAILURE.search(line)]
        passed = [line for line in lines if line.strip() == "BENCH PASS"]
        if code == 0 and not problems and passed:
            print(f"pass {bench['top']} {test}")
            continue
        failures += 1
        reason = f"exit {code}" if code != 0 else "no BENCH PASS"
        if problems:
            reason = problems[0].strip()
        print(f"FAIL {bench['top']} {test}: {reason}")

    print(f"{bench['top']}: {len(tests) - failures} of {len(tests)} runs pass with assertions")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
