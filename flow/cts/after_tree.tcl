# The SDC helpers measure the registers' mean clock arrival.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] taps.tcl]

# TREE TIMING
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GATED BRANCHES AND PORT REGISTERS
set port_registers [taps::port_registers]
taps::balance_gates core_clk 4 $port_registers
taps::fix_sinks core_clk 12 3 $port_registers
taps::tune_leaves core_clk $::env(LEAF_TARGET) 3 $port_registers $::env(LEAF_BUFFERS) $::env(LEAF_SLEW_LIMIT)
taps::balance_gates hclk 3 $port_registers

# BANK CLOCK TAPS
taps::hang_banks $::bank_clock_pins $::env(BANK_CLOCK_LEAD) $::env(BANK_TAP_BUFFER)
global_connect

# CONSTRAINTS AGAIN
# The port delays now take a register at the mean arrival as reference.
set ::clock_tree_built 1
source $::env(IAG_SDC)
estimate_parasitics -placement
taps::report_arrivals $::env(BANK_CLOCK_LEAD)
report_clock_skew -hold

# REPAIR
# Every scan hop and port input needs hold room at the fast corner, more
# buffers than the default share of the instance count.
repair_timing_helper -max_buffer_percent 40
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
taps::report_arrivals $::env(BANK_CLOCK_LEAD)
taps::report_pins $::env(REPORTS_DIR)/4_bank_pins.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -format end
report_checks -path_delay min -corner fast -format end
