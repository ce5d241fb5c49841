Sakata-GFD verification
=======================

The top-level testbench (``tb/sakata_gfd_tb.sv``) drives the block through its
ports only, renders each frame's pixels procedurally from a small scene
description, and compares both output streams, beat by beat, with the output
that the reference model (``model/``) expects for the same scene. Scenes and
expected outputs live in ``tests/cases/``. ``model/gen_cases.py`` reads every
``tests/cases/NAME.scene`` and writes ``NAME.scene.hex`` and
``NAME.expect.hex`` beside it. Both generated files are committed and say so
in their first line.

Scene rendering
---------------

A scene is a list of frames. Each frame has a configuration, a background
level and up to 64 shapes. A pixel at column x and line y is computed in
integers as follows:

1. ``p = background`` plus, for each glow, ``value >> min(31, max(|x - cx|, |y - cy|) >> shift)``.
2. For each solid shape in order (rectangle, disc, stripes), if the pixel lies
   inside it, ``p = value``. The last shape wins.
3. ``p = min(p, 0xFFFFF)``.

=========  ====  ======================================  ===============================================================
shape      type  parameters p0 to p5                     inside when
=========  ====  ======================================  ===============================================================
rectangle  1     x0, y0, x1, y1                          ``x0 <= x <= x1`` and ``y0 <= y <= y1``
disc       2     cx, cy, r                               ``(x - cx)^2 + (y - cy)^2 <= r^2``
stripes    3     x0, y0, x1, y1, period, width           inside the rectangle and ``(x - x0) mod period < width``
glow       4     cx, cy, shift                           additive, step 1 above
=========  ====  ======================================  ===============================================================

Scene description
-----------------

``NAME.scene`` is plain text, one item per line, ``#`` starting a comment.
Numbers are decimal or ``0x`` hexadecimal. A ``frame`` line opens a frame, and
the shape lines after it belong to that frame::

  frame lines=64 threshold=0xFC000 veil=0x6000 center=960,768 tolerance=16 background=1000
  rect 100 10 140 20 0xFFFFF
  disc 500 30 12 0xFFFFF
  stripes 0 40 1919 47 2 1 0xFFFFF
  glow 500 30 4 0x80000

Keys left out of a ``frame`` line take the reset configuration, with
``background=0``, ``enable=1``, ``truncate=0`` and ``fault=0``. The shape
lines are ``rect X0 Y0 X1 Y1 VALUE``, ``disc CX CY R VALUE``,
``stripes X0 Y0 X1 Y1 PERIOD WIDTH VALUE`` and ``glow CX CY SHIFT VALUE``.

Scene file
----------

``NAME.scene.hex`` is a list of 32-bit words in hexadecimal, one per line, for
``$readmemh``. The first line is a comment naming the generator. Then:

==============  ==============================================================
word            meaning
==============  ==============================================================
0               number of frames F
then, F times:  a frame record
==============  ==============================================================

Frame record:

======  ===================================================================================================================
word    meaning
======  ===================================================================================================================
0       ``enable``
1       ``threshold``
2       ``lines`` (written to the ring; an illegal value is kept from the previous frame)
3       ``center_x``
4       ``center_y``
5       ``ghost_tolerance``
6       ``veil_level``
7       truncate: 0 for a whole frame, else the number of lines sent before the next frame's start
8       marker fault: 0 none, 1 no ``pix_tlast`` on the last beat of line 0, 2 an extra ``pix_tlast`` on beat 100 of line 0
9       background
10      number of shapes N
11      N shape records of 8 words: type, p0, p1, p2, p3, p4, p5, value
======  ===================================================================================================================

Expected output
---------------

``NAME.expect.hex`` holds, after its comment line, one record for each frame
that gives packets (truncated and disabled frames give none), in order:

========================  ===========================================================
word                      meaning
========================  ===========================================================
0                         number of descriptor beats D (header, 5 per source, status)
1 to 2D                   each beat as two words, bits 31:0 first, then bits 63:32
then 192 words            the mask beats, data in bits 15:0
========================  ===========================================================

The model expects every packet whole, with ``dropped`` 0 and ``skipped`` 0. A
run that makes the block drop or skip frames checks the packets that it
expects to be cut short only for their form (``tuser``, ``tlast``, the
``dropped`` flag and frame numbers) and compares the others in full.

Runs
----

==================  ============================================================================================
run                 what it covers
==================  ============================================================================================
``workload``        a 96-line night road, a frame with 128 labels and 64-line stripes right after it, all back
                    to back with no blanking and both ports always ready; prints ``FIGURE stall_cycles`` and
                    ``FIGURE tail_cycles``; gives the power activity
``merges``          U shapes, spirals, combs over many previous-line runs, diagonal-only contacts, a full-width
                    run followed by a run at column 0, a line whose fifth run ends on the last pixel and is
                    read back while its write is in flight, two combs whose members alternate between two
                    roots in label order, a lamp with a brighter right half
``sources``         more than 32 sources with equal peaks and centroids off the half-pixel grid, sources at
                    the map corners, a 96-line saturated field (sum of line numbers above 2^23), adjacent
                    sources, a dark flat glow beside black tiles, point-symmetric pairs, two candidates for
                    sources 6 and 20, 32 glows over two tile rows with a veiling level that some rays cross
                    within one unit of a sample from a code step
``overflow``        run overflow (stripes) right after a frame with 128 labels, with ``FIGURE tail_cycles``,
                    label overflow
``backpressure``    random and long ``tready`` stalls on each east port, dropped and skipped frames, a
                    descriptor backlog released every other cycle (each beat, status included, passes
                    the skid register), a frame dropped while its mask is being built
``malformed``       marker faults, early start of frame, beats before the first start of frame
``short_frames``    32-line frames, a crop after a 64-line frame with a U in its second tile row, illegal
                    ``lines`` writes (2016, 33, 1568, 0 and 40)
``ring``            configuration written in mid-frame, a second strobe 0 to 12 ``ring_clk`` cycles after a
                    first while its transfer is outstanding (six of them set up the next frame), a disabled
                    frame, status read back
``reset_core``      core reset alone in mid-frame, while packets go out, at five points of a status transfer
                    and in every ``clk`` cycle of the 13 ``ring_clk`` cycles after a strobe, at its minimum
                    length, and a beat in the first cycle after; one more core reset in test mode
                    (``scan_mode`` high), which bypasses the release synchronizer
``reset_ring``      ring reset alone in mid-frame and in every ``clk`` cycle of the 13 ``ring_clk`` cycles
                    after a strobe, most of them with a strobe on the first or second edge after it
``reset_both``      both resets together at their minimum length from a random state and in every ``clk``
                    cycle of the 13 ``ring_clk`` cycles after a strobe
``parity``          different scenes in frames 0 and 2, blobs at the last and first pixels of consecutive
                    frames, a frame cut after its first beat right after a complete frame and followed at
                    once by the next start of frame, while a merge on the last line of the complete frame
                    is still in the scan
``reset_config``    two or three configurations written while ``rst_n`` is held low for up to 450
                    ``ring_clk`` cycles, among them 64 lines followed by 32, with the first strobe from three
                    edges before the fall of ``rst_n`` to two edges after it and the last one from 12 edges
                    before its rise to the last edge before it, and once with a ring reset at the same
                    instant. Each reset is followed at once by a 32-line frame, which must use the last
                    value written.
``reset_distance``  a core reset at its minimum length 0 to 15 ``clk`` cycles after the beat that follows a
                    saturated run on line 0 from column 1 to column 4, 5, 30 or 83. A frame checked in full
                    follows every reset for column 4 and the last one for the other columns.
``reset_release``   a strobe on each ``ring_clk`` edge from the last one before the release to 12 edges after
                    it, after a core reset alone at its minimum length (13 cases) and after both resets at
                    theirs with ``ring_rst_n`` released last (13 cases). Before a core reset alone the ring
                    holds a configuration with a higher threshold than the whole word written, and the
                    32-line frame sent 12 ``ring_clk`` cycles after the strobe must show the written one.
                    After both resets the strobe finds the ring cleared and writes zeros from the third edge
                    on, so that frame runs on a whole write that follows the strobe.
==================  ============================================================================================

After every reset the bench measures the time from the rise of the later
reset pin to the ``clk`` edge that raises ``pix_tready``, and a wait over 10
``ring_clk`` cycles (400 ns) fails the run. The wait is measured in time
because a count of ``ring_clk`` edges is up to a cycle coarser. Each run prints
its longest wait.

``+test`` also takes several runs separated by commas, which follow each other
in one simulation with both resets between them. Sign-off allows at most
twelve runs in ``design.json``, so ``reset_config`` runs after ``reset_both``,
``reset_distance`` after ``reset_core`` and ``reset_release`` after
``reset_ring``. Only the first run of a list starts from the power-up state,
which ``reset_both`` needs.

Crossing sweep
--------------

The configuration crossing's reset rules depend on where a strobe falls
against a release, to within a cycle of either clock, so they are swept on
the module alone (``gfd_config_exchange`` with both release synchronizers and
a model of the ring's shadow) in ``tests/exchange/exchange_sweep_tb.sv``,
which ``make exchange`` runs in Verilator. Each case starts with the crossing
idle and the configuration taken, applies one reset pattern and strobes on
one edge, on two edges or on three consecutive edges from seven edges before
the first assertion to 12 edges after it:

========================================  =============================================================
reset pattern                             variants
========================================  =============================================================
core reset alone                          minimum length
both resets together                      minimum lengths, ``ring_rst_n`` released last
a second core reset while the core waits  1 to 40 ``clk`` cycles after the first release, in steps of 3
a ring reset while the core waits         1 to 40 ``clk`` cycles after the core's release, in steps of 3
========================================  =============================================================

Each pattern starts a quarter and three quarters of a ``clk`` period after a
clock edge. Every value written and every ring reset gets a new sequence
number, so that the checks can compare ages. The core's first configuration
must not be older than the ring's at the core's release, ``pix_tready`` (one
``clk`` cycle after ``config_valid``) must rise within 400 ns of the later
release pin, and the last value must be in the core 12 ``ring_clk`` cycles
after its strobe. A transfer that is outstanding at a core release, with no
strobe from its start edge to the core's first look (five ``clk`` cycles
after the pin), must be taken at once, so ``pix_tready`` must rise within
80 ns. Strobes that the ring ignores, while its reset pin is low and on the
two edges after, count for nothing.

The sweep runs 13,680 cases in about 2 s, 2,650 of them with a prompt take.
On the current RTL it reports no error and a longest wait of 341 ns. It fails
on three faulty crossings:

==========================================================  ====================================================
crossing                                                    failed cases
==========================================================  ====================================================
every stale exchange refused (the RTL before its last       648, over the 400 ns bound (at most 739.5 ns)
change)
stale level ignored                                         783, first configuration older than the release's
stale level's synchronizer input tied high (sign-off's      1,626, no prompt take
surviving mutant below)
==========================================================  ====================================================

Coverage and mutants
--------------------

Sign-off measures line and branch coverage over all runs together,
and draws mutants from the RTL that the runs must catch. The figures below
come from ``make function`` at 4632176 (4 threads).

==================================  ===========================  ======
measure                             result                       bar
==================================  ===========================  ======
lines                               100%                         90%
branches                            100%                         90%
mutants, all modules                26 of 30 caught              26
mutants, control logic              16 of 20 caught              14
==================================  ===========================  ======

Three places are excluded from coverage in ``signoff/sakata_gfd.toml``,
because no legal input reaches them at the specified sizes:

=================  ===================================  ==========================================================
module             code                                 reason
=================  ===================================  ==========================================================
``gfd_divider``    quotient saturation at 32767         A centroid is at most 16 x 1919 = 30,704. Neither sum
                                                        saturates at 1920x1536, since a whole frame sums to
                                                        2,829,680,640 in x and 2,263,449,600 in y, below 2^32 - 1.
``gfd_drain``      default item of the phase case       From reset on the phase holds only its five named codes.
``gfd_mask_port``  default item of the state case       From reset on the state holds only its five named codes.
=================  ===================================  ==========================================================

Eight mutants survive. The first seven change nothing that the
specification rules on under legal use, and the last needs a timing that no
run arranges:

* A bank of map set A also enabled for reads while the sampler reads set B.
  The extra read is never selected.
* One bit of the hold-off counter after a core reset. The hold-off becomes 29
  cycles instead of 31, still longer than the three ``ring_clk`` edges it
  covers.
* The first stage of the stale level's synchronizer stuck at 1. The core
  then refuses a transfer that is outstanding at its release though no strobe
  has come, and takes the next one. ``pix_tready`` then rises 220 to 341 ns
  after the release instead of within 80 ns, still within its bound, so no
  bench run fails. The crossing sweep catches it.
* The beat parity without its reset. It is loaded in every cycle from a
  register that has a reset, so it is cleared one cycle into a reset, before
  any beat can use it.
* The overflow of the centroid divider held off, which is unreachable as
  above.
* A ghost table entry without its reset. Every sampler start clears it before
  it is read.
* The sampler's source count loaded in every cycle. The drain, which alone
  changes it, never runs while the sampler does.
* A drain item not cancelled when a newer frame completes. It matters only
  when a frame completes while an item of the older frame's drain is in
  flight.

Reference model
---------------

The reference model (``model/gfd_model.py``) takes a frame's pixels and
configuration and computes both packets in integers, step by step as the
specification gives them, and ``model/scene.py`` parses and renders scenes.
The parser rejects shape parameters above 65535 and values or backgrounds
that do not fit 32 bits, and glows add up without wrapping before the final
clamp, so a renderer in the testbench needs at least 39-bit sums.
``model/test_model.py`` checks hand-worked cases from the specification and
needs no test framework::

  python3 model/test_model.py
  python3 model/gen_cases.py                          # every tests/cases/*.scene
  python3 model/gen_cases.py tests/cases/smoke.scene

Own checks
----------

Sign-off leaves a few targets to the project, and short scripts in
``scripts/checks/`` measure them. Each prints what it measured with its
figures and ends with a PASS line, or prints a line with FAIL and exits with a
non-zero status. A missing or unreadable input, or one in an unexpected
format, is a failure too. The OpenROAD scripts take their arguments on the
command line like the others, because they restart themselves in ``openroad``.

====================  ==================================================  ==============================  ========================================
script                what it checks                                      limit                           input
====================  ==================================================  ==============================  ========================================
``four_state.sh``     no control output (``pix_tready``, the ``tvalid``,  none unknown                    ``design.json`` (default) or another
                      ``tuser`` and ``tlast`` of both east ports,                                         file list
                      ``ring_out``, ``scan_out``) is X or Z from the end
                      of reset on, in Icarus from an unknown start,
                      through a ring write of ``lines`` = 32 and one
                      frame with its packets
``clock_tree.tcl``    insertion delay from the clock port to every sink   3.0 ns, skew 0.6 ns             routed database, functional SDC and the
                      (SRAM ``A_CLK`` and ``B_CLK`` included, through                                     SPEF of the same layout, read without a
                      the clock gates) and skew, per clock, slow corner,                                  warning (without a SPEF, estimated
                      propagated clocks                                                                   parasitics of the placement)
``clock_slew.tcl``    transition at every pin on a clock path, from the   the SDC's ``set_max_transition  database, sign-off's ``parasitics/``
                      port's net to the register and SRAM clock pins      -clock_path`` (0.5 ns); every   folder (one SPEF per corner) and each
                      (through buffers, inverters and clock gates), in    SDC of a mode that sets it      mode's SDCs
                      each mode at the slow, typical and fast corners,    must agree
                      one session each, propagated clocks
``hold_share.tcl``    area of hold cells (``hold*`` instances and         under 10%                       database, optional extra name patterns
                      ``sg13g2_dlygate*`` cells) over standard-cell area
                      without fill, decap, taps and antenna diodes
``grid_current.py``   DC current density of every supply wire segment     the technology LEF's            sign-off's ``ir/`` folder, not older
                      (mA per um of width) and every via (mA per cut)     ``DCCURRENTDENSITY`` per layer  than the database, the database and an
                                                                                                          optional technology LEF
``outline.tcl``       die width and height, aspect, long side east-west,  aspect 1.4 to 1.6 and within    database, optional settings file and
                      utilization of cells and macros (no fill or         1% of the floorplan's,          frozen width and height
                      antenna diodes) against the floorplan settings      utilization not below the
                                                                          floorplan's
``scan_shift.sh``     flush of a random pattern through all nine chains   every bit out after exactly     netlist or database with scan, and the
                      (0 to 7 on ``clk``, 8 on ``ring_clk``) with         the chain's length              stage log that lists the chains
                      ``scan_mode`` and ``scan_en`` high, in Verilator
                      with cells from the Liberty functions
``eco_frozen.tcl``    the ECO's layout against its routed base: every     macros and grid unchanged, no   base and ECO databases, optional file
                      macro's master, place and orientation, every        move over 5 um, at most 5% of   for the touched instances' boxes
                      supply shape, each existing cell's move, and the    the base's instances touched
                      instances added, resized, moved or removed (fill
                      left out)
====================  ==================================================  ==============================  ========================================

``make checks`` runs all seven on the final layout, one after the other, and
writes the output of each to ``build/checks/NAME.log``. It prints one PASS or
FAIL line per check, runs every check even when an earlier one failed, and
fails if any of them failed. A check counts as passed only when its script
exits with 0 and its log ends with its PASS line, so a script that stops early
never passes. The inputs are make variables:

====================  ==========================================  ===========================================
variable              default                                     read by
====================  ==========================================  ===========================================
``DESIGN_JSON``       ``design.json``                             ``four_state.sh``
``FINAL_ODB``         ``build/flow/final.odb``                    clock tree, clock-path transition, hold share, grid
                                                                  current, outline
``FINAL_SPEF``        ``build/flow/final.spef``                   clock tree
``FINAL_SDC``         ``flow/constraints/sakata_gfd_func.sdc``    clock tree
``FINAL_NETLIST``     ``build/flow/final.v``                      scan flush
``SCAN_CHAINS``       ``build/flow/logs/5_global_place.log``      scan flush
``SIGNOFF_OUT``       ``build/signoff/sakata_gfd``                grid current, from its ``ir/`` folder;
                                                                  clock-path transition, from ``parasitics/``
``CLOCK_SLEW_MODES``  ``func=`` and ``shift=`` the base's SDCs      clock-path transition, as ``NAME=SDC[,SDC]``
``FROZEN_OUTLINE``    empty                                       outline, as ``WIDTH HEIGHT`` in um
====================  ==========================================  ===========================================

``make eco-checks`` runs ``eco_frozen.tcl`` on the ECO against its base, then
the seven on the ECO's layout (``build/eco``), with the grid current and the
parasitics read from the ECO's sign-off run (``build/signoff/sakata_gfd_eco``)
and the ECO's constraints read after the base's; its logs go to
``build/eco/checks``.

The grid current check needs sign-off's IR results of the same layout, from
the full run or from ``--only ir``, and the clock-path transition check its
parasitics, from the full run or from ``--only electrical``. Typical calls, from the repository root::

  make checks                                   # after make final and make signoff
  signoff run signoff/sakata_gfd.toml --only ir --out build/signoff/ir
  make checks SIGNOFF_OUT=build/signoff/ir
  make checks-selftest
  scripts/checks/clock_tree.tcl build/flow/7_cts.odb flow/constraints/sakata_gfd_func.sdc

Icarus cannot parse the RTL's named assignment patterns and concurrent
assertions, so ``four_state.sh`` elaborates the RTL with Yosys (``read_slang``,
``proc``) and simulates the result with the kit's SRAM models (``-DFUNCTIONAL``)
and its ``sg13g2_slgcp_1`` model. Slang fills unreachable branches with
constant x, which an unknown select would pass on, so those constants are
removed as synthesis removes them. Every flop and SRAM word still starts
unknown, and the bench leaves ``pix_tdata``, ``pix_tuser`` and ``pix_tlast``
unknown whenever ``pix_tvalid`` is low. The run takes about 35,000 cycles and
15 s.

``clock_tree.tcl`` walks each clock from its port through buffers, inverters
and clock gates. A sink is any pin that the Liberty file marks as a register
clock (flip-flops and the SRAMs' ``A_CLK`` and ``B_CLK``), because the LEF
marks most clock pins as plain signals. The SPEF reader only warns about a
node that it cannot place and drops the resistors and capacitors at it, which
makes the tree look faster than it is, so any warning while reading the SPEF
fails the check, and so does a net of the tree without parasitics. A net that
has the name of an instance is read that way, because a subnode such as
``clock_trunk_1:21`` is taken for a pin of the instance ``clock_trunk_1``. On a
routed layout whose trunk nets had the names of their buffers, the reader gave
over 1,000 such warnings on 9 nets and the check failed on them.

``clock_slew.tcl`` stands in for a check that sign-off's slew items do not
make. Sign-off reads the SDC's limits into OpenSTA, which passes
``set_max_transition -clock_path`` by, with the clock ideal or propagated: on
the small self-test layout a clock pin at 0.04 ns was not reported against a
limit of 0.01 ns. Its slew items therefore hold clock pins to the 1.2 ns data
limit only. The check walks each clock as ``clock_tree.tcl`` does and reads
the worst transition, rise or fall, at every pin on the way: the port, each
net's driver and each load. Its self-test runs it on the small layout with
hand-made parasitics (``tests/cases/checks_clock_slew/``, from
``make_spef.py`` there): light wires pass, and 0.4 pF and 600 ohm on each
clock pin fail with 9 pins over the limit.

``grid_current.py`` reads the rows of each ``NET.current.csv`` (node layer
and position for both ends in um, current in A). A row on one layer is judged
against the width of the supply shape that holds it. PSM splits a via array
into several rows, some of which end on the nearest node of the layer below,
so the rows of one via are summed and divided by its cuts. Rows inside a
standard cell's own supply pin are counted but not judged. TopMetal2 holds the
block's supply pins, where the analysis places its sources, so its straps show
no current. A grid that did not change between layouts would still match the
current files of an older one, so files older than the database are refused.

``scan_shift.sh`` takes the chain lengths from the ``Scan chains`` table that
the stitching step prints into its stage log. The clock gates have no
function in the Liberty file, so ``scan_cells.v`` models them, and the SRAMs
are empty shells because no chain passes through them.

``make checks-selftest`` (``tests/checks_fail.sh``, about 15 s) runs every
script on a small bad input and on a missing one, and expects each to fail
with its own message. The layouts are built on the spot by
``tests/cases/checks_layout/build.tcl``, and the OpenROAD checks and the grid
current check must pass on its clean layout, so that the fault is what they
caught.

================  =======================================================  ===============================================
check             bad input                                                expected failure
================  =======================================================  ===============================================
four-state        a stand-in top whose ``mask_tvalid`` flop has no reset   ``mask_tvalid`` unknown when the resets end
clock tree        three delay cells in front of one of eight flops         skew 1.70 ns
hold share        twelve delay cells beside nine other cells               26.9% of cell area
grid current      10 mA in a 2 um Metal5 strap, a file with another        5.0 mA/um over 2.0, the header, an earlier
                  header, a file older than the layout                     layout
outline           the outline turned by 90 degrees                         aspect 0.667, long side north-south
scan flush        a stand-in whose chain 2 inverts one bit, a table of     chain 2 corrupts its data, nine chains
                  eight chains                                             expected
ECO frozen        a cell moved 6.24 um, 5.94% of the instances             that move, that share, the macro changed, the
                  touched, a macro flipped, a supply strap                 supply net that lost a shape
                  shortened
every script      a missing input                                          cannot read
``make checks``   every input missing                                      6 of 6 failed
================  =======================================================  ===============================================
