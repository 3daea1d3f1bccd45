set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/common.tcl
set objects $::env(OBJECTS_DIR)
file mkdir $objects $::env(RESULTS_DIR) $::env(REPORTS_DIR)
file delete $objects/counters_rerouted.txt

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

# Routes a database that the global router has left ready. After DRT-1231 the
# next attempt starts again from the same database and also routes the net of
# the stalled pin. A route that ends with violations is kept, and the next
# attempt routes only the nets of the violations again.
proc route {label input} {
  set output $::objects/6_counters_${label}_routed.odb
  set release $::objects/counters_release_$label.txt
  set stalled $::objects/counters_stalled_$label.txt
  file delete $release
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set partial $::objects/6_counters_${label}_partial$attempt.odb
    set code [stage route.tcl [list ECO_INPUT $input ECO_OUTPUT $output ECO_RELEASE $release \
      ECO_STALLED $stalled ECO_PARTIAL $partial ECO_LABEL ${label}_$attempt]]
    switch $code {
      0 {
        return $output
      }
      3 {
        append_names $release [read_names $stalled]
      }
      4 {
        set input $partial
        file delete $release
        append_names $release [read_names $stalled]
      }
      default {
        utl::error FLW 996 "routing of $label stopped with status $code"
      }
    }
  }
  utl::error FLW 997 "routing of $label did not finish in four attempts"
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
