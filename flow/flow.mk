# Layout stages

LAYOUT_THREADS ?= $(THREADS)
LAYOUT_CPUS ?=
OPENROAD ?= openroad
IMAGE_CONVERT ?= convert

KIT_DIR ?= $(BUILD)/kit
CHAIN_BUILD := $(BUILD)/fpv_chain
TOP_BUILD := $(BUILD)/fpv_top
CHAIN_SDC ?= constraints/fpv_chain.func.sdc
TOP_SDC ?= constraints/fpv_top.func.sdc
CHAIN_SHIFT_SDC ?= constraints/fpv_chain.shift.sdc
TOP_SHIFT_SDC ?= constraints/fpv_top.shift.sdc
CHAIN_VIEWS := $(CHAIN_BUILD)/views
TOP_VIEWS := $(TOP_BUILD)/views
MODEL_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SDC_MODES := func shift
RESOLVED_SDC := $(foreach mode,$(SDC_MODES),$(foreach corner,$(MODEL_CORNERS),\
  $(CHAIN_VIEWS)/fpv_chain_$(mode)_$(corner).sdc $(TOP_VIEWS)/fpv_top_$(mode)_$(corner).sdc))

FLOW_COMMON := flow/common/setup.tcl flow/common/floorplan.tcl flow/common/tracks.tcl
REPAIR_CORNERS := slow fast
PDK_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef

# Stream a routed level to GDS: level, LEF files, GDS files of its cells
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
CELL_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef
CHAIN_STREAM_LEFS := $(CELL_LEFS) $(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
CHAIN_STREAM_GDS := $(KIT_GDS) $(SRAM_GDS)/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
TOP_STREAM_LEFS := $(CHAIN_STREAM_LEFS) $(PDK_LIBS)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(PDK_LIBS)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(CHAIN_VIEWS)/fpv_chain.lef
TOP_STREAM_GDS := $(CHAIN_STREAM_GDS) $(SRAM_GDS)/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
  $(SRAM_GDS)/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $(CHAIN_BUILD)/final.gds
define stream_gds
	@echo "layout: $(1) gds"
	@$(PYTHON_EXE) flow/common/gds.py --def $(BUILD)/$(1)/final.def --top $(1) \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  $(foreach lef,$(2),--lef $(abspath $(lef))) $(foreach gds,$(3),--gds $(abspath $(gds))) \
	  --out $(BUILD)/$(1)/final.gds > $(BUILD)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/gds.log; echo "layout: $(1) gds failed, see $(BUILD)/$(1)/gds.log"; exit 1; }
endef

# Run one layout stage: level, stage, log suffix, further environment
define layout_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "layout: $(1) $(2)$(3)"
	@LEVEL_BUILD=$(BUILD)/$(1) KIT_DIR=$(KIT_DIR) THREADS=$(LAYOUT_THREADS) \
	  NETLIST=$(BUILD)/$(1)/synth/$(1).v SDC=$(if $(filter fpv_chain,$(1)),$(CHAIN_SDC),$(TOP_SDC)) \
	  SHIFT_SDC=$(if $(filter fpv_chain,$(1)),$(CHAIN_SHIFT_SDC),$(TOP_SHIFT_SDC)) \
	  PARTITION_BUILD=$(CHAIN_BUILD) OPENROAD=$(OPENROAD) $(4) \
	  $(if $(LAYOUT_CPUS),taskset -c $(LAYOUT_CPUS)) $(PNR) -exit flow/$(1)/$(2).tcl \
	  > $(BUILD)/$(1)/$(2)$(3).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2)$(3).log; echo "layout: $(1) $(2)$(3) failed, see $(BUILD)/$(1)/$(2)$(3).log"; exit 1; }
endef

# Extract one level's final layout at one corner: level, corner. The open timer's extraction runs
# here, because the router's own has no way to scale its result to a corner's RC.
define extract_corner
	@echo "layout: $(1) parasitics_$(2)"
	@LEVEL=$(1) LEVEL_BUILD=$(BUILD)/$(1) THREADS=$(LAYOUT_THREADS) PARTITION_BUILD=$(CHAIN_BUILD) CORNER=$(2) \
	  $(OPENROAD) -exit -no_init flow/common/parasitics.tcl > $(BUILD)/$(1)/parasitics_$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/parasitics_$(2).log; echo "layout: $(1) parasitics_$(2) failed, see $(BUILD)/$(1)/parasitics_$(2).log"; exit 1; }
endef

# Final stage: write the layout, extract it at each corner, then time it on those extractions
define final_stage
	$(call layout_stage,$(1),final,,CORNERS="$(REPAIR_CORNERS)")
	$(call extract_corner,$(1),slow)
	$(call extract_corner,$(1),typ)
	$(call extract_corner,$(1),fast)
	$(call layout_stage,$(1),final_timing,,CORNERS="$(REPAIR_CORNERS)")
endef

# Write one level's constraints resolved on its final layout: level, mode, corner, the two SDC
# files. The open timer that sign-off runs writes them, because the router picks other reference
# registers near the mean clock arrival, which moved port slack by up to 1.2 ps from sign-off's.
define resolve_sdc
	@mkdir -p $(BUILD)/$(1)/views
	@echo "layout: $(1) resolved_sdc_$(2)_$(3)"
	@LEVEL=$(1) LEVEL_BUILD=$(BUILD)/$(1) KIT_DIR=$(KIT_DIR) THREADS=$(LAYOUT_THREADS) \
	  SDC=$(4) SHIFT_SDC=$(5) PARTITION_BUILD=$(CHAIN_BUILD) MODE=$(2) CORNER=$(firstword $(subst _, ,$(3))) \
	  $(OPENROAD) -exit -no_init flow/common/resolved_sdc.tcl > $(BUILD)/$(1)/resolved_sdc_$(2)_$(3).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/resolved_sdc_$(2)_$(3).log; echo "layout: $(1) resolved_sdc_$(2)_$(3) failed, see $(BUILD)/$(1)/resolved_sdc_$(2)_$(3).log"; exit 1; }
endef

.PHONY: floorplan grid place cts route final gds abstract images placed_images

floorplan: $(CHAIN_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan.odb
grid: $(CHAIN_BUILD)/grid.odb $(TOP_BUILD)/grid.odb
place: $(CHAIN_BUILD)/place.odb $(TOP_BUILD)/place.odb
cts: $(CHAIN_BUILD)/cts.odb $(TOP_BUILD)/cts.odb
route: $(CHAIN_BUILD)/route.odb $(TOP_BUILD)/route.odb
final: $(CHAIN_BUILD)/final.odb $(TOP_BUILD)/final.odb
gds: $(CHAIN_BUILD)/final.gds $(TOP_BUILD)/final.gds
abstract: $(CHAIN_VIEWS)/fpv_chain.lef $(MODEL_CORNERS:%=$(CHAIN_VIEWS)/fpv_chain_%.lib) \
  $(MODEL_CORNERS:%=$(CHAIN_VIEWS)/fpv_chain_shift_%.lib)
placed_images: doc/images/fpv_chain_placed.png doc/images/fpv_top_placed.png

.PHONY: top_abstract resolved_sdc supply_netlist
top_abstract: $(TOP_VIEWS)/fpv_top.lef $(MODEL_CORNERS:%=$(TOP_VIEWS)/fpv_top_%.lib) \
  $(MODEL_CORNERS:%=$(TOP_VIEWS)/fpv_top_shift_%.lib)
resolved_sdc: $(RESOLVED_SDC)
supply_netlist: $(CHAIN_BUILD)/final.pg.v $(TOP_BUILD)/final.pg.v

# Chain partition
$(CHAIN_BUILD)/floorplan.odb: flow/fpv_chain/floorplan.tcl flow/fpv_chain/settings.tcl flow/common/scan.tcl $(FLOW_COMMON) \
    $(CHAIN_BUILD)/synth/fpv_chain.v $(CHAIN_SDC) $(KIT_DIR)/approved.txt
	$(call layout_stage,fpv_chain,floorplan)

$(CHAIN_BUILD)/grid.odb: $(CHAIN_BUILD)/floorplan.odb flow/fpv_chain/grid.tcl
	$(call layout_stage,fpv_chain,grid)

$(CHAIN_BUILD)/place.odb: $(CHAIN_BUILD)/grid.odb flow/fpv_chain/place.tcl flow/common/scan.tcl \
    flow/common/spares.tcl flow/common/report.tcl
	$(call layout_stage,fpv_chain,place)

$(CHAIN_BUILD)/cts.odb: $(CHAIN_BUILD)/place.odb flow/fpv_chain/cts.tcl flow/common/clock.tcl $(CHAIN_SDC)
	$(call layout_stage,fpv_chain,cts,,CORNERS="$(REPAIR_CORNERS)")

$(CHAIN_BUILD)/route.odb: $(CHAIN_BUILD)/cts.odb flow/fpv_chain/route.tcl flow/common/route.tcl
	$(call layout_stage,fpv_chain,route,,CORNERS="$(REPAIR_CORNERS)")

$(CHAIN_BUILD)/eco.odb: $(CHAIN_BUILD)/route.odb flow/fpv_chain/eco.tcl flow/common/route.tcl flow/common/parasitics.tcl
	$(call layout_stage,fpv_chain,eco,,CORNERS="$(REPAIR_CORNERS)")

$(CHAIN_BUILD)/final.odb: $(CHAIN_BUILD)/eco.odb flow/fpv_chain/final.tcl flow/fpv_chain/final_timing.tcl flow/common/parasitics.tcl
	$(call final_stage,fpv_chain)

$(CHAIN_BUILD)/final.gds: $(CHAIN_BUILD)/final.odb flow/common/gds.py
	$(call stream_gds,fpv_chain,$(CHAIN_STREAM_LEFS),$(CHAIN_STREAM_GDS))

$(CHAIN_VIEWS)/fpv_chain.lef: $(CHAIN_BUILD)/final.odb flow/fpv_chain/abstract.tcl
	$(call layout_stage,fpv_chain,abstract)

$(CHAIN_BUILD)/final.pg.v: $(CHAIN_BUILD)/final.odb flow/fpv_chain/netlist.tcl
	$(call layout_stage,fpv_chain,netlist)

# One corner a session, so that no view takes another corner's delays
$(CHAIN_VIEWS)/fpv_chain_%.lib: $(CHAIN_BUILD)/final.odb flow/fpv_chain/timing_model.tcl flow/common/model_loads.tcl $(CHAIN_SDC)
	$(call layout_stage,fpv_chain,timing_model,_$*,CORNER=$(firstword $(subst _, ,$*)))

# Shift views come from the shift constraints, with scan_en and test_mode held
$(CHAIN_VIEWS)/fpv_chain_shift_%.lib: $(CHAIN_BUILD)/final.odb flow/fpv_chain/timing_model.tcl flow/common/model_loads.tcl \
    $(CHAIN_SHIFT_SDC)
	$(call layout_stage,fpv_chain,timing_model,_shift_$*,CORNER=$(firstword $(subst _, ,$*)) MODE=shift)

# Constraints as sign-off resolves them, one mode and corner a session, because each corner's
# port budgets count from a reference register of its own
$(CHAIN_VIEWS)/fpv_chain_func_%.sdc: $(CHAIN_BUILD)/final.odb flow/common/resolved_sdc.tcl $(CHAIN_SDC)
	$(call resolve_sdc,fpv_chain,func,$*,$(CHAIN_SDC),$(CHAIN_SHIFT_SDC))

$(CHAIN_VIEWS)/fpv_chain_shift_%.sdc: $(CHAIN_BUILD)/final.odb flow/common/resolved_sdc.tcl $(CHAIN_SHIFT_SDC)
	$(call resolve_sdc,fpv_chain,shift,$*,$(CHAIN_SDC),$(CHAIN_SHIFT_SDC))

# Top level
$(TOP_BUILD)/floorplan.odb: flow/fpv_top/floorplan.tcl flow/fpv_top/settings.tcl flow/common/scan.tcl $(FLOW_COMMON) \
    $(TOP_BUILD)/synth/fpv_top.v $(TOP_SDC) $(KIT_DIR)/approved.txt $(CHAIN_VIEWS)/fpv_chain.lef $(CHAIN_VIEWS)/fpv_chain_slow_1p08V_125C.lib
	$(call layout_stage,fpv_top,floorplan)

$(TOP_BUILD)/grid.odb: $(TOP_BUILD)/floorplan.odb flow/fpv_top/grid.tcl
	$(call layout_stage,fpv_top,grid)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/grid.odb flow/fpv_top/place.tcl flow/common/scan.tcl \
    flow/common/spares.tcl flow/common/report.tcl
	$(call layout_stage,fpv_top,place)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/place.odb flow/fpv_top/cts.tcl flow/common/clock.tcl $(TOP_SDC) \
    $(MODEL_CORNERS:%=$(CHAIN_VIEWS)/fpv_chain_%.lib) $(MODEL_CORNERS:%=$(CHAIN_VIEWS)/fpv_chain_shift_%.lib)
	$(call layout_stage,fpv_top,cts,,CORNERS="$(REPAIR_CORNERS)")

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/cts.odb flow/fpv_top/route.tcl flow/common/route.tcl
	$(call layout_stage,fpv_top,route,,CORNERS="$(REPAIR_CORNERS)")

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb flow/fpv_top/eco.tcl flow/common/route.tcl flow/common/parasitics.tcl
	$(call layout_stage,fpv_top,eco,,CORNERS="$(REPAIR_CORNERS)")

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/eco.odb flow/fpv_top/final.tcl flow/fpv_top/final_timing.tcl flow/common/parasitics.tcl
	$(call final_stage,fpv_top)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(CHAIN_BUILD)/final.gds flow/common/gds.py
	$(call stream_gds,fpv_top,$(TOP_STREAM_LEFS),$(TOP_STREAM_GDS))

$(TOP_VIEWS)/fpv_top.lef: $(TOP_BUILD)/final.odb flow/fpv_top/abstract.tcl $(CHAIN_VIEWS)/fpv_chain.lef
	$(call layout_stage,fpv_top,abstract)

$(TOP_BUILD)/final.pg.v: $(TOP_BUILD)/final.odb flow/fpv_top/netlist.tcl $(CHAIN_VIEWS)/fpv_chain.lef \
    $(CHAIN_VIEWS)/fpv_chain_slow_1p08V_125C.lib
	$(call layout_stage,fpv_top,netlist)

$(TOP_VIEWS)/fpv_top_%.lib: $(TOP_BUILD)/final.odb flow/fpv_top/timing_model.tcl flow/common/model_loads.tcl $(TOP_SDC) \
    $(CHAIN_VIEWS)/fpv_chain.lef $(CHAIN_VIEWS)/fpv_chain_%.lib
	$(call layout_stage,fpv_top,timing_model,_$*,CORNER=$(firstword $(subst _, ,$*)))

$(TOP_VIEWS)/fpv_top_shift_%.lib: $(TOP_BUILD)/final.odb flow/fpv_top/timing_model.tcl flow/common/model_loads.tcl \
    $(TOP_SHIFT_SDC) $(CHAIN_VIEWS)/fpv_chain.lef $(CHAIN_VIEWS)/fpv_chain_shift_%.lib
	$(call layout_stage,fpv_top,timing_model,_shift_$*,CORNER=$(firstword $(subst _, ,$*)) MODE=shift)

$(TOP_VIEWS)/fpv_top_func_%.sdc: $(TOP_BUILD)/final.odb flow/common/resolved_sdc.tcl $(TOP_SDC) \
    $(CHAIN_VIEWS)/fpv_chain.lef $(CHAIN_VIEWS)/fpv_chain_%.lib
	$(call resolve_sdc,fpv_top,func,$*,$(TOP_SDC),$(TOP_SHIFT_SDC))

$(TOP_VIEWS)/fpv_top_shift_%.sdc: $(TOP_BUILD)/final.odb flow/common/resolved_sdc.tcl $(TOP_SHIFT_SDC) \
    $(CHAIN_VIEWS)/fpv_chain.lef $(CHAIN_VIEWS)/fpv_chain_%.lib
	$(call resolve_sdc,fpv_top,shift,$*,$(TOP_SDC),$(TOP_SHIFT_SDC))

# Pictures of the placed and routed levels, drawn from the DEF and reduced to a small palette
IMAGE_LEFS := $(TOP_STREAM_LEFS)
images: doc/images/fpv_chain_routed.png doc/images/fpv_top_routed.png

# Draw one picture: level, stage file, stage kind, width
define layout_image
	@mkdir -p doc/images
	@echo "layout: $(1) $(2) picture"
	@QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(BUILD)/$(1)/$(2).def IMAGE_STAGE=$(3) \
	  IMAGE_FILE=$(BUILD)/$(1)/$(2).png IMAGE_WIDTH=$(4) $(OPENROAD) -exit flow/common/image.tcl > $(BUILD)/$(1)/image.log 2>&1 \
	  || { tail -5 $(BUILD)/$(1)/image.log; exit 1; }
	@$(IMAGE_CONVERT) $(BUILD)/$(1)/$(2).png -colors 16 PNG8:$@
endef

doc/images/fpv_chain_placed.png: $(CHAIN_BUILD)/place.odb flow/common/image.tcl
	$(call layout_image,fpv_chain,place,placed,900)

doc/images/fpv_top_placed.png: $(TOP_BUILD)/place.odb flow/common/image.tcl
	$(call layout_image,fpv_top,place,placed,2400)

doc/images/fpv_chain_routed.png: $(CHAIN_BUILD)/final.odb flow/common/image.tcl
	$(call layout_image,fpv_chain,final,routed,900)

doc/images/fpv_top_routed.png: $(TOP_BUILD)/final.odb flow/common/image.tcl
	$(call layout_image,fpv_top,final,routed,2400)
