=============================
Aydin-GCM Block Specification
=============================

1 Design
========

Aydin-GCM (``aydin_gcm``) is a first-order masked AES-128-GCM engine for an
automotive zonal gateway. It encrypts or decrypts packets for up to 256 flows
with 96-bit IVs and 128-bit tags. Packets arrive and leave on 128-bit
AXI4-Stream ports, keys arrive on a 256-bit key-load port in two shares, and
fresh randomness arrives on a 64-bit seed port. A register-ring node on its own
clock gives access to status, the reseed interval and the IV words.

Keys and hash subkeys are stored in two Boolean shares and processed in three,
with the threshold construction that "High-speed Side-channel-protected
Encryption and Authentication in Hardware" (Mentens et al.) adopts in section
4.1.2 for the block cipher and in section 4.1.3 for the field multiplier. Masks
are fresh in every cycle.

The engine is one hard block, placed twice in the gateway. It is implemented
flat in OpenROAD-flow-scripts on ASAP7 with the team's own Tcl hooks, at 909 ps
(1.1 GHz) at SS, 0.63 V, 100 C. Everything seen at the ports and registers is
given in the Aydin-GCM Interface Specification. This document gives the design
behind it and derives its sizes and margins.

The size parameter ``LANES`` is the number of masked S-box lanes of the block
cipher. It is restricted to 4, 5 and 6, and 4 is chosen (section 11.1). A block
takes 160/``LANES`` cycles, never fewer than the hash's 32, so the engine
takes 40 cycles a block, or 3.5 Gb/s at 1.1 GHz. At ``LANES`` = 4 the block is
expected to hold about 63,000 cells as placed, which is over the 50,000 that
the requirements plan. The first synthesis gives the figure, and the planned
size is then corrected. The design is neither padded nor cut to meet it.

2 Units
=======

The units below are the children of the top. Cell counts are estimates at
``LANES`` = 4 before scan, clock tree and repair.

====================  =========================================================  ===========================  =========
Module                Function                                                   Main state                   Cells
====================  =========================================================  ===========================  =========
``gcm_ingress``       AXI4-Stream slave, framing checks, ingress buffer,         2 x 256x64 SRAM              2,000
                      packet descriptors
``gcm_sequencer``     context fetch, AES job issue, keystream XOR, hash feed,    E(J0) for two packets        4,000
                      tag check, egress commit, key-load ordering
``gcm_context``       key, hash-subkey and IV SRAMs, flow-valid bits,            5 x 256x128 SRAM, 256 bits   2,500
                      counter check and write-back
``gcm_key_load``      key-load port, staging, key write, hash-subkey             2 x 266-bit stages           1,200
                      derivation and write
``aes_masked``        four block slots, issue stream, linear layer in three      4 x (384 + 384) bits         13,000
                      shares
``aes_sbox_masked``   threshold S-box lane, one byte a cycle                     remasking pipeline           1,800 x 5
``aes_key_schedule``  on-the-fly round keys for the four slots                   key-schedule lane issue      1,500
``ghash_masked``      digit-serial GF(2^128) multiplier in three shares,         3 x 3 x 128 bits             10,000
                      tag register
``mask_gen``          nine keystream generators, seed port, reseed, mask bus     9 x 288 bits                 9,500
``gcm_egress``        egress buffer, store-and-forward release, AXI4-Stream      2 x 256x64 SRAM              2,000
                      master
``ring_slave``        register-ring node, registers, crossing to ``clk``         ring registers               1,500
====================  =========================================================  ===========================  =========

The five S-box lanes are the four data lanes and the one key-schedule lane.
The table above is the plan's estimate and sums to about 57,000 cells. The
first synthesis at ``LANES`` = 4 (run T1 in the run record) gave 91,702 cells,
6,990 of them buffers, with 16,824 flops and 13,014 um2 of standard cells, and
96,997 cells after placement. The design is therefore nearly twice the 50,000
cells that the requirements plan. ``LANES`` = 4 is the smallest count that
meets the throughput goal, so the planned size is corrected to this figure
instead, and the design is neither padded nor cut.
SRAMs, clock gates and synchronizers are used only through the wrappers
``sram_256x128``, ``sram_256x64``, ``clock_gate``, ``sync_2ff`` and
``reset_sync``.

3 Datapath and Schedule
=======================

3.1 Conventions
---------------

Every 128-bit data bus carries a block in AXI byte-lane order. Byte i of a
block, in the order of FIPS 197 and NIST SP 800-38D (byte 0 first), is bits
[8i+7:8i], and bit 7 of a byte is its most significant bit. The coefficient of
x^0 of a GCM field element is therefore bus bit [7], x^7 is bit [0] and x^8 is
bit [15]. The lengths block holds the AD length in bits as a 64-bit big-endian
number in bytes 0 to 7 and the text length in bytes 8 to 15.

A masked value v in three shares is (s0, s1, s2) with v = s0 ^ s1 ^ s2. Stored
values are kept in two shares (v = s0 ^ s1). A public value is XORed into
share 0 only. No logic cone combines all three shares of a secret except the
tag register and the keystream XOR chain, whose outputs are public.

3.2 Block Cipher
----------------

The block cipher ``aes_masked`` holds four block slots. Each slot holds the
state and round key of one block in three shares. The bytes of the four slots
form one issue stream, round by round and slot after slot, and ``LANES`` bytes
of it enter the lanes in every cycle. A block has 160 S-box operations (16
bytes in 10 rounds), so four slots complete four blocks in 640/``LANES``
cycles, and one block leaves every 160/``LANES`` cycles. A block's latency is
10 rotations of the four slots.

Each lane is a three-share threshold S-box in tower-field form, in the
decomposition that "Architecture Optimization and Performance Comparison of
Nonce-Misuse-Resistant Authenticated Algorithms" (Koteshwara et al.) describes
in section IV-C. Each multiplication leaves out the input share whose index
equals its output share, and a register with a fresh refresh follows every
non-linear stage. A lane returns its byte a fixed D cycles later. A slot's next
round starts one rotation after its last byte entered, which leaves 12 cycles
at ``LANES`` = 4 and 8 cycles at ``LANES`` = 6. D plus the linear layer must
fit in that. A slot applies ShiftRows, MixColumns and AddRoundKey per share
when its sixteenth byte returns.

The key schedule runs on the fly in every slot. Each slot-round needs four
S-box operations (SubWord of the rotated last word) on ``KEY_LANES`` =
(``LANES`` + 3)/4 key-schedule lanes. Key byte j of a slot-round is issued
alongside data byte 4j of that slot-round, so the next round key is ready
before the slot's next AddRoundKey.

A block enters through a one-entry start buffer and takes a free slot when
that slot reaches its round-0 point in the rotation. At entry the key shares
read from the SRAMs are re-shared into three with 128 fresh bits m, as
(k0 ^ m, k1, m), and the state shares are (block ^ k0 ^ m, k1, m). Results
leave in start order.

A slot runs one of three jobs. The J0 job gives the tag mask E(J0), which is
kept in three shares until the tag. A counter block gives keystream, whose
three shares are XORed into the text one at a time through registers, so only
the public result is ever unshared. A key load's job encrypts the zero block
under the new key, and the subkey's three shares are reduced to two,
(s0 ^ s1, s2), registered and written to the hash-subkey SRAMs.

3.3 Hash
--------

The hash takes the AD blocks, then the ciphertext blocks, then the lengths
block, in the order of "High-speed Side-channel-protected Encryption and
Authentication in Hardware" section 2.1 (Figure 2). Ciphertext comes from the
egress buffer for encryption and from the ingress buffer for decryption. The
operand X is held whole, and the hash subkey is consumed one 4-bit digit a
cycle from a rotating register, so a block takes exactly 32 cycles. The
subkey is read from its two SRAMs at packet start and re-shared into three
with 128 fresh bits.

In every cycle each accumulator share i is shifted by four bits with reduction
by x^128 + x^7 + x^2 + x + 1, takes the cross products of the threshold AND
that leave out share index i, and is refreshed with fresh bits that sum to
zero over the three shares. This step feeds the next one, so it is fixed at
one digit a cycle. In the last digit cycle of a block the accumulator register
loads zero and X loads the step output, XORed with the next public block in
share 0 when one is taken. The loop therefore has no first-digit clear and no
multiplexer. Blocks run back to back when the next block is waiting at the last
digit cycle. The tag is taken from X as X ^ E(J0), and the three shares are
combined only in the tag register. For decryption the tag is compared with the
received one and only the result is used.

The digit registers are replicated per 32-bit slice and kept from merging, so
that no digit bit drives more than about 100 gate inputs.

3.4 Packet Schedule
-------------------

A packet with t text bytes needs 1 + ceil(t/16) block-cipher jobs (J0, then
counter blocks J0 + 1 onwards) and ceil(a/16) + ceil(t/16) + 1 hash blocks for
a AD bytes. The sequencer keeps two packets in flight, so the block cipher
does not stop between packets. It reads the key shares at every block start
and the subkey shares at every packet start. E(J0) is kept in three shares for
up to two packets.

A packet is stored whole in the ingress buffer before it is processed, and its
egress beats are released only once its tag is known, so its status is the same
on every egress beat. The ingress queues at most eight finished packets for
the sequencer and holds a beat that would end a packet while the queue is
full. Every packet that is finished or being received thus lies within 11 of
the oldest one not yet fetched, well inside the 256 that the modulo-512
sequence comparison of section 6.2 allows.

4 Masks
=======

Every consumer takes its own slice of the mask bus, fresh in every cycle, from
register slices inside ``mask_gen``, and no mask bit feeds two consumers. The
mask budget at ``LANES`` = 4 is below. Each S-box lane takes 36 fresh bits a
cycle, two 4-bit words for each of its two GF(2^4) refreshes, two 2-bit words
for its GF(2^2) refresh and two 8-bit words for its output refresh. The plan
had budgeted 48 after "High-speed Side-channel-protected Encryption and
Authentication in Hardware" section 6.1 (960 bits for a round of 20 S-boxes).

============================================================  ==============
Consumer                                                      Bits per cycle
============================================================  ==============
4 data lanes, 36 each                                                    144
1 key-schedule lane                                                       36
hash accumulator refresh (two words, the third their XOR)                 256
block-cipher re-share buffer (key and state at entry)                     64
hash re-share buffer (subkey at packet start)                             64
total                                                                    564
============================================================  ==============

The bus leaves ``mask_gen`` in this order from bit 0 upward: lane masks, key
lane masks, hash refresh, block-cipher re-share, hash re-share. Each re-share
buffer holds 128 bits and is refilled 64 bits a cycle. A block start needs 128
bits once in 40 cycles and a packet start 128 bits once a packet, so neither
buffer limits the schedule.

The generator is a bank of ceil(564/64) = 9 Trivium keystream generators
(De Cannière and Preneel, "Trivium Specifications"), each with a 288-bit state
and its own starting state, giving 64 bits a cycle each and 576 bits in all.
The last generator drives only the 52 bits left over. Each added lane adds 36
bits. The bus is about twice the 300 bits a cycle that the requirements
expect.

The mask bus is a fixed function of the seed words and of the edges at which
they are accepted, so that verification can predict every mask bit from known
words. Each generator holds state bits s1 to s288, and one step computes the
following, where w is the seed bit taken in at that step, or zero.

.. code-block:: text

   t1 = s66 ^ s93      t2 = s162 ^ s177      t3 = s243 ^ s288
   z  = t1 ^ t2 ^ t3
   t1 = t1 ^ (s91 & s92) ^ s171
   t2 = t2 ^ (s175 & s176) ^ s264
   t3 = t3 ^ (s286 & s287) ^ s69 ^ w

The three registers s1 to s93, s94 to s177 and s178 to s288 then move up by
one bit, losing s93, s177 and s288, and take s1 = t3, s94 = t1 and s178 = t2.
A generator that runs in a cycle makes 64 steps, numbered j = 0 to 63. Step j
gives stream bit j and takes in bit 63 - j of the word absorbed in that cycle.
Mask bit 64g + j is stream bit j of generator g from the last cycle in which it
ran, held in a register.

The core reset clears every state bit except those in the table below, in
which g is the generator's index. The index stands where Trivium loads its IV,
so every generator gives its own stream from the same seed words. The
generators also run while the core reset is asserted, so after a reset the bus
holds the stream of one cycle from this state.

==============  ==============================
State bits      Content after a core reset
==============  ==============================
s94 to s101     g, bit 0 in s94
s158 to s165    g, bit 0 in s158
s222 to s224    ones
s286 to s288    ones
==============  ==============================

A seed word accepted at clk edge t is absorbed in the cycle that ends at edge
t + 1, and all generators run in that cycle. They also run in the 19 cycles
after the one that absorbs the eighth word of the first request after a core
reset, absorbing zeros, and in every cycle once the masks are ready. The masks
become ready at the edge that ends the 19th of these cycles, so the first mask
word in use follows 8 absorbing and 18 warm-up cycles, or 1,152 steps, as in
Trivium's own initialisation. Reseed words are absorbed in the same way while
the generators go on running.

After a core reset the generators ask for eight 64-bit seed words, absorb them
and warm up, and no packet or key-load derivation starts before then. They ask
for eight more words every 2^RESEED cycles and mix them in without stopping. A
reseed that is not complete within one interval raises the overdue status, and
the engine goes on. The seed-port inputs are registered before any logic. The
edges at which the port asks for words and the overdue status changes are
given in section 5 of the Aydin-GCM Interface Specification.

The reseed exponent is a ``clk`` register on the core side of the ring
crossing, reset to 20 by the core reset, and the ring reaches it through the
crossing. ``mask_gen`` compares the length of the interval in progress with it
in every cycle.

5 Packets
=========

An ingress packet carries AD beats, then text beats, then, for decryption only,
one tag beat, with ``tlast`` on its last beat. Ingress ``tuser`` carries the
flow, direction, segment and a first-beat flag on every beat. AD plus text is
at most 2,048 bytes, so an encryption packet has at most 129 beats and a
decryption packet at most 130. A packet with neither AD nor text is one AD
beat with ``tkeep`` all zero. A framing fault ends the packet as malformed at
the beat that shows it.

The egress packet carries the AD beats, the text beats with the text replaced,
and always one closing tag beat (the tag for encryption, zeros for decryption).
Egress ``tuser`` adds a three-bit status. Packets with status 010 (flow has no
key), 011 (packet counter exhausted) or 100 (malformed) leave as one short
closing beat.

Each flow has an IV word {IV base[95:0], packet counter[31:0]}. A packet's IV
is the base XORed with the zero-extended counter, and J0 is the IV followed by
0x00000001. The counter is read at context fetch and counter + 1 is written
back before the next packet of the flow fetches. An all-ones counter is
exhausted, and the packet fails with status 011 without a write-back.

The bit fields, limits, framing rules, statuses and counter rules are given in
sections 3 and 4 of the Aydin-GCM Interface Specification.

6 Flow Context
==============

6.1 Memories
------------

The nine SRAMs are the kit's ``fakeram_256x128`` (16.72 by 84 um) and
``fakeram_256x64`` (16.72 by 42 um), each behind its wrapper, with every pin on
its west edge in M4. Their Liberty is a typical view only (218 ps clock to
output, 50 ps setup and hold), so their timing carries the typical-view
derate, and every figure that rests on it is an estimate. Every SRAM output
drives only a register in the channel next to its pins, and read data is valid
two edges after the access.

==========================  =================  ====================================
Instance role               Macro              Content
==========================  =================  ====================================
key share 0, key share 1    fakeram_256x128    the two key shares, one word a flow
hash-subkey share 0, 1      fakeram_256x128    the two hash-subkey shares
IV                          fakeram_256x128    IV base and packet counter
ingress low, high           fakeram_256x64     one 128-bit beat an address, 4 KB
egress low, high            fakeram_256x64     one 128-bit beat an address, 4 KB
==========================  =================  ====================================

The context unit arbitrates its SRAMs as follows. Reads have priority on the
key and subkey SRAMs, and a write waits for a cycle without a read. A context
fetch holds the IV SRAM from its read to its write-back of counter + 1, which
is skipped when the counter is all ones or the flow has no key. A ring access
waits for a fetch in progress, and a fetch waits for a ring access in progress.
The 256 flow-valid bits are registers, and the core reset clears them all
through their clock gate, whose enable includes the reset. On the ingress and
egress buffers the engine side has priority, and the AXI side stalls.

6.2 Key Load
------------

The key-load port is registered and then staged once more, giving two register
stages across the die. ``key_ready`` is low from acceptance until the load has
set its flow-valid bit. After ``load_go`` from the sequencer, the key shares
are written, the zero block is encrypted under the new key (job 2), the
result is reduced to two shares and written to the subkey SRAMs, and the
flow-valid bit is set. The derivation block goes to the block cipher ahead of
any packet block not yet started, so that a load completes within the bound
that the interface specification gives.

The ordering rule uses a sequence number. ``first_count`` counts first beats
accepted on the ingress modulo 512. It is valid from edge t+1 and counts every
first beat accepted at edges up to t. A packet's sequence number is the value
of ``first_count`` before its first beat. A key load accepted at edge t records
the boundary B as ``first_count`` sampled at edge t+2, which includes a first
beat accepted at the same edge t. Packets of the load's flow with a sequence
number below B are processed with the old key and subkey, and a packet whose
first beat is accepted at the same edge as the load is among them. Packets with
a sequence number of B or more wait until the load completes. The sequencer
pulses ``load_go`` once every packet of the load's flow below B has made its
last key read and its subkey read. To find them, the ingress marks every packet
that it holds at the edge that records B, queued, being assembled or waiting
as a first beat in its skid queue, and reports while a marked packet of the
load's flow is still there. The sequencer checks its own two packet slots. Packets of other flows ahead of the first waiting packet go
on, and packets behind a waiting packet wait with it, because packets are
processed and leave in arrival order. Sequence numbers are compared modulo 512,
where s is below B when (B - s) mod 512 lies from 1 to 256.

7 Clocks, Resets and Modes
==========================

The clocks and modes are fixed by the table below, and the locked limits use
these names.

=============  ============  =====================  ============  ==============================
Clock          Port          func                   shift         Registers
=============  ============  =====================  ============  ==============================
clk            ``clk``       909 ps                 10 ns         all but the ring node
ring_clk       ``ring_clk``  5.0 ns, asynchronous   10 ns         ring node
=============  ============  =====================  ============  ==============================

Each clock domain has one ``reset_sync``. Its internal reset ``rst`` is active
high and synchronous, and both of its edges are synchronized from ``rst_n`` (or
``ring_rst_n``) by two plain flops. Every internal register that needs a reset
uses ``rst`` synchronously, and none uses an asynchronous reset, so an
asynchronous assertion cannot disturb a write to an SRAM word that must survive
the reset. The port reset ``rst_port_n`` is asserted asynchronously and
released through two asynchronous-clear flops. It clears only the port
handshake flops (``s_axis_tready``, ``m_axis_tvalid``, ``key_ready``,
``seed_ready``, and in the ring domain ``ring_in_ready`` and
``ring_out_valid``), so no port can accept a transfer once its reset asserts.
Handshake completion inside a unit uses the output of the port flop. The
synchronizer flops and the asynchronous-clear port flops are left out of the
scan chains, because the kit's scan flops have no asynchronous reset.

Every register bank of 16 bits or more sits behind a ``clock_gate`` whose
enable is the bank's enable ORed with ``rst`` and whose test enable is
``scan_enable``, so every gated bank sees the reset. Small control registers
stay on the ungated clock.

The modes are func (``scan_mode`` = 0, ``scan_enable`` = 0) and shift (both 1,
both clocks at 100 MHz). In shift mode both outputs of each ``reset_sync`` are
held inactive. Scan is full, in 16 balanced chains stitched after placement,
with a lockup latch wherever a chain crosses between the two clocks. The ring
node reaches the core through a four-phase request and acknowledge handshake
with held data, whose level signals are synchronized by ``sync_2ff`` in both
directions. Every ring access that needs the core (a STATUS read, a RESEED
access or an IV command) crosses this way, and the held data carries the
operation, FLOW_SELECT and the write data. The core side samples the status
bits for a STATUS read. The ring side sees the core reset through a
``sync_2ff`` and then answers core operations at once. The core side leaves its
reset waiting for the request to fall, so an operation cut by a core reset is
never executed after it. The effect and minimum length of each reset are given
in section 8 of the Aydin-GCM Interface Specification.

8 Ports
=======

The ports are grouped below by interface. Budgets are in the clock named and
apply in func. Each port is listed in section 2 of the Aydin-GCM Interface
Specification.

===============  ======  =======  ==========  ======================
Interface        Pins    Edge     Clock       Budget in and out
===============  ======  =======  ==========  ======================
ingress          159     south    clk         360 ps
egress           162     south    clk         360 ps
key load         266     south    clk         455 ps
seed             66      north    clk         410 ps
ring             68      north    ring_clk    2.0 ns
scan             34      north    clk         none in func
clocks, resets   4       north                asynchronous resets
===============  ======  =======  ==========  ======================

Every output is driven straight from a register and every input is registered
before any logic, so the budgets hold at any placement near the pins.

9 Floorplan and Clocking
========================

9.1 Outline and Bands
---------------------

The outline is a 1.6:1 rectangle with its long edge to the south, 283.4 by
177.1 um after the first synthesis (section 11.3). The floorplan follows the data flow in three bands.

1. The packet band lies along the south edge. It holds the AXI and key-load
   port registers, the sequencer, the keystream XOR and the egress read. The
   ingress SRAM pair stands stacked in the south-west corner with its pins
   facing east, and the egress pair stacked in the south-east corner with its
   pins facing west.
2. The five context SRAMs stand in a row along the north edge, over the unit
   that reads each. Both key-share SRAMs lie over the AES slots in the west
   half, the IV SRAM over the counter-block logic at the centre, and both
   subkey SRAMs over the hash multiplier in the east half. Each SRAM has a
   routing channel of about 10 um on its pin side.
3. The compute band lies between them and in the gaps of the SRAM row. From
   west to east it holds the AES slots and lanes, the mask generator and the
   hash multiplier, so that the mask bus runs at most half the die from the
   generator. The ring node and the seed registers sit by their north pins.

9.2 Pins
--------

The south pins sit between the two corner SRAM stacks, in the order ingress,
key load, egress from west to east, each bus in bit order. The north pins sit
in the parts of the north edge that the SRAM row leaves free, with ``clk`` in
the gap nearest the centre and the ring and seed pins beside their registers.
Pins are on M5 at six tracks (0.288 um) a pin. The pin counts and the space
they need are derived in section 11.4.

9.3 Power Grid
--------------

Signals use M1 to M7, and M8 and M9 carry power only. The cells' rails are on
M1 and M2, straps run on M5 and M6, sparse straps on M7 join them upward, and a
mesh on M8 and M9 forms the block's power pins for the SoC grid. Each SRAM gets
M5 straps over its M4 supply pins. Static IR drop must stay within 2% per rail
(12.6 mV at 0.63 V) at the workload's power, with 3.5 mW for each 256x128 SRAM
and 2 mW for each 256x64 SRAM (25.5 mW for the nine, an estimate).

9.4 Clock Tree
--------------

``clk`` enters at the north centre, where a strong buffer stands beside the
pin. Its trunk runs to a root buffer near the die centre and spreads as a
balanced tree of SLVT buffers to the clock gates and the ungated registers.
The clock gates form the last level. Each drives at most 16 registers
within 20 um straight, so a gate of the RTL with more registers, or with
registers further apart, is cloned in the layout, one copy for each group,
placed at the group's centre. The copies share the gate's enable and test
enable, whose nets are buffered after the split. The ungated registers are
clustered the same way, and their branch gets delay buffers at its root
until the middle of their arrivals meets the gated registers' middle. The
tree has a buffer every 50 um at most.

Nets from the root to the last buffers route on M6 and M7 with double
spacing. Leaf nets, from a last buffer to the clock gates, registers and
SRAM clock buffers, and from a clock gate to its registers, route on M2 to
M5. The targets are 80 ps of
skew, 350 ps of insertion delay and 60 ps of clock slew at every corner.
Port registers are clocked within 30 ps of the mean clock arrival, because
the port budgets count from it. Each SRAM clock pin has a buffer of its own,
fed from the input of the nearest ungated last-level buffer, so that the
SRAM is clocked about when the registers are and its 50 ps hold takes at
most a few delay cells an input. ``ring_clk`` has a small tree of its own at
the ring node, built the same way.

10 Timing Budget
================

At SS the late derate on cells is 9% (5% OCV and 4% for aging), and setup
uncertainty is 30 ps. The budget of a register-to-register path is derived
below for a path across the die and for a compact loop such as the hash step.

==============================================  ==============  ============
Term                                            Across the die  Compact loop
==============================================  ==============  ============
clock period                                    909 ps          909 ps
setup uncertainty                               -30 ps          -30 ps
skew                                            -80 ps          -20 ps
derate on the two clock branches                -38 ps          -10 ps
left for derated delay                          761 ps          849 ps
the same before the 9% derate                   698 ps          779 ps
scan flop clock to output                       -65 ps          -65 ps
capture flop setup                              -25 ps          -25 ps
cell and wire delay before derate               about 610 ps    about 690 ps
loaded gate levels at about 50 ps               11 to 12        13 to 14
==============================================  ==============  ============

The paths that the design fixes in the RTL are listed below.

==============================  ===================================================
Path                            Design
==============================  ===================================================
hash step                       shift, reduction, nine-way partial products and
                                refresh in one XOR tree of about six levels,
                                replicated digit registers
hash operand load               step output XOR next block into X, outside the loop
S-box stage                     one component function between remasking registers
slot linear layer               MixColumns, AddRoundKey and the slot write in one
                                cycle, per share
mask bus                        one register slice per consumer group, beside it
SRAM read                       SRAM output drives only a register in its channel
key-load port to key SRAMs      two register stages across the die
==============================  ===================================================

The port budgets count from the mean clock arrival at the port registers. An
input at 360 ps leaves 909 - 360 - 30 - 25 - 30 = 464 ps (derated) from pin to
register, after setup uncertainty, setup and 30 ps for the port registers'
spread about the mean. The key-load input at 455 ps leaves 369 ps and the seed
input at 410 ps leaves 414 ps. An output at 360 ps leaves 909 - 360 - 30 - 30 =
489 ps for the clock to output and the buffer to the pin, against about 150 ps
needed. The SRAM read path is about 240 ps with the 10% typical-view derate,
plus wire and setup, well inside the period (an estimate).

11 Sizes and Margins
====================

11.1 Lanes and Throughput
-------------------------

A block takes 160/``LANES`` cycles in the block cipher and 32 in the hash, and
the engine takes the larger. The table below gives each lane count at 1.1 GHz
against the workload goal of 42 cycles a block (40 plus 5%).

=====  ================  ====  ===============  ===========  ==========
LANES  Block cipher      Hash  Cycles a block   Throughput   Goal of 42
=====  ================  ====  ===============  ===========  ==========
2      80                32    80               1.76 Gb/s    missed
3      53.3              32    53.3             2.64 Gb/s    missed
4      40                32    40               3.52 Gb/s    met
5      32                32    32               4.40 Gb/s    met
6      26.7              32    32               4.40 Gb/s    met
=====  ================  ====  ===============  ===========  ==========

Two and three lanes cannot meet the goal, so ``LANES`` is restricted to 4 to 6.
Four is chosen because it meets the goal with the fewest cells. Six gains
nothing over five, because the hash then sets the rate. Throughput is 128 bits
x 1.1 GHz / 40 = 3.52 Gb/s.

On the sustained workload of 1,024-byte text packets, a packet needs 65
block-cipher jobs (J0 and 64 counter blocks), or 2,600 cycles, and 65 hash
blocks, or 2,080 cycles. The block cipher sets the rate at 2,600/64 = 40.6
cycles a 16-byte block, 1.4 cycles inside the goal. AD in place of text lowers
the figure, since AD needs no block-cipher job.

11.2 Masks
----------

The mask bits a cycle are (``LANES`` + ``KEY_LANES``) x 36 + 256 + 64 + 64. The
table below gives them for each lane count.

=====  =========  ==============  ==========
LANES  KEY_LANES  Bits per cycle  Generators
=====  =========  ==============  ==========
4      1          564             9
5      2          636             10
6      2          672             11
=====  =========  ==============  ==========

11.3 Area and Core Size
-----------------------

The core size is derived from the cell and SRAM area at the starting
utilization of 52%, counted over cells and macros.

==========================  ======  =============  ==============
Item                        Count   Area each      Area
==========================  ======  =============  ==============
scan flops (SDFHx1)         10,000  0.36 um2       3,600 um2
other cells                 47,000  0.09 um2       4,230 um2
256x128 SRAM                5       1,404.5 um2    7,022 um2
256x64 SRAM                 4       702.2 um2      2,809 um2
total                                              17,661 um2
==========================  ======  =============  ==============

At 52% the plan's estimate gives a core of 17,661 / 0.52 = 33,960 um2, a 1.6:1
rectangle 233 um wide and 146 um high. The first synthesis replaced it. Its
13,014 um2 of standard cells, 1,226 um2 more for the scan flops that replace
16,814 plain flops, and 9,831 um2 of SRAM give 24,071 um2, so the core at 52%
is 46,290 um2, or 274.8 by 168.5 um, inside a die of 283.4 by 177.1 um with a
4.32 um margin. The SRAM areas rest on the abstract views.

The SRAMs fit the outline. Each corner stack is 16.72 um wide and 84 um high,
and the north row is 84 um high, so in a core 168.5 um high the two stand side
by side in width only. The corner stacks with their channels take 26.7 um at
each end of the core, leaving 221.3 um between them, and the north row takes
5 x (16.72 + 10) = 133.6 um of that.

11.4 Pins
---------

The pin counts come from the port widths. The ingress has 128 + 16 + 12 + 3 =
159 pins, the egress 128 + 16 + 15 + 3 = 162 and the key load 128 + 128 + 8 + 2
= 266, so the south edge carries 587 pins. The north edge carries the seed port
(66), the ring (68), scan (34) and clocks and resets (4), or 172 pins.

At 0.288 um a pin the south pins need 169.1 um (ingress 45.8 um, key load
76.6 um, egress 46.7 um) of the 221.3 um between the corner stacks. The north
pins need 49.5 um of the north edge that the SRAM row leaves free.

12 Verification
===============

The reference model in Python (AES-128, GHASH, GCM and a packet-level model of
the engine) is checked against the known answers of "The Galois/Counter Mode of
Operation (GCM)" by McGrew and Viega (section "Test Cases", test cases 1 to 4)
and of FIPS 197 Appendix C.1, and generates the known-answer vectors for the
testbench. The self-checking testbench is written from the interface
specification by someone other than the RTL's author, and its workload run
prints ``FIGURE cycles_per_block``, which must be at most 42.

Sign-off is the ``signoff`` command with the modes func and shift. The
project's own scripts cover what it does not measure: skew, insertion delay and
clock slew at every corner, clock-net layers, hold buffer area, SLVT share,
starting utilization, pin edges and order, scan chains by simulation, a
four-state reset simulation, and share separation and single use of each mask
bit on the synthesized and final netlists. The design review table lists the
test or run that covers each fault found in the plan.
