# fec_decoder parasitic extraction at one corner

source flow/config.tcl
set corner $::env(EXTRACT_CORNER)
set rules $::env(EXTRACT_RULES)
set_thread_count $thread_count
file delete -force $build_dir/final/$corner.spef

read_db $build_dir/final/$design_name.odb

# Extract with the kit's rules for this corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $build_dir/final/$corner.spef
if {![file exists $build_dir/final/$corner.spef]} {
  error "extract: no parasitics were extracted for $corner"
}
puts "Wrote $build_dir/final/$corner.spef"
