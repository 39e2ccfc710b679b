#!/usr/bin/env python3
# ============================================================================
# mutant_block_check.py : speculative reduction and PDR on two block sides
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys
import time

import numpy as np

EQUAL, DIFFERENT, UNDECIDED = 0, 1, 2


def say(text):
    print(f"mutant_block_check: {text}", flush=True)


def fail(text):
    say(text)
    sys.exit(UNDECIDED)


# ----------------------------------------------------------------------------
# One side as written by Yosys
# ----------------------------------------------------------------------------

class Side:
    def __init__(self, aig, names):
        data = open(aig, "rb").read()
        end = data.index(b"\n")
        head = data[:end].split()
        if head[0] != b"aig" or len(head) != 6:
            fail(f"{aig}: not a plain binary AIGER file")
        self.maxvar, self.ninputs, self.nlatches, self.noutputs, self.nands = map(int, head[1:])
        if self.maxvar != self.ninputs + self.nlatches + self.nands:
            fail(f"{aig}: the variables are not numbered as expected")
        lines = data[end + 1:].split(b"\n", self.nlatches + self.noutputs)
        self.latch_next = [int(line.split()[0]) for line in lines[:self.nlatches]]
        if any(len(line.split()) > 1 and line.split()[1] != b"0" for line in lines[:self.nlatches]):
            fail(f"{aig}: a register does not start at zero")
        self.outputs = [int(line) for line in lines[self.nlatches:self.nlatches + self.noutputs]]
        rest = lines[-1]
        self.ands = np.zeros((self.nands, 2), dtype=np.int64)
        position = 0
        first = self.ninputs + self.nlatches + 1
        for k in range(self.nands):
            lhs = 2 * (first + k)
            deltas = []
            for _ in range(2):
                value, shift = 0, 0
                while True:
                    byte = rest[position]
                    position += 1
                    value |= (byte & 0x7F) << shift
                    shift += 7
                    if not byte & 0x80:
                        break
                deltas.append(value)
            a = lhs - deltas[0]
            self.ands[k] = (a, a - deltas[1])

        # Ports by the symbol table, registers by the map, which also lists
        # the names that Yosys gave them
        self.input_names = [None] * self.ninputs
        self.output_names = [None] * self.noutputs
        for line in rest[position:].decode().split("\n"):
            if line == "c":
                break
            if line[:1] in ("i", "o"):
                index, name = line[1:].split(" ", 1)
                (self.input_names if line[0] == "i" else self.output_names)[int(index)] = name
        # A register that drives a port directly may have lost its own name,
        # and then goes by the first of the wires it drives
        aliases = [[] for _ in range(self.nlatches)]
        for line in open(names):
            kind, index, bit, name = line.split(maxsplit=3)
            if kind == "latch":
                aliases[int(index)].append(f"{name.strip()}[{bit}]")
        self.latch_names = []
        for names_of_one in aliases:
            own = [name[len("proof_state."):] for name in names_of_one if name.startswith("proof_state.")]
            self.latch_names.append(own[0] if own else f"wire {min(names_of_one)}" if names_of_one else None)
        if None in self.input_names or None in self.output_names:
            fail(f"{names}: a port bit has no name")

    def levels(self):
        """AND gates grouped by depth, for simulation one level at a time."""
        depth = np.zeros(self.maxvar + 1, dtype=np.int64)
        first = self.ninputs + self.nlatches + 1
        for k in range(self.nands):
            a, b = self.ands[k]
            depth[first + k] = 1 + max(depth[a >> 1], depth[b >> 1])
        groups = []
        gate_depth = depth[first:]
        for level in range(1, int(gate_depth.max(initial=0)) + 1):
            chosen = np.nonzero(gate_depth == level)[0]
            a, b = self.ands[chosen, 0], self.ands[chosen, 1]
            groups.append((first + chosen, a >> 1, (a & 1).astype(bool), b >> 1, (b & 1).astype(bool)))
        return groups


class Simulator:
    """Bit-parallel simulation of one side, one uint64 word of lanes."""

    def __init__(self, side):
        self.side = side
        self.groups = side.levels()
        self.latches = np.arange(side.ninputs + 1, side.ninputs + side.nlatches + 1)
        self.next = np.array(side.latch_next, dtype=np.int64)
        self.outs = np.array(side.outputs, dtype=np.int64)
        self.reset()

    def reset(self):
        self.values = np.zeros(self.side.maxvar + 1, dtype=np.uint64)

    def step(self, inputs):
        """Evaluate one step from the given input words and return output words."""
        values = self.values
        values[1:self.side.ninputs + 1] = inputs
        for target, a, a_neg, b, b_neg in self.groups:
            left = np.where(a_neg, ~values[a], values[a])
            right = np.where(b_neg, ~values[b], values[b])
            values[target] = left & right
        self.state = values[self.latches].copy()
        outputs = self.literals(self.outs)
        following = self.literals(self.next)
        values[self.latches] = following
        return outputs

    def literals(self, literals):
        words = self.values[literals >> 1]
        return np.where((literals & 1).astype(bool), ~words, words)


# ----------------------------------------------------------------------------
# Speculatively reduced miter
# ----------------------------------------------------------------------------

class Miter:
    def __init__(self, gold, gate):
        self.gold, self.gate = gold, gate
        if sorted(gold.input_names) != sorted(gate.input_names):
            fail("the two sides have different inputs")
        if sorted(gold.output_names) != sorted(gate.output_names) or len(set(gold.output_names)) != gold.noutputs:
            fail("the two sides have different outputs")
        inputs = {name: index for index, name in enumerate(gold.input_names)}
        outputs = {name: index for index, name in enumerate(gate.output_names)}
        self.gate_input = [inputs[name] for name in gate.input_names]
        self.gate_output = np.array([outputs[name] for name in gold.output_names], dtype=np.int64)
        where = {name: index for index, name in enumerate(gold.latch_names) if name is not None}
        if len(where) != sum(name is not None for name in gold.latch_names):
            fail("two registers of one side have the same name")
        self.pairs = {}
        for index, name in enumerate(gate.latch_names):
            if name in where:
                self.pairs[index] = where[name]

    def build(self, candidates):
        """The reduced miter for these candidate pairs, gate latch to gold latch."""
        gold, gate = self.gold, self.gate
        table = {}
        ands = []
        inputs = gold.ninputs
        gold_base = inputs + 1
        gate_base = gold_base + gold.nlatches
        next_var = gate_base + gate.nlatches

        def conjoin(a, b):
            nonlocal next_var
            if a > b:
                a, b = b, a
            if a == 0:
                return 0
            if a == 1:
                return b
            if a == b:
                return a
            if a ^ 1 == b:
                return 0
            key = (a, b)
            if key not in table:
                table[key] = 2 * next_var
                ands.append((2 * next_var, b, a))
                next_var += 1
            return table[key]

        def xor(a, b):
            return conjoin(conjoin(a, b ^ 1) ^ 1, conjoin(a ^ 1, b) ^ 1) ^ 1

        def translate(side, input_map, latch_map):
            mapping = np.zeros(side.maxvar + 1, dtype=np.int64)
            for index in range(side.ninputs):
                mapping[index + 1] = 2 * (input_map[index] + 1)
            for index in range(side.nlatches):
                mapping[side.ninputs + 1 + index] = latch_map(index)
            first = side.ninputs + side.nlatches + 1
            for k, (a, b) in enumerate(side.ands):
                mapping[first + k] = conjoin(int(mapping[a >> 1]) ^ int(a & 1), int(mapping[b >> 1]) ^ int(b & 1))
            return lambda literal: int(mapping[literal >> 1]) ^ (literal & 1)

        gold_lit = translate(gold, list(range(inputs)), lambda index: 2 * (gold_base + index))
        gate_lit = translate(gate, self.gate_input,
                             lambda index: 2 * (gold_base + candidates[index]) if index in candidates
                             else 2 * (gate_base + index))

        # Every gate register of a pair is read as its gold partner. A pair
        # whose next states come out as the same gate holds by induction and
        # is left out; every other pair and every output is an obligation.
        latches = [(2 * (gold_base + index), gold_lit(literal)) for index, literal in enumerate(gold.latch_next)]
        properties = []
        for index, literal in enumerate(gate.latch_next):
            following = gate_lit(literal)
            if index in candidates and following == latches[candidates[index]][1]:
                continue
            latches.append((2 * (gate_base + index), following))
            if index in candidates:
                properties.append((xor(2 * (gold_base + candidates[index]), 2 * (gate_base + index)),
                                   f"register {gate.latch_names[index]}", index))
        for index, left in enumerate(gold.outputs):
            right = gate.outputs[self.gate_output[index]]
            difference = xor(gold_lit(left), gate_lit(right))
            if difference != 0:
                properties.append((difference, f"output {gold.output_names[index]}", None))
        return latches, ands, properties, inputs

    def write(self, path, latches, ands, properties, inputs):
        """Binary AIGER of the cone of the properties, numbered afresh."""
        defined = {lhs >> 1: (a, b) for lhs, a, b in ands}
        following = {var >> 1: literal for var, literal in latches}
        needed_latches, needed_ands = set(), set()
        stack = [literal >> 1 for literal, _, _ in properties]
        while stack:
            var = stack.pop()
            if var <= inputs or var in needed_ands or var in needed_latches:
                continue
            if var in following:
                needed_latches.add(var)
                stack.append(following[var] >> 1)
            elif var in defined:
                needed_ands.add(var)
                stack += [defined[var][0] >> 1, defined[var][1] >> 1]
            else:
                fail(f"variable {var} of the reduced miter has no driver")
        number = {var: var for var in range(inputs + 1)}
        for var in sorted(needed_latches):
            number[var] = len(number)
        for var in sorted(needed_ands):
            number[var] = len(number)

        def renumber(literal):
            return 2 * number[literal >> 1] + (literal & 1)

        out = bytearray()
        out += f"aig {len(number) - 1} {inputs} {len(needed_latches)} {len(properties)} {len(needed_ands)}\n".encode()
        for var in sorted(needed_latches):
            out += f"{renumber(following[var])}\n".encode()
        for literal, _, _ in properties:
            out += f"{renumber(literal)}\n".encode()
        for var in sorted(needed_ands):
            lhs = 2 * number[var]
            a, b = sorted((renumber(defined[var][0]), renumber(defined[var][1])), reverse=True)
            for delta in (lhs - a, a - b):
                while delta >= 0x80:
                    out.append((delta & 0x7F) | 0x80)
                    delta >>= 7
                out.append(delta)
        open(path, "wb").write(bytes(out))
        return len(needed_latches), len(needed_ands)


# ----------------------------------------------------------------------------
# Traces on the unreduced sides
# ----------------------------------------------------------------------------

def random_inputs(names, frames, generator):
    """Input words for 64 lanes: resets mostly released, scan mode now and then."""
    words = np.zeros((frames, len(names)), dtype=np.uint64)
    for column, name in enumerate(names):
        base = name.split("[")[0]
        bits = generator.integers(0, 2 ** 63, size=frames, dtype=np.uint64) * np.uint64(2) \
            + generator.integers(0, 2, size=frames, dtype=np.uint64)
        if base in ("rst_n", "reg_rst_n"):
            low = np.zeros(frames, dtype=np.uint64)
            for _ in range(4):
                low |= generator.integers(0, 2 ** 63, size=frames, dtype=np.uint64) * np.uint64(2)
            bits = ~(~bits & ~low)
            bits[:2] = 0
        elif base == "scan_mode":
            lanes = generator.integers(0, 2 ** 63, dtype=np.uint64) & generator.integers(0, 2 ** 63, dtype=np.uint64)
            bits[:] = lanes
        elif base in ("reg_req", "reg_write", "reg_addr"):
            held = bits.copy()
            for frame in range(1, frames):
                change = generator.integers(0, 2 ** 63, dtype=np.uint64) & generator.integers(0, 2 ** 63, dtype=np.uint64)
                held[frame] = (held[frame - 1] & ~change) | (bits[frame] & change)
            bits = held
        words[:, column] = bits
    return words


def run_trace(miter, simulators, words, check):
    """Simulate both sides; check(frame, gold_out, gate_out, gold_state, gate_state) may stop it."""
    gold_sim, gate_sim = simulators
    gold_sim.reset()
    gate_sim.reset()
    for frame, row in enumerate(words):
        gold_out = gold_sim.step(row)
        gate_out = gate_sim.step(row[miter.gate_input])[miter.gate_output]
        if check(frame, gold_out, gate_out, gold_sim.state, gate_sim.state):
            return frame
    return None


def separate(miter, simulators, words, gold_index, gate_index, differing, trace_path):
    """Run one trace; exit on a differing output, else mark the pairs that it separates."""
    found = {}

    def check(frame, gold_out, gate_out, gold_state, gate_state):
        hit = first_difference(gold_out, gate_out)
        if hit:
            found["output"] = (frame, *hit)
            return True
        differing[:] |= gold_state[gold_index] != gate_state[gate_index]
        return False

    if run_trace(miter, simulators, words, check) is not None:
        frame, index, lane = found["output"]
        report_difference(miter, frame, index, lane, words, trace_path)
        sys.exit(DIFFERENT)


def first_difference(gold_out, gate_out):
    differ = gold_out ^ gate_out
    bits = np.nonzero(differ)[0]
    if len(bits) == 0:
        return None
    index = int(bits[0])
    lane = int(np.log2(int(differ[index]) & -int(differ[index])))
    return index, lane


def report_difference(miter, frame, index, lane, words, trace_path):
    say(f"DIFFERENT: output {miter.gold.output_names[index]} differs in clk cycle {frame + 1} "
        f"(cycle 1 starts from all zeros)")
    with open(trace_path, "w") as stream:
        stream.write("cycle " + " ".join(miter.gold.input_names) + "\n")
        for number, row in enumerate(words[:frame + 1]):
            stream.write(f"{number + 1} " + " ".join(str((int(word) >> lane) & 1) for word in row) + "\n")
    say(f"input trace in {trace_path}")


# ----------------------------------------------------------------------------
# Refinement loop
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", nargs=2, required=True, metavar=("AIG", "MAP"))
    parser.add_argument("--gate", nargs=2, required=True, metavar=("AIG", "MAP"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--seconds", type=int, default=1800)
    parser.add_argument("--frames", type=int, default=200)
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--each-ms", type=int, default=5000)
    parser.add_argument("--round-seconds", type=int, default=240)
    arguments = parser.parse_args()
    started = time.time()
    work = arguments.work

    gold, gate = Side(*arguments.gold), Side(*arguments.gate)
    miter = Miter(gold, gate)
    simulators = (Simulator(gold), Simulator(gate))
    say(f"{gold.nlatches} and {gate.nlatches} registers, {len(miter.pairs)} paired by name")
    candidates = dict(miter.pairs)

    # Random traces drop pairs that differ and may find an output that does
    generator = np.random.default_rng(1)
    for _ in range(arguments.rounds):
        words = random_inputs(gold.input_names, arguments.frames, generator)
        gate_index = np.array(list(candidates), dtype=np.int64)
        gold_index = np.array(list(candidates.values()), dtype=np.int64)
        differing = np.zeros(len(gate_index), dtype=bool)
        separate(miter, simulators, words, gold_index, gate_index, differing, f"{work}/difference.txt")
        for index in gate_index[differing]:
            del candidates[int(index)]
    say(f"{len(candidates)} pairs left after {arguments.rounds} random traces of {arguments.frames} cycles")

    # Each round tries the obligations of the reduced miter one by one and
    # then all at once. A pair that a trace separates is dropped, and so is
    # one that stays undecided, since fewer speculated pairs never make a
    # proof unsound. Only a run that proves every obligation of one reduced
    # miter gives EQUAL.
    iteration = 0
    while True:
        iteration += 1
        latches, ands, properties, inputs = miter.build(candidates)
        if not properties:
            say("EQUAL: every output and speculated register is equal by structure")
            sys.exit(EQUAL)
        model = f"{work}/reduced_{iteration}.aig"
        kept_latches, kept_ands = miter.write(model, latches, ands, properties, inputs)
        registers = sum(1 for _, _, index in properties if index is not None)
        say(f"round {iteration}: {len(candidates)} pairs, {registers} register and "
            f"{len(properties) - registers} output obligations, {kept_latches} registers, {kept_ands} gates")

        left = int(arguments.seconds - (time.time() - started))
        if left < 10:
            say("UNDECIDED: no time left")
            sys.exit(UNDECIDED)
        limit = min(left, arguments.round_seconds)
        for stale in glob.glob(f"{work}/cex_*.aiw"):
            os.remove(stale)
        log = abc(f"read_aiger {model}; strash; &get; &scorr; &put; "
                  f"pdr -a -H {arguments.each_ms} -T {limit} -X {work}/cex_", f"{work}/abc_{iteration}.log")
        summary = re.search(r"Properties: +All = (\d+)\. +Proved = (\d+)\.", log)
        if summary is None or int(summary[1]) != len(properties):
            fail(f"the model checker gave no summary, see {work}/abc_{iteration}.log")
        proved = {int(number) for number in re.findall(r"Proved output (\d+)", log)}
        if int(summary[2]) == len(properties) and len(proved) == len(properties):
            say(f"EQUAL: PDR proved all {len(properties)} obligations of the reduced miter "
                f"({len(candidates)} speculated pairs)")
            sys.exit(EQUAL)
        witnesses = {int(re.search(r"cex_(\d+)\.aiw$", path)[1]): path for path in glob.glob(f"{work}/cex_*.aiw")}
        open_numbers = [number for number in range(len(properties))
                        if number not in proved and number not in witnesses]
        say(f"round {iteration}: {len(proved)} proved, {len(witnesses)} refuted, {len(open_numbers)} undecided")
        if open_numbers:
            say(f"round {iteration}: open: " + ", ".join(properties[number][1] for number in open_numbers[:6])
                + (" ..." if len(open_numbers) > 6 else ""))
        undecided = {properties[number][2] for number in open_numbers} - {None}

        # Without a trace, all obligations go to PDR at once: for a while
        # when registers are open, since those may differ far from reset,
        # and for the rest of the time when only outputs are
        if not witnesses:
            final = not undecided
            for variant, option, share in (("abstracted", "-t ", 3), ("plain", "", 1)):
                left = int(arguments.seconds - (time.time() - started))
                if left < 10:
                    say("UNDECIDED: no time left")
                    sys.exit(UNDECIDED)
                limit = left // share if final else min(left, arguments.round_seconds) // 2
                say(f"round {iteration}: all obligations at once, {variant} PDR, {limit} s")
                log_path = f"{work}/abc_{iteration}_{variant}.log"
                log = abc(f"read_aiger {model}; strash; &get; &scorr; &put; orpos; pdr {option}-T {limit}; "
                          f"print_status; write_cex -a {work}/cex_all.aiw", log_path)
                status = re.search(r"Status = (-?\d+)", log)
                if status is None:
                    fail(f"the model checker gave no status, see {log_path}")
                if status[1] != "-1":
                    break
            if status[1] == "1":
                say(f"EQUAL: {variant} PDR proved all {len(properties)} obligations of the reduced miter at once "
                    f"({len(candidates)} speculated pairs)")
                sys.exit(EQUAL)
            if status[1] == "0":
                witnesses = {0: f"{work}/cex_all.aiw"}
                undecided = set()
            elif final:
                say(f"UNDECIDED: PDR gave no answer, see {log_path}")
                sys.exit(UNDECIDED)

        # Replay each counterexample's inputs on both sides as they are
        gate_index = np.array(list(candidates), dtype=np.int64)
        gold_index = np.array(list(candidates.values()), dtype=np.int64)
        differing = np.zeros(len(gate_index), dtype=bool)
        for path in witnesses.values():
            separate(miter, simulators, read_witness(path, inputs), gold_index, gate_index, differing,
                     f"{work}/difference.txt")
        if witnesses and not differing.any():
            fail("no counterexample shows an output or a register that differs")
        # An undecided bit takes the rest of its register with it
        open_registers = {miter.gate.latch_names[index].rsplit("[", 1)[0] for index in undecided}
        undecided |= {index for index in candidates
                      if miter.gate.latch_names[index].rsplit("[", 1)[0] in open_registers}
        for index in {int(index) for index in gate_index[differing]} | undecided:
            del candidates[index]
        say(f"round {iteration}: {int(differing.sum())} pairs separated by traces, "
            f"{len(undecided)} undecided pairs no longer speculated")


def abc(script, log_path):
    done = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    log = done.stdout + done.stderr
    open(log_path, "w").write(log)
    return log

def read_witness(path, inputs):
    """Input words of an AIGER witness that starts from zeros, one lane."""
    rows = [line.strip() for line in open(path)]
    rows = [line for line in rows if line and set(line) <= {"0", "1"} and line != "1"]
    if not rows or "1" in rows[0]:
        fail(f"{path} does not start from zeros")
    frames = rows[1:]
    if not frames or any(len(line) != inputs for line in frames):
        fail(f"{path} does not match the inputs")
    return np.array([[1 if char == "1" else 0 for char in line] for line in frames], dtype=np.uint64)

if __name__ == "__main__":
    main()
