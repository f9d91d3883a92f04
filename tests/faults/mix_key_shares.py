#!/usr/bin/env python3
# ============================================================================
# mix_key_shares.py
# Deliberate test bug: joins both key shares in one gate
# ============================================================================
"""Usage: mix_key_shares.py NETLIST

Deliberate test bug for the share check. In the final netlist, the first
two-input gate that reads a net driven from a share-0 key buffer register
gets share 1 of the same key bit on its other input, so the registers after
it hold both shares of the stored key.
"""

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
instance = re.compile(r"^ (\w+) (\\\S+|\S+)\s+\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*?)\s*\)")

cells = []
for match in instance.finditer(text):
    pins = dict((name, net.strip()) for name, net in pin.findall(match.group(3)))
    cells.append((match, pins))

share0 = re.compile(r"^\\u_aes/buffer_key0\[(\d+)\]$")
driven = {}
for match, pins in cells:
    for net in pins.values():
        found = share0.match(net)
        if found and "Y" in pins:
            driven[pins["Y"]] = found.group(1)

for match, pins in cells:
    if set(pins) != {"A", "B", "Y"}:
        continue
    for near, far in (("A", "B"), ("B", "A")):
        if pins[near] in driven:
            bit = driven[pins[near]]
            body = match.group(3)
            changed = re.sub(r"\." + far + r"\([^()]*\)", f".{far}(\\\\u_aes/buffer_key1[{bit}] )", body, count=1)
            text = text[:match.start(3)] + changed + text[match.end(3):]
            path.write_text(text)
            print(f"mix_key_shares: {match.group(2)} now reads u_aes/buffer_key1[{bit}] on {far}")
            sys.exit(0)
sys.exit("mix_key_shares: no gate after a share-0 key buffer found")
