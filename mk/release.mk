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
# out-of-context timing of every unit. The longest come first, because make
# starts them in this order.
RELEASE_FIRST  := rate-runs sim-four-state pnr pnr-seeds sim-netlist sim-coverage sim-review \
                  lane-timing merge-timing timing-encoder spill-timing mac-timing regs-timing \
                  sim-coverage-plant
# Checks that read the committed seed's routed design
RELEASE_ROUTED := pnr-repeat check-routed-crossings check-io-registers flash-image bitstream
RELEASE_CHECKS := $(RELEASE_FIRST) $(RELEASE_ROUTED)
# The check that makes the committed seed's routed design
RELEASE_ROUTE  := pnr

# Every check is one process except the coverage and review cases, the rate
# runs and pnr-seeds, which runs its three seeds side by side. Twelve jobs
# keep the rate runs, the four-state run and the five routings on a core each.
RELEASE_JOBS ?= 12

# Inputs that several checks share are made once, before the checks that
# read them start, so that no two makes write them at once: the synthesized
# and flattened netlists, the netlist for simulation and the flow stamps.
# The other checks start at once.
RELEASE_SHARED  = $(FLOW)/$(FLOW_TOP).flat.json $(FLOW)/$(FLOW_TOP).place.hash $(NETLIST_VERILOG) \
                  $(SIM_BUILD)/sources.txt

.PHONY: release

define release_check
	@mkdir -p $(RELEASE)
	@start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $(1) > $(RELEASE)/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
	    printf '%-24s %-5s %6d s\n' $(1) $$result $$(( $$(date +%s) - start )) > $@
endef

RELEASE_NETLIST := pnr pnr-seeds sim-netlist sim-four-state

$(RELEASE)/shared-inputs.result: FORCE
	@mkdir -p $(RELEASE)
	@start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $(RELEASE_SHARED) > $(RELEASE)/shared-inputs.log 2>&1; then result=pass; else result=FAIL; fi; \
	    printf '%-24s %-5s %6d s\n' shared-inputs $$result $$(( $$(date +%s) - start )) > $@

$(addprefix $(RELEASE)/,$(addsuffix .result,$(filter-out $(RELEASE_NETLIST),$(RELEASE_FIRST)))): $(RELEASE)/%.result: FORCE
	$(call release_check,$*)

$(addprefix $(RELEASE)/,$(addsuffix .result,$(RELEASE_NETLIST))): $(RELEASE)/%.result: $(RELEASE)/shared-inputs.result FORCE
	$(call release_check,$*)

# The review cases are also coverage cases, each run on both builds. The
# review starts when the coverage run has ended, so that the cases of only
# one of them at a time take the slots that the long runs leave free. The
# planted coverage run waits for the coverage build.
$(RELEASE)/sim-review.result $(RELEASE)/sim-coverage-plant.result: $(RELEASE)/sim-coverage.result

$(addprefix $(RELEASE)/,$(addsuffix .result,$(RELEASE_ROUTED))): $(RELEASE)/%.result: $(RELEASE)/$(RELEASE_ROUTE).result FORCE
	$(call release_check,$*)

release:
	@mkdir -p $(RELEASE)
	@rm -f $(RELEASE)/*.result $(RELEASE)/summary.txt
	$(MAKE) -j$(RELEASE_JOBS) $(addprefix $(RELEASE)/,$(addsuffix .result,$(RELEASE_CHECKS)))
	@{ echo "commit $$(git rev-parse HEAD)"; \
	   if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then echo "checkout CHANGED"; \
	   else echo "checkout clean"; fi; \
	   cat $(RELEASE)/shared-inputs.result $(addprefix $(RELEASE)/,$(addsuffix .result,$(RELEASE_CHECKS))); } \
	    > $(RELEASE)/summary.txt
	@cat $(RELEASE)/summary.txt
	@! grep -q -e " FAIL " -e "checkout CHANGED" $(RELEASE)/summary.txt
