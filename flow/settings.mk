# ==============================================================================
# settings.mk : flow settings by stage
# ==============================================================================

export FLOW_HOME        ?= /opt/orfs/flow
export NUM_CORES        ?= 8
export BUILD_DIR        ?= build/xce

export PLATFORM_DIR      = $(FLOW_HOME)/platforms/asap7
export PLATFORM_LIB_DIR  = $(PLATFORM_DIR)/lib/NLDM

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first flavour gives the flops and the clock buffers.
export VT_TAGS           = L R
export TECH_LEF          = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS         = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export SLOW_LIBS         = $(foreach vt,$(VT_TAGS), \
                             $(PLATFORM_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                             $(PLATFORM_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                             $(PLATFORM_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                             $(PLATFORM_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
                             $(PLATFORM_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
                           $(PLATFORM_LIB_DIR)/fakeram_256x128.lib $(PLATFORM_LIB_DIR)/fakeregfile_64x64.lib

# The macros have one typical view, read at both corners.
export FAST_LIBS         = $(foreach vt,$(VT_TAGS), \
                             $(PLATFORM_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_FF_nldm_211120.lib.gz \
                             $(PLATFORM_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_FF_nldm_220122.lib.gz \
                             $(PLATFORM_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_FF_nldm_211120.lib.gz \
                             $(PLATFORM_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib \
                             $(PLATFORM_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz) \
                           $(PLATFORM_LIB_DIR)/fakeram_256x128.lib $(PLATFORM_LIB_DIR)/fakeregfile_64x64.lib

# DFFHQx4 has no scan twin, and the platform list is replaced on the command
# line, so its own entries are repeated here.
export DONT_USE_CELLS    = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Output ports that get a register of their own where synthesis merged equal
# registers (flow/port_registers.py). m_axi_rready and m_axi_bready shared one
# flop, about 300 um from one of its pins.
export PORT_REGISTER_COPIES = m_axi_rready

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Sizes in um; see the floorplan record in runs/ for their derivation.
export DIE_WIDTH         = 340.2
export DIE_HEIGHT        = 170.1
export CORE_MARGIN       = 2.16
export MACRO_HALO        = 2.0
export COMPARE_CHANNEL   = 12.0
export SOUTH_WEST_WIDTH  = 60.0
export ROTATOR_BAND_HEIGHT = 20.0
export ROTATOR_DENSITY   = 50
export SITE              = asap7sc7p5t
export TAP_CELL          = TAPCELL_ASAP7_75t_$(word 1,$(VT_TAGS))
export TAP_DISTANCE      = 25

# Pins
export NORTH_PIN_LAYERS  = M5 M7
export WEST_PIN_LAYERS   = M4 M6

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export PDN_TOP_LAYER     = M7

# M5 strap pitch over the line-buffer slices in um. A static analysis of run
# 17's placement put 21.9 mV under the slices with the core's 5.4 um and
# 9.4 mV at 1.08 um, with the macro power counted about twice in both
# (runs/11_closure.rst).
export SLICE_STRAP_PITCH = 1.08

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Global placement's target density. At 0.60 (runs 9 to 38) the placer
# packed the datapath band and the south-west corner to 0.5 to 0.6 in 10 um
# bins and left 36% of the free area under 0.2, while the standard cells
# fill 43% of the free area after placement and about 48% once the tree and
# repairs are in; the first detailed-routing pass then left about 27,000
# violations where the cell pins are. The target follows the design's own
# density, two points over the final fill.
export PLACE_DENSITY     = 0.50
# Free sites on each side of every cell, in global placement and in every
# legalization (flow/common.tcl, pad_cells); clock cells keep PAD_CLOCK_SITES.
export PAD_SITES         = 1
# Masters with poor pin access, padded more: none by default.
export PAD_MASTERS       =
export PAD_MASTER_SITES  = 2
export PORT_BUDGET       = eco

# Scan chains
export SCAN_BUFFER       = BUFx4_ASAP7_75t_$(word 1,$(VT_TAGS))
export SYNC_FIRST_STAGES = *u_sync*.capture*

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Clock gates are split so that each copy serves at most this many
# registers beside it (flow/clock_gates.tcl)
export CLOCK_GATE_SINKS  = 32
export CLOCK_GATE_CELL   = ICGx2_ASAP7_75t_$(word 1,$(VT_TAGS))

# Gated branches are brought to the free registers' mean latency by
# buffers of about this delay (ps at SS) ahead of each gate
export CLOCK_BALANCE_CELL   = BUFx2_ASAP7_75t_$(word 1,$(VT_TAGS))
export CLOCK_BALANCE_STEP   = 16
export CLOCK_BALANCE_PASSES = 3

export CTS_ROOT_BUFFER   = BUFx12_ASAP7_75t_$(word 1,$(VT_TAGS))
export CTS_BUFFERS       = BUFx4_ASAP7_75t_$(word 1,$(VT_TAGS)) BUFx8_ASAP7_75t_$(word 1,$(VT_TAGS)) \
                           BUFx12_ASAP7_75t_$(word 1,$(VT_TAGS))
# Buffers along the tree builder's wires at most this far apart (um); empty
# leaves the option out. At 50 um on run 39's placement (run 44) the level-3
# register trunks still reached 99 to 116 um and 93 port registers lay up
# to 65 ps from the mean at SS on the global-routing estimate, so the flow
# splits long trunks itself (CLOCK_TRUNK_REACH) and leaves this empty.
export CTS_BUF_DISTANCE  =
# Leaf clusters: registers and diameter in um. Run 15's leaves, up to 30
# registers over up to 50 um, reached 84.3 ps of clock-pin slew at TT
# against sign-off's 60 ps; run 16's 20 within 25 um moved the SRAM clock
# pins and AXI R registers out of their windows (runs/10_flow_fixes.rst).
export CTS_CLUSTER_SIZE  = 30
export CTS_CLUSTER_DIAMETER = 50

# Trunks whose loads lie more than this many um from their buffer are split
# by location, up to this many times over (flow/clock_leaves.tcl); a split
# is taken back where the net that feeds it then reads over CLOCK_TRUNK_SLEW
# ps of input slew at SS on the placement estimate. Other clock nets read
# up to 110 ps there, and the clock ports' nets with two copies on them 470
# to 490 ps where sign-off read 368 to 382 (limit 320).
export CLOCK_TRUNK_REACH = 60
export CLOCK_TRUNK_PASSES = 3
export CLOCK_TRUNK_SLEW  = 150

# Leaves whose worst clock pin reads over this slew (ps, slow corner, placement
# estimate) are split in two by location (flow/clock_leaves.tcl); the tree
# stage's estimate of run 17 put 175 leaves over 45 ps, up to 99.7 ps.
export CLOCK_LEAF_SLEW   = 45
export CLOCK_LEAF_PASSES = 4

# Leaves of port registers that arrive more than this many ps (SS estimate)
# ahead of the mean get delay buffers (flow/port_leaves.tcl); the limit is
# 58.8 ps, 5% of the period.
export PORT_LEAF_EARLY   = 30

# Leaves of port registers that arrive more than PORT_LEAF_LATE ps after the
# mean at FF, or more than PORT_LEAF_LATE_SLOW ps at SS, on the
# global-routing estimate are fed from a copy of their trunk buffer, or
# lose their trunk buffer where all its loads are late (flow/port_late.tcl,
# at global route), in up to CLOCK_CORRECTION_PASSES passes. The bound at SS
# is 58.8 ps; on run 50's tree the AXI read-data registers of one leaf read
# +58.1 ps at SS on this estimate and +63.6 once routed and extracted, and
# the AXI write-data registers +42.0 here and within the bound routed.
export PORT_LEAF_LATE    = 30
export PORT_LEAF_LATE_SLOW = 45
export CLOCK_CORRECTION_PASSES = 4

# Free sites on each side of clock gates and clock buffers in legalization
export PAD_CLOCK_SITES   = 2

# Scan registers per window reordered by clock arrival (flow/scan_reorder.tcl).
# On run 17's tree, windows of 32 left 526 hops clocked over 5 ps late
# against 2,834 before, and 16 left 967.
export SCAN_REORDER_WINDOW = 32

# SRAM clock advance over the register leaves, whose window is 45 ps at FF
# to 100 ps at SS. The tree stage aims at SRAM_ADVANCE_SLOW ps at SS, within
# SRAM_ADVANCE_TOLERANCE, and at least SRAM_ADVANCE_MIN_FAST at FF, on the
# placement estimate. Extraction of the routed block reads less advance
# than that estimate at both corners: on run 50, 65.1 to 88.0 ps at SS
# against 74.2 to 95.3 on the estimate, and 40.4 to 44.3 ps at FF on the
# four macros that the estimate put at 48.6 to 51.5. A macro leads by 0.55
# to 0.85 times as much at FF as at SS on that estimate, so the aim at SS
# sets both.
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_$(word 1,$(VT_TAGS))
export SRAM_ADVANCE_SLOW = 96
export SRAM_ADVANCE_TOLERANCE = 8
export SRAM_ADVANCE_MIN_FAST  = 52
export SRAM_TAP_REACH    = 120
export SRAM_TAP_PASSES   = 8
# At global route, with the clock nets routed, macros outside
# SRAM_ROUTE_MIN_FAST ps at FF to SRAM_ROUTE_MAX_SLOW ps at SS move to other
# taps, in up to SRAM_RETAP_PASSES passes; a pass that moves any bound of the
# port registers' arrivals by more than SRAM_RETAP_PORT_STEP ps is taken back
# (flow/sram_advance.tcl). The window allows for the 7 to 12 ps that
# extraction of run 50's routed block read below the estimates.
export SRAM_ROUTE_MIN_FAST = 52
export SRAM_ROUTE_MAX_SLOW = 108
export SRAM_RETAP_PASSES   = 3
export SRAM_RETAP_PORT_STEP = 3

# Delay cells that hold repair may use
export HOLD_CELLS        = HB*_ASAP7_75t_*

# Tie cells, cell/port, and their distance from the pin they tie in um
export TIE_CELLS         = TIEHIx1_ASAP7_75t_$(word 1,$(VT_TAGS))/H TIELOx1_ASAP7_75t_$(word 1,$(VT_TAGS))/L
export TIE_SEPARATION    = 0.5

# Slew margin of design repair in percent. Run 15's scan-enable pins reached
# 0.376 ns at SS once extracted, against the 0.32 ns limit.
export SLEW_MARGIN       = 20

# Repair margins in ps. The tree repairs hold with a small margin on the
# placement estimate; global route repairs with HOLD_MARGIN on routed wires.
export SETUP_MARGIN      = 10
export TREE_HOLD_MARGIN  = 2
export HOLD_MARGIN       = 10
# Scan inputs are repaired at global route to a margin of their own, which
# follows the measured gap between the global-route estimate and the
# extraction on scan hops (scripts/hold_hops.tcl on run 31's routed database
# and its extraction): mean +0.8 ps, 95% of hops within +4.7 ps, 99% within
# +9.1 ps, where the other endpoints' gap reaches +39.6 ps at 95%. On run
# 31's tree, 4,645 scan inputs held by 0 to 10 ps on the global-route
# estimate and 1,449 by less than 5 ps, so the 10 ps margin bought most of
# the 4,653 scan hold cells of that stage. HOLD_MARGIN stays for the other
# endpoints; the threshold swaps take the hops whose gap exceeds the margin.
export SCAN_HOLD_MARGIN  = 5

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Global-route capacity held back by layer. M2 and M3 carry the pin access
# and took most of the first detailed pass's 27,300 violations, while M5 and
# M7 were under a tenth used (runs/07_first_route.rst), so the lower layers
# give up more.
export ROUTING_ADJUSTMENT = M2 0.45 M3 0.40 M4 0.20 M5 0.15 M6 0.15 M7 0.10
# Detailed routing runs until no violation is left; a route that has not
# ended after this many minutes fails the stage. Run 39's full route took
# 170 minutes on 12 threads; on the machine of runs 48 and 49 its passes
# took 3.1 to 3.4 times as long, about 9 to 10 hours for the route
# (runs/23_route_time_on_this_machine.rst).
export ROUTE_TIMEOUT     = 720
export FILL_CELLS        = $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# The I/O ECO (eco/xce_eco.tcl) moves pins, places and repairs the port
# logic, and routes the nets that it changed until no violation is left; an
# ECO that has not ended after this many minutes fails. Its router reads the
# whole die in every pass, as the base's does: its first pass on run 39's
# base took 29.1 minutes against 28.4 for that base's full route (records
# 20 and 21), so it has the base's time-out.
export ECO_ROUTE_TIMEOUT = 720
# Runs of the ECO's route in all: after a stop on DRT-1231 the pin's net
# loses its wires and the route runs again (eco/access_retry.tcl). Each run
# starts from the ECO's placement, so the time-out above bounds them all.
export ECO_ACCESS_ATTEMPTS = 8

# Threshold swaps on the routed database (flow/threshold_swap.tcl): setup
# margin at SS and hold margin in ps on its extraction, which equals
# sign-off's (run 21: -25.53 ps on the walk-cache path by both; run 24:
# +5.1 ps by both), the hold target of the hold swaps, and the most swaps
# tried for setup and for hold. On run 24's repaired database two SRAM
# clock buffers, five cells on the walk-cache path and four registers were
# swapped: setup from -24.4 to +5.1 ps at SS, hold from +0.6 to +2.4 ps at
# FF.
export SWAP_SETUP_MARGIN    = 5
export SWAP_HOLD_MARGIN     = 5
export SWAP_HOLD_TARGET     = 2
export SWAP_ROUNDS          = 200

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

export NON_SCAN_FLOPS        = u_reset_core.* u_reset_apb.*
export TARGET_UTILIZATION    = 52
export UTILIZATION_TOLERANCE = 2
