Sakata-GFD integration notes
============================

Sakata-GFD is delivered as one hard block, ``sakata_gfd``, a rectangle of
2615.04 x 1742.58 um with its long side east-west. It is hardened flat in IHP
SG13G2 and contains 15 SRAM macros. There are two revisions with the same
outline, pins, macros, power grid and clock tree: the base revision, and the
ECO revision that the next stepping needs for its 150 C mission profile. What
the block does at its ports is in the interface document. This note covers
what the chip needs around it.

Views
-----

``make views`` writes the views of the base revision to ``build/views/base/``
and those of the ECO revision to ``build/views/eco/``, and checks them. Each
revision's views come from its own routed database and its own constraints.

===============================  ==============================================================
view                             contents
===============================  ==============================================================
``sakata_gfd.gds``               the layout, standard cells and SRAMs merged in
``sakata_gfd.lef``               abstract: outline, signal pins, supply straps, obstructions
``sakata_gfd_<corner>.lib``      timing model of the functional mode, one for each corner
``sakata_gfd.v``                 netlist without supplies, fill cells left out
``sakata_gfd_pg.v``              netlist with ``VDD`` and ``VSS``, for LVS
``sakata_gfd_<rc>.spef``         parasitics, one for each RC corner
``sakata_gfd_func.sdc``          constraints of the functional mode
``sakata_gfd_shift.sdc``         constraints of scan shift
===============================  ==============================================================

=======  ==============  ==============  ====================================  =========================
corner   standard cells  SRAMs           Liberty                               parasitics
=======  ==============  ==============  ====================================  =========================
slow     1.08 V, 125 C   1.08 V, 125 C   ``sakata_gfd_slow_1p08V_125C.lib``    ``sakata_gfd_maxrc.spef``
typical  1.20 V, 25 C    1.20 V, 25 C    ``sakata_gfd_typ_1p20V_25C.lib``      ``sakata_gfd_nomrc.spef``
fast     1.32 V, -40 C   1.32 V, -55 C   ``sakata_gfd_fast_1p32V_m40C.lib``    ``sakata_gfd_minrc.spef``
=======  ==============  ==============  ====================================  =========================

The parasitics are extracted once with the kit's nominal rules. The maximum
and minimum RC files are that extraction with capacitance scaled by 1.12 and
0.88, which is written as the unit line of the file (``*C_UNIT 1.12 PF``).
A reader must honour that line. Resistance is the same in all three.

How the views are made
~~~~~~~~~~~~~~~~~~~~~~

Each timing model is written by ``write_timing_model`` in an OpenROAD session
with only its own corner loaded. With several corners loaded, every model gets
the slow corner's clock-to-output, which hides hold misses at the chip. The
model is built with propagated clocks from the functional constraints, but
without their driving cells, output loads, port delays and derates:

* The timer counts an input's driving cell into every arc from that input, and
  a clock port's into every arc of the model, while the chip adds its own
  driver on top. With the cells left in, every ``ring_clk`` arc came out
  0.35 ns and every ``clk`` arc 0.09 ns late at the slow corner, and the cell
  at ``ring_in`` added another 0.33 ns to that pin's arcs. Hold at the chip
  then looked up to that much better than it is.
* A pin's capacitance in the model is the block's own load on that pin. The
  chip's timer adds its own net to it, and an output's delay table is indexed
  by the sum.
* The models carry no on-chip variation. The chip applies its own derates.

Setup and hold at an input are single values taken from an ideal edge at the
pin, so they do not follow the chip's slew. The clock pins carry the minimum
and maximum clock tree paths (the insertion delay).

The abstract blocks every layer that the block uses, TopMetal1 and TopMetal2
included, over the whole outline. The chip routes around the block and joins
it only at its pins and supply straps. OpenROAD's abstract has no antenna
values, so each signal pin is given the gate and diffusion areas that its net
reaches inside the block. Without them, a long chip wire on one of our inputs
would break the antenna rule in the GDS while the chip's router saw nothing.

The netlists leave out only the fill cells. The antenna diodes stay in,
because the parasitics name their pins and they load the nets that they guard.
Without them, fast-corner hold read 0.004 ns worse than on the database.

Each mode's constraints are read on the routed database with the slow and fast
corners loaded, as sign-off reads them, and written out. The port delays of
the committed constraints count from the register nearest the mean clock
arrival, and the written file names that register as a fixed reference pin,
so it can be read without the project's helper script. The written file keeps
no comments, so the reasons for its exceptions are given under Timing
exceptions below.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make views`` fails unless every one of these passes:

=================================  ================================================================
check                              rule
=================================  ================================================================
GDS                                ``sakata_gfd`` is the only top cell, it stays inside the
                                   abstract's outline, and no placed cell is empty
abstract                           every signal pin carries antenna areas, and the pins are the
                                   same as those of each timing model
models against flat timing         at every corner, setup and hold at ``pix_tdata[0]`` and
                                   ``ring_in`` and the clock-to-output of ``desc_tdata[0]`` and
                                   ``ring_out`` (15 fF) agree with the flat layout within 10 ps
corners                            each output's clock-to-output falls from slow to typical to fast
netlist, parasitics, constraints   read by OpenSTA alone, every net with a load is annotated, no
                                   name is missing, and the worst setup (slow) and hold (fast)
                                   slacks of each mode equal those of the routed database
=================================  ================================================================

On the layout of run r22 (``make views-base``) every check passed. The
models matched flat timing within 3.1 ps, for example:

======  ==================  =============  =========  =========
corner  port                arc            flat ns    model ns
======  ==================  =============  =========  =========
slow    ``pix_tdata[0]``    setup          -1.426     -1.426
slow    ``pix_tdata[0]``    hold           1.552      1.552
slow    ``desc_tdata[0]``   clock to out   3.143      3.141
fast    ``ring_out``        clock to out   0.839      0.837
======  ==================  =============  =========  =========

Each check was seen to fail on a bad view: the slow model given as the fast
one, an abstract without antenna areas, an outline 15 um too narrow, and the
flow's own netlist (which leaves out the antenna diodes) read with the
parasitics.

Placement and pins
------------------

Every signal pin is a 0.2 x 0.72 um shape on the die's edge. The pins sit on the side
that faces their partner: the pixel input and the test pins on the west edge,
with the clock, core reset and scan pins at its south end next to the clock
root, the mask and descriptor streams on the east edge, and the register ring
on the north edge. The tables below are read from the routed database.

.. include:: integration_pins.rst

Signals route on Metal2 to Metal5 inside the block. Metal5 also carries the
block's power straps, and TopMetal1 and TopMetal2 carry power, so the abstract
leaves nothing over the block to the chip.

Clocks and resets
-----------------

=============  ==========  ==========  =====================================================
clock          functional  shift       insertion in the models, slow / typical / fast
=============  ==========  ==========  =====================================================
``clk``        7.142 ns    50 ns       2.05 to 2.55 / 1.32 to 1.65 / 0.92 to 1.14 ns
``ring_clk``   40 ns       50 ns       1.13 to 1.22 / 0.73 to 0.80 / 0.50 to 0.55 ns
=============  ==========  ==========  =====================================================

The insertion is the minimum and maximum clock tree path of each clock pin in
the timing models of run r22's views (``make views-base``, read by
``scripts/model_clock_paths.py``), from an ideal edge at the pin and without
derates. The sign-off constraints drive each clock pin through a cell and
derate by 5%; with both, the own clock-tree check reads 2.722 ns of insertion
on ``clk`` and 1.376 ns on ``ring_clk`` at the slow corner. The ECO revision
has the same tree, and its models read the same figures within 2 ps.

The ``ring_clk`` pin drives one ``sg13g2_buf_16`` 13 um inside the north
edge, which feeds the tree's roots in band B through two more
(``clock_port_ring_clk_0`` to ``_2``). The pin's load in the models is
18.8 fF. Up to r21 the pin drove 0.27 pF of wire to the roots, and with the
``sg13g2_buf_4`` of the sign-off constraints the pin's rising edge was
0.506 ns at the slow corner, over the clock-path limit of 0.5 ns.

``clk`` must come from the chip's clock root at the south-west corner. The
block's tree starts at the pin, so the chip's tree treats the ``clk`` pin as a
sink that is already 2.0 to 2.6 ns deep at the slow corner, as it treats an
SRAM's clock pin, plus its own derate. The chip drives the pin that much ahead
of its own flip-flops that talk to the block. ``ring_clk`` is asynchronous to
``clk``.

Both resets assert asynchronously and are released inside the block, each by
a two-flop synchronizer on its own clock. Their minimum length and their
effect are given in the interface document (Resets). The block bounds the
path from each reset pin to its synchronizer to one period of that reset's
clock and checks no hold on it, so the chip may assert and release them at
any time.

Port budgets
------------

The block was signed off with these external delays at every port, each
counted from the mean clock arrival at the block's registers. The chip's side
of a path must fit in them, with its launching or capturing flip-flop clocked
at that mean arrival. Every port, the clock pins included, was timed with an
``sg13g2_buf_4`` driving it and 15 fF of load.

==========================================  ============  ==========  ==========
ports                                       clock         maximum ns  minimum ns
==========================================  ============  ==========  ==========
``pix_*``                                   ``clk``       3.2         0.0
``mask_*``, ``desc_*``                      ``clk``       2.9         0.0
``ring_in``, ``ring_strobe``, ``ring_out``  ``ring_clk``  20.0        0.0
``scan_in[7:0]``, ``scan_out[7:0]``         ``clk``       2.0         0.0
``scan_in[8]``, ``scan_out[8]``             ``ring_clk``  2.0         0.0
==========================================  ============  ==========  ==========

For example, a chip flip-flop that drives ``pix_tvalid`` and is clocked at the
block's mean arrival may use at most 3.2 ns from its clock edge to the pin,
wire and repeaters included. The ``tready`` inputs of the east ports steer the
output registers in their own cycle, so their 2.9 ns leaves the block little
room. At the slow corner the models want ``mask_tready`` 0.11 ns before the
edge at the ``clk`` pin, while ``pix_tdata`` may come up to 1.13 ns after it.

Timing exceptions
-----------------

======================  ======================================  =====================================================
pins or clocks          exception                               reason
======================  ======================================  =====================================================
``scan_mode``,          held at 0 (functional) or 1 (shift)     selects the mode: reset bypasses, clock gates and
``scan_en``                                                     scan multiplexers in their functional state, or
                                                                every flip-flop shifting
``rst_n``               maximum delay 7.142 ns (50 ns in        asynchronous assertion and synchronized release,
                        shift) from the pin, no hold check      so the raw path is bounded to one period of its
                                                                clock (in shift the tester holds it steady)
``ring_rst_n``          maximum delay 40 ns (50 ns in shift)    as for ``rst_n``
                        from the pin, no hold check
``clk``, ``ring_clk``   maximum delay 7.142 ns both ways,       asynchronous clocks; requests and acknowledges
                        no hold check                           pass two-flop synchronizers and the data is held
                                                                for the whole exchange
======================  ======================================  =====================================================

Power and IR drop
-----------------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V, with its pins on
the TopMetal2 straps in the table above, which end at the west and east
edges. The SRAMs' array supply is tied to ``VDD`` inside.

========================================  ====================  ==========================
figure                                    value                 run
========================================  ====================  ==========================
power, workload activity, typical corner  70.6 mW               r22, sign-off power
static IR drop of the block, each rail    0.33% (4.0 mV)        r22, sign-off ir
worst strap current against DC limit      25.9% (Metal1, VDD)   r22, grid-current check
========================================  ====================  ==========================

The power is sign-off's figure for the testbench's workload run, which is
no estimate of the camera's average. Its three short frames (96, 64 and 64
lines) come back to back with no blanking, so post-frame work is
overweighted about 30 times against 1536-line frames at 60 fps, and the idle
time of the blanking is absent. Its data activity is low, and combinational
cells draw 1.3% of the figure. The clock network draws about 92%: clock
buffers and clock gates 36.4 mW, flip-flops 28.5 mW (r22). The IR drop was
computed at this power.

The block's drop was computed with every TopMetal2 strap held at the supply,
so it adds to the chip's drop up to those straps. The specification's 3% per
rail covers the sum.

Test
----

For scan, drive ``scan_mode`` and ``scan_en`` high and shift at 20 MHz on both
clock pins. Chains 0 to 7 are on ``clk`` and chain 8 on ``ring_clk``. In
functional mode both pins must be held low. The shift-mode constraints are
delivered as views, but the timing models are of the functional mode only, so
shift timing at the chip must be checked flat with the netlist, parasitics and
shift constraints.

ECO revision
------------

The ECO revision tightens the hold uncertainty from 40 ps to 60 ps and the
data transition limit from 1.2 ns to 0.75 ns, with setup still met. Its
constraints are the base revision's with these two changes read after them.
It is a script on the routed base database, so outline, pins, macros, power
grid and clock tree are those of the base revision, and the chip needs no
change beyond the new views.

The ECO revision of run e10 (on r22's layout) added 93 instances, among them
75 slew buffers, resized 15 and moved 8; its held-wire
mend found no net to route again. Counted by ``make eco-checks`` against
r22's routed database:

===================================  ==================  ==============
figure                               limit               ECO revision
===================================  ==================  ==============
instances touched                    5% of instances     108 of 74,935
                                                         (0.14%)
largest move of an existing cell     5 um                4.80 um
hold cells, share of cell area       under 10%           1.60%
macros and power grid shapes         unchanged           unchanged
===================================  ==================  ==============

Its views (``make views-eco``, run e10) passed every check above. The models
matched flat timing within 3.1 ps, for example:

======  ==================  =============  =========  =========
corner  port                arc            flat ns    model ns
======  ==================  =============  =========  =========
slow    ``pix_tdata[0]``    setup          -1.426     -1.426
slow    ``pix_tdata[0]``    hold           1.552      1.552
slow    ``desc_tdata[0]``   clock to out   3.144      3.142
fast    ``ring_out``        clock to out   0.841      0.838
======  ==================  =============  =========  =========

The ECO changes no pin, port budget or clock tree cell. Rerouting moved
some clock wires beside the changed nets, and the own clock-tree check reads
2.722 ns of insertion and 0.476 ns of skew on ``clk`` in e10, as in r22.

The mended layout
-----------------

Release 1.0's RTL has faults that the chip can meet. After a core reset in
which the configuration was written twice or more, it runs the first frame
on an older configuration than the ring holds, and a core reset a few cycles
after a run's last pixel fires an assertion in simulation (the layout is not
affected). The mended RTL keeps ``pix_tready`` low until the ring's
configuration at the release has arrived, within the bound of 10
``ring_clk`` cycles, also when a strobe comes just after the release. No pin
or port budget changes.

Its layout, run r22 with the ECO revision e10 on it, keeps release 1.0's
outline. The pin placer sets each group along its edge by the netlist, so the
pixel-input group on the west edge and the descriptor and mask groups on the
east edge sit 3.36 um further south than in release 1.0, as in r20 and r21
(the table under Placement and pins is r21's, and r22's pins are r21's);
every other pin is where it was, and the chip takes the new abstract. r22
adds the buffered feed of the ``ring_clk`` pin (Clocks and resets); r21 and
e9, the layouts delivered before it, break the clock-path transition limit
there (README, Open items). Release 1.1 is not made, since
its power and cell-area goals are missed, but r22 and e10 are signed off in
every other check (Sign-off status below), and their views are the ones to
integrate. Against release 1.0, r22 reads 70.6 mW for the workload
(86.7 mW) and 1,479,799 um2 of standard cells (1,582,229 um2), mostly from
tie cells shared after placement and smaller clock-tree leaves.

Sign-off status
---------------

Run r22 (base revision) and e10 (ECO revision on r22's layout) were judged by
``make signoff SIGNOFF_FLAGS=--record`` at 5a8e41c. Each gave
``SIGNOFF OPEN``: the goals check is open on the release 1.1 goals (power
65.0 mW, cell area 1,455,000 um2), which are on the pending list, and every
other check passed. The own checks passed on each.

===========  ==========================================  ===================================  ===================================
group        checks                                      base revision, r22                   ECO revision, e10
===========  ==========================================  ===================================  ===================================
function     bench, coverage, mutants, RTL comparison,   pass                                 pass
             equivalence, gate-level simulation
constraints  crossings, constraints, exceptions, SDC,    pass                                 pass
             corners
layout       structure, macros, placement, routing,      pass                                 pass, and frozen against r22
             antennas, grid, LVS
DRC          the kit's decks                             pass (no marker)                     pass (no marker)
slack        setup and hold, both modes                  pass (setup +0.023 ns, hold          pass (setup +0.027 ns, hold
                                                         +0.088 ns, 40 ps uncertainty)        +0.068 ns, 60 ps uncertainty)
clocks       clock-pin slew, tree                        pass (74 ps)                         pass (74 ps)
electrical   slew, capacitance, fanout, port buffers     pass (data slew 1.2 ns)              pass (data slew 0.75 ns)
parasitics   every loaded net extracted                  pass                                 pass
power, ir    power and IR drop                           pass (70.6 mW, 0.33%)                pass (70.6 mW, 0.33%)
goals        release 1.1 power and cell area             open (pending)                       open (pending)
own checks   four-state, clock tree, clock-path          pass (clock-path transition          pass, and the ECO's frozen check
             transition, hold share, grid current,       0.135 ns, limit 0.5 ns)
             outline, scan flush
views        the checks of the views above               pass, on r22's layout                pass, on e10's layout
===========  ==========================================  ===================================  ===================================

Both power figures are of the testbench's workload of short frames back to
back, most of it in the clock network, as described under Power and IR drop.

Release 1.0 (commit d9cb886, runs r13 and e2) was signed off with the
release bars and stays the last release.

The ECO revision's views hold to its own tighter limits, so the next
stepping's timing at the chip uses the views in ``build/views/eco/``.
