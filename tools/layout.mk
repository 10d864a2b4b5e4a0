THREADS ?= 8
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= $(BUILD)/flow
REVISION_DIR ?= $(FLOW_DIR)
FUNC_SDC ?= constraints/tmu_func.sdc
SHIFT_SDC ?= constraints/tmu_shift.sdc
export FLOW_HOME THREADS

# every step runs on the same eight cores, so that a rerun gives the same result
CPUS ?= 7-14
PINNED := taskset -c $(CPUS)
LAYOUT_COMMON := flow/settings.tcl flow/spares.tcl flow/setup.tcl flow/reports.tcl $(FUNC_SDC)
LAYOUT_ENV = FLOW_BUILD=$(FLOW_DIR) FUNC_SDC=$(FUNC_SDC)
PLATFORM := $(FLOW_HOME)/platforms/asap7

layout_logged = $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# under the top Makefile a stage follows the checksums of its sources, alone it follows their dates
layout_sources = $(if $(value sources),$(call sources,$(1)),$(SOURCES_$(1)))
SOURCES_cts = flow/cts.tcl flow/scan.tcl $(LAYOUT_COMMON)
SOURCES_cts_shift = flow/cts.tcl flow/scan.tcl $(LAYOUT_COMMON) $(SHIFT_SDC)
SOURCES_groute = flow/route.tcl $(LAYOUT_COMMON)
SOURCES_route = flow/route.tcl $(LAYOUT_COMMON)
SOURCES_finish = flow/finish.tcl flow/picture.tcl $(LAYOUT_COMMON)
SOURCES_gds = flow/merge_gds.py

.PHONY: cts groute route finish gds

# the tree and repair in the functional mode, then hold repair in scan shift
cts: $(FLOW_DIR)/4_cts.def
$(FLOW_DIR)/4_1_cts.def: $(FLOW_DIR)/3_place.def $(call layout_sources,cts)
	$(call layout_logged,$(LAYOUT_ENV) FLOW_INPUT=$< \
	  $(PINNED) laypnr -threads $(THREADS) -exit flow/cts.tcl,$(FLOW_DIR)/4_1_cts.log)
	grep '^cts' $(FLOW_DIR)/4_1_cts.log
$(FLOW_DIR)/4_cts.def: $(FLOW_DIR)/4_1_cts.def $(call layout_sources,cts_shift)
	$(call layout_logged,FLOW_BUILD=$(FLOW_DIR) FUNC_SDC=$(SHIFT_SDC) FLOW_INPUT=$< CTS_STEP=shift \
	  $(PINNED) laypnr -threads $(THREADS) -exit flow/cts.tcl,$(FLOW_DIR)/4_2_cts_shift.log)
	grep '^cts_shift' $(FLOW_DIR)/4_2_cts_shift.log

groute: $(FLOW_DIR)/5_1_groute.def
$(FLOW_DIR)/5_1_groute.def: $(FLOW_DIR)/4_cts.def $(call layout_sources,groute)
	$(call layout_logged,$(LAYOUT_ENV) FLOW_INPUT=$< ROUTE_STEP=global \
	  $(PINNED) laypnr -threads $(THREADS) -exit flow/route.tcl,$(FLOW_DIR)/5_1_groute.log)
	grep '^groute' $(FLOW_DIR)/5_1_groute.log

route: $(FLOW_DIR)/5_route.def
$(FLOW_DIR)/5_route.def: $(FLOW_DIR)/5_1_groute.def $(call layout_sources,route)
	$(call layout_logged,$(LAYOUT_ENV) FLOW_INPUT=$< ROUTE_STEP=detail \
	  $(PINNED) laypnr -threads $(THREADS) -exit flow/route.tcl,$(FLOW_DIR)/5_route.log)
	grep '^route' $(FLOW_DIR)/5_route.log

finish: $(FLOW_DIR)/6_final.def
$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/5_route.def $(call layout_sources,finish)
	$(call layout_logged,$(LAYOUT_ENV) FLOW_INPUT=$< \
	  $(PINNED) laypnr -threads $(THREADS) -exit flow/finish.tcl,$(FLOW_DIR)/6_final.log)
	grep '^finish' $(FLOW_DIR)/6_final.log
	QT_QPA_PLATFORM=offscreen FLOW_INPUT=$@ PICTURE=$(FLOW_DIR)/6_final.png \
	  $(PINNED) openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(FLOW_DIR)/6_final_picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/6_final_picture.log; exit 1; }
$(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.def

# the technology file's LEF paths count from the DEF's folder, so the merge names every LEF itself
gds: $(FLOW_DIR)/6_final.gds
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def $(call layout_sources,gds)
	$(call layout_logged,$(PINNED) klayout -zz -rd layout_def=$< -rd gds_out=$@ -rd platform=$(PLATFORM) \
	  -r flow/merge_gds.py,$(FLOW_DIR)/6_final_gds.log)
	grep "^gds" $(FLOW_DIR)/6_final_gds.log && test -s $@

# hand-off views: one session for the corner-free views, and one for each mode and corner (that corner alone
# loaded) for the timing models and the constraints
HANDOFF_DIR ?= $(BUILD)/handoff
CHECK_SIGNOFF_DIR ?= $(BUILD)/signoff/tmu
SOURCES_handoff = flow/handoff.tcl $(LAYOUT_COMMON) $(SHIFT_SDC)
# the sign-off command's constraints of each mode and corner, from which the views take their reference pin
signoff_constraints = $(CHECK_SIGNOFF_DIR)/timing/$(1)/$(if $(filter slow,$(2)),SS,FF)/effective.sdc
HANDOFF_REFERENCES = $(foreach mode,func shift,$(foreach corner,slow fast,$(call signoff_constraints,$(mode),$(corner))))
handoff_step = $(call layout_logged,FLOW_BUILD=$(REVISION_DIR) FUNC_SDC=$(FUNC_SDC) $(2) FLOW_INPUT=$(REVISION_DIR)/6_final.def HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_STEP=$(1) \
  $(PINNED) laypnr -threads $(THREADS) -exit flow/handoff.tcl,$(HANDOFF_DIR)/$(1).log)
hand-off: $(HANDOFF_DIR)/tmu_fast.lib
$(HANDOFF_DIR)/tmu_fast.lib: $(REVISION_DIR)/6_final.gds $(call layout_sources,handoff) $(HANDOFF_REFERENCES)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	$(call handoff_step,views,)
	$(call handoff_step,func_slow,HANDOFF_REFERENCE=$(call signoff_constraints,func,slow))
	$(call handoff_step,func_fast,HANDOFF_REFERENCE=$(call signoff_constraints,func,fast))
	$(call handoff_step,shift_slow,FUNC_SDC=$(SHIFT_SDC) HANDOFF_REFERENCE=$(call signoff_constraints,shift,slow))
	$(call handoff_step,shift_fast,FUNC_SDC=$(SHIFT_SDC) HANDOFF_REFERENCE=$(call signoff_constraints,shift,fast))
	grep -h '^handoff' $(HANDOFF_DIR)/*.log
	ls -l $(HANDOFF_DIR)
