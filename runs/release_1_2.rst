Release 1.2
===========

Run 21 cloned the repository at commit 5844b8e (release 1.2) into an empty
folder, with an empty build folder, and ran
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``. That synthesized the RTL,
took it through the layout flow to GDS, wrote and read back release 1.1's
views and signed it off under ``blenheim_dpc``. It then applied the RTL patch
of ``eco/`` to a copy of the RTL and synthesized it, ran the ECO stage on the
final database just built, wrote and read back release 1.2's views and signed
it off under ``blenheim_dpc-memory_gating``. Each sign-off ran as a release
(every check, nothing allowed open, the record compared) and was followed by
the project's own checks on its layout. The run took 101 minutes on 8 threads
and ended with exit status 0.

Release 1.1 rebuilt
-------------------

The final database of release 1.1 (``6_final.odb``) rebuilt byte for byte
equal to run 19's, and so did its final netlist, SPEF, the flow's DEF and the
hand-off DEF. Its sign-off passed every group and matched the record::

    signoff 1.6d: blenheim_dpc (block, asap7); logs in build/signoff/blenheim_dpc
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 63 s
    PASS  size         2 of 2 items passed, 82 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  structure    6 of 6 items passed, 93 s
    PASS  electrical   13 of 13 items passed, 359 s
    PASS  parasitics   3 of 3 items passed, 362 s
    PASS  equiv        6 of 6 items passed, 368 s
    PASS  slack        36 of 36 items passed, 378 s
    PASS  corners      11 of 11 items passed, 384 s
    PASS  coverage     3 of 3 items passed, 396 s
    PASS  crossings    7 of 7 items passed, 466 s
    PASS  lvs          7 of 7 items passed, 627 s
    PASS  macros       19 of 19 items passed, 685 s
    PASS  rtl          6 of 6 items passed, 796 s
    PASS  routing      6 of 6 items passed, 813 s
    PASS  exceptions   3 of 3 items passed, 826 s
    PASS  constrained  19 of 19 items passed, 826 s
    PASS  clocks       16 of 16 items passed, 826 s
    PASS  sdc          23 of 23 items passed, 827 s
    PASS  bench        16 of 16 items passed, 1041 s
    PASS  gatesim      24 of 24 items passed, 1347 s
    PASS  power        4 of 4 items passed, 1557 s
    PASS  drc          3 of 3 items passed, 1634 s
    PASS  ir           2 of 2 items passed, 1729 s
    PASS  mutants      2 of 2 items passed, 1872 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS blenheim_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its project checks passed as in run 19. The clock gating check now also
reports the memory clock pins, none of which is behind a gate in release 1.1::

    PASS clock_gating: 99.9% gated (11932 of 11942 registers), memory clock pins 0 of 14

The ECO
-------

The ECO stage changed what run 20 changed, and its database, netlist and SPEF
are byte for byte those of the layout on which the logic group was run again
after run 20 (see *Memory clock gating ECO*)::

    memory gating: 14 cells added, 14 removed, 0 resized, 53 nets rerouted, 0 router violations

The sign-off of release 1.2 passed every group, the frozen check against
release 1.1's final DEF and the goals among them, and matched the record::

    signoff 1.6d: blenheim_dpc-memory_gating (block, asap7); logs in build/signoff/blenheim_dpc-memory_gating
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 77 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  size         2 of 2 items passed, 95 s
    PASS  structure    6 of 6 items passed, 112 s
    PASS  design       14 of 14 items passed, 156 s
    PASS  parasitics   3 of 3 items passed, 328 s
    PASS  electrical   13 of 13 items passed, 329 s
    PASS  crossings    7 of 7 items passed, 335 s
    PASS  slack        36 of 36 items passed, 346 s
    PASS  corners      11 of 11 items passed, 352 s
    PASS  equiv        6 of 6 items passed, 356 s
    PASS  frozen       7 of 7 items passed, 390 s
    PASS  lvs          7 of 7 items passed, 608 s
    PASS  bench        16 of 16 items passed, 660 s
    PASS  coverage     3 of 3 items passed, 807 s
    PASS  exceptions   3 of 3 items passed, 814 s
    PASS  constrained  19 of 19 items passed, 814 s
    PASS  clocks       16 of 16 items passed, 814 s
    PASS  sdc          23 of 23 items passed, 815 s
    PASS  rtl          6 of 6 items passed, 894 s
    PASS  macros       19 of 19 items passed, 938 s
    PASS  routing      6 of 6 items passed, 950 s
    PASS  power        4 of 4 items passed, 1156 s
    PASS  gatesim      24 of 24 items passed, 1428 s
    PASS  ir           2 of 2 items passed, 1495 s
    PASS  drc          3 of 3 items passed, 1589 s
    PASS  mutants      2 of 2 items passed, 1864 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS blenheim_dpc-memory_gating: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check counted 14 cells added, 14 removed, none resized or moved,
and 53 nets rerouted. The goals gave ``power_mw`` 57.52 mW (at most 60.7) and
``macro_power_mw`` 35.81 mW (at most 37.6).

The project's checks on the ECO's layout all passed::

    PASS equivalence_memory_gating: EQUIVALENT (exit 0), unknowns of the RTL taken as any value
    PASS scan_shift_final: 16 chains of 342 to 791 flops (11942 in all) shift by their length, inverted where odd
    PASS xprop_final: 0 unknown in 684 core and 63 ring samples
    PASS power_ratio: slow idle 5.8%, quarter 34.8% of 18.27 mW; typical idle 2.9%, quarter 32.8% of 21.89 mW;
      whole block (estimate) slow idle 13.4%, quarter 32.1% of 39.49 mW; typical idle 11.3%, quarter 31.4% of 43.12 mW
    PASS slvt_share: 3.9% SLVT (2048 of 52510 standard cells)
    PASS clock_gating_memory_gating: 99.9% gated (11932 of 11942 registers), memory clock pins 14 of 14
    PASS abstract_trial: sensor net routed to its pin with 30.478 um of wire on M5 M6 M7, no router violation,
      nothing of the block in the keep-out
    PASS abstract_compare: 275 pins with 330 shapes and 30 obstruction shapes, equal in both abstracts,
      size 203.634 BY 135.81

The layout targets passed 14 of 14, as on release 1.1, and the margins
report equals the one in the ECO's run record.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 21, equal to run 19)
     - release 1.2 (run 21)
   * - setup, worst, SS
     - +29.4 ps
     - +29.4 ps
   * - hold, worst, FF
     - +8.5 ps
     - +6.8 ps
   * - sign-off power of the workload, TT (memories estimated)
     - 79.34 mW, memories 57.54 mW
     - 57.52 mW, memories 35.81 mW
   * - whole-block idle and quarter ratios, TT (estimates)
     - 67.0% and 78.2%
     - 11.3% and 31.4%
   * - static drop, worst rail
     - 1.15% (VSS)
     - 1.49% (VSS)
   * - standard-cell area
     - 8,477.5 um2
     - 8,480.6 um2
   * - wire length
     - 398,649 um
     - 398,795 um

Release 1.1's whole-block ratios come from the power check run with the
memories counted on its netlist and activity, as the plan's estimate took
them. Nothing was skipped or waived, and ``signoff/pending`` is empty.
