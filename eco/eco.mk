# Functional ECO of Release 3.0: patched copies of the sources, and the bench and unit tests on them

ECO_BUILD := $(BUILD)/eco
ECO_RTL_PATCHES := $(sort $(wildcard eco/rtl_*.patch))
ECO_TB_PATCHES := $(sort $(wildcard eco/tb_*.patch))
ECO_MODEL_PATCHES := $(sort $(wildcard eco/model_*.patch))
ECO_TESTS_PATCHES := $(sort $(wildcard eco/tests_*.patch))

.PHONY: eco-sources eco-bench eco-bench-release eco-bench-faults eco-unit eco-unit-faults

eco-sources: $(ECO_BUILD)/rtl/applied $(ECO_BUILD)/tb/applied $(ECO_BUILD)/model/applied $(ECO_BUILD)/tests/applied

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

# The bench takes the clock gate's model from its own root, and the unit tests live beside it
$(ECO_BUILD)/tests/applied: $(ECO_TESTS_PATCHES) $(shell find tests -type f 2>/dev/null)
	$(call eco_copy,tests,$(ECO_TESTS_PATCHES))

# Patched bench on an RTL folder: RTL, work folder, simulator and runs
ECO_BENCH_ARGS ?= all

eco_bench = rm -f $(2)/*/*.log; BENCH_RTL=$(1) BENCH_WORK=$(abspath $(2)) BENCH_SIM=$(CURDIR)/tools/sim/bench.sh \
  bash $(ECO_BUILD)/tb/run_bench.sh $(3)

eco-bench: eco-sources
	$(call eco_bench,$(abspath $(ECO_BUILD)/rtl),$(ECO_BUILD)/bench,$(ECO_BENCH_ARGS))

# Release 3.0's RTL under the patched bench, in the run that holds the APB cases. The case of the
# RTL fix must fail there, and the sample reset's and the release edge's cases, which test what
# the fix keeps, must pass.
ECO_RELEASE_ARGS ?= sim reset_sweep_apb
ECO_RELEASE_CASES := p1_core_reset_phases:FAIL p1_rx_reset_phases:PASS p1_link_release_edge:PASS

eco-bench-release: eco-sources
	-$(call eco_bench,$(CURDIR)/rtl,$(ECO_BUILD)/bench_release,$(ECO_RELEASE_ARGS))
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

# Angle checker unit test on the patched RTL: seeds, rounds each
ECO_UNIT_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
ECO_UNIT_ROUNDS ?= 300

eco-unit: eco-sources
	@failed=""; \
	for seed in $(ECO_UNIT_SEEDS); do \
	  lint=0; [ $$seed = $(firstword $(ECO_UNIT_SEEDS)) ] && lint=1; \
	  if CHECKER_RTL=$(abspath $(ECO_BUILD)/rtl) BUILD=$(abspath $(ECO_BUILD)) SEED=$$seed ROUNDS=$(ECO_UNIT_ROUNDS) LINT=$$lint \
	    bash $(ECO_BUILD)/tests/unit/checker/run.sh > $(ECO_BUILD)/unit_checker_$$seed.log 2>&1; then \
	    echo "eco-unit: seed $$seed passed"; \
	  else \
	    echo "eco-unit: seed $$seed failed: $$(grep -v '^\(lint\|build\|run\):' $(ECO_BUILD)/unit_checker_$$seed.log | tail -1 | cut -c1-160)"; \
	    failed="$$failed $$seed"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "eco-unit: failed seeds:$$failed"; exit 1; }

eco-unit-faults: eco-sources
	CHECKER_RTL=$(abspath $(ECO_BUILD)/rtl) BUILD=$(abspath $(ECO_BUILD)) bash $(ECO_BUILD)/tests/unit/checker/run_faults.sh
