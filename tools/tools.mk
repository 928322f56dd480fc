SYNTH_THREADS ?= 8
EQ_THREADS ?= 4
EQ_BUDGET ?= 3600

# synthesis
# $(call synthesize,top,folder,sdc,sources,macros,black boxes,resets)
synthesize = mkdir -p $(2) && \
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_FILES="$(4)" SYNTH_MACROS="$(5)" \
	SYNTH_BLACKBOXES="$(6)" SYNTH_RESETS="$(7)" SYNTH_THREADS=$(SYNTH_THREADS) \
	gatesyn --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 || \
	{ grep -E '^(ERROR|Warning)' $(2)/synth.log | tail -20; exit 1; }

# placement and routing
PNR := laypnr

# flat timing of both levels, in the router's timer
FLAT_TIMER := laypnr

# four-state simulation of the bench runs
FOUR_STATE_BENCH := tools/sim_bench.sh

# two-state simulation of the bench runs
TWO_STATE_BENCH := tools/sim_bench_two_state.sh

# scan shift simulation, which scripts/scan_shift.py reads from the environment
export SCAN_SIM := tools/scan_sim.sh

# equivalence
# $(call equivalence,folder,top,sources,black boxes,libraries,netlist,stages,clocks,constants,removed outputs)
equivalence = mkdir -p $(1) && \
	EQ_DIR=$$(realpath $(1)) EQ_TOP=$(2) EQ_FILES="$(3)" EQ_BLACKBOXES="$(4)" EQ_LIBS="$(5)" \
	EQ_NETLIST=$(6) EQ_STAGES=$(7) EQ_CLOCKS="$(8)" EQ_CONSTANTS="$(9)" EQ_REMOVE="$(10)" \
	EQ_THREADS=$(EQ_THREADS) EQ_BUDGET=$(EQ_BUDGET) \
	tools/eqcheck/run.sh > $(1).log 2>&1; \
	status=$$?; grep 'Verdict' $(1).log | tail -1; exit $$status
