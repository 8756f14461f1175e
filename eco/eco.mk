# METAL-ONLY ECO
# 'make eco-trial' builds the OPS and STALLS fix in build/eco/ops_stalls: a patched copy of the
# working files, its synthesis and bench, the ECO on the routed base and the ECO's own signoff
# run from inside the copy. Each step runs again only when its inputs change. The RTL holds the
# change since release 1.3, so the Makefile no longer includes this file. It runs at commit
# b2fe148, whose Makefile does.
ECO_NAME := ops_stalls
ECO_DIR := $(PROJECT_DIR)/build/eco/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_HASH := $(ECO_DIR)/hash
ECO_CORES ?= 3
ECO_BASE ?= $(FLOW)/6_final.odb
ECO_CONFIG := signoff/vpu_eco_$(ECO_NAME).toml
ECO_SIGNOFF_OUT := $(PROJECT_DIR)/build/signoff/vpu_eco_$(ECO_NAME)

# Tracked and new files of the working tree, as they are now
ECO_FILES = $(wildcard $(shell git ls-files -co --exclude-standard))

.PHONY: eco-trial eco-layout

eco-trial: $(ECO_DIR)/signoff.done $(ECO_DIR)/spares.done

eco-layout: $(ECO_DIR)/6_eco.odb

# PATCHED COPY
$(ECO_HASH)/src.md5: FORCE
	@mkdir -p $(ECO_HASH)
	@{ md5sum $(ECO_FILES); echo "$(ECO_FILES)"; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_SRC)/.patched: $(ECO_HASH)/src.md5
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_FILES) | tar -xf - -C $(ECO_SRC)
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < eco/$(ECO_NAME).patch
	touch $@

# SYNTHESIS AND BENCH OF THE PATCHED RTL
# The copy's own synthesis rule runs, with its content hashes in the ECO's flow folder, so a new
# copy of unchanged RTL is not synthesized again.
$(ECO_DIR)/flow/1_synth.v: $(ECO_SRC)/.patched
	$(MAKE) -C $(ECO_SRC) synth FLOW_DIR=$(ECO_DIR)/flow NUM_CORES=$(ECO_CORES)

$(ECO_DIR)/bench.done: $(ECO_SRC)/.patched
	@mkdir -p $(ECO_DIR)/logs
	cd $(ECO_SRC) && signoff run signoff/vpu.toml --only design,bench -j $(ECO_CORES) --out $(ECO_DIR)/bench \
	  2>&1 | tee $(ECO_DIR)/logs/bench.log
	touch $@

# LAYOUT
$(ECO_HASH)/layout.md5: FORCE
	@mkdir -p $(ECO_HASH)
	$(call hash,$(ECO_BASE) eco/$(ECO_NAME).changes $(COMMON_TCL) flow/reroute.tcl flow/metal_eco.tcl,$(ECO_BASE))

$(ECO_DIR)/6_eco.odb: $(ECO_HASH)/layout.md5 | $(REGFILE_LIB)
	@mkdir -p $(ECO_DIR)/logs
	rm -f $@
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(ECO_DIR) PROJECT_DIR=$(PROJECT_DIR) REGFILE_LIB=$(abspath $(REGFILE_LIB)) \
	  ECO_BASE=$(abspath $(ECO_BASE)) ECO_CHANGES=$(PROJECT_DIR)/eco/$(ECO_NAME).changes \
	  openroad -exit -no_init -threads $(ECO_CORES) flow/metal_eco.tcl 2>&1 | tee $(ECO_DIR)/logs/metal_eco.log

# SPARES
# The project's spare check on the ECO's database, against the base's placed and tapped
# databases beside ECO_BASE: every spare stays in place, and every one but those that the fix
# took stays free, tied and in reach.
ECO_BASE_DIR = $(dir $(abspath $(ECO_BASE)))

$(ECO_DIR)/spares.done: $(ECO_DIR)/6_eco.odb
	CHECK_DB=$< CHECK_PLACED_DB=$(ECO_BASE_DIR)3_4_placed.odb CHECK_TAPS_DB=$(ECO_BASE_DIR)2_5_taps.odb \
	  CHECK_SPARES_TAKEN=$(ECO_DIR)/reports/$(ECO_NAME)_spares.txt \
	  $(CHECK_OPENROAD) checks/spare_cells.tcl 2>&1 | tee $(ECO_DIR)/logs/spare_cells.log
	touch $@

# SIGN-OFF
# The configuration is read inside the copy, where design.json names the patched RTL and bench.
# ECO_RECORD=1 writes the fix's figures into the copy's runs/signoff.csv, whose rows for the fix
# are then carried into the repository's by hand and committed, as for the block's own record.
$(ECO_DIR)/signoff.done: $(ECO_DIR)/6_eco.odb $(ECO_DIR)/flow/1_synth.v $(ECO_DIR)/bench.done
	cd $(ECO_SRC) && signoff run $(ECO_CONFIG) -D base=$(abspath $(ECO_BASE)) -j $(ECO_CORES) --out $(ECO_SIGNOFF_OUT) \
	  $(if $(ECO_RECORD),--record) \
	  2>&1 | tee $(ECO_DIR)/logs/signoff.log
	touch $@
