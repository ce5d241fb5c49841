r18 to r20 and e7, e8: the frozen die and the held-wire mend
============================================================

Runs r18 to r20 are the base revision of the mended RTL (c932512) at 8
threads, each on the last one's stages where their inputs had not changed;
e7 and e8 are the ECO revision's scripts on r18 and r20. r18 and r20 with e8
were judged by ``make signoff SIGNOFF_FLAGS=--record``, which wrote their
rows of ``runs/signoff.csv``.

r18: frozen die, capped useful skew
-----------------------------------

r18 (flow cad5033) holds the die at the frozen 2615.04 x 1742.58 um and
leaves useful skew out of the last 0.1 ns before the tree's latest register
clock. Its stages are in ``runs/r17_e6_reset_mends.rst`` (Next run, r18).

Sign-off (``signoff run signoff/sakata_gfd.toml -j 7 --record``, 65 min,
beside the ECO build):

::

    FAIL  routing      5 of 6 items passed, 1609 s
            fail rules/Metal_Spacing/Metal3: 3 in .../routing/violations.txt: _077586_ and
            clock_branch_net_A_1_0 at 458.668 394.540 um, ...
    FAIL  drc          3 of 4 items passed, 3879 s
            fail rule/M3.b: 3 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 μm.' at (458.65, 394.54) ...
    OPEN  goals        4 of 6 items passed, 0 s
    SIGNOFF FAIL sakata_gfd (not signed off): 26 passed; failed: routing, drc; open: goals; ...

Every other check passed: setup +0.090 ns, hold +0.097 ns, clock-pin slew
66 ps, 71.69 mW, 1,481,617 um2 of standard cells, IR drop 0.33% (3.9 mV).
``make checks`` passed all six: insertion 2.851 ns and skew 0.559 ns on
``clk``, hold share 1.58%, outline 2615.04 x 1742.58 um.

The short: closing pass 1 gave the SRAM address pin
``u_tile_map.u_bank_a3.u_macro/A_ADDR[7]`` a buffer, whose input on net
``_077586_`` lies under the Metal3 trunk wire of ``clock_branch_net_A_1_0``
(0.4 um wide, 394.60 to 395.00 um). The pass routes with the trunk wires held
aside and puts them back afterwards. The router had jogged the trunk wire in
its own view to make room and reached the pin with a Metal3 stub at 394.28 to
394.48 um, 0.12 um from the wire put back.

e7, the ECO on r18, was built (107 instances added, 1 resized, none moved,
108 of 75,081 base instances touched, 90 slew buffers) and its sign-off
passed 21 checks, routing and frozen among them, before it was stopped: its
base could not be delivered.

r19: held-wire mend after the closing passes
--------------------------------------------

The ECO's held-wire mend (``eco/eco_mend.tcl``) became
``flow/scripts/held_wire_mend.tcl`` and ran as stage ``9_mend`` on r18's
``9_close.odb``. It found the one marker, routed ``_077586_`` again, put the
trunk wires back, checked again and read no marker (536 s). Sign-off, stopped
after the routing check, still failed:

::

    FAIL  routing      5 of 7 items passed, 1171 s
            fail rules/Metal_Spacing/Metal3: 3 ... _077586_ and clock_branch_net_A_1_0 at 458.668 394.540 um, ...
            fail rules/Metal_Spacing/Metal5: 5 ... delaynet_27_clk and net35132 at 760.700 397.900 um, ...

The route had made the same stub, and moved ``net35132`` to 0.12 um from
the Metal5 wire of ``delaynet_27_clk``, which the router had also moved in its
view (0.5 um). A route on ``9_close.odb`` in a scratch session showed the
router's own trunk wires: ``clock_branch_net_A_1_0`` jogged up to 395.525 um
beside the pin. The check after the route read the router's view, which it
keeps from one command to the next in a session, not the wires put back.

r20: trunk nets as obstructions
-------------------------------

Four tries of ``9_mend`` on the same ``9_close.odb``:

====  ==================================================  ===========================================
try   change                                              result
====  ==================================================  ===========================================
1     trunk nets left as the router writes them           45 Min Area and spacing markers on trunk
      (as after the post-route rounds), check in a        nets; the clk pin's segment dropped, and the
      session of its own                                  final stage stopped on the SPEF (STA-1670)
2     trunk wires as routing obstructions, nets           the route ignored the obstructions made
      special, put back after the route                   after the session's first check: round 1
                                                          left _077586_ and net35132 in markers
3     every check and route in a session of its own       the route stopped on clk's guides (DRT-0218)
4     guides of the trunk nets kept aside and put back    round 0: _077586_; route 337 s; check 1:
                                                          0 markers
====  ==================================================  ===========================================

The stage (404 s) now drives sessions: a check session names each net in a
marker with a trunk wire, a route session routes those again with each trunk
net's wire turned into obstructions of its shapes, its guides kept aside and
the net special, and then all goes back; up to three rounds. The check was
seen to fail on r19's ``9_mend.odb`` (FLW-0083, ``net35132 _077586_``).
r20's final stage took 71 s and the GDS 10 s; its other stages are r18's,
whose inputs did not change.

.. image:: r20_layout.png

Sign-off of r20 and e8
----------------------

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` at e2dadbd, on r20's
stages: the base's sign-off (7 threads, 55 min) beside the ECO build, then
the ECO's sign-off (55 min), each followed by its own checks.

===========================  ====================  ====================
figure (sign-off's)          r20                   e8 on r20
===========================  ====================  ====================
verdict                      SIGNOFF OPEN, 28      SIGNOFF OPEN, 29
                             passed; goals open    passed, frozen
                                                   included; goals open
setup WNS, slow corner       +0.090 ns             +0.090 ns
hold WNS, fast corner        +0.097 ns             +0.077 ns
clock-pin slew, typical      66 ps                 66 ps
power, workload              71.69 mW              71.69 mW
standard-cell area           1,481,617 um2         1,483,544 um2
IR drop                      0.33% (3.9 mV)        0.33% (3.9 mV)
routing and DRC markers      0, 0                  0, 0
registers                    12,709                12,709
===========================  ====================  ====================

The goals check is open on the two release 1.1 goals, both on the pending
list: power 71.69 mW against 65.0, cell area 1,481,617 um2 against
1,455,000.

``make checks`` on r20 passed all six: four-state, clock tree (``clk``
insertion 2.851 ns, skew 0.559 ns; ``ring_clk`` 1.435 and 0.136 ns), hold
share 1.58%, grid current (worst 26.5% of the DC limit, Metal1 on VDD),
outline (2615.04 x 1742.58 um) and scan flush.

The ECO e8 added 108 instances (90 slew buffers and 18 antenna diodes) and
resized one: 109 of 75,081 base instances touched (0.15%), none moved, no
delay cell. Its passes took 733, 690 and 408 s, the extractions 47 and 44 s,
the held-wire mend 75 s (no marker, nothing routed again) and the final stage
and GDS 89 s. ``make eco-checks`` passed the frozen check and all six own
checks (``clk`` insertion 2.851 ns, skew 0.558 ns; hold share 1.58%).

Views
-----

``make views-base`` and ``make views-eco`` (8 threads, each beside the other
revision's sign-off, with ``VIEWS_BASE`` or ``VIEWS_ECO`` given as an
absolute path so that the second make in the tree read the results without
their stage stamps) built and checked both revisions' views. Every check
passed. The models matched flat timing within 3 ps on each (slow
``desc_tdata[0]`` clock to out 3.177 flat, 3.176 model on r20), and the
written constraints gave the database's slacks (e8: slow setup 0.0897 ns, fast
hold 0.0767 ns). Each model took 47 to 53 s.

``make integration-pins`` on r20's database changed the pin table of the
integration notes: the ``pix_*`` group on the west edge and the ``desc_*``
and ``mask_*`` groups on the east edge moved 3.36 um south of release 1.0's
positions (r13). The floorplan's ``place_pins`` sets each group along its
edge by the netlist; the other pins did not move.

``scripts/model_clock_paths.py`` on the base's three models:

======  ==================  ==================
corner  ``clk`` ns          ``ring_clk`` ns
======  ==================  ==================
slow    2.094 to 2.674      0.852 to 1.020
typ     1.362 to 1.751      0.590 to 0.708
fast    0.958 to 1.212      0.427 to 0.515
======  ==================  ==================

On e8's models the same figures came out within 1 ps (slow ``clk`` 2.095 to
2.674 ns).
