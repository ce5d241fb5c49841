r15: packed groups, gate leaves by size and useful skew under the tree
======================================================================

Run r14 left the cell area 26,000 um2 over the release 1.1 target and its
clock skew 20 ps inside the 0.6 ns limit. Three things in r14's layout
pointed at the same few classes of cells:

* The ties and the gate groups are split by halving a list at its median,
  so a group of 13 loads became 6 and 7 and most groups held 4 to 8. The
  3,097 shared ties served 4.3 loads each, against the Liberty's fanout limit
  of 8, and the 1,868 gate groups 4.3 flops each.
* Every gate group had a ``buf_8`` leaf buffer (23.6 um2), even the 567
  groups of one or two flops. Together they were 44,061 um2, 3.0% of the
  cell area.
* The latest clock pin of r14, ``u_sampler.u_bilinear.sample[14]``, sat
  behind two useful-skew buffers in series (``useful_skew_643753`` and
  ``useful_skew_2343770``, each a ``buf_8``)::

      useful_skew_net_2343769  fanout 2  driver useful_skew_2343770  sg13g2_buf_8
      useful_skew_net_643752   fanout 2  driver useful_skew_643753   sg13g2_buf_8
      clock_leaf_net_419       fanout 2  driver clock_leaf_419       sg13g2_buf_8

  The useful-skew step checks the launch and hold slack of a flop but not
  its clock arrival, so it set the insertion and the skew of the whole tree.

Run r15 (flow c3f9309, RTL 37531a0, 8 threads) changes these and nothing
else:

* Groups are packed: the cut falls on a multiple of the group size, so that
  only the last part of a list is short. Ties use it within 80 um (was 40)
  and the gate groups within their 150 um.
* A gate leaf buffer is ``buf_2`` for up to two flops within 60 um, ``buf_4``
  for up to four within 150 um, and ``buf_8`` otherwise.
* A useful-skew buffer goes only where the flop's clock arrives at least
  0.1 ns (one such buffer at the slow corner) before the latest register
  clock of the tree as built, so that the step does not raise insertion or skew
  at the tree stage.

Trials
------

Leaf sizes were first tried on r14's routed layout, with the masters swapped
and r14's extraction kept (slow corner, ``scripts/clock_segments.tcl``):

======================  ==========  ========  =====================
gate leaf rule          insertion   skew      worst clock-pin slew,
                        ns          ns        slow corner, ns
======================  ==========  ========  =====================
r14, ``buf_8`` always   2.852       0.580     0.098
buf_2 up to 2 flops,    2.871       0.599     0.191
buf_4 up to 4
buf_2 up to 3,          2.871       0.588     0.235
buf_4 up to 6
======================  ==========  ========  =====================

Smaller leaves slowed the latest branch, which was ``sample[14]``'s group of
two behind the two useful-skew buffers. The worst slews were ``buf_2`` leaves
over two flops up to 147 um apart (0.15 to 0.19 ns), hence the 60 um reach.

The tree stage was then run from r14's detailed placement at 4 threads,
judged by the placement estimate (slow corner for the tree, typical corner
and r13's workload activity for ``scripts/power_estimate.tcl``). The trials
merged ties again from r14's already shared nets, and two groups could then
take one net (175 tie nets with up to 16 loads). The flow now gives such a
group a net of its own. This changes the trials' tie counts by about 175
cells (1,300 um2), not their trees.

=====  ========================================  ==========  ========  ========  ===========  ============
trial  change from r14                           insertion   skew      power     design area  setup WNS
                                                 ns          ns        mW        um2          after tree
=====  ========================================  ==========  ========  ========  ===========  ============
r14                                              3.460       0.488     70.8      2,564,211    0.000
PK     packed groups everywhere                  3.491       0.573     70.0      2,558,585    0.000
PK3    packed ties, leaves by size, useful       3.388       0.455     70.5      2,541,852    0.000
       skew capped
PK2    PK3 with packed gate groups               3.390       0.459     69.6      2,535,431    0.000
=====  ========================================  ==========  ========  ========  ===========  ============

In PK the latest sink was a band A register, ``u_labeler.u_run_scan.read_total[7]``,
behind two useful-skew buffers. With the cap it gets one, which leaves it at
the tree's latest arrival from before useful skew, and both PK2 and PK3 come
out at 0.46 ns of estimated skew. PK2 is taken: its gate groups are 1,536 against
1,633, and its leaf buffers 28,258 um2 against 44,061 at the tree stage.

Result
------

Run r15 is commit c3f9309, built at 8 threads from a clean clone with an empty
build folder by ``make signoff NUM_CORES=8 SIGNOFF_FLAGS="--release --record"``.
Synthesis and the floorplan came out identical to r14's (same
``2_floorplan.odb``). The stages took:

=================  =========
stage              wall time
=================  =========
synthesis          82 s
floorplan          12 s
scan               3 s
power grid         9 s
global placement   981 s
detailed place.    110 s
clock tree         122 s
routing            2,055 s
post-route 1       1,483 s
post-route 2       1,275 s
final stage        92 s
GDS                12 s
=================  =========

Both sign-off runs stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``--record`` must be a run of its own ahead of the release run. The base
was then judged by ``signoff run signoff/sakata_gfd.toml -j 4 --out
build/signoff/r15``, without the release bars.

Sign-off of r15 against r14 (``scripts/power_table.py`` for the power
classes, ``scripts/census.tcl`` on ``final.odb`` for the area classes):

====================================  ====================  ====================
figure (sign-off's unless noted)      r14                   r15
====================================  ====================  ====================
verdict                               OPEN (goals)          FAIL: slack,
                                                            electrical, record;
                                                            goals open
setup WNS, slow corner                +0.038 ns             -0.153 ns (16
                                                            endpoints, -1.632 ns)
hold WNS, fast corner                 +0.089 ns             +0.085 ns
data transition                       within 1.2 ns         9 pins at 1.286 ns
clock-pin slew, typical corner        77 ps                 112 ps
insertion, slow corner (own script)   2.852 ns              2.804 ns
skew, slow corner (own script)        0.580 ns              0.534 ns
power, workload, typical corner       70.27 mW              69.27 mW
  clock tree leaves and levels        27.78 mW              27.19 mW
  gate leaf buffers                   1.23 mW               1.00 mW
  clock gates and copies              4.30 mW               4.03 mW
standard-cell area                    1,481,082 um2         1,456,609 um2
  ties                                3,097, 22,477 um2     1,901, 13,797 um2
  gate leaf buffers                   1,868, 44,061 um2     1,771, 29,952 um2
  clock gate copies                   1,633, 50,370 um2     1,536, 47,378 um2
placed standard cells                 75,098                73,846
IR drop                               0.34% (4.1 mV)        0.34% (4.0 mV)
DRC markers                           0                     0
====================================  ====================  ====================

The area goal is missed by 1,609 um2 (0.11%) and the power goal by
4.27 mW. The slew misses are nine pins of one net behind an antenna diode
(``_109230_/A2``, ``ANTENNA_434/A``), which the post-route rounds left at
1.286 ns. Every other check passed, drc, lvs, gate simulation, mutants
(27/30, 16/20) and IR included.

Ties came to 1,608 ``tiehi`` and 293 ``tielo`` (3,097 in r14), the gate
groups to 1,536 copies and 1,771 leaf buffers, and 31 useful-skew buffers went
in. On the routed layout the own clock-tree script reads 2.804 ns of
insertion and 0.534 ns of skew at the slow corner (r14: 2.852 and 0.580), so
the skew now has 66 ps to spare. The latest sink is
``u_labeler.u_run_scan.read_total[7]``, behind one useful-skew buffer that the
cap allowed.

Setup
-----

The base misses setup. The flow's own extraction, which equals sign-off's,
read after each stage::

    routing      wns -0.906 ns (global-route estimate, after repair)       r14: -0.707
    routed       setup  -0.188 tns   -2.733 hold slow   0.101 hold fast   0.033 electrical 103
    routed       setup  -0.187 tns   -1.574 hold slow   0.252 hold fast   0.050 electrical 14
    final        wns max -0.153  tns max -1.632

against r14's -0.090 ns routed and +0.038 ns final. Sixteen endpoints fail
at the end: ``u_labeler.u_merge.root[2]`` (-0.153 ns), the ray fit's
``fit_term[30]`` and ``[29]`` (-0.142 and -0.125 ns), and the enable pins of 13
gate copies of ``u_drain.g_entry[13]`` and ``[30]`` (up to -0.138 ns). The worst
path runs through an ``a22oi_1`` driving 78 fF (1.06 ns, 1.04 ns of slew) and
a placement ``buf_2`` driving 185 fF.

Neither post-route round gained anything. Each one repairs with the nets that
it changes estimated from their placement, and in both the estimate put the
drain's gate enables far below their extracted figure, so that repair spent
itself there::

    0*  |  ...  |   -0.733 |  -5.4 | -5.4 |  14 | u_drain.g_entry\[13\].u_entry_gate.u_cell_copy_131/GATE   (round 1)
    0*  |  ...  |   -0.863 |  -6.0 | -10.1 | 42 | u_drain.g_entry\[13\].u_entry_gate.u_cell_copy_131/GATE   (round 2)

Both ended at +0.03 ns on the estimate and at -0.19 ns once routed.

The drain's entry gates are a standing hazard. Each of the 32 entries has one
gate for its register bank, and the bank is spread so widely that its gate
is copied 24 to 35 times (911 of r14's 1,633 copies, 924 in r15), since a copy
serves at most 8 flops within 150 um. Packing did not change that count. The
enable then reaches its copies through ten buffers (3.3 ns on
``g_entry[13]``, from ``u_drain.insert_valid`` at 3.28 ns to the last copy at
8.99 ns, against a gating check at the copy's own clock, 2.06 ns after the
edge). In r14 the same paths had +0.209 ns. r14's
first round found no setup violation at all after its slew repair, and its
+0.038 ns came from that round's resizing. The post-route repair therefore
closes only when the routed misses are small, and r15's packed gate groups
put the drain's enable nets among them. Whether the packing or the routing's
spread between runs caused the larger miss was not separated.

Still open
----------

* Setup: -0.153 ns. The post-route repair must judge changed nets nearer
  their routed figure (``runs/r13_estimate_correlation.rst`` has the per-layer
  fit), or the drain's gate groups must stay within a shorter reach of their
  enable logic.
* The cell area misses the goal by 1,609 um2, the power goal by 4.27 mW.
* Not run on r15: the ECO revision's sign-off, which the same error stopped,
  and the views.

ECO revision on r15 (e4)
------------------------

The release command built the ECO revision on r15 with the refactored ECO
scripts (``eco/eco.tcl`` on ``eco/eco_route.tcl``, the flow's
``electrical.tcl`` and ``final.tcl``), their first run on a new base. The
passes took 849, 816 and 525 s, the mend 86 s and the final stage 95 s. Its
own report (flow extraction at the ECO's 60 ps hold uncertainty)::

    instances touched                         129
    share of base instances touched         0.17%   limit 5%
    largest move of a base cell (um)         4.80   limit 5 um
    ECO slew buffers                           80
    functional mode                          base        ECO
    setup WNS slow (ns)                    -0.153      0.018
    setup TNS slow (ns)                    -1.632      0.000
    hold WNS fast (ns)                      0.065      0.065
    slew violations (pins)                    138          0

``make eco-checks``: the frozen check passed (15 macros, 107,606 supply
shapes, 120 added, 9 resized, 6 moved), and so did four-state, clock tree,
hold share (1.55%), outline and scan shift. The grid-current check failed,
since the ECO's sign-off, whose IR output it reads, did not run.

The ECO's three passes repair setup on the extraction of the pass before,
with buffers never removed, and took the setup of r15's layout from
-0.153 ns to +0.018 ns (-0.090 and -0.080 ns after the first two). That is
the step that the base flow lacks: a closing stage of the same kind at the
base's own limits.
