# Aydin-GCM

Aydin-GCM (`aydin_gcm`) is a first-order masked AES-128-GCM engine for up to
256 flows, built as one hard block for an automotive zonal gateway. Packets
enter and leave on 128-bit AXI4-Stream ports, keys are loaded in two shares,
and the block cipher and the GHASH multiplier run in three shares with the
threshold construction and fresh masks every cycle. The block is implemented
in OpenROAD-flow-scripts on ASAP7 at 909 ps (1.1 GHz) at SS, 0.63 V, 100 C,
with the grade's aging derates. `LANES` = 4 masked S-box lanes give 40 cycles
a block, or 3.5 Gb/s.

![Routed layout of release 1.5, run T18](runs/final_layout.png)

**Release 1.5, run T18: signed off.** Release 1.5 adds KEY_COMMAND (ring
address 0x0009), which withdraws one flow's key and erases both shares of
its key and subkey words (interface section 6.5), and mends two defects of
release 1.4's RTL:

- A short packet (status 100, 010 or 011) was committed and its slot freed
  while the issue unit was still busy with a key load's subkey job, so the
  next two packets were issued in the opposite order to their text
  prefetch. Their text met the wrong keystream, with a tag over the wrong
  ciphertext. A short packet's commit now waits until job issue and text
  prefetch have passed its slot. The sequencer bench's slot case and the
  bench's `slot_order` test fail on the old sequencer.
- A STATUS read caught by a core reset could answer bit 2 from after the
  port reset with bits 0 and 3 from before it (0x0D without the error
  bit). Bit 2 now comes from a flop that only the internal reset sets.
  The bench's `status_reset` test fails on the old RTL.

Release 1.5 is laid out by the full flow from its own sources in `rtl/`.
Run T17, `make signoff` on twelve threads from a clean checkout of
`600fd18` with an empty build folder (4 h 38 min), left two shorts between
clock and signal nets and 0.4 um of M6 on one leaf clock net. Run T18,
`make signoff` on twelve threads at `cef2b98` in T17's build folder, kept
the stages up to routing by their input keys and ran the route_fix stage
with its new last step (`flow/route_eco.tcl`), which routed those two
signal nets and the leaf net again with no violation and no other net
changed. T18's views are in `handoff/`.

The release run, `signoff run signoff/aydin_gcm.toml --release` at
`f137ed8` on T18, ended **SIGNOFF PASS** with 31 checks passed and all
six planted faults caught: setup +31.6 ps at SS, hold +10.2 ps at FF,
drop 1.62% on `VDD` and 1.33% on `VSS` (estimate), power 111.0 mW at TT
(estimate), no short, and the bench's 24 runs on the synthesized and
final netlists passed. The project's own checks in T18's `make signoff`
passed, and against T18's views in `handoff/` the model check (0.1 ps at
SS and FF) and the pin check pass. The run record gives T18 in section 24.

The layout depends on the router's thread count. `make signoff` runs on
`NUM_CORES` = 8 threads unless told otherwise, and T17 and T18 ran on
twelve, so T18 is the layout of `make signoff NUM_CORES=12` at `cef2b98`
to `2a9ed62` on the machine that built it, and of no later commit. Another
machine may route it differently even at twelve threads (T20 below). At eight threads the flow gives another
routing, T19 (run record section 25), whose repaired layout has 11
scan-enable pins of the cipher's clock gates over 120 ps and 15 violations
of the router's checker between restored clock wires and signal nets.
Sign-off's routing check fails 8 of its 10 items on it, at 9 of those 15
places, two of them shorts. The route_fix stage repairs the transitions
on its own extraction and routes again the signal net of each such
violation. At `015c654` that stage on T19's repaired layout left no
transition over the limit and 2 of the 15 violations, corner spacings
that were there before it unchanged and that sign-off's routing check
does not report, and sign-off's routing check on T19's final database
passes (5 of 5 items). The views, the full sign-off run and the own
checks have not yet run on it, so the default build is not signed off.
The routing at eight threads also differs between machines: T20, `make
final` on eight threads from a clean checkout of `d061c5c` on another
machine (run record section 26), repeats T19 up to global routing and
then routes another layout, whose repaired state has 19 checker
violations between clock and signal nets, among them T19's two shorts and
the third short, V2 cut short and M4 corner spacing reported elsewhere.
T20's route_fix stage had not ended when the run was stopped.

The earlier plan to add the revocation as an ECO on T16's layout did not
route (runs E0 to E2, run record section 21). Its scripts and patches
(`flow/eco*.tcl`, `scripts/eco_*`, `eco/key_revocation/`) stay in the tree
outside the build and CI, and `make eco` runs them at `e36b139`, whose
patches carry both mends.

**Release 1.4, run T16.** The release run, `signoff run
signoff/aydin_gcm.toml --release` at `4a12bf7`, ended **SIGNOFF PASS**
with 30 checks passed and all six planted faults caught. Release 1.4
carries both defects above. Its views are at `3e61715` in `handoff/`, and
`make signoff` on eight threads built it at that commit (on another
machine the router may route it differently). The release notes are in
`doc/release_notes.rst`, and the run records of T16 and its views are
sections 19 and 20 of `runs/README.rst`.

Releases 1.0 to 1.3 are described in `doc/release_notes.rst`. The outline
is held at 283.500 x 177.120 um.

## Targets

The table gives each target of the specification against the figures of
run T16 (release 1.4, `d1b5648`) and of run T18 (release 1.5, T17's
layout from `600fd18` through the route_fix stage of `cef2b98`). T18's
figures are those of its release run at `f137ed8` and of the project's
own checks in its `make signoff`. Runs are described in `runs/README.rst`.

| Target | Specification | Release 1.4 (T16) | Release 1.5 (T18) | Met (T18) |
|---|---|---|---|---|
| Setup, every mode and corner, derates and 30 ps uncertainty | WNS >= 0 | +40.1 ps at SS | +31.6 ps at SS | yes |
| Hold, every mode and corner, derates and 10 ps uncertainty | >= 0 | +8.1 ps at FF | +10.2 ps at FF | yes |
| Bench on the RTL and the synthesized and final netlists | every run passes | 16 of 16 on the RTL, 24 of 24 on the netlists | 16 of 16 on the RTL, 24 of 24 on the netlists | yes |
| Skew, all registers | <= 80 ps | 45.9 ps SS, 33.2 ps FF | 63.1 ps SS, 43.2 ps FF | yes |
| Insertion delay | <= 350 ps | 314.0 ps SS, 210.8 ps FF | 313.0 ps SS, 210.7 ps FF | yes |
| Clock slew, every tree pin | <= 60 ps | 44.4 ps SS, 33.3 ps FF (own check), 35.0 ps (sign-off) | 44.4 ps SS, 36.4 ps FF (own check), 34.3 ps TT (sign-off) | yes |
| Port registers about the mean arrival | within 45.5 ps | sign-off's port skew check passes | at most 20.1 ps from the mean at SS | yes |
| Data transition | <= 120 ps | none over | none over; worst 104.3 ps at SS | yes |
| Clock nets above the leaves on M6 and M7, leaf nets on M2 to M5 | every net | every net, apart from pin access | every net, apart from pin access | yes |
| Hold buffers | < 8% of cell area | 2.92% | 2.83% | yes |
| SLVT share | <= 28% of cells | 2.76% | 2.68% | yes |
| Static IR drop | <= 2% per rail | 1.27% VDD, 1.28% VSS (estimate) | 1.62% VDD, 1.33% VSS (estimate) | yes |
| Starting utilization | 52% | 52.11% | 52.22% | yes |
| Outline | 1.6:1, long edge south, at most 50,214 um2 | 283.500 x 177.120 um | 283.500 x 177.120 um | yes |
| Scan | 16 balanced chains | 16 chains of 1,053 or 1,054 flops, 2 lockup latches, flushed | 16 chains of 1,053 or 1,054 flops, 2 lockup latches, flushed (54 passed) | yes |
| Share separation, single mask use | no fault | no fault on the final netlist | no fault on the final netlist (19,046 registers) | yes |
| Routing, DRC and LVS | no violation | router 0, sign-off's routing check, deck and LVS pass | router 0, sign-off's routing check, deck (105 of 522 windows) and LVS pass | yes |
| Timing views against the block's own timing | within 2 ps | 0.1 ps at SS and FF | 0.1 ps at SS (532 figures on 64 ports) and FF (540 on 66) | yes |
| Sustained 1 KB workload | <= 42 cycles a block | 40.47 | 40.47 | yes |
| Mutants | 26 of 30, 14 of 20 in control | sign-off's mutants check passes | 28 of 30, 20 of 20 | yes |
| Coverage | 90% of lines and of branches | sign-off's coverage check passes | 100% and 100% | yes |
| Power on the workload | none | 112.2 mW at TT (estimate) | 111.0 mW at TT (estimate) |  |
| Cells | about 50,000 | 113,738 placed and routed | 92,320 at synthesis, 113,769 placed and routed | off the estimate |

The cell count is about twice the planned 50,000. `LANES` = 4 is the
smallest count that meets the throughput goal, so the planned size was
corrected in the specification instead, and the design was neither padded
nor cut. The locked `cells` limit of 100,000 is a ceiling against that
estimate. Figures that rest on the SRAMs' typical-only timing view are
estimates.

The exit criteria stand as follows.

| Exit criterion | Release 1.4 (T16) | Release 1.5 (T18) | Met (T18) |
|---|---|---|---|
| 1. Sign-off at SS and FF with the derates and transition limits | release run SIGNOFF PASS, 30 checks | release run SIGNOFF PASS, 31 checks | yes |
| 2. Every clock net above the leaves on M6 and M7 apart from pin access | every net | every net, and every leaf net on M2 to M5 | yes |
| 3. Sustained workload within 5% of 40 cycles a block | 40.47 cycles | 40.47 cycles | yes |
| 4. Views delivered from a run that meets 1 to 3 | T16's views at `4a12bf7` | T18's views in `handoff/` at `f137ed8` | yes |

## Status

Closed: the specification, interface, integration notes, review table and
release notes (`doc/`), the Python reference model (`model/`,
`tests/model/`), the RTL of release 1.5 at `LANES` = 4 (`rtl/`), the
self-checking testbench with twelve runs (`tb/`), unit benches
(`tests/unit/`), constraints for `func` and `shift` (`constraints/`), the
flow from synthesis through scan stitching, clock tree, routing, repair on
the routed layout and GDS (`flow/`), the hand-off views (`make views`), and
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
- `make signoff` at its default of eight threads is not signed off.
  T19's final database at `015c654` passes sign-off's routing check, and
  its flow extraction shows no transition over the limit, setup +27.3 ps
  and hold +7.3 ps with both corners loaded. Its views are not written,
  `handoff/` still holds T18's (which sign-off's rebuilt check compares),
  and neither the full sign-off run nor the own checks have run on it.
- The route_fix stage routes clock nets again in its first round only,
  since a clock net given to a later router run in the same session was
  left without a wire; a violation whose signal net comes back unchanged
  is left as it is. Its checker counts six markers on T19 that sign-off's
  routing check does not report, two of which stay after the stage.
- A `make signoff` of `2a9ed62` on eight threads elsewhere reported a
  third short (`u_aes/byte_clk[41]_clone_1` to `u_aes/u_share2/net24333`),
  a cut short on V2 and a corner spacing at 133.519/54.612 um that T19's
  repaired layout does not have. T20's repaired layout has all three,
  with the same nets. Whether the route_fix stage clears them on T20 is
  not yet known.
- The repair's router pass writes the block back with none of the 2,677
  clock wires, which are then encoded again as saved, so signal nets that
  the pass routed can end over or beside a clock wire. The restore is
  unchanged, and the route_fix stage finds such violations with the
  router's checker and routes those nets again. The router's checker also
  reports about 500 markers without a clock net on layouts that the router
  left clean, most along the edges of its own tiles, and the stage leaves
  them to sign-off's routing check.
- The repair after routing times its new buffers' nets without wires, so
  a routed layout can end with transitions over the limit (11 scan-enable
  pins at eight threads). The route_fix stage repairs them again on its
  own extraction.
- The bench's weaknesses on the revoke: a revoke at exactly the port
  load's acceptance edge is reached only by a sweep within one edge; where
  `key_ready` is already low with the unit idle the registering edge is not
  seen and the model falls back to the window rule; the erase bound counts
  as met while an earlier packet of the flow is in flight; after a core
  reset during an erase, the rule that each share word holds its old value
  or zero is not checked at the SRAMs; and the unit bench checks the
  staging registers after the erase, not at the registering edge.
- The tests of the two mends hit narrow windows. The sequencer bench's slot
  case shows the old fault only where the subkey job meets the short
  packet's fill at offsets 0 and +1 and the egress takes the short
  packet's commit at once, which the case holds; it reads three sequencer
  signals to prove that the alignment was reached. The `status_reset` test
  shows the old fault at one reset offset (20 clk edges at the bench's
  clock ratio), and no answer in it carries the error bit or reads the
  state after the reset, so those two accepted outcomes are never seen.
  The STATUS read that `revoke_resets` sends right after a core reset is
  not checked. The bench's `slot_order` test sends the same case through
  the ports in twelve rounds, which reach the alignment in about seven
  (counted once with a probe at `LANES` = 4 and 6), but the bench cannot
  count the alignment itself, since it reads no internal signal, and CI
  runs it at `LANES` = 4 only.
- The bench lets a revoke that any core reset meets before its answer get
  the error bit or not. The interface allows either only within 4
  `ring_clk` cycles of a reset edge, and the bench does not check that
  window.
- The repair after global routing takes most of the 4,395 s global-routing
  stage (T16), since it routes each buffered net again.
- The strap pairs at the SRAMs' rail ends run the full height of the core,
  also below the SRAMs, where they are not needed; at global routing one
  clock leaf net went 222 um round the column west of the IV SRAM (review row
  D17), which the guide rule now catches. Limiting the pairs to the SRAMs'
  rows has not been done.
- Two mutants survive sign-off's draw, since neither can reach a port. A
  Trivium state bit of generator 4 changes only mask values, which cancel in
  every output; the unit bench in `tests/unit/mask_gen` compares all nine
  generators with the model's vectors and fails on that mutant. The ring
  node's first port-reset stage never reset is hidden by the node's internal
  reset for every reset that spans a ring clock edge, which section 8.3 of
  the interface requires.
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
floorplan and scan-chain checks, and the unit benches and the model test.

From a clean checkout, `make signoff` builds every stage to the final
database and GDS, writes the hand-off views into `build/views/`, and runs
`signoff run signoff/aydin_gcm.toml`, which records its figures in
`runs/signoff.csv`, and the project's own checks against the views in
`handoff/`. It fails where any of its checks fails. The own checks are the
clock layers, skew, insertion delay and clock slew at SS and FF in both
modes, hold-buffer and SLVT shares, the floorplan and scan chains on the
final database, share separation on the final netlist, the scan flush
simulation and the four-state reset simulation on the final netlist, the
committed timing views against the block's own timing at SS and FF
(`check-models`), and the pins of the abstract, GDS, netlist and timing
views (`check-pins`).

The locked limits of the revocation, `signoff/aydin_gcm_revoke.limits.toml`,
are equal to `signoff/aydin_gcm.limits.toml`, which `signoff/aydin_gcm.toml`
includes, so one configuration judges release 1.5 against both.

`make views VIEW_RUN=NAME` writes the views into `build/views/`, and `make
handoff` copies the small ones into `handoff/`. `make clock-histogram`
writes the registers' clock arrivals at SS on the final database, as in
`runs/t18_clock_arrivals.txt`, and `make image IMAGE_DB=build/final.odb`
draws the layout picture. `make area-table` gives the cells, flops and
area of each unit of `build/synth.v` (or of `AREA_NETLIST`) for the
specification's section 2. Every stage keeps its database in `build/` and
runs again only when the content of its inputs changes.

The project needs the machine's `signoff` command (sign-off is its verdict,
and only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`
with the asap7 platform, OpenROAD, Yosys, z3, Verilator, Icarus Verilog,
KLayout and Python 3.11 with its standard library.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design of release 1.5, one module per file |
| `eco/key_revocation/` | the revocation as patches to release 1.4's sources, for the ECO scripts at `e36b139` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, Tcl hooks and the ECO's scripts (`eco*.tcl`) |
| `scripts/` | the project's own checks, and the ECO's scripts (`eco_*`) |
| `signoff/` | sign-off configuration, locked limits, open items |
| `tests/` | unit benches, scan and reset benches, test cases, fixtures and planted faults |
| `handoff/` | the small hand-off views |
| `runs/` | run table, records and the layout picture |
