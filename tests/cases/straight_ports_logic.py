#!/usr/bin/env python3
# ============================================================================
# straight_ports_logic.py : a partition whose PHY pin meets logic
# ============================================================================
# Copies a partition's final netlist and turns the port buffer on its pin
# phy_rx_data[0] into an AND gate, so the pin meets logic inside the
# partition. tools/straight_ports.py must fail every top port wired to it.
# Usage: straight_ports_logic.py IN.v OUT.v

import re
import sys

text = open(sys.argv[1]).read()
pattern = re.compile(r"^(\s*)(BUF\w+)(\s+\S+\s*\(\s*\.A\(phy_rx_data\[0\]\))", re.M)
text, count = pattern.subn(r"\1AND2x2_ASAP7_75t_R\3", text, count=1)
if count != 1:
    sys.exit("no port buffer on phy_rx_data[0] in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
print(f"{sys.argv[2]}: the buffer on phy_rx_data[0] is now AND2x2_ASAP7_75t_R")
