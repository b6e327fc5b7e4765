import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<integer>\d+)
  | (?P<mark>[(){}\[\]:;,.=\#])
""", re.VERBOSE)
NOISE = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


def tokens(text):
    text = NOISE.sub(" ", text)
    for match in TOKEN.finditer(text):
        yield match.group(match.lastgroup)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []  # (master, name, {pin: expression})
        self.assigns = []    # (left expression, right expression)


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item != expected:
            raise SyntaxError(f"expected {expected!r}, found {item!r} at token {self.position}")
        self.position += 1
        return item

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.balanced()
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                item = self.take()
                if item == ",":
                    continue
                if item in DECLARATIONS:
                    continue
                if item == "[":
                    self.skip_to("]")
                    continue
                module.ports.append(item)
            self.take(")")
        self.take(";")
        while True:
            item = self.take()
            if item == "endmodule":
                return module
            if item in DECLARATIONS:
                self.declaration(module, item)
            elif item == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                module.assigns.append((left, right))
                while self.peek() == ",":
                    self.take()
                    left = self.expression()
                    self.take("=")
                    module.assigns.append((left, self.expression()))
                self.take(";")
            elif item in {"parameter", "localparam", "defparam", "specify", "initial", "always"}:
                self.skip_to(";")
            else:
                self.instance(module, item)

    def balanced(self):
        depth = 0
        while True:
            item = self.take()
            if item == "(":
                depth += 1
            elif item == ")":
                depth -= 1
                if depth == 0:
                    return

    def declaration(self, module, kind):
        span = None
        while self.peek() in DECLARATIONS or self.peek() in {"signed", "logic"}:
            self.take()
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            span = (high, low)
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if kind in {"input", "output", "inout"}:
                module.directions[name] = kind
            if self.peek() == "=":
                self.take()
                value = self.expression()
                module.assigns.append(([(name, None)], value))
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            self.take()
            self.balanced()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    # An expression is kept as a list of bits, most significant first: (net, index) or ("'", value).
    def expression(self):
        item = self.take()
        if item == "{":
            bits = []
            while True:
                if self.peek() and self.peek().isdigit() and self.items[self.position + 1] == "{":
                    count = int(self.take())
                    self.take("{")
                    inner = self.expression()
                    self.take("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if "'" in item:
            width, value = item.split("'")
            base = value.lstrip("sS")[0].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            size = int(width) if width else 32
            if base == "b":
                text = digits
            elif set(digits) <= set("0123456789abcdefABCDEF"):
                text = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
            else:
                text = "x" * size
            text = text.rjust(size, "0")[-size:]
            return [("'", bit) for bit in text]
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [(item, index) for index in range(high, low + step, step)]
            self.take("]")
            return [(item, high)]
        return [(item, "all")]


def expand(module, bits):
    """Turn whole-net references into their bits, as declared."""
    result = []
    for net, index in bits:
        if index == "all":
            if net in module.ranges:
                high, low = module.ranges[net]
                step = -1 if high >= low else 1
                result.extend((net, bit) for bit in range(high, low + step, step))
            else:
                result.append((net, None))
        else:
            result.append((net, index))
    return result


class Design:
    """The netlist flattened into nets joined by union-find, and the leaf cells on them."""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = []
        self.names = {}
        self.cells = []  # (path, master, {pin: net id})
        self.top = top
        self.build(modules[top], "")

    def net(self, path, bit):
        key = (path, bit)
        if key not in self.names:
            self.names[key] = len(self.parent)
            self.parent.append(len(self.parent))
        return self.names[key]

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def build(self, module, path):
        def net_of(bit):
            if bit[0] == "'":
                return None
            return self.net(path, bit)

        for left, right in module.assigns:
            left, right = expand(module, left), expand(module, right)
            for first, second in zip(reversed(left), reversed(right)):
                if first[0] != "'" and second[0] != "'":
                    self.join(net_of(first), net_of(second))
        for master, name, pins in module.instances:
            if master in self.modules:
                child = self.modules[master]
                inner = f"{path}{name}/"
                for pin, bits in pins.items():
                    outer_bits = expand(module, bits)
                    inner_bits = expand(child, [(pin, "all")])
                    for outer, own in zip(reversed(outer_bits), reversed(inner_bits)):
                        if outer[0] != "'":
                            self.join(net_of(outer), self.net(inner, own))
                self.build(child, inner)
            else:
                connected = {}
                for pin, bits in pins.items():
                    bits = expand(module, bits)
                    if len(bits) == 1 and bits[0][0] != "'":
                        connected[pin] = net_of(bits[0])
                self.cells.append((path + name, master, connected))

    def resolve(self):
        self.loads = {}
        self.drivers = {}
        for index, (path, master, pins) in enumerate(self.cells):
            for pin, node in pins.items():
                node = self.find(node)
                pins[pin] = node
                if pin in {"Q", "Q_N", "X", "Y"}:
                    self.drivers[node] = (index, pin)
                else:
                    self.loads.setdefault(node, []).append((index, pin))


def is_scan_flop(pins):
    return "SCD" in pins or "SCE" in pins


def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


def trace(design, start, ends):
    """Follow one chain from the net start. Returns (flops, inversions, end or None, problem)."""
    flops = []
    inverted = 0
    node = start
    seen = set()
    while True:
        # Buffers and inverters repair put on the chain are followed, every other load is functional.
        frontier = [(node, 0)]
        sinks = []
        visited = set()
        while frontier:
            current, flips = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in ends:
                sinks.append(("end", ends[current], flips))
            for index, pin in design.loads.get(current, []):
                path, master, pins = design.cells[index]
                if pin == "SCD":
                    sinks.append(("flop", index, flips))
                elif pin == "A" and set(pins) <= {"A", "X"} and "X" in pins:
                    frontier.append((pins["X"], flips))
                elif pin == "A" and set(pins) <= {"A", "Y"} and "Y" in pins and master.startswith("sg13g2_inv"):
                    frontier.append((pins["Y"], flips + 1))
        if not sinks:
            return flops, inverted, None, "the chain stops at a net with no scan load"
        if len(sinks) > 1:
            return flops, inverted, None, f"the chain forks into {len(sinks)} scan loads"
        kind, target, flips = sinks[0]
        inverted += flips
        if kind == "end":
            return flops, inverted, target, None
        if target in seen:
            return flops, inverted, None, "the chain closes on itself"
        seen.add(target)
        flops.append(target)
        path, master, pins = design.cells[target]
        if "Q" not in pins:
            return flops, inverted, None, f"{path} drives nothing from Q"
        node = pins["Q"]


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a structural netlist from each scan_in bit to its scan_out bit.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", help="file for the bench's chain lengths")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        with open(path) as stream:
            modules.update(Parser(stream.read()).modules())
    if arguments.top not in modules:
        print(f"FAIL netlist: no module {arguments.top}")
        return 1
    design = Design(modules, arguments.top)
    design.resolve()
    top = modules[arguments.top]
    inputs = expand(top, [("scan_in", "all")])
    outputs = expand(top, [("scan_out", "all")])
    ends = {design.find(design.net("", bit)): bit[1] for bit in outputs}

    failures = 0
    lengths = []
    inversions = []
    on_chains = set()
    for bit in reversed(inputs):
        chain = bit[1]
        flops, inverted, end, problem = trace(design, design.find(design.net("", bit)), ends)
        on_chains.update(flops)
        if problem is None and end != chain:
            problem = f"the chain ends at scan_out[{end}]"
        if problem is None:
            print(f"PASS chain {chain}: {len(flops)} flops from scan_in[{chain}] to scan_out[{chain}], {inverted % 2} inversions")
            lengths.append(len(flops))
        else:
            print(f"FAIL chain {chain}: {problem} after {len(flops)} flops")
            lengths.append(-1)
            failures += 1
        inversions.append(inverted % 2)

    flops = [index for index, (path, master, pins) in enumerate(design.cells) if is_flop(master)]
    plain = [design.cells[index][0] for index in flops if not is_scan_flop(design.cells[index][2])]
    missed = [design.cells[index][0] for index in flops if index not in on_chains]
    ok = bool(flops) and not missed
    example = f", for example {missed[0]}" if missed else ""
    print(f"{'PASS' if ok else 'FAIL'} coverage: {len(flops) - len(missed)} of {len(flops)} flops on the chains, "
          f"{len(plain)} without scan{example}")
    failures += not ok

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as stream:
            stream.write(f"+chains={len(lengths)}\n")
            for chain, (length, inverted) in enumerate(zip(lengths, inversions)):
                stream.write(f"+length{chain}={length}\n+invert{chain}={inverted}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
