# Cluster bench runs in Verilator and in the four-state simulator

VERILATOR ?= verilator
BENCH_BUILD ?= build/bench
BENCH_JOBS ?= 8
BENCH_PERIOD_NS ?= 0.941

BENCH_TOP := gce_cluster_tb
BENCH_CELLS := tb/unit/cells/ICGx1_ASAP7_75t_L.sv
BENCH_RTL = models/fakeram_256x128.sv $(sort $(wildcard rtl/*.sv))
BENCH_SOURCES = tb/gce_tb_pkg.sv tb/gce_cluster_tb.sv
BENCH_INCLUDES := tb/gce_cluster_tb_tests.svh
BENCH_DATA := tests/cases/hash_engine.vec tests/cases/garble_and.vec tests/cases/reuse.memh

# The SRAM model counts its accesses for the bench's bank check
BENCH_DEFINES := +define+GCE_BANK_COUNT

# One entry a run: plusargs without the plus, joined by commas
BENCH_RUNS := \
  test=random,seed=1 \
  test=exchange,seed=2 \
  test=reuse,seed=3 \
  test=same_bank,seed=4 \
  test=write_buffer,seed=5 \
  test=core_reset,seed=6,verilator+rand+reset+2 \
  test=fab_reset,seed=7 \
  test=both_resets,seed=8,verilator+rand+reset+2 \
  test=registers,seed=9 \
  test=latency,seed=10 \
  test=workload,seed=11 \
  test=random,seed=12

# Shell helpers: plusargs of a run, its random start in the simulator, and the verdict on its log
BENCH_PLUSARGS = plusargs="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"
BENCH_START = start=""; case $$run in *rand+reset*) start="$(call SIM_RANDOM_START,$$(echo $$run | sed 's/.*seed=\([0-9]*\).*/\1/'),gce_cluster)";; esac
BENCH_JUDGE = if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e 'ProcAssertFail' $$log; then \
	  echo "bench: $$run passed"; else echo "bench: $$run FAILED, see $$log"; status=1; fi

.PHONY: bench bench-four-state bench-cases

$(BENCH_BUILD)/verilator/V$(BENCH_TOP): $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_INCLUDES)
	mkdir -p $(BENCH_BUILD)/verilator
	$(VERILATOR) --binary --timing --assert -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_BUILD)/verilator $(BENCH_DEFINES) \
	  $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SOURCES)

# Every run in Verilator
bench: $(BENCH_BUILD)/verilator/V$(BENCH_TOP) $(BENCH_DATA)
	@status=0; begin=$$(date +%s%N); \
	for run in $(BENCH_RUNS); do \
	  $(BENCH_PLUSARGS); log=$(BENCH_BUILD)/$$run.log; \
	  echo "bench: running $$run"; \
	  $(BENCH_BUILD)/verilator/V$(BENCH_TOP) $$plusargs > $$log 2>&1; \
	  $(BENCH_JUDGE); \
	done; \
	echo "bench: all runs took $$(( ($$(date +%s%N) - begin) / 1000000 )) ms"; \
	exit $$status

# The same runs in the four-state simulator, which compiles and runs at once
bench-four-state: $(BENCH_DATA)
	mkdir -p $(BENCH_BUILD)/four-state
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  $(BENCH_PLUSARGS); $(BENCH_START); log=$(BENCH_BUILD)/four-state-$$run.log; \
	  echo "bench-four-state: running $$run"; \
	  $(call SIM_BENCH_RUN,$(BENCH_TOP),$(BENCH_BUILD)/four-state,$(BENCH_JOBS)) $(BENCH_DEFINES) $(BENCH_CELLS) $(BENCH_RTL) \
	    $(BENCH_SOURCES) $$start $$plusargs > $$log 2>&1; \
	  $(BENCH_JUDGE); \
	done; \
	exit $$status

# Regenerate the gate lists and their expected results
bench-cases:
	python3 tb/gen_cases.py
