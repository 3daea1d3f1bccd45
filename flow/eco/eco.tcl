set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/util.tcl
source $eco_dir/checks.tcl

# LIBRARIES AND ROUTED DATABASE
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(ECO_SOURCE)
read_db $base/6_final.odb

# CONSTRAINTS
# The project's SDC is read in the flow mode rather than the base's copy, so
# that a constraint change reaches the ECO without a rebuild.
set ::clock_tree_built 1
set ::iag_extracted 1
source $::env(IAG_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# BRACKETED NAMES
# read_spef does not find an instance whose own name ends in a bare [n]
# (STA-1648), so both of its nets lose their parasitics. Such instances take
# the _n form that the scan stitcher now gives them.
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {^(.*[^\\])\[([0-9]+)\]$} [$inst getName] -> stem index]} {
    $inst rename ${stem}_$index
    incr renamed
  }
}
puts "ECO: $renamed instances renamed"

# PARASITICS
# Extraction runs in a session of its own, because extract_parasitics drops
# the router's patches from the database that it reads.
proc read_parasitics {database spef} {
  set ::env(ECO_DATABASE) $database
  set ::env(ECO_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 \
    $::eco_dir/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# CLOCK LEAVES
# The tree is built and tuned on estimated wires. Routed, a leaf net can give
# its register clock pins more slew than the limit (run R23: one gated leaf of
# 16 flops with 69.6 ps at SS and 65.7 ps at TT, where the limit is 60 ps at
# TT). The leaves whose register clock pins see more than ECO_CLOCK_SLEW ps at
# SS are split: a copy of the leaf buffer on the same input net takes the
# sinks of the half of the leaf's box away from the buffer, cut across the
# box's longer side, and starts at their centre. Both buffers stay at the
# leaf's level of the tree.
proc slow_clock_leaves {} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set slew [expr {[sta::time_ui_sta [get_property $pin slew_max]] * 1e12}]
    if {$slew <= $::env(ECO_CLOCK_SLEW)} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [lsearch -exact $leaves $net] < 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_leaf {net round} {
  set block [ord::get_db_block]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    utl::error FLW 977 "clock leaf [$net getName] has no buffer or fewer than two sinks to split"
  }
  set input ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} { set input [$iterm getNet] }
  }
  if {$input eq "" || $input eq "NULL"} {
    utl::error FLW 978 "the buffer [$driver getName] of clock leaf [$net getName] has no input net"
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [inst_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set origin [lindex [inst_centre $driver] $axis]
  set ranked {}
  foreach iterm $sinks {
    lappend ranked [list [expr {abs([lindex [inst_centre [$iterm getInst]] $axis] - $origin)}] \
      [[$iterm getInst] getName] $iterm]
  }
  set far [lrange [lsort -real -index 0 [lsort -index 1 $ranked]] [expr {[llength $ranked] / 2}] end]
  set name "eco_clock_split_${round}_[llength [$block getInsts]]"
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set branch [odb::dbNet_create $block "${name}_net"]
  $branch setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $input }
    if {[$iterm isOutputSignal]} { $iterm connect $branch }
  }
  set sx 0
  set sy 0
  foreach item $far {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $branch
    lassign [inst_centre [$iterm getInst]] x y
    incr sx $x
    incr sy $y
  }
  $copy setOrient [$driver getOrient]
  $copy setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
  $copy setPlacementStatus PLACED
  puts "ECO: round $round, clock leaf [$net getName] split, [llength $far] of [llength $sinks] sinks to $name"
}

proc report_state {label} {
  puts [format "ECO %s: %d clock leaves over %s ps of slew at SS" $label [llength [slow_clock_leaves]] $::env(ECO_CLOCK_SLEW)]
  set setup_wns [sta::worst_slack -max -corner slow]
  set setup_tns [sta::total_negative_slack -max -corner slow]
  set hold_wns [sta::worst_slack -min -corner fast]
  set hold_tns [sta::total_negative_slack -min -corner fast]
  puts [format "ECO %s: setup SS WNS %.1f ps TNS %.1f ps, hold FF WNS %.1f ps TNS %.1f ps" \
    $label $setup_wns $setup_tns $hold_wns $hold_tns]
  puts [format "ECO %s: %d setup and %d hold endpoints failing, %d slew and %d capacitance violations" \
    $label [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

file mkdir $::env(OBJECTS_DIR)
write_db $::env(OBJECTS_DIR)/6_eco_base.odb
read_parasitics $::env(OBJECTS_DIR)/6_eco_base.odb $::env(OBJECTS_DIR)/6_eco_base.spef
report_state before
report_check_types -max_slew -max_capacitance -violators

# WIRES BEFORE
# Every signal wire as text, to count the nets that the stage routes again.
set wires_before [wire_texts $block]

# SCAN CHAINS BEFORE
set chains [eco::read_chains $base/scan_chains.txt]
lassign [eco::trace_chains $block $chains] faults chain_cells
if {[llength $faults]} {
  utl::error FLW 971 "the base database has broken scan chains: [join $faults {; }]"
}
puts "ECO: [dict size $chains] scan chains traced through [llength $chain_cells] cells"

# ROUNDS
# Each round repairs what the last extraction shows, places only new and
# resized cells, and routes only the nets whose pins changed. The stage stops
# at the first clean extraction or after ECO_ROUNDS rounds.
remove_fillers

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc timing_clean {} {
  return [expr {[sta::worst_slack -max -corner slow] >= 0 && [sta::worst_slack -min -corner fast] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
    && [llength [slow_clock_leaves]] == 0}]
}

# The router can stop with DRT-1231 on a pin of a net that the repair never
# touched. That net's wires are removed as well and routing starts again.
proc route_block {drc_report} {
  set block [ord::get_db_block]
  file delete $drc_report
  set route_args [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(OR_SEED) -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![llength $pins] || $attempt == 3} {
      utl::error FLW 972 "detailed route failed: $message"
    }
    foreach {match pin} $pins {
      set inst [$block findInst [file dirname $pin]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 973 "detailed route failed on $pin, which has no net"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "ECO: wires of [$net getName] removed for $pin, route attempt [expr {$attempt + 1}]"
    }
  }
  return [eco::router_markers $drc_report]
}

set rounds $::env(ECO_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
  if {[timing_clean]} {
    puts "ECO: round $round has nothing to repair"
    break
  }

  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # REPAIR
  global_route -start_incremental
  foreach net [slow_clock_leaves] {
    split_leaf $net $round
  }
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -verbose

  # Nets that the repair touched have lost their extracted parasitics (EST-0027)
  # until the route is extracted again.
  report_state "round $round repaired"

  set untouched [expr {[llength [$block getInsts]] == [dict size $cells_before]}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
      set untouched 0
      break
    }
  }
  if {$untouched} {
    global_route -end_incremental
    puts "ECO: round $round changed no cell, the routed wires stand"
    break
  }

  # PLACEMENT OF NEW AND RESIZED CELLS
  # New and resized cells keep a site clear on each side. Abutting an existing
  # cell, they took the access points of its pins, and the router then removed
  # a scan enable net's wires after DRT-1231 (run R5).
  # A cell swapped to another threshold keeps its footprint, so it stays where
  # it is, like an unchanged one: padded and legalized again, such a cell in
  # run R19 moved 5 um and its calendar path went from +6.4 to -24.4 ps.
  set locked {}
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lrange [dict get $cells_before $name] 1 2] eq [lrange [cell_state $inst] 1 2]
        && [[[ord::get_db] findMaster [lindex [dict get $cells_before $name] 0]] getWidth]
           == [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {![$inst isFixed]} {
      lappend moving [$inst getName]
    }
  }
  set_placement_padding -global -left 0 -right 0
  if {[llength $moving]} {
    set_placement_padding -instances [get_cells $moving] -left $::env(ECO_CELL_PAD) -right $::env(ECO_CELL_PAD)
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr added
      dict set changed $name 1
    } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
      dict set changed $name 1
    }
  }
  set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
  puts "ECO: round $round, $added cells added, [expr {[dict size $changed] - $added}] resized or moved, $removed removed"

  # WIRES OF CHANGED NETS
  set ripped 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set dirty [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set dirty 1
      }
    }
    if {$dirty} {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }
  puts "ECO: round $round, wires of $ripped nets removed"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion_$round.rpt

  # A round that removed no wires and left every net routed, such as one of
  # threshold swaps in place, keeps the routed wires and their extraction.
  # Repair and legalization may already have removed the wires of the nets
  # that they touched, so the test is that every net is routed.
  if {$ripped == 0 && [design_is_routed]} {
    puts "ECO: round $round removed no wires, the routed wires stand"
    report_state "round $round in place"
    continue
  }

  # DETAILED ROUTE
  # With ECO_INCREMENTAL_ROUTE set, every other wire stays and the router
  # routes the nets without wires and those in their way. Should it leave
  # markers, every signal net is routed again from its global route, which has
  # always converged here, and the count of nets routed again shows it.
  set drc_report $::env(REPORTS_DIR)/6_eco_drc_$round.rpt
  set markers -1
  if {$::env(ECO_INCREMENTAL_ROUTE)} {
    set markers [route_block $drc_report]
  }
  if {$markers != 0} {
    puts "ECO: round $round, every signal net is routed again"
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
    }
    set markers [route_block $drc_report]
  }
  if {$markers} {
    utl::error FLW 974 "the router left $markers violations, see $drc_report"
  }
  if {![design_is_routed]} {
    utl::error FLW 975 "the design has unrouted nets"
  }

  # EXTRACTION
  write_db $::env(OBJECTS_DIR)/6_eco_round$round.odb
  read_parasitics $::env(OBJECTS_DIR)/6_eco_round$round.odb $::env(OBJECTS_DIR)/6_eco_round$round.spef
  report_state "round $round routed"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# SCAN CHAINS AFTER
lassign [eco::trace_chains $block $chains] faults chain_cells_after
foreach name $chain_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend faults "$name was removed"
  }
}
if {[llength $faults]} {
  utl::error FLW 976 "the ECO broke the scan chains: [join $faults {; }]"
}
puts "ECO: scan chains intact, [expr {[llength $chain_cells_after] - [llength $chain_cells]}] repeaters added on them"

# NETS ROUTED AGAIN
# A net counts when its wire differs from the routed database's, or is new.
set rerouted 0
set new_nets 0
dict for {name text} [wire_texts $block] {
  if {![dict exists $wires_before $name]} {
    incr new_nets
  } elseif {[dict get $wires_before $name] ne $text} {
    incr rerouted
  }
}
puts "ECO: [expr {$rerouted + $new_nets}] nets routed again ($rerouted with changed wires, $new_nets new) of [dict size $wires_before] routed nets"

# RESULTS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {6_1_fill.sdc 6_final.sdc} {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$name
}
file copy -force $base/scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt

read_parasitics $::env(RESULTS_DIR)/6_1_fill.odb $::env(OBJECTS_DIR)/6_eco_routed.spef
report_state after
report_check_types -max_slew -max_capacitance -violators
