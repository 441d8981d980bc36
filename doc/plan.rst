BLENHEIM-DPC specification
==========================

BLENHEIM-DPC corrects defective pixels and demosaics raw Bayer stripes for four
sensor contexts. It takes four pixels a cycle (one per lane) at 1.1 GHz, keeps
four rows of each context in its line buffers and context memories, and
switches between contexts at band boundaries. It is hardened as one flat block,
``blenheim_dpc``, on ASAP7.

The reference model (``model/``) implements every rule of this document and is
bit-exact with the RTL. The ports and registers are listed in *BLENHEIM-DPC
interface*. Figures marked as estimates rest on the
abstract SRAM models, which have typical timing only.

Parameters and number formats
-----------------------------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 4
     - pixels a beat, one per lane (see below)
   * - stripe width
     - 512 input columns
     - 504 output columns (4 to 507) plus two halo columns on each side
   * - pixel
     - 12 bits
     - unsigned raw value
   * - pixel flags
     - 4 bits
     - bit 0 static hit, bit 1 learned hit, bit 2 dynamic detection, bit 3 replaced

A stored pixel is 16 bits: value in bits 11 to 0 and flags in bits 15 to 12.
The colour filter is RGGB in frame coordinates: even rows hold R at even
columns and Gr at odd ones, odd rows hold Gb at even columns and B at odd ones.

``LANES`` was set at the first synthesis of the whole block, which gave
27,360 cells at two lanes and 36,981 at four (slow corner, 909 ps, registers
kept). Four lanes come nearest the planned 50,000 cells once scan, the clock
tree and timing repair are added, and they leave the throughput with twice
the margin.

Frame, stripe and band geometry
-------------------------------

A frame is ``FRAME_WIDTH`` by ``FRAME_HEIGHT`` pixels (3840 by 2160 by
default, both per context). It arrives as vertical stripes. Stripe ``s``
starts at frame column ``504*s - 4``, so its output columns 4 to 507 are frame
columns ``504*s`` to ``504*s + 503``. The last stripe is padded on the right by
the source. Columns outside ``0 .. FRAME_WIDTH-1`` are processed like any other
column but are excluded from statistics and learning.

A stripe of ``H`` output rows arrives as ``H + 4`` input rows. Input row ``r``
of a stripe is frame row ``r - 2``. Each stripe is sent as a sequence of bands
of consecutive input rows; the source chooses the band height (64 rows, and 52
for the last band of a stripe, in the product) and marks it in ``s_raw_tuser``.
The first band of a stripe must hold at least five rows.

When input row ``r`` arrives, the window is centred on input row ``r - 2``.
Rows ``r - 4`` and ``r - 3`` are already corrected, row ``r - 2`` is corrected
as it passes, and rows ``r - 1`` and ``r`` are raw. Centre rows with
``r - 2 >= 2`` are corrected and written back to their line buffer, and each
of them gives one output row of 504 pixels. Centre rows 0 and 1 of a stripe
(input rows 2 and 3) are neither corrected nor output. The first output row of
a stripe therefore appears while input row 4 arrives.

Defect correction
-----------------

Correction runs on the centre row at stripe columns 2 to 509. Columns 0, 1,
510 and 511 keep their raw value and flags. In the formulas below ``P(dy,dx)``
is the window pixel at row offset ``dy`` and column offset ``dx`` from the
centre ``C = P(0,0)``. Rows ``dy = -2`` and ``-1`` hold corrected values, all
other window values are raw (the centre row's own neighbours included), so no
corrected value of the centre row feeds the correction of a later one. For
centre rows 2 and 3 of a stripe the rows above are halo rows 0 and 1, which are
used as stored, uncorrected.

The eight same-colour neighbours are ``P(-2,-2)``, ``P(-2,0)``, ``P(-2,2)``,
``P(0,-2)``, ``P(0,2)``, ``P(2,-2)``, ``P(2,0)`` and ``P(2,2)``. With
``max`` and ``min`` over those eight and ``T`` the context's
``DEFECT_THRESHOLD``, the dynamic detection is

   ``dynamic = (C > max + T) or (C + T < min)``

computed without overflow. The centre is replaced when its static hit flag,
its learned hit flag or ``dynamic`` is set. The four gradients are

.. list-table::
   :header-rows: 1

   * - order
     - gradient
     - pair used for the replacement
   * - 0
     - ``|P(0,-2) - P(0,2)|``
     - ``P(0,-2)``, ``P(0,2)``
   * - 1
     - ``|P(-2,0) - P(2,0)|``
     - ``P(-2,0)``, ``P(2,0)``
   * - 2
     - ``|P(-2,-2) - P(2,2)|``
     - ``P(-2,-2)``, ``P(2,2)``
   * - 3
     - ``|P(-2,2) - P(2,-2)|``
     - ``P(-2,2)``, ``P(2,-2)``

The smallest gradient wins, and a tie goes to the lower order. The replacement
is ``(a + b + 1) >> 1`` for the winning pair ``a``, ``b``. The corrected pixel
keeps the static and learned hit flags it was stored with, gets bit 2 from
``dynamic`` and bit 3 set when it was replaced. It is written back into its
line buffer in place of the raw value.

Demosaic
--------

Demosaic runs on output columns 4 to 507 of each output row. Its 5 x 5 window
holds the two corrected rows above, the corrected centre row, and the two raw
rows below. In the two rows below, a pixel whose static or learned hit flag is
set is replaced, for demosaic only, by ``(P(dy,dx-2) + P(dy,dx+2) + 1) >> 1``
of the raw values beside it in the same row. That keeps known defects in the
rows below from spoiling the two output rows above them.

Each colour is ``clamp((S + 4) >> 3)`` where ``S`` is the signed sum of
coefficients (in eighths) times window pixels, ``>>`` is an arithmetic shift,
and ``clamp`` limits the result to 0 to 4095. The colour already at the site is
the centre value itself.

.. list-table::
   :header-rows: 1

   * - site and colour
     - coefficients (eighths)
   * - G at R or B
     - centre 4; ``P(0,+-1)``, ``P(+-1,0)`` 2 each; ``P(0,+-2)``, ``P(+-2,0)`` -1 each
   * - B at R, R at B
     - centre 4; ``P(+-1,+-1)`` 2 each; ``P(0,+-2)``, ``P(+-2,0)`` -1 each
   * - R at Gr, B at Gb (colour beside the centre in its row)
     - centre 6; ``P(0,+-1)`` 4 each; ``P(0,+-2)`` -1 each; ``P(+-1,+-1)`` -1 each
   * - B at Gr, R at Gb (colour above and below the centre)
     - centre 6; ``P(+-1,0)`` 4 each; ``P(+-2,0)`` -1 each; ``P(+-1,+-1)`` -1 each

An output beat carries ``LANES`` adjacent output columns, each as 36 bits:
R in bits 11 to 0, G in bits 23 to 12 and B in bits 35 to 24.

Defect tracker and lookup
-------------------------

The tracker memory (256 x 32) holds 64 entries per context at word
``64*context + index``. An entry holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - frame column ``x``
   * - 23:12
     - frame row ``y``
   * - 24
     - static
   * - 25
     - valid
   * - 28:26
     - confidence
   * - 31:29
     - zero

Bits 31 to 29 are not stored and read 0.

A valid entry hits a pixel when its ``x`` and ``y`` equal the pixel's frame
coordinates. They are compared as whole numbers, so pixels at negative frame
coordinates (the halo before frame row and column 0) are never hit, and an
entry lies in stripe ``s`` at stripe column ``x - 504*s + 4`` only where that
is 0 to 511. A static entry sets the static hit flag. A learned entry (static
clear) sets the learned hit flag when its confidence is at least the context's
``LEARN_THRESHOLD``. Flags are attached when a pixel is written into its line
buffer and travel with it.

Lookup table. For every input row the lookup holds the stripe columns of all
the context's hitting entries on that row (up to 64), each with its kind. The
table for row ``r + 1`` is built during row ``r`` by the prefetch scan, which
reads all 64 entries of the context in index order. The table of an input row
that carries start of stripe is empty (it is a halo row). The table of the
first row after a switch into another context is built during the switch.
A prefetch scan runs during every input row, the last row of a band included.
A switch to the current context runs no scan, so the first row after it uses
the table built during the last row before it, and the queue of that row's
centre row is applied by the next prefetch scan.

Learning. A dynamic detection of a centre pixel in output columns 4 to 507,
inside the frame (frame column below ``FRAME_WIDTH``, frame row below
``FRAME_HEIGHT``) and without a static hit, is a learning candidate. The first
eight candidates of each centre row, in column order, are queued with their
frame coordinates; later ones are dropped. The queue is applied by the next
prefetch scan of the same context (or by the learning scan of a switch, see
below). During the scan each queued candidate is compared with every entry.
After the scan, candidates are applied in queue order:

1. A candidate that matches a valid learned entry raises its confidence by one,
   saturating at 7.
2. A candidate that matches a valid static entry changes nothing.
3. Otherwise the candidate takes the lowest-indexed entry that was invalid in
   the scan and not yet taken by an earlier candidate, written as valid,
   learned, confidence 1. With no such entry it is dropped.

A candidate that matches more than one valid entry, which only ring writes can
cause, is decided by the lowest-indexed of them.

All writes of one scan happen after its 64 reads, so the table built by that
scan holds the entries as they were before its own updates. Learning is
always on; a ``LEARN_THRESHOLD`` of 0 would flag every learned entry, and the
register's reset value is 4.

Memory schedule. The tracker port serves the prefetch scan (64 reads), the
learning writes (at most 8), the clear sweep and ring accesses, in that order
of priority. A prefetch scan starts a fixed delay after the first beat of its
row, late enough for the previous centre row's queue to be complete. Ring
accesses take the cycles left. A ring access waits for a running clear
sweep, so a read sent during the sweep can be answered 0x03. Otherwise it
waits at most 100 core cycles.

Statistics
----------

Every output pixel inside the frame adds its R, G and B to the sums of its
zone and counts in one luminance bin. Zones are a 4 x 4 grid: the zone column
is the number of ``ZONE_COLUMN_BOUND0..2`` at or below the frame column, the
zone row the number of ``ZONE_ROW_BOUND0..2`` at or below the frame row, and
the zone is ``4*zone_row + zone_column``. The luminance is
``(2*R + 5*G + B) >> 3`` and its bin is its top four bits (``>> 8``).

A row's sums are accumulated in registers and added into the statistics
memory (256 x 64) after the row's last output beat. Each context owns words
``64*context`` to ``64*context + 63`` in two halves of 32 words; the half in
use toggles at each start of frame of that context (the first frame after a
core reset uses half 1). A word holds two 32-bit values, the even-numbered
value in bits 31 to 0.

.. list-table::
   :header-rows: 1

   * - value number in the half
     - contents
   * - ``3*zone + colour`` (0 to 47)
     - sum of R (colour 0), G (1) or B (2) over the zone
   * - ``48 + bin`` (48 to 63)
     - pixel count of luminance bin 0 to 15

Each addition saturates at 0xFFFFFFFF, so a zone with too many bright pixels
reads as full scale, never as dark. A zone of at most 1,048,832 pixels cannot
saturate. At the start of frame of a context the new half is cleared (32
writes) before its first row is added. A frame is complete when the row-end
update of frame row ``FRAME_HEIGHT - 1`` is written for the stripe whose
output columns reach frame column ``FRAME_WIDTH - 1``. The context's
``STATUS`` then sets ``frame_done`` and records the half. That half stays
unchanged for the whole of the next frame.

The statistics port serves the start-of-frame clears and the row-end updates
first, then the clear sweep, then ring reads. A ring read waits for a
running clear sweep, so a read sent during the sweep can be answered 0x03.
Otherwise it waits at most 100 core cycles, so a read of the completed half
while the next frame streams is answered.

Line buffers and context memories
---------------------------------

Each of the four line buffers (``fakeregfile_128x64``) holds one input row:
word ``w`` holds columns ``4w`` to ``4w+3``, column ``4w+k`` in bits
``16k+15`` to ``16k``. Rows rotate through the buffers; the rotation pointer
names the buffer that holds the oldest row. A buffer is written either by the
input row or by the write-back of the centre row, never both in one row.

A context memory (``fakeram_256x128``, one per context) holds the four rows of
a context between its bands. Context word ``w`` holds word ``w`` of physical
buffers 0 (bits 63 to 0) and 1 (bits 127 to 64) for ``w`` below 128, and word
``w - 128`` of buffers 2 and 3 above. Rows stay in their physical buffers, and
the rotation pointer is saved with the rest of the context state.

Context switch
--------------

Every band ends with a beat that carries end of band. After that beat is
accepted, ``s_raw_tready`` stays low until a switch command has been accepted
and completed. The switch command is accepted (``switch_ready`` high) once the
band has drained: its last output beat has left the pipeline, its write-back
and statistics update are done. After a core reset the block waits for a
switch command in the same way, and that first switch moves no data and
completes in at most four cycles.

A switch to the current context moves no data and completes in at most four
cycles. A switch to another context runs, from acceptance:

1. up to four cycles to start;
2. 256 transfer cycles: context word ``w`` is read from the line buffers and
   written to the outgoing context's memory, and word ``w`` of the incoming
   context's memory is read and written to the line buffers;
3. two cycles for the last line-buffer write.

During the transfer the tracker port runs a learning scan for the outgoing
context (its 64 reads and up to 8 writes, applying the queue of its last
centre row) and then a prefetch scan that builds the table of the incoming
context's next input row. Both take about 72 cycles and fit within the 256.

The per-context state (input row within the stripe, stripe index, rotation
pointer, statistics half) is held in registers. The bound of 320 cycles from
the accepted switch to the first valid output beat applies to a switch into a
band that continues its stripe, with its input waiting: 4 + 256 + 2 cycles,
then the input beats up to the one that completes the first output beat's
window (three at four lanes, five at two), then at most 48 cycles of pipeline
latency, in all at most 313 at four lanes (315 at two). A switch into the
first band of a stripe cannot give output before four input rows are in
(262 + 4 x 128 + 48 = 822 cycles at four lanes, 1,334 at two, plus the
stripe's first beats); that latency is measured and reported separately.

Pipeline and flow control
-------------------------

Accepted beats enter a pipeline that advances every cycle and carries a valid
bit per stage. Its output beats go into an output queue that is deep enough
for every beat in flight, and ``s_raw_tready`` is low whenever the queue
could not take them all. Back-pressure on ``m_rgb_tready`` therefore never
stops the pipeline and never changes a result; it only holds the input. The
latency from the acceptance of the raw beat that completes an output beat's
window to that output beat's ``m_rgb_tvalid``, with the output ready, is at
most 48 cycles.

Rows follow each other without a bubble: a 512-column row takes exactly
``512 / LANES`` cycles of accepted input, so a 64-row band takes 8,192 cycles
at four lanes (16,384 at two), and the switch adds at most 262. Four sensors
at 60 frames/s need 16,850 cycles a band at 1.1 GHz.

Register ring
-------------

Bytes move on ``ring_in_data`` and ``ring_out_data``; ``ring_*_ctrl`` marks
the first byte of a packet. A packet has eight bytes:

.. list-table::
   :header-rows: 1

   * - byte
     - contents
   * - 0
     - header: node number in bits 7 to 4, command in bits 3 to 0 (1 read, 2 write)
   * - 1, 2
     - register address, high byte first
   * - 3 to 6
     - data, most significant byte first
   * - 7
     - status

Every byte leaves the node exactly 16 ring cycles after it arrived. A packet
whose node number differs from ``ring_node_id``, or with another command,
passes unchanged. The host sends every request with status 0xA5. The node
fills in the packet on its way out:

.. list-table::
   :header-rows: 1

   * - status out
     - meaning
   * - 0x01
     - done: a write was posted, or a read returns its data in bytes 3 to 6
   * - 0x02
     - busy: the write buffer is full, or a read arrived while the core
       handshake was in use or before an earlier read's byte 3 had left the
       node
   * - 0x03
     - timeout: the read data was not back when byte 3 had to leave
   * - 0x04
     - not ready: the core is in reset
   * - other
     - a request whose status byte was not 0xA5 passes unchanged

A read answered 0x02, 0x03 or 0x04 leaves its data bytes as they arrived.
A read is sent to the core as soon as its address is in, and its data must be
back before byte 3 leaves. A write is posted into a one-entry buffer only when
its status byte (0xA5) has arrived, so a packet cut short upstream is never
written. A packet cut short by the first byte of another passes unchanged and
is not performed. A posted write is acknowledged at once, and performed when
the core handshake is free. A write leaves the node with its data bytes
unchanged, and the write-only ``COMMAND`` register reads 0. Reads have no
side effects and writes are idempotent, so a request that is repeated after a
reset changes nothing.

The core handshake is four-phase: the ring side raises a request and holds
command, address and data stable; the core side latches them when it sees the
request rise, performs the access, raises acknowledge with the read data and
holds both until it sees the request fall. An access whose request falls
before it was performed is dropped. Both directions pass through ``sync_2ff``.

Reset behaviour
---------------

Both resets are synchronous, active low, and retimed by one register at their
port. The handshake outputs (``s_raw_tready``, ``switch_ready``,
``m_rgb_tvalid``, ``ring_out_ctrl``) are gated by the retimed reset register
and fall in the first cycle of a reset. Every clock gate's enable includes the
retimed reset, so gated registers see the clock edges that reset them. In
releases 1.5 to 1.7 the gate of ``acknowledge_value`` is the exception (see
Release 1.5, Logic).

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - core (``rst_n``) alone
     - Clears the pipeline, output queue, context state and configuration
       registers. Memory contents are kept. The ring keeps forwarding bytes and
       answers accesses with status 0x04. The block then waits for a switch
       command, and every context must restart with a start of frame. A core
       reset stops a running clear sweep. The words not yet swept keep their
       contents and bit 0 of ``GLOBAL_STATUS`` reads 0, so the clear must be
       written again after a core reset that met it.
   * - ring (``ring_rst_n``) alone
     - Clears the delay line and ``ring_out_data`` to zero, holds
       ``ring_out_ctrl`` low and drops arriving bytes. A posted write not yet
       performed is lost, and a core access whose request falls before it is
       performed is dropped. The core keeps streaming.

At power-up, ``rst_n`` is released only after ``ring_rst_n`` has been low
for two ``ring_clk`` edges, so that the ring node's handshake is cleared
before the core leaves reset. After power-up either reset can be asserted
alone, at any time and in any order.

Memory contents are undefined after power-up. The host writes the clear
command before the first frame; it sweeps the tracker and statistics memories
to zero in 256 cycles and must be given while no band is streaming.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - domain
   * - ``clk``
     - 909 ps
     - 5 ns
     - pixel pipeline, memories, switch, tracker, statistics, configuration
   * - ``ring_clk``
     - 10 ns
     - 5 ns
     - ring node

The clocks are asynchronous in ``func``. Setup uncertainty is 27 ps and hold
8 ps on both, in both modes, with 5% derates on cells and nets and 10% on the
memories, which have typical timing only. Ring ports are budgeted 4 ns, the raw
stream 410 ps, the RGB stream 365 ps, the switch command and ``rst_n`` 455 ps,
and every port 2 ns in ``shift``. The crossings are the two request and
acknowledge synchronizers and the data they qualify; each is bounded by a
maximum delay that ignores clock latency.

Floorplan
---------

The die is sized from the synthesized netlist. Its standard cells take
6,406 um2 and the ten memories 7,795 um2, so a starting utilization of 54%
needs a core of 26,298 um2. With the die 1.5 times as wide as it is tall and a
margin of about 1.1 um round the core, the core is 199.21 by 132.03 um (489
rows of 0.27 um) and the die 203.63 by 135.81 um. The core's top edge lies on
the 0.048 um grid of the memories' M4 pins, so that the north memories sit
flush with it. Taps, scan cells, the clock trees and timing repair then raise
the utilization of the core to about 63%.

The RTL is frozen at commit 0073a1a, and with it the outline: a die of 203.634
by 135.810 um (27,656 um2). A later change of the RTL needs a reason from a
report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - item
     - place
     - reason
   * - defect tracker memory (``fakeram7_256x32``)
     - north-west corner, pins facing east
     - the raw input and the lookup sit below and east of it
   * - context memories (``fakeram_256x128``)
     - two mirrored pairs on the north edge, each pair facing one channel of
       17.55 um
     - the save and restore data of the switch crosses only the channel
   * - line buffers (``fakeregfile_128x64``)
     - below each context memory, pins on the same channel
     - a line buffer and its context memory share the window logic
   * - statistics memory (``fakeram_256x64``)
     - north edge, west of the keep-out, pins facing west
     - the statistics unit lies beside it and away from the pixel lanes
   * - keep-out
     - 14 by 14 um at the north-east corner of the die, every layer
     - reserved for the chip
   * - raw input pins
     - west edge, M4, below the tracker memory
     - the stream enters at the head of the pipeline
   * - RGB output pins
     - east edge, M4, below the keep-out
     - the stream leaves at its end
   * - ``clk``, switch, reset, ring and scan pins
     - south edge, M5, ``clk`` in the middle, the core's ports west of it and
       the ring's east of it
     - the clock tree starts from the middle of the long edge; no pin is on
       the north edge

Every pin edge of a memory lies midway between two M9 straps and on the phase
of the M5 tracks, so that no via stack of the supply stands beside its pins.
The supply has M1 and M2 rails on every row, an M8 mesh (0.32 um every
11.88 um) and M9 straps (0.544 um every 7.02 um), which also reach the memories'
M4 supply bars. Signals are routed on M2 to M7.

Placement of the units
~~~~~~~~~~~~~~~~~~~~~~

The placement below is that of run 15 (commit 17ac022), which release 1.1's
layout picture (``runs/layout.png``) shows. ``make picture`` gives every standard cell the unit in its
name, and a gate without one the unit of the registers, memories or ports
that it feeds, and prints the table. The memory columns reach from 16.3 um
above the core's lower edge to its top, so they divide the core into five
bays: west of context 0, the two swap channels, the middle bay between
contexts 1 and 2, and the east. Only the strip of 14.4 um below the line
buffers joins the bays for cells. Distances are Manhattan distances from a
cell to the memory pin or port that it shares a net with (for a port, also
through the port's buffer).

.. list-table:: Placement of the units in run 15
   :header-rows: 1

   * - unit
     - cell area (um2)
     - centroid (um)
     - middle 90% of cells, x and y (um)
     - to memory pins, median and largest (um)
     - to ports, median and largest (um)
   * - raw input and lookup
     - 1,305
     - (31, 60)
     - 6 to 84, 37 to 82
     - 17, 49
     - 12, 120
   * - tracker
     - 483
     - (82, 108)
     - 23 to 95, 81 to 133
     - 30, 91
     -
   * - line buffers' logic
     - 741
     - (83, 36)
     - 47 to 122, 17 to 54
     - 21, 81
     -
   * - context switch
     - 253
     - (91, 79)
     - 60 to 126, 29 to 131
     - 38, 153
     - 63, 70
   * - pixel lanes 0, 1, 2, 3
     - 540, 521, 510, 524
     - (102, 18), (79, 24), (102, 24), (81, 32)
     - 71 to 136, 28 to 156, 68 to 134, 48 to 130 (x)
     -
     -
   * - RGB output
     - 1,467
     - (175, 39)
     - 144 to 199, 14 to 67
     -
     - 12, 86
   * - statistics
     - 1,415
     - (170, 83)
     - 129 to 196, 54 to 123
     - 6, 26
     -
   * - ring and registers
     - 470
     - (117, 111)
     - 93 to 132, 81 to 131
     -
     - 44, 168

The two ends of the pipeline follow the west-to-east data flow. The raw input
and lookup lie in the west (70% of their area west of context 0 and 25% in the
first swap channel), the RGB output lies in the east below the keep-out, and
the statistics lie beside their memory. The pixel lanes run through the south
of the core, in the strip below the line buffers and between them, with their
middle at x = 91 um. The units between the ends do not keep the planned order.
The tracker's logic stands in the middle bay, about 70 um east of its memory,
beside the lanes' tag registers that it compares. The context switch spreads
over the middle bay and both channels, up to 153 um from the context memories'
pins, and the ring and registers stand in the second swap channel, up to
168 um from their pins on the south edge. No lane keeps to a bay. Lane 1 reaches
from x = 28 to 156 um, across all four line buffers, and lane 3 lies in both
swap channels (27% and 29% of its area).

The worst setup path of each unit at SS is given below. Slack is the
sign-off's of run 15 (``func``, SS). Length, wire delay and repeaters come
from a timing session of the run-15 database in the layout tool, with the SS
libraries of every threshold, the memories derated by 10% as in
``constraints/func.sdc``, and the sign-off's SS parasitics. That session gave
a worst slack of +28.7 ps, against +29.4 ps at sign-off. Repeaters count the
buffers and inverters that timing repair added and the port buffers, with
their delay in parentheses.

.. list-table:: Worst setup path of each unit in run 15 (SS)
   :header-rows: 1

   * - unit
     - worst path
     - slack (ps)
     - length (um)
     - wire (ps)
     - repeaters
   * - statistics
     - ``zone_statistics.class_zone_column[0]`` to ``zone_addend[124]``
     - +29.4
     - 35
     - 5.7
     - none
   * - tracker
     - ``lanes[0].pixel.prepared_tag[0]`` to ``tracker.lanes[1].qualified``
     - +32.8
     - 14
     - 1.7
     - none
   * - lane 0
     - ``buffers.history_bottom[29]`` to ``lanes[0].pixel.pair_gradient[1][11]``
     - +35.3
     - 12
     - 3.2
     - 1 (40 ps)
   * - lane 1
     - ``buffers.history_bottom[42]`` to ``lanes[1].pixel.pair_mean[1][10]``
     - +40.1
     - 6
     - 1.2
     - none
   * - lane 3
     - ``lanes[3].pixel.horizontal_far[0]`` to ``first_negative[13]``
     - +43.5
     - 16
     - 1.7
     - none
   * - lane 2
     - ``lanes[2].pixel.pair_gradient[1][1]`` to ``replacement[10]``
     - +47.0
     - 16
     - 4.4
     - none
   * - RGB output
     - ``m_rgb_tready`` to ``output_stage.head[83]``
     - +58.6
     - 116
     - 14.3
     - 5 (167 ps)
   * - raw input and lookup
     - ``input_stage.beat_valid`` to ``lookup.flagged_pixels[44]``
     - +61.1
     - 111
     - 17.4
     - 6 (206 ps)
   * - context switch
     - ``switch_valid`` to ``switch_control.ready_port``
     - +91.9
     - 77
     - 7.2
     - 1 (27 ps)
   * - ring and registers
     - ``registers.access_address[4]`` to ``acknowledge_value[9]``
     - +136.4
     - 113
     - 18.9
     - 3 (191 ps)
   * - line buffers' logic
     - ``switch_control.current_context[1]`` to ``buffers.ports[0].data[10]``
     - +153.2
     - 142
     - 29.2
     - 3 (169 ps)

The six worst paths (statistics, tracker and the four lanes) are bound by
their logic, not by the placement. They are 6 to 35 um long, with at most
6 ps of wire, and the split lanes lose nothing by it: every lane endpoint
whose worst path starts more than 50 um away has at least 124 ps of slack.
The distance of the tracker, the context switch and the ring from their
memories and pins costs no margin either. Every path into a memory keeps at
least 287 ps at sign-off, every path out of one at least 217 ps in the
timing session (from contexts 0 and 1, the farthest from the switch), and
the ring's ports more than 5 ns.

The placement costs margin on three paths. The beat fan-out of the raw input
crosses context 0 four times, because the lookup stands partly by the raw pins
west of the memory and partly in the first swap channel, where the line
buffers' write ports take its flags. ``m_rgb_tready`` enters at the top of the
east pins, just below the keep-out, about 75 um above the output registers
that it enables. The switch's ``current_context`` reaches the line buffers'
ports in the first channel from the middle bay. All three keep more than
58 ps.

Holding the raw input and lookup west of context 0 and line buffer 0 by a
region (a group of their cells in the macro script) was tried from the
floorplan to global routing in runs 16 and 17, and compared with run 15 at
the same stage. At
global routing, the beat path of run 15 has +22.6 ps, with 32 ps of wire over
108 um. A first trial held only the registers, which carry the units' names.
The placer keeps every cell outside a region that is not in its group, so
the lookup's gates were held away from their registers, and the worst slack
fell to -58.7 ps. A second trial added every gate that feeds only the group.
Its beat paths no longer show among the worst, but the raw input's row
counters moved to the north end of the region, 75 um from ``s_raw_tuser[1]``
and 82 um from the tracker, and became the unit's worst paths. The unit lost 7 ps, the tracker lost 4.5 ps, the
lanes gained 8 ps, and the region cost 7% of wire and 2,560 more cells,
2,051 of them hold buffers. The design's worst path stays in the statistics,
whose logic limits the margin, so the region was not kept.

.. list-table:: Raw input region at global routing (SS, flow's report and a
   timing session with global-route parasitics)
   :header-rows: 1

   * - figure
     - run 15
     - run 16, registers held west
     - run 17, registers and their gates held west
   * - worst setup slack (ps)
     - +12.4
     - -58.7
     - +14.1
   * - total negative slack (ps)
     - 0
     - -77.5
     - 0
   * - worst hold slack (ps)
     - +9.7
     - -5.8
     - +10.0
   * - raw input and lookup, worst (ps)
     - +22.6
     - not timed
     - +15.5
   * - tracker, worst (ps)
     - +19.0
     - not timed
     - +14.5
   * - pixel lanes, worst (ps)
     - +23.3
     - not timed
     - +31.1
   * - wire length (um)
     - 497,601
     - 627,578
     - 531,237
   * - standard cells
     - 52,510
     - 55,851
     - 55,070
   * - standard-cell area (um2)
     - 8,478
     - 8,715
     - 8,658

Two changes remain untried. The RGB handshake pins can stand level with the
output registers instead of at the end of the east pins, which would shorten
the ``m_rgb_tready`` path by up to 75 um. The region can hold the lookup
alone, so that the raw input's counters stay free to sit between the pins,
the switch and the tracker.

Clock tree
----------

The core clock's tree starts at ``clk`` on the south edge, and the ring clock
has a tree of its own. Before the tree is built, the memories' clock pins are
taken off the clock net, and afterwards each is driven by a buffer of its own
from the net that feeds the nearest register leaf buffer, so the memories are
clocked with the registers around them (R11). Clock wires are routed on M4 and
above and estimated on M5. Once the tree is in, the port budgets count from
the registers' mean clock arrival, which the constraints take with
``at_mean_arrival``.

The margins of the 909 ps period are 27 ps of setup uncertainty, derates of 5%
on cells and wires and 10% on the memories, and the register overhead of the
``SDFH`` scan cells (about 25 ps of setup and 80 ps from clock to output at
the slow corner). The longest register paths are the lanes' adder chains of
the demosaic, about 770 ps of logic at placement.

Clock gating
------------

The idle and partial-load power targets rest on clock gating at two levels.
Each unit has a coarse gate that stops its clock while it holds no valid data,
and each register bank has a gate of its own on its load enable, below the
unit's gate. Every gate is an ``ICGx1_ASAP7_75t_L`` behind the ``clock_gate``
wrapper, with its test enable on ``scan_en``, and every gate's enable includes
the retimed reset. At least 95% of the registers must have a clock that passes
a clock gate. Window and adder operands are loaded on valid beats only, and
memory chip enables are low whenever a memory is not accessed.

The share below was measured on the final netlist of layout run 15 (commit
17ac022) by the project's gating check. The layout holds 313 clock gates.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - gated
     - behind two gates
     - share
   * - ``raw_input``
     - 118
     - 118
     - 98
     - 100%
   * - ``defect_lookup``
     - 1,490
     - 1,490
     - 1,488
     - 100%
   * - ``line_buffers``
     - 941
     - 941
     - 934
     - 100%
   * - ``pixel_lane`` (4)
     - 3,064
     - 3,064
     - 3,040
     - 100%
   * - ``statistics``
     - 1,684
     - 1,684
     - 1,627
     - 100%
   * - ``defect_tracker``
     - 657
     - 657
     - 614
     - 100%
   * - ``context_switch``
     - 324
     - 323
     - 244
     - 99.7%
   * - ``rgb_output``
     - 2,774
     - 2,774
     - 2,757
     - 100%
   * - ``ring_node``
     - 342
     - 337
     - 164
     - 98.5%
   * - ``config_registers``
     - 546
     - 544
     - 531
     - 99.6%
   * - ``blenheim_dpc`` (top level)
     - 2
     - 0
     - 0
     - 0%
   * - all
     - 11,942
     - 11,932
     - 11,497
     - 99.9%

The ten registers on a free-running clock cannot be gated without breaking
the reset or a crossing. They are on ``clk`` unless stated.

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - reason
   * - ``reset_n`` (top level)
     - 1
     - Retimes ``rst_n``. Every clock gate's enable includes it, so it must
       see every clock edge for the gates to open during a reset.
   * - ``port_reset_n`` (top level)
     - 1
     - The copy of the retimed reset that holds ``s_raw_tready`` and
       ``m_rgb_tvalid`` low. It must fall in the first cycle of a reset,
       before any gate has opened.
   * - ``ready_port`` in ``context_switch``
     - 1
     - Drives ``switch_ready`` and samples ``rst_n`` itself, so the output
       falls in the first cycle of a reset while the unit's gate may still be
       shut.
   * - ``request_sync`` in ``config_registers``
     - 2
     - Synchronizer of the ring's request. Its stages must sample the
       asynchronous input on every edge, and its output is part of the unit
       gate's enable, so it wakes the unit.
   * - ``ring_reset_n`` in ``ring_node`` (``ring_clk``)
     - 1
     - Retimes ``ring_rst_n``. Every gate of the ring node includes it in its
       enable, and it holds ``ring_out_ctrl`` low from the first cycle of a
       ring reset.
   * - ``core_reset_sync`` and ``acknowledge_sync`` in ``ring_node``
       (``ring_clk``)
     - 4
     - Synchronizers of the core reset and of the core's acknowledge. They
       must sample on every edge, and the acknowledge is part of the unit
       gate's enable.

Memory clock gating
-------------------

Release 1.1 clocks the ten memories on every cycle. Their Liberty views charge
1.345 pJ on each clock edge, rising and falling, whatever the chip enable
does, so the 14 clock pins draw 41.4 mW at 1.1 GHz and the whole block idles
at about two thirds of its full-load power. Release 1.2 gates each memory
clock pin on the enable that the port already has, as an ECO on release 1.1's
routed database, and keeps the outline, pins, abstract and placement that the
chip has integrated.

In the RTL each memory wrapper holds one ``clock_gate`` for each clock pin and
has a ``test_enable`` input, which is connected to ``scan_en`` where the wrapper
is instanced. The enables are low whenever a memory is not accessed, so no
other logic changes. A memory that is not clocked keeps its read data, and
every read is used on the edge after it, so the output is that of release 1.1.

.. list-table::
   :header-rows: 1

   * - memory clock pin
     - gate in the RTL
     - enable
     - test enable
   * - ``rclk`` of line buffer ``k`` (4)
     - ``buffers.buffers[k].memory.read_gate``
     - ``read_enable`` of buffer ``k``: a word read of the window, or a
       transfer read of the pair that holds ``k``
     - ``scan_en``
   * - ``wclk`` of line buffer ``k`` (4)
     - ``buffers.buffers[k].memory.write_gate``
     - ``port_write[k]``: an input write, a write-back of the centre row or a
       transfer write
     - ``scan_en``
   * - ``clk`` of context memory ``k`` (4)
     - ``switch_control.memories[k].memory.gate``
     - ``memory_enable`` of bank ``k``
     - ``scan_en``
   * - ``clk`` of the tracker memory
     - ``tracker.memory.gate``
     - ``memory_enable``
     - ``scan_en``
   * - ``clk`` of the statistics memory
     - ``zone_statistics.memory.gate``
     - ``port_enable``
     - ``scan_en``

In the layout each gate takes the place of its pin's leaf buffer
(``memory_clock_buffer_N``, a ``BUFx4_ASAP7_75t_L`` on the memory trunk, see
Clock tree), so that the leaf net and the wire to the pin stay as they are. The
gate must drive the pin's 25.2 fF with about the buffer's delay and edge. A
gate's clock input is four times the buffer's input, and the 14 gates hang at
the far ends of the long memory trunk, so the trunk's edge at the gates is
slower than it was at the buffers: 104 to 126 ps at SS against 76 to 86 ps,
from the layout tool's timer on each layout's own extraction. The table gives
each cell's delay and edge from the kit's tables at the load of the leaf net,
the buffer at its input edge in release 1.1 (82, 70 and 65 ps at SS, TT and
FF) and the gates at the edge that they see (115, 102 and 98 ps). It is
written by ``eco/gate_table.py``.

.. list-table::
   :header-rows: 1

   * - cell
     - clock input, fF
     - SS delay rise/fall, ps
     - SS edge rise/fall, ps
     - TT delay rise/fall, ps
     - TT edge rise/fall, ps
     - FF delay rise/fall, ps
     - FF edge rise/fall, ps
   * - ``BUFx4_ASAP7_75t_L``
     - 0.55
     - 76 / 78
     - 82 / 63
     - 53 / 56
     - 54 / 45
     - 40 / 43
     - 40 / 35
   * - ``ICGx1_ASAP7_75t_L``
     - 2.27
     - 149 / 126
     - 294 / 207
     - 97 / 91
     - 189 / 148
     - 69 / 69
     - 135 / 114
   * - ``ICGx2_ASAP7_75t_L``
     - 2.27
     - 90 / 83
     - 150 / 107
     - 60 / 61
     - 97 / 77
     - 43 / 47
     - 70 / 59
   * - ``ICGx3_ASAP7_75t_L``
     - 2.27
     - 74 / 72
     - 104 / 75
     - 50 / 53
     - 67 / 54
     - 36 / 41
     - 48 / 41
   * - ``ICGx4_ASAP7_75t_L``
     - 2.27
     - 67 / 68
     - 80 / 59
     - 46 / 51
     - 52 / 42
     - 34 / 39
     - 38 / 33
   * - ``ICGx5_ASAP7_75t_L``
     - 2.27
     - 65 / 68
     - 67 / 52
     - 45 / 50
     - 45 / 37
     - 34 / 39
     - 33 / 29
   * - ``ICGx4DC_ASAP7_75t_L``
     - 6.17
     - 55 / 56
     - 78 / 56
     - 37 / 41
     - 51 / 40
     - 27 / 32
     - 36 / 31
   * - ``ICGx8DC_ASAP7_75t_L``
     - 6.17
     - 42 / 46
     - 43 / 32
     - 29 / 35
     - 28 / 23
     - 21 / 28
     - 20 / 18

``ICGx5_ASAP7_75t_L`` is chosen. Its delay is 10 ps shorter than the buffer's
at SS and 4 to 8 ps shorter at TT and FF, which about makes up for the slower
trunk, and its edges are sharper than the buffer's at every corner. ``ICGx4``
has the same clock input and edges closer to the buffer's, but reaches the
pin 1 to 2 ps later, and hold on the memory inputs at FF is the margin that
the slower trunk costs. The ``DC`` gates have clock inputs of 6.2 fF, which
slow the trunk further: with ``ICGx8DC`` the worst hold at FF went negative.
The small ``ICGx1`` would give edges three times the buffer's (R14). The gate
is 1.4 um wide against the buffer's 0.38 um, and the fill around each leaf
buffer gives the room, so no cell of release 1.1 moves. Each gate takes the
name that synthesis gives the patched RTL's gate (the table above), so that
equivalence checking pairs the two.

The gate's enable meets the gate's setup at its clock pin, which the clock
reaches before the memory pin by the gate's delay. The enables had 307 ps of
setup margin or more at the memory pins at SS in release 1.1, so the
difference of about 100 ps leaves ample margin.

Each pin is clocked in the cycles in which its enable is high. The table gives
those cycles in release 1.1's power runs, from the enable nets' high time in
the activity of its final netlist (the project's power check prints them with
the clocked cycles of each pin). Release 1.1 clocks every pin in every cycle of
each window: 101,187 cycles of ``workload``, 5,999 of ``idle`` and 14,350 of
``quarter``. These counts are the estimate of the clocked cycles of release
1.2, which the power check measures on its netlist.

.. list-table::
   :header-rows: 1

   * - memory clock pin
     - ``workload``
     - ``idle``
     - ``quarter``
   * - ``rclk`` of each line buffer (4)
     - 99,187 (98.0%)
     - 0
     - 3,579
   * - ``wclk`` of line buffers 0 to 3
     - 49,909, 49,920, 49,914, 49,920 (49.3%)
     - 0
     - 1,787 to 1,792
   * - ``clk`` of context memories 0 to 3
     - 1,280, 1,536, 1,536, 1,280 (1.3%)
     - 0
     - 0
   * - ``clk`` of the tracker memory
     - 50,425 (49.8%)
     - 5,999 (100%)
     - 1,798
   * - ``clk`` of the statistics memory
     - 21,124 (20.9%)
     - 0
     - 756
   * - all 14 pins
     - 673,592 of 1,416,618 (47.5%)
     - 5,999 of 83,986
     - 24,030 of 200,900

The line buffers are read on nearly every cycle of a band and written on half
of them, the tracker serves 64 prefetch reads and up to 8 learning writes in
every 128-cycle row, and the context memories are clocked only during the
switches. The tracker's chip enable stays high through ``idle``: its register
``memory_enable`` keeps the value of the last row, because the tracker's own
unit gate closes with the register set. Gating on the chip enable therefore
saves nothing for the tracker while the block is idle. The register is
harmless to the function, and the idle target is met with it, so the patch
leaves it as it is.

The memories' power follows from these counts. Their Liberty views charge
1.345 pJ on each clock edge and 128.9 uW of leakage a macro, so a pin clocked
on every cycle at 1.1 GHz draws 2.96 mW. Scaling release 1.1's memory power in
each run by the clocked share of each pin, with the switching and leakage
power kept, gives the estimate below (typical views at both corners). The
standard cells are taken as in release 1.1, since the ECO adds 14 gates and
removes 14 buffers.

.. list-table::
   :header-rows: 1

   * - corner
     - run
     - memories, mW
     - whole block, mW
     - ratio to ``workload``
     - limit
   * - TT
     - ``workload``
     - 21.2
     - 43.2
     - \-
     - \-
   * - TT
     - ``idle``
     - 4.25
     - 5.06
     - 11.7%
     - 15%
   * - TT
     - ``quarter``
     - 6.62
     - 14.2
     - 33.0%
     - 40%
   * - SS
     - ``workload``
     - 21.2
     - 39.6
     - \-
     - \-
   * - SS
     - ``idle``
     - 4.25
     - 5.45
     - 13.8%
     - 15%
   * - SS
     - ``quarter``
     - 6.62
     - 13.3
     - 33.7%
     - 40%

The sign-off command adds the specification's SRAM power for IR analysis
(14.6 mW for the ten memories) to the Liberty power of the memories. Its
``macro_power_mw`` of the workload is therefore estimated at 35.8 mW and its
``power_mw`` at 57.8 mW, where release 1.1 gave 57.5 and 79.3 mW. The
configuration of release 1.2 holds both to the estimate plus 5%: 37.6 and
60.7 mW.

The idle ratio at SS has the least margin, 1.2 points, because of the tracker.
Closing the tracker's enable with its unit gate would bring idle to about 4.9%
at TT and 6.3% at SS.

1.2 GHz speed grade
-------------------

A second speed grade, ``blenheim_dpc_1200``, runs the function of release 1.2
at 1.2 GHz (833 ps) for the chip's faster part. It is a new layout in release
1.1's outline, pins, pin order and abstract, so the chip can place either part
in the same slot without changing its floorplan or its signal routing to the
block. Release 1.2 stays the 1.1 GHz part. The speed grade's RTL is ``rtl/``
with release 1.2's patch and the speed grade's own (``speed/speed_1200.patch``)
applied to a copy under ``build/speed``, and ``make`` still rebuilds releases
1.1 and 1.2 byte for byte.

.. list-table::
   :header-rows: 1

   * - item
     - 1.1 GHz part (release 1.2)
     - 1.2 GHz part
   * - ``clk`` in ``func``
     - 909 ps
     - 833 ps
   * - ``ring_clk``, scan shift
     - 10 ns, 5 ns
     - unchanged
   * - uncertainty, derates, corners
     - 27 ps setup and 8 ps hold, 5% OCV, SS, TT and FF
     - unchanged
   * - port delays
     - raw 410, switch and reset 455, RGB 365 ps, ring 4 ns
     - unchanged
   * - bound on a crossing
     - 900 ps
     - 833 ps in both modes
   * - memory powers added for power and IR
     - 2.2, 1.3, 0.9 and 0.9 mW
     - 2.4, 1.42, 0.98 and 0.98 mW
   * - threshold mix
     - SLVT at most 32% of the cells
     - unchanged
   * - configuration
     - ``blenheim_dpc-memory_gating``
     - ``blenheim_dpc_1200``

The port delays are the neighbours' and do not shrink with this block's clock,
so the block's own share of every port path loses the whole 76 ps.

Paths at 833 ps
~~~~~~~~~~~~~~~

Release 1.2's layout, timed at 833 ps with its sign-off parasitics at SS
(``make speed-release-at-833``), fails on about 280 endpoints with a worst
slack of -46.6 ps. Every path loses
exactly the 76 ps that the period loses, so each class is budgeted as its slack
at 909 ps less 76 ps. The worst classes are logic depth:

.. list-table::
   :header-rows: 1

   * - class
     - unit
     - slack at 909 ps
     - at 833 ps
     - closed by
   * - zone match, then the four-lane conditional sum (``zone_addend``)
     - statistics
     - +29.4 ps
     - -46.6 ps
     - the zone match registered one-hot in the classification stage, one
       copy for each colour
   * - stripe and frame column adds, then the width compare (``qualified``)
     - tracker
     - +32.8 ps
     - -43.2 ps
     - the frame's right edge turned into a bound on the tag column
       (``column_limit``) when the centre row is latched
   * - vertical difference, then a select at a fan-out of 29
       (``pair_gradient``)
     - pixel lane
     - +35.3 ps
     - -40.8 ps
     - both differences and three copies of their sign registered in the pair
       stage, the gradient chosen in the selection stage
   * - ``pair_mean``
     - pixel lane
     - +40.1 ps
     - -35.9 ps
     - the sums of the lower and upper six bits registered, the carry added in
       the selection stage
   * - ``diagonal_total``
     - pixel lane
     - +42.7 ps
     - -33.3 ps
     - left to sizing and repair, since moving it a stage later made the
       colour operands slower
   * - colour flag into the operand selects (``first_negative``)
     - pixel lane
     - +43.3 ps
     - -32.7 ps
     - one copy of the flag for each of the five operands
   * - two compares and selects in series (``replacement``,
       ``neighbour_min``, ``neighbour_max``)
     - pixel lane
     - +47.0 ps
     - -29.0 ps
     - every pair compared with every other at once, with a one-hot select
   * - ``m_rgb_tready`` to the output head (``head``)
     - output stage
     - +55.1 ps
     - -20.9 ps
     - the head loaded only while free (see below)
   * - ``s_raw_tuser[1]`` through the row increment (``next_row``)
     - input stage
     - +59.8 ps
     - -16.2 ps
     - the increment and compare on the saved row, the marker only selecting
   * - zone sums, luminance bin, lookup flags, demosaic output
     - statistics, lookup, pixel lane
     - +45.0 to +67.3 ps
     - -31.0 to -8.7 ps
     - left to sizing and repair

No cut adds a pipeline stage: each moves logic across a register that the
stage already had, or adds a register beside one. The port-to-port latency
stays at 11 cycles, the swap at 273, the band at 8,501, and the output queue
keeps its 17 credits, so the raw input is paced as before. The input credits
are held as a thermometer code, so that ``s_raw_tvalid`` only selects a shift
and no longer runs into a counter's carry chain. The patch adds about 380
flops. Synthesis at 833 ps gives 40,343 cells (12,306 registers) against
39,799 for release 1.2's RTL, and a synthesis aimed at speed reaches 673 ps on
the register paths against 725 ps. The timing cuts of the speed grade
(``speed/cuts.rst``) give the path and slack of each class before and after
from synthesis.

RGB ready
~~~~~~~~~

Release 1.2's worst port path runs from ``m_rgb_tready`` through the output
head's source select to 151 flops (+55.1 ps at 909 ps, -20.9 ps at 833 ps).
The speed grade loads the head only while it is free, so the queue's fill
chooses the source, and the ready reaches the head only through the head's
clock gate enable. The ready still steers the queue's pointers, fill count and
slot gates in the same cycle. It is not registered: a head that advanced on
last cycle's ready would send a beat twice when the ready rises and drop one
when it falls, and an output stage that holds two beats and selects at the
port would put a multiplexer on every RGB output. Every other port path within
76 ps of its budget (``s_raw_tuser``, ``s_raw_tvalid`` into the credits) is
shortened the same way.

Thresholds
~~~~~~~~~~

SLVT is about 19% faster at SS (a full adder 26.8 against 33.2 ps) and leaks
about six times as much (an SLVT NAND2 51.7 against 8.2 nW in the kit's SS
tables), so 8,000 SLVT cells would add about 0.4 mW to the idle standard-cell
power at SS. SLVT goes only where synthesis and repair find a path that fails
without it. The share is read at every placement run and after routing, with
the idle ratio at SS from the power check, and the limit is 32%.

Tracker enable
~~~~~~~~~~~~~~

In release 1.2 the tracker memory's enable register keeps its last value when
the tracker's unit gate closes, so the tracker memory is clocked through idle
(about 2.9 mW at SS). The speed grade makes the memory's enable register a
term of the unit gate's enable, so the unit gets the one edge after its last
access that clears it. The memory's own enable is never gated by the unit's:
the clear sweep sets its last write (word 255) in the cycle in which
``clear_busy`` falls and the unit gate closes, so such a gate would leave that
word at its power-up value. The project's tracker clear check holds this on
the RTL and the final netlist, and the power check requires the tracker
memory's clock pin to see no edge in the ``idle`` run.

Layout
~~~~~~

The flow variant ``speed_1200`` (``speed/config.mk``) takes release 1.1's
settings with the speed grade's constraints and release 1.1's die and core
(203.634 x 135.810 um and 2.214 1.890 201.420 133.920 um), so the pins, pin
order and macro placement come from the same scripts as release 1.1's. No
macro moved, since no timing or congestion report of the speed grade asked
for it. The memory clock gates are part of the RTL, so before the tree is
built each gate's clock input is taken off the clock net, and after it the
gate is hung where release 1.1 had its memory's leaf buffer, on a trunk buffer
beside the nearest leaf driver, and sized to ``ICGx5_ASAP7_75t_L`` as in
release 1.2.

Spare cells for later metal-only changes are added after global placement
(``speed/spares.tcl``): 1.25% of the cells at that point, which comes to about
1% after the tree and repair, in clusters on a square grid over the core clear
of the macros and the keep-out. Each cluster holds two NAND2, two NOR2, three
inverters, a buffer, an AOI21, an OAI21, an AO22 that with one inverter on the
select stands in for a 2:1 multiplexer (the library has none), and an
``SDFHx1`` scan flop, all LVT, with every input on one tie-low cell. The gates
and ties are kept from repair. The flops stay free for the tree builder and
are clocked by ``clk``, because a flop with a tied clock is an unclocked
register to the timing checks. The spares are named ``spare_<cluster>_<kind>``
and are on no scan chain. The hand-off views list them.

Constraints
~~~~~~~~~~~

The speed grade's ``func`` and ``shift`` constraints differ from the 1.1 GHz
part's only in the core period (833 ps) and in the bound on each crossing, one
core period in both modes, since the locked limits bound the longest
``set_max_delay`` of every mode.

Power estimate
~~~~~~~~~~~~~~

At 1.2 GHz the switching power grows by 9% and leakage stays. The workload is
estimated at about 64 mW at TT as the sign-off command reports it, with the
standard cells at about 25 mW after the extra repair and the memories at about
39 mW with their added powers (release 1.2: 57.5 and 35.8 mW). The
configuration holds ``power_mw`` to 67 and ``macro_power_mw`` to 41, the
estimate plus 5%. The whole-block and standard-cell ratios stay the targets
(idle at most 15% and one sensor at 25% duty at most 40%, at SS and TT, with
the memories counted as estimates). With the tracker's memory clock stopped,
whole-block idle at SS is expected at 6 to 7%. The static drop is expected to
grow to about 1.6% against 2%.

Result
~~~~~~

Release 1.3 (commit c568e46, release run 26) signed the speed grade off with
every group passing at 833 ps: setup +24.1 ps at SS, hold +8.2 ps at FF,
``power_mw`` 64.33 mW and ``macro_power_mw`` 38.93 mW against the goals of 67
and 41, whole-block idle 6.1% and quarter 32.5% at SS, SLVT 6.4% of 54,042
cells, 612 spare cells (1.13%) and a static drop of 0.86%, less than the
estimate of about 1.6% (release 1.2: 1.49%). Release 1.2's worst drop is a
VSS rail end beside a context memory under the memory clock trunk, and the
speed grade's placement puts no such clock buffer there, so its worst drop is
at the line buffers' supply pins. The runs that closed it and that analysis
are in *The 1.2 GHz speed grade* and the release run in *Release 1.3*.

Release 1.4: identification register, a metal-only change of the 1.2 GHz part
-----------------------------------------------------------------------------

Release 1.4 gives the 1.2 GHz part a read-only register ``BLOCK_ID`` at
``0x0042``, which reads 0xB1DC0C01, so that the chip's boot and test software
can tell the two parts and the metal revisions of the 1.2 GHz part apart. Its
fields are given in *BLENHEIM-DPC interface*, section Register map. The
register is made as a metal-only change of release 1.3's routed layout, whose
base layers are taken as released: every cell keeps its place, size and
orientation, the fill included, and the logic is built from the spare cells
that release 1.3 placed for such changes. The 1.1 GHz part (releases 1.1 and
1.2) has no register at that address, and ``make`` rebuilds releases 1.1, 1.2
and 1.3 byte for byte.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - release 1.4
   * - register at ``0x0042``
     - unmapped, reads 0
     - ``BLOCK_ID``, read only, writes ignored
   * - every other address, the function, ports and cycle figures
     - as specified
     - unchanged
   * - base layers, placement, fill, clock tree, scan chains, pins, outline,
       abstract
     - release 1.3's
     - unchanged
   * - start of the layout
     - \-
     - release 1.3's final DEF, held to its committed digest
   * - sign-off configuration and limits
     - ``blenheim_dpc_1200``, ``blenheim_dpc_1200.limits.toml``
     - ``blenheim_dpc_1200-block_id``, with the same limits

The figures below come from run 29, the development run of the metal change on
the build of run 26 (release 1.3), and the sign-off's from release 1.4's
release run (run 30), under Result.

Logic
~~~~~

The change adds no register, so scan, the resets and the clock tree are left
as they are. The RTL patch (``eco/block_id.patch``), applied after release
1.2's and the speed grade's patches to the copy under ``build/block_id``, ORs
the constant into the next state of ``acknowledge_value`` whenever
``access_address`` equals ``0x0042``. It does so in both non-reset branches,
with ``memory_data`` in ``STATE_MEMORY`` and with ``read_value`` otherwise,
and the reset branch keeps its priority.

The RTL is written in the form that the metal change builds, because
equivalence is proved register by register from any matching start state, not
only from the states that occur. The spare cells OR the select into each
flop's D pin in every state. A term in ``read_value`` behind
``target_global``, as the other global registers have, would give the
constant only through ``read_value``, and the proof may pick ``state`` at
``STATE_MEMORY``, or ``target_global`` set, with that address. The 12 flops of
the set bits would then differ (R23). In every state that occurs the two forms
agree: an access to ``0x0042`` finds ``read_value`` at 0, as at any unmapped
address, and no memory access carries that address.

The reset term matters in operation too. The ring's held address has no reset,
and ``access_address`` reloads it in every cycle of a core reset, so an OR
without the reset would load 0xB1DC0C01 where the RTL loads 0. The metal
change therefore gates the select with the retimed core reset. The decode is
taken from ``access_address``, which holds still through the whole access. No
``target_*`` register is added for it, because that would take a spare flop,
and the spare flops are on no scan chain.

The patched RTL is synthesized at the speed grade's constraints
(``make block-id-synth``) and is the reference for equivalence. The ECO's
netlist is release 1.3's final netlist with the spare cells connected.

Spare cells
~~~~~~~~~~~

The constant has 12 set bits: 0, 10, 11, 18, 19, 20, 22, 23, 24, 28, 29 and 31.
A 16-bit compare built from spares would take about 15 two-input gates, which
with the reset term and the 12 ORs is every two-input spare of the four
clusters by the registers (R25). The select therefore taps the decode that the
netlist already has for ``0x0040`` and ``0x0041``, which share address bits
15:2 with ``0x0042``. The ECO stops unless each tapped net has the driver that
it has in release 1.3.

.. list-table::
   :header-rows: 1

   * - tapped signal
     - net in release 1.3
     - driver
   * - address bits 15:4 equal to ``0x004``
     - ``_42449_``
     - ``_70144_``
   * - address bit 1
     - ``net1122``
     - ``rebuffer1122``
   * - address bit 2 or bit 3
     - ``_15724_``
     - ``_45503_``
   * - address bit 0
     - ``_15726_``
     - ``_45505_``
   * - retimed core reset, high in reset
     - ``net2630``
     - ``rebuffer2630``

The select is made twice from the same decode. Cluster 48 matches the address
and makes the select for bits 0, 10 and 11 beside it. Cluster 49 makes it for
bits 18 to 31, and its buffered copy serves cluster 45. A single select
driving all twelve bits could not meet setup at SS (see *Identification
register ECO* in the layout runs). Each bit's OR sits in the cluster beside
its flop, in one of these forms:

- an AO22 with the inputs of each pair joined (bits 0, 20 and 31)
- a NOR2 and an inverter (bits 24, 28 and 29)
- an AOI21 with its two AND inputs joined, and an inverter (bits 22 and 23)
- a NAND2 of the inverted next state and the inverted select (bits 10, 11, 18
  and 19)

Bits 10 and 11 take the inverted next state from the input of the inverter
that drove their flop in release 1.3, and bits 18 and 19 from a NAND2 with its
inputs joined.

Where a cluster has no NAND2 or inverter left, an AOI21 or OAI21 with one
input left on the tie serves as a NAND2, and a NAND2 with its inputs joined
as an inverter. With these, clusters 49 and 45 take all nine bits from 18 to
31. The inverters of release 1.3 that drove the flops of bits 10 and 11 stay
in place with no load.

.. list-table::
   :header-rows: 1

   * - cluster
     - position (um)
     - select
     - bits
   * - 48
     - 93, 125
     - address match (NAND2, NOR2), its buffer to cluster 49, select with the
       reset term (OAI21 as NAND2, inverter)
     - 0 (AO22), 10 (NAND2), 11 (AOI21 as NAND2)
   * - 49
     - 126, 125
     - reset term with address bit 0 (NOR2), select (NAND2, inverter)
     - 31 (AO22), 29 (NOR2, inverter), 23 (AOI21, inverter), 18 (NAND2 as
       inverter, OAI21 as NAND2)
   * - 45
     - 126, 109
     - buffer of cluster 49's select
     - 20 (AO22), 24 and 28 (NOR2, inverter each), 22 (AOI21, inverter), 19
       (NAND2 as inverter, NAND2)
   * - 44
     - 93, 109
     - left wholly free for a later change by the registers
     - \-
   * - 50
     - 159, 125
     - free
     - \-

The count by kind is taken from the allocation table in
``eco/block_id_edit.tcl`` before any wiring. Each cluster holds two NAND2, two
NOR2, three inverters, a buffer, an AOI21, an OAI21, an AO22 and a scan flop.

.. list-table::
   :header-rows: 1

   * - kind
     - in a cluster
     - used in 48
     - used in 49
     - used in 45
     - used in all
   * - NAND2
     - 2
     - 2
     - 2
     - 2
     - 6
   * - NOR2
     - 2
     - 1
     - 2
     - 2
     - 5
   * - inverter
     - 3
     - 1
     - 3
     - 3
     - 7
   * - buffer
     - 1
     - 1
     - 0
     - 1
     - 2
   * - AOI21
     - 1
     - 1
     - 1
     - 1
     - 3
   * - OAI21
     - 1
     - 1
     - 1
     - 0
     - 2
   * - AO22
     - 1
     - 1
     - 1
     - 1
     - 3
   * - scan flop
     - 1
     - 0
     - 0
     - 0
     - 0
   * - all
     - 12
     - 8
     - 10
     - 10
     - 28

The tie cells stay, holding every input that the change leaves unused. Of
release 1.3's 612 spare cells, 584 stay free, 1.08% of the 54,042 placed
cells. Cluster 48 keeps a NOR2, two inverters and its flop, cluster 49 its
buffer and flop, and cluster 45 its OAI21 and flop.

Layout
~~~~~~

A metal change is worth its masks only if it starts from exactly the database
whose base layers were released. The ECO stage (``make block-id-final``)
therefore first runs the start check (``make check-eco-start``), which holds
release 1.3's final DEF, hand-off GDS and flow database and GDS under
``build/`` to the digests taken from its release run (run 26). It stops the
stage when any of them differs, is missing or cannot be read (see *Project
checks*, section Release digests). The layout stages of every release run on
``LAYOUT_THREADS``, pinned at the releases' 8 threads whatever ``NUM_CORES``
is, because placement and routing can give another layout on another thread
count (R24). The sign-off's ``[frozen]`` table keeps ``ports``, ``pins``,
``pin_order``, ``outline``, ``placement``, ``base_layers`` and ``clock_tree``
against the same final DEF, and names under ``layers`` the masks that must not
change.

The stage then runs four steps:

#. The edit (``eco/block_id_edit.tcl``) reads release 1.3's final DEF, takes
   each used spare's inputs off its tie cell, connects the spares as tabled
   above, moves each flop's D pin to its bit's OR and removes the wiring of
   every changed net. No cell is moved, resized or added, and no buffer is
   inserted.
#. The route (``eco/block_id_route.tcl``) turns every other net into special
   wiring with exactly its shapes, so that the router takes it as fixed metal,
   and routes only the changed nets, on M2 and M3.
#. The splice (``eco/block_id_splice.py``) copies the changed nets' wiring
   into the edited DEF, whose other nets keep release 1.3's wiring as it was
   read. It fails on a changed net with more than one pin that was left
   unrouted.
#. The stock flow's report and GDS steps write the flow variant ``block_id``,
   and ``make block-id-views`` writes the hand-off views with the spare table,
   which marks the used cells.

.. list-table::
   :header-rows: 1

   * - figure (run 29)
     - value
   * - spare cells connected
     - 28, in clusters 48, 49 and 45
   * - nets added
     - 28
   * - changed nets
     - 50: the 28 new, the five tapped, the 12 old next-state nets, the
       inverted next state of bits 10 and 11 and the tie nets of the three
       clusters
   * - changed nets routed
     - 48, on M2 and M3 (681 um of wire, 525 vias); the old next-state nets
       of bits 10 and 11 keep their driver only
   * - router violations
     - 0
   * - nets held as special wiring
     - 56,414, with 1,087,894 shapes
   * - route step
     - about 10 s

Masks
~~~~~

The edit removes the whole wiring of every changed net, and the route lays
each one again. The old wiring ran up to M7: the tapped nets
of address bit 0 (``_15726_``) and of the reset (``net2630``) and the old
next-state nets of bits 0, 10, 11, 18, 19, 20 and 31 climbed to M4 to M7. The
new wiring uses V1, M2, V2 and M3, and its V1 vias land on the cells' M1 pins
within their shapes, so the M1 mask is unchanged.

.. list-table::
   :header-rows: 1

   * - masks
     - release 1.4 against release 1.3
   * - every layer below M1, and M1
     - unchanged
   * - V1, M2, V2, M3
     - changed: old wiring removed, new wiring added
   * - V3, M4, V4, M5, V5, M6, V6, M7
     - changed: old wiring removed
   * - V7, M8, V8, M9
     - unchanged

The change thus takes 12 masks. The layer-by-layer comparison of the two GDS
files on run 29's layout (``make block-id-check-masks``) found exactly these
12 changed, M2 to M7 and V1 to V6, and 30 of the 42 layers in the GDS,
M1, V7, M8, V8, M9 and every base layer, unchanged. The fewest the change
could take is four (V1, M2, V2, M3): an L-shaped connection needs both M2 and
M3, and the pins are reached by V1. That is reached only if the rerouted nets
kept their old wiring on the upper layers and were cut at the pins, which the
held-net route does not do. The ``[frozen]`` table holds V7 to Pad but not
M1, because it counts each new V1 via as a change on M1.

Timing
~~~~~~

The select's path starts at ``access_address`` and ends at
``acknowledge_value``, both core registers. It runs through the tapped
decode, the select's gates in clusters 48 and 49 (and the buffer in 45) and
the OR beside each flop. The crossing from ``acknowledge_value`` to the
ring is unchanged. ``eco/block_id_timing.tcl`` times the whole block, the
select's path and the D pin of each of the 12 flops. In run 29 it ran on the
flow's own extraction of both layouts, which gives release 1.3 +15.4 ps of
setup where the sign-off's gives +24.1 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - run 29
   * - whole block, setup at SS
     - +15.4 ps
     - +15.4 ps
   * - whole block, hold at FF
     - +8.4 ps
     - +8.4 ps
   * - select path, setup at SS
     - \-
     - +121.6 ps (``access_address[8]`` to ``acknowledge_value[20]``)
   * - select path, hold at FF
     - \-
     - +92.9 ps (``access_address[0]`` to ``acknowledge_value[18]``)
   * - D pins of the 12 flops, setup at SS
     - 127 to 195 ps (sign-off's parasitics)
     - 71 to 138 ps
   * - D pins of the 12 flops, hold at FF
     - 15 to 87 ps (sign-off's parasitics)
     - 25 to 97 ps

The 12 D pins lose about 56 ps of setup at both ends of their range, a figure
that includes the difference between the two extractions, and keep at least
71 ps. The select's path keeps 121.6 ps, so the change stays well off the
block's worst paths. The hold of those pins grows by about 10 ps. Power changes by a few gates, and
the configuration keeps release 1.3's goals (``power_mw`` at most 67,
``macro_power_mw`` at most 41).

Result
~~~~~~

Release 1.4 (commit a6bd6cc, release run 30) signed the metal change off
under ``blenheim_dpc_1200-block_id`` with the record compared, from a clean
checkout that first rebuilt releases 1.1 to 1.3 equal to their digests. The
final DEF equals run 29's. On the sign-off's parasitics the block keeps
release 1.3's +24.1 ps of setup at SS and has +8.1 ps of hold at FF (release
1.3: +8.2 ps). The select's path has +141.9 ps of setup at SS and +86.4 ps of
hold at FF, and the 12 flops' D pins +93.9 to +144.2 ps of setup at SS. Power
is 64.33 mW with 38.93 mW in the memories, and the static drop 0.86%, as in
release 1.3. The GDS comparison found the 12 masks above changed and M1, V7,
M8, V8, M9 and every base layer unchanged. Coverage of the patched RTL is 100%
of lines and branches, and 28 spares are used and 584 free (1.08% of the
placed cells). The release run is in *Release 1.4*.

Release 1.5: a read across a core reset, metal revision 2 of the 1.2 GHz part
-----------------------------------------------------------------------------

In every release up to 1.4 a ring read that the core acknowledges one or two
ring cycles before a core reset is answered status 0x01 with data 0. The ring
node takes ``acknowledge_data`` one ring cycle after its synchronizer shows
the acknowledge, and counts on the core to hold the data that long. A core
reset breaks that: it opens ``acknowledge_gate``, and the reset branch clears
``acknowledge_value`` while the synchronizer still carries the acknowledge.
The interface allows only 0x04 or the read performed after the reset, and
software cannot tell this 0 from a true one, so a ``BLOCK_ID`` read that
meets the fault names release 1.4 as a part without the register. Release 1.5
fixes the fault on the 1.2 GHz part as its second metal revision, a
metal-only change of release 1.4's routed layout made with the spare and tie
cells that are left, and sets ``BLOCK_ID``'s revision field to 2. Release 1.7
fixes it on the 1.1 GHz part (see Release 1.7). Releases 1.1 to 1.4 keep the
fault as an erratum with a workaround in the integration notes (*Integration
notes*, section Read across a core reset), and ``make`` rebuilds them as
released.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4
     - release 1.5
   * - read acknowledged before a core reset
     - 0x01 with data 0
     - 0x01 with the value read before the reset
   * - ``acknowledge_value`` during a core reset
     - cleared
     - held, loaded only with an access's result
   * - shortest core reset
     - one cycle with the clock running
     - 32 core cycles with ``ring_clk`` running at 100 MHz
   * - ``BLOCK_ID``
     - 0xB1DC0C01
     - 0xB1DC0C02
   * - base layers, placement, fill, clock tree, scan chains, pins, outline,
       abstract
     - release 1.3's
     - unchanged
   * - start of the layout
     - release 1.3's final DEF, held to its committed digest
     - release 1.4's final DEF, held to its committed digest
   * - sign-off configuration and limits
     - ``blenheim_dpc_1200-block_id``, ``blenheim_dpc_1200.limits.toml``
     - ``blenheim_dpc_1200-reset_read``, with the same limits

The figures below come from run 32, the development run of the metal
change, and the sign-off's from release 1.5's release run (run
33), under Result.

Logic
~~~~~

The fix is made where the fault is, in the source domain of the crossing. The
data of a four-phase handshake holds until the handshake ends, and a core
reset is no exception. The RTL patch (``reset_read/reset_read.patch``),
applied after release 1.4's to the copy under ``build/reset_read``, takes the
retimed reset out of ``acknowledge_gate``'s enable. ``acknowledge_value`` then
keeps the last access's result through a core reset and loads only in a
register read's access cycle or when a memory read is done. Its reset branch
stays in the RTL and the netlist. It is reached only when a load meets the
first cycle of a core reset, and ``acknowledge_hold`` clears at the same edge,
so no acknowledge rises for the cleared value. A read acknowledged before the
reset is answered 0x01 with its own data. If its request is still up when the
reset ends, the core performs it again, and the ring node, which has already
taken the first result, answers with that one. The outcomes for each phase of
the handshake are in *BLENHEIM-DPC interface*, section Shared resources and
order, whose row for a core reset is rewritten with them.

``acknowledge_gate`` becomes the one clock gate whose enable leaves out the
retimed reset (see Reset behaviour). ``acknowledge_value`` drives only
``acknowledge_data``, which the ring node takes after an acknowledge, so its
value after power-up, unknown until the first access, reaches no port before
that access's acknowledge. The four-state check samples ports only (R8).

A fix in the ring node's reply status alone, answering 0x04 for every read
whose slot saw the core in reset, falls short. The core reset reaches the ring
node through ``core_reset_sync``, as late as the capture reaches
``read_data``. A memory read captured near the end of its slot has its reply
status set before ``core_ready`` falls, so it is still answered 0x01 with its
cleared data.

The revision field changes from 1 to 2 in the form that the metal change
builds. Bit 0's OR, the AO22 in cluster 48, loses the constant when its select
inputs move to a tie, and bit 1 gets an OR with release 1.4's select, which is
already gated by the retimed reset. The patched RTL is synthesized at the
speed grade's constraints (``make reset-read-synth``) and is the reference for
equivalence, which proves the gate's enable as an enable. The synchronous
reset of ``acknowledge_value``'s data path is unchanged.

Shortest core reset
~~~~~~~~~~~~~~~~~~~

Holding ``acknowledge_value`` through the reset brings a hazard that the
earlier releases did not have. A read performed again after a short reset
reloads ``acknowledge_value`` while the ring node may still be taking the
earlier data, so release 1.5 specifies a shortest core reset (R26). The
acknowledge falls at the reset's first edge, and the ring node captures at
most two ring cycles (20 ns) after it. The reload comes at least the reset's
length plus four core cycles (the request synchronizer, idle, decode and
access) after the same edge. At 833 ps, 21 cycles just meet this. The
interface sets 32 cycles with ``ring_clk`` running at 100 MHz, which leaves
one ring cycle of margin and keeps the committed cases of releases 1.1 to
1.4, whose core resets are 37 cycles and longer, within it. Every read,
a memory read included, loads the read data in its access cycle, so both
kinds set the bound (the capture-gap check found the memory read's 0). The rule
and what a shorter reset gives are in *BLENHEIM-DPC interface*, section Core
reset, and the integration notes replace their one-cycle sentence for this
part.

The simulator resolves a reload that meets the capture to one clean value, so
no testbench case can show that a reset is too short (R27). The capture-gap
check (``make check-capture-gap``) sweeps the core reset from one cycle
to above 32 across ring and core phases on the patched RTL, measures for every
capture of ``read_data`` the time to the nearest change of
``acknowledge_value``, and fails on a gap under one core period at 32 cycles
or more. The gaps that it lists below 32 cycles show that it can fail.

Spare cells
~~~~~~~~~~~

The change has three parts: the retimed reset's term leaves the cone of
``acknowledge_gate``'s enable, bit 0's OR loses the select, and bit 1 gains
an OR beside ``acknowledge_value[1]``. A cell input that leaves a net goes to
a tie cell. The spare clusters hold tie-low cells only, so where the enable's
cone needs a tie-high, a free spare inverter with its input on a tie-low
serves.

Cells are chosen by their distance to the flop or gate that they serve,
because release 1.4 lost about 180 ps on an OR placed 35 um from its flop
(*Identification register ECO* in the layout runs) and the ORed bits keep only
94 to 144 ps of setup at SS. They are counted by kind and cluster before any
wiring, and clusters 44 and 50, by the registers, stay wholly free unless the
count shows that nothing nearer serves (R28).

The change takes two spare cells, both in cluster 48, and moves three pins to
the cluster's tie-low (``spare_48_low``). Cluster 48 is 7.0 um from the flops
of bits 0 and 1 (at 98.82, 124.20 and 98.82, 126.36 um) and 10.4 um from the
enable's AO221 ``_45500_`` (at 98.17, 130.41 um). The next clusters are 44, 21
to 27 um away, and 49, 28 to 33 um away, so cluster 48 serves all three parts.

.. list-table::
   :header-rows: 1

   * - part
     - cell
     - change
   * - reset term of the enable
     - ``_45500_``, AO221 with output A1&A2 | B1&B2 | C and both A inputs on
       the retimed reset ``net3771``
     - A2 to the tie, which removes the term
   * - bit 0's OR
     - ``spare_48_mux_0``, the AO22 of release 1.4
     - B1 and B2, the select's inputs, to the tie
   * - bit 1's OR
     - ``spare_48_nor2_1`` (NOR2, at 92.02, 124.74 um) and ``spare_48_inv_1``
       (inverter, at 94.45, 125.55 um)
     - NOR of the next state ``_28265_`` and release 1.4's select
       ``block_id_select_left``, inverted into the D pin of
       ``acknowledge_value[1]``

A2 is moved rather than A1 because its pin has free M1 on its right. Moving
A1 left end-of-line violations on M2 next to the net of the C input (see
*Read across a core reset ECO* in the layout runs). Before the change cluster
48 had two inverters, a NOR2, its flop and its tie free. The NOR2 was the only
two-input gate left there, and ``spare_48_inv_1`` is the free inverter nearest
the flop. No tie-high is needed, since every moved input goes low. Cluster 48
keeps one inverter and its flop free.

.. list-table::
   :header-rows: 1

   * - kind
     - in a cluster
     - used in 48 by release 1.4
     - used in 48 by release 1.5
     - left free in 48
   * - NOR2
     - 2
     - 1
     - 1
     - 0
   * - inverter
     - 3
     - 1
     - 1
     - 1
   * - scan flop
     - 1
     - 0
     - 0
     - 1

Of the 612 spare cells, 30 are used and 582 stay free, 1.08% of the 54,042
placed cells, and 48 clusters, 44 and 50 among them, stay wholly free (spare
check of run 32).

Layout
~~~~~~

The stage starts from release 1.4's routed database. The start check holds
release 1.4's final DEF, hand-off GDS and flow database and GDS under
``build/`` to the digests of its release run (run 30), as release 1.4's stage
holds release 1.3's, and stops the stage when any of them differs, is missing
or cannot be read. Its test feeds it a DEF of release 1.4 with one component
moved, on which it must fail (see *Project checks*, section Release 1.5's
checks). The sign-off's ``[frozen]`` table keeps everything that release 1.4's keeps,
``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``,
``base_layers`` and ``clock_tree``, now against release 1.4's final DEF, and
names under ``layers`` V3 and every layer above it.

A metal revision's cost is its masks. Release 1.4's stage removed the whole
wiring of every changed net and routed it anew, which changed eight masks
beyond the four that its new wiring used (see Release 1.4, Masks). This stage
therefore keeps every existing wire that stays on its net, cuts wiring only
where a pin leaves a net, and adds wire only for the new connections, as low
in the stack as the pins and the router allow. The M1 mask is held by the mask
comparison (``make reset-read-check-masks``) and not by the ``[frozen]``
table, which counts each new V1 via as a change on M1.

Masks
~~~~~

The fewest masks that the change could take are V1, M2, V2 and M3, by release
1.4's count: a new connection with a bend needs both M2 and M3, and the pins
are reached by V1. A mask beyond those is named with the net that needs it and
why. The layer-by-layer comparison of release 1.4's and release 1.5's GDS
gives the masks held and changed:

.. list-table::
   :header-rows: 1

   * - masks
     - release 1.5 against release 1.4
   * - every layer below M1, and M1
     - unchanged
   * - V1, M2, V2, M3
     - changed: wiring cut where a pin leaves its net, new branches added
   * - V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9
     - unchanged

The comparison on run 32's layout (``make reset-read-check-masks``), with M1
and V3 to M9 expected unchanged, found exactly the four fewest:

.. list-table::
   :header-rows: 1

   * - layer
     - shapes, release 1.4
     - shapes, release 1.5
     - XOR polygons
     - XOR area
   * - V1 (21/0)
     - 2,149,352
     - 2,149,357
     - 9
     - 0.003 um2
   * - M2 (20/0)
     - 706,117
     - 706,174
     - 31
     - 0.384 um2
   * - V2 (25/0)
     - 251,296
     - 251,327
     - 47
     - 0.015 um2
   * - M3 (30/0)
     - 486,585
     - 486,634
     - 23
     - 0.370 um2

Release 1.4 changed 12 masks, because it routed each changed net whole. The
wiring of bit 1's old next state (``_28265_``) above the cut, its V3 vias and
an M4 jog, stays as a short unused stub, because removing it would change V3
and M4. The cut keeps every wire under a via from V3 up for the same reason,
so that the via keeps its landing. The ``[frozen]`` table holds V3 to Pad.

Timing
~~~~~~

The enable of ``acknowledge_gate`` loses a term, so its path only shortens.
Bit 1's OR is release 1.4's structure on another bit, and bit 0's OR keeps its
cell with the select's inputs tied. The changed paths, the enable of
``acknowledge_gate`` and the D pins of ``acknowledge_value`` bits 0 and 1, are
timed beside release 1.4's.

``make reset-read-timing`` times these paths with ``reset_read/timing.tcl``
in the ``func`` mode at 833 ps, on each release's own sign-off parasitics
(run 32 for release 1.5).

.. list-table::
   :header-rows: 1

   * - path
     - corner
     - setup, release 1.4
     - setup, release 1.5
     - hold, release 1.4
     - hold, release 1.5
   * - whole block
     - SS
     - 21.0 ps
     - 21.0 ps
     - 19.3 ps
     - 19.3 ps
   * - enable of ``acknowledge_gate``
     - SS
     - 172.9 ps
     - 331.3 ps
     - 225.1 ps
     - 225.2 ps
   * - D of ``acknowledge_value[0]``
     - SS
     - 97.1 ps
     - 96.9 ps
     - 161.2 ps
     - 162.3 ps
   * - D of ``acknowledge_value[1]``
     - SS
     - 148.8 ps
     - 102.2 ps
     - 116.5 ps
     - 155.0 ps
   * - whole block
     - FF
     - 173.4 ps
     - 173.4 ps
     - 8.1 ps
     - 8.1 ps
   * - enable of ``acknowledge_gate``
     - FF
     - 492.4 ps
     - 563.1 ps
     - 112.4 ps
     - 112.5 ps
   * - D of ``acknowledge_value[0]``
     - FF
     - 445.8 ps
     - 445.7 ps
     - 75.3 ps
     - 75.9 ps
   * - D of ``acknowledge_value[1]``
     - FF
     - 472.9 ps
     - 449.1 ps
     - 53.8 ps
     - 73.7 ps

The enable gains 158 ps of setup at SS. Bit 1's OR costs it 46.6 ps at SS, and
it keeps 102.2 ps, more than bit 0, which is unchanged within about a
picosecond. The script's whole-block setup at SS is below the sign-off's own
+24.1 ps for both releases, and the sign-off of run 32 gives the block release
1.4's +24.1 ps of setup at SS and +8.1 ps of hold at FF.

Power changes by a few gates, and the configuration keeps release 1.4's goals
(``power_mw`` at most 67, ``macro_power_mw`` at most 41).

Cases
~~~~~

The sign-off bench takes at most twelve runs, and release 1.4's configuration
already uses twelve. Release 1.4's configuration keeps its own cases, which
expect revision 1, and release 1.5's configuration has its own copies that
expect revision 2 and stand in for locked runs only by repeating them first
(R29). The new case ``reset_read`` sends register and memory reads whose
acknowledge rises at each ring-cycle offset from four before to two after a
core reset of 32 cycles and of a long one, from several core-clock phases. It
expects each reply to be 0x04, or 0x01 with the value read before or after
the reset. It must fail on release 1.4's RTL with the revision byte set
aside, so that the failure comes from the reset alone. It also resets the
core in the cycle of a load, which keeps the reset branch of
``acknowledge_value`` covered (R30).

Result
~~~~~~

Run 32, the development run on release 1.4's layout, connected two spare
cells of cluster 48 with 16 pin changes and two new nets and changed the four
masks V1, M2, V2 and M3. The final netlist was proved equivalent to the
resynthesized patched RTL. Every layout group of
``blenheim_dpc_1200-reset_read``, run by ``--only``, passed, the frozen check
with 21 of 21 items against release 1.4's final DEF, and so did bench (16 of
16 runs), coverage (1,021 of 1,021 lines and 403 of 403 branches) and
gate-level simulation (24 of 24, without delays). The block has +24.1 ps of setup at SS and +8.1 ps of
hold at FF, as release 1.4, 64.33 mW of power against at most 67, and
402,280 um of wire. Mutants give 27 of 30 and 19 of 20, with the same four
survivors. The capture-gap check passed on the patched RTL with a smallest gap
of 20,084 ps at 32 cycles or more, and below 20 cycles a memory read performed
again can still be answered 0x01 with data 0, because it first loads 0 in its
access cycle. The new case fails on release 1.4's RTL at a read of 0x0022
answered 0x01 with data 0. The acknowledges one or two ring cycles after the
reset's start were not reached, since the locked testbench cannot place them.
The record of the run is *Read across a core reset ECO* in the layout runs.
The release run, run 33 from a clean clone of commit 9244d9e, signed off
releases 1.1 to 1.4 and stopped at release 1.5's sign-off for a design
description that a plain ``make`` did not write. Signed off in the same build
folder after ``make reset-read-rtl``, release 1.5 gave ``SIGNOFF PASS`` with
the record compared, the four masks and every project check. Commit e9ea38c
writes the file with the synthesis, and its clean run (run 34) gave
``SIGNOFF PASS`` for releases 1.4 and 1.5 with the record compared and every
project check of release 1.5 passing (*Release 1.5* in the layout runs).

Releases from one commit
------------------------

A release is the commit whose clean release run rebuilds every release equal
to its digests, signs off every configuration with the record compared and
ends with status 0. Runs 33 and 34 did not release release 1.5, and both for
one cause: a target read a file that none of its prerequisites made, and the
development build folder, where the file was left by an earlier command, hid
it. Run 33 lacked release 1.5's design description, and run 34 ran release
1.4's timing comparisons without release 1.3's sign-off parasitics.

Every file that a sign-off configuration names and every file that a project
check reads is therefore made by a prerequisite of the target that reads it.
Each release R has four targets of its own:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - target
     - what it makes
   * - ``release-build-R``
     - the release's synthesis, layout and hand-off views, after those of the
       release that it is built on (release 1.1 for releases 1.2 and 1.3,
       the parent for each metal change), and all that its configuration
       names
   * - ``release-extract-R``
     - the release's parasitics at SS, TT and FF, extracted by the sign-off
       command's parasitics group into ``build/extract`` under the
       configuration's name
   * - ``release-signoff-R``
     - the sign-off of the release's configuration
   * - ``release-checks-R``
     - the project's checks on the release's layout, after the extractions
       that its timing comparisons read

A check that compares two releases' timing reads the extraction of the other
layout and never its sign-off folder, because a sign-off empties its folder
when it starts, so a second sign-off would remove the parasitics that a check
beside it reads, and a release signed off alone would repeat the other's
sign-off. Release 1.2's margins read releases 1.1 and 1.2, the speed grade's
margins releases 1.2 and 1.3, release 1.4's margins and timing releases 1.3
and 1.4, and release 1.5's timing releases 1.4 and 1.5. Each release's hand-off
views are written once for each content of their inputs and marked complete
by a stamp, and the stock flow is called only when one of its inputs has
changed, since it merges the GDS again at every call. A release built beside
another then never rewrites a file that the other is reading.

The release run starts these targets side by side. Release 1.1's layout comes
first, and the chains built on it (release 1.2, and the 1.2 GHz part with its
two metal revisions) follow, beside the sign-offs of what is already built.
Jobs take slots of 7 threads, so a run with 14 cores signs off two
configurations at once, and the layout stages keep their 8 threads, so every
database is the same whatever runs beside it. A job starts only while the
peak memory measured for each kind of running job stays under 44 GiB of the
machine's 47. The measured figures, the run's wall time, its peak memory and
what ran beside each job are in the record of each release run
(*Release run* in the layout runs). ``make signoff SIGNOFF_RELEASES=1.5``
signs off one release alone, with the releases that it is built on or
compared with built, extracted where they are compared, and held to their
digests.

Run 38, a clean checkout of 67e2da3 with ``NUM_CORES=14``, released release
1.5: all five configurations gave ``SIGNOFF PASS`` with the record compared,
every project check passed, all 20 digests were equal, and it ended with
status 0 after 156 minutes at a peak of 29.0 GiB. Runs 39 and 40 signed off
releases 1.5 and 1.4 alone from clean checkouts, and both ended with status 0.

Release 1.6: the compact part
-----------------------------

The chip carries three instances of the block, so it pays for the block's
area three times. Release 1.6 is a compact part for the chip's next
tape-out, ``blenheim_dpc_compact``: release 1.5's function at the mission
clock of 1.1 GHz (909 ps), laid out anew in an outline about 15% smaller than
release 1.1's. It is a new set of base layers, so it takes the fixes of
releases 1.3 to 1.5 from the RTL and leaves behind the 1.1 GHz part's erratum
(a ring read across a core reset) and its tracker memory clocked through
idle. Releases 1.1 to 1.5 stay as they are, and ``make`` rebuilds them equal
to their digests.

.. list-table::
   :header-rows: 1

   * - item
     - 1.1 GHz part (release 1.2)
     - compact part
   * - function
     - release 1.1 with the memory clocks gated
     - release 1.5: tracker enable closed in idle, ``BLOCK_ID``, a read
       across a core reset answered with its own data
   * - ``BLOCK_ID``
     - none, reads 0
     - 0xB1DC0B01 (1.1 GHz, first revision)
   * - shortest core reset
     - one cycle
     - 32 core cycles with ``ring_clk`` running at 100 MHz
   * - ``clk`` in ``func``, ``ring_clk``, scan shift
     - 909 ps, 10 ns, 5 ns
     - unchanged
   * - uncertainty, derates, corners, port delays, bound on a crossing
     - 27 ps setup and 8 ps hold, 5% OCV, SS, TT and FF, raw 410, switch and
       reset 455, RGB 365 ps, ring 4 ns, 900 ps
     - unchanged
   * - power ratios, threshold mix, clock gating, full scan, static drop
     - idle at most 15% and one sensor at most 40% of full load, SLVT at most
       32% of the cells, drop at most 2%
     - unchanged, measured the same way
   * - starting utilization, outline
     - 54%, 203.634 x 135.810 um (27,656 um2)
     - about 64%, 1.5:1, die about 187.5 x 125.0 um, at most 23,500 um2
   * - keep-out
     - 14 x 14 um at the north-east corner, every layer
     - unchanged
   * - pins
     - raw west, RGB east, the rest south, by lane and bit
     - the same edges and order over shorter edges, with a new abstract
   * - spare cells
     - none
     - about 1% of the cells in clusters over the core, as in release 1.3
   * - sign-off configuration and limits
     - ``blenheim_dpc-memory_gating``, ``blenheim_dpc.limits.toml``
     - ``blenheim_dpc_compact``, ``blenheim_dpc_compact.limits.toml``

Logic
~~~~~

The compact part's RTL is release 1.5's patched RTL with one more patch
(``compact/compact.patch``), applied after release 1.5's patches to a copy
under ``build/compact`` (``make compact-rtl``). It sets ``BLOCK_ID`` to
0xB1DC0B01: the part field is 0x0B, the core clock of 1.1 GHz in 100 MHz
steps, and the revision is 1, the first of this part. Only the constant
changes. It is still ORed into ``acknowledge_value``'s next state when
``access_address`` equals 0x0042, as in releases 1.4 and 1.5, and ``rtl/`` and
the earlier patches are unchanged.

The speed grade's register cuts stay, although 909 ps does not need them.
They keep the logic depth at which release 1.3 closed 833 ps, so the longer
wires of a denser layout can use the margin, and they change no cycle figure
(a swap of 273 cycles, a pipeline latency of 11 and a band of 8,501). The
constraints are the 1.1 GHz part's ``func`` and ``shift`` files, which differ
from the speed grade's only in the core period and in the 900 ps bound on the
crossings that the compact part's limits also set.

``make compact-synth`` synthesizes the copy at 909 ps into
``build/compact/synth``, with the stages for the equivalence check, and writes
the design description beside it. At commit d000297 it gave 40,472 cells, of
them 12,306 registers and 327 clock gates, with 3.8% SLVT, against 40,599
cells and 6.4% SLVT for release 1.5's RTL at 833 ps.

The shortest core reset stays 32 cycles, as in release 1.5, so that one rule
serves both parts that hold the read data. At 909 ps, 19 cycles would be
enough (*BLENHEIM-DPC interface*, section Core reset).
``make check-capture-gap-compact`` runs the capture-gap check on the compact
RTL at the part's own period of 909 ps.

Cases
~~~~~

The compact part's configuration has its own copies of release 1.5's three
cases (``block_id``, ``reset_sweep`` and ``reset_read``), which the model
writes for the compact part. They send release 1.5's traffic, expect
``BLOCK_ID`` as 0xB1DC0B01, and stand in for locked runs only by repeating
them first, so the bench keeps its twelve runs. Earlier parts' cases are
unchanged.

At 909 ps the ring and core clocks drift by 1 ps a ring cycle, against 4 ps
at 833 ps, so the reads across a reset meet fewer core-clock phases than on
release 1.5. ``make compact-reset-read-fault`` therefore runs the reset case
without its ``BLOCK_ID`` reads on release 1.4's RTL at 909 ps, and passes
only when that run fails at a read answered 0x01 with data 0, as release
1.5's does at 833 ps.

Floorplan
~~~~~~~~~

Release 1.1's floorplan script rounds the margin below the core up by as many
as seven rows to put the core's top on the memories' 2.16 um grid, and then
widens the die to keep 1.5:1, so near 65% its die lands anywhere from 22,430
to 23,850 um2 on the rounding alone (R31). The compact part's die and core
are therefore fixed in its own flow settings. With release 1.1's margins
(2.214 um at the sides and seven rows of 0.27 um above and below the core), a
core of 449 rows is 121.23 um tall and about 183.1 um wide, and puts its top
on that grid. The die is then about 187.5 x 125.0 um (about 23,440 um2, 15.2%
below release 1.1's). The speed grade's 6,452 um2 of cells and the 7,795 um2
of memories fill 64% of that core at the floorplan, and about 74% after scan,
taps, the clock tree, repair and the spare cells. The next step down, 441
rows (about 184.3 x 122.9 um, 22,640 um2), is taken only where global route
shows room. The locked limits bound the die at 23,500 um2.

Release 1.1's arrangement of the memories does not fit a core of 121 um: a
context memory above its line buffer is 117.6 um tall and leaves no strip
below the columns for the lanes and the line buffers' logic. Two arrangements
are placed and compared at global placement and global route, each with its
congestion map, wire length, worst paths by class and picture, and the one
that is kept is chosen for a reason read from them (R34):

.. list-table::
   :header-rows: 1

   * - arrangement
     - memories
     - width on the north edge
   * - paired columns
     - each line buffer faces its context memory across a 7.02 um channel,
       four such columns along the north edge, the tracker memory in the west;
       the swap, tracker and statistics logic moves into the 37 um strip
       below the columns with the lanes
     - about 175 of the core's 183 um
   * - split rows
     - the context memories in two mirrored pairs on the north edge with
       their swap channels, as in release 1.1; the line buffers in two
       mirrored pairs on the south edge by the lanes, with the south pins
       between and beside them
     - 102 um for the context memories; the swap data travels about 40 to
       80 um between a context memory and its line buffer

Pin edges of the memories lie on the 3.51 um grid midway between M9 straps, so
a channel between two facing pin edges is a multiple of 7.02 um. Each swap
transfer is a single-cycle path between a memory and a register, so the
distance of a memory from its line buffer is bounded by the slack of those
paths (release 1.1 keeps at least 217 ps out of a memory and 287 ps into
one). Where one cannot close, a register stage at the far end takes one of the
swap's 47 spare cycles, and the swap stays within 320 cycles (R35). The
tracker memory stays by the raw input in the west. Macros keep release 1.1's
rules: R0, MX, MY or R180, flush with a core edge or with a channel of at
least 5 um at their pin edges, and pin edges on the M5 track phase and midway
between M9 straps. The macro script's gap check covers the new positions.

The supply grid is release 1.1's, fitted to the new outline. The clock tree is
new, and its insertion delay and skew at the port registers go to the
integration notes. Spare cells are placed as in release 1.3, about 1% of the
cells in clusters over the core, one of them by the ring registers.

Timing, power and checks
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's layout, timed at 909 ps, would keep about 100 ps of setup (its
+24 ps at 833 ps and the 76 ps of period), but a flow at 909 ps repairs less
and uses less SLVT, and a denser placement adds wire, so the margin left by
class is read at the first placement. Hold at FF is the tighter side in every
release (+6.8 to +8.5 ps), and the shorter clock tree of a smaller die changes
it, so it is read at every stage. The workload is estimated at about 59 mW at
TT, the speed grade's 64.3 mW with its switching scaled to 1.1 GHz and less
wire, of which the memories take about 35.7 mW with the specification's SRAM
powers. The configuration holds ``power_mw`` to 62 and ``macro_power_mw`` to
37.5, the estimates plus 5%, and its locked limits hold ``die_area_um2`` to
23,500. The idle and one-sensor ratios, the SLVT share, clock gating, the
static drop, the keep-out, the abstract and its trial, the views, scan and the
spare table are checked as for the 1.2 GHz part. Nothing of an earlier
release is frozen, so the configuration has no ``[frozen]`` table, and the
project's own check compares the compact part's pins with release 1.1's by
edge and order.

The compact part is signed off under ``blenheim_dpc_compact`` once every group
passes with the record compared. The layout kept paired columns on 449 rows
(*The compact part's floorplan* in the layout runs). Its development build
(run 41) gave ``SIGNOFF PASS`` with setup +35.8 ps at SS and hold +6.6 ps at
FF, a workload power of 59.6 mW against the goal of 62, 35.9 mW in the
memories against 37.5, a static drop of 0.80% and a die of 23,438 um2, and
every project check passed; run 42 signed it off alone from a clean checkout
with the record compared. The worst setup path is the statistics unit's
conditional sum, as in release 1.1, and the swap paths keep +128 ps into a
memory and +124 ps out of one, so none took a register stage. Run 43, the
release run of all six configurations from one clean checkout of 7ac5972,
rebuilt every release equal to its digests, signed off every configuration
with the record compared and passed every project check in 154 minutes
(*Release 1.6, the compact part* in the layout runs, which also gives the
margins by class beside releases 1.2 and 1.5).

Release 1.7: a read across a core reset on the 1.1 GHz part
------------------------------------------------------------

Release 1.7, ``blenheim_dpc-reset_read``, is the 1.1 GHz part with release
1.5's fix of a read across a core reset, made as a metal change of release
1.2's routed layout. The chip then takes the fix in a slot laid out for the
1.1 GHz part, with release 1.2's outline, pins, abstract and placement. It
adds nothing else: ``BLOCK_ID`` still reads 0, and the tracker memory is still
clocked while the block idles.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.7
   * - read acknowledged before a core reset
     - 0x01 with data 0
     - 0x01 with the value read before the reset
   * - ``acknowledge_value`` during a core reset
     - cleared
     - held, loaded only with an access's result
   * - shortest core reset
     - one cycle with the clock running
     - 32 core cycles with ``ring_clk`` running at 100 MHz
   * - RTL
     - release 1.1's with the memory clock gating patch
     - release 1.2's with ``acknowledge_gate``'s enable patched as in
       release 1.5 (``reset_read_1100/reset_read.patch``)
   * - base layers, placement, fill, clock tree, scan chains, pins, outline,
       abstract
     - release 1.1's, with the memory clock gates
     - unchanged
   * - start of the layout
     - release 1.1's final DEF
     - release 1.2's final DEF, held to its committed digest
   * - sign-off configuration and limits
     - ``blenheim_dpc-memory_gating``, ``blenheim_dpc.limits.toml``
     - ``blenheim_dpc-reset_read``, with the same limits

The logic and the shortest core reset are release 1.5's (see Release 1.5,
Logic and Shortest core reset). At 909 ps the bound of the shortest reset is
19 cycles, and 32 are kept so that one rule serves every part. The patched RTL
is synthesized at the 1.1 GHz part's constraints (``make
reset-read-1100-synth``) and is the reference for equivalence.

The 1.1 GHz part has no spare cells, and the change needs none. In release
1.2's netlist the enable of ``acknowledge_gate`` is an AO221 (``_42631_``,
A1&A2 | B1&B2 | C) whose A inputs both carry the retimed core reset. The
layout's repair gave every constant load its own tie cell, 64 tie-low cells in
all, so input A2 moves to the tie-low net whose pin is nearest (``net76``,
49.7 um away), which removes the reset term. The edit finds the gate, the
AO221 and the retimed reset by query and fails unless A1 and A2 both come from
the register that samples ``rst_n``. No cell moves and no net is added.

The layout follows release 1.5's method (see Release 1.5, Layout): the cut
removes the via that joined A2 to the reset's net, the router joins A2 to the
nearest pin of the tie-low net on M2 and M3 alone with every other net held,
and the splice puts that branch into release 1.2's DEF. The masks V1, M2, V2
and M3 change, and the sign-off's frozen check holds the base layers,
placement, clock tree, pins and the metal from V3 up equal to release 1.2's.
The figures are in *Read across a core reset ECO of the 1.1 GHz part* in the
layout runs.

Three cases of the part, written by the reference model, stand in for locked
runs: release 1.5's ``reset_sweep`` and ``reset_read``
without its ``BLOCK_ID`` reads, and ``reset_offsets`` in place of
``ring_errors``. ``reset_offsets`` places a core reset at every core cycle from
3 cycles before a register read's acknowledge to 41 after it, and from 8
before to 36 after for a tracker word and a statistics word, at 32 and at 300
cycles. The ring node takes the data 22 to 33 cycles after the acknowledge, so
the window of the fault is covered. On release 1.2's RTL the run fails at a
register read answered 0x01 with data 0 (``make reset-read-1100-fault``), and
the capture-gap check passes on release 1.7's RTL at 32 cycles and more with a
smallest gap of 20.1 ns (``make check-capture-gap-1100``).

Test
----

Full scan with 16 chains: chains 0 to 14 hold the core domain, balanced
within 10%, and chain 15 the ring domain. Flip-flops are replaced by ``SDFH``
cells after the floorplan and stitched by location after the first global
placement; ``SDFH`` has only an inverted output, so the chains invert. No chain
ends on a synchronizer's first stage. ``scan_en`` is held at 1 in ``shift`` and
0 in ``func``. The RTL has the scan ports with ``scan_out`` tied low.
