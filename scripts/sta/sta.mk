# Static timing of the flat design on sign-off's netlists and extraction, and the hold-buffer share
# and the outline of sign-off's layout, after flow/flow.mk. Every session loads one corner.

STA_DIR ?= $(BUILD)/sta
STA_TIMER ?= $(or $(FLAT_TIMER),sta)
STA_THREADS ?= 4
STA_JOBS ?= 1
STA_SCRIPTS := scripts/sta
PYTHON ?= python3
STA_ESTIMATOR ?= $(or $(PNR),openroad)

STA_FUNC_SDC ?= constraints/dbf_top_func.sdc
STA_SHIFT_SDC ?= constraints/dbf_top_shift.sdc

# Sign-off's own netlist, DEF and extraction of each level. A new sign-off run replaces them, and
# the scripts fail while a file is missing. The starting utilization comes from the flow's
# floorplan, which sign-off does not keep.
STA_PART_SIGNOFF ?= $(BUILD)/signoff/$(PART_MASTER)
STA_TOP_SIGNOFF ?= $(BUILD)/signoff/$(TOP_MASTER)
STA_PART_NETLIST ?= $(STA_PART_SIGNOFF)/layout/final.v
STA_TOP_NETLIST ?= $(STA_TOP_SIGNOFF)/layout/final.v
STA_PART_DEF ?= $(STA_PART_SIGNOFF)/layout/final.def
STA_TOP_DEF ?= $(STA_TOP_SIGNOFF)/layout/final.def
STA_PART_FLOORPLAN_DEF ?= $(PART_DIR)/2_1_floorplan.def
sta_spefs = --part-spef $(1):$(STA_PART_SIGNOFF)/parasitics/$(2).spef --top-spef $(1):$(STA_TOP_SIGNOFF)/parasitics/$(2).spef

# kit views of each corner
sta_corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(2).lib $(SRAM_DIR)/lib/$(PART_RAM)_$(3).lib \
  $(SRAM_DIR)/lib/$(TOP_RAM)_$(3).lib
STA_SLOW_LIBS := $(call sta_corner_libs,slow,$(SLOW_CORNER),$(SLOW_CORNER))
STA_FAST_LIBS := $(call sta_corner_libs,fast,$(FAST_CORNER),$(SRAM_FAST_CORNER))
STA_LIBERTY := $(foreach lib,$(STA_SLOW_LIBS),--liberty slow:$(lib)) $(foreach lib,$(STA_FAST_LIBS),--liberty fast:$(lib))
STA_LEFS := $(TECH_LEF) $(SC_LEF) $(SRAM_DIR)/lef/$(PART_RAM).lef $(SRAM_DIR)/lef/$(TOP_RAM).lef
STA_PART_LEF ?= $(PART_VIEWS)/$(PART_MASTER).lef

STA_DESIGN = --top $(TOP_MASTER) --part-master $(PART_MASTER) \
  --top-netlist $(STA_TOP_NETLIST) --part-netlist $(STA_PART_NETLIST) $(STA_LIBERTY) \
  $(call sta_spefs,slow,$(SLOW_CORNER)) $(call sta_spefs,fast,$(FAST_CORNER)) \
  --threads $(STA_THREADS) --jobs $(STA_JOBS) --timer $(STA_TIMER)
STA_PARASITICS := sign-off's extraction of each corner

# targets of the specification, and the slack that flat timing needs in setup and hold
STA_FLAT_MARGIN ?= 0.0 0.0
STA_SKEW_LIMIT ?= 0.6
STA_INSERTION_LIMIT ?= 5.1
STA_HOLD_LIMIT ?= 2.0
STA_CLOCKS := --clock clk_bf --clock clk_half --clock clk_qtr

# the link framer and the converter block at the forwarded clocks
STA_FRAMER := beam_clk:beam_data*,beam_index*,beam_valid
STA_FRAMER_WINDOW ?= 6.7 0.0
STA_CONVERTER := cnv_clk:cnv_data*,cnv_valid
STA_CONVERTER_WINDOW ?= 1.5 10.5

.PHONY: sta sta-160 sta-parasitics sta-flat sta-skew sta-windows sta-crossings sta-hold sta-area sta-cases
.PHONY: sta-classes sta-ram-skew sta-fmax

sta: sta-flat sta-skew sta-windows sta-crossings sta-ram-skew sta-classes sta-fmax sta-hold sta-area

# The 160 MHz grade on the same layout: flat timing, skew and insertion, port windows, crossings,
# the clock skew at the delay RAMs and the path classes, with that grade's constraints. Hold-buffer
# share and area belong to the layout and are made once.
STA_160_DIR ?= $(BUILD)/sta_160
STA_160_CROSSING_RECORD ?= $(STA_160_DIR)/crossings.rst
sta-160:
	$(MAKE) -k sta-flat sta-skew sta-windows sta-crossings sta-ram-skew sta-classes STA_DIR=$(STA_160_DIR) \
	  STA_FUNC_SDC=constraints/dbf_top_func_160.sdc STA_PART_FUNC_SDC=constraints/dbf_part_func_160.sdc \
	  STA_CROSSING_RECORD=$(STA_160_CROSSING_RECORD)

sta-flat:
	$(PYTHON) $(STA_SCRIPTS)/flat_timing.py $(STA_DESIGN) --out $(STA_DIR)/flat \
	  --mode func:$(STA_FUNC_SDC) --mode shift:$(STA_SHIFT_SDC) --corner slow --corner fast \
	  --margin $(STA_FLAT_MARGIN)

sta-skew:
	$(PYTHON) $(STA_SCRIPTS)/clock_skew.py $(STA_DESIGN) --out $(STA_DIR)/skew --sdc $(STA_FUNC_SDC) \
	  --corner slow --corner fast $(STA_CLOCKS) --clock pclk \
	  --insertion-clock clk_bf --insertion-clock clk_half --insertion-clock clk_qtr \
	  --pair clk_bf:clk_half --pair clk_bf:clk_qtr \
	  --skew-limit $(STA_SKEW_LIMIT) --insertion-limit $(STA_INSERTION_LIMIT)

sta-windows:
	$(PYTHON) $(STA_SCRIPTS)/port_windows.py $(STA_DESIGN) --out $(STA_DIR)/windows --sdc $(STA_FUNC_SDC) \
	  --corner slow --corner fast --output '$(STA_FRAMER)' --output-window $(STA_FRAMER_WINDOW) \
	  --input '$(STA_CONVERTER)' --input-window $(STA_CONVERTER_WINDOW)

# the record can be written under runs/ with STA_CROSSING_RECORD
STA_CROSSING_RECORD ?= $(STA_DIR)/crossings.rst
sta-crossings:
	$(PYTHON) $(STA_SCRIPTS)/crossing_report.py $(STA_DESIGN) --out $(STA_DIR)/crossings --sdc $(STA_FUNC_SDC) \
	  --corner slow --corner fast $(STA_CLOCKS) --parasitics "$(STA_PARASITICS)" --rst $(STA_CROSSING_RECORD)

# clk_qtr at the registers that reach each delay RAM's read address against B_CLK, and B_CLK's
# lead over its B_DOUT registers, against the cap of 0.6 ns for skew and lead together
sta-ram-skew:
	$(PYTHON) $(STA_SCRIPTS)/ram_skew.py $(STA_DESIGN) --out $(STA_DIR)/ram_skew --sdc $(STA_FUNC_SDC) \
	  --corner slow --corner fast --ram $(PART_RAM) --cap 0.6

# Setup at the slow corner and hold at the fast one by path class, for the partition alone with its
# own constraints and for both levels flat; a report, which fails only when it cannot be made.
STA_PART_FUNC_SDC ?= constraints/dbf_part_func.sdc
STA_PART_SHIFT_SDC ?= constraints/dbf_part_shift.sdc
sta_part_alone = --part-master $(PART_MASTER) --part-netlist $(STA_PART_NETLIST) $(STA_LIBERTY) \
  --part-spef slow:$(STA_PART_SIGNOFF)/parasitics/$(SLOW_CORNER).spef \
  --part-spef fast:$(STA_PART_SIGNOFF)/parasitics/$(FAST_CORNER).spef \
  --threads $(STA_THREADS) --timer $(STA_TIMER)
sta-classes:
	$(PYTHON) $(STA_SCRIPTS)/path_classes.py --alone $(sta_part_alone) --out $(STA_DIR)/classes_part \
	  --mode func:$(STA_PART_FUNC_SDC) --mode shift:$(STA_PART_SHIFT_SDC) --slack-max 1.0 --jobs 2 \
	  --rst $(STA_DIR)/classes_part.rst
	$(PYTHON) $(STA_SCRIPTS)/path_classes.py $(STA_DESIGN) --out $(STA_DIR)/classes_flat \
	  --mode func:$(STA_FUNC_SDC) --mode shift:$(STA_SHIFT_SDC) --slack-max 1.0 --jobs 2 \
	  --rst $(STA_DIR)/classes_flat.rst

# the highest clk_bf frequency at which the routed layout closes setup at the slow corner, for the
# partition alone and for both levels flat; the same layout serves both grades, so once
sta-fmax:
	$(PYTHON) $(STA_SCRIPTS)/fmax.py --alone $(sta_part_alone) --out $(STA_DIR)/fmax_part --low 5.5 --high 6.666
	$(PYTHON) $(STA_SCRIPTS)/fmax.py $(STA_DESIGN) --out $(STA_DIR)/fmax_flat --low 5.5 --high 6.666

sta-hold:
	$(PYTHON) $(STA_SCRIPTS)/hold_buffer_share.py $(foreach lef,$(STA_LEFS) $(STA_PART_LEF),--lef $(lef)) \
	  --level part:$(STA_PART_DEF) --level top:$(STA_TOP_DEF) \
	  --part-master $(PART_MASTER) --limit $(STA_HOLD_LIMIT)

sta-area:
	$(PYTHON) $(STA_SCRIPTS)/area_util.py $(foreach lef,$(STA_LEFS),--lef $(lef)) \
	  --top-def $(STA_TOP_DEF) --part-floorplan-def $(STA_PART_FLOORPLAN_DEF) --part-def $(STA_PART_DEF) \
	  --part-master $(PART_MASTER) --core-margin $(PART_CORE_MARGIN_X) $(PART_CORE_MARGIN_Y) \
	  --max-area $(MAX_L_AREA) --utilization $(CORE_UTILIZATION) --outline $(PART_WIDTH) $(PART_HEIGHT)

# The cases time a small top with parasitics estimated from its placement, because it has no
# extraction of its own.
STA_CASES := tests/cases
STA_CASE_DIR := $(STA_DIR)/cases
STA_KIT_LEFS := $(TECH_LEF) $(SC_LEF)
STA_TINY_SPEFS := $(STA_CASE_DIR)/tiny/top.spef $(STA_CASE_DIR)/tiny/part.spef $(STA_CASE_DIR)/tiny/part_far_clock.spef
STA_TINY := --top tiny_top --part-master tiny_part --top-netlist $(STA_CASES)/sta_tiny_top.v \
  --part-netlist $(STA_CASES)/sta_tiny_part.v $(foreach lib,$(STA_SLOW_LIBS),--liberty slow:$(lib)) \
  --top-spef slow:$(STA_CASE_DIR)/tiny/top.spef --threads 1 --timer $(STA_TIMER)
STA_TINY_PART := --part-spef slow:$(STA_CASE_DIR)/tiny/part.spef
STA_TINY_FUNC := $(STA_CASES)/sta_tiny_func.sdc

sta-parasitics: $(STA_TINY_SPEFS)

# $(call sta_estimate,DEF,LEF files,Liberty files,SDC): one estimate of a level's wires, in a
# session of the router's interface
define sta_estimate
	@mkdir -p $(dir $@)
	STA_THREADS=1 STA_LEAF_FANOUT=32 STA_LEF="$(2)" STA_LIBERTY="$(3)" STA_DEF=$(1) STA_SDC=$(4) \
	  STA_RC=$(PLATFORM_DIR)/setRC.tcl STA_SPEF=$@ \
	  $(STA_ESTIMATOR) -no_init -exit $(STA_SCRIPTS)/estimate_parasitics.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; rm -f $@; exit 1; }
endef

$(STA_CASE_DIR)/tiny/top.spef: $(STA_CASES)/sta_tiny_top.def $(STA_CASES)/sta_tiny_part.lef $(STA_TINY_FUNC)
	$(call sta_estimate,$<,$(STA_KIT_LEFS) $(STA_CASES)/sta_tiny_part.lef,$(STA_SLOW_LIBS),$(STA_TINY_FUNC))
$(STA_CASE_DIR)/tiny/part.spef: $(STA_CASES)/sta_tiny_part.def $(STA_CASES)/sta_tiny_part.sdc
	$(call sta_estimate,$<,$(STA_KIT_LEFS),$(STA_SLOW_LIBS),$(STA_CASES)/sta_tiny_part.sdc)
$(STA_CASE_DIR)/tiny/part_far_clock.spef: $(STA_CASES)/sta_tiny_part_far_clock.def $(STA_CASES)/sta_tiny_part.sdc
	$(call sta_estimate,$<,$(STA_KIT_LEFS),$(STA_SLOW_LIBS),$(STA_CASES)/sta_tiny_part.sdc)

# $(call sta_fails,name,check,command): the command must fail, and on that check. A case file
# names its check on a 'breaks:' line, and a limit set out of reach is named here.
define sta_fails
	@log=$(STA_CASE_DIR)/$(1).log; mkdir -p $(STA_CASE_DIR); \
	if $(3) > $$log 2>&1; then echo "$(1): passed, but it breaks $(2)"; exit 1; fi; \
	grep -q "^FAIL .*$(2)" $$log || { echo "$(1): $(2) not reported"; cat $$log; exit 1; }; \
	echo "$(1): fails $(2) as it should"
endef
sta_case = $(call sta_fails,$(notdir $(1)),$(shell sed -n 's@^\(#\|//\) breaks: @@p' $(1)),$(2))

STA_TINY_WINDOWS := --output 'beam_clk:q_out' --input 'cnv_clk:d_in'

sta-cases: $(STA_TINY_SPEFS)
	$(call sta_fails,fmax_no_close,does not close,$(PYTHON) $(STA_SCRIPTS)/fmax.py --alone --part-master tiny_part \
	  --part-netlist $(STA_CASES)/sta_tiny_part.v $(foreach lib,$(STA_SLOW_LIBS),--liberty slow:$(lib)) \
	  $(STA_TINY_PART) --template dbf_part --low 0.1 --high 0.2 --timer $(STA_TIMER) --out $(STA_CASE_DIR)/fmax_no_close)
	$(call sta_fails,ram_skew_no_ram,no $(PART_RAM),$(PYTHON) $(STA_SCRIPTS)/ram_skew.py $(STA_TINY) $(STA_TINY_PART) \
	  --sdc $(STA_TINY_FUNC) --corner slow --ram $(PART_RAM) --out $(STA_CASE_DIR)/ram_skew_no_ram)
	$(call sta_fails,classes_no_parasitics,cannot read partition parasitics,$(PYTHON) $(STA_SCRIPTS)/path_classes.py \
	  --alone --part-master tiny_part --part-netlist $(STA_CASES)/sta_tiny_part.v \
	  $(foreach lib,$(STA_SLOW_LIBS),--liberty slow:$(lib)) --part-spef slow:$(STA_CASE_DIR)/tiny/missing.spef \
	  --mode func:$(STA_CASES)/sta_tiny_part.sdc --setup-corner slow --hold-corner slow --timer $(STA_TIMER) \
	  --out $(STA_CASE_DIR)/classes_no_parasitics)
	$(call sta_case,$(STA_CASES)/sta_tiny_fast_clock.sdc,$(PYTHON) $(STA_SCRIPTS)/flat_timing.py $(STA_TINY) \
	  $(STA_TINY_PART) --mode func:$(STA_CASES)/sta_tiny_fast_clock.sdc --corner slow --out $(STA_CASE_DIR)/fast_clock)
	$(call sta_fails,flat_hold_margin,func_slow hold,$(PYTHON) $(STA_SCRIPTS)/flat_timing.py $(STA_TINY) \
	  $(STA_TINY_PART) --mode func:$(STA_TINY_FUNC) --corner slow --margin 0 5 --out $(STA_CASE_DIR)/hold_margin)
	$(call sta_case,$(STA_CASES)/sta_tiny_part_far_clock.def,$(PYTHON) $(STA_SCRIPTS)/clock_skew.py $(STA_TINY) \
	  --part-spef slow:$(STA_CASE_DIR)/tiny/part_far_clock.spef --sdc $(STA_TINY_FUNC) \
	  --corner slow $(STA_CLOCKS) --insertion-clock clk_bf --pair clk_bf:clk_half --pair clk_bf:clk_qtr \
	  --skew-limit $(STA_SKEW_LIMIT) --insertion-limit $(STA_INSERTION_LIMIT) --out $(STA_CASE_DIR)/far_clock)
	$(call sta_fails,skew_insertion_limit,slow clk_bf insertion,$(PYTHON) $(STA_SCRIPTS)/clock_skew.py $(STA_TINY) \
	  $(STA_TINY_PART) --sdc $(STA_TINY_FUNC) --corner slow $(STA_CLOCKS) --insertion-clock clk_bf \
	  --skew-limit $(STA_SKEW_LIMIT) --insertion-limit 0.1 --out $(STA_CASE_DIR)/insertion_limit)
	$(call sta_fails,windows_framer_setup,slow beam_clk setup,$(PYTHON) $(STA_SCRIPTS)/port_windows.py $(STA_TINY) \
	  $(STA_TINY_PART) --sdc $(STA_TINY_FUNC) --corner slow $(STA_TINY_WINDOWS) --output-window 20 -20 \
	  --input-window 40 -40 --out $(STA_CASE_DIR)/framer_setup)
	$(call sta_fails,windows_framer_hold,slow beam_clk hold,$(PYTHON) $(STA_SCRIPTS)/port_windows.py $(STA_TINY) \
	  $(STA_TINY_PART) --sdc $(STA_TINY_FUNC) --corner slow $(STA_TINY_WINDOWS) --output-window -20 20 \
	  --input-window 40 -40 --out $(STA_CASE_DIR)/framer_hold)
	$(call sta_fails,windows_converter_earliest,slow cnv_clk earliest,$(PYTHON) $(STA_SCRIPTS)/port_windows.py \
	  $(STA_TINY) $(STA_TINY_PART) --sdc $(STA_TINY_FUNC) --corner slow $(STA_TINY_WINDOWS) --output-window -20 -20 \
	  --input-window -40 -40 --out $(STA_CASE_DIR)/converter_earliest)
	$(call sta_fails,windows_converter_latest,slow cnv_clk latest,$(PYTHON) $(STA_SCRIPTS)/port_windows.py \
	  $(STA_TINY) $(STA_TINY_PART) --sdc $(STA_TINY_FUNC) --corner slow $(STA_TINY_WINDOWS) --output-window -20 -20 \
	  --input-window 40 40 --out $(STA_CASE_DIR)/converter_latest)
	$(call sta_fails,windows_no_port,no port matches,$(PYTHON) $(STA_SCRIPTS)/port_windows.py $(STA_TINY) \
	  $(STA_TINY_PART) --sdc $(STA_TINY_FUNC) --corner slow --output 'beam_clk:beam_data*' --output-window -20 -20 \
	  --out $(STA_CASE_DIR)/no_port)
	$(call sta_case,$(STA_CASES)/sta_tiny_no_enable.sdc,$(PYTHON) $(STA_SCRIPTS)/crossing_report.py $(STA_TINY) \
	  $(STA_TINY_PART) --sdc $(STA_CASES)/sta_tiny_no_enable.sdc --corner slow \
	  $(STA_CLOCKS) --out $(STA_CASE_DIR)/no_enable --rst $(STA_CASE_DIR)/no_enable/crossings.rst)
	$(call sta_case,$(STA_CASES)/sta_tiny_no_clk_qtr.sdc,$(PYTHON) $(STA_SCRIPTS)/crossing_report.py $(STA_TINY) \
	  $(STA_TINY_PART) --sdc $(STA_CASES)/sta_tiny_no_clk_qtr.sdc --corner slow \
	  $(STA_CLOCKS) --out $(STA_CASE_DIR)/no_clk_qtr --rst $(STA_CASE_DIR)/no_clk_qtr/crossings.rst)
	$(call sta_fails,crossings_fast_clock,register paths,$(PYTHON) $(STA_SCRIPTS)/crossing_report.py $(STA_TINY) \
	  $(STA_TINY_PART) --sdc $(STA_CASES)/sta_tiny_fast_clock.sdc --corner slow \
	  $(STA_CLOCKS) --out $(STA_CASE_DIR)/crossings_fast_clock --rst $(STA_CASE_DIR)/crossings_fast_clock/crossings.rst)
	$(call sta_fails,crossings_max_paths,paths or more,$(PYTHON) $(STA_SCRIPTS)/crossing_report.py $(STA_TINY) \
	  $(STA_TINY_PART) --sdc $(STA_TINY_FUNC) --corner slow $(STA_CLOCKS) --max-paths 2 \
	  --out $(STA_CASE_DIR)/crossings_max_paths --rst $(STA_CASE_DIR)/crossings_max_paths/crossings.rst)
	$(call sta_case,$(STA_CASES)/sta_hold_over.def,$(PYTHON) $(STA_SCRIPTS)/hold_buffer_share.py \
	  $(foreach lef,$(STA_KIT_LEFS),--lef $(lef)) --level part:$(STA_CASES)/sta_hold_over.def --limit $(STA_HOLD_LIMIT))
	$(call sta_case,$(STA_CASES)/sta_area_l_over.def,$(PYTHON) $(STA_SCRIPTS)/area_util.py \
	  $(foreach lef,$(STA_KIT_LEFS),--lef $(lef)) --top-def $(STA_CASES)/sta_area_l_over.def \
	  --part-floorplan-def $(STA_CASES)/sta_area_part.def --part-def $(STA_CASES)/sta_area_part.def \
	  --core-margin 0 0 --max-area $(MAX_L_AREA) --utilization $(CORE_UTILIZATION) --outline 48.0 37.8)
