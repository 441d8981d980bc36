Release history
===============

BLENHEIM-DPC has been released seven times since RTL freeze (commit 0073a1a),
as three parts: the 1.1 GHz part (releases 1.0 to 1.2 and 1.7), the 1.2 GHz
part (releases 1.3 to 1.5) and the compact part (release 1.6). Each release is
named by its commit and was built and signed off from a clean checkout of that
commit by a release run (*Release run* in the layout runs). This record keeps
what each release changed, the figures of every release and the history of
the release runs. The figures of the parts on offer, from run 46, are in the
README.

Releases
--------

Release 1.0 (eda9803) hardened the block flat as ``blenheim_dpc`` on ASAP7,
with ten SRAM macros and 52,510 placed standard cells (39,134 logic cells at
synthesis), in a die of 203.634 by 135.810 um. The RTL is frozen at commit
0073a1a, which fixes that outline. Release 1.1 (45a00c2) leaves the block as
it was and changes its views: the abstract leaves the keep-out to the chip,
the hand-off GDS leaves out the merge's marker of the keep-out, and timing
models of the ``shift`` mode are added. Its release run (run 19) gave the
final database of run 18, the release run of release 1.0, byte for byte.

Release 1.2 (5844b8e) gates the memories' clocks on their port enables, as
a scripted ECO (``eco/``) on the routed database of release 1.1 that keeps
its outline, pins, abstract and placement. The RTL change is a patch applied
to a copy of ``rtl/``, and the ECO's own sign-off configuration,
``blenheim_dpc-memory_gating``, freezes release 1.1's ports, pins, outline,
placement and clock tree but for the 14 leaves. The memory clocks arrive up
to 13 ps later at FF than in release 1.1, because the gates' clock inputs
load the memory trunk more, and the worst hold falls from +8.5 to +6.8 ps.
The tracker memory stays clocked while the block is idle, because its chip
enable keeps its last value when the tracker's unit gate closes, so idle
power at SS is 13.4% of full load against the 15% limit.

Release 1.3 (c568e46) adds a second speed grade, ``blenheim_dpc_1200``
(``speed/``), which runs release 1.2's function at 1.2 GHz as a new layout
at 833 ps in release 1.1's die, core, pins, pin order and abstract, with the
deepest paths cut in its RTL, the tracker memory unclocked while idle and 612
spare cells for later metal-only changes. Its RTL patch applies after release
1.2's, and its configuration includes the locked limits of that name. Its run
records are in ``runs/speed_grade.rst``, and its release run (run 26) signed
off all three configurations from a clean checkout. Under the speed grade's
configuration its testbench coverage is 99.51% of lines and 99.26% of
branches, because three timing cases of the ring's handshake are reached by
the locked runs only at 909 ps.

Release 1.4 (a6bd6cc) gives the 1.2 GHz part a read-only identification
register, ``BLOCK_ID`` at ``0x0042`` reading 0xB1DC0C01, by a second scripted
ECO (``eco/block_id*``) on release 1.3's routed layout. The stage starts
only from a release 1.3 layout that matches the committed digests, connects
28 spare cells and routes only the changed nets with every other wire held,
so every cell, the fill included, keeps its place and size. Its configuration
``blenheim_dpc_1200-block_id`` freezes release 1.3's ports, pins, pin order,
outline, placement, base layers, clock tree and the masks above M7. The
change uses 12 masks (V1 to V6 and M2 to M7) where 4 would serve, because the
stage routes each changed net anew and the old wiring of nine of them climbed
to M7 (``runs/block_id_eco.rst``, layout in ``runs/block_id.png``). Its
configuration replaces two locked runs by cases that repeat them with traffic
of their own, one of which sweeps the core reset lengths, and reaches 100% of
lines and branches (*Verification*). The testbench sees no
``acknowledge_value`` during a core reset, so only equivalence covers its
reset term.

Release 1.5 (67e2da3), the 1.2 GHz part's second metal revision, answers a
ring read that meets a core reset with its own data, where releases 1.1 to
1.4 answer status 0x01 with data 0 (an erratum with a workaround in the
*Integration notes*), and reads ``BLOCK_ID`` as 0xB1DC0C02. Its scripted
change (``reset_read/``) starts only from a release 1.4 layout that matches
the committed digests, moves three pins to a tie, builds bit 1's OR from two
spare cells of cluster 48, cuts the old wiring only where a pin leaves its
net and routes only the new branches on M2 and M3, so four masks change (V1,
M2, V2 and M3). Its configuration ``blenheim_dpc_1200-reset_read`` freezes
what release 1.4's does, against release 1.4's final DEF, and the masks from
V3 up. The run of its development is run 32 (``runs/reset_read_eco.rst``,
layout in ``runs/reset_read.png``). Release 1.5 needs a core reset of at
least 32 cycles. After one under 20 cycles a memory read performed again can
still be answered 0x01 with data 0, and the capture-gap check that shows this
runs on the RTL only. The locked testbench cannot place an acknowledge one or
two ring cycles after the reset's start, so the new case covers only the
offsets before it. Bit 1's old next-state wiring keeps an unused stub on V3
and M4, so that those masks stay as released.

Release 1.6 (7ac5972) is the compact part, ``blenheim_dpc_compact``
(``compact/``): release 1.5's function at 909 ps, reading ``BLOCK_ID`` as
0xB1DC0B01, laid out anew in a die of 187.488 by 125.010 um (23,438 um2,
15.2% below release 1.1's) with the memories in paired columns, release
1.1's pins in release 1.1's order, a new clock tree and abstract, and 612
spare cells in 51 clusters. Its floorplan is recorded in
``runs/compact_floorplan.rst``, its margins in ``runs/compact_margins.rst``
and its release in ``runs/release_1_6.rst``, with its setup at SS and hold at
FF by class beside releases 1.2 and 1.5. Its power by unit and by clock gate
is in ``runs/compact_power.rst``.

Release 1.7 (37a9873) brings release 1.5's fix of a ring read across a core
reset to the 1.1 GHz part, ``blenheim_dpc-reset_read`` (``reset_read_1100/``),
as a metal change of release 1.2's routed layout. Release 1.2 has no spare
cells, and the change needs none: A2 of the AO221 that drives
``acknowledge_gate``'s enable moves from the retimed core reset to the nearest
of the layout's 64 tie-low nets, 49.7 um away, with a 57.9 um branch on M2 and
M3, so four masks change (V1, M2, V2 and M3). Its configuration freezes
release 1.2's outline, pins, placement, base layers, clock tree and metal from
V3 up. Like release 1.5 it needs a core reset of at least 32 cycles, and it
has no ``BLOCK_ID``. Its case ``reset_offsets`` places a core reset at every
core cycle around a read's acknowledge and fails on release 1.2's RTL. The run
of its development is run 45 (``runs/reset_read_1100_eco.rst``, layout in
``runs/reset_read_1100.png``), and its timing, power and drop equal release
1.2's.

Open items
----------

Under every configuration three mutants of 30 and one of 20 are not caught,
for the reasons given in *Verification*. The memories' timing, power and IR
figures rest on their abstract views, which have typical timing only. No
metal fill is inserted, since the kit's rule deck has no density rules, so
fill is the chip's step. The abstract's footprint stays the full rectangle,
because the kit's technology LEF has no OVERLAP layer, so the chip's
placement check must allow the thermal sensor's overlap of the keep-out
(*Integration notes*). ``signoff/pending`` is empty.


Release runs and digests
------------------------

A release is named by its commit. It is built from a clean checkout of that
commit, with an empty build folder, by
``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--release``, which rebuilds every
release from the RTL to GDS, writes and reads back every hand-off view, runs
every sign-off check with nothing allowed open and the record compared, and
then the project's own checks, with two sign-offs at a time at 7 threads
each (*Release run* in the layout runs, ``runs/release_run.rst``). Releases
1.0 to 1.4 were run one step at a time with ``NUM_CORES=8``. The report lines
of the release runs are in
``runs/release_1_0.rst``, ``runs/release_1_1.rst``, ``runs/release_1_2.rst``,
``runs/release_1_3.rst``, ``runs/release_1_4.rst``, ``runs/release_1_5.rst``,
``runs/release_1_6.rst`` and ``runs/release_1_7.rst``. The final database of release 1.1 is byte for byte
that of release 1.0, and release 1.2's run rebuilds it byte for byte before
its ECO. ``make check-rebuild EARLIER=folder`` compares the files of releases
1.1, 1.2 and 1.3 with those of an earlier build folder. The digests of each
release's final DEF and GDS are committed from release 1.3's run and release
1.4's, and a rebuild of release 1.2's commit (run 27), one of the 1.2 GHz part
at release 1.3's commit (run 28) and a plain ``make`` of all four releases at
4 threads (run 31) gave the same. Release 1.4's run checks releases 1.1 to 1.3
against them before its sign-off. Releases 1.5 and 1.6 added their digests,
and run 44, a plain ``make`` of all six releases from a clean checkout of
12fe061 at 4 threads, rebuilt all 24 files equal to them.

.. list-table::
   :header-rows: 1
   :widths: 10 12 28 50

   * - release
     - commit
     - sign-off run
     - what changed
   * - 1.0
     - eda9803
     - run 18, ``SIGNOFF PASS``, record 25 of 25, 44 minutes
     - The block closed at every target, with the hand-off views and the
       integration notes.
   * - 1.1
     - 45a00c2
     - run 19, ``SIGNOFF PASS``, record 25 of 25, 45 minutes
     - The abstract leaves the keep-out to the chip, and a trial chip reads it
       back. The hand-off GDS leaves out the merge's marker of the keep-out,
       and the sign-off reads that GDS. Timing models of the ``shift`` mode are
       added, and the models are named by mode and corner. The block is
       unchanged.
   * - 1.2
     - 5844b8e
     - run 21, ``SIGNOFF PASS`` under both configurations, record compared,
       101 minutes
     - A clock gate in place of each memory clock pin's leaf buffer, on the
       port's enable, as an ECO on release 1.1's routed database: the
       memories are clocked only when accessed, and the whole block idles at
       11.3% of full load at TT (13.4% at SS) where release 1.1 idled at 67%.
       The outline, pins, abstract and placement are release 1.1's, and the
       timing models, GDS, netlist, SPEF and power reports are new.
   * - 1.3
     - c568e46
     - run 26, ``SIGNOFF PASS`` under all three configurations, record
       compared, 133 minutes
     - The 1.2 GHz part ``blenheim_dpc_1200``: release 1.2's function with the
       deepest paths cut in the RTL and the tracker memory unclocked while
       idle, laid out anew at 833 ps in release 1.1's outline, pins, pin order
       and abstract, with spare cells. Releases 1.1 and 1.2 rebuilt byte for
       byte equal to a rebuild of release 1.2's commit (run 27), each GDS but
       for its header dates.
   * - 1.4
     - a6bd6cc
     - run 30, ``SIGNOFF PASS`` under all four configurations, record
       compared, 196 minutes
     - ``BLOCK_ID`` at ``0x0042`` on the 1.2 GHz part, reading 0xB1DC0C01,
       as a metal-only change of release 1.3's layout: 28 spare cells wired on
       12 masks (V1 to V6, M2 to M7), with every cell, the fill, the clock
       tree, pins and abstract of release 1.3. Timing models, GDS, netlist,
       SPEF, DEF and the spare table are new. Releases 1.1 to 1.3 rebuilt
       equal to their digests.
   * - 1.5
     - 67e2da3
     - run 38, ``SIGNOFF PASS`` under all five configurations from one clean
       checkout, record compared, every project check passed, all 20 digests
       equal, 156 minutes; runs 33 (9244d9e) and 34 (e9ea38c) did not
       release it, for a file that no prerequisite made
     - On the 1.2 GHz part a ring read acknowledged just before a core reset
       is answered with its own data, the core reset must last at least 32
       cycles, and ``BLOCK_ID`` reads 0xB1DC0C02. The metal-only change of
       release 1.4's layout wires two spare cells and moves three pins to a
       tie on four masks (V1, M2, V2 and M3), with every cell, the fill, the
       clock tree, pins and abstract of release 1.4.
   * - 1.6
     - 7ac5972
     - run 43, ``SIGNOFF PASS`` under all six configurations from one clean
       checkout, record compared, every project check passed, all 24 digests
       equal, 154 minutes; run 42 (dd00c69) signed off release 1.6 alone
     - The compact part ``blenheim_dpc_compact``: release 1.5's function at
       909 ps, ``BLOCK_ID`` 0xB1DC0B01, laid out anew in a die of 187.488 x
       125.010 um (23,438 um2, 15.2% below release 1.1's) with the memories
       in paired columns, release 1.1's pins in release 1.1's order, a new
       clock tree and abstract, and 612 spare cells in 51 clusters.
   * - 1.7
     - 37a9873
     - run 46, ``SIGNOFF PASS`` under all seven configurations from one clean
       checkout, record compared, every project check passed, all 28 digests
       equal, 76 minutes
     - On the 1.1 GHz part a ring read acknowledged just before a core reset
       is answered with its own data, and the core reset must last at least
       32 cycles. The metal change of release 1.2's layout moves one pin to a
       tie-low net on four masks (V1, M2, V2 and M3), with every cell, the
       fill, the clock tree, pins and abstract of release 1.2.

Release 1.5's first release run (run 33, of 9244d9e) signed off releases 1.1
to 1.4 with the record compared and every project check passing, and stopped
at release 1.5's sign-off, whose design description a plain ``make`` did not
write. In the same build folder, after ``make reset-read-rtl``, release 1.5
gave ``SIGNOFF PASS`` with the record compared, and every project check
passed. Commit e9ea38c makes that file in a plain ``make``, and its clean run
(run 34) signed off releases 1.4 and 1.5 again with the record compared. Since
then every sign-off configuration and project check makes what it reads
through its own prerequisites. Release 1.5 was released with releases 1.1 to
1.4 from one clean checkout of 67e2da3 (run 38), and a single release can be
signed off alone: ``SIGNOFF_RELEASES=1.5`` at ``NUM_CORES=8`` (run 39, 75
minutes) and ``SIGNOFF_RELEASES=1.4`` at ``NUM_CORES=7`` (run 40, 73
minutes), each from a clean checkout of c054fee, and ``SIGNOFF_RELEASES=1.6``
at ``NUM_CORES=14`` from one of dd00c69 (run 42, 51 minutes) ended with
status 0. No other release has been signed off alone. Release 1.6 was
released with releases 1.1 to 1.5 from one clean checkout of 7ac5972 (run 43,
``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--release``): status 0 after 154
minutes at a peak of 28.2 GiB, all 24 digests equal, ``SIGNOFF PASS`` under
all six configurations with the record compared, and every project check
passed. Release 1.7 was released with releases 1.1 to 1.6 from one clean
checkout of 37a9873 (run 46): status 0 after 76 minutes at a peak of
30.4 GiB, all 28 digests equal, ``SIGNOFF PASS`` under all seven
configurations with the record compared, and every project check passed.
Release 1.7's figures equal release 1.2's in the table below (setup +29.4 ps,
hold +6.8 ps, power 57.52 mW, drop 1.49%, port skew 20.7 ps), apart from its
wire length, 58 um longer.

Figures by release
------------------

The figures of release 1.1 come from run 18 of the layout runs, the release
run of release 1.0: a rebuild from a clean checkout of commit eda9803 with
``make signoff SIGNOFF_FLAGS=--release``, which runs the sign-off command and
the project's own checks. Run 19, the release run of release 1.1 (commit
45a00c2), gave the same final database byte for byte and the same figures.
Those of release 1.2 come from run 21, its release run, under the
configuration ``blenheim_dpc-memory_gating``, and those of the 1.2 GHz part
from run 25, the whole sign-off of its layout under ``blenheim_dpc_1200``,
whose figures release 1.3's run (run 26) gave again. Those of release 1.4
come from its release run (run 30) under ``blenheim_dpc_1200-block_id``, and
run 30 gave every other column's figures again. Those of release 1.5 come
from run 32, its development run under ``blenheim_dpc_1200-reset_read``, with
the project's checks of that run. Those of release 1.6, the compact part,
come from run 41, the whole sign-off of its development build of dd00c69
under ``blenheim_dpc_compact`` with the project's checks on that build; run
42, release 1.6 signed off alone from a clean checkout of dd00c69, gave the
same layout (equal to its digests) and passed with the record compared, and
run 43, the release run of all six configurations from a clean checkout of
7ac5972, gave every column's figures again. Figures marked (checks) come
from the project's own scripts, described in *Project checks*, and the others
are the sign-off command's. Figures that rest on the memories' typical-only views
are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.1 (run 18)
     - release 1.2 (run 21)
     - 1.2 GHz part (run 25)
     - release 1.4 (run 30)
     - release 1.5 (run 32)
     - release 1.6 (run 41)
     - result
   * - core clock, setup at SS with 5% OCV and 27 ps uncertainty
     - 909 ps, slack at least 0
     - +29.4 ps (``func``)
     - +29.4 ps
     - 833 ps: +24.1 ps
     - 833 ps: +24.1 ps
     - 833 ps: +24.1 ps
     - +35.8 ps
     - met
   * - hold at SS, TT and FF, 8 ps uncertainty
     - slack at least 0
     - +8.5 ps (FF), +14.0 ps (TT), +23.0 ps (SS)
     - +6.8 ps (FF), +14.0 ps (TT), +23.0 ps (SS)
     - +8.2 ps (FF), +12.6 ps (TT), +19.2 ps (SS)
     - +8.1 ps (FF), +12.5 ps (TT), +19.2 ps (SS)
     - +8.1 ps (FF), +12.5 ps (TT), +19.2 ps (SS)
     - +6.6 ps (FF), +11.2 ps (TT), +20.5 ps (SS)
     - met
   * - scan shift mode at 5 ns, setup and hold
     - slack at least 0
     - setup +687 ps, hold +8.5 ps
     - setup +687 ps, hold +6.8 ps
     - setup +594 ps, hold +8.2 ps
     - setup +595 ps, hold +8.1 ps
     - setup +595 ps, hold +8.1 ps
     - setup +659 ps, hold +6.6 ps
     - met
   * - clock skew at the port registers
     - at most 45.45 ps from their mean
     - 20.6 ps (SS)
     - 20.7 ps (SS)
     - 12.9 ps (SS)
     - 12.9 ps (SS)
     - 12.9 ps (SS)
     - 29.2 ps (SS)
     - met
   * - clock slew at the registers
     - at most 60 ps (TT)
     - 35.6 ps
     - 35.6 ps
     - 28.8 ps
     - 28.8 ps
     - 28.8 ps
     - 28.7 ps
     - met
   * - swap, accepted switch to first output of the new context
     - at most 320 cycles
     - 273 cycles (``workload``)
     - 273 cycles
     - 273 cycles
     - 273 cycles
     - 273 cycles
     - 273 cycles
     - met
   * - core cycles for a 64-row band with its switch (throughput)
     - at most 16,850
     - 8,501 (``workload``)
     - 8,501
     - 8,501
     - 8,501
     - 8,501
     - 8,501
     - met
   * - idle standard-cell power, SS and TT (checks)
     - at most 15% of full load
     - 6.6% at SS (1.20 of 18.34 mW), 3.7% at TT (0.81 of 21.98 mW)
     - 5.8% at SS, 2.9% at TT
     - 6.6% at SS, 3.8% at TT (run 24)
     - 6.6% at SS, 3.8% at TT
     - 6.6% at SS, 3.8% at TT
     - 6.9% at SS (of 19.97 mW), 3.7% at TT (of 23.84 mW)
     - met
   * - one sensor at 25% input duty, SS and TT (checks)
     - at most 40% of full load
     - 36.6% at SS (6.70 of 18.34 mW), 34.7% at TT (7.62 of 21.98 mW)
     - 34.8% at SS, 32.8% at TT
     - 35.6% at SS, 33.8% at TT (run 24)
     - 35.6% at SS, 33.8% at TT
     - 35.6% at SS, 33.8% at TT
     - 35.5% at SS, 33.3% at TT
     - met
   * - workload power of the whole block, TT
     - none
     - 79.3 mW, of which 57.5 mW memories (estimate)
     - 57.5 mW, of which 35.8 mW memories (estimate)
     - 64.3 mW, of which 38.9 mW memories (estimate)
     - 64.3 mW, of which 38.9 mW memories (estimate)
     - 64.3 mW, of which 38.9 mW memories (estimate)
     - 59.6 mW, of which 35.9 mW memories (estimate)
     - \-
   * - registers behind a clock gate (checks)
     - over 95%
     - 99.9% (11,932 of 11,942)
     - 99.9%, and 14 of 14 memory clock pins
     - 99.5% (the spare flops are ungated), and 14 of 14 memory clock pins
     - 99.5%, and 14 of 14 memory clock pins
     - 99.5%, and 14 of 14 memory clock pins
     - 99.5% (12,296 of 12,357), and 14 of 14 memory clock pins
     - met
   * - SLVT share (checks)
     - at most 32% of cells
     - 3.9% (2,048 of 52,510)
     - 3.9%
     - 6.4% (3,452 of 54,042)
     - 6.4% (3,452 of 54,042)
     - 6.4% (3,452 of 54,042)
     - 7.0% (3,909 of 55,952)
     - met
   * - starting utilization (checks)
     - 54%
     - 53.99%
     - 53.99%
     - 54.17% in release 1.1's core
     - release 1.3's placement
     - release 1.3's placement
     - 65.0% in its own core (the plan's 65%)
     - met
   * - outline
     - 1.5:1, fixed at RTL freeze, at most 27,656 um2
     - 203.634 by 135.810 um (1.4994:1, 27,656 um2)
     - unchanged
     - release 1.1's die and core
     - release 1.1's die and core
     - release 1.1's die and core
     - 187.488 by 125.010 um (1.4998:1, 23,438 um2), against at most 23,500 um2
     - met
   * - keep-out, 14 by 14 um at the north-east corner, every layer (checks)
     - no cell, wire or pin
     - none; obstructions on M1 to M9
     - none; obstructions on M1 to M9
     - none; obstructions on M1 to M9
     - none; obstructions on M1 to M9
     - none; obstructions on M1 to M9
     - none; obstructions on M1 to M9
     - met
   * - layers
     - signals M1 to M7, supply on M8 and M9
     - signals on M2 to M7, supply on M1, M2, M8 and M9
     - as release 1.1
     - as release 1.1
     - as release 1.1
     - as release 1.1
     - as release 1.1
     - met
   * - static IR drop
     - at most 2% a rail
     - 1.15% (VSS), 1.02% (VDD), estimate
     - 1.49% (VSS), 0.96% (VDD), estimate
     - 0.86%, estimate
     - 0.86%, estimate
     - 0.86%, estimate
     - 0.80%, estimate
     - met
   * - size
     - about 50,000 standard cells
     - 39,134 logic cells at synthesis, 52,510 placed
     - 39,127 logic cells at synthesis, 52,510 placed
     - 40,315 logic cells at synthesis, 54,042 placed, 612 of them spares
     - 54,042 placed, release 1.3's cells; 28 spares used and 584 free
     - 54,042 placed, release 1.3's cells; 30 spares used and 582 free
     - 40,454 logic cells at synthesis, 55,952 placed, 612 of them spares
     - met, see below
   * - coverage of the RTL by the testbench
     - 90% of lines and branches
     - 100% and 100%
     - 100% and 100%
     - 99.51% and 99.26%
     - 100% and 100%
     - 100% and 100%
     - 100% and 100%
     - met
   * - mutants caught
     - 26 of 30, and 14 of 20 in control logic
     - 27 of 30 and 19 of 20
     - 27 of 30 and 19 of 20
     - 27 of 30 and 19 of 20
     - 27 of 30 and 19 of 20
     - 27 of 30 and 19 of 20
     - 27 of 30 and 19 of 20
     - met
   * - DRC, LVS, routing, equivalence, crossings
     - no error
     - none
     - none
     - none
     - none
     - none
     - none
     - met
   * - whole-block idle power, memories counted, SS and TT (checks)
     - at most 15% of whole-block full load (release 1.2)
     - 71.7% at SS, 67.0% at TT (no target then)
     - 13.4% at SS, 11.3% at TT (estimate)
     - 6.1% at SS, 4.7% at TT (estimate, run 24)
     - 6.1% at SS, 4.7% at TT (estimate)
     - 6.1% at SS, 4.7% at TT (estimate)
     - 6.5% at SS, 4.8% at TT (estimate)
     - met
   * - whole-block power with one sensor at 25% duty, SS and TT (checks)
     - at most 40% of whole-block full load (release 1.2)
     - 81.3% at SS, 78.2% at TT (no target then)
     - 32.1% at SS, 31.4% at TT (estimate)
     - 32.5% at SS, 31.8% at TT (estimate, run 24)
     - 32.5% at SS, 31.8% at TT (estimate)
     - 32.5% at SS, 31.8% at TT (estimate)
     - 32.6% at SS, 31.7% at TT (estimate)
     - met
   * - workload power and memory power as sign-off reports them, TT
     - at most 60.7 and 37.6 mW, the plan's estimate plus 5% (release 1.2)
     - 79.3 and 57.5 mW (no target then)
     - 57.5 and 35.8 mW (estimate)
     - 64.3 and 38.9 mW, against at most 67 and 41 mW (estimate)
     - 64.3 and 38.9 mW, against at most 67 and 41 mW (estimate)
     - 64.3 and 38.9 mW, against at most 67 and 41 mW (estimate)
     - 59.6 and 35.9 mW, against at most 62 and 37.5 mW (estimate)
     - met
   * - abstract of release 1.2 against release 1.1's (checks)
     - equal pins and obstructions
     - \-
     - equal: 275 pins, 330 pin shapes, 30 obstruction shapes
     - equal: 275 pins, 330 pin shapes, 30 obstruction shapes
     - equal: 275 pins, 330 pin shapes, 30 obstruction shapes
     - equal: 275 pins, 330 pin shapes, 30 obstruction shapes
     - its own abstract, 273 signal pins on release 1.1's edges in release 1.1's order (checks)
     - met

The first synthesis gave 27,360 logic cells at two lanes and 36,981 at four,
and four lanes came nearer the specified 50,000 standard cells, which the
block reaches with scan, the clock trees and repair added. The ``cells`` value
of the locked limits is a ceiling at about twice that size, so that synthesis
settings alone cannot fail the size check, and not the planned size.

The synthesis counts in the table are logic cells, counted by
``flow/cell_counts.py`` without buffers and tie cells. The sign-off's
``synth_cells`` counts every standard cell of the synthesized netlist, and its
``logic_cells`` is the project's count: release 1.2 has 39,145 cells at
synthesis, 18 of them buffers and ties, and 39,127 logic cells, and the
1.2 GHz part 40,333 and 40,315.
