# Small placed layouts for the ECO check's self-test: a base, and ECOs of it with one fault each
# ECO_CASE is base, good, moved, share, macro or grid, and LAYOUT_OUT names the database to write.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set case $::env(ECO_CASE)

set db [ord::get_db]
set tech [$db getTech]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] tiny]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} { return [expr {round($value * $::dbu)}] }
$block setDieArea [odb::new_Rect 0 0 [dbu 240.0] [dbu 160.0]]
$block setCoreArea [odb::new_Rect [dbu 1.92] [dbu 3.78] [dbu 238.08] [dbu 156.22]]

# Macro: a block master of our own, 80 x 60 um
set macro_lib [odb::dbLib_create $db macros $tech]
set memory [odb::dbMaster_create $macro_lib memory]
$memory setType BLOCK
$memory setWidth [dbu 80.0]
$memory setHeight [dbu 60.0]
$memory setFrozen
set macro [odb::dbInst_create $block $memory u_memory]
$macro setOrient [expr {$case eq "macro" ? "MX" : "R0"}]
$macro setLocation [dbu 150.0] [dbu 90.0]
$macro setPlacementStatus FIRM

# Cells: 100 buffers in five rows of 20
# The good ECO adds two buffers, sizes one up and moves one by 2.4 um (4 of 101 instances). The
# moved fault moves one by 6.24 um, and the share fault adds six buffers (6 of 101).
proc add_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}
for {set i 0} {$i < 100} {incr i} {
  set x [expr {4.8 + 6.72 * ($i % 20)}]
  set y [expr {7.56 + 3.78 * ($i / 20)}]
  set master sg13g2_buf_2
  if {$case eq "good" && $i == 10} {
    set master sg13g2_buf_4
  }
  if {$case eq "good" && $i == 20} {
    set x [expr {$x + 2.4}]
  }
  if {$case eq "moved" && $i == 30} {
    set x [expr {$x + 6.24}]
  }
  add_cell $master cell_$i $x $y
}
set added [expr {$case eq "good" ? 2 : $case eq "share" ? 6 : 0}]
for {set k 0} {$k < $added} {incr k} {
  add_cell sg13g2_buf_2 eco_$k [expr {4.8 + 6.72 * $k}] 30.24
}

# Supply: Metal5 straps and a TopMetal1 strap on each net. The grid fault shortens one strap.
foreach {name type y} {VDD POWER 40.0 VSS GROUND 50.0} {
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  $net setSpecial
  set wire [odb::dbSWire_create $net ROUTED]
  set end [expr {$case eq "grid" && $name eq "VSS" ? 200.0 : 236.0}]
  odb::dbSBox_create $wire [$tech findLayer Metal5] [dbu 4.0] [dbu $y] [dbu $end] [dbu [expr {$y + 2.0}]] STRIPE
  odb::dbSBox_create $wire [$tech findLayer TopMetal1] [dbu [expr {$y + 60.0}]] [dbu 4.0] [dbu [expr {$y + 65.0}]] \
    [dbu 80.0] STRIPE
}

write_db $::env(LAYOUT_OUT)
