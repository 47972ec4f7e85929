# Footprint and pins of the hand-off abstracts against an earlier release's, which make builds
# at that release's commit (REFERENCE_BUILD: its build folder)

REFERENCE_BUILD ?=
LEF_PAIRS = $(REFERENCE_BUILD)/stitch_tile/final_views/stitch_tile.lef:$(TILE_FINAL_VIEWS)/stitch_tile.lef \
    $(REFERENCE_BUILD)/stitch_top/views/stitch_top.lef:$(TOP_VIEWS)/stitch_top.lef

.PHONY: lef-compare lef-compare-bad
lef-compare:
	@test -n "$(REFERENCE_BUILD)" || { echo "set REFERENCE_BUILD to the earlier release's build folder"; exit 1; }
	@for pair in $(LEF_PAIRS); do \
	    echo "$${pair#*:} against $${pair%%:*}"; \
	    python3 flow/compare_lef.py $${pair%%:*} $${pair#*:} || exit 1; \
	done

# The comparison must fail on the tile's abstract with one pin moved by a micron
lef-compare-bad:
	@test -n "$(REFERENCE_BUILD)" || { echo "set REFERENCE_BUILD to the earlier release's build folder"; exit 1; }
	@awk '/^  PIN /{pin++} pin == 1 && /^ *RECT / && !done {$$3 += 1; $$5 += 1; done = 1} {print}' \
	    $(TILE_FINAL_VIEWS)/stitch_tile.lef > $(TILE_BUILD)/pin_moved.lef
	@if python3 flow/compare_lef.py $(REFERENCE_BUILD)/stitch_tile/final_views/stitch_tile.lef \
	        $(TILE_BUILD)/pin_moved.lef > $(TILE_BUILD)/logs/lef_compare_bad.log; then \
	    echo "comparison passed a moved pin"; exit 1; fi
	@grep '^pin ' $(TILE_BUILD)/logs/lef_compare_bad.log
	@echo "comparison failed on the moved pin, as it must"
