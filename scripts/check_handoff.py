# ==============================================================================
# check_handoff.py : hand-off views read back against the database
# ==============================================================================
import os
import re
import sys

import klayout.db as kdb

HANDOFF = os.environ.get("HANDOFF", "build/handoff")
BUILD   = os.environ.get("HANDOFF_BUILD", "build")
LEVELS  = os.environ.get("HANDOFF_LEVELS", "tuba_interp tuba_gen tuba_sfg").split()
CORNERS = ("slow", "typical", "fast")
MODES   = ("func", "shift")
PERIODS = {"func": 889.0, "shift": 10000.0}

problems = []
rows = []


def views(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}.{mode}.sdc" for mode in MODES]
    return names


def read(path):
    with open(path) as handle:
        return handle.read()


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def die_of_def(path):
    units = die = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = [int(value) for value in found.groups()]
            if line.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or rectangular DIEAREA before COMPONENTS")
    return (die[2] - die[0]) / units, (die[3] - die[1]) / units


def netlist_ports(path, level):
    text = read(path)
    found = re.search(r"^module\s+" + re.escape(level) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not found:
        raise ValueError(f"{path}: no module {level}")
    names, body = found.groups()
    ports = {}
    for statement in body.split(";"):
        declared = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$", statement)
        if declared:
            direction, high, low, name = declared.groups()
            width = abs(int(high) - int(low)) + 1 if high else 1
            ports[name] = (direction, width)
    listed = [name.strip() for name in names.split(",")]
    if sorted(listed) != sorted(ports):
        raise ValueError(f"{path}: the port list and the declarations of {level} differ")
    return ports


def bits(ports):
    names = set()
    for name, (direction, width) in ports.items():
        if width == 1:
            names.add(name)
        else:
            names.update(f"{name}[{index}]" for index in range(width))
    return names


def lef_macro(path, level):
    text = read(path)
    found = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not found:
        raise ValueError(f"{path}: no MACRO")
    name, body = found.groups()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: MACRO {name} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[pin] = use.group(1) if use else "SIGNAL"
    return name, (float(size.group(1)), float(size.group(2))), pins


def liberty_cell(path):
    text = read(path)
    library = re.search(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    cell = re.search(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    if not library or not cell:
        raise ValueError(f"{path}: no library or cell group")
    widths = {}
    for name, body in re.findall(r'type\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        width = re.search(r"bit_width\s*:\s*(\d+)", body)
        if not width:
            raise ValueError(f"{path}: type {name} has no bit_width")
        widths[name] = int(width.group(1))
    ports = {}
    body = text[cell.end():]
    for group in re.finditer(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body, re.M):
        kind, name = group.groups()
        if kind == "pin" and "[" in name:
            continue
        direction = re.search(r"direction\s*:\s*(\w+)", body[group.end():])
        width = 1
        if kind == "bus":
            bus_type = re.search(r'bus_type\s*:\s*"?([^";\s]+)"?', body[group.end():])
            if not bus_type or bus_type.group(1) not in widths:
                raise ValueError(f"{path}: bus {name} has no known bus_type")
            width = widths[bus_type.group(1)]
        if not direction:
            raise ValueError(f"{path}: {kind} {name} has no direction")
        ports[name] = (direction.group(1), width)
    return library.group(1), cell.group(1), ports


def spef_header(path):
    design = None
    name_map = {}
    ports = set()
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET") or line.startswith("*R_NET"):
                break
            elif section == "map" and line.startswith("*"):
                index, name = line.split(None, 1)
                name_map[index] = name.strip()
            elif section == "ports" and line.strip():
                name = line.split()[0]
                ports.add(name_map.get(name, name).replace("\\", ""))
    if design is None:
        raise ValueError(f"{path}: no *DESIGN")
    return design, ports


def gds_top(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    box = tops[0].dbbox()
    return tops[0].name, (box.width(), box.height())


# ------------------------------------------------------------------------------
# Checks by level
# ------------------------------------------------------------------------------
def check(level):
    folder = os.path.join(HANDOFF, level)
    missing = [name for name in views(level) if not os.path.isfile(os.path.join(folder, name))]
    for name in missing:
        problems.append(f"{level}: no view {name}")
    path = lambda name: os.path.join(folder, name)

    # Database outline and netlist ports
    die = die_of_def(os.path.join(BUILD, level, "final.def"))
    ports = netlist_ports(path(f"{level}.v"), level) if f"{level}.v" not in missing else None
    rows.append((level, "DEF", level, f"{die[0]:.3f} x {die[1]:.3f}"))

    # LEF
    if f"{level}.lef" not in missing:
        name, size, pins = lef_macro(path(f"{level}.lef"), level)
        rows.append((level, "LEF", name, f"{size[0]:.3f} x {size[1]:.3f}"))
        if name != level:
            problems.append(f"{level}: LEF macro is {name}")
        if max(abs(size[0] - die[0]), abs(size[1] - die[1])) > 0.001:
            problems.append(f"{level}: LEF size {size[0]} x {size[1]} against the die {die[0]} x {die[1]}")
        signal = {pin for pin, use in pins.items() if use not in ("POWER", "GROUND")}
        if ports is not None and signal != bits(ports):
            problems.append(f"{level}: LEF pins and netlist ports differ: {sorted(signal ^ bits(ports))[:4]}")
        supplies = {pin for pin, use in pins.items() if use in ("POWER", "GROUND")}
        if not supplies:
            problems.append(f"{level}: LEF has no supply pins")
    else:
        supplies = set()

    # GDS
    if f"{level}.gds" not in missing:
        name, size = gds_top(path(f"{level}.gds"))
        rows.append((level, "GDS", name, f"{size[0]:.3f} x {size[1]:.3f}"))
        if name != level:
            problems.append(f"{level}: GDS top cell is {name}")
        if max(abs(size[0] - die[0]), abs(size[1] - die[1])) > 0.001:
            problems.append(f"{level}: GDS extent {size[0]} x {size[1]} against the die {die[0]} x {die[1]}")

    # Liberty, one view per corner
    for corner in CORNERS:
        name = f"{level}_{corner}.lib"
        if name in missing:
            continue
        library, cell, pins = liberty_cell(path(name))
        signal = {pin: value for pin, value in pins.items() if pin not in supplies}
        rows.append((level, f"Liberty {corner}", f"{library}/{cell}", f"{len(signal)} pins"))
        if library != f"{level}_{corner}" or cell != level:
            problems.append(f"{level}: {name} holds {library}/{cell}")
        if ports is not None and signal != ports:
            differ = sorted(set(signal.items()) ^ set(ports.items()))[:4]
            problems.append(f"{level}: {name} pins and netlist ports differ: {differ}")

    # SPEF, one view per corner
    for corner in CORNERS:
        name = f"{level}_{corner}.spef"
        if name in missing:
            continue
        design, spef_ports = spef_header(path(name))
        rows.append((level, f"SPEF {corner}", design, f"{len(spef_ports)} ports"))
        if design != level:
            problems.append(f"{level}: {name} is of {design}")
        if ports is not None and spef_ports != bits(ports):
            problems.append(f"{level}: {name} ports and netlist ports differ: {sorted(spef_ports ^ bits(ports))[:4]}")

    # SDC, one view per mode
    for mode in MODES:
        name = f"{level}.{mode}.sdc"
        if name in missing:
            continue
        clock = re.search(r"create_clock\s+-name\s+core_clk\s+-period\s+(\S+)", read(path(name)))
        rows.append((level, f"SDC {mode}", "core_clk", f"{clock.group(1)} ps" if clock else "-"))
        if not clock or abs(float(clock.group(1)) - PERIODS[mode]) > 0.001:
            problems.append(f"{level}: {name} has no core_clk of {PERIODS[mode]:g} ps")


for level in LEVELS:
    try:
        check(level)
    except (OSError, ValueError) as error:
        problems.append(f"{level}: {error}")

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
result = "FAIL" if problems else "PASS"
print(f"handoff {result}: {len(LEVELS)} levels, {len(views(''))} views each, in {HANDOFF}")
for problem in problems:
    print(f"    {problem}")
print(f"    {'level':<12} {'view':<16} {'name':<26} figure")
for level, view, name, figure in rows:
    print(f"    {level:<12} {view:<16} {name:<26} {figure}")
sys.exit(1 if problems else 0)
