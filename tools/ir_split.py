#!/usr/bin/env python3
# ============================================================================
# ir_split.py : static IR drop of the levels against their split
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

# Drop limit of a rail and its split between the levels, in percent of the
# supply (specification, section 7). A port is fed through the top's mesh,
# so the drop at a port cell is the port's own drop plus the top's.
RAIL_LIMIT = 3.0
SHARES = {"port_west": 1.0, "port_south": 1.0, "saponite": 2.0}
TOP = "saponite"


def level_drop(reports, level):
    """The level's ir_drop_pct and a note on where it came from, or None."""
    path = reports / level / "report.json"
    if not path.is_file():
        return None, f"{path} is missing"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        return None, f"{path} cannot be read: {error}"

    ir = report.get("checks", {}).get("ir")
    if ir is None:
        return None, f"{path} has no ir check"
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        return None, f"{path} gives no ir_drop_pct (ir check {ir.get('status')})"
    return float(figure), f"sign-off's ir check: {ir.get('status')}"


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the levels against their split")
    parser.add_argument("--reports", default="build/signoff", type=Path,
                        help="folder with one sign-off output folder per level")
    parser.add_argument("--out", type=Path, help="report text")
    arguments = parser.parse_args()

    lines = []
    failures = 0

    def verdict(name, ok, detail):
        nonlocal failures
        lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failures += not ok

    # Each level's figure, beside its share, which sign-off judges
    drops = {}
    for level, share in SHARES.items():
        drop, note = level_drop(arguments.reports, level)
        if drop is None:
            verdict(f"report/{level}", False, note)
            continue
        drops[level] = drop
        verdict(f"report/{level}", True, f"ir_drop_pct {drop:.2f}%, share {share:.1f}% ({note})")

    # Each share is judged by sign-off at its own level. The sum at a port
    # cell is judged here, with each level's worst rail, which bounds every
    # rail's sum from above.
    for level in SHARES:
        if level == TOP:
            continue
        if level not in drops or TOP not in drops:
            verdict(f"stacked/{level}", False, f"needs the figures of {level} and {TOP}")
            continue
        total = drops[level] + drops[TOP]
        verdict(f"stacked/{level}", total <= RAIL_LIMIT,
                f"{drops[level]:.2f}% + {drops[TOP]:.2f}% = {total:.2f}%, at most {RAIL_LIMIT:.1f}%")

    lines.append(f"ir_split: {failures} failed")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        header = f"Static IR drop by level, read from {arguments.reports}/LEVEL/report.json by tools/ir_split.py\n\n"
        arguments.out.write_text(header + text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
