BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

CHECKS_DIR ?= $(BUILD)/checks
CHECKS_DESIGN ?= design.json
CHECKS_THREADS := 4
CHECKS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECKS_DESIGN)"))["files"]))')
CHECKS_MACRO_MODELS := rtl/macro/fakeram_256x128.v $(wildcard tb/cells/*.sv)
CHECKS_SYNTH_NETLIST ?= $(BUILD)/synth/tmu.v

# the newest netlist and DEF that the layout flow has written
SCAN_NETLIST ?= $(shell ls -t $(BUILD)/flow/*.v 2>/dev/null | head -1)
PLACED_DEF ?= $(shell ls -t $(BUILD)/flow/*.def 2>/dev/null | head -1)

CHECKS_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_LEF := $(FLOW_HOME)/platforms/asap7/lef
CHECKS_CELL_MODELS := $(BUILD)/checks/cells/asap7_cells.v
CHECKS_VT_LEFS := $(CHECKS_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(CHECKS_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECKS_LEF)/fakeram_256x128.lef

CHECKS_SIM := poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS)
CHECKS_RESET_SIM := $(CHECKS_SIM) --top tmu_reset_check_tb
CHECKS_NETLIST_MODELS := -nospecify $(CHECKS_CELL_MODELS) $(CHECKS_MACRO_MODELS)
CHECKS_TWO_STATE = --two-state=random:$(1) --two-state-module tmu +seed=$(1)

# runs a check into its log, shows the log's verdict and time, and keeps its exit status
# $(1) name, $(2) log, $(3) command
checks_run = start=$$(date +%s); $(3) > $(2) 2>&1; status=$$?; \
  grep -E '(PASS|FAIL)|^ERROR|^FATAL|rror:' $(2) | grep -v '^ *Time:' | tail -3; \
  echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, log $(2)"; [ $$status -eq 0 ]

# runs a check on its bad input and passes only when the check fails for its own reason
# $(1) name, $(2) log, $(3) command, $(4) the check's failure line
checks_expect_fail = $(3) > $(2) 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q '$(4)' $(2); then echo "$(1): fails on its bad input, as it must"; \
  else echo "$(1): did not fail on its bad input (exit $$status), see $(2)"; exit 1; fi

.PHONY: reset-check reset-check-netlist scan-shift vt-mix checks-fail-demo

# cell models without delays from the kit's Liberty; clock gates have none and come from tb/cells
$(CHECKS_CELL_MODELS):
	mkdir -p $(dir $@)
	gatesyn models $(foreach vt,LVT SLVT RVT,$(foreach group,SIMPLE AO OA INVBUF SEQ, \
	  --lib $(firstword $(wildcard $(CHECKS_NLDM)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))) \
	  -o $@ > $(dir $@)models.log 2>&1 || { cat $(dir $@)models.log; exit 1; }

reset-check:
	mkdir -p $(CHECKS_DIR)/reset
	@$(call checks_run,reset-check from X,$(CHECKS_DIR)/reset/rtl_x.log,\
	  $(CHECKS_RESET_SIM) $(CHECKS_RTL) $(CHECKS_MACRO_MODELS) tests/reset_check_tb.sv)
	@for seed in 1 2; do \
	  $(call checks_run,reset-check from random start $$seed,$(CHECKS_DIR)/reset/rtl_random$$seed.log,\
	    $(CHECKS_RESET_SIM) $(call CHECKS_TWO_STATE,$$seed) $(CHECKS_RTL) $(CHECKS_MACRO_MODELS) tests/reset_check_tb.sv) || exit 1; \
	done

reset-check-netlist: $(CHECKS_SYNTH_NETLIST) $(CHECKS_CELL_MODELS)
	mkdir -p $(CHECKS_DIR)/reset
	@$(call checks_run,reset-check-netlist from X,$(CHECKS_DIR)/reset/netlist_x.log,\
	  $(CHECKS_RESET_SIM) $(CHECKS_NETLIST_MODELS) $(CHECKS_SYNTH_NETLIST) tests/reset_check_tb.sv)
	@$(call checks_run,reset-check-netlist from random start 1,$(CHECKS_DIR)/reset/netlist_random1.log,\
	  $(CHECKS_RESET_SIM) $(call CHECKS_TWO_STATE,1) $(CHECKS_NETLIST_MODELS) $(CHECKS_SYNTH_NETLIST) tests/reset_check_tb.sv)

scan-shift: $(CHECKS_CELL_MODELS)
	@[ -n "$(SCAN_NETLIST)" ] && [ -f "$(SCAN_NETLIST)" ] || { echo "scan-shift: no netlist in $(BUILD)/flow, run make place"; exit 1; }
	mkdir -p $(CHECKS_DIR)/scan
	@$(call checks_run,scan chains of $(SCAN_NETLIST),$(CHECKS_DIR)/scan/chains.txt,\
	  python3 scripts/scan_chains.py $(SCAN_NETLIST) --plusargs $(CHECKS_DIR)/scan/chains.f --order $(CHECKS_DIR)/scan/order.txt)
	@sed -n '/^chain/,/^clock gates/p' $(CHECKS_DIR)/scan/chains.txt
	@$(call checks_run,scan-shift,$(CHECKS_DIR)/scan/shift.log,\
	  $(CHECKS_SIM) --top tmu_scan_shift_tb -f $(CHECKS_DIR)/scan/chains.f $(CHECKS_NETLIST_MODELS) $(SCAN_NETLIST) tests/scan_shift_tb.sv)

vt-mix:
	mkdir -p $(CHECKS_DIR)/vt
	@[ -f $(CHECKS_SYNTH_NETLIST) ] || [ -n "$(PLACED_DEF)" ] || { echo "vt-mix: no netlist or DEF, run make synth"; exit 1; }
	@if [ -f $(CHECKS_SYNTH_NETLIST) ]; then \
	  python3 scripts/vt_mix.py $(CHECKS_SYNTH_NETLIST) > $(CHECKS_DIR)/vt/synth.txt; status=$$?; \
	  cat $(CHECKS_DIR)/vt/synth.txt; [ $$status -eq 0 ] || exit 1; \
	fi
	@if [ -n "$(PLACED_DEF)" ]; then \
	  python3 scripts/vt_mix.py $(PLACED_DEF) $(addprefix --lef ,$(CHECKS_VT_LEFS)) > $(CHECKS_DIR)/vt/placed.txt; status=$$?; \
	  cat $(CHECKS_DIR)/vt/placed.txt; exit $$status; \
	fi

checks-fail-demo: $(CHECKS_CELL_MODELS) $(CHECKS_SYNTH_NETLIST)
	@[ -n "$(SCAN_NETLIST)" ] && [ -f "$(SCAN_NETLIST)" ] || { echo "checks-fail-demo: no netlist in $(BUILD)/flow, run make place"; exit 1; }
	mkdir -p $(CHECKS_DIR)/bad
	@$(call checks_expect_fail,reset-check,$(CHECKS_DIR)/bad/reset_rtl.log,\
	  $(CHECKS_RESET_SIM) $(filter-out rtl/tmu_reset_sync.sv,$(CHECKS_RTL)) tests/cases/reset_check_bad_sync.sv \
	  $(CHECKS_MACRO_MODELS) tests/reset_check_tb.sv,RESET CHECK FAIL)
	perl -0777 -p tests/cases/reset_check_bad_netlist.pl $(CHECKS_SYNTH_NETLIST) > $(CHECKS_DIR)/bad/reset_netlist.v
	@$(call checks_expect_fail,reset-check-netlist,$(CHECKS_DIR)/bad/reset_netlist.log,\
	  $(CHECKS_RESET_SIM) $(CHECKS_NETLIST_MODELS) $(CHECKS_DIR)/bad/reset_netlist.v tests/reset_check_tb.sv,RESET CHECK FAIL)
	perl -0777 -p tests/cases/scan_shift_bad_gate.pl $(SCAN_NETLIST) > $(CHECKS_DIR)/bad/scan_netlist.v
	@$(call checks_expect_fail,scan chains,$(CHECKS_DIR)/bad/scan_chains.txt,\
	  python3 scripts/scan_chains.py $(CHECKS_DIR)/bad/scan_netlist.v --plusargs $(CHECKS_DIR)/bad/scan_chains.f,SCAN CHAINS FAIL)
	@$(call checks_expect_fail,scan-shift,$(CHECKS_DIR)/bad/scan_shift.log,\
	  $(CHECKS_SIM) --top tmu_scan_shift_tb -f $(CHECKS_DIR)/bad/scan_chains.f $(CHECKS_NETLIST_MODELS) \
	  $(CHECKS_DIR)/bad/scan_netlist.v tests/scan_shift_tb.sv,SCAN SHIFT FAIL)
	@$(call checks_expect_fail,vt-mix,$(CHECKS_DIR)/bad/vt_mix.txt,\
	  python3 scripts/vt_mix.py tests/cases/vt_mix_bad.v,FAIL: SLVT share)
