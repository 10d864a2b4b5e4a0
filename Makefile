BUILD ?= build
THREADS ?= 8
CONFIG := signoff/tmu.toml

.PHONY: all ci model signoff signoff-bench signoff-early hand-off FORCE

all: place

# a stage reruns when the content of its sources changes, not their dates,
# because the build folder outlives the checkout
sources = $(BUILD)/sums/$(1).md5
$(BUILD)/sums/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(SOURCES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

include tools/tmu.mk
include flow/flow.mk
include flow/pictures.mk
include tools/checks.mk
include tools/layout.mk
include tb/bench.mk

# protocol models, outside CI
model:
	$(MAKE) -f model/Makefile.model model

# sign-off of the sources: lock, design.json, every bench run, coverage and mutants
signoff-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench

# constraints and taps of the placed block in every mode and corner
signoff-early: $(FLOW_DIR)/3_place.def
	signoff run $(CONFIG) --early $(FLOW_DIR)/3_place.def

# the landing checks: sources, the flow through placement, equivalence,
# early sign-off, the floorplan and scan targets and the project's own checks
CI_STEPS := signoff-bench place equivalence signoff-early check-floorplan check-floorplan-bad \
  reset-check vt-mix scan-shift checks-fail-demo check-clock-bad bench-drain-bad
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step SCAN_NETLIST=$(FLOW_DIR)/3_place.v; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED in $$(( $$(date +%s) - start )) s"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# sign-off feed points under the bump pads, from the routed layout
feed-points: $(FLOW_DIR)/6_final.def scripts/feed_points.py
	python3 scripts/feed_points.py $(FLOW_DIR)/6_final.def signoff/feed_points.toml

# the whole sign-off: the layout to GDS, the sign-off command, the project's
# own checks of what the command does not measure, then the hand-off views;
# the own checks run whatever the command's verdict, and either failure fails
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff: gds
	$(MAKE) feed-points
	signoff run $(CONFIG) -D build=$(BUILD) $(SIGNOFF_FLAGS) -j $(THREADS); verdict=$$?; \
	  $(MAKE) check-floorplan check-clock reset-check reset-check-netlist; own=$$?; \
	  $(MAKE) vt-mix PLACED_DEF=$(FLOW_DIR)/6_final.def || own=1; \
	  $(MAKE) scan-shift SCAN_NETLIST=$(FLOW_DIR)/6_final.v || own=1; \
	  $(MAKE) hand-off || own=1; \
	  echo "signoff: command exit $$verdict, own checks and views exit $$own"; test $$verdict -eq 0 -a $$own -eq 0
