# Small placed layouts for the own checks' self-test, one fault each
# LAYOUT_FAULT is none, skew, hold or rotated, and LAYOUT_OUT names the database to write.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set fault $::env(LAYOUT_FAULT)

set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] tiny]
set dbu [$block getDbUnitsPerMicron]

# Outline
# Eight flops and a buffer fill 60 x 40 um to about 29%. The rotated fault swaps the sides.
lassign {60.48 40.32} width height
if {$fault eq "rotated"} {
  lassign [list $height $width] width height
}
proc box {x0 y0 x1 y1} {
  return [odb::new_Rect {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $::dbu)}}]]
}
$block setDieArea [box 0 0 $width $height]
$block setCoreArea [box 1.92 3.78 [expr {$width - 1.92}] [expr {$height - 3.78}]]

# Cells
proc add_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# Clock: a port, one buffer and eight flops. The skew fault puts three delay cells in front
# of the last flop, and the hold fault adds twelve delay cells on no path at all.
set clock [odb::dbNet_create $block clk]
set port [odb::dbBTerm_create $clock clk]
$port setIoType INPUT
set pin [odb::dbBPin_create $port]
$pin setPlacementStatus PLACED
odb::dbBox_create $pin [[$db getTech] findLayer Metal3] 0 [expr {20 * $dbu}] [expr {round(0.3 * $dbu)}] \
  [expr {round(20.3 * $dbu)}]

set root [odb::dbNet_create $block clock_root]
connect [add_cell sg13g2_buf_8 clock_buffer 2.4 7.56] A $clock
connect [$block findInst clock_buffer] X $root
for {set i 0} {$i < 8} {incr i} {
  set x [expr {2.4 + 16.8 * ($i % 2)}]
  set y [expr {11.34 + 3.78 * ($i / 2)}]
  set flop [add_cell sg13g2_sdfrbpq_1 flop_$i $x $y]
  if {$fault eq "skew" && $i == 7} {
    set net $root
    for {set k 0} {$k < 3} {incr k} {
      set delay [add_cell sg13g2_dlygate4sd3_1 delay_$k [expr {12.0 + 4.32 * $k}] 7.56]
      connect $delay A $net
      set net [odb::dbNet_create $block delayed_$k]
      connect $delay X $net
    }
    connect $flop CLK $net
  } else {
    connect $flop CLK $root
  }
}
if {$fault eq "hold"} {
  for {set k 0} {$k < 12} {incr k} {
    add_cell sg13g2_dlygate4sd3_1 hold$k [expr {2.4 + 4.32 * ($k % 8)}] [expr {26.46 + 3.78 * ($k / 8)}]
  }
}

# Supply: one Metal5 strap of 2 um on each net
foreach {name type y} {VDD POWER 28.0 VSS GROUND 32.0} {
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  $net setSpecial
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire [[$db getTech] findLayer Metal5] [expr {round(1.92 * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round(36.0 * $dbu)}] [expr {round(($y + 2.0) * $dbu)}] STRIPE
}

write_db $::env(LAYOUT_OUT)
