#!/usr/bin/env python3
"""Scan chain trace of a flat hemipode_vdc netlist, and the testbench settings from it"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CHAINS = 8

INSTANCE = re.compile(r"^[ \t]+([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)[ \t]*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(((?:[^(){}]|\{[^{}]*\})*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(.*?)endmodule", re.S | re.M)
OUTPUT = re.compile(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)")


def fail(text):
    print(f"scan chains: {text}", file=sys.stderr)
    sys.exit(2)


def read_models(cells, others):
    """Output pins of every model, and the flops among the cells made from Liberty"""
    outputs = {}
    sequential = set()
    for path in [cells] + others:
        for name, body in MODULE.findall(Path(path).read_text()):
            outputs[name] = set(OUTPUT.findall(body))
            if path == cells and re.search(r"always\s*@\s*\(\s*posedge", body):
                sequential.add(name)
    return outputs, sequential


def read_netlist(path):
    text = Path(path).read_text()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path} must hold one flat module, found {len(modules)}")
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name] = (cell, pins, match.span(3))
    assigns = dict(ASSIGN.findall(text))
    return text, modules[0], instances, assigns


def from_scan_en(net, instances, assigns, drivers):
    """Whether buffers alone lead from net back to the scan_en port"""
    seen = set()
    while net != "scan_en":
        if net in seen:
            return False
        seen.add(net)
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            return False
        cell, pins, _ = instances[drivers[net][0]]
        if not re.match(r"(BUF|HB)", cell) or "A" not in pins:
            return False
        net = pins["A"]
    return True


def trace(index, instances, assigns, drivers, sequential):
    """Follow scan_out[index] back to scan_in[index]; return flops, inverters, break."""
    flops = []
    inverters = 0
    net = f"scan_out[{index}]"
    seen = set()
    while net != f"scan_in[{index}]":
        if net in seen:
            return flops, inverters, f"loops back to net {net}"
        seen.add(net)
        if net in assigns:
            net = assigns[net]
            continue
        if net.startswith("scan_in["):
            return flops, inverters, f"reaches {net}"
        if net not in drivers:
            return flops, inverters, f"net {net} has no driver"
        name, pin = drivers[net]
        cell, pins, _ = instances[name]
        if cell in sequential:
            if not cell.startswith("SDFH") or pin != "QN":
                return flops, inverters, f"passes through {cell} {name} pin {pin}"
            flops.append(name)
            net = pins.get("SI", "")
            if not net:
                return flops, inverters, f"SI of {name} is unconnected"
        elif re.match(r"(BUF|HB)", cell) and "A" in pins:
            net = pins["A"]
        elif cell.startswith("INV") and "A" in pins:
            inverters += 1
            net = pins["A"]
        elif cell.startswith("AND2") and from_scan_en(pins.get("B", ""), instances, assigns, drivers) and "A" in pins:
            net = pins["A"]
        elif cell.startswith("AND2") and from_scan_en(pins.get("A", ""), instances, assigns, drivers) and "B" in pins:
            net = pins["B"]
        else:
            return flops, inverters, f"passes through {cell} {name}"
    flops.reverse()
    return flops, inverters, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell models written from Liberty")
    parser.add_argument("--models", nargs="*", default=[], help="the project's own models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--break-chain", type=int, help="write a copy with one SI cut in this chain")
    parser.add_argument("--copy", help="file for that copy")
    args = parser.parse_args()
    out = Path(args.out)

    outputs, sequential = read_models(args.cells, args.models)
    text, top, instances, assigns = read_netlist(args.netlist)
    if top != "hemipode_vdc":
        fail(f"top module is {top}, not hemipode_vdc")

    # Models for every cell. Cells without signal pins (taps, fillers, decaps) get an empty module,
    # and a larger clock gate the project's own model.
    cell_pins = defaultdict(set)
    for cell, pins, _ in instances.values():
        cell_pins[cell].update(pin for pin, net in pins.items() if net)
    stand_ins = []
    for cell in sorted(cell_pins):
        if cell in outputs:
            continue
        if not cell_pins[cell]:
            stand_ins.append(f"module {cell};\nendmodule\n")
        elif re.fullmatch(r"ICGx\w+_ASAP7_75t_\w+", cell) and cell_pins[cell] <= {"GCLK", "ENA", "SE", "CLK"}:
            stand_ins.append(f"module {cell} (output GCLK, input ENA, input SE, input CLK);\n"
                             "  ICGx1_ASAP7_75t_L gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                             "endmodule\n")
            outputs[cell] = {"GCLK"}
        else:
            fail(f"no model for cell {cell}")
    (out / "stand_in_cells.v").write_text("".join(stand_ins))

    # Drivers of every net
    drivers = {}
    for name, (cell, pins, _) in instances.items():
        for pin in outputs.get(cell, ()):
            net = pins.get(pin, "")
            if net and not net.startswith("{"):
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    counts = Counter(cell for cell, _, _ in instances.values() if cell in sequential)
    flop_count = sum(counts.values())
    scan_count = sum(n for cell, n in counts.items() if cell.startswith("SDFH"))
    print(f"netlist {args.netlist}: {len(instances)} cells, {flop_count} flops, {scan_count} of them scan flops")
    if flop_count != scan_count:
        others = ", ".join(f"{cell} {n}" for cell, n in sorted(counts.items()) if not cell.startswith("SDFH"))
        print(f"scan chains: flops without scan: {others}")

    # Trace every chain
    broken = False
    inverted = 0
    plusargs = [f"+scan_flops={flop_count}"]
    members = {}
    chains = []
    intact_chains = []
    for index in range(CHAINS):
        flops, inverters, problem = trace(index, instances, assigns, drivers, sequential)
        chains.append(flops)
        shared = [name for name in flops if name in members]
        if problem is None and shared:
            problem = f"shares {shared[0]} with chain {members[shared[0]]}"
        for name in flops:
            members.setdefault(name, index)
        intact_chains.append(problem is None)
        if problem:
            broken = True
            print(f"chain {index}: netlist trace stops after {len(flops)} flops, {problem}")
            continue
        print(f"chain {index}: netlist trace finds {len(flops)} flops and {inverters} inverters")
        plusargs.append(f"+netlist_length{index}={len(flops)}")
        if inverters % 2:
            inverted |= 1 << index
    plusargs.append(f"+inverter_parity={inverted}")
    traced = sum(len(flops) for flops in chains)
    if not broken and traced != flop_count:
        broken = True
        print(f"scan chains: the chains hold {traced} flops, the netlist {flop_count}")

    # The run covers three times the longest chain that the flop count allows: a broken chain
    # can hold at most the flops that the intact chains leave over
    intact = [len(flops) for flops, ok in zip(chains, intact_chains) if ok]
    longest = max(intact + [flop_count - sum(intact)] * (len(intact) < CHAINS) + [1])
    plusargs.append(f"+cycles={3 * longest + 64}")
    (out / "plusargs").write_text("\n".join(plusargs) + "\n")

    # Demonstration copy: the SI pin of the middle flop of one chain is left open
    if args.break_chain is not None:
        flops = chains[args.break_chain]
        if broken or not flops:
            fail("the demonstration needs an intact netlist")
        victim = flops[len(flops) // 2]
        start, end = instances[victim][2]
        body, cuts = re.subn(r"\.SI\(((?:[^()])*)\)", ".SI()", text[start:end])
        if cuts != 1:
            fail(f"could not cut SI of {victim}")
        Path(args.copy).write_text(text[:start] + body + text[end:])
        print(f"chain {args.break_chain}: SI of flop {len(flops) // 2 + 1} ({victim}) cut in {args.copy}")
        return 0

    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
