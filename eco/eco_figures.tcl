# Timing and electrical figures of the ECO, functional mode, before the first pass and at the end

proc timing_figures {} {
  foreach corner {slow fast} {
    dict set figures "setup WNS $corner (ns)" [format %.3f [sta::worst_slack -max -scene $corner]]
    dict set figures "setup TNS $corner (ns)" [format %.3f [sta::total_negative_slack -max -scene $corner]]
    dict set figures "hold WNS $corner (ns)" [format %.3f [sta::worst_slack -min -scene $corner]]
  }
  dict set figures "slew violations (pins)" [sta::max_slew_violation_count]
  dict set figures "capacitance violations (pins)" [sta::max_capacitance_violation_count]
  # sta::max_fanout_violation_count crashed in a test session, so the report is counted.
  with_output_to_variable report { report_check_types -max_fanout -violators }
  dict set figures "fanout violations (pins)" [regexp -all -line {\(VIOLATED\)$} $report]
  return $figures
}
