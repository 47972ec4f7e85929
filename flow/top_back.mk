# stitch_top: clock trees to GDS, the full sign-off run, flat timing and the drop at each tile position

TOP_PNR_SETTINGS ?= tools/top_pnr_settings.tcl
TOP_ROUTED_REPAIR ?= tools/top_routed_repair.tcl
TOP_BACK_SETTINGS := flow/top_back_setup.tcl $(TOP_PNR_SETTINGS) $(TOP_ROUTED_REPAIR)
TOP_TILE_BUILD ?= $(BUILD)/stitch_tile
TOP_TILE_GDS ?= $(TOP_TILE_BUILD)/stitch_tile.gds
TOP_GDS := $(TOP_BUILD)/stitch_top.gds
TOP_SIGNOFF := $(TOP_BUILD)/signoff
KLAYOUT ?= klayout

TOP_BACK_ENV = $(TOP_ENV) TOP_LIBS_SS='$(ASAP7_LIBS_SS)' TOP_LIBS_FF='$(ASAP7_LIBS_FF)' TOP_PNR_SETTINGS=$(TOP_PNR_SETTINGS) TOP_ROUTED_REPAIR=$(TOP_ROUTED_REPAIR)

# One stage with both corners loaded, with its log and run time
define top_back_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_REPORTS)
	@echo "top: $(1)"
	@start=$$(date +%s); \
	$(TOP_BACK_ENV) $(PNR_RUN) flow/top_$(2).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TOP_REPORTS)/run_times.txt
endef

.PHONY: top-cts top-route top-repair top-hold top-trim top-final top-gds top-signoff check-flat check-flat-bad \
    check-ir-positions check-ir-positions-bad top-image-routed top-views

# Clock trees, the axi_clk delay chain and repair
$(TOP_BUILD)/6_cts.stamp: $(TOP_BUILD)/5_detail.odb flow/top_cts.tcl flow/top_clock_balance.tcl flow/top_clock_trunk.tcl flow/scan_order.tcl tools/cts_bounds.tcl tools/hold_repair.tcl $(TOP_BACK_SETTINGS) \
    $(TOP_SDC) $(TOP_TILE_LIBS) top-always
	$(top_stamp)
$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/6_cts.stamp
	$(call top_back_stage,6_cts,cts)
	@cat $(TOP_REPORTS)/6_cts_crossing.txt $(TOP_REPORTS)/6_cts_summary.txt
top-cts: $(TOP_BUILD)/6_cts.odb

# Global route, detailed route, and the clock trees evened out on extracted parasitics
$(TOP_BUILD)/7_route.stamp: $(TOP_BUILD)/6_cts.odb flow/top_route.tcl $(TOP_BACK_SETTINGS) $(TOP_SDC) top-always
	$(top_stamp)
$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/7_route.stamp
	$(call top_back_stage,7_route,route)
	@cat $(TOP_REPORTS)/7_groute_summary.txt
top-route: $(TOP_BUILD)/7_route.odb

# Port registers' leaves, the axi_clk chain, then setup and hold repair on extracted parasitics
$(TOP_BUILD)/7_repair.stamp: $(TOP_BUILD)/7_route.odb flow/top_repair.tcl flow/via_resistance.tcl flow/top_clock_balance.tcl \
    $(TOP_BACK_SETTINGS) $(TOP_SDC) top-always
	$(top_stamp)
$(TOP_BUILD)/7_repair.odb: $(TOP_BUILD)/7_repair.stamp
	$(call top_back_stage,7_repair,repair)
	@grep -E '^(leaf|axi_clk at|port registers)' $(TOP_BUILD)/logs/7_repair.log || true
top-repair: $(TOP_BUILD)/7_repair.odb

# Setup and hold repair on the sign-off's own extraction, which OpenROAD's extractor makes from
# the DEF, in two rounds
RC_RUN = openroad -no_init -no_splash -threads 1 -exit
$(TOP_BUILD)/7_repair.def: $(TOP_BUILD)/7_repair.odb ;
$(TOP_BUILD)/7_hold1.def: $(TOP_BUILD)/7_hold1.odb ;
$(TOP_BUILD)/%_signoff_rc.spef: $(TOP_BUILD)/%.def flow/signoff_rc.tcl flow/via_resistance.tcl
	@echo "top: sign-off extraction of $*"
	@RC_DEF=$< RC_SPEF=$@ RC_EXTRA_LEFS=$(TOP_TILE_VIEWS)/stitch_tile.lef $(RC_RUN) flow/signoff_rc.tcl \
	    > $(TOP_BUILD)/logs/$*_signoff_rc.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/$*_signoff_rc.log; rm -f $@; exit 1; }

HOLD_INPUTS = flow/top_hold.tcl tools/hold_repair.tcl $(TOP_BACK_SETTINGS) $(TOP_SDC) top-always
$(TOP_BUILD)/7_hold1.stamp: $(TOP_BUILD)/7_repair.odb $(TOP_BUILD)/7_repair_signoff_rc.spef $(HOLD_INPUTS)
	$(top_stamp)
$(TOP_BUILD)/7_hold2.stamp: $(TOP_BUILD)/7_hold1.odb $(TOP_BUILD)/7_hold1_signoff_rc.spef $(HOLD_INPUTS)
	$(top_stamp)
$(TOP_BUILD)/7_hold1.odb $(TOP_BUILD)/7_hold2.odb: TOP_BACK_ENV += HOLD_ROUND=$*
$(TOP_BUILD)/7_hold1.odb $(TOP_BUILD)/7_hold2.odb: $(TOP_BUILD)/7_hold%.odb: $(TOP_BUILD)/7_hold%.stamp
	$(call top_back_stage,7_hold$*,hold)
	@cat $(TOP_REPORTS)/7_hold$*_before.txt | head -n 2
	@cat $(TOP_REPORTS)/7_hold$*_after.txt

# A last hold round at FF alone, as the sign-off times each corner in a session of its own
$(TOP_BUILD)/7_hold2.def: $(TOP_BUILD)/7_hold2.odb ;
$(TOP_BUILD)/7_hold3.stamp: $(TOP_BUILD)/7_hold2.odb $(TOP_BUILD)/7_hold2_signoff_rc.spef flow/top_hold_fast.tcl tools/hold_repair.tcl \
    $(TOP_BACK_SETTINGS) $(TOP_SDC) top-always
	$(top_stamp)
$(TOP_BUILD)/7_hold3.odb: $(TOP_BUILD)/7_hold3.stamp
	$(call top_back_stage,7_hold3,hold_fast)
	@cat $(TOP_REPORTS)/7_hold3_before.txt | head -n 1
	@cat $(TOP_REPORTS)/7_hold3_after.txt
top-hold: $(TOP_BUILD)/7_hold3.odb

# Hold delay taken back on the late inputs into the tiles, or added where hold misses: each
# corner timed in a session of its own on the sign-off's extraction, the picks, then the picks
# placed and routed. The aims are the speed grade's targets, +10 ps of setup and +5 ps of hold
# (record Speed grade closure).
TOP_TRIM_SETUP_AIM := 10
TOP_TRIM_HOLD_AIM := 5
$(TOP_BUILD)/7_hold3.def: $(TOP_BUILD)/7_hold3.odb ;
$(TOP_BUILD)/7_trim.stamp: $(TOP_BUILD)/7_hold3.odb $(TOP_BUILD)/7_hold3_signoff_rc.spef flow/top_trim.tcl flow/trim_window.tcl \
    flow/trim_window.py $(TOP_BACK_SETTINGS) $(TOP_SDC) top-always
	@{ echo '$(TOP_TRIM_SETUP_AIM) $(TOP_TRIM_HOLD_AIM)'; sha256sum $(filter-out top-always,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
# Two rounds: the second mends what the first one's estimates missed once routed
$(TOP_BUILD)/7_trim.odb: $(TOP_BUILD)/7_trim.stamp
	@mkdir -p $(TOP_REPORTS)
	@for round in "7_hold3 7_trim1" "7_trim1 7_trim"; do set -- $$round; \
	    echo "top: trim, $$1 to $$2"; \
	    if [ $$1 != 7_hold3 ]; then \
	        RC_DEF=$(TOP_BUILD)/$$1.def RC_SPEF=$(TOP_BUILD)/$$1_signoff_rc.spef RC_EXTRA_LEFS=$(TOP_TILE_VIEWS)/stitch_tile.lef $(RC_RUN) flow/signoff_rc.tcl \
	            > $(TOP_BUILD)/logs/$$1_signoff_rc.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/$$1_signoff_rc.log; exit 1; }; \
	    fi; \
	    for corner in SS FF; do \
	        $(TOP_BACK_ENV) TRIM_MODE=measure TRIM_CORNER=$$corner TRIM_FROM=$$1 TRIM_TO=$$2 $(PNR_RUN) flow/top_trim.tcl \
	            > $(TOP_BUILD)/logs/$$2_$$corner.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/$$2_$$corner.log; exit 1; }; \
	    done; \
	    python3 flow/trim_window.py candidates $(TOP_BUILD)/$$2_SS.txt $(TOP_BUILD)/$$2_FF.txt $(TOP_TRIM_SETUP_AIM) $(TOP_TRIM_HOLD_AIM) \
	        > $(TOP_BUILD)/$$2_candidates.txt || exit 1; \
	    $(TOP_BACK_ENV) TRIM_MODE=check TRIM_FROM=$$1 TRIM_TO=$$2 TRIM_CANDIDATES=$(TOP_BUILD)/$$2_candidates.txt $(PNR_RUN) flow/top_trim.tcl \
	        > $(TOP_BUILD)/logs/$$2_check.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/$$2_check.log; exit 1; }; \
	    python3 flow/trim_window.py choose $(TOP_BUILD)/$$2_SS.txt $(TOP_BUILD)/$$2_FF.txt $(TOP_BUILD)/$$2_checked.txt \
	        $(TOP_TRIM_SETUP_AIM) $(TOP_TRIM_HOLD_AIM) \
	        > $(TOP_BUILD)/$$2_edits.txt 2> $(TOP_REPORTS)/$$2_picks.txt || { tail -n 5 $(TOP_REPORTS)/$$2_picks.txt; exit 1; }; \
	    tail -n 1 $(TOP_REPORTS)/$$2_picks.txt; \
	    $(TOP_BACK_ENV) TRIM_MODE=apply TRIM_FROM=$$1 TRIM_TO=$$2 TRIM_EDITS=$(TOP_BUILD)/$$2_edits.txt $(PNR_RUN) flow/top_trim.tcl \
	        > $(TOP_BUILD)/logs/$$2.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/$$2.log; exit 1; }; \
	done
top-trim: $(TOP_BUILD)/7_trim.odb

# Fill, routing check, final database and extracted timing
$(TOP_BUILD)/8_final.stamp: $(TOP_BUILD)/7_trim.odb flow/top_finish.tcl flow/via_resistance.tcl $(TOP_BACK_SETTINGS) $(TOP_SDC) top-always
	$(top_stamp)
$(TOP_BUILD)/final.def: $(TOP_BUILD)/8_final.stamp
	$(call top_back_stage,8_final,finish)
	@cat $(TOP_REPORTS)/8_final_summary.txt
top-final: $(TOP_BUILD)/final.def

# GDS with the kit's cells and the tile's own GDS
$(TOP_BUILD)/gds.stamp: $(TOP_BUILD)/final.def flow/top_gds.py $(TOP_TILE_GDS) $(TOP_TILE_VIEWS)/stitch_tile.lef top-always
	$(top_stamp)
$(TOP_GDS): $(TOP_BUILD)/gds.stamp
	@echo "top: gds"
	@$(KLAYOUT) -zz -r flow/top_gds.py -rd def_file=$(TOP_BUILD)/final.def -rd gds_file=$@ \
	    -rd tile_gds=$(TOP_TILE_GDS) -rd tile_lef=$(TOP_TILE_VIEWS)/stitch_tile.lef \
	    > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(TOP_BUILD)/logs/gds.log
top-gds: $(TOP_GDS)

# Full sign-off of the routed top. Its levels check needs the tile's own full run first.
top-signoff: $(TOP_BUILD)/final.def $(TOP_GDS)
	signoff run signoff/stitch_top.toml -D tile_views=$(TOP_TILE_VIEWS) --out $(TOP_SIGNOFF) $(SIGNOFF_FLAGS)

# Flat timing across the hierarchy at SS and FF, each corner in a session of its own, against the top's own run.
# Its constraints are the top's, with the port budgets counted from the top's own registers.
FLAT_BUILD := $(TOP_BUILD)/flat
FLAT_TOP_SPEFS := $(TOP_SIGNOFF)/parasitics
FLAT_TILE_SPEFS := $(TOP_TILE_BUILD)/signoff/parasitics
FLAT_INPUTS := $(TOP_BUILD)/final.v $(FLAT_TOP_SPEFS)/SS.spef $(FLAT_TOP_SPEFS)/FF.spef $(TOP_TILE_VIEWS)/stitch_tile.v \
    $(FLAT_TILE_SPEFS)/SS.spef $(FLAT_TILE_SPEFS)/FF.spef $(TOP_SDC) tests/flat/flat_timing.tcl tests/flat/top_reference.tcl \
    tests/flat/compare.py

define flat_sdc
	@mkdir -p $(dir $(2))
	@sed '/^source \/opt\/signoff\/sdc.tcl/a source tests/flat/top_reference.tcl' $(1) > $(2)
	@grep -q top_reference $(2) || { echo "no port budget helper sourced in $(1)"; exit 1; }
endef

define flat_run
	@mkdir -p $(1)
	@for corner in SS FF; do \
	    echo "flat timing at $$corner"; \
	    FLAT_CORNER=$$corner FLAT_LIBS_SS='$(ASAP7_LIBS_SS)' FLAT_LIBS_FF='$(ASAP7_LIBS_FF)' FLAT_OUT=$(1) FLAT_SDC=$(2) \
	    TOP_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TOP_TILE_VIEWS) TOP_THREADS=$(TOP_THREADS) \
	    FLAT_TOP_SPEFS=$(FLAT_TOP_SPEFS) FLAT_TILE_SPEFS=$(FLAT_TILE_SPEFS) \
	    $(PNR_RUN) tests/flat/flat_timing.tcl > $(1)/$$corner.log 2>&1 \
	        || { tail -n 20 $(1)/$$corner.log; echo "flat timing at $$corner did not run"; exit 1; }; \
	done
endef

check-flat: $(FLAT_INPUTS)
	$(call flat_sdc,$(TOP_SDC),$(FLAT_BUILD)/func.sdc)
	$(call flat_run,$(FLAT_BUILD),$(FLAT_BUILD)/func.sdc)
	python3 tests/flat/compare.py $(FLAT_BUILD) $(TOP_SIGNOFF)/report.json $(TOP_REPORTS)/8_final_summary.txt

# The check must fail on a copy of the constraints whose clock period is cut by a fifth.
check-flat-bad: $(FLAT_INPUTS)
	$(call flat_sdc,$(TOP_SDC),$(FLAT_BUILD)_bad/func.sdc)
	@sed -i 's/-name clk -period 833/-name clk -period 666/' $(FLAT_BUILD)_bad/func.sdc
	@grep -q -- '-period 666' $(FLAT_BUILD)_bad/func.sdc || { echo "clk period not found in $(TOP_SDC)"; exit 1; }
	$(call flat_run,$(FLAT_BUILD)_bad,$(FLAT_BUILD)_bad/func.sdc)
	@if python3 tests/flat/compare.py $(FLAT_BUILD)_bad $(TOP_SIGNOFF)/report.json $(TOP_REPORTS)/8_final_summary.txt \
	        > $(FLAT_BUILD)_bad/report.txt; then \
	    cat $(FLAT_BUILD)_bad/report.txt; echo "flat check passed a 666 ps clock"; exit 1; fi
	@grep -E '^(FLAT|setup|hold|SS|FF)' $(FLAT_BUILD)_bad/report.txt
	@echo "flat check failed on the cut period, as it must"

# Static drop at each tile position, from the top's sign-off run and the tile's own
IR_TILE_REPORT ?= $(TOP_TILE_BUILD)/signoff/report.json
IR_INPUTS := $(TOP_SIGNOFF)/report.json $(IR_TILE_REPORT) $(TOP_BUILD)/final.def tests/ir/ir_positions.py tests/ir/raise_tile_drop.py

check-ir-positions: $(IR_INPUTS)
	python3 tests/ir/ir_positions.py --top $(TOP_SIGNOFF) --tile-report $(IR_TILE_REPORT) --def $(TOP_BUILD)/final.def

# The check must fail where the tile's own drop is raised past the level's share.
check-ir-positions-bad: $(IR_INPUTS)
	@mkdir -p $(TOP_BUILD)/ir_bad
	@python3 tests/ir/raise_tile_drop.py $(IR_TILE_REPORT) $(TOP_BUILD)/ir_bad/tile_report.json 2.5
	@if python3 tests/ir/ir_positions.py --top $(TOP_SIGNOFF) --tile-report $(TOP_BUILD)/ir_bad/tile_report.json \
	        --def $(TOP_BUILD)/final.def > $(TOP_BUILD)/ir_bad/report.txt; then \
	    cat $(TOP_BUILD)/ir_bad/report.txt; echo "drop check passed a tile drop of 2.5%"; exit 1; fi
	@grep -E '^(IR|u_tile)' $(TOP_BUILD)/ir_bad/report.txt
	@echo "drop check failed on the raised tile drop, as it must"

# Picture of the routed top, cells coloured by unit, grid left out, committed under runs/
top-image-routed: $(TOP_BUILD)/final.def
	@mkdir -p $(TOP_BUILD)/logs
	TILE_VIEWS=$(TOP_TILE_VIEWS) PICTURE_DEF=$< PICTURE_PNG=$(TOP_BUILD)/routed.png PICTURE_ROUTED=1 \
	    $(PICTURE_RUN) flow/top_picture.tcl > $(TOP_BUILD)/logs/image_routed.log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/logs/image_routed.log; exit 1; }
	magick $(TOP_BUILD)/routed.png -colors 32 -strip runs/stitch_top_routed.png

# Hand-off views of the routed top, one corner a session: LEF abstract, Liberty at SS, TT and FF,
# netlist, SPEF and the constraints as read. The GDS is $(TOP_GDS).
TOP_VIEWS := $(TOP_BUILD)/views
$(TOP_VIEWS)/views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	@grep -v set_driving_cell $< > $@
$(TOP_VIEWS)/stitch_top_%.lib: $(TOP_BUILD)/final.def $(TOP_VIEWS)/views.sdc flow/top_views.tcl flow/via_resistance.tcl
	@echo "top: views at $*"
	@$(TOP_ENV) TOP_VIEWS=$(TOP_VIEWS) TOP_CORNER=$* TOP_LIBS='$(ASAP7_LIBS_$*)' \
	    $(PNR_RUN) flow/top_views.tcl > $(TOP_BUILD)/logs/views_$*.log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/logs/views_$*.log; exit 1; }
$(TOP_VIEWS)/stitch_top.lef: $(TOP_VIEWS)/stitch_top_SS.lib
top-views: $(TOP_VIEWS)/stitch_top.lef $(TOP_VIEWS)/stitch_top_TT.lib $(TOP_VIEWS)/stitch_top_FF.lib $(TOP_GDS)

# Hold buffers by class, and clock latency and skew, on the routed top, one corner a session
define top_hold_report
	@REPORT_LEVEL=top REPORT_CORNER=$(1) REPORT_OUT=$(TOP_REPORTS)/hold_clock_$(1).txt \
	REPORT_LIBS='$(ASAP7_LIBS_$(1))' REPORT_DB=$(TOP_BUILD)/final.odb REPORT_SDC=$(TOP_SDC) \
	REPORT_SPEF=$(TOP_BUILD)/final.spef TILE_VIEWS=$(TOP_TILE_VIEWS) \
	$(PNR_RUN) flow/report_hold_clock.tcl > $(TOP_BUILD)/logs/hold_clock_$(1).log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/logs/hold_clock_$(1).log; exit 1; }

endef

.PHONY: top-hold-report
top-hold-report: $(TOP_BUILD)/final.def flow/report_hold_clock.tcl
	$(foreach corner,SS TT FF,$(call top_hold_report,$(corner)))
	@head -n 10 $(TOP_REPORTS)/hold_clock_FF.txt

# Placed cells by class on the routed top, tiles apart
.PHONY: top-cell-classes top-cell-classes-bad
top-cell-classes: $(TOP_BUILD)/final.def flow/report_cell_classes.tcl
	@mkdir -p $(TOP_BUILD)/logs
	@$(call cell_classes,top,$(TOP_BUILD)/final.odb,$(TOP_BUILD)/synth.v,$(TOP_REPORTS)/cell_classes.txt,$(TOP_BUILD)/logs/cell_classes.log) \
	    || { tail -n 20 $(TOP_BUILD)/logs/cell_classes.log; exit 1; }
	@grep -v -e '^read ' -e '^generated-by' -e INFO $(TOP_BUILD)/logs/cell_classes.log

top-cell-classes-bad: $(TOP_BUILD)/final.def flow/report_cell_classes.tcl
	@mkdir -p $(TOP_BUILD)/logs
	$(call cell_classes_bad,top,$(TOP_BUILD)/synth.v,$(TOP_BUILD)/synth_gate_missing.v,$(TOP_BUILD)/final.odb,$(TOP_BUILD)/logs/cell_classes_bad.log)

# The committed bump feed points must match the grid stage's
.PHONY: top-power-sources
top-power-sources: $(TOP_BUILD)/2_pdn.odb
	@if ! cmp -s $(TOP_BUILD)/power_sources.toml <(tail -n +4 signoff/stitch_top_bumps.toml); then \
	    echo "signoff/stitch_top_bumps.toml differs from $(TOP_BUILD)/power_sources.toml: copy it there below the header"; exit 1; fi
	@echo "signoff/stitch_top_bumps.toml matches the grid"
