# Bamburgh-CQE

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
SIGNOFF_PARTITION_CORES ?= 7
LEVELS = cqe_slice cqe_seq cqe_top
CHECKS = build/checks

include flow/flow.mk
include scripts/reset_check.mk
include scripts/scan/scan.mk
include scripts/measure.mk
include scripts/handoff/handoff.mk
include scripts/ir/ir.mk

.PHONY: help ci ci-sim ci-flow bench mutants coverage early early-ci model model-faults handoff signoff

help:
	@echo "make ci               checks of every landing (the README's test command)"
	@echo "make bench            lock, design rules and the bench at every level"
	@echo "make mutants          mutants over every module, from the top"
	@echo "make coverage         line and branch coverage of the bench"
	@echo "make model            protocol models (rumur, outside CI)"
	@echo "make place-top        synthesis and placement of every level"
	@echo "make early            constraint and tap checks on the placed levels"
	@echo "make reset-check      four-state simulation of every level through reset"
	@echo "make handoff          every level to GDS, with its views"
	@echo "make signoff          every level rebuilt, signed off, and the project's own checks"
	@echo "make scan-sim-LEVEL   scan shift through every chain of a level (SCAN_STAGE=6_final when routed)"
	@echo "make flat-timing      setup and hold across both levels, func and shift, slow and fast"
	@echo "make clock-tree       insertion delay and spread, flat and per partition"
	@echo "make level-figures    utilization, SLVT share and channel widths"

# Lock, design rules and the bench, level by level
bench:
	@for level in $(LEVELS); do \
	  echo "bench: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --only lock,design,bench \
	    --out $(CHECKS)/$$level.bench || exit 1; \
	done

# The top's draw covers the modules of every level, so the partitions'
# draws would repeat it
mutants:
	$(SIGNOFF) run signoff/cqe_top.toml -j $(SIGNOFF_CORES) --only mutants --out $(CHECKS)/cqe_top.mutants

# Line and branch coverage of every bench run, from the top, whose bench
# runs the RTL of every level
coverage:
	$(SIGNOFF) run signoff/cqe_top.toml -j $(SIGNOFF_CORES) --only coverage --out $(CHECKS)/cqe_top.coverage

# Constraints and taps before routing, on the placed partitions and the
# top placed with their abstracts
early: place-top
	$(SIGNOFF) run signoff/cqe_slice.toml -j $(SIGNOFF_CORES) --early $(call results,cqe_slice)/3_place.odb \
	  --out $(CHECKS)/cqe_slice.early
	$(SIGNOFF) run signoff/cqe_seq.toml -j $(SIGNOFF_CORES) --early $(call results,cqe_seq)/3_place.odb \
	  --out $(CHECKS)/cqe_seq.early
	$(SIGNOFF) run signoff/cqe_top.toml -j $(SIGNOFF_CORES) --early $(call results,cqe_top)/3_place.odb \
	  --out $(CHECKS)/cqe_top.early

# The slice on its globally placed database, the sequencer and the top on
# their netlists, the top with the partitions as black boxes
CI_TOP_RESULTS = $(FLOW_WORK)/ci/cqe_top/results/asap7/cqe_top/base
early-ci: ci-place-slice
	$(call orfs,cqe_seq,$(FLOW_WORK)/ci/cqe_seq) synth
	$(call orfs,cqe_top,$(FLOW_WORK)/ci/cqe_top) $(CI_TOP_RESULTS)/1_2_yosys.v PARTITIONS_BLACKBOXED=1
	# Take the parameters off the partitions' instances, since the netlist reader refuses them on a black box
	perl -0pe 's/\b(cqe_(?:slice|seq)) #\(\s*(?:\.\w+\([^()]*\),?\s*)*\)/$$1/g' \
	  $(CI_TOP_RESULTS)/1_2_yosys.v > $(CI_TOP_RESULTS)/cqe_top_blackboxed.v
	$(SIGNOFF) run signoff/cqe_slice.toml -j 4 \
	  --early $(FLOW_WORK)/ci/cqe_slice/results/asap7/cqe_slice/base/3_3_place_gp.odb --out $(CHECKS)/cqe_slice.early
	$(SIGNOFF) run signoff/cqe_seq.toml -j 4 \
	  --early $(FLOW_WORK)/ci/cqe_seq/results/asap7/cqe_seq/base/1_2_yosys.v --out $(CHECKS)/cqe_seq.early
	$(SIGNOFF) run signoff/cqe_top.toml -j 4 \
	  --early $(CI_TOP_RESULTS)/cqe_top_blackboxed.v --out $(CHECKS)/cqe_top.early

# Hand-off views of the routed levels: GDS, LEF, Liberty per corner,
# netlist, SPEF per corner and SDC per mode, the pin orders, and the flat
# timing and clock tree reports. The kit has one extraction deck, so the
# three SPEF files of a level are the same extraction.
HANDOFF = build/handoff
VIEW_CORNERS = slow typical fast
handoff: views-slice views-seq views-top
	@for level in $(LEVELS); do \
	  results=$(FLOW_WORK)/$$level/results/asap7/$$level/base; \
	  mkdir -p $(HANDOFF)/$$level; \
	  echo "handoff: $$level"; \
	  cp $$results/6_final.gds $(HANDOFF)/$$level/$$level.gds || exit 1; \
	  cp $$results/6_final.v $(HANDOFF)/$$level/$$level.v || exit 1; \
	  cp $$results/$$level.lef $(HANDOFF)/$$level/ || exit 1; \
	  for corner in $(VIEW_CORNERS); do \
	    cp $$results/$${level}_$$corner.lib $(HANDOFF)/$$level/ || exit 1; \
	    cp $$results/6_final.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; \
	  done; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	$(MAKE) pin-orders PIN_ORDER_OUT=$(abspath $(HANDOFF))
	cp doc/integration.rst $(HANDOFF)/
	@status=0; mkdir -p $(HANDOFF)/reports || exit 1; \
	for kind in flat-timing clock-tree; do \
	  rm -f $(HANDOFF)/reports/$$kind.verdict; \
	  if $(MAKE) $$kind; then echo pass > $(HANDOFF)/reports/$$kind.verdict; \
	  else echo miss > $(HANDOFF)/reports/$$kind.verdict; \
	    echo "handoff: $$kind reports a miss; its reports go in as they are"; fi; \
	done; \
	cp -r build/measure/flat build/measure/clock $(HANDOFF)/reports/ || status=1; \
	exit $$status

# Every level to GDS, the sign-off command on each, the two partitions side
# by side and then the top, which judges their runs, and the project's own
# checks. A level passes only on its SIGNOFF PASS line: the command exits 0
# on SIGNOFF OPEN too. Flat timing and the clock tree were measured on these layouts by
# the hand-off; their verdicts are read from it, and a missing one fails.
SIGNOFF_LOGS = build/signoff/logs
# With SIGNOFF_RECORD=1 each level's run also writes its figures to
# runs/signoff.csv (signoff run --record), against which later runs are
# compared; the partitions then run one after the other, since both
# write that file
SIGNOFF_RECORD ?=
signoff_record = $(if $(SIGNOFF_RECORD),--record)
.PHONY: signoff-partitions
signoff-partitions: views-slice views-seq
	@mkdir -p $(SIGNOFF_LOGS); \
	for level in cqe_slice cqe_seq; do \
	  echo "signoff: $$level, output in $(SIGNOFF_LOGS)/$$level.log"; \
	  ( $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_PARTITION_CORES) $(signoff_record) > $(SIGNOFF_LOGS)/$$level.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/$$level.status ) & \
	  $(if $(SIGNOFF_RECORD),wait;) \
	done; \
	wait; \
	for level in cqe_slice cqe_seq; do \
	  cat $(SIGNOFF_LOGS)/$$level.log; \
	done

# Checks of the RTL and of the partitions alone, after their sign-off
.PHONY: partition-checks
partition-checks: signoff-partitions
	@rm -f $(SIGNOFF_LOGS)/partition-checks.failed; touch $(SIGNOFF_LOGS)/partition-checks.failed; \
	$(MAKE) reset-check || echo reset-check >> $(SIGNOFF_LOGS)/partition-checks.failed; \
	for level in slice seq; do \
	  $(MAKE) scan-sim-$$level SCAN_STAGE=6_final || echo scan-sim-$$level >> $(SIGNOFF_LOGS)/partition-checks.failed; \
	done; \
	echo done >> $(SIGNOFF_LOGS)/partition-checks.failed

# The partitions are signed off and checked while the top is built, since
# none of that needs a view of the top. The top's sign-off reads no file
# of the hand-off, so the hand-off (with flat timing and the clock tree)
# and the top's own checks run beside it.
signoff: views-top partition-checks
	@echo "signoff: cqe_top, output in $(SIGNOFF_LOGS)/cqe_top.log"; \
	rm -f $(SIGNOFF_LOGS)/cqe_top.status; \
	( $(SIGNOFF) run signoff/cqe_top.toml -j $(SIGNOFF_CORES) $(signoff_record) > $(SIGNOFF_LOGS)/cqe_top.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/cqe_top.status ) & \
	top=$$!; \
	rm -f $(HANDOFF)/reports/flat-timing.verdict $(HANDOFF)/reports/clock-tree.verdict; \
	$(MAKE) handoff || failed="$$failed handoff"; \
	$(MAKE) scan-sim-top SCAN_STAGE=6_final || failed="$$failed scan-sim-top"; \
	$(MAKE) ir-spread || failed="$$failed ir-spread"; \
	for kind in flat-timing clock-tree; do \
	  verdict=$$(cat $(HANDOFF)/reports/$$kind.verdict 2>/dev/null); \
	  echo "signoff: $$kind from the hand-off: $${verdict:-no verdict}"; \
	  test "$$verdict" = pass || failed="$$failed $$kind"; \
	done; \
	$(MAKE) level-figures || failed="$$failed level-figures"; \
	$(MAKE) check-floorplan-top || failed="$$failed check-floorplan-top"; \
	wait $$top; \
	cat $(SIGNOFF_LOGS)/cqe_top.log; \
	for level in cqe_slice cqe_seq cqe_top; do \
	  verdict=$$(grep "^SIGNOFF " $(SIGNOFF_LOGS)/$$level.log | tail -1); \
	  echo "signoff: $$level: $${verdict:-no verdict}, exit $$(cat $(SIGNOFF_LOGS)/$$level.status 2>/dev/null)"; \
	  case "$$verdict" in "SIGNOFF PASS $$level"*) ;; *) failed="$$failed $$level";; esac; \
	done; \
	tail -1 $(SIGNOFF_LOGS)/partition-checks.failed | grep -qx done || failed="$$failed partition-checks"; \
	for check in $$(grep -vx done $(SIGNOFF_LOGS)/partition-checks.failed); do failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# Protocol models, outside CI
model model-faults:
	$(MAKE) -C model/murphi $@

# Simulation and the flow run side by side
ci-sim: bench mutants coverage reset-check
ci-flow: early-ci

ci:
	$(MAKE) -j2 ci-sim ci-flow
	@echo "ci: passed: $(words $(LEVELS)) benches, mutants, coverage, reset check, slice placement, early checks"
