# Metal-only ECO of Release 2.0's partition: layout, views, hand-off and checks

# Release 2.0's final layouts must be rebuilt exactly before the ECO starts from them
ECO_START_SUMS := eco/release-2.0.sha256

define eco_check_sum
	@recorded=$$(awk -v level=$(1) '$$2 == level { print $$1 }' $(ECO_START_SUMS)); \
	actual=$$(sha256sum < $(2) | cut -d' ' -f1); \
	if [ "$$actual" != "$$recorded" ]; then \
	  echo "eco: $(2) has sum $$actual, not Release 2.0's $$recorded"; exit 1; \
	fi; \
	echo "eco: $(2) is Release 2.0's layout ($${actual:0:8})"
endef

# The check runs on every call, and its stamp changes only with the sums, so that a rebuilt but equal
# layout does not start the ECO again
$(ECO_BUILD)/start.ok: $(CHAIN_BUILD)/final.def $(TOP_BUILD)/final.def $(ECO_START_SUMS) FORCE
	$(call eco_check_sum,fpv_chain,$(CHAIN_BUILD)/final.def)
	$(call eco_check_sum,fpv_top,$(TOP_BUILD)/final.def)
	@mkdir -p $(@D)
	@cp $(ECO_START_SUMS) $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ECO stage of the partition on Release 2.0's final database. The new database stands in for the
# one that the flow's timing ECO writes, so the flow's later stages run in the ECO's build folder.
$(ECO_BUILD)/fpv_chain/eco.odb: $(ECO_BUILD)/start.ok $(CHAIN_BUILD)/final.odb eco/fpv_chain.tcl flow/common/eco_procs.tcl
	@mkdir -p $(@D)
	@rm -f $(@D)/final.odb
	@echo "eco: fpv_chain on $(CHAIN_BUILD)/final.odb"
	@LEVEL_BUILD=$(@D) KIT_DIR=$(KIT_DIR) THREADS=$(LAYOUT_THREADS) ECO_START=$(CHAIN_BUILD)/final.odb \
	  SDC=$(CHAIN_SDC) SHIFT_SDC=$(CHAIN_SHIFT_SDC) PARTITION_BUILD=$(@D) CORNERS="$(REPAIR_CORNERS)" OPENROAD=$(OPENROAD) \
	  $(if $(LAYOUT_CPUS),taskset -c $(LAYOUT_CPUS)) $(PNR) -exit eco/fpv_chain.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -30 $(@D)/eco.log; echo "eco: fpv_chain failed, see $(@D)/eco.log"; exit 1; }
	@grep '^eco: ' $(@D)/eco.log
	@cp $(CHAIN_BUILD)/scan_chains.txt $(CHAIN_BUILD)/spare_cells.txt $(@D)/

# The top's layout does not change: its timing ECO database is taken over as it is, and the flow's
# final stage writes it again around the partition's new views
$(ECO_BUILD)/fpv_top/eco.odb: $(ECO_BUILD)/start.ok $(TOP_BUILD)/eco.odb
	@mkdir -p $(@D)
	@rm -f $(@D)/final.odb
	cp $(TOP_BUILD)/eco.odb $@
	cp $(TOP_BUILD)/eco.def $(@D)/eco.def
	@cp $(TOP_BUILD)/scan_chains.txt $(TOP_BUILD)/spare_cells.txt $(@D)/

# The top's frozen start: Release 2.0's top as a database of the open tools, which sign-off reads,
# because its final DEF is the very layout that the ECO's sign-off reads again
$(TOP_BUILD)/start.odb: $(ECO_BUILD)/start.ok $(TOP_BUILD)/final.def eco/start_db.tcl
	@echo "eco: fpv_top start database"
	@START_LEFS="$(TOP_STREAM_LEFS)" START_DEF=$(TOP_BUILD)/final.def START_ODB=$@ \
	  $(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS) eco/start_db.tcl > $(TOP_BUILD)/start.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/start.log; exit 1; }

# Later stages of the ECO's levels, made by the flow's own rules in the ECO's build folder
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) KIT_DIR=$(abspath $(KIT_DIR)) RTL_DIR=$(ECO_BUILD)/rtl \
  -o $(ECO_BUILD)/fpv_chain/eco.odb -o $(ECO_BUILD)/fpv_top/eco.odb

.PHONY: eco eco-fpv_chain eco-fpv_top eco-handoff eco-checks eco-lef-diff eco-nets eco-frozen eco-equivalence-release eco-insertion

# Nets whose wiring the ECO changed, against the nets that it touched
eco-nets:
	python3 scripts/def_net_changes.py $(CHAIN_BUILD)/final.def $(ECO_BUILD)/fpv_chain/final.def \
	  --touched $(ECO_BUILD)/fpv_chain/eco_touched.txt

# The ECO's netlist against Release 2.0's RTL, a proof that must fail
eco-equivalence-release:
	@echo "eco: the ECO's partition netlist against Release 2.0's RTL, log in $(ECO_BUILD)/equivalence-release.log"
	@if $(ECO_MAKE) equivalence-fpv_chain RTL_DIR=rtl EQ_WORK=$(abspath $(ECO_BUILD))/equivalence-release \
	    > $(ECO_BUILD)/equivalence-release.log 2>&1; then \
	  tail -3 $(ECO_BUILD)/equivalence-release.log; echo "eco: the proof against Release 2.0's RTL passed"; exit 1; \
	fi; \
	grep -i 'verdict' $(ECO_BUILD)/equivalence-release.log | tail -1 | cut -c1-300; \
	echo "eco: the proof against Release 2.0's RTL failed, as it must"

# The partition's clk_core insertion delay in its timing views, before and after the ECO
eco-insertion:
	@for corner in $(MODEL_CORNERS); do \
	  for view in fpv_chain_$$corner fpv_chain_shift_$$corner; do \
	    echo "eco: $$view"; \
	    python3 scripts/liberty_changes.py --insertion clk_core $(CHAIN_VIEWS)/$$view.lib \
	      $(ECO_BUILD)/fpv_chain/views/$$view.lib || exit 1; \
	  done; \
	done

# Frozen tables of both ECO configurations, a minute each. The goals on their figures need the
# bench's and the layout's figures too, so they are judged by the whole sign-off runs.
eco-frozen:
	@status=0; \
	for config in $(ECO_CONFIGS); do \
	  signoff run signoff/$$config.toml --only frozen --out $(BUILD)/signoff/frozen_$$config -j $(THREADS) || status=1; \
	done; \
	exit $$status

eco: eco-fpv_chain eco-fpv_top

eco-fpv_chain: $(ECO_BUILD)/fpv_chain/eco.odb $(ECO_BUILD)/rtl/applied
	$(ECO_MAKE) synth-fpv_chain $(ECO_BUILD)/fpv_chain/final.gds abstract $(ECO_BUILD)/fpv_chain/final.pg.v
	$(MAKE) --no-print-directory eco-lef-diff

# The partition's abstract keeps every pin. Its difference from Release 2.0's is printed.
eco-lef-diff:
	@diff $(CHAIN_VIEWS)/fpv_chain.lef $(ECO_BUILD)/fpv_chain/views/fpv_chain.lef > $(ECO_BUILD)/fpv_chain/lef.diff; \
	echo "eco: the partition's abstract differs from Release 2.0's in $$(grep -c '^[<>]' $(ECO_BUILD)/fpv_chain/lef.diff) lines"; \
	python3 scripts/lef_pins.py $(CHAIN_VIEWS)/fpv_chain.lef $(ECO_BUILD)/fpv_chain/views/fpv_chain.lef

eco-fpv_top: eco-fpv_chain $(ECO_BUILD)/fpv_top/eco.odb $(TOP_BUILD)/start.odb
	$(ECO_MAKE) synth-fpv_top $(ECO_BUILD)/fpv_top/final.gds top_abstract resolved_sdc supply_netlist
	$(call eco_check_sum,fpv_top,$(ECO_BUILD)/fpv_top/final.def)

# Hand-off views of the ECO's levels
eco-handoff: eco
	$(ECO_MAKE) build-handoff HANDOFF=$(abspath $(HANDOFF))

# Project checks on the ECO's layouts. The floorplan check reads the final DEF, since the ECO
# writes no placed one, and the drop comes from the ECO configurations' sign-off runs.
ECO_CONFIGS := fpv_chain_eco2 fpv_top_eco2
ECO_SIGNOFF_RUNS = $(ECO_CONFIGS:%=$(abspath $(BUILD))/signoff/%)
ECO_CHECKS := $(SIGNOFF_CHECKS)
ECO_CHECK = $(ECO_MAKE) LAYOUT_STAGES="eco final" FLOORPLAN_STAGE=final IR_RUNS="$(ECO_SIGNOFF_RUNS)"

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
