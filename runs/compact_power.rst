Power of the compact part by unit and by clock gate
===================================================

The final layout of release 1.6 from run 43, the release run of commit
7ac5972, was broken down by unit and by clock gate for the power check's
three runs (``workload``, ``idle`` and ``quarter``) at SS and TT. The
breakdown ran as ``make compact-power-breakdown NUM_CORES=4`` at commit
484c3fd, with ``BREAKDOWN_FROM`` naming run 43's build folder, so that it read
that build's final database, netlist, SPEF, DEF and compact RTL and its power
check's activity and reports, and wrote only into its own build folder. It is
an analysis only. No RTL, constraint, layout script or layout was changed, and
every committed digest stays as it was. The target ran three times at 4
threads while its tables were completed, and each run wrote the same instance
reports, activity and counts, in about 5 minutes::

    PASS power_breakdown_compact: slow workload 41.32 mW, idle 2.67 mW, quarter 13.47 mW; typical workload 45.18 mW, idle 2.17 mW, quarter 14.32 mW, within 0.000% of the power check's totals; 327 clock gates, 12296 registers behind them

The same target ran from a clean build as well. Run 44, a plain ``make`` of
commit 12fe061 from a clean checkout, rebuilt all 24 released files equal to
their digests, and ``make compact-power-breakdown NUM_CORES=4`` at commit
edcf0b4 on that build ran the power check for its activity and then the
breakdown, in 9.3 minutes. Its gate, unit, row and cycle tables are byte for
byte those written from run 43's build.

Method
------

For each run and corner a layout session sources the power check's own
script, so that it reads the same libraries, the memories' typical views, the
``func`` constraints, run 43's SPEF and the check's activity on every pin over
the check's window, and then reports the power of each of the 106,951
instances. The target fails when the rows of a run and corner differ from the
check's total by more than 1%. Its test is seen to fail on a report with the
memory left out and on a check report with 0.2 mW more memory power
(``tests/checks/test_power_breakdown.py``, run by ``make test-checks``), and on
a copy of this run's reports with the tracker memory taken out of the TT
workload report the script fails with::

    FAIL power_breakdown_compact: the rows do not add up to the power check's total: typical workload 43.573 mW against the check's 45.184 mW (rows within 1% of the power check's total at every corner and run)

A cell's unit is the one of the layout picture (``flow/layout_picture.py``,
whose rule the script imports): the RTL instance in its name, or else the
unit of the logic that it feeds or that feeds it. The 327 clock gates (the 14
memory clock gates among them) are counted with the clock tree, not with their
unit, because their power follows the clock edges that they pass and the power
check counts them in its clock group. Their power by unit is given apart. The
clock tree row holds the tree's buffers and inverters, the cells that the
picture draws grey as the clock tree. The two clock rows together equal the
check's clock group in every run and corner.

Every register is traced to the nearest clock gate through clock buffers and
inverters, by the tracing of the clock gating check. 12,296 registers sit
behind the 327 gates. The enable duty of a gate is the share of the window
with its enable pin high. Its clocked cycles are the rising edges of its gated
clock net, so a bank gate behind a unit gate counts only the edges that both
pass. The changes of a register are its output's toggle count, since a
register changes at most once a clock edge. The cycles in which any register
of a gate changes are counted from a VCD. A probe module beside the bench
dumps the outputs of all 12,296 registers over the check's window, in a run
with the check's seed and period whose window the target compares with the
check's, and only changes between 0 and 1 are counted, as in the toggle count.
In all three runs the count of every register in the dump equals its toggle
count in the check's activity, so the figures by cycle are exact. The
workload's dump has 153.6 million lines (659 MB) and takes about a minute to
simulate at 4 threads. It is deleted once it has been counted.

The clock power of a register-cycle without a change is estimated as the
clock pin energy of a register that never changes (the median, over the
registers that were clocked at least 100 times without a change, of their
internal power over the window per clocked cycle: 1.04 fJ at SS, 1.25 fJ at
TT), plus, for each load of the gate (register, child gate or memory clock
pin), an equal share of the switching power of the gated net and of the power
of the clock buffers below the gate. Three figures are given, each for the
clock power alone and each an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - figure
     - register-cycles counted
   * - by register
     - every clocked register-cycle without a change, the bound of an enable
       for each register
   * - quiet
     - those of the registers that change in under 1% of their clocked
       cycles, which a gate of their own could stop
   * - by gate
     - every register of the gate in the clocked cycles in which none of them
       changes, which an enable of the same bank that is high exactly in its
       cycles with a change would stop

The power of a new gate and of its enable logic is not subtracted.

Power by unit
-------------

Generated by ``make compact-power-breakdown`` (``units.txt``), with the
memories' rows marked here as estimates. All figures are in mW. The memories
have typical views only, so their figures are equal at both corners.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - row
     - SS workload
     - SS idle
     - SS quarter
     - TT workload
     - TT idle
     - TT quarter
   * - raw input and lookup
     - 1.147
     - 0.157
     - 0.410
     - 1.313
     - 0.057
     - 0.395
   * - tracker
     - 0.421
     - 0.044
     - 0.156
     - 0.471
     - 0.005
     - 0.144
   * - line buffers' logic
     - 2.256
     - 0.041
     - 0.693
     - 2.754
     - 0.005
     - 0.814
   * - context switch
     - 0.201
     - 0.109
     - 0.128
     - 0.226
     - 0.109
     - 0.132
   * - pixel lanes 0 to 3
     - 8.038
     - 0.134
     - 2.374
     - 9.678
     - 0.015
     - 2.753
   * - RGB output
     - 1.494
     - 0.092
     - 0.483
     - 1.733
     - 0.011
     - 0.489
   * - statistics
     - 1.852
     - 0.193
     - 0.688
     - 2.026
     - 0.028
     - 0.626
   * - ring and registers
     - 0.031
     - 0.030
     - 0.030
     - 0.008
     - 0.008
     - 0.008
   * - clock gates
     - 0.291
     - 0.032
     - 0.174
     - 0.336
     - 0.028
     - 0.192
   * - clock tree buffers and inverters
     - 4.178
     - 0.489
     - 1.894
     - 5.225
     - 0.547
     - 2.327
   * - other cells (scan enable buffers, ties, spares)
     - 0.065
     - 0.065
     - 0.065
     - 0.071
     - 0.071
     - 0.071
   * - taps, fill and decap
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - line buffer memories (4, estimate)
     - 18.298
     - 0.516
     - 5.072
     - 18.299
     - 0.516
     - 5.072
   * - context memories (4, estimate)
     - 0.682
     - 0.516
     - 0.516
     - 0.682
     - 0.516
     - 0.516
   * - tracker memory (estimate)
     - 1.611
     - 0.129
     - 0.500
     - 1.611
     - 0.129
     - 0.500
   * - statistics memory (estimate)
     - 0.751
     - 0.129
     - 0.286
     - 0.751
     - 0.129
     - 0.286
   * - sum of the rows
     - 41.317
     - 2.675
     - 13.470
     - 45.184
     - 2.173
     - 14.324
   * - power check total
     - 41.317
     - 2.675
     - 13.470
     - 45.184
     - 2.173
     - 14.324

The four lanes differ by at most 6% (2.37 to 2.52 mW at TT in the workload).
The clock splits as follows, from the same report.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - clock power
     - SS workload
     - SS idle
     - SS quarter
     - TT workload
     - TT idle
     - TT quarter
   * - 327 clock gates
     - 0.291
     - 0.032
     - 0.174
     - 0.336
     - 0.028
     - 0.192
   * - 989 buffers and inverters below a gate
     - 3.908
     - 0.219
     - 1.624
     - 4.889
     - 0.211
     - 1.991
   * - 35 buffers and inverters above every gate
     - 0.270
     - 0.270
     - 0.270
     - 0.336
     - 0.336
     - 0.336

Of the tree below the gates, the pixel lanes take 2.340 mW at TT in the
workload, the statistics 0.704 and the line buffers' logic 0.648. In the idle
run the context switch's part of it stays at 0.159 mW at TT, because its unit
gate stays open (below).

Clock gates
-----------

Generated by ``make compact-power-breakdown`` (``gates.txt``). The six gates of
the ring node count ring clock cycles, the others core cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - over the window
     - ``workload``
     - ``idle``
     - ``quarter``
   * - core cycles
     - 101,187
     - 5,999
     - 14,350
   * - gates with a clocked edge, of 327
     - 261
     - 3
     - 246
   * - enable high over 90% of the window
     - 50
     - 2
     - 8
   * - enable high 10 to 90%
     - 33
     - 0
     - 59
   * - enable high under 10%, but high
     - 178
     - 0
     - 179
   * - enable never high
     - 66
     - 325
     - 81
   * - register-cycles clocked
     - 549,991,554
     - 648,065
     - 22,632,446
   * - with a change of the register
     - 153,401,211 (27.9%)
     - 2 (0.0%)
     - 5,798,986 (25.6%)
   * - in cycles with a change of any register of the gate
     - 524,307,268 (95.3%)
     - 108 (0.0%)
     - 21,072,480 (93.1%)
   * - clock power without a change, by register (SS / TT, estimate)
     - 7.056 / 8.649 mW
     - 0.275 / 0.338 mW
     - 2.291 / 2.793 mW
   * - quiet registers (SS / TT, estimate)
     - 2.054 / 2.515 mW
     - 0.275 / 0.338 mW
     - 0.954 / 1.159 mW
   * - by gate (SS / TT, estimate)
     - 0.705 / 0.858 mW
     - 0.275 / 0.338 mW
     - 0.288 / 0.342 mW

In the workload, 95.3% of the clocked register-cycles fall in cycles in which
some register of the same gate changes. The register-cycles without a change
are therefore mostly bits of a loaded word that keep their value, which no
enable of the bank can stop.

The 20 gates with the most register-cycles without a change in the workload
run are listed below, generated by ``make compact-power-breakdown``
(``top.txt``). The enable is the expression at the clock gate wrapper's
``enable`` pin in the RTL, which the target finds from the gate's instance
name. Its meaning was written from the RTL. A gate of the lanes is listed once,
with the figures of the lane that ranks highest, and the other lanes' figures
follow the table.

.. list-table::
   :header-rows: 1
   :widths: 20 8 6 8 7 7 8 9 27

   * - gate
     - unit
     - registers
     - clocked cycles
     - changes by register
     - cycles with a change
     - without a change (million register-cycles)
     - by register, SS / TT mW (estimate)
     - enable in the RTL
   * - ``lanes[0].pixel.pair_gate``
     - lanes
     - 363
     - 97,782
     - 33.4%
     - 100.0%
     - 23.65
     - 0.387 / 0.476
     - ``window_valid | !reset_n``: the pair stage of the detection, on each
       valid window
   * - ``zone_statistics.addend_gate``
     - statistics
     - 242
     - 94,750
     - 6.9%
     - 96.7%
     - 21.35
     - 0.337 / 0.413
     - ``!reset_n || class_valid``: zone and bin addends, on each classified
       beat
   * - ``buffers.current_gate``
     - buffers
     - 288
     - 97,781
     - 29.0%
     - 100.0%
     - 19.98
     - 0.355 / 0.436
     - ``beat_valid | !reset_n``: the newest window column from the line
       buffers' words, on each input beat
   * - ``zone_statistics.class_gate``
     - statistics
     - 218
     - 94,750
     - 23.3%
     - 100.0%
     - 15.84
     - 0.263 / 0.323
     - ``!reset_n || input_valid``: zone and bin classification, on each
       statistics beat
   * - ``buffers.history_gate``
     - buffers
     - 232
     - 97,782
     - 31.7%
     - 100.0%
     - 15.50
     - 0.267 / 0.328
     - ``window_valid | !reset_n``: the window's history shift, on each valid
       window
   * - ``zone_statistics.input_gate``
     - statistics
     - 172
     - 94,750
     - 29.5%
     - 100.0%
     - 11.49
     - 0.200 / 0.245
     - ``!reset_n || pixel_valid``: statistics input, on each output pixel
   * - ``output_stage.pixel_gate``
     - output
     - 163
     - 94,750
     - 31.1%
     - 100.0%
     - 10.64
     - 0.170 / 0.208
     - ``produces | !reset_n``: RGB pixel and its frame column, on each beat
       that gives an output
   * - ``lanes[0].pixel.select_gate``
     - lanes
     - 143
     - 97,783
     - 29.5%
     - 100.0%
     - 9.85
     - 0.172 / 0.212
     - ``pair_valid | !reset_n``: neighbour range and replacement, on each
       valid pair stage
   * - ``output_stage.head_gate``
     - output
     - 151
     - 94,750
     - 32.3%
     - 100.0%
     - 9.69
     - 0.173 / 0.213
     - ``from_storage | from_entry | !reset_n``: the output queue's head,
       when it is free and a beat waits
   * - ``lanes[3].pixel.prepared_gate``
     - lanes
     - 137
     - 97,784
     - 32.5%
     - 100.0%
     - 9.05
     - 0.154 / 0.189
     - ``select_valid | !reset_n``: the corrected column and the demosaic
       history, on each valid selection
   * - ``tracker.match_gate``
     - tracker
     - 152
     - 56,674
     - 0.8%
     - 58.8%
     - 8.55
     - 0.134 / 0.165
     - ``(evaluating & scan_apply) | learning_slot | scan_start | !reset_n``:
       the free-entry map and the queued candidates' matches, in each step of
       the prefetch scan
   * - ``switch_control.unit_gate``
     - switch
     - 79
     - 101,187
     - 0.2%
     - 2.9%
     - 7.98
     - 0.205 / 0.252
     - ``unit_active``, that is ``(state != READY) | switch_valid |
       state_load | switch_scan_start | transfer_write | save_pending |
       !reset_n``: the switch sequencer, in every state but ``READY``, so
       through every band

The other lanes' gates in the 20 are the pair gates of lanes 3, 1 and 2
(22.41, 22.41 and 22.38 million register-cycles, 0.447 to 0.449 mW at TT),
the select gates of lanes 3, 1 and 2 (8.66, 8.66 and 8.59 million, 0.172 to
0.187 mW) and the prepared gates of lanes 2 and 1 (8.99 and 7.49 million,
0.180 and 0.152 mW). The 20 gates together come to 4.624 mW at SS and 5.675 mW
at TT by register, 1.082 and 1.329 mW for their quiet registers, and 0.267 and
0.329 mW by gate.

In the ``idle`` run only three gates pass a clock edge:
``switch_control.unit_gate`` (79 registers, every cycle, no change),
``input_stage.unit_gate`` (29 registers, every cycle, no change) and
``ring.unit_gate`` (one ring edge, although its enable is never high in the
window). In the ``quarter`` run the switch's unit
gate has the most register-cycles without a change (1.13 million), ahead of
the four pair gates (0.82 to 0.86 million each), which the enable holds to the
beats that arrive (3,579 clocked cycles of 14,350).

What dominates each run
-----------------------

In the workload at TT the memories draw 21.34 of 45.18 mW (estimate), and the
four line buffers alone 18.30 mW, since each is read in 98% of the cycles and
written in half of them. Of the 23.84 mW of standard cells, the four pixel
lanes take 9.68 mW and the clock 5.56 mW (4.89 mW of it in the tree below
the gates), and the line buffers' logic, the statistics and the RGB output
follow with 2.75, 2.03 and 1.73 mW. The SS figures keep the same order.

In the idle run at TT, 1.29 of 2.17 mW is the memories' leakage (estimate).
The clock takes 0.575 mW of the remaining 0.883 mW: the 35 cells above every
gate 0.336 mW, and the context switch's and the raw input's subtrees 0.159 and
0.048 mW, because their unit gates stay open through the gap. The context
switch's own cells add 0.109 mW, nearly all of it the clock pins of its 79
registers. At SS, at 100 C, the standard cells' leakage spreads over every
unit, and the idle run draws 1.385 mW of standard cells.

The quarter run at TT draws 14.32 mW: 6.37 mW of memories (estimate), 5.07 of
them in the line buffers, then the pixel lanes with 2.75 mW and the clock with
2.52 mW, of which 0.336 mW is the tree above every gate.

Where a finer enable could save power
-------------------------------------

The data path's gates (the lanes' stages, the line buffers' window, the
statistics' pipeline and the output) are opened only on valid beats and see a
change in nearly every clocked cycle, so their register-cycles without a
change are bits that keep their value. Those cannot be saved by any enable
short of one per register, and what their quiet registers (flags, tags, row
and context fields) could save is 0.03 to 0.13 mW a gate at TT. The savings by
gate are in the unit gates, whose own control registers change in few of the
cycles in which the unit is open. The estimates below are by gate, from
``gates.txt`` (the lanes' row adds the four lanes), in mW at SS and TT,
without the new gates' own power.

.. list-table::
   :header-rows: 1
   :widths: 20 6 13 13 13 35

   * - gate
     - registers
     - ``workload``
     - ``idle``
     - ``quarter``
     - finer enable
   * - ``switch_control.unit_gate``
     - 79
     - 0.200 / 0.246
     - 0.205 / 0.253
     - 0.205 / 0.253
     - Open in every state but ``READY``, so in every cycle of a band and of
       a gap in its input, while its registers change in 2.9% of the cycles.
       The sequencer needs the clock in ``DRAIN`` and ``TRANSFER``, at a band
       end, at a switch and in the cycle after a transfer. The copies of the
       context's threshold and frame size follow the configuration
       registers, which the ring can write in mid-band, so their enable needs
       the registers' write as well.
   * - ``input_stage.unit_gate``
     - 29
     - 0.000 / 0.000
     - 0.069 / 0.085
     - 0.034 / 0.042
     - Open while ``stream_enable`` or ``ready`` is high, that is through a
       band whether or not beats arrive. Its registers change only on an
       accepted beat, a returned credit, a state load or a change of
       ``ready``.
   * - ``zone_statistics.unit_gate``
     - 57
     - 0.117 / 0.145
     - 0.000 / 0.000
     - 0.000 / 0.000
     - Open for its 50 child gates in 96% of the cycles, while its own
       sequencer, sweep and ring registers change in 27% of them. A gate of
       their own on the sequencer's and the ring's activity.
   * - ``lanes[0]`` to ``lanes[3].pixel.lane_gate``
     - 4 x 6
     - 0.110 / 0.135
     - 0.000 / 0.000
     - 0.000 / 0.000
     - Open for the lane's stages, while the lane's six own registers change
       in 0.1% of the cycles of a continuous stream.
   * - ``tracker.match_gate``
     - 152
     - 0.056 / 0.068
     - 0.000 / 0.000
     - 0.006 / 0.008
     - The 88 registers of the matched entries (index, confidence, static
       and match bits) are written only on a match, and 87 of them are quiet.
       The gate's quiet registers come to 0.094 / 0.115 mW in the workload,
       which a gate of their own on a match would mostly stop.
   * - ``output_stage.unit_gate``
     - 17
     - 0.043 / 0.053
     - 0.000 / 0.000
     - 0.000 / 0.000
     - Open in 97% of the cycles, and its own registers change in 3.9% of them.
   * - ``buffers.unit_gate``
     - 7
     - 0.043 / 0.053
     - 0.000 / 0.000
     - 0.011 / 0.014
     - Open in 99.5% of the cycles, and its own registers change in 3.1% of
       them.
   * - ``tracker.unit_gate``
     - 43
     - 0.041 / 0.050
     - 0.000 / 0.000
     - 0.000 / 0.000
     - Open in 98% of the cycles, and its own registers change in 70% of them.
   * - all 327 gates
     - 12,296
     - 0.705 / 0.858
     - 0.275 / 0.338
     - 0.288 / 0.342
     - the sum over every gate, these included

The two unit gates of the context switch and the raw input hold most of what
is left in the idle run. Closing them while nothing changes would take the
idle run's standard cells from 0.883 to about 0.545 mW at TT and from 1.385
to about 1.110 mW at SS, and the idle ratio from 3.7% to about 2.4% at TT and
from 6.9% to about 5.8% at SS (estimates, with the workload's own savings
taken off its total as well). The quarter ratio hardly moves (33.3% to 33.1%
at TT). In the workload the savings by gate come to 0.86 mW at TT, 3.6% of
the standard cells' 23.84 mW.

Not checked
-----------

The figures rest on run 43's activity from a simulation without cell delays,
so glitches are not counted, and the fast corner is not reported. The
memories' figures are estimates from their typical views at both corners. The
savings are estimates of clock power from one energy per register and an even
share of each gate's tree, and none of them was checked on a changed design.
Only run 43's build was read. The target's own path on a clean build, in
which it makes the activity through ``make compact-check-power`` when it is
missing or older than the layout, was not run, since it builds the layouts at
8 threads.
