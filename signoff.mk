# Full sign-off of every level

SIGNOFF_LOG = $(BUILD)/signoff_make
.PHONY: signoff signoff-slice signoff-cluster own-checks

# Rebuild both levels to GDS, run the sign-off command on each, then the project's own checks
# Each part runs even when an earlier one fails, so that one run shows every miss; the target fails at the end.
signoff:
	@mkdir -p $(SIGNOFF_LOG)
	@status=0; \
	for part in signoff-slice signoff-cluster own-checks; do \
	  echo "signoff: $$part started"; \
	  if $(MAKE) $$part > $(SIGNOFF_LOG)/$$part.log 2>&1; then echo "signoff: $$part passed"; \
	  else echo "signoff: $$part FAILED, see $(SIGNOFF_LOG)/$$part.log"; status=1; fi; \
	  grep -E '^SIGNOFF ' $(SIGNOFF_LOG)/$$part.log || true; \
	done; \
	exit $$status

# The slice to GDS and views, then every check of the sign-off command
signoff-slice: final-slice gds-slice views-slice sram-view
	signoff run signoff/gce_slice.toml

# The cluster on the slice's views to GDS, then every check, which also reads the slice's run
signoff-cluster: final-cluster gds-cluster views-cluster sram-view
	signoff run signoff/gce_cluster.toml

# The project's own layout, timing and simulation checks
own-checks: layout-checks sim-checks
