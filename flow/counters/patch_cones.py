#!/usr/bin/env python3
"""Functional patch of release 1.2: the fan-in cones of the new and changed registers, from the patched
synthesis, as a list of edits for patch.tcl

patch_cones.py SYNTH_V DB_INSTANCES OUT

SYNTH_V is the flat netlist of the patched RTL, DB_INSTANCES the instance names of the start database (one
a line, as odb gives them), OUT the edit list. Registers match by name between the two; gates and nets do
not, so each cone is copied from the register's D pin back to register outputs, ports, macro outputs and
constants, which the edit list names by the start database's pins.
"""
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACROS = ("fakeram_", "fakeregfile_")

# Registers whose next state changes with the same name: the read data and the two response codes, whose
# decode gains the counter addresses. Registers that read a new register are found on their own.
CHANGED = [r"u_axi_slave\.s_axi_rdata\[\d+\]\$.*", r"u_axi_slave\.read_error\$.*", r"u_axi_slave\.write_error\$.*"]


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\", "")


def parse(path):
    """Instances {name: (master, {pin: [nets]})}, output ports and input ports of the flat top."""
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text)
    top = re.search(r"\nmodule\s+rigaudon_vre\s*\((.*?)\nendmodule", text, re.S)
    if not top:
        sys.exit("patch_cones: no module rigaudon_vre in " + path)
    body = top.group(1)
    inputs, outputs = set(), set()
    for kind, width, names in re.findall(r"\n\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind == "input" else outputs).update(bits)
    token = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    instances = {}
    for master, name, pins in re.findall(r"\n\s*(" + token + r")\s+(" + token + r")\s*\((.*?)\);", body, re.S):
        if master in ("wire", "input", "output", "assign", "reg"):
            continue
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", pins, re.S):
            expression = expression.strip()
            if expression.startswith("{"):
                parts = [part.strip() for part in expression[1:-1].split(",")]
            else:
                parts = [expression] if expression else []
            nets = []
            for part in parts:
                part = re.sub(r"^\\(\S+)\s*(\[\d+\])?$", lambda m: m.group(1) + (m.group(2) or ""), part)
                nets.append(part)
            connections[pin] = nets
        instances[plain(name.lstrip("\\"))] = (master, connections)
    return instances, inputs, outputs


def main():
    synth_path, db_path, out_path = sys.argv[1:4]
    instances, inputs, outputs = parse(synth_path)
    db_names = {plain(line.strip()) for line in open(db_path) if line.strip()}

    def is_flop(master):
        return master.startswith("DFF")

    def is_icg(master):
        return master.startswith("ICG")

    # drivers and loads by net
    driver = {}
    loads = defaultdict(list)
    for name, (master, connections) in instances.items():
        macro = master.startswith(MACROS)
        for pin, nets in connections.items():
            for bit, net in enumerate(nets):
                out = (pin in OUTPUT_PINS) or (macro and pin.startswith("rd_out"))
                key = (name, pin, len(nets) - 1 - bit if len(nets) > 1 else None)
                if out:
                    if net in driver:
                        sys.exit(f"patch_cones: two drivers on {net}")
                    driver[net] = key
                else:
                    loads[net].append(key)

    flops = {name for name, (master, _) in instances.items() if is_flop(master)}
    new_flops = sorted(flop for flop in flops if flop not in db_names)
    new_icgs = sorted(name for name, (master, _) in instances.items() if is_icg(master) and name not in db_names)
    changed = {flop for flop in flops if flop in db_names and any(re.fullmatch(p, flop) for p in CHANGED)}
    missing = [name for name, (master, _) in instances.items()
               if (is_flop(master) or master.startswith(MACROS)) and name not in db_names and name not in new_flops]
    if missing:
        sys.exit(f"patch_cones: {len(missing)} registers or macros neither in the database nor new: {missing[:5]}")

    # registers that read a new register are changed too
    def cone_flops(net, seen):
        found = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen or net not in driver:
                continue
            seen.add(net)
            name, pin, _ = driver[net]
            master, connections = instances[name]
            if is_flop(master) or master.startswith(MACROS) or is_icg(master):
                found.add(name)
                continue
            for in_pin, nets in connections.items():
                if in_pin not in OUTPUT_PINS:
                    stack.extend(nets)
        return found

    new_set = set(new_flops)
    for flop in flops:
        if flop in db_names and flop not in changed:
            if cone_flops(instances[flop][1]["D"][0], set()) & new_set:
                changed.add(flop)

    edits = []
    copied = {}
    counter = [0]

    def copy_net(net):
        """A net reference in the patched database for the synthesis net."""
        if net in copied:
            return copied[net]
        if re.fullmatch(r"1'[hb]0", net):
            return "tie0"
        if re.fullmatch(r"1'[hb]1", net):
            return "tie1"
        if net in inputs:
            copied[net] = f"port {net}"
            return copied[net]
        if net not in driver:
            sys.exit(f"patch_cones: no driver for {net}")
        name, pin, bit = driver[net]
        master, connections = instances[name]
        if master.startswith(MACROS):
            copied[net] = f"iterm {name} {pin}[{bit}]" if bit is not None else f"iterm {name} {pin}"
            return copied[net]
        if is_flop(master):
            copied[net] = f"new {name}.QN" if name in new_set else f"iterm {name} {pin}"
            return copied[net]
        if is_icg(master):
            sys.exit(f"patch_cones: a clock gate output {net} reaches a data pin")
        counter[0] += 1
        cell = f"eco12_g{counter[0]}"
        out_net = f"eco12_n{counter[0]}"
        copied[net] = f"new {out_net}"
        edits.append(f"cell {cell} {master}")
        edits.append(f"net {out_net}")
        edits.append(f"pin {cell} {pin} new {out_net}")
        for in_pin, nets in connections.items():
            if in_pin in OUTPUT_PINS:
                continue
            edits.append(f"pin {cell} {in_pin} {copy_net(nets[0])}")
        return copied[net]

    # new registers: scan flops whose D, clock and output nets are set below
    for flop in new_flops:
        edits.append(f"flop {flop} {instances[flop][0]}")
        edits.append(f"net {flop}.QN")
        edits.append(f"pin {flop} QN new {flop}.QN")
    for flop in new_flops:
        edits.append(f"d {flop} {copy_net(instances[flop][1]['D'][0])}")
    for flop in sorted(changed):
        edits.append(f"d {flop} {copy_net(instances[flop][1]['D'][0])}")

    # clock gates: their enables, and the clock of every new register by a register that shares it
    def clock_reference(net):
        for name, pin, _ in loads.get(net, []):
            if name in db_names and is_flop(instances[name][0]):
                return name
        return None

    for icg in new_icgs:
        connections = instances[icg][1]
        edits.append(f"icg {icg} {instances[icg][0]}")
        for pin in ("ENA", "SE"):
            edits.append(f"pin {icg} {pin} {copy_net(connections[pin][0])}")
        source = connections["CLK"][0]
        reference = clock_reference(source)
        edits.append(f"icg_clock {icg} {source} {reference or '-'}")
    for flop in new_flops:
        source = instances[flop][1]["CLK"][0]
        gate = driver.get(source, (None,))[0]
        if gate in new_icgs:
            edits.append(f"clock {flop} gate {gate}")
        else:
            reference = clock_reference(source)
            if reference is None:
                sys.exit(f"patch_cones: no register of the start database on the clock of {flop}")
            edits.append(f"clock {flop} like {reference}")

    # output ports that a new register drives
    for port in sorted(outputs):
        if port not in driver:
            continue
        if cone_flops(port, set()) & new_set:
            edits.append(f"port_out {port} {copy_net(port)}")

    with open(out_path, "w") as out:
        out.write("# generated by flow/counters/patch_cones.py\n")
        out.write("\n".join(edits) + "\n")
    print(f"patch_cones: {len(new_flops)} new registers, {len(changed)} changed registers, "
          f"{len(new_icgs)} new clock gates, {counter[0]} gates copied")


if __name__ == "__main__":
    main()
