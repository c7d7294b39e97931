# Continuous integration

CI_OUT = $(BUILD)/signoff

# Run everything that a landing must pass
.PHONY: ci ci-model ci-units ci-bench ci-early ci-floorplan
# Make stops at the first failing step, so reaching the end means that all eight passed.
CI_STEPS = ci-model ci-units ci-bench ci-flow equiv-slice check-flow-faults ci-early ci-floorplan
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Reference model self-tests and their faults
ci-model:
	$(MAKE) model
	$(MAKE) model-fault

# Unit benches of the hash engine and the slice
ci-units:
	$(MAKE) unit-hash
	$(MAKE) unit-slice

# The sign-off command's lock, design, bench, mutants and coverage checks at each level
# Run the levels one after the other, since each run's simulator builds reach about 15 GB at their peak.
CI_BENCH_CHECKS = lock,design,bench,mutants,coverage

ci-bench: sram-view
	signoff run signoff/gce_cluster.toml --only $(CI_BENCH_CHECKS) --out $(CI_OUT)/ci_cluster_bench
	signoff run signoff/gce_slice.toml --only $(CI_BENCH_CHECKS) --out $(CI_OUT)/ci_slice_bench

# Early sign-off of each level's constraints and taps on its placed DEF; the cluster reads every corner's slice view
ci-early: $(SLICE_BUILD)/5_placed.odb $(CLUSTER_BUILD)/5_placed.odb views-slice
	signoff run signoff/gce_slice.toml --early $(SLICE_BUILD)/5_placed.def --out $(CI_OUT)/ci_slice_early
	signoff run signoff/gce_cluster.toml --early $(CLUSTER_BUILD)/5_placed.def --out $(CI_OUT)/ci_cluster_early

# Floorplan and scan targets of the placed cluster, and the slice's utilization from its floorplan on
ci-floorplan: $(CLUSTER_BUILD)/5_placed.odb
	$(MAKE) check-cluster
	$(MAKE) utilization CHECK_SLICE_DEF=$(SLICE_BUILD)/5_placed.def CHECK_CLUSTER_DEF=$(CLUSTER_BUILD)/5_placed.def
