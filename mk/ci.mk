# Continuous integration: every step runs and is counted, and the run ends
# with 'N passed, M failed'

CI_DIR = $(BUILD)/ci
CI_THREADS ?= 4
CI_STAGES ?= synth floorplan pdn place cts route final
CI_ONLY ?= lock,design,bench,coverage,mutants
CI_STEP_LIMIT ?= 3600

.PHONY: ci check-timing

ci_signoff = signoff run signoff/$1.toml --only $(CI_ONLY) -j $(CI_THREADS) --out $(CI_DIR)/signoff/$1
ci_early = signoff run signoff/$1.toml --early $(BUILD)/$1/3_place.def -j $(CI_THREADS) --out $(CI_DIR)/early/$1
CI_BAD_TIMING = tests/cases/timing_bad --level rfu_slice --pending tests/cases/timing_bad/pending
# The lock's bare '*' row in tb/pending lists nothing, so the bad case still fails under it
CI_BAD_TIMING_STAR = tests/cases/timing_bad --level rfu_slice --pending tests/cases/timing_bad/pending_star
CI_UNREAD_TIMING = tests/cases/timing_unread --level rfu_top --pending tests/cases/timing_unread/pending
CI_UNREAD_MISS = FAIL flow_constrained/rfu_top: unconstrained endpoints: axi_rresp[1]

# One counted step: $(call ci_step,NAME,COMMAND)
define ci_step
	@start=$$(date +%s); \
	if timeout $(CI_STEP_LIMIT) bash -c '$2' > $(CI_DIR)/logs/$1.log 2>&1; then result=pass; else result=FAIL; fi; \
	echo "$$result $1 $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/steps.txt; \
	if [ $$result = FAIL ]; then tail -15 $(CI_DIR)/logs/$1.log; fi
endef

# A step that may stand open: $(call ci_listed_step,NAME,KEY,COMMAND). It fails unless it passes or
# tb/pending lists KEY. A listed step that passes is reported, since its row must go.
define ci_listed_step
	@start=$$(date +%s); \
	if timeout $(CI_STEP_LIMIT) bash -c '$3' > $(CI_DIR)/logs/$1.log 2>&1; then ok=1; else ok=0; fi; \
	if grep -q "^$2[[:space:]]" tb/pending 2>/dev/null; then listed=1; else listed=0; fi; \
	if [ $$ok = 1 ]; then result=pass; \
	elif [ $$listed = 1 ]; then result=open; \
	else result=FAIL; fi; \
	if [ $$ok = 1 ] && [ $$listed = 1 ]; then echo "note: $2 passes; remove its row from tb/pending"; fi; \
	echo "$$result $1 $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/steps.txt; \
	if [ $$result != pass ]; then tail -15 $(CI_DIR)/logs/$1.log; fi
endef

# A level's flow, stage by stage, as far as it goes. A stage that stops is
# counted as failed unless tb/pending lists flow_stage/LEVEL/STAGE, and
# the stages after it are skipped. The top takes the slice's views from the
# last stage that the slice reached.
define ci_flow
	@slice_stage=$$(ls $(BUILD)/rfu_slice/[1-6]_*.odb 2>/dev/null | sort | tail -1 | xargs -r basename | sed 's/\.odb$$//'); \
	for stage in $(CI_STAGES); do \
	    start=$$(date +%s); \
	    if timeout $(CI_STEP_LIMIT) $(MAKE) --no-print-directory $$stage LEVEL=$1 FLOW_THREADS=$(CI_THREADS) \
	        $(if $(filter rfu_top,$1),$${slice_stage:+ABSTRACT_STAGE=$$slice_stage}) > $(CI_DIR)/logs/flow_$1_$$stage.log 2>&1; then \
	        result=pass; \
	    elif grep -q "^flow_stage/$1/$$stage[[:space:]]" tb/pending 2>/dev/null; then \
	        result=open; \
	    else \
	        result=FAIL; \
	    fi; \
	    echo "$$result flow_$1_$$stage $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/steps.txt; \
	    if [ $$result != pass ]; then tail -15 $(CI_DIR)/logs/flow_$1_$$stage.log; break; fi; \
	done
endef

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)/logs
	@date +%s > $(CI_DIR)/start

	$(call ci_step,lock,signoff lock)
	$(call ci_step,signoff_rfu_slice,$(call ci_signoff,rfu_slice))
	$(call ci_step,signoff_rfu_top,$(call ci_signoff,rfu_top))

	$(call ci_flow,rfu_slice)
	$(call ci_flow,rfu_top)

	$(call ci_step,early_rfu_slice,$(call ci_early,rfu_slice))
	$(call ci_step,early_rfu_top,$(call ci_early,rfu_top))
	$(call ci_step,check_floorplan,$(MAKE) --no-print-directory check-floorplan)
	$(call ci_step,check_withdrawn,$(MAKE) --no-print-directory check-withdrawn)
	$(call ci_step,bump_sources,$(MAKE) --no-print-directory check-bump-sources)
	$(call ci_step,bump_sources_bad_case,! python3 scripts/bump_sources.py tests/cases/bump_sources/grid.def \
	    --check tests/cases/bump_sources/stale.toml)

	$(call ci_listed_step,equiv_rfu_slice,flow_equiv/rfu_slice,$(MAKE) --no-print-directory equiv LEVEL=rfu_slice FLOW_THREADS=$(CI_THREADS))
	$(call ci_listed_step,equiv_rfu_top,flow_equiv/rfu_top,$(MAKE) --no-print-directory equiv LEVEL=rfu_top FLOW_THREADS=$(CI_THREADS))

	$(call ci_step,timing_rfu_slice,python3 scripts/check_timing.py $(BUILD)/rfu_slice --level rfu_slice)
	$(call ci_step,timing_rfu_top,python3 scripts/check_timing.py $(BUILD)/rfu_top --level rfu_top)
	$(call ci_step,timing_bad_case,! python3 scripts/check_timing.py $(CI_BAD_TIMING))
	$(call ci_step,timing_bad_case_star,! python3 scripts/check_timing.py $(CI_BAD_TIMING_STAR))
	$(call ci_step,timing_unread_case,python3 scripts/check_timing.py $(CI_UNREAD_TIMING) | grep -x -F "$(CI_UNREAD_MISS)")


	@echo "ci: $$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )) s in all, logs in $(CI_DIR)/logs"
	@passed=$$(grep -c -E "^(pass|open) " $(CI_DIR)/steps.txt); \
	failed=$$(grep -c "^FAIL " $(CI_DIR)/steps.txt); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Slack, constraints and router violations of each level's last stage
check-timing:
	python3 scripts/check_timing.py $(BUILD)/rfu_slice --level rfu_slice
	python3 scripts/check_timing.py $(BUILD)/rfu_top --level rfu_top
	! python3 scripts/check_timing.py $(CI_BAD_TIMING) > /dev/null
	python3 scripts/check_timing.py $(CI_UNREAD_TIMING) | grep -x -F "$(CI_UNREAD_MISS)"
