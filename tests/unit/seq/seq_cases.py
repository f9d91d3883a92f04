#!/usr/bin/env python3
# ============================================================================
# seq_cases.py
# Descriptor-level packet cases for the sequencer bench
# ============================================================================

# Writes records for $readmemh, one 144-bit word a line:
#
#   [143:136]  kind
#   [135:128]  flow
#   [127:0]    data (bus order, byte 0 in bits 7:0, for beats and key shares)
#
# Kinds:
#   01, 02  key share 0 and 1 of a key load before traffic (waits for the end)
#   03      IV word of the flow (bits 127:32 base, 31:0 counter), before traffic
#   04, 05  key share 0 and 1 of a key load accepted before the next packet starts
#   06      wait until every packet so far has been committed
#   07      timing of the next three descriptors and the next key load: data
#           [15:0] cycles from now to the descriptors, [31:16] signed cycles
#           from the descriptors to the key transfer
#   10      packet; data holds the fields below, then its records 11 and 12 follow
#   11      stored ingress beat (padding bytes hold junk)
#   12      expected egress buffer beat (padding bytes zero)
#   ff      end
#
# Packet fields: [0] decrypt, [1] malformed, [13:2] AD bytes, [25:14] text
# bytes, [34:26] stored beats, [37:35] status, [46:38] egress beats,
# [47] egress text is checked.
#
# Usage: seq_cases.py MODE OUTPUT [SEED], MODE mixed, slots or workload.

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from gcm import gcm_encrypt  # noqa: E402

FIXTURE = ROOT / "tests" / "fixtures" / "gcm_test_cases.txt"

# key transfer against the slot case's descriptors, first and last cycle
SLOT_OFFSETS = (-12, 4)


def read_cases(path):
    cases = {}
    number = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "case":
            number = int(fields[1])
            cases[number] = {}
            continue
        value = b"" if fields[1] == "-" else bytes.fromhex(fields[1])
        cases[number][fields[0]] = cases[number].get(fields[0], b"") + value
    return cases


def bus(chunk):
    return int.from_bytes(bytes(chunk) + bytes(16 - len(chunk)), "little")


def beats_of(data, junk):
    beats = []
    for start in range(0, len(data), 16):
        chunk = data[start:start + 16]
        padded = chunk + bytes(junk.getrandbits(8) for _ in range(16 - len(chunk)))
        beats.append(bus(padded))
    return beats


def clean_beats(data):
    return [bus(data[start:start + 16]) for start in range(0, len(data), 16)]


class Flow:
    def __init__(self):
        self.key = None
        self.word = 0


class Writer:
    def __init__(self, seed):
        self.seed = seed
        self.lines = []
        self.random = random.Random(seed)
        self.flows = [Flow() for _ in range(256)]
        self.packets = 0

    def record(self, kind, flow, data):
        self.lines.append(f"{(kind << 136) | (flow << 128) | data:036x}")

    def key_load(self, flow, key, before_traffic):
        share0 = bytes(self.random.getrandbits(8) for _ in range(16))
        share1 = bytes(a ^ b for a, b in zip(key, share0))
        first = 0x01 if before_traffic else 0x04
        self.record(first, flow, bus(share0))
        self.record(first + 1, flow, bus(share1))
        self.flows[flow].key = bytes(key)

    def iv_word(self, flow, word):
        self.record(0x03, flow, word)
        self.flows[flow].word = word

    def packet(self, flow, decrypt, ad, text, bad_tag=False, malformed_beats=None):
        self.packets += 1
        context = self.flows[flow]
        status = 0
        expected = []
        stored = []
        check_text = 1

        if malformed_beats is not None:
            status = 4
            stored = [self.random.getrandbits(128) for _ in range(malformed_beats)]
        else:
            counter = context.word & 0xFFFFFFFF
            if context.key is None:
                status = 2
            elif counter == 0xFFFFFFFF:
                status = 3
            if decrypt:
                plain = text
                iv = ((context.word >> 32) ^ counter).to_bytes(12, "big")
                key = context.key if context.key is not None else bytes(16)
                cipher, tag = gcm_encrypt(key, iv, plain, ad)
                if bad_tag:
                    tag = bytes([tag[0] ^ 0x80]) + tag[1:]
                    status = 1 if status == 0 else status
                stored = beats_of(ad, self.random) + beats_of(cipher, self.random) + [bus(tag)]
                if status in (0, 1):
                    expected = clean_beats(ad) + clean_beats(plain) + [0]
            else:
                stored = beats_of(ad, self.random) + beats_of(text, self.random)
                if status == 0:
                    iv = ((context.word >> 32) ^ counter).to_bytes(12, "big")
                    cipher, tag = gcm_encrypt(context.key, iv, text, ad)
                    expected = clean_beats(ad) + clean_beats(cipher) + [bus(tag)]
            if status in (0, 1):
                context.word = (context.word & ~0xFFFFFFFF) | (counter + 1)

        fields = (int(decrypt) | (int(malformed_beats is not None) << 1) | (len(ad) << 2)
                  | (len(text) << 14) | (len(stored) << 26) | (status << 35)
                  | (len(expected) << 38) | (check_text << 47))
        self.record(0x10, flow, fields)
        for beat in stored:
            self.record(0x11, flow, beat)
        for beat in expected:
            self.record(0x12, flow, beat)

    def data(self, count):
        return bytes(self.random.getrandbits(8) for _ in range(count))


def known_answers(writer, cases):
    # cases 2 to 4 in both directions, each on its own flow with the IV placed by its word
    for number, flow in ((2, 1), (3, 2), (4, 3)):
        case = cases[number]
        cipher, tag = gcm_encrypt(case["K"], case["IV"], case["P"], case["A"])
        if cipher != case["C"] or tag != case["T"]:
            raise SystemExit(f"model disagrees with test case {number}")
        writer.key_load(flow, case["K"], True)
        counter = writer.random.getrandbits(31)
        writer.iv_word(flow, ((int.from_bytes(case["IV"], "big") ^ counter) << 32) | counter)
    for number, flow in ((3, 4), (4, 5)):
        case = cases[number]
        writer.key_load(flow, case["K"], True)
        writer.iv_word(flow, int.from_bytes(case["IV"], "big") << 32)
    for number, flow in ((2, 1), (3, 2), (4, 3)):
        case = cases[number]
        writer.packet(flow, False, case["A"], case["P"])
    writer.packet(4, True, cases[3]["A"], cases[3]["P"])
    writer.packet(5, True, cases[4]["A"], cases[4]["P"], bad_tag=True)


def mixed(writer):
    cases = read_cases(FIXTURE)
    known_answers(writer, cases)
    generate = writer.random

    # flow 6 has no key until a load in mid-traffic; flow 7 is exhausted; flow 8 runs out
    writer.key_load(7, writer.data(16), True)
    writer.iv_word(7, (generate.getrandbits(96) << 32) | 0xFFFFFFFF)
    writer.key_load(8, writer.data(16), True)
    writer.iv_word(8, (generate.getrandbits(96) << 32) | 0xFFFFFFFE)
    writer.iv_word(6, generate.getrandbits(96) << 32)

    sizes = [0, 0, 1, 5, 15, 16, 17, 31, 32, 33, 48, 64, 100, 255, 256]
    for index in range(70):
        if index == 20:
            writer.key_load(1, writer.data(16), False)
        if index == 45:
            writer.key_load(6, writer.data(16), False)
        if 16 <= index < 28:
            flow = 1
        elif 40 <= index < 50:
            flow = generate.choice([6, 6, 1])
        else:
            flow = generate.choice([1, 2, 3, 4, 5, 6, 7, 8])
        decrypt = generate.random() < 0.4
        choice = generate.random()
        if choice < 0.08:
            writer.packet(flow, decrypt, b"", b"", malformed_beats=generate.randrange(4))
            continue
        ad = writer.data(generate.choice(sizes))
        text = writer.data(generate.choice(sizes))
        writer.packet(flow, decrypt, ad, text, bad_tag=decrypt and generate.random() < 0.25)

    # a load on an idle engine followed at once by packets of its flow: first key, then a
    # new key, with another flow between
    writer.record(0x06, 0, 0)
    writer.key_load(10, writer.data(16), False)
    writer.packet(10, False, writer.data(20), writer.data(40))
    writer.packet(2, False, b"", writer.data(16))
    writer.packet(10, True, writer.data(3), writer.data(33))
    writer.record(0x06, 0, 0)
    writer.key_load(10, writer.data(16), False)
    writer.packet(10, False, b"", writer.data(64))
    writer.packet(10, True, writer.data(16), b"")

    # longest segments
    writer.packet(2, False, writer.data(1), writer.data(2047))
    writer.packet(3, True, b"", writer.data(2048))
    writer.packet(2, False, writer.data(2048), b"")


def slots(writer):
    # A short packet takes a slot while a key load's subkey job reaches the
    # idle issue unit, with two full packets of other flows behind it. The
    # key transfer is swept against the descriptors so that the job comes a
    # few cycles before, with and after the fill, in either slot. A unit that
    # has skipped a slot stays a packet behind until the next group's short
    # packet brings it back, so the slot taken first at each offset changes
    # with the short kind and the seed.
    generate = writer.random
    writer.key_load(20, writer.data(16), True)
    writer.iv_word(20, generate.getrandbits(96) << 32)
    writer.key_load(21, writer.data(16), True)
    writer.iv_word(21, generate.getrandbits(96) << 32)
    writer.iv_word(23, generate.getrandbits(96) << 32)
    writer.key_load(24, writer.data(16), True)
    writer.iv_word(24, (generate.getrandbits(96) << 32) | 0xFFFFFFFF)

    for kind, short in enumerate(("malformed", "no key", "exhausted")):
        order = (0, 1) if (kind + writer.seed) % 2 else (1, 0)
        for offset in range(SLOT_OFFSETS[0], SLOT_OFFSETS[1] + 1):
            for slot in order:
                if writer.packets % 2 != slot:
                    writer.packet(20, False, b"", writer.data(16))
                writer.record(0x06, 0, 0)
                writer.record(0x07, 0, 16 | ((offset & 0xFFFF) << 16))
                if short == "malformed":
                    writer.packet(20, False, b"", b"", malformed_beats=1 + generate.randrange(3))
                elif short == "no key":
                    writer.packet(23, generate.random() < 0.5, writer.data(20), writer.data(40))
                else:
                    writer.packet(24, generate.random() < 0.5, writer.data(20), writer.data(40))
                writer.packet(20, False, writer.data(generate.randrange(1, 40)),
                              writer.data(generate.randrange(49, 97)))
                writer.packet(21, True, writer.data(generate.randrange(1, 40)),
                              writer.data(generate.randrange(49, 97)),
                              bad_tag=generate.random() < 0.25)
                writer.key_load(22, writer.data(16), False)


def workload(writer):
    writer.key_load(9, writer.data(16), True)
    writer.iv_word(9, writer.random.getrandbits(96) << 32)
    for _ in range(24):
        writer.packet(9, False, b"", writer.data(1024))


def main():
    mode, output = sys.argv[1], pathlib.Path(sys.argv[2])
    seed = int(sys.argv[3]) if len(sys.argv) > 3 else 1
    writer = Writer(seed)
    {"mixed": mixed, "slots": slots, "workload": workload}[mode](writer)
    writer.record(0xFF, 0, 0)
    output.write_text("\n".join(writer.lines) + "\n")


if __name__ == "__main__":
    main()
