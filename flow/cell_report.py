import collections
import os
import sys

from flowdb import open_design

stage = sys.argv[1]
design = open_design(f"{stage}.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

counts = collections.Counter()
vts = collections.Counter()
area = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    size = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        kind = "macro"
    elif master.getName().startswith("TAPCELL"):
        kind = "tap"
    elif master.isSequential():
        kind = "flop"
    else:
        kind = "logic"
    counts[kind] += 1
    area[kind] += size
    if kind in ("flop", "logic"):
        vts[master.getName().rpartition("_")[2]] += 1

core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
cells = counts["flop"] + counts["logic"]
lines = [
    f"stage {stage}",
    f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, {core_area:.0f} um2",
    f"cells {cells} (flops {counts['flop']}, logic {counts['logic']}), taps {counts['tap']}, macros {counts['macro']}",
    f"cell area {area['flop'] + area['logic']:.0f} um2, tap area {area['tap']:.0f} um2, macro area {area['macro']:.0f} um2",
    f"utilization {100 * sum(area.values()) / core_area:.1f} %",
    f"utilization outside macros {100 * (area['flop'] + area['logic'] + area['tap']) / (core_area - area['macro']):.1f} %",
    "vt " + ", ".join(f"{vt} {count} ({100 * count / cells:.1f} %)" for vt, count in sorted(vts.items())),
]
report = os.path.join(os.environ["OUT_DIR"], "reports", f"{stage}_cells.txt")
os.makedirs(os.path.dirname(report), exist_ok=True)
with open(report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
