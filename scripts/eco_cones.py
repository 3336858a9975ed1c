#!/usr/bin/env python3
"""Usage: eco_cones.py BASE_NETLIST NEW_NETLIST MODULE INSTANCE OUT_TCL

Compares one kept module of two synthesized netlists and writes, as Tcl, the cells of every register and
output cone that the new netlist changed, for flow/eco_change1.tcl to copy into the routed database.
"""
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|HB\d)")


def fail(message):
    print(f"ECO CONES FAIL: {message}")
    sys.exit(1)


def read_module(path, module):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+" + re.escape(module) + r"\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"module {module} not found in {path}")
    body = re.sub(r"\(\*.*?\*\)", " ", match.group(1), flags=re.S)
    inputs = set()
    outputs = set()
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in (part.strip() for part in names.split(",")):
            bits = [name]
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            (inputs if direction == "input" else outputs).update(bits)
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = net.lstrip("\\").strip()
        cells[name.lstrip("\\")] = (master, connections)
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        aliases[left.lstrip("\\")] = right.lstrip("\\")
    return inputs, outputs, cells, aliases


def parent_connections(path, module, instance):
    """Net of the parent on each port bit of the instance"""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*" + re.escape(module) + r"\s+\\?" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        fail(f"instance {instance} of {module} not found in {path}")
    connections = {}
    for port, value in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", match.group(1) + ")", re.S):
        value = value.strip()
        if value.startswith("{"):
            bits = [bit.strip().lstrip("\\").strip() for bit in value.strip("{} ").split(",")]
            for index, bit in enumerate(reversed(bits)):
                connections[f"{port}[{index}]"] = bit
        else:
            connections[port] = value.lstrip("\\").strip()
    return connections


def register_name(cell):
    # Yosys names a flop after its register with a suffix for its kind, which the database keeps
    return re.sub(r"\$_\w+$", "", cell)


class Module:
    def __init__(self, path, module):
        self.inputs, self.outputs, self.cells, self.aliases = read_module(path, module)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
        self.registers = {register_name(name): name for name, (master, _) in self.cells.items() if FLOP.match(master)}
        self.memo = {}

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def signature(self, net):
        """A cone's structure, with buffers seen through and drive and threshold ignored"""
        net = self.resolve(net)
        if net in self.memo:
            return self.memo[net]
        if net in self.inputs:
            result = f"in:{net}"
        elif re.match(r"^\d+'[bh]", net):
            result = f"const:{net}"
        elif net not in self.driver:
            fail(f"net {net} has no driver")
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if FLOP.match(master):
                result = f"reg:{register_name(name)}:{pin}"
            elif BUFFER.match(master):
                result = self.signature(pins["A"])
            else:
                family = re.sub(r"x\d+[a-z]*_ASAP7_75t_\w+$", "", master)
                inputs = ",".join(f"{key}={self.signature(value)}" for key, value in sorted(pins.items())
                                  if key not in OUTPUT_PINS)
                result = f"{family}({inputs})"
        self.memo[net] = result
        return result

    def cone(self, net, found):
        """Combinational cells behind a net, up to module inputs and register outputs"""
        net = self.resolve(net)
        if net in self.inputs or net not in self.driver:
            return
        name, _ = self.driver[net]
        master, pins = self.cells[name]
        if FLOP.match(master) or name in found:
            return
        found.add(name)
        for pin, value in pins.items():
            if pin not in OUTPUT_PINS:
                self.cone(value, found)


def main():
    if len(sys.argv) != 6:
        fail("usage: eco_cones.py BASE_NETLIST NEW_NETLIST MODULE INSTANCE OUT_TCL")
    base_path, new_path, module, instance, out_path = sys.argv[1:]
    base = Module(base_path, module)
    new = Module(new_path, module)
    if base.inputs != new.inputs or base.outputs != new.outputs:
        fail("the module's ports differ between the netlists")

    # CHANGED REGISTERS AND OUTPUTS
    added = sorted(set(new.registers) - set(base.registers))
    removed = sorted(set(base.registers) - set(new.registers))
    if removed:
        fail(f"registers removed: {', '.join(removed)}")
    changed = []
    for register in sorted(set(new.registers) & set(base.registers)):
        new_d = new.cells[new.registers[register]][1]["D"]
        base_d = base.cells[base.registers[register]][1]["D"]
        if new.signature(new_d) != base.signature(base_d):
            changed.append(register)
    outputs = [port for port in sorted(new.outputs) if new.signature(port) != base.signature(port)]
    print(f"registers added: {' '.join(added) or 'none'}")
    print(f"registers changed: {' '.join(changed) or 'none'}")
    print(f"outputs changed: {' '.join(outputs) or 'none'}")
    if not added and not changed and not outputs:
        fail("the netlists do not differ in this module")

    # CELLS TO COPY
    copied = set()
    for register in added:
        copied.add(new.registers[register])
    for register in added + changed:
        new.cone(new.cells[new.registers[register]][1]["D"], copied)
    for port in outputs:
        new.cone(port, copied)

    # Nets are named by role: a module port, a register output that the database already has, or a new net
    def net_reference(net):
        net = new.resolve(net)
        if net in new.inputs:
            return f"port {net}"
        if re.match(r"^\d+'[bh]", net):
            return f"const {int(net[-1])}"
        name, pin = new.driver[net]
        register = register_name(name)
        if FLOP.match(new.cells[name][0]) and register not in added:
            return f"register {{{register}}} {pin}"
        return f"new {{{net}}}"

    lines = [f"# Generated by scripts/eco_cones.py from {base_path} and {new_path}. Do not edit.",
             f"set cone_instance {instance}"]
    lines.append("set cone_cells {")
    for name in sorted(copied):
        master, pins = new.cells[name]
        register = register_name(name) if FLOP.match(master) else ""
        connections = " ".join(f"{pin} {{{net_reference(net)}}}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{{{name}}} {master} {{{register}}} {{{connections}}}}}")
    lines.append("}")
    lines.append("set cone_registers {")
    for register in changed:
        lines.append(f"  {{{{{register}}} {{{net_reference(new.cells[new.registers[register]][1]['D'])}}}}}")
    lines.append("}")
    lines.append("set cone_outputs {")
    for port in outputs:
        lines.append(f"  {{{port} {{{net_reference(port)}}}}}")
    lines.append("}")

    # Where the database finds each input port: a pin of a base cell that reads it, else the parent's net
    parent = parent_connections(base_path, module, instance)
    lines.append("set cone_ports {")
    for port in sorted(new.inputs):
        readers = []
        for name, (master, pins) in sorted(base.cells.items()):
            for pin, net in sorted(pins.items()):
                if pin not in OUTPUT_PINS and base.resolve(net) == port:
                    readers.append(f"{{{name}}} {pin}")
        if port not in parent:
            fail(f"port {port} is not connected in the parent of {instance}")
        lines.append(f"  {{{port}}} {{{{{' '.join(readers)}}} {{{parent[port]}}}}}")
    lines.append("}")
    # Where the database finds each changed output: its base driver, seen through buffers
    lines.append("set cone_output_sources {")
    for port in outputs:
        net = base.resolve(port)
        while net in base.driver and BUFFER.match(base.cells[base.driver[net][0]][0]):
            net = base.resolve(base.cells[base.driver[net][0]][1]["A"])
        if net in base.inputs:
            lines.append(f"  {port} {{port {net}}}")
        else:
            name, pin = base.driver[net]
            lines.append(f"  {port} {{cell {{{name}}} {pin}}}")
    lines.append("}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(copied)} cells to copy into {instance}, written to {out_path}")


if __name__ == "__main__":
    main()
