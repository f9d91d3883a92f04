#!/usr/bin/env python3
# ============================================================================
# swap_chain_cells.py
# Deliberate test bug: two cells of a scan chain listed swapped
# ============================================================================
"""Usage: swap_chain_cells.py CHAIN_LIST

Deliberate test bug for the scan check. The second and third cells of the
first chain trade places in the chain list, so the list no longer matches
the chain that the database holds.
"""

import sys
from pathlib import Path

path = Path(sys.argv[1])
lines = path.read_text().splitlines(keepends=True)
cells = [i for i, line in enumerate(lines) if line.startswith("  ")][:3]
if len(cells) < 3:
    sys.exit("swap_chain_cells: fewer than three cells in the chain list")
first, second = cells[1], cells[2]
position_a, name_a, rest_a = lines[first].split(None, 2)
position_b, name_b, rest_b = lines[second].split(None, 2)
lines[first] = f"  {position_a} {name_b} {rest_b}"
lines[second] = f"  {position_b} {name_a} {rest_a}"
path.write_text("".join(lines))
print(f"swap_chain_cells: {name_a} and {name_b} swapped")
