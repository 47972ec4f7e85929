# stitch_tile: clock tree to GDS, final views and the full sign-off run

TILE_BACK_THREADS := 6
TILE_FINAL_VIEWS := $(TILE_BUILD)/final_views
TILE_GDS := $(TILE_BUILD)/stitch_tile.gds
TILE_SIGNOFF := $(TILE_BUILD)/signoff
KLAYOUT ?= klayout

TILE_BACK_ENV = TILE_BUILD=$(TILE_BUILD) TILE_REPORTS=$(TILE_REPORTS) THREADS=$(TILE_BACK_THREADS) \
    TILE_SDC=$(TILE_SDC) TILE_DONT_USE='$(ASAP7_DONT_USE)' \
    TILE_LIBS='$(ASAP7_LIBS_SS)' TILE_LIBS_FF='$(ASAP7_LIBS_FF)'

TILE_BACK_SETTINGS := flow/tile_settings.tcl flow/tile_back_settings.tcl

# One stage with both corners loaded, with its log and run time
define tile_back_stage
	@mkdir -p $(TILE_BUILD)/logs $(TILE_REPORTS)
	@echo "tile: $(1)"
	@start=$$(date +%s); \
	$(TILE_BACK_ENV) $(PNR_RUN) flow/tile_$(1).tcl > $(TILE_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -n 20 $(TILE_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TILE_REPORTS)/run_times.txt
endef

.PHONY: tile-cts tile-route tile-hold tile-trim tile-final tile-gds tile-final-views tile-signoff tile-image-routed

# Clock tree and repair
$(TILE_BUILD)/cts.stamp: $(TILE_BUILD)/placed.def flow/tile_cts.tcl flow/scan_order.tcl tools/cts_bounds.tcl tools/hold_repair.tcl $(TILE_BACK_SETTINGS) $(TILE_SDC) tile-always
	$(content_stamp)
$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/cts.stamp
	$(call tile_back_stage,cts)
	@cat $(TILE_REPORTS)/cts_summary.txt
tile-cts: $(TILE_BUILD)/cts.odb

# Global and detailed route
$(TILE_BUILD)/route.stamp: $(TILE_BUILD)/cts.odb flow/tile_route.tcl tools/hold_repair.tcl $(TILE_BACK_SETTINGS) $(TILE_SDC) tile-always
	$(content_stamp)
$(TILE_BUILD)/routed.odb: $(TILE_BUILD)/route.stamp
	$(call tile_back_stage,route)
	@cat $(TILE_REPORTS)/groute_summary.txt
tile-route: $(TILE_BUILD)/routed.odb

# Hold repair on the sign-off's own extraction, which OpenROAD's extractor makes from the DEF
TILE_RC_RUN = openroad -no_init -no_splash -threads 1 -exit
$(TILE_BUILD)/routed.def: $(TILE_BUILD)/routed.odb ;
$(TILE_BUILD)/routed_signoff_rc.spef: $(TILE_BUILD)/routed.def flow/signoff_rc.tcl flow/via_resistance.tcl
	@echo "tile: sign-off extraction"
	@RC_DEF=$< RC_SPEF=$@ RC_EXTRA_LEFS= $(TILE_RC_RUN) flow/signoff_rc.tcl \
	    > $(TILE_BUILD)/logs/signoff_rc.log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/signoff_rc.log; rm -f $@; exit 1; }

$(TILE_BUILD)/hold.stamp: $(TILE_BUILD)/routed.odb $(TILE_BUILD)/routed_signoff_rc.spef flow/tile_hold.tcl tools/hold_repair.tcl $(TILE_BACK_SETTINGS) $(TILE_SDC) tile-always
	$(content_stamp)
$(TILE_BUILD)/hold.odb: $(TILE_BUILD)/hold.stamp
	$(call tile_back_stage,hold)
	@cat $(TILE_REPORTS)/hold_before.txt $(TILE_REPORTS)/hold_after.txt
tile-hold: $(TILE_BUILD)/hold.odb

# Hold delay taken back on the late west inputs, or added where hold misses: each corner timed
# in a session of its own on the sign-off's extraction, the picks, then the picks placed and
# routed. The aims are the speed grade's targets, +10 ps of setup and +5 ps of hold; where a
# path's window holds less, the picks keep both checks at +1 ps first (record Speed grade closure).
TILE_TRIM_SETUP_AIM := 10
TILE_TRIM_HOLD_AIM := 5
$(TILE_BUILD)/hold.def: $(TILE_BUILD)/hold.odb ;
$(TILE_BUILD)/hold_signoff_rc.spef: $(TILE_BUILD)/hold.def flow/signoff_rc.tcl flow/via_resistance.tcl
	@echo "tile: sign-off extraction of the held tile"
	@RC_DEF=$< RC_SPEF=$@ RC_EXTRA_LEFS= $(TILE_RC_RUN) flow/signoff_rc.tcl \
	    > $(TILE_BUILD)/logs/hold_signoff_rc.log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/hold_signoff_rc.log; rm -f $@; exit 1; }
$(TILE_BUILD)/trim.stamp: $(TILE_BUILD)/hold.odb $(TILE_BUILD)/hold_signoff_rc.spef flow/tile_trim.tcl flow/trim_window.tcl \
    flow/trim_window.py $(TILE_BACK_SETTINGS) $(TILE_SDC) tile-always
	@{ echo '$(TILE_TRIM_SETUP_AIM) $(TILE_TRIM_HOLD_AIM)'; sha256sum $(filter-out tile-always,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
# Two rounds: the second mends what the first one's estimates missed once routed
$(TILE_BUILD)/trim.odb: $(TILE_BUILD)/trim.stamp
	@mkdir -p $(TILE_REPORTS)
	@for round in "hold trim1" "trim1 trim"; do set -- $$round; \
	    echo "tile: trim, $$1 to $$2"; \
	    if [ $$1 != hold ]; then \
	        RC_DEF=$(TILE_BUILD)/$$1.def RC_SPEF=$(TILE_BUILD)/$$1_signoff_rc.spef RC_EXTRA_LEFS= $(TILE_RC_RUN) flow/signoff_rc.tcl \
	            > $(TILE_BUILD)/logs/$$1_signoff_rc.log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/$$1_signoff_rc.log; exit 1; }; \
	    fi; \
	    for corner in SS FF; do \
	        $(TILE_BACK_ENV) TRIM_MODE=measure TRIM_CORNER=$$corner TRIM_FROM=$$1 TRIM_TO=$$2 $(PNR_RUN) flow/tile_trim.tcl \
	            > $(TILE_BUILD)/logs/$$2_$$corner.log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/$$2_$$corner.log; exit 1; }; \
	    done; \
	    python3 flow/trim_window.py candidates $(TILE_BUILD)/$$2_SS.txt $(TILE_BUILD)/$$2_FF.txt $(TILE_TRIM_SETUP_AIM) $(TILE_TRIM_HOLD_AIM) \
	        > $(TILE_BUILD)/$$2_candidates.txt || exit 1; \
	    $(TILE_BACK_ENV) TRIM_MODE=check TRIM_FROM=$$1 TRIM_TO=$$2 TRIM_CANDIDATES=$(TILE_BUILD)/$$2_candidates.txt $(PNR_RUN) flow/tile_trim.tcl \
	        > $(TILE_BUILD)/logs/$$2_check.log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/$$2_check.log; exit 1; }; \
	    python3 flow/trim_window.py choose $(TILE_BUILD)/$$2_SS.txt $(TILE_BUILD)/$$2_FF.txt $(TILE_BUILD)/$$2_checked.txt \
	        $(TILE_TRIM_SETUP_AIM) $(TILE_TRIM_HOLD_AIM) \
	        > $(TILE_BUILD)/$$2_edits.txt 2> $(TILE_REPORTS)/$$2_picks.txt || { tail -n 5 $(TILE_REPORTS)/$$2_picks.txt; exit 1; }; \
	    tail -n 1 $(TILE_REPORTS)/$$2_picks.txt; \
	    $(TILE_BACK_ENV) TRIM_MODE=apply TRIM_FROM=$$1 TRIM_TO=$$2 TRIM_EDITS=$(TILE_BUILD)/$$2_edits.txt $(PNR_RUN) flow/tile_trim.tcl \
	        > $(TILE_BUILD)/logs/$$2.log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/$$2.log; exit 1; }; \
	done
tile-trim: $(TILE_BUILD)/trim.odb

# Fill, routing check, final database and extracted timing
$(TILE_BUILD)/finish.stamp: $(TILE_BUILD)/trim.odb flow/tile_finish.tcl flow/via_resistance.tcl $(TILE_BACK_SETTINGS) $(TILE_SDC) tile-always
	$(content_stamp)
$(TILE_BUILD)/final.def: $(TILE_BUILD)/finish.stamp
	$(call tile_back_stage,finish)
	@cat $(TILE_REPORTS)/final_summary.txt
tile-final: $(TILE_BUILD)/final.def

# GDS with the kit's cells
$(TILE_BUILD)/gds.stamp: $(TILE_BUILD)/final.def flow/tile_gds.py tile-always
	$(content_stamp)
$(TILE_GDS): $(TILE_BUILD)/gds.stamp
	@echo "tile: gds"
	@$(KLAYOUT) -zz -r flow/tile_gds.py -rd def_file=$(TILE_BUILD)/final.def -rd gds_file=$@ \
	    > $(TILE_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(TILE_BUILD)/logs/gds.log
tile-gds: $(TILE_GDS)

# Views of the routed tile, one corner a session
$(TILE_FINAL_VIEWS)/views.sdc: $(TILE_SDC)
	@mkdir -p $(@D)
	@grep -v set_driving_cell $< > $@
$(TILE_BUILD)/final_signoff_rc.spef: $(TILE_BUILD)/final.def flow/signoff_rc.tcl flow/via_resistance.tcl
	@echo "tile: sign-off extraction of the final tile"
	@RC_DEF=$< RC_SPEF=$@ RC_EXTRA_LEFS= $(TILE_RC_RUN) flow/signoff_rc.tcl \
	    > $(TILE_BUILD)/logs/final_signoff_rc.log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/final_signoff_rc.log; rm -f $@; exit 1; }
$(TILE_FINAL_VIEWS)/stitch_tile_%.lib: $(TILE_BUILD)/final.def $(TILE_BUILD)/final_signoff_rc.spef $(TILE_FINAL_VIEWS)/views.sdc flow/tile_final_views.tcl flow/via_resistance.tcl
	@echo "tile: final views at $*"
	@$(TILE_BACK_ENV) TILE_FINAL_VIEWS=$(TILE_FINAL_VIEWS) TILE_CORNER=$* TILE_LIBS='$(ASAP7_LIBS_$*)' \
	    $(PNR_RUN) flow/tile_final_views.tcl > $(TILE_BUILD)/logs/final_views_$*.log 2>&1 \
	    || { tail -n 20 $(TILE_BUILD)/logs/final_views_$*.log; exit 1; }
$(TILE_FINAL_VIEWS)/stitch_tile.lef: $(TILE_FINAL_VIEWS)/stitch_tile_SS.lib
tile-final-views: $(TILE_FINAL_VIEWS)/stitch_tile.lef $(TILE_FINAL_VIEWS)/stitch_tile_TT.lib \
    $(TILE_FINAL_VIEWS)/stitch_tile_FF.lib

# Full sign-off of the routed tile
tile-signoff: $(TILE_BUILD)/final.def $(TILE_GDS)
	signoff run signoff/stitch_tile.toml --out $(TILE_SIGNOFF) $(SIGNOFF_FLAGS)

# Picture of the routed tile, cells coloured by unit, supplies hidden, committed under runs/
tile-image-routed: $(TILE_BUILD)/final.def
	@mkdir -p $(TILE_BUILD)/logs
	IMAGE_DEF=$< IMAGE_PNG=$(TILE_BUILD)/routed.png IMAGE_ROUTED=1 \
	    $(PICTURE_RUN) flow/tile_image.tcl > $(TILE_BUILD)/logs/image_routed.log 2>&1 \
	    || { tail -n 20 $(TILE_BUILD)/logs/image_routed.log; exit 1; }
	magick $(TILE_BUILD)/routed.png -colors 32 -strip runs/stitch_tile_routed.png

# Hold buffers by class, and clock latency and skew, on the routed tile, one corner a session
define tile_hold_report
	@REPORT_LEVEL=tile REPORT_CORNER=$(1) REPORT_OUT=$(TILE_REPORTS)/hold_clock_$(1).txt \
	REPORT_LIBS='$(ASAP7_LIBS_$(1))' REPORT_DB=$(TILE_BUILD)/final.odb REPORT_SDC=$(TILE_SDC) \
	REPORT_SPEF=$(TILE_BUILD)/final.spef $(PNR_RUN) flow/report_hold_clock.tcl > $(TILE_BUILD)/logs/hold_clock_$(1).log 2>&1 \
	    || { tail -n 20 $(TILE_BUILD)/logs/hold_clock_$(1).log; exit 1; }

endef

.PHONY: tile-hold-report
tile-hold-report: $(TILE_BUILD)/final.def flow/report_hold_clock.tcl
	$(foreach corner,SS TT FF,$(call tile_hold_report,$(corner)))
	@head -n 8 $(TILE_REPORTS)/hold_clock_FF.txt

# Placed cells by class, from the instance names and masters of a final database
# cell_classes LEVEL, database, synthesis netlist, report, log
define cell_classes
	REPORT_LEVEL=$(1) REPORT_DB=$(2) REPORT_SYNTH=$(3) REPORT_OUT=$(4) \
	    $(PNR_RUN) flow/report_cell_classes.tcl > $(5) 2>&1
endef

# The bad case reads a copy of the synthesis netlist without its unnamed gates, which then fall
# in no class, so the report must fail.
# cell_classes_bad LEVEL, synthesis netlist, copy, database, log
define cell_classes_bad
	@grep -v -E '^  [A-Za-z0-9_]+ _[0-9]+_ \($$' $(2) > $(3)
	@if $(call cell_classes,$(1),$(4),$(3),$(3:.v=.txt),$(5)); then \
	    echo "the report passed a netlist without its unnamed gates"; exit 1; fi
	@grep -m 3 '^no class' $(5)
	@grep '^FAIL' $(5)
	@echo "the report failed on the gates in no class, as it must"
endef

.PHONY: tile-cell-classes tile-cell-classes-bad
tile-cell-classes: $(TILE_BUILD)/final.def flow/report_cell_classes.tcl
	@mkdir -p $(TILE_BUILD)/logs
	@$(call cell_classes,tile,$(TILE_BUILD)/final.odb,$(TILE_BUILD)/synth.v,$(TILE_REPORTS)/cell_classes.txt,$(TILE_BUILD)/logs/cell_classes.log) \
	    || { tail -n 20 $(TILE_BUILD)/logs/cell_classes.log; exit 1; }
	@grep -v -e '^read ' -e '^generated-by' $(TILE_BUILD)/logs/cell_classes.log

tile-cell-classes-bad: $(TILE_BUILD)/final.def flow/report_cell_classes.tcl
	@mkdir -p $(TILE_BUILD)/logs
	$(call cell_classes_bad,tile,$(TILE_BUILD)/synth.v,$(TILE_BUILD)/synth_gate_missing.v,$(TILE_BUILD)/final.odb,$(TILE_BUILD)/logs/cell_classes_bad.log)

# Cell density in bins over the core, placed and routed, fill left out
.PHONY: tile-density
tile-density: $(TILE_BUILD)/final.def flow/tile_density.tcl
	@mkdir -p $(TILE_BUILD)/logs
	@for stage in placed final; do \
	    DENSITY_DB=$(TILE_BUILD)/$$stage.odb DENSITY_GRIDS='6 10' DENSITY_OUT=$(TILE_REPORTS)/density_$$stage.txt \
	    $(PNR_RUN) flow/tile_density.tcl > $(TILE_BUILD)/logs/density_$$stage.log 2>&1 \
	        || { tail -n 20 $(TILE_BUILD)/logs/density_$$stage.log; exit 1; }; \
	    cat $(TILE_REPORTS)/density_$$stage.txt; \
	done

# Clock skew, insertion delay and latency by clock gate, one corner a session. The routed tile is
# read with its SPEF; TILE_CLOCK_STAGE=cts reads cts.odb with placement parasitics instead.
TILE_CLOCK_STAGE ?= final
tile_clock_cts = $(filter cts,$(TILE_CLOCK_STAGE))
tile_clock_input = $(TILE_BUILD)/$(if $(tile_clock_cts),cts.odb,final.def)
tile_clock_db = $(TILE_BUILD)/$(if $(tile_clock_cts),cts,final).odb
tile_clock_spef = $(if $(tile_clock_cts),,$(TILE_BUILD)/final.spef)

# clock_report corner, database, SPEF, report, log
define clock_report
	REPORT_CORNER=$(1) REPORT_LIBS='$(ASAP7_LIBS_$(1))' REPORT_DB=$(2) REPORT_SPEF=$(3) \
	    REPORT_SDC=$(TILE_SDC) REPORT_OUT=$(4) $(PNR_RUN) flow/tile_clock_report.tcl > $(5) 2>&1
endef

define tile_clock_report
	@$(call clock_report,$(1),$(tile_clock_db),$(tile_clock_spef),$(TILE_REPORTS)/clock_$(TILE_CLOCK_STAGE)_$(1).txt,$(TILE_BUILD)/logs/clock_$(TILE_CLOCK_STAGE)_$(1).log) \
	    || { tail -n 20 $(TILE_BUILD)/logs/clock_$(TILE_CLOCK_STAGE)_$(1).log; exit 1; }
	@grep -E '^(SS|FF): skew' $(TILE_BUILD)/logs/clock_$(TILE_CLOCK_STAGE)_$(1).log

endef

.PHONY: tile-clock-report tile-clock-report-bad
tile-clock-report: $(tile_clock_input) flow/tile_clock_report.tcl
	@mkdir -p $(TILE_BUILD)/logs $(TILE_REPORTS)
	$(foreach corner,SS FF,$(call tile_clock_report,$(corner)))

# The bad case names a SPEF that the finish stage never writes, so the report must stop
tile-clock-report-bad: $(TILE_BUILD)/final.def flow/tile_clock_report.tcl
	@mkdir -p $(TILE_BUILD)/logs
	@if $(call clock_report,SS,$(TILE_BUILD)/final.odb,$(TILE_BUILD)/missing.spef,$(TILE_BUILD)/clock_bad.txt,$(TILE_BUILD)/logs/clock_bad.log); then \
	    echo "the report passed without its SPEF"; exit 1; fi
	@grep -m 1 'missing input' $(TILE_BUILD)/logs/clock_bad.log
	@echo "the report failed on the missing SPEF, as it must"

# Sign-off feed points of the tile from the grid stage's report. The committed copy must match.
.PHONY: tile-power-sources
tile-power-sources: $(TILE_BUILD)/grid.odb flow/tile_power_sources.py
	python3 flow/tile_power_sources.py $(TILE_REPORTS)/grid.txt $(TILE_BUILD)/power_sources.toml
	@if ! cmp -s $(TILE_BUILD)/power_sources.toml signoff/stitch_tile_sources.toml; then \
	    diff $(TILE_BUILD)/power_sources.toml signoff/stitch_tile_sources.toml | head -n 6; \
	    echo "signoff/stitch_tile_sources.toml differs from the grid: copy $(TILE_BUILD)/power_sources.toml there"; exit 1; fi
	@echo "signoff/stitch_tile_sources.toml matches the grid"
