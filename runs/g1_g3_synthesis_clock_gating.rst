g1 to g3: clock gates from synthesis (trials, not adopted)
==========================================================

In r13, 4,722 flip-flops were clocked every cycle of the workload and drew
25.8 mW of its 86.7 mW (``runs/r13_power_and_cells.rst``). Of these, 1,684
are registers with an enable that the RTL does not gate, held by a
multiplexer from Q (Yosys's ``$_DFFE_*`` and ``$_SDFFCE_*`` cells). These trials
let synthesis gate them: Yosys ``clockgate -pos sg13g2_slgcp_1
GATE:CLK:GCLK -tie_lo SCE -min_net_size 4`` ahead of flip-flop mapping, with
the floorplan stage joining each new gate's test enable to ``scan_en``, and
the outline held at its frozen size. The trials ran from synthesis to the
tree stage at 4 threads, in scratch copies of the tree on the flow of r14
(commit 29b1436).

======  ===============================  ===========  =========  ===========  =============
trial   change                           gates added  WNS after  insertion,   skew,
                                                      the tree   estimate     estimate
======  ===============================  ===========  =========  ===========  =============
g1      gating, first tree trial (v1)    103          -0.474 ns  3.540 ns     0.586 ns
g2      gating, r14's tree               103          -0.485 ns  3.500 ns     0.532 ns
g3      g2 with the sampler left out     94           -0.413 ns  3.482 ns     0.499 ns
r14     no gating (reference)            0            0.000 ns   3.460 ns     0.488 ns
======  ===============================  ===========  =========  ===========  =============

Insertion and skew are ``scripts/clock_segments.tcl`` on the tree-stage
database with placement estimates (slow corner), which read 0.5 ns above
the routed figure in r13 and r14.

Cause
-----

Every trial ended the tree stage with setup violations in the ray fit that
repair could not mend (RSZ-0062)::

    u_sampler.u_ray_fit.fit_term[30]$_DFF_P_/D   9.78  10.26  -0.48 (VIOLATED)    g2
    u_sampler.u_ray_fit.prefix_sum[22]$_SDFF_PP0_/D  9.83  10.24  -0.41 (VIOLATED)    g3

The path from ``prefix[1]`` to ``fit_term[30]`` takes 6.45 ns of data delay
in r14 and 7.12 ns in g2. Neither end is gated. Without the hold
multiplexers, ABC mapped the whole netlist afresh, and the ray fit came out
slower. Leaving the sampler's enables ungated (g3, by ``dffunmap -ce-only`` on
its cells ahead of ``clockgate``) kept the ray fit's registers as they were,
but not its mapping.

The power of a gated netlist could not be estimated at the tree stage:
``scripts/power_estimate.tcl`` sets each clock pin to the toggle rate that
r13's workload measured, so newly gated flops still count as clocked every
cycle. The newly gated flops drew 8.6 mW in r13, against about 225 added gate
copies at about 2.1 uW each.

Review
------

The change was reviewed before a routed trial, and the findings are DR-31 to
DR-37 of the design review. The worst is DR-31: the floorplan sizes the bands
from cell area by unit, so g3's smaller band B moved rows R2 and R3 and 132
of the 159 pins by 7.56 um. A gated revision must freeze the bands with the
outline first.

Not run or not checked: routing, sign-off and the gate-level and scan
simulations of any trial. The power target stays open (r14: 70.27 mW against
65.0 mW), and gating with a ray fit that keeps its timing, frozen bands and
measured enable duties is the next attempt.
