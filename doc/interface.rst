Sakata-GFD interface
====================

Sakata-GFD sits between the HDR merge and tone mapping of the ISP. It takes two
pixels per ``clk`` cycle on an AXI4-Stream sink, and for every frame it sends one
mask packet and one descriptor packet on two AXI4-Stream sources. Software
reaches it only through the register ring, a serial chain clocked by
``ring_clk``. Everything a user of the block can observe at its ports is in this
document. The algorithms behind the figures are in the specification.

Ports
-----

===============  ====  =====  ============  ==============================================================
port             dir   width  clock         meaning
===============  ====  =====  ============  ==============================================================
``clk``          in    1                    core clock, 140 MHz
``rst_n``        in    1      async         core reset, active low
``pix_tdata``    in    40     ``clk``       pixel 0 in [19:0], pixel 1 in [39:20]
``pix_tvalid``   in    1      ``clk``       beat valid
``pix_tuser``    in    1      ``clk``       start of frame, on the first beat of a frame
``pix_tlast``    in    1      ``clk``       end of line, on the last beat of each line
``pix_tready``   out   1      ``clk``       sink ready
``mask_tdata``   out   16     ``clk``       tile mask word
``mask_tvalid``  out   1      ``clk``       beat valid
``mask_tuser``   out   1      ``clk``       first beat of a mask packet
``mask_tlast``   out   1      ``clk``       last beat of a mask packet
``mask_tready``  in    1      ``clk``       tone mapping ready
``desc_tdata``   out   64     ``clk``       descriptor beat
``desc_tvalid``  out   1      ``clk``       beat valid
``desc_tuser``   out   1      ``clk``       header beat (first beat of a packet)
``desc_tlast``   out   1      ``clk``       status beat (last beat of a packet)
``desc_tready``  in    1      ``clk``       tone mapping ready
``ring_clk``     in    1                    ring clock, 25 MHz, asynchronous to ``clk``
``ring_rst_n``   in    1      async         ring reset, active low
``ring_in``      in    1      ``ring_clk``  serial data in
``ring_strobe``  in    1      ``ring_clk``  update and capture strobe
``ring_out``     out   1      ``ring_clk``  serial data out
``scan_en``      in    1                    scan shift enable
``scan_mode``    in    1                    test mode (reset bypass, clock gates)
``scan_in``      in    9                    scan chain inputs, chains 0 to 7 on ``clk``, 8 on ``ring_clk``
``scan_out``     out   9                    scan chain outputs
===============  ====  =====  ============  ==============================================================

In functional mode ``scan_mode`` and ``scan_en`` are held low. All outputs come
from flip-flops. Every input except ``mask_tready`` and ``desc_tready`` goes
straight into a flip-flop. The two ``tready`` inputs also steer the output
registers in their own cycle (see east ports below), which is why their input
delay budget (2.9 ns of 7.142 ns) matters.

Pixel input
-----------

A pixel is a 20-bit unsigned linear luminance. A beat carries two neighbouring
pixels of one line, the left one (even x) in ``pix_tdata[19:0]``. A line has 960
beats (1920 pixels) and a frame has ``lines`` lines (register ``lines``,
default 1536). A beat is accepted in a cycle where ``pix_tvalid`` and
``pix_tready`` are both high. ``pix_tvalid`` may drop between any two beats.
Frames may follow each other with no gap: the first beat of frame N+1 can come
in the cycle after the last beat of frame N.

``pix_tready`` is low while ``rst_n`` is asserted and after a core reset until
the core holds a configuration from the ring (within 10 ``ring_clk`` cycles
after both resets have been released). From then on it stays high, so the source is
never held off. A ring reset alone does not lower it.

The block counts beats itself and takes the frame geometry from its counters.
The markers are checked against the counters:

======================================================  ==============================================================
input                                                   outcome
======================================================  ==============================================================
beat with ``pix_tuser`` while no frame is in progress   the frame starts with this beat (x = 0, line 0)
beat without ``pix_tuser`` while no frame is open       dropped, ``format_error`` of the next completed frame that is
                                                        processed is set
``pix_tuser`` inside a frame (early start of frame)     the open frame is truncated: it is discarded with its marker
                                                        errors and produces no packet, ``truncated_count``
                                                        increments, and a new frame starts with this beat
``pix_tlast`` on a beat other than the 960th of a line  the beat is processed normally, ``format_error`` is set
960th beat of a line without ``pix_tlast``              the beat is processed normally, ``format_error`` is set
======================================================  ==============================================================

A frame is complete when the last beat of its last line has been accepted. Only
complete frames are numbered and produce packets. The frame number counts
complete frames from 0 after a core reset and wraps at 16 bits. A frame that
starts while ``enable`` is 0 is counted through (so that markers are still
checked) but is not processed, numbered or reported. It drops or skips no
older frame, and its own marker errors are discarded.

East ports
----------

Both sources follow AXI4-Stream. Once ``tvalid`` is high it stays high, with
``tdata``, ``tuser`` and ``tlast`` unchanged, until the cycle in which
``tready`` is high. ``tready`` is used in its own cycle: a beat transfers in
every cycle where ``tvalid`` and ``tready`` are high, and the next beat (or
``tvalid`` low) is shown in the following cycle. A beat is never repeated or
lost, whatever pattern ``tready`` follows.

Every complete frame that is processed gives exactly one mask packet and one
descriptor packet, in frame order, unless it is skipped (see dropped and
skipped frames below). The status beat that ends a frame's descriptor packet
is sent only after the last beat of the same frame's mask packet has been
accepted.

Mask packet
~~~~~~~~~~~

A mask packet has 192 beats. Beat w (0 to 191) covers tile row ``w / 4`` and
the 16 tiles ``tx = 16 (w mod 4) + i`` in bit i. A tile is 32 x 32 pixels, so a
frame has 60 tile columns and ``lines / 32`` tile rows. Bits of tiles with
``tx`` of 60 or more, and every bit of rows at or beyond ``lines / 32``, are 0.
``mask_tuser`` is high on beat 0 and ``mask_tlast`` on beat 191.

A dropped frame's mask packet ends early. The beats that the port already
holds are sent with their data, and a closing beat with ``mask_tlast`` high and
data 0 follows them, unless beat 191 was among them. If the port held no beat
of the frame, the packet is one beat with ``mask_tuser`` and ``mask_tlast``
both high and data 0.

Descriptor packet
~~~~~~~~~~~~~~~~~

A descriptor packet has a header beat (``desc_tuser`` high), five beats for
each source in rank order, and a status beat (``desc_tlast`` high). A frame
with no source sends the header and the status beat.

Header beat:

=======  ==================  ==========================================================
bits     field               meaning
=======  ==================  ==========================================================
15:0     ``frame``           frame number
21:16    ``sources``         number of sources that follow, 0 to 32
22       ``run_overflow``    a run was not labeled because its line had 128 stored runs
23       ``label_overflow``  a run was not labeled because all labels were taken
24       ``format_error``    a marker disagreed with the counters
31:25                        0
39:32    ``labels``          labels allocated in the frame, 0 to 64
63:40                        0
=======  ==================  ==========================================================

First beat of source s:

=======  ===============  =============================================================
bits     field            meaning
=======  ===============  =============================================================
14:0     ``centroid_x``   centroid column, pixels, unsigned 11.4
29:15    ``centroid_y``   centroid line, pixels, unsigned 11.4
45:30    ``peak``         peak log luminance, unsigned 5.11
50:46    ``partner``      index of the point-symmetric partner, valid when ``paired``
51       ``paired``       a partner was found
52       ``ghost``        paired, and the partner has the lower index (brighter peak)
53       ``confident``    no ray clamped or undecided, sums not saturated, no overflow
54       ``edge``         the bounding box reaches the first or last tile row or column
55       ``saturated``    a centroid sum saturated
60:56    ``index``        s
63:61                     0
=======  ===============  =============================================================

Beats 2 to 5 of source s carry the 32 radius codes, eight to a beat: ray
``8 (b - 2) + i`` in bits ``8 i + 7 : 8 i`` of beat b. A code c from 1 to 241
means that the fitted profile falls to the veiling level at the radius
``2 ** (4 + (c - 1) / 64)`` pixels (16 to 215 pixels). Code 0 means that the
profile starts below the level, and code 255 that it does not fall to the level
within 215 pixels.

Status beat:

=======  ===================  =========================================================================================
bits     field                meaning
=======  ===================  =========================================================================================
15:0     ``frame``            frame number, as in the header
16       ``dropped``          the frame was dropped, and its packets may be incomplete
24:17    ``skipped``          complete frames skipped between the previous packet's frame and this one, saturating at 255
63:25                         0
=======  ===================  =========================================================================================

Dropped and skipped frames
~~~~~~~~~~~~~~~~~~~~~~~~~~

Frame N+1 needs the units that frame N's work uses, so the block acts on
frame N+1's completion within 8 cycles of its last beat. If frame N's mask
packet has ended by then, frame N finishes normally with ``dropped`` clear.
Otherwise it is dropped: no further source beats are sent, the mask packet
ends as described above, and the status beat has ``dropped`` set. A beat
counts as sent once a port holds it. The descriptor port holds at most one
beat behind the one it shows and the mask port at most four, and these still
leave after a drop. Frame N is skipped instead if the descriptor port does not
hold its header yet: it gives no packet at all, and the next status beat
counts it in ``skipped``. So at most one frame at a time has a packet left to
close. Drops and skips happen when an east port is held not ready for a long
time, or with very short frames.

Register ring
-------------

The ring is a 136-bit shift register in the ``ring_clk`` domain. On every rising
edge of ``ring_clk`` with ``ring_strobe`` low it shifts by one bit: ``ring_in``
enters bit 135 and bit 0 is driven on ``ring_out``. On a rising edge with
``ring_strobe`` high it does not shift. Instead it updates the configuration
from bits 135:58, loads the configuration that took effect back into bits
135:58, and captures the status into bits 57:0. To write, software shifts 136
bits (bit 0 first) and then strobes; the 136 bits shifted out at the same time
are the status and configuration captured at the previous strobe. Several
blocks can share one ring, each adding its own length.

Configuration (bits 135:58):

=========  ===================  =======  ==========================================================
bits       field                reset    meaning
=========  ===================  =======  ==========================================================
58         ``enable``           1        process frames
78:59      ``threshold``        0xFC000  a pixel is saturated at or above this value
89:79      ``lines``            1536     lines per frame, 32 to 1536 in steps of 32
100:90     ``center_x``         960      optical centre column, pixels
111:101    ``center_y``         768      optical centre line, pixels
119:112    ``ghost_tolerance``  16       tolerance of the point-symmetry test, pixels
135:120    ``veil_level``       0x6000   veiling level, log luminance 5.11 (12.0)
=========  ===================  =======  ==========================================================

An update with a ``lines`` value outside 32 to 1536 or not a multiple of 32
keeps the previous ``lines`` value, takes every other field, and sets
``config_error`` until the next update.

Status (bits 57:0), captured at each strobe:

=======  =====================  =========================================================================
bits     field                  meaning
=======  =====================  =========================================================================
15:0     ``frame``              number of the last frame whose status beat was sent, dropped or not
21:16    ``sources``            its number of sources
29:22    ``labels``             its labels allocated
32:30    ``flags``              its ``run_overflow``, ``label_overflow``, ``format_error`` (bit 30 first)
40:33    ``dropped_count``      dropped frames since the core reset, wrapping
48:41    ``skipped_count``      skipped frames since the core reset, wrapping
56:49    ``truncated_count``    truncated frames since the core reset, wrapping
57       ``config_error``       the update of the same strobe carried an illegal ``lines``
=======  =====================  =========================================================================

The core reports status when a frame's work ends, and also when a frame is
dropped, skipped or truncated, so the counters are current as soon as the
event happens (before the status beat of a dropped frame leaves the port). A
report reaches the ring within 16 ``ring_clk`` cycles. Fields 56:0 read 0 until
the first report after a ring reset.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

After a strobe the new configuration reaches the core within 12 ``ring_clk``
cycles. A frame uses the configuration that the core holds when its first beat
is accepted, for all of its work, so a write in the middle of a frame takes
effect with the next frame. A strobe that comes while an earlier configuration
is still on its way is not lost: the newer configuration follows once the
first transfer has finished.

Resets
------

Each clock domain has its own reset. Both resets assert asynchronously and are
released synchronously inside the block, two edges of the domain's own clock
after the pin rises. The minimum assertion is two cycles of the domain's own
clock (14.3 ns for ``rst_n``, 80 ns for ``ring_rst_n``). Either reset may be
applied at any time, alone or together with the other, and in any cycle of a
configuration or status transfer.

=================  ======================================================================================
reset              outcome
=================  ======================================================================================
``rst_n`` alone    Frames in progress and all post-frame work are lost, and packets being sent are cut
                   off (``tvalid`` falls at once). ``pix_tready`` stays low until the core has fetched
                   the ring's current configuration again. The ring keeps its configuration. The
                   status restarts at 0, so its frame fields read 0 until the next status beat.
                   Frame numbering and the counters restart at 0.
``ring_rst_n``     The ring shift register clears (``ring_out`` low), and the first two rising edges
alone              of ``ring_clk`` after the pin rises neither shift nor update. On the third edge the
                   default configuration is loaded (a strobe on that edge updates on top of it) and
                   sent to the core, which applies it at its next start of frame. The core keeps
                   running the frame in progress with its own copy.
both               As a core reset, with the default configuration.
=================  ======================================================================================

No port accepts a transfer while the logic behind it is in reset: ``pix_tready``
is low, ``mask_tvalid`` and ``desc_tvalid`` are low, and the ring neither shifts
nor updates.

Where requests meet
-------------------

==============================================================  ==============================================================
case                                                            outcome
==============================================================  ==============================================================
strobe while a configuration transfer is outstanding             the newer value is sent after the outstanding transfer ends
configuration arrives in the same cycle as a start of frame       the new frame uses the new configuration
two strobes in consecutive cycles                                the second one wins, status is captured twice
frame N+1 completes before frame N's mask packet has ended        frame N is dropped
east port not ready across several frame ends                     the older frames are skipped, counted in ``skipped``
record update of frame N+1 and drain of frame N on one memory    the record update wins; the drain waits
map write and sampler read on one bank                           cannot happen: they use different map sets
mask build and mask stream on one buffer                         cannot happen: they use different buffers
==============================================================  ==============================================================

Test mode
---------

With ``scan_mode`` high, both reset synchronizers are bypassed (the pins reset
the flip-flops directly) and every clock gate is open while ``scan_en`` is high.
Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``ring_clk``. Shift runs at
20 MHz on both clocks. The SRAMs' BIST ports are tied inactive.
