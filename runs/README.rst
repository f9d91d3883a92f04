====================
Aydin-GCM Run Record
====================

1 Runs
======

Every implementation run that decided something is listed below, failed ones
too. Timing is at SS (0.63 V, 100 C) with the grade's derates (cells 0.95 early
and 1.09 late, nets 0.95 and 1.05, SRAMs 0.90 and 1.14) and 30 ps of setup
uncertainty, unless a row says otherwise.

===  =========  ==================  ========  ======  ====  ========  ===  ===========================
Run  Commit     Stage reached       WNS (ps)  TNS     Hold  Overflow  DRC  Cell area (um2), cells
===  =========  ==================  ========  ======  ====  ========  ===  ===========================
T0   (none)     detailed placement  +109.5    0       n/a   n/a       n/a  15,002, 98,400 (33.1% SLVT)
T1   baef2b9    detailed placement  +82.1     0       n/a   n/a       n/a  14,763, 96,997 (0.1% SLVT)
T2   734d7e2    detailed placement  +57.1     0       n/a   n/a       n/a  14,764, 97,019 (0.1% SLVT)
T3   95dc63e    detailed routing    -2.3      -2.3    22.1  0         n/a  16,507, 111,765 (0.3% SLVT)
X3   (95dc63e)  GDS, sign-off       -15.9     -320.8  -9.9  0         2    n/a
T4   0b67182    global routing      +8.1      0       5.8   stopped   n/a  15,752, 104,536 (1.6% SLVT)
T5   b68033d    GDS, sign-off       -16.3     -361.4  +1.1  0         0    16,362, 107,925 (2.8% SLVT)
T6   1bf34fb    detailed routing    +23.5     0       +0.2  0         0    17,115, 111,134 (2.8% SLVT)
T7   a0b7672    GDS, sign-off       +27.4     0       +3.0  0         1    17,074, 110,738 (2.8% SLVT)
T8   530370d    GDS, sign-off       +14.3     0       +6.1  0         3    17,086, 110,619 (2.8% SLVT)
T9   e6b6f56    GDS, sign-off       +28.5     0       +4.9  0         (1)  16,951, 113,678 (2.7% SLVT)
T9u  (e6b6f56)  GDS, sign-off       +30.1     0       +8.0  0         0    16,949, 113,678 (2.7% SLVT)
===  =========  ==================  ========  ======  ====  ========  ===  ===========================

Placement slack is taken with ideal clocks and placement parasitics. T3 and
T4 give the figures of their clock-tree stage (placement parasitics, hold at
FF for T4 and at SS for T3). The timing of X3, T5, T7 and T8 is sign-off's, on
extracted parasitics (hold at FF), and their DRC count is the router's
markers, except T7's and T8's, which are the deck's (the router left none). T6 gives the flow's own extraction of its routed layout, with both
corners loaded. The cell areas of T6 and T7 are those at global routing, and T8's and T9's are sign-off's. (1) T9's repaired layout lost the router's patches (section 11); the deck found 34,952 markers of five rules on it. runs/signoff.csv holds the figures that sign-off recorded for T8. Runs use
eight threads unless their section says otherwise.

2 T0: first placement, SLVT at synthesis
========================================

The first full synthesis and placement ran on the working tree before the
sequencer was committed, with the flow's default Vt list (LVT, RVT and SLVT
open to synthesis). It placed with positive slack, but synthesis had mapped
38% of its cells to SLVT and 33.1% remained after placement, over the
specification's 28%.

::

    setup WNS                    109.5 ps
    standard cells               98400
    flops                        17116
    cell area                    15001.6 um2
    SLVT share                   33.1 %

Synthesis now maps to LVT and RVT only, and SLVT is left to timing repair.
The same RTL at that time also carried 76 unused mask-generator flops, since
the top still sized the mask bus for 48 bits a lane. The lane takes 36, and
the bus was cut to 564 bits before T1.

3 T1: trial netlist at LANES = 4
================================

T1 is the first synthesis and placement of the committed design. It fixes the
lane count and the floorplan.

Synthesis gave 91,702 cells (9 SRAMs, 6,990 buffers from ABC, and 16,824
flops, all but the 10 asynchronously cleared ones swapped to scan flops
before placement) and 13,014 um2 of standard cells against 9,831 um2 of
SRAM. LANES is 4, the smallest count that meets the 42-cycle goal. That is
nearly twice the 50,000 cells that the requirements plan. The largest units
are the block cipher (three share banks of the four slots and their round
keys), the mask generator (nine Trivium-class generators) and the hash
multiplier. The design was neither padded nor cut, and the planned size is
corrected in the specification.

The floorplan script sized the die from that area at 52% starting
utilization:

::

    standard cells (um2)         13014.3
    scan twin growth (um2)       1225.7
    macros (um2)                 9831.4
    core (um)                    274.752 x 168.480
    die (um)                     283.392 x 177.120
    utilization at start (%)     52.00
    south pins                   587

Placed at SS, the worst paths are the block cipher's round select into the
share banks, at 13 to 15 levels:

::

    setup WNS                    82.1 ps
    setup TNS                    0.0 ps
    failing endpoints            0
    standard cells               96997
    cell area                    14763.4 um2
    SLVT share                   0.1 %

     82.1     13  u_aes/round_select[2]$_SDFF_PP0_/QN   u_aes/u_share0/bank[0].entry[6].state[3]$_DFF_P_/D
     87.8     14  u_aes/round_select[2]$_SDFF_PP0_/QN   u_aes/done_share0[42]$_DFF_P_/D

The placement (``trial_place.png``) fills the compute band between the SRAM
rows and leaves the south band near the pins sparse at a placement density of
0.62. The share-separation check passed on the synthesized netlist of T1
(17,031 registers, no fault). Not run in T1: clock tree, routing, hold, IR
drop, DRC and LVS.

4 T2: key-load fix
==================

T2 repeats T1 on the RTL after the key-load fix, which added the ingress's
marks for packets ahead of a load (18 flops more). It ran on six threads,
since a clock-tree trial held eight, so its placement is not bit-for-bit
comparable with T1's.

::

    standard cells (um2)         13034.5
    core (um)                    274.860 x 168.480
    die (um)                     283.500 x 177.120
    utilization at start (%)     52.03
    setup WNS                    57.1 ps
    standard cells               97019
    flops                        16842

     57.1     14  u_aes/round_select[1]$_SDFF_PP0_/QN   u_aes/u_share0/bank[2].entry[10].state[6]$_DFF_P_/D

Synthesis gave 91,829 cells. The worst paths are still the block cipher's
round select into the share banks, now at 14 levels with 25 ps less slack
than T1, which is within the spread of placement on another thread count.
The share check found no fault on the synthesized netlist (17,049 registers).
The picture below is T2's.

.. image:: trial_place.png

5 T3 and X3: first clock tree, first routed layout
==================================================

T3 ran commit ``95dc63e`` on eight threads through scan stitching, the first
clock tree and global routing, and was stopped in detailed routing to free
the cores once X3 had answered its questions. X3 is the same flow on the
working tree that became ``95dc63e``, which differed only in the scan pins'
budget in func mode and a scan-stitch edit. X3 ran on six threads to GDS,
and the sign-off command ran on it without the bench groups.

The first tree let the builder make a branch below every clock gate. At the
clock-tree stage of T3 (placement parasitics, SS):

::

    clk skew                     108.4 ps   (limit 80)
    clk insertion delay          507.9 ps   (limit 350)
    clk mean latency             445.3 ps
    clock slew                   156.2 ps   (limit 60) at clkbuf_leaf_17_clk_trunk/A
    hold buffers                 2.82 % of cell area
    cells, cell area             111,765, 16,507 um2

The gated branches were three buffers deep, the builder delayed every other
branch to match, and two trees (gates and ungated registers) were balanced
with six delay buffers. X3's global route had no overflow; detailed routing
took 97 minutes and ended with two M4 spacing markers, one where each corner
SRAM pair abuts:

::

    violation type: Metal Spacing
        srcs: inst:u_ingress/u_buffer_low/u_macro net:net18437
        bbox = (21.0160, 46.3200) - (21.0400, 46.3680) on Layer M4

Sign-off on X3 passed design, size, structure, placement, grid, equiv, rtl,
macros, lvs, power and ir (VDD 1.73% at the workload's power). It failed:

::

    setup/func/SS      -15.9 ps, u_aes/round_select[2] to u_aes/u_share2 bank; 39 of 34,826 endpoints
    output_setup/func  -62.4 ps, last flop of chain 15 to scan_out[15] against the seed pins' 410 ps
    hold/func/FF       -9.9 ps, u_ingress skid register to the ingress SRAM's wd_in; 20 endpoints
    slew/func/SS       421 pins over 120 ps, worst 221.5 ps at the reset synchronizers' outputs
    crossings          289 crossings with no entry

Fixes that followed: the tree of T4, crossing entries for the ring handshake
and both resets, a 100 ps func budget for the scan pins (the specification
gives them none), a 20% transition margin for repair after the tree and
after global routing, and a 1.08 um gap between the SRAMs of each corner pair.

6 T4: tree stops at the clock gates
===================================

T4 (``0b67182``, six threads) reused T3's placement. The builder now stops
at the clock gates, every gate drives at most 16 registers straight as
clones at their group's centre, clock buffers and gates are SLVT, and the
ungated registers are delayed at their root to match. At the clock-tree stage:

======================  ==========  ==========
Figure (SS)             T3          T4
======================  ==========  ==========
skew                    108.4 ps    88.3 ps
insertion delay         507.9 ps    360.2 ps
mean latency            445.3 ps    315.9 ps
clock slew              156.2 ps    158.0 ps
setup WNS               -2.3 ps     +8.1 ps
hold buffers (area)     2.82%       1.90%
cells                   111,765     104,536
cell area               16,507 um2  15,752 um2
======================  ==========  ==========

A review of this tree (rows C1 to C6 of the design review) found the causes
of what was left: gate groups spread over up to 103 um, shared enables at
up to 797 ps of transition, trunk nets of 113 um, and the ungated branch's
own 74.5 ps spread. Global routing then needed more than 70 extra iterations
and dropped the trunk rule on congested nets, since the rule and the M6/M7
range covered some 250 nets into the gates. T4 was stopped there. T5 takes
the fixes of the review, treats nets into the gates as leaf nets, and
starts again from the floorplan for the SRAM gap.

7 T5: groups by span, repaired enables, routed to GDS
=====================================================

T5 ran commit ``b68033d`` on eight threads from the floorplan, which now
stands the SRAMs of each corner pair 1.08 um apart, with the review's fixes
in the tree stage (gate groups of at most 16 registers within 20 um,
transition repair after the split, a buffer every 50 um, the ungated branch
balanced on the middle of its span) and nets into the clock gates counted
as leaf nets. The split made 2,157 gate copies.

Global routing ended with no overflow after 5 extra iterations, and detailed
routing took 53 minutes and ended with no violation:

::

    Total          6818304       1424908           20.90%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    Design area 26381 um^2 57% utilization.

The tree came out worse than T4's at the tree stage (skew 118.4 ps and
insertion delay 383.8 ps at placement parasitics), since the ICG copies
nearly doubled the builder's sinks and its balance across them is coarse.
Three probes on T5's placement, each taking back one of the tree changes,
kept the gated registers' spread at 90 to 97 ps, so the span split is the
cause. On the routed and extracted layout at SS the own check reads:

::

    slow   func  clk skew (ps)                           100.3     80.0  MISS
    slow   func  clk insertion delay (ps)                342.6    350.0  ok
    slow   func  clk clock slew (ps)                     156.7     60.0  MISS
    slow   func    worst at clkbuf_leaf_94_clk_trunk/A
    fast   func  clk skew (ps)                            85.4     80.0  MISS

The slew is on one trunk net that drives eleven last-level buffers, an SRAM
clock buffer and a gate copy over some 110 um. That net, and 50 others that
drive buffers and registers or gates together, counted as leaf nets in the
flow, so they took neither the trunk rule nor M6 and M7: the layer check
finds 51 nets above the leaves off M6 and M7 for 1,848 um in all. The
definition is corrected in the flow (not yet run) and in the check.

An earlier version of the clock check read the extraction without handing
it to the timer and reported 259 ps of insertion delay and 34 ps of slew.
Sign-off's 160 to 169 ps at one trunk buffer showed the fault, and the check
now reads a SPEF for its corner.

Sign-off on T5 (``signoff run signoff/aydin_gcm.toml --record`` at commit
``e061b3d``, which changed no flow input) passed lock, design, size, bench,
coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement,
macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
sdc, constrained, exceptions and goals. It left three checks open:

::

    setup/func/SS   -16.3 ps, u_aes/round_select[2] to u_aes/u_share2 bank; 73 of 36,983 endpoints
    port_skew/SS    seed port registers 52.6 ps after the mean (at most 45.5); 64 of 1,076
    slew/func/SS    141 pins over 120 ps, worst 201 ps at u_ring_reset/_06_/A
    figures: synth_cells=91820 cell_area_um2=16362 power_mw=111 ir_drop_pct=1.82

Compared with X3, routing is clean, hold is met (+1.1 ps at FF against
-9.9 ps), transitions over the limit fell from 421 pins to 141, and the
setup miss is unchanged on the same round-select paths. Not run on T5: an
ECO on the routed database, which is the next step for the setup miss.


8 T6: closure run from T5's reports
===================================

T6 runs commit ``1bf34fb`` on eight threads. Each change
answers a cause read from T5's routed and extracted layout.

Decomposing T5's worst setup path (-16.3 ps at SS) gave its parts:

::

    launch clock, ungated round_select register    302.9 ps
    capture clock, one-register gate copy           218.4 ps  (skew against the path 84.5 ps, 7.4 ps back by CRPR)
    round_select clock to output                     79.8 ps
    select buffer tree (an inverter, five buffers)  224.6 ps  to the first logic gate
    logic and wire into the share bank              412.8 ps

The clock tree of T5 broke down as follows at SS. Of 85 trunk nets, 4 were
over 60 ps, all on the builder's last trunk level (clknet_5_10, 12 loads
over 126 um, 157 ps) or on the ungated registers' tree (two nets of 15 and
18 loads over 140 to 190 um, 100 to 134 ps). The 341 last-level buffer nets
stayed under 39 ps and the 2,323 gate nets under 55 ps. The gates' clock
inputs arrived within 246 to 267 ps for 90% of them, and the late 1% sat
under the 157 ps net. A gate copy took 19.4 ps with one register and
32.8 ps with sixteen.

===========================================  ====================================================
Change                                       Expected effect
===========================================  ====================================================
a round-select copy beside each of the six   select tree from six levels to about two; setup
share banks (``select_register``)            at SS positive before repair
scan_mode buffered to each synchronizer,     the 201 and 184 ps pins at the synchronizers'
repeaters every 60 um                        inverters under 120 ps
last trunk level split to 40 ps or 12 loads  no trunk net over 60 ps; the late tail of gate
in the placement estimate                    arrivals pulled in, so less skew
gates sized by register count (ICGx2, x4,    gate delay spread from 14 ps to about 5 ps
x5p33DC)
trunk nets on M6 and M7 with the trunk rule  the layer check passes; lower trunk slew
(definition corrected after T5)
setup margin 30 ps, hold margin 12 ps        the routed database arrives with slack
ECO stage on the routed database             the last transition, setup and hold misses
shift clocks in phase, crossings timed       lockup links held to setup and hold in shift
===========================================  ====================================================

At the tree stage (placement parasitics, clock wires at M5's resistance)
T6 reads, against T5 at the same stage:

===============================  ===========  ===========
Figure                           T5           T6
===============================  ===========  ===========
skew at SS / FF (ps)             118.4 / n/a  57.8 / 45.4
insertion delay at SS (ps)       383.8        335.5
clock slew, worst (ps)           167.8        130.5
setup WNS at SS (ps)             +8.4         +31.1
hold WNS at FF (ps)              +1.0         +11.9
hold buffers, share of area      n/a          3.12%
SLVT share of cells              n/a          2.72%
===============================  ===========  ===========

Placement alone (ideal clocks) gave +89.1 ps of setup slack against T5's
+36.6 ps, and no round-select path is among the worst hundred. The split
touched 26 nets. Skew and insertion delay met their targets, but two kinds
of net still broke the clock slew limit. The ungated registers' own tree
(clknet_1_0_0_clk_trunk_regs, eight buffers over 128 by 108 um, 130.5 ps)
got worse, because the split copies below it moved to the centres of their
halves and lengthened it. The net from ``ring_clk``'s pin buffer to its
root runs 83 um and read 84 ps.

Global routing ended with no overflow after two rounds of extra iterations,
in which the router took the trunk rule off three clock nets
(``GRT-0273``). Its own figures, on global-route parasitics:

::

    slow   func  clk skew (ps)                            81.4     80.0  MISS
    slow   func  clk insertion delay (ps)                353.0    350.0  MISS
    slow   func  clk clock slew (ps)                     148.0     60.0  MISS
    slow   func  setup WNS (ps)                           37.7
    fast   func  hold WNS (ps)                            12.0

With setup met by 37.7 ps and no overflow, T6 went on to detailed routing,
while the tree was changed again for T7.

Detailed routing of T6 took 52 minutes on eight threads and ended with no
violation. The flow's own extraction of the routed layout, with both
corners loaded, read:

::

    worst slack max 23.5
    worst slack min 0.2
    [INFO RSZ-0034] Found 23 slew violations.

The ECO stage then ran as a session of its own on the routed database. It
repaired the 23 transitions with 22 buffers and one resize, and two hold
endpoints with two buffers, but its detailed route began the whole design
again (``Completing 80% with 3303486 violations``, 26 GB) and was stopped
after seven minutes so as not to hold back T7. T6 therefore has no final
database and no sign-off run. The repair now runs inside the routing
session (``flow/route_post.tcl``), where the router keeps its state and its
second pass routes only the touched nets, as the flow's antenna repair
after routing does.

9 T7: the ungated registers at the gates' level
===============================================

T7 runs commit ``ea790b0`` from T6's placement, with the tree and global
route stages on four threads. Two changes answer T6's tree stage.

The builder still gave the ungated registers a tree of its own. After it
is built, each of that tree's last buffers is now moved onto the output of
the nearest last-level buffer of the gates' tree, where it stands in for a
gate's delay, and the rest of that tree is removed with its dummy loads. A
buffer that drove registers and buffers together keeps its buffers, and its
registers get a buffer of their own at their centre (the first trial left
one such buffer 71 um from its register, at 72 ps). The delay buffers at
the old tree's root are gone. Each clock pin's net to its root gets a
repeater halfway when it is over 40 ps.

Three trials on T6's placement came first, each at the tree stage. Grouping
the ungated registers before the builder ran made it build a shallower
tree for the gates (16 last-level nets instead of 32): skew 87.4 ps and
insertion delay 360.7 ps. Clusters of 8 registers within 12 um for the
ungated tree gave it no extra level and nets of up to 21 buffers: skew
88.7 ps and 169.6 ps of slew. Both were dropped.

===============================  ===========  ===========
Figure at the tree stage         T6           T7
===============================  ===========  ===========
skew at SS / FF (ps)             57.8 / 45.4  44.6 / 35.6
insertion delay at SS (ps)       335.5        345.9
clock slew at SS / FF (ps)       130.5 / 128  56.1 / 50.7
ring_clk skew at SS (ps)         57.8         69.4
ring_clk clock slew at SS (ps)   83.9         44.8
setup WNS at SS (ps)             +31.1        +34.8
hold WNS at FF (ps)              +11.9        +11.8
hold buffers, share of area      3.12%        3.00%
===============================  ===========  ===========

Every clock target is met at the tree stage in T7.

Global routing took 2,981 s on four threads and ended with no overflow. At
global-route parasitics T7 read:

::

    slow   func  clk skew (ps)                            78.3     80.0  ok
    slow   func  clk insertion delay (ps)                373.7    350.0  MISS
    slow   func  clk clock slew (ps)                     159.1     60.0  MISS
    slow   func    worst at u_aes/u_share2/bank[2].entry[11].state[7]$_DFF_P_/CLK
    slow   func  setup WNS (ps)                           37.9
    fast   func  hold WNS (ps)                            12.0

In T5 the same figures fell by 13 ps (skew) and 26 ps (insertion delay) from
global route to the extracted layout. The clock slew at global route is on
a gate's leaf net, which read 56 ps at the tree stage. T7 went on to
detailed routing from commit ``a0b7672``, whose global-route inputs equal
``ea790b0``'s, so the global route was kept and its stage key written
again for the new key rule.


Detailed routing took 48 minutes of the routing stage and ended with no
violation. The repair inside the routing session then read the extracted
layout, with both corners loaded:

::

    route_post: routed
    worst slack max 21.5
    worst slack min -0.5
    [INFO RSZ-0034] Found 24 slew violations.
    [INFO RSZ-0038] Inserted 26 buffers in 24 nets.
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    [INFO FLW-0920] route_post: 29 cells new or changed

The router's second pass ran in the same session. It checked the whole
design again (about 35 minutes) but began from 1,767 markers instead of
34,159 and ended with none, so it kept the first pass's routes. After it:

::

    route_post: repaired
    worst slack max -48.9
    worst slack min 6.2
    u_ingress/u_buffer_high/rdata_q[11]$_DFF_P_/D  120.00  305.76 -185.76 (VIOLATED)

The routing step of the flow sets no cells aside, so the repair chose the
weak delay cell ``HB1xp67_ASAP7_75t_L`` as a repeater (``wire41980``,
262 ps of slew on a share bank's input). The repair now sets the flow's
cells aside first (commit after ``a0b7672``), which T7 did not run. T7's
final database was made instead from the layout saved before the repair
(``5_2_route_drt.odb``), by hand with the flow's fill and final steps, so
T7 carries no repair after routing.

Sign-off on T7 (``signoff run signoff/aydin_gcm.toml --record`` at
``a0b7672``, after ``make views VIEW_RUN=T7`` and ``make handoff``) ended
SIGNOFF FAIL with 25 checks passed:

::

    FAIL  drc          3 of 4 items passed, 1049 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances ...' at (221.72, 22.85) in aydin_gcm; stock blocks have none
    OPEN  electrical   7 of 13 items passed, 409 s
            fail slew/func/SS: 19 pins over; worst u_aes/u_share2/bank[2].entry[11].state[7]$_DFF_P_/CLK 0.1338 ns (at most 0.12)
    FAIL  slack        45 of 46 items passed, 418 s
            fail pending/*: nothing fails under the pending row aydin_gcm:slack: remove the row
    OPEN  clocks       14 of 16 items passed, 1364 s
            fail slew/func/TT: 104.14 ps (at most 60), u_aes/u_share2/bank[2].entry[11].state[7]$_DFF_P_/CLK; 2 of 16868 pins over
    ERROR faults       0 of 2 items passed, 3 s
            error key_shares_joined: the command fails without the fault: ERROR: File `.../build/final.v' not found
    figures: ... setup_slack_ns=0.027435 hold_slack_ns=0.003005 ... power_mw=116.92

Every setup and hold check passed, so the ``slack`` row of the pending list
was stale and is removed. The fault check failed because sign-off copies a
project of over 3 GB without its large built files unless a fault names
them. With ``needs`` added to the two entries, ``signoff run --only faults``
on T7's build passed 2 of 2 in 60 s. The port registers now lie within 14.6 ps of the
mean arrival (T5: 52.6 ps over the limit for the seed port), and the
transitions over 120 ps fell from 141 pins to 19 at SS. The own checks on
T7's final database:

=============================  =============  =============
Figure (extracted, SS / FF)    T5             T7
=============================  =============  =============
skew (ps)                      100.3 / 85.4   66.5 / 43.5
insertion delay (ps)           342.6 / 247.6  350.2 / 231.2
clock slew, worst pin (ps)     156.7 / 169.0  133.8 / 89.8
trunk wire off M6 and M7 (um)  1,848          170.4
leaf wire on M6 and M7 (um)    125            122.6
setup WNS at SS (ps)           -16.3          +27.4
hold WNS at FF (ps)            +1.1           +3.0
=============================  =============  =============

``runs/t7_clock_arrivals.txt`` (``make clock-histogram``) shows the registers'
arrivals at SS. Of 16,580 registers on ``clk``, 16,579 lie between 283.7
and 330 ps, and one arrives at 350.2 ps: the register whose clock pin sees
133.8 ps, which alone sets the insertion delay, the clock slew miss and the
worst transition. Its gate copy (``u_aes/byte_gate[43].u_gate/u_icg_clone_6``)
drives two registers, so the sizing by register count gave it an
``ICGx2``, but the two stand 19.7 by 19.4 um apart, the most that the group
rule allows, and the weak gate cannot drive that wire. The flow now gives
a gate of up to three registers more than 10 um apart the next size (on
T7's placement, 663 small gates keep ``ICGx2``); not yet run. Also passed:
scan flush (54 runs), four-state reset simulation (9), floorplan (52.11%),
scan chains, share separation (after the lockup latch correction), cells
(hold buffers 3.12%, SLVT 2.77%), pins, and the timing views against the
block's own timing (0.0 ps at SS and FF). Not run on T7: the release
faults, which need every check to pass first.

10 T8: from an empty build
==========================

T8 runs on eight threads from an empty build folder. Each change answers
a figure of T7:

===========================================  ====================================================
Change                                       Expected effect
===========================================  ====================================================
a gate of up to three registers more than    the one register at 133.8 ps of clock slew and
10 um apart takes ``ICGx4``                  350.2 ps of insertion delay under 60 and 350 ps
repairs before routing aim 10% under the     fewer of the clock gates' test-enable pins over
transition limit                             120 ps after extraction
the repair after routing sets the flow's     no weak delay cell as a repeater, so the repair
cells aside and keeps setup                  after routing can be kept
clock nets off their layers after the first  trunk wire off M6 and M7 and leaf wire on M6 and
pass routed again with guides on their own   M7 from 170.4 and 122.6 um towards none
layers only
===========================================  ====================================================

Placement (commit ``bdabc09``) read +88.7 ps of setup at SS, with 98,139
cells. The first tree stage then missed two targets:

::

    slow   func  clk skew (ps)                            70.5     80.0  ok
    slow   func  clk clock slew (ps)                      69.2     60.0  MISS
    slow   func    worst at u_mask_gen/generator[0].u_generator/u_gate_state/u_icg_clone_23/CLK

The skew came from two registers behind one gate copy
(``u_context/u_key1_ram/u_capture_gate/u_icg_clone_9``) that the builder
had hung on a net of the level above the leaves, next to three buffers, so
they were clocked at 270.5 ps while every other register came after
299 ps. ``ring_clk`` had one such gate too. The slew was on a last-level
buffer's net that drove eight gates over 37.7 um. The flow now moves a gate
found on a trunk net to the nearest leaf buffer, and splits a leaf net that
is over 50 ps at placement parasitics (``LEAF_SLEW_TARGET``) as it splits
the last trunk level (commit ``1763e80``). On the second tree stage the
split copies loaded the net above them, and one of those nets read 64.4 ps,
with its buffer at the corner of its loads. A buffer whose net took copies
and is over 40 ps now stands at the centre of its loads (commit
``24a100e``), which the same database read at 39.3 ps, with 43.8 ps on the
net above. The three tree stages, at placement parasitics:

===============================  ===========  ===========  ===========
Figure at the tree stage         first        second       third
===============================  ===========  ===========  ===========
skew at SS / FF (ps)             70.5 / 50.6  42.4 / 34.7  43.9 / 35.5
insertion delay at SS (ps)       341.0        341.5        344.3
clock slew at SS (ps)            69.2         64.4         49.9
ring_clk skew at SS (ps)         69.4         37.0         37.0
setup WNS at SS (ps)             +33.3        +33.9        +35.0
hold WNS at FF (ps)              +11.7        +11.7        +11.2
hold buffers, share of area      2.97%        2.91%        2.91%
===============================  ===========  ===========  ===========

The third tree stage meets every clock target, and T8 went on from it.


Global routing took 1,719 s and ended with no overflow. At global-route
parasitics T8 read:

::

    slow   func  clk skew (ps)                            51.6     80.0  ok
    slow   func  clk insertion delay (ps)                350.1    350.0  MISS
    slow   func  clk clock slew (ps)                      79.8     60.0  MISS
    slow   func    worst at clkbuf_5_6__f_clk_trunk_split_31/A
    slow   func  setup WNS (ps)                           36.6
    fast   func  hold WNS (ps)                            11.3

The slew is on one trunk net, ``clknet_4_3_0_clk_trunk``, whose four
buffers lie within 33.3 by 13.0 um. The global router found M6 full
between them and took the net south to y = 20 um and back, 209 um of
guides for a half perimeter of 46 um. No other trunk net runs past 2.0
times its half perimeter. Before detailed routing, a trunk net whose
guides run past three times its half perimeter now gets guides over its
own box on M6 and M7 instead (commit ``8df7a34``), which the detailed
router, with the real tracks, can follow. In T7 the insertion delay fell
by 23.5 ps from global route to the extracted layout. T8 went on to
detailed routing at ``8df7a34``.

Detailed routing took 1:43:10 with the repair inside the routing session
(peak memory 29.6 GB). The first pass ended with no violation. The repair
then read the extracted layout, with both corners loaded:

::

    route_post: routed
    worst slack max 8.2
    worst slack min 5.6
    [INFO RSZ-0034] Found 34 slew violations.
    [INFO RSZ-0038] Inserted 34 buffers in 33 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0920] route_post: 37 cells new or changed
    [INFO FLW-0921] route_post: 107 clock nets off their layers routed again

The second pass began from 3,035 markers and ended with none. After it:

::

    route_post: repaired
    worst slack max 11.9
    worst slack min 1.3
    u_aes/u_start_gate/u_icg_clone_5/SE   120.00  137.17  -17.17 (VIOLATED)
    [INFO FLW-0922] route_post: 81 clock nets off their layers after routing again

Three results of this stage miss what it aimed at. The 34 slew misses were
the clock gates' test-enable pins (up to 138.4 ps) and a few data pins.
The repair buffered their nets on the extraction, but the new nets were
timed on wire-load models until they were routed (EST-0027), and after
routing 23 test-enable pins were still over 120 ps, up to 137.2 ps, some on
gates that had not been over before. Rerouting the clock nets that had left
their layers, with guides on their own layers only, brought them from 107
to 81: the router still leaves its guides where the tracks of those layers
are taken near the pins. Hold fell from +5.6 to +1.3 ps in the flow's
extraction once those clock nets were routed again.

The filler step then stopped on an overlap:

::

    [WARNING DPL-0005] Overlap check failed (1).
     u_aes\/u_share1\/bank\[2\].entry\[7\].state\[4\]$_DFF_P_ (SDFHx1_ASAP7_75t_L) overlaps u_aes\/u_share1\/_09320_ (OR4x2_ASAP7_75t_R)
    [ERROR DPL-0033] detailed placement checks failed.

The repair had upsized ``_09320_`` from ``OR4x1_ASAP7_75t_L`` in place,
one site wider, but it locks every cell that was placed before it, resized
ones included, so the legalizer could not move it. A stage of its own
(``route_fix``, commit ``1fd6055``) was first written to legalize cells
that overlap after routing and route their nets again, before the fillers.
Its trial showed that the detailed router in a new session checks the whole design
again (2.4 million markers in its first iteration, against 3,035 in the
routing session). It reached 3.8 million markers at the end of that
iteration and then crashed:

::

    Error: checkConnectivity break, net seed_data[57]
    Segmentation fault

The stage now keeps the repaired layout only when its placement is legal,
and otherwise takes the layout saved before the repair (commit
``530370d``). T8 therefore carries no repair after routing, like T7. The
repair's locking itself is left as it is, since a change there would start
T8's routing stage again; it is an open item.

T8's routing stage had run at ``8df7a34``, whose routing inputs equal
those of ``530370d``. Its results (``5_2_route.odb`` and the layout before
the repair) were kept as the new stage's input, and the stage key that the Makefile computes for those
inputs was written by hand, so that ``make final`` went on from
``route_fix``.

``make final`` then streamed the layout from before the repair. Views came
from ``make views VIEW_RUN=T8`` and ``make handoff``, and ``make signoff``
ran sign-off (``--record``) and the own checks. Sign-off ended SIGNOFF FAIL
with 27 checks passed:

::

    FAIL  ir           1 of 2 items passed, 1028 s
            fail drop/VSS: 2.1131 % (at most 2), 14.8 mV at clkbuf_leaf_92_clk_trunk (116.316, 113.94)
    OPEN  drc          3 of 4 items passed, 1114 s
            fail rule/V1.S.2: 3 of 'Min. corner-to-corner spacing between two V1 instances ...' at (153.09, 122.41), (185.33, 67.33), (63.24, 13.67)
    OPEN  electrical   7 of 13 items passed, 492 s
            fail slew/func/SS: 35 pins over; worst u_aes/byte_gate[14].u_gate/u_icg_clone_1/SE 0.1384 ns (at most 0.12)
    PASS  slack        45 of 45 items passed, 505 s
    PASS  clocks       16 of 16 items passed, 1421 s
    SIGNOFF FAIL aydin_gcm (not signed off): 27 passed; failed: ir; open: drc, electrical

Every clock target is now met on the extracted layout, and setup and hold
pass in both modes at SS, TT and FF, with +6.1 ps of hold at FF against the
5 ps that the block keeps for flat timing at the top. The test-enable nets
are the cause of nearly every transition miss: one ``BUFx12f`` drives about
27 gates over 106 um of M2 to M4, and the extraction reads them 10 to 15%
above the estimate of every repair before routing. Static drop on ``VSS``
rose from 1.84% to 2.11%, at a last-level clock buffer near the die centre,
where the leaf and trunk splits of T8's tree added buffers. The figures on
the final database:

=============================  =============  =============  =============
Figure (extracted, SS / FF)    T5             T7             T8
=============================  =============  =============  =============
skew (ps)                      100.3 / 85.4   66.5 / 43.5    41.9 / 32.8
insertion delay (ps)           342.6 / 247.6  350.2 / 231.2  320.6 / 218.3
clock slew, worst pin (ps)     156.7 / 169.0  133.8 / 89.8   60.0 / 58.1
trunk wire off M6 and M7 (um)  1,848          170.4          172.8
leaf wire on M6 and M7 (um)    125            122.6          109.1
setup WNS at SS (ps)           -16.3          +27.4          +14.3
hold WNS at FF (ps)            +1.1           +3.0           +6.1
transitions over 120 ps, SS    141            19             35
static drop, VDD / VSS         1.82% / 1.54%  1.75% / 1.84%  1.79% / 2.11%
deck markers                   0              1              3
=============================  =============  =============  =============

``runs/t8_clock_arrivals.txt`` (``make clock-histogram``) shows the
registers' arrivals at SS. All 16,580 registers on ``clk`` lie between
278.7 and 320.6 ps, and 15,245 of them between 290 and 310 ps. The other own checks passed on T8's final database:
clock tree at SS and FF in both modes, cells (hold buffers 3.10% of cell
area, SLVT 2.78% of cells), scan chains (16 of 1,053 or 1,054 flops, 2
lockup latches), floorplan (52.11%), share separation on the final netlist
(19,178 registers, no fault), scan flush (54 runs), four-state reset
simulation (9 runs), timing views against the block's own timing (0.0 ps at
SS and FF) and pins. The clock layer check missed, as above.


``signoff run signoff/aydin_gcm.toml --release`` on T8 ended SIGNOFF FAIL,
27 checks passed; ``ir``, ``drc`` and ``electrical`` failed as above, and
``faults`` passed 4 of 6. ``clock_root_on_m3`` could not be judged, since
the clock layer check already fails on the clean copy. ``weak_clock_buffer``
failed: on T8's tree the buffer with the most loads is a 16-register
cluster buffer, which a ``BUFx2`` still drove at 57.4 ps, so the clock tree
check passed with the fault planted. The planted fault now turns the tree's
root buffer into the delay cell ``HB1xp67``; on T8's final database the
clock tree check then fails (insertion delay 354.1 ps at SS). A ``BUFx2``
at the root was tried first and added only 9.7 ps. The release run itself
used the earlier fault.

11 T9: drop, test-enable transitions and the repair after routing
=================================================================

T9 runs on eight threads from an empty build folder: synthesis to placement
at commit ``07efbdd``, the tree stage and global routing at ``cd54a13``, and
detailed routing, the routing-fix stage and the final stage at ``e6b6f56``;
each later commit leaves the inputs of the stages before it as they were.
Each change answers a figure of T8:

=============================================  ====================================================
Change                                         Expected effect
=============================================  ====================================================
a strap pair just inside each rail end beside  the drop at T8's worst spot (14.8 mV on ``VSS``, a
an SRAM where the nearest pair stood more      rail end 5.1 um past the last strap, west of the IV
than 2 um away (four ends, 3.75 to 5.12 um)    SRAM) and at the next three ends falls under 2%
the repair after global routing aims 35%       the test-enable pins, which read 83 to 95 ps there
under the transition limit instead of 20%      and 120 to 138 ps at sign-off, under 120 ps
the repair after routing leaves resized        its result is kept, so the last transition misses
cells free and routes every net on a changed   and hold are repaired on the extraction
cell again; its transition margin is 20
gates of 7 to 16 registers take ``ICGx5``      no V1.S.2 marker: each of T7's and T8's lay in an
instead of ``ICGx5p33DC``                      ``ICGx5p33DC``, beside one of its own off-grid cuts
=============================================  ====================================================

The first start of T9 (at ``07efbdd``) was stopped at global routing when
the markers were traced to that cell. Its tree stage equalled T8's third
(skew 43.9 ps, insertion delay 344.3 ps, clock slew 49.9 ps at SS). The
restart showed that the tree stage's key had left out the clock tree
settings, since the range of the configuration that it reads ended at the
first line beginning ``# Routing``; the ranges now end at whole header
lines (commit ``cd54a13``).

The ratio behind the second change was measured on T8's databases: for each
of the 35 pins over 120 ps at sign-off, the estimate at global route was 1.30
to 1.46 times less than sign-off's extraction, and the placement estimate of
the tree stage 1.13 to 1.83 times less. On the clock gates' test-enable nets
the extraction reads 1.75 times the estimated wire resistance (M2 to M4 and
their vias) and 1.16 times the capacitance. An earlier note that the
extraction read these nets 10 to 15% slower was wrong. On T8's global route,
2,130 nets (20,852 pins) stood over 78 ps, the new target.

Placement equalled T8's (+88.7 ps at SS, 98,139 cells). The tree stage with
``ICGx5`` met every target at placement parasitics: skew 47.5 ps at SS and
35.4 ps at FF, insertion delay 344.8 ps, clock slew 46.3 ps, ``ring_clk``
skew 27.3 ps, setup +37.0 ps at SS, hold +11.7 ps at FF, hold buffers 2.90%
of cell area.

Global routing ended with no overflow, but the stage took 4,521 s instead of
T8's 1,719 s: its repair at 35% under the limit buffered 2,107 nets (4,305
buffers, 1.9% more cell area) in 2,594 s, since each buffer is routed
globally again before the next net. At global-route parasitics one gate's
leaf net of three registers read 238.4 ps of clock slew, and with it 398.4
ps of insertion delay and 103.5 ps of skew at SS: the router had taken its
32 um half perimeter round for 222 um of guides, down to y = 19 um and back,
where T8 gave the same net 39 um. The strap pair added at the IV SRAM's west
rail end stands between its gate and one register, the likely cause. A leaf
net past three times its half perimeter and 100 um of guides now gets guides
over its own box on M2 to M5 (commit ``650c9de``), as a trunk net did since
T8; it caught that net alone, and detailed routing started again with it.

Detailed routing took 1:38:44 with the repair inside the routing session
(peak memory 23.5 GB at eight threads). The first pass ended with no
violation (33,728 markers at its first iteration). The repair then read the
extracted layout, with both corners loaded:

::

    route_post: routed
    worst slack max 24.3
    worst slack min 3.7
    [INFO RSZ-0034] Found 25 slew violations.
    [INFO RSZ-0038] Inserted 23 buffers in 24 nets.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-0920] route_post: 28 cells new or changed, 56 nets to route again
    [INFO FLW-0932] route_post: 134 clock nets off their layers routed again

No pin was over 120 ps before the repair; the 25 were over its aim of 96 ps.
The second pass began from 2,747 markers and ended with none, and after it
setup read +22.7 ps, hold +1.3 ps, no transition over 120 ps, and 114 clock
nets off their layers. The placement was legal, so the routing-fix stage
kept the repaired layout.

Sign-off on that layout (``signoff run signoff/aydin_gcm.toml --record``, in
the T9 build at ``918c973``, whose flow inputs equal ``e6b6f56``'s) ended
SIGNOFF FAIL with 25 checks passed. ``electrical`` and ``ir`` passed every
item and failed only because their pending rows had nothing left under them,
``slack`` passed 45 of 45 and ``clocks`` 16 of 16, and the deck found no
V1.S.2 marker. But ``routing`` passed 4 of 20 items (25,653 minimum-area
findings on M2, 12,376 corner-spacing findings on M2 to M7), ``lvs`` missed
21 shapes in the GDS, and the deck found 31,539 V1.M2.EN.2, 2,932 M3.S.6,
459 M2.S.6, 20 V1.S.3 and 2 M4.S.2 markers. Sign-off's note gave the cause:

::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The repair session extracts the layout before and after its second pass,
and the flow's routing step writes its database only after the hook, so the
repaired layout lost the router's patches. T7 and T8 never used a repaired
layout, and their layouts were saved before the first extraction. The flow
now saves the layout before each extraction and takes the repaired copy
from there (commit ``8cac4a1``); that has not yet run, and it changes the
routing stage's inputs.

T9u is T9's layout as first routed (``5_2_route_drt.odb``, saved before any
extraction, with the first pass's patches), taken by hand through the
flow's filler and final steps at ``918c973`` in a build folder of its own,
with views from ``make views VIEW_RUN=T9u``. It carries no repair after
routing, like T7 and T8. Its stage keys after routing are not written,
since no stage of the flow made it.

Sign-off on T9u (``signoff run signoff/aydin_gcm.toml --record`` at
``918c973``, after ``make views VIEW_RUN=T9u`` and ``make handoff`` in T9u's
own checkout) ended SIGNOFF FAIL with 27 checks passed, and every item of
every check passed except one in each of ``electrical``, ``drc`` and ``ir``:

::

    FAIL  electrical   13 of 14 items passed, 710 s
            fail pending/*: nothing fails under the pending row aydin_gcm:electrical: remove the row
    FAIL  drc          3 of 4 items passed, 1333 s
            fail pending/*: nothing fails under the pending row aydin_gcm:drc: remove the row
    FAIL  ir           2 of 3 items passed, 1342 s
            fail pending/*: nothing fails under the pending row aydin_gcm:ir: remove the row
    PASS  routing      5 of 5 items passed, 1461 s
    figures: ... cell_area_um2=16949 ... power_mw=110.82 ... setup_slack_ns=0.030121 hold_slack_ns=0.008042 ...

Those three rows are removed, and ``signoff run signoff/aydin_gcm.toml`` on
T9u at ``ffe3116`` (same layout and views, the new pending list) ended:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS aydin_gcm: 31 passed; not applicable: frozen, antenna, levels

T9u is not made by the flow from one commit, so this verdict is not a
release's. No transition is over 120 ps (worst 119.4 ps
at SS, on a data pin; the test-enable pins read 104.4 ps at TT and FF), the
static drop is 1.27% on ``VDD`` and 1.28% on ``VSS`` (8.99 mV, at an egress
SRAM), the deck finds no marker in its 105 windows, and setup and hold pass
in both modes at SS, TT and FF with +8.0 ps of hold at FF. runs/signoff.csv
now holds T9u's figures. The own checks on T9u's final database: clock tree
PASS at SS and FF in both modes, cells PASS (hold buffers 2.91%, SLVT
2.69%), scan chains, floorplan (52.11%), share separation (19,178
registers), scan flush (54 runs), four-state reset simulation (9 runs),
timing views against the block's own timing (0.0 ps at SS and FF) and pins
all PASS; the clock layer check MISSES. ``runs/t9u_clock_arrivals.txt``
shows the registers' arrivals at SS: all 16,580 on ``clk`` between 273.4 and
312.1 ps.

=============================  =============  =============  =============
Figure (extracted, SS / FF)    T7             T8             T9u
=============================  =============  =============  =============
skew (ps)                      66.5 / 43.5    41.9 / 32.8    38.6 / 28.5
insertion delay (ps)           350.2 / 231.2  320.6 / 218.3  312.1 / 210.4
clock slew, worst pin (ps)     133.8 / 89.8   60.0 / 58.1    48.5 / 38.8
trunk wire off M6 and M7 (um)  170.4          172.8          308.3
leaf wire off M2 to M5 (um)    122.6          109.1          51.0
setup WNS at SS (ps)           +27.4          +14.3          +30.1
hold WNS at FF (ps)            +3.0           +6.1           +8.0
transitions over 120 ps, SS    19             35             0
static drop, VDD / VSS         1.75% / 1.84%  1.79% / 2.11%  1.27% / 1.28%
deck markers                   1              3              0
power at TT (mW)               116.9          117.2          110.8
=============================  =============  =============  =============

The repaired T9 layout (before its patches were lost) read, in the flow's
own extraction, no transition over 120 ps and 114 clock nets off their
layers against T9u's first-routed 134 in the same count; its sign-off
figures other than the patch findings were: setup +28.5 ps at SS, hold
+4.9 ps at FF, 1.3% drop on each rail, 110.9 mW. With the patches kept
(commit ``8cac4a1``), that layout is the one that the next run makes.
