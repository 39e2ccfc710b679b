#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : workload power by group, unit and load enable
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

FLOP = re.compile(r"^sg13g2_s?dfr")
MACRO = re.compile(r"^RM_IHPSG13_")
CLOCK_GATE = "sg13g2_slgcp_1"
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
PHYSICAL = re.compile(r"^sg13g2_(decap|fill|antenna)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
WIDTH_BINS = [(1, 3), (4, 7), (8, 15), (16, None)]
MIN_WIDTHS = [1, 2, 4, 8, 16]
CONE_DEPTH = 4
CONE_LEAVES = 12


def fail(message):
    raise SystemExit(f"power_breakdown: {message}")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def numbers(text):
    return [float(x) for x in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def parse_group(text, start):
    """Return (children, attributes, end) for the group body that starts at start."""
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;]*);'
                       r'|(\w+)\s*\(((?:[^()"]|"[^"]*")*)\)\s*;|/\*.*?\*/|\\\s*\n)', re.S)
    children, attributes = [], {}
    position = start
    while True:
        match = token.match(text, position)
        if not match:
            fail(f"Liberty syntax near character {position}: {text[position:position + 60]!r}")
        position = match.end()
        if match.group(1):
            sub_children, sub_attributes, position = parse_group(text, position)
            children.append((match.group(1), match.group(2).strip().strip('"'), sub_children, sub_attributes))
        elif match.group(3):
            return children, attributes, position
        elif match.group(4):
            attributes[match.group(4)] = match.group(5).strip().strip('"')
        elif match.group(6):
            attributes[match.group(6)] = match.group(7)


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        children, attributes, _ = parse_group(text, match.end())
        pins = {}
        for kind, name, sub_children, sub_attributes in children:
            if kind != "pin":
                continue
            powers = []
            for power_kind, _, tables, power_attributes in sub_children:
                if power_kind != "internal_power":
                    continue
                entry = {"related": power_attributes.get("related_pin", ""),
                         "when": power_attributes.get("when", "")}
                for table_kind, _, _, table in tables:
                    entry[table_kind] = (numbers(table.get("index_1", "0")),
                                         numbers(table.get("index_2", "0")),
                                         numbers(table["values"]))
                powers.append(entry)
            pins[name] = {"direction": sub_attributes.get("direction", ""),
                          "function": sub_attributes.get("function"),
                          "capacitance": float(sub_attributes.get("capacitance", 0)),
                          "power": powers}
        cells[match.group(1)] = pins
    if not cells:
        fail(f"no cells in {path}")
    return cells


def interpolate(axis, x):
    if len(axis) == 1:
        return 0, 0, 0.0
    i = 0
    while i < len(axis) - 2 and x > axis[i + 1]:
        i += 1
    return i, i + 1, (x - axis[i]) / (axis[i + 1] - axis[i])


def lookup(table, x, y=0.0):
    index_1, index_2, values = table
    i0, i1, fx = interpolate(index_1, x)
    if len(index_2) <= 1 or len(values) == len(index_1):
        return values[i0] + (values[i1] - values[i0]) * fx
    columns = len(index_2)
    j0, j1, fy = interpolate(index_2, y)
    at = lambda i, j: values[i * columns + j]
    low = at(i0, j0) + (at(i0, j1) - at(i0, j0)) * fy
    high = at(i1, j0) + (at(i1, j1) - at(i1, j0)) * fy
    return low + (high - low) * fx


def clock_pin_energy(cells, cell, slew_rise, slew_fall, state):
    """Internal energy (pJ) of one clock cycle at pin CLK, averaged over the matching when states."""
    entries = [e for e in cells[cell]["CLK"]["power"] if set(state) <= set(re.findall(r"!?\w+", e["when"]))]
    if not entries:
        fail(f"no CLK internal_power of {cell} for state {state}")
    total = sum(lookup(e["rise_power"], slew_rise) + lookup(e["fall_power"], slew_fall) for e in entries)
    return total / len(entries)


# ----------------------------------------------------------------------------
# Netlist, instances, activity
# ----------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module header in {path}")
    ports = {}
    for direction, body in re.findall(r"^\s*(input|output)\s+(.*?);", text, re.M | re.S):
        for name in re.sub(r"\[\d+:\d+\]", "", body).replace("\\", "").split(","):
            if name.strip():
                ports[name.strip()] = direction
    instances = {}
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()\s]*)\s*\)", re.S)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text[header.end():], re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        instances[name.replace("\\", "")] = (cell, {p: n.strip().replace("\\", "") for p, n in pin.findall(body)})
    if not instances:
        fail(f"no instances in {path}")
    return ports, instances


def read_instances(path):
    rows = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{path} has no instance table header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: cannot parse {line!r}")
        rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(open(path), 1):
        match = pattern.match(line.rstrip("\n"))
        if match:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("set "):
            fail(f"{path}:{number}: cannot parse activity line")
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_power_figures(path):
    figures = json.load(open(path)).get("figures", {})
    if "power_mw" not in figures:
        fail(f"no power_mw in {path}")
    return figures


# ----------------------------------------------------------------------------
# Clock slews and clock net loads from the timer
# ----------------------------------------------------------------------------

TIMER_SCRIPT = """\
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_db {odb}
read_spef {spef}
read_sdc {sdc}
set out [open {slews} w]
foreach pin [get_pins -hierarchical */CLK] {{
    puts $out "[get_full_name $pin]\\t[get_property $pin slew_max_rise]\\t[get_property $pin slew_max_fall]"
}}
close $out
set nets {{}}
foreach pin [get_pins -hierarchical */CLK] {{
    set net [get_nets -quiet -of_objects $pin]
    if {{$net ne ""}} {{ dict set nets [get_full_name $net] 1 }}
}}
foreach net [dict keys $nets] {{ report_net -digits 6 $net }}
puts "TIMER DONE"
"""


def measure_clock_pins(args, out_dir):
    # The timer's results are kept beside the tables of each level, so that
    # one level never reads another's
    stem = os.path.splitext(os.path.basename(args.out))[0]
    slews_path = os.path.join(out_dir, f"{stem}.clock_slews.tsv")
    log_path = os.path.join(out_dir, f"{stem}.clock_nets.log")
    if args.remeasure or not (os.path.exists(slews_path) and os.path.exists(log_path)):
        script = os.path.join(out_dir, f"{stem}.clock_pins.tcl")
        with open(script, "w") as handle:
            handle.write(TIMER_SCRIPT.format(libs=" ".join(args.timer_liberty), odb=args.odb, spef=args.spef,
                                             sdc=args.sdc, slews=slews_path))
        with open(log_path, "w") as log:
            result = subprocess.run(args.timer.split() + ["-no_splash", "-exit", "-threads", str(args.threads), script],
                                    stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0 or "TIMER DONE" not in open(log_path).read():
            fail(f"timer run failed, see {log_path}")
    slews = {}
    for line in open(slews_path):
        name, rise, fall = line.rstrip("\n").split("\t")
        slews[name.replace("\\", "").rsplit("/", 1)[0]] = (float(rise), float(fall))
    nets = {}
    current = None
    for line in open(log_path):
        match = re.match(r"^Net (\S+)", line)
        if match:
            current = match.group(1)
            nets[current] = {}
        match = re.match(r"^\s*(Wire capacitance|Number of loads):\s*(\S+)", line)
        if match and current:
            nets[current][match.group(1)] = float(match.group(2).split("-")[-1])
    if not slews or not nets:
        fail("timer left no clock slews or clock nets")
    return slews, nets


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

def build_loads(instances):
    drivers, loads = {}, defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def trace_clocks(instances, loads, roots):
    """Walk forward from the clock ports. Returns the tree cells with their sinks and the sinks' gate."""
    tree, gated = {}, {}
    sinks_below = {}
    order = []
    stack = [(root, None, None) for root in roots]
    while stack:
        net, parent, gate = stack.pop()
        for name, pin in loads.get(net, ()):
            cell, pins = instances[name]
            if FLOP.match(cell) or MACRO.match(cell):
                if pin in ("CLK", "A_CLK", "B_CLK"):
                    gated[name] = gate
                    if parent:
                        tree.setdefault(parent, set()).add(name)
                continue
            if cell == CLOCK_GATE and pin == "CLK":
                output = pins.get("GCLK")
                child_gate = name
            elif TREE_CELL.match(cell) and pin == "A":
                output = pins.get("X") or pins.get("Y")
                child_gate = gate
            else:
                continue
            if name in sinks_below:
                continue
            sinks_below[name] = set()
            order.append((name, parent))
            if parent:
                tree.setdefault(parent, set()).add(name)
            stack.append((output, name, child_gate))
    # sinks of each tree cell, leaves first
    for name, _ in reversed(order):
        for child in tree.get(name, ()):
            sinks_below[name] |= sinks_below[child] if child in sinks_below else {child}
    return sinks_below, gated


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def unit_of(name, cell):
    if PHYSICAL.match(cell):
        return "physical cells"
    if name.startswith("spare_"):
        return "spare cells"
    parts = name.split(".")
    if len(parts) == 1:
        return None
    if parts[0] in ("u_canceller", "u_estimator") and len(parts) > 2:
        second = re.sub(r"\[\d+\]", "[*]", parts[1])
        if second == "g_lane[*]":
            return "u_canceller.g_lane[*].u_lane"
        return f"{parts[0]}.{second}"
    return parts[0]


def attribute_units(instances, drivers, loads, ports):
    units = {name: unit_of(name, cell) for name, (cell, _) in instances.items()}
    frontier = []
    for name, unit in units.items():
        if unit:
            frontier.append((name, unit))
    for net, (driver, _) in drivers.items():
        if ports.get(net.split("[")[0]) == "output":
            if not units.get(driver):
                units[driver] = "top-level ports"
                frontier.append((driver, "top-level ports"))
    while frontier:
        following = []
        for name, unit in frontier:
            cell, pins = instances[name]
            if FLOP.match(cell) and unit_of(name, cell) != unit:
                continue
            for pin, net in pins.items():
                if pin in OUTPUTS or net not in drivers:
                    continue
                driver = drivers[net][0]
                if units.get(driver) is None:
                    units[driver] = unit
                    following.append((driver, unit))
        frontier = following
    for name, unit in units.items():
        if unit is None:
            units[name] = "unconnected"
    return units


# ----------------------------------------------------------------------------
# Load enables
# ----------------------------------------------------------------------------

def to_python(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, function, "eval")


class Cones:
    def __init__(self, instances, drivers, cells):
        self.instances, self.drivers = instances, drivers
        self.functions = {}
        for cell, pins in cells.items():
            for pin, data in pins.items():
                if data["direction"] == "output" and data["function"] and data["function"] not in ("IQ", "IQN"):
                    self.functions[cell] = (pin, to_python(data["function"]),
                                            [p for p, d in pins.items() if d["direction"] == "input"])

    def root(self, net):
        """Source net through buffers, and whether inverters on the way flip it."""
        inverted = False
        while net in self.drivers:
            name = self.drivers[net][0]
            cell, pins = self.instances[name]
            if BUFFER.match(cell):
                net = pins["A"]
            elif INVERTER.match(cell):
                net, inverted = pins["A"], not inverted
            else:
                break
        return net, inverted

    def through_buffers(self, net):
        while net in self.drivers:
            cell, pins = self.instances[self.drivers[net][0]]
            if not BUFFER.match(cell):
                break
            net = pins["A"]
        return net

    def logic_driver(self, net):
        if net not in self.drivers:
            return None
        name = self.drivers[net][0]
        cell = self.instances[name][0]
        if cell in self.functions and not FLOP.match(cell) and not cell.endswith(("tiehi", "tielo")):
            return name
        return None

    def hold_condition(self, flop):
        cell, pins = self.instances[flop]
        q = pins.get("Q")
        if not q or "D" not in pins:
            return None
        d = self.through_buffers(pins["D"])
        q = self.through_buffers(q)
        if d == q:
            return None
        # grow the cone of D, breadth first
        gates, depth_of = {}, {d: 0}
        leaves = [d]
        for depth in range(CONE_DEPTH):
            expanded = False
            for net in list(leaves):
                if depth_of[net] != depth or net == q:
                    continue
                driver = self.logic_driver(net)
                if not driver:
                    continue
                cell_name, driver_pins = self.instances[driver]
                if any(p not in driver_pins for p in self.functions[cell_name][2]):
                    continue
                inputs = [self.through_buffers(driver_pins[p]) for p in self.functions[cell_name][2]]
                new = [n for n in inputs if n not in depth_of]
                if len(leaves) - 1 + len(new) > CONE_LEAVES:
                    continue
                leaves.remove(net)
                gates[net] = driver
                for n in new:
                    depth_of[n] = depth + 1
                    leaves.append(n)
                expanded = True
            if not expanded:
                break
        if q not in leaves:
            return None
        size = 1 << len(leaves)
        full = (1 << size) - 1
        pattern = {}
        for k, net in enumerate(leaves):
            block = 1 << k
            unit = ((1 << block) - 1) << block
            bits, width = unit, 2 * block
            while width < size:
                bits |= bits << width
                width *= 2
            pattern[net] = bits & full

        def evaluate(net):
            if net not in pattern:
                cell_name, driver_pins = self.instances[gates[net]]
                _, code, inputs = self.functions[cell_name]
                values = {p: evaluate(self.through_buffers(driver_pins[p])) for p in inputs if p in driver_pins}
                pattern[net] = eval(code, {}, values) & full
            return pattern[net]

        evaluate(d)
        q_bits = pattern[q]
        q_block = 1 << leaves.index(q)

        def depends_on_q(bits, region):
            return bool((((bits & ~q_bits) << q_block) ^ (bits & q_bits)) & q_bits & region)

        differ = pattern[d] ^ pattern[q]
        best = None
        for net, bits in pattern.items():
            if net in (d, q) or depends_on_q(bits, full):
                continue
            for value in (0, 1):
                hold = bits if value else (~bits & full)
                if hold and not differ & hold and differ & ~hold & full:
                    key = (bin(hold).count("1"), -depth_of.get(net, 0))
                    if not best or key > best[0]:
                        best = (key, net, value)
        if not best:
            return None
        _, enable, hold_value = best
        # a pure hold mux loads data that does not depend on Q
        load = ~(pattern[enable] if hold_value else ~pattern[enable] & full) & full
        pure = not depends_on_q(pattern[d], load)
        mux_cells = [gates[n] for n in gates if depends_on_q(pattern[n], full)]
        first = self.instances[gates[d]][0] if d in gates else ""
        if first.startswith("sg13g2_mux2"):
            form = "mux2"
        else:
            form = "and-or"
        return {"enable": enable, "hold_value": hold_value, "pure": pure,
                "mux_cells": mux_cells if pure else [], "form": form}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(title, header, rows, note=None):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(x).ljust(w) for x, w in zip(row, widths)))
    lines += [rule, ""]
    if note:
        lines += [note, ""]
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def rtl_pattern(name):
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def group_split(instances_power, netlist_instances, ports):
    drivers, loads = build_loads(netlist_instances)
    roots = [p for p in ("clk", "reg_clk") if p in ports]
    if len(roots) != 2:
        fail("clock ports clk and reg_clk not both in the netlist")
    sinks_below, gated = trace_clocks(netlist_instances, loads, roots)
    groups = Counter()
    for name, (cell, internal, switching, leakage, total) in instances_power.items():
        if name in sinks_below:
            key = "clock gates" if cell == CLOCK_GATE else "clock tree buffers and inverters"
        elif FLOP.match(cell):
            key = "registers"
        elif MACRO.match(cell):
            key = "macros"
        else:
            key = "combinational"
        groups[key] += internal + switching
        groups["leakage"] += leakage
    return groups, sinks_below, gated, drivers, loads


def split_rows(groups, figures):
    order = ["clock tree buffers and inverters", "clock gates", "registers", "combinational", "macros", "leakage"]
    total = sum(groups[k] for k in order)
    rows = [[k, mw(groups[k]), f"{100 * groups[k] / total:.1f}"] for k in order]
    rows.append(["sum", mw(total), "100.0"])
    rows.append(["power_mw in report.json", f"{figures['power_mw']:.3f}", ""])
    rows.append(["difference", f"{total * 1e3 - figures['power_mw']:+.4f}", ""])
    return rows, total


def main():
    parser = argparse.ArgumentParser(description="Workload power by group, unit and load enable.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty of the power run")
    parser.add_argument("--timer", required=True, help="timer command that reads the routed database")
    parser.add_argument("--timer-liberty", nargs="+", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--compare-netlist")
    parser.add_argument("--compare-instances")
    parser.add_argument("--compare-report")
    parser.add_argument("--compare-name", default="comparison")
    parser.add_argument("--name", required=True, help="level name for the tables")
    parser.add_argument("--run", required=True, help="run that made the inputs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--remeasure", action="store_true")
    args = parser.parse_args()

    out_dir = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(out_dir, exist_ok=True)

    # inputs
    cells = read_liberty(args.liberty)
    ports, netlist = read_netlist(args.netlist)
    power = read_instances(args.instances)
    activity = read_activity(args.activity)
    figures = read_power_figures(args.report)
    slews, clock_nets = measure_clock_pins(args, out_dir)
    missing = [n for n, (c, _) in netlist.items() if n not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power row, first {missing[0]}")
    unlisted = [n for n, row in power.items() if n not in netlist and not PHYSICAL.match(row[0])]
    if unlisted:
        fail(f"{len(unlisted)} power rows with logic cells are not in the netlist, first {unlisted[0]}")

    # group split
    groups, sinks_below, gated, drivers, loads = group_split(power, netlist, ports)
    split, total = split_rows(groups, figures)
    flops = [n for n, (c, _) in netlist.items() if FLOP.match(c)]
    units = attribute_units(netlist, drivers, loads, ports)

    def clock_rate(name):
        key = f"{name}.CLK"
        if key not in activity:
            fail(f"no activity at {key}")
        return activity[key][0] / 2

    # register clock-pin estimate
    held = (("D", "RESET_B", "!SCE", "Q"), ("!D", "RESET_B", "!SCE", "!Q"))
    clock_pin = {}
    for name in flops:
        cell = netlist[name][0]
        if name not in slews:
            fail(f"no slew at {name}.CLK")
        rise, fall = slews[name]
        energy = sum(clock_pin_energy(cells, cell, rise, fall, s) for s in held) / 2
        clock_pin[name] = (energy, energy * 1e-12 * clock_rate(name))
    register_internal = sum(power[n][1] for n in flops)
    register_switching = sum(power[n][2] for n in flops)
    clock_pin_total = sum(p for _, p in clock_pin.values())
    mean_slew = sum(sum(slews[n]) / 2 for n in flops) / len(flops)

    # unit split
    unit_rows = defaultdict(Counter)
    for name, (cell, internal, switching, leakage, _) in power.items():
        if name in sinks_below:
            below = [s for s in sinks_below[name]] or [name]
            for sink in below:
                unit_rows[units.get(sink) or "clock root"]["clock"] += (internal + switching) / len(below)
            unit_rows["clock tree cells"]["leakage"] += leakage
            continue
        unit = units.get(name) or unit_of(name, cell) or "unconnected"
        if FLOP.match(cell):
            unit_rows[unit]["registers"] += internal + switching
            unit_rows[unit]["count"] += 1
        elif MACRO.match(cell):
            unit_rows[unit]["macros"] += internal + switching
        else:
            unit_rows[unit]["combinational"] += internal + switching
        unit_rows[unit]["leakage"] += leakage

    # load enables
    cones = Cones(netlist, drivers, cells)
    enable_groups = defaultdict(list)
    behind_gate = defaultdict(list)
    forms = Counter()
    free_running = []
    for name in flops:
        if gated.get(name):
            behind_gate[gated[name]].append(name)
            continue
        found = cones.hold_condition(name)
        if not found:
            free_running.append(name)
            continue
        root, inverted = cones.root(found["enable"])
        load_when = (1 - found["hold_value"]) ^ int(inverted)
        forms[(found["form"], "pure hold" if found["pure"] else "hold or update")] += 1
        enable_groups[(root, load_when)].append((name, found))

    def probability_one(net):
        key = "{}.{}".format(*drivers[net]) if net in drivers else net
        return activity[key][1] if key in activity else None

    gate_clk = cells[CLOCK_GATE]["CLK"]["power"]
    gate_out = [e for e in cells[CLOCK_GATE]["GCLK"]["power"] if e["related"] == "CLK"]
    if not gate_clk or not gate_out:
        fail(f"{CLOCK_GATE} has no CLK or GCLK internal power")
    flop_pin_cap = sum(cells[netlist[n][0]]["CLK"]["capacitance"] for n in flops) / len(flops)
    leaf_wire = [v["Wire capacitance"] / v["Number of loads"] for v in clock_nets.values()
                 if v.get("Number of loads")]
    wire_per_sink = sorted(leaf_wire)[len(leaf_wire) // 2]

    group_rows = []
    for (root, load_when), members in enable_groups.items():
        p_one = probability_one(root)
        if p_one is None:
            fail(f"no static probability for enable net {root}")
        duty = p_one if load_when else 1 - p_one
        names = [m[0] for m in members]
        rate = sum(clock_rate(n) for n in names) / len(names)
        slew = sum(sum(slews[n]) / 2 for n in names) / len(names)
        pin_power = sum(clock_pin[n][1] for n in names)
        load_cap = len(names) * (flop_pin_cap + wire_per_sink)
        gate_energy = sum(lookup(e["rise_power"], slew) + lookup(e["fall_power"], slew) for e in gate_clk) / len(gate_clk)
        gate_energy += duty * sum(lookup(e["rise_power"], slew, load_cap) + lookup(e["fall_power"], slew, load_cap)
                                  for e in gate_out) / len(gate_out)
        saving = pin_power * (1 - duty) - gate_energy * 1e-12 * rate
        mux = sum(power[c][1] + power[c][2] for m in members for c in m[1]["mux_cells"])
        unit = Counter(units[n] for n in names).most_common(1)[0][0]
        group_rows.append({"unit": unit, "enable": root, "load_when": load_when, "bits": len(names),
                           "duty": duty, "rate": rate, "pin_power": pin_power, "saving": saving, "mux": mux,
                           "pattern": Counter(rtl_pattern(n) for n in names).most_common(1)[0][0]})

    # existing gates
    gated_units = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for gate, names in behind_gate.items():
        row = gated_units[units.get(gate) or "clock tree cells"]
        row[0] += 1
        row[1] += len(names)
        row[2] += sum(clock_rate(n) for n in names)
        row[3] += sum(clock_pin[n][1] for n in names)

    # ------------------------------------------------------------------------
    # write tables
    # ------------------------------------------------------------------------

    text = [f".. Generated by scripts/power_breakdown.py from {args.run}. Do not edit.", ""]
    title = f"Workload power breakdown of {args.name}"
    text += [title, "=" * len(title), ""]

    text.append(table("The split by group is given below in mW. Leakage of every cell is in its own row.",
                      ["group", "mW", "%"], split))
    text.append(table("The register internal power is split below into an estimate of the clock-pin part "
                      "(data held) and the remainder.",
                      ["part", "mW"],
                      [["register internal power", mw(register_internal)],
                       ["clock-pin part (estimate)", mw(clock_pin_total)],
                       ["data part (remainder, estimate)", mw(register_internal - clock_pin_total)],
                       ["register switching power (Q nets)", mw(register_switching)]],
                      f"The clock-pin part uses the CLK internal power with D equal to Q at the slew of each "
                      f"flop clock pin (mean {mean_slew:.4f} ns) and the clock rate at the pin."))

    rows = []
    order = sorted(unit_rows, key=lambda u: -sum(unit_rows[u][k] for k in
                                                 ("clock", "registers", "combinational", "macros", "leakage")))
    for unit in order:
        r = unit_rows[unit]
        unit_total = sum(r[k] for k in ("clock", "registers", "combinational", "macros", "leakage"))
        rows.append([unit, mw(r["clock"]), mw(r["registers"]), mw(r["combinational"]), mw(r["macros"]),
                     mw(r["leakage"]), mw(unit_total), int(r["count"])])
    unit_sum = sum(sum(unit_rows[u][k] for k in ("clock", "registers", "combinational", "macros", "leakage"))
                   for u in unit_rows)
    rows.append(["sum", "", "", "", "", "", mw(unit_sum), len(flops)])
    text.append(table("The split by unit is given below in mW. The clock column and the combinational cells "
                      "without a hierarchical name are attributed by connectivity (estimate).",
                      ["unit", "clock", "registers", "combinational", "macros", "leakage", "total", "flops"], rows))

    text.append(table("The hold forms found in the D cones of the flops are counted below.",
                      ["form", "kind", "flops"],
                      [[f, k, v] for (f, k), v in sorted(forms.items())]))

    rows = []
    for g in sorted(group_rows, key=lambda g: -g["saving"]):
        rows.append([g["unit"], g["pattern"], g["enable"], g["load_when"], g["bits"], f"{g['duty']:.4f}",
                     f"{g['rate'] / 1e6:.2f}", f"{g['pin_power'] * 1e6:.2f}", f"{g['saving'] * 1e6:.2f}",
                     f"{g['mux'] * 1e6:.2f}"])
    text.append(table("Every group of flops with a common load enable is listed below. Power is in uW, the "
                      "clock rate in MHz, and the saving is an estimate.",
                      ["unit", "register", "enable", "load at", "bits", "duty", "clock", "clock pin",
                       "saving", "hold mux"], rows))

    by_unit = defaultdict(lambda: Counter())
    for g in group_rows:
        u = by_unit[g["unit"]]
        u["bits"] += g["bits"]
        u["duty_weight"] += g["duty"] * g["bits"]
        u["saving"] += g["saving"]
        u["mux"] += g["mux"]
        for low, high in WIDTH_BINS:
            if g["bits"] >= low and (high is None or g["bits"] <= high):
                u[f"{low}"] += g["bits"]
    rows = []
    for unit, u in sorted(by_unit.items(), key=lambda item: -item[1]["saving"]):
        rows.append([unit, u["bits"], *[u[f"{low}"] for low, _ in WIDTH_BINS],
                     f"{u['duty_weight'] / u['bits']:.4f}", mw(u["saving"]), mw(u["mux"])])
    text.append(table("The gate-able bits are summarised by unit below. Power is in mW and is an estimate.",
                      ["unit", "bits", "1-3", "4-7", "8-15", "16+", "mean duty", "saving", "hold mux"], rows))

    rows = []
    for width in MIN_WIDTHS:
        chosen = [g for g in group_rows if g["bits"] >= width]
        bits = sum(g["bits"] for g in chosen)
        rows.append([width, len(chosen), bits,
                     f"{sum(g['duty'] * g['bits'] for g in chosen) / bits:.4f}" if bits else "-",
                     mw(sum(g["saving"] for g in chosen)), mw(sum(g["mux"] for g in chosen)),
                     mw(sum(g["saving"] + g["mux"] for g in chosen))])
    text.append(table("The totals for each minimum group width are given below in mW (estimate).",
                      ["min width", "gates", "bits", "mean duty", "clock-pin saving", "hold mux", "sum"], rows,
                      f"A gate costs its CLK internal energy every cycle and its GCLK internal energy at the "
                      f"group load on every enabled cycle. The group load is the flop CLK capacitance "
                      f"({flop_pin_cap * 1e3:.2f} fF) plus the median clock leaf wire per sink "
                      f"({wire_per_sink * 1e3:.2f} fF) for each bit. The leaf net switching that a gate "
                      f"removes is not credited."))

    rows = [[u, g, b, f"{r / b / 1e6:.3f}", f"{p * 1e6:.2f}"] for u, (g, b, r, p) in sorted(gated_units.items())]
    text.append(table(f"Flops behind an existing {CLOCK_GATE} are counted below by unit, with their mean clock "
                      "rate in MHz and clock-pin power in uW (estimate). They are left out of the gate-able count.",
                      ["unit", "gates", "bits", "clock", "clock pin"], rows))

    free_by_unit = defaultdict(lambda: [0, 0.0])
    for n in free_running:
        free_by_unit[units[n]][0] += 1
        free_by_unit[units[n]][1] += clock_pin[n][1]
    rows = [[u, c, mw(p)] for u, (c, p) in sorted(free_by_unit.items(), key=lambda item: -item[1][1])]
    rows.append(["sum", sum(c for c, _ in free_by_unit.values()), mw(sum(p for _, p in free_by_unit.values()))])
    text.append(table("Flops with no load enable and no clock gate are counted below with their clock-pin "
                      "power in mW (estimate).", ["unit", "flops", "clock pin"], rows))

    patterns = defaultdict(list)
    for name in flops:
        patterns[rtl_pattern(name)].append(name)
    status = {n: "gated" for names in behind_gate.values() for n in names}
    status.update({m[0]: "enable" for members in enable_groups.values() for m in members})
    rows = []
    for pattern, names in sorted(patterns.items(), key=lambda item: -sum(clock_pin[n][1] for n in item[1]))[:25]:
        cycles = [clock_rate(n) for n in names]
        d_rate = [activity.get(f"{n}.D", (0, 0))[0] / 2 / c if c else 0 for n, c in zip(names, cycles)]
        q_rate = [activity.get(f"{n}.Q", (0, 0))[0] / 2 / c if c else 0 for n, c in zip(names, cycles)]
        kinds = Counter(status.get(n, "none") for n in names)
        rows.append([pattern, len(names), " ".join(f"{k} {v}" for k, v in sorted(kinds.items())),
                     f"{sum(cycles) / len(cycles) / 1e6:.2f}", f"{sum(d_rate) / len(d_rate):.4f}",
                     f"{sum(q_rate) / len(q_rate):.4f}", mw(sum(clock_pin[n][1] for n in names))])
    text.append(table("The largest register groups by clock-pin power are listed below. The toggle rates are "
                      "transitions per clock cycle, averaged over the bits.",
                      ["register", "bits", "enable", "clock MHz", "D toggles", "Q toggles", "clock pin mW"], rows))

    if args.compare_netlist:
        compare_ports, compare_netlist = read_netlist(args.compare_netlist)
        compare_power = read_instances(args.compare_instances)
        compare_figures = read_power_figures(args.compare_report)
        compare_groups = group_split(compare_power, compare_netlist, compare_ports)[0]
        compare_split, _ = split_rows(compare_groups, compare_figures)
        text.append(table(f"The same group split of {args.compare_name} is given below in mW.",
                          ["group", "mW", "%"], compare_split))

    with open(args.out, "w") as handle:
        handle.write("\n".join(text))

    # key lines
    for row in split:
        print(f"{row[0]:36s} {row[1]:>10s}")
    print(f"{'register clock-pin part (estimate)':36s} {mw(clock_pin_total):>10s}")
    for width in MIN_WIDTHS:
        chosen = [g for g in group_rows if g["bits"] >= width]
        print(f"gate-able min width {width:2d}: {len(chosen):4d} gates {sum(g['bits'] for g in chosen):5d} bits "
              f"saving {mw(sum(g['saving'] + g['mux'] for g in chosen))} mW (estimate)")
    print(f"free-running flops: {len(free_running)}, behind existing gates: "
          f"{sum(len(v) for v in behind_gate.values())}")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    sys.exit(main())
