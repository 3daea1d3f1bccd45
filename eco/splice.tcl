source [file dirname [file normalize [info script]]]/common.tcl

# SPLICE
# The wires that the router made in the scratch copy are copied, net by net,
# into the database, whose other wires stay as they were.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scratch_db [odb::dbDatabase_create]
odb::read_db $scratch_db $::env(ECO_SCRATCH_OUTPUT)
set scratch [[$scratch_db getChip] getBlock]

# A wire as text, opcode by opcode: layers, vias and rules by name, points and
# patch offsets by value, and junctions by the order of the point that they
# branch from, so that wires in two databases compare equal.
proc wire_text {wire} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set order [dict create]
  set count 0
  set lines {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    set line $opcode
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      lappend line [[$decoder getLayer] getName] [$decoder getWireType]
      if {$opcode != $odb::dbWireDecoder_PATH} {
        lappend line [dict get $order [$decoder getJunctionValue]]
      }
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lappend line {*}[$decoder getPoint]
      dict set order [$decoder getJunctionId] [incr count]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend line {*}[$decoder getPoint_ext]
      dict set order [$decoder getJunctionId] [incr count]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend line [[$decoder getVia] getName]
      dict set order [$decoder getJunctionId] [incr count]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend line [[$decoder getTechVia] getName]
      dict set order [$decoder getJunctionId] [incr count]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lappend line {*}[lmap k {0 1 2 3} {$wire getData [expr {$index + $k}]}]
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      lappend line [[[$decoder getRule] getNonDefaultRule] getName]
    } elseif {$opcode in [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM]} {
      continue
    } else {
      utl::error FLW 989 "wire opcode $opcode is not compared"
    }
    lappend lines $line
  }
  odb::delete_dbWireDecoder $decoder
  return [join $lines "\n"]
}

# Copies a wire between databases by its opcodes. Junctions are renumbered,
# and layers, vias and rules are found by name.
proc copy_wire {source net} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $source
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        set type [$decoder getWireType]
        if {$opcode != $odb::dbWireDecoder_PATH} {
          set junction [dict get $junctions [$decoder getJunctionValue]]
        }
        set rule {}
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          $decoder next
          set rule_name [[[$decoder getRule] getNonDefaultRule] getName]
          set ndr [$block findNonDefaultRule $rule_name]
          if {$ndr eq "NULL"} {
            utl::error FLW 982 "[$net getName]: non-default rule $rule_name is not in the database"
          }
          set rule [$ndr getLayerRule $layer]
        }
        switch -- $opcode \
          $odb::dbWireDecoder_PATH {$encoder newPath $layer $type {*}$rule} \
          $odb::dbWireDecoder_JUNCTION {$encoder newPath $junction $type {*}$rule} \
          $odb::dbWireDecoder_SHORT {$encoder newPathShort $junction $layer $type {*}$rule} \
          $odb::dbWireDecoder_VWIRE {$encoder newPathVirtualWire $junction $layer $type {*}$rule}
      } \
      $odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y extension
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
      } \
      $odb::dbWireDecoder_VIA {
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} {
          utl::error FLW 983 "[$net getName]: via [[$decoder getVia] getName] is not in the database"
        }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        set via [$tech findVia [[$decoder getTechVia] getName]]
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
      } \
      $odb::dbWireDecoder_RECT {
        # The Tcl binding of getRect takes no output arguments; the four
        # offsets follow the opcode in the wire's data.
        set index [$decoder getJunctionId]
        $encoder addRect {*}[lmap k {0 1 2 3} {$source getData [expr {$index + $k}]}]
      } \
      $odb::dbWireDecoder_ITERM - \
      $odb::dbWireDecoder_BTERM {} \
      default {
        utl::error FLW 984 "[$net getName]: wire opcode $opcode is not copied"
      }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
  odb::delete_dbWireDecoder $decoder
}

set copied 0
foreach name [read_names $::env(ECO_ROUTE_LIST)] {
  set net [$block findNet $name]
  set source_net [$scratch findNet $name]
  if {$net eq "NULL" || $source_net eq "NULL"} {
    utl::error FLW 985 "$name: no such net in both databases"
  }
  if {[$source_net getWire] eq "NULL"} {
    # An attempt that ended with violations may leave a net without wires,
    # which the next attempt routes.
    if {$::env(ECO_SPLICE_FINAL)} {
      utl::error FLW 988 "$name: no routed wire to copy"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  copy_wire [$source_net getWire] $net
  if {[wire_text [$net getWire]] ne [wire_text [$source_net getWire]]} {
    utl::error FLW 986 "$name: the copied wire differs from the routed one"
  }
  incr copied
}
puts "ECO splice: wires of $copied nets copied from the scratch route, opcode by opcode equal"
append_names $::env(OBJECTS_DIR)/counters_rerouted.txt [read_names $::env(ECO_ROUTE_LIST)]
if {$::env(ECO_SPLICE_FINAL) && ![design_is_routed]} {
  utl::error FLW 987 "the design has unrouted nets"
}
write_db $::env(ECO_OUTPUT)
