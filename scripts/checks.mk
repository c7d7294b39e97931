# Project checks

# ---------------------------------------------------------------------------------------------------------------
# Layout and timing checks
# ---------------------------------------------------------------------------------------------------------------

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_CHECKS = $(BUILD)/checks
LAYOUT_FAULTS = $(LAYOUT_CHECKS)/faults
LAYOUT_JOBS ?= 2

# Inputs of both levels
CHECK_SLICE = $(BUILD)/gce_slice
CHECK_CLUSTER = $(BUILD)/gce_cluster
CHECK_SLICE_START ?= $(CHECK_SLICE)/1_floorplan.def
CHECK_SLICE_PLACED ?= $(CHECK_SLICE)/5_placed.def
CHECK_SLICE_DEF ?= $(CHECK_SLICE)/9_final.def
CHECK_CLUSTER_DEF ?= $(CHECK_CLUSTER)/9_final.def
CHECK_SLICE_NETLIST ?= $(CHECK_SLICE)/9_final.v
CHECK_CLUSTER_NETLIST ?= $(CHECK_CLUSTER)/9_final.v
CHECK_SLICE_SPEF ?= $(CHECK_SLICE)/9_final.spef
CHECK_CLUSTER_SPEF ?= $(CHECK_CLUSTER)/9_final.spef
CHECK_FLOORPLAN ?= $(CHECK_CLUSTER)/floorplan.txt
CHECK_SLICE_RUNS ?= $(BUILD)/signoff/gce_slice*
CHECK_CLUSTER_RUNS ?= $(BUILD)/signoff/gce_cluster
CHECK_POWER_TABLE ?= $(firstword $(wildcard $(BUILD)/signoff/gce_slice/power/instances.tsv) \
  $(BUILD)/signoff/gce_slice.timing/power/instances.tsv)
CHECK_FLAT ?= $(LAYOUT_CHECKS)/flat_timing
CHECK_FLAT_CONFIG ?= signoff/gce_cluster.toml
CHECK_FLAT_COPIES ?= 8
CHECK_HUB ?= u_label_xbar

# Views
CHECK_CELL_LEFS = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CHECK_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(CHECK_SLICE)/views/gce_slice.lef

# Fault runs
# Each plants a fault in a copy under $(LAYOUT_FAULTS), runs the check on it and passes only if the check fails for
# the planted reason. A fault that cannot be planted fails the run.
# $(1) check name, $(2) commands that plant the fault
define plant_fault
	@mkdir -p $(LAYOUT_FAULTS)
	@echo "$(1)-fault: planting the fault"
	@{ $(2); } || { echo "$(1)-fault: FAIL (the fault could not be planted)"; exit 1; }
endef

# $(1) check name, $(2) check command, $(3) phrase that the failure must print
define expect_fault
	@echo "$(1)-fault: running $(1) on the doctored copy"
	@$(2) > $(LAYOUT_FAULTS)/$(1).log 2>&1; code=$$?; cat $(LAYOUT_FAULTS)/$(1).log; \
	if [ $$code -ne 0 ] && grep -q -- '$(3)' $(LAYOUT_FAULTS)/$(1).log; then \
	  echo "$(1)-fault: PASS (the check failed on the planted fault)"; \
	else echo "$(1)-fault: FAIL (the check did not fail on the planted fault)"; exit 1; fi
endef

.PHONY: layout-checks layout-faults slvt-share utilization flat-timing skew ir-clock keepout sram-power \
  exchange-latency slvt-share-fault utilization-fault flat-timing-fault skew-fault ir-clock-fault keepout-fault \
  bumps-fault sram-power-fault exchange-latency-fault spares spares-fault row-rails row-rails-fault
layout-checks: slvt-share utilization flat-timing skew ir-clock keepout sram-power exchange-latency row-rails \
  power-breakdown $(if $(filter on,$(SPARES)),spares)
layout-faults: slvt-share-fault utilization-fault flat-timing-fault skew-fault ir-clock-fault keepout-fault \
  bumps-fault sram-power-fault exchange-latency-fault row-rails-fault power-breakdown-fault \
  $(if $(filter on,$(SPARES)),spares-fault)

# SLVT share by level
SLVT_SHARE = python3 scripts/check_slvt_share.py --lef $(CHECK_CELL_LEFS) --copies 8 --limit-pct 28
slvt-share:
	$(SLVT_SHARE) --slice $(CHECK_SLICE_NETLIST) --cluster $(CHECK_CLUSTER_NETLIST)

# Swap every low-Vt logic cell of the slice for its SLVT twin
slvt-share-fault:
	$(call plant_fault,slvt-share,test -s $(CHECK_SLICE_NETLIST) && \
	  sed -E '/FILLER|TAPCELL|DECAP/!s/_ASAP7_75t_L /_ASAP7_75t_SL /' $(CHECK_SLICE_NETLIST) > $(LAYOUT_FAULTS)/slice_slvt.v)
	$(call expect_fault,slvt-share,$(SLVT_SHARE) --slice $(LAYOUT_FAULTS)/slice_slvt.v --cluster $(CHECK_CLUSTER_NETLIST),slice has)

# Utilization and outline of both levels
# The outline table states each revision's outlines and the slice's utilization band at the floorplan; OUTLINE names
# the row that the layout must match.
CHECK_OUTLINES ?= flow/outlines.txt
CHECK_OUTLINE ?= $(OUTLINE)
UTILIZATION = python3 scripts/check_utilization.py --lef $(CHECK_LEFS) --outlines $(CHECK_OUTLINES)
utilization:
	$(UTILIZATION) --outline $(CHECK_OUTLINE) --slice-start $(CHECK_SLICE_START) --slice-placed $(CHECK_SLICE_PLACED) \
	  --slice-final $(CHECK_SLICE_DEF) --cluster $(CHECK_CLUSTER_DEF)

# Take the label banks out of the placed slice; then give the slice's and the cluster's outlines one grid step more
# (a site pair, 0.432 um, in width; two rows, 0.54 um, in height), and hold both levels to another row of the table
# (another revision's outline, such as the 1.0 outline once the derivative is the default)
OTHER_OUTLINE = $(firstword $(filter-out $(CHECK_OUTLINE),$(shell awk '!/^\#/ && NF { print $$1 }' $(CHECK_OUTLINES))))
utilization-fault:
	$(call plant_fault,utilization,grep -q ' fakeram_256x128 ' $(CHECK_SLICE_START) && \
	  grep -v ' fakeram_256x128 ' $(CHECK_SLICE_START) > $(LAYOUT_FAULTS)/slice_no_banks.def)
	$(call expect_fault,utilization,$(UTILIZATION) --outline $(CHECK_OUTLINE) \
	  --slice-start $(LAYOUT_FAULTS)/slice_no_banks.def --cluster $(CHECK_CLUSTER_DEF),the slice at the floorplan is at)
	$(call plant_fault,outline-slice-wider,python3 scripts/doctor_outline.py $(CHECK_SLICE_START) \
	  $(LAYOUT_FAULTS)/slice_wider.def --step-x 0.432)
	$(call expect_fault,outline-slice-wider,$(UTILIZATION) --outline $(CHECK_OUTLINE) \
	  --slice-start $(LAYOUT_FAULTS)/slice_wider.def --cluster $(CHECK_CLUSTER_DEF),is not the stated)
	$(call plant_fault,outline-slice-taller,python3 scripts/doctor_outline.py $(CHECK_SLICE_START) \
	  $(LAYOUT_FAULTS)/slice_taller.def --step-y 0.54)
	$(call expect_fault,outline-slice-taller,$(UTILIZATION) --outline $(CHECK_OUTLINE) \
	  --slice-start $(LAYOUT_FAULTS)/slice_taller.def --cluster $(CHECK_CLUSTER_DEF),is not the stated)
	$(call plant_fault,outline-cluster-taller,python3 scripts/doctor_outline.py $(CHECK_CLUSTER_DEF) \
	  $(LAYOUT_FAULTS)/cluster_taller.def --step-y 0.27)
	$(call expect_fault,outline-cluster-taller,$(UTILIZATION) --outline $(CHECK_OUTLINE) \
	  --slice-start $(CHECK_SLICE_START) --cluster $(LAYOUT_FAULTS)/cluster_taller.def,is not the stated)
	$(call plant_fault,outline-other,test -n "$(OTHER_OUTLINE)")
	$(call expect_fault,outline-other,$(UTILIZATION) --outline $(OTHER_OUTLINE) \
	  --slice-start $(CHECK_SLICE_START) --cluster $(CHECK_CLUSTER_DEF),is not the stated)

# Rows against the rails of both levels' final layouts: no row site where the grid has cut a rail along its row
ROW_RAILS = python3 scripts/row_rails.py
row-rails:
	$(ROW_RAILS) --level gce_slice --def $(CHECK_SLICE_DEF)
	$(ROW_RAILS) --level gce_cluster --def $(CHECK_CLUSTER_DEF)

# The cluster with the first spare base's rows, which ended only the rows that touch the keep-out at its edges
row-rails-fault:
	$(call plant_fault,row-rails,python3 scripts/doctor_rows.py $(CHECK_CLUSTER_DEF) $(LAYOUT_FAULTS)/cluster_first_rows.def \
	  --keepout $$(awk '$$1 == "keepout_um" { print $$2, $$3, $$4, $$5 }' $(CHECK_FLOORPLAN)))
	$(call expect_fault,row-rails,$(ROW_RAILS) --level gce_cluster --def $(LAYOUT_FAULTS)/cluster_first_rows.def,where a rail is cut)

# Spare cells of both levels against the specification's table
SPARES_CHECK = python3 scripts/check_spares.py --spec doc/spec.rst --lef $(CHECK_LEFS)
spares:
	$(SPARES_CHECK) --level gce_slice --def $(CHECK_SLICE_DEF)
	$(SPARES_CHECK) --level gce_cluster --def $(CHECK_CLUSTER_DEF)

# Take out one region's groups: the slice's engine band, and the top's AHB-Lite block at the middle of the spine; then
# take one spare flip-flop's clock pin off its group's tie net at each level
spares-fault:
	$(call plant_fault,spares-slice,python3 scripts/doctor_spares.py $(CHECK_SLICE_DEF) \
	  $(LAYOUT_FAULTS)/slice_band_spares.def --region engines)
	$(call expect_fault,spares-slice,$(SPARES_CHECK) --level gce_slice \
	  --def $(LAYOUT_FAULTS)/slice_band_spares.def,the specification states)
	$(call plant_fault,spares-cluster,python3 scripts/doctor_spares.py $(CHECK_CLUSTER_DEF) \
	  $(LAYOUT_FAULTS)/cluster_middle_spares.def --box 240 150 370 230)
	$(call expect_fault,spares-cluster,$(SPARES_CHECK) --level gce_cluster \
	  --def $(LAYOUT_FAULTS)/cluster_middle_spares.def,the specification states)
	$(call plant_fault,spare-clock-slice,python3 scripts/doctor_spares.py $(CHECK_SLICE_DEF) \
	  $(LAYOUT_FAULTS)/slice_spare_clock.def --cut-pin spare_g000_flop CLK)
	$(call expect_fault,spare-clock-slice,$(SPARES_CHECK) --level gce_slice \
	  --def $(LAYOUT_FAULTS)/slice_spare_clock.def,spare_g000_flop/CLK is unconnected)
	$(call plant_fault,spare-clock-cluster,python3 scripts/doctor_spares.py $(CHECK_CLUSTER_DEF) \
	  $(LAYOUT_FAULTS)/cluster_spare_clock.def --cut-pin spare_g000_flop CLK)
	$(call expect_fault,spare-clock-cluster,$(SPARES_CHECK) --level gce_cluster \
	  --def $(LAYOUT_FAULTS)/cluster_spare_clock.def,spare_g000_flop/CLK is unconnected)

# Flat timing, skew and exchange legs
# The three share one set of timer sessions, which rerun only when a netlist, parasitics or constraint changes.
FLAT_TIMING = python3 scripts/check_flat_timing.py --top gce_cluster --block gce_slice --copies $(CHECK_FLAT_COPIES) \
  --config $(CHECK_FLAT_CONFIG) --timer "$(FLAT_TIMER)" --lib-dir $(PLATFORM_DIR)/lib/NLDM --corners SS FF --jobs $(LAYOUT_JOBS) \
  --max-skew-ps 100 --hub $(CHECK_HUB) --max-cycles 7
FLAT_INPUTS = --top-netlist $(CHECK_CLUSTER_NETLIST) --top-spef $(CHECK_CLUSTER_SPEF) \
  --block-netlist $(CHECK_SLICE_NETLIST) --block-spef $(CHECK_SLICE_SPEF)
flat-timing:
	$(FLAT_TIMING) slack $(FLAT_INPUTS) --results $(CHECK_FLAT)

skew:
	$(FLAT_TIMING) skew $(FLAT_INPUTS) --results $(CHECK_FLAT)

exchange-latency:
	$(FLAT_TIMING) exchange $(FLAT_INPUTS) --results $(CHECK_FLAT)

# Copy the flat results of the last run and edit the slow functional result
# $(1) check name, $(2) folder, $(3) sed script
define doctor_flat
	$(call plant_fault,$(1),test -s $(CHECK_FLAT)/inputs.json && rm -rf $(LAYOUT_FAULTS)/$(2) && \
	  cp -r $(CHECK_FLAT) $(LAYOUT_FAULTS)/$(2) && sed -i -E '$(3)' $(LAYOUT_FAULTS)/$(2)/func/SS/result.txt)
endef

flat-timing-fault: flat-timing
	$(call doctor_flat,flat-timing,flat_slack,s/^setup_slack_ns .*/setup_slack_ns -0.050/)
	$(call expect_fault,flat-timing,$(FLAT_TIMING) slack $(FLAT_INPUTS) --results $(LAYOUT_FAULTS)/flat_slack,setup slack is)

skew-fault: flat-timing
	$(call doctor_flat,skew,flat_skew,s/^(arrival core_clk [0-9]+ )([-0-9.e]+)/\10.0/)
	$(call expect_fault,skew,$(FLAT_TIMING) skew $(FLAT_INPUTS) --results $(LAYOUT_FAULTS)/flat_skew,skew .* ps is over)

exchange-latency-fault: flat-timing
	$(call doctor_flat,exchange-latency,flat_exchange,s/^leg out ([0-9]+) [-0-9.e]+/leg out \1 -0.040/)
	$(call expect_fault,exchange-latency,$(FLAT_TIMING) exchange $(FLAT_INPUTS) --results $(LAYOUT_FAULTS)/flat_exchange,leg misses by)

# Static IR at the clock cells and each level's rail share
IR_CLOCK = python3 scripts/check_ir_clock.py --lef $(CHECK_LEFS) --clock-pct 1.6 --slice-pct 0.6 --cluster-pct 1.2 \
  --total-pct 2.4
ir-clock:
	$(IR_CLOCK) --slice-runs '$(CHECK_SLICE_RUNS)' --cluster-runs '$(CHECK_CLUSTER_RUNS)' \
	  --slice-def $(CHECK_SLICE_DEF) --cluster-def $(CHECK_CLUSTER_DEF) --maps $(BUILD)

# Raise the slice's VDD drop at every clock buffer to 1.5% of the supply
ir-clock-fault:
	$(call plant_fault,ir-clock,run=$$(ls -td $(CHECK_SLICE_RUNS)/ir 2>/dev/null | head -1) && test -n "$$run" && \
	  rm -rf $(LAYOUT_FAULTS)/ir_slice && mkdir -p $(LAYOUT_FAULTS)/ir_slice/ir && \
	  cp $$run/../report.json $(LAYOUT_FAULTS)/ir_slice/ && cp $$run/*.voltage.csv $(LAYOUT_FAULTS)/ir_slice/ir/ && \
	  python3 scripts/doctor_voltage.py $(LAYOUT_FAULTS)/ir_slice 'clkbuf_*' 1.5)
	$(call expect_fault,ir-clock,$(IR_CLOCK) --slice-runs $(LAYOUT_FAULTS)/ir_slice --cluster-runs '$(CHECK_CLUSTER_RUNS)' \
	  --slice-def $(CHECK_SLICE_DEF) --cluster-def $(CHECK_CLUSTER_DEF) --maps $(LAYOUT_FAULTS)/ir_maps,sees [0-9.]*%)

# Keep-out and bumps
KEEPOUT = $(LAYOUT_PYTHON) scripts/check_keepout.py --settings flow/cluster/settings.tcl --lef $(CHECK_LEFS)
keepout:
	$(KEEPOUT) --def $(CHECK_CLUSTER_DEF) --floorplan $(CHECK_FLOORPLAN)

# Move the spine's first standard cell into the middle of the keep-out; then take a row off the keep-out's box, its
# north edge a row lower (release 1.2's 19.98 um) and the whole box a row lower, in the DEF and the floorplan record
keepout-fault:
	$(call plant_fault,keepout,python3 scripts/doctor_keepout.py $(CHECK_CLUSTER_DEF) $(CHECK_FLOORPLAN) \
	  $(LAYOUT_FAULTS)/cluster_keepout.def)
	$(call expect_fault,keepout,$(KEEPOUT) --def $(LAYOUT_FAULTS)/cluster_keepout.def --floorplan $(CHECK_FLOORPLAN),overlap the keep-out)
	$(call plant_fault,keepout-short,python3 scripts/doctor_keepout_box.py --def $(CHECK_CLUSTER_DEF) \
	  --out $(LAYOUT_FAULTS)/cluster_keepout_short.def --floorplan $(CHECK_FLOORPLAN) \
	  --floorplan-out $(LAYOUT_FAULTS)/floorplan_keepout_short.txt --north -0.27)
	$(call expect_fault,keepout-short,$(KEEPOUT) --def $(LAYOUT_FAULTS)/cluster_keepout_short.def \
	  --floorplan $(LAYOUT_FAULTS)/floorplan_keepout_short.txt,a side shorter than)
	$(call plant_fault,keepout-low,python3 scripts/doctor_keepout_box.py --def $(CHECK_CLUSTER_DEF) \
	  --out $(LAYOUT_FAULTS)/cluster_keepout_low.def --floorplan $(CHECK_FLOORPLAN) \
	  --floorplan-out $(LAYOUT_FAULTS)/floorplan_keepout_low.txt --south -0.27 --north -0.27)
	$(call expect_fault,keepout-low,$(KEEPOUT) --def $(LAYOUT_FAULTS)/cluster_keepout_low.def \
	  --floorplan $(LAYOUT_FAULTS)/floorplan_keepout_low.txt,does not contain the)

# Give the first VDD bump to VSS, on the VSS strap under the same pad
bumps-fault:
	$(call plant_fault,bumps,python3 scripts/doctor_bumps.py $(CHECK_CLUSTER_DEF) $(LAYOUT_FAULTS)/cluster_bumps.def 6.25)
	$(call expect_fault,bumps,$(KEEPOUT) --def $(LAYOUT_FAULTS)/cluster_bumps.def --floorplan $(CHECK_FLOORPLAN),do not alternate)

# Power of the label banks in the sign-off's table
SRAM_POWER = python3 scripts/check_sram_power.py --config signoff/gce_slice.toml --def $(CHECK_SLICE_DEF) \
  --master fakeram_256x128 --expect-mw 3.0
sram-power:
	$(SRAM_POWER) --instances $(CHECK_POWER_TABLE)

# Give the first label bank a milliwatt of its own
sram-power-fault:
	$(call plant_fault,sram-power,grep -q 'fakeram_256x128' $(CHECK_POWER_TABLE) && \
	  awk -F '\t' 'BEGIN { OFS = "\t" } $$2 == "fakeram_256x128" && !done { $$3 = $$3 + 0.001; done = 1 } { print }' \
	  $(CHECK_POWER_TABLE) > $(LAYOUT_FAULTS)/instances.tsv)
	$(call expect_fault,sram-power,$(SRAM_POWER) --instances $(LAYOUT_FAULTS)/instances.tsv,counts [0-9.]* mW)

# ---------------------------------------------------------------------------------------------------------------
# Simulation checks
# ---------------------------------------------------------------------------------------------------------------

ifndef SIM_FOUR_STATE
include tools/tools.mk
endif
ifndef SLOW_LIB_FILES
include flow/common.mk
endif

SIM_CHECKS = $(BUILD)/sim_checks
SIM_FAULTS = $(SIM_CHECKS)/faults

# Netlists of both levels, the routed one where it exists
SIM_SLICE = $(BUILD)/gce_slice
SIM_CLUSTER = $(BUILD)/gce_cluster
SIM_SLICE_NETLIST ?= $(firstword $(wildcard $(SIM_SLICE)/9_final.v) $(SIM_SLICE)/4_global.v)
SIM_CLUSTER_NETLIST ?= $(firstword $(wildcard $(SIM_CLUSTER)/9_final.v) $(SIM_CLUSTER)/4_global.v)
SIM_SLICE_CHAINS ?= $(SIM_SLICE)/4_global.chains
SIM_CLUSTER_CHAINS ?= $(wildcard $(SIM_CLUSTER)/4_global.chains)
SIM_CLUSTER_RTL ?= $(sort $(wildcard rtl/*.sv))

# Cell models from the flow's Liberty, with the fillers and taps from the cell views
SIM_CELL_VIEWS = $(addprefix --lib ,$(SLOW_LIB_FILES) $(MACRO_LIB_FILES)) $(addprefix --lef ,$(CELL_LEFS))
CELL_MODELS = python3 scripts/cell_models.py $(SIM_CELL_VIEWS)

# Shift runs
SCAN_SIMULATOR ?= $(SIM_FOUR_STATE)
SCAN_SHIFT = python3 scripts/scan_shift.py --simulator "$(SCAN_SIMULATOR)" --max-length 2000 --threads 4
SCAN_SLICE_CHAINS = 6
SCAN_CLUSTER_CHAINS = 54
SCAN_SLICE_EXPECT = $(foreach slice,0 1 2 3 4 5 6 7,--expect $(SIM_SLICE_CHAINS)@$(shell echo $$(( 6 * $(slice) + 6 ))))

# Run a check and end on its verdict: name, commands
define sim_verdict
	@echo "$(1): started"
	@start=$$(date +%s); \
	if { $(2); }; then echo "$(1): PASS ($$(( $$(date +%s) - start )) s)"; \
	else echo "$(1): FAIL ($$(( $$(date +%s) - start )) s)"; exit 1; fi
endef

# Run a check on a planted fault and pass only if it fails with the expected complaint: name, commands, complaint
define sim_fault
	@echo "$(1): running the check on a planted fault"
	@mkdir -p $(SIM_FAULTS)
	@{ $(2); } > $(SIM_FAULTS)/$(1).log 2>&1; code=$$?; grep -a -E '^(scan shift|chain|plant fault)|reset bench' \
	  $(SIM_FAULTS)/$(1).log | tail -n 24; \
	if [ $$code -ne 0 ] && grep -a -q -- '$(3)' $(SIM_FAULTS)/$(1).log; then echo "$(1): PASS, the fault was caught"; \
	else echo "$(1): FAIL, the check did not stop the fault"; exit 1; fi
endef

.PHONY: sim-checks sim-faults flush-slice flush-cluster reset-x flush-fault reset-x-fault
sim-checks: flush-slice flush-cluster reset-x
sim-faults: flush-fault reset-x-fault

# Shift through the slice's chains
# The netlist after the stitch stands in while the routed one is missing.
flush-slice:
	$(call sim_verdict,flush-slice,echo "flush-slice: netlist $(SIM_SLICE_NETLIST)" && \
	  ls $(SIM_SLICE_NETLIST) > /dev/null && mkdir -p $(SIM_CHECKS)/scan_slice && \
	  $(CELL_MODELS) --netlist $(SIM_SLICE_NETLIST) -o $(SIM_CHECKS)/scan_slice/cells.v && \
	  $(SCAN_SHIFT) --top gce_slice --netlist $(SIM_SLICE_NETLIST) --models $(SIM_CHECKS)/scan_slice/cells.v \
	    --clock core_clk --chains $(SCAN_SLICE_CHAINS) --expect $(SIM_SLICE_CHAINS) --work $(SIM_CHECKS)/scan_slice)

# Shift through the cluster's own chains and the slices' chains behind its scan ports, both clocks on the shift clock
flush-cluster:
	$(call sim_verdict,flush-cluster,echo "flush-cluster: netlists $(SIM_CLUSTER_NETLIST) $(SIM_SLICE_NETLIST)" && \
	  ls $(SIM_CLUSTER_NETLIST) $(SIM_SLICE_NETLIST) > /dev/null && mkdir -p $(SIM_CHECKS)/scan_cluster && \
	  $(CELL_MODELS) --netlist $(SIM_CLUSTER_NETLIST) --netlist $(SIM_SLICE_NETLIST) \
	    -o $(SIM_CHECKS)/scan_cluster/cells.v && \
	  $(SCAN_SHIFT) --top gce_cluster --netlist $(SIM_CLUSTER_NETLIST) --netlist $(SIM_SLICE_NETLIST) \
	    --models $(SIM_CHECKS)/scan_cluster/cells.v --clock core_clk --clock fab_clk --chains $(SCAN_CLUSTER_CHAINS) \
	    $(addprefix --expect ,$(SIM_CLUSTER_CHAINS)) $(SCAN_SLICE_EXPECT) --work $(SIM_CHECKS)/scan_cluster)

# Cut one link of a slice chain
flush-fault:
	$(call sim_fault,flush-fault,ls $(SIM_SLICE_NETLIST) > /dev/null && mkdir -p $(SIM_FAULTS)/scan && \
	  python3 scripts/plant_fault.py cut-chain $(SIM_SLICE_NETLIST) $(SIM_FAULTS)/scan/slice_cut.v && \
	  $(CELL_MODELS) --netlist $(SIM_FAULTS)/scan/slice_cut.v -o $(SIM_FAULTS)/scan/cells.v && \
	  $(SCAN_SHIFT) --top gce_slice --netlist $(SIM_FAULTS)/scan/slice_cut.v --models $(SIM_FAULTS)/scan/cells.v \
	    --clock core_clk --chains $(SCAN_SLICE_CHAINS) --expect $(SIM_SLICE_CHAINS) --work $(SIM_FAULTS)/scan,broken)

# Reset from unknown state
# Each bench holds both resets for their minimum lengths with the clocks running, then samples every control output.
RESET_RUN = $(SIM_FOUR_STATE) reset_bench
define reset_run
$(RESET_RUN) $(2) > $(1) 2>&1; code=$$?; grep -a 'reset bench' $(1); \
  [ $$code -eq 0 ] && grep -a -q 'reset bench: PASS' $(1)
endef

reset-x:
	$(call sim_verdict,reset-x,mkdir -p $(SIM_CHECKS)/reset && \
	  $(CELL_MODELS) --cell ICGx1_ASAP7_75t_L --cell fakeram_256x128 -o $(SIM_CHECKS)/reset/rtl_cells.v && \
	  echo "reset-x: cluster RTL" && \
	  $(call reset_run,$(SIM_CHECKS)/reset/cluster.log,$(SIM_CHECKS)/reset/rtl_cells.v $(SIM_CLUSTER_RTL) \
	    scripts/reset/cluster_bench.sv) && \
	  echo "reset-x: slice netlist $(SIM_SLICE_NETLIST)" && ls $(SIM_SLICE_NETLIST) > /dev/null && \
	  $(CELL_MODELS) --netlist $(SIM_SLICE_NETLIST) -o $(SIM_CHECKS)/reset/slice_cells.v && \
	  $(call reset_run,$(SIM_CHECKS)/reset/slice.log,$(SIM_CHECKS)/reset/slice_cells.v $(SIM_SLICE_NETLIST) \
	    scripts/reset/slice_bench.sv))

# Leave a valid flop unreset in the RTL, and hold the slice's idle flop in the netlist
reset-x-fault:
	$(call sim_fault,reset-x-fault-rtl,rm -rf $(SIM_FAULTS)/reset && mkdir -p $(SIM_FAULTS)/reset/rtl && \
	  cp $(SIM_CLUSTER_RTL) $(SIM_FAULTS)/reset/rtl/ && \
	  python3 scripts/plant_fault.py drop-reset rtl/skid_buffer.sv $(SIM_FAULTS)/reset/rtl/skid_buffer.sv \
	    --name out_valid && \
	  $(CELL_MODELS) --cell ICGx1_ASAP7_75t_L --cell fakeram_256x128 -o $(SIM_FAULTS)/reset/rtl_cells.v && \
	  $(call reset_run,$(SIM_FAULTS)/reset/cluster.log,$(SIM_FAULTS)/reset/rtl_cells.v \
	    $(addprefix $(SIM_FAULTS)/reset/,$(SIM_CLUSTER_RTL)) scripts/reset/cluster_bench.sv),unknown control output)
	$(call sim_fault,reset-x-fault-netlist,ls $(SIM_SLICE_NETLIST) > /dev/null && mkdir -p $(SIM_FAULTS)/reset && \
	  python3 scripts/plant_fault.py hold-flop $(SIM_SLICE_NETLIST) $(SIM_FAULTS)/reset/slice_hold.v --name cmd_idle && \
	  $(CELL_MODELS) --netlist $(SIM_FAULTS)/reset/slice_hold.v -o $(SIM_FAULTS)/reset/slice_cells.v && \
	  $(call reset_run,$(SIM_FAULTS)/reset/slice.log,$(SIM_FAULTS)/reset/slice_cells.v $(SIM_FAULTS)/reset/slice_hold.v \
	    scripts/reset/slice_bench.sv),unknown control output)

# ---------------------------------------------------------------------------------------------------------------
# Power breakdown of both levels from the sign-off runs' power reports
# ---------------------------------------------------------------------------------------------------------------
# The slice, the base cluster and the cluster with ECO 1, which is the one handed off.
# Writes POWER_TABLE (reStructuredText, generated); fails when a report or figure is missing, a line does not parse,
# or the table's sums miss the report's totals by kind and group
POWER_TABLE ?= $(LAYOUT_CHECKS)/power_breakdown.rst
POWER_SLICE_RUN ?= $(BUILD)/signoff/gce_slice
POWER_CLUSTER_RUN ?= $(BUILD)/signoff/gce_cluster
POWER_ECO_RUN ?= $(BUILD)/signoff/gce_cluster_eco
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --macro fakeram_256x128 --slices 8 \
  --limits signoff/gce_slice.limits.toml
.PHONY: power-breakdown power-breakdown-fault
power-breakdown:
	@mkdir -p $(dir $(POWER_TABLE))
	$(POWER_BREAKDOWN) --run gce_slice=$(POWER_SLICE_RUN) --run gce_cluster=$(POWER_CLUSTER_RUN) \
	  --run gce_cluster_eco=$(POWER_ECO_RUN) --out $(POWER_TABLE)

# Drop the slice's BUFx8 cells from a copy of its power table: the clock network and the kinds then miss the report
power-breakdown-fault:
	$(call plant_fault,power-breakdown,rm -rf $(LAYOUT_FAULTS)/power_slice && mkdir -p $(LAYOUT_FAULTS)/power_slice/power && \
	  cp $(POWER_SLICE_RUN)/report.json $(LAYOUT_FAULTS)/power_slice/ && \
	  cp $(POWER_SLICE_RUN)/power/clocks.log $(LAYOUT_FAULTS)/power_slice/power/ && \
	  grep -q 'BUFx8_ASAP7' $(POWER_SLICE_RUN)/power/instances.tsv && \
	  grep -v 'BUFx8_ASAP7' $(POWER_SLICE_RUN)/power/instances.tsv > $(LAYOUT_FAULTS)/power_slice/power/instances.tsv)
	$(call expect_fault,power-breakdown,$(POWER_BREAKDOWN) --run gce_slice=$(LAYOUT_FAULTS)/power_slice \
	  --out $(LAYOUT_FAULTS)/power_breakdown.rst,the report gives)
