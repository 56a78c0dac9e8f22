#!/usr/bin/env python3
"""Applies a change list to the routed netlist in memory and checks the changed logic against the release 1.2 RTL."""

import argparse
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from change_list import (ADDRESS_CAPABILITY, COUNTER_WIDTH, DATA_PIN, PLATFORM, SCAN_ENABLE_PIN, SCAN_IN_PIN,
                         SPARE, VERSION_BIT, Design, Failure, Library, Netlist, WORD, counter_flops,
                         pattern, read_back_registers, read_chains)

SATURATED = (1 << COUNTER_WIDTH) - 1


class Result:
    def __init__(self, passed, message):
        self.passed = passed
        self.message = message


def read_changes(path):
    pins, chains = [], []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in ("pin", "chain") or not all(fields[:5]):
            raise Failure(f"{path}:{number}: unread line {line[:80]!r}")
        if fields[0] == "pin":
            pins.append(tuple(fields[1:5]))
        else:
            if not fields[1].isdigit():
                raise Failure(f"{path}:{number}: chain number {fields[1]!r}")
            chains.append((int(fields[1]), fields[2], fields[3], fields[4]))
    if not pins:
        raise Failure(f"{path}: no pin lines")
    return pins, chains


# Counter and prescaler

def output_inverted(design, net):
    """True where a flop's output pin on NET gives the complement of the value it holds."""
    inst, pin = design.driver[net]
    return design.cell(inst).functional(1, 1)[pin] == 0


def counter_setup(design, flops, prescale):
    """The compiled next-state logic of the counter and prescaler, with the role of every source."""
    states = list(flops) + list(prescale)
    data = [design.insts[flop][1][DATA_PIN] for flop in states]
    enables = [design.insts[flop][1][SCAN_ENABLE_PIN] for flop in states]
    evaluate, sources = design.compile(data + enables)
    outputs = {}
    for index, flop in enumerate(states):
        for pin, net in design.insts[flop][1].items():
            if design.direction(flop, pin) == "output":
                outputs[net] = index
    roles = []
    for net in sources:
        inst = design.driver.get(net, (None, None))[0]
        if net in outputs:
            roles.append(("state", outputs[net], output_inverted(design, net)))
        elif inst is None and net == "scan_en":
            roles.append(("constant", 0, False))
        elif inst and inst.startswith("u_jobctl.tick_previous"):
            roles.append(("previous", 0, output_inverted(design, net)))
        elif inst and inst.startswith("u_jobctl.u_tick_sync.data_out"):
            roles.append(("synchronized", 0, output_inverted(design, net)))
        elif inst and re.match(r"^u_reset\.reset\[\d+\]", inst):
            roles.append(("reset", 0, output_inverted(design, net)))
        else:
            raise Failure(f"the counter's logic reads {net} from {inst or 'a port'}, which the model does not know")
    return evaluate, roles, len(states)


def model_vectors(counter, prescale, reset, synchronized, previous, divide, mask):
    """Next counter and prescale bits of the RTL, as bit vectors over the patterns."""
    clear = reset | (synchronized & ~previous)
    keep = ~clear & mask
    if divide:
        enable = prescale[0] & prescale[1]
        prescale_next = [~prescale[0] & keep, (prescale[1] ^ prescale[0]) & keep]
    else:
        enable = mask
        prescale_next = []
    saturated = mask
    for bit in counter:
        saturated &= bit
    carry = enable & ~saturated & mask
    counter_next = []
    for bit in counter:
        counter_next.append((bit ^ carry) & keep)
        carry &= bit
    return counter_next + prescale_next


def counter_proof(design, flops, prescale, divide=True):
    """Next state of the counter and prescaler against the RTL for every counter, prescale, reset and tick value."""
    try:
        evaluate, roles, count = counter_setup(design, flops, prescale)
    except Failure as error:
        return Result(False, str(error))
    variables = [("state", index) for index in range(count)] + [("reset", 0), ("synchronized", 0), ("previous", 0)]
    inner = min(16, len(variables))
    width = 1 << inner
    mask = (1 << width) - 1
    outer = len(variables) - inner
    for block in range(1 << outer):
        held = {}
        for position, variable in enumerate(variables):
            if position < inner:
                held[variable] = pattern(position, width)
            else:
                held[variable] = mask if block >> (position - inner) & 1 else 0
        values = []
        for kind, index, inverted in roles:
            value = 0 if kind == "constant" else held[(kind, index)]
            values.append(~value & mask if inverted else value)
        results = evaluate(values, mask)
        data, enables = results[:count], results[count:]
        if any(enables):
            return Result(False, "a scan enable of the counter or prescaler is not low in functional mode")
        states = [held[("state", index)] for index in range(count)]
        expected = model_vectors(states[:len(flops)], states[len(flops):], held[("reset", 0)],
                                 held[("synchronized", 0)], held[("previous", 0)], divide, mask)
        for index, (got, want) in enumerate(zip(data, expected)):
            if got != want:
                lane = ((got ^ want) & -(got ^ want)).bit_length() - 1
                assignment = {f"{kind}{index}" if kind == "state" else kind:
                              (held[(kind, index)] >> lane) & 1 for kind, index in variables}
                counter = sum(assignment[f"state{bit}"] << bit for bit in range(len(flops)))
                prescale_value = sum(assignment[f"state{len(flops) + bit}"] << bit for bit in range(len(prescale)))
                name = flops[index] if index < len(flops) else prescale[index - len(flops)]
                return Result(False, f"{name} takes {(got >> lane) & 1}, the RTL {(want >> lane) & 1}, at count "
                                     f"{counter:#08x}, prescale {prescale_value}, reset {assignment['reset']}, "
                                     f"synchronized tick {assignment['synchronized']}, previous "
                                     f"{assignment['previous']}")
    patterns = (1 << outer) * width
    return Result(True, f"{patterns} patterns (every value of {len(variables)} state and input bits) match")


def counter_simulation(design, flops, prescale, cycles, lanes, seed, divide=True):
    """Cycle by cycle, lanes side by side, with reset and tick pulses, against a scalar model of the RTL."""
    evaluate, roles, count = counter_setup(design, flops, prescale)
    generator = random.Random(seed)
    mask = (1 << lanes) - 1
    width = len(flops)
    episode = 500
    counts = [0] * lanes
    prescales = [0] * lanes
    synchronized = [0] * lanes
    previous = [1] * lanes
    reset_left = [0] * lanes
    events = {"reset cycles": 0, "tick edges": 0, "increments": 0, "saturated cycles": 0, "carries into bit 6": 0}
    for cycle in range(cycles):
        if cycle % episode == 0:
            for lane in range(lanes):
                kind = generator.randrange(5)
                if kind == 0:
                    counts[lane] = SATURATED - generator.randrange(40)
                elif kind == 1:
                    counts[lane] = (generator.getrandbits(width) | 0x3F) - generator.randrange(8)
                elif kind == 2:
                    counts[lane] = generator.randrange(16)
                else:
                    counts[lane] = generator.getrandbits(width)
                counts[lane] &= SATURATED
                prescales[lane] = generator.randrange(4) if divide else 0

        # Inputs of this cycle
        resets = [0] * lanes
        for lane in range(lanes):
            if reset_left[lane] == 0 and generator.random() < 0.004:
                reset_left[lane] = generator.randint(1, 4)
            if reset_left[lane]:
                resets[lane] = 1
                reset_left[lane] -= 1
            if generator.random() < 0.01:
                synchronized[lane] ^= 1

        def vector(values):
            return sum(value << lane for lane, value in enumerate(values))

        held = {("reset", 0): vector(resets), ("synchronized", 0): vector(synchronized),
                ("previous", 0): vector(previous)}
        for bit in range(width):
            held[("state", bit)] = vector((value >> bit) & 1 for value in counts)
        for bit in range(len(prescale)):
            held[("state", width + bit)] = vector((value >> bit) & 1 for value in prescales)
        values = []
        for kind, index, inverted in roles:
            value = 0 if kind == "constant" else held[(kind, index)]
            values.append(~value & mask if inverted else value)
        results = evaluate(values, mask)
        if any(results[count:]):
            raise Failure("a scan enable of the counter or prescaler is not low in functional mode")

        # RTL, one lane at a time
        for lane in range(lanes):
            edge = synchronized[lane] and not previous[lane]
            if resets[lane] or edge:
                events["reset cycles" if resets[lane] else "tick edges"] += 1
                counts[lane], prescales[lane] = 0, 0
            else:
                if counts[lane] == SATURATED:
                    events["saturated cycles"] += 1
                if (prescales[lane] == 3 or not divide) and counts[lane] != SATURATED:
                    events["increments"] += 1
                    if counts[lane] & 0x3F == 0x3F:
                        events["carries into bit 6"] += 1
                    counts[lane] += 1
                if divide:
                    prescales[lane] = (prescales[lane] + 1) & 3
            previous[lane] = 1 if resets[lane] else synchronized[lane]
        expected = [vector((value >> bit) & 1 for value in counts) for bit in range(width)]
        expected += [vector((value >> bit) & 1 for value in prescales) for bit in range(len(prescale))]
        for index, (got, want) in enumerate(zip(results[:count], expected)):
            if got != want:
                lane = ((got ^ want) & -(got ^ want)).bit_length() - 1
                name = flops[index] if index < width else prescale[index - width]
                return Result(False, f"cycle {cycle}, lane {lane}: {name} takes {(got >> lane) & 1}, the RTL "
                                     f"{(want >> lane) & 1} (count after the edge {counts[lane]:#08x})"), events
    return Result(True, f"{cycles} cycles x {lanes} lanes match"), events


# Capability word

def capability_check(base, changed, rounds, seed):
    """Every read-back bit for every address, with other register bits random: bit 9 gains the capability address."""
    words, address = read_back_registers(base)
    if VERSION_BIT not in words or sorted(address) != list(range(16)):
        raise Failure("no read-back register bit 9 or no 16-bit address register in u_config")
    bits = sorted(words)
    evaluate_base, sources_base = base.compile([base.insts[words[bit]][1][DATA_PIN] for bit in bits])
    evaluate_new, sources_new = changed.compile([changed.insts[words[bit]][1][DATA_PIN] for bit in bits])
    outputs = {}
    for bit, inst in address.items():
        for pin, net in base.insts[inst][1].items():
            if base.direction(inst, pin) == "output":
                outputs[net] = bit
    width = 1 << 16
    mask = (1 << width) - 1
    decode = 1 << ADDRESS_CAPABILITY
    generator = random.Random(seed)
    fills = ["zero", "one"] + ["random"] * rounds
    for fill in fills:
        values = {}
        for net in set(sources_base) | set(sources_new):
            if net in outputs:
                held = pattern(outputs[net], width)
                values[net] = ~held & mask if output_inverted(base, net) else held
            elif net == "scan_en":
                values[net] = 0
            else:
                values[net] = {"zero": 0, "one": mask}.get(fill, None)
                if values[net] is None:
                    values[net] = generator.getrandbits(width)
        old = dict(zip(bits, evaluate_base([values[net] for net in sources_base], mask)))
        new = dict(zip(bits, evaluate_new([values[net] for net in sources_new], mask)))
        if not (old[VERSION_BIT - 1] >> ADDRESS_CAPABILITY) & 1 or (old[VERSION_BIT] >> ADDRESS_CAPABILITY) & 1:
            return Result(False, f"the base netlist does not read version 1 at address {ADDRESS_CAPABILITY:#06x}")
        for bit in bits:
            want = old[bit] | decode if bit == VERSION_BIT else old[bit]
            if new[bit] != want:
                lane = ((new[bit] ^ want) & -(new[bit] ^ want)).bit_length() - 1
                return Result(False, f"read-back bit {bit} at address {lane:#06x} ({fill} registers) reads "
                                     f"{(new[bit] >> lane) & 1}, the RTL {(want >> lane) & 1}")
    return Result(True, f"{len(bits)} read-back bits x 65536 addresses x {len(fills)} register fills match")


# Structure

def scan_order(design, number):
    """Flops of a chain in shift order, traced from its scan input through buffers."""
    order = []
    net = f"scan_in[{number}]"
    seen = set()
    while True:
        found = []
        stack = [net]
        while stack:
            current = stack.pop()
            for inst, pin in design.loads.get(current, []):
                if inst is None:
                    if current == f"scan_out[{number}]" or pin == f"scan_out[{number}]":
                        found.append((None, pin))
                    continue
                cell = design.cell(inst)
                if cell is None:
                    continue
                if cell.sequential:
                    if pin == SCAN_IN_PIN:
                        found.append((inst, pin))
                elif len(cell.inputs()) == 1 and inst not in seen:
                    seen.add(inst)
                    stack.extend(design.insts[inst][1][out] for out in cell.outputs() if out in design.insts[inst][1])
        if len(found) != 1:
            raise Failure(f"chain {number}: after {order[-1] if order else 'scan_in'} the scan path reaches "
                          f"{len(found)} scan inputs: {found[:3]}")
        inst, pin = found[0]
        if inst is None:
            return order
        if inst in order:
            raise Failure(f"chain {number}: loops at {inst}")
        order.append(inst)
        net = next(net for pin, net in design.insts[inst][1].items() if design.direction(inst, pin) == "output")


def structure_check(base, changed, pins, chain_lines, chains, allowed_sinks):
    problems = []
    if changed.multiple:
        problems.append(f"nets with more than one driver: {sorted(set(changed.multiple))[:5]}")
    touched = {}
    for inst, pin, old, new in pins:
        touched.setdefault(inst, set()).add(pin)
        spare = SPARE.match(inst)
        direction = base.direction(inst, pin)
        if direction == "output" and not (spare and old == "-"):
            problems.append(f"{inst}/{pin}: only a free spare output may take a net")
        if pin in ("CLK", SCAN_ENABLE_PIN) and base.cell(inst).sequential:
            problems.append(f"{inst}/{pin}: clock and scan enable stay as they are")
        if new not in changed.driver:
            problems.append(f"{inst}/{pin}: net {new} has no driver")
    for inst, moved in touched.items():
        spare = SPARE.match(inst)
        if not spare:
            continue
        cell, connections = changed.insts[inst]
        library = changed.cell(inst)
        low = f"spare_{int(spare.group(1)):02d}_low"
        if library.sequential:
            if {DATA_PIN, SCAN_IN_PIN} - moved:
                problems.append(f"{inst}: a used spare flop takes new data and scan inputs")
        else:
            tied = [pin for pin in library.inputs() if connections.get(pin) == low]
            if tied:
                problems.append(f"{inst}: used, with {' '.join(tied)} still tied low")
            if not any(pin in connections for pin in library.outputs()):
                problems.append(f"{inst}: used, with no output net")

    # Reach of every changed pin
    for inst, pin, old, new in pins:
        cell = changed.cell(inst)
        sinks = {(inst, pin)} if cell.sequential else changed.fanout(inst)
        for sink in sinks - allowed_sinks:
            problems.append(f"{inst}/{pin} reaches {sink[0] or 'port'}/{sink[1]}, outside the fix")

    # Scan order, base against its chain file and change against the chain lines
    expected = {number: list(elements) for number, elements in chains.items()}
    for number, flop, follows, precedes in chain_lines:
        elements = expected.get(number)
        if elements is None:
            problems.append(f"chain line for unknown chain {number}")
            continue
        position = 0 if follows == "scan_in" else elements.index(follows) + 1 if follows in elements else None
        if position is None or (precedes != "scan_out" and elements[position:position + 1] != [precedes]) or \
                (precedes == "scan_out" and position != len(elements)):
            problems.append(f"chain {number}: {flop} is not between {follows} and {precedes}")
            continue
        elements.insert(position, flop)
    for number in sorted(chains):
        try:
            if scan_order(base, number) != chains[number]:
                problems.append(f"chain {number}: the base netlist's scan path differs from the chain file")
            if scan_order(changed, number) != expected[number]:
                problems.append(f"chain {number}: the changed scan path differs from the chain lines")
        except Failure as error:
            problems.append(str(error))
    return problems


def run(base, chains, path, cycles=3000, lanes=64, seed=1, out=sys.stdout):
    """All checks of one change list; returns the exit status."""
    started = time.time()
    status = 0

    def report(name, result):
        nonlocal status
        print(f"check_change: {name}: {'PASS' if result.passed else 'FAIL'}: {result.message}", file=out)
        if not result.passed:
            status = 1

    try:
        pins, chain_lines = read_changes(path)
        changed = base.changed(pins)
        flops = counter_flops(base)
        prescale = [flop for _, flop, _, _ in chain_lines]
        if len(prescale) != 2 or len(set(prescale)) != 2:
            raise Failure(f"{len(prescale)} chain lines, expected one for each of two prescale flops")

        # Base netlist against release 1.1's RTL, which the evaluator and the models must pass first
        report("base counter, every state", counter_proof(base, flops, [], divide=False))
        result, _ = counter_simulation(base, flops, [], 500, lanes, seed, divide=False)
        report("base counter, cycles", result)

        # The chain lines may list the prescale flops in either order
        proof = counter_proof(changed, flops, prescale)
        if not proof.passed:
            swapped = counter_proof(changed, flops, prescale[::-1])
            if swapped.passed:
                prescale, proof = prescale[::-1], swapped
        if proof.passed:
            proof.message += f"; prescale bits 0 and 1 on {' and '.join(prescale)}"
        report("counter and prescaler, every state", proof)
        result, events = counter_simulation(changed, flops, prescale, cycles, lanes, seed)
        report("counter and prescaler, cycles", result)
        print("check_change: cycles: " + ", ".join(f"{key} {value}" for key, value in events.items()), file=out)
        if result.passed and not all(events.values()):
            report("stimulus", Result(False, "some event never happened"))

        report("capability word", capability_check(base, changed, 3, seed))

        words = [inst for inst in base.insts if WORD.match(inst) and int(WORD.match(inst).group(1)) == VERSION_BIT]
        allowed = {(flop, DATA_PIN) for flop in flops + prescale + words}
        for number, flop, follows, precedes in chain_lines:
            allowed.add((flop, SCAN_IN_PIN))
            allowed.add((None, f"scan_out[{number}]") if precedes == "scan_out" else (precedes, SCAN_IN_PIN))
        problems = structure_check(base, changed, pins, chain_lines, chains, allowed)
        summary = f"{len(pins)} pins, every spare rule, all {len(chains)} chains traced"
        report("structure and scan order", Result(not problems, "; ".join(problems[:8]) or summary))
    except Failure as error:
        print(f"check_change: FAIL: {error}", file=out)
        status = 1
    print(f"check_change: {'PASS' if status == 0 else 'FAIL'} ({time.time() - started:.0f} s)", file=out)
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--platform", default=PLATFORM)
    parser.add_argument("--cycles", type=int, default=3000)
    parser.add_argument("--lanes", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    try:
        netlist = Netlist(args.netlist)
        library = Library(args.platform, {cell for cell, _ in netlist.insts.values()})
        base = Design(netlist, library)
        chains = read_chains(args.chains)
    except Failure as error:
        sys.exit(f"check_change: FAIL: {error}")
    sys.exit(run(base, chains, args.changes, args.cycles, args.lanes, args.seed))


if __name__ == "__main__":
    main()
