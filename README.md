# Aydin-GCM

Aydin-GCM (`aydin_gcm`) is a first-order masked AES-128-GCM engine for up to
256 flows, built as one hard block for an automotive zonal gateway. Packets
enter and leave on 128-bit AXI4-Stream ports, keys are loaded in two shares,
and the block cipher and the GHASH multiplier run in three shares with the
threshold construction and fresh masks every cycle. The block is implemented
in OpenROAD-flow-scripts on ASAP7 at 909 ps (1.1 GHz) at SS, 0.63 V, 100 C,
with the grade's aging derates. `LANES` = 4 masked S-box lanes give 40 cycles
a block, or 3.5 Gb/s.

![Routed layout, run T7](runs/final_layout.png)

**The design is not signed off.** Run T7 is routed and streamed to GDS, and
`signoff run` has run on it in both modes (`func` and `shift`). Every miss
stands in `signoff/pending` with its figure and in the table below.

The RTL was frozen at commit `734d7e2` and changed once since, at `48d30cb`,
to register a copy of the block cipher's round select beside each share
bank (review row D1, from T5's setup miss). The outline is held at
283.500 x 177.120 um.

## Targets

The table gives each target of the specification against the latest
measured figure and the run that made it. Runs are described in
`runs/README.rst`. T7 ran commit `ea790b0` through global routing and
`a0b7672` from detailed routing on (the global-route inputs of the two are
equal), and its sign-off ran at `a0b7672` with the bench, coverage and
mutant figures of that commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, every mode and corner, derates and 30 ps uncertainty | WNS >= 0 | +27.4 ps at SS in `func` (T5: -16.3 ps) | T7, sign-off |
| Hold, every mode and corner, derates and 10 ps uncertainty | >= 0 | +3.0 ps at FF in `func` and `shift`, into an SRAM's typical-only hold (estimate) | T7, sign-off |
| Bench on the synthesized and final netlists | every run passes | 24 of 24 | T7, sign-off `gatesim` |
| Skew, all registers | <= 80 ps | 66.5 ps SS, 43.5 ps FF | T7, own check |
| Insertion delay | <= 350 ps | 350.2 ps SS (one register), 231.2 ps FF | T7, own check |
| Clock slew, every tree pin | <= 60 ps | 133.8 ps SS, 104.1 ps TT, 89.8 ps FF at one register clock pin; the rest under 60 ps | T7, own check and sign-off `clocks` |
| Port registers about the mean arrival | within 45.5 ps | at most 14.6 ps from the mean at SS, TT and FF (T5: 52.6 ps) | T7, sign-off `clocks` |
| Data transition | <= 120 ps | 19 pins over at SS (worst 133.8 ps, the clock pin above), 6 at TT, 7 at FF (T5: 141, 43, 36) | T7, sign-off |
| Clock nets above the leaves on M6 and M7 | every net | 74 nets leave them for 170.4 um in all (T5: 51 nets, 1,848 um); 20 leaf nets on M6 or M7 for 122.6 um | T7, own check |
| Hold buffers | < 8% of cell area | 3.12% | T7, own check |
| SLVT share | <= 28% of cells | 2.77% | T7, own check |
| Static IR drop | <= 2% per rail | 1.75% VDD, 1.84% VSS (estimate, SRAM power as specified) | T7, sign-off |
| Starting utilization | 52% | 52.11% on the fixed outline | T7, own check |
| Outline | 1.6:1, long edge south, at most 50,214 um2 | 283.500 x 177.120 um (1.601), 50,214 um2 | T7, own check and sign-off `goals` |
| South and north pins | 587 and 172, in interface order | 587 and 172, order checked in the floorplan, LEF, GDS, netlist and timing views | T7, own checks |
| Scan | 16 balanced chains | 16 chains of 1,053 or 1,054 flops, 2 lockup latches, flushed | T7, own checks |
| Share separation, single mask use | no fault | no fault on the final netlist (19,180 registers) | T7, own check |
| Routing and DRC | no violation | router 0, deck 1 (V1.S.2, corner spacing of two V1 cuts) | T7, sign-off |
| Timing views against the block's own timing | within 2 ps | 0.0 ps at SS and FF on 66 ports | T7, own check |
| Sustained 1 KB workload | <= 42 cycles a block | 40.47 | T7, sign-off `bench` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | T7, sign-off `mutants` |
| Coverage | 90% of lines and of branches | 100% and 100% (three exclusions with written reasons) | T7, sign-off `coverage` |
| Power on the workload | none | 116.9 mW at TT (estimate) | T7, sign-off |
| Cells | about 50,000 | 91,890 at synthesis (by unit in section 2 of the specification), 110,738 placed and routed | T7 |

The cell count is about twice the planned 50,000. `LANES` = 4 is the
smallest count that meets the throughput goal, so the planned size was
corrected in the specification instead, and the design was neither padded
nor cut. The locked `cells` limit of 100,000 is a ceiling against that
estimate. Figures that rest on the SRAMs' typical-only timing view are
estimates.

## Status

Closed: the specification, interface, integration notes and review table
(`doc/`), the Python reference model (`model/`, `tests/model/`), the RTL at
`LANES` = 4 (`rtl/`), the self-checking testbench with twelve runs (`tb/`),
unit benches (`tests/unit/`), constraints for `func` and `shift`
(`constraints/`), the flow from synthesis through scan stitching, clock
tree, routing, repair on the routed layout and GDS (`flow/`), the hand-off
views (`make views`, `handoff/`), and the project's own checks
(`scripts/`). The clock layer, clock tree, share, scan, pin and model checks
each have a planted fault in `signoff/aydin_gcm.toml` (`tests/faults/`).

The four reseed details that the interface left open are settled in its
section 5 as the RTL behaves, and the bench judges them from commit
`5e95f7d`. The first interval after the masks are ready asks for no words,
and the reseed run sees the first request 276 edges after the eighth word at
RESEED = 8 (20 + 256). `seed_ready` falls at the edge after the seventh word
and is high in every second cycle until the eighth. The overdue bit sets at
the edge that ends the interval and clears at the edge after the eighth word.
A smaller RESEED written while a reseed is pending ends a longer interval at
once.

`signoff run signoff/aydin_gcm.toml --record` on T7 ended SIGNOFF FAIL:
25 checks passed, `drc`, `slack` and `faults` failed, and `clocks` and
`electrical` are open. `slack` failed only because its pending row, written
for T5, no longer matched a miss: every setup and hold check passed in both
modes at SS, TT and FF, and the row is gone. `faults` failed because sign-off's
copy of a project over 3 GB leaves out large built files unless a fault
names them; with `needs` added to its two entries, `signoff run --only
faults` on T7's build passed 2 of 2.

Open:
- Clock slew, insertion delay and one data transition come from one
  register clock pin (`u_aes/u_share2/bank[2].entry[11].state[7]`), 133.8 ps
  at SS, the only register clocked after 330 ps (`runs/t7_clock_arrivals.txt`).
  Its gate copy was sized `ICGx2` for its two registers, which stand 19.7 by
  19.4 um apart. The flow now sizes small gates for their registers' span
  as well, which has not been run yet.
  Without it the tree meets its targets. The repair after routing, which
  would have reached it and the 18 other pins over 120 ps (clock-gate test
  enables up to 126.9 ps), was not applied in T7: its first version took
  the flow's barred delay cells and lost 70 ps of setup, and is corrected
  but not yet run.
- The deck finds one V1.S.2 marker at (221.72, 22.85) um, where the router
  reported none.
- Clock layers: 74 nets above the last buffer level leave M6 and M7 for
  170.4 um in all, at most 11.4 um on one net, and 20 leaf nets run on M6 or
  M7 for 122.6 um. Exit criterion 2 is not met.
- Hold at FF is +3.0 ps, against the 5 ps that the block aims to keep for
  flat timing at the top.
- Two mutants survive sign-off's draw, since neither can reach a port. A
  Trivium state bit of generator 4 changes only mask values, which cancel in
  every output; the unit bench in `tests/unit/mask_gen` compares all nine
  generators with the model's vectors and fails on that mutant. The ring
  node's first port-reset stage never reset is hidden by the node's internal
  reset for every reset that spans a ring clock edge, which section 8.3 of
  the interface requires.
- The hand-off views in `handoff/` come from T7, which is not signed off.
  Their clock-tree latency arcs and output transitions carry no derate, and
  each output table is timed at 4 fF only, its rise with load taken from
  OpenSTA's model writer and scaled by the cell derate.
- T7 was built in steps: its tree and global route on four threads, its
  routing on eight, and its final database by hand from the layout saved
  before the repair. `make signoff` from an empty build folder has not been
  run on the commits since.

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
final database, as in `runs/t7_clock_arrivals.txt`. `make area-table` gives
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
| `handoff/` | the small hand-off views of the latest `make views` |
| `runs/` | run table, records and the layout picture |
