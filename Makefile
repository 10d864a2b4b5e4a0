BUILD ?= build
THREADS ?= 8
CONFIG := signoff/tmu.toml

.PHONY: all ci model signoff signoff-base signoff-revb signoff-revc own-checks check-reference-pin signoff-bench signoff-early hand-off FORCE

all: place

# a stage reruns when the content of its sources changes, not their dates,
# because the build folder outlives the checkout
# each make writes its own temporary sum and renames it, because the sign-off lanes check the same sums side by side
sources = $(BUILD)/sums/$(1).md5
$(BUILD)/sums/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(SOURCES_$*) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

include tools/tmu.mk
include flow/flow.mk
include flow/pictures.mk
include tools/checks.mk
include tools/layout.mk
include eco/eco.mk
include tools/revb.mk
include tools/revc.mk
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
  reset-check vt-mix scan-shift checks-fail-demo check-clock-bad bench-drain-bad revb-ci revc-ci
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

# the whole sign-off of the three revisions: the base layout to GDS, revision B's two ECO stages on it and revision C's
# metal-only change on revision B, one after another on the layout's cores; then the base and revision B side by
# side, and revision C after the base, each with the sign-off command, the project's own checks of what the command
# does not measure, the hand-off views and, for the ECOs, their equivalence proofs; the own checks run whatever the
# command's verdict, and any failure fails; SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
REVB_CONFIG := signoff/tmu-revb.toml
REVB_VARIABLES = REVISION_DIR=$(BUILD)/revb/flow CHECKS_DIR=$(BUILD)/checks-revb CHECKS_DESIGN=designs/tmu-revb.json \
  CHECKS_SYNTH_NETLIST=$(BUILD)/revb/synth/tmu.v HANDOFF_DIR=$(BUILD)/handoff-revb CLOCK_STAGE=eco \
  CHECK_DEF=$(BUILD)/revb/flow/6_final.def CHECK_PIN_ORDER=$(BUILD)/handoff-revb/tmu_pin_order.txt \
  CHECK_SIGNOFF_DIR=$(BUILD)/signoff/tmu-revb
REVC_CONFIG := signoff/tmu-revc.toml
REVC_VARIABLES = REVISION_DIR=$(BUILD)/revc/flow CHECKS_DIR=$(BUILD)/checks-revc CHECKS_DESIGN=designs/tmu-revc.json \
  CHECKS_SYNTH_NETLIST=$(BUILD)/revc/synth/tmu.v HANDOFF_DIR=$(BUILD)/handoff-revc CLOCK_STAGE=eco \
  CHECK_DEF=$(BUILD)/revc/flow/6_final.def CHECK_PIN_ORDER=$(BUILD)/handoff-revc/tmu_pin_order.txt \
  SPARES_USED=$(BUILD)/revc/flow/eco_spares.txt CHECK_SIGNOFF_DIR=$(BUILD)/signoff/tmu-revc

signoff:
	$(MAKE) gds revb-gds revc-gds
	start=$$(date +%s); \
	  { $(MAKE) signoff-base > $(BUILD)/signoff-base.log 2>&1; echo $$? > $(BUILD)/signoff-base.status; \
	    $(MAKE) signoff-revc > $(BUILD)/signoff-revc.log 2>&1; echo $$? > $(BUILD)/signoff-revc.status; } & \
	  { $(MAKE) signoff-revb > $(BUILD)/signoff-revb.log 2>&1; echo $$? > $(BUILD)/signoff-revb.status; } & \
	  wait; \
	  status=0; \
	  for revision in base revb revc; do \
	    grep -h '^signoff: ' $(BUILD)/signoff-$$revision.log; \
	    test "$$(cat $(BUILD)/signoff-$$revision.status)" = 0 || status=1; \
	  done; \
	  echo "signoff: the three sign-offs took $$(( ($$(date +%s) - start) / 60 )) minutes"; exit $$status

signoff-base: gds
	$(MAKE) feed-points
	signoff run $(CONFIG) -D build=$(BUILD) $(SIGNOFF_FLAGS) -j $(THREADS); verdict=$$?; \
	  $(MAKE) hand-off && $(MAKE) own-checks; own=$$?; \
	  echo "signoff: base command exit $$verdict, own checks and views exit $$own"; test $$verdict -eq 0 -a $$own -eq 0

signoff-revb: gds
	$(MAKE) revb-gds revb-synth revb-equivalence; eco=$$?; \
	  signoff run $(REVB_CONFIG) -D build=$(BUILD) $(SIGNOFF_FLAGS) -j $(THREADS); verdict=$$?; \
	  $(MAKE) hand-off $(REVB_VARIABLES) && $(MAKE) own-checks $(REVB_VARIABLES); own=$$?; \
	  echo "signoff: revision B ECOs and proofs exit $$eco, command exit $$verdict, own checks and views exit $$own"; \
	  test $$eco -eq 0 -a $$verdict -eq 0 -a $$own -eq 0

signoff-revc: gds
	$(MAKE) revc-gds revc-synth revc-equivalence; eco=$$?; \
	  signoff run $(REVC_CONFIG) -D build=$(BUILD) $(SIGNOFF_FLAGS) -j $(THREADS); verdict=$$?; \
	  $(MAKE) hand-off $(REVC_VARIABLES) && $(MAKE) own-checks $(REVC_VARIABLES); own=$$?; \
	  echo "signoff: revision C change and proof exit $$eco, command exit $$verdict, own checks and views exit $$own"; \
	  test $$eco -eq 0 -a $$verdict -eq 0 -a $$own -eq 0

# the project's own checks of one revision's final layout
own-checks:
	$(MAKE) check-floorplan check-clock reset-check reset-check-netlist; status=$$?; \
	  $(MAKE) vt-mix PLACED_DEF=$(REVISION_DIR)/6_final.def || status=1; \
	  $(MAKE) scan-shift SCAN_NETLIST=$(REVISION_DIR)/6_final.v || status=1; \
	  $(MAKE) hold-margins || status=1; \
	  $(MAKE) check-reference-pin || status=1; \
	  exit $$status

# the reference pin of each hand-off constraint file is the one that the sign-off command timed its mode and corner
# with, so that the views belong to that sign-off run, and the check fails on a file that names another register
REFERENCE_PAIRS = $(foreach mode,func shift,--pair $(HANDOFF_DIR)/tmu_$(mode)_slow.sdc $(CHECK_SIGNOFF_DIR)/timing/$(mode)/SS/effective.sdc \
  --pair $(HANDOFF_DIR)/tmu_$(mode)_fast.sdc $(CHECK_SIGNOFF_DIR)/timing/$(mode)/FF/effective.sdc)
check-reference-pin:
	python3 scripts/check_reference_pin.py $(REFERENCE_PAIRS)
	@python3 scripts/check_reference_pin.py --pair tests/cases/reference_pin_bad.sdc \
	  $(CHECK_SIGNOFF_DIR)/timing/func/SS/effective.sdc > $(BUILD)/reference_pin_bad.log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q '^FAIL: tests/cases/reference_pin_bad.sdc counts from' $(BUILD)/reference_pin_bad.log; then \
	    echo "check-reference-pin: fails on its bad input, as it must"; \
	  else cat $(BUILD)/reference_pin_bad.log; echo "check-reference-pin: did not fail on its bad input"; exit 1; fi
