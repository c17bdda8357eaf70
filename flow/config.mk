# rdm_chip on IHP SG13G2, OpenROAD-flow-scripts design configuration

export PROJECT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR     := $(PROJECT_DIR)/flow
export RTL_DIR      ?= $(PROJECT_DIR)/rtl

export DESIGN_NAME     = rdm_chip
export DESIGN_NICKNAME = rdm_chip
export PLATFORM        = ihp-sg13g2

SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# Synthesis
export VERILOG_FILES = $(wildcard $(RTL_DIR)/rdm_pkg.sv) \
                       $(filter-out $(RTL_DIR)/rdm_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA           = 1
# Booth multipliers for the rotator. The adders keep the Kogge-Stone map,
# because area mapping turns the default carry chains into ripple chains
# that miss the cycle.
export SYNTH_OPERATIONS_ARGS = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export REMOVE_ABC_BUFFERS = 1
export SDC_FILE           = $(PROJECT_DIR)/constraints/rdm_chip_flow.sdc
export FLOW_SDC           = $(SDC_FILE)

# Pad cells must never serve as buffers, and the clock gates stay the wrappers' own
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Libraries at both corners, macros and pads included
export ADDITIONAL_LEFS      = $(foreach c,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(c).lef)
export ADDITIONAL_GDS       = $(foreach c,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(c).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach c,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(c)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach c,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(c)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach c,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(c)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)
export CORNERS              = slow typ fast

# Wire estimates scaled to sign-off's extraction at each corner
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Floorplan: the outline was fixed at RTL freeze, when 53% utilization gave a
# 1,815 um core. Later RTL fills the same core more densely.
export CORE_UTILIZATION_TARGET = 53
export CORE_EDGE               = 1815
export RESERVED_SQUARE         = 300
export PAD_TO_CORE             = 40
export PRE_FLOORPLAN_TCL       = $(FLOW_DIR)/floorplan_size.tcl
export FOOTPRINT_TCL           = $(FLOW_DIR)/pads.tcl
export MAKE_TRACKS             = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL           = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL      = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL     = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO        = 20 20
export TAPCELL_TCL             = $(FLOW_DIR)/rows.tcl
export PDN_TCL                 = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER       = Metal2
export MAX_ROUTING_LAYER       = Metal5
export DONT_BUFFER_PORTS       = 1

# Placement
export SCAN_CHAINS           = 4
export PLACE_DENSITY         = 0.62
# Timing- and routability-driven placement: at global route in run r13 they
# left no setup miss for repair (49 endpoints without them), 99 hold
# endpoints instead of 166, and 4.9% less wire, for 90 s more placement.
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply_connect.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Clock tree and repair. Left to itself the tree builder characterizes and
# places only sixteen-fold buffers, also at leaves of at most 8 sinks. Leaves
# get four-fold buffers and the trunk chooses from two- to sixteen-fold ones,
# with repeaters every 150 um. It still keeps sixteen-fold buffers on the
# trunk, so post_cts.tcl sizes the level above the leaves to its loads.
# CTS_ARGS replaces the flow's cluster size and buffer distance, so the kit's
# fanout limit of 8 is repeated here. With -no_insertion_delay the clock
# gates and SRAM clock pins are sinks of the register tree rather than of a
# short macro tree of their own, so the tree reaches every gate at every
# level and the balancing finds nodes near each one.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 8 -distance_between_buffers 150 \
                  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
                  -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4 \
                  -no_insertion_delay
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.1
# Slew and capacitance repair aims 30% inside the limits, because the final
# route lengthens some long nets beyond the global route's estimate (run r13:
# 58 slew and 56 capacitance misses at the slow corner after repair at 15%)
export SLEW_MARGIN            = 30
export CAP_MARGIN             = 30
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/gate_placement.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# Repair on extracted parasitics after detailed routing, then fill without decap
export PRE_FILLCELL_TCL = $(FLOW_DIR)/post_route_repair.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

export SKIP_REPORT_METRICS = 1
