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

# synthesis and layout take the faster grade's functional constraints
PART_SYNTH_SDC := constraints/dbf_part_func_160.sdc
TOP_SYNTH_SDC := constraints/dbf_top_func_160.sdc

# synthesis outputs
PART_SYNTH := $(BUILD)/synth/dbf_part
TOP_SYNTH := $(BUILD)/synth/dbf_top
PART_NETLIST := $(PART_SYNTH)/synth.v
TOP_NETLIST := $(TOP_SYNTH)/synth.v
SYNTH_SCRIPTS := tools/synth.tcl tools/tools.mk

# the flow may set PART_PLACED_DEF and TOP_PLACED_DEF, and the netlists and scan settings that
# the equivalence check takes once the chains are stitched
-include flow/flow.mk

# project timing scripts on sign-off's netlist, DEF and extraction of each level
STA_PART_SIGNOFF ?= $(BUILD)/signoff/dbf_part
STA_TOP_SIGNOFF ?= $(BUILD)/signoff/dbf_top
include scripts/sta/sta.mk

# power by category and unit, from the activity, parasitics and corner of each sign-off run
include scripts/power/power.mk

PART_EQ_NETLIST ?= $(PART_NETLIST)
TOP_EQ_NETLIST ?= $(TOP_NETLIST)
PART_EQ_CONSTANTS ?=
TOP_EQ_CONSTANTS ?=
PART_EQ_REMOVE ?=
TOP_EQ_REMOVE ?=

.PHONY: synth synth-part synth-top equiv-part equiv-top early-part early-top early-part-160 early-top-160
.PHONY: constraints constraints-check constraints-cases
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
	@scripts/stamp.sh $@ $(PART_FILES) $(PART_SYNTH_SDC) $(SYNTH_SCRIPTS)

$(STAMPS)/synth-top.sum: FORCE
	@scripts/stamp.sh $@ $(TOP_FILES) $(TOP_SYNTH_SDC) $(SYNTH_SCRIPTS)

$(PART_NETLIST): $(STAMPS)/synth-part.sum
	$(call synthesize,dbf_part,$(PART_SYNTH),$(PART_SYNTH_SDC),$(PART_FILES),$(PART_MACROS),,$(PART_RESETS))

$(TOP_NETLIST): $(STAMPS)/synth-top.sum
	$(call synthesize,dbf_top,$(TOP_SYNTH),$(TOP_SYNTH_SDC),$(TOP_FILES),$(TOP_MACROS),dbf_part,$(TOP_RESETS))

# equivalence with the RTL; the top takes its partitions as black boxes
equiv-part: $(PART_EQ_NETLIST)
	$(call equivalence,$(BUILD)/equiv/dbf_part,dbf_part,$(PART_FILES),,$(SLOW_LIB) $(call slow_macro_libs,$(PART_MACROS)),$(PART_EQ_NETLIST),$(PART_SYNTH)/stages,$(PART_CLOCKS),$(PART_EQ_CONSTANTS),$(PART_EQ_REMOVE))

equiv-top: $(TOP_EQ_NETLIST)
	$(call equivalence,$(BUILD)/equiv/dbf_top,dbf_top,$(TOP_FILES),dbf_part,$(SLOW_LIB) $(call slow_macro_libs,$(TOP_MACROS)),$(TOP_EQ_NETLIST),$(TOP_SYNTH)/stages,$(TOP_CLOCKS),$(TOP_EQ_CONSTANTS),$(TOP_EQ_REMOVE))

# constraints and taps before routing, on the placed DEF where the flow gives one
PART_EARLY = $(or $(PART_PLACED_DEF),$(PART_NETLIST))
TOP_EARLY = $(or $(TOP_PLACED_DEF),$(TOP_NETLIST))

early-part: $(PART_EARLY)
	signoff run signoff/dbf_part.toml --early $(PART_EARLY) --out $(BUILD)/signoff/dbf_part.early

early-top: $(TOP_EARLY)
	signoff run signoff/dbf_top.toml --early $(TOP_EARLY) --out $(BUILD)/signoff/dbf_top.early

early-part-160: $(PART_EARLY)
	signoff run signoff/dbf_part_160.toml --early $(PART_EARLY) --out $(BUILD)/signoff/dbf_part_160.early

early-top-160: $(TOP_EARLY)
	signoff run signoff/dbf_top_160.toml --early $(TOP_EARLY) --out $(BUILD)/signoff/dbf_top_160.early

# Both grades' constraints and sign-off modes, power workloads and port budgets are written from
# one source by constraints/generate.py; the check fails when a written file is stale.
constraints:
	python3 constraints/generate.py

constraints-check:
	python3 constraints/generate.py --check

# a stale SDC and an unknown figure in a template must each stop the generator
CONSTRAINTS_CASES := $(BUILD)/constraints_cases
constraints-cases:
	@rm -rf $(CONSTRAINTS_CASES) && mkdir -p $(CONSTRAINTS_CASES)/stale/constraints $(CONSTRAINTS_CASES)/stale/signoff
	@cp constraints/*.sdc $(CONSTRAINTS_CASES)/stale/constraints/ && cp signoff/*_grade.toml $(CONSTRAINTS_CASES)/stale/signoff/
	@sed -i 's/-setup 0.19 /-setup 0.10 /' $(CONSTRAINTS_CASES)/stale/constraints/dbf_part_func_160.sdc
	@if python3 constraints/generate.py --check --root $(CONSTRAINTS_CASES)/stale > $(CONSTRAINTS_CASES)/stale.log 2>&1; then \
	  echo "constraints: a stale SDC passed the check"; exit 1; fi
	@grep -q '^stale: constraints/dbf_part_func_160.sdc' $(CONSTRAINTS_CASES)/stale.log || { cat $(CONSTRAINTS_CASES)/stale.log; exit 1; }
	@echo "constraints: a stale SDC fails the check as it should"
	@mkdir -p $(CONSTRAINTS_CASES)/unknown && cp -r constraints $(CONSTRAINTS_CASES)/unknown/ && mkdir -p $(CONSTRAINTS_CASES)/unknown/signoff
	@sed -i 's/-period @bf_period@/-period @bf_periodd@/' $(CONSTRAINTS_CASES)/unknown/constraints/src/dbf_part_func.sdc.in
	@if python3 $(CONSTRAINTS_CASES)/unknown/constraints/generate.py --check > $(CONSTRAINTS_CASES)/unknown.log 2>&1; then \
	  echo "constraints: an unknown figure passed"; exit 1; fi
	@grep -q 'unknown figure @bf_periodd@' $(CONSTRAINTS_CASES)/unknown.log || { cat $(CONSTRAINTS_CASES)/unknown.log; exit 1; }
	@echo "constraints: an unknown figure in a template stops the generator as it should"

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

# either reset falling in mid-traffic changes the RAM pins and the APB request only at clock edges
.PHONY: reset-step
reset-step:
	tests/reset/run_step.sh

# unit benches of the steering engine, the APB slave and the output stage, seeds 1 to 3
.PHONY: unit-top
unit-top:
	sh tests/unit/top/run.sh

# continuous integration
CI_TOP_CHECKS ?= lock,design,bench,mutants,coverage
CI_PART_CHECKS ?= lock,design,bench,mutants,coverage
CI_FLOW_TARGETS ?= route-part route-top gds-part gds-top check-floorplan check-route check-route-cases

ci-signoff:
	signoff run signoff/dbf_top.toml --only $(CI_TOP_CHECKS) -j 4 --out $(BUILD)/signoff/ci_top
	signoff run signoff/dbf_part.toml --only $(CI_PART_CHECKS) -j 4 --out $(BUILD)/signoff/ci_part
	signoff validate signoff/dbf_part_160.toml
	signoff validate signoff/dbf_top_160.toml

ci: constraints-check constraints-cases ci-signoff test unit-top reset-four-state reset-step synth synth-area-cases $(CI_FLOW_TARGETS) check-floorplan-cases equiv-part equiv-top \
  early-part early-top early-part-160 early-top-160 scan-shift ci-scan-cases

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

# Sign-off from a clean checkout: one layout of both levels, the sign-off command on the partition
# at both grades and then on the top at both grades, and the project's own checks, timing scripts
# and power breakdown on the same layout. The two grades of a level run side by side, each in its
# own folder at a fixed thread count; the second starts a minute later, so that the two runs do
# not write the record at the same moment. Each top names its own grade's partition run.
SIGNOFF_THREADS ?= 7
SIGNOFF_STAGGER ?= 60
# $(call signoff_pair,level): both grades of a level side by side; fails if either fails
define signoff_pair
	@signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/$(1) > $(BUILD)/signoff/$(1).log 2>&1 & first=$$!; \
	sleep $(SIGNOFF_STAGGER); \
	signoff run signoff/$(1)_160.toml -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/$(1)_160 > $(BUILD)/signoff/$(1)_160.log 2>&1 & second=$$!; \
	wait $$first; one=$$?; wait $$second; two=$$?; \
	cat $(BUILD)/signoff/$(1).log $(BUILD)/signoff/$(1)_160.log; \
	[ $$one -eq 0 ] && [ $$two -eq 0 ]
endef
.PHONY: signoff handoff
signoff: route-part gds-part views-part route-top gds-top
	@mkdir -p $(BUILD)/signoff
	$(call signoff_pair,dbf_part)
	$(call signoff_pair,dbf_top)
	$(MAKE) -k constraints-check check-floorplan check-route scan-shift reset-four-state reset-step sta sta-160 power-breakdown power-breakdown-cases

# hand-off of both levels: the routed database with its DEF, GDS, LEF, netlist, Liberty and SPEF
# at each sign-off corner, SDC by mode at both grades (func, func_160, shift), the converter
# block's abstract and pin order, and the crossing report.
HANDOFF := $(BUILD)/handoff
HANDOFF_TOP_LAYOUT ?= $(TOP_DIR)/final
HANDOFF_TOP_VIEWS ?= $(TOP_VIEWS)
PART_HANDOFF := $(HANDOFF)/dbf_part
TOP_HANDOFF := $(HANDOFF)/dbf_top
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_THREADS ?= 2
HANDOFF_TIMER ?= sta
HANDOFF_EXPECTED := scripts/handoff/check_setup_expected.tsv
HANDOFF_SCRIPTS := scripts/handoff/session.tcl scripts/handoff/resolve_sdc.tcl scripts/handoff/check_sdc.tcl $(HANDOFF_EXPECTED)
HANDOFF_ARRIVAL_TCL := /opt/signoff/sdc.tcl
HANDOFF_MODES := func func_160 shift
HANDOFF_CORNERS := $(SLOW_CORNER) $(TYP_CORNER) $(FAST_CORNER)
HANDOFF_VIEWS := _slow.lib _typ.lib _fast.lib

# pairs of corner and file, with the RAMs' fast view at -55 C
handoff_pairs = $(SLOW_CORNER) $(1)slow$(2) $(TYP_CORNER) $(1)typ$(2) $(FAST_CORNER) $(1)fast$(2)
handoff_kit = $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner).lib) \
  $(foreach ram,$(1),$(SLOW_CORNER) $(SRAM_DIR)/lib/$(ram)_$(SLOW_CORNER).lib $(TYP_CORNER) $(SRAM_DIR)/lib/$(ram)_$(TYP_CORNER).lib \
    $(FAST_CORNER) $(SRAM_DIR)/lib/$(ram)_$(SRAM_FAST_CORNER).lib)

# the top reads its partitions by their Liberty views
PART_HANDOFF_LIBERTY := $(call handoff_kit,$(PART_RAM))
TOP_HANDOFF_LIBERTY := $(call handoff_kit,$(TOP_RAM)) $(call handoff_pairs,$(PART_HANDOFF)/dbf_part_,.lib)
PART_HANDOFF_SPEF := $(call handoff_pairs,$(PART_HANDOFF)/dbf_part_,.spef)
TOP_HANDOFF_SPEF := $(call handoff_pairs,$(TOP_HANDOFF)/dbf_top_,.spef)
PART_HANDOFF_INPUTS := $(PART_HANDOFF)/dbf_part.v $(filter-out $(SLOW_CORNER) $(TYP_CORNER) $(FAST_CORNER),$(PART_HANDOFF_LIBERTY) $(PART_HANDOFF_SPEF))
TOP_HANDOFF_INPUTS := $(TOP_HANDOFF)/dbf_top.v $(filter-out $(SLOW_CORNER) $(TYP_CORNER) $(FAST_CORNER),$(TOP_HANDOFF_LIBERTY) $(TOP_HANDOFF_SPEF))

PART_HANDOFF_FILES := $(addprefix $(PART_HANDOFF)/dbf_part,.odb .def .gds .v .lef $(HANDOFF_VIEWS) _slow.spef _typ.spef _fast.spef) \
  $(foreach mode,$(HANDOFF_MODES),$(PART_HANDOFF)/dbf_part_$(mode).sdc)
TOP_HANDOFF_FILES := $(addprefix $(TOP_HANDOFF)/dbf_top,.odb .def .gds .v .lef $(HANDOFF_VIEWS) _slow.spef _typ.spef _fast.spef) \
  $(foreach mode,$(HANDOFF_MODES),$(TOP_HANDOFF)/dbf_top_$(mode).sdc) $(TOP_HANDOFF)/crossings.rst \
  $(TOP_HANDOFF)/crossings_160.rst
CONVERTER_HANDOFF_FILES := $(HANDOFF)/converter/cnv_abstract.lef $(HANDOFF)/converter/cnv_pin_order.txt
HANDOFF_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LOGS)/dbf_part_$(mode).pass $(HANDOFF_LOGS)/dbf_top_$(mode).pass)

.PHONY: handoff-cases
handoff: $(PART_HANDOFF_FILES) $(TOP_HANDOFF_FILES) $(CONVERTER_HANDOFF_FILES) $(HANDOFF_CHECKS)
	cd $(HANDOFF) && find dbf_part dbf_top converter -type f | sort | xargs sha256sum > SHA256SUMS
	@grep -H '^PASS' $(HANDOFF_LOGS)/*.check.*.log

handoff_copy = @mkdir -p $(@D) && cp $< $@ && echo "$@"

# layout and views under the design's name
$(addprefix $(PART_HANDOFF)/dbf_part.,odb def gds v): $(PART_HANDOFF)/dbf_part.%: $(PART_DIR)/final.%
	$(handoff_copy)
$(addprefix $(PART_HANDOFF)/dbf_part,.lef $(HANDOFF_VIEWS)): $(PART_HANDOFF)/dbf_part%: $(PART_VIEWS)/dbf_part%
	$(handoff_copy)
$(addprefix $(TOP_HANDOFF)/dbf_top.,odb def gds v): $(TOP_HANDOFF)/dbf_top.%: $(HANDOFF_TOP_LAYOUT).%
	$(handoff_copy)
$(addprefix $(TOP_HANDOFF)/dbf_top,.lef $(HANDOFF_VIEWS)): $(TOP_HANDOFF)/dbf_top%: $(HANDOFF_TOP_VIEWS)/dbf_top%
	$(handoff_copy)
$(CONVERTER_HANDOFF_FILES): $(HANDOFF)/converter/%: $(TOP_DIR)/%
	$(handoff_copy)
$(TOP_HANDOFF)/crossings.rst: runs/crossings.rst
	$(handoff_copy)
$(TOP_HANDOFF)/crossings_160.rst: runs/crossings_160.rst
	$(handoff_copy)

# Sign-off's own extraction of each corner, taken only when that run judged the DEF as it stands,
# because a rebuilt layout renames nets and the old parasitics would no longer fit its netlist.
PART_SIGNOFF ?= $(BUILD)/signoff/dbf_part
TOP_SIGNOFF ?= $(BUILD)/signoff/dbf_top
$(PART_HANDOFF)/dbf_part_slow.spef: $(PART_SIGNOFF)/parasitics/$(SLOW_CORNER).spef
$(PART_HANDOFF)/dbf_part_typ.spef: $(PART_SIGNOFF)/parasitics/$(TYP_CORNER).spef
$(PART_HANDOFF)/dbf_part_fast.spef: $(PART_SIGNOFF)/parasitics/$(FAST_CORNER).spef
$(TOP_HANDOFF)/dbf_top_slow.spef: $(TOP_SIGNOFF)/parasitics/$(SLOW_CORNER).spef
$(TOP_HANDOFF)/dbf_top_typ.spef: $(TOP_SIGNOFF)/parasitics/$(TYP_CORNER).spef
$(TOP_HANDOFF)/dbf_top_fast.spef: $(TOP_SIGNOFF)/parasitics/$(FAST_CORNER).spef
$(PART_HANDOFF)/%.spef: $(PART_DIR)/final.def scripts/handoff/signed_layout.py
	$(PYTHON) scripts/handoff/signed_layout.py --report $(PART_SIGNOFF)/report.json --layout $(PART_DIR)/final.def
	cp $(filter %.spef,$^) $@
$(TOP_HANDOFF)/%.spef: $(HANDOFF_TOP_LAYOUT).def scripts/handoff/signed_layout.py
	$(PYTHON) scripts/handoff/signed_layout.py --report $(TOP_SIGNOFF)/report.json --layout $(HANDOFF_TOP_LAYOUT).def
	cp $(filter %.spef,$^) $@
$(BUILD)/signoff/%.spef:
	@echo "$@ is missing: sign-off writes it (make signoff)"; exit 1

# $(call handoff_session,design,netlist,Liberty pairs,SPEF pairs,corners)
handoff_session = HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DESIGN=$(1) HANDOFF_NETLIST=$(2) \
  HANDOFF_CORNERS="$(5)" HANDOFF_LIBERTY="$(3)" HANDOFF_SPEF="$(4)"

# Standard SDC, with sign-off's arrival procedures resolved on the routed level. One session holds
# every corner, so that each reference pin suits them all, as at_mean_arrival chooses it.
# $(call handoff_resolve,design,Liberty pairs,SPEF pairs)
define handoff_resolve
	@mkdir -p $(HANDOFF_LOGS)
	@echo "resolve $<"
	@$(call handoff_session,$(1),$(@D)/$(1).v,$(2),$(3),$(HANDOFF_CORNERS)) HANDOFF_ARRIVAL_TCL=$(HANDOFF_ARRIVAL_TCL) HANDOFF_SDC=$< \
	  HANDOFF_OUT=$@ HANDOFF_REFERENCE=$(HANDOFF_LOGS)/$(notdir $(basename $@)).reference.sdc \
	  $(HANDOFF_TIMER) -no_init -no_splash -exit scripts/handoff/resolve_sdc.tcl > $(HANDOFF_LOGS)/$(notdir $(basename $@)).resolve.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(notdir $(basename $@)).resolve.log; exit 1; }
	@grep -E '^(resolved|offset)' $(HANDOFF_LOGS)/$(notdir $(basename $@)).resolve.log || true
endef

$(PART_HANDOFF)/dbf_part_%.sdc: constraints/dbf_part_%.sdc $(HANDOFF_SCRIPTS) $(PART_HANDOFF_INPUTS)
	$(call handoff_resolve,dbf_part,$(PART_HANDOFF_LIBERTY),$(PART_HANDOFF_SPEF))
$(TOP_HANDOFF)/dbf_top_%.sdc: constraints/dbf_top_%.sdc $(HANDOFF_SCRIPTS) $(TOP_HANDOFF_INPUTS)
	$(call handoff_resolve,dbf_top,$(TOP_HANDOFF_LIBERTY),$(TOP_HANDOFF_SPEF))

# A fresh session for each corner, as a timer of the chip would take it, reads one hand-off SDC
# with the hand-off views alone. It passes when every command reads without a warning, check_setup
# is clean and the constraints equal those that the source gave with the arrival procedures.
# Separate corners also keep generated clocks from taking another corner's latency.
# $(call handoff_check,design,Liberty pairs,SPEF pairs,corners,log prefix,added SDC files)
define handoff_check
	@mkdir -p $(dir $(5))
	@for corner in $(4); do \
	  log=$(5).$$corner.log; echo "check $< at $$corner in a fresh session"; \
	  $(call handoff_session,$(1),$(dir $<)$(1).v,$(2),$(3),$$corner) HANDOFF_SDC=$< HANDOFF_EXTRA_SDC="$(6)" HANDOFF_EXPECTED=$(HANDOFF_EXPECTED) \
	    HANDOFF_REFERENCE=$(HANDOFF_LOGS)/$(notdir $(basename $<)).reference.sdc HANDOFF_WRITTEN=$(5).$$corner.written.sdc \
	    $(HANDOFF_TIMER) -no_init -no_splash -exit scripts/handoff/check_sdc.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|slack|  )' $$log | head -40; grep -qE '^(PASS|FAIL)' $$log || tail -3 $$log; \
	done; [ -z "$$failed" ]
endef

$(HANDOFF_LOGS)/dbf_part_%.pass: $(PART_HANDOFF)/dbf_part_%.sdc $(HANDOFF_SCRIPTS) $(PART_HANDOFF_INPUTS)
	$(call handoff_check,dbf_part,$(PART_HANDOFF_LIBERTY),$(PART_HANDOFF_SPEF),$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/dbf_part_$*.check)
	@touch $@
$(HANDOFF_LOGS)/dbf_top_%.pass: $(TOP_HANDOFF)/dbf_top_%.sdc $(HANDOFF_SCRIPTS) $(TOP_HANDOFF_INPUTS)
	$(call handoff_check,dbf_top,$(TOP_HANDOFF_LIBERTY),$(TOP_HANDOFF_SPEF),$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/dbf_top_$*.check)
	@touch $@

# Each case adds one fault to the partition's hand-off SDC, or is a source that the resolution
# must refuse, and passes only when the check fails with the fault on its breaks: line.
HANDOFF_CASES ?= $(wildcard tests/cases/handoff_*.sdc)
handoff-cases: $(PART_HANDOFF)/dbf_part_func.sdc $(PART_HANDOFF_INPUTS)
	@set -e; mkdir -p $(HANDOFF_LOGS)/cases; for case in $(HANDOFF_CASES); do \
	  fault=$$(sed -n 's/^# breaks: //p' $$case); log=$(HANDOFF_LOGS)/cases/$$(basename $$case .sdc).log; \
	  if [ "$$fault" = resolve ]; then \
	    if $(call handoff_session,dbf_part,$(PART_HANDOFF)/dbf_part.v,$(PART_HANDOFF_LIBERTY),$(PART_HANDOFF_SPEF),$(SLOW_CORNER)) \
	      HANDOFF_ARRIVAL_TCL=$(HANDOFF_ARRIVAL_TCL) HANDOFF_SDC=$$case HANDOFF_OUT=$(HANDOFF_LOGS)/cases/resolved.sdc \
	      HANDOFF_REFERENCE=$(HANDOFF_LOGS)/cases/resolved.reference.sdc \
	      $(HANDOFF_TIMER) -no_init -no_splash -exit scripts/handoff/resolve_sdc.tcl > $$log 2>&1; then \
	      echo "$$case: resolved, but it must be refused"; exit 1; fi; \
	    grep -q 'cannot resolve' $$log || { echo "$$case: stopped for another reason"; tail -3 $$log; exit 1; }; \
	  else \
	    if $(call handoff_session,dbf_part,$(PART_HANDOFF)/dbf_part.v,$(PART_HANDOFF_LIBERTY),$(PART_HANDOFF_SPEF),$(SLOW_CORNER)) \
	      HANDOFF_SDC=$(PART_HANDOFF)/dbf_part_func.sdc HANDOFF_EXTRA_SDC=$$case HANDOFF_EXPECTED=$(HANDOFF_EXPECTED) \
	      HANDOFF_REFERENCE=$(HANDOFF_LOGS)/dbf_part_func.reference.sdc HANDOFF_WRITTEN=$(HANDOFF_LOGS)/cases/written.sdc \
	      $(HANDOFF_TIMER) -no_init -no_splash -exit scripts/handoff/check_sdc.tcl > $$log 2>&1; then \
	      echo "$$case: passed, but it breaks $$fault"; exit 1; fi; \
	    grep -q "^FAIL $$fault:" $$log || { echo "$$case: $$fault not reported"; grep '^FAIL' $$log; exit 1; }; \
	  fi; \
	  echo "$$case: fails $$fault as it should"; \
	done
