#!/usr/bin/env python3
# ============================================================================
# mutant_block_model.py : one clk edge a step for the block proof
# ============================================================================

import json
import re
import sys

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
NUMBERED = re.compile(r"\$\d+$")


def fail(message):
    raise SystemExit(f"mutant_block_model: {message}")


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        used = [bit for item in [*module["netnames"].values(), *module["ports"].values()]
                for bit in item["bits"] if isinstance(bit, int)]
        for cell in self.cells.values():
            used += [bit for bits in cell["connections"].values() for bit in bits if isinstance(bit, int)]
        self.next_bit = max(used) + 1
        self.count = 0

    def bits(self, width):
        self.next_bit += width
        return list(range(self.next_bit - width, self.next_bit))

    def add(self, kind, parameters, inputs, width):
        y = self.bits(width)
        self.count += 1
        self.cells[f"$proof${self.count}"] = {
            "hide_name": 1, "type": kind, "attributes": {},
            "parameters": {key: format(value, "b") for key, value in parameters.items()},
            "port_directions": {**{port: "input" for port in inputs}, "Y": "output"},
            "connections": {**inputs, "Y": y},
        }
        return y

    def invert(self, bit):
        return self.add("$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}, {"A": [bit]}, 1)[0]

    def both(self, a, b):
        return self.add("$and", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                        {"A": [a], "B": [b]}, 1)[0]

    def select(self, s, when_low, when_high, into=None):
        y = self.add("$mux", {"WIDTH": len(when_low)}, {"A": when_low, "B": when_high, "S": [s]},
                     len(when_low))
        if into is not None:
            self.cells[f"$proof${self.count}"]["connections"]["Y"] = into
        return y


def one(cell, port):
    bits = cell["connections"][port]
    if len(bits) != 1:
        fail(f"{cell['type']} has a {port} of {len(bits)} bits")
    return bits[0]


def active(net, cell, port):
    bit = one(cell, port)
    return bit if int(cell["parameters"][f"{port}_POLARITY"], 2) else net.invert(bit)


def constant(cell, name):
    value = cell["parameters"][name]
    return ["1" if char == "1" else "0" for char in reversed(value)]


def main():
    source, target = sys.argv[1], sys.argv[2]
    design = json.load(open(source))
    if len(design["modules"]) != 1:
        fail(f"expected one flat module, found {sorted(design['modules'])}")
    name, module = next(iter(design["modules"].items()))
    net = Netlist(module)
    cells = net.cells
    clk = module["ports"]["clk"]["bits"][0]
    reg_clk = module["ports"]["reg_clk"]["bits"][0]

    # Latch-based clock gates: the latch is open while clk is low, so at a
    # rising edge it holds what its D input was in the step that edge ends
    latch_q = {}
    for cell_name, cell in cells.items():
        if cell["type"] == "$dlatch" and cell["connections"]["EN"] == [clk] \
                and int(cell["parameters"]["EN_POLARITY"], 2) == 0:
            latch_q[one(cell, "Q")] = (cell_name, one(cell, "D"))
    gates = {}
    for cell_name, cell in cells.items():
        if cell["type"] == "$and" and len(cell["connections"]["Y"]) == 1:
            inputs = [one(cell, "A"), one(cell, "B")]
            if clk in inputs and inputs[1 - inputs.index(clk)] in latch_q:
                gates[one(cell, "Y")] = (cell_name, *latch_q[inputs[1 - inputs.index(clk)]])

    for gclk, (and_name, latch_name, _) in gates.items():
        latch = one(cells[latch_name], "Q")
        for cell_name, cell in cells.items():
            if cell_name in (and_name, latch_name) or cell["type"] in FLOPS:
                continue
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input" and (gclk in bits or latch in bits):
                    fail(f"clock gate {and_name} also feeds {cell_name}.{port}")
    for port in module["ports"].values():
        if port["direction"] == "output" and any(bit in gates for bit in port["bits"]):
            fail("a gated clock drives an output")

    # Every flop becomes a plain register of the global step. clk rises in
    # every step, reg_clk is read as "reg_clk rises in this step", and an
    # asynchronous reset or load overrides the output at once and the state
    # at the next step.
    counts = {"gated": 0, "reg_clk": 0, "asynchronous": 0}
    names = {}
    for cell_name, cell in list(cells.items()):
        kind = cell["type"]
        if kind in LATCHES:
            continue
        if kind not in FLOPS:
            if kind.startswith(("$ff", "$sdff", "$dffsr", "$mem", "$_")):
                fail(f"cell {cell_name} of type {kind} has no rule here")
            continue
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            fail(f"flop {cell_name} is clocked on a falling edge")

        clock = one(cell, "CLK")
        load = active(net, cell, "EN") if kind.endswith("e") else None
        if clock in gates:
            tick = gates[clock][2]
            counts["gated"] += 1
        elif clock == reg_clk:
            tick = reg_clk
            counts["reg_clk"] += 1
        elif clock == clk:
            tick = None
        else:
            fail(f"flop {cell_name} has a clock that is neither clk, reg_clk nor a clock gate")
        if tick is not None:
            load = tick if load is None else net.both(load, tick)

        # With an override the register keeps its state on bits of its own
        # and the visible value is a multiplexer; without one they are equal
        if kind.startswith("$adff"):
            override, value = active(net, cell, "ARST"), constant(cell, "ARST_VALUE")
        elif kind.startswith("$aldff"):
            override, value = active(net, cell, "ALOAD"), cell["connections"]["AD"]
        else:
            override = None
        width = int(cell["parameters"]["WIDTH"], 2)
        shown = cell["connections"]["Q"]
        state = shown if override is None else net.bits(width)
        following = cell["connections"]["D"]
        if load is not None:
            following = net.select(load, state, following)
        if override is not None:
            following = net.select(override, following, value)
            net.select(override, state, value, into=shown)
            counts["asynchronous"] += 1

        cells[cell_name] = {
            "hide_name": 1, "type": "$dff", "attributes": {},
            "parameters": {"CLK_POLARITY": "1", "WIDTH": format(width, "b")},
            "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
            "connections": {"CLK": [clk], "D": following, "Q": state},
        }
        names.setdefault(NUMBERED.sub("", cell_name), []).append(state)

    # Register names pair the two sides, so memory numbering is dropped, and
    # a name that two registers would share is given to neither
    for key, states in names.items():
        if len(states) == 1:
            module["netnames"][f"proof_state.{key}"] = {"hide_name": 0, "bits": states[0], "attributes": {}}

    for gclk, (and_name, latch_name, _) in gates.items():
        cells.pop(and_name)
        cells.pop(latch_name, None)
    for cell_name, cell in cells.items():
        if cell["type"] in LATCHES:
            fail(f"latch {cell_name} is not part of a clock gate")

    json.dump(design, open(target, "w"))
    print(f"mutant_block_model: {name}: {len(gates)} clock gates, {counts['gated']} gated flops, "
          f"{counts['reg_clk']} reg_clk flops, {counts['asynchronous']} with asynchronous reset or load, "
          f"{sum(len(states) > 1 for states in names.values())} names shared")


if __name__ == "__main__":
    main()
