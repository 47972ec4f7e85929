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
