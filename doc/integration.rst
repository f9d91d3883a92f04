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
database of a run. The small views are committed in ``handoff/``, and the
GDS, netlist and parasitics are named there by their checksums.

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

Each timing view is written in a session of its own, with only its corner
loaded, because with both corners loaded the fast view takes the slow
corner's clock to output and hides hold misses at the top. The views are
timed without the SDC's driving cells, since the top level adds its own
drivers. They include the clock tree's latency, so the top level must not
add the block's insertion delay again.

OpenSTA's model writer sets the SDC's derates aside, so ``flow/views.tcl``
times every setup, hold and clock-to-output figure again with the corner's
derates and no clock uncertainty, and writes it over the writer's figure.
The SS view's outputs carry the latest arrival with the late derate (+4%
aging on the 5% OCV), which serves setup at the top. The FF view's outputs
carry the earliest arrival with the early derate (-4% aging), which serves
hold. Clock to output is timed at the budgets' load of 4 fF, and the
table keeps the writer's rise with load around that figure, scaled by the
corner's cell derate. The clock-tree latency arcs and the output
transitions stay as the writer gives them, without derates.

The two SDCs count each port budget from one named register, the one
nearest the mean clock arrival at SS in the final layout, so they read in
OpenSTA without the sign-off helper that chose it.

The SRAMs have a typical-only Liberty view. Their timing carries a 10%
derate at both corners, and every figure that rests on it is an estimate.

3 Placement and Power
=====================

The outline is 283.500 by 177.120 um, with the long edge to the south. The
ingress, egress and key-load pins sit on the south edge in the order of
``south_pin_order.txt``, and the ring, seed, scan, clock and reset pins on
the north edge. All signal pins are on M5. The neighbour that drives the
ingress port and reads the egress port abuts the south edge.

Signals use M1 to M7 inside the block. M8 and M9 carry only the block's
power mesh (``VDD`` and ``VSS``), whose straps are the block's supply pins.
The SoC grid joins them from above. The block's static IR drop limit is 2%
per rail at the workload's power with the SRAM powers of the specification.
A top level that has its own drop must share the supply's budget with the
block, since the two drops add.

4 Clocks, Resets and Scan
=========================

``clk`` runs at 909 ps and ``ring_clk`` at 5 ns, asynchronous to each other.
Both run at 10 ns in shift mode. The clock pins sit at the north edge, and
each drives one strong buffer beside the pin. The port budgets count from the
mean clock arrival at the block's registers, so a neighbour that meets the
budgets at the pin needs no knowledge of the tree.

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and must be held
for at least 16 clk cycles and 4 ring_clk cycles with both clocks running
(section 8 of the interface). In shift mode (``scan_mode`` and
``scan_enable`` high) the 16 chains run from ``scan_in[i]`` to
``scan_out[i]``. Their lengths and the lockup latches are listed in
``build/scan_chains.txt`` of the run.

5 Port Timing
=============

The budgets of the interface are given in the table below, in clk for the
core ports and in ring_clk for the ring ports. Every output is driven
straight from a register, and every input is registered before any logic.

==================  ========  ========  ==========
Interface           Input     Output    Clock
==================  ========  ========  ==========
ingress             360 ps    360 ps    clk
egress              360 ps    360 ps    clk
key load            455 ps    455 ps    clk
seed                410 ps    410 ps    clk
ring                2.0 ns    2.0 ns    ring_clk
==================  ========  ========  ==========

The SDCs read ``/opt/signoff/sdc.tcl`` of the sign-off tool for the mean
clock arrival (``at_mean_arrival``). A top-level flow without that tool
replaces it with a ``-clock`` and ``-reference_pin`` pair of its own.
