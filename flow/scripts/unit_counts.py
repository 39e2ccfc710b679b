#!/usr/bin/env python3
# ============================================================================
# unit_counts.py : cells and area of each unit of the plan
# ============================================================================

import re
import sys
from collections import defaultdict

# Unit instance -> (plan group, module)
UNITS = {
    "u_canceller/u_lane":          ("Lanes", "ec_fir_lane"),
    "u_canceller/u_lms":           ("LMS, symbol window, tree, subtractor, ports", "ec_lms"),
    "u_canceller/u_symbol_window": ("LMS, symbol window, tree, subtractor, ports", "ec_symbol_window"),
    "u_canceller/u_sum_tree":      ("LMS, symbol window, tree, subtractor, ports", "ec_sum_tree"),
    "u_canceller/u_subtract":      ("LMS, symbol window, tree, subtractor, ports", "ec_subtract"),
    "u_canceller/u_rx_in":         ("LMS, symbol window, tree, subtractor, ports", "ec_rx_in"),
    "u_canceller/u_tx_in":         ("LMS, symbol window, tree, subtractor, ports", "ec_tx_in"),
    "u_estimator/u_correlator":    ("Correlator, pattern, capture, profile, window search", "ec_correlator, ec_sync_pattern"),
    "u_estimator/u_capture":       ("Correlator, pattern, capture, profile, window search", "ec_capture"),
    "u_estimator/u_profile":       ("Correlator, pattern, capture, profile, window search", "ec_profile"),
    "u_estimator/u_window_search": ("Correlator, pattern, capture, profile, window search", "ec_window_search"),
    "u_canceller/u_delay_line":    ("Delay line, tap master control, sequencer", "ec_delay_line"),
    "u_canceller/u_tap_master":    ("Delay line, tap master control, sequencer", "ec_tap_master"),
    "u_estimator/u_control":       ("Delay line, tap master control, sequencer", "ec_control"),
    "u_csr":                       ("Registers, register port and crossing", "ec_csr"),
    "u_reg_port":                  ("Registers, register port and crossing", "ec_reg_port"),
}
# Planned cells; the lanes at about 1,300 each, scaled by the lane count
LANE_CELLS = 1300
PLAN = {
    "Lanes": None,
    "LMS, symbol window, tree, subtractor, ports": 3800,
    "Correlator, pattern, capture, profile, window search": 6500,
    "Delay line, tap master control, sequencer": 1800,
    "Registers, register port and crossing": 2000,
}


def read_areas(liberty_files):
    areas = {}
    for path in liberty_files:
        cell = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def unit_of(path):
    # Generate blocks (g_lane[3]) are not levels of the plan
    parts = [part for part in re.split(r"[./]", path) if not part.startswith("g_")]
    for depth in (2, 1):
        key = "/".join(parts[:depth])
        if key in UNITS:
            return key
    if len(parts) > 1 and parts[0] in ("u_canceller", "u_estimator"):
        return parts[0]
    return "top"


def main():
    netlist, output = sys.argv[1], sys.argv[2]
    areas = read_areas(sys.argv[3:])
    cells = defaultdict(int)
    area = defaultdict(float)
    lanes = set()
    pattern = re.compile(r"^\s+(\w+)\s+(\\\S+|\w\S*)\s*\(")
    for line in open(netlist):
        match = pattern.match(line)
        if not match or match.group(1) not in areas:
            continue
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master.startswith("RM_IHPSG13") or master.startswith("sg13g2_tie"):
            continue
        lane = re.match(r"u_canceller[./]g_lane\[(\d+)\]", name)
        if lane:
            lanes.add(lane.group(1))
        unit = unit_of(name)
        cells[unit] += 1
        area[unit] += areas[master]
    if not cells:
        sys.exit("unit_counts: no cells read from " + netlist)

    rows = []
    for key, (group, module) in UNITS.items():
        count = f"{module} x {len(lanes)}" if module == "ec_fir_lane" else module
        rows.append((group, count, cells.get(key, 0), area.get(key, 0.0)))
    for key, label in (("u_canceller", "ec_canceller (own logic)"), ("u_estimator", "ec_estimator (own logic)"),
                       ("top", "hawkmoth_ec (top level)")):
        rows.append(("Unit tops", label, cells.get(key, 0), area.get(key, 0.0)))

    with open(output, "w") as out:
        out.write("Cells by unit at synthesis, before scan (macros and tie cells left out).\n\n")
        out.write("=" * 52 + " " + "=" * 34 + " " + "=" * 7 + " " + "=" * 11 + "\n")
        out.write(f"{'Plan group':52} {'Unit':34} {'Cells':>7} {'Area um2':>11}\n")
        out.write("=" * 52 + " " + "=" * 34 + " " + "=" * 7 + " " + "=" * 11 + "\n")
        for group, unit, count, unit_area in rows:
            out.write(f"{group:52} {unit:34} {count:7d} {unit_area:11.0f}\n")
        out.write("=" * 52 + " " + "=" * 34 + " " + "=" * 7 + " " + "=" * 11 + "\n\n")
        out.write("Against the planned split.\n\n")
        out.write("=" * 52 + " " + "=" * 8 + " " + "=" * 8 + " " + "=" * 6 + "\n")
        out.write(f"{'Plan group':52} {'Planned':>8} {'Counted':>8} {'Ratio':>6}\n")
        out.write("=" * 52 + " " + "=" * 8 + " " + "=" * 8 + " " + "=" * 6 + "\n")
        total = 0
        PLAN["Lanes"] = LANE_CELLS * len(lanes)
        for group, planned in PLAN.items():
            counted = sum(count for g, _, count, _ in rows if g == group)
            total += counted
            out.write(f"{group:52} {planned:8d} {counted:8d} {counted / planned:6.2f}\n")
        top = sum(count for g, _, count, _ in rows if g == "Unit tops")
        out.write(f"{'Unit tops':52} {'':>8} {top:8d} {'':>6}\n")
        total += top
        out.write(f"{'Total':52} {sum(PLAN.values()):8d} {total:8d} {total / sum(PLAN.values()):6.2f}\n")
        out.write("=" * 52 + " " + "=" * 8 + " " + "=" * 8 + " " + "=" * 6 + "\n")
    print(open(output).read())


if __name__ == "__main__":
    main()
