.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

BUILD := build
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

include tools/tools.mk

# design description
design_info = $(shell python3 scripts/design_info.py $(1) $(2))
TOP_FILES := $(call design_info,design.json,files)
# the kit's RAMs only; the partition is a black box of the top
TOP_MACROS := $(filter RM_IHPSG13_%,$(call design_info,design.json,macros))
TOP_CLOCKS := $(call design_info,design.json,clocks)
TOP_RESETS := $(call design_info,design.json,resets)
PART_FILES := $(call design_info,designs/dbf_part.json,files)
PART_MACROS := $(call design_info,designs/dbf_part.json,macros)
PART_CLOCKS := $(call design_info,designs/dbf_part.json,clocks)
PART_RESETS := $(call design_info,designs/dbf_part.json,resets)

SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
slow_macro_libs = $(foreach macro,$(1),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# synthesis outputs
PART_SYNTH := $(BUILD)/synth/dbf_part
TOP_SYNTH := $(BUILD)/synth/dbf_top
PART_NETLIST := $(PART_SYNTH)/synth.v
TOP_NETLIST := $(TOP_SYNTH)/synth.v
SYNTH_SCRIPTS := tools/synth.tcl tools/tools.mk

# the flow may set PART_PLACED_DEF and TOP_PLACED_DEF, and the netlists and scan settings that
# the equivalence check takes once the chains are stitched
-include flow/flow.mk

# project timing scripts on the routed levels, with the flow's one extraction at both corners
STA_STAGE ?= final
STA_HOLD_STAGE ?= final
STA_PART_SPEF_SLOW ?= $(PART_DIR)/final.spef
STA_PART_SPEF_FAST ?= $(PART_DIR)/final.spef
STA_TOP_SPEF_SLOW ?= $(TOP_DIR)/final.spef
STA_TOP_SPEF_FAST ?= $(TOP_DIR)/final.spef
include scripts/sta/sta.mk

PART_EQ_NETLIST ?= $(PART_NETLIST)
TOP_EQ_NETLIST ?= $(TOP_NETLIST)
PART_EQ_CONSTANTS ?=
TOP_EQ_CONSTANTS ?=
PART_EQ_REMOVE ?=
TOP_EQ_REMOVE ?=

.PHONY: synth synth-part synth-top equiv-part equiv-top early-part early-top
.PHONY: test test-four-state ci ci-signoff

synth: synth-part synth-top

synth-part: $(PART_NETLIST)
	python3 scripts/synth_report.py $(PART_SYNTH)

synth-top: $(TOP_NETLIST)
	python3 scripts/synth_report.py $(TOP_SYNTH)

# stamps hold the inputs' content digests, and stages depend on the stamps
STAMPS := $(BUILD)/stamps
.PHONY: FORCE
FORCE:

$(STAMPS)/synth-part.sum: FORCE
	@scripts/stamp.sh $@ $(PART_FILES) constraints/dbf_part_func.sdc $(SYNTH_SCRIPTS)

$(STAMPS)/synth-top.sum: FORCE
	@scripts/stamp.sh $@ $(TOP_FILES) constraints/dbf_top_func.sdc $(SYNTH_SCRIPTS)

$(PART_NETLIST): $(STAMPS)/synth-part.sum
	$(call synthesize,dbf_part,$(PART_SYNTH),constraints/dbf_part_func.sdc,$(PART_FILES),$(PART_MACROS),,$(PART_RESETS))

$(TOP_NETLIST): $(STAMPS)/synth-top.sum
	$(call synthesize,dbf_top,$(TOP_SYNTH),constraints/dbf_top_func.sdc,$(TOP_FILES),$(TOP_MACROS),dbf_part,$(TOP_RESETS))

# equivalence with the RTL; the top takes its partitions as black boxes
equiv-part: $(PART_EQ_NETLIST)
	$(call equivalence,$(BUILD)/equiv/dbf_part,dbf_part,$(PART_FILES),,$(SLOW_LIB) $(call slow_macro_libs,$(PART_MACROS)),$(PART_EQ_NETLIST),$(PART_SYNTH)/stages,$(PART_CLOCKS),$(PART_EQ_CONSTANTS),$(PART_EQ_REMOVE))

equiv-top: $(TOP_EQ_NETLIST)
	$(call equivalence,$(BUILD)/equiv/dbf_top,dbf_top,$(TOP_FILES),dbf_part,$(SLOW_LIB) $(call slow_macro_libs,$(TOP_MACROS)),$(TOP_EQ_NETLIST),$(TOP_SYNTH)/stages,$(TOP_CLOCKS),$(TOP_EQ_CONSTANTS),$(TOP_EQ_REMOVE))

# constraints and taps before routing, on the placed DEF where the flow gives one
PART_EARLY = $(or $(PART_PLACED_DEF),$(PART_NETLIST))
TOP_EARLY = $(or $(TOP_PLACED_DEF),$(TOP_NETLIST))

early-part: $(PART_EARLY)
	signoff run signoff/dbf_part.toml --early $(PART_EARLY)

early-top: $(TOP_EARLY)
	signoff run signoff/dbf_top.toml --early $(TOP_EARLY)

# testbench and reference model
test:
	$(TWO_STATE_BENCH)
	python3 model/test_model.py

test-four-state:
	$(FOUR_STATE_BENCH)

# every register and output known after both resets from an unknown start
.PHONY: reset-four-state
reset-four-state:
	tests/reset/run.sh

# continuous integration
CI_TOP_CHECKS ?= lock,design,bench,mutants,coverage
CI_PART_CHECKS ?= lock,design,bench,mutants,coverage
CI_FLOW_TARGETS ?= route-part route-top gds-part gds-top check-floorplan check-route check-route-cases

ci-signoff:
	signoff run signoff/dbf_top.toml --only $(CI_TOP_CHECKS) -j 4 --out $(BUILD)/signoff/ci_top
	signoff run signoff/dbf_part.toml --only $(CI_PART_CHECKS) -j 4 --out $(BUILD)/signoff/ci_part

ci: ci-signoff test reset-four-state synth $(CI_FLOW_TARGETS) check-floorplan-cases equiv-part equiv-top early-part early-top scan-shift ci-scan-cases

# scan shift through every chain of the routed netlists
SCAN_PART_NETLIST ?= $(PART_EQ_NETLIST)
SCAN_TOP_NETLIST ?= $(TOP_EQ_NETLIST)
SCAN_CASES ?= $(wildcard tests/cases/scan_*.v tests/cases/scan_*.edit)
# CI runs the good netlist and two faults: a held scan enable and a synchronizer at a chain end
CI_SCAN_CASES ?= tests/cases/scan_lockup.v tests/cases/scan_sync_end.v tests/cases/scan_hold.edit
.PHONY: scan-shift scan-shift-cases
scan-shift: $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST)
	python3 scripts/scan_shift.py part $(SCAN_PART_NETLIST) --build $(BUILD)/scan
	python3 scripts/scan_shift.py top $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST) --build $(BUILD)/scan

# each case must fail with the fault it names, except the good netlist
scan-shift-cases: $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST)
	@set -e; for case in $(filter %.v,$(SCAN_CASES)); do \
	  if grep -q '^// breaks:' $$case; then python3 scripts/scan_shift.py part $$case --build $(BUILD)/scan/cases --case $$case; \
	  else python3 scripts/scan_shift.py part $$case --build $(BUILD)/scan/cases; fi; done
	@set -e; for case in $(filter %.edit,$(SCAN_CASES)); do level=$$(sed -n 's/^# level: //p' $$case); \
	  if [ $$level = top ]; then netlists="$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST)"; else netlists=$(SCAN_PART_NETLIST); fi; \
	  python3 scripts/scan_shift.py $$level $$netlists --build $(BUILD)/scan/cases --case $$case; done

.PHONY: ci-scan-cases
ci-scan-cases:
	$(MAKE) scan-shift-cases SCAN_CASES="$(CI_SCAN_CASES)"

# sign-off of both levels from a clean checkout: the layout, the sign-off command on each level,
# and the project's own checks and timing scripts
.PHONY: signoff handoff
signoff: route-part gds-part views-part route-top gds-top
	signoff run signoff/dbf_part.toml -j 8 --record --out $(BUILD)/signoff/dbf_part
	signoff run signoff/dbf_top.toml -j 8 --record --out $(BUILD)/signoff/dbf_top
	$(MAKE) -k check-floorplan check-route scan-shift reset-four-state sta

# hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, SPEF, DEF and SDC by mode,
# with the converter block's abstract and pin order, and the crossing report
HANDOFF := $(BUILD)/handoff
handoff: gds-part gds-top views-part views-top $(TOP_DIR)/cnv_abstract.lef
	@mkdir -p $(HANDOFF)/dbf_part $(HANDOFF)/dbf_top $(HANDOFF)/converter
	cp $(PART_DIR)/final.gds $(PART_DIR)/final.v $(PART_DIR)/final.spef $(PART_DIR)/final.def $(HANDOFF)/dbf_part/
	cp $(PART_VIEW_FILES) constraints/dbf_part_func.sdc constraints/dbf_part_shift.sdc $(HANDOFF)/dbf_part/
	cp $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(TOP_DIR)/final.def $(HANDOFF)/dbf_top/
	cp $(TOP_VIEW_FILES) constraints/dbf_top_func.sdc constraints/dbf_top_shift.sdc $(HANDOFF)/dbf_top/
	cp $(TOP_DIR)/cnv_abstract.lef $(TOP_DIR)/cnv_pin_order.txt $(HANDOFF)/converter/
	cp runs/crossings.rst $(HANDOFF)/dbf_top/
	@ls -R $(HANDOFF)
