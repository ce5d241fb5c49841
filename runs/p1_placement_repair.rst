p1: placement without the placer's kept repair (trial, not adopted)
===================================================================

The 9,834 buffers named ``place*`` in r13 and r14 (98,747 um2 in r14, 6.7% of
the cell area, 9,123 of them ``buf_2``) are put in by the timing-driven global
placement, which keeps its ``repair_design`` and rebuffering at any overflow
(``keep resizer changes at: 1`` in ``5_global_place.log``). Trial p1 ran r14's
flow (commit 29b1436) to the tree stage at 4 threads with
``-keep_resize_below_overflow 0``, so that the placer's repair stays virtual
and the detailed-placement stage's ``repair_design`` adds only what the
limits need.

The detailed-placement stage then found the limits broken on the placed
netlist and buffered them again::

    [INFO RSZ-0034] Found 1292 slew violations.
    [INFO RSZ-0035] Found 1112 fanout violations.
    [INFO RSZ-0036] Found 30 capacitance violations.
    [INFO RSZ-0038] Inserted 8811 buffers in 1910 nets.

=====================================  ===============  ===============
figure                                 r14              p1
=====================================  ===============  ===============
buffers from repair at detailed        70 in 57 nets    8,811 in 1,910
placement                                               nets
setup endpoints repaired at detailed   15               409
placement
design area after the tree (with       2,564,211 um2    2,607,584 um2
macros)
WNS after the tree                     0.000 ns         0.000 ns
global placement, wall time            930 s (8         1,890 s (4
                                       threads)         threads)
=====================================  ===============  ===============

The buffers are needed by the fanout limit of 8 (the Liberty's) and the
1.2 ns slew limit: dropped from the placer they come back at detailed
placement, 43,000 um2 more, since that repair has no timing-driven net
weights to place them by. Trial p1 was not routed. The cell-area target
stays open (r14: 1,481,082 um2 against 1,455,000 um2).
