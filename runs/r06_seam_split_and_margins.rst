r06: gate groups split at the seam, larger hold and capacitance margins
=======================================================================

The RTL of commit 2c59eb9 went from the floorplan to the GDS with the flow of
commit ee21387. Against r05 it changed three things: clock-gate groups split
at a stack's seam rather than at its foot, hold repair with 80 ps of margin
rather than 50 ps, and repair on the global routes with 30% of margin under
the capacitance limits. Sign-off ran its timing, electrical and clock checks
and was then stopped, to free the machine for the next run. Not run: drc,
lvs, routing, ir, gatesim, rtl, mutants and record.

What it decided
---------------

The seam split worked on the clock tree. The project's clock-tree check on
the extracted layout read 3.431 ns of insertion and 0.893 ns of skew for
``clk`` (r05: 3.754 ns and 1.178 ns), with SRAM clock pins from 2.661 to
3.209 ns.

The margins did not. Sign-off read setup at -1.393 ns (88 endpoints,
30.67 ns in all) against r05's -0.992 ns, and the SRAM read-data nets stayed
at up to 99.9 fF against 64 fF. The worst path ran through a chain of about 20
``rebuffer`` cells that timing repair had strung on the bilinear row sum:

::

  2.674 ^ u_sampler.u_bilinear.weight_right[2]$_DFF_P_/CLK
  5.566 ^ rebuffer30230/X (sg13g2_buf_2)
  8.502 ^ rebuffer30211/X (sg13g2_buf_2)
        ... (flow's extraction: -1.149 ns at row_bottom[5])

The route stage's log shows why: setup repair ended at -0.655 ns (with the
0.25 ns margin), and hold repair then added 273 hold buffers, which left
-1.135 ns. Sign-off also found 84 ports that meet logic with no buffer
(``desc_tdata`` and others), which r05 did not have. Both margins went back
(commit bd583b0); the seam split stays.

=====================================  ====================  ====================
figure                                 r05                   r06
=====================================  ====================  ====================
setup WNS, sign-off                    -0.992 ns             -1.393 ns
setup TNS, sign-off                    -29.46 ns             -30.67 ns
hold WNS, sign-off                     -0.026 ns (fast)      -0.016 ns (fast)
slew over 1.2 ns, slow corner          76 pins               62 pins
capacitance over the limit, slow       33 pins               26 pins
ports without a buffer                 0                     84
``clk`` insertion, clock-tree check    3.754 ns              3.431 ns
``clk`` skew, clock-tree check         1.178 ns              0.893 ns
standard-cell area, outline check      1,675,722 um2         1,678,039 um2
route stage                            2,726 s               2,899 s
=====================================  ====================  ====================
