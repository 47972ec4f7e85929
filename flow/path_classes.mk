# Setup paths by class and the port groups' shares of the cycle, from a level's sign-off run
# (record Release 1.3, measure first)

TILE_PORT_GROUPS := fetch in fetch_valid fetch_x* fetch_y* fetch_width* fetch_height* fetch_slot* fetch_pic*; \
    fetch_ready out fetch_ready; seg_ready in seg_ready; seg out seg_valid seg_data* seg_row* seg_col* seg_last; \
    store_rsp in store_rsp_*; store_req out store_req_*; spine_in in xreq_n_* xreq_s_* xrsp_in_*; \
    credit_in in xcredit_*_in; wm_cfg in wm_* cfg_*; spine_out out xreq_out_* xrsp_out_*; \
    credit_out out xcredit_*_out; status out status_*
TOP_PORT_GROUPS := fetch in fetch_valid* fetch_x* fetch_y* fetch_width* fetch_height* fetch_slot* fetch_pic*; \
    fetch_ready out fetch_ready*; seg_ready in seg_ready*; seg out seg_valid* seg_data* seg_row* seg_col* seg_last*; \
    store_rsp in store_rsp_*; store_req out store_req_*; wm in wm_*; \
    axi_in in axi_aw* axi_w* axi_b* axi_ar* axi_rready; \
    axi_out out axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*
PATH_CLASSES_PERIOD := $(shell sed -n 's/^create_clock -name clk -period \([0-9]*\) .*/\1/p' $(TILE_SDC))

# LEVEL, sign-off folder, SDC, port groups, output folder
define path_classes
	@mkdir -p $(5)
	PC_SIGNOFF=$(2) PC_SDC=$(3) PC_OUT=$(5) PC_PORTS='$(4)' openroad -no_init -no_splash -threads 4 -exit \
	    flow/report_path_classes.tcl > $(5)/report.log 2>&1 || { tail -n 20 $(5)/report.log; exit 1; }
	python3 flow/path_classes.py $(1) $(5) $(PATH_CLASSES_PERIOD) > $(5)/path_classes.txt
	@cat $(5)/path_classes.txt
endef

.PHONY: tile-path-classes top-path-classes path-classes-bad
tile-path-classes: $(TILE_SIGNOFF)/report.json flow/report_path_classes.tcl flow/path_classes.py
	$(call path_classes,tile,$(TILE_SIGNOFF),$(TILE_SDC),$(TILE_PORT_GROUPS),$(TILE_REPORTS)/path_classes)
top-path-classes: $(TOP_SIGNOFF)/report.json flow/report_path_classes.tcl flow/path_classes.py
	$(call path_classes,top,$(TOP_SIGNOFF),$(TOP_SDC),$(TOP_PORT_GROUPS),$(TOP_REPORTS)/path_classes)

# The tables must not come out of a port report cut short in a path
path-classes-bad: tile-path-classes
	@rm -rf $(TILE_REPORTS)/path_classes_bad && cp -r $(TILE_REPORTS)/path_classes $(TILE_REPORTS)/path_classes_bad
	@sed -i '/data arrival time/,$$d' $(TILE_REPORTS)/path_classes_bad/port_paths.rpt
	@if python3 flow/path_classes.py tile $(TILE_REPORTS)/path_classes_bad $(PATH_CLASSES_PERIOD) > /dev/null 2>&1; then \
	    echo "tables written from a cut report"; exit 1; fi
	@echo "path classes failed on the cut report, as it must"
