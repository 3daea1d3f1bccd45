source [file join [file dirname [info script]] .. .. flow eco checks.tcl]

proc fail {message} {
  puts "FAIL eco: $message"
  exit 1
}

switch $::env(ECO_CHECK) {
  chains {
    set platform [file join $::env(FLOW_HOME) platforms asap7]
    read_lef [file join $platform lef asap7_tech_1x_201209.lef]
    read_lef [file join $platform lef asap7sc7p5t_28_L_1x_220121a.lef]
    foreach lib {asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib} {
      read_liberty [file join $platform lib NLDM $lib]
    }
    read_def $::env(DESIGN_FILE)
    if {[catch {eco::read_chains $::env(CHAINS)} chains]} {
      fail $chains
    }
    lassign [eco::trace_chains [ord::get_db_block] $chains] faults members
    if {[llength $faults]} {
      fail [join $faults {; }]
    }
    puts "PASS eco: [dict size $chains] chains traced through [llength $members] cells"
  }
  markers {
    if {[catch {eco::router_markers $::env(REPORT)} count]} {
      fail $count
    }
    if {$count} {
      fail "the router left $count violations in $::env(REPORT)"
    }
    puts "PASS eco: no router violations in $::env(REPORT)"
  }
  default {
    fail "unknown check $::env(ECO_CHECK), expected chains or markers"
  }
}
