SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# SETTINGS
FLOW_DIR ?= build/flow
NUM_CORES ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
REGFILE_LIB ?= $(FLOW_DIR)/macros/fakeregfile_64x64.lib
SIGNOFF_CONFIG ?= signoff/vpu.toml

# The platform overwrites DONT_USE_CELLS from a design's configuration, so it is given on make's
# command line. SDF* and ICG* are freed, and DFFHQx4 is barred because it has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

FLOW := $(abspath $(FLOW_DIR))
HASH := $(FLOW)/hash
LOGS := $(FLOW)/logs
ORFS_RESULTS := $(FLOW)/orfs/results/asap7/vpu/base
ORFS_REPORTS := $(FLOW)/orfs/reports/asap7/vpu/base

STAGE_ENV := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW) PROJECT_DIR=$(PROJECT_DIR) REGFILE_LIB=$(abspath $(REGFILE_LIB))
OPENROAD := $(STAGE_ENV) openroad -exit -no_init -threads $(NUM_CORES)

COMMON_TCL := flow/settings.tcl flow/common.tcl

.PHONY: all synth floorplan place cts grt route eco final gds handoff picture picture-final congestion ci-flow check-floorplan test-check-floorplan clean-flow FORCE
all: place

# CONTENT HASHES
# A stage runs again only when the content of its inputs changes: each hash file is rewritten
# only when its sum changes, and a stage's sum includes the sum of the stage before it.
define hash
	@mkdir -p $(HASH)
	@{ md5sum $(1); echo "$(2)"; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(HASH)/regfile_lib.md5: FORCE
	$(call hash,macros/gen_regfile_lib.py $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef)

$(HASH)/synth.md5: $(HASH)/regfile_lib.md5 FORCE
	$(call hash,$(RTL_FILES) flow/config.mk constraints/func.sdc $<,$(SYNTH_DONT_USE) $(RTL_FILES))

$(HASH)/2_1_scan.md5: $(HASH)/synth.md5 FORCE
	$(call hash,$< $(COMMON_TCL) flow/scan.tcl flow/scan_swap.tcl constraints/func.sdc)

$(HASH)/2_2_floorplan.md5: $(HASH)/2_1_scan.md5 FORCE
	$(call hash,$< $(COMMON_TCL) flow/floorplan.tcl)

$(HASH)/2_3_macros.md5: $(HASH)/2_2_floorplan.md5 FORCE
	$(call hash,$< $(COMMON_TCL) flow/macro_place.tcl)

$(HASH)/2_4_pins.md5: $(HASH)/2_3_macros.md5 FORCE
	$(call hash,$< $(COMMON_TCL) flow/pin_place.tcl)

$(HASH)/2_5_taps.md5: $(HASH)/2_4_pins.md5 FORCE
	$(call hash,$< $(COMMON_TCL) flow/tapcell.tcl)

$(HASH)/2_6_pdn.md5: $(HASH)/2_5_taps.md5 FORCE
	$(call hash,$< $(COMMON_TCL) flow/pdn.tcl)

$(HASH)/3_1_global.md5: $(HASH)/2_6_pdn.md5 FORCE
	$(call hash,$< $(COMMON_TCL) flow/global_place.tcl)

$(HASH)/3_2_stitch.md5: $(HASH)/3_1_global.md5 FORCE
	$(call hash,$< $(COMMON_TCL) flow/scan.tcl flow/scan_stitch.tcl flow/spare_cells.tcl)

$(HASH)/3_3_repair.md5: $(HASH)/3_2_stitch.md5 FORCE
	$(call hash,$< $(COMMON_TCL) flow/repair.tcl)

$(HASH)/3_4_placed.md5: $(HASH)/3_3_repair.md5 FORCE
	$(call hash,$< $(COMMON_TCL) flow/detail_place.tcl)

$(HASH)/4_1_cts.md5: $(HASH)/3_4_placed.md5 FORCE
	$(call hash,$< $(COMMON_TCL) flow/clock_tree.tcl)

$(HASH)/5_1_grt.md5: $(HASH)/4_1_cts.md5 FORCE
	$(call hash,$< $(COMMON_TCL) flow/global_route.tcl flow/clock_route.tcl)

$(HASH)/5_2_route.md5: $(HASH)/5_1_grt.md5 FORCE
	$(call hash,$< $(COMMON_TCL) flow/detail_route.tcl)

$(HASH)/5_3_eco.md5: $(HASH)/5_2_route.md5 FORCE
	$(call hash,$< $(COMMON_TCL) flow/extract.tcl flow/reroute.tcl flow/eco.tcl flow/power_recovery.tcl)

$(HASH)/6_final.md5: $(HASH)/5_3_eco.md5 FORCE
	$(call hash,$< $(COMMON_TCL) flow/finish.tcl)

# REGISTER-FILE LIBERTY
$(REGFILE_LIB): $(HASH)/regfile_lib.md5
	python3 macros/gen_regfile_lib.py --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef --out $@

# SYNTHESIS
# ORFS synthesizes from a clean slate each time its inputs change.
synth: $(FLOW)/1_synth.v

$(FLOW)/1_synth.v: $(HASH)/synth.md5 | $(REGFILE_LIB)
	@mkdir -p $(LOGS) $(FLOW)/reports
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(FLOW)/orfs \
	  PROJECT_DIR=$(PROJECT_DIR) RTL_FILES="$(abspath $(RTL_FILES))" REGFILE_LIB=$(abspath $(REGFILE_LIB)) \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth synth 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# OPENROAD STAGES
define stage
$(FLOW)/$(1).odb: $(HASH)/$(1).md5 | $(2)
	@mkdir -p $(LOGS) $(FLOW)/reports
	rm -f $$@
	$(OPENROAD) flow/$(3).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

$(eval $(call stage,2_1_scan,$(FLOW)/1_synth.v,scan_swap))
$(eval $(call stage,2_2_floorplan,$(FLOW)/2_1_scan.odb,floorplan))
$(eval $(call stage,2_3_macros,$(FLOW)/2_2_floorplan.odb,macro_place))
$(eval $(call stage,2_4_pins,$(FLOW)/2_3_macros.odb,pin_place))
$(eval $(call stage,2_5_taps,$(FLOW)/2_4_pins.odb,tapcell))
$(eval $(call stage,2_6_pdn,$(FLOW)/2_5_taps.odb,pdn))
$(eval $(call stage,3_1_global,$(FLOW)/2_6_pdn.odb,global_place))
$(eval $(call stage,3_2_stitch,$(FLOW)/3_1_global.odb,scan_stitch))
$(eval $(call stage,3_3_repair,$(FLOW)/3_2_stitch.odb,repair))
$(eval $(call stage,3_4_placed,$(FLOW)/3_3_repair.odb,detail_place))

$(eval $(call stage,4_1_cts,$(FLOW)/3_4_placed.odb,clock_tree))
$(eval $(call stage,5_1_grt,$(FLOW)/4_1_cts.odb,global_route))
$(eval $(call stage,5_2_route,$(FLOW)/5_1_grt.odb,detail_route))
$(eval $(call stage,5_3_eco,$(FLOW)/5_2_route.odb $(FLOW)/5_2_route.spef,eco))
$(eval $(call stage,6_final,$(FLOW)/5_3_eco.odb,finish))

floorplan: $(FLOW)/2_6_pdn.odb

place: $(FLOW)/3_4_placed.odb

cts: $(FLOW)/4_1_cts.odb

grt: $(FLOW)/5_1_grt.odb

route: $(FLOW)/5_2_route.odb

# The routed database is extracted in a session of its own for the ECO stage, which repairs
# and routes again only where the extracted timing misses, and passes a clean database on.
$(FLOW)/5_2_route.spef: $(FLOW)/5_2_route.odb flow/extract.tcl
	$(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/5_2_extract.log

eco: $(FLOW)/5_3_eco.odb

final: $(FLOW)/6_final.odb

# GDS
# KLayout finds the LEFs from the .lyt relative to the DEF's folder, so the .lyt is written
# beside the DEF. The register-file and data-bank macros have no layout in the platform and
# stay empty cells.
gds: $(FLOW)/6_final.gds

$(FLOW)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --reference-dir $(FLOW)

$(FLOW)/6_final.gds: $(FLOW)/6_final.odb $(FLOW)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=vpu -rd in_def=$(FLOW)/6_final.def \
	  -rd in_files="$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)" -rd seal_file="" \
	  -rd out_file=$(FLOW)/6_final_partial.gds -rd tech_file=$(FLOW)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log
	mv $(FLOW)/6_final_partial.gds $@

# CHECKS
# The floorplan is judged on the database with taps, where the starting utilization is
# defined, and the chains on the stitched one.
check-floorplan: $(FLOW)/2_5_taps.odb $(FLOW)/3_2_stitch.odb
	$(STAGE_ENV) CHECK_DB=$(FLOW)/2_5_taps.odb openroad -exit -no_init flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	$(STAGE_ENV) CHECK_DB=$(FLOW)/3_2_stitch.odb openroad -exit -no_init flow/check_floorplan.tcl 2>&1 | tee -a $(LOGS)/check_floorplan.log

# The same check on settings that break the targets must fail.
test-check-floorplan: $(FLOW)/2_5_taps.odb
	if $(STAGE_ENV) CHECK_DB=$(FLOW)/2_5_taps.odb CHECK_SETTINGS=tests/cases/flow_settings_off_target.tcl \
	  openroad -exit -no_init flow/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed settings that break the targets"; exit 1; fi
	grep -q 'FLW-0060' $(LOGS)/check_floorplan_bad.log
	grep -q 'the xor spare XOR2xp5_ASAP7_75t_L is a cell that the flow bars' $(LOGS)/check_floorplan_bad.log

ci-flow: check-floorplan test-check-floorplan
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/3_2_stitch.odb

# HAND-OFF VIEWS
# Each view is written from the final database in a session of its own, each Liberty model with
# only its corner loaded, and read back by the tool that consumes it. The stand-alone SDC
# sessions also give the flow's own timing on 6_final, which the read-back must reproduce.
HANDOFF := $(FLOW)/handoff
HANDOFF_READ := $(FLOW)/handoff_read
HANDOFF_STA := $(foreach mode,func shift,$(foreach corner,slow fast,$(HANDOFF_READ)/sta_$(mode)_$(corner).txt))

.PHONY: test-handoff

handoff: $(FLOW)/6_final.gds $(HANDOFF)/manifest.txt

$(HANDOFF)/vpu.gds: $(FLOW)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/vpu.lef $(HANDOFF)/vpu.v $(HANDOFF)/vpu_scan_chains.txt $(HANDOFF)/vpu_scan_order.txt &: $(FLOW)/6_final.odb \
    $(COMMON_TCL) flow/scan.tcl flow/handoff_abstract.tcl flow/handoff_lef.py
	@mkdir -p $(HANDOFF) $(LOGS)
	$(OPENROAD) flow/handoff_abstract.tcl 2>&1 | tee $(LOGS)/handoff_abstract.log
	python3 flow/handoff_lef.py --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --abstract $(FLOW)/handoff_abstract.lef --out $(HANDOFF)/vpu.lef 2>&1 | tee -a $(LOGS)/handoff_abstract.log

$(HANDOFF)/vpu_%.lib $(HANDOFF)/vpu_%.spef: $(FLOW)/6_final.odb $(COMMON_TCL) flow/handoff.tcl constraints/func.sdc
	@mkdir -p $(HANDOFF) $(LOGS)
	HANDOFF_CORNER=$* $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(LOGS)/handoff_$*.log

# Constraints for each mode at each corner, resolved in a session of their own
HANDOFF_SDCS := $(foreach mode,func shift,$(foreach corner,slow fast,$(HANDOFF)/vpu_$(mode)_$(corner).sdc))
.PRECIOUS: $(HANDOFF_SDCS)
$(HANDOFF_SDCS): $(HANDOFF)/vpu_%.sdc: $(FLOW)/6_final.odb constraints/func.sdc constraints/shift.sdc $(COMMON_TCL) \
    flow/handoff_sdc.tcl $(HANDOFF)/vpu_slow.spef $(HANDOFF)/vpu_fast.spef
	@mkdir -p $(HANDOFF) $(LOGS) $(FLOW)/reports
	HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/handoff_sdc.tcl \
	  2>&1 | tee $(LOGS)/handoff_sdc_$*.log

# The shift constraints refer their ports to the register that func chose at the same corner.
$(HANDOFF)/vpu_shift_slow.sdc: $(HANDOFF)/vpu_func_slow.sdc
$(HANDOFF)/vpu_shift_fast.sdc: $(HANDOFF)/vpu_func_fast.sdc

# The flow's figures for the read-back, one mode and corner a session
$(FLOW)/reports/handoff_%_timing.txt: $(FLOW)/6_final.odb $(HANDOFF)/vpu_%_slow.sdc $(HANDOFF)/vpu_%_fast.sdc \
    $(HANDOFF)/vpu_slow.spef $(HANDOFF)/vpu_fast.spef $(COMMON_TCL) flow/handoff_figures.tcl
	@mkdir -p $(LOGS) $(FLOW)/reports
	for corner in slow fast; do \
	  HANDOFF_MODE=$* HANDOFF_CORNER=$$corner $(OPENROAD) flow/handoff_figures.tcl > $(LOGS)/handoff_figures_$*_$$corner.log 2>&1 \
	    || { tail -n 20 $(LOGS)/handoff_figures_$*_$$corner.log; exit 1; }; \
	done
	cat $(FLOW)/reports/handoff_$*_slow_timing.txt $(FLOW)/reports/handoff_$*_fast_timing.txt > $@

# READ-BACK
$(HANDOFF_READ)/views.txt: $(HANDOFF)/vpu.lef $(HANDOFF)/vpu_slow.lib $(HANDOFF)/vpu_fast.lib flow/handoff_read.tcl
	@mkdir -p $(HANDOFF_READ)
	$(STAGE_ENV) HANDOFF_DIR=$(HANDOFF) HANDOFF_RESULT=$@ openroad -exit -no_init flow/handoff_read.tcl 2>&1 | tee $(LOGS)/handoff_read.log

$(HANDOFF_STA): $(HANDOFF_READ)/sta_%.txt: $(HANDOFF)/vpu.v $(HANDOFF_SDCS) \
    $(HANDOFF)/vpu_slow.spef $(HANDOFF)/vpu_fast.spef $(FLOW)/reports/handoff_func_timing.txt \
    $(FLOW)/reports/handoff_shift_timing.txt flow/handoff_sta.tcl
	@mkdir -p $(HANDOFF_READ)
	$(STAGE_ENV) HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  HANDOFF_FIGURES=$(FLOW)/reports/handoff_$(word 1,$(subst _, ,$*))_timing.txt HANDOFF_RESULT=$@ \
	  sta -no_init -exit flow/handoff_sta.tcl 2>&1 | tee $(LOGS)/handoff_sta_$*.log

$(HANDOFF)/manifest.txt: $(HANDOFF)/vpu.gds $(HANDOFF_READ)/views.txt $(HANDOFF_STA) flow/handoff_manifest.py
	python3 flow/handoff_manifest.py --views $(HANDOFF) --results $(HANDOFF_READ) --out $@

# The read-back must refuse a missing view, a truncated abstract or netlist, and constraints
# that still lean on the sign-off installation or name a pin that is not in the netlist.
HANDOFF_BAD := $(FLOW)/handoff_bad

test-handoff: $(HANDOFF)/vpu_slow.lib $(HANDOFF)/vpu_fast.lib $(HANDOFF)/vpu.v $(HANDOFF)/vpu_slow.spef
	@mkdir -p $(HANDOFF_BAD) $(LOGS)
	rm -f $(HANDOFF_BAD)/*
	if $(STAGE_ENV) HANDOFF_DIR=$(HANDOFF_BAD) openroad -exit -no_init flow/handoff_read.tcl > $(LOGS)/handoff_bad_missing.log 2>&1; then \
	  echo "the read-back passed a missing abstract"; exit 1; fi
	grep -q 'vpu.lef is missing' $(LOGS)/handoff_bad_missing.log
	if $(STAGE_ENV) HANDOFF_DIR=$(HANDOFF) HANDOFF_LEF=tests/cases/handoff_truncated.lef \
	  openroad -exit -no_init flow/handoff_read.tcl > $(LOGS)/handoff_bad_lef.log 2>&1; then \
	  echo "the read-back passed a truncated abstract"; exit 1; fi
	grep -q 'reading handoff_truncated.lef failed' $(LOGS)/handoff_bad_lef.log
	if $(STAGE_ENV) HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_SDC=tests/cases/handoff_sourcing.sdc \
	  sta -no_init -exit flow/handoff_sta.tcl > $(LOGS)/handoff_bad_sourcing.log 2>&1; then \
	  echo "the read-back passed constraints that source the sign-off installation"; exit 1; fi
	grep -q 'holds a path of the build machine' $(LOGS)/handoff_bad_sourcing.log
	if $(STAGE_ENV) HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_SDC=tests/cases/handoff_unmatched.sdc \
	  sta -no_init -exit flow/handoff_sta.tcl > $(LOGS)/handoff_bad_unmatched.log 2>&1; then \
	  echo "the read-back passed constraints that name a missing pin"; exit 1; fi
	grep -q 'read_sdc .*handoff_unmatched.sdc failed' $(LOGS)/handoff_bad_unmatched.log
	if $(STAGE_ENV) HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_NETLIST=tests/cases/handoff_truncated.v \
	  HANDOFF_SDC=tests/cases/handoff_unmatched.sdc sta -no_init -exit flow/handoff_sta.tcl > $(LOGS)/handoff_bad_netlist.log 2>&1; then \
	  echo "the read-back passed a truncated netlist"; exit 1; fi
	grep -q 'read_verilog .*handoff_truncated.v' $(LOGS)/handoff_bad_netlist.log

# LAYOUT PICTURE
# Registers are drawn in their unit's colour, and cells whose names synthesis made up in grey.
PYTHON_EXE ?= python3

# The routed picture, drawn from 6_final, is the one in the README and the run records.
picture: $(FLOW)/reports/placed.png

picture-final: $(FLOW)/reports/final.png

$(FLOW)/reports/placed.png: $(FLOW)/3_4_placed.odb flow/picture_dump.tcl flow/picture.py
	PICTURE_DB=$< PICTURE_BOXES=$(FLOW)/reports/placed_boxes.txt openroad -exit -no_init flow/picture_dump.tcl > $(LOGS)/picture.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(FLOW)/reports/placed_boxes.txt $@

$(FLOW)/reports/final.png: $(FLOW)/6_final.odb flow/picture_dump.tcl flow/picture.py
	PICTURE_DB=$< PICTURE_BOXES=$(FLOW)/reports/final_boxes.txt openroad -exit -no_init flow/picture_dump.tcl > $(LOGS)/picture_final.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(FLOW)/reports/final_boxes.txt $@

# CONGESTION MAP
# The dump routes the stage database twice more, which takes about 15 minutes on two threads.
CONGESTION_CORES ?= 2

.PHONY: test-congestion

congestion: $(FLOW)/reports/congestion_5_1.png

$(FLOW)/reports/congestion_5_1.png: $(FLOW)/5_1_grt.odb flow/congestion_dump.tcl flow/congestion_map.py $(COMMON_TCL)
	@mkdir -p $(LOGS) $(FLOW)/reports
	$(STAGE_ENV) CONGESTION_DB=$< CONGESTION_DUMP=$(FLOW)/reports/congestion_5_1_grid.txt \
	  openroad -exit -no_init -threads $(CONGESTION_CORES) flow/congestion_dump.tcl > $(LOGS)/congestion.log 2>&1
	$(PYTHON_EXE) flow/congestion_map.py $(FLOW)/reports/congestion_5_1_grid.txt $(LOGS)/5_1_grt.log $@ \
	  --summary $(FLOW)/reports/congestion_5_1.txt 2>&1 | tee -a $(LOGS)/congestion.log

# The small case must be drawn, and a stage log whose table hides its overflow must be refused.
CONGESTION_TEST := build/checks/congestion

test-congestion:
	@mkdir -p $(CONGESTION_TEST)
	@rm -f $(CONGESTION_TEST)/*.png
	$(PYTHON_EXE) flow/congestion_map.py tests/cases/congestion_small_grid.txt tests/cases/congestion_small_grt.log \
	  $(CONGESTION_TEST)/small.png > $(CONGESTION_TEST)/small.log 2>&1
	@if $(PYTHON_EXE) flow/congestion_map.py tests/cases/congestion_small_grid.txt \
	  tests/cases/congestion_hidden_overflow_grt.log $(CONGESTION_TEST)/hidden.png > $(CONGESTION_TEST)/hidden.log 2>&1; then \
	  echo "congestion_map accepted a stage log that hides the overflow"; exit 1; fi
	@grep -q "M2 total overflow is 0 in the router's table but 1 from the gcell grid" $(CONGESTION_TEST)/hidden.log
	@test ! -e $(CONGESTION_TEST)/hidden.png
	@if $(PYTHON_EXE) flow/congestion_map.py tests/cases/congestion_small_grid.txt /dev/null \
	  $(CONGESTION_TEST)/empty.png > $(CONGESTION_TEST)/empty.log 2>&1; then \
	  echo "congestion_map accepted a stage log without a congestion report"; exit 1; fi
	@grep -q "has no 'Final congestion report'" $(CONGESTION_TEST)/empty.log
	@echo "congestion_map refuses both bad stage logs:"
	@tail -n 1 $(CONGESTION_TEST)/hidden.log $(CONGESTION_TEST)/empty.log

# TIMING CLASSES
# Setup endpoints by class at the slow corner and hold buffers by the path that they repair, on a
# built stage (make timing-classes CLASSES_STAGE=4_1_cts). A routed stage is timed from its SPEF.
CLASSES_STAGE ?= 5_1_grt
SIGNOFF_POWER = $(wildcard build/signoff/vpu/power/instances.tsv)

.PHONY: timing-classes
timing-classes: $(FLOW)/reports/timing_classes_$(CLASSES_STAGE).txt

$(FLOW)/reports/timing_classes_%.txt: $(FLOW)/%.odb flow/timing_classes.tcl flow/timing_classes.py $(COMMON_TCL)
	@mkdir -p $(LOGS) $(FLOW)/reports
	CLASSES_DB=$< CLASSES_SPEF=$(if $(filter 5_2_route,$*),$(FLOW)/5_2_route.spef) \
	  $(OPENROAD) flow/timing_classes.tcl 2>&1 | tee $(LOGS)/timing_classes_$*.log
	python3 flow/timing_classes.py $(FLOW)/reports/timing_classes_$*.data $@ \
	  $(if $(SIGNOFF_POWER),--instance-power $(SIGNOFF_POWER))

# PORT MARGINS
# Worst setup at SS and hold at FF through each port group, on the layout and parasitics that
# signoff extracted, one corner a session.
SIGNOFF_OUT := build/signoff/vpu

.PHONY: port-margins
port-margins:
	@mkdir -p $(LOGS)
	for corner in slow fast; do \
	  spef=$(SIGNOFF_OUT)/parasitics/$$( [ $$corner = slow ] && echo SS || echo FF ).spef; \
	  PORTS_CORNER=$$corner PORTS_DB=$(SIGNOFF_OUT)/layout/final.odb PORTS_SPEF=$$spef \
	    $(OPENROAD) flow/port_margins.tcl > $(LOGS)/port_margins_$$corner.log 2>&1 || exit 1; \
	  grep '^FIGURE port_margin' $(LOGS)/port_margins_$$corner.log; \
	done

# POWER TABLE
# The workload's signoff power by cell class, unit and threshold flavour, and the flip-flops behind
# each clock gate, as tables for a run record.
.PHONY: power-table
power-table:
	@mkdir -p $(FLOW)/reports
	python3 flow/power_table.py $(SIGNOFF_OUT) --netlist $(FLOW)/6_final.v --out $(FLOW)/reports/power_table.rst

# CLOCK TREE CELLS
# The tree's buffers, clock gates and dummy loads of a stage by level, role and cell.
TREE_STAGE ?= 6_final

.PHONY: clock-tree-cells
clock-tree-cells: $(FLOW)/reports/clock_tree_cells_$(TREE_STAGE).txt

$(FLOW)/reports/clock_tree_cells_%.txt: $(FLOW)/%.odb flow/clock_tree_cells.tcl
	@mkdir -p $(LOGS) $(FLOW)/reports
	DATABASE=$< REPORT=$@ $(OPENROAD) flow/clock_tree_cells.tcl > $(LOGS)/clock_tree_cells_$*.log 2>&1

# STAGE DIGESTS
# A checksum of the netlist, of each stage database's DEF, of the routing guides and of the GDS
# without its dates (flow/gds_digest.py), so that two runs of one commit can be compared stage by
# stage. The netlist's source attributes name the checkout's path, so they are left out of its
# sum.
.PHONY: stage-digests
stage-digests:
	@mkdir -p $(FLOW)/reports $(FLOW)/digests
	rm -f $(FLOW)/digests/*.def
	for database in $(sort $(wildcard $(FLOW)/[0-9]_*.odb)); do \
	  DIGEST_DB=$$database DIGEST_DEF=$(FLOW)/digests/$$(basename $$database .odb).def \
	    openroad -exit -no_init flow/stage_digest.tcl > $(LOGS)/stage_digest.log 2>&1 || { tail -n 5 $(LOGS)/stage_digest.log; exit 1; }; \
	done
	cd $(FLOW) && { echo "$$(sed 's/(\* src = "[^"]*" \*)//' 1_synth.v | md5sum | cut -d' ' -f1)  1_synth.v without source attributes"; \
	  md5sum $(if $(wildcard $(FLOW)/5_1_grt.guide),5_1_grt.guide) digests/*.def; \
	  $(if $(wildcard $(FLOW)/6_final.gds),python3 $(PROJECT_DIR)/flow/gds_digest.py 6_final.gds;) } | tee reports/stage_digests.txt

clean-flow:
	rm -rf $(FLOW)

# TESTS
# 'make ci' is the test command: the model's own tests, the unit benches, the testbench
# through signoff with its mutants and coverage, and the flow through global placement with its checks.
UNIT_BENCHES := $(sort $(wildcard tests/unit/*/run.sh))
SIGNOFF_CORES ?= 8

.PHONY: ci test-model test-unit bench

test-model:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

test-unit:
	@for bench in $(UNIT_BENCHES); do echo "== $$bench"; bash $$bench > /dev/null 2>&1 || { echo "$$bench failed"; exit 1; }; done
	@echo "$(words $(UNIT_BENCHES)) passed, 0 failed"

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/bench --only lock,design,bench,mutants,coverage

# The bench with its mutants and the flow with the checks run side by side, on 7 and 6 cores,
# so that CI takes about as long as the longer of the two.
CI_BENCH_CORES ?= 7
CI_FLOW_CORES ?= 6

.PHONY: ci-flow-checks
ci: test-model test-unit
	$(MAKE) -j 2 --output-sync=target bench ci-flow-checks SIGNOFF_CORES=$(CI_BENCH_CORES) NUM_CORES=$(CI_FLOW_CORES)

ci-flow-checks:
	$(MAKE) ci-flow
	$(MAKE) test-checks

# SIGN-OFF
# Every stage from a clean checkout to GDS and the hand-off views, then signoff and the
# project's own checks. RECORD=1 renews runs/signoff.csv.
.PHONY: signoff
signoff: handoff
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(if $(RECORD),--record) || status=$$?; \
	  $(MAKE) checks || status=1; exit $$status

FORCE:

include checks/checks.mk
