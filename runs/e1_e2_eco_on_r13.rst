e1 and e2: the hold-and-transition ECO on r13
==============================================

Run e1 is the ECO revision (``make eco``, three passes, commit 897a9ba) on
the routed, signed-off base of run r13 (RTL 37531a0, flow 618a83b). The
ECO's constraints read after the base's: hold uncertainty 60 ps in place of
40 ps, data transition 0.75 ns in place of 1.2 ns, clock paths 0.5 ns. Built
at 8 threads in 45 minutes. Its sign-off failed on one short. Run e2 (commit
d9cb886) is e1 with a held-wire mend stage after the third pass, which
routed that one net again.

.. image:: e2_eco_layout.png

ECO layout (``make eco-picture``: ``scripts/gds_image.py`` with the boxes that
``scripts/checks/eco_frozen.tcl`` writes, reduced to 64 colours). Added
instances in red and resized ones in violet, each drawn at least 12 pixels
wide; signal wires from 100 um.

What the base leaves under the ECO's limits
-------------------------------------------

Read by pass 1 on r13's own extraction with the ECO's constraints:

* 223 pins over 0.75 ns, the worst at 1.06 ns, none over the base's
  1.2 ns. 38 of them are enable (GATE) pins of the copies of the drain's
  entry clock gates, whose enables fan out to copies spread along the band.
* Hold at the fast corner -0.014 ns at 10 endpoints: r13 had 6 ps over the
  base's 40 ps, so the 20 ps more leave 14 ps.
* 12 drivers over the fanout limit of 8 as OpenROAD counts, all by their
  antenna diodes. Sign-off counts diodes as capacitance, not as fanout, and
  passes them.

Passes
------

Each pass repairs on the last routed layout's extraction, legalizes with
every settled cell locked, reverts any resized cell that legalization would
move more than 5 um, and routes only the nets whose pins or cells changed.
Passes 2 and 3 repair slew to 0.72 ns, 30 ps under the limit, because the
nets that they change are judged on placement estimates until routed.

=====  ===========  ==========  =========  ==================================================  ======  ====  =======
pass   setup start  hold fast   slew pins  changes                                             cells   nets  time
=====  ===========  ==========  =========  ==================================================  ======  ====  =======
1      +0.035       -0.014      223        repair_design: 18 resized, 7 buffers; 37 slew       68      96    864 s
                                           buffers; 2 hold buffers; 1 antenna round
2      +0.035       +0.012      27         67 slew buffers (to 0.72 ns); 2 antenna rounds      67      67    1164 s
3      +0.034       +0.012      2          7 slew buffers                                      7       7     476 s
=====  ===========  ==========  =========  ==================================================  ======  ====  =======

Setup and hold at the start of each pass are the flow's, at the slow and
fast corners; slew pins are those over 0.75 ns. The extraction between
passes took 48 and 53 s, the final stage 92 s and the GDS 14 s.

Slew buffers are sized by the load that they take over: 45 ``buf_4``,
48 ``buf_8`` and 19 ``buf_16``.

Before and after
----------------

Functional mode, the flow's extraction (``build/eco/reports/eco.rpt``):

===================================  ==========  ==========
figure                               base r13    ECO e1, e2
===================================  ==========  ==========
setup WNS slow (ns)                  +0.035      +0.028
setup TNS slow (ns)                  0           0
hold WNS slow (ns)                   +0.175      +0.175
hold WNS fast (ns)                   -0.014      +0.012
pins over 0.75 ns                    223         0
pins over a capacitance limit        0           0
===================================  ==========  ==========

Counts
------

From ``make eco-checks`` (``eco_frozen.tcl``) and the ECO's report. The mend
of e2 moved and added no cell, so the counts are e1's:

===================================  ======================  ==========
figure                               e1, e2                  limit
===================================  ======================  ==========
base instances (fill left out)       85,306
added                                153
  slew buffers                       112
  hold buffers                       9
  repair_design buffers              7
  antenna diodes                     25
resized                              14
moved                                6, all of them resized
removed                              0
touched                              167
share of base instances touched      0.20%                   5%
largest move of a base cell          3.81 um                 5 um
hold cells, share of cell area       1.33%                   under 10%
macros, power grid                   unchanged               unchanged
===================================  ======================  ==========

Design-review finding DR-14 is judged by this count: the base's hold margin
left 9 hold buffers for the step to 60 ps.

Trials on r11's base
--------------------

The ECO was first run three times on r11's base (setup -0.194 ns before the
ECO). Those trials are not runs of their own; they gave the script its
present form:

* In the first, repair_design counted the antenna diodes as fanout and put a
  buffer in front of the loads of a drain clock-gate enable, which came to
  sit on the worst path: sign-off read -0.413 ns. Diodes are now left out of
  the fanout count, and a net still over keeps its most critical loads on
  its driver.
* In the last, sign-off read -0.049 ns (r11's own miss) and two pins at
  0.764 ns, the GATE pins of two gate copies of ``u_drain.g_entry[16]``,
  whose enable net a ``buf_4`` of the base's fanout repair drives. The flow's
  own report after the second pass showed the same two pins, and no pass
  came after it. The later passes now repair to 0.72 ns, a third pass takes
  what the second leaves, and slew buffers are sized by the load that they
  take over.

e1 sign-off and the held-wire mend
----------------------------------

e1's sign-off (``signoff run signoff/sakata_gfd_eco.toml -D results=build/eco
-D base=build/flow -j 8 --record``) failed on one short, seen by three
checks. Slack, electrical, frozen, equivalence, RTL comparison, gate-level
simulation, power and IR passed (27 checks):

::

    FAIL  lvs          11 of 12 items passed, 1419 s
            fail shorts: 1 shorts: _013419_ [_094018_/Y (854.16, 1702.89)] with delaynet_7_clk [delaybuf_7_clk/X (995.28, 1702.89)]
    FAIL  routing      4 of 7 items passed, 1620 s
            fail rules/Short/Metal3: 1 in .../routing/violations.txt: _013419_ and delaynet_7_clk at 857.760 1702.260 um
    FAIL  drc          3 of 4 items passed, 4688 s
            fail rule/M3.b: 1 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 μm.' at (855.82, 1702.10) in sakata_gfd
    SIGNOFF FAIL sakata_gfd_eco (not signed off): 27 passed; failed: routing, drc, lvs

``delaynet_7_clk`` is a clock trunk net with the trunk's non-default rule.
Each pass keeps the base's trunk wires aside and puts them back after
detailed routing, because the router rewrites such nets without their
tapers. ``_013419_`` kept its base wire through passes 1 and 2 (21 wire
entries) and came out of pass 3 with 22: the router had routed it again
beside that pass's slew buffer ``eco_slew_3_144237`` at (866, 1686) um, in
room that its own rewrite of the trunk net had left, and the restored trunk
wire then overlapped it. The flow's own DRC report of the pass was clean,
because it was written before the trunk wires went back.

e2 adds a stage after the third pass (``eco/eco_mend.tcl``, routines in
``eco/eco_route.tcl``): the router's own check (``check_drc``) over each held
wire's box, 2 um around; every net other than a held one that shares a
marker with a held net has its wire dropped and is routed again; the held
wires go back, and the check runs again. The passes themselves were not run
again (their inputs are unchanged).

::

    clock trunk nets held: 29
    held wires checked: 2 markers, 1 other nets in them
    round 1: nets routed again: _013419_
    held wires checked: 0 markers, 0 other nets in them
    eco_mend 608 s

The ECO's row of ``runs/signoff.csv`` was written by e1's sign-off run. e2
differs from e1 by the one net routed again.

Sign-off
--------

e2 was signed off by the release run of commit d9cb886 (``make signoff
SIGNOFF_FLAGS=--release``, ``runs/release_1.0.rst``):

::

    PASS  electrical   19 of 19 items passed, 227 s
    PASS  slack        39 of 39 items passed, 234 s
    PASS  frozen       5 of 5 items passed, 392 s
    PASS  routing      6 of 6 items passed, 717 s
    PASS  lvs          12 of 12 items passed, 1056 s
    PASS  drc          3 of 3 items passed, 1488 s
    SIGNOFF PASS sakata_gfd_eco: 31 passed; not applicable: rebuilt, levels, faults

=====================================  ==============  ==============
figure (sign-off)                      base r13        ECO e2
=====================================  ==============  ==============
setup WNS, slow corner (ns)            +0.035          +0.028
hold WNS, all corners (ns)             +0.006          +0.012
hold uncertainty (ps)                  40              60
pins over the data transition limit    0 (1.2 ns)      0 (0.75 ns)
clock-pin transition, typical (ps)     71              73
static IR drop, VDD                    0.34%           0.34%
power, workload (mW)                   86.69           86.69
cell area (um2)                        1,582,229       1,585,437
DRC markers                            0               0
=====================================  ==============  ==============

``make eco-checks`` on e2: the frozen check (above) and all six own checks
pass; the clock tree reads 2.836 ns of insertion and 0.529 ns of skew on
``clk`` (r13: 2.835 and 0.530), hold cells take 1.33% of the cell area, and
the strap current stays at 26.5% of its limit (Metal1, VDD), as on r13.
