# ==============================================================================
# Makefile : synthesis, flow stages and checks of the copy engine
# ==============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
PROJECT_ROOT  := $(CURDIR)

include flow/settings.mk
include tests/tests.mk

PYTHON        ?= $(or $(PYTHON_EXE),python3)
RTL_FILES     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC_FILES     := $(wildcard constraints/*.sdc)
LOG_DIR       := $(BUILD_DIR)/logs
REPORT_DIR    := $(BUILD_DIR)/reports
OPENROAD      := openroad -threads $(NUM_CORES) -no_init -no_splash -exit

ORFS_RESULTS  := $(BUILD_DIR)/orfs/results/asap7/xce/base
ORFS          := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk PROJECT_ROOT=$(PROJECT_ROOT) \
                   WORK_HOME=$(PROJECT_ROOT)/$(BUILD_DIR)/orfs NUM_CORES=$(NUM_CORES) \
                   ASAP7_USE_VT="$(foreach vt,$(VT_TAGS),$(vt)VT)" DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: synth floorplan pdn scan global_place place clock_tree global_route route gds signoff early check-placed check-floorplan check-floorplan-fault image ci-flow hold-cells FORCE

FORCE:

# ------------------------------------------------------------------------------
# Content keys
# ------------------------------------------------------------------------------

# A stage runs again only when the hash of its input files and settings
# changes; the key file keeps its date otherwise.
define content_key
$(BUILD_DIR)/$(1).key: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

fresh-$(1): FORCE
	@product=$(BUILD_DIR)/$(if $(filter synth,$(1)),synth.v,$(1).odb); \
	test -f $$$$product || { echo "STALE $(1): $$$$product is missing"; false; }; \
	test -f $(BUILD_DIR)/$(1).key -a ! $(BUILD_DIR)/$(1).key -nt $$$$product \
	  || { echo "STALE $(1): $$$$product was not built from its key"; false; }; \
	{ sha256sum $(2); echo '$(3)'; } 2>/dev/null | sha256sum | cmp -s - $(BUILD_DIR)/$(1).key \
	  || { echo "STALE $(1): its inputs or settings differ from those it was built from"; false; }
endef

# A check never builds. Each reads its database through fresh-STAGE, which
# hashes that stage's inputs and settings again and fails, without building
# anything, when the database is missing or was built from other inputs.

# openroad stage: input database or netlist, script; the log's end is shown
# when the stage fails
define openroad_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	STAGE_IN=$(1) STAGE_OUT=$@.tmp $(OPENROAD) flow/$(2).tcl > $(LOG_DIR)/$(2).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/$(2).log; false; }
	mv $@.tmp $@
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Synthesis reads only the file list of design.json, whose names and contents
# the RTL files' hashes carry, so a change to the bench's entries keeps it.
$(eval $(call content_key,synth,$(RTL_FILES) flow/config.mk flow/port_registers.py,$(VT_TAGS) $(DONT_USE_CELLS) $(PORT_REGISTER_COPIES)))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.key
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(ORFS) clean_synth > /dev/null
	$(ORFS) do-yosys-canonicalize do-yosys > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; false; }
	cp $(BUILD_DIR)/orfs/reports/asap7/xce/base/synth_stat.txt $(REPORT_DIR)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@.tmp
	$(PYTHON) flow/port_registers.py $@.tmp $(PORT_REGISTER_COPIES) > $(LOG_DIR)/port_registers.log
	mv $@.tmp $@

synth: $(BUILD_DIR)/synth.v

# ------------------------------------------------------------------------------
# Floorplan, power grid, scan
# ------------------------------------------------------------------------------

FLOORPLAN_SETTINGS := $(DIE_WIDTH) $(DIE_HEIGHT) $(CORE_MARGIN) $(MACRO_HALO) $(COMPARE_CHANNEL) \
                      $(SOUTH_WEST_WIDTH) $(ROTATOR_BAND_HEIGHT) $(ROTATOR_DENSITY) $(TAP_DISTANCE) \
                      $(NORTH_PIN_LAYERS) $(WEST_PIN_LAYERS) $(VT_TAGS) $(TIE_CELLS) $(TIE_SEPARATION)

$(eval $(call content_key,floorplan,$(BUILD_DIR)/synth.v flow/floorplan.tcl flow/common.tcl,$(FLOORPLAN_SETTINGS)))
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.key
	$(call openroad_stage,$(BUILD_DIR)/synth.v,floorplan)

$(eval $(call content_key,pdn,$(BUILD_DIR)/floorplan.odb flow/pdn.tcl flow/common.tcl,$(PDN_TOP_LAYER) $(SLICE_STRAP_PITCH)))
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.key
	$(call openroad_stage,$(BUILD_DIR)/floorplan.odb,pdn)

$(eval $(call content_key,scan,$(BUILD_DIR)/pdn.odb flow/scan.tcl flow/common.tcl,))
$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.key
	$(call openroad_stage,$(BUILD_DIR)/pdn.odb,scan)

floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
scan: $(BUILD_DIR)/scan.odb

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

PLACE_SETTINGS := $(PLACE_DENSITY) $(PAD_SITES)$(if $(strip $(PAD_MASTERS)), $(PAD_MASTERS) $(PAD_MASTER_SITES)) $(PORT_BUDGET) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE_CELLS) \
                  $(SCAN_BUFFER) $(SYNC_FIRST_STAGES) $(SLEW_MARGIN)

$(eval $(call content_key,global_place,$(BUILD_DIR)/scan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/common.tcl $(SDC_FILES),$(PLACE_SETTINGS)))
$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/global_place.key
	$(call openroad_stage,$(BUILD_DIR)/scan.odb,global_place)

$(eval $(call content_key,place,$(BUILD_DIR)/global_place.odb flow/detail_place.tcl flow/common.tcl $(SDC_FILES),$(PLACE_SETTINGS)))
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.key
	$(call openroad_stage,$(BUILD_DIR)/global_place.odb,detail_place)

global_place: $(BUILD_DIR)/global_place.odb
place: $(BUILD_DIR)/place.odb

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

CLOCK_SETTINGS := $(CLOCK_GATE_SINKS) $(CLOCK_GATE_CELL) $(CLOCK_BALANCE_CELL) $(CLOCK_BALANCE_STEP) $(CLOCK_BALANCE_PASSES) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_BUF_DISTANCE) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) \
                  $(SRAM_CLOCK_BUFFER) $(SRAM_ADVANCE_SLOW) $(SRAM_ADVANCE_TOLERANCE) \
                  $(SRAM_ADVANCE_MIN_FAST) $(SRAM_TAP_REACH) $(SRAM_TAP_PASSES) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_CELLS) \
                  $(CLOCK_LEAF_SLEW) $(CLOCK_LEAF_PASSES) $(CLOCK_TRUNK_REACH) $(CLOCK_TRUNK_PASSES) $(CLOCK_TRUNK_SLEW) $(PAD_CLOCK_SITES) $(SCAN_REORDER_WINDOW) $(TREE_HOLD_MARGIN) \
                  $(PORT_LEAF_EARLY)

$(eval $(call content_key,clock_tree,$(BUILD_DIR)/place.odb flow/clock_tree.tcl flow/clock_gates.tcl flow/clock_leaves.tcl flow/scan_reorder.tcl flow/port_leaves.tcl flow/stage_timing.tcl flow/common.tcl $(SDC_FILES),$(PLACE_SETTINGS) $(CLOCK_SETTINGS)))
$(BUILD_DIR)/clock_tree.odb: $(BUILD_DIR)/clock_tree.key
	$(call openroad_stage,$(BUILD_DIR)/place.odb,clock_tree)

clock_tree: $(BUILD_DIR)/clock_tree.odb

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

GLOBAL_ROUTE_SETTINGS := $(ROUTING_ADJUSTMENT) $(SETUP_MARGIN) $(HOLD_MARGIN) $(SCAN_HOLD_MARGIN) $(PAD_CLOCK_SITES) $(CTS_BUFFERS) $(PORT_LEAF_LATE) \
                         $(PORT_LEAF_LATE_SLOW) $(PORT_LEAF_EARLY) $(CLOCK_CORRECTION_PASSES) $(SRAM_ROUTE_MIN_FAST) \
                         $(SRAM_ROUTE_MAX_SLOW) $(SRAM_ADVANCE_TOLERANCE) $(SRAM_RETAP_PASSES) $(SRAM_RETAP_PORT_STEP) $(SRAM_TAP_REACH)
ROUTE_SETTINGS := $(GLOBAL_ROUTE_SETTINGS) $(ROUTE_TIMEOUT) $(FILL_CELLS)

$(eval $(call content_key,global_route,$(BUILD_DIR)/clock_tree.odb flow/global_route.tcl flow/clock_leaves.tcl flow/port_leaves.tcl flow/port_late.tcl flow/sram_advance.tcl flow/stage_timing.tcl flow/common.tcl $(SDC_FILES),$(PLACE_SETTINGS) $(GLOBAL_ROUTE_SETTINGS)))
# Two sessions: the clock corrections on a first global route
# (GRT_STEP=clock), then the stage itself on their database.
$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/global_route.key
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	GRT_STEP=clock STAGE_IN=$(BUILD_DIR)/clock_tree.odb STAGE_OUT=$(BUILD_DIR)/clock_corrected.odb $(OPENROAD) flow/global_route.tcl \
	  > $(LOG_DIR)/global_route_clock.log 2>&1 || { tail -20 $(LOG_DIR)/global_route_clock.log; false; }
	$(call openroad_stage,$(BUILD_DIR)/clock_corrected.odb,global_route)
	rm $(BUILD_DIR)/clock_corrected.odb

$(eval $(call content_key,routed,$(BUILD_DIR)/global_route.odb flow/detail_route.tcl flow/common.tcl $(SDC_FILES),$(PLACE_SETTINGS) $(ROUTE_SETTINGS)))
$(BUILD_DIR)/routed.odb: $(BUILD_DIR)/routed.key
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	STAGE_IN=$(BUILD_DIR)/global_route.odb STAGE_OUT=$@.tmp timeout $(ROUTE_TIMEOUT)m $(OPENROAD) flow/detail_route.tcl \
	  > $(LOG_DIR)/detail_route.log 2>&1 || { status=$$?; tail -20 $(LOG_DIR)/detail_route.log; \
	  if [ $$status = 124 ]; then echo "detailed routing did not end within $(ROUTE_TIMEOUT) minutes"; fi; false; }
	mv $@.tmp $@

# Threshold swaps on the routed database, which change no wire: SRAM clock
# buffers outside their window, the last setup misses and slew misses
# (flow/threshold_swap.tcl). The database is extracted in a session of its
# own, as in the ECO stage, and the swaps read the SPEF.
SWAP_SETTINGS := $(SWAP_SETUP_MARGIN) $(SWAP_HOLD_MARGIN) $(SWAP_HOLD_TARGET) $(SWAP_ROUNDS)

$(eval $(call content_key,final,$(BUILD_DIR)/routed.odb flow/threshold_swap.tcl flow/common.tcl scripts/extraction.tcl $(SDC_FILES),$(PLACE_SETTINGS) $(SWAP_SETTINGS)))
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.key
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	SWAP_STEP=extract STAGE_IN=$(BUILD_DIR)/routed.odb SPEF_IN=$(BUILD_DIR)/routed.spef $(OPENROAD) flow/threshold_swap.tcl \
	  > $(LOG_DIR)/threshold_swap_extract.log 2>&1 || { tail -20 $(LOG_DIR)/threshold_swap_extract.log; false; }
	STAGE_IN=$(BUILD_DIR)/routed.odb STAGE_OUT=$@.tmp SPEF_IN=$(BUILD_DIR)/routed.spef DEF_OUT=$(BUILD_DIR)/final.def \
	  $(OPENROAD) flow/threshold_swap.tcl > $(LOG_DIR)/threshold_swap.log 2>&1 || { tail -20 $(LOG_DIR)/threshold_swap.log; false; }
	mv $@.tmp $@

global_route: $(BUILD_DIR)/global_route.odb

# Every stage of the base, checked without building
fresh: $(foreach stage,synth floorplan pdn scan global_place place clock_tree global_route routed final,fresh-$(stage))
route: $(BUILD_DIR)/final.odb

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The technology file names every LEF by its absolute path, because KLayout
# counts relative ones from the DEF's folder.
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(BUILD_DIR)

# The macros are black boxes with no layout of their own. KLayout picks the
# format from the file's extension, so the partial file ends in .gds too.
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(BUILD_DIR)/klayout.lyt
	@mkdir -p $(LOG_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=xce -rd in_def=$(BUILD_DIR)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(BUILD_DIR)/final.tmp.gds \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/gds.log; false; }
	mv $(BUILD_DIR)/final.tmp.gds $@

gds: $(BUILD_DIR)/final.gds

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

early: fresh-place
	signoff run signoff/xce.toml --early $(BUILD_DIR)/place.odb

check-floorplan: fresh-place
	CHECK_DB=$(BUILD_DIR)/place.odb CHECK_STAGE=place $(OPENROAD) scripts/check_floorplan.tcl

# A damaged copy of the placed design must be refused, with each fault named.
check-floorplan-fault: fresh-place
	@mkdir -p $(LOG_DIR)
	! CHECK_DB=$(BUILD_DIR)/place.odb CHECK_STAGE=place CHECK_CASE=tests/cases/floorplan_faults.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_fault.log 2>&1
	grep -q 'FAIL orientation' $(LOG_DIR)/check_floorplan_fault.log
	grep -q 'FAIL pins: m_axi_rdata\[0\] is on the south edge' $(LOG_DIR)/check_floorplan_fault.log
	grep -q 'FAIL layers: signal routing layer' $(LOG_DIR)/check_floorplan_fault.log
	grep -q 'FAIL scan: .* is not a scan flop' $(LOG_DIR)/check_floorplan_fault.log
	@echo "check-floorplan refused each fault of tests/cases/floorplan_faults.tcl"

# The layout checks of sign-off on the placed database: legal placement,
# legal macros and every supply pin on the grid.
check-placed: fresh-place
	signoff run signoff/xce.toml --only placement,macros,grid -D stage=place

# Small picture of the placed layout for the README
runs/xce_placed.png: $(BUILD_DIR)/place.odb scripts/placed_image.py
	klayout -zz -r scripts/placed_image.py -rd def_file=$(BUILD_DIR)/place.def -rd image=$@ -rd width=1000 \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)"

# Routed layout and global-route congestion, both committed with their
# generators
runs/xce_routed.png: $(BUILD_DIR)/final.odb scripts/routed_image.py
	klayout -zz -r scripts/routed_image.py -rd def_file=$(BUILD_DIR)/final.def -rd image=$@ -rd width=1000 \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)"

runs/xce_congestion.png: $(BUILD_DIR)/global_route.odb scripts/congestion_image.tcl scripts/congestion_image.py
	CHECK_DB=$(BUILD_DIR)/global_route.odb MAP_FILE=$(REPORT_DIR)/congestion_map.txt $(OPENROAD) scripts/congestion_image.tcl
	$(PYTHON) scripts/congestion_image.py $(REPORT_DIR)/congestion_map.txt $@ 2

# Hold-repair cells by the kind of endpoint that they serve
hold-cells: fresh-final
	CHECK_DB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/hold_cells.tcl | grep -v '^\['

image: runs/xce_placed.png runs/xce_routed.png runs/xce_congestion.png

# The placed database, then the checks that read it
ci-flow: $(BUILD_DIR)/place.odb
	$(MAKE) --no-print-directory early check-placed check-floorplan

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every stage to GDS, then the sign-off command in the background while the
# project's own checks run. The ECO revision is built from the routed base
# once that run has ended, because its router and sign-off's tools together
# would not fit the machine's memory, and is then signed off; its own checks
# read that run's constraints. Each check's verdict is printed; the target
# fails if any of them fails. The SRAM clock advance and port clock checks
# are judged against their own rows in signoff/pending
# (scripts/listed_misses.py): OPEN when every item that fails stands under
# a row, as sign-off's own SIGNOFF OPEN; an item under no row, or a row
# with nothing failing under it, fails the target. When the ECO revision
# does not build, its sign-off and checks are not run and fail as such.

MAKE_START := $(shell date +%s)

signoff: $(BUILD_DIR)/final.gds
	@mkdir -p $(LOG_DIR)
	signoff run signoff/xce.toml --record -j 10 > $(LOG_DIR)/signoff.log 2>&1 & signoff_pid=$$!; \
	failed=""; \
	check() { name=$$1; shift; if "$$@" > $(LOG_DIR)/$$name.log 2>&1; then echo "PASS $$name"; \
	  else echo "FAIL $$name, see $(LOG_DIR)/$$name.log"; failed="$$failed $$name"; fi; }; \
	listed() { name=$$1; log=$$2; shift 2; if "$$@" > $$log 2>&1; then status=0; else status=$$?; fi; \
	  if verdict=$$($(PYTHON) scripts/listed_misses.py $$name $$log $$status); then echo "$$verdict"; \
	    case "$$verdict" in OPEN*) open="$$open $$name";; esac; \
	  else echo "$$verdict, see $$log"; failed="$$failed $$name"; fi; }; \
	open=""; \
	check fresh_before $(MAKE) --no-print-directory fresh; \
	check reset_sim scripts/reset_sim.sh; \
	check scan_shift scripts/scan_shift.sh; \
	check scan_shift_fault scripts/scan_shift.sh --fault; \
	check run_depths scripts/run_depths.sh; \
	check floorplan env CHECK_DB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/check_floorplan.tcl; \
	listed sram_clock $(LOG_DIR)/sram_clock.log env CHECK_DB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/sram_clock_advance.tcl; \
	check sram_clock_fault bash -c '! CHECK_FAULT=1 CHECK_DB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/sram_clock_advance.tcl'; \
	check cell_mix env CHECK_DB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/cell_mix.tcl; \
	listed port_clock $(LOG_DIR)/port_clock.log env CHECK_DB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/port_clock.tcl; \
	check port_clock_fault bash -c 'CHECK_FAULT=1 CHECK_DB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/port_clock.tcl | grep "^fault: .* is over the limit"'; \
	check port_slack env CHECK_DB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/port_slack.tcl; \
	check port_slack_fault bash -c 'CHECK_FAULT=1 CHECK_DB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/port_slack.tcl | grep "^AXI .* FAIL under the base budget"'; \
	wait $$signoff_pid || failed="$$failed signoff"; \
	tail -1 $(LOG_DIR)/signoff.log; \
	check fresh_after $(MAKE) --no-print-directory fresh; \
	check clock_hold $(MAKE) --no-print-directory check-clock-hold; \
	check eco $(MAKE) --no-print-directory eco; \
	if [[ " $$failed " == *" eco "* ]]; then \
	  for name in signoff_eco check_eco check_eco_fault fresh_eco_after; do \
	    echo "FAIL $$name, not run: the ECO revision was not built"; failed="$$failed $$name"; done; \
	else \
	  check signoff_eco signoff run signoff/xce_eco.toml --record -j 10; \
	  tail -1 $(LOG_DIR)/signoff_eco.log; \
	  check check_eco $(MAKE) --no-print-directory check-eco; \
	  grep -q '^OPEN ' $(LOG_DIR)/check_eco.log && open="$$open check_eco"; \
	  check check_eco_fault $(MAKE) --no-print-directory check-eco-fault; \
	  check fresh_eco_after $(MAKE) --no-print-directory fresh fresh-eco; \
	fi; \
	echo "make signoff took $$(( ($$(date +%s) - $(MAKE_START)) / 60 )) minutes"; \
	if [ -n "$$open" ]; then echo "open, every failing item listed in signoff/pending:$$open"; fi; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; false; fi

# ------------------------------------------------------------------------------
# ECO revision and hand-off views
# ------------------------------------------------------------------------------

include flow/eco.mk
include flow/views.mk
