#!/usr/bin/env python3
# Four-state reset check of the RTL in Icarus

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

# Icarus 13 rejects packed arrays as parameters, and a variable index on the
# outer dimension of a packed array together with a second index. The copies
# that are simulated spell these out flat or unrolled, with the same bits.
# Each rule must match exactly once, so a change in the RTL stops the run.
ICARUS_REWRITES = [
    ("rtl/peeling_engine.sv",
     "  function automatic logic [7:0][SLOTS-1:0] slot_masks();\n"
     "    logic [7:0][SLOTS-1:0] masks;\n"
     "    for (int b = 0; b < 8; b++) begin\n"
     "      for (int i = 0; i < SLOTS; i++) begin\n"
     "        masks[b][i] = 1'(i >> b);",
     "  function automatic logic [8*SLOTS-1:0] slot_masks();\n"
     "    logic [8*SLOTS-1:0] masks;\n"
     "    for (int b = 0; b < 8; b++) begin\n"
     "      for (int i = 0; i < SLOTS; i++) begin\n"
     "        masks[b*SLOTS+i] = 1'(i >> b);"),
    ("rtl/peeling_engine.sv",
     "  function automatic logic [6:0][SOURCES-1:0] source_masks();\n"
     "    logic [6:0][SOURCES-1:0] masks;\n"
     "    for (int b = 0; b < 7; b++) begin\n"
     "      for (int i = 0; i < SOURCES; i++) begin\n"
     "        masks[b][i] = 1'(i >> b);",
     "  function automatic logic [7*SOURCES-1:0] source_masks();\n"
     "    logic [7*SOURCES-1:0] masks;\n"
     "    for (int b = 0; b < 7; b++) begin\n"
     "      for (int i = 0; i < SOURCES; i++) begin\n"
     "        masks[b*SOURCES+i] = 1'(i >> b);"),
    ("rtl/peeling_engine.sv",
     "  localparam logic [7:0][SLOTS-1:0] SLOT_MASKS = slot_masks();\n"
     "  localparam logic [6:0][SOURCES-1:0] SOURCE_MASKS = source_masks();",
     "  localparam logic [8*SLOTS-1:0] SLOT_MASKS = slot_masks();\n"
     "  localparam logic [7*SOURCES-1:0] SOURCE_MASKS = source_masks();"),
    ("rtl/peeling_engine.sv",
     "      index[b] = |(onehot & SLOT_MASKS[b]);",
     "      index[b] = |(onehot & SLOT_MASKS[b*SLOTS +: SLOTS]);"),
    ("rtl/peeling_engine.sv",
     "      index[b] = |(onehot & SOURCE_MASKS[b]);",
     "      index[b] = |(onehot & SOURCE_MASKS[b*SOURCES +: SOURCES]);"),
    ("rtl/peeling_engine.sv",
     "    for (int b = 0; b < 5; b++) begin\n"
     "      commit_length[b] = use_plane[b][pop_source];\n"
     "    end",
     "".join(f"    commit_length[{b}] = use_plane[{b}][pop_source];\n" for b in range(5)).rstrip("\n")),
]

# Lines that the bench prints once each section has run
SECTIONS = [
    (r"^xcheck: [\d.]+ ns: (rx|core|host|ring) reset released$", 4),
    (r"^xcheck: [\d.]+ ns: (rx|core|host|ring) outputs checked from here$", 4),
    (r"^xcheck: [\d.]+ ns: core_stop_ack after \d+ core cycles", 2),
    (r"^xcheck: [\d.]+ ns: (rx|core|host|ring) reset pulsed for \d+ cycles$", 4),
    (r"^xcheck: cycles rx \d+, core \d+, host \d+, ring \d+$", 1),
    (r"^xcheck: \d+ resets alone, \d+ stop acknowledges, \d+ unknown outputs$", 1),
]


def say(message):
    print(f"xcheck: {message}", flush=True)


def fail(message):
    say(f"FAIL: {message}")
    print("XCHECK RESULT: FAIL", flush=True)
    sys.exit(1)


def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Four-state run of the RTL in Icarus Verilog")
    parser.add_argument("--work", default=os.environ.get("XCHECK_DIR", "build/xcheck"),
                        help="work folder, relative to the repository (default build/xcheck)")
    parser.add_argument("--case", default="tests/cases/workload", help="case folder whose rx.hex is played")
    parser.add_argument("--block-wait", type=int, default=90000,
                        help="core cycles to wait for the first decoded block")
    parser.add_argument("--need-blocks", type=int, default=1, help="blocks that must reach m_axis")
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed for the simulation")
    parser.add_argument("plusargs", nargs="*", help="more plusargs for the bench, such as +sram_idle_x")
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

    # Find the kit's cell models
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    cell_dir = Path(pdk_root) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    cell_files = [cell_dir / "primitives.v", cell_dir / "sky130_fd_sc_hd.v"]
    for path in cell_files:
        if not path.is_file():
            fail(f"kit cell model {path} is missing")

    # Read the design's files
    design = json.loads(Path("design.json").read_text())
    if design.get("top") != "fec_decoder":
        fail("design.json does not name fec_decoder as top")
    bench_files = [Path("tb/xcheck_tb.sv"), Path("tb/sram_macro_models.sv")]
    for path in [Path(name) for name in design["files"]] + bench_files:
        if not path.is_file():
            fail(f"{path} is missing")
    case_stream = Path(arguments.case) / "rx.hex"
    if not case_stream.is_file():
        fail(f"{case_stream} is missing")

    # Copy the RTL, with the Icarus rewrites
    work = Path(arguments.work)
    rtl_copy = work / "rtl"
    if rtl_copy.exists():
        shutil.rmtree(rtl_copy)
    rtl_copy.mkdir(parents=True)
    sources = {name: Path(name).read_text() for name in design["files"]}
    for name, old, new in ICARUS_REWRITES:
        if name not in sources:
            fail(f"rewrite for {name}, which design.json does not list")
        count = sources[name].count(old)
        if count != 1:
            first_line = old.strip().splitlines()[0]
            fail(f"{name} holds '{first_line}' {count} times, expected once; review the Icarus rewrites")
        sources[name] = sources[name].replace(old, new)
    say(f"{len(ICARUS_REWRITES)} Icarus rewrites applied to the simulated copy of rtl/peeling_engine.sv")
    copies = []
    for name in design["files"]:
        copy = rtl_copy / Path(name).name
        copy.write_text(sources[name])
        copies.append(str(copy))

    # Compile, with the kit's model of the clock gate cell
    # The kit's cell file needs UNIT_DELAY defined even where no cell in use reads it.
    simulation = work / "xcheck.vvp"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-DUNIT_DELAY=#1",
               "-s", "xcheck_tb", "-o", str(simulation)]
    command += [str(path) for path in bench_files] + copies
    for path in cell_files:
        command += ["-l", str(path)]
    say("compiling " + " ".join(command))
    began = time.time()
    compiled = subprocess.run(command, capture_output=True, text=True)
    messages = (compiled.stdout + compiled.stderr).splitlines()
    (work / "compile.log").write_text("\n".join(messages) + "\n")
    sensitivity = [line for line in messages if "constant selects in always_* processes" in line]
    others = [line for line in messages if line not in sensitivity]
    for line in others:
        print(f"  | {line}")
    if sensitivity:
        say(f"{len(sensitivity)} notes that an always_* block is sensitive to a whole vector (see {work}/compile.log)")
    if compiled.returncode != 0 or not simulation.is_file() or any(re.search(r"\berror\b", line) for line in others):
        fail("compilation failed")
    say(f"compiled in {time.time() - began:.1f} s")

    # Simulate
    plusargs = [f"+case={arguments.case}", f"+block_wait={arguments.block_wait}",
                f"+need_blocks={arguments.need_blocks}"] + arguments.plusargs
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
            if "$readmemh" not in line:
                print(f"  | {line}", flush=True)
        status = process.wait()
        timer.cancel()
    elapsed = time.time() - began
    (work / "xcheck.log").write_text("\n".join(lines) + "\n")
    say(f"simulation took {elapsed:.1f} s, log in {work}/xcheck.log")

    # Judge the run
    if elapsed >= arguments.timeout:
        fail(f"simulation stopped after {arguments.timeout} s")
    if status != 0:
        fail(f"vvp exited with status {status}")
    for pattern, needed in SECTIONS:
        found = sum(1 for line in lines if re.search(pattern, line))
        if found < needed:
            fail(f"expected {needed} lines matching '{pattern}', found {found}")
    failures = [line for line in lines if line.startswith("FAIL") or "XCHECK FAIL" in line]
    if failures:
        fail(f"{len(failures)} failure lines, the first: {failures[0]}")
    verdicts = [line for line in lines if line.startswith("XCHECK ")]
    if not verdicts or verdicts[-1] != "XCHECK PASS":
        fail("the bench did not end with XCHECK PASS")
    print("XCHECK RESULT: PASS", flush=True)


if __name__ == "__main__":
    main()
