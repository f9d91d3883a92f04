=================================
Aydin-GCM Interface Specification
=================================

1 Overview
==========

Aydin-GCM encrypts or decrypts packets with AES-128-GCM for up to 256 flows,
with 96-bit IVs and 128-bit tags. Each flow has a key, a hash subkey that the
engine derives from it, an IV word and a flow-valid bit. Packets enter and
leave on 128-bit AXI4-Stream ports, keys are loaded in two shares on the
key-load port, the mask generator takes its seed on the seed port, and a
register-ring node on ``ring_clk`` gives access to status, the reseed interval
and the IV words and can revoke the key of a flow.

A transfer on any valid/ready port takes place at a rising edge of the port's
clock at which valid and ready are both high. The sender holds valid and the
data until the transfer, as in AXI4-Stream. Every output is driven from a
register, and no ready output depends on its valid input in the same cycle.

Blocks on the 128-bit ports are in AXI byte-lane order. Byte i of a block, in
the order of FIPS 197 and NIST SP 800-38D (byte 0 first), is on bits
[8i+7:8i], and ``tkeep`` bit i marks byte i. The size parameter ``LANES`` does
not change the interface. Only its throughput figures in section 9 depend on
it.

2 Ports
=======

The ports of ``aydin_gcm`` are listed below. The south-edge pin order is
ingress, key load and egress from west to east, each bus in bit order.

========================  =====  =====  ==========  ==================================================
Name                      Width  Dir    Clock       Description
========================  =====  =====  ==========  ==================================================
``clk``                   1      in                 core clock, 1.1 GHz
``rst_n``                 1      in     async       core reset, active low
``ring_clk``              1      in                 ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``            1      in     async       ring-node reset, active low
``s_axis_tdata``          128    in     clk         ingress data
``s_axis_tkeep``          16     in     clk         ingress byte enables
``s_axis_tuser``          12     in     clk         ingress flow, direction, segment, first beat
``s_axis_tvalid``         1      in     clk         ingress valid
``s_axis_tlast``          1      in     clk         last beat of an ingress packet
``s_axis_tready``         1      out    clk         ingress ready
``m_axis_tdata``          128    out    clk         egress data
``m_axis_tkeep``          16     out    clk         egress byte enables
``m_axis_tuser``          15     out    clk         egress flow, direction, segment, status, first beat
``m_axis_tvalid``         1      out    clk         egress valid
``m_axis_tlast``          1      out    clk         last beat of an egress packet
``m_axis_tready``         1      in     clk         egress ready
``key_share0``            128    in     clk         key share 0, byte order as tdata
``key_share1``            128    in     clk         key share 1, byte order as tdata
``key_flow``              8      in     clk         flow of the key load
``key_valid``             1      in     clk         key load valid
``key_ready``             1      out    clk         key load ready
``seed_data``             64     in     clk         seed word from the entropy source
``seed_valid``            1      in     clk         seed valid
``seed_ready``            1      out    clk         seed ready, high while words are wanted
``ring_in_data``          32     in     ring_clk    ring word from the previous node
``ring_in_valid``         1      in     ring_clk    ring input valid
``ring_in_ready``         1      out    ring_clk    ring input ready
``ring_out_data``         32     out    ring_clk    ring word to the next node
``ring_out_valid``        1      out    ring_clk    ring output valid
``ring_out_ready``        1      in     ring_clk    ring output ready
``scan_in``               16     in     clk         scan chain inputs
``scan_out``              16     out    clk         scan chain outputs
``scan_enable``           1      in     clk         scan shift enable
``scan_mode``             1      in     static      scan mode, holds both resets inactive
========================  =====  =====  ==========  ==================================================

3 Packets
=========

3.1 Ingress Beats
-----------------

Every ingress beat carries the fields below in ``s_axis_tuser``.

=======  ==========  ================================================
Bits     Field       Values
=======  ==========  ================================================
[7:0]    flow        0 to 255
[8]      direction   0 encrypt, 1 decrypt
[10:9]   segment     00 AD, 01 text, 10 tag, 11 not used
[11]     first       1 on the first beat of a packet
=======  ==========  ================================================

Bytes outside ``tkeep`` are ignored. The text is plaintext for encryption and
ciphertext for decryption, and the tag beat of a decryption packet holds the
received tag, byte 0 first.

3.2 Packet Format
-----------------

A packet is a sequence of beats from a beat with the first flag to the beat
with ``tlast``. It carries its AD beats, then its text beats, then, for
decryption only, one tag beat. Every beat carries the flow and direction of
the first beat. ``tkeep`` is contiguous from byte 0, and only the last beat of
a segment may be partial. The tag beat has all 16 bytes. AD plus text is at
most 2,048 bytes, and either may be empty, in which case its segment has no
beats.

A packet with neither AD nor text is one AD beat with ``tkeep`` all zero. For
encryption that beat carries ``tlast``. For decryption it is followed by the
tag beat. A beat with ``tkeep`` all zero is allowed nowhere else.

A packet has at most 129 beats for encryption and 130 for decryption. The
longest are 1 AD byte and 2,047 text bytes, which take 1 + 128 beats, plus the
tag beat for decryption.

3.3 Malformed Packets
---------------------

A packet is malformed when one of the faults below occurs. The packet ends at
the beat that shows the fault, which is the last beat of the packet even
without ``tlast``. It leaves as one short beat with status 100, and it fetches
no context and uses no counter value.

====  ================================================================  ==================================
Rule  Fault                                                             Beat that shows it
====  ================================================================  ==================================
M1    flow or direction differs from the first beat                     that beat
M2    segment 11                                                        that beat
M3    tag beat in an encryption packet                                  that beat
M4    segment out of order (AD after text)                              that beat
M5    ``tkeep`` not contiguous from byte 0                              that beat
M6    ``tkeep`` all zero other than as the first beat of an empty       that beat
      packet in segment AD, or such a beat with ``tlast`` for
      decryption or without ``tlast`` for encryption
M7    a beat after an empty first beat that is not the tag beat         that beat
M8    a partial beat followed by a beat of the same segment             the following beat
M9    tag beat as the first beat, not full, or without ``tlast``        that beat
M10   ``tlast`` on an AD or text beat of a decryption packet            that beat
      (missing tag beat)
M11   AD plus text over 2,048 bytes                                     the beat that passes 2,048
M12   beat 129 of an encryption packet or beat 130 of a decryption      that beat
      packet without ``tlast``
M13   first flag on a beat while a packet is open                       that beat, which also starts
                                                                        the next packet
====  ================================================================  ==================================

Beats are accepted and dropped while no packet is open. A malformed packet
ended before its ``tlast`` therefore loses its later beats, up to the next
beat with the first flag. A beat without the first flag while no packet is
open is dropped in the same way.

3.4 Egress Packets
------------------

Every egress beat carries the fields below in ``m_axis_tuser``. The flow,
direction and status are the same on every beat of a packet, the first flag is
set on its first beat only, and ``m_axis_tlast`` on its last beat only.

=======  ==========  ================================================
Bits     Field       Values
=======  ==========  ================================================
[7:0]    flow        flow of the packet
[8]      direction   0 encrypt, 1 decrypt
[10:9]   segment     00 AD, 01 text, 10 tag
[13:11]  status      section 3.5
[14]     first       1 on the first beat of a packet
=======  ==========  ================================================

A packet with status 000 or 001 leaves as its AD beats, its text beats and one
closing tag beat. A packet with no AD and no text leaves as the tag beat
alone. A packet with status 010, 011 or 100 leaves as one short beat. The
beats are formed as below, and bytes outside ``tkeep`` are zero.

=====================  ================================  ===================================  =======
Beat                   ``m_axis_tdata``                  ``m_axis_tkeep``                     Segment
=====================  ================================  ===================================  =======
AD                     AD bytes as received              full, the segment's last partial     00
text, status 000       ciphertext or plaintext           full, the segment's last partial     01
text, status 001       zero                              full, the segment's last partial     01
tag, encryption        the tag                           all ones                             10
tag, decryption        zero                              all ones                             10
short                  zero                              all ones                             10
=====================  ================================  ===================================  =======

3.5 Statuses
------------

The status of a packet is given by the first rule in the table below that
applies to it.

======  ========================  ============================================================
Status  Name                      Given when
======  ========================  ============================================================
100     malformed                 a fault of section 3.3
010     flow has no key           the flow has no key for this packet (sections 4.3 and 6.5)
011     packet counter exhausted  the counter read at fetch is all ones
001     tag mismatch              decryption, and the computed tag differs from the received
000     pass                      otherwise
======  ========================  ============================================================

Packets with status 000 or 001 use one counter value each. Packets with status
010, 011 or 100 use none.

3.6 Order and Flow Control
--------------------------

Packets leave the egress in the order of their first beats on the ingress,
whatever their flows and statuses. A malformed packet ended by a first flag
leaves before the packet that the flag starts. A packet's first egress beat
leaves only after its last ingress beat has been accepted, since the tag must
be known first.

``s_axis_tready`` can go low at any edge, for example when the 256-beat
ingress buffer or the eight-entry queue of finished packets is full, or when
the engine is using the buffer. Beats with ``tkeep`` all zero and dropped beats
take no buffer space. Once ``m_axis_tvalid`` is high, it and every
``m_axis`` output hold until an edge at which ``m_axis_tready`` is high, except
that a core reset drops ``m_axis_tvalid`` at once. ``m_axis_tvalid`` can be low
between the beats of a packet.

4 Flow Context
==============

4.1 IV Word and Counter
-----------------------

Each flow has a 128-bit IV word, which holds the IV base in bits [127:32] and
the packet counter in bits [31:0]. The word is a number, not a block in byte
order. A packet's IV is the 96-bit number base ^ {64'b0, counter}, and IV byte
k (byte 0 first) is its bits [95-8k:88-8k]. J0 is the IV followed by the bytes
00 00 00 01. Text block i (i = 1, 2 and so on) is encrypted with the counter
block J0 + i, where the addition is modulo 2^32 on the last four bytes read
as a big-endian number.

For example, the word 0x0102030405060708090A0B0C_11223344 gives the IV
01 02 03 04 05 06 07 08 18 28 38 48.

A packet reads the counter at context fetch and writes back counter + 1 before
the next packet of the flow is fetched, so consecutive packets of a flow that
use a counter value use consecutive values. Decryption packets use and advance
the counter in the same way, so a receiving flow's word must follow the
sending flow's. A counter of 0xFFFFFFFF is exhausted. The packet then gets
status 011 and the word is not changed, so every later packet of the flow is
exhausted until the word is written through the ring. No reset changes the IV
words, and their content is undefined until written after power-up.

4.2 Key-Load Port
-----------------

A key load carries the key in two shares, key = ``key_share0`` ^
``key_share1``, each in the byte order of ``s_axis_tdata``, and the flow in
``key_flow``. ``key_ready`` is high while the core is out of reset and no load
or revoke (section 6.5) is in progress. It goes low at the edge that accepts a
load and rises again once the flow has the new key, its hash subkey
E_K(0^128) and its flow-valid bit, so one load is in progress at a time. A
load replaces any key the flow held. A load accepted before the masks are
ready completes after them.

4.3 Key-Load Ordering
---------------------

A key load accepted at clk edge t applies to the packets of its flow whose
first beat is accepted at edge t+1 or later. Packets of the flow whose first
beat is accepted at edge t or earlier are processed with the key and subkey
that the flow held before the load, or with status 010 if it held none, even if
their later beats arrive after the load. No packet is processed with a key
and a subkey from different loads.

A packet of the flow whose first beat follows the load waits until the load
completes, and the packets behind it wait with it, because packets leave in
arrival order. Packets that arrived earlier, of any flow, do not wait for the
load.

5 Seed Port and Reseeding
=========================

The seed port takes 64-bit words from the chip's entropy source.
``seed_ready`` is high only while words are wanted. After a core reset ends,
it asks for eight words. The masks are ready (STATUS[0]) from the 20th clk
edge after the edge that accepts the eighth word. Until then no packet is
processed and no key load derives its subkey, but the ingress and key-load
ports still accept transfers.

From the edge at which the masks become ready, time is divided into
back-to-back intervals of 2^RESEED clk cycles. A reseed request starts at the
end of each interval, and asks for eight more words, which are mixed in
without stopping the engine. The first interval asks for no words, because
the initial eight have just been absorbed, so the first reseed request starts
2^RESEED + 20 edges after the edge that accepts the eighth word of the initial
seeding.

``seed_ready`` rises at the edge that starts a request and stays high until
the edge after the one that accepts the seventh word, at which it falls. From
then on it is high in every second cycle until the eighth word is accepted,
so the eighth word can be accepted at the first, third or any later odd edge
after the seventh. A source that holds ``seed_valid`` therefore has its eighth
word taken within two cycles. ``seed_ready`` falls at the edge that accepts
the eighth word and stays low until the next request.

A reseed is complete at the edge after the one that accepts its eighth word.
If its interval ends at an earlier edge, the reseed-overdue bit (STATUS[1]) is
set at the edge that ends the interval and cleared at the edge at which the
reseed completes. A reseed whose eighth word is accepted at the last edge
before its interval ends is therefore on time, and one whose eighth word is
accepted at the edge that ends the interval is overdue for one cycle. No
second request is stacked, and the pending reseed still takes eight words.
The next request starts at the first interval end at which no reseed is
pending, and a reseed that completes at that edge counts as done.

A new RESEED value applies at once, before the response to its write leaves
the node. The interval in progress ends when its length reaches 2^RESEED
cycles of the new value, or at once if it is already that long. A smaller
value written while a reseed is pending can thus end the interval at once and
set the overdue bit. Later intervals have the new length. The engine's
outputs do not depend on the seed.

6 Register Ring
===============

6.1 Frames
----------

``ring_in`` and ``ring_out`` carry 32-bit words. A frame is two words, a
header and a data word. The node sends the two words of a frame in order, with
no other word between them. The header holds the fields below.

=======  ============  ======================================================
Bits     Field         Values
=======  ============  ======================================================
[31:30]  op            00 read, 01 write, 10 read response, 11 write response
[29:24]  hop count     nodes still to pass
[23]     error         set in a response whose access failed
[22:16]  reserved      zero
[15:0]   address       register word address
=======  ============  ======================================================

A response frame passes unchanged. A request frame with a non-zero hop count
passes with its hop count decremented and everything else unchanged. A request
frame with a hop count of zero is for this node. It is executed and leaves as a
response frame with hop count zero, the same address, reserved bits zero and
the error bit as in section 6.2. Its data word is the read data for a read
and the request's data word for a write or when the error bit is set. The
error bit of a request is ignored. Frames leave in the order they arrive, and a frame
that waits for the core holds the frames behind it.

6.2 Register Map
----------------

The registers are 32-bit words at the word addresses below. Bits outside a
field read as zero and are ignored on a write, and a value below 8 written to
RESEED sets 8. STATUS, RESEED, IV_COMMAND and KEY_COMMAND are core operations,
which the node passes to the core and answers once the core has done them, or
for KEY_COMMAND once the core has taken or refused the revoke. RESEED is held
in the core, so the core reset sets it to 20 and the ring reset leaves it. The
ring reset resets the other registers.

=======  ============  ======  ==========  ===============================================
Address  Name          Access  Reset       Content
=======  ============  ======  ==========  ===============================================
0x0000   ID            RO      0x47434D01  block identifier
0x0001   STATUS        RO                  core status (section 6.3)
0x0002   FLOW_SELECT   RW      0x00        [7:0] flow for STATUS[3] and the commands
0x0003   RESEED        RW      0x14        [4:0] reseed exponent, 8 to 31 (in the core)
0x0004   IV_DATA0      RW      0           IV word bits [31:0] (the counter)
0x0005   IV_DATA1      RW      0           IV word bits [63:32]
0x0006   IV_DATA2      RW      0           IV word bits [95:64]
0x0007   IV_DATA3      RW      0           IV word bits [127:96]
0x0008   IV_COMMAND    WO                  [31:0] 1 read the IV word, 2 write the IV word
0x0009   KEY_COMMAND   WO                  [31:0] 1 revoke the key of the flow
=======  ============  ======  ==========  ===============================================

KEY_COMMAND exists from release 1.5. Release 1.4 answers an access to 0x0009
with the error bit, as an address that is not in the map.

The access has no effect and the response carries the error bit in these
cases:

- an address that is not in the map,
- a write to ID or STATUS, or a read of IV_COMMAND or KEY_COMMAND,
- a write to IV_COMMAND of a value other than 1 or 2,
- a write to KEY_COMMAND of a value other than 1,
- an access to RESEED, IV_COMMAND or KEY_COMMAND while the core is in reset,
- a revoke that the core refuses (section 6.5).

6.3 Status Bits
---------------

STATUS holds the core's state in the bits below, and bits [31:5] read as zero.
A read samples the core's state after its frame arrives and before its response
leaves, and bit 3 uses FLOW_SELECT as it is when the read is executed. While
the core is in reset, a read is answered at once with bit 4 alone set.

=====  ==============================================================
Bit    Meaning
=====  ==============================================================
0      masks ready
1      reseed overdue
2      key load or revoke in progress (``key_ready`` low after acceptance)
3      the flow in FLOW_SELECT has a key
4      core in reset
=====  ==============================================================

6.4 IV Commands
---------------

Writing 1 to IV_COMMAND reads the IV word of the flow in FLOW_SELECT into
IV_DATA0 to IV_DATA3. Writing 2 writes IV_DATA0 to IV_DATA3 into that word,
as one 128-bit write. The command uses FLOW_SELECT and IV_DATA as they are when
its frame is executed, after every earlier frame. Its response leaves once the
core has done the access.

6.5 Key Revocation
------------------

Writing 1 to KEY_COMMAND revokes the key of the flow in FLOW_SELECT. The flow
loses its key, and both shares of its key word and of its hash-subkey word are
overwritten with zeros. The flow's IV word is not changed, and a later key load
gives the flow a key again in the usual way. The command uses FLOW_SELECT as it
is when its frame is executed.

The core registers the revoke at the clk edge t at which it takes it, provided
that no key load or earlier revoke is then in progress and that the key-load
port accepts no load at t. Otherwise the revoke is refused. A refused revoke
gets the error bit and has no effect, and the ring master can read STATUS and
write the command again. A registered revoke gets no error bit, also when the
flow had no key. The response leaves once the revoke is registered or refused,
and it does not wait for the erase.

From t, ``key_ready`` is low and STATUS bit 2 reads 1. Once every packet of
the flow whose first beat was accepted at t or earlier has fetched its key and
subkey, zeros are written into the flow's key and subkey words and its
flow-valid bit is cleared, which ends the erase. The erase derives no
subkey and uses neither the block cipher nor the masks. ``key_ready`` rises and STATUS bit 2 falls at the edge after the erase
ends, and STATUS bit 3 reads 0 for the flow no later than bit 2 reads 0.

A revoke registered at clk edge t applies to the packets of its flow whose
first beat is accepted at edge t+1 or later. Packets of the flow whose first
beat is accepted at edge t or earlier are processed with the key and subkey
that the flow held, or with status 010 if it held none, even if their later
beats arrive after the revoke. A packet of the flow whose first beat follows
the revoke waits until the erase ends and then gets status 010, and the packets
behind it wait with it, because packets leave in arrival order. Packets that
arrived earlier, of any flow, do not wait for the revoke. Seen from the ring,
every packet of the flow whose first beat is accepted after the revoke's
response has left ``ring_out`` gets status 010, until a later key load of the
flow.

7 Requests That Meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource, and says where the order is free.

===========================  ================================  ==============================================================
Resource                     Requests                          Outcome
===========================  ================================  ==============================================================
key and subkey SRAMs         key load, key and subkey reads    Each packet uses the key and subkey of one load, as section
                             of packets                        4.3 gives.
key-load port                a second load                     ``key_ready`` stays low until the first load completes.
ingress, key-load ports      first beat and key load at one    The packet uses the old key (section 4.3).
                             edge
flow-valid bits              key load, core reset              The reset clears all 256 bits and abandons a load in
                                                               progress. After a core reset no flow has a key.
key and subkey SRAMs         revoke, key and subkey reads of   Each packet uses the key and subkey that the flow held or
                             packets                           gets status 010, as section 6.5 gives.
key-load port                revoke and key load at one edge   The load is accepted. The revoke gets the error bit and has
                                                               no effect.
KEY_COMMAND                  revoke, key load or revoke in     The revoke gets the error bit and has no effect.
                             progress
key-load port                key load, revoke in progress      ``key_ready`` stays low until the erase ends.
key and subkey SRAMs         revoke of a flow with no key      The revoke is executed as usual and gets no error bit. Zeros
                                                               are written into the flow's key and subkey words.
flow-valid bits              revoke, core reset                The reset abandons the erase and clears all 256 bits. Each
                                                               share word of the flow's key and subkey then holds its old
                                                               value or zero, whole. A revoke executed while the core is
                                                               in reset gets the error bit and has no effect.
IV word                      context fetch and write-back,     Each access takes the word whole, and no ring access comes
                             ring IV read or write             between a fetch and its write-back.
IV word                      ring IV write, packets of the     In arrival order, the flow's packets use the old word up to
                             flow                              some packet and the new word from the next one on, with its
                                                               counter advancing as usual. Which of the packets already
                                                               received take the old word is free. Every packet whose first
                                                               beat is accepted after the write's response has left
                                                               ``ring_out`` takes the new word.
IV word                      ring IV read, packets of the      The read returns the word as it stood between two fetches.
                             flow
ring node                    core operation, core reset        An operation executed while the core is in reset gets the
                                                               error bit and has no effect. One in progress when the core
                                                               reset asserts gets the error bit, and the word or register it
                                                               writes, or IV_DATA for an IV read, holds either its old or its
                                                               new value whole. Within 4 ring_clk cycles of either edge of
                                                               the core reset, an operation may execute or get the error
                                                               bit. An operation is never executed twice.
ring node                    core operation, ring reset        An operation already passed to the core completes there and
                                                               its response is lost. The next core operation waits for it.
                                                               A revoke is registered or refused there as usual, and a
                                                               registered one goes on to erase the flow's words. An IV
                                                               read leaves IV_DATA at zero.
ring node                    revoke, IV command, STATUS read,  The node passes one core operation at a time, in ring order.
                             RESEED access                     An operation behind a revoke waits for the revoke's response
                                                               and not for its erase.
ingress buffer               engine reads, AXI writes          The engine goes first and ``s_axis_tready`` drops. No beat is
                                                               lost or reordered.
egress buffer                engine access, AXI reads          The engine goes first and ``m_axis_tvalid`` can drop between
                                                               beats. No beat is lost or reordered.
seed port                    reseed, core reset                Words accepted before the reset are forgotten, and eight new
                                                               words are asked for.
FLOW_SELECT                  write, IV command, revoke,        Frames execute in ring order, so a command or read uses the
                             STATUS read                       value of the last earlier write.
===========================  ================================  ==============================================================

8 Resets
========

8.1 Core Reset
--------------

When ``rst_n`` falls, ``s_axis_tready``, ``m_axis_tvalid``, ``key_ready`` and
``seed_ready`` fall at once, so no transfer is accepted while the core is in
reset. Within three clk edges the core clears its state: the flow-valid bits,
the packet being received, the buffered packets, the packets in flight, a key
load or revoke in progress, the mask generator state and the reseed-overdue
bit, and the sequence count. An egress packet in progress is cut without ``tlast``, and the
next egress beat carries the first flag. The key, subkey and IV SRAMs keep
their contents. The IV words stay in use, but no flow has a key until its next
key load.

The core reset also returns RESEED to 20. The ring node keeps its other
registers and goes on passing frames. A STATUS read returns bit 4 alone set,
and the other core operations get the error bit. After ``rst_n`` rises, the
ingress, key-load and seed ports are ready within 8 clk cycles, the seed port
asks for eight words, and an ingress beat without the first flag is dropped.

8.2 Ring Reset
--------------

When ``ring_rst_n`` falls, ``ring_in_ready`` and ``ring_out_valid`` fall at
once. The ring node clears FLOW_SELECT and IV_DATA to zero and drops the
frames it holds. A frame being sent on ``ring_out`` can be cut after its
header, so the ring's other nodes and its master must be reset with it. The
core goes on with its own state, RESEED included. A core operation already
passed to the core completes there.

After ``ring_rst_n`` rises, ``ring_in_ready`` rises at the third rising edge of
``ring_clk``, so a word offered from the release is accepted at the fourth
edge and none is accepted before it. ``ring_out_valid`` stays low until the
node has received a frame to send. Where ``ring_rst_n`` rises within the setup
or hold time of an edge, the count can start one edge later.

8.3 Length and Release
----------------------

Each reset must be held low for at least 16 clk cycles and at least 4 ring_clk
cycles, with both clocks running, which is 20 ns at the nominal clocks. This
covers the two-flop synchronizer, the clock-gate latch and the clearing of
every pipeline and handshake in the reset's own domain, and it lets the other
domain see the reset through its synchronizer before the reset ends. The two
resets may be asserted and released in any order, alone or together. Both must
be asserted at power-up. In shift mode the resets have no effect. A ring
reset that spans no rising ``ring_clk`` edge is not allowed, because it clears
the port flops but never reaches the node's internal reset.

9 Performance
=============

The figures below are what verification checks at ``LANES`` = 4.

======================================  ==================  ==================================================
Figure                                  Value               Condition
======================================  ==================  ==================================================
cycles per block at 1 KB packets        at most 42          see below
block-cipher rate                       1 block in 40       masks ready, blocks waiting
                                        cycles
hash rate                               1 block in 32       blocks waiting in one packet; each packet adds 17
                                        cycles              cycles
key load completion                     at most 1,000       after the later of its acceptance and the last
                                        clk cycles          egress beat of the flow's packets before it, with
                                                            the masks ready and ``m_axis_tready`` high
revoke erase completion                 at most 1,000       after the later of its registration and the last
                                        clk cycles          egress beat of the flow's packets before it, with
                                                            the masks ready and ``m_axis_tready`` high
masks ready after the eighth word       20 clk cycles
core operation response                 at most 64 clk      after its data word is accepted, with
                                        plus 16 ring_clk    ``ring_out_ready`` high
                                        cycles
KEY_COMMAND response                    as a core           whatever the packet traffic, the masks and
                                        operation           ``m_axis_tready``
ready after a reset ends                at most 8 cycles    of the port's own clock
======================================  ==================  ==================================================

Cycles per block are measured on a run of at least 16 consecutive packets of
1,024 bytes of AD and text each, with ``s_axis_tvalid`` and ``m_axis_tready``
always high and the masks ready. The figure is the number of clk cycles from
the last egress beat of the first packet to the last egress beat of the last,
divided by 64 blocks for each packet after the first. Text-only packets, the
slowest case, give 40.6, since each needs 65 block-cipher jobs of 40 cycles.

10 Scan
=======

The scan ports serve full scan in 16 chains. The modes are set by the two
scan inputs as below, and other combinations are not supported.

=======  ==============  ===============  ===============================================================
Mode     ``scan_mode``   ``scan_enable``  Clocks
=======  ==============  ===============  ===============================================================
func     0               0                ``clk`` at up to 1.1 GHz and ``ring_clk`` at up to 200 MHz,
                                          with ``clk`` at least three times as fast as ``ring_clk``
shift    1               1                both at 100 MHz
=======  ==============  ===============  ===============================================================

In shift mode chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and shifts
by one flop at every rising clock edge. The chains are balanced, so their
lengths differ by at most one flop, and a lockup latch sits wherever a chain
crosses between the two clocks. Every clock gate passes the clock, and both
resets are held inactive. The reset synchronizer flops and the port handshake
flops with asynchronous clear are not in the chains. In shift mode the data
ports carry no transfers, and the SRAM contents are undefined afterwards, so
both resets must be applied before func. Capture is not a specified mode. The
chains are stitched in the layout, so ``scan_out`` is tied low in the RTL.
