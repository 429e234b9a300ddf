# Functional ECO of Release 1.1: patched copies of the sources

ECO_BUILD := $(BUILD)/eco
ECO_RTL_PATCHES := $(sort $(wildcard eco/rtl_*.patch))
ECO_TB_PATCHES := $(sort $(wildcard eco/tb_*.patch))
ECO_MODEL_PATCHES := $(sort $(wildcard eco/model_*.patch))

.PHONY: eco-sources eco-bench eco-bench-release eco-bench-faults

eco-sources: $(ECO_BUILD)/rtl/applied $(ECO_BUILD)/tb/applied $(ECO_BUILD)/model/applied

# Copy one source folder and apply its patches in name order: folder, patches
define eco_copy
	@rm -rf $(ECO_BUILD)/$(1)
	@mkdir -p $(ECO_BUILD)
	@cp -r $(1) $(ECO_BUILD)/$(1)
	@for patch in $(2); do \
	  echo "eco: apply $$patch"; \
	  patch -p1 -d $(ECO_BUILD) --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	@touch $@
endef

$(ECO_BUILD)/rtl/applied: $(ECO_RTL_PATCHES) $(wildcard rtl/*/*.v)
	$(call eco_copy,rtl,$(ECO_RTL_PATCHES))

$(ECO_BUILD)/tb/applied: $(ECO_TB_PATCHES) $(wildcard tb/*)
	$(call eco_copy,tb,$(ECO_TB_PATCHES))

$(ECO_BUILD)/model/applied: $(ECO_MODEL_PATCHES) $(wildcard model/*)
	$(call eco_copy,model,$(ECO_MODEL_PATCHES))

# ECO stage of one level on its Release 1.1 database: level, further environment. The new database
# goes to the ECO's own build folder, whose later stages are the flow's.
define eco_stage
	@mkdir -p $(ECO_BUILD)/$(1)
	@rm -f $(ECO_BUILD)/$(1)/final.odb
	@echo "eco: $(1) on $(BUILD)/$(1)/final.odb"
	@LEVEL_BUILD=$(ECO_BUILD)/$(1) KIT_DIR=$(KIT_DIR) THREADS=$(LAYOUT_THREADS) ECO_START=$(BUILD)/$(1)/final.odb \
	  SDC=$(if $(filter fpv_chain,$(1)),$(CHAIN_SDC),$(TOP_SDC)) \
	  SHIFT_SDC=$(if $(filter fpv_chain,$(1)),$(CHAIN_SHIFT_SDC),$(TOP_SHIFT_SDC)) \
	  PARTITION_BUILD=$(ECO_BUILD)/fpv_chain CORNERS="$(REPAIR_CORNERS)" $(2) \
	  $(if $(LAYOUT_CPUS),taskset -c $(LAYOUT_CPUS)) $(PNR) -exit eco/$(1).tcl > $(ECO_BUILD)/$(1)/eco.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/$(1)/eco.log; echo "eco: $(1) failed, see $(ECO_BUILD)/$(1)/eco.log"; exit 1; }
	@grep '^eco: ' $(ECO_BUILD)/$(1)/eco.log
	@cp $(BUILD)/$(1)/scan_chains.txt $(ECO_BUILD)/$(1)/scan_chains.txt
endef

# Later stages of the ECO'd levels, made by the flow's own rules in the ECO's build folder. The
# ECO's database stands in for the one that the flow's timing ECO would write, and a new one
# removes the final database, so that every later stage is made again.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) KIT_DIR=$(KIT_DIR) RTL_DIR=$(ECO_BUILD)/rtl \
  -o $(ECO_BUILD)/fpv_chain/eco.odb -o $(ECO_BUILD)/fpv_top/eco.odb

.PHONY: eco eco-fpv_chain eco-fpv_top

eco: eco-fpv_chain eco-fpv_top

$(ECO_BUILD)/fpv_chain/eco.odb: $(CHAIN_BUILD)/final.odb eco/fpv_chain.tcl eco/common.tcl
	$(call eco_stage,fpv_chain)

eco-fpv_chain: $(ECO_BUILD)/fpv_chain/eco.odb $(ECO_BUILD)/rtl/applied
	$(ECO_MAKE) synth-fpv_chain $(ECO_BUILD)/fpv_chain/final.gds abstract $(ECO_BUILD)/fpv_chain/final.pg.v
	cmp $(CHAIN_VIEWS)/fpv_chain.lef $(ECO_BUILD)/fpv_chain/views/fpv_chain.lef
	@echo "eco: the partition's abstract is unchanged"

# The top's ECO reads the ECO'd partition's views, so the partition goes first
$(ECO_BUILD)/fpv_top/eco.odb: $(TOP_BUILD)/final.odb eco/fpv_top.tcl eco/common.tcl \
    $(wildcard $(ECO_BUILD)/fpv_chain/views/fpv_chain*)
	$(call eco_stage,fpv_top)

eco-fpv_top: eco-fpv_chain $(TOP_VIEWS)/fpv_top.lef
	$(MAKE) --no-print-directory $(ECO_BUILD)/fpv_top/eco.odb
	$(ECO_MAKE) synth-fpv_top $(ECO_BUILD)/fpv_top/final.gds top_abstract resolved_sdc supply_netlist
	cmp $(TOP_VIEWS)/fpv_top.lef $(ECO_BUILD)/fpv_top/views/fpv_top.lef
	@echo "eco: the top's abstract is unchanged"

# Hand-off views of the ECO'd levels, in build/eco/handoff
.PHONY: eco-handoff eco-checks eco-liberty-changes eco-images

eco-handoff:
	$(ECO_MAKE) handoff

# Project checks on the ECO'd layouts. The floorplan check reads the final DEF, since the ECO writes
# no placed one, and the drop comes from the ECO configurations' sign-off runs.
ECO_SIGNOFF_RUNS = $(ECO_CONFIGS:%=$(BUILD)/signoff/%)
ECO_CHECKS := $(SIGNOFF_CHECKS) macro-resets
ECO_CHECK = $(ECO_MAKE) LAYOUT_STAGES="eco final" FLOORPLAN_STAGE=final IR_RUNS="$(ECO_SIGNOFF_RUNS)"

$(ECO_CHECKS:%=eco-%) eco-antenna eco-equivalence-fpv_chain eco-equivalence-fpv_top: eco-%:
	$(ECO_CHECK) $*

# Every check runs, and the target fails if any failed
eco-checks:
	@failed=""; \
	for check in $(ECO_CHECKS); do \
	  echo "eco-checks: make $$check on $(ECO_BUILD)"; \
	  $(ECO_CHECK) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "eco-checks: failed:$$failed"; \
	  exit 1; \
	fi; \
	echo "eco-checks: every check passed"

# Timing model tables of each ECO'd level against Release 1.1's, at each corner
eco-liberty-changes:
	@for level in $(LEVELS); do \
	  for corner in $(MODEL_CORNERS); do \
	    echo "eco: $$level at $$corner"; \
	    python3 scripts/liberty_changes.py $(BUILD)/$$level/views/$${level}_$$corner.lib \
	      $(ECO_BUILD)/$$level/views/$${level}_$$corner.lib || exit 1; \
	  done; \
	done
# Patched testbench on an RTL folder: RTL, work folder, simulator and runs
ECO_BENCH_ARGS ?= all

eco_bench = rm -f $(2)/*/*.log; BENCH_RTL=$(1) BENCH_WORK=$(abspath $(2)) \
  BENCH_SIM=$(CURDIR)/tools/sim/bench.sh bash $(ECO_BUILD)/tb/run_bench.sh $(3)

# Link the project's tests into the copy, because the bench takes the gate model from its own root
$(ECO_BUILD)/tests:
	@mkdir -p $(ECO_BUILD)
	ln -sfn $(CURDIR)/tests $@

eco-bench: eco-sources | $(ECO_BUILD)/tests
	$(call eco_bench,$(abspath $(ECO_BUILD)/rtl),$(ECO_BUILD)/bench,$(ECO_BENCH_ARGS))

# Release 1.1's RTL under the patched bench. The cases of the RTL fixes must fail there, and those of the
# text fixes must pass.
ECO_RELEASE_CASES := f1_flush_strobe:FAIL f2_abort_beat0:FAIL f4_abort_last_gap:PASS f5_block_read:PASS

eco-bench-release: eco-sources | $(ECO_BUILD)/tests
	-$(call eco_bench,$(CURDIR)/rtl,$(ECO_BUILD)/bench_release,$(ECO_BENCH_ARGS))
	@missed=0; \
	for simulator in verilator sim; do \
	  ls $(ECO_BUILD)/bench_release/$$simulator/*.log > /dev/null 2>&1 || continue; \
	  for expected in $(ECO_RELEASE_CASES); do \
	    name=$${expected%:*}; \
	    line=$$(grep -h "^CASE $$name " $(ECO_BUILD)/bench_release/$$simulator/*.log | head -1); \
	    echo "eco-bench-release: $$simulator: $${line:-no line of case $$name}" | cut -c1-200; \
	    case "$$line" in "CASE $$name $${expected#*:}"*) ;; *) missed=$$((missed + 1)) ;; esac; \
	  done; \
	done; \
	echo "eco-bench-release: $$missed cases gave another outcome"; \
	[ $$missed -eq 0 ]

# Broken copies of the patched RTL, each of which must fail one case: patch, run and case
ECO_FAULT_SIMULATOR ?= sim
ECO_FAULTS := chain_abort_clears_always:sign_flow:f4_abort_last_gap chain_readback_tag_bit1:apb_map:f5_block_read

eco-bench-faults: eco-sources | $(ECO_BUILD)/tests
	@missed=0; \
	for fault in $(ECO_FAULTS); do \
	  name=$${fault%%:*}; run=$${fault#*:}; run=$${run%%:*}; expected=$${fault##*:}; \
	  work=$(abspath $(ECO_BUILD))/faults/$$name; \
	  echo "eco-bench-faults: $$name, run $$run"; \
	  rm -rf $$work; mkdir -p $$work; cp -r $(ECO_BUILD)/rtl $$work/rtl; \
	  if ! patch -s -p1 -d $$work < tests/cases/eco/$$name.patch; then \
	    echo "eco-bench-faults: $$name does not apply"; missed=$$((missed + 1)); continue; \
	  fi; \
	  BENCH_RTL=$$work/rtl BENCH_WORK=$$work/bench BENCH_SIM=$(CURDIR)/tools/sim/bench.sh \
	    bash $(ECO_BUILD)/tb/run_bench.sh $(ECO_FAULT_SIMULATOR) $$run > $$work/log 2>&1; \
	  line=$$(grep -h "^CASE $$expected " $$work/bench/$(ECO_FAULT_SIMULATOR)/$$run.log 2>/dev/null | head -1); \
	  echo "eco-bench-faults: $${line:-no line of case $$expected}" | cut -c1-200; \
	  case "$$line" in "CASE $$expected FAIL"*) ;; *) missed=$$((missed + 1)) ;; esac; \
	done; \
	echo "eco-bench-faults: $$missed faults missed"; \
	[ $$missed -eq 0 ]

# Pictures of the ECO'd layouts, drawn from their final DEF files into doc/images
eco-images:
	$(ECO_MAKE) images
