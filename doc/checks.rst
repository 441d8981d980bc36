Project checks
==============

The sign-off command measures most targets of the block. The checks described
here cover the rest: the four-state reset behaviour, equivalence of the
layout's netlists with the RTL, scan shift through every chain, the idle and
partial-load power ratios, the SLVT share, the share of gated registers and
the hand-off views.
Each is a short script under ``checks/`` whose last line is
``PASS name: figure`` or ``FAIL name: figure (limit)``, and which exits
non-zero on a fail. A check whose
input is missing, whose tool stops, or whose output cannot be read prints a
``FAIL`` line with ``not run`` and the reason.

The targets are in ``checks/checks.mk``, which the top Makefile includes. The
commands of the simulator, the equivalence checker and the layout tool are
taken from ``tools/checks.mk``. Work files go to ``build/checks/``.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - input
     - limit
   * - ``check-xprop``
     - ``xprop.py``
     - RTL and synthesized netlist
     - no unknown control output
   * - ``check-equiv``
     - ``equivalence.py``
     - synthesized netlist and placed database
     - proved equal
   * - ``check-scan``
     - ``scan_shift.py``
     - placed database and the stitch record
     - every chain shifts by its length
   * - ``check-power``
     - ``power_ratio.py``
     - final netlist, database and SPEF
     - idle 15%, quarter 40% of the workload, at SS and at TT, for the
       standard cells and, with ``--memories counted``, for the whole block
   * - ``check-vt``
     - ``vt_share.py``
     - final netlist
     - SLVT at most 32% of the cells
   * - ``check-gating``
     - ``clock_gating.py``
     - final netlist
     - at least 95% of the registers behind a clock gate and, with
       ``--memory-clocks 14``, every memory clock pin
   * - ``check-tracker-clear``
     - ``tracker_clear.py``
     - RTL files (``TRACKER_CLEAR_RTL``, ``rtl/`` by default)
     - no word of the tracker memory left uncleared
   * - ``check-capture-gap``
     - ``capture_gap.py``
     - release 1.5's RTL (``build/reset_read/rtl``)
     - at core resets of 32 cycles or more, no capture of the ring node's
       read data within one core period of a change of
       ``acknowledge_value``, and every captured word its acknowledge's

``check-xprop-final``, ``check-equiv-final``, ``check-scan-final`` and
``check-tracker-clear-final`` run the same checks on the final netlist. Release 1.1 runs ``check-power`` and
``check-gating`` as they are. Release 1.2 adds ``--memories counted`` to the
power check (``POWER_FLAGS``) and ``--memory-clocks 14`` to the gating check
(``GATING_FLAGS``), which hold the memories to its limits. ``make test-checks`` runs the tests in
``tests/checks/``, which give each script a sound input that must pass and a
broken or missing one that must fail. Their small sample inputs are in
``tests/cases/checks/``.

Four-state reset
----------------

The testbench ``blenheim_dpc_reset_tb`` instantiates ``blenheim_dpc`` with the
memory models of ``tb/models/``, drives every input to a quiet value and runs
``clk`` at 909 ps and ``ring_clk`` at 10 ns. Every register and memory starts
unknown. Both resets are held low for 8 ring cycles (about 88 core cycles) and
then released, the ring reset first.

Sampling starts after the resets have been low for 4 ring cycles and goes on
for 640 core cycles after ``rst_n`` rises. In the middle of every ``clk``
cycle ``s_raw_tready``, ``switch_ready``, ``m_rgb_tvalid``, ``m_rgb_tlast`` and
``m_rgb_tuser`` must be 0 or 1, and ``m_rgb_tdata`` too while
``m_rgb_tvalid`` is high. ``ring_out_ctrl`` is sampled in the middle of every
``ring_clk`` cycle. The check needs at least 600 core and 50 ring samples.

In the RTL run, ``ICGx1_ASAP7_75t_L`` is replaced by a behavioural model in
``checks/models/`` (a latch that is open while the clock is low, and an AND
gate). A netlist runs with the kit's cell models and without timing. The kit
ships them under RVT names only, so ``cell_models.py`` writes renamed copies
for the LVT and SLVT cells into the build folder at run time.

The negative test is the case of finding R8: a valid register whose clock
gate opens on input data alone stays unknown through the reset.

Equivalence
-----------

The reference is the RTL, written as a flat netlist of word-level cells with
``scan_out`` removed. The candidate is a copy of the layout's netlist in which
``scan_out`` is no longer a port. A placed or final database is first written
out as a netlist without taps, fill and decaps. The check runs with:

- both clocks listed, and the glitch rule off, as it must be with two clocks
- ``scan_en`` held at 0
- the stage netlists of synthesis as hints
- an unknown value in the reference taken as any value, when the reference
  holds reads that can pass the end of an array (the statistics unit has two)
- a budget of 2,400 s

Only a proof passes. A run that ends without an answer fails.

Scan shift
----------

The stitch step records each chain as ``scan stitch: chain N has M flops`` in
the log of global placement. The check first compares the number of scan
flops in the netlist with the sum of the chain lengths. The testbench
``blenheim_dpc_scan_tb`` then holds ``scan_en`` at 1, drives ``clk`` and
``ring_clk`` together at 5 ns, and shifts a 32-bit maximal-length sequence
into all 16 chains for the longest chain plus 256 cycles.

For each chain the script looks for the one delay and polarity under which
every known output bit equals an input bit. It must be exactly the recorded
length, and inverted when the length is odd, because ``SDFH`` has only ``QN``
and the stitch adds no inverter.

Power ratios
------------

The ratios compare the standard-cell power of two light loads with that of
full load, on the final netlist and with extracted parasitics. Three bench runs
give the activity:

.. list-table::
   :header-rows: 1

   * - run
     - load
     - window
     - window on the final netlist
   * - ``workload``
     - four contexts in rotation, 12 bands of 64 rows, input always valid,
       output always ready
     - first to last output beat
     - 28,755 to 120,734 ns
   * - ``idle``
     - one context, 6,000 cycles without input before a stripe of 8 rows
     - the longest gap in the input
     - 11,716 to 17,169 ns
   * - ``quarter``
     - one context, two bands of 16 rows at 25% input duty
     - first to last output beat
     - 13,578 to 26,622 ns

Each run prints its window (``FIGURE workload_start_ns`` and
``workload_end_ns``, and likewise for the others). The workload's window
leaves out the clear sweep and the configuration ahead of the band stream.
Each run is simulated on the final netlist without timing, once to read its
window and see ``BENCH PASS``, and once more to record the activity of that
window alone. The
activity file must cover the window within 1%. The simulator records nets, so
``pin_activity.py`` gives every cell pin the activity of its net. The activity
does not depend on the corner, so each run is simulated for one activity file,
which both corners read.

Power is reported by the layout tool, in a session of its own for each corner
and run. Every session reads the final database, ``constraints/func.sdc`` with
propagated clocks, the final SPEF and the run's activity file.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - memories
   * - slow (0.63 V, 100 C), where the requirements state the targets
     - ``asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*``
     - typical views, so their figures are estimates
   * - typical (0.7 V, 25 C), where the sign-off command reports power
     - ``asap7sc7p5t_*_{L,R,SL}VT_TT_nldm_*``
     - typical views

The kit's extraction rules (``rcx_patterns.rules``) hold one corner only, so a
slow and a fast extraction of this layout are the same. The sign-off command's
own SS, TT and FF extractions of run 15 are identical files. The final SPEF of
the flow is therefore the slow extraction and the typical one, and both corners
read it.

A pin counts as annotated when the power is computed with activity of its own
from the file. The share is taken over every connected signal pin of a library
cell, clock pins included, and must be at least 95% for each run at each
corner. The pins of the ungated clock tree take the clock's own activity and
count as not annotated (109 of 203,018 pins), which changes no figure because
those nets toggle at the clock's rate.

Standard-cell power is the sum of the clock, sequential and combinational
groups. The memories form the macro group. Whole-block power is the report's
total, memories included, and is an estimate because the memories have
typical views only.

.. list-table::
   :header-rows: 1

   * - ratio, at each corner
     - limit
     - judged
   * - idle over workload, standard cells
     - 15%
     - always
   * - quarter over workload, standard cells
     - 40%
     - always
   * - idle over workload, whole block
     - 15%
     - with ``--memories counted``
   * - quarter over workload, whole block
     - 40%
     - with ``--memories counted``

Release 1.1 leaves the memories' clock pins running on every cycle, so its
whole-block ratios are printed but not judged. Release 1.2 gates them and runs
the check with ``--memories counted``.

The check fails when a judged ratio misses at either corner, when the
annotated share of any run at any corner is under 95%, and when a report, a
group row, a figure, the pin count, the window or the list of libraries is
missing or cannot be read. A report that read libraries of another corner, or
whose groups do not add up to its total, fails as unread.

Memory clocks
~~~~~~~~~~~~~

Each run's activity file also gives the activity of the 14 memory clock pins
(``rclk`` and ``wclk`` of each ``fakeregfile``, ``clk`` of each ``fakeram``),
found by their masters in the final netlist. For each pin, the net on the pin
and the net on its port's enable (``ren_in``, ``wen_in`` or ``ce_in``) are
taken by the netlist's own names, and ``RUN.clocks`` records the pin net's
toggle count and the enable net's time at 1 and at X within the window.

.. list-table::
   :header-rows: 1

   * - figure
     - from
   * - cycles in the window
     - window length over the 0.909 ns period
   * - clocked cycles
     - rising edges at the pin, half the pin net's toggles rounded up
   * - enable high
     - the enable net's time at 1 over the period

Release 1.1 clocks every pin on every cycle of the window. A gate that opens
on the port's enable clocks the pin only in the cycles with the enable high,
so on release 1.1 the enable-high figures estimate the clocked cycles of the
gated design. An enable that is unknown for part of the window is noted
beside its pin. The check fails when a run's ``RUN.clocks`` is missing, holds
a line that it cannot read, lacks one of the 14 pins or gives one twice, or
has another window or other pins than the power reports.

The tests read release 1.1's reports and memory clock activity, typed in from
its power check. They pass as release 1.1 is checked and fail with
``--memories counted``, at 67.0% idle and 78.2% quarter of the whole block at
TT. Broken activity files fail as not run.

For each corner and run, ``build/checks/power/CORNER/RUN.report`` gives the
power of each group split into internal, switching and leakage power, the
standard-cell and whole-block totals, the annotated share, the four ratios of
that corner and the run's memory clock table. The layout tool's own output is
beside it in ``RUN.power``. The check prints a summary table of all six
reports and the memory clock table of each run ahead of its ``PASS`` or
``FAIL`` line.

Comparison with the sign-off power group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's power group reports the whole block at the typical
corner (figure ``power_mw``). Its memory figure adds the specification's
estimated memory power to each memory's Liberty power (2.2 mW for each context
memory, 1.3 mW for the statistics memory, 0.9 mW for each line buffer and for
the tracker memory, 14.6 mW in all). The check's figures are standard-cell
power only, at the slow and the typical corner, and its memory figures are
Liberty power alone.

Until commit e985d38, the sign-off configuration averaged over the whole
workload run (143,967 ns, the clear sweep and the configuration included). Run
15 (commit 17ac022) then gave 71.9 mW with 57.5 mW of memories, about 14.4 mW of
standard cells, against the check's 21.90 mW. The configuration now sets the
window of the power run to ``workload_start_ns`` and ``workload_end_ns``, the
check's window. On the layout of run 15, with that window, the two agree
within 0.9%:

.. list-table::
   :header-rows: 1

   * - group, TT, mW
     - sign-off power group
     - the check
     - the check's activity with the sign-off parasitics
   * - clock
     - 5.035
     - 5.113
     - 5.035
   * - sequential
     - 10.835
     - 10.867
     - 10.801
   * - combinational
     - 5.921
     - 6.001
     - 5.897
   * - standard cells
     - 21.791
     - 21.981
     - 21.734
   * - memories, Liberty
     - 42.945
     - 42.954
     - 42.945
   * - memories, the specification's estimates
     - 14.600
     - not added
     - not added
   * - whole block
     - 79.336 (``power_mw``)
     - 64.936
     - 64.678

The remaining 0.19 mW has two causes. The sign-off command extracts its own
parasitics from the DEF, with 60.42 pF of net capacitance in all, while the
flow's final SPEF holds 66.03 pF. Read with the sign-off command's SPEF, the
check's activity gives 21.73 mW and exactly the sign-off clock power. The last
0.06 mW lies wholly in the 25,375 cells that have a pin at an unknown value for
some of the window in the check's four-state simulation. The other cells agree
with the sign-off figures within 0.01 uW in all. 5,154 of the 57,315 nets are
unknown over the whole workload window, so the activity file gives them no
time at 0 or 1. They come from 2,571 of the 11,942 registers, which hold no
known value in the run (2,304 of them in the slots of the RGB output buffer,
which stays empty while the output is always ready, and most of the rest in
the tracker's queue and match registers). The sign-off simulation starts them
at random values, which changes the state-dependent internal power of those
cells.

SLVT share
----------

The share is the number of cells whose master ends in ``_SL`` over all
standard cells of the final netlist (or DEF). Taps, fill, decaps and the
memories are not counted. The limit is 32%.

Clock gating
------------

The script reads the final netlist as one flat module and follows the clock
pin of every register (``SDFH`` and any other flip-flop or latch of the kit)
back through buffers, inverters and ``ICG`` cells to a clock port. A register
is gated when at least one ``ICG`` lies on that path. A register whose clock
reaches anything else, such as a logic gate or an undriven net, fails the
check, as does a netlist with a statement it cannot read or with no registers.
Registers are assigned to units by the top-level instance in their name, and
the two top-level reset registers form a row of their own.

Ahead of its result line the check prints a table by unit (registers behind a
gate, behind two gates, all registers, share) and lists the ungated registers
by group with their clock port. The reason for each ungated group is given in
the specification, under *Clock gating*.

The check also follows every memory clock pin (``rclk`` and ``wclk`` of each
``fakeregfile``, ``clk`` of each ``fakeram``, found by master and never by
instance name) back through buffers and inverters. The pin is behind a gate
when that path ends on the ``GCLK`` of an ``ICG`` cell. The gate's test
enable must then reach the ``scan_en`` port through buffers and an even number
of inverters, as the scan enable's buffer tree has them, and its clock must
reach a clock port. The check prints ``memory clock pins: N of M
behind a gate`` and lists every ungated pin and every gate whose test enable
is tied, undriven or driven by other logic.

With ``--memory-clocks COUNT`` these become requirements. The check then fails
unless the netlist has exactly COUNT memory clock pins, each behind a gate
whose test enable comes from ``scan_en`` and whose clock comes from a clock
port. Without the option the count is reported and changes no verdict, as in
release 1.1, whose 14 memory clock pins are driven by leaf buffers of the
register tree and none is behind a gate.

The tests read a small netlist with 14 memory clock pins behind gates, one of
them ahead of a leaf buffer, which passes. The same netlist with the leaf
buffers of release 1.1 passes without the option and fails with it. With the
option, the check also fails one pin left on its buffer, a test enable tied
low, undriven, taken from a port other than ``scan_en`` or turned over by a
single inverter, and a memory clock trunk driven by logic. A test enable
through an inverter pair passes.

Tracker clear
-------------

The ring's clear command (bit 0 written to the command register at 0x0040)
starts a sweep that writes zero to each of the 256 words of the tracker
memory, one word a cycle, while ``clear_busy`` is high. The testbench
``blenheim_dpc_tracker_clear_tb`` sets every word of the memory model to all
ones, applies both resets as the four-state reset check does, and sends the
clear command as a ring write packet. It then reads the global status register
(0x0041) over the ring until its clear bit is low, so that both sweeps have
ended, and waits 200 more core cycles with no traffic, so that every clock
gate of the tracker has closed. A packet that returns a status other than done
is sent again, up to 20 times. Finally the testbench reads the model's array
through its hierarchical name, ``tracker.memory.memory``, which a flat netlist
keeps as an escaped instance name.

The check passes only if all 256 words are zero. Otherwise it reports the
number of uncleared words and the first eight addresses with their contents. A
sweep that is still busy after 100 status reads, and a packet that never
completes, fail the check. The RTL and netlist runs are set up as in the
four-state reset check.

The hazard is that of the tracker memory's enable gated by the tracker unit's
own clock gate enable. The last clear write (word 255) is set up on the edge
at which ``clear_busy`` falls, and the unit's gate is closed on the next edge,
when the memory would take the write. The tests pass ``rtl/`` and release
1.2's patched RTL, and fail the patched RTL with
``tests/checks/tracker_enable_gated.patch`` applied, which ANDs the enable of
the ``sram_tracker`` instance with ``unit_active``, with word 255 uncleared.
``check-tracker-clear-compact`` runs the check on the compact part's RTL, where
at commit f4b6672 it left 0 of 256 words uncleared. The compact RTL adds no
way to fail, so the same tests serve it.

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/flow/views``
and then runs ``views.py`` on them. The script reads every view with a tool
that takes it: the GDS in KLayout, the LEF and the DEF in the layout tool,
each timing model in the layout tool's timer, and the netlist linked to the
PDK's cells with both SPEF files and the constraints of each mode. The layout
tool runs ``read_views.tcl`` once for each reading and lists what it found,
and the script compares the lists.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``blenheim_dpc.gds``, ``blenheim_dpc.lef``, ``blenheim_dpc.def``
   * - timing models
     - ``blenheim_dpc_func_slow.lib``, ``blenheim_dpc_func_fast.lib``,
       ``blenheim_dpc_shift_slow.lib``, ``blenheim_dpc_shift_fast.lib``
   * - netlist and parasitics
     - ``blenheim_dpc.v``, ``blenheim_dpc_slow.spef``,
       ``blenheim_dpc_fast.spef``
   * - constraints
     - ``func.sdc``, ``shift.sdc``

Each timing model must hold one library named as its file and the cell
``blenheim_dpc``. The rules below apply in this order, and the first one that
is broken gives the ``FAIL`` line.

.. list-table::
   :header-rows: 1

   * - rule
     - fails when
   * - ports
     - the LEF, the DEF or a timing model lacks a port of the netlist, has a
       port that the netlist lacks, or gives a port another direction, or the
       GDS lacks the label of a port or supply pin
   * - outline and pins
     - the LEF or GDS outline differs from the DEF's die by more than 1.5 nm,
       a pin lies on another layer or edge in the LEF than in the DEF, or the
       supply pins differ in name or layer
   * - keep-out in the LEF
     - any obstruction, signal pin or supply pin of the LEF, on any layer,
       overlaps the keep-out with some area, or the LEF's obstructions leave
       part of the outline outside the keep-out open on a layer that the DEF
       blocks
   * - keep-out in the GDS
     - the GDS holds a shape, or a label, inside the keep-out on any layer
       other than the cell boundary (235/0)
   * - parasitics
     - a driven net with a load has no parasitics in either SPEF file
   * - constraints
     - a mode's constraints define no clock
   * - shift models
     - a bit of ``scan_in`` has no setup or no hold check, or a bit of
       ``scan_out`` has no arc
   * - func models
     - a bit of ``s_raw_tdata`` has no setup or no hold check

The keep-out is the union of the DEF's routing blockages, which the floorplan
places on M1 to M9 over the north-east corner of the die. A shape that only
touches its edge is allowed, so the abstract can obstruct the rest of the
block with rectangles that end on the keep-out. The GDS is searched with a region query
over the keep-out through the whole hierarchy. The boundary layer is exempt
because the block's own boundary covers the whole die.

The arcs are read from the Liberty text by the script itself, with the pins of
a bus taken either from its ``pin`` groups or, where it has none, from its bus
type. The shift models are written from ``constraints/shift.sdc`` with
``scan_en`` held at 1, so a shift model without the scan arcs is one of a
block whose chains are not stitched, or one written in the wrong mode.

The check also fails when a view is missing, when a reading stops, warns or
lists a line that the script does not know, when a model holds no library
named as its file, and when the Liberty text holds anything that is no
Liberty statement or gives no pin of the cell.

The flow's GDS merge reads the DEF's placement blockage onto a layer that the
PDK's layer map does not name, and numbers it 31/0, so the merged GDS holds a
rectangle over the keep-out that no mask uses. The views step writes the
hand-off GDS without the top cell's shapes on such layers
(``flow/handoff_gds.py``), and the sign-off reads that GDS. Nothing else of
the merged GDS changes.

Abstract in a chip
------------------

``make abstract-trial`` reads the abstract as a chip uses it. In a chip 40 um
larger than the block in each direction, it fixes the block, fixes a
14 x 14 um stand-in for the thermal sensor exactly on the keep-out, and routes
one net from a port on the chip's north edge to the sensor's pin with the
router. It fails when any shape of the block lies in the keep-out, when a
shape of the sensor lies on an obstruction of the block, when the net's wire
does not join the port to the pin, when the router reports a violation, or
when a wire lies over the block outside the keep-out. The placement check is
run and reported but not judged, because it reports the sensor's overlap of
the block's rectangular footprint for every abstract. The runs and their
results are in ``runs/abstract_trial.rst``. The tests run it on a sample
abstract with the keep-out open, which passes, on the same abstract with each
layer obstructed over the whole outline as release 1.0 wrote it, which fails,
and on a missing abstract.

Abstract against release 1.1's
------------------------------

The chip has integrated release 1.1's abstract, so release 1.2's must give it
nothing new to place or route around. ``make eco-abstract-compare`` reads both
LEF abstracts and compares their class, origin, size and symmetry, each pin's
direction, use and shapes (layer and rectangle, to 0.1 nm), and the set of
obstruction shapes. It fails on any difference, on a pin that is missing or
new, on a line of the macro that it cannot read, and on a missing abstract.
The tests pass two equal abstracts and fail a moved pin shape, a changed
direction, a renamed pin, a changed obstruction, a new size, an unread line
and a missing file.

The release 1.2 targets also run the other checks on the ECO's layout:
``eco-check-layout``, ``eco-check-equiv`` (against the patched RTL, with the
stages of its synthesis), ``eco-check-scan``, ``eco-check-xprop``,
``eco-check-power`` (with ``--memories counted``), ``eco-check-vt``,
``eco-check-gating`` (with ``--memory-clocks 14``), ``eco-clock-report``,
``eco-abstract-trial`` and ``eco-margins``, the margins report of the ECO's
run record. Their work files go to ``build/checks_eco/`` and ``build/eco/``.

Spare cells and the speed grade's checks
----------------------------------------

The 1.2 GHz part carries spare cells, and ``speed/spares.py`` lists them from
a DEF into a table (name, master, position in um, cluster) for the hand-off
views. It reads the DEF's nets to tell used spares from free ones. A free
spare has every input on a tie cell's net (the flop's clock on ``clk``) and
its output open. A used spare drives a net with its output. An input with no
net, or a spare that has an input off the tie but drives nothing, fails the
check. The check passes only if the free spares make up 0.8% to 1.5% of the
placed standard cells, since they are what is left for later metal fixes, and
every cluster holds each kind (NAND2, NOR2, inverter, buffer, AOI21, OAI21,
AO22, scan flop and its tie cell).

Once a spare is used, the table gains three columns: the state (``used``,
``free`` or ``tie``), the net that a used spare drives, and the inputs that
stay on the tie. An input left on the tie is correct only where the function
needs it low (an AOI21 with ``B`` held low acts as a NAND2), so it is listed
for review rather than failed. The used and free spares are then also printed
by kind and by cluster, with the clusters that are wholly free and the net of
each used spare. With every spare free, as in release 1.3, the table and the
result line are as before (``612 spares in 51 clusters, 1.13% of 54042 placed
standard cells`` on run 26's DEF, with the table equal to that run's view byte
for byte).

Its tests fail a cluster without its flop or its multiplexer, 0.60% and 1.77%
of spares, a missing DEF and a DEF without nets. With four spares used in two
of four clusters they count 4 used and 44 free and list the inputs left on the
tie. They fail 24 free spares (0.59%) after two clusters are used, a spare
with an input off the tie and its output open, and an input on no net. The
scan checks leave the spare flops, which are on no chain, out of their flop
counts by name (``spare_``).

The layout check takes ``--outline-of`` a reference layout, for a part that
keeps another's outline: the die and core must then equal the reference's,
and the utilization at the floorplan is only reported. The CI flow step's
test (``tests/layout/test_outline_of.py``) sees it fail against a reference
die one row pitch taller.

The power check takes the core period of its bench runs (``--period-ns``) and
can hold named memory clock pins to no clock edge in the ``idle`` run
(``--idle-unclocked``). Its tests pass a tracker pin with no edge, and fail one
with 5,999 edges and a pattern that matches no pin.

The speed grade's targets run every check of release 1.2 on its layout:
``speed-check-layout`` (with ``--outline-of`` release 1.1's final DEF),
``speed-check-equiv`` (against the speed grade's RTL, with the stages of its
synthesis), ``speed-check-scan``, ``speed-check-xprop``, ``speed-check-power``
(with ``--memories counted``, ``--period-ns 0.833`` and the tracker memory's
clock pin unclocked in idle), ``speed-check-vt``, ``speed-check-gating``
(with ``--memory-clocks 14``), ``speed-check-spares``,
``speed-check-tracker-clear`` (on the speed grade's RTL and final netlist),
``speed-clock-report``, ``speed-abstract-trial``, ``speed-abstract-compare``
(against release 1.1's abstract) and ``speed-margins``, the margins report of
its run record. The tracker clear check's tests also pass the speed grade's
RTL and fail a copy of it whose tracker memory enable is gated by the unit's
enable without the memory's own term, with word 255 uncleared. Their work
files go to ``build/checks_speed/`` and ``build/speed/``.

Release 1.4's checks
--------------------

The targets ``block-id-*`` run the speed grade's checks on release 1.4's
layout: ``block-id-check-layout``, ``block-id-check-equiv`` (against the
resynthesized patched RTL, with the stages of that synthesis),
``block-id-check-scan``, ``block-id-check-xprop``, ``block-id-check-power``,
``block-id-check-vt``, ``block-id-check-gating``, ``block-id-check-spares``,
``block-id-check-tracker-clear``, ``block-id-clock-report``,
``block-id-abstract-trial``, ``block-id-abstract-compare`` and
``block-id-margins``, whose margins by class set release 1.3's beside
release 1.4's, each on its own sign-off parasitics. Two more are its own.
``block-id-timing`` times, at SS and FF on the sign-off's parasitics, the
whole block, the select's path and the D pin of each flop that takes a bit of
the constant, for release 1.3's layout and for release 1.4's; a layout
without the select's net reports the path as absent.
``block-id-check-masks`` compares release 1.3's and release 1.4's hand-off
GDS layer by layer and fails if any of M1, V7, M8, V8 and M9 changed. Their
work files go to ``build/checks_block_id/`` and ``build/block_id/``.

Release 1.5's checks
--------------------

The targets ``reset-read-*`` run the checks of release 1.4's layout, all but
its margins report, on release 1.5's: ``reset-read-check-layout``, ``reset-read-check-equiv`` (against the
resynthesized patched RTL, with the stages of that synthesis),
``reset-read-check-scan``, ``reset-read-check-xprop``,
``reset-read-check-power``, ``reset-read-check-vt``,
``reset-read-check-gating``, ``reset-read-check-spares``,
``reset-read-check-tracker-clear``, ``reset-read-clock-report``,
``reset-read-abstract-trial`` and ``reset-read-abstract-compare``. Their work
files go to ``build/checks_reset_read/`` and ``build/reset_read/``. ``make
signoff`` runs them after release 1.5's sign-off, with the start check's test,
the mask comparison, the timing report, both capture-gap targets and the
reset case's failure on release 1.4's RTL (``reset-read-fault`` and its test,
see *Verification*).

The stage starts only from release 1.4's released layout. ``make
reset-read-start`` holds release 1.4's final DEF, hand-off GDS and flow
database and GDS under ``build/`` to their digests from run 30, in the way
that release 1.4's stage holds release 1.3's (see Release digests), and the
stage does not run when it fails. ``make test-reset-read-start`` copies
release 1.4's final DEF with ``spare_50_tie`` moved by one site (54 nm), links
the other three files, and passes only if the start check fails on that copy.

``make reset-read-check-masks`` compares release 1.4's and release 1.5's
hand-off GDS layer by layer (see Mask comparison) and fails if any of the 13
held layers changed: M1, V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8 and M9.
The ``[frozen]`` table of the sign-off holds V3 to Pad but not M1, which it
would fail on every new V1 via, so M1 is held here only.

``make reset-read-timing`` reports setup at SS and hold at FF of the whole
block, of the enable of ``acknowledge_gate`` and of the D pins of
``acknowledge_value`` bits 0 and 1, for release 1.4's layout and release
1.5's, each on its own sign-off parasitics in the ``func`` mode
(``reset_read/timing.tcl``). It judges nothing, since the sign-off's slack
groups hold the limits, and it needs both sign-offs' parasitics, which is why
``make signoff`` signs the releases off in release order.

``make reset-read-check-spares`` lists the spare cells of release 1.5's DEF
with the check of *Spare cells and the speed grade's checks*, which holds the
free spares to 0.8% to 1.5% of the placed cells.

The result lines of run 32, the development run, were::

    PASS reset_read_start: 4 files of 1.4 under build match runs/release_digests.txt
    FAIL reset_read_start: 1 of 4 files of 1.4 do not match: flow/block_id_final.def differs (every file must match runs/release_digests.txt)
    PASS test_reset_read_start: the start check fails on release 1.4's DEF with spare_50_tie moved
    PASS masks_reset_read: 4 of 42 layers differ: M2 V1 V2 M3, none of 13 expected unchanged
    PASS spare_cells: 612 spares in 51 clusters, 30 used and 582 free in 48 wholly free clusters, 1.08% of 54042 placed standard cells free
    PASS equivalence_reset_read: EQUIVALENT (exit 0)

The second line is the start check inside its test. The timing report of
the same run is in *Read across a core reset ECO* of the layout runs and in
*BLENHEIM-DPC specification*, section Release 1.5.

The compact part's checks
-------------------------

The targets ``compact-check-*`` (``compact/layout.mk``) run the speed grade's
checks on the compact part's final layout, with the memories counted in the
power ratios: ``compact-check-layout`` (against the part's own die, core and
utilization of 65%), ``compact-check-equiv``, ``compact-check-scan``,
``compact-check-xprop``, ``compact-check-power``, ``compact-check-vt``,
``compact-check-gating``, ``compact-check-spares``,
``compact-check-tracker-clear``, ``compact-clock-report`` and
``compact-abstract-trial``. Their work files go to ``build/checks_compact/``
and ``build/compact/``. Two checks are the part's own.

``make compact-check-pins`` compares the signal pins of the part's final DEF
with release 1.1's by edge and by order along each edge
(``checks/pin_compare.py``). It fails when a pin is missing or extra, lies on
another edge or breaks the order, and leaves positions and pitch free, since
the die is smaller. Its test passes a smaller die with the same edges and
order, and sees the check fail on a swapped order, a pin on another edge, a
missing pin and a missing layout.

``make compact-check-macros`` holds the memories of a floorplan to release
1.1's rules (``compact/check_macros.tcl``): a legal orientation, inside the
core and clear of the keep-out, flush with a core edge, on no other memory, at
least 5 um free before the pin edge, and the pin edge midway between two M9
straps on the M5 track phase of its side. ``compact-check-macros-final`` runs
it on the final database, and ``compact-test-macro-rules`` moves one memory at
a time in copies of the floorplan (a narrower channel, off the grid, off the
core edge, into the keep-out) and passes only if the check fails on each.

The result lines of run 43 for the compact part were::

    PASS compact_pins: 273 signal pins against 273, die 187.488 x 125.010 um against 203.634 x 135.810 um, every pin on its reference edge in the reference order
    macro rules: 0 faults
    PASS spare_cells: 612 spares in 51 clusters, 1.09% of 55952 placed standard cells

Release 1.7's checks
--------------------

The targets ``reset-read-1100-*`` run the checks of release 1.2's layout on
release 1.7's: ``reset-read-1100-check-layout`` (with the outline compared
with release 1.2's), ``reset-read-1100-check-equiv`` (against the
resynthesized patched RTL, with the stages of that synthesis),
``reset-read-1100-check-scan``, ``reset-read-1100-check-xprop``,
``reset-read-1100-check-power`` and ``reset-read-1100-views-power``,
``reset-read-1100-check-vt``, ``reset-read-1100-check-gating``,
``reset-read-1100-clock-report``, ``reset-read-1100-abstract-trial`` and
``reset-read-1100-abstract-compare`` (against release 1.2's abstract). Their
work files go to ``build/checks_reset_read_1100/`` and
``build/reset_read_1100/``. ``make signoff`` runs them after release 1.7's
sign-off, with the mask comparison, the timing report, the capture-gap check
of release 1.7's RTL and the reset case's failure on release 1.2's RTL
(``reset-read-1100-fault`` and its test, see *Verification*).

The stage starts only from release 1.2's released layout: ``make
reset-read-1100-start`` holds release 1.2's four files to their digests with
the start check of release 1.5. ``make reset-read-1100-check-masks`` compares
release 1.2's and release 1.7's hand-off GDS and fails if any of the 13 layers
that release 1.5's comparison holds changed. ``make reset-read-1100-timing``
reports the timing of ``acknowledge_gate``'s enable in both layouts with
release 1.5's script. The edit itself stops unless the enable's driver is an
AO221 whose A1 and A2 share one net that comes from the register sampling
``rst_n``.

The result lines of run 45, the development run, were::

    PASS reset_read_1100_start: 4 files of 1.2 under build match runs/release_digests.txt
    PASS masks_reset_read_1100: 4 of 42 layers differ: M2 V1 V2 M3, none of 13 expected unchanged
    PASS equivalence_reset_read_1100: EQUIVALENT (exit 0), unknowns of the RTL taken as any value
    PASS clock_gating_reset_read_1100: 99.9% gated (11932 of 11942 registers), memory clock pins 14 of 14
    PASS abstract_compare_reset_read_1100: 275 pins with 330 shapes and 30 obstruction shapes, equal in both abstracts, size 203.634 BY 135.81

Capture gap across a core reset
-------------------------------

The ring node takes ``acknowledge_data`` into ``read_data`` one ring cycle
after its synchronizer shows the acknowledge, so ``acknowledge_value`` must
not change near that edge. In release 1.5 the register holds through a core
reset, but a read whose request is still up when the reset ends is performed
again and reloads it. The simulator resolves a reload that meets the capture
to one clean value, so a reply can look right while the capture edge and the
reload are only picoseconds apart. This check therefore measures the time
instead of judging the reply.

The testbench ``capture_gap_tb`` runs the RTL with the memory models of
``tb/models/`` and the behavioural clock gate, at a ring period of 10 ns and
the part's core period (``--period-ps``, 833 ps unless given). Each trial is
one ring read packet, either a
register read (0x0002, context 0's frame width, set to a word of the trial)
or a tracker memory read (0x1037, whose word in the memory model is set to a
word of the trial). Before each trial the core clock is held low while the
block is idle, so that its rising edge comes a set phase after a ring edge
(six steps of a sixth of the core period from 70 ps, 70 to 765 ps at 833 ps
and 70 to 830 ps at 909 ps). Twelve reads without a reset give the time from
the packet to the acknowledge for each kind and phase. The sweep then places
the core reset's first edge from four ring cycles before that acknowledge to
four after it, in steps of one ring cycle plus 0 to 11 core cycles, for each
reset length from 1 to 40 core cycles, each phase and both kinds (51,840
trials). When the reset begins, the memory word is changed and the context
register returns to its reset value, so a read performed again loads another
word. The testbench logs every change of ``registers.acknowledge_value``,
every rise of ``registers.acknowledge_hold``, each edge of the ring node's
``read_data_clk`` with the word that ``ring.read_data`` took, and the fall
and rise of the retimed reset ``reset_n``.

For each capture the script finds its acknowledge, the last rise before the
ring edge two cycles earlier, at which the synchronizer's first stage took
it. The word loaded with that acknowledge is the value of
``acknowledge_value`` after that time step. The gap is the time from the
capture edge to the nearest change of ``acknowledge_value``, before or after.
A captured word is counted as its acknowledge's, as the word of a later
acknowledge (a read performed again), or as another word (for example a
word cleared by the reset).

At resets of 32 cycles or more the check fails on a gap under one core period
and on any word other than its acknowledge's. Below 32 cycles these are listed
and do not fail. It also fails, as not run, when the simulator is missing or
stops, when a log line cannot be read, when no capture is found, when the
bench ran another core period than the one asked for, when a trial's retimed
reset is not the length asked for, and when some swept length
has no capture whose acknowledge rose before the reset and whose capture came
after it. The table of gaps by reset length is written to
``build/checks/capture_gap/capture_gap.txt`` and every capture to
``captures.csv`` beside it. ``CAPTURE_GAP_FLAGS`` narrows the sweep
(``--lengths``, ``--offsets``, ``--shifts``), and ``--spec-length`` moves the
limit.

``check-capture-gap-block-id`` runs the same sweep on release 1.4's RTL
(``build/block_id/rtl``) with ``--expect-cleared``. It passes only when the
check fails and at least one failing word is a 0 written by the reset's
clear. The targets are in ``reset_read/capture_gap.mk``. The tests in
``tests/checks/test_capture_gap.py`` patch copies of ``rtl/`` to both releases
with a shorter sweep (20 to 33 cycles), see release 1.4's RTL fail on cleared
words, see release 1.5's fail with the limit moved to 20 cycles, and feed
the script logs that it cannot use.

``check-capture-gap-compact`` (``compact/compact.mk``) runs the whole sweep on
the compact part's RTL (``build/compact/rtl``) at 909 ps. At commit f4b6672 it
passed with 51,852 captures in 51,852 trials and a smallest gap of 20,083 ps
at 32 cycles or more. It listed gaps under 909 ps at 1 to 18 cycles and words
other than their acknowledge's at 1 to 17 cycles (450 memory reads answered
with 0), so 19 cycles are the shortest reset that the compact part meets, as
*BLENHEIM-DPC interface*, section Core reset, derives. Its tests patch a copy
of ``rtl/`` to the compact part, sweep 18 to 33 cycles at 909 ps, and see it
pass with the gaps at 18 cycles listed and fail with the limit moved to 18
cycles.

``check-capture-gap-1100`` (``reset_read_1100/capture_gap.mk``) runs the
whole sweep on release 1.7's RTL at 909 ps, and ``check-capture-gap-eco`` on
release 1.2's with ``--expect-cleared``. At commit 232720a they gave::

   PASS capture_gap_1100: smallest gap 20083 ps at 32 cycles or more, every word its acknowledge's;
   51852 captures in 51852 trials, resets of 1 to 40 cycles; listed: gaps under 909 ps at 1 to 18
   cycles, words other than their acknowledge's at 1 to 17 cycles

   PASS capture_gap_eco: fails as it must, 2430 captured words not loaded with an acknowledge
   (2430 cleared to 0 by the reset) at 32 to 40 cycles

Both targets were run at commit a26f203, in 28 s together. The result lines
were::

   PASS capture_gap: smallest gap 20084 ps at 32 cycles or more, every word its acknowledge's;
   51852 captures in 51852 trials, resets of 1 to 40 cycles; listed: gaps under 833 ps at 1 to 20
   cycles, words other than their acknowledge's at 1 to 19 cycles; table
   build/checks/capture_gap/capture_gap.txt

   PASS capture_gap_block_id: fails as it must, 2484 captured words not loaded with an acknowledge
   (2484 cleared to 0 by the reset) at 32 to 40 cycles, first trial 40790 (memory read, 32 cycles)
   took 00000000 for a5c39f56; 216 gaps under 833 ps at 32 to 40 cycles, smallest 50 ps in trial
   41066; 51852 captures in 51852 trials, resets of 1 to 40 cycles; listed: gaps under 833 ps at 1
   to 31 cycles, words other than their acknowledge's at 1 to 31 cycles; table
   build/checks/capture_gap_block_id/capture_gap.txt

Every trial gave exactly one capture, 1,296 for each reset length, and 288 of
them at each length had the acknowledge before the reset and the capture
after it. On release 1.5's RTL:

.. list-table::
   :header-rows: 1

   * - core reset (cycles)
     - smallest gap
     - gaps under 833 ps
     - words of a read performed again
     - other words
   * - 1 to 20
     - 50 ps
     - 12 to 36 at each length
     - 186 at 1 cycle, falling to 0 at 20
     - 30 at 1 cycle, falling to 0 at 20, each a memory read's 0
   * - 21
     - 883 ps
     - 0
     - 0
     - 0
   * - 22 to 40
     - 20,080 to 20,084 ps
     - 0
     - 0
     - 0

From 22 cycles on the ring node has always taken the data and dropped its
request before the core leaves the reset, so no read is performed again and
the smallest gap is that to the capture's own load. The capture came at most
20.775 ns after the retimed reset fell (the acknowledge falls one core cycle
later). 21 cycles is therefore the shortest reset without a gap under one
core period, as derived in *BLENHEIM-DPC specification*, section Release 1.5,
and 32 cycles leaves 11 cycles of margin. Below 20 cycles a memory read
performed again first loads ``read_value``, which is 0 for a memory address,
in its access cycle, and the ring node can take that 0 with status ``0x01``.
The integration notes give this reply for a core reset under 20 cycles. On
release 1.4's RTL, the captures that took a word other than their
acknowledge's rise from 90 at 1 cycle to 276 of 1,296 at every length from 20
cycles on, and each of the 2,484 at 32 cycles or more is the 0 that the reset
cleared.

The check runs on the RTL only. The netlists and gate delays are not
simulated, and the ring period is exactly 10 ns, so the core phase drifts by
4 ps a ring cycle within a trial and is set again at the next.

Rebuild comparison
------------------

A release states whether the releases before it rebuilt byte for byte.
``make check-rebuild EARLIER=folder`` compares a build folder (``REBUILT``,
``build/`` by default) with an earlier one laid out alike. For each release it
compares the final database, netlist, SPEF, DEF and GDS of its flow variant,
its hand-off DEF and every hand-off view, and for release 1.3 the spare table
too: 18 files each for releases 1.1 and 1.2 and 19 for release 1.3
(``REBUILD_FILES_1.1`` and the like). ``REBUILD_RELEASES`` limits the
comparison to some releases, for a rebuild that built only those. Each file
must be equal byte for byte, but a GDS is compared record by record with the
dates in its library and structure headers set aside, since the stream writer
stamps the time of the run. It fails on a file that differs, naming the first
byte or record, on a file missing on either side, on a GDS stream that is cut
off or has a record it cannot read, without ``EARLIER`` and when the releases
named have no files. Its tests pass equal files with other GDS dates and fail
a moved shape, a changed byte, a cut-off stream and a missing file.

Release digests
---------------

A metal-only change is only worth its masks if it starts from exactly the
database whose base layers were released. ``runs/release_digests.txt`` holds
a digest of each released layout, written by ``make release-digests
BUILD_FOLDER=folder`` (``layout_digest.py``) from the build folder of a
release run. It has one line per file with the release, the kind of file, the
path under the build folder and the sha256.

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.1
     - release 1.2
     - release 1.3
   * - ``def``, the final DEF
     - ``flow/final.def``
     - ``flow/eco_final.def``
     - ``flow/speed_final.def``
   * - ``gds``, the GDS that the sign-off reads
     - ``flow/views/blenheim_dpc.gds``
     - ``eco/views/blenheim_dpc.gds``
     - ``speed/views/blenheim_dpc.gds``
   * - ``flow_gds`` and ``flow_odb``, ``6_final.gds`` and ``6_final.odb`` of
       the flow variant
     - ``base``
     - ``memory_gating``
     - ``speed_1200``

A DEF's or database's digest is taken over its bytes. A GDS's is taken over
its records, with the dates of the library and structure headers left out as
in the rebuild comparison, so a rebuild at another time gives the same digest.
``make check-digests`` holds a build folder (``BUILD_FOLDER``, ``build/`` by
default) to the file, and ``DIGEST_RELEASES="1.3"`` to some releases only. It
prints ``equal``, ``differ``, ``missing`` or ``unreadable`` for each file and
fails unless every file listed is equal. A digest file line that cannot be
read, or a release with no digest, fails the check as not run.

The ECO stage of a metal change on release 1.3 first runs the start check
(``make check-eco-start``, or ``ECO_START_CHECK`` in its own recipe)::

    python3 checks/layout_digest.py --name eco_start --check runs/release_digests.txt --release 1.3 --build build

It stops the stage when release 1.3's final DEF, GDS, flow database or flow
GDS under ``build/`` is missing, cannot be read or differs from its digest,
and its ``FAIL`` line names each such file. The layout stages run on 8
threads whatever ``NUM_CORES`` is (``LAYOUT_THREADS``), as the release runs
did, so that a plain ``make`` rebuilds the digested files. The tests write
digests for a small build folder of two DEFs and two GDS streams and pass a
copy whose GDS carry other dates. They fail a DEF with one component moved by
a site, a GDS with a shape widened, a GDS cut off, a missing DEF, an unreadable
digest line and a release without digests, and show that ``--release 1.3``
leaves a changed release 1.1 file alone.

Mask comparison
---------------

A metal-only change hands over the list of masks that it changed.
``make check-masks BEFORE=released.gds AFTER=changed.gds`` runs
``checks/mask_compare.py``, which flattens the top cell of each GDS and
compares every layer and datatype of either file by an XOR of its shapes, in
tiles on ``NUM_CORES`` threads. It prints each layer that differs, named by
the kit's layer map (``asap7.lyt``, then the names of ``asap7.lyp``, so M1 to
M9, V0 to V8 and their pin and label layers), with its shape count on both
sides, the polygons and area of the XOR and the texts that differ (labels are
compared by string and position). ``UNCHANGED="M8 M9 V8"`` (names, shell
patterns such as ``V*``, or ``layer/datatype``) fails the check if any of
those layers changed. It also fails on a missing or unreadable file, a top
cell that differs or is not unique, other database units, and a name in
``UNCHANGED`` that the layer map lacks.

On run 26's files with 4 threads, the speed grade's GDS against itself took
2 min 24 s (no layer differs among 42), and against release 1.2's GDS, a
layout of its own, 5 min 34 s and 3.2 GB, with 26 layers listed and M8, M9 and
V8 unchanged. Its tests draw a small cell twice in a top cell with
``klayout.db``: the same layout passes, an added M2 wire with a V1 cut and an
M3 wire is listed with the XOR's area, and it fails a changed M1 shape inside
the cell, the wire against ``M2``, ``V*`` and ``30/0``, a new label against
``M2.PIN``, a missing file, other database units and an unknown layer name.

Continuous integration
----------------------

``make ci`` runs the steps below through ``tests/ci_steps.py``, which
``.ci/run`` calls after installing pytest and NumPy. The steps stand in
``CI_STEPS`` in the ``Makefile``, one a line, with their make targets, the
steps that each waits for, its threads (``NUM_CORES``, the layout's 8, or 1),
its peak memory and its expected minutes. A step starts once the steps that
it waits for have ended and its threads and memory fit beside the running
steps, within the machine's cores and the memory that ``/proc/meminfo`` gives
as available. Of the ready steps, the one with the longest chain of expected
minutes behind it starts first. A step waits for every step that makes a file
that it reads, so two make calls never build one file at once. Every step
runs even when one that it waits for has failed, and its line then names that
step. Each step prints one ``PASS`` or ``FAIL`` line as it ends, with its time
and start, and leaves its log in ``build/ci/``. The run ends with the count of
passed and failed steps, also written to ``build/ci/summary.txt``, and exits
non-zero if any step failed. Each step's simulations and proofs take the
step's own threads, one in ``check_tests``.

.. list-table::
   :header-rows: 1

   * - step
     - waits for
     - judges
     - what it runs
   * - ``model``
     - \-
     - the reference model
     - the reference model's tests, including the check that the committed
       case files equal the generator's output
   * - ``check_tests``
     - \-
     - the project's checks
     - the tests of the project's own checks, each on a sound and a broken
       input
   * - ``signoff``
     - \-
     - release 1.1 (``blenheim_dpc``)
     - ``signoff run --only lock,design,bench,coverage,mutants`` on the RTL
       in ``rtl/``
   * - ``synthesis``
     - \-
     - release 1.1
     - ``make synth``
   * - ``flow``
     - ``synthesis``
     - release 1.1
     - the flow through global placement, its checks (unconstrained
       endpoints, constraints that match nothing, illegal macros, unconnected
       supplies), the floorplan and scan targets on the placed DEF, and the
       tests of both on doctored inputs
   * - ``equivalence``
     - ``flow``
     - release 1.1
     - the synthesized and the globally placed netlists proved equal to the
       RTL
   * - ``early``
     - ``flow``
     - release 1.1 (``blenheim_dpc``)
     - ``signoff run --early`` on the globally placed DEF
   * - ``xprop``
     - ``synthesis``
     - release 1.1
     - the four-state reset simulation of the RTL and the synthesized netlist
   * - ``scan``
     - ``flow``
     - release 1.1
     - scan shift through all 16 chains of the globally placed design
   * - ``speed_grade``
     - ``flow``
     - release 1.3 (``blenheim_dpc_1200``)
     - the 1.2 GHz part's synthesis and flow through global placement, with
       the same flow checks, its floorplan and scan targets in release 1.1's
       outline and its spare cells
   * - ``block_id``
     - \-
     - release 1.4 (``blenheim_dpc_1200-block_id``)
     - release 1.4's patched RTL and its synthesis
   * - ``reset_read``
     - ``block_id``
     - release 1.5 (``blenheim_dpc_1200-reset_read``)
     - release 1.5's patched RTL, its synthesis and design description, and
       the capture-gap check on its RTL and on release 1.4's, which must fail
   * - ``compact``
     - \-
     - release 1.6 (``blenheim_dpc_compact``)
     - the compact part's synthesis and flow through placement in its own
       die, with the memory rules and their test, the same flow checks, its
       floorplan and scan targets and its spare cells, and the capture-gap
       check on its RTL at 909 ps
   * - ``compact_signoff``
     - ``compact``
     - release 1.6 (``blenheim_dpc_compact``)
     - ``signoff run --only lock,design,bench,coverage,mutants`` on the
       compact part's patched RTL and design description (``make
       compact-rtl``)
   * - ``compact_equivalence``
     - ``compact``
     - release 1.6
     - the compact part's synthesized netlist and placed database, the last
       that its flow in CI writes, proved equal to its patched RTL
   * - ``reset_read_1100``
     - ``reset_read``
     - release 1.7 (``blenheim_dpc-reset_read``)
     - the capture-gap check on release 1.7's RTL and on release 1.2's, which
       must fail, and the ``reset_offsets`` case on release 1.2's RTL, which
       must fail at a read answered 0x01 with data 0, with the test that
       this check fails on release 1.7's RTL
   * - ``reset_read_1100_signoff``
     - ``reset_read_1100``
     - release 1.7 (``blenheim_dpc-reset_read``)
     - ``signoff run --only lock,design,bench,coverage,mutants`` on release
       1.7's patched RTL and design description (``make
       reset-read-1100-rtl``)

``speed_grade`` waits for ``flow`` because its layout check compares its
outline with the flow's placed DEF, and ``reset_read`` waits for
``block_id`` because its check of release 1.4 reads that step's copy of the
RTL. ``compact_signoff`` and ``compact_equivalence`` wait for ``compact``,
which makes the compact part's patched RTL, design description, netlist and
placed database that they read. ``reset_read_1100`` runs release 1.5's fault
recipe, which reads the RTL copies that ``reset_read`` makes, and
``reset_read_1100_signoff`` reads the patched RTL of release 1.7 that
``reset_read_1100`` makes. At ``NUM_CORES=8`` two steps of 8 threads do
not fit in 15 cores, so those steps run one after another with the
single-threaded ones beside them.

The compact part's RTL is release 1.1's with the patches of releases 1.2 to
1.5 and its own applied in turn, so ``compact_signoff`` runs the testbench on
the lines of every patch as they stand in that part. The testbench, coverage
and mutants under the configurations of releases 1.2 to 1.5, each on its own
release's RTL (the 1.2 GHz part's among them), run only in ``make signoff``.
So do the gate-level simulations of every release, the equivalence of
releases 1.2 to 1.5 and 1.7 and of every final netlist, the four-state reset
and scan-shift checks of every release but 1.1, and every layout beyond
placement with its sign-off and the project's checks on it. The early
sign-off runs on release 1.1's placement alone.

A fresh clone of commit 232720a with an empty HOME passed all 17 steps in
15:30 at ``NUM_CORES=8`` on a machine of 15 cores, beside release run 46 at
14 threads (load average 17 at its end). ``reset_read_1100_signoff`` (3:54),
``signoff`` (3:39) and ``compact_signoff`` (3:15) were the longest steps, and
the steps of 8 threads ran one after another. Without the two steps of
release 1.7, commit 4b8b7b4 had passed 15 steps in 9:45 on a quiet machine.

Results
-------

The figures below come from run 18 of the layout runs, the release run of
commit eda9803 from a clean checkout with ``make signoff``, which runs these
checks after the sign-off command. Its final database is byte for byte that
of run 15 (commit 17ac022).

.. list-table::
   :header-rows: 1

   * - check
     - input
     - figure
   * - floorplan and layout targets
     - final DEF
     - 14 of 14 passed: outline 1.4994:1, starting utilization 53.99%,
       keep-out clear of cells, pins and wires with obstructions on every
       layer, no pin on the north edge, signals up to M7, 16 chains
   * - four-state reset
     - final netlist
     - 0 unknown in 684 core and 63 ring samples
   * - equivalence
     - final netlist
     - proved equal
   * - scan shift
     - final netlist
     - 16 chains of 342 to 791 flops (11,942 in all), each shifting by exactly
       its length
   * - power ratios
     - final netlist and database, extracted parasitics, SS and TT
     - SS: idle 6.6% (1.20 mW), quarter 36.6%
       (6.70 mW) of 18.34 mW, TT: idle 3.7% (0.81 mW), quarter 34.7%
       (7.62 mW) of 21.98 mW
   * - SLVT share
     - final netlist
     - 3.9% (2,048 of 52,510 standard cells)

The clock gating check gave 99.9% on the final netlist of run 18 (11,932 of
11,942 registers behind a clock gate, 11,497 of them behind two, as on run
15), and the hand-off views were read back with 273 signal ports and both
supplies alike in every view. Under the rules above, which came after that run,
its views fail: the abstract obstructs the keep-out on every layer, and the
GDS holds the keep-out's placement blockage on layer 31/0. Run 19, the
release run of release 1.1 with the same final database, passed every check
above with the same figures, and its views passed the rules above with 273
signal ports in the four timing models. Its abstract trial routed the
sensor's net with 30.478 um of wire on M5 to M7 and no router violation.

Release 1.1's RTL, synthesized netlist and globally placed design are checked
for the four-state reset, equivalence and scan shift in every CI run, and the
compact part's synthesized netlist and placed database for equivalence.

Release 1.2's checks ran in run 21, its release run, on the ECO's layout:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - floorplan and layout targets
     - 14 of 14 passed, as on release 1.1
   * - equivalence with the patched RTL
     - proved equal
   * - scan shift
     - 16 chains of 342 to 791 flops, each shifting by exactly its length
   * - four-state reset
     - 0 unknown in 684 core and 63 ring samples
   * - power ratios, memories counted (estimates)
     - whole block: SS idle 13.4%, quarter 32.1% of 39.49 mW; TT idle 11.3%,
       quarter 31.4% of 43.12 mW. Standard cells: SS idle 5.8%, quarter 34.8%
       of 18.27 mW; TT idle 2.9%, quarter 32.8% of 21.89 mW
   * - SLVT share
     - 3.9% (2,048 of 52,510 standard cells)
   * - clock gating
     - 99.9% of the registers, 14 of 14 memory clock pins
   * - abstract against release 1.1's
     - equal: 275 pins with 330 shapes and 30 obstruction shapes
   * - abstract trial
     - sensor net routed with 30.478 um of wire on M5 to M7, no router
       violation


The digests were written from run 26, the release run of release 1.3.
Run 27, a rebuild of release 1.2's commit, and run 28, a rebuild of the speed
grade at c568e46 (``make speed-views``), give the same digests for the
releases that each built, and the rebuild comparison finds run 28's files of
release 1.3 equal to run 26's:

.. list-table::
   :header-rows: 1

   * - build folder
     - releases
     - result
   * - run 27
     - 1.1 and 1.2
     - 8 files match their digests; 36 files equal to run 26's
   * - run 28
     - 1.3
     - 4 files match their digests; 19 files equal to run 26's, 17 byte for
       byte and 2 GDS record by record
