import re

DECLARATION = re.compile(r"(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", re.S)
TERM = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|\d+'[bB][01xXzZ]+|[{},]")
PIN = re.compile(r"\.\s*(\\\S+|[A-Za-z_][\w$]*)\s*\(([^()]*)\)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def port_bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def bits(self, expression):
        """Bit names of an expression, most significant first."""
        result = []
        for term in TERM.findall(expression):
            if term in "{},":
                continue
            if term.startswith("\\"):
                result.append(term)
            elif "'" in term:
                result.extend(f"1'b{digit.lower()}" for digit in term.split("'")[1][1:])
            elif "[" in term:
                name, select = term.split("[", 1)
                name = name.strip()
                select = select.rstrip("]").replace(" ", "")
                if ":" in select:
                    high, low = (int(value) for value in select.split(":"))
                    step = -1 if high >= low else 1
                    result.extend(f"{name}[{index}]" for index in range(high, low + step, step))
                else:
                    result.append(f"{name}[{int(select)}]")
            else:
                result.extend(self.port_bits(term))
        return result


def read(path):
    """Modules of a structural netlist as OpenROAD writes it."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        if statement.startswith("module"):
            name = statement.split()[1].split("(")[0]
            module = modules[name] = Module(name)
            continue
        if module is None:
            raise SystemExit(f"{path}: statement outside a module: {statement[:80]}")
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire"):
            match = DECLARATION.match(statement)
            for name in (part.strip() for part in match.group(4).split(",")):
                if match.group(2) is not None:
                    module.ranges[name] = (int(match.group(2)), int(match.group(3)))
                if keyword != "wire":
                    for bit in module.port_bits(name):
                        module.ports[bit] = keyword
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            left_bits = module.bits(left)
            right_bits = module.bits(right)
            if len(left_bits) != len(right_bits):
                raise SystemExit(f"{path}: widths differ in: {statement[:120]}")
            module.aliases.extend(zip(left_bits, right_bits))
        else:
            match = re.match(r"(\\\S+|\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if match is None:
                raise SystemExit(f"{path}: unread statement: {statement[:120]}")
            pins = {pin: module.bits(expression) for pin, expression in PIN.findall(match.group(3))}
            module.instances.append((match.group(2), match.group(1), pins))
    return modules


def port_directions(path):
    """Ports of the modules in a behavioural model file, as name to (direction, width)."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    found = {}
    for body in re.findall(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S):
        ports = {}
        for match in re.finditer(r"\b(input|output|inout)\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)", body[1]):
            width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
            ports[match.group(4)] = (match.group(1), width)
        found[body[0]] = ports
    return found
