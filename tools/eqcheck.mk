# Equivalence of each level's last netlist with its RTL

EQ_WORK ?= $(BUILD)/eqcheck
EQ_WALL_S ?= 3600
EQ_THREADS ?= $(TOOL_THREADS)

# A given netlist replaces the level's last one (a damaged copy, for instance)
EQ_NETLIST ?=

EQ_CLOCKS_fpv_chain := clk_core clk_rx
EQ_CLOCKS_fpv_top := clk_core clk_rx clk_apb
EQ_LIBS_fpv_chain = $(SLOW_CELLS) $(CHAIN_MEMORIES:%=$(SRAM_LIB)/%_slow_1p08V_125C.lib)
EQ_LIBS_fpv_top = $(SLOW_CELLS) $(TOP_MEMORIES:%=$(SRAM_LIB)/%_slow_1p08V_125C.lib)
EQ_SOURCES_fpv_chain = $(CHAIN_SOURCES)
EQ_SOURCES_fpv_top = $(TOP_SOURCES)
EQ_BOXES_fpv_top := --blackbox fpv_chain

comma := ,
eq_quoted = $(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))

.PHONY: eqcheck eqcheck-fpv_chain eqcheck-fpv_top

eqcheck: eqcheck-fpv_chain eqcheck-fpv_top

# Scan is taken off: scan_en and test_mode held low and scan_out left out of both designs. The
# partition is a black box at the top, compared at its pins. Only exit 0 passes, and an answer
# that the budget cut short (exit 2) fails like a difference.
eqcheck-fpv_chain eqcheck-fpv_top: eqcheck-%: FORCE
	@set -euo pipefail; \
	mkdir -p $(EQ_WORK)/$*; \
	work=$$(cd $(EQ_WORK)/$* && pwd -P); \
	rm -rf $$work/in $$work/report.json $$work/eqcheck.log; \
	mkdir -p $$work/in; \
	for library in $(EQ_LIBS_$*); do \
	  [ -f $$library ] || { echo "eqcheck: $* has no library $$library"; exit 1; }; \
	done; \
	libraries="$(call eq_quoted,$(foreach library,$(EQ_LIBS_$*),$(realpath $(library))))"; \
	netlist=$(or $(EQ_NETLIST),$$(scripts/level_netlist.sh $* $(EQ_WORK)/netlists)); \
	echo "eqcheck: $* reference from the RTL"; \
	$(SYNTH) ref --top $* $(foreach library,$(EQ_LIBS_$*),--lib $(library)) $(EQ_BOXES_$*) --remove-port scan_out \
	  -o $$work/in/ref.v --findings $$work/in/ref.findings $(EQ_SOURCES_$*) > $$work/ref.log 2>&1 \
	  || { tail -20 $$work/ref.log; exit 1; }; \
	echo "eqcheck: $* netlist $$netlist without scan_out"; \
	python3 tools/eqcheck/remove_ports.py --top $* --port scan_out $$netlist $$work/in/net.v; \
	hints=""; \
	if [ -d $(BUILD)/$*/synth/stages ]; then \
	  cp -r $(BUILD)/$*/synth/stages $$work/in/stages; \
	  hints="'in/stages'"; \
	fi; \
	sed -e "s|@TOP@|$*|" -e "s|@LIBS@|$$libraries|" -e "s|@CLOCKS@|$(call eq_quoted,$(EQ_CLOCKS_$*))|" \
	  -e "s|@HINTS@|$$hints|" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@WALL@|$(EQ_WALL_S)|" \
	  tools/eqcheck/job.yaml > $$work/job.yaml; \
	echo "eqcheck: $* proving in $$work, budget $(EQ_WALL_S) s"; \
	start=$$SECONDS; \
	status=0; \
	(cd $$work && $(EQ) --config job.yaml > run.log 2>&1) || status=$$?; \
	grep -h 'Verdict' $$work/run.log | tail -1 | cut -c1-400 || tail -5 $$work/run.log; \
	echo "eqcheck: $* exit $$status after $$((SECONDS - start)) s" | tee $$work/result.txt; \
	[ $$status -eq 0 ]
