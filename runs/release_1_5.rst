Release 1.5
===========

Release 1.5 is commit 67e2da3. Its clean release run, run 38, rebuilt
releases 1.1 to 1.5 equal to all 20 digests, signed off all five
configurations with the record compared, passed every project check and ended
with status 0 after 156 minutes, with two sign-offs at a time at 7 threads
each. Its report lines, wall time, memory and what ran side by side are in
*Release run*. Runs 33 and 34, below, did not release it: run 33 stopped at
release 1.5's sign-off for a design description that no target of a plain
``make`` wrote, and run 34 ended with status 2 because two checks of release
1.4 read release 1.3's sign-off parasitics, which only release 1.3's sign-off
wrote. Both faults had one cause, a file read by a target that none of its
prerequisites made, and commit 819aa55 removed it for every sign-off
configuration and project check.

Run 33 cloned the repository at commit 9244d9e into an empty folder, with an
empty build folder, and ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``.
It built releases 1.1 to 1.4, checked them against the committed digests, ran
release 1.5's metal change once its start check had passed, wrote and read
back the views of all five, and signed off the five configurations in turn,
each as a release (every check, nothing allowed open, the record compared),
with the project's checks on each layout after its sign-off. It took 194
minutes and ended with exit status 2: releases 1.1 to 1.4 passed, and release
1.5's sign-off stopped in every group at its first step.

Run 34 cloned commit e9ea38c, which adds that prerequisite, into another empty
folder and ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release
SIGNOFF_RELEASES="1.4 1.5"``. It builds every release as run 33 did, checks
releases 1.1 to 1.4 against their digests, and signs off release 1.4, whose
sign-off parasitics release 1.5's timing comparison reads, and release 1.5.
It took 109 minutes and gave ``SIGNOFF PASS`` for both, with the record
compared, and every project check of release 1.5. It ended with exit status
2 because two checks of release 1.4, its margins and its timing beside release
1.3, read release 1.3's sign-off parasitics, which a run that does not sign
off release 1.3 does not write. Both passed in run 33.

Log folders are shortened to ``build/`` below, and the sign-off's notes are
left out.

Releases 1.1 to 1.4 (run 33)
----------------------------

Every released file that the digests name was rebuilt equal, and both start
checks passed::

    PASS eco_start: 4 files of 1.3 under build match runs/release_digests.txt
    PASS reset_read_start: 4 files of 1.4 under build match runs/release_digests.txt
    PASS release_digests: 16 files of every release under build match runs/release_digests.txt

Their sign-offs matched the record (25 of 25 items each) with the figures of
run 30::

    SIGNOFF PASS blenheim_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS blenheim_dpc-memory_gating: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS blenheim_dpc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS blenheim_dpc_1200-block_id: 30 passed; not applicable: antenna, rebuilt, levels, faults

and every project check of the four layouts passed with the result lines of
*Release 1.4*, the mask comparison of release 1.4 among them (12 of 42 layers).

Release 1.5 in run 33
---------------------

The stage gave the same edit, cut and route as run 32, and its final DEF and
database equal run 32's byte for byte (the GDS files equal over their records,
header dates aside). Run 33's four files are the digests of release 1.5 in
``runs/release_digests.txt``::

    reset read: spare cells used: 1 NOR2 in cluster 48, 1 INV in cluster 48
    reset read: 16 pin changes, 2 nets added
    reset read: 56459 nets held with 1088853 shapes, 3 branches and 2 new nets to route
    reset read: 11 violations between a kept wire and a pin set aside from its net
    reset read: router left 0 violations

Its sign-off failed in every group at once::

    ERROR slack        0 of 1 items passed, 0 s
            error run: design: there is no file build/reset_read/design.json
    SIGNOFF FAIL blenheim_dpc_1200-reset_read (not signed off): 1 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals, record; not applicable: rebuilt, levels, faults

The design description of release 1.5 names its RTL copy and its three cases.
``make reset-read-rtl`` wrote it, but no target of a plain ``make`` asked for
it: the synthesis took the RTL copy alone, so that it would not wait for the
cases. The development build of run 32 had it from an earlier
``make reset-read-rtl``, so run 32 did not show the gap. Commit e9ea38c makes
it with the synthesis, as release 1.4's synthesis makes its own.

Every project check of release 1.5's layout passed in run 33, with the lines
of run 32, except the timing comparison, which reads release 1.5's sign-off
parasitics and found none. In run 33's build folder the sign-off was then run
again after ``make reset-read-rtl`` of the same commit, with ``--release``
and 7 threads, and the project's checks after it::

    signoff 1.6d: blenheim_dpc_1200-reset_read (block, asap7); logs in build/signoff/blenheim_dpc_1200-reset_read
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 74 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  size         2 of 2 items passed, 96 s
    PASS  design       14 of 14 items passed, 114 s
    PASS  structure    6 of 6 items passed, 116 s
    PASS  frozen       21 of 21 items passed, 311 s
    PASS  parasitics   3 of 3 items passed, 318 s
    PASS  electrical   13 of 13 items passed, 318 s
    PASS  slack        36 of 36 items passed, 323 s
    PASS  corners      11 of 11 items passed, 330 s
    PASS  equiv        6 of 6 items passed, 333 s
    PASS  crossings    7 of 7 items passed, 435 s
    PASS  bench        16 of 16 items passed, 475 s
    PASS  lvs          7 of 7 items passed, 537 s
    PASS  rtl          6 of 6 items passed, 698 s
    PASS  coverage     3 of 3 items passed, 716 s
    PASS  exceptions   3 of 3 items passed, 808 s
    PASS  constrained  19 of 19 items passed, 816 s
    PASS  clocks       16 of 16 items passed, 816 s
    PASS  sdc          23 of 23 items passed, 817 s
    PASS  macros       19 of 19 items passed, 916 s
    PASS  power        4 of 4 items passed, 1084 s
    PASS  routing      6 of 6 items passed, 1176 s
    PASS  ir           2 of 2 items passed, 1375 s
    PASS  gatesim      24 of 24 items passed, 1625 s
    PASS  drc          3 of 3 items passed, 1735 s
    PASS  mutants      2 of 2 items passed, 2036 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS blenheim_dpc_1200-reset_read: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its project checks::

    PASS equivalence_reset_read: EQUIVALENT (exit 0), unknowns of the RTL taken as any value
    PASS scan_shift_final: 16 chains of 342 to 809 flops (12306 in all) shift by their length, inverted where odd
    PASS xprop_final: 0 unknown in 684 core and 63 ring samples
    PASS power_ratio: slow idle 6.6%, quarter 35.6% of 21.38 mW; typical idle 3.8%, quarter 33.8% of 25.62 mW; whole block (estimate) slow idle 6.1%, quarter 32.5% of 44.40 mW; typical idle 4.7%, quarter 31.8% of 48.63 mW; 1 pin of tracker.memory.memory/clk unclocked in idle
    PASS slvt_share: 6.4% SLVT (3452 of 54042 standard cells)
    PASS clock_gating_reset_read: 99.5% gated (12296 of 12357 registers), memory clock pins 14 of 14
    PASS spare_cells: 612 spares in 51 clusters, 30 used and 582 free in 48 wholly free clusters, 1.08% of 54042 placed standard cells free
    PASS tracker_clear_rtl: 0 of 256 words uncleared, the clear busy in 1 of 2 status reads
    PASS tracker_clear_final: 0 of 256 words uncleared, the clear busy in 1 of 2 status reads
    PASS abstract_trial: sensor net routed to its pin with 30.478 um of wire on M5 M6 M7, no router violation, nothing of the block in the keep-out
    PASS abstract_compare_reset_read: 275 pins with 330 shapes and 30 obstruction shapes, equal in both abstracts, size 203.634 BY 135.81
    PASS masks_reset_read: 4 of 42 layers differ: M2 V1 V2 M3, none of 13 expected unchanged
    PASS test_reset_read_start: the start check fails on release 1.4's DEF with spare_50_tie moved
    PASS capture_gap: smallest gap 20084 ps at 32 cycles or more, every word its acknowledge's; 51852 captures in 51852 trials, resets of 1 to 40 cycles
    PASS capture_gap_block_id: fails as it must, 2484 captured words not loaded with an acknowledge (2484 cleared to 0 by the reset) at 32 to 40 cycles
    reset-read-fault: reset_read_without_block_id fails on build/block_id/rtl at a read of a nonzero value answered 0x01 with data 0
    test-reset-read-fault: the check fails on the patched RTL, as it must

with the layout targets 13 of 13. The start check's test and the reset case's
test each print the failure that they provoke (``FAIL reset_read_start`` on
the moved spare, a make error of ``reset-read-fault`` on the patched RTL)
before their own result line. The bench ran the nine locked runs and release
1.5's three cases, ``block_id``, ``reset_sweep`` and ``reset_read``, on the
RTL, and gate simulation ran all twelve on the resynthesized and the final
netlist. Coverage is 1021 of 1021 lines and 403 of 403 branches, and the
mutants 27 of 30 and 19 of 20 with the same four survivors.

Timing
------

``make reset-read-timing`` times both layouts on their own sign-off
parasitics (``func``, 833 ps):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - worst setup at SS (sign-off)
     - +24.1 ps
     - +24.1 ps
   * - worst hold at FF (sign-off)
     - +8.1 ps
     - +8.1 ps
   * - ``acknowledge_gate`` enable, setup at SS
     - +172.9 ps
     - +331.3 ps
   * - ``acknowledge_gate`` enable, hold at FF
     - +112.4 ps
     - +112.5 ps
   * - ``acknowledge_value[0]``, setup at SS
     - +97.1 ps
     - +96.9 ps
   * - ``acknowledge_value[0]``, hold at FF
     - +75.3 ps
     - +75.9 ps
   * - ``acknowledge_value[1]``, setup at SS
     - +148.8 ps
     - +102.2 ps
   * - ``acknowledge_value[1]``, hold at FF
     - +53.8 ps
     - +73.7 ps

The enable gains 158 ps at SS with the reset term gone. Bit 1 loses 47 ps to
its NOR2 and inverter and keeps +102 ps, within the 94 to 144 ps that the
ORed bits of release 1.4 keep. Power is 64.33 mW (at most 67), of which the
memories take 38.93 mW (at most 41), as on release 1.4.

Release 1.5 (run 34)
--------------------

Run 34 rebuilt releases 1.1 to 1.5 from commit e9ea38c equal to every
committed digest, release 1.5's four files among them, and both start checks
passed::

    PASS eco_start: 4 files of 1.3 under build match runs/release_digests.txt
    PASS reset_read_start: 4 files of 1.4 under build match runs/release_digests.txt
    PASS release_digests: 20 files of every release under build match runs/release_digests.txt

Its sign-offs, with the record compared::

    SIGNOFF PASS blenheim_dpc_1200-block_id: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS blenheim_dpc_1200-reset_read: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.5's sign-off passed every group as in run 33's completion (frozen 21
of 21, bench 16 of 16, coverage, gate simulation 24 of 24, mutants, goals 5 of
5, record 25 of 25), with setup +24.1 ps at SS, hold +8.1 ps at FF and 64.33
mW. Every project check of release 1.5 passed with the lines given above, the
timing comparison and the four masks among them. Of release 1.4's project
checks, all passed but ``block-id-margins`` and ``block-id-timing``, which
stopped at the missing parasitics of release 1.3::

    [ERROR STA-1640] cannot read build/signoff/blenheim_dpc_1200/parasitics/SS.spef: No such file or directory (os error 2)

Masks
-----

The layer-by-layer comparison of the two hand-off GDS files lists the masks
that release 1.5 changes against release 1.4: V1, M2, V2 and M3, the fewest
that the change could use. M1, every layer from V3 up and every base layer are
unchanged::

    PASS masks_reset_read: 4 of 42 layers differ: M2 V1 V2 M3, none of 13 expected unchanged

Not checked
-----------

The items of *Read across a core reset ECO* under Not checked or weak hold for
these runs too. Releases 1.1 to 1.3 were signed off in run 33 only, from
commit 9244d9e, and release 1.5 from a clean checkout in run 34 only, from
commit e9ea38c, so no single commit has all five sign-offs from clean
checkouts. The two commits differ in release 1.5's make prerequisite and in
documents, and run 34 rebuilt releases 1.1 to 1.4 from e9ea38c equal to their
digests.
