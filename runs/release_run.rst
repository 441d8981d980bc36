Release run
===========

The release run builds every release from a clean checkout, holds each to
its committed digests, signs off every configuration and runs the project's
checks on every layout. Until release 1.5 it ran these steps one after
another, in release order, and each release's timing comparison read the
sign-off folder of the release before it. Runs 33 and 34 showed the two
faults of that arrangement. Run 33 stopped at release 1.5's sign-off, whose
design description no target of a plain ``make`` wrote, after 194 minutes.
Run 34 signed off releases 1.4 and 1.5 alone and ended with status 2,
because release 1.4's margins and timing read release 1.3's sign-off
parasitics, which only release 1.3's sign-off writes. In both the development
build folder had hidden the fault, since an earlier command had left the file
there.

Targets
-------

Each release R now has four targets, and each makes what it reads through its
prerequisites: ``release-build-R`` (the synthesis, layout and views, after
the release that it is built on), ``release-extract-R`` (the parasitics at
SS, TT and FF, extracted by the sign-off command's parasitics group into
``build/extract/CONFIG``), ``release-signoff-R`` and ``release-checks-R``. A
timing comparison depends on the extraction of each layout that it reads and
never on another sign-off, whose run empties its own folder when it starts.
The extraction's SPEF files equal the sign-off's own but for the date line
(``cmp`` from the fourth line on, release 1.4's at SS).

Each release's views are written once for each content of their inputs and
marked complete by a stamp. The stock flow merges the GDS again at every
call, even with nothing to do, so the views and the later releases call it
through a stamp that is remade only when an input of the flow has changed.
With both, a release built beside another never rewrites a file that the
other reads. A second ``make release-build-1.5`` in a built folder redid
nothing in 53 seconds, the time of the content stamps and the two start
checks.

Memory
------

The peak resident memory of each kind of job was measured before the first
run with ``flow/release_run.py measure``, which adds up the resident memory of
a command and every process below it every two seconds.

.. list-table::
   :header-rows: 1

   * - job
     - measured
     - peak
     - time
   * - layout of release 1.1, synthesis to views, 8 threads
     - clean clone of e18c470
     - 1.6 GiB (the detailed route stage, 1.62 GB in its own log)
     - 4.8 minutes
   * - sign-off of ``blenheim_dpc_1200-reset_read``, 7 threads
     - development build
     - 15.5 GiB
     - 28.3 minutes
   * - parasitics group alone, 4 threads
     - development build
     - 1.6 GB in its largest process
     - 5.8 minutes
   * - parasitics group alone, 7 threads
     - run 38
     - 9.1 to 9.3 GiB
     - 3.8 to 4.5 minutes

The sum counts pages that processes share once for each, so it is an upper
bound. The release run takes 4 GiB for a build, 10 for an extraction, 16 for a
sign-off, 8 for a job of checks and 1 for the digest check, and starts a job
only while the running jobs' figures stay under 44 GiB of the machine's 47.
Two sign-offs at once come to 32 GiB.

Scheduling
----------

``make signoff`` hands the jobs to ``flow/release_run.py``. A run with
``NUM_CORES`` cores has ``NUM_CORES / 7`` slots, at least one, and each job
takes a slot and runs with ``NUM_CORES`` divided by the slots as its thread
count, so 14 cores give two slots of 7 threads and 8 cores one slot of 8. The
layout stages keep their 8 threads whatever runs beside them, so every
database is the same as in a run one job at a time, and the digests show it.
Builds come first, since every other job waits for one, then the digest
check, the sign-offs, the extractions and the checks, each in release order.
Until commit fef006f the extractions came before the sign-offs, and in run 38
release 1.1's sign-off waited 18 minutes behind them; no sign-off reads an
extraction.
A job whose predecessor failed is not started, and the run then ends with
status 1. The tests of the project's checks run the scheduler with a stand-in
for make, and show one release's chain and extractions planned alone, two
jobs at most at once at 7 threads, the memory limit keeping jobs apart, and a
failed build or check failing the run.

Run 38, release 1.5
-------------------

Run 38 cloned commit 67e2da3 into an empty folder, with an empty build folder,
and ran ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--release``. It ended with
status 0 after 156 minutes. Other work of the project ran beside it in folders
of its own for part of the run (layout stages of the compact part at 8 threads
and checks at 2), and the load reached 19 on the 15 cores while releases 1.3
and 1.4 were signed off, so their sign-offs took 42 and 43 minutes against 30
for the first two. The summary that the run left in ``build/release_run``::

    release run of releases 1.1 1.2 1.3 1.4 1.5: 21 of 21 jobs passed
    cores 14: 2 slot(s) of 7 threads; memory limit 44.0 GiB
    started 05:10:41, ended 07:46:44, wall time 156.1 min
    peak memory of the whole run 29.0 GiB (resident, all jobs together)

.. list-table::
   :header-rows: 1

   * - job
     - start
     - minutes
     - peak GiB
     - beside
   * - build 1.1
     - 05:10
     - 6.3
     - 1.6
     - nothing
   * - builds 1.2 to 1.5
     - 05:17
     - 3.0 to 5.3 each
     - 0.9 to 1.6
     - each other and the extractions
   * - digests
     - 05:30
     - 2.2
     - 0.1
     - extractions 1.3 and 1.4
   * - extractions 1.1 to 1.5
     - 05:20
     - 3.8 to 4.5 each
     - 9.1 to 9.3
     - builds, the digests, sign-off 1.1
   * - sign-offs 1.1 and 1.2
     - 05:35
     - 30.0 and 30.7
     - 15.3 and 16.3
     - each other
   * - sign-offs 1.3 and 1.4
     - 06:05
     - 41.6 and 43.0
     - 15.8 and 15.9
     - each other
   * - sign-off 1.5
     - 06:47
     - 34.9
     - 15.5
     - sign-off 1.4, checks 1.1 to 1.3
   * - checks 1.1 to 1.5
     - 06:50
     - 9.0, 14.3, 18.1, 18.5 and 14.8
     - 1.5 to 1.6
     - sign-off 1.5 and each other

Every release rebuilt equal to its digests, and both start checks passed::

    PASS eco_start: 4 files of 1.3 under build match runs/release_digests.txt
    PASS reset_read_start: 4 files of 1.4 under build match runs/release_digests.txt
    PASS release_digests: 20 files of 1.1 1.2 1.3 1.4 1.5 under build match runs/release_digests.txt

Every configuration was signed off as a release, with the record compared
(25 of 25 items each)::

    SIGNOFF PASS blenheim_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS blenheim_dpc-memory_gating: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS blenheim_dpc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS blenheim_dpc_1200-block_id: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS blenheim_dpc_1200-reset_read: 30 passed; not applicable: antenna, rebuilt, levels, faults

with setup at SS of +29.4, +29.4, +24.1, +24.1 and +24.1 ps, hold at FF of
+8.5, +6.8, +8.2, +8.1 and +8.1 ps and workload power of 79.34, 57.52, 64.33,
64.33 and 64.33 mW, the figures of runs 30 and 33. The project's checks gave
21, 22, 24, 28 and 32 ``PASS`` lines for releases 1.1 to 1.5. The one
``FAIL`` line in release 1.5's log is the start check failing on the moved
spare cell of its own test, which then passes. Release 1.2's margins, the
speed grade's, release 1.4's margins and timing and release 1.5's timing all
read the extractions, and gave the figures of run 33.

Runs 39 and 40, one release alone
---------------------------------

Runs 39 and 40 cloned commit c054fee, which adds the compact part's work but
changes none of releases 1.1 to 1.5, into empty folders of their own and ran
``make signoff SIGNOFF_FLAGS=--release`` with ``SIGNOFF_RELEASES=1.5
NUM_CORES=8`` and ``SIGNOFF_RELEASES=1.4 NUM_CORES=7``, partly side by side.
Each built only the chain that its release is built on and the releases that
its checks compare with, and extracted those::

    release run of releases 1.5: 9 of 9 jobs passed
    cores 8: 1 slot(s) of 8 threads; memory limit 44.0 GiB
    started 07:29:31, ended 08:45:03, wall time 75.5 min
    peak memory of the whole run 18.2 GiB (resident, all jobs together)
    PASS release_digests: 16 files of 1.1 1.3 1.4 1.5 under build match runs/release_digests.txt
    SIGNOFF PASS blenheim_dpc_1200-reset_read: 30 passed; not applicable: antenna, rebuilt, levels, faults

    release run of releases 1.4: 8 of 8 jobs passed
    cores 7: 1 slot(s) of 7 threads; memory limit 44.0 GiB
    started 08:01:28, ended 09:15:04, wall time 73.6 min
    peak memory of the whole run 14.1 GiB (resident, all jobs together)
    PASS release_digests: 12 files of 1.1 1.3 1.4 under build match runs/release_digests.txt
    SIGNOFF PASS blenheim_dpc_1200-block_id: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both sign-offs matched the record (25 of 25 items), and every project check of
the release passed (32 and 28 ``PASS`` lines, the one ``FAIL`` line of run 39
being the start check's own test). Both runs ended with status 0. Releases
1.1 to 1.3 and 1.2 were not signed off alone.

Run 43, release 1.6
-------------------

Run 43 cloned commit 7ac5972 into an empty folder and ran ``make signoff
NUM_CORES=14 SIGNOFF_FLAGS=--release`` for all six configurations. It ended
with status 0 after 154 minutes (24 of 24 jobs, peak 28.2 GiB), with all 24
digests equal, ``SIGNOFF PASS`` under every configuration with the record
compared and every project check passing. Release 1.1's sign-off started 15
minutes after the start, beside the builds, where run 38's started after 25;
the sixth sign-off cost about 28 minutes of one slot, and the run ended two
minutes sooner than run 38's five. Its figures and job table are in
*Release 1.6, the compact part* in the layout runs.

Open
----

The memory figures are sums of resident memory sampled every two seconds, so a
peak shorter than that can be missed.
