# ============================================================================
# engine.py
# Packet-level model of the aydin_gcm engine
# ============================================================================

import random
from collections import namedtuple

from aes128 import encrypt_block
from ghash import ghash

FLOWS = 256
MAX_TEXT_AND_AD = 2048
MAX_BEATS_ENCRYPT = 129
MAX_BEATS_DECRYPT = 130
SEQUENCE_MODULUS = 512

SEGMENT_AD = 0
SEGMENT_TEXT = 1
SEGMENT_TAG = 2

STATUS_PASS = 0
STATUS_TAG_MISMATCH = 1
STATUS_NO_KEY = 2
STATUS_EXHAUSTED = 3
STATUS_MALFORMED = 4

COUNTER_MASK = 0xFFFFFFFF
FULL_KEEP = 0xFFFF

# data is the 128-bit bus value (byte 0 of the block in bits 7:0)
Beat = namedtuple("Beat", "data keep user last")


# Bus and field helpers

def bus_from_bytes(data):
    return int.from_bytes(bytes(data) + bytes(16 - len(data)), "little")


def bytes_from_bus(value, count=16):
    return value.to_bytes(16, "little")[:count]


def keep_for(count):
    return (1 << count) - 1


def keep_count(keep):
    # number of bytes of a contiguous keep, or None if not contiguous
    if keep & (keep + 1):
        return None
    return keep.bit_length()


def ingress_user(flow, decrypt, segment, first):
    return (flow & 0xFF) | (int(decrypt) << 8) | (segment << 9) | (int(first) << 11)


def egress_user(flow, decrypt, segment, status, first):
    return ((flow & 0xFF) | (int(decrypt) << 8) | (segment << 9) | (status << 11)
            | (int(first) << 14))


def split_ingress_user(user):
    return user & 0xFF, bool(user >> 8 & 1), user >> 9 & 3, bool(user >> 11 & 1)


def split_egress_user(user):
    return user & 0xFF, bool(user >> 8 & 1), user >> 9 & 3, user >> 11 & 7, bool(user >> 14 & 1)


def iv_from_word(word):
    base = word >> 32
    counter = word & COUNTER_MASK
    return (base ^ counter).to_bytes(12, "big")


def iv_word_for(iv, counter):
    # IV word whose packet with this counter uses the given IV
    base = int.from_bytes(bytes(iv), "big") ^ counter
    return (base << 32) | counter


def _segment_beats(data, segment, flow, decrypt, first):
    beats = []
    for start in range(0, len(data), 16):
        chunk = data[start:start + 16]
        user = ingress_user(flow, decrypt, segment, first and not beats)
        beats.append(Beat(bus_from_bytes(chunk), keep_for(len(chunk)), user, False))
    return beats


def packet_beats(flow, decrypt, ad, text, tag=None):
    """Ingress beats of a well-formed packet; tag is required for decryption."""
    beats = _segment_beats(bytes(ad), SEGMENT_AD, flow, decrypt, True)
    beats += _segment_beats(bytes(text), SEGMENT_TEXT, flow, decrypt, not beats)
    if not beats:
        beats.append(Beat(0, 0, ingress_user(flow, decrypt, SEGMENT_AD, True), False))
    if decrypt:
        beats.append(Beat(bus_from_bytes(tag), FULL_KEEP,
                          ingress_user(flow, decrypt, SEGMENT_TAG, False), False))
    beats[-1] = beats[-1]._replace(last=True)
    return beats


def _xor(a, b):
    return bytes(x ^ y for x, y in zip(a, b))


# Flow context

class _Context:
    def __init__(self):
        self.key_share0 = bytes(16)
        self.key_share1 = bytes(16)
        self.subkey_share0 = bytes(16)
        self.subkey_share1 = bytes(16)
        self.iv_word = 0
        self.keyed = False
        self.loads = []


class _Packet:
    def __init__(self, flow, decrypt, sequence):
        self.flow = flow
        self.decrypt = decrypt
        self.sequence = sequence
        self.beats = 0
        self.ad = bytearray()
        self.text = bytearray()
        self.tag = None
        self.segment = SEGMENT_AD
        self.previous_keep = None


class Engine:
    def __init__(self, seed=1):
        self.random = random.Random(seed)
        self.contexts = [_Context() for _ in range(FLOWS)]
        self.reset_core()

    # Core reset: flow-valid bits, packets and sequence count are cleared, SRAMs survive
    def reset_core(self):
        for context in self.contexts:
            context.keyed = False
            context.loads = []
        self.first_beats = 0
        self.packet = None

    @property
    def first_count(self):
        return self.first_beats % SEQUENCE_MODULUS

    # Key load accepted now. Its boundary counts the first beats accepted so far, so a
    # first beat at the same edge must be passed in before the load.
    def load_key(self, flow, share0, share1):
        context = self.contexts[flow]
        key = _xor(share0, share1)
        subkey = encrypt_block(key, bytes(16))
        mask = bytes(self.random.getrandbits(8) for _ in range(16))
        context.key_share0 = bytes(share0)
        context.key_share1 = bytes(share1)
        context.subkey_share0 = _xor(subkey, mask)
        context.subkey_share1 = mask
        context.keyed = True
        keying = (bytes(share0), bytes(share1), context.subkey_share0, context.subkey_share1)
        loads = [load for load in context.loads if load[0] != self.first_beats]
        context.loads = loads[-1:] + [(self.first_beats, keying)]

    # Revoke registered now: the same boundary as a load, with no keying
    # behind it, and both shares of the key and subkey erased.
    def revoke(self, flow):
        context = self.contexts[flow]
        context.key_share0 = bytes(16)
        context.key_share1 = bytes(16)
        context.subkey_share0 = bytes(16)
        context.subkey_share1 = bytes(16)
        context.keyed = False
        loads = [load for load in context.loads if load[0] != self.first_beats]
        context.loads = loads[-1:] + [(self.first_beats, None)]

    def _keying(self, packet):
        # newest load whose boundary is not above the packet's sequence number
        for boundary, keying in reversed(self.contexts[packet.flow].loads):
            if packet.sequence >= boundary:
                return keying
        return None

    def subkey(self, flow):
        context = self.contexts[flow]
        return _xor(context.subkey_share0, context.subkey_share1)

    def write_iv(self, flow, word):
        self.contexts[flow].iv_word = word & ((1 << 128) - 1)

    def read_iv(self, flow):
        return self.contexts[flow].iv_word

    def flow_keyed(self, flow):
        return self.contexts[flow].keyed

    # Ingress

    def run(self, beats):
        egress = []
        for beat in beats:
            egress += self.ingress(*beat)
        return egress

    def ingress(self, data, keep, user, last):
        """Takes one accepted ingress beat, returns the egress beats it completes."""
        flow, decrypt, segment, first = split_ingress_user(user)
        egress = []

        if first:
            if self.packet is not None:
                egress += self._short(self.packet, STATUS_MALFORMED)
            self.packet = _Packet(flow, decrypt, self.first_beats)
            self.first_beats += 1
        elif self.packet is None:
            return egress

        packet = self.packet
        if self._malformed(packet, data, keep, flow, decrypt, segment, first, last):
            egress += self._short(packet, STATUS_MALFORMED)
            self.packet = None
            return egress

        if last:
            egress += self._finish(packet)
            self.packet = None
        return egress

    def _malformed(self, packet, data, keep, flow, decrypt, segment, first, last):
        packet.beats += 1
        count = keep_count(keep)
        previous = packet.previous_keep
        packet.previous_keep = keep

        if flow != packet.flow or decrypt != packet.decrypt:
            return True
        if segment == 3:
            return True
        if segment == SEGMENT_TAG and not decrypt:
            return True
        if segment < packet.segment:
            return True
        if count is None:
            return True

        # tkeep zero only as the first beat of an empty packet
        if count == 0:
            if not first or segment != SEGMENT_AD:
                return True
            if last != (not decrypt):
                return True
        if previous == 0 and segment != SEGMENT_TAG:
            return True

        if previous is not None and previous != FULL_KEEP and segment == packet.segment:
            return True

        if segment == SEGMENT_TAG:
            if first or count != 16 or not last:
                return True
        elif last and decrypt:
            return True

        chunk = bytes_from_bus(data, count)
        if segment == SEGMENT_AD:
            packet.ad += chunk
        elif segment == SEGMENT_TEXT:
            packet.text += chunk
        else:
            packet.tag = chunk
        packet.segment = segment

        if len(packet.ad) + len(packet.text) > MAX_TEXT_AND_AD:
            return True
        limit = MAX_BEATS_DECRYPT if decrypt else MAX_BEATS_ENCRYPT
        if packet.beats >= limit and not last:
            return True
        return False

    # Egress

    def _short(self, packet, status):
        user = egress_user(packet.flow, packet.decrypt, SEGMENT_TAG, status, True)
        return [Beat(0, FULL_KEEP, user, True)]

    def _finish(self, packet):
        keying = self._keying(packet)
        if keying is None:
            return self._short(packet, STATUS_NO_KEY)
        key_share0, key_share1, subkey_share0, subkey_share1 = keying

        context = self.contexts[packet.flow]
        counter = context.iv_word & COUNTER_MASK
        if counter == COUNTER_MASK:
            return self._short(packet, STATUS_EXHAUSTED)
        iv = iv_from_word(context.iv_word)
        context.iv_word += 1

        key = _xor(key_share0, key_share1)
        subkey = _xor(subkey_share0, subkey_share1)
        j0 = iv + (1).to_bytes(4, "big")
        output = bytearray()
        for index in range(0, len(packet.text), 16):
            block = iv + ((2 + index // 16) & COUNTER_MASK).to_bytes(4, "big")
            output += _xor(packet.text[index:index + 16], encrypt_block(key, block))
        ciphertext = bytes(packet.text) if packet.decrypt else bytes(output)
        tag = _xor(ghash(subkey, bytes(packet.ad), ciphertext), encrypt_block(key, j0))

        status = STATUS_PASS
        if packet.decrypt and tag != packet.tag:
            status = STATUS_TAG_MISMATCH
        if status != STATUS_PASS:
            output = bytearray(len(output))
        closing = bytes(16) if packet.decrypt else tag

        segments = [(SEGMENT_AD, bytes(packet.ad)), (SEGMENT_TEXT, bytes(output))]
        beats = []
        for segment, data in segments:
            for start in range(0, len(data), 16):
                chunk = data[start:start + 16]
                user = egress_user(packet.flow, packet.decrypt, segment, status, not beats)
                beats.append(Beat(bus_from_bytes(chunk), keep_for(len(chunk)), user, False))
        user = egress_user(packet.flow, packet.decrypt, SEGMENT_TAG, status, not beats)
        beats.append(Beat(bus_from_bytes(closing), FULL_KEEP, user, True))
        return beats
