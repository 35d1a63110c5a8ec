#!/usr/bin/env python3
# ============================================================================
# ir_split_stacked.py : level reports whose drops add past 3%
# ============================================================================
# Writes OUT/LEVEL/report.json for the three levels, shaped as sign-off
# writes them. port_west drops 1.2% and the top 1.9%, so a port_west cell
# sees 3.1%. tools/ir_split.py must fail it on stacked/port_west.

import json
import sys
from pathlib import Path

DROPS = {"port_west": 1.2, "port_south": 0.8, "saponite": 1.9}

out = Path(sys.argv[1])
for level, drop in DROPS.items():
    status = "fail" if level == "port_west" else "pass"
    report = {
        "name": level,
        "verdict": "FAIL" if status == "fail" else "PASS",
        "figures": {"ir_drop_pct": drop},
        "checks": {"ir": {"status": status, "items": [],
                          "figures": {"ir_drop_pct": {"value": drop, "recorded": True, "scale": None}}}},
    }
    (out / level).mkdir(parents=True, exist_ok=True)
    (out / level / "report.json").write_text(json.dumps(report, indent=1) + "\n")
