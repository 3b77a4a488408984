import os
import re

from openroad import Design, Tech


# the Tech object must outlive the design, or OpenROAD crashes
_tech = []


def open_design(stage_db=None):
    tech = Tech()
    _tech.append(tech)
    design = Design(tech)
    design.evalTclString(
        "set level $::env(LEVEL); set out_dir $::env(OUT_DIR);"
        " source flow/settings/kit.tcl; source flow/settings/$level.tcl;"
        " set_thread_count $threads")
    if stage_db:
        design.readDb(os.path.join(os.environ["OUT_DIR"], stage_db))
    return design


def setting(design, name):
    return design.evalTclString(f"set {name}")


def setting_list(design, name):
    return design.evalTclString(f"join ${name} \\n").split("\n")


def setting_float(design, name):
    return float(setting(design, name))


def bus_key(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def instance_index(name, word):
    match = re.search(word + r"\D{0,3}(\d+)", name)
    return int(match.group(1)) if match else None


def pins_by_prefix(block, prefixes):
    chosen = []
    for prefix in prefixes:
        group = [b for b in block.getBTerms() if b.getName().startswith(prefix) and b not in chosen]
        chosen.extend(sorted(group, key=lambda b: bus_key(b.getName())))
    return chosen


def on_track(value):
    # M4 and M5 share a 48 nm pitch with a 12 nm offset
    return 0.012 + round((value - 0.012) / 0.048) * 0.048


def place_edge(design, bterms, edge, layer, start, pitch):
    """Pins in a row along one die edge from start, a signed pitch apart."""
    block = design.getBlock()
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    width = die.dx() / dbu
    height = die.dy() / dbu
    for count, bterm in enumerate(bterms):
        along = on_track(start + count * pitch)
        x, y, size = {
            "south": (along, 0.12, "0.024 0.24"),
            "north": (along, height - 0.12, "0.024 0.24"),
            "west": (0.12, along, "0.24 0.024"),
            "east": (width - 0.12, along, "0.24 0.024"),
        }[edge]
        design.evalTclString(
            f"place_pin -pin_name {{{bterm.getName()}}} -layer {layer}"
            f" -location {{{x:.3f} {y:.3f}}} -pin_size {{{size}}}")
