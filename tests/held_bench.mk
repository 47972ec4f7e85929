# Held-cycle count: its runs on their own, and the counter's saturation bench
#
# The design's bench runs the held-cycle cases inside the runs `registers` and `corereset`;
# these targets run them alone, and the counter bench with its count deposited near all ones,
# which no run of the whole design reaches. Sign-off runs the counter bench as an extra bench.

HELD_TB_DIR := $(BUILD)/held_tb
HELD_TB_RUNS := test=heldcount test=heldrace test=heldreset
HELD_SAT_TOP := held_counter_tb
HELD_SAT_FILES := rtl/top/held_counter.sv tb/held_counter_tb.sv

.PHONY: held-test held-test-saturation

$(HELD_TB_DIR)/sat/$(HELD_SAT_TOP): $(HELD_SAT_FILES)
	mkdir -p $(HELD_TB_DIR)/sat
	$(SIM_VERILATE) --binary --timing --timescale 1ns/1ps -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style \
		--top-module $(HELD_SAT_TOP) -o $(HELD_SAT_TOP) -Mdir $(HELD_TB_DIR)/sat $(HELD_SAT_FILES) \
		> $(HELD_TB_DIR)/sat_build.log 2>&1 || { tail -40 $(HELD_TB_DIR)/sat_build.log; exit 1; }

held-test-saturation: $(HELD_TB_DIR)/sat/$(HELD_SAT_TOP)
	@mkdir -p $(HELD_TB_DIR)/logs
	@log=$(HELD_TB_DIR)/logs/saturation.log; timeout 60 $< +period_ns=0.832 > $$log 2>&1; code=$$?; \
	last=$$(grep -v '^- \|^$$' $$log | tail -n 1); \
	if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|^ERROR ' $$log; then \
		echo "FAIL  held_counter saturation  ($$log)"; grep -m 5 '^ERROR \|%Error' $$log; exit 1; fi; \
	echo "pass  held_counter saturation"

# Same judging as the test target: the last line must be BENCH PASS
held-test: $(TB_DIR)/obj/$(TB_TOP)
	@mkdir -p $(HELD_TB_DIR)/logs
	@passed=0; failed=0; \
	for run in $(HELD_TB_RUNS); do \
		args="+$${run//,/ +}"; log=$(HELD_TB_DIR)/logs/$${run//[=,]/_}.log; \
		timeout 300 $(TB_DIR)/obj/$(TB_TOP) $$args +period_ns=0.832 > $$log 2>&1; code=$$?; \
		last=$$(grep -v '^- \|^$$' $$log | tail -n 1); \
		if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|^ERROR ' $$log; then code=1; fi; \
		if [ $$code -eq 0 ]; then passed=$$((passed + 1)); echo "pass  $$args"; \
		else failed=$$((failed + 1)); echo "FAIL  $$args  ($$log)"; grep -m 5 '^ERROR \|%Error' $$log; fi; \
	done; \
	if $(MAKE) --no-print-directory held-test-saturation; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
