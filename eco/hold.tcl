source [file dirname [file normalize [info script]]]/common.tcl

# HELD WIRES
# The detailed router moves the wires of nets next to the ones that it routes,
# whatever their wire type. So the route runs in a scratch copy of the block in
# which every net that is not routed again holds its wires as special wiring,
# which the router takes as fixed shapes (plan, section Functional ECO). This
# session writes that copy as DEF: the router is started from a DEF, since
# special nets made in a loaded database and routed there stop the router.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# The nets routed again are those without wires, and those that an earlier
# attempt routed or released, which keep their wires as regular wiring for the
# router to start from.
set released [dict create]
foreach name [read_names $::env(ECO_RELEASE)] {
  dict set released $name 1
}
set routed {}
set held 0
set shapes 0
set iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $released $name]} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend routed $name
    }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO hold: $held nets hold $shapes shapes as special wiring, [llength $routed] nets to route"
if {![llength $routed]} {
  utl::error FLW 981 "no net to route"
}
set stream [open $::env(ECO_ROUTE_LIST) w]
puts $stream [join $routed "\n"]
close $stream

# GUIDES
# The database's global routes of the nets to route: those of the incremental
# global route for the nets that lost their wires, and the base's for the
# others. The global router does not route nets that have wires, and it would
# not see the held wires of the copy as the database's own routes.
set stream [open $::env(ECO_HELD_GUIDES) w]
foreach name $routed {
  set guides [[$block findNet $name] getGuides]
  if {![llength $guides]} {
    utl::error FLW 980 "$name has no global route"
  }
  puts $stream "$name\n("
  foreach guide $guides {
    set box [$guide getBox]
    puts $stream "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
  }
  puts $stream ")"
}
close $stream
write_def $::env(ECO_HELD_DEF)
