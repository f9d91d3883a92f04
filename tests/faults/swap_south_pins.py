#!/usr/bin/env python3
# ============================================================================
# swap_south_pins.py
# Deliberate test bug: two south pins trade places in the abstract
# ============================================================================
"""Usage: swap_south_pins.py LEF

Deliberate test bug for the pin check. The two westmost signal pins on the
south edge of the abstract trade their shapes, so the south edge no longer
follows the committed pin order.
"""

import sys
from pathlib import Path

path = Path(sys.argv[1])
lines = path.read_text().splitlines(keepends=True)
south = {}
pin = None
use = None
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
        use = "SIGNAL"
    elif words[:1] == ["USE"] and pin is not None:
        use = words[1]
    elif words[:1] == ["RECT"] and pin is not None and use == "SIGNAL" and float(words[2]) == 0.0:
        south.setdefault(pin, (float(words[1]), number, pin))
    elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
        pin = None
ranked = sorted(south.values())
if len(ranked) < 2:
    sys.exit("swap_south_pins: fewer than two signal pins on the south edge")
(_, first, name_a), (_, second, name_b) = ranked[0], ranked[1]
lines[first], lines[second] = lines[second], lines[first]
path.write_text("".join(lines))
print(f"swap_south_pins: {name_a} and {name_b} swapped")
