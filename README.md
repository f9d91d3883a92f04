# Aydin-GCM

Aydin-GCM (`aydin_gcm`) is a first-order masked AES-128-GCM engine for up to
256 flows, built as one hard block for an automotive zonal gateway. Packets
enter and leave on 128-bit AXI4-Stream ports, keys are loaded in two shares,
and the block cipher and the GHASH multiplier run in three shares with the
threshold construction and fresh masks every cycle. The block is implemented
in OpenROAD-flow-scripts on ASAP7 at 909 ps (1.1 GHz) at SS, 0.63 V, 100 C,
with the grade's aging derates. `LANES` = 4 masked S-box lanes give 40 cycles
a block, or 3.5 Gb/s.

![Routed layout, run T12](runs/final_layout.png)

**Release 1.2, run T11.** T11 built the design from a clean checkout of
`4decf61` with an empty build folder, by `make signoff` on eight threads,
and `make views VIEW_RUN=T11` wrote the hand-off views, committed in
`handoff/` at `ad27bc9`. The flow is release 1.1's, and T11 gave T10's
layout again: the same netlist, tree, routing and recorded sign-off figures,
and a GDS equal to T10's. The release run, `signoff run
signoff/aydin_gcm.toml --release` at `ad27bc9`, ends **SIGNOFF FAIL**
(30 checks passed; `faults` failed), so release 1.2 is not signed off. The clock layer check's planted fault
cannot be judged while that check misses on the clean layout (exit
criterion 2); every other planted fault, the clock tree check's included,
is caught. Every other check of the release run passes, so exit criterion 1
is met on T11 at the release commit, as it was on T10 at `a8248e0`, where
`signoff run signoff/aydin_gcm.toml` ended SIGNOFF PASS with 31 checks
passed.

Release 1.1 (run T10, commit `a8248e0`) ended SIGNOFF FAIL on two planted
faults, one of which the clock tree check missed because its walk stopped
at a delay cell; the walk was corrected at `f0787ff`. Release 1.0 (run T8,
commit `530370d`) ended SIGNOFF FAIL on transitions, IR drop on `VSS`,
three DRC markers and two planted faults. The release notes are in
`doc/release_notes.rst`. The figures of this README come from T8 and T11
as the tables say; T10's are the same as T11's.

After release 1.2 the clock tree and the clock routing changed (review
rows D21 to D24, `runs/README.rst` sections 14 and 15). The tree builder's
balancing loads count as loads, leaf nets across an SRAM get a buffer copy
on each side, and each cluster buffer of the ungated registers has a driver
of its own. The clock nets are routed ahead of the signals, with the layers
that they must not use obstructed. Run T12 (`make global_route` at
`1b6000e`, then `make signoff` at `770690a`, eight threads, empty build
folder) had every clock net on its layers after those passes. The signal
router's later passes then moved 2 nets above the leaves (3.7 um) and 31
leaf nets (60.6 um) off their layers again, so exit criterion 2 is still
missed. On T12, `signoff run --record` passed 29 checks and failed
`rebuilt` only, since no views were built for it, with setup +38.7 ps at
SS, hold +7.8 ps at FF, no transition over its limit, 1.28% of IR drop
(estimate) and no DRC marker. The own clock tree check passes (skew 44.9
and 32.3 ps, insertion delay 313.2 and 210.0 ps at SS and FF). The tables
below give T8's and T11's figures, and T12's stand in section 15 of the run
record. The hand-off views remain T11's.

Run T13 (`make global_route` at `6e2aaaa`, then `make signoff` at
`62b84ef`, stopped after the repair on the routed layout) marked every
clock wire fixed before the signals were routed, since the router never
rips up a fixed net, and obstructed M2 over the signals' pins while the
leaves were routed. No leaf net left M2 to M5 through the signal router,
which ended with no violation, but the leaf pass had moved 43 nets above
the leaves off M6 and M7 (122.3 um) before they were fixed (run record,
section 16). Run T14 (`make signoff` at `4ca9d2a` in T13's build folder)
fixes those nets before the leaf pass, and its layout as first routed
passes the clock layer check: every net above the leaves on M6 and M7 and
every leaf net on M2 to M5 apart from pin access, with the signal router
ending clean at +36.7 ps of setup and +7.4 ps of hold on the flow's
extraction (section 17). The router pass of the repair after routing then
wrote the layout back without the fixed clock wires, and the routing stage
stopped on unrouted nets, so T14 has no final database, sign-off or views.

The RTL was frozen at commit `734d7e2` and changed once since, at `48d30cb`,
to register a copy of the block cipher's round select beside each share
bank (review row D1, from T5's setup miss). The outline is held at
283.500 x 177.120 um.

## Targets

The table gives each target of the specification against the figures of
T8, release 1.0, and of T11, release 1.2. T10, release 1.1, gave T11's
figures. Runs are described in `runs/README.rst`.

| Target | Specification | Release 1.0 (T8) | Release 1.2 (T11) | Met (T11) |
|---|---|---|---|---|
| Setup, every mode and corner, derates and 30 ps uncertainty | WNS >= 0 | +14.3 ps at SS in `func` | +30.1 ps at SS in `func` | yes |
| Hold, every mode and corner, derates and 10 ps uncertainty | >= 0 | +6.1 ps at FF | +9.3 ps at FF in `func` and `shift` | yes |
| Bench on the RTL and the synthesized and final netlists | every run passes | 16 of 16, 24 of 24 | 16 of 16 on the RTL, 24 of 24 on the netlists | yes |
| Skew, all registers | <= 80 ps | 41.9 ps SS, 32.8 ps FF | 38.6 ps SS, 28.5 ps FF | yes |
| Insertion delay | <= 350 ps | 320.6 ps SS, 218.3 ps FF | 312.1 ps SS, 210.4 ps FF | yes |
| Clock slew, every tree pin | <= 60 ps | 60.0 ps SS, 58.1 ps FF | 48.5 ps SS, 38.7 ps FF (own check), 38.8 ps TT (sign-off) | yes |
| Port registers about the mean arrival | within 45.5 ps | at most 16.9 ps | at most 20.8 ps from the mean at SS, TT and FF | yes |
| Data transition | <= 120 ps | 35 pins over at SS (worst 138.4 ps) | none over; worst 108.5 ps at SS, 93.2 ps at TT, 96.2 ps at FF | yes |
| Clock nets above the leaves on M6 and M7, leaf nets on M2 to M5 | every net | 86 nets off M6 and M7 for 172.8 um; 25 leaf nets on M6 or M7 for 109.1 um | 125 nets off M6 and M7 for 308.3 um; 12 leaf nets off M2 to M5 for 51.0 um | no |
| Hold buffers | < 8% of cell area | 3.10% | 2.92% | yes |
| SLVT share | <= 28% of cells | 2.78% | 2.71% | yes |
| Static IR drop | <= 2% per rail | 1.79% VDD, 2.11% VSS | 1.27% VDD, 1.28% VSS (estimate, SRAM power as specified) | yes |
| Starting utilization | 52% | 52.11% | 52.11% on the fixed outline | yes |
| Outline | 1.6:1, long edge south, at most 50,214 um2 | 283.500 x 177.120 um | 283.500 x 177.120 um (1.601), 50,214 um2 | yes |
| South and north pins | 587 and 172, in interface order | 587 and 172 | 587 and 172, order checked in the floorplan, LEF, GDS, netlist and timing views | yes |
| Scan | 16 balanced chains | 16 chains of 1,053 or 1,054 flops | 16 chains of 1,053 or 1,054 flops, 2 lockup latches, flushed in 54 runs | yes |
| Share separation, single mask use | no fault | no fault (19,178 registers) | no fault on the final netlist (19,178 registers) | yes |
| Routing and DRC | no violation | router 0, deck 3 (V1.S.2) | router 0, sign-off's routing check 0, deck 0 | yes |
| Timing views against the block's own timing | within 2 ps | 0.0 ps | 0.0 ps at SS and FF on 68 and 67 ports | yes |
| Sustained 1 KB workload | <= 42 cycles a block | 40.47 | 40.47 | yes |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | yes |
| Coverage | 90% of lines and of branches | 100% and 100% | 100% and 100% (three exclusions with written reasons) | yes |
| Power on the workload | none | 117.2 mW at TT (estimate) | 110.8 mW at TT (estimate) | |
| Cells | about 50,000 | 91,890 at synthesis, 110,619 placed and routed | 91,890 at synthesis (by unit in section 2 of the specification), 113,704 placed and routed | off the estimate |

The cell count is about twice the planned 50,000. `LANES` = 4 is the
smallest count that meets the throughput goal, so the planned size was
corrected in the specification instead, and the design was neither padded
nor cut. The locked `cells` limit of 100,000 is a ceiling against that
estimate. Figures that rest on the SRAMs' typical-only timing view are
estimates.

The exit criteria stand as follows.

| Exit criterion | Release 1.0 (T8) | Release 1.2 (T11) | Met |
|---|---|---|---|
| 1. Sign-off at SS and FF with the derates and transition limits | transitions, IR drop on `VSS` and three DRC markers open | every check of the release run passes but `faults` (30 of 31), as on T10 (SIGNOFF PASS, 31 checks): setup +30.1 ps, hold +9.3 ps, no transition over 120 ps, drop 1.28%, no DRC marker | yes |
| 2. Every clock net above the leaves on M6 and M7 apart from pin access | 86 nets off M6 and M7 for 172.8 um | 125 nets for 308.3 um (T12 as first routed: 2 nets for 3.7 um, and 31 leaf nets off M2 to M5; T13: 43 nets for 122.3 um, and no leaf net off M2 to M5; T14 as first routed: none, and no leaf net off M2 to M5) | no |
| 3. Sustained workload within 5% of 40 cycles a block | 40.47 cycles | 40.47 cycles | yes |
| 4. Views delivered from a run that meets 1 to 3 | views of T8, from a run that misses 1 and 2 | views of T11 in `handoff/`, from a run that misses 2; the release run fails on the one planted fault that criterion 2 keeps from being judged | no |

## Status

Closed: the specification, interface, integration notes, review table and
release notes (`doc/`), the Python reference model (`model/`,
`tests/model/`), the RTL at `LANES` = 4 (`rtl/`), the self-checking
testbench with twelve runs (`tb/`), unit benches (`tests/unit/`),
constraints for `func` and `shift` (`constraints/`), the flow from
synthesis through scan stitching, clock tree, routing, repair on the routed
layout and GDS (`flow/`), the hand-off views (`make views`, `handoff/`), and
the project's own checks (`scripts/`). The clock layer, clock tree, share,
scan, pin and model checks each have a planted fault in
`signoff/aydin_gcm.toml` (`tests/faults/`).

The four reseed details that the interface left open are settled in its
section 5 as the RTL behaves, and the bench judges them from commit
`5e95f7d`. The first interval after the masks are ready asks for no words,
and the reseed run sees the first request 276 edges after the eighth word at
RESEED = 8 (20 + 256). `seed_ready` falls at the edge after the seventh word
and is high in every second cycle until the eighth. The overdue bit sets at
the edge that ends the interval and clears at the edge after the eighth word.
A smaller RESEED written while a reseed is pending ends a longer interval at
once.

Open:
- The router pass of the repair after routing drops the fixed clock wires
  (run T14), so the repair now reads every clock wire before its
  extraction and encodes again each one that the pass leaves missing (run
  record, sections 18 and 19). No `make signoff` of this flow has yet built
  a final database. The last flow that did, and passed sign-off's routing
  and timing checks, is T12's, at `770690a`.
- Clock layers: on T11, as on T10, 125 nets above the last buffer level
  leave M6 and M7 for 308.3 um in all, and 12 leaf nets leave M2 to M5 for
  51.0 um. On T12, as first routed, 2 of 149 nets above the leaves leave M6
  and M7 for 3.7 um and 31 leaf nets leave M2 to M5 for 60.6 um, all of
  them moved by the signal router after the clock passes had put every
  clock net on its layers. On T13, with every clock wire fixed before the
  signals, no leaf net leaves M2 to M5, and 43 nets above the leaves,
  moved by the leaf pass before they were fixed, leave M6 and M7 for
  122.3 um. Five attempts, each aimed at a named cause, have missed (runs
  T6, T7, T8, T12 and T13 in `runs/README.rst`). On T14, with the nets
  above the leaves fixed before the leaf pass, the layout as first routed
  passes the check, but the repair's router pass dropped the fixed clock
  wires and the routing stage stopped, so no final database was built or
  checked. Exit criterion 2 is not yet met and the row stands in
  `signoff/pending`.
- The planted fault of the clock layer check cannot be judged while that
  check fails on the clean layout, and the release run's `faults` check
  fails on it.
- The strap pairs at the SRAMs' rail ends run the full height of the core,
  also below the SRAMs, where they are not needed; at global routing one
  clock leaf net went 222 um round the column west of the IV SRAM (review row
  D17), which the guide rule now catches. Limiting the pairs to the SRAMs'
  rows has not been done.
- The repair after global routing takes 2,549 s of the 4,408 s
  global-routing stage (T11), since it routes each buffered net again.
- Two mutants survive sign-off's draw, since neither can reach a port. A
  Trivium state bit of generator 4 changes only mask values, which cancel in
  every output; the unit bench in `tests/unit/mask_gen` compares all nine
  generators with the model's vectors and fails on that mutant. The ring
  node's first port-reset stage never reset is hidden by the node's internal
  reset for every reset that spans a ring clock edge, which section 8.3 of
  the interface requires.
- The hand-off views' clock-tree latency arcs and output transitions carry
  no derate, and each output table is timed at 4 fF only, its rise with
  load taken from OpenSTA's model writer and scaled by the cell derate.
- No IR-drop share has been measured at a top level, and no mirrored
  instance has been built or checked there.

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/aydin_gcm.toml --only lock,design,bench,coverage,mutants`,
the share-separation check on the synthesized netlist, the four-state reset
simulation, the flow through global placement with its checks for
unconstrained endpoints, constraints that match nothing, illegal macros and
unconnected supplies, `signoff run --early` on the placed database, the
floorplan and scan-chain checks, and the unit benches.

`make signoff` rebuilds every stage to GDS, runs `signoff run` in both modes
and records its figures in `runs/signoff.csv`, then runs the project's own
checks: clock layers, skew, insertion delay and clock slew at SS and FF in
both modes, hold-buffer and SLVT shares, the floorplan and scan chains on
the final database, share separation on the final netlist, the scan flush
simulation and the four-state reset simulation on the final netlist, the
committed timing views against the block's own timing at SS and FF
(`check-models`), and the pins of the abstract, GDS, netlist and timing
views (`check-pins`). It fails where any of them fails.
`make views VIEW_RUN=NAME` writes the hand-off views of run NAME into
`build/views/`, and `make handoff` copies the small ones into `handoff/`.
`make clock-histogram` writes the registers' clock arrivals at SS on the
final database, as in `runs/t10_clock_arrivals.txt`. `make area-table` gives
the cells, flops and area of each unit of
`build/synth.v` (or of `AREA_NETLIST`) for the specification's section 2.
Every stage keeps its database in `build/` and runs again only when the
content of its inputs changes.

The project needs the machine's `signoff` command (sign-off is its verdict,
and only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`
with the asap7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout
and Python 3.11 with its standard library.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model |
| `doc/` | specification, interface, integration notes and design review |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `tests/` | unit benches, scan and reset benches, test cases, fixtures and planted faults |
| `handoff/` | the small hand-off views of release 1.2 (T11) |
| `runs/` | run table, records and the layout picture |
