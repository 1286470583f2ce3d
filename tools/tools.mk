GATESYN ?= gatesyn
export OPENROAD_EXE ?= /usr/local/bin/laypnr
SYNTH_THREADS ?= 4

$(SYNTH_NETLIST): $(STAMPS)/synth.hash
	mkdir -p $(@D)
	$(PIN) $(GATESYN) tools/synth.tcl $(KEYS) $@ $(FLOW_SDC) $(SYNTH_THREADS) $(RTL_FILES) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|^area' $(@D)/synth.log
