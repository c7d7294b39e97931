# Hand-off views, constraints and reports of both levels

HANDOFF = $(BUILD)/handoff
HANDOFF_SIGNOFF = $(BUILD)/signoff
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_TIMER = openroad -no_splash -threads 1 -exit
HANDOFF_SCRIPTS = flow/handoff
HANDOFF_LEVELS = $(SLICE_TOP) $(CLUSTER_TOP)

# Verdicts of the sign-off runs that the hand-off accepts
HANDOFF_VERDICTS = PASS

# Largest difference between a port's slack in the hand-off views and in sign-off's own timing
# Both read the same netlist, parasitics and libraries in the same timer, so only the rounding of the folded clock
# arrivals (1 fs) should part them. The 2 ps leave room for another build of the timer.
HANDOFF_TOLERANCE_PS = 2

# Pins of the slices that the cluster's leg reports group, as a name and a pattern each
HANDOFF_LEGS = exchange x* command cmd_*

lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# Kit views of a corner, the sequential ones from the run-time copies below
HANDOFF_KIT = $(HANDOFF)/kit
kit_libs = $(if $(filter SS,$(1)),$(SLOW_LIB_FILES),$(if $(filter TT,$(1)),$(TYPICAL_LIB_FILES),$(FAST_LIB_FILES)))
corner_libs = $(foreach lib,$(call kit_libs,$(1)), \
  $(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_KIT)/$(notdir $(lib)),$(lib)))

# Sequential views whose clock gates pass the clock in shift mode
# The kit conditions each clock gate's CLK to GCLK arc on the enable or the scan enable, which the timer takes as cut
# when scan_en is held at 1, so the registers behind a gate would go unclocked in shift mode. The copies drop that
# condition, as sign-off's own copies do.
$(HANDOFF_KIT)/%.lib: $(SLOW_LIB_DIR)/%.lib $(HANDOFF_SCRIPTS)/icg_view.py
	@mkdir -p $(@D)
	python3 $(HANDOFF_SCRIPTS)/icg_view.py $< $@

# Macro views of each level, the Liberty with CORNER in place of ss, tt or ff
$(SLICE_TOP)_HANDOFF_BUILD = $(SLICE_BUILD)
$(SLICE_TOP)_HANDOFF_MACRO_LEFS = $(MACRO_LEFS)
$(SLICE_TOP)_HANDOFF_MACRO_LIBS = $(MACRO_LIB_FILES)
# The cluster goes out with ECO 1, from the ECO's layout and its own sign-off run
HANDOFF_CLUSTER_BUILD ?= $(ECO_BUILD)
HANDOFF_CLUSTER_RUN ?= gce_cluster_eco
$(SLICE_TOP)_HANDOFF_RUN = $(HANDOFF_SIGNOFF)/$(SLICE_TOP)
$(CLUSTER_TOP)_HANDOFF_RUN = $(HANDOFF_SIGNOFF)/$(HANDOFF_CLUSTER_RUN)
$(CLUSTER_TOP)_HANDOFF_BUILD = $(HANDOFF_CLUSTER_BUILD)
$(CLUSTER_TOP)_HANDOFF_MACRO_LEFS = $(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP).lef
$(CLUSTER_TOP)_HANDOFF_MACRO_LIBS = $(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP)_CORNER.lib
$(CLUSTER_TOP)_HANDOFF_BLOCK = $(SLICE_TOP)

# Views of one level
# $(1) top
define handoff_level
$(1)_HANDOFF_LEFS = $(TECH_LEF) $(CELL_LEFS) $$($(1)_HANDOFF_MACRO_LEFS)
$(1)_HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .lef _ss.lib _tt.lib _ff.lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(call lower,$(corner)).spef) $(HANDOFF)/$(1)/pins.txt
$(1)_HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF)/$(1)/$(1)_$(mode)_$(call lower,$(corner)).sdc))
$(1)_HANDOFF_TIMING = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF)/$(1)/timing/$(mode)/$(corner)/paths.rpt))

# Check that sign-off judged this very layout
$(HANDOFF)/$(1)/signoff.txt: $$($(1)_HANDOFF_RUN)/report.json $$($(1)_HANDOFF_BUILD)/9_final.def \
  $(HANDOFF_SCRIPTS)/signoff_run.py
	@mkdir -p $$(@D)
	python3 $(HANDOFF_SCRIPTS)/signoff_run.py --report $$< --build $(BUILD) --verdicts $(HANDOFF_VERDICTS) -o $$@

# Layout, netlist, abstract and timing views
$(HANDOFF)/$(1)/$(1).gds: $$($(1)_HANDOFF_BUILD)/9_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $$($(1)_HANDOFF_BUILD)/9_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $$($(1)_HANDOFF_BUILD)/views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $$($(1)_HANDOFF_BUILD)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# Pins by edge and layer, and the supply pins
# The cluster's supply pins must be its bumps on M9, and the slice's its M6 straps.
$(HANDOFF)/$(1)/pins.txt: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF_SCRIPTS)/abstract.py $(CLUSTER_BUMPS_TOML)
	python3 $(HANDOFF_SCRIPTS)/abstract.py --lef $$< --macro $(1) \
	  $(if $(filter $(CLUSTER_TOP),$(1)),--bumps $(CLUSTER_BUMPS_TOML) --supply-layer M9,--supply-layer M6) -o $$@

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_parasitics,$(1),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_corner,$(1),$(mode),$(corner)))))
endef

# Sign-off's parasitics of one corner
# $(1) top, $(2) corner
define handoff_parasitics
$(HANDOFF)/$(1)/$(1)_$(call lower,$(2)).spef: $(HANDOFF)/$(1)/signoff.txt
	cp $$($(1)_HANDOFF_RUN)/parasitics/$(2).spef $$@
endef

# Constraints and timing reports of one mode and corner
# $(1) top, $(2) mode, $(3) corner
define handoff_corner
$(1)_$(2)_$(3)_LIBS = $(call corner_libs,$(3)) $(subst CORNER,$(call lower,$(3)),$($(1)_HANDOFF_MACRO_LIBS))
$(1)_$(2)_$(3)_SESSION = HANDOFF_TOP=$(1) HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v \
  HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(call lower,$(3)).spef HANDOFF_LEFS="$$($(1)_HANDOFF_LEFS)" \
  HANDOFF_LIBS="$$($(1)_$(2)_$(3)_LIBS)" HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3)

# Constraints with the clock arrivals of this corner folded in
$(HANDOFF)/$(1)/$(1)_$(2)_$(call lower,$(3)).sdc: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(call lower,$(3)).spef \
  $(wildcard constraints/$(1)*.sdc) $(filter $(HANDOFF)/%,$($(1)_HANDOFF_MACRO_LEFS)) \
  $$(filter $(HANDOFF)/%,$$($(1)_$(2)_$(3)_LIBS)) $(addprefix $(HANDOFF_SCRIPTS)/,design.tcl sdc.tcl sdc.py)
	@mkdir -p $(HANDOFF)/$(1)/work
	@echo "handoff: constraints of $(1) in $(2) at $(3)"
	@$$($(1)_$(2)_$(3)_SESSION) HANDOFF_MODE_SDC=constraints/$(1)_$(2).sdc HANDOFF_WORK=$(HANDOFF)/$(1)/work/$(2)_$(3) \
	  $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/sdc.tcl > $(HANDOFF)/$(1)/work/$(2)_$(3).log 2>&1 || \
	  { tail -5 $(HANDOFF)/$(1)/work/$(2)_$(3).log; exit 1; }
	@grep '^handoff:' $(HANDOFF)/$(1)/work/$(2)_$(3).log
	@python3 $(HANDOFF_SCRIPTS)/sdc.py --raw $(HANDOFF)/$(1)/work/$(2)_$(3).raw.sdc \
	  --table $(HANDOFF)/$(1)/work/$(2)_$(3).tsv --source constraints/$(1)_$(2).sdc --top $(1) --corner $(3) -o $$@

# Timing reports from the hand-off views
$(HANDOFF)/$(1)/timing/$(2)/$(3)/paths.rpt: $(HANDOFF)/$(1)/$(1)_$(2)_$(call lower,$(3)).sdc \
  $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(call lower,$(3)).spef $$(filter $(HANDOFF)/%,$$($(1)_$(2)_$(3)_LIBS)) \
  $(addprefix $(HANDOFF_SCRIPTS)/,design.tcl timing.tcl)
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "handoff: timing $(1) in $(2) at $(3)"
	@$$($(1)_$(2)_$(3)_SESSION) HANDOFF_MODE_SDC=$$< HANDOFF_WORK=$$(@D) HANDOFF_BLOCK=$($(1)_HANDOFF_BLOCK) \
	  HANDOFF_LEGS="$(HANDOFF_LEGS)" $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/timing.tcl > $$(@D)/timer.log 2>&1 || \
	  { tail -5 $$(@D)/timer.log; rm -f $$@; exit 1; }
	@grep '^handoff: $(1)' $$(@D)/timer.log
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Sign-off writes these
$(HANDOFF_SIGNOFF)/%/report.json:
	@echo "handoff: $@ is missing; run the level's whole sign-off first (make signoff)"; exit 1

.PHONY: handoff handoff-views handoff-timing handoff-ir handoff-readback
handoff-views: $(foreach level,$(HANDOFF_LEVELS),$($(level)_HANDOFF_VIEWS) $($(level)_HANDOFF_SDCS))
	@echo "handoff: views and constraints of $(HANDOFF_LEVELS) in $(HANDOFF)"

handoff-timing: $(foreach level,$(HANDOFF_LEVELS),$($(level)_HANDOFF_TIMING))
	@echo "handoff: timing reports in $(HANDOFF)/*/timing"

# Read the views back as the chip's timer would, and set their port timing against sign-off's
handoff-readback: handoff-timing
	python3 $(HANDOFF_SCRIPTS)/readback.py --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  --tolerance-ps $(HANDOFF_TOLERANCE_PS) --out $(HANDOFF) \
	  $(foreach level,$(HANDOFF_LEVELS),--level $(level) $(HANDOFF)/$(level)/timing $($(level)_HANDOFF_RUN))

# IR maps and reports at the workload, the clock cells over both levels, and power by group
# The clock-cell check is the project's own, with its limits from scripts/checks.mk.
$(HANDOFF)/ir/summary.rst: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/signoff.txt) \
  $(HANDOFF)/$(CLUSTER_TOP)/pins.txt $(HANDOFF_SCRIPTS)/summary.py scripts/check_ir_clock.py
	@rm -rf $(@D) && mkdir -p $(@D)
	@for level in $(HANDOFF_LEVELS); do for net in VDD VSS; do \
	  cp $(HANDOFF_SIGNOFF)/$$( [ $$level = $(CLUSTER_TOP) ] && echo $(HANDOFF_CLUSTER_RUN) || echo $$level )/ir/$$net.log \
	    $(@D)/$${level}_$$net.log || exit 1; done; done
	@echo "handoff: IR at the clock cells over both levels"
	@$(IR_CLOCK) --slice-runs $($(SLICE_TOP)_HANDOFF_RUN) --cluster-runs $($(CLUSTER_TOP)_HANDOFF_RUN) \
	  --slice-def $(SLICE_BUILD)/9_final.def --cluster-def $(HANDOFF_CLUSTER_BUILD)/9_final.def --maps $(@D) \
	  > $(@D)/ir_clock.log 2>&1; status=$$?; cat $(@D)/ir_clock.log; exit $$status
	python3 $(HANDOFF_SCRIPTS)/summary.py --ir-clock $(@D)/ir_clock.log --maps $(@D) \
	  --level $(SLICE_TOP) slice $($(SLICE_TOP)_HANDOFF_RUN) --level $(CLUSTER_TOP) cluster \
	  $($(CLUSTER_TOP)_HANDOFF_RUN) --pins $(HANDOFF)/$(CLUSTER_TOP)/pins.txt -o $@

handoff-ir: $(HANDOFF)/ir/summary.rst

# Spare cells of each level by type and place, for later ECOs
$(HANDOFF)/%/spares.txt: $(HANDOFF_SCRIPTS)/spare_list.py
	@mkdir -p $(@D)
	python3 $(HANDOFF_SCRIPTS)/spare_list.py --def $($*_HANDOFF_BUILD)/9_final.def --top $* -o $@

# Everything that goes to chip integration
handoff: gds-slice views-slice gds-eco views-eco
	@$(MAKE) --no-print-directory handoff-views $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/spares.txt)
	@$(MAKE) --no-print-directory handoff-ir
	@$(MAKE) --no-print-directory handoff-readback
	@echo "handoff: views, constraints, timing, IR and read-back of $(HANDOFF_LEVELS) in $(HANDOFF)"

# Faults that the hand-off checks must stop
# Each case plants one fault in a copy under $(HANDOFF_FAULTS), runs the check on it and passes only if the check fails
# with the expected complaint.
HANDOFF_FAULTS = $(HANDOFF)/faults
HANDOFF_FAULT_SDC = $(HANDOFF)/$(SLICE_TOP)/$(SLICE_TOP)_func_ss.sdc

# $(1) case, $(2) commands, $(3) complaint
define handoff_fault
	@echo "handoff fault $(1): running"
	@if { $(2); } > $(HANDOFF_FAULTS)/$(1).log 2>&1; then echo "handoff fault $(1): the check did not stop it"; exit 1; fi
	@grep -q -- '$(3)' $(HANDOFF_FAULTS)/$(1).log || \
	  { echo "handoff fault $(1): stopped, but not by the check"; tail -5 $(HANDOFF_FAULTS)/$(1).log; exit 1; }
	@echo "handoff fault $(1): caught"
endef

.PHONY: handoff-faults
handoff-faults: $(HANDOFF_FAULT_SDC) $(HANDOFF)/$(SLICE_TOP)/timing/func/SS/paths.rpt \
  $(HANDOFF)/$(CLUSTER_TOP)/pins.txt $(HANDOFF)/$(SLICE_TOP)/signoff.txt $(HANDOFF)/ir/summary.rst
	@rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)/readback/$(SLICE_TOP)/func/SS
# Add 5 ps to the slice's first output delay
	awk '!done && /^set_output_delay .* -max / { $$2 = $$2 + 5; done = 1 } { print }' $(HANDOFF_FAULT_SDC) \
	  > $(HANDOFF_FAULTS)/delay.sdc
	@! cmp -s $(HANDOFF_FAULT_SDC) $(HANDOFF_FAULTS)/delay.sdc || { echo "handoff fault readback: not planted"; exit 1; }
	$(call handoff_fault,readback,$($(SLICE_TOP)_func_SS_SESSION) HANDOFF_MODE_SDC=$(HANDOFF_FAULTS)/delay.sdc \
	  HANDOFF_WORK=$(HANDOFF_FAULTS)/readback/$(SLICE_TOP)/func/SS $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/timing.tcl && \
	  python3 $(HANDOFF_SCRIPTS)/readback.py --modes func --corners SS --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	  --out $(HANDOFF_FAULTS)/readback --level $(SLICE_TOP) $(HANDOFF_FAULTS)/readback/$(SLICE_TOP) \
	  $(HANDOFF_SIGNOFF)/$(SLICE_TOP),against sign-off)
# Take the first VDD bump pin out of the cluster's abstract
	awk '/PIN VDD/ { supply = 1 } supply && $$1 == "RECT" && !done { done = 1; next } { print }' \
	  $(HANDOFF)/$(CLUSTER_TOP)/$(CLUSTER_TOP).lef > $(HANDOFF_FAULTS)/bump.lef
	$(call handoff_fault,abstract,python3 $(HANDOFF_SCRIPTS)/abstract.py --lef $(HANDOFF_FAULTS)/bump.lef \
	  --macro $(CLUSTER_TOP) --bumps $(CLUSTER_BUMPS_TOML) --supply-layer M9 \
	  -o $(HANDOFF_FAULTS)/pins.txt,lies on no VDD pin)
# Drop the measured arrival of the slice's reference register
	grep -v '^reference' $(HANDOFF)/$(SLICE_TOP)/work/func_SS.tsv > $(HANDOFF_FAULTS)/arrivals.tsv
	$(call handoff_fault,constraints,python3 $(HANDOFF_SCRIPTS)/sdc.py --raw $(HANDOFF)/$(SLICE_TOP)/work/func_SS.raw.sdc \
	  --table $(HANDOFF_FAULTS)/arrivals.tsv --source constraints/$(SLICE_TOP)_func.sdc --top $(SLICE_TOP) --corner SS \
	  -o $(HANDOFF_FAULTS)/arrivals.sdc,no arrival measured)
# Change the recorded hash of the slice's DEF in a copy of sign-off's report
	sed -E 's/("build\/$(SLICE_TOP)\/9_final.def": ")[0-9a-f]/\1x/' $(HANDOFF_SIGNOFF)/$(SLICE_TOP)/report.json \
	  > $(HANDOFF_FAULTS)/report.json
	$(call handoff_fault,signoff-run,python3 $(HANDOFF_SCRIPTS)/signoff_run.py --report $(HANDOFF_FAULTS)/report.json \
	  --build $(BUILD) --verdicts $(HANDOFF_VERDICTS) -o $(HANDOFF_FAULTS)/signoff.txt,differs from the file)
# Leave the VSS clock-cell line out of the IR log
	grep -v '^VSS: worst slice clock cell' $(HANDOFF)/ir/ir_clock.log > $(HANDOFF_FAULTS)/ir_clock.log
	$(call handoff_fault,summary,python3 $(HANDOFF_SCRIPTS)/summary.py --ir-clock $(HANDOFF_FAULTS)/ir_clock.log \
	  --maps $(HANDOFF)/ir --level $(SLICE_TOP) slice $($(SLICE_TOP)_HANDOFF_RUN) --level $(CLUSTER_TOP) cluster \
	  $($(CLUSTER_TOP)_HANDOFF_RUN) -o $(HANDOFF_FAULTS)/summary.rst,VSS clock cells)
# Give the clock-gate view a library without clock gates
	$(call handoff_fault,icg-view,python3 $(HANDOFF_SCRIPTS)/icg_view.py \
	  $(filter %_INVBUF_RVT_SS_nldm_220122.lib.gz,$(SLOW_LIB_FILES)) $(HANDOFF_FAULTS)/invbuf.lib,clock-gate arc)
	@echo "handoff-faults: 6 caught, 0 missed"
