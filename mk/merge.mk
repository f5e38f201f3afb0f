# ============================================================================
# merge.mk
# Merge tree unit test and lint
# ============================================================================

MERGE_BUILD   := $(BUILD)/merge
MERGE_RTL     := rtl/common/trc_reset_stage.sv $(sort $(wildcard rtl/merge/*.sv))
MERGE_TB      := sim/units/merge/tb_merge.sv
MERGE_CASES   ?= random random_wrap backpressure ties halt drop_lost drop_clock silent rejoin_busy \
                 enable cluster core_reset rejoin_many rejoin_again rejoin_enable rejoin_wait core_reset_busy \
                 enable_pulse rejoin_long rejoin_long_b rejoin_long_c rejoin_cluster
MERGE_WRONG   ?= random:expect random_wrap:data backpressure:data ties:expect halt:liveness \
                 drop_lost:count drop_clock:count silent:late rejoin_busy:late enable:count \
                 cluster:liveness core_reset:data rejoin_many:lanecount rejoin_again:flate \
                 rejoin_again:deferral rejoin_enable:lanecount rejoin_wait:lanecount core_reset_busy:consumed \
                 enable_pulse:lanecount rejoin_long:flate rejoin_cluster:late backpressure:ring
MERGE_JOBS    ?= 8

.PHONY: merge-test merge-node-checks merge-lint merge-rtl merge-cases merge-equivalence

test: merge-test merge-node-checks
lint: merge-lint

merge-rtl:
	@[ -n "$(MERGE_RTL)" ] || { echo "FAIL merge: no RTL in rtl/merge"; exit 1; }

# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

merge-cases:
	$(PYTHON) sim/units/merge/make_merge_cases.py --out $(MERGE_BUILD)/cases

# ----------------------------------------------------------------------------
# Unit test
# ----------------------------------------------------------------------------

# Lint warnings are not fatal here, but a missing port is, because the
# design's port would then float and the cases would fail without saying why.
# The generated C++ is about 39 MB. It is compiled at -O0, which takes about
# a minute against over twenty at the default level, and the cases then run
# in about a minute on eight jobs.
$(MERGE_BUILD)/obj/tb_merge: $(MERGE_RTL) $(MERGE_TB) | merge-rtl
	mkdir -p $(MERGE_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -O2 -j $(MERGE_JOBS) -Wno-fatal -Wno-lint -Wno-style \
		-Wwarn-PINMISSING -Werror-PINMISSING -CFLAGS -O0 --top-module tb_merge -Mdir $(MERGE_BUILD)/obj -o tb_merge $(MERGE_RTL) $(MERGE_TB)

# Every case must print its PASS line, and every case given a wrong
# expectation must fail, or the checks are blind.
merge-test: merge-rtl merge-cases $(MERGE_BUILD)/obj/tb_merge
	printf '%s\n' $(MERGE_CASES) $(MERGE_WRONG) | \
		xargs -P $(MERGE_JOBS) -n 1 sim/units/merge/run_merge.sh $(MERGE_BUILD)

# ----------------------------------------------------------------------------
# Node checks
# ----------------------------------------------------------------------------

# Directed checks of one node, with its release order and join token raise.
# The run with two tokens at once must stop on the node's own assertion.
MERGE_NODE_TB := sim/units/merge/rtl_checks/tb_node_checks.sv

$(MERGE_BUILD)/node_checks/Vtb_node_checks: rtl/common/trc_reset_stage.sv rtl/merge/trc_merge_link.sv \
                                             rtl/merge/trc_merge_node.sv $(MERGE_NODE_TB)
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wwarn-PINMISSING -Werror-PINMISSING --top-module tb_node_checks \
		-Mdir $(@D)/obj -o ../Vtb_node_checks $^ > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

merge-node-checks: $(MERGE_BUILD)/node_checks/Vtb_node_checks
	$< > $(MERGE_BUILD)/node_checks/run.log 2>&1; grep -q "^PASS tb_node_checks" $(MERGE_BUILD)/node_checks/run.log || \
		{ cat $(MERGE_BUILD)/node_checks/run.log; echo "FAIL merge node checks"; exit 1; }
	! $< +collide=1 > $(MERGE_BUILD)/node_checks/collide.log 2>&1
	grep -q "two join tokens in one cycle" $(MERGE_BUILD)/node_checks/collide.log || \
		{ echo "FAIL merge node checks: two tokens at once were not stopped"; exit 1; }
	@echo "PASS merge node checks, two tokens at once stopped as they must be"

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

merge-lint: merge-rtl
	verilator --lint-only -Wall --top-module trc_merge $(MERGE_RTL)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The leaf and node are compared at their ports with the RTL of the commit
# below, then a copy with one changed compare in each must fail, or the
# check is blind.
MERGE_EQUIV_BUILD := $(MERGE_BUILD)/equivalence
MERGE_REFERENCE   ?= 8330cb4bcc091412f263d093a2123b67ec149bc1
MERGE_EQUIV_DEPTH ?= 48
MERGE_PLANTED     := $(MERGE_EQUIV_BUILD)/planted

merge-equivalence: merge-rtl
	scripts/check_merge_equivalence.sh $(MERGE_EQUIV_BUILD)/check $(MERGE_REFERENCE) \
		$(MERGE_EQUIV_DEPTH) rtl/merge
	rm -rf $(MERGE_PLANTED)
	mkdir -p $(MERGE_PLANTED)
	cp rtl/merge/*.sv $(MERGE_PLANTED)/
	sed -i 's/!(child_bound\[0\] < head_key\[1\])/!(child_bound[1] < head_key[1])/' \
		$(MERGE_PLANTED)/trc_merge_node.sv
	sed -i 's/distance\[14:8\]/distance[14:9]/' $(MERGE_PLANTED)/trc_leaf.sv
	! cmp -s rtl/merge/trc_merge_node.sv $(MERGE_PLANTED)/trc_merge_node.sv
	! cmp -s rtl/merge/trc_leaf.sv $(MERGE_PLANTED)/trc_leaf.sv
	scripts/check_merge_equivalence.sh $(MERGE_EQUIV_BUILD)/check_planted $(MERGE_REFERENCE) \
		$(MERGE_EQUIV_DEPTH) $(MERGE_PLANTED) > $(MERGE_EQUIV_BUILD)/planted.log; \
		status=$$?; cat $(MERGE_EQUIV_BUILD)/planted.log; \
		[ $$status -ne 0 ] && [ $$(grep -c '^FAIL' $(MERGE_EQUIV_BUILD)/planted.log) -eq 3 ] || \
		{ echo "FAIL merge equivalence: a planted change was not caught"; exit 1; }
	@echo "PASS merge equivalence: both planted changes caught"
