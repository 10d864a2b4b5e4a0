THREADS ?= 8
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= $(BUILD)/flow
FUNC_SDC ?= constraints/tmu_func.sdc
export FLOW_HOME THREADS

# every step runs on the same eight cores, so that a rerun gives the same result
CPUS ?= 7-14
PINNED := taskset -c $(CPUS)
LAYOUT_COMMON := flow/settings.tcl flow/setup.tcl flow/clock_report.tcl $(FUNC_SDC)
LAYOUT_ENV = FLOW_BUILD=$(FLOW_DIR) FUNC_SDC=$(FUNC_SDC)
PLATFORM := $(FLOW_HOME)/platforms/asap7

layout_logged = $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

.PHONY: cts groute route finish gds

cts: $(FLOW_DIR)/4_cts.def
$(FLOW_DIR)/4_cts.def: $(FLOW_DIR)/3_place.def flow/cts.tcl $(LAYOUT_COMMON)
	$(call layout_logged,$(LAYOUT_ENV) FLOW_INPUT=$< \
	  $(PINNED) laypnr -threads $(THREADS) -exit flow/cts.tcl,$(FLOW_DIR)/4_cts.log)
	grep '^cts' $(FLOW_DIR)/4_cts.log

groute: $(FLOW_DIR)/5_1_groute.def
$(FLOW_DIR)/5_1_groute.def: $(FLOW_DIR)/4_cts.def flow/route.tcl $(LAYOUT_COMMON)
	$(call layout_logged,$(LAYOUT_ENV) FLOW_INPUT=$< ROUTE_STEP=global \
	  $(PINNED) laypnr -threads $(THREADS) -exit flow/route.tcl,$(FLOW_DIR)/5_1_groute.log)
	grep '^groute' $(FLOW_DIR)/5_1_groute.log

route: $(FLOW_DIR)/5_route.def
$(FLOW_DIR)/5_route.def: $(FLOW_DIR)/5_1_groute.def flow/route.tcl $(LAYOUT_COMMON)
	$(call layout_logged,$(LAYOUT_ENV) FLOW_INPUT=$< ROUTE_STEP=detail \
	  $(PINNED) laypnr -threads $(THREADS) -exit flow/route.tcl,$(FLOW_DIR)/5_route.log)
	grep '^route' $(FLOW_DIR)/5_route.log

finish: $(FLOW_DIR)/6_final.def
$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/5_route.def flow/finish.tcl $(LAYOUT_COMMON)
	$(call layout_logged,$(LAYOUT_ENV) FLOW_INPUT=$< \
	  $(PINNED) laypnr -threads $(THREADS) -exit flow/finish.tcl,$(FLOW_DIR)/6_final.log)
	grep '^finish' $(FLOW_DIR)/6_final.log
	QT_QPA_PLATFORM=offscreen FLOW_INPUT=$@ PICTURE=$(FLOW_DIR)/6_final.png \
	  $(PINNED) openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(FLOW_DIR)/6_final_picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/6_final_picture.log; exit 1; }
$(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.def

# the technology file's LEF paths count from the DEF's folder, so the merge names every LEF itself
gds: $(FLOW_DIR)/6_final.gds
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def flow/merge_gds.py
	$(call layout_logged,$(PINNED) klayout -zz -rd layout_def=$< -rd gds_out=$@ -rd platform=$(PLATFORM) \
	  -r flow/merge_gds.py,$(FLOW_DIR)/6_final_gds.log)
	grep '^gds' $(FLOW_DIR)/6_final_gds.log
