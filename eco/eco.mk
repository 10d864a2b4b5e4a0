BUILD ?= build
REVB_DIR := $(BUILD)/revb

# step 1 is the base with the credit reserve, step 2 adds the reserved contexts
REVB_STEP1_PATCHES := eco/01_credit_reserve.patch eco/01_credit_reserve_bench.patch
REVB_STEP2_PATCHES := $(REVB_STEP1_PATCHES) eco/02_reserved_contexts.patch eco/02_reserved_contexts_bench.patch

# under the top Makefile the copies follow the checksums of their sources, alone their dates
revb_sources = $(if $(value sources),$(call sources,$(1)),$(SOURCES_$(1)))
SOURCES_revb = $(sort $(wildcard rtl/*.sv rtl/macro/* tb/*.sv tb/cells/*)) $(REVB_STEP2_PATCHES)

# a fresh copy of rtl/ and tb/ with the patches applied in order, in revision B's folder unless a third argument names another
# fuzz 0, so that a patch whose context has moved fails instead of landing elsewhere
revb_copy = rm -rf $(or $(3),$(REVB_DIR))/$(1) && mkdir -p $(or $(3),$(REVB_DIR))/$(1) && cp -r rtl tb $(or $(3),$(REVB_DIR))/$(1)/ && \
  for patch in $(2); do \
    echo "$(1): $$patch"; \
    patch -p1 -F 0 -N -s --no-backup-if-mismatch -d $(or $(3),$(REVB_DIR))/$(1) < $$patch || { echo "$(1): $$patch does not apply"; exit 1; }; \
  done

.PHONY: revb-sources revb-bench revb-ci

revb-sources: $(REVB_DIR)/sources.done
$(REVB_DIR)/sources.done: $(call revb_sources,revb)
	@$(call revb_copy,step1,$(REVB_STEP1_PATCHES))
	@$(call revb_copy,step2,$(REVB_STEP2_PATCHES))
	touch $@

# sign-off of the revision B sources: lock, design, bench, coverage and mutants
revb-bench: revb-sources
	signoff run signoff/tmu-revb.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-revb-bench

# the landing checks of revision B's sources: lock, design and bench
revb-ci: revb-sources
	signoff run signoff/tmu-revb.toml --only lock,design,bench --out $(BUILD)/signoff-revb-ci

REVC_DIR := $(BUILD)/revc

# step 3 is step 2 with the credit reserve switched by CONTROL bit 2
REVC_STEP3_PATCHES := $(REVB_STEP2_PATCHES) eco/03_credit_reserve_switch.patch eco/03_credit_reserve_switch_bench.patch
SOURCES_revc = $(sort $(wildcard rtl/*.sv rtl/macro/* tb/*.sv tb/cells/*)) $(REVC_STEP3_PATCHES)

.PHONY: revc-sources revc-bench revc-ci

revc-sources: $(REVC_DIR)/sources.done
$(REVC_DIR)/sources.done: $(call revb_sources,revc)
	@$(call revb_copy,step3,$(REVC_STEP3_PATCHES),$(REVC_DIR))
	touch $@

# sign-off of the revision C sources: lock, design, bench, coverage and mutants
revc-bench: revc-sources
	signoff run signoff/tmu-revc.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-revc-bench

# the landing checks of revision C's sources: lock, design and bench
revc-ci: revc-sources
	signoff run signoff/tmu-revc.toml --only lock,design,bench --out $(BUILD)/signoff-revc-ci
