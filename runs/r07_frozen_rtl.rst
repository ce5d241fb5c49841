r07: the frozen RTL from a clean build
======================================

The frozen RTL (commit 37531a0) was built from synthesis to the GDS in an
empty results folder with the flow of commit bd583b0: r06's seam split of the
clock-gate groups, r05's margins. The die follows from the new netlist at
2615.04 x 1742.58 um. Sign-off ran every check but drc, mutants and coverage
(the two last need only the RTL, and CI runs them on every change).

.. image:: r07_layout.png

Verdict
-------

``SIGNOFF FAIL`` on the checks that ran: 22 passed, 3 failed (slack, clocks,
electrical). The RTL comparison now passes (7 of 7 items): every register of
the final netlist is paired with the RTL and proved, so the last RTL change
did what it was for. lvs, routing, crossings, equiv, gatesim, ir and power
pass as in r05. Not run: drc, coverage, mutants, lock, record.

===========  ====================================================================================
check        failing items
===========  ====================================================================================
slack        setup func slow -1.343 ns (108 of 27,569 endpoints, 29.5 ns in all); hold func
             fast -0.037 ns (6 endpoints) and slow -0.023 ns (3), all at SRAM inputs; the
             same in shift mode
electrical   slew over 1.2 ns at 173 pins at the slow corner (worst 3.01 ns), capacitance at
             42 pins (worst 744 fF against 600 fF; SRAM read data up to 81 fF at the fast
             corner)
clocks       clock-pin slew at the typical corner 187 ps against 150 ps at 3 of 12,706 pins
             (drain source-table flops)
===========  ====================================================================================

Sign-off's figures: mean clock arrival 2.801 ns at the slow corner, clock
skew 0.762 ns, IR drop 0.22% (2.6 mV), power 80.9 mW, 85,088 placed cells of
which 52,108 logic cells, 12,706 registers. A second run of the timing,
electrical, power and layout-size checks with ``--record`` wrote these
figures to ``runs/signoff.csv``. The endpoint and exception counts there are
still r05's.

Timing
------

The repair on the global routes ended at -0.012 ns setup and +0.048 ns hold,
the best of all runs, but detailed routing and extraction took the worst
paths back to -0.928 ns (flow's extraction) and -1.343 ns (sign-off). Only
four paths are worse than -0.25 ns in the flow's report. The worst one starts
at a pixel-input register whose output net came out of routing at 329 fF
with a 1.05 ns slew, and an ``xnor2_1`` on it drives 93 fF:

::

  2.890 ^ u_pixel_in.input_user$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
  3.920 ^ u_pixel_in.input_user$_DFF_PN0_/Q      0.329 pF  1.049 slew  1.030 delay
  6.473 ^ _141125_/Y (sg13g2_xnor2_1)            0.093 pF  1.205 slew  0.982 delay
 10.217 ^ u_pixel_in.parity$_DFFE_PN0P_/D
 -0.928   slack (VIOLATED)          (flow's extraction)

Hold misses are on SRAM inputs only: six at the fast corner (worst -0.037 ns
at ``u_labeler.u_acc_mem_3.u_macro/B_DIN[0]``) and three at the slow one.
These, the slews and the capacitances over the limits (173 pins over 1.2 ns
at the slow corner, worst 3.01 ns) are left for the hold-and-transition ECO
on the routed database.

Own checks
----------

=======================  ============================================  ======
check                    measured                                      result
=======================  ============================================  ======
four-state               no unknown control output                     PASS
clock tree               ``clk`` 3.336 ns, skew 0.767 ns, SRAM clock   FAIL
                         pins 2.634 to 3.100 ns; ``ring_clk``
                         1.397 ns, skew 0.206 ns
hold share               1.51% of cell area (1,537 delay cells)        PASS
grid current             worst Metal1 at 21.1% of the DC limit (VDD)   PASS
outline                  2615.04 x 1742.58 um as frozen, 62.09% after  PASS
                         routing
scan flush               all 9 chains exact (12,706 flops)             PASS
=======================  ============================================  ======

=====================================  ====================  ====================
figure                                 r05                   r07
=====================================  ====================  ====================
RTL                                    2c59eb9               37531a0
die                                    2614.08 x 1742.58 um  2615.04 x 1742.58 um
setup WNS, sign-off                    -0.992 ns             -1.343 ns
setup TNS, sign-off                    -29.46 ns             -29.50 ns
hold WNS, sign-off                     -0.026 ns             -0.037 ns
slew over 1.2 ns, slow corner          76 pins               173 pins
``clk`` insertion, clock-tree check    3.754 ns              3.336 ns
``clk`` skew, clock-tree check         1.178 ns              0.767 ns
standard-cell area, outline check      1,675,722 um2         1,666,610 um2
synthesis to GDS, 8 threads            (from floorplan)      58 min
=====================================  ====================  ====================
