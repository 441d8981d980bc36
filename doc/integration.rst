Integration notes
=================

BLENHEIM-DPC is delivered as one hard block, ``blenheim_dpc``, with ten
memories inside. The chip carries three instances, each serving four sensors,
and tells them apart by the ``ring_node_id`` strap. The block is offered as
three parts in seven releases, all with the same cell name, ports, port
budgets and protocols:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - release
     - 1.1
     - 1.2
     - 1.3
     - 1.4
     - 1.5
     - 1.6
     - 1.7
   * - part
     - 1.1 GHz
     - 1.1 GHz
     - 1.2 GHz
     - 1.2 GHz
     - 1.2 GHz
     - compact
     - 1.1 GHz
   * - commit
     - 45a00c2
     - 5844b8e
     - c568e46
     - a6bd6cc
     - 67e2da3
     - 7ac5972
     - 37a9873
   * - sign-off configuration
     - ``blenheim_dpc``
     - ``blenheim_dpc-memory_gating``
     - ``blenheim_dpc_1200``
     - ``blenheim_dpc_1200-block_id``
     - ``blenheim_dpc_1200-reset_read``
     - ``blenheim_dpc_compact``
     - ``blenheim_dpc-reset_read``
   * - ``clk`` period in ``func``
     - 909 ps
     - 909 ps
     - 833 ps
     - 833 ps
     - 833 ps
     - 909 ps
     - 909 ps
   * - die
     - 203.634 x 135.810 um
     - 203.634 x 135.810 um
     - 203.634 x 135.810 um
     - 203.634 x 135.810 um
     - 203.634 x 135.810 um
     - 187.488 x 125.010 um
     - 203.634 x 135.810 um
   * - ``BLOCK_ID`` at ``0x0042``
     - none, reads 0
     - none, reads 0
     - none, reads 0
     - ``0xB1DC0C01``
     - ``0xB1DC0C02``
     - ``0xB1DC0B01``
     - none, reads 0
   * - shortest core reset
     - 1 cycle
     - 1 cycle
     - 1 cycle
     - 1 cycle
     - 32 core cycles
     - 32 core cycles
     - 32 core cycles
   * - ring read that meets a core reset
     - erratum, data 0
     - erratum, data 0
     - erratum, data 0
     - erratum, data 0
     - answered with its own data
     - answered with its own data
     - answered with its own data
   * - tracker memory while idle
     - clocked, as every memory
     - clocked
     - not clocked
     - not clocked
     - not clocked
     - not clocked
     - clocked
   * - spare cells
     - none
     - none
     - 612 in 51 clusters
     - 28 used, 584 free
     - 30 used, 582 free
     - 612 in 51 clusters
     - none
   * - views
     - ``make views``, ``build/flow/views``
     - ``make eco-views``, ``build/eco/views``
     - ``make speed-views``, ``build/speed/views``
     - ``make block-id-views``, ``build/block_id/views``
     - ``make reset-read-views``, ``build/reset_read/views``
     - ``make compact-views``, ``build/compact/views``
     - ``make reset-read-1100-views``, ``build/reset_read_1100/views``

Releases 1.2, 1.4, 1.5 and 1.7 change the layout of an earlier release by an
ECO or a metal change (release 1.7 that of release 1.2), and releases 1.3 and
1.6 are new layouts. Run 46, the release run of commit 37a9873, rebuilt all
seven from one clean checkout equal to their 28 committed digests and gave
``SIGNOFF PASS`` under all seven configurations with the record compared, so
every release's views can be made from that commit. The
erratum is described in *Read across a core reset*, and ``BLOCK_ID`` in
*Identification register*.

A new chip slot should take the compact part, release 1.6. It has the ports,
port budgets and clocks of the 1.1 GHz part and the function of release 1.5 in
a die 15.2% smaller (23,438 against 27,656 um2). It answers a ring read across
a core reset with its own data, leaves the tracker memory unclocked while the
block idles, reads its own ``BLOCK_ID`` and carries spare cells for a later
metal-only change. A slot that needs 1.2 GHz takes release 1.5, which has the
same fixes in the 1.1 GHz part's outline. A slot already laid out for the 1.1
GHz part takes release 1.7, which answers a read across a core reset with its
own data in release 1.2's layout.

Within a slot, a later release supersedes an earlier one:

- Release 1.2 supersedes release 1.1. It keeps release 1.1's outline, pins,
  abstract and placement, so the chip takes its new GDS, netlist, SPEF,
  timing models and power reports without a change of floorplan or routing
  (see *Memory clock gating*). Release 1.1 itself superseded release 1.0
  (eda9803), whose layout it keeps and whose abstract obstructed the
  keep-out.
- Release 1.5 supersedes releases 1.3 and 1.4. Both later releases are
  metal-only changes that keep every cell, the fill and the base layers of
  release 1.3 (12 masks differ between releases 1.3 and 1.4, and 4 between
  releases 1.4 and 1.5). Release 1.5 adds the requirement of a core reset of
  at least 32 cycles.
- Release 1.7 supersedes releases 1.1 and 1.2. It is a metal change of
  release 1.2 that keeps every cell, the fill, the base layers, the outline,
  the pins and the abstract, so the chip takes its new GDS, netlist, SPEF,
  timing models and power reports without a change of floorplan or routing.
  Like release 1.5 it needs a core reset of at least 32 cycles.

The 1.2 GHz part has the 1.1 GHz part's outline, pins, pin order and abstract,
so either part can be placed in that slot with the same floorplan, supply
connection and signal routing. Its clock tree is its own (see *Clocks and port
budgets*). The compact part supersedes no release in place. Its die, core,
keep-out position, pin positions, abstract and clock tree are new, so it needs
a slot of its own, with its own floorplan, routing to its pins and clock
balance (see *Compact part*). Releases 1.1 to 1.5 and 1.7 stay as released.

Hand-off views
--------------

Each release's views target (see the part table) writes the views of its
final layout into a folder of its own, under the same file names, and reads
each back with a tool that takes it. It fails when a view does not load, when
the LEF, the DEF, the netlist and the four timing models do not carry the
same ports, bit by bit and with the same directions, or when the GDS lacks
the label of a port. It also fails when any shape of the abstract or the GDS
lies in the keep-out, when the abstract leaves any other part of the block
open on a layer, or when a model lacks the arcs of its mode's ports. ``make
signoff`` runs it before each sign-off, and copies the power reports into the
same folder once the power check has written them (``make views-power``,
``make eco-views-power`` and so on, each of which fails while any of the six
reports is missing).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - file
     - contents
     - read back by
   * - ``blenheim_dpc.gds``
     - The layout, merged with the standard cells as the flow merges it, with a
       label on every pin. The memories are empty cells under their own names,
       because the PDK has no layout for them. The merge's marker of the
       keep-out's placement blockage, on a layer that no mask uses (31/0), is
       left out, so the keep-out holds nothing but the cell boundary (235/0).
       This is the GDS that the sign-off reads.
     - KLayout
   * - ``blenheim_dpc.lef``
     - The abstract, of the part's die. Signal pins are on M4 on the west
       and east edges and on M5 on the south edge. ``VDD`` and ``VSS`` are the
       M9 straps. Obstructions cover the block on every layer that it uses
       (M1 to M9 and the threshold-voltage implants), as two rectangles a layer
       that leave the keep-out open. No pin or supply shape lies in the
       keep-out. The footprint is still the full rectangle (see *Placement,
       pins and keep-out*).
     - the layout tool, and a trial chip (see *Placement, pins and keep-out*)
   * - ``blenheim_dpc_func_slow.lib``, ``blenheim_dpc_func_fast.lib``
     - Timing models of the ``func`` mode at the slow corner (SS, 0.63 V,
       100 C) and the fast corner (FF), for the chip's functional mode: setup
       at the slow corner, hold at the fast one.
     - the layout tool's timer
   * - ``blenheim_dpc_shift_slow.lib``, ``blenheim_dpc_shift_fast.lib``
     - Timing models of the ``shift`` mode at the same corners, for the chip's
       scan shift at 200 MHz.
     - the layout tool's timer
   * - ``blenheim_dpc.v``
     - The final netlist, without filler and decap cells.
     - linked to the PDK's LEF
   * - ``blenheim_dpc_slow.spef``, ``blenheim_dpc_fast.spef``
     - Parasitics extracted from the final layout with the PDK's rules. The
       rules hold one process corner, so both files give every net the same
       capacitance.
     - read on the linked netlist
   * - ``blenheim_dpc.def``
     - The final layout with its wiring, and the keep-out as a placement
       blockage and as routing blockages on M1 to M9.
     - the layout tool
   * - ``func.sdc``, ``shift.sdc``
     - The constraints of each mode, written by the layout tool after it has
       read the part's constraints on the final layout. Every port budget
       refers to the clock pin of the register nearest the mean clock
       arrival, so the files need no procedure of the sign-off command
       (``at_mean_arrival``).
     - read on the linked netlist
   * - ``workload_ss.power``, ``idle_ss.power``, ``quarter_ss.power`` and the
       same three with ``_tt``
     - The power reports of the three power runs at the slow and typical
       corners, as the power check writes them.
     - copied as written
   * - ``blenheim_dpc_spares.txt`` (releases 1.3 to 1.6)
     - The spare cells, with name, master, position in um and cluster, and
       in releases 1.4 and 1.5 whether each is used and the net that it
       drives.
     - \-

Each timing model is written in a session of its own, with one corner
loaded, from the extracted layout with the built clock trees propagated and
the mode's constraints read without the input driving cells, which would
otherwise be counted into every arc. A model holds the setup and hold arcs of
the inputs, the clock-to-output arcs of the outputs and the latency of each
clock tree (see *Clocks and port budgets*), with the mode's derates (5% on
cells and nets, 10% on the memories) applied. The Liberty library of each
file is named as the file, and its cell is ``blenheim_dpc``, so a chip loads
one model for each of its modes and corners. Both modes' models hold the
setup and hold arcs of ``scan_in[0]`` to ``scan_in[14]`` to ``clk`` and of
``scan_in[15]`` to ``ring_clk``, and the clock-to-output arcs of
``scan_out[0]`` to ``scan_out[14]`` from ``clk`` and of ``scan_out[15]`` from
``ring_clk``.

The check of an ``SDFH`` cell on its scan input does not depend on the scan
enable, so the ``func`` models hold the scan arcs as well. Written from the
layout of run 15, the two modes' models of one corner differ by 0.34 ps at
most in any value. The ``shift`` models are the ones written under the
constraints of the shift (both clocks at 5 ns, ``scan_en`` at 1), and the
chip's shift mode should load them. No model times ``scan_en`` itself,
because each mode holds it constant, so the chip must settle it before the
first clock edge of a shift or a capture (see *Scan*).

Placement, pins and keep-out
----------------------------

The raw stream pins are on the west edge (M4), the RGB pins on the east edge
(M4), and the switch command, clocks, resets, ring, ``ring_node_id`` and scan
pins on the south edge (M5), with ``clk`` in the middle, the core's ports west
of it and the ring's east of it. The north edge has no pins. Pins are ordered
by lane and bit along their edge, so the neighbours of the block should face
those edges in the same order. Every part has the same 273 signal pins on the
same edges and layers and in the same order. The 1.1 GHz and 1.2 GHz parts
also share their positions, and the compact part's are given in *Compact
part*.

A keep-out of 14 by 14 um at the north-east corner of the die holds no cell,
wire, pin or supply strap of the block on any layer. In the block's
coordinates it runs from (189.634, 121.810) to (203.634, 135.810) on the
1.1 GHz and 1.2 GHz parts, and from (173.488, 111.010) to (187.488, 125.010)
on the compact part. It is reserved for the chip's thermal sensor and process
monitor, which the chip places there with its own wiring, entering from the
north or east. The abstract obstructs the rest of the block on every layer
that the block uses, so the chip routes no signal across it, and leaves the
keep-out open on every layer. The block's DEF keeps the keep-out's placement
and routing blockages, which serve the block's own flow, and the GDS holds no
shape there but the cell boundary.

The abstract's footprint cannot follow the notch. A rectilinear block is
described in LEF by obstructions on an OVERLAP layer, and the PDK's technology
LEF does not define one, so the abstract's size stays the full rectangle of
the die. The chip's tools must be told three things:

- The placement check reports the sensor as overlapping the block, over
  exactly the keep-out. Both instances must be fixed before any placement
  step, and this one overlap, of this pair of instances and this box, must be
  allowed or waived. Any other overlap of the block's outline is still an
  error.
- The sensor's abstract must keep its obstructions at least 0.072 um (the
  spacing of M4 and M5 to wide metal) inside its west and south edges, on
  every layer that both obstruct. Otherwise the router reports each abutting
  edge as a short, and those must be waived as well.
- The router needs nothing more, because the obstructions leave the keep-out
  open.

``make abstract-trial`` reads the abstract back this way: it places the block
in a small chip with a 14 by 14 um stand-in for the sensor on the keep-out and
routes one net into it from the die's north edge. With the abstract of release
1.1 the net is routed onto the sensor's pin from above with no router
violation and no wire over the block. With that of release 1.0, which
obstructed the keep-out, the sensor's pin lay under the block's M5 obstruction
and the router reported it as a short (``runs/abstract_trial.rst``). In run
46 the abstracts of all seven releases passed the trial, each with 30.478
um of wire on M5 to M7.

Supply and IR drop
------------------

``VDD`` and ``VSS`` are the block's M9 straps (0.544 um wide, every 7.02 um),
which are its supply pins. The straps that would cross the keep-out stop
short of its south edge. The chip's grid must join them from above or at their
ends. The limit of 2% static drop is the block's own, from those pins to its
cells and memories. The sign-off of run 43 measured it at the workload's
power with the memories' estimated powers added, so the figures are
estimates:

.. list-table::
   :header-rows: 1

   * - part
     - static drop
   * - 1.1 GHz, release 1.1
     - 1.15% (VSS), 1.02% (VDD)
   * - 1.1 GHz, release 1.2
     - 1.49% (VSS), 0.96% (VDD)
   * - 1.2 GHz, releases 1.3 to 1.5
     - 0.86% (VDD), 0.86% (VSS)
   * - compact, release 1.6
     - 0.80% (VDD), 0.79% (VSS)

Release 1.2's worst point is release 1.1's, beside the memory trunk's driver
``clkbuf_2_0__f_clk``, which in release 1.2 drives the gates' clock inputs,
four times the load of release 1.1's buffers. The drop in the chip's grid up
to the M9 pins comes on top of the block's, so the chip's own budget for
this region is what is left of its total after the block's figure.

No metal fill is inserted. The kit's rule deck as sign-off runs it has no
density rules, so fill is the chip's step, over the whole die at once. The
block places filler cells in every empty site of its rows.

Clocks and port budgets
-----------------------

``clk`` and ``ring_clk`` (10 ns) are asynchronous. ``clk`` runs at 909 ps on
the 1.1 GHz and compact parts and at 833 ps on the 1.2 GHz part. In the shift
mode both run at 5 ns. Each port budget is counted from the mean arrival of
its clock at the block's registers, so a budget is the time that the chip's
logic on the other side may use. The budgets are the same on every part, in
picoseconds.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - budget outside the block (func)
   * - raw stream
     - ``s_raw_*``
     - 410 ps, inputs and ``s_raw_tready``
   * - RGB stream
     - ``m_rgb_*``
     - 365 ps, outputs and ``m_rgb_tready``
   * - switch command, core reset
     - ``switch_*``, ``rst_n``
     - 455 ps
   * - register ring
     - ``ring_*``
     - 4 ns
   * - every port (shift)
     - all
     - 2 ns of the 5 ns period

The budgets hold when the chip's registers on the other side of a port are
clocked at the block's mean register arrival, so the chip's tree must deliver
``clk`` to the block's pin that much earlier than to the neighbouring
registers. The timing models carry the block's own tree in the arcs of each
clock pin (``min_clock_tree_path`` and ``max_clock_tree_path``) and in every
port arc, so the chip's timing with them shows any imbalance as lost slack.
The block's own derates are already in the models' arcs, so the chip applies
its on-chip variation to its own side only. Read from the ``func`` models of
run 43's views, for a rising edge at 0 ps input transition (the ``shift``
models give the same, and no scan clock of its own is modelled, since the
shift mode runs ``clk`` and ``ring_clk``):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - release 1.1
     - release 1.2
     - 1.2 GHz part (release 1.5)
     - compact part
   * - ``clk``
     - SS
     - 206 to 268 ps
     - 206 to 268 ps
     - 215 to 270 ps
     - 206 to 309 ps
   * - ``clk``
     - FF
     - 122 to 163 ps
     - 122 to 171 ps
     - 129 to 159 ps
     - 122 to 202 ps
   * - ``ring_clk``
     - SS
     - 161 to 185 ps
     - 161 to 185 ps
     - 189 to 212 ps
     - 161 to 189 ps
   * - ``ring_clk``
     - FF
     - 98 to 113 ps
     - 98 to 113 ps
     - 114 to 130 ps
     - 97 to 113 ps

Release 1.1's figures equal those of its models written from the layout of
run 15. The sign-off measures the arrivals from the constraints' driving cell
on each clock port, so its figures are not directly comparable with the
models'. The mean arrival at the registers, from which the budgets count, and
the skew at the port registers against that mean, which the sign-off holds
to 5% of the period (45.45 ps at 909 ps, 41.65 ps at 833 ps), are as follows
(``make compact-margins-beside`` on run 43's build, each layout on its own
sign-off parasitics, and the sign-off of run 43 for the skew):

.. list-table::
   :header-rows: 1

   * - ``clk``
     - corner
     - 1.1 GHz part (release 1.2)
     - 1.2 GHz part (release 1.5)
     - compact part
   * - registers, min / mean / max
     - SS
     - 226 / 248 / 274 ps
     - 247 / 259 / 279 ps
     - 232 / 247 / 281 ps
   * - memory clock pins, min / mean / max
     - SS
     - 267 / 273 / 278 ps
     - 265 / 280 / 290 ps
     - 286 / 306 / 319 ps
   * - skew at the port registers
     - SS
     - 20.7 ps
     - 12.9 ps
     - 29.2 ps
   * - registers, min / mean / max
     - FF
     - 132 / 146 / 166 ps
     - 143 / 151 / 162 ps
     - 134 / 143 / 162 ps
   * - memory clock pins, min / mean / max
     - FF
     - 164 / 170 / 175 ps
     - 152 / 162 / 169 ps
     - 169 / 192 / 206 ps
   * - skew at the port registers
     - FF
     - 11.0 ps
     - 7.8 ps
     - 15.2 ps

Release 1.2 keeps release 1.1's tree but for the memories' leaves, so its
register figures are release 1.1's (skew 20.6 ps at SS). The mean arrival of
``ring_clk`` at SS is 181 ps on the 1.1 GHz part, 212 ps on the 1.2 GHz part
and 200 ps on the compact part. A chip that balances its tree to the 1.1 GHz
part and takes the 1.2 GHz part in the same slot shifts the block's ports by
about 11 ps at SS and 6 ps at FF. The 1.2 GHz part's worst port paths keep
+26.8 ps of setup at SS (``s_raw_tuser[1]``) and +13.8 ps of hold at FF
(``ring_rst_n``) in run 25, so a chip tree balanced to the 1.1 GHz part also
serves the 1.2 GHz part, though the chip's timing with the part's own models
is the check. The compact part's clock is described in *Compact part*.

The crossings between ``clk`` and ``ring_clk`` are inside the block, through
two-register synchronizers, and need nothing from the chip.

Resets and bring-up
-------------------

Both resets are synchronous and active low, each on its own clock, and each is
retimed by one register at its port, so it acts one cycle after it is seen.
One cycle low with the clock running is enough on releases 1.1 to 1.4.
Release 1.5 and the compact part need the core reset low for at least 32 core
cycles (see *Read across a core reset*). At power-up, release ``rst_n`` only
after ``ring_rst_n`` has been low for two ``ring_clk`` edges, so that the ring
node's handshake is cleared before the core leaves reset. After power-up
either reset can be asserted alone, at any time and in any order.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
   * - ``rst_n``
     - Clears the pixel pipeline, the output queue, the context state and the
       configuration registers. The memories keep their contents. The ring
       keeps forwarding bytes and answers accesses to this node with status
       0x04 (not ready). Afterwards the block waits for a switch command, and
       every context restarts with a start of frame. A core reset stops a
       running clear sweep. The words not yet swept keep their contents and
       ``GLOBAL_STATUS`` bit 0 reads 0, so the clear must be written again
       after a core reset that met it.
   * - ``ring_rst_n``
     - Clears the node's delay line and ``ring_out_data``, holds
       ``ring_out_ctrl`` low and drops arriving bytes. A posted write not yet
       performed is lost. The core keeps streaming.

The handshake outputs (``s_raw_tready``, ``switch_ready``, ``m_rgb_tvalid``
and ``ring_out_ctrl``) fall in the first cycle of a reset, so no transfer
completes on the edge at which the logic behind it clears.

Bring-up after power-up:

#. Start both clocks and assert both resets. Release them, ``rst_n`` only
   after ``ring_rst_n`` has been low for two ``ring_clk`` edges.
#. The memories' contents are undefined. Write the clear command (``COMMAND``
   bit 0) over the ring and wait until ``GLOBAL_STATUS`` bit 0 reads 0. The
   sweep takes 256 core cycles and must be given while no band is streaming.
   A core reset during the sweep stops it, and the clear must then be written
   again.
#. Write each context's thresholds, frame size and zone bounds, and the static
   defect entries.
#. Issue the first switch command, then send each context's first band with
   start of frame set.

After a core reset alone the memories keep their contents, so the clear is
needed only at power-up and after a core reset that met a running sweep, but
the configuration registers must be written again.

Stream, switch and stripes
--------------------------

The source marks every band with start of band on its first beat and end of
band (``tuser`` bit 5) on its last. After each band it issues a switch command
before the next band, also when the next band belongs to the same context.
``s_raw_tready`` stays low from the accepted end-of-band beat until that
switch has completed, so a source that sends the next band early is held.
``switch_ready`` is high only while the block waits for a switch.

The switch bound of 320 core cycles applies to a switch into a band that
continues its stripe, with its input waiting: from the accepted switch command
to the first valid output beat (273 cycles in the ``workload`` run under
every configuration in run 43). A switch into the first band of a stripe cannot give output before four
input rows are in, so its latency is longer, 785 cycles in the ``stripes``
run. It happens once per stripe and context, and the throughput figure (8,501
core cycles a band in the ``workload`` run, against 16,850) includes it.

Stripe ``s`` of a frame starts at frame column ``504*s - 4``, so its output
columns are frame columns ``504*s`` to ``504*s + 503`` and its first and last
four input columns are halo columns. The source supplies the columns left of
the frame for stripe 0 and pads the last stripe on the right. Columns outside
the frame do not enter statistics or learning. Input row ``r`` of a stripe is
frame row ``r - 2``, so a stripe of H output rows arrives as H + 4 input rows,
and the first band of a stripe must hold at least five rows.

Register ring and node numbers
------------------------------

The three instances sit on one daisy chain of the 8-bit register ring. Each
instance's ``ring_node_id`` must be strapped to a distinct constant (0, 1 and
2 for the chip's three instances are suggested) and held static. A packet
whose header's high nibble differs from the strap passes the node unchanged,
16 ring cycles after it arrived, so the chain adds 16 cycles a node.

The host sends every request with status byte 0xA5. A write is performed only
when that byte arrives, so a packet cut short by a reset upstream is never
written. Every access is idempotent: a request repeated after a busy or
timeout status, or after either reset, changes nothing more. Statistics of a
context's completed frame stay in their half of the statistics memory for the
whole of its next frame. ``STATUS`` bit 0 marks the completion and bit 1 names
the half.

Scan
----

The block has full scan in 16 chains of ``SDFH`` cells, stitched by location.
The chains run from ``scan_in[i]`` to ``scan_out[i]``. Their lengths, from the
layout check of run 43:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
     - polarity
   * - 0 to 14
     - ``clk``
     - 763 to 791 flip-flops (1.1 GHz part), 789 to 809 (1.2 GHz part),
       786 to 811 (compact part)
     - inverted where the length is odd
   * - 15
     - ``ring_clk``
     - 342 flip-flops
     - not inverted

``SDFH`` has only an inverted output and the stitch adds no inverter, so a
chain of odd length gives the complement of what was shifted in. The spare
flops of the 1.2 GHz and compact parts are on no chain. Shift is timed at
5 ns (200 MHz) on both clocks, with 2 ns of budget at every port, and the
``shift`` timing models (see *Hand-off views*) give the chip its arcs.
``scan_en`` is a static test signal: 1 for the whole of a shift, 0 in
functional operation, and it also opens every clock gate through its test
enable. No chain mixes the two clocks, so no lockup latch is needed. Capture
is not a mode of the block's constraints. A capture on ``clk`` at its
functional period or slower is covered by the ``func`` mode, while a capture
on ``ring_clk`` faster than its 10 ns functional period is not timed.

Power
-----

Power is measured on the final netlist with extracted parasitics and the
activity of three testbench runs: ``workload`` (four contexts in rotation,
input always valid, output always ready), ``idle`` (no input) and ``quarter``
(one sensor at 25% input duty). Memory figures rest on the memories'
typical-only views and are estimates. Release 1.1's figures are from run 18
(commit eda9803):

.. list-table::
   :header-rows: 1

   * - run
     - standard cells, SS (0.63 V, 100 C)
     - standard cells, TT (0.7 V, 25 C)
     - memories, Liberty (estimate)
   * - ``workload``
     - 18.34 mW
     - 21.98 mW
     - 43.0 mW
   * - ``idle``
     - 1.20 mW (6.6%)
     - 0.81 mW (3.7%)
     - 42.7 mW
   * - ``quarter``
     - 6.70 mW (36.6%)
     - 7.62 mW (34.7%)
     - 43.1 mW

The percentages are of the workload's standard-cell power at the same corner,
against limits of 15% for idle and 40% for one sensor. Standard-cell leakage
is 0.55 mW at SS and 0.06 mW at TT, so at SS it is nearly half of the idle
power. Release 1.1's memories are clocked on every cycle, and their Liberty
puts their internal power on the clock pin, so their figure hardly changes
with load. The sign-off command reports the whole block at TT with the
specification's estimated memory powers added (2.2 mW for each context
memory, 1.3 mW for the statistics memory and 0.9 mW for each line buffer and
the tracker memory): 79.3 mW for the workload, of which 21.8 mW are standard
cells and 57.5 mW memories. The reports of each run and corner are among the
hand-off views.

From release 1.2 on, each memory is clocked only when it is accessed, and the
power check counts the memories in the ratios (estimates). Release 1.2's
layout (run 21) gives:

.. list-table::
   :header-rows: 1

   * - run
     - standard cells, SS
     - standard cells, TT
     - whole block, SS
     - whole block, TT
   * - ``workload``
     - 18.27 mW
     - 21.89 mW
     - 39.49 mW
     - 43.12 mW
   * - ``idle``
     - 1.06 mW (5.8%)
     - 0.63 mW (2.9%)
     - 5.31 mW (13.4%)
     - 4.88 mW (11.3%)
   * - ``quarter``
     - 6.35 mW (34.8%)
     - 7.18 mW (32.8%)
     - 12.69 mW (32.1%)
     - 13.52 mW (31.4%)

The whole-block limits are those of the standard cells, 15% for idle and 40%
for one sensor, at SS and TT. The line buffers are clocked on nearly every
cycle of a band, the tracker on half and the statistics memory on a fifth, and
the context memories only during switches. In release 1.2 the tracker's chip
enable stays high while the block is idle, so the tracker is clocked through
``idle`` and holds the idle ratio at SS to 13.4%. The 1.2 GHz and compact
parts close that enable with the tracker's unit gate, and their power checks
find the tracker's clock pin unclocked in ``idle``. The 1.2 GHz part's
figures are from run 24's layout and the compact part's from run 43:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 GHz part, SS
     - 1.2 GHz part, TT
     - compact part, SS
     - compact part, TT
   * - ``workload``, standard cells
     - 21.38 mW
     - 25.62 mW
     - 19.97 mW
     - 23.84 mW
   * - ``workload``, whole block (estimate)
     - 44.40 mW
     - 48.63 mW
     - 41.32 mW
     - 45.18 mW
   * - ``idle``, whole block (standard cells)
     - 6.1% (6.6%)
     - 4.7% (3.8%)
     - 6.5% (6.9%)
     - 4.8% (3.7%)
   * - ``quarter``, whole block (standard cells)
     - 32.5% (35.6%)
     - 31.8% (33.8%)
     - 32.6% (35.5%)
     - 31.7% (33.3%)

The sign-off command's workload power at TT, with the specification's memory
powers added, is 57.5 mW for release 1.2, of which 35.8 mW memories, 64.3 mW
for the 1.2 GHz part, of which 38.9 mW memories with those powers scaled to
1.2 GHz (2.4, 1.42, 0.98 and 0.98 mW), and 59.6 mW for the compact part, of
which 35.9 mW memories.

Memory clock gating
-------------------

Release 1.2 gates each of the memories' 14 clock pins on the enable of its
port, so that a memory is clocked only in the cycles in which it is read or
written. Each pin's leaf buffer of release 1.1 is replaced, at its place, by
an ``ICGx5_ASAP7_75t_L`` clock gate whose enable is the port's read, write or
chip enable and whose test enable is ``scan_en``. In the ``shift`` mode every
gate is open and the memories are clocked as before. The function is that of
release 1.1, and the testbench passes on the patched RTL and the netlist.
Every later release has the same gates. The figures of this section are from
run 21, release 1.2's release run, and the clock arrivals from the ECO's run
record (run 20).

What the chip keeps and what it takes again:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
   * - outline, pins, pin order, placement of every other cell
     - those of release 1.1 (sign-off's frozen check against release 1.1's
       final DEF)
   * - abstract (``blenheim_dpc.lef``)
     - equal to release 1.1's in size, every pin's shapes and every
       obstruction (``make eco-abstract-compare``: 275 pins, 330 pin shapes,
       30 obstruction shapes), so the chip's floorplan and routing stay valid;
       the abstract trial passes on it
   * - supply grid and straps
     - those of release 1.1
   * - GDS, netlist, DEF, SPEF
     - new: 14 cells replaced and 53 nets rerouted
   * - timing models
     - written again from the ECO's layout; the port arcs do not touch the
       memories, whose clocks arrive up to 9 ps later at SS and 13 ps at FF
   * - power reports
     - new, with the memories clocked only when accessed

Inside the block, setup is unchanged (+29.4 ps at SS) and the worst hold at
FF falls from +8.5 to +6.8 ps, now on the tracker memory's inputs. The margins
by class are in the ECO's run record.

1.2 GHz speed grade
-------------------

Release 1.3 adds a second part, ``blenheim_dpc_1200``, with the function of
release 1.2 at 1.2 GHz for the chip's faster part. It is a new layout in the
same outline, pin map and abstract, so the chip places either part in the
same slot with the same floorplan, supply connection and signal routing.
Its RTL also closes the tracker memory's enable with the tracker's unit gate,
so the tracker memory is not clocked while the block is idle. Releases 1.4
and 1.5 are metal-only changes of this layout (see *Identification register*
and *Read across a core reset*). The figures below are from run 25 (run 24's
layout) unless another run is named. Release 1.3's release run (run 26)
rebuilt the layout from a clean checkout and gave the same sign-off figures
(the record compared, 25 of 25 items) and the same project check results.

.. list-table::
   :header-rows: 1

   * - item
     - 1.2 GHz part against the 1.1 GHz part (release 1.2)
   * - outline, pins, pin order
     - equal (sign-off's frozen check against release 1.1's final DEF)
   * - abstract (``blenheim_dpc.lef``)
     - equal in size, every pin's shapes and every obstruction (``make
       speed-abstract-compare``: 275 pins, 330 pin shapes, 30 obstruction
       shapes, the supply pins and the keep-out among them); the abstract
       trial passes on it
   * - port budgets
     - equal, in picoseconds (see *Clocks and port budgets*)
   * - ``clk`` in ``func``
     - 833 ps against 909 ps; ``ring_clk`` 10 ns and scan shift 5 ns unchanged
   * - clock insertion delay
     - new, carried by the timing models (see *Clocks and port budgets*)
   * - GDS, netlist, DEF, SPEF, timing models, power reports
     - new
   * - spare cells
     - new: 612 cells in 51 clusters (``blenheim_dpc_spares.txt``)
   * - resets, stream and switch protocol, ring, node straps, scan ports
     - equal (see *Scan* for the chains), but release 1.5 needs a core reset
       of 32 cycles

The spare cells are for later metal-only changes. Each cluster holds two
NAND2, two NOR2, three inverters, a buffer, an AOI21, an OAI21, an AO22 (with
one of the inverters a 2:1 multiplexer) and an ``SDFHx1`` scan flop, all LVT,
with every input on one tie-low cell (``spare_<cluster>_tie``). The clusters
stand on one square lattice over the core. The flops are clocked by ``clk``
and are on no scan chain. The table gives each cell's name, master, position
and cluster. The compact part's clusters hold the same cells.

SLVT cells make up 6.4% of the 1.2 GHz part's cells (3.9% in release 1.2),
and setup at SS keeps +24.1 ps and hold at FF +8.2 ps. Its power is given in
*Power*, and its static drop in *Supply and IR drop*.

Identification register
-----------------------

Release 1.4 gives the 1.2 GHz part a read-only register ``BLOCK_ID`` at
``0x0042``, so that boot and test software can tell which part, and which
metal revision of it, sits in a slot. Software reads it as any other
register, with a ring read (command 1) to the instance's node number at
address ``0x0042``, and takes the value from bytes 3 to 6 of the returned
packet when its status is 0x01. The register is defined in *BLENHEIM-DPC
interface*, section Register map.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - release 1.4
     - release 1.5
     - compact part (release 1.6)
   * - 31:16
     - block code
     - ``0xB1DC``
     - ``0xB1DC``
     - ``0xB1DC``
   * - 15:8
     - core clock in 100 MHz steps
     - ``0x0C`` (1.2 GHz)
     - ``0x0C`` (1.2 GHz)
     - ``0x0B`` (1.1 GHz)
   * - 7:0
     - revision
     - ``0x01``
     - ``0x02``
     - ``0x01``

A part without the register reads 0 at ``0x0042``, as at every unmapped
address. A 0 therefore means the 1.1 GHz part (releases 1.1, 1.2 and 1.7)
or release 1.3 of the 1.2 GHz part, and the register cannot tell those apart. A
write to ``0x0042`` is acknowledged and ignored on every part. A read during a
core reset gets status 0x04 (not ready), as any access does. On every part
but release 1.5 and the compact part a read of ``0x0042`` that meets the start
of a core reset can also return 0 (see *Read across a core reset*).

Release 1.4 is a metal-only change of release 1.3's routed layout, built from
28 of its spare cells. Every cell, the fill included, keeps its place, size
and orientation, so the chip takes release 1.4 in release 1.3's slot as it
stands. Its outline, pins, pin order, placement and clock tree are held equal
to release 1.3's by the sign-off's frozen check against release 1.3's final
DEF under ``blenheim_dpc_1200-block_id``, which has the limits of the 1.2 GHz
part. Its abstract equals release 1.3's, and so release 1.1's, in size, every
pin's shapes and every obstruction. The timing models are written again from
the changed layout with the same ports, and the GDS, netlist, DEF, SPEF and
power reports are new. The 28 cells used, in clusters 48, 49 and 45, are
marked in ``blenheim_dpc_spares.txt``, and clusters 44 and 50 and 584 cells in
all stay free.

The change rewires the nets that it touches on M2 and M3 and removes their
old wiring, which ran up to M7, so a metal revision hands over 12 changed
masks: V1, M2, V2 and M3 with old wiring removed and new wiring added, and V3
to M7 with old wiring removed. M1, V7, M8, V8, M9 and every base layer are
unchanged. The layer-by-layer comparison of the two GDS files found these
masks on run 29, the development run of the change, and again on release
1.4's release run (run 30).

Setup and hold of the block are those of release 1.3. On the sign-off's
parasitics of run 30 the block keeps +24.1 ps of setup at SS and +8.1 ps of
hold at FF. The new path from ``access_address`` to ``acknowledge_value`` lies
between two core registers, touches no port and keeps +141.9 ps of setup and
+86.4 ps of hold (+121.6 ps of setup on the flow's own extraction in run 29,
which gave +15.4 ps at SS and +8.4 ps at FF for both layouts).

Read across a core reset
------------------------

The ring node takes a read's data from the core one ring cycle after its
synchronizer shows the core's acknowledge, and relies on the core to hold the
data until then. In releases 1.1 to 1.4 a core reset clears that data at its
first edge, so a ring read that the core acknowledged one or two ring cycles
before a core reset is answered status 0x01 with data 0. *BLENHEIM-DPC
interface*, section Shared resources and order, allows only 0x04 or the read
performed after the reset, and software cannot tell this 0 from a true one.
Release 1.5 of the 1.2 GHz part and release 1.7 of the 1.1 GHz part hold the
data through the reset and so answer such a read with its own data. The
compact part, a new layout of release 1.5's RTL, answers as release 1.5 does.
Releases 1.1 to 1.4 keep the fault as an erratum. The part table gives each
release's answer and its shortest core reset.

The erratum affects only a read, of a register or of a memory, of the
instance whose core is reset, and only when the reset begins while the node
holds that read: after its address has reached the node and before its data
has left it. Seen from the host, the core reset was asserted after the read
was sent and before its reply came back. The reply then carries status 0x01
and all 32 data bits at 0. Writes, the clear command and reads of other
instances are not affected, and neither is a read sent after ``rst_n`` has
fallen, which is answered 0x04 or performed after the reset.

Software on releases 1.1 to 1.4 avoids the erratum in one of two ways:

#. Before it asserts a core reset of an instance, the host stops sending
   reads to that instance and waits until the reply of every read already
   sent has come back. No read is then held by the node when the reset
   begins.
#. Where a core reset can begin without that wait (a reset from another
   source in the chip), every read of the instance that is answered 0x01
   with data 0, and during whose round trip from sending to reply a core
   reset of the instance was asserted, is taken as suspect. It is read again
   once the reset has ended, and repeated while it is answered 0x04. A reply
   with any data bit set is correct, and so is a 0 from a read whose round
   trip no core reset of its instance overlapped.

The second read returns the value after the reset, which the interface allows
for a read that meets a reset. Memory contents are kept through a core reset
and ``BLOCK_ID`` is a constant, so for these it returns the value that the
first read lost, while a configuration register reads its reset value.

Software tells a fixed part by ``BLOCK_ID`` (see *Identification register*):
``0xB1DC0B01`` is the compact part, ``0xB1DC0C02`` release 1.5, ``0xB1DC0C01``
release 1.4, and 0 the 1.1 GHz part or release 1.3. A part that reads
``0xB1DC0C02`` or ``0xB1DC0B01`` may skip the workaround. Release 1.7 has no
``BLOCK_ID`` and reads 0 as releases 1.1 and 1.2 do, so software can skip the
workaround on it only where it knows by other means that the chip carries
release 1.7. On release 1.7 the workaround is harmless and costs only the
second read of a suspect 0. On the other parts the read of ``BLOCK_ID`` can
itself meet the erratum and return 0, which would make release 1.4 look like
a part without the register, so it is read away from any core reset of the
instance, under the first rule above.

The fix adds a requirement: ``rst_n`` must stay low for at least 32 core
cycles, with ``ring_clk`` running at 100 MHz. For releases 1.5 to 1.7 it
replaces the one cycle of *Resets and bring-up*. After a shorter reset
the core can perform a read again and reload its data while the node is still
taking the first result, so a read that the core acknowledged just before the
reset can be answered 0x01 with a word that mixes bits of the values read
before and after the reset, or with a bit taken while it changed. After a reset
of fewer than 20 cycles a memory read performed again can also be answered 0x01
with data 0, as on the earlier releases, because the core first loads 0 for it
in its access cycle and the node can take that word (*Project checks*, section
Capture gap across a core reset). The figure of 32 cycles is derived in
*BLENHEIM-DPC interface*, section Core reset. Releases 1.1 to 1.4 keep the
one-cycle rule, since a longer reset does not avoid their erratum. On release
1.5 a read that the core acknowledged before the reset is answered 0x01 with
the value read before the reset. If its request is still up when the reset
ends, the core performs it once more, which changes nothing because reads have
no side effects, and the node answers with the first result. The compact part
and release 1.7 have the same rule and give the same answers. At their 909 ps
a reset of 19 cycles would meet the bound, and below 18 cycles a memory read
performed again can be answered 0x01 with data 0.

Release 1.5 is a metal-only change of release 1.4's routed layout, built
from spare and tie cells that release 1.4 left free. Every cell, the fill
included, keeps its place, size and orientation, so the chip takes release
1.5 in release 1.4's slot as it stands. The sign-off's frozen check under
``blenheim_dpc_1200-reset_read``, with the limits of the 1.2 GHz part, holds
its outline, pins, pin order, placement and clock tree equal to release
1.4's final DEF, so its abstract and the ports of its timing models are
release 1.4's. The GDS, netlist, DEF, SPEF, timing models and power reports
are new, and the spare table marks 30 cells used and 582 free.

The metal change alters the masks listed in *Release 1.5* of the run
records: V1, M2, V2 and M3 against release 1.4. M1 and every layer from V3 up
are unchanged.

Release 1.7 is a metal change of release 1.2's routed layout. It needs no
spare cell: input A2 of the AO221 that drives ``acknowledge_gate``'s enable,
which with A1 carried the retimed core reset, moves to the net of the
layout's tie-low cell, which already ties the D inputs of constant registers.
Every cell, the fill included, keeps its place, size and orientation. The
sign-off's frozen check under ``blenheim_dpc-reset_read``, with the limits of
the 1.1 GHz part, holds its outline, pins, pin order, placement, base layers
and clock tree equal to release 1.2's final DEF, and its metal from V3 up as
well. Against release 1.2 the masks V1, M2, V2 and M3 differ. Its timing,
clock, power and static drop equal release 1.2's to the digits that this
document gives (run 46), so every figure given here for release 1.2 holds
for release 1.7.

Compact part
------------

Release 1.6, ``blenheim_dpc_compact``, is a new layout of release 1.5's
function at 909 ps, for the chip's next tape-out. Its ports, port budgets,
clocks, resets, stream and switch protocols, ring and node straps are those of
the 1.1 GHz part, and its ring behaves as release 1.5's: a read across a core
reset is answered with its own data, so the erratum's workaround is not
needed, and ``rst_n`` must stay low for at least 32 core cycles (see *Read
across a core reset*). Software tells it by ``BLOCK_ID`` 0xB1DC0B01. The
figures of this section are read from run 43's build: the part's DEF and LEF
views, its flow settings (``compact/config.mk``), its sign-off report under
``blenheim_dpc_compact`` and the project's checks of release 1.6. Its
sign-off figures equal run 41's, and run 42 built the same layout to the same
digests. Beside the 1.1 GHz part, for a chip that moves to
it from that part's slot:

.. list-table::
   :header-rows: 1

   * - item
     - compact part
     - 1.1 GHz part (release 1.2)
   * - die
     - 187.488 x 125.010 um (23,438 um2, 1.4998:1)
     - 203.634 x 135.810 um (27,656 um2, 1.4994:1)
   * - core
     - (2.214, 1.890) to (185.274, 123.120), 183.060 x 121.230 um, 449 rows
       of 3,390 sites
     - (2.214, 1.890) to (201.420, 133.920), 199.206 x 132.030 um
   * - keep-out
     - (173.488, 111.010) to (187.488, 125.010)
     - (189.634, 121.810) to (203.634, 135.810)
   * - supply pins
     - M9 straps, 0.544 um wide every 7.02 um, 29 shapes of ``VDD`` and 26 of
       ``VSS``
     - the same straps over the wider die, 29 shapes of ``VDD`` and 28 of
       ``VSS``
   * - setup at SS, hold at FF
     - +35.8 ps, +6.6 ps
     - +29.4 ps, +6.8 ps
   * - placed cells
     - 55,952, of which 612 spare cells
     - 52,510, no spare cells

A chip that moves from the 1.1 GHz part to the compact part therefore changes
its floorplan, its routing to the block's pins and supply straps, the views
that it loads and its core reset, which must last 32 cycles, and its software
may drop the erratum's workaround. The ports, pin order, edges and layers, port
budgets and clocks stay. The static drop, power and scan chains of both parts
are compared in *Supply and IR drop*, *Power* and *Scan*. The layout, with its
spare cells marked, is ``runs/compact.png``.

Pins
~~~~

The compact part has release 1.1's 273 signal pins, each with the same name,
direction and shape (0.084 x 0.024 um on M4, 0.024 x 0.084 um on M5), on the
same edge and layer and in the same order along it, closer together along the
shorter edges. ``make compact-check-pins`` compares the pins of the part's
final DEF with those of release 1.1's by name, edge and order, and in run 43 it
passed with 273 pins against 273. The layout check of run 43 found no pin off
its edge or layer and none on the north edge. The positions are listed in the
LEF and DEF views, and in no other table. The spans below are between pin
centres, read from the LEF views of run 43:

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - compact part, span
     - compact part, pitch
     - 1.1 GHz part, span
     - 1.1 GHz part, pitch
   * - west, raw stream
     - 57 on M4
     - y from 7.500 to 75.516 um
     - 1.200 to 1.248 um
     - y from 7.596 to 86.220 um
     - 1.392 to 1.440 um
   * - east, RGB stream
     - 153 on M4
     - y from 7.212 to 105.708 um
     - 0.624 to 0.672 um
     - y from 7.260 to 116.460 um
     - 0.672 to 0.720 um
   * - south, switch, clocks, resets, ring and scan
     - 63 on M5
     - x from 7.068 to 181.452 um
     - 2.112 to 4.176 um
     - x from 7.260 to 197.484 um
     - 2.304 to 4.560 um

``clk`` is at x = 93.756 um, the middle of the south edge (101.820 um on the
1.1 GHz part), with ``rst_n`` at 89.676 um and ``ring_clk`` at 96.780 um. The
last east pin stands 5.3 um below the keep-out (5.35 um on the 1.1 GHz
part).

Abstract
~~~~~~~~

The abstract is a block of 187.488 x 125.010 um with the pins above, the M9
straps as ``VDD`` and ``VSS``, and two obstruction rectangles on each of the
15 layers that the block uses (the six threshold-voltage implants and M1 to
M9), which cover the die but for the keep-out. Its size and pin positions
differ from release 1.1's, so it is compared with release 1.1's by its pins
only, as above. ``make compact-abstract-trial``, among release 1.6's checks in
run 43, placed it at (10, 10) in a chip of 227.488 x 165.010 um, fixed the
14 x 14 um stand-in for the thermal sensor at (183.488, 121.010), exactly on
the keep-out, and routed one net from an M5 port on the chip's north edge
(x = 190.476 um) to the sensor's pin. It passed as release 1.1's abstract
does: 30.478 um of wire (29.926 um on M5, 0.136 um on M6, 0.416 um on M7)
with 4 vias, no router violation, nothing of the block in the keep-out and no
wire over the block. The placement check reported only the sensor's overlap
of the block's footprint, which the chip must allow (see *Placement, pins and
keep-out*).

Clock
~~~~~

The clock tree is new, and the tables of *Clocks and port budgets* give it
beside the other parts'. In the sign-off of run 43 the mean arrival of ``clk``
at the registers is 246.5 ps at SS and 143.0 ps at FF, 1.3 ps and 2.6 ps before
the 1.1 GHz part's, so the offset that a chip tree keeps for the 1.1 GHz part's
ports serves the compact part's within 3 ps. The skew at the port registers is
the largest of the parts, 29.2 ps at SS at the register that retimes ``rst_n``
(``reset_n``). The memory clock pins are the latest sinks, which puts the
models' upper figure for ``clk`` 41 ps (SS) and 39 ps (FF) above release 1.1's.
The port arcs do not touch the memories, so only the block's internal paths see
those pins. The worst port paths keep +55.0 ps of setup at SS
(``s_raw_tuser[0]``) and +11.2 ps of hold at FF (``ring_rst_n``) (``make
compact-margins-beside`` on run 43's build).

Views and spare cells
~~~~~~~~~~~~~~~~~~~~~

``make compact-views`` writes the part's views into ``build/compact/views``
under the file names of the other parts, with the spare cells' table
``blenheim_dpc_spares.txt``, and ``make signoff`` adds the six power reports
(``make compact-views-power``). The timing models are written under the
1.1 GHz part's constraints. The spare cells are 612 in 51 clusters, each as
in the 1.2 GHz part (see *1.2 GHz speed grade*): 102 NAND2, 102 NOR2,
153 inverters, 51 buffers, 51 AOI21, 51 OAI21, 51 AO22 and 51 ``SDFHx1``
flops, with 51 tie-low cells. None is used, and they make up 1.09% of the
placed cells.

Known limits
------------

Every part
~~~~~~~~~~

- The memories are the kit's abstract macros with typical timing only. Their
  timing is derated by 10% at every corner, and every figure that depends on
  them (memory paths, memory power, IR drop) is an estimate. Their GDS cells
  are empty, because the kit has no layout for them.
- DRC is the kit's KLayout deck as the sign-off command runs it, and LVS is
  extracted from the GDS with the memories as black boxes. The deck has no
  density rules, and no fill is inserted.
- The abstract's footprint is the full rectangle, because the PDK's
  technology LEF has no OVERLAP layer to notch it. The chip's placement check
  must allow the sensor's overlap of the keep-out (see *Placement, pins and
  keep-out*).
- No timing model times ``scan_en``, which each mode holds constant, and no
  model covers a capture mode. Capture on ``ring_clk`` faster than its
  functional period is not timed.
- The slow and fast SPEF are one extraction, because the kit's extraction
  rules hold one corner.
- Glitch power is not counted: the activity comes from simulations without
  cell delays.
- 3 of 30 mutants and 1 of 20 in control logic survive the testbench, for
  the reasons given in *Verification*.

1.1 GHz part (releases 1.1, 1.2 and 1.7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Releases 1.1 and 1.2 answer a ring read that the core acknowledged one or
  two ring cycles before a core reset 0x01 with data 0, and software must
  follow the workaround of *Read across a core reset*.
- Release 1.7 needs a core reset of at least 32 cycles, as release 1.5 does.
  Below 18 cycles a memory read performed again can be answered 0x01 with
  data 0. The capture-gap check runs on the RTL only.
- Release 1.7 has no ``BLOCK_ID`` and reads 0 there, so software cannot tell
  it from releases 1.1 and 1.2.
- The part has no spare cells. Release 1.7 was made with the layout's
  tie-low cell alone, so a later change that needs a gate needs new cells.
- Release 1.1 clocks every memory on every cycle, so the whole block idles at
  71.7% of its full load at SS and 67.0% at TT, memories counted (run 18,
  estimates). Release 1.2 supersedes it.
- In releases 1.2 and 1.7 the tracker memory is clocked while the block is
  idle, because its chip enable register keeps its last value when the
  tracker's unit gate closes. Idle power at SS is 13.4% of full load against
  the 15% limit. Closing that enable with the unit gate, as the later parts
  do, would bring it to about 6%.
- The worst hold of releases 1.2 and 1.7, +6.8 ps at FF on the tracker
  memory's inputs, is 1.7 ps less than release 1.1's, because the gates'
  clock inputs load the memory trunk more than the buffers did.

1.2 GHz part (releases 1.3 to 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Releases 1.3 and 1.4 keep the erratum of the 1.1 GHz part. Release 1.4 can
  be told by ``BLOCK_ID`` only when that read meets no core reset.
- Under release 1.3's configuration the testbench covers 99.51% of the lines
  and 99.26% of the branches of the RTL, against 100% for release 1.2, because
  three timing cases of the ring's handshake are reached by the locked runs
  only at 909 ps. Releases 1.4 and 1.5 reach 100% of both.
- The spare flops are clocked and ungated, which costs about 0.06 mW at SS in
  every run.
- Release 1.4's metal change uses 12 masks (V1 to V6 and M2 to M7) where 4
  would serve, because the old wiring of nine of its nets climbed to M7.
- Release 1.5 needs a core reset of at least 32 cycles. After one under 20
  cycles a memory read performed again can still be answered 0x01 with data
  0. The capture-gap check that shows this runs on the RTL only, and the
  gate-level simulations of sign-off run without delays.

Compact part (release 1.6)
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The core reset must last at least 32 cycles, as on release 1.5. Below 18
  cycles a memory read performed again can be answered 0x01 with data 0. The
  capture-gap check runs on the RTL only.
- Its skew at the port registers, 29.2 ps at SS, is the largest of the parts,
  and its worst hold, +6.6 ps at FF on a scan input in the defect lookup, the
  smallest.
- Its spare flops are clocked and ungated, as in the 1.2 GHz part.
- Nothing of an earlier release is frozen in its configuration. Its pins are
  compared with release 1.1's by name, edge and order, and its abstract is
  checked by the trial, not against another abstract.
