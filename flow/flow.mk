# ============================================================================
# flow.mk
# Stage rules and settings of the implementation flow
# ============================================================================

# A stage runs again when the content of its inputs changes: each stage has a
# stamp holding the hash of its scripts, its settings and the stamp of the
# stage before, and the stamp file is rewritten only when that hash moves.

# ----------------------------------------------------------------------------
# Tools and kit
# ----------------------------------------------------------------------------

FLOW_BUILD    ?= build/flow
DESIGN        ?= machakos_div
OPENROAD      ?= openroad -threads 4 -no_init -exit
# openroad_at THREADS: an OpenROAD session at a pinned thread count
openroad_at    = openroad -threads $(1) -no_init -exit
YOSYS         ?= yosys
FLOW_PYTHON   ?= python3

PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS    := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
                 RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

TECH_LEF        ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF          ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIB        ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# SRAM views from the kit's own folder: the platform's 512x64 Liberty gives
# A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip that stops the resizer
MACRO_LEFS      ?= $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
MACRO_SLOW_LIBS ?= $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
DONT_USE_CELLS  ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 \
                   sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
FUNC_SDC        ?= constraints/func.sdc

KIT_VARS := DESIGN PLATFORM_DIR TECH_LEF SC_LEF SLOW_LIB MACRO_LEFS MACRO_SLOW_LIBS DONT_USE_CELLS FUNC_SDC

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------

# Synthesis: the constants package first, then every other source
RTL_FILES     ?= rtl/div_constants_pkg.sv $(filter-out rtl/div_constants_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ABC_SCRIPT    ?= flow/abc.script
ABC_PERIOD_PS ?= 8398
SYNTH_OPTIONS ?= -booth -extra-map +/choices/kogge-stone.v
SYNTH_VARS    := RTL_FILES ABC_SCRIPT ABC_PERIOD_PS SYNTH_OPTIONS

# Floorplan (um)
DIE_WIDTH     ?= 2750
DIE_HEIGHT    ?= 1838
CORE_MARGIN   ?= 20
FLOOR_VARS    := DIE_WIDTH DIE_HEIGHT CORE_MARGIN

# Macro placement (um)
MACRO_HALO    ?= 20
COLUMN_GAP    ?= 100
CHANNEL_A     ?= 220
ROW_GAP       ?= 10
SOUTH_ROW_Y   ?= 300
SOUTH_GAP     ?= 20
WEIGHT_ORIENT ?= MX
MACRO_VARS    := MACRO_HALO COLUMN_GAP CHANNEL_A ROW_GAP SOUTH_ROW_Y SOUTH_GAP WEIGHT_ORIENT

# Signal pins
PIN_LAYER       ?= Metal2
PIN_EDGE_MARGIN ?= 30
PIN_VARS        := PIN_LAYER PIN_EDGE_MARGIN

# Power grid (um)
TM1_WIDTH          ?= 12
TM1_PITCH          ?= 110
TM2_WIDTH          ?= 20
TM2_PITCH          ?= 100
TM2_SPACING        ?= 6
M5_WIDTH           ?= 4
M5_PITCH           ?= 40
M5_OFFSET          ?= 4
M5_OFFSET_WEIGHT   ?= -8
SUPPLY_PINS        ?= 5
SUPPLY_PIN_OVERLAP ?= 12
# The core grid keeps its via stacks out of this ring round each SRAM; at the
# instance halo (MACRO_HALO) the stacks of a rail 0.12 um beyond it are lost
SRAM_GRID_HALO     ?= 18
# Longest stretch of a Metal1 rail without a via stack of its net
RAIL_VIA_GAP       ?= 150
PDN_VARS           := TM1_WIDTH TM1_PITCH TM2_WIDTH TM2_PITCH TM2_SPACING M5_WIDTH M5_PITCH M5_OFFSET M5_OFFSET_WEIGHT \
                      SUPPLY_PINS SUPPLY_PIN_OVERLAP SRAM_GRID_HALO RAIL_VIA_GAP

# Placement
PLACE_DENSITY ?= 0.60
PLACE_PAD     ?= 1
SIGNAL_LAYERS ?= Metal2-TopMetal1
SCAN_BAND     ?= 40
PLACE_VARS    := PLACE_DENSITY PLACE_PAD SIGNAL_LAYERS SCAN_BAND

# Tie cells shared after placement, loads grouped in squares (um)
TIE_FANOUT    ?= 8
TIE_BUCKET    ?= 60
RESIZE_VARS   := TIE_FANOUT TIE_BUCKET

# Slow and fast corners from the clock tree on
FAST_LIB        ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_FAST_LIBS ?= $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
CORNER_VARS     := FAST_LIB MACRO_FAST_LIBS

# Clock trees (um, ns)
CTS_BUFFERS          ?= sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_ROOT_BUFFER      ?= sg13g2_buf_16
CTS_LEAF_BUFFER      ?= sg13g2_buf_4
CTS_CLUSTER_SIZE     ?= 8
CTS_CLUSTER_DIAMETER ?= 60
CTS_BUFFER_DISTANCE  ?= 400
BALANCE_BUFFER       ?= sg13g2_buf_8
BALANCE_TOLERANCE    ?= 0.04
SRAM_CLOCK_BUFFER    ?= sg13g2_buf_4
SRAM_CLOCK_EARLY     ?= 0.40
SRAM_CLOCK_TOLERANCE ?= 0.06
SRAM_TAP_RADIUS      ?= 800
# Balance chains after the tree: the core_clk register arrivals are brought
# into TREE_BALANCE_WINDOW below their TREE_BALANCE_PERCENTILE, and on the
# extraction of the routed rounds into ROUTED_BALANCE_WINDOW (ns, %)
TREE_BALANCE_CELL       ?= sg13g2_buf_2
TREE_BALANCE_STAGE      ?= 0.08
TREE_BALANCE_WINDOW     ?= 0.30
TREE_BALANCE_PERCENTILE ?= 100
ROUTED_BALANCE_WINDOW   ?= 0.40
CTS_VARS             := CTS_BUFFERS CTS_ROOT_BUFFER CTS_LEAF_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
                        CTS_BUFFER_DISTANCE BALANCE_BUFFER BALANCE_TOLERANCE SRAM_CLOCK_BUFFER SRAM_CLOCK_EARLY SRAM_CLOCK_TOLERANCE \
                        SRAM_TAP_RADIUS MACRO_HALO CLOCK_RC_LAYERS CLOCK_LAYERS TREE_BALANCE_CELL TREE_BALANCE_STAGE \
                        TREE_BALANCE_WINDOW TREE_BALANCE_PERCENTILE ROUTED_BALANCE_WINDOW

# Timing repair after the tree (ns); margins on slew and capacitance (%) at
# global route, whose estimate falls short of the extracted wires of long
# nets over the SRAM field (run 007: 234 slew and 100 capacitance misses)
SETUP_MARGIN  ?= 0.10
HOLD_MARGIN   ?= 0.05
GROUTE_SLEW_MARGIN ?= 20
GROUTE_CAP_MARGIN  ?= 20
REPAIR_VARS   := SETUP_MARGIN HOLD_MARGIN GROUTE_SLEW_MARGIN GROUTE_CAP_MARGIN

# Routing: clock layers, global route capacity taken off each layer,
# antenna repair
CLOCK_LAYERS       ?= Metal4-TopMetal1
CLOCK_RC_LAYERS    ?= Metal4 Metal5
LAYER_ADJUSTMENTS  ?= Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15
ANTENNA_DIODE      ?= sg13g2_antennanp
ANTENNA_ITERATIONS ?= 5
# Margin on the antenna ratio: at 30% (run 008) the jumpers that lift wires
# to the upper layers kept the detailed route between 6 and 36 markers on
# Metal4 to TopMetal1 for 40 iterations; at 10% (run 006) it reached none by
# its 18th iteration and one diode round mended the last two nets
ANTENNA_MARGIN     ?= 10
# Iterations of each detailed route call (the router's own default is 64)
DROUTE_END_ITER    ?= 40
# Decap cells before detailed routing, each row gap keeping the larger of
# DECAP_KEEP_SITES and DECAP_KEEP_FRACTION of its sites for the ECO rounds'
# cells and diodes. 26 sites take an sg13g2_buf_16, the widest cell that
# the rounds add.
DECAP_CELLS         ?= sg13g2_decap_8 sg13g2_decap_4
DECAP_KEEP_SITES    ?= 26
DECAP_KEEP_FRACTION ?= 0.3
# Two-cut vias of the trunk rule, from the detailed route on, each with its
# cut pair along the lower layer
TRUNK_VIAS         ?= Via1_DC1L Via2_DC1B Via3_DC1L Via4_DC1B
ROUTE_VARS         := SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENTS ANTENNA_DIODE ANTENNA_ITERATIONS ANTENNA_MARGIN \
                      DROUTE_END_ITER DECAP_CELLS DECAP_KEEP_SITES DECAP_KEEP_FRACTION

# ECO round in the routing session, on extracted parasitics. A detailed route
# started in a new session routes the whole design again (486,622 markers
# after its first pass on the first full pass), so the round runs where the
# router ran and takes up only the nets it changed.
# BALANCE_STAGE: delay of one chain buffer, for chains set without measuring (ns)
# RC_CORNER_SCALES: capacitance scale of the extracted SPEF at each corner, as
#   the sign-off timing reads it (max RC slow, min RC fast)
# CLOCK_SLEW_TARGET: sink slew at the slow corner above which a tree buffer is
#   sized up (ns)
# CLOCK_SPLIT_SLEW: sink slew at the slow corner above which a net whose driver
#   is already the largest tree buffer is split in two (ns; the sign-off bar is
#   0.15 ns at the typical corner, about 0.19 ns at the slow one)
# ECO_*_MARGIN: repair margins (%, and ns for setup)
BALANCE_STAGE     ?= 0.10
ECO_ROUND         ?= 1
RC_CORNER_SCALES  ?= slow 1.12 fast 0.88
CLOCK_SLEW_TARGET ?= 0.15
CLOCK_SPLIT_SLEW  ?= 0.17
ECO_SLEW_MARGIN   ?= 10
ECO_CAP_MARGIN    ?= 10
ECO_SETUP_MARGIN  ?= 0.05
ECO_VARS          := BALANCE_STAGE ECO_ROUND RC_CORNER_SCALES CLOCK_SLEW_TARGET CLOCK_SPLIT_SLEW ECO_SLEW_MARGIN ECO_CAP_MARGIN \
                     ECO_SETUP_MARGIN

# ECO rounds on the routed database, in a session of their own, each decided
# on a fresh extraction (ns, um, %)
# PORT_SKEW_TARGET: distance of a port register's clock from its clock's mean
#   arrival at the slow corner above which it gets a leaf of its own (the
#   sign-off bar is 0.5 ns)
# PORT_TAP_RADIUS, PORT_TAP_WINDOW: how far that leaf's model may stand, and
#   how far its registers' arrival may be from the mean
# CLOCK_SINK_SLEW: slow-corner slew of a register, gate or SRAM clock pin
#   above which the pin gets a leaf buffer (the sign-off bar of 0.15 ns at the
#   typical corner is about 0.18 ns at the slow one)
# SRAM_LEAD_WINDOW: SRAM clock lead outside which its trim chain is set again
# NET_BUFFER: buffer for signal nets over a slew or capacitance limit on
#   their routed wires
# CROSSING_NET_BUFFER: 1 gives nets with pins on both sides of an SRAM their
#   buffer at the driver, 0 leaves them alone (run 014's third attempt had
#   split one such net halfway, over the weight SRAM, and the router held;
#   at the driver, a scratch run on run 015's routed database routed clean
#   and ended with no electrical violation); CROSSING_KEEP_MACROS: macros
#   whose crossing nets are left alone all the same (run 016's first try
#   held the router over the weight SRAM's pin edge); CROSSING_KEPT_FIX: 1
#   gives their inv and buf drivers the _4 size and the others but scan
#   flops a buffer at the driver (a scratch run on the routed
#   database of runs 015 and 016 at 8 threads so ended with no violation
#   and no marker)
# ANTENNA_NEAR: antenna ratio, in % of the limit on the routed wires, above
#   which a net gets a diode at its worst gate pin (the margin of
#   ANTENNA_MARGIN, which the repair applies only to nets over the limit)
# CROSSING_CLOSED_MACROS: macros whose TopMetal1 the rounds' global routes
#   may not use, so that nets they change go round the macro (empty: none)
# SHIFT_HOLD_STAGE: least delay of one SHIFT_HOLD_CELL at the fast corner
#   (0.24 ns in Liberty at the smallest load and slew, less the 5% derate)
# ROUTED_HOLD_CELL, ROUTED_HOLD_STAGE: delay cell put in front of an
#   endpoint that misses hold on the extraction, and its least delay at the
#   fast corner; HOLD_CELL_LIMIT: most cells for one endpoint;
#   HOLD_CELL_SETUP_ROOM: slow-corner setup slack (ns) needed for each cell
ROUTED_ECO_ROUNDS   ?= 4
PORT_SKEW_TARGET    ?= 0.45
PORT_TAP_RADIUS     ?= 150
PORT_TAP_WINDOW     ?= 0.25
CLOCK_SINK_SLEW     ?= 0.16
SRAM_LEAD_WINDOW    ?= 0.32 0.48
NET_BUFFER          ?= sg13g2_buf_8
CROSSING_NET_BUFFER ?= 1
CROSSING_KEEP_MACROS ?= u_adapt_engine.u_weight_ram.u_macro
CROSSING_KEPT_FIX   ?= 1
CROSSING_CLOSED_MACROS ?=
SHIFT_SDC           ?= constraints/shift.sdc
SHIFT_HOLD_CELL     ?= sg13g2_dlygate4sd3_1
SHIFT_HOLD_STAGE    ?= 0.22
SHIFT_HOLD_MARGIN   ?= 0.05
ROUTED_SLEW_MARGIN  ?= 10
ROUTED_CAP_MARGIN   ?= 10
ROUTED_SETUP_MARGIN ?= 0.05
ROUTED_HOLD_MARGIN  ?= 0.05
ROUTED_HOLD_CELL    ?= sg13g2_dlygate4sd3_1
ROUTED_HOLD_STAGE   ?= 0.22
HOLD_CELL_LIMIT     ?= 2
HOLD_CELL_SETUP_ROOM ?= 1.0
ROUTE_RETRIES       ?= 2
ANTENNA_NEAR        ?= 90
ROUTED_ECO_VARS     := ROUTED_ECO_ROUNDS PORT_SKEW_TARGET PORT_TAP_RADIUS PORT_TAP_WINDOW CLOCK_SINK_SLEW SRAM_LEAD_WINDOW NET_BUFFER \
                       CROSSING_NET_BUFFER CROSSING_KEEP_MACROS CROSSING_KEPT_FIX CROSSING_CLOSED_MACROS SHIFT_SDC SHIFT_HOLD_CELL SHIFT_HOLD_STAGE SHIFT_HOLD_MARGIN ROUTED_SLEW_MARGIN ROUTED_CAP_MARGIN \
                       ROUTED_SETUP_MARGIN ROUTED_HOLD_MARGIN ROUTED_HOLD_CELL ROUTED_HOLD_STAGE HOLD_CELL_LIMIT \
                       HOLD_CELL_SETUP_ROOM ROUTE_RETRIES ANTENNA_NEAR

# Closing rounds (close.tcl) on the ECO stage's database. The balance rounds
# move the clock; the later rounds add hold cells, net buffers, repeaters,
# shift-mode chains and diodes, and the first of them takes out unneeded hold
# cells.
# CLOSE_ROUNDS: most rounds; CLOSE_BALANCE: 1 lets the first
#   CLOSE_BALANCE_ROUNDS rounds balance the core_clk subtrees and set the
#   SRAM trims, 0 leaves the clock alone (run 033 balanced in round 1 only,
#   planned a spread of 0.46 ns and routed 0.535 ns)
# CLOSE_SKEW_TARGET: width of the register window below the latest core_clk
#   register (ns), under the 0.5 ns target of the skew budget (specification
#   8.2) by what routing the chains may add
# CLOSE_SKEW_LIFT: after the first balance round, only subtrees starting
#   more than this (ns) below the latest register are lifted into the window
# CLOSE_STAGE_SPREAD: factor on the measured chain cell delay when checking
#   that a delayed subtree stays in the window and keeps its setup
# CLOSE_SETUP_FLOOR: slow setup slack (ns) that the paths launched by a
#   delayed subtree must keep; release 1.0 ended at +0.086 ns
# CLOSE_CAP_MARGIN: % below the SRAM views' output limit at which an SRAM
#   output net gets a buffer (run 022: 64.12 fF against 64 in sign-off)
# CLOSE_SETUP_TARGET: slow setup slack (ns) under which a later round runs
#   the repair with this margin; release 1.0 ended at +0.086 ns, release 1.3
#   at +0.152 ns and run 031 at +0.129 ns
# CLOSE_HOLD_TARGET: fast hold slack (ns) under which a later round runs
#   the repair with this margin; run 031 ended at +0.034 ns after a repair at
#   0.05 ns, release 1.3 at +0.051 ns
# CLOSE_RECOVER_FLOOR: hold slack (ns) at both corners that the pins behind
#   a hold cell must keep without it, CLOSE_HOLD_TARGET and 0.08 ns for the
#   route of the joined net
CLOSE_ROUNDS       ?= 6
CLOSE_BALANCE      ?= 1
CLOSE_BALANCE_ROUNDS ?= 2
CLOSE_SKEW_TARGET  ?= 0.46
CLOSE_SKEW_LIFT    ?= 0.48
CLOSE_STAGE_SPREAD ?= 1.15
CLOSE_SETUP_FLOOR  ?= 0.09
CLOSE_CAP_MARGIN   ?= 8
CLOSE_SETUP_TARGET ?= 0.17
CLOSE_HOLD_TARGET  ?= 0.07
CLOSE_RECOVER_FLOOR ?= 0.15
CLOSE_VARS         := CLOSE_ROUNDS CLOSE_BALANCE CLOSE_BALANCE_ROUNDS CLOSE_RECOVER_FLOOR CLOSE_SKEW_TARGET CLOSE_SKEW_LIFT CLOSE_STAGE_SPREAD CLOSE_SETUP_FLOOR CLOSE_CAP_MARGIN \
                      CLOSE_SETUP_TARGET CLOSE_HOLD_TARGET

# Metal-only ECO (metal_eco.py) on the closed database: routing edits from
# METAL_EDITS, each new shape kept METAL_SPACING_MARGIN (um) over the layer's
# spacing from other nets, and jumper bridges tried at METAL_JUMPER_SPANS (um)
METAL_EDITS          ?= flow/metal_edits.txt
METAL_SPACING_MARGIN ?= 0.05
METAL_JUMPER_SPANS   ?= 1.44 1.92 0.96 2.40
METAL_VARS           := METAL_EDITS METAL_SPACING_MARGIN METAL_JUMPER_SPANS

# Final database, parasitics and stream
FILL_CELLS    ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
RCX_RULES     ?= $(PLATFORM_DIR)/rcx_patterns.rules
LAYER_MAP     ?= $(PLATFORM_DIR)/sg13g2.map
CELL_GDS      ?= $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS     ?= $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
KLAYOUT       ?= klayout
FINAL_VARS    := FILL_CELLS RCX_RULES LAYER_MAP CELL_GDS MACRO_GDS

# Hand-off views: the port budget procedures that both SDC files source, and
# the port timing of the models (driven, or ideal as in release 1.0)
SDC_HELPER       ?= /opt/signoff/sdc.tcl
MODEL_PORTS      ?= driven
HANDOFF_VARS     := MODEL_PORTS

# Floorplan check at placement (%)
UTIL_MIN      ?= 40
UTIL_MAX      ?= 60
CHECK_VARS    := UTIL_MIN UTIL_MAX MACRO_HALO SUPPLY_PINS SIGNAL_LAYERS PIN_LAYER

# Threads of each stage. The routers, the placer and the resizer split
# their work by thread, and the detailed router's result depends on the
# count, so every stage has a count of its own, part of its stamp, pinned
# to the one that built release 1.1: 4 up to the repair after the tree, 8
# for global and detailed routing (run 022), 12 for the ECO and closing
# stages (runs 025 and 026). Another count builds another database.
FLOORPLAN_THREADS  ?= 4
MACRO_THREADS      ?= 4
PIN_THREADS        ?= 4
SCAN_THREADS       ?= 4
PDN_THREADS        ?= 4
GPLACE_THREADS     ?= 4
STITCH_THREADS     ?= 4
RESIZE_THREADS     ?= 4
DPLACE_THREADS     ?= 4
CTS_THREADS        ?= 4
SRAM_CLOCK_THREADS ?= 4
REPAIR_THREADS     ?= 4
GROUTE_THREADS     ?= 8
DROUTE_THREADS     ?= 12
ECO_THREADS        ?= 12
CLOSE_THREADS      ?= 12
FINAL_THREADS      ?= 4
HANDOFF_THREADS    ?= 4
THREAD_VARS := FLOORPLAN_THREADS MACRO_THREADS PIN_THREADS SCAN_THREADS PDN_THREADS GPLACE_THREADS STITCH_THREADS \
               RESIZE_THREADS DPLACE_THREADS CTS_THREADS SRAM_CLOCK_THREADS REPAIR_THREADS GROUTE_THREADS \
               DROUTE_THREADS ECO_THREADS CLOSE_THREADS FINAL_THREADS HANDOFF_THREADS

FLOW_VARS := FLOW_BUILD $(KIT_VARS) $(SYNTH_VARS) $(FLOOR_VARS) $(MACRO_VARS) $(PIN_VARS) $(PDN_VARS) $(PLACE_VARS) \
             $(RESIZE_VARS) $(CORNER_VARS) $(CTS_VARS) $(REPAIR_VARS) $(ROUTE_VARS) $(ECO_VARS) $(ROUTED_ECO_VARS) \
             $(CLOSE_VARS) $(METAL_VARS) $(FINAL_VARS) $(HANDOFF_VARS) $(THREAD_VARS) TRUNK_VIAS

# ----------------------------------------------------------------------------
# Stamps and stage runner
# ----------------------------------------------------------------------------

FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_ENV     = env $(foreach var,$(sort $(FLOW_VARS) $(CHECK_VARS)),$(var)='$($(var))')

.PHONY: flow-force
flow-force:

# The pin order is read from the pin table of the interface specification.
# It is written again only when its content changes, so that an edit
# elsewhere in that document leaves the pins stage current.
$(FLOW_BUILD)/pin_order.txt: flow-force
	@mkdir -p $(@D)
	@$(FLOW_PYTHON) flow/pin_order.py doc/interface.rst $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# flow_stamp NAME, input files, variables
define flow_stamp
$(FLOW_STAMPS)/$(1).hash: $(2) flow-force
	@mkdir -p $$(@D) $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	@sha256sum $(2) > $$@.inputs
	@printf '%s\n' $(foreach var,$(3),'$(var)=$($(var))') >> $$@.inputs
	@sha256sum < $$@.inputs > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

# flow_run NAME, command: logs the run and its wall time in seconds
define flow_run
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	if $(FLOW_ENV) $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1; then \
	    echo "$(1) $$(( $$(date +%s) - start ))" > $(FLOW_BUILD)/logs/$(1).seconds; \
	else \
	    grep -v ODB-0227 $(FLOW_BUILD)/logs/$(1).log | tail -n 20; echo "flow: $(1) failed, see $(FLOW_BUILD)/logs/$(1).log"; exit 1; \
	fi
endef

COMMON_TCL := flow/common.tcl
TIMING_TCL := flow/timing.tcl

$(eval $(call flow_stamp,1_synth,flow/synth.tcl $(ABC_SCRIPT) $(RTL_FILES),$(KIT_VARS) $(SYNTH_VARS)))
$(eval $(call flow_stamp,2_1_floorplan,$(FLOW_STAMPS)/1_synth.hash flow/floorplan.tcl $(COMMON_TCL) $(FUNC_SDC),$(FLOOR_VARS) FLOORPLAN_THREADS))
$(eval $(call flow_stamp,2_2_macros,$(FLOW_STAMPS)/2_1_floorplan.hash flow/macros.tcl $(COMMON_TCL),$(MACRO_VARS) MACRO_THREADS))
$(eval $(call flow_stamp,2_3_pins,$(FLOW_STAMPS)/2_2_macros.hash flow/pins.tcl $(FLOW_BUILD)/pin_order.txt $(COMMON_TCL),$(PIN_VARS) PIN_THREADS))
$(eval $(call flow_stamp,2_4_scan,$(FLOW_STAMPS)/2_3_pins.hash flow/scan.tcl $(COMMON_TCL),SCAN_THREADS))
$(eval $(call flow_stamp,2_5_pdn,$(FLOW_STAMPS)/2_4_scan.hash flow/pdn.tcl $(COMMON_TCL),$(PDN_VARS) PDN_THREADS))
$(eval $(call flow_stamp,3_1_gplace,$(FLOW_STAMPS)/2_5_pdn.hash flow/gplace.tcl $(COMMON_TCL) $(FUNC_SDC),$(PLACE_VARS) GPLACE_THREADS))
$(eval $(call flow_stamp,3_2_stitch,$(FLOW_STAMPS)/3_1_gplace.hash flow/stitch.tcl $(COMMON_TCL),$(PLACE_VARS) STITCH_THREADS))
$(eval $(call flow_stamp,3_3_resize,$(FLOW_STAMPS)/3_2_stitch.hash flow/resize.tcl $(COMMON_TCL) $(FUNC_SDC),$(PLACE_VARS) $(RESIZE_VARS) RESIZE_THREADS))
$(eval $(call flow_stamp,3_4_place,$(FLOW_STAMPS)/3_3_resize.hash flow/dplace.tcl $(COMMON_TCL) $(FUNC_SDC),$(PLACE_VARS) DPLACE_THREADS))
$(eval $(call flow_stamp,4_1_cts,$(FLOW_STAMPS)/3_4_place.hash flow/cts.tcl $(COMMON_TCL) $(TIMING_TCL) $(FUNC_SDC),$(CORNER_VARS) $(CTS_VARS) CTS_THREADS))
$(eval $(call flow_stamp,4_2_sram,$(FLOW_STAMPS)/4_1_cts.hash flow/sram_clocks.tcl $(COMMON_TCL) $(TIMING_TCL) $(FUNC_SDC),$(CTS_VARS) SRAM_CLOCK_THREADS))
$(eval $(call flow_stamp,4_3_repair,$(FLOW_STAMPS)/4_2_sram.hash flow/repair.tcl $(COMMON_TCL) $(TIMING_TCL) $(FUNC_SDC),$(REPAIR_VARS) REPAIR_THREADS))
$(eval $(call flow_stamp,5_1_groute,$(FLOW_STAMPS)/4_3_repair.hash flow/groute.tcl $(COMMON_TCL) $(TIMING_TCL) $(FUNC_SDC),$(ROUTE_VARS) $(REPAIR_VARS) GROUTE_THREADS))
$(eval $(call flow_stamp,5_2_droute,$(FLOW_STAMPS)/5_1_groute.hash flow/droute.tcl flow/decap.tcl flow/eco_round.tcl flow/extract.tcl $(COMMON_TCL) $(TIMING_TCL) $(FUNC_SDC),$(ROUTE_VARS) $(REPAIR_VARS) $(ECO_VARS) $(CTS_VARS) TRUNK_VIAS RCX_RULES DROUTE_THREADS))
$(eval $(call flow_stamp,5_3_eco,$(FLOW_STAMPS)/5_2_droute.hash flow/eco.tcl flow/eco_round.tcl flow/shift_hold.tcl \
    flow/extract.tcl $(COMMON_TCL) $(TIMING_TCL) $(FUNC_SDC) $(SHIFT_SDC),$(ECO_VARS) $(ROUTED_ECO_VARS) $(ROUTE_VARS) $(CTS_VARS) RCX_RULES ECO_THREADS))
$(eval $(call flow_stamp,5_4_close,$(FLOW_STAMPS)/5_3_eco.hash flow/close.tcl flow/eco.tcl flow/eco_round.tcl flow/shift_hold.tcl \
    flow/extract.tcl $(COMMON_TCL) $(TIMING_TCL) $(FUNC_SDC) $(SHIFT_SDC),$(CLOSE_VARS) $(ECO_VARS) $(ROUTED_ECO_VARS) $(ROUTE_VARS) $(CTS_VARS) RCX_RULES TRUNK_VIAS CLOSE_THREADS))
$(eval $(call flow_stamp,5_4_taper,$(FLOW_STAMPS)/5_4_close.hash flow/trunk_taper.py flow/metal_eco.py,METAL_SPACING_MARGIN))
$(eval $(call flow_stamp,5_5_metal,$(FLOW_STAMPS)/5_4_taper.hash flow/metal_eco.py $(METAL_EDITS) $(SC_LEF) $(MACRO_LEFS),$(METAL_VARS)))
$(eval $(call flow_stamp,6_final,$(FLOW_STAMPS)/5_5_metal.hash flow/final.tcl flow/stream.py $(COMMON_TCL) $(FUNC_SDC),$(FINAL_VARS) DECAP_CELLS FINAL_THREADS))
$(eval $(call flow_stamp,7_handoff,$(FLOW_STAMPS)/6_final.hash flow/handoff.tcl flow/extract.tcl $(COMMON_TCL) $(TIMING_TCL) \
    $(FUNC_SDC) $(SHIFT_SDC) $(SDC_HELPER),$(FINAL_VARS) $(CORNER_VARS) $(HANDOFF_VARS) RC_CORNER_SCALES HANDOFF_THREADS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/1_synth.v: $(FLOW_STAMPS)/1_synth.hash
	$(call flow_run,1_synth,$(YOSYS) -c flow/synth.tcl)

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_STAMPS)/2_1_floorplan.hash $(FLOW_BUILD)/1_synth.v
	$(call flow_run,2_1_floorplan,$(call openroad_at,$(FLOORPLAN_THREADS)) flow/floorplan.tcl)

$(FLOW_BUILD)/2_2_macros.odb: $(FLOW_STAMPS)/2_2_macros.hash $(FLOW_BUILD)/2_1_floorplan.odb
	$(call flow_run,2_2_macros,$(call openroad_at,$(MACRO_THREADS)) flow/macros.tcl)

$(FLOW_BUILD)/2_3_pins.odb: $(FLOW_STAMPS)/2_3_pins.hash $(FLOW_BUILD)/2_2_macros.odb
	$(call flow_run,2_3_pins,$(call openroad_at,$(PIN_THREADS)) flow/pins.tcl)

$(FLOW_BUILD)/2_4_scan.odb: $(FLOW_STAMPS)/2_4_scan.hash $(FLOW_BUILD)/2_3_pins.odb
	$(call flow_run,2_4_scan,$(call openroad_at,$(SCAN_THREADS)) flow/scan.tcl)

$(FLOW_BUILD)/2_5_pdn.odb: $(FLOW_STAMPS)/2_5_pdn.hash $(FLOW_BUILD)/2_4_scan.odb
	$(call flow_run,2_5_pdn,$(call openroad_at,$(PDN_THREADS)) flow/pdn.tcl)

$(FLOW_BUILD)/3_1_gplace.odb: $(FLOW_STAMPS)/3_1_gplace.hash $(FLOW_BUILD)/2_5_pdn.odb
	$(call flow_run,3_1_gplace,$(call openroad_at,$(GPLACE_THREADS)) flow/gplace.tcl)

$(FLOW_BUILD)/3_2_stitch.odb: $(FLOW_STAMPS)/3_2_stitch.hash $(FLOW_BUILD)/3_1_gplace.odb
	$(call flow_run,3_2_stitch,$(call openroad_at,$(STITCH_THREADS)) flow/stitch.tcl)

$(FLOW_BUILD)/3_3_resize.odb: $(FLOW_STAMPS)/3_3_resize.hash $(FLOW_BUILD)/3_2_stitch.odb
	$(call flow_run,3_3_resize,$(call openroad_at,$(RESIZE_THREADS)) flow/resize.tcl)

$(FLOW_BUILD)/3_4_place.odb: $(FLOW_STAMPS)/3_4_place.hash $(FLOW_BUILD)/3_3_resize.odb
	$(call flow_run,3_4_place,$(call openroad_at,$(DPLACE_THREADS)) flow/dplace.tcl)

$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_STAMPS)/4_1_cts.hash $(FLOW_BUILD)/3_4_place.odb
	$(call flow_run,4_1_cts,$(call openroad_at,$(CTS_THREADS)) flow/cts.tcl)

$(FLOW_BUILD)/4_2_sram.odb: $(FLOW_STAMPS)/4_2_sram.hash $(FLOW_BUILD)/4_1_cts.odb
	$(call flow_run,4_2_sram,$(call openroad_at,$(SRAM_CLOCK_THREADS)) flow/sram_clocks.tcl)

$(FLOW_BUILD)/4_3_repair.odb: $(FLOW_STAMPS)/4_3_repair.hash $(FLOW_BUILD)/4_2_sram.odb
	$(call flow_run,4_3_repair,$(call openroad_at,$(REPAIR_THREADS)) flow/repair.tcl)

$(FLOW_BUILD)/5_1_groute.odb: $(FLOW_STAMPS)/5_1_groute.hash $(FLOW_BUILD)/4_3_repair.odb
	$(call flow_run,5_1_groute,$(call openroad_at,$(GROUTE_THREADS)) flow/groute.tcl)

$(FLOW_BUILD)/5_2_droute.odb: $(FLOW_STAMPS)/5_2_droute.hash $(FLOW_BUILD)/5_1_groute.odb
	$(call flow_run,5_2_droute,$(call openroad_at,$(DROUTE_THREADS)) flow/droute.tcl)

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_STAMPS)/5_3_eco.hash $(FLOW_BUILD)/5_2_droute.odb
	$(call flow_run,5_3_eco,$(call openroad_at,$(ECO_THREADS)) flow/eco.tcl)

FINAL_DIR := $(FLOW_BUILD)/final

$(FLOW_BUILD)/5_4_close.odb: $(FLOW_STAMPS)/5_4_close.hash $(FLOW_BUILD)/5_3_eco.odb
	$(call flow_run,5_4_close,$(call openroad_at,$(CLOSE_THREADS)) flow/close.tcl)

# Default-width pieces of the clock trunks widened to their rule, where
# they keep spacing (flow/trunk_taper.py)
$(FLOW_BUILD)/5_4_taper.odb: $(FLOW_STAMPS)/5_4_taper.hash $(FLOW_BUILD)/5_4_close.odb
	$(call flow_run,5_4_taper,openroad -python -no_init flow/trunk_taper.py)

# An edit list without edits copies the closed database
$(FLOW_BUILD)/5_5_metal.odb: $(FLOW_STAMPS)/5_5_metal.hash $(FLOW_BUILD)/5_4_taper.odb
	$(call flow_run,5_5_metal,openroad -python -no_init flow/metal_eco.py)

$(FINAL_DIR)/$(DESIGN).gds: $(FLOW_STAMPS)/6_final.hash $(FLOW_BUILD)/5_5_metal.odb
	@mkdir -p $(FINAL_DIR)
	$(call flow_run,6_final,$(call openroad_at,$(FINAL_THREADS)) flow/final.tcl)
	$(call flow_run,6_stream,$(KLAYOUT) -zz -r flow/stream.py)

HANDOFF_DIR ?= build/handoff
HANDOFF_VIEW = env HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) $(call openroad_at,$(HANDOFF_THREADS)) flow/handoff.tcl

$(HANDOFF_DIR)/$(DESIGN).gds: $(FLOW_STAMPS)/7_handoff.hash $(FINAL_DIR)/$(DESIGN).gds
	@mkdir -p $(HANDOFF_DIR)
	$(call flow_run,7_abstract,$(call HANDOFF_VIEW,abstract))
	$(call flow_run,7_parasitics,$(call HANDOFF_VIEW,parasitics))
	$(call flow_run,7_func_slow,$(call HANDOFF_VIEW,constraints,func,slow))
	$(call flow_run,7_func_fast,$(call HANDOFF_VIEW,constraints,func,fast))
	$(call flow_run,7_shift_slow,$(call HANDOFF_VIEW,constraints,shift,slow))
	$(call flow_run,7_shift_fast,$(call HANDOFF_VIEW,constraints,shift,fast))
	$(call flow_run,7_model_slow,$(call HANDOFF_VIEW,model,,slow))
	$(call flow_run,7_model_fast,$(call HANDOFF_VIEW,model,,fast))
	cp $(FINAL_DIR)/$(DESIGN).v $(HANDOFF_DIR)/
	cp $(FINAL_DIR)/$(DESIGN).gds $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: synth floorplan pdn gplace place cts groute route eco close metal final handoff-views check-floorplan flow-times flow-clean

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_3_pins.odb
pdn: $(FLOW_BUILD)/2_5_pdn.odb
gplace: $(FLOW_BUILD)/3_2_stitch.odb
place: $(FLOW_BUILD)/3_4_place.odb
cts: $(FLOW_BUILD)/4_3_repair.odb
groute: $(FLOW_BUILD)/5_1_groute.odb
route: $(FLOW_BUILD)/5_2_droute.odb
eco: $(FLOW_BUILD)/5_3_eco.odb
close: $(FLOW_BUILD)/5_4_taper.odb
metal: $(FLOW_BUILD)/5_5_metal.odb
final: $(FINAL_DIR)/$(DESIGN).gds

handoff-views: $(HANDOFF_DIR)/$(DESIGN).gds
	@echo "flow: check_handoff.py $(HANDOFF_DIR)"
	@$(FLOW_ENV) $(FLOW_PYTHON) scripts/check_handoff.py $(HANDOFF_DIR) --work $(FLOW_BUILD)/handoff/check

FLOW_CHECK_DB ?= $(FLOW_BUILD)/3_4_place.odb

check-floorplan: $(FLOW_CHECK_DB)
	@echo "flow: check_floorplan.py $(FLOW_CHECK_DB)"
	@$(FLOW_ENV) $(OPENROAD) -python scripts/check_floorplan.py $(FLOW_CHECK_DB)

flow-times:
	@cat $(wildcard $(FLOW_BUILD)/logs/*.seconds)

flow-clean:
	rm -rf $(FLOW_BUILD)
