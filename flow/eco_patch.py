#!/usr/bin/env python3
"""Functional patch of an ECO revision on the base's routed layout, and its check."""

import argparse
import fnmatch
import gzip
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# Simulation patterns, in bands of different density of ones. At an even density a wide AND or
# a compare against zero is false on nearly every pattern, and unlike functions would share a
# signature.
BAND_BITS = 512
BAND_DENSITIES = ((1, "and"), (1, "and"), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (5, "and"), (5, "or"))
WIDTH = BAND_BITS * len(BAND_DENSITIES)
MASK = (1 << WIDTH) - 1
SCAN_PINS = ("SI", "SE")
CONSTANTS = {"$false": 0, "$true": MASK, "$undef": 0}
INVERTER = "INVx1_ASAP7_75t_R"
TIES = {0: ("TIELOx1_ASAP7_75t_L", "L"), MASK: ("TIEHIx1_ASAP7_75t_L", "H")}


class PatchError(Exception):
    pass


def bus(pin):
    return pin.split("[", 1)[0]


# Liberty
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.state = None
        self.next_state = None
        self.sequential = False
        self.macro = False

    def combinational(self):
        return not self.sequential and not self.macro

    def buffer(self, output):
        return self.combinational() and len(self.inputs) == 1 and self.outputs[output][0] == "v[0]"


def expression(text, names):
    out = []
    for token in re.findall(r"[A-Za-z_]\w*|[01]|\S", text):
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("MASK")
        elif token in names:
            out.append(f"v[{names.index(token)}]")
        else:
            return None
    return " ".join(out)


def function(code, mask=MASK):
    return eval(f"lambda v: ({code}) & MASK", {"MASK": mask})


def read_liberty(paths, wanted):
    cells = {}
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as file:
            stack = []
            cell = None
            functions = {}
            for line in file:
                bare = re.sub(r'"[^"]*"', '""', line) if '"' in line else line
                opens = bare.count("{")
                match = group.match(bare)
                if match:
                    opens -= 1
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = None
                        if name in wanted and name not in cells:
                            cell = cells[name] = Cell(name)
                            functions = {}
                    elif cell is not None and kind in ("ff", "latch"):
                        cell.sequential = True
                        cell.state = [part.strip() for part in name.split(",")]
                    elif cell is not None and kind == "statetable":
                        cell.sequential = True
                    stack.append((kind, name))
                elif cell is not None and stack:
                    match = attribute.match(line)
                    if match:
                        key, value = match.groups()
                        kind, name = stack[-1]
                        if kind in ("pin", "bus") and key == "direction":
                            if value == "input":
                                cell.inputs.append(name)
                            elif value == "output":
                                cell.outputs[name] = None
                        elif kind == "pin" and key == "function":
                            functions[name] = value
                        elif kind in ("pin", "bus") and key == "clock" and value == "true":
                            cell.clocks.add(name)
                        elif kind in ("ff", "latch") and key in ("clocked_on", "enable"):
                            cell.clocks.update(re.findall(r"[A-Za-z_]\w*", value))
                        elif kind in ("ff", "latch") and key in ("next_state", "data_in"):
                            cell.next_state = value
                        elif kind == "cell" and key == "clock_gating_integrated_cell":
                            cell.sequential = True
                stack.extend([("", "")] * opens)
                for _ in range(bare.count("}")):
                    if stack and stack.pop()[0] == "cell" and cell is not None:
                        finish_cell(cell, functions)
                        cell = None
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise PatchError(f"no Liberty cell for {missing[:5]}")
    return cells


def finish_cell(cell, functions):
    names = cell.inputs + (cell.state or [])
    for pin in cell.outputs:
        code = expression(functions[pin], names) if pin in functions else None
        if code is not None:
            cell.outputs[pin] = (code, function(code))
    if not cell.sequential and not all(cell.outputs.values()):
        cell.macro = True


# Netlists, flattened by Yosys into BLIF with instance names
class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.inputs = []
        outputs = []
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        pending = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == ".subckt":
                    pending = (words[1], dict(word.split("=", 1) for word in words[2:]))
                elif words[0] == ".cname":
                    self.instances[clean(" ".join(words[1:]))] = pending
                elif words[0] == ".conn":
                    left, right = find(words[1]), find(words[2])
                    if left != right:
                        if left in CONSTANTS or left in self.inputs:
                            parent[right] = left
                        else:
                            parent[left] = right
                elif words[0] == ".inputs":
                    self.inputs += words[1:]
                elif words[0] == ".outputs":
                    outputs += words[1:]
        for master, pins in self.instances.values():
            for pin in pins:
                pins[pin] = clean(find(pins[pin]))
        self.output_nets = {clean(port): clean(find(port)) for port in outputs}
        self.inputs = [clean(port) for port in self.inputs]

    def bind(self, cells):
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = (None, port)
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                if bus(pin) in cell.outputs:
                    self.driver[net] = (name, pin)
                elif bus(pin) in cell.inputs:
                    self.loads[net].append((name, pin))
        for port, net in self.output_nets.items():
            self.loads[net].append((None, port))


def clean(name):
    return name.replace("\\", "")


# A register's name without the suffix that synthesis gives its flop type
def register_key(name):
    head, _, tail = name.rpartition("/")
    tail = tail.split("$", 1)[0]
    return f"{head}/{tail}" if head else tail


def flatten(netlist, liberty, work, label):
    blif = Path(work) / f"{label}.blif"
    log = Path(work) / f"{label}_yosys.log"
    commands = [f"read_liberty -lib {path}" for path in liberty]
    commands += [f"read_verilog {netlist}", "hierarchy -auto-top", "setattr -mod -unset keep_hierarchy",
                 "flatten -separator /", f"write_blif -cname -conn -impltf {blif}"]
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", "; ".join(commands)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise PatchError(f"yosys could not read {netlist}, see {log}")
    return Netlist(blif)


def pattern(key):
    generator = random.Random(key)
    value = 0
    for band, (count, join) in enumerate(BAND_DENSITIES):
        bits = generator.getrandbits(BAND_BITS)
        for _ in range(count - 1):
            word = generator.getrandbits(BAND_BITS)
            bits = bits & word if join == "and" else bits | word
        value |= bits << (band * BAND_BITS)
    return value


class Model:
    """Signatures of a netlist's nets from its boundary, which is named alike in every netlist:
    input ports, each register's captured state, and the outputs of macros and clock gates.
    Endpoints are the next-state pins (register and macro inputs other than clock and scan,
    and output ports)."""

    def __init__(self, netlist):
        self.netlist = netlist
        cells = netlist.cells
        self.value = dict(CONSTANTS)
        self.boundary = {}
        self.endpoints = {}
        self.registers = {}
        for port in netlist.inputs:
            self.set_boundary(port, f"port {port}")
        combinational = []
        for name, (master, pins) in netlist.instances.items():
            cell = cells[master]
            if cell.combinational():
                combinational.append(name)
                continue
            key = register_key(name) if cell.sequential else name
            self.registers[key] = name
            state = captured = None
            if cell.state and cell.next_state:
                captured = pattern(f"state {key}")
                data = [0 if pin in cell.clocks or pin in SCAN_PINS else captured for pin in cell.inputs]
                first = function(expression(cell.next_state, cell.inputs))(data)
                state = data + [first, ~first & MASK]
            for pin, net in pins.items():
                base = bus(pin)
                if base in cell.outputs:
                    value = cell.outputs[base][1](state) if state and cell.outputs[base] else None
                    if value is not None and value in (captured, ~captured & MASK):
                        self.value[net] = value
                        self.boundary[net] = (f"state {key}", value != captured)
                    else:
                        self.set_boundary(net, f"output {key} {pin}")
                elif base in cell.inputs and base not in cell.clocks and pin not in SCAN_PINS:
                    self.endpoints[f"{key} {pin}"] = net
        for port, net in netlist.output_nets.items():
            self.endpoints[f"port {port}"] = net
        self.simulate(combinational)

    def set_boundary(self, net, key):
        self.boundary[net] = (key, False)
        self.value[net] = pattern(key)

    def simulate(self, names):
        netlist = self.netlist
        waiting = {}
        users = defaultdict(list)
        ready = []
        for name in names:
            master, pins = netlist.instances[name]
            count = 0
            for pin in netlist.cells[master].inputs:
                net = pins.get(pin)
                if net is None or net in self.value or net not in netlist.driver:
                    continue
                users[net].append(name)
                count += 1
            waiting[name] = count
            if not count:
                ready.append(name)
        while ready:
            name = ready.pop()
            master, pins = netlist.instances[name]
            cell = netlist.cells[master]
            inputs = [self.value.get(pins.get(pin), 0) for pin in cell.inputs]
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.value[net] = cell.outputs[pin][1](inputs)
                    for user in users.pop(net, ()):
                        waiting[user] -= 1
                        if not waiting[user]:
                            ready.append(user)
        stuck = [name for name, count in waiting.items() if count]
        if stuck:
            raise PatchError(f"{len(stuck)} cells lie on combinational loops, such as {stuck[:3]}")


# Formal compare by ABC of the cones of net pairs, as BLIF networks whose inputs are the
# boundary's names
def write_cones(model, outputs, names):
    netlist = model.netlist
    lines = []
    inputs = set()
    local = {}

    def name_of(net):
        if net in model.boundary:
            key, inverted = model.boundary[net]
            if key not in names:
                names[key] = f"b{len(names)}"
            inputs.add(names[key])
            if not inverted:
                return names[key]
            if net not in local:
                local[net] = f"n{len(local)}"
                lines.append(f".names {names[key]} {local[net]}\n0 1")
            return local[net]
        if net not in local:
            local[net] = f"n{len(local)}"
        return local[net]

    seen = set()
    stack = [net for net, _inverted in outputs.values()]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in model.boundary:
            name_of(net)
            continue
        if net not in netlist.driver:
            lines.append(f".names {name_of(net)}" + ("\n1" if CONSTANTS.get(net) else ""))
            continue
        instance, pin = netlist.driver[net]
        master, pins = netlist.instances[instance]
        cell = netlist.cells[master]
        used = [input_pin for input_pin in cell.inputs if input_pin in pins]
        evaluate = function(cell.outputs[pin][0], 1)
        lines.append(f".names {' '.join(name_of(pins[input_pin]) for input_pin in used)} {name_of(net)}")
        for minterm in range(1 << len(used)):
            bits = {input_pin: (minterm >> index) & 1 for index, input_pin in enumerate(used)}
            if evaluate([bits.get(input_pin, 0) for input_pin in cell.inputs]):
                lines.append("".join(str(bits[input_pin]) for input_pin in used) + " 1")
        stack.extend(pins[input_pin] for input_pin in used)
    for output, (net, inverted) in outputs.items():
        lines.append(f".names {name_of(net)} {output}\n{0 if inverted else 1} 1")
    return inputs, lines


def prove(first, second, pairs, work, label):
    """Pairs as {name: (net of first, net of second, inverted)}; returns the names that differ."""
    failed = []
    pending = dict(pairs)
    while pending:
        names = {}
        outputs = {f"o{index}": name for index, name in enumerate(sorted(pending))}
        sides = []
        for index, model in enumerate((first, second)):
            ends = {output: (pending[name][index], index and pending[name][2]) for output, name in outputs.items()}
            sides.append(write_cones(model, ends, names))
        every = sorted(sides[0][0] | sides[1][0])
        paths = []
        for index, (_inputs, lines) in enumerate(sides):
            path = Path(work) / f"{label}_{index}.blif"
            path.write_text(f".model {label}\n.inputs {' '.join(every)}\n.outputs {' '.join(outputs)}\n" +
                            "\n".join(lines) + "\n.end\n")
            paths.append(str(path))
        result = subprocess.run(["yosys-abc", "-c", f"cec -T 1200 -C 1000000 {paths[0]} {paths[1]}"],
                                capture_output=True, text=True)
        if "Networks are equivalent" in result.stdout:
            break
        match = re.search(r"Verification failed for at least \d+ outputs:\s+(\S+)", result.stdout)
        if not match or match.group(1) not in outputs:
            raise PatchError(f"ABC did not decide the {label} compare:\n{result.stdout[-2000:]}")
        name = outputs[match.group(1)]
        failed.append(name)
        del pending[name]
    return failed


def compare(first, second, work, label):
    """Endpoints of both whose functions differ: those that the signatures tell apart, and
    those that ABC then finds among the rest."""
    common = sorted(set(first.endpoints) & set(second.endpoints))
    differ = [key for key in common
              if first.value.get(first.endpoints[key]) != second.value.get(second.endpoints[key])]
    rest = {key: (first.endpoints[key], second.endpoints[key], False) for key in common if key not in set(differ)}
    return sorted(differ + prove(first, second, rest, work, label))


# Patch
class Patch:
    def __init__(self, revision, layout, scan_twins, copied):
        self.revision = revision
        self.layout = layout
        self.scan_twins = scan_twins
        self.copied = copied
        self.by_value = defaultdict(list)
        for net, value in layout.value.items():
            if net not in CONSTANTS and net in layout.netlist.driver:
                self.by_value[value].append(net)
        self.by_boundary = {boundary: net for net, boundary in layout.boundary.items()}
        self.mapped = {}
        self.cells = []
        self.flops = []
        self.reconnections = []
        self.reused = {}
        self.count = 0

    def new_name(self, scope, kind):
        self.count += 1
        return f"{scope}/revision_{kind}_{self.count}" if scope else f"revision_{kind}_{self.count}"

    # Among equal nets, one of the same unit that a logic gate drives, then the one with the
    # fewest loads
    def pick(self, value, scope):
        netlist = self.layout.netlist

        def rank(net):
            driver, pin = netlist.driver[net]
            buffered = driver is not None and netlist.cells[netlist.instances[driver][0]].buffer(pin)
            elsewhere = driver is None or driver.rpartition("/")[0] != scope
            return (elsewhere, buffered, len(netlist.loads.get(net, ())), net)

        candidates = self.by_value.get(value, ())
        return min(candidates, key=rank) if candidates else None

    def resolve(self, net):
        if net in self.mapped:
            return self.mapped[net]
        revision = self.revision.netlist
        value = self.revision.value[net]
        driver, pin = revision.driver.get(net, (None, None))
        scope = driver.rpartition("/")[0] if driver else ""
        if net in self.revision.boundary:
            key, inverted = self.revision.boundary[net]
            if (key, inverted) in self.by_boundary:
                self.mapped[net] = self.by_boundary[(key, inverted)]
                return self.mapped[net]
            if (key, not inverted) in self.by_boundary:
                self.mapped[net] = self.new_name(scope, "net")
                self.cells.append((self.new_name(scope, "cell"), INVERTER,
                                   {"A": self.by_boundary[(key, not inverted)], "Y": self.mapped[net]}))
                return self.mapped[net]
        match = None if net in self.copied else self.pick(value, scope)
        if match is not None:
            self.reused[net] = (match, False)
            self.mapped[net] = match
            return match
        if driver is None:
            if value in TIES:
                master, tie_pin = TIES[value]
                self.mapped[net] = self.new_name("", "net")
                self.cells.append((self.new_name("", "cell"), master, {tie_pin: self.mapped[net]}))
                return self.mapped[net]
            raise PatchError(f"revision net {net} has no driver and no match in the layout")
        master, pins = revision.instances[driver]
        cell = revision.cells[master]
        if not cell.combinational():
            raise PatchError(f"revision net {net} comes from {driver}, which the layout lacks")
        # Synthesis buffers are left out: the new cells drive what they feed directly.
        if cell.buffer(pin):
            self.mapped[net] = self.resolve(pins[cell.inputs[0]])
            return self.mapped[net]
        complement = None if net in self.copied else self.pick(~value & MASK, scope)
        if complement is not None:
            self.reused[net] = (complement, True)
            self.mapped[net] = self.new_name(scope, "net")
            self.cells.append((self.new_name(scope, "cell"), INVERTER, {"A": complement, "Y": self.mapped[net]}))
            return self.mapped[net]
        connections = {}
        for output in cell.outputs:
            if output in pins:
                connections[output] = self.mapped[pins[output]] = self.new_name(scope, "net")
        for input_pin in cell.inputs:
            if input_pin in pins:
                connections[input_pin] = self.resolve(pins[input_pin])
        self.cells.append((self.new_name(scope, "cell"), master, connections))
        return self.mapped[net]

    # The pin to rewire: the register's own, or the head of a chain of buffers that serve it
    # alone, such as hold buffers, which stay in place
    def chain_head(self, instance, pin):
        netlist = self.layout.netlist
        head = (instance, pin)
        while True:
            net = netlist.instances[head[0]][1][head[1]]
            driver, output = netlist.driver.get(net, (None, None))
            if driver is None or len(netlist.loads[net]) != 1:
                return head
            cell = netlist.cells[netlist.instances[driver][0]]
            if not cell.buffer(output):
                return head
            head = (driver, cell.inputs[0])

    def add_flop(self, key):
        revision = self.revision.netlist
        instance = self.revision.registers[key]
        master, pins = revision.instances[instance]
        cell = revision.cells[master]
        base, _, flavor = master.partition("_")
        if base not in self.scan_twins:
            raise PatchError(f"new register {key} ({master}) has no scan twin")
        connections = {}
        for pin, net in pins.items():
            if pin in cell.outputs:
                connections[pin] = self.mapped[net] = self.new_name(key.rpartition("/")[0], "net")
        # Registers on the same clock net of the revision share its root and gating
        clock_net = pins[sorted(cell.clocks)[0]]
        neighbours = sorted(self.layout.registers[register_key(other)] for other, _pin in revision.loads[clock_net]
                            if other != instance and register_key(other) in self.layout.registers)
        self.flops.append((instance, f"{self.scan_twins[base]}_{flavor}", connections, pins, neighbours))

    def build(self, changed, added):
        for key in added:
            self.add_flop(key)
        for instance, _twin, connections, pins, _neighbours in self.flops:
            cell = self.revision.netlist.cells[self.revision.netlist.instances[instance][0]]
            for pin, net in pins.items():
                if pin in cell.inputs and pin not in cell.clocks:
                    connections[pin] = self.resolve(net)
        for key in changed:
            name, pin = key.rsplit(" ", 1)
            if name.startswith("port "):
                raise PatchError(f"{name} changed, and the stage patches register and macro inputs only")
            net = self.resolve(self.revision.endpoints[key])
            head = self.chain_head(self.layout.registers[name], pin)
            self.reconnections.append((head[0], head[1], net))

    def write(self, path):
        with open(path, "w") as file:
            for name, master, connections in self.cells:
                file.write("\t".join(["cell", name, master] + [f"{pin}={net}" for pin, net in connections.items()]) + "\n")
            for instance, twin, connections, _pins, neighbours in self.flops:
                file.write("\t".join(["flop", instance, twin] + [f"{pin}={net}" for pin, net in connections.items()]) + "\n")
                file.write("\t".join(["neighbours", instance] + neighbours) + "\n")
            for instance, pin, net in self.reconnections:
                file.write("\t".join(["connect", instance, pin, net]) + "\n")


def cone_size(model, net):
    netlist = model.netlist
    seen = set()
    stack = [net]
    cells = set()
    while stack:
        net = stack.pop()
        if net in seen or net in model.boundary or net not in netlist.driver:
            continue
        seen.add(net)
        instance, _pin = netlist.driver[net]
        cells.add(instance)
        master, pins = netlist.instances[instance]
        stack.extend(pins[pin] for pin in netlist.cells[master].inputs if pin in pins)
    return len(cells)


def load(paths, liberty, work):
    flat = {label: flatten(path, liberty, work, label) for label, path in paths.items()}
    masters = {master for netlist in flat.values() for master, _pins in netlist.instances.values()}
    masters |= {INVERTER} | {master for master, _pin in TIES.values()}
    cells = read_liberty(liberty, masters)
    models = {}
    for label, netlist in flat.items():
        netlist.bind(cells)
        models[label] = Model(netlist)
    return models


def patch(args):
    models = load({"base": args.base, "revision": args.revision, "layout": args.layout}, args.liberty, args.work)
    base, revision, layout = models["base"], models["revision"], models["layout"]
    removed = sorted(set(base.registers) - set(revision.registers))
    if removed:
        raise PatchError(f"{len(removed)} registers or macros of the base are gone, such as {removed[:3]}, "
                         "and the stage only adds and changes them")
    added = sorted(set(revision.registers) - set(layout.registers))
    changed = compare(base, revision, args.work, "registers")
    for key in changed:
        print(f"changed: {key}, cone of {cone_size(revision, revision.endpoints[key])} cells in the revision")
    for key in added:
        print(f"new register: {key} ({revision.netlist.instances[revision.registers[key]][0]})")
    missing = [key for key in changed if key.rsplit(" ", 1)[0] not in layout.registers]
    if missing:
        raise PatchError(f"the layout lacks {missing[:3]}")

    words = args.scan_twins.split()
    twins = dict(zip(words[0::2], words[1::2]))
    # A net of the layout that matches a revision's net on every pattern is reused only once ABC
    # proves them equal; where it does not, the revision's gate is copied.
    copied = set()
    while True:
        result = Patch(revision, layout, twins, copied)
        result.build(changed, added)
        pairs = {net: (net, match, inverted) for net, (match, inverted) in result.reused.items()}
        failed = prove(revision, layout, pairs, args.work, "reuse")
        if not failed:
            break
        copied |= set(failed)
        print(f"{len(failed)} nets of the layout matched the revision's patterns but differ; their gates are copied")
    result.write(args.patch)
    print(f"patch: {len(result.cells)} cells and {len(result.flops)} registers added, {len(result.reconnections)} "
          f"pins rewired, {len(result.reused)} nets of the layout reused")


def verify(args):
    models = load({"revision": args.revision, "layout": args.layout}, args.liberty, args.work)
    revision, layout = models["revision"], models["layout"]
    missing = sorted(set(revision.endpoints) - set(layout.endpoints))
    if missing:
        raise PatchError(f"the layout lacks {len(missing)} next-state points of the revision, such as {missing[:3]}")
    # Outputs that only the layout drives, such as the scan chains' ends, are not compared.
    for key in [key for key in revision.endpoints if key.startswith("port ")]:
        if any(fnmatch.fnmatchcase(key[len("port "):], pattern) for pattern in args.inserted):
            del revision.endpoints[key]
    differ = compare(revision, layout, args.work, "verify")
    for key in differ:
        print(f"differs: {key}")
    if differ:
        raise PatchError(f"{len(differ)} of {len(revision.endpoints)} next-state points differ from the revision")
    print(f"verify: all {len(revision.endpoints)} next-state points of the revision are equal in the layout")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["patch", "verify"])
    parser.add_argument("--base", help="the base's synthesized netlist")
    parser.add_argument("--revision", required=True, help="the revision's synthesized netlist")
    parser.add_argument("--layout", required=True, help="the layout's netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-twins", default="", help="plain and scan flop pairs, as in the flow's settings")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that the layout adds")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", help="the patch to write")
    args = parser.parse_args()
    Path(args.work).mkdir(parents=True, exist_ok=True)
    try:
        patch(args) if args.command == "patch" else verify(args)
    except PatchError as error:
        print(f"ECO PATCH ERROR: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
