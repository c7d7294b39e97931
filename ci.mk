# Continuous integration

CI_OUT = $(BUILD)/signoff

# Run everything that a landing must pass
.PHONY: ci ci-model ci-units ci-outlines ci-checks ci-bench ci-layout ci-early ci-floorplan
CI_LAYOUT_STEPS = ci-flow equiv-slice check-flow-faults ci-early ci-floorplan
CI_STEPS = ci-model ci-units ci-outlines ci-bench $(CI_LAYOUT_STEPS)
ci: ci-model ci-units ci-outlines ci-checks
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Run the bench checks beside the layout steps
# The bench side peaks at about 28 GB and five cores, and the layout steps take eight threads, so both fit the machine.
# Each side stops at its first failing step, and this step fails unless both sides leave an exit status of 0.
ci-checks: sram-view
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/ci_bench.status
	@{ $(MAKE) --no-print-directory ci-bench; echo $$? > $(CI_OUT)/ci_bench.status; } & \
	layout=0; \
	$(MAKE) --no-print-directory ci-layout || layout=$$?; \
	wait; \
	bench=$$(cat $(CI_OUT)/ci_bench.status 2>/dev/null); \
	echo "ci: bench checks exit status $${bench:-missing}, layout steps exit status $$layout"; \
	[ "$$bench" = 0 ] && [ "$$layout" = 0 ]

ci-layout: $(CI_LAYOUT_STEPS)

# Reference model self-tests and their faults
ci-model:
	$(MAKE) model-selftest
	$(MAKE) model-fault

# The specification states every outline of the outline table; then the same check on a copy of the table whose
# built outline is one grid step (0.432 um) wider, which must fail
SPEC_OUTLINES = python3 scripts/check_spec_outlines.py --spec doc/spec.rst
ci-outlines:
	$(SPEC_OUTLINES) --outlines flow/outlines.txt
	@mkdir -p $(CI_OUT)
	awk '$$1 == "$(OUTLINE)" { $$2 = sprintf("%.3f", $$2 + 0.432) } { print }' flow/outlines.txt > $(CI_OUT)/outlines_wider.txt
	@if $(SPEC_OUTLINES) --outlines $(CI_OUT)/outlines_wider.txt > $(CI_OUT)/outlines_wider.log 2>&1; then \
	  cat $(CI_OUT)/outlines_wider.log; echo "ci-outlines: FAIL (a table one grid step off the specification passed)"; exit 1; fi
	@grep 'NOT stated' $(CI_OUT)/outlines_wider.log && echo "ci-outlines: the fault run failed as it must"

# Unit benches of the hash engine and the slice
ci-units:
	$(MAKE) unit-hash
	$(MAKE) unit-slice

# The sign-off command's lock, design, bench, mutants and coverage checks at each level, then on the cluster with
# ECO 1, whose configuration takes the patched copy of the RTL and bench
# Two lanes, so that at most two bench runs go at once: the cluster's in one, the slice's and then the ECO's in the
# other. Each bench run peaked at about 15 GB, and two side by side at 30 GB of the machine's 47 with the layout
# steps beside them; three at once would leave no room. Each run's lines carry its name, and the step fails unless
# every run leaves an exit status of 0.
CI_BENCH_CHECKS = lock,design,bench,mutants,coverage
CI_BENCH_RUNS = cluster slice eco
comma := ,
CI_BENCH_LANES = cluster slice,eco

# $(1) run name: cluster, slice or eco; writes $(CI_OUT)/ci_NAME_bench.status
define ci_bench_run
config=signoff/gce_$$( [ $(1) = eco ] && echo cluster_eco || echo $(1) ).toml; \
vars=$$( [ $(1) = slice ] || echo "-D outline=$(OUTLINE)" ); \
echo "signoff run $$config $$vars --only $(CI_BENCH_CHECKS) --out $(CI_OUT)/ci_$(1)_bench"; \
( signoff run $$config $$vars --only $(CI_BENCH_CHECKS) --out $(CI_OUT)/ci_$(1)_bench 2>&1; \
  echo $$? > $(CI_OUT)/ci_$(1)_bench.status ) | sed -u "s/^/$(1): /"
endef

ci-bench: sram-view
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory eco-source
	@rm -f $(foreach run,$(CI_BENCH_RUNS),$(CI_OUT)/ci_$(run)_bench.status)
	@$(foreach lane,$(CI_BENCH_LANES),( $(foreach run,$(subst $(comma), ,$(lane)),$(call ci_bench_run,$(run)); ) ) & ) \
	wait; \
	status=0; \
	for run in $(CI_BENCH_RUNS); do \
	  result=$$(cat $(CI_OUT)/ci_$${run}_bench.status 2>/dev/null); \
	  echo "ci-bench: $$run exit status $${result:-missing}"; \
	  [ "$$result" = 0 ] || status=1; \
	done; \
	exit $$status

# Early sign-off of each level's constraints and taps on its placed DEF; the cluster reads every corner's slice view
ci-early: $(SLICE_BUILD)/5_placed.odb $(CLUSTER_BUILD)/5_placed.odb views-slice
	signoff run signoff/gce_slice.toml --early $(SLICE_BUILD)/5_placed.def --out $(CI_OUT)/ci_slice_early
	signoff run signoff/gce_cluster.toml -D outline=$(OUTLINE) --early $(CLUSTER_BUILD)/5_placed.def --out $(CI_OUT)/ci_cluster_early

# Floorplan and scan targets of the placed cluster, and the slice's utilization from its floorplan on
# Both outline checks then run on their fault copies: one grid step off the stated outline, and another row's outline.
ci-floorplan: $(CLUSTER_BUILD)/5_placed.odb
	$(MAKE) check-cluster
	$(MAKE) check-cluster-fault
	$(MAKE) utilization CHECK_SLICE_DEF=$(SLICE_BUILD)/5_placed.def CHECK_CLUSTER_DEF=$(CLUSTER_BUILD)/5_placed.def
	$(MAKE) utilization-fault CHECK_CLUSTER_DEF=$(CLUSTER_BUILD)/5_placed.def
