# fec_decoder power grid

# Connect cell and SRAM supplies
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Lay rails and straps over the core
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core_grid -layer met5 -width $strap_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Join the SRAMs' met4 rings to the met5 straps that cross them
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
pdngen

# Make supply pins of the met5 strap ends on the west and east die edges
# The grid is fed only there, as the integration's own straps will reach it.
set pin_length 2.0
set die [$block getDieArea]
set met5 [[[ord::get_db] getTech] findLayer met5]
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set pin_count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $met5} {
        continue
      }
      foreach {edge x0 x1} [list west [$die xMin] [expr {[$die xMin] + round($pin_length * $dbu)}] \
                                  east [expr {[$die xMax] - round($pin_length * $dbu)}] [$die xMax]] {
        if {[$wire xMin] <= $x0 && [$wire xMax] >= $x1} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $met5 $x0 [$wire yMin] $x1 [$wire yMax]
          $bpin setPlacementStatus FIRM
          incr pin_count
        }
      }
    }
  }
  puts "Supply pins of $net_name: $pin_count"
  if {$pin_count == 0} {
    error "pdn: no met5 strap of $net_name reaches the die edge"
  }
}
