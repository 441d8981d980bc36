Read across a core reset ECO of the 1.1 GHz part
================================================

Run 45, the development run of release 1.7's metal change on the commits up
to 7687050, made the change (``make reset-read-1100-final``) in a build
folder that holds releases 1.1 to 1.6 equal to their 24 committed digests. The start check found release
1.2's files equal before the stage ran
(``PASS reset_read_1100_start: 4 files of 1.2 under build match
runs/release_digests.txt``). The run then wrote the views, proved
equivalence, compared the masks, ran the project's checks and signed off
``blenheim_dpc-reset_read``. Its layout, with ``acknowledge_gate`` framed, is
``runs/reset_read_1100.png`` (``make reset-read-1100-picture``).

Cause and change
----------------

Release 1.2 answers a ring read that the core acknowledged one or two ring
cycles before a core reset with status 0x01 and data 0, for the reason that
release 1.5 removed from the 1.2 GHz part (*Read across a core reset ECO* in
the layout runs). A core reset opens ``acknowledge_gate`` and clears
``acknowledge_value`` while the ring node still has to take it. On release
1.2's RTL the case ``reset_offsets`` fails for exactly that reason
(``make reset-read-1100-fault``)::

    BENCH FAIL ring.hex operation 258 (header 51 address 0022) returned data 00000000, expected 00000f00 (mask ffffffff), status 01

The edit (``reset_read_1100/edit.tcl`` on release 1.2's final DEF) finds the
gate's enable by query. It is the AO221 ``_42631_``, whose output is
A1&A2 | B1&B2 | C and which drives the gate alone. Both A inputs are on
``net2650``, which the edit traces through ``rebuffer2650``, ``_42332_`` and
``rebuffer2624`` to the QN output of ``reset_n$_DFF_P_``, the register that
samples ``rst_n``, so the term is high while the core is in reset. A2 moves
to a tie-low net, which removes the term. No cell moves.

Release 1.1's synthesis has one tie-low cell, whose net holds the D pins of
64 constant registers low, but the flow gave each of those pins a tie cell
of its own, so release 1.2's layout holds 64 tie-low cells (and 264
tie-high), each with a net of two pins. The edit takes
the net with the pin nearest to A2, ``net76``, whose tie cell
``zone_statistics.operand[59]$_DFF_P__76`` holds the D pin of
``zone_statistics.operand[59]$_DFF_P_`` low. Its pin is 49.66 um from A2,
beyond the memory of context 3, and no tie-low lies nearer. The change is
therefore made in metal alone, with a longer branch than release 1.5's.

.. list-table::
   :header-rows: 1

   * - cell
     - kind
     - position (um)
     - change
   * - ``_42631_``
     - AO221, enable of ``acknowledge_gate``
     - 122.53, 129.87
     - A2 from ``net2650`` to ``net76``
   * - ``zone_statistics.operand[59]$_DFF_P__76``
     - tie-low of a constant register
     - 164.05, 121.50
     - drives A2 as well
   * - ``registers.acknowledge_gate.gate``
     - clock gate of ``acknowledge_value``
     - 127.06, 124.74
     - none, its enable loses the reset term

Method
------

The stage is release 1.5's, taken whole. The edit script is release 1.7's
own, and the cut (``reset_read/cut.py``), the route on M2 and M3
(``reset_read/route.tcl``), the splice (``reset_read/splice.py``) and the
load run unchanged in their method, called from one make recipe
(``metal_change``) that both releases share. ``net76`` gains a pin, so it
keeps its wiring as fixed metal and is routed only from A2 to its nearest
pin, the tie cell's output, with the flop's D pin set aside.

The run
-------

The edit, cut, route and splice reported::

    reset read: _42631_ (AO221x1_ASAP7_75t_R) drives the enable of registers.acknowledge_gate.gate, A1 and A2 on net2650 from reset_n$_DFF_P_/QN
    reset read: 64 tie-low cells, nearest pin zone_statistics.operand\[59\]$_DFF_P__76/L of net76 at 49.66 um
    reset read: _42631_/A2 net2650 -> net76
    reset read: 1 pin change, 0 nets added
    cut: net2650 at _42631_/A2: 1 of 122 shapes removed (1 on V1)
    reset read: net76 keeps 9 shapes, branch from _42631_/A2 to zone_statistics.operand\[59\]$_DFF_P__76/L
    reset read: 55142 nets held with 1082391 shapes, 1 branches and 0 new nets to route
    reset read: 4 violations between a kept wire and a pin set aside from its net
    reset read: router left 0 violations
    splice: net76 keeps 9 shapes and takes 31 new ones

The branch is 57.9 um long, 41.4 um on M2 and 16.5 um on M3, with 14 V2 and
2 V1 vias. It climbs in short steps from A2 to the top of the core, runs east
on M2 at 134.0 um, in the margin between the core's top edge (133.92 um) and
the die's (135.81 um), along the top edge of context 3's memory, comes down on M3 just east of
that memory at 154.13 um and reaches the tie cell on M2 at 121.73 um. The
sign-off's wire length grew by 58 um. The net of the retimed reset keeps its
M2 wire above A2, with only A2's V1 via removed.

Timing
------

``make reset-read-1100-timing`` runs ``reset_read/timing.tcl`` on each
release's own sign-off parasitics, in the ``func`` mode at 909 ps. The
enable's worst path comes from ``registers.state[2]``, not from the reset,
so its setup stays at 419.1 ps. In release 1.2 the paths through A2 and A1
kept 486.6 and 481.2 ps at SS. In release 1.7 no path reaches the enable
through either, since A2 holds the term at 0.

.. list-table::
   :header-rows: 1

   * - path
     - corner
     - setup, release 1.2
     - setup, release 1.7
     - hold, release 1.2
     - hold, release 1.7
   * - whole block
     - SS
     - 28.7 ps
     - 28.7 ps
     - 23.0 ps
     - 23.0 ps
   * - enable of ``acknowledge_gate``
     - SS
     - 419.1 ps
     - 419.1 ps
     - 224.3 ps
     - 224.3 ps
   * - whole block
     - FF
     - 236.1 ps
     - 236.1 ps
     - 7.3 ps
     - 7.3 ps
   * - enable of ``acknowledge_gate``
     - FF
     - 641.4 ps
     - 641.5 ps
     - 112.7 ps
     - 112.7 ps

The D pins of ``acknowledge_value`` bits 0 and 1, which the script also
reports, are unchanged to the tenth of a picosecond.

Masks
-----

``make reset-read-1100-check-masks`` compared release 1.2's and release
1.7's hand-off GDS layer by layer with M1 and every layer from V3 to M9
expected unchanged::

    PASS masks_reset_read_1100: 4 of 42 layers differ: M2 V1 V2 M3, none of 13 expected unchanged

.. list-table::
   :header-rows: 1

   * - layer
     - shapes, release 1.2
     - shapes, release 1.7
     - XOR polygons
     - XOR area
   * - V1 (21/0)
     - 2,135,276
     - 2,135,277
     - 3
     - 0.001 um2
   * - M2 (20/0)
     - 680,895
     - 680,918
     - 8
     - 0.749 um2
   * - V2 (25/0)
     - 242,321
     - 242,335
     - 14
     - 0.005 um2
   * - M3 (30/0)
     - 470,921
     - 470,942
     - 7
     - 0.301 um2

What failed along the way
-------------------------

The first route left three violations, all where the kept wiring of
``net76`` meets the D pin of ``zone_statistics.operand[59]$_DFF_P_``, the
pin set aside in the scratch layout: two end-of-line keep-outs on M2 between
the kept wire and that pin, and a minimum area of the kept V2 via's landing,
which reaches 1 nm past the pin. Only a short with the pin and a minimum area
wholly inside it were counted apart then. The same shapes stand unchanged in
release 1.2, which passed the sign-off's DRC. ``reset_read/route.tcl`` now
counts an end-of-line keep-out against a pin set aside from its own net, and
a minimum area that touches such a pin, among the faults of the scratch
layout. Release 1.5 rebuilt after the change with its own log lines and equal
to its four digests (``make reset-read-views``).

Checks and sign-off
-------------------

The equivalence checker proved the final netlist equal to the resynthesized
patched RTL (``PASS equivalence_reset_read_1100: EQUIVALENT (exit 0),
unknowns of the RTL taken as any value``). ``make release-checks-1.7`` gave
a ``PASS`` line for every check of its list: layout (outline equal to release
1.2's), equivalence, scan, four-state reset, power and the power views,
threshold mix, clock gating, abstract trial and comparison with release 1.2's
abstract, and masks. The reset case fails on release 1.2's RTL and not on
release 1.7's, and the capture-gap check passed::

    PASS capture_gap_1100: smallest gap 20083 ps at 32 cycles or more, every word its acknowledge's; 51852 captures in 51852 trials, resets of 1 to 40 cycles; listed: gaps under 909 ps at 1 to 18 cycles, words other than their acknowledge's at 1 to 17 cycles

The whole sign-off, with ``--record`` for the configuration's rows of
``runs/signoff.csv``, gave::

    SIGNOFF PASS blenheim_dpc-reset_read: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with frozen (21 of 21 items against release 1.2's final DEF), bench (16 of
16), coverage (978 of 978 lines and 414 of 414 branches) and gate-level
simulation (24 of 24) among them. Release 1.2's figures are those of run 43.
Its slack and clock groups, run again by ``--only slack,clocks`` in the same
build, gave run 43's figures, and the ``shift`` mode's below.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 43)
     - release 1.7
   * - setup at SS, ``func``
     - +29.4 ps
     - +29.4 ps
   * - hold at FF, ``func``
     - +6.8 ps
     - +6.8 ps
   * - setup at SS, ``shift``
     - +687.0 ps
     - +687.0 ps
   * - hold at FF, ``shift``
     - +6.8 ps
     - +6.8 ps
   * - port skew of ``clk`` at SS, limit 45.5 ps
     - 20.7 ps
     - 20.7 ps
   * - ``power_mw`` and ``macro_power_mw``, limits 60.7 and 37.6
     - 57.52 and 35.8 mW
     - 57.52 and 35.81 mW
   * - static IR drop, VDD and VSS
     - 1.49% at most
     - 0.96% and 1.49%
   * - wire length
     - 398,795 um
     - 398,853 um
   * - mutants caught
     - 27 of 30 and 19 of 20
     - 27 of 30 and 19 of 20, survivors 14, 21, 24 and 108

Hold at FF moved from 6.765 to 6.766 ps. The only other slack that moved is
the ``shift`` mode's output setup to ``ring_out_ctrl``, from 2,384.9 to
2,384.1 ps at SS.

Not checked or weak
-------------------

- The four faults of the scratch layout at the set-aside D pin are counted
  apart by rule and not one by one. The sign-off's DRC of the final GDS is
  what covers them.
- The branch is a 57.9 um wire on a constant net, routed partly in the margin
  above the core. The layout check and the sign-off's routing and DRC pass it,
  and nothing else judges it.
- The edit's guards were seen to fail on release 1.5's final DEF
  (``_45500_ has A1 on net3771 and A2 on spare_48_low``) and on release 1.7's
  own (``_42631_ has A1 on net2650 and A2 on net76``) by hand, and no target
  repeats that. The start check has no test of its own for release 1.2's
  files. It is the script whose failure ``make test-reset-read-start`` shows
  on release 1.4's files.
- The 1.1 GHz part's checks have no tracker clear check, so release 1.7's
  have none.
- The capture-gap check runs on the RTL only, and the gate-level simulations
  of the sign-off ran without delays.
- Run 46, the release run of 37a9873, released release 1.7 with the same
  four files (*Release 1.7* in the layout runs).
