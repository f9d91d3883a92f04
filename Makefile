# ============================================================================
# Makefile
# Flow, check and CI targets for aydin_gcm
# ============================================================================

BUILD_DIR ?= build
NUM_CORES ?= 8
PYTHON    ?= python3.11
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
TOP_FILE  ?= rtl/aydin_gcm.v

BUILD   := $(abspath $(BUILD_DIR))
RESULTS := $(BUILD)/orfs/results/asap7/aydin_gcm/base

export GRADE_SDC := $(BUILD)/grade.sdc

# The platform writes its own list over DONT_USE_CELLS, so the full list goes
# on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Synthesis maps to LVT and RVT only. SLVT is left to timing repair, which
# takes it only where a path needs it, so the SLVT share stays low.
SYNTH_DONT_USE = $(DONT_USE_CELLS) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD)/orfs \
	NUM_CORES=$(NUM_CORES) \
	RTL_FILES="$(abspath $(RTL_FILES))" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------

# A stage runs again only when the content of what it reads changes: its
# sources, its settings and the key of the stage before it. $(1) stage,
# $(2) command that prints its inputs, $(3) stage before, $(4) its database.
define run_stage
@mkdir -p $(BUILD); \
key=$$( { $(2); echo '$(SYNTH_DONT_USE) $(RTL_FILES)'; cat $(BUILD)/$(3).key; } | sha256sum | cut -c1-64 ); \
if [ -f $(4) ] && [ "$$key" = "$$(cat $(BUILD)/$(1).key 2>/dev/null)" ]; then \
  echo "$(1): inputs unchanged, $(notdir $(4)) kept"; \
else \
  rm -f $(BUILD)/$(1).key; \
  start=$$(date +%s); \
  $(MAKE) --no-print-directory do-$(1) || exit 1; \
  echo "$(1): $$(( $$(date +%s) - start )) s on $(NUM_CORES) threads" | tee $(BUILD)/$(1).time; \
  echo $$key > $(BUILD)/$(1).key; \
fi
endef

# Each stage reads config.mk up to the header of the section after its own,
# matched as a whole line: matched as a prefix, '# Routing' ended the tree
# stage's range at '# Routing layers', so that the tree stage's key left out
# every clock tree setting.
comma := ,
SYNTH_SETTINGS = sed -n '1$(comma)/^\# Floorplan$$/p' flow/config.mk
FLOW_SETTINGS  = sed -n '1$(comma)/^\# Clock tree$$/p' flow/config.mk; \
	cat constraints/func.sdc constraints/flow.sdc flow/supply_connect.tcl
TREE_SETTINGS  = sed -n '1$(comma)/^\# Routing$$/p' flow/config.mk; \
	cat constraints/func.sdc constraints/flow.sdc flow/parasitics.tcl
ROUTE_SETTINGS = sed -n '1$(comma)/^\# Repair after routing$$/p' flow/config.mk; \
	cat constraints/func.sdc constraints/flow.sdc flow/parasitics.tcl
LATE_SETTINGS  = cat flow/config.mk constraints/func.sdc constraints/flow.sdc flow/parasitics.tcl

# Stages after the tree read the SDC with the tree built, so that port
# budgets count from the registers' mean clock arrival.
TREE_SDC = printf 'set ::clock_tree_built 1\nsource $(CURDIR)/constraints/flow.sdc\n' >

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------

.PHONY: grade
grade:
	@mkdir -p $(BUILD)
	@$(ORFS) run RUN_LOG_NAME_STEM=grade RUN_SCRIPT=$(CURDIR)/flow/grade.tcl > $(BUILD)/grade.log 2>&1 \
		|| { cat $(BUILD)/grade.log; exit 1; }
	@grep "^grade:" $(BUILD)/grade.log
	@sha256sum < $(GRADE_SDC) | cut -c1-64 > $(BUILD)/grade.key

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth do-synth
synth: grade
	$(call run_stage,synth,cat $(RTL_FILES); $(SYNTH_SETTINGS),grade,$(BUILD)/synth.odb)

do-synth:
	rm -f $(RESULTS)/1_*
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	cp $(RESULTS)/1_synth.odb $(BUILD)/synth.odb

# Cells, flops and area of each unit of a synthesized netlist, with the
# block cipher's parts, as tables for the specification.
AREA_NETLIST ?= $(BUILD)/synth.v
AREA_EXPAND  ?= aes_masked

.PHONY: area-table
area-table:
	@mkdir -p $(BUILD); rm -f $(BUILD)/area_by_unit.rst
	@$(ORFS) run RUN_LOG_NAME_STEM=area_by_unit RUN_SCRIPT=$(CURDIR)/scripts/area_by_unit.tcl CORNERS=slow \
		AREA_NETLIST=$(abspath $(AREA_NETLIST)) AREA_EXPAND=$(AREA_EXPAND) AREA_TABLE=$(BUILD)/area_by_unit.rst \
		> $(BUILD)/area_by_unit.log 2>&1; status=$$?; \
	grep "^area_by_unit" $(BUILD)/area_by_unit.log || tail -n 20 $(BUILD)/area_by_unit.log; exit $$status

# ----------------------------------------------------------------------------
# Floorplan: size, scan flops, macros, pins, taps, power grid
# ----------------------------------------------------------------------------

FLOORPLAN_INPUTS = flow/floorplan.tcl flow/scan_replace.tcl flow/netlist_paths.tcl \
	flow/macro_place.tcl flow/pin_place.tcl flow/pdn.tcl flow/south_pin_order.txt \
	flow/fastroute.tcl

.PHONY: floorplan do-floorplan
floorplan: synth
	$(call run_stage,floorplan,cat $(FLOORPLAN_INPUTS); $(FLOW_SETTINGS),synth,$(BUILD)/floorplan.odb)

# write_sdc drops derates, transition limits and case analysis, so every
# stage that times the design reads the committed SDC itself.
do-floorplan:
	cp constraints/flow.sdc $(RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan
	cp constraints/flow.sdc $(RESULTS)/2_floorplan.sdc
	cp $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan.odb

# ----------------------------------------------------------------------------
# Placement and scan chains
# ----------------------------------------------------------------------------

REPORTS := $(BUILD)/orfs/reports/asap7/aydin_gcm/base

# The chains are stitched at the end of global placement, and the chain list
# for the scan flush simulation lands in the build folder.
.PHONY: global_place do-global_place place do-place
global_place: floorplan
	$(call run_stage,global_place,cat flow/scan_stitch.tcl flow/netlist_paths.tcl flow/mode_buffers.tcl; $(FLOW_SETTINGS),floorplan,$(BUILD)/global_place.odb)

do-global_place:
	cp constraints/flow.sdc $(RESULTS)/2_floorplan.sdc
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $(BUILD)/global_place.odb
	cp $(REPORTS)/scan_chains.txt $(BUILD)/scan_chains_placed.txt
	cp $(REPORTS)/scan_excluded.txt $(BUILD)/

place: global_place
	$(call run_stage,place,cat flow/report_timing.tcl; $(FLOW_SETTINGS),global_place,$(BUILD)/place.odb)

do-place:
	cp constraints/flow.sdc $(RESULTS)/2_floorplan.sdc
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(RESULTS)/3_place.odb $(BUILD)/place.odb
	$(ORFS) run RUN_LOG_NAME_STEM=place_timing RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl \
		CORNERS=slow GRADE_ROLE=slow TIMING_DB=$(BUILD)/place.odb TIMING_REPORT=$(BUILD)/place_timing.txt \
		> /dev/null
	cat $(BUILD)/place_timing.txt

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

CTS_INPUTS = flow/cts_pre.tcl flow/cts_post.tcl flow/scan_reorder.tcl

.PHONY: cts do-cts
cts: place
	$(call run_stage,cts,cat $(CTS_INPUTS); $(TREE_SETTINGS),place,$(BUILD)/cts.odb)

do-cts:
	cp constraints/flow.sdc $(RESULTS)/3_place.sdc
	$(ORFS) do-4_1_cts do-4_cts
	cp $(RESULTS)/4_cts.odb $(BUILD)/cts.odb
	cp $(REPORTS)/scan_chains_cts.txt $(BUILD)/scan_chains.txt
	$(TREE_SDC) $(RESULTS)/4_cts.sdc
	-$(MAKE) --no-print-directory -k check-clock-tree check-cells FINAL_DB=$(BUILD)/cts.odb \
		CHECKS=$(BUILD)/checks_cts CHECK_PARASITICS=placement

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

ROUTE_INPUTS = flow/fastroute.tcl flow/route_pre.tcl

.PHONY: global_route do-global_route route do-route
global_route: cts
	$(call run_stage,global_route,cat $(ROUTE_INPUTS); $(ROUTE_SETTINGS),cts,$(BUILD)/global_route.odb)

do-global_route:
	$(TREE_SDC) $(RESULTS)/4_cts.sdc
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $(BUILD)/global_route.odb
	$(TREE_SDC) $(RESULTS)/5_1_grt.sdc
	-$(MAKE) --no-print-directory -k check-clock-tree check-cells FINAL_DB=$(BUILD)/global_route.odb \
		CHECKS=$(BUILD)/checks_global_route CHECK_PARASITICS=global_routing

route: global_route
	$(call run_stage,route,cat flow/route_guides.tcl flow/fixed_wires.tcl flow/clock_route.tcl flow/route_post.tcl; $(LATE_SETTINGS),global_route,$(BUILD)/detail_route.odb)

# The routing session's own database lost the router's patches to the
# extraction of the repair after routing (route_post.tcl), so the layouts
# come from the copies saved before each extraction: the repaired one where
# the repair was routed, else the one as first routed.
do-route:
	$(TREE_SDC) $(RESULTS)/5_1_grt.sdc
	cp $(BUILD)/global_route.odb $(RESULTS)/5_1_grt.odb
	for pass in first 1 2 3 leaf last; do \
	  log=$(BUILD)/clock_route_$$pass.log; \
	  CLOCK_ROUTE_PASS=$$pass $(ORFS) run RUN_LOG_NAME_STEM=5_2_route_clock_$$pass \
	    RUN_SCRIPT=$(CURDIR)/flow/clock_route.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  grep "FLW-09" $$log; \
	done
	grep -q "FLW-0938" $(BUILD)/clock_route_last.log || { echo "clock_route: no end in $(BUILD)/clock_route_last.log"; exit 1; }
	$(ORFS) do-5_2_route
	if [ -f $(RESULTS)/5_2_route_repaired.odb ]; then \
	  cp $(RESULTS)/5_2_route_repaired.odb $(BUILD)/detail_route.odb; \
	else \
	  cp $(RESULTS)/5_2_route_drt.odb $(BUILD)/detail_route.odb; \
	fi
	cp $(RESULTS)/5_2_route_drt.odb $(BUILD)/detail_route_unrepaired.odb

# The filler step needs a legal placement. Where the repair after routing
# left cells overlapping, the layout from before the repair goes on instead.
# On the layout chosen, route_eco.tcl repairs the transitions that the
# extraction before it shows, and routes again every net in the router's
# own violations and any leaf clock net above M5. Extraction and ECO take
# turns, at most twice, until the layout has neither or the violations
# left are ones that the ECO's last round did not move.
.PHONY: route_fix do-route_fix
route_fix: route
	$(call run_stage,route_fix,cat flow/route_fix.tcl flow/route_extract.tcl flow/route_eco.tcl; $(LATE_SETTINGS),route,$(BUILD)/route.odb)

do-route_fix:
	cp $(BUILD)/detail_route.odb $(RESULTS)/5_2_route.odb
	$(TREE_SDC) $(RESULTS)/5_1_grt.sdc
	$(ORFS) run RUN_LOG_NAME_STEM=5_2_route_fix RUN_SCRIPT=$(CURDIR)/flow/route_fix.tcl \
		> $(BUILD)/route_fix.log 2>&1 || { tail -n 20 $(BUILD)/route_fix.log; exit 1; }
	grep "FLW-09" $(BUILD)/route_fix.log
	if grep -q "^route_fix: unrepaired" $(BUILD)/route_fix.log; then \
	  cp $(BUILD)/detail_route_unrepaired.odb $(RESULTS)/5_2_route.odb; \
	elif ! grep -q "^route_fix: repaired" $(BUILD)/route_fix.log; then \
	  echo "route_fix: no verdict in $(BUILD)/route_fix.log"; exit 1; \
	fi
	for pass in 1 2 3; do \
	  log=$(BUILD)/route_extract_$$pass.log; \
	  $(ORFS) run RUN_LOG_NAME_STEM=5_2_route_extract_$$pass RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl \
	    ROUTE_SPEF=$(RESULTS)/5_2_route_fix_$$pass.spef > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  grep "^route_extract: " $$log || { echo "route_extract: no count in $$log"; exit 1; }; \
	  if [ $$pass -gt 1 ] && grep -q "^route_extract: 0 transition" $$log \
	    && grep -q "^route_eco: clean\|^route_eco: .*unmoved" $(BUILD)/route_eco_$$((pass - 1)).log; then break; fi; \
	  [ $$pass -lt 3 ] || break; \
	  log=$(BUILD)/route_eco_$$pass.log; \
	  $(ORFS) run RUN_LOG_NAME_STEM=5_2_route_eco_$$pass RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl \
	    ROUTE_SPEF=$(RESULTS)/5_2_route_fix_$$pass.spef > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  grep "FLW-098\|^route_eco: " $$log; \
	  grep -q "^route_eco: " $$log || { echo "route_eco: no verdict in $$log"; exit 1; }; \
	  if grep -q "^route_eco: unchanged" $$log; then break; fi; \
	done
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(BUILD)/route.odb

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

.PHONY: final do-final
final: route_fix
	$(call run_stage,final,$(LATE_SETTINGS),route_fix,$(BUILD)/final.gds)

do-final:
	$(TREE_SDC) $(RESULTS)/5_route.sdc
	$(ORFS) do-6_1_fill do-6_1_fill.sdc
	$(TREE_SDC) $(RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(RESULTS)/6_final.gds $(BUILD)/final.gds
	cp $(RESULTS)/6_final.v $(BUILD)/final.v

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, final netlist with scan, abstract, a timing view at SS with the
# grade's late derates and one at FF with its early ones, parasitics, the
# constraints of each mode with the grade's rules, the south-edge pin order,
# and a manifest naming the commit, the run and each file's checksum. Each
# corner and mode has a session of its own. VIEW_RUN names the run that built
# the database.
VIEWS        ?= $(BUILD)/views
VIEW_FROM    ?= $(BUILD)/final
HANDOFF      ?= handoff
VIEW_RUN     ?=
VIEW_SESSIONS = slow:func fast:func slow:shift
HANDOFF_FILES = aydin_gcm.lef aydin_gcm_ss.lib aydin_gcm_ff.lib aydin_gcm_func.sdc \
	aydin_gcm_shift.sdc south_pin_order.txt manifest.txt

.PHONY: views write-views handoff
views: final
	@$(MAKE) --no-print-directory write-views

# VIEW_FROM names the database, GDS and netlist without their extension.
write-views:
	@test -n "$(VIEW_RUN)" || { echo "views: name the run, as in make views VIEW_RUN=T5"; exit 1; }
	rm -rf $(VIEWS); mkdir -p $(VIEWS)
	for session in $(VIEW_SESSIONS); do \
	  corner=$${session%:*}; mode=$${session#*:}; log=$(VIEWS)_$${corner}_$$mode.log; \
	  $(ORFS) run RUN_LOG_NAME_STEM=views_$${corner}_$$mode RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
	    CORNERS=$$corner GRADE_ROLE=$$corner VIEW_MODE=$$mode VIEW_DB=$(VIEW_FROM).odb \
	    VIEW_DIR=$(VIEWS) > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	done
	cp $(VIEW_FROM).gds $(VIEWS)/aydin_gcm.gds
	cp $(VIEW_FROM).v $(VIEWS)/aydin_gcm.v
	cp flow/south_pin_order.txt $(VIEWS)/
	sh scripts/views_manifest.sh $(VIEWS) "$(VIEW_RUN)" > $(VIEWS)/manifest.txt
	ls -l $(VIEWS)

# The small views are committed in handoff/, and sign-off's rebuilt check
# holds them equal to the built ones. The GDS, netlist and parasitics are
# named by checksum in the manifest only.
handoff:
	for file in $(HANDOFF_FILES); do cp $(VIEWS)/$$file $(HANDOFF)/$$file || exit 1; done

# ----------------------------------------------------------------------------
# Hand-off checks
# ----------------------------------------------------------------------------

# The committed timing views against the block's own timing on the final
# database, SS and FF each in a session of its own. With MODEL_SPEF_DIR set
# (sign-off's parasitics folder), its SS.spef and FF.spef are read in place
# of an extraction made here.
MODEL_DIR      ?= $(HANDOFF)
MODEL_SPEF_DIR ?=
MODEL_CORNERS   = slow:ss:SS fast:ff:FF

.PHONY: check-models check-pins
check-models:
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/check_models.txt
	@status=0; for entry in $(MODEL_CORNERS); do \
	  corner=$${entry%%:*}; view=$${entry#*:}; view=$${view%%:*}; kit=$${entry##*:}; \
	  spef=; [ -z "$(MODEL_SPEF_DIR)" ] || spef=$(abspath $(MODEL_SPEF_DIR))/$$kit.spef; \
	  log=$(CHECKS)/check_models_$$corner.log; \
	  $(ORFS) run RUN_LOG_NAME_STEM=check_models_$$corner RUN_SCRIPT=$(CURDIR)/scripts/check_models.tcl \
	    CORNERS=$$corner GRADE_ROLE=$$corner CHECK_DB=$(abspath $(FINAL_DB)) CHECK_SPEF=$$spef \
	    CHECK_MODEL=$(abspath $(MODEL_DIR))/aydin_gcm_$$view.lib \
	    CHECK_REPORT=$(CHECKS)/check_models.txt > $$log 2>&1 || status=1; \
	  grep "^check_models" $$log || { echo "check_models: FAIL at $$corner, see $$log"; status=1; }; \
	done; exit $$status

# The committed abstract and timing views, the GDS and the netlist name the
# same pins, and the abstract's south edge follows the committed pin order.
PINS_GDS     ?= $(BUILD)/final.gds
PINS_NETLIST ?= $(BUILD)/final.v

check-pins:
	$(PYTHON) scripts/check_pins.py $(MODEL_DIR)/aydin_gcm.lef $(PINS_GDS) $(PINS_NETLIST) \
		flow/south_pin_order.txt $(MODEL_DIR)/aydin_gcm_ss.lib $(MODEL_DIR)/aydin_gcm_ff.lib

IMAGE_DB ?= $(BUILD)/place.odb

.PHONY: image
image:
	$(ORFS) run RUN_LOG_NAME_STEM=image RUN_SCRIPT=$(CURDIR)/flow/image.tcl \
		IMAGE_DB=$(abspath $(IMAGE_DB)) IMAGE_FILE=$(abspath $(basename $(IMAGE_DB))).png

# ----------------------------------------------------------------------------
# CI flow and checks
# ----------------------------------------------------------------------------

CHECK_DB ?= $(BUILD)/global_place.odb

# Global placement, then a check of the constraints, the macros and the supplies.
.PHONY: ci-flow
ci-flow: global_place
	$(ORFS) run RUN_LOG_NAME_STEM=ci_checks RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl \
		CHECK_DB=$(CHECK_DB) CHECK_GRID_FIXED_ONLY=1 > $(BUILD)/ci_checks.log 2>&1; status=$$?; \
	grep "^ci_checks:" $(BUILD)/ci_checks.log; exit $$status

.PHONY: early
early: global_place
	signoff run signoff/aydin_gcm.toml --early $(CHECK_DB)

.PHONY: pin-order
pin-order:
	$(PYTHON) scripts/south_pin_order.py $(TOP_FILE) flow/south_pin_order.txt

# The committed pin order must match the top's ports, and the placed design
# must meet the floorplan targets.
.PHONY: check-floorplan
check-floorplan: global_place
	$(PYTHON) scripts/south_pin_order.py $(TOP_FILE) $(BUILD)/south_pin_order.txt
	diff flow/south_pin_order.txt $(BUILD)/south_pin_order.txt
	$(ORFS) run RUN_LOG_NAME_STEM=check_floorplan RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
		FLOORPLAN_DB=$(BUILD)/floorplan.odb CHECK_DB=$(CHECK_DB) > $(BUILD)/check_floorplan.log 2>&1; status=$$?; \
	grep "^check_floorplan" $(BUILD)/check_floorplan.log; exit $$status

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chains traced in a database must match the chain list and the scan
# targets. The chains are stitched in placement order and reordered by clock
# leaf after the tree; scan_chains.txt, the final order, feeds the scan
# flush simulation.
SCAN_DB      ?= $(BUILD)/global_place.odb
SCAN_LIST    ?= $(BUILD)/scan_chains_placed.txt
SCAN_NETLIST ?= $(BUILD)/synth.v

.PHONY: check-scan
check-scan: global_place
	$(ORFS) run RUN_LOG_NAME_STEM=check_scan RUN_SCRIPT=$(CURDIR)/scripts/check_scan.tcl \
		CHECK_DB=$(SCAN_DB) CHECK_CHAINS=$(SCAN_LIST) CHECK_NETLIST=$(SCAN_NETLIST) \
		> $(BUILD)/check_scan.log 2>&1; status=$$?; \
	grep "^check_scan" $(BUILD)/check_scan.log; exit $$status

# ----------------------------------------------------------------------------
# Share separation
# ----------------------------------------------------------------------------

# No register's input cone holds every share of one value, and every mask
# bit reaches one consumer, on the synthesized netlist.
.PHONY: check-shares
check-shares: synth
	BUILD_DIR=$(BUILD) PYTHON=$(PYTHON) bash scripts/test_check_shares.sh
	bash scripts/netlist_json.sh $(BUILD)/synth.v $(BUILD)/synth.json
	$(PYTHON) scripts/check_shares.py $(BUILD)/synth.json scripts/share_rules.txt > $(BUILD)/check_shares.log; \
	status=$$?; tail -n 40 $(BUILD)/check_shares.log; exit $$status

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

# No control output is unknown after both resets, from an all-X start.
.PHONY: reset-sim
reset-sim:
	BUILD_DIR=$(BUILD) sh scripts/reset_sim.sh

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

.PHONY: unit-tests ci
unit-tests:
	@for test in tests/unit/*/run.sh; do \
	  [ -f $$test ] || continue; \
	  echo "== $$test"; bash $$test || exit 1; \
	done
	@if [ -f tests/model/test_model.py ]; then $(PYTHON) tests/model/test_model.py; fi

ci:
	signoff run signoff/aydin_gcm.toml --only lock,design,bench,coverage,mutants
	$(MAKE) check-shares
	$(MAKE) reset-sim
	$(MAKE) ci-flow
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-scan
	$(MAKE) unit-tests

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The project's own checks on the final database, for the targets that the
# sign-off command does not measure. Each writes its figures to CHECKS.
CHECKS   ?= $(BUILD)/checks
FINAL_DB ?= $(BUILD)/final.odb
OWN_CHECK = $(ORFS) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(CURDIR)/scripts/$(1).tcl \
	CHECK_DB=$(FINAL_DB) CHECK_REPORT=$(CHECKS)/$(1).txt > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	grep "^$(1)" $(CHECKS)/$(1).log; exit $$status

.PHONY: check-clock-layers check-clock-tree check-cells check-scan-final
check-clock-layers:
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/check_clock_layers.txt
	@$(call OWN_CHECK,check_clock_layers)

check-cells:
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/check_cells.txt
	@$(call OWN_CHECK,check_cells)

# Skew, insertion delay and clock slew at SS and FF in both modes, one
# session each, on parasitics extracted from the routed database.
CHECK_PARASITICS ?= extracted

check-clock-tree:
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/check_clock_tree.txt
	@status=0; for corner in slow fast; do for mode in func shift; do \
	  log=$(CHECKS)/check_clock_tree_$${corner}_$$mode.log; \
	  $(ORFS) run RUN_LOG_NAME_STEM=check_clock_tree_$${corner}_$$mode \
	    RUN_SCRIPT=$(CURDIR)/scripts/check_clock_tree.tcl CORNERS=$$corner GRADE_ROLE=$$corner \
	    CHECK_MODE=$$mode CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_DB=$(FINAL_DB) \
	    CHECK_REPORT=$(CHECKS)/check_clock_tree.txt > $$log 2>&1 || status=1; \
	  grep "^check_clock_tree" $$log || status=1; \
	done; done; cat $(CHECKS)/check_clock_tree.txt; exit $$status

# Register clock arrivals at SS on the final database, for the run record
HISTOGRAM_SPEF   ?= $(BUILD)/signoff/aydin_gcm/parasitics/SS.spef
HISTOGRAM_REPORT ?= $(BUILD)/clock_arrivals.txt

.PHONY: clock-histogram
clock-histogram:
	$(ORFS) run RUN_LOG_NAME_STEM=clock_histogram RUN_SCRIPT=$(CURDIR)/scripts/clock_histogram.tcl \
	  CORNERS=slow GRADE_ROLE=slow HISTOGRAM_DB=$(FINAL_DB) HISTOGRAM_SPEF=$(HISTOGRAM_SPEF) \
	  HISTOGRAM_REPORT=$(HISTOGRAM_REPORT) > $(BUILD)/clock_histogram.log 2>&1 \
	  || { tail -n 20 $(BUILD)/clock_histogram.log; exit 1; }
	cat $(HISTOGRAM_REPORT)

check-scan-final:
	@$(MAKE) --no-print-directory check-scan SCAN_DB=$(FINAL_DB) SCAN_LIST=$(CHAINS)

# ----------------------------------------------------------------------------
# Gate-level simulations
# ----------------------------------------------------------------------------

# Every chain of the final netlist flushed in shift mode, and the four-state
# reset simulation on the same netlist.
NETLIST ?= $(BUILD)/final.v
CHAINS  ?= $(BUILD)/scan_chains.txt

.PHONY: scan-flush reset-sim-netlist check-shares-final check-floorplan-final
scan-flush:
	BUILD_DIR=$(BUILD) NETLIST=$(NETLIST) CHAINS=$(CHAINS) sh scripts/scan_flush.sh

reset-sim-netlist:
	BUILD_DIR=$(BUILD) NETLIST=$(NETLIST) sh scripts/reset_sim.sh

# Share separation and single mask use on the final netlist, with the scan
# enable held off.
check-shares-final:
	bash scripts/netlist_json.sh $(NETLIST) $(BUILD)/final.json
	$(PYTHON) scripts/check_shares.py $(BUILD)/final.json scripts/share_rules.txt > $(BUILD)/check_shares_final.log; \
	status=$$?; tail -n 40 $(BUILD)/check_shares_final.log; exit $$status

check-floorplan-final:
	@$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(FINAL_DB)

# Rebuilds the design to GDS, writes its views, then runs the sign-off
# command, which records its figures in runs/signoff.csv, and every own
# check against the committed views.
OWN_CHECKS = check-clock-layers check-clock-tree check-cells check-scan-final \
	check-floorplan-final check-shares-final scan-flush reset-sim-netlist \
	check-models check-pins
SIGNOFF_RUN ?= make signoff

.PHONY: signoff
signoff: final
	@$(MAKE) --no-print-directory write-views VIEW_RUN="$(SIGNOFF_RUN)"
	@status=0; \
	signoff run signoff/aydin_gcm.toml --record || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
