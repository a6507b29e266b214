# Top cfe_top: eight partitions in a row, sixteen trace banks in an east column

export DESIGN_NAME = cfe_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/cfe_pkg.sv $(filter-out %/cfe_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/cfe_top.func.sdc
export CLOCK_PORTS = core_clk hclk scan_clk $(foreach lane,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,lane$(lane)_clk)
export RESET_PORTS = core_rst_n hresetn

# macros: the partition's placed views and the register file
export PARTITION_VIEWS = $(PROJECT_DIR)/build/cfe_part/results
export SYNTH_BLACKBOXES = cfe_part
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/cfe_part.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_SLOW_LIBS = $(PARTITION_VIEWS)/cfe_part_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_FAST_LIBS = $(PARTITION_VIEWS)/cfe_part_fast.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_TYPICAL_LIBS = $(PARTITION_VIEWS)/cfe_part_typical.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# floorplan
# Partitions of 35.532 x 143.1 um with 12 um channels stand on a 12 um strip
# of lane buffers, under an 85.59 um strip of top logic. The bank array
# stands on the drain at the east end, and the strip runs on above it.
export DIE_AREA = 0 0 459.216 241.11
export CORE_AREA = 0 0.54 459.216 240.57
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/cfe_top/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/cfe_top/pins.tcl
export PDN_TCL = $(FLOW_DIR)/cfe_top/pdn.tcl
export MAX_ROUTING_LAYER = M7
export ROW_WEST_MARGIN = 6.0
export SOUTH_STRIP_HEIGHT = 12.0
export PARTITION_CHANNEL = 12.0
export BANK_CHANNEL = 12.0
export BANK_GAP = 2.16
export DRAIN_HEIGHT = 24.0
export LANE_BUFFER_CELL = BUFx2_ASAP7_75t_L
export CORE_CLOCK_BUFFER_CELL = BUFx4_ASAP7_75t_L

# Rows stop 12 um to the sides of every macro, which leaves the channels
# between the partitions and between the bank columns free of cells, and
# 2 um above and below.
export MACRO_ROWS_HALO_X = 12
export MACRO_ROWS_HALO_Y = 2

# The macro placer's soft halo keeps cells off the macros, and at its
# default of 10 um it took the strip's lowest 10 um. At 2 um it only
# repeats the rows' own cut above and below the macros.
export MACRO_PLACE_HALO = 2 2

# scan: the top's own chains, 48 to 62 on the core clock and 63 on hclk
export SCAN_CHAIN_PLAN = core_clk:48-62 hclk:63

# scan ports gated by test_mode after stitching
export SCAN_PORT_GATE_CELL = AND2x2_ASAP7_75t_R

# placement
# The layout tool's own repair settings, kept in the database from placement on
export REPAIR_SETTINGS_TCL = $(TOOLS_DIR)/repair_settings.tcl
export POST_STITCH_TCL = $(FLOW_DIR)/cfe_top/post_stitch.tcl
export PLACE_DENSITY = 0.60
export MAX_FANOUT = 24
export IMAGE_RESOLUTION = 0.25

# clock trees
export POST_CTS_TCL = $(FLOW_DIR)/cfe_top/post_cts.tcl
# The core clock spans the die from the north centre to the drain's far
# corner, about 420 um. RVT buffers put its flops at 600 ps at SS, LVT ones
# at about 440.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# scan shift: the partitions' scan_clk pins tapped from the core tree, and
# a delay line at the hclk root, before the shift hold repair
export SHIFT_CLOCK_TCL = $(FLOW_DIR)/cfe_top/shift_clock.tcl
export SHIFT_CLOCK_TAP_CELL = AND2x2_ASAP7_75t_L
export SHIFT_CLOCK_TAP_OFFSET = 2.5
export SHIFT_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export SHIFT_CLOCK_MAX_DELAY_CELLS = 30

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/cfe_top/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/cfe_top/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/cfe_top/post_detail_route.tcl
export UPPER_LAYER_ADJUSTMENT = 0.15

# final
# The banks' register file has no layout, and the partitions' GDS is merged
# into the top's.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/cfe_top/pre_final_report.tcl
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# ECO after routing: the partitions' lane pins are left to the partitions'
# own shift hold repair
export ECO_SHIFT_KEPT_PINS = u_part*/lane*
