# Largest difference in ps allowed between a model arc and flat timing.
set tolerance 10.0

# The sign-off SDC's port driver and load, on both sides of the comparison.
set driver BUFx4_ASAP7_75t_R
set load 5

set corner $::env(VIEW_CORNER)
set top [expr {[info exists ::env(VIEW_TOP)] ? $::env(VIEW_TOP) : "iag"}]
if {[info exists ::env(VIEW_PORTS)]} {
  set checked $::env(VIEW_PORTS)
} else {
  set checked {
    seg_valid seg_data[0] seg_data[511] grant_valid grant_chan[0] grant_chan[1] grant_chan[2]
    grant_chan[3] grant_chan[4] grant_chan[5] egr_out[0] egr_out[575]
    word_valid word_data[0] word_data[511] word_d1_err egr_in[0] egr_in[575]
    ahb_hsel ahb_hwdata[0] ahb_hwdata[9] ahb_hreadyout ahb_hrdata[0] ahb_hresp
    scan_out[0]
  }
}

proc fail {message} {
  puts "FAIL views: $message"
  exit 1
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# FILES
foreach name {MODEL_LIB NETLIST SPEF SDC CELL_LIBS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$corner: $name is not set"
  }
}
foreach file [list $::env(MODEL_LIB) $::env(NETLIST) $::env(SPEF) $::env(SDC) {*}$::env(CELL_LIBS)] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "$corner: $file is missing or empty"
  }
}

# LIBERTY
foreach lib $::env(CELL_LIBS) {
  read_liberty $lib
}
if {[catch {read_liberty $::env(MODEL_LIB)} message]} {
  fail "$corner: cannot read $::env(MODEL_LIB): $message"
}
set cell [get_lib_cells -quiet */$top]
if {[llength $cell] != 1} {
  fail "$corner: $::env(MODEL_LIB) holds no cell $top"
}

# MODEL ARCS
# The clock of every clock-to-output and setup arc, by port.
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  set role [$arc_set role]
  if {$role eq "Reg Clk to Q"} {
    dict set arcs [[$arc_set to] name] clock_to_output [[$arc_set from] name]
  } elseif {$role eq "setup"} {
    dict set arcs [[$arc_set to] name] setup [[$arc_set from] name]
  }
}

set directions {}
set buses {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set direction [sta::liberty_port_direction $port]
  if {[$port is_bus]} {
    set indices {}
    set bits [$port member_iterator]
    while {[$bits has_next]} {
      set bit [$bits next]
      dict set directions [$bit name] $direction
      regexp {\[([0-9]+)\]$} [$bit name] -> index
      lappend indices $index
    }
    $bits finish
    dict set buses [$port name] [list $direction [tcl::mathfunc::max {*}$indices] [tcl::mathfunc::min {*}$indices]]
  } else {
    dict set directions [$port name] $direction
  }
}
$ports finish

# Every output is launched by a clock
set silent {}
dict for {name direction} $directions {
  if {$direction eq "output" && ![dict exists $arcs $name clock_to_output]} {
    lappend silent $name
  }
}
if {[llength $silent]} {
  puts "FAIL views: $corner: outputs without a clock-to-output arc: [lrange $silent 0 9]"
  exit 1
}

set faults {}
set compared {}
foreach name $checked {
  if {![dict exists $directions $name]} {
    lappend faults "$corner $name: no such port in the model"
    continue
  }
  set arc [expr {[dict get $directions $name] eq "output" ? "clock_to_output" : "setup"}]
  if {![dict exists $arcs $name $arc]} {
    lappend faults "$corner $name: the model has no $arc arc"
    continue
  }
  lappend compared $name $arc [dict get $arcs $name $arc]
}

if {![llength $compared] && ![llength $faults]} {
  fail "$corner: no port to compare"
}

# Each port's figure for a rise and a fall at the port: arrival after the
# clock edge for an output, and for an input the latest arrival before the
# capturing edge that meets setup.
proc measure {compared} {
  set figures {}
  foreach {name arc clock} $compared {
    set port [get_ports $name]
    foreach transition {rise fall} {
      if {$arc eq "clock_to_output"} {
        set path [lindex [find_timing_paths -${transition}_to $port -path_delay max] 0]
      } else {
        set path [lindex [find_timing_paths -${transition}_from $port -path_delay max] 0]
      }
      if {$path eq "" || [$path is_unconstrained]} {
        dict set figures $name $transition ""
      } elseif {$arc eq "clock_to_output"} {
        dict set figures $name $transition [ps [$path data_arrival_time]]
      } else {
        dict set figures $name $transition \
          [ps [expr {[$path data_arrival_time] - [$path target_clk_delay] + [$path margin]}]]
      }
    }
  }
  return $figures
}

proc port_conditions {compared} {
  global driver load
  set_driving_cell -lib_cell $driver -pin Y [all_inputs]
  set_load $load [all_outputs]
  foreach {name arc clock} $compared {
    if {$arc eq "clock_to_output"} {
      set_output_delay 0 -clock $clock [get_ports $name]
    } else {
      set_input_delay 0 -clock $clock [get_ports $name]
    }
  }
}

# MODEL TIMING
# The model is instantiated in a wrapper of its own ports, before the netlist
# is read, because a Verilog module of the same name would take its place.
set scalars [dict keys [dict filter $directions script {name direction} {expr {![string match {*\[*} $name]}}]]
set wrapper [file tempfile wrapper_path .v]
puts $wrapper "module views_wrapper ([join [concat $scalars [dict keys $buses]] {, }]);"
foreach name $scalars {
  puts $wrapper "  [dict get $directions $name] $name;"
}
dict for {name bus} $buses {
  lassign $bus direction high low
  puts $wrapper "  $direction \[$high:$low\] $name;"
}
set connections {}
foreach name [concat $scalars [dict keys $buses]] {
  lappend connections ".$name\($name\)"
}
puts $wrapper "  $top u_model ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_path
file delete $wrapper_path
link_design views_wrapper

# The figures do not depend on the period, so every clock of the model takes 10 ns.
set model_clocks [lsort -unique [lmap {name arc clock} $compared {set clock}]]
foreach clock $model_clocks {
  create_clock -name $clock -period 10000 [get_ports $clock]
}
set_propagated_clock [all_clocks]
port_conditions $compared
set model [measure $compared]

# FLAT TIMING
read_verilog $::env(NETLIST)
if {[catch {link_design $top} message]} {
  fail "$corner: cannot link $top from $::env(NETLIST): $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "$corner: cannot read $::env(SPEF): $message"
}

# Tie cells and unloaded outputs leave about 1% of the drivers without
# parasitics. Far more means the SPEF is of another layout.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  fail "$corner: no parasitic annotation report for $::env(SPEF)"
}
set nets [llength [get_nets *]]
puts "$corner: $unannotated of $nets nets without parasitics"
if {$unannotated > 0.05 * $nets} {
  fail "$corner: $unannotated of $nets nets have no parasitics in $::env(SPEF)"
}

# The block's own constraints as the model was written from them. The model
# leaves out derates and port delays, and uncertainty has no part in its arcs.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(IAG_SDC_MODE) func
set ::env(IAG_SDC_VIEWS) 1
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
set_clock_uncertainty 0 [all_clocks]

# The SDC names its clocks after their ports, which the model's arcs give.
foreach clock $model_clocks {
  set source [get_full_name [get_property [get_clocks -quiet $clock] sources]]
  if {$source ne $clock} {
    fail "$corner: no clock $clock on the port $clock in $::env(SDC)"
  }
}
port_conditions $compared
set flat [measure $compared]

# COMPARISON
puts [format "%-8s %-16s %-16s %-5s %9s %9s %7s" corner port arc edge model flat diff]
foreach {name arc clock} $compared {
  foreach transition {rise fall} {
    set model_figure [dict get $model $name $transition]
    set flat_figure [dict get $flat $name $transition]
    if {$model_figure eq "" && $flat_figure eq ""} continue
    if {$model_figure eq "" || $flat_figure eq ""} {
      lappend faults "$corner $name $arc $transition: model [expr {$model_figure eq "" ? "none" : [format %.1f $model_figure]}], flat [expr {$flat_figure eq "" ? "none" : [format %.1f $flat_figure]}]"
      continue
    }
    set difference [expr {$model_figure - $flat_figure}]
    puts [format "%-8s %-16s %-16s %-5s %9.1f %9.1f %7.1f" $corner $name $arc $transition $model_figure $flat_figure $difference]
    if {abs($difference) > $tolerance} {
      lappend faults [format "%s %s %s %s: model %.1f ps, flat %.1f ps, %.1f ps apart, over the %.1f ps tolerance" \
        $corner $name $arc $transition $model_figure $flat_figure $difference $tolerance]
    }
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "FAIL views: $fault"
  }
  exit 1
}
puts "PASS views: $corner model within $tolerance ps of flat timing on [expr {[llength $compared] / 3}] ports"
