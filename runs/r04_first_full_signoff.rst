r04: first layout to GDS and first full sign-off
================================================

The RTL of commit 2c59eb9 went through the whole flow for the first time, to
a routed, filled GDS, and ``signoff run`` judged it in full, in both modes
(``func``, ``shift``) at the slow, typical and fast corners. The flow was the
one of commit 5022501 with three differences: clock gates were copied for
groups of flops within 300 um rather than every 12 flops, the tree builder
put a buffer every 200 um rather than 400 um, and the repair on the global
routes held slew to 1.2 ns rather than 0.75 ns. This record covers that
layout. Earlier attempts on the way (a single tree over the die, a route
stage that did not converge with the gain buffers of global placement) are
not separate rows, because no layout came out of them.

.. image:: r04_layout.png

Routed layout (KLayout, Metal2 green, Metal3 blue, Metal4 orange, Metal5
violet, TopMetal straps grey). R1 lies along the south edge and R4/R5 along
the north one.

Verdict
-------

``SIGNOFF FAIL``: 21 checks passed, 9 failed, 4 not applicable. The failing
items:

===========  ====================================================================================
check        failing items
===========  ====================================================================================
slack        setup func slow -1.258 ns (85 of 27,056 endpoints, 52.49 ns in all); hold func
             slow -0.319 ns (33 endpoints), typical -0.136 ns (26), fast -0.048 ns (55); the
             same in shift mode
electrical   slew over 1.2 ns at 798 pins (worst 2.451 ns), capacitance at 67 pins (worst
             381 fF against 300 fF, a drain source-table flop), fanout over 8 at 20 clock
             buffers (32 at the roots below clock-gate copies and the ring clock's register
             root), SRAM ``A_DOUT`` loads over 64 fF on two map banks
clocks       clock-pin slew at the typical corner 167 ps against 150 ps at 2 of 12,677 pins
crossings    5 crossing groups without an entry (the exchange handshakes, the held words
             and both reset synchronizers); entries are now in the configuration
routing      a VDD to VSS short on Metal4 at (874.957, 780.460) um
lvs          the same short, seen as the supplies of a filler cell joined
drc          M2.b (3 markers) and NW.b1 (5) at y = 780.46 um, where the R2 and R3 SRAMs
             touch
rtl          166 of 12,955 registers' next states differ from the RTL, 17 RTL registers and
             31 netlist registers without a partner (the front end's column ring, the
             bilinear samples, a record base register, the tile map's corner selects)
record       no committed figures yet (``runs/signoff.csv``)
===========  ====================================================================================

Passed: lock, design, size, structure, bench, gatesim, coverage, mutants,
equiv, placement, macros, grid, antenna, power, ir, parasitics, corners,
constrained, exceptions, sdc, goals. Not applicable: frozen, rebuilt, levels,
faults. Sign-off's figures for the run: power 82.8 mW, cell area 1.638 mm2,
wire length 6.73 m, 57,424 timed endpoints.

Causes
------

Short. The R2 accumulators and the R3 map banks stood back to back with no
gap. The SRAMs' Metal4 supply pins run to their edges, so the ``VDDARRAY!``
pin of ``u_labeler.u_acc_mem_2`` touched a ``VSS!`` pin of
``u_tile_map.u_bank_a1`` at y = 780.46 um. The SRAMs' edge metal and wells
gave the M2.b and NW.b1 markers at the same seam. The rows of a stack now
stand 2 um apart, and the floorplan check fails a stack with less than 1 um
(it fails on this layout).

Setup. The worst path runs from an equivalence-table entry through the
64-entry one-hot select to the stage-3 compare register of the merge. Its
launch flop sits behind a clock gate and is clocked 0.44 ns after the capture
flop, and its cells drive 55 to 165 fF with slews up to 1.04 ns:

::

  3.7379 ^ u_labeler.u_merge.g_table[1].u_table.g_entry[29].u_gate.u_cell/GCLK
  4.0461 ^ u_labeler.u_merge.g_table[1].u_table.g_entry[29].entry[0]$_SDFF_PP1_/CL
  4.9864 v .../entry[0]$_SDFF_PP1_/Q   163.5 fF  0.843 slew  0.940 delay
  8.1686 ^ _163674_/Y (sg13g2_nor4_2)   69.0 fF  1.039 slew  1.044 delay
 11.5773 ^ u_labeler.u_merge.g_stage_3[0].compare_b[4]$_DFFE_PP_/D
 10.3190   data required time
 -1.2583   slack (VIOLATED)

The flow's own extraction of the same layout read this path at -0.744 ns.
Sign-off extracts the slow corner at maximum RC, so the flow now repairs
setup with 0.25 ns of margin.

Hold. The worst hold path is a scan path inside band A, from
``u_labeler.u_record.stats_3[63]`` to the ``SCD`` pin of
``u_front.closed_sum_x[8]``, whose clock gate drove 302 fF with a 1.9 ns slew
and delayed the capture clock by 1.42 ns:

::

  1.3241 ^ clock_band_A/X (sg13g2_buf_16)
  3.7382 ^ u_front.u_closed_gate.u_cell/GCLK (sg13g2_slgcp_1)  302.2 fF  1.899 slew
  4.5975 ^ u_front.closed_sum_x[8]$_DFF_P_/CLK
  4.2603   data required time
 -0.3191   slack (VIOLATED)

Clock tree. The project's own check on the extracted layout measured 4.480 ns
of insertion and 0.982 ns of skew for ``clk`` over 12,335 sinks (SRAM clock
pins 3.858 to 4.141 ns), and 1.398 ns and 0.113 ns for ``ring_clk``, against
3.0 ns and 0.6 ns. A clock gate ahead of a deep subtree made the builder delay
every ungated register by the depth of that subtree (11 delay buffers, 1.1 ns,
ahead of band A's register tree), and 200 um between buffers put three
repeaters on each first-level branch. Clock-tree experiments on this
placement are in r05.

RTL comparison. The equivalence of the final and the synthesized netlists
was proved, and every bench run passed on both netlists from random starts.
The RTL comparison fails where synthesis changed registers: the 59-word
column ring of the front end was mapped as a memory and its flops named by
memory part (``column_ring[0][0..991]``) where the check names them by word,
and synthesis merged the tile map's corner-select registers. The registers
that depend on them (the bilinear samples) then differ from unpaired
starting states. This is open.

Electrical. The slews over the limit are on nets that the global routes had
left within it: detailed routing and extraction raised them, most on the
drain's source table, whose flops are read across band B. The route stage now
repairs slew on the global routes towards 0.75 ns.

Own checks
----------

=======================  ============================================  ======
check                    measured                                      result
=======================  ============================================  ======
four-state               0 unknown control outputs, 34,786 cycles      PASS
clock tree               ``clk`` 4.480 ns, skew 0.982 ns               FAIL
hold share               1.67% of cell area                            PASS
grid current             worst Metal1 at 15.2% of the DC limit (VDD)   PASS
outline                  2614.08 x 1742.58 um, 61.23% after routing    PASS
scan flush               9 chains of 1,539 to 1,540 flops on ``clk``   PASS
                         and 362 on ``ring_clk``, each exact
=======================  ============================================  ======

Static IR drop was 0.30% (3.6 mV) in sign-off's ir check. Figures from
``make checks`` on this layout and sign-off's output folder of the run.

Layout figures
--------------

=====================================  ==============================
figure                                 r04
=====================================  ==============================
die                                    2614.08 x 1742.58 um
utilization at the floorplan           53.00%
utilization after routing              61.23%
standard-cell area                     1,627,197 um2 (82,082 cells)
global-route overflow                  0
detailed-route violations              0
DRC markers (sign-off)                 8 (M2.b 3, NW.b1 5)
antenna violations after repair        0
wire length                            6.73 m
=====================================  ==============================
