# ECO 2: the configuration crossing restarts cleanly after a reset of either side, made on release 1.1's final
# database

ECO2_DIR := build/gsb_eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
# release 1.1's sources with ECO 2's patches on top, the sources of every level built from release 1.1
MENDED_PATCHES := $(ECO1_PATCHES) $(ECO2_PATCHES)
ECO2_FILES := $(addprefix $(ECO2_SRC)/,$(DESIGN_FILES))
ECO2_SIGNOFF := signoff run signoff/gsb_eco2.toml
.PHONY: eco2-src eco2-synth bench-eco2

$(ECO2_DIR)/hash/src: $(ECO1_COPIED) $(MENDED_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_COPIED) $(MENDED_PATCHES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
$(ECO2_SRC)/applied: $(ECO2_DIR)/hash/src
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp --parents $(ECO1_COPIED) $(ECO2_SRC)/
	for patch in $(MENDED_PATCHES); do patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	sha256sum $(ECO1_COPIED) $(MENDED_PATCHES) > $@
eco2-src: $(ECO2_SRC)/applied

$(ECO2_DIR)/hash/synth: $(ECO2_SRC)/applied $(LIBRARY) flow/synth.tcl FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO2_SRC)/applied $(LIBRARY) flow/synth.tcl > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
$(ECO2_DIR)/1_synth.v: $(ECO2_DIR)/hash/synth
	@mkdir -p $(ECO2_DIR)/logs $(ECO2_DIR)/reports
	BUILD_DIR=$(ECO2_DIR) DESIGN_FILES="$(ECO2_FILES)" yosys -c flow/synth.tcl > $(ECO2_DIR)/logs/1_synth.log 2>&1 || \
	  { tail -20 $(ECO2_DIR)/logs/1_synth.log; exit 1; }
	@python3 scripts/check_withdrawn.py $@
eco2-synth: $(ECO2_DIR)/1_synth.v

# the ECO's function checks on the patched copy, for CI
bench-eco2: $(ECO2_SRC)/applied
	$(ECO2_SIGNOFF) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/eco2-bench | \
	  tee build/signoff-eco2-bench.log
	@tail -1 build/signoff-eco2-bench.log | grep -q "SIGNOFF PARTIAL"
