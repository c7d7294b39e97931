# Full sign-off of every level

SIGNOFF_LOG = $(BUILD)/signoff_make
# Options of the sign-off command's runs; the release sets --release
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-slice signoff-cluster signoff-eco own-checks release

# Rebuild both levels to GDS and the ECO on the cluster, run the sign-off command on each, then the project's own checks
# Each part runs even when an earlier one fails, so that one run shows every miss; the target fails at the end.
signoff:
	@mkdir -p $(SIGNOFF_LOG)
	@status=0; \
	for part in signoff-slice signoff-cluster signoff-eco own-checks; do \
	  echo "signoff: $$part started"; \
	  if $(MAKE) $$part > $(SIGNOFF_LOG)/$$part.log 2>&1; then echo "signoff: $$part passed"; \
	  else echo "signoff: $$part FAILED, see $(SIGNOFF_LOG)/$$part.log"; status=1; fi; \
	  grep -E '^SIGNOFF ' $(SIGNOFF_LOG)/$$part.log || true; \
	done; \
	exit $$status

# The slice to GDS and views, then every check of the sign-off command
signoff-slice: final-slice gds-slice views-slice sram-view
	signoff run signoff/gce_slice.toml $(SIGNOFF_FLAGS)

# The cluster on the slice's views to GDS, then every check, which also reads the slice's run
signoff-cluster: final-cluster gds-cluster views-cluster sram-view
	signoff run signoff/gce_cluster.toml -D outline=$(OUTLINE) $(SIGNOFF_FLAGS)

# The cluster with ECO 1 on the base's routed layout, then every check of its own configuration
signoff-eco: final-cluster eco-source synth-eco final-eco gds-eco sram-view
	signoff run signoff/gce_cluster_eco.toml -D outline=$(OUTLINE) $(SIGNOFF_FLAGS)

# The project's own layout, timing and simulation checks, on the base and on the ECO's layout
own-checks: layout-checks sim-checks eco-checks

# Release: what make signoff runs, with the sign-off command's release bars (nothing may be open),
# then the hand-off with its read-back and its fault runs, all on the same build.
# The layouts are built first, in one make; the slice's run follows, since the cluster's levels check reads it; then
# the cluster's and the ECO's runs go side by side on RELEASE_JOBS cores each (the slice's alone on
# RELEASE_SLICE_JOBS), calling the command alone so that no two makes check one stage at once; then the own checks and
# the hand-off. Each part runs even when an earlier one fails, and the target fails at the end if any part did.
RELEASE_LOG = $(BUILD)/release_make
RELEASE_JOBS ?= 6
RELEASE_SLICE_JOBS ?= 12
RELEASE_FLAGS = --release -j $(RELEASE_JOBS)
RELEASE_LAYOUTS = final-slice gds-slice views-slice final-cluster gds-cluster views-cluster eco-source synth-eco \
  final-eco gds-eco sram-view
.PHONY: release-layouts release-slice release-cluster release-eco
release-layouts: $(RELEASE_LAYOUTS)
release-slice:
	signoff run signoff/gce_slice.toml --release -j $(RELEASE_SLICE_JOBS)
release-cluster:
	signoff run signoff/gce_cluster.toml -D outline=$(OUTLINE) $(RELEASE_FLAGS)
release-eco:
	signoff run signoff/gce_cluster_eco.toml -D outline=$(OUTLINE) $(RELEASE_FLAGS)

# $(1) part, run by make with its output in the release log; sets status on a failure
define release_part
echo "release: $(1) started"; \
if $(MAKE) --no-print-directory $(1) SIGNOFF_FLAGS="$(RELEASE_FLAGS)" > $(RELEASE_LOG)/$(1).log 2>&1; \
then echo "release: $(1) passed"; else echo "release: $(1) FAILED, see $(RELEASE_LOG)/$(1).log"; echo 1 > $(RELEASE_LOG)/$(1).failed; fi; \
grep -E '^SIGNOFF |^readback: PASS|^readback: FAIL|^handoff-faults:|^handoff fault .*(did not|not by)' \
  $(RELEASE_LOG)/$(1).log || true
endef

release:
	@rm -rf $(RELEASE_LOG) && mkdir -p $(RELEASE_LOG)
	@echo "release: $$(git rev-parse --short HEAD), $(THREADS) threads, $(RELEASE_JOBS) cores a sign-off run, flags $(RELEASE_FLAGS), started $$(date -u '+%Y-%m-%d %H:%M:%S UTC')"
	@start=$$(date +%s); \
	$(call release_part,release-layouts); \
	$(call release_part,release-slice); \
	( $(call release_part,release-cluster) ) & \
	( $(call release_part,release-eco) ) & \
	wait; \
	for part in own-checks handoff handoff-faults; do \
	  $(call release_part,$$part); \
	done; \
	echo "release: $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	if ls $(RELEASE_LOG)/*.failed > /dev/null 2>&1; then echo "release: FAIL"; exit 1; fi; \
	echo "release: PASS"
