Release 1.4
===========

Run 30 cloned the repository at commit a6bd6cc (release 1.4) into an empty
folder, with an empty build folder, and ran
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``. That built releases 1.1,
1.2 and 1.3 as before, checked their final DEFs, GDS files and flow databases
against the committed digests, ran release 1.4's metal change on release 1.3's
routed layout once its start check had passed, and wrote and read back the
views of all four. It then signed off ``blenheim_dpc``,
``blenheim_dpc-memory_gating``, ``blenheim_dpc_1200`` and
``blenheim_dpc_1200-block_id`` in turn, each as a release (every check,
nothing allowed open, the record compared), and ran the project's own checks
on each layout after its sign-off. The run took 196 minutes on 8 threads and
ended with exit status 0. Log folders are shortened to ``build/`` below, and
the sign-off's notes are left out.

Releases 1.1 to 1.3 rebuilt
---------------------------

Every released file that the digests name was rebuilt equal::

    PASS release_digests: 12 files of every release under build match runs/release_digests.txt
    PASS eco_start: 4 files of 1.3 under build match runs/release_digests.txt

Their sign-offs matched the record (25 of 25 items each) with the figures of
run 26::

    SIGNOFF PASS blenheim_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS blenheim_dpc-memory_gating: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS blenheim_dpc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

and every project check of the three layouts passed with the result lines of
*Release 1.3*. Run 31, a plain ``make`` from a clean checkout of 6b82f24 at the
default ``NUM_CORES`` of 4, with the layout on its pinned 8 threads, rebuilt
all 16 files of releases 1.1 to 1.4 equal to the digests that run 30's build
gives (``make check-digests``, 22 minutes).

Release 1.4's metal change
--------------------------

The stage gave the same edit and route as run 29, and its final DEF equals run
29's byte for byte::

    block id: 28 spare cells connected, 28 nets added, 50 nets to route
    block id: 56414 nets held with 1087894 shapes
    block id: router left 0 violations
    splice: 48 of 50 changed nets routed and spliced

Its sign-off, with the frozen check against release 1.3's final DEF (ports,
pins, pin order, outline, placement, base layers, clock tree and V7 to Pad, 0
changes each) and the goals (``power_mw`` 64.33 mW, at most 67;
``macro_power_mw`` 38.93 mW, at most 41)::

    signoff 1.6d: blenheim_dpc_1200-block_id (block, asap7); logs in build/signoff/blenheim_dpc_1200-block_id
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 71 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  size         2 of 2 items passed, 91 s
    PASS  structure    6 of 6 items passed, 109 s
    PASS  design       14 of 14 items passed, 181 s
    PASS  parasitics   3 of 3 items passed, 333 s
    PASS  electrical   13 of 13 items passed, 333 s
    PASS  slack        36 of 36 items passed, 352 s
    PASS  bench        16 of 16 items passed, 364 s
    PASS  corners      11 of 11 items passed, 370 s
    PASS  crossings    7 of 7 items passed, 402 s
    PASS  frozen       13 of 13 items passed, 434 s
    PASS  lvs          7 of 7 items passed, 588 s
    PASS  coverage     3 of 3 items passed, 659 s
    PASS  exceptions   3 of 3 items passed, 754 s
    PASS  constrained  19 of 19 items passed, 755 s
    PASS  clocks       16 of 16 items passed, 755 s
    PASS  sdc          23 of 23 items passed, 756 s
    PASS  equiv        6 of 6 items passed, 876 s
    PASS  routing      6 of 6 items passed, 889 s
    PASS  macros       19 of 19 items passed, 902 s
    PASS  rtl          6 of 6 items passed, 1100 s
    PASS  power        4 of 4 items passed, 1146 s
    PASS  ir           2 of 2 items passed, 1360 s
    PASS  gatesim      24 of 24 items passed, 1374 s
    PASS  drc          3 of 3 items passed, 1472 s
    PASS  mutants      2 of 2 items passed, 1700 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS blenheim_dpc_1200-block_id: 30 passed; not applicable: antenna, rebuilt, levels, faults

The bench ran the ten locked runs and the two cases of release 1.4,
``block_id`` and ``reset_sweep``, on the RTL, and gate simulation ran all
twelve on the resynthesized and the final netlist. Coverage of the patched
RTL is 1021 of 1021 lines and 403 of 403 branches, so the speed grade's three
ring-handshake branches are reached again. Mutants: 27 of 30 and 19 of 20,
with the same four survivors as release 1.3.

Its project checks::

    PASS equivalence_block_id: EQUIVALENT (exit 0), unknowns of the RTL taken as any value
    PASS scan_shift_final: 16 chains of 342 to 809 flops (12306 in all) shift by their length, inverted where odd
    PASS xprop_final: 0 unknown in 684 core and 63 ring samples
    PASS power_ratio: slow idle 6.6%, quarter 35.6% of 21.38 mW; typical idle 3.8%, quarter 33.8% of 25.62 mW; whole block (estimate) slow idle 6.1%, quarter 32.5% of 44.40 mW; typical idle 4.7%, quarter 31.8% of 48.63 mW
    PASS slvt_share: 6.4% SLVT (3452 of 54042 standard cells)
    PASS clock_gating_block_id: 99.5% gated (12296 of 12357 registers), memory clock pins 14 of 14
    PASS spare_cells: 612 spares in 51 clusters, 28 used and 584 free in 48 wholly free clusters, 1.08% of 54042 placed standard cells free
    PASS tracker_clear_rtl: 0 of 256 words uncleared, the clear busy in 1 of 2 status reads
    PASS tracker_clear_final: 0 of 256 words uncleared, the clear busy in 1 of 2 status reads
    PASS abstract_trial: sensor net routed to its pin with 30.478 um of wire on M5 M6 M7, no router violation, nothing of the block in the keep-out
    PASS abstract_compare_block_id: 275 pins with 330 shapes and 30 obstruction shapes, equal in both abstracts, size 203.634 BY 135.81
    PASS masks_block_id: 12 of 42 layers differ: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7, none of 5 expected unchanged

and the layout targets 13 of 13. The power check's idle run found the tracker
memory's clock pin with no edge, as on release 1.3.

Timing
------

``make block-id-timing`` times both layouts on their own sign-off
parasitics. The whole block is unchanged, and the new path and the twelve
flops keep wide margins:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - worst setup at SS (sign-off)
     - +24.1 ps
     - +24.1 ps
   * - worst hold at FF (sign-off)
     - +8.2 ps
     - +8.1 ps
   * - select path, setup at SS
     - \-
     - +141.9 ps, ``access_address[8]`` to ``acknowledge_value[20]``
   * - select path, hold at FF
     - \-
     - +86.4 ps, ``access_address[0]`` to ``acknowledge_value[18]``
   * - the 12 flops' D pins, setup at SS
     - +127.5 to +194.5 ps
     - +93.9 to +144.2 ps
   * - the 12 flops' D pins, hold at FF
     - +15.1 to +86.9 ps
     - +25.3 to +92.1 ps

The worst hold at FF, +8.1 ps against +8.2 ps, lies on the path from
``acknowledge_value[0]`` to the scan input of
``switch_control.memories[2].memory_address[0]``, as in release 1.3.
``make block-id-margins`` writes the margins by class with the clock
insertion delay beside release 1.3's, which is the same at SS and FF but for
the latest register clock pin at SS (279 against 278 ps). The static drop is 0.86% (6.03 mV on VDD at the first line
buffer's supply pins), as on release 1.3, for the reasons that *The 1.2 GHz
speed grade* gives under Static drop against release 1.2.

Masks
-----

The layer-by-layer comparison of the two hand-off GDS files lists the masks
that release 1.4 changes: V1 to V6 and M2 to M7, 12 masks. M1, V7, M8, V8, M9
and every base layer are unchanged. The fewest masks that the change could use
is four (V1, M2, V2 and M3). The other eight change because the stage routes
each changed net anew, and the old wiring of nine of them, the two tapped nets
of address bit 0 and of the reset and the old next-state nets of bits 0, 10,
11, 18, 19, 20 and 31, climbed to M7. Keeping that wiring and cutting it at
the moved pins would reach the four.

Not checked
-----------

The testbench sees no ``acknowledge_value`` during a core reset, so only
equivalence covers the reset term of the select. The read that is answered
0x01 with data 0 when its address reaches the core just before a core reset
(*Verification*, Open items) is unchanged in every release and not sent by
any committed case.
