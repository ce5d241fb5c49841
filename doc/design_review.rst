Sakata-GFD design review
========================

The plan was reviewed from the requirements and the plan alone, and then a
second time by reading. Each row gives the failing case found against the
plan, the fix now in the specification, and the test or run that covers it.
Bench runs are named as in the verification document.

First review
------------

=====  ========  ===========================================================  ===========================================================  =================================================
id     severity  failing case                                                 fix                                                          covered by
=====  ========  ===========================================================  ===========================================================  =================================================
DR-1   high      A run over six previous-line fragments, looked up one per    Overlaps are tested in stream order as each previous-line    ``merges`` (combs over many runs); RTL assertion
                 cycle after it ended, delayed the next run's record write    run is passed. The first gives the label, later ones go to   ``record_deadline`` (8-cycle record deadline) in
                 to 10 cycles after its last pixel, against 8.                the merge pipeline as pairs, at most one a cycle.            every run
DR-2   high      8-connectivity lets one beat meet two new previous-line      Components are 4-connected.                                  model self-test
                 runs, so overlaps could arrive two a cycle.                                                                               ``test_diagonal_contact_gives_two_components``;
                                                                                                                                           ``merges`` (diagonal contacts, expected as
                                                                                                                                           separate sources); RTL assertion ``single_pair``
                                                                                                                                           in every run
DR-3   high      Accumulator halves were never cleared, so frame 2 added      The first run of a new label writes its record, and the      ``parity`` (different scenes in frames 0 and 2);
                 onto frame 0's records, and early frames onto power-up       drain visits only labels the frame allocated.                sign-off gate simulation, every run from three
                 contents.                                                                                                                 random starts and from all ones
DR-4   high      A toggle handshake left the core on defaults after a core    Four-phase exchange, shadow without asynchronous reset,      ``ring``, ``reset_core``, ``reset_ring``,
                 reset, never sent defaults after a ring reset, and could     the ring sends after each strobe and after its reset, the    ``reset_both`` with read-back
                 tear the configuration in a ring reset during a capture.     core asks after its reset and holds ``pix_tready`` low.
DR-5   medium    A full-width run is read by the next line two cycles after   Writes in flight are bypassed to reads of the same entry.    ``merges`` (full-width run, then a run at x = 0;
                 its last pixel, before its write lands.                                                                                   five runs with the last on the last pixel, read
                                                                                                                                           back while its write is in flight)
DR-6   medium    One table and label counter served two frames around a       Two tables and counters by parity, and every run, merge,     ``parity`` (blobs at the last and first pixels of
                 frame boundary, and the last tile of frame N went into       record and tile write carries its parity.                    consecutive frames, no blanking)
                 frame N+1's set.
DR-7   medium    Below 1536 lines the sampler and mask read tile rows the     Samples and mask rows are clamped to the frame's own rows,   ``short_frames`` (crop after a full frame,
                 frame never wrote, and 2016 lines overflowed the bank        and the ring accepts 32 to 1536 in steps of 32.              illegal ``lines``); model self-test
                 addresses.                                                                                                                ``test_mask_rows_beyond_frame_are_zero``
DR-8   medium    Frame N+1's drain could overwrite the source table while     The older frame is dropped or skipped and its packets are    ``backpressure`` (port stalls longer than a short
                 frame N's mask builder still read it.                        closed before the table is written.                          frame, and a frame dropped while its mask is
                                                                                                                                           being built), ``malformed`` (early start of
                                                                                                                                           frame)
DR-9   medium    A flat or rising fit gave a zero or negative divisor and a   Codes 0 and 255 for the two edge cases, and such rays        model self-test
                 wrapped radius.                                              clear the confidence flag.                                   ``test_bright_flat_ray_gives_255``; ``sources``
                                                                                                                                           (saturated field, adjacent sources)
DR-10  low       Per-ray edge flags had no field in the descriptor.           Clamping shows in ``confident`` and in codes 0 and 255.      model self-tests ``test_packet_layout`` and
                                                                                                                                           ``test_edge_and_confident_flags``; every bench
                                                                                                                                           run compares codes and ``confident`` beat by beat
DR-11  medium    The drain's port share had no bound; a fence-like frame      Only stored runs update records, at most 128 a line, so the  ``overflow`` (stripes right after 128 labels,
                 with a run ending every beat left it none.                   drain keeps at least 832 cycles of 960.                      with ``tail_cycles``)
DR-12  high      0.6 mm2 of cells ignored scan flops, which put a 2200 x      The outline is sized from the scan-mapped trial synthesis.   trial synthesis record in runs/;
                 1460 um core at 58% rather than 53%.                                                                                      ``check_floorplan.tcl`` (utilization of the
                                                                                                                                           scan-mapped database) and ``outline.tcl``
DR-13  medium    SRAM input hold is about 1.0 ns at the slow corner, and a    No offset; one delay cell on every driven SRAM input.        sign-off hold timing at the fast corner on the
                 deliberate early SRAM clock would spend half the skew                                                                     routed database (SRAM input slack);
                 limit without fixing it.                                                                                                  ``hold_share.tcl``
DR-14  medium    Repairing macro-input hold only to 40 ps would leave the     The base repairs hold with 20 ps of margin and data          ``eco_frozen.tcl`` (instances touched against the
                 ECO most of its 5% of instances for the step to 60 ps.       transition towards 0.75 ns where cheap.                      routed base), sign-off ``frozen``, e2;
                                                                                                                                           ``hold_share.tcl``
=====  ========  ===========================================================  ===========================================================  =================================================

Second review
-------------

=====  ========  ===========================================================  ===========================================================  =================================================
id     severity  failing case                                                 fix                                                          covered by
=====  ========  ===========================================================  ===========================================================  =================================================
DR-15  high      With ``tready`` registered at the east ports, the output     Each ``tready`` steers the output and skid registers in its  ``backpressure`` (patterns that differ only in
                 flops could not tell in cycle 0 whether beat A had left,     own cycle. About 4 ns remain after the 2.9 ns input delay.   the cycle a beat is offered)
                 so A was sent twice or lost.
DR-16  medium    A dark flat ray (headlamp at night) matched both the 255     Code 0 is tested first.                                      model self-test ``test_dark_flat_ray_gives_0``;
                 rule (zero slope) and the 0 rule (starts below the level),                                                                ``sources`` (dark flat glow)
                 and a slope-first test gave 255 and a large mask.
DR-17  high      An early start of frame 10 lines into frame N+1 abandoned    A truncated frame is discarded, restarts in the same         ``malformed`` (early start of frame); ``parity``
                 a good frame N and reported the fragment with a stale map.   halves, and frame N's work goes on.                          (frame cut after one beat while the previous
                                                                                                                                           frame's last runs are still in the scan)
DR-18  high      A port stalled across two frame ends left frame N+1's        Every start of frame initialises the table and counter of    ``backpressure`` (stall across two frame ends)
                 table and label counter in place for frame N+3.              its parity, and a frame that never started is skipped.
DR-19  high      A strobe during a configuration exchange could change the    A separate send register loads from the shadow only when no  ``ring`` (strobe during a transfer)
                 shadow while the core captured it, giving a mix.             exchange is outstanding, and a pending flag sends again.
DR-20  medium    The dropped flag belonged in a header that had already been  Every descriptor packet ends with a status beat that         ``backpressure`` (mask stall after the header)
                 sent.                                                        carries ``dropped`` and ``skipped``, after the mask packet.
=====  ========  ===========================================================  ===========================================================  =================================================

Changes after the review
------------------------

The run memory is split into two halves of 128 runs by line parity, instead of
one circular buffer of 256 runs shared by both lines. With a shared buffer the
cycle in which it fills depends on when each previous-line entry is released,
so overflow would follow pipeline timing and the model could not predict it.
The change lowers the worst-case record updates per line from 256 to 128,
which raises the drain's share (DR-11), and caps a line at 128 stored runs.

===========================================================  =================================================
change                                                       covered by
===========================================================  =================================================
Run memory in two halves of 128 runs by line parity, a run   model self-tests
that finds its line's half full is not labeled and sets      ``test_129th_run_of_a_line_overflows`` and
``run_overflow``.                                            ``test_unstored_run_does_not_connect``;
                                                             ``overflow`` (960 runs a line right after a frame
                                                             that fills the labels, with ``tail_cycles``);
                                                             ``merges`` (a line's fifth run read back from its
                                                             half while its write is in flight)
===========================================================  =================================================

Status after layout
-------------------

DR-13 is closed by run r13. With one delay cell on every driven SRAM input,
placed ahead of the setup repair after the tree, and hold repaired at both
corners on extracted parasitics with 0.1 ns of margin, sign-off meets hold at
every corner in both modes (worst +0.006 ns, fast corner). Run r08 had
missed one SRAM input by 5 ps and r07 six by up to 37 ps.

DR-14 is closed by the ECO revision on r13's layout, signed off as run e2. The step from 40 ps to
60 ps of hold uncertainty left 10 endpoints 14 ps short at the fast corner,
and the ECO mended them with 9 hold buffers. In all it touched 167 of the
base's 85,306 instances (0.20%, against 5%), counted by ``make eco-checks``.

The layout runs found the following. None changes the RTL.

=====  ========  ===========================================================  ===========================================================  =================================================
id     severity  failing case                                                 fix                                                          covered by
=====  ========  ===========================================================  ===========================================================  =================================================
DR-21  high      Read-data capture flops placed freely stood up to 330 um     Each capture flop is placed at its DOUT pin before           sign-off electrical (SRAM DOUT capacitance), r08
                 from their SRAM pins, and the DOUT nets reached 81 fF        legalization.
                 against the macros' 64 fF.
DR-22  high      The flow removed its gain buffers with an unmatched          The buffers are removed by name.                             sign-off electrical (``port_buffers``), r08
                 argument, which stripped every buffer, port buffers too.
DR-23  medium    Scan port buffers named with brackets lost their             Port buffers are named without brackets.                     sign-off parasitics, power and ir, which failed in
                 parasitics between the SPEF writer and reader.                                                                            r08; pass in r11 to r13
DR-24  medium    The flow timed the slow corner at nominal RC, 0.4 ns         Estimates and extraction take sign-off's RC corners.         ``scripts/correlate.py`` on r08 (equal figures)
                 more optimistic than sign-off.
DR-25  high      Setup repair by rebuffering strung up to 27 single-load      Setup repair runs without rebuffering up to routing, and     sign-off setup, r12 and r13
                 buffers on side paths, and such a chain set r10's worst      after routing chains of four or more are taken out.
                 path.
DR-26  medium    A two-pin net across SRAM row R3 read 36 fF on its           Nets still over a limit on the extraction get a buffer       sign-off electrical, r12 and r13
                 placement estimate and 2.00 ns of slew routed round the      before the post-route repair_design.
                 macro, and repair_design never saw it.
DR-27  medium    Deep ray-fit arithmetic was captured 0.27 ns ahead of its    Useful skew after the tree: such capture flops get a clock   sign-off setup, r13
                 launch, and repair could not close it (-0.140 ns).           buffer of their own where their other paths have room.
DR-28  high      The ECO's repair_design counted antenna diodes as fanout,    Diodes are left out of the ECO's fanout count, and a net     sign-off setup and electrical of the ECO, e2
                 as OpenROAD does, and buffered the loads of a drain clock-   still over keeps its most critical loads on its driver.
                 gate enable onto the worst path (-0.413 ns, trial on r11).
DR-29  medium    The second ECO pass left two drain clock-gate enables at     Later passes repair to 0.72 ns, a third pass mends what      sign-off electrical of the ECO, e2
                 0.764 ns, on a net that a ``buf_4`` of the base's fanout     the second leaves, and slew buffers are sized by their
                 repair drives; no pass came after it (trial on r11).         load.
DR-30  high      Each ECO pass puts the held clock trunk wires back after     A mend stage checks every held wire's box with the router's  sign-off routing, lvs and drc of the ECO, e2
                 routing, and a neighbour that the router had routed again    rules and routes each net in a marker again (one in e1).
                 into their room shorted one of them (e1, Metal3).
=====  ========  ===========================================================  ===========================================================  =================================================

Clock gating in synthesis
-------------------------

For release 1.1, synthesis was tried with a clock gate for every group of at
least four registers that share a clock and an enable (Yosys ``clockgate``
ahead of flip-flop mapping, the sampler left out), to stop 1,684 registers
with an enable from being clocked every cycle. The change was reviewed from
the requirements and the changed clock and floorplan sections of the
specification, by reading its netlist and its first databases. It was not
adopted: trial runs g2 and g3 ended the tree stage at -0.485 and -0.413 ns on
the ray fit, whose mapping changed with the netlist
(``runs/g1_g3_synthesis_clock_gating.rst``). The second version (g4, below)
answers DR-31, DR-35 and DR-36.

=====  ========  ===========================================================  ===========================================================  =================================================
id     severity  failing case                                                 fix                                                          covered by
=====  ========  ===========================================================  ===========================================================  =================================================
DR-31  high      The bands are sized from cell area by unit. Gating took      Freeze the band heights with the outline, and keep the       a pin and macro comparison against release 1.0 in
                 17,000 um2 of hold logic out of band B, so rows R2 and R3    derived split as a report only.                              the floorplan check, seen to fail on g3
                 and 132 of the 159 pins moved 7.56 um north.
DR-32  medium    With the hold muxes gone, synthesis mapped the ray fit up    Take a variant through routing before the specification      sign-off setup, both modes
                 to 0.67 ns slower, even with the sampler left ungated.       states the fix.
DR-33  medium    The saving is estimated, not measured: the newly gated       Measure on a routed variant with                             sign-off power and goals
                 flops drew 8.6 mW in r13, against about 225 added gate       ``scripts/power_table.py``.
                 copies, which leaves about 63 to 64 mW.
DR-34  low       Some gated groups are enabled nearly every cycle (column     Leave them out, or choose gates by measured enable duty.     the enable-duty table of ``scripts/power_table.py``
                 and line counters, the ring shift register), so a gate
                 copy is added for no saving.
DR-35  low       ``desc_tready`` and ``mask_tready`` end on clock gates       Keep the east port registers on hold muxes, or show what     sign-off clocks (port skew) and slack
                 clocked 0.41 ns ahead of the mean register arrival.          sign-off counts as a port register.
DR-36  low       The sampler's exclusion matches by name and would match      Fail synthesis when the exclusion is empty or a gate drives  the synthesis log
                 nothing after a rename; the floorplan joins every gate's     another gate, and join only tie-driven test enables.
                 test enable that is not on ``scan_en``, unchecked.
DR-37  low       The four-state check runs on the RTL and never sees the      Run it on the synthesized netlist too.                       ``scripts/checks/four_state.sh``
                 new gates, nine of whose enable cones hold flops without a
                 reset.
=====  ========  ===========================================================  ===========================================================  =================================================

Found without a problem: scan shift through the new gates (their test enables
all join ``scan_en``), the clock-domain crossings (no synchronizer stage has an
enable, and no gate is cascaded), asynchronous resets of gated registers, the
latch-based cell against glitches, and the gating setup and hold checks of the
enables (at least 0.86 and 0.32 ns at the tree stage of g2).

Clock gating in synthesis, second version
-----------------------------------------

The second version (trial g4, merged with the packed clock groups of r15 as
run r16) keeps the hold multiplexers beside the new gates, so that ABC maps
the logic as before, leaves out the groups enabled on most cycles, the east
ports and the registers behind RTL gates, and freezes the band heights with
the outline. It was reviewed from the requirements, the architecture and the
changed specification, by reading the change and by runs on g4's and r14's
databases: the four-state bench on both synthesized netlists, the scan shift
check and a gating and port-register timing script on g4's tree stage, the
floorplan comparison on r16's floorplan, and a Yosys equivalence proof of the
gate with its kept multiplexer on a test module (with a negative control). No
routed run of the change existed at the time.

Status of the first version's findings: DR-31 fixed (r16's pins, macros and
die equal release 1.0's), its CI coverage open (DR-45); DR-32 open until a
routed run; DR-33 open (DR-41); DR-34 partly fixed (DR-41); DR-35 fixed at
the tree stage (no gate enable in the fanout of ``desc_tready`` or
``mask_tready``); DR-36 fixed, with the residue in DR-42; DR-37 open (DR-40).

=====  ========  ===========================================================  ===========================================================  =================================================
id     severity  failing case                                                 fix                                                          covered by
=====  ========  ===========================================================  ===========================================================  =================================================
DR-38  medium    The g4 figures were made on r14's tree, without r15's        Record r16 as a run of its own and quote only its figures    r16 run record and sign-off
                 packed groups and sized gate leaves. r16 is the first        for the merged flow.
                 build with both.
DR-39  low       Documents lag the change: the specification's one 8x         Correct the paragraphs, and say how the SRAM pins match the  reading, r16 record
                 buffer per gate group, a settings comment on RTL-only        smaller leaves.
                 gates, the README's utilization (53.10% in r16) and the
                 interface's ``scan_mode`` as gate control.
DR-40  medium    The four-state bench on ``1_synth.v`` stops on 14            Give the check a netlist mode that judges control outputs    ``scripts/checks/four_state.sh`` on the netlist
                 transferred beats of unknown data on r14's netlist as on     only, or find the source of the unknown data first.
                 g4's, so DR-37's fix fails as written. The gates add no
                 unknown.
DR-41  medium    73 of the 90 gated groups (908 of 1,269 flops) have only a   Read each gate's duty from the gated netlist's own activity  r16 sign-off power, duty table from GATE pins
                 lower bound of their enable duty, so their inclusion is      (its GATE pin), and take the power from sign-off.
                 unproved and the estimate optimistic (63.3 to 68.4 mW
                 against 65.0).
DR-42  low       The exclusions match instance names. A register added on     Check in synthesis that no gate enable lies in the fanout    the synthesis log
                 the ``tready`` path outside the named units would be gated   of ``desc_tready`` or ``mask_tready``, seen to fail once.
                 without a message.
DR-43  low       The Yosys plugin makes a C++ compiler and the Yosys headers  Build it with the ``yosys-config`` of the flow's Yosys,      CI synthesis, stamp file
                 build inputs. No stamp names the compiler, and               stop on a version mismatch, stamp the compiler and list
                 ``yosys-config`` is taken from PATH.                         both in the README.
DR-44  low       The plugin's reset priority is right only because the        Unmap the enables of such flops ahead of ``clockgate``.      the synthesis log
                 installed Yosys does not gate flops whose synchronous
                 reset overrides the enable (6 in the design).
DR-45  low       The pin and macro comparison needs a reference database      Commit release 1.0's pin and macro table with its generator  CI floorplan check
                 that CI lacks.                                               and check against it, seen to fail on g3.
DR-46  low       Useful skew put ``u_mask.u_port.word[7]`` 0.292 ns after     Leave port registers out of useful skew.                     sign-off clocks (port skew) on r16
                 the mean clock arrival at g4's tree stage (limit 0.5 ns).
DR-47  low       The specification states the kept multiplexers as the fix    Land that text with a routed record, or mark it pending.     sign-off setup, both modes
                 before any routed run (DR-32's own fix).
DR-48  low       Kept multiplexers and new gate copies add about 7,300 um2    State the trade with r16's figures and find the area         sign-off ``cell_area_um2`` on r16
                 at the tree stage, against the area goal.                    elsewhere.
=====  ========  ===========================================================  ===========================================================  =================================================

Found without a problem: scan shift through the new gates (9 chains, 12,706
flops), capture with the kept multiplexers, equivalence as sign-off judges it
(the gated enable is redundant beside the kept multiplexer), the clock-domain
crossings and resets (no synchronizer stage is gated, and only flops whose
synchronous reset acts when enabled are gated), the gating checks at the tree
stage (setup +0.14 ns, hold +0.29 ns), the port registers other than
``word[7]``, r16's floorplan against release 1.0's, and the repeatability of
synthesis.

After the review, run r16 was routed (``runs/r16_gating_on_r15.rst``). The
ray fit met setup there, so DR-32's concern is answered for the ray fit, but
the layout missed setup by 0.243 ns on the drain's gate enables, which r15
missed without the gating too. Sign-off's power check alone read 61.02 mW on
r16 (DR-33, with the duties of its own workload run). DR-39 to DR-48 stay
open, and the change is not on main's flow.

