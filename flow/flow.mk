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
CHAIN_VIEWS := $(CHAIN_BUILD)/views
MODEL_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

FLOW_COMMON := flow/common/setup.tcl flow/common/floorplan.tcl flow/common/tracks.tcl
REPAIR_CORNERS := slow fast
PDK_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef

# Run one layout stage: level, stage, log suffix, further environment
define layout_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "layout: $(1) $(2)$(3)"
	@LEVEL_BUILD=$(BUILD)/$(1) KIT_DIR=$(KIT_DIR) THREADS=$(LAYOUT_THREADS) \
	  NETLIST=$(BUILD)/$(1)/synth/$(1).v SDC=$(if $(filter fpv_chain,$(1)),$(CHAIN_SDC),$(TOP_SDC)) \
	  PARTITION_BUILD=$(CHAIN_BUILD) $(4) \
	  $(if $(LAYOUT_CPUS),taskset -c $(LAYOUT_CPUS)) $(PNR) -exit flow/$(1)/$(2).tcl \
	  > $(BUILD)/$(1)/$(2)$(3).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2)$(3).log; echo "layout: $(1) $(2)$(3) failed, see $(BUILD)/$(1)/$(2)$(3).log"; exit 1; }
endef

.PHONY: floorplan grid place cts abstract images

floorplan: $(CHAIN_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan.odb
grid: $(CHAIN_BUILD)/grid.odb $(TOP_BUILD)/grid.odb
place: $(CHAIN_BUILD)/place.odb $(TOP_BUILD)/place.odb
cts: $(CHAIN_BUILD)/cts.odb
abstract: $(CHAIN_VIEWS)/fpv_chain.lef $(MODEL_CORNERS:%=$(CHAIN_VIEWS)/fpv_chain_%.lib)
images: doc/images/fpv_chain_placed.png doc/images/fpv_top_placed.png

# Chain partition
$(CHAIN_BUILD)/floorplan.odb: flow/fpv_chain/floorplan.tcl flow/fpv_chain/settings.tcl flow/common/scan.tcl $(FLOW_COMMON) \
    $(CHAIN_BUILD)/synth/fpv_chain.v $(CHAIN_SDC) $(KIT_DIR)/approved.txt
	$(call layout_stage,fpv_chain,floorplan)

$(CHAIN_BUILD)/grid.odb: $(CHAIN_BUILD)/floorplan.odb flow/fpv_chain/grid.tcl
	$(call layout_stage,fpv_chain,grid)

$(CHAIN_BUILD)/place.odb: $(CHAIN_BUILD)/grid.odb flow/fpv_chain/place.tcl flow/common/scan.tcl flow/common/report.tcl
	$(call layout_stage,fpv_chain,place)

$(CHAIN_BUILD)/cts.odb: $(CHAIN_BUILD)/place.odb flow/fpv_chain/cts.tcl flow/common/clock.tcl $(CHAIN_SDC)
	$(call layout_stage,fpv_chain,cts,,CORNERS="$(REPAIR_CORNERS)")

$(CHAIN_VIEWS)/fpv_chain.lef: $(CHAIN_BUILD)/place.odb flow/fpv_chain/abstract.tcl
	$(call layout_stage,fpv_chain,abstract)

# One corner a session, so that no view takes another corner's delays
$(CHAIN_VIEWS)/fpv_chain_%.lib: $(CHAIN_BUILD)/place.odb flow/fpv_chain/timing_model.tcl $(CHAIN_SDC)
	$(call layout_stage,fpv_chain,timing_model,_$*,CORNER=$(firstword $(subst _, ,$*)))

# Top level
$(TOP_BUILD)/floorplan.odb: flow/fpv_top/floorplan.tcl flow/fpv_top/settings.tcl flow/common/scan.tcl $(FLOW_COMMON) \
    $(TOP_BUILD)/synth/fpv_top.v $(TOP_SDC) $(KIT_DIR)/approved.txt $(CHAIN_VIEWS)/fpv_chain.lef $(CHAIN_VIEWS)/fpv_chain_slow_1p08V_125C.lib
	$(call layout_stage,fpv_top,floorplan)

$(TOP_BUILD)/grid.odb: $(TOP_BUILD)/floorplan.odb flow/fpv_top/grid.tcl
	$(call layout_stage,fpv_top,grid)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/grid.odb flow/fpv_top/place.tcl flow/common/scan.tcl flow/common/report.tcl
	$(call layout_stage,fpv_top,place)

# Pictures of the placed levels, drawn from the DEF and reduced to a small palette
IMAGE_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(PDK_LIBS)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(PDK_LIBS)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

doc/images/fpv_chain_placed.png: $(CHAIN_BUILD)/place.odb flow/common/image.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(CHAIN_BUILD)/place.def \
	  IMAGE_FILE=$(CHAIN_BUILD)/place.png IMAGE_WIDTH=900 $(OPENROAD) -exit flow/common/image.tcl > $(CHAIN_BUILD)/image.log 2>&1
	$(IMAGE_CONVERT) $(CHAIN_BUILD)/place.png -colors 16 PNG8:$@

doc/images/fpv_top_placed.png: $(TOP_BUILD)/place.odb flow/common/image.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS) $(CHAIN_VIEWS)/fpv_chain.lef" IMAGE_DEF=$(TOP_BUILD)/place.def \
	  IMAGE_FILE=$(TOP_BUILD)/place.png IMAGE_WIDTH=2400 $(OPENROAD) -exit flow/common/image.tcl > $(TOP_BUILD)/image.log 2>&1
	$(IMAGE_CONVERT) $(TOP_BUILD)/place.png -colors 16 PNG8:$@
