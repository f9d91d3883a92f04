# Aydin-GCM

Aydin-GCM (`aydin_gcm`) is a first-order masked AES-128-GCM engine for up to
256 flows, built as one hard block for an automotive zonal gateway. Packets
enter and leave on 128-bit AXI4-Stream ports, keys are loaded in two shares,
and the block cipher and the GHASH multiplier run in three shares with the
threshold construction and fresh masks every cycle. The block is implemented
in OpenROAD-flow-scripts on ASAP7 at 909 ps (1.1 GHz) at SS, 0.63 V, 100 C,
with the grade's aging derates. `LANES` = 4 masked S-box lanes give 40 cycles
a block, or 3.5 Gb/s.

![Routed layout, run T9u](runs/final_layout.png)

**Release 1.0, not signed off.** Run T8 built commit `530370d` from an
empty build folder to GDS with `make signoff` and `make views`, and
`signoff run signoff/aydin_gcm.toml --release` on it ends SIGNOFF FAIL
(27 checks passed; `ir`, `drc`, `electrical` and `faults` failed). The
release notes are in `doc/release_notes.rst`, and `handoff/` holds T8's
views.

**Best layout since: T9u, not a release.** Run T9 rebuilt the design from an
empty build folder (synthesis to placement at `07efbdd`, tree stage and
global routing at `cd54a13`, detailed routing and the final stage at
`e6b6f56`) with strap pairs at the SRAMs' rail ends, larger transition
margins for the repairs, a repair after routing that leaves resized cells
free, and `ICGx5` for the largest clock gates. Its repaired layout lost the
router's patches to an extraction in the repair session, so sign-off found
thousands of spacing and minimum-area findings on it; the flow now saves the
layout before each extraction (`8cac4a1`), which has not yet run. T9u is
T9's layout as first routed, saved before any extraction, taken by hand
through the flow's filler and final steps (`runs/README.rst`, section 11).
`signoff run signoff/aydin_gcm.toml --record` on T9u passed every item of
every check, and ended SIGNOFF FAIL only because the pending rows of
`electrical`, `drc` and `ir` had nothing left under them. With those rows
removed, `signoff run signoff/aydin_gcm.toml` on T9u at `ffe3116` ends
**SIGNOFF PASS** (31 checks passed; frozen, antenna and levels not
applicable). The project's clock layer check still misses (exit criterion
2). T9u was not made by `make` from one commit, so it is not a release, and
it delivers no views. The figures of this README come from
T8 and T9u as the tables say; the records were written at the commit that
carries them.

The RTL was frozen at commit `734d7e2` and changed once since, at `48d30cb`,
to register a copy of the block cipher's round select beside each share
bank (review row D1, from T5's setup miss). The outline is held at
283.500 x 177.120 um.

## Targets

The table gives each target of the specification against the figures of
T8, the release run, and of T9u, the best layout since. Runs are described
in `runs/README.rst`. T8 ran its stages up to detailed routing at
`8df7a34`, whose inputs to them equal `530370d`'s, and its routing-fix stage,
final database, views and sign-off at `530370d` and the commits after it
that change only records and documents. T9u's sign-off ran at `918c973`.

| Target | Specification | Release 1.0 (T8) | Best since (T9u) | Met (T9u) |
|---|---|---|---|---|
| Setup, every mode and corner, derates and 30 ps uncertainty | WNS >= 0 | +14.3 ps at SS in `func` | +30.1 ps at SS in `func` | yes |
| Hold, every mode and corner, derates and 10 ps uncertainty | >= 0 | +6.1 ps at FF | +8.0 ps at FF in `func` and `shift` (into an SRAM's typical-only hold, estimate) | yes |
| Bench on the RTL and the synthesized and final netlists | every run passes | 16 of 16, 24 of 24 | 16 of 16 on the RTL, 24 of 24 on the netlists | yes |
| Skew, all registers | <= 80 ps | 41.9 ps SS, 32.8 ps FF | 38.6 ps SS, 28.5 ps FF | yes |
| Insertion delay | <= 350 ps | 320.6 ps SS, 218.3 ps FF | 312.1 ps SS, 210.4 ps FF | yes |
| Clock slew, every tree pin | <= 60 ps | 60.0 ps SS, 58.1 ps FF | 48.5 ps SS, 38.8 ps FF (own check), 38.8 ps TT (sign-off) | yes |
| Port registers about the mean arrival | within 45.5 ps | at most 16.9 ps | at most 20.8 ps from the mean at SS, TT and FF | yes |
| Data transition | <= 120 ps | 35 pins over at SS (worst 138.4 ps) | none over; worst 119.4 ps at SS, 104.4 ps at TT and FF | yes |
| Clock nets above the leaves on M6 and M7, leaf nets on M2 to M5 | every net | 86 nets off M6 and M7 for 172.8 um; 25 leaf nets on M6 or M7 for 109.1 um | 125 nets off M6 and M7 for 308.3 um; 12 leaf nets off M2 to M5 for 51.0 um | no |
| Hold buffers | < 8% of cell area | 3.10% | 2.91% | yes |
| SLVT share | <= 28% of cells | 2.78% | 2.69% | yes |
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
| Cells | about 50,000 | 91,890 at synthesis, 110,619 placed and routed | 91,890 at synthesis (by unit in section 2 of the specification), 113,678 placed and routed | off the estimate |

The cell count is about twice the planned 50,000. `LANES` = 4 is the
smallest count that meets the throughput goal, so the planned size was
corrected in the specification instead, and the design was neither padded
nor cut. The locked `cells` limit of 100,000 is a ceiling against that
estimate. Figures that rest on the SRAMs' typical-only timing view are
estimates.

The exit criteria stand as follows.

| Exit criterion | Release 1.0 (T8) | Best since (T9u) | Met |
|---|---|---|---|
| 1. Sign-off at SS and FF with the derates and transition limits | transitions, IR drop on `VSS` and three DRC markers open | SIGNOFF PASS on T9u (31 checks); no run built by `make` from one commit has shown it yet | not yet |
| 2. Every clock net above the leaves on M6 and M7 apart from pin access | 86 nets off M6 and M7 for 172.8 um | 125 nets for 308.3 um | no |
| 3. Sustained workload within 5% of 40 cycles a block | 40.47 cycles | 40.47 cycles | yes |
| 4. Views delivered from a run that meets 1 to 3 | views of T8 in `handoff/`, from a run that misses 1 and 2 | none | no |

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
- No run built by `make` from one commit has shown a clean sign-off. The
  next run (T10) carries the saving of the layout before each extraction
  (`8cac4a1`, review row D18), which changes the routing stage's inputs and
  has not run; the next release waits for such a run.
- Clock layers: on T9u, 125 nets above the last buffer level leave M6 and
  M7 for 308.3 um in all, at most 8.6 um on one net, and 12 leaf nets leave
  M2 to M5 for 51.0 um; the best trunk figure is T8's (86 nets, 172.8 um).
  The router leaves its guides where the tracks of those layers are taken
  beside the pins' via stacks. Exit criterion 2 is not met. Three attempts,
  each aimed at a named cause, have missed (runs T6, T7 and T8 in
  `runs/README.rst`).
- T9's repaired layout (repair after routing kept) has not reached sign-off
  with its patches; T9u carries no repair after routing, like T7 and T8.
- The strap pairs at the SRAMs' rail ends run the full height of the core,
  also below the SRAMs, where they are not needed; at global routing one
  clock leaf net went 222 um round the column west of the IV SRAM (review row
  D17), which the guide rule now catches. Limiting the pairs to the SRAMs'
  rows has not been done.
- The repair after global routing now takes 2,594 s of T9's 4,521 s
  global-routing stage, since it routes each buffered net again.
- Two mutants survive sign-off's draw, since neither can reach a port. A
  Trivium state bit of generator 4 changes only mask values, which cancel in
  every output; the unit bench in `tests/unit/mask_gen` compares all nine
  generators with the model's vectors and fails on that mutant. The ring
  node's first port-reset stage never reset is hidden by the node's internal
  reset for every reset that spans a ring clock edge, which section 8.3 of
  the interface requires.
- Planted faults in a release run: the clock layer check's cannot be judged
  while that check fails on the clean layout. The clock tree check's fault
  now turns the root buffer into a delay cell, which makes the check fail on
  T8's final database (354.1 ps of insertion delay); no release run has run
  it since.
- The hand-off views in `handoff/` come from T8, which is not signed off.
  Their clock-tree latency arcs and output transitions carry no derate, and
  each output table is timed at 4 fF only, its rise with load taken from
  OpenSTA's model writer and scaled by the cell derate. The integration
  notes give T8's figures.
- T8's routing stage stopped at the filler step on an overlapping cell, and
  was kept as the input of the routing-fix stage, with the stage key that
  the Makefile computes for its inputs written by hand (`runs/README.rst`,
  section 10).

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
final database, as in `runs/t9u_clock_arrivals.txt`. `make area-table` gives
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
| `handoff/` | the small hand-off views of release 1.0 (T8) |
| `runs/` | run table, records and the layout picture |
