"""Trace the scan chains of a flat gate-level netlist from scan_in[i] to scan_out[i].

Writes the chains' delays and polarities as a SystemVerilog package for the shift testbench,
and empty modules for the physical cells that have no simulation model.
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict


class TraceError(Exception):
    pass


# Liberty: pin directions, output functions and the clocking of flops
def read_liberty(paths, wanted):
    cells = {}
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            stack = []
            cell = None
            for line in file:
                if "{" not in line and "}" not in line and (cell is None or ":" not in line):
                    continue
                bare = re.sub(r'"[^"]*"', '""', line) if '"' in line else line
                opens = bare.count("{")
                match = group.match(bare)
                if match:
                    opens -= 1
                    kind, name = match.group(1), match.group(2)
                    if kind == "cell":
                        cell = None
                        if name in wanted and name not in cells:
                            cell = cells[name] = {"pins": {}, "functions": {}, "clocked_on": None, "gate": False}
                    stack.append((kind, name))
                elif cell is not None and stack:
                    match = attribute.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip()
                        kind, name = stack[-1]
                        if kind in ("pin", "bus") and key == "direction":
                            cell["pins"][name] = value
                        elif kind == "pin" and key in ("function", "state_function"):
                            cell["functions"][name] = value
                        elif kind == "ff" and key == "clocked_on":
                            cell["clocked_on"] = value
                        elif kind == "cell" and key == "clock_gating_integrated_cell":
                            cell["gate"] = True
                stack.extend([("", "")] * opens)
                for _ in range(bare.count("}")):
                    if stack:
                        kind, _name = stack.pop()
                        if kind == "cell":
                            cell = None
    return cells


# Netlist: one flat module of cell instances
def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
    if len(modules) != 1:
        raise TraceError(f"{path} holds {len(modules)} modules, not one flat module")
    top = modules[0].lstrip("\\")

    # Escaped names end at white space; keep them whole before splitting statements.
    escaped = {}

    def hide(match):
        key = f"\x00{len(escaped)}\x00"
        escaped[key] = match.group(1)
        return key + " "

    text = re.sub(r"\\(\S+)\s", hide, text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]

    ports = {}
    instances = {}
    aliases = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if match:
            direction, _, msb, lsb, name = match.groups()
            name = escaped.get(name, name)
            if msb is None:
                ports[name] = direction
            else:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if re.match(r"^(wire|supply0|supply1|tri)\b", statement):
            continue
        match = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if match:
            aliases.append((net_name(match.group(1), escaped), net_name(match.group(2), escaped)))
            continue
        match = re.match(r"^(\S+)\s+(\S+)\s*\((.*)\)$", statement)
        if not match:
            raise TraceError(f"unparsed statement in {path}: {statement[:120]}")
        master, name, connections = match.groups()
        master = escaped.get(master, master)
        name = escaped.get(name, name)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                items = [item.strip() for item in expression.strip("{}").split(",")]
                for index, item in enumerate(items):
                    pins[f"{pin}[{len(items) - 1 - index}]"] = net_name(item, escaped)
            else:
                pins[pin] = net_name(expression, escaped)
        instances[name] = (master, pins)
    return top, ports, instances, aliases


def net_name(token, escaped):
    return re.sub(r"\x00\d+\x00", lambda match: escaped[match.group(0)], token.strip())


class Design:
    def __init__(self, top, ports, instances, aliases, cells):
        self.top = top
        self.ports = ports
        self.instances = instances
        self.cells = cells
        # Nets joined by assign statements share one name
        self.parent = {}
        for left, right in aliases:
            left, right = self.find(left), self.find(right)
            if left != right:
                self.parent[left] = right
        self.loads = defaultdict(list)
        self.driver = {}
        for name, direction in ports.items():
            net = self.find(name)
            if direction == "input":
                self.driver[net] = ("port", name)
            else:
                self.loads[net].append(("port", name))
        for name, (master, pins) in instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if cell is None:
                    continue
                net = self.find(net)
                direction = cell["pins"].get(pin, cell["pins"].get(pin.split("[")[0]))
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def cell(self, instance):
        return self.cells.get(self.instances[instance][0])

    def net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return None if net is None else self.find(net)

    def single_io(self, instance):
        """(input pin, output pin, inverting) for a buffer or inverter, else None."""
        cell = self.cell(instance)
        if cell is None or cell["gate"] or cell["clocked_on"]:
            return None
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = cell["functions"].get(outputs[0], "").replace(" ", "").strip("()")
        if function == inputs[0]:
            return inputs[0], outputs[0], False
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return inputs[0], outputs[0], True
        return None

    def is_scan_flop(self, instance):
        cell = self.cell(instance)
        return bool(cell and cell["clocked_on"] and "SI" in cell["pins"] and "SE" in cell["pins"])

    def forward(self, net):
        """Scan inputs and ports that a net reaches through buffers and inverters, with their inversion."""
        reached = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance == "port":
                    reached.append(("port", pin, inverted))
                    continue
                if pin == "SI" and self.is_scan_flop(instance):
                    reached.append((instance, pin, inverted))
                    continue
                stage = self.single_io(instance)
                if stage and stage[0] == pin:
                    output = self.net(instance, stage[1])
                    if output is not None:
                        pending.append((output, inverted != stage[2]))
        return reached

    def source(self, net, through_gates):
        """The port behind a net, back through buffers, inverters and, if asked, clock gates.

        Returns the port or None, whether the path inverts, and the clock gates passed."""
        inverted = False
        gates = []
        for _ in range(10000):
            driver = self.driver.get(net)
            if driver is None:
                return None, inverted, gates
            instance, pin = driver
            if instance == "port":
                return pin, inverted, gates
            cell = self.cell(instance)
            stage = self.single_io(instance)
            if stage:
                net = self.net(instance, stage[0])
                inverted = inverted != stage[2]
            elif through_gates and cell and cell["gate"]:
                gates.append(instance)
                net = self.net(instance, "CLK")
            else:
                return None, inverted, gates
            if net is None:
                return None, inverted, gates
        return None, inverted, gates


def chain_timing(edges):
    """Cycles from scan_in to scan_out for flops of the given edges, in half cycles of the clock.

    scan_in changes a quarter cycle after a rising edge and scan_out is sampled an eighth of a
    cycle before the next one, as the testbench does."""
    time = 0.5
    for edge in edges:
        parity = 0 if edge == "rise" else 1
        step = int(time) + 1
        if step % 2 != parity:
            step += 1
        time = step
    cycles = 0
    while 2 * cycles + 1.75 <= time:
        cycles += 1
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--stubs", required=True)
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--balance", type=float, default=1.10)
    parser.add_argument("--balanced-clock", default="clk")
    args = parser.parse_args()

    try:
        top, ports, instances, aliases = read_netlist(args.netlist)
    except (OSError, ValueError, TraceError) as error:
        print(f"CHAINS FAIL {error}")
        return 1
    masters = {master for master, _pins in instances.values()}
    cells = read_liberty(args.liberty, masters)

    # Cells with no view: physical cells without pins get empty modules, anything else stops the trace
    stubs = sorted({master for master, pins in instances.values() if master not in cells and not pins})
    missing = sorted({master for master, pins in instances.values() if master not in cells and pins})
    if missing:
        print(f"CHAINS FAIL no Liberty view of {len(missing)} cells, such as {missing[0]}")
        return 1
    with open(args.stubs, "w") as file:
        file.write("// Generated by checks/scan_chains.py: physical cells without signal pins\n")
        for master in stubs:
            file.write(f"module {master} ();\nendmodule\n")

    design = Design(top, ports, instances, aliases, cells)
    indices = sorted(int(re.match(r"scan_in\[(\d+)\]$", port).group(1))
                     for port in ports if re.match(r"scan_in\[\d+\]$", port))
    if not indices:
        print("CHAINS FAIL no scan_in ports")
        return 1

    chains = []
    on_chain = {}
    problems = []
    for index in indices:
        if f"scan_out[{index}]" not in ports:
            problems.append(f"scan_in[{index}] has no scan_out[{index}]")
            continue
        flops = []
        inversions = 0
        net = design.find(f"scan_in[{index}]")
        broken = None
        while True:
            reached = design.forward(net)
            flop_inputs = [item for item in reached if item[0] != "port"]
            outputs = [item for item in reached if item[0] == "port" and item[1].startswith("scan_out[")]
            if len(flop_inputs) == 1 and not outputs:
                instance, _pin, inverted = flop_inputs[0]
                if instance in on_chain:
                    broken = f"{instance} is reached again, already on chain {on_chain[instance]}"
                    break
                on_chain[instance] = index
                flops.append(instance)
                inversions += inverted
                net = design.net(instance, "QN")
                inversions += 1
                if net is None:
                    broken = f"{instance} has no QN connection"
                    break
                continue
            if not flop_inputs and [item[1] for item in outputs] == [f"scan_out[{index}]"]:
                inversions += outputs[0][2]
                break
            where = flops[-1] if flops else f"scan_in[{index}]"
            names = [item[1] if item[0] == "port" else item[0] for item in flop_inputs + outputs]
            broken = f"after {where} the chain reaches {len(names)} scan inputs or scan_out ports ({', '.join(names[:3]) or 'none'})"
            break
        if broken:
            problems.append(f"chain {index} breaks at flop {len(flops)}: {broken}")
            continue

        # Every flop on the chain: one clock domain, and SE straight from the scan enable
        clocks = set()
        edges = []
        gated = 0
        for instance in flops:
            clock, clock_inverted, gates = design.source(design.net(instance, "CLK"), through_gates=True)
            if clock is None:
                problems.append(f"chain {index}: the clock of {instance} comes from no port")
            clocks.add(clock)
            gated += bool(gates)
            enable, enable_inverted, _gates = design.source(design.net(instance, "SE"), through_gates=False)
            if enable != args.enable or enable_inverted:
                problems.append(f"chain {index}: SE of {instance} does not follow {args.enable}")
            falling = design.cell(instance)["clocked_on"].replace(" ", "").startswith("!")
            edges.append("fall" if falling != clock_inverted else "rise")
        if len(clocks) != 1:
            problems.append(f"chain {index} mixes clocks {sorted(map(str, clocks))}")
            continue
        chains.append({
            "index": index, "clock": clocks.pop(), "length": len(flops), "falling": edges.count("fall"),
            "gated": gated, "delay": chain_timing(edges), "invert": inversions % 2,
        })

    # Scan flops that no chain reaches
    scan_flops = [name for name in instances if design.is_scan_flop(name)]
    off_chain = [name for name in scan_flops if name not in on_chain]

    print(f"{'chain':>5} {'clock':>6} {'length':>7} {'falling':>8} {'gated':>6} {'delay':>6} {'inverts':>8}")
    for chain in chains:
        print(f"{chain['index']:>5} {chain['clock']:>6} {chain['length']:>7} {chain['falling']:>8} "
              f"{chain['gated']:>6} {chain['delay']:>6} {'yes' if chain['invert'] else 'no':>8}")
    by_clock = defaultdict(list)
    for chain in chains:
        by_clock[chain["clock"]].append(chain["length"])
    for clock, lengths in sorted(by_clock.items()):
        balance = max(lengths) / min(lengths)
        limit = f", limit {args.balance:.2f}" if clock == args.balanced_clock else ""
        print(f"balance {clock}: {len(lengths)} chains, {min(lengths)} to {max(lengths)} flops, "
              f"ratio {balance:.3f}{limit}")
        if clock == args.balanced_clock and balance > args.balance:
            problems.append(f"{clock} chains are {min(lengths)} to {max(lengths)} flops, ratio {balance:.3f}")
    print(f"{len(on_chain)} of {len(scan_flops)} scan flops on {len(chains)} chains")
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops are on no chain, such as {off_chain[0]}")

    with open(args.package, "w") as file:
        width = max(indices) + 1
        delays = {chain["index"]: chain["delay"] for chain in chains}
        inverts = {chain["index"]: chain["invert"] for chain in chains}
        file.write(f"// Generated by checks/scan_chains.py from {args.netlist}\n")
        file.write("package scan_chains;\n")
        file.write(f"  localparam int WIDTH = {width};\n")
        file.write(f"  localparam int LONGEST = {max(delays.values(), default=0)};\n")
        file.write("  localparam int DELAY [WIDTH] = '{" +
                   ", ".join(str(delays.get(index, 0)) for index in range(width)) + "};\n")
        file.write("  localparam bit INVERT [WIDTH] = '{" +
                   ", ".join(f"1'b{inverts.get(index, 0)}" for index in range(width)) + "};\n")
        file.write("endpackage\n")

    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"CHAINS FAIL {problems[0]}" + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
        return 1
    print("CHAINS OK")
    return 0


if __name__ == "__main__":
    sys.exit(main())
