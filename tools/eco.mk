# synthesis of a metal-only patch, mapped onto the spare groups' gate types alone
# $(call synthesize_spares,top,folder,sdc,sources,macros,black boxes,resets,cells)
synthesize_spares = mkdir -p $(2) && \
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_FILES="$(4)" SYNTH_MACROS="$(5)" \
	SYNTH_BLACKBOXES="$(6)" SYNTH_RESETS="$(7)" SYNTH_CELLS="$(8)" SYNTH_THREADS=$(SYNTH_THREADS) \
	gatesyn --run-record $(2)/run.json tools/eco_synth.tcl > $(2)/synth.log 2>&1 || \
	{ grep -E '^(ERROR|Warning)' $(2)/synth.log | tail -20; exit 1; }
