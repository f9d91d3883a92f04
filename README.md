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

TARGET_TABLE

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

OPEN_LIST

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
