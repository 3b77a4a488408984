#!/usr/bin/env python3
import argparse
import glob
import json
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_cells
import netlist

parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a stitched netlist")
parser.add_argument("level", help="top module of the netlist, hme_slice or hme_top")
parser.add_argument("sources", nargs="+", help="databases (.odb) or netlists (.v), the level's first, then its blocks'")
parser.add_argument("--out", required=True)
parser.add_argument("--margin", type=int, default=16)
parser.add_argument("--balance", type=float, default=0.10, help="the specification's limit on chain spread within a level")
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)
started = time.time()
failures = []
report = []


def say(line=""):
    print(line)
    report.append(line)


def shown(names):
    return " ".join(name.replace("\\", "") for name in names) or "none"


def fail(reason):
    failures.append(reason)
    say(f"FAIL  {reason}")


def run(step, command, timeout, environment=None):
    log = os.path.join(args.out, f"{step}.log")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        print(f"SCAN FLUSH FAIL: {step} ran past {timeout} s")
        sys.exit(1)
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        print(f"SCAN FLUSH FAIL: {step} exited with {result.returncode}, see {log}")
        sys.exit(1)
    return result.stdout


# netlists
netlists = []
for source in args.sources:
    if not os.path.exists(source):
        print(f"SCAN FLUSH FAIL: {source} is missing")
        sys.exit(1)
    if source.endswith(".odb"):
        written = os.path.join(args.out, os.path.basename(os.path.dirname(os.path.abspath(source))) + ".v")
        environment = dict(os.environ, DATABASE=source, NETLIST=written)
        run("write_" + os.path.basename(written)[:-2], ["openroad", "-exit", "-no_init", "-threads", "2",
            "checks/write_netlist.tcl"], 600, environment)
        source = written
    netlists.append(source)

modules = {}
for path in netlists:
    for name, module in netlist.read(path).items():
        modules.setdefault(name, module)
if args.level not in modules:
    print(f"SCAN FLUSH FAIL: no module {args.level} in {' '.join(netlists)}")
    sys.exit(1)
cells = kit_cells.read_cells(kit_cells.liberty_files())
macro_models = ["tb/hme_fault_plusarg.sv"] + sorted(glob.glob("tb/macros/*.v"))
macros = {}
for path in macro_models[1:]:
    macros.update(netlist.port_directions(path))
with open(f"designs/{args.level}.json") as handle:
    design = json.load(handle)


def pin_direction(master, pin):
    bit_pin = pin.lstrip("\\").split("[")[0]
    if master in cells:
        return cells[master].pins.get(bit_pin)
    if master in macros:
        return macros[master].get(bit_pin, (None, 0))[0]
    if master in modules:
        return modules[master].ports.get(pin.lstrip("\\")) or modules[master].ports.get(f"{bit_pin}[0]")
    return None


class Connectivity:
    """Drivers and loads of every net bit of one module, with assigns merged."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        self.drivers = {}
        self.pins = {}
        unknown = set()
        for name, master, pins in module.instances:
            connected = {}
            for pin, bits in pins.items():
                width = len(bits)
                if width == 1:
                    names = [pin.lstrip("\\")]
                else:
                    names = [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
                for bit_pin, bit in zip(names, bits):
                    direction = pin_direction(master, bit_pin)
                    if direction is None:
                        unknown.add(f"{master}.{bit_pin}")
                        continue
                    net = self.find(bit)
                    connected[bit_pin] = net
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, bit_pin))
                    else:
                        self.loads.setdefault(net, []).append((name, bit_pin))
            self.pins[name] = (master, connected)
        if unknown:
            raise SystemExit(f"SCAN FLUSH FAIL: pins of unknown direction: {' '.join(sorted(unknown)[:10])}")
        for bit, direction in module.ports.items():
            net = self.find(bit)
            if direction == "input":
                self.drivers.setdefault(net, []).append((None, bit))
            else:
                self.loads.setdefault(net, []).append((None, bit))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root


connectivity = {}


def connections(name):
    if name not in connectivity:
        connectivity[name] = Connectivity(modules[name])
    return connectivity[name]


def from_port(graph, net, port):
    """Whether a net is the port's own, through buffers only."""
    for _ in range(8):
        if port in graph.module.ports and net == graph.find(port):
            return True
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] is None:
            return False
        master, pins = graph.pins[drivers[0][0]]
        cell = cells.get(master)
        if cell is None or cell.follower() != "buffer":
            return False
        inputs = [net for pin, net in pins.items() if pin not in cell.functions]
        if len(inputs) != 1:
            return False
        net = inputs[0]
    return False


def next_links(graph, net, inverted):
    """Chain elements that a net reaches through buffers and inverters, with the count of those."""
    found = []
    pending = [(net, inverted, 0)]
    seen = set()
    while pending:
        net, inverted, passed = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in graph.loads.get(net, []):
            if instance is None:
                if pin.startswith("scan_out"):
                    found.append(("port", pin, inverted, passed))
                continue
            master, pins = graph.pins[instance]
            cell = cells.get(master)
            if cell is not None and cell.follower():
                output = next(iter(cell.functions))
                if output in pins:
                    pending.append((pins[output], inverted != (cell.follower() == "inverter"), passed + 1))
            elif (master.startswith("AND2") and "Y" in pins
                  and any(from_port(graph, other, "test_mode") for name, other in pins.items() if name not in (pin, "Y"))):
                # the test_mode gate at a scan output passes the chain in shift mode
                pending.append((pins["Y"], inverted, passed + 1))
            elif cell is not None and pin == "SI" and cell.scan_output():
                found.append(("flop", instance, inverted, passed))
            elif master in modules and pin.startswith("scan_in"):
                found.append(("block", (instance, pin), inverted, passed))
    return found


chain_cache = {}


def trace(module_name, start):
    """Follows one chain from a scan input port; returns flops, inversions, end port and problem."""
    key = (module_name, start)
    if key in chain_cache:
        return chain_cache[key]
    graph = connections(module_name)
    net = graph.find(start)
    flops = []
    inverted = False
    buffers = 0
    end = None
    problem = None
    while True:
        links = next_links(graph, net, inverted)
        if len(links) != 1:
            where = shown([flops[-1] if flops else start])
            problem = f"{'no link' if not links else f'{len(links)} links'} after {where}"
            break
        kind, item, inverted, passed = links[0]
        buffers += passed
        if kind == "port":
            end = item
            break
        if kind == "flop":
            master, pins = graph.pins[item]
            if item in flops:
                problem = f"loop at {shown([item])}"
                break
            flops.append(item)
            pin, inverts = cells[master].scan_output()
            inverted = inverted != inverts
            if pin not in pins:
                problem = f"{shown([item])} has no {pin} net"
                break
            net = pins[pin]
        else:
            instance, pin = item
            master, pins = graph.pins[instance]
            inner = trace(master, pin)
            if inner["problem"]:
                problem = f"in {instance}: {inner['problem']}"
                break
            flops.extend(f"{instance}/{flop}" for flop in inner["flops"])
            inverted = inverted != inner["inverted"]
            buffers += inner["buffers"]
            if inner["end"] not in pins:
                problem = f"{instance}.{inner['end']} is not connected"
                break
            net = pins[inner["end"]]
    chain_cache[key] = {"flops": flops, "inverted": inverted, "buffers": buffers, "end": end, "problem": problem}
    return chain_cache[key]


def scan_flops(module_name, prefix=""):
    graph = connections(module_name)
    found = []
    for instance, (master, _) in graph.pins.items():
        if master in cells and cells[master].scan_output():
            found.append(prefix + instance)
        elif master in modules:
            found.extend(scan_flops(master, f"{prefix}{instance}/"))
    return found


# chains
top = modules[args.level]
chain_count = len(top.port_bits("scan_in"))
if "scan_in" not in top.ranges or len(top.port_bits("scan_out")) != chain_count:
    print(f"SCAN FLUSH FAIL: {args.level} has {chain_count} scan inputs and {len(top.port_bits('scan_out'))} outputs")
    sys.exit(1)
chains = []
for index in range(chain_count):
    chain = trace(args.level, f"scan_in[{index}]")
    chain["index"] = index
    chains.append(chain)

say(f"{args.level}: {' '.join(netlists)}")
say()
say("chain  end           flops  own flops  buffers  output")
for chain in chains:
    own = sum(1 for flop in chain["flops"] if "/" not in flop)
    state = chain["problem"] or ("inverted" if chain["inverted"] else "true")
    say(f"{chain['index']:5d}  {chain['end'] or '-':12}  {len(chain['flops']):5d}  {own:9d}  {chain['buffers']:7d}  {state}")
say()
for chain in chains:
    if not chain["flops"] and not chain["problem"]:
        fail(f"chain {chain['index']} holds no flop")
    elif chain["problem"]:
        fail(f"chain {chain['index']} is broken: {chain['problem']}")
    elif chain["end"] != f"scan_out[{chain['index']}]":
        fail(f"chain {chain['index']} ends at {chain['end']}")

# balance, each level on its own
def owner(chain):
    blocks = {flop.split("/")[0] for flop in chain["flops"]}
    if len(blocks) == 1 and "/" in chain["flops"][0]:
        return connections(args.level).pins[blocks.pop()][0]
    return args.level


levels = {}
for chain in chains:
    if chain["flops"] and not chain["problem"]:
        levels.setdefault(owner(chain), []).append(len(chain["flops"]))
for level, lengths in levels.items():
    spread = (max(lengths) - min(lengths)) / min(lengths)
    say(f"{level}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.1f}% "
        f"(at most {100 * args.balance:.0f}%)")
    if spread > args.balance:
        fail(f"{level} chains differ by {100 * spread:.1f}%")
if len(levels) > 1:
    longest = {level: max(lengths) for level, lengths in levels.items()}
    say("longest chain by level: " + ", ".join(f"{level} {length}" for level, length in longest.items())
        + f", ratio {max(longest.values()) / min(longest.values()):.2f}")

# coverage of the scan flops
on_chains = {flop for chain in chains for flop in chain["flops"]}
every_flop = scan_flops(args.level)
missing = [flop for flop in every_flop if flop not in on_chains]
say(f"{len(every_flop)} scan flops, {len(on_chains)} on chains")
if missing:
    fail(f"{len(missing)} scan flops on no chain, such as {shown(missing[:5])}")


# synchronizers
def upstream(graph, net):
    """Input ports that drive a net, and the nets behind its combinational driver."""
    ports = set()
    nets = []
    for instance, pin in graph.drivers.get(net, []):
        if instance is None:
            ports.add(pin)
            continue
        master, pins = graph.pins[instance]
        cell = cells.get(master)
        if cell is not None and not cell.sequential():
            nets.extend(net for pin, net in pins.items() if cell.pins.get(pin) == "input")
    return ports, nets


def cone_inputs(graph, net, memo):
    """Input ports that reach a net through combinational cells alone."""
    pending = [(net, False)]
    open_nets = set()
    while pending:
        net, expanded = pending.pop()
        if net in memo:
            continue
        ports, nets = upstream(graph, net)
        if expanded:
            memo[net] = ports.union(*[memo.get(up, set()) for up in nets])
            open_nets.discard(net)
            continue
        open_nets.add(net)
        pending.append((net, True))
        pending.extend((up, False) for up in nets if up not in memo and up not in open_nets)
    return memo[net]


asynchronous_ports = [reset["port"] for reset in [design.get("reset")] + design.get("more_resets", [])
                      if reset and not reset.get("sync", True)]
graph = connections(args.level)
memo = {}
first_stages = []
reset_flops = []
for instance, (master, pins) in graph.pins.items():
    cell = cells.get(master)
    if cell is None or cell.clock is None:
        continue
    data = {pin for pin in cell.data if pin not in ("SI", "SE")}
    sampled = set().union(*[cone_inputs(graph, pins[pin], memo) for pin in data if pin in pins])
    reset = set().union(*[cone_inputs(graph, pins[pin], memo) for pin in cell.asynchronous if pin in pins])
    if sampled & set(asynchronous_ports):
        first_stages.append(instance)
    if reset & set(asynchronous_ports):
        reset_flops.append(instance)
say()
say(f"asynchronous inputs: {' '.join(asynchronous_ports) or 'none'}")
say(f"flops that sample one at D: {shown(first_stages)}")
say(f"flops that it sets or resets (reset synchronizer): {shown(reset_flops)}")
on_chain = [flop for flop in reset_flops if flop in on_chains]
if on_chain:
    fail(f"reset synchronizer flops on chains: {shown(on_chain)}")
else:
    say("reset synchronizer flops on chains: none")
ending = [chain["index"] for chain in chains if chain["flops"] and chain["flops"][-1] in set(first_stages) | set(reset_flops)]
say(f"chains that end on a synchronizer: {' '.join(map(str, ending)) or 'none'}")

# patterns
# Chain k shifts 0011 repeated for L + margin + k cycles, L being the
# longest chain, and then the inverse until the end. The change of phase
# moves with k, so a chain that reached another chain's output would show it.
longest = max(len(chain["flops"]) for chain in chains)
phase = longest + args.margin
cycles = 2 * phase + chain_count
patterns = []
for cycle in range(cycles):
    word = ""
    for index in reversed(range(chain_count)):
        bit = (cycle % 4) >= 2
        if cycle >= phase + index:
            bit = not bit
        word += "1" if bit else "0"
    patterns.append(word)
pattern_file = os.path.join(args.out, "patterns.txt")
with open(pattern_file, "w") as handle:
    handle.write("\n".join(patterns) + "\n")

# testbench
# Every input other than the clock, the test controls and the scan inputs is
# held at its idle level, a reset at its inactive one.
clocks = [clock["port"] for clock in design["clocks"]]
inactive = {reset["port"]: "1" if reset["active"] == "low" else "0"
            for reset in [design.get("reset")] + design.get("more_resets", []) if reset}
held = {"test_mode": "1", "scan_en": "1", "mbist_en": "0"}
connections_text = []
for name in sorted({bit.split("[")[0] for bit in top.ports}):
    width = len(top.port_bits(name))
    if name == "scan_in":
        connections_text.append("    .scan_in(scan_in)")
    elif name == "scan_out":
        connections_text.append("    .scan_out(scan_out)")
    elif top.ports[top.port_bits(name)[0]] != "input":
        connections_text.append(f"    .{name}()")
    elif name in clocks:
        connections_text.append(f"    .{name}(clk)")
    else:
        value = held.get(name, inactive.get(name, "0"))
        connections_text.append(f"    .{name}({{{width}{{1'b{value}}}}})")
bench = f"""`timescale 1ns / 1ps

module scan_flush_tb;

  reg clk = 1'b0;
  reg [{chain_count - 1}:0] scan_in;
  wire [{chain_count - 1}:0] scan_out;
  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;

  {args.level} dut (
{(","+chr(10)).join(connections_text)}
  );

  // shift clock of 100 MHz, each cycle sampled before its rising edge
  initial begin
    $readmemb("{pattern_file}", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4 $display("%b", scan_out);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $display("shifted %0d cycles", {cycles});
    $finish;
  end

endmodule
"""
bench_file = os.path.join(args.out, "scan_flush_tb.v")
with open(bench_file, "w") as handle:
    handle.write(bench)

# simulation
models = os.path.join(args.out, "kit_cells.v")
kit_cells.write_models(models, cells)
simulation = os.path.join(args.out, "scan_flush.vvp")
run("compile", ["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", simulation, *macro_models, models,
                *netlists, bench_file], args.timeout)
simulated = time.time()
output = run("simulate", ["vvp", "-n", simulation], args.timeout)
lines = output.splitlines()
samples = [line.strip() for line in lines if line.strip() and set(line.strip()) <= set("01xzXZ")]
if not any(line.startswith("shifted") for line in lines) or len(samples) != cycles:
    print(output[-2000:])
    print(f"SCAN FLUSH FAIL: the simulation gave {len(samples)} of {cycles} samples")
    sys.exit(1)

# comparison
# Flops start unknown, so a chain of L flops shows X for exactly L cycles
# and then its input L cycles late, inverted when the chain inverts.
say()
say(f"shifted {cycles} cycles ({phase} of 0011, then its inverse, per chain one cycle later)")
for chain in chains:
    index = chain["index"]
    seen = [sample[chain_count - 1 - index].lower() for sample in samples]
    applied = [pattern[chain_count - 1 - index] for pattern in patterns]
    known = next((cycle for cycle, value in enumerate(seen) if value in "01"), None)
    if chain["problem"] or chain["end"] != f"scan_out[{index}]":
        delay = known
        inverted = None
    else:
        delay = len(chain["flops"])
        inverted = chain["inverted"]
    errors = 0
    first_error = None
    if delay is None:
        errors = cycles
    else:
        if inverted is None:
            later = [(cycle, value) for cycle, value in enumerate(seen) if cycle >= delay]
            inverted = sum(value == applied[cycle - delay] for cycle, value in later) < len(later) / 2
        for cycle, value in enumerate(seen):
            if cycle < delay:
                expected = "x"
            else:
                expected = applied[cycle - delay]
                if inverted:
                    expected = "1" if expected == "0" else "0"
            if value != expected:
                errors += 1
                if first_error is None:
                    first_error = (cycle, value, expected)
    if errors:
        detail = f"first at cycle {first_error[0]}: {first_error[1]}, expected {first_error[2]}" if first_error else "no known value"
        fail(f"chain {index}: scan_out[{index}] differs in {errors} of {cycles} cycles, {detail}")
    else:
        say(f"pass  chain {index}: scan_out[{index}] shows scan_in[{index}] {delay} cycles late, "
            f"{'inverted' if inverted else 'true'}")

say()
say(f"time: {simulated - started:.0f} s to trace and build, {time.time() - simulated:.0f} s to simulate")
with open(os.path.join(args.out, "report.txt"), "w") as handle:
    handle.write("\n".join(report) + "\n")
if failures:
    print(f"SCAN FLUSH FAIL: {len(failures)} failure(s)")
    sys.exit(1)
print(f"SCAN FLUSH PASS: {chain_count} chains of {args.level}")
