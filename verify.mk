# verification and sign-off targets, included by the Makefile

SIGNOFF := signoff run signoff/gsb.toml
SIGNOFF_CORES ?= 6
.PHONY: signoff-released digests test-digests bench mutants coverage model formal test-formal fourstate test-fourstate scan-shift test-scan-shift check-targets test-targets test-drc-windows ci ci-function ci-early signoff signoff-gsb record release

bench:
	$(SIGNOFF) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) -j $(SIGNOFF_CORES) --only coverage --out build/signoff/coverage

# protocol models, outside CI
model:
	$(MAKE) -C model

# properties for the mutants that no port sequence shows, and each property on its own mutant
formal:
	bash tests/formal/run.sh . build/formal

test-formal:
	bash tests/formal/expect_failure.sh build/formal-cases

fourstate:
	bash tests/fourstate/run.sh . build/fourstate

# the four-state check must fail on each of its bad inputs
test-fourstate:
	bash tests/fourstate/expect_failure.sh build/fourstate-cases

# a pattern through every scan chain, and the check's own bad input
SCAN_DB ?= $(BLOCK_DIR)/3_place.odb
scan-shift: $(SCAN_DB)
	bash scripts/scan_shift.sh $(SCAN_DB) $(BLOCK_DIR)/scan_chains.tsv build/scan

test-scan-shift: $(SCAN_DB)
	bash tests/scan/expect_failure.sh $(SCAN_DB) $(BLOCK_DIR)/scan_chains.tsv build/scan-cases

# slvt share and withdrawn macro on a database, and the check's own bad inputs
TARGET_DB ?= $(BLOCK_DIR)/3_place.odb
check-targets: $(TARGET_DB)
	CHECK_DB=$(TARGET_DB) $(OPENROAD) scripts/check_targets.tcl 2>&1 | tee build/check_targets.log | grep -E '^(PASS|FAIL|check_targets)'

test-targets: $(TARGET_DB)
	bash tests/targets_expect_failure.sh $(TARGET_DB) build/targets-cases

# the whole sign-off: every stage to the layout stream, the command, then the own checks on the final layout
# release 1.0 first, then ECO 1 on its final database and ECO 2 on ECO 1's, with the 1.0 GHz grade built beside them,
# and the digest of every stage's output. at most two detailed routes run at a time (scripts/route_slot.sh). the
# compact outline is not signed off, so it builds by its own targets alone
signoff:
	$(MAKE) -j2 signoff-released signoff-1g0
	$(MAKE) digests

signoff-released: signoff-gsb
	$(MAKE) signoff-eco1
	$(MAKE) signoff-eco2

# digests of each level's stage outputs with the machine and thread count, so that two builds compare stage by stage
RELEASE_THREADS := $(or $(THREADS),8)
digests:
	@mkdir -p build/digests
	scripts/stage_digests.sh $(BLOCK_DIR) $(RELEASE_THREADS) > build/digests/gsb.tsv
	scripts/stage_digests.sh $(ECO1_DIR) $(RELEASE_THREADS) > build/digests/gsb_eco1.tsv
	scripts/stage_digests.sh $(ECO2_DIR) $(RELEASE_THREADS) > build/digests/gsb_eco2.tsv
	scripts/stage_digests.sh $(GRADE_DIR) 6 > build/digests/gsb_1g0.tsv

# the comparison must fail on a build whose placed layout differs
test-digests:
	@if result=$$(python3 scripts/compare_digests.py runs/digests-clean-2-gsb.tsv tests/cases/digests/moved_cell.tsv); then \
	  echo "FAIL moved_cell: the comparison passed"; exit 1; \
	else \
	  echo "PASS moved_cell: failed as expected ($$(echo "$$result" | tail -1))"; \
	fi

# the window count of the drc draws must fail on one draw and on two clips of one window, and place a clip over a macro
test-drc-windows:
	bash tests/drc_windows_expect_failure.sh build/drc-windows-cases

signoff-gsb: $(BLOCK_DIR)/6_final.odb $(BLOCK_DIR)/6_final.gds
	$(SIGNOFF) -j 12 --out build/signoff/gsb | tee build/signoff-gsb.log
	$(MAKE) check-targets TARGET_DB=$(BLOCK_DIR)/6_final.odb
	$(MAKE) scan-shift SCAN_DB=$(BLOCK_DIR)/6_final.odb
	$(MAKE) fourstate test-fourstate
	$(MAKE) test-targets test-scan-shift TARGET_DB=$(BLOCK_DIR)/6_final.odb SCAN_DB=$(BLOCK_DIR)/6_final.odb
	@tail -1 build/signoff-gsb.log | grep -qE "SIGNOFF (PASS|OPEN)"

# the figures of a passing whole run, to commit as runs/signoff.csv, and the release bars, with nothing open
record: $(BLOCK_DIR)/6_final.odb $(BLOCK_DIR)/6_final.gds
	$(SIGNOFF) -j 12 --record --out build/signoff/record | tee build/signoff-record.log

release: $(BLOCK_DIR)/6_final.odb $(BLOCK_DIR)/6_final.gds
	$(SIGNOFF) -j 12 --release --out build/signoff/release | tee build/signoff-release.log
	@tail -1 build/signoff-release.log | grep -q "SIGNOFF PASS"

# the function checks and the flow through placement run side by side
ci-function:
	$(SIGNOFF) -j $(SIGNOFF_CORES) --only $(CI_CHECKS) --out build/signoff/ci-function | tee build/signoff-ci-function.log
	@tail -1 build/signoff-ci-function.log | grep -q "SIGNOFF PARTIAL"

ci-early: $(BLOCK_DIR)/3_place.odb
	$(SIGNOFF) -j 8 --early $(BLOCK_DIR)/3_place.odb --out build/signoff/ci-early | tee build/signoff-ci-early.log
	@tail -1 build/signoff-ci-early.log | grep -q "SIGNOFF PARTIAL"

CI_CHECKS ?= lock,design,bench,coverage,mutants

ci:
	@mkdir -p build
	$(MAKE) -j4 ci-function ci-flow place-1g0 place-cpt
	$(MAKE) place
	$(MAKE) ci-early fourstate test-fourstate formal test-formal test-flow-checks scan-shift test-scan-shift check-targets \
	  test-targets bench-eco1 formal-eco1 test-formal-eco1 test-frozen-except test-digests test-drc-windows \
	  bench-eco2 fourstate-eco2 test-fourstate-eco2 formal-eco2 test-formal-eco2
	$(MAKE) -j4 early-1g0 bench-1g0 check-floorplan-1g0 test-flow-checks-1g0 early-cpt bench-cpt check-floorplan-cpt \
	  test-flow-checks-cpt
