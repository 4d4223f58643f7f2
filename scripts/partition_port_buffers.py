# ==============================================================================
# partition_port_buffers.py : buffers behind the top's ports that partitions drive
# ==============================================================================
# Sign-off's port_buffers item reads each partition as a Liberty cell, so it
# cannot see the buffer that a partition puts at its own output port. This
# check stands in for that item at the top's ports that a partition's pin
# drives: in the top's netlist the port's net holds only that pin and the
# port, and in the partition's netlist a buffer drives that partition port
# and nothing else.
#
# Usage: python3 scripts/partition_port_buffers.py TOP.v PARTITION=NETLIST.v ...
# Exit 0 with PASS, 1 with FAIL and each problem, 2 on unreadable input.
import re
import sys

BUFFER = re.compile(r"^BUFx\d+f?_ASAP7_75t_(R|L|SL)$")


def module(text, name):
    found = re.search(r"^module\s+" + re.escape(name) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not found:
        raise ValueError(f"no module {name}")
    return found.group(2)


def declared(body, kind):
    names = []
    for width, name in re.findall(r"^\s*" + kind + r"\s+(?:\[(\d+):0\]\s+)?(\S+?)\s*;", body, re.M):
        if width:
            names += [f"{name}[{bit}]" for bit in range(int(width) + 1)]
        else:
            names.append(name)
    return names


def instances(body):
    """(cell, instance, {pin: net}) for every instance in a flat netlist."""
    found = []
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S | re.M):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|.*?)\s*\)\s*(?:,|$)", pins, re.S):
            if net.startswith("{"):
                # A bus pin joined bit by bit, most significant bit first
                bits = [bit.strip().lstrip("\\").strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                connections[pin] = net.lstrip("\\").strip()
        found.append((cell, name.lstrip("\\"), connections))
    return found


def loads_by_net(cells):
    nets = {}
    for cell, name, connections in cells:
        for pin, net in connections.items():
            nets.setdefault(net, []).append((cell, name, pin))
    return nets


def main(argv):
    if len(argv) < 3:
        print("usage: partition_port_buffers.py TOP.v PARTITION=NETLIST.v ...")
        return 2
    try:
        top_text = open(argv[1]).read()
        top_name = re.search(r"^module\s+(\w+)", top_text, re.M).group(1)
        top = module(top_text, top_name)
        partitions = {}
        for spec in argv[2:]:
            name, path = spec.split("=", 1)
            partitions[name] = module(open(path).read(), name)
    except (OSError, ValueError, AttributeError) as error:
        print(f"partition_port_buffers FAIL: {error}")
        return 2

    top_cells = instances(top)
    top_nets = loads_by_net(top_cells)
    partition_nets = {name: loads_by_net(instances(body)) for name, body in partitions.items()}
    partition_outputs = {name: set(declared(body, "output")) for name, body in partitions.items()}

    problems = []
    checked = 0
    for port in declared(top, "output"):
        members = top_nets.get(port, [])
        drivers = [member for member in members if member[0] in partitions]
        if not drivers:
            continue
        checked += 1
        if len(members) != 1:
            problems.append(f"{port}: its net holds {len(members)} pins, not the partition's pin alone")
            continue
        cell, instance, pin = drivers[0]
        if pin not in partition_outputs[cell]:
            problems.append(f"{port}: {instance}/{pin} is no output of {cell}")
            continue
        inside = partition_nets[cell].get(pin, [])
        buffers = [member for member in inside if BUFFER.match(member[0]) and member[2] == "Y"]
        if len(buffers) != 1 or len(inside) != 1:
            found = ", ".join(f"{member[1]}/{member[2]} ({member[0]})" for member in inside) or "nothing"
            problems.append(f"{port}: {cell} port {pin} meets {found}, not one buffer's output")
    if checked == 0:
        problems.append("no top output port is driven by a partition's pin")
    for problem in problems[:20]:
        print(f"    {problem}")
    if len(problems) > 20:
        print(f"    and {len(problems) - 20} more")
    verdict = "FAIL" if problems else "PASS"
    print(f"partition_port_buffers {verdict}: {checked} ports driven by a partition pin, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
