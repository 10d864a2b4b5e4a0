THREADS ?= 8
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME THREADS

RTL_FILES := rtl/tmu_pkg.sv $(filter-out rtl/tmu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/tmu_func.sdc
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
EQCHECK_DIR := $(BUILD)/eqcheck
FLOW_COMMON := flow/settings.tcl flow/spares.tcl flow/setup.tcl $(FUNC_SDC)
LIBRARY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT SLVT,$(LIBRARY)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIBRARY)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(LIBRARY)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIBRARY)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz) \
  $(LIBRARY)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(LIBRARY)/fakeram_256x128.lib

comma := ,
space := $(subst x, ,x)
LIB_LIST := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))

# runs a step into its log; on failure the log's end is shown
run_logged = $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

.PHONY: synth floorplan pdn place equivalence eqcheck tools-installed ir

synth: $(SYNTH_DIR)/tmu.v
SOURCES_synth = tools/synth.tcl $(RTL_FILES) $(FUNC_SDC)
$(SYNTH_DIR)/tmu.v: $(call sources,synth)
	mkdir -p $(SYNTH_DIR)
	$(call run_logged,SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" FUNC_SDC=$(FUNC_SDC) \
	  gatesyn tools/synth.tcl,$(SYNTH_DIR)/synth.log)
	cat $(SYNTH_DIR)/summary.txt

floorplan: $(FLOW_DIR)/1_floorplan.def
SOURCES_floorplan = flow/floorplan.tcl flow/scan.tcl $(FLOW_COMMON)
$(FLOW_DIR)/1_floorplan.def: $(SYNTH_DIR)/tmu.v $(call sources,floorplan)
	mkdir -p $(FLOW_DIR)
	$(call run_logged,FLOW_BUILD=$(FLOW_DIR) FLOW_INPUT=$< FUNC_SDC=$(FUNC_SDC) \
	  laypnr -threads $(THREADS) -exit flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log)
	grep '^floorplan:' $(FLOW_DIR)/1_floorplan.log

pdn: $(FLOW_DIR)/2_pdn.def
SOURCES_pdn = flow/pdn.tcl $(FLOW_COMMON)
$(FLOW_DIR)/2_pdn.def: $(FLOW_DIR)/1_floorplan.def $(call sources,pdn)
	$(call run_logged,FLOW_BUILD=$(FLOW_DIR) FLOW_INPUT=$< FUNC_SDC=$(FUNC_SDC) \
	  laypnr -threads $(THREADS) -exit flow/pdn.tcl,$(FLOW_DIR)/2_pdn.log)

place: $(FLOW_DIR)/3_place.def
SOURCES_place = flow/place.tcl flow/scan.tcl $(FLOW_COMMON)
$(FLOW_DIR)/3_place.def: $(FLOW_DIR)/2_pdn.def $(call sources,place)
	$(call run_logged,FLOW_BUILD=$(FLOW_DIR) FLOW_INPUT=$< FUNC_SDC=$(FUNC_SDC) \
	  laypnr -threads $(THREADS) -exit flow/place.tcl,$(FLOW_DIR)/3_place.log)
	grep '^place:' $(FLOW_DIR)/3_place.log
$(FLOW_DIR)/3_place.v: $(FLOW_DIR)/3_place.def

# equivalence of a netlist with the RTL, scan held off
# the checker refuses links and inputs in its own folder, so it runs in the real folder on copies one level down
# arguments: folder, RTL files, netlist, hints of the synthesis
define equivalence_proof
	rm -rf $(1) && mkdir -p $(1)/in
	$(call run_logged,gatesyn ref --top tmu $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  -o $(1)/in/ref.v $(2),$(1)/ref.log)
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out,\s*//; s/^\s*assign scan_out\[\d+\] = \S+;\n//mg; \
	  s/^\s*output \[15:0\] scan_out;\n/" wire " . join(", ", map { "scan_out_removed_$$_" } 0 .. 15) . ";\n"/me; \
	  s/\bscan_out\[(\d+)\]/scan_out_removed_$$1/g' $(3) > $(1)/in/net.v
	cp -r $(4) $(1)/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'tmu'"; \
	  echo "verilog_design2_top: 'tmu'"; \
	  echo "liberty_files: [$(LIB_LIST)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "clock_gates: as_enables"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; } > $(1)/job.yaml
	cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef

# equivalence of two netlists, the second an ECO of a layout whose synthesis differs from the first's, so that
# registers are compared after they settle rather than one to one
# arguments: folder, golden netlist, candidate netlist
SCAN_OUT_OFF = perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out,\s*//; s/^\s*assign scan_out\[\d+\] = \S+;\n//mg; \
  s/^\s*output \[15:0\] scan_out;\n/" wire " . join(", ", map { "scan_out_removed_$$_" } 0 .. 15) . ";\n"/me; \
  s/\bscan_out\[(\d+)\]/scan_out_removed_$$1/g'
define netlist_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(SCAN_OUT_OFF) $(2) > $(1)/in/golden.v
	$(SCAN_OUT_OFF) $(3) > $(1)/in/net.v
	{ echo "input_paths:"; \
	  echo "  - 'in/golden.v'"; \
	  echo "  - 'in/net.v'"; \
	  echo "verilog_design1_top: 'tmu'"; \
	  echo "verilog_design2_top: 'tmu'"; \
	  echo "liberty_files: [$(LIB_LIST)]"; \
	  echo "mode: settled"; \
	  echo "golden_x: free"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "clock_gates: as_enables"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; } > $(1)/job.yaml
	cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef

# the placed netlist against the RTL
equivalence eqcheck: $(EQCHECK_DIR)/pass
SOURCES_eqcheck = $(RTL_FILES)
$(EQCHECK_DIR)/pass: $(FLOW_DIR)/3_place.v $(SYNTH_DIR)/tmu.v $(call sources,eqcheck)
	$(call equivalence_proof,$(EQCHECK_DIR),$(RTL_FILES),$(FLOW_DIR)/3_place.v,$(SYNTH_DIR)/hints)
	touch $@

# static drop estimate of the placed grid, outside CI
ir: $(FLOW_DIR)/ir.log
SOURCES_ir = flow/ir.tcl $(FLOW_COMMON)
$(FLOW_DIR)/ir.log: $(FLOW_DIR)/3_place.def $(call sources,ir)
	$(call run_logged,FLOW_BUILD=$(FLOW_DIR) FLOW_INPUT=$< FUNC_SDC=$(FUNC_SDC) \
	  laypnr -threads $(THREADS) -exit flow/ir.tcl,$@.tmp)
	mv $@.tmp $@
	grep -E '^(Net|Supply voltage|Worstcase IR drop|Percentage drop)' $@

# the tools that come with the machine
tools-installed:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
