# Release 1.3 sets PSLVERR on unmapped addresses by a metal-only ECO on release 1.2's routed top.
# The patch applies to a copy of the sources under the build folder, so that rtl/, constraints/ and
# flow/ keep rebuilding release 1.2 exactly.
include tools/eco.mk

ECO_DIR := $(BUILD)/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCH := eco/unmapped_error.patch
ECO_SOURCES := design.json $(shell find rtl tb model tests/cases tests/reset tests/unit -type f -not -name '*.pyc' | sort)
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SYNTH := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH)/synth.v
ECO_SPARE_SYNTH := $(ECO_DIR)/spare_synth
ECO_SPARE_NETLIST := $(ECO_SPARE_SYNTH)/synth.v
ECO_TOP := $(ECO_DIR)/top
ECO_USED_SPARES := eco/used_spares.tsv
ECO_BLOCKED_SPARES := eco/blocked_spares.tsv
ECO_THREADS ?= 8
# gate types of the spare groups
ECO_SPARE_CELLS := sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_buf_2 sg13g2_mux2_1 sg13g2_xor2_1 \
  sg13g2_a21oi_1 sg13g2_o21ai_1

.PHONY: eco-tree eco-synth eco-patch eco-top eco-gds equiv-eco scan-shift-eco check-route-eco
.PHONY: reset-four-state-eco sta-eco test-eco ci-eco eco-masks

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

# the patched RTL's synthesis, which sign-off and the equivalence step compare against
$(ECO_NETLIST): $(ECO_DESIGN) constraints/dbf_top_func.sdc $(SYNTH_SCRIPTS)
	$(call synthesize,dbf_top,$(ECO_SYNTH),constraints/dbf_top_func.sdc,$(ECO_TOP_FILES),$(TOP_MACROS),dbf_part,$(TOP_RESETS))

# the same RTL on the spare gate types alone, from which the patch is taken
$(ECO_SPARE_NETLIST): $(ECO_DESIGN) constraints/dbf_top_func.sdc tools/eco_synth.tcl tools/eco.mk
	$(call synthesize_spares,dbf_top,$(ECO_SPARE_SYNTH),constraints/dbf_top_func.sdc,$(ECO_TOP_FILES),$(TOP_MACROS),dbf_part,$(TOP_RESETS),$(ECO_SPARE_CELLS))

eco-synth: $(ECO_NETLIST) $(ECO_SPARE_NETLIST)
	python3 scripts/synth_report.py $(ECO_SYNTH)

# the logic that the routed top lacks, found by simulation of both netlists
ECO_LIBERTY := $(SLOW_LIB) $(call slow_macro_libs,$(TOP_MACROS)) $(PART_VIEWS)/$(PART_MASTER)_slow.lib
$(ECO_DIR)/patch.json $(ECO_DIR)/patch.tcl: scripts/eco_patch.py $(ECO_SPARE_NETLIST) $(TOP_DIR)/final.v
	$(PYTHON) scripts/eco_patch.py --placed $(TOP_DIR)/final.v --new $(ECO_SPARE_NETLIST) --liberty $(ECO_LIBERTY) \
	  --constant scan_en=0 --constant scan_mode=0 --mux-repair --out $@ --tcl $(ECO_DIR)/patch.tcl > $(ECO_DIR)/patch.log || { tail -20 $(ECO_DIR)/patch.log; exit 1; }
	@tail -1 $(ECO_DIR)/patch.log

eco-patch: $(ECO_DIR)/patch.json

# the ECO stage on release 1.2's routed database: spares bound and pins connected, then the new
# nets and branches routed in a scratch session with every other wire held, and spliced back
eco_env = $(top_env) RESULTS_DIR=$(ECO_TOP) START_DB=$(TOP_DIR)/final.odb START_DEF=$(TOP_DIR)/final.def \
  ECO_PATCH_FILE=$(ECO_DIR)/patch.tcl ECO_USED_SPARES=$(ECO_USED_SPARES) ECO_BLOCKED_SPARES=$(ECO_BLOCKED_SPARES) SDC_FILE=$(TOP_DIR)/constraints.sdc \
  THREADS=$(ECO_THREADS)
$(ECO_TOP)/eco_bind.def: eco/eco_bind.tcl $(ECO_DIR)/patch.json $(TOP_DIR)/final.odb $(ECO_USED_SPARES) $(ECO_BLOCKED_SPARES)
	$(call run_stage,$<,$(eco_env))
$(ECO_TOP)/eco_route.def: eco/eco_route.tcl $(ECO_TOP)/eco_bind.def
	$(call run_stage,$<,$(eco_env))
$(ECO_TOP)/eco.def: eco/splice_def.py $(ECO_TOP)/eco_route.def $(ECO_TOP)/eco_bind.def $(TOP_DIR)/final.def
	$(PYTHON) eco/splice_def.py --start $(TOP_DIR)/final.def --bound $(ECO_TOP)/eco_bind.def \
	  --routed $(ECO_TOP)/eco_route.def --nets $(ECO_TOP)/eco_nets.tsv --branches $(ECO_TOP)/eco_branches.tsv --out $@ > $(ECO_TOP)/splice.log \
	  || { tail -20 $(ECO_TOP)/splice.log; exit 1; }
	@tail -3 $(ECO_TOP)/splice.log
# the spliced layout's checks, its netlist and extraction, and the new paths in func and in shift
$(ECO_TOP)/eco.odb: eco/eco_report.tcl $(ECO_TOP)/eco.def
	$(call run_stage,$<,$(eco_env) ECO_REPORT_MODE=func)
$(ECO_TOP)/eco.v $(ECO_TOP)/final.spef: $(ECO_TOP)/eco.odb ;
$(ECO_TOP)/eco_shift.txt: eco/eco_report.tcl $(ECO_TOP)/eco.odb $(TOP_DIR)/constraints_shift.sdc
	$(call run_stage,$<,$(eco_env) ECO_REPORT_MODE=shift SDC_FILE=$(TOP_DIR)/constraints_shift.sdc)
	@touch $@

eco-top: $(ECO_TOP)/eco.odb $(ECO_TOP)/eco_shift.txt

$(ECO_TOP)/eco.gds: scripts/gds_merge.py $(ECO_TOP)/eco.def $(PART_DIR)/final.gds
	$(PYTHON_KLAYOUT) scripts/gds_merge.py --def $(ECO_TOP)/eco.def --tech $(GDS_TECH) --map $(GDS_MAP) \
	  --lef $(TECH_LEF) $(SC_LEF) $(call RAM_LEF,$(TOP_RAM)) $(PART_VIEWS)/$(PART_MASTER).lef \
	  --gds $(KIT_GDS) $(call RAM_GDS,$(TOP_RAM)) $(call RAM_GDS,$(PART_RAM)) $(PART_DIR)/final.gds --out $@

eco-gds: $(ECO_TOP)/eco.gds

# masks that differ between release 1.2's and release 1.3's top GDS
eco-masks: $(ECO_TOP)/masks.txt
$(ECO_TOP)/masks.txt: eco/compare_masks.py $(ECO_TOP)/eco.gds $(TOP_DIR)/final.gds
	$(PYTHON_KLAYOUT) eco/compare_masks.py --before $(TOP_DIR)/final.gds --after $(ECO_TOP)/eco.gds --map $(GDS_MAP) > $@
	@cat $@

# the ECO netlist against the patched RTL, and the scan shift through every chain of it
equiv-eco: $(ECO_TOP)/eco.v $(ECO_NETLIST)
	$(call equivalence,$(BUILD)/equiv/dbf_top_eco,dbf_top,$(ECO_TOP_FILES),dbf_part,$(SLOW_LIB) $(call slow_macro_libs,$(TOP_MACROS)),$(ECO_TOP)/eco.v,$(ECO_SYNTH)/stages,$(TOP_CLOCKS),$(TOP_EQ_CONSTANTS),$(TOP_EQ_REMOVE))

scan-shift-eco: $(ECO_TOP)/eco.v $(SCAN_PART_NETLIST)
	python3 scripts/scan_shift.py part $(SCAN_PART_NETLIST) --build $(BUILD)/scan_eco
	python3 scripts/scan_shift.py top $(ECO_TOP)/eco.v $(SCAN_PART_NETLIST) --build $(BUILD)/scan_eco

reset-four-state-eco: $(ECO_DESIGN)
	RESET_DESIGN=$(ECO_DESIGN) RESET_BUILD=$(BUILD)/reset_eco RESET_BENCH=$(ECO_TREE)/tests/reset/tb_reset.sv tests/reset/run.sh

$(ECO_TOP)/final.odb: $(ECO_TOP)/eco.odb
	cp $< $@
$(ECO_TOP)/reports/check.txt: flow/7_check.tcl $(ECO_TOP)/final.odb $(ECO_TOP)/final.spef
	$(call run_stage,$<,$(eco_env) CHECK_REPORT=$@)

# The router counts markers between port wires and the die's notch in any layout read from a DEF,
# release 1.2's too, so the ECO's markers are held against release 1.2's DEF checked the same way.
$(ECO_TOP)/reports/start_drc.rpt: eco/eco_start_drc.tcl $(TOP_DIR)/final.def
	$(call run_stage,$<,$(eco_env))

check-route-eco: $(PART_DIR)/reports/check.txt $(ECO_TOP)/reports/check.txt $(ECO_TOP)/reports/start_drc.rpt
	$(PYTHON) scripts/check_route.py --design dbf_part --report $(PART_DIR)/reports/check.txt --pending signoff/pending
	$(PYTHON) scripts/check_route.py --design dbf_top --report $(ECO_TOP)/reports/check.txt --pending signoff/pending \
	  --drc $(ECO_TOP)/reports/check_drc_top.rpt --drc-baseline $(ECO_TOP)/reports/start_drc.rpt

# flat timing, skew, windows, crossings, hold-buffer share and area on sign-off's files of the ECO
sta-eco:
	$(MAKE) sta STA_TOP_SIGNOFF=$(BUILD)/signoff/dbf_top_eco STA_DIR=$(BUILD)/sta_eco

# the bench and the model of release 1.3, on the patched copy
test-eco: $(ECO_DESIGN)
	BENCH_DESIGN=$(ECO_DESIGN) $(TWO_STATE_BENCH) -o $(BUILD)/tb/eco
	python3 $(ECO_TREE)/model/test_model.py

# the top's own views of release 1.3, one corner a session
ECO_VIEWS := $(ECO_TOP)/views
eco_view_env = $(eco_env) VIEW_STAGE=final VIEWS_DIR=$(ECO_VIEWS) VIEW_MASTER=$(TOP_MASTER) \
  SDC_FILE=$(TOP_DIR)/constraints_views.sdc
$(ECO_VIEWS)/$(TOP_MASTER).lef: flow/views_abstract.tcl $(ECO_TOP)/final.odb
	$(call run_stage,$<,$(eco_view_env))
$(ECO_VIEWS)/$(TOP_MASTER)_%.lib: flow/views_timing_model.tcl $(ECO_TOP)/final.odb $(ECO_TOP)/final.spef $(TOP_DIR)/constraints_views.sdc
	$(call run_stage,$<,$(eco_view_env) VIEW_CORNER=$*)

# continuous integration of release 1.3: sign-off's gates on the patched sources, the ECO on release
# 1.2's routed top with its frozen layers and equivalence, the floorplan rules with the used spares,
# the scan shift through every chain, the reset check and the mask comparison
ci-eco: test-eco eco-gds eco-top equiv-eco check-floorplan-eco check-floorplan-eco-cases scan-shift-eco \
  reset-four-state-eco eco-masks
	signoff run signoff/dbf_top_eco.toml --only lock,design,bench,mutants,coverage,frozen,equiv -j 4 \
	  --out $(BUILD)/signoff/ci_top_eco

# the ECO's area: used spares in red, unused in blue, the changed register in orange, new wiring
.PHONY: eco-picture
eco-picture: $(ECO_TOP)/eco.def
	@mkdir -p $(PNR_DIR)/pictures
	$(PYTHON_KLAYOUT) eco/eco_picture.py --def $(ECO_TOP)/eco.def --routed $(ECO_TOP)/eco_route.def \
	  --used-spares $(ECO_USED_SPARES) --register 'u_apb_slave.error_state$$_DFFE_PP0P_' \
	  --lef $(SC_LEF) $(call RAM_LEF,$(TOP_RAM)) $(PART_VIEWS)/$(PART_MASTER).lef --out $(PNR_DIR)/pictures/dbf_top_eco.png

# the floorplan rules with the used spares, and their failing cases
include eco/floorplan.mk
