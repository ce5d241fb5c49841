Sakata-GFD specification
========================

Sakata-GFD finds glare sources and lens-flare ghosts in the HDR luminance stream
of one 1920x1536, 60 fps camera. It takes two pixels per clock, labels the
saturated blobs as they stream past, and keeps a 60x48 map of log luminance.
After each frame it picks the 32 brightest sources, measures along 32 rays how
far each one veils its surroundings, tests pairs of sources for point symmetry
about the optical centre, and sends tone mapping a tile mask and one descriptor
per source. The block is hardened flat in IHP SG13G2 as one level,
``sakata_gfd``, with a 140 MHz core clock and a 25 MHz register ring.

The ports, packet formats, registers and reset behaviour are in the interface
document. This document says how the results are computed, exactly enough for
the reference model (``model/``) to give the same bits as the RTL, and how the
block is built.

The RTL is frozen at commit 37531a0, after the first full layouts and
sign-off runs, with the die outline of the floorplan section. A change to
``rtl/`` from here on needs a reason from a report, a review finding or a
failing test.

Frame timing
------------

A line is 960 beats and a full frame 1536 lines, so a frame's pixels take
1,474,560 of the 2,333,333 cycles in a 60 fps frame period. We never assume
blanking. The first beat of frame N+1 may follow the last beat of frame N
directly, so every resource that the work after frame N needs, and that frame
N+1 also uses, is doubled and selected by the frame parity: the tile map sets,
the accumulator halves, the equivalence tables with their label counters, the
run memory halves and the mask buffers. The parity toggles when a frame
completes. A truncated frame does not toggle it, so the frame that replaces it
reuses the same halves.

The work after a frame (drain, sampler, ghost tester, mask builder, and the
last beats of both packets) must end within 40,000 cycles of the frame's last
pixel while the next frame streams in. The budget is derived at the end of
this document.

Every frame takes a copy of the configuration when its first beat is accepted,
and uses that copy for everything it does, including its post-frame work.

Front end
---------

Saturation and runs
~~~~~~~~~~~~~~~~~~~

A pixel is saturated when its value is at or above ``threshold``. A run is a
maximal horizontal sequence of saturated pixels within one line. For each run
the front end passes to the labeler, in the cycle after the run's last pixel
is known:

====================  ====================================================
field                 value
====================  ====================================================
``start``, ``end``    first and last column, 0 to 1919
``line``              line number y, 0 to ``lines`` - 1
``count``             ``end - start + 1``
``sum_x``             sum of the columns of its pixels (at most 1,841,440)
``peak``              log2 of the largest pixel value (see below)
====================  ====================================================

Two runs of one line are separated by at least one pixel, so at most one run
ends per beat.

Log2 unit
~~~~~~~~~

Log luminance is unsigned 5.11 fixed point. We use the linear (Mitchell)
approximation, which is cheap and monotonic. For an unsigned value v:

* ``log2m(0) = 0``.
* Otherwise let e be the position of the most significant 1 (bit 0 is
  position 0) and f the 11 bits below it, padded with zeros on the right when
  e is less than 11. Then ``log2m(v) = e * 2048 + f``.

For example ``log2m(1) = 0``, ``log2m(3) = 2048 + 1024`` (1.5) and
``log2m(0xFFFFF) = 19 * 2048 + 2047``. A run's ``peak`` is ``log2m`` of its
largest pixel.

Tile map samples
~~~~~~~~~~~~~~~~

Tile (tx, ty) covers columns ``32 tx`` to ``32 tx + 31`` and lines ``32 ty`` to
``32 ty + 31``, so tx runs from 0 to 59 and ty from 0 to ``lines / 32 - 1``.
Its sample is the log of its mean pixel value,
``max(0, log2m(S) - 10 * 2048)`` where S is the 30-bit sum of its 1,024 pixels.
The front end keeps 60 column sums of 30 bits that shift past one adder as the
line moves, so no 60-way multiplexer is needed. During the last line of a tile
row a tile completes every 16 beats, and its sample goes through the shared
log2 unit into the map set of the frame's parity.

Labeler
-------

Components are 4-connected: a run joins a run of the previous line only when
they share a column (``p.start <= r.end`` and ``r.start <= p.end``). With
4-connectivity a beat meets at most one new previous-line run, so overlaps
arrive at most one per beat. Diagonal contact alone does not join two runs.

Run memory
~~~~~~~~~~

The run memory (one two-port 256x32 SRAM) holds two halves of 128 entries,
selected by the parity of the line. An entry holds a stored run's start, end
and label. A run is stored when it has a label and fewer than 128 runs of its
line are stored already. A run that finds its line's half full is not labeled,
joins no components, updates no record, and sets the frame's ``run_overflow``
flag (not ``label_overflow``, even when no label is free). At most 128
record updates therefore happen per line, which leaves the accumulator ports
free in at least 832 of every 960 cycles for the drain.

The plan described one circular buffer of 256 runs shared by both lines. We
split it by line parity because the point at which a shared buffer fills
depends on when each previous-line entry is released, so overflow would depend
on pipeline timing. With halves it depends only on the picture, which the
model can reproduce.

The next line reads the previous line's half in order, ahead of the scan.
The macro's two ports have no conflict handling, and a run that ends at column
1919 is read by the next line's first run two cycles after its last pixel,
before its write has landed. A write still in flight is therefore bypassed to
a read of the same entry.

Labels and merges
~~~~~~~~~~~~~~~~~

Labels run from 0 to ``LABELS - 1``. ``LABELS`` is 64: the trial synthesis at
128 gave about 59,000 logic cells against the estimate of 31,000, and the two
equivalence tables were the part that scales with it (see the sizing note). Each parity has an
equivalence table of ``LABELS`` root labels in flip-flops and a free-label
counter. Both are initialised (every entry names itself, the counter is 0) at
every start of frame of that parity. The table is kept fully resolved, so every
entry always names its root.

Overlaps are tested in stream order. Each previous-line run is compared with
the run in progress as the scan passes it. The first overlap gives the run its
label, which leaves with the run at its end. Each later overlap goes to the
merge pipeline as a pair of labels, at most one per cycle:

1. Stage 1 registers the pair.
2. Stage 2 looks up both roots, with a bypass from stage 3.
3. Stage 3 compares the roots and, if they differ, rewrites every entry equal
   to the higher root with the lower one, in one cycle.

A run that touches no stored previous-line run takes the next free label. When
the counter has reached ``LABELS`` the run is not labeled, updates no record,
and sets ``label_overflow``. Labels are therefore allocated in the order in
which runs end, and the root of a component is its lowest label.

Records
~~~~~~~

Each label has a 128-bit record spread over the four accumulator memories
(two-port 256x32), at address ``{parity, label}``:

====================  ====  ==================================================
field                 bits  update with a run
====================  ====  ==================================================
``count``             22    add
``sum_x``             32    add, saturating at 2^32 - 1
``sum_y``             32    add ``line * count``, saturating
``peak``              16    maximum
``tx_min, tx_max``    6+6   minimum of ``start / 32``, maximum of ``end / 32``
``ty_min, ty_max``    6+6   minimum and maximum of ``line / 32``
``sat_x, sat_y``      1+1   set when the sum saturated
====================  ====  ==================================================

A record update reads on port A, combines, and writes on port B, with
forwarding for back-to-back runs of one label. The first run of a newly
allocated label writes its record instead of combining, so neither older
frames nor power-up contents leak in, and the drain visits only labels that the
frame allocated. A record need not be stored under its root, because the drain
combines each class after the frame, so the update starts as soon as the run
ends. The write of a run's record lands within 8 cycles of the run's last
pixel:

=====  ==========================================================
cycle  step
=====  ==========================================================
0      last pixel of the run is in the beat register
1      run closed: start, end, count, label known
2      ``sum_x``, ``sum_y`` and peak log2 registered, port A read issued
3      read data registered
4      base chosen from the read data or a newer update in flight
5      low half combined (count, peak, box, low bits of the sums)
6      high half of the sums and the saturation flags
7      port B write issued
=====  ==========================================================

Saturating sums are associative for non-negative values, so the order in which
runs and classes are combined does not change any result.

Drain and source table
----------------------

The drain reads the finished frame's table and accumulator half while the next
frame fills the other ones. It shares the accumulator ports with the next
frame's record updates, which win.

1. Combine. For each allocated label l whose root r differs from l, in
   increasing l, the record of l is combined into the record of r with the
   rules above (minimum and maximum for the box, maximum for the peak, sums
   saturating).
2. Select. The roots are sorted by ``peak`` (highest first) and then by label
   (lowest first), and the first 32 become sources 0 to 31.
   ``sources = min(32, number of roots)``.
3. Centroids. For each source, ``centroid_x = min(32767, floor(16 sum_x / count))``
   and the same for ``centroid_y`` with ``sum_y``. One sequential divider per
   axis serves all sources.

The source table (32 entries in flip-flops) then holds, for each source, the
centroid, peak, bounding box, ``saturated = sat_x or sat_y`` and
``edge = (tx_min = 0) or (tx_max = 59) or (ty_min = 0) or (ty_max = lines / 32 - 1)``.

Tile map
--------

Each map set has four banks (single-port 256x48 SRAM, three 16-bit samples per
word). Tile (tx, ty) lives in bank ``(tx mod 2) + 2 (ty mod 2)``, at word
``10 (ty / 2) + (tx / 2) / 3`` and lane ``(tx / 2) mod 3`` (lane 0 in bits
15:0). Any 2x2 neighbourhood therefore reads one word from each bank in one
cycle. The map writer writes the set of the frame in progress with a bit mask
on one lane, and the sampler reads the other set. The crossbar is a per-bank
select between writer and sampler. Each bank's read data is registered at the
macro and reduced there to the 16-bit lane that was asked for, so only 16 bits
per bank cross the die.

Sampler
-------

For each source in index order the sampler walks 32 rays (ray k at angle
``k * 11.25`` degrees, from the +x axis towards +y, that is down the image) and
16 radii ``r_j = 2 ** (4 + j / 4)`` pixels (16 to 215). One bilinear sample
issues per cycle.

Sample position
~~~~~~~~~~~~~~~

Positions are in 1/16 pixel. The offsets come from a constant table,
``dx[j][k] = round(16 r_j cos(2 pi k / 32))`` and
``dy[j][k] = round(16 r_j sin(2 pi k / 32))``, rounding halves away from
zero. The table is generated by ``model/gfd_tables.py``, which writes
``rtl/gfd_ray_table.sv``, and the model uses the same function.

For sample (j, k) of a source with centroid (cx, cy):

* ``u = cx + dx[j][k] - 248`` and ``v = cy + dy[j][k] - 248``. The centre of
  tile 0 lies at pixel 15.5, which is 248 in 1/16 pixel, so u and v are in
  units of 1/512 tile from tile centre 0.
* Clamp u to ``[0, 59 * 512]`` and v to ``[0, (rows - 1) * 512]`` with
  ``rows = lines / 32`` from the frame's configuration. A sample that needed
  clamping marks its ray clamped.
* ``tx0 = u / 512``, ``fu = (u / 32) mod 16``, and the same for ``ty0`` and
  ``fv`` from v.
* ``tx1 = min(tx0 + 1, 59)``, ``ty1 = min(ty0 + 1, rows - 1)``.
* With T(tx, ty) the map sample,
  ``s = ((16 - fu)(16 - fv) T(tx0, ty0) + fu (16 - fv) T(tx1, ty0) + (16 - fu) fv T(tx0, ty1) + fu fv T(tx1, ty1)) / 256``,
  rounded down.

A corner with weight 0 contributes 0 whatever its bank returns. The RTL must
make this true in hardware too (the bank that would hold a column or row
beyond the map reads some written word), so that unwritten memory never
reaches a result.

Fit and radius code
~~~~~~~~~~~~~~~~~~~

The log radii of the table are evenly spaced, so a least-squares line through
the 16 samples ``L_j`` of a ray needs only two sums:
``S0 = sum(L_j)`` and ``S1 = sum((2 j - 15) L_j)``. The slope is
``S1 / 170`` per unit of log2 radius. With V the ``veil_level``, let
``n = 680 (S0 - 16 V) - 120 S1`` and ``d = -S1``. Then:

1. If n < 0, the fitted line starts below the level at ``r_0``: code 0.
2. Otherwise, if d <= 0 (flat or rising): code 255.
3. Otherwise ``t = floor(n / d)``, the crossing in 1/64 of a log2 step above
   ``r_0``. If t > 240, the crossing lies beyond ``r_15``: code 255.
   Otherwise the code is ``t + 1``.

Code 0 is tested first, so a dark flat profile gives 0 and not 255. For
example, samples ``L_j = A - B j`` give ``S1 = -680 B`` and
``n = 10880 (A - V)``, so ``t = 16 (A - V) / B``, which is where the line meets
V. The divider needs only 8 quotient bits, and a ray ends every 16 cycles, so
one sequential divider per ray lane is enough.

The mean radius of a source, in pixels, is
``R = floor(sum(R(c_k)) / 32)`` over its 32 rays, where ``R(0) = 0``,
``R(255) = 256``, and for c from 1 to 241, with ``c' = c - 1``,
``R(c) = ((64 + (c' mod 64)) * 2 ** (4 + c' / 64)) / 64`` rounded down (a
linear approximation of the exponential, 16 to 224).

A source is ``confident`` when none of its rays was clamped or gave code 255,
it is not ``saturated``, and the frame has neither ``run_overflow`` nor
``label_overflow``.

Ghost tester
------------

The ghost tester checks every pair of sources once (496 pairs for 32) while
the sampler runs. Sources i and j (i not equal to j) are point-symmetric when
``|cx_i + cx_j - 32 center_x| <= 16 ghost_tolerance`` and the same holds for
y. A source's ``partner`` is the lowest-indexed source that is point-symmetric
with it, ``paired`` says whether there is one, and ``ghost`` is set when the
partner has the lower index. Sources are ranked by peak, so a ghost is the
dimmer of its pair.

Mask builder
------------

A tile is covered by a source when its centre lies strictly inside the disc of
the source's mean radius, or when it lies in the source's bounding box. In
1/16 pixel the tile centre is ``X = 512 tx + 248``, ``Y = 512 ty + 248``, and
the disc test is ``(X - cx)^2 + (Y - cy)^2 < (16 R)^2``, so a source with
``R = 0`` covers only its box. The mask builder forms each of the 192 words in
one pass over the sources and writes it once into the mask buffer of the
frame's parity (single-port 256x16), so no read-modify-write is needed. Words
beyond the frame's tile rows are written as 0.

Sequencer
---------

The sequencer runs the post-frame work of one frame at a time, in phases:
drain, then sampler with ghost tester (descriptor beats stream out as each
source's rays finish), then mask builder, then mask stream and status beat.
The next frame's drain can start as soon as the mask builder is done, because
the mask stream reads the other buffer. The next frame's header waits for the
previous status beat.

A frame counts as complete for this purpose when its last beat is accepted,
and the sequencer acts on it within 8 cycles. At that moment an older frame
whose mask packet has not ended is dropped: its phases stop at once, and only
the beats that the ports already hold and its closing beats remain. An older
frame whose mask packet has ended finishes normally. An older frame whose
header is not yet in the descriptor port is skipped. The next frame's drain
starts when its labeler has flushed its last runs and records, about 20
cycles later, and
writes the source table only after the older frame's mask builder has stopped
and every source beat that reads the table has been sent.

At every start of frame, the equivalence table and label counter of the
frame's parity are initialised. By the rules above, nothing of an older frame
that still needs them can be running then.

Clocks and resets
-----------------

========  ============  ==========  ==========  ====================================
clock     port          functional  shift       sinks
========  ============  ==========  ==========  ====================================
core      ``clk``       7.142 ns    50 ns       all logic and every SRAM
ring      ``ring_clk``  40 ns       50 ns       register ring, configuration shadow
========  ============  ==========  ==========  ====================================

The clocks are asynchronous. Configuration crosses from the ring to the core,
and status from the core to the ring, each through a four-phase request and
acknowledge exchange with two-flop synchronizers, and the data is held stable
in a send register for the whole exchange. The ring loads its send register
from the shadow only when no exchange is outstanding, so a strobe during an
exchange cannot change the bits the core is capturing. The core asks for a
send (a level, synchronized into the ring) after its reset and holds
``pix_tready`` low until the configuration has arrived.

A strobe on the start edge or while the request is high sets a stale level
in the ring, which falls one edge after the request and crosses to the core
through its own synchronizer. After a core reset, only an exchange that was
already outstanding at the release can hold an older configuration than the
ring held then, so only that exchange is judged by the stale level. The core
notes whether the request is high in the first cycle in which its
synchronizers show the ring's levels, two cycles after its internal release.
If the request is high and the stale level is high too, the core answers the
exchange like any other but does not count it as its first configuration, and
``pix_tready`` waits for the exchange that follows. An exchange that starts
later loaded the send register after the release, so the core takes it even
when a strobe on its start edge or during it has raised the stale level. The
value of that strobe follows in the next exchange, as any later write does.
In every case ``pix_tready`` rises within 10 ``ring_clk`` cycles of the later
release.

Each domain has its own reset with asynchronous assertion and a two-flop
release synchronizer, bypassed when ``scan_mode`` is high. The minimum length
of two cycles covers the synchronizer, and neither exchange needs the other
side to see a reset: a side that comes out of reset finds the other's request
or acknowledge at its level and completes or restarts the exchange. Two
guards make this hold at the minimum length:

* A side starts an exchange only when its synchronized acknowledge is low in
  that same cycle. Without it, a core reset just after a capture let the core
  capture a second time while the ring's request was still high, and the ring
  then saw a late second acknowledge.
* After a core reset the core waits 31 cycles (220 ns) before it loads its
  status send register. A two-cycle core reset can end before the ring has
  seen the core's request fall, and the ring may still be capturing the old
  status over its next three edges.

A ring reset needs no such wait. It lasts at least two ring cycles plus two
for the release, which is far longer than the three core cycles in which the
core finishes a capture.

Register banks with a common enable are clock-gated through ``gfd_icg``
(IHP ``sg13g2_slgcp_1``), whose test enable is ``scan_en``. Every flip-flop is
a scan flip-flop. The SRAMs' BIST ports are tied inactive and ``A_DLY`` and
``B_DLY`` are tied high, as their datasheet requires.

Floorplan
---------

The die is a rectangle of 1.5:1 with its long side east-west. Its size
follows from the scan-mapped netlist at 53% utilization, counting standard
cells and macros over the core. At 64 labels the cells take 1.262 mm2 with
scan flip-flops and the 15 SRAMs 1.104 mm2, so the core needs
2.366 / 0.53 = 4.46 mm2, which at 1.5:1 is 2595 x 1720 um. With margins of
10.08 um east and west and 11.34 um north and south (whole sites and rows),
the die is 2615.04 x 1742.58 um. This outline is frozen with the RTL. The
earlier estimate of 1.214 mm2 of cells gave 2588 x 1724 um, and the RTL before
its last change 2614.08 x 1742.58 um.

All SRAM pins are on one long edge on Metal2, so the macros sit in unrotated
rows (R0 or MX) with their pins facing a logic band:

======================  ===========  ======================================  ========
row or band             orientation  contents                                faces
======================  ===========  ======================================  ========
R1, south edge          MX           run memory, accumulators 0 and 1        band A
band A                               front end (west), labeler, drain
R2                      R0           accumulators 2 and 3                    band A
R3                      MX           map A0 to A2, mask buffer 0             band B
band B                               crossbar, sampler, ghost tester, mask
                                     builder, east ports (east)
R4                      R0           map B0 to B2, mask buffer 1             band B
R5                      MX           map A3 and B3                           band C
band C, north edge                   register ring
======================  ===========  ======================================  ========

R2 and R3, and R4 and R5, stand back to back, which leaves no vertical track
across them. A seam of 2 um separates the two rows of a stack, because the
SRAMs' Metal4 supply pins run to their edges, and touching macros joined VDD
to VSS there. Two aligned channels of 50 um (at x = 667 um and x = 1571 um) run
through both stacks and carry the wiring between the bands, besides the 60 um
channel along the west edge. Each macro has a 10 um halo, and soft blockages
keep the channels for wiring.

Clock tree
----------

The clock enters at the south-west corner. A trunk of five 16x buffers on
a double-width rule runs east along the foot of band A and north up channel 2
to the seam of R2 and R3. There one driver feeds each band: band A just
below R2, band B just above R3, and band C through a repeater below R4. Each
band's flip-flops, clock gates and SRAM clock pins (by the band that their
pins face) hang on their own driver, so that no branch below it crosses a
macro stack. A single tree over the die crossed the R2/R3 stack with its
upper branches, and the routed detours skewed it by over 1 ns. From each band
driver a buffered H on the same double-width rule runs along the middle of
the band to four taps, one for each strip of about 650 um, and the tree
builder works below each tap only. Every clock gate is copied for each group
of at most 8 of its flip-flops within 150 um, placed at the group's centre,
and drives its group through one 8x buffer. Each SRAM clock pin gets two 8x
buffers beside it, which match the gate and buffer ahead of the flops.

The budget at the slow corner (maximum RC) is 3.0 ns of insertion and 0.6 ns
of skew, split as below. The measured figures come from
``scripts/clock_segments.tcl`` on the routed layouts of runs r07 (the old
tree) and r13 (the redesigned tree, with the useful-skew buffers of the
flow's tree stage).

========================================  ========  ===============  =================
segment                                   budget    old tree, r07    new tree, r13
                                                    routed           routed
========================================  ========  ===============  =================
trunk, clock pin to band driver           1.0 ns    1.08 to 1.30 ns  0.90 to 1.02 ns
band driver and distribution to the gate  0.8 ns    0.77 to 2.10 ns  1.04 to 1.72 ns
or leaf buffer
leaf, gate or leaf buffer to the flop     0.7 ns    0.10 to 0.86 ns  0.10 to 0.56 ns
insertion                                 3.0 ns    3.441 ns         2.835 ns
skew                                      0.6 ns    0.800 ns         0.530 ns
========================================  ========  ===============  =================

The middle row adds the ranges of the band driver and of the distribution
below it. The distribution takes more than its share and the leaf much less,
so the split is kept as a guide and only insertion and skew are limits.
After the tree, a capture flop of one of the worst setup paths can get one or
two 8x buffers of its own in front of its clock pin (useful skew), where the
paths that it launches and the hold at its data pin have room for them. In
r13 that gave 31 buffers in front of 38 flops, in the sampler (ray fit,
divider, bilinear), the run scan and the drain.
SRAM clock pins are balanced with the flip-flops
with no deliberate offset, because an offset would spend half the skew limit.
The SRAMs' clock-to-output is about 5.3 ns at the slow corner, which leaves
the read path about 0.8 ns when the data is registered at the macro. Their
input hold is about 1.0 ns at the slow corner, so every driven SRAM input gets
one delay cell.

Power grid
----------

The grid has Metal1 rails, Metal5 straps that also cross the SRAMs' Metal4
supply pins, TopMetal1 straps, and TopMetal2 straps that are the block's
supply pins. Signals route on Metal2 to Metal5. Static IR drop must stay
within 3% per rail and the straps within the DC current limits of the
technology LEF.

Post-frame budget
-----------------

========================================  =======
phase                                     cycles
========================================  =======
last runs, merges and record writes       20
drain combine (64 labels, ports shared)   530
root scan and top-32 list                 150
centroids (two dividers, 32 x 18.25)      600
sampler, 32 x 32 x 16 samples             16,500
ghost pairs (beside the sampler)          0
mask, 192 words x 32 sources              6,150
last mask beats                           200
total                                     24,150
========================================  =======

The limit is 40,000 cycles, so 15,850 cycles (40%) are left for an east port
that is briefly not ready. The budget assumes both ports accept a beat in most
cycles. The drain's share of the accumulator ports comes from the run limit:
with at most 128 record updates in a 960-cycle line, the drain gets at least
832 cycles of every 960.
