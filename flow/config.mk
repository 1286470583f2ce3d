CONFIG_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = iguana_acf
export DESIGN_NICKNAME = iguana_acf
export PLATFORM = ihp-sg13g2

# netlist and constraints come from the synthesis stage, the outline is frozen
export SYNTH_NETLIST_FILES = $(FLOW_DIR)/synth/iguana_acf.v
export SDC_FILE = $(FLOW_SDC)
include $(CONFIG_DIR)outline.mk

# SRAM views from the kit
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast

# floorplan
export KEEPOUT = 250
export SRAM_CHANNEL = 60
export SRAM_PAIR_GAP = 30
export EAST_STRIP = 40
# the supply grid's top layer, the highest that the block draws on
export BLOCK_TOP_LAYER = TopMetal1
# the chip's route to its monitor across the ring margin, on layers that the ring doesn't use
export KEEPOUT_ROUTE_LAYERS = Cont Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
# Pins are placed by script while the floorplan is made. The platform reads FOOTPRINT_TCL
# as a pad ring and adds the pad views unless LOAD_ADDITIONAL_FILES is 0.
export FOOTPRINT_TCL = $(CONFIG_DIR)pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(CONFIG_DIR)tracks.tcl
export FASTROUTE_TCL = $(CONFIG_DIR)fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_FLOORPLAN_TCL = $(CONFIG_DIR)revision.tcl
export POST_FLOORPLAN_TCL = $(CONFIG_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CONFIG_DIR)macros.tcl
export PDN_TCL = $(CONFIG_DIR)pdn.tcl
export MACRO_PLACE_HALO = 4 4
export TAPCELL_TCL = $(CONFIG_DIR)tapcell.tcl

# cells the flow must not add
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_lgcp_1 sg13g2_sighold

# placement
export PLACE_DENSITY = 0.60
# Repair keeps 30% below the capacitance and slew limits. Sign-off's extraction read the
# long nets from the capture registers in the pin channels and the crossing-number bits
# shared by all six SRAM inputs up to 22% over limits that the flow's estimates had met.
export CAP_MARGIN = 30
export SLEW_MARGIN = 30
export SCAN_CORE_CHAINS = 8
export POST_GLOBAL_PLACE_TCL = $(CONFIG_DIR)post_global_place.tcl
# Hold is repaired to 0.15 ns. Sign-off's extraction took up to 0.05 ns from input-port hold paths
# that the flow's estimates had left at 0.1 ns.
export HOLD_SLACK_MARGIN = 0.15

# Decap cells take the rows' gaps, because the fill cells alone leave Activ at 31.5% of the die
# against the kit's global minimum of 35%.
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1

# clock tree
# Clusters of eight keep the tree inside the cells' fanout limit, and the skew bound keeps the
# port registers of every edge near the mean arrival.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_ADVANCE = 0.95
export SRAM_CLOCK_ADVANCE_FAST = 0.4
export PRE_CTS_TCL = $(CONFIG_DIR)sram_clock.tcl
export POST_CTS_TCL = $(CONFIG_DIR)cts.tcl
export PORT_DRIVER_SLEW = 0.5

# global route
export PRE_GLOBAL_ROUTE_TCL = $(CONFIG_DIR)sram_antenna.tcl

# finishing
# metal fill, with rules written from the platform's and the kit's at build time
export METAL_FILL_RULES = $(FLOW_DIR)/fill_rules.json
export PRE_FINAL_REPORT_TCL = $(CONFIG_DIR)final.tcl
