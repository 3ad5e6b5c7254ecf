# Afton-TBU flow settings

TBU_HOME := $(patsubst %/flow/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export TBU_HOME

export DESIGN_NAME = tbu
export DESIGN_NICKNAME = tbu
export PLATFORM = asap7

# Design sources
export VERILOG_FILES = $(sort $(wildcard $(TBU_HOME)/rtl/*.sv))
export SDC_FILE = $(TBU_HOME)/constraints/tbu.sdc
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = RESOLVE_LANES 4

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x64.lib \
                         $(LIB_DIR)/fakeram7_256x32.lib \
                         $(LIB_DIR)/fakeram7_128x64.lib

# Corners
# Synthesis maps at the slow corner; the later stages time both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# LVT comes first because it gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_SCRIPT = $(TBU_HOME)/flow/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export SYNTH_CLOCK_GATE_MIN_FLOPS = 8
export SYNTH_KEEP_MODULES = tbu_msaa tbu_input tbu_merge_control tbu_merge_lane \
                            tbu_valid_map tbu_bank_arbiter tbu_flush tbu_writeout \
                            tbu_registers tbu_apply_sync tbu_power_sequencer
export ABC_CLOCK_PERIOD_IN_PS = 909
export POST_SYNTH_TCL = $(TBU_HOME)/flow/check_constraints.tcl

# DFFHQx4 and DFFLQx4 have Q outputs and no scan twin, so the mapper must not
# use them. The platform assigns DONT_USE_CELLS after this file is read, so
# the whole list is given here with override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# Floorplan
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 1.6
export CORE_MARGIN = 1.08
# The outline frozen with the RTL of the first freeze: a core of 111.996 x
# 179.280 um and a die of 114.156 x 181.440 um (20,712.5 um2).
export CORE_SITES_ROWS = 2074 664
export PRE_FLOORPLAN_TCL = $(TBU_HOME)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TBU_HOME)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(TBU_HOME)/flow/pins.tcl

# Macro placement
export MACRO_PLACEMENT_TCL = $(TBU_HOME)/flow/macro_placement.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export BANK_PITCH = 46
export WEST_STRIP = 14
export MIN_LANE_WIDTH = 10
export BANK_LOGIC = u_merge_lane%d/* u_valid_map%d/* u_bank_arbiter%d/*
export FLUSH_LOGIC = u_flush/*
export REGION_CHANNEL = 1.08
export CLAMP_CELLS = u_clamp_*
export PRE_TAPCELL_TCL = $(TBU_HOME)/flow/region_rows.tcl
export POST_TAPCELL_TCL = $(TBU_HOME)/flow/check_macros.tcl

# Power grid
export PDN_TCL = $(TBU_HOME)/flow/pdn.tcl
export POST_PDN_TCL = $(TBU_HOME)/flow/check_grid.tcl

# Routing layers
# M8 and M9 carry only the power grid.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(TBU_HOME)/flow/region_cells.tcl
# Scan chains are stitched by location once the cells have a first place.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TBU_HOME)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TBU_HOME)/flow/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(TBU_HOME)/flow/detail_place.tcl
export DETAIL_PLACEMENT_ARGS = -max_displacement {50 30}

# Timing repair
# Sign-off holds hold to 10 ps after its derate, so that the top's flat
# timing, which reads hold inside a block 4 to 6 ps worse, keeps margin. The
# flow repairs to 20 ps, since the first routed block kept about 4 ps less
# than the flow's margin at the fast corner.
export HOLD_SLACK_MARGIN = 20
# The fitted wire estimate (flow/wire_rc.tcl) still reads the worst routed
# paths about 24 ps optimistic, so setup is repaired with that margin.
export SETUP_SLACK_MARGIN = 25

# Clock tree
# The stock repair after the tree times with the constraints read before it,
# so the project's own step reads them again and repairs (flow/post_cts.tcl).
export TBU_SDC = $(TBU_HOME)/constraints/tbu.sdc
# The first tree was built from BUFx12 alone, with clusters sized by the
# buffer's load limit. Clusters of at most 20 registers within 30 um, three
# buffer sizes and levels balanced across the clock gates gave the same
# insertion (417 ps against 412 at the slow corner, run exp1) and 6 ps less
# skew. Registers far from their driver and the SRAM clock pins are dealt
# with after the tree (flow/post_cts.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                  -root_buf BUFx16f_ASAP7_75t_L \
                  -sink_clustering_size 20 -sink_clustering_max_diameter 30
# The database right after the tree is kept to measure how far the repair
# and legalization that follow move the registers.
export CTS_SNAPSHOTS = 1
export PRE_CTS_TCL = $(TBU_HOME)/flow/clock_tree.tcl
export POST_CTS_TCL = $(TBU_HOME)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Routing
# The stock repair after global routing legalizes without the switched
# region, so the project's own step repairs and legalizes instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(TBU_HOME)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TBU_HOME)/flow/post_global_route.tcl
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Timing ECO on the routed block
# The routed repair (flow/eco_repair.tcl) acts only on a hold miss or a broken
# slew or capacitance limit at the flow's extraction. Its detailed route
# covers the whole block, which costs about as long as the first routing.
export ECO_HOLD_MARGIN = 12

# Finishing
# The final report's drop analysis covers both supplies.
export PWR_NETS_VOLTAGES = VDD 0.7 VDD_MSAA 0.7
export PRE_FINAL_REPORT_TCL = $(TBU_HOME)/flow/final.tcl
