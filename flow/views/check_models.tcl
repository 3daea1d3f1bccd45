set views $::env(VIEWS_DIR)
set corners {slow typical fast}
set clock_outputs {core_clk word_valid hclk ahb_hreadyout}

proc fail {message} {
  puts "FAIL views: $message"
  exit 1
}

proc arc_count {cell from role} {
  set count 0
  foreach arc_set [$cell timing_arc_sets] {
    set pin [$arc_set from]
    if {$pin ne "NULL" && [$pin name] eq $from && [$arc_set role] eq $role} {
      incr count
    }
  }
  return $count
}

# MODELS
define_corners {*}$corners
foreach corner $corners {
  set file $views/iag_$corner.lib
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  if {[catch {read_liberty -corner $corner $file} message]} {
    fail "cannot read $file: $message"
  }
  set cell [get_lib_cells -quiet iag_$corner/iag]
  if {$cell eq ""} {
    fail "$file holds no cell iag"
  }

  # Every clock launches outputs and checks inputs
  foreach clock [dict keys $clock_outputs] {
    set launches [arc_count $cell $clock "Reg Clk to Q"]
    set setups [arc_count $cell $clock setup]
    puts "$corner $clock: $launches clock-to-output arcs, $setups setup arcs"
    if {$launches == 0 || $setups == 0} {
      fail "$file has no clock-to-output or no setup arc from $clock"
    }
  }

  # Every output is launched by a clock
  set launched {}
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set role] eq "Reg Clk to Q"} {
      dict set launched [[$arc_set to] name] 1
    }
  }
  set ports [$cell liberty_port_iterator]
  set silent {}
  while {[$ports has_next]} {
    set port [$ports next]
    if {[sta::liberty_port_direction $port] ne "output"} continue
    if {[$port is_bus]} {
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        set bit [$bits next]
        if {![dict exists $launched [$bit name]]} { lappend silent [$bit name] }
      }
      $bits finish
    } elseif {![dict exists $launched [$port name]]} {
      lappend silent [$port name]
    }
  }
  $ports finish
  if {[llength $silent]} {
    fail "$file has outputs without a clock-to-output arc: [lrange $silent 0 9]"
  }
}

# CLOCK TO OUTPUT
# The wrapper times one output of each clock through the models. The fast
# corner must be quicker by more than 10%, or the model was written with the
# slow corner's cells.
read_verilog [file join [file dirname [info script]] wrapper.v]
link_design views_wrapper
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_propagated_clock [all_clocks]
dict for {clock output} $clock_outputs {
  set_output_delay 0 -clock $clock [get_ports $output]
  foreach corner $corners {
    set path [lindex [find_timing_paths -to [get_ports $output] -path_delay max -corner $corner] 0]
    if {$path eq ""} {
      fail "no path from $clock to $output at the $corner corner"
    }
    set delay($corner) [sta::time_sta_ui [$path data_arrival_time]]
    puts [format "%s to %s at %s: %.1f" $clock $output $corner $delay($corner)]
  }
  if {!($delay(fast) < 0.9 * $delay(slow) && $delay(typical) < $delay(slow) && $delay(fast) < $delay(typical))} {
    fail "$clock to $output is [format %.1f $delay(fast)] at fast, [format %.1f $delay(typical)] at typical and [format %.1f $delay(slow)] at slow"
  }
}
puts "PASS views: models of [join $corners {, }] read, with arcs on every clock and output"
