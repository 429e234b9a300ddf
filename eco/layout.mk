# Functional ECO of Release 3.0's top: layout, views, hand-off and checks

# Release 3.0's final layouts must be rebuilt exactly before the ECO starts from them
ECO_START_SUMS := eco/release-3.0.sha256

define eco_check_sum
	@recorded=$$(awk -v level=$(1) '$$2 == level { print $$1 }' $(ECO_START_SUMS)); \
	actual=$$(sha256sum < $(2) | cut -d' ' -f1); \
	if [ "$$actual" != "$$recorded" ]; then \
	  echo "eco: $(2) has sum $$actual, not Release 3.0's $$recorded"; exit 1; \
	fi; \
	echo "eco: $(2) is Release 3.0's layout ($${actual:0:8})"
endef

# The check runs on every call, and its stamp changes only with the sums, so that a rebuilt but equal
# layout does not start the ECO again
$(ECO_BUILD)/start.ok: $(CHAIN_BUILD)/final.def $(TOP_BUILD)/final.def $(ECO_START_SUMS) FORCE
	$(call eco_check_sum,fpv_chain,$(CHAIN_BUILD)/final.def)
	$(call eco_check_sum,fpv_top,$(TOP_BUILD)/final.def)
	@mkdir -p $(@D)
	@cp $(ECO_START_SUMS) $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The partition's layout does not change, so the ECO's build folder reads Release 3.0's partition
$(ECO_BUILD)/fpv_chain: $(ECO_BUILD)/start.ok
	ln -sfn ../fpv_chain $@

# ECO stage of the top on Release 3.0's final database. The new database stands in for the one
# that the flow's timing ECO writes, so the flow's later stages run in the ECO's build folder.
$(ECO_BUILD)/fpv_top/eco.odb: $(ECO_BUILD)/start.ok $(TOP_BUILD)/final.odb eco/fpv_top.tcl flow/common/eco_procs.tcl \
    | $(ECO_BUILD)/fpv_chain
	@mkdir -p $(@D)
	@rm -f $(@D)/final.odb
	@echo "eco: fpv_top on $(TOP_BUILD)/final.odb"
	@LEVEL_BUILD=$(@D) KIT_DIR=$(KIT_DIR) THREADS=$(LAYOUT_THREADS) ECO_START=$(TOP_BUILD)/final.odb \
	  SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) PARTITION_BUILD=$(CHAIN_BUILD) CORNERS="$(REPAIR_CORNERS)" OPENROAD=$(OPENROAD) \
	  $(if $(LAYOUT_CPUS),taskset -c $(LAYOUT_CPUS)) $(PNR) -exit eco/fpv_top.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -30 $(@D)/eco.log; echo "eco: fpv_top failed, see $(@D)/eco.log"; exit 1; }
	@grep '^eco: ' $(@D)/eco.log
	@cp $(TOP_BUILD)/scan_chains.txt $(TOP_BUILD)/spare_cells.txt $(@D)/

# Frozen starts: Release 3.0's levels as databases of the open tools, which sign-off reads, because
# their final DEFs are the very layouts that the ECO's sign-off reads again (the partition's) or
# that the ECO rewrites (the top's)
$(CHAIN_BUILD)/start.odb $(TOP_BUILD)/start.odb: $(BUILD)/%/start.odb: $(ECO_BUILD)/start.ok $(BUILD)/%/final.def eco/start_db.tcl
	@echo "eco: $* start database"
	@START_LEFS="$(if $(filter fpv_top,$*),$(TOP_STREAM_LEFS),$(CHAIN_STREAM_LEFS))" START_DEF=$(BUILD)/$*/final.def START_ODB=$@ \
	  $(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS) eco/start_db.tcl > $(BUILD)/$*/start.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/start.log; exit 1; }

# Later stages of the top in the ECO's build folder, made by the flow's own rules. The partition's
# files there are Release 3.0's and are never made again.
ECO_CHAIN_FIXED := $(ECO_BUILD)/fpv_chain/synth/fpv_chain.v $(ECO_BUILD)/fpv_chain/final.odb
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) KIT_DIR=$(abspath $(KIT_DIR)) RTL_DIR=$(ECO_BUILD)/rtl \
  -o $(ECO_BUILD)/fpv_top/eco.odb $(ECO_CHAIN_FIXED:%=-o %)

.PHONY: eco eco-fpv_chain eco-fpv_top eco-handoff eco-checks eco-nets eco-frozen eco-equivalence-release

eco: eco-fpv_chain eco-fpv_top

eco-fpv_chain: $(ECO_BUILD)/fpv_chain $(CHAIN_BUILD)/start.odb

eco-fpv_top: eco-fpv_chain eco-sources $(ECO_BUILD)/fpv_top/eco.odb $(TOP_BUILD)/start.odb $(TOP_VIEWS)/fpv_top.lef
	$(ECO_MAKE) synth-fpv_top $(ECO_BUILD)/fpv_top/final.gds top_abstract resolved_sdc supply_netlist
	@cmp $(TOP_VIEWS)/fpv_top.lef $(ECO_BUILD)/fpv_top/views/fpv_top.lef && echo "eco: the top's abstract is unchanged"

# Nets whose wiring the ECO changed, against the nets that it touched
eco-nets:
	python3 scripts/def_net_changes.py $(TOP_BUILD)/final.def $(ECO_BUILD)/fpv_top/final.def \
	  --touched $(ECO_BUILD)/fpv_top/eco_touched.txt

# The ECO's top netlist against Release 3.0's RTL, a proof that must fail
eco-equivalence-release:
	@echo "eco: the ECO's top netlist against Release 3.0's RTL, log in $(ECO_BUILD)/equivalence-release.log"
	@if $(ECO_MAKE) equivalence-fpv_top RTL_DIR=rtl EQ_WORK=$(abspath $(ECO_BUILD))/equivalence-release \
	    > $(ECO_BUILD)/equivalence-release.log 2>&1; then \
	  tail -3 $(ECO_BUILD)/equivalence-release.log; echo "eco: the proof against Release 3.0's RTL passed"; exit 1; \
	fi; \
	grep -i 'verdict' $(ECO_BUILD)/equivalence-release.log | tail -1 | cut -c1-300; \
	echo "eco: the proof against Release 3.0's RTL failed, as it must"

# Frozen tables of both ECO configurations, a minute each. Their goals need figures of a full run.
ECO_CONFIGS := fpv_chain_eco3 fpv_top_eco3

eco-frozen:
	@status=0; \
	for config in $(ECO_CONFIGS); do \
	  signoff run signoff/$$config.toml --only frozen --out $(BUILD)/signoff/frozen_$$config -j $(THREADS) || status=1; \
	done; \
	exit $$status

# Hand-off views of the ECO's levels
eco-handoff: eco
	$(ECO_MAKE) build-handoff HANDOFF=$(abspath $(HANDOFF))

# Project checks on the ECO's layouts. The floorplan check reads the final DEF, since the ECO
# writes no placed one, the drop comes from the ECO configurations' sign-off runs, and the audit
# reads the hand-off netlists from the release's hand-off folder.
ECO_SIGNOFF_RUNS = $(ECO_CONFIGS:%=$(abspath $(BUILD))/signoff/%)
ECO_CHECKS := $(SIGNOFF_CHECKS) reset-paths
ECO_CHECK = $(ECO_MAKE) LAYOUT_STAGES="eco final" FLOORPLAN_STAGE=final IR_RUNS="$(ECO_SIGNOFF_RUNS)" \
  BENCH_DIR=$(ECO_BUILD)/tb HANDOFF=$(abspath $(HANDOFF))

$(ECO_CHECKS:%=eco-%) eco-antenna eco-equivalence-fpv_chain eco-equivalence-fpv_top eco-images: eco-%:
	$(ECO_CHECK) $*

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
