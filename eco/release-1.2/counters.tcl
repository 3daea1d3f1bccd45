set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/common.tcl
set objects $::env(OBJECTS_DIR)
file mkdir $objects $::env(RESULTS_DIR) $::env(REPORTS_DIR)
file delete $objects/counters_rerouted.txt
# Held nets within this distance (um) of a pin without access or of a router
# marker are released and routed again in the next attempt.
if {![info exists ::env(ECO_RELEASE_MARGIN)]} {
  set ::env(ECO_RELEASE_MARGIN) 0.5
}
# A new cell that meets held wires searches free sites this far (um) for one
# where it meets none, trying at most this many of the nearest.
if {![info exists ::env(ECO_CLEAR_RADIUS)]} {
  set ::env(ECO_CLEAR_RADIUS) 10
}
if {![info exists ::env(ECO_CLEAR_TRIES)]} {
  set ::env(ECO_CLEAR_TRIES) 2000
}
# Router passes of each attempt but the last, which has the flow's count
if {![info exists ::env(ECO_HELD_PASSES)]} {
  set ::env(ECO_HELD_PASSES) 6
}

# Each stage runs in a session of its own and hands a database to the next.
# A session that routes cannot route again after DRT-1231 (it keeps the
# aborted pass), and a routed database is read back whole only by a new one.
proc stage {script settings} {
  foreach {name value} $settings {
    set ::env($name) $value
  }
  puts "ECO stage $script: [join $settings { }]"
  set started [clock seconds]
  set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::eco_dir/$script >@ stdout 2>@ stderr} message options]
  puts "ECO stage $script took [expr {[clock seconds] - $started}] s"
  if {!$failed} {
    return 0
  }
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "CHILDSTATUS"} {
    return [lindex $code 2]
  }
  error "$script: $message"
}

# Routes the nets of a database that have no wires, holding every other
# net's wires: hold.tcl writes a scratch copy in which the other nets are
# special, route.tcl routes it from that DEF, and splice.tcl copies the new
# wires into the database. An attempt routes a few passes. If it ends with
# violations, the held nets that the markers name are released and the next
# attempt goes on from its wires; after DRT-1231 the held nets around the pin
# are released and the next attempt starts again from the same database.
proc route {label input} {
  set output $::objects/6_counters_${label}_routed.odb
  set release $::objects/counters_release_$label.txt
  set stalled $::objects/counters_stalled_$label.txt
  set route_list $::objects/counters_route_$label.txt
  set held_def $::objects/6_counters_${label}_held.def
  set held_guides $::objects/6_counters_${label}_held.guide
  set scratch $::objects/6_counters_${label}_scratch.odb
  file delete $release
  set attempts 6
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set passes [expr {$attempt < $attempts ? $::env(ECO_HELD_PASSES) : $::env(DETAILED_ROUTE_END_ITERATION)}]
    set settings [list ECO_INPUT $input ECO_RELEASE $release ECO_STALLED $stalled \
      ECO_ROUTE_LIST $route_list ECO_HELD_DEF $held_def ECO_HELD_GUIDES $held_guides ECO_SCRATCH_OUTPUT $scratch \
      ECO_LABEL ${label}_$attempt ECO_ROUTE_PASSES $passes]
    run_stage hold.tcl $settings
    set code [stage route.tcl $settings]
    switch $code {
      0 {
        run_stage splice.tcl [concat $settings [list ECO_OUTPUT $output ECO_SPLICE_FINAL 1]]
        file delete $held_def $held_guides $scratch
        return $output
      }
      3 {
        append_names $release [read_names $stalled]
      }
      4 {
        set partial $::objects/6_counters_${label}_partial$attempt.odb
        run_stage splice.tcl [concat $settings [list ECO_OUTPUT $partial ECO_SPLICE_FINAL 0]]
        set input $partial
        append_names $release [concat [read_names $route_list] [read_names $stalled]]
      }
      default {
        utl::error FLW 996 "routing of $label stopped with status $code"
      }
    }
  }
  utl::error FLW 997 "routing of $label did not finish in $attempts attempts"
}

proc run_stage {script settings} {
  set code [stage $script $settings]
  if {$code} {
    utl::error FLW 998 "$script stopped with status $code"
  }
}

# PATCH
run_stage patch.tcl [list COUNTERS_START $::env(COUNTERS_START) ECO_OUTPUT $objects/6_counters_patch.odb]
set routed [route patch $objects/6_counters_patch.odb]

# REPAIR ROUNDS
# Each round repairs what the extraction of the last route shows and routes
# only the nets that it touched.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set done $objects/counters_done_round$round
  file delete $done
  set repaired $objects/6_counters_round$round.odb
  run_stage repair.tcl [list ECO_INPUT $routed ECO_OUTPUT $repaired ECO_LABEL round$round ECO_DONE $done]
  if {[file exists $done]} break
  set routed [route round$round $repaired]
}

# FILL AND RESULTS
run_stage finish.tcl [list ECO_INPUT $routed]
