Memory clock gating ECO
=======================

Run 20 took the final database of release 1.1 (``6_final.odb`` of run 19's
commit, rebuilt byte for byte) through the ECO stage of release 1.2
(``make eco-final``) and signed the result off under the configuration
``blenheim_dpc-memory_gating``. The stage reads the database and its
parasitics, removes the fill, locks every cell, replaces each of the 14
memory clock leaf buffers by a clock gate at its place, legalizes only the
new gates, reroutes the nets whose pins changed, refills, and writes the flow
variant ``memory_gating`` through the stock flow's report and GDS steps. It
took about a minute on 8 threads. The patched RTL is synthesized on its own
(``make eco-synth``) and is what the sign-off's equivalence and RTL checks
compare the ECO's netlist with.

.. figure:: memory_gating.png
   :width: 640

   The layout of release 1.2, drawn by ``make eco-picture`` from the ECO's
   DEF of run 21 (equal to run 20's but for the gates' names), with the 14
   memory clock gates framed. Each gate stands where its memory's leaf buffer
   stood, at the memory's pin corner: two at the top of each line buffer, and
   one at the north edge for each context memory, the tracker and the
   statistics memory.

What the ECO changed
--------------------

Every cell of release 1.1 but the 14 buffers stayed in its place, and no cell
was resized. The router ended with no violation::

    removed memory_clock_buffer_1 BUFx4_ASAP7_75t_L at 47.196 48.060
    added buffers.buffers\[0\].memory.read_gate.gate ICGx5_ASAP7_75t_L: CLK memory_clock_trunk_net_0,
      GCLK memory_clock_1, ENA _13125_, SE net2563 (as lookup.entries\[31\].odd_gate.gate, 4 inversions from scan_en)
    ...
    fill: 62632 cells removed, 62637 placed
    memory gating: 14 cells added, 14 removed, 0 resized, 53 nets rerouted, 0 router violations

.. list-table::
   :header-rows: 1

   * - change
     - cells or nets
   * - removed (14)
     - ``memory_clock_buffer_0`` to ``memory_clock_buffer_13``, each a
       ``BUFx4_ASAP7_75t_L``
   * - added (14)
     - ``ICGx5_ASAP7_75t_L`` named as synthesis names the patched RTL's gates:
       ``buffers.buffers[k].memory.read_gate.gate`` and ``write_gate.gate``
       (k = 0 to 3), ``switch_control.memories[k].memory.gate.gate`` (k = 0
       to 3), ``tracker.memory.gate.gate``, ``zone_statistics.memory.gate.gate``
   * - resized
     - none
   * - rerouted because their pins changed (35)
     - the trunk ``memory_clock_trunk_net_0``; the leaf nets
       ``memory_clock_0`` to ``memory_clock_13``; the enables ``_13122_``,
       ``_13125_``, ``_13220_``, ``_13292_``, ``_13367_``, ``_13440_``,
       ``_13578_``, ``_13588_``, ``_13650_``, ``net4028``, ``net5096``,
       ``net5615``, ``net13246``; the scan enable leaves ``net2360``,
       ``net2376``, ``net2504``, ``net2563``, ``net2591``, ``net2592``,
       ``net3389``
   * - rerouted by the router around them (18)
     - ``_03383_``, ``_03384_``, ``_12203_``, ``_12455_``, ``_12457_``,
       ``_12461_``, ``_12463_``, ``_12464_``, ``_12584_``, ``_12585_``,
       ``_12588_``, ``_12591_``, ``_12645_``, ``_13295_``, ``_13300_``,
       ``_26425_``, ``net743``, ``net2027``
   * - fill
     - 62,632 fill cells removed and 62,637 placed again; the frozen check
       finds the fill unchanged in name and place

Three gates moved from the buffer's place to the nearest free sites, the
farthest (the second context memory's) by 5.8 um. The sign-off's frozen
check counts 14 cells added, 14 removed, none resized or moved, and 53 nets
rerouted.

Cause and fix of each miss
--------------------------

The plan chose ``ICGx4_ASAP7_75t_L`` from the kit's tables at the buffer's
input edge. A gate's clock input is four times the buffer's (2.3 against
0.55 fF), and the 14 gates hang at the far ends of the long memory trunk, so
the trunk's edge at the gates grew to 104 to 126 ps at SS. There ``ICGx4``
reached the memory pins later than ``ICGx5``, which has the same clock input,
and the memories' input hold at FF is the margin that the slower trunk costs.
``ICGx5`` was used. An ``ICGx8DC``, with a clock input of 6.2 fF, slowed the
trunk further and put the worst hold at FF at -6.7 ps. A larger trunk buffer
(``BUFx24``) gained 1 ps. The plan's gate table now takes each cell at its own
input edge.

Run 20 failed one sign-off group, ``frozen``, because the fill named among
the exceptions matched no change::

    FAIL  frozen       5 of 6 items passed, 731 s
            fail listed: 1 frozen.except names that match no change: FILLER_*

The fill was taken off the exceptions. The clock tree was then added to the
kept items, with the ten memories, whose clock pins now hang on the gates,
among the exceptions.

The project's equivalence check could not relate the ECO's netlist to the
patched RTL while the gates were named ``memory_clock_gate_N``::

    FAIL equivalence_memory_gating: exit 2, INCONCLUSIVE (exit 2) (limit: proved equal)
    diagnosis: registers without partner (clock gates): golden switch_control.memories[0].memory.gate.gate, ...

The ECO now names each gate as synthesis names the patched RTL's gate, and
the check proved the two equal. The logic group (``frozen``, ``equiv``,
``rtl``, ``structure``) then passed on the renamed layout, which differs from
run 20's only in the 14 gate names::

    PASS  structure    6 of 6 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 236 s
    PASS  rtl          6 of 6 items passed, 329 s
    PASS  frozen       7 of 7 items passed, 210 s
    PASS equivalence_memory_gating: EQUIVALENT (exit 0), unknowns of the RTL taken as any value

Every other group of run 20 passed, the goals among them (``power_mw`` 57.52
mW against at most 60.7, ``macro_power_mw`` 35.81 mW against at most 37.6).

Margins before and after
------------------------

``make eco-margins`` times release 1.1 and the ECO in the ``func`` mode, one
corner a session, with the sign-off's parasitics of each corner (release 1.1
from run 19, the ECO from its own extraction), in OpenSTA. Its worst slacks
equal the sign-off's. Each figure is the worst of its class, in ps.

.. list-table::
   :header-rows: 1

   * - class
     - SS before
     - SS after
     - FF before
     - FF after
   * - setup, whole block
     - +29.4
     - +29.4
     - +233.6
     - +233.6
   * - hold, whole block
     - +23.0
     - +23.0
     - +8.5
     - +6.8
   * - setup from the tracker memory
     - +550.5
     - +547.2
     - +580.4
     - +572.6
   * - setup from the context memories
     - +217.7
     - +216.8
     - +425.5
     - +419.3
   * - setup from the statistics memory
     - +558.0
     - +558.0
     - +590.3
     - +585.6
   * - setup from the line buffers
     - +355.6
     - +350.6
     - +479.2
     - +469.5
   * - setup into the tracker memory
     - +494.3
     - +492.4
     - +678.7
     - +681.9
   * - setup into the context memories
     - +442.7
     - +439.5
     - +645.5
     - +646.9
   * - setup into the statistics memory
     - +422.0
     - +418.2
     - +634.9
     - +636.3
   * - setup into the line buffers
     - +286.7
     - +286.8
     - +555.9
     - +560.5
   * - hold into the tracker memory
     - +102.4
     - +101.2
     - +13.3
     - +6.8
   * - hold into the context memories
     - +66.6
     - +65.4
     - +12.6
     - +7.2
   * - hold into the statistics memory
     - +113.2
     - +113.2
     - +22.4
     - +17.6
   * - hold into the line buffers
     - +113.5
     - +107.7
     - +22.9
     - +12.5
   * - memory inputs under 20 ps of hold (of 988)
     - 0
     - 0
     - 29
     - 193
   * - enables' setup at the gates
     - none
     - +261.8
     - none
     - +583.2
   * - enables' hold at the gates
     - none
     - +271.8
     - none
     - +126.9

The enables' setup at the gates has over 260 ps of margin at SS, though the
gate's clock arrives about 60 ps before the memory's. Paths from the
memories lose 0 to 10 ps, because the memory clocks arrive a little later,
and hold into the memories at FF loses 5 to 10 ps for the same reason. No
input misses, and the worst hold of the block, +6.8 ps at FF into the tracker
memory, leaves the ECO's hold repair untriggered.

Each memory clock pin's latency (late arrival of the rising edge) and edge,
before and after, in ps:

.. list-table::
   :header-rows: 1

   * - memory clock pin
     - latency SS
     - latency FF
     - edge SS
     - edge FF
   * - line buffer 0, ``rclk``
     - 291.6 to 299.9
     - 176.1 to 188.8
     - 64.6 to 54.8
     - 32.3 to 28.0
   * - line buffer 0, ``wclk``
     - 291.6 to 299.6
     - 176.1 to 188.6
     - 64.6 to 54.2
     - 32.3 to 27.5
   * - line buffer 1, ``rclk``
     - 290.3 to 299.4
     - 174.8 to 188.2
     - 63.7 to 55.6
     - 31.4 to 28.8
   * - line buffer 1, ``wclk``
     - 290.9 to 299.1
     - 175.3 to 188.0
     - 64.5 to 55.3
     - 32.2 to 28.6
   * - line buffer 2, ``rclk``
     - 286.9 to 292.5
     - 171.7 to 181.8
     - 63.8 to 54.0
     - 31.4 to 27.3
   * - line buffer 2, ``wclk``
     - 286.9 to 293.3
     - 171.7 to 182.5
     - 63.8 to 54.7
     - 31.4 to 28.0
   * - line buffer 3, ``rclk``
     - 288.1 to 293.1
     - 172.8 to 182.6
     - 64.6 to 52.8
     - 32.2 to 26.1
   * - line buffer 3, ``wclk``
     - 287.9 to 293.7
     - 172.7 to 183.1
     - 64.4 to 53.7
     - 32.1 to 26.9
   * - context memory 0
     - 291.4 to 292.4
     - 175.6 to 181.2
     - 64.0 to 53.9
     - 31.6 to 27.1
   * - context memory 1
     - 290.6 to 292.8
     - 174.8 to 181.2
     - 64.7 to 56.5
     - 32.3 to 29.5
   * - context memory 2
     - 286.7 to 286.9
     - 171.4 to 175.9
     - 64.7 to 54.7
     - 32.2 to 27.8
   * - context memory 3
     - 288.4 to 288.0
     - 172.9 to 177.2
     - 64.5 to 53.6
     - 32.1 to 26.9
   * - tracker memory
     - 293.6 to 296.4
     - 177.7 to 184.9
     - 64.7 to 54.4
     - 32.4 to 27.6
   * - statistics memory
     - 290.5 to 290.5
     - 174.8 to 179.6
     - 64.4 to 53.4
     - 32.1 to 26.7

The latency grows by up to 9 ps at SS and 13 ps at FF, most on the west line
buffers at the far end of the trunk, where the plan expected a few
picoseconds. The edges are 8 to 12 ps sharper at SS. The full table, with TT,
is written by ``make eco-margins`` into ``build/eco_margins/margins.rst``.

Power
-----

The power check, with the memories counted, on the ECO's netlist (run 20):

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells, workload
     - whole block, workload
     - idle, whole block
     - quarter, whole block
   * - SS
     - 18.27 mW
     - 39.49 mW
     - 13.4% (limit 15%)
     - 32.1% (limit 40%)
   * - TT
     - 21.89 mW
     - 43.12 mW
     - 11.3% (limit 15%)
     - 31.4% (limit 40%)

The standard cells alone give 5.8% idle and 34.8% quarter at SS, 2.9% and
32.8% at TT. The clocked cycles of each memory pin equal the enable-high
cycles that the plan estimated from release 1.1's activity, within one cycle
a pin. The memory figures rest on the memories' typical views and are
estimates.

Not checked here
----------------

The ECO's whole sign-off was run once (run 20) and its logic group again on
the renamed gates. The release run signs off both configurations from a clean
checkout (see *Release 1.2*).
