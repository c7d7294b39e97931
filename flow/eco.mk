# ECO 1 on the routed cluster: plan, netlist edit, held route, splice, final database and GDS

ECO_BUILD ?= $(BUILD)/gce_cluster_eco
ECO_SCRIPTS = flow/eco
ECO_ROUTE_LAYERS ?= M2-M6
ECO_NETLIST = $(ECO_BUILD)/synth/synth.v

# Synthesis of the patched RTL, the netlist that the ECO's equivalence check takes
# The copy may not exist when make reads this file, so its file list is expanded by the shell.
$(ECO_BUILD)/synth/synth.sig: $(ECO_SOURCE)/.patched $(CLUSTER_SYNTH_SDC) $(CLUSTER_SLICE_LIB) tools/synth.tcl FORCE
	$(call signature,$(CLUSTER_SETTINGS))

$(ECO_NETLIST): MACRO_LIB_FILES = $(CLUSTER_SLICE_LIB)
$(ECO_NETLIST): MACRO_LEFS = $(CLUSTER_SLICE_LEF)
$(ECO_NETLIST): $(ECO_BUILD)/synth/synth.sig
	$(call synthesize,$(CLUSTER_TOP),$$(ls $(ECO_SOURCE)/rtl/*.sv | grep -v /gce_slice.sv | LC_ALL=C sort),$(CLUSTER_SYNTH_SDC),$(ECO_BUILD)/synth)

# Plan: the spares and the inputs to rewire, simulated against the change order
$(ECO_BUILD)/offset.sig: $(ECO_SCRIPTS)/plan_offset.py $(CLUSTER_BUILD)/9_final.odb FORCE
	$(call signature,$(SLOW_LIB_FILES) $(CELL_LEFS) $(ECO_ROUTE_LAYERS))

$(ECO_BUILD)/offset.plan: $(ECO_BUILD)/offset.sig
	python3 $(ECO_SCRIPTS)/plan_offset.py --netlist $(CLUSTER_BUILD)/9_final.v --def $(CLUSTER_BUILD)/9_final.def \
	  --liberty $(filter %LVT_SS_nldm_211120.lib.gz %LVT_SS_nldm_220122.lib.gz %LVT_SS_nldm_220123.lib,$(SLOW_LIB_FILES)) \
	  --lef $(CELL_LEFS) --top-layer $(lastword $(subst -, ,$(ECO_ROUTE_LAYERS))) --plan $@ > $(ECO_BUILD)/plan.log 2>&1 || { tail -5 $(ECO_BUILD)/plan.log; rm -f $@; exit 1; }
	@grep '^plan-offset:' $(ECO_BUILD)/plan.log

# Netlist edit on the routed base: spares rewired, no cell added, removed, moved or resized
$(ECO_BUILD)/1_patched.sig: $(ECO_SCRIPTS)/offset_eco.tcl $(CLUSTER_KIT) $(ECO_BUILD)/offset.plan FORCE
	$(call signature,$(CLUSTER_ROUTE_SETTINGS))

$(ECO_BUILD)/1_patched.odb: export ECO_PLAN = $(ECO_BUILD)/offset.plan
$(ECO_BUILD)/1_patched.odb: THREADS = $(CLUSTER_THREADS)
$(ECO_BUILD)/1_patched.odb: $(ECO_BUILD)/1_patched.sig
	$(call run_stage,eco_edit,$(ECO_SCRIPTS)/offset_eco.tcl,$(CLUSTER_BUILD)/9_final.odb)

# Route of the changed nets alone, every other net held as special wiring, on the layers that the ECO may change
$(ECO_BUILD)/2_routed.sig: $(ECO_SCRIPTS)/hold_route.tcl $(CLUSTER_KIT) $(ECO_BUILD)/1_patched.odb FORCE
	$(call signature,$(CLUSTER_ROUTE_SETTINGS) $(ECO_ROUTE_LAYERS))

$(ECO_BUILD)/2_routed.def: export ECO_NETS = $(ECO_BUILD)/1_patched.nets
$(ECO_BUILD)/2_routed.def: export ECO_LAYERS = $(ECO_ROUTE_LAYERS)
$(ECO_BUILD)/2_routed.def: THREADS = $(CLUSTER_THREADS)
$(ECO_BUILD)/2_routed.def: $(ECO_BUILD)/2_routed.sig
	$(call run_stage,eco_route,$(ECO_SCRIPTS)/hold_route.tcl,$(ECO_BUILD)/1_patched.def)

# Splice the new wiring into the patched DEF; every other line stays as it was
$(ECO_BUILD)/3_spliced.sig: $(ECO_SCRIPTS)/splice.py $(ECO_BUILD)/2_routed.def FORCE
	$(call signature,$(ECO_ROUTE_LAYERS))

$(ECO_BUILD)/3_spliced.def: $(ECO_BUILD)/3_spliced.sig
	@mkdir -p $(ECO_BUILD)/logs
	python3 $(ECO_SCRIPTS)/splice.py --patched $(ECO_BUILD)/1_patched.def --routed $(ECO_BUILD)/2_routed.def \
	  --nets $(ECO_BUILD)/1_patched.nets \
	  --released $(ECO_BUILD)/2_routed.released --out $@ > $(ECO_BUILD)/logs/splice.log 2>&1 || \
	  { tail -5 $(ECO_BUILD)/logs/splice.log; rm -f $@; exit 1; }
	@cat $(ECO_BUILD)/logs/splice.log

# Checks, final database, DEF, netlist and parasitics
$(ECO_BUILD)/9_final.sig: $(ECO_SCRIPTS)/finish.tcl $(CLUSTER_ROUTE_KIT) $(ECO_BUILD)/3_spliced.def FORCE
	$(call signature,$(CLUSTER_ROUTE_SETTINGS))

$(ECO_BUILD)/9_final.odb: THREADS = $(CLUSTER_THREADS)
$(ECO_BUILD)/9_final.odb: $(ECO_BUILD)/9_final.sig
	$(call run_stage,eco_finish,$(ECO_SCRIPTS)/finish.tcl,$(ECO_BUILD)/3_spliced.def)

# GDS, the cells and the slice's layout merged in as instances
$(ECO_BUILD)/gds.sig: flow/gds.py $(ECO_BUILD)/9_final.odb $(CLUSTER_SLICE_GDS) FORCE
	$(call signature,$(CLUSTER_TOP) $(CELL_GDS) $(KLAYOUT_TECH))

$(ECO_BUILD)/9_final.gds: $(ECO_BUILD)/gds.sig
	@echo "stage eco_gds started"
	@klayout -zz -r flow/gds.py -rd design_def=$(ECO_BUILD)/9_final.def -rd out=$@ -rd top=$(CLUSTER_TOP) \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(abspath $(CLUSTER_SLICE_LEF))" -rd gds="$(CELL_GDS)" \
	  -rd parts="$(CLUSTER_SLICE_GDS)" > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -5 $(ECO_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@echo "stage eco_gds done"

# Picture of the ECO's routes, the changed nets drawn over the layout around them
$(ECO_BUILD)/eco.png: $(ECO_BUILD)/9_final.odb flow/mark_picture.py
	klayout -zz -r flow/mark_picture.py -rd def=$(ECO_BUILD)/9_final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(abspath $(CLUSTER_SLICE_LEF))" -rd nets=$(ECO_BUILD)/2_routed.nets \
	  -rd out=$@ -rd width=1600 > $(ECO_BUILD)/logs/picture.log 2>&1 || { tail -5 $(ECO_BUILD)/logs/picture.log; exit 1; }

# Pictures of both levels' bases with the spare groups marked
$(SLICE_BUILD)/spares.png: $(SLICE_BUILD)/9_final.odb flow/mark_picture.py
	klayout -zz -r flow/mark_picture.py -rd def=$(SLICE_BUILD)/9_final.def -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd instances=spare_ -rd out=$@ -rd width=1600 > $(SLICE_BUILD)/logs/spares_picture.log 2>&1 || \
	  { tail -5 $(SLICE_BUILD)/logs/spares_picture.log; exit 1; }

$(CLUSTER_BUILD)/spares.png: $(CLUSTER_BUILD)/9_final.odb flow/mark_picture.py
	klayout -zz -r flow/mark_picture.py -rd def=$(CLUSTER_BUILD)/9_final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(abspath $(CLUSTER_SLICE_LEF))" -rd instances=spare_ -rd out=$@ -rd width=1600 \
	  > $(CLUSTER_BUILD)/logs/spares_picture.log 2>&1 || { tail -5 $(CLUSTER_BUILD)/logs/spares_picture.log; exit 1; }

.PHONY: synth-eco plan-eco edit-eco route-eco final-eco gds-eco picture-eco picture-spares
synth-eco: $(ECO_NETLIST)
plan-eco: $(ECO_BUILD)/offset.plan
edit-eco: $(ECO_BUILD)/1_patched.odb
route-eco: $(ECO_BUILD)/3_spliced.def
final-eco: $(ECO_BUILD)/9_final.odb
gds-eco: $(ECO_BUILD)/9_final.gds
picture-eco: $(ECO_BUILD)/eco.png
picture-spares: $(SLICE_BUILD)/spares.png $(CLUSTER_BUILD)/spares.png

# The project's own checks on the ECO's layout and on the patched copy: flat timing with the slice, skew, IR at the
# clock cells, keep-out and bumps, the scan flush, and reset from unknown state on the patched RTL
.PHONY: eco-checks spares-eco
# Every check runs even when an earlier one fails, and the target fails at the end.
eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory spares-eco || status=1; \
	$(MAKE) --no-print-directory -k flat-timing skew ir-clock keepout CHECK_CLUSTER=$(ECO_BUILD) \
	  CHECK_FLAT_CONFIG=signoff/gce_cluster_eco.toml CHECK_CLUSTER_RUNS=$(BUILD)/signoff/gce_cluster_eco \
	  CHECK_FLAT=$(BUILD)/checks/flat_timing_eco CHECK_FLOORPLAN=$(CLUSTER_BUILD)/floorplan.txt || status=1; \
	$(MAKE) --no-print-directory -k flush-cluster reset-x SIM_CLUSTER=$(ECO_BUILD) SIM_CHECKS=$(BUILD)/sim_checks_eco \
	  SIM_CLUSTER_CHAINS="$(wildcard $(CLUSTER_BUILD)/4_global.chains)" \
	  SIM_CLUSTER_RTL="$$(ls $(ECO_SOURCE)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" || status=1; \
	exit $$status

# Spares of the ECO's cluster: the spares that the plan names are passed over in the tie check, every other spare
# stays as the base left it
spares-eco:
	$(SPARES_CHECK) --level gce_cluster --def $(ECO_BUILD)/9_final.def --used $(ECO_BUILD)/offset.plan

# Hand-off views of the ECO's cluster: an abstract and a timing view a corner, each corner in a session of its own,
# from the constraints without port drivers, as the base cluster's
ECO_VIEWS = $(ECO_BUILD)/views
ECO_VIEW_NAMES = $(addprefix $(ECO_VIEWS)/$(CLUSTER_TOP)_,ss.lib tt.lib ff.lib) $(ECO_VIEWS)/$(CLUSTER_TOP).lef

$(ECO_VIEWS)/views.sig: flow/views.tcl $(CLUSTER_VIEW_SDC) $(CLUSTER_SYNTH_SDC) $(ECO_BUILD)/9_final.odb \
  $(CLUSTER_SLICE_LIB) $(CLUSTER_SLICE_TYPICAL_LIB) $(CLUSTER_SLICE_FAST_LIB) FORCE
	$(call signature,$(CLUSTER_ROUTE_SETTINGS) $(TYPICAL_LIB_FILES))

$(ECO_VIEWS)/views.sdc: $(ECO_VIEWS)/views.sig
	{ grep -v -e '^source .*gce_cluster.sdc' $(CLUSTER_VIEW_SDC); grep -v '^set_driving_cell' $(CLUSTER_SYNTH_SDC); } > $@

# $(1) corner, $(2) cell libraries, $(3) the slices' view, $(4) the abstract to write
define eco_view
	@echo "view $(1) of the ECO started"
	@VIEW_LIB_FILES="$(2)" VIEW_NAME=$(CLUSTER_TOP)_$(1) VIEW_OUT=$(ECO_VIEWS)/$(CLUSTER_TOP)_$(1) VIEW_LEF=$(4) \
	VIEW_TOP=$(CLUSTER_TOP) VIEW_MACRO_LEFS="$(CLUSTER_SLICE_LEF)" VIEW_MACRO_LIBS="$(3)" \
	VIEW_SDC=$(ECO_VIEWS)/views.sdc VIEW_SPEF=$(ECO_BUILD)/9_final.spef STAGE_INPUT=$(ECO_BUILD)/9_final.odb \
	$(PNR) $(PNR_LOG) $(ECO_VIEWS)/$(1).log flow/views.tcl > /dev/null || { tail -5 $(ECO_VIEWS)/$(1).log; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(ECO_VIEWS)/$(1).log; then echo "view $(1): a constraint matches nothing"; exit 1; fi
endef

$(ECO_VIEWS)/$(CLUSTER_TOP)_ss.lib: THREADS = $(CLUSTER_THREADS)
$(ECO_VIEWS)/$(CLUSTER_TOP)_ss.lib: $(ECO_VIEWS)/views.sdc
	$(call eco_view,ss,$(SLOW_LIB_FILES),$(CLUSTER_SLICE_LIB))

$(ECO_VIEWS)/$(CLUSTER_TOP)_tt.lib $(ECO_VIEWS)/$(CLUSTER_TOP).lef &: THREADS = $(CLUSTER_THREADS)
$(ECO_VIEWS)/$(CLUSTER_TOP)_tt.lib $(ECO_VIEWS)/$(CLUSTER_TOP).lef &: $(ECO_VIEWS)/views.sdc
	$(call eco_view,tt,$(TYPICAL_LIB_FILES),$(CLUSTER_SLICE_TYPICAL_LIB),$(ECO_VIEWS)/$(CLUSTER_TOP).lef)

$(ECO_VIEWS)/$(CLUSTER_TOP)_ff.lib: THREADS = $(CLUSTER_THREADS)
$(ECO_VIEWS)/$(CLUSTER_TOP)_ff.lib: $(ECO_VIEWS)/views.sdc
	$(call eco_view,ff,$(FAST_LIB_FILES),$(CLUSTER_SLICE_FAST_LIB))

.PHONY: views-eco
views-eco: $(ECO_VIEW_NAMES)
