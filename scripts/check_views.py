# ==============================================================================
# check_views.py : partition Liberty views against their netlists
# ==============================================================================
import os
import re
import subprocess
import sys

HANDOFF   = os.environ.get("HANDOFF", "build/handoff")
LOGS      = os.environ.get("VIEW_LOGS", "build/scripts/views")
LEVELS    = os.environ.get("VIEW_LEVELS", "tuba_gen tuba_interp").split()
CORNERS   = os.environ.get("VIEW_CORNERS", "slow typical fast").split()
TOLERANCE = 2.0
TIME_OUT  = 3600

# Liberty timing types and the netlist figure that each one is held to
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
DELAYS = {"rising_edge": "clock_to_output", "combinational": "through"}
SIDES  = {"setup": "max", "hold": "min", "clock_to_output": "max", "through": "max"}
IGNORED = {"min_clock_tree_path", "max_clock_tree_path"}

problems = []
rows = []
notes = []


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
def liberty_tree(path):
    root = {"name": "", "args": "", "attrs": {}, "groups": []}
    stack = [root]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            opened = re.match(r'(\w+)\s*\((.*)\)\s*\{$', text)
            complex_attr = re.match(r'(\w+)\s*\((.*)\)\s*;$', text)
            simple = re.match(r'(\w+)\s*:\s*(.*?)\s*;?$', text)
            if opened:
                group = {"name": opened.group(1), "args": opened.group(2).strip().strip('"'),
                         "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
            elif text == "}":
                stack.pop()
                if not stack:
                    raise ValueError(f"{path}:{number}: unbalanced brace")
            elif complex_attr:
                stack[-1]["attrs"][complex_attr.group(1)] = complex_attr.group(2)
            elif simple:
                stack[-1]["attrs"][simple.group(1)] = simple.group(2).strip('"')
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {text}")
    if len(stack) != 1:
        raise ValueError(f"{path}: unclosed group {stack[-1]['name']}")
    return root


def numbers(text):
    return [float(value) for value in text.strip('"').replace('"', "").split(",")]


def table_at(table, load, where):
    values = numbers(table["attrs"]["values"])
    if table["args"] == "scalar":
        return values[0]
    if "index_2" in table["attrs"] or "index_1" not in table["attrs"]:
        raise ValueError(f"{where}: table {table['name']} is not indexed by load alone")
    index = numbers(table["attrs"]["index_1"])
    if len(index) != len(values) or len(index) < 2:
        raise ValueError(f"{where}: table {table['name']} has {len(index)} loads and {len(values)} values")
    span = 0
    while span < len(index) - 2 and load > index[span + 1]:
        span += 1
    low, high = index[span], index[span + 1]
    return values[span] + (values[span + 1] - values[span]) * (load - low) / (high - low)


def view_arcs(path, level, loads):
    library = liberty_tree(path)
    cells = [group for top in library["groups"] if top["name"] == "library"
             for group in top["groups"] if group["name"] == "cell" and group["args"] == level]
    if len(cells) != 1:
        raise ValueError(f"{path}: no cell {level}")
    pins = [group for group in cells[0]["groups"] if group["name"] == "pin"]
    for bus in (group for group in cells[0]["groups"] if group["name"] == "bus"):
        pins += [group for group in bus["groups"] if group["name"] == "pin"]
    arcs = {}
    for pin in pins:
        for timing in (group for group in pin["groups"] if group["name"] == "timing"):
            where = f"{path}: pin {pin['args']}"
            kind = timing["attrs"].get("timing_type", "combinational")
            related = timing["attrs"].get("related_pin", "")
            if kind in IGNORED:
                continue
            if kind not in CHECKS and kind not in DELAYS:
                raise ValueError(f"{where}: {kind} arc, which the check cannot compare")
            for table in timing["groups"]:
                found = re.match(r"(rise|fall)_(constraint|transition)$|cell_(rise|fall)$", table["name"])
                if not found:
                    raise ValueError(f"{where}: unknown table {table['name']}")
                if found.group(2) == "transition":
                    continue
                rise_fall = found.group(1) or found.group(3)
                if kind in CHECKS:
                    arcs[(CHECKS[kind], pin["args"], related, rise_fall)] = table_at(table, 0.0, where)
                else:
                    # A top reads the table at its own load plus the pin's capacitance.
                    if pin["args"] not in loads:
                        raise ValueError(f"{where}: the netlist session gave no load")
                    load = loads[pin["args"]] + float(pin["attrs"].get("capacitance", 0.0))
                    arcs[(DELAYS[kind], pin["args"], related, rise_fall)] = table_at(table, load, where)
    return arcs


# ------------------------------------------------------------------------------
# Netlist figures
# ------------------------------------------------------------------------------
def netlist_figures(level, corner):
    os.makedirs(LOGS, exist_ok=True)
    log = os.path.join(LOGS, f"{level}_{corner}.log")
    environment = dict(os.environ, LEVEL=level, CORNER=corner, VIEW_DIR=os.path.join(HANDOFF, level))
    with open(log, "w") as handle:
        try:
            subprocess.run(["sta", "-no_init", "-threads", "2", "-exit", "scripts/view_timing.tcl"],
                           env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=TIME_OUT)
        except subprocess.TimeoutExpired:
            raise ValueError(f"sta timed out after {TIME_OUT} s, log {log}")
    figures, loads, done = {}, {}, False
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("figure ") and len(words) == 7:
                kind, port, related, rise_fall, side, value = words[1:]
                figures[(kind, port, related, rise_fall, side)] = float(value)
            elif line.startswith("load ") and len(words) == 3:
                loads[words[1]] = float(words[2])
            elif line.startswith("annotation ") and int(words[1]) > 0:
                raise ValueError(f"{words[1]} nets without parasitics, log {log}")
            elif line.startswith("view_timing done"):
                done = True
            elif line.startswith(("Error", "view_timing FAIL")):
                raise ValueError(f"{line.strip()}, log {log}")
    if not done or not figures:
        raise ValueError(f"the sta session did not finish, log {log}")
    return figures, loads


# ------------------------------------------------------------------------------
# Comparison by port group
# ------------------------------------------------------------------------------
def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def check(level, corner):
    figures, loads = netlist_figures(level, corner)
    arcs = view_arcs(os.path.join(HANDOFF, level, f"{level}_{corner}.lib"), level, loads)
    worst = {}
    for (kind, port, related, rise_fall), view in arcs.items():
        side = SIDES[kind]
        netlist = figures.get((kind, port, related, rise_fall, side))
        if netlist is None:
            problems.append(f"{level} {corner}: the view has a {kind} arc {related} to {port} {rise_fall} "
                            f"that the netlist does not time")
            continue
        difference = view - netlist
        key = (group_of(port), kind)
        if key not in worst or abs(difference) > abs(worst[key][2]):
            worst[key] = (view, netlist, difference, port, rise_fall)
        if abs(difference) > TOLERANCE:
            problems.append(f"{level} {corner}: {kind} {port} {rise_fall}: view {view:.1f} ps, "
                            f"netlist {netlist:.1f} ps, {difference:+.1f} ps")
    for (kind, port, related, rise_fall, side), netlist in figures.items():
        if side == SIDES[kind] and (kind, port, related, rise_fall) not in arcs:
            problems.append(f"{level} {corner}: the netlist times a {kind} path {related} to {port} {rise_fall} "
                            f"that the view has no arc for")

    # Early delay arcs, which a view of one delay per arc cannot hold
    early = [(arcs[key[:4]] - value, key[1]) for key, value in figures.items()
             if key[0] in DELAYS.values() and key[4] == "min" and key[:4] in arcs]
    if early and max(early)[0] > 0:
        gap, port = max(early)
        notes.append(f"{level} {corner}: early delay arcs up to {gap:.1f} ps under the view's arc (at {port})")
    for (group, kind), (view, netlist, difference, port, rise_fall) in sorted(worst.items()):
        rows.append((level, group, corner, kind, view, netlist, difference, f"{port} {rise_fall}"))


for level in LEVELS:
    for corner in CORNERS:
        try:
            check(level, corner)
        except (OSError, ValueError) as error:
            problems.append(f"{level} {corner}: {error}")

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
result = "FAIL" if problems else "PASS"
print(f"views {result}: {' '.join(LEVELS)} at {' '.join(CORNERS)}, tolerance {TOLERANCE:.1f} ps, in {HANDOFF}")
for problem in problems:
    print(f"    {problem}")
for note in notes:
    print(f"    note: {note}")
print(f"    {'level':<12} {'group':<14} {'corner':<8} {'arc':<16} {'view':>8} {'netlist':>8} {'diff':>6}  worst at")
for level, group, corner, kind, view, netlist, difference, where in rows:
    print(f"    {level:<12} {group:<14} {corner:<8} {kind:<16} {view:8.1f} {netlist:8.1f} {difference:+6.1f}  {where}")
sys.exit(1 if problems else 0)
