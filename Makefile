SHELL = /bin/bash
FLOW_DIR ?= build/flow
KEYS ?= 32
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
