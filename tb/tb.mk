# Top-level testbench: build once, then one simulation per run

TB_DIR := $(BUILD)/tb
TB_JOBS ?= 3
TB_TOP := stitch_tb
TB_FILES := tb/stitch_ref_pkg.sv tb/stitch_bench_pkg.sv tb/stitch_tb.sv

# The clock-gate and reset wrappers instantiate kit cells, so simulation reads the kit's cell models in place
TB_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TB_CELL_MODELS ?= $(addprefix $(TB_CELL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
TB_FLAGS := --binary --timing --timescale 1ns/1ps -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	--top-module $(TB_TOP) -o $(TB_TOP)

# One entry per run, commas between its plusargs
TB_RUNS := test=workload test=latency test=neighbour test=share test=backtoback \
	test=random,seed=1 test=random,seed=2 test=random,seed=3 test=edges test=watermark \
	test=corereset test=axireset test=registers

# File list with nested -f lists written out
define tb_expand_list
expand() { while read -r line; do case "$$line" in ""|"//"*|"#"*) ;; "-f "*) expand < "$${line#-f }" ;; *) echo "$$line" ;; esac; done; }; expand < $(1)
endef

.PHONY: test test-depth2 test-build

test-build: $(TB_DIR)/obj/$(TB_TOP)

$(TB_DIR)/obj/$(TB_TOP): rtl/top.f $(TB_FILES) $(shell $(call tb_expand_list,rtl/top.f) 2>/dev/null)
	@for model in $(TB_CELL_MODELS); do test -f $$model || { echo "cell model not found: $$model"; exit 1; }; done
	mkdir -p $(TB_DIR)/obj
	$(SIM_VERILATE) $(TB_FLAGS) -Mdir $(TB_DIR)/obj -f rtl/top.f $(addprefix -v ,$(TB_CELL_MODELS)) $(TB_FILES) \
		> $(TB_DIR)/build.log 2>&1 \
		|| { tail -40 $(TB_DIR)/build.log; exit 1; }

test: $(TB_DIR)/obj/$(TB_TOP)
	@mkdir -p $(TB_DIR)/logs
	@passed=0; failed=0; start=$$(date +%s%N); \
	for run in $(TB_RUNS); do \
		args="+$${run//,/ +}"; log=$(TB_DIR)/logs/$${run//[=,]/_}.log; \
		timeout 300 $(TB_DIR)/obj/$(TB_TOP) $$args +period_ns=1 > $$log 2>&1; code=$$?; \
		last=$$(grep -v '^- \|^$$' $$log | tail -n 1); \
		if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|^ERROR ' $$log; then code=1; fi; \
		if [ $$code -eq 0 ]; then passed=$$((passed + 1)); echo "pass  $$args"; \
		else failed=$$((failed + 1)); echo "FAIL  $$args  ($$log)"; grep -m 5 '^ERROR \|%Error' $$log; fi; \
		grep '^FIGURE' $$log | sed 's/^/      /'; \
	done; \
	echo "runs took $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	if $(MAKE) --no-print-directory test-depth2; then passed=$$((passed + 1)); echo "pass  neighbour run at STITCH_DEPTH 2"; \
	else failed=$$((failed + 1)); echo "FAIL  neighbour run at STITCH_DEPTH 2"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Neighbour-only run against a copy of the tile built with STITCH_DEPTH = 2
TB_DEPTH2 := $(TB_DIR)/depth2

test-depth2:
	@for model in $(TB_CELL_MODELS); do test -f $$model || { echo "cell model not found: $$model"; exit 1; }; done
	mkdir -p $(TB_DEPTH2)/obj
	sed -E 's/(parameter[[:space:]]+(int[[:space:]]+)?STITCH_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\12/' \
		rtl/tile/stitch_tile.sv > $(TB_DEPTH2)/stitch_tile.sv
	grep -Eq 'STITCH_DEPTH[[:space:]]*=[[:space:]]*2\b' $(TB_DEPTH2)/stitch_tile.sv \
		|| { echo "STITCH_DEPTH default not found in rtl/tile/stitch_tile.sv"; exit 1; }
	$(call tb_expand_list,rtl/top.f) | sed 's|^rtl/tile/stitch_tile.sv$$|$(TB_DEPTH2)/stitch_tile.sv|' \
		> $(TB_DEPTH2)/files.f
	grep -q '^$(TB_DEPTH2)/stitch_tile.sv$$' $(TB_DEPTH2)/files.f
	$(SIM_VERILATE) $(TB_FLAGS) -Mdir $(TB_DEPTH2)/obj -f $(TB_DEPTH2)/files.f $(addprefix -v ,$(TB_CELL_MODELS)) $(TB_FILES) \
		> $(TB_DEPTH2)/build.log 2>&1 || { tail -40 $(TB_DEPTH2)/build.log; exit 1; }
	timeout 300 $(TB_DEPTH2)/obj/$(TB_TOP) +test=neighbour +rate_floor=600 +period_ns=1 > $(TB_DEPTH2)/neighbour.log 2>&1 || true
	@rate=$$(sed -n 's/^FIGURE neighbour_rate_permille //p' $(TB_DEPTH2)/neighbour.log); \
	echo "STITCH_DEPTH 2: neighbour_rate_permille $${rate:-missing} (expected 600 to 720)"; \
	grep -q '^BENCH PASS' $(TB_DEPTH2)/neighbour.log || { echo "neighbour run failed at depth 2"; grep -m 5 '^ERROR ' $(TB_DEPTH2)/neighbour.log; exit 1; }; \
	[ -n "$$rate" ] && [ $$rate -ge 600 ] && [ $$rate -le 720 ]
