# Partition cfe_part: hardened once, placed eight times in R0

export DESIGN_NAME = cfe_part
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/cfe_pkg.sv $(filter-out %/cfe_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/cfe_part.func.sdc
export CLOCK_PORTS = core_clk lane0_clk lane1_clk scan_clk
export RESET_PORTS = core_rst_n lane0_rst_n lane1_rst_n

# floorplan
# The first synthesis, 2,929 um2 of cells with scan flops, at 58%, gave a core
# of 5,050 um2: 658 sites by 526 rows (35.532 x 142.02 um, 1:4). Two rows at
# the north and south edges are kept free for the pins. The outline is frozen,
# and at EB_DEPTH = 16 the cells take 2,916 um2 of it.
export DIE_AREA = 0 0 35.532 143.1
export CORE_AREA = 0 0.54 35.532 142.56
export TARGET_UTILIZATION = 58
export FOOTPRINT_TCL = $(FLOW_DIR)/cfe_part/pins.tcl
export PDN_TCL = $(FLOW_DIR)/cfe_part/pdn.tcl
export MAX_ROUTING_LAYER = M6
export CAPTURE_STRIP_HEIGHT = 3.24
# The lane region (south 40% at first) overflowed global routing by 148,000
# tracks on M3 and M5, because it kept the lane logic out (see
# post_floorplan.tcl), so the lanes are left to the placer.
export LANE_REGION_SHARE = 0
export LANE_BUFFER_CELL = BUFx4_ASAP7_75t_R

# scan: chains 0 and 1 on lane 0, 2 and 3 on lane 1, 4 and 5 on the core clock
export SCAN_CHAIN_PLAN = lane0_clk:0,1 lane1_clk:2,3 core_clk:4,5

# placement
export PLACE_DENSITY = 0.66
export PRE_STITCH_TCL = $(FLOW_DIR)/cfe_part/output_flops.tcl
export IMAGE_RESOLUTION = 0.1

# clock trees
export PRE_CTS_TCL = $(FLOW_DIR)/cfe_part/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cfe_part/post_cts.tcl
export CAPTURE_BUFFER_CELL = BUFx16f_ASAP7_75t_L
export KEEP_SHIFT_HOLD_BUFFERS = 1
# At the top the scan_clk pin is driven from the core tree beside the
# core_clk pin through an AND gate, 28 ps later at SS in run 012; the shift
# hold repair takes it as 12 to 30 ps of source latency.
export SHIFT_SCAN_PORT_LATENCY = 12 30
export CORE_ROOT_DELAY_CELL = BUFx4_ASAP7_75t_L
# The cells hold the core registers that drive rx_* to the shift output hold
# budget, which counts from the mean scan_clk arrival. Three, since the core
# tree over the larger deskew FIFOs is about 11 ps deeper: four put the
# insertion at 284.5 ps at SS against the 280 ps target, and three leave
# +16.7 ps of that hold at FF.
export CORE_ROOT_DELAY_CELLS = 3
export SCAN_CLOCK_LINE_CELL = BUFx6f_ASAP7_75t_L
export SCAN_CLOCK_LINE_PITCH = 40

# The lane trees stand behind the port buffer and the root mux, about 100 ps
# at SS before the first tree buffer, so they are built of LVT buffers to
# stay within the 320 ps lane insertion.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# views for the top, from the routed partition, in both modes at once
export ABSTRACT_SOURCE = 6_final
export VIEWS_TCL ?= $(FLOW_DIR)/cfe_part/views_modes.tcl
