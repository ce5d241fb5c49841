r16: clock gates from synthesis on r15's flow (trial, not adopted)
==================================================================

Run r16 is the second version of clock gating from synthesis (trial g4,
``runs/g4_synthesis_clock_gating.rst``) on the flow of r15
(``runs/r15_packed_groups_and_skew_cap.rst``), merged as commit 3034c8d and
built at 4 threads from an empty build folder, RTL 37531a0. Synthesis put 90
gates in front of 1,269 flops that keep their hold multiplexers. It was the
first routed run of the gating, which the design review asks for before the
specification states it (DR-32, DR-38).

=================  =========
stage              wall time
=================  =========
synthesis          59 s
floorplan          10 s
global placement   876 s
detailed place.    119 s
clock tree         125 s
routing            2,769 s
post-route 1       2,394 s
post-route 2       2,125 s
final and GDS      114 s
=================  =========

The floorplan equals release 1.0's in pins, macros and die
(``scripts/compare_floorplan.tcl``), and 90 of 90 test enables were joined to
``scan_en``.

Results
-------

Setup at the slow corner, the flow's estimate or extraction, ns:

=========================================  ========  ========  ========
point                                      r14       r15       r16
=========================================  ========  ========  ========
after the tree (placement estimate)        0.000     0.000     0.000
after global-route repair (estimate)       -0.707    -0.906    -0.283
routed, before the post-route rounds       -0.090    -0.188    -0.338
after round 1, routed again                +0.038    -0.187    -0.664
final                                      +0.038    -0.153    -0.243
=========================================  ========  ========  ========

The global-route estimate was 0.6 ns better than r15's, but the routed
layout was worse, and the first post-route round lost 0.33 ns. It started
from an estimate that put the drain's gate enables at -1.16 ns::

    0*  |  ...  |   -1.158 |  -8.2 | -8.9 |  20 | u_drain.g_entry\[30\].u_entry_gate.u_cell_copy_785/GATE

and ended at +0.085 ns on its estimate. The final layout fails on 7 gate
copies of ``u_drain.g_entry[30]`` (-0.243 to -0.142 ns), the same hazard as
in r15. The ray fit and the merge root meet setup.

================================  ==============  ==============  ==============
figure                            r14             r15             r16
================================  ==============  ==============  ==============
clock gates and copies            235 + 1,633     235 + 1,536     325 + 1,652
gate leaf buffers                 1,868           1,771           1,977
standard-cell area (census)       1,481,082 um2   1,456,609 um2   1,461,650 um2
design area after the tree        2,564,211 um2   2,538,084 um2   2,543,921 um2
power, workload, typical corner   70.27 mW        69.27 mW        61.02 mW
================================  ==============  ==============  ==============

The power is sign-off's power check alone (``signoff run
signoff/sakata_gfd.toml --only power``, 303 s), on r16's final layout with
the workload's activity from its own netlist, so the gates' duties are
measured here, not estimated (DR-33, DR-41). By class (``scripts/power_table.py``):

=====================================  ===============  ===============
class                                  r15              r16
=====================================  ===============  ===============
flip-flops clocked every cycle         4,722, 25.59 mW  3,460, 18.55 mW
flip-flops, gated                      7,984, 2.90 mW   9,246, 3.16 mW
clock tree builder leaves              1,009, 14.40 mW  771, 12.05 mW
clock tree builder levels              413, 12.79 mW    419, 13.02 mW
clock gates and copies                 1,771, 4.03 mW   1,977, 4.48 mW
gate leaf buffers                      1,771, 1.00 mW   1,977, 1.14 mW
all                                    69.27 mW         61.02 mW
=====================================  ===============  ===============

The 1,262 flops no longer clocked every cycle save 7.0 mW at their clock pins and 2.4 mW in
the tree's leaves, and their 206 gates and copies with leaf buffers cost
0.6 mW. This meets the 65.0 mW goal with 4.0 mW to spare, on the workload
described in the README. The cell area is 6,650 um2 over its goal, since
the kept multiplexers save nothing.

ECO revision on r16 (e5)
------------------------

The ECO scripts (``make eco`` at 4 threads) were run on r16's layout to see
whether passes on extracted parasitics close it, as they closed r15's in e4.
At the start of each pass, on the extraction of the pass before (slow corner
for setup, fast for hold with the ECO's 60 ps, transitions against its
0.75 ns):

========  ==========  ==========  ===========
pass      setup WNS   hold WNS    slew misses
========  ==========  ==========  ===========
1         -0.243 ns   +0.071 ns   114 pins
2         +0.080 ns   +0.069 ns   13 pins
3         +0.115 ns   +0.069 ns   1 pin
========  ==========  ==========  ===========

The passes took 1,368, 1,357 and 771 s. The first pass alone took setup from
-0.243 to +0.080 ns. After the held-wire mend and the final stage, the ECO's
own report (flow extraction) reads setup +0.115 ns (TNS 0), hold +0.069 ns
at the fast corner, no slew miss, 122 instances added and 4 resized, 126 of
73,945 touched (0.17%), and a largest move of 4.48 um. Its frozen check and
sign-off were not run.

Not run on r16: the full sign-off (setup fails in the flow's own extraction,
which equals sign-off's), the gate-level and scan simulations, the views.
