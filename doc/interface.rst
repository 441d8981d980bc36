BLENHEIM-DPC interface
======================

The block has two clocks, a raw pixel stream in, an RGB stream out, a switch
command, a register ring and scan ports. Widths are given for ``LANES`` lanes.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - \-
     - south
     - core clock, 1.1 GHz (1.2 GHz in the 1.2 GHz part)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - core reset, synchronous, active low, shortest length under Core reset
   * - ``s_raw_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - raw beat valid
   * - ``s_raw_tready``
     - out
     - 1
     - ``clk``
     - west
     - raw beat accepted when both are high
   * - ``s_raw_tdata``
     - in
     - 12 x LANES
     - ``clk``
     - west
     - lane ``l`` in bits ``12l+11`` to ``12l``, stripe column ``LANES*beat + l``
   * - ``s_raw_tuser``
     - in
     - 6
     - ``clk``
     - west
     - markers, see below
   * - ``s_raw_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last beat of an input row
   * - ``m_rgb_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - RGB beat valid
   * - ``m_rgb_tready``
     - in
     - 1
     - ``clk``
     - east
     - RGB beat taken when both are high
   * - ``m_rgb_tdata``
     - out
     - 36 x LANES
     - ``clk``
     - east
     - lane ``l`` in bits ``36l+35`` to ``36l``: B, G, R from high to low, output column ``4 + LANES*beat + l``
   * - ``m_rgb_tuser``
     - out
     - 6
     - ``clk``
     - east
     - markers, see below
   * - ``m_rgb_tlast``
     - out
     - 1
     - ``clk``
     - east
     - last beat of an output row
   * - ``switch_valid``
     - in
     - 1
     - ``clk``
     - south
     - switch command valid
   * - ``switch_ready``
     - out
     - 1
     - ``clk``
     - south
     - switch command accepted when both are high
   * - ``switch_context``
     - in
     - 2
     - ``clk``
     - south
     - context to switch to
   * - ``ring_clk``
     - in
     - 1
     - \-
     - south
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - south
     - ring reset, synchronous, active low
   * - ``ring_node_id``
     - in
     - 4
     - static
     - south
     - node number of this instance
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - south
     - ring byte in
   * - ``ring_in_ctrl``
     - in
     - 1
     - ``ring_clk``
     - south
     - first byte of a packet
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - south
     - ring byte out, 16 cycles after it came in
   * - ``ring_out_ctrl``
     - out
     - 1
     - ``ring_clk``
     - south
     - first byte of a packet
   * - ``scan_en``
     - in
     - 1
     - \-
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - \-
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - \-
     - south
     - chain outputs, tied low in the RTL

Stream markers
--------------

Both streams use the same ``tuser`` layout.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - input stream
     - output stream
   * - 0
     - start of frame
     - first beat of stripe 0 of a frame
     - first beat of that stripe's first output row
   * - 1
     - start of stripe
     - first beat of a stripe (set with start of frame too)
     - first beat of the stripe's first output row
   * - 2
     - start of band
     - first beat of a band
     - first output beat of the band
   * - 4:3
     - context
     - context of the beat
     - the context in which the band was processed, which is the current
       context, also where the band's first input beat carried another
   * - 5
     - end of band
     - last beat of a band
     - last output beat of the band

An input row is exactly ``512/LANES`` beats, counted by the block. A start of
frame, stripe or band is taken from the first beat of a row and an end of band
from its last. Two marker faults set ``marker_error`` in ``GLOBAL_STATUS``
and change nothing else: a band's first beat whose context differs from the
current context (it is processed in the current context), and a beat whose
``s_raw_tlast`` disagrees with the row count (the count still ends the row).

Stream rules
------------

- After a core reset, and after every accepted end-of-band beat,
  ``s_raw_tready`` is low until a switch command has been accepted and
  completed.
- ``switch_ready`` is high only while the block waits for a switch: after a
  core reset, and after the band has drained.
- ``m_rgb_tready`` low never loses or alters a beat. It holds
  ``s_raw_tready`` low once the output queue could not take every beat in
  flight.
- ``s_raw_tvalid`` low between beats or rows changes no result.
- An output band ends with a beat that carries end of band; it is the last
  beat of the band's last output row.

Register map
------------

Addresses are 16 bits and every register is 32 bits wide. Context ``c`` (0 to
3) has its registers at ``0x0010*c + offset``. Reserved bits read 0 and
ignore writes. Unmapped addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x10*c+0x0``
     - ``DEFECT_THRESHOLD``
     - RW
     - 256
     - bits 11:0, threshold ``T`` of the dynamic detection
   * - ``0x10*c+0x1``
     - ``LEARN_THRESHOLD``
     - RW
     - 4
     - bits 2:0, confidence at which a learned entry flags its pixel
   * - ``0x10*c+0x2``
     - ``FRAME_WIDTH``
     - RW
     - 3840
     - bits 11:0
   * - ``0x10*c+0x3``
     - ``FRAME_HEIGHT``
     - RW
     - 2160
     - bits 11:0
   * - ``0x10*c+0x4`` to ``0x10*c+0x6``
     - ``ZONE_COLUMN_BOUND0..2``
     - RW
     - 960, 1920, 2880
     - bits 11:0, in any order. A pixel's zone column is the number of these
       bounds at or below its frame column.
   * - ``0x10*c+0x7`` to ``0x10*c+0x9``
     - ``ZONE_ROW_BOUND0..2``
     - RW
     - 540, 1080, 1620
     - bits 11:0, in any order. A pixel's zone row is the number of these
       bounds at or below its frame row.
   * - ``0x10*c+0xA``
     - ``STATUS``
     - RW1C, RO
     - 0
     - bit 0 ``frame_done`` (write 1 to clear), bit 1 half of the last completed frame (read only)
   * - ``0x0040``
     - ``COMMAND``
     - WO
     - \-
     - bit 0: write 1 to start the clear sweep of the tracker and statistics memories
   * - ``0x0041``
     - ``GLOBAL_STATUS``
     - RO, RW1C
     - 0
     - bit 0 clear busy, bit 1 streaming (set from the completed switch until
       the end-of-band beat is accepted), bits 3:2 current context, bit 4
       ``marker_error`` (write 1 to clear)
   * - ``0x0042``
     - ``BLOCK_ID``
     - RO
     - by release, below
     - bits 31:16 block code 0xB1DC, bits 15:8 core clock in 100 MHz steps (0x0C or 0x0B), bits 7:0 revision
   * - ``0x1000`` to ``0x10FF``
     - tracker
     - RW
     - undefined
     - tracker word ``addr - 0x1000`` (entry format in the specification)
   * - ``0x2000`` to ``0x21FF``
     - statistics
     - RO
     - undefined
     - statistics word ``(addr - 0x2000) >> 1``, bits 31:0 at even addresses and 63:32 at odd ones

``BLOCK_ID`` is carried by the 1.2 GHz part from release 1.4 on, and its bits
7:0 count the metal revisions of that part: 1 on release 1.4 and 2 on release
1.5, which fixes a read across a core reset (see Core reset). The compact part
(release 1.6) runs at 1.1 GHz and carries the register from its first
revision, with release 1.5's function. The 1.1 GHz part (releases 1.1, 1.2
and 1.7) and release 1.3 of the 1.2 GHz part have no register at 0x0042 and
read 0 there, as at every unmapped address, so software takes a 0 as one of
those parts. A write to 0x0042 is ignored on every part.

.. list-table::
   :header-rows: 1

   * - part
     - releases
     - sign-off configuration
     - read at 0x0042
   * - 1.1 GHz
     - 1.1, 1.2, 1.7
     - ``blenheim_dpc``, ``blenheim_dpc-memory_gating``,
       ``blenheim_dpc-reset_read``
     - 0
   * - 1.2 GHz
     - 1.3
     - ``blenheim_dpc_1200``
     - 0
   * - 1.2 GHz
     - 1.4
     - ``blenheim_dpc_1200-block_id``
     - 0xB1DC0C01
   * - 1.2 GHz
     - 1.5
     - ``blenheim_dpc_1200-reset_read``
     - 0xB1DC0C02
   * - compact, 1.1 GHz
     - 1.6
     - ``blenheim_dpc_compact``
     - 0xB1DC0B01

The zone bounds must leave every zone at most 1,048,832 pixels, so that a colour
sum stays below 2^32 even with every pixel at 4095. A sum that would pass
0xFFFFFFFF reads 0xFFFFFFFF, so a wrong setting shows a zone as full scale,
never as dark.

Shared resources and order
--------------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - tracker memory
     - prefetch scan, learning writes, clear sweep, ring read or write
     - The scan and learning writes have fixed slots and always win. A ring
       access waits for a running clear sweep, so a read sent during the sweep
       can be answered 0x03. Otherwise it waits at most 100 core cycles. A ring
       write to an entry of the streaming context lands between two scans, so
       the rows that it affects first are free; writes to other contexts are
       safe. The outgoing and incoming contexts of a running switch count as
       streaming.
   * - statistics memory
     - row-end update, frame-start clear, clear sweep, ring read
     - Updates and clears win. A ring read waits for a running clear sweep,
       so a read sent during the sweep can be answered 0x03. Otherwise it
       waits at most 100 core cycles. A ring read of the half in use returns
       the value before or after a row's update (order free); a read of the
       completed half is stable for the whole next frame.
   * - configuration registers
     - ring write, pixel pipeline
     - A write to the streaming context takes effect at an unspecified beat
       (order free); write a context's registers while it is not streaming.
   * - line buffers
     - window read, input write, write-back, switch transfer
     - Fixed schedule; the switch runs only while no band streams.
   * - switch command
     - switch during output back-pressure
     - Accepted only after the band's last output beat has been taken; until
       then ``switch_ready`` stays low.
   * - core handshake
     - ring read against a pending write
     - One access at a time: the read gets status busy.
   * - core reset during a ring access
     - \-
     - An access that reaches the core is performed before the reset, after
       it, or both, and no data of one access is returned for another. A read that meets a core
       reset is answered 0x01 with the value read before the reset, 0x01
       with the value read after it, or 0x04 (not ready):

       - A read that the core acknowledged before the reset is answered 0x01
         with the value read before the reset once the ring node has seen
         the acknowledge. If its request is still up when the reset ends,
         the core performs it again. The ring node then answers with the
         first result if it has already taken it, and otherwise with the
         second.
       - An access whose request reaches the core during the reset is
         performed once after it if its request is still up when the reset
         ends, and a read is then answered 0x01 with the value read after
         the reset.
       - A reset whose first cycle meets the cycle in which the core takes a
         read's result (the load of ``acknowledge_value``) clears that
         result, and no acknowledge rises. The read is then performed after
         the reset as above.
       - A read is answered 0x04 where the ring node sees the core in reset
         when the read arrives, or before its data is back at the end of
         its slot. A write that arrives while the node sees the core in
         reset is answered 0x04 and not posted.

       A write performed twice changes nothing more, because every access is
       idempotent. These outcomes hold for a core reset no shorter than
       Core reset specifies. Releases 1.1 to 1.4 answer a read that the core
       acknowledged one or two ring cycles before the reset 0x01 with data 0
       (see *Integration notes*, section Read across a core reset).
   * - ring reset during a ring access
     - \-
     - The request falls; the core drops the access if it has not performed
       it yet, else completes the handshake. No data of one access is returned
       for another.

Core reset
----------

On releases 1.1 to 1.4 ``rst_n`` low for one cycle with the clock running
resets the core. Releases 1.5 to 1.7 need it low for at least 32 ``clk``
cycles, with ``ring_clk`` running at 100 MHz, so that a read performed again
after the reset cannot change the read data while the ring node takes it.
The figure is counted from the reset's first edge, the first ``clk`` edge at
which the retimed reset clears the core's registers:

- The core's acknowledge falls at that edge. The ring node's synchronizer can
  still show it for two more ring cycles, so the node takes the read data at
  most 20 ns after the edge.
- A read performed again after a reset of N cycles reloads the read data at
  the earliest N + 4 core cycles after the same edge: the second stage of the
  request synchronizer, then the idle, decode and access cycles.
- At 833 ps the reload follows the latest capture when (N + 4) times 833 ps is
  at least 20 ns, which 21 cycles just meet (20.8 ns). With 32 cycles the
  reload comes 30.0 ns after the edge, one ring cycle after the latest
  capture, and the testbench cases of releases 1.1 to 1.4, whose core
  resets are 37 cycles or longer, stay within the rule.
- At 909 ps, on the compact part and release 1.7, the bound is (N + 4) times
  909 ps at least 20 ns, which 19 cycles meet (20.9 ns) and 18 miss (20.0 ns
  less 2 ps). These parts keep 32 cycles, so that one rule serves every part,
  and their reload then comes 32.7 ns after the edge, 12.7 ns after the latest
  capture.

A memory read performed again changes the read data at the same point as a
register read, because the core loads the register in the access cycle of
every read and a memory read's data follows later, so both kinds set the
bound. A shorter reset can answer a read that the core acknowledged just
before it 0x01 with a word that mixes bits of the values read before and
after the reset, with a bit taken while it changed (a metastable capture), or,
for a memory read, with the 0 loaded in the access cycle. Other accesses are
not affected. The capture-gap check (*Checks*, section Capture gap across a
core reset) measures this margin on the RTL.

On releases 1.5 to 1.7 a core reset leaves the read data register
(``acknowledge_value``) as it is, so after power-up the register is unknown
until the first access loads it. The ring node takes it only after that
access's acknowledge, so nothing of it reaches a port before.
