# Functional ECO of Release 1.1: patched copies of the sources

ECO_BUILD := $(BUILD)/eco
ECO_RTL_PATCHES := $(sort $(wildcard eco/rtl_*.patch))
ECO_TB_PATCHES := $(sort $(wildcard eco/tb_*.patch))
ECO_MODEL_PATCHES := $(sort $(wildcard eco/model_*.patch))

.PHONY: eco-sources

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

eco-fpv_top: eco-fpv_chain
	$(MAKE) --no-print-directory $(ECO_BUILD)/fpv_top/eco.odb
	$(ECO_MAKE) synth-fpv_top $(ECO_BUILD)/fpv_top/final.gds top_abstract resolved_sdc supply_netlist
	cmp $(TOP_VIEWS)/fpv_top.lef $(ECO_BUILD)/fpv_top/views/fpv_top.lef
	@echo "eco: the top's abstract is unchanged"

# Hand-off views of the ECO'd levels, in build/eco/handoff
.PHONY: eco-handoff eco-checks eco-liberty-changes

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
