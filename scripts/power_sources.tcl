# Supply feed points for the static drop analysis

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set database_file [expr {[info exists ::env(SOURCES_DB)] ? $::env(SOURCES_DB) : "$build_dir/floorplan/fec_decoder.odb"}]
if {![file readable $database_file]} {
  puts "Error: $database_file does not exist"
  exit 1
}
read_db $database_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Print one feed point at the centre of each supply pin, as TOML for the sign-off configuration
foreach net_name {VPWR VGND} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    puts "Error: no supply pin $net_name"
    exit 1
  }
  set points {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "met5"} {
        puts "Error: $net_name pin on $layer, not met5"
        exit 1
      }
      lappend points [format {["met5", %.2f, %.2f]} \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  if {[llength $points] == 0} {
    puts "Error: $net_name has no pin boxes"
    exit 1
  }
  puts "sources.$net_name = \["
  foreach point [lsort -dictionary $points] {
    puts "  $point,"
  }
  puts "\]"
}
