#!/usr/bin/env python3
# Reset sweep and stop-restart regression on the RTL and the final netlist

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

RTL_RUNS = ["regress_reset", "regress_stop"]
NETLIST_RUNS = ["regress_stop_gate", "regress_reset_gate"]
CASE_FILES = ["info.hex", "rx.hex", "events.hex", "expect.hex"]
GENERATOR = "model/make_regress.py"


def say(message):
    print(f"regress: {message}", flush=True)


class Result:
    def __init__(self, name, target):
        self.name = name
        self.target = target
        self.verdict = "FAIL"
        self.reason = ""
        self.seconds = 0.0
        self.simulated_us = 0.0
        self.sweeps = []


def check_cases(root, names):
    """Every case folder holds its files, and each file names its generator."""
    missing = []
    for name in names:
        for file in CASE_FILES:
            path = root / name / file
            if not path.is_file():
                missing.append(f"{path} is missing")
            elif GENERATOR not in path.open().readline():
                missing.append(f"{path} was not written by {GENERATOR}")
    return missing


def build_rtl(root, work, threads):
    design = json.loads((root / "design.json").read_text())
    files = ["tb/regress_cells.sv", "tb/sram_macro_models.sv", *design["files"], "tb/regress_tb.sv"]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "--top-module", "regress_tb",
               "-Mdir", str(work / "obj"), "-o", "regress", *files]
    return command, work / "obj" / "regress"


def build_netlist(root, work, netlist):
    cell_dir = Path(os.environ.get("PDK_ROOT", "/missing")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    cells = [cell_dir / "primitives.v", cell_dir / "sky130_fd_sc_hd.v"]
    program = work / "regress.vvp"
    # UNIT_DELAY gives every flop 1 ns from clock to Q, as in the scan shift run
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "regress_tb", "-o", str(program),
               "tb/regress_tb.sv", "tb/sram_macro_models.sv", str(netlist)]
    for path in cells:
        command += ["-l", str(path)]
    return command, program, cells


def compile_step(command, log, root):
    say("compiling: " + " ".join(command))
    began = time.time()
    done = subprocess.run(command, cwd=root, capture_output=True, text=True)
    log.write_text(done.stdout + done.stderr)
    say(f"compiled in {time.time() - began:.0f} s, log {log}")
    return done.returncode == 0


def simulate(command, result, log, root, timeout):
    """Run one scenario, print its progress, and judge its last lines."""
    say(f"{result.target} {result.name}: " + " ".join(command))
    began = time.time()
    lines = []
    with subprocess.Popen(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as process:
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        with open(log, "w") as handle:
            for line in process.stdout:
                handle.write(line)
                handle.flush()
                lines.append(line.rstrip("\n"))
                if line.startswith(("SWEEP", "REGRESS", "ERROR", "stopping")) or "phase:" in line:
                    print(f"  {result.target} {result.name} | {line.rstrip()}", flush=True)
        status = process.wait()
        timer.cancel()
    result.seconds = time.time() - began
    for line in lines:
        match = re.match(r"^SWEEP (.+?): (\d+) points, (\d+) errors, RESULT (PASS|FAIL)$", line)
        if match:
            result.sweeps.append(match.groups())
        match = re.search(r"^\[([\d.]+) us\]", line)
        if match:
            result.simulated_us = float(match.group(1))
    passed = [line for line in lines if line.startswith("REGRESS PASS")]
    failed = [line for line in lines if line.startswith("REGRESS FAIL")]
    if result.seconds >= timeout:
        result.reason = f"timed out after {timeout} s"
    elif failed:
        result.reason = failed[-1]
    elif not passed:
        result.reason = f"no verdict from the testbench (exit status {status})"
    elif status != 0:
        result.reason = f"exit status {status}"
    elif any(line.startswith("ERROR") for line in lines):
        result.reason = "errors before a pass verdict"
    else:
        result.verdict = "PASS"
    say(f"{result.target} {result.name}: {result.verdict} in {result.seconds:.0f} s wall, "
        f"{result.simulated_us / 1000.0:.2f} ms simulated {result.reason}")


def main():
    root = Path(__file__).resolve().parent.parent
    build = os.environ.get("BUILD_DIR", "build")
    parser = argparse.ArgumentParser(description="reset sweep and stop-restart regression")
    parser.add_argument("--netlist", default=f"{build}/final/fec_decoder.v", help="final netlist")
    parser.add_argument("--work", default=f"{build}/regress", help="work folder")
    parser.add_argument("--only", choices=["rtl", "netlist"], help="run one target only")
    parser.add_argument("--runs", nargs="*", help="scenarios to run, of " + " ".join(RTL_RUNS + NETLIST_RUNS))
    parser.add_argument("--cases", default="tests/cases", help="case folders, relative to the repository")
    parser.add_argument("--plusargs", nargs="*", default=[], help="extra plusargs, for failure checks")
    parser.add_argument("--rtl-timeout", type=int, default=900, help="seconds for each RTL scenario")
    parser.add_argument("--netlist-timeout", type=int, default=5400, help="seconds for each netlist scenario")
    parser.add_argument("--threads", type=int, default=3, help="compile threads, and scenarios at once")
    arguments = parser.parse_args()
    os.chdir(root)
    work = (root / arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    rtl_runs = [] if arguments.only == "netlist" else [r for r in RTL_RUNS if not arguments.runs or r in arguments.runs]
    netlist_runs = [] if arguments.only == "rtl" else [r for r in NETLIST_RUNS
                                                       if not arguments.runs or r in arguments.runs]
    results = [Result(name, "rtl") for name in rtl_runs] + [Result(name, "netlist") for name in netlist_runs]
    if not results:
        say("FAIL: no scenario selected")
        sys.exit(1)
    plusargs = [f"+{p.lstrip('+')}" for p in arguments.plusargs]

    # Check the tools and the inputs
    problems = []
    tools = (["verilator"] if rtl_runs else []) + (["iverilog", "vvp"] if netlist_runs else [])
    problems += [f"{tool} is not installed" for tool in tools if shutil.which(tool) is None]
    problems += check_cases(root / arguments.cases, rtl_runs + netlist_runs)
    netlist = Path(arguments.netlist)
    if netlist_runs:
        if not netlist.is_file():
            problems.append(f"netlist {netlist} is missing")
        version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout if shutil.which("iverilog") else ""
        if not re.search(r"version 13\.", version):
            problems.append("Icarus Verilog 13 is needed")
    if problems:
        for problem in problems:
            say(f"FAIL: {problem}")
        print("REGRESSION RESULT: FAIL", flush=True)
        sys.exit(1)

    # Build both simulations at once
    jobs = []
    if rtl_runs:
        command, rtl_program = build_rtl(root, work / "rtl", max(1, arguments.threads - (1 if netlist_runs else 0)))
        (work / "rtl").mkdir(exist_ok=True)
        jobs.append(("rtl", command, work / "rtl" / "build.log"))
    if netlist_runs:
        (work / "netlist").mkdir(exist_ok=True)
        command, netlist_program, cells = build_netlist(root, work / "netlist", netlist.resolve())
        missing = [str(path) for path in cells if not path.is_file()]
        if missing:
            say(f"FAIL: kit cell models {' '.join(missing)} are missing")
            print("REGRESSION RESULT: FAIL", flush=True)
            sys.exit(1)
        count = len(re.findall(r"^\s*sky130_fd_sc_hd__", netlist.read_text(errors="replace"), re.M))
        say(f"netlist {netlist}, {netlist.stat().st_size / 1e6:.1f} MB, {count} kit cell instances")
        jobs.append(("netlist", command, work / "netlist" / "compile.log"))
    built = {}
    threads = [threading.Thread(target=lambda t=t, c=c, l=l: built.__setitem__(t, compile_step(c, l, root)))
               for t, c, l in jobs]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    for result in results:
        if not built.get(result.target):
            result.reason = f"the {result.target} simulation did not build"

    # Run the scenarios, at most threads at once
    pending = []
    for result in results:
        if result.reason:
            continue
        if result.target == "rtl":
            command = [str(rtl_program), f"+test={result.name}", f"+cases={arguments.cases}", *plusargs]
            timeout = arguments.rtl_timeout
        else:
            command = ["vvp", "-n", str(netlist_program), f"+test={result.name}", f"+cases={arguments.cases}", *plusargs]
            timeout = arguments.netlist_timeout
        log = work / result.target / f"{result.name}.log"
        pending.append(threading.Thread(target=simulate, args=(command, result, log, root, timeout)))
    running = []
    while pending or running:
        running = [thread for thread in running if thread.is_alive()]
        while pending and len(running) < arguments.threads:
            running.append(pending.pop(0))
            running[-1].start()
        time.sleep(1)

    # Summary
    print()
    print(f"  {'target':<8} {'scenario':<20} {'result':<6} {'wall (s)':>8} {'sim (ms)':>8}")
    for result in results:
        print(f"  {result.target:<8} {result.name:<20} {result.verdict:<6} {result.seconds:>8.0f} "
              f"{result.simulated_us / 1000.0:>8.2f}  {result.reason}")
        for name, points, errors, verdict in result.sweeps:
            print(f"  {'':<8}   {name:<30} {verdict:<6} {points:>4} points {errors:>3} errors")
    failed = [result for result in results if result.verdict != "PASS"]
    print(f"REGRESSION RESULT: {'FAIL' if failed else 'PASS'}", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
