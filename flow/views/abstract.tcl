set views $::env(VIEWS_DIR)
source $::env(SCRIPTS_DIR)/util.tcl

# DESIGN
# Liberty is read only to tell logic cells from fill, taps and decaps.
suppress_message STA 1212
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(DESIGN_FILE)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/iag.lef

# NETLISTS
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $views/iag.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/iag_power.v
