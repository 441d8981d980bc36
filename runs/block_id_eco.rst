Identification register ECO
===========================

Run 29 made release 1.4's metal change (``make block-id-final``) on the
development build folder, which holds release 1.3's build of run 26, from
commit 202d06f with the spare allocation and the stage's make rules as edited
during the run. The stage ran with its start check set aside
(``ECO_START_CHECK=true``) while it was developed; the check, run afterwards on
the same build folder, found release 1.3's files equal to their digests
(``PASS eco_start: 4 files of 1.3 under build match runs/release_digests.txt``). The stage connects spare cells of release 1.3
to form the select of ``0x0042`` and the OR of each set bit of 0xB1DC0C01,
routes only the changed nets on M2 and M3 with every other net held as it
was, and writes the flow variant ``block_id`` through the stock flow's report
and GDS steps (see *BLENHEIM-DPC specification*, section Release 1.4:
identification register, a metal-only change of the 1.2 GHz part). The timing
below is from ``eco/block_id_timing.tcl`` on the flow's own extraction, where
release 1.3 has +15.4 ps of setup at SS against +24.1 ps on the sign-off's.
The whole sign-off then ran on the kept allocation (below).

Allocations that failed
-----------------------

Two allocations of the spare cells failed timing before the one kept.

.. list-table::
   :header-rows: 1

   * - allocation
     - clusters
     - timing at SS
   * - one spare inverter drives the select to all twelve ORs, bits 18 and 19
       in cluster 50
     - 48, 49, 45, 50
     - select path 26 ps short, through cluster 50
   * - the select made twice, one bit's OR in a cluster 35 um from its flop
     - 48, 49, 45, 50
     - that bit's next-state path about 180 ps slower, failing
   * - the select made twice, every OR beside its flop (kept)
     - 48, 49, 45
     - select path +121.6 ps, the 12 flops' D pins 71 to 138 ps

In the first, the one inverter of cluster 49 drove ORs spread over about
70 um, from cluster 48 to cluster 50, and the select reached the far end too
late. The select is now made twice from the same decode: cluster 48 makes it
for its own bits 0, 10 and 11, and cluster 49 for the rest, with one buffer
to cluster 45.

In the second, clusters 49 and 45 had too few gates of the kinds then used
for the nine bits from 18 to 31, so two bits went to cluster 50. A bit whose
next state ran to a cluster 35 um away and back lost about 180 ps on that
path, more than its margin. Every bit's OR now sits in the cluster beside its
flop. A NAND2 with its inputs joined serves as an inverter, and an AOI21 or
OAI21 with one input left on the tie as a NAND2, so clusters 49 and 45 take
all nine bits. Cluster 44, also by the registers, and cluster 50 stay wholly
free.

The run
-------

The edit and the route reported::

    block id: 12 set bits
    block id: 28 spare cells connected, 28 nets added, 50 nets to route
    block id: 56414 nets held with 1087894 shapes
    block id: router left 0 violations

Of the 50 changed nets, 48 were routed. The old next-state nets of bits 10
and 11 keep only their driver, because those bits take the inverted next
state from the inverter's input. The router laid 681 um of wire, 260 um on M2
and 421 um on M3, with 525 vias. Its first pass left four violations on M2
and its second none. The route step took about 10 s.

.. list-table::
   :header-rows: 1

   * - spare cells used
     - NAND2
     - NOR2
     - inverter
     - buffer
     - AOI21
     - OAI21
     - AO22
     - all
   * - cluster 48
     - 2
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 8
   * - cluster 49
     - 2
     - 2
     - 3
     - 0
     - 1
     - 1
     - 1
     - 10
   * - cluster 45
     - 2
     - 2
     - 3
     - 1
     - 1
     - 0
     - 1
     - 10
   * - all
     - 6
     - 5
     - 7
     - 2
     - 3
     - 2
     - 3
     - 28

No flop or tie cell was used.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - run 29
   * - whole block, setup at SS
     - +15.4 ps
     - +15.4 ps
   * - whole block, hold at FF
     - +8.4 ps
     - +8.4 ps
   * - select path, setup at SS
     - \-
     - +121.6 ps, ``access_address[8]`` to ``acknowledge_value[20]``
   * - select path, hold at FF
     - \-
     - +92.9 ps, ``access_address[0]`` to ``acknowledge_value[18]``
   * - the 12 flops' D pins, setup at SS
     - 127 to 195 ps (sign-off's parasitics)
     - 71 to 138 ps
   * - the 12 flops' D pins, hold at FF
     - 15 to 87 ps (sign-off's parasitics)
     - 25 to 97 ps

The changed nets' old wiring ran up to M7. The tapped nets of address bit 0
(``_15726_``) and of the reset (``net2630``), and the old next-state nets of
bits 0, 10, 11, 18, 19, 20 and 31, climbed to M4 to M7. The layer-by-layer
comparison of the two GDS files (``make block-id-check-masks``, 3 minutes on 4
threads) gave::

    PASS masks_block_id: 12 of 42 layers differ: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

M1 is unchanged, since the new V1 vias land within the cells' M1 pins. The
change therefore takes 12 masks where four (V1, M2, V2, M3) would be the
least, which only a route that kept the rerouted nets' upper wiring and cut
it at the pins could reach. A trial of the ``[frozen]`` table with M1 under
``layers`` failed on 50 new V1 vias, which it counts as changes on M1, so the
table holds V7, M8, V8, M9, V9 and Pad.

Sign-off
--------

``signoff run signoff/blenheim_dpc_1200-block_id.toml`` on run 29's layout,
with the design description then written by the speed grade's script (the
locked runs only, without the two cases of release 1.4), passed in 29 minutes
at 8.4 GB::

    PASS  equiv        6 of 6 items passed, 273 s
    PASS  frozen       13 of 13 items passed, 338 s
    PASS  rtl          6 of 6 items passed, 1020 s
    PASS  gatesim      24 of 24 items passed, 1196 s
    SIGNOFF PASS blenheim_dpc_1200-block_id: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its main figures equal release 1.3's but for hold (+8.1 against +8.2 ps at
FF), the wire length (402,244 against 401,850 um) and the cell count of the
resynthesized netlist (40,601 against 40,333). A run of the groups that give
the record's figures, with ``--record``, wrote them to ``runs/signoff.csv``
for the release run. The project's equivalence check proved the ECO netlist
equal to the resynthesized patched RTL
(``PASS equivalence_block_id: EQUIVALENT (exit 0)``), and the spare check
counted 28 used and 584 free spares in 48 wholly free clusters, 1.08% of the
placed cells.

Not checked in run 29: the two testbench cases of release 1.4 in sign-off's
bench, coverage, mutants and gate-level runs, which the release run
(run 30) covers.
