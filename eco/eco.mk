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
