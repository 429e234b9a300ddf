# Metal-only ECO of Release 2.0's partition: patched copies of the sources and the bench on them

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

# Patched testbench on an RTL folder: RTL, work folder, runs
ECO_BENCH_ARGS ?= all

eco_bench = rm -f $(2)/*/*.log; BENCH_RTL=$(1) BENCH_WORK=$(abspath $(2)) \
  BENCH_SIM=$(CURDIR)/tools/sim/bench.sh bash $(ECO_BUILD)/tb/run_bench.sh $(3)

# Link the project's tests into the copy, because the bench takes the gate model from its own root
$(ECO_BUILD)/tests:
	@mkdir -p $(ECO_BUILD)
	ln -sfn $(CURDIR)/tests $@

eco-bench: eco-sources | $(ECO_BUILD)/tests
	$(call eco_bench,$(abspath $(ECO_BUILD)/rtl),$(ECO_BUILD)/bench,$(ECO_BENCH_ARGS))

# Release 2.0's RTL under the patched bench. The cases of the RTL fixes must fail there, and those
# of the text fix and of the stray strobe must pass.
ECO_RELEASE_CASES := f6_late_signs_sweep:FAIL f7_strobe_at_mark:FAIL f8_gap_first_word_seg1:PASS \
  f6_exempt_flush_edge:PASS r15_stray_strobe_empty:PASS r15_stray_strobe_mark:PASS

eco-bench-release: eco-sources | $(ECO_BUILD)/tests
	-$(call eco_bench,$(CURDIR)/rtl,$(ECO_BUILD)/bench_release,$(ECO_BENCH_ARGS))
	@missed=0; \
	[ -n "$(ECO_RELEASE_CASES)" ] || { echo "eco-bench-release: no cases named"; exit 1; }; \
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
ECO_FAULTS := chain_exempt_cleared_late:sign_flow:f6_exempt_flush_edge

eco-bench-faults: eco-sources | $(ECO_BUILD)/tests
	@missed=0; \
	[ -n "$(ECO_FAULTS)" ] || { echo "eco-bench-faults: no faults named"; exit 1; }; \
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
