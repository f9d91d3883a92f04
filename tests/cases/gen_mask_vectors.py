#!/usr/bin/env python3
# ============================================================================
# gen_mask_vectors.py
# Seed-port and mask-bus vectors for the mask generator bench
# ============================================================================

# Two files are written, read with $readmemh, one record a line, most
# significant digit first. Record i of mask_port.hex is clk edge i + 1 after
# the core reset ends (80 bits, 20 hex digits):
#
#   [79:72]  reseed exponent before the edge
#   [68]     seed_valid before the edge
#   [67]     a seed word is accepted at the edge
#   [66]     reseed_overdue after the edge
#   [65]     ready after the edge
#   [64]     seed_ready after the edge
#   [63:0]   seed_data before the edge
#
# mask_bus.hex holds the mask bus after chosen edges (592 bits, 148 digits):
#
#   [591:576]  record number of the edge
#   [575:0]    mask bus, zero-extended from 564 bits
#
# Both end with a record of all ones. Every value comes from model/masks.py.

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from masks import MASK_BITS, SEED_WORDS, MaskGenerator  # noqa: E402

PORT_OUTPUT = ROOT / "tests" / "cases" / "mask_port.hex"
BUS_OUTPUT = ROOT / "tests" / "cases" / "mask_bus.hex"
INTERVAL = 256

# ============================================================================
# Seed source
# ============================================================================


class Source:
    """Offers each word from a chosen edge on and holds it until taken."""

    def __init__(self, stream):
        self.stream = stream
        self.offers = []
        self.word = None
        self.noise = random.Random(7)

    def offer_at(self, edge):
        self.offers.append(edge)

    def inputs(self, edge):
        if self.word is None and self.offers and edge >= self.offers[0]:
            self.offers.pop(0)
            self.word = self.stream.getrandbits(64)
        if self.word is None:
            return 0, self.noise.getrandbits(64)
        return 1, self.word

    def taken(self):
        self.word = None


# ============================================================================
# Run
# ============================================================================


class Run:
    def __init__(self):
        self.model = MaskGenerator(MASK_BITS)
        self.source = Source(random.Random(2024))
        self.exponent = 8
        self.edge = 0
        self.records = []
        self.accepted = []
        self.request_edges = []
        self.overdue_edges = []
        self.bus_edges = set()

    def step(self):
        self.edge += 1
        valid, data = self.source.inputs(self.edge)
        was_ready = self.model.seed_ready
        accepted = self.model.edge(valid, data, self.exponent)
        if accepted:
            self.source.taken()
            self.accepted.append(self.edge)
            self.bus_edges.update((self.edge + 1, self.edge + 2))
        if self.model.seed_ready and not was_ready and (not self.request_edges or self._request_closed()):
            self.request_edges.append(self.edge)
        if self.model.overdue:
            self.overdue_edges.append(self.edge)
        self.records.append((self.exponent, valid, accepted, self.model.overdue, self.model.ready,
                             self.model.seed_ready, data, self.model.masks))

    def _request_closed(self):
        return len(self.accepted) >= SEED_WORDS * len(self.request_edges)

    def until(self, edge):
        while self.edge < edge:
            self.step()

    def until_words(self, count):
        while len(self.accepted) < count:
            self.step()

    def until_request(self, number):
        while len(self.request_edges) <= number:
            self.step()
        return self.request_edges[number]


def build():
    run = Run()
    source = run.source

    # initial seeding: the eighth word waits six cycles, and seed_ready
    # alternates meanwhile
    for edge in (1, 2, 4, 5, 9, 10, 11):
        source.offer_at(edge)
    run.until_words(7)
    source.offer_at(run.accepted[-1] + 6)
    run.until_words(8)
    eighth = run.accepted[-1]
    run.until(eighth + 21)
    assert run.model.ready and not any(r[4] for r in run.records[:eighth + 19])
    ready_edge = eighth + 20
    run.bus_edges.update(range(1, ready_edge + 40))

    # first interval: words are offered at once but not asked for
    for _ in range(SEED_WORDS):
        source.offer_at(0)
    first = run.until_request(1)
    assert first == ready_edge + INTERVAL, (first, ready_edge)
    run.until_words(16)
    assert run.accepted[-8:] == list(range(first + 1, first + 9))

    # overdue: no word for 300 cycles, then seven, the eighth five cycles on
    start = run.until_request(2)
    assert start == first + INTERVAL
    source.offer_at(start + 300)
    for _ in range(6):
        source.offer_at(0)
    run.until_words(23)
    source.offer_at(run.accepted[-1] + 5)
    run.until_words(24)
    assert run.overdue_edges[0] == start + INTERVAL
    assert run.overdue_edges[-1] == run.accepted[-1]
    overdue_end = run.accepted[-1] + 1

    # eighth word at the last edge of the interval: on time, next at once
    start = run.until_request(3)
    assert start == first + 3 * INTERVAL and start > overdue_end
    for delay in (10, 11, 12, 13, 14, 15):
        source.offer_at(start + delay)
    source.offer_at(start + INTERVAL - 2)
    source.offer_at(start + INTERVAL - 1)
    run.until_words(32)
    assert run.accepted[-1] == start + INTERVAL - 1
    nxt = run.until_request(4)
    assert nxt == start + INTERVAL and run.overdue_edges[-1] < start

    # eighth word at the edge that ends the interval: overdue for one cycle
    start = nxt
    for delay in (3, 4, 5, 6, 7, 8):
        source.offer_at(start + delay)
    source.offer_at(start + INTERVAL - 1)
    source.offer_at(start + INTERVAL)
    run.until_words(40)
    assert run.accepted[-1] == start + INTERVAL
    run.until(start + INTERVAL + 3)
    assert run.overdue_edges[-1] == start + INTERVAL and start + INTERVAL - 1 not in run.overdue_edges
    start = run.until_request(5)
    assert start == nxt + 2 * INTERVAL

    # a smaller RESEED while a reseed is pending ends the interval at once
    run.until(start + 50)
    run.exponent = 10
    run.until(start + 400)
    run.exponent = 8
    switch = run.edge
    run.until(switch + 4)
    assert switch + 2 in run.overdue_edges and switch + 1 not in run.overdue_edges
    source.offer_at(switch + 20)
    for _ in range(7):
        source.offer_at(0)
    run.until_words(48)
    late_end = run.accepted[-1] + 1
    start = run.until_request(6)
    assert start == switch + 2 + INTERVAL and start > late_end

    # a smaller RESEED with no reseed pending starts one at once
    for _ in range(SEED_WORDS):
        source.offer_at(start + 2)
    run.until_words(56)
    run.exponent = 10
    run.until(start + 700)
    run.exponent = 9
    switch = run.edge
    start = run.until_request(7)
    assert start == switch + 2, (start, switch)
    for _ in range(SEED_WORDS):
        source.offer_at(0)
    run.until_words(64)
    run.until(run.edge + 8)
    assert not run.model.overdue

    run.bus_edges.update(range(0, run.edge + 1, 64))
    run.bus_edges.add(run.edge)
    return run


def render(run):
    def header(name, description):
        return ["// " + "=" * 76, f"// {name}", f"// {description}", "// " + "=" * 76,
                "// Generated by tests/cases/gen_mask_vectors.py from model/masks.py. Do not edit."]

    lines = header(PORT_OUTPUT.name, "Seed-port vectors of the mask generator bench")
    for exponent, valid, accepted, overdue, ready, seed_ready, data, _ in run.records:
        flags = valid << 4 | accepted << 3 | overdue << 2 | ready << 1 | seed_ready
        lines.append(f"{exponent:02x}{flags:02x}{data:016x}")
    lines.append("f" * 20)
    port_text = "\n".join(lines) + "\n"

    lines = header(BUS_OUTPUT.name, "Mask-bus vectors of the mask generator bench")
    for edge in sorted(run.bus_edges):
        if 1 <= edge <= len(run.records):
            lines.append(f"{edge - 1:04x}{run.records[edge - 1][7]:0144x}")
    lines.append("f" * 148)
    return port_text, "\n".join(lines) + "\n"


if __name__ == "__main__":
    run = build()
    port_text, bus_text = render(run)
    PORT_OUTPUT.write_text(port_text)
    BUS_OUTPUT.write_text(bus_text)
    print(f"{len(run.records)} edges, {len(run.bus_edges)} mask bus samples, "
          f"{len(run.accepted)} seed words, requests at {run.request_edges}")
