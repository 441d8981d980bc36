Release 1.3
===========

Run 26 cloned the repository at commit c568e46 (release 1.3) into an empty
folder, with an empty build folder, and ran
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``. That built release 1.1's
layout from the RTL to GDS, ran release 1.2's ECO on it, synthesized the 1.2
GHz part's patched RTL at 833 ps and took it through its flow variant to GDS,
and wrote and read back the views of all three. It then signed off
``blenheim_dpc``, ``blenheim_dpc-memory_gating`` and ``blenheim_dpc_1200`` in
turn, each as a release (every check, nothing allowed open, the record
compared), and ran the project's own checks on each layout after its sign-off.
The run took 133 minutes on 8 threads and ended with exit status 0. The
sign-off command printed its log folder with the build folder's full path,
shortened to ``build/`` below; the notes under each group are left out.

Releases 1.1 and 1.2 rebuilt
----------------------------

Run 26 ran on a machine other than that of runs 19 to 25, whose build folders
were not kept, so run 21's files could not be compared. Run 27 rebuilt release
1.2's commit 5844b8e, the input of run 21, in another empty folder on the same
machine and at the same thread count (``make views eco-synth eco-views
NUM_CORES=8``, 10 minutes). The rebuild comparison (``make check-rebuild``
with run 27's build folder as ``EARLIER``, run after run 26 from the next
commit, which adds it) found release 1.1's and release 1.2's final databases,
netlists, SPEFs, DEFs and GDS, both hand-off DEFs and every hand-off view of
both equal::

    PASS rebuild_compare: 36 files equal, 32 byte for byte and 4 GDS record by record with the header dates set aside

Every GDS differed from run 27's in its header dates only.

Against run 21 itself, both sign-offs matched the record (25 of 25 items),
and the figures and project check lines below equal those that *Release 1.2*
gives for run 21: setup +29.4 ps, hold +8.5 and +6.8 ps, 52,510 placed cells,
the power, drop, area and wire length, and the ECO's 14 cells added and
removed and 53 nets rerouted::

    memory gating: 14 cells added, 14 removed, 0 resized, 53 nets rerouted, 0 router violations

Release 1.1's sign-off::

    signoff 1.6d: blenheim_dpc (block, asap7); logs in build/signoff/blenheim_dpc
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 52 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    6 of 6 items passed, 67 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 279 s
    PASS  electrical   13 of 13 items passed, 298 s
    PASS  parasitics   3 of 3 items passed, 301 s
    PASS  bench        16 of 16 items passed, 301 s
    PASS  slack        36 of 36 items passed, 314 s
    PASS  corners      11 of 11 items passed, 325 s
    PASS  crossings    7 of 7 items passed, 436 s
    PASS  lvs          7 of 7 items passed, 445 s
    PASS  coverage     3 of 3 items passed, 693 s
    PASS  exceptions   3 of 3 items passed, 697 s
    PASS  constrained  19 of 19 items passed, 698 s
    PASS  clocks       16 of 16 items passed, 698 s
    PASS  sdc          23 of 23 items passed, 698 s
    PASS  routing      6 of 6 items passed, 1074 s
    PASS  rtl          6 of 6 items passed, 1100 s
    PASS  macros       19 of 19 items passed, 1105 s
    PASS  gatesim      24 of 24 items passed, 1348 s
    PASS  drc          3 of 3 items passed, 1429 s
    PASS  power        4 of 4 items passed, 1562 s
    PASS  mutants      2 of 2 items passed, 1683 s
    PASS  ir           2 of 2 items passed, 1691 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS blenheim_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its project checks::

    PASS equivalence_final: EQUIVALENT (exit 0), unknowns of the RTL taken as any value
    PASS scan_shift_final: 16 chains of 342 to 791 flops (11942 in all) shift by their length, inverted where odd
    PASS xprop_final: 0 unknown in 684 core and 63 ring samples
    PASS power_ratio: slow idle 6.6%, quarter 36.6% of 18.34 mW; typical idle 3.7%, quarter 34.7% of 21.98 mW
    PASS slvt_share: 3.9% SLVT (2048 of 52510 standard cells)
    PASS clock_gating: 99.9% gated (11932 of 11942 registers), memory clock pins 0 of 14
    PASS abstract_trial: sensor net routed to its pin with 30.478 um of wire on M5 M6 M7, no router violation, nothing of the block in the keep-out

and the layout targets 14 of 14.

Release 1.2's sign-off, with the frozen check against release 1.1's final DEF
(14 cells added and removed, none resized or moved, 53 nets rerouted) and the
goals (``power_mw`` 57.52 mW, at most 60.7; ``macro_power_mw`` 35.81 mW, at
most 37.6)::

    signoff 1.6d: blenheim_dpc-memory_gating (block, asap7); logs in build/signoff/blenheim_dpc-memory_gating
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 72 s
    PASS  grid         7 of 7 items passed, 86 s
    PASS  size         2 of 2 items passed, 106 s
    PASS  design       14 of 14 items passed, 110 s
    PASS  structure    6 of 6 items passed, 121 s
    PASS  electrical   13 of 13 items passed, 323 s
    PASS  parasitics   3 of 3 items passed, 325 s
    PASS  equiv        6 of 6 items passed, 336 s
    PASS  frozen       7 of 7 items passed, 339 s
    PASS  corners      11 of 11 items passed, 339 s
    PASS  slack        36 of 36 items passed, 340 s
    PASS  crossings    7 of 7 items passed, 425 s
    PASS  coverage     3 of 3 items passed, 449 s
    PASS  macros       19 of 19 items passed, 462 s
    PASS  lvs          7 of 7 items passed, 600 s
    PASS  bench        16 of 16 items passed, 682 s
    PASS  exceptions   3 of 3 items passed, 758 s
    PASS  constrained  19 of 19 items passed, 760 s
    PASS  clocks       16 of 16 items passed, 760 s
    PASS  sdc          23 of 23 items passed, 761 s
    PASS  rtl          6 of 6 items passed, 980 s
    PASS  routing      6 of 6 items passed, 1200 s
    PASS  power        4 of 4 items passed, 1248 s
    PASS  gatesim      24 of 24 items passed, 1331 s
    PASS  ir           2 of 2 items passed, 1414 s
    PASS  drc          3 of 3 items passed, 1506 s
    PASS  mutants      2 of 2 items passed, 1759 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS blenheim_dpc-memory_gating: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its project checks::

    PASS equivalence_memory_gating: EQUIVALENT (exit 0), unknowns of the RTL taken as any value
    PASS scan_shift_final: 16 chains of 342 to 791 flops (11942 in all) shift by their length, inverted where odd
    PASS xprop_final: 0 unknown in 684 core and 63 ring samples
    PASS power_ratio: slow idle 5.8%, quarter 34.8% of 18.27 mW; typical idle 2.9%, quarter 32.8% of 21.89 mW; whole block (estimate) slow idle 13.4%, quarter 32.1% of 39.49 mW; typical idle 11.3%, quarter 31.4% of 43.12 mW
    PASS slvt_share: 3.9% SLVT (2048 of 52510 standard cells)
    PASS clock_gating_memory_gating: 99.9% gated (11932 of 11942 registers), memory clock pins 14 of 14
    PASS abstract_trial: sensor net routed to its pin with 30.478 um of wire on M5 M6 M7, no router violation, nothing of the block in the keep-out
    PASS abstract_compare: 275 pins with 330 shapes and 30 obstruction shapes, equal in both abstracts, size 203.634 BY 135.81

and the layout targets 14 of 14.

The 1.2 GHz part
----------------

The speed grade's sign-off passed every group, the frozen check of ports,
pins, pin order and outline against release 1.1's final DEF and the goals
(``power_mw`` 64.33 mW, at most 67; ``macro_power_mw`` 38.93 mW, at most 41),
and matched the record that run 25 made (25 of 25 items)::

    signoff 1.6d: blenheim_dpc_1200 (block, asap7); logs in build/signoff/blenheim_dpc_1200
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 64 s
    PASS  grid         7 of 7 items passed, 80 s
    PASS  size         2 of 2 items passed, 88 s
    PASS  structure    6 of 6 items passed, 105 s
    PASS  design       14 of 14 items passed, 183 s
    PASS  parasitics   3 of 3 items passed, 294 s
    PASS  equiv        6 of 6 items passed, 295 s
    PASS  electrical   13 of 13 items passed, 296 s
    PASS  slack        36 of 36 items passed, 307 s
    PASS  corners      11 of 11 items passed, 318 s
    PASS  frozen       4 of 4 items passed, 320 s
    PASS  crossings    7 of 7 items passed, 330 s
    PASS  bench        16 of 16 items passed, 348 s
    PASS  macros       19 of 19 items passed, 476 s
    PASS  lvs          7 of 7 items passed, 516 s
    PASS  rtl          6 of 6 items passed, 619 s
    PASS  exceptions   3 of 3 items passed, 679 s
    PASS  constrained  19 of 19 items passed, 680 s
    PASS  clocks       16 of 16 items passed, 680 s
    PASS  sdc          23 of 23 items passed, 680 s
    PASS  coverage     3 of 3 items passed, 721 s
    PASS  routing      6 of 6 items passed, 853 s
    PASS  power        4 of 4 items passed, 1135 s
    PASS  gatesim      24 of 24 items passed, 1160 s
    PASS  ir           2 of 2 items passed, 1304 s
    PASS  drc          3 of 3 items passed, 1346 s
    PASS  mutants      2 of 2 items passed, 1551 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS blenheim_dpc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its project checks all passed::

    PASS equivalence_1200: EQUIVALENT (exit 0), unknowns of the RTL taken as any value
    PASS scan_shift_final: 16 chains of 342 to 809 flops (12306 in all) shift by their length, inverted where odd
    PASS xprop_final: 0 unknown in 684 core and 63 ring samples
    PASS power_ratio: slow idle 6.6%, quarter 35.6% of 21.38 mW; typical idle 3.8%, quarter 33.8% of 25.62 mW; whole block (estimate) slow idle 6.1%, quarter 32.5% of 44.40 mW; typical idle 4.7%, quarter 31.8% of 48.63 mW; 1 pin of tracker.memory.memory/clk unclocked in idle
    PASS slvt_share: 6.4% SLVT (3452 of 54042 standard cells)
    PASS clock_gating_1200: 99.5% gated (12296 of 12357 registers), memory clock pins 14 of 14
    PASS spare_cells: 612 spares in 51 clusters, 1.13% of 54042 placed standard cells
    PASS tracker_clear_rtl: 0 of 256 words uncleared, the clear busy in 1 of 2 status reads
    PASS tracker_clear_final: 0 of 256 words uncleared, the clear busy in 1 of 2 status reads
    PASS abstract_trial: sensor net routed to its pin with 30.478 um of wire on M5 M6 M7, no router violation, nothing of the block in the keep-out
    PASS abstract_compare_1200: 275 pins with 330 shapes and 30 obstruction shapes, equal in both abstracts, size 203.634 BY 135.81

and the layout targets 13 of 13, with the die and core equal to release 1.1's
final DEF. The margins report (``make speed-margins``) gives the worst path of
every class with the slack that *The 1.2 GHz speed grade* gives for run 24,
and the same clock insertion delay at SS and FF. Run 24's files were on the
earlier machine, so the speed grade's layout was compared by its figures
only: synthesis 40,333 cells, 54,042 placed with 3,452 SLVT (6.4%), 612 spare
cells in 51 clusters, setup +24.1 ps at SS, hold +8.2 ps at FF, and the power
check's groups to the last digit, as runs 24 and 25 gave them.

.. list-table::
   :header-rows: 1

   * - figure (run 26)
     - release 1.1
     - release 1.2
     - 1.2 GHz part
   * - core clock period
     - 909 ps
     - 909 ps
     - 833 ps
   * - setup, worst, SS (``func``)
     - +29.4 ps
     - +29.4 ps
     - +24.1 ps
   * - setup, worst, SS (``shift``)
     - +687 ps
     - +687 ps
     - +594 ps
   * - hold, worst, FF
     - +8.5 ps
     - +6.8 ps
     - +8.2 ps
   * - sign-off power of the workload, TT (memories estimated)
     - 79.34 mW, memories 57.54 mW
     - 57.52 mW, memories 35.81 mW
     - 64.33 mW, memories 38.93 mW
   * - whole-block idle and quarter ratios, SS (estimates)
     - not run in this release
     - 13.4% and 32.1%
     - 6.1% and 32.5%
   * - static drop, worst rail
     - 1.15%
     - 1.49%
     - 0.86%
   * - synthesis cells (sign-off ``synth_cells``)
     - 39,152
     - 39,145
     - 40,333
   * - placed standard cells
     - 52,510
     - 52,510
     - 54,042
   * - standard-cell area
     - 8,477.5 um2
     - 8,480.6 um2
     - 8,719.9 um2
   * - wire length
     - 398,649 um
     - 398,795 um
     - 401,846 um
   * - port register skew, clock slew
     - 20.6 ps, 35.6 ps
     - 20.7 ps, 35.6 ps
     - 12.9 ps, 28.8 ps
   * - RTL coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 99.51%, 99.26%
   * - mutants caught, all and control
     - 90%, 95%
     - 90%, 95%
     - 90%, 95%

Release 1.1's power check counts the standard cells only, so its whole-block
ratios are not in this run; run 21 measured them at 67.0% and 78.2% at TT.
The speed grade's coverage misses three branches that the locked testbench
does not reach (listed in *The 1.2 GHz speed grade*).

Nothing was skipped or waived, and ``signoff/pending`` is empty. CI
(``.ci/run`` in a fresh clone of c568e46 with an empty HOME) passed its 10
steps in 15 minutes 57 seconds on the same machine while run 26 was signing
off.

The 1.2 GHz part rebuilt
------------------------

Run 28 rebuilt the speed grade at c568e46 in another empty folder on the same
machine and at the same thread count (``make speed-views NUM_CORES=8``, about
6 minutes from the RTL patch to the spare table). The rebuild comparison with
run 26 (``make check-rebuild REBUILD_RELEASES=1.3``, run 28's folder as
``REBUILT`` and run 26's as ``EARLIER``) found the final database, netlist,
SPEF, DEFs, GDS, every hand-off view and the spare table equal, each GDS but
for its header dates::

    PASS rebuild_compare: 19 files equal, 17 byte for byte and 2 GDS record by record with the header dates set aside

The digests of every release's final DEF, GDS and flow database were then
written from run 26's folder into ``runs/release_digests.txt``, and runs 27
and 28 matched them for the releases that each built::

    PASS release_digests: 8 files of 1.1 1.2 under /var/cache/blenheim_dpc/rebuild12 match runs/release_digests.txt
    PASS release_digests: 4 files of 1.3 under /var/cache/blenheim_dpc/rebuild13 match runs/release_digests.txt

Synthesis on 4 threads (``make synth eco-synth speed-synth NUM_CORES=4``)
gave run 26's three netlists byte for byte, so the thread count is pinned for
the layout stages only.
