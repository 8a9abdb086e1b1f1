# Release 1.1: the minimum LOD clamp, a functional ECO on release 1.0's routed slice
#
# Release 1.0's sources and scripts stay as they are, and the make targets above still rebuild its
# databases. The ECO's RTL and bench changes are patches, applied here to a copy of the sources. The
# ECO's levels form a build of their own under $(ECO_ROOT): the slice is 1.0's routed slice changed by
# the ECO stage, and the top is 1.0's routed top, copied unchanged, whose GDS merge and timing take the
# new slice. The flow's own targets then run on that build with BUILD=$(ECO_ROOT).

ECO_ROOT = $(BUILD)/min_lod
ECO_SOURCES = $(ECO_ROOT)/src
ECO_PATCHES = eco/min_lod/rtl.patch eco/min_lod/bench.patch
# Release 1.0's routed databases, as they rebuild; the ECO starts from no others
ECO_START_SUMS = eco/min_lod/rfu_slice.sha256
ECO_TOP_SUMS = eco/min_lod/rfu_top.sha256
ECO_SLICE = $(ECO_ROOT)/rfu_slice
ECO_TOP = $(ECO_ROOT)/rfu_top
# The slice's synthesis sources of 1.0 (flow/rfu_slice/config.mk), from the patched copy
ECO_SYNTH_SOURCES = $(ECO_SOURCES)/rtl/rfu_pkg.sv \
    $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(filter-out rtl/rfu_pkg.sv rtl/rfu_top%.sv,$(sort $(wildcard rtl/*.sv))))
# The top keeps 1.0's database, netlist, parasitics, scan chains and constraints
TOP_KEPT_FILES = 6_final.odb 6_final.def 6_final.v 6_final_pg.v 6_final.spef scan_chains.txt synth/rfu_top.v
# Each slice flop of the ECO joins its own chain; the stage fails if more are added than chains
ECO_FLOPS_MAX = 12
# Buffer between an old driver and the new loads that it gains
ECO_READ_BUFFER = BUFx4f_ASAP7_75t_R
export ECO_READ_BUFFER

.PHONY: eco eco-sources eco-start-check eco-top-start-check check-eco-top-kept eco-slice eco-top eco-stage

# Patched copy of the sources
ECO_SOURCE_INPUTS = $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.v model/*.sv))
$(ECO_SOURCES)/.done: FORCE
	$(call stamp,$(ECO_ROOT)/stamps/sources.sum,$(ECO_SOURCE_INPUTS),)
	@if [ ! -f $@ ] || [ $(ECO_ROOT)/stamps/sources.sum -nt $@ ]; then \
	    rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES) && cp -r rtl tb model $(ECO_SOURCES)/ && \
	    for patch in $(ECO_PATCHES); do test ! -s $$patch || patch -p1 -s -d $(ECO_SOURCES) < $$patch || exit 1; done && \
	    touch $@ && echo "eco: sources patched in $(ECO_SOURCES)"; \
	fi
eco-sources: $(ECO_SOURCES)/.done

# The start database must be release 1.0's
eco-start-check:
	sha256sum --check --strict $(ECO_START_SUMS)
	! sha256sum --check --status tests/cases/eco_start/wrong.sha256

eco-top-start-check:
	sha256sum --check --strict $(ECO_TOP_SUMS)

# The ECO build's top is release 1.0's database byte for byte. This stands in for the placement, wire,
# pin and outline kinds of sign-off's frozen check, which refuses a start that equals the final layout.
check-eco-top-kept:
	sed 's| build/rfu_top/| $(ECO_TOP)/|' $(ECO_TOP_SUMS) | sha256sum --check --strict
	! sed 's| build/rfu_top/| $(ECO_TOP)/|' tests/cases/eco_start/wrong_top.sha256 | sha256sum --check --status

# The ECO'd slice: synthesis of the patched RTL, the ECO stage on 1.0's database, then the flow's own
# corners, GDS, picture and views on the ECO build. -o keeps make from rebuilding the ECO's database
# through the stages that 1.0's flow runs before it.
ECO_FLOW = $(MAKE) --no-print-directory BUILD=$(ECO_ROOT)
ECO_FINAL = -o $(ECO_SLICE)/6_final.odb
eco-slice: eco-sources
	$(MAKE) --no-print-directory final abstract LEVEL=rfu_slice
	$(MAKE) --no-print-directory eco-start-check
	@mkdir -p $(ECO_ROOT)
	ln -sfn ../platform $(ECO_ROOT)/platform
	$(ECO_FLOW) synth LEVEL=rfu_slice SYNTH_SOURCES="$(ECO_SYNTH_SOURCES)"
	$(ECO_FLOW) eco-stage LEVEL=rfu_slice
	$(ECO_FLOW) corners gds picture abstract LEVEL=rfu_slice $(ECO_FINAL)

# The top: 1.0's own database with the ECO'd slice's views and GDS
ECO_TOP_FINAL = -o $(ECO_TOP)/6_final.odb
eco-top: eco-slice
	$(MAKE) --no-print-directory final LEVEL=rfu_top
	$(MAKE) --no-print-directory eco-top-start-check
	@mkdir -p $(ECO_TOP)/synth $(ECO_TOP)/reports
	for file in $(TOP_KEPT_FILES); do cmp -s $(BUILD)/rfu_top/$$file $(ECO_TOP)/$$file || cp $(BUILD)/rfu_top/$$file $(ECO_TOP)/$$file; done
	$(MAKE) --no-print-directory check-eco-top-kept
	$(ECO_FLOW) corners gds picture LEVEL=rfu_top $(ECO_TOP_FINAL)

eco: eco-top

# ECO stage, run on the ECO build (BUILD=$(ECO_ROOT)); the start is the parent build's slice
ECO_PARENT = $(patsubst %/min_lod,%,$(BUILD))/rfu_slice
ECO_STAGE_INPUTS = $(FLOW_SCRIPTS)/eco_functional.tcl scripts/eco_cones.py $(PNR_COMMON) $(ECO_PARENT)/6_final.odb \
    $(ECO_PARENT)/6_final.v $(ECO_PARENT)/synth/rfu_slice.v $(ECO_PARENT)/scan_chains.txt $(NETLIST)
$(STAMPS)/eco_functional.sum: FORCE
	$(call stamp,$@,$(ECO_STAGE_INPUTS),$(VT_LIST) $(CORNERS) $(DONT_USE_CELLS) $(ECO_SETTINGS) $(HOLD_DELAY_CELLS) \
	    $(FILL_CELLS) $(ECO_FLOPS_MAX) $(ECO_READ_BUFFER) $(ECO_SETUP_TOOL_ARGS) $(ECO_REPAIR_SETTINGS))
$(LEVEL_BUILD)/eco/.done: $(STAMPS)/eco_functional.sum
	@rm -rf $(LEVEL_BUILD)/eco $(LEVEL_BUILD)/6_final_failed.* && mkdir -p $(LEVEL_BUILD)/eco
	$(call run_stage,eco_cones,python3 scripts/eco_cones.py --old $(ECO_PARENT)/6_final.v \
	    --old-synth $(ECO_PARENT)/synth/rfu_slice.v --old-def $(ECO_PARENT)/6_final.def \
	    --new $(NETLIST) --chains $(ECO_PARENT)/scan_chains.txt --chains-out $(LEVEL_BUILD)/eco/scan_chains.txt \
	    --lef $(PLATFORM_DIR)/lef --max-flops $(ECO_FLOPS_MAX) --report $(LEVEL_BUILD)/eco/cones.txt \
	    -o $(LEVEL_BUILD)/eco/edits.tcl)
	$(call run_stage,eco_functional,STAGE_NAME=6_final STAGE_INPUT=$(ECO_PARENT)/6_final.odb \
	    ECO_EDITS=$(LEVEL_BUILD)/eco/edits.tcl CLOCK_TREE_BUILT=1 $(PNR_RUN) $(FLOW_SCRIPTS)/eco_functional.tcl)
	cp $(LEVEL_BUILD)/eco/scan_chains.txt $(LEVEL_BUILD)/scan_chains.txt
	@touch $@
eco-stage: $(LEVEL_BUILD)/eco/.done

# [frozen] exceptions of the ECO'd slice: the removed cells of the old cones, from the ECO stage
ECO_FROZEN = python3 scripts/eco_frozen.py $(ECO_SLICE)/eco/cones.txt --start build/rfu_slice/6_final.def \
    --generator build/min_lod/rfu_slice/eco/cones.txt
eco-frozen:
	$(ECO_FROZEN) > signoff/rfu_slice_min_lod.frozen.toml

check-eco-frozen:
	$(ECO_FROZEN) --check signoff/rfu_slice_min_lod.frozen.toml
	! $(ECO_FROZEN) --check tests/cases/eco_frozen/stale.toml > /dev/null
.PHONY: eco-frozen check-eco-frozen

# The project's own checks on the ECO's layouts, with the patched RTL for the four-state run
eco-checks:
	$(MAKE) --no-print-directory checks BUILD=$(ECO_ROOT) CHECK_RTL_DIR=$(ECO_SOURCES)/rtl
.PHONY: eco-checks

# Equivalence of the ECO'd slice's netlist with the patched RTL
eco-equiv:
	$(MAKE) --no-print-directory equiv BUILD=$(ECO_ROOT) LEVEL=rfu_slice SYNTH_SOURCES="$(ECO_SYNTH_SOURCES)"
.PHONY: eco-equiv
