# Murphi models of the line and feedback protocol (outside CI)

MODEL_DIR := model/murphi
MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 4
RUMUR ?= rumur
MODEL_CC ?= gcc

LINES_ONLY := -e 's/^  FEEDBACK : true;/  FEEDBACK : false;/'
FEEDBACK_ONLY := -e 's/^  LINES : true;/  LINES : false;/'
ONE_SLICE := -e 's/^  SLICES : 2;/  SLICES : 1;/'
fault = -e 's/^  FAULT : 0;/  FAULT : $(1);/'

# $(1) run name, $(2) model, $(3) sed settings
define model_build
	@mkdir -p $(MODEL_BUILD)
	sed $(3) $(MODEL_DIR)/$(2).m > $(MODEL_BUILD)/$(1).m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --colour off \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# The verifier exits non-zero on a failed property; the log keeps the trace.
define model_pass
	$(call model_build,$(1),$(2),$(3))
	@start=$$(date +%s.%N); \
	$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log | tail -1); \
	if [ $$status -ne 0 ]; then \
	  echo "model $(1): FAIL ($$states), see $(MODEL_BUILD)/$(1).log" | tee -a $(MODEL_BUILD)/summary.txt; exit 1; \
	fi; \
	printf 'model %s: pass, %s, %.1f s\n' $(1) "$$states" $$seconds | tee -a $(MODEL_BUILD)/summary.txt
endef

define model_fail
	$(call model_build,$(1),$(2),$(3))
	@start=$$(date +%s.%N); \
	$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$status -eq 0 ] || ! grep -q 'error(s) found' $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): broken variant passed" | tee -a $(MODEL_BUILD)/summary.txt; exit 1; \
	fi; \
	reason=$$(grep -m1 -A2 'error trace for\|liveness property' $(MODEL_BUILD)/$(1).log | grep -v '^The following\|^$$' | head -1 | sed 's/^[[:space:]]*//'); \
	printf 'model %s: fails as expected in %.1f s: %s\n' $(1) $$seconds "$$reason" | tee -a $(MODEL_BUILD)/summary.txt
endef

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur not found (Debian package rumur)" >&2; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found" >&2; exit 1; }
	@command -v bc > /dev/null || { echo "model: bc not found" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/summary.txt

model: model-tools
	$(call model_pass,messages_lines,rfu_messages,$(call fault,0) $(LINES_ONLY))
	$(call model_pass,messages_feedback,rfu_messages,$(call fault,0) $(FEEDBACK_ONLY))
	$(call model_pass,messages_mixed,rfu_messages,$(call fault,0) $(ONE_SLICE))
	$(call model_pass,merger,rfu_merger,$(call fault,0))

model-bad: model-tools
	$(call model_fail,messages_lines_fault1,rfu_messages,$(call fault,1) $(LINES_ONLY))
	$(call model_fail,messages_lines_fault2,rfu_messages,$(call fault,2) $(LINES_ONLY))
	$(call model_fail,messages_lines_fault3,rfu_messages,$(call fault,3) $(LINES_ONLY))
	$(call model_fail,messages_lines_fault5,rfu_messages,$(call fault,5) $(LINES_ONLY))
	$(call model_fail,messages_lines_fault7,rfu_messages,$(call fault,7) $(LINES_ONLY))
	$(call model_fail,messages_feedback_fault3,rfu_messages,$(call fault,3) $(FEEDBACK_ONLY))
	$(call model_fail,messages_feedback_fault4,rfu_messages,$(call fault,4) $(FEEDBACK_ONLY))
	$(call model_fail,messages_feedback_fault5,rfu_messages,$(call fault,5) $(FEEDBACK_ONLY))
	$(call model_fail,messages_feedback_fault6,rfu_messages,$(call fault,6) $(FEEDBACK_ONLY))
	$(call model_fail,messages_feedback_fault8,rfu_messages,$(call fault,8) $(FEEDBACK_ONLY))
	$(call model_fail,merger_fault1,rfu_merger,$(call fault,1))
	$(call model_fail,merger_fault2,rfu_merger,$(call fault,2))
	$(call model_fail,merger_fault3,rfu_merger,$(call fault,3))
	$(call model_fail,merger_fault4,rfu_merger,$(call fault,4))
	$(call model_fail,merger_fault5,rfu_merger,$(call fault,5))
	$(call model_fail,merger_fault6,rfu_merger,$(call fault,6))
	$(call model_fail,merger_fault7,rfu_merger,$(call fault,7))

.PHONY: model model-bad model-tools
