r17 and e6: the reset mends laid out
====================================

Run r17 is the base revision built from the mended RTL (c932512) by main's
flow, on a new machine with an empty build folder, at 8 threads. Run e6 is
the ECO revision's scripts on r17's routed layout. Both were judged by
``make signoff SIGNOFF_FLAGS=--record``, which wrote their rows of
``runs/signoff.csv``.

The mends
---------

The configuration exchange now carries a stale level from the ring to the
core (``send_newer``, set by a strobe on the start edge or while the request
is high), and a capture seen with it high does not set ``config_valid``. The
four assertions that look back over several cycles (``record_deadline``,
``aborted_beats_dropped``, ``aborted_merges_dropped``,
``aborted_writes_dropped``) need ``rst_n`` high in each cycle of their
window.

Two bench runs were added and run on the RTL before the mend:

====================  ===================================================================================
run                   before the mend
====================  ===================================================================================
``reset_config``      ``ERROR reset_config cycle 234693: scene frame 0 (frame 0) header: expected
                      0000000400040000 got 0000000200020000`` (the frame ran on the older threshold)
``reset_distance``    ``%Error: gfd_labeler.sv:267: Assertion failed in
                      sakata_gfd_tb.dut.u_labeler.record_deadline``, then ``$stop``
====================  ===================================================================================

On the mended RTL both pass with the other ten runs (sign-off's bench, 16 of
16 items). The longest wait for ``pix_tready`` after the later release was 8
``ring_clk`` edges in ``reset_config``. A sweep of the exchange module alone
(one to three strobes, every gap and distance up to 12 ring cycles from the
assertion and the release) gave 864 mismatches on the old module and none on
the new one, with at most 8 edges to ``config_valid``. Coverage stayed at
100% of lines and branches, and the same seven mutants survive (27 of 30, 16
of 20). The bench's runs now take 60 s in all under load, against 47 s
before, because ``reset_distance`` checks 19 frames.

Base: closing passes
--------------------

====================  =======  =====================================================
stage                 time s   result
====================  =======  =====================================================
synthesis             69
global placement      903
detailed placement    110
clock tree            112
routing               2,129    global route -0.546 ns after repair
post-route round 1    2,085    routed and extracted: setup -0.424 ns, 61 slew pins
post-route round 2    1,049    start: setup -0.070 ns (TNS -0.314), 10 slew pins
closing pass 1        526      start: setup -0.061 ns (TNS -0.288), 1 slew pin
closing pass 2        113      start: setup +0.039 ns, no miss, layout passed on
closing pass 3        1        passed on
final, GDS            93, 15
====================  =======  =====================================================

After the two post-route rounds, setup missed by 0.061 ns at 8 GATE pins of
``u_drain.g_entry[15]``'s gate copies, and one SRAM address pin
(``u_tile_map.u_bank_a3.u_macro/A_ADDR[7]``) read 0.88 ns against its
Liberty limit of 0.60 ns. Round 2's repair saw the drain's gate enables at
-0.363 ns, where the extraction read -0.070 ns: the rounds time the nets that
they change on placement estimates, and its ``repair_design`` had added 35
buffers for fanout that OpenROAD counts with antenna diodes. The slew pin was
skipped by the shared electrical buffering, which cannot look up a macro's
bus-bit pin by its escaped name.

The closing stage (``flow/scripts/close.tcl``) repairs on the extraction of
the last layout, by sizing and pin swaps alone, so that no net changes its
topology, and gives a macro bus-bit pin over its limit a buffer of its own.
Pass 1 resized one cell on the enable path (``fanout44127`` from
``buf_4`` to ``buf_8``, which drove 10 loads at 0.436 ns) and added one
buffer for the SRAM pin, which legalization moved 86 um from the point a
quarter of the way to its driver; 2 cells changed and 4 nets were routed
again. Pass 2 read setup +0.039 ns on its extraction and
passed the layout on. A first version that routed the changed nets with plain
global routing, as the rounds do, crashed in the global router's callback on
the first resize; the stage now follows the ECO's incremental routing with
the clock trunk wires held.

Sign-off (``signoff run signoff/sakata_gfd.toml -j 7 --record``, beside the
ECO build) and ``make checks``:

===========================  ====================  ====================
figure (sign-off's)          r14                   r17
===========================  ====================  ====================
verdict                      SIGNOFF OPEN, 28      SIGNOFF FAIL, 28
                             passed; goals open    passed; goals failed
                                                   on the die area
setup WNS, slow corner       +0.038 ns             +0.039 ns
hold WNS, fast corner        +0.089 ns             +0.073 ns
clock-pin slew, typical      77 ps                 69 ps
power, workload              70.27 mW              71.79 mW
standard-cell area           1,481,082 um2         1,481,726 um2
die                          2615.04 x 1742.58 um  2616.00 x 1742.58 um
IR drop                      0.34% (4.1 mV)        0.37% (4.4 mV)
DRC markers                  0                     0
registers                    12,706                12,709
===========================  ====================  ====================

The goals check failed on three items: the two release 1.1 goals, which are
on the pending list, and the die area, which is not::

    fail die_area_um2/max: 4.5586e+06 (at most 4.5578e+06)

The floorplan derived the die from the scan-mapped cell area at 53%
utilization, and the three new flip-flops of the mend moved the derived core
up by two sites (2594.88 to 2595.84 um). The outline was frozen with the RTL,
so the floorplan now takes the die from the settings and only reports the
derivation.

``make checks``: four of six pass (four-state, hold share 1.54%, grid
current, scan flush). Two fail:

::

    outline: FAIL die 2616.00 x 1742.58 um is not the frozen 2615.04 x 1742.58 um
    clock-tree: FAIL clk skew 0.671 ns between u_sampler.u_ray_fit.prefix_sum\[21\]$_SDFF_PP0_/CLK
      and u_tile_map.u_bank_b2.u_macro/A_CLK

The clock tree reads 2.903 ns of insertion. Its latest sinks are ray-fit
flops behind useful-skew buffers (51 lines of the tree stage's useful-skew
report, for example ``prefix_sum[21]`` with 0.175 ns of setup slack), and its
earliest are SRAM clock pins at 2.232 ns. r14 had 0.580 ns with the same
step. The step now leaves out every flop whose clock already arrives within
one skew buffer (0.1 ns) of the tree's latest register clock, as r15 did
(0.534 ns there).


ECO revision e6
---------------

==================================  ==========  ==========  ==========
figure (the ECO's own report)       limit       r17         e6
==================================  ==========  ==========  ==========
setup WNS, slow corner              0 ns        +0.039 ns   +0.040 ns
hold WNS, fast corner (60 ps)       0 ns        +0.072 ns   +0.072 ns
data pins over 0.75 ns              0           85          0
instances added                                             97
instances resized                                           1
instances moved                                             0
base instances touched              5%                      98 (0.13%)
largest move of a base cell         5 um                    0.00 um
slew buffers                                                80
delay cells                                                 0
==================================  ==========  ==========  ==========

The passes took 912, 865 and 440 s, the extractions 64 and 55 s, the
held-wire mend 91 s and the final stage 94 s. Pass 1 added 23 slew buffers,
pass 2 55 and pass 3 2. The other 17 added instances are antenna diodes of
the passes' antenna rounds.

Sign-off (``signoff run signoff/sakata_gfd_eco.toml -D results=build/eco -D
base=build/flow -j 7 --record``) and ``make eco-checks``:

===========================  ====================  ====================
figure (sign-off's)          e3 on r14             e6 on r17
===========================  ====================  ====================
verdict                      SIGNOFF OPEN, 29      SIGNOFF FAIL, 29
                             passed; goals open    passed, frozen
                                                   included; goals failed
                                                   on the die area
setup WNS, slow corner       +0.038 ns             +0.040 ns
hold WNS, fast corner        +0.069 ns             +0.053 ns
clock-pin slew, typical      77 ps                 69 ps
power, workload              70.28 mW              71.80 mW
standard-cell area           1,483,844 um2         1,483,570 um2
IR drop                      0.34% (4.1 mV)        0.37% (4.4 mV)
DRC markers                  0                     0
===========================  ====================  ====================

``make eco-checks``: the frozen check passes (97 added, 1 resized, none
moved, 98 of 75,151 base instances touched) and four own checks pass (hold
share 1.54%). Outline and clock tree fail as on r17: the die is r17's, and
the skew reads 0.678 ns (2.910 ns of insertion).

``make eco-checks`` also ran the closing passes again, because 87b1a3c had
changed ``flow/scripts/close.tcl`` (a report variable) after r17 was built.
The new ``9_close.odb`` was byte for byte the one from before, so its digest
left the final stage, the ECO and the sign-off runs as they were.

Next run, r18
-------------

r18 holds the die at the frozen outline and keeps useful skew out of the last
0.1 ns before the tree's latest register clock (3.390 ns at the tree stage,
19 skew buffers). At the tree stage, on placement estimates, the own
clock-tree check read 0.478 ns of skew for r18 against 0.641 ns for r17 on
the same estimates (r17 routed: 0.671 ns). Its floorplan reported the
derived die as 2616.00 x 1742.58 um and used 2615.04 x 1742.58 um (53.07%
utilization).

r18 reached the GDS at main's flow cad5033, 8 threads:

====================  =======  =====================================================
stage                 time s   result
====================  =======  =====================================================
global placement      962
routing               1,827    global route -0.569 ns after repair
post-route round 1    1,273    routed and extracted: setup -0.419 ns, 39 slew pins
post-route round 2    815      start: setup +0.082 ns, 1 slew pin
closing pass 1        563      start: setup +0.090 ns, 1 slew pin; 1 cell added
closing pass 2        128      start: setup +0.090 ns, no miss, layout passed on
====================  =======  =====================================================

Only part of sign-off ran on it (``--only slack,clocks,electrical``, its own
``--out``): all three passed, setup +0.090 ns, hold +0.097 ns. The own
clock-tree check read 2.851 ns of insertion and 0.559 ns of skew (latest
``u_labeler.u_run_scan.read_total[7]``, earliest an SRAM clock pin at
2.293 ns), and the outline check passed at 2615.04 x 1742.58 um. The slow
corner's timing model alone was written from r18 (``make
build/views/base/sakata_gfd_slow_1p08V_125C.lib``, 72 s), and
``scripts/model_clock_paths.py`` read its clock tree paths as 2.094 to
2.674 ns on ``clk`` and 0.852 to 1.020 ns on ``ring_clk`` (no derates in the
model). Not run on r18: the rest of sign-off (DRC, LVS, power, IR, goals,
record), the other own checks, the ECO revision, the other views and their
checks.
