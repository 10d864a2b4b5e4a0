BUILD ?= build
REVB_DIR := $(BUILD)/revb

# step 1 is the base with the credit reserve, step 2 adds the reserved contexts
REVB_STEP1_PATCHES := eco/01_credit_reserve.patch eco/01_credit_reserve_bench.patch
REVB_STEP2_PATCHES := $(REVB_STEP1_PATCHES) eco/02_reserved_contexts.patch eco/02_reserved_contexts_bench.patch

# under the top Makefile the copies follow the checksums of their sources, alone their dates
revb_sources = $(if $(value sources),$(call sources,$(1)),$(SOURCES_$(1)))
SOURCES_revb = $(sort $(wildcard rtl/*.sv rtl/macro/* tb/*.sv tb/cells/*)) $(REVB_STEP2_PATCHES)

# a fresh copy of rtl/ and tb/ with the patches applied in order
# fuzz 0, so that a patch whose context has moved fails instead of landing elsewhere
revb_copy = rm -rf $(REVB_DIR)/$(1) && mkdir -p $(REVB_DIR)/$(1) && cp -r rtl tb $(REVB_DIR)/$(1)/ && \
  for patch in $(2); do \
    echo "$(1): $$patch"; \
    patch -p1 -F 0 -N -s --no-backup-if-mismatch -d $(REVB_DIR)/$(1) < $$patch || { echo "$(1): $$patch does not apply"; exit 1; }; \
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
