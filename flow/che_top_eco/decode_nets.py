import argparse
import itertools
import re
import sys

# The register port's decode nets that the ECO reads, by their function of the port registers'
# outputs. Synthesis gives them no names, so each is found in the start netlist as the net whose
# combinational cone computes exactly that function.
PORT = "u_register_port."
REGISTERS = {
    "request": PORT + "request$_DFF_PP0_",
    "write": PORT + "write$_DFF_PP0_",
    "ack": PORT + "reg_ack$_DFF_PP0_",
}
for bit in range(8):
    REGISTERS[f"address{bit}"] = PORT + f"address[{bit}]$_DFF_PP0_"


def address(values):
    return sum(values[f"address{bit}"] << bit for bit in range(8))


FUNCTIONS = {
    # low in the cycle in which a read access loads reg_rdata
    "read_strobe_n": (["request", "write", "ack"],
                      lambda v: not (v["request"] and not v["write"] and not v["ack"])),
    "symbol_select": ([f"address{bit}" for bit in range(8)], lambda v: address(v) == 0x05),
}


def read_functions(path):
    functions = {}
    with open(path) as file:
        text = file.read()
    for chunk in re.split(r'\n\s*cell\s*\(\s*"?', text)[1:]:
        cell = re.match(r"(\w+)", chunk).group(1)
        for pin in re.split(r'\n\s*pin\s*\(\s*"?', chunk)[1:]:
            name = re.match(r"(\w+)", pin).group(1)
            function = re.search(r'function\s*:\s*"([^"]+)"', pin)
            if function:
                functions.setdefault(cell, {})[name] = function.group(1)
    return functions


def read_netlist(path, functions):
    drivers = {}
    outputs = {}
    with open(path) as file:
        text = file.read()
    for match in re.finditer(r"\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        cell, inst, pins = match.groups()
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)", pins)}
        name = inst[1:] if inst.startswith("\\") else inst
        if "Q" in connections:
            outputs[name] = connections["Q"]
        for pin, function in functions.get(cell, {}).items():
            if pin in connections and cell in functions and not re.search(r"df|dl", cell):
                drivers[connections[pin]] = (cell, function, connections)
    return drivers, outputs


def python_expression(function):
    return (function.replace("!", " not ").replace("&", " and ").replace("*", " and ")
            .replace("|", " or ").replace("+", " or ").replace("^", " != "))


class Cone:
    def __init__(self, drivers, leaves):
        self.drivers = drivers
        self.leaves = leaves
        self.cache = {}

    def compile(self, net, depth=0):
        """A Python expression of net over the leaves, or None where the cone leaves them."""
        if net in self.leaves:
            return f"v[{self.leaves[net]!r}]"
        if net in self.cache:
            return self.cache[net]
        self.cache[net] = None
        driver = self.drivers.get(net)
        if driver is None or depth > 8:
            return None
        cell, function, connections = driver
        parts = {}
        for pin in set(re.findall(r"\b[A-Z_][A-Z0-9_]*\b", function)):
            if pin not in connections:
                return None
            part = self.compile(connections[pin], depth + 1)
            if part is None:
                return None
            parts[pin] = part
        expression = re.sub(r"\b[A-Z_][A-Z0-9_]*\b", lambda m: "(" + parts[m.group(0)] + ")", function)
        self.cache[net] = python_expression(expression)
        return self.cache[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    drivers, outputs = read_netlist(args.netlist, functions)
    leaves = {}
    for key, register in REGISTERS.items():
        if register not in outputs:
            print(f"decode: no register {register} in {args.netlist}", file=sys.stderr)
            return 1
        leaves[outputs[register]] = key

    status = 0
    for name, (support, reference) in FUNCTIONS.items():
        cone = Cone(drivers, {net: key for net, key in leaves.items() if key in support})
        found = []
        for net in drivers:
            expression = cone.compile(net)
            if expression is None or expression.startswith("v["):
                continue
            code = compile(expression.strip(), net, "eval")
            same = True
            for values in itertools.product((0, 1), repeat=len(support)):
                v = dict(zip(support, values))
                if bool(eval(code, {}, {"v": v})) != bool(reference(v)):
                    same = False
                    break
            if same:
                found.append(net)
        if not found:
            print(f"decode: no net computes {name}", file=sys.stderr)
            status = 1
            continue
        net = sorted(found)[0]
        print(f"set {name}_net {{{net}}}")
        print(f"# {name}: {len(found)} nets, {' '.join(sorted(found))}")
    return status


if __name__ == "__main__":
    sys.exit(main())
