Release 1.1
===========

Run 19 cloned the repository at commit 45a00c2 (release 1.1) into an empty
folder, with an empty build folder, and ran
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``. That synthesized the RTL,
took it through the layout flow to GDS, wrote and read back the hand-off views,
ran the whole sign-off as a release (every check, nothing allowed open, the
record compared) and then the project's own checks on the final layout, the
abstract trial among them. It took 45 minutes on 8 threads.

Release 1.1 changes what is handed over, not the block. No RTL, constraint,
floorplan or flow setting changed, and the final database of run 19
(``6_final.odb``) is byte for byte that of run 18, as are the final netlist
and the final DEF. The merged GDS of the flow holds the same cells and shapes
as run 18's (KLayout's layout comparison found no difference) and differs
only in the dates that a GDS file carries. Every figure of runs 15 and 18
therefore holds for release 1.1. The sign-off passed every group and matched
the record::

    signoff 1.6d: blenheim_dpc (block, asap7); logs in build/signoff/blenheim_dpc
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 67 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  size         2 of 2 items passed, 87 s
    PASS  structure    6 of 6 items passed, 101 s
    PASS  electrical   13 of 13 items passed, 348 s
    PASS  parasitics   3 of 3 items passed, 351 s
    PASS  slack        36 of 36 items passed, 377 s
    PASS  corners      11 of 11 items passed, 386 s
    PASS  crossings    7 of 7 items passed, 457 s
    PASS  equiv        6 of 6 items passed, 460 s
    PASS  lvs          7 of 7 items passed, 543 s
    PASS  bench        16 of 16 items passed, 785 s
    PASS  routing      6 of 6 items passed, 923 s
    PASS  coverage     3 of 3 items passed, 944 s
    PASS  rtl          6 of 6 items passed, 962 s
    PASS  exceptions   3 of 3 items passed, 1013 s
    PASS  constrained  19 of 19 items passed, 1014 s
    PASS  clocks       16 of 16 items passed, 1014 s
    PASS  sdc          23 of 23 items passed, 1014 s
    PASS  power        4 of 4 items passed, 1235 s
    PASS  macros       19 of 19 items passed, 1408 s
    PASS  gatesim      24 of 24 items passed, 1431 s
    PASS  ir           2 of 2 items passed, 1450 s
    PASS  drc          3 of 3 items passed, 1555 s
    PASS  mutants      2 of 2 items passed, 1765 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS blenheim_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off read the hand-off GDS, from which the views step had removed one
shape, the flow merge's marker of the keep-out's placement blockage::

    hand-off GDS: top-level shapes removed from layers outside the layer map: 1 on 31/0

The views step and the project's checks on the final layout passed::

    PASS views: 273 signal ports and the supplies VDD VSS alike in the GDS, LEF, DEF, netlist and the 4 timing models, with checks on scan_in and arcs to scan_out in the shift models and checks on s_raw_tdata in the others; SPEF and func and shift constraints read on the netlist; the LEF obstructs the block but the keep-out on M1 to M9, and no LEF or GDS shape lies in the keep-out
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
    PASS abstract_trial: sensor net routed to its pin with 30.478 um of wire on M5 M6 M7, no router violation, nothing of the block in the keep-out

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - release 1.0 (run 18)
     - release 1.1 (run 19)
   * - abstract
     - obstructions over the whole outline on LVTN to SLVTP and M1 to M9, the
       keep-out included
     - obstructions on the same 15 layers over the outline less the keep-out
       (``0 0 203.634 121.81`` and ``0 121.81 189.634 135.81``), no shape in
       the keep-out
   * - GDS
     - the merge's placement-blockage marker on 31/0 over the keep-out
     - no shape in the keep-out but the boundary (235/0)
   * - timing models
     - ``blenheim_dpc_slow.lib`` and ``_fast.lib``, ``func`` only
     - ``blenheim_dpc_func_slow.lib``, ``_func_fast.lib``,
       ``_shift_slow.lib`` and ``_shift_fast.lib``
   * - abstract in a chip
     - not tried at the time; tried later, the sensor's pin lies under the
       block's M5 obstruction and the router reports 9 violations
     - net routed onto the sensor's pin, 30.478 um on M5 to M7, no router
       violation

The ``func`` models of run 19 equal those of run 18 but for the library name.
The ``shift`` models differ from the ``func`` models of the same corner by
0.34 ps at most in any value. The SPEF files equal those of run 18.

Every figure of the block (setup +29.4 ps, hold +8.5 ps at FF, shift setup
+687 ps, port skew 20.6 ps, clock slew 35.6 ps, IR drop 1.15%, power 79.3 mW
at TT, 52,510 placed cells in 27,656 um2) is that of run 18, and
``runs/release_1_0.rst`` gives them by target. Nothing was left out of the
run. The sign-off groups that were not applicable are those with nothing to
judge on this block: no frozen database (no ECO), no antenna rules in the kit,
no committed view to compare with a rebuilt one, no hardened block inside, and
no fault of the project's own listed.
