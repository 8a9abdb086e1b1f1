# Hand-off of the signed-off layouts, one folder per level. The layouts are read where the flow left
# them and are never rebuilt from here.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LEVELS ?= rfu_slice rfu_top
HANDOFF_CORNERS ?= slow fast typical
HANDOFF_MODES ?= func shift
HANDOFF_THREADS ?= 2

# Origin of each layout, from the run records: make handoff HANDOFF_RUN_rfu_top=r16t HANDOFF_COMMIT_rfu_top=63e401e
HANDOFF_RUN ?= unrecorded
HANDOFF_COMMIT ?= unrecorded
# Release of the layouts: make handoff HANDOFF_RELEASE=1.2
HANDOFF_RELEASE ?= unrecorded

# Constraints of each sign-off mode
# The slice's one file picks its mode at run time and defaults to func, so each copy gets its own default.
HANDOFF_SDC.rfu_slice.func = constraints/rfu_slice.sdc
HANDOFF_SDC.rfu_slice.shift = constraints/rfu_slice.sdc
HANDOFF_SDC.rfu_top.func = constraints/rfu_top_func.sdc
HANDOFF_SDC.rfu_top.shift = constraints/rfu_top_shift.sdc

.PHONY: handoff handoff-level check-handoff

handoff:
	@for level in $(HANDOFF_LEVELS); do \
	    $(MAKE) --no-print-directory handoff-level LEVEL=$$level FLOW_THREADS=$(HANDOFF_THREADS) || exit 1; \
	done

check-handoff:
	@for level in $(HANDOFF_LEVELS); do \
	    $(MAKE) --no-print-directory check-handoff-level LEVEL=$$level FLOW_THREADS=$(HANDOFF_THREADS) || exit 1; \
	done

LEVEL_HANDOFF = $(HANDOFF_DIR)/$(LEVEL)
HANDOFF_WORK = $(HANDOFF_DIR)/work/$(LEVEL)
HANDOFF_LIST = $(HANDOFF_WORK)/files.tsv
HANDOFF_SOURCES = 6_final.odb 6_final.def 6_final.gds 6_final.v 6_final_pg.v 6_final.spef
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Copy into the level's folder and list it: $(call handoff_copy,NAME,SOURCE,CONTENTS)
comma := ,
define handoff_copy
	cp $2 $(LEVEL_HANDOFF)/$1
	printf '%s\t%s\t%s\n' '$1' "$$(realpath -s --relative-to=$(abspath $(BUILD))/.. $2)" '$3' >> $(HANDOFF_LIST)
endef

# Views written from the routed database by the flow's abstract script, into the work folder
HANDOFF_ABSTRACT_RUN = STAGE_INPUT=$(LEVEL_BUILD)/6_final.odb SDC_FILE=$(ABSTRACT_SDC_FILE) \
    ABSTRACT_DIR=$(HANDOFF_WORK)/views RESULTS_DIR=$(HANDOFF_WORK) SPEF_FILE=$(LEVEL_BUILD)/6_final.spef \
    $(PNR_RUN) $(FLOW_SCRIPTS)/abstract.tcl

handoff-level:
	@for file in $(HANDOFF_SOURCES); do \
	    test -s $(LEVEL_BUILD)/$$file || { echo "handoff: $(LEVEL_BUILD)/$$file is missing or empty"; exit 1; }; \
	done
	rm -rf $(LEVEL_HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(LEVEL_HANDOFF) $(HANDOFF_WORK)/logs

# Layout, netlists, parasitics
	$(call handoff_copy,$(LEVEL).gds,$(LEVEL_BUILD)/6_final.gds,layout (GDSII) with the cells$(comma) macros and blocks merged)
	$(call handoff_copy,$(LEVEL).odb,$(LEVEL_BUILD)/6_final.odb,routed database with fill)
	$(call handoff_copy,$(LEVEL).v,$(LEVEL_BUILD)/6_final.v,netlist without fill cells or supply pins)
	$(call handoff_copy,$(LEVEL)_pg.v,$(LEVEL_BUILD)/6_final_pg.v,netlist with supply pins$(comma) without fill cells)
	$(call handoff_copy,$(LEVEL).spef,$(LEVEL_BUILD)/6_final.spef,parasitics for every corner (one extraction: the kit has one rule set))

# Views: the level's own when they are current for this database, else written here one corner a session
	$(call stamp,$(HANDOFF_WORK)/abstract.sum,$(FLOW_SCRIPTS)/abstract.tcl $(FLOW_SCRIPTS)/load.tcl $(ABSTRACT_SDC_FILE) $(LEVEL_BUILD)/6_final.odb,6_final $(CORNERS))
	@if cmp -s $(HANDOFF_WORK)/abstract.sum $(STAMPS)/abstract.sum && test -e $(VIEWS_DIR)/.done; then \
	    echo "handoff: $(LEVEL) views in $(VIEWS_DIR) are current and are reused"; \
	    echo $(VIEWS_DIR) > $(HANDOFF_WORK)/views.txt; \
	else \
	    for view in lef $(HANDOFF_CORNERS); do \
	        echo "handoff: $(LEVEL) view $$view"; \
	        VIEW=$$view $(HANDOFF_ABSTRACT_RUN) > $(HANDOFF_WORK)/logs/abstract_$$view.log 2>&1 \
	            || { tail -20 $(HANDOFF_WORK)/logs/abstract_$$view.log; exit 1; }; \
	    done; \
	    echo $(HANDOFF_WORK)/views > $(HANDOFF_WORK)/views.txt; \
	fi
	python3 scripts/lef_outline.py $$(cat $(HANDOFF_WORK)/views.txt)/$(LEVEL).lef --def $(LEVEL_BUILD)/6_final.def \
	    --output $(HANDOFF_WORK)/$(LEVEL).lef
	$(call handoff_copy,$(LEVEL).lef,$(HANDOFF_WORK)/$(LEVEL).lef,abstract (LEF)$(comma) its outline also given on the OVERLAP layer where it is not a rectangle)
	@for corner in $(HANDOFF_CORNERS); do \
	    library=$$(cat $(HANDOFF_WORK)/views.txt)/$(LEVEL)_$$corner.lib; \
	    cp $$library $(LEVEL_HANDOFF)/ && \
	    printf '%s\t%s\t%s\n' $(LEVEL)_$$corner.lib "$$(realpath -s --relative-to=$(abspath $(BUILD))/.. $$library)" \
	        "timing model (Liberty) at the $$corner corner alone, from the SDC without driving cells and the routed parasitics" \
	        >> $(HANDOFF_LIST) || exit 1; \
	done

# Constraints by mode
	@$(foreach mode,$(HANDOFF_MODES),\
	    sed 's/^set mode func$$/set mode $(mode)/' $(HANDOFF_SDC.$(LEVEL).$(mode)) > $(LEVEL_HANDOFF)/$(LEVEL)_$(mode).sdc && \
	    { ! grep -q '^set mode ' $(LEVEL_HANDOFF)/$(LEVEL)_$(mode).sdc || grep -qx 'set mode $(mode)' $(LEVEL_HANDOFF)/$(LEVEL)_$(mode).sdc; } && \
	    printf '%s\t%s\t%s\n' $(LEVEL)_$(mode).sdc $(HANDOFF_SDC.$(LEVEL).$(mode)) \
	        "constraints of the $(mode) mode (ps, fF), which source /opt/signoff/sdc.tcl" >> $(HANDOFF_LIST) &&) true

	python3 scripts/handoff_manifest.py $(HANDOFF_LIST) $(LEVEL_HANDOFF) --run '$(or $(HANDOFF_RUN_$(LEVEL)),$(HANDOFF_RUN))' \
	    --commit '$(or $(HANDOFF_COMMIT_$(LEVEL)),$(HANDOFF_COMMIT))' --release '$(HANDOFF_RELEASE)'
	$(MAKE) --no-print-directory check-handoff-level

# Every listed file present and unchanged, the LEF read by the router and KLayout, and the pins of
# netlist, LEF and each Liberty file alike
check-handoff-level:
	python3 scripts/check_handoff.py $(LEVEL_HANDOFF) --level $(LEVEL) --corners '$(HANDOFF_CORNERS)' \
	    --modes '$(HANDOFF_MODES)' --tech-lef $(TECH_LEF)
	@mkdir -p $(HANDOFF_WORK)/logs
	HANDOFF_LEF=$(LEVEL_HANDOFF)/$(LEVEL).lef TECH_LEF=$(TECH_LEF) MASTER=$(LEVEL) $(PNR_RUN) scripts/read_lef.tcl \
	    > $(HANDOFF_WORK)/logs/read_lef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/read_lef.log; exit 1; }
	@grep '^read_lef:\|WARNING\|ERROR' $(HANDOFF_WORK)/logs/read_lef.log

# Generated tables of the documents, from the routed layouts
.PHONY: doc-tables
doc-tables:
	python3 scripts/bank_map.py --slice-def $(BUILD)/rfu_slice/6_final.def --top-def $(BUILD)/rfu_top/6_final.def \
	    --lef-dir $(BUILD)/platform/asap7/lef --generator "scripts/bank_map.py (make doc-tables)" \
	    > doc/bank_map_instances.rst.new
	mv doc/bank_map_instances.rst.new doc/bank_map_instances.rst
	python3 scripts/slice_pins.py --slice-def $(BUILD)/rfu_slice/6_final.def --top-def $(BUILD)/rfu_top/6_final.def \
	    --generator "scripts/slice_pins.py (make doc-tables)" > doc/slice_pins.rst.new
	mv doc/slice_pins.rst.new doc/slice_pins.rst
