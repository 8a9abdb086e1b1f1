# Simulator commands: poppy for the team's runs, Verilator as the sign-off bench runs it.
# Run lists and file lists come from mk/sim.mk, which is read after this file, so every
# use of them here is deferred with $$.

SIMULATORS += poppy verilator
SIM_DIR = $(BUILD)/sim

POPPY = poppy
POPPY_FLAGS = --threads 1 --build-threads 2 --timescale 1ns/1ps
poppy_random_start = $(if $(filter $(1),$(SIM_RANDOM_START)),--two-state=random:$(call sim_seed,$(1)) --two-state-module rfu_top)

VERILATOR = verilator
VERILATOR_FLAGS = --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000
verilator_random_start = $(if $(filter $(1),$(SIM_RANDOM_START)),+verilator+rand+reset+2 +verilator+seed+$(call sim_seed,$(1)))

.SECONDEXPANSION:

# poppy compiles and runs in one step
$(SIM_DIR)/poppy/%.log: $(SIM_DIR)/files.f $$(SIM_FILES)
	@mkdir -p $(@D)
	-$(POPPY) sim -f $(SIM_DIR)/files.f --top $(SIM_TOP) --seed $(call sim_seed,$*) $(POPPY_FLAGS) \
	  --cache $(SIM_DIR)/poppy/cache $(call poppy_random_start,$*) $(call sim_plusargs,$*) > $@ 2>&1

$(SIM_DIR)/verilator/bench: $(SIM_DIR)/files.f $$(SIM_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(SIM_TOP) -Mdir $(SIM_DIR)/verilator/obj \
	  -f $(SIM_DIR)/files.f > $(SIM_DIR)/verilator/build.log 2>&1
	cp $(SIM_DIR)/verilator/obj/V$(SIM_TOP) $@

$(SIM_DIR)/verilator/%.log: $(SIM_DIR)/verilator/bench
	@mkdir -p $(@D)
	-$(SIM_DIR)/verilator/bench $(call sim_plusargs,$*) $(call verilator_random_start,$*) > $@ 2>&1

sim-poppy: $$(foreach run,$$(SIM_RUNS),$(SIM_DIR)/poppy/$$(run).log)
	$(call sim_verdict,$(SIM_DIR)/poppy,$(SIM_RUNS))

sim-verilator: $$(foreach run,$$(SIM_RUNS),$(SIM_DIR)/verilator/$$(run).log)
	$(call sim_verdict,$(SIM_DIR)/verilator,$(SIM_RUNS))

sim-quick-poppy: $$(foreach run,$$(SIM_QUICK_RUNS),$(SIM_DIR)/poppy/$$(run).log)
	$(call sim_verdict,$(SIM_DIR)/poppy,$(SIM_QUICK_RUNS))

sim-quick-verilator: $$(foreach run,$$(SIM_QUICK_RUNS),$(SIM_DIR)/verilator/$$(run).log)
	$(call sim_verdict,$(SIM_DIR)/verilator,$(SIM_QUICK_RUNS))

.PHONY: sim-poppy sim-verilator sim-quick-poppy sim-quick-verilator
