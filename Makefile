SHELL = /bin/bash
FLOW_DIR ?= build/flow
KEYS ?= 29
FLOW_SDC ?= constraints/func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CPUS ?= 8-11
NUM_CORES = 4
PIN = taskset -c $(CPUS)
VIEWER ?= openroad

STAMPS = $(FLOW_DIR)/stamps
SYNTH_NETLIST = $(FLOW_DIR)/synth/iguana_acf.v
OUTLINE = $(FLOW_DIR)/outline.mk
RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/iguana_acf/base
LOGS = $(FLOW_DIR)/logs/ihp-sg13g2/iguana_acf/base
PLACED = $(RESULTS)/3_place.def

export FLOW_DIR := $(abspath $(FLOW_DIR))
export FLOW_SDC := $(abspath $(FLOW_SDC))
ORFS = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_DIR) NUM_CORES=$(NUM_CORES)

include tools/tools.mk

.PHONY: all synth floorplan place image check check-negative clean FORCE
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
HASH_floorplan = flow/config.mk flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl \
  flow/tracks.tcl flow/fastroute.tcl $(FLOW_SDC) $(SYNTH_NETLIST) $(OUTLINE)
HASH_place = flow/config.mk flow/scan_stitch.tcl $(RESULTS)/2_floorplan.odb
HASH_timing = flow/timing.tcl $(FLOW_SDC) $(RESULTS)/3_place.odb
HASH_image = flow/image.tcl $(PLACED)
$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@for item in $(HASH_$*); do \
	  if [ -f "$$item" ]; then sha256sum "$$item"; else echo "$$item"; fi; \
	done > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/outline.hash: $(SYNTH_NETLIST)
$(STAMPS)/floorplan.hash: $(SYNTH_NETLIST) $(OUTLINE)
$(STAMPS)/place.hash: $(RESULTS)/2_floorplan.odb
$(STAMPS)/timing.hash: $(RESULTS)/3_place.odb
$(STAMPS)/image.hash: $(PLACED)

# stages
$(OUTLINE): $(STAMPS)/outline.hash
	NETLIST=$(SYNTH_NETLIST) OUTLINE=$@ $(PIN) $(OPENROAD_EXE) -exit flow/floorplan.tcl \
	  > $(FLOW_DIR)/outline.log 2>&1 || { tail $(FLOW_DIR)/outline.log; exit 1; }
	cat $@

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
	DEF=$(PLACED) PNG=$@ QT_QPA_PLATFORM=offscreen $(VIEWER) -exit flow/image.tcl \
	  > $(FLOW_DIR)/image.log 2>&1 || { tail $(FLOW_DIR)/image.log; exit 1; }

# floorplan and scan rules
CHECK = OUTLINE=$(OUTLINE) CONFIG=flow/config.mk $(PIN) $(OPENROAD_EXE) -exit flow/check_floorplan.tcl
check: $(PLACED)
	DEF=$(PLACED) $(CHECK) > $(FLOW_DIR)/check.log 2>&1; status=$$?; \
	  grep -E '^FAIL|^scan chain|^floorplan check' $(FLOW_DIR)/check.log; exit $$status

# the check must refuse a stack whose lowest SRAM is flipped
check-negative: $(PLACED)
	sed -E '/u_sram_0\.u_macro /s/ FS ;/ N ;/' $(PLACED) > $(FLOW_DIR)/flipped.def
	DEF=$(FLOW_DIR)/flipped.def $(CHECK) > $(FLOW_DIR)/check_negative.log 2>&1; status=$$?; \
	  grep -E '^FAIL|^floorplan check' $(FLOW_DIR)/check_negative.log; test $$status -ne 0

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

HASH_cts = flow/config.mk flow/sram_clock.tcl flow/cts.tcl $(FLOW_SDC) $(RESULTS)/3_place.odb
HASH_cts_timing = flow/timing.tcl $(RESULTS)/4_cts.odb
HASH_cts_cells = flow/cell_report.tcl $(RESULTS)/4_cts.odb
HASH_final_cells = flow/cell_report.tcl $(RESULTS)/6_final.def
HASH_final_timing = flow/timing.tcl $(RESULTS)/6_final.def
HASH_grt = flow/config.mk flow/fastroute.tcl flow/sram_antenna.tcl $(RESULTS)/4_cts.odb
HASH_route = flow/config.mk $(RESULTS)/5_1_grt.odb
HASH_final = flow/config.mk $(RESULTS)/5_route.odb
HASH_route_image = flow/route_image.tcl $(RESULTS)/6_final.def
$(STAMPS)/cts.hash: $(RESULTS)/3_place.odb
$(STAMPS)/cts_timing.hash: $(RESULTS)/4_cts.odb
$(STAMPS)/cts_cells.hash: $(RESULTS)/4_cts.odb
$(STAMPS)/final_cells.hash: $(RESULTS)/6_final.def
$(STAMPS)/final_timing.hash: $(RESULTS)/6_final.def
$(STAMPS)/grt.hash: $(RESULTS)/4_cts.odb
$(STAMPS)/route.hash: $(RESULTS)/5_1_grt.odb
$(STAMPS)/final.hash: $(RESULTS)/5_route.odb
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

# Global routing stops on overflow, and detailed routing starts only within 0.1 ns of setup.
GRT_REPORT = $(FLOW_DIR)/reports/ihp-sg13g2/iguana_acf/base/5_global_route.rpt
SETUP_GATE = awk '/^worst slack max/ { slack = $$4 } \
  END { print "setup at global route:", slack; exit (slack == "" || slack < -0.1) }'
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.hash
	$(ORFS) do-grt
	$(SETUP_GATE) $(GRT_REPORT)

$(RESULTS)/5_route.odb: $(STAMPS)/route.hash
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.def $(RESULTS)/6_final.v: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(STAMPS)/final.hash
	$(ORFS) do-finish
	$(ORFS) do-gds

$(FLOW_DIR)/route.png: $(STAMPS)/route_image.hash
	DEF=$(RESULTS)/6_final.def PNG=$@ QT_QPA_PLATFORM=offscreen $(VIEWER) -exit flow/route_image.tcl \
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
	$(SIGNOFF) --only lock,design,bench,mutants --out $(SIGNOFF_DIR)/function -j $(FUNCTION_JOBS) \
	  > $(SIGNOFF_DIR)/function.log 2>&1; status=$$?; grep -vE '^PASS|^N/A' $(SIGNOFF_DIR)/function.log; \
	  test $$status -eq 0
	tail -n 1 $(SIGNOFF_DIR)/function.log | grep -qE '^SIGNOFF (PARTIAL|OPEN) '

# continuous integration
test:
	scripts/run_checks.sh function place check check-negative flow-check flow-check-negative \
	  equiv equiv-negative early
