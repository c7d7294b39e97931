# Shared make rules of the layout flow

THREADS ?= 8
BUILD ?= build
# The outline that the floorplans build, a row of flow/outlines.txt: the derivative of release 1.1 (release-1.0 for
# release 1.0's outline)
OUTLINE ?= derivative
export OUTLINE
# Spare cell groups in the base of both levels (flow/spares.tcl): on from release 1.2, off for release 1.1's layout
SPARES ?= on
export SPARES
# The flow scripts' platform, where the machine keeps it unless the environment says otherwise
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Kit views at the slow corner
# The low Vt comes first, since it gives the flops and the clock buffers; the regular Vt is read for the port drivers only.
SLOW_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SLOW_LIB_FILES = $(foreach vt,LVT SLVT RVT, \
  $(SLOW_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SLOW_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SLOW_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(SLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(SLOW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIB_FILES = $(SLOW_LIB_DIR)/fakeram_256x128.lib

# Kit views at the fast and typical corners
# The layout repairs at the slow and fast corners; the typical one serves the block's timing view alone.
FAST_LIB_FILES = $(subst _SS_,_FF_,$(SLOW_LIB_FILES))
TYPICAL_LIB_FILES = $(subst _SS_,_TT_,$(SLOW_LIB_FILES))

# Technology, cell views and layouts
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_GDS = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES MACRO_LIB_FILES TECH_LEF CELL_LEFS MACRO_LEFS

# Cells kept out of the netlist
# The platform bars the smallest drive strengths; the regular Vt, the plain flop with Q and the scan flops stay out
# until the scan swap, and flops stay on the low Vt.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN* DFFHQN*_ASAP7_75t_SL
export DONT_USE_CELLS

# Content signatures
# A signature is rewritten only when the sha256 of its inputs or settings changes, so a stage reruns on content and
# not on file dates. Call it from a rule whose prerequisites are the inputs and FORCE.
define signature
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

# Stage runner
# Runs one layout script (name, script, checkpoint to start from) with its log, then fails on messages that name a constraint
# that matched nothing. The script writes its checkpoint under the target's name.
define run_stage
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "stage $(1) started"
	@start=$$(date +%s); \
	STAGE_INPUT=$(3) STAGE_OUT=$(basename $@) STAGE_REPORTS=$(@D)/reports \
	$(PNR) $(PNR_LOG) $(@D)/logs/$(1).log $(2) > /dev/null || { tail -20 $(@D)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(@D)/logs/times.txt
	@if grep -E '$(PNR_UNMATCHED)' $(@D)/logs/$(1).log; then echo "stage $(1): a constraint matches nothing"; exit 1; fi
	@echo "stage $(1) done"
endef

.PHONY: FORCE
FORCE:

# SRAM view for power
# The kit's SRAM view charges about 3 mW of clock power, and the specification counts each SRAM at exactly 3 mW
# on top of cell power, so sign-off reads a run-time copy without the power groups and adds the 3 mW itself.
SRAM_POWER_VIEW = $(BUILD)/kit/fakeram_256x128_timing.lib
$(SRAM_POWER_VIEW): $(SLOW_LIB_DIR)/fakeram_256x128.lib flow/sram_view.py
	@mkdir -p $(@D)
	python3 flow/sram_view.py $< $@

.PHONY: sram-view
sram-view: $(SRAM_POWER_VIEW)
