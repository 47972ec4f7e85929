# Power by class and by unit on each level's final database, with its sign-off run's activity and parasitics,
# at TT against the sign-off's figure and at SS and FF for the integration notes

POWER_THREADS := 4
POWER_TILE_BUILD ?= $(TILE_BUILD)
POWER_TILE_SIGNOFF ?= $(POWER_TILE_BUILD)/signoff
POWER_TOP_BUILD ?= $(TOP_BUILD)
POWER_TOP_SIGNOFF ?= $(POWER_TOP_BUILD)/signoff
POWER_TOP_TILE_LIB ?= $(POWER_TILE_BUILD)/final_views/stitch_tile_TT.lib

# Reports go beside the level's own, or under $(BUILD)/power when they are taken from another build
POWER_TILE_OUT ?= $(if $(filter $(TILE_BUILD),$(POWER_TILE_BUILD)),$(TILE_REPORTS),$(BUILD)/power/$(notdir $(POWER_TILE_BUILD)))
POWER_TOP_OUT ?= $(if $(filter $(TOP_BUILD),$(POWER_TOP_BUILD)),$(TOP_REPORTS),$(BUILD)/power/$(notdir $(POWER_TOP_BUILD)))
POWER_TOP_TILE_TABLE ?= $(POWER_TILE_OUT)/power_classes.tsv

# power_classes LEVEL, build, sign-off folder, activity, output folder, name, extra variables
define power_classes
	power_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(3)/report.json 2>/dev/null); \
	REPORT_LEVEL=$(1) REPORT_DB=$(2)/final.odb REPORT_SYNTH=$(2)/synth.v REPORT_SPEF=$(3)/parasitics/TT.spef \
	REPORT_PORTS=$(3)/power/ports.sdc REPORT_ACTIVITY=$(4) REPORT_SIGNOFF_MW="$$power_mw" REPORT_LIBS='$(ASAP7_LIBS_TT)' \
	REPORT_OUT=$(5)/$(6).txt REPORT_TABLE=$(5)/$(6).tsv THREADS=$(POWER_THREADS) $(7) \
	    $(PNR_RUN) flow/report_power_classes.tcl > $(5)/$(6).log 2>&1
endef

# One report with its log and run time
define power_report
	@mkdir -p $(5)
	@start=$$(date +%s); \
	$(call power_classes,$(1),$(2),$(3),$(4),$(5),power_classes,$(6)) \
	    || { grep -v -e '^read ' -e '^generated-by' -e WARNING -e INFO $(5)/power_classes.log | tail -n 20; exit 1; }; \
	echo "power_classes $$(( $$(date +%s) - start )) s" >> $(5)/run_times.txt
	@grep -v -e '^read ' -e '^generated-by' -e WARNING -e INFO $(5)/power_classes.log
	@tail -n 1 $(5)/run_times.txt
endef

# The bad case reads a copy of the sign-off's activity with every pin at the rate of the clk port
# halved, as a simulation with a 500 MHz clock would give it, so the report must fail on its total.
# power_classes_bad LEVEL, build, sign-off folder, output folder, extra variables
define power_classes_bad
	@mkdir -p $(4)
	@rate=$$(sed -n 's/^set "::so::activity(clk)" {\([^ ]*\) .*/\1/p' $(3)/activity/activity.tcl); \
	test -n "$$rate" || { echo "no rate for the clk port in $(3)/activity/activity.tcl"; exit 1; }; \
	awk -v rate="$$rate" '$$1 == "set" && $$3 == "{" rate { $$3 = sprintf("{%g", rate / 2); halved++ } { print } \
	    END { printf "%d pins and ports at %s transitions/s halved\n", halved, rate > "/dev/stderr"; exit (halved == 0) }' \
	    $(3)/activity/activity.tcl > $(4)/activity_clock_halved.tcl
	@if $(call power_classes,$(1),$(2),$(3),$(4)/activity_clock_halved.tcl,$(4),power_classes_bad,$(5)); then \
	    echo "the report passed the clock at half its rate"; exit 1; fi
	@grep -m 2 -E '^  (clock tree|register clock)' $(4)/power_classes_bad.log
	@grep -E '^(total|registers) ' $(4)/power_classes_bad.log
	@grep '^FAIL' $(4)/power_classes_bad.log
	@echo "the report failed on the total, as it must"
endef

POWER_TOP_VARS = REPORT_TILE_LIB=$(POWER_TOP_TILE_LIB) REPORT_TILE_TABLE=$(POWER_TOP_TILE_TABLE)

.PHONY: tile-power-classes tile-power-classes-bad top-power-classes top-power-classes-bad
tile-power-classes: $(POWER_TILE_BUILD)/final.def flow/report_power_classes.tcl
	$(call power_report,tile,$(POWER_TILE_BUILD),$(POWER_TILE_SIGNOFF),$(POWER_TILE_SIGNOFF)/activity/activity.tcl,$(POWER_TILE_OUT))

tile-power-classes-bad: $(POWER_TILE_BUILD)/final.def flow/report_power_classes.tcl
	$(call power_classes_bad,tile,$(POWER_TILE_BUILD),$(POWER_TILE_SIGNOFF),$(POWER_TILE_OUT))

# The top counts each tile from the tile's own breakdown.
$(POWER_TOP_TILE_TABLE):
	@$(MAKE) --no-print-directory tile-power-classes

top-power-classes: $(POWER_TOP_BUILD)/final.def $(POWER_TOP_TILE_TABLE) flow/report_power_classes.tcl
	$(call power_report,top,$(POWER_TOP_BUILD),$(POWER_TOP_SIGNOFF),$(POWER_TOP_SIGNOFF)/activity/activity.tcl,$(POWER_TOP_OUT),$(POWER_TOP_VARS))

top-power-classes-bad: $(POWER_TOP_BUILD)/final.def $(POWER_TOP_TILE_TABLE) flow/report_power_classes.tcl
	$(call power_classes_bad,top,$(POWER_TOP_BUILD),$(POWER_TOP_SIGNOFF),$(POWER_TOP_OUT),$(POWER_TOP_VARS))

# SS and FF, one corner a session. The top reads the tile's view and breakdown of the same corner.
POWER_CORNERS := SS FF
power_corner_vars = REPORT_CORNER=$(1) REPORT_LIBS='$(ASAP7_LIBS_$(1))' REPORT_SPEF=$(2)/parasitics/$(1).spef

.PHONY: tile-power-corners top-power-corners
tile-power-corners: $(POWER_TILE_BUILD)/final.def flow/report_power_classes.tcl
	@mkdir -p $(POWER_TILE_OUT)
	@$(foreach corner,$(POWER_CORNERS),\
	$(call power_classes,tile,$(POWER_TILE_BUILD),$(POWER_TILE_SIGNOFF),$(POWER_TILE_SIGNOFF)/activity/activity.tcl,$(POWER_TILE_OUT),power_classes_$(corner),$(call power_corner_vars,$(corner),$(POWER_TILE_SIGNOFF))) \
	    || { tail -n 20 $(POWER_TILE_OUT)/power_classes_$(corner).log; exit 1; }; \
	grep -E '^(total|pass|FAIL)' $(POWER_TILE_OUT)/power_classes_$(corner).log;)

top-power-corners: tile-power-corners $(POWER_TOP_BUILD)/final.def flow/report_power_classes.tcl
	@mkdir -p $(POWER_TOP_OUT)
	@$(foreach corner,$(POWER_CORNERS),\
	$(call power_classes,top,$(POWER_TOP_BUILD),$(POWER_TOP_SIGNOFF),$(POWER_TOP_SIGNOFF)/activity/activity.tcl,$(POWER_TOP_OUT),power_classes_$(corner),$(call power_corner_vars,$(corner),$(POWER_TOP_SIGNOFF)) \
	    REPORT_TILE_LIB=$(POWER_TILE_BUILD)/final_views/stitch_tile_$(corner).lib REPORT_TILE_TABLE=$(POWER_TILE_OUT)/power_classes_$(corner).tsv) \
	    || { tail -n 20 $(POWER_TOP_OUT)/power_classes_$(corner).log; exit 1; }; \
	grep -E '^(whole block|  total|total|pass|FAIL)' $(POWER_TOP_OUT)/power_classes_$(corner).log;)

# What a level's LVT cells cost at TT: each group made RVT in turn on the routed level, with the
# sign-off run's activity and parasitics (timing not computed)
.PHONY: tile-power-vt
tile-power-vt: $(POWER_TILE_BUILD)/final.def flow/report_power_vt.tcl
	@mkdir -p $(POWER_TILE_OUT)
	@REPORT_DB=$(POWER_TILE_BUILD)/final.odb REPORT_SPEF=$(POWER_TILE_SIGNOFF)/parasitics/TT.spef \
	REPORT_PORTS=$(POWER_TILE_SIGNOFF)/power/ports.sdc REPORT_ACTIVITY=$(POWER_TILE_SIGNOFF)/activity/activity.tcl \
	REPORT_LIBS='$(ASAP7_LIBS_TT)' REPORT_OUT=$(POWER_TILE_OUT)/power_vt.txt THREADS=$(POWER_THREADS) \
	    $(PNR_RUN) flow/report_power_vt.tcl > $(POWER_TILE_OUT)/power_vt.log 2>&1 \
	    || { grep -v -e '^read ' -e WARNING -e INFO $(POWER_TILE_OUT)/power_vt.log | tail -n 20; exit 1; }
	@cat $(POWER_TILE_OUT)/power_vt.txt

# The same for the top's own cells, the tiles counted by their TT view
.PHONY: top-power-vt
top-power-vt: $(POWER_TOP_BUILD)/final.def flow/report_power_vt.tcl
	@mkdir -p $(POWER_TOP_OUT)
	@REPORT_DB=$(POWER_TOP_BUILD)/final.odb REPORT_SPEF=$(POWER_TOP_SIGNOFF)/parasitics/TT.spef \
	REPORT_PORTS=$(POWER_TOP_SIGNOFF)/power/ports.sdc REPORT_ACTIVITY=$(POWER_TOP_SIGNOFF)/activity/activity.tcl \
	REPORT_LIBS='$(ASAP7_LIBS_TT)' REPORT_TILE_LIB=$(POWER_TOP_TILE_LIB) REPORT_OUT=$(POWER_TOP_OUT)/power_vt.txt \
	THREADS=$(POWER_THREADS) $(PNR_RUN) flow/report_power_vt.tcl > $(POWER_TOP_OUT)/power_vt.log 2>&1 \
	    || { grep -v -e '^read ' -e WARNING -e INFO $(POWER_TOP_OUT)/power_vt.log | tail -n 20; exit 1; }
	@cat $(POWER_TOP_OUT)/power_vt.txt

# Clock insertion of both routed levels at SS, TT and FF for the integration notes: one session
# per level and corner on the sign-off runs' extraction (flow/report_clock_insertion.tcl)
CLOCK_INSERTION_OUT = $(BUILD)/clock_insertion
.PHONY: clock-insertion
clock-insertion: flow/report_clock_insertion.tcl flow/clock_insertion.py
	@mkdir -p $(CLOCK_INSERTION_OUT)
	@$(foreach corner,SS TT FF,$(foreach level,tile top,\
	    LAT_LEVEL=$(level) LAT_CORNER=$(corner) LAT_LIBS='$(ASAP7_LIBS_$(corner))' \
	    LAT_DB=$(BUILD)/stitch_$(level)/final.odb LAT_SIGNOFF=$(BUILD)/stitch_$(level)/signoff \
	    LAT_SDC=constraints/stitch_$(level)/func.sdc LAT_TILE_VIEWS=$(TOP_TILE_VIEWS) \
	    $(PNR_RUN) flow/report_clock_insertion.tcl > $(CLOCK_INSERTION_OUT)/$(level)_$(corner).log 2>&1 \
	    || { grep FAIL $(CLOCK_INSERTION_OUT)/$(level)_$(corner).log; tail -n 5 $(CLOCK_INSERTION_OUT)/$(level)_$(corner).log; exit 1; };))
	@python3 flow/clock_insertion.py $(CLOCK_INSERTION_OUT) $(BUILD)/stitch_tile/signoff/report.json \
	    $(BUILD)/stitch_top/signoff/report.json | tee $(CLOCK_INSERTION_OUT)/table.txt
