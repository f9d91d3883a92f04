==========================
Aydin-GCM Release Notes
==========================

1 Release 1.0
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
has been made stronger since. Section 4 lists what stays open.

2 Delivered Views
=================

The views below are written by ``make views`` from T8's final database.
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

The Aydin-GCM Integration Notes give the placement, supplies, clocks,
resets, scan protocol, port budgets and margins from the same run.

3 Exit Criteria
===============

The exit criteria of the requirements are judged on T8 in the table below.

====  ==========================================  =================================================  ======
No.   Criterion                                   T8                                                 Met
====  ==========================================  =================================================  ======
1     sign-off at SS and FF with the derates      setup +14.3 ps at SS, hold +6.1 ps at FF, both     no
      and transition limits                       modes; 35 pins over 120 ps at SS, static drop
                                                  2.11% on ``VSS``, three DRC markers
2     clock nets above the leaves on M6 and M7    86 nets leave them for 172.8 um in all             no
3     sustained workload within 5% of 40 cycles   40.47 cycles a block                               yes
      a block
4     views from a run that meets 1 to 3          views of T8, which misses 1 and 2                  no
====  ==========================================  =================================================  ======

Every clock target is met on the extracted layout: skew 41.9 ps at SS and
32.8 ps at FF, insertion delay 320.6 and 218.3 ps, and clock slew at most
60.0 ps at SS on every pin of the tree. The bench passes 16 of 16 runs on
the RTL and 24 of 24 on the two netlists, with 100% line and branch
coverage and 28 of 30 mutants and 20 of 20 control mutants caught.

4 Open Items
============

The open items of the release are given below. Each of the first four
stands in ``signoff/pending`` with its figure.

====  ==========================================  ============================================================
Item  Open                                        Figure and cause
====  ==========================================  ============================================================
1     data transitions                            35 pins over 120 ps at SS, up to 138.4 ps, nearly all on
                                                  clock gates' test-enable pins. The repair after routing
                                                  left one upsized cell over its neighbour, since it locks
                                                  the cells it resizes, and its layout was set aside.
2     static IR drop on ``VSS``                   2.11% against 2%, at a clock buffer near the die centre.
3     DRC                                         three V1.S.2 markers that the router did not report.
4     clock layers                                86 trunk nets off M6 and M7 for 172.8 um, 25 leaf nets on
                                                  M6 or M7 for 109.1 um, after three attempts.
5     mutants                                     two survivors of sign-off's draw reach no port; the mask
                                                  generator's is caught by its unit bench.
6     integration                                 no IR-drop share for the top, and no mirrored instance
                                                  built or checked at a top level.
====  ==========================================  ============================================================
