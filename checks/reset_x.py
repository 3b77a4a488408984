#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_cells

parser = argparse.ArgumentParser(description="four-state reset check of the hme_top RTL in Icarus")
parser.add_argument("--rtl", default="rtl", help="folder that holds the RTL, for a changed copy")
parser.add_argument("--out", default="build/checks/reset_x")
parser.add_argument("--timeout", type=int, default=300)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

with open("designs/hme_top.json") as handle:
    design = json.load(handle)
sources = [os.path.join(args.rtl, os.path.relpath(file, "rtl")) for file in design["files"]]
macro_libs = [f"{kit_cells.LIBERTY_DIR}/{name}.lib" for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")]
macro_models = ["tb/hme_fault_plusarg.sv"] + [f"tb/macros/{name}.v" for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")]


def run(step, command, timeout):
    log = os.path.join(args.out, f"{step}.log")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"RESET X FAIL: {step} ran past {timeout} s")
        sys.exit(1)
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        print(f"RESET X FAIL: {step} exited with {result.returncode}, see {log}")
        sys.exit(1)
    return result.stdout


# elaboration
# Icarus 13 can't elaborate a variable select into a multi-dimensional packed
# array, which the distributor, hash pipeline and line buffer use. The RTL is
# therefore read by the synthesis front end and written out as plain Verilog
# before any optimization. Its if statements become multiplexers, which pass
# an unknown condition on as X where RTL would take the else branch.
elaborated = os.path.join(args.out, "hme_top_elaborated.v")
kit_seq = next(file for file in kit_cells.liberty_files() if "_SEQ_RVT_" in file)
commands = [f"read_liberty -lib {kit_seq}"]
commands += [f"read_liberty -lib {lib}" for lib in macro_libs]
commands.append("read_slang --keep-hierarchy --top hme_top " + " ".join(sources))
commands += ["hierarchy -check -top hme_top", "proc", "simplemap t:$bwmux", "memory_collect", "opt_clean", f"write_verilog -noattr {elaborated}"]
run("elaborate", ["yosys", "-p", "; ".join(commands)], args.timeout)

# cells and simulation
cells = os.path.join(args.out, "kit_cells.v")
kit_cells.write_models(cells, kit_cells.read_cells(kit_cells.liberty_files()))
simulation = os.path.join(args.out, "reset_x.vvp")
run("compile", ["iverilog", "-g2012", "-s", "reset_x_tb", "-o", simulation,
                *macro_models, cells, elaborated, "checks/reset_x_tb.sv"], args.timeout)
output = run("simulate", ["vvp", "-n", simulation], args.timeout)

print(output.rstrip())
verdicts = [line for line in output.splitlines() if line.startswith("RESET X ")]
if not verdicts:
    print("RESET X FAIL: the simulation ended without a verdict")
    sys.exit(1)
if len(verdicts) > 1 or not verdicts[0].startswith("RESET X PASS"):
    sys.exit(1)
