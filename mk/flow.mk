# Layout flow: one script per stage, each stage redone when the content of
# its inputs changes (sha256 stamps), not their dates

LEVEL ?= rfu_slice
FLOW_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

include flow/$(LEVEL)/config.mk

PLATFORM_DIR = $(BUILD)/platform/asap7
LEVEL_BUILD = $(BUILD)/$(LEVEL)
STAMPS = $(LEVEL_BUILD)/stamps
LOGS = $(LEVEL_BUILD)/logs
FLOW_SCRIPTS = flow/scripts
VT_LIST ?= L R
CORNERS ?= slow
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
SCAN_ENABLE_PORT ?= scan_en
SCAN_IN_PORT ?= scan_in
SCAN_OUT_PORT ?= scan_out
PLACE_SITE ?= asap7sc7p5t
TAP_CELL ?= TAPCELL_ASAP7_75t_R

LEVEL_DIR = flow/$(LEVEL)
RESULTS_DIR = $(LEVEL_BUILD)
THREADS = $(FLOW_THREADS)
export PLATFORM_DIR LEVEL_DIR RESULTS_DIR THREADS
export DESIGN_TOP MACROS SDC_FILE VT_LIST CORNERS DONT_USE_CELLS PLACE_SITE TAP_CELL
export CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MIN_HEIGHT CORE_MARGIN DIE_AREA CORE_AREA
export MACRO_HALO_X MACRO_HALO_Y ROW_MIN_WIDTH TAP_DISTANCE
export SCAN_CHAINS SCAN_FIRST_CHAIN SCAN_EXCLUDE SCAN_ENABLE_PORT SCAN_IN_PORT SCAN_OUT_PORT
export PLACE_DENSITY CELL_PAD MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER
export RFU_SDC_MODE = layout

# Content stamp: $(call stamp,FILE,INPUT FILES,SETTINGS)
# The stamp is rewritten, and its date moves, only when the sum changes.
define stamp
	@mkdir -p $(dir $1)
	@{ cat $2; echo '$3'; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "stamp: $(notdir $1) changed"; fi
endef

# Stage run with its log and time: $(call run_stage,NAME,COMMAND)
define run_stage
	@mkdir -p $(LOGS)
	@start=$$(date +%s); \
	$2 > $(LOGS)/$1.log 2>&1; status=$$?; \
	echo "$1 $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(LOGS)/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(LOGS)/$1.log; exit $$status; fi
endef

.PHONY: FORCE setup synth floorplan pdn place cts route final check-withdrawn
FORCE:

# Set-up: run-time platform copy
SETUP_INPUTS = $(FLOW_SCRIPTS)/setup_platform.tcl $(sort $(wildcard tb/macros/*.v))
$(BUILD)/platform/setup.sum: FORCE
	$(call stamp,$@,$(SETUP_INPUTS),$(FLOW_HOME))
$(PLATFORM_DIR)/.done: $(BUILD)/platform/setup.sum
	tclsh $(FLOW_SCRIPTS)/setup_platform.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR) tb/macros
	@touch $@
setup: $(PLATFORM_DIR)/.done

# Synthesis
NETLIST = $(LEVEL_BUILD)/synth/$(DESIGN_TOP).v
SYNTH_INPUTS = $(SYNTH_SCRIPT) $(SYNTH_SOURCES) $(SDC_FILE) /opt/signoff/sdc.tcl
$(STAMPS)/synth.sum: FORCE $(PLATFORM_DIR)/.done
	$(call stamp,$@,$(SYNTH_INPUTS),$(DESIGN_TOP) $(LANES) $(MACROS))
$(NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(dir $@)
	$(call run_stage,synth,$(SYNTH_RUN) $(SYNTH_SCRIPT) $(DESIGN_TOP) $(LANES) $@ $(dir $@) $(SDC_FILE) $(PLATFORM_DIR) "$(MACROS)" $(FLOW_THREADS) $(SYNTH_SOURCES))
synth: $(NETLIST)

# Layout stages: NAME, script, input database or netlist, level files
PNR_COMMON = $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/open.tcl $(FLOW_SCRIPTS)/save.tcl $(FLOW_SCRIPTS)/report.tcl \
             flow/$(LEVEL)/config.mk $(SDC_FILE)

define layout_stage
$(STAMPS)/$1.sum: FORCE $3
	$$(call stamp,$$@,$(PNR_COMMON) $(FLOW_SCRIPTS)/$2 $3 $4,$$(VT_LIST) $$(CORNERS) $$(DONT_USE_CELLS))
$(LEVEL_BUILD)/$1.odb: $(STAMPS)/$1.sum
	$$(call run_stage,$1,STAGE_NAME=$1 STAGE_INPUT=$3 NETLIST=$(NETLIST) $$(PNR_RUN) $(FLOW_SCRIPTS)/$2)
endef

$(eval $(call layout_stage,1_floorplan,floorplan.tcl,$(NETLIST),$(FLOW_SCRIPTS)/scan_swap.tcl flow/$(LEVEL)/macros.tcl flow/$(LEVEL)/pins.tcl))
$(eval $(call layout_stage,2_pdn,pdn.tcl,$(LEVEL_BUILD)/1_floorplan.odb,flow/$(LEVEL)/pdn.tcl))
$(eval $(call layout_stage,3_place,place.tcl,$(LEVEL_BUILD)/2_pdn.odb,$(FLOW_SCRIPTS)/scan_stitch.tcl))
$(eval $(call layout_stage,4_cts,cts.tcl,$(LEVEL_BUILD)/3_place.odb,))
$(eval $(call layout_stage,5_route,route.tcl,$(LEVEL_BUILD)/4_cts.odb,))
$(eval $(call layout_stage,6_final,final.tcl,$(LEVEL_BUILD)/5_route.odb,$(FLOW_SCRIPTS)/merge_gds.py))

floorplan: $(LEVEL_BUILD)/1_floorplan.odb
pdn: $(LEVEL_BUILD)/2_pdn.odb
place: $(LEVEL_BUILD)/3_place.odb
cts: $(LEVEL_BUILD)/4_cts.odb
route: $(LEVEL_BUILD)/5_route.odb
final: $(LEVEL_BUILD)/6_final.odb

# No netlist, DEF or GDS may hold the withdrawn macro
check-withdrawn:
	tclsh scripts/check_withdrawn.tcl $(BUILD)
	! tclsh scripts/check_withdrawn.tcl tests/cases/withdrawn > /dev/null
