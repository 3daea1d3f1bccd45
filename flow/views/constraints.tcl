set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
if {$mode ni {func shift}} {
  error "unknown mode $mode, expected func or shift"
}

# DESIGN
# The reference registers of the port delays are chosen at the typical corner.
suppress_message STA 1212
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(DESIGN_FILE)
read_spef $views/iag_typical.spef

# CONSTRAINTS
unset -nocomplain ::env(SIGNOFF_MODE) ::env(IAG_SDC_VIEWS)
set ::env(IAG_SDC_MODE) $mode
set ::clock_tree_built 1
source $::env(IAG_SDC)
write_sdc -no_timestamp -digits 3 $views/iag_$mode.sdc
