# Testbench runs in every simulator that tools/ provides

SIM_BUILD = $(BUILD)/sim
SIM_TOP = rfu_tb
# Every run goes at release 1.3's period and at the base grade's
SIM_PERIODS = 0.625 0.6896
SIM_FILES = rtl/rfu_pkg.sv \
	$(filter-out rtl/rfu_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	$(sort $(wildcard tb/macros/*.v)) \
	$(sort $(wildcard tb/cells/*.v)) \
	model/rfu_model.sv \
	tb/rfu_tb_pkg.sv \
	tb/rfu_tb_pipe.sv \
	tb/rfu_tb_axi.sv \
	tb/rfu_tb.sv

# A run is PERIOD/TEST.SEED; the runs named in SIM_RANDOM_START start every flop at random
SIM_CASES = workload.1 conflicts.2 misses.3 invalidate.4 feedback.5 flush.6 \
	reset_core.7 reset_fabric.8 reset_both.9 reset_start.10 share.11 min_lod.12
SIM_RUNS = $(foreach period,$(SIM_PERIODS),$(addprefix $(period)/,$(SIM_CASES)))
SIM_QUICK_RUNS = $(addprefix $(firstword $(SIM_PERIODS))/,workload.1 reset_both.9)
SIM_RANDOM_START = $(addsuffix /reset_start.10,$(SIM_PERIODS))

sim_case = $(notdir $(1))
sim_test = $(basename $(call sim_case,$(1)))
sim_seed = $(subst .,,$(suffix $(call sim_case,$(1))))
sim_period = $(patsubst %/,%,$(dir $(1)))
sim_plusargs = +test=$(call sim_test,$(1)) +seed=$(call sim_seed,$(1)) +period_ns=$(call sim_period,$(1))

# A run passes when its last line is BENCH PASS; the simulator's own closing
# report, whose lines start with a dash, is not the bench's
define sim_verdict
	@pass=0; fail=0; \
	for run in $(2); do \
	  log=$(1)/$$run.log; \
	  if [ "$$(grep -v '^- ' $$log 2>/dev/null | tail -n 1)" = "BENCH PASS" ]; then \
	    pass=$$((pass + 1)); echo "PASS $$run"; \
	  else \
	    fail=$$((fail + 1)); echo "FAIL $$run ($$log)"; \
	  fi; \
	done; \
	echo "$(1): $$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]
endef

$(SIM_BUILD)/files.f: $(SIM_FILES)
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_FILES) > $@

sim: $(addprefix sim-,$(SIMULATORS))
sim-quick: $(addprefix sim-quick-,$(SIMULATORS))
.PHONY: sim sim-quick
