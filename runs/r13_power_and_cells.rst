r13: power and cells of release 1.0's base
==========================================

This is the measurement that the power and area recovery of release 1.1
starts from. It reads run r13, the base revision signed off in release 1.0
(commit d9cb886: RTL 37531a0, flow 618a83b), and builds nothing. Two tools
were written for it:

* ``scripts/power_table.py`` sorts sign-off's power of every instance
  (``power/instances.tsv``, typical corner, workload activity) into classes
  by cell and instance name. It also reads the workload's activity
  (``activity/activity.tcl``), which tells flops clocked every cycle from
  gated ones and gives the gates' enable duty and the registers' toggles.
* ``scripts/census.tcl`` counts the cells of a routed database by class and
  sums their area.

Both fail on a missing file, an unparsed line or an instance that fits no
class. The commands were run in the build folder of runs r13 and e2 that the
release run judged, whose ``signoff/sakata_gfd`` is the release run's
sign-off of the base::

    python3 scripts/power_table.py build/signoff/sakata_gfd
    CENSUS_ODB=build/flow/final.odb scripts/census.tcl

The power table of r13's own sign-off run, before the release, came out the
same to the last digit.

Power by class
--------------

Sign-off's log of the release run, and the text of its ``total`` item in
``report.json``::

    PASS  power        4 of 4 items passed, 796 s
            note: activity comes from a run without cell delays, so glitch power is left out
    86.69 mW on the run test=workload, mode func, corner typ_1p20V_25C

The instances add up to that figure:

=====================================  =========  ===========  ============  ========  ======
class                                  instances  internal mW  switching mW  total mW  share
=====================================  =========  ===========  ============  ========  ======
clock trunk, bands, branches and taps  30         0.61         0.47          1.09      1.3%
clock tree builder leaves              1,017      20.53        7.93          28.46     32.8%
clock tree builder levels              427        8.12         7.71          15.84     18.3%
clock tree builder delay buffers       27         0.53         0.15          0.68      0.8%
clock gate leaf buffers                1,867      0.77         0.45          1.22      1.4%
SRAM clock buffers                     40         0.41         0.08          0.48      0.6%
useful-skew clock buffers              31         0.12         0.02          0.14      0.2%
flip-flops, clocked every cycle        4,722      25.73        0.06          25.80     29.8%
flip-flops, gated                      7,984      2.78         0.11          2.90      3.3%
clock gates and their copies           1,867      4.16         0.16          4.32      5.0%
SRAM macros                            15         4.82         0.00          4.83      5.6%
data buffers                           11,155     0.10         0.25          0.35      0.4%
delay cells                            1,270      0.01         0.00          0.01      0.0%
inverters                              5,212      0.01         0.07          0.08      0.1%
combinational logic                    33,955     0.19         0.29          0.48      0.6%
ties                                   13,413     0.00         0.00          0.00      0.0%
diodes                                 2,274      0.00         0.00          0.00      0.0%
fill                                   168,842    0.00         0.00          0.00      0.0%
total                                  254,148    68.91        17.76         86.69     100.0%
=====================================  =========  ===========  ============  ========  ======

::

    Sum of the instances 86.694 mW, sign-off's power_mw 86.694 mW.

Regrouped, the classes give sign-off's own split exactly: clock 52.237 mW
(the tree buffers and the gates), sequential 28.702, macro 4.828 and
combinational 0.926 (data buffers, delay cells, inverters and logic).

The clock costs almost all of it. The tree builder's buffers, every one a
``sg13g2_buf_16``, take 45.0 mW (52%). The 4,722 flops whose clock pin
toggles every cycle take 25.8 mW, 5.5 uW each against 0.36 uW for a gated
one. About 77 mW goes to cells that switch every cycle whatever the data:
the tree down to the gates' clock pins, the gates themselves and the
ungated flops.

Data activity is low, in toggles per cycle of ``clk``:

=========================================  ======  ======================  ======  ============
pins                                       count   mean toggles per cycle  median  never toggle
=========================================  ======  ======================  ======  ============
flip-flops, Q                              12,706  0.0064                  0.0000  24.8%
combinational logic and inverters, output  39,167  0.0086                  0.0001  23.5%
=========================================  ======  ======================  ======  ============

The 235 gates of the RTL (1,867 with their copies, which share each gate's
enable) are mostly shut. The enable duty is the static probability of the
``GATE`` pin:

=======================  =======
quantile over the gates  enabled
=======================  =======
minimum                  0.000%
10%                      0.000%
25%                      0.000%
median                   0.001%
75%                      0.011%
90%                      1.289%
maximum                  90.217%
=======================  =======

==========  =====  ===========
enabled in  gates  with copies
==========  =====  ===========
under 1%    210    1339
1 to 10%    9      359
over 10%    16     169
all         235    1867
==========  =====  ===========

The flops clocked every cycle sit in 467 registers, with generate indices
and bits folded into ``[*]``. Most of them hold their value for thousands
of cycles. The 20 that draw the most:

=====================================  =====  ====  ===================
register, clocked every cycle          flops  mW    Q toggles per cycle
=====================================  =====  ====  ===================
u_ghost.g_table[*].entry_partner[*]    160    0.95  0.0000
u_labeler.u_run_scan.queue[*][*]       168    0.83  0.0028
u_labeler.u_run_scan.pair_select_a[*]  128    0.77  0.0003
u_labeler.u_run_scan.pair_select_b[*]  128    0.77  0.0003
u_labeler.u_record.drain_read_data[*]  128    0.71  0.0010
u_labeler.u_run_scan.next_head[*][*]   112    0.58  0.0000
u_labeler.u_record.stats_3[*]          88     0.48  0.0075
u_labeler.u_record.stats_5[*]          88     0.48  0.0075
u_labeler.u_record.stats_4[*]          88     0.48  0.0075
u_labeler.u_record.low_7[*]            83     0.44  0.0094
u_labeler.u_record.low_8[*]            83     0.44  0.0094
u_labeler.u_record.low_6[*]            83     0.44  0.0094
u_labeler.u_record.low_9[*]            83     0.44  0.0094
u_labeler.u_record.base_low_5[*]       83     0.43  0.0029
u_mask.u_port.queue[*][*]              72     0.43  0.0000
u_pixel_in.decoded_config[*]           72     0.43  0.0000
u_pixel_in.frame_config[*]             72     0.43  0.0000
u_desc_out.skid_data[*]                64     0.39  0.0000
u_drain.table_entry[*]                 72     0.38  0.0004
u_seq.status[*]                        57     0.34  0.0000
=====================================  =====  ====  ===================

The workload
------------

The sign-off configuration has no ``[power]`` table, so sign-off takes its
defaults: the bench run named ``workload`` (``+test=workload``), mode
``func``, the typical corner, and the whole run as the window (1,702,353 ns,
238,357 cycles of ``clk`` at 7.142 ns, with the reset and the first
configuration transfer). The run plays the scene
``tests/cases/workload.scene``. A 96-line night road (headlamps, a
point-symmetric pair about the optical centre, a row of street lamps, a
fence, a sign, a ring, blobs on the first and last pixels) is followed by a
64-line frame with 128 labels (64 bars and 16 combs) and 64 lines of
vertical stripes with a run ending in every beat. The three frames follow
each other with no blanking, and both east ports stay ready. Each frame is a
constant background with shapes and glows on it, rendered by the testbench
from the words that ``model/gen_cases.py`` writes, and the bit-accurate
model (``model/gfd_model.py``) gives the expected descriptors and masks. The
run's own lines::

    FIGURE stall_cycles 0
    FIGURE tail_cycles 17930
    workload: 3 frames sent, 3 packets whole, 0 dropped, 0 skipped, 238358 cycles

The clock runs at 140 MHz (``clk`` toggles 2.80034e8 times a second) and the
ring clock at 25 MHz. Pixels are valid in 90.2% of the cycles, but the
40 pixel bits toggle only 0.031 times a cycle on average, so the data
path is nearly idle. Combinational logic draws 0.48 mW (0.6%), and 0.93 mW
(1.1%) with the data buffers, delay cells and inverters.

The workload leaves out the following, so the total must be read with care:

* Blanking. A real 60 fps frame period is 2,333,333 cycles, of which
  1,474,560 carry pixels (63%), while the workload streams in 90% of its
  cycles. Because about 77 mW is clocked every cycle anyway, idle time
  lowers the total little and raises the clock's share further.
* Frame length. Frames of 96 and 64 lines come back to back, so the
  post-frame work (drain, sampler, ghost tester and mask builder, up to
  17,930 cycles after each frame) fills up to a fifth of the run. In a real
  frame period it takes about 1% (24,650 cycles at most). The post-frame
  units are weighted some twenty times too much.
* Image content. A flat background without noise leaves the pixel bits and
  the front end's arithmetic nearly still, where a camera's noise toggles
  the low bits every beat.
* Glitches, since the activity comes from a simulation without cell delays,
  and every corner but the typical one.

Cells beside the logic
----------------------

``scripts/census.tcl`` on r13's ``final.odb``, the database that sign-off
judged (its content hash begins with ``a12878c6`` in both):

============================  =======  ===========  ======
class                           count     area um2   share
============================  =======  ===========  ======
ties, flop reset pins           11123      80726.3   5.10%
ties, SRAM pins                  2286      16590.9   1.05%
ties, logic inputs                  4         29.0   0.00%
clock trunk and bands               9        408.2   0.03%
clock H branches and taps          21        952.6   0.06%
clock fanout copies                 0          0.0   0.00%
tree builder levels               427      19368.7   1.22%
tree builder leaves              1017      46131.1   2.92%
tree builder delay buffers         27       1224.7   0.08%
gate leaf buffers                1867      44037.3   2.78%
SRAM clock buffers                 40        943.5   0.06%
useful-skew buffers                31        731.2   0.05%
clock gates                       235       7248.5   0.46%
clock gate copies                1632      50338.7   3.18%
port buffers                      157       1446.1   0.09%
placement buffers                9834      98705.2   6.24%
fanout buffers                    686       6794.9   0.43%
wire buffers                      397      10213.3   0.65%
slew and capacitance buffers       81       1838.0   0.12%
setup repair cells                  0          0.0   0.00%
hold buffers                      112       1828.9   0.12%
SRAM delay cells                 1158      18909.7   1.20%
SRAM diodes                      1750       9525.6   0.60%
antenna repair diodes             524       2852.2   0.18%
flops                           12706     807388.0  51.03%
logic                           39167     353996.7  22.37%
SRAM macros                        15    1104386.5
fill                           168842    1601325.9
standard cells, no fill         85291    1582229.4    100%
============================  =======  ===========  ======

The standard cells match sign-off's ``placed_cells`` (85,291) and
``cell_area_um2`` (1,582,229), and logic, flops and the RTL's gates make up
its 52,108 ``logic_cells``. The other 33,183 cells take 413,596 um2, 26.1%
of the cell area.

The name prefixes were taken from r13's stage databases, each read in turn
by a short OpenROAD loop over the instance names that was not kept.
No stage holds a cell named ``rebuffer``, ``split`` or ``clone``, so setup
repair only resized gates in this run. The ``place`` buffers come from
timing-driven global placement, whose repair passes took out the gain
buffers of ``repair_design -pre_placement`` and put in their own::

    [INFO GPL-0109] Timing-driven: repair_design, gcells created: 10466, deleted: 9258

Detailed placement therefore finds no ``gain`` buffer to remove, and the
``place`` buffers stay to the end. Counts by stage database:

==================  =========  ======  ====  ============  ====  =======
database            placement  fanout  wire  slew and cap  hold  antenna
==================  =========  ======  ====  ============  ====  =======
``5_global_place``  9,836      0       0     0             0     0
``6_detail_place``  9,834      10      56    4             0     0
``7_cts``           9,834      610     279   45            54    0
``8_global_route``  9,834      610     316   51            56    374
``8_route``         9,834      610     316   51            56    426
``9_post_route``    9,834      686     397   81            112   524
==================  =========  ======  ====  ============  ====  =======

``9_post_route_2`` and ``final`` hold the same counts as ``9_post_route``.
Where the flow makes each class, and what asks for it:

============================  ====================================  ==============================================
class                         made in                               needed for
============================  ====================================  ==============================================
ties, flop reset pins         ``floorplan.tcl``:                    a constant on ``RESET_B`` of flops without a
                              ``repair_tie_fanout -separation 0``,  reset, since every scan flop of the kit has
                              one tie per pin                       that pin; one tie per pin is the flow's
                                                                    choice, and no limit asks for it
ties, SRAM pins               the same                              the specification's tie-offs (BIST ports
                                                                    inactive, ``A_DLY`` and ``B_DLY`` high)
ties, logic inputs            synthesis                             constants in the logic
clock trunk and bands         ``cts.tcl``, trunk and distribution   insertion delay of 3.0 ns and skew of 0.6 ns
                              over the bands                        with the clock pin at the south-west corner
clock H branches and taps     the same                              the same
clock fanout copies           ``cts.tcl``, clock fanout             the fanout limit of 8; none was needed in r13
tree builder levels           ``clock_tree_synthesis`` in           the fanout limit of 8, clock transition of 0.5
                              ``cts.tcl``                           ns and skew of 0.6 ns
tree builder leaves           the same                              the same
tree builder delay buffers    the same                              skew of 0.6 ns
gate leaf buffers             ``cts.tcl``, one buffer under each    insertion delay and skew: a gated flop is no
                              gate                                  deeper than an ungated one
SRAM clock buffers            ``cts.tcl``, SRAM clock pins          skew of 0.6 ns, with the SRAM clock pins
                                                                    balanced against the flops and no deliberate
                                                                    offset
useful-skew buffers           ``useful_skew.tcl``, after setup      setup WNS of 0 or better
                              repair
clock gates                   the RTL (``gfd_icg``)                 clock gating throughout
clock gate copies             ``cts.tcl``, clock gates near their   insertion delay: a gate with a deep subtree
                              flops                                 made the builder delay every ungated flop to
                                                                    match
port buffers                  ``global_place.tcl``,                 sign-off's ``port_buffers`` item (a buffer
                              ``buffer_ports``                      between every port and its logic) and the port
                                                                    budgets
placement buffers             ``global_place.tcl``, timing-driven   no limit as such: buffering of high-fanout
                              global placement                      nets for timing, and the fanout limit of 8
fanout buffers                ``repair_design`` after placement,    the fanout limit of 8 (sign-off's electrical
                              the tree, global routing and          check)
                              post-route
wire buffers                  the same                              maximum transition of 1.2 ns on data nets,
                                                                    which the flow tightens to the ECO's 0.75 ns
                                                                    from the tree on
slew and capacitance buffers  the same, and ``electrical.tcl`` on   maximum transition, and the Liberty's
                              the extracted layout                  capacitance limits
setup repair cells            ``repair_timing -setup``              setup WNS; none in r13
hold buffers                  ``repair_timing -hold`` after the     hold WNS of 0 or better with 40 ps uncertainty
                              tree, global routing and post-route   (margin 50 ps, 100 ps post-route)
SRAM delay cells              ``cts.tcl``, delay cells at the SRAM  the macros' input hold of about 1.0 ns at the
                              inputs                                slow corner (design review, DR-13)
SRAM diodes                   ``route.tcl``, diodes at the SRAMs    the flow's own antenna protection, since the
                                                                    SRAM abstracts carry no antenna data
antenna repair diodes         ``repair_antennas`` in ``route.tcl``  sign-off's antenna check
                              and ``post_route.tcl``
flops                         the RTL, every flop a scan flop       the function and full scan
logic                         synthesis of the RTL                  the function
============================  ====================================  ==============================================

Sign-off's electrical items for the limits behind these buffers, slow corner::

    slew/func/slow_1p08V_125C 0 pins over; worst ANTENNA_109/A 1.06 ns (at most 1.2)
    fanout/func/slow_1p08V_125C 0 pins over; worst fanout42206/X 8 (at most 8), post_route_electrical_843877/X 6 (at most 8)
    port_buffers 0 ports meet logic with no buffer or pad between

The two largest classes outside the logic have no limit behind their size:
the placement buffers (98,705 um2, 6.2%) and the ties with one per pin
(97,346 um2, 6.2%). Both cost almost no power. Power goes to the clock
tree's ``buf_16`` leaves and levels and to the ungated flops.

Bad inputs
----------

Each tool was run on a bad input and failed with exit status 1::

    $ python3 scripts/power_table.py tests/cases/power_table_truncated
    power_table: instances.tsv line 5 unparsed: 'clkbuf_leaf_4_ring_clk\tsg13g2_buf_16\t3.659841922853957e-6\t2.'
    $ CENSUS_ODB=build/flow/3_scan.odb scripts/census.tcl
    census: the tie _174772__1 drives nothing
    $ CENSUS_ODB=tests/cases/none.odb scripts/census.tcl
    census: tests/cases/none.odb is missing

``tests/cases/power_table_truncated`` holds four instances of r13's table,
the last one cut short, with their activity lines and sign-off's figure.
Copies of it with a cell that fits no class (``sg13g2_ebufn_2``), with an
activity line without its quotes, and with a table that does not add up to
sign-off's figure failed as well.

Not checked
-----------

* The power is sign-off's, at the typical corner on one workload without
  glitches. The SRAM row rests on the macros' Liberty power tables and is
  an estimate.
* Neither tool was run on the ECO revision e2.
* Which placement, fanout and wire buffers could go was not judged here.
* The floorplan sizes the outline from the cell area with every tie in
  (``flow/scripts/floorplan.tcl``), so fewer ties at that point would move
  the outline away from its frozen die area.
