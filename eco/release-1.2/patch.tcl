source [file dirname [file normalize [info script]]]/common.tcl

# START DATABASE
set start $::env(COUNTERS_START)
set block [load_block $start/6_final.odb]
set db [ord::get_db]
read_parasitics $start/6_final.odb $::env(OBJECTS_DIR)/6_counters_start.spef
report_state start

set chains [eco::read_chains $start/scan_chains.txt]
lassign [eco::trace_chains $block $chains] faults chain_cells
if {[llength $faults]} {
  utl::error FLW 981 "the start database has broken scan chains: [join $faults {; }]"
}

# START STATE
# The cells without fill, as the later stages compare them
remove_fillers
lassign [snapshot] start_cells start_pins
set stream [open $::env(OBJECTS_DIR)/counters_start_cells.txt w]
dict for {name state} $start_cells {
  puts $stream [list $name {*}$state]
}
close $stream
global_route -start_incremental

# NETLIST EDITS
# Names follow the database, which escapes the brackets of flattened names.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc cell {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 982 "no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 983 "[$inst getName]/$pin has no net"
  }
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 984 "net $name exists already"
  }
  $net setSigType SIGNAL
  return $net
}

proc new_cell {master name} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    utl::error FLW 985 "no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 986 "instance $name exists already"
  }
  lappend ::added $inst
  return $inst
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 987 "[[$inst getMaster] getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# One gate: a new instance whose inputs are {pin net ...} and whose output
# drives a new net named after it. Netlist readers refuse a net and a cell of
# the same name.
proc gate {master name inputs {output Y}} {
  set inst [new_cell $master $name]
  foreach {pin net} $inputs {
    hook $inst $pin $net
  }
  set net [new_net ${name}_y]
  hook $inst $output $net
  return $net
}

set added {}
set data_cell {u_bridge.access_write_data[%d]$_DFF_P_}
set held_cell {u_ahb.held_write_data[%d]$_DFF_P_}
set new_bits {6 7 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31}

# WRITE DATA FLOPS
# The held and captured write data grow from ten bits to 32. Each new flop
# takes the clock leaf of a flop of its own register, and its scan enable and
# a place in a scan chain once it is placed.
proc sibling {format bit} {
  foreach candidate {0 1 2 3 4 5 8 9} {
    lappend siblings [cell [format $format $candidate]]
  }
  return [lindex $siblings [expr {$bit % [llength $siblings]}]]
}

set new_flops {}
foreach bit $new_bits {
  set held [new_cell SDFHx1_ASAP7_75t_L [escaped [format $held_cell $bit]]]
  set buddy [sibling $held_cell $bit]
  hook $held CLK [pin_net $buddy CLK]
  set port [$block findBTerm "ahb_hwdata\[$bit\]"]
  set input [gate BUFx2_ASAP7_75t_L counters_input_$bit [list A [$port getNet]]]
  hook $held D $input
  hook $held QN [new_net counters_held_n_$bit]
  set held_data [gate INVx1_ASAP7_75t_R counters_held_$bit [list A [pin_net $held QN]]]

  set captured [new_cell SDFHx1_ASAP7_75t_L [escaped [format $data_cell $bit]]]
  set buddy [sibling $data_cell $bit]
  hook $captured CLK [pin_net $buddy CLK]
  hook $captured D $held_data
  hook $captured QN [new_net counters_data_n_$bit]
  lappend new_flops $held $captured
}

# Write data of the true polarity, one inverter a bit for the five counters
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [cell [format $data_cell $bit]]
  set write_data($bit) [gate INVx2_ASAP7_75t_R counters_data_$bit [list A [pin_net $flop QN]]]
}

# RESET
# The reset reaches the counters' own logic through five buffers, about 500 ps
# at SS. The patch takes it from the synchronizer's net or its first buffer,
# whichever is nearer to the counters, and lets it enter one gate ahead of the
# next-state gates.
proc center_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set counter_flops {}
for {set counter 0} {$counter < 5} {incr counter} {
  for {set bit 0} {$bit < 32} {incr bit} {
    set name "u_regs.g_counter\[$counter\].count_q\[$bit\]\$_SDFF_PN0_"
    lappend counter_flops [cell $name]
  }
}
lassign [center_of $counter_flops] counters_x counters_y

set root [$block findNet core_reset]
set best_net $root
set best_distance -1
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [center_of [list [$iterm getInst]]] x y
    set best_distance [expr {abs($x - $counters_x) + abs($y - $counters_y)}]
  }
}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
  lassign [center_of [list $inst]] x y
  set distance [expr {abs($x - $counters_x) + abs($y - $counters_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set best_net [eco::output_net $inst]
  }
}
puts "ECO: counters take the reset from [$best_net getName], [expr {$best_distance / 1000.0}] um from their centre"
set reset [gate BUFx4_ASAP7_75t_R counters_reset [list A $best_net]]

# ADDRESS DECODE
set valid_n [pin_net [cell {u_bridge.access_valid$_SDFF_PP0_}] QN]
set access_write_n [pin_net [cell {u_bridge.access_write$_DFF_P_}] QN]
for {set bit 0} {$bit < 10} {incr bit} {
  set address_n($bit) [pin_net [cell "u_bridge.access_addr\[$bit\]\$_DFF_P_"] QN]
}
for {set bit 0} {$bit < 4} {incr bit} {
  set address($bit) [gate INVx2_ASAP7_75t_R counters_address_$bit [list A $address_n($bit)]]
}
set upper_a [gate AND3x2_ASAP7_75t_R counters_upper_a [list A $address_n(9) B $address_n(8) C $address_n(7)]]
set upper_b [gate AND3x2_ASAP7_75t_R counters_upper_b [list A $address_n(6) B $address_n(5) C $address_n(4)]]
set valid_write [gate NOR2x1_ASAP7_75t_R counters_valid_write [list A $valid_n B $access_write_n]]

# Word addresses 4 to 8, low nibble from bit 3 down
set nibbles {{0 1 0 0} {0 1 0 1} {0 1 1 0} {0 1 1 1} {1 0 0 0}}

# COUNTERS
# A written counter loads the write data, and one that holds all ones keeps
# it (counters 2 to 4). The start netlist's next state, reset included, stays
# in place as the other choice. The reset gates only the write and keep
# terms, so it passes one gate ahead of the next-state gates. The selects are
# built once for each quarter of a counter to keep their loads at 16 pins.
for {set counter 0} {$counter < 5} {incr counter} {
  set prefix counters_${counter}
  set inputs {}
  foreach level [lindex $nibbles $counter] pin {A B C D} bit {3 2 1 0} {
    lappend inputs $pin [expr {$level ? $address($bit) : $address_n($bit)}]
  }
  set nibble [gate AND4x1_ASAP7_75t_R ${prefix}_nibble $inputs]
  set hit [gate AND4x2_ASAP7_75t_R ${prefix}_hit [list A $valid_write B $upper_a C $upper_b D $nibble]]
  set reset_n [gate INVx2_ASAP7_75t_R ${prefix}_reset_n [list A $reset]]

  if {$counter >= 2} {
    set nibble_zero {}
    for {set group 0} {$group < 8} {incr group} {
      set inputs {}
      foreach pin {A B C D} offset {0 1 2 3} {
        set flop [cell "u_regs.g_counter\[$counter\].count_q\[[expr {4 * $group + $offset}]\]\$_SDFF_PN0_"]
        lappend inputs $pin [pin_net $flop QN]
      }
      lappend nibble_zero [gate NOR4xp25_ASAP7_75t_R ${prefix}_ones_$group $inputs]
    }
    set ones_a [gate AND4x1_ASAP7_75t_R ${prefix}_ones_a [list A [lindex $nibble_zero 0] \
      B [lindex $nibble_zero 1] C [lindex $nibble_zero 2] D [lindex $nibble_zero 3]]]
    set ones_b [gate AND4x1_ASAP7_75t_R ${prefix}_ones_b [list A [lindex $nibble_zero 4] \
      B [lindex $nibble_zero 5] C [lindex $nibble_zero 6] D [lindex $nibble_zero 7]]]
  }

  for {set quarter 0} {$quarter < 4} {incr quarter} {
    set write [gate AND2x4_ASAP7_75t_R ${prefix}_write_$quarter [list A $hit B $reset_n]]
    set write_n [gate INVx3_ASAP7_75t_R ${prefix}_write_n_$quarter [list A $hit]]
    if {$counter >= 2} {
      set keep [gate AND3x2_ASAP7_75t_R ${prefix}_keep_$quarter [list A $ones_a B $ones_b C $reset_n]]
    }
    for {set bit [expr {8 * $quarter}]} {$bit < 8 * $quarter + 8} {incr bit} {
      set flop [cell "u_regs.g_counter\[$counter\].count_q\[$bit\]\$_SDFF_PN0_"]
      set inputs [list A1 $write A2 $write_data($bit) B1 $write_n B2 [pin_net $flop D]]
      if {$counter >= 2} {
        lappend inputs C1 $write_n C2 $keep
        set next [gate AO222x2_ASAP7_75t_R ${prefix}_next_$bit $inputs]
      } else {
        set next [gate AO22x1_ASAP7_75t_R ${prefix}_next_$bit $inputs]
      }
      hook $flop D $next
    }
  }

  set clock_gate [cell "u_regs.g_counter\[$counter\].u_gate.u_icg"]
  set enable [gate OR2x2_ASAP7_75t_R ${prefix}_enable [list A [pin_net $clock_gate ENA] B $hit]]
  hook $clock_gate ENA $enable
}

# ERROR ANSWER
# Writes to the counters no longer end with ERROR.
set counter_low_a [gate AND2x2_ASAP7_75t_R counters_hit_a [list A $address_n(3) B $address(2)]]
set counter_low_b [gate AND4x1_ASAP7_75t_R counters_hit_b \
  [list A $address(3) B $address_n(2) C $address_n(1) D $address_n(0)]]
set counter_low [gate OR2x2_ASAP7_75t_R counters_hit_low [list A $counter_low_a B $counter_low_b]]
set write [gate INVx1_ASAP7_75t_R counters_write [list A $access_write_n]]
set counter_write_n [gate NAND3x1_ASAP7_75t_R counters_hit_write_n \
  [list A $write B $counter_low C [gate AND2x2_ASAP7_75t_R counters_upper [list A $upper_a B $upper_b]]]]
set error_flop [cell {u_bridge.answer_error$_DFF_P_}]
set error [gate AND2x2_ASAP7_75t_R counters_error [list A [pin_net $error_flop D] B $counter_write_n]]
hook $error_flop D $error

puts "ECO: [llength $added] cells added by the patch, [llength $new_flops] of them flops"

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the centre of the cells and pins that it connects,
# those of other new cells once they have a place, and is then legalized
# with every start cell locked.
proc neighbour_points {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![dict exists $placed $peer]} continue
      lappend points [dict get $placed $peer]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

set placed {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    dict set placed $inst [center_of [list $inst]]
  }
}
set waiting $added
while {[llength $waiting]} {
  set next_waiting {}
  set progress 0
  foreach inst $waiting {
    set points [neighbour_points $inst $placed]
    if {![llength $points]} {
      lappend next_waiting $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set placed $inst [list $x $y]
    set progress 1
  }
  if {!$progress} {
    utl::error FLW 989 "[llength $next_waiting] new cells connect to nothing placed"
  }
  set waiting $next_waiting
}

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
set_placement_padding -instances [lmap inst $added {sta::find_instance [$inst getName]}] \
  -left $::env(ECO_CELL_PAD) -right $::env(ECO_CELL_PAD)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# SCAN CHAINS
# The new hclk flops extend the hclk chain. The new core_clk flops are shared
# out so that the core chains stay within one flop of each other, each going
# in after the member of its chain nearest to it.
proc distance {a b} {
  lassign [center_of [list $a]] ax ay
  lassign [center_of [list $b]] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# SCAN ENABLE
# Each new flop takes the scan enable net of the nearest start flop, at most
# three new flops to a net, because the enable tree's leaves are loaded to
# their slew limit already.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
    lappend scan_flops [list $inst {*}[center_of [list $inst]]]
  }
}
set enable_loads {}
foreach flop $new_flops {
  lassign [center_of [list $flop]] x y
  set ranked {}
  foreach entry $scan_flops {
    lassign $entry inst fx fy
    lappend ranked [list [expr {abs($fx - $x) + abs($fy - $y)}] $inst]
  }
  foreach pair [lsort -integer -index 0 $ranked] {
    set net [pin_net [lindex $pair 1] SE]
    if {![dict exists $enable_loads $net] || [dict get $enable_loads $net] < 3} {
      dict incr enable_loads $net
      hook $flop SE $net
      break
    }
  }
}
puts "ECO: new flops on [dict size $enable_loads] scan enable nets"

proc chain_inst {chains chain position} {
  return [eco::find_inst [ord::get_db_block] [dict get $chains $chain $position]]
}

# Puts flops in order after the given position: the SI net of the next
# member moves to the first new flop, and the next member takes the QN of
# the last one.
proc insert_after {chain position flops} {
  global chains
  set after [chain_inst $chains $chain [expr {$position + 1}]]
  set hop_net [pin_net $after SI]
  foreach flop $flops {
    hook $flop SI $hop_net
    set hop_net [pin_net $flop QN]
  }
  hook $after SI $hop_net

  set members {}
  dict for {index name} [dict get $chains $chain] {
    lappend members $name
    if {$index == $position} {
      foreach flop $flops {
        lappend members [string map {\\ {}} [$flop getName]]
      }
    }
  }
  set positions {}
  set index 0
  foreach name $members {
    dict set positions $index $name
    incr index
  }
  dict set chains $chain $positions
}

# Nearest-neighbour order from a start cell
proc walk {from flops} {
  set order {}
  set here $from
  while {[llength $flops]} {
    set best [lindex $flops 0]
    foreach flop $flops {
      if {[distance $here $flop] < [distance $here $best]} {
        set best $flop
      }
    }
    lappend order $best
    set flops [lsearch -all -inline -not -exact $flops $best]
    set here $best
  }
  return $order
}

proc nearest_position {chain flop} {
  global chains
  set last [expr {[dict size [dict get $chains $chain]] - 2}]
  set best 0
  set best_distance -1
  for {set position 0} {$position <= $last} {incr position} {
    set member [chain_inst $chains $chain $position]
    set span [distance $member $flop]
    if {$best_distance < 0 || $span < $best_distance} {
      set best $position
      set best_distance $span
    }
  }
  return $best
}

set hclk_flops {}
set core_flops {}
foreach flop $new_flops {
  if {[string match u_ahb.* [$flop getName]]} {
    lappend hclk_flops $flop
  } else {
    lappend core_flops $flop
  }
}

set core_chains {}
set hclk_chain {}
set stream [open $start/scan_chains.txt r]
set lines [split [read $stream] "\n"]
close $stream
foreach line $lines {
  if {[string match "#*" $line] || [llength $line] != 4} continue
  lassign $line chain position clock
  if {$clock eq "hclk"} {
    set hclk_chain $chain
  } elseif {[lsearch -exact $core_chains $chain] < 0} {
    lappend core_chains $chain
  }
}

set position [nearest_position $hclk_chain [lindex $hclk_flops 0]]
insert_after $hclk_chain $position [walk [chain_inst $chains $hclk_chain $position] $hclk_flops]

# Shares: the shortest chains first, one flop a round
set share {}
foreach chain $core_chains {
  dict set share $chain 0
}
for {set count 0} {$count < [llength $core_flops]} {incr count} {
  set shortest [lindex $core_chains 0]
  foreach chain $core_chains {
    set length [expr {[dict size [dict get $chains $chain]] + [dict get $share $chain]}]
    set best [expr {[dict size [dict get $chains $shortest]] + [dict get $share $shortest]}]
    if {$length < $best} {
      set shortest $chain
    }
  }
  dict incr share $shortest
}

# Each chain in turn takes the nearest of the flops left
set left $core_flops
foreach chain $core_chains {
  set count [dict get $share $chain]
  if {!$count} continue
  set ranked {}
  foreach flop $left {
    set member [chain_inst $chains $chain [nearest_position $chain $flop]]
    lappend ranked [list [distance $member $flop] $flop]
  }
  set taken [lmap pair [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $pair 1}]
  foreach flop $taken {
    set left [lsearch -all -inline -not -exact $left $flop]
  }
  set position [nearest_position $chain [lindex $taken 0]]
  insert_after $chain $position [walk [chain_inst $chains $chain $position] $taken]
}

# SCAN HOPS
# A hop of more than 20 um between a new flop and a start cell gets a buffer
# at its driving end, because start cells keep their size.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc hop_buffer {name net loads near} {
  set buffer [new_cell BUFx4_ASAP7_75t_R $name]
  hook $buffer A $net
  set out [new_net ${name}_y]
  hook $buffer Y $out
  foreach iterm $loads {
    hook [$iterm getInst] [[$iterm getMTerm] getName] $out
  }
  lassign [center_of [list $near]] x y
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
}

lassign [snapshot] cells_before_hops
set hops 0
foreach flop $new_flops {
  set net [pin_net $flop SI]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [lsearch -exact $added $driver] < 0 && [distance $driver $flop] > 20000} {
    hop_buffer counters_scan_$hops $net [list [$flop findITerm SI]] $driver
    incr hops
  }
  set far {}
  foreach iterm [[pin_net $flop QN] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [lsearch -exact $added $inst] < 0 && [distance $inst $flop] > 20000} {
      lappend far $iterm
    }
  }
  if {[llength $far]} {
    hop_buffer counters_scan_$hops [pin_net $flop QN] $far $flop
    incr hops
  }
}
puts "ECO: $hops buffers on scan hops of more than 20 um"
place_changes $cells_before_hops

set lengths {}
dict for {chain positions} $chains {
  lappend lengths "$chain:[dict size $positions]"
}
puts "ECO: chain lengths [join $lengths { }]"
lassign [eco::trace_chains $block $chains] faults chain_cells
if {[llength $faults]} {
  utl::error FLW 990 "the new chains are broken: [join $faults {; }]"
}

set stream [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $stream "# chain position clock instance"
puts $stream "# scan_in\[chain\] feeds position 0, scan_out\[chain\] is QN of the last position"
dict for {chain positions} $chains {
  set clock [expr {$chain == $hclk_chain ? "hclk" : "core_clk"}]
  dict for {position name} $positions {
    puts $stream "$chain $position $clock $name"
  }
}
close $stream

# SITES CLEAR OF HELD WIRES
set held_met [clear_sites $added [changed_nets $start_cells $start_pins]]
check_placement -verbose
write_db $::env(OBJECTS_DIR)/6_counters_placed.odb

# WIRES OF CHANGED NETS
release_changes patch $start_cells $start_pins $held_met
write_db $::env(ECO_OUTPUT)
