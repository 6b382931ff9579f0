#!/usr/bin/env python3

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?e?df|dl[xr]|s?dlclkp)")
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}


def flat_netlist(netlist, liberty, top, work):
    """Flatten the netlist with yosys, with '/' between levels as in the database."""
    json_file = work / "patched_flat.json"
    script = (
        f"read_liberty -lib {liberty}; read_verilog {netlist}; hierarchy -top {top}; setattr -mod -unset keep_hierarchy; "
        f"flatten -separator /; write_json {json_file}"
    )
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    return json.loads(json_file.read_text())


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", default="trg_sector")
    parser.add_argument("--registers", required=True, help="registers of the frozen database, one a line")
    parser.add_argument("--units", default="u_neighbor/,u_classify/")
    parser.add_argument("--abc-script", required=True)
    parser.add_argument("--dont-use", default="")
    parser.add_argument("--period-ps", default="12500")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    work = out.parent
    work.mkdir(parents=True, exist_ok=True)
    design = flat_netlist(args.netlist, args.liberty, args.top, work)
    module = design["modules"][args.top]
    cells = module["cells"]
    units = tuple(args.units.split(","))

    # DRIVERS
    driver = {}
    for name, cell in cells.items():
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    driver[bit] = (name, pin)
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                driver[bit] = ("port", label)

    # REGISTERS
    frozen = set(Path(args.registers).read_text().split())
    registers = {name for name, cell in cells.items() if SEQUENTIAL.match(cell["type"])}
    new = sorted(name for name in registers if name not in frozen)
    lost = sorted(name for name in frozen if name not in registers)
    if lost:
        sys.exit(f"registers of the database missing from the patched netlist: {' '.join(lost[:10])}")
    if any(not name.startswith(units) for name in new):
        sys.exit("new registers outside the changed units: " + " ".join(n for n in new if not n.startswith(units)))

    def data_pins(name):
        cell = cells[name]
        return [pin for pin, direction in cell["port_directions"].items()
                if direction == "input" and pin not in CLOCK_PINS]

    def cone(roots):
        """Combinational cells behind the given bits, and the registers and ports that bound them."""
        found, bounds, stack = set(), set(), list(roots)
        while stack:
            bit = stack.pop()
            if isinstance(bit, str):
                continue
            source = driver.get(bit)
            if source is None:
                sys.exit(f"undriven bit {bit} in a cone")
            name, pin = source
            if name == "port" or SEQUENTIAL.match(cells[name]["type"]):
                bounds.add(name if name != "port" else "port:" + pin)
                continue
            if name in found:
                continue
            found.add(name)
            for input_pin in data_pins(name):
                stack.extend(cells[name]["connections"][input_pin])
        return found, bounds

    # CHANGED REGISTERS
    # A register of the changed units whose next state reads a new register has a new function.
    new_set = set(new)
    changed = []
    for name in sorted(registers - new_set):
        if not name.startswith(units):
            continue
        roots = [bit for pin in data_pins(name) if pin == "D" for bit in cells[name]["connections"][pin]]
        _, bounds = cone(roots)
        if bounds & new_set:
            changed.append(name)

    # CONES
    targets = new + changed
    roots = []
    for name in targets:
        pins = data_pins(name) if name in new_set else ["D"]
        for pin in pins:
            roots.extend(cells[name]["connections"][pin])
    cone_cells, bounds = cone(roots)

    # CONE MODULE
    # Synthesis shared parts of the new cones with logic that stays, so the cones are mapped again on
    # their own, with the flow's area script, to copy only what the new function needs.
    inputs, outputs = {}, {}

    def wire(bit):
        if isinstance(bit, str):
            return f"1'b{bit}"
        name, pin = driver[bit]
        if name == "port" or name not in cone_cells:
            ref = f"port:{pin}" if name == "port" else f"reg:{name}:{pin}"
            inputs.setdefault(ref, f"in{len(inputs)}")
            return inputs[ref]
        return f"w{bit}"

    body = []
    for index, name in enumerate(sorted(cone_cells)):
        cell = cells[name]
        pins = ", ".join(f".{pin}({wire(bits[0])})" for pin, bits in sorted(cell["connections"].items()))
        body.append(f"  {cell['type']} c{index} ({pins});")
    for bit in roots:
        if bit not in outputs:
            outputs[bit] = f"out{len(outputs)}"
            body.append(f"  assign {outputs[bit]} = {wire(bit)};")
    ports = list(inputs.values()) + list(outputs.values())
    declarations = [f"  input {name};" for name in inputs.values()]
    declarations += [f"  output {name};" for name in outputs.values()]
    wires = sorted({f"  wire w{bit};" for name in cone_cells for bits in cells[name]["connections"].values()
                    for bit in bits if not isinstance(bit, str) and driver[bit][0] in cone_cells})
    cone_file = work / "cone.v"
    cone_file.write_text("module eco_cone (" + ", ".join(ports) + ");\n" + "\n".join(declarations + wires + body)
                         + "\nendmodule\n")

    mapped_file = work / "cone_mapped.json"
    dont_use = " ".join(f"-dont_use {cell}" for cell in args.dont_use.split())
    script = (
        f"read_liberty -ignore_miss_func {args.liberty}; read_verilog {cone_file}; hierarchy -top eco_cone; "
        f"flatten; opt -purge; abc -script {args.abc_script} -liberty {args.liberty} {dont_use} "
        f"-D {args.period_ps}; opt_clean -purge; write_json {mapped_file}"
    )
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    mapped = json.loads(mapped_file.read_text())["modules"]["eco_cone"]

    # NET NAMES
    # A bit is named after what drives it: a register's output, a port, a constant, or a new net.
    port_ref = {}
    by_name = {name: ref for ref, name in inputs.items()}
    for name, port in mapped["ports"].items():
        if port["direction"] == "input":
            port_ref[port["bits"][0]] = by_name[name]
    internal = {}

    def net_ref(bit):
        if isinstance(bit, str):
            return f"const:{bit}"
        if bit in port_ref:
            return port_ref[bit]
        if bit not in internal:
            internal[bit] = f"net{len(internal)}"
        return f"eco:{internal[bit]}"

    root_ref = {}
    for bit, name in outputs.items():
        root_ref[bit] = net_ref(mapped["ports"][name]["bits"][0])
    gates = mapped["cells"]
    if any(ref.startswith("const:") for ref in root_ref.values()):
        sys.exit("a changed register has a constant next state")

    lines = []
    lines.append("set eco_new_registers {")
    for name in new:
        cell = cells[name]
        pins = " ".join(f"{pin} {tcl_word(root_ref[cell['connections'][pin][0]])}" for pin in data_pins(name))
        lines.append(f"  {{{tcl_word(name)} {cell['type']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_changed_registers {")
    for name in changed:
        bit = cells[name]["connections"]["D"][0]
        lines.append(f"  {{{tcl_word(name)} {tcl_word(root_ref[bit])}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for index, name in enumerate(sorted(gates)):
        cell = gates[name]
        pins = " ".join(f"{pin} {tcl_word(net_ref(bits[0]))}" for pin, bits in sorted(cell["connections"].items()))
        lines.append(f"  {{eco_{index} {cell['type']} {{{pins}}}}}")
    lines.append("}")
    out.write_text("\n".join(lines) + "\n")

    print(f"cones: {len(new)} new registers, {len(changed)} changed registers, {len(cone_cells)} gates in the "
          f"patched netlist, {len(gates)} after mapping, {len(inputs)} nets at the boundary")


if __name__ == "__main__":
    main()
