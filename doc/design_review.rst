Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the
ports and corners, the clock and power plans, and the design's own hazards. A
second review of the plan added cases D1 to D6. The plan's memory clock gating
of release 1.2 was reviewed the same way, in two passes that had the
requirements, the plan, the kit's views and the memory wrappers and models,
and gave R14 to R17. The plan of the 1.2 GHz speed grade (release 1.3) was
reviewed against the timing of release 1.1's layout at 866 ps and gave R18 to
R22. The plan's identification register of release 1.4, a metal-only change
of the 1.2 GHz part, was reviewed in one pass that had the requirements, the
plan, the built design's RTL, spare cell script, records and layout picture,
and gave R23 to R25. Release 1.5, a second metal-only change of that part
that holds the read data through a core reset, was reviewed in one pass that
had the requirements, the plan, the built design's RTL, the interface and
integration notes, release 1.4's records and cases, and the sign-off
command's notes, and gave R26 to R30. The plan's sections on building every
release from one commit and on the compact part of release 1.6 were reviewed
in one pass that had the requirements, the plan, the compact part's draft
limits, the built design's floorplan and macro scripts, configurations,
Makefile and run records, the memories' abstracts and the sign-off command's
notes, and gave R31 to R35. Each finding below was fixed in the plan
or kept with a reason, and each names the testbench run (``+test=``), flow run or check that
covers it. Release 1.3's release run (run 26) ran every sign-off group and
project check that R18 to R22 name on the speed grade's layout, and all
passed. R24 is covered by runs 28 and 29 and the start check's tests, and
R25's count by kind by run 29. Release 1.4's release run (run 30) ran every
sign-off group and project check that R23 to R25 name on the metal change's
layout, and all passed. R31, R34 and R35 are covered by the compact part's
floorplan runs (runs 35 to 37) and its sign-off (runs 41 and 42), R32 by the
release run of all six configurations (run 43), and R33 by the releases
signed off alone from clean checkouts (runs 39, 40 and 42).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A switch into the first band of a stripe cannot give output before four
       input rows are in (about 1,338 cycles at two lanes against 320), so a
       bound over all switches fails whatever the design.
     - high
     - The 320-cycle bound applies to switches into a band that continues its
       stripe. The stripe-start latency is reported separately, and the
       integration notes state this reading.
     - ``workload`` (``swap_cycles``, goal ``bench_max_swap_cycles``),
       ``stripes`` (``stripe_start_cycles``)
   * - R2
     - The first output beat waits for four earlier input beats and for the
       skid buffers, so the old margin of 10 cycles was 6 or less.
     - medium
     - The budget is written port to port: 4 + 256 + 2 + 4 + 48 = 314, with
       the 48 cycles counted from the completing raw beat's acceptance.
     - bench latency assertion in every run; ``swap_cycles``
   * - R3
     - A per-row lookup table of 16 entries misses a row segment defect of 20
       pixels, so the output differs from the model.
     - medium
     - The table holds every entry of the context on the row (up to 64), with
       a 9-bit column comparator per lane and entry.
     - ``defects`` (64 static entries on one row, a run of adjacent defects)
   * - R4
     - On a noisy row about 112 detections compete with the prefetch reads and
       ring accesses, so the surviving updates depend on ring timing.
     - high
     - At most 8 detections a row, in column order, applied in fixed slots of
       the next prefetch scan; the ring gets only the slots left.
     - ``learning`` (noisy row with ring traffic, bit-exact)
   * - R5
     - With the word layout open, eight pixels of one row need two reads of one
       line buffer a cycle, and the switch takes about 570 cycles.
     - medium
     - A context word is word ``w`` of two line buffers side by side, and the
       rotation pointer is saved with the context state.
     - ``workload`` (``swap_cycles``, bit-exact output after each restore)
   * - R6
     - Statistics cleared at the context's next frame start are lost for about
       a third of the frames before the host can read them.
     - medium
     - Two halves a context, used by alternate frames, and a frame-complete
       status bit. A frame stays readable for the whole next frame.
     - ``statistics`` (read over the ring during the next frame)
   * - R7
     - A registered ready or valid stays high for one cycle after the retimed
       reset, so a transfer completes as the logic behind it clears.
     - high
     - The handshake outputs are gated by the retimed reset register.
     - ``core_reset``, ``ring_reset`` (reset in mid-traffic, access in the
       first cycle after it)
   * - R8
     - Clock gates enabled only by load enables stay shut during reset, so
       gated banks keep old values and ``m_rgb_tvalid`` is unknown.
     - high
     - Every clock gate's enable includes the retimed reset.
     - four-state simulation after reset; ``core_reset`` reads the
       configuration registers' reset values back
   * - R9
     - Memory contents are random at power-up, giving false tracker hits and
       no free entry.
     - medium
     - Contents are undefined after power-up. The clear command sweeps the
       tracker and statistics memories, and every run issues it first.
     - gate-level runs from random and all-ones starts
   * - R10
     - A ring reset during a request that waits for a busy port lets the core
       acknowledge the old request after a new one started.
     - medium
     - The core side latches the request when it rises, holds acknowledge
       until the request falls, and drops an access whose request fell first.
     - ``ring_reset`` (ring reset in mid-access)
   * - R11
     - Memory clock pins added to existing leaves push their slew to about
       135 ps against 60 ps and unbalance the memory paths.
     - medium
     - Each memory clock pin gets its own leaf buffer on the register tree.
     - the clock group of the whole sign-off (clock slew, skew at the port
       registers) and hold on the swap and window paths at the fast corner,
       on run 14 of the layout runs; the clock report of ``make signoff``
   * - R12
     - ``scan_out`` is tied low in the RTL and driven by the chains in the
       netlist.
     - none
     - No change. The scan outputs are compared only as inserted ports, and
       the equivalence check holds ``scan_en`` at 0 and leaves them out.
     - equivalence check of the stitched netlist in CI
   * - R13
     - In a hierarchy the IR-drop limits of the levels add.
     - none
     - No change. The block is one level, and the 2% is its own drop from its
       M9 supply pins; the integration notes say so.
     - sign-off ``ir`` check on run 14 of the layout runs
   * - R14
     - A small clock gate (``ICGx1``) driving a memory clock pin directly sees
       25 fF and the wire. Its edge is about 200 ps at TT and 300 ps at SS,
       three times the buffer's, with 140 to 155 ps of delay at SS.
     - high
     - Each gate takes the place of its pin's leaf buffer and is sized to the
       buffer's delay and edge from the kit's tables (``ICGx4``, plan section
       Memory clock gating).
     - sign-off ``electrical`` and ``clocks`` on the release 1.2 layout in
       both modes; each memory clock pin's latency and edge before and after,
       in the release 1.2 ECO run record (``make eco-margins``)
   * - R15
     - With the gate driving the pin, every memory clock arrives 51 to 66 ps
       later at FF, and about 990 memory inputs lose that much hold against
       the memories' 50 ps hold requirement. The last store of a context save
       would be lost.
     - high
     - As R14. In the buffer's place the gate keeps the latency within a few
       picoseconds, and the ECO repairs hold if the fast corner asks.
     - sign-off ``slack`` at FF and TT on the release 1.2 layout; hold into the
       memories before and after by class in the ECO run record; the
       testbench on the release 1.2 netlist (sign-off ``gatesim``), with the
       switch runs
   * - R16
     - The memory wrappers have no ``scan_en`` input, so a gate inside them
       would read an undriven test enable: the RTL would stop the memory
       clocks in shift while the layout runs them.
     - low
     - Each wrapper has a ``test_enable`` input, connected to ``scan_en`` at its
       four instance sites by the same patch.
     - sign-off ``equiv``, ``rtl`` and ``structure`` on the release 1.2 netlist;
       the clock-gating check (every memory gate's test enable traced to
       ``scan_en``); scan shift simulation of the release 1.2 netlist
   * - R17
     - The first full-load estimate (35 to 40 mW at TT) left out the tracker,
       clocked on 64 prefetch reads and up to 8 learning writes of every
       128-cycle row, and the statistics memory, clocked on about 22% of
       cycles.
     - low
     - The estimate is restated from each pin's clocked cycles (plan section
       Memory clock gating).
     - power check, which prints the clocked cycles of each memory clock pin in
       each run, against the plan's estimate
   * - R18
     - The plan gave each path a fixed 726 ps for logic, clock and wire, and
       called the tracker (``qualified``) and lane (``pair_gradient``) classes
       about 10 ps short. Release 1.1's layout at 866 ps shows every path
       losing exactly the period's cut, and the tracker path failing there at
       -10.2 ps. At 833 ps the three deepest classes are 47, 43 and 41 ps short,
       and the lane's ``pair_mean`` and ``diagonal_total`` at least 33 ps.
       Sizing and SLVT alone would need most cells of each path in SLVT.
     - high
     - Each class is budgeted as its slack at 909 ps less 76 ps, and the
       deepest are cut in the RTL: the zone match before the sum, the frame
       column bound set a stage earlier, the difference's sign registered with
       its fan-out split, the pair mean split at its carry (plan section 1.2
       GHz speed grade).
     - ``make speed-release-at-833`` (release 1.2's layout at 833 ps by class);
       ``make speed-stage-report`` at each placement run; sign-off ``slack``
       under ``blenheim_dpc_1200``; ``make speed-margins`` by class (runs 22 to
       24)
   * - R19
     - Gating the tracker memory's enable with the unit's enable drops the
       clear sweep's last write: ``clear_slot`` for word 255 sets
       ``memory_enable`` and ``memory_write`` on the edge at which
       ``clear_busy`` falls, and in the next cycle the unit gate is closed, so
       word 255 keeps its power-up contents (a phantom defect entry or a lost
       free slot).
     - medium
     - The memory's enable register joins the unit gate's enable, so the unit
       gets the one edge that clears it, and the memory's enable is never
       gated by the unit's.
     - tracker clear check on the speed grade's RTL and final netlist, and its
       failing case with the memory enable gated; the testbench on the speed
       grade's RTL and netlists (sign-off ``bench`` and ``gatesim``); the power
       check's clocked cycles of the tracker pin in ``idle`` (none required)
   * - R20
     - Taking ``m_rgb_tready`` into a register at the port, as the plan first
       proposed for the 17 ps that its path lacks at 833 ps, makes the output
       head advance on last cycle's ready: a beat is sent twice when the ready
       rises and lost when it falls.
     - medium
     - The head loads only while free, so the ready reaches it only through
       its clock gate's enable. A registered ready would need a two-beat stage
       that selects at the port, whose multiplexer would sit on every RGB
       output (441 ps share).
     - testbench runs with random output stalls (``+test=backpressure``, on
       the speed grade's RTL and netlists); port paths of ``m_rgb_*`` both ways
       at 833 ps in ``make speed-margins``
   * - R21
     - The plan claimed the chip could take the speed grade without changing
       its routing to the block. Port budgets count from the block's mean
       register clock arrival, and a new clock tree gives another insertion
       delay (release 1.1: 206 to 268 ps at SS, 122 to 163 ps at FF), which the
       chip must balance.
     - medium
     - The claim covers floorplan and signal routing only. The timing models
       carry the new latency, and the integration notes give it at SS and FF
       beside release 1.2's.
     - views read-back of the speed grade; ``make speed-margins`` (insertion
       delay beside release 1.2's); the integration notes' latency table
   * - R22
     - The draft limits bound every ``set_max_delay`` at 833 ps, while the
       shift constraints, if reused from the 1.1 GHz part, set 900 ps on both
       crossings, so the ``sdc`` check fails.
     - low
     - The speed grade has its own ``func`` and ``shift`` constraints, with the
       crossing bound at 833 ps in both.
     - sign-off ``sdc`` and ``crossings`` under ``blenheim_dpc_1200``
   * - R23
     - The metal change ORs the select (``access_address`` equal to
       ``0x0042``) into 12 bits of ``acknowledge_value``'s next state in every
       state, while an RTL term behind ``target_global`` gives the constant
       only through ``read_value``. Equivalence, proved from any matching
       register state, can pick ``STATE_MEMORY`` or ``target_global`` set with
       that address and fail those 12 registers. The ring's held address has
       no reset and ``access_address`` reloads it in every cycle of a core
       reset, so an OR without the reset term loads 0xB1DC0C01 where the RTL
       loads 0.
     - high
     - The RTL patch ORs the constant into both non-reset branches, in the
       metal change's form, and the metal change gates the select with the
       retimed core reset (plan section Release 1.4, Logic).
     - release run (run 30): sign-off ``equiv`` and ``rtl`` on the
       ECO netlist under ``blenheim_dpc_1200-block_id``, which alone cover the
       reset term; the testbench case ``block_id`` reads ``0x0042`` before,
       during and after a core reset and across one (sign-off ``bench`` and
       ``gatesim``), but no port shows ``acknowledge_value`` during a reset,
       and a copy of the patch whose reset branch loads the constant passes
       it
   * - R24
     - The ECO and its ``[frozen]`` table started from the
       ``speed_final.def`` of the same build, so ``base_layers`` only showed
       that nothing moved against whatever was just rebuilt. Release 1.3's
       layout had been compared with its earlier runs by figures only, the
       rebuild comparison covered the 1.1 GHz part only, and ``make`` laid out
       on 4 threads where the releases ran on 8. A rebuild that legalizes one
       cell a site away passes every check, and the new metal masks no longer
       fit the released base layers.
     - high
     - Release 1.3's DEF, GDS and flow database are rebuilt at its commit and
       compared with its release run's, and their digests are committed. The
       ECO stage stops on a start that differs. The layout's thread count is
       pinned at 8 apart from ``NUM_CORES``.
     - the rebuild comparison extended to the speed grade's 19 files (run 28
       against run 26, all equal); the start check (``make
       check-eco-start``), whose tests fail a DEF with one component moved a
       site, and which ran ahead of run 29's ECO stage; ``LAYOUT_THREADS``
       pinned at 8
   * - R25
     - A 16-bit compare, the reset term and 12 ORs need about 28 two-input
       spares and 10 inverters, every two-input spare of the four clusters by
       the registers. The change then reaches the next row of clusters (about
       17 um further) and leaves no spare logic by the registers for a later
       fix.
     - medium
     - The select taps the netlist's decode of ``0x0040`` and ``0x0041``
       (address bits 15:2 shared). The change is counted by kind against named
       clusters before any wiring, and one cluster by the registers is left
       unused.
     - the count by kind and cluster from the spare allocation in run 29's
       record (28 cells in clusters 48, 49 and 45, clusters 44 and 50 wholly
       free); release run (run 30): the spare table of the ECO's
       views with the used and free cells by cluster and kind
   * - R26
     - The integration notes allow a core reset of one cycle at any time.
       With the fix, a read acknowledged one ring cycle before an 8-cycle
       reset is performed again and reloads ``acknowledge_value`` about 10 ns
       after the reset's first edge, while the ring node may capture up to
       20 ns after it. The reply is then 0x01 with a mix of the old and new
       words, or a metastable capture. The plan left the length to the chip
       without a number, and a bound of 30 ns from the acknowledge would have
       put the 37-cycle resets of the committed cases out of specification.
     - high
     - The shortest core reset is derived and specified. The ring node
       captures at most two ring cycles after the reset's first edge and the
       reload comes at least the reset's length plus four core cycles after
       it, so 21 cycles just meet it at 833 ps, and the interface sets 32
       with the ring clock at 100 MHz. The integration notes replace the
       one-cycle sentence for this part and say what a shorter reset gives
       (plan section Release 1.5, Shortest core reset).
     - the interface (section Core reset) and the integration notes (section
       Read across a core reset); the capture-gap check of R27
   * - R27
     - The new case accepts 0x01 with the value read before or after the
       reset, and the simulator resolves a reload that meets the capture to
       one clean value. The case therefore passes with a one-cycle reset, and
       nothing would show that the shortest reset is right.
     - medium
     - A check of the project's own sweeps the core reset from one cycle to
       above 32 across ring and core phases, measures for each capture of
       ``read_data`` the time to the nearest change of ``acknowledge_value``,
       fails on a gap under one core period at 32 cycles or more, and lists
       the gaps below 32 cycles.
     - the capture-gap check (``make check-capture-gap``), with the gaps
       that it lists below 32 cycles
   * - R28
     - Taking the cluster by the registers first could put bit 1's OR far
       from ``acknowledge_value[1]``. Release 1.4 lost about 180 ps on an OR
       35 um from its flop, and the ORed bits keep only 94 to 144 ps at SS.
       Bit 0's OR can be taken out by moving its select inputs to cluster
       48's tie, and cluster 48 still has cells for bit 1.
     - medium
     - Cells are chosen by their distance to what they serve and counted by
       kind and cluster before any wiring. Clusters 44 and 50 stay wholly
       free unless nothing nearer serves. A tie-high, if the enable's cone
       needs one, is a free spare inverter on a tie-low (plan section Release
       1.5, Spare cells).
     - the count by kind and cluster in the run record; the spare table of
       release 1.5's views; setup of ``acknowledge_value`` bits 0 and 1 at SS
       beside release 1.4's (run 32, release run 33)
   * - R29
     - Release 1.4's ``block_id`` case expects 0xB1DC0C01, and the bench
       already has twelve runs with two locked runs stood in for, so a new
       case either breaks release 1.4's configuration or exceeds the bench. A
       failure on release 1.4's RTL could also come from the revision byte
       alone and not from the reset.
     - medium
     - Release 1.4's configuration keeps its cases. Release 1.5's has its own
       copies that expect revision 2 and stand in for locked runs only by
       repeating them. The failure on release 1.4's RTL is shown with the
       revision byte set aside.
     - the bench under ``blenheim_dpc_1200-block_id`` and
       ``blenheim_dpc_1200-reset_read``; the failure of ``reset_read`` on
       release 1.4's RTL
   * - R30
     - The interface row said that an access during a core reset is
       performed once after it, but a read acknowledged before the reset
       whose request is still up when the reset ends is performed twice and
       answered with the first result. ``acknowledge_value``'s reset branch
       is then reached only where a load meets the reset's first cycle, which
       no case does, so branch coverage falls from 403 to 402 and a mutant
       that deletes the branch survives.
     - low
     - The interface row is rewritten with each outcome. The new case resets
       the core in the cycle of a load.
     - the interface (section Shared resources and order); coverage under
       ``blenheim_dpc_1200-reset_read``
   * - R31
     - Release 1.1's floorplan script sizes the die from the utilization,
       then rounds the margin below the core up by as many as seven rows to
       put the core's top on the memories' 2.16 um grid, and widens the die
       to keep 1.5:1. At 65% with the speed grade's 6,452 um2 of cells it
       gives 188.73 x 125.82 um (23,746 um2), over the locked 23,500 um2, and
       between 65% and 66% the die moves from 23,845 to 22,430 um2 on the
       rounding alone.
     - high
     - The die and core are fixed in the compact part's flow settings:
       release 1.1's margins and a core of 449 rows (121.23 um), a die of
       about 187.5 x 125.0 um (about 23,440 um2) and 64% at the floorplan.
       The next step down, 441 rows (22,640 um2), is taken only where global
       route shows room (plan section Release 1.6, Floorplan).
     - the ``die_area_um2`` goal of the compact part's locked limits and the
       ``size`` check under ``blenheim_dpc_compact``; the die and utilization
       that the floorplan prints: 187.488 x 125.010 um, 23,437.9 um2, 449
       rows, 65.0% at the floorplan (runs 35 and 36, *The compact part's
       floorplan* in the layout runs, section Die and core), and ``SIGNOFF
       PASS`` with the die at 23,438 um2 in runs 41 and 42 (*Release 1.6, the
       compact part*). The 441-row step was tried in run 37 and stopped at
       the macro placement (same record, section The 441-row step).
   * - R32
     - Six sign-offs of about 42 minutes with their checks, and about 25
       minutes of builds, take nearly five hours in series. Two sign-offs on
       half the cores at ``NUM_CORES=8`` would still give 8 threads in all.
       The chains are not independent, since release 1.2's ECO and margins,
       the 1.2 GHz part's frozen table and abstract comparison all read
       release 1.1's layout. Three layouts at once could pass the machine's
       memory.
     - medium
     - Release 1.1's layout comes first, and the chains built on it then run
       side by side with the sign-offs. The release run is started with 14
       cores, two sign-offs at 7 threads each. The peak memory of one sign-off
       and of one layout stage is measured first, and what runs at once is
       kept under the machine's memory. The run must end within four hours,
       and its record gives the wall time, peak memory and what ran side by
       side (plan section Releases from one commit).
     - the record of the release run (*Release run* in the layout runs), and
       the digests checked after the side-by-side builds: run 38 ended with
       status 0 in 156 minutes, two sign-offs at a time, peak 29.0 GiB, all
       20 digests equal; run 43 signed off all six configurations, the
       compact part's among them (*Release 1.6, the compact part* in the
       layout runs).
   * - R33
     - Making another release's sign-off a prerequisite of a timing
       comparison reruns that sign-off, which empties its folder when it
       starts, while the other release's checks or a run beside it read its
       parasitics. A release signed off alone would also repeat the other's
       sign-off and fail with it.
     - medium
     - A comparing check depends on a file target in a folder of its own: the
       other layout's parasitics, extracted for it by the sign-off command's
       parasitics group into ``build/extract``.
     - ``make signoff SIGNOFF_RELEASES=1.5`` and ``SIGNOFF_RELEASES=1.4``,
       each alone from a clean checkout, ending with status 0: runs 39 and
       40 (*Release run* in the layout runs); ``SIGNOFF_RELEASES=1.6``, which
       compares nothing, alone in run 42 (*Release 1.6, the compact part*)
   * - R34
     - Neither arrangement of the memories was checked against their sizes.
       A line buffer below its context memory makes a column of 117.6 um in a
       core of 121 um, the wall that release 1.1's arrangement avoids, and a
       row of line buffers below fits only as scattered buffers in bays of
       12.5 to 14.8 um. A line buffer beside its context memory faces it
       across one channel, which the 3.51 um pin grid midway between M9
       straps makes 7.02 um, so the swap logic loses its 17.55 um channels.
     - medium
     - Two arrangements are given with positions, channels and widths on the
       north edge: paired columns (about 175 of the core's 183 um, the logic
       moved to the strip below) and split rows (the context memories on the
       north edge as before, the line buffers in two mirrored pairs on the
       south edge by the lanes). The macro script's gap check covers the new
       positions (plan section Release 1.6, Floorplan).
     - the comparison of both arrangements at global placement and global
       route, with congestion maps, worst paths by class, wire length and
       pictures, and the choice of paired columns with its reason: runs 35
       and 36 (*The compact part's floorplan* in the layout runs, sections
       Results and Cause and choice); the macro gap check on the new
       positions, in the memory rules check of release 1.6's project checks
       (runs 41 and 42).
   * - R35
     - The plan let the context memories move away from their line buffers
       because the swap has 47 cycles of margin, but each transfer is a
       single-cycle path bounded only by its slack (release 1.1 keeps at
       least 217 ps out of a memory and 287 ps into one, and a path of 142 um
       spent 198 ps in wire and repeaters). It also gave the speed grade's RTL
       about 100 ps more at 909 ps, where the period adds 76 ps and a flow at
       909 ps repairs less and uses less SLVT than one at 833 ps.
     - low
     - A memory's distance is bounded by the slack of its swap paths, and a
       path that cannot close gets a register stage at its far end, which
       takes one of the 47 spare cycles. The margin is stated as release
       1.3's layout timed at 909 ps and read again at the first placement.
     - the swap figure on the compact RTL (``swap_cycles`` 273, bound 320, in
       the bench under ``blenheim_dpc_compact``); the timing of the swap
       paths by class at placement and global route (runs 35 and 36) and at
       sign-off (run 41: +128 ps into a memory and +124 ps out of one, so no
       register stage was added; *Margins of the compact part by class* in
       the layout runs).
   * - D1
     - Known defects in the two raw rows below the centre enter the demosaic
       uncorrected. A green pixel stuck at 4095 in a flat field of 1000 gives
       1774 at the site above it.
     - medium
     - For demosaic only, a pixel of the two rows below with its static or
       learned hit flag set is replaced by the mean of its horizontal
       same-colour neighbours. The model does the same.
     - ``defects``; model test of a flat field with one static defect
   * - D2
     - Nothing marks the end of a band, so a switch either hangs after a
       52-row band or is taken early during an input gap.
     - high
     - ``tuser`` bit 5 marks the last beat of a band. A switch is accepted only
       after that beat has drained, and input is held until the switch.
     - ``stripes`` (bands of 13 and 52 rows), ``backpressure`` (switch
       command raised early, input gap inside a band)
   * - D3
     - Detections from a band's last row are applied by the next prefetch
       scan, which belongs to the next context, so they are learned into
       another sensor's table.
     - high
     - The switch runs a learning scan for the outgoing context and then a
       prefetch scan for the incoming context's next row, both within the
       256-cycle transfer.
     - ``learning`` (detections in a band's last rows, then a switch)
   * - D4
     - Eight stripes give 4,032 columns for a frame of 3,840, and where the
       last stripe sits was undefined, so statistics and defect positions
       were ambiguous.
     - medium
     - Stripe ``s`` starts at frame column ``504s - 4``, the last stripe is
       padded on the right, and columns outside the frame are left out of
       statistics and learning.
     - ``workload`` and ``statistics`` (a frame width that is no multiple of
       504)
   * - D5
     - A 32-bit zone sum wraps in a bright scene with unequal zones and reads
       as a dark zone.
     - medium
     - Sums saturate at 0xFFFFFFFF, and the interface states that a zone of at
       most 1,048,832 pixels cannot saturate.
     - ``saturation`` (a flat field of 4095 over 504 by 2,100 pixels in one
       zone, 1,058,400 pixels)
   * - D6
     - A ring reset of one instance cuts a passing write short, and the next
       instance writes the missing bytes as zero.
     - high
     - Requests carry status 0xA5, a write is performed only after that byte
       arrives, and the ring reset clears the delay line and
       ``ring_out_data``.
     - ``ring_reset`` and ``ring_errors`` (cut-short packet, bad status byte)
