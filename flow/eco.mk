# ==============================================================================
# eco.mk : I/O ECO revision xce_eco on the routed base
# ==============================================================================

ECO_BUILD_DIR   ?= build/xce_eco
ECO_PIN_ORDER   ?= eco/pin_order.txt
ECO_SIGNOFF_DIR ?= build/signoff/xce_eco
ECO_LOG_DIR     := $(ECO_BUILD_DIR)/logs

# South-edge pins use the north edge's vertical layers.
export ECO_PIN_LAYERS = M5 M7

ECO_REVISION_SETTINGS := $(ECO_PIN_LAYERS) $(SOUTH_WEST_WIDTH) $(PORT_BUDGET) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
                $(DONT_USE_CELLS) $(SLEW_MARGIN) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_CELLS) $(PAD_CLOCK_SITES) \
                $(ECO_ROUTE_TIMEOUT) $(ECO_ACCESS_ATTEMPTS) $(FILL_CELLS)

.PHONY: eco check-eco check-eco-fault fresh-eco check-clock-hold

# ------------------------------------------------------------------------------
# ECO database, DEF and GDS
# ------------------------------------------------------------------------------

# The ECO runs again when the base's routed database, the script, the pin
# order or a setting that it reads changes.
ECO_INPUTS := $(BUILD_DIR)/final.odb eco/xce_eco.tcl eco/xce_eco_route.tcl eco/clock_hold.tcl eco/access_retry.tcl $(ECO_PIN_ORDER) flow/common.tcl flow/stage_timing.tcl \
              scripts/extraction.tcl $(SDC_FILES)

$(ECO_BUILD_DIR)/final.key: $(ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_INPUTS); echo '$(ECO_REVISION_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Three sessions of the script: the base's extraction, whose rewritten
# wires are thrown away with its session; the ECO's pins, placement, repair
# and global route, which find every pin's access points and write the
# database and the base's cells for the route; and the route
# (eco/xce_eco_route.tcl), which routes the nets that the ECO changed among
# the base's wires on those access points, fills, and writes final.def
# beside the database. Reports go under the ECO's own folder.
ECO_ENV := BUILD_DIR=$(ECO_BUILD_DIR) ECO_BASE=$(BUILD_DIR)/final.odb ECO_SPEF=$(ECO_BUILD_DIR)/base.spef \
           ECO_PLACED=$(ECO_BUILD_DIR)/eco_placed.odb ECO_BASE_CELLS=$(ECO_BUILD_DIR)/eco_base_cells.txt

# As fresh-STAGE in the Makefile: the ECO's database and GDS, checked
# without building
fresh-eco: FORCE
	@test -f $(ECO_BUILD_DIR)/final.odb -a -f $(ECO_BUILD_DIR)/final.gds || { echo "STALE eco: no database or GDS"; false; }
	@test -f $(ECO_BUILD_DIR)/final.key -a ! $(ECO_BUILD_DIR)/final.key -nt $(ECO_BUILD_DIR)/final.odb \
	  -a ! $(ECO_BUILD_DIR)/final.odb -nt $(ECO_BUILD_DIR)/final.gds || { echo "STALE eco: not built from its key"; false; }
	@{ sha256sum $(ECO_INPUTS); echo '$(ECO_REVISION_SETTINGS)'; } 2>/dev/null | sha256sum | cmp -s - $(ECO_BUILD_DIR)/final.key \
	  || { echo "STALE eco: its inputs or settings differ from those it was built from"; false; }

$(ECO_BUILD_DIR)/final.odb: $(ECO_BUILD_DIR)/final.key
	@mkdir -p $(ECO_LOG_DIR) $(ECO_BUILD_DIR)/reports
	$(ECO_ENV) ECO_STEP=extract $(OPENROAD) eco/xce_eco.tcl > $(ECO_LOG_DIR)/eco_extract.log 2>&1 \
	  || { tail -20 $(ECO_LOG_DIR)/eco_extract.log; false; }
	$(ECO_ENV) ECO_STEP=eco ECO_PIN_ORDER=$(ECO_PIN_ORDER) $(OPENROAD) eco/xce_eco.tcl \
	  > $(ECO_LOG_DIR)/eco.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/eco.log; false; }
	rm $(ECO_BUILD_DIR)/base.spef
	$(ECO_ENV) ECO_STEP=route ECO_OUT=$@.tmp timeout $(ECO_ROUTE_TIMEOUT)m $(OPENROAD) eco/xce_eco.tcl \
	  > $(ECO_LOG_DIR)/eco_route.log 2>&1 || { status=$$?; tail -20 $(ECO_LOG_DIR)/eco_route.log; \
	  if [ $$status = 124 ]; then echo "the ECO's route did not end within $(ECO_ROUTE_TIMEOUT) minutes"; fi; false; }
	rm $(ECO_BUILD_DIR)/eco_placed.odb $(ECO_BUILD_DIR)/eco_base_cells.txt
	mv $@.tmp $@

$(ECO_BUILD_DIR)/final.def: $(ECO_BUILD_DIR)/final.odb

$(ECO_BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(ECO_BUILD_DIR)

# Streamed as the base's final.gds is
$(ECO_BUILD_DIR)/final.gds: $(ECO_BUILD_DIR)/final.def $(ECO_BUILD_DIR)/klayout.lyt
	@mkdir -p $(ECO_LOG_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=xce -rd in_def=$(ECO_BUILD_DIR)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(ECO_BUILD_DIR)/final.tmp.gds \
	  -rd tech_file=$(ECO_BUILD_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LOG_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_LOG_DIR)/gds.log; false; }
	mv $(ECO_BUILD_DIR)/final.tmp.gds $@

eco: $(ECO_BUILD_DIR)/final.gds

# ------------------------------------------------------------------------------
# Own checks of the ECO
# ------------------------------------------------------------------------------

# Budgets are read from the constraints as sign-off wrote them in its run of
# signoff/xce_eco.toml (ECO_SIGNOFF_DIR), which must come first. The SRAM
# clock advance and the port registers' clock arrivals are measured on the
# ECO's own extraction, as on the base's, and judged against their own rows
# in signoff/pending as in make signoff (scripts/listed_misses.py).
check-eco: fresh-eco fresh-final
	@mkdir -p $(ECO_LOG_DIR)
	failed=""; \
	check() { name=$$1; shift; if "$$@" > $(ECO_LOG_DIR)/$$name.log 2>&1; then echo "PASS $$name"; \
	  else echo "FAIL $$name, see $(ECO_LOG_DIR)/$$name.log"; failed="$$failed $$name"; fi; }; \
	check eco_changes env CHECK_DB=$(ECO_BUILD_DIR)/final.odb CHECK_BASE=$(BUILD_DIR)/final.odb \
	  $(OPENROAD) scripts/check_eco_changes.tcl; \
	check eco_floorplan env CHECK_DB=$(ECO_BUILD_DIR)/final.odb CHECK_PIN_SIDES=eco $(OPENROAD) scripts/check_floorplan.tcl; \
	check eco_budgets $(PYTHON) scripts/check_eco_budgets.py $(ECO_SIGNOFF_DIR)/timing signoff/xce_eco.toml; \
	listed() { name=$$1; log=$(ECO_LOG_DIR)/$$1.log; shift; if "$$@" > $$log 2>&1; then status=0; else status=$$?; fi; \
	  if verdict=$$($(PYTHON) scripts/listed_misses.py $$name $$log $$status); then echo "$$verdict"; \
	  else echo "$$verdict, see $$log"; failed="$$failed $$name"; fi; }; \
	listed eco_sram_clock env BUILD_DIR=$(ECO_BUILD_DIR) CHECK_DB=$(ECO_BUILD_DIR)/final.odb \
	  $(OPENROAD) scripts/sram_clock_advance.tcl; \
	listed eco_port_clock env BUILD_DIR=$(ECO_BUILD_DIR) CHECK_DB=$(ECO_BUILD_DIR)/final.odb \
	  $(OPENROAD) scripts/port_clock.tcl; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; false; fi

# The ECO's hold and release of the clock nets (eco/clock_hold.tcl) on the
# base alone, with no route between: every clock wire must come back as it
# was, and the change check must still see a clock net whose wire is
# destroyed (tests/cases/eco_change_faults.tcl) on that round trip.
check-clock-hold: fresh-final
	@mkdir -p $(ECO_LOG_DIR)
	CHECK_BASE=$(BUILD_DIR)/final.odb CHECK_OUT=$(ECO_BUILD_DIR)/clock_hold.odb \
	  $(OPENROAD) scripts/clock_hold_roundtrip.tcl > $(ECO_LOG_DIR)/clock_hold.log 2>&1 \
	  || { tail -20 $(ECO_LOG_DIR)/clock_hold.log; false; }
	CHECK_DB=$(ECO_BUILD_DIR)/clock_hold.odb CHECK_BASE=$(BUILD_DIR)/final.odb \
	  $(OPENROAD) scripts/check_eco_changes.tcl > $(ECO_LOG_DIR)/clock_hold_changes.log 2>&1 \
	  || { grep FAIL $(ECO_LOG_DIR)/clock_hold_changes.log; false; }
	grep -q '^PASS clock_wires: ' $(ECO_LOG_DIR)/clock_hold_changes.log
	! CHECK_DB=$(ECO_BUILD_DIR)/clock_hold.odb CHECK_BASE=$(BUILD_DIR)/final.odb CHECK_CASE=tests/cases/eco_change_faults.tcl \
	  $(OPENROAD) scripts/check_eco_changes.tcl > $(ECO_LOG_DIR)/clock_hold_fault.log 2>&1
	grep -q 'FAIL clock_wires: clock net .* shapes changed or removed' $(ECO_LOG_DIR)/clock_hold_fault.log
	rm $(ECO_BUILD_DIR)/clock_hold.odb
	@echo "check-clock-hold: clock wires keep their shapes through hold and release; a destroyed clock wire is refused"

# Each check must refuse a damaged input and name every fault in it.
ECO_FAULT_DIR := $(ECO_BUILD_DIR)/fault

check-eco-fault: fresh-eco fresh-final
	@mkdir -p $(ECO_LOG_DIR) $(ECO_FAULT_DIR)
	! CHECK_DB=$(ECO_BUILD_DIR)/final.odb CHECK_BASE=$(BUILD_DIR)/final.odb CHECK_CASE=tests/cases/eco_change_faults.tcl \
	  $(OPENROAD) scripts/check_eco_changes.tcl > $(ECO_LOG_DIR)/eco_changes_fault.log 2>&1
	grep -q 'FAIL changes: .* over 3.0%' $(ECO_LOG_DIR)/eco_changes_fault.log
	grep -q 'FAIL clock_tree: clock .* moved from' $(ECO_LOG_DIR)/eco_changes_fault.log
	grep -q 'FAIL sram: sram .* moved from' $(ECO_LOG_DIR)/eco_changes_fault.log
	grep -q 'FAIL registers: register .* is removed' $(ECO_LOG_DIR)/eco_changes_fault.log
	grep -q 'FAIL registers: register .* clock pin CLK on' $(ECO_LOG_DIR)/eco_changes_fault.log
	grep -q 'FAIL clock_wires: clock net .* shapes changed or removed' $(ECO_LOG_DIR)/eco_changes_fault.log
	! CHECK_DB=$(ECO_BUILD_DIR)/final.odb CHECK_PIN_SIDES=eco CHECK_CASE=tests/cases/eco_pin_faults.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(ECO_LOG_DIR)/eco_floorplan_fault.log 2>&1
	grep -q 'FAIL pins: cmd_valid is on the west edge, not the south edge' $(ECO_LOG_DIR)/eco_floorplan_fault.log
	grep -q 'FAIL pins: cpl_data\[0\] is on M4, not on M5 or M7' $(ECO_LOG_DIR)/eco_floorplan_fault.log
	rm -rf $(ECO_FAULT_DIR)/timing
	for sdc in $(ECO_SIGNOFF_DIR)/timing/*/*/effective.sdc; do \
	  copy=$(ECO_FAULT_DIR)/timing/$${sdc#$(ECO_SIGNOFF_DIR)/timing/}; mkdir -p $$(dirname $$copy); cp $$sdc $$copy; done
	sed -i -f tests/cases/eco_budget_faults.sed $(ECO_FAULT_DIR)/timing/func/SS/effective.sdc
	rm $(ECO_FAULT_DIR)/timing/capture/FF/effective.sdc
	! $(PYTHON) scripts/check_eco_budgets.py $(ECO_FAULT_DIR)/timing signoff/xce_eco.toml > $(ECO_LOG_DIR)/eco_budgets_fault.log 2>&1
	grep -q 'cmd_data\[5\] set_input_delay -max 0.470 ns, not the ECO budget 0.590 ns' $(ECO_LOG_DIR)/eco_budgets_fault.log
	grep -q 'm_axi_rready set_output_delay -max 0.647 ns, not the ECO budget 0.765 ns' $(ECO_LOG_DIR)/eco_budgets_fault.log
	grep -q 'unparsed delay' $(ECO_LOG_DIR)/eco_budgets_fault.log
	grep -q 'capture/FF/effective.sdc is missing' $(ECO_LOG_DIR)/eco_budgets_fault.log
	@echo "check-eco refused each fault of tests/cases/eco_*_faults"
