# Scan shift, four-state reset and target checks that sign-off does not make

include tools/checks_tools.mk

CHECKS_BUILD := $(BUILD)/checks

# Flow outputs under check
# The chains are put in clock-leaf order once the tree is built, so the checks read the final
# netlists, and the tile's chain lengths from its clock-tree stage.
CHECK_TILE_PLACED ?= $(BUILD)/stitch_tile/final.def
CHECK_TILE_NETLIST ?= $(BUILD)/stitch_tile/final.v
CHECK_TILE_SCAN_LOG ?= $(BUILD)/stitch_tile/logs/cts.log
CHECK_TOP_DB ?= $(BUILD)/stitch_top/final.odb
CHECK_TOP_SCAN_LOG ?= $(BUILD)/stitch_top/logs/4_scan.log
CHECK_TOP_NETLIST := $(CHECKS_BUILD)/stitch_top.v

# Specification's limit on the SLVT share of cells, per level
CHECK_SLVT_LIMIT := 35

.PHONY: checks checks-bad check-scan-tile check-scan-tile-bad check-scan-top check-scan-top-bad \
    check-xprop check-xprop-bad check-targets check-targets-bad

checks: check-scan-tile check-scan-top check-xprop check-targets
checks-bad: check-scan-tile-bad check-scan-top-bad check-xprop-bad check-targets-bad

# Cell models
# Functions come from the kit's Liberty files of every Vt. The clock gate has no function there
# and the taps no logic, so tests/scan/cell_models.v gives those.
CHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
    $(firstword $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*))))
CHECK_CELL_MODELS := tests/scan/cell_models.v $(CHECKS_BUILD)/liberty_models.v

$(CHECKS_BUILD)/liberty_models.v: tests/checks.mk
	@mkdir -p $(@D)
	@test $(words $(CHECK_LIBS)) -eq 15 || { echo "kit Liberty files missing in $(CHECK_LIB_DIR)"; exit 1; }
	@echo "checks: cell models from the kit Liberty"
	@yosys -q -p "$(foreach lib,$(CHECK_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
	    > $(CHECKS_BUILD)/liberty_models.log 2>&1 || { tail -n 20 $(CHECKS_BUILD)/liberty_models.log; exit 1; }

# Netlist of the placed top
$(CHECK_TOP_NETLIST): $(CHECK_TOP_DB) tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR_RUN) tests/scan/write_netlist.tcl > $(CHECKS_BUILD)/stitch_top_netlist.log 2>&1 \
	    || { tail -n 20 $(CHECKS_BUILD)/stitch_top_netlist.log; exit 1; }

# Simulation runs
# check_run NAME, command: the run passes on exit 0 with its PASS line in the log.
define check_run
	@mkdir -p $(CHECKS_BUILD)
	@start=$$(date +%s); \
	$(2) > $(CHECKS_BUILD)/$(1).log 2>&1; code=$$?; \
	if [ $$code -ne 0 ] || ! grep -qE '^(SCAN|XPROP) PASS' $(CHECKS_BUILD)/$(1).log; then \
	    tail -n 20 $(CHECKS_BUILD)/$(1).log; echo "$(1): failed, exit $$code"; exit 1; fi; \
	grep -E '^(SCAN|XPROP) PASS' $(CHECKS_BUILD)/$(1).log; \
	echo "$(1): passed in $$(( $$(date +%s) - start )) s"

endef

# check_bad NAME, command, expected line: the bad case must fail with that line in its log.
define check_bad
	@mkdir -p $(CHECKS_BUILD)
	@if $(2) > $(CHECKS_BUILD)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -E '$(3)' $(CHECKS_BUILD)/$(1).log || { echo "$(1): the check failed, but not on '$(3)'"; exit 1; }
	@echo "$(1): the check failed on the bad input, as it must"
endef

SCAN_TILE_SOURCES = tests/scan/scan_checker.sv tests/scan/scan_tile_tb.sv $(CHECK_CELL_MODELS)
SCAN_TOP_SOURCES = tests/scan/scan_checker.sv tests/scan/scan_top_tb.sv $(CHECK_CELL_MODELS) $(CHECK_TILE_NETLIST)

check-scan-tile: $(CHECK_TILE_PLACED) $(CHECK_CELL_MODELS)
	$(call check_run,scan_tile,$(CHECK_SIM_NETLIST) scan_tile_tb $(SCAN_TILE_SOURCES) $(CHECK_TILE_NETLIST) \
	    $$(tclsh tests/scan/chain_lengths.tcl $(CHECK_TILE_SCAN_LOG)))

check-scan-top: $(CHECK_TILE_PLACED) $(CHECK_TOP_NETLIST) $(CHECK_CELL_MODELS)
	$(call check_run,scan_top,$(CHECK_SIM_NETLIST) scan_top_tb $(SCAN_TOP_SOURCES) $(CHECK_TOP_NETLIST) \
	    $$(tclsh tests/scan/chain_lengths.tcl $(CHECK_TILE_SCAN_LOG) $(CHECK_TOP_SCAN_LOG)))

# Bad cases: the scan input of one flop in the middle of the tile tied low, and one flop of the
# top bypassed, so that its chain is one flop short and of the other polarity.
$(CHECKS_BUILD)/tile_broken.v: $(CHECK_TILE_PLACED)
	@mkdir -p $(@D)
	awk '/\.SI\(/ && ++count == 5000 { sub(/\.SI\([^)]*\)/, ".SI(1\047b0)") } 1' $(CHECK_TILE_NETLIST) > $@
	@test $$(diff $(CHECK_TILE_NETLIST) $@ | grep -c '^>') -eq 1 || { echo "no scan input was tied in $@"; rm -f $@; exit 1; }

$(CHECKS_BUILD)/top_skipped.v: $(CHECK_TOP_DB) tests/scan/skip_flop.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR_RUN) tests/scan/skip_flop.tcl > $(CHECKS_BUILD)/top_skipped.log 2>&1 \
	    || { tail -n 20 $(CHECKS_BUILD)/top_skipped.log; exit 1; }

check-scan-tile-bad: $(CHECKS_BUILD)/tile_broken.v $(CHECK_CELL_MODELS)
	$(call check_bad,scan_tile_bad,$(CHECK_SIM_NETLIST) scan_tile_tb $(SCAN_TILE_SOURCES) $< \
	    $$(tclsh tests/scan/chain_lengths.tcl $(CHECK_TILE_SCAN_LOG)),broken: no length and polarity fit)

check-scan-top-bad: $(CHECK_TILE_PLACED) $(CHECKS_BUILD)/top_skipped.v $(CHECK_CELL_MODELS)
	$(call check_bad,scan_top_bad,$(CHECK_SIM_NETLIST) scan_top_tb $(SCAN_TOP_SOURCES) $(CHECKS_BUILD)/top_skipped.v \
	    $$(tclsh tests/scan/chain_lengths.tcl $(CHECK_TILE_SCAN_LOG) $(CHECK_TOP_SCAN_LOG)),shifts as [0-9]+ flops)

# Four-state reset run of the RTL
# The clock-gate and reset-select wrappers instantiate kit cells, whose models are read in place.
CHECK_KIT_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_KIT_MODELS := $(addprefix $(CHECK_KIT_MODEL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)
CHECK_RTL := $(shell awk '/^-f /{while ((getline line < $$2) > 0) print line; next} {print}' rtl/top.f 2>/dev/null \
    | grep -v -e '^\s*$$' -e '^\s*\#' -e '^\s*//')

$(CHECKS_BUILD)/xprop_files.f: rtl/top.f $(CHECK_RTL)
	@mkdir -p $(@D)
	@printf '%s\n' $(CHECK_RTL) > $@

check-xprop: $(CHECKS_BUILD)/xprop_files.f tests/xprop/xprop_tb.sv
	@for model in $(CHECK_KIT_MODELS); do test -f $$model || { echo "cell model not found: $$model"; exit 1; }; done
	$(call check_run,xprop,$(CHECK_SIM_RTL) xprop_tb -f $< $(addprefix -v ,$(CHECK_KIT_MODELS)) tests/xprop/xprop_tb.sv)

# Bad case: the rotator's port valid loses its reset
$(CHECKS_BUILD)/xprop_bad/files.f: $(CHECKS_BUILD)/xprop_files.f rtl/tile/segment_rotator.sv
	@mkdir -p $(@D)
	sed "/^ *port_valid *<= *1'b0;/d" rtl/tile/segment_rotator.sv > $(@D)/segment_rotator.sv
	@test $$(diff rtl/tile/segment_rotator.sv $(@D)/segment_rotator.sv | grep -c '^<') -eq 1 \
	    || { echo "the reset of port_valid was not found in rtl/tile/segment_rotator.sv"; exit 1; }
	sed 's|^rtl/tile/segment_rotator.sv$$|$(@D)/segment_rotator.sv|' $< > $@
	@grep -q '^$(@D)/segment_rotator.sv$$' $@

check-xprop-bad: $(CHECKS_BUILD)/xprop_bad/files.f tests/xprop/xprop_tb.sv
	$(call check_bad,xprop_bad,$(CHECK_SIM_RTL) xprop_tb -f $< $(addprefix -v ,$(CHECK_KIT_MODELS)) tests/xprop/xprop_tb.sv,seg_valid\[[0-9]+\] is x)

# Targets
# Utilisation, aspect, pin sides and channels are held by the floorplan checks of the flow, so
# only the SLVT share is counted here.
check-targets: $(CHECK_TILE_PLACED) $(CHECK_TOP_NETLIST)
	tclsh tests/targets/vt_share.tcl $(CHECK_SLVT_LIMIT) stitch_tile $(CHECK_TILE_NETLIST) stitch_top $(CHECK_TOP_NETLIST)

# Bad case: every RVT cell of the tile made SLVT
$(CHECKS_BUILD)/tile_slvt.v: $(CHECK_TILE_PLACED)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_TILE_NETLIST) > $@

check-targets-bad: $(CHECKS_BUILD)/tile_slvt.v
	$(call check_bad,targets_bad,tclsh tests/targets/vt_share.tcl $(CHECK_SLVT_LIMIT) stitch_tile $<,^FAIL  stitch_tile: [0-9]+ of [0-9]+ cells SLVT)
