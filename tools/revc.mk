# revision C: the patched RTL synthesised, the metal-only change on revision B's routed layout, its GDS and proofs
REVC_DIR ?= $(BUILD)/revc
REVC_FLOW := $(REVC_DIR)/flow
REVC_RTL = $(REVC_DIR)/step3/rtl/tmu_pkg.sv $(filter-out %/tmu_pkg.sv,$(sort $(wildcard $(REVC_DIR)/step3/rtl/*.sv)))
REVC_COMMON := flow/eco_metal.tcl flow/eco_credit_reserve_switch.tcl flow/eco_queries.tcl $(LAYOUT_COMMON)
REVC_ENV = FLOW_BUILD=$(REVC_FLOW) FUNC_SDC=$(FUNC_SDC) ECO_STEP=credit_reserve_switch

.PHONY: revc-synth revc-eco revc-gds revc-equivalence

revc-synth: $(REVC_DIR)/synth/tmu.v
$(REVC_DIR)/synth/tmu.v: $(REVC_DIR)/sources.done tools/synth.tcl $(FUNC_SDC)
	mkdir -p $(@D)
	$(call run_logged,SYNTH_DIR=$(@D) RTL_FILES="$(REVC_RTL)" FUNC_SDC=$(FUNC_SDC) gatesyn tools/synth.tcl,$(@D)/synth.log)
	cat $(@D)/summary.txt

# the change in three sessions: rewiring of the spares, the routes of the new nets and branches in a scratch layout
# where every other net is fixed, and the spliced layout's checks, netlist and parasitics; between them the changed
# nets' old wires are cut back at their lost pins on the cut layers alone
REVC_CUT_LAYERS := M1,M2,M3,M4,M5
revc-eco: $(REVC_FLOW)/6_final.def
$(REVC_FLOW)/eco_rewired.def: $(ECO2_DIR)/6_final.def $(REVC_COMMON)
	mkdir -p $(@D)
	$(call layout_logged,$(REVC_ENV) ECO_PHASE=rewire FLOW_INPUT=$(ECO2_DIR)/6_final.def ECO_SPEF=$(ECO2_DIR)/6_final.spef \
	  $(PINNED) laypnr -threads $(THREADS) -exit flow/eco_metal.tcl,$(REVC_FLOW)/eco_rewire.log)
	grep '^eco' $(REVC_FLOW)/eco_rewire.log
$(REVC_FLOW)/eco_pruned.def: $(REVC_FLOW)/eco_rewired.def flow/prune_nets.py
	python3 flow/prune_nets.py $< $(REVC_FLOW)/eco_pins.txt $(REVC_CUT_LAYERS) $@ $(REVC_FLOW)/eco_routes.txt
$(REVC_FLOW)/eco_routed.def: $(REVC_FLOW)/eco_pruned.def
	$(call layout_logged,$(REVC_ENV) ECO_PHASE=route FLOW_INPUT=$< ECO_ROUTES=$(REVC_FLOW)/eco_routes.txt \
	  $(PINNED) laypnr -threads $(THREADS) -exit flow/eco_metal.tcl,$(REVC_FLOW)/eco_route.log)
	grep '^eco_route' $(REVC_FLOW)/eco_route.log
$(REVC_FLOW)/eco_spliced.def: $(REVC_FLOW)/eco_routed.def flow/splice_nets.py
	python3 flow/splice_nets.py $(REVC_FLOW)/eco_pruned.def $< $(REVC_FLOW)/eco_routes.txt $@
$(REVC_FLOW)/6_final.def: $(REVC_FLOW)/eco_spliced.def
	$(call layout_logged,$(REVC_ENV) ECO_PHASE=finish FLOW_INPUT=$< ECO_START=$(ECO2_DIR)/6_final.def \
	  $(PINNED) laypnr -threads $(THREADS) -exit flow/eco_metal.tcl,$(REVC_FLOW)/eco.log)
	grep '^eco' $(REVC_FLOW)/eco.log
$(REVC_FLOW)/6_final.v: $(REVC_FLOW)/6_final.def

revc-gds: $(REVC_FLOW)/6_final.gds
$(REVC_FLOW)/6_final.gds: $(REVC_FLOW)/6_final.def flow/merge_gds.py
	$(call layout_logged,$(PINNED) klayout -zz -rd layout_def=$< -rd gds_out=$@ -rd platform=$(PLATFORM) \
	  -r flow/merge_gds.py,$(REVC_FLOW)/6_final_gds.log)
	grep "^gds" $(REVC_FLOW)/6_final_gds.log && test -s $@

# the change's netlist against revision C's RTL, through that RTL's own synthesis; the spare flops that the change
# takes carry their registers' names in the copy that is proved, since a register that holds its value from power-up
# until a write never settles and the checker pairs it by name alone
revc-equivalence: $(REVC_FLOW)/eqcheck/pass
$(REVC_DIR)/synth/eqcheck/pass: $(REVC_DIR)/synth/tmu.v
	$(call equivalence_proof,$(REVC_DIR)/synth/eqcheck,$(REVC_RTL),$<,$(REVC_DIR)/synth/hints)
	touch $@
$(REVC_FLOW)/6_final_named.v: $(REVC_FLOW)/6_final.def $(REVC_DIR)/synth/tmu.v flow/name_registers.py
	python3 flow/name_registers.py $(REVC_FLOW)/6_final.v $(REVC_FLOW)/eco_registers.txt $(REVC_DIR)/synth/tmu.v $@
$(REVC_FLOW)/eqcheck/pass: $(REVC_FLOW)/6_final_named.v $(REVC_DIR)/synth/eqcheck/pass
	$(call netlist_equivalence,$(REVC_FLOW)/eqcheck,$(REVC_DIR)/synth/tmu.v,$(REVC_FLOW)/6_final_named.v)
	touch $@
