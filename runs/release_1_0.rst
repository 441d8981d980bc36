Release 1.0
===========

Run 18 cloned the repository at commit eda9803 (release 1.0) into an empty
folder, with an empty build folder, and ran
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``. That synthesized the RTL,
took it through the layout flow to GDS, wrote and read back the hand-off views,
ran the whole sign-off as a release (every check, nothing allowed open, the
record compared) and then the project's own checks on the final layout. It
took 44 minutes on 8 threads. The final database is byte for byte the one of
run 15, so every figure of run 15 holds for the release. The sign-off passed
every group and matched the record::

    signoff 1.6d: blenheim_dpc (block, asap7); logs in build/signoff/blenheim_dpc
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 56 s
    PASS  size         2 of 2 items passed, 77 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  structure    6 of 6 items passed, 91 s
    PASS  equiv        6 of 6 items passed, 285 s
    PASS  parasitics   3 of 3 items passed, 383 s
    PASS  electrical   13 of 13 items passed, 384 s
    PASS  slack        36 of 36 items passed, 404 s
    PASS  corners      11 of 11 items passed, 412 s
    PASS  crossings    7 of 7 items passed, 420 s
    PASS  bench        16 of 16 items passed, 488 s
    PASS  lvs          7 of 7 items passed, 511 s
    PASS  coverage     3 of 3 items passed, 669 s
    PASS  rtl          6 of 6 items passed, 768 s
    PASS  routing      6 of 6 items passed, 804 s
    PASS  macros       19 of 19 items passed, 1070 s
    PASS  exceptions   3 of 3 items passed, 1188 s
    PASS  constrained  19 of 19 items passed, 1188 s
    PASS  clocks       16 of 16 items passed, 1189 s
    PASS  sdc          23 of 23 items passed, 1189 s
    PASS  power        4 of 4 items passed, 1261 s
    PASS  gatesim      24 of 24 items passed, 1302 s
    PASS  ir           2 of 2 items passed, 1419 s
    PASS  drc          3 of 3 items passed, 1459 s
    PASS  mutants      2 of 2 items passed, 1708 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS blenheim_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The views step and the project's checks on the final layout passed::

    PASS views: 273 signal ports and the supplies VDD VSS alike in the GDS, LEF, DEF, netlist and both Liberty views; SPEF and func and shift constraints read on the netlist; the LEF blocks the keep-out on M1 to M9
    PASS  outline        die 203.634 x 135.810 um, aspect 1.4994 (target 1.50)
    PASS  utilization    53.99% of the core at the floorplan (target 54% +-1 point)
    PASS  keepout_cells  0 cells in the keep-out
    PASS  keepout_blockage placement blockage present, routing obstructions missing on no layer
    PASS  macro_orient   10 macros, 0 with an orientation other than R0, MX, MY, R180
    PASS  macro_flush    0 macros neither flush with the core edge nor abutting one that is
    PASS  macro_channel  0 macros with under 5 um before their pin edge
    PASS  pin_sides      273 pins, 0 on the north edge, 0 off their edge or layer
    PASS  pin_order      buses out of bit order: none
    PASS  keepout_pins   0 pin shapes in the keep-out
    PASS  keepout_wires  0 supply and 0 signal shapes in the keep-out
    PASS  routing_layers signals up to M7, supply wires on M1, M2, M8, M9 only, supply pins on M9, 36603 via-stack pads
    PASS  scan_chains    16 chains holding 11942 of 11942 flops
    PASS  scan_balance   core chains of 763 to 791 flops, spread 3.6% of the mean (ring chain 342)
    PASS equivalence_final: EQUIVALENT (exit 0), unknowns of the RTL taken as any value
    PASS scan_shift_final: 16 chains of 342 to 791 flops (11942 in all) shift by their length, inverted where odd
    PASS xprop_final: 0 unknown in 684 core and 63 ring samples
    PASS power_ratio: slow idle 6.6%, quarter 36.6% of 18.34 mW; typical idle 3.7%, quarter 34.7% of 21.98 mW
    PASS slvt_share: 3.9% SLVT (2048 of 52510 standard cells)
    PASS clock_gating: 99.9% gated (11932 of 11942 registers)

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
   * - setup slack, ``func``, SS
     - +29.4 ps, ``zone_statistics.class_zone_column[0]`` to ``zone_addend[124]``
   * - hold slack, worst of both modes and three corners
     - +8.5 ps (FF)
   * - setup slack, ``shift``, SS
     - +687 ps
   * - port-register clock skew, SS
     - 20.6 ps from a mean arrival of 248 ps (limit 45.5 ps)
   * - clock slew at the registers, TT
     - 35.6 ps (limit 60 ps)
   * - static IR drop
     - 1.15% (VSS), 1.02% (VDD), estimate
   * - workload power, TT
     - 79.3 mW, 21.8 mW standard cells and 57.5 mW memories (estimate)
   * - power ratios (checks)
     - SS: idle 6.6%, quarter 36.6% of 18.34 mW; TT: idle 3.7%, quarter 34.7%
       of 21.98 mW
   * - registers behind a clock gate (checks)
     - 99.9% (11,932 of 11,942)
   * - cells
     - 39,134 logic cells at synthesis, 52,510 placed, 3.9% SLVT
   * - die
     - 203.634 by 135.810 um (27,656 um2)

Nothing was left out of the run. The sign-off groups that were not applicable
are those with nothing to judge on this block: no frozen database (no ECO), no
antenna rules in the kit, no committed view to compare with a rebuilt one, no
hardened block inside, and no fault of the project's own listed.
