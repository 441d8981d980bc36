Verification
============

BLENHEIM-DPC is verified against a reference model written from the
specification. The model produces every output beat, register value and
memory word that a run can see, and its case generator writes them as files
that the self-checking testbench reads. The RTL passes a run when its output
stream and ring answers match those files exactly.

Reference model
---------------

The model (``model/dpc_model.py``, class ``DpcModel``) works one input row at a
time, in the order that the specification (sections Frame, stripe and band
geometry to Statistics) gives for each row:

1. the lookup flags of the row are attached from the table built for it (an
   empty table at a start of stripe);
2. the prefetch scan reads the context's 64 tracker entries, builds the table
   of the next row and then applies the learning queue of the previous centre
   row;
3. the centre row is corrected and written back into its line buffer, and its
   first eight learning candidates form the new queue;
4. the demosaic window (two corrected rows above, the corrected centre row, two
   raw rows below with known defects substituted) gives the output row;
5. the row's zone sums and histogram are added into the statistics memory with
   saturation, and a frame is marked complete at its last row;
6. the output beats are formed with their markers.

A switch to another context saves the line buffers into the outgoing context's
memory in the specified word layout, restores the incoming context's rows and
rotation, applies the outgoing queue in a learning scan and builds the
incoming table in a prefetch scan. The registers, the tracker and the
statistics memory are reached as the ring sees them (``read_register``,
``write_register`` and ``ring_packet``). A core reset restores the
configuration and context state and keeps the memories. The model answers for
one part, named by its sign-off configuration (``blenheim_dpc`` by default).
Only ``BLOCK_ID`` and a read across a core reset depend on the part.
``BLOCK_ID`` reads 0xB1DC0C01 under ``blenheim_dpc_1200-block_id``,
0xB1DC0C02 under ``blenheim_dpc_1200-reset_read``, 0xB1DC0B01 under
``blenheim_dpc_compact`` and 0 under the other four configurations.
Releases 1.5 to 1.7 answer a read acknowledged before a core reset with its
own data, and releases 1.1 to 1.4 can answer it with 0. The model also gives each part's core period
(``core_period_ps``), whose 100 MHz steps its tests hold to the part field of
``BLOCK_ID``.

The model has no clock. Busy and timeout statuses, the cycle in which a ring
access lands between scans or row-end updates, and the latency figures are
outside it. The cases compare only what the specification fixes regardless of
that timing (see Case files).

The model checks itself on small hand cases with ``python3 -m pytest model``,
which needs numpy and pytest:

.. list-table::
   :header-rows: 1

   * - case
     - expected
   * - flat Bayer field, one level per colour
     - every output pixel carries the three levels
   * - linear ramp
     - demosaic reproduces the ramp exactly
   * - single hot pixel in a flat field
     - replaced by the neighbour mean, flags dynamic and replaced
   * - hot pixel on a horizontal ramp
     - the vertical pair wins; a tie of the horizontal and vertical gradients
       takes the horizontal pair
   * - random window
     - correction and demosaic equal a pixel-by-pixel reading of the formulas
   * - green pixel at 4095 below an R site in a field of 1000
     - 1774 at the site above without a tracker entry, 1000 with one
   * - threshold edge, learned entries at and below the threshold
     - detection only beyond ``T``; only the entry at the threshold flags
   * - entries near the stripe seam
     - a frame column hits both stripes that hold it
   * - learning queue
     - first eight detections, confidence saturates at 7, lowest free entry,
       static match unchanged, candidates dropped when the table is full
   * - one stripe as one band, and as bands between other contexts
     - identical output
   * - zones, bins, halves, saturation and status
     - sums per zone, saturation at 0xFFFFFFFF, alternate halves, write 1 to
       clear
   * - ring packets and unmapped addresses
     - other nodes and bad status bytes pass unchanged, reserved bits read 0
   * - band of another context than the current one, ``s_raw_tlast`` off the
       row count
     - ``marker_error`` set, output unchanged
   * - ``BLOCK_ID`` of each part, writes to it, a core reset
     - 0xB1DC0C01 on release 1.4 of the 1.2 GHz part and 0 on the others,
       writes ignored, every other address reads alike on all four parts

Case files
----------

``model/make_cases.py`` writes one folder a run into ``tests/cases`` (about
8 seconds, 12 MB at four lanes). It takes ``--lanes`` (4 by default, or 2,
which must match the default ``LANES`` of the RTL), ``--output``, ``--seed``,
``--part`` and the names of the runs to write; ``--help`` lists them. The
locked cases are the same for all four parts. The files are
committed with the generator and are written again after every change of the
model, and the model's tests fail when a committed file differs from what the
generator writes. Each file begins with a ``//`` line that names the
generator. All other lines hold one hexadecimal word, and a word of all ones
ends every list.

beats.hex holds the input stream, one 96-bit word a beat. The testbench issues
a switch to the context in ``tuser`` before every beat with start of band and
waits for ``switch_ready``. Bit 65 of that beat sends the switch to the context
in bits 67 and 66 instead, which gives a band whose first beat carries another
context than the current one. The first eight beats of every band have no gap,
so that each switch is measured with its input waiting.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 95:80
     - idle cycles (``s_raw_tvalid`` low) before the beat is offered
   * - 79:72
     - ``s_raw_tuser`` (bits 5 to 0)
   * - 67:66
     - context of the switch, on the first beat of a band with bit 65 set
   * - 65
     - switch to the context in bits 67 and 66
   * - 64
     - ``s_raw_tlast``
   * - 63:0
     - ``s_raw_tdata``, lane ``l`` in bits ``12l+11`` to ``12l``

A word with gap 0xFFFD repeats the previous beat as many more times as bits 31
to 0 give, gap and markers included. The generator writes one for every run of
equal beats within a row, so a flat field takes three or four words a row.

expect.hex holds the output stream, one 160-bit word a beat, compared in order.
An extra, missing or different beat fails the run. A word with bit 158 set
repeats the previous word as many more times as bits 31 to 0 give.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 159:152
     - ``m_rgb_tuser`` (bits 5 to 0)
   * - 144
     - ``m_rgb_tlast``
   * - 143:0
     - ``m_rgb_tdata``, lane ``l`` in bits ``36l+35`` to ``36l``

ring.hex holds the register ring operations, one 128-bit word each, executed
in order. The input stream starts once every operation with ``after_beat`` 0
has completed.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:96
     - ``after_beat``: the operation starts once at least this many input
       beats have been accepted in the run, core resets included
   * - 95:88
     - kind (table below)
   * - 87:80
     - header byte sent (node 5, command 1 read or 2 write)
   * - 79:64
     - address
   * - 63:32
     - write data or expected read data; pulse length or wait for kinds 4, 5
       and 7
   * - 31:24
     - status byte sent (0xA5 for a valid request)
   * - 23:16
     - expected status byte
   * - 15:0
     - check flags (table below)

.. list-table::
   :header-rows: 1

   * - kind
     - operation
   * - 1
     - send a packet and check its return
   * - 2
     - poll ``GLOBAL_STATUS`` until bit 0 (clear busy) reads 0
   * - 3
     - wait until the input and output streams have both finished
   * - 4
     - ring reset pulse, length in ring cycles
   * - 5
     - core reset pulse, length in core cycles
   * - 6
     - wait until no core reset pulse is running
   * - 7
     - wait the given number of ring cycles

Kinds 4 and 5 hold the ring driver until the pulse has ended, so the next
operation is an access in the first ring cycle after the reset. With flag
bit 4 the next operation starts while the pulse runs. With flag bit 5 on an
access the driver still sends the rest of the packet, and only a reset pulse
or a wait runs beside it. A ring reset drops the bytes that arrive during it,
so bytes without ``ring_out_ctrl`` may follow it and are ignored.

.. list-table::
   :header-rows: 1

   * - flag bit
     - meaning
   * - 0
     - compare the data bytes: for an access to this node only when the status
       out is 0x01, for a packet that passes unchanged always
   * - 1
     - compare the status byte
   * - 2
     - retry while the status is 0x02 or 0x03, up to 64 tries
   * - 3
     - retry while the status is 0x04, up to 64 tries
   * - 4
     - start the next operation when this packet has been sent
   * - 5
     - start the next operation when byte 2 of this packet has been sent
   * - 6
     - the packet may be cut by the ring reset that follows, so its return is
       neither awaited nor checked
   * - 15:8
     - bit ``8+k`` accepts status ``k`` as well as the expected one

Header and address bytes must always come back unchanged.

control.hex holds output back-pressure, one 64-bit word each: ``after_beat``
in bits 63 to 32, the kind in bits 31 to 24 (1 holds ``m_rgb_tready`` low, 2
drives it from a 50% random sequence) and the length in cycles in bits 23
to 0. The resets of the cases are all in ring.hex.

figures.txt lists what the run should report as ``key value`` lines: bands,
continuing bands, stripe and frame starts, resets, input and output beats and
ring operations.

Core reset in mid-traffic. A core reset from ring.hex makes the input driver
drop ``s_raw_tvalid``, abandon the beats not yet accepted and skip past the
next resume marker, a beats.hex word with gap 0xFFFE. Bits 31 to 0 of that
marker give the number of ring.hex operations that must have completed before
the next beat is offered. The switch before that beat is issued as soon as the
reset has ended. The output words before the resync marker (an expect.hex word
with bit 159 set) form a prefix that the reset may cut short, and every beat
after the reset is compared with the words after the marker. The model clears
the configuration, context state and pipeline at the marker and keeps the
memories, so the stream after it starts a stripe, and the configuration is
written again before it. A core reset before the first beat has been offered
moves neither the input driver nor the output checker.

Timing of the cases. Ring accesses that overlap the stream are compared only
where the model shows one value for as long as the access can happen. The
generator checks every such read from the row before its ``after_beat`` to 700
beats after the latest start that the earlier operations allow, and every
tracker write during the stream must not touch a context that streams within
about 2,800 beats of it. A read of ``GLOBAL_STATUS`` during a band must end,
by the same count, before the band does. Every ``after_beat`` of ring.hex and
control.hex must be reached by the beats that the run accepts, which after a
core reset in mid-stream are those up to the reset and those after the resume
marker. A case that breaks any of these rules is not written. Reads after a
kind 3 wait see the final state.

Runs
----

Every run first writes ``COMMAND`` bit 0, waits for the clear, and then writes
the configuration it needs. All runs use ``ring_node_id`` 5.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - run
     - traffic
     - checked
   * - ``workload``
     - four contexts in rotation, each a stripe start and two continuing
       bands of 64 rows (12 bands, 8 continuing), input always valid, output
       always ready; frames of 476 to 500 by 182 to 188 pixels, spots and
       static entries
     - output, learned entries, statistics and frame status of every context;
       ``band_cycles`` and ``swap_cycles`` (R1, R5, D4)
   * - ``idle``
     - one context, 6,000 idle cycles, then a stripe of 8 rows
     - output and status after a long idle window
   * - ``quarter``
     - one context, two bands of 16 rows with 3 idle cycles before each beat
     - output and statistics at 25% input duty
   * - ``defects``
     - 64 static entries on one frame row, a run of five hot pixels and two
       dead ones, entries on the stripe seam, learned entries at and below the
       threshold, an invalid entry, 52 static entries of the other context on
       rows of the other parity at pixels that only their flag replaces; two
       stripes of two contexts
     - output bit-exact with both halves of the lookup table in use, tracker
       contents (R3, D1)
   * - ``learning``
     - two contexts of nine frames of 8 rows, threshold 0, noisy frame rows 2
       and 7 repeated and row 5 moving, so that confidences rise to 7 and the
       table fills; the last centre row of each band is noisy; tracker reads
       and writes of the other contexts during every band
     - output bit-exact, every entry of both contexts, including the queue of
       the last row applied at each switch and left pending at the end (R4,
       D3)
   * - ``statistics``
     - a frame of context 2 (600 by 20 pixels, two stripes, 16 zones), read
       over the ring during its next frame; a frame of context 0
     - the completed half and status during the next frame, the half in use
       (status only), write 1 to clear (R6, D4)
   * - ``stripes``
     - a frame of 1,000 by 61 pixels in bands of 13 and 52 rows, between three
       frames of 504 by 4 pixels of another context; static entries on the
       first row of each continuing band; one band switched to context 0 while
       its beats carry context 2, and one row with ``s_raw_tlast`` on beat 42
     - markers of frame, stripe and band starts, the lookup table that a
       switch builds, ``stripe_start_cycles``, status and statistics of both
       geometries, output unchanged by the two marker faults,
       ``GLOBAL_STATUS`` during the bands before and after each fault, cleared
       by writing 1 (D2)
   * - ``backpressure``
     - two contexts, four bands, bursts and random ready, random input gaps,
       one gap of 400 cycles, ready held low across every band end
     - output unchanged by back-pressure, switch held until the band drains
       (D2)
   * - ``core_reset``
     - a core reset of 40 cycles in mid-band, then two stripes in two
       contexts
     - reset values read back, access in the first cycle after the reset, a
       static entry kept across the reset (R7, R8)
   * - ``ring_reset``
     - a ring reset while a tracker read waits for the clear sweep, then
       three ring resets in mid-access (a statistics read, a posted write, a
       tracker read) while one context streams two bands of 32 rows
     - the first access after each reset returns its own data, output
       unchanged (R7, R10, D6)
   * - ``ring_errors``
     - packets for another node and with other commands, bad status bytes, a
       read that waits for the clear sweep and a write behind it, a read right
       after a write, accesses during a long core reset, a read just before a
       short core reset, four core resets of 38 to 41 cycles that each end
       just before a ring reset takes away a read's request, unmapped and
       reserved bits; one short band
     - as listed below (R10, D6)
   * - ``saturation``
     - one context, a flat field of 4095 over a frame of 504 by 2,100 pixels
       in one zone, 32 bands of 64 rows and one of 56, each after a switch to
       the same context
     - zone 0 sums read 0xFFFFFFFF, bin 15 reads 1,058,400, frame status
       (D5)

Some ring outcomes depend on the phase of the two clocks. The cases give the
outcome that the specification describes as expected and accept the others
through flag bits 15 to 8:

.. list-table::
   :header-rows: 1

   * - access
     - expected
     - also accepted
   * - read sent right behind a write to the same register
     - 0x02 (handshake in use)
     - 0x01 with the written data
   * - read sent 5 ring cycles after the clear command
     - 0x03 (it waits for the sweep)
     - none
   * - write sent right behind that read, and a second one behind it
     - 0x01 for the first, 0x02 (buffer full, not performed) for the second
     - none
   * - read whose address is in when a core reset of 140 cycles starts
     - 0x03 (reset ends about when byte 3 leaves)
     - 0x01 with the data, 0x04
   * - first access after a core reset ends
     - 0x01 with the reset value
     - 0x04, retried
   * - access while a core reset of 3,000 cycles runs
     - 0x04, a write not performed
     - none
   * - first access after a ring reset
     - 0x01 with its own data
     - 0x02 and 0x03, retried
   * - read sent as a core reset of 38 to 41 cycles starts, followed by a
       ring reset of 3 ring cycles
     - cut short by the ring reset and not compared. The core drops the
       access when the request falls during its decode or access cycle, and
       the next read returns the reset value.
     - any status of the cut read

Not covered by the testbench:

- Ring writes to the streaming context, whose effect has no fixed beat.
- ``GLOBAL_STATUS`` bits 1 to 3 at a band boundary. They are compared while
  idle and in the middle of the bands of the stripes run.
- Two lanes. The generator still writes cases for ``--lanes 2``, but they are
  not committed and the testbench is built for four.

Runs of release 1.4
~~~~~~~~~~~~~~~~~~~

The configuration ``blenheim_dpc_1200-block_id`` has two cases of its own in
``tests/block_id``, written by ``model/make_block_id_cases.py`` from the model
of the release 1.4 part. Each case repeats a locked run file for file and adds
ring operations after that run's last one, so it takes the locked run's place
in the configuration's design description. Sign-off takes at most twelve runs,
and fourteen failed its design check. The model's tests fail a case that no
longer repeats its locked run.

.. list-table::
   :header-rows: 1
   :widths: 12 12 42 34

   * - run
     - repeats
     - added traffic
     - checked
   * - ``block_id``
     - ``ring_errors``
     - reads of 0x0042, 0x0043, 0x0041 and 0x0040; writes of 0x4E23F3FE,
       0xFFFFFFFF and 0 to 0x0042, each read back; a read of 0x0042 before a
       core reset of 600 cycles, one during it and one after it; a read of
       0x0042 before a core reset of 40 cycles and one in the first ring
       cycle after it
     - 0x0042 reads 0xB1DC0C01 before, between and after the writes and
       resets, 0x0043, ``GLOBAL_STATUS`` (idle in context 0) and ``COMMAND``
       read 0, no write reaches ``COMMAND``, ``GLOBAL_STATUS`` or the
       tracker, the read during the reset is answered 0x04
   * - ``reset_sweep``
     - ``ring_reset``
     - core resets of 37 to 49 cycles, five of each, started as a read's
       address is sent and followed one ring cycle later by a ring reset of
       3 ring cycles; core resets of 110 to 230 cycles in steps of 8,
       started as a read's address is sent
     - the cut read is not compared, the next read returns the reset value;
       the reads before the longer resets return 0x01 with the data or 0x04

The first sweep reaches the two branches of ``config_registers`` in which the
request falls while the access is in decode or in its access cycle. The core
sees the request for one or two cycles only when the reset ends within about
one core cycle of a given point, which lies at 43 and 44 cycles at 833 ps and
at 39 and 40 at 909 ps. The core clock moves by about a sixth of its period
against the ring clock over each access at 833 ps, so a single pass can step
over one of these windows. Started at eleven phases a tenth of a period apart,
a single pass missed one of the two branches at four of them, while five tries
of each length reached both at least four times at every phase. The second
sweep reaches the branch of ``ring_node`` that answers a launched read 0x04
(``read_reset_seen || !core_ready``). Resets of up to 142 cycles end in time
for the read at 833 ps, and the eleven longer ones reach the branch.

On release 1.3's RTL at 833 ps, ``block_id`` fails at its first read of
0x0042 and ``reset_sweep`` passes::

   BENCH FAIL ring.hex operation 78 (header 51 address 0042) returned data 00000000, expected b1dc0c01 (mask ffffffff), status 01

Both pass on the patched RTL at 833 and at 909 ps, in Verilator and in the
simulator. The read of 0x0042 before the long core reset leaves that address
in the ring node, and the core loads it into ``access_address`` in every reset
cycle, so ``acknowledge_value`` must stay 0 through the reset. No port shows
``acknowledge_value`` during a reset, so the testbench also passes on a copy of
the patched RTL whose reset branch loads 0xB1DC0C01 at that address. The
equivalence of the metal change with the patched RTL covers that term.

Runs of release 1.5
~~~~~~~~~~~~~~~~~~~

The configuration ``blenheim_dpc_1200-reset_read`` has three cases of its own
in ``tests/reset_read``, written by ``model/make_reset_read_cases.py`` from the
model of the release 1.5 part, whose ``BLOCK_ID`` is 0xB1DC0C02. As in release
1.4, each case repeats a locked run file for file and takes its place in the
design description (``REPEATED_RUNS`` in ``reset_read/design.py``), so the
bench keeps its twelve runs. Release 1.4's configuration keeps its own cases in
``tests/block_id``, which expect revision 1.

.. list-table::
   :header-rows: 1
   :widths: 12 12 42 34

   * - run
     - repeats
     - added traffic
     - checked
   * - ``block_id``
     - ``ring_errors``
     - release 1.4's ``block_id`` traffic, with 0x4E23F3FD as the complement
       written to 0x0042
     - as in release 1.4, with 0x0042 read as 0xB1DC0C02
   * - ``reset_sweep``
     - ``ring_reset``
     - release 1.4's ``reset_sweep``, unchanged
     - as in release 1.4, so the two branches of ``config_registers`` and the
       0x04 branch of ``ring_node`` stay covered
   * - ``reset_read``
     - ``core_reset``
     - two tracker entries of context 2 written and read back; 294 reads
       across a core reset, of 0x0022, 0x0039, 0x0042, 0x1085, 0x10B2, 0x20C0
       and 0x2049, each at seven timings, with resets of 32 and of 300 cycles,
       three times; eight reads of 0x0033 with the reset asked for as the
       address is sent; a last read of 0x0042
     - each read across a reset is answered 0x04, or 0x01 with its value;
       a read after each reset returns the value again

The model allows a read acknowledged before a core reset three answers: 0x01
with the value read before the reset, 0x01 with the value of the same read
performed after it, and 0x04. The testbench compares a read against one value
and takes other statuses only as listed alternatives, so every address that
``reset_read`` reads holds a nonzero value that a core reset leaves as it is:
registers at their reset values, ``BLOCK_ID``, the two tracker entries and two
statistics words that ``core_reset`` leaves. Both values are then the same,
and the reply 0x01 with data 0 fails. The generator refuses an address that
reads 0 or that a reset changes, and it cannot write the case from release
1.4's model, which allows that reply.

The timing is the ring cycle in which the core reset is asked for, counted
from the read's launch. The times below were measured on the case at commit
a0f9ee7 with a copy of the testbench that prints each acknowledge, reset and
capture (a measurement aid, not committed). A register read is acknowledged
3.4 to 4.1 ns after its launch and a memory read 7.5 to 8.3 ns after it, and
the ring node captures the data 30 ns after the launch. The retimed reset
started 1.8 to 2.7 ns after the ring clock edge of its ring cycle over the
tries, a spread of a whole 833 ps core period, so the reads meet the reset at
every phase of the core clock.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - reset asked for
     - reset starts
     - answer, 32 cycles
     - answer, 300 cycles
   * - before the read
     - four ring cycles before the launch
     - 0x04, refused by the ring node
     - 0x04, refused
   * - at the launch
     - 0.1 to 0.6 ring cycles before the acknowledge
     - 0x01, performed again and acknowledged 3.1 to 3.5 ring cycles after
       the reset's start
     - 0x04
   * - 1 and 2 ring cycles later
     - 0.4 to 1.9 ring cycles after the acknowledge, before the capture
     - 0x01 with the data of the read
     - 0x01 with the data of the read
   * - 3 to 5 ring cycles later
     - 2.4 to 4.9 ring cycles after the acknowledge
     - 0x01, captured before the reset
     - 0x01, captured before the reset

The fault lies in the third row, where release 1.4 answers 0x01 with data 0.
An acknowledge one or two ring cycles after the reset's start cannot be made
with the locked testbench. It asks for a core reset only between ring
operations and launches a read three ring cycles after its operation starts,
and a read acknowledged up to 0.8 ring cycles after its launch leaves no ring
cycle between a reset in the acknowledge's own ring cycle and one four ring
cycles before the launch, where the ring node refuses the read.

A core reset asked for at the launch starts in the access cycle of the read at
about one phase in five, and ``acknowledge_value``'s load then meets the
reset's first cycle and takes the reset branch. The measurement counted ten
such reads in the run, nine in the sweep and one of the eight reads of 0x0033.

Release 1.4's RTL fails the case for the reset alone. ``make
reset-read-fault`` (``reset_read/cases.mk``) writes the case without its
``BLOCK_ID`` reads, runs it on ``build/block_id/rtl`` at 833 ps in the simulator,
and passes only when the run fails at a read of a nonzero value answered 0x01
with data 0::

   BENCH FAIL ring.hex operation 107 (header 51 address 0022) returned data 00000000, expected 00000f00 (mask ffffffff), status 01

This is the first read of 0x0022 with the reset asked for one ring cycle after
its launch. ``make test-reset-read-fault`` runs the same check on the patched
RTL, where the case passes, and passes only when the check fails.

Under ``blenheim_dpc_1200-reset_read`` at commit a0f9ee7, the sign-off
groups ``design``, ``bench`` and ``coverage`` passed in one run, and ``lock``
and ``mutants`` each in a run of its own. All twelve runs pass on the patched RTL at 833 ps,
with 31.4 s of simulation for the twelve together. Coverage is 1,021 of 1,021
lines and 403 of 403 branches, and the mutants give 27 of 30 and 19 of 20 with
release 1.4's four survivors (14, 21, 24 and 108).

The case cannot show that a reset is too short. The simulator resolves a
reload that meets the capture to one clean value, so the case would pass with
a reset of one cycle, and the shortest core reset needs a check that measures
the time from each capture to the nearest change of ``acknowledge_value``.

Runs of the compact part
~~~~~~~~~~~~~~~~~~~~~~~~

The configuration ``blenheim_dpc_compact`` has its own copies of release 1.5's
three cases in ``tests/compact``, written by ``model/make_compact_cases.py``,
which builds release 1.5's runs from the model of the compact part, whose
``BLOCK_ID`` is 0xB1DC0B01. Each case repeats the same locked run as release
1.5's and takes its place in the design description (``REPEATED_RUNS`` in
``compact/design.py``), so the bench keeps its twelve runs. The traffic is
release 1.5's, and the files differ from release 1.5's only where a value
depends on ``BLOCK_ID``:

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - run
     - repeats
     - differs from release 1.5's
   * - ``block_id``
     - ``ring_errors``
     - the eight reads of 0x0042 expect 0xB1DC0B01, and 0x4E23F4FE is written
       to it as the complement
   * - ``reset_sweep``
     - ``ring_reset``
     - nothing but the generator's name in the first line
   * - ``reset_read``
     - ``core_reset``
     - the 42 reads of 0x0042 across a reset, the 42 reads after those
       resets and the last read expect 0xB1DC0B01

The model's tests hold the committed files to the generator's output, check
that each repeats its locked run, and compare them line by line with release
1.5's with only these values changed. The cases of the earlier parts
regenerate byte for byte.

At 909 ps the core clock moves against the ring clock by 1 ps a ring cycle,
against 4 ps at 833 ps, so the reads of ``reset_read`` meet the reset at fewer
phases of the core clock than on release 1.5. Two runs show that the case
still reaches what it was written for. ``make compact-reset-read-fault`` runs
the case without its ``BLOCK_ID`` reads on release 1.4's RTL at 909 ps, and
it fails at the same read as at 833 ps::

   BENCH FAIL ring.hex operation 107 (header 51 address 0022) returned data 00000000, expected 00000f00 (mask ffffffff), status 01

A wrapper around the testbench that counts the edges of ``acknowledge_clk``
with the retimed reset low (a measurement aid, not committed) counted 7 loads
of ``acknowledge_value`` in a reset's first cycle in ``reset_read`` on the
compact RTL at 909 ps, and 11 on release 1.5's RTL at 833 ps, so the reset
branch of R30 is still reached.

At commit b01a030, ``signoff run signoff/blenheim_dpc_compact.toml --only
lock,design,bench -j 2`` passed the bench with 16 of 16 items: all twelve
runs pass on the compact RTL at 909 ps, with ``band_cycles`` 8,501,
``swap_cycles`` 273, ``stripe_start_cycles`` 785 and a pipeline latency of 11
cycles. The design group passed 13 of 14 items and failed only because the
part's flow settings (``compact/config.mk``), which come with its floorplan,
did not yet exist. The lock group found no locked files beside that checkout
and judged nothing, and the compact part's limits file was compared with its
locked copy apart and found equal. The three cases also pass in the simulator
on the synthesized netlist of commit d000297 at 909 ps, with the kit's cell
models and no delays (``tools/check_simulate.sh --netlist``). Coverage and
mutants under ``blenheim_dpc_compact`` run in continuous integration, and the
whole sign-off with the gate-level check in the release run.

Runs of release 1.7
~~~~~~~~~~~~~~~~~~~

The configuration ``blenheim_dpc-reset_read`` has three cases of its own in
``tests/reset_read_1100``, written by ``model/make_reset_read_1100_cases.py``
from the model of release 1.7, whose ``BLOCK_ID`` reads 0 and whose core
period is 909 ps. Each repeats a locked run and takes its place in the design
description, so the bench keeps its twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - run
     - repeats
     - content after the locked run
   * - ``reset_sweep``
     - ``ring_reset``
     - release 1.5's ``reset_sweep``
   * - ``reset_read``
     - ``core_reset``
     - release 1.5's ``reset_read`` without its reads of 0x0042
   * - ``reset_offsets``
     - ``ring_errors``
     - a read of a register (0x0022), a tracker word (0x1038) and a
       statistics word (0x2040), each with a core reset at every core cycle
       around the read's acknowledge, with resets of 32 and 300 cycles

The ring file asks for a core reset only at a ring cycle, 11 core cycles, so
``reset_offsets`` moves the acknowledge instead. A first reset of 32 to 76
cycles, asked for as the read is launched, holds the read until it ends, and
the core then acknowledges 4 cycles later for a register and 9 for a memory
word. A second reset, asked for 6 ring cycles after the first, then begins
at a different core cycle against that acknowledge for each length of the
first. Each length runs twice, because about 1% of clock phases start the
second reset one cycle late. A probe of the acknowledge, the reset and the
ring node's capture (a measurement aid, not committed) measured the second
reset's first edge at every core cycle from 3 before to 41 after the
acknowledge for the register, and from 8 before to 36 after for the tracker
and statistics words, with no gap, at both reset lengths. The ring node takes
the data 22 to 33 cycles after the acknowledge, so every offset at which the
fault of releases 1.1 to 1.4 can occur is reached. Release 1.5's
``reset_read`` reaches about two offsets in eleven, and ``reset_sweep`` none
within 60 cycles of an acknowledge.

``make reset-read-1100-fault`` runs ``reset_offsets`` on release 1.2's RTL at
909 ps through release 1.5's fault recipe, and passes only on a read of a
nonzero value answered 0x01 with data 0::

   BENCH FAIL ring.hex operation 258 (header 51 address 0022) returned data 00000000, expected 00000f00 (mask ffffffff), status 01

``make test-reset-read-1100-fault`` shows that the same check fails on
release 1.7's RTL, where the run passes. Both run in continuous integration.
In run 45, ``signoff run signoff/blenheim_dpc-reset_read.toml`` passed the
bench with 16 of 16 items, covered 978 of 978 lines and 414 of 414 branches,
caught 27 of 30 mutants and 19 of 20 in control logic, and passed the
gate-level check with 24 of 24 items.

Testbench
---------

The testbench (``tb/blenheim_dpc_tb.sv``, top ``blenheim_dpc_tb``) holds one
instance of the block with its default parameters and runs the case files of
the run named by ``+test=NAME``. ``clk`` runs at the period given by
``+period_ns`` (0.909 ns in sign-off), and ``ring_clk`` at 10 ns from an offset
of 3.217 ns, so the two clocks drift against each other. ``ring_node_id`` is 5
and the scan inputs are held at 0. The file list ``tb/bench.f`` names the RTL,
the memory models, a behavioural model of the clock gate cell for plain
simulation (sign-off brings its own cell models) and the bench.
``tb/run_bench.sh`` builds the bench with Verilator and runs every run that
design.json lists, or the runs given on its command line. It builds in
``build/tb_verilator``, or in the folder that ``BENCH_BUILD`` names. The
simulator takes the same file list (see tools/).

The memory models (``tb/models/``) also serve the gate-level runs of sign-off
and the project's own checks. Their read ports behave as the kit's own models
do wherever those define the data: a read gives the word from the edge that
samples it, and a write gives the old word of its address. In a cycle without
an access the kit's model gives unknown read data. The models invert the word
at the first such edge instead and hold it, so a run fails if the RTL uses read
data later than the cycle after the access. Writes store the new word, where
the kit's model ORs it into the old one.

A run goes through these steps:

1. Both resets are asserted from time zero, ``rst_n`` for 1,000 core cycles
   and ``ring_rst_n`` for 3 ring cycles.
2. In the first ring cycle after the ring reset, while the core is still in
   reset, the bench sends a packet for node 10, a packet for node 5 with
   command 3 and a read of node 5. The first two must pass unchanged and the
   read must be answered 0x04.
3. After the core reset, the registers of the four contexts, ``GLOBAL_STATUS``
   and the unmapped address 0x003F are read and compared with their reset
   values.
4. ring.hex, control.hex and beats.hex then run as the case format describes.
   The input stream starts when the leading operations with ``after_beat`` 0
   have completed, and the run fails if they did not write ``COMMAND`` bit 0
   and wait for the clear.
5. When a core reset came during the run, every configuration register that
   no packet has written since shortly before that reset is read again after
   the last ring operation and compared with its reset value.
6. The run ends 200 cycles after the output stream, the ring operations and
   the control operations have all finished, and prints its figures and
   ``BENCH PASS``.

A beat that starts a band waits for its switch command, then, after a core
reset, for the ring operations that the resume marker names, and then for its
gap. The switch command for the next band is raised with the first beat of the
current band, so it stays pending through the band's input gaps and its
drain. A repeat word sends the previous beat again, gap and markers included,
and never raises a switch.

The bench counts rows as 128 accepted beats (512 over its ``LANES``
localparam, which must equal the block's default), as the block does, and
never ends a row on ``s_raw_tlast``, since a case may move it. An end-of-band
beat that is not the last beat of a row by that count fails the run, which
catches case files written for another lane count.

The ring driver sets ``ring_in_data``, ``ring_in_ctrl`` and ``ring_rst_n`` 1 ns
after each ``ring_clk`` edge, one byte a cycle. The node takes a byte only if
``ring_rst_n`` was high at the edge before the one that samples the byte, so
the operation after a ring reset pulse starts one cycle after ``ring_rst_n``
rises. A read for node 5 carries the complement of its expected data, so a
node that does not fill in its answer cannot pass the data check.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - rule
   * - output stream
     - Every accepted beat equals the next expect.hex word in ``tdata``,
       ``tuser`` and ``tlast``. A beat after the last word, or where a resync
       marker waits, fails the run. A missing beat stops it on the watchdog.
   * - unknown values
     - ``m_rgb_tvalid``, ``s_raw_tready`` and ``switch_ready`` from the second
       ``clk`` edge on, ``ring_out_ctrl`` from the second ``ring_clk`` edge on.
   * - core reset
     - ``s_raw_tready``, ``switch_ready`` and ``m_rgb_tvalid`` are low in every
       cycle that follows an edge at which ``rst_n`` was sampled low.
   * - switch order
     - ``s_raw_tready`` is low from an accepted end-of-band beat or a core reset
       up to the edge that accepts the switch. ``switch_ready`` is low from an
       accepted switch until the last output beat of its band has been taken.
   * - pipeline latency
     - At most 48 cycles from the accepted input beat that completes an output
       beat's window to the first cycle of that beat's ``m_rgb_tvalid``,
       measured while no earlier beat waits in the output queue.
   * - ring bytes
     - Each byte leaves 16 ring cycles after the node took it, with its
       ``ring_out_ctrl``. Header and address bytes come back unchanged, and so
       does the whole packet for another node, another command or a status
       byte other than 0xA5. Data and status of node 5's answers are compared
       as the check flags say.
   * - ring reset
     - ``ring_out_ctrl`` is low in every cycle that follows an edge at which
       ``ring_rst_n`` was sampled low, and ``ring_out_data`` is zero from the
       cycle after that until the bytes taken after the reset come out.
   * - watchdog
     - Nothing may stand still for 20,000 core cycles, and a run may not take
       longer than a limit sized from its case files.

The beat that completes the window of the output beat with first column ``c``
is the input beat, in the row two below the centre row, that carries stripe
column ``c + LANES + 3``. At four lanes it is the third beat of the row for the
first output beat of the row.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - figure
     - measured as
   * - ``band_cycles``
     - Mean number of cycles between the accepted first beats of two
       consecutive bands, over the intervals that end at a continuing band and
       have no input gap, hold or back-pressure. The workload needs at least
       eight.
   * - ``swap_cycles``
     - Largest number of cycles from an accepted switch into a continuing band
       to the first cycle of valid of the band's first output beat, over the
       switches after which no input gap, hold or back-pressure came before
       that beat.
   * - ``stripe_start_cycles``
     - The same for switches into the first band of a stripe.
   * - ``pipeline_latency_cycles``
     - Largest pipeline latency of the run.
   * - ``idle_start_ns``, ``idle_end_ns``
     - The longest input gap of the idle run.
   * - ``quarter_start_ns``, ``quarter_end_ns``, ``workload_start_ns``,
       ``workload_end_ns``
     - The first and the last accepted output beat of the run.

Runs whose switches all meet an input gap before their first output beat
(idle and quarter) print no switch figures. With ``+verbose`` the bench prints
the latency of every switch and whether it counts. figures.txt is not read.

Results
-------

All figures below come from commit 6c8134a, at four lanes. The sign-off
command (signoff 1.6d) ran each group in its own run and output folder:

.. code-block:: sh

   signoff run signoff/blenheim_dpc.toml --only lock,design,bench --out OUT/signoff_bench -j 4
   signoff run signoff/blenheim_dpc.toml --only coverage --out OUT/signoff_cov -j 4
   signoff run signoff/blenheim_dpc.toml --only mutants --out OUT/signoff_mut -j 4

They took 80 s, 85 s and 484 s of wall time. The first reported 24.9 s of
simulation for the twelve runs together, against a limit of 40 s.

Testbench runs
~~~~~~~~~~~~~~

The table gives each run in Verilator 5.046 (``tb/run_bench.sh``, one run at
a time). The simulator gave the same verdicts and figures for all twelve runs.
The pipeline latency is 11 cycles in every run. A ``swap_cycles`` of 15 is a
switch to the same context, and a ``stripe_start_cycles`` of 527 is the first
switch after a reset, which moves no data.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 64

   * - run
     - result
     - time (s)
     - figures
   * - ``workload``
     - pass
     - 3.7
     - ``band_cycles`` 8,501, ``swap_cycles`` 273, ``stripe_start_cycles`` 785
   * - ``idle``
     - pass
     - 0.4
     - idle window 11,716 to 17,169 ns
   * - ``quarter``
     - pass
     - 0.7
     - window 13,578 to 26,622 ns
   * - ``defects``
     - pass
     - 1.6
     - ``stripe_start_cycles`` 785
   * - ``learning``
     - pass
     - 1.5
     - ``stripe_start_cycles`` 785
   * - ``statistics``
     - pass
     - 1.2
     - ``stripe_start_cycles`` 785
   * - ``stripes``
     - pass
     - 1.2
     - ``swap_cycles`` 273, ``stripe_start_cycles`` 785
   * - ``backpressure``
     - pass
     - 0.6
     - no switch figure, since an input gap or back-pressure comes before
       the first output beat of every band
   * - ``core_reset``
     - pass
     - 0.8
     - ``swap_cycles`` 15, ``stripe_start_cycles`` 785
   * - ``ring_reset``
     - pass
     - 0.6
     - ``swap_cycles`` 15, ``stripe_start_cycles`` 527
   * - ``ring_errors``
     - pass
     - 0.5
     - ``stripe_start_cycles`` 527
   * - ``saturation``
     - pass
     - 3.9
     - ``band_cycles`` 8,243, ``swap_cycles`` 15, ``stripe_start_cycles`` 527

Coverage
~~~~~~~~

The twelve runs together reach 978 of 978 lines and 414 of 414 branches of the
RTL (100%, bar 90%). No code is excluded, and the sign-off configuration has
no ``[[coverage.exclude]]`` entry.

The last two branches (``config_registers``, a request that falls while the
access is in decode or in its access cycle) need a request that the core sees
for only one or two cycles. That happens only when a core reset ends just
before a ring reset takes the request away, which ``ring_errors`` now does with
core resets of 38 to 41 cycles. The lengths of 39 and 40 cycles reach the two
branches. The clocks drift by about 1 ps a ring cycle, so a later change to
the operations before them can move the hits by a cycle, which the sweep
allows for. If coverage drops below 100%, these two branches are the first to
check.

Mutants
~~~~~~~

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
     - result
     - also drawn and replaced
   * - all modules
     - 27 of 30
     - 26 of 30
     - pass
     - 1 set aside (a context memory address bit)
   * - control logic
     - 19 of 20
     - 14 of 20
     - pass
     - 1 proved equivalent, 1 set aside

The statistics memory with its clock inverted (number 15) survived while the
memory models held read data between accesses, because the word then arrived
half a cycle early and stayed valid until it was taken. With the read data
inverted at the first edge without an access, ``ring_reset`` catches it.

No test can catch the four survivors, because the change does not reach any
output under legal input:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - number
     - change
     - why no output changes
   * - 14
     - write enable of line buffer 1 stuck at 1
     - The port registers hold the last address and word, so the extra writes
       store the same word again. Before the first write they store zeros in
       word 0, which the memory already holds when a run starts.
   * - 21
     - the clock gate of lookup entry 59 (even table) no longer opens during
       reset
     - The entry has no reset. The prefetch scan writes all 64 entries before
       a row reads them, and the first row after a reset starts a stripe and
       reads no entry.
   * - 24
     - the match registers of the tracker also load during a scan that only
       builds a table
     - Only the prefetch scan of a switch builds without applying. Every
       scan that applies a queue clears these registers at its start and
       rewrites them before its learning slots.
   * - 108
     - the statistics read-data register also loads in the cycle after a
       write
     - It then takes the old word of the written address, but the row-end
       addition and the ring read use the register only after a read has
       loaded it again.

The sign-off of release 1.2 draws the mutants from the patched RTL, in which
each memory wrapper holds the clock gates of its pins. Its runs 20 and 21
caught 27 of 30 and 19 of 20 with the same four survivors. Number 14 now ties
the line buffer's ``wen_in`` pin high behind the write clock gate, which still
opens only on a real write, so the stuck enable never reaches the memory. The
testbench passes on the patched RTL and on the ECO's netlist (sign-off
``bench`` and ``gatesim``) unchanged, with the figures of release 1.1.

The sign-off of the 1.2 GHz part (configuration ``blenheim_dpc_1200``, run
25) runs the locked testbench, coverage and mutants on the speed grade's RTL
at 833 ps. Every run passes with the figures of release 1.2 (band 8,501, swap
273, latency 11 cycles), on the RTL and on the final netlist. Coverage is
1,016 of 1,021 lines and 400 of 403 branches (99.51% and 99.26%). The three
branches left are the two of ``config_registers`` described under Coverage
and one of ``ring_node`` (``read_reset_seen || !core_ready``): all three need
a core reset that ends at a chosen point of the ring clock, and the reset
lengths that ``ring_errors`` sweeps reach them at 909 ps but not at 833 ps.
The testbench and its cases are locked at release 1.1, so the sweep was not
widened. The mutants give 27 of 30 and 19 of 20, with the same four survivors.

Under release 1.4's configuration, with ``reset_sweep`` and ``block_id`` in
place of ``ring_reset`` and ``ring_errors``, coverage of the patched RTL at
833 ps is 1,021 of 1,021 lines and 403 of 403 branches. Release 1.3's RTL with
``reset_sweep`` in place of ``ring_reset`` gives the same, so the sweep alone
closes the three branches (see Runs of release 1.4). The mutants of the
patched RTL give 27 of 30 and 19 of 20, with the same four survivors.

Open items
~~~~~~~~~~

None of the three checks misses its bar. The testbench does not cover the
items listed at the end of Runs.

A read whose address is sent one or two ring cycles before a core reset starts
is answered 0x01 with data 0. This was seen on the RTL of releases 1.1 and 1.2
at 909 ps and on the 1.2 GHz part's RTL, with and without ``BLOCK_ID``, at
833 ps. The core
has raised its acknowledge when the reset clears ``acknowledge_value``, and the
ring node takes the data only after its synchronizer, two ring cycles later.
The interface specification allows 0x04 or the access performed after the
reset, so no case sends such a read.
