# Static timing of the flat design, the hold-buffer share and the outline, after flow/flow.mk.
# Every session loads one corner.

STA_DIR ?= build/sta
STA_TIMER ?= sta
STA_THREADS ?= 4
STA_JOBS ?= 1
STA_SCRIPTS := scripts/sta
PYTHON ?= python3
OPENROAD ?= openroad

# the stage that is timed, and the stage after hold repair
STA_STAGE ?= 3_3_detail_place
STA_HOLD_STAGE ?= 4_1_cts
STA_PART_NETLIST ?= $(PART_DIR)/$(STA_STAGE).v
STA_TOP_NETLIST ?= $(TOP_DIR)/$(STA_STAGE).v
STA_PART_DEF ?= $(PART_DIR)/$(STA_STAGE).def
STA_TOP_DEF ?= $(TOP_DIR)/$(STA_STAGE).def
STA_PART_FLOORPLAN_DEF ?= $(PART_DIR)/2_1_floorplan.def
STA_PART_HOLD_DEF ?= $(PART_DIR)/$(STA_HOLD_STAGE).def
STA_TOP_HOLD_DEF ?= $(TOP_DIR)/$(STA_HOLD_STAGE).def
STA_PART_LEF ?= $(PART_VIEWS)/$(PART_MASTER).lef
STA_PART_VIEW ?= $(PART_VIEWS)/$(PART_MASTER)_slow.lib
STA_FUNC_SDC ?= constraints/dbf_top_func.sdc
STA_SHIFT_SDC ?= constraints/dbf_top_shift.sdc

# kit views of each corner
sta_corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(2).lib $(SRAM_DIR)/lib/$(PART_RAM)_$(3).lib \
  $(SRAM_DIR)/lib/$(TOP_RAM)_$(3).lib
STA_SLOW_LIBS := $(call sta_corner_libs,slow,$(SLOW_CORNER),$(SLOW_CORNER))
STA_FAST_LIBS := $(call sta_corner_libs,fast,$(FAST_CORNER),$(SRAM_FAST_CORNER))
STA_LIBERTY := $(foreach lib,$(STA_SLOW_LIBS),--liberty slow:$(lib)) $(foreach lib,$(STA_FAST_LIBS),--liberty fast:$(lib))
STA_LEFS := $(TECH_LEF) $(SC_LEF) $(SRAM_DIR)/lef/$(PART_RAM).lef $(SRAM_DIR)/lef/$(TOP_RAM).lef

# Parasitics by corner: slow with max RC and fast with min RC once extraction gives them. Until
# then one estimate from placement serves both corners.
STA_ESTIMATED := $(STA_DIR)/estimated
STA_PART_SPEF_SLOW ?=
STA_PART_SPEF_FAST ?=
STA_TOP_SPEF_SLOW ?=
STA_TOP_SPEF_FAST ?=
sta_spef = $(or $(1),$(STA_ESTIMATED)/$(2).spef)
STA_SPEFS := $(call sta_spef,$(STA_PART_SPEF_SLOW),part) $(call sta_spef,$(STA_PART_SPEF_FAST),part) \
  $(call sta_spef,$(STA_TOP_SPEF_SLOW),top) $(call sta_spef,$(STA_TOP_SPEF_FAST),top)
STA_PARASITICS := $(if $(STA_PART_SPEF_SLOW),extracted,estimated from placement)
STA_DESIGN := --top $(TOP_MASTER) --part-master $(PART_MASTER) \
  --top-netlist $(STA_TOP_NETLIST) --part-netlist $(STA_PART_NETLIST) $(STA_LIBERTY) \
  --part-spef slow:$(call sta_spef,$(STA_PART_SPEF_SLOW),part) --part-spef fast:$(call sta_spef,$(STA_PART_SPEF_FAST),part) \
  --top-spef slow:$(call sta_spef,$(STA_TOP_SPEF_SLOW),top) --top-spef fast:$(call sta_spef,$(STA_TOP_SPEF_FAST),top) \
  --threads $(STA_THREADS) --jobs $(STA_JOBS) --timer $(STA_TIMER)

# targets of the specification
STA_SKEW_LIMIT ?= 0.6
STA_INSERTION_LIMIT ?= 5.1
STA_FORWARDED_WINDOW ?= 0 2.0
STA_HOLD_LIMIT ?= 2.0
STA_CLOCKS := --clock clk_bf --clock clk_half --clock clk_qtr

.PHONY: sta sta-parasitics sta-flat sta-skew sta-crossings sta-hold sta-area sta-cases

sta: sta-flat sta-skew sta-crossings sta-hold sta-area

sta-parasitics: $(STA_SPEFS)

# $(call sta_estimate,DEF,LEF files,Liberty files,SDC): one estimate of a level's wires, in a
# session of the router's interface
define sta_estimate
	@mkdir -p $(dir $@)
	STA_THREADS=$(STA_THREADS) STA_LEAF_FANOUT=32 STA_LEF="$(2)" STA_LIBERTY="$(3)" STA_DEF=$(1) STA_SDC=$(4) \
	  STA_RC=$(PLATFORM_DIR)/setRC.tcl STA_SPEF=$@ \
	  $(OPENROAD) -no_init -exit $(STA_SCRIPTS)/estimate_parasitics.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; rm -f $@; exit 1; }
endef

$(STA_ESTIMATED)/part.spef: $(STA_PART_DEF) $(STA_SCRIPTS)/estimate_parasitics.tcl $(STA_SCRIPTS)/common.tcl
	$(call sta_estimate,$<,$(STA_LEFS),$(STA_SLOW_LIBS),constraints/dbf_part_func.sdc)
$(STA_ESTIMATED)/top.spef: $(STA_TOP_DEF) $(STA_PART_LEF) $(STA_PART_VIEW) $(STA_SCRIPTS)/estimate_parasitics.tcl $(STA_SCRIPTS)/common.tcl
	$(call sta_estimate,$<,$(STA_LEFS) $(STA_PART_LEF),$(STA_SLOW_LIBS) $(STA_PART_VIEW),$(STA_FUNC_SDC))

sta-flat: $(STA_SPEFS)
	$(PYTHON) $(STA_SCRIPTS)/flat_timing.py $(STA_DESIGN) --out $(STA_DIR)/flat \
	  --mode func:$(STA_FUNC_SDC) --mode shift:$(STA_SHIFT_SDC) --corner slow --corner fast

sta-skew: $(STA_SPEFS)
	$(PYTHON) $(STA_SCRIPTS)/clock_skew.py $(STA_DESIGN) --out $(STA_DIR)/skew --sdc $(STA_FUNC_SDC) \
	  --corner slow --corner fast $(STA_CLOCKS) --clock pclk \
	  --insertion-clock clk_bf --insertion-clock clk_half --insertion-clock clk_qtr \
	  --pair clk_bf:clk_half --pair clk_bf:clk_qtr \
	  --forwarded 'cnv_clk:clk_qtr:u_cnv_in.*' --forwarded 'beam_clk:clk_half:u_beam_out.*' \
	  --skew-limit $(STA_SKEW_LIMIT) --insertion-limit $(STA_INSERTION_LIMIT) --forwarded-window $(STA_FORWARDED_WINDOW)

# the record can be written under runs/ with STA_CROSSING_RECORD
STA_CROSSING_RECORD ?= $(STA_DIR)/crossings.rst
sta-crossings: $(STA_SPEFS)
	$(PYTHON) $(STA_SCRIPTS)/crossing_report.py $(STA_DESIGN) --out $(STA_DIR)/crossings --sdc $(STA_FUNC_SDC) \
	  --corner slow --corner fast $(STA_CLOCKS) --parasitics "$(STA_PARASITICS)" --rst $(STA_CROSSING_RECORD)

sta-hold:
	$(PYTHON) $(STA_SCRIPTS)/hold_buffer_share.py $(foreach lef,$(STA_LEFS) $(STA_PART_LEF),--lef $(lef)) \
	  --level part:$(STA_PART_HOLD_DEF) --level top:$(STA_TOP_HOLD_DEF) \
	  --part-master $(PART_MASTER) --limit $(STA_HOLD_LIMIT)

sta-area:
	$(PYTHON) $(STA_SCRIPTS)/area_util.py $(foreach lef,$(STA_LEFS),--lef $(lef)) \
	  --top-def $(STA_TOP_DEF) --part-floorplan-def $(STA_PART_FLOORPLAN_DEF) --part-def $(STA_PART_DEF) \
	  --part-master $(PART_MASTER) --core-margin $(PART_CORE_MARGIN_X) $(PART_CORE_MARGIN_Y) \
	  --max-area $(MAX_L_AREA) --utilization $(CORE_UTILIZATION)

# Each case breaks one target, named on its 'breaks:' line, and its script must fail on that.
STA_CASES := tests/cases
STA_CASE_DIR := $(STA_DIR)/cases
STA_KIT_LEFS := $(TECH_LEF) $(SC_LEF)
STA_TINY_SPEFS := $(STA_CASE_DIR)/tiny/top.spef $(STA_CASE_DIR)/tiny/part.spef $(STA_CASE_DIR)/tiny/part_far_clock.spef
STA_TINY := --top tiny_top --part-master tiny_part --top-netlist $(STA_CASES)/sta_tiny_top.v \
  --part-netlist $(STA_CASES)/sta_tiny_part.v $(foreach lib,$(STA_SLOW_LIBS),--liberty slow:$(lib)) \
  --top-spef slow:$(STA_CASE_DIR)/tiny/top.spef --threads 1 --timer $(STA_TIMER)

$(STA_CASE_DIR)/tiny/top.spef: $(STA_CASES)/sta_tiny_top.def $(STA_CASES)/sta_tiny_part.lef $(STA_CASES)/sta_tiny_func.sdc
	$(call sta_estimate,$<,$(STA_KIT_LEFS) $(STA_CASES)/sta_tiny_part.lef,$(STA_SLOW_LIBS),$(STA_CASES)/sta_tiny_func.sdc)
$(STA_CASE_DIR)/tiny/part.spef: $(STA_CASES)/sta_tiny_part.def $(STA_CASES)/sta_tiny_part.sdc
	$(call sta_estimate,$<,$(STA_KIT_LEFS),$(STA_SLOW_LIBS),$(STA_CASES)/sta_tiny_part.sdc)
$(STA_CASE_DIR)/tiny/part_far_clock.spef: $(STA_CASES)/sta_tiny_part_far_clock.def $(STA_CASES)/sta_tiny_part.sdc
	$(call sta_estimate,$<,$(STA_KIT_LEFS),$(STA_SLOW_LIBS),$(STA_CASES)/sta_tiny_part.sdc)

# $(call sta_case,case file,command)
define sta_case
	@rule=$$(sed -n 's@^\(#\|//\) breaks: @@p' $(1)); log=$(STA_CASE_DIR)/$(notdir $(1)).log; \
	if $(2) > $$log 2>&1; then echo "$(1): passed, but it breaks $$rule"; exit 1; fi; \
	grep -q "^FAIL .*$$rule" $$log || { echo "$(1): $$rule not reported"; cat $$log; exit 1; }; \
	echo "$(1): fails $$rule as it should"
endef

sta-cases: $(STA_TINY_SPEFS)
	$(call sta_case,$(STA_CASES)/sta_tiny_fast_clock.sdc,$(PYTHON) $(STA_SCRIPTS)/flat_timing.py $(STA_TINY) \
	  --part-spef slow:$(STA_CASE_DIR)/tiny/part.spef --mode func:$(STA_CASES)/sta_tiny_fast_clock.sdc \
	  --corner slow --out $(STA_CASE_DIR)/fast_clock)
	$(call sta_case,$(STA_CASES)/sta_tiny_part_far_clock.def,$(PYTHON) $(STA_SCRIPTS)/clock_skew.py $(STA_TINY) \
	  --part-spef slow:$(STA_CASE_DIR)/tiny/part_far_clock.spef --sdc $(STA_CASES)/sta_tiny_func.sdc \
	  --corner slow $(STA_CLOCKS) --insertion-clock clk_bf --pair clk_bf:clk_half --pair clk_bf:clk_qtr \
	  --forwarded 'cnv_clk:clk_qtr:u_cnv_in.*' --forwarded 'beam_clk:clk_half:u_beam_out.*' \
	  --skew-limit $(STA_SKEW_LIMIT) --insertion-limit $(STA_INSERTION_LIMIT) --forwarded-window $(STA_FORWARDED_WINDOW) \
	  --out $(STA_CASE_DIR)/far_clock)
	$(call sta_case,$(STA_CASES)/sta_tiny_no_enable.sdc,$(PYTHON) $(STA_SCRIPTS)/crossing_report.py $(STA_TINY) \
	  --part-spef slow:$(STA_CASE_DIR)/tiny/part.spef --sdc $(STA_CASES)/sta_tiny_no_enable.sdc --corner slow \
	  $(STA_CLOCKS) --out $(STA_CASE_DIR)/no_enable --rst $(STA_CASE_DIR)/no_enable/crossings.rst)
	$(call sta_case,$(STA_CASES)/sta_tiny_no_clk_qtr.sdc,$(PYTHON) $(STA_SCRIPTS)/crossing_report.py $(STA_TINY) \
	  --part-spef slow:$(STA_CASE_DIR)/tiny/part.spef --sdc $(STA_CASES)/sta_tiny_no_clk_qtr.sdc --corner slow \
	  $(STA_CLOCKS) --out $(STA_CASE_DIR)/no_clk_qtr --rst $(STA_CASE_DIR)/no_clk_qtr/crossings.rst)
	$(call sta_case,$(STA_CASES)/sta_hold_over.def,$(PYTHON) $(STA_SCRIPTS)/hold_buffer_share.py \
	  $(foreach lef,$(STA_KIT_LEFS),--lef $(lef)) --level part:$(STA_CASES)/sta_hold_over.def --limit $(STA_HOLD_LIMIT))
	$(call sta_case,$(STA_CASES)/sta_area_l_over.def,$(PYTHON) $(STA_SCRIPTS)/area_util.py \
	  $(foreach lef,$(STA_KIT_LEFS),--lef $(lef)) --top-def $(STA_CASES)/sta_area_l_over.def \
	  --part-floorplan-def $(STA_CASES)/sta_area_part.def --part-def $(STA_CASES)/sta_area_part.def \
	  --core-margin 0 0 --max-area $(MAX_L_AREA) --utilization $(CORE_UTILIZATION))
