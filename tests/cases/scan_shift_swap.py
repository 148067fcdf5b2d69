#!/usr/bin/env python3
# ============================================================================
# scan_shift_swap.py: crossed scan chains in a tile netlist
# ============================================================================
# Deliberate test bug. The scan inputs of the middle flops of chains 0 and 5
# are swapped, so both chains change length and carry each other's data.

import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift_sim

source = sys.argv[1] if len(sys.argv) > 1 else "build/sct_tile/6_final.v"
target = sys.argv[2] if len(sys.argv) > 2 else source

module = scan_shift_sim.read_netlist(source)["sct_tile"]
nets = scan_shift_sim.Nets()
for left, right in module.assigns:
    for one, other in zip(left, right):
        nets.join(one, other)

drivers = {}
cells = {}
for cell, name, pins in module.instances:
    cells[name] = (cell, pins)
    for pin in ("Y", "QN"):
        if pin in pins and len(pins[pin]) == 1:
            drivers[nets.find(pins[pin][0])] = name


# Flops of one chain, from scan_out back to scan_in
def chain_flops(chain):
    flops = []
    net = nets.find(f"scan_out[{chain}]")
    while net in drivers:
        cell, pins = cells[drivers[net]]
        if cell.startswith("SDFH"):
            flops.append(drivers[net])
            net = nets.find(pins["SI"][0])
        elif re.match(r"(BUF|HB|INV)", cell):
            net = nets.find(pins["A"][0])
        else:
            break
    return flops


first = chain_flops(0)
second = chain_flops(5)
if len(first) < 2 or len(second) < 2 or len(first) == len(second):
    sys.exit(f"scan_shift_swap: chains 0 and 5 hold {len(first)} and {len(second)} flops, cannot cross them")
flops = [first[len(first) // 2], second[len(second) // 2]]

with open(source) as handle:
    text = handle.read()


def statement(name):
    printed = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
    start = text.find(f" {cells[name][0]} {printed}")
    if start < 0:
        sys.exit(f"scan_shift_swap: instance {name} not found")
    end = text.index(";", start)
    match = re.search(r"\.SI\((.*?)\)", text[start:end], re.S)
    return start + match.start(1), start + match.end(1)


spans = sorted(statement(name) for name in flops)
values = [text[begin:end] for begin, end in spans]
for (begin, end), value in reversed(list(zip(spans, reversed(values)))):
    text = text[:begin] + value + text[end:]

with open(target, "w") as handle:
    handle.write(text)
print(f"scan_shift_swap: SI of {flops[0]} and {flops[1]} swapped in {target}")
