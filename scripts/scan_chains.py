#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace scan chains through a placed netlist
# ============================================================================
"""Each word written holds a chain's traced length in its upper 32 bits and
its inversions in the lower, or 0 where no chain was traced."""
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_expression(tokens, position):
    """Return the bit names of one connection, most significant first."""
    if tokens[position] == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = read_expression(tokens, position)
            bits.extend(part)
        return bits, position + 1
    if tokens[position] == ")":
        return [], position
    name = tokens[position]
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        index = tokens[position + 1]
        if tokens[position + 2] == ":":
            high, low = int(index), int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
        return [f"{name}[{index}]"], position + 3
    return [name], position


def bound(tokens):
    """Value of a range bound such as 128-1."""
    text = "".join(tokens)
    if not re.fullmatch(r"[0-9+\-*()]+", text):
        raise ValueError(f"range bound {text} is not a constant")
    return eval(text)


def read_range(tokens, look):
    """Read [high:low] at look: (width, high, next position)."""
    close = tokens.index("]", look)
    colon = tokens.index(":", look)
    high = bound(tokens[look + 1:colon])
    low = bound(tokens[colon + 1:close])
    return abs(high - low) + 1, high, close + 1


def read_ports(tokens, look, module, stops):
    """Read one port declaration at look, up to a token in stops."""
    direction = tokens[look]
    look += 1
    width, high = 1, 0
    while tokens[look] in ("wire", "reg", "logic", "signed"):
        look += 1
    if tokens[look] == "[":
        width, high, look = read_range(tokens, look)
    while tokens[look] not in stops:
        if tokens[look] in ("input", "output", "inout"):
            return look
        if tokens[look] != ",":
            module.ports[tokens[look]] = (direction, width, high)
        look += 1
    return look


STATEMENTS = {"wire", "reg", "logic", "assign", "always", "always_ff", "always_comb",
              "always_latch", "initial", "parameter", "localparam", "supply0", "supply1"}


def skip_statement(tokens, position):
    depth = 0
    while tokens[position] != "endmodule":
        if tokens[position] in ("begin", "(", "{"):
            depth += 1
        elif tokens[position] in ("end", ")", "}"):
            depth -= 1
        elif tokens[position] == ";" and depth <= 0:
            return position + 1
        position += 1
    return position


def read_modules(path, modules):
    with open(path) as handle:
        tokens = TOKEN.findall(strip_comments(handle.read()))
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            while tokens[position] != ";":
                if tokens[position] in ("input", "output", "inout"):
                    position = read_ports(tokens, position, module, (")", ";"))
                else:
                    position += 1
            position += 1
        elif module is None:
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout"):
            position = read_ports(tokens, position, module, (";",)) + 1
        elif token in STATEMENTS:
            position = skip_statement(tokens, position)
        elif tokens[position + 2] == "(" and tokens[position + 3] in (".", ")"):
            master = token
            name = tokens[position + 1]
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    bits, position = read_expression(tokens, position + 3)
                    pins[pin] = bits
                position += 1
            module.instances.append((master, name, pins))
            position += 2
        else:
            position = skip_statement(tokens, position)


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
class TraceError(Exception):
    pass


def pin_bits(modules, master, pin, bits):
    """Map each bit of a connection to the pin bit name of the master."""
    direction, width, high = modules[master].ports[pin]
    if width == 1 and len(bits) == 1:
        return {pin: bits[0]}
    return {f"{pin}[{high - offset}]": bit for offset, bit in enumerate(bits)}


class Level:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.sinks = {}

    def index(self, name):
        if name in self.drivers:
            return
        drivers = {}
        connections = []
        for master, instance, pins in self.modules[name].instances:
            if master not in self.modules:
                raise TraceError(f"no model for {master} ({instance})")
            bits = {}
            for pin, nets in pins.items():
                bits.update(pin_bits(self.modules, master, pin, nets))
            connections.append((master, instance, bits))
            for pin_bit, net in bits.items():
                base = pin_bit.split("[")[0]
                if self.modules[master].ports[base][0] == "output":
                    drivers[net] = (master, instance, pin_bit, bits)
        self.drivers[name] = drivers
        self.sinks[name] = connections

    def flops(self, name, prefix=""):
        self.index(name)
        found = []
        for master, instance, bits in self.sinks[name]:
            if SCAN_FLOP.match(master):
                found.append(prefix + instance)
            elif self.modules[master].instances:
                found.extend(self.flops(master, f"{prefix}{instance}/"))
        return found

    @staticmethod
    def input(bits, pin, instance):
        if not bits.get(pin):
            raise TraceError(f"{instance} pin {pin} is not connected")
        return bits[pin]

    def trace(self, name, net, prefix=""):
        """Follow net back to an input port: (port bit, flops, inverters)."""
        self.index(name)
        ports = self.modules[name].ports
        members = []
        inverters = 0
        seen = set()
        while True:
            base = net.split("[")[0]
            if base in ports and ports[base][0] == "input":
                return net, members, inverters
            if net in seen:
                raise TraceError(f"loop at {prefix}{net}")
            seen.add(net)
            if net not in self.drivers[name]:
                raise TraceError(f"net {prefix}{net} has no driver")
            master, instance, pin, bits = self.drivers[name][net]
            if SCAN_FLOP.match(master) and pin == "QN":
                members.append(prefix + instance)
                inverters += 1
                net = self.input(bits, "SI", prefix + instance)
            elif BUFFER.match(master):
                net = self.input(bits, "A", prefix + instance)
            elif INVERTER.match(master):
                inverters += 1
                net = self.input(bits, "A", prefix + instance)
            elif self.modules[master].instances:
                port, inner, inner_inverters = self.trace(master, pin, f"{prefix}{instance}/")
                members.extend(inner)
                inverters += inner_inverters
                if port not in bits:
                    raise TraceError(f"{prefix}{instance} pin {port} is not connected")
                net = bits[port]
            else:
                raise TraceError(f"net {prefix}{net} is driven by {master} pin {pin} ({prefix}{instance})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="hex file for the testbench")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.files:
        read_modules(path, modules)
    if arguments.top not in modules:
        print(f"scan_chains: module {arguments.top} not found")
        return 1
    level = Level(modules)
    direction, width, high = modules[arguments.top].ports.get("scan_out", (None, 0, 0))
    if width == 0:
        print(f"scan_chains: {arguments.top} has no scan_out port")
        return 1

    problems = 0
    words = []
    covered = {}
    for chain in range(width):
        port = f"scan_out[{chain}]" if width > 1 or high > 0 else "scan_out"
        try:
            start, members, inverters = level.trace(arguments.top, port)
        except TraceError as error:
            print(f"chain {chain}: no chain traced: {error}")
            words.append(0)
            problems += 1
            continue
        expected = port.replace("scan_out", "scan_in")
        flops = len(members)
        parts = sorted({member.rsplit("/", 1)[0] if "/" in member else arguments.top
                        for member in members})
        print(f"chain {chain}: traced length {flops}, inversions {inverters} "
              f"({flops} flops, {inverters - flops} inverters), from {start} "
              f"through {' '.join(parts) or 'no flop'}")
        if start != expected:
            print(f"chain {chain}: starts at {start}, expected {expected}")
            problems += 1
        if flops == 0:
            print(f"chain {chain}: no flop")
            problems += 1
        for member in members:
            covered[member] = covered.get(member, 0) + 1
        words.append((flops << 32) + inverters if flops and start == expected else 0)

    every = level.flops(arguments.top)
    missing = [flop for flop in every if flop not in covered]
    repeated = [flop for flop, count in covered.items() if count > 1]
    print(f"scan_chains: {len(every)} scan flops, {len(covered)} on chains, "
          f"{len(missing)} on none, {len(repeated)} on more than one")
    for flop in missing[:5]:
        print(f"scan_chains: not on a chain: {flop}")
    problems += bool(missing) + bool(repeated)
    if not every:
        problems += 1

    with open(arguments.chains, "w") as handle:
        for word in words:
            handle.write(f"{word:016x}\n")
    print(f"scan_chains: {width} chains written, {problems} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
