# Release 1.1 adds STATUS.WEIGHT_ERR as an ECO on release 1.0's routed top. The patch applies to a
# copy of the sources under the build folder, so that rtl/, constraints/ and flow/ keep
# rebuilding release 1.0 exactly.
ECO_DIR := $(BUILD)/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCH := eco/weight_err.patch
ECO_SOURCES := design.json $(shell find rtl tb model tests/cases -type f -not -name '*.pyc' | sort)
ECO_SYNTH := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH)/synth.v
ECO_TOP := $(ECO_DIR)/top
ECO_DESIGN := $(ECO_DIR)/design.json

.PHONY: eco-tree eco-synth eco-patch eco-top eco-gds equiv-eco scan-shift-eco check-floorplan-eco check-route-eco
.PHONY: reset-four-state-eco sta-eco test-eco ci-eco

$(STAMPS)/eco-tree.sum: FORCE
	@scripts/stamp.sh $@ $(ECO_PATCH) eco/design_json.py $(ECO_SOURCES)

# the patched copy, and a design description whose paths lead into it
$(ECO_DESIGN): $(STAMPS)/eco-tree.sum
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	@cp --parents $(ECO_SOURCES) $(ECO_TREE)
	patch -p1 -s -d $(ECO_TREE) < $(ECO_PATCH)
	$(PYTHON) eco/design_json.py $(ECO_TREE) > $@

eco-tree: $(ECO_DESIGN)

ECO_TOP_FILES = $(shell python3 scripts/design_info.py $(ECO_DESIGN) files)

$(ECO_NETLIST): $(ECO_DESIGN) constraints/dbf_top_func.sdc $(SYNTH_SCRIPTS)
	$(call synthesize,dbf_top,$(ECO_SYNTH),constraints/dbf_top_func.sdc,$(ECO_TOP_FILES),$(TOP_MACROS),dbf_part,$(TOP_RESETS))

eco-synth: $(ECO_NETLIST)
	python3 scripts/synth_report.py $(ECO_SYNTH)

# the logic that the routed top lacks, found by simulation of both netlists
ECO_LIBERTY := $(SLOW_LIB) $(call slow_macro_libs,$(TOP_MACROS)) $(PART_VIEWS)/$(PART_MASTER)_slow.lib
$(ECO_DIR)/patch.json: scripts/eco_patch.py $(ECO_NETLIST) $(TOP_DIR)/final.v
	$(PYTHON) scripts/eco_patch.py --placed $(TOP_DIR)/final.v --new $(ECO_NETLIST) --liberty $(ECO_LIBERTY) \
	  --constant scan_en=0 --constant scan_mode=0 \
	  --scan-master sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 --scan-master sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2 \
	  --out $@ > $(ECO_DIR)/patch.log || { tail -20 $(ECO_DIR)/patch.log; exit 1; }
	@tail -1 $(ECO_DIR)/patch.log

eco-patch: $(ECO_DIR)/patch.json

# places, copies of buffered nets, clock leaves and chain positions on the routed layout
$(ECO_DIR)/plan.txt: scripts/eco_plan.py $(ECO_DIR)/patch.json $(TOP_DIR)/final.def $(PART_DIR)/final.v
	$(PYTHON) scripts/eco_plan.py --patch $(ECO_DIR)/patch.json --placed $(TOP_DIR)/final.v --part $(PART_DIR)/final.v \
	  --def $(TOP_DIR)/final.def --out $@ > $(ECO_DIR)/plan.log || { tail -20 $(ECO_DIR)/plan.log; exit 1; }
	@grep -E '^(plan|top chains|note)' $(ECO_DIR)/plan.log

# the ECO stage on release 1.0's routed database
ECO_HOLD_MARGIN ?= 0.05
eco_env = $(top_env) ECO_DIR=eco RESULTS_DIR=$(ECO_TOP) START_DB=$(TOP_DIR)/final.odb ECO_PLAN_FILE=$(ECO_DIR)/plan.txt \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) SDC_FILE=$(TOP_DIR)/constraints.sdc
$(ECO_TOP)/eco_1_route.odb: eco/eco_top.tcl eco/eco_common.tcl $(ECO_DIR)/plan.txt $(TOP_DIR)/final.odb $(TOP_DIR)/constraints.sdc
	$(call run_stage,$<,$(eco_env))
$(ECO_TOP)/eco.odb: eco/eco_shift.tcl eco/eco_common.tcl $(ECO_TOP)/eco_1_route.odb $(TOP_DIR)/constraints_shift.sdc
	$(call run_stage,$<,$(eco_env) SDC_FILE=$(TOP_DIR)/constraints_shift.sdc)
$(ECO_TOP)/final.spef: eco/eco_report.tcl $(ECO_TOP)/eco.odb
	$(call run_stage,$<,$(eco_env))
$(ECO_TOP)/eco.def $(ECO_TOP)/eco.v: $(ECO_TOP)/eco.odb ;

eco-top: $(ECO_TOP)/eco.odb $(ECO_TOP)/final.spef

$(ECO_TOP)/eco.gds: scripts/gds_merge.py $(ECO_TOP)/eco.odb $(PART_DIR)/final.gds
	$(PYTHON_KLAYOUT) scripts/gds_merge.py --def $(ECO_TOP)/eco.def --tech $(GDS_TECH) --map $(GDS_MAP) \
	  --lef $(TECH_LEF) $(SC_LEF) $(call RAM_LEF,$(TOP_RAM)) $(PART_VIEWS)/$(PART_MASTER).lef \
	  --gds $(KIT_GDS) $(call RAM_GDS,$(TOP_RAM)) $(call RAM_GDS,$(PART_RAM)) $(PART_DIR)/final.gds --out $@

eco-gds: $(ECO_TOP)/eco.gds

# the ECO netlist against the patched RTL, and the scan shift through every chain of it
equiv-eco: $(ECO_TOP)/eco.v
	$(call equivalence,$(BUILD)/equiv/dbf_top_eco,dbf_top,$(ECO_TOP_FILES),dbf_part,$(SLOW_LIB) $(call slow_macro_libs,$(TOP_MACROS)),$(ECO_TOP)/eco.v,$(ECO_SYNTH)/stages,$(TOP_CLOCKS),$(TOP_EQ_CONSTANTS),$(TOP_EQ_REMOVE))

scan-shift-eco: $(ECO_TOP)/eco.v $(SCAN_PART_NETLIST)
	python3 scripts/scan_shift.py part $(SCAN_PART_NETLIST) --build $(BUILD)/scan_eco
	python3 scripts/scan_shift.py top $(ECO_TOP)/eco.v $(SCAN_PART_NETLIST) --build $(BUILD)/scan_eco

# the project's checks of release 1.1: the partition as released and the ECO's top
check-floorplan-eco: $(PART_DIR)/2_1_floorplan.def $(PART_DIR)/3_3_detail_place.def $(ECO_TOP)/eco.def
	$(PYTHON) scripts/check_floorplan.py --level part --config flow/config.mk \
	  --floorplan $(PART_DIR)/2_1_floorplan.def --placed $(PART_DIR)/3_3_detail_place.def
	$(PYTHON) scripts/check_floorplan.py --level top --config flow/config.mk \
	  --part-lef $(PART_VIEWS)/$(PART_MASTER).lef --placed $(ECO_TOP)/eco.def

$(ECO_TOP)/final.odb: $(ECO_TOP)/eco.odb
	cp $< $@
$(ECO_TOP)/reports/check.txt: flow/7_check.tcl $(ECO_TOP)/final.odb $(ECO_TOP)/final.spef
	$(call run_stage,$<,$(eco_env) CHECK_REPORT=$@)

check-route-eco: $(PART_DIR)/reports/check.txt $(ECO_TOP)/reports/check.txt
	$(PYTHON) scripts/check_route.py --design dbf_part --report $(PART_DIR)/reports/check.txt --pending signoff/pending
	$(PYTHON) scripts/check_route.py --design dbf_top --report $(ECO_TOP)/reports/check.txt --pending signoff/pending

reset-four-state-eco: $(ECO_DESIGN)
	RESET_DESIGN=$(ECO_DESIGN) RESET_BUILD=$(BUILD)/reset_eco tests/reset/run.sh

# flat timing, skew, windows, crossings, hold-buffer share and area on sign-off's files of the ECO
sta-eco:
	$(MAKE) sta STA_TOP_SIGNOFF=$(BUILD)/signoff/dbf_top_eco STA_DIR=$(BUILD)/sta_eco

# the area of the patch, the added cells in red
.PHONY: eco-picture
eco-picture: $(ECO_TOP)/eco.def
	@mkdir -p $(PNR_DIR)/pictures
	$(PYTHON_KLAYOUT) scripts/eco_picture.py --def $(ECO_TOP)/eco.def --start $(TOP_DIR)/final.def \
	  --lef $(SC_LEF) $(call RAM_LEF,$(TOP_RAM)) $(PART_VIEWS)/$(PART_MASTER).lef --out $(PNR_DIR)/pictures/dbf_top_eco.png

# the bench and the model of release 1.1, on the patched copy
test-eco: $(ECO_DESIGN)
	BENCH_DESIGN=$(ECO_DESIGN) $(TWO_STATE_BENCH) -o $(BUILD)/tb/eco
	python3 $(ECO_TREE)/model/test_model.py

# continuous integration of release 1.1: its sign-off gates, the ECO on the routed top, its
# equivalence, the floorplan rules and the scan shift through every chain
ci-eco: test-eco eco-gds equiv-eco check-floorplan-eco scan-shift-eco
	signoff run signoff/dbf_top_eco.toml --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff/ci_top_eco

# the top's own views of release 1.1, one corner a session, as for release 1.0
ECO_VIEWS := $(ECO_TOP)/views
eco_view_env = $(eco_env) VIEW_STAGE=final VIEWS_DIR=$(ECO_VIEWS) VIEW_MASTER=$(TOP_MASTER) \
  SDC_FILE=$(TOP_DIR)/constraints_views.sdc
$(ECO_VIEWS)/$(TOP_MASTER).lef: flow/views_abstract.tcl $(ECO_TOP)/final.odb
	$(call run_stage,$<,$(eco_view_env))
$(ECO_VIEWS)/$(TOP_MASTER)_%.lib: flow/views_timing_model.tcl $(ECO_TOP)/final.odb $(ECO_TOP)/final.spef $(TOP_DIR)/constraints_views.sdc
	$(call run_stage,$<,$(eco_view_env) VIEW_CORNER=$*)
