# Tool commands and their options

# Layout
PNR = laypnr -threads $(THREADS) -no_splash -exit
PNR_LOG = -log

# Messages of a constraint that matches nothing
# The timer only warns when a query finds no object or an exception is left with an empty list.
PNR_UNMATCHED = STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-0471|STA-0472|STA-0473

# Static timer of the flat timing check
# Run one Tcl script on one thread.
FLAT_TIMER = laypnr -no_splash -threads 1 -exit

# Synthesis
# Run one level: top, RTL files, SDC and output folder.
define synthesize
	@mkdir -p $(4)
	@echo "synthesis of $(1) started"
	@start=$$(date +%s); \
	SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_THREADS=$(THREADS) \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SYNTH_LIBS="$(SLOW_LIB_FILES) $(MACRO_LIB_FILES)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	gatesyn tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(4)/times.txt
	@grep -E 'FLOW-04[0-6]' $(4)/synth.log || true
	@echo "synthesis of $(1) done"
endef

comma = ,
space = $(subst x, ,x)

# Equivalence of a layout netlist with the RTL
# Run one level: top, RTL files, netlist without scan outputs, synthesis folder (for its stages), work folder and
# clock ports. The scan enable is held at 0 and the scan outputs leave the reference too, since the RTL ties them low
# and the layout stitches them.
define prove_equal
	@rm -rf $(5) && mkdir -p $(5)/in
	@echo "equivalence of $(1) started"
	gatesyn ref --top $(1) $(addprefix --lib ,$(SLOW_LIB_FILES) $(MACRO_LIB_FILES)) --remove-port scan_out --threads $(THREADS) \
	  --findings $(5)/in/findings.txt -o $(5)/in/reference.v $(2) > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
	cp $(3) $(5)/in/netlist.v
	cp -r $(4)/stages $(5)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB_FILES) $(MACRO_LIB_FILES),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['$(6)']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 1800" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(5)/job.yaml
	cd $(5) && eqcheck --config job.yaml
	@echo "equivalence of $(1) done"
endef

# Simulation
# Run a four-state simulation: the top and then the sources follow. Netlists without a time unit get 1 ns, and their
# delays and timing checks are off.
SIM_FOUR_STATE = poppy sim --threads 2 --seed 1 --timescale 1ns/1ps -nospecify --top

# Clock tree options of the layout tool
# Bound the skew and the sink slew at the slow corner, and build the tree from buffers alone.
PNR_CTS_OPTIONS = -max_skew 25 -max_sink_slew 60 -no_inverters

# Clock tree options of the layout tool at the cluster
# Bound the skew and the sink slew at the slow corner, and build the trunk and the register trees from buffers alone.
PNR_CLUSTER_CTS_OPTIONS = -max_skew 25 -max_sink_slew 60 -no_inverters

# Bench runs in the four-state simulator
# Compile and run one run at once: top, cache folder, threads; then the sources and plusargs follow.
SIM_BENCH_RUN = poppy sim --top $(1) --cache $(2) --threads $(3) --build-threads $(3)
# Start a run from a random state of one module: seed, module
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)
