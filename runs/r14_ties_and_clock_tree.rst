r14: shared ties and a clock tree sized by load
===============================================

Release 1.1 asks for the workload power and the cell area of release 1.0's
base (r13) to come down to 65.0 mW and 1,455,000 um2, with every limit kept.
The measurement of r13 (``runs/r13_power_and_cells.rst``) put the clock
network at 93% of the power and the ties at 6.2% of the cell area. Run r14
(flow 29b1436, RTL 37531a0, 8 threads) changes both and nothing else:

* Ties are shared after global placement. The floorplan still gives every tied
  pin its own tie, so that the outline derivation and the placer see what they
  saw in r13. Afterwards each kind is merged into one cell for every group of
  up to 8 loads within 40 um (the Liberty's fanout limit), placed at the
  group's centre: 11,339 ``tiehi`` became 2,750 and 2,074 ``tielo`` 347.
* The tree builder's leaves are ``buf_4`` where they drive up to 8 flops within
  60 um, and ``buf_8`` where they drive gate copies (291 leaves, up to 8 gate
  copies within 150 um, each clock pin twice a flop's). Its levels stay
  ``buf_16``. Left to choose, the builder had put ``buf_16`` everywhere.

Tree-stage trials
-----------------

The sizes were chosen from trials of the tree stage on r14's placement (4
threads each), judged by ``scripts/clock_segments.tcl`` (slow corner,
placement estimate) and ``scripts/power_estimate.tcl`` (typical corner,
placement estimate, r13's workload activity by name):

=====  ======  ======  =========  =============  =========  =======  ========  ==========
trial  leaves  levels  gate leaf  other          power, mW  insert.  skew, ns  worst slew
                                                 estimate   ns                 ns
=====  ======  ======  =========  =============  =========  =======  ========  ==========
r13    buf_16  buf_16  buf_8                     87.4       3.341    0.438     0.113
v1     buf_4   buf_8   buf_4                     66.8       3.596    0.670     0.160
A      buf_4   buf_16  buf_8                     69.3       3.520    0.616     0.119
B      buf_4   buf_8   buf_8                     67.3       3.576    0.664     0.128
C      buf_4   buf_8   buf_8      300 um apart   67.0       3.471    0.572     0.119
                                  buffers
E      buf_4   buf_16  buf_8      gate-cluster   70.9       3.462    0.489     0.119
                                  leaves buf_8,
                                  trunk 900 um
r14    buf_4   buf_16  buf_8      gate-cluster   70.8       3.460    0.488     0.119
                                  leaves buf_8
=====  ======  ======  =========  =============  =========  =======  ========  ==========

The estimate read 87.4 mW on r13's tree stage, against sign-off's 86.7 mW on
its layout, and its insertion 0.5 ns above the routed figure. ``buf_4`` at the
gate leaves (v1) slowed the gated branches to 0.160 ns of clock-pin slew at
the slow corner. ``buf_8`` levels put 0.1 to 0.2 ns on the distribution
segment, which at r13's routed insertion of 2.835 ns would have crossed the
3.0 ns limit. The builder gives gate copies the same leaf buffer as flops,
and ``buf_4`` there took the skew to 0.62 ns (A), so those leaves are made
``buf_8`` after the builder. A trunk of 900 um stages (E) changed nothing at
the estimate, and the trunk stays at 600 um. The chosen tree gives up 3 to
4 mW against the smallest trials to stay inside insertion and skew.

Result
------

Sign-off of r14 (``signoff run signoff/sakata_gfd.toml``, 7 threads, 83
minutes beside other runs): 28 checks passed, drc included; the goals check failed on the two
new targets, and the record check on r13's row (renewed with ``--record``
afterwards). ``make checks``: 6 of 6 passed.

====================================  ====================  ====================
figure (sign-off's unless noted)      r13                   r14
====================================  ====================  ====================
power, workload, typical corner       86.69 mW              70.27 mW
  clock buffers and gates             52.24 mW              36.03 mW
  flip-flops                          28.70 mW              28.49 mW
  SRAMs                               4.83 mW               4.83 mW
  combinational cells                 0.93 mW               0.93 mW
standard-cell area                    1,582,229 um2         1,481,082 um2
placed standard cells                 85,291                75,098
setup WNS, slow corner                +0.035 ns             +0.038 ns
hold WNS, fast corner                 +0.006 ns             +0.089 ns
clock-pin slew, typical corner        71 ps                 77 ps
insertion, slow corner (own check)    2.835 ns              2.852 ns
skew, slow corner (own check)         0.530 ns              0.580 ns
hold cells, share of cell area        1.32%                 1.52%
IR drop                               0.34% (4.0 mV)        0.34% (4.1 mV)
wire length                           6,457,064 um          6,448,046 um
DRC markers                           0                     0
====================================  ====================  ====================

Power by class (``scripts/power_table.py`` on the sign-off output):

=====================================  =========  =========  ==========  ==========
class                                  r13, n     r13, mW    r14, n      r14, mW
=====================================  =========  =========  ==========  ==========
tree builder leaves                    1,017      28.46      1,019       14.66
tree builder levels                    427        15.84      427         13.12
clock trunk, bands, branches, taps     30         1.09       30          1.07
other clock buffers                    1,965      2.52       1,980       2.88
flip-flops clocked every cycle         4,722      25.80      4,722       25.59
flip-flops, gated                      7,984      2.90       7,984       2.90
clock gates and copies                 1,867      4.32       1,868       4.30
SRAM macros                            15         4.83       15          4.83
data cells                             51,592     0.92       51,704      0.93
=====================================  =========  =========  ==========  ==========

Area by class (``scripts/census.tcl`` on ``final.odb``):

============================  ==================  ==================
class                         r13, n, um2         r14, n, um2
============================  ==================  ==================
ties                          13,413, 97,346      3,097, 22,477
tree builder leaves           1,017, 46,131       1,019, 17,304
tree builder levels           427, 19,369         427, 19,064
gate leaf buffers             1,867, 44,037       1,868, 44,061
clock gate copies             1,632, 50,339       1,633, 50,370
placement buffers             9,834, 98,705       9,834, 98,747
hold buffers and delay cells  1,270, 20,739       1,368, 22,339
flops                         12,706, 807,388     12,706, 807,361
logic                         39,167, 353,997     39,167, 354,009
all standard cells            85,291, 1,582,229   75,098, 1,481,082
============================  ==================  ==================

Routed clock tree
-----------------

.. image:: r14_clock_tree_routed.png

Clock nets of r14's routed database (``scripts/clock_image.py``): trunk,
band and H nets on the double-width rule in dark red, nets spanning over
200 um orange, the rest grey, SRAM outlines blue. Segments at the slow
corner on the routed extraction (``scripts/clock_segments.tcl``, ns):

====  =====  =====  ===========  ===========  ===========  ===========  =====
band  kind   sinks  trunk        distrib.     leaf         insertion    skew
====  =====  =====  ===========  ===========  ===========  ===========  =====
A     flop   2634   0.989        1.229-1.578  0.112-0.194  2.453-2.815  0.362
A     gated  2655   0.989        0.972-1.181  0.300-0.544  2.444-2.740  0.297
B     flop   1628   0.868        1.262-1.516  0.117-0.204  2.400-2.718  0.318
B     gated  4587   0.868        1.076-1.293  0.294-0.547  2.410-2.852  0.442
C     flop   311    0.882        1.164-1.470  0.096-0.209  2.497-2.719  0.222
C     gated  529    0.882        0.759-1.077  0.314-0.580  2.272-2.711  0.439
====  =====  =====  ===========  ===========  ===========  ===========  =====

Against the specification's budget (1.0 ns trunk, 0.8 ns distribution, 0.7 ns
leaf levels), the distribution segment takes up to 1.58 ns, the trunk
stays within its 1.0 ns and the leaves within 0.58 ns. The whole tree meets
3.0 ns with 0.15 ns to spare. Skew has 20 ps to spare, against 70 ps in
r13, between the divider's ``divisor`` registers (2.27 ns) and the latest
gated branch in band B (2.85 ns).

Still open
----------

Both targets are missed, and stand in ``signoff/pending`` with r14's figures.
The power left is mostly fixed by the register count: 4,722 flops clocked
every cycle draw 25.6 mW at their clock pins, and the tree 30 mW. Gating the
1,684 registers with an enable (trials g1 to g3,
``runs/g1_g3_synthesis_clock_gating.rst``) is the next step, once the ray fit
keeps its timing through a new synthesis. The area left is mostly placement
buffers, which the limits need (trial p1, ``runs/p1_placement_repair.rst``);
repair against a correlated global-route estimate
(``runs/r13_estimate_correlation.rst``) has not been run. The 0.58 ns skew
leaves the tree little room for the next change.
