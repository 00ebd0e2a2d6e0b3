#!/usr/bin/env python3
# =============================================================================
# eco_cones.py  Fan-in cones of new and changed registers
# =============================================================================

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
FAMILY = re.compile(r"^(.*?)(x\d+|xp\d+)?(_ASAP7_75t_(R|L|SL))$")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)


# =============================================================================
# Netlist
# =============================================================================

def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        text = Path(path).read_text()
        body = text[text.index(");") + 2:]
        self.inputs = set()
        self.outputs = set()
        for direction, high, low, name in PORT.findall(body):
            bits = [name] if high == "" else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)

        self.master = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            name = clean(name)
            self.master[name] = master
            pins = {}
            for pin, net in PIN.findall(connections):
                if net.startswith("{"):
                    nets = [clean(item) for item in net[1:-1].split(",")]
                    width = len(nets)
                    for index, bit in enumerate(nets):
                        pins[f"{pin}[{width - 1 - index}]"] = bit
                elif net:
                    pins[pin] = clean(net)
            self.pins[name] = pins
            for pin, net in pins.items():
                if re.match(r"^\d+'", net):
                    sys.exit(f"eco_cones: FAIL, constant {net} on {name}/{pin} is not handled")
                if re.sub(r"\[\d+\]$", "", pin) in outputs.get(master, ()):
                    if net in self.driver:
                        sys.exit(f"eco_cones: FAIL, net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if master not in outputs:
                sys.exit(f"eco_cones: FAIL, no LEF view of {master}")
        self.outputs_of = outputs

    def is_boundary(self, inst):
        master = self.master[inst]
        return bool(SEQUENTIAL.match(master)) or master.startswith("fakeram")

    def registers(self):
        return {name for name, master in self.master.items() if SEQUENTIAL.match(master) and not master.startswith("ICG")}

    def input_pins(self, inst):
        outputs = self.outputs_of[self.master[inst]]
        return [(pin, net) for pin, net in sorted(self.pins[inst].items())
                if re.sub(r"\[\d+\]$", "", pin) not in outputs]


# =============================================================================
# Structural signature
# =============================================================================
# A net's signature is its driver's function family and the signatures of the
# driver's inputs, with buffers passed through. Registers, macros and ports
# are named, so equal signatures mean equal logic between named points.
def signatures(netlist):
    memo = {}

    def family(master):
        match = FAMILY.match(master)
        return match.group(1) if match else master

    def signature(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in netlist.inputs:
                memo[current] = f"port:{current}"
                stack.pop()
                continue
            if current not in netlist.driver:
                memo[current] = f"undriven:{current}"
                stack.pop()
                continue
            inst, pin = netlist.driver[current]
            if netlist.is_boundary(inst):
                memo[current] = f"cell:{inst}:{pin}"
                stack.pop()
                continue
            inputs = netlist.input_pins(inst)
            pending = [source for _, source in inputs if source not in memo]
            if pending:
                stack.extend(pending)
                continue
            master = netlist.master[inst]
            if BUFFER.match(master):
                memo[current] = memo[inputs[0][1]]
            else:
                words = [family(master), pin] + [f"{p}={memo[source]}" for p, source in inputs]
                memo[current] = hashlib.sha1("|".join(words).encode()).hexdigest()
            stack.pop()
        return memo[net]

    return signature


def register_signature(netlist, signature, inst):
    return "|".join(f"{pin}={signature(net)}" for pin, net in netlist.input_pins(inst))


# =============================================================================
# Cone of a register
# =============================================================================

def cone(netlist, inst):
    gates = []
    seen = set()
    stack = [net for pin, net in netlist.input_pins(inst) if pin != "CLK"]
    while stack:
        net = stack.pop()
        if net in seen or net in netlist.inputs or net not in netlist.driver:
            continue
        seen.add(net)
        driver, _ = netlist.driver[net]
        if netlist.is_boundary(driver):
            continue
        if driver not in gates:
            gates.append(driver)
        stack.extend(source for _, source in netlist.input_pins(driver))
    return gates


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesised netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesised netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", nargs="+", required=True, help="registers that the patch changes")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = read_lef_outputs(args.lef)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    old_signature = signatures(old)
    new_signature = signatures(new)

    # Registers added and changed
    # The changed registers are those that the patch names. A register whose
    # logic synthesis only restructured is left alone, and the equivalence
    # proof of the ECO netlist against the patched netlist settles both.
    old_registers = old.registers()
    new_registers = new.registers()
    removed = sorted(old_registers - new_registers)
    added = sorted(new_registers - old_registers)
    changed = sorted(name for name in new_registers & old_registers
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.changed))
    if removed or old.inputs != new.inputs or old.outputs != new.outputs:
        sys.exit(f"eco_cones: FAIL, the patch removes registers {removed[:5]} or changes the ports")
    if not changed:
        sys.exit(f"eco_cones: FAIL, no register matches {args.changed}")
    restructured = sorted(name for name in new_registers & old_registers
                          if register_signature(new, new_signature, name)
                          != register_signature(old, old_signature, name))
    restructured_outputs = sorted(port for port in new.outputs if new_signature(port) != old_signature(port))

    # Cones, as new cells and nets
    targets = added + changed
    cells = []
    for register in targets:
        for gate in cone(new, register):
            if gate not in cells:
                cells.append(gate)
    cell_name = {gate: f"{args.prefix}{index}" for index, gate in enumerate(cells)}
    new_nets = {}

    def reference(net):
        if net in new.inputs:
            return f"port {{{net}}}"
        inst, pin = new.driver[net]
        if inst in cell_name or inst in added:
            if net not in new_nets:
                new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
            return f"net {new_nets[net]}"
        return f"pin {{{inst}}} {pin}"

    lines = []
    for register in added:
        lines.append(f"register {{{register}}} {new.master[register]}")
    for gate in cells:
        lines.append(f"cell {cell_name[gate]} {new.master[gate]}")
    for gate in cells:
        for pin, net in sorted(new.pins[gate].items()):
            lines.append(f"connect {cell_name[gate]} {pin} {reference(net)}")
    for register in added:
        for pin, net in sorted(new.pins[register].items()):
            if pin == "CLK":
                lines.append(f"clock {{{register}}} {reference(net)}")
            else:
                lines.append(f"connect {{{register}}} {pin} {reference(net)}")
    for register in changed:
        for pin, net in new.input_pins(register):
            if pin != "CLK":
                lines.append(f"rewire {{{register}}} {pin} {reference(net)}")

    Path(args.out).write_text("\n".join(lines) + "\n")

    report = [f"registers added   {len(added)}", f"registers changed {len(changed)}",
              f"cone cells        {len(cells)}", f"cone nets         {len(new_nets)}",
              f"restructured      {len(restructured)} registers and {len(restructured_outputs)} outputs "
              f"with another structure, left to the equivalence proof", ""]
    report += [f"added   {name}" for name in added]
    report += [f"changed {name}" for name in changed]
    report += [f"restructured {name}" for name in restructured + restructured_outputs]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:4]))


if __name__ == "__main__":
    main()
