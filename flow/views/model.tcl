set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set corner_libs {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner, expected one of [dict keys $corner_libs]"
}

# LIBERTY
# Only this corner's cells are loaded. With several corners in one session,
# write_timing_model gives every model the slow corner's clock-to-output.
suppress_message STA 1212
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# PARASITICS
read_db $::env(DESIGN_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/iag_$corner.spef
# The extraction alone leaves the timer without parasitics.
read_spef $views/iag_$corner.spef
report_parasitic_annotation

# CONSTRAINTS
# The views take the func mode without port drivers and loads, which the
# integrating level sets for itself.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(IAG_SDC_MODE) func
set ::env(IAG_SDC_VIEWS) 1
set ::clock_tree_built 1
source $::env(IAG_SDC)
set_propagated_clock [all_clocks]

# TIMING MODEL
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set model $views/iag_$corner.lib
write_timing_model -library_name iag_$corner -cell_name iag $model

# The model lists the supply ports as signal inputs and leaves its area line
# without a semicolon. Both are mended here, and the supplies dropped as in
# the kit's own macro views, so that a top does not time them as signals.
set stream [open $model]
set text [read $stream]
close $stream
regsub -all {\n *pin\("?(VDD|VSS)"?\) \{[^\}]*\}} $text {} text
regsub {(\n *area : [0-9.]+) *\n} $text "\\1;\n" text
set stream [open $model w]
puts -nonewline $stream $text
close $stream
