# Spare cells for metal-only changes (plan, section Spare cells).
#
# Runs after global placement, once the scan chains are stitched, so that no
# spare flop joins a chain. Clusters stand on a grid found from the floorplan:
# the core between the register columns, less the bank halos and the
# placement blockages of the bank channels and their mouths. Each cluster's
# inputs, clock pins included, are tied low by tie cells of its own, and its
# outputs stay open. Spares are LOCKED, so that legalization, repair, the
# clock tree and the hold fix neither move nor use them; gates and tie cells
# are dont_touch, flops and clock gates are not (the tree builder stops on a
# dont_touch flop).

source [file join [file dirname [file normalize [info script]]] floorplan settings.tcl]

namespace eval spares {
  variable block [ord::get_db_block]
  variable units [$block getDbUnitsPerMicron]
}

proc spares::um {value} {
  variable units
  return [expr {double($value) / $units}]
}

proc spares::dbu {value} {
  variable units
  return [expr {round($value * $units)}]
}

# KEEP-OUTS
# Boxes in dbu where no spare may stand: each bank with its halo, and every
# placement blockage (the bank channels and their mouths).
proc spares::keepouts {} {
  variable block
  set core [$block getCoreArea]
  if {![info exists ::env(SPARES_BANK_HALO)] || [llength $::env(SPARES_BANK_HALO)] != 2} {
    utl::error FLW 933 "spares: SPARES_BANK_HALO must give the banks' row halo in x and y"
  }
  lassign $::env(SPARES_BANK_HALO) halo_x halo_y
  set halo_x [dbu $halo_x]
  set halo_y [dbu $halo_y]
  set zones {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend zones [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $zones
}

proc spares::inside {zones left bottom right top} {
  foreach zone $zones {
    lassign $zone zl zb zr zt
    if {$left < $zr && $zl < $right && $bottom < $zt && $zb < $top} { return 1 }
  }
  return 0
}

# CONTROL SHARE
# The share of the scan flops within the radius of a point that belong to the
# control units. Flops keep their unit's instance path; other cells are named
# by synthesis and are not counted.
proc spares::flop_units {} {
  variable block
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set parts [split [string map {\\ {}} [$inst getName]] .]
    set unit [lindex $parts 0]
    if {$unit eq "u_datapath"} { set unit [join [lrange $parts 0 1] .] }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [expr {$unit in $::floorplan::spare_control_units}]]
  }
  return $flops
}

proc spares::control_share {flops x y} {
  set radius [dbu $::floorplan::spare_control_radius]
  set all 0
  set control 0
  foreach flop $flops {
    lassign $flop fx fy is_control
    if {hypot($fx - $x, $fy - $y) <= $radius} {
      incr all
      incr control $is_control
    }
  }
  return [expr {$all ? double($control) / $all : 0.0}]
}

# ROWS AND OCCUPANCY
# Spans taken in each row, in dbu, by fixed cells: taps, the port registers
# of the columns (still FIRM until the columns are released) and spares placed.
proc spares::rows {} {
  variable block
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  return [lsort -integer -index 0 $rows]
}

proc spares::taken {} {
  variable block
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $taken
}

# A cell's place near a cluster centre: the free site nearest the centre, by
# distance along x and y, in the rows within three rows of it and six um on
# either side. Each row is searched outward from the centre.
proc spares::find_site {taken_var rows zones master cx cy} {
  upvar $taken_var taken
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set step [$site getWidth]
  set height [$site getHeight]
  set width [$master getWidth]
  set gap [expr {$::floorplan::spare_gap * $step}]
  set reach [dbu 6.0]
  set best {}
  foreach row $rows {
    lassign $row y left right orient
    set dy [expr {abs($y + $height / 2 - $cy)}]
    if {$dy > 3.5 * $height} continue
    set start [expr {$left + max(0, ($cx - $width / 2 - $left) / $step) * $step}]
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    for {set k 0} {$k * $step <= $reach} {incr k} {
      if {[llength $best] && $dy + $k * $step - $step >= [lindex $best 0]} break
      foreach x [lsort -unique [list [expr {$start + $k * $step}] [expr {$start - $k * $step}]]] {
        if {$x < $left || $x + $width > $right} continue
        set distance [expr {abs($x + $width / 2 - $cx) + $dy}]
        if {[llength $best] && $distance >= [lindex $best 0]} continue
        if {[inside $zones $x $y [expr {$x + $width}] [expr {$y + $height}]]} continue
        set clear 1
        foreach span $spans {
          lassign $span low high
          if {$x < $high + $gap && $low < $x + $width + $gap} { set clear 0; break }
        }
        if {$clear} { set best [list $distance $x $y $orient] }
      }
    }
  }
  if {![llength $best]} {
    utl::error FLW 930 [format "spares: no free site for %s near (%.2f, %.2f)" \
      [$master getName] [um $cx] [um $cy]]
  }
  lassign $best distance x y orient
  dict lappend taken $y [list $x [expr {$x + $width}]]
  return [list $x $y $orient]
}

# A grid point inside a keep-out moves to the nearest point beside one of
# the keep-outs' edges, within a pitch, that is in the core and in no
# keep-out; none found, it is dropped.
proc spares::clear_point {zones cx cy} {
  variable block
  set core [$block getCoreArea]
  set margin [dbu 1.0]
  set best {}
  foreach zone $zones {
    lassign $zone zl zb zr zt
    foreach candidate [list [list [expr {$zl - $margin}] $cy] [list [expr {$zr + $margin}] $cy] \
        [list $cx [expr {$zb - $margin}]] [list $cx [expr {$zt + $margin}]]] {
      lassign $candidate x y
      if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
      if {[inside $zones $x $y [expr {$x + 1}] [expr {$y + 1}]]} continue
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$distance > [dbu $::floorplan::spare_pitch]} continue
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
    }
  }
  return [lrange $best 1 2]
}

# GRID
# Points at most spare_pitch apart over the core, centred in each span, and
# the points half a pitch between them.
proc spares::grid {} {
  variable block
  set core [$block getCoreArea]
  set left [$core xMin]
  set right [$core xMax]
  set pitch [dbu $::floorplan::spare_pitch]
  set columns [expr {int(ceil(double($right - $left) / $pitch))}]
  set rows [expr {int(ceil(double([$core yMax] - [$core yMin]) / $pitch))}]
  set dx [expr {double($right - $left) / $columns}]
  set dy [expr {double([$core yMax] - [$core yMin]) / $rows}]
  set points {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      lappend points [list base [expr {round($left + ($i + 0.5) * $dx)}] [expr {round([$core yMin] + ($j + 0.5) * $dy)}]]
    }
  }
  for {set i 0} {$i < $columns - 1} {incr i} {
    for {set j 0} {$j < $rows - 1} {incr j} {
      lappend points [list between [expr {round($left + ($i + 1) * $dx)}] [expr {round([$core yMin] + ($j + 1) * $dy)}]]
    }
  }
  puts [format "Spares: grid of %d x %d points, %.2f x %.2f um apart, and %d between" \
    $columns $rows [um $dx] [um $dy] [expr {($columns - 1) * ($rows - 1)}]]
  return $points
}

# FIELD
# The register flops of the register block and the bridge, whose fixes need a
# register field's worth of spares nearby.
proc spares::register_flops {} {
  variable block
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $::floorplan::spare_field_units $name]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $name $x $y]
  }
  return [lsort -index 0 $flops]
}

# A cluster covers a register flop when its point lies within the field reach
# less spare_field_margin, which allows for the spread of its cells around the
# point and for the flop's move in legalization and repair. A flop needs as
# many control clusters as give spare_field_flops flops, and as many clusters
# of either kind as give spare_field_gates gates. Where a flop is short, the
# nearest gate cluster that covers it becomes a control cluster; where none
# covers it, a control cluster stands at the flop. The flop with the fewest
# control clusters goes first, and the pass repeats until none is short.
proc spares::field {plan_var} {
  upvar $plan_var plan
  set reach [dbu [expr {$::floorplan::spare_field_reach - $::floorplan::spare_field_margin}]]
  set per_cluster 0
  foreach {master count} $::floorplan::spare_sequential {
    if {[string match SDF* $master]} { incr per_cluster $count }
  }
  set gates_per_cluster 0
  foreach {master count} $::floorplan::spare_gates { incr gates_per_cluster $count }
  set need_control [expr {int(ceil(double($::floorplan::spare_field_flops) / $per_cluster))}]
  set need_any [expr {int(ceil(double($::floorplan::spare_field_gates) / $gates_per_cluster))}]
  set flops [register_flops]
  set upgraded 0
  set added 0
  for {set round 0} {$round < 100} {incr round} {
    set worst {}
    foreach flop $flops {
      lassign $flop name fx fy
      set control 0
      set any 0
      set nearest_gates {}
      for {set k 0} {$k < [llength $plan]} {incr k} {
        lassign [lindex $plan $k] place cx cy kind
        set d [expr {hypot($cx - $fx, $cy - $fy)}]
        if {$d > $reach} continue
        incr any
        if {$kind eq "control"} {
          incr control
        } elseif {![llength $nearest_gates] || $d < [lindex $nearest_gates 0]} {
          set nearest_gates [list $d $k]
        }
      }
      if {$control >= $need_control && $any >= $need_any} continue
      if {![llength $worst] || $control < [lindex $worst 0]} {
        set worst [list $control $name $fx $fy $nearest_gates $any]
      }
    }
    if {![llength $worst]} {
      puts "Spares: field pass made $upgraded gate clusters control clusters and added $added control clusters"
      return
    }
    lassign $worst control name fx fy nearest_gates any
    if {$control < $need_control && [llength $nearest_gates]} {
      set k [lindex $nearest_gates 1]
      lset plan $k 3 control
      incr upgraded
      continue
    }
    set cx $fx
    set cy $fy
    if {[inside [keepouts] $cx $cy [expr {$cx + 1}] [expr {$cy + 1}]]} {
      set moved [clear_point [keepouts] $cx $cy]
      if {![llength $moved]} {
        utl::error FLW 934 "spares: no place for a control cluster near $name"
      }
      lassign $moved cx cy
    }
    lappend plan [list field $cx $cy control]
    incr added
  }
  utl::error FLW 935 "spares: the field pass did not settle after 100 rounds"
}

# INSERTION
proc spares::insert {} {
  variable block
  set db [ord::get_db]
  set zones [keepouts]
  set flops [flop_units]
  set rows [rows]
  set taken [taken]
  set tie [$db findMaster $::floorplan::spare_tie]
  if {$tie eq "NULL"} { utl::error FLW 931 "spares: no master $::floorplan::spare_tie" }

  # The grid's clusters and their kinds, then the field pass.
  set plan {}
  set dropped 0
  set relocated 0
  set kept {}
  foreach point [grid] {
    lassign $point place cx cy
    if {[inside $zones $cx $cy [expr {$cx + 1}] [expr {$cy + 1}]]} {
      set moved [clear_point $zones $cx $cy]
      if {![llength $moved]} {
        incr dropped
        continue
      }
      lassign $moved cx cy
      incr relocated
    }
    set near 0
    foreach other $kept {
      if {hypot([lindex $other 0] - $cx, [lindex $other 1] - $cy) < [dbu $::floorplan::spare_pitch] / 2} { set near 1 }
    }
    if {$near} {
      incr dropped
      continue
    }
    set share [control_share $flops $cx $cy]
    if {[info exists ::env(SPARES_DEBUG)]} { puts [format "point %s %.1f %.1f share %.2f" $place [um $cx] [um $cy] $share] }
    set control [expr {$share >= $::floorplan::spare_control_share}]
    if {$place eq "between" && !$control} continue
    lappend kept [list $cx $cy]
    lappend plan [list $place $cx $cy [expr {$control ? "control" : "gates"}]]
  }
  field plan

  set listing [open $::env(RESULTS_DIR)/spare_cells.txt w]
  puts $listing "# Generated by flow/spares.tcl after global placement; do not edit"
  puts $listing "# cluster kind instance master x y (um, lower left corner)"
  set clusters 0
  set all_untouchable {}
  set all_tie_nets {}
  set counts {}
  foreach cluster $plan {
    lassign $cluster place cx cy kind
    set name [format "spare_%02d" $clusters]
    incr clusters
    dict incr counts $kind

    set cells $::floorplan::spare_gates
    if {$kind eq "control"} { lappend cells {*}$::floorplan::spare_sequential }
    set inputs {}
    set untouchable {}
    foreach {master_name count} $cells {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { utl::error FLW 932 "spares: no master $master_name" }
      for {set n 0} {$n < $count} {incr n} {
        set cell_name "${name}_[lindex [split $master_name _] 0]_$n"
        set inst [odb::dbInst_create $block $master $cell_name]
        lassign [find_site taken $rows $zones $master $cx $cy] x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        if {![string match SDF* $master_name] && ![string match ICG* $master_name]} {
          lappend untouchable $inst
        }
        foreach mterm [$master getMTerms] {
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            lappend inputs [$inst findITerm [$mterm getName]]
          }
        }
        puts $listing [format "%s %s %s %s %.3f %.3f" $name $kind $cell_name $master_name [um $x] [um $y]]
      }
    }

    # Each tie cell takes at most spare_tie_loads inputs.
    set ties [expr {int(ceil(double([llength $inputs]) / $::floorplan::spare_tie_loads))}]
    set tie_nets {}
    for {set n 0} {$n < $ties} {incr n} {
      set cell_name "${name}_tie_$n"
      set inst [odb::dbInst_create $block $tie $cell_name]
      lassign [find_site taken $rows $zones $tie $cx $cy] x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      lappend untouchable $inst
      set net [odb::dbNet_create $block "${name}_tie_net_$n"]
      lappend tie_nets $net
      foreach mterm [$tie getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} { [$inst findITerm [$mterm getName]] connect $net }
      }
      foreach iterm [lrange $inputs [expr {$n * $::floorplan::spare_tie_loads}] \
          [expr {($n + 1) * $::floorplan::spare_tie_loads - 1}]] {
        $iterm connect $net
      }
      puts $listing [format "%s %s %s %s %.3f %.3f" $name $kind $cell_name $::floorplan::spare_tie [um $x] [um $y]]
    }
    lappend all_untouchable {*}$untouchable
    lappend all_tie_nets {*}$tie_nets
  }
  close $listing
  # dont_touch is set once ties and supplies are connected, since it bars
  # any change, global_connect's too.
  global_connect
  foreach inst $all_untouchable { $inst setDoNotTouch 1 }
  foreach net $all_tie_nets { $net setDoNotTouch 1 }
  foreach kind {gates control} { dict incr counts $kind 0 }
  puts "Spares: $clusters clusters ([dict get $counts gates] gate, [dict get $counts control] control), $relocated grid points moved out of a keep-out, $dropped dropped as in one or near another"
}

spares::insert
