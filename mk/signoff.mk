# Whole sign-off of release 1.1: release 1.0's levels rebuilt from a clean build to GDS, the minimum LOD
# clamp's ECO on 1.0's routed slice (mk/min_lod.mk), then the sign-off command on each level of 1.1, the
# slice first, and the project's own checks on 1.1's layouts. It runs outside CI.
# make signoff-1.0 signs off release 1.0's levels on the same rebuilt databases.

SIGNOFF_THREADS ?= 6
# --record writes the figures to runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-1.0 release-1.0 bump-sources check-bump-sources
release-1.0:
	$(MAKE) --no-print-directory final LEVEL=rfu_slice FLOW_THREADS=8
	$(MAKE) --no-print-directory abstract LEVEL=rfu_slice FLOW_THREADS=8
	$(MAKE) --no-print-directory final LEVEL=rfu_top FLOW_THREADS=8
	$(MAKE) --no-print-directory check-bump-sources

signoff:
	rm -rf $(BUILD)/rfu_slice $(BUILD)/rfu_top $(BUILD)/min_lod $(BUILD)/signoff
	$(MAKE) --no-print-directory release-1.0
	$(MAKE) --no-print-directory eco FLOW_THREADS=8
	$(MAKE) --no-print-directory check-eco-frozen
	signoff run signoff/rfu_slice_min_lod.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)
	signoff run signoff/rfu_top_min_lod.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory eco-checks

signoff-1.0:
	$(MAKE) --no-print-directory release-1.0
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
