set platform [file join $::env(FLOW_HOME) platforms asap7]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "typical"}]
set skew_limit_ps [expr {[info exists ::env(PORT_SKEW_LIMIT)] ? $::env(PORT_SKEW_LIMIT) : 30}]
set slew_limit_ps [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 60}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/iag.sdc"}]
set bank_master fakeregfile_64x64
set bank_count [expr {[info exists ::env(BANKS)] ? $::env(BANKS) : 8}]

proc fail {message} {
  puts "FAIL clock report: $message"
  exit 1
}

# DESIGN
set corner_libs {slow SS typical TT fast FF}
if {![dict exists $corner_libs $corner]} {
  fail "unknown corner $corner"
}
set tag [dict get $corner_libs $corner]
if {![info exists ::env(DESIGN_FILE)] || ![file readable $::env(DESIGN_FILE)]} {
  fail "cannot read the database [expr {[info exists ::env(DESIGN_FILE)] ? $::env(DESIGN_FILE) : {(DESIGN_FILE unset)}}]"
}
if {[catch {
  if {[file extension $::env(DESIGN_FILE)] eq ".def"} {
    set lef_dir [file join $platform lef]
    read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
    foreach lef [glob [file join $lef_dir asap7sc7p5t_*.lef] [file join $lef_dir fake*.lef]] {
      read_lef $lef
    }
    read_def $::env(DESIGN_FILE)
  } else {
    read_db $::env(DESIGN_FILE)
  }
} message]} {
  fail "cannot read $::env(DESIGN_FILE): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $::env(DESIGN_FILE)"
}
foreach lib [lsort [glob -nocomplain [file join $platform lib NLDM asap7sc7p5t_*VT_${tag}_nldm_2*.lib*]]] {
  read_liberty $lib
}
read_liberty [file join $platform lib NLDM $bank_master.lib]

# CONSTRAINTS AND PARASITICS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source [file join $platform setRC.tcl]
set_wire_rc -clock -layer M5
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]

  # The extraction reaches the timer only through a SPEF.
  set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_report_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}
if {[catch {source $sdc} message]} {
  fail "cannot read $sdc: $message"
}
set ps [expr {1e12}]

# CLOCK TREE
lassign [::clock_arrival::measure core_clk] name pins means
if {![dict size $means]} {
  fail "core_clk has no propagated arrival at its registers (no tree)"
}
set mean [expr {[lindex [dict values $means] 0] * $ps}]
set buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { incr buffers }
}
if {$buffers == 0} {
  fail "no clock tree buffers in $::env(DESIGN_FILE)"
}
puts [format "core_clk at %s: %d registers, mean arrival %.1f ps, %d tree cells" $corner [dict size $pins] $mean $buffers]

# The AHB clock's insertion delay is reported for the integration notes.
if {[llength [get_clocks -quiet hclk]]} {
  lassign [::clock_arrival::measure hclk] - hclk_pins hclk_means
  if {![dict size $hclk_means]} {
    fail "hclk has no propagated arrival at its registers (no tree)"
  }
  puts [format "hclk at %s: %d registers, mean arrival %.1f ps" $corner [dict size $hclk_pins] \
    [expr {[lindex [dict values $hclk_means] 0] * $ps}]]
}

# PORT REGISTERS
# Registers on a path from an input port or to an output port, clocks and scan
# controls aside, against the mean of every core_clk register.
set port_registers {}
set skip {core_clk hclk core_rst_n hresetn scan_en test_mode}
foreach port [all_inputs] {
  if {[get_full_name $port] in $skip} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] [get_full_name $port]
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] [get_full_name $port]
  }
}
set worst 0.0
set worst_name ""
set counted 0
dict for {pin corners} $pins {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $port_registers $cell]} continue
  set arrival [expr {[lindex [dict values $corners] 0] * $ps}]
  incr counted
  if {abs($arrival - $mean) > abs($worst)} {
    set worst [expr {$arrival - $mean}]
    set worst_name "$cell ([dict get $port_registers $cell])"
  }
}
if {$counted == 0} {
  fail "no core_clk register on a port path"
}
puts [format "port registers at %s: %d, worst %+.1f ps from the mean at %s" $corner $counted $worst $worst_name]
set status 0
if {abs($worst) > $skew_limit_ps} {
  puts [format "port register skew %.1f ps over the limit of %s ps" [expr {abs($worst)}] $skew_limit_ps]
  set status 1
}

# BANK CLOCK PINS
set master [[ord::get_db] findMaster $bank_master]
set banks 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} continue
  incr banks
  foreach term {rclk wclk} {
    set pin [sta::find_pin "[$inst getName]/$term"]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found core_clk]} {
      puts "bank clock [get_full_name $pin] has no core_clk arrival"
      set status 1
      continue
    }
    set arrival [expr {[lindex [dict values [dict get $found core_clk]] 0] * $ps}]
    puts [format "bank clock %-60s %7.1f ps, %5.1f ps ahead of the mean" [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
  }
}
if {$banks != $bank_count} {
  fail "expected $bank_count $bank_master, found $banks"
}

# CLOCK SLEW
# Judged at the typical corner only.
set slowest 0.0
set slowest_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [expr {[sta::time_ui_sta [get_property $pin slew_max]] * $ps}]
  if {$slew > $slowest} {
    set slowest $slew
    set slowest_pin [get_full_name $pin]
  }
}
puts [format "clock slew at %s: worst %.1f ps at %s" $corner $slowest $slowest_pin]
if {$corner eq "typical" && $slowest > $slew_limit_ps} {
  puts [format "clock slew %.1f ps over the limit of %s ps" $slowest $slew_limit_ps]
  set status 1
}

if {$status} {
  fail "limits missed at $corner"
}
puts "PASS clock report at $corner"
