#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
MODELS = [os.path.join(ROOT, "tb", "fakeram7_256x32.sv"),
          os.path.join(ROOT, "tests", "unit", "ICGx1_ASAP7_75t_L.sv")]
RUN_SECONDS = 60

BOUNDS = [os.path.join(HERE, "sinr_bounds.sv"), os.path.join(HERE, "sinr_bridge_bound.sv")]

# Each bound must fail on a design that breaks it: (RTL variant from tests/cases/rtl_variant.py,
# run, message). The acknowledge window of the bench itself is failed by a core clock far
# slower than the specified one. No design reaches the bridge bound through the ports, so
# it is failed by the late acknowledge of the bridge's unit bench. The sequencer's old
# start rule takes the late pools of the pivots run 289 to 297 cycles after a frame,
# which breaks the frame bound first, so its runs raise Verilator's error limit to
# reach the issue and select bounds as well.
LATE_STARTS = "+test=pivots +verilator+error+limit+1000"
BAD_INPUTS = [
    ("sequencer_any_start", LATE_STARTS, "BOUND frame: frame starts"),
    ("sequencer_any_start", LATE_STARTS, "BOUND issue: candidate issued"),
    ("sequencer_any_start", LATE_STARTS, "BOUND select: lane"),
    ("numerator_large", "+test=numerics", "BOUND numerator: positive numerator"),
    ("pivot_large", "+test=workload", "BOUND pivot: reciprocal unit"),
    ("hbuffer_rest_port", "+test=workload", "read after a load with write low"),
    ("gram_entry_missed", "+test=workload", "BOUND gram: load with entries"),
    (None, "+test=workload +period_ns=12.0", "outside the acknowledge window"),
    ("regs_bridge", "", "BOUND bridge: acknowledge in the synchronizer"),
]
BRIDGE_BENCH = [os.path.join(ROOT, "tests", "unit", "ICGx1_ASAP7_75t_L.sv")] + [
    os.path.join(ROOT, "rtl", name + ".sv") for name in ("sinr_reg_bridge", "sinr_sync", "sinr_clock_gate")] + [
    os.path.join(ROOT, "tests", "unit", "regs_bridge", "regs_bridge_tb.sv"),
    os.path.join(HERE, "sinr_bridge_bound.sv")]


def bench_settings():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    return design["bench"]["plusargs"], design["clocks"][0]["period_ns"]


def build(rtl_dir, work, top="sinr_tb", files=None):
    os.makedirs(work, exist_ok=True)
    if files is None:
        files = MODELS + sorted(glob.glob(os.path.join(rtl_dir, "*.sv"))) + [os.path.join(ROOT, "tb", "sinr_tb.sv")]
        files += BOUNDS
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "3", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "--timescale", "1ns/1ps", "--top-module", top,
               "--Mdir", work, "-o", "bench"]
    command += files
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"FAIL verilator could not build the bench, see {work}/build.log")
    return os.path.join(work, "bench")


def simulate(binary, plusargs, log_path):
    command = [binary] + plusargs.split()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode() + "\ntimed out\n"
        code = -1
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + output)
    return code, output


def passed(code, output):
    lines = [line for line in output.splitlines()
             if line.strip() and not line.startswith("- ") and not line.startswith("BOUND ")]
    return code == 0 and "%Error" not in output and bool(lines) and lines[-1] == "BENCH PASS"


# GOOD DESIGN
def good_runs(binary, runs, period, work):
    totals = {"numerator": 0, "negative": 0, "pivots": 0, "extra": 0, "reads": 0, "loads": 0,
              "starts": 0, "frames": 0, "held": 0, "issues": 0, "held reciprocals": 0}
    failures = []
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        code, output = simulate(binary, f"{plusargs} +period_ns={period}", os.path.join(work, f"{name}.log"))
        good = passed(code, output)
        print(f"{name:20} {'pass' if good else 'FAIL'}")
        for line in re.findall(r"^BOUND .*$", output, re.M):
            print(f"  {line}")
        if not good:
            failures.append(name)
            for line in [line for line in output.splitlines() if "FAIL" in line or "%Error" in line][:5]:
                print(f"  {line}")
        match = re.search(r"BOUND numerator: (\d+) checked, (\d+) negative", output)
        if match:
            totals["numerator"] += int(match.group(1))
            totals["negative"] += int(match.group(2))
        match = re.search(r"BOUND pivot: (\d+) pivots up to \d+", output)
        if match:
            totals["pivots"] += int(match.group(1))
        match = re.search(r"BOUND H buffer: .*?, (\d+) loads with write low, \d+ overwritten, (\d+) reads", output)
        if match:
            totals["extra"] += int(match.group(1))
            totals["reads"] += int(match.group(2))
        match = re.search(r"BOUND gram: (\d+) loads checked", output)
        if match:
            totals["loads"] += int(match.group(1))
        match = re.search(r"BOUND bridge: (\d+) requests started", output)
        if match:
            totals["starts"] += int(match.group(1))
        match = re.search(r"BOUND frame: (\d+) starts, .*?, (\d+) held", output)
        if match:
            totals["frames"] += int(match.group(1))
            totals["held"] += int(match.group(2))
        match = re.search(r"BOUND issue: (\d+) candidates", output)
        if match:
            totals["issues"] += int(match.group(1))
        match = re.search(r"BOUND select: lane 0 (\d+) and lane 1 (\d+) updates", output)
        if match:
            totals["held reciprocals"] += int(match.group(1)) + int(match.group(2))

    # a bound that saw nothing proves nothing
    for key, count in totals.items():
        if count == 0:
            print(f"FAIL no run reached the bound's events: {key}")
            failures.append(key)
    return failures


# BAD INPUTS
def bad_runs(good_binary, period, work):
    failures = []
    outputs = {}
    for variant, plusargs, message in BAD_INPUTS:
        name = {None: "slow_core_clock", "regs_bridge": "bridge_late_acknowledge"}.get(variant, variant)
        if (variant, plusargs) in outputs:
            code, output = outputs[(variant, plusargs)]
        else:
            code, output = bad_run(good_binary, period, work, variant, plusargs, name)
            outputs[(variant, plusargs)] = code, output
        lines = [line for line in output.splitlines() if message in line]
        caught = bool(lines) and not passed(code, output)
        run = plusargs.split()[0] if plusargs else ""
        print(f"bad input {name:24} {run:16} {'failed, as it must' if caught else 'NOT CAUGHT'}")
        if lines:
            print(f"  {lines[0].strip()}")
        if not caught:
            failures.append(name)
    return failures


def bad_run(good_binary, period, work, variant, plusargs, name):
    if variant == "regs_bridge":
        binary = build(None, os.path.join(work, variant, "obj"), "regs_bridge_tb", BRIDGE_BENCH)
    elif variant:
        rtl_dir = os.path.join(work, variant, "rtl")
        subprocess.run([sys.executable, os.path.join(ROOT, "tests", "cases", "rtl_variant.py"), variant,
                        "--rtl", os.path.join(ROOT, "rtl"), "--output", rtl_dir], check=True,
                       stdout=subprocess.DEVNULL)
        binary = build(rtl_dir, os.path.join(work, variant, "obj"))
    else:
        binary = good_binary
    if variant != "regs_bridge" and "period_ns" not in plusargs:
        plusargs = f"{plusargs} +period_ns={period}"
    return simulate(binary, plusargs, os.path.join(work, f"bad_{name}.log"))


def main():
    parser = argparse.ArgumentParser(description="top-level bench with bound range checkers, and their bad inputs")
    parser.add_argument("--good-only", action="store_true", help="skip the bad inputs")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "top_bounds"))
    arguments = parser.parse_args()
    started = time.time()

    runs, period = bench_settings()
    binary = build(os.path.join(ROOT, "rtl"), os.path.join(arguments.build, "good"))
    failures = good_runs(binary, runs, period, arguments.build)
    if not arguments.good_only:
        failures += bad_runs(binary, period, arguments.build)
    print(f"top_bounds: {'PASS' if not failures else 'FAIL ' + ', '.join(failures)} in {time.time() - started:.0f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
