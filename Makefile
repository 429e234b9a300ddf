# Suita-FPV build

SHELL := /bin/bash
BUILD ?= build
LEVELS := fpv_chain fpv_top
THREADS ?= 4

export BUILD THREADS

.PHONY: all kit synth floorplan place handoff bench check audit audit-faults early ci signoff clean scan xprop targets flat \
  antenna antenna-fpv_chain antenna-fpv_top antenna-faults flat-faults check-layout check-layout-fpv_chain check-layout-fpv_top check-faults \
  gds-check gds-check-faults survivor-proofs survivor-proofs-faults

all: place

include tools/tools.mk
include flow/flow.mk
include tests/formal/formal.mk

# Restricted cell views
kit: $(BUILD)/kit/approved.txt

$(BUILD)/kit/approved.txt: scripts/setup_kit.py kit/approved_cells.txt
	python3 scripts/setup_kit.py --out $(BUILD)/kit --check kit/approved_cells.txt

# Testbench on the RTL
bench:
	bash tb/run_bench.sh

# Netlists and layouts that the flow writes at each level, by stage: level, build folder. The
# hand-off copies are audited once make handoff has written its folder, and must then all be there.
LAYOUT_STAGES ?= floorplan grid place cts groute route eco final
audit_files = $(2)/$(1)/synth/$(1).v $(2)/$(1)/synth/$(1).hier.v \
  $(LAYOUT_STAGES:%=$(2)/$(1)/%.def) $(2)/$(1)/final.v
AUDIT_FILES = $(foreach level,$(LEVELS),$(call audit_files,$(level),$(BUILD))) \
  $(if $(wildcard $(HANDOFF)),$(LEVELS:%=$(HANDOFF)/%.v) $(LEVELS:%=$(HANDOFF)/%_pg.v))

# Project checks
audit:
	python3 scripts/audit_cells.py --approved kit/approved_cells.txt $(AUDIT_FILES)

# Bad inputs of the audit. Each file case is read beside the clean netlist and must fail. The
# audit target itself then runs on a scratch build of clean cases, which must pass whole and
# fail with one stage's DEF or one hand-off netlist taken away.
AUDIT_CASES := audit_banned_mux4.v audit_clock_buf1.v audit_tristate.def audit_eco_delay.def
AUDIT_SCRATCH := $(BUILD)/audit_cases

define audit_scratch
	rm -rf $(AUDIT_SCRATCH); \
	for file in $(foreach level,$(LEVELS),$(call audit_files,$(level),$(AUDIT_SCRATCH))); do \
	  mkdir -p $$(dirname $$file); \
	  cp tests/cases/audit_clean.$${file##*.} $$file; \
	done
endef

# Report one case: name, expected outcome (pass or fail), command
define audit_case
	if $(3) > $(AUDIT_SCRATCH).log 2>&1; then outcome=pass; else outcome=fail; fi; \
	echo "audit-faults: $(1): $$outcome, $$(grep -m 1 -E 'FAIL|  |passed' $(AUDIT_SCRATCH).log | sed 's/^audit: *//')"; \
	[ $$outcome = $(2) ] || { echo "audit-faults: $(1) should $(2)"; missed=$$((missed + 1)); }
endef

audit-faults:
	@missed=0; \
	for case in $(AUDIT_CASES); do \
	  $(call audit_case,$$case,fail,python3 scripts/audit_cells.py tests/cases/audit_clean.v tests/cases/$$case); \
	done; \
	$(audit_scratch); \
	$(call audit_case,every stage clean,pass,$(MAKE) -s --no-print-directory audit BUILD=$(AUDIT_SCRATCH)); \
	rm $(AUDIT_SCRATCH)/fpv_top/eco.def; \
	$(call audit_case,no eco.def at the top,fail,$(MAKE) -s --no-print-directory audit BUILD=$(AUDIT_SCRATCH)); \
	$(audit_scratch); \
	mkdir -p $(AUDIT_SCRATCH)/handoff; \
	cp tests/cases/audit_clean.v $(AUDIT_SCRATCH)/handoff/fpv_chain.v; \
	$(call audit_case,no hand-off netlist of the top,fail,$(MAKE) -s --no-print-directory audit BUILD=$(AUDIT_SCRATCH)); \
	echo "audit-faults: $$missed of $$(( $(words $(AUDIT_CASES)) + 3 )) cases gave another outcome"; \
	[ $$missed -eq 0 ]

# The floorplan check reads the placed DEF, or the final one of an ECO'd layout
FLOORPLAN_STAGE ?= place

check: audit
	python3 scripts/check_floorplan.py --level fpv_chain --build $(BUILD) --def $(BUILD)/fpv_chain/$(FLOORPLAN_STAGE).def
	python3 scripts/check_floorplan.py --level fpv_top --build $(BUILD) --def $(BUILD)/fpv_top/$(FLOORPLAN_STAGE).def

# Signal pins of each routed level against its pin table. Only the top's two resets leave the table.
PIN_CHECK = python3 scripts/check_pins.py
MOVED_PINS := rst_core_n rst_rx_n

.PHONY: pins pins-faults

pins:
	@status=0; \
	$(PIN_CHECK) --table flow/fpv_chain/pins.txt $(CHAIN_BUILD)/final.def || status=1; \
	$(PIN_CHECK) --table flow/fpv_top/pins.txt $(MOVED_PINS:%=--moved %) $(TOP_BUILD)/final.def || status=1; \
	exit $$status

# Bad inputs of the pin check: the partition's table with one pin a track off, and the top's
# layout without its two resets named as moved
pins-faults:
	@mkdir -p $(BUILD)/pin_cases
	@awk '!/^#/ && !done { $$3 = sprintf("%.3f", $$3 + 0.48); done = 1 } { print }' flow/fpv_chain/pins.txt \
	  > $(BUILD)/pin_cases/fpv_chain.moved.txt
	@missed=0; \
	if $(PIN_CHECK) --table $(BUILD)/pin_cases/fpv_chain.moved.txt $(CHAIN_BUILD)/final.def; then \
	  missed=$$((missed + 1)); echo "pins-faults: a pin a track off passed"; fi; \
	if $(PIN_CHECK) --table flow/fpv_top/pins.txt $(TOP_BUILD)/final.def; then \
	  missed=$$((missed + 1)); echo "pins-faults: the top's unlisted resets passed"; fi; \
	echo "pins-faults: $$missed of 2 cases passed"; \
	[ $$missed -eq 0 ]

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

# Bad inputs of the flat timing: a missing or partial SPEF, a clock-path slew limit under the
# tree's slew, no such limit at all, a slowed partition tree and a shift clock with no setup room
flat-faults:
	STA=$(PNR) THREADS=$(TOOL_THREADS) FAULTS='flat_*' bash tests/faults/run_dft_faults.sh

# Timing models of both levels against their own layouts, one run for each level, corner and
# mode. A shift run is named LEVEL-CORNER-shift. The runs may go side by side under make -j, each
# on a pinned share of the machine.
MODEL_CHECK_OUT ?= $(BUILD)/model_check
MODEL_CHECK_THREADS ?= 2
MODEL_CHECK_RUNS := $(foreach level,$(LEVELS),$(foreach corner,slow typ fast,\
  model-check-$(level)-$(corner) model-check-$(level)-$(corner)-shift))

.PHONY: model-check model-check-faults $(MODEL_CHECK_RUNS)

# Every run goes on after another fails, and the target fails if any run did not pass.
model-check:
	@$(MAKE) --no-print-directory -k -j 3 $(MODEL_CHECK_RUNS); \
	status=$$?; \
	for run in $(MODEL_CHECK_RUNS:model-check-%=%); do \
	  echo "model-check: $$run $$(grep -h -m 1 '^model: \(PASS\|FAIL\)$$' $(MODEL_CHECK_OUT)/$$run.log 2>/dev/null || echo 'gave no verdict')"; \
	done; \
	exit $$status

model_check_level = $(word 1,$(subst -, ,$(1)))
model_check_corner = $(word 2,$(subst -, ,$(1)))
model_check_mode = $(or $(word 3,$(subst -, ,$(1))),func)

$(MODEL_CHECK_RUNS): model-check-%:
	@mkdir -p $(MODEL_CHECK_OUT)
	@echo "model-check: $(call model_check_level,$*) at $(call model_check_corner,$*) in $(call model_check_mode,$*) mode, log in $(MODEL_CHECK_OUT)/$*.log"
	@LEVEL=$(call model_check_level,$*) CORNER=$(call model_check_corner,$*) MODE=$(call model_check_mode,$*) \
	  LEVEL_BUILD=$(BUILD)/$(call model_check_level,$*) PARTITION_BUILD=$(CHAIN_BUILD) KIT_DIR=$(KIT_DIR) \
	  SDC=constraints/$(call model_check_level,$*).$(call model_check_mode,$*).sdc \
	  THREADS=$(MODEL_CHECK_THREADS) REPORT=$(MODEL_CHECK_OUT)/$*.rpt \
	  $(OPENROAD) -exit -no_init scripts/check_model.tcl > $(MODEL_CHECK_OUT)/$*.log 2>&1; \
	status=$$?; \
	if grep -q '^model: \(PASS\|FAIL\)$$' $(MODEL_CHECK_OUT)/$*.log; then \
	  sed -n '/^model: .* every arc within/,$$p' $(MODEL_CHECK_OUT)/$*.log; \
	else \
	  tail -20 $(MODEL_CHECK_OUT)/$*.log; \
	  echo "model-check: $* did not finish, exit $$status"; \
	  status=1; \
	fi; \
	exit $$status

# Bad inputs of the model check: the copies that the cases in tests/cases/model describe, each of
# which must fail for its own reason
model-check-faults:
	THREADS=$(MODEL_CHECK_THREADS) python3 scripts/model_cases.py --build $(BUILD) --openroad $(OPENROAD) \
	  --out $(MODEL_CHECK_OUT)/cases --jobs 3

# Strict antenna check of each level's GDS, which credits only diodes and drivers joined at or
# below each metal. It runs outside CI, since the top takes about a quarter of an hour.
ANTENNA_OUT ?= $(BUILD)/antenna
ANTENNA_DEFS_fpv_chain = fpv_chain=$(CHAIN_BUILD)/final.def
ANTENNA_DEFS_fpv_top = fpv_top=$(TOP_BUILD)/final.def fpv_chain=$(CHAIN_BUILD)/final.def

antenna: antenna-fpv_chain antenna-fpv_top

antenna-fpv_chain antenna-fpv_top: antenna-%:
	THREADS=$(TOOL_THREADS) PYTHON=$(PYTHON_EXE) bash scripts/antenna_strict.sh $(BUILD)/$*/final.gds $* $(ANTENNA_OUT)/$* \
	  $(ANTENNA_DEFS_$*:%=--def %) $(TOP_STREAM_LEFS:%=--lef %)

# Bad inputs of the antenna check
antenna-faults:
	PYTHON=$(PYTHON_EXE) LEFS="$(CELL_LEFS)" bash tests/faults/run_antenna_faults.sh $(BUILD)/antenna_cases

# Routed layout of each level against the faults that CI stops on
check-layout: check-layout-fpv_chain check-layout-fpv_top

check-layout-fpv_chain check-layout-fpv_top: check-layout-%:
	python3 scripts/check_layout.py --level $* --build $(BUILD)

# Bad inputs of the layout check. Each case is the clean case with the files of its own folder
# laid over it, and must end with the verdict that its expect file gives.
LAYOUT_CASES := $(patsubst %/expect,%,$(wildcard tests/cases/layout/*/expect))

# Bad inputs of the floorplan check. Each case is a placed DEF with its scan chain list, which the
# check must fail, and every line of its expect file must appear in its output.
FLOORPLAN_CASES := $(patsubst %/expect,%,$(wildcard tests/cases/floorplan/*/expect))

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
	for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case); \
	  log=$(BUILD)/layout_cases/$$name.log; \
	  mkdir -p $(BUILD)/layout_cases; \
	  if python3 scripts/check_floorplan.py --level fpv_chain --def $$case/place.def --chains $$case/scan_chains.txt \
	    > $$log 2>&1; then outcome=pass; else outcome=fail; fi; \
	  absent=$$(while read -r line; do grep -qF -- "$$line" $$log || echo "$$line"; done < $$case/expect); \
	  if [ $$outcome = fail ] && [ -z "$$absent" ]; then \
	    echo "check-faults: $$name fails with its $$(wc -l < $$case/expect) expected lines"; \
	  else \
	    echo "check-faults: $$name: $$outcome, missing '$$(echo "$$absent" | head -n 1)' (log in $$log)"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "check-faults: $$missed of $(words $(LAYOUT_CASES) $(FLOORPLAN_CASES)) cases gave another verdict"; \
	[ $(words $(FLOORPLAN_CASES)) -gt 0 ] && [ $$missed -eq 0 ]

# Cells of each level's merged GDS against the DEF and the GDS files that the merge read
GDS_CHECK = $(PYTHON_EXE) scripts/check_gds_cells.py --level $(1) --def $(BUILD)/$(1)/final.def \
  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map $(foreach lef,$(2),--lef $(abspath $(lef))) \
  $(BUILD)/$(1)/final.gds $(3)

gds-check:
	@status=0; \
	$(call GDS_CHECK,fpv_chain,$(CHAIN_STREAM_LEFS),$(CHAIN_STREAM_GDS)) || status=1; \
	$(call GDS_CHECK,fpv_top,$(TOP_STREAM_LEFS),$(TOP_STREAM_GDS)) || status=1; \
	exit $$status

# Bad inputs of the GDS cell check, written under the build folder from the kit's cells
gds-check-faults:
	PYTHON=$(PYTHON_EXE) bash tests/faults/run_gds_faults.sh $(BUILD)/gds_cases $(KIT_GDS)

# Asynchronously reset registers behind the macro pins of each level: netlist, cell Liberty, extra options
.PHONY: macro-resets macro-resets-faults

MACRO_RESETS = python3 scripts/check_macro_resets.py $(1) --liberty $(2) \
  $(TOP_MEMORIES:%=--liberty $(SRAM_LIB)/%_slow_1p08V_125C.lib) $(3)

macro-resets:
	@status=0; \
	$(call MACRO_RESETS,$(CHAIN_BUILD)/final.v,$(SLOW_CELLS)) || status=1; \
	$(call MACRO_RESETS,$(TOP_BUILD)/final.v,$(SLOW_CELLS),--partition $(CHAIN_VIEW_SLOW)) || status=1; \
	exit $$status

# Bad inputs of the reset check. Each case is a netlist with any partition model beside it, read
# with the PDK's cell Liberty so that no build is needed. Its expect file gives the outcome and a
# line that the output must contain.
MACRO_RESETS_CASES := $(patsubst %/expect,%,$(wildcard tests/cases/macro_resets/*/expect))
MACRO_RESETS_CELLS := $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

macro-resets-faults:
	@missed=0; \
	mkdir -p $(BUILD)/macro_resets_cases; \
	for case in $(MACRO_RESETS_CASES); do \
	  name=$$(basename $$case); \
	  log=$(BUILD)/macro_resets_cases/$$name.log; \
	  models=$$(for model in $$case/*.lib; do [ -e $$model ] && echo "--partition $$model"; done); \
	  if $(call MACRO_RESETS,$$case/netlist.v,$(MACRO_RESETS_CELLS),$$models) > $$log 2>&1; \
	  then outcome=pass; else outcome=fail; fi; \
	  expected=$$(head -n 1 $$case/expect); \
	  message=$$(sed -n 2p $$case/expect); \
	  if [ $$outcome = "$$expected" ] && grep -qF -- "$$message" $$log; then \
	    echo "macro-resets-faults: $$name: $$outcome, $$message"; \
	  else \
	    echo "macro-resets-faults: $$name: $$outcome, not $$expected with '$$message' (log in $$log)"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "macro-resets-faults: $$missed of $(words $(MACRO_RESETS_CASES)) cases gave another outcome"; \
	[ $(words $(MACRO_RESETS_CASES)) -gt 0 ] && [ $$missed -eq 0 ]

# Power of both levels by group, from their sign-off runs
.PHONY: power-table power-table-faults

power-table:
	python3 scripts/power_table.py $(BUILD)/signoff/fpv_chain $(BUILD)/signoff/fpv_top

# Bad inputs of the power table, each of which must fail with the message in its expect file
POWER_CASES := $(patsubst %/expect,%,$(wildcard tests/cases/power/*/expect))

power-table-faults:
	@missed=0; \
	for case in $(POWER_CASES); do \
	  name=$$(basename $$case); \
	  if message=$$(python3 scripts/power_table.py $$case 2>&1); then outcome=pass; else outcome=fail; fi; \
	  echo "power-table-faults: $$name: $$outcome, $$(echo "$$message" | tail -n 1)"; \
	  if [ $$outcome = pass ] || ! echo "$$message" | grep -qF "$$(cat $$case/expect)"; then \
	    echo "power-table-faults: $$name should fail with '$$(cat $$case/expect)'"; \
	    missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "power-table-faults: $$missed of $(words $(POWER_CASES)) cases gave another outcome"; \
	[ $(words $(POWER_CASES)) -gt 0 ] && [ $$missed -eq 0 ]

# Sign-off of the constraints before routing
early:
	signoff run signoff/fpv_chain.toml --early $(BUILD)/fpv_chain/place.def
	signoff run signoff/fpv_top.toml --early $(BUILD)/fpv_top/place.def

# Hand-off views of both levels, collected from the flow's outputs. Each file gets a row in a
# table of the views (level, kind, corner, mode, file), which the integration notes can show.
HANDOFF := $(BUILD)/handoff
CORNER_NAMES := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

handoff: gds abstract top_abstract resolved_sdc supply_netlist
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	set -e; \
	view() { cp $$1 $(HANDOFF)/$$2; printf '%s\t%s\t%s\t%s\t%s\n' $$3 "$$4" $$5 $$6 $$2 >> $(HANDOFF)/views.tsv; }; \
	for level in $(LEVELS); do \
	  view $(BUILD)/$$level/final.gds $$level.gds $$level GDS - -; \
	  view $(BUILD)/$$level/views/$$level.lef $$level.lef $$level LEF - -; \
	  view $(BUILD)/$$level/final.v $$level.v $$level "netlist" - -; \
	  view $(BUILD)/$$level/final.pg.v $${level}_pg.v $$level "netlist with supplies" - -; \
	  for pair in $(CORNER_NAMES); do \
	    corner=$${pair%%:*}; \
	    name=$${pair#*:}; \
	    view $(BUILD)/$$level/views/$${level}_$$name.lib $${level}_$$name.lib $$level Liberty $$corner func; \
	    view $(BUILD)/$$level/views/$${level}_shift_$$name.lib $${level}_shift_$$name.lib $$level Liberty $$corner shift; \
	    view $(BUILD)/$$level/final.$$corner.spef $${level}_$$name.spef $$level SPEF $$corner -; \
	  done; \
	  for mode in $(SDC_MODES); do \
	    view constraints/$$level.$$mode.sdc $$level.$$mode.sdc $$level "SDC as committed" - $$mode; \
	    for pair in $(CORNER_NAMES); do \
	      name=$${pair#*:}; \
	      view $(BUILD)/$$level/views/$${level}_$${mode}_$$name.sdc $${level}_$${mode}_$$name.sdc $$level \
	        "SDC resolved" $${pair%%:*} $$mode; \
	    done; \
	  done; \
	done; \
	view scripts/setup_kit.py setup_kit.py - "setup script" - -; \
	view kit/approved_cells.txt approved_cells.txt - "approved cells" - -; \
	view README.md README.md - README - -
	python3 scripts/handoff_table.py $(HANDOFF)/views.tsv -o $(HANDOFF)/views.rst
	rm $(HANDOFF)/views.tsv
	cd $(HANDOFF) && sha256sum * > SHA256SUMS
	@echo "handoff: $$(ls $(HANDOFF) | wc -l) files in $(HANDOFF)"

# Continuous integration
ci:
	bash scripts/ci.sh

# Whole sign-off outside CI: every level from a clean build to GDS and views, the sign-off command
# at each level, then the project's own checks. Every step runs, and the target fails if any step
# failed. The top is made in a make call of its own after the partition's views, which its
# synthesis reads only when they exist at the start of the call.
SIGNOFF_CHECKS := check pins check-layout scan xprop flat targets equivalence gds-check model-check macro-resets \
  multicycle-proof multicycle-proof-faults project-faults power-128 reset-paths reset-paths-faults \
  reset-assertion reset-assertion-faults unit-checker unit-checker-faults survivor-proofs survivor-proofs-faults \
  pair-proofs pair-proofs-faults

# The strict antenna check runs beside the sign-off runs, since its deck takes most of half an hour
# on one core. The sign-off runs may take more threads than the layout, whose result depends on its
# own thread count.
SIGNOFF_THREADS ?= $(THREADS)

# Make runs a recipe line that names $(MAKE) even in a dry run, so the block of sign-off runs and
# checks below stops at once under make -n, after make has printed it.
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

signoff:
	rm -rf $(BUILD)/kit $(BUILD)/fpv_chain $(BUILD)/fpv_top $(BUILD)/signoff $(HANDOFF)
	$(MAKE) kit
	$(MAKE) synth-fpv_chain
	$(MAKE) abstract $(CHAIN_BUILD)/final.gds
	$(MAKE) gds
	$(MAKE) handoff
	@[ -z "$(DRY_RUN)" ] || exit 0; \
	failed=""; \
	echo "signoff: make antenna, log in $(BUILD)/antenna.log"; \
	$(MAKE) antenna > $(BUILD)/antenna.log 2>&1 & \
	antenna=$$!; \
	for level in $(LEVELS); do \
	  echo "signoff: signoff/$$level.toml"; \
	  signoff run signoff/$$level.toml --out $(BUILD)/signoff/$$level -j $(SIGNOFF_THREADS) || failed="$$failed $$level"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: make $$check"; \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	wait $$antenna || failed="$$failed antenna"; \
	cat $(BUILD)/antenna.log; \
	if [ -n "$$failed" ]; then \
	  echo "signoff: failed:$$failed"; \
	  exit 1; \
	fi; \
	echo "signoff: both levels and every check passed"

# No path from the core and sample resets to an APB output on the top's final netlist. The query
# follows the registers' clear arcs, so a reset that clears a register behind an output between
# two clock edges shows as a path.
RESET_PATHS = RESET_PATHS_LEFS="$(TOP_STREAM_LEFS)" \
  RESET_PATHS_LIBS="$(SLOW_CELLS) $(TOP_MEMORIES:%=$(SRAM_LIB)/%_slow_1p08V_125C.lib) $(CHAIN_VIEW_SLOW)" \
  RESET_PATHS_FROM="rst_core_n rst_rx_n" RESET_PATHS_TO="apb_*" RESET_PATHS_NETLIST=$(1) \
  $(OPENROAD) -exit -no_init scripts/reset_paths.tcl

.PHONY: reset-paths reset-paths-faults

reset-paths:
	@$(call RESET_PATHS,$(TOP_BUILD)/final.v) | grep '^reset-paths: ' | cut -c1-300; exit $${PIPESTATUS[0]}

# Bad input: a top synthesized from a copy of rtl/ in which the link reset clears the APB end of the
# acknowledge pair, as in Release 3.0, so that rst_core_n reaches apb_pready. Its synthesis reads
# the partition's timing view, as the top's own does.
RESET_PATHS_CASE := tests/cases/reset_paths/apb_ack_pair_on_link_reset.patch
RESET_PATHS_CASE_BUILD = $(abspath $(BUILD))/reset_paths_cases

reset-paths-faults: $(BUILD)/kit/approved.txt
	@rm -rf $(RESET_PATHS_CASE_BUILD)
	@mkdir -p $(RESET_PATHS_CASE_BUILD)
	@cp -r rtl $(RESET_PATHS_CASE_BUILD)/rtl
	@patch -s -p1 -d $(RESET_PATHS_CASE_BUILD) --no-backup-if-mismatch < $(RESET_PATHS_CASE)
	@echo "reset-paths-faults: synthesis of the top with $(RESET_PATHS_CASE), log in $(RESET_PATHS_CASE_BUILD)/synth.log"
	@$(MAKE) --no-print-directory synth-fpv_top BUILD=$(RESET_PATHS_CASE_BUILD) KIT_DIR=$(abspath $(KIT_DIR)) \
	  RTL_DIR=$(RESET_PATHS_CASE_BUILD)/rtl CHAIN_VIEW_SLOW=$(abspath $(CHAIN_VIEW_SLOW)) TOOL_THREADS=$(TOOL_THREADS) \
	  > $(RESET_PATHS_CASE_BUILD)/synth.log 2>&1 \
	  || { tail -20 $(RESET_PATHS_CASE_BUILD)/synth.log; echo "reset-paths-faults: synthesis failed"; exit 1; }
	@if $(call RESET_PATHS,$(RESET_PATHS_CASE_BUILD)/fpv_top/synth/fpv_top.v) > $(RESET_PATHS_CASE_BUILD)/query.log 2>&1; then \
	  echo "reset-paths-faults: the faulty top passed"; exit 1; \
	fi; \
	line=$$(grep -m 1 '^reset-paths: rst_core_n reaches' $(RESET_PATHS_CASE_BUILD)/query.log); \
	echo "$${line:-reset-paths-faults: no line for rst_core_n}"; \
	case "$$line" in *"apb_pready"*) echo "reset-paths-faults: the faulty top fails, as it must" ;; \
	  *) tail -5 $(RESET_PATHS_CASE_BUILD)/query.log; echo "reset-paths-faults: the query did not find the path to apb_pready"; exit 1 ;; esac

# Registers that a reset's assertion reaches between clock edges although the reset does not clear
# them, on each level's netlist. The walk follows the registers' clear arcs, and the top is read
# with the partition's netlist so that it goes on into the partitions. It reads the final netlists,
# which CI and make signoff have once both levels are routed.
RESET_ASSERTION_CHAIN_NETLIST ?= $(CHAIN_BUILD)/final.v
RESET_ASSERTION_TOP_NETLIST ?= $(TOP_BUILD)/final.v
RESET_ASSERTION_RESETS_fpv_chain := rst_core_n rst_rx_n
RESET_ASSERTION_RESETS_fpv_top := rst_core_n rst_rx_n rst_apb_n

# Run the check on one level: level, netlists, log
define reset_assertion
	RESET_ASSERTION_LIBS="$(SLOW_CELLS) $(TOP_MEMORIES:%=$(SRAM_LIB)/%_slow_1p08V_125C.lib)" \
	  RESET_ASSERTION_NETLISTS="$(2)" RESET_ASSERTION_TOP=$(1) RESET_ASSERTION_RESETS="$(RESET_ASSERTION_RESETS_$(1))" \
	  RESET_ASSERTION_HOLD="scan_en test_mode" RESET_ASSERTION_FIRST_STAGE="*.stage1" RESET_ASSERTION_SCAN_PORTS="SCD SCE" \
	  $(PNR) -exit scripts/reset_assertion.tcl > $(3) 2>&1; \
	status=$$?; \
	grep '^reset-assertion: ' $(3) || tail -n 20 $(3); \
	[ $$status -eq 0 ] && [ "$$(grep '^reset-assertion: ' $(3) | tail -n 1)" = "reset-assertion: PASS" ]
endef

.PHONY: reset-assertion reset-assertion-fpv_chain reset-assertion-fpv_top reset-assertion-faults

reset-assertion:
	@status=0; \
	$(MAKE) --no-print-directory reset-assertion-fpv_chain || status=1; \
	$(MAKE) --no-print-directory reset-assertion-fpv_top || status=1; \
	exit $$status

reset-assertion-fpv_chain:
	@mkdir -p $(BUILD)/reset_assertion
	@$(call reset_assertion,fpv_chain,$(RESET_ASSERTION_CHAIN_NETLIST),$(BUILD)/reset_assertion/fpv_chain.log)

reset-assertion-fpv_top:
	@mkdir -p $(BUILD)/reset_assertion
	@$(call reset_assertion,fpv_top,$(RESET_ASSERTION_TOP_NETLIST) $(RESET_ASSERTION_CHAIN_NETLIST),$(BUILD)/reset_assertion/fpv_top.log)

# Bad input: Release 3.1's read side of the sample FIFO, which the sample reset clears between core
# edges, in a partition synthesized from a patched copy of the RTL. The check must fail on a sign
# queue register that the sample reset reaches.
RESET_ASSERTION_FAULT := chain_fifo_read_side_async_reset

reset-assertion-faults: $(KIT_DIR)/approved.txt
	@work=$(abspath $(BUILD))/reset_assertion/$(RESET_ASSERTION_FAULT); \
	rm -rf $$work; mkdir -p $$work; cp -r $(RTL_DIR) $$work/rtl; \
	echo "reset-assertion-faults: $(RESET_ASSERTION_FAULT), synthesized in $$work"; \
	patch -s -p1 -d $$work < tests/faults/$(RESET_ASSERTION_FAULT).patch \
	  || { echo "reset-assertion-faults: the patch does not apply"; exit 1; }; \
	$(MAKE) --no-print-directory synth-fpv_chain BUILD=$$work/build KIT_DIR=$(abspath $(KIT_DIR)) RTL_DIR=$$work/rtl \
	  > $$work/synth.log 2>&1 || { tail -n 20 $$work/synth.log; echo "reset-assertion-faults: synthesis failed"; exit 1; }; \
	if ($(call reset_assertion,fpv_chain,$$work/build/fpv_chain/synth/fpv_chain.v,$$work/check.log)) > $$work/lines.txt; then \
	  echo "reset-assertion-faults: the check passed Release 3.1's read side"; exit 1; \
	fi; \
	grep -E 'FAIL|clears' $$work/lines.txt; \
	line=$$(grep -m 1 -E '^reset-assertion:   rst_rx_n: .* -> u_queue\.(read_pointer|sq_level)\[[0-9]+\]/D$$' $$work/lines.txt); \
	[ -n "$$line" ] || { echo "reset-assertion-faults: no line names rst_rx_n and a sign queue register"; exit 1; }; \
	echo "$$line"; \
	echo "reset-assertion-faults: Release 3.1's read side fails, as it must"

# Power of the 128 MHz grade on the same layouts: one power-only sign-off run for each level, with
# the workload at 7.8125 ns from a copy of its design file and the constraints' core period set to
# match
POWER_GRADE_PERIOD := 7.8125
POWER_GRADE_DESIGNS := fpv_chain:designs/fpv_chain.json fpv_top:design.json

.PHONY: power-128
power-128:
	@mkdir -p $(BUILD)/power_128
	@failed=""; \
	for entry in $(POWER_GRADE_DESIGNS); do \
	  level=$${entry%%:*}; design=$${entry#*:}; \
	  python3 scripts/design_period.py $$design --clock clk_core --period $(POWER_GRADE_PERIOD) \
	    -o $(BUILD)/power_128/$$level.json || { failed="$$failed $$level"; continue; }; \
	  signoff run signoff/$$level.toml --only power -D design=$(BUILD)/power_128/$$level.json \
	    -D core_period=$(POWER_GRADE_PERIOD) --out $(BUILD)/signoff/power_128_$$level -j $(SIGNOFF_THREADS) \
	    || failed="$$failed $$level"; \
	done; \
	[ -z "$$failed" ] || { echo "power-128: failed:$$failed"; exit 1; }

# Broken copies of the RTL that the project runs beside the bench's own fault runs, each of which
# must make one named case of one run fail: patch, run, case. The two release31 patches put back
# Release 3.1's round timeline and CIR_ROUND field (git diff from the current RTL to commit
# 17ad8d2), and each case of the faults they mend must fail on them. The release40 patch puts back
# Release 4.0's round timeline, in which a FLUSH did not end the takeover (the change that mended
# it, reversed).
PROJECT_FAULT_SIMULATOR ?= sim
PROJECT_FAULTS := release31_round_pairing:sign_flow:pairing_last_gap_word \
  release31_round_pairing:sign_flow:pairing_rx_reset_strobe \
  release31_round_pairing:sign_flow:pairing_strobe_word_lost \
  release31_round_pairing:sign_flow:pairing_stray_strobe \
  release31_round_pairing:sign_flow:pairing_strobes_before_enable \
  release31_round_pairing:sign_flow:pairing_late_signs \
  release31_cir_round:apb_map:cir_count_lost_rounds \
  release40_flush_takeover:sign_flow:pairing_flush_after_stray \
  release40_flush_takeover:sign_flow:pairing_flush_after_stop \
  top_ack_pair_cleared_by_core_reset:reset_sweep_apb:p1_core_reset_phases \
  top_link_sync_stage1_set:reset_sweep_apb:p1_link_release_edge \
  top_link_takes_rx_reset:reset_sweep_apb:p1_rx_reset_phases

.PHONY: project-faults
project-faults:
	@missed=0; \
	[ -n "$(PROJECT_FAULTS)" ] || { echo "project-faults: no faults named"; exit 1; }; \
	for fault in $(PROJECT_FAULTS); do \
	  name=$${fault%%:*}; run=$${fault#*:}; run=$${run%%:*}; expected=$${fault##*:}; \
	  work=$(abspath $(BUILD))/project_faults/$$name; \
	  echo "project-faults: $$name, run $$run"; \
	  rm -rf $$work; mkdir -p $$work; cp -r rtl $$work/rtl; \
	  if ! patch -s -p1 -d $$work < tests/faults/$$name.patch; then \
	    echo "project-faults: $$name does not apply"; missed=$$((missed + 1)); continue; \
	  fi; \
	  BENCH_RTL=$$work/rtl BENCH_WORK=$$work/bench bash tb/run_bench.sh $(PROJECT_FAULT_SIMULATOR) $$run > $$work/log 2>&1; \
	  line=$$(grep -h "^CASE $$expected " $$work/bench/$(PROJECT_FAULT_SIMULATOR)/$$run.log 2>/dev/null | head -1); \
	  echo "project-faults: $${line:-no line of case $$expected}" | cut -c1-200; \
	  case "$$line" in "CASE $$expected FAIL"*) ;; *) missed=$$((missed + 1)) ;; esac; \
	done; \
	echo "project-faults: $$missed faults missed"; \
	[ $$missed -eq 0 ]

# Angle checker unit test on rtl/: seeds, random rounds of each. The first seed also runs the lint.
UNIT_CHECKER_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
UNIT_CHECKER_ROUNDS ?= 300

.PHONY: unit-checker unit-checker-faults

unit-checker:
	@mkdir -p $(BUILD)/unit
	@failed=""; \
	[ -n "$(UNIT_CHECKER_SEEDS)" ] || { echo "unit-checker: no seeds named"; exit 1; }; \
	for seed in $(UNIT_CHECKER_SEEDS); do \
	  lint=0; [ $$seed = $(firstword $(UNIT_CHECKER_SEEDS)) ] && lint=1; \
	  log=$(BUILD)/unit/checker_seed$$seed.log; \
	  if BUILD=$(abspath $(BUILD)) SEED=$$seed ROUNDS=$(UNIT_CHECKER_ROUNDS) LINT=$$lint \
	    bash tests/unit/checker/run.sh > $$log 2>&1; then \
	    echo "unit-checker: seed $$seed passed"; \
	  else \
	    echo "unit-checker: seed $$seed failed: $$(grep -v '^\(rtl\|lint\|build\|run\):' $$log | tail -1 | cut -c1-160)"; \
	    failed="$$failed $$seed"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "unit-checker: failed seeds:$$failed"; exit 1; }

# Broken copies of the checker in tests/unit/checker/faults, each of which the unit test must fail
unit-checker-faults:
	BUILD=$(abspath $(BUILD)) bash tests/unit/checker/run_faults.sh

clean:
	rm -rf $(BUILD)/*
