# Tool commands and synthesis rules

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQ ?= eqcheck

# Share of the machine for one tool run
TOOL_THREADS ?= 4

# Kit views
KIT_DIR ?= $(BUILD)/kit
SLOW_CELLS := $(KIT_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CHAIN_MEMORIES := RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_MEMORIES := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# Partition view for the top, once the partition has been laid out
CHAIN_VIEW_SLOW ?= $(BUILD)/fpv_chain/views/fpv_chain_slow_1p08V_125C.lib
CHAIN_LIB := $(wildcard $(CHAIN_VIEW_SLOW))

# Parameter overrides of the partition, for trial builds only (TAPS=96)
CHAIN_PARAMETERS ?=

CHAIN_SYNTH := $(BUILD)/fpv_chain/synth
TOP_SYNTH := $(BUILD)/fpv_top/synth
# RTL folder, which a patched copy may replace
RTL_DIR ?= rtl
export RTL_DIR
CHAIN_SOURCES = $(sort $(wildcard $(RTL_DIR)/common/*.v $(RTL_DIR)/chain/*.v))
TOP_SOURCES = $(sort $(wildcard $(RTL_DIR)/common/*.v $(RTL_DIR)/top/*.v)) $(RTL_DIR)/chain/fpv_chain.v

.PHONY: synth synth-fpv_chain synth-fpv_top tools-check FORCE

# Check that every tool of the flow runs, and print its version
tools-check:
	@$(SYNTH) --version
	@$(PNR) --version
	@$(SIM) --version
	@$(EQ) --version

synth: synth-fpv_chain synth-fpv_top
synth-fpv_chain: $(CHAIN_SYNTH)/fpv_chain.v
synth-fpv_top: $(TOP_SYNTH)/fpv_top.v

# Content stamps: each holds the hashes of a build's inputs and is rewritten only when they
# change, so a netlist is rebuilt for new content and not for a newer time stamp
define content_stamp
	@mkdir -p $(@D)
	@{ $(SYNTH) --version; echo "parameters: $(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

$(CHAIN_SYNTH)/inputs.sha256: $(KIT_DIR)/approved.txt FORCE
	$(call content_stamp,tools/tools.mk tools/synth_fpv_chain.tcl tools/unit_counts.py constraints/fpv_chain.func.sdc /opt/signoff/sdc.tcl $(SLOW_CELLS) $(CHAIN_MEMORIES:%=$(SRAM_LIB)/%_slow_1p08V_125C.lib) $(CHAIN_SOURCES),$(CHAIN_PARAMETERS))

$(TOP_SYNTH)/inputs.sha256: $(KIT_DIR)/approved.txt FORCE
	$(call content_stamp,tools/tools.mk tools/synth_fpv_top.tcl tools/unit_counts.py constraints/fpv_top.func.sdc /opt/signoff/sdc.tcl $(SLOW_CELLS) $(TOP_MEMORIES:%=$(SRAM_LIB)/%_slow_1p08V_125C.lib) $(CHAIN_LIB) $(TOP_SOURCES),)

# Partition
$(CHAIN_SYNTH)/fpv_chain.v: $(CHAIN_SYNTH)/inputs.sha256
	rm -rf $@ $(@D)/stages $(@D)/counts.txt
	$(SYNTH) tools/synth_fpv_chain.tcl $(@D) $(KIT_DIR) $(TOOL_THREADS) $(CHAIN_PARAMETERS) > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(@D)/synth.log
	python3 tools/unit_counts.py --top fpv_chain --flat $@ --hier $(@D)/fpv_chain.hier.v --lib $(SLOW_CELLS) \
	  $(CHAIN_MEMORIES:%=--macro-lib $(SRAM_LIB)/%_slow_1p08V_125C.lib) -o $(@D)/counts.txt
	cat $(@D)/counts.txt

# Top, with the partition as a hardened block
$(TOP_SYNTH)/fpv_top.v: $(TOP_SYNTH)/inputs.sha256
	rm -rf $@ $(@D)/stages $(@D)/counts.txt
	$(SYNTH) tools/synth_fpv_top.tcl $(@D) $(KIT_DIR) $(TOOL_THREADS) $(or $(CHAIN_LIB),none) > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(@D)/synth.log
	python3 tools/unit_counts.py --top fpv_top --flat $@ --hier $(@D)/fpv_top.hier.v --lib $(SLOW_CELLS) \
	  $(TOP_MEMORIES:%=--macro-lib $(SRAM_LIB)/%_slow_1p08V_125C.lib) \
	  $(if $(CHAIN_LIB),--macro-lib $(CHAIN_LIB),--blackbox rtl/chain/fpv_chain.v:fpv_chain) -o $(@D)/counts.txt
	cat $(@D)/counts.txt

FORCE:

# Equivalence proof of each level
include tools/eqcheck.mk
