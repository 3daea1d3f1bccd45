set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/util.tcl
source $eco_dir/../flow/eco/checks.tcl

# SESSION
proc load_block {database} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $database

  set ::clock_tree_built 1
  set ::iag_extracted 1
  source $::env(IAG_SDC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  return [ord::get_db_block]
}

# PARASITICS
# Extraction runs in a session of its own, because extract_parasitics drops
# the router's patches from the database that it reads.
proc read_parasitics {database spef} {
  set ::env(ECO_DATABASE) $database
  set ::env(ECO_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 \
    $::eco_dir/../flow/eco/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_state {label} {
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

proc timing_clean {} {
  return [expr {[sta::worst_slack -max -corner slow] >= 0 && [sta::worst_slack -min -corner fast] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
}

# CELL AND NET STATE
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

proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return [list $cells $pins]
}

# Names that the stages hand on, one a line
proc append_names {path names} {
  set stream [open $path a]
  foreach name $names {
    puts $stream $name
  }
  close $stream
}

proc read_names {path} {
  if {![file exists $path]} {
    return {}
  }
  set stream [open $path r]
  set names [lsearch -all -inline -not -exact [split [read $stream] "\n"] ""]
  close $stream
  return $names
}

# PLACEMENT AND WIRES OF CHANGED CELLS
# Changed cells keep a site clear on each side. Abutting an existing cell, they
# took the access points of its pins (run R5).
proc place_changes {cells_before} {
  set block [ord::get_db_block]
  set locked {}
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {![$inst isFixed]} {
      lappend moving $name
    }
  }
  set_placement_padding -global -left 0 -right 0
  if {[llength $moving]} {
    set_placement_padding -instances [lmap name $moving {sta::find_instance $name}] \
      -left $::env(ECO_CELL_PAD) -right $::env(ECO_CELL_PAD)
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Removes the wires of every net whose pins changed or whose cells moved or
# changed, ends the incremental global route and lists the nets.
proc release_changes {label cells_before pins_before} {
  set block [ord::get_db_block]
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
      dict set changed_cells $name 1
    }
  }
  set nets {}
  set ripped 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set dirty [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set dirty 1
      }
    }
    if {!$dirty} continue
    lappend nets $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }
  append_names $::env(OBJECTS_DIR)/counters_rerouted.txt $nets
  puts "ECO $label: [llength $nets] nets changed, wires of $ripped removed"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_counters_congestion_$label.rpt
}
