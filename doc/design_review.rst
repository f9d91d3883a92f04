=======================
Aydin-GCM Design Review
=======================

1 Findings
==========

The plan was reviewed before any design work against the requirements, by
working concrete cases through it and recomputing its budgets. Rows R1 to R12
come from the review of the first plan. Rows S1 to S5 come from the review of
the corrected plan and its unit contracts. Rows C1 to C6 come from the review
of the clock tree as changed after the first routed trial (section 9.4 of the
specification), with figures from run T4's clock-tree stage at SS. Rows D1
to D10 come from the review of run T5's routed and extracted records, rows
D11 to D13 from T8's, rows D14 to D20 from T8's and T9's, rows D21 and D22
from the clock nets of T10 routed alone, rows D23 and D24 from the same
trials with the changed tree stage, and row D25 from the routing of T12 to
T16. Rows K1 to K4 come from the review of the key revocation plan of
release 1.5 against the interface and the RTL that it touches. Every fix
below is in the plan, and
the table names the test or run that covers each row. Bench runs are named by
their ``+test`` option.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Five S-box lanes at 48 bits and the hash refresh at 256 bits need 496
       mask bits a cycle, and each block start another 128 for the key
       re-share. The plan gave 320, so masks would repeat or lanes would stall.
     - serious
     - Mask budget per consumer, 564 bits a cycle from nine generators, and
       re-share buffers refilled 64 bits a cycle. No mask bit has two
       consumers.
     - mask single-use check on the synthesized and final netlists,
       ``+test=seeds``, ``+test=reseed``
   * - R2
     - A key load on flow f under back-to-back traffic on f. A packet fetched
       between the key write and the subkey write took E under the new key and
       GHASH under the old subkey and left a wrong tag with status pass. The
       wait-until-idle rule never fired, so ``key_ready`` stayed low for every
       flow.
     - serious
     - The load is staged. Earlier packets of f finish their key and subkey
       reads before the key, the subkey and the flow-valid bit are written.
     - ``+test=keyload``
   * - R3
     - With X digit-serial the next operand was ready a cycle late, so a hash
       block took 33 cycles and ``LANES`` 5 and 6 missed their rate.
     - moderate
     - The subkey is digit-serial and X is held whole. X loads the next
       operand in the last digit cycle, outside the loop, so blocks take 32
       cycles back to back.
     - ``+test=workload``
   * - R4
     - A ring write to flow 9's IV word between the fetch and its write-back
       was overwritten by the write-back, and later packets used the old IV.
     - moderate
     - A fetch holds the IV SRAM until its write-back. A ring access waits and
       writes the whole word.
     - ``+test=ring_iv``
   * - R5
     - ``s_axis_tready`` from a synchronous-reset register was still high at
       the edge where the skid register reset, so a beat was counted and lost.
       The ring dropped words during its reset, and a core reset cut an egress
       packet with no mark.
     - serious
     - Ready and valid outputs are cleared asynchronously by the port reset.
       The ring ports have ready signals, and both ``tuser`` fields carry a
       first-beat flag.
     - ``+test=core_reset``, ``+test=ring_reset``, ``+test=both_resets``
   * - R6
     - Three packets of one flow with two ``tlast`` lost looked like one
       300-beat packet. The egress filled at 256 beats waiting for a tag, and
       the block stopped until reset.
     - serious
     - Framing rules and beat limits end a packet as malformed at the faulty
       beat, and it is released without a tag.
     - ``+test=malformed``
   * - R7
     - The flow-valid bank's clock gate opened only on a key-load write, so a
       core reset alone never cleared it and flows keyed before the reset
       still passed.
     - serious
     - Every clock gate's enable is ORed with its domain's reset, and the
       minimum reset length covers the gate latch.
     - ``+test=core_reset``, four-state reset simulation
   * - R8
     - An empty decryption had no egress beat to carry its status, and an
       empty encryption had no ingress beat.
     - moderate
     - Every egress packet ends with a tag beat, and an empty packet is one AD
       beat with ``tkeep`` zero.
     - ``+test=kat``, ``+test=random``
   * - R9
     - The unit table summed to 52,200 cells at synthesis, not 46,000, and
       left out about 5,000 hold buffers at the SRAM inputs and 2,400 cells
       for scan. About 60,000 would be placed.
     - serious
     - Corrected table, about 57,000 cells at synthesis and 63,000 placed.
       SRAM clocks are tapped early, with at most one delay cell an input. The
       first synthesis gave 91,702 cells and 96,997 placed (run T1), and the
       planned size is corrected to that.
     - synthesis and placement runs in runs/, hold-buffer area check
   * - R10
     - 8,570 scan flops alone took 3,124 of the 5,800 um2 allowed, leaving
       0.065 um2 for each other cell, and the 220 by 137 um die would start at
       55%.
     - serious
     - Area derived from flops and other cells at 52%. The first synthesis
       gave a core of 274.8 by 168.5 um (run T1).
     - floorplan check
   * - R11
     - 730 ps of logic left out the derates on the two clock branches and the
       80 ps skew, so a 15-level path across the die fails.
     - moderate
     - About 610 ps (11 to 12 levels) across the die and about 690 ps in
       compact loops.
     - placed timing at SS in runs/, sign-off timing
   * - R12
     - The ingress and egress pin counts were each one off, and the south pin
       order is written from them.
     - moderate
     - Corrected counts, 587 pins south and 172 north.
     - floorplan check (pin edges and order)
   * - S1
     - The first-digit clear of the hash accumulator put all three shares in
       one cone.
     - serious
     - The accumulator loads zero in the last digit cycle, and the tag is taken
       from X as X ^ E(J0) in the tag register. X and the step registers hold
       by their clock gates alone, never through a multiplexer.
     - hash unit bench (accumulator zero in every first digit cycle), share
       separation check, ``+test=kat``, ``+test=random``
   * - S2
     - A key load against a packet of its flow that was buffered but not yet
       fetched either hung or used a key that depended on internal progress.
     - serious
     - Each packet is marked at its first beat as before or after the load. A
       first beat at the same edge as the load counts as before and uses the
       old key.
     - ``+test=keyload``, tests/model/test_model.py
   * - S3
     - An asynchronous reset assertion reaching synchronous logic could
       corrupt an SRAM word that must survive the reset.
     - serious
     - Both edges of the internal reset are synchronized, and the
       asynchronously asserted reset drives only the port handshake flops.
     - ``+test=core_reset``, four-state reset simulation
   * - S4
     - The 129-beat limit refused legal decryption packets, since 1 AD byte
       and 2,047 text bytes need 130 beats.
     - moderate
     - 129 beats for encryption and 130 for decryption, with the bytes
       checked separately.
     - ``+test=malformed``, tests/model/test_model.py
   * - S5
     - The lane-selection rule picked ``LANES`` = 2, which takes 80 cycles a
       block against the goal of 42.
     - serious
     - ``LANES`` is restricted to 4 to 6 and 4 is chosen. The planned cell
       count is corrected instead, to 96,997 placed (run T1), over the 50,000
       planned.
     - ``+test=workload``, synthesis run in runs/
   * - C1
     - Gate copies were split by register count alone, so a gate with 16 or
       fewer registers was never split however far apart they lay. One AES
       byte gate drove 12 registers over 103 um of leaf net, with 114 ps of
       slew against 60 ps and 79 ps from its clock pin to its registers,
       against 25 to 38 ps for a compact group.
     - serious
     - A group is split until it holds at most 16 registers within 20 um.
     - clock tree check (slew at every tree pin, skew) at the tree stage and
       on the final database, run T5
   * - C2
     - The ungated branch was delayed until the two mean arrivals matched,
       but skew is set by the extremes. Gated registers ran from 293 to 360
       ps and ungated ones from 272 to 346 ps, so the skew was 88 ps against
       80 ps.
     - serious
     - Ungated registers are clustered like the gates (16 within 20 um), and
       their branch is delayed until the middles of the two arrival spans
       meet.
     - clock tree check at SS and FF, run T5
   * - C3
     - The copies share the RTL gate's enable and test enable unbuffered.
       One enable reached 32 copies over 177 um with 797 ps of transition,
       and 1,100 of the 1,392 gate enable pins were over 120 ps, since the
       tree stage ran no transition repair.
     - serious
     - Transitions and loads are repaired after the split, before the tree
       is built, with a 20% margin.
     - sign-off electrical and slack checks, run T5
   * - C4
     - No net above the gates was bounded in length. One trunk net drove ten
       last-level buffers over 113 um with 158 ps of slew at SS.
     - moderate
     - The builder places a buffer every 50 um at most.
     - clock tree check (slew at every tree pin) at SS and FF, run T5
   * - C5
     - The 64 seed port registers sit behind one gate, 40 to 44 ps after the
       mean clock arrival, against the 30 ps that the port budgets of
       section 10 of the specification assume. Their paths still pass with
       115 ps of setup slack.
     - minor
     - None in the tree. Sign-off's clocks check judges the port registers'
       spread against its own limit.
     - sign-off ``clocks`` check
   * - C6
     - With the test enable held at 1, OpenSTA passes no clock edge through a
       gate, so the project's clock tree check in shift mode sees only the
       669 ungated registers.
     - moderate
     - None in the design. Sign-off times every register in shift mode, and
       the check's shift figures are stated to cover the ungated registers
       only.
     - sign-off ``slack`` in shift mode
   * - D1
     - Setup at SS missed by 16.3 ps on 73 endpoints, all from
       ``u_aes/round_select`` into the share banks. The select fed over a
       thousand loads from one register, and its buffer tree took 225 ps of
       the path before the first logic gate, with 85 ps of clock skew
       against the path.
     - serious
     - A copy of the round select is registered beside each of the three
       state share banks and each of the three key share banks
       (``select_register``, kept apart by hierarchy). The RTL change follows
       freeze with this row as its reason.
     - run T6: placement slack +89.1 ps against +36.6 ps, tree-stage setup
       +31.1 ps; bench, mutants and share separation on the new RTL
   * - D2
     - The repair margins were zero, while setup lost 25 ps and hold 4.6 ps
       between the tree stage and the extracted layout in T5.
     - moderate
     - Setup margin 30 ps and hold margin 12 ps in the flow's repairs, from
       those losses, and an ECO stage on the extracted layout.
     - run T6, tree stage and global route
   * - D3
     - The 157 ps (SS) and 169 ps (FF) net was one of the builder's last
       trunk nets, about 110 um driving eleven last-level buffers, an SRAM
       clock buffer and a gate copy. The ungated registers' own tree had
       nets of 15 and 18 buffers over 140 to 190 um (100 to 134 ps).
     - serious
     - The last trunk level is split to 40 ps or 12 loads at placement
       parasitics. The ungated registers' tree is removed after the builder
       and its last buffers are fed from the gates' last-level buffers. Each
       clock pin's net to its root gets a repeater when it is over 40 ps.
       A trunk built by the project from fixed taps was not built.
     - clock tree check (slew at every tree pin), runs T6 and T7; run T8:
       60.0 ps at SS and 58.1 ps at FF, met
   * - D4
     - Skew was 100.3 ps at SS. The gates' clock inputs arrived within
       21 ps for 90% of them, with late tails under the over-slewed nets, a
       gate copy took 19 to 33 ps by its load, and the ungated registers
       sat behind delay buffers on a tree of their own.
     - serious
     - Each gate is sized for its load (ICGx2, x4 or x5; x5p33DC up to
       T8), the slew
       fixes of D3 pull in the tails, and the ungated registers stand at
       the gates' level with a buffer in place of the gate.
     - clock tree check at SS and FF, runs T6 and T7 (runs/README.rst gives
       the spans of gated and ungated arrivals); run T8: 41.9 ps at SS and
       32.8 ps at FF
   * - D5
     - The flow classed a net that drives buffers together with gates or
       registers as a leaf net, so 51 nets above the last buffers left M6
       and M7 for 1,848 um.
     - serious
     - A net that drives a buffer is above the last buffer level, in the
       flow's trunk rule, its layer moves and the layer check alike. Clock
       nets that leave their layers after the first routing pass are routed
       again with guides on their own layers only.
     - clock layer check, runs T6, T7 and T8: still missed in T8, 86 trunk
       nets off M6 and M7 for 172.8 um
   * - D6
     - ``scan_mode`` is held by case analysis in ``func``, so the flow
       neither buffered its port nor repaired its net: 201 and 184 ps at the
       synchronizers' inverters.
     - moderate
     - The net is buffered at the pin and beside each synchronizer, with
       repeaters every 60 um, after global placement.
     - sign-off ``electrical``, run T6
   * - D7
     - The seed port's 64 registers sit behind one gate, 52.6 ps after the
       mean arrival against sign-off's 45.5 ps, and two register clock pins
       saw 78 ps of slew at TT. One of them, an SRAM wrapper's register,
       hung on a buffer of the ungated tree 71 um away.
     - moderate
     - No move of the port registers' gates. The tree's whole spread is
       narrowed instead (D4), so every register lies nearer the mean, and
       a register buffer stands at its registers' centre.
     - sign-off ``clocks`` check at SS, TT and FF, run T7
   * - D8
     - The last misses had no scripted repair on the routed database.
     - serious
     - An ECO stage repairs transitions, setup and hold on the extracted
       layout at SS and FF together, and routes only the nets it touched.
     - run T6, ``make signoff``
   * - D9
     - ``shift.sdc`` cut hold between ``clk`` and ``ring_clk``, which took
       the one check that the lockup latches exist for.
     - serious
     - Both clocks come from the tester in phase, so shift times them as
       synchronous. Only the D pins of scan flops, which take SI while
       ``scan_enable`` is 1, are left out of hold across the clocks.
     - sign-off ``slack`` in shift on T5: 144 D-pin endpoints without the
       exception, none with it; scan flush simulation
   * - D10
     - Hold at FF was +1.1 ps, while flat timing at the top has read hold
       inside a block 4 to 6 ps worse than the block alone.
     - moderate
     - The flow's hold margin is 12 ps and the ECO's 6 ps, so that sign-off
       hold is at least 5 ps in both modes.
     - sign-off ``slack``, run T6; run T8: +6.1 ps at FF in both modes
   * - D11
     - The tree builder hung a gate copy on a net of the level above the
       leaves, so its two registers were clocked 29 ps before all others
       (skew 70.5 ps at SS at T8's first tree stage), and one last-level
       buffer drove eight gates over 37.7 um at 69.2 ps.
     - moderate
     - A gate found on a trunk net moves to the nearest last-level buffer,
       a leaf net over 50 ps is split, and a buffer whose net took split
       copies and is over 40 ps stands at the centre of its loads.
     - clock tree check, run T8: 43.9 ps of skew and 49.9 ps of slew at the
       tree stage, 41.9 ps and 60.0 ps extracted
   * - D12
     - The repair after routing locked every cell placed before it, the
       cells it resizes included, so an upsized cell stayed over its
       neighbour and stopped the filler step. A new router session on that
       layout routed the whole design again and crashed.
     - serious
     - Only cells that kept their place and size are locked; every net on a
       new, moved or resized cell is routed again. A router error in the
       repair's pass is marked, and the routing-fix stage then takes the
       layout from before the repair. The layouts are saved before each
       extraction, which drops the router's patches (run T9's repaired
       layout reached sign-off without them).
     - run T9: repaired layout legal (28 cells, 56 nets routed again, no
       marker), its patches lost (D18); run T10: the repaired layout kept
       and signed off with its patches
   * - D13
     - The clock gates' test-enable nets, one buffer over about 27 gates and
       100 um of M2 to M4, read 1.30 to 1.46 times slower after extraction
       than at global route, and 1.13 to 1.83 times slower than at the tree
       stage, while the repair after global routing aimed 20% under the
       limit (run T8, 35 pins up to 138.4 ps at SS).
     - moderate
     - The repair after global routing aims 35% under the limit, and the
       repair after routing 20%, since its new nets are timed without
       wires until they are routed.
     - sign-off ``electrical``, run T9: no pin over any limit at SS, TT or
       FF in either mode
   * - D14
     - Rails that end beside an SRAM are fed from one side only. T8's worst
       static drop (14.8 mV on ``VSS``, 2.11%) lay at a clock buffer on a
       rail end 5.1 um past the last strap, west of the IV SRAM, and the
       next worst spots at the next such ends.
     - moderate
     - A strap pair stands just inside each rail end beside an SRAM where
       the nearest pair is over 2 um away, the SRAMs' pin edges aside (four
       ends).
     - sign-off ``ir``, run T9: both rails within 2%
   * - D15
     - Every V1.S.2 marker of T7 (one) and T8 (three) lay in an
       ``ICGx5p33DC``, whose pins are joined on M2 through V1 cuts of its
       own, three of them off the 18 nm grid.
     - moderate
     - Gates of 7 to 16 registers are ``ICGx5``, whose cuts are on the grid.
     - sign-off ``drc``, run T9: no V1.S.2 marker
   * - D16
     - The tree stage's key read the configuration only up to the first
       line beginning ``# Routing`` (``# Routing layers``), so no clock tree
       setting was in it, and a change there kept the old tree.
     - serious
     - Each stage's range ends at a whole header line.
     - run T9: the gate size change rebuilt the tree stage
   * - D17
     - At global routing a gate's leaf net of three registers took 222 um
       of guides for 32 um of half perimeter (238 ps of clock slew at
       global-route parasitics), round the strap column west of the IV SRAM.
     - serious
     - A leaf net past three times its half perimeter and 100 um of guides
       gets guides over its own box on M2 to M5.
     - run T9: one net caught; clock tree check on T9u
   * - D18
     - The repair session extracts the routed layout, which drops the
       router's patches, and the routing step writes its database after
       the hook: T9's repaired layout had 25,653 minimum-area findings on
       M2 and 12,376 corner-spacing findings at sign-off.
     - serious
     - The layout is saved before each extraction, and the routing stage
       takes the repaired copy from there.
     - run T10: sign-off ``routing``, ``drc`` and ``lvs`` pass on the
       repaired layout
   * - D19
     - The repair after routing routed again, with guides over their own
       box, every clock net off its layers after its hold repair had run.
       In T9 114 of 134 stayed off their layers, two trunk nets on one
       register's clock path came out 10 and 15 um longer, and a scan path
       behind them set the worst hold at FF, +4.9 ps at sign-off against
       +8.0 ps on the layout as first routed.
     - moderate
     - The repair counts the clock nets off their layers and routes none of
       them again.
     - run T10: hold +9.3 ps at FF in both modes
   * - D20
     - Nothing read the router's violations after the repair's second pass,
       so a repaired layout left with violations would have gone on to the
       filler and final steps.
     - moderate
     - A repaired layout with any violation in the router's report, or
       without the report, is marked like a router stop, and the
       routing-fix stage takes the layout as first routed.
     - T9's reports read as 0, 1 and 7 violations; run T10: 0, repaired
       layout kept
   * - D21
     - The flow's guide moves and the clock layer check took the tree
       builder's balancing inverters, whose outputs drive nothing, for a
       buffer level, while the trunk rule did not. In T10, 163 last-level
       buffers' nets therefore counted as nets above the leaves and had
       their guides moved up to M6 and M7, and 84 of them were among the
       125 nets that the check found off M6 and M7.
     - moderate
     - A buffer or inverter whose output drives nothing is a load, not a
       level, in the trunk rule, the guide moves and the clock layer check
       alike.
     - clock nets routed alone on T10's global route (run record, section 14):
       133 nets off M6 and M7 for 300.6 um before, 40 for 84.0 um after;
       run T12, with rows D23 and D24: 2 nets for 3.7 um as first routed
   * - D22
     - A leaf net with loads on both sides of an SRAM column can cross it
       only on M6, since the SRAMs obstruct M1 to M4. Routed alone from
       T10's global route, four such nets ran about 17 um each on M6.
     - moderate
     - Each gap between SRAM columns in which a last-level or cluster
       buffer has loads gets a copy of the buffer at the centre of those
       loads.
     - tree stage rerun on T10's placement, 12 copies, skew 53.9 ps at SS;
       clock nets routed alone after it: no leaf net across an SRAM; run
       T12: 14 copies, no leaf piece off M2 to M5 longer than 4.2 um
   * - D23
     - The cluster buffers of the ungated registers hung on last-level
       buffers' nets beside the gates, so each such net drove a buffer and
       counted as a net above the leaves, with its gates' pins to be joined
       on M6 and M7. Routed alone after rows D21 and D22, 22 of the 38 nets
       above the leaves that left M6 and M7 were such nets.
     - moderate
     - Each cluster buffer has a driver of its own, a copy of the nearest
       last-level buffer fed from that buffer's input, so every net of the
       level drives gates or one buffer.
     - tree stage rerun on T10's placement and run T12: 59 drivers, skew
       52.7 ps and insertion delay 343.7 ps at SS
   * - D24
     - The detailed router leaves its guides next to the pins and drops to
       M5 to change tracks, and its non-default rules carry no layer range,
       so neither guides nor rules hold a net to M6 and M7. Routed with the
       signals, leaf nets also hop onto M6 and M7 in the crowded middle of
       the die (40 nets in a trial).
     - moderate
     - The nets above the leaves are routed first and alone, with M2 to M5
       obstructed outside 0.8 um windows round their pins, and routed
       again where a net ran through another net's window. The leaves
       follow with M6 and M7 obstructed outside those nets' wires, and the
       signals last. Each pass runs in a session of its own, since a
       second router run in one session kept the first run's obstructions.
     - trials on T10's placement and T12's first pass (run record, section
       15); run T12: every clock net on its layers after the clock passes,
       then 2 nets above the leaves and 31 leaf nets moved off them by the
       signal router's later passes; closed with row D25 where that run
       passes
   * - D25
     - Every router pass rips up routed nets at its violations. In T12 the
       signal router moved 2 nets above the leaves and 31 leaf nets off
       their layers after the clock passes had left none. With the clock
       wires fixed, leaf wires that had crossed signal pins on M2 while the
       signals were held stalled the signal router at 125 violations, and
       in T13 the leaf pass moved 43 nets above the leaves, which were not
       yet fixed.
     - moderate
     - The nets above the leaves are encoded again with FIXED wires before
       the leaf pass, and the leaf nets before the signals are routed,
       since the router never rips up a fixed net. The leaf pass obstructs
       M2 over the held signals' pins, and the repair after routing routes
       the nets of any violation that the router left again.
     - trial on T12's clock passes and run T13 (run record, section 16):
       no leaf net off M2 to M5 through the signal router; run T14
       (section 17): every clock net on its layers as first routed; the
       repair's router pass dropped the fixed wires, which the repair now
       restores; run T16 (section 19): every clock net on its layers on
       the final database, clock layer check passing
   * - K1
     - Crossing code 011 was not free in the core. The flow context unit
       raised its ring request for every code with bit 2 clear and decoded
       only 10 as a write, so a revoke ran as an IV read, was answered in
       about 5 clk without the error bit, and was never captured. Packets
       of the flow after the answer kept the withdrawn key with status 000.
     - high
     - The core decodes 011 explicitly. The context unit takes its ring
       request only for 001 and 010, and the key-load unit alone answers
       011.
     - ``+test=revoke``: every packet of the flow whose first beat follows
       the answer gets status 010, and STATUS bit 3 reads 0 once bit 2 is
       clear; the three revoke runs fail on the frozen RTL
   * - K2
     - The answer waited for the erase, which waits behind a 2,047-byte
       packet of the flow (about 5,160 clk) or, with ``m_axis_tready`` low
       or the masks not ready, without bound. ``ring_in_ready`` stayed low
       meanwhile, which held every frame on the ring and the STATUS read
       that would show the cause. The core operation bound (64 clk plus 16
       ring_clk) failed.
     - high
     - The answer leaves once the key-load unit has registered the revoke.
       A revoke that finds a load or revoke in progress gets the error bit,
       and ``key_ready`` stays low with STATUS bit 2 set until the erase
       ends. The erase's completion bound joins section 9 of the interface.
     - ``+test=revoke_stall``: answers within the bound behind a long
       packet, under egress back-pressure and before the masks are ready,
       with STATUS reads answered meanwhile; ``+test=revoke``: a revoke
       during a load gets the error bit
   * - K3
     - Zero selects on the SRAM write data would sit between unchanged
       staging registers and macro inputs, outside the cones of the changed
       registers, so the ECO would not copy them. The staging registers
       also kept both shares of the last load's subkey after a revoke,
       readable on a scan chain.
     - medium
     - The staging registers load the flow and zeros when the revoke is
       registered, and the existing key and subkey writes carry them. The
       ECO copies the cones of changed registers, clock-gate enables, macro
       inputs and output ports.
     - ``tests/unit/revoke``: both shares of the key and subkey words and
       the staging registers read zero after a revoke; sign-off's
       ``equiv`` on run T18's netlist, which lays out release 1.5 by the
       full flow
   * - K4
     - The ECO's extraction and router pass can undo T16's clock wiring.
       Extraction drops the router's patches on the fixed clock wires, a
       router pass wrote the layout back without the 2,827 clock nets (T14),
       and new leaf connections routed as signals may leave M2 to M5.
     - high
     - The ECO reads every clock wire before any extraction, repairs and
       routes in one session, encodes again as fixed every clock wire that
       a router pass dropped or changed, and routes new leaf connections on
       guides over M2 to M5. The clock layer check runs on the ECO's
       database.
     - runs E0 to E2 (run record, section 21) never routed clean, so
       release 1.5 is laid out by the full flow in run T17 (section 22),
       whose clock passes are those of T16. T17 kept 0.4 um of M6 on one
       leaf net and had two shorts between clock and signal nets; the
       route_fix stage's last step routed those nets again in run T18
       (section 24), and the clock layer check passes on T18's final
       database
