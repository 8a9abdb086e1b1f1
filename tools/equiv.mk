# Equivalence of a level's last layout netlist with its RTL
# make equiv LEVEL=rfu_slice [EQUIV_STAGE=3_place]

EQUIV_RUN = eqcheck
EQUIV_REF_RUN = TMPDIR=/tmp gatesyn ref
EQUIV_CLOCKS_rfu_slice = clk_core
EQUIV_CLOCKS_rfu_top = clk_core clk_fabric
EQUIV_CLOCKS = $(EQUIV_CLOCKS_$(LEVEL))
EQUIV_STAGE ?= $(basename $(notdir $(lastword $(sort $(wildcard $(LEVEL_BUILD)/[1-6]_*.odb)))))
EQUIV_DIR = $(LEVEL_BUILD)/equiv
EQUIV_THREADS ?= $(FLOW_THREADS)
EQUIV_WALL_S ?= 600

# Slow libraries of the cells and macros, as synthesis read them. A hardened
# block stays a box of the reference, compared at its pins, and its own view
# stays out of the job, which refuses a box that is also a library cell.
EQUIV_LIBERTY = $(foreach vt,$(VT_LIST),$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*))) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_COMMA = ,
EQUIV_LIST = $(subst ' ','$(EQUIV_COMMA) ',$(patsubst %,'%',$1))

# Where the reference's findings show a value that the RTL leaves unknown
# (an index past an array's end, an undriven net, a case without a default),
# the netlist may hold any value there, so the job takes that x as a
# don't-care.
EQUIV_UNKNOWN = ^(x|undriven|full_case|parallel_case)[[:space:]]

.PHONY: equiv
equiv: setup
	@test -n "$(EQUIV_STAGE)" || { echo "equiv: no layout database in $(LEVEL_BUILD)"; exit 1; }
	@test -n "$(EQUIV_CLOCKS)" || { echo "equiv: no clocks listed for $(LEVEL)"; exit 1; }
	@echo "equiv: $(LEVEL_BUILD)/$(EQUIV_STAGE).odb against the RTL"
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(LEVEL_BUILD)/synth/stages $(EQUIV_DIR)/in/stages

	$(call run_stage,equiv_netlist,STAGE_INPUT=$(LEVEL_BUILD)/$(EQUIV_STAGE).odb \
	    EQUIV_NETLIST=$(EQUIV_DIR)/$(EQUIV_STAGE).v EQUIV_COMPARED=$(EQUIV_DIR)/in/net.v \
	    $(PNR_RUN) tools/equiv_netlist.tcl)

	$(call run_stage,equiv_ref,$(EQUIV_REF_RUN) --top $(DESIGN_TOP) -G LANES=$(LANES) \
	    $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) $(foreach block,$(BLOCKS),--blackbox $(block)) \
	    --remove-port $(SCAN_OUT_PORT) --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/ref.v $(SYNTH_SOURCES))

# Synthesis writes its stages with the hardened blocks instantiated but not defined. Without the
# reference's box declarations the check reads none of the stages, so it loses the register ladder
# and has to search for the registers that synthesis removed as unread.
	for stage in $(EQUIV_DIR)/in/stages/*.v; do cat $(EQUIV_DIR)/in/ref.v.boxes >> $$stage || exit 1; done

	@golden_x=free; \
	if grep -qE '$(EQUIV_UNKNOWN)' $(EQUIV_DIR)/findings.txt; then golden_x=dont_care; fi; \
	echo "equiv: golden_x $$golden_x"; \
	sed -e "s|@TOP@|$(DESIGN_TOP)|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@LIBERTY@|$(call EQUIV_LIST,$(realpath $(EQUIV_LIBERTY)))|" \
	    -e "s|@CLOCKS@|$(call EQUIV_LIST,$(EQUIV_CLOCKS))|" \
	    -e "s|@CONTROL_RULE@|$(if $(word 2,$(EQUIV_CLOCKS)),off,on)|" \
	    -e "s|@SCAN_ENABLE@|$(SCAN_ENABLE_PORT)|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml

	$(call run_stage,equiv,(cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_RUN) --config job.yaml))
