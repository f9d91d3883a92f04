# Aydin-GCM

Aydin-GCM (`aydin_gcm`) is a first-order masked AES-128-GCM engine for up to
256 flows, built as one hard block for an automotive zonal gateway. Packets
enter and leave on 128-bit AXI4-Stream ports, keys are loaded in two shares,
and the block cipher and the GHASH multiplier run in three shares with the
threshold construction and fresh masks every cycle. The block is implemented
in OpenROAD-flow-scripts on ASAP7 at 909 ps (1.1 GHz) at SS, 0.63 V, 100 C,
with the grade's aging derates. `LANES` = 4 masked S-box lanes give 40 cycles
a block, or 3.5 Gb/s.

![Routed layout, run T5](runs/final_layout.png)

**The design is not signed off.** It is routed and streamed to GDS (run T5),
and `signoff run` has run on it in both modes (`func` and `shift`). The
misses stand in `signoff/pending` with their figures and in the table below.

The RTL is frozen at commit `734d7e2`: no RTL change has been made since, and
the runs of this pass called for none. The floorplan gives a die of
283.500 x 177.120 um.

## Targets

The table gives each target of the specification against the latest measured
figure and the run that made it. Runs are described in `runs/README.rst`.
Run T5 was built from commit `b68033d`, and the sign-off run on it, with
the bench, coverage and mutant figures, came from commit `e061b3d`, which
changed no flow input. Commits after `e061b3d` change the flow and the own
clock checks (see Status) and have not been run to GDS yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, 909 ps, derates and 30 ps uncertainty | WNS >= 0 | -16.3 ps, 73 of 36,983 endpoints (TNS -361 ps) | T5, sign-off |
| Hold at FF, derates and 10 ps uncertainty | >= 0 | +1.1 ps | T5, sign-off |
| Bench on the synthesized and final netlists | every run passes | 12 runs from four starts on each, all pass | T5, sign-off `gatesim` |
| Skew, all registers | <= 80 ps | 100.3 ps SS, 85.4 ps FF | T5, own check |
| Insertion delay | <= 350 ps | 342.6 ps SS, 247.6 ps FF | T5, own check |
| Clock slew, every tree pin | <= 60 ps | 156.7 ps SS, 169.0 ps FF, one trunk net | T5, own check |
| Data transition | <= 120 ps | 141 pins over at SS (worst 201 ps), 43 at TT, 36 at FF | T5, sign-off |
| Clock nets above the leaves on M6 and M7 | every net | 51 nets leave them for 1,848 um | T5, own check |
| Hold buffers | < 8% of cell area | 2.21% | T5, own check |
| SLVT share | <= 28% of cells | 2.82% | T5, own check |
| Static IR drop | <= 2% per rail | 1.82% VDD, 1.54% VSS (estimate, SRAM power as specified) | T5, sign-off |
| Starting utilization | 52% | 52.08% | T5, own check |
| Outline | 1.6:1, long edge south | 283.500 x 177.120 um (1.601) | T5, own check |
| South and north pins | 587 and 172, in interface order | 587 and 172, order checked | T5, own check |
| Scan | 16 balanced chains | 16 chains of 1,051 or 1,052 flops, 2 lockup latches, flushed | T5, own checks |
| Share separation, single mask use | no fault | no fault on the final netlist (19,208 registers) | T5, own check |
| Routing and DRC | no violation | router 0, deck 0 outside the 17 rule classes that stock blocks break too | T5, sign-off |
| Sustained 1 KB workload | <= 42 cycles a block | 40.47 | bench `+test=workload` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 (27 of 30 at `e061b3d`) | sign-off `mutants` at `2e92eef` |
| Coverage | 90% of lines and of branches | 100% and 100% (three justified exclusions) | sign-off `coverage` |
| Cells | about 50,000 | 91,820 at synthesis (by unit in section 2 of the specification), 107,925 placed and routed | T5 |

The cell count is about twice the planned 50,000. `LANES` = 4 is the
smallest count that meets the throughput goal, so the planned size was
corrected in the specification instead, and the design was neither padded
nor cut. Figures that rest on the SRAMs' typical-only timing view are
estimates.

## Status

Closed: the specification, interface, integration notes and review table
(`doc/`), the Python reference model (`model/`, `tests/model/`), the RTL at
`LANES` = 4 (`rtl/`), the self-checking testbench with twelve runs (`tb/`),
unit benches (`tests/unit/`), constraints for `func` and `shift`
(`constraints/`), the flow from synthesis through scan stitching, clock
tree, routing and GDS (`flow/`), the hand-off views (`make views`), and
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
once. In the reseed run at `2e92eef`, a write of 8 at 400 cycles into a
1,024-cycle interval restarted it 23 cycles after the write's data word, with
the reseed overdue.

Open:
- Setup at SS misses by 16.3 ps on 73 endpoints, all on the block cipher's
  round select into the share banks (14 levels). The ECO stage that is to
  repair the last misses on the routed database is not built yet: a trial on
  X3 repaired them in its own timing with 50 resizes, but its detailed route
  of the touched nets reran the whole design at 20 GB and did not fit beside
  the main run.
- The clock tree misses skew (100.3 ps at SS against 80 ps) and clock slew
  (157 ps at one trunk net against 60 ps). Three trees were built (T3, T4,
  T5), and `runs/README.rst` gives each one's figures and cause. 51 nets
  above the last buffer level leave M6 and M7, which fails exit criterion 2;
  the flow's definition of those nets is corrected but not yet run.
- Sign-off also finds data transitions over 120 ps (141 pins at SS, worst
  201 ps at the reset synchronizers' output inverters) and the seed port's
  registers clocked 52.6 ps after the mean arrival against its 45.5 ps limit
  for port registers.
- Sign-off's mutant draw on T5 caught 27 of 30. One survivor, the
  reseed-overdue bit inverted, now fails the reseed run, which reads the bit
  repeatedly, and the mutants check on commit `2e92eef` caught 28 of 30 and
  20 of 20 in 3.3 minutes, as on `e3d6203`. Two survive, since neither can
  reach a port. A Trivium state bit of generator 4 changes only mask values,
  which cancel in every output. The specification now gives the mask bus as a
  function of the seed words, and the unit bench in `tests/unit/mask_gen`
  compares all nine generators with the model's vectors from known words and
  fails on that mutant (generator 4 differs in 181 of 191 samples), but
  sign-off's benches see only the ports. The ring node's first port-reset stage never reset is hidden by the
  node's internal reset for every reset that spans a ring clock edge, which
  section 8.3 of the interface requires. The ring ports' release is now
  specified to the edge (section 8.2) and checked after every ring reset of
  the bench, and this mutant releases them at the same edge.
- The requirements plan about 50,000 cells, and the locked limit says
  100,000, against which sign-off's size check counts 84,834 cells without
  buffers and ties.
  The design has 107,925 cells as placed (row `lock_cells` of
  `signoff/pending`).
- The hand-off views committed in `handoff/` come from T5, which is not
  signed off, and only prove the mechanism. The release run writes them
  again. Their clock-tree latency arcs and output transitions carry no
  derate, and each output table is timed at 4 fF only, its rise with load
  taken from OpenSTA's model writer and scaled by the cell derate.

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
`make area-table` gives the cells, flops and area of each unit of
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
