# Release 1.1: the held-cycle count as an ECO of the released top

ECO_PATCH := eco/release_1_1.patch
ECO_SRC := $(BUILD)/eco/src
ECO_BUILD := $(BUILD)/stitch_top_eco

.PHONY: eco-sources eco-patch eco-test

# The released RTL and bench, copied and patched
$(ECO_SRC)/applied: $(ECO_PATCH) $(shell find rtl tb -type f 2>/dev/null)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	@touch $@
	@echo "eco: $(ECO_PATCH) applied in $(ECO_SRC)"
eco-sources: $(ECO_SRC)/applied

# The patch from a folder that holds the released tree as a/ and the changed one as b/
ECO_WORK ?=
eco-patch:
	@test -d "$(ECO_WORK)/a/rtl" -a -d "$(ECO_WORK)/b/rtl" || { echo "set ECO_WORK to a folder with a/ and b/"; exit 1; }
	@cd $(ECO_WORK) && { diff -ruN a/rtl b/rtl; diff -ruN a/tb b/tb; } \
	    | sed -E 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' > $(CURDIR)/$(ECO_PATCH); test -s $(CURDIR)/$(ECO_PATCH)
	@grep -c '^+++ ' $(ECO_PATCH) | sed 's/$$/ files in the patch/'

# Synthesis of the patched top, which the ECO is proved against
ECO_FILELIST := $(ECO_BUILD)/files.f
$(ECO_FILELIST): $(ECO_SRC)/applied
	@mkdir -p $(@D)
	@cd $(ECO_SRC) && awk '/^-f /{while ((getline line < $$2) > 0) print line; next} {print}' rtl/top.f \
	    | grep -v -e '^\s*$$' -e '^\s*#' -e '^\s*//' | sed 's#^#$(ECO_SRC)/#' > $(CURDIR)/$@

# eco_synth TOP, file list, constraints, extra Liberty and black box ("none" for a module without the tile)
define eco_synth
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports/$(1)
	@echo "eco: synthesis of $(1)"
	@SYNTH_TOP=$(1) SYNTH_FILELIST=$(2) SYNTH_LIBS='$(ASAP7_LIBS_SS)' \
	SYNTH_EXTRA_LIBS=$(4) SYNTH_BLACKBOX=$(5) \
	SYNTH_DONT_USE='$(ASAP7_DONT_USE)' SYNTH_SDC=$(3) SYNTH_OUT=$@ \
	SYNTH_REPORTS=$(ECO_BUILD)/reports/$(1) SYNTH_STAGES=$(ECO_BUILD)/synth_stages_$(1) SYNTH_THREADS=$(TOP_THREADS) \
	$(SYNTH_RUN) > $(ECO_BUILD)/logs/synth_$(1).log 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/synth_$(1).log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(ECO_BUILD)/reports/$(1)/synth_results.txt
endef

$(ECO_BUILD)/synth.v: $(ECO_FILELIST) tools/synth.tcl $(TOP_SDC) $(TOP_TILE_VIEWS)/stitch_tile_SS.lib
	$(call eco_synth,stitch_top,$(ECO_FILELIST),$(TOP_SDC),$(TOP_TILE_VIEWS)/stitch_tile_SS.lib,stitch_tile)

# The new logic alone: these netlists are what the ECO adds to the released top
.SECONDARY: $(ECO_BUILD)/held_counter.f $(ECO_BUILD)/held_address.f
$(ECO_BUILD)/%.f: $(ECO_SRC)/applied
	@mkdir -p $(@D)
	@echo $(ECO_SRC)/rtl/top/$*.sv > $@
$(ECO_BUILD)/%.v: $(ECO_BUILD)/%.f tools/synth.tcl constraints/eco/%.sdc
	$(call eco_synth,$*,$<,constraints/eco/$*.sdc,none,none)

.PHONY: eco-synth eco-modules
eco-synth: $(ECO_BUILD)/synth.v
eco-modules: $(ECO_BUILD)/held_counter.v $(ECO_BUILD)/held_address.v

# Scratch: a layout script on the ECO's environment (make eco-tcl SCRIPT=file.tcl)
eco-tcl:
	$(ECO_ENV) $(PNR_RUN) $(SCRIPT)

# ECO stages, each from the database of the one before
ECO_START := $(TOP_BUILD)/final.odb
# The top's finish stage writes its database with its DEF
$(ECO_START): $(TOP_BUILD)/final.def ;
ECO_ENV = $(TOP_BACK_ENV) ECO_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START)

define eco_stamp
	@mkdir -p $(@D)
	@{ echo '$(TOP_TILE_VIEWS) $(ASAP7_LIBS_SS) $(ASAP7_LIBS_FF)'; sha256sum $^; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define eco_stage
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@echo "eco: $(1)"
	@start=$$(date +%s); \
	$(ECO_ENV) $(PNR_RUN) flow/$(1).tcl > $(ECO_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -n 20 $(ECO_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/reports/run_times.txt
endef

ECO_SETUP := flow/eco_setup.tcl flow/top_back_setup.tcl $(TOP_SDC) $(TOP_TILE_VIEW_FILES)

$(ECO_BUILD)/eco_1_netlist.stamp: $(ECO_START) $(ECO_BUILD)/held_counter.v $(ECO_BUILD)/held_address.v flow/eco_netlist.tcl $(ECO_SETUP)
	$(eco_stamp)
$(ECO_BUILD)/eco_1_netlist.odb: $(ECO_BUILD)/eco_1_netlist.stamp
	$(call eco_stage,eco_netlist)
eco-netlist: $(ECO_BUILD)/eco_1_netlist.odb
.PHONY: eco-netlist

$(ECO_BUILD)/eco_2_place.stamp: $(ECO_BUILD)/eco_1_netlist.odb flow/eco_place.tcl $(ECO_SETUP)
	$(eco_stamp)
$(ECO_BUILD)/eco_2_place.odb: $(ECO_BUILD)/eco_2_place.stamp
	$(call eco_stage,eco_place)
eco-place: $(ECO_BUILD)/eco_2_place.odb
.PHONY: eco-place

$(ECO_BUILD)/eco_3_clock.stamp: $(ECO_BUILD)/eco_2_place.odb flow/eco_clock_scan.tcl flow/scan_order.tcl $(ECO_SETUP)
	$(eco_stamp)
$(ECO_BUILD)/eco_3_clock.odb: $(ECO_BUILD)/eco_3_clock.stamp
	$(call eco_stage,eco_clock_scan)
eco-clock: $(ECO_BUILD)/eco_3_clock.odb
.PHONY: eco-clock

$(ECO_BUILD)/eco_4_route.stamp: $(ECO_BUILD)/eco_3_clock.odb flow/eco_route.tcl $(ECO_SETUP)
	$(eco_stamp)
$(ECO_BUILD)/eco_4_route.odb: $(ECO_BUILD)/eco_4_route.stamp
	$(call eco_stage,eco_route)

$(ECO_BUILD)/eco_5_repair.stamp: $(ECO_BUILD)/eco_4_route.odb flow/eco_repair.tcl flow/top_clock_balance.tcl flow/via_resistance.tcl $(TOP_ROUTED_REPAIR) $(ECO_SETUP)
	$(eco_stamp)
$(ECO_BUILD)/eco_5_repair.odb: $(ECO_BUILD)/eco_5_repair.stamp
	$(call eco_stage,eco_repair)

$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/eco_5_repair.odb flow/eco_finish.tcl flow/top_clock_balance.tcl flow/via_resistance.tcl $(ECO_SETUP)
	$(eco_stamp)
$(ECO_BUILD)/final.def: $(ECO_BUILD)/final.stamp
	$(call eco_stage,eco_finish)
	@cat $(ECO_BUILD)/reports/8_final_summary.txt

# GDS of the ECO top, merged as the released top's is
$(ECO_BUILD)/stitch_top.gds: $(ECO_BUILD)/final.def flow/top_gds.py $(TOP_TILE_GDS) $(TOP_TILE_VIEWS)/stitch_tile.lef
	@echo "eco: gds"
	@$(KLAYOUT) -zz -r flow/top_gds.py -rd def_file=$(ECO_BUILD)/final.def -rd gds_file=$@ \
	    -rd tile_gds=$(TOP_TILE_GDS) -rd tile_lef=$(TOP_TILE_VIEWS)/stitch_tile.lef \
	    > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_BUILD)/logs/gds.log

.PHONY: eco-route eco-repair eco-final eco-gds
eco-route: $(ECO_BUILD)/eco_4_route.odb
eco-repair: $(ECO_BUILD)/eco_5_repair.odb
eco-final: $(ECO_BUILD)/final.def
eco-gds: $(ECO_BUILD)/stitch_top.gds

# Full sign-off of the ECO top. Its levels check reads the tile's own run, as the top's does.
ECO_SIGNOFF := $(ECO_BUILD)/signoff
.PHONY: eco-signoff eco-checks
eco-signoff: $(ECO_BUILD)/final.def $(ECO_BUILD)/stitch_top.gds $(ECO_BUILD)/synth.v
	signoff run signoff/stitch_top_eco.toml --out $(ECO_SIGNOFF) $(SIGNOFF_FLAGS)

# The project's own checks on the ECO top, each with its bad case
ECO_CHECKS_BUILD := $(BUILD)/checks_eco
ECO_CHECK_VARS := CHECKS_BUILD=$(ECO_CHECKS_BUILD) CHECK_TOP_DB=$(ECO_BUILD)/final.odb \
    CHECK_TOP_SCAN_LOG=$(ECO_BUILD)/logs/eco_clock_scan.log
eco-checks: eco-check-scan eco-check-xprop eco-check-flat eco-check-ir-positions eco-check-floorplan

.PHONY: eco-check-scan eco-check-xprop eco-check-flat eco-check-ir-positions eco-check-floorplan
eco-check-scan: $(ECO_BUILD)/final.def
	$(MAKE) --no-print-directory check-scan-top check-scan-top-bad $(ECO_CHECK_VARS)

# Four-state reset run of the patched RTL, and its bad case
eco-check-xprop: $(ECO_FILELIST) tests/xprop/xprop_tb.sv
	$(call check_run,xprop_eco,$(CHECK_SIM_RTL) xprop_tb -f $(ECO_FILELIST) $(addprefix -v ,$(CHECK_KIT_MODELS)) tests/xprop/xprop_tb.sv)
	@mkdir -p $(ECO_CHECKS_BUILD)/xprop_bad
	@sed "/^ *port_valid *<= *1'b0;/d" $(ECO_SRC)/rtl/tile/segment_rotator.sv > $(ECO_CHECKS_BUILD)/xprop_bad/segment_rotator.sv
	@sed 's|^$(ECO_SRC)/rtl/tile/segment_rotator.sv$$|$(ECO_CHECKS_BUILD)/xprop_bad/segment_rotator.sv|' $(ECO_FILELIST) \
	    > $(ECO_CHECKS_BUILD)/xprop_bad/files.f
	@grep -q xprop_bad/segment_rotator.sv $(ECO_CHECKS_BUILD)/xprop_bad/files.f
	$(call check_bad,xprop_eco_bad,$(CHECK_SIM_RTL) xprop_tb -f $(ECO_CHECKS_BUILD)/xprop_bad/files.f \
	    $(addprefix -v ,$(CHECK_KIT_MODELS)) tests/xprop/xprop_tb.sv,seg_valid\[[0-9]+\] is x)

# Flat timing of the ECO top with the released tile, against the ECO's own sign-off run
ECO_FLAT := $(ECO_BUILD)/flat
eco-check-flat: $(ECO_BUILD)/final.def
	$(call flat_sdc,$(TOP_SDC),$(ECO_FLAT)/func.sdc)
	$(MAKE) --no-print-directory eco-flat-run FLAT_DIR=$(ECO_FLAT)
	python3 tests/flat/compare.py $(ECO_FLAT) $(ECO_SIGNOFF)/report.json $(ECO_BUILD)/reports/8_final_summary.txt
	$(call flat_sdc,$(TOP_SDC),$(ECO_FLAT)_bad/func.sdc)
	@sed -i 's/-name clk -period 1000/-name clk -period 800/' $(ECO_FLAT)_bad/func.sdc
	@grep -q -- '-period 800' $(ECO_FLAT)_bad/func.sdc
	$(MAKE) --no-print-directory eco-flat-run FLAT_DIR=$(ECO_FLAT)_bad
	@if python3 tests/flat/compare.py $(ECO_FLAT)_bad $(ECO_SIGNOFF)/report.json $(ECO_BUILD)/reports/8_final_summary.txt \
	        > $(ECO_FLAT)_bad/report.txt; then \
	    cat $(ECO_FLAT)_bad/report.txt; echo "flat check passed an 800 ps clock"; exit 1; fi
	@echo "flat check failed on the cut period, as it must"

.PHONY: eco-flat-run
eco-flat-run:
	$(call flat_run,$(FLAT_DIR),$(FLAT_DIR)/func.sdc)
eco-flat-run: TOP_BUILD := $(ECO_BUILD)

# Drop at each tile position, from the ECO's sign-off run and the tile's own
eco-check-ir-positions: $(ECO_BUILD)/final.def
	python3 tests/ir/ir_positions.py --top $(ECO_SIGNOFF) --tile-report $(IR_TILE_REPORT) --def $(ECO_BUILD)/final.def
	@mkdir -p $(ECO_BUILD)/ir_bad
	@python3 tests/ir/raise_tile_drop.py $(IR_TILE_REPORT) $(ECO_BUILD)/ir_bad/tile_report.json 2.5
	@if python3 tests/ir/ir_positions.py --top $(ECO_SIGNOFF) --tile-report $(ECO_BUILD)/ir_bad/tile_report.json \
	        --def $(ECO_BUILD)/final.def > $(ECO_BUILD)/ir_bad/report.txt; then \
	    cat $(ECO_BUILD)/ir_bad/report.txt; echo "drop check passed a tile drop of 2.5%"; exit 1; fi
	@echo "drop check failed on the raised tile drop, as it must"

# Floorplan targets on the ECO's final DEF, and the bad case of a moved core pin
eco-check-floorplan: $(ECO_BUILD)/final.def
	CHECK_DEF=$(ECO_BUILD)/final.def $(TOP_ENV) $(PNR_RUN) flow/check_top_floorplan.tcl 2>&1 \
	    | grep -v -e '^read ' -e '^generated-by' -e INFO; exit $${PIPESTATUS[0]}
	tclsh flow/tile_move_pin.tcl $(ECO_BUILD)/final.def $(ECO_BUILD)/pin_moved.def 'seg_data[645]'
	@if CHECK_DEF=$(ECO_BUILD)/pin_moved.def $(TOP_ENV) $(PNR_RUN) flow/check_top_floorplan.tcl > $(ECO_BUILD)/logs/check_bad.log 2>&1; then \
	    echo "check passed a DEF with a moved pin"; exit 1; fi
	@grep -F 'seg_data[645] at' $(ECO_BUILD)/logs/check_bad.log
	@echo "check failed on the moved pin, as it must"

# Hand-off views of the ECO top, one corner a session, as the released top's
ECO_VIEWS := $(ECO_BUILD)/views
$(ECO_VIEWS)/views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	@grep -v set_driving_cell $< > $@
$(ECO_VIEWS)/stitch_top_%.lib: $(ECO_BUILD)/final.def $(ECO_VIEWS)/views.sdc flow/top_views.tcl flow/via_resistance.tcl
	@echo "eco: views at $*"
	@$(TOP_ENV) TOP_BUILD=$(ECO_BUILD) TOP_VIEWS=$(ECO_VIEWS) TOP_CORNER=$* TOP_LIBS='$(ASAP7_LIBS_$*)' \
	    $(PNR_RUN) flow/top_views.tcl > $(ECO_BUILD)/logs/views_$*.log 2>&1 \
	    || { tail -n 20 $(ECO_BUILD)/logs/views_$*.log; exit 1; }
$(ECO_VIEWS)/stitch_top.lef: $(ECO_VIEWS)/stitch_top_SS.lib ;
.PHONY: eco-views
eco-views: $(ECO_VIEWS)/stitch_top.lef $(ECO_VIEWS)/stitch_top_TT.lib $(ECO_VIEWS)/stitch_top_FF.lib $(ECO_BUILD)/stitch_top.gds

# Picture of the spine column's north half after the ECO, new cells coloured, committed under runs/
.PHONY: eco-image
eco-image: $(ECO_BUILD)/final.def flow/eco_picture.tcl
	@mkdir -p $(ECO_BUILD)/logs
	TILE_VIEWS=$(TOP_TILE_VIEWS) PICTURE_START=$(TOP_BUILD)/final.def PICTURE_DEF=$(ECO_BUILD)/final.def \
	    PICTURE_PNG=$(ECO_BUILD)/column.png $(PICTURE_RUN) flow/eco_picture.tcl > $(ECO_BUILD)/logs/image.log 2>&1 \
	    || { tail -n 20 $(ECO_BUILD)/logs/image.log; exit 1; }
	magick $(ECO_BUILD)/column.png -colors 32 -strip runs/stitch_top_eco_column.png
