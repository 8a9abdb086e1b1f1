# Whole sign-off: both levels rebuilt from a clean build to GDS, the slice first, then the sign-off command
# on each level and the project's own checks on the layouts. It runs outside CI.
# Releases 1.0 and 1.1 are rebuilt from their own commits (README.md, Releases).

SIGNOFF_THREADS ?= 6
# --record writes the figures to runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: signoff layouts bump-sources check-bump-sources
layouts:
	$(MAKE) --no-print-directory final LEVEL=rfu_slice FLOW_THREADS=8
	$(MAKE) --no-print-directory abstract LEVEL=rfu_slice FLOW_THREADS=8
	$(MAKE) --no-print-directory final LEVEL=rfu_top FLOW_THREADS=8
	$(MAKE) --no-print-directory check-bump-sources

signoff:
	rm -rf $(BUILD)/rfu_slice $(BUILD)/rfu_top $(BUILD)/signoff
	$(MAKE) --no-print-directory layouts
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
