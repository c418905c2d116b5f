#!/usr/bin/env python3
"""Registers whose next state differs between two synthesized netlists of karnali.

Usage: eco/registers.py BASE_NETLIST ECO_NETLIST WORK_FOLDER
"""

import glob
import hashlib
import json
import os
import re
import subprocess
import sys

LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
MACROS = ["fakeram7_64x256", "fakeram7_256x32", "fakeram7_64x28"]
COMMUTATIVE = {"$_AND_", "$_OR_", "$_XOR_"}
OPERATORS = {"$_AND_": "{A} & {B}", "$_OR_": "{A} | {B}", "$_NOT_": "~{A}", "$_ANDNOT_": "{A} & ~{B}",
             "$_ORNOT_": "{A} | ~{B}", "$_XOR_": "{A} ^ {B}", "$_XNOR_": "~({A} ^ {B})",
             "$_NAND_": "~({A} & {B})", "$_NOR_": "~({A} | {B})", "$_MUX_": "{S} ? {B} : {A}"}


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], stdout=subprocess.DEVNULL)
    if result.returncode != 0:
        sys.exit("yosys failed, see " + log)


def flatten(netlist, json_path):
    """The netlist in primitive gates, with each cell's function from the Liberty files. No
    clean-up follows the flattening, which would drop registers whose outputs go nowhere."""
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            libraries += sorted(glob.glob("%s/asap7sc7p5t_%s_%s_SS_nldm_2*.lib*" % (LIBRARY, group, vt)))
    script = ["read_liberty -ignore_miss_func -ignore_miss_dir %s" % path for path in libraries]
    script += ["read_liberty -lib %s/%s.lib" % (LIBRARY, macro) for macro in MACROS]
    script += ["read_verilog %s" % netlist, "hierarchy -top karnali", "setattr -mod -unset keep_hierarchy *",
               "flatten -noscopeinfo", "write_json %s" % json_path]
    yosys("; ".join(script), json_path + ".log")


def register_name(cell):
    name = cell.split(".$auto$")[0].replace("$flatten", "").replace("\\", "")
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, path):
        module = json.load(open(path))["modules"]["karnali"]
        self.cells = module["cells"]
        self.driver = {}
        self.source = {}
        self.registers = {}
        self.outputs = {}
        for port, info in module["ports"].items():
            for index, bit in enumerate(info["bits"]):
                if info["direction"] == "input":
                    self.source[bit] = "port %s[%d]" % (port, index)
                else:
                    self.outputs["%s[%d]" % (port, index)] = bit
        for name, cell in self.cells.items():
            kind = cell["type"]
            register = kind.startswith(("$_DFF", "$_SDFF"))
            if register:
                self.registers[register_name(name)] = {
                    pin: bits[0] for pin, bits in cell["connections"].items() if pin not in ("C", "Q")}
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if register:
                        self.source[bit] = "reg " + register_name(name)
                    elif kind in OPERATORS:
                        self.driver[bit] = name
                    else:
                        self.source[bit] = "%s %s.%s[%d]" % (kind, name, pin, index)
        self.keys = {}

    def inputs(self, name):
        cell = self.cells[name]
        return {pin: bits[0] for pin, bits in cell["connections"].items()
                if cell["port_directions"][pin] == "input"}

    def key(self, bit):
        """Structural key of a net: equal keys in both netlists mean equal functions."""
        if isinstance(bit, str):
            return "constant " + bit
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.keys:
                stack.pop()
                continue
            if top not in self.driver:
                self.keys[top] = self.source.get(top, "undriven")
                stack.pop()
                continue
            inputs = self.inputs(self.driver[top])
            waiting = [b for b in inputs.values() if not isinstance(b, str) and b not in self.keys]
            if waiting:
                stack.extend(waiting)
                continue
            kind = self.cells[self.driver[top]]["type"]
            parts = ["%s=%s" % (pin, self.key(b)) for pin, b in sorted(inputs.items())]
            if kind in COMMUTATIVE:
                parts = sorted(part.split("=", 1)[1] for part in parts)
            self.keys[top] = hashlib.sha1((kind + "(" + ",".join(parts) + ")").encode()).hexdigest()
            stack.pop()
        return self.keys[bit]

    def cone(self, bit):
        """Gates in the fan-in of a net, up to registers, ports and macros."""
        gates = set()
        stack = [bit]
        while stack:
            top = stack.pop()
            if isinstance(top, str) or top not in self.driver or self.driver[top] in gates:
                continue
            gates.add(self.driver[top])
            stack.extend(self.inputs(self.driver[top]).values())
        return len(gates)

    def cut(self, points, shared, prefix, path):
        """Verilog of the points' cones, cut at registers, ports and macros, with the nets that
        both netlists share named alike so that the equivalence check cuts there as well."""
        def net(bit):
            if isinstance(bit, str):
                return "1'b1" if bit == "1" else "1'b0"
            if bit in self.source:
                return escaped(self.source[bit])
            key = self.key(bit)
            return "s" + key if key in shared else "%s%d" % (prefix, bit)

        cone = set()
        stack = [bit for bit in points.values() if not isinstance(bit, str)]
        while stack:
            bit = stack.pop()
            if bit in cone:
                continue
            cone.add(bit)
            if bit in self.driver:
                stack.extend(b for b in self.inputs(self.driver[bit]).values() if not isinstance(b, str))
        inputs = sorted({self.source[bit] for bit in cone if bit in self.source})
        body = []
        wires = set()
        for bit in sorted(b for b in cone if b in self.driver):
            cell = self.cells[self.driver[bit]]
            pins = {pin: net(bits[0]) for pin, bits in cell["connections"].items()}
            body.append("  assign %s = %s;" % (pins["Y"], OPERATORS[cell["type"]].format(**pins)))
            wires.add(pins["Y"])
        ports = [escaped(name) for name in inputs] + [escaped(name) for name in sorted(points)]
        lines = ["module cut(%s);" % ", ".join(ports)]
        lines += ["  input %s;" % escaped(name) for name in inputs]
        lines += ["  output %s;" % escaped(name) for name in sorted(points)]
        lines += ["  wire %s;" % wire for wire in sorted(wires)]
        lines += body
        lines += ["  assign %s = %s;" % (escaped(name), net(bit)) for name, bit in sorted(points.items())]
        lines.append("endmodule")
        open(path, "w").write("\n".join(lines) + "\n")


def escaped(name):
    return "\\" + re.sub(r"\s", "_", name) + " "


def points(netlist, names):
    result = {}
    for name in names:
        if name.startswith("out "):
            result[name] = netlist.outputs[name[4:]]
        else:
            for pin, bit in netlist.registers[name].items():
                result["next %s %s" % (name, pin)] = bit
    return result


def cell_count(netlist):
    units = os.path.join(os.path.dirname(netlist), "1_synth_units.txt")
    if not os.path.isfile(units):
        return "?"
    for line in open(units):
        if line.startswith("cells"):
            return line.split()[1]
    return "?"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    base_netlist, eco_netlist, work = sys.argv[1:]
    os.makedirs(work, exist_ok=True)

    # both netlists in gates
    flatten(base_netlist, os.path.join(work, "base.json"))
    flatten(eco_netlist, os.path.join(work, "eco.json"))
    base = Netlist(os.path.join(work, "base.json"))
    eco = Netlist(os.path.join(work, "eco.json"))

    # registers by name
    only_base = sorted(set(base.registers) - set(eco.registers))
    only_eco = sorted(set(eco.registers) - set(base.registers))
    common = sorted(set(base.registers) & set(eco.registers))

    # structurally equal cones
    candidates = []
    for name in common:
        pins_base = base.registers[name]
        pins_eco = eco.registers[name]
        if set(pins_base) != set(pins_eco) or any(base.key(pins_base[p]) != eco.key(pins_eco[p]) for p in pins_base):
            candidates.append(name)
    candidates += ["out " + name for name in sorted(base.outputs)
                   if base.key(base.outputs[name]) != eco.key(eco.outputs[name])]

    # the rest by equivalence
    changed = []
    if candidates:
        checked = points(base, candidates)
        readable = {re.sub(r"\s", "_", name): name for name in checked}
        checked_eco = points(eco, candidates)
        for netlist in (base, eco):
            for bit in list(netlist.driver):
                netlist.key(bit)
        shared = {base.key(b) for b in base.driver} & {eco.key(b) for b in eco.driver}
        base.cut(checked, shared, "b", os.path.join(work, "base_cut.v"))
        eco.cut(checked_eco, shared, "e", os.path.join(work, "eco_cut.v"))
        log = os.path.join(work, "equiv.log")
        yosys("read_verilog %s; rename cut gold; read_verilog %s; rename cut gate; equiv_make gold gate equiv; "
              "hierarchy -top equiv; opt_clean; equiv_simple; equiv_status" %
              (os.path.join(work, "base_cut.v"), os.path.join(work, "eco_cut.v")), log)
        for line in open(log):
            found = re.match(r"\s*Unproven \$equiv \S+: \\(\S+)_gold ", line)
            if found:
                changed.append(readable.get(found.group(1), found.group(1)))

    # report
    print("cells: base %s, eco %s" % (cell_count(base_netlist), cell_count(eco_netlist)))
    print("registers: base %d, eco %d, only in base %d, only in eco %d" %
          (len(base.registers), len(eco.registers), len(only_base), len(only_eco)))
    for name in only_base:
        print("  only in base: " + name)
    for name in only_eco:
        print("  only in eco: " + name)
    print("structurally equal: %d of %d registers; checked by equivalence: %d registers and outputs" %
          (len(common) - len([c for c in candidates if not c.startswith("out ")]), len(common), len(candidates)))
    print("next state or output that differs: %d, with its cone in gates of the base and of the eco" % len(changed))
    for name in changed:
        print("  %-48s %6d %6d" % (name, base.cone(checked[name]), eco.cone(checked_eco[name])))


if __name__ == "__main__":
    main()
