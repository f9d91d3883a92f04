==========================
Aydin-GCM Release Notes
==========================

1 Release 1.5
=============

Release 1.5 of ``aydin_gcm`` adds KEY_COMMAND, which withdraws the key of
one flow and erases both shares of its key and subkey words (interface
section 6.5), and mends two defects of release 1.4's RTL. It is the layout
of run T18. Run T17 built every stage with ``make signoff`` on twelve
threads from a clean checkout of ``600fd18`` with an empty build folder,
and left two shorts between clock and signal nets and 0.4 um of M6 on one
leaf clock net. Run T18, ``make signoff`` on twelve threads at ``cef2b98``
in T17's build folder, kept the stages up to routing by their input keys
and ran the route_fix stage with its new last step, which routed those
three nets again with no violation and no other net changed (run record,
sections 22 to 24). The revocation was first planned as an ECO on release
1.4's routed layout, which never routed clean (run record, section 21), so
release 1.5 is laid out by the full flow from its own sources, with the
outline, pins, grid and flow of release 1.4.

The mends are described below. Both defects were found after release
1.4, whose RTL and views carry them.

====  ==========================================  ============================================================
Item  Defect of release 1.4                       Mend in release 1.5
====  ==========================================  ============================================================
1     a packet behind a short packet (status      A short packet's commit waits until job issue and text
      100, 010 or 011) could take another         prefetch have passed its slot, so no slot is freed before
      packet's keystream. Where a key load's      every unit has passed it. The sequencer bench's slot case
      subkey job met the short packet's slot      and the bench's ``slot_order`` test fail on release 1.4's
      fill, the next two packets were issued in   sequencer.
      the opposite order to their text
      prefetch. Encryption left wrong text with
      a tag over it and status 000.
2     a STATUS read caught by a core reset could  STATUS bit 2 comes from a flop that only the core's
      answer bit 2 from after the port reset      internal reset sets, so every status bit is sampled at one
      with bits 0 and 3 from before it (0x0D      instant. The bench's ``status_reset`` test fails on release
      without the error bit).                     1.4's RTL.
====  ==========================================  ============================================================

``make signoff`` wrote T18's views, which were committed in ``handoff/``
at ``f137ed8``. The release run, ``signoff run signoff/aydin_gcm.toml
--release`` at ``f137ed8``, ends SIGNOFF PASS with 31 checks passed,
``faults`` with its six planted faults included. The model check holds
T18's views within 0.1 ps of the block's own timing at SS (532 figures on
64 ports) and FF (540 on 66). The exit criteria stand as below.

====  ==========================================  =================================================  ======
Item  Exit criterion                              Release 1.5 (T18)                                  Met
====  ==========================================  =================================================  ======
1     sign-off at SS and FF with the derates      setup +31.6 ps at SS, hold +10.2 ps at FF, no      yes
      and transition limits                       transition over 120 ps, drop 1.62% (estimate),
                                                  no short, no DRC marker
2     clock nets above the leaves on M6 and M7    every net, and every leaf net on M2 to M5, apart   yes
                                                  from pin access
3     sustained workload within 5% of 40 cycles   40.47 cycles a block                               yes
4     views from a run that meets 1 to 3          T18's views at ``f137ed8``, model check within     yes
                                                  0.1 ps at SS and FF
====  ==========================================  =================================================  ======

The items below stay open.

====  ==========================================  ============================================================
Item  Open                                        Figure and cause
====  ==========================================  ============================================================
1     cause of T17's shorts                       likely the restore of the clock wires after the repair's
                                                  router pass, which encoded 2,677 clock wires over signal
                                                  nets that the pass had routed where it saw none (not
                                                  proved). The route_fix stage's last step now finds and
                                                  routes such nets again.
2     mutants                                     two survivors of sign-off's draw reach no port, as in
                                                  release 1.4.
3     strap pairs at the SRAMs' rail ends         they run the full core height, also where no SRAM is.
4     integration                                 no IR-drop share for the top, and no mirrored instance
                                                  built or checked at a top level.
====  ==========================================  ============================================================

2 Release 1.4
=============

Release 1.4 of ``aydin_gcm`` is the layout of run T16, the layout of
release 1.3, with its timing views written again. The views' clock-tree
latency arcs and every point of their output tables are now timed with the
corner's derates (run record, section 20). ``make views VIEW_RUN=T16`` at
``853c08d`` wrote the views on T16's final database, and they were
committed at ``4a12bf7``. The abstract, constraints, pin order, GDS and
netlist are release 1.3's. The release run, ``signoff run
signoff/aydin_gcm.toml --release`` at ``4a12bf7``, ends SIGNOFF PASS with
30 checks passed, ``faults`` with its six planted faults included, and
every figure equal to release 1.3's. The integration notes give T16's
figures. Release 1.4's RTL has the two defects that release 1.5 mends
(section 1).

The exit criteria stand as below.

====  ==========================================  =================================================  ======
Item  Exit criterion                              Release 1.4 (T16)                                  Met
====  ==========================================  =================================================  ======
1     sign-off at SS and FF with the derates      setup +40.1 ps at SS, hold +8.1 ps at FF, no       yes
      and transition limits                       transition over 120 ps, drop 1.28% (estimate),
                                                  no DRC marker
2     clock nets above the leaves on M6 and M7    every net, and every leaf net on M2 to M5, apart   yes
                                                  from pin access
3     sustained workload within 5% of 40 cycles   40.47 cycles a block                               yes
4     views from a run that meets 1 to 3          T16's views at ``4a12bf7``, model check within     yes
                                                  0.1 ps at SS and FF (556 figures on 67 ports)
====  ==========================================  =================================================  ======

The items below stay open.

====  ==========================================  ============================================================
Item  Open                                        Figure and cause
====  ==========================================  ============================================================
1     mutants                                     two survivors of sign-off's draw reach no port. The mask
                                                  generator's is caught by its unit bench, and the ring
                                                  reset's first port stage is hidden by the node's internal
                                                  reset for every reset that spans a ring clock edge.
2     strap pairs at the SRAMs' rail ends         they run the full core height, also where no SRAM is.
3     integration                                 no IR-drop share for the top, and no mirrored instance
                                                  built or checked at a top level.
====  ==========================================  ============================================================

3 Release 1.3
=============

Release 1.3 of ``aydin_gcm`` is the layout of run T16. The run started
from a clean checkout of commit ``d1b5648`` with an empty build folder and
built every stage with ``make signoff`` on eight threads. ``make views
VIEW_RUN=T16`` wrote the views, which were committed at ``0df9738``. The
release run, ``signoff run signoff/aydin_gcm.toml --release`` at
``0df9738``, ends SIGNOFF PASS with 30 checks passed. T16 is the
first final layout on which the clock layer check passes: every clock net
above the last buffer level routes on M6 and M7, and every leaf net on M2
to M5, apart from pin access. Setup is +40.1 ps at SS and hold +8.1 ps at
FF, skew 45.9 and 33.2 ps and insertion delay 314.0 and 210.8 ps at SS and
FF, static drop 1.27% and 1.28% (estimate), and no DRC marker. The
committed views match the block's own timing within 0.0 ps at SS and FF.
The integration notes still quote T10's figures, and the open items of
release 1.2 other than the clock layers and the planted faults stand.

4 Release 1.2
=============

Release 1.2 of ``aydin_gcm`` is the layout of run T11. The run started
from a clean checkout of commit ``4decf61`` with an empty build folder and
built every stage with ``make signoff`` on eight threads. ``make views
VIEW_RUN=T11`` wrote the views, which were committed at ``ad27bc9``. The
flow is release 1.1's, and T11 gave T10's layout again, with the same
netlist, tree, routing and recorded sign-off figures and a GDS equal to
T10's. The release run, ``signoff run signoff/aydin_gcm.toml --release`` at
``ad27bc9``, ends SIGNOFF FAIL with 30 checks passed and ``faults`` failed,
so the release is not signed off. Five of the six planted faults are
caught, the clock tree check's among them since its walk was corrected at
``f0787ff``. The clock layer check's cannot be judged while that check
fails on the clean layout.

5 Delivered Views
=================

The views below are written by ``make views`` from T11's final database.
The small ones are committed in ``handoff/``, and ``handoff/manifest.txt``
names the commit, the run and the sha256 of every file, the GDS, netlist
and parasitics included.

=========================  =========================================================
File                       Contents
=========================  =========================================================
``aydin_gcm.gds``          layout, cells and SRAMs merged
``aydin_gcm.v``            final netlist with the 16 scan chains
``aydin_gcm.lef``          abstract, signal pins on M5, M1 to M7 obstructed, supply
                           pins on M8 and M9
``aydin_gcm_ss.lib``       timing view at SS with the grade's late derates
``aydin_gcm_ff.lib``       timing view at FF with the grade's early derates
``aydin_gcm.spef``         parasitics of the final layout
``aydin_gcm_func.sdc``     functional constraints with the grade's rules
``aydin_gcm_shift.sdc``    shift constraints with the grade's rules
``south_pin_order.txt``    the south-edge pins from west to east
=========================  =========================================================

The abstract is the same file as release 1.0's. The Aydin-GCM Integration
Notes give the placement, supplies, clocks, resets, scan protocol, port
budgets and margins from T10, which T11 equals.

6 Exit Criteria
===============

The exit criteria of the requirements are judged on T11 in the table below.

====  ==========================================  =================================================  ======
No.   Criterion                                   T11                                                Met
====  ==========================================  =================================================  ======
1     sign-off at SS and FF with the derates      setup +30.1 ps at SS, hold +9.3 ps at FF, both     yes
      and transition limits                       modes; no pin over 120 ps (worst 108.5 ps at
                                                  SS); static drop 1.27% and 1.28%; no DRC
                                                  marker; every release check but faults passes
2     clock nets above the leaves on M6 and M7    125 nets leave them for 308.3 um in all            no
3     sustained workload within 5% of 40 cycles   40.47 cycles a block                               yes
      a block
4     views from a run that meets 1 to 3          views of T11, which misses 2                       no
====  ==========================================  =================================================  ======

Every clock target is met on the extracted layout: skew 38.6 ps at SS and
28.5 ps at FF, insertion delay 312.1 and 210.4 ps, and clock slew at most
48.5 ps at SS on every pin of the tree. The bench passes 16 of 16 runs on
the RTL and 24 of 24 on the two netlists, with 100% line and branch
coverage and 28 of 30 mutants and 20 of 20 control mutants caught. Power on
the sustained workload is 110.8 mW at TT (estimate).

7 Open Items
============

The open items of the release are given below. The first stands in
``signoff/pending`` with its figure.

====  ==========================================  ============================================================
Item  Open                                        Figure and cause
====  ==========================================  ============================================================
1     clock layers                                125 trunk nets off M6 and M7 for 308.3 um, 12 leaf nets
                                                  off M2 to M5 for 51.0 um, after three attempts. Most of
                                                  the length is pin access that the router runs outside
                                                  its guides, within 2 um of a pin.
2     planted faults                              the clock layer check's cannot be judged while the check
                                                  fails on the clean layout.
3     strap pairs at the SRAMs' rail ends         they run the full core height, also where no SRAM is.
4     mutants                                     two survivors of sign-off's draw reach no port; the mask
                                                  generator's is caught by its unit bench.
5     timing views                                clock-tree latency arcs and output transitions carry no
                                                  derate, and output tables are timed at 4 fF only.
6     integration                                 no IR-drop share for the top, and no mirrored instance
                                                  built or checked at a top level.
====  ==========================================  ============================================================

8 Release 1.1
=============

Release 1.1 is the layout of run T10, built from an empty build folder at
``e156df5`` and ``e2b60e5`` with the views committed at ``a8248e0``. There
``signoff run signoff/aydin_gcm.toml`` ends SIGNOFF PASS with 31 checks
passed, and the release run ends SIGNOFF FAIL on two planted faults: the
clock layer check's, which cannot be judged, and the clock tree check's,
which went unseen because the check walked the tree through buffers,
inverters and clock gates only and stopped at the planted delay cell (26.5 ps
of clock slew read ahead of it, 345.8 ps of insertion delay against 350).
T10 differs from release 1.0 in the flow only, and the RTL is the same.
The repair after routing is kept with its patches (review rows D12, D18 and
D20), clock nets are no longer routed again after it (D19), strap pairs
stand inside the rail ends beside the SRAMs (D14), the repair after global
routing aims 35% under the transition limit (D13), and gates of 7 to 16
registers are ``ICGx5`` (D15).

9 Release 1.0
=============

Release 1.0 of ``aydin_gcm`` is the layout of run T8. The run started from
an empty build folder and rebuilt every stage with ``make``: synthesis to
detailed routing at commit ``8df7a34``, then the routing-fix stage, the
final database, ``make views VIEW_RUN=T8`` and ``make signoff`` at
``530370d``, whose inputs to the earlier stages are the same. Later commits
change only records, documents and the hand-off views written by that run.
``signoff run signoff/aydin_gcm.toml --release`` on the run ends
SIGNOFF FAIL with 27 checks passed and ``ir``, ``drc``, ``electrical`` and
``faults`` failed, so the release is not signed off. Of the six planted
faults, the clock layer check's cannot be judged while that check fails on
the clean layout, and the clock tree check's was too weak for T8's tree and
has been made stronger since. Release 1.0 left open the transitions over
120 ps (35 pins at SS), the static drop on ``VSS`` (2.11%), three DRC
markers, the clock layers, two surviving mutants and the integration items
that release 1.2 still lists.
