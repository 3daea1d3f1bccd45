source [file dirname [file normalize [info script]]]/common.tcl

# The database carries the base's routing layers, layer adjustments and the
# router's patches, so the router takes the base's arguments as they are.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# NETS OF AN EARLIER ATTEMPT
# The nets on which an earlier attempt stopped with DRT-1231, or that it left
# with violations, are routed again too.
foreach name [read_names $::env(ECO_RELEASE)] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "ECO: wires of $name removed for another attempt"
  }
}
file delete $::env(ECO_STALLED)

# DETAILED ROUTE
# After DRT-1231 the router keeps the aborted pass in memory, so the next
# attempt runs in a new session.
set drc_report $::env(REPORTS_DIR)/6_counters_drc_$::env(ECO_LABEL).rpt
file delete $drc_report
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(OR_SEED) -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {![llength $pins]} {
    utl::error FLW 991 "detailed route failed: $message"
  }
  set stalled {}
  foreach {match pin} $pins {
    set inst [$block findInst [file dirname $pin]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 992 "detailed route failed on $pin, which has no net"
    }
    lappend stalled [[$iterm getNet] getName]
  }
  append_names $::env(ECO_STALLED) $stalled
  append_names $::env(OBJECTS_DIR)/counters_rerouted.txt $stalled
  puts "ECO: DRT-1231 on [join $stalled {, }]"
  exit 3
}

# A route that ends with violations is kept, and the next attempt routes the
# nets of the violations again from it.
set markers [eco::router_markers $drc_report]
if {$markers} {
  set stream [open $drc_report r]
  set nets [regexp -all -inline {net:(\S+)} [read $stream]]
  close $stream
  set stalled {}
  foreach {match name} $nets {
    if {$name ni {VDD VSS}} {
      lappend stalled $name
    }
  }
  set stalled [lsort -unique $stalled]
  if {![llength $stalled]} {
    utl::error FLW 993 "the router left $markers violations on no signal net, see $drc_report"
  }
  append_names $::env(ECO_STALLED) $stalled
  append_names $::env(OBJECTS_DIR)/counters_rerouted.txt $stalled
  write_db $::env(ECO_PARTIAL)
  puts "ECO: $markers violations left on [join $stalled {, }]"
  exit 4
}
if {![design_is_routed]} {
  utl::error FLW 994 "the design has unrouted nets"
}
write_db $::env(ECO_OUTPUT)
