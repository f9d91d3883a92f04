#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Known-answer and packet checks of the reference model
# ============================================================================

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from aes128 import SBOX, encrypt_block  # noqa: E402
from engine import (  # noqa: E402
    Beat, Engine, FULL_KEEP, SEGMENT_AD, SEGMENT_TAG, SEGMENT_TEXT,
    STATUS_EXHAUSTED, STATUS_MALFORMED, STATUS_NO_KEY, STATUS_PASS, STATUS_TAG_MISMATCH,
    bytes_from_bus, ingress_user, iv_word_for, packet_beats,
    split_egress_user)
from gcm import gcm_decrypt, gcm_encrypt  # noqa: E402
from ghash import gf_mult, ghash  # noqa: E402

FIXTURE = ROOT / "tests" / "fixtures" / "gcm_test_cases.txt"

# FIPS 197, Appendix C.1 (AES-128)
FIPS_KEY = "000102030405060708090a0b0c0d0e0f"
FIPS_PLAINTEXT = "00112233445566778899aabbccddeeff"
FIPS_CIPHERTEXT = "69c4e0d86a7b0430d8cdb78070b4c55a"

passed = 0
failed = 0


def check(name, condition):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print(f"FAIL {name}")


def read_cases(path):
    cases = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "case":
            cases.append({"case": int(fields[1])})
            continue
        value = b"" if fields[1] == "-" else bytes.fromhex(fields[1])
        cases[-1][fields[0]] = cases[-1].get(fields[0], b"") + value
    return cases


def random_bytes(generator, count):
    return bytes(generator.getrandbits(8) for _ in range(count))


def split_key(generator, key):
    share0 = random_bytes(generator, 16)
    return share0, bytes(a ^ b for a, b in zip(key, share0))


def egress_fields(beats):
    return [split_egress_user(beat.user) for beat in beats]


def egress_segment(beats, segment):
    data = b""
    for beat in beats:
        if split_egress_user(beat.user)[2] == segment:
            data += bytes_from_bus(beat.data, beat.keep.bit_length())
    return data


def statuses(beats):
    return [split_egress_user(beat.user)[3] for beat in beats]


def is_short(beats, flow, status):
    if len(beats) != 1:
        return False
    beat = beats[0]
    fields = split_egress_user(beat.user)
    return (beat.data == 0 and beat.keep == FULL_KEEP and beat.last
            and fields[0] == flow and fields[2] == SEGMENT_TAG
            and fields[3] == status and fields[4])


def well_framed(beats):
    # first flag on the first beat only, tlast on the last only, same status throughout
    fields = egress_fields(beats)
    firsts = [f[4] for f in fields]
    lasts = [b.last for b in beats]
    return (firsts == [True] + [False] * (len(beats) - 1)
            and lasts == [False] * (len(beats) - 1) + [True]
            and len(set(statuses(beats))) == 1)


# Block cipher and hash

def test_aes():
    check("FIPS 197 C.1", encrypt_block(bytes.fromhex(FIPS_KEY), bytes.fromhex(FIPS_PLAINTEXT))
          == bytes.fromhex(FIPS_CIPHERTEXT))
    check("S-box 0x00", SBOX[0x00] == 0x63)
    check("S-box 0x53", SBOX[0x53] == 0xED)
    check("S-box is a permutation", sorted(SBOX) == list(range(256)))


def test_field():
    generator = random.Random(3)
    one = 1 << 127
    for _ in range(20):
        x = generator.getrandbits(128)
        y = generator.getrandbits(128)
        z = generator.getrandbits(128)
        check("gf_mult identity", gf_mult(x, one) == x)
        check("gf_mult commutes", gf_mult(x, y) == gf_mult(y, x))
        check("gf_mult distributes", gf_mult(x, y ^ z) == gf_mult(x, y) ^ gf_mult(x, z))


def test_known_answers(cases):
    check("four known-answer cases read", [c["case"] for c in cases] == [1, 2, 3, 4])
    for case in cases:
        name = f"case {case['case']}"
        key, iv = case["K"], case["IV"]
        check(f"{name} H", encrypt_block(key, bytes(16)) == case["H"])
        check(f"{name} E(K,Y0)", encrypt_block(key, iv + b"\x00\x00\x00\x01") == case["EY0"])
        check(f"{name} GHASH", ghash(case["H"], case["A"], case["C"]) == case["GHASH"])
        ct, tag = gcm_encrypt(key, iv, case["P"], case["A"])
        check(f"{name} ciphertext", ct == case["C"])
        check(f"{name} tag", tag == case["T"])
        pt, ok = gcm_decrypt(key, iv, case["C"], case["A"], case["T"])
        check(f"{name} decrypt", pt == case["P"] and ok)
        bad = bytes([case["T"][0] ^ 1]) + case["T"][1:]
        check(f"{name} bad tag refused", not gcm_decrypt(key, iv, case["C"], case["A"], bad)[1])


# Engine

def test_engine_known_answers(cases):
    generator = random.Random(5)
    engine = Engine()
    for flow, case in enumerate(cases):
        name = f"engine case {case['case']}"
        engine.load_key(flow, *split_key(generator, case["K"]))
        check(f"{name} subkey", engine.subkey(flow) == case["H"])
        engine.write_iv(flow, iv_word_for(case["IV"], 7))

        out = engine.run(packet_beats(flow, False, case["A"], case["P"]))
        check(f"{name} encrypt framing", well_framed(out))
        check(f"{name} encrypt status", statuses(out)[0] == STATUS_PASS)
        check(f"{name} encrypt AD", egress_segment(out, SEGMENT_AD) == case["A"])
        check(f"{name} encrypt text", egress_segment(out, SEGMENT_TEXT) == case["C"])
        check(f"{name} encrypt tag", egress_segment(out, SEGMENT_TAG) == case["T"])
        check(f"{name} counter advanced", engine.read_iv(flow) & 0xFFFFFFFF == 8)

        engine.write_iv(flow, iv_word_for(case["IV"], 7))
        out = engine.run(packet_beats(flow, True, case["A"], case["C"], case["T"]))
        check(f"{name} decrypt framing", well_framed(out))
        check(f"{name} decrypt status", statuses(out)[0] == STATUS_PASS)
        check(f"{name} decrypt text", egress_segment(out, SEGMENT_TEXT) == case["P"])
        check(f"{name} decrypt tag beat zero", out[-1].data == 0 and out[-1].keep == FULL_KEEP)

        engine.write_iv(flow, iv_word_for(case["IV"], 7))
        bad = bytes([case["T"][0] ^ 0x80]) + case["T"][1:]
        out = engine.run(packet_beats(flow, True, case["A"], case["C"], bad))
        check(f"{name} mismatch status", set(statuses(out)) == {STATUS_TAG_MISMATCH})
        check(f"{name} mismatch AD kept", egress_segment(out, SEGMENT_AD) == case["A"])
        check(f"{name} mismatch text zero",
              egress_segment(out, SEGMENT_TEXT) == bytes(len(case["P"])))


def test_statuses():
    generator = random.Random(7)
    engine = Engine()
    key = random_bytes(generator, 16)
    iv = random_bytes(generator, 12)

    out = engine.run(packet_beats(9, False, b"ad", b"text"))
    check("no key status", is_short(out, 9, STATUS_NO_KEY))
    check("no key leaves counter", engine.read_iv(9) == 0)

    engine.load_key(9, *split_key(generator, key))
    word = iv_word_for(iv, 0xFFFFFFFF)
    engine.write_iv(9, word)
    out = engine.run(packet_beats(9, True, b"ad", b"text", bytes(16)))
    check("exhausted status", is_short(out, 9, STATUS_EXHAUSTED))
    check("exhausted leaves word", engine.read_iv(9) == word)

    engine.write_iv(9, iv_word_for(iv, 0xFFFFFFFE))
    out = engine.run(packet_beats(9, False, b"", b"x" * 20))
    check("last counter value used", statuses(out)[0] == STATUS_PASS
          and egress_segment(out, SEGMENT_TEXT) == gcm_encrypt(key, iv, b"x" * 20, b"")[0])
    check("counter reaches all ones", engine.read_iv(9) & 0xFFFFFFFF == 0xFFFFFFFF)

    # IV is the base XORed with the counter
    base_word = (0x0102030405060708090A0B0C << 32) | 0x11223344
    engine.write_iv(9, base_word)
    expected_iv = (0x0102030405060708090A0B0C ^ 0x11223344).to_bytes(12, "big")
    out = engine.run(packet_beats(9, False, b"", b"y"))
    check("IV from base and counter",
          egress_segment(out, SEGMENT_TAG) == gcm_encrypt(key, expected_iv, b"y", b"")[1])

    # empty packets leave as their tag beat alone
    engine.write_iv(9, iv_word_for(iv, 3))
    out = engine.run(packet_beats(9, False, b"", b""))
    check("empty encrypt one beat", len(out) == 1 and well_framed(out))
    check("empty encrypt tag", egress_segment(out, SEGMENT_TAG)
          == gcm_encrypt(key, iv, b"", b"")[1])
    tag = egress_segment(out, SEGMENT_TAG)
    engine.write_iv(9, iv_word_for(iv, 3))
    out = engine.run(packet_beats(9, True, b"", b"", tag))
    check("empty decrypt pass", len(out) == 1 and statuses(out) == [STATUS_PASS])
    engine.write_iv(9, iv_word_for(iv, 3))
    out = engine.run(packet_beats(9, True, b"", b"", bytes(16)))
    check("empty decrypt mismatch", len(out) == 1 and statuses(out) == [STATUS_TAG_MISMATCH])


def test_maximum_packets():
    generator = random.Random(11)
    engine = Engine()
    key = random_bytes(generator, 16)
    iv = random_bytes(generator, 12)
    engine.load_key(3, *split_key(generator, key))

    ad = random_bytes(generator, 1)
    text = random_bytes(generator, 2047)
    beats = packet_beats(3, False, ad, text)
    check("longest encryption is 129 beats", len(beats) == 129)
    engine.write_iv(3, iv_word_for(iv, 0))
    out = engine.run(beats)
    ct, tag = gcm_encrypt(key, iv, text, ad)
    check("longest encryption passes", statuses(out)[0] == STATUS_PASS
          and egress_segment(out, SEGMENT_TEXT) == ct and egress_segment(out, SEGMENT_TAG) == tag)
    check("longest encryption egress beats", len(out) == 130 and well_framed(out))

    beats = packet_beats(3, True, ad, ct, tag)
    check("longest decryption is 130 beats", len(beats) == 130)
    engine.write_iv(3, iv_word_for(iv, 0))
    out = engine.run(beats)
    check("longest decryption passes", statuses(out)[0] == STATUS_PASS
          and egress_segment(out, SEGMENT_TEXT) == text)

    engine.write_iv(3, iv_word_for(iv, 0))
    out = engine.run(packet_beats(3, False, random_bytes(generator, 2048), b""))
    check("2,048 AD bytes pass", statuses(out)[0] == STATUS_PASS)

    out = engine.run(packet_beats(3, False, ad, text + b"z"))
    check("2,049 bytes malformed", is_short(out, 3, STATUS_MALFORMED))
    out = engine.run(packet_beats(3, True, ad + b"z", ct, tag))
    check("2,049 bytes decryption malformed", is_short(out, 3, STATUS_MALFORMED))

    # tlast missing on the 129th beat of an encryption
    beats = packet_beats(3, False, b"", random_bytes(generator, 2048))
    beats[-1] = beats[-1]._replace(last=False)
    beats.append(Beat(0, 0x0001, ingress_user(3, False, SEGMENT_TEXT, False), True))
    out = engine.run(beats)
    check("129 beats without tlast malformed", is_short(out, 3, STATUS_MALFORMED))


def malformed_cases():
    text_user = ingress_user(4, False, SEGMENT_TEXT, False)
    good = packet_beats(4, False, b"a" * 20, b"b" * 40)
    good_decrypt = packet_beats(4, True, b"a" * 20, b"b" * 40, bytes(16))
    cases = {}

    beats = list(good)
    beats[1] = beats[1]._replace(keep=0x00FF)
    beats[2] = beats[2]._replace(user=ingress_user(4, False, SEGMENT_AD, False))
    cases["partial beat not last in segment"] = beats

    beats = list(good)
    beats[2] = beats[2]._replace(keep=0xFF0F)
    cases["keep not contiguous"] = beats

    beats = list(good)
    beats[3] = beats[3]._replace(user=ingress_user(4, False, SEGMENT_AD, False))
    cases["segment out of order"] = beats

    beats = list(good)
    beats[4] = beats[4]._replace(user=ingress_user(4, False, SEGMENT_TAG, False), keep=FULL_KEEP)
    cases["tag beat in encryption"] = beats

    beats = list(good)
    beats[3] = beats[3]._replace(user=ingress_user(4, False, 3, False))
    cases["segment code 11"] = beats

    beats = list(good_decrypt[:-1])
    beats[-1] = beats[-1]._replace(last=True)
    cases["missing tag beat"] = beats

    beats = list(good_decrypt)
    beats[-1] = beats[-1]._replace(last=False)
    beats.append(Beat(0, FULL_KEEP, ingress_user(4, True, SEGMENT_TAG, False), True))
    cases["tag beat not last"] = beats

    beats = list(good_decrypt)
    beats[-1] = beats[-1]._replace(keep=0x7FFF)
    cases["tag beat not full"] = beats

    beats = list(good)
    beats[2] = beats[2]._replace(user=ingress_user(5, False, SEGMENT_TEXT, False))
    cases["flow changes"] = beats

    beats = list(good)
    beats[2] = beats[2]._replace(user=ingress_user(4, True, SEGMENT_TEXT, False))
    cases["direction changes"] = beats

    beats = list(good)
    beats.insert(2, Beat(0, 0, text_user, False))
    cases["keep zero inside packet"] = beats

    beats = [Beat(0, 0, ingress_user(4, False, SEGMENT_AD, True), False)] + list(good[2:])
    cases["empty beat followed by text"] = beats

    beats = [Beat(0, 0, ingress_user(4, True, SEGMENT_AD, True), True)]
    cases["empty decryption without tag"] = beats

    beats = [Beat(0, FULL_KEEP, ingress_user(4, True, SEGMENT_TAG, True), True)]
    cases["tag beat first"] = beats
    return cases


def test_malformed():
    generator = random.Random(13)
    engine = Engine()
    key = random_bytes(generator, 16)
    iv = random_bytes(generator, 12)
    engine.load_key(4, *split_key(generator, key))
    engine.write_iv(4, iv_word_for(iv, 0))

    follow = packet_beats(4, False, b"", b"after")
    for name, beats in malformed_cases().items():
        out = engine.run(beats)
        check(f"malformed: {name}", is_short(out, 4, STATUS_MALFORMED))
        check(f"malformed: {name} uses no counter", engine.read_iv(4) == iv_word_for(iv, 0))
        out = engine.run(follow)
        engine.write_iv(4, iv_word_for(iv, 0))
        check(f"malformed: {name} then next packet",
              statuses(out) == [STATUS_PASS] * 2
              and egress_segment(out, SEGMENT_TEXT) == gcm_encrypt(key, iv, b"after", b"")[0])

    # a first-beat flag inside a packet ends it and starts the next
    beats = packet_beats(4, False, b"", b"c" * 40)[:2] + follow
    out = engine.run(beats)
    check("first flag inside packet", len(out) == 3 and is_short(out[:1], 4, STATUS_MALFORMED)
          and statuses(out[1:]) == [STATUS_PASS] * 2)
    engine.write_iv(4, iv_word_for(iv, 0))

    # beats with no packet open are dropped, including the rest of a malformed one
    stray = [Beat(0, FULL_KEEP, ingress_user(4, False, SEGMENT_TEXT, False), False),
             Beat(0, FULL_KEEP, ingress_user(4, False, SEGMENT_TEXT, False), True)]
    check("stray beats dropped", engine.run(stray) == [])
    beats = list(malformed_cases()["keep not contiguous"]) + stray
    out = engine.run(beats)
    check("rest of malformed packet dropped", is_short(out, 4, STATUS_MALFORMED))


def test_key_load_order():
    generator = random.Random(17)
    engine = Engine()
    old_key = random_bytes(generator, 16)
    new_key = random_bytes(generator, 16)
    iv = random_bytes(generator, 12)
    engine.load_key(6, *split_key(generator, old_key))
    engine.write_iv(6, iv_word_for(iv, 0))

    first = packet_beats(6, False, b"ad", b"p" * 33)
    second = packet_beats(6, False, b"ad", b"q" * 33)
    other = packet_beats(7, False, b"", b"r")

    # first beat at the same edge as the load takes the old key
    out = engine.run(first[:1])
    engine.load_key(6, *split_key(generator, new_key))
    out += engine.run(first[1:])
    out += engine.run(second)
    expected_first = gcm_encrypt(old_key, iv, b"p" * 33, b"ad")
    iv_next = iv_word_for(iv, 0) + 1
    expected_second = gcm_encrypt(new_key, iv_from(iv_next), b"q" * 33, b"ad")
    check("packet before load uses old key",
          egress_segment(out[:5], SEGMENT_TAG) == expected_first[1])
    check("packet after load uses new key",
          egress_segment(out[5:], SEGMENT_TAG) == expected_second[1])
    check("other flow unaffected", is_short(engine.run(other), 7, STATUS_NO_KEY))

    # two loads while a packet is open: it keeps the key from before both
    word = engine.read_iv(6)
    out = engine.run(first[:1])
    engine.load_key(6, *split_key(generator, old_key))
    engine.load_key(6, *split_key(generator, random_bytes(generator, 16)))
    out += engine.run(first[1:])
    check("packet open across two loads", egress_segment(out, SEGMENT_TAG)
          == gcm_encrypt(new_key, iv_from(word), b"p" * 33, b"ad")[1])

    # first load of a flow: a packet already open keeps status 010, the next one passes
    early = packet_beats(10, False, b"ad", b"t")
    out = engine.run(early[:1])
    engine.load_key(10, *split_key(generator, old_key))
    out = engine.run(early[1:])
    check("unkeyed packet before first load", is_short(out, 10, STATUS_NO_KEY))
    out = engine.run(packet_beats(10, False, b"ad", b"t"))
    check("packet after first load", statuses(out) == [STATUS_PASS] * 3)

    check("sequence count modulo 512", sequence_wraps())


def test_revoke():
    generator = random.Random(29)
    engine = Engine()
    key = random_bytes(generator, 16)
    iv = random_bytes(generator, 12)
    engine.load_key(6, *split_key(generator, key))
    engine.load_key(7, *split_key(generator, key))
    engine.write_iv(6, iv_word_for(iv, 0))
    engine.write_iv(7, iv_word_for(iv, 0))

    # a packet open at the revoke keeps the key, the next one has none
    first = packet_beats(6, False, b"ad", b"p" * 20)
    out = engine.run(first[:1])
    engine.revoke(6)
    out += engine.run(first[1:])
    check("packet before revoke uses old key",
          egress_segment(out, SEGMENT_TAG) == gcm_encrypt(key, iv, b"p" * 20, b"ad")[1])
    out = engine.run(packet_beats(6, False, b"", b"q"))
    check("packet after revoke has no key", is_short(out, 6, STATUS_NO_KEY))
    check("revoke clears flow-valid bit", not engine.flow_keyed(6))
    check("revoke erases key and subkey shares",
          engine.contexts[6].key_share0 == bytes(16) and engine.contexts[6].key_share1 == bytes(16)
          and engine.subkey(6) == bytes(16) and engine.contexts[6].subkey_share1 == bytes(16))
    check("packet after revoke uses no counter", engine.read_iv(6) == iv_word_for(iv, 0) + 1)
    out = engine.run(packet_beats(7, False, b"", b"q"))
    check("other flow keeps its key", statuses(out) == [STATUS_PASS] * 2)

    # a flow with no key, and a load after the revoke
    engine.revoke(8)
    check("revoke of a flow with no key", not engine.flow_keyed(8))
    engine.load_key(6, *split_key(generator, key))
    out = engine.run(packet_beats(6, False, b"", b"r"))
    check("key load after revoke", egress_segment(out, SEGMENT_TEXT)
          == gcm_encrypt(key, iv_from(iv_word_for(iv, 0) + 1), b"r", b"")[0])


def iv_from(word):
    return ((word >> 32) ^ (word & 0xFFFFFFFF)).to_bytes(12, "big")


def sequence_wraps():
    engine = Engine()
    beats = packet_beats(1, False, b"", b"")
    for _ in range(515):
        engine.run(beats)
    return engine.first_count == 3


def test_core_reset():
    generator = random.Random(19)
    engine = Engine()
    key = random_bytes(generator, 16)
    iv = random_bytes(generator, 12)
    engine.load_key(2, *split_key(generator, key))
    engine.write_iv(2, iv_word_for(iv, 5))
    opened = packet_beats(2, False, b"ad", b"u")
    engine.run(opened[:1])
    engine.reset_core()

    check("reset clears open packet", engine.run(opened[1:]) == [])
    out = engine.run(packet_beats(2, False, b"", b"u"))
    check("reset clears flow-valid bit", is_short(out, 2, STATUS_NO_KEY))
    check("reset keeps IV word", engine.read_iv(2) == iv_word_for(iv, 5))
    engine.load_key(2, *split_key(generator, key))
    out = engine.run(packet_beats(2, False, b"", b"u"))
    check("key load after reset", egress_segment(out, SEGMENT_TEXT)
          == gcm_encrypt(key, iv, b"u", b"")[0])


def test_random_traffic():
    generator = random.Random(23)
    engine = Engine()
    keys = {}
    for flow in range(0, 256, 37):
        keys[flow] = random_bytes(generator, 16)
        engine.load_key(flow, *split_key(generator, keys[flow]))
        engine.write_iv(flow, generator.getrandbits(96) << 32)
    mismatches = 0
    for _ in range(60):
        flow = generator.choice(list(keys))
        ad = random_bytes(generator, generator.choice([0, 1, 15, 16, 17, 40]))
        text = random_bytes(generator, generator.choice([0, 1, 16, 31, 64, 100]))
        iv = iv_from(engine.read_iv(flow))
        ct, tag = gcm_encrypt(keys[flow], iv, text, ad)
        out = engine.run(packet_beats(flow, False, ad, text))
        if not (well_framed(out) and egress_segment(out, SEGMENT_TEXT) == ct
                and egress_segment(out, SEGMENT_TAG) == tag
                and egress_segment(out, SEGMENT_AD) == ad):
            mismatches += 1
    check("random traffic against GCM", mismatches == 0)


def test_mask_vectors():
    sys.path.insert(0, str(ROOT / "tests" / "cases"))
    import gen_mask_vectors
    try:
        run = gen_mask_vectors.build()
    except AssertionError as error:
        check(f"mask generator model against the seed-port rules {error}", False)
        return
    port_text, bus_text = gen_mask_vectors.render(run)
    check("mask_port.hex matches the model", gen_mask_vectors.PORT_OUTPUT.read_text() == port_text)
    check("mask_bus.hex matches the model", gen_mask_vectors.BUS_OUTPUT.read_text() == bus_text)


def main():
    fixture = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else FIXTURE
    cases = read_cases(fixture)
    test_aes()
    test_field()
    test_known_answers(cases)
    test_engine_known_answers(cases)
    test_statuses()
    test_maximum_packets()
    test_malformed()
    test_key_load_order()
    test_core_reset()
    test_revoke()
    test_random_traffic()
    test_mask_vectors()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
