# verification and sign-off targets, included by the Makefile

SIGNOFF := signoff run signoff/gsb.toml
SIGNOFF_CORES ?= 6
.PHONY: bench mutants coverage model formal test-formal fourstate test-fourstate scan-shift test-scan-shift check-targets test-targets ci ci-function ci-early signoff signoff-gsb record release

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
# release 1.0 first, then ECO 1 on its final database
signoff: signoff-gsb
	$(MAKE) signoff-eco1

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
	$(MAKE) -j2 ci-function ci-flow
	$(MAKE) place
	$(MAKE) ci-early fourstate test-fourstate formal test-formal test-flow-checks scan-shift test-scan-shift check-targets \
	  test-targets bench-eco1 formal-eco1 test-formal-eco1 test-frozen-except
