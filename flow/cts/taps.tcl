namespace eval taps {

variable ps 1e12
variable wire_ps_per_um 0.15   ;# fast corner, M5 from the tree to a moved pin
variable tap_delay_ps 12       ;# fast corner, tap buffer into two bank clock pins
variable tolerance_ps 5
variable reach_um 60           ;# farthest tree point a pin may move to
variable moves_per_net 6       ;# pins a tree net may take in one round
variable damping 0.7           ;# share of a gate's error corrected in one round

# ARRIVALS
# Rising clock arrival in ps at the fast corner, midway between early and late
# as the SDC's mean is.
proc arrival {pin_name clock {corner fast}} {
  variable ps
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 953 "no pin $pin_name"
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock $corner]} {
    utl::error FLW 954 "$pin_name has no $clock arrival at $corner"
  }
  return [expr {[dict get $found $clock $corner] * $ps}]
}

# Each register's offset from the mean of its clock, in fast-corner ps. The
# slow offset is scaled to the fast corner and the two are averaged, so that a
# correction holds at both.
proc registers {clock} {
  variable ps
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    utl::error FLW 955 "$clock has no propagated arrival at its registers"
  }
  set means [dict map {corner seconds} $means { expr {$seconds * $ps} }]
  set ratio [expr {[dict get $means fast] / [dict get $means slow]}]
  set offsets {}
  set handles {}
  dict for {pin corners} $pins {
    set fast [expr {[dict get $corners fast] * $ps - [dict get $means fast]}]
    set slow [expr {([dict get $corners slow] * $ps - [dict get $means slow]) * $ratio}]
    dict set offsets [sta::get_full_name $pin] [expr {($fast + $slow) / 2}]
    dict set handles [sta::get_full_name $pin] $pin
  }
  return [list $offsets $means $handles]
}

# Registers with a path from an input port or to an output port, clocks,
# resets and scan controls aside.
proc port_registers {} {
  set found {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in {core_clk hclk core_rst_n hresetn scan_en test_mode}} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $found
}

# The database escapes brackets in names, the timer's full names do not.
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc plain_name {iterm} {
  return [string map {\\ ""} [iterm_name $iterm]]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# TREE
# Output pins of the buffers between a clock port and its registers and clock
# gates, with their fast-corner arrival and place.
proc tree_taps {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  set queue [list $net]
  set taps {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lappend taps [list [$output getNet] [arrival [iterm_name $output] $clock] {*}[iterm_xy $output]]
        lappend queue [$output getNet]
      }
    }
  }
  if {![llength $taps]} {
    utl::error FLW 956 "no tree buffers below $clock"
  }
  return $taps
}

# Registers below a clock gate's output, through buffers only.
proc gated_pins {gate} {
  set pins {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_buffer [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} { lappend queue [$output getNet] }
        }
      } else {
        lappend pins [plain_name $iterm]
      }
    }
  }
  return $pins
}

proc distance_um {tap x y} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $tap net fast tap_x tap_y
  return [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $units}]
}

proc pick {taps target x y delay_ps {taken {}}} {
  variable wire_ps_per_um
  variable reach_um
  variable moves_per_net
  set best {}
  set best_cost inf
  foreach tap $taps {
    set distance [distance_um $tap $x $y]
    if {$distance > $reach_um} continue
    if {[dict exists $taken [lindex $tap 0]] && [dict get $taken [lindex $tap 0]] >= $moves_per_net} continue
    set expected [expr {[lindex $tap 1] + $delay_ps + $wire_ps_per_um * $distance}]
    set cost [expr {abs($expected - $target) + 0.05 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

proc move {iterm tap} {
  $iterm disconnect
  $iterm connect [lindex $tap 0]
}

# CLOCK GATES
# The tree builder balances the gates' clock pins against the free registers,
# not the registers behind the gates, which then come late by the gate and
# its own buffers. Each gate moves up the tree until its registers, or those
# of them on port paths, sit at the mean of all registers of the clock.
proc balance_gates {clock rounds ports} {
  variable tolerance_ps
  variable wire_ps_per_um
  variable damping
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm CLK]
    if {[$input getNet] eq "NULL"} continue
    set pins [gated_pins $inst]
    set on_ports {}
    foreach pin $pins {
      if {[dict exists $ports [file dirname $pin]]} { lappend on_ports $pin }
    }
    dict set gates $inst [expr {[llength $on_ports] ? $on_ports : $pins}]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [registers $clock] offsets means
    set taps [tree_taps $clock]
    set tap_nets {}
    foreach tap $taps { dict set tap_nets [lindex $tap 0] $tap }
    set moved 0
    set worst 0.0
    set taken {}
    dict for {gate pins} $gates {
      set times {}
      foreach pin $pins {
        if {[dict exists $offsets $pin]} { lappend times [dict get $offsets $pin] }
      }
      if {![llength $times]} continue
      set late [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {abs($late) > abs($worst)} { set worst $late }
      if {abs($late) <= $tolerance_ps} continue
      set input [$gate findITerm CLK]
      if {![dict exists $tap_nets [$input getNet]]} continue
      set source [dict get $tap_nets [$input getNet]]
      lassign [iterm_xy $input] x y
      set now [arrival [iterm_name $input] $clock]
      set delay [expr {$now - [lindex $source 1] - $wire_ps_per_um * [distance_um $source $x $y]}]
      set better [pick $taps [expr {$now - $damping * $late}] $x $y $delay $taken]
      if {$better eq {} || [lindex $better 0] eq [$input getNet]} continue
      move $input $better
      dict incr taken [lindex $better 0]
      incr moved
    }
    puts [format "Clock gates %s: round %d, worst group %+.1f ps from the mean, %d gates moved" $clock $round $worst $moved]
    if {!$moved} break
    estimate_parasitics -placement
  }
}

# PORT REGISTERS
# A port register still far from the mean moves to another leaf net of the
# same gate, or of the free tree, with a better arrival nearby.
proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_buffer [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} { lappend queue [$output getNet] }
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf} { lappend leaves $net }
  }
  return $leaves
}

proc driver_tap {net clock} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list $net [arrival [iterm_name $iterm] $clock] {*}[iterm_xy $iterm]]
    }
  }
  return {}
}

proc fix_sinks {clock limit_ps rounds ports} {
  variable reach_um
  set block [ord::get_db_block]
  set domains [list [leaf_nets [[$block findBTerm $clock] getNet]]]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend domains [leaf_nets [[$inst findITerm GCLK] getNet]]
    }
  }
  set domain_of {}
  set index 0
  foreach leaves $domains {
    foreach net $leaves { dict set domain_of $net $index }
    incr index
  }
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [registers $clock] offsets means handles
    set moved 0
    set worst 0.0
    set taken {}
    set taps_of {}
    dict for {pin offset} $offsets {
      if {![dict exists $ports [file dirname $pin]]} continue
      if {abs($offset) > abs($worst)} { set worst $offset }
      if {abs($offset) <= $limit_ps} continue
      set inst [sta::sta_to_db_inst [[dict get $handles $pin] instance]]
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {![dict exists $domain_of $net]} continue
      set domain [dict get $domain_of $net]
      if {![dict exists $taps_of $domain]} {
        set taps {}
        foreach leaf [lindex $domains $domain] {
          set tap [driver_tap $leaf $clock]
          if {[llength $tap]} { lappend taps $tap }
        }
        dict set taps_of $domain $taps
      }
      set taps [dict get $taps_of $domain]
      set source [driver_tap $net $clock]
      lassign [iterm_xy $iterm] x y
      set best {}
      set best_cost [expr {abs($offset)}]
      foreach tap $taps {
        if {[distance_um $tap $x $y] > $reach_um / 2} continue
        if {[dict exists $taken [lindex $tap 0]] && [dict get $taken [lindex $tap 0]] >= 4} continue
        set cost [expr {abs($offset + [lindex $tap 1] - [lindex $source 1])}]
        if {$cost < $best_cost - 2} {
          set best_cost $cost
          set best $tap
        }
      }
      if {$best eq {}} continue
      move $iterm $best
      dict incr taken [lindex $best 0]
      incr moved
    }
    puts [format "Port registers %s: round %d, worst %+.1f ps from the mean, %d moved" $clock $round $worst $moved]
    if {!$moved} break
    estimate_parasitics -placement
  }
}

# LEAF DRIVE
# A leaf that clocks a tight column of port registers has little wire, so
# detailed routing leaves it about 6 ps further ahead of the mean than this
# estimate (run R12, fast-corner ps). Every leaf with port registers more than
# limit_ps ahead of target_ps takes the buffer of the list that brings them
# nearest the target, as long as the clock slew at its sinks stays within
# slew_ps. A second pass corrects for the load that the first one changed on
# the nets above the leaves.
proc group_offset {pins clock means ratio} {
  variable ps
  sta::worst_slack_cmd max
  set sum 0.0
  foreach name $pins {
    set pin [sta::find_pin $name]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set fast [expr {[dict get $found $clock fast] * $ps - [dict get $means fast]}]
    set slow [expr {([dict get $found $clock slow] * $ps - [dict get $means slow]) * $ratio}]
    set sum [expr {$sum + ($fast + $slow) / 2}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc group_slew {pins} {
  variable ps
  set worst 0.0
  foreach name $pins {
    set slew [expr {[sta::time_ui_sta [get_property [sta::find_pin $name] slew_max]] * $ps}]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

proc tune_leaves {clock target_ps limit_ps ports cells slew_ps} {
  set block [ord::get_db_block]
  set nets [leaf_nets [[$block findBTerm $clock] getNet]]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend nets {*}[leaf_nets [[$inst findITerm GCLK] getNet]]
    }
  }
  foreach pass {1 2} {
    lassign [registers $clock] offsets means handles
    set ratio [expr {[dict get $means fast] / [dict get $means slow]}]

    # Early leaves
    set leaves {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
      set sinks {}
      set pins {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [plain_name $iterm]
        lappend sinks $name
        if {[dict exists $offsets $name] && [dict exists $ports [file dirname $name]]} {
          lappend pins $name
        }
      }
      if {![llength $pins]} continue
      set offset [group_offset $pins $clock $means $ratio]
      if {$offset >= $target_ps - $limit_ps} continue
      set inst [$driver getInst]
      set original [[$inst getMaster] getName]
      dict set leaves [$inst getName] [list $pins $sinks $original $offset $original $offset]
    }

    # Every leaf is tried with each buffer at once, because a new master drops
    # the estimate on the nets at its pins and only a full estimate restores it.
    foreach cell $cells {
      dict for {name leaf} $leaves { replace_cell $name $cell }
      estimate_parasitics -placement
      dict for {name leaf} $leaves {
        lassign $leaf pins sinks original offset best best_offset
        set trial [group_offset $pins $clock $means $ratio]
        if {[group_slew $sinks] <= $slew_ps && abs($trial - $target_ps) < abs($best_offset - $target_ps) - 1} {
          dict set leaves $name [list $pins $sinks $original $offset $cell $trial]
        }
      }
    }

    dict for {name leaf} $leaves {
      replace_cell $name [lindex $leaf 4]
    }
    estimate_parasitics -placement
    set tuned 0
    set worst_before 0.0
    set worst_after 0.0
    dict for {name leaf} $leaves {
      lassign $leaf pins sinks original offset best
      set now [group_offset $pins $clock $means $ratio]
      if {$best ne $original} { incr tuned }
      if {$offset < $worst_before} { set worst_before $offset }
      if {$now < $worst_after} { set worst_after $now }
      puts [format "Leaf %s: %d of %d sinks on port paths at %+.1f ps, %s to %s, now %+.1f ps" \
        $name [llength $pins] [llength $sinks] $offset $original $best $now]
    }
    puts [format "Leaf drive %s: pass %d, %d of %d early leaves changed, earliest %+.1f ps before and %+.1f ps after" \
      $clock $pass $tuned [dict size $leaves] $worst_before $worst_after]
  }
}

# BANK TAPS
# One buffer beside each bank drives its rclk and wclk from the tree point
# whose fast-corner arrival puts the pins lead_ps ahead of the registers' mean.
proc hang_banks {pins lead_ps buffer} {
  variable tolerance_ps
  variable tap_delay_ps
  variable wire_ps_per_um
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set units [$block getDbUnitsPerMicron]
  set by_bank {}
  foreach entry $pins {
    lassign $entry iterm net_name
    if {$net_name ne "core_clk"} {
      utl::error FLW 957 "[iterm_name $iterm] was on $net_name, not core_clk"
    }
    dict lappend by_bank [[$iterm getInst] getName] $iterm
  }

  lassign [registers core_clk] offsets means
  set target [expr {[dict get $means fast] - $lead_ps}]
  set taps [tree_taps core_clk]
  set buffers {}
  set index 0
  dict for {bank iterms} $by_bank {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [iterm_xy $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathfunc::min {*}$xs] - round(2.0 * $units)}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set inst [odb::dbInst_create $block $master bank_clock_tap_$index]
    set net [odb::dbNet_create $block bank_clock_$index]
    $net setSigType CLOCK
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }
    set source [pick $taps $target $x $y $tap_delay_ps]
    if {$source eq {}} {
      utl::error FLW 959 "no core_clk tree point within reach of $bank"
    }
    move [$inst findITerm A] $source
    dict set buffers $bank [list $inst $x $y $source]
    incr index
  }

  # A tap whose pins miss the target moves to another tree point, using the
  # buffer delay just measured.
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    lassign [registers core_clk] offsets means
    set target [expr {[dict get $means fast] - $lead_ps}]
    set moved 0
    dict for {bank entry} $buffers {
      lassign $entry inst x y source
      set reached [arrival [iterm_name [lindex [dict get $by_bank $bank] 0]] core_clk]
      if {abs($reached - $target) <= $tolerance_ps} continue
      set delay [expr {$reached - [lindex $source 1] - $wire_ps_per_um * [distance_um $source $x $y]}]
      set better [pick $taps $target $x $y $delay]
      if {$better eq {} || [lindex $better 0] eq [lindex $source 0]} continue
      move [$inst findITerm A] $better
      dict set buffers $bank [list $inst $x $y $better]
      incr moved
    }
    puts "Bank clocks: round $round moved $moved taps"
    if {!$moved} break
  }
}

# BANK PINS
proc banks {} {
  set master [[ord::get_db] findMaster fakeregfile_64x64]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $master} { lappend found $inst }
  }
  if {[llength $found] != 8} {
    utl::error FLW 958 "expected eight fakeregfile_64x64, found [llength $found]"
  }
  return $found
}

proc report_arrivals {lead_ps} {
  lassign [registers core_clk] offsets means
  puts [format "Bank clocks: register mean %.1f ps fast, %.1f ps slow; lead wanted %s ps fast" \
    [dict get $means fast] [dict get $means slow] $lead_ps]
  foreach inst [banks] {
    foreach name {rclk wclk} {
      set pin "[$inst getName]/$name"
      puts [format "bank clock %-60s lead fast %6.1f ps slow %6.1f ps" [string map {\\ ""} $pin] \
        [expr {[dict get $means fast] - [arrival $pin core_clk fast]}] \
        [expr {[dict get $means slow] - [arrival $pin core_clk slow]}]]
    }
  }
}

# Setup at the slow corner and hold at the fast one on every bank input pin.
proc report_pins {path} {
  variable ps
  set pins {}
  foreach inst [banks] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getName] in {rclk wclk}} continue
      lappend pins [sta::find_pin [iterm_name $iterm]]
    }
  }
  set slacks {}
  set worst [dict create setup inf hold inf]
  foreach {check corner side} {setup slow max hold fast min} {
    foreach end [find_timing_paths -path_delay $side -corner $corner -to $pins \
                   -group_path_count [llength $pins] -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set slack [expr {[$end slack] * $ps}]
      dict set slacks [sta::get_full_name [$end pin]] $check $slack
      if {$slack < [dict get $worst $check]} { dict set worst $check $slack }
    }
  }
  set out [open $path w]
  puts $out [format "%-70s %10s %10s" pin "setup SS" "hold FF"]
  set failing [dict create setup 0 hold 0]
  foreach pin $pins {
    set name [sta::get_full_name $pin]
    set row [list $name]
    foreach check {setup hold} {
      if {[dict exists $slacks $name $check]} {
        set slack [dict get $slacks $name $check]
        if {$slack < 0} { dict incr failing $check }
        lappend row [format %.1f $slack]
      } else {
        lappend row unconstrained
      }
    }
    puts $out [format "%-70s %10s %10s" {*}$row]
  }
  close $out
  puts [format "Bank pins: %d inputs, worst setup at SS %.1f ps (%d failing), worst hold at FF %.1f ps (%d failing)" \
    [llength $pins] [dict get $worst setup] [dict get $failing setup] [dict get $worst hold] [dict get $failing hold]]
}
}
