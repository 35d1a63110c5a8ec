#!/usr/bin/env python3
"""straight_ports.py : port buffers of the top's ports across the partitions

The top wires many of its ports (the PHY pins) straight to a partition pin,
and the partition's own port buffer sits behind that pin. The sign-off
command reads a partition as a black box and takes its pin for logic, so this
check follows each such port into the partition's final netlist.

For every port of the top it reads, from the final netlists:
  - the top's net of the port: the top's cells and the partitions' pins on it;
  - a port that meets a top cell must meet a buffer there and nothing else;
  - a port that meets only partition pins must find, on each of them, the
    partition's net of that pin reaching buffers and nothing else (a clock
    pin may reach the roots of two trees).

A port with no connection, a netlist line that cannot be parsed, or a
partition pin that is missing fails. The report names every failing port.

Usage:
  straight_ports.py --top TOP.v --partition port_west=PW.v --partition port_south=PS.v
                    [--out REPORT]
"""

import argparse
import re
import sys

BUFFER = re.compile(r"^(BUF|HB\d)")
IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def bits(decl_range, name):
    """The bit names of a declaration such as [7:0] name."""
    if not decl_range:
        return [name]
    msb, lsb = (int(v) for v in decl_range.strip("[]").split(":"))
    step = 1 if lsb >= msb else -1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def norm(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    return net.replace(" ", "")


def split_top(expr):
    """The elements of a concatenation, outermost level only."""
    parts, depth, current = [], 0, ""
    for ch in expr:
        if ch == "{":
            depth += 1
        elif ch == "}":
            depth -= 1
        if ch == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += ch
    parts.append(current)
    return [p.strip() for p in parts if p.strip()]


class Netlist:
    """One module of a flat gate-level netlist: ports, instances, nets."""

    def __init__(self, path, module):
        text = strip_comments(open(path).read())
        match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise SystemExit(f"FAIL parse: no module {module} in {path}")
        body = match.group(1)
        header_end = body.index(";")
        statements = body[header_end + 1:].split(";")
        self.module = module
        self.inputs, self.outputs = set(), set()
        self.ranges = {}          # declared name -> its bits, MSB first
        self.port_bits = {}       # port name -> its bits, MSB first
        self.connections = []     # (instance, cell, pin, net expression)
        self.nets = {}            # net bit -> list of (instance, cell, pin bit)
        self.unparsed = []
        for statement in statements:
            s = " ".join(statement.split())
            if not s:
                continue
            m = re.match(r"^(input|output|inout|wire)\s*(\[\d+:\d+\])?\s*(.+)$", s)
            if m:
                kind, rng, names = m.groups()
                for name in names.split(","):
                    name = norm(name)
                    self.ranges[name] = bits(rng, name)
                    if kind != "wire":
                        self.port_bits[name] = self.ranges[name]
                    for bit in self.ranges[name]:
                        if kind == "input":
                            self.inputs.add(bit)
                        elif kind in ("output", "inout"):
                            self.outputs.add(bit)
                continue
            m = re.match(r"^(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)$", s)
            if m:
                cell, inst, pins = m.group(1), norm(m.group(2)), m.group(3)
                for pin, expr in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^{}]*\})|[^()]*?)\s*\)", pins):
                    if expr:
                        self.connections.append((inst, cell, pin, expr))
                continue
            self.unparsed.append(s[:120])

    def expand(self, expr):
        """The net bits of a connection, MSB first; constants give None."""
        expr = expr.strip()
        if expr.startswith("{"):
            result = []
            for part in split_top(expr[1:-1]):
                result.extend(self.expand(part))
            return result
        if re.match(r"^\d+'[bhd]", expr):
            width = int(expr.split("'")[0])
            return [None] * width
        name = norm(expr)
        if name in self.ranges and "[" not in name:
            return self.ranges[name]
        return [name]

    def resolve(self, partitions):
        """Fills nets from the connections; partition pins are split by bit."""
        for inst, cell, pin, expr in self.connections:
            nets = self.expand(expr)
            if cell in partitions:
                pin_bits = partitions[cell].port_bits.get(pin)
                if pin_bits is None or len(pin_bits) != len(nets):
                    self.unparsed.append(f"{inst}.{pin}({expr[:60]}): width differs from {cell}")
                    continue
            elif len(nets) == 1:
                pin_bits = [pin]
            else:
                # A macro's bus pin, such as an SRAM's, counts down to bit 0
                pin_bits = [f"{pin}[{len(nets) - 1 - k}]" for k in range(len(nets))]
            for net, pin_bit in zip(nets, pin_bits):
                if net is not None:
                    self.nets.setdefault(net, []).append((inst, cell, pin_bit))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-module", default="saponite")
    parser.add_argument("--partition", action="append", default=[], help="MODULE=NETLIST")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = []
    failures = []

    top = Netlist(args.top, args.top_module)
    partitions = {}
    for item in args.partition:
        module, path = item.split("=", 1)
        partitions[module] = Netlist(path, module)

    top.resolve(partitions)
    for netlist in partitions.values():
        netlist.resolve({})
    for name, netlist in [("top", top)] + list(partitions.items()):
        for statement in netlist.unparsed:
            failures.append(f"parse {name}: {statement}")

    supplies = {"VDD", "VSS"}
    counts = {"top buffer": 0, "partition buffer": 0}
    for port in sorted(top.inputs | top.outputs):
        if port in supplies:
            continue
        loads = top.nets.get(port, [])
        if not loads:
            failures.append(f"{port}: no connection at the top")
            continue
        top_cells = [(i, c, p) for i, c, p in loads if c not in partitions]
        block_pins = [(i, c, p) for i, c, p in loads if c in partitions]
        if top_cells:
            bad = [f"{i}/{p} ({c})" for i, c, p in top_cells if not BUFFER.match(c)]
            if bad:
                failures.append(f"{port}: meets top logic {', '.join(bad[:3])}")
            else:
                counts["top buffer"] += 1
            continue
        problems = []
        for inst, cell, pin in block_pins:
            inner = partitions[cell]
            if pin not in inner.inputs | inner.outputs:
                problems.append(f"{inst}/{pin}: no such port of {cell}")
                continue
            cells = inner.nets.get(pin, [])
            if not cells or not all(BUFFER.match(c) for i, c, p in cells):
                seen = ", ".join(f"{i}/{p} ({c})" for i, c, p in cells[:3]) or "nothing"
                problems.append(f"{inst}/{pin} meets {seen} inside {cell}")
        if problems:
            failures.append(f"{port}: " + "; ".join(problems))
        else:
            counts["partition buffer"] += 1

    lines.append(f"Port buffers of {args.top_module} across its partitions (tools/straight_ports.py)")
    lines.append(f"top netlist {args.top}")
    for module, netlist in partitions.items():
        lines.append(f"partition {module}: {len(netlist.inputs | netlist.outputs)} ports")
    lines.append(f"ports buffered at the top:                   {counts['top buffer']}")
    lines.append(f"ports wired straight to a partition buffer:  {counts['partition buffer']}")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"{verdict} straight_ports: {len(failures)} failing")
    report = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(report)
    sys.stdout.write(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
