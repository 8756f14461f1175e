# PROJECT CHECKS
# Each check prints its figures and ends with CHECK PASS or CHECK FAIL. 'make checks' runs those
# whose inputs have been built, each on the latest database that it applies to, and names the
# others. 'make test-checks' runs each check on its bad input and expects it to fail.
CHECK_LOGS := $(PROJECT_DIR)/build/checks/logs
CHECK_THREADS ?= 3
CHECK_TIMEOUT ?= 1800
CHECK_OPENROAD = $(STAGE_ENV) timeout $(CHECK_TIMEOUT) openroad -exit -no_init -threads $(CHECK_THREADS)

FLOW_STAGES = $(sort $(wildcard $(FLOW)/[0-9]_*.odb))
PLACED_DB = $(lastword $(filter-out $(FLOW)/2_%,$(FLOW_STAGES)))
STITCHED_DB = $(lastword $(filter-out $(FLOW)/2_% $(FLOW)/3_1_%,$(FLOW_STAGES)))
TREE_DB = $(lastword $(filter $(FLOW)/4_% $(FLOW)/5_% $(FLOW)/6_%,$(FLOW_STAGES)))
TAPS_DB = $(wildcard $(FLOW)/2_5_taps.odb)
LEGAL_DB = $(wildcard $(FLOW)/3_4_placed.odb)
SLVT_DESIGN = $(or $(lastword $(FLOW_STAGES)),$(wildcard $(FLOW)/1_synth.v))
SIGNOFF_REPORT = $(wildcard build/signoff/vpu/report.json)

APPLICABLE_CHECKS = check-four-state \
  $(if $(SLVT_DESIGN),check-slvt-share) \
  $(if $(TAPS_DB),check-utilization) \
  $(if $(STITCHED_DB),check-scan-flush) \
  $(if $(TREE_DB),check-clock-tree) \
  $(if $(and $(TREE_DB),$(LEGAL_DB)),check-spare-cells) \
  $(if $(PLACED_DB),check-accumulate-loop) \
  $(if $(SIGNOFF_REPORT),check-load-chain)

.PHONY: checks test-checks check-four-state check-slvt-share check-utilization check-scan-flush \
  check-clock-tree check-spare-cells check-accumulate-loop check-load-chain

checks:
	@$(if $(SLVT_DESIGN),,echo "slvt_share: no netlist or database in $(FLOW_DIR), not run")
	@$(if $(TAPS_DB),,echo "utilization: no 2_5_taps.odb in $(FLOW_DIR), not run")
	@$(if $(STITCHED_DB),,echo "scan_flush: no stitched database in $(FLOW_DIR), not run")
	@$(if $(TREE_DB),,echo "clock_tree: no database with a clock tree in $(FLOW_DIR), not run")
	@$(if $(and $(TREE_DB),$(LEGAL_DB)),,echo "spare_cells: no database with a clock tree or no 3_4_placed.odb in $(FLOW_DIR), not run")
	@$(if $(PLACED_DB),,echo "accumulate_loop: no placed database in $(FLOW_DIR), not run")
	@$(if $(SIGNOFF_REPORT),,echo "load_chain: no build/signoff/vpu/report.json, run 'signoff run $(SIGNOFF_CONFIG) --only bench' first; not run")
	$(MAKE) -k $(APPLICABLE_CHECKS)

check-four-state:
	@mkdir -p $(CHECK_LOGS)
	python3 checks/four_state.py 2>&1 | tee $(CHECK_LOGS)/four_state.log

check-slvt-share:
	@mkdir -p $(CHECK_LOGS)
	python3 checks/slvt_share.py $(SLVT_DESIGN) 2>&1 | tee $(CHECK_LOGS)/slvt_share.log

check-utilization:
	@mkdir -p $(CHECK_LOGS)
	CHECK_DB=$(TAPS_DB) $(CHECK_OPENROAD) checks/utilization.tcl 2>&1 | tee $(CHECK_LOGS)/utilization.log

check-scan-flush:
	@mkdir -p $(CHECK_LOGS)
	python3 checks/scan_flush.py --db $(STITCHED_DB) 2>&1 | tee $(CHECK_LOGS)/scan_flush.log

# Both corners run, so that the fast corner's figures stand in the log when the slow one fails.
check-clock-tree:
	@mkdir -p $(CHECK_LOGS)
	status=0; \
	CHECK_DB=$(TREE_DB) CHECK_CORNER=slow $(CHECK_OPENROAD) checks/clock_tree.tcl 2>&1 | tee $(CHECK_LOGS)/clock_tree.log || status=1; \
	CHECK_DB=$(TREE_DB) CHECK_CORNER=fast $(CHECK_OPENROAD) checks/clock_tree.tcl 2>&1 | tee -a $(CHECK_LOGS)/clock_tree.log || status=1; \
	exit $$status

# The spares are compared with the placed database, where they were made FIRM. The starting
# utilization is taken on the database with taps, as in check-utilization.
check-spare-cells:
	@mkdir -p $(CHECK_LOGS)
	CHECK_DB=$(TREE_DB) CHECK_PLACED_DB=$(LEGAL_DB) CHECK_TAPS_DB=$(FLOW)/2_5_taps.odb \
	  $(CHECK_OPENROAD) checks/spare_cells.tcl 2>&1 | tee $(CHECK_LOGS)/spare_cells.log

check-accumulate-loop:
	@mkdir -p $(CHECK_LOGS)
	CHECK_DB=$(PLACED_DB) $(CHECK_OPENROAD) checks/accumulate_loop.tcl 2>&1 | tee $(CHECK_LOGS)/accumulate_loop.log

check-load-chain:
	@mkdir -p $(CHECK_LOGS)
	python3 checks/load_chain.py 2>&1 | tee $(CHECK_LOGS)/load_chain.log

test-checks:
	python3 -m pytest -q tests/test_checks.py
