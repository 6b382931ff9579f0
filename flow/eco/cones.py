#!/usr/bin/env python3

import argparse
import fnmatch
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


def net_label(name):
    """eco_ and the kept net's last name, with its index joined by an underscore."""
    leaf = name.split("/")[-1]
    return "eco_" + re.sub(r"\[(\d+)\]$", r"_\1", leaf)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", default="trg_sector")
    parser.add_argument("--registers", required=True, help="registers of the frozen database, one a line")
    parser.add_argument("--kept", required=True, help="patterns of the change's kept nets, comma separated")
    parser.add_argument("--fold", required=True, help="REGISTER=NET: registers whose next state is ANDed with NET")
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

    # DRIVERS AND KEPT NETS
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

    patterns = args.kept.split(",")
    kept = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            if isinstance(bit, int) and any(fnmatch.fnmatchcase(label, pattern) for pattern in patterns):
                kept[bit] = label
    if not kept:
        sys.exit(f"no net of the patched netlist matches {args.kept}")

    # REGISTERS
    frozen = set(Path(args.registers).read_text().split())
    registers = {name for name, cell in cells.items() if SEQUENTIAL.match(cell["type"])}
    new = sorted(registers - frozen)
    lost = sorted(frozen - registers)
    if new or lost:
        sys.exit(f"the change must keep the registers: {len(new)} new, {len(lost)} missing "
                 + " ".join((new + lost)[:10]))

    def data_pins(name):
        cell = cells[name]
        return [pin for pin, direction in cell["port_directions"].items()
                if direction == "input" and pin not in CLOCK_PINS]

    def cone(roots):
        """Combinational cells behind the given bits, bounded by registers, ports and kept nets."""
        found, bounds, stack = set(), set(), [(bit, True) for bit in roots]
        while stack:
            bit, first = stack.pop()
            if isinstance(bit, str):
                continue
            if bit in kept and not first:
                bounds.add(bit)
                continue
            source = driver.get(bit)
            if source is None:
                sys.exit(f"undriven bit {bit} in a cone")
            name, pin = source
            if name == "port" or SEQUENTIAL.match(cells[name]["type"]):
                bounds.add(bit)
                continue
            if name in found:
                continue
            found.add(name)
            for input_pin in data_pins(name):
                stack.extend((input_bit, False) for input_bit in cells[name]["connections"][input_pin])
        return found, bounds

    # CHANGED REGISTERS
    # Each folded register takes the AND of its frozen next state and the kept net of the same index.
    # Its cone must read that net, or, where mapping spread the net's logic into the cone, the kept
    # nets that the net reads.
    register_prefix, kept_prefix = args.fold.split("=")
    by_label = {label: bit for bit, label in kept.items()}
    folds = []
    for name in sorted(registers):
        match = re.fullmatch(re.escape(register_prefix) + r"\[(\d+)\]\$\w+", name)
        if not match:
            continue
        label = f"{kept_prefix}[{match.group(1)}]"
        if label not in by_label:
            sys.exit(f"register {name} has no kept net {label}")
        _, register_bounds = cone(cells[name]["connections"]["D"])
        _, net_bounds = cone([by_label[label]])
        reads = {bit for bit in register_bounds if bit in kept}
        if reads != {by_label[label]} and reads != net_bounds:
            sys.exit(f"register {name} reads other kept nets than {label}")
        folds.append((name, label))
    if not folds:
        sys.exit(f"no register matches {register_prefix}")

    # CONES
    # Each kept net is mapped as an output of its own cone, and read by other cones as an input,
    # so that mapping keeps it and shares it.
    inputs, outputs = {}, {}

    def wire(bit, cone_cells):
        if isinstance(bit, str):
            return f"1'b{bit}"
        if bit in kept:
            ref = f"kept:{kept[bit]}"
        else:
            name, pin = driver[bit]
            if name != "port" and name in cone_cells:
                return f"w{bit}"
            ref = f"port:{pin}" if name == "port" else f"reg:{name}:{pin}"
        inputs.setdefault(ref, f"in{len(inputs)}")
        return inputs[ref]

    body = []
    all_cells = set()
    for bit, label in sorted(kept.items(), key=lambda item: item[1]):
        cone_cells, _ = cone([bit])
        all_cells |= cone_cells
        outputs[label] = f"out{len(outputs)}"
        name, pin = driver[bit]
        if name != "port" and name in cone_cells:
            body.append(f"  assign {outputs[label]} = w{bit};")
        else:
            body.append(f"  assign {outputs[label]} = {wire(bit, cone_cells)};")
    wires = set()
    for index, name in enumerate(sorted(all_cells)):
        cell = cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            bit = bits[0]
            if cell["port_directions"][pin] == "output":
                pins.append(f".{pin}(w{bit})")
                wires.add(f"  wire w{bit};")
            else:
                pins.append(f".{pin}({wire(bit, all_cells)})")
        body.insert(index, f"  {cell['type']} c{index} ({', '.join(pins)});")
    ports = list(inputs.values()) + list(outputs.values())
    declarations = [f"  input {name};" for name in inputs.values()]
    declarations += [f"  output {name};" for name in outputs.values()]
    cone_file = work / "cone.v"
    cone_file.write_text("module eco_cone (" + ", ".join(ports) + ");\n"
                         + "\n".join(declarations + sorted(wires) + body) + "\nendmodule\n")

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
    # A bit is named after what drives it: a register's output, a port, a kept net or a new net.
    port_ref = {}
    by_name = {name: ref for ref, name in inputs.items()}
    output_label = {name: label for label, name in outputs.items()}
    for name, port in mapped["ports"].items():
        if port["direction"] == "input":
            port_ref[port["bits"][0]] = by_name[name]
    for name, port in mapped["ports"].items():
        if port["direction"] == "output":
            bit = port["bits"][0]
            if bit in port_ref or isinstance(bit, str):
                sys.exit(f"kept net {output_label[name]} is a constant or a plain copy after mapping")
            port_ref[bit] = "kept:" + output_label[name]
    internal = {}

    def net_ref(bit):
        if isinstance(bit, str):
            return f"const:{bit}"
        if bit in port_ref:
            return port_ref[bit]
        if bit not in internal:
            internal[bit] = f"net{len(internal)}"
        return f"eco:{internal[bit]}"

    lines = ["set eco_kept {"]
    for label in sorted(outputs):
        lines.append(f"  {{{tcl_word('kept:' + label)} {net_label(label)}}}")
    lines.append("}")
    lines.append("set eco_folds {")
    for name, label in folds:
        lines.append(f"  {{{tcl_word(name)} {tcl_word('kept:' + label)}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    gates = mapped["cells"]
    for index, name in enumerate(sorted(gates)):
        cell = gates[name]
        pins = " ".join(f"{pin} {tcl_word(net_ref(bits[0]))}" for pin, bits in sorted(cell["connections"].items()))
        lines.append(f"  {{eco_{index} {cell['type']} {{{pins}}}}}")
    lines.append("}")
    out.write_text("\n".join(lines) + "\n")

    print(f"cones: {len(folds)} registers folded, {len(outputs)} kept nets, {len(all_cells)} gates in the "
          f"patched netlist, {len(gates)} after mapping, {len(inputs)} nets at the boundary")


if __name__ == "__main__":
    main()
