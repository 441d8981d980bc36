Release 1.6, the compact part
=============================

Run 41: development build of dd00c69 (``make release-build-1.6`` at 8
threads, 11 minutes with release 1.1's layout), then ``signoff run
signoff/blenheim_dpc_compact.toml -j 8 --record``::

    SIGNOFF PASS blenheim_dpc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

setup at SS +35.8 ps (909 ps), hold at FF +6.6 ps, TT +11.2 ps, SS +20.5 ps,
workload power 59.6 mW (goal at most 62), memories 35.9 mW (at most 37.5),
static drop 0.80%, die 23,438 um2 (at most 23,500), 55,952 placed cells.
``make release-checks-1.6`` passed every project check (layout, equivalence,
scan, four-state reset, power ratios at SS and TT, SLVT 7.0%, clock gating
99.5%, spares 612 in 51 clusters, tracker clear, abstract trial, pins against
release 1.1, capture gap at 909 ps, memory rules). Margins by class are in
``runs/compact_margins.rst``.

Run 42: ``make signoff SIGNOFF_RELEASES=1.6 NUM_CORES=14
SIGNOFF_FLAGS=--release`` from a clean checkout of dd00c69 with an empty
build folder, status 0::

    release run of releases 1.6: 5 of 5 jobs passed
    cores 14: 2 slot(s) of 7 threads; memory limit 44.0 GiB
    started 15:37:42, ended 16:28:16, wall time 50.6 min
    peak memory of the whole run 14.8 GiB (resident, all jobs together)
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS blenheim_dpc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS release_digests: 8 files of 1.1 1.6 under build match runs/release_digests.txt

The project's checks of release 1.6 gave 26 ``PASS`` lines and no ``FAIL``.

Run 43: the release run of all six configurations
--------------------------------------------------

Run 43 cloned commit 7ac5972 into an empty folder, with an empty build folder
and an empty HOME, and ran ``make signoff NUM_CORES=14
SIGNOFF_FLAGS=--release``. Nothing else of the project ran on the machine
until its last sign-off had ended, but for the continuous-integration script
at 2 threads (43 minutes, from 18:26). It ended with status 0 after 154
minutes, within the release run's four hours. The summary that it left in
``build/release_run``::

    release run of releases 1.1 1.2 1.3 1.4 1.5 1.6: 24 of 24 jobs passed
    cores 14: 2 slot(s) of 7 threads; memory limit 44.0 GiB
    started 18:03:58, ended 20:38:22, wall time 154.4 min
    peak memory of the whole run 28.2 GiB (resident, all jobs together)

.. list-table::
   :header-rows: 1

   * - job
     - start
     - minutes
     - peak GiB
     - beside
   * - build 1.1
     - 18:03
     - 6.7
     - 1.6
     - nothing
   * - builds 1.2 to 1.6
     - 18:10
     - 3.2 to 6.0 each (1.6: 5.0)
     - 1.1 to 1.6
     - each other, sign-off 1.1 and the digests
   * - digests
     - 18:25
     - 3.2
     - 0.1
     - sign-off 1.1
   * - sign-offs 1.1 and 1.2
     - 18:19 and 18:28
     - 30.8 and 31.3
     - 14.5 and 17.0
     - builds 1.4 and 1.5, the digests, each other
   * - sign-offs 1.3 and 1.4
     - 18:49 and 18:59
     - 30.0 and 31.2
     - 17.2 and 16.5
     - the sign-off before and after each
   * - sign-offs 1.5 and 1.6
     - 19:19 and 19:30
     - 31.9 and 28.0
     - 15.9 and 15.0
     - each other, extractions 1.1 and 1.2
   * - extractions 1.1 to 1.5
     - 19:51
     - 3.7 to 4.7 each
     - 9.1 to 9.2
     - sign-off 1.6, each other, checks 1.1
   * - checks 1.1 to 1.6
     - 20:04
     - 5.8, 11.3, 12.2, 13.4, 9.9 and 6.4
     - 1.5 to 1.6
     - each other, extraction 1.5

Every release rebuilt equal to its digests, release 1.6's four among them, and
both start checks passed::

    PASS eco_start: 4 files of 1.3 under build match runs/release_digests.txt
    PASS reset_read_start: 4 files of 1.4 under build match runs/release_digests.txt
    PASS release_digests: 24 files of 1.1 1.2 1.3 1.4 1.5 1.6 under build match runs/release_digests.txt

Every configuration was signed off as a release, with the record compared
(25 of 25 items each)::

    SIGNOFF PASS blenheim_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS blenheim_dpc-memory_gating: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS blenheim_dpc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS blenheim_dpc_1200-block_id: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS blenheim_dpc_1200-reset_read: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS blenheim_dpc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Sign-off figures of run 43
   :header-rows: 1

   * - release
     - configuration
     - setup at SS
     - hold at FF
     - workload power
     - cell area
   * - 1.1
     - ``blenheim_dpc``
     - +29.4 ps (909 ps)
     - +8.5 ps
     - 79.34 mW
     - 8,477.5 um2
   * - 1.2
     - ``blenheim_dpc-memory_gating``
     - +29.4 ps (909 ps)
     - +6.8 ps
     - 57.52 mW
     - 8,480.6 um2
   * - 1.3
     - ``blenheim_dpc_1200``
     - +24.1 ps (833 ps)
     - +8.2 ps
     - 64.33 mW
     - 8,719.9 um2
   * - 1.4
     - ``blenheim_dpc_1200-block_id``
     - +24.1 ps (833 ps)
     - +8.1 ps
     - 64.33 mW
     - 8,719.9 um2
   * - 1.5
     - ``blenheim_dpc_1200-reset_read``
     - +24.1 ps (833 ps)
     - +8.1 ps
     - 64.33 mW
     - 8,719.9 um2
   * - 1.6
     - ``blenheim_dpc_compact``
     - +35.8 ps (909 ps)
     - +6.6 ps
     - 59.57 mW
     - 8,928.6 um2

These are the figures of runs 38 and 41. The project's checks gave 21, 22, 24,
28, 32 and 26 ``PASS`` lines for releases 1.1 to 1.6. The one ``FAIL`` line,
in release 1.5's log, is the start check failing on the moved spare cell of
its own test, which then passes. Release 1.6 is therefore released from
commit 7ac5972 with releases 1.1 to 1.5. The commits after it change
records and documents, add the layout picture, and add a report target
(``make compact-margins-beside``) with an option of the margins script that
no release check uses; none changes a file that the digests cover or that a
sign-off reads.

Beside releases 1.2 and 1.5
---------------------------

Generated by ``make compact-margins-beside`` (the margins script with
``--beside``) in run 43's build folder after the run, at commit 3283ef3, which
changes none of the files that it reads. Each layout was timed in one
OpenSTA session per corner on its own sign-off parasitics, extracted into a
folder of its own: setup at SS with the sign-off's derates (5% on cells and
wires, 10% on the memories) and 27 ps of uncertainty, and hold at FF with
8 ps. Release 1.2 and the compact part run at 909 ps, release 1.5 at 833 ps.
The register-to-register setup and the hold figures equal the sign-off's
of run 43 to 0.1 ps. The table is copied as generated; figures into and out of the
memories rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - class
     - mode and corner
     - release 1.6, worst slack
     - release 1.6, path
     - release 1.2, worst slack
     - release 1.2, path
     - release 1.5, worst slack
     - release 1.5, path
   * - setup, register to register
     - ``func``, slow
     - +35.8 ps
     - ``zone_statistics.zone_addend[140]`` to ``zone_statistics.row_bank[1].zone_column_group[3].green_sum[20]``
     - +29.4 ps
     - ``zone_statistics.class_zone_column[0]`` to ``zone_statistics.zone_addend[124]``
     - +24.1 ps
     - ``zone_statistics.zone_addend[42]`` to ``zone_statistics.row_bank[0].zone_column_group[1].red_sum[19]``
   * - setup into a memory
     - ``func``, slow
     - +128 ps (estimate)
     - ``input_stage.beat_valid`` to ``buffers.buffers[0].memory.memory/ren_in``
     - +287 ps (estimate)
     - ``switch_control.transfer_read`` to ``buffers.buffers[2].memory.memory/raddr_in[4]``
     - +162 ps (estimate)
     - ``input_stage.beat_column[6]`` to ``buffers.buffers[1].memory.memory/raddr_in[4]``
   * - setup from a memory
     - ``func``, slow
     - +124 ps (estimate)
     - ``switch_control.memories[0].memory.memory/rd_out[20]`` to ``buffers.ports[0].data[20]``
     - +217 ps (estimate)
     - ``switch_control.memories[1].memory.memory/rd_out[37]`` to ``buffers.ports[0].data[37]``
     - +172 ps (estimate)
     - ``switch_control.memories[0].memory.memory/rd_out[2]`` to ``buffers.ports[2].data[2]``
   * - setup from an input port
     - ``func``, slow
     - +55.0 ps
     - ``s_raw_tuser[0]`` to ``input_stage.stripe[2]``
     - +55.1 ps
     - ``m_rgb_tready`` to ``output_stage.head[83]``
     - +26.8 ps
     - ``s_raw_tuser[1]`` to ``input_stage.next_row[2]``
   * - setup to an output port
     - ``func``, slow
     - +182 ps
     - ``port_reset_n`` to ``s_raw_tready``
     - +177 ps
     - ``port_reset_n`` to ``s_raw_tready``
     - +122 ps
     - ``port_reset_n`` to ``s_raw_tready``
   * - clock crossing
     - both modes, slow
     - +659 ps (900 ps bound)
     - ``reset_n`` to ``ring.core_reset_sync.first_stage``
     - +687 ps (900 ps bound)
     - ``ring.request_active`` to ``registers.request_sync.first_stage``
     - +595 ps (833 ps bound)
     - ``ring.request_is_write`` to ``registers.access_write``
   * - hold
     - ``func``, fast
     - +6.6 ps
     - ``input_stage.beat_data[42]`` to ``lookup.entries[57].odd_entry[10]/SI``
     - +6.8 ps
     - ``tracker.memory_write_data[6]`` to ``tracker.memory.memory/wd_in[6]``
     - +8.1 ps
     - ``registers.acknowledge_value[0]`` to ``switch_control.memories[2].memory_address[0]/SI``
   * - hold on a functional input
     - ``func``, fast
     - +9.2 ps
     - ``lanes[0].pixel.pair_centre[7]`` to ``lanes[0].pixel.select_centre[7]``
     - +6.8 ps
     - ``tracker.memory_write_data[6]`` to ``tracker.memory.memory/wd_in[6]``
     - +10.2 ps
     - ``lanes[1].pixel.pair_upper[5]`` to ``lanes[1].pixel.select_upper[5]``

The compact part keeps 6.4 ps more setup than release 1.2 on the same clock,
its worst path again in the statistics unit's conditional sums, in a layout
made anew at 909 ps. The swap paths lose the most: the
paired columns put each line buffer across a 7.02 um channel from its
context memory and move the swap logic into the strip below the columns, so
the worst path into a memory falls from +287 to +128 ps and out of one from
+217 to +124 ps, still more than three times the worst register path, and no
swap path took a register stage. Hold at FF is 0.2 ps under release 1.2's,
on a scan input in the defect lookup rather than on the tracker memory's
write data, and the functional hold is 2.4 ps better. Release 1.5, at its
shorter period, keeps less than release 1.2 on every setup class, and less
than the compact part on every setup class but the memory paths; its hold at
FF is 1.5 ps better.

Layout picture
--------------

``runs/compact.png`` is generated by ``make compact-picture-final`` from the
final DEF of run 43's build, with the spare cells marked.
