ECO_TOP_DEF ?= build/eco/top/eco.def
ECO_USED_SPARES ?= eco/used_spares.tsv
ECO_RTL ?= build/eco/tree/rtl
ECO_FLOORPLAN_LOG ?= build/eco/floorplan_case.log

floorplan_eco = $(PYTHON) scripts/check_floorplan.py --level top --config flow/config.mk \
  --part-lef $(PART_VIEWS)/$(PART_MASTER).lef --routed $(ECO_TOP_DEF) --used-spares $(ECO_USED_SPARES) --rtl $(ECO_RTL)

.PHONY: check-floorplan-eco check-floorplan-eco-cases

# the change's routed top: used spares as listed, every other spare as in release 1.2, and the
# revision of the patched RTL
check-floorplan-eco: $(ECO_TOP_DEF) $(ECO_USED_SPARES)
	$(floorplan_eco)

# Each case breaks one rule of the change's layout and must be reported with its reason. The
# unedited layout has to pass first, or a case could fail on a fault that it did not make.
check-floorplan-eco-cases: check-floorplan-eco
	@mkdir -p $(dir $(ECO_FLOORPLAN_LOG))
	@for case in tests/cases/eco/floorplan_eco_*.edit; do \
	  rule=$$(sed -n 's/^# breaks: //p' $$case); \
	  reason=$$(sed -n 's/^# reports: //p' $$case); \
	  if $(floorplan_eco) --edit $$case > $(ECO_FLOORPLAN_LOG) 2>&1; then \
	    echo "$$case: passed, but it breaks $$rule"; exit 1; fi; \
	  grep "^FAIL $$rule" $(ECO_FLOORPLAN_LOG) | grep -qF -- "$$reason" || \
	    { echo "$$case: $$rule ($$reason) not reported"; cat $(ECO_FLOORPLAN_LOG); exit 1; }; \
	  echo "$$case: fails $$rule ($$reason) as it should"; \
	done
