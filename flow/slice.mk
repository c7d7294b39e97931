# Slice flow: synthesis through GDS and the views for the cluster

SLICE_TOP ?= gce_slice
SLICE_RTL ?= rtl/clock_gate.sv rtl/label_bank.sv rtl/hash_engine.sv rtl/hash_sched.sv rtl/label_prep.sv \
  rtl/issue_window.sv rtl/wire_table.sv rtl/free_queue.sv rtl/assembly.sv rtl/xchg_port.sv rtl/record_port.sv \
  rtl/gce_slice.sv
SLICE_SDC ?= constraints/gce_slice.sdc
SLICE_BUILD ?= $(BUILD)/gce_slice
SLICE_NETLIST = $(SLICE_BUILD)/synth/synth.v
SLICE_KIT = flow/slice/kit.tcl flow/slice/checks.tcl $(SLICE_SDC)
export SLICE_TOP SLICE_SDC SLICE_NETLIST

# Settings that every slice stage depends on
SLICE_SYNTH_SETTINGS = $(SLICE_TOP) $(DONT_USE_CELLS) $(SLOW_LIB_FILES) $(SLICE_OUTLINE)
SLICE_SETTINGS = $(SLICE_SYNTH_SETTINGS) $(OUTLINE) $(SPARES)
ifdef SLICE_OUTLINE
export SLICE_OUTLINE
endif

# Synthesis
$(SLICE_BUILD)/synth/synth.sig: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl FORCE
	$(call signature,$(SLICE_SYNTH_SETTINGS))

$(SLICE_NETLIST): $(SLICE_BUILD)/synth/synth.sig
	$(call synthesize,$(SLICE_TOP),$(SLICE_RTL),$(SLICE_SDC),$(SLICE_BUILD)/synth)

# Floorplan: outline, banks, pins and taps
$(SLICE_BUILD)/1_floorplan.sig: flow/slice/floorplan.tcl flow/outlines.txt $(SLICE_KIT) $(SLICE_NETLIST) FORCE
	$(call signature,$(SLICE_SETTINGS))

$(SLICE_BUILD)/1_floorplan.odb: $(SLICE_BUILD)/1_floorplan.sig
	$(call run_stage,floorplan,flow/slice/floorplan.tcl)

# Power grid
$(SLICE_BUILD)/2_power.sig: flow/slice/power_grid.tcl $(SLICE_KIT) $(SLICE_BUILD)/1_floorplan.odb FORCE
	$(call signature,$(SLICE_SETTINGS))

$(SLICE_BUILD)/2_power.odb: $(SLICE_BUILD)/2_power.sig
	$(call run_stage,power_grid,flow/slice/power_grid.tcl,$(SLICE_BUILD)/1_floorplan.odb)

# Scan swap
$(SLICE_BUILD)/3_scan.sig: flow/slice/scan.tcl flow/scan_swap.tcl $(SLICE_KIT) $(SLICE_BUILD)/2_power.odb FORCE
	$(call signature,$(SLICE_SETTINGS))

$(SLICE_BUILD)/3_scan.odb: $(SLICE_BUILD)/3_scan.sig
	$(call run_stage,scan,flow/slice/scan.tcl,$(SLICE_BUILD)/2_power.odb)

# Global placement and scan stitch
$(SLICE_BUILD)/4_global.sig: flow/slice/global_place.tcl flow/outlines.txt flow/scan_stitch.tcl flow/spares.tcl $(SLICE_KIT) $(SLICE_BUILD)/3_scan.odb FORCE
	$(call signature,$(SLICE_SETTINGS))

$(SLICE_BUILD)/4_global.odb: $(SLICE_BUILD)/4_global.sig
	$(call run_stage,global_place,flow/slice/global_place.tcl,$(SLICE_BUILD)/3_scan.odb)

# Detailed placement and placed reports
$(SLICE_BUILD)/5_placed.sig: flow/slice/detail_place.tcl flow/spares.tcl $(SLICE_KIT) $(SLICE_BUILD)/4_global.odb FORCE
	$(call signature,$(SLICE_SETTINGS))

$(SLICE_BUILD)/5_placed.odb: $(SLICE_BUILD)/5_placed.sig
	$(call run_stage,detail_place,flow/slice/detail_place.tcl,$(SLICE_BUILD)/4_global.odb)

# Picture of the placement
$(SLICE_BUILD)/placed.png: $(SLICE_BUILD)/5_placed.odb flow/slice/picture.tcl
	PICTURE_DEF=$(SLICE_BUILD)/5_placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(THREADS) -exit flow/slice/picture.tcl > $(SLICE_BUILD)/logs/picture.log 2>&1

.PHONY: synth-slice floorplan-slice power-slice scan-slice global-slice place-slice picture-slice
synth-slice: $(SLICE_NETLIST)
floorplan-slice: $(SLICE_BUILD)/1_floorplan.odb
power-slice: $(SLICE_BUILD)/2_power.odb
scan-slice: $(SLICE_BUILD)/3_scan.odb
global-slice: $(SLICE_BUILD)/4_global.odb
place-slice: $(SLICE_BUILD)/5_placed.odb
picture-slice: $(SLICE_BUILD)/placed.png

# Continuous integration: synthesis through global placement
.PHONY: ci-flow
ci-flow: global-slice
	@echo "ci-flow: slice placed globally with scan stitched"

# Equivalence of the globally placed netlist with the RTL
.PHONY: equiv-slice
equiv-slice: $(SLICE_BUILD)/4_global.odb
	$(call prove_equal,$(SLICE_TOP),$(SLICE_RTL),$(SLICE_BUILD)/4_global_equiv.v,$(SLICE_BUILD)/synth,$(abspath $(SLICE_BUILD))/equiv,core_clk)

# Early sign-off of the constraints and taps on the placed slice
.PHONY: early-slice
early-slice: $(SLICE_BUILD)/5_placed.odb
	signoff run signoff/gce_slice.toml --early $(SLICE_BUILD)/5_placed.def

# Faults that the flow's checks must stop
# Each case runs a stage on a damaged input in a folder of its own and passes only if the stage fails with the
# expected complaint.
SLICE_FAULTS = $(SLICE_BUILD)/faults
define expect_failure
	@echo "fault $(1): running"
	@if $(2) > $(SLICE_FAULTS)/$(1).log 2>&1; then echo "fault $(1): the flow did not stop"; exit 1; fi
	@grep -q '$(3)' $(SLICE_FAULTS)/$(1).log || { echo "fault $(1): stopped, but not by the check"; tail -5 $(SLICE_FAULTS)/$(1).log; exit 1; }
	@echo "fault $(1): caught"
endef

.PHONY: check-flow-faults
check-flow-faults: $(SLICE_NETLIST) $(SLICE_BUILD)/2_power.odb $(if $(filter on,$(SPARES)),$(SLICE_BUILD)/5_placed.odb)
	@rm -rf $(SLICE_FAULTS) && mkdir -p $(SLICE_FAULTS)
	grep -v 'record_outputs$$' $(SLICE_SDC) > $(SLICE_FAULTS)/unconstrained.sdc
	{ cat $(SLICE_SDC); echo 'set_false_path -to [get_ports no_such_port]'; } > $(SLICE_FAULTS)/unmatched.sdc
	$(call expect_failure,unconstrained,$(MAKE) floorplan-slice SLICE_BUILD=$(SLICE_FAULTS)/unconstrained SLICE_SDC=$(SLICE_FAULTS)/unconstrained.sdc,unconstrained)
	$(call expect_failure,unmatched,$(MAKE) floorplan-slice SLICE_BUILD=$(SLICE_FAULTS)/unmatched SLICE_SDC=$(SLICE_FAULTS)/unmatched.sdc,matches nothing)
	$(call expect_failure,macro,$(MAKE) floorplan-slice SLICE_BUILD=$(SLICE_FAULTS)/macro SLICE_OUTLINE="80.352 172.8",illegal macros)
	$(call expect_failure,supply,mkdir -p $(SLICE_FAULTS)/supply && \
	  STAGE_INPUT=$(SLICE_BUILD)/2_power.odb STAGE_OUT=$(SLICE_FAULTS)/supply/cut $(PNR) flow/slice/plant_fault.tcl && \
	  STAGE_INPUT=$(SLICE_FAULTS)/supply/cut.odb STAGE_OUT=$(SLICE_FAULTS)/supply/3_scan $(PNR) flow/slice/scan.tcl,supply net VDD is cut)
	$(if $(filter on,$(SPARES)),$(call expect_failure,spare-clock,STAGE_INPUT=$(SLICE_BUILD)/5_placed.odb \
	  $(PNR) flow/slice/plant_spare_clock.tcl,clocks missing.*spare_g000_flop/CLK))
	@echo "check-flow-faults: $(if $(filter on,$(SPARES)),5,4) passed, 0 failed"

# Stages after placement, timed at the slow and fast corners
SLICE_ROUTE_KIT = flow/slice/corners.tcl flow/slice/checks.tcl flow/slice/reports.tcl $(SLICE_SDC)
SLICE_ROUTE_SETTINGS = $(SLICE_SETTINGS) $(FAST_LIB_FILES)

# Clock tree, with timing repaired on it
# The tree takes the layout tool's own options from PNR_CTS_OPTIONS in tools/tools.mk.
$(SLICE_BUILD)/6_cts.sig: flow/slice/cts.tcl $(SLICE_ROUTE_KIT) $(SLICE_BUILD)/5_placed.odb FORCE
	$(call signature,$(SLICE_ROUTE_SETTINGS) $(PNR_CTS_OPTIONS))

$(SLICE_BUILD)/6_cts.odb: export CTS_OPTIONS = $(PNR_CTS_OPTIONS)
$(SLICE_BUILD)/6_cts.odb: $(SLICE_BUILD)/6_cts.sig
	$(call run_stage,cts,flow/slice/cts.tcl,$(SLICE_BUILD)/5_placed.odb)

# Global route, stopping on overflow
$(SLICE_BUILD)/7_global_route.sig: flow/slice/global_route.tcl $(SLICE_ROUTE_KIT) $(SLICE_BUILD)/6_cts.odb FORCE
	$(call signature,$(SLICE_ROUTE_SETTINGS))

$(SLICE_BUILD)/7_global_route.odb: $(SLICE_BUILD)/7_global_route.sig
	$(call run_stage,global_route,flow/slice/global_route.tcl,$(SLICE_BUILD)/6_cts.odb)

# Detailed route
$(SLICE_BUILD)/8_route.sig: flow/slice/route.tcl flow/route.tcl $(SLICE_ROUTE_KIT) $(SLICE_BUILD)/7_global_route.odb FORCE
	$(call signature,$(SLICE_ROUTE_SETTINGS))

$(SLICE_BUILD)/8_route.odb: $(SLICE_BUILD)/8_route.sig
	$(call run_stage,route,flow/slice/route.tcl,$(SLICE_BUILD)/7_global_route.odb)

# Setup mending on the routed wires, by threshold swaps that keep every route
$(SLICE_BUILD)/8_mend.sig: flow/slice/mend.tcl $(SLICE_ROUTE_KIT) $(SLICE_BUILD)/8_route.odb FORCE
	$(call signature,$(SLICE_ROUTE_SETTINGS))

$(SLICE_BUILD)/8_mend.odb: export STAGE_SPEF = $(SLICE_BUILD)/8_route.spef
$(SLICE_BUILD)/8_mend.odb: $(SLICE_BUILD)/8_mend.sig
	$(call run_stage,mend,flow/slice/mend.tcl,$(SLICE_BUILD)/8_route.odb)

# Fill, final checks, database, DEF and netlist
$(SLICE_BUILD)/9_final.sig: flow/slice/finish.tcl flow/finish.tcl $(SLICE_ROUTE_KIT) $(SLICE_BUILD)/8_mend.odb FORCE
	$(call signature,$(SLICE_ROUTE_SETTINGS))

$(SLICE_BUILD)/9_final.odb: $(SLICE_BUILD)/9_final.sig
	$(call run_stage,finish,flow/slice/finish.tcl,$(SLICE_BUILD)/8_mend.odb)

# GDS, the cells merged in as instances
$(SLICE_BUILD)/gds.sig: flow/gds.py $(SLICE_BUILD)/9_final.odb FORCE
	$(call signature,$(SLICE_TOP) $(CELL_GDS) $(KLAYOUT_TECH))

$(SLICE_BUILD)/9_final.gds: $(SLICE_BUILD)/gds.sig
	@echo "stage gds started"
	@klayout -zz -r flow/gds.py -rd design_def=$(SLICE_BUILD)/9_final.def -rd out=$@ -rd top=$(SLICE_TOP) \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd parts="" \
	  > $(SLICE_BUILD)/logs/gds.log 2>&1 || { tail -5 $(SLICE_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@echo "stage gds done"

# Views for the cluster: an abstract and a timing view a corner
# Each corner has a session of its own, and the constraints lose their port drivers, whose delay would count into
# every arc.
SLICE_VIEWS = $(SLICE_BUILD)/views
SLICE_VIEW_NAMES = $(addprefix $(SLICE_VIEWS)/$(SLICE_TOP)_,ss.lib tt.lib ff.lib) $(SLICE_VIEWS)/$(SLICE_TOP).lef

$(SLICE_VIEWS)/views.sig: flow/views.tcl $(SLICE_SDC) $(SLICE_BUILD)/9_final.odb FORCE
	$(call signature,$(SLICE_ROUTE_SETTINGS) $(TYPICAL_LIB_FILES))

$(SLICE_VIEWS)/views.sdc: $(SLICE_VIEWS)/views.sig
	grep -v '^set_driving_cell' $(SLICE_SDC) > $@

define slice_view
	@echo "view $(1) started"
	@VIEW_LIB_FILES="$(2)" VIEW_NAME=$(SLICE_TOP)_$(1) VIEW_OUT=$(SLICE_VIEWS)/$(SLICE_TOP)_$(1) VIEW_LEF=$(3) \
	VIEW_TOP=$(SLICE_TOP) VIEW_MACRO_LEFS="$(MACRO_LEFS)" VIEW_MACRO_LIBS="$(MACRO_LIB_FILES)" \
	VIEW_SDC=$(SLICE_VIEWS)/views.sdc VIEW_SPEF=$(SLICE_BUILD)/9_final.spef STAGE_INPUT=$(SLICE_BUILD)/9_final.odb \
	$(PNR) $(PNR_LOG) $(SLICE_VIEWS)/$(1).log flow/views.tcl > /dev/null || { tail -5 $(SLICE_VIEWS)/$(1).log; exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(SLICE_VIEWS)/$(1).log; then echo "view $(1): a constraint matches nothing"; exit 1; fi
endef

$(SLICE_VIEWS)/$(SLICE_TOP)_ss.lib: $(SLICE_VIEWS)/views.sdc
	$(call slice_view,ss,$(SLOW_LIB_FILES))

$(SLICE_VIEWS)/$(SLICE_TOP)_tt.lib $(SLICE_VIEWS)/$(SLICE_TOP).lef &: $(SLICE_VIEWS)/views.sdc
	$(call slice_view,tt,$(TYPICAL_LIB_FILES),$(SLICE_VIEWS)/$(SLICE_TOP).lef)

$(SLICE_VIEWS)/$(SLICE_TOP)_ff.lib: $(SLICE_VIEWS)/views.sdc
	$(call slice_view,ff,$(FAST_LIB_FILES))

# Picture of the routed slice
$(SLICE_BUILD)/final.png: $(SLICE_BUILD)/9_final.odb flow/slice/picture.tcl
	@PICTURE_DEF=$(SLICE_BUILD)/9_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(THREADS) -exit flow/slice/picture.tcl > $(SLICE_BUILD)/logs/picture_final.log 2>&1

# Faults that the route and finish checks must stop
.PHONY: check-route-faults
check-route-faults: $(SLICE_BUILD)/8_route.odb
	@rm -rf $(SLICE_FAULTS)/route && mkdir -p $(SLICE_FAULTS)/route
	$(call expect_failure,overflow,export STAGE_REPORTS=$(SLICE_FAULTS)/route && \
	  STAGE_INPUT=$(SLICE_BUILD)/6_cts.odb STAGE_OUT=$(SLICE_FAULTS)/route/blocked $(PNR) flow/slice/plant_blockage.tcl && \
	  STAGE_INPUT=$(SLICE_FAULTS)/route/blocked.odb STAGE_OUT=$(SLICE_FAULTS)/route/7_global_route $(PNR) flow/slice/global_route.tcl,global route overflows)
	$(call expect_failure,unrouted,STAGE_REPORTS=$(SLICE_FAULTS)/route STAGE_INPUT=$(SLICE_BUILD)/7_global_route.odb \
	  STAGE_OUT=$(SLICE_FAULTS)/route/unrouted $(PNR) flow/slice/finish.tcl,nets have no wires)
	$(call expect_failure,short,export STAGE_REPORTS=$(SLICE_FAULTS)/route && \
	  STAGE_INPUT=$(SLICE_BUILD)/8_route.odb STAGE_OUT=$(SLICE_FAULTS)/route/shorted $(PNR) flow/slice/plant_short.tcl && \
	  STAGE_INPUT=$(SLICE_FAULTS)/route/shorted.odb STAGE_OUT=$(SLICE_FAULTS)/route/9_final $(PNR) flow/slice/finish.tcl,routing violations)
	$(call expect_failure,layout,klayout -zz -r flow/gds.py -rd design_def=$(SLICE_BUILD)/9_final.def \
	  -rd out=$(SLICE_FAULTS)/route/empty.gds -rd top=$(SLICE_TOP) -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="" -rd parts="",cells without a layout)
	@echo "check-route-faults: 4 passed, 0 failed"

# Small picture of the routed slice for the README
$(SLICE_BUILD)/final_small.png: $(SLICE_BUILD)/9_final.odb flow/slice/picture.tcl
	PICTURE_DEF=$(SLICE_BUILD)/9_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(THREADS) -exit flow/slice/picture.tcl > $(SLICE_BUILD)/logs/picture_small.log 2>&1

.PHONY: cts-slice global-route-slice route-slice mend-slice final-slice gds-slice views-slice picture-final-slice picture-small-slice
picture-small-slice: $(SLICE_BUILD)/final_small.png
cts-slice: $(SLICE_BUILD)/6_cts.odb
global-route-slice: $(SLICE_BUILD)/7_global_route.odb
route-slice: $(SLICE_BUILD)/8_route.odb
mend-slice: $(SLICE_BUILD)/8_mend.odb
final-slice: $(SLICE_BUILD)/9_final.odb
gds-slice: $(SLICE_BUILD)/9_final.gds
views-slice: $(SLICE_VIEW_NAMES)
picture-final-slice: $(SLICE_BUILD)/final.png

# Cells by unit
# Each unit of the slice is synthesized alone with the slice's settings, and the table lists its cells and registers;
# the slice's own logic is the whole slice less the units. The hash scheduler's figure includes its engines.
SLICE_UNITS = hash_engine hash_sched wire_table issue_window label_prep assembly record_port xchg_port free_queue label_bank
SLICE_SIZES = $(SLICE_BUILD)/sizes

$(SLICE_SIZES)/%/synth.v: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl
	$(call synthesize,$*,$(SLICE_RTL),$(SLICE_SDC),$(SLICE_SIZES)/$*)

$(SLICE_SIZES)/sizes.txt: $(foreach unit,$(SLICE_UNITS),$(SLICE_SIZES)/$(unit)/synth.v) $(SLICE_NETLIST) flow/unit_sizes.py
	python3 flow/unit_sizes.py --slice $(SLICE_BUILD)/synth --units $(SLICE_SIZES) $(SLICE_UNITS) > $@
	cat $@

.PHONY: sizes-slice
sizes-slice: $(SLICE_SIZES)/sizes.txt
