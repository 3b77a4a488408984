import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Setup and hold of the top and its four slice copies, timed flat.")
parser.add_argument("--views", default="build/checks-layout/views",
                    help="folder with hme_top.v, hme_slice.v and their .spef, written from the final databases")
parser.add_argument("--synth", action="store_true",
                    help="time the synthesized netlists instead, without parasitics and with ideal clocks")
parser.add_argument("--slice-spef", help="slice parasitics in place of the one in --views")
parser.add_argument("--slice-paths", help="instances that take the slice parasitics, in place of every slice copy")
parser.add_argument("--extra-sdc", help="Tcl sourced after the constraints")
parser.add_argument("--modes", nargs="+", default=["func", "mbist", "shift"])
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--out", default="build/checks-layout/flat_timing")
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
args = parser.parse_args()

SLICE_COPIES = 4
FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "cells")

if args.synth:
    inputs = {"FLAT_TOP_NETLIST": "build/hme_top/synth.v", "FLAT_SLICE_NETLIST": "build/hme_slice/synth.v",
              "FLAT_PARASITICS": "none"}
else:
    inputs = {"FLAT_TOP_NETLIST": os.path.join(args.views, "hme_top.v"),
              "FLAT_SLICE_NETLIST": os.path.join(args.views, "hme_slice.v"),
              "FLAT_TOP_SPEF": os.path.join(args.views, "hme_top.spef"),
              "FLAT_SLICE_SPEF": args.slice_spef or os.path.join(args.views, "hme_slice.spef"),
              "FLAT_PARASITICS": "spef"}
if args.slice_paths:
    inputs["FLAT_SLICE_PATHS"] = args.slice_paths
if args.extra_sdc:
    inputs["FLAT_EXTRA_SDC"] = args.extra_sdc


def run_session(mode, corner):
    folder = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        os.remove(os.path.join(folder, name))
    env = dict(os.environ, SIGNOFF_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=folder, **inputs)
    command = ["sta", "-no_splash", "-threads", "1", "-exit", "checks/flat_timing.tcl"]
    with open(os.path.join(folder, "log.txt"), "w") as log:
        try:
            code = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    return folder, code


def read_summary(folder):
    figures = {}
    path = os.path.join(folder, "summary.txt")
    if os.path.exists(path):
        for line in open(path):
            key, _, value = line.strip().partition(" ")
            figures[key] = value
    return figures


def worst_endpoints(folder, kind, count=2):
    rows = []
    path = os.path.join(folder, f"{kind}_end.txt")
    if os.path.exists(path):
        for line in open(path):
            match = re.match(r"(\S+) .*\s(-?[\d.]+) \((MET|VIOLATED)\)\s*$", line)
            if match:
                rows.append((float(match.group(2)), match.group(1)))
    return sorted(rows)[:count]


def log_tail(folder, lines=8):
    path = os.path.join(folder, "log.txt")
    return open(path).read().splitlines()[-lines:] if os.path.exists(path) else ["no log"]


sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    results = list(pool.map(lambda session: run_session(*session), sessions))

if args.synth:
    print("flat timing of the synthesized netlists, without parasitics, ideal clocks")
else:
    print(f"flat timing from {args.views}, extracted parasitics, propagated clocks")
problems = []
rows = []
for (mode, corner), (folder, code) in zip(sessions, results):
    name = f"{mode} {corner}"
    figures = read_summary(folder)
    if code != 0 or not all(key in figures for key in FIGURES):
        problems.append(f"{name}: session failed ({code})")
        for line in log_tail(folder):
            print(f"  {name} | {line}")
        continue

    copies = int(figures["slice_copies"].split()[0])
    if copies != SLICE_COPIES:
        problems.append(f"{name}: {copies} slice copies in the netlist, {SLICE_COPIES} expected")
    if not args.synth:
        for key in ("unannotated_drivers", "partially_unannotated_drivers"):
            if key not in figures:
                problems.append(f"{name}: no {key.replace('_', ' ')} in the summary")
            elif int(figures[key]):
                problems.append(f"{name}: {figures[key]} {key.replace('_', ' ')} (annotation.txt, unannotated_loaded.txt)")

    slacks = {key: float(figures[key]) for key in FIGURES[:4]}
    for kind in ("setup", "hold"):
        wns = slacks[f"{kind}_wns"]
        if not math.isfinite(wns) or abs(wns) > 1e6:
            problems.append(f"{name}: no constrained {kind} path")
        elif wns < 0:
            problems.append(f"{name}: {kind} slack {wns:.1f} ps, total {slacks[f'{kind}_tns']:.1f} ps")
    rows.append((mode, corner, slacks, int(figures["cells"]), folder))

if rows:
    print(f"{rows[0][3]} cells, slack in ps")
    print(f"{'mode':8}{'corner':8}{'setup WNS':>12}{'setup TNS':>14}{'hold WNS':>12}{'hold TNS':>14}")
    for mode, corner, slacks, _, _ in rows:
        print(f"{mode:8}{corner:8}{slacks['setup_wns']:12.1f}{slacks['setup_tns']:14.1f}"
              f"{slacks['hold_wns']:12.1f}{slacks['hold_tns']:14.1f}")
    for mode, corner, _, _, folder in rows:
        for kind in ("setup", "hold"):
            for slack, endpoint in worst_endpoints(folder, kind):
                print(f"  {mode} {corner} {kind:5} {slack:10.1f}  {endpoint}")
    print(f"paths in {args.out}/MODE_CORNER/")

for problem in problems:
    print(f"FAIL  {problem}")
print(f"flat timing: {'FAIL' if problems else 'PASS'}")
sys.exit(1 if problems else 0)
