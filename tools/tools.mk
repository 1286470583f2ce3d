GATESYN ?= gatesyn
export OPENROAD_EXE ?= /usr/local/bin/laypnr
# Global routes stay on the flow's tracks. On an overfull die laypnr otherwise routes Metal4 at
# its least pitch, off the tracks, as release 1.2's layout was.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -keep_to_tracks
SYNTH_THREADS ?= 4

$(SYNTH_NETLIST): $(STAMPS)/synth.hash
	mkdir -p $(@D)
	$(PIN) $(GATESYN) tools/synth.tcl $(KEYS) $@ $(FLOW_SDC) $(SYNTH_THREADS) $(RTL_FILES) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|^area' $(@D)/synth.log

# tool options of the electrical repair after detailed routing
ROUTE_REPAIR_COMMANDS = tools/route_repair_commands.tcl

# netlist simulation with the kit's cell models
NETLIST_SIM = tools/netlist_sim.sh

# equivalence of the placed netlist with the RTL
.PHONY: equiv equiv-negative
EQUIV_DIR ?= build/equiv
EQUIV_THREADS ?= 4
EQUIV = $(PIN) tools/equiv.sh

equiv: $(RESULTS)/3_place.v
	$(EQUIV) $(EQUIV_DIR) $(RESULTS)/3_place_no_scan_out.v $(dir $(SYNTH_NETLIST))stages $(KEYS) \
	  $(EQUIV_THREADS) $(RTL_FILES)

# one NAND of the netlist becomes a NOR: only a proven difference (exit 1) passes
equiv-negative: $(RESULTS)/3_place.v
	mkdir -p $(EQUIV_DIR)
	sed '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' $(RESULTS)/3_place_no_scan_out.v > $(EQUIV_DIR)/swapped.v
	! cmp -s $(RESULTS)/3_place_no_scan_out.v $(EQUIV_DIR)/swapped.v
	$(EQUIV) $(EQUIV_DIR)/negative $(EQUIV_DIR)/swapped.v $(dir $(SYNTH_NETLIST))stages $(KEYS) \
	  $(EQUIV_THREADS) $(RTL_FILES); test $$? -eq 1

# every bench run in the team's four-state simulator, beside the sign-off command's own runs
.PHONY: bench-sim
bench-sim:
	tools/bench_sim.sh build/bench_sim

# ports of the current RTL against release 1.1.1's, side by side in the simulator
.PHONY: compare-sim compare-sim-negative
COMPARE_REVISION ?= 132eea0
compare-sim:
	$(PIN) tools/compare_sim.sh build/compare_sim $(COMPARE_REVISION)

# the 1.1.1 copy with one candidate bit inverted must fail every run
compare-sim-negative:
	mkdir -p build
	$(PIN) tools/compare_sim.sh build/compare_sim_negative $(COMPARE_REVISION) --negative \
	  > build/compare_sim_negative.log 2>&1; status=$$?; cat build/compare_sim_negative.log; test $$status -eq 1
	grep -q '^release comparison against $(COMPARE_REVISION): 0 passed, 4 failed$$' build/compare_sim_negative.log

# equivalence of two netlists of one layout, register by register
NETLIST_EQUIV = $(PIN) tools/netlist_equiv.sh
