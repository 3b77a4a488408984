# register clock arrivals by branch, from the tables of r32_clock_arrivals.tcl
#   RESULT_DIR=folder python3 runs/scripts/r32_clock_arrivals.py BASE_TAG OTHER_TAG
import csv
import os
import math
import re
import statistics
import sys
from collections import defaultdict

RESULTS = os.environ["RESULT_DIR"]
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
# setRC.tcl, kohm/um and fF/um, via kohm
LAYER_R = {"M1": 0.0704175, "M2": 0.0462311, "M3": 0.0363251, "M4": 0.0203083,
           "M5": 0.0193005, "M6": 0.0118619, "M7": 0.0125311}
LAYER_C = {"M2": 0.184542, "M3": 0.153955, "M4": 0.189434, "M5": 0.171593,
           "M6": 0.176146, "M7": 0.147030}
VIA_R = {"M1": 0.0172, "M2": 0.0172, "M3": 0.0172, "M4": 0.0118, "M5": 0.0118,
         "M6": 0.0082, "M7": 0.0082}
MODEL_R = LAYER_R["M5"]
MODEL_C = LAYER_C["M5"]


def clean(name):
    return name.replace("\\", "")


def read_tsv(path):
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def follows(master, port):
    if master.startswith("ICG"):
        return port == "CLK"
    return re.match(r"^(BUF|INV|HB|CKINV)", master) is not None


def gate_group(cell):
    if "u_clock_root.g_slice" in cell:
        return "slice gates (boundaries)"
    if "u_clock_root.u_hash_gate" in cell:
        return "clk_hash"
    if "u_clock_root.u_query_gate" in cell:
        return "clk_query"
    if "u_clock_root.u_axil_gate" in cell:
        return "axil_clk"
    if "g_beat" in cell:
        return "beat gates"
    return "other hash gates"


class Tree:
    def __init__(self, tag):
        self.tag = tag
        self.pins = {}
        self.net_driver = {}
        self.cell_input = {}
        self.net_loads = defaultdict(list)
        self.sinks = []
        for row in read_tsv("%s/%s.pins.tsv" % (RESULTS, tag)):
            pin = clean(row["pin"])
            net = clean(row["net"])
            cell, port = pin.rsplit("/", 1)
            arrival = float(row["arrival"]) if row["arrival"] != "nan" else math.nan
            slew = float(row["slew"]) if row["slew"] not in ("nan", "") else math.nan
            self.pins[pin] = {"net": net, "master": row["master"], "arrival": arrival,
                              "slew": slew, "cell": cell}
            if row["role"] == "driver":
                self.net_driver[net] = pin
            else:
                self.net_loads[net].append(pin)
                if follows(row["master"], port):
                    self.cell_input[cell] = pin
                elif re.match(r"^(SDF|DFF|hme_slice|fakeregfile)", row["master"]):
                    self.sinks.append(pin)

    def path(self, pin):
        """pins from the sink up to the clock port: (load, driver) pairs"""
        steps = []
        while True:
            net = self.pins[pin]["net"]
            driver = self.net_driver.get(net)
            steps.append((pin, driver))
            if driver is None:
                return steps
            cell = self.pins[driver]["cell"]
            pin = self.cell_input.get(cell)
            if pin is None:
                return steps

    def group(self, pin):
        """the r31 grouping: a balancing chain leaf, else the nearest gate above"""
        master = self.pins[pin]["master"]
        if master.startswith("hme_slice"):
            return "slice clock pins"
        if master.startswith("fakeregfile"):
            return "line buffer clock pins"
        steps = self.path(pin)
        leaf_driver = steps[0][1]
        if leaf_driver is not None and self.pins[leaf_driver]["cell"].startswith("clock_balance"):
            return "balancing chains"
        for load, driver in steps:
            if driver is not None and self.pins[driver]["master"].startswith("ICG"):
                return gate_group(self.pins[driver]["cell"])
        return "ungated clk"

    def gate(self, pin):
        for load, driver in self.path(pin):
            if driver is not None and self.pins[driver]["master"].startswith("ICG"):
                return gate_group(self.pins[driver]["cell"])
        return "ungated clk"

    def split(self, pin):
        """wire and cell delay along the path"""
        wire = 0.0
        cell = 0.0
        for load, driver in self.path(pin):
            driver_arrival = self.pins[driver]["arrival"] if driver else 0.0
            wire += self.pins[load]["arrival"] - driver_arrival
            if driver:
                cell_name = self.pins[driver]["cell"]
                if cell_name in self.cell_input:
                    cell += driver_arrival - self.pins[self.cell_input[cell_name]]["arrival"]
                else:
                    cell += driver_arrival
        return wire, cell


def stats(values):
    if not values:
        return math.nan, math.nan
    if len(values) == 1:
        return values[0], 0.0
    return statistics.mean(values), statistics.pstdev(values)


def arrivals(base, others):
    groups = defaultdict(list)
    for pin in base.sinks:
        groups[base.group(pin)].append(pin)
    order = ["beat gates", "ungated clk", "balancing chains", "slice gates (boundaries)",
             "clk_hash", "clk_query", "other hash gates", "axil_clk", "slice clock pins",
             "line buffer clock pins"]
    print("\n## register clock arrivals at SS (late, derated), base %s" % base.tag)
    header = "%-26s %6s %8s" % ("group", "pins", base.tag[:8])
    for other in others:
        header += " | %-22s" % (other.tag + " - base")
    print(header)
    for group in order + sorted(set(groups) - set(order)):
        pins = groups.get(group, [])
        if not pins:
            continue
        line = "%-26s %6d %8.1f" % (group, len(pins), stats([base.pins[p]["arrival"] for p in pins])[0])
        for other in others:
            shifts = [other.pins[p]["arrival"] - base.pins[p]["arrival"] for p in pins if p in other.pins]
            mean, deviation = stats(shifts)
            line += " | %+8.1f sd %5.1f (%4d)" % (mean, deviation, len(shifts))
        print(line)
    pins = [p for p in base.sinks if base.group(p) not in ("slice clock pins", "line buffer clock pins")]
    line = "%-26s %6d %8.1f" % ("all registers", len(pins), stats([base.pins[p]["arrival"] for p in pins])[0])
    for other in others:
        shifts = [other.pins[p]["arrival"] - base.pins[p]["arrival"] for p in pins if p in other.pins]
        mean, deviation = stats(shifts)
        line += " | %+8.1f sd %5.1f (%4d)" % (mean, deviation, len(shifts))
    print(line)
    return groups


def residuals(reference, models, groups):
    """reference minus each model, per group, on common pins"""
    print("\n## %s minus each model" % reference.tag)
    for group, pins in groups.items():
        line = "%-26s %5d" % (group, len(pins))
        for model in models:
            values = [reference.pins[p]["arrival"] - model.pins[p]["arrival"]
                      for p in pins if p in model.pins and p in reference.pins]
            mean, deviation = stats(values)
            line += " | %-10s %+7.1f sd %5.1f" % (model.tag[:10], mean, deviation)
        print(line)


def decomposition(base, other, groups):
    print("\n## shift %s - %s split into wire and cell delay along the path" % (other.tag, base.tag))
    for group, pins in groups.items():
        wire = []
        cell = []
        slew = []
        for pin in pins:
            if pin not in other.pins:
                continue
            base_wire, base_cell = base.split(pin)
            other_wire, other_cell = other.split(pin)
            wire.append(other_wire - base_wire)
            cell.append(other_cell - base_cell)
            slew.append(other.pins[pin]["slew"] - base.pins[pin]["slew"])
        print("%-26s wire %+6.1f cell %+6.1f ps, sink slew %+6.1f ps (base %5.1f)" % (
            group, stats(wire)[0], stats(cell)[0], stats(slew)[0],
            stats([base.pins[p]["slew"] for p in pins])[0]))


def main():
    tags = sys.argv[1:]
    trees = [Tree(tag) for tag in tags]
    base = trees[0]
    groups = arrivals(base, trees[1:])
    by_name = {tree.tag: tree for tree in trees}
    if "c_final_spef" in by_name:
        reference = by_name["c_final_spef"]
        models = [tree for tree in trees if tree is not reference and tree.tag != "e_final_est"]
        residuals(reference, models, groups)
        decomposition(base, reference, groups)
        if "e_final_est" in by_name:
            decomposition(base, by_name["e_final_est"], groups)
            decomposition(by_name["e_final_est"], reference, groups)


if __name__ == "__main__":
    main()
