# Bench of the offset change on a patched copy

ECO_SOURCE ?= $(BUILD)/eco/source
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_TB_PATCH ?= eco/tb.patch
ECO_COPIED := rtl tb tests models
ECO_PATH = $(abspath $(ECO_SOURCE))

# Copy and patch the sources again whenever a patch or a copied file changes
$(ECO_SOURCE).sig: $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(sort $(shell find $(ECO_COPIED) -type f)) FORCE
	$(call signature,$(ECO_SOURCE))

# A hunk that needs an offset or fuzz counts as a failure, so the copy is exactly what the patches state. The stamp
# holds the checksums of the patched files, so that a signature built on it changes with them.
$(ECO_SOURCE)/.patched: $(ECO_SOURCE).sig
	@echo "eco-source: copying $(ECO_COPIED) to $(ECO_SOURCE)"
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	@cd $(ECO_SOURCE) && for patch in $(abspath $(ECO_RTL_PATCH) $(ECO_TB_PATCH)); do \
	  echo "eco-source: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -i $$patch > $(ECO_PATH).log 2>&1; \
	  status=$$?; sed 's/^/  /' $(ECO_PATH).log; \
	  if [ $$status -ne 0 ] || grep -q -v '^patching file ' $(ECO_PATH).log; then \
	    echo "eco-source: $$patch does not apply cleanly"; exit 1; \
	  fi; \
	done
	@cd $(ECO_SOURCE) && find $(ECO_COPIED) -type f | LC_ALL=C sort | xargs sha256sum > .patched.new
	@mv $(ECO_SOURCE)/.patched.new $@
	@echo "eco-source: done"

# Runs of the patched bench
ECO_NEW_RUN := test=offset_hidden,seed=13
# The sign-off command takes at most 12 runs, so the new test takes the place of the second random seed.
ECO_BENCH_RUNS ?= $(filter-out test=random$(comma)seed=12,$(BENCH_RUNS)) $(ECO_NEW_RUN)

# Run a target of the bench on the copy: folder of the RTL, target, build folder and the variable that lists the runs
# The bench finds its tests file on the include path and reads its data by paths relative to the working folder, so it runs inside
# the copy. The RTL list is expanded in the shell, since the copy may not exist yet when make reads this file.
eco_bench_make = rtl="$$(printf '%s\n' $(1)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')"; \
	$(MAKE) --no-print-directory -C $(ECO_PATH) -f $(CURDIR)/tools/tools.mk -f tb/bench.mk $(2) \
	  BENCH_BUILD=$(3) BENCH_JOBS=$(BENCH_JOBS) BENCH_RUNS="$($(4))" \
	  BENCH_DEFINES="$(BENCH_DEFINES) +incdir+$(ECO_PATH)/tb" \
	  BENCH_RTL="$(1)/models/fakeram_256x128.sv $$rtl" \
	  BENCH_CELLS="$(addprefix $(ECO_PATH)/,$(BENCH_CELLS))" \
	  BENCH_SOURCES="$(addprefix $(ECO_PATH)/,$(BENCH_SOURCES))" \
	  BENCH_INCLUDES="$(addprefix $(ECO_PATH)/,$(BENCH_INCLUDES))" \
	  BENCH_DATA="$(addprefix $(ECO_PATH)/,$(BENCH_DATA))"

.PHONY: eco-source eco-bench eco-bench-base eco-bench-four-state

eco-source: $(ECO_SOURCE)/.patched

# Every run on the patched RTL in Verilator
eco-bench: eco-source
	@echo "eco-bench: $(words $(ECO_BENCH_RUNS)) runs on the patched copy"
	@begin=$$(date +%s); \
	$(call eco_bench_make,$(ECO_PATH),bench,$(abspath $(BUILD))/eco/bench,ECO_BENCH_RUNS); status=$$?; \
	echo "eco-bench: exit status $$status after $$(( $$(date +%s) - begin )) s"; \
	exit $$status

# The same runs in the four-state simulator
eco-bench-four-state: eco-source
	@echo "eco-bench-four-state: $(words $(ECO_BENCH_RUNS)) runs on the patched copy"
	@begin=$$(date +%s); \
	$(call eco_bench_make,$(ECO_PATH),bench-four-state,$(abspath $(BUILD))/eco/bench,ECO_BENCH_RUNS); \
	status=$$?; echo "eco-bench-four-state: exit status $$status after $$(( $$(date +%s) - begin )) s"; \
	exit $$status

# The new test on the unpatched RTL, which must fail on an offset register that does not read zero
# Every error of the run must be such a read, so that a failure for another reason does not count.
ECO_BASE ?= $(CURDIR)
ECO_BASE_BUILD = $(abspath $(BUILD))/eco/base
ECO_BASE_LOG = $(ECO_BASE_BUILD)/$(ECO_NEW_RUN).log
ECO_HIDDEN_READ = ^ERROR .*: register 0[048c] reads [0-9a-f]{8}(,| in the cycle behind its write of [0-9a-f]{8},) expected 00000000$$

eco-bench-base: eco-source
	@echo "eco-bench-base: $(ECO_NEW_RUN) on the RTL of $(ECO_BASE), which must fail"
	@rm -f $(ECO_BASE_LOG)
	@$(call eco_bench_make,$(abspath $(ECO_BASE)),bench,$(ECO_BASE_BUILD),ECO_NEW_RUN); status=$$?; \
	if [ $$status -eq 0 ]; then echo "eco-bench-base: FAILED, the run passed on the RTL of $(ECO_BASE)"; exit 1; fi; \
	if [ ! -f $(ECO_BASE_LOG) ]; then echo "eco-bench-base: FAILED, the run left no log"; exit 1; fi; \
	errors=$$(grep -c '^ERROR' $(ECO_BASE_LOG)); \
	reads=$$(grep -c -E '$(ECO_HIDDEN_READ)' $(ECO_BASE_LOG)); \
	behind=$$(grep -E '$(ECO_HIDDEN_READ)' $(ECO_BASE_LOG) | grep -c 'behind its write'); \
	grep -E '$(ECO_HIDDEN_READ)' $(ECO_BASE_LOG) | head -n 3 | sed 's/^/  /'; \
	if grep -q '^BENCH FAIL' $(ECO_BASE_LOG) && [ $$reads -gt 0 ] && [ $$reads -eq $$errors ]; then \
	  echo "eco-bench-base: passed, the run failed on $$reads offset reads that were not zero ($$behind behind a write)"; \
	else \
	  echo "eco-bench-base: FAILED, $$errors errors of which $$reads are offset reads, see $(ECO_BASE_LOG)"; exit 1; \
	fi
