#!/usr/bin/env python3
# ============================================================================
# base_layers_moved_cell.py : a DEF with one cell moved one site
# ============================================================================
# Copies a routed DEF and moves its first placed logic cell (the first
# PLACED component not from SOURCE DIST) one site to the right, the site
# width being the first row's step. tools/base_layers.py check must fail it
# on components.
# Usage: base_layers_moved_cell.py IN.def OUT.def

import re
import sys

text = open(sys.argv[1]).read()

row = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP (\d+) \d+ ;", text, re.M)
if row is None:
    sys.exit("no ROW with a step in " + sys.argv[1])
site = int(row.group(1))

section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if section is None:
    sys.exit("no COMPONENTS section in " + sys.argv[1])
cell = re.compile(r"^(\s*- (\S+) (\S+) (?:\+ SOURCE (?!DIST)\w+ )?\+ PLACED \( )(-?\d+)( -?\d+ \) \w+ ;)$", re.M)
match = cell.search(text, section.start(1), section.end(1))
if match is None:
    sys.exit("no placed logic cell in " + sys.argv[1])

x = int(match.group(4))
text = text[:match.start()] + f"{match.group(1)}{x + site}{match.group(5)}" + text[match.end():]
open(sys.argv[2], "w").write(text)
print(f"{sys.argv[2]}: {match.group(2)} ({match.group(3)}) moved from x {x} to {x + site}")
