Integration notes
=================

BLENHEIM-DPC is delivered as one hard block with its GDS, LEF, Liberty for the
slow and fast corners, netlist, SPEF and the SDC of each mode. Three instances
serve the chip, each with its own ``ring_node_id`` strap.

Placement and supply
--------------------

The raw stream pins are on the west edge (M4), the RGB pins on the east edge
(M4), and the switch command, ring, clocks, resets and scan pins on the south
edge (M5). The north edge has no pins. A 14 x 14 um keep-out at the north-east
corner is free of cells, wires and straps on every layer for the chip's
thermal sensor and process monitor.

The supply pins are the block's M9 straps. The static IR drop limit of 2% is
the block's own drop from those pins to its cells and memories. The drop in
the chip's grid up to the M9 pins is outside it and must be budgeted at the
chip level, since the two add.

Clocks and timing
-----------------

``clk`` (1.1 GHz) and ``ring_clk`` (100 MHz) are asynchronous. The block's
port budgets count from the mean arrival of ``clk`` at its registers (raw
stream 410 ps, RGB stream 365 ps, switch command and ``rst_n`` 455 ps, ring
ports 4 ns). The Liberty views carry the clock latency of the built tree, so
the chip's tree balances to the block's clock pin. The block is one level
with no hardened block inside, so its own sign-off times every path, and no
flat timing across levels is needed.

Stream and switch protocol
--------------------------

The source must mark every band with start of band on its first beat and end
of band on its last. After each band the source must issue a switch command
before the next band, also when the next band belongs to the same context.
``s_raw_tready`` stays low from the accepted end-of-band beat until that
switch has completed, so a source that sends the next band early is simply
held.

Stripe ``s`` of a frame starts at frame column ``504*s - 4``. The DMA must
pad the last stripe on the right; padding columns do not enter statistics or
learning.

Switch latency
--------------

The switch bound of 320 core cycles applies to a switch into a band that
continues its stripe, with its input waiting: from the accepted switch command
to the first valid output beat. A switch into the first band of a stripe
cannot give output before four input rows are in, so its latency is longer:
785 cycles at four lanes in the ``stripes`` run (``stripe_start_cycles``). It happens once per stripe and context, and the
throughput figure (cycles a band) includes it in the band-slot budget.

Register ring
-------------

The host sends every request with status byte 0xA5. A write is performed only
when that byte arrives, so a packet cut short by a ring reset upstream is
never written. Every access is idempotent: a request repeated after a busy or
timeout status, or after either reset, changes nothing more.

Memory contents are undefined after power-up. Before the first frame the host
must write the clear command (``COMMAND`` bit 0) and wait until
``GLOBAL_STATUS`` bit 0 reads 0. After a core reset alone the memories keep
their contents, the configuration registers return to their reset values and
every context must restart with a start of stripe.

Statistics of a context's completed frame stay in their half of the
statistics memory for the whole of its next frame. ``STATUS`` bit 0 marks the
completion and bit 1 names the half.

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/flow/views``
and reads each of them back with a tool that takes it. It fails when a view
does not load, when the LEF, the DEF, the netlist and both Liberty files do not
carry the same ports, bit by bit and with the same directions, or when the GDS
lacks the label of a port. ``make signoff`` runs it before the sign-off, and
copies the power reports into the same folder once the power check has written
them (``make views-power``, which fails while any of the six reports is
missing).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - file
     - contents
     - read back by
   * - ``blenheim_dpc.gds``
     - The layout, merged with the standard cells as the flow merges it, with a
       label on every pin. The memories are empty cells under their own names,
       because the PDK has no layout for them.
     - KLayout
   * - ``blenheim_dpc.lef``
     - The abstract, 203.634 x 135.810 um. Signal pins are on M4 on the west
       and east edges and on M5 on the south edge. ``VDD`` and ``VSS`` are the
       M9 straps. Obstructions cover the whole block on M1 to M9, the keep-out
       included.
     - the layout tool
   * - ``blenheim_dpc_slow.lib``, ``blenheim_dpc_fast.lib``
     - Timing models of the ``func`` mode at the slow corner (SS, 0.63 V,
       100 C) and the fast corner (FF), each written in a session of its own
       from the extracted layout with the built clock trees propagated. They
       hold the setup and hold arcs of the inputs, the clock-to-output arcs of
       the outputs and the latency of each clock tree, and no derate. They are
       written from constraints without the input driving cells, which would
       otherwise be counted into every arc. ``scan_en`` has no arc, because
       the ``func`` mode holds it at 0.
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
       read ``constraints/func.sdc`` or ``constraints/shift.sdc`` on the final
       layout. Every port budget refers to the clock pin of the register
       nearest the mean clock arrival, so the files stand without the
       sign-off's helper script.
     - read on the linked netlist
   * - ``workload_ss.power``, ``idle_ss.power``, ``quarter_ss.power`` and the
       same three with ``_tt``
     - The power reports of the three power runs at the slow and typical
       corners, as the power check writes them.
     - copied as written

The timing models written from the layout of run 15 (commit 17ac022) give
these clock tree latencies, for a rising edge at 0 ps input transition.

.. list-table::
   :header-rows: 1

   * - clock
     - slow corner
     - fast corner
   * - ``clk``
     - 206 to 268 ps
     - 122 to 163 ps
   * - ``ring_clk``
     - 161 to 185 ps
     - 98 to 113 ps
