# ============================================================================
# flow.mk
# Synthesis, packing and place and route
# ============================================================================

FLOW        := $(BUILD)/flow
FLOW_TOP    ?= trc_top
FLOW_LPF    := constraints/trc_top.lpf
FLOW_SEED   := $(shell cat flow/seed)
# No seed routed so far meets every clock on the netlist of af15abf. Seed 15
# misses only rx_clk, at 123.7 MHz, and seeds 10, 3 and 12 have the next
# fewest misses (Eighteenth Full-Device Runs Record).
FLOW_SEEDS  := 10 3 12

# Placement regions, off until a floorplanned placement finishes in
# reasonable time (doc/floorplan.rst). Set to flow/floorplan.py to use them.
FLOW_FLOORPLAN ?=

# Packages first, because their users import them
FLOW_SOURCES := $(sort $(wildcard rtl/*/*_pkg.sv)) \
                $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*/*.sv))) \
                $(if $(filter trc_frame,$(FLOW_TOP)),flow/probe/trc_frame.sv)

# Clocks that only reach PLLs, edge clocks or I/O registers
FLOW_IO_CLOCKS := clk_25m,link_a_clk_p,link_b_clk_p,lane_a_eclk,lane_b_eclk,tx_clk_90,sdram_clk_shifted

.PHONY: synth pack check-resets pnr pnr-seeds pnr-repeat bitstream FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the hash of its inputs changes, so targets
# rebuild on content and never on file dates. Each make writes its own
# temporary file, because the checks of make release remake the same stamps
# side by side.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { echo $(2); cat $(2); } | sha256sum > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(FLOW)/$(FLOW_TOP).synth.hash: FORCE
	$(call content_stamp,,$(FLOW_SOURCES) flow/synth.tcl)

# The routing of each seed has its own folder, so the committed seed is not
# an input of any of them.
FLOW_PLACE_INPUTS := $(FLOW_LPF) flow/pnr.sh flow/route_clocks.py flow/summary.py \
                     $(FLOW_FLOORPLAN)

$(FLOW)/$(FLOW_TOP).place.hash: FORCE
	$(call content_stamp,,$(FLOW_PLACE_INPUTS))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(FLOW)/$(FLOW_TOP).json: $(FLOW)/$(FLOW_TOP).synth.hash
	@printf '%s\n' $(FLOW_SOURCES) > $(FLOW)/$(FLOW_TOP).files
	FLOW_BUILD=$(FLOW) FLOW_TOP=$(FLOW_TOP) FLOW_FILE_LIST=$(FLOW)/$(FLOW_TOP).files \
	    yosys -q -l $(FLOW)/$(FLOW_TOP).yosys.log -c flow/synth.tcl
	@grep -E "Number of cells|LUT4|TRELLIS_FF|DP16KD" $(FLOW)/$(FLOW_TOP).stat.txt | tail -n 4

synth: $(FLOW)/$(FLOW_TOP).json

# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------
# ----------------------------------------------------------------------------
# Placed netlist
# ----------------------------------------------------------------------------
# nextpnr gets the netlist flattened after synthesis, so that every cell
# keeps the name of its instance and no cell is shared between units, while
# the logic that a kept module drives only into an unused output is dropped
# (1,055 flip-flops and 322 logic cells at e8ce749). The placements of the
# netlist with kept hierarchy stayed in their final strict legalization
# where the flattened one legalized (runs/full_device_eighth.rst).
$(FLOW)/$(FLOW_TOP).flat.json: $(FLOW)/$(FLOW_TOP).json
	yosys -q -p "read_json $<; hierarchy -top $(FLOW_TOP); setattr -mod -unset keep_hierarchy *; flatten; \
	    opt_clean; write_json $@.new"
	@mv $@.new $@

$(FLOW)/$(FLOW_TOP).pack.log: $(FLOW)/$(FLOW_TOP).flat.json $(FLOW)/$(FLOW_TOP).place.hash
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --lpf $(FLOW_LPF) \
	    --pack-only --log $@.new > /dev/null
	@grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|TRELLIS_IO:" $@.new
	@mv $@.new $@

# Packing alone does not stop on a design larger than the device, so every
# utilization line is checked, and a log without them fails.
pack: $(FLOW)/$(FLOW_TOP).pack.log
	@awk '/^Info:[ \t]+[A-Z_0-9]+:[ \t]+[0-9]+\/[ \t]+[0-9]+[ \t]/ { lines++; split($$3, used, "/"); \
	    if (used[1] + 0 > $$4 + 0) { print "pack: " $$2 " " $$3 " " $$4 " over capacity"; over = 1 } } \
	    END { if (lines == 0) { print "pack: no utilization lines in $<"; exit 1 } exit over }' $<

# ----------------------------------------------------------------------------
# Reset nets
# ----------------------------------------------------------------------------
# The limit lies above the largest single unit and far below a whole domain
# (TRC Mismatch Logger Clock and Reset Plan, section 5.1).
check-resets: $(FLOW)/$(FLOW_TOP).json
	$(PYTHON) scripts/reset_fanout.py $< --max-loads 4096

test: check-resets

# A flip-flop behind a final stage is cleared by the stage's parent and only
# held by the stage, so a stage used as a synchronous reset would release
# logic that was never cleared (design review P17). The check reads the
# flattened netlist, whose scope cells give every stage its full path.
.PHONY: check-stage-resets

check-stage-resets: $(FLOW)/$(FLOW_TOP).flat.json scripts/stage_resets.py
	$(PYTHON) scripts/stage_resets.py --netlist $< --top $(FLOW_TOP)

test: check-stage-resets

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
$(FLOW)/$(FLOW_TOP)-seed%/summary.txt: $(FLOW)/$(FLOW_TOP).flat.json $(FLOW)/$(FLOW_TOP).place.hash
	FLOW_IO_CLOCKS=$(FLOW_IO_CLOCKS) flow/pnr.sh $< $(FLOW_LPF) $* $(@D) $(FLOW_FLOORPLAN)
	$(PYTHON) flow/placement_picture.py --design $(@D)/placed.json --output $(@D)/placed.png
	$(PYTHON) flow/summary.py --report $(@D)/report.json --log $(@D)/nextpnr.log \
	    --lpf $(FLOW_LPF) --io-only $(FLOW_IO_CLOCKS) --output $@.new > /dev/null || test $$? -eq 1
	@mv $@.new $@

# A routed design that misses a clock keeps its summary for the routed
# checks, and the target fails on it.
pnr: $(FLOW)/$(FLOW_TOP)-seed$(FLOW_SEED)/summary.txt
	@cat $<
	@grep -q "^Result: pass" $<

FLOW_SEED_SUMMARIES := $(foreach seed,$(FLOW_SEEDS),$(FLOW)/$(FLOW_TOP)-seed$(seed)/summary.txt)

pnr-seeds:
	$(MAKE) -j3 $(FLOW_SEED_SUMMARIES)
	@for summary in $(FLOW_SEED_SUMMARIES); do echo "== $$summary"; cat $$summary; done
	@! grep -L "^Result: pass" $(FLOW_SEED_SUMMARIES) | grep -q .

# ----------------------------------------------------------------------------
# Repeated routing
# ----------------------------------------------------------------------------
# The committed seed is placed and routed again in a folder of its own, after
# the first run, and both timing reports must match value for value, so that
# a figure of the sign-off routing repeats (design review P5).
FLOW_REPEAT := $(FLOW)/$(FLOW_TOP)-seed$(FLOW_SEED)-repeat

$(FLOW_REPEAT)/report.json: $(FLOW)/$(FLOW_TOP)-seed$(FLOW_SEED)/summary.txt
	FLOW_IO_CLOCKS=$(FLOW_IO_CLOCKS) flow/pnr.sh $(FLOW)/$(FLOW_TOP).flat.json $(FLOW_LPF) $(FLOW_SEED) $(@D) $(FLOW_FLOORPLAN)

pnr-repeat: $(FLOW_REPEAT)/report.json
	$(PYTHON) scripts/compare_routings.py $(FLOW)/$(FLOW_TOP)-seed$(FLOW_SEED)/report.json $<

bitstream: $(FLOW)/$(FLOW_TOP)-seed$(FLOW_SEED)/summary.txt
	ecppack --compress $(FLOW)/$(FLOW_TOP)-seed$(FLOW_SEED)/design.config $(FLOW)/$(FLOW_TOP).bit

FORCE:

# ----------------------------------------------------------------------------
# I/O registers
# ----------------------------------------------------------------------------
# Every pin whose budget in doc/io_timing.rst rests on an I/O register must
# have it at its own pin, on the clock that the budget assumes.
.PHONY: check-io-registers

check-io-registers: $(FLOW)/$(FLOW_TOP)-seed$(FLOW_SEED)/summary.txt
	$(PYTHON) scripts/check_io_registers.py --design $(FLOW)/$(FLOW_TOP)-seed$(FLOW_SEED)/placed.json \
	    --output $(FLOW)/$(FLOW_TOP)-seed$(FLOW_SEED)/io_registers.txt
