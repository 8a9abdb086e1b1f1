# Whole sign-off: every level from a clean build to GDS, the ECO stage
# included, then the sign-off command on each level, the slice first, and
# the project's own checks. It runs outside CI and takes about three and a half hours.

SIGNOFF_THREADS ?= 6
# --record writes the figures to runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: signoff bump-sources check-bump-sources
signoff:
	rm -rf $(BUILD)/rfu_slice $(BUILD)/rfu_top $(BUILD)/signoff
	$(MAKE) --no-print-directory final LEVEL=rfu_slice FLOW_THREADS=8
	$(MAKE) --no-print-directory abstract LEVEL=rfu_slice FLOW_THREADS=8
	$(MAKE) --no-print-directory final LEVEL=rfu_top FLOW_THREADS=8
	$(MAKE) --no-print-directory check-bump-sources
	signoff run signoff/rfu_slice.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)
	signoff run signoff/rfu_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory checks

# The top's feed points under the bump pads, read from the routed grid
BUMP_SOURCES = python3 scripts/bump_sources.py $(BUILD)/rfu_top/6_final.def --generator "build/rfu_top/6_final.def"

bump-sources:
	$(BUMP_SOURCES) > signoff/rfu_top.bumps.toml

# The committed feed points must still lie on the routed grid's straps
check-bump-sources:
	$(BUMP_SOURCES) --check signoff/rfu_top.bumps.toml
