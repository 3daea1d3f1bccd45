namespace eval floorplan {

# OUTLINE
variable utilization 0.46               ;# cells with scan flops, and banks, over the core
variable utilization_window {0.43 0.52} ;# placed design, ports buffered and taps in
variable aspect 1.5                     ;# core height over width
variable margin 2.16                    ;# die edge to core edge
# From release 2.0 on, the core of release 1.1 is kept, so that the outline,
# the pins and their order stay those that the chip was planned with. The
# netlist's utilization is reported against it and must stay in the window.
variable core_size {90.288 135.540}     ;# width and height in um, or {} to size from the netlist

# PINS
variable side_layers {M4 M6}
variable end_layers {M5}
variable pin_spacing_tracks 3           ;# least pitch of two pins on one layer
variable west_ports {seg_* grant_* egr_out*}
variable east_ports {word_* egr_in*}
variable north_ports {ahb_*}
variable south_west_ports {core_clk hclk core_rst_n hresetn scan_en test_mode scan_in*}
variable south_east_ports {scan_out*}
variable slices 64
variable lanes 8
variable pass_bits 9                    ;# pass-through bits in each slice
variable end_pin_span 0.8               ;# share of the gap beside a bank row

# BANKS
variable bank_master fakeregfile_64x64
variable bank_channel 10.8              ;# shared pin channel of a facing pair
variable hold_buffers 5                 ;# for each bank input
variable hold_buffer BUFx2_ASAP7_75t_R
variable channel_density 0.5            ;# hold buffers over channel rows
variable mouth_depth 5.4                ;# soft blockage beyond the channel mouth

# REGISTER COLUMNS
variable column_gap 1.08                ;# core edge to the first flop
variable flop_gap 0.27                  ;# between flops of one row
variable column_reach 10.0              ;# core edge to the far side of a column flop

# SPARE CELLS
# Clusters of spare cells for metal-only changes (plan, section Spare cells).
# A gate cluster stands on every point of a grid at spare_pitch over the core
# between the register columns; a control cluster, with scan flops and a clock
# gate as well, replaces it where at least spare_control_share of the flops
# within spare_control_radius belong to the control units, and stands on the
# points between, half a pitch across and up, where that share holds as well.
# Each list gives master and count, LVT throughout.
variable spare_pitch 15.12              ;# um, 56 rows
variable spare_control_radius 10.0      ;# um
variable spare_control_share 0.5
variable spare_control_units {u_ahb u_bridge u_regs u_calendar u_reset_sync
  u_datapath.u_context u_datapath.u_slot_pipe u_datapath.u_lost}
variable spare_gates {
  INVx1_ASAP7_75t_L 2  BUFx2_ASAP7_75t_L 1
  NAND2xp5_ASAP7_75t_L 2  NOR2xp67_ASAP7_75t_L 1
  AND2x2_ASAP7_75t_L 1  OR2x2_ASAP7_75t_L 1
  AOI21xp5_ASAP7_75t_L 1  OAI21xp5_ASAP7_75t_L 1
  AOI22xp5_ASAP7_75t_L 1  OAI22xp5_ASAP7_75t_L 1
  XOR2xp5_ASAP7_75t_L 1  XNOR2xp5_ASAP7_75t_L 1
}
variable spare_sequential {SDFHx1_ASAP7_75t_L 3  ICGx1_ASAP7_75t_L 1}
variable spare_tie TIELOx1_ASAP7_75t_L
variable spare_tie_loads 16             ;# inputs on one tie cell
variable spare_gap 1                    ;# sites between two spare cells
# The goals that the floorplan and scan check holds the clusters to.
variable spare_reach 15.0               ;# um from any function cell to a cluster
variable spare_channel_reach 22.0       ;# the same in the bank channels, where no spare stands
variable spare_field_reach 25.0         ;# um from a register flop
variable spare_field_gates 40
variable spare_field_flops 8
variable spare_field_units {^u_(regs|bridge)\.}  ;# the register flops, by instance path
variable spare_field_margin 5.0         ;# um the flow keeps inside the field reach
variable spare_clusters {gates 18 control 54}  ;# as the plan counts them

# POWER GRID
# Layer: width, spacing of the pair, pitch, offset from the core or bank edge.
variable rail_pitch 0.54
variable straps {
  M5 {0.12 0.072 2.16 1.08}
  M6 {0.288 0.096 4.32 1.08}
  M7 {0.576 0.192 2.88 2.16}
}
variable mesh {
  M8 {1.6 1.0 5.4 1.08}
  M9 {1.6 1.0 5.4 1.08}
}
# M8 and M9 may be at most 2 um wide.
variable bank_mesh {
  M8 {2.0 1.0 6.0 1.08}
  M9 {2.0 1.0 6.0 1.08}
}
# A fifth value is the number of straps: M5 stays on the banks' M4 supply pins.
variable bank_straps {
  M5 {0.12 0.072 1.08 0.54 7}
  M6 {0.288 0.096 2.16 0.54}
  M7 {0.576 0.192 2.16 0.54}
}
variable bank_halo 1.08
# pdngen packs its via arrays closer than the kit's deck allows from V6 up.
variable cut_pitch {
  {M6 M7} 0.078
  {M7 M8} 0.078
  {M8 M9} 0.114
}
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). These are kohm per um at minimum width, 0.4 ohm a square as
# sign-off counts them.
variable top_resistance {M8 0.01 M9 0.01}

# BUMPS
# Each rail has its own array, the second shifted by half a pitch in x and y.
# The arrays are centred on the block, VDD below and left of the centre.
variable bump_pitch 50.0
variable bump_shift 25.0
variable bump_pad 16.0                  ;# square pad
variable bump_layer M9

# DROP ANALYSIS
variable supply_volts 0.7               ;# typical corner
variable drop_limit_pct 3.0
variable bank_power_mw 2.5
variable input_activity 0.2

# BANK ROW
# The row is centred on the core: a bank, its channel, its facing bank, then
# the same again, the two middle banks back to back. Returns dbu.
proc bank_row_span {block} {
  variable bank_master
  variable bank_channel
  set master [[ord::get_db] findMaster $bank_master]
  set units [$block getDbUnitsPerMicron]
  set width [expr {4 * [$master getWidth] + 2 * round($bank_channel * $units)}]
  set core [$block getCoreArea]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set left [expr {[$core xMin] + ([$core xMax] - [$core xMin] - $width) / 2 / $site * $site}]
  return [list $left [expr {$left + $width}]]
}
}

