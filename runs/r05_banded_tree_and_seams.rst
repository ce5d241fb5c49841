r05: clock gates copied per 12 flops, seams between stacked SRAM rows
=====================================================================

The RTL of commit 2c59eb9 went from the floorplan to the GDS with
the flow of commit 131b1af, and ``signoff run`` judged it in full with
``--record``. It takes r04's causes in turn.

.. image:: r05_layout.png

Changes from r04
----------------

* A 2 um seam between the rows of each SRAM stack (the VDD to VSS short, the
  M2.b and NW.b1 markers).
* Clock gates copied for every 12 of their flops, at the group's centre, and
  400 um between tree buffers (experiments below).
* Clock buffers with more than 8 loads split by 8 after the tree (the ring
  clock's register root had 32).
* Setup repair with 0.25 ns and hold repair with 0.05 ns of margin, for
  sign-off's maximum-RC extraction; slew repaired towards 0.75 ns on the
  global routes.
* The crossings listed for sign-off.

Clock-tree experiments
----------------------

Each experiment rebuilt the trunk and tree on r04's placement and measured the
arrival at every register and SRAM clock pin with placement parasitics at the
slow corner. Only the tree was built, with no repair after it.

=====  =================================================  =========  =====  =================================
run    change                                             insertion  skew   note
=====  =================================================  =========  =====  =================================
r04    gate copies within 300 um, 200 um between buffers  4.48       0.98   extracted layout, for comparison
E1     gate copies per 6 flops                            4.10       0.67
E2     E1, trunk stages of 1200 um, 400 um                3.74       0.50   the long stages took 0.5 ns each
E3     E1, 400 um                                         3.68       0.50   three buffers under each copy,
                                                                            64% utilization
E5     E1, 600 um, clusters of 100 um                     4.04       1.02
E6     E3, no tree below the gates                        3.68       1.14   gated branches unbalanced
E7     gate copies per 24 flops, 400 um                   3.62       0.61   59% utilization
E8     gate copies per 12 flops, 400 um                   3.56       0.43   60%, adopted
=====  =================================================  =========  =====  =================================

A run with E8's tree and the old floorplan reached detailed routing and was
stopped there, because the seam needed a new floorplan.

Verdict
-------

``SIGNOFF FAIL``: 26 checks passed, 3 failed, 5 not applicable. The short,
the DRC markers, the crossings, the clock-pin slew and the clock fanout of r04
are gone: routing, lvs, drc, crossings and clocks pass. This run wrote
``runs/signoff.csv`` for the first time.

===========  ====================================================================================
check        failing items
===========  ====================================================================================
slack        setup func slow -0.992 ns (77 of 27,521 endpoints, 29.46 ns in all); hold func
             fast -0.026 ns at one SRAM input; the same in shift mode
electrical   slew over 1.2 ns at 76 pins (worst 2.137 ns), capacitance at 33 pins (SRAM
             read data up to 96 fF against 64 fF), ``scan_out[4]`` at 1.614 ns (typical)
rtl          the same 166 registers as in r04
===========  ====================================================================================

Sign-off's figures: mean clock arrival 2.840 ns at the slow corner, clock
skew 1.231 ns, clock-pin slew 128 ps (typical), IR drop 0.17% (2.1 mV),
power 80.7 mW, 0 DRC markers, 0 router markers, 85,755 placed cells of which
52,080 logic cells, mutants 90% and 80% in control logic.

Causes of what is left
----------------------

Setup. The worst path is again the merge pipeline's table lookup, now from
the one-hot select register of the pair's second label: it drives 186 fF
with a 0.96 ns slew into the entry's six AND gates, and the 64-entry OR
tree and the bypass compare follow. The flow's own extraction read it at
-0.501 ns, sign-off at -0.992 ns.

::

  3.183 ^ u_labeler.u_run_scan.pair_select_b[57]$_SDFF_PP0_/CLK
  4.200 v .../pair_select_b[57]$_SDFF_PP0_/Q   0.186 pF  0.959 slew  1.016 delay
  5.263 ^ _162692_/Y (sg13g2_inv_2)             0.221 pF  0.820 slew  1.063 delay
  9.954 ^ u_labeler.u_merge.g_stage_3[1].compare_b[5]$_DFFE_PP_/D
  9.453   data required time
 -0.501   slack (VIOLATED)          (flow's extraction)

Hold. One SRAM input, ``u_labeler.u_acc_mem_3.u_macro/B_DIN[6]``, misses by
26 ps at the fast corner; slow and typical hold pass.

Clock tree. Insertion fell from 4.48 to 3.75 ns, but the routed skew rose to
1.18 ns, against 0.59 ns at placement. The latest sinks hang on a copy of
the front end's beat clock gate that was clocked from band B's tree while it
stood in band A, below R3:

::

  2.156 ^ clkbuf_4_2__f_clock_band_net_B/X (sg13g2_buf_16)
  3.103 ^ u_front.u_beat_gate.u_cell_copy_276/GCLK   0.163 pF  1.029 slew  0.947 delay
  3.754 ^ u_front.held_data[20]$_DFF_P_/CLK

Its twelve flops lay on both sides of R3 (y = 758 to 988 um at x = 250 to
505 um), because groups were split at the foot of the R2/R3 stack rather than
at its seam, and the flops beside the shorter R2 row went with band B. The
flow now splits groups at the seam.

Electrical. Slew misses fell from 798 to 76 pins (worst 2.137 ns), and
capacitance misses from 67 to 33, most on SRAM read-data nets (96 fF against
the macros' 64 fF). The repair on the global routes now keeps 30% under the
capacitance limits.

Own checks
----------

=======================  ============================================  ======
check                    measured                                      result
=======================  ============================================  ======
four-state               no unknown control output                     PASS
clock tree               ``clk`` 3.754 ns, skew 1.178 ns, SRAM clock   FAIL
                         pins 2.677 to 3.240 ns; ``ring_clk``
                         1.444 ns, skew 0.117 ns
hold share               1.87% of cell area (1,918 delay cells)        PASS
grid current             worst Metal1 at 19.2% of the DC limit (VDD)   PASS
outline                  2614.08 x 1742.58 um, 62.32% after routing    PASS
scan flush               all 9 chains exact                            PASS
=======================  ============================================  ======

Layout figures
--------------

=====================================  ====================  ====================
figure                                 r04                   r05
=====================================  ====================  ====================
setup WNS, sign-off                    -1.258 ns             -0.992 ns
setup TNS, sign-off                    -52.49 ns             -29.46 ns
hold WNS, sign-off                     -0.319 ns             -0.026 ns
utilization after routing              61.23%                62.32%
standard cells (no fill or diodes)     82,082                83,796
global-route overflow                  0                     0
detailed-route violations              0                     0
DRC markers (sign-off)                 8                     0
route stage                            2,088 s               2,726 s
=====================================  ====================  ====================
