# stitch_top: synthesis to detailed placement, early checks and picture

TOP_BUILD := $(BUILD)/stitch_top
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_THREADS := 4
TOP_SDC := constraints/stitch_top/func.sdc
TOP_FILELIST := rtl/top.f
TOP_RTL := $(shell awk '/^-f /{while ((getline line < $$2) > 0) print line; next} {print}' $(TOP_FILELIST) 2>/dev/null | grep -v -e '^\s*$$' -e '^\s*\#' -e '^\s*//')

# The tile's abstract and timing views
TOP_TILE_VIEWS ?= $(BUILD)/stitch_tile/final_views
TOP_TILE_VIEW_FILES := $(TOP_TILE_VIEWS)/stitch_tile.lef $(TOP_TILE_VIEWS)/stitch_tile_SS.lib

TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_THREADS=$(TOP_THREADS) TOP_SDC=$(TOP_SDC) TILE_VIEWS=$(TOP_TILE_VIEWS)

# Stage inputs by content
# The stamp changes only when the files and settings behind it do, so touching
# a file reruns nothing, and a real change reruns every stage after it.
define top_stamp
	@mkdir -p $(@D)
	@{ echo '$(TOP_TILE_VIEWS) $(ASAP7_LIBS_SS) $(ASAP7_DONT_USE)'; sha256sum $(filter-out top-always,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One layout stage, with its log and run time
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_REPORTS)
	@echo "top: $(1)"
	@start=$$(date +%s); \
	$(TOP_ENV) $(PNR_RUN) flow/top_$(2).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TOP_REPORTS)/run_times.txt
endef

.PHONY: top-always top-synth top-floorplan top-pdn top-place top-scan top-detail top-check-floorplan \
    top-check-floorplan-bad top-early top-early-placed top-image
top-always:

# Synthesis, with the tiles as black boxes timed by their Liberty
$(TOP_BUILD)/files.f: $(TOP_FILELIST) top-always
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_BUILD)/synth.stamp: $(TOP_BUILD)/files.f $(TOP_RTL) tools/synth.tcl $(TOP_SDC) $(TOP_TILE_VIEWS)/stitch_tile_SS.lib top-always
	$(top_stamp)
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	@mkdir -p $(TOP_BUILD)/logs $(TOP_REPORTS)
	@echo "top: synthesis"
	@rm -rf $(TOP_BUILD)/synth_stages
	@start=$$(date +%s); \
	SYNTH_TOP=stitch_top SYNTH_FILELIST=$(TOP_BUILD)/files.f SYNTH_LIBS='$(ASAP7_LIBS_SS)' \
	SYNTH_EXTRA_LIBS=$(TOP_TILE_VIEWS)/stitch_tile_SS.lib SYNTH_BLACKBOX=stitch_tile \
	SYNTH_DONT_USE='$(ASAP7_DONT_USE)' SYNTH_SDC=$(TOP_SDC) SYNTH_OUT=$@ \
	SYNTH_REPORTS=$(TOP_REPORTS) SYNTH_STAGES=$(TOP_BUILD)/synth_stages SYNTH_THREADS=$(TOP_THREADS) \
	$(SYNTH_RUN) > $(TOP_BUILD)/logs/synth.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(TOP_REPORTS)/run_times.txt
	@grep -E '^(cells|registers|area|worst slack)' $(TOP_REPORTS)/synth_results.txt
top-synth: $(TOP_BUILD)/synth.v

# Floorplan with scan flops, then the grid
$(TOP_BUILD)/1_floorplan.stamp: $(TOP_BUILD)/synth.v $(TOP_TILE_VIEW_FILES) flow/top_floorplan.tcl flow/top_setup.tcl $(TOP_SDC) top-always
	$(top_stamp)
$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/1_floorplan.stamp
	$(call top_stage,1_floorplan,floorplan)
top-floorplan: $(TOP_BUILD)/1_floorplan.odb

$(TOP_BUILD)/2_pdn.stamp: $(TOP_BUILD)/1_floorplan.odb flow/top_pdn.tcl flow/top_bumps.tcl flow/tile_settings.tcl flow/top_setup.tcl top-always
	$(top_stamp)
$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/2_pdn.stamp
	$(call top_stage,2_pdn,pdn)
top-pdn: $(TOP_BUILD)/2_pdn.odb

# Placement and the top's own scan chains
$(TOP_BUILD)/3_place.stamp: $(TOP_BUILD)/2_pdn.odb $(TOP_TILE_VIEW_FILES) flow/top_place.tcl flow/top_setup.tcl $(TOP_SDC) top-always
	$(top_stamp)
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_place.stamp
	$(call top_stage,3_place,place)
top-place: $(TOP_BUILD)/3_place.odb

$(TOP_BUILD)/4_scan.stamp: $(TOP_BUILD)/3_place.odb flow/top_scan.tcl flow/top_setup.tcl top-always
	$(top_stamp)
$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/4_scan.stamp
	$(call top_stage,4_scan,scan)
top-scan: $(TOP_BUILD)/4_scan.odb

$(TOP_BUILD)/5_detail.stamp: $(TOP_BUILD)/4_scan.odb $(TOP_TILE_VIEW_FILES) flow/top_detail.tcl flow/top_setup.tcl $(TOP_SDC) top-always
	$(top_stamp)
$(TOP_BUILD)/5_detail.odb: $(TOP_BUILD)/5_detail.stamp
	$(call top_stage,5_detail,detail)
	@cat $(TOP_REPORTS)/5_detail_summary.txt
top-detail: $(TOP_BUILD)/5_detail.odb

# Floorplan and scan targets
top-check-floorplan: $(TOP_BUILD)/5_detail.odb
	CHECK_DEF=$(TOP_BUILD)/5_detail.def $(TOP_ENV) $(PNR_RUN) flow/check_top_floorplan.tcl 2>&1 \
	    | grep -v -e '^read ' -e '^generated-by' -e INFO; exit $${PIPESTATUS[0]}

# The check must fail on a DEF with one core pin moved off its tile pin.
top-check-floorplan-bad: $(TOP_BUILD)/5_detail.odb
	tclsh flow/tile_move_pin.tcl $(TOP_BUILD)/5_detail.def $(TOP_BUILD)/pin_moved.def 'seg_data[645]'
	@if CHECK_DEF=$(TOP_BUILD)/pin_moved.def $(TOP_ENV) $(PNR_RUN) flow/check_top_floorplan.tcl > $(TOP_BUILD)/logs/check_bad.log 2>&1; then \
	    echo "check passed a DEF with a moved pin"; exit 1; fi
	@grep -F 'seg_data[645] at' $(TOP_BUILD)/logs/check_bad.log
	@echo "check failed on the moved pin, as it must"

# Sign-off's early checks of the constraints, on the netlist and on the placed top
TOP_TILE_LIBS := $(foreach corner,SS TT FF,$(TOP_TILE_VIEWS)/stitch_tile_$(corner).lib)

top-early: $(TOP_BUILD)/synth.v $(TOP_TILE_LIBS)
	signoff run signoff/stitch_top.toml -D tile_views=$(TOP_TILE_VIEWS) --early $< --out $(TOP_BUILD)/signoff_early

top-early-placed: $(TOP_BUILD)/5_detail.odb $(TOP_TILE_LIBS)
	signoff run signoff/stitch_top.toml -D tile_views=$(TOP_TILE_VIEWS) --early $(TOP_BUILD)/5_detail.def --out $(TOP_BUILD)/signoff_early_placed

# Picture of the placed top, cells coloured by unit, committed under runs/
top-image: $(TOP_BUILD)/5_detail.odb
	@mkdir -p $(TOP_BUILD)/logs
	TILE_VIEWS=$(TOP_TILE_VIEWS) PICTURE_DEF=$(TOP_BUILD)/5_detail.def PICTURE_PNG=$(TOP_BUILD)/placed.png \
	    $(PICTURE_RUN) flow/top_picture.tcl > $(TOP_BUILD)/logs/image.log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/logs/image.log; exit 1; }
	magick $(TOP_BUILD)/placed.png -colors 32 -strip runs/stitch_top_placed.png
