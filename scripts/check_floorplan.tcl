source [file join [file dirname [file normalize [info script]]] .. flow floorplan settings.tcl]

set failures 0
proc verdict {item ok text} {
  if {$ok} {
    puts "ok   $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

# Lists at most five names, then how many more.
proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} { lappend shown "and [expr {[llength $names] - 5}] more" }
  return [join $shown ", "]
}

# SETTINGS AND DATABASE
foreach name {RESULTS_DIR MAX_ROUTING_LAYER MIN_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check floorplan: $name is not set; run the script through the flow's make run"
  }
}
set design [expr {[info exists ::env(DESIGN_FILE)] ? $::env(DESIGN_FILE) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
if {![file readable $design]} { error "check floorplan: cannot read $design" }
read_db $design
if {[info exists ::env(CASE_EDIT)]} {
  puts "Case: $::env(CASE_EDIT)"
  source $::env(CASE_EDIT)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# A global placement is legalized in this session only, so that keep-outs and
# rails are judged where its cells will stand.
if {[catch {check_placement}]} {
  puts "Legalizing the global placement for this check"
  detailed_placement
}
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc area {box} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($units * $units)}]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set banks {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::floorplan::bank_master} {
    lappend banks $inst
  } elseif {[[$inst getMaster] isCore]} {
    lappend cells $inst
  }
}

# UTILIZATION
# Standard cells, taps and banks over the core, as sign-off counts it.
set used 0.0
foreach inst [concat $banks $cells] {
  set used [expr {$used + [area [$inst getBBox]]}]
}
set utilization [expr {$used / [area $core]}]
lassign $::floorplan::utilization_window low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of a %.1f x %.1f um core, window %.0f to %.0f%%" [expr {100 * $utilization}] \
    [um [expr {[$core xMax] - [$core xMin]}]] [um [expr {[$core yMax] - [$core yMin]}]] [expr {100 * $low}] [expr {100 * $high}]]

# BANKS
verdict bank_count [expr {[llength $banks] == 8}] "[llength $banks] $::floorplan::bank_master"
set grid [$tech getManufacturingGrid]
set faults {}
foreach bank $banks {
  lassign [corners [$bank getBBox]] left bottom right top
  if {$left < [$core xMin] || $right > [$core xMax] || $bottom < [$core yMin] || $top > [$core yMax]} {
    lappend faults "[$bank getName] outside the core"
  }
  if {$grid > 0 && ($left % $grid || $bottom % $grid)} {
    lappend faults "[$bank getName] off the manufacturing grid"
  }
  if {[$bank getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$bank getName] is [$bank getPlacementStatus], not fixed"
  }
}
verdict bank_placed [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [some $faults] : "inside the core, on grid, fixed"}]

# Each row stands flush with its core edge, within an M4 track pitch.
set pitch [[$tech findLayer M4] getPitch]
set rows {south {} north {}}
foreach bank $banks {
  set box [$bank getBBox]
  if {abs([$box yMin] - [$core yMin]) <= $pitch} {
    dict lappend rows south $bank
  } elseif {abs([$core yMax] - [$box yMax]) <= $pitch} {
    dict lappend rows north $bank
  }
}
verdict bank_rows [expr {[llength [dict get $rows south]] == 4 && [llength [dict get $rows north]] == 4}] \
  "[llength [dict get $rows south]] banks flush with the south edge, [llength [dict get $rows north]] with the north edge"

# From west to east: a bank with its pins on its east side, the channel, a bank
# with its pins on its west side, then the same again. The north row is
# flipped top to bottom.
set channel [expr {round($::floorplan::bank_channel * $units)}]
set expected {south {MY R0 MY R0} north {R180 MX R180 MX}}
set faults {}
dict for {side members} $rows {
  set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
  set orients [lmap bank $members { $bank getOrient }]
  if {$orients ne [dict get $expected $side]} {
    lappend faults "$side row is oriented $orients, not [dict get $expected $side]"
  }
  foreach {west east} $members {
    if {$east eq ""} continue
    set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    if {$gap != $channel} {
      lappend faults "$side channel between [$west getName] and [$east getName] is [um $gap] um"
    }
  }
  for {set index 1} {$index + 1 < [llength $members]} {incr index 2} {
    set gap [expr {[[[lindex $members $index+1] getBBox] xMin] - [[[lindex $members $index] getBBox] xMax]}]
    if {$gap != 0} {
      lappend faults "$side pairs stand [um $gap] um apart, not back to back"
    }
  }
}
verdict bank_orientation [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [some $faults] : "pin edges face the shared channels"}]

set faults {}
foreach bank $banks {
  set box [corners [$bank getBBox]]
  foreach other $banks {
    if {$other ne $bank && [overlaps $box [corners [$other getBBox]]]} {
      lappend faults "[$bank getName] and [$other getName]"
    }
  }
}
verdict bank_overlap [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [some $faults] : "no bank overlaps another"}]

# KEEP-OUTS
# No standard cell or row within the halo around a bank, and no cell in a
# hard placement blockage.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $units)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $units)}]
set zones {}
foreach bank $banks {
  lassign [corners [$bank getBBox]] left bottom right top
  lappend zones [list [expr {$left - $halo_x}] [expr {$bottom - $halo_y}] [expr {$right + $halo_x}] [expr {$top + $halo_y}]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend zones [corners [$blockage getBBox]]
  }
}
set faults {}
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [corners [$inst getBBox]]
  foreach zone $zones {
    if {[overlaps $box $zone]} {
      lappend faults "[$inst getName] at ([um [lindex $box 0]], [um [lindex $box 1]])"
      break
    }
  }
}
set row_faults {}
foreach row [$block getRows] {
  set box [corners [$row getBBox]]
  foreach zone [lrange $zones 0 [expr {[llength $banks] - 1}]] {
    if {[overlaps $box $zone]} {
      lappend row_faults [$row getName]
      break
    }
  }
}
verdict keepout_cells [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] cells in a keep-out: [some $faults]" : "no cell in a bank halo or hard blockage"}]
verdict keepout_rows [expr {[llength $row_faults] == 0}] \
  [expr {[llength $row_faults] ? "rows in a bank halo: [some $row_faults]" : "no row in a bank halo"}]

# PINS
# Every signal port sits on its edge and on that edge's layers. On the long
# edges the data pins follow slice order from south to north, with the
# control pins between slice 31 and slice 32.
proc edge_of {block patterns} {
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { return 1 }
    }
  }
  return 0
}
set edges [list west $::floorplan::west_ports east $::floorplan::east_ports north $::floorplan::north_ports \
  south [concat $::floorplan::south_west_ports $::floorplan::south_east_ports]]
set faults {}
set pin_count 0
set slice_of {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pin_count
  set name [$bterm getName]
  set edge ""
  dict for {side patterns} $edges {
    foreach pattern $patterns {
      if {$edge eq "" && [string match $pattern $name]} { set edge $side }
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend faults "$name is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set placed_on [expr {
    [$box xMin] == [$die xMin] ? "west" :
    [$box xMax] == [$die xMax] ? "east" :
    [$box yMin] == [$die yMin] ? "south" :
    [$box yMax] == [$die yMax] ? "north" : "inside"}]
  set layers [expr {$edge in {west east} ? $::floorplan::side_layers : $::floorplan::end_layers}]
  if {$edge eq ""} {
    lappend faults "$name belongs to no edge"
  } elseif {$placed_on ne $edge} {
    lappend faults "$name is on the $placed_on edge, not $edge"
  } elseif {$layer ni $layers} {
    lappend faults "$name is on $layer, not [join $layers { or }]"
  }
  if {[regexp {^(seg_data|word_data)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend slice_of $edge [list [expr {$bit % $::floorplan::slices}] [$box yMin] $name]
  } elseif {[regexp {^(egr_out|egr_in)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend slice_of $edge [list [expr {$bit / $::floorplan::pass_bits}] [$box yMin] $name]
  } elseif {$edge in {west east}} {
    dict lappend slice_of $edge [list control [$box yMin] $name]
  }
}
verdict pin_edges [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] pins: [some $faults]" : "$pin_count signal pins on their edges and layers"}]

set faults {}
set half [expr {$::floorplan::slices / 2}]
dict for {edge pins} $slice_of {
  set previous -1
  foreach pin [lsort -integer -index 1 $pins] {
    lassign $pin slice y name
    set rank [expr {$slice eq "control" ? $half - 0.5 : $slice}]
    if {$rank < $previous} {
      lappend faults "$name out of slice order on the $edge edge"
    }
    set previous $rank
  }
}
verdict pin_slices [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [some $faults] : "data pins in slice order, control pins at mid-height"}]

# ROUTING LAYERS
# Signals route on M2 to M7, and M8 and M9 carry only the supplies.
set top [$tech findRoutingLayer [[$tech findLayer M7] getRoutingLevel]]
set faults {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} continue
  set layer [$tech findLayer $::env($name)]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > [$top getRoutingLevel]} {
    lappend faults "$name is $::env($name)"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        lappend faults "[$net getName] has a wire on [[$box getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [lsort -unique [lmap shape [$wire getShapes] {
        expr {[$shape isVia] ? [continue] : [[$shape getTechLayer] getName]}}]] {
      if {[[$tech findLayer $layer] getRoutingLevel] > [$top getRoutingLevel]} {
        lappend faults "[$net getName] is routed on $layer"
      }
    }
  }
}
verdict routing_layers [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [some $faults] : "signals from $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), nothing above M7"}]

# SUPPLY GRID
# Every shape of each rail is joined to the rest, and every bank and cell
# supply pin is on its rail. Cells of a global placement are not yet on the
# rails, so only the shapes are traced.
set faults {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend faults "no $net_name net"
    continue
  }
  if {[catch {check_power_grid -net $net_name -floorplanning} connected] || $connected != 1} {
    lappend faults "$net_name has shapes apart from the rest"
  }
}
foreach inst [concat $banks $cells] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is off its rail"
    }
  }
}
verdict supply_grid [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [some $faults] : "both rails in one piece, every supply pin on its rail"}]

# PORT REGISTERS
# The registers behind seg_* and egr_out stand in the west column, those behind
# word_* and egr_in in the east column, so none of the pass-through is central.
proc is_flop {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match DFF* $name] || [string match SDF* $name]}
}
proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}
}
proc port_flops {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "INPUT" && [$iterm isInputSignal]} {
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend found {*}[port_flops [$out getNet] $direction]
          }
        }
      }
    } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
      if {[is_flop $inst]} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
            lappend found {*}[port_flops [$in getNet] $direction]
          }
        }
      }
    }
  }
  return $found
}
set reach [expr {round($::floorplan::column_reach * $units)}]
foreach side {west east} patterns {{seg_data* egr_out*} {word_data* egr_in*}} {
  set faults {}
  set count 0
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns { if {[string match $pattern [$bterm getName]]} { set matched 1 } }
    if {!$matched} continue
    foreach inst [port_flops [$bterm getNet] [$bterm getIoType]] {
      incr count
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend faults "[$inst getName] is not placed"
        continue
      }
      set box [$inst getBBox]
      set distance [expr {$side eq "west" ? [$box xMax] - [$core xMin] : [$core xMax] - [$box xMin]}]
      if {$distance > $reach} {
        lappend faults "[$inst getName] [um $distance] um from the $side edge"
      }
    }
  }
  verdict ${side}_column [expr {$count > 0 && [llength $faults] == 0}] \
    [expr {$count == 0 ? "no port register found" : [llength $faults] ? "[llength $faults] of $count registers: [some $faults]" :
      "$count data and pass-through registers within $::floorplan::column_reach um of the edge"}]
}

# SPARE CELLS
# Spares are the cells named spare_NN_*, in clusters NN. Each cluster holds the
# plan's mix of its kind (control clusters have scan flops), with one tie cell
# for each spare_tie_loads inputs; every input is tied low by a tie cell of its
# own cluster and every output is open; spares are LOCKED, gates and ties
# dont_touch, flops and clock gates not, and no spare stands in a keep-out or
# a placement blockage. The clusters are as many as the plan gives, every
# function cell has a cluster within spare_reach, and every register flop of
# the register block and bridge has spare_field_gates gates and
# spare_field_flops flops within spare_field_reach.
set spare_faults {}
set clusters {}
set spare_cells {}
foreach inst $cells {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
    lappend spare_cells $inst
  }
}
proc spare_kind_of {master} {
  expr {[string match SDF* $master] || [string match ICG* $master] ? "sequential" : "gate"}
}
set kinds {}
set centres {}
set spare_gate_points {}
set spare_flop_points {}
dict for {cluster insts} $clusters {
  set mix {}
  set inputs 0
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    dict incr mix $master
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    if {$master ne $::floorplan::spare_tie} {
      if {[string match SDF* $master]} { lappend spare_flop_points [list $x $y] } \
      elseif {![string match ICG* $master]} { lappend spare_gate_points [list $x $y] }
    }
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      lappend spare_faults "[$inst getName] is [$inst getPlacementStatus], not LOCKED"
    }
    set touch [$inst isDoNotTouch]
    if {$master eq $::floorplan::spare_tie || [spare_kind_of $master] eq "gate"} {
      if {!$touch} { lappend spare_faults "[$inst getName] is not dont_touch" }
    } elseif {$touch} {
      lappend spare_faults "[$inst getName] is dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$master eq $::floorplan::spare_tie} continue
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend spare_faults "[$inst getName]/[$mterm getName] is not open"
        }
        continue
      }
      incr inputs
      set tied 0
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $::floorplan::spare_tie
              && [string match "spare_${cluster}_tie_*" [[$other getInst] getName]]} { set tied 1 }
        }
      }
      if {!$tied} { lappend spare_faults "[$inst getName]/[$mterm getName] is not tied by its cluster" }
    }
    set box [corners [$inst getBBox]]
    foreach blockage [$block getBlockages] {
      if {[overlaps $box [corners [$blockage getBBox]]]} {
        lappend spare_faults "[$inst getName] stands in a placement blockage"
        break
      }
    }
  }
  set kind [expr {[dict exists $mix [lindex $::floorplan::spare_sequential 0]] ? "control" : "gates"}]
  dict incr kinds $kind
  set expected {}
  foreach {master count} $::floorplan::spare_gates { dict incr expected $master $count }
  set expected_inputs 0
  foreach {master count} [concat $::floorplan::spare_gates [expr {$kind eq "control" ? $::floorplan::spare_sequential : {}}]] {
    if {$kind eq "control" && $master in $::floorplan::spare_sequential} { dict incr expected $master $count }
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        incr expected_inputs $count
      }
    }
  }
  dict set expected $::floorplan::spare_tie [expr {int(ceil(double($expected_inputs) / $::floorplan::spare_tie_loads))}]
  foreach master [lsort -unique [concat [dict keys $expected] [dict keys $mix]]] {
    set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
    set have [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}]
    if {$want != $have} { lappend spare_faults "cluster $cluster ($kind) has $have $master, not $want" }
  }
  lappend centres [list $cluster [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}
foreach kind {gates control} { dict incr kinds $kind 0 }
foreach kind {gates control} {
  set want [dict get $::floorplan::spare_clusters $kind]
  if {[dict get $kinds $kind] != $want} {
    lappend spare_faults "[dict get $kinds $kind] $kind clusters, not $want"
  }
}
verdict spares_mix [expr {[llength $spare_faults] == 0}] [expr {[llength $spare_faults] ?
  "[llength $spare_faults] faults: [some $spare_faults]" :
  "[llength $spare_cells] spare cells in [dict get $kinds gates] gate and [dict get $kinds control] control clusters, tied, open, locked"}]

# Reach: from every function cell to the nearest cluster, and the spares
# around the register flops.
# Cells in a bank channel or its mouth, where no spare may stand, have the
# looser bound spare_channel_reach.
set channels [lmap blockage [$block getBlockages] { corners [$blockage getBBox] }]
foreach place {core channel} {
  set worst($place) 0.0
  set worst_cell($place) ""
  set far($place) 0
  set counted($place) 0
}
set bound(core) [expr {$::floorplan::spare_reach * $units}]
set bound(channel) [expr {$::floorplan::spare_channel_reach * $units}]
foreach inst $cells {
  set name [$inst getName]
  if {[string match spare_* $name] || [string match TAP* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set place core
  foreach channel $channels {
    if {[overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $channel]} { set place channel }
  }
  incr counted($place)
  set nearest 1e12
  foreach centre $centres {
    set d [expr {hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y)}]
    if {$d < $nearest} { set nearest $d }
  }
  if {$nearest > $bound($place)} { incr far($place) }
  if {$nearest > $worst($place)} { set worst($place) $nearest; set worst_cell($place) $name }
}
verdict spares_reach [expr {[llength $centres] > 0 && $far(core) == 0 && $far(channel) == 0}] [format \
  "%d of %d function cells farther than %.1f um from a cluster (farthest %.1f um, %s); %d of %d in the bank channels farther than %.1f um (farthest %.1f um)" \
  $far(core) $counted(core) $::floorplan::spare_reach [expr {$worst(core) / $units}] $worst_cell(core) \
  $far(channel) $counted(channel) $::floorplan::spare_channel_reach [expr {$worst(channel) / $units}]]

set field_dbu [expr {$::floorplan::spare_field_reach * $units}]
set registers 0
set short {}
set least_gates 1000000
set least_flops 1000000
foreach inst $cells {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match SDF* [[$inst getMaster] getName]] || ![regexp $::floorplan::spare_field_units $name]} continue
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set gates 0
  foreach point $spare_gate_points {
    if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $field_dbu} { incr gates }
  }
  set flops 0
  foreach point $spare_flop_points {
    if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $field_dbu} { incr flops }
  }
  set least_gates [expr {min($least_gates, $gates)}]
  set least_flops [expr {min($least_flops, $flops)}]
  if {$gates < $::floorplan::spare_field_gates || $flops < $::floorplan::spare_field_flops} {
    lappend short "$name ($gates gates, $flops flops)"
  }
}
verdict spares_field [expr {$registers > 0 && [llength $short] == 0}] [expr {$registers == 0 ?
  "no register flop of u_regs or u_bridge found" : [llength $short] ?
  "[llength $short] of $registers register flops lack spares within $::floorplan::spare_field_reach um: [some $short]" :
  "each of $registers register flops has at least $least_gates spare gates and $least_flops spare flops within $::floorplan::spare_field_reach um"}]

# SCAN CHAINS
# A chain runs from scan_in through the SI and QN pins of its flops to
# scan_out, through buffers only. Unstitched flops leave the check with nothing
# to judge. Core chains may differ by one flop, and no chain mixes clocks.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return "untraced"
}
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[is_repeater $inst] && ![string match INV* [[$inst getMaster] getName]]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
set chains {}
set faults {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set seen {}
  while {$net ne "NULL"} {
    set next [scan_loads $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      lappend faults "chain $chain forks at [$net getName]"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $seen [$flop getName]]} {
      lappend faults "chain $chain loops at [$flop getName]"
      break
    }
    dict set seen [$flop getName] 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  dict set chains $chain $flops
}
set stitched [llength [concat {*}[dict values $chains]]]
if {$stitched == 0} {
  verdict scan_chains 1 "not stitched in this database, nothing to judge"
} else {
  set lengths {}
  dict for {chain flops} $chains {
    set clocks [lsort -unique [lmap flop $flops { clock_root [$flop findITerm CLK] }]]
    if {[llength $clocks] != 1 || $clocks eq "untraced"} {
      lappend faults "chain $chain has clocks [join $clocks {, }]"
    } elseif {$clocks eq "core_clk"} {
      lappend lengths [llength $flops]
    }
    if {[llength $flops] > 0} {
      set nets [list [[[lindex $flops end] findITerm QN] getNet]]
      set reaches 0
      for {set depth 0} {$depth < 8 && !$reaches && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
          foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} { set reaches 1 }
          }
          foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
              set buffered [[$inst findITerm Y] getNet]
              if {$buffered ne "NULL"} { lappend next $buffered }
            }
          }
        }
        set nets $next
      }
      if {!$reaches} { lappend faults "chain $chain does not end at scan_out\[$chain\]" }
    }
  }
  set expected [expr {[info exists ::env(SCAN_CHAIN_COUNT)] ? $::env(SCAN_CHAIN_COUNT) : 16}]
  if {[dict size $chains] != $expected} {
    lappend faults "[dict size $chains] chains, not $expected"
  }
  if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend faults "core_clk chains hold [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
  }
  set all_flops [llength [lmap inst $cells { expr {[string match SDF* [[$inst getMaster] getName]]
    && ![string match spare_* [$inst getName]] ? $inst : [continue]} }]]
  if {$stitched != $all_flops} {
    lappend faults "$stitched of $all_flops scan flops outside the spares are on a chain"
  }
  foreach flop [concat {*}[dict values $chains]] {
    if {[string match spare_* [$flop getName]]} { lappend faults "spare [$flop getName] is on a chain" }
  }
  verdict scan_chains [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [some $faults] : "[dict size $chains] chains, $stitched flops, core_clk chains [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] long"}]
}

# VERDICT
if {$failures > 0} {
  error "check floorplan: $failures items failed"
}
puts "check floorplan: all items pass"
