e3: the hold-and-transition ECO on r14
======================================

Run e3 is the ECO revision's script as it stood at 276a096 (``eco/``, the same
as release 1.0's e2) on r14's routed layout, 8 threads, beside other runs.
The passes took 1,733, 1,310 and 1,191 s, the held-wire mend 98 s and the
final stage 93 s.

The base already met the ECO's 60 ps hold uncertainty (fast corner
+0.069 ns in the ECO's own report, against r13's -0.014 ns), so no delay
cell was needed. What was left was transition: 190 data pins over 0.75 ns.

==================================  ==========  ==========  ==========
figure (the ECO's own report)       limit       r14         e3
==================================  ==========  ==========  ==========
setup WNS, slow corner              0 ns        +0.038 ns   +0.038 ns
hold WNS, fast corner (60 ps)       0 ns        +0.069 ns   +0.069 ns
data pins over 0.75 ns              0           190         0
instances added                                             138
instances resized                                           21
instances moved                                             9
base instances touched              5%                      159 (0.21%)
largest move of a base cell         5 um                    4.32 um
slew buffers                                                102
nets routed again by the mend                               0
==================================  ==========  ==========  ==========

Pass 1 added 30 slew buffers, pass 2 66 and pass 3 6. The ECO's report does
not class the other 36 added instances; the passes' antenna rounds inserted
diodes among them (14 in pass 1), and they were not counted further. The own report
counts 15 drivers over 8 loads, antenna diodes included, which sign-off
passes as before.

Sign-off (``signoff run signoff/sakata_gfd_eco.toml -D results=build/eco -D
base=build/flow --record``, 7 threads) and ``make eco-checks``:

===========================  ====================  ====================
figure (sign-off's)          e2 on r13 (1.0)       e3 on r14
===========================  ====================  ====================
verdict                      SIGNOFF PASS          SIGNOFF OPEN: 29
                             (release bars)        passed, frozen and drc
                                                   included; goals open
setup WNS, slow corner       +0.028 ns             +0.038 ns
hold WNS, fast corner        +0.012 ns             +0.069 ns
clock-pin slew, typical      73 ps                 77 ps
power, workload              86.69 mW              70.28 mW
standard-cell area           1,585,437 um2         1,483,844 um2
IR drop                      0.34%                 0.34% (4.1 mV)
DRC markers                  0                     0
===========================  ====================  ====================

``make eco-checks``: the frozen check (159 of 75,113 base instances
touched, largest move 4.32 um) and all six own checks pass; the clock tree
reads 2.855 ns of insertion and 0.580 ns of skew, against r14's 2.852 and
0.580 ns, and hold cells are 1.52% of the cell area. The check ran with
``make -o`` on the ECO's databases, because the ECO scripts changed on main
after e3 was built (below), and a plain ``make eco-checks`` would have built
the ECO again first.

Not run: the ECO scripts as refactored on main (``eco/eco.tcl`` on
``eco/eco_route.tcl``, electrical buffering and final stage from
``flow/scripts/``) were run on r13 only, where they gave e2's setup and hold
with 186 instances touched against 167; on r14 they have not been run. The
views of e3 have not been built.
