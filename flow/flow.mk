include flow/config.mk

export FLOW_DIR := flow
PNR_DIR := build/pnr
PART_DIR := $(PNR_DIR)/part
TOP_DIR := $(PNR_DIR)/top
export PART_VIEWS := $(PART_DIR)/views
OPENROAD ?= openroad
PYTHON ?= python3

PART_NETLIST ?= build/synth/dbf_part/synth.v
TOP_NETLIST ?= build/synth/dbf_top/synth.v
# One layout serves both speed grades, laid out with the faster grade's constraints in both modes
# (shift is the same at both grades).
PART_SDC ?= constraints/dbf_part_func_160.sdc
TOP_SDC ?= constraints/dbf_top_func_160.sdc

PART_STAGES := 2_1_floorplan 2_2_pins 2_3_scan_replace 2_4_pdn 3_1_global_place 3_2_spares 3_3_scan_stitch 3_4_detail_place
TOP_STAGES := 2_1_floorplan 2_2_pins 2_3_scan_replace 2_4_pdn 3_1_global_place 3_2_spares 3_3_scan_stitch 3_4_detail_place
VIEW_STAGE ?= final
PART_VIEW_FILES := $(PART_VIEWS)/$(PART_MASTER).lef $(foreach corner,slow typ fast,$(PART_VIEWS)/$(PART_MASTER)_$(corner).lib)
TOP_VIEWS := $(TOP_DIR)/views
TOP_VIEW_FILES := $(TOP_VIEWS)/$(TOP_MASTER).lef $(foreach corner,slow typ fast,$(TOP_VIEWS)/$(TOP_MASTER)_$(corner).lib)

# placed views for the early sign-off run, and the netlists that the equivalence check takes once
# the chains are stitched (scan data is then open in func, and the scan outputs carry no function)
PART_PLACED_DEF := $(PART_DIR)/3_4_detail_place.def
TOP_PLACED_DEF := $(TOP_DIR)/3_4_detail_place.def
PART_EQ_NETLIST := $(PART_DIR)/final.v
TOP_EQ_NETLIST := $(TOP_DIR)/final.v
PART_EQ_CONSTANTS := scan_en: 0
TOP_EQ_CONSTANTS := scan_en: 0, scan_mode: 0
PART_EQ_REMOVE := scan_out
TOP_EQ_REMOVE := scan_out

.PHONY: floorplan-part place-part cts-part route-part gds-part gds-top views-part views-top floorplan-top place-top cts-top route-top
.PHONY: pictures check-floorplan check-floorplan-cases

floorplan-part: $(PART_DIR)/2_4_pdn.odb
place-part: $(PART_DIR)/3_4_detail_place.odb
cts-part: $(PART_DIR)/4_1_cts.odb
route-part: $(PART_DIR)/final.odb
gds-part: $(PART_DIR)/final.gds
gds-top: $(TOP_DIR)/final.gds
views-part: $(PART_VIEW_FILES)
views-top: $(TOP_VIEW_FILES)
floorplan-top: $(TOP_DIR)/2_4_pdn.odb $(TOP_DIR)/cnv_abstract.lef
place-top: $(TOP_DIR)/3_4_detail_place.odb
cts-top: $(TOP_DIR)/4_1_cts.odb
route-top: $(TOP_DIR)/final.odb

# the router is named by the tool include, so that this file stays with any tool of OpenROAD's interface
pnr_command = $(if $(PNR),$(PNR),$(error PNR is not set; the tool include defines it))

part_env = LEVEL=part GRT_HOLD_REPAIR=$(PART_GRT_HOLD_REPAIR) ROUTED_HOLD_MARGIN=$(PART_ROUTED_HOLD_MARGIN) SHIFT_INPUT_MARGIN=$(PART_SHIFT_INPUT_MARGIN) SHIFT_HOLD_MARGIN=$(PART_SHIFT_HOLD_MARGIN) SHIFT_SDC_FILE=$(PART_DIR)/constraints_shift.sdc GRT_ADJUSTMENTS="$(PART_GRT_ADJUSTMENTS)" CTS_BALANCE="$(PART_CTS_BALANCE)" CTS_TAP_MASTERS="" RESULTS_DIR=$(PART_DIR) NETLIST=$(PART_NETLIST) SDC_FILE=$(PART_DIR)/constraints.sdc \
  MIN_ROUTING_LAYER=$(PART_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(PART_MAX_ROUTING_LAYER)
top_env = LEVEL=top GRT_HOLD_REPAIR=$(TOP_GRT_HOLD_REPAIR) ROUTED_HOLD_MARGIN=$(TOP_ROUTED_HOLD_MARGIN) MAX_TRANSITION=$(TOP_MAX_TRANSITION) HOLD_MARGIN=$(TOP_HOLD_MARGIN) SHIFT_INPUT_MARGIN=$(TOP_SHIFT_INPUT_MARGIN) SHIFT_ECO_INPUT_MARGIN=$(TOP_SHIFT_ECO_INPUT_MARGIN) SHIFT_ECO_CONVERTER_PORTS="$(TOP_SHIFT_ECO_CONVERTER_PORTS)" SHIFT_ECO_CONVERTER_MARGIN=$(TOP_SHIFT_ECO_CONVERTER_MARGIN) SHIFT_HOLD_MARGIN=$(TOP_SHIFT_HOLD_MARGIN) SHIFT_ECO_HOLD_MARGIN=$(TOP_SHIFT_ECO_HOLD_MARGIN) SHIFT_SDC_FILE=$(TOP_DIR)/constraints_shift.sdc GRT_ADJUSTMENTS="$(TOP_GRT_ADJUSTMENTS)" CTS_BALANCE="$(TOP_CTS_BALANCE)" CTS_TAP_MASTERS="$(TOP_CTS_TAP_MASTERS)" RESULTS_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_DIR)/constraints.sdc \
  MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER)

# run one stage: script, environment, log
define run_stage
	@mkdir -p $(dir $@)logs
	@echo "stage $(notdir $(basename $@))"
	@start=$$(date +%s); \
	$(2) $(pnr_command) -no_init -exit $(1) > $(dir $@)logs/$(notdir $(basename $@)).log 2>&1 \
	  || { tail -30 $(dir $@)logs/$(notdir $(basename $@)).log; exit 1; }; \
	echo "  $$(( $$(date +%s) - start )) s"
endef

# Placement times the functional constraints. The copy drops set_driving_cell, which names the slow
# library and would also enter the partition's timing views.
$(PART_DIR)/constraints.sdc: $(wildcard $(PART_SDC))
	@mkdir -p $(dir $@)
	@if [ -f $(PART_SDC) ]; then grep -v '^\s*set_driving_cell' $(PART_SDC) > $@; else : > $@; fi
$(PART_DIR)/constraints_shift.sdc: constraints/dbf_part_shift.sdc
	@mkdir -p $(dir $@)
	grep -v '^\s*set_driving_cell' $< > $@
$(TOP_DIR)/constraints_shift.sdc: constraints/dbf_top_shift.sdc
	@mkdir -p $(dir $@)
	cp $< $@
$(TOP_DIR)/constraints.sdc: $(wildcard $(TOP_SDC))
	@mkdir -p $(dir $@)
	@if [ -f $(TOP_SDC) ]; then cp $(TOP_SDC) $@; else : > $@; fi

# The floorplan sizes the frozen outline's core from the synthesized cells at the starting
# utilization, so synthesis keeps within the cell area that leaves; upsizing and buffering for
# timing come after placement.
$(PART_DIR)/synth_area.pass: scripts/synth_report.py $(PART_NETLIST) flow/config.mk
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/synth_report.py $(dir $(PART_NETLIST)) --max-cell-area $(PART_SYNTH_CELL_BUDGET)
	@touch $@

# the budget check must stop a netlist that has more cells than the budget
.PHONY: synth-area-cases
synth-area-cases: $(PART_NETLIST)
	@mkdir -p $(PART_DIR)
	@if $(PYTHON) scripts/synth_report.py $(dir $(PART_NETLIST)) --max-cell-area 500000 > $(PART_DIR)/synth_area_case.log 2>&1; then \
	  echo "synth-area-cases: a netlist over a budget of 500,000 um2 passed"; exit 1; fi
	@grep -q '^FAIL area_budget' $(PART_DIR)/synth_area_case.log || { cat $(PART_DIR)/synth_area_case.log; exit 1; }
	@echo "synth-area-cases: a budget under the netlist's cells fails as it should"

$(PART_DIR)/2_1_floorplan.odb: flow/part/2_1_floorplan.tcl flow/common.tcl flow/tracks.tcl flow/config.mk $(PART_NETLIST) $(PART_DIR)/synth_area.pass
	$(call run_stage,$<,$(part_env))
$(PART_DIR)/2_2_pins.odb: flow/part/2_2_pins.tcl $(PART_DIR)/2_1_floorplan.odb
	$(call run_stage,$<,$(part_env))
$(PART_DIR)/2_3_scan_replace.odb: flow/part/2_3_scan_replace.tcl flow/scan.tcl $(PART_DIR)/2_2_pins.odb
	$(call run_stage,$<,$(part_env))
$(PART_DIR)/2_4_pdn.odb: flow/part/2_4_pdn.tcl $(PART_DIR)/2_3_scan_replace.odb
	$(call run_stage,$<,$(part_env))
$(PART_DIR)/3_1_global_place.odb: flow/part/3_1_global_place.tcl $(PART_DIR)/2_4_pdn.odb $(PART_DIR)/constraints.sdc
	$(call run_stage,$<,$(part_env))
$(PART_DIR)/3_2_spares.odb: flow/part/3_2_spares.tcl flow/spares.tcl flow/scan.tcl $(PART_DIR)/3_1_global_place.odb $(PART_DIR)/constraints.sdc
	$(call run_stage,$<,$(part_env))
$(PART_DIR)/3_3_scan_stitch.odb: flow/part/3_3_scan_stitch.tcl flow/scan.tcl $(PART_DIR)/3_2_spares.odb
	$(call run_stage,$<,$(part_env))
$(PART_DIR)/3_4_detail_place.odb: flow/part/3_4_detail_place.tcl $(PART_DIR)/3_3_scan_stitch.odb $(PART_DIR)/constraints.sdc
	$(call run_stage,$<,$(part_env))

$(PART_DIR)/4_1_cts.odb: flow/4_1_cts.tcl $(PART_DIR)/3_4_detail_place.odb $(PART_DIR)/constraints.sdc
	$(call run_stage,$<,$(part_env))
$(PART_DIR)/4_2_shift_hold.odb: flow/4_2_shift_hold.tcl $(PART_DIR)/4_1_cts.odb $(PART_DIR)/constraints_shift.sdc
	$(call run_stage,$<,$(part_env))
$(PART_DIR)/5_1_global_route.odb: flow/5_1_global_route.tcl $(PART_DIR)/4_2_shift_hold.odb
	$(call run_stage,$<,$(part_env))
$(PART_DIR)/5_2_detail_route.odb: flow/5_2_detail_route.tcl $(PART_DIR)/5_1_global_route.odb
	$(call run_stage,$<,$(part_env))
$(PART_DIR)/final.odb: flow/6_1_final.tcl $(PART_DIR)/5_2_detail_route.odb
	$(call run_stage,$<,$(part_env))

# GDS, streamed from the routed DEF with the kit's cell layouts merged in
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
RAM_GDS = $(SRAM_DIR)/gds/$(1).gds
RAM_LEF = $(SRAM_DIR)/lef/$(1).lef
GDS_TECH := $(PLATFORM_DIR)/sg13g2.lyt
GDS_MAP := $(PLATFORM_DIR)/sg13g2.map
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

$(PART_DIR)/final.gds: scripts/gds_merge.py $(PART_DIR)/final.odb
	$(PYTHON_KLAYOUT) scripts/gds_merge.py --def $(PART_DIR)/final.def --tech $(GDS_TECH) --map $(GDS_MAP) \
	  --lef $(TECH_LEF) $(SC_LEF) $(call RAM_LEF,$(PART_RAM)) \
	  --gds $(KIT_GDS) $(call RAM_GDS,$(PART_RAM)) --out $@
$(PART_DIR)/final.def: $(PART_DIR)/final.odb ;

$(TOP_DIR)/final.gds: scripts/gds_merge.py $(TOP_DIR)/final.odb $(PART_DIR)/final.gds
	$(PYTHON_KLAYOUT) scripts/gds_merge.py --def $(TOP_DIR)/final.def --tech $(GDS_TECH) --map $(GDS_MAP) \
	  --lef $(TECH_LEF) $(SC_LEF) $(call RAM_LEF,$(TOP_RAM)) $(PART_VIEWS)/$(PART_MASTER).lef \
	  --gds $(KIT_GDS) $(call RAM_GDS,$(TOP_RAM)) $(call RAM_GDS,$(PART_RAM)) $(PART_DIR)/final.gds --out $@
$(TOP_DIR)/final.def: $(TOP_DIR)/final.odb ;

# timing views, one corner a session
part_view_env = $(part_env) VIEW_STAGE=$(VIEW_STAGE) VIEWS_DIR=$(PART_VIEWS) VIEW_MASTER=$(PART_MASTER)
$(PART_VIEWS)/$(PART_MASTER).lef: flow/views_abstract.tcl $(PART_DIR)/$(VIEW_STAGE).odb
	$(call run_stage,$<,$(part_view_env))
$(PART_VIEWS)/$(PART_MASTER)_%.lib: flow/views_timing_model.tcl $(PART_DIR)/$(VIEW_STAGE).odb $(PART_DIR)/constraints.sdc
	$(call run_stage,$<,$(part_view_env) VIEW_CORNER=$*)

# the top's own views, for the chip
top_view_env = $(top_env) VIEW_STAGE=final VIEWS_DIR=$(TOP_VIEWS) VIEW_MASTER=$(TOP_MASTER) \
  SDC_FILE=$(TOP_DIR)/constraints_views.sdc
$(TOP_DIR)/constraints_views.sdc: $(TOP_SDC)
	@mkdir -p $(dir $@)
	grep -v '^\s*set_driving_cell' $< > $@
$(TOP_VIEWS)/$(TOP_MASTER).lef: flow/views_abstract.tcl $(TOP_DIR)/final.odb
	$(call run_stage,$<,$(top_view_env))
$(TOP_VIEWS)/$(TOP_MASTER)_%.lib: flow/views_timing_model.tcl $(TOP_DIR)/final.odb $(TOP_DIR)/constraints_views.sdc
	$(call run_stage,$<,$(top_view_env) VIEW_CORNER=$*)

$(TOP_DIR)/2_1_floorplan.odb: flow/top/2_1_floorplan.tcl flow/common.tcl flow/tracks.tcl flow/config.mk $(TOP_NETLIST) $(PART_VIEW_FILES)
	$(call run_stage,$<,$(top_env))
$(TOP_DIR)/2_2_pins.odb: flow/top/2_2_pins.tcl $(TOP_DIR)/2_1_floorplan.odb
	$(call run_stage,$<,$(top_env))
$(TOP_DIR)/cnv_abstract.lef: flow/top/cnv_abstract.tcl $(TOP_DIR)/2_2_pins.odb
	$(call run_stage,$<,$(top_env))
$(TOP_DIR)/cnv_pin_order.txt: $(TOP_DIR)/cnv_abstract.lef ;
$(TOP_DIR)/2_3_scan_replace.odb: flow/top/2_3_scan_replace.tcl flow/scan.tcl $(TOP_DIR)/2_2_pins.odb
	$(call run_stage,$<,$(top_env))
$(TOP_DIR)/2_4_pdn.odb: flow/top/2_4_pdn.tcl $(TOP_DIR)/2_3_scan_replace.odb
	$(call run_stage,$<,$(top_env))
$(TOP_DIR)/3_1_global_place.odb: flow/top/3_1_global_place.tcl $(TOP_DIR)/2_4_pdn.odb $(TOP_DIR)/constraints.sdc
	$(call run_stage,$<,$(top_env))
$(TOP_DIR)/3_2_spares.odb: flow/top/3_2_spares.tcl flow/spares.tcl flow/scan.tcl $(TOP_DIR)/3_1_global_place.odb $(TOP_DIR)/constraints.sdc
	$(call run_stage,$<,$(top_env))
$(TOP_DIR)/3_3_scan_stitch.odb: flow/top/3_3_scan_stitch.tcl flow/scan.tcl $(TOP_DIR)/3_2_spares.odb
	$(call run_stage,$<,$(top_env))
$(TOP_DIR)/3_4_detail_place.odb: flow/top/3_4_detail_place.tcl flow/spares.tcl flow/scan.tcl $(TOP_DIR)/3_3_scan_stitch.odb $(TOP_DIR)/constraints.sdc
	$(call run_stage,$<,$(top_env))
$(TOP_DIR)/4_1_cts.odb: flow/4_1_cts.tcl $(TOP_DIR)/3_4_detail_place.odb $(TOP_DIR)/constraints.sdc
	$(call run_stage,$<,$(top_env))
$(TOP_DIR)/4_2_shift_hold.odb: flow/4_2_shift_hold.tcl $(TOP_DIR)/4_1_cts.odb $(TOP_DIR)/constraints_shift.sdc
	$(call run_stage,$<,$(top_env))
$(TOP_DIR)/5_1_global_route.odb: flow/5_1_global_route.tcl $(TOP_DIR)/4_2_shift_hold.odb
	$(call run_stage,$<,$(top_env))
$(TOP_DIR)/5_2_detail_route.odb: flow/5_2_detail_route.tcl $(TOP_DIR)/5_1_global_route.odb
	$(call run_stage,$<,$(top_env))
# the top mends shift-mode hold last, on the routed layout
$(TOP_DIR)/6_1_routed.odb: flow/6_1_final.tcl $(TOP_DIR)/5_2_detail_route.odb
	$(call run_stage,$<,$(top_env))
$(TOP_DIR)/final.odb: flow/6_2_shift_eco.tcl $(TOP_DIR)/6_1_routed.odb $(TOP_DIR)/constraints_shift.sdc
	$(call run_stage,$<,$(top_env))

# pictures from the routed DEF, in the open tool
PICTURE_ENV = QT_QPA_PLATFORM=offscreen
pictures: $(PART_DIR)/final.odb $(TOP_DIR)/final.odb
	@mkdir -p $(PNR_DIR)/pictures
	LEVEL=part RESOLUTION=2.0 DEF=$(PART_DIR)/final.def IMAGE=$(PNR_DIR)/pictures/dbf_part.png $(PICTURE_ENV) \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_DIR)/pictures/dbf_part.log 2>&1
	LEVEL=top RESOLUTION=3.0 DEF=$(TOP_DIR)/final.def IMAGE=$(PNR_DIR)/pictures/dbf_top.png $(PICTURE_ENV) \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_DIR)/pictures/dbf_top.log 2>&1

# floorplan and scan rules on the placed design, spare rules on the routed one
check-floorplan: $(PART_DIR)/2_1_floorplan.def $(PART_DIR)/3_4_detail_place.def $(TOP_DIR)/3_4_detail_place.def \
  $(PART_DIR)/final.def $(TOP_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py --level part --config flow/config.mk \
	  --floorplan $(PART_DIR)/2_1_floorplan.def --placed $(PART_DIR)/3_4_detail_place.def --routed $(PART_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py --level top --config flow/config.mk \
	  --part-lef $(PART_VIEWS)/$(PART_MASTER).lef --placed $(TOP_DIR)/3_4_detail_place.def --routed $(TOP_DIR)/final.def

# Each case breaks one rule, and the check must name it. An .edit case changes the routed layout of
# its level in memory.
check-floorplan-cases: $(PART_DIR)/final.def $(TOP_DIR)/final.def
	@for case in tests/cases/floorplan_*.def tests/cases/floorplan_*.edit; do \
	  rule=$$(sed -n 's/^# breaks: //p' $$case); \
	  level=$$(sed -n 's/^# level: //p' $$case); \
	  layout="--placed $$case"; \
	  if [ "$${case##*.}" = edit ]; then \
	    layout="--routed $(PNR_DIR)/$$level/final.def --part-lef $(PART_VIEWS)/$(PART_MASTER).lef --edit $$case"; fi; \
	  if $(PYTHON) scripts/check_floorplan.py --level $$level --config flow/config.mk $$layout > $(PNR_DIR)/case.log 2>&1; then \
	    echo "$$case: passed, but it breaks $$rule"; exit 1; fi; \
	  grep -q "^FAIL $$rule" $(PNR_DIR)/case.log || { echo "$$case: $$rule not reported"; cat $(PNR_DIR)/case.log; exit 1; }; \
	  echo "$$case: fails $$rule as it should"; \
	done

$(PART_DIR)/%.def: $(PART_DIR)/%.odb ;
$(TOP_DIR)/%.def: $(TOP_DIR)/%.odb ;
$(PART_DIR)/3_4_detail_place.v: $(PART_DIR)/3_4_detail_place.odb ;
$(TOP_DIR)/3_4_detail_place.v: $(TOP_DIR)/3_4_detail_place.odb ;
$(PART_DIR)/final.v: $(PART_DIR)/final.odb ;
$(TOP_DIR)/final.v: $(TOP_DIR)/final.odb ;

# a script of one's own on a level's results, for analysis: make run-part SCRIPT=file.tcl
.PHONY: run-part run-top
run-part:
	$(part_env) $(pnr_command) -no_init -exit $(SCRIPT)
run-top:
	$(top_env) $(pnr_command) -no_init -exit $(SCRIPT)

# routed-layout checks, held against the pending list
.PHONY: check-route check-route-cases
$(PART_DIR)/reports/check.txt: flow/7_check.tcl $(PART_DIR)/final.odb
	$(call run_stage,$<,$(part_env) CHECK_REPORT=$@)
$(TOP_DIR)/reports/check.txt: flow/7_check.tcl $(TOP_DIR)/final.odb
	$(call run_stage,$<,$(top_env) CHECK_REPORT=$@)

check-route: $(PART_DIR)/reports/check.txt $(TOP_DIR)/reports/check.txt
	$(PYTHON) scripts/check_route.py --design dbf_part --report $(PART_DIR)/reports/check.txt --pending signoff/pending
	$(PYTHON) scripts/check_route.py --design dbf_top --report $(TOP_DIR)/reports/check.txt --pending signoff/pending

# a constraint that names a missing port must fail the check
check-route-cases: $(PART_DIR)/final.odb
	@mkdir -p $(PART_DIR)/cases
	$(part_env) CHECK_SDC=tests/cases/route_check_unmatched.sdc CHECK_REPORT=$(PART_DIR)/cases/check.txt \
	  $(pnr_command) -no_init -exit flow/7_check.tcl > $(PART_DIR)/cases/check.log 2>&1
	@if $(PYTHON) scripts/check_route.py --design dbf_part --report $(PART_DIR)/cases/check.txt --pending signoff/pending \
	  > $(PART_DIR)/cases/result.txt 2>&1; then echo "route check passed a constraint that matches nothing"; exit 1; fi
	@grep -q "^FAIL unmatched_names" $(PART_DIR)/cases/result.txt && echo "route check fails the unmatched constraint as it should"
