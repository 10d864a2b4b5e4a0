# revision B: the patched RTL synthesised, the two ECO stages on the routed base, their GDS and proofs
REVB_DIR ?= $(BUILD)/revb
ECO1_DIR := $(REVB_DIR)/eco1
ECO2_DIR := $(REVB_DIR)/flow
REVB_STEP1_RTL = $(REVB_DIR)/step1/rtl/tmu_pkg.sv $(filter-out %/tmu_pkg.sv,$(sort $(wildcard $(REVB_DIR)/step1/rtl/*.sv)))
REVB_STEP2_RTL = $(REVB_DIR)/step2/rtl/tmu_pkg.sv $(filter-out %/tmu_pkg.sv,$(sort $(wildcard $(REVB_DIR)/step2/rtl/*.sv)))
ECO_COMMON := flow/eco.tcl $(LAYOUT_COMMON)

.PHONY: revb-synth eco1 eco2 revb-gds revb-equivalence

# the patched RTL of each step, for the proofs' hints and as revision B's synthesised netlist
revb-synth: $(REVB_DIR)/synth/tmu.v $(REVB_DIR)/synth1/tmu.v
$(REVB_DIR)/synth1/tmu.v: $(REVB_DIR)/sources.done tools/synth.tcl $(FUNC_SDC)
	mkdir -p $(@D)
	$(call run_logged,SYNTH_DIR=$(@D) RTL_FILES="$(REVB_STEP1_RTL)" FUNC_SDC=$(FUNC_SDC) gatesyn tools/synth.tcl,$(@D)/synth.log)
	cat $(@D)/summary.txt
$(REVB_DIR)/synth/tmu.v: $(REVB_DIR)/sources.done tools/synth.tcl $(FUNC_SDC)
	mkdir -p $(@D)
	$(call run_logged,SYNTH_DIR=$(@D) RTL_FILES="$(REVB_STEP2_RTL)" FUNC_SDC=$(FUNC_SDC) gatesyn tools/synth.tcl,$(@D)/synth.log)
	cat $(@D)/summary.txt

# the credit reserve's added logic, synthesised alone for the ECO stage to instance
$(ECO1_DIR)/patch.v: eco/01_credit_reserve_logic.sv eco/01_credit_reserve_logic.sdc
	mkdir -p $(@D)
	$(call run_logged,gatesyn --top tmu_eco_credit_reserve $(addprefix --lib ,$(filter-out %SEQ% %fakeram%,$(SLOW_LIBS))) \
	  --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' --sdc eco/01_credit_reserve_logic.sdc --threads $(THREADS) \
	  -o $@ eco/01_credit_reserve_logic.sv,$(@D)/patch.log)
	grep -h 'FLOW-040' $(@D)/patch.log

# the ECO stages: the credit reserve on the routed base, the reserved contexts on the first
eco1: $(ECO1_DIR)/6_final.def
$(ECO1_DIR)/6_final.def: $(FLOW_DIR)/6_final.def $(ECO1_DIR)/patch.v flow/eco_credit_reserve.tcl $(ECO_COMMON)
	$(call layout_logged,FLOW_BUILD=$(ECO1_DIR) FUNC_SDC=$(FUNC_SDC) FLOW_INPUT=$(FLOW_DIR)/6_final.def \
	  ECO_SPEF=$(FLOW_DIR)/6_final.spef ECO_STEP=credit_reserve ECO_PATCH=$(ECO1_DIR)/patch.v \
	  $(PINNED) laypnr -threads $(THREADS) -exit flow/eco.tcl,$(ECO1_DIR)/eco.log)
	grep '^eco' $(ECO1_DIR)/eco.log
eco2: $(ECO2_DIR)/6_final.def
$(ECO2_DIR)/6_final.def: $(ECO1_DIR)/6_final.def flow/eco_reserved_contexts.tcl $(ECO_COMMON)
	mkdir -p $(@D)
	$(call layout_logged,FLOW_BUILD=$(ECO2_DIR) FUNC_SDC=$(FUNC_SDC) FLOW_INPUT=$(ECO1_DIR)/6_final.def \
	  ECO_SPEF=$(ECO1_DIR)/6_final.spef ECO_STEP=reserved_contexts \
	  $(PINNED) laypnr -threads $(THREADS) -exit flow/eco.tcl,$(ECO2_DIR)/eco.log)
	grep '^eco' $(ECO2_DIR)/eco.log
$(ECO2_DIR)/6_final.v: $(ECO2_DIR)/6_final.def

revb-gds: $(ECO2_DIR)/6_final.gds
$(ECO2_DIR)/6_final.gds: $(ECO2_DIR)/6_final.def flow/merge_gds.py
	$(call layout_logged,$(PINNED) klayout -zz -rd layout_def=$< -rd gds_out=$@ -rd platform=$(PLATFORM) \
	  -r flow/merge_gds.py,$(ECO2_DIR)/6_final_gds.log)
	grep "^gds" $(ECO2_DIR)/6_final_gds.log && test -s $@

# each ECO's final netlist against the RTL of its step, in two proofs: the step's RTL against its own synthesis, with
# that synthesis' hints, and that netlist against the ECO's, whose base was synthesised from other RTL
revb-equivalence: $(ECO1_DIR)/eqcheck/pass $(ECO2_DIR)/eqcheck/pass
$(REVB_DIR)/synth1/eqcheck/pass: $(REVB_DIR)/synth1/tmu.v
	$(call equivalence_proof,$(REVB_DIR)/synth1/eqcheck,$(REVB_STEP1_RTL),$<,$(REVB_DIR)/synth1/hints)
	touch $@
$(REVB_DIR)/synth/eqcheck/pass: $(REVB_DIR)/synth/tmu.v
	$(call equivalence_proof,$(REVB_DIR)/synth/eqcheck,$(REVB_STEP2_RTL),$<,$(REVB_DIR)/synth/hints)
	touch $@
$(ECO1_DIR)/eqcheck/pass: $(ECO1_DIR)/6_final.def $(REVB_DIR)/synth1/eqcheck/pass
	$(call netlist_equivalence,$(ECO1_DIR)/eqcheck,$(REVB_DIR)/synth1/tmu.v,$(ECO1_DIR)/6_final.v)
	touch $@
$(ECO2_DIR)/eqcheck/pass: $(ECO2_DIR)/6_final.def $(REVB_DIR)/synth/eqcheck/pass
	$(call netlist_equivalence,$(ECO2_DIR)/eqcheck,$(REVB_DIR)/synth/tmu.v,$(ECO2_DIR)/6_final.v)
	touch $@
