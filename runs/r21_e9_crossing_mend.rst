r21 and e9: the crossing mend laid out
======================================

Run r21 is the base revision built from the RTL with the configuration
crossing's last change (616cb67) by an empty build folder at 8 threads, with
the flow at 0228d2a. Run e9 is the ECO revision's scripts at 55c1e47 on
r21's routed layout. r21 was judged by ``make signoff SIGNOFF_FLAGS=--record``
and e9 by the same sign-off command run by hand, each with ``--record``,
which wrote their rows of ``runs/signoff.csv``.

The mend
--------

After a core reset the core refused every exchange whose stale level was
high. A strobe just after the release, on the exchange that the core's own
request had started, therefore cost a second exchange, and ``pix_tready``
rose 10.0 to 11.5 ``ring_clk`` cycles after the release, against the bound of
10. The core now notes whether the request is high in the first cycle in
which its synchronizers are valid (``held_req``, with the two-flop
``settle``), and judges only that exchange by the stale level. A request that
rises later loaded the send register after the release, so its capture is
taken, and the strobe's value follows in the next exchange.

=====================================================  ==================================  ==================================
check                                                  RTL before (c932512)                mended RTL (616cb67)
=====================================================  ==================================  ==================================
bench ``reset_release`` (new), bound 400 ns            3 cases over: 412.5, 441.0,         pass, longest wait 182.5 ns
                                                       461.0 ns
bench, longest wait over all runs                      461.0 ns                            341.0 ns (``reset_config``)
``make exchange`` (new), 13,680 cases                  648 cases over the bound            no error, longest wait 341 ns
sign-off's bench, 16 items                             15 of 16 (the run above)            16 of 16
=====================================================  ==================================  ==================================

The bench's bound was 13 ``ring_clk`` edges from the pin before; it is now
400 ns in time from the later release pin, for every run. ``make function``
at 4632176 gave 100% line and branch coverage and 26 of 30 and 16 of 20
mutants caught. The new survivor, the stale level's synchronizer stuck at 1,
refuses a transfer that is outstanding and not stale at the release and still
meets the bound. The sweep now requires such a transfer to be taken within
80 ns, and fails 1,626 cases with that synchronizer's input tied high.

Base: stages
------------

======================  =======  ================================================================
stage                   time s   result
======================  =======  ================================================================
synthesis               64
global placement        776
detailed placement      92
clock tree              104
routing                 1,661    repair at global route from -0.621 ns to +0.100 ns (estimated)
post-route round 1      1,229    routed and extracted: setup -0.530 ns, 91 slew pins
post-route round 2      239      start: setup -0.094 ns (one endpoint), stopped on GRT-0183,
                                 dropped
closing pass 1          526      sizing: 1 cell changed, setup -0.094 to -0.093 ns
closing pass 2          509      one useful-skew clock buffer at ``fit_term[29]``
closing pass 3          92       start: setup +0.023 ns, no miss, layout passed on
held-wire mend          81       no net against a trunk wire
final, GDS              81, 11
======================  =======  ================================================================

Round 2 repaired 6 setup endpoints and 7 hold endpoints on placement
estimates, changed 52 cells and routed 160 nets again, and its global route
stopped twice at the same point::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_branch_net_A_1_0
    [ERROR GRT-0183] Net net38089: heap underflow during 3D maze routing.

``net38089`` is a placement buffer's net near x = 2000 um, from y = 590 to
1066 um, far from the trunk net. The flow now drops the round on this error
and passes round 1's layout to the closing passes (``flow/flow.mk``).

The closing passes then stopped at -0.093 ns at
``u_sampler.u_ray_fit.fit_term[29]``. Its worst path starts at ``prefix[9]``,
whose output drives 0.121 pF (0.650 ns), and runs through single-size XOR
cells, and the capture clock arrives 0.2 ns before the launch clock. Sizing
found nothing, and two pin swaps that the estimates credited with 0.14 ns
were gone in the next extraction. Two other repairs were tried on a copy of
pass 1's layout and failed in the tool:

* every move of ``repair_timing`` in the incremental router session stopped
  on ``RSZ-0074`` (a partial tree for ``prefix[9]``), with unbuffering and
  cloning alone too
* the same outside that session crashed in the router's callback on a pin
  swap (``grt::GlobalRouter::addDirtyNet``), as in r17

From the second pass on, a failing capture flop now gets one more clock
buffer through the tree stage's ``useful_skew`` procedure, within a buffer's
delay of the latest register clock. ``fit_term[29]`` had 4.752 ns of launch
room and 0.457 ns of hold slack, and its clock moved from 2.584 ns. The
estimate read +0.001 ns and the next extraction +0.023 ns.

The first try of the final stage's make in the sign-off run built the
held-wire mend again (77 s): with nothing to route, the mend copies its input
with that file's date, so its output stayed older than its stamp. The rule
now touches the output (``flow/flow.mk``). The content was the same, so the
final stage was not built again.

Base: sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` at 0228d2a, 7 threads, beside the ECO
build (65 minutes, DRC 3,863 s of it)::

    PASS  slack        39 of 39 items passed, 238 s
    PASS  drc          3 of 3 items passed, 3863 s
    OPEN  goals        4 of 6 items passed, 0 s
    SIGNOFF OPEN sakata_gfd (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

===========================  ====================  ====================
figure (sign-off's)          r20                   r21
===========================  ====================  ====================
verdict                      SIGNOFF OPEN, 28      SIGNOFF OPEN, 28
                             passed; goals open    passed; goals open
setup WNS, slow corner       +0.090 ns             +0.023 ns
hold WNS, fast corner        +0.097 ns             +0.088 ns
clock-pin slew, typical      66 ps                 74 ps
power, workload              71.69 mW              70.62 mW
standard-cell area           1,481,617 um2         1,479,663 um2
IR drop                      0.33% (3.9 mV)        0.33% (4.0 mV)
DRC markers                  0                     0
registers                    12,709                12,712
===========================  ====================  ====================

The goals check is open on the two release 1.1 goals of the pending list,
power 65.0 mW and cell area 1,455,000 um2. ``make checks`` passed all six:
insertion 2.722 ns and skew 0.476 ns on ``clk`` (``ring_clk`` 1.572 and
0.170 ns), hold share 1.60%, worst strap current 25.9% of its limit (Metal1,
``VDD``), outline 2615.04 x 1742.58 um at 57.64% utilization.

ECO revision e9
---------------

The ECO's scripts on r21 stopped in the second pass, in the shared electrical
buffering::

    [WARNING STA-0361] net 'mask_tdata\[9\]' not found.
    Error: eco.tcl, 210 TypeError in method 'sta_to_db_net', argument 1 of type 'Net *'

A pin on the net of the output port ``mask_tdata[9]`` was over the pass's
0.72 ns, and ``buffer_electrical`` looks the net up again by its escaped name,
which misses a net named after a bus port's bit. The ECO now buffers such a
net itself before that procedure runs, halfway along the net's terminals as
the procedure places a port's buffer (``eco/eco.tcl``). The procedure was left
as it is, since it is in the stamps of the base's repair stages. On a copy of
the first pass's layout the second pass then buffered that net and 49 others
and went on.

The ECO was then built again with ``make eco`` (three passes 954, 704 and
492 s, extractions 54 and 52 s, held-wire mend 77 s with no net to route,
final stage and GDS 97 s), and judged with the Makefile's own commands:
``signoff run signoff/sakata_gfd_eco.toml -D results=build/eco -D
base=build/flow -j 7 --record`` at 55c1e47 (62 minutes, beside the base's
views), then ``make eco-checks``.

==================================  ==========  ==========  ==========
figure                              limit       r21         e9
==================================  ==========  ==========  ==========
verdict (sign-off)                              OPEN, 28    OPEN, 29
setup WNS, slow corner              0 ns        +0.023 ns   +0.026 ns
hold WNS, fast corner (60 ps)       0 ns        +0.068 ns   +0.068 ns
data pins over 0.75 ns              0           159         0
instances added                                             93
instances resized                                           15
instances moved                                             8
base instances touched              5%                      108 (0.14%)
largest move of a base cell         5 um                    4.80 um
slew buffers                                                74
delay cells                                                 0
standard-cell area (sign-off)                   1,479,663   1,481,632
==================================  ==========  ==========  ==========

The r21 column's hold and slew figures are the ECO report's, read with the
ECO's constraints. Sign-off's goals check is open on the same two goals as
the base's; every other check passed, frozen among them. ``make eco-checks``
passed the frozen check and all six own checks (``clk`` insertion 2.722 ns,
skew 0.476 ns, hold share 1.60%). The largest move is ``fanout41842``, at
4.80 um of the 5 um limit.

Views
-----

``make views-base`` and ``make views-eco`` (8 threads, beside the ECO's
sign-off, with ``VIEWS_BASE`` and ``VIEWS_ECO`` given as absolute paths)
passed every check. The models matched flat timing within 3.1 ps (slow
``ring_out`` clock to out 1.9170 flat, 1.9139 model on r21), and the written
constraints gave the database's slacks (r21: slow setup 0.0232 ns, fast hold
0.0879 ns; e9: 0.0261 and 0.0678 ns). ``make integration-pins`` gave the
same table as r20. ``scripts/model_clock_paths.py`` on the base's models:

======  ==================  ==================
corner  ``clk`` ns          ``ring_clk`` ns
======  ==================  ==================
slow    2.050 to 2.546      0.916 to 1.127
typ     1.321 to 1.654      0.634 to 0.776
fast    0.922 to 1.136      0.457 to 0.561
======  ==================  ==================

e9's models read the same within 1 ps.

Not run
-------

No release run from an empty build folder, and no second bench seed. The
ECO's sign-off and checks were run by hand after its first build stopped,
not by one ``make signoff``.
