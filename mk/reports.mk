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

# Failing endpoints by class at both corners in both modes: the slice alone, the top alone with the
# slice's views, and the top flat with its four slices, loaded as make check-flat-timing loads them
CLASS_RUNS ?= slow-func fast-func slow-shift fast-shift
CLASSES_DIR = $(REPORTS_DIR)/classes
class_corner = $(word 1,$(subst -, ,$1))
class_mode = $(word 2,$(subst -, ,$1))

.PHONY: report-classes
report-classes: $(foreach level,rfu_slice rfu_top flat,$(foreach run,$(CLASS_RUNS),$(CLASSES_DIR)/$(level)-$(run).txt))

# One session: $(call class_run,SETTINGS), writing $@, its log, endpoints and paths beside it
define class_run
	@mkdir -p $(@D)
	@$1 REPORT=$@ $(FLAT_STA_RUN) scripts/slack_classes.tcl > $(@:.txt=.log) 2>&1 || { tail -5 $(@:.txt=.log); rm -f $@; exit 1; }
	@grep '^slack_classes: failing' $(@:.txt=.log)
	@echo "$@"
endef

$(CLASSES_DIR)/rfu_slice-%.txt: scripts/slack_classes.tcl constraints/rfu_slice.sdc $(REPORT_LAYOUTS)
	$(call class_run,CORNER=$(call class_corner,$*) RFU_SDC_MODE=$(call class_mode,$*) SDC_FILE=constraints/rfu_slice.sdc \
	    PLATFORM_DIR=$(CHECK_PLATFORM) MACROS="$(CHECK_MACROS)" TOP=rfu_slice TOP_NETLIST=$(BUILD)/rfu_slice/6_final.v \
	    TOP_SPEF=$(REPORT_SLICE_SPEF))

$(CLASSES_DIR)/rfu_top-%.txt: scripts/slack_classes.tcl constraints/rfu_top_func.sdc constraints/rfu_top_shift.sdc $(REPORT_LAYOUTS)
	$(call class_run,$(call flat_setting,$*) PORT_DELAYS= \
	    BLOCK_VIEWS=$(FLAT_SLICE_VIEWS)/rfu_slice_$(call class_corner,$*).lib)

# The flat session takes the port delays of the top alone, as in make check-flat-timing.
.PRECIOUS: $(CLASSES_DIR)/ports-%.sdc
$(CLASSES_DIR)/ports-%.sdc: scripts/flat_timing.tcl constraints/rfu_top_func.sdc constraints/rfu_top_shift.sdc $(REPORT_LAYOUTS)
	@mkdir -p $(@D)
	@$(call flat_setting,$*) PORT_DELAYS=$@ LEFS="$(CHECK_LEFS)" \
	    BLOCK_VIEWS=$(FLAT_SLICE_VIEWS)/rfu_slice_$(call class_corner,$*).lib REPORT=$(@:.sdc=.txt) \
	    $(CHECK_STA_RUN) scripts/flat_timing.tcl > $(@:.sdc=.log) 2>&1 || { tail -5 $(@:.sdc=.log); rm -f $@; exit 1; }

$(CLASSES_DIR)/flat-%.txt: $(CLASSES_DIR)/ports-%.sdc scripts/slack_classes.tcl $(REPORT_LAYOUTS)
	$(call class_run,$(call flat_setting,$*) PORT_DELAYS=$< BLOCK_NETLISTS=$(FLAT_SLICE_NETLIST) \
	    BLOCK_SPEFS="$(foreach instance,$(SLICE_INSTANCES),$(instance) $(REPORT_SLICE_SPEF))")

# scan_en into every SE pin and clock-gate test enable, in shift mode at each corner alone, with the
# constraints read after the parasitics as sign-off reads them. The func mode holds scan_en at 0, so a
# run in it must fail.
report_scan_enable = PLATFORM_DIR=$(CHECK_PLATFORM) LEVEL_BUILD=$(BUILD)/$1 LEVEL_DIR=flow/$1 DESIGN_TOP=$1 \
    THREADS=2 VT_LIST="L R SL" MACROS="$(shell sed -n 's/^MACROS *?*= *//p' flow/$1/config.mk)" \
    BLOCKS="$(shell sed -n 's/^BLOCKS *?*= *//p' flow/$1/config.mk)" BLOCKS_DIR=$(BUILD) SCAN_ENABLE_PORT=scan_en \
    CORNER=$2 SDC_FILE=$(if $(filter rfu_top,$1),constraints/rfu_top_$3.sdc,constraints/rfu_slice.sdc) SIGNOFF_MODE=$3

.PHONY: report-scan-enable
report-scan-enable: $(foreach level,rfu_slice rfu_top,$(foreach corner,slow fast,$(REPORTS_DIR)/scan_enable/$(level)_$(corner).txt))
	@$(foreach level,rfu_slice rfu_top,! $(call report_scan_enable,$(level),fast,func) REPORT=/dev/null \
	    $(CHECK_PNR_RUN) scripts/scan_enable.tcl > $(REPORTS_DIR)/scan_enable/$(level)_func.log 2>&1 \
	    || { echo "report-scan-enable: $(level) passed in func mode, where scan_en is held"; exit 1; };)
	@grep -h 'FAIL' $(REPORTS_DIR)/scan_enable/*_func.log
	@cat $^

$(REPORTS_DIR)/scan_enable/rfu_slice_%.txt: scripts/scan_enable.tcl constraints/rfu_slice.sdc $(REPORT_LAYOUTS)
	$(call report_run,$<,$(call report_scan_enable,rfu_slice,$*,shift))

$(REPORTS_DIR)/scan_enable/rfu_top_%.txt: scripts/scan_enable.tcl constraints/rfu_top_shift.sdc $(REPORT_LAYOUTS)
	$(call report_run,$<,$(call report_scan_enable,rfu_top,$*,shift))
