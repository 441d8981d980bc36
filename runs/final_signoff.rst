Sign-off from a clean checkout
==============================

Run 14 cloned the repository at commit 17fa3bb into an empty folder and ran
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``, which synthesized the
RTL, took it through the layout flow to GDS, wrote the hand-off views, ran the
whole sign-off and then the project's own checks on the final layout. The
layout is the one of run 13 with the port and scan-output buffers joined to the
supplies in the hook that adds them. The sign-off passed every group::

    signoff 1.6d: blenheim_dpc (block, asap7); logs in build/signoff/blenheim_dpc
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 48 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  structure    6 of 6 items passed, 66 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  parasitics   3 of 3 items passed, 265 s
    PASS  equiv        6 of 6 items passed, 266 s
    PASS  electrical   13 of 13 items passed, 267 s
    PASS  slack        36 of 36 items passed, 280 s
    PASS  crossings    7 of 7 items passed, 281 s
    PASS  corners      11 of 11 items passed, 292 s
    PASS  lvs          7 of 7 items passed, 394 s
    PASS  routing      6 of 6 items passed, 548 s
    PASS  exceptions   3 of 3 items passed, 623 s
    PASS  constrained  19 of 19 items passed, 624 s
    PASS  clocks       16 of 16 items passed, 624 s
    PASS  sdc          23 of 23 items passed, 624 s
    PASS  rtl          6 of 6 items passed, 657 s
    PASS  bench        16 of 16 items passed, 776 s
    PASS  coverage     3 of 3 items passed, 874 s
    PASS  macros       19 of 19 items passed, 986 s
    PASS  power        4 of 4 items passed, 1128 s
    PASS  gatesim      24 of 24 items passed, 1167 s
    PASS  drc          3 of 3 items passed, 1246 s
    PASS  ir           2 of 2 items passed, 1298 s
    PASS  mutants      2 of 2 items passed, 1472 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS blenheim_dpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
   * - setup slack, func, SS (worst of SS, TT, FF)
     - +29.4 ps, ``zone_statistics.class_zone_column[0]`` to ``zone_addend[124]``
   * - hold slack, worst of both modes and three corners
     - +8.5 ps (FF)
   * - scan shift mode at 5 ns, setup
     - +687 ps
   * - clock arrival at the port registers, SS
     - mean 248 ps, worst 20.6 ps off it (limit 45.5 ps)
   * - clock slew at the registers, TT
     - 35.6 ps (limit 60 ps)
   * - placed cells, standard-cell area, utilization of the core
     - 52,510, 8,478 um2, 62.5% with the memories
   * - wire length
     - 398,649 um, no router violation
   * - IR drop
     - 1.13% of VDD on VSS, 1.01% on VDD
   * - workload power, TT
     - 71.9 mW, of which 57.5 mW are the memories' estimated power
   * - DRC markers in rules that stock blocks keep clean, LVS, opens, shorts
     - none
   * - coverage, mutants
     - 100% of lines and branches, 27 of 30 and 19 of 20

The project's own checks then passed on the final layout::

    14 passed, 0 failed        (floorplan and layout targets on the final DEF)
    PASS equivalence_final: EQUIVALENT (exit 0), unknowns of the RTL taken as any value
    PASS scan_shift_final: 16 chains of 342 to 791 flops (11942 in all) shift by their length, inverted where odd
    PASS xprop_final: 0 unknown in 684 core and 63 ring samples
    PASS power_ratio: idle 3.7%, quarter 35.2% of 21.90 mW (idle 0.80 mW, quarter 7.70 mW)
    PASS slvt_share: 3.9% SLVT (2048 of 52510 standard cells)

The clock report of the same run gives the insertion delay at the register and
memory clock pins in ``func`` (the memories' internal delay included):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - latency, rise
     - skew, rise
   * - ``clk``
     - slow
     - 208 to 297 ps
     - 88 ps
   * - ``clk``
     - fast
     - 122 to 178 ps
     - 56 ps
   * - ``ring_clk``
     - slow
     - 160 to 203 ps
     - 44 ps
   * - ``ring_clk``
     - fast
     - 96 to 123 ps
     - 27 ps

The latest pins are memory clock pins, whose Liberty adds the macro's own
clock delay. The ``shift`` mode gives the same trees. Nothing was left out or
waived. The memories' timing, power and IR figures rest on their abstract
views, which have typical timing only, and the rule deck is the flow's own, as
the sign-off notes say.

Run 15 repeated the rebuild from a clean checkout at commit 17ac022, whose
make rules redo a stage only when the content of its inputs changes. It ran
``make signoff`` without ``--record``, so that the sign-off compared its
figures with the recorded ones::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS blenheim_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout databases of runs 14 and 15 carry the same checksums stage by
stage, and the project's own checks passed again.
