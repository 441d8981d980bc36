The 1.2 GHz speed grade
=======================

Runs 22 to 25 took the speed grade ``blenheim_dpc_1200`` from release 1.2's
RTL to a layout signed off at 833 ps in release 1.1's outline and pin map.
Each run synthesized its RTL at 833 ps and took the flow variant
``speed_1200`` from the floorplan to GDS on 8 threads (about five minutes),
and the sign-off's timing groups (``--only timing``) judged it. Run 25 is the
whole sign-off of run 24's layout, which recorded the figures of the
configuration.

.. figure:: speed_1200.png
   :width: 640

   The layout of the speed grade (run 24), drawn by ``make speed-picture``
   from its DEF, with the 51 clusters of spare cells framed. The memories,
   pins and keep-out stand where release 1.1 has them, and the units are
   placed much as in release 1.1 (``runs/layout.png``).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - memory clock gates
     - setup at SS
     - hold at FF
     - cells, SLVT
     - outcome
   * - 22
     - release 1.2
     - as synthesized (``ICGx1``)
     - +23.9 ps
     - -0.07 ps
     - 53,184, 7.3% (rebuilt on 4 threads)
     - ``slack`` fails on one hold path into the tracker memory
   * - 23
     - speed grade
     - as synthesized (``ICGx1``)
     - +23.6 ps
     - +8.3 ps
     - 54,042, 6.4%
     - timing passes; the memories are clocked 100 ps late
   * - 24
     - speed grade
     - ``ICGx5``
     - +24.1 ps
     - +8.2 ps
     - 54,042, 6.4%
     - timing passes
   * - 25
     - speed grade, run 24's layout
     - ``ICGx5``
     - +24.1 ps
     - +8.2 ps
     - 54,042, 6.4%
     - ``SIGNOFF PASS``, 29 groups, record written

Release 1.2's RTL at 833 ps (run 22)
------------------------------------

Release 1.2's routed layout, timed at 833 ps (``make speed-release-at-833``),
fails on about 280 endpoints, with every class 76 ps below its slack at 909 ps
(plan section 1.2 GHz speed grade). Run 22 laid the same RTL out anew at 833
ps, to see what synthesis and repair close at that period before any RTL
change. Synthesis gave 39,799 cells with 8.8% SLVT. After placement and its
repair the worst classes were (``make speed-stage-report``, run 22 rebuilt on
4 threads, placement parasitics, SS)::

   slow setup wns -25.5 tns -125.7 hold wns 16.9
   cells 43491: LVT 46.2%, RVT 46.9%, SLVT 6.9%
   class lookup.flagged_pixels[]                         worst    -25.5 ps  endpoints 8
   class lanes[].pixel.centre_minus_threshold[]          worst    -20.4 ps  endpoints 10
   class input_stage.next_row[]                          worst    -12.4 ps  endpoints 8
   class zone_statistics.zone_addend[]                   worst      3.7 ps  endpoints 108
   class lanes[].pixel.pair_mean[][]                     worst      6.1 ps  endpoints 13
   class output_stage.head[]                             worst     20.1 ps  endpoints 151

The tree and the repair after it closed setup, and the sign-off gave +23.9 ps
at SS. Hold failed at FF by 0.07 ps on one path, from
``tracker.memory_write_data[17]`` to the tracker memory's ``wd_in[17]``, into
a memory whose clock arrived about 40 ps after the registers' mean at FF, for
the reason found in run 23. The run showed that
the flow reaches 833 ps from this RTL with SLVT on 7.3% of the cells, and that
the zone addend, tracker and lane classes that the plan names are no longer
the worst after synthesis at the new period. The plan's RTL cuts were made
all the same, since they take the deepest logic off the paths that were short
by 33 to 47 ps at release 1.2's layout, and they let synthesis and repair use
fewer SLVT cells.

The RTL cuts (run 23)
---------------------

Run 23 used the speed grade's RTL (``speed/speed_1200.patch``, described in
the timing cuts of the speed grade). Synthesis gave 40,343 cells with 6.3%
SLVT, and the final layout 54,042 cells with 6.4% (7.3% in run 22). No cut
adds a pipeline stage, and the testbench figures are those of release 1.2
(band 8,501, swap 273, latency 11 cycles). Every timing group passed: setup
+23.6 ps at SS and hold +8.3 ps at FF.

Run 23 clocked the memories late. The clock report of the layout gave the
register tree 223 to 283 ps at SS and the line buffer 3 read clock 401 ps.
The memory clock gates are in the RTL, and synthesis maps each to the
smallest gate, so each ``ICGx1`` drove the memory's 25.2 fF pin with a 308 ps
edge and 158 ps of delay::

   4   15.8   23.0   38.3  241.7 ^ memory_clock_trunk_2/Y (BUFx16f_ASAP7_75t_L)
   1   25.2  308.6  158.4  400.1 ^ buffers.buffers[3].memory.read_gate.gate/GCLK (ICGx1_ASAP7_75t_L)
             231.5    1.9  402.1 ^ buffers.buffers[3].memory.memory/rclk (fakeregfile_128x64)

No repair resizes a clock gate, since the gates are kept from the resizer.

Gate sizing (run 24)
--------------------

The tree hook now sizes each memory clock gate to ``ICGx5_ASAP7_75t_L``,
release 1.2's choice from the plan's gate table, as it hangs the gate on the
register tree. The memories' clock then arrives with the registers', as in
release 1.2. Run 24 gave setup +24.1 ps at SS and hold +8.2 ps at FF, and
every project check passed on it. Its placement, before the tree::

   slow setup wns -48.1 tns -75.4 hold wns 13.6
   cells 43789: LVT 43.3%, RVT 51.5%, SLVT 5.2%
   class lanes[].pixel.first_positive[]                  worst    -48.1 ps  endpoints 5
   class zone_statistics.zone_addend[]                   worst      5.0 ps  endpoints 45
   class lanes[].pixel.diagonal_total[]                  worst      6.7 ps  endpoints 7
   class lookup.flagged_pixels[]                         worst      8.9 ps  endpoints 8

The five ``first_positive`` endpoints are the only ones below zero at
placement. They pass after the tree, where the class is not among the 25 worst
of the margins below, whose last keeps +58 ps. Run 25 is the whole sign-off of run 24's layout with
``--record``: ``SIGNOFF PASS blenheim_dpc_1200: 29 passed``, with the goals
``power_mw`` 64.33 (at most 67) and ``macro_power_mw`` 38.93 (at most 41).

Margins at 833 ps
-----------------

``make speed-margins`` times run 24's layout in OpenSTA with run 25's
extracted parasitics, one session a corner, and agrees with the sign-off's
worst slacks to 0.1 ps at SS and FF. Figures that touch a memory rest on its
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - class
     - mode and corner
     - worst slack
     - path
   * - setup, register to register
     - ``func``, SS
     - +24.1 ps
     - ``zone_addend[42]`` to ``red_sum[19]`` (statistics)
   * - setup into a memory
     - ``func``, SS
     - +162 ps (estimate)
     - ``input_stage.beat_column[6]`` to line buffer 1 ``raddr_in[4]``
   * - setup from a memory
     - ``func``, SS
     - +172 ps (estimate)
     - context memory 0 ``rd_out[2]`` to ``buffers.ports[2].data[2]``
   * - setup from an input port
     - ``func``, SS
     - +26.8 ps
     - ``s_raw_tuser[1]`` to ``input_stage.next_row[2]``
   * - setup to an output port
     - ``func``, SS
     - +122 ps
     - ``port_reset_n`` to ``s_raw_tready``
   * - clock crossing (833 ps bound)
     - both modes, SS
     - +594 ps
     - ``ring.request_is_write`` to ``registers.access_write``
   * - hold
     - ``func``, FF
     - +8.2 ps
     - ``registers.acknowledge_value[0]`` to a context memory address
       register's scan input
   * - hold on a functional input
     - ``func``, FF
     - +10.2 ps
     - ``lanes[1].pixel.pair_upper[5]`` to ``select_upper[5]``
   * - hold, ``shift``
     - FF
     - +8.2 ps
     - as in ``func`` (sign-off)
   * - setup, ``shift``
     - SS
     - +594 ps
     - sign-off

The shift rows are the sign-off's, because OpenSTA alone leaves the scan paths
behind the clock gates untimed with ``scan_en`` at 1. The classes nearest to
failing at SS are the zone sums (+24.1 to +30.3 ps), the input row increment
(+26.8 ps), the demosaic output (+27.8 ps) and the zone addend (+28.2 ps).
No class keeps less than 24 ps.

Port paths, setup at SS and hold at FF, from the same sessions:

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - setup
     - hold
   * - ``s_raw_*``
     - in
     - +26.8 ps (``s_raw_tuser[1]`` to ``next_row``)
     - +24.8 ps
   * - ``m_rgb_tready``
     - in
     - +49.2 ps (to a queue slot gate's enable)
     - +41.5 ps
   * - ``switch_*``
     - in
     - +35.7 ps (``switch_valid`` to the switch unit's gate)
     - +24.8 ps
   * - ``rst_n``
     - in
     - +106 ps
     - +36.5 ps
   * - ``ring_*``
     - in
     - +5,304 ps
     - +13.8 ps
   * - ``s_raw_tready``
     - out
     - +122 ps
     - +89.4 ps
   * - ``m_rgb_*``
     - out
     - +160 ps
     - +47.9 ps
   * - ``switch_ready``
     - out
     - +145 ps
     - +81.8 ps
   * - ``ring_*``
     - out
     - +5,535 ps
     - +84.5 ps

The ready path into the output head, -20.9 ps at 833 ps in release 1.2's
layout, now reaches the head only through its gate's enable, and the worst
path from ``m_rgb_tready`` goes to a queue slot gate's enable at +49.2 ps.

Clock insertion delay of ``clk`` from the block's pin (the midpoint of each
pin's early and late arrival), beside release 1.2's on its own sign-off
parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - pins
     - speed grade, min / mean / max
     - release 1.2, min / mean / max
   * - SS
     - registers
     - 247 / 259 / 278 ps
     - 226 / 248 / 274 ps
   * - SS
     - 14 memory clock pins
     - 265 / 280 / 290 ps
     - 267 / 273 / 278 ps
   * - FF
     - registers
     - 143 / 151 / 162 ps
     - 132 / 146 / 166 ps
   * - FF
     - 14 memory clock pins
     - 152 / 162 / 169 ps
     - 164 / 170 / 175 ps

The mean register arrival, from which the port budgets count, is 11 ps later
at SS and 5 ps later at FF than release 1.2's. The sign-off gives 259.0 ps at
SS and 151.4 ps at FF, a port register skew of 12.9 ps and a clock slew of
28.8 ps.

Thresholds and power
--------------------

.. list-table::
   :header-rows: 1

   * - run
     - SLVT at placement
     - SLVT after routing
     - whole-block idle at SS (power check)
   * - 22
     - 6.9% (rebuilt on 4 threads)
     - 7.3%
     - not measured
   * - 23
     - 5.2%
     - 6.4%
     - not measured
   * - 24
     - 5.2%
     - 6.4% (3,452 of 54,042)
     - 6.1% (standard cells 6.6%)

The power check on run 24's layout, with the memories counted as estimates,
gives whole-block idle 6.1% and one sensor at 25% duty 32.5% of 44.40 mW at
SS, and 4.7% and 31.8% of 48.63 mW at TT. The standard cells alone give 6.6%
and 35.6% of 21.38 mW at SS, and 3.8% and 33.8% of 25.62 mW at TT. The
tracker memory's clock pin sees no edge in the ``idle`` run, against 5,999 of
5,999 cycles in release 1.2. The sign-off's workload power at TT is 64.33 mW,
of which 38.93 mW is the memories', and the static drop is 0.86%.

Static drop against release 1.2
-------------------------------

Run 26 signed off the three configurations on one supply grid. The
``SPECIALNETS`` sections of release 1.1's, release 1.2's and the speed
grade's final DEFs are equal, since the speed grade takes ``flow/pdn.tcl`` and
the strap settings of ``flow/config.mk`` as they are. The ``ir`` group of each
solved both rails statically at 0.7 V, with ideal sources on the block's M9
pin shapes (29 of VDD, 28 of VSS) and the same layer resistances. The current
of each instance is its power from the ``power`` group, the ``workload`` run
in ``func`` at TT, with ``[power.macro_mw]`` added to each memory's Liberty
power (0.9 mW to a line buffer at 1.1 GHz, 0.98 mW at 1.2 GHz). The memory
powers are estimates, and so is every drop below.

.. list-table::
   :header-rows: 1

   * - figure (run 26)
     - release 1.1
     - release 1.2
     - 1.2 GHz part
   * - power of the drop analysis, TT (memories)
     - 79.34 mW (57.54 mW)
     - 57.52 mW (35.81 mW)
     - 64.33 mW (38.93 mW)
   * - worst drop on VDD
     - 7.12 mV (1.02%) at line buffer 0's pin (41.896, 33.264)
     - 6.72 mV (0.96%) at ``_49166_`` (73.386, 24.840)
     - 6.03 mV (0.86%) at line buffer 0's pin (41.896, 33.264)
   * - worst drop on VSS
     - 8.02 mV (1.15%) at ``clkbuf_2_0__f_clk`` (101.763, 102.330)
     - 10.44 mV (1.49%) at ``clkbuf_2_0__f_clk`` (101.763, 102.330)
     - 6.00 mV (0.86%) at line buffer 2's pin (115.624, 32.880)
   * - power on the VSS rail end at x 96.70 to 102.06 um, y 102.33 um
     - 50.5 uW in 15 instances
     - 65.4 uW in 15 instances
     - 0.01 uW in 18 instances
   * - VSS drop at that rail end
     - 8.02 mV
     - 10.44 mV
     - 0.01 mV
   * - line buffer 0: power, VDD drop at its pin
     - 7.00 mW, 7.12 mV
     - 5.44 mW, 5.54 mV
     - 5.93 mW, 6.03 mV

The worst drop of releases 1.1 and 1.2 is on VSS under ``clkbuf_2_0__f_clk``,
in the channel between ``switch_control.memories[1]`` and
``switch_control.memories[2]``. The M1 and M2 rail at y = 102.33 um ends at
x = 102.06 um, one halo short of memory 2's west edge, and the VSS strap above
it at x = 103.72 um lands on the memory's supply bar. The last via stack to
that rail is therefore at x = 96.70 um, 5.1 um from the buffer::

    NEW M1 18 + SHAPE FOLLOWPIN ( 81378 102330 ) ( 102060 102330 )
    NEW M2 0 + SHAPE STRIPE ( 96697 102330 ) VIA23_1_4_114_144
    drop/VSS  1.1461 % (at most 2), 8.02 mV at clkbuf_2_0__f_clk (101.763, 102.33)
    drop/VSS  1.4913 % (at most 2), 10.4 mV at clkbuf_2_0__f_clk (101.763, 102.33)

Release 1.1's tree has three clock buffers on that rail end: the memory clock
trunk ``memory_clock_trunk_0`` (a BUFx16f that carries all 14 memory clocks,
see *Clock tree and port skew*) with 38.4 uW, ``clkbuf_2_0__f_clk`` with
8.0 uW and ``clkbuf_3_6__f__12826_`` with 4.2 uW. Release 1.2 keeps that
placement, but its trunk drives the 14 memory clock gates in place of the 14
leaf buffers, and the trunk's switching power rose from 30.0 to 44.8 uW. The
power on the rail end grew 1.29 times and its drop 1.30 times, while the
block's power fell by 21.8 mW. The nearest VDD stack is 1.5 um from these
buffers (x = 100.21 um), and VDD there dropped only 3.1 and 4.2 mV. Release
1.2's worst VDD drop is another rail end, beside line buffer 1 under
``clkbuf_leaf_2__12851_`` (27.4 uW), at the same 6.72 mV as in release 1.1,
where it came second to line buffer 0's pin.

The speed grade's placement and tree put no clock buffer on that rail end. Its
18 instances there are fill, decaps, four configuration registers and a few
gates, and the VSS drop there is 0.01 mV. Its memory clocks hang on five trunk
buffers of 14 to 23 uW, and the clock buffers that again stand at a rail end
beside a memory draw less: ``memory_clock_trunk_2`` (19.1 uW) on the same
channel's rail at y = 68.85 um drops 4.37 mV on VSS, and the tree buffer
``clkbuf_0__13359_`` (29.4 uW) east of ``switch_control.memories[3]`` 5.60 mV.
The worst drop is then at the line buffers' supply pins on both rails::

    drop/VDD  0.86171 % (at most 2), 6.03 mV at buffers.buffers[0].memory.memory (41.896, 33.264)
    drop/VSS  0.85643 % (at most 2), 6 mV at buffers.buffers[2].memory.memory (115.624, 32.88)

That drop follows the line buffer's own power in all three runs, 1.02 mV per
mW. The fall from 1.49% to 0.86% therefore comes from the speed grade's new
placement and clock tree, which leave no clock buffer of release 1.1's trunk
power at the end of a rail segment, and not from its power, which is 6.8 mW
higher than release 1.2's. Release 1.2's drop grown with the power by 9%
comes to the plan's estimate of about 1.6%, but the drop does not follow the
block's power from one placement to another. The grid keeps rail ends
without a via stack of their own beside every memory, so a later layout can
again put a clock buffer on one.

The reports do not show why the speed grade's placement left that rail end
free of clock buffers. The rail's resistance was not extracted apart from the
solver, so the share of the drop that the rail end adds rests on the ratios
above only. Only the static drop at TT power and 0.7 V was solved, with the
memories' powers estimated, and no dynamic drop was analysed.

Spare cells
-----------

The spare-cell hook added 612 cells in 51 clusters after global placement,
1.13% of the 54,042 placed cells. The largest legalization move of a spare in
the trial on release 1.1's placement was 0.97 um, and no timing path runs
through a spare. The views carry their table (``blenheim_dpc_spares.txt``).

Not checked
-----------

The shift mode's margins by class come from the sign-off's worst paths only.
Run 22's idle power was not measured, and its final figures are those of a
rebuild on 4 threads, since the run on 8 threads was overwritten by run 23.
Coverage of the speed grade's RTL is 99.51% of lines and 99.26% of branches
(release 1.2: 100% and 100%), above the 90% limit. The three branches not
reached are two in ``config_registers`` (a request that falls while the
access is in decode or in its access cycle) and one in ``ring_node``
(``read_reset_seen || !core_ready``). They depend on where a core reset ends
against the ring clock, which the locked testbench sets by reset lengths that
hit them at 909 ps and miss them at 833 ps. The same four mutants survive as
in release 1.2 (numbers 14, 21, 24 and 108).
