# Suita-FPV build

SHELL := /bin/bash
BUILD ?= build
LEVELS := fpv_chain fpv_top
THREADS ?= 4

export BUILD THREADS

.PHONY: all kit synth floorplan place handoff bench check audit early ci signoff clean scan xprop targets flat

all: place

include tools/tools.mk
include tools/eqcheck.mk
include flow/flow.mk

# Restricted cell views
kit: $(BUILD)/kit/approved.txt

$(BUILD)/kit/approved.txt: scripts/setup_kit.py kit/approved_cells.txt
	python3 scripts/setup_kit.py --out $(BUILD)/kit --check kit/approved_cells.txt

# Testbench on the RTL
bench:
	bash tb/run_bench.sh

# Project checks
audit:
	python3 scripts/audit_cells.py --approved kit/approved_cells.txt \
	  $(BUILD)/fpv_chain/synth/fpv_chain.v $(BUILD)/fpv_top/synth/fpv_top.v \
	  $(BUILD)/fpv_chain/place.def $(BUILD)/fpv_top/place.def

check: audit
	python3 scripts/check_floorplan.py --level fpv_chain --build $(BUILD)
	python3 scripts/check_floorplan.py --level fpv_top --build $(BUILD)

# Scan shift through every chain at 25 MHz
scan:
	bash scripts/scan_shift.sh fpv_chain
	bash scripts/scan_shift.sh fpv_top

# Four-state reset simulation of the top
xprop:
	bash scripts/xprop_reset.sh

# Targets that sign-off does not measure
targets:
	python3 scripts/check_targets.py hold --level fpv_chain
	python3 scripts/check_targets.py hold --level fpv_top
	python3 scripts/check_targets.py channels
	python3 scripts/check_targets.py topmetal2
	python3 scripts/check_targets.py chains --level fpv_chain --def $(BUILD)/fpv_chain/final.def
	python3 scripts/check_targets.py chains --level fpv_top --def $(BUILD)/fpv_top/final.def
	python3 scripts/check_targets.py ir
	python3 scripts/check_targets.py skew

# Timing across the hierarchy, one corner a session
flat:
	bash scripts/flat_timing.sh

# Sign-off of the constraints before routing
early:
	signoff run signoff/fpv_chain.toml --early $(BUILD)/fpv_chain/place.def
	signoff run signoff/fpv_top.toml --early $(BUILD)/fpv_top/place.def

# Continuous integration
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
