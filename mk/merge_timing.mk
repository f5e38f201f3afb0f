# ============================================================================
# merge_timing.mk
# Out-of-context timing of the merge units
# ============================================================================

MERGE_TIMING_BUILD := $(BUILD)/merge/timing
MERGE_TIMING_RTL   := rtl/common/trc_reset_stage.sv rtl/merge/trc_merge_link.sv rtl/merge/trc_merge_node.sv rtl/merge/trc_leaf.sv \
                      rtl/merge/trc_merge.sv
MERGE_TIMING_UNITS ?= trc_merge_node trc_leaf trc_merge
MERGE_TIMING_SEEDS ?= 1 2

# The core clock is 75 MHz. Each unit is held to 100 MHz alone, because the
# full device takes about a third back.
MERGE_TIMING_MHZ   ?= 100

.PHONY: merge-timing

$(MERGE_TIMING_BUILD)/%.json: $(MERGE_TIMING_RTL)
	@mkdir -p $(MERGE_TIMING_BUILD)
	yosys -q -l $(MERGE_TIMING_BUILD)/$*.yosys.log \
	    -p "read_slang $(abspath $(MERGE_TIMING_RTL)) --top $*; synth_ecp5 -nowidelut -top $* -json $@; \
	        tee -q -o $(MERGE_TIMING_BUILD)/$*.stat stat"

.PRECIOUS: $(MERGE_TIMING_BUILD)/%.json

# Seeds run side by side. A unit passes only when every seed finishes routing,
# reports core_clk at the target and the packed cell counts are found. The
# placement estimate is printed first in the log, so an unfinished run is
# caught by the missing end line.
$(MERGE_TIMING_BUILD)/%.timing: $(MERGE_TIMING_BUILD)/%.json
	@rm -f $@ $@.new
	@for seed in $(MERGE_TIMING_SEEDS); do \
	    timeout 3600 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json $< \
	        --freq $(MERGE_TIMING_MHZ) --seed $$seed --log $(MERGE_TIMING_BUILD)/$*.pnr_$$seed.log \
	        > /dev/null 2>&1 & \
	done; wait
	@status=0; \
	for seed in $(MERGE_TIMING_SEEDS); do \
	    log=$(MERGE_TIMING_BUILD)/$*.pnr_$$seed.log; \
	    line=$$(grep "Max frequency for clock 'core_clk'" $$log 2>/dev/null | tail -n 1); \
	    grep -q "Program finished normally" $$log 2>/dev/null || line="routing did not finish"; \
	    echo "$* seed $$seed: $${line:-no core_clk result}" >> $@.new; \
	    echo "$$line" | grep -q "(PASS at" || status=1; \
	done; \
	log=$(MERGE_TIMING_BUILD)/$*.pnr_$(firstword $(MERGE_TIMING_SEEDS)).log; \
	cells=$$(grep -E "(TRELLIS_COMB|TRELLIS_FF|DP16KD):" $$log | head -n 3); \
	if [ -z "$$cells" ]; then echo "$*: no cell counts in $$log" >> $@.new; status=1; fi; \
	echo "$$cells" >> $@.new; \
	cat $@.new; \
	if [ $$status -eq 0 ]; then mv $@.new $@; else echo "$*: FAIL"; exit 1; fi

merge-timing: $(foreach unit,$(MERGE_TIMING_UNITS),$(MERGE_TIMING_BUILD)/$(unit).timing)
