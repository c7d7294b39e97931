# Cluster flow: synthesis with slice abstracts through GDS

CLUSTER_TOP ?= gce_cluster
CLUSTER_RTL ?= $(filter-out rtl/gce_slice.sv,$(sort $(wildcard rtl/*.sv)))
CLUSTER_SYNTH_SDC ?= constraints/gce_cluster.sdc
CLUSTER_SDC ?= constraints/gce_cluster_flow.sdc
CLUSTER_BUILD ?= $(BUILD)/gce_cluster
CLUSTER_NETLIST ?= $(CLUSTER_BUILD)/synth/synth.v
CLUSTER_THREADS ?= 4
CLUSTER_SLICE_LEF ?= $(BUILD)/gce_slice/views/gce_slice.lef
CLUSTER_SLICE_LIB ?= $(BUILD)/gce_slice/views/gce_slice_ss.lib
CLUSTER_SCRIPTS = flow/cluster
CLUSTER_KIT = $(CLUSTER_SCRIPTS)/common.tcl $(CLUSTER_SCRIPTS)/settings.tcl $(CLUSTER_SDC) $(CLUSTER_SYNTH_SDC) \
  $(CLUSTER_SLICE_LEF) $(CLUSTER_SLICE_LIB)
export CLUSTER_NETLIST CLUSTER_SDC CLUSTER_SLICE_LEF CLUSTER_SLICE_LIB

# Settings that every cluster stage depends on
CLUSTER_SETTINGS = $(CLUSTER_TOP) $(DONT_USE_CELLS) $(SLOW_LIB_FILES) $(CLUSTER_THREADS) $(OUTLINE) $(SPARES)

# Pin the thread count of every cluster step
$(CLUSTER_BUILD)/%: THREADS = $(CLUSTER_THREADS)

# Synthesis with the slices as abstracts
# Synthesis reads the shared constraints, and the layout stages the flow's, which add the scan enable's bound.
$(CLUSTER_BUILD)/synth/synth.sig: $(CLUSTER_RTL) $(CLUSTER_SYNTH_SDC) $(CLUSTER_SLICE_LIB) tools/synth.tcl FORCE
	$(call signature,$(CLUSTER_SETTINGS))

$(CLUSTER_BUILD)/synth/synth.v: MACRO_LIB_FILES = $(CLUSTER_SLICE_LIB)
$(CLUSTER_BUILD)/synth/synth.v: MACRO_LEFS = $(CLUSTER_SLICE_LEF)
$(CLUSTER_BUILD)/synth/synth.v: $(CLUSTER_BUILD)/synth/synth.sig
	$(call synthesize,$(CLUSTER_TOP),$(CLUSTER_RTL),$(CLUSTER_SYNTH_SDC),$(CLUSTER_BUILD)/synth)

# Floorplan: outline from the slice, slices, keep-out, rows and taps
$(CLUSTER_BUILD)/1_floorplan.sig: $(CLUSTER_SCRIPTS)/floorplan.tcl flow/outlines.txt $(CLUSTER_KIT) $(CLUSTER_NETLIST) FORCE
	$(call signature,$(CLUSTER_SETTINGS))

$(CLUSTER_BUILD)/1_floorplan.odb: $(CLUSTER_BUILD)/1_floorplan.sig
	$(call run_stage,cluster_floorplan,$(CLUSTER_SCRIPTS)/floorplan.tcl)

# Power grid and bumps
$(CLUSTER_BUILD)/2_power.sig: $(CLUSTER_SCRIPTS)/power.tcl $(CLUSTER_KIT) $(CLUSTER_BUILD)/1_floorplan.odb FORCE
	$(call signature,$(CLUSTER_SETTINGS))

$(CLUSTER_BUILD)/2_power.odb: $(CLUSTER_BUILD)/2_power.sig
	$(call run_stage,cluster_power,$(CLUSTER_SCRIPTS)/power.tcl,$(CLUSTER_BUILD)/1_floorplan.odb)

# Scan swap
$(CLUSTER_BUILD)/3_scan.sig: $(CLUSTER_SCRIPTS)/scan.tcl flow/scan_swap.tcl $(CLUSTER_KIT) $(CLUSTER_BUILD)/2_power.odb FORCE
	$(call signature,$(CLUSTER_SETTINGS))

$(CLUSTER_BUILD)/3_scan.odb: $(CLUSTER_BUILD)/3_scan.sig
	$(call run_stage,cluster_scan,$(CLUSTER_SCRIPTS)/scan.tcl,$(CLUSTER_BUILD)/2_power.odb)

# Pins, global placement and scan stitch
$(CLUSTER_BUILD)/4_global.sig: $(CLUSTER_SCRIPTS)/place.tcl flow/scan_stitch.tcl $(CLUSTER_KIT) \
  $(CLUSTER_BUILD)/3_scan.odb FORCE
	$(call signature,$(CLUSTER_SETTINGS))

$(CLUSTER_BUILD)/4_global.odb: $(CLUSTER_BUILD)/4_global.sig
	$(call run_stage,cluster_place,$(CLUSTER_SCRIPTS)/place.tcl,$(CLUSTER_BUILD)/3_scan.odb)

# Repair and detailed placement
$(CLUSTER_BUILD)/5_placed.sig: $(CLUSTER_SCRIPTS)/detail.tcl flow/spares.tcl $(CLUSTER_KIT) $(CLUSTER_BUILD)/4_global.odb FORCE
	$(call signature,$(CLUSTER_SETTINGS))

$(CLUSTER_BUILD)/5_placed.odb: $(CLUSTER_BUILD)/5_placed.sig
	$(call run_stage,cluster_detail,$(CLUSTER_SCRIPTS)/detail.tcl,$(CLUSTER_BUILD)/4_global.odb)

# Global-route check on the placement, layer use and leg timing
$(CLUSTER_BUILD)/5_route_check.sig: $(CLUSTER_SCRIPTS)/route_check.tcl $(CLUSTER_KIT) $(CLUSTER_BUILD)/5_placed.odb FORCE
	$(call signature,$(CLUSTER_SETTINGS))

$(CLUSTER_BUILD)/5_route_check.odb: $(CLUSTER_BUILD)/5_route_check.sig
	$(call run_stage,cluster_route_check,$(CLUSTER_SCRIPTS)/route_check.tcl,$(CLUSTER_BUILD)/5_placed.odb)

# Picture of the placement
$(CLUSTER_BUILD)/placed.png: $(CLUSTER_BUILD)/5_placed.odb $(CLUSTER_SCRIPTS)/picture.tcl
	PICTURE_DEF=$(CLUSTER_BUILD)/5_placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(CLUSTER_THREADS) -exit $(CLUSTER_SCRIPTS)/picture.tcl \
	  > $(CLUSTER_BUILD)/logs/picture.log 2>&1

# Floorplan and scan targets on the placed cluster
.PHONY: check-cluster
check-cluster: $(CLUSTER_BUILD)/5_placed.odb
	python3 scripts/check_floorplan.py --def $(CLUSTER_BUILD)/5_placed.def --settings $(CLUSTER_SCRIPTS)/settings.tcl \
	  --slice-lef $(CLUSTER_SLICE_LEF) --outlines flow/outlines.txt --outline $(OUTLINE)

# The same check on the placed cluster with its die one grid step wider (a site, 0.054 um), on a copy with the
# first spare base's rows, which ended only the rows that touch the keep-out at its edges, and on copies whose
# keep-out lacks a row of the stated square, its north edge a row lower (release 1.2's 19.98 um) or the whole box a
# row lower: each must fail
# $(1) case name, $(2) moves of the keep-out's edges
define cluster_keepout_fault
	python3 scripts/doctor_keepout_box.py --def $(CLUSTER_BUILD)/5_placed.def \
	  --out $(CLUSTER_BUILD)/faults/placed_keepout_$(1).def $(2)
	@if python3 scripts/check_floorplan.py --def $(CLUSTER_BUILD)/faults/placed_keepout_$(1).def \
	  --settings $(CLUSTER_SCRIPTS)/settings.tcl --slice-lef $(CLUSTER_SLICE_LEF) --outlines flow/outlines.txt \
	  --outline $(OUTLINE) > $(CLUSTER_BUILD)/faults/placed_keepout_$(1).log 2>&1; then \
	  echo "check-cluster-fault: FAIL (the floorplan check passed the keep-out moved ($(2)))"; exit 1; fi
	@grep '^FAIL keep-out blockages.*does not contain the square' $(CLUSTER_BUILD)/faults/placed_keepout_$(1).log && \
	  echo "check-cluster-fault: PASS (caught)" || \
	  { echo "check-cluster-fault: FAIL (the check failed, but not on the keep-out)"; tail -5 $(CLUSTER_BUILD)/faults/placed_keepout_$(1).log; exit 1; }
endef

.PHONY: check-cluster-fault
check-cluster-fault: $(CLUSTER_BUILD)/5_placed.odb
	@mkdir -p $(CLUSTER_BUILD)/faults
	python3 scripts/doctor_outline.py $(CLUSTER_BUILD)/5_placed.def $(CLUSTER_BUILD)/faults/placed_wider.def --step-x 0.054
	@if python3 scripts/check_floorplan.py --def $(CLUSTER_BUILD)/faults/placed_wider.def \
	  --settings $(CLUSTER_SCRIPTS)/settings.tcl --slice-lef $(CLUSTER_SLICE_LEF) --outlines flow/outlines.txt \
	  --outline $(OUTLINE) > $(CLUSTER_BUILD)/faults/placed_wider.log 2>&1; then \
	  echo "check-cluster-fault: FAIL (the floorplan check passed a die one site wider)"; exit 1; fi
	@grep '^FAIL outline' $(CLUSTER_BUILD)/faults/placed_wider.log && echo "check-cluster-fault: PASS (caught)" || \
	  { echo "check-cluster-fault: FAIL (the check failed, but not on the outline)"; tail -5 $(CLUSTER_BUILD)/faults/placed_wider.log; exit 1; }
	python3 scripts/doctor_rows.py $(CLUSTER_BUILD)/5_placed.def $(CLUSTER_BUILD)/faults/placed_first_rows.def \
	  --keepout $$(awk '$$1 == "keepout_um" { print $$2, $$3, $$4, $$5 }' $(CLUSTER_BUILD)/floorplan.txt)
	@if python3 scripts/check_floorplan.py --def $(CLUSTER_BUILD)/faults/placed_first_rows.def \
	  --settings $(CLUSTER_SCRIPTS)/settings.tcl --slice-lef $(CLUSTER_SLICE_LEF) --outlines flow/outlines.txt \
	  --outline $(OUTLINE) > $(CLUSTER_BUILD)/faults/placed_first_rows.log 2>&1; then \
	  echo "check-cluster-fault: FAIL (the floorplan check passed the first spare base's rows)"; exit 1; fi
	@grep '^FAIL row rails' $(CLUSTER_BUILD)/faults/placed_first_rows.log && echo "check-cluster-fault: PASS (caught)" || \
	  { echo "check-cluster-fault: FAIL (the check failed, but not on the row rails)"; tail -5 $(CLUSTER_BUILD)/faults/placed_first_rows.log; exit 1; }
	$(call cluster_keepout_fault,short,--north -0.27)
	$(call cluster_keepout_fault,low,--south -0.27 --north -0.27)

.PHONY: synth-cluster floorplan-cluster power-cluster scan-cluster global-cluster place-cluster route-cluster \
  picture-cluster
synth-cluster: $(CLUSTER_NETLIST)
floorplan-cluster: $(CLUSTER_BUILD)/1_floorplan.odb
power-cluster: $(CLUSTER_BUILD)/2_power.odb
scan-cluster: $(CLUSTER_BUILD)/3_scan.odb
global-cluster: $(CLUSTER_BUILD)/4_global.odb
place-cluster: $(CLUSTER_BUILD)/5_placed.odb
route-cluster: $(CLUSTER_BUILD)/5_route_check.odb check-cluster picture-cluster
picture-cluster: $(CLUSTER_BUILD)/placed.png

# Stages after placement, timed at the slow and fast corners
CLUSTER_SLICE_FAST_LIB ?= $(BUILD)/gce_slice/views/gce_slice_ff.lib
CLUSTER_SLICE_GDS ?= $(BUILD)/gce_slice/9_final.gds
export CLUSTER_SLICE_FAST_LIB
CLUSTER_ROUTE_KIT = $(CLUSTER_KIT) $(CLUSTER_SCRIPTS)/reports.tcl $(CLUSTER_SLICE_FAST_LIB)
CLUSTER_ROUTE_SETTINGS = $(CLUSTER_SETTINGS) $(FAST_LIB_FILES)

# Clock tree, with timing repaired on it
# The tree takes the layout tool's own options from PNR_CLUSTER_CTS_OPTIONS in tools/tools.mk.
$(CLUSTER_BUILD)/6_cts.sig: $(CLUSTER_SCRIPTS)/cts.tcl $(CLUSTER_ROUTE_KIT) $(CLUSTER_BUILD)/5_placed.odb FORCE
	$(call signature,$(CLUSTER_ROUTE_SETTINGS) $(PNR_CLUSTER_CTS_OPTIONS))

$(CLUSTER_BUILD)/6_cts.odb: export CTS_OPTIONS = $(PNR_CLUSTER_CTS_OPTIONS)
$(CLUSTER_BUILD)/6_cts.odb: $(CLUSTER_BUILD)/6_cts.sig
	$(call run_stage,cluster_cts,$(CLUSTER_SCRIPTS)/cts.tcl,$(CLUSTER_BUILD)/5_placed.odb)

# Global route on M2 to M7, stopping on overflow
$(CLUSTER_BUILD)/7_global_route.sig: $(CLUSTER_SCRIPTS)/global_route.tcl $(CLUSTER_ROUTE_KIT) $(CLUSTER_BUILD)/6_cts.odb FORCE
	$(call signature,$(CLUSTER_ROUTE_SETTINGS))

$(CLUSTER_BUILD)/7_global_route.odb: $(CLUSTER_BUILD)/7_global_route.sig
	$(call run_stage,cluster_global_route,$(CLUSTER_SCRIPTS)/global_route.tcl,$(CLUSTER_BUILD)/6_cts.odb)

# Detailed route
$(CLUSTER_BUILD)/8_route.sig: $(CLUSTER_SCRIPTS)/route.tcl flow/route.tcl $(CLUSTER_ROUTE_KIT) $(CLUSTER_BUILD)/7_global_route.odb FORCE
	$(call signature,$(CLUSTER_ROUTE_SETTINGS))

$(CLUSTER_BUILD)/8_route.odb: $(CLUSTER_BUILD)/8_route.sig
	$(call run_stage,cluster_route,$(CLUSTER_SCRIPTS)/route.tcl,$(CLUSTER_BUILD)/7_global_route.odb)

# Fill, final checks, database, DEF and netlist
$(CLUSTER_BUILD)/9_final.sig: $(CLUSTER_SCRIPTS)/finish.tcl flow/finish.tcl $(CLUSTER_ROUTE_KIT) $(CLUSTER_BUILD)/8_route.odb FORCE
	$(call signature,$(CLUSTER_ROUTE_SETTINGS))

$(CLUSTER_BUILD)/9_final.odb: $(CLUSTER_BUILD)/9_final.sig
	$(call run_stage,cluster_finish,$(CLUSTER_SCRIPTS)/finish.tcl,$(CLUSTER_BUILD)/8_route.odb)

# GDS, the cells and the slice's layout merged in as instances
$(CLUSTER_BUILD)/gds.sig: flow/gds.py $(CLUSTER_BUILD)/9_final.odb $(CLUSTER_SLICE_GDS) FORCE
	$(call signature,$(CLUSTER_TOP) $(CELL_GDS) $(KLAYOUT_TECH))

$(CLUSTER_BUILD)/9_final.gds: $(CLUSTER_BUILD)/gds.sig
	@echo "stage cluster_gds started"
	@start=$$(date +%s); \
	klayout -zz -r flow/gds.py -rd design_def=$(CLUSTER_BUILD)/9_final.def -rd out=$@ -rd top=$(CLUSTER_TOP) \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(abspath $(CLUSTER_SLICE_LEF))" -rd gds="$(CELL_GDS)" \
	  -rd parts="$(CLUSTER_SLICE_GDS)" > $(CLUSTER_BUILD)/logs/gds.log 2>&1 || { tail -5 $(CLUSTER_BUILD)/logs/gds.log; rm -f $@; exit 1; }; \
	echo "cluster_gds $$(( $$(date +%s) - start )) s" >> $(CLUSTER_BUILD)/logs/times.txt
	@echo "stage cluster_gds done"

# Picture of the routed cluster
$(CLUSTER_BUILD)/final.png: $(CLUSTER_BUILD)/9_final.odb $(CLUSTER_SCRIPTS)/picture.tcl
	PICTURE_DEF=$(CLUSTER_BUILD)/9_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  timeout 900 openroad -no_splash -threads $(CLUSTER_THREADS) -exit $(CLUSTER_SCRIPTS)/picture.tcl \
	  > $(CLUSTER_BUILD)/logs/picture_final.log 2>&1

# Hand-off views: an abstract and a timing view a corner
# As at the slice, each corner has a session of its own, reads the slices' view of that corner, and the constraints
# lose their port drivers.
CLUSTER_VIEWS = $(CLUSTER_BUILD)/views
CLUSTER_SLICE_TYPICAL_LIB ?= $(BUILD)/gce_slice/views/gce_slice_tt.lib
CLUSTER_VIEW_NAMES = $(addprefix $(CLUSTER_VIEWS)/$(CLUSTER_TOP)_,ss.lib tt.lib ff.lib) $(CLUSTER_VIEWS)/$(CLUSTER_TOP).lef

# The views take the functional mode, whose file sources the shared constraints, so both are joined into one.
CLUSTER_VIEW_SDC = constraints/gce_cluster_func.sdc
$(CLUSTER_VIEWS)/views.sig: flow/views.tcl $(CLUSTER_VIEW_SDC) $(CLUSTER_SYNTH_SDC) $(CLUSTER_BUILD)/9_final.odb \
  $(CLUSTER_SLICE_LIB) $(CLUSTER_SLICE_TYPICAL_LIB) $(CLUSTER_SLICE_FAST_LIB) FORCE
	$(call signature,$(CLUSTER_ROUTE_SETTINGS) $(TYPICAL_LIB_FILES))

$(CLUSTER_VIEWS)/views.sdc: $(CLUSTER_VIEWS)/views.sig
	{ grep -v -e '^source .*gce_cluster.sdc' $(CLUSTER_VIEW_SDC); grep -v '^set_driving_cell' $(CLUSTER_SYNTH_SDC); } > $@

# $(1) corner, $(2) cell libraries, $(3) the slices' view, $(4) the abstract to write
define cluster_view
	@echo "view $(1) started"
	@VIEW_LIB_FILES="$(2)" VIEW_NAME=$(CLUSTER_TOP)_$(1) VIEW_OUT=$(CLUSTER_VIEWS)/$(CLUSTER_TOP)_$(1) VIEW_LEF=$(4) \
	VIEW_TOP=$(CLUSTER_TOP) VIEW_MACRO_LEFS="$(CLUSTER_SLICE_LEF)" VIEW_MACRO_LIBS="$(3)" \
	VIEW_SDC=$(CLUSTER_VIEWS)/views.sdc VIEW_SPEF=$(CLUSTER_BUILD)/9_final.spef STAGE_INPUT=$(CLUSTER_BUILD)/9_final.odb \
	$(PNR) $(PNR_LOG) $(CLUSTER_VIEWS)/$(1).log flow/views.tcl > /dev/null || { tail -5 $(CLUSTER_VIEWS)/$(1).log; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(CLUSTER_VIEWS)/$(1).log; then echo "view $(1): a constraint matches nothing"; exit 1; fi
endef

$(CLUSTER_VIEWS)/$(CLUSTER_TOP)_ss.lib: $(CLUSTER_VIEWS)/views.sdc
	$(call cluster_view,ss,$(SLOW_LIB_FILES),$(CLUSTER_SLICE_LIB))

$(CLUSTER_VIEWS)/$(CLUSTER_TOP)_tt.lib $(CLUSTER_VIEWS)/$(CLUSTER_TOP).lef &: $(CLUSTER_VIEWS)/views.sdc
	$(call cluster_view,tt,$(TYPICAL_LIB_FILES),$(CLUSTER_SLICE_TYPICAL_LIB),$(CLUSTER_VIEWS)/$(CLUSTER_TOP).lef)

$(CLUSTER_VIEWS)/$(CLUSTER_TOP)_ff.lib: $(CLUSTER_VIEWS)/views.sdc
	$(call cluster_view,ff,$(FAST_LIB_FILES),$(CLUSTER_SLICE_FAST_LIB))

.PHONY: views-cluster
views-cluster: $(CLUSTER_VIEW_NAMES)

# Supply feed points for sign-off
# The power stage writes the bumps' feed points, and the file that the sign-off configuration includes takes them.
# That file is committed, so it is rewritten only when a point moves.
CLUSTER_BUMPS_TOML = signoff/gce_cluster.$(OUTLINE).bumps.toml

.PHONY: bumps-cluster
bumps-cluster: $(CLUSTER_BUILD)/2_power.odb
	@cmp -s $(CLUSTER_BUILD)/reports/bump_sources.toml $(CLUSTER_BUMPS_TOML) || \
	  { cp $(CLUSTER_BUILD)/reports/bump_sources.toml $(CLUSTER_BUMPS_TOML); echo "wrote $(CLUSTER_BUMPS_TOML)"; }

.PHONY: cts-cluster global-route-cluster detail-route-cluster final-cluster gds-cluster picture-final-cluster
cts-cluster: $(CLUSTER_BUILD)/6_cts.odb
global-route-cluster: $(CLUSTER_BUILD)/7_global_route.odb
detail-route-cluster: $(CLUSTER_BUILD)/8_route.odb
final-cluster: $(CLUSTER_BUILD)/9_final.odb
gds-cluster: $(CLUSTER_BUILD)/9_final.gds
picture-final-cluster: $(CLUSTER_BUILD)/final.png

# Faults that the cluster's checks must stop
# Each case runs a step on a damaged input in a folder of its own and passes only if the step fails with the expected
# complaint.
CLUSTER_FAULTS = $(CLUSTER_BUILD)/faults
define cluster_expect_failure
	@echo "fault $(1): running"
	@if $(2) > $(CLUSTER_FAULTS)/$(1).log 2>&1; then echo "fault $(1): the flow did not stop"; exit 1; fi
	@grep -q '$(3)' $(CLUSTER_FAULTS)/$(1).log || { echo "fault $(1): stopped, but not by the check"; tail -5 $(CLUSTER_FAULTS)/$(1).log; exit 1; }
	@echo "fault $(1): caught"
endef

.PHONY: check-cluster-faults
check-cluster-faults: THREADS = $(CLUSTER_THREADS)
check-cluster-faults: $(CLUSTER_BUILD)/5_placed.odb $(CLUSTER_BUILD)/9_final.odb
	@rm -rf $(CLUSTER_FAULTS) && mkdir -p $(CLUSTER_FAULTS)/constraints
	grep -v 'get_ports core_rst_n\]$$' $(CLUSTER_SYNTH_SDC) > $(CLUSTER_FAULTS)/constraints/gce_cluster.sdc
	cp $(CLUSTER_SDC) $(CLUSTER_FAULTS)/constraints/
	$(call cluster_expect_failure,constraints,CTS_OPTIONS="$(PNR_CLUSTER_CTS_OPTIONS)" \
	  CLUSTER_SDC=$(CLUSTER_FAULTS)/constraints/$(notdir $(CLUSTER_SDC)) STAGE_INPUT=$(CLUSTER_BUILD)/5_placed.odb \
	  STAGE_OUT=$(CLUSTER_FAULTS)/constraints/6_cts STAGE_REPORTS=$(CLUSTER_FAULTS)/constraints \
	  $(PNR) $(CLUSTER_SCRIPTS)/cts.tcl,gaps)
	$(call cluster_expect_failure,layout,klayout -zz -r flow/gds.py -rd design_def=$(CLUSTER_BUILD)/9_final.def \
	  -rd out=$(CLUSTER_FAULTS)/no_slice.gds -rd top=$(CLUSTER_TOP) -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(abspath $(CLUSTER_SLICE_LEF))" -rd gds="$(CELL_GDS)" -rd parts="",cells without a layout)
	$(if $(filter on,$(SPARES)),$(call cluster_expect_failure,spare-clock,STAGE_INPUT=$(CLUSTER_BUILD)/5_placed.odb \
	  STAGE_OUT=$(CLUSTER_FAULTS)/spare_clock STAGE_REPORTS=$(CLUSTER_FAULTS) $(PNR) $(CLUSTER_SCRIPTS)/plant_spare_clock.tcl,gaps.*spare_g000_flop/CLK))
	@echo "check-cluster-faults: $(if $(filter on,$(SPARES)),3,2) passed, 0 failed"
