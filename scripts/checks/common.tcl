# Arguments, failure and the slow-corner views for the OpenROAD checks

# OpenROAD passes no arguments to its command file, so each check restarts itself from
# the shell with them in CHECK_ARGS.
proc check_args {name usage count} {
  set ::check_name $name
  set words [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : {}}]
  if {[llength $words] < $count} {
    fail "usage: $usage"
  }
  return $words
}

proc fail {message} {
  puts "$::check_name: FAIL $message"
  exit 1
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

proc open_database {odb} {
  if {[catch {read_db [readable $odb]} message]} {
    fail "cannot read $odb: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "$odb holds no design"
  }
  return $block
}

# Standard cells and every macro in the design at 1.08 V and 125 C, with the platform's
# wire RC for estimated parasitics.
proc read_slow_corner {block} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_liberty [readable $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [[$inst getMaster] getName]
    }
  }
  foreach macro [lsort -unique $macros] {
    read_liberty [readable $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib]
  }
  source [readable $platform/setRC.tcl]
}

proc um2 {master} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Fill, decap, taps and end caps are left out of cell area, as sign-off leaves them out, and
# so are the antenna diodes that routing adds, which only makes the checks' shares stricter.
proc physical_only {master} {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return 1
  }
  return [regexp {_(fill|decap|tap|antenna)} [$master getName]]
}
