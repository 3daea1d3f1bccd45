BACKEND_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# CLOCK TREE
# Repair waits for the SDC to be read again with the tree in place, because the
# port delays count from the registers' mean clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BACKEND_DIR)/cts/before_tree.tcl
export POST_CTS_TCL = $(BACKEND_DIR)/cts/after_tree.tcl
export IAG_SDC = $(PROJECT_ROOT)/constraints/iag.sdc
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
	-root_buf BUFx12_ASAP7_75t_L -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" \
	-balance_levels -repair_clock_nets -apply_ndr none

# Leaves with port registers aim 3 ps after the mean at the fast corner,
# because routing leaves tight register columns about 6 ps earlier than the
# estimate. Into 16 flops the smaller LVT buffers add at most 3 ps, and the
# RVT ones 5 to 8 ps. The slew limit is at SS, at the registers.
export LEAF_TARGET = 3
export LEAF_BUFFERS = BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R
export LEAF_SLEW_LIMIT = 50

# Bank clock taps, in ps at the fast corner ahead of the registers' mean
export BANK_CLOCK_LEAD = 50
export BANK_TAP_BUFFER = BUFx12_ASAP7_75t_L

# REPAIR
# Detailed routing cost endpoints outside the calendar up to 40 ps against the
# global route's estimate, 22 ps at the fifth percentile (run R5). The calendar's
# read registers take their own allowance in the SDC's flow mode.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 8
export TNS_END_PERCENT = 100
# Repair at placement and global route aims 30% under the slew limit. At 20%,
# detailed routing took 50 pins up to 10% past it (run R5).
export SLEW_MARGIN = 30
# The ECO repairs only real hold misses. With the placement margin of 8 ps it
# put 64 buffers on met endpoints, most of them among the west edge's pins,
# and the router could not clear them (1,750 markers, run R5).
export ECO_HOLD_MARGIN = 0
# Routing every net again moves setup by several picoseconds either way. An
# aim of 15 ps over (run R6) routed to -5.6 ps, worse than the aim of 0 ps
# (run R5, -3.9 ps), so the ECO aims at 0.
export ECO_SETUP_MARGIN = 0
# Each round routes only the nets that it touched and is extracted again.
export ECO_ROUNDS = 3
export ECO_CELL_PAD = 1
# The router closes at 0 on a reloaded routed database; the markers that it
# was once read to leave there come from drt::check_drc alone (run R15). So
# each round routes only the nets that it changed and their neighbours in the
# way, and the stage counts the nets routed again.
export ECO_INCREMENTAL_ROUTE = 1
# Extracted wires need less room than the estimate before routing.
export ECO_SLEW_MARGIN = 10
# Clock leaves are split above this slew at SS (ps), which lies about 6% above
# the slew at TT, where the limit of 60 ps applies.
export ECO_CLOCK_SLEW = 60

# ROUTING
# M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(BACKEND_DIR)/route/after_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINAL
export PRE_FINAL_REPORT_TCL = $(BACKEND_DIR)/final/before_report.tcl
export POST_FINAL_REPORT_TCL = $(BACKEND_DIR)/final/after_report.tcl
