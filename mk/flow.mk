# Layout flow: one script per stage, each stage redone when the content of
# its inputs changes (sha256 stamps), not their dates

LEVEL ?= rfu_slice
FLOW_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

# A level's settings come from its config.mk and the command line alone: a block's views are made by a
# make called from its top, whose exported settings would otherwise leak into the block's run.
LEVEL_SETTINGS = DESIGN_TOP MACROS BLOCKS SYNTH_SOURCES SYNTH_KEEP SDC_FILE CORE_UTILIZATION CORE_ASPECT_RATIO \
    CORE_MIN_HEIGHT CORE_MARGIN DIE_AREA CORE_AREA MACRO_HALO_X MACRO_HALO_Y ROW_MIN_WIDTH TAP_DISTANCE \
    SCAN_CHAINS SCAN_STRIPES SCAN_FIRST_CHAIN SCAN_KEEP_MODULES PLACE_DENSITY CELL_PAD REPEATER_FLOPS MIN_CLOCK_LAYER \
    MAX_CLOCK_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_LAYER_ADJUSTMENTS HOLD_MARGIN SETUP_MARGIN \
    ECO_SETUP_MARGIN ECO_HOLD_MARGIN FAST_HOLD_ROUND SLOW_SETUP_ROUND DETAIL_ROUTE_MIN_SETUP SLVT_REPAIR \
    SETUP_REPAIR_REBUILDS DETAIL_ROUTE_MAX_OVERFLOW \
    HOLD_DELAY_CELLS INPUT_DELAY_CELL CLOCK_VT_SWAP
$(foreach setting,$(LEVEL_SETTINGS),$(if $(filter environment%,$(origin $(setting))),$(eval undefine $(setting))))

include flow/$(LEVEL)/config.mk
$(if $(filter $(LEVEL),$(BLOCKS)),$(error $(LEVEL) lists itself among its blocks))

PLATFORM_DIR = $(BUILD)/platform/asap7
LEVEL_BUILD = $(BUILD)/$(LEVEL)
STAMPS = $(LEVEL_BUILD)/stamps
LOGS = $(LEVEL_BUILD)/logs
FLOW_SCRIPTS = flow/scripts
VT_LIST ?= L R SL
CORNERS ?= slow fast
# Scan flops and clock gates are left free here, unlike in synthesis, so that repair can size them. The
# large clock gates (ICG*DC) are kept out, because their enable setup is some 35 ps longer, which the
# gates fed from ports cannot afford. Repair sizes to LVT. RVT stays loaded for the clock gate that the
# RTL names and for the taps, and SLVT for the repair's own round below.
SLVT_CELLS ?= *_ASAP7_75t_SL
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG*DC_ASAP7* *_ASAP7_75t_R $(SLVT_CELLS)
# With SLVT_REPAIR = 1 each setup repair is followed by a round that may take SLVT cells, so that they
# stand only on the paths that LVT leaves short.
SLVT_REPAIR ?= 1
SCAN_ENABLE_PORT ?= scan_en
SCAN_IN_PORT ?= scan_in
SCAN_OUT_PORT ?= scan_out
PLACE_SITE ?= asap7sc7p5t
TAP_CELL ?= TAPCELL_ASAP7_75t_R

# Clock tree
MACRO_CLOCK_PINS ?= clk rclk wclk
CTS_BUF_LIST ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_BUF ?= BUFx16f_ASAP7_75t_L
CTS_MAX_SKEW ?= 40
SETUP_MARGIN ?= 0
HOLD_MARGIN ?= 10
# The delay cells fall under the *xp* pattern above. Hold repair may use them, because one of them
# replaces several buffers where the rows beside the port registers are full.
HOLD_DELAY_CELLS ?= HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R
# Input buffers that miss hold become this delay cell (about 40 ps at FF) where setup keeps this much
# slack (ps) for its 100 ps at SS.
INPUT_DELAY_CELL ?= HB4xp67_ASAP7_75t_R
INPUT_DELAY_SETUP_SLACK ?= 150

# Routing
# Detailed routing starts only from global routes with no more overflow markers than this and with
# slack above these (ps). Up to five markers are let through: at 63% the slice's global routes leave
# zero to five cells one track over, in different places from run to run, and the detailed router
# cleared every one of them with no violation (runs/r07_congestion.rst). More than five means a real
# hot spot, which stops the stage.
DETAIL_ROUTE_MAX_OVERFLOW ?= 5
DETAIL_ROUTE_MIN_SETUP ?= -35
DETAIL_ROUTE_MIN_HOLD ?= -5

# ECO on the detailed routes
# Margins for setup and hold (ps) and for slew and load limits (percent). The stage changes the routed
# design only where a limit is broken or a slack is under its margin here.
ECO_SETUP_MARGIN ?= 2
ECO_HOLD_MARGIN ?= 2
ECO_SLEW_MARGIN ?= 5
ECO_CAP_MARGIN ?= 5
# Buffer for a port that has lost its own
PORT_BUFFER_CELL ?= BUFx6f_ASAP7_75t_L

# Final
# Each threshold voltage needs its own fillers, whose implant layers match its cells.
# Decap cells fill the wide gaps first, as the platform's own fill list does, which keeps the
# top's fill to a tenth of the instances that one-site fillers take (2.1 million at the top).
FILL_CELLS ?= $(foreach vt,$(VT_LIST),DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
    DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
GDS_CELLS = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
# The platform's layer map draws metal on datatype 0 and pins on 251; pins are copied to 0 so that
# wires which end on a block's pin join it in the drawn metal.
GDS_PIN_DATATYPE ?= 251
GDS_DRAWN_DATATYPE ?= 0
GDS_ALLOW_EMPTY ?= fake.*

# Hardened blocks
BLOCKS ?=
BLOCKS_DIR = $(BUILD)
BLOCK_VIEWS = $(foreach block,$(BLOCKS),$(BUILD)/$(block)/views/$(block).lef \
    $(BUILD)/$(block)/views/$(block)_slow.lib $(BUILD)/$(block)/views/$(block)_fast.lib \
    $(BUILD)/$(block)/views/$(block)_typical.lib)
BLOCK_GDS = $(foreach block,$(BLOCKS),$(BUILD)/$(block)/6_final.gds)

LEVEL_DIR = flow/$(LEVEL)
RESULTS_DIR = $(LEVEL_BUILD)
THREADS = $(FLOW_THREADS)
export PLATFORM_DIR LEVEL_DIR RESULTS_DIR THREADS BLOCKS BLOCKS_DIR
export DESIGN_TOP MACROS SYNTH_KEEP SDC_FILE VT_LIST CORNERS DONT_USE_CELLS PLACE_SITE TAP_CELL
export CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MIN_HEIGHT CORE_MARGIN DIE_AREA CORE_AREA
export MACRO_HALO_X MACRO_HALO_Y ROW_MIN_WIDTH TAP_DISTANCE
export SCAN_CHAINS SCAN_STRIPES SCAN_FIRST_CHAIN SCAN_KEEP_FILE SCAN_ENABLE_PORT SCAN_IN_PORT SCAN_OUT_PORT
export PLACE_DENSITY CELL_PAD REPEATER_FLOPS MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_CLOCK_LAYER MAX_ROUTING_LAYER
export MACRO_CLOCK_PINS CTS_BUF_LIST CTS_ROOT_BUF CTS_MAX_SKEW SETUP_MARGIN HOLD_MARGIN HOLD_DELAY_CELLS
export INPUT_DELAY_CELL INPUT_DELAY_SETUP_SLACK SLVT_CELLS SLVT_REPAIR
export ROUTE_LAYER_ADJUSTMENTS DETAIL_ROUTE_MAX_OVERFLOW DETAIL_ROUTE_MIN_SETUP DETAIL_ROUTE_MIN_HOLD FILL_CELLS
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN PORT_BUFFER_CELL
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

.PHONY: FORCE setup synth floorplan pdn place cts route eco final corners abstract gds picture check-withdrawn check-floorplan
FORCE:

# Set-up: run-time platform copy
SETUP_INPUTS = $(FLOW_SCRIPTS)/setup_platform.tcl $(sort $(wildcard tb/macros/*.v))
$(BUILD)/platform/setup.sum: FORCE
	$(call stamp,$@,$(SETUP_INPUTS),$(FLOW_HOME))
$(PLATFORM_DIR)/.done: $(BUILD)/platform/setup.sum
	tclsh $(FLOW_SCRIPTS)/setup_platform.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR) tb/macros
	@touch $@
setup: $(PLATFORM_DIR)/.done

# Views of a hardened block, made by its own level's run when they are missing
$(BLOCK_VIEWS) &:
	$(MAKE) abstract LEVEL=$(firstword $(subst /, ,$(patsubst $(BUILD)/%,%,$@)))

# Synthesis
NETLIST = $(LEVEL_BUILD)/synth/$(DESIGN_TOP).v
SYNTH_INPUTS = $(SYNTH_SCRIPT) $(SYNTH_SOURCES) $(SDC_FILE) /opt/signoff/sdc.tcl $(filter %_slow.lib,$(BLOCK_VIEWS))
$(STAMPS)/synth.sum: FORCE $(PLATFORM_DIR)/.done $(BLOCK_VIEWS)
	$(call stamp,$@,$(SYNTH_INPUTS),$(DESIGN_TOP) $(LANES) $(MACROS) $(BLOCKS) $(SYNTH_KEEP))
$(NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(dir $@)
	$(call run_stage,synth,$(SYNTH_RUN) $(SYNTH_SCRIPT) $(DESIGN_TOP) $(LANES) $@ $(dir $@) $(SDC_FILE) $(PLATFORM_DIR) \
	    "$(MACROS)" "$(BLOCKS)" $(BLOCKS_DIR) $(FLOW_THREADS) $(SYNTH_SOURCES))
synth: $(NETLIST)

# Synchronizer instances, by module (SCAN_KEEP_MODULES), for the scan swap and the scan check
# The synthesizer writes no hierarchy before it maps, so the instance paths come from Yosys's
# SystemVerilog reader with the hierarchy kept. A hardened block's synchronizers are its own level's.
SCAN_KEEP_MODULES ?= rfu_sync rfu_reset_sync
SCAN_KEEP_FILE = $(LEVEL_BUILD)/synth/synchronizers.txt
SYNC_STUBS = $(sort $(wildcard tb/macros/*.v))
$(STAMPS)/synchronizers.sum: FORCE $(PLATFORM_DIR)/.done
	$(call stamp,$@,scripts/sync_instances.py $(SYNTH_SOURCES) $(SYNC_STUBS),$(DESIGN_TOP) $(LANES) $(BLOCKS) $(SCAN_KEEP_MODULES))
$(SCAN_KEEP_FILE): $(STAMPS)/synchronizers.sum
	@mkdir -p $(dir $@)
	$(call run_stage,synchronizers,yosys -q -p "read_verilog -lib -sv $(SYNC_STUBS); \
	    read_liberty -lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	    read_slang --top $(DESIGN_TOP) -G LANES=$(LANES) --keep-hierarchy $(SYNTH_SOURCES); \
	    write_json $(LEVEL_BUILD)/synth/hierarchy.json")
	python3 scripts/sync_instances.py $(LEVEL_BUILD)/synth/hierarchy.json --top $(DESIGN_TOP) \
	    --modules $(SCAN_KEEP_MODULES) $(if $(BLOCKS),--blocks $(BLOCKS)) > $@.new
	mv $@.new $@

# Layout stages: NAME, script, input database or netlist, level files, settings
PNR_COMMON = $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/open.tcl $(FLOW_SCRIPTS)/save.tcl $(FLOW_SCRIPTS)/report.tcl \
             flow/$(LEVEL)/config.mk $(SDC_FILE) $(BLOCK_VIEWS)

define layout_stage
$(STAMPS)/$1.sum: FORCE $3
	$$(call stamp,$$@,$(PNR_COMMON) $(FLOW_SCRIPTS)/$2 $3 $4,$$(VT_LIST) $$(CORNERS) $$(DONT_USE_CELLS) $$(SLVT_REPAIR) $$(REPAIR_TOOL_ARGS) $5)
$(LEVEL_BUILD)/$1.odb: $(STAMPS)/$1.sum
	$$(call run_stage,$1,STAGE_NAME=$1 STAGE_INPUT=$3 NETLIST=$(NETLIST) $6 $$(PNR_RUN) $(FLOW_SCRIPTS)/$2)
endef

CTS_SETTINGS = $(MIN_CLOCK_LAYER) $(MAX_CLOCK_LAYER) $(MACRO_CLOCK_PINS) $(CTS_BUF_LIST) $(CTS_ROOT_BUF) $(CTS_TOOL_ARGS) \
               $(SETUP_MARGIN) $(HOLD_MARGIN) $(INPUT_DELAY_CELL) $(INPUT_DELAY_SETUP_SLACK)
ROUTE_SETTINGS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_LAYER_ADJUSTMENTS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(ROUTE_HOLD_MARGIN) \
                 $(DETAIL_ROUTE_MAX_OVERFLOW) $(DETAIL_ROUTE_MIN_SETUP) $(DETAIL_ROUTE_MIN_HOLD)
ECO_SETTINGS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) \
               $(ECO_CAP_MARGIN) $(ECO_TOOL_ARGS) $(PORT_BUFFER_CELL)

$(eval $(call layout_stage,1_floorplan,floorplan.tcl,$(NETLIST),$(FLOW_SCRIPTS)/scan_swap.tcl $(SCAN_KEEP_FILE) flow/$(LEVEL)/macros.tcl flow/$(LEVEL)/pins.tcl))
$(STAMPS)/1_floorplan.sum: $(SCAN_KEEP_FILE)
$(eval $(call layout_stage,2_pdn,pdn.tcl,$(LEVEL_BUILD)/1_floorplan.odb,flow/$(LEVEL)/pdn.tcl))
$(eval $(call layout_stage,3_place,place.tcl,$(LEVEL_BUILD)/2_pdn.odb,$(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/repeater_place.tcl,$(PLACE_DENSITY) $(SCAN_STRIPES) $(REPEATER_FLOPS)))
$(eval $(call layout_stage,4_cts,cts.tcl,$(LEVEL_BUILD)/3_place.odb,,$(CTS_SETTINGS) $(HOLD_DELAY_CELLS)))
$(eval $(call layout_stage,5_route,route.tcl,$(LEVEL_BUILD)/4_cts.odb,,$(ROUTE_SETTINGS) $(HOLD_DELAY_CELLS),CLOCK_TREE_BUILT=1))
$(eval $(call layout_stage,5_2_eco,eco.tcl,$(LEVEL_BUILD)/5_route.odb,$(FLOW_SCRIPTS)/port_buffers.tcl,$(ECO_SETTINGS) $(HOLD_DELAY_CELLS),CLOCK_TREE_BUILT=1))
# Hold at the fast corner alone, as sign-off times it (FAST_HOLD_ROUND = 1)
# With both corners loaded, and with the constraints read before the parasitics, the port budgets refer to
# another register than sign-off's at the fast corner, and the ports' hold reads some picoseconds apart
# (runs/r17). This second ECO round loads the fast corner alone and reads the constraints after its
# parasitics.
# Setup once more with the constraints read after the parasitics, as sign-off reads them (SLOW_SETUP_ROUND
# = 1), ahead of that hold round. At 625 ps sign-off read the top's request inputs at -5.6 ps where the
# first ECO round read +5.6 ps. Both corners stay loaded: at the slow corner alone the round took out the
# hold cells that the fast corner needs.
FAST_HOLD_ROUND ?= 0
SLOW_SETUP_ROUND ?= 0
SETUP_OUTPUT = $(LEVEL_BUILD)/$(if $(filter 1,$(SLOW_SETUP_ROUND)),5_2_setup,5_2_eco).odb
ECO_OUTPUT = $(if $(filter 1,$(FAST_HOLD_ROUND)),$(LEVEL_BUILD)/5_3_hold.odb,$(SETUP_OUTPUT))
$(eval $(call layout_stage,5_2_setup,eco.tcl,$(LEVEL_BUILD)/5_2_eco.odb,$(FLOW_SCRIPTS)/port_buffers.tcl,$(ECO_SETTINGS) $(HOLD_DELAY_CELLS) both,CLOCK_TREE_BUILT=1 SDC_AFTER_PARASITICS=1))
$(eval $(call layout_stage,5_3_hold,eco.tcl,$(SETUP_OUTPUT),$(FLOW_SCRIPTS)/port_buffers.tcl,$(ECO_SETTINGS) $(HOLD_DELAY_CELLS) fast,CLOCK_TREE_BUILT=1 CORNERS=fast SDC_AFTER_PARASITICS=1))
# Clock buffers swapped to SLVT on the routed design, in place (CLOCK_VT_SWAP, instance names)
CLOCK_VT_SWAP ?=
FINAL_INPUT = $(if $(CLOCK_VT_SWAP),$(LEVEL_BUILD)/5_4_clock.odb,$(ECO_OUTPUT))
$(eval $(call layout_stage,5_4_clock,clock_vt.tcl,$(ECO_OUTPUT),,$(CLOCK_VT_SWAP),CLOCK_VT_SWAP="$(CLOCK_VT_SWAP)"))
$(eval $(call layout_stage,6_final,final.tcl,$(FINAL_INPUT),$(FLOW_SCRIPTS)/port_buffers.tcl,$(FILL_CELLS),CLOCK_TREE_BUILT=1))

floorplan: $(LEVEL_BUILD)/1_floorplan.odb
pdn: $(LEVEL_BUILD)/2_pdn.odb
place: $(LEVEL_BUILD)/3_place.odb
cts: $(LEVEL_BUILD)/4_cts.odb
route: $(LEVEL_BUILD)/5_route.odb
eco: $(FINAL_INPUT)
final: $(LEVEL_BUILD)/6_final.odb corners gds picture

# GDS: the DEF streamed over the cells' layouts, and the blocks' own GDS
GDS_FILE = $(LEVEL_BUILD)/6_final.gds
GDS_INPUTS = $(FLOW_SCRIPTS)/merge_gds.py $(LEVEL_BUILD)/6_final.def $(GDS_CELLS) $(BLOCK_GDS)
$(STAMPS)/gds.sum: FORCE $(LEVEL_BUILD)/6_final.odb $(BLOCK_GDS)
	$(call stamp,$@,$(GDS_INPUTS),$(GDS_PIN_DATATYPE) $(GDS_DRAWN_DATATYPE) $(GDS_ALLOW_EMPTY))
$(GDS_FILE): $(STAMPS)/gds.sum
	$(call run_stage,gds,$(GDS_RUN) -rd def_file=$(LEVEL_BUILD)/6_final.def -rd out_file=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(filter %.lef,$(BLOCK_VIEWS))" \
	    -rd gds="$(GDS_CELLS) $(BLOCK_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	    -rd pin_datatype=$(GDS_PIN_DATATYPE) -rd drawn_datatype=$(GDS_DRAWN_DATATYPE) \
	    -r $(FLOW_SCRIPTS)/merge_gds.py)
gds: $(GDS_FILE)

# Open tools for the GDS, the pictures and the final timing at each corner
# The final timing runs in OpenROAD, because the router's timer measures an output's setup from the early
# arrival at its delay's reference pin, where sign-off takes the late one (runs/r17).
GDS_RUN = klayout -zz
PICTURE_RUN = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
CORNER_REPORT_RUN = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# Final timing, each corner in a session of its own with the SDC read after the parasitics, as sign-off
# reads it; the project's timing check judges these lines
CORNER_REPORTS = $(foreach corner,slow fast,$(LEVEL_BUILD)/reports/6_final.$(corner).txt)
CORNER_INPUTS = $(FLOW_SCRIPTS)/corner_report.tcl $(LEVEL_BUILD)/6_final.v $(LEVEL_BUILD)/6_final.spef $(SDC_FILE) \
    /opt/signoff/sdc.tcl $(BLOCK_VIEWS)
$(STAMPS)/corners.sum: FORCE $(LEVEL_BUILD)/6_final.odb
	$(call stamp,$@,$(CORNER_INPUTS),$(VT_LIST) $(MACROS) $(BLOCKS))
$(LEVEL_BUILD)/reports/6_final.%.txt: $(STAMPS)/corners.sum
	$(call run_stage,corner_$*,CORNER=$* REPORT=$@ $(CORNER_REPORT_RUN) $(FLOW_SCRIPTS)/corner_report.tcl)
$(LEVEL_BUILD)/reports/6_final.corners.txt: $(CORNER_REPORTS)
	cat $^ > $@
corners: $(LEVEL_BUILD)/reports/6_final.corners.txt

# Layout pictures: make picture STAGE=3_place, by default of the final DEF
STAGE ?= 6_final
$(LEVEL_BUILD)/$(LEVEL)_%.png: $(LEVEL_BUILD)/%.odb $(FLOW_SCRIPTS)/picture.tcl
	$(call run_stage,picture_$*,STAGE_DEF=$(LEVEL_BUILD)/$*.def PICTURE=$@ QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) $(FLOW_SCRIPTS)/picture.tcl)
picture: $(LEVEL_BUILD)/$(LEVEL)_$(STAGE).png

# Hand-off views of this level: LEF, then Liberty at each corner, each in a session of its own
ABSTRACT_STAGE ?= 6_final
VIEWS_DIR = $(LEVEL_BUILD)/views
ABSTRACT_SDC_FILE ?= $(SDC_FILE)
$(STAMPS)/abstract.sum: FORCE $(LEVEL_BUILD)/$(ABSTRACT_STAGE).odb
	$(call stamp,$@,$(FLOW_SCRIPTS)/abstract.tcl $(FLOW_SCRIPTS)/load.tcl $(ABSTRACT_SDC_FILE) $(LEVEL_BUILD)/$(ABSTRACT_STAGE).odb,$(ABSTRACT_STAGE) $(CORNERS))
ABSTRACT_RUN = STAGE_INPUT=$(LEVEL_BUILD)/$(ABSTRACT_STAGE).odb SDC_FILE=$(ABSTRACT_SDC_FILE) ABSTRACT_DIR=$(VIEWS_DIR) \
    SPEF_FILE=$(if $(filter 6_final,$(ABSTRACT_STAGE)),$(LEVEL_BUILD)/6_final.spef) $(PNR_RUN) $(FLOW_SCRIPTS)/abstract.tcl
$(VIEWS_DIR)/.done: $(STAMPS)/abstract.sum
	@mkdir -p $(VIEWS_DIR)
	$(call run_stage,abstract_lef,VIEW=lef $(ABSTRACT_RUN))
	$(call run_stage,abstract_slow,VIEW=slow $(ABSTRACT_RUN))
	$(call run_stage,abstract_fast,VIEW=fast $(ABSTRACT_RUN))
	$(call run_stage,abstract_typical,VIEW=typical $(ABSTRACT_RUN))
	@touch $@
abstract: $(VIEWS_DIR)/.done

# Floorplan and scan targets on the placed DEF of every level
FLOORPLAN_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(PLATFORM_DIR)/lef/fake*.lef $(BUILD)/*/views/*.lef
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py $(foreach lef,$(FLOORPLAN_LEFS),--lef '$(lef)')
check-floorplan:
	$(FLOORPLAN_CHECK) $(BUILD)/rfu_slice/3_place.def --level rfu_slice --settings flow/rfu_slice/config.mk \
	    --netlist $(BUILD)/rfu_slice/synth/rfu_slice.v --synchronizers $(BUILD)/rfu_slice/synth/synchronizers.txt
	$(FLOORPLAN_CHECK) $(BUILD)/rfu_top/3_place.def --level rfu_top --settings flow/rfu_top/config.mk \
	    --netlist $(BUILD)/rfu_top/synth/rfu_top.v --synchronizers $(BUILD)/rfu_top/synth/synchronizers.txt
	! $(FLOORPLAN_CHECK) $(BUILD)/rfu_top/3_place.def --level rfu_slice --settings flow/rfu_slice/config.mk \
	    --netlist $(BUILD)/rfu_top/synth/rfu_top.v --synchronizers $(BUILD)/rfu_top/synth/synchronizers.txt > /dev/null
	! $(FLOORPLAN_CHECK) tests/cases/floorplan_bad/top.def --level rfu_top --settings tests/cases/floorplan_bad/config.mk \
	    --netlist /dev/null --lef tests/cases/floorplan_bad/rfu_slice.lef \
	    --synchronizers tests/cases/floorplan_bad/synchronizers.txt > /dev/null
	$(FLOORPLAN_CHECK) $(BUILD)/rfu_slice/3_place.def --level rfu_slice --settings tests/cases/floorplan_bad/kept_outline.mk \
	    --netlist $(BUILD)/rfu_slice/synth/rfu_slice.v --synchronizers $(BUILD)/rfu_slice/synth/synchronizers.txt \
	    | grep '^FAIL: kept slice outline' > /dev/null
	$(FLOORPLAN_CHECK) tests/cases/floorplan_bad/scan_sync.def --level rfu_top --settings flow/rfu_top/config.mk \
	    --netlist /dev/null --lef tests/cases/floorplan_bad/rfu_slice.lef \
	    --synchronizers tests/cases/floorplan_bad/synchronizers.txt | grep '^FAIL: synchronizer flops' > /dev/null

# No netlist, DEF or GDS may hold the withdrawn macro
check-withdrawn:
	tclsh scripts/check_withdrawn.tcl $(BUILD)
	! tclsh scripts/check_withdrawn.tcl tests/cases/withdrawn > /dev/null
