# Repair cells of a routed top by the nets they drive, in groups by what each chain connects

REPAIR_NETS_DB ?= $(TOP_BUILD)/final.odb
REPAIR_NETS_OUT ?= $(TOP_REPORTS)/repair_nets
REPAIR_NETS_SYNTH ?= $(dir $(REPAIR_NETS_DB))synth.v
# Slack at SS is read from this SPEF. Left empty, the report reads no timing.
REPAIR_NETS_SPEF ?= $(dir $(REPAIR_NETS_DB))final.spef
REPAIR_NETS_THREADS ?= 2

REPAIR_NETS_INPUTS := $(REPAIR_NETS_DB) $(REPAIR_NETS_SYNTH) $(REPAIR_NETS_SPEF) flow/report_repair_nets.tcl

# repair_nets script, output folder, log
define repair_nets
	REPAIR_NETS_DB=$(REPAIR_NETS_DB) REPAIR_NETS_SYNTH=$(REPAIR_NETS_SYNTH) REPAIR_NETS_SPEF=$(REPAIR_NETS_SPEF) \
	REPAIR_NETS_OUT=$(2) REPAIR_NETS_THREADS=$(REPAIR_NETS_THREADS) REPAIR_NETS_SDC=$(TOP_SDC) \
	REPAIR_NETS_LIBS='$(ASAP7_LIBS_SS)' TILE_VIEWS=$(TOP_TILE_VIEWS) \
	    $(PNR_RUN) $(1) > $(3) 2>&1
endef

.PHONY: top-repair-nets top-repair-nets-bad
top-repair-nets: $(REPAIR_NETS_INPUTS)
	@mkdir -p $(REPAIR_NETS_OUT)
	@$(call repair_nets,flow/report_repair_nets.tcl,$(REPAIR_NETS_OUT),$(REPAIR_NETS_OUT)/repair_nets.log) \
	    || { grep -v -e '^read ' -e INFO -e WARNING $(REPAIR_NETS_OUT)/repair_nets.log | tail -n 30; exit 1; }
	@sed -n -e 1p -e '/^group/,/^total/p' $(REPAIR_NETS_OUT)/repair_nets.txt
	@grep '^pass' $(REPAIR_NETS_OUT)/repair_nets.log

# The bad case runs a copy of the script without the group of the router's tie-offs, which a
# table written from the placed top would lack. Their cells then fall in no group, so it must fail.
top-repair-nets-bad: $(REPAIR_NETS_INPUTS)
	@mkdir -p $(REPAIR_NETS_OUT)_bad
	@grep -v '^ *{router tie-offs to tiles}' flow/report_repair_nets.tcl > $(REPAIR_NETS_OUT)_bad/report_repair_nets.tcl
	@if cmp -s flow/report_repair_nets.tcl $(REPAIR_NETS_OUT)_bad/report_repair_nets.tcl; then \
	    echo "no tie-off group found in flow/report_repair_nets.tcl"; exit 1; fi
	@if $(call repair_nets,$(REPAIR_NETS_OUT)_bad/report_repair_nets.tcl,$(REPAIR_NETS_OUT)_bad,$(REPAIR_NETS_OUT)_bad/repair_nets.log); then \
	    echo "the report passed without the tie-off group"; exit 1; fi
	@grep -m 3 '^no group' $(REPAIR_NETS_OUT)_bad/repair_nets.log
	@grep '^FAIL' $(REPAIR_NETS_OUT)_bad/repair_nets.log
	@echo "the report failed on the tie-offs in no group, as it must"
