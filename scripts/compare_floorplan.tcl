# Pins and macros of a floorplan against a reference database: FLOORPLAN_ODB against REFERENCE_ODB
# Every pin box and every macro's origin and orientation must be equal. The die is compared too.

proc load {path} {
  if {![file readable $path]} {
    puts "FAIL cannot read $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc pins {block} {
  set result {}
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set result [$bterm getName] [lsort $boxes]
  }
  return $result
}

proc macros {block} {
  set result {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict set result [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $result
}

proc die {block} {
  set box [$block getDieArea]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set block [load $::env(FLOORPLAN_ODB)]
set reference [load $::env(REFERENCE_ODB)]
set failures 0

foreach {kind procedure} {pin pins macro macros} {
  set ours [$procedure $block]
  set theirs [$procedure $reference]
  set moved 0
  foreach name [lsort [dict keys $theirs]] {
    if {![dict exists $ours $name]} {
      puts "  $kind $name is missing"
      incr moved
    } elseif {[dict get $ours $name] ne [dict get $theirs $name]} {
      if {$moved < 5} {
        puts "  $kind $name: [dict get $ours $name], reference [dict get $theirs $name]"
      }
      incr moved
    }
  }
  foreach name [dict keys $ours] {
    if {![dict exists $theirs $name]} {
      puts "  $kind $name is not in the reference"
      incr moved
    }
  }
  puts [format "%-6s %4d compared, %4d differ" ${kind}s [dict size $theirs] $moved]
  incr failures $moved
}
if {[die $block] ne [die $reference]} {
  puts "  die [die $block], reference [die $reference]"
  incr failures
}

if {$failures} {
  puts "FAIL floorplan differs from $::env(REFERENCE_ODB) in $failures items"
  exit 1
}
puts "PASS pins, macros and die equal $::env(REFERENCE_ODB)"
