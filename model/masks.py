# ============================================================================
# masks.py
# Cycle model of the mask generator and seed port
# ============================================================================

MASK_BITS = 564
WORD_BITS = 64
SEED_WORDS = 8
WARM_UP_CYCLES = 19
WORD_MASK = (1 << WORD_BITS) - 1


def generators_for(mask_bits):
    return (mask_bits + WORD_BITS - 1) // WORD_BITS


# ============================================================================
# Keystream generator
# ============================================================================

def _bit(state, position):
    return (state >> (position - 1)) & 1


class Generator:
    """Trivium state s1..s288, held with s_k in bit k - 1 of an integer."""

    def __init__(self, index):
        self.index = index
        self.reset()

    def reset(self):
        state = 0
        for n in range(8):
            if (self.index >> n) & 1:
                state |= 1 << (94 + n - 1)
                state |= 1 << (158 + n - 1)
        for position in (222, 223, 224, 286, 287, 288):
            state |= 1 << (position - 1)
        self.state = state

    def cycle(self, word):
        """64 steps. Step j gives stream bit j and takes in word bit 63 - j."""
        state = self.state
        stream = 0
        for j in range(WORD_BITS):
            t1 = _bit(state, 66) ^ _bit(state, 93)
            t2 = _bit(state, 162) ^ _bit(state, 177)
            t3 = _bit(state, 243) ^ _bit(state, 288)
            stream |= (t1 ^ t2 ^ t3) << j
            t1 ^= (_bit(state, 91) & _bit(state, 92)) ^ _bit(state, 171)
            t2 ^= (_bit(state, 175) & _bit(state, 176)) ^ _bit(state, 264)
            t3 ^= (_bit(state, 286) & _bit(state, 287)) ^ _bit(state, 69)
            t3 ^= (word >> (WORD_BITS - 1 - j)) & 1

            # s1..s92 move up one, s93 leaves, and likewise for s94..s177
            # and s178..s288
            a = (state & ((1 << 92) - 1)) << 1 | t3
            b = ((state >> 93) & ((1 << 83) - 1)) << 1 | t1
            c = ((state >> 177) & ((1 << 110) - 1)) << 1 | t2
            state = a | b << 93 | c << 177
        self.state = state
        return stream


# ============================================================================
# Generator bank with seed port and reseeding
# ============================================================================

class MaskGenerator:
    """One clk edge per call of edge(), with the port inputs as they stand
    before the edge and the outputs as they stand after it."""

    def __init__(self, mask_bits=MASK_BITS):
        self.mask_bits = mask_bits
        self.generators = [Generator(g) for g in range(generators_for(mask_bits))]
        self.reset()

    # core reset, held for at least three clk edges
    def reset(self):
        for generator in self.generators:
            generator.reset()
        self.slices = [Generator(g).cycle(0) for g in range(len(self.generators))]
        self.seed_ready = 0
        self.ready = 0
        self.overdue = 0
        self.requesting = 1
        self.words = 0
        self.held_word = None
        self.absorb_word = None
        self.warm_cycles = None
        self.interval = 1
        self.exponent = None

    @property
    def masks(self):
        bus = 0
        for g, stream in enumerate(self.slices):
            bus |= stream << (WORD_BITS * g)
        return bus & ((1 << self.mask_bits) - 1)

    def edge(self, seed_valid, seed_data, reseed_exponent):
        # the word accepted at the edge before is counted and taken in now
        word = self.absorb_word
        complete = self.requesting and word is not None and self.words == SEED_WORDS - 1

        # interval end
        tick = self.ready and self.exponent is not None and self.interval >= (1 << self.exponent)
        start = tick and (not self.requesting or complete)

        # seed port
        accepted = seed_valid and self.seed_ready
        words = 0 if start else self.words + (word is not None)
        requesting = start or (self.requesting and not complete)
        seed_ready = int(requesting and words + self.seed_ready < SEED_WORDS)

        # generators
        if word is not None or self.warm_cycles is not None or self.ready:
            self.slices = [g.cycle(word if word is not None else 0) for g in self.generators]

        # warm-up after the first eight words
        ready = self.ready
        if self.warm_cycles is not None:
            self.warm_cycles += 1
            if self.warm_cycles == WARM_UP_CYCLES:
                self.warm_cycles = None
                ready = 1
        elif complete and not self.ready:
            self.warm_cycles = 0

        self.overdue = int((self.overdue or (tick and self.requesting)) and not complete)
        if self.ready:
            self.interval = 1 if tick else self.interval + 1
        self.ready = ready
        self.requesting = requesting
        self.words = words
        self.seed_ready = seed_ready
        self.absorb_word = seed_data & WORD_MASK if accepted else None
        self.exponent = reseed_exponent
        return accepted
