# ============================================================================
# Makefile
# Build, test and sign-off targets of Machakos-DIV
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/machakos_div.toml
BUILD   := build

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

include flow/flow.mk

.PHONY: ci model-test tables cases cases-check function function-ci early signoff

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q model/tests

tables:
	$(PYTHON) model/gen_rtl_tables.py

cases:
	$(PYTHON) model/gen_cases.py

# ----------------------------------------------------------------------------
# Function sign-off groups
# ----------------------------------------------------------------------------

function:
	signoff run $(CONFIG) --only lock,design,bench

function-ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff/function

cases-check:
	$(PYTHON) model/gen_cases.py --check

early: $(FLOW_BUILD)/3_4_place.odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/3_4_place.odb --out $(BUILD)/signoff/early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model-test cases-check xcheck xcheck-selftest function-ci place check-floorplan check-floorplan-selftest \
    rail-vias-selftest early

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

.PHONY: xcheck xcheck-selftest

xcheck:
	scripts/reset_xcheck.sh

# The check must fail on a copy whose host FIFO flags lose their reset
xcheck-selftest:
	rm -rf $(BUILD)/xcheck_bad
	mkdir -p $(BUILD)/xcheck_bad
	cp -r rtl $(BUILD)/xcheck_bad/
	sed -i "/occupied  <= '0;/d" $(BUILD)/xcheck_bad/rtl/host_output.sv
	! cmp -s rtl/host_output.sv $(BUILD)/xcheck_bad/rtl/host_output.sv
	! scripts/reset_xcheck.sh --rtl-dir $(BUILD)/xcheck_bad/rtl --out $(BUILD)/xcheck_bad/run

# The floorplan check must fail on a placed database with two pins swapped,
# and on a flow whose outline setting leaves the fixed outline
.PHONY: check-floorplan-selftest
check-floorplan-selftest: $(FLOW_BUILD)/3_4_place.odb
	mkdir -p $(BUILD)/floorplan_bad
	$(OPENROAD) -python scripts/swap_pins.py $(FLOW_BUILD)/3_4_place.odb $(BUILD)/floorplan_bad/swapped.odb "axi_wdata[3]" "axi_wdata[4]"
	! $(MAKE) --no-print-directory check-floorplan FLOW_CHECK_DB=$(BUILD)/floorplan_bad/swapped.odb
	! $(FLOW_ENV) DIE_WIDTH=2760 $(OPENROAD) -python scripts/check_floorplan.py $(FLOW_BUILD)/3_4_place.odb \
	    > $(BUILD)/floorplan_bad/outline.log
	grep -q "^FAIL  outline" $(BUILD)/floorplan_bad/outline.log

# The grid stage's rail check must fail on the grid built with the SRAM
# keep-out at the full instance halo, which loses the stacks of two rails
.PHONY: rail-vias-selftest
rail-vias-selftest: $(FLOW_BUILD)/2_4_scan.odb
	rm -rf $(BUILD)/rails_bad
	mkdir -p $(BUILD)/rails_bad/logs $(BUILD)/rails_bad/reports
	cp $(FLOW_BUILD)/2_4_scan.odb $(BUILD)/rails_bad/
	! $(FLOW_ENV) FLOW_BUILD=$(BUILD)/rails_bad SRAM_GRID_HALO=$(MACRO_HALO) $(OPENROAD) flow/pdn.tcl \
	    > $(BUILD)/rails_bad/logs/2_5_pdn.log 2>&1
	grep "Metal1 rails without a via stack" $(BUILD)/rails_bad/logs/2_5_pdn.log

# The hand-off check must fail on an abstract with two pins swapped and on a
# slow-corner SPEF cut short after 30,000 nets
.PHONY: handoff-selftest
handoff-selftest: handoff-views
	rm -rf $(BUILD)/handoff_bad
	for case in swapped truncated; do \
	    mkdir -p $(BUILD)/handoff_bad/$$case && \
	    ln -s $(abspath $(HANDOFF_DIR))/* $(BUILD)/handoff_bad/$$case/ || exit 1; \
	done
	rm $(BUILD)/handoff_bad/swapped/$(DESIGN).lef
	sed -e 's/axi_wdata\[3\]/SWAP/g' -e 's/axi_wdata\[4\]/axi_wdata[3]/g' -e 's/SWAP/axi_wdata[4]/g' \
	    $(HANDOFF_DIR)/$(DESIGN).lef > $(BUILD)/handoff_bad/swapped/$(DESIGN).lef
	rm $(BUILD)/handoff_bad/truncated/$(DESIGN)_slow.spef
	awk '/^\*D_NET/ && ++nets > 30000 { exit } 1' $(HANDOFF_DIR)/$(DESIGN)_slow.spef \
	    > $(BUILD)/handoff_bad/truncated/$(DESIGN)_slow.spef
	! $(FLOW_ENV) $(FLOW_PYTHON) scripts/check_handoff.py $(BUILD)/handoff_bad/swapped \
	    --work $(BUILD)/handoff_bad/swapped_check > $(BUILD)/handoff_bad/swapped.log
	grep -q "^FAIL  lef pin order" $(BUILD)/handoff_bad/swapped.log
	! $(FLOW_ENV) $(FLOW_PYTHON) scripts/check_handoff.py $(BUILD)/handoff_bad/truncated \
	    --work $(BUILD)/handoff_bad/truncated_check > $(BUILD)/handoff_bad/truncated.log
	grep -q "^FAIL  spef slow" $(BUILD)/handoff_bad/truncated.log

# The hand-off check must fail on timing models written at an ideal input
# edge, as release 1.0 wrote them. The models are written afresh on the final
# database into a copy of the views, in place of the links to the good ones.
.PHONY: handoff-models-selftest
handoff-models-selftest: handoff-views
	rm -rf $(BUILD)/handoff_bad/ideal $(BUILD)/handoff_bad/ideal_check
	mkdir -p $(BUILD)/handoff_bad/ideal
	ln -s $(abspath $(HANDOFF_DIR))/* $(BUILD)/handoff_bad/ideal/
	rm $(BUILD)/handoff_bad/ideal/$(DESIGN)_slow.lib $(BUILD)/handoff_bad/ideal/$(DESIGN)_fast.lib
	for corner in slow fast; do \
	    $(FLOW_ENV) MODEL_PORTS=ideal HANDOFF_DIR=$(BUILD)/handoff_bad/ideal HANDOFF_VIEW=model \
	        HANDOFF_CORNER=$$corner $(OPENROAD) flow/handoff.tcl > $(BUILD)/handoff_bad/ideal_$$corner.log 2>&1 || exit 1; \
	done
	! $(FLOW_ENV) $(FLOW_PYTHON) scripts/check_handoff.py $(BUILD)/handoff_bad/ideal \
	    --work $(BUILD)/handoff_bad/ideal_check > $(BUILD)/handoff_bad/ideal.log
	grep -q "^FAIL  model slow hold" $(BUILD)/handoff_bad/ideal.log

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------

# The abstract and the timing models of the last make handoff go to
# handoff/, where the sign-off's rebuilt item holds them to each rebuild
HANDOFF_VIEWS := $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib
.PHONY: handoff-views-commit
handoff-views-commit: handoff-views
	mkdir -p handoff
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) handoff/

# ----------------------------------------------------------------------------
# Antenna probes on the final GDS
# ----------------------------------------------------------------------------

# The kit's KLayout antenna deck, as shipped and in the stricter reading that
# counts a diode at a metal only once that metal joins it. Neither is part of
# the sign-off (whose antenna item reads the routed database): README 4.
FINAL_GDS ?= $(FLOW_BUILD)/final/$(DESIGN).gds
.PHONY: antenna-deck antenna-strict
antenna-deck:
	$(PYTHON) scripts/antenna_deck.py $(FINAL_GDS) $(DESIGN) $(BUILD)/checks/antenna_deck

antenna-strict:
	$(PYTHON) scripts/antenna_deck.py $(FINAL_GDS) $(DESIGN) $(BUILD)/checks/antenna_deck --strict

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# doc/layout.png is made by this rule from the database named by PICTURE_DB
PICTURE_DB ?= $(FLOW_BUILD)/3_4_place.odb
PICTURE_LEFS = $(subst $(space),$(comma),$(strip $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)))
space := $(subst ,, )
comma := ,

.PHONY: picture
picture: $(PICTURE_DB)
	mkdir -p $(BUILD)/picture
	echo "read_db $(PICTURE_DB)" > $(BUILD)/picture/write_def.tcl
	echo "write_def $(BUILD)/picture/layout.def" >> $(BUILD)/picture/write_def.tcl
	$(OPENROAD) $(BUILD)/picture/write_def.tcl > $(BUILD)/picture/write_def.log
	klayout -zz -r flow/layout_picture.py -rd def=$(BUILD)/picture/layout.def \
	    -rd lefs=$(PICTURE_LEFS) -rd out=doc/layout.png -rd width=900

# Close pictures of the two clock roots for the run record, drawn from the
# final database (FINAL_ODB is set below, so the database is no prerequisite)
ROOT_PICTURE_DB ?= $(FINAL_ODB)

.PHONY: root-pictures
root-pictures:
	mkdir -p $(BUILD)/pictures
	$(OPENROAD) -python scripts/root_picture.py $(ROOT_PICTURE_DB) core_clk $(BUILD)/pictures/root_core_clk.png
	$(OPENROAD) -python scripts/root_picture.py $(ROOT_PICTURE_DB) reg_clk $(BUILD)/pictures/root_reg_clk.png

# ----------------------------------------------------------------------------
# Own sign-off checks
# ----------------------------------------------------------------------------

FINAL_ODB     ?= $(FLOW_BUILD)/final/$(DESIGN).odb
FINAL_NETLIST ?= $(FLOW_BUILD)/final/$(DESIGN).v
SIGNOFF_RUN   ?= $(BUILD)/signoff/$(DESIGN)
CHECKS        ?= $(BUILD)/checks
CHECK_LIMIT   := timeout 1800
CLOCK_KIT      = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) FUNC_SDC=$(FUNC_SDC) TECH_LEF=$(TECH_LEF) \
                 RCX_RULES=$(RCX_RULES) RC_CORNER_SCALES="$(RC_CORNER_SCALES)" CLOCK_OUT=$(CHECKS)/clock_report

.PHONY: own-checks em-check trunk-widths clock-report utilization scan-shift xcheck-netlist
.PHONY: own-checks-selftest em-check-selftest trunk-widths-selftest clock-report-selftest \
        utilization-selftest scan-shift-selftest

own-checks: em-check trunk-widths clock-report utilization scan-shift xcheck-netlist base-layers

# EM and IR of the supply grid from the sign-off ir check's currents
em-check:
	$(CHECK_LIMIT) $(OPENROAD) -python scripts/em_check.py $(SIGNOFF_RUN) --lef $(TECH_LEF)

trunk-widths:
	$(CHECK_LIMIT) $(OPENROAD) -python scripts/trunk_widths.py $(FINAL_ODB)

# The SRAM clock window is judged at the slow corner, the fast one is shown
clock-report:
	CLOCK_DB=$(FINAL_ODB) CLOCK_CORNER=slow $(CLOCK_KIT) $(CHECK_LIMIT) $(OPENROAD) scripts/clock_report.tcl
	CLOCK_DB=$(FINAL_ODB) CLOCK_CORNER=fast $(CLOCK_KIT) $(CHECK_LIMIT) $(OPENROAD) scripts/clock_report.tcl

utilization:
	$(CHECK_LIMIT) $(OPENROAD) -python scripts/utilization.py $(FINAL_ODB)

scan-shift:
	scripts/scan_shift.sh --netlist $(FINAL_NETLIST) --chains $(FLOW_BUILD)/reports/3_2_scan_chains.rpt \
	    --out $(CHECKS)/scan_shift

xcheck-netlist:
	scripts/reset_xcheck.sh --netlist $(FINAL_NETLIST) --out $(CHECKS)/xcheck_netlist

# Each check must fail on a bad copy of its input
own-checks-selftest: em-check-selftest trunk-widths-selftest clock-report-selftest utilization-selftest \
                     scan-shift-selftest metal-eco-selftest

# One TopMetal1 segment of VDD raised to 0.5 A, and a line that is not CSV
em-check-selftest:
	rm -rf $(CHECKS)/em_bad $(CHECKS)/em_unread
	for bad in em_bad em_unread; do \
	    mkdir -p $(CHECKS)/$$bad/ir && cp $(SIGNOFF_RUN)/report.json $(CHECKS)/$$bad/ && \
	    cp $(SIGNOFF_RUN)/ir/VSS.current.csv $(CHECKS)/$$bad/ir/ && \
	    ln -s $(abspath $(SIGNOFF_RUN))/layout $(CHECKS)/$$bad/layout || exit 1; \
	done
	awk -F, -v OFS=, '!raised && $$1 == "TopMetal1" && $$4 == "TopMetal1" { $$7 = 0.5; raised = 1 } 1' \
	    $(SIGNOFF_RUN)/ir/VDD.current.csv > $(CHECKS)/em_bad/ir/VDD.current.csv
	sed '5s/,/;/' $(SIGNOFF_RUN)/ir/VDD.current.csv > $(CHECKS)/em_unread/ir/VDD.current.csv
	! $(OPENROAD) -python scripts/em_check.py $(CHECKS)/em_bad --lef $(TECH_LEF) > $(CHECKS)/em_bad/em_check.log
	grep "^EM_CHECK FAIL" $(CHECKS)/em_bad/em_check.log | grep -q "VDD TopMetal1"
	! $(OPENROAD) -python scripts/em_check.py $(CHECKS)/em_unread --lef $(TECH_LEF) > $(CHECKS)/em_unread/em_check.log
	grep -q "^EM_CHECK FAIL unreadable line 5" $(CHECKS)/em_unread/em_check.log

# The metal-only ECO stage on the closed database, with edit lists that name
# no pin or a root that is whole, and with spacing margins that no jumper or
# root wire meets. The root is asked for on a copy whose reg_clk run from
# the pin is taken out.
METAL_CASES := tests/cases/metal_eco
METAL_STAGE  = openroad -python -no_init flow/metal_eco.py
.PHONY: metal-eco-selftest
metal-eco-selftest:
	test -f $(FLOW_BUILD)/5_4_taper.odb
	rm -rf $(CHECKS)/metal_bad
	for bad in no_pin no_room root_no_room root_whole; do \
	    mkdir -p $(CHECKS)/metal_bad/$$bad/reports && \
	    ln -s $(abspath $(FLOW_BUILD))/5_4_taper.odb $(CHECKS)/metal_bad/$$bad/5_4_taper.odb || exit 1; \
	done
	rm $(CHECKS)/metal_bad/root_no_room/5_4_taper.odb
	$(OPENROAD) -python scripts/trunk_fault.py $(FLOW_BUILD)/5_4_taper.odb \
	    $(CHECKS)/metal_bad/root_no_room/5_4_taper.odb reg_clk open-root
	! $(FLOW_ENV) FLOW_BUILD=$(CHECKS)/metal_bad/no_pin METAL_EDITS=$(METAL_CASES)/no_pin.txt \
	    $(METAL_STAGE) > $(CHECKS)/metal_bad/no_pin.log 2>&1
	grep -q "^METAL_ECO FAIL edit line 6: no connected pin A_ADDR\[12\]" $(CHECKS)/metal_bad/no_pin.log
	! $(FLOW_ENV) FLOW_BUILD=$(CHECKS)/metal_bad/no_room METAL_EDITS=$(METAL_CASES)/no_room.txt METAL_SPACING_MARGIN=5 \
	    $(METAL_STAGE) > $(CHECKS)/metal_bad/no_room.log 2>&1
	grep -q "^METAL_ECO FAIL .*: no jumper fits" $(CHECKS)/metal_bad/no_room.log
	! $(FLOW_ENV) FLOW_BUILD=$(CHECKS)/metal_bad/root_no_room METAL_EDITS=$(METAL_CASES)/root_no_room.txt \
	    METAL_SPACING_MARGIN=10 $(METAL_STAGE) > $(CHECKS)/metal_bad/root_no_room.log 2>&1
	grep -q "^METAL_ECO FAIL edit line 8: reg_clk root does not fit" $(CHECKS)/metal_bad/root_no_room.log
	! $(FLOW_ENV) FLOW_BUILD=$(CHECKS)/metal_bad/root_whole METAL_EDITS=$(METAL_CASES)/root_whole.txt \
	    $(METAL_STAGE) > $(CHECKS)/metal_bad/root_whole.log 2>&1
	grep -q "^METAL_ECO FAIL edit line 6: core_clk already has a Metal2 wire" $(CHECKS)/metal_bad/root_whole.log
	for bad in no_pin no_room root_no_room root_whole; do \
	    test ! -e $(CHECKS)/metal_bad/$$bad/5_5_metal.odb || exit 1; \
	done

# Copies of the final database with the reg_clk run from its pin taken out,
# one core_clk via with a single cut, and one core_clk piece at default
# width, and the placed database
trunk-widths-selftest:
	rm -rf $(CHECKS)/trunk_bad && mkdir -p $(CHECKS)/trunk_bad
	$(OPENROAD) -python scripts/trunk_fault.py $(FINAL_ODB) $(CHECKS)/trunk_bad/open_root.odb reg_clk open-root
	! $(OPENROAD) -python scripts/trunk_widths.py $(CHECKS)/trunk_bad/open_root.odb > $(CHECKS)/trunk_bad/open_root.log
	grep -qF "FAIL reg_clk port pin Metal2 (1334.78 0.00)-(1334.98 0.80) is covered by no Metal2 wire" \
	    $(CHECKS)/trunk_bad/open_root.log
	$(OPENROAD) -python scripts/trunk_fault.py $(FINAL_ODB) $(CHECKS)/trunk_bad/one_cut.odb core_clk one-cut
	! $(OPENROAD) -python scripts/trunk_widths.py $(CHECKS)/trunk_bad/one_cut.odb > $(CHECKS)/trunk_bad/one_cut.log
	grep -q "^TRUNK_WIDTHS FAIL core_clk Via[0-9]_[A-Za-z0-9_]* at .* has 1 cut on Via[0-9], and a two-cut via fits there" \
	    $(CHECKS)/trunk_bad/one_cut.log
	$(OPENROAD) -python scripts/trunk_fault.py $(FINAL_ODB) $(CHECKS)/trunk_bad/narrow.odb core_clk narrow
	! $(OPENROAD) -python scripts/trunk_widths.py $(CHECKS)/trunk_bad/narrow.odb > $(CHECKS)/trunk_bad/narrow.log
	grep -q "^TRUNK_WIDTHS FAIL core_clk Metal[0-9] wire .* um default, and is no pin taper" \
	    $(CHECKS)/trunk_bad/narrow.log
	! $(OPENROAD) -python scripts/trunk_widths.py $(FLOW_BUILD)/3_4_place.odb > $(CHECKS)/trunk_bad/place.log
	grep -q "^TRUNK_WIDTHS FAIL core_clk has no wire, so .* is not routed" $(CHECKS)/trunk_bad/place.log

# The weight SRAM clocked near the root, and the placed database
clock-report-selftest:
	mkdir -p $(CHECKS)/clock_bad
	$(OPENROAD) -python scripts/sram_near_root.py $(FINAL_ODB) $(CHECKS)/clock_bad/near_root.odb \
	    u_adapt_engine.u_weight_ram.u_macro
	! CLOCK_DB=$(CHECKS)/clock_bad/near_root.odb CLOCK_PARASITICS=placement $(CLOCK_KIT) \
	    $(OPENROAD) scripts/clock_report.tcl > $(CHECKS)/clock_bad/near_root.log
	grep -q "u_adapt_engine.u_weight_ram.u_macro .* OUTSIDE" $(CHECKS)/clock_bad/near_root.log
	! CLOCK_DB=$(FINAL_ODB) CLOCK_CORNER=slow CLOCK_SKEW_BOUND=0.1 $(CLOCK_KIT) \
	    $(OPENROAD) scripts/clock_report.tcl > $(CHECKS)/clock_bad/skew_bound.log
	grep -q "core_clk global skew .* over the bound of 0.100 ns" $(CHECKS)/clock_bad/skew_bound.log
	! CLOCK_DB=$(FLOW_BUILD)/3_4_place.odb $(CLOCK_KIT) $(OPENROAD) scripts/clock_report.tcl

# The placed database has no routing, and a missing one cannot be measured
utilization-selftest:
	! $(OPENROAD) -python scripts/utilization.py $(FLOW_BUILD)/3_4_place.odb
	! $(OPENROAD) -python scripts/utilization.py $(CHECKS)/missing.odb

# One scan chain link tied low
scan-shift-selftest:
	mkdir -p $(CHECKS)/scan_bad
	sed "0,/\.SCD(/s/\.SCD([^)]*)/.SCD(1'b0)/" $(FINAL_NETLIST) > $(CHECKS)/scan_bad/broken_chain.v
	! cmp -s $(FINAL_NETLIST) $(CHECKS)/scan_bad/broken_chain.v
	! scripts/scan_shift.sh --netlist $(CHECKS)/scan_bad/broken_chain.v --chains $(FLOW_BUILD)/reports/3_2_scan_chains.rpt \
	    --out $(CHECKS)/scan_bad/run

# ----------------------------------------------------------------------------
# Release 1.3's final database
# ----------------------------------------------------------------------------

# Release 1.3 (commit 7247481) rebuilt in a worktree of its own commit. Its
# build folder starts from this build's stage files and stamps up to
# 5_1_groute, and the stamps decide which stages run again. At commit
# e151b2f those stages are release 1.3's and it runs from 5_2_droute (about
# 3 hours). Since the estimator change they are not, and it runs from
# synthesis. base-layers-release13 and trunk-widths-release13 read its
# final database.
RELEASE13_COMMIT := 7247481
RELEASE13_BUILD  := $(BUILD)/release13
RELEASE13_ODB    ?= $(RELEASE13_BUILD)/build/flow/final/$(DESIGN).odb
RELEASE13_GDS    ?= $(RELEASE13_BUILD)/build/flow/final/$(DESIGN).gds
RELEASE13_REUSED := 1_synth 2_1_floorplan 2_2_macros 2_3_pins 2_4_scan 2_5_pdn 3_1_gplace 3_2_stitch \
                    3_3_resize 3_4_place 4_1_cts 4_2_sram 4_3_repair 5_1_groute
.PHONY: release13 base-layers-release13 trunk-widths-release13

release13: $(FLOW_BUILD)/5_1_groute.odb
	rm -rf $(RELEASE13_BUILD)
	git worktree prune
	git worktree add --detach $(RELEASE13_BUILD)/tree $(RELEASE13_COMMIT)
	mkdir -p $(RELEASE13_BUILD)/build/flow/stamps $(RELEASE13_BUILD)/build/flow/logs $(RELEASE13_BUILD)/build/flow/reports
	ln -s $(abspath $(RELEASE13_BUILD))/build $(RELEASE13_BUILD)/tree/build
	cp -a $(FLOW_BUILD)/pin_order.txt $(RELEASE13_BUILD)/build/flow/
	for stage in $(RELEASE13_REUSED); do \
	    cp -a $(FLOW_BUILD)/stamps/$$stage.hash $(FLOW_BUILD)/stamps/$$stage.hash.inputs \
	        $(RELEASE13_BUILD)/build/flow/stamps/ || exit 1; \
	    cp -a $(FLOW_BUILD)/$$stage.* $(RELEASE13_BUILD)/build/flow/ || exit 1; \
	done
	$(MAKE) -C $(RELEASE13_BUILD)/tree final

base-layers-release13:
	$(MAKE) base-layers BASE_BEFORE_GDS=$(RELEASE13_GDS) BASE_BEFORE_ODB=$(RELEASE13_ODB)

# The trunk check must fail release 1.3 on its single-cut trunk vias
trunk-widths-release13:
	@test -f $(RELEASE13_ODB) || { echo "trunk-widths-release13: $(RELEASE13_ODB) missing, run make release13"; exit 1; }
	mkdir -p $(CHECKS)/trunk_bad
	! $(OPENROAD) -python scripts/trunk_widths.py $(RELEASE13_ODB) > $(CHECKS)/trunk_bad/release13.log
	grep -q "^TRUNK_WIDTHS FAIL [a-z_]* Via[0-9]_[A-Za-z0-9_]* at .* has 1 cut on Via[0-9], and a two-cut via fits there" \
	    $(CHECKS)/trunk_bad/release13.log

# ----------------------------------------------------------------------------
# Base layers of a metal-only ECO
# ----------------------------------------------------------------------------

# The before files are the closed database of stage 5_4_taper taken through
# the final stage alone, in build/flow/base, and the after files the final
# files of the metal-only stage. Release 1.1's own files can be named instead.
KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),$(PYTHON))
BASE_BUILD      := $(FLOW_BUILD)/base
BASE_BEFORE_GDS ?= $(BASE_BUILD)/final/$(DESIGN).gds
BASE_BEFORE_ODB ?= $(BASE_BUILD)/final/$(DESIGN).odb
BASE_AFTER_GDS  ?= $(FINAL_GDS)
BASE_AFTER_ODB  ?= $(FINAL_ODB)
BASE_CHECK       = $(CHECK_LIMIT) $(KLAYOUT_PYTHON) scripts/base_layers.py --top $(DESIGN) --openroad "$(OPENROAD)"
BASE_BEFORE      = --before-gds $(BASE_BEFORE_GDS) --before-odb $(BASE_BEFORE_ODB)
BASE_BAD        := $(CHECKS)/base_bad
.PHONY: base-layers base-layers-selftest

$(BASE_BUILD)/final/$(DESIGN).gds: $(FLOW_STAMPS)/6_final.hash $(FLOW_BUILD)/5_4_taper.odb
	rm -rf $(BASE_BUILD)
	mkdir -p $(BASE_BUILD)/final $(BASE_BUILD)/reports $(BASE_BUILD)/logs
	ln -s $(abspath $(FLOW_BUILD))/5_4_taper.odb $(BASE_BUILD)/5_5_metal.odb
	$(FLOW_ENV) FLOW_BUILD=$(BASE_BUILD) $(call openroad_at,$(FINAL_THREADS)) flow/final.tcl \
	    > $(BASE_BUILD)/logs/6_final.log 2>&1
	$(FLOW_ENV) FLOW_BUILD=$(BASE_BUILD) $(KLAYOUT) -zz -r flow/stream.py > $(BASE_BUILD)/logs/6_stream.log 2>&1

base-layers: $(if $(filter $(BASE_BUILD)/%,$(BASE_BEFORE_GDS)),$(BASE_BUILD)/final/$(DESIGN).gds)
	$(BASE_CHECK) $(BASE_BEFORE) --after-gds $(BASE_AFTER_GDS) --after-odb $(BASE_AFTER_ODB) \
	    --work $(CHECKS)/base_layers

# Bad copies of the before files: one cell moved by a site, and one diode
# added to the top cell. A layer table entry without its layer number and a
# missing GDS must stop the check as well.
base-layers-selftest: $(if $(filter $(BASE_BUILD)/%,$(BASE_BEFORE_GDS)),$(BASE_BUILD)/final/$(DESIGN).gds)
	rm -rf $(BASE_BAD)
	mkdir -p $(BASE_BAD)
	$(OPENROAD) -python scripts/move_cell.py $(BASE_BEFORE_ODB) $(BASE_BAD)/moved.odb
	! $(BASE_CHECK) $(BASE_BEFORE) --after-gds $(BASE_BEFORE_GDS) --after-odb $(BASE_BAD)/moved.odb \
	    --work $(BASE_BAD)/moved > $(BASE_BAD)/moved.log
	grep -q "^BASE_LAYERS FAIL instances differ: 1 of [0-9]* (first .* location" $(BASE_BAD)/moved.log
	$(KLAYOUT_PYTHON) scripts/add_diode.py $(BASE_BEFORE_GDS) $(BASE_BAD)/diode.gds 100 100
	! $(BASE_CHECK) $(BASE_BEFORE) --after-gds $(BASE_BAD)/diode.gds --after-odb $(BASE_BEFORE_ODB) \
	    --work $(BASE_BAD)/diode > $(BASE_BAD)/diode.log
	grep -q "^BASE_LAYERS FAIL base layers differ: Activ.drawing 1/0 (xor [1-9]" $(BASE_BAD)/diode.log
	! grep -q "instances differ" $(BASE_BAD)/diode.log
	sed '0,/<source>6\/0</s//<source>6\/x</' $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	    > $(BASE_BAD)/unread.lyp
	! $(BASE_CHECK) $(BASE_BEFORE) --after-gds $(BASE_BEFORE_GDS) --after-odb $(BASE_BEFORE_ODB) \
	    --layer-table $(BASE_BAD)/unread.lyp --work $(BASE_BAD)/unread > $(BASE_BAD)/unread.log
	grep -q "^BASE_LAYERS FAIL layer table entry [0-9]* (Cont.drawing, source '6/x') unreadable" $(BASE_BAD)/unread.log
	! $(BASE_CHECK) $(BASE_BEFORE) --after-gds $(BASE_BAD)/missing.gds --after-odb $(BASE_BEFORE_ODB) \
	    --work $(BASE_BAD)/missing > $(BASE_BAD)/missing.log
	grep -q "^BASE_LAYERS FAIL no after GDS at $(BASE_BAD)/missing.gds" $(BASE_BAD)/missing.log

# ----------------------------------------------------------------------------
# Integrator reports
# ----------------------------------------------------------------------------

# Plain text reports from the final database and the sign-off run, one file
# each. The timing report starts its own OpenSTA sessions for path stages.
HANDOFF_REPORTS ?= $(BUILD)/handoff/reports
REPORT_KIT       = --slow-libs "$(SLOW_LIB) $(MACRO_SLOW_LIBS)" --fast-libs "$(FAST_LIB) $(MACRO_FAST_LIBS)" \
                   --openroad "$(OPENROAD)"
.PHONY: handoff handoff-reports handoff-reports-selftest

handoff: handoff-views
	$(MAKE) handoff-reports

# Without a sign-off run the reports start the groups that they read
$(SIGNOFF_RUN)/report.json:
	signoff run $(CONFIG) --only bench,timing,power,ir

handoff-reports: $(SIGNOFF_RUN)/report.json
	mkdir -p $(HANDOFF_REPORTS)
	$(CHECK_LIMIT) $(OPENROAD) -python scripts/em_check.py $(SIGNOFF_RUN) --odb $(FINAL_ODB) --lef $(TECH_LEF) \
	    --em-report $(HANDOFF_REPORTS)/em.rpt --ir-report $(HANDOFF_REPORTS)/ir.rpt
	$(CHECK_LIMIT) $(OPENROAD) -python scripts/trunk_widths.py $(FINAL_ODB) --run $(SIGNOFF_RUN) \
	    --report $(HANDOFF_REPORTS)/trunks.rpt
	$(CHECK_LIMIT) $(PYTHON) scripts/timing_report.py $(SIGNOFF_RUN) --odb $(FINAL_ODB) $(REPORT_KIT) \
	    --work $(BUILD)/handoff/timing_sessions --report $(HANDOFF_REPORTS)/timing.rpt
	CLOCK_DB=$(FINAL_ODB) CLOCK_CORNER=slow CLOCK_HANDOFF=$(HANDOFF_REPORTS)/clocks.rpt CLOCK_RUN=$(SIGNOFF_RUN) \
	    $(CLOCK_KIT) $(CHECK_LIMIT) $(OPENROAD) scripts/clock_report.tcl
	$(PYTHON) scripts/power_report.py $(SIGNOFF_RUN) --odb $(FINAL_ODB) --report $(HANDOFF_REPORTS)/power.rpt

# A setup report cut inside a path, and a current file with a line that is
# not CSV; each report script must fail and write no report
REPORTS_BAD = $(BUILD)/handoff/reports_bad
handoff-reports-selftest:
	rm -rf $(REPORTS_BAD)
	mkdir -p $(REPORTS_BAD)/run/ir $(REPORTS_BAD)/run/parasitics
	cp -r $(SIGNOFF_RUN)/timing $(REPORTS_BAD)/run/
	for spef in $(SIGNOFF_RUN)/parasitics/*.spef; do ln -s $(abspath $$spef) $(REPORTS_BAD)/run/parasitics/; done
	head -n 120 $(SIGNOFF_RUN)/timing/func/slow_1p08V_125C/setup.rpt \
	    > $(REPORTS_BAD)/run/timing/func/slow_1p08V_125C/setup.rpt
	! $(PYTHON) scripts/timing_report.py $(REPORTS_BAD)/run --odb $(FINAL_ODB) $(REPORT_KIT) \
	    --work $(REPORTS_BAD)/timing_sessions --report $(REPORTS_BAD)/timing.rpt > $(REPORTS_BAD)/timing.log
	grep -q "^TIMING_REPORT FAIL path at line 98 of .*setup.rpt ends before its slack" $(REPORTS_BAD)/timing.log
	test ! -e $(REPORTS_BAD)/timing.rpt
	cp $(SIGNOFF_RUN)/report.json $(REPORTS_BAD)/run/
	cp $(SIGNOFF_RUN)/ir/VDD.current.csv $(REPORTS_BAD)/run/ir/
	sed '9s/,/;/' $(SIGNOFF_RUN)/ir/VSS.current.csv > $(REPORTS_BAD)/run/ir/VSS.current.csv
	! $(OPENROAD) -python scripts/em_check.py $(REPORTS_BAD)/run --odb $(FINAL_ODB) --lef $(TECH_LEF) \
	    --em-report $(REPORTS_BAD)/em.rpt --ir-report $(REPORTS_BAD)/ir.rpt > $(REPORTS_BAD)/em.log
	grep -q "^EM_CHECK FAIL unreadable line 9 of .*VSS.current.csv" $(REPORTS_BAD)/em.log
	test ! -e $(REPORTS_BAD)/em.rpt && test ! -e $(REPORTS_BAD)/ir.rpt

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# Rebuilds the level from the RTL to GDS and its hand-off views, then runs
# the sign-off command, the project's own checks and the integrator reports;
# hours on this machine. SIGNOFF_ARGS=--record renews runs/signoff.csv from
# the run. The views come first, because the sign-off holds the committed
# abstract and timing models to them.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff:
	$(MAKE) final
	$(MAKE) handoff-views; status=$$?; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) handoff-reports || status=1; \
	exit $$status
