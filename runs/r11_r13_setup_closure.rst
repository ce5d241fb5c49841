r11 to r13: setup after the new clock tree
==========================================

Run r11 is r10's flow (c9d2eda, committed as 7dcfb55) built again from a clean
folder. It gives r10's figures to the picosecond (setup -0.194 ns, TNS
-1.263 ns), so the flow repeats at 8 threads. Runs r12 and r13 change the
repair stages only. Placement, the tree and global routing settings are r10's.

Cause of r10's setup miss
-------------------------

After the tree, r11 read -0.173 ns at one endpoint and +0.055 ns at the next.
The worst path runs through 27 buffers of one load each, named by the
resizer's rebuffering:

::

     1    0.004    0.045    0.215    3.957 ^ rebuffer42622/X (sg13g2_buf_2)
     1    0.005    0.036    0.115    4.072 ^ rebuffer42621/X (sg13g2_buf_2)
     ...
     1    0.007    0.040    0.109    8.716 ^ rebuffer42652/X (sg13g2_buf_2)
     1    0.055    0.727    0.633    9.349 ^ _094155_/X (sg13g2_xor2_1)
                                     9.744   data arrival time
                                    -0.173   slack (VIOLATED)

Each buffer was added to take load off a side branch of another path and was
judged a gain on its own. Detailed placement already had one such chain of
21 cells and the tree stage added chains of 27 and 20 (``rebuffer`` cells of
one load feeding another). r08's post-route stage had shown the same on
extracted parasitics.

Cause of the 2.00 ns slew
-------------------------

The pin that r08 and r10 left over 1.2 ns is the output of ``_108241_``
(xor2_1) at (361, 767) um, whose only load is ``u_front.tile_beat_sum[7]``
at (370, 941) um. The net is 174 um long as placed, but it crosses SRAM row
R3 over ``u_tile_map.u_bank_a0``, which blocks the vertical layers, so the
router takes it round through a channel. repair_design judges a net by its
placement estimate, reads 36 fF and leaves it alone, both after the tree and
after routing, where it estimates every net that it visits again. The
extracted layout of r11 had 110 pins over a limit before the post-route
repair.

Changes
-------

=====  ==========================================================================
run    change
=====  ==========================================================================
r12    setup repair without rebuffering in detailed placement, after the tree and on
       the global routes; the SRAM input delay cells go in ahead of the setup repair
       after the tree, so that it sees them
r12    post-route: each net still over a slew or capacitance limit on the extraction
       gets a buffer (``flow/scripts/electrical.tcl``) before repair_design
r13    useful skew after the tree (``flow/scripts/useful_skew.tcl``): a capture flop
       of an endpoint within 0.3 ns gets its own clock buffer when the paths that it
       launches have 0.4 ns and its data pin 0.2 ns of hold to spare, two passes
r13    post-route in two rounds, each in its own session; the second is skipped when
       the first leaves nothing to repair; rebuffering is allowed again there, and
       chains of four or more single-load buffers are taken out and repaired without it
=====  ==========================================================================

Results
-------

Setup WNS at the slow corner through the flow (the tree stage on placement
estimates, global routes after their repair, then the flow's extraction, which
equals sign-off's):

=====================================  ==========  ==========  ==========
stage                                  r11         r12         r13
=====================================  ==========  ==========  ==========
after the tree and its repair          -0.173      +0.000      +0.000
global routes, after repair            -0.787      -0.974      -0.736
routed, extracted                      -0.679      -0.113      -0.233
after post-route round 1               -0.194      -0.140      +0.034
after round 2                          n/a         n/a         skipped
=====================================  ==========  ==========  ==========

=====================================  ==============  ==============  ==============
figure                                 r11             r12             r13
=====================================  ==============  ==============  ==============
setup WNS / TNS, sign-off (ns)         -0.194 / -1.26  -0.140 / -0.38  +0.035 / 0
hold WNS, fast corner, sign-off (ns)   +0.054          +0.039          +0.006
pins over a slew or cap limit          4               0               0
clock insertion / skew, routed (ns)    2.759 / 0.482   not measured    2.835 / 0.530
useful-skew buffers                    0               0               31
electrical buffers after routing       0               23              20
sign-off                               FAIL            FAIL            PASS
=====================================  ==============  ==============  ==============

In r12 the electrical buffering cleared every slew and capacitance miss,
and setup after the tree was met without a chain. The post-route round,
without rebuffering, could only swap pins and resize one cell, and the
reroute lost what it predicted: three endpoints stayed short at sign-off,
all deep arithmetic whose capture flop is clocked early.

In r13 the useful skew took those endpoints to +0.19 ns after routing. The
worst routed endpoints were then the eight copies of the clock gate of
``u_drain.g_entry[25]``, whose enable crosses band A through a string of
wire and fanout buffers (378 fF on one of them). The first post-route round
rebuffered them without a chain and left +0.034 ns, hold met at both
corners and no electrical miss, so the second round had nothing to repair.

Tool lines
----------

r12 tree stage, setup repair without rebuffering, then no chain left:

::

       0* | ... |   -0.385 |  -8.3 |  -8.8 |  96 | u_labeler.u_run_scan.read_total\[7\]$_DFFE_PN0P_/D
    final | ... |    0.067 |  -5.1 |   0.0 |   2 | u_sampler.u_ray_fit.fit_term\[30\]$_DFF_P_/D
    rebuffer cells 0, with one load 0, chains 0

r12 post-route round, sizing and pin swaps only (a repair without rebuffering
that the reroute then lost):

::

    routed       setup  -0.113 tns   -0.208 hold slow   0.127 hold fast   0.049 electrical 93
    electrical buffers: 23
       0* | ... |   -0.113 |  -4.8 |  -0.2 |   3 | u_sampler.u_ray_fit.fit_term\[29\]$_DFF_P_/D
    final | ... |   -0.051 |  -4.6 |  -0.1 |   2 | u_sampler.u_ray_fit.fit_term\[29\]$_DFF_P_/D

The same round tried on r12's routed database with the stock move list
(rebuffering included) predicted +0.076 ns with 18 new buffers.

r12 sign-off (``build/signoff/r12``):

::

    OPEN  slack  38 of 39 items passed
      fail setup/func/slow_1p08V_125C: -0.13973 ns (at least 0), u_sampler.u_ray_fit.prefix[1]$_DFF_P_/Q
      to u_sampler.u_ray_fit.fit_term[29]$_DFF_P_/D; 3 of 28438 endpoints miss, by 0.3849 ns in all

Its worst path is 35 cells of arithmetic in the ray fit, launched 0.266 ns
after its capture flop is clocked (2.481 against 2.215 ns of insertion).
That skew is what r13's useful skew takes back.

r13 sign-off (``signoff run signoff/sakata_gfd.toml -j 8 --record``), whose
figures are now those of ``runs/signoff.csv``:

::

    PASS  slack        39 of 39 items passed, 261 s
    PASS  clocks       16 of 16 items passed, 402 s
    PASS  drc          3 of 3 items passed, 4471 s
    SIGNOFF PASS sakata_gfd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks (``make checks``) pass on r13: the clock tree reads 2.835 ns
of insertion and 0.530 ns of skew, and hold cells take 1.32% of the
standard-cell area. ``make views-base`` passes on its layout. Not run on r13:
the ECO revision.
