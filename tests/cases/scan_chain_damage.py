#!/usr/bin/env python3
# =============================================================================
# scan_chain_damage.py : breaks one scan chain of a netlist
# =============================================================================
# swap exchanges the places of two flops in a chain, so its length and
# inversion stay as they were. reconnect joins one SI to the scan input of
# the flop before it, which drops that flop from the chain. scan_shift.py
# must fail both.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tools"))
import scan_shift


def raw_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def statement_span(text, instance):
    match = re.search(rf"^\s*\w+\s+{re.escape(raw_name(instance))}\s*\(", text, re.M)
    if match is None:
        raise SystemExit(f"no instance {instance} in the netlist")
    return match.start(), text.index(";", match.end())


def scan_input(text, instance):
    start, end = statement_span(text, instance)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if match is None:
        raise SystemExit(f"{instance} has no SI connection")
    return match.group(1)


def connect_scan_input(text, instance, net):
    start, end = statement_span(text, instance)
    statement = re.sub(r"\.SI\([^()]*\)", lambda match: f".SI({net})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a netlist with one scan chain damaged.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--mode", choices=["swap", "reconnect"], required=True)
    parser.add_argument("--stages", type=int, nargs="+", required=True, help="1 for the flop nearest scan_in")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = scan_shift.read_netlist(arguments.netlist)
    scan_shift.connect(modules, scan_shift.pin_directions([arguments.cells]))
    flops, _, _ = scan_shift.trace(modules[arguments.module], f"scan_in[{arguments.chain}]", modules, {})
    with open(arguments.netlist) as stream:
        text = stream.read()

    if arguments.mode == "swap":
        first, second = sorted(arguments.stages)
        if second - first < 2 or second >= len(flops):
            raise SystemExit(f"stages must be apart and inside the chain of {len(flops)} flops")
        moved = [flops[first - 1], flops[second - 1], flops[first], flops[second]]
        nets = [scan_input(text, flop) for flop in moved]
        for flop, net in zip(moved, [nets[1], nets[0], nets[3], nets[2]]):
            text = connect_scan_input(text, flop, net)
        print(f"chain {arguments.chain}: stages {first} and {second} swapped ({moved[0]}, {moved[1]})")
    else:
        stage = arguments.stages[0]
        if not 1 <= stage < len(flops):
            raise SystemExit(f"stage must lie inside the chain of {len(flops)} flops")
        text = connect_scan_input(text, flops[stage], scan_input(text, flops[stage - 1]))
        print(f"chain {arguments.chain}: stage {stage + 1} ({flops[stage]}) shifts from the input of "
              f"stage {stage}, which leaves the chain")

    with open(arguments.out, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
