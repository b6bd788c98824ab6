#!/usr/bin/env python3
# Scan shift simulation of the netlist in Icarus

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

CHAINS = 12
PATTERN_BITS = 32
# Shift this many cycles past the longest chain, so the whole pattern and some zeros come out
MARGIN_CYCLES = 16


def say(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    print("SCAN SHIFT RESULT: FAIL", flush=True)
    sys.exit(1)


def main():
    root = Path(__file__).resolve().parent.parent
    build = os.environ.get("BUILD_DIR", "build")
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", default=f"{build}/final/fec_decoder.v", help="netlist with stitched chains")
    parser.add_argument("--log", default=f"{build}/place/place.log",
                        help="flow log with the chain lengths from scan stitching")
    parser.add_argument("--work", default=os.environ.get("SCAN_SHIFT_DIR", f"{build}/scan_shift"),
                        help="work folder, relative to the repository (default $BUILD_DIR/scan_shift)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for the simulation")
    arguments = parser.parse_args()
    os.chdir(root)

    # Check the tools
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    if not version or not re.search(r"version 13\.", version[0]):
        fail(f"Icarus Verilog 13 is needed, found: {version[0] if version else 'nothing'}")
    say(version[0])

    # Find the inputs
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    cell_dir = Path(pdk_root) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    cell_files = [cell_dir / "primitives.v", cell_dir / "sky130_fd_sc_hd.v"]
    bench_files = [Path("tb/scan_shift_tb.sv"), Path("tb/sram_macro_models.sv")]
    netlist = Path(arguments.netlist)
    log = Path(arguments.log)
    for path in cell_files + bench_files + [netlist, log]:
        if not path.is_file():
            fail(f"{path} is missing")
    say(f"netlist {netlist}, {netlist.stat().st_size / 1e6:.1f} MB")

    # Read the chain lengths that scan stitching reported
    expected = {}
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"^Chain\s+(\d+):\s+(\d+) flops, (\d+) lockup latches", line)
        if match:
            expected[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if sorted(expected) != list(range(CHAINS)):
        fail(f"{log} reports chains {sorted(expected)}, expected 0 to {CHAINS - 1}")
    say(f"{log} reports {sum(length for length, _ in expected.values())} flops and "
        f"{sum(latches for _, latches in expected.values())} lockup latches in {CHAINS} chains")

    # Check that the netlist has scan ports and scan flops
    text = netlist.read_text(errors="replace")
    if not re.search(r"module\s+fec_decoder\b", text):
        fail(f"{netlist} has no module fec_decoder")
    scan_flops = len(re.findall(r"\bsky130_fd_sc_hd__s(?:e)?df\w+\s", text))
    if scan_flops == 0:
        fail(f"{netlist} has no scan flops")
    set_flops = len(re.findall(r"\bsky130_fd_sc_hd__sdfs\w+\s", text))
    unreset_flops = len(re.findall(r"\bsky130_fd_sc_hd__s(?:e)?dfx\w+\s", text))
    say(f"{scan_flops} scan flops in the netlist, {set_flops} that set and {unreset_flops} without reset")

    # Compile with the kit's functional cell models
    # UNIT_DELAY gives every flop 1 ns from clock to Q. The clock buffers have no
    # delay, and a flop behind more of them would otherwise take its
    # neighbour's new value in the same shift.
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    simulation = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
               "-o", str(simulation)]
    command += [str(path) for path in bench_files] + [str(netlist)]
    for path in cell_files:
        command += ["-l", str(path)]
    say("compiling " + " ".join(command))
    began = time.time()
    if simulation.exists():
        simulation.unlink()
    compiled = subprocess.run(command, capture_output=True, text=True)
    messages = (compiled.stdout + compiled.stderr).splitlines()
    (work / "compile.log").write_text("\n".join(messages) + "\n")
    for line in messages[:20]:
        print(f"  | {line}")
    if compiled.returncode != 0 or not simulation.is_file():
        fail(f"compilation failed, see {work}/compile.log")
    say(f"compiled in {time.time() - began:.1f} s")

    # Shift long enough for the longest chain and the whole pattern
    longest = max(length for length, _ in expected.values())
    cycles = longest + PATTERN_BITS + 1 + MARGIN_CYCLES
    plusargs = [f"+cycles={cycles}", f"+progress={max(50, cycles // 10)}"]
    say("running vvp -n " + " ".join([str(simulation)] + plusargs))
    began = time.time()
    lines = []
    with subprocess.Popen(["vvp", "-n", str(simulation)] + plusargs, stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, text=True) as process:
        timer = threading.Timer(arguments.timeout, process.kill)
        timer.start()
        for line in process.stdout:
            line = line.rstrip("\n")
            lines.append(line)
            print(f"  | {line}", flush=True)
        status = process.wait()
        timer.cancel()
    elapsed = time.time() - began
    (work / "scan_shift.log").write_text("\n".join(lines) + "\n")
    say(f"simulation of {cycles} shift cycles took {elapsed:.1f} s, log in {work}/scan_shift.log")

    # Judge the run
    if elapsed >= arguments.timeout:
        fail(f"simulation stopped after {arguments.timeout} s")
    if status != 0:
        fail(f"vvp exited with status {status}")
    if "SCAN DONE" not in lines:
        fail("the bench did not finish")
    measured = {}
    for line in lines:
        match = re.match(r"^SCAN CHAIN (\d+) LENGTH (\S+) UNKNOWN (\d+) ONES (\d+) RESULT (PASS|FAIL)$", line)
        if match:
            measured[int(match.group(1))] = match.groups()[1:]
    if sorted(measured) != list(range(CHAINS)):
        fail(f"the bench reported chains {sorted(measured)}, expected 0 to {CHAINS - 1}")

    # Take each chain's last flop from scan_out before the first shift
    # The bench counts what comes out after each rising edge, which leaves out the
    # reset value that the last flop shows before the clock starts.
    tails = None
    for line in lines:
        match = re.search(r"resets released with scan_clk stopped, scan_out ([01xz]+)$", line)
        if match:
            tails = match.group(1)[::-1]
    if tails is None or len(tails) != CHAINS:
        fail("the bench did not report scan_out before the first shift")

    failures = 0
    print(f"  {'chain':>5} {'reported':>8} {'latches':>7} {'shifted':>7} {'unknown':>7} {'ones':>5} {'tail':>4}  result")
    for chain in range(CHAINS):
        length, latches = expected[chain]
        shifted, unknown, ones, result = measured[chain]
        passed = result == "PASS" and shifted == str(length)
        failures += 0 if passed else 1
        print(f"  {chain:>5} {length:>8} {latches:>7} {shifted:>7} {unknown:>7} {ones:>5} {tails[chain]:>4}  "
              f"{'PASS' if passed else 'FAIL'}")

    # Check every flop's reset value, one for each flop of the netlist
    ones = sum(int(values[2]) for values in measured.values()) + tails.count("1")
    unknown = sum(int(values[1]) for values in measured.values()) + tails.count("x") + tails.count("z")
    shifted = sum(int(values[0]) for values in measured.values() if values[0].isdigit())
    say(f"{shifted} flops shifted for {scan_flops} scan flops in the netlist")
    say(f"ahead of the patterns came {ones} ones for {set_flops} flops that set, "
        f"and {unknown} unknowns for {unreset_flops} flops without reset")
    if shifted != scan_flops:
        say("the chain lengths do not add up to the scan flops of the netlist")
        failures += 1
    if ones != set_flops or unknown != unreset_flops:
        say("a flop's reset value did not come out as its reset pin says")
        failures += 1
    if failures:
        fail(f"{failures} checks failed")
    print("SCAN SHIFT RESULT: PASS", flush=True)


if __name__ == "__main__":
    main()
