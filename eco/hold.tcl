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
set tech [ord::get_db_tech]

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
  # Shapes keep their exact size: the router extends the ends of special
  # wiring by half a width unless it has a shape type, so these are core
  # wires. The router takes a box with odd sides both ways for no wire at
  # all, so such a patch grows by one unit.
  set swire [odb::dbSWire_create $net ROUTED]
  foreach part [wire_parts $wire] {
    if {[lindex $part 0] eq "via"} {
      lassign $part kind via x y
      odb::dbSBox_create $swire $via $x $y COREWIRE
    } else {
      lassign $part kind layer x1 y1 x2 y2
      if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
        incr x2
      }
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 COREWIRE
    }
    incr shapes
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
