# sakata_gfd ECO revision, scan shift mode, read after flow/constraints/sakata_gfd_shift.sdc

# Hold uncertainty
# The 150 C mission profile needs 60 ps of hold uncertainty in place of the base revision's 40 ps.
set_clock_uncertainty -hold 0.06 [all_clocks]

# Design rules
# Data transition tightens from 1.2 ns to 0.75 ns. Clock paths keep 0.5 ns.
set_max_transition 0.75 [current_design]
set_max_transition 0.5 -clock_path [all_clocks]
