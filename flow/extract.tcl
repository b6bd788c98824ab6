# fec_decoder parasitic extraction at one corner

source flow/config.tcl
set corner $::env(EXTRACT_CORNER)
set rules $::env(EXTRACT_RULES)
set database [expr {[info exists ::env(EXTRACT_DB)] ? $::env(EXTRACT_DB) : "$build_dir/final/$design_name.odb"}]
set spef_file [file dirname $database]/$corner.spef
set_thread_count $thread_count
file delete -force $spef_file

read_db $database

# Extract with the kit's rules for this corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef_file
if {![file exists $spef_file]} {
  error "extract: no parasitics were extracted for $corner"
}
puts "Wrote $spef_file"
