# Release 1.1 testbench: the patched bench against the patched RTL, every released run and the new ones

ECO_TB_SRC := $(BUILD)/eco/src
ECO_TB_DIR := $(BUILD)/eco_tb
ECO_TB_FILES := $(addprefix $(ECO_TB_SRC)/,$(TB_FILES))
ECO_TB_RUNS := $(TB_RUNS) test=heldcount test=heldrace test=heldreset

# Saturation bench of the held-cycle counter alone, with its count deposited near all ones
ECO_SAT_TOP := held_counter_tb
ECO_SAT_FILES := $(ECO_TB_SRC)/rtl/top/held_counter.sv $(ECO_TB_SRC)/tb/held_counter_tb.sv

.PHONY: eco-test eco-test-build eco-test-saturation

eco-test-build: $(ECO_TB_DIR)/obj/$(TB_TOP)

$(ECO_TB_DIR)/files.f: $(ECO_TB_SRC)/applied
	mkdir -p $(ECO_TB_DIR)
	cd $(ECO_TB_SRC) && { $(call tb_expand_list,rtl/top.f); } | sed 's|^|$(abspath $(ECO_TB_SRC))/|' > $(abspath $@)

$(ECO_TB_DIR)/obj/$(TB_TOP): $(ECO_TB_DIR)/files.f $(ECO_TB_SRC)/applied
	@for model in $(TB_CELL_MODELS); do test -f $$model || { echo "cell model not found: $$model"; exit 1; }; done
	mkdir -p $(ECO_TB_DIR)/obj
	$(SIM_VERILATE) $(TB_FLAGS) -Mdir $(ECO_TB_DIR)/obj -f $(ECO_TB_DIR)/files.f $(addprefix -v ,$(TB_CELL_MODELS)) \
		$(ECO_TB_FILES) > $(ECO_TB_DIR)/build.log 2>&1 \
		|| { tail -40 $(ECO_TB_DIR)/build.log; exit 1; }

$(ECO_TB_DIR)/sat/$(ECO_SAT_TOP): $(ECO_TB_SRC)/applied
	mkdir -p $(ECO_TB_DIR)/sat
	$(SIM_VERILATE) --binary --timing --timescale 1ns/1ps -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style \
		--top-module $(ECO_SAT_TOP) -o $(ECO_SAT_TOP) -Mdir $(ECO_TB_DIR)/sat $(ECO_SAT_FILES) \
		> $(ECO_TB_DIR)/sat_build.log 2>&1 || { tail -40 $(ECO_TB_DIR)/sat_build.log; exit 1; }

eco-test-saturation: $(ECO_TB_DIR)/sat/$(ECO_SAT_TOP)
	@mkdir -p $(ECO_TB_DIR)/logs
	@log=$(ECO_TB_DIR)/logs/saturation.log; timeout 60 $< +period_ns=1 > $$log 2>&1; code=$$?; \
	last=$$(grep -v '^- \|^$$' $$log | tail -n 1); \
	if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|^ERROR ' $$log; then \
		echo "FAIL  held_counter saturation  ($$log)"; grep -m 5 '^ERROR \|%Error' $$log; exit 1; fi; \
	echo "pass  held_counter saturation"

# Same judging as the released test target: the last line must be BENCH PASS
eco-test: $(ECO_TB_DIR)/obj/$(TB_TOP)
	@mkdir -p $(ECO_TB_DIR)/logs
	@passed=0; failed=0; start=$$(date +%s%N); \
	for run in $(ECO_TB_RUNS); do \
		args="+$${run//,/ +}"; log=$(ECO_TB_DIR)/logs/$${run//[=,]/_}.log; \
		timeout 300 $(ECO_TB_DIR)/obj/$(TB_TOP) $$args +period_ns=1 > $$log 2>&1; code=$$?; \
		last=$$(grep -v '^- \|^$$' $$log | tail -n 1); \
		if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|^ERROR ' $$log; then code=1; fi; \
		if [ $$code -eq 0 ]; then passed=$$((passed + 1)); echo "pass  $$args"; \
		else failed=$$((failed + 1)); echo "FAIL  $$args  ($$log)"; grep -m 5 '^ERROR \|%Error' $$log; fi; \
		grep '^FIGURE' $$log | sed 's/^/      /'; \
	done; \
	echo "runs took $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	if $(MAKE) --no-print-directory eco-test-saturation; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
