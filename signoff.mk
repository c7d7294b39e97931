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
# Each part runs even when an earlier one fails; the target fails at the end if any part did.
RELEASE_LOG = $(BUILD)/release_make
RELEASE_PARTS = signoff-slice signoff-cluster signoff-eco own-checks handoff handoff-faults
release:
	@rm -rf $(RELEASE_LOG) && mkdir -p $(RELEASE_LOG)
	@echo "release: $$(git rev-parse --short HEAD), $(THREADS) threads, started $$(date -u '+%Y-%m-%d %H:%M:%S UTC')"
	@status=0; start=$$(date +%s); \
	for part in $(RELEASE_PARTS); do \
	  echo "release: $$part started"; \
	  if $(MAKE) --no-print-directory $$part SIGNOFF_FLAGS=--release > $(RELEASE_LOG)/$$part.log 2>&1; \
	  then echo "release: $$part passed"; \
	  else echo "release: $$part FAILED, see $(RELEASE_LOG)/$$part.log"; status=1; fi; \
	  grep -E '^SIGNOFF |^readback: PASS|^readback: FAIL|^handoff-faults:|^handoff fault .*(did not|not by)' \
	    $(RELEASE_LOG)/$$part.log || true; \
	done; \
	echo "release: $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	if [ $$status -eq 0 ]; then echo "release: PASS"; else echo "release: FAIL"; fi; \
	exit $$status
