# Power of each level by category, unit and register group, from the inputs of sign-off's own
# power run. The top counts every partition at the partition's result, so the partition runs first.

POWER_DIR ?= $(BUILD)/power
POWER_TIMER ?= sta
POWER_THREADS ?= 4
PYTHON ?= python3
POWER_PART_SIGNOFF ?= $(BUILD)/signoff/dbf_part
POWER_TOP_SIGNOFF ?= $(BUILD)/signoff/dbf_top
POWER_PART_OUT ?= $(POWER_DIR)/$(notdir $(POWER_PART_SIGNOFF))
POWER_TOP_OUT ?= $(POWER_DIR)/$(notdir $(POWER_TOP_SIGNOFF))
POWER_FORWARDED_CLOCKS ?= beam_clk cnv_clk
POWER_PART_GROUPS ?= 'u_part_ctrl\.(shadow_|g_shadow_)' 'u_ram\.read_(data|done)'
POWER_TOP_GROUPS ?= '^u_regs\.'
POWER := $(PYTHON) scripts/power/breakdown.py --timer $(POWER_TIMER) --threads $(POWER_THREADS)

.PHONY: power-breakdown power-breakdown-part power-breakdown-top power-breakdown-cases

power-breakdown: power-breakdown-part power-breakdown-top

power-breakdown-part:
	$(POWER) $(POWER_PART_SIGNOFF) --out $(POWER_PART_OUT) $(foreach group,$(POWER_PART_GROUPS),--group $(group))

power-breakdown-top: power-breakdown-part
	$(POWER) $(POWER_TOP_SIGNOFF) --part $(POWER_PART_OUT)/breakdown.json --out $(POWER_TOP_OUT) \
	  $(foreach port,$(POWER_FORWARDED_CLOCKS),--clock-port $(port)) $(foreach group,$(POWER_TOP_GROUPS),--group $(group))

# Each case runs on a tree of links to the partition's sign-off folder, with one file removed,
# emptied or replaced as its lines say, and must fail with the message on its 'breaks:' line.
POWER_CASES := $(wildcard tests/cases/power/*.case)
POWER_CASE_DIR := $(POWER_DIR)/cases

power-breakdown-cases:
	@test -n "$(POWER_CASES)" || { echo "no cases in tests/cases/power"; exit 1; }
	@test -d $(POWER_PART_SIGNOFF) || { echo "no sign-off folder $(POWER_PART_SIGNOFF)"; exit 1; }
	@failed=0; for case in $(POWER_CASES); do \
	  name=$$(basename $$case .case); folder=$(POWER_CASE_DIR)/$$name/signoff; log=$(POWER_CASE_DIR)/$$name.log; \
	  expected=$$(sed -n 's/^# breaks: //p' $$case); \
	  rm -rf $(POWER_CASE_DIR)/$$name; mkdir -p $(POWER_CASE_DIR)/$$name; \
	  cp -rs $(abspath $(POWER_PART_SIGNOFF)) $$folder || exit 1; \
	  grep -v '^#' $$case | while read action path source; do \
	    case $$action in \
	      remove) rm -f $$folder/$$path ;; \
	      empty) rm -f $$folder/$$path && : > $$folder/$$path ;; \
	      replace) rm -f $$folder/$$path && cp $$source $$folder/$$path ;; \
	      *) echo "$$case: unknown action '$$action'"; exit 1 ;; \
	    esac || exit 1; \
	  done || exit 1; \
	  if $(POWER) $$folder --out $(POWER_CASE_DIR)/$$name/out > $$log 2>&1; then \
	    echo "$$name: passed, but it breaks '$$expected'"; failed=1; \
	  elif [ -z "$$expected" ] || ! grep -q "^FAIL .*$$expected" $$log; then \
	    echo "$$name: '$$expected' not reported"; tail -3 $$log; failed=1; \
	  else \
	    echo "$$name: fails as it should: $$(grep '^FAIL' $$log)"; \
	  fi; \
	done; exit $$failed
