Sakata-GFD runs
===============

Each row is a run of the flow that decided something. WNS and TNS are setup at
the slow corner (1.08 V, 125 C) with 5% derates and 0.2 ns uncertainty; before
the clock tree they are with ideal clocks. Hold is the worst of the three
corners. From r04 on, the figures are sign-off's own, from its extraction of
the GDS run, and DRC counts its markers; r10's are the flow's own, from the
same extraction (run r08 showed the two equal). Area is standard cells with scan
flops, macros aside: up to r03 the flow's figure, from r04 on sign-off's cell
area, and for r06, whose sign-off was stopped, the outline check's (no fill
or diodes). A run record with the tool's own lines, the cause and the fix
stands beside this table for each row. Rows e1 and e2 are the ECO revision on
r13's routed layout, judged with the ECO's limits (hold uncertainty 60 ps).

===  ==========================  =========  ======  ======  =======  ========  =======  =========  ==============================
run  RTL and flow                stage      WNS ns  TNS ns  hold ns  overflow  DRC      area um2   record
===  ==========================  =========  ======  ======  =======  ========  =======  =========  ==============================
r01  LABELS 128, commit 605ef89  synthesis  n/a     n/a     n/a      n/a       n/a      1,033,189  r01_trial_synthesis.rst
r02  LABELS 128                  placement  -1.48   -1,059  not run  951       not run  1,314,000  r02_first_placement.rst
r03  LABELS 64, commit bf6db4e   placement  +0.008  0       not run  0         not run  1,213,841  r03_channels_and_buffering.rst
r04  RTL 2c59eb9, see record     GDS        -1.258  -52.49  -0.319   0         8        1,637,800  r04_first_full_signoff.rst
r05  RTL 2c59eb9, flow 131b1af   GDS        -0.992  -29.46  -0.026   0         0        1,686,385  r05_banded_tree_and_seams.rst
r06  RTL 2c59eb9, flow ee21387   GDS        -1.393  -30.67  -0.016   0         not run  1,678,039  r06_seam_split_and_margins.rst
r07  RTL 37531a0, flow bd583b0   GDS        -1.343  -29.50  -0.037   0         not run  1,677,115  r07_frozen_rtl.rst
r08  RTL 37531a0, flow 545641b   GDS        +0.023  0       -0.005   0         0        1,652,503  r08_corners_and_post_route_repair.rst
r09  RTL 37531a0, flow 85de8e1   global     n/a     n/a     n/a      1,065     not run  n/a        r09_strip_blockage.rst
                                 routing
r10  RTL 37531a0, flow c9d2eda   GDS        -0.194  -1.26   +0.000   0         not run  n/a        r10_clock_tree.rst
r11  RTL 37531a0, flow 7dcfb55   GDS        -0.194  -1.26   +0.054   0         0        1,584,889  r11_r13_setup_closure.rst
r12  RTL 37531a0, flow 787dcae   GDS        -0.140  -0.38   +0.039   0         0        1,582,019  r11_r13_setup_closure.rst
r13  RTL 37531a0, flow 618a83b   GDS        +0.035  0       +0.006   0         0        1,582,229  r11_r13_setup_closure.rst
e1   r13, ECO 897a9ba            ECO GDS    +0.028  0       +0.012   n/a       1        1,585,440  e1_e2_eco_on_r13.rst
e2   r13, ECO d9cb886            ECO GDS    +0.028  0       +0.012   n/a       0        1,585,437  e1_e2_eco_on_r13.rst
r14  RTL 37531a0, flow 29b1436   GDS        +0.038  0       +0.089   0         0        1,481,082  r14_ties_and_clock_tree.rst
g1   r14 with clock gates from   tree       -0.474  -0.97   n/a      n/a       not run  n/a        g1_g3_synthesis_clock_gating.rst
     synthesis, three trials
g2                               tree       -0.485  -0.95   n/a      n/a       not run  n/a        g1_g3_synthesis_clock_gating.rst
g3                               tree       -0.413  -1.28   n/a      n/a       not run  n/a        g1_g3_synthesis_clock_gating.rst
g4   r14 with clock gates from   tree       0.000   0       n/a      n/a       not run  n/a        g4_synthesis_clock_gating.rst
     synthesis, hold muxes kept
p1   r14 without the placer's    tree       0.000   0       n/a      n/a       not run  n/a        p1_placement_repair.rst
     kept repair
e3   r14, ECO 276a096            ECO GDS    +0.038  0       +0.069   n/a       0        1,483,844  e3_eco_on_r14.rst
PK   r14, packed groups          tree       0.000   0       n/a      n/a       not run  n/a        r15_packed_groups_and_skew_cap.rst
PK3  r14, packed ties, sized     tree       0.000   0       n/a      n/a       not run  n/a        r15_packed_groups_and_skew_cap.rst
     gate leaves, capped skew
PK2  PK3 with packed gate        tree       0.000   0       n/a      n/a       not run  n/a        r15_packed_groups_and_skew_cap.rst
     groups
r15  RTL 37531a0, flow c3f9309   GDS        -0.153  -1.63   +0.085   0         0        1,456,609  r15_packed_groups_and_skew_cap.rst
e4   r15, ECO c3f9309            ECO GDS    +0.018  0       +0.065   n/a       not run  n/a        r15_packed_groups_and_skew_cap.rst
r16  RTL 37531a0, flow 3034c8d   GDS        -0.243  -1.30   n/a      0         not run  1,461,650  r16_gating_on_r15.rst
e5   r16, ECO 3034c8d            ECO GDS    +0.115  0       +0.069   n/a       not run  n/a        r16_gating_on_r15.rst
r17  RTL c932512, flow a70f8d1   GDS        +0.039  0       +0.073   0         0        1,481,726  r17_e6_reset_mends.rst
e6   r17, ECO a70f8d1            ECO GDS    +0.040  0       +0.053   n/a       0        1,483,570  r17_e6_reset_mends.rst
r18  RTL c932512, flow cad5033   GDS        +0.090  0       +0.097   0         3        1,481,617  r18_r20_frozen_die_and_held_wire_mend.rst
e7   r18, ECO cad5033            ECO GDS    n/a     n/a     n/a      n/a       not run  n/a        r18_r20_frozen_die_and_held_wire_mend.rst
r19  RTL c932512, flow 4e379e9   GDS        n/a     n/a     n/a      0         not run  n/a        r18_r20_frozen_die_and_held_wire_mend.rst
r20  RTL c932512, flow e2dadbd   GDS        +0.090  0       +0.097   0         0        1,481,617  r18_r20_frozen_die_and_held_wire_mend.rst
e8   r20, ECO e2dadbd            ECO GDS    +0.090  0       +0.077   n/a       0        1,483,544  r18_r20_frozen_die_and_held_wire_mend.rst
r21  RTL 616cb67, flow 0228d2a   GDS        +0.023  0       +0.088   0         0        1,479,663  r21_e9_crossing_mend.rst
e9   r21, ECO 55c1e47            ECO GDS    +0.026  0       +0.068   n/a       0        1,481,632  r21_e9_crossing_mend.rst
r22  RTL 616cb67, flow 5a8e41c   GDS        +0.023  0       +0.088   0         0        1,479,799  r22_e10_clock_port_feed.rst
e10  r22, ECO 5a8e41c            ECO GDS    +0.027  0       +0.068   n/a       0        1,481,786  r22_e10_clock_port_feed.rst
===  ==========================  =========  ======  ======  =======  ========  =======  =========  ==============================

