=============================
Aydin-GCM Integration Notes
=============================

1 Block
=======

``aydin_gcm`` is one hard block for ASAP7, placed twice in the gateway SoC,
once per switch half. It is delivered as a routed layout with its abstract,
timing views for the slow and fast corners with the grade's derates, its
netlist, parasitics, constraints by mode and the south-edge pin order. The
views are written by ``make views`` into ``build/views/`` from the final
database of a run. The small views of release 1.5 are committed in
``handoff/`` at ``f137ed8``, and the GDS, netlist and parasitics are named
there by their checksums.

Release 1.5 is the layout of run T18, and the figures in these notes are
T18's. Run T17 built the layout with ``make signoff`` on twelve threads
from a clean checkout of ``600fd18`` with an empty build folder. T18 then
ran ``make signoff`` on twelve threads at ``cef2b98`` in T17's build
folder, where the stages up to routing were kept by their input keys. The
route_fix stage ran again with its new last step (``flow/route_eco.tcl``),
which routed again the two signal nets that T17 had shorted to clock wires
and the one leaf clock net that kept 0.4 um of M6. The router ended with 0
violations, and no other net changed. T18's views were committed in
``handoff/`` at ``f137ed8``.

The release run, ``signoff run signoff/aydin_gcm.toml --release`` at
``f137ed8`` on T18's build folder, ends SIGNOFF PASS with 31 checks passed
(``frozen``, ``antenna`` and ``levels`` not applicable), and it catches
all six planted faults of the project's own checks.

Release 1.5 adds KEY_COMMAND (section 6.5 of the Aydin-GCM Interface
Specification) and mends the sequencer's slot order and STATUS at a core
reset (release notes, section 1). Its abstract and port budgets are those
of release 1.4, so a top that was laid out with release 1.4 keeps its
floorplan and pin connections. Release 1.4, whose views are at
``3e61715``, answers address 0x0009 with the error bit and carries both
defects.

Every figure below names its run, and those that rest on the SRAMs'
typical-only timing or on the specified SRAM power are estimates. T18's
abstract has the same sha256 as T16's and T17's (``08634bdb...``), and it
is byte for byte the file of every run since T5, so its outline, pins and
supply pins are theirs. They were measured on T18's abstract for these
notes. Inside the block the grid has four M5 strap pairs beside SRAMs that
T5 and T8 did not have (section 4.1).

2 Views
=======

The views delivered by ``make views`` are listed below.

==============================  ==============================================================
File                            Contents
==============================  ==============================================================
``aydin_gcm.gds``               layout, cells and SRAMs merged
``aydin_gcm.lef``               abstract: outline, signal pins on M5, M1 to M7 obstructed,
                                supply pins on M8 and M9
``aydin_gcm.v``                 final netlist, scan chains included
``aydin_gcm_ss.lib``            timing view at SS, 0.63 V, 100 C, with the slow corner's derates
``aydin_gcm_ff.lib``            timing view at FF with the fast corner's derates
``aydin_gcm.spef``              parasitics extracted from the final layout, for flat timing
``aydin_gcm_func.sdc``          functional constraints, the grade's rules written in
``aydin_gcm_shift.sdc``         shift constraints, the grade's rules written in
``south_pin_order.txt``         the south-edge pins from west to east
``manifest.txt``                commit, run and sha256 of every other file
==============================  ==============================================================

Each timing view is written by a tool run of its own, with only its corner
loaded, because with both corners loaded the fast view takes the slow
corner's clock to output and hides hold misses at the top. The views are
timed without the SDC's driving cells, since the top level adds its own
drivers, so every figure is timed with a sharp edge at the block's pins
and setup, hold and latency are given as scalars. The views include the
clock tree's latency, so the top level must not add the block's insertion
delay again.

OpenSTA's model writer sets the SDC's derates aside, so ``flow/views.tcl``
times every setup, hold, clock-tree latency and clock-to-output figure
again with the corner's derates and no clock uncertainty, and writes it
over the writer's figure. The SS view's outputs carry the latest arrival
with the late derate (+4% aging on the 5% OCV), which serves setup at the
top. The FF view's outputs carry the earliest arrival with the early
derate (-4% aging), which serves hold. Each output table is timed at every
load of its index, from 1.44 to 92.16 fF. The output transitions stay as
the writer gives them, since the grade's derates apply to delays and not
to transitions, as in sign-off.

The latency arcs give, for each edge of each clock, the earliest arrival
at the block's register clock pins (SRAMs included) with the early derate
and the latest with the late one. A top-level clock tree balances to them.
The arcs of T18's views are given below, for the rising and falling edge.
The project's clock check (section 5.1) times the same tree behind the
SDC's driving cell on the clock pin, so its insertion delay is larger by
that cell's delay and the effect of its slower edge.

==============================  ====================  ====================
Arc (T18)                       SS                    FF
==============================  ====================  ====================
``clk``, earliest               197.9 / 219.2 ps      135.6 / 139.5 ps
``clk``, latest                 295.6 / 320.9 ps      202.9 / 209.6 ps
``ring_clk``, earliest          132.5 / 148.4 ps      90.0 / 92.0 ps
``ring_clk``, latest            189.1 / 204.9 ps      129.2 / 132.5 ps
==============================  ====================  ====================

The project's model check compares T18's committed views with OpenSTA's
timing of T18's final database at their corners: setup and hold of
sampled inputs, clock to output of sampled outputs at every load of their
tables, and the eight latency arcs. On T18 it compares 532 figures on 64
ports at SS and 540 figures on 66 ports at FF, and the largest difference
is 0.1 ps at both against an allowance of 2.0 ps. Its pin check finds the
same 759 signal pins and 2 supply pins in T18's abstract, GDS, netlist and
both timing views, with the 587 south pins in the order of
``south_pin_order.txt``.

The two SDCs count each port budget from one named register, the one
nearest the mean clock arrival at SS in the final layout, so they read in
OpenSTA without the sign-off command that chose it.

The SRAMs have a typical-only Liberty view. Their timing carries a 10%
derate at both corners, and every figure that rests on it is an estimate.

3 Placement
===========

3.1 Outline and Orientation
---------------------------

The outline is 283.500 by 177.120 um (T18, as in every run since T5),
with the long edge to the south. The abstract obstructs M1 to M7 over the
whole outline, so the top routes no signal across the block. It reaches
the signal pins at the south and north edges, and the supply pins on M8
and M9 (section 4.1), whose straps it must keep clear of.

The neighbour that drives the ingress port and reads the egress port abuts
the south edge, so every instance is placed with its south edge toward its
neighbour. Two orientations keep the pins there: R0, as the block is
built, and MY, mirrored about the vertical axis. R180, MX and the rotations
put the south pins on another edge, away from the neighbour, and are not
used. Two instances can both be placed in R0, or one in R0 and one in MY,
for example so that the two are mirror images about the line between
them. A mirrored instance has not been built or checked at a top
level.

3.2 South Edge and Abutment
---------------------------

On T18's abstract the south pins are on M5, each 0.024 um wide and
0.240 um deep from the edge, at a pitch of 0.288 um (six M5 tracks). In R0
they run in the order of ``south_pin_order.txt``: ingress, key load and
egress from west to east, each bus from bit 0 upward. The spans of T18
are given below, measured from the instance's west edge.

==========  ====  ====================  ====================
Interface   Pins  R0 (um)               MY (um)
==========  ====  ====================  ====================
ingress     159   57.360 to 102.888     180.612 to 226.140
key load    266   103.152 to 179.496    104.004 to 180.348
egress      162   179.760 to 226.152    57.348 to 103.740
==========  ====  ====================  ====================

The neighbour abuts the south edge with no gap, and its pins meet the
block's pins face to face on M5, so its pin order and positions must be
the block's. With the M5 tracks that ORFS makes for ASAP7 (offset 0.012 um
and pitch 0.048 um from the die origin), the pins' centres lie on tracks
when an R0 instance's west edge lies on a multiple of 0.048 um.

3.3 Mirrored Instance
---------------------

MY keeps every pin on its edge and mirrors its position, x' = 283.500 - x.
The south pins then run egress, key load and ingress from west to east, and
every bus runs from its highest bit downward (``m_axis_tready`` first,
``s_axis_tdata[0]`` last), which is ``south_pin_order.txt`` read backwards.
A neighbour built for the R0 order cannot serve a mirrored instance by
abutment, since its wires would have to cross where no routing channel is
left. The neighbour of a mirrored instance is therefore mirrored as well,
or built with the reversed order. The north pins are mirrored in the same
way, which moves the ring pins to the west end and the seed and scan pins
to the east end.

The width of 283.500 um is not a whole number of M5 pitches, so a mirrored
instance's pin centres lie 0.012 um away from where an unmirrored one's
would. A mirrored instance is placed with its west edge at 0.012 um plus a
multiple of 0.048 um, so that its pins meet the top's M5 tracks. Section
4.1 gives what MY does to the supply pins.

4 Power
=======

4.1 Supply Pins and Grid
------------------------

Signals use M1 to M7 inside the block. M8 and M9 carry only the block's
power mesh (``VDD`` and ``VSS``), whose straps are the block's supply pins
and run from edge to edge. The straps are 1.600 um wide at a pitch of
21.600 um, with the ``VSS`` strap of each pair 3.200 um before its ``VDD``
strap. The positions of T18 are given below, from the instance's west and
south edges.

=====  ==========  =====  ==================================  ==================================
Layer  Direction   Pairs  VSS strap starts (um)               VDD strap starts (um)
=====  ==========  =====  ==================================  ==================================
M9     vertical    13     x = 7.52 + 21.6 k, k = 0 to 12      x = 10.72 + 21.6 k, k = 0 to 12
M8     horizontal  8      y = 7.52 + 21.6 k, k = 0 to 7       y = 10.72 + 21.6 k, k = 0 to 7
=====  ==========  =====  ==================================  ==================================

The top joins the block with M8 and M9 straps of its own drawn over these
pins, on the same positions and nets. In an MY instance the M8 straps keep
their positions, but the M9 straps move to x = 11.98 + 21.6 k for ``VDD``
and x = 15.18 + 21.6 k for ``VSS``, so that ``VDD`` comes first in each
pair. One uniform M9 pattern cannot meet an R0 and an MY instance at once,
so the top draws its M9 over a mirrored instance in the mirrored pattern,
or joins that instance on M8 alone and keeps its M9 off it.

Below the mesh, rails that end beside an SRAM are fed from one side only.
T8's worst drop lay at such a rail end, 5.1 um past the last strap west of
the IV SRAM. The grid therefore has, from T10 on, an M5 strap pair just
inside four such rail ends, east of the ``h0`` hash-subkey SRAM and west
of the IV SRAM and of both key SRAMs. These pairs run the full height of
the core, also below the SRAMs, where they are not needed (section 9).
They lie under the abstract's obstruction, so the top sees no change.

4.2 IR Drop and Its Share
-------------------------

Sign-off reads the block's static IR drop with the supply ideal at the 39
M9 pin shapes of each net, and with each instance at its power from the
sign-off power run of section 4.3, which includes the SRAM powers of the
specification (3.5 mW for each 256x128 and 2 mW for each 256x64 SRAM, an
estimate). The locked limit is 2% per rail. T18 gives the figures below.

=====  ============  =======  ===============================================================
Rail   Drop (T18)    Limit    Worst point
=====  ============  =======  ===============================================================
VDD    1.62%         2%       ``u_mask_gen/generator[5].u_generator/a_q[3]`` (230.9, 87.2)
VSS    1.33%         2%       ``u_mask_gen/generator[4].u_generator/a_q[49]`` (278.4, 101.0)
=====  ============  =======  ===============================================================

The report gives these as 11.35 mV and 9.31 mV, against a supply of 0.7 V.
Both rails are within the limit. Both worst points are flops of the mask
generator, and both figures rest on the specified SRAM power, so they are
estimates.

In a hierarchy the IR-drop limit is shared out between the levels, since
the top's drop from the supply to the block's pins adds to the block's own.
The block's locked limit gives the block the whole 2%, so no share for the
top is set yet. If the 2% holds from the supply to the cells, the top's
share from the supply to the M8 and M9 pins is 2% of 0.7 V (14.0 mV) less
the block's own drop. On T18 that leaves 2.65 mV (0.38%) on ``VDD`` and
4.69 mV (0.67%) on ``VSS``. These rest on the estimated SRAM power, and no
drop has been measured at a top. The split is an open item (section 9). A
smaller share for the block needs a new block grid and a new sign-off run.

4.3 Power on the Workload
-------------------------

Sign-off's power on T18 is taken on the bench's sustained 1 KB workload
(``test=workload``, 41,722.7 ns with ``clk`` at 909 ps and ``ring_clk`` at
5 ns), in func at TT, with the activity of every pin annotated. The figures
are given below.

===========================================  ==========
Part (T18, TT, workload)                     Power
===========================================  ==========
clock tree                                   18.5 mW
sequential cells                             14.7 mW
combinational cells                          24.5 mW
SRAMs, from their Liberty                    27.8 mW
SRAMs, as specified (added by sign-off)      25.5 mW
total                                        111.0 mW
leakage, included above                      1.4 mW
===========================================  ==========

The total counts the SRAMs twice, once from their Liberty (about 3.09 mW
each) and once at the specified 25.5 mW for the nine, so it is the upper
figure and 85.5 mW is the lower. The activity comes from a simulation
without cell delays, so glitch power is left out. The SRAM figures and
the totals that include them are estimates. The workload takes 4,631 nJ
on T18, also an estimate. Two instances at this
activity take twice the figure.

5 Clocks and Resets
===================

5.1 Clocks
----------

The block has the two clocks below. They are asynchronous to each other in
func, and both run at 10 ns in shift mode.

==============  ==========  ============  ==========================  ===================
Clock           func        shift         Pin (R0, T18, west edge)    Registers
==============  ==========  ============  ==========================  ===================
``clk``         909 ps      10 ns         141.744 um, north           all but the ring
``ring_clk``    5.0 ns      10 ns         259.488 um, north           ring node
==============  ==========  ============  ==========================  ===================

Each clock pin drives one strong buffer beside the pin. The port budgets
count from the mean clock arrival at the block's registers, so a neighbour
that meets the budgets at the pin needs no knowledge of the tree. The
clock arrivals of T18 are given below. Sign-off's figure is the mean
arrival at the registers that the budgets count from, taken between the
early and the late arrival, so it lies below the late arrivals of the
project's own clock check. The insertion delay and skew are that check's,
on the extracted layout.

=============================  ==========  ==========  ==========
Figure (T18, func)             SS          TT          FF
=============================  ==========  ==========  ==========
``clk`` mean arrival           272.9 ps    213.6 ps    182.4 ps
``clk`` insertion delay        313.0 ps                210.7 ps
``clk`` skew                   63.1 ps                 43.2 ps
``ring_clk`` mean arrival      178.7 ps    138.8 ps    117.7 ps
``ring_clk`` insertion delay   206.6 ps                137.0 ps
``ring_clk`` skew              33.6 ps                 23.3 ps
=============================  ==========  ==========  ==========

At SS the 16,583 ``clk`` registers of T18 are clocked from 249.9 to
313.0 ps, and the 288 ``ring_clk`` registers from 173.0 to 206.6 ps
(``runs/t18_clock_arrivals.txt``). Every clock target is met on T18. The
project's clock check reads a clock slew of at most 44.4 ps at SS and
36.4 ps at FF on every pin of the tree, in both modes, and sign-off reads
at most 34.3 ps at TT. The project's clock layer check finds every clock
net of T18 above the last buffer level on M6 and M7, and every leaf net on
M2 to M5, apart from pin access.

5.2 Resets and Release
----------------------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, with their
pins at 141.456 um and 259.200 um on the north edge (R0, T18). Each is
asserted at once into the port handshake flops and released through
two-flop synchronizers in its own domain, so the top needs no timing for
the release. Each reset must be held low for at least 16 ``clk`` cycles
and at least 4 ``ring_clk`` cycles with both clocks running, which is
20 ns at the nominal clocks. The two resets may be asserted and released in any order,
alone or together, and both must be asserted at power-up. The effect of
each is given in section 8 of the Aydin-GCM Interface Specification.

After ``rst_n`` rises, the ingress, key-load and seed ports are ready
within 8 ``clk`` cycles, and the seed port asks for eight words. The masks
are ready from the 20th ``clk`` edge after the edge that accepts the eighth
word, and no packet is processed before then, so the chip's entropy source
must answer after every core reset. After ``ring_rst_n`` rises,
``ring_in_ready`` rises at the third rising edge of ``ring_clk``. A ring reset drops
the frames that the node holds, so the ring's other nodes and its master
must be reset with it.

The project's four-state reset simulation of T18's final netlist found
each of the nine outputs that it checks known for 400 ``clk`` cycles after
release (9 passed, 0 failed). These are ``s_axis_tready``,
``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``, ``m_axis_tkeep``,
``key_ready``, ``seed_ready``, ``ring_in_ready`` and ``ring_out_valid``.
The ``scan_out`` pins are not checked in a netlist and were unknown at the
end of that simulation.

Inside the block the constraints hold each reset pin within 450 ps of its
synchronizer, counted from the edge at the pin, so that an assertion clears
the port flops within a core cycle. In shift mode the resets have no
effect, and both must be applied after shift before func.

6 Scan
======

6.1 Chains and Shift
--------------------

Shift mode is ``scan_mode`` and ``scan_enable`` high, with both clocks at
100 MHz. Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and shifts one
flop at every rising clock edge. Every clock gate passes the clock, and
both resets are held inactive. The chains of T18 (``scan_chains.txt`` of
the run) are given below.

==========  ======  =====================  ==========================================
Chains      Flops   ``scan_out``           Lockup latches
==========  ======  =====================  ==========================================
0 to 6      1,054   as shifted in          none
7 to 9      1,053   inverted               none
10          1,053   inverted               2, around the ring node's flops
11 to 15    1,053   inverted               none
==========  ======  =====================  ==========================================

The 16 chains of T18 hold 16,855 flops, and the project's scan check on
T18's final database found them with their 2 lockup latches. Chain 10
passes from ``clk`` into the 281 ``ring_clk`` flops of the ring node at its
positions 1 to 281, through a lockup latch on ``clk``
(``scan_lockup_10_1``), and back through one on ``ring_clk``
(``scan_lockup_10_282``). The 14 flops outside the chains are
the eight flops of the two reset synchronizers and the six port handshake
flops with asynchronous clear, for which the kit has no scan flop.

In shift the constraints give every data and scan port 2.0 ns of input and
output delay against its clock. Sign-off on T18 gives +299.2 ps of setup
slack at SS and +10.2 ps of hold slack at FF in shift (an estimate, since
the path ends at an SRAM, section 8), and 7.28 ns of slack from the last
flop to ``scan_out`` at SS. The project's scan flush simulation on T18's
final netlist passed every chain in length, order and inversion, with
``ring_clk`` at 0, 2 and -2 ns from ``clk`` (54 passed, 0 failed). Capture
is not a specified mode. The data ports carry no transfers in shift, and
the SRAM contents are undefined afterwards.

6.2 clk and ring_clk Phase in Shift Mode
----------------------------------------

The tester drives ``clk`` and ``ring_clk`` from one source, in phase, at
100 MHz, both rising at 0 ns. The shift constraints time the two clocks as
synchronous, so every path between them is checked for setup and hold,
the chain links through the two lockup latches included. Each lockup latch
is transparent while its launching clock is low, so the bit it passes
changes half a period after the launching edge, and the capturing flop on
the other clock has about 5 ns of hold margin whatever the two trees'
latencies. The one exception is hold across the clocks into the D pins of
scan flops, which are not captured while ``scan_enable`` is high. On T18
the scan flush simulation also passed with ``ring_clk`` 2 ns before and
after ``clk``, but only the in-phase clocks are timed.

7 Port Timing
=============

The budgets of the interface are given in the table below, in ``clk`` for
the core ports and in ``ring_clk`` for the ring ports. Every output is
driven straight from a register, and every input is registered before any
logic.

==================  ========  ========  ==========  ==========
Interface           Input     Output    Clock       Edge
==================  ========  ========  ==========  ==========
ingress             360 ps    360 ps    clk         south
egress              360 ps    360 ps    clk         south
key load            455 ps    455 ps    clk         south
seed                410 ps    410 ps    clk         north
ring                2.0 ns    2.0 ns    ring_clk    north
scan, in func       100 ps    100 ps    clk         north
every port, shift   2.0 ns    2.0 ns    its clock   both
==================  ========  ========  ==========  ==========

The interface gives the scan pins no budget in func, since the top drives
and reads them only in shift. The constraints keep 100 ps each way there so
that their paths stay timed. The budgets are met with a
``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each output, so a top
that drives a pin through a weaker cell or loads it more takes the
difference from its own share.

The block's own constraints take the mean clock arrival from the sign-off
tool (``at_mean_arrival``). The hand-off SDCs name instead, with a
``-clock`` and ``-reference_pin`` pair, the register that it chose on T18
(section 2), so a top-level flow reads them without that tool. Port
registers are to be clocked within 30 ps of the mean. Sign-off's port check
allows 45.45 ps, and on T18 every one of the 1,341 ``clk`` port registers
lies within 20.1 ps of the mean at SS, 16.6 ps at TT and 14.7 ps at FF.

8 Timing Margins
================

The block is timed with 30 ps of setup and 10 ps of hold uncertainty, 5%
OCV, the grade's aging derates (+4% late at SS, -4% early at FF) and the
10% derate on the SRAMs' typical view. The worst slacks of T18 under these
are given below, from sign-off on extracted parasitics.

=======================  ==========  ==========  ==========
Check (T18)              SS          TT          FF
=======================  ==========  ==========  ==========
setup, func              +31.6 ps    +165.2 ps   +207.4 ps
hold, func               +36.9 ps    +20.4 ps    +10.2 ps
output hold, func        +82.2 ps    +53.8 ps    +34.5 ps
removal, func            +48.7 ps    +27.8 ps    +14.4 ps
setup, shift             +299.2 ps   +348.7 ps   +373.4 ps
hold, shift              +36.9 ps    +20.4 ps    +10.2 ps
=======================  ==========  ==========  ==========

The worst setup path at SS in func runs from the second stage of the core reset
synchronizer (``u_core_reset/core_stage2_n``) to the enable of a clock
gate at the block cipher's start (``u_aes/u_start_gate/u_icg_clone_7``).
The worst hold path at FF runs from the sequencer's egress write-data
register ``u_sequencer/eg_wr_data[8]`` to the write-data pin of the low
egress buffer SRAM (``u_egress/u_buffer_low/u_macro``), whose timing is
typical only, so this figure is an estimate. At SS and TT the worst hold
path runs from bit 0 to the scan input of bit 9 of the low ingress
buffer's read-data register (``u_ingress/u_buffer_low/rdata_q``). The
worst hold paths are the same in both modes.

Flat timing at a top level is expected to read hold inside a block 4 to
6 ps worse than the block timed alone, so the block aims at +5 ps of hold
slack at FF. T18 keeps +10.2 ps at FF in both modes (an estimate). A flat
run at the top therefore keeps at least 4.2 ps of hold inside the block
(10.2 ps less 6 ps) if the loss stays within 6 ps, and 6.2 ps if it is
4 ps. The block keeps +31.6 ps of setup at SS on T18.

9 Open Items
============

The items below are open at T18, release 1.5. None stands in the block's
pending list, and each is open for integration. On T18, setup and hold are
met in both modes at SS, TT and FF, every clock target is met, and the
``clk`` port registers lie within 20.1 ps of the mean clock arrival. No
data pin is over 120 ps (the worst is 104.3 ps at SS, on the test-enable
pin of a clock gate in the block cipher, ``u_aes/u_done_gate/u_icg``), the
static drop is 1.62% on ``VDD`` and 1.33% on ``VSS`` (estimates), and the
DRC deck finds no marker beyond the rules that stock blocks also break, in
the 105 of the die's 522 windows that it ran on. T18 mends the two faults
of T17's layout. Sign-off's routing and LVS checks find no short on T18,
and every leaf clock net routes on M2 to M5 apart from pin access (section
5.1).

====  ==========================================  ============================================================
Item  Open at T18                                 Figure and effect at the top
====  ==========================================  ============================================================
1     mutants                                     sign-off catches 28 of its 30 mutants on T18, and the two
                                                  survivors (2 and 24) reach no port. Survivor 2, a Trivium
                                                  term of mask generator 4 stuck at 0, changes only mask
                                                  values and is caught by the mask generator's unit bench.
                                                  Survivor 24, the ring reset's first port stage left
                                                  unreset, is hidden by the ring node's internal reset for
                                                  every reset that spans a ring clock edge.
2     IR-drop share between the levels            no share for the top is set, and none is measured at a
                                                  top. T18 leaves 2.65 mV (0.38%) on ``VDD`` and 4.69 mV
                                                  (0.67%) on ``VSS`` (section 4.2, estimates).
3     mirrored instance                           not built or checked at a top level (sections 3.3 and 4.1).
4     strap pairs at the SRAMs' rail ends         the four M5 pairs run the full core height, also below the
                                                  SRAMs (section 4.1). They lie under the abstract's
                                                  obstruction.
5     cause of T17's shorts                       not proved. The likely cause is the restore of the 2,677
                                                  clock wires after the repair's router pass, which can lay a
                                                  clock wire over a signal that the pass routed where it saw
                                                  none. The route_fix stage's last step now finds and routes
                                                  again any signal net over a clock wire. On T18 it routed
                                                  the two nets again. The abstract is unchanged.
====  ==========================================  ============================================================
