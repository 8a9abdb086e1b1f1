# Integration reports on the final layouts: clock insertion and skew, and the known timing risks

REPORTS_DIR ?= $(BUILD)/reports
REPORT_CORNERS ?= slow typical fast
REPORT_SLICE_SPEF = $(BUILD)/rfu_slice/6_final.spef
REPORT_LAYOUTS = $(BUILD)/rfu_slice/6_final.v $(REPORT_SLICE_SPEF) $(BUILD)/rfu_slice/views/rfu_slice.lef \
    $(BUILD)/rfu_top/6_final.v $(BUILD)/rfu_top/6_final.spef $(BUILD)/rfu_top/6_final.def

.PHONY: reports report-clocks report-risks report-ports

reports: report-clocks report-risks report-ports

# The slice alone, and the top flat with its four slices
report_slice = CORNER=$1 SDC_FILE=constraints/rfu_slice.sdc PLATFORM_DIR=$(CHECK_PLATFORM) MACROS="$(CHECK_MACROS)" \
    TOP=rfu_slice TOP_NETLIST=$(BUILD)/rfu_slice/6_final.v TOP_SPEF=$(REPORT_SLICE_SPEF)
report_top = CORNER=$1 SDC_FILE=constraints/rfu_top_func.sdc PLATFORM_DIR=$(CHECK_PLATFORM) MACROS="$(CHECK_MACROS)" \
    TOP=rfu_top TOP_NETLIST=$(BUILD)/rfu_top/6_final.v TOP_SPEF=$(BUILD)/rfu_top/6_final.spef \
    BLOCK_NETLISTS=$(BUILD)/rfu_slice/6_final.v \
    BLOCK_SPEFS="$(foreach instance,$(SLICE_INSTANCES),$(instance) $(REPORT_SLICE_SPEF))" \
    TOP_DEF=$(BUILD)/rfu_top/6_final.def BLOCK_LEF=$(BUILD)/rfu_slice/views/rfu_slice.lef

# One session: $(call report_run,SCRIPT,SETTINGS), writing $@ and its log beside it
define report_run
	@mkdir -p $(@D)
	@$2 REPORT=$@ $(CHECK_PNR_RUN) $1 > $(@:.txt=.log) 2>&1 || { tail -5 $(@:.txt=.log); rm -f $@; exit 1; }
	@echo "$@"
endef

report-clocks: $(foreach level,rfu_slice rfu_top,$(foreach corner,$(REPORT_CORNERS),$(REPORTS_DIR)/clocks/$(level)_$(corner).txt))

report-risks: $(REPORTS_DIR)/risks/rfu_slice_slow.txt $(REPORTS_DIR)/risks/rfu_top_slow.txt

$(REPORTS_DIR)/clocks/rfu_slice_%.txt: scripts/clock_report.tcl constraints/rfu_slice.sdc $(REPORT_LAYOUTS)
	$(call report_run,$<,$(call report_slice,$*))

$(REPORTS_DIR)/clocks/rfu_top_%.txt: scripts/clock_report.tcl constraints/rfu_top_func.sdc $(REPORT_LAYOUTS)
	$(call report_run,$<,$(call report_top,$*))

$(REPORTS_DIR)/risks/rfu_slice_%.txt: scripts/known_risks.tcl constraints/rfu_slice.sdc $(REPORT_LAYOUTS)
	$(call report_run,$<,$(call report_slice,$*))

$(REPORTS_DIR)/risks/rfu_top_%.txt: scripts/known_risks.tcl constraints/rfu_top_func.sdc $(REPORT_LAYOUTS)
	$(call report_run,$<,$(call report_top,$*))

# Worst port paths of the top by port group, at each corner alone, with the constraints read after the
# parasitics as sign-off reads them
report_ports = PLATFORM_DIR=$(CHECK_PLATFORM) LEVEL_BUILD=$(BUILD)/rfu_top LEVEL_DIR=flow/rfu_top DESIGN_TOP=rfu_top \
    THREADS=2 VT_LIST="L R" MACROS="$(shell sed -n 's/^MACROS *?*= *//p' flow/rfu_top/config.mk)" BLOCKS=rfu_slice BLOCKS_DIR=$(BUILD) \
    SDC_FILE=constraints/rfu_top_func.sdc RFU_SDC_MODE=layout CORNER=$1

report-ports: $(foreach corner,slow fast,$(REPORTS_DIR)/ports/rfu_top_$(corner).txt)

$(REPORTS_DIR)/ports/rfu_top_%.txt: scripts/port_groups.tcl constraints/rfu_top_func.sdc $(REPORT_LAYOUTS)
	$(call report_run,$<,$(call report_ports,$*))
