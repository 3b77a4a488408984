import glob
import gzip
import os
import re

LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VTS = ("RVT", "LVT", "SLVT")


def liberty_files(corner="TT"):
    files = []
    for vt in VTS:
        for group in GROUPS:
            found = sorted(glob.glob(f"{LIBERTY_DIR}/asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*"))
            if not found:
                raise SystemExit(f"no {group} {vt} {corner} Liberty in {LIBERTY_DIR}")
            files.append(found[0])
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock = None
        self.data = set()
        self.asynchronous = set()
        self.next_state = None
        self.controls = {}
        self.states = ()
        self.clock_gate = False

    def sequential(self):
        return self.clock is not None or self.clock_gate

    def follower(self):
        """'buffer' or 'inverter' for a one-input cell that passes its input on."""
        inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        if len(inputs) != 1 or len(self.functions) != 1:
            return None
        function = next(iter(self.functions.values())).replace(" ", "").strip("()")
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inverter"
        return None

    def scan_output(self):
        """The output that follows SI with SE high, and whether it inverts."""
        if not {"SI", "SE"} <= self.data:
            return None
        for pin, function in self.functions.items():
            polarity = set()
            for scan_in in (False, True):
                for data in (False, True):
                    state = evaluate(self.next_state, {"SE": True, "SI": scan_in, "D": data})
                    value = evaluate(function, {self.states[0]: state, self.states[-1]: not state})
                    polarity.add(value != scan_in)
            if len(polarity) == 1:
                return pin, polarity.pop()
        return None


def evaluate(expression, values):
    """A Liberty boolean expression: ! and ' negate, * & and a space are and, + | or, ^ xor."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = value != both()
        return value

    def both():
        value = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = unary() and value
        return value

    def unary():
        if peek() == "!":
            take()
            return not unary()
        token = take()
        if token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = not value
        return value

    return either()


def pins_named(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression or ""))


def attribute(text, name):
    match = re.search(r"(?<![\w])" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


def read_cells(files):
    cells = {}
    for path in files:
        for text in re.split(r"\n\s*cell\s*\(", read_text(path))[1:]:
            cell = Cell(text[:text.index(")")].strip().strip('"'))
            headers = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", text))
            for index, header in enumerate(headers):
                end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
                body = text[header.end():end]
                direction = attribute(body, "direction")
                if direction in ("input", "output", "inout"):
                    cell.pins[header.group(1)] = direction
                function = attribute(body, "function")
                if direction == "output" and function:
                    cell.functions[header.group(1)] = function
            flop = re.search(r"\bff\s*\([^)]*\)\s*\{([^}]*)\}", text)
            if flop:
                cell.clock = attribute(flop.group(1), "clocked_on")
                cell.next_state = attribute(flop.group(1), "next_state")
                cell.data = pins_named(cell.next_state)
                cell.states = tuple(name.strip() for name in re.search(r"\bff\s*\(([^)]*)\)", text).group(1).split(","))
                cell.controls = {name: attribute(flop.group(1), name) for name in ("clear", "preset")}
                cell.asynchronous = pins_named(cell.controls["clear"]) | pins_named(cell.controls["preset"])
            cell.clock_gate = "clock_gating_integrated_cell" in text
            cells.setdefault(cell.name, cell)
    return cells


def verilog(expression, states=()):
    """A Liberty expression in Verilog, with the second state variable as the inverse of the first."""
    if "'" in expression:
        raise SystemExit(f"postfix negation in {expression} is not handled")
    words = []
    previous = None
    for token in re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()]", expression):
        operand = re.match(r"[A-Za-z_01(!]", token)
        if operand and previous is not None and re.match(r"[\w)]", previous):
            words.append("&")
        if token in ("0", "1"):
            words.append(f"1'b{token}")
        elif len(states) == 2 and token == states[1]:
            words.append(f"(~{states[0]})")
        else:
            words.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        previous = token
    return " ".join(words)


def model(cell):
    ports = sorted(cell.pins)
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    lines += [f"  {direction} {pin};" for pin, direction in sorted(cell.pins.items())]
    if cell.clock_gate:
        if set(cell.pins) != {"CLK", "ENA", "SE", "GCLK"}:
            raise SystemExit(f"clock gate {cell.name} has pins {' '.join(sorted(cell.pins))}")
        lines += ["  reg open;", "  always @(CLK or ENA or SE)", "    if (!CLK)", "      open = ENA | SE;",
                  "  assign GCLK = CLK & open;"]
    elif cell.clock is not None:
        state = cell.states[0]
        lines += [f"  reg {state};", f"  wire clocked = {verilog(cell.clock)};"]
        events = ["posedge clocked"]
        branches = []
        for name, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if cell.controls.get(name):
                lines.append(f"  wire {name} = {verilog(cell.controls[name])};")
                events.append(f"posedge {name}")
                branches.append(f"if ({name}) {state} <= {value};")
        lines.append(f"  always @({' or '.join(events)})")
        branches.append(f"{state} <= {verilog(cell.next_state)};")
        lines.append("    " + "\n    else ".join(branches))
        lines += [f"  assign {pin} = {verilog(function, cell.states)};" for pin, function in cell.functions.items()]
    elif cell.functions and len(cell.functions) == list(cell.pins.values()).count("output") and all(
            pins_named(function) <= set(cell.pins) for function in cell.functions.values()):
        lines += [f"  assign {pin} = {verilog(function)};" for pin, function in cell.functions.items()]
    else:
        return None
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(path, cells):
    """Verilog models of the kit cells, written from their Liberty functions."""
    written = 0
    with open(path, "w") as handle:
        for cell in cells.values():
            text = model(cell)
            if text:
                handle.write(text)
                written += 1
    if not any(cell.clock_gate for cell in cells.values()):
        raise SystemExit("no clock gate found in the kit Liberty")
    return written
