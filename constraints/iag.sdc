# Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# Sign-off names the mode. The flow runs "flow", which is func with the scan
# controls left free, so that repair also sees the shift paths' hold.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(IAG_SDC_MODE)]} {
  set mode $::env(IAG_SDC_MODE)
}

# CLOCKS
if {$mode eq "shift"} {
  set core_period 10000
  set ahb_period 10000
} else {
  set core_period 1000
  set ahb_period 4000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk hclk}]

# TEST CONTROLS
# Scan shift holds every clock gate open and selects the scan inputs.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
# The hand-off views set IAG_SDC_VIEWS to 1 and leave both out, because
# write_timing_model would count the driver's delay into every arc of the
# block's Liberty. Sign-off must always see them.
set views_only [expr {[info exists ::env(IAG_SDC_VIEWS)] && $::env(IAG_SDC_VIEWS) eq "1"}]
if {$views_only && [info exists ::env(SIGNOFF_MODE)]} {
  error "IAG_SDC_VIEWS=1 leaves out the port drivers and loads, which sign-off needs"
}
if {!$views_only} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_outputs]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The banks have a typical view only, so they take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# PORT GROUPS
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival hclk]

# CORE_CLK INTERFACES
if {$mode eq "shift"} {
  set shift_delay [expr {0.4 * $core_period}]
  set core_inputs [get_ports {seg_* egr_in* core_rst_n scan_en test_mode}]
  set core_outputs [get_ports {grant_* egr_out* word_*}]
  set_input_delay {*}$core_outside -max $shift_delay [concat $core_inputs $core_scan_in]
  set_input_delay {*}$core_outside -min 0 [concat $core_inputs $core_scan_in]
  set_output_delay {*}$core_outside -max $shift_delay [concat $core_outputs $core_scan_out]
  set_output_delay {*}$core_outside -min 0 [concat $core_outputs $core_scan_out]
} else {
  # West edge
  set_input_delay {*}$core_outside -max 450 [get_ports seg_*]
  set_input_delay {*}$core_outside -min 0 [get_ports seg_*]
  set_output_delay {*}$core_outside -max 450 [get_ports grant_*]
  set_output_delay {*}$core_outside -min 0 [get_ports grant_*]
  set_output_delay {*}$core_outside -max 400 [get_ports egr_out*]
  set_output_delay {*}$core_outside -min 0 [get_ports egr_out*]

  # East edge
  set_output_delay {*}$core_outside -max 500 [get_ports word_*]
  set_output_delay {*}$core_outside -min 0 [get_ports word_*]
  set_input_delay {*}$core_outside -max 550 [get_ports egr_in*]
  set_input_delay {*}$core_outside -min 0 [get_ports egr_in*]

  # Scan ports take 40% of the clock in every mode
  if {$mode eq "flow"} {
    set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
    # The scan controls are held by case analysis in both sign-off modes, so
    # only the flow times a change of them, at the switch between shift and
    # capture with both clocks at the 10 ns of scan test. Into the core_clk
    # flops and clock gates their setup gets those 10 ns.
    set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}] -to [get_clocks core_clk]
    # Hold stays at the launch edge.
    set_multicycle_path 9 -hold -from [get_ports {scan_en test_mode}] -to [get_clocks core_clk]
  }
  set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_in
  set_input_delay {*}$core_outside -min 0 $core_scan_in
  set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_out
  set_output_delay {*}$core_outside -min 0 $core_scan_out
}

# HCLK INTERFACES
if {$mode eq "shift"} {
  set ahb_delay [expr {0.4 * $ahb_period}]
  set ahb_output_delay $ahb_delay
} else {
  set ahb_delay 1600
  set ahb_output_delay 2000
}
set_input_delay {*}$ahb_outside -max $ahb_delay [concat $ahb_inputs [get_ports hresetn]]
set_input_delay {*}$ahb_outside -min 0 [concat $ahb_inputs [get_ports hresetn]]
set_output_delay {*}$ahb_outside -max $ahb_output_delay $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs
set_input_delay {*}$ahb_outside -max [expr {0.4 * $ahb_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {scan_in[15]}]
if {$mode eq "flow"} {
  # The scan controls into the hclk flops and clock gates, timed as into the
  # core_clk ones: 40% of the clock, and two hclk cycles (8 ns) of the 10 ns
  # of scan test for setup.
  set_input_delay {*}$ahb_outside -max [expr {0.4 * $ahb_period}] -add_delay [get_ports {scan_en test_mode}]
  set_input_delay {*}$ahb_outside -min 0 -add_delay [get_ports {scan_en test_mode}]
  set_multicycle_path 2 -setup -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]
  # Hold stays at the launch edge.
  set_multicycle_path 1 -hold -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]
}
set_output_delay {*}$ahb_outside -max [expr {0.4 * $ahb_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[15]}]

# CROSSINGS
# The register bridge is the only crossing: toggles through synchronizers, held
# data qualified by them, and each side's reset status. The bound keeps the skew
# between a toggle and its data, and between a toggle and a reset status, inside
# the two extra flops that follow each synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Hold is meaningless between asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Acknowledge toggle, read data, error flag and core reset status into hclk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Hold is meaningless between asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

if {$mode eq "flow"} {
  # Each scan control is one input timed against each clock by its own input
  # delay above. The pairing of the core_clk delay with an hclk flop, or of the
  # hclk delay with a core_clk flop, is no path: they would otherwise fall
  # under the crossing bounds.
  set_false_path -from [get_clocks core_clk] -through [get_ports {scan_en test_mode}] -to [get_clocks hclk]
  set_false_path -from [get_clocks hclk] -through [get_ports {scan_en test_mode}] -to [get_clocks core_clk]
}

# ASYNCHRONOUS RESET INPUT
if {$mode ne "shift"} {
  # core_rst_n is asynchronous to core_clk and enters through its own synchronizer.
  set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
}
if {$mode eq "func"} {
  # A synchronizer's first stage has no hold relation to an asynchronous pin.
  set_false_path -hold -from [get_ports core_rst_n]
} elseif {$mode eq "flow"} {
  # Shift times core_rst_n as a core input, so the flow repairs its hold as
  # shift sees it.
  set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
}

# FANOUT
# Until the wires are extracted, repair keeps every net to at most 24 loads.
# The calendar's column selects carried up to 52 loads across 22 x 37 um of the
# entry array: routed, the wire took their slew from 97 ps at the driver to
# 371 ps at the far load, where the global route's estimate gave 128 ps (run
# R7). Smaller groups keep each select net short enough that the estimate's
# error stays inside the slew margin.
if {$mode eq "flow" && ![info exists ::iag_extracted]} {
  set_max_fanout 24 [current_design]
}

# ROUTING ALLOWANCE
# Until the wires are extracted, the calendar's read registers take 100 ps of
# setup uncertainty on top of the clock's. Detailed routing through the entry
# array cost these paths up to 138 ps against the global route's estimate,
# where other endpoints lost at most 40 ps. The ECO times extracted wires and
# sets ::iag_extracted to leave this out.
if {$mode eq "flow" && ![info exists ::iag_extracted]} {
  set_clock_uncertainty -setup 130 [get_pins {u_calendar.entry_read_q*/CLK u_calendar.fetched_q*/CLK}]
}
