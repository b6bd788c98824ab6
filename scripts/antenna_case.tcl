# Build a one-net test database for the antenna check
# A buf_1 drives the D pin of a dfxtp_1 1 mm away. From the gate the net
# climbs to met3, runs 500 um on met3, climbs to met4 and runs 500 um back to
# the driver, so the driver joins the gate's met3 only through met4. A diode_2
# beside the gate joins it on met1.
#   CASE_LEF   cell LEF to read (the flow's copy or the kit's)
#   CASE_KIND  long: as above; short: the same with the driver 40 um from the gate
#   CASE_OUT   database to write
# On the long case the gate's met3 has a side-area ratio of 6,377 against a
# limit of 2,774 with the diode's diffusion. Counting the diode's LEF gate
# area as gate area, as check_antennas does with the kit's LEF, gives 1,433.

foreach name {CASE_LEF CASE_KIND CASE_OUT} {
  if {![info exists ::env($name)]} {
    error "antenna_case: $name is not set"
  }
}
set kind $::env(CASE_KIND)
if {$kind ni {long short}} {
  error "antenna_case: CASE_KIND must be long or short, not $kind"
}
set ref $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $ref/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(CASE_LEF)
set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip antenna_case]
$block setDieArea [odb::new_Rect 0 0 1100000 20000]
proc find_master {name} {
  set master [$::db findMaster sky130_fd_sc_hd__$name]
  if {$master eq "NULL"} {
    error "antenna_case: no cell $name"
  }
  return $master
}
proc place {name master x} {
  set inst [odb::dbInst_create $::block [find_master $master] $name]
  $inst setLocation $x 0
  $inst setPlacementStatus PLACED
  return $inst
}
set driver_x [expr {$kind eq "long" ? 0 : 960000}]
set driver [place driver buf_1 $driver_x]
set flop [place flop dfxtp_1 1000000]
set diode [place diode diode_2 1010000]
set net [odb::dbNet_create $block long_net]
foreach {inst pin} [list $driver X $flop D $diode DIODE] {
  [$inst findITerm $pin] connect $net
}

# Draw the route
proc layer {name} { return [$::tech findLayer $name] }
proc via {name} { return [$::tech findVia $name] }
set gate_x 1001500
set y 1200
set climb_x [expr {($gate_x + $driver_x) / 2}]
incr driver_x 1200
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [layer li1] ROUTED
$encoder addPoint $gate_x $y
$encoder addTechVia [via L1M1_PR]
$encoder addTechVia [via M1M2_PR]
$encoder addTechVia [via M2M3_PR]
$encoder addPoint $climb_x $y
$encoder addTechVia [via M3M4_PR]
$encoder addPoint $climb_x 5000
$encoder addPoint $driver_x 5000
$encoder addTechVia [via M3M4_PR]
$encoder addTechVia [via M2M3_PR]
$encoder addTechVia [via M1M2_PR]
$encoder addTechVia [via L1M1_PR]
$encoder addPoint $driver_x $y
$encoder newPath [layer met1] ROUTED
$encoder addPoint $gate_x $y
$encoder addPoint 1010400 $y
$encoder addTechVia [via L1M1_PR]
$encoder addPoint 1010400 $y
$encoder end
rename $encoder ""
write_db $::env(CASE_OUT)
