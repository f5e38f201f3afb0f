# ============================================================================
# rate.mk
# Full-length rate runs, outside CI
# ============================================================================

RATE_BUILD   := $(BUILD)/rate
RATE_THREADS ?= 1
RATE_JOBS    ?= 2
RATE_WALL_S  ?= 43200
RATE_RUNS    := steady burst xoff

# Traffic length of each run in ms, the run's own when empty
RATE_STEADY_MS ?=
RATE_BURST_MS  ?=
RATE_XOFF_MS   ?=

# The lanes take coded words from the stimulus pipe in place of their front
# end (TRC_RATE_WORDS), so the serializer, DELAYF and IDDRX2F models are not
# exercised by this build.
RATE_SOURCES  = sim/tb/trc_timescale.sv $(SIM_RTL) $(sort $(wildcard sim/primitives/*.sv)) \
                sim/models/trc_rgmii_host.sv sim/models/trc_spi_flash.sv sim/models/sdram/trc_sdram_model.sv \
                sim/rate/trc_rate_words.sv sim/rate/trc_rate_tb.sv
RATE_DPI     := sim/rate/trc_rate_source.cpp

.PHONY: rate-build rate-runs $(addprefix rate-,$(RATE_RUNS))

RATE_VERILATOR = verilator --binary --timing -O3 --timescale 1ns/1ps --top-module trc_rate_tb -Wno-fatal \
                 +define+TRC_RATE_WORDS --threads $(RATE_THREADS) --build-jobs $(RATE_JOBS) \
                 -Mdir $(RATE_BUILD)/obj -o Vtrc_rate_tb $(RATE_SOURCES) $(abspath $(RATE_DPI))

# One thread is the default because a build with four ran 2.5 times slower
# on a loaded machine. The runs are independent, so make -j3 runs them side
# by side on one core each.
#
# The model is built twice with profile feedback. Most of its time goes to
# testing one trigger bit after another, and code laid out by a profile runs
# about twice as fast on these branches. The profile comes from a 1 ms burst
# of the instrumented model, which must pass. Both builds share one object
# folder, because gcc finds each profile by the path of its object.
$(RATE_BUILD)/obj/Vtrc_rate_tb: $(RATE_SOURCES) $(RATE_DPI)
	@rm -rf $(RATE_BUILD)/obj $(RATE_BUILD)/profile
	@mkdir -p $(RATE_BUILD)
	$(RATE_VERILATOR) -CFLAGS "-O3 -fprofile-generate -fprofile-update=single" -LDFLAGS -fprofile-generate \
	    > $(RATE_BUILD)/verilator.log 2>&1 || { tail -n 40 $(RATE_BUILD)/verilator.log; exit 1; }
	$(PYTHON) sim/rate/run_rate.py --run burst --duration-ms 1 --binary $@ --out $(RATE_BUILD)/profile \
	    > $(RATE_BUILD)/profile.txt 2>&1 || { tail -n 20 $(RATE_BUILD)/profile.txt; exit 1; }
	rm -f $(RATE_BUILD)/obj/*.o $(RATE_BUILD)/obj/*.a $@
	$(RATE_VERILATOR) -CFLAGS "-O3 -fprofile-use -fprofile-correction -Wno-missing-profile" \
	    >> $(RATE_BUILD)/verilator.log 2>&1 || { tail -n 40 $(RATE_BUILD)/verilator.log; exit 1; }

rate-build: $(RATE_BUILD)/obj/Vtrc_rate_tb

# Each run writes its report, and a run that fails or cannot run leaves FAIL
# in its result file.
RATE_RESULTS := $(addprefix $(RATE_BUILD)/,$(addsuffix .result,$(RATE_RUNS)))

$(RATE_RESULTS): $(RATE_BUILD)/%.result: $(RATE_BUILD)/obj/Vtrc_rate_tb FORCE
	@rm -f $@
	@$(PYTHON) sim/rate/run_rate.py --run $* --binary $< --out $(RATE_BUILD)/$* --wall-limit $(RATE_WALL_S) \
	    $(if $(RATE_$(shell echo $* | tr a-z A-Z)_MS),--duration-ms $(RATE_$(shell echo $* | tr a-z A-Z)_MS)) \
	    > $(RATE_BUILD)/$*.txt 2>&1 && echo "PASS $*" > $@ || echo "FAIL $*" > $@
	@cat $@

$(addprefix rate-,$(RATE_RUNS)): rate-%: $(RATE_BUILD)/%.result
	@grep -q PASS $<

rate-runs: $(RATE_RESULTS)
	@cat $^ > $(RATE_BUILD)/summary.txt
	@! grep -q FAIL $(RATE_BUILD)/summary.txt || { grep FAIL $(RATE_BUILD)/summary.txt; exit 1; }
