# Suita-FPV build

SHELL := /bin/bash
BUILD ?= build
LEVELS := fpv_chain fpv_top
THREADS ?= 4

export BUILD THREADS

.PHONY: all kit synth floorplan place handoff bench check audit early ci signoff clean scan xprop targets flat \
  check-layout check-layout-fpv_chain check-layout-fpv_top check-faults

all: place

include tools/tools.mk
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
	  $(BUILD)/fpv_chain/place.def $(BUILD)/fpv_top/place.def \
	  $(BUILD)/fpv_chain/final.def $(BUILD)/fpv_top/final.def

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

# Targets that sign-off does not measure. Every check runs, and the target fails if one failed.
# The drop comes from each level's sign-off run, the skew from the flat timing figures.
IR_RUNS ?= $(BUILD)/signoff/fpv_chain $(BUILD)/signoff/fpv_top
FLAT_OUT ?= $(BUILD)/flat_timing

targets:
	@status=0; \
	python3 scripts/check_targets.py --build $(BUILD) hold --level fpv_chain || status=1; \
	python3 scripts/check_targets.py --build $(BUILD) hold --level fpv_top || status=1; \
	python3 scripts/check_targets.py --build $(BUILD) channels || status=1; \
	python3 scripts/check_targets.py --build $(BUILD) topmetal2 || status=1; \
	python3 scripts/check_targets.py --build $(BUILD) chains --level fpv_chain || status=1; \
	python3 scripts/check_targets.py --build $(BUILD) chains --level fpv_top || status=1; \
	python3 scripts/check_targets.py --build $(BUILD) ir $(IR_RUNS) || status=1; \
	python3 scripts/check_targets.py --build $(BUILD) skew --folder $(FLAT_OUT) || status=1; \
	exit $$status

# Timing across the hierarchy, one session for each mode and corner
flat:
	STA=$(PNR) THREADS=$(TOOL_THREADS) FLAT_OUT=$(FLAT_OUT) bash scripts/flat_timing.sh

# Routed layout of each level against the faults that CI stops on
check-layout: check-layout-fpv_chain check-layout-fpv_top

check-layout-fpv_chain check-layout-fpv_top: check-layout-%:
	python3 scripts/check_layout.py --level $* --build $(BUILD)

# Bad inputs of the layout check. Each case is the clean case with the files of its own folder
# laid over it, and must end with the verdict that its expect file gives.
LAYOUT_CASES := $(patsubst %/expect,%,$(wildcard tests/cases/layout/*/expect))

check-faults:
	@missed=0; \
	for case in $(LAYOUT_CASES); do \
	  name=$$(basename $$case); \
	  work=$(BUILD)/layout_cases/$$name; \
	  rm -rf $$work; \
	  mkdir -p $$work; \
	  cp tests/cases/layout/clean/* $$work/; \
	  cp $$case/* $$work/; \
	  verdict=$$(python3 scripts/check_layout.py --level fpv_chain --dir $$work --pending $$work/pending | tail -n 1); \
	  if [ "$$verdict" = "$$(cat $$case/expect)" ]; then \
	    echo "check-faults: $$name gives $$verdict"; \
	  else \
	    echo "check-faults: $$name gives '$$verdict', not '$$(cat $$case/expect)'"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "check-faults: $$missed of $(words $(LAYOUT_CASES)) cases gave another verdict"; \
	[ $$missed -eq 0 ]

# Sign-off of the constraints before routing
early:
	signoff run signoff/fpv_chain.toml --early $(BUILD)/fpv_chain/place.def
	signoff run signoff/fpv_top.toml --early $(BUILD)/fpv_top/place.def

# Hand-off views of both levels, collected from the flow's outputs
HANDOFF := $(BUILD)/handoff
CORNER_NAMES := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

handoff: gds abstract top_abstract resolved_sdc
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	set -e; \
	for level in $(LEVELS); do \
	  cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level.gds; \
	  cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level.v; \
	  cp $(BUILD)/$$level/views/$$level.lef $(HANDOFF)/$$level.lef; \
	  for pair in $(CORNER_NAMES); do \
	    cp $(BUILD)/$$level/final.$${pair%%:*}.spef $(HANDOFF)/$${level}_$${pair#*:}.spef; \
	    cp $(BUILD)/$$level/views/$${level}_$${pair#*:}.lib $(HANDOFF)/$${level}_$${pair#*:}.lib; \
	  done; \
	  for mode in $(SDC_MODES); do \
	    cp constraints/$$level.$$mode.sdc $(HANDOFF)/$$level.$$mode.sdc; \
	    for corner in $(MODEL_CORNERS); do \
	      cp $(BUILD)/$$level/views/$${level}_$${mode}_$$corner.sdc $(HANDOFF)/$${level}_$${mode}_$$corner.sdc; \
	    done; \
	  done; \
	done
	cd $(HANDOFF) && sha256sum * > SHA256SUMS
	@echo "handoff: $$(ls $(HANDOFF) | wc -l) files in $(HANDOFF)"

# Continuous integration
ci:
	bash scripts/ci.sh

# Whole sign-off outside CI: every level from a clean build to GDS, the sign-off command at each
# level, then the project's own checks. Every step runs, and the target fails if any step failed.
# The top is made in a make call of its own after the partition's views, which its synthesis
# reads only when they exist at the start of the call.
SIGNOFF_CHECKS := check check-layout scan xprop targets flat equivalence

signoff:
	rm -rf $(BUILD)/kit $(BUILD)/fpv_chain $(BUILD)/fpv_top $(BUILD)/signoff
	$(MAKE) kit
	$(MAKE) synth-fpv_chain
	$(MAKE) abstract $(CHAIN_BUILD)/final.gds
	$(MAKE) gds
	@failed=""; \
	for level in $(LEVELS); do \
	  echo "signoff: signoff/$$level.toml"; \
	  signoff run signoff/$$level.toml --out $(BUILD)/signoff/$$level -j $(THREADS) || failed="$$failed $$level"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: make $$check"; \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "signoff: failed:$$failed"; \
	  exit 1; \
	fi; \
	echo "signoff: both levels and every check passed"

clean:
	rm -rf $(BUILD)/*
