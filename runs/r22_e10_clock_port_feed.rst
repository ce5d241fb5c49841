r22 and e10: the clock port feed
================================

Run r22 is the base revision of the mended RTL (616cb67) with the flow at
5a8e41c, built at 8 threads from an empty build folder up to the closing
passes by the flow at e937640, whose stages up to there are the same. Run e10
is the ECO revision's scripts (unchanged since 55c1e47) on r22's routed
layout. Both were judged by ``make signoff SIGNOFF_FLAGS=--record`` at
5a8e41c, which wrote their rows of ``runs/signoff.csv``.

The miss
--------

The tree builder puts a clock's roots where its sinks are and leaves the wire
from the port to them unbuffered. ``ring_clk`` enters at (1303, 1742) on the
north edge; its gate subtree's root ``clkbuf_0_ring_clk`` stands at
(877, 1008) and its register subtree's first delay buffer
``delaybuf_0_ring_clk`` at (1182, 1408), both in band B, 1,160 and 454 um
from the pin. The port's net carried 0.272 pF of wire, driven by the SDC's
``sg13g2_buf_4``.

Sign-off's slew items passed on r21 and e9. OpenSTA, which they run, passes
``set_max_transition -clock_path`` by, with the clock ideal or propagated: on
the own checks' small layout a clock pin at 0.04 ns was not reported against
a limit of 0.01 ns. Clock pins were therefore held to the data limit of
1.2 ns. The own check ``clock_slew`` (new, ``scripts/checks/clock_slew.tcl``)
holds every pin on a clock path to the SDC's 0.5 ns. On r21's layout, rebuilt
for this (below), with the parasitics of sign-off's electrical check
(``--only electrical``, own ``--out``)::

    clock-slew: func   slow_1p08V_125C  ring_clk    624 pins, worst 0.6103 ns at clkbuf_0_ring_clk/A (limit 0.50), 3 over
      over  0.6103 ns  clkbuf_0_ring_clk/A
      over  0.5868 ns  delaybuf_0_ring_clk/A
      over  0.5059 ns  ring_clk
    clock-slew: FAIL func slow_1p08V_125C ring_clk: 3 pins over 0.50 ns, worst clkbuf_0_ring_clk/A 0.6103 ns

The same three pins failed in ``shift``; at the typical and fast corners the
worst was 0.426 and 0.322 ns, and ``clk`` stayed at or under 0.135 ns (its
trunk starts 28 um from the pin). The first version of the check read
``slew_max``, which gave the port's falling edge (0.417 ns) where its rising
edge is 0.506 ns, and found two pins; it now takes the larger edge.

e9 was built again too, by ``make eco`` at e937640 on that rebuild (8
threads; passes 944, 828 and 665 s), and measured the same way with the ECO's
constraints: the same three pins, ``clkbuf_0_ring_clk/A`` 0.6104 ns,
``delaybuf_0_ring_clk/A`` 0.5869 ns and ``ring_clk`` 0.5060 ns, in both
modes. Its report gave e9's figures (108 instances touched, largest move
4.80 um). The rebuilt r21 was made by the first part of r22's build: the
same stages from synthesis to the closing passes, then the held-wire mend and
final stage at e937640 (``9_mend`` 78 s, final 70 s).

The feed
--------

A new stage after the closing passes, ``9_clock_port``
(``flow/scripts/clock_port.tcl``), gives a clock port whose farthest load is
over 50 um from its pin a ``sg13g2_buf_16`` beside the pin, which takes every
load of the port. While a net of that feed has a load over 450 um from its
driver, a repeater goes 450 um towards the farthest one and takes the loads
beyond half a stage. The nets are routed on the routed layout as in the
closing passes, extracted, and the stage stops if a pin of the feed is over
the limit. It is placed before the held-wire mend, which then checks its
routes against the clock trunk wires.

=========================  ==============  ==================  ==========================================
buffer                     cell            at (um)             drives
=========================  ==============  ==================  ==========================================
``clock_port_ring_clk_0``  sg13g2_buf_16   (1303.0, 1729.3)    ``clock_port_ring_clk_1``
``clock_port_ring_clk_1``  sg13g2_buf_16   (1127.8, 1400.5)    ``clock_port_ring_clk_2``,
                                                               ``delaybuf_0_ring_clk``
``clock_port_ring_clk_2``  sg13g2_buf_16   (947.8, 1132.1)     ``clkbuf_0_ring_clk``
=========================  ==============  ==================  ==========================================

On the stage's own extraction (slow) every pin of the feed read 0.041 to
0.086 ns. Tried first on r21's routed database before the post-route rounds
(4 threads, 12 minutes), it placed the same three buffers and routed them
with no violation. At the tree stage, on placement estimates, ring-to-ring
hold at the fast corner went from +0.074 to +0.109 ns in both modes.

Base: stages
------------

======================  =======  ================================================================
stage                   time s   result
======================  =======  ================================================================
synthesis               43
global placement        660
detailed placement      82
clock tree              93
routing                 1,799
post-route round 1      1,338
post-route round 2      201      stopped on GRT-0183 at ``net38089``, dropped, as in r21
closing passes          560,     pass 3 start: setup +0.023 ns, hold +0.088 ns (fast), as in r21
                        575, 79
clock port feed         475      3 buffers, 0 routing violations
held-wire mend          71       no net against a trunk wire
final, GDS              62, 10
======================  =======  ================================================================

The closing passes were built at e937640; ``make signoff`` at 5a8e41c built
the feed stage again (505 s), since its report's reading had changed, and its
database came out the same, so the mend and the final stage stood.

Base: sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` at 5a8e41c, 7 threads, beside the ECO
build::

    PASS  electrical   19 of 19 items passed, 251 s
    PASS  slack        39 of 39 items passed, 255 s
    PASS  clocks       16 of 16 items passed, 453 s
    PASS  drc          3 of 3 items passed, 3356 s
    OPEN  goals        4 of 6 items passed, 0 s
    SIGNOFF OPEN sakata_gfd (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

===========================  ====================  ====================
figure (sign-off's)          r21                   r22
===========================  ====================  ====================
verdict                      SIGNOFF OPEN, 28      SIGNOFF OPEN, 28
                             passed; goals open    passed; goals open
setup WNS, slow corner       +0.023 ns             +0.023 ns
hold WNS, fast corner        +0.088 ns             +0.088 ns
clock-pin slew, typical      74 ps                 74 ps
power, workload              70.62 mW              70.64 mW
standard-cell area           1,479,663 um2         1,479,799 um2
IR drop                      0.33% (4.0 mV)        0.33% (4.0 mV)
DRC markers                  0                     0
===========================  ====================  ====================

``make checks`` passed all seven:

==========================  ====================================  ====================================
check                       r21 (rebuilt)                         r22
==========================  ====================================  ====================================
clock-path transition       FAIL, 3 pins over 0.5 ns (above)      pass; worst ``ring_clk`` pin
                                                                  0.123 ns, ``clk`` 0.135 ns (slow)
clock tree, ``clk``         2.722 ns insertion, 0.476 ns skew     2.722 ns, 0.476 ns
clock tree, ``ring_clk``    1.572 ns insertion, 0.170 ns skew     1.376 ns, 0.097 ns
hold share                  1.60%                                 1.60%
grid current                25.9% (Metal1, ``VDD``)               25.9% (Metal1, ``VDD``)
outline                     2615.04 x 1742.58 um                  2615.04 x 1742.58 um, 57.64%
==========================  ====================================  ====================================

r21's column is from its own run record but for the first row.

ECO revision e10
----------------

Built by ``make signoff`` (three passes 927, 765 and 500 s, extractions 37 and
36 s, held-wire mend 75 s with no net to route, final stage and GDS 68 and
9 s), judged by its sign-off run (7 threads, beside the base's) and
``make eco-checks``::

    PASS  electrical   19 of 19 items passed, 183 s
    PASS  slack        39 of 39 items passed, 193 s
    PASS  frozen       5 of 5 items passed, 256 s
    PASS  clocks       16 of 16 items passed, 298 s
    PASS  drc          3 of 3 items passed, 3535 s
    SIGNOFF OPEN sakata_gfd_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

==================================  ==========  ==========  ==========
figure                              limit       e9          e10
==================================  ==========  ==========  ==========
verdict (sign-off)                              OPEN, 29    OPEN, 29
setup WNS, slow corner              0 ns        +0.026 ns   +0.027 ns
hold WNS, fast corner (60 ps)       0 ns        +0.068 ns   +0.068 ns
instances added                                 93          93
instances resized                               15          15
instances moved                                 8           8
base instances touched              5%          108         108 of
                                                (0.14%)     74,935 (0.14%)
largest move of a base cell         5 um        4.80 um     4.80 um
slew buffers                                    74          75
standard-cell area (sign-off)                   1,481,632   1,481,786
clock-path transition, worst        0.5 ns      0.610 ns   0.123 ns
==================================  ==========  ==========  ==========

The ECO repairs the same pins as on r21; its base holds three more
instances, the feed. ``make eco-checks`` passed the frozen check and all
seven own checks (``clk`` 2.722 ns insertion, 0.476 ns skew; ``ring_clk``
1.377 and 0.097 ns; hold share 1.60%).


Views
-----

``make views-base`` (8 threads, after the base's sign-off) and ``make
views-eco`` (7 threads, ``VIEWS_ECO`` given as an absolute path, beside the
rebuild of e9) passed every check. The models matched flat timing within
3.2 ps (slow ``ring_out`` clock to out: r22 2.0021 flat, 1.9990 model; e10
2.0071 and 2.0039), and the written constraints gave the database's slacks
(r22: slow setup 0.0232 ns, fast hold 0.0879 ns; e10: 0.0270 and 0.0679 ns).
``scripts/model_clock_paths.py`` on the base's models:

======  ==================  ==================  ==================
corner  ``clk`` ns          ``ring_clk`` ns     ``ring_clk`` in r21
======  ==================  ==================  ==================
slow    2.050 to 2.546      1.129 to 1.224      0.916 to 1.127
typ     1.321 to 1.654      0.726 to 0.797      0.634 to 0.776
fast    0.922 to 1.136      0.499 to 0.550      0.457 to 0.561
======  ==================  ==================  ==================

e10's models read the same within 2 ps. The ``ring_clk`` pin's load in the
slow model is 18.8 fF. ``make integration-pins`` was not run: the feed
changes no pin, and r22's pins come from the same placement as r21's.
