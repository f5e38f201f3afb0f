# ============================================================================
# Makefile
# Build, test and sign-off entry points
# ============================================================================

BUILD  ?= build
PYTHON ?= python3

.PHONY: all test model lint sim synth pnr release clean

all: test

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
