# stitch_tile: synthesis to detailed placement, checks and views

TILE_BUILD := $(BUILD)/stitch_tile
TILE_REPORTS := $(TILE_BUILD)/reports
TILE_THREADS := 6
TILE_SDC := constraints/stitch_tile/func.sdc
TILE_FILELIST ?= rtl/tile.f
TILE_RTL := $(shell grep -v -e '^\s*$$' -e '^\s*\#' -e '^\s*//' $(TILE_FILELIST) 2>/dev/null)

# Kit libraries
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_libs = $(foreach vt,$(2),\
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
ASAP7_VT := LVT RVT
ASAP7_LIBS_SS := $(strip $(call asap7_libs,SS,$(ASAP7_VT)))
ASAP7_LIBS_TT := $(strip $(call asap7_libs,TT,$(ASAP7_VT)))
ASAP7_LIBS_FF := $(strip $(call asap7_libs,FF,$(ASAP7_VT)))

# The kit's small cells are barred to ease routing, as in its reference flow. Scan flops and
# clock gates are placed by the flow or the RTL alone, and DFFHQx4 has no scan twin.
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*

# Synthesis puts clock gates on the tile's register enables. The entries of the small queues, the
# sequencers' runs and positions and the splitter's cut fields, about 1,270 flops, were clocked in
# every cycle, and the gates take 1.2 mW off each tile at peak workload (record Power by class
# and unit).
TILE_CLOCK_GATING := ICGx1_ASAP7_75t_R

TILE_ENV = TILE_BUILD=$(TILE_BUILD) TILE_REPORTS=$(TILE_REPORTS) THREADS=$(TILE_THREADS) \
    TILE_SDC=$(TILE_SDC) TILE_DONT_USE='$(ASAP7_DONT_USE)'

# Stage inputs by content
# A stamp is rewritten only when the files and settings behind it change, so a stage runs again
# after a real change and not after a mere touch or a fresh checkout.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(ASAP7_LIBS_SS) $(ASAP7_DONT_USE) $(TILE_CLOCK_GATING)'; sha256sum $(filter-out tile-always,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One layout stage, with its log and run time
define tile_stage
	@mkdir -p $(TILE_BUILD)/logs $(TILE_REPORTS)
	@echo "tile: $(1)"
	@start=$$(date +%s); \
	$(TILE_ENV) TILE_LIBS='$(ASAP7_LIBS_SS)' $(PNR_RUN) flow/tile_$(1).tcl > $(TILE_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -n 20 $(TILE_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TILE_REPORTS)/run_times.txt
endef

.PHONY: tile-always tile-synth tile-floorplan tile-grid tile-scan-swap tile-global-place \
    tile-scan-stitch tile-place tile-check-floorplan tile-check-floorplan-bad tile-equiv tile-equiv-global \
    tile-views tile-image tile-early
tile-always:

# Synthesis
$(TILE_BUILD)/synth.stamp: $(TILE_FILELIST) $(TILE_RTL) tools/synth.tcl $(TILE_SDC) tile-always
	$(content_stamp)
$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.stamp
	@mkdir -p $(TILE_BUILD)/logs $(TILE_REPORTS)
	@echo "tile: synthesis"
	@rm -rf $(TILE_BUILD)/synth_stages
	@start=$$(date +%s); \
	SYNTH_CLOCK_GATING=$(TILE_CLOCK_GATING) SYNTH_TOP=stitch_tile SYNTH_FILELIST=$(TILE_FILELIST) SYNTH_LIBS='$(ASAP7_LIBS_SS)' \
	SYNTH_DONT_USE='$(ASAP7_DONT_USE)' SYNTH_SDC=$(TILE_SDC) SYNTH_OUT=$@ \
	SYNTH_REPORTS=$(TILE_REPORTS) SYNTH_STAGES=$(TILE_BUILD)/synth_stages SYNTH_THREADS=$(TILE_THREADS) \
	$(SYNTH_RUN) > $(TILE_BUILD)/logs/synth.log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(TILE_REPORTS)/run_times.txt
	@grep -E '^(cells|registers|area|worst slack)' $(TILE_REPORTS)/synth_results.txt
tile-synth: $(TILE_BUILD)/synth.v

# Floorplan, grid and scan swap
$(TILE_BUILD)/floorplan.stamp: $(TILE_BUILD)/synth.v flow/tile_floorplan.tcl flow/tile_settings.tcl tile-always
	$(content_stamp)
$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/floorplan.stamp
	$(call tile_stage,floorplan)
tile-floorplan: $(TILE_BUILD)/floorplan.odb

$(TILE_BUILD)/grid.stamp: $(TILE_BUILD)/floorplan.odb flow/tile_grid.tcl flow/tile_settings.tcl tile-always
	$(content_stamp)
$(TILE_BUILD)/grid.odb: $(TILE_BUILD)/grid.stamp
	$(call tile_stage,grid)
tile-grid: $(TILE_BUILD)/grid.odb

$(TILE_BUILD)/scan_swap.stamp: $(TILE_BUILD)/grid.odb flow/tile_scan_swap.tcl flow/tile_settings.tcl tile-always
	$(content_stamp)
$(TILE_BUILD)/scan_swap.odb: $(TILE_BUILD)/scan_swap.stamp
	$(call tile_stage,scan_swap)
tile-scan-swap: $(TILE_BUILD)/scan_swap.odb

# Placement and scan chains
$(TILE_BUILD)/global_place.stamp: $(TILE_BUILD)/scan_swap.odb flow/tile_global_place.tcl flow/tile_settings.tcl $(TILE_SDC) tile-always
	$(content_stamp)
$(TILE_BUILD)/global_place.odb: $(TILE_BUILD)/global_place.stamp
	$(call tile_stage,global_place)
	@if grep -E 'STA-0(366|440)' $(TILE_BUILD)/logs/global_place.log; then \
	    echo "a constraint matches nothing"; rm -f $@; exit 1; fi
tile-global-place: $(TILE_BUILD)/global_place.odb

$(TILE_BUILD)/scan_stitch.stamp: $(TILE_BUILD)/global_place.odb flow/tile_scan_stitch.tcl flow/tile_settings.tcl tile-always
	$(content_stamp)
$(TILE_BUILD)/scan_stitch.odb: $(TILE_BUILD)/scan_stitch.stamp
	$(call tile_stage,scan_stitch)
tile-scan-stitch: $(TILE_BUILD)/scan_stitch.odb

$(TILE_BUILD)/detail_place.stamp: $(TILE_BUILD)/scan_stitch.odb flow/tile_detail_place.tcl flow/tile_settings.tcl $(TILE_SDC) tile-always
	$(content_stamp)
$(TILE_BUILD)/placed.def: $(TILE_BUILD)/detail_place.stamp
	$(call tile_stage,detail_place)
	@cat $(TILE_REPORTS)/placed_summary.txt
tile-place: $(TILE_BUILD)/placed.def

# Floorplan and scan targets
tile-check-floorplan: $(TILE_BUILD)/placed.def
	@CHECK_DEF=$< $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | grep -v -e '^read ' -e '^generated-by' -e INFO; \
	    exit $${PIPESTATUS[0]}

# The check must fail on a DEF with one lane pin moved into the control band.
tile-check-floorplan-bad: $(TILE_BUILD)/placed.def
	tclsh flow/tile_move_pin.tcl $< $(TILE_BUILD)/pin_moved.def 'store_rsp_data[5]'
	@if CHECK_DEF=$(TILE_BUILD)/pin_moved.def $(PNR_RUN) flow/check_floorplan.tcl > $(TILE_BUILD)/logs/check_bad.log 2>&1; then \
	    echo "check passed a DEF with a moved pin"; exit 1; fi
	@grep -F 'store_rsp_data[5] at' $(TILE_BUILD)/logs/check_bad.log
	@echo "check failed on the moved pin, as it must"

# Equivalence with the RTL, scan held off: the stitched, placed netlist, or that of global placement
tile-equiv: $(TILE_BUILD)/placed.def
	$(EQUIV_RUN) stitch_tile $(TILE_FILELIST) $(TILE_BUILD)/placed.v $(TILE_BUILD)/synth_stages \
	    $(TILE_BUILD)/equiv $(ASAP7_LIBS_SS)
tile-equiv-global: $(TILE_BUILD)/global_place.odb
	$(EQUIV_RUN) stitch_tile $(TILE_FILELIST) $(TILE_BUILD)/global_place.v $(TILE_BUILD)/synth_stages \
	    $(TILE_BUILD)/equiv_global $(ASAP7_LIBS_SS)

# Abstract and timing models for the top, one corner a session
TILE_VIEWS := $(TILE_BUILD)/views
$(TILE_VIEWS)/views.sdc: $(TILE_SDC)
	@mkdir -p $(@D)
	@grep -v set_driving_cell $< > $@
$(TILE_VIEWS)/stitch_tile_%.lib: $(TILE_BUILD)/placed.def $(TILE_VIEWS)/views.sdc flow/tile_views.tcl
	@echo "tile: views at $*"
	@$(TILE_ENV) TILE_CORNER=$* TILE_LIBS='$(ASAP7_LIBS_$*)' $(PNR_RUN) flow/tile_views.tcl \
	    > $(TILE_BUILD)/logs/views_$*.log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/views_$*.log; exit 1; }
$(TILE_VIEWS)/stitch_tile.lef: $(TILE_VIEWS)/stitch_tile_SS.lib
tile-views: $(TILE_VIEWS)/stitch_tile.lef $(TILE_VIEWS)/stitch_tile_TT.lib $(TILE_VIEWS)/stitch_tile_FF.lib

# Picture of the placed tile, cells coloured by unit, committed under runs/
# The unit colours are highlight groups, which OpenROAD sets only with its GUI up, so the
# picture runs start the GUI on Qt's offscreen platform.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit
tile-image: $(TILE_BUILD)/placed.def
	@mkdir -p $(TILE_BUILD)/logs
	IMAGE_DEF=$< IMAGE_PNG=$(TILE_BUILD)/placed.png \
	    $(PICTURE_RUN) flow/tile_image.tcl > $(TILE_BUILD)/logs/image.log 2>&1 \
	    || { tail -n 20 $(TILE_BUILD)/logs/image.log; exit 1; }
	magick $(TILE_BUILD)/placed.png -colors 32 -strip runs/stitch_tile_placed.png

# Sign-off's early checks of the constraints and taps on the placed tile
tile-early: $(TILE_BUILD)/placed.def
	signoff run signoff/stitch_tile.toml --early $< --out $(TILE_BUILD)/signoff_early
