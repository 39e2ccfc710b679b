#!/usr/bin/env python3
# ============================================================================
# heavy_cycle.py : supply charge of the heaviest clock cycle
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^sg13g2_s?dfr")
MACRO = re.compile(r"^RM_IHPSG13_")
CLOCK_GATE = "sg13g2_slgcp_1"
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")
PHYSICAL = re.compile(r"^sg13g2_(decap|fill|antenna)")
TAP_GATE = re.compile(r"\.g_tap\[\d+\]\.u_gate\.u_cell$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCKS = ("clk", "reg_clk")
MIN_OPENINGS = 100
DUTY_BINS = [0.0, 0.001, 0.01, 0.05, 0.08, 0.095, 0.105, 0.2, 0.5, 1.01]


def fail(message):
    raise SystemExit(f"heavy_cycle: {message}")


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_netlist(path):
    text = open_input(path).read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module header in {path}")
    instances = {}
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()\s]*)\s*\)", re.S)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text[header.end():], re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("wire", "input", "output", "inout", "assign", "module", "endmodule"):
            continue
        pins = {p: n.strip().replace("\\", "") for p, n in pin.findall(body)}
        instances[name.replace("\\", "")] = (cell, pins)
    if not instances:
        fail(f"no instances in {path}")
    if "endmodule" not in text[-200:]:
        fail(f"{path} does not end with endmodule")
    return instances


def read_instances(path):
    rows = {}
    lines = open_input(path).read().splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        fail(f"{path} has no instance table header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = map(float, fields[2:])
        except ValueError:
            fail(f"{path}:{number}: cannot parse {line!r}")
        rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        fail(f"no instance rows in {path}")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    complete = False
    for number, line in enumerate(open_input(path), 1):
        line = line.rstrip("\n")
        if line.startswith("foreach {objects setter}"):
            complete = True
            break
        if not line.strip():
            continue
        match = pattern.match(line)
        try:
            if not match:
                raise ValueError
            values = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}:{number}: cannot parse activity line {line!r}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = values
    if not activity:
        fail(f"no activity in {path}")

    # The table ends with the loop that applies it, so a file without it was cut short
    if not complete:
        fail(f"{path} ends before the activity is applied, the file is incomplete")
    return activity


def read_figures(path):
    try:
        report = json.load(open_input(path))
    except json.JSONDecodeError as error:
        fail(f"cannot parse {path}: {error}")
    figures = report.get("figures", {})
    for key in ("power_mw", "workload_ns", "workload_energy_nj"):
        if key not in figures:
            fail(f"no {key} in {path}")
    return report.get("name", "?"), figures


def read_data_pin_energy(path, slew):
    """Internal energy in J of one transition at the D and SCD pins of every register cell."""
    text = open_input(path).read()
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    if not unit or unit.group(2).lower() != "pf" or float(unit.group(1)) != 1.0:
        fail(f"{path} does not give capacitance in pF, so its energy unit is unknown")
    energy = {}
    for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M):
        if not FLOP.match(match.group(1)):
            continue
        following = re.search(r'^\s*cell\s*\(', text[match.end():], re.M)
        body = text[match.end():match.end() + following.start()] if following else text[match.end():]
        pins = {}
        for pin in ("D", "SCD"):
            start = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % pin, body)
            if not start:
                continue
            end = re.search(r'\n\s*pin\s*\(', body[start.end():])
            group = body[start.end():start.end() + end.start()] if end else body[start.end():]
            values = {"rise": [], "fall": []}
            for table in re.finditer(r'(rise|fall)_power\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]*)"\);'
                                     r'\s*values\s*\(\s*\\?\s*"([^"]*)"', group):
                index = [float(x) for x in table.group(2).split(",")]
                points = [float(x) for x in table.group(3).split(",")]
                nearest = min(range(len(index)), key=lambda i: abs(index[i] - slew))
                values[table.group(1)].append(points[nearest])
            if not values["rise"] or not values["fall"]:
                fail(f"no internal power at pin {pin} of {match.group(1)} in {path}")

            # The power run books the rise and the fall energy for every toggle
            # of a data pin, so the two are added here to match its totals.
            pins[pin] = sum(sum(v) / len(v) for v in values.values()) * 1e-12
        energy[match.group(1)] = pins
    if not energy:
        fail(f"no register cells in {path}")
    return energy


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

def trace_clocks(instances):
    """Owner gate and root clock of every clock-network cell and clock sink."""
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
    owner, root_of, role = {}, {}, {}
    stack = [(root, root, None) for root in CLOCKS]
    while stack:
        net, root, gate = stack.pop()
        for name, pin in loads.get(net, ()):
            cell, pins = instances[name]
            if name in role:
                continue
            if FLOP.match(cell) or MACRO.match(cell):
                if pin in ("CLK", "A_CLK", "B_CLK"):
                    role[name] = "macro" if MACRO.match(cell) else "flop"
                    owner[name], root_of[name] = gate, root
                continue
            if cell == CLOCK_GATE and pin == "CLK":
                role[name] = "gate"
                owner[name], root_of[name] = gate, root
                stack.append((pins.get("GCLK"), root, name))
            elif TREE_CELL.match(cell) and pin == "A":
                role[name] = "tree"
                owner[name], root_of[name] = gate, root
                stack.append((pins.get("X") or pins.get("Y"), root, gate))
    return owner, root_of, role


# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------

def split_level(netlist_path, instances_path, activity_path, report_path, cut, pin_energy):
    instances = read_netlist(netlist_path)
    power = read_instances(instances_path)
    activity = read_activity(activity_path)
    name, figures = read_figures(report_path)

    missing = [n for n in instances if n not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power row, first {missing[0]}")
    unlisted = [n for n, row in power.items() if n not in instances and not PHYSICAL.match(row[0])]
    if unlisted:
        fail(f"{len(unlisted)} logic cells in the power table are not in the netlist, first {unlisted[0]}")

    frequency = {}
    for clock in CLOCKS:
        if clock not in activity:
            fail(f"no activity for clock port {clock}")
        frequency[clock] = activity[clock][0] / 2
    owner, root_of, role = trace_clocks(instances)
    gates = [n for n, r in role.items() if r == "gate"]
    if not gates:
        fail(f"no {CLOCK_GATE} on a clock tree in {netlist_path}")

    # every-cycle part, by group and clock
    every = defaultdict(float)
    gated = defaultdict(float)
    tap_data = [0.0, 0.0, 0]
    clamped = [0]
    for instance, (cell, internal, switching, leakage) in power.items():
        every["leakage"] += leakage
        dynamic = internal + switching
        kind = role.get(instance)
        if kind is None:
            if FLOP.match(cell):
                fail(f"register {instance} has no traced clock")
            every["macros" if MACRO.match(cell) else "combinational"] += dynamic
            continue
        clock = root_of[instance]
        gate = owner[instance]
        if kind == "gate":
            # Gate internal power is mostly the latch clocked every cycle, so
            # it stays in the every-cycle part. Its GCLK net moves with the
            # gate's own opening.
            every[f"{clock} clock gates (internal)"] += internal
            gated[instance] += switching
            if gate:
                fail(f"clock gate {instance} sits behind clock gate {gate}")
        elif gate and kind == "flop":
            # D and SCD toggle with the logic in front of them, also while
            # the gate is closed, so that energy is not charged to an opening.
            if cell not in pin_energy:
                fail(f"no data-pin energy for {cell}")
            data = 0.0
            for pin in ("D", "SCD"):
                key = f"{instance}.{pin}"
                if pin not in instances[instance][1]:
                    continue
                if pin not in pin_energy[cell]:
                    fail(f"no internal power at pin {pin} of {cell}")
                if key not in activity:
                    fail(f"no activity at {key}")
                data += activity[key][0] * pin_energy[cell][pin]
            if data > internal:
                clamped[0] += 1
                data = internal
            if TAP_GATE.search(gate):
                tap_data[0] += data
                tap_data[1] += activity[f"{instance}.D"][0]
                tap_data[2] += 1
            else:
                every["gated registers, data pins"] += data
            gated[gate] += dynamic - data
        elif gate:
            gated[gate] += dynamic
        elif kind == "macro":
            every["macros"] += dynamic
        elif kind == "flop":
            every[f"{clock} free-running registers"] += dynamic
        else:
            every[f"{clock} clock tree to the gates"] += dynamic

    # gate openings
    rows = []
    for gate in gates:
        key = f"{gate}.GCLK"
        if key not in activity:
            fail(f"no activity at {key}")
        clock = root_of[gate]
        openings = activity[key][0] / 2
        duty = openings / frequency[clock]
        flops = sum(1 for n, g in owner.items() if g == gate and role[n] == "flop")
        energy = gated[gate] / openings if openings else 0.0
        kind = "tap word" if TAP_GATE.search(gate) else ("inferred" if gate.startswith("clockgate$") else "RTL")
        rows.append({"gate": gate, "clock": clock, "kind": kind, "openings": openings, "duty": duty,
                     "flops": flops, "power": gated[gate], "energy": energy})

    # A gate that opened only a few times in the workload gives no usable
    # energy per opening, so it takes the largest per-register figure of the others.
    seconds = figures["workload_ns"] * 1e-9
    sampled = [g for g in rows if g["openings"] * seconds >= MIN_OPENINGS and g["flops"]]
    if not sampled:
        fail(f"no clock gate opened {MIN_OPENINGS} times in the workload")
    per_flop = max(g["energy"] / g["flops"] for g in sampled)
    for g in rows:
        g["bounded"] = g["openings"] * seconds < MIN_OPENINGS
        if g["bounded"]:
            g["energy"] = g["flops"] * per_flop

    # The write bus reaches every tap word. Where it moves at most once a
    # write, its data-pin energy is spent in the write cycle.
    writes = sum(g["openings"] for g in rows if g["kind"] == "tap word")
    toggles_per_write = tap_data[1] / tap_data[2] / writes if writes and tap_data[2] else 0.0
    tap_bus = {"power": tap_data[0], "writes": writes, "toggles_per_write": toggles_per_write,
               "in_write_cycle": bool(writes) and toggles_per_write <= 1.0}
    if not tap_bus["in_write_cycle"]:
        every["gated registers, data pins"] += tap_data[0]

    total = sum(every.values()) + sum(gated.values()) + (tap_data[0] if tap_bus["in_write_cycle"] else 0.0)
    if abs(total * 1e3 - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        fail(f"split sums to {total * 1e3:.4f} mW, report gives {figures['power_mw']:.4f} mW")
    return {"name": name, "figures": figures, "frequency": frequency, "every": dict(every), "gates": rows,
            "total": total, "cut": cut, "per_flop": per_flop, "tap_bus": tap_bus, "clamped": clamped[0],
            "gated_flops": sum(1 for n, g in owner.items() if g and role[n] == "flop")}


# ----------------------------------------------------------------------------
# Heavy cycle
# ----------------------------------------------------------------------------

def heavy_cycle(level, volts):
    f_clk = level["frequency"]["clk"]
    f_reg = level["frequency"]["reg_clk"]
    every = level["every"]
    cut = level["cut"]

    reg_clk_every = sum(v for k, v in every.items() if k.startswith("reg_clk "))
    clk_every = sum(v for k, v in every.items() if not k.startswith("reg_clk "))
    terms = {}
    terms["every-cycle part"] = clk_every / f_clk

    # A reg_clk edge can land in the heavy cycle, so its domain counts at a full
    # reg_clk cycle rather than spread over the clk cycles.
    terms["one reg_clk cycle"] = reg_clk_every / f_reg

    frequent = [g for g in level["gates"] if g["duty"] >= cut]
    taps = [g for g in level["gates"] if g["duty"] < cut and g["kind"] == "tap word"]
    other = [g for g in level["gates"] if g["duty"] < cut and g["kind"] != "tap word"]
    terms["per-sample gates, all open"] = sum(g["energy"] for g in frequent)
    terms["one tap word"] = max((g["energy"] for g in taps), default=0.0)
    bus = level["tap_bus"]
    terms["tap write bus"] = bus["power"] / bus["writes"] if bus["in_write_cycle"] else 0.0
    terms["other rare gates, all open"] = sum(g["energy"] for g in other)
    heavy = sum(terms.values())

    # Upper bound: the data energy of a whole sample period (combinational
    # logic and the data pins of gated registers) lands in the heavy cycle.
    data = (every.get("combinational", 0.0) + every.get("gated registers, data pins", 0.0)) / f_clk
    conservative = dict(terms)
    conservative["data energy of the other 9 cycles"] = 9 * data
    heavy_conservative = sum(conservative.values())
    average = level["total"] / f_clk
    return {"terms": terms, "heavy": heavy, "heavy_conservative": heavy_conservative,
            "data": data, "average": average, "conservative": conservative,
            "frequent": frequent, "taps": taps, "other": other, "volts": volts}


def duty_histogram(gates):
    rows = []
    for low, high in zip(DUTY_BINS, DUTY_BINS[1:]):
        inside = [g for g in gates if low <= g["duty"] < high]
        kinds = defaultdict(int)
        for g in inside:
            kinds[g["kind"]] += 1
        rows.append((low, min(high, 1.0), len(inside), kinds, sum(g["power"] for g in inside)))
    return rows


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(intro, header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [intro, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(x).ljust(w) for x, w in zip(row, widths)) for row in rows]
    return lines + [rule, ""]


def pj(joules):
    return f"{joules * 1e12:.1f}"


def nc(joules, volts):
    return f"{joules / volts * 1e9:.4f}"


def dip(joules, volts, decap, idle):
    return f"{joules / volts / (decap + idle) * 1e3:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Supply charge of the heaviest clock cycle (estimate).")
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("NAME", "NETLIST", "INSTANCES", "ACTIVITY", "REPORT"),
                        help="one power run; give --level once for each level")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty of the power runs")
    parser.add_argument("--data-slew", type=float, default=0.1, help="ns, for the data-pin energy")
    parser.add_argument("--volts", type=float, default=1.20)
    parser.add_argument("--cut", type=float, default=0.08, help="duty at which a gate counts as per-sample")
    parser.add_argument("--decap-pf", type=float, nargs="+", default=[3500.0, 3424.0])
    parser.add_argument("--idle-pf", type=float, default=410.0)
    parser.add_argument("--allowance-mv", type=float, default=84.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pin_energy = read_data_pin_energy(args.liberty, args.data_slew)
    results = []
    for name, netlist, instances, activity, report in args.level:
        level = split_level(netlist, instances, activity, report, args.cut, pin_energy)
        results.append((name, level, heavy_cycle(level, args.volts)))

    volts = args.volts
    idle = args.idle_pf * 1e-12
    text = [".. Generated by scripts/heavy_cycle.py. Do not edit.", ""]
    title = "Heaviest clock cycle of a sample period (estimate)"
    text += [title, "=" * len(title), ""]

    # every-cycle split
    for name, level, heavy in results:
        rows = [[k, f"{v * 1e3:.3f}"] for k, v in sorted(level["every"].items())]
        gated_total = sum(g["power"] for g in level["gates"])
        rows.append(["behind the clock gates", f"{gated_total * 1e3:.3f}"])
        rows.append(["sum", f"{level['total'] * 1e3:.3f}"])
        rows.append(["power_mw in the power run", f"{level['figures']['power_mw']:.3f}"])
        text += table(f"The workload power of {name} ({level['name']}) is split below in mW.",
                      ["part", "mW"], rows)

    # duty distribution
    for name, level, heavy in results:
        rows = []
        for low, high, count, kinds, power in duty_histogram(level["gates"]):
            rows.append([f"{low:.3f} to {high:.3f}", count, kinds.get("tap word", 0), kinds.get("RTL", 0),
                         kinds.get("inferred", 0), f"{power * 1e3:.3f}"])
        text += table(f"The clock gates of {name} are counted below by duty (openings per clk cycle). "
                      f"Gates at a duty of {args.cut} or more are taken as opening in the heavy cycle.",
                      ["duty", "gates", "tap word", "other RTL", "inferred", "gated mW"], rows)

    rows = []
    for name, level, heavy in results:
        bus = level["tap_bus"]
        for label, gates in (("per-sample", heavy["frequent"]), ("tap word", heavy["taps"]),
                             ("other rare", heavy["other"])):
            if gates:
                rows.append([name, label, len(gates), sum(g["flops"] for g in gates),
                             sum(g["bounded"] for g in gates), f"{max(g['energy'] for g in gates) * 1e12:.2f}",
                             f"{sum(g['energy'] for g in gates) * 1e12:.1f}"])
    text += table(f"The energy per opening is summarised below in pJ (estimate). A gate with fewer than "
                  f"{MIN_OPENINGS} openings in the workload is bounded at its register count times the "
                  f"largest energy per register and opening of the other gates.",
                  ["level", "gates", "count", "registers", "bounded", "largest", "sum"], rows)

    # heavy cycle
    labels = list(results[0][2]["terms"])
    rows = []
    for label in labels:
        rows.append([label] + [pj(h["terms"][label]) for _, _, h in results])
    rows.append(["heavy cycle"] + [pj(h["heavy"]) for _, _, h in results])
    rows.append(["data energy of the other 9 cycles"] + [pj(h["conservative"]["data energy of the other 9 cycles"]) for _, _, h in results])
    rows.append(["heavy cycle, upper bound"]
                + [pj(h["heavy_conservative"]) for _, _, h in results])
    rows.append(["average cycle"] + [pj(h["average"]) for _, _, h in results])
    text += table("The energy of the heaviest clk cycle is built up below in pJ (estimate).",
                  ["term"] + [name for name, _, _ in results], rows)

    rows = []
    for name, level, heavy in results:
        for label, energy in (("average", heavy["average"]), ("heavy", heavy["heavy"]),
                              ("heavy, upper bound", heavy["heavy_conservative"])):
            rows.append([name, label, nc(energy, volts)]
                        + [dip(energy, volts, c * 1e-12, idle) for c in args.decap_pf])
    text += table(f"The charge per cycle at {volts:.2f} V and the supply dip Q / (C_decap + "
                  f"{args.idle_pf:.0f} pF) are given below (estimate). The allowance is "
                  f"{args.allowance_mv:.0f} mV.",
                  ["level", "cycle", "Q nC"] + [f"dip mV at {c:.0f} pF" for c in args.decap_pf], rows)

    with open(args.out, "w") as handle:
        handle.write("\n".join(text))

    # key lines
    for name, level, heavy in results:
        bus = level["tap_bus"]
        print(f"{name}: {len(level['gates'])} clock gates, {len(heavy['frequent'])} at duty >= {args.cut}, "
              f"{len(heavy['taps'])} tap-word gates, {len(heavy['other'])} other rare gates, "
              f"{sum(g['bounded'] for g in level['gates'])} with fewer than {MIN_OPENINGS} openings")
        print(f"  {level['gated_flops']} gated registers, {level['clamped']} with data-pin energy above "
              f"their internal power; {level['per_flop'] * 1e15:.1f} fJ per register and opening at most; "
              f"tap writes {bus['writes'] / 1e6:.3f} M/s, {bus['toggles_per_write']:.3f} bus toggles per bit "
              f"and write, bus energy {'in the write cycle' if bus['in_write_cycle'] else 'every cycle'}")
        for label, energy in heavy["terms"].items():
            print(f"  {label:36s} {pj(energy):>8s} pJ")
        for label, energy in (("average", heavy["average"]), ("heavy", heavy["heavy"]),
                              ("heavy, upper bound", heavy["heavy_conservative"])):
            dips = "  ".join(f"{dip(energy, volts, c * 1e-12, idle)} mV @ {c:.0f} pF" for c in args.decap_pf)
            print(f"  {label:20s} {pj(energy):>8s} pJ  {nc(energy, volts)} nC  {dips}")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    sys.exit(main())
