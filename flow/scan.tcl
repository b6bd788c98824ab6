# fec_decoder scan flop swap

source flow/config.tcl
set out_dir $build_dir/scan
file mkdir $out_dir

read_db $build_dir/floorplan/$design_name.odb
source flow/views.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable_term [$block findBTerm scan_en]
if {$scan_enable_term eq "NULL" || [$scan_enable_term getNet] eq "NULL"} {
  error "scan: port scan_en is missing or unconnected"
}
set scan_enable_net [$scan_enable_term getNet]

# Replace each flop by its scan twin under the same name
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master_name]} {
    if {[regexp {__(df|edf|dl)} $master_name] && ![string match *dlclkp* $master_name] && ![string match *dlygate* $master_name] && ![string match *dlymetal* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  incr swapped
}
if {[llength $kept] > 0} {
  error "scan: sequential cells without a scan twin: [join [lrange $kept 0 9] {, }]"
}
global_connect
puts "Scan flops: $swapped"

write_db $out_dir/$design_name.odb
