g4: clock gates from synthesis with the hold multiplexers kept (trial to the tree stage)
========================================================================================

Trials g1 to g3 (``runs/g1_g3_synthesis_clock_gating.rst``) let Yosys gate the
registers with an enable and lost 0.41 to 0.49 ns in the ray fit after the
tree, because ABC mapped the whole flat netlist afresh once the hold
multiplexers were gone. In g4 every gated register keeps its hold multiplexer
as well. A small Yosys pass of the flow (``flow/scripts/gate_hold.cc``, run
right after ``clockgate``) gives each flop behind a new gate the gate's enable
back, so ABC maps r14's logic and only gains the enables as outputs to the
gates. The gate still stops the flop's clock. The sampler is gated too.

Synthesis leaves out the groups that the workload enables on most cycles, the
east ports (so that ``desc_tready`` and ``mask_tready`` end on registers
only) and the registers behind a gate of the RTL, so that no gate is clocked
by another. It stops when an exclusion matches nothing or a gate is clocked
by a gate. The floorplan keeps release 1.0's band heights (band A 131 rows,
band C 16 rows) with the frozen core. It joins only tied-low test enables to
``scan_en``, and it stops unless their count equals the number of gates in
synthesis's table. The run went from synthesis to ``7_cts.odb`` at 4 threads
on the flow of commit e0c96e4 (RTL 37531a0), in 21 minutes.

Synthesis tries
---------------

The ray fit was judged first, on the synthesized netlists alone. OpenSTA was
run at the slow corner with the flow's SDC and ideal clocks, after the
floorplan's ``remove_buffers`` and with no wires. The raw netlist is a poor
guide because of the buffers that ABC inserts: r14 reads -0.713 ns there and
g3 -0.572 ns. Slack at the ray fit's D pins, ns:

=================  =====  =====  =====  =====  =====
endpoint           r14    g3     t1     t2     g4
=================  =====  =====  =====  =====  =====
fit_term[29]       1.834  2.119  2.248  2.906  2.231
fit_term[30]       1.851  2.140  2.276  2.983  2.259
fit_term[28]       1.932  2.222  2.357  3.122  2.340
prefix_sum[22]     2.385  2.172  2.498  2.983  2.599
prefix_sum[21]     2.445  2.250  2.564  3.026  2.637
endpoints more     0      32     21     7      2
than 0.1 ns worse
than in r14
largest loss       0      0.261  0.325  0.398  0.175
=================  =====  =====  =====  =====  =====

* t1: every enable group gated (103 gates) with the hold multiplexers kept.
* t2: g4 with the ray fit kept as its own module through ABC
  (``SYNTH_KEEP_MODULES``) and flattened after it. Its worst is the best, but
  ``ray_done`` and ``clamped_any`` lose 0.40 and 0.37 ns, and the mapping no
  longer follows r14's. It was not taken further.
* g4: t1 with the exclusions below (90 gates).

The worst slack alone does not predict the tree stage: g3 reads 0.29 ns
better than r14 here and ended 0.41 ns short after the tree, on
``prefix_sum[22]``, whose path came out of placement 0.8 ns longer (7.16 ns
of data delay against 6.35 ns). The count of endpoints that lose against
r14 separates the trials better. In g4 only ``prefix[3]`` (0.175 ns) and
``ray_denominator[3]`` (0.122 ns) lose more than 0.1 ns, both with over 5 ns
of slack.

Groups left ungated
-------------------

The enable duty of each group comes from r14's sign-off workload
(``scripts/enable_duty.py`` on r14's ``final.v`` and ``activity/activity.tcl``).
Where a flop's D comes from a ``mux2`` that feeds back its Q, the duty is the
share of time the select picks new data. Otherwise the highest Q toggle rate
per cycle in the group is taken, which is only a lower bound. Of the 103
groups of t1, three are enabled on most cycles and one by construction:

=====================================================  =====  ==========
group (enable)                                         flops  duty
=====================================================  =====  ==========
``u_pixel_in`` column, line, frame (``placed``)        34     0.902
``u_labeler.u_run_scan`` per-beat (``scan_valid``)     27     0.902
``u_front.column_sum`` (``tile_valid``)                31     0.655
``u_ring.ring_shift`` (not ``ring_strobe``)            67     0.9999
=====================================================  =====  ==========

The ring's figure is the port's: ``ring_strobe`` is high 0.012% of the time.
With these, the east ports and the registers behind RTL gates out, synthesis
reports::

    419 objects.
    Kept the hold multiplexers of 1269 flops behind 90 clock gates.

In g4, 361 of the 1,269 gated flops have a duty measured through their
multiplexer and 908 only the Q bound. The flop-weighted mean is 0.25%.

Floorplan
---------

::

    Clock gates from synthesis joined to scan_en: 90 of 90
    Bands, south to north
      A    505212 um2 of cells,  495.2 um high,  491.4 um as derived
      B    548381 um2 of cells,  530.0 um high,  533.7 um as derived
      C     27363 um2 of cells,   60.5 um high,   60.5 um as derived

``scripts/compare_floorplan.tcl`` finds every pin box, macro origin and
orientation and the die of g4's ``2_floorplan.odb`` and ``7_cts.odb`` equal
to r14's. On g3's ``2_floorplan.odb`` it fails with 132 pins and 6 macros
moved (R2 and R3, 7.56 um north).

Tree stage
----------

The tree builder reports ``Clock gates: 325, copies: 1782`` and ``Gate leaf
buffers: 2107``. Repair ends with ``RSZ-0062`` as in r14, and the stage
reports ``wns max 0.000`` and ``tns max 0.000``. The figures below are the
flow's own at the tree stage (slow corner, placement estimate), power at the
typical corner with r14's workload (``scripts/power_estimate.tcl``):

=========================================  ===========  ===========  ===========
figure                                     r14          g3           g4
=========================================  ===========  ===========  ===========
WNS, TNS after the tree                    0.000, 0     -0.413,      0.000, 0
                                                        -1.28
ray fit, worst endpoint                    +0.235       -0.413       +0.241
``prefix_sum[22]``                         +0.364       -0.413       +0.370
insertion (``clock_segments.tcl``)         3.460 ns     3.482 ns     3.463 ns
skew (``clock_segments.tcl``)              0.488 ns     0.499 ns     0.505 ns
worst clock-pin slew, slow corner          0.119 ns     not read     0.114 ns
clock gates, gate copies                   235, 1,633   329, 1,807   325, 1,782
flops behind gates                         7,984        9,549        9,253
cell area at the tree stage                1,459,825    1,448,283    1,467,128
                                           um2          um2          um2
power estimate                             70.9 mW      not run      68.4 mW
=========================================  ===========  ===========  ===========

Area by class at the tree stage (``scripts/census.tcl``), where g4 differs:

=============================  ===============  ===============
class                          r14, n, um2      g4, n, um2
=============================  ===============  ===============
clock gates                    235, 7,249       325, 10,025
clock gate copies              1,633, 50,370    1,782, 54,965
gate leaf buffers              1,868, 44,061    2,107, 49,698
tree builder leaves            1,019, 17,304    783, 14,132
tree builder levels            427, 19,064      403, 17,997
placement buffers              9,834, 98,119    9,649, 95,167
logic                          39,167, 353,260  39,333, 353,823
all standard cells             72,437,          72,682,
                               1,459,825        1,467,128
=============================  ===============  ===============

The estimate takes every pin's activity by name from r14's workload. Each of
the 1,269 newly gated flops has its clock pin, its leaf buffer and its gate
copy's output set to its own clock's rate times the group's duty, and half the
duty as the share of time high (``ESTIMATE_DUTY``). By class against r14: flops
28.48 to 21.45 mW, tree leaves 15.00 to 12.57 mW, levels 13.29 to 12.89 mW,
gates and their leaf buffers 5.55 to 7.72 mW. The data cells read 7.18 mW
against 2.04 mW, because ABC's new cell names no longer match r14's
activity, so that class is not measured. Its logic is r14's, which drew
0.93 mW at sign-off. Held at r14's 2.04 mW, the estimate is 63.3 mW. With
every group that has only a Q bound put at 25% duty, it is 65.4 mW.

Cell area grows by 7,300 um2 at the tree stage (0.5%), because the kept
multiplexers save nothing and each new gate brings copies and 8x leaf
buffers. g3, which dropped them, was 11,500 um2 below r14. From r14's routed 1,481,082 um2 that points to about 1,488,000 um2
against the 1,455,000 um2 goal.

Checks of the new steps
-----------------------

Each stop was seen to fire on a bad input in a scratch copy: an exclusion
pattern that matches nothing (``Assertion failed: selection contains 0
elements``), the registers behind RTL gates left in (``Assertion failed:
selection is not empty: @gated_clocks %x:+[CLK] t:sg13g2_slgcp_1 %i``), and
a group table one line short (``FLW-0018 synthesis inserted 89 clock gates,
90 had a tied SCE``). The floorplan comparison fails on g3 as above.

Not run
-------

Routing, the post-route rounds, sign-off (setup and hold in both modes at
every corner, power, clocks and port skew, equivalence, gate simulation),
the scan shift simulation and the four-state check on the netlist were not
run. The power figure is an estimate. Its data-cell class is unmatched, and
908 gated flops rest on a lower bound of their duty. The floorplan comparison
is a separate script and not yet part of ``scripts/check_floorplan.tcl`` in
CI, which would need release 1.0's pin and macro table committed. DR-32,
DR-33 and DR-37 stay open. The area goal is missed by more than in r14.
