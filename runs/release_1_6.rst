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

Not run: the release run of all six configurations from one commit. Release
1.6 is therefore signed off alone, not released together with releases 1.1
to 1.5. The comparison of setup and hold by class beside releases 1.2 and 1.5
is given only as the compact part's own margins so far.
