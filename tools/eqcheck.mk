# Equivalence of each level's last netlist with its RTL

EQ_WORK ?= $(BUILD)/eqcheck
EQ_WALL_S ?= 3600
EQ_THREADS ?= $(TOOL_THREADS)

# A given netlist replaces the level's last one (a damaged copy, for instance)
EQ_NETLIST ?=
EQ_JOB ?= tools/eqcheck/job.yaml

EQ_CLOCKS_fpv_chain := clk_core clk_rx
EQ_CLOCKS_fpv_top := clk_core clk_rx clk_apb
EQ_LIBS_fpv_chain = $(SLOW_CELLS) $(CHAIN_MEMORIES:%=$(SRAM_LIB)/%_slow_1p08V_125C.lib)
EQ_LIBS_fpv_top = $(SLOW_CELLS) $(TOP_MEMORIES:%=$(SRAM_LIB)/%_slow_1p08V_125C.lib)
EQ_SOURCES_fpv_chain = $(CHAIN_SOURCES)
EQ_SOURCES_fpv_top = $(TOP_SOURCES)
EQ_BOXES_fpv_top := --blackbox fpv_chain

comma := ,
eq_quoted = $(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))

.PHONY: eqcheck eqcheck-fpv_chain eqcheck-fpv_top equivalence equivalence-fpv_chain equivalence-fpv_top eqcheck-fault

eqcheck: eqcheck-fpv_chain eqcheck-fpv_top

# Prove one level's netlist in a work folder: level, folder, netlist (empty for the last one).
# Scan is taken off: scan_en and test_mode held low and scan_out left out of both designs. The
# partition is a black box at the top, compared at its pins. Only exit 0 passes, and an answer
# that the budget cut short (exit 2) fails like a difference.
define eq_prove
set -euo pipefail; \
mkdir -p $(2); \
work=$$(cd $(2) && pwd -P); \
rm -rf $$work/in $$work/report.json $$work/eqcheck.log; \
mkdir -p $$work/in; \
for library in $(EQ_LIBS_$(1)); do \
  [ -f $$library ] || { echo "eqcheck: $(1) has no library $$library"; exit 1; }; \
done; \
libraries="$(call eq_quoted,$(foreach library,$(EQ_LIBS_$(1)),$(realpath $(library))))"; \
netlist=$(or $(3),$$(scripts/level_netlist.sh $(1) $(EQ_WORK)/netlists)); \
echo "eqcheck: $(1) reference from the RTL"; \
$(SYNTH) ref --top $(1) $(foreach library,$(EQ_LIBS_$(1)),--lib $(library)) $(EQ_BOXES_$(1)) --remove-port scan_out \
  -o $$work/in/ref.v --findings $$work/in/ref.findings $(EQ_SOURCES_$(1)) > $$work/ref.log 2>&1 \
  || { tail -20 $$work/ref.log; exit 1; }; \
echo "eqcheck: $(1) netlist $$netlist without scan_out"; \
python3 tools/eqcheck/remove_ports.py --top $(1) --port scan_out $$netlist $$work/in/net.v; \
hints=""; \
if [ -d $(BUILD)/$(1)/synth/stages ]; then \
  cp -r $(BUILD)/$(1)/synth/stages $$work/in/stages; \
  hints="'in/stages'"; \
fi; \
sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$$libraries|" -e "s|@CLOCKS@|$(call eq_quoted,$(EQ_CLOCKS_$(1)))|" \
  -e "s|@HINTS@|$$hints|" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@WALL@|$(EQ_WALL_S)|" \
  $(EQ_JOB) > $$work/job.yaml; \
echo "eqcheck: $(1) proving in $$work, budget $(EQ_WALL_S) s"; \
start=$$SECONDS; \
status=0; \
(cd $$work && $(EQ) --config job.yaml > run.log 2>&1) || status=$$?; \
grep -h 'Verdict' $$work/run.log | tail -1 | cut -c1-400 || tail -5 $$work/run.log; \
echo "eqcheck: $(1) exit $$status after $$((SECONDS - start)) s" | tee $$work/result.txt; \
[ $$status -eq 0 ]
endef

eqcheck-fpv_chain eqcheck-fpv_top: eqcheck-%: FORCE
	@($(call eq_prove,$*,$(EQ_WORK)/$*,$(EQ_NETLIST)))

# Prove a partition netlist with one NAND gate turned into a NOR gate, which must fail
eqcheck-fault: FORCE
	@mkdir -p $(EQ_WORK)/fault
	@netlist=$$(scripts/level_netlist.sh fpv_chain $(EQ_WORK)/netlists) && \
	python3 tests/faults/netlist_swap_gate.py --netlist $$netlist --out $(EQ_WORK)/fault/fpv_chain.nor.v
	@if ($(call eq_prove,fpv_chain,$(EQ_WORK)/fault,$(EQ_WORK)/fault/fpv_chain.nor.v)); then \
	  echo "eqcheck: the damaged netlist passed"; exit 1; \
	else \
	  echo "eqcheck: the damaged netlist failed, as it must"; \
	fi

# Tool-neutral names that the Makefile, CI and documents use
equivalence: eqcheck
equivalence-fpv_chain: eqcheck-fpv_chain
equivalence-fpv_top: eqcheck-fpv_top

# Prove one level's RTL in CHECK_RTL_DIR equal to the RTL in REF_RTL_DIR: the checked RTL is
# synthesized in a scratch build of its own, and that netlist is proved against the reference RTL
CHECK_RTL_DIR ?= rtl
REF_RTL_DIR ?=
RTL_PROOF_BUILD = $(EQ_WORK)/rtl-$*

.PHONY: eqcheck-rtl eqcheck-rtl-fpv_chain eqcheck-rtl-fpv_top

eqcheck-rtl: eqcheck-rtl-fpv_chain eqcheck-rtl-fpv_top

eqcheck-rtl-fpv_chain eqcheck-rtl-fpv_top: eqcheck-rtl-%: FORCE
	@[ -n "$(REF_RTL_DIR)" ] && [ -d "$(REF_RTL_DIR)" ] || { echo "eqcheck: no reference RTL folder '$(REF_RTL_DIR)'"; exit 1; }
	@echo "eqcheck: $* netlist from the RTL in $(CHECK_RTL_DIR), reference from the RTL in $(REF_RTL_DIR)"
	@rm -rf $(RTL_PROOF_BUILD)
	@mkdir -p $(EQ_WORK)
	@$(MAKE) --no-print-directory synth-$* BUILD=$(RTL_PROOF_BUILD) KIT_DIR=$(abspath $(KIT_DIR)) \
	  RTL_DIR=$(CHECK_RTL_DIR) CHAIN_VIEW_SLOW=none > $(EQ_WORK)/rtl-$*.synth.log 2>&1 \
	  || { tail -20 $(EQ_WORK)/rtl-$*.synth.log; exit 1; }
	@$(MAKE) --no-print-directory eqcheck-$* BUILD=$(RTL_PROOF_BUILD) KIT_DIR=$(abspath $(KIT_DIR)) \
	  RTL_DIR=$(REF_RTL_DIR) EQ_WORK=$(RTL_PROOF_BUILD)/proof EQ_NETLIST=$(RTL_PROOF_BUILD)/$*/synth/$*.v

.PHONY: equivalence-rtl equivalence-rtl-fpv_chain equivalence-rtl-fpv_top
equivalence-rtl: eqcheck-rtl

# Prove the partition with one mutant of its RTL equal to rtl/ at every output from reset. The
# patched copy is synthesized in a scratch build, and the job lets registers differ so long as the
# outputs agree from a reset of both domains. MUTANT_PATCH names the mutant.
MUTANT_PATCH ?=
MUTANT_WALL_S ?= 900
MUTANT_BUILD = $(EQ_WORK)/mutant-$(basename $(notdir $(MUTANT_PATCH)))

.PHONY: eqcheck-mutant eqcheck-mutant-fault

eqcheck-mutant: FORCE
	@[ -f "$(MUTANT_PATCH)" ] || { echo "eqcheck: no mutant patch '$(MUTANT_PATCH)'"; exit 1; }
	@echo "eqcheck: mutant $(MUTANT_PATCH) in $(MUTANT_BUILD)"
	@rm -rf $(MUTANT_BUILD)
	@mkdir -p $(MUTANT_BUILD)
	@cp -r rtl $(MUTANT_BUILD)/rtl
	@patch -s -p1 -d $(MUTANT_BUILD) --no-backup-if-mismatch < $(MUTANT_PATCH)
	@$(MAKE) --no-print-directory synth-fpv_chain BUILD=$(MUTANT_BUILD) KIT_DIR=$(abspath $(KIT_DIR)) \
	  RTL_DIR=$(MUTANT_BUILD)/rtl CHAIN_VIEW_SLOW=none > $(MUTANT_BUILD)/synth.log 2>&1 \
	  || { tail -20 $(MUTANT_BUILD)/synth.log; exit 1; }
	@$(MAKE) --no-print-directory eqcheck-fpv_chain BUILD=$(MUTANT_BUILD) KIT_DIR=$(abspath $(KIT_DIR)) RTL_DIR=rtl \
	  EQ_WORK=$(MUTANT_BUILD)/proof EQ_NETLIST=$(MUTANT_BUILD)/fpv_chain/synth/fpv_chain.v \
	  EQ_JOB=tools/eqcheck/job_reset.yaml EQ_WALL_S=$(MUTANT_WALL_S)

# A mutant that starts a segment report in every cycle must be told apart, with a difference (exit 1)
MUTANT_FAULT := tests/cases/mutants/report_start_every_cycle.patch

eqcheck-mutant-fault: FORCE
	@$(MAKE) --no-print-directory eqcheck-mutant MUTANT_PATCH=$(MUTANT_FAULT) || true
	@if grep -q "exit 1 after" $(EQ_WORK)/mutant-$(basename $(notdir $(MUTANT_FAULT)))/proof/fpv_chain/result.txt; then \
	  echo "eqcheck: the damaged mutant differs, as it must"; \
	else \
	  echo "eqcheck: the damaged mutant was not told apart"; exit 1; \
	fi

# Tool-neutral names of the mutant proofs
.PHONY: equivalence-mutant equivalence-mutant-fault
equivalence-mutant: eqcheck-mutant
equivalence-mutant-fault: eqcheck-mutant-fault
equivalence-rtl-fpv_chain: eqcheck-rtl-fpv_chain
equivalence-rtl-fpv_top: eqcheck-rtl-fpv_top
