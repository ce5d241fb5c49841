r13: global-route estimate against the routed extraction
=========================================================

The routing stage repairs setup, slew and hold on parasitics that OpenROAD
estimates from the global routes, with the flow's corners (``set_corner_rc``:
the platform's ``setRC.tcl`` per layer, capacitance times 1.12 at the slow
corner). On r13 that estimate read -0.736 ns of setup slack after repair,
where the extraction of the routed layout read -0.233 ns before the
post-route repair. This record compares the two on r13's databases, finds
where the difference comes from, and fits a per-layer setting that brings the
estimate close to the extraction. The flow was not changed and nothing was
rebuilt: every figure below is r13's stored data timed again.

What was compared
-----------------

The estimate is r13's ``8_global_route.odb`` with its stored global routes
(``estimate_parasitics -global_routing``). It reads -0.734 ns, 2 ps from the
stage log's -0.736 ns, which was taken before the antenna repair. The routed
side is ``8_route.odb`` with ``9_post_route_slow.spef`` and
``9_post_route_fast.spef``, the flow's own extraction of that database, which
reads -0.233 ns as the post-route stage did. The two netlists differ by 52
antenna diodes that detailed routing added. No cell moved or changed size
between them, so every net can be compared one to one.

The comparison is ``scripts/estimate_correlation.tcl``, run in the flow's
environment once per side, and ``scripts/estimate_correlation.py`` for the
tables. With ``R`` for r13's flow folder and ``C`` for an output folder:

::

  scripts/estimate_correlation.tcl $R/8_global_route.odb $C/flow estimate
  scripts/estimate_correlation.tcl $R/8_global_route.odb $C/proposed $C/proposed_rc.tcl
  scripts/estimate_correlation.tcl $R/8_route.odb $C/routed \
    $R/9_post_route_slow.spef,$R/9_post_route_fast.spef $C/flow.paths $C/proposed.paths
  scripts/estimate_correlation.py $C/flow $C/routed $R/9_post_route_slow.spef

The routed run times the estimate's 20 worst paths again through the same
pins, so each path's difference splits into the clock arrival at the two
flops, the cell arcs and the net arcs. Every other row of the cause table
below is the first command with another RC file.

Worst endpoints
---------------

All figures are setup slack at the slow corner in ns. The routed run's 20
worst endpoints, with the flow's estimate and with the proposal (see
Proposal):

=======================================================  ======  ========  ==========  ========  ==========
endpoint (20 worst, routed)                              routed  estimate  difference  proposal  difference
=======================================================  ======  ========  ==========  ========  ==========
u_drain.g_entry[25].u_entry_gate.u_cell_copy_497/GATE    -0.233  +0.193    +0.427      -0.196    +0.037
u_drain.g_entry[25].u_entry_gate.u_cell_copy_498/GATE    -0.232  +0.190    +0.422      -0.192    +0.040
u_drain.g_entry[25].u_entry_gate.u_cell_copy_499/GATE    -0.226  +0.194    +0.420      -0.183    +0.043
u_drain.g_entry[25].u_entry_gate.u_cell_copy_496/GATE    -0.225  +0.193    +0.418      -0.182    +0.043
u_drain.g_entry[25].u_entry_gate.u_cell_copy_500/GATE    -0.220  +0.204    +0.423      -0.171    +0.049
u_drain.g_entry[25].u_entry_gate.u_cell_copy_493/GATE    -0.215  +0.195    +0.410      -0.170    +0.045
u_drain.g_entry[25].u_entry_gate.u_cell_copy_495/GATE    -0.214  +0.204    +0.418      -0.173    +0.040
u_drain.g_entry[25].u_entry_gate.u_cell_copy_494/GATE    -0.202  +0.199    +0.401      -0.179    +0.022
u_labeler.u_merge.g_stage_3[0].compare_b[1]$_DFFE_PP_/D  +0.119  +0.369    +0.250      +0.216    +0.096
u_front.tile_beat_sum[18]$_DFF_P_/D                      +0.128  -0.186    -0.314      +0.192    +0.064
u_labeler.u_merge.g_stage_3[0].copy_b[1]$_DFFE_PP_/D     +0.130  +0.375    +0.245      +0.232    +0.102
u_labeler.u_merge.g_stage_3[1].compare_a[1]$_DFFE_PP_/D  +0.162  +0.350    +0.188      -0.053    -0.215
u_labeler.u_merge.g_stage_3[1].copy_a[1]$_DFFE_PP_/D     +0.170  +0.324    +0.154      -0.058    -0.229
u_labeler.u_merge.g_stage_3[0].copy_a[3]$_DFFE_PP_/D     +0.193  +0.564    +0.371      +0.181    -0.012
u_sampler.u_ray_fit.fit_term[29]$_DFF_P_/D               +0.194  -0.684    -0.879      +0.060    -0.135
u_sampler.u_ray_fit.fit_term[30]$_DFF_P_/D               +0.195  -0.734    -0.929      +0.038    -0.157
u_labeler.u_merge.g_stage_3[0].compare_a[3]$_DFFE_PP_/D  +0.202  +0.570    +0.368      +0.186    -0.015
u_labeler.u_merge.g_stage_3[1].compare_a[3]$_DFFE_PP_/D  +0.210  +0.577    +0.367      +0.210    -0.000
u_labeler.u_merge.g_stage_3[1].compare_b[1]$_DFFE_PP_/D  +0.211  +0.542    +0.331      +0.335    +0.124
u_labeler.u_merge.g_stage_3[0].copy_b[3]$_DFFE_PP_/D     +0.217  +0.536    +0.319      +0.294    +0.077
=======================================================  ======  ========  ==========  ========  ==========

The estimate is not pessimistic everywhere. It puts the sampler's arithmetic
at -0.73 ns where the routed layout has +0.2 ns, and it has the real worst
paths, the drain's entry gates and the merge pipeline's third stage, 0.15 to
0.43 ns better than they are. Repair on the global routes therefore works on
the sampler, which never needed it, and leaves the drain to the post-route
rounds, as r11 to r13 showed.

The estimate's own 20 worst endpoints are all in the sampler. On each of them
the same pins were timed in both runs, and the difference splits as follows
(estimate's delay less the routed delay, so a positive figure costs the
estimate slack; the ten ``u_divider.remainder`` rows are alike and are left
out):

=============================================  ========  ======  ============  ======  ======  =============  ======
endpoint (worst, estimate)                     estimate  routed  launch clock  cells   nets    capture clock  stages
=============================================  ========  ======  ============  ======  ======  =============  ======
u_sampler.u_ray_fit.fit_term[30]$_DFF_P_/D     -0.734    +0.204  +0.406        +0.953  +0.006  +0.446         34
u_sampler.u_ray_fit.fit_term[29]$_DFF_P_/D     -0.684    +0.203  +0.406        +0.906  +0.006  +0.446         34
u_sampler.u_ray_fit.fit_term[28]$_DFF_P_/D     -0.615    +0.259  +0.406        +0.887  +0.006  +0.443         31
u_sampler.u_ray_fit.fit_term[27]$_DFF_P_/D     -0.469    +0.381  +0.406        +0.857  +0.006  +0.441         30
u_sampler.u_bilinear.sample[15]$_DFF_P_/D      -0.457    +0.394  +0.413        +0.811  +0.004  +0.382         32
u_sampler.u_bilinear.sample[14]$_DFF_P_/D      -0.452    +0.463  +0.413        +0.870  +0.005  +0.382         30
u_sampler.u_bilinear.sample[13]$_DFF_P_/D      -0.410    +0.366  +0.413        +0.734  +0.003  +0.378         30
u_sampler.u_bilinear.row_top[18]$_DFF_P_/D     -0.345    +0.556  +0.429        +0.885  -0.014  +0.402         33
u_sampler.u_ray_fit.fit_term[26]$_DFF_P_/D     -0.343    +0.489  +0.406        +0.838  +0.006  +0.431         29
u_sampler.u_bilinear.row_bottom[18]$_DFF_P_/D  -0.299    +0.822  +0.412        +1.097  +0.004  +0.405         37
=============================================  ========  ======  ============  ======  ======  =============  ======

Over the 20, the estimate is 0.80 ns worse on average. The clock arrives
about 0.4 ns later in the estimate at both flops, which cancels to within
0.06 ns. Wire delay itself (the net arcs) differs by less than 0.02 ns. The
whole difference is cell delay, about 25 ps a stage, from the larger loads
that the estimate gives the cells. A typical stage on ``fit_term[30]``:
net ``_016475_`` is 38 um routed (4.3 fF) and 65 um in the global route
(12.3 fF), and its driver is 88 ps slower in the estimate.

Capacitance by net length
-------------------------

Net capacitance at the slow corner, ratio of estimate to extraction, with nets
grouped by routed length:

===============  =====  =======  ===========  ====  ====  =======  ===========  ====  ====
routed length    nets   routed   flow         10%   90%   prop.    proposal     10%   90%
                        fF       median                   fF       median
===============  =====  =======  ===========  ====  ====  =======  ===========  ====  ====
0 to 20 um       41217  1.4      2.30         1.27  4.90  2.0      1.51         0.83  3.15
20 to 50 um      16197  5.6      1.48         1.10  2.02  5.7      1.03         0.76  1.41
50 to 100 um     9352   12.8     1.36         1.04  1.75  12.5     0.97         0.77  1.26
100 to 200 um    8193   25.4     1.22         0.91  1.53  24.3     0.94         0.78  1.22
200 to 500 um    6024   59.3     1.01         0.56  1.36  59.6     0.97         0.81  1.31
500 um and more  2425   159.3    0.73         0.52  1.14  170.3    1.04         0.89  1.37
===============  =====  =======  ===========  ====  ====  =======  ===========  ====  ====

Short nets come out at twice their routed capacitance and nets of 500 um and
more at three quarters of it. The flow's datapaths are made of the first kind
and the drain's buffered wires of the second.

Cause
-----

The main cause is the capacitance per um that ``setRC.tcl`` gives each layer.
A least-squares fit of the routed capacitance (nominal) against each net's
routed length by layer, with a term per via, gives the extraction's own
values on this design. The via term also takes in part of the pin access,
since a per-pin term came out negative beside it. The wire resistance of the
extraction rules is 0.44 ohm/um on Metal2 to Metal5 (the fit gives 0.437 to
0.440), and the vias are 20 ohm, as in the technology LEF:

=======  ==================  ==================  =================  ===============
layer    setRC.tcl fF/um     extraction fF/um    setRC.tcl ohm/um   extraction
                                                                    ohm/um
=======  ==================  ==================  =================  ===============
Metal2   0.169               0.127               2.54               0.44
Metal3   0.183               0.144               1.54               0.44
Metal4   0.166               0.160               0.63               0.44
Metal5   0.086               0.174               0.68               0.44
vias     none                0.72 fF each        2 ohm              20 ohm
=======  ==================  ==================  =================  ===============

Metal2 and Metal3 are a quarter to a third too high and Metal5 is half of
what the extraction finds. Note that a ``set_layer_rc`` call with only one of
``-resistance`` and ``-capacitance`` sets the other to zero, and the estimate
then takes the database layer's value. The database layers carry the
``setRC.tcl`` values without the corner scale, not the LEF's.

The second cause is where the estimate puts the wire. Its global cells are
7.2 um, and each pin is joined to its cell's centre by a Metal2 stub. We
measured the estimate's length per layer by running it with 1 fF/um on one
layer at a time. In total the estimate has 7.35 m of wire against 6.49 m
routed. Metal3, Metal4 and Metal5 agree within about 1% (2.32, 1.23 and
1.58 m against 2.34, 1.21 and 1.56 m), and the whole excess is on Metal2
(2.22 m against 1.38 m). By net, the estimate is 2.0 times the routed length below
20 um (median), 1.28 times from 20 to 50 um and within 4% above 200 um. The
layer assignment of the global routes is therefore sound. Short nets are too
long by the stubs, and long nets too light by the Metal5 value.

Each cause was taken in turn on the same stored routes. The last two columns
give the mean difference (estimate less routed) over each side's 20 worst
endpoints, with the mean magnitude in parentheses:

=============================================  ======  =======  =================  =================
estimate                                       WNS     TNS      20 worst, routed   20 worst, estimate
=============================================  ======  =======  =================  =================
routed extraction                              -0.233  -1.766
flow (``setRC.tcl``, vias 2 ohm)               -0.734  -13.297  +0.190 (0.403)     -0.796 (0.796)
vias 20 ohm                                    -0.754  -14.562  +0.139 (0.358)     -0.811 (0.811)
wires 0.44 ohm/um, vias 20 ohm                 -0.743  -14.365  +0.169 (0.383)     -0.792 (0.792)
capacitance fitted to the estimate's lengths   -0.124  -0.727   +0.068 (0.156)     -0.086 (0.217)
fitted capacitance, extraction R and vias      -0.134  -0.964   +0.048 (0.142)     -0.098 (0.208)
proposal                                       -0.196  -1.558   +0.001 (0.077)     -0.116 (0.148)
global routing again, flow's adjustments       -0.764  -13.955  +0.283 (0.501)     -0.808 (0.808)
global routing again, no adjustments           -0.757  -19.256  -0.096 (0.173)     -0.802 (0.802)
again with flow's adjustments, proposal        -0.123  -0.240   +0.089 (0.197)     -0.035 (0.275)
again with no adjustments, proposal            +0.083  0        +0.717 (0.737)     -0.066 (0.066)
routed extraction, capacitance scale 1.0       +0.130  0
capacitance scale 1.0                          -0.420  -2.257   +0.032 (0.395)     -0.687 (0.687)
=============================================  ======  =======  =================  =================

The RC files set the layer values as the proposal's snippet does (the fitted
values are given under Proposal). The rows
that route again run ``global_route`` with the named layer adjustments in the
RC file ahead of the estimate, and the last row is held against the routed
run on the nominal ``9_post_route.spef`` at both corners.

* Capacitance per layer accounts for nearly all of it: fitted values alone
  take WNS from -0.734 to -0.124 ns.
* Resistance hardly matters on r13. The platform's wire resistance is 1.4 to
  5.8 times the extraction's and its vias a tenth of it, and the two nearly
  cancel (0.01 to 0.02 ns at WNS). Clock-tree wires are the exception: the
  estimate divides the resistance of the 0.4 um trunk by two for its
  non-default width, while the extraction rules hold one width only and
  extract the trunk at 0.44 ohm/um like any wire.
* The router's layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5
  0.15 in ``route_layers.tcl``) are not a cause. They keep the global routes
  on the layers that the detailed router uses. Without them the global
  routes put only 0.74 m on Metal4 and Metal5 (2.78 m routed), and with the
  proposal's layer values the routed run's 20 worst endpoints then read
  0.72 ns optimistic on average. Note that routing globally again from the
  same database with the same adjustments moves WNS by 0.03 ns (flow) to
  0.07 ns (proposal) on its own.
* The corner scale (``::corner_cap_scale``, 1.12 at the slow corner) is
  applied to both sides alike, so it only scales the capacitance error: at
  1.0 on both sides the estimate's 20 worst read 0.11 ns closer to the
  routed ones. On its own it costs the routed layout 0.36 ns of WNS.

Proposal
--------

Capacitance per layer starts from a fit of the routed capacitance against
the estimate's own lengths by layer (Metal2 0.115, Metal3 0.157, Metal4 0.174
and Metal5 0.186 fF/um, the "fitted" rows above) and was then moved to match
the 20 worst endpoints of both sides. Metal2 and Metal3 go lower to absorb
the pin stubs of short nets. Metal4 and Metal5 go 10% higher, because the
long wires of the drain's worst paths detour around the macro stacks and
extract at 0.20 to 0.22 fF/um. Resistance and via resistance are the
extraction rules' own. The snippet goes after ``set_corner_rc`` for the
estimates on global routes, and it is the ``proposed_rc.tcl`` of the commands
above:

::

  # Global-route estimate fitted to the extraction of r13's routed layout
  foreach {corner scale} $::corner_cap_scale {
    foreach {layer cap} {Metal2 1.05e-4 Metal3 1.45e-4 Metal4 1.91e-4 Metal5 2.05e-4} {
      set_layer_rc -layer $layer -resistance 0.44e-3 -capacitance [expr {$cap * $scale}] -corner $corner
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -via $via -resistance 20e-3 -corner $corner
    }
  }

Against the flow's values this is Metal2 x0.62, Metal3 x0.79, Metal4 x1.15
and Metal5 x2.39 in capacitance. It sets only the per-corner layer values,
which the placement estimate (``set_wire_rc``) does not use. On r13's stored
global routes:

=====================================  =======  ========  ======
ns                                     flow     proposal  routed
=====================================  =======  ========  ======
setup WNS, slow corner                 -0.734   -0.196    -0.233
setup TNS, slow corner                 -13.297  -1.558    -1.766
hold WNS, slow corner                  +0.226   +0.158    +0.137
hold WNS, fast corner                  +0.068   +0.051    +0.044
20 worst (routed), mean difference     +0.190   +0.001
20 worst (routed), mean magnitude      0.403    0.077
20 worst (routed), within 0.1 ns       0        14
20 worst (estimate), mean difference   -0.796   -0.116
20 worst (estimate), mean magnitude    0.796    0.148
=====================================  =======  ========  ======

On average the proposal meets the aim of 0.05 to 0.1 ns, and the drain's
eight worst endpoints come within 0.05 ns, but not every endpoint does. By
block, over the 311 endpoints below 0.5 ns on either side (mean difference,
estimate less routed):

====================  =========  ============  ======  ========
endpoints             count      routed worst  flow    proposal
====================  =========  ============  ======  ========
u_labeler.u_run_scan  66         +0.937        -0.820  -0.369
u_labeler.u_merge     61         +0.119        +0.227  +0.021
u_sampler.g_mean      27         +0.686        -0.290  -0.576
u_sampler.u_divider   26         +0.359        -0.699  -0.103
u_sampler.u_ray_fit   26         +0.194        -0.608  -0.048
u_drain.g_entry       24         -0.233        +0.377  +0.019
u_sampler.u_bilinear  21         +0.366        -0.860  -0.126
u_tile_map.u_bank_a2  9          +0.801        -0.555  -0.420
====================  =========  ============  ======  ========

The largest remaining errors are on paths that the routed layout passes by
about 0.7 ns or more. The ``g_mean`` gate enables run two long Metal5 nets through
band B (``net33095``, 517 um, ``_056870_``, 408 um) that extract at 0.10 fF/um
against the proposal's 0.205, which costs them 0.5 to 0.7 ns in the estimate.
Wires over 200 um that run 80% of their length on Metal5 extract between
0.125 and 0.232 fF/um (10% and 90%), and those on Metal4 between 0.111 and
0.199, with their surroundings. A value per layer cannot follow that, so
errors of 0.2 ns and more on single paths remain with any setting of this
kind.

Placement and fanout buffers
----------------------------

The placement buffers are the timing-driven global placement's own repair.
Its last iteration rebuffers and keeps the result:

::

  [INFO GPL-0101]    Iter: 1381, overflow: 0.193, keep resizer changes at: 1, HPWL: 4665922583
      final |     -0.0% |    9258 |     9836 |         0
  [INFO GPL-0107] Timing-driven: repair_design delta area: 50790.004 um^2 (+2.97%)

On r13's final layout with its extraction (``final.odb``, ``final_*.spef``),
the nets that these buffers drive stay well within the limits. Loads count
antenna diodes, which OpenROAD counts as fanout, and the last column is the
largest share of the driving cell's Liberty ``max_capacitance``:

=========  =====  ==================  ======  ===============================  ============  ===========  =================================  ==========
buffers    count  loads median / max  over 8  load slew ns median / 90% / max  over 0.75 ns  over 1.2 ns  capacitance fF median / 90% / max  of max cap
=========  =====  ==================  ======  ===============================  ============  ===========  =================================  ==========
place      9834   6 / 10              1       0.177 / 0.395 / 0.984            13            0            55 / 138 / 453                     0.47
fanout     686    8 / 19              7       0.293 / 0.598 / 1.060            12            0            94 / 218 / 466                     0.53
wire       397    1 / 12              1       0.097 / 0.276 / 0.931            1             0            42 / 238 / 478                     0.19
load_slew  58     2 / 6               0       0.092 / 0.158 / 0.368            0             0            67 / 214 / 323                     0.07
=========  =====  ==================  ======  ===============================  ============  ===========  =================================  ==========

To see what each placement buffer holds off, ``scripts/buffer_removal.tcl``
takes buffers out of the routed database and joins the nets on either side
with their routed parasitics, then times the result. The 9,834 placement
buffers were split into eight sets in which no two buffers share a net
(``buffer_removal.py rounds``), so that every joined net shows one buffer
taken out alone. With ``B`` for an output folder:

::

  scripts/buffer_removal.tcl $R/final.odb $R/final_slow.spef $R/final_fast.spef $B/routed
  scripts/buffer_removal.py rounds $B/routed.buffers $B/alone
  scripts/buffer_removal.tcl $R/final.odb $R/final_slow.spef $R/final_fast.spef $B/alone_0 $B/alone_0.txt
  ... (alone_1 to alone_7 alike)
  scripts/buffer_removal.py table $B/routed.buffers $B/alone_0 ... $B/alone_7


==================================================  ================
placement buffers taken out one at a time           count
==================================================  ================
measured                                            9834
joined net over 8 loads                             6106
worst load slew over 1.2 ns                         718
worst load slew over 0.75 ns                        2457
over the driver's max capacitance                   50
over any base limit (8 loads, 1.2 ns, capacitance)  6686
over a limit with 0.75 ns for data                  7883
within every limit with 0.75 ns                     1951
joined loads 10% / median / 90% / max               2 / 11 / 15 / 15
==================================================  ================

Each set of buffers taken out costs setup, so the what-if does not show which
buffers could go together:

=======  =======  ============  ============
set      buffers  setup WNS ns  setup TNS ns
=======  =======  ============  ============
alone_0  5960     -4.384        -785.256
alone_1  2252     -1.501        -117.181
alone_2  994      -0.167        -1.353
alone_3  396      -0.340        -5.479
alone_4  152      0.034         0.000
alone_5  60       0.034         0.000
alone_6  18       0.034         0.000
alone_7  2        0.034         0.000
=======  =======  ============  ============

Taken out one at a time, almost two thirds of the placement buffers would
leave a net of more than 8 loads, 718 a load slew over 1.2 ns, and 2,457 one
over the ECO revision's 0.75 ns. Of the 50 nets over their driver's
``max_capacitance``, 20 are read data of map bank B3 (``u_tile_map.u_bank_b3``
in row R5), where a placement buffer stands between the macro pin and its
two loads. Without it each macro output would see 142 to 239 fF against the
specification's 64 fF, which is also the macro's Liberty limit.
The fanout limit is the constraints' own rule, but the IHP Liberty's
``default_max_fanout`` is 8 too: with ``set_max_fanout`` taken out of the
constraints, OpenSTA still reports the same violators at 8. Not counting
antenna diodes changes the count of joined nets over 8 loads by 23.
That leaves 1,951 placement buffers that break no limit when taken out alone.
They are not a set that can go together, because the sets above cost up to
4.4 ns of setup. The 2,229 buffers that r07 could lose together (run r08's
record) were mostly stage-6 fanout and wire buffers, not placement buffers,
so the two counts measure different things.

Taken out all at once (the same script with all 9,834), the buffer trees
collapse into 3,864 joined nets, 1,162 of them over 8 loads and 1,307 over
1.2 ns. Among them are the scan-enable tree (two nets of 6,210 and 1,009
loads) and a reset net of 1,374 loads at 82 ns, and setup reads -111 ns.

Not checked
-----------

* The proposal was not run through the flow. Whether repair on the global
  routes then buys fewer cells, and what the routed layout and sign-off read
  afterwards, is open. The values were fitted on r13 alone.
* Only setup at the slow corner was compared endpoint by endpoint. Hold was
  compared at WNS only, and the shift mode not at all.
* The placement estimate that repair uses for the nets it changes
  (``set_wire_rc``) was not studied.
* In the flow's own routing session, the estimate after the second global
  route printed 1,000 ``EST-0026`` warnings (missing route to a pin, the
  message limit), which leave those pins out of their nets' parasitics. The
  stored routes of ``8_global_route.odb`` give none, so the study did not
  see them, and which nets they were was not looked into.
* The buffer what-if keeps the routed wires of both nets and joins them at
  the buffer, where a rerouted net would be shorter. Its setup figures are
  per set, not per buffer.
