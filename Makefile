SHELL = /bin/bash
FLOW_DIR ?= build/flow
HANDOFF_DIR ?= build/handoff
KEYS ?= 29
FLOW_SDC ?= constraints/func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CPUS ?= 8-11
NUM_CORES = 4
PIN = taskset -c $(CPUS)
VIEWER ?= openroad
EXTRACTOR ?= openroad

STAMPS = $(FLOW_DIR)/stamps
flow_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
flow_setting_plain = $(shell sed -n 's/^$(1) = //p' flow/config.mk)
SYNTH_NETLIST = $(FLOW_DIR)/synth/iguana_acf.v
OUTLINE = flow/outline.mk
OUTLINE_ESTIMATE = $(FLOW_DIR)/outline_estimate.mk
RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/iguana_acf/base
LOGS = $(FLOW_DIR)/logs/ihp-sg13g2/iguana_acf/base
PLACED = $(RESULTS)/3_place.def
FILL_RULES = $(FLOW_DIR)/fill_rules.json

export FLOW_DIR := $(abspath $(FLOW_DIR))
export FLOW_SDC := $(abspath $(FLOW_SDC))
ORFS = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_DIR) NUM_CORES=$(NUM_CORES)

include tools/tools.mk

.PHONY: all synth floorplan place image check check-negative clean outline-estimate FORCE
all: place image

synth: $(SYNTH_NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb
place: $(PLACED) $(FLOW_DIR)/place_timing.rpt
image: $(FLOW_DIR)/place.png

# content stamps
# A stamp file is rewritten only when the text of one of its inputs changes, so a stage
# reruns only then, whatever the inputs' times.
HASH_synth = tools/synth.tcl $(RTL_FILES) $(FLOW_SDC) KEYS=$(KEYS)
HASH_outline = flow/floorplan.tcl $(SYNTH_NETLIST)
HASH_floorplan = flow/config.mk flow/revision.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl \
  flow/tracks.tcl flow/fastroute.tcl flow/tapcell.tcl $(FLOW_SDC) $(SYNTH_NETLIST) $(OUTLINE)
HASH_place = flow/config.mk flow/post_global_place.tcl flow/sram_capture.tcl flow/scan_stitch.tcl flow/reset_tree.tcl flow/reset_root.tcl flow/clock_root.tcl \
  flow/spares.tcl flow/spare_plan.tcl $(RESULTS)/2_floorplan.odb
HASH_timing = flow/timing.tcl flow/corner_libs.tcl $(FLOW_SDC) $(RESULTS)/3_place.odb
HASH_image = flow/image.tcl $(PLACED)
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@for item in $(HASH_$*); do \
	  if [ -f "$$item" ]; then sha256sum "$$item"; else echo "$$item"; fi; \
	done > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/outline.hash: $(SYNTH_NETLIST)
$(STAMPS)/floorplan.hash: $(SYNTH_NETLIST)
$(STAMPS)/place.hash: $(RESULTS)/2_floorplan.odb
$(STAMPS)/timing.hash: $(RESULTS)/3_place.odb
$(STAMPS)/image.hash: $(PLACED)

# stages
# the outline is frozen in flow/outline.mk; this estimate from the current netlist shows
# how far a later netlist has moved from it
outline-estimate: $(OUTLINE_ESTIMATE)
$(OUTLINE_ESTIMATE): $(STAMPS)/outline.hash
	NETLIST=$(SYNTH_NETLIST) OUTLINE=$@ $(PIN) $(OPENROAD_EXE) -exit flow/floorplan.tcl \
	  > $(FLOW_DIR)/outline.log 2>&1 || { tail $(FLOW_DIR)/outline.log; exit 1; }
	diff $(OUTLINE) $@ || true

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place.hash
	$(ORFS) do-place

$(PLACED): $(RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl \
	  > $(LOGS)/3_place_def.log 2>&1

$(FLOW_DIR)/place_timing.rpt: $(STAMPS)/timing.hash
	for corner in slow fast; do \
	  CORNER=$$corner ODB=$(RESULTS)/3_place.odb SDC=$(FLOW_SDC) $(PIN) $(OPENROAD_EXE) \
	    -exit flow/timing.tcl > $@.$$corner 2>&1 || { tail $@.$$corner; exit 1; }; \
	done
	grep -hv '^\[INFO' $@.slow $@.fast > $@
	grep -E '^corner|^worst slack|^(wns|tns)' $@

$(FLOW_DIR)/place.png: $(STAMPS)/image.hash
	VIEW=placed DEF=$(PLACED) PNG=$@ QT_QPA_PLATFORM=offscreen $(VIEWER) -exit flow/image.tcl \
	  > $(FLOW_DIR)/image.log 2>&1 || { tail $(FLOW_DIR)/image.log; exit 1; }

# floorplan and scan rules
SPARE_PLAN = flow/spare_plan.tcl
CHECK = OUTLINE=$(OUTLINE) CONFIG=flow/config.mk SPARE_PLAN=$(SPARE_PLAN) $(PIN) $(OPENROAD_EXE) -exit flow/check_floorplan.tcl
check: $(PLACED)
	DEF=$(PLACED) $(CHECK) > $(FLOW_DIR)/check.log 2>&1; status=$$?; \
	  grep -E '^FAIL|^scan chain|^spare|^floorplan check' $(FLOW_DIR)/check.log; exit $$status

# The check must refuse a stack whose lowest SRAM is flipped, a layout that lacks one spare cell
# and one with that spare moved into the readout region, and one whose revision bit 1 has its
# low tie cell moved away.
SPARE_NEGATIVE = spare_middle_0_inv_1
check-negative: $(PLACED)
	sed -E '/u_sram_0\.u_macro /s/ FS ;/ N ;/' $(PLACED) > $(FLOW_DIR)/flipped.def
	DEF=$(FLOW_DIR)/flipped.def $(CHECK) > $(FLOW_DIR)/check_negative.log 2>&1; status=$$?; \
	  grep -E '^FAIL|^floorplan check' $(FLOW_DIR)/check_negative.log; test $$status -ne 0
	grep -q '^ *- $(SPARE_NEGATIVE) ' $(PLACED)
	sed -E -e '/^ *- $(SPARE_NEGATIVE) /d' -e 's/ \( $(SPARE_NEGATIVE) [A-Z0-9_]+ \)//g' $(PLACED) \
	  > $(FLOW_DIR)/spare_removed.def
	DEF=$(FLOW_DIR)/spare_removed.def $(CHECK) > $(FLOW_DIR)/check_spare_removed.log 2>&1; status=$$?; \
	  grep -E '^FAIL|^floorplan check' $(FLOW_DIR)/check_spare_removed.log; test $$status -ne 0
	grep -q '^FAIL: $(SPARE_NEGATIVE) is missing$$' $(FLOW_DIR)/check_spare_removed.log
	sed -E '/^ *- $(SPARE_NEGATIVE) /s/\( [0-9]+ ([0-9]+) \)/( 1500000 \1 )/' $(PLACED) > $(FLOW_DIR)/spare_moved.def
	DEF=$(FLOW_DIR)/spare_moved.def $(CHECK) > $(FLOW_DIR)/check_spare_moved.log 2>&1; status=$$?; \
	  grep -E '^FAIL|^floorplan check' $(FLOW_DIR)/check_spare_moved.log; test $$status -ne 0
	grep -q '^FAIL: $(SPARE_NEGATIVE) lies outside the spare region middle ' $(FLOW_DIR)/check_spare_moved.log
	sed -E '/^ *- u_registers\.u_revision\.g_bit\\\[1\\\]\.u_low /s/\( [0-9]+ ([0-9]+) \)/( 600000 \1 )/' $(PLACED) \
	  > $(FLOW_DIR)/revision_moved.def
	! cmp -s $(PLACED) $(FLOW_DIR)/revision_moved.def
	DEF=$(FLOW_DIR)/revision_moved.def $(CHECK) > $(FLOW_DIR)/check_revision_moved.log 2>&1; status=$$?; \
	  grep -E '^FAIL|^floorplan check' $(FLOW_DIR)/check_revision_moved.log; test $$status -ne 0
	grep -q '^FAIL: revision bit 1 has its tie cells apart$$' $(FLOW_DIR)/check_revision_moved.log

clean:
	rm -rf $(FLOW_DIR)

# clock tree, routing and final layout
.PHONY: cts grt route final route-image
cts: $(RESULTS)/4_cts.odb $(FLOW_DIR)/cts_timing.rpt $(FLOW_DIR)/cts_cells.rpt
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(FLOW_DIR)/final_cells.rpt \
  $(FLOW_DIR)/final_timing.rpt
route-image: $(FLOW_DIR)/route.png

HASH_cts = flow/config.mk flow/sram_clock.tcl flow/cts.tcl flow/port_drivers.tcl $(FLOW_SDC) $(RESULTS)/3_place.odb
HASH_cts_timing = flow/timing.tcl flow/corner_libs.tcl $(RESULTS)/4_cts.odb
HASH_cts_cells = flow/cell_report.tcl $(RESULTS)/4_cts.odb
HASH_final_cells = flow/cell_report.tcl $(RESULTS)/6_final.def
HASH_final_timing = flow/timing.tcl flow/corner_libs.tcl $(RESULTS)/6_final.def
HASH_grt = flow/config.mk flow/fastroute.tcl flow/sram_antenna.tcl tools/tools.mk $(RESULTS)/4_cts.odb
HASH_route = flow/config.mk flow/fastroute.tcl flow/route_repair.tcl flow/round.tcl flow/fill.tcl $(FILL_RULES) $(ROUTE_REPAIR_COMMANDS) \
  $(FLOW_SDC) $(RESULTS)/5_1_grt.odb
HASH_final = flow/config.mk flow/final.tcl flow/fill.tcl $(FILL_RULES) $(RESULTS)/5_route.odb
HASH_route_image = flow/image.tcl $(RESULTS)/6_final.def
$(STAMPS)/cts.hash: $(RESULTS)/3_place.odb
$(STAMPS)/cts_timing.hash: $(RESULTS)/4_cts.odb
$(STAMPS)/cts_cells.hash: $(RESULTS)/4_cts.odb
$(STAMPS)/final_cells.hash: $(RESULTS)/6_final.def
$(STAMPS)/final_timing.hash: $(RESULTS)/6_final.def
$(STAMPS)/grt.hash: $(RESULTS)/4_cts.odb
$(STAMPS)/route.hash: $(RESULTS)/5_1_grt.odb $(FILL_RULES)
$(STAMPS)/final.hash: $(RESULTS)/5_route.odb $(FILL_RULES)
$(STAMPS)/route_image.hash: $(RESULTS)/6_final.def

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash
	$(ORFS) do-cts
	grep -E '^(sram clock|port registers|scan enable):' $(LOGS)/4_1_cts.log

$(FLOW_DIR)/cts_timing.rpt: $(STAMPS)/cts_timing.hash
	for corner in slow fast; do \
	  CLOCK_TREE_BUILT=1 CORNER=$$corner ODB=$(RESULTS)/4_cts.odb SDC=$(FLOW_SDC) $(PIN) $(OPENROAD_EXE) \
	    -exit flow/timing.tcl > $@.$$corner 2>&1 || { tail $@.$$corner; exit 1; }; \
	done
	grep -hv '^\[INFO' $@.slow $@.fast > $@
	grep -E '^corner|^worst slack|^(wns|tns)' $@

$(FLOW_DIR)/cts_cells.rpt: $(STAMPS)/cts_cells.hash
	LAYOUT=$(RESULTS)/4_cts.odb $(PIN) $(OPENROAD_EXE) -exit flow/cell_report.tcl > $@.log 2>&1 \
	  || { tail $@.log; exit 1; }
	grep -v '^\[\|^read\|^generated' $@.log | tee $@

$(FLOW_DIR)/final_cells.rpt: $(STAMPS)/final_cells.hash
	LAYOUT=$(RESULTS)/6_final.def $(PIN) $(OPENROAD_EXE) -exit flow/cell_report.tcl > $@.log 2>&1 \
	  || { tail $@.log; exit 1; }
	grep -v '^\[\|^read\|^generated' $@.log | tee $@

# one corner a session, on the flow's extraction
$(FLOW_DIR)/final_timing.rpt: $(STAMPS)/final_timing.hash
	for corner in slow fast; do \
	  CLOCK_TREE_BUILT=1 CORNER=$$corner ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef \
	    SDC=$(FLOW_SDC) $(PIN) $(OPENROAD_EXE) -exit flow/timing.tcl > $@.$$corner 2>&1 \
	    || { tail $@.$$corner; exit 1; }; \
	done
	grep -hv '^\[INFO' $@.slow $@.fast > $@
	grep -E '^corner|^worst slack|^(wns|tns)' $@

# metal fill rules of the block's layers, from the platform's fill file and the kit's rule values
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
$(FILL_RULES): scripts/fill_rules.py flow/config.mk
	mkdir -p $(@D)
	python3 scripts/fill_rules.py $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json \
	  $(KIT_KLAYOUT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json $(KIT_KLAYOUT)/tech/drc/rule_decks/sg13g2_maximal.drc \
	  $(call flow_setting,BLOCK_TOP_LAYER) $@

# Global routing stops on overflow, and detailed routing starts only within 0.1 ns of setup.
GRT_REPORT = $(FLOW_DIR)/reports/ihp-sg13g2/iguana_acf/base/5_global_route.rpt
SETUP_GATE = awk '/^worst slack max/ { slack = $$4 } \
  END { print "setup at global route:", slack; exit (slack == "" || slack < -0.1) }'
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.hash
	$(ORFS) do-grt
	$(SETUP_GATE) $(GRT_REPORT)

# electrical repair on the routed database
# The router's extraction reads up to 2.5% under sign-off's on nets over 100 fF, so the repair
# keeps twice that in hand. Detailed routing leaves 5_2_1_detail.odb, and the repair writes
# 5_2_route.odb for fill, or fails the stage.
ROUTE_REPAIR_MARGIN ?= 5
ROUTE_LAYERS = $(shell sed -n 's/^export \(M[AI][NX]_ROUTING_LAYER\) = /\1=/p' flow/config.mk)
METAL_FILL = KEEPOUT=$(call flow_setting,KEEPOUT) BLOCK_TOP_LAYER=$(call flow_setting,BLOCK_TOP_LAYER) \
  KEEPOUT_ROUTE_LAYERS="$(call flow_setting,KEEPOUT_ROUTE_LAYERS)" METAL_FILL_RULES=$(FILL_RULES)
ROUTE_REPAIR = $(METAL_FILL) REPAIR_IN=$(RESULTS)/5_2_1_detail.odb REPAIR_OUT=$(RESULTS)/5_2_route.odb \
  REPAIR_DIR=$(FLOW_DIR)/route_repair REPAIR_MARGIN=$(ROUTE_REPAIR_MARGIN) REPAIR_THREADS=$(NUM_CORES) \
  REPAIR_TOOL_COMMANDS=$(ROUTE_REPAIR_COMMANDS) SDC=$(FLOW_SDC) $(ROUTE_LAYERS) \
  $(PIN) $(OPENROAD_EXE) -exit flow/route_repair.tcl

$(RESULTS)/5_route.odb: $(STAMPS)/route.hash
	$(ORFS) do-5_2_route
	mv $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_1_detail.odb
	$(ROUTE_REPAIR) > $(LOGS)/5_2_route_repair.log 2>&1 || { tail -20 $(LOGS)/5_2_route_repair.log; exit 1; }
	grep -E '^(limits|round|route repair|timing)' $(LOGS)/5_2_route_repair.log
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.def $(RESULTS)/6_final.v: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(STAMPS)/final.hash
	$(ORFS) do-finish
	$(ORFS) do-gds

$(FLOW_DIR)/route.png: $(STAMPS)/route_image.hash
	VIEW=routed DEF=$(RESULTS)/6_final.def PNG=$@ QT_QPA_PLATFORM=offscreen $(VIEWER) -exit flow/image.tcl \
	  > $(FLOW_DIR)/route_image.log 2>&1 || { tail $(FLOW_DIR)/route_image.log; exit 1; }

# netlist simulations
# The latest layout database gives the netlist. The chain list is written by the scan stitch
# step, so the chains are checked against what was stitched, not against the netlist itself.
NETSIM_DIR ?= build/netsim
NETSIM_DB ?= $(or $(lastword $(wildcard $(addprefix $(RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb))),$(RESULTS)/3_place.odb)
NETSIM_NETLIST = $(NETSIM_DIR)/iguana_acf.v
NETSIM_INCLUDE = $(NETSIM_DIR)/include
SCAN_CHAINS = $(RESULTS)/scan_chains.txt
NETSIM_EDIT = python3 tests/netlist_sim.py

.PHONY: scan-sim scan-sim-negative x-check x-check-negative

$(SCAN_CHAINS): $(RESULTS)/3_place.odb
	@test -s $@ || { echo "FAIL $@ is missing, the scan stitch step writes it"; exit 1; }

$(NETSIM_NETLIST): $(NETSIM_DB)
	mkdir -p $(@D)
	$(NETLIST_SIM) netlist $@ $<

$(NETSIM_INCLUDE)/ports.svh: $(NETSIM_NETLIST)
	mkdir -p $(@D)
	$(NETSIM_EDIT) ports $< $@

$(NETSIM_INCLUDE)/scan_chains.svh: $(NETSIM_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(@D)
	$(NETSIM_EDIT) probes $(SCAN_CHAINS) $< $@

SCAN_SIM = $(NETLIST_SIM) sim $(NETSIM_DIR)/$(1).log scan_shift_tb $(2) tests/scan_shift_tb.sv $(NETSIM_INCLUDE)
X_CHECK = $(NETLIST_SIM) sim $(NETSIM_DIR)/$(1).log x_check_tb $(2) tests/x_check_tb.sv $(NETSIM_INCLUDE)

scan-sim: $(NETSIM_INCLUDE)/ports.svh $(NETSIM_INCLUDE)/scan_chains.svh
	$(call SCAN_SIM,scan_shift,$(NETSIM_NETLIST))

# one scan input left open on chain 0, then two neighbours on chain 1 exchanged
scan-sim-negative: $(NETSIM_INCLUDE)/ports.svh $(NETSIM_INCLUDE)/scan_chains.svh
	$(NETSIM_EDIT) break $(SCAN_CHAINS) $(NETSIM_NETLIST) $(NETSIM_DIR)/broken.v
	$(call SCAN_SIM,scan_broken,$(NETSIM_DIR)/broken.v); test $$? -ne 0
	grep -q '^FAIL chain 0 cycle [0-9]*: scan_out' $(NETSIM_DIR)/scan_broken.log
	$(NETSIM_EDIT) swap $(SCAN_CHAINS) $(NETSIM_NETLIST) $(NETSIM_DIR)/swapped.v
	$(call SCAN_SIM,scan_swapped,$(NETSIM_DIR)/swapped.v); test $$? -ne 0
	grep -q '^chain 1: [0-9]* flops, 0 shift and [1-9][0-9]* load mismatches' $(NETSIM_DIR)/scan_swapped.log

x-check: $(NETSIM_INCLUDE)/ports.svh
	$(call X_CHECK,x_check,$(NETSIM_NETLIST))

# the flop that holds the alignment loses its reset
x-check-negative: $(NETSIM_INCLUDE)/ports.svh
	$(NETSIM_EDIT) unreset $(NETSIM_NETLIST) u_input.locked $(NETSIM_DIR)/unreset.v
	$(call X_CHECK,x_unreset,$(NETSIM_DIR)/unreset.v); test $$? -ne 0
	grep -q '^FAIL core cycle [0-9]* after reset: cand_valid' $(NETSIM_DIR)/x_unreset.log

# placed-layout checks
.PHONY: flow-check flow-check-negative early function test
FLOW_CHECK = ODB=$(RESULTS)/3_place.odb $(PIN) $(OPENROAD_EXE) -exit flow/flow_checks.tcl
FLOW_CHECK_SDC = $(FLOW_SDC) constraints/shift.sdc

flow-check: $(RESULTS)/3_place.odb
	status=0; for sdc in $(FLOW_CHECK_SDC); do \
	  log=$(FLOW_DIR)/flow_check_$$(basename $$sdc .sdc).log; \
	  SDC=$$sdc $(FLOW_CHECK) > $$log 2>&1 && grep -q '^flow check: passed' $$log || status=1; \
	  grep -E '^FAIL|^  |^flow check' $$log; \
	done; exit $$status

# a misspelled port in the constraints must fail the check
flow-check-negative: $(RESULTS)/3_place.odb
	sed 's/get_ports l1a\]/get_ports l1_a]/' $(FLOW_SDC) > $(FLOW_DIR)/misspelled.sdc
	! cmp -s $(FLOW_SDC) $(FLOW_DIR)/misspelled.sdc
	SDC=$(FLOW_DIR)/misspelled.sdc $(FLOW_CHECK) > $(FLOW_DIR)/flow_check_negative.log 2>&1; status=$$?; \
	  grep -E '^FAIL|^flow check' $(FLOW_DIR)/flow_check_negative.log; test $$status -ne 0
	grep -q '^FAIL: misspelled.sdc: .*l1_a' $(FLOW_DIR)/flow_check_negative.log

# placed netlist, and a copy without the scan outputs for the equivalence check
$(RESULTS)/3_place.v: $(RESULTS)/3_place.odb flow/write_netlist.tcl
	ODB=$< NETLIST=$@ NETLIST_NO_SCAN_OUT=$(RESULTS)/3_place_no_scan_out.v $(PIN) $(OPENROAD_EXE) \
	  -exit flow/write_netlist.tcl > $(LOGS)/3_place_netlist.log 2>&1 || { tail $(LOGS)/3_place_netlist.log; exit 1; }

# sign-off runs
# Exit 0 also covers open items, so the verdict line is read as well. The functional run may
# stand open on rows of the bench's pending list.
SIGNOFF_DIR ?= build/signoff
SIGNOFF_JOBS ?= 4
FUNCTION_JOBS ?= 8
SIGNOFF = $(PIN) signoff run signoff/iguana_acf.toml

early: $(PLACED)
	mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF) --early $(PLACED) --out $(SIGNOFF_DIR)/early -j $(SIGNOFF_JOBS) > $(SIGNOFF_DIR)/early.log 2>&1; \
	  status=$$?; grep -vE '^PASS|^N/A' $(SIGNOFF_DIR)/early.log; test $$status -eq 0
	tail -n 1 $(SIGNOFF_DIR)/early.log | grep -q '^SIGNOFF PARTIAL '

function:
	mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function -j $(FUNCTION_JOBS) \
	  > $(SIGNOFF_DIR)/function.log 2>&1; status=$$?; grep -vE '^PASS|^N/A' $(SIGNOFF_DIR)/function.log; \
	  test $$status -eq 0
	tail -n 1 $(SIGNOFF_DIR)/function.log | grep -qE '^SIGNOFF (PARTIAL|OPEN) '

# continuous integration
test:
	scripts/run_checks.sh function place check check-negative flow-check flow-check-negative \
	  equiv equiv-negative early scan-sim scan-sim-negative x-check x-check-negative compare-sim compare-sim-negative

# small copies of the layout pictures for the documents
PICTURE_WIDTH = 640
pictures: doc/images/placed.png doc/images/routed.png doc/images/congestion.png
doc/images/placed.png: $(FLOW_DIR)/place.png
	mkdir -p $(@D)
	convert $< -resize $(PICTURE_WIDTH)x -colors 32 -strip $@
doc/images/routed.png: $(FLOW_DIR)/route.png
	mkdir -p $(@D)
	convert $< -resize $(PICTURE_WIDTH)x -colors 32 -strip $@

# the final global route's overflow over the die, with its clusters listed in the log
FLOW_REPORTS = $(FLOW_DIR)/reports/ihp-sg13g2/iguana_acf/base
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(call flow_setting_plain,SRAM).lef
doc/images/congestion.png: $(FLOW_REPORTS)/congestion.rpt $(RESULTS)/6_final.def scripts/congestion_map.py
	mkdir -p $(@D)
	$(PIN) $(PYTHON_EXE) scripts/congestion_map.py $< $(RESULTS)/6_final.def $@ --lef $(SRAM_LEF) --keepout $(KEEPOUT_BOX) \
	  > $(FLOW_DIR)/congestion_map.log
	cat $(FLOW_DIR)/congestion_map.log
.PHONY: pictures

# final layout checks
# The sign-off command doesn't judge outline, keep-out, pin sides, SRAM orientations or the
# hold-buffer share, so the floorplan check and the cell report are run on the routed DEF.
FINAL_DEF = $(RESULTS)/6_final.def
LAYOUT_CHECK_DIR ?= $(FLOW_DIR)/layout_check
KEEPOUT = $(call flow_setting,KEEPOUT)
HOLD_LIMIT = 8

# keep-out and the chip's route to it
# The chip reaches its process monitor in the keep-out across the south and west margin on the
# layers below the ring (Metal5 and TopMetal1), so the route box runs from the die corner to
# the keep-out's far corner.
CORE_ORIGIN = $(wordlist 1,2,$(shell sed -n 's/^export CORE_AREA = //p' $(OUTLINE)))
KEEPOUT_BOX = $(shell echo $(CORE_ORIGIN) $(KEEPOUT) | awk '{ printf "%.10g %.10g %.10g %.10g", $$1, $$2, $$1 + $$3, $$2 + $$3 }')
KEEPOUT_ROUTE_BOX = $(wordlist 1,2,$(shell sed -n 's/^export DIE_AREA = //p' $(OUTLINE))) $(wordlist 3,4,$(KEEPOUT_BOX))
KEEPOUT_ROUTE_LAYERS = $(call flow_setting,KEEPOUT_ROUTE_LAYERS)
KEEPOUT_ARGS = --keepout $(KEEPOUT_BOX) --route-box $(KEEPOUT_ROUTE_BOX) --route-layers $(KEEPOUT_ROUTE_LAYERS)
KEEPOUT_ENV = KEEPOUT_BOX="$(KEEPOUT_BOX)" KEEPOUT_ROUTE_BOX="$(KEEPOUT_ROUTE_BOX)" \
  KEEPOUT_ROUTE_LAYERS="$(KEEPOUT_ROUTE_LAYERS)"

LAYOUT_CHECK = ROUTED=1 OUTLINE=$(OUTLINE) CONFIG=flow/config.mk SPARE_PLAN=$(SPARE_PLAN) KEEPOUT_ROUTE_LAYERS="$(KEEPOUT_ROUTE_LAYERS)" \
  $(PIN) $(OPENROAD_EXE) -exit flow/check_floorplan.tcl
HOLD_CHECK = KEEPOUT=$(KEEPOUT) HOLD_LIMIT=$(HOLD_LIMIT) $(PIN) $(OPENROAD_EXE) -exit flow/cell_report.tcl
FIGURES = grep -hE '^FAIL|: (met|missed)$$|\(reported'
CHIP_LAYERS = TopVia2 TopMetal2
lef_layers = python3 scripts/lef_layers.py $(1) $(KEEPOUT_ARGS) --chip-layers $(CHIP_LAYERS)

.PHONY: layout-check layout-check-negative pins handoff signoff signoff-frozen
layout-check: $(FINAL_DEF) $(HANDOFF_DIR)/iguana_acf.lef
	mkdir -p $(LAYOUT_CHECK_DIR)
	status=0; \
	DEF=$< $(LAYOUT_CHECK) > $(LAYOUT_CHECK_DIR)/floorplan.log 2>&1 || status=1; \
	LAYOUT=$< $(HOLD_CHECK) > $(LAYOUT_CHECK_DIR)/cells.log 2>&1 || status=1; \
	$(call lef_layers,$(HANDOFF_DIR)/iguana_acf.lef) > $(LAYOUT_CHECK_DIR)/abstract.log 2>&1 || status=1; \
	$(FIGURES) $(LAYOUT_CHECK_DIR)/floorplan.log $(LAYOUT_CHECK_DIR)/cells.log $(LAYOUT_CHECK_DIR)/abstract.log; \
	grep -q '^floorplan check: passed' $(LAYOUT_CHECK_DIR)/floorplan.log || status=1; \
	grep -q '^hold buffer share .*: met$$' $(LAYOUT_CHECK_DIR)/cells.log || status=1; \
	exit $$status

# Every buffer and delay cell renamed as a hold buffer must break the hold-buffer limit, a hit pin
# moved beside the keep-out, with its first wire drawn into it, and a fill shape in the keep-out
# must break the clearance, and abstracts with an obstruction on TopMetal2 or one on Metal3 in the
# keep-out must break the chip's layers and the keep-out.
layout-check-negative: $(FINAL_DEF) $(HANDOFF_DIR)/iguana_acf.lef
	mkdir -p $(LAYOUT_CHECK_DIR)
	python3 scripts/rename_buffers.py $< $(LAYOUT_CHECK_DIR)/renamed.def
	LAYOUT=$(LAYOUT_CHECK_DIR)/renamed.def $(HOLD_CHECK) > $(LAYOUT_CHECK_DIR)/negative.log 2>&1; status=$$?; \
	  $(FIGURES) $(LAYOUT_CHECK_DIR)/negative.log; test $$status -ne 0
	grep -q '^hold buffer share .*: missed$$' $(LAYOUT_CHECK_DIR)/negative.log
	sed -E -e '/^ *- hit_data\[0\] \+ NET/,/;/s/(FIXED|PLACED) \( ([0-9]+) [0-9]+ \)/\1 ( \2 100000 )/' \
	  -e '/^ *- hit_data\[0\] \(/,/;/s/ROUTED (Metal[0-9]) \( ([0-9]+) [0-9]+ \)/ROUTED \1 ( \2 100000 )/' \
	  $< > $(LAYOUT_CHECK_DIR)/moved.def
	DEF=$(LAYOUT_CHECK_DIR)/moved.def $(LAYOUT_CHECK) > $(LAYOUT_CHECK_DIR)/negative_keepout.log 2>&1; \
	  status=$$?; $(FIGURES) $(LAYOUT_CHECK_DIR)/negative_keepout.log; test $$status -ne 0
	grep -q '^keep-out clearance .* 1 signal wires, 1 pins inside: missed$$' $(LAYOUT_CHECK_DIR)/negative_keepout.log
	sed '/^SPECIALNETS /i FILLS 1 ;\n    - LAYER Metal2 RECT ( 100000 100000 ) ( 110000 110000 ) ;\nEND FILLS\n' $< \
	  > $(LAYOUT_CHECK_DIR)/fill.def
	DEF=$(LAYOUT_CHECK_DIR)/fill.def $(LAYOUT_CHECK) > $(LAYOUT_CHECK_DIR)/negative_fill.log 2>&1; \
	  status=$$?; $(FIGURES) $(LAYOUT_CHECK_DIR)/negative_fill.log; test $$status -ne 0
	grep -q '^FAIL: fill on Metal2 in the keep-out at 100 100 110 110$$' $(LAYOUT_CHECK_DIR)/negative_fill.log
	sed '/^  OBS/a\    LAYER TopMetal2 ;\n      RECT  1000 1000 1250 1250 ;' $(HANDOFF_DIR)/iguana_acf.lef > $(LAYOUT_CHECK_DIR)/top_metal.lef
	$(call lef_layers,$(LAYOUT_CHECK_DIR)/top_metal.lef) > $(LAYOUT_CHECK_DIR)/negative_abstract.log 2>&1; \
	  status=$$?; $(FIGURES) $(LAYOUT_CHECK_DIR)/negative_abstract.log; test $$status -ne 0
	grep -q '^FAIL obstruction on TopMetal2' $(LAYOUT_CHECK_DIR)/negative_abstract.log
	sed '/^  OBS/a\    LAYER Metal3 ;\n      RECT  100 100 110 110 ;' $(HANDOFF_DIR)/iguana_acf.lef > $(LAYOUT_CHECK_DIR)/keepout.lef
	$(call lef_layers,$(LAYOUT_CHECK_DIR)/keepout.lef) > $(LAYOUT_CHECK_DIR)/negative_keepout_abstract.log 2>&1; \
	  status=$$?; $(FIGURES) $(LAYOUT_CHECK_DIR)/negative_keepout_abstract.log; test $$status -ne 0
	grep -q '^FAIL obstruction on Metal3 in the keep-out: 100 100 110 110$$' $(LAYOUT_CHECK_DIR)/negative_keepout_abstract.log

# east-edge outputs whose port buffer or source register stands west of the SRAM stack
.PHONY: east-outputs
EAST_DEF ?= $(FINAL_DEF)
east-outputs:
	python3 scripts/east_outputs.py $(EAST_DEF)

# pin table of the chip floorplan
pins: doc/pins.rst
doc/pins.rst: $(FINAL_DEF) scripts/pin_table.py
	python3 scripts/pin_table.py $< $@
	sed -n '/^Pin  /,$$p' $@ | head -n 5

# hand-off views
# The kit's extraction rules hold a single model, so the one extraction is written once per
# corner with the capacitance scaled in the SPEF header. The scales are those of the max, nominal
# and min RC corners. Each corner's timing view is written in a session of its own, from its own
# SPEF and from constraints without the input driving cell, which the model would otherwise
# count into every arc.
HANDOFF_CAP_SCALE = slow=1.12 typ=1 fast=0.88
HANDOFF_CORNERS = $(foreach corner,$(HANDOFF_CAP_SCALE),$(firstword $(subst =, ,$(corner))))
HANDOFF_MODES = func shift
HANDOFF_SPEFS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/iguana_acf_%.spef)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,iguana_acf.gds iguana_acf.v iguana_acf.lef \
  $(HANDOFF_CORNERS:%=iguana_acf_%.spef) $(HANDOFF_CORNERS:%=iguana_acf_%.lib) iguana_acf_pins.csv \
  $(HANDOFF_MODES:=.sdc))
HANDOFF_SOURCE ?= $(RESULTS)/6_final
HANDOFF_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF = HANDOFF_DIR=$(HANDOFF_DIR) ODB=$(HANDOFF_SOURCE).odb RULES=$(HANDOFF_RULES) $(PIN) $(OPENROAD_EXE) -exit flow/handoff.tcl
HANDOFF_CHECK = MODES="$(HANDOFF_MODES)" $(KEEPOUT_ENV) CHIP_LAYERS="$(CHIP_LAYERS)" \
  $(PIN) $(OPENROAD_EXE) -exit flow/handoff_check.tcl
HANDOFF_NEGATIVE = $(HANDOFF_DIR)_negative
OPEN_KEEPOUT = python3 scripts/open_keepout.py $(KEEPOUT_ARGS) --tech $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  --top-layer $(call flow_setting,BLOCK_TOP_LAYER)

# the check reads only the hand-off folder and the kit
handoff: $(HANDOFF_VIEWS)
	for corner in $(HANDOFF_CORNERS); do echo "corner $$corner"; grep '^worst slack' $(HANDOFF_DIR)/logs/$$corner.log; done
	ls -l $(HANDOFF_VIEWS)
	HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_CHECK) > $(HANDOFF_DIR)/logs/check.log 2>&1; status=$$?; \
	  grep -vE '^(\[|read /|generated-by)' $(HANDOFF_DIR)/logs/check.log; test $$status -eq 0

$(HANDOFF_DIR)/iguana_acf.gds: $(HANDOFF_SOURCE).gds
	mkdir -p $(@D)
	cp $< $@

# The abstract blocks every layer in use over the whole block, and the keep-out and the route box
# are then cut out of its obstructions.
$(HANDOFF_DIR)/iguana_acf.v $(HANDOFF_DIR)/iguana_acf.lef &: $(HANDOFF_SOURCE).gds flow/handoff.tcl scripts/open_keepout.py
	mkdir -p $(HANDOFF_DIR)/logs
	VIEW=layout $(HANDOFF) > $(HANDOFF_DIR)/logs/layout.log 2>&1 || { tail $(HANDOFF_DIR)/logs/layout.log; exit 1; }
	$(OPEN_KEEPOUT) $(HANDOFF_DIR)/logs/abstract.lef $(HANDOFF_DIR)/iguana_acf.lef

# The parasitics are extracted from the DEF by the program that sign-off extracts with. The
# single SPEF of earlier hand-offs is removed.
HANDOFF_LEFS = $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef) \
  $(SRAM_LEF)
$(HANDOFF_SPEFS) &: $(HANDOFF_SOURCE).gds flow/handoff.tcl flow/round.tcl
	mkdir -p $(HANDOFF_DIR)/logs
	rm -f $(HANDOFF_DIR)/iguana_acf.spef
	VIEW=parasitics CAP_SCALE="$(HANDOFF_CAP_SCALE)" HANDOFF_DIR=$(HANDOFF_DIR) DEF=$(HANDOFF_SOURCE).def \
	  LEFS="$(HANDOFF_LEFS)" RULES=$(HANDOFF_RULES) $(PIN) $(EXTRACTOR) -exit flow/handoff.tcl \
	  > $(HANDOFF_DIR)/logs/parasitics.log 2>&1 || { tail $(HANDOFF_DIR)/logs/parasitics.log; exit 1; }
	grep '^iguana_acf_.*spef: ' $(HANDOFF_DIR)/logs/parasitics.log

$(HANDOFF_DIR)/iguana_acf_pins.csv: $(HANDOFF_SOURCE).def scripts/pin_table.py
	mkdir -p $(@D)
	python3 scripts/pin_table.py $< $@

# Each mode's constraints are written out flat, with the reference pins of this layout's tree,
# and the generator fails unless they read back as the same constraints.
$(HANDOFF_DIR)/%.sdc: $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl flow/handoff_sdc.tcl \
  $(HANDOFF_DIR)/iguana_acf_typ.spef $(HANDOFF_SOURCE).gds
	SDC=constraints/$*.sdc ODB=$(HANDOFF_SOURCE).odb SPEF=$(HANDOFF_DIR)/iguana_acf_typ.spef OUT=$@ LOG_DIR=$(HANDOFF_DIR)/logs \
	  $(PIN) $(OPENROAD_EXE) -exit flow/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/$*_sdc.log 2>&1 \
	  || { rm -f $@; grep -v '^\[INFO' $(HANDOFF_DIR)/logs/$*_sdc.log | tail; exit 1; }
	grep '^$*.sdc:' $(HANDOFF_DIR)/logs/$*_sdc.log

$(HANDOFF_DIR)/logs/views.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

$(HANDOFF_DIR)/iguana_acf_%.lib $(HANDOFF_DIR)/logs/%.arrivals.tsv: $(HANDOFF_DIR)/iguana_acf_%.spef \
  $(HANDOFF_DIR)/logs/views.sdc flow/handoff.tcl
	VIEW=$* SDC=$(HANDOFF_DIR)/logs/views.sdc $(HANDOFF) > $(HANDOFF_DIR)/logs/$*.log 2>&1 \
	  || { tail $(HANDOFF_DIR)/logs/$*.log; exit 1; }
	test -s $(HANDOFF_DIR)/iguana_acf_$*.lib

# Each corner's model, instantiated in a top of its own, must give the clock-to-output arrival of
# every output that flat timing gave when the model was written.
MODEL_TOLERANCE = 0.005
MODEL_CHECK = HANDOFF_DIR=$(HANDOFF_DIR) LOG_DIR=$(HANDOFF_DIR)/logs SDC=$(HANDOFF_DIR)/logs/views.sdc \
  TOLERANCE=$(MODEL_TOLERANCE) $(PIN) $(OPENROAD_EXE) -exit flow/model_check.tcl
model-check: $(HANDOFF_VIEWS) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/logs/%.arrivals.tsv) flow/model_check.tcl
	status=0; for corner in $(HANDOFF_CORNERS); do \
	  CORNER=$$corner MODEL=$(HANDOFF_DIR)/iguana_acf_$$corner.lib ARRIVALS=$(HANDOFF_DIR)/logs/$$corner.arrivals.tsv \
	    $(MODEL_CHECK) > $(HANDOFF_DIR)/logs/model_$$corner.log 2>&1 || status=1; \
	  grep -E '^(FAIL|model check|scan output)' $(HANDOFF_DIR)/logs/model_$$corner.log; \
	done; exit $$status

# The check must fail when the fast corner's arrivals meet the typical model.
model-check-negative: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/logs/fast.arrivals.tsv flow/model_check.tcl
	CORNER=fast MODEL=$(HANDOFF_DIR)/iguana_acf_typ.lib ARRIVALS=$(HANDOFF_DIR)/logs/fast.arrivals.tsv \
	  $(MODEL_CHECK) > $(HANDOFF_DIR)/logs/model_negative.log 2>&1; status=$$?; \
	  grep -E '^model check' $(HANDOFF_DIR)/logs/model_negative.log; test $$status -ne 0
	grep -q '^FAIL: fast min scan_out\[7\]: the model gives ' $(HANDOFF_DIR)/logs/model_negative.log

# The check must fail on copies of the hand-off folder without the slow corner's parasitics, with
# the pin l1a lost from the typical Liberty, with a Metal2 rectangle added to the layout in the
# keep-out or a TopMetal2 rectangle anywhere, and with a Metal3 obstruction added to the abstract
# in the keep-out.
HANDOFF_NEGATIVE_COPIES = no_slow_spef no_pin keepout_gds top_metal_gds keepout_lef
handoff-check-negative: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_NEGATIVE)
	for copy in $(HANDOFF_NEGATIVE_COPIES); do \
	  mkdir -p $(HANDOFF_NEGATIVE)/$$copy; \
	  for view in $(notdir $(HANDOFF_VIEWS)); do ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_NEGATIVE)/$$copy/; done; \
	done
	rm $(HANDOFF_NEGATIVE)/no_slow_spef/iguana_acf_slow.spef $(HANDOFF_NEGATIVE)/no_pin/iguana_acf_typ.lib \
	  $(HANDOFF_NEGATIVE)/keepout_gds/iguana_acf.gds $(HANDOFF_NEGATIVE)/top_metal_gds/iguana_acf.gds \
	  $(HANDOFF_NEGATIVE)/keepout_lef/iguana_acf.lef
	awk '/^ *pin\("l1a"\) *\{/ { skip = 1 } skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); skip = depth > 0; next } { print }' \
	  $(HANDOFF_DIR)/iguana_acf_typ.lib > $(HANDOFF_NEGATIVE)/no_pin/iguana_acf_typ.lib
	! cmp -s $(HANDOFF_DIR)/iguana_acf_typ.lib $(HANDOFF_NEGATIVE)/no_pin/iguana_acf_typ.lib
	$(PIN) $(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().shapes(layout.layer(10, 0)).insert(db.DBox(100, 100, 110, 110)); layout.write(sys.argv[2])' \
	  $(HANDOFF_DIR)/iguana_acf.gds $(HANDOFF_NEGATIVE)/keepout_gds/iguana_acf.gds
	$(PIN) $(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().shapes(layout.layer(134, 0)).insert(db.DBox(1000, 1000, 1010, 1010)); layout.write(sys.argv[2])' \
	  $(HANDOFF_DIR)/iguana_acf.gds $(HANDOFF_NEGATIVE)/top_metal_gds/iguana_acf.gds
	sed '/^  OBS/a\    LAYER Metal3 ;\n      RECT  100 100 110 110 ;' $(HANDOFF_DIR)/iguana_acf.lef \
	  > $(HANDOFF_NEGATIVE)/keepout_lef/iguana_acf.lef
	for copy in $(HANDOFF_NEGATIVE_COPIES); do \
	  HANDOFF_DIR=$(HANDOFF_NEGATIVE)/$$copy $(HANDOFF_CHECK) > $(HANDOFF_NEGATIVE)/$$copy.log 2>&1; status=$$?; \
	  echo "$$copy:"; grep -E '^FAIL|^handoff check' $(HANDOFF_NEGATIVE)/$$copy.log; test $$status -ne 0 || exit 1; \
	done
	grep -q '^FAIL: missing view iguana_acf_slow.spef$$' $(HANDOFF_NEGATIVE)/no_slow_spef.log
	grep -q '^FAIL: iguana_acf_typ.lib lacks port l1a$$' $(HANDOFF_NEGATIVE)/no_pin.log
	grep -q '^FAIL: iguana_acf.gds: Metal2 10/0 in the keep-out: (100.000 100.000 110.000 110.000), iguana_acf$$' \
	  $(HANDOFF_NEGATIVE)/keepout_gds.log
	grep -q '^FAIL: iguana_acf.gds: TopMetal2 134/0, a layer of the chip: 1 shapes$$' $(HANDOFF_NEGATIVE)/top_metal_gds.log
	grep -q '^FAIL: iguana_acf.lef: obstruction on Metal3 in the keep-out: 100 100 110 110$$' \
	  $(HANDOFF_NEGATIVE)/keepout_lef.log

# the same views of the ECO's layout, extracted with the kit update's raised capacitance
ECO_HANDOFF_DIR ?= build/handoff_eco
ECO_HANDOFF = HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_SOURCE=$(abspath $(ECO_DIR))/7_eco \
  HANDOFF_RULES=$(abspath $(ECO_DIR))/kit/IHP_rcx_patterns.rules

# the scan-shift and reset simulations on the ECO's netlist
eco-sim: eco
	$(MAKE) --no-print-directory scan-sim x-check NETSIM_DB=$(abspath $(ECO_DIR))/7_eco.odb \
	  NETSIM_DIR=$(ECO_DIR)/netsim
.PHONY: eco-sim

eco-handoff: eco
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF)
	$(call lef_layers,$(ECO_HANDOFF_DIR)/iguana_acf.lef)

eco-handoff-check-negative: eco
	$(MAKE) --no-print-directory handoff-check-negative $(ECO_HANDOFF)

eco-model-check: eco
	$(MAKE) --no-print-directory model-check model-check-negative $(ECO_HANDOFF)
.PHONY: eco-handoff eco-handoff-check-negative handoff-check-negative model-check model-check-negative eco-model-check

# antenna deck by layer step
# The kit's antenna deck takes a net's diode from the finished net, so a gate whose driver or
# diode joins only through a higher metal passes at every lower step. A copy of the deck, made at
# run time from the installed kit, sets the protection at each layer step instead, and is run
# on the GDS of both levels, beside sign-off's own antenna check of the database. A run takes
# about 18 minutes on one thread whatever the thread count, so make signoff starts the runs
# beside the sign-off run.
ANTENNA_DIR ?= build/antenna
ANTENNA_TIMEOUT ?= 3600
ANTENNA_THREADS ?= 1
ANTENNA_MACRO = $(call flow_setting_plain,SRAM)
ANTENNA_DECK = python3 scripts/antenna_deck.py --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT) \
  --macro $(ANTENNA_MACRO)
antenna_figures = grep -E '^(Ant|total|antenna deck)' $(1) | grep -vE ' 0 +0$$'

# the frozen layout without its SRAM diodes, streamed as the ECO's GDS is
ANTENNA_BARE = $(ANTENNA_DIR)/no_diodes
ANTENNA_BARE_RESULTS = $(ANTENNA_BARE)/flow/results/ihp-sg13g2/iguana_acf/base
ANTENNA_BARE_ORFS = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ANTENNA_BARE)/flow) NUM_CORES=$(NUM_CORES)
ANTENNA_BARE_DECK = $(ANTENNA_DECK) $(ANTENNA_BARE)/6_final.gds iguana_acf $(ANTENNA_BARE)/deck

# The SRAM clock taps are dont_touch, which refuses to let a diode go, so the mark is cleared first.
define ANTENNA_REMOVE_DIODES
read_db $(RESULTS)/6_final.odb
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sram_diode_* [$$inst getName]]} { continue }
  foreach iterm [$$inst getITerms] {
    set net [$$iterm getNet]
    if {$$net ne "NULL"} { $$net setDoNotTouch 0 }
  }
  odb::dbInst_destroy $$inst
  incr count
}
puts "removed $$count diodes"
write_def $(ANTENNA_BARE_RESULTS)/6_final.def
endef
export ANTENNA_REMOVE_DIODES

$(ANTENNA_BARE)/6_final.gds: $(RESULTS)/6_final.odb
	mkdir -p $(ANTENNA_BARE_RESULTS) $(ANTENNA_BARE)/flow/logs/ihp-sg13g2/iguana_acf/base
	printf '%s\n' "$$ANTENNA_REMOVE_DIODES" > $(ANTENNA_BARE)/remove_diodes.tcl
	$(PIN) $(OPENROAD_EXE) -exit $(ANTENNA_BARE)/remove_diodes.tcl > $(ANTENNA_BARE)/remove_diodes.log 2>&1 \
	  || { tail $(ANTENNA_BARE)/remove_diodes.log; exit 1; }
	grep '^removed [1-9][0-9]* diodes' $(ANTENNA_BARE)/remove_diodes.log
	$(ANTENNA_BARE_ORFS) do-gds > $(ANTENNA_BARE)/gds.log 2>&1 || { tail $(ANTENNA_BARE)/gds.log; exit 1; }
	cp $(ANTENNA_BARE_RESULTS)/6_final.gds $@

# Without the diodes some SRAM inputs are joined to their drivers only above their own metal,
# so the deck must fail on gates inside the SRAMs, where the frozen layout has none.
ANTENNA_BARE_CAUGHT = grep -qE '^Ant\.b_\S+ +[0-9]+ +[1-9][0-9]*$$'

.PHONY: antenna-deck eco-antenna-deck antenna-deck-negative
antenna-deck: $(RESULTS)/6_final.gds
	$(PIN) $(ANTENNA_DECK) $< iguana_acf $(ANTENNA_DIR)/frozen

eco-antenna-deck: eco
	$(ECO_PIN) $(ANTENNA_DECK) $(ECO_DIR)/7_eco.gds iguana_acf $(ANTENNA_DIR)/eco

antenna-deck-negative: $(ANTENNA_BARE)/6_final.gds
	$(PIN) $(ANTENNA_BARE_DECK) > $(ANTENNA_BARE)/deck.log 2>&1; status=$$?; \
	  $(call antenna_figures,$(ANTENNA_BARE)/deck.log); test $$status -ne 0
	$(ANTENNA_BARE_CAUGHT) $(ANTENNA_BARE)/deck.log

# sign-off of the frozen design
# Every result is rebuilt from this checkout first. The command exits 0 on PASS, OPEN and
# PARTIAL, so the verdict line decides: this rule passes on PASS, or on OPEN while the failing
# items stand in signoff/pending, and prints which. The own checks run whatever the verdict, and
# a failure among them fails the rule too. The recursive make stands on a line of its own,
# because make -n runs such lines.
SIGNOFF_RUN_JOBS ?= 12
# SIGNOFF_FLAGS=--record renews the main figures in runs/signoff.csv after a change that moves them
SIGNOFF_FLAGS ?=
ifneq ($(filter signoff signoff-frozen,$(MAKECMDGOALS)),)
ifneq ($(FLOW_DIR),$(abspath build/flow))
$(error the sign-off configuration reads build/flow, so make signoff runs only with the default FLOW_DIR)
endif
endif
SIGNOFF_CHECKS = scan-sim x-check layout-check layout-check-negative pictures pins handoff handoff-check-negative \
  model-check model-check-negative \
  worst-paths worst-paths-negative power-table power-table-negative power-breakdown power-breakdown-negative fill-effect
SIGNOFF_LOG = $(SIGNOFF_DIR)/iguana_acf.log
CHECKS_FAILED = $(SIGNOFF_DIR)/iguana_acf.checks_failed

# both levels: the frozen design, then the ECO on its routed database
signoff:
	$(MAKE) --no-print-directory signoff-frozen
	$(MAKE) --no-print-directory eco-signoff

signoff-frozen: final $(ANTENNA_BARE)/6_final.gds
	mkdir -p $(SIGNOFF_DIR)
	rm -f $(CHECKS_FAILED)
	$(ANTENNA_DECK) $(RESULTS)/6_final.gds iguana_acf $(ANTENNA_DIR)/frozen > $(SIGNOFF_DIR)/antenna_frozen.log 2>&1 & \
	  frozen=$$!; $(ANTENNA_BARE_DECK) > $(SIGNOFF_DIR)/antenna_no_diodes.log 2>&1 & \
	  bare=$$!; signoff run signoff/iguana_acf.toml --out $(SIGNOFF_DIR)/iguana_acf -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) \
	  > $(SIGNOFF_LOG) 2>&1; grep -vE '^PASS|^N/A' $(SIGNOFF_LOG); \
	  wait $$frozen || touch $(CHECKS_FAILED); wait $$bare && touch $(CHECKS_FAILED); \
	  echo "antenna deck, frozen layout:"; $(call antenna_figures,$(SIGNOFF_DIR)/antenna_frozen.log); \
	  echo "antenna deck, frozen layout without SRAM diodes (must fail):"; \
	  $(call antenna_figures,$(SIGNOFF_DIR)/antenna_no_diodes.log); \
	  $(ANTENNA_BARE_CAUGHT) $(SIGNOFF_DIR)/antenna_no_diodes.log \
	    || { echo "antenna deck negative: no marker on an SRAM gate"; touch $(CHECKS_FAILED); }
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || touch $(CHECKS_FAILED)
	@verdict=$$(tail -n 1 $(SIGNOFF_LOG)); echo "sign-off verdict: $$verdict"; \
	  if [ -e $(CHECKS_FAILED) ]; then echo "make signoff failed: own checks failed"; exit 1; fi; \
	  case "$$verdict" in \
	    "SIGNOFF PASS"*) echo "make signoff passed: SIGNOFF PASS" ;; \
	    "SIGNOFF OPEN"*) echo "make signoff passed: SIGNOFF OPEN, items stand in signoff/pending" ;; \
	    *) echo "make signoff failed: the verdict is neither PASS nor OPEN"; exit 1 ;; \
	  esac


# release runs of both levels on the layouts that make signoff built
# Nothing may stand open at a release, so only SIGNOFF PASS passes.
.PHONY: release
release:
	mkdir -p $(SIGNOFF_DIR)
	status=0; for config in iguana_acf iguana_acf_eco; do \
	  signoff run signoff/$$config.toml --release --out $(SIGNOFF_DIR)/release_$$config -j $(SIGNOFF_RUN_JOBS) \
	    > $(SIGNOFF_DIR)/release_$$config.log 2>&1; \
	  grep -vE '^PASS|^N/A' $(SIGNOFF_DIR)/release_$$config.log; \
	  tail -n 1 $(SIGNOFF_DIR)/release_$$config.log | grep -q '^SIGNOFF PASS ' || status=1; \
	done; exit $$status

# lateness of each clock gate's registers against the clock's mean at fast, on sign-off's
# parasitics of each level, as a record
CLOCK_BRANCHES = CORNER=fast SDC=$(FLOW_SDC) $(PIN) $(OPENROAD_EXE) -exit flow/clock_branches.tcl
.PHONY: clock-branches
clock-branches:
	for level in iguana_acf:$(RESULTS)/6_final.odb iguana_acf_eco:$(ECO_DIR)/7_eco.odb; do \
	  out=$(SIGNOFF_DIR)/$${level%%:*}; \
	  ODB=$${level#*:} SPEF=$$out/parasitics/fast_1p32V_m40C.spef $(CLOCK_BRANCHES) > $$out/clock_branches.log 2>&1 \
	    || { tail $$out/clock_branches.log; exit 1; }; \
	  grep -m 6 -E '^(clock branches|branch)' $$out/clock_branches.log; \
	done

# worst setup paths at the slow corner and worst hold paths at the fast corner, as tables for
# the run record
SIGNOFF_OUT ?= $(SIGNOFF_DIR)/iguana_acf
WORST_PATHS = $(PIN) python3 scripts/worst_paths.py

.PHONY: worst-paths worst-paths-negative
worst-paths:
	rm -f $(SIGNOFF_OUT)/worst_paths.rst
	$(WORST_PATHS) $(SIGNOFF_OUT) $(SIGNOFF_OUT)/worst_paths.rst
	grep -E '^(Worst|1 )' $(SIGNOFF_OUT)/worst_paths.rst

# A copy of the run whose functional setup report stops short of its last slack line, and which
# lacks the shift hold report, must fail on both reports.
WORST_PATHS_NEGATIVE = $(SIGNOFF_OUT)/worst_paths_negative
worst-paths-negative:
	rm -rf $(WORST_PATHS_NEGATIVE)
	cd $(SIGNOFF_OUT) && for report in timing/func/slow_1p08V_125C/setup.rpt timing/shift/slow_1p08V_125C/setup.rpt \
	  timing/func/fast_1p32V_m40C/hold.rpt; do \
	  mkdir -p worst_paths_negative/$$(dirname $$report) && cp $$report worst_paths_negative/$$report || exit 1; \
	done
	setup=timing/func/slow_1p08V_125C/setup.rpt; \
	  awk 'FNR == NR { if (/slack \(/) last = FNR; next } FNR < last' $(SIGNOFF_OUT)/$$setup $(SIGNOFF_OUT)/$$setup \
	  > $(WORST_PATHS_NEGATIVE)/$$setup
	$(WORST_PATHS) $(WORST_PATHS_NEGATIVE) > $(WORST_PATHS_NEGATIVE)/run.log 2>&1; \
	  status=$$?; cat $(WORST_PATHS_NEGATIVE)/run.log; test $$status -ne 0
	grep -q '^FAIL: .*/timing/func/slow_1p08V_125C/setup.rpt: path at line [0-9]*: no slack$$' $(WORST_PATHS_NEGATIVE)/run.log
	grep -q '^FAIL: .*/timing/shift/fast_1p32V_m40C/hold.rpt: missing report$$' $(WORST_PATHS_NEGATIVE)/run.log


# what the metal fill adds to sign-off's extraction and to the worst paths
FILL_EFFECT_DIR ?= $(FLOW_DIR)/fill_effect
FILL_EFFECT_DEF ?= $(RESULTS)/6_final.def
FILL_EFFECT_RULES ?=
.PHONY: fill-effect eco-fill-effect
fill-effect: $(RESULTS)/6_final.gds
	mkdir -p $(FILL_EFFECT_DIR)
	FILL_EFFECT_DIR=$(FILL_EFFECT_DIR) FILL_EFFECT_THREADS=$(NUM_CORES) DEF=$(FILL_EFFECT_DEF) LEFS="$(HANDOFF_LEFS)" \
	  $(FILL_EFFECT_RULES) SDC=$(FLOW_SDC) $(PIN) $(EXTRACTOR) -exit flow/fill_effect.tcl > $(FILL_EFFECT_DIR)/run.log 2>&1 \
	  || { tail $(FILL_EFFECT_DIR)/run.log; exit 1; }
	grep -E '^(as_drawn|without_fill|grounded_fill|fill effect):' $(FILL_EFFECT_DIR)/run.log

# the same on the ECO's layout, extracted with the kit update's rules
eco-fill-effect: eco
	$(MAKE) --no-print-directory fill-effect FILL_EFFECT_DEF=$(abspath $(ECO_DIR))/7_eco.def \
	  FILL_EFFECT_DIR=$(abspath $(ECO_DIR))/fill_effect FILL_EFFECT_RULES=RULES=$(abspath $(ECO_KIT))/IHP_rcx_patterns.rules

# layer densities by the kit's density rules, as a record
# The rules are global rules over a die and TopMetal2 is the chip's layer, so the deck always
# names TM2.c and exits with an error on the block alone; the table judges every other rule.
DENSITY_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_GDS ?= $(RESULTS)/6_final.gds
DENSITY_DIR ?= $(FLOW_DIR)/density
DENSITY_TABLE = python3 scripts/density_table.py

.PHONY: density eco-density density-negative
density: $(DENSITY_GDS)
	rm -rf $(DENSITY_DIR)
	mkdir -p $(DENSITY_DIR)
	-$(PIN) $(PYTHON_EXE) $(DENSITY_DECK) --path=$(abspath $(DENSITY_GDS)) --topcell=iguana_acf \
	  --run_dir=$(abspath $(DENSITY_DIR)) --density_only --density_thr=$(NUM_CORES) > $(DENSITY_DIR)/run.log 2>&1
	$(DENSITY_TABLE) $(DENSITY_DIR)/run.log $(DENSITY_DIR)/density.rst

eco-density: eco
	$(MAKE) --no-print-directory density DENSITY_GDS=$(abspath $(ECO_DIR))/7_eco.gds DENSITY_DIR=$(abspath $(ECO_DIR))/density

# a copy of the log without the Activ figure must fail
density-negative:
	grep -v 'Activ  *Density %' $(DENSITY_DIR)/run.log > $(DENSITY_DIR)/negative.log
	$(DENSITY_TABLE) $(DENSITY_DIR)/negative.log > $(DENSITY_DIR)/negative.out 2>&1; \
	  status=$$?; cat $(DENSITY_DIR)/negative.out; test $$status -ne 0
	grep -q '^FAIL: .*no density figure for Activ$$' $(DENSITY_DIR)/negative.out

# power by kind of cell and by unit, and the activity of the large register groups
POWER_BREAKDOWN = python3 scripts/power_breakdown.py
POWER_BREAKDOWN_NEGATIVE = $(SIGNOFF_OUT)/power_breakdown_negative

.PHONY: power-breakdown power-breakdown-negative
power-breakdown:
	rm -f $(SIGNOFF_OUT)/power_breakdown.rst
	$(POWER_BREAKDOWN) $(SIGNOFF_OUT) $(SIGNOFF_OUT)/power_breakdown.rst | head -n 12

# a copy of the run whose activity lacks core_clk must fail
power-breakdown-negative:
	rm -rf $(POWER_BREAKDOWN_NEGATIVE)
	mkdir -p $(POWER_BREAKDOWN_NEGATIVE)/power $(POWER_BREAKDOWN_NEGATIVE)/activity $(POWER_BREAKDOWN_NEGATIVE)/layout
	ln -s $(abspath $(SIGNOFF_OUT))/power/instances.tsv $(POWER_BREAKDOWN_NEGATIVE)/power/
	ln -s $(abspath $(SIGNOFF_OUT))/layout/final.v $(POWER_BREAKDOWN_NEGATIVE)/layout/
	grep -v '::so::activity(core_clk)' $(SIGNOFF_OUT)/activity/activity.tcl > $(POWER_BREAKDOWN_NEGATIVE)/activity/activity.tcl
	$(POWER_BREAKDOWN) $(POWER_BREAKDOWN_NEGATIVE) > $(POWER_BREAKDOWN_NEGATIVE)/run.log 2>&1; status=$$?; \
	  cat $(POWER_BREAKDOWN_NEGATIVE)/run.log; test $$status -ne 0
	grep -q '^FAIL: activity lacks a clock port$$' $(POWER_BREAKDOWN_NEGATIVE)/run.log

# power split of the workload, as a table for the documents
POWER_TABLE = python3 scripts/power_table.py
POWER_NEGATIVE = $(SIGNOFF_OUT)/power_negative

.PHONY: power-table power-table-negative
power-table:
	rm -f $(SIGNOFF_OUT)/power.rst
	$(POWER_TABLE) $(SIGNOFF_OUT) $(SIGNOFF_OUT)/power.rst

# a copy of the run's report without the clock network's share must fail
power-table-negative:
	rm -rf $(POWER_NEGATIVE)
	mkdir -p $(POWER_NEGATIVE)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  del report["checks"]["power"]["figures"]["clock_power_mw"]; json.dump(report, open(sys.argv[2], "w"))' \
	  $(SIGNOFF_OUT)/report.json $(POWER_NEGATIVE)/report.json
	$(POWER_TABLE) $(POWER_NEGATIVE) > $(POWER_NEGATIVE)/run.log 2>&1; status=$$?; cat $(POWER_NEGATIVE)/run.log; \
	  test $$status -ne 0
	grep -q '^FAIL: .*/report.json lacks clock_power_mw$$' $(POWER_NEGATIVE)/run.log

# kit-update ECO
# The ECO is a script on the routed database of the frozen design, so the frozen build is only
# read. ECO_START names that database, to be moved to another one without touching the rules.
ECO_DIR ?= build/eco
ECO_START ?= $(RESULTS)/6_final.odb
ECO_FROZEN_DEF ?= $(RESULTS)/6_final.def
ECO_KIT = $(ECO_DIR)/kit
ECO_CPUS ?= 8-13
ECO_THREADS ?= 6
ECO_HOLD_MARGIN ?= 0.1
ECO_LIMIT_MARGIN ?= 11
ECO_PIN = taskset -c $(ECO_CPUS)
ECO_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_KIT_FILES = $(addprefix $(ECO_KIT)/,banned.txt IHP_rcx_patterns.rules setRC.tcl)
ECO_FILL_CELLS = $(call flow_setting,FILL_CELLS)
ECO_GDS_DIR = $(ECO_DIR)/flow/results/ihp-sg13g2/iguana_acf/base
ECO_ORFS = $(ECO_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ECO_DIR)/flow) NUM_CORES=$(ECO_THREADS)
ECO_CHECK = python3 eco/check_cells.py
ECO_HOLD_CHECK = HOLD_LIMIT=$(HOLD_LIMIT) $(ECO_PIN) $(OPENROAD_EXE) -exit flow/cell_report.tcl

.PHONY: eco-kit eco eco-check eco-check-negative eco-signoff
eco-kit: $(ECO_KIT_FILES)
eco: $(ECO_DIR)/7_eco.gds $(ECO_DIR)/7_eco.def $(ECO_DIR)/7_eco.v

$(ECO_KIT_FILES) &: eco/kit.py $(ECO_LIBERTY) $(ECO_PLATFORM)/IHP_rcx_patterns.rules $(ECO_PLATFORM)/setRC.tcl
	python3 eco/kit.py --liberty $(ECO_LIBERTY) --rules $(ECO_PLATFORM)/IHP_rcx_patterns.rules \
	  --set-rc $(ECO_PLATFORM)/setRC.tcl --out $(ECO_KIT)

$(ECO_DIR)/7_eco.odb $(ECO_DIR)/7_eco.def $(ECO_DIR)/7_eco.v &: eco/eco.tcl flow/round.tcl flow/fill.tcl flow/port_drivers.tcl flow/config.mk $(FILL_RULES) tools/eco_commands.tcl $(ECO_KIT_FILES) $(ECO_START) $(FLOW_SDC)
	mkdir -p $(ECO_DIR)
	$(METAL_FILL) ECO_TOOL_COMMANDS=tools/eco_commands.tcl ECO_START=$(ECO_START) ECO_SDC=$(FLOW_SDC) ECO_KIT=$(ECO_KIT) ECO_OUT=$(ECO_DIR) ECO_THREADS=$(ECO_THREADS) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_LIMIT_MARGIN=$(ECO_LIMIT_MARGIN) PORT_DRIVER_SLEW=$(call flow_setting,PORT_DRIVER_SLEW) ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	  $(ECO_PIN) $(OPENROAD_EXE) -exit eco/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail $(ECO_DIR)/eco.log; exit 1; }
	grep -E '^(stage|corner|replaced|tie cells|banned)' $(ECO_DIR)/eco.log

# The flow's GDS merge finds its LEFs relative to the DEF, so the DEF is streamed from a results
# folder of the flow's own layout.
$(ECO_DIR)/7_eco.gds: $(ECO_DIR)/7_eco.def
	mkdir -p $(ECO_GDS_DIR) $(ECO_DIR)/flow/logs/ihp-sg13g2/iguana_acf/base
	cp $< $(ECO_GDS_DIR)/6_final.def
	$(ECO_ORFS) do-gds > $(ECO_DIR)/gds.log 2>&1 || { tail $(ECO_DIR)/gds.log; exit 1; }
	cp $(ECO_GDS_DIR)/6_final.gds $@

# no banned cell, the SRAMs and spare cells where the frozen layout has them, and the hold-buffer
# share before and after the ECO
eco-check: $(ECO_DIR)/7_eco.def $(ECO_KIT)/banned.txt
	mkdir -p $(ECO_DIR)/check
	status=0; \
	$(ECO_CHECK) $(ECO_DIR)/7_eco.def $(ECO_KIT)/banned.txt $(ECO_FROZEN_DEF) > $(ECO_DIR)/check/cells.log || status=1; \
	grep -E '^(FAIL|PASS)' $(ECO_DIR)/check/cells.log; \
	for layout in $(ECO_FROZEN_DEF) $(ECO_DIR)/7_eco.def; do \
	  log=$(ECO_DIR)/check/hold_$$(basename $$layout .def).log; \
	  LAYOUT=$$layout $(ECO_HOLD_CHECK) > $$log 2>&1 || status=1; \
	  echo "$$(basename $$layout): $$(grep -h '^hold buffer share' $$log)"; \
	  grep -q '^hold buffer share .*: met$$' $$log || status=1; \
	done; exit $$status

# The frozen layout holds thousands of banned cells, a copy of the ECO's layout with one SRAM
# moved must fail the placement check, and one with a spare inverter of another drive must fail
# the spare comparison.
eco-check-negative: $(ECO_DIR)/7_eco.def $(ECO_KIT)/banned.txt
	mkdir -p $(ECO_DIR)/check
	$(ECO_CHECK) $(ECO_FROZEN_DEF) $(ECO_KIT)/banned.txt $(ECO_FROZEN_DEF) > $(ECO_DIR)/check/negative_banned.log; \
	  status=$$?; grep -E '^(FAIL|PASS)' $(ECO_DIR)/check/negative_banned.log; test $$status -eq 1
	grep -q '^FAIL banned instances: [1-9]' $(ECO_DIR)/check/negative_banned.log
	sed -E '/^ *- u_readout\.u_sram_0\.u_macro /s/\( ([0-9]+) ([0-9]+) \)/( \1 0 )/' $(ECO_DIR)/7_eco.def \
	  > $(ECO_DIR)/check/moved.def
	$(ECO_CHECK) $(ECO_DIR)/check/moved.def $(ECO_KIT)/banned.txt $(ECO_FROZEN_DEF) > $(ECO_DIR)/check/negative_moved.log; \
	  status=$$?; grep -E '^(FAIL|PASS)' $(ECO_DIR)/check/negative_moved.log; test $$status -eq 1
	grep -q '^FAIL SRAM u_readout.u_sram_0.u_macro moved' $(ECO_DIR)/check/negative_moved.log
	grep -q '^ *- $(SPARE_NEGATIVE) sg13g2_inv_2 ' $(ECO_DIR)/7_eco.def
	sed -E '/^ *- $(SPARE_NEGATIVE) /s/ sg13g2_inv_2 / sg13g2_inv_4 /' $(ECO_DIR)/7_eco.def > $(ECO_DIR)/check/spare_master.def
	$(ECO_CHECK) $(ECO_DIR)/check/spare_master.def $(ECO_KIT)/banned.txt $(ECO_FROZEN_DEF) > $(ECO_DIR)/check/negative_spare.log; \
	  status=$$?; grep -E '^(FAIL|PASS)' $(ECO_DIR)/check/negative_spare.log; test $$status -eq 1
	grep -q '^FAIL spare $(SPARE_NEGATIVE) changed' $(ECO_DIR)/check/negative_spare.log

# spare-cell trial of a metal-only fix
# In each spare region one register's D net is routed through two inverters of its nearest
# cluster, on a copy of the frozen routed database. The copy must keep every cell and the base
# layers of the frozen layout, prove equal to the frozen netlist, and meet sign-off's setup and hold.
SPARE_TRIAL_DIR ?= build/spare_trial
SPARE_TRIAL_START ?= $(RESULTS)/6_final.odb
SPARE_TRIAL_FROZEN ?= $(RESULTS)/6_final
SPARE_TRIAL_SYNTH ?= $(SYNTH_NETLIST)
SPARE_TRIAL_AMPLE_SLACK ?= 3.0
SPARE_TRIAL_THREADS ?= $(NUM_CORES)
SPARE_TRIAL_SIGNOFF ?= $(SIGNOFF_DIR)/spare_trial
SPARE_TRIAL_MOVED ?= $(SPARE_NEGATIVE)
SPARE_TRIAL_OUT = $(SPARE_TRIAL_DIR)/spare_trial
SPARE_TRIAL_ORFS = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(SPARE_TRIAL_THREADS)
METAL_ONLY = python3 eco/metal_only.py
METAL_ONLY_BASE = $(PIN) $(PYTHON_EXE) eco/metal_only.py base --properties $(KIT_KLAYOUT)/tech/sg13g2.lyp \
  --threads $(SPARE_TRIAL_THREADS)

# the GDS of a DEF, streamed as the ECO's is from a results folder of the flow's own layout
define spare_trial_gds
mkdir -p $(2)/flow/results/ihp-sg13g2/iguana_acf/base $(2)/flow/logs/ihp-sg13g2/iguana_acf/base
cp $(1) $(2)/flow/results/ihp-sg13g2/iguana_acf/base/6_final.def
$(SPARE_TRIAL_ORFS) WORK_HOME=$(abspath $(2))/flow do-gds > $(2)/gds.log 2>&1 || { tail $(2)/gds.log; exit 1; }
cp $(2)/flow/results/ihp-sg13g2/iguana_acf/base/6_final.gds $(3)
endef

.PHONY: spare-trial spare-trial-negative
spare-trial: $(SPARE_TRIAL_OUT).gds
	status=0; \
	$(METAL_ONLY) cells $(SPARE_TRIAL_FROZEN).def $(SPARE_TRIAL_OUT).def > $(SPARE_TRIAL_DIR)/cells.log 2>&1 || status=1; \
	$(METAL_ONLY_BASE) $(SPARE_TRIAL_FROZEN).gds $(SPARE_TRIAL_OUT).gds > $(SPARE_TRIAL_DIR)/base.log 2>&1 || status=1; \
	grep -hE '^(FAIL|PASS) (components|base)' $(SPARE_TRIAL_DIR)/cells.log $(SPARE_TRIAL_DIR)/base.log; \
	$(NETLIST_EQUIV) $(SPARE_TRIAL_DIR)/equiv $(SPARE_TRIAL_DIR)/frozen.v $(SPARE_TRIAL_OUT).v $(SPARE_TRIAL_THREADS) \
	  > $(SPARE_TRIAL_DIR)/equiv.log 2>&1 || status=1; \
	grep -E 'Verdict|exit' $(SPARE_TRIAL_DIR)/equiv.log; \
	$(MAKE) --no-print-directory spare-trial-signoff || status=1; \
	exit $$status

# Sign-off reads its layout from the configuration, so a copy of the project's configuration in
# the trial's folder names the patched files and keeps every other key.
SPARE_TRIAL_CONFIG = $(SPARE_TRIAL_DIR)/signoff/iguana_acf.toml
.PHONY: spare-trial-signoff
spare-trial-signoff:
	test -s $(SPARE_TRIAL_OUT).def && test -s $(SPARE_TRIAL_OUT).gds
	mkdir -p $(dir $(SPARE_TRIAL_CONFIG)) $(dir $(SPARE_TRIAL_SIGNOFF))
	sed -E -e 's|^synth = .*|synth = "$(SPARE_TRIAL_SYNTH)"|' -e 's|^def = .*|def = "$(SPARE_TRIAL_OUT).def"|' \
	  -e 's|^gds = .*|gds = "$(SPARE_TRIAL_OUT).gds"|' signoff/iguana_acf.toml > $(SPARE_TRIAL_CONFIG)
	test $$(grep -cxF -e 'synth = "$(SPARE_TRIAL_SYNTH)"' -e 'def = "$(SPARE_TRIAL_OUT).def"' \
	  -e 'gds = "$(SPARE_TRIAL_OUT).gds"' $(SPARE_TRIAL_CONFIG)) -eq 3
	$(PIN) signoff run $(SPARE_TRIAL_CONFIG) --only slack --out $(SPARE_TRIAL_SIGNOFF) -j $(SIGNOFF_JOBS) \
	  > $(SPARE_TRIAL_SIGNOFF).log 2>&1; status=$$?; grep -vE '^N/A' $(SPARE_TRIAL_SIGNOFF).log; test $$status -eq 0
	tail -n 1 $(SPARE_TRIAL_SIGNOFF).log | grep -q '^SIGNOFF PARTIAL '
	! grep -q '^FAIL' $(SPARE_TRIAL_SIGNOFF).log

$(SPARE_TRIAL_OUT).odb $(SPARE_TRIAL_OUT).def $(SPARE_TRIAL_OUT).v $(SPARE_TRIAL_DIR)/frozen.v &: eco/spare_trial.tcl flow/round.tcl flow/fill.tcl flow/spare_plan.tcl $(FILL_RULES) $(SPARE_TRIAL_START) $(FLOW_SDC)
	mkdir -p $(SPARE_TRIAL_DIR)
	$(METAL_FILL) TRIAL_START=$(SPARE_TRIAL_START) TRIAL_SDC=$(FLOW_SDC) TRIAL_OUT=$(SPARE_TRIAL_DIR) \
	  TRIAL_THREADS=$(SPARE_TRIAL_THREADS) TRIAL_AMPLE_SLACK=$(SPARE_TRIAL_AMPLE_SLACK) \
	  $(PIN) $(OPENROAD_EXE) -exit eco/spare_trial.tcl > $(SPARE_TRIAL_DIR)/trial.log 2>&1 \
	  || { tail $(SPARE_TRIAL_DIR)/trial.log; exit 1; }
	grep -E '^(region|patch|route time|detailed route|corner)|^\[INFO ANT|tight|ample|most|setup_before' $(SPARE_TRIAL_DIR)/trial.log
	grep -q '^detailed route violations: 0$$' $(SPARE_TRIAL_DIR)/trial.log

$(SPARE_TRIAL_OUT).gds: $(SPARE_TRIAL_OUT).def
	$(call spare_trial_gds,$<,$(SPARE_TRIAL_DIR),$@)

# A copy of the patched layout with one cell moved 4.8 um east must fail the cell and base-layer
# checks, and a patched netlist with one register on the inverted net must be proven different
# (exit 1). A move leaves the netlist as it was, so the equivalence check has no share in that copy.
SPARE_TRIAL_NEGATIVE = $(SPARE_TRIAL_DIR)/negative
spare-trial-negative: $(SPARE_TRIAL_OUT).gds
	mkdir -p $(SPARE_TRIAL_NEGATIVE)
	perl -pe 'if (/^ *- $(SPARE_TRIAL_MOVED) /) { s/\( (\d+) (\d+) \)/"( " . ($$1 + 4800) . " $$2 )"/e }' \
	  $(SPARE_TRIAL_OUT).def > $(SPARE_TRIAL_NEGATIVE)/moved.def
	! cmp -s $(SPARE_TRIAL_OUT).def $(SPARE_TRIAL_NEGATIVE)/moved.def
	$(call spare_trial_gds,$(SPARE_TRIAL_NEGATIVE)/moved.def,$(SPARE_TRIAL_NEGATIVE),$(SPARE_TRIAL_NEGATIVE)/moved.gds)
	$(METAL_ONLY) cells $(SPARE_TRIAL_FROZEN).def $(SPARE_TRIAL_NEGATIVE)/moved.def > $(SPARE_TRIAL_NEGATIVE)/cells.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|PASS)' $(SPARE_TRIAL_NEGATIVE)/cells.log; test $$status -eq 1
	grep -q '^FAIL component $(SPARE_TRIAL_MOVED) changed' $(SPARE_TRIAL_NEGATIVE)/cells.log
	$(METAL_ONLY_BASE) $(SPARE_TRIAL_FROZEN).gds $(SPARE_TRIAL_NEGATIVE)/moved.gds > $(SPARE_TRIAL_NEGATIVE)/base.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|PASS)' $(SPARE_TRIAL_NEGATIVE)/base.log; test $$status -eq 1
	grep -qE '^FAIL Cont 6/0: [1-9][0-9]* shapes differ' $(SPARE_TRIAL_NEGATIVE)/base.log
	sed -E '0,/\.D\(spare_trial_([a-z]+)_restored\)/s//.D(spare_trial_\1_inverted)/' $(SPARE_TRIAL_OUT).v \
	  > $(SPARE_TRIAL_NEGATIVE)/inverted.v
	! cmp -s $(SPARE_TRIAL_OUT).v $(SPARE_TRIAL_NEGATIVE)/inverted.v
	$(NETLIST_EQUIV) $(SPARE_TRIAL_NEGATIVE)/equiv $(SPARE_TRIAL_DIR)/frozen.v $(SPARE_TRIAL_NEGATIVE)/inverted.v \
	  $(SPARE_TRIAL_THREADS) > $(SPARE_TRIAL_NEGATIVE)/equiv.log 2>&1; status=$$?; \
	  grep -E 'Verdict|exit' $(SPARE_TRIAL_NEGATIVE)/equiv.log; test $$status -eq 1

# sign-off of the ECO, in the form of make signoff
ECO_SIGNOFF_LOG = $(SIGNOFF_DIR)/iguana_acf_eco.log
ECO_CHECKS_FAILED = $(SIGNOFF_DIR)/iguana_acf_eco.checks_failed
ifneq ($(filter eco-signoff,$(MAKECMDGOALS)),)
ifneq ($(abspath $(ECO_DIR)) $(FLOW_DIR),$(abspath build/eco) $(abspath build/flow))
$(error the ECO's sign-off configuration reads build/eco and build/flow, so make eco-signoff runs only with the default folders)
endif
endif

eco-signoff: eco
	mkdir -p $(SIGNOFF_DIR)
	rm -f $(ECO_CHECKS_FAILED)
	$(ANTENNA_DECK) $(ECO_DIR)/7_eco.gds iguana_acf $(ANTENNA_DIR)/eco > $(SIGNOFF_DIR)/antenna_eco.log 2>&1 & \
	  eco=$$!; signoff run signoff/iguana_acf_eco.toml --out $(SIGNOFF_DIR)/iguana_acf_eco -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) \
	  > $(ECO_SIGNOFF_LOG) 2>&1; grep -vE '^PASS|^N/A' $(ECO_SIGNOFF_LOG); \
	  wait $$eco || touch $(ECO_CHECKS_FAILED); \
	  echo "antenna deck, ECO layout:"; $(call antenna_figures,$(SIGNOFF_DIR)/antenna_eco.log)
	$(MAKE) --no-print-directory -k eco-check eco-check-negative eco-sim eco-handoff eco-handoff-check-negative eco-model-check \
	  worst-paths power-table power-breakdown eco-fill-effect SIGNOFF_OUT=$(SIGNOFF_DIR)/iguana_acf_eco || touch $(ECO_CHECKS_FAILED)
	@verdict=$$(tail -n 1 $(ECO_SIGNOFF_LOG)); echo "ECO sign-off verdict: $$verdict"; \
	  if [ -e $(ECO_CHECKS_FAILED) ]; then echo "make eco-signoff failed: own checks failed"; exit 1; fi; \
	  case "$$verdict" in \
	    "SIGNOFF PASS"*) echo "make eco-signoff passed: SIGNOFF PASS" ;; \
	    "SIGNOFF OPEN"*) echo "make eco-signoff passed: SIGNOFF OPEN, items stand in signoff/pending" ;; \
	    *) echo "make eco-signoff failed: the verdict is neither PASS nor OPEN"; exit 1 ;; \
	  esac
