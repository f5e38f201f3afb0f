# ============================================================================
# release.mk
# Every release check, run from a clean checkout
# ============================================================================
#
# make release runs each check below in a make of its own and records its
# result, so that a check that fails does not stop the others. The checks
# that read the routed design wait for the committed seed's run. The summary
# in build/release/summary.txt lists every check with its result and wall
# time, and the commit that it ran on. The target fails when any check fails
# or the checkout has changes, because a release is cut only from a commit.
#
# The rate runs take hours: the one-second burst alone needs 2 to 5 hours
# of simulation, with the machine's load (README, known issues).

RELEASE := $(BUILD)/release

# Checks of the netlist and the RTL, independent of place and route, with the
# out-of-context timing of every unit
RELEASE_FIRST  := pnr pnr-seeds rate-runs sim-coverage sim-netlist sim-four-state \
                  lane-timing merge-timing timing-encoder spill-timing mac-timing regs-timing
# Checks that read the committed seed's routed design
RELEASE_ROUTED := pnr-repeat check-routed-crossings check-io-registers flash-image bitstream
RELEASE_CHECKS := $(RELEASE_FIRST) $(RELEASE_ROUTED)
# The check that makes the committed seed's routed design
RELEASE_ROUTE  := pnr

RELEASE_JOBS ?= 4

.PHONY: release

define release_check
	@mkdir -p $(RELEASE)
	@start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $(1) > $(RELEASE)/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
	    printf '%-24s %-5s %6d s\n' $(1) $$result $$(( $$(date +%s) - start )) > $@
endef

$(addprefix $(RELEASE)/,$(addsuffix .result,$(RELEASE_FIRST))): $(RELEASE)/%.result: FORCE
	$(call release_check,$*)

$(addprefix $(RELEASE)/,$(addsuffix .result,$(RELEASE_ROUTED))): $(RELEASE)/%.result: $(RELEASE)/$(RELEASE_ROUTE).result FORCE
	$(call release_check,$*)

release:
	@mkdir -p $(RELEASE)
	@rm -f $(RELEASE)/*.result $(RELEASE)/summary.txt
	$(MAKE) -j$(RELEASE_JOBS) $(addprefix $(RELEASE)/,$(addsuffix .result,$(RELEASE_CHECKS)))
	@{ echo "commit $$(git rev-parse HEAD)"; \
	   if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then echo "checkout CHANGED"; \
	   else echo "checkout clean"; fi; \
	   cat $(addprefix $(RELEASE)/,$(addsuffix .result,$(RELEASE_CHECKS))); } > $(RELEASE)/summary.txt
	@cat $(RELEASE)/summary.txt
	@! grep -q -e " FAIL " -e "checkout CHANGED" $(RELEASE)/summary.txt
