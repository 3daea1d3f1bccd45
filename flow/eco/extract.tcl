foreach name {ECO_DATABASE ECO_SPEF RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "error: $name is not set"
    exit 1
  }
}

read_db $::env(ECO_DATABASE)

# The kit has one set of RC rules, so one extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
