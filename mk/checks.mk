# The project's own checks: Vt share, scan shift, four-state reset run, flat timing, floorplan and scan
# Each reads the flow's outputs under build/ and writes only under build/checks.

CHECKS_DIR = $(BUILD)/checks
CHECK_PLATFORM = $(BUILD)/platform/asap7
CHECK_LEVELS = rfu_slice rfu_top
SLICE_INSTANCES = u_slice0 u_slice1 u_slice2 u_slice3
SLVT_LIMIT ?= 25

.PHONY: checks checks-selftest check-vt-share check-scan-shift check-scan-shift-rfu_slice check-scan-shift-rfu_top \
    check-reset-x check-reset-x-rtl check-reset-x-netlist check-flat-timing

checks: check-vt-share check-scan-shift check-reset-x check-flat-timing check-floorplan cell-kinds

# Layout of each level
# The final layout once it exists, else the placed one. The flow writes a netlist of the final layout
# only, so the checks write their own from the placed DEF.
check_stage = $(if $(wildcard $(BUILD)/$1/6_final.def),6_final,3_place)
check_netlist = $(if $(filter 6_final,$2),$(BUILD)/$1/6_final.v,$(CHECKS_DIR)/netlists/$1/$2.v)
SLICE_STAGE ?= $(call check_stage,rfu_slice)
TOP_STAGE ?= $(call check_stage,rfu_top)
CHECK_SLICE_NETLIST = $(call check_netlist,rfu_slice,$(SLICE_STAGE))
CHECK_TOP_NETLIST = $(call check_netlist,rfu_top,$(TOP_STAGE))

CHECK_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(wildcard $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
    $(wildcard $(CHECK_PLATFORM)/lef/fake*.lef) $(wildcard $(BUILD)/*/views/*.lef)

$(CHECKS_DIR)/netlists/%.v: $(BUILD)/%.def scripts/def_netlist.tcl
	@mkdir -p $(@D)
	LEFS="$(CHECK_LEFS)" DEF=$< NETLIST=$@ $(CHECK_PNR_RUN) scripts/def_netlist.tcl > $(@:.v=.log) 2>&1 \
	    || { tail -5 $(@:.v=.log); rm -f $@; exit 1; }

# Cell models for simulation, from the libraries' functions
# Taps and fillers hold no logic and have no function, so they get empty modules.
CHECK_CELL_LIBS = $(foreach vt,L R SL,$(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*))
CHECK_CELLS = $(CHECKS_DIR)/cells/asap7_cells.v
CHECK_PHYSICAL_CELLS = TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R

$(CHECK_CELLS): $(CHECK_CELL_LIBS) tb/cells/ICGx1_ASAP7_75t_R.v
	@test -n "$(CHECK_CELL_LIBS)" || { echo "no cell libraries under $(CHECK_PLATFORM)"; exit 1; }
	@mkdir -p $(@D)
	@echo "cell models: $@"
	@TMPDIR=/tmp yosys -q -l $(@D)/yosys.log \
	    -p '$(foreach lib,$(CHECK_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new'
	@printf 'module %s;\nendmodule\n' $(CHECK_PHYSICAL_CELLS) >> $@.new
	@# The resizer swaps the clock gates for larger ones, which take the ICGx1 model under their own names.
	@for cell in $$(zcat -f $(foreach lib,$(CHECK_CELL_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib))) | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p' \
	    | sort -u | grep -v -x ICGx1_ASAP7_75t_R); do \
	    sed -n '/^module/,$$p' tb/cells/ICGx1_ASAP7_75t_R.v | sed "s/ICGx1_ASAP7_75t_R/$$cell/"; \
	done >> $@.new
	@mv $@.new $@

CHECK_MODELS = $(CHECK_CELLS) $(sort $(wildcard tb/cells/*.v)) $(sort $(wildcard tb/macros/*.v))
CHECK_RTL_DIR ?= rtl
CHECK_RTL = $(CHECK_RTL_DIR)/rfu_pkg.sv $(filter-out $(CHECK_RTL_DIR)/rfu_pkg.sv,$(sort $(wildcard $(CHECK_RTL_DIR)/*.sv)))

# SLVT share
check-vt-share:
	tclsh scripts/vt_share.tcl -limit $(SLVT_LIMIT) $(BUILD)/rfu_slice/$(SLICE_STAGE).def $(BUILD)/rfu_top/$(TOP_STAGE).def

# Scan shift through every chain
# The top's chains 0 to 47 run through the slices, so the top is simulated with the slice netlist.
check-scan-shift: check-scan-shift-rfu_slice check-scan-shift-rfu_top

check-scan-shift-rfu_slice: $(CHECK_CELLS) $(CHECK_SLICE_NETLIST)
	tclsh scripts/scan_shift.tcl -top rfu_slice -out $(CHECKS_DIR)/scan/rfu_slice -sim '$(CHECK_SIM)' \
	    -netlist $(CHECK_SLICE_NETLIST) -chains 'rfu_slice $(BUILD)/rfu_slice/scan_chains.txt' \
	    $(foreach model,$(CHECK_MODELS),-model $(model))

check-scan-shift-rfu_top: $(CHECK_CELLS) $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)
	tclsh scripts/scan_shift.tcl -top rfu_top -out $(CHECKS_DIR)/scan/rfu_top -sim '$(CHECK_SIM)' \
	    -netlist $(CHECK_TOP_NETLIST) -netlist $(CHECK_SLICE_NETLIST) \
	    -chains 'rfu_top $(BUILD)/rfu_top/scan_chains.txt' -chains 'rfu_slice $(BUILD)/rfu_slice/scan_chains.txt' \
	    $(foreach model,$(CHECK_MODELS),-model $(model))

# Four-state run from an unknown state, on the RTL and on the layout netlists
check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl:
	tclsh scripts/reset_x.tcl -out $(CHECKS_DIR)/reset_x/rtl -sim '$(CHECK_SIM)' \
	    $(foreach file,$(CHECK_RTL) $(sort $(wildcard tb/macros/*.v)) $(sort $(wildcard tb/cells/*.v)),-file $(file))

check-reset-x-netlist: $(CHECK_CELLS) $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)
	tclsh scripts/reset_x.tcl -out $(CHECKS_DIR)/reset_x/netlist -sim '$(CHECK_SIM)' \
	    $(foreach file,$(CHECK_MODELS) $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST),-file $(file))

# Flat timing of the top with its four slices, at both corners in both modes
# Each run sets the mode that it names, since the flow exports its own layout mode to every recipe.
# The netlists and SPEFs can be given on the command line. Clocks are ideal without the top's SPEF.
# With it, the top is first timed alone with the slices' views, in OpenROAD as in sign-off, because the
# router takes another branch of the SDC helper. Its port delays then replace the flat session's own.
FLAT_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
FLAT_SLICE_NETLIST ?= $(CHECK_SLICE_NETLIST)
FLAT_TOP_SPEF ?= $(if $(filter 6_final,$(TOP_STAGE)),$(BUILD)/rfu_top/6_final.spef)
FLAT_SLICE_SPEF ?= $(if $(filter 6_final,$(SLICE_STAGE)),$(BUILD)/rfu_slice/6_final.spef)
FLAT_SLICE_VIEWS = $(BUILD)/rfu_slice/views
CHECK_MACROS = $(sort $(foreach level,$(CHECK_LEVELS),$(shell sed -n 's/^MACROS *?*= *//p' flow/$(level)/config.mk)))
CHECK_STA_RUN = openroad -no_init -no_splash -threads 2 -exit
# The flat session runs in OpenSTA, because the router's timer measures an output's setup from the early
# arrival at its delay's reference pin (and hold from the late one), where sign-off does the reverse.
FLAT_STA_RUN = sta -no_init -no_splash -threads 2 -exit
FLAT_RUNS = slow-func slow-shift fast-func fast-shift

check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_RUNS))

flat_setting = CORNER=$(word 1,$(subst -, ,$1)) SDC_FILE=constraints/rfu_top_$(word 2,$(subst -, ,$1)).sdc \
    RFU_SDC_MODE=$(word 2,$(subst -, ,$1)) PLATFORM_DIR=$(CHECK_PLATFORM) MACROS="$(CHECK_MACROS)" TOP=rfu_top \
    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
    PORT_DELAYS=$(if $(FLAT_TOP_SPEF),$(CHECKS_DIR)/flat_timing/ports-$1.sdc)

check-flat-timing-%: $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST)
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@rm -f $(CHECKS_DIR)/flat_timing/ports-$*.sdc
	@$(if $(FLAT_TOP_SPEF),$(call flat_setting,$*) LEFS="$(CHECK_LEFS)" \
	    BLOCK_VIEWS=$(FLAT_SLICE_VIEWS)/rfu_slice_$(word 1,$(subst -, ,$*)).lib REPORT=$(CHECKS_DIR)/flat_timing/ports-$*.txt \
	    $(CHECK_STA_RUN) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing/ports-$*.log 2>&1; status=$$?; \
	grep -E '^(budgets|flat_timing|reference)' $(CHECKS_DIR)/flat_timing/ports-$*.log; test $$status -eq 0 || exit $$status;) \
	$(call flat_setting,$*) BLOCK_NETLISTS=$(FLAT_SLICE_NETLIST) \
	    BLOCK_SPEFS="$(if $(FLAT_SLICE_SPEF),$(foreach instance,$(SLICE_INSTANCES),$(instance) $(FLAT_SLICE_SPEF)))" \
	    REPORT=$(CHECKS_DIR)/flat_timing/$*.txt \
	    $(FLAT_STA_RUN) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing/$*.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|flat_timing|note|miss)' $(CHECKS_DIR)/flat_timing/$*.log; exit $$status

# Each check on its bad input, where it must report a failure (exit 1), not merely stop (exit 2)
define check_fails
	@mkdir -p $(CHECKS_DIR)/selftest
	@$2 > $(CHECKS_DIR)/selftest/$1.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q FAIL $(CHECKS_DIR)/selftest/$1.log; then \
	    echo "selftest $1: fails as it should: $$(grep -m1 FAIL $(CHECKS_DIR)/selftest/$1.log)"; \
	else \
	    echo "selftest $1: no failure reported (exit $$status), see $(CHECKS_DIR)/selftest/$1.log"; exit 1; \
	fi
endef

SCAN_CASE = tests/cases/scan_shift
checks-selftest: $(CHECK_CELLS)
	$(call check_fails,vt_share,tclsh scripts/vt_share.tcl tests/cases/vt_share/slvt_heavy.def)
	$(call check_fails,scan_shift_order,tclsh scripts/scan_shift.tcl -top scan_pair -out $(CHECKS_DIR)/selftest/scan_order \
	    -sim '$(CHECK_SIM)' -netlist $(SCAN_CASE)/stuck_enable.v -chains 'scan_pair $(SCAN_CASE)/misordered.txt' \
	    $(foreach model,$(CHECK_MODELS),-model $(model)))
	$(call check_fails,scan_shift_enable,tclsh scripts/scan_shift.tcl -top scan_pair -out $(CHECKS_DIR)/selftest/scan_enable \
	    -sim '$(CHECK_SIM)' -netlist $(SCAN_CASE)/stuck_enable.v -chains 'scan_pair $(SCAN_CASE)/chains.txt' \
	    $(foreach model,$(CHECK_MODELS),-model $(model)))
	$(call check_fails,reset_x,tclsh scripts/reset_x.tcl -out $(CHECKS_DIR)/selftest/reset_x -sim '$(CHECK_SIM)' \
	    $(foreach file,$(filter-out %/rfu_reset_sync.sv,$(CHECK_RTL)) tests/cases/reset_x/rfu_reset_sync.sv \
	    $(sort $(wildcard tb/macros/*.v)) $(sort $(wildcard tb/cells/*.v)),-file $(file)))
	$(call check_fails,bump_sources,python3 scripts/bump_sources.py tests/cases/bump_sources/grid.def \
	    --check tests/cases/bump_sources/stale.toml)
	$(call check_fails,cell_breakdown,python3 scripts/cell_breakdown.py tests/cases/cell_breakdown --level rfu_slice \
	    --expect tests/cases/cell_breakdown/miscounted.json)
	python3 scripts/cell_breakdown.py tests/cases/cell_breakdown --level rfu_slice \
	    --expect tests/cases/cell_breakdown/expected.json > /dev/null
	$(call check_fails,flat_timing,env CORNER=slow SDC_FILE=tests/cases/flat_timing/tiny.sdc \
	    PLATFORM_DIR=$(CHECK_PLATFORM) TOP=tiny_top TOP_NETLIST=tests/cases/flat_timing/tiny_top.v \
	    BLOCK_NETLISTS=tests/cases/flat_timing/tiny_block.v BLOCK_SPEFS="u_block tests/cases/flat_timing/tiny_block.spef" \
	    REPORT=$(CHECKS_DIR)/selftest/flat_timing.txt $(FLAT_STA_RUN) scripts/flat_timing.tcl)
	$(call check_fails,flat_timing_ports,env CORNER=slow SDC_FILE=tests/cases/flat_timing/ports.sdc \
	    PLATFORM_DIR=$(CHECK_PLATFORM) TOP=tiny_top TOP_NETLIST=tests/cases/flat_timing/tiny_top.v \
	    BLOCK_NETLISTS=tests/cases/flat_timing/tiny_block.v BLOCK_SPEFS="u_block tests/cases/flat_timing/tiny_block.spef" \
	    REPORT=$(CHECKS_DIR)/selftest/flat_timing_ports.txt $(FLAT_STA_RUN) scripts/flat_timing.tcl)

# Cells by module and kind, gated share and scan hops of each level (doc/plan.rst, Cell kinds)
# A build that keeps only the final layout has no stage table
cell_stages = $(if $(wildcard $(BUILD)/$1/1_floorplan.def),,--no-stages)

.PHONY: cell-kinds
cell-kinds:
	@mkdir -p $(CHECKS_DIR)/cells
	python3 scripts/cell_breakdown.py $(BUILD)/rfu_slice $(call cell_stages,rfu_slice) --json $(CHECKS_DIR)/cells/rfu_slice.json > $(CHECKS_DIR)/cells/rfu_slice.rst
	python3 scripts/cell_breakdown.py $(BUILD)/rfu_top $(call cell_stages,rfu_top) --json $(CHECKS_DIR)/cells/rfu_top.json > $(CHECKS_DIR)/cells/rfu_top.rst
