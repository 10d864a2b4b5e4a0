THREADS ?= 8
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= $(BUILD)/flow
CHECK_FLOORPLAN = THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) PLACED_DEF=$(FLOW_DIR)/3_place.def \
  FLOORPLAN_DEF=$(FLOW_DIR)/1_floorplan.def PIN_ORDER=$(FLOW_DIR)/pin_order.txt \
  openroad -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

.PHONY: picture check-floorplan check-floorplan-bad

picture: $(FLOW_DIR)/3_place.png
$(FLOW_DIR)/3_place.png: $(FLOW_DIR)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) FLOW_INPUT=$< PICTURE=$@ \
	  openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }
	test -s $@

check-floorplan: $(FLOW_DIR)/3_place.def scripts/check_floorplan.tcl
	$(CHECK_FLOORPLAN) > $(FLOW_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(pass|MISS)|^check_floorplan' $(FLOW_DIR)/check_floorplan.log; exit $$status

# the checker must fail on a layout broken on purpose, once for each kind of miss
check-floorplan-bad: $(FLOW_DIR)/3_place.def scripts/check_floorplan.tcl tests/cases/check_floorplan_bad.tcl
	CHECK_EDITS=tests/cases/check_floorplan_bad.tcl $(CHECK_FLOORPLAN) > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; \
	  test $$? -eq 1 || { echo "check_floorplan passed a broken layout"; exit 1; }
	for miss in 'settings: signals' 'pair prq' 'keep-out' 'north edge' 'east and west' 'chains from scan_in' 'flops on a chain'; do \
	  grep -q "^MISS.*$$miss" $(FLOW_DIR)/check_floorplan_bad.log || { echo "check_floorplan did not report: $$miss"; exit 1; }; \
	done
	grep -c '^MISS' $(FLOW_DIR)/check_floorplan_bad.log

# SRAM clock offset and tree figures of the routed block
check-clock: $(FLOW_DIR)/6_final.def scripts/check_clock.py
	python3 scripts/check_clock.py $(FLOW_DIR)/6_final_clock.rpt

# a report whose SRAM branch arrives 50 ps ahead must fail
check-clock-bad: scripts/check_clock.py tests/cases/clock_report_bad.rpt
	python3 scripts/check_clock.py tests/cases/clock_report_bad.rpt > $(BUILD)/check_clock_bad.log; \
	  test $$? -eq 1 || { echo "check_clock passed a report with a short SRAM offset"; exit 1; }
	grep '^MISS SRAM clock offset' $(BUILD)/check_clock_bad.log
