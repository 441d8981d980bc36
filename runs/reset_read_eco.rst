Read across a core reset ECO
============================

Run 32 made release 1.5's metal change (``make reset-read-final``) on the
development build folder, which holds release 1.4's layout. The start check
found release 1.4's files equal to their digests before the stage ran
(``PASS reset_read_start: 4 files of 1.4 under build match
runs/release_digests.txt``). The run then wrote the views, proved
equivalence, compared the masks, ran the project's checks and ran the
sign-off of ``blenheim_dpc_1200-reset_read`` (see *BLENHEIM-DPC specification*, section
Release 1.5: a read across a core reset, metal revision 2 of the 1.2 GHz
part). Its layout, with spare cluster 48 marked, is ``runs/reset_read.png``
(``make reset-read-picture``).

Cause and change
----------------

Up to release 1.4 a core reset opens ``acknowledge_gate`` and clears
``acknowledge_value`` while the ring node still has to take the read data, so
a read acknowledged one or two ring cycles before the reset is answered 0x01
with data 0. On release 1.4's RTL the new case fails for exactly that reason
(``make reset-read-fault``)::

    BENCH FAIL ring.hex operation 107 (header 51 address 0022) returned data 00000000, expected 00000f00 (mask ffffffff), status 01

The gate's enable is the AO221 ``_45500_``, whose output is
A1&A2 | B1&B2 | C, with both A inputs on the retimed reset ``net3771``. The
edit (``reset_read/edit.tcl`` on release 1.4's final DEF) moves A2 to cluster
48's tie-low, which removes the reset term. Bit 0's OR, the AO22
``spare_48_mux_0``, loses release 1.4's select the same way, and bit 1 gets an
OR of its next state ``_28265_`` and that select, made from a NOR2 and an
inverter of cluster 48. No cell moves, and no tie-high was needed.

Cluster 48 is 7.0 um from the flops of bits 0 and 1 and 10.4 um from
``_45500_``. The next clusters are 44 (21 to 27 um) and 49 (28 to 33 um). Of
cluster 48's free cells (``inv_0``, ``inv_1``, ``nor2_1``, the flop and the
tie), ``nor2_1`` is the only two-input gate left, and ``inv_1`` is the free
inverter nearest the flop. Clusters 44 and 50 stay wholly free.

.. list-table::
   :header-rows: 1

   * - cell
     - kind
     - position (um)
     - change
   * - ``_45500_``
     - AO221, enable of ``acknowledge_gate``
     - 98.17, 130.41
     - A2 from ``net3771`` to ``spare_48_low``
   * - ``spare_48_mux_0``
     - AO22, bit 0's OR since release 1.4
     - cluster 48
     - B1 and B2 from ``block_id_select_left`` to ``spare_48_low``
   * - ``spare_48_nor2_1``
     - NOR2, was free
     - 92.02, 124.74
     - ``_28265_`` and ``block_id_select_left`` in, ``reset_read_bit_1_n``
       out
   * - ``spare_48_inv_1``
     - inverter, was free
     - 94.45, 125.55
     - ``reset_read_bit_1_n`` in, ``reset_read_bit_1`` out
   * - ``registers.acknowledge_value[1]$_SDFF_PP0_``
     - flop at 98.82, 124.20
     - \-
     - D from ``_28265_`` to ``reset_read_bit_1``

Method
------

The layout stage keeps every wire that stays on its net. The cut
(``reset_read/cut.py``) removes the shapes that land on a pin leaving its net,
then every shape left hanging on M1 to M3 and V1 to V2. It stops under any via
from V3 up and keeps the wire below it, and it fails unless the net still joins
all its remaining pins. The route (``reset_read/route.tcl``) works on a
scratch copy in which every untouched net is held as special wiring. A net
that gains a pin keeps its own wiring as fixed metal and is routed only from
the new pin to its nearest existing pin, with its other pins set aside. The
two new nets are routed whole, on M2 and M3 only. The splice
(``reset_read/splice.py``) appends the new branches to the kept wiring.

In the scratch copy the kept wiring of a net that gains a pin lies on the pins
set aside from it, and the router reports a short or a minimum-area fault for
each such place. These are counted apart, and any other violation fails the
stage.

The run
-------

The edit, cut, route and splice reported::

    reset read: _45500_/A2 net3771 -> spare_48_low
    reset read: spare_48_nor2_1/A spare_48_low -> _28265_
    reset read: registers.acknowledge_value[1]$_SDFF_PP0_/D _28265_ -> reset_read_bit_1
    reset read: spare cells used: 1 NOR2 in cluster 48, 1 INV in cluster 48
    reset read: 16 pin changes, 2 nets added
    cut: _28265_ at registers.acknowledge_value[1]$_SDFF_PP0_/D: 1 of 9 shapes removed (1 on V2)
    cut: block_id_select_left at spare_48_mux_0/B1, spare_48_mux_0/B2: 16 of 18 shapes removed (5 on M2, 3 on M3, 2 on V1, 6 on V2)
    cut: net3771 at _45500_/A2: 2 of 269 shapes removed (1 on M2, 1 on V1)
    cut: spare_48_low at spare_48_nor2_1/A, spare_48_nor2_1/B, spare_48_inv_1/A: 6 of 40 shapes removed (2 on M2, 3 on V1, 1 on V2)
    reset read: 56459 nets held with 1088853 shapes, 3 branches and 2 new nets to route
    reset read: 11 violations between a kept wire and a pin set aside from its net
    reset read: router left 0 violations
    splice: _28265_ keeps 8 shapes and takes 23 new ones
    splice: block_id_select_left keeps 2 shapes and takes 11 new ones
    splice: reset_read_bit_1 keeps 0 shapes and takes 14 new ones
    splice: reset_read_bit_1_n keeps 0 shapes and takes 17 new ones
    splice: spare_48_low keeps 34 shapes and takes 35 new ones

The three branches are ``_28265_`` from the NOR2 to its driver ``_57142_``,
``block_id_select_left`` from the NOR2 to its driver ``spare_48_inv_2``, and
``spare_48_low`` from its three new loads to ``spare_48_aoi21_0/B``. The spare
check afterwards gave::

    PASS spare_cells: 612 spares in 51 clusters, 30 used and 582 free in 48 wholly free clusters, 1.08% of 54042 placed standard cells free

Timing
------

``make reset-read-timing`` runs ``reset_read/timing.tcl`` on each release's
own sign-off parasitics, in the ``func`` mode at 833 ps. Its whole-block setup
at SS, +21.0 ps for both releases, is below the sign-off's own +24.1 ps, so
the table compares the two releases and not the margin to the limit.

.. list-table::
   :header-rows: 1

   * - path
     - corner
     - setup, release 1.4
     - setup, run 32
     - hold, release 1.4
     - hold, run 32
   * - whole block
     - SS
     - 21.0 ps
     - 21.0 ps
     - 19.3 ps
     - 19.3 ps
   * - enable of ``acknowledge_gate``
     - SS
     - 172.9 ps
     - 331.3 ps
     - 225.1 ps
     - 225.2 ps
   * - D of ``acknowledge_value[0]``
     - SS
     - 97.1 ps
     - 96.9 ps
     - 161.2 ps
     - 162.3 ps
   * - D of ``acknowledge_value[1]``
     - SS
     - 148.8 ps
     - 102.2 ps
     - 116.5 ps
     - 155.0 ps
   * - whole block
     - FF
     - 173.4 ps
     - 173.4 ps
     - 8.1 ps
     - 8.1 ps
   * - enable of ``acknowledge_gate``
     - FF
     - 492.4 ps
     - 563.1 ps
     - 112.4 ps
     - 112.5 ps
   * - D of ``acknowledge_value[0]``
     - FF
     - 445.8 ps
     - 445.7 ps
     - 75.3 ps
     - 75.9 ps
   * - D of ``acknowledge_value[1]``
     - FF
     - 472.9 ps
     - 449.1 ps
     - 53.8 ps
     - 73.7 ps

The enable gains 158 ps of setup at SS without the reset term. Bit 1 pays
46.6 ps at SS for its OR, two gates 7 um away, and keeps 102.2 ps, more than
bit 0. Bit 0 moves by about a picosecond at most.

Masks
-----

``make reset-read-check-masks`` compared release 1.4's and run 32's hand-off
GDS layer by layer with M1 and every layer from V3 to M9 expected unchanged::

    PASS masks_reset_read: 4 of 42 layers differ: M2 V1 V2 M3, none of 13 expected unchanged

.. list-table::
   :header-rows: 1

   * - layer
     - shapes, release 1.4
     - shapes, run 32
     - XOR polygons
     - XOR area
   * - V1 (21/0)
     - 2,149,352
     - 2,149,357
     - 9
     - 0.003 um2
   * - M2 (20/0)
     - 706,117
     - 706,174
     - 31
     - 0.384 um2
   * - V2 (25/0)
     - 251,296
     - 251,327
     - 47
     - 0.015 um2
   * - M3 (30/0)
     - 486,585
     - 486,634
     - 23
     - 0.370 um2

These are the four that the change needs at least, where release 1.4 changed
12. M1 is unchanged, but the ``[frozen]`` table cannot hold it, because the
sign-off counts each new V1 via as a change on M1. The table holds V3 to Pad.

What failed along the way
-------------------------

The first edit moved A1 of ``_45500_`` to the tie. The router then left
end-of-line violations on M2 next to the net of the C input. A2's pin has free
M1 on its right, and with A2 moved the router left none.

The first rule of the cut removed every shape left hanging on M1 to M3 and V1
to V2, whatever stood above it. That left a V3 via alone on its M3 landing,
which failed minimum area. The cut now keeps every wire under a via from V3 up.

Checks and sign-off
-------------------

The equivalence checker proved the final netlist equal to the resynthesized
patched RTL, with the RTL's unknowns taken as any value
(``PASS equivalence_reset_read: EQUIVALENT (exit 0)``). The start check's test
(``make test-reset-read-start``) moved ``spare_50_tie`` by one site (54 nm) in
a copy of release 1.4's DEF::

    FAIL reset_read_start: 1 of 4 files of 1.4 do not match: flow/block_id_final.def differs (every file must match runs/release_digests.txt)
    PASS test_reset_read_start: the start check fails on release 1.4's DEF with spare_50_tie moved

The capture-gap check on the patched RTL, and on release 1.4's RTL where it
must fail, gave::

    PASS capture_gap: smallest gap 20084 ps at 32 cycles or more, every word its acknowledge's; 51852 captures in 51852 trials, resets of 1 to 40 cycles; listed: gaps under 833 ps at 1 to 20 cycles, words other than their acknowledge's at 1 to 19 cycles
    PASS capture_gap_block_id: fails as it must, 2484 captured words not loaded with an acknowledge (2484 cleared to 0 by the reset) at 32 to 40 cycles, ...

Below 20 cycles a memory read performed again first loads 0 into
``acknowledge_value`` in its access cycle, because ``register_read`` also
fires for memory reads and ``read_value`` is 0 at a memory address. A reset
that short can therefore still give 0x01 with data 0.

The sign-off groups run by ``--only`` under
``blenheim_dpc_1200-reset_read`` all passed: placement, grid, size,
structure, design, parasitics, electrical, slack, corners, crossings, frozen
(21 of 21 items), lvs, exceptions, constrained, clocks, sdc, equiv, routing,
macros, rtl, power, ir and drc, with bench 16 of 16, coverage 1,021 of 1,021
lines and 403 of 403 branches, and gatesim 24 of 24.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 30)
     - run 32
   * - setup at SS
     - +24.1 ps
     - +24.1 ps
   * - hold at FF
     - +8.1 ps
     - +8.1 ps
   * - ``power_mw``
     - 64.33 mW
     - 64.33 mW
   * - wire length
     - 402,244 um
     - 402,280 um
   * - coverage, lines and branches
     - 100% and 100%
     - 1,021 of 1,021 and 403 of 403
   * - mutants caught
     - 27 of 30 and 19 of 20
     - 27 of 30 and 19 of 20, survivors 14, 21, 24 and 108

The mutants ran on the patched RTL with the new cases. The whole sign-off of
run 32, with ``--record`` for the configuration's rows of
``runs/signoff.csv``, gave::

    SIGNOFF PASS blenheim_dpc_1200-reset_read: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Not checked or weak
-------------------

- The locked testbench cannot place an acknowledge one or two ring cycles
  after the reset's start, so the new case covers only the offsets before it
  (*Verification*, section Runs of release 1.5).
- The 11 faults of the scratch layout between a kept wire and a pin set aside
  from its net are counted apart by rule and not one by one. The sign-off's
  DRC of the final GDS is what covers them.
- The old wiring of bit 1's next state above the cut, its V3 vias and an M4
  jog, stays on ``_28265_`` as a short unused stub, so that M4 and V3 keep
  their masks.
- The capture-gap check runs on the RTL only, with no netlist and no gate
  delays.
- The gate-level simulations of the sign-off ran without delays.
- The release run (run 33) is recorded in *Release 1.5*.
