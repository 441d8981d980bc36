The compact part's floorplan
============================

The compact part ``blenheim_dpc_compact`` is laid out in a die of its own,
fixed in its flow settings, with its memories in paired columns. Runs 35 and
36 placed both arrangements of the plan (plan section Release 1.6, Floorplan)
from one netlist, the compact part's RTL synthesized at 909 ps (40,472 cells,
6,632.5 um2). Each run took the flow variant through detailed placement on
2 threads, routed the placed design globally before any clock tree with the
flow's layer adjustment of 25% (``make compact-global-route``), and timed it
by class at placement and at global route (``make compact-stage-report``).
Run 37 tried the next core size.

Die and core
------------

The margins are release 1.1's: 41 sites (2.214 um) at each side and seven
rows (1.890 um) above and below the core. A core of 449 rows (121.230 um)
puts its top at 123.120 um, 57 steps of the memories' 2.16 um pin grid, so
that the north memories stand flush with it. At 1.5:1 the core would be
183.087 um wide, and 3,390 sites (183.060 um) give a die of 187.488 x
125.010 um, 23,437.9 um2 at 1.4998:1. With 3,391 sites it would be
23,444.6 um2 at 1.5002:1. The netlist's cells and memories fill 65.0% of the
core at the floorplan. The plan's 64% counted the speed grade's 6,452 um2 of
cells, and the compact netlist has 181 um2 more. The next step, 441 rows,
gives 184.248 x 122.850 um (22,634.9 um2) and 67.4%.

Every memory pin edge stands midway between two M9 straps, on the 3.51 um
grid of release 1.1's straps, and on the M5 track phase of its side. The
memories' M4 pins keep them on the 0.048 um track grid, so a line buffer on
the south edge stands 0.030 um above the core's edge, where no row fits. The
memory rules and the layout check take a memory within one track of a core
edge as flush. The supply grid is release 1.1's, unchanged, because its
straps and via stacks count from the same core corner as the pin edges. Both
arrangements pass the grid check, every memory has via stacks to both nets
(44 of each on a line buffer), and no supply shape enters the keep-out.

.. list-table:: Memory positions, x in um, both arrangements from ``make compact-flow-floorplan``
   :header-rows: 1

   * - memory
     - paired columns (run 35)
     - split rows (run 36)
   * - tracker
     - 2.628 to 10.988, MY, north
     - as paired
   * - line buffer 0
     - 16.644 to 25.004, MY, north
     - 34.212 to 42.572, MY, south
   * - context 0
     - 32.036 to 48.756, R0
     - 25.852 to 42.572, MY
   * - context 1
     - 50.428 to 67.148, MY
     - 60.116 to 76.836, R0
   * - line buffer 1
     - 74.132 to 82.492, R0, north
     - 60.116 to 68.476, R0, south
   * - line buffer 2
     - 83.364 to 91.724, MY, north
     - 97.380 to 105.740, MY, south
   * - context 2
     - 98.708 to 115.428, R0
     - 89.020 to 105.740, MY
   * - context 3
     - 117.100 to 133.820, MY
     - 123.284 to 140.004, R0
   * - line buffer 3
     - 140.852 to 149.212, R0, north
     - 123.284 to 131.644, R0, south
   * - statistics
     - 154.868 to 171.588, R0
     - as paired

In paired columns each line buffer faces its context memory across 6.984 or
7.032 um, and the tracker and statistics memories keep 5.656 um before their
pins. The backs of contexts 0 and 1, of contexts 2 and 3 and of line buffers 1
and 2 stand 1.672 and 0.872 um apart, inside the rows' 1 um halos, so no cell
stands between them. The context memories leave a strip of 37.23 um along the
south edge, and bays of 21 to 32 um stand below the line buffers. In split
rows the context pairs face release 1.1's swap channels (17.544 um), each line
buffer pair stands below a pair on the south edge facing the same channel, and
3.6 um separate a line buffer from the context memory above it. Both keep
release 1.1's pins in release 1.1's order (``make compact-check-pins-placed``: 57
west, 153 east and 63 south, against release 1.1's final DEF). In split rows
the south pins keep 2 um clear of the line buffers, with the core clock at
the middle of the edge.

Results
-------

Timing before the clock tree is at ideal clocks, with the flow's placement
repair and no setup or hold repair. Figures that touch a memory rest on its
typical-only views with the 10% derate and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - paired columns (run 35)
     - split rows (run 36)
   * - cells after placement, SLVT share
     - 43,948, 4.1%
     - 43,900, 4.5%
   * - standard-cell area after placement
     - 7,940 um2 (core 70.9% full)
     - 7,964 um2 (71.0%)
   * - spare cells
     - 612 in 51 clusters, one 4 um from the centroid of the ring and
       register flops
     - 540 in 45 clusters, the nearest 31 um from it
   * - tracks over the adjusted capacity at global route, on M2, M3, M4,
       M5, M6, M7
     - 157 on 133 edges: 2, 2, 0, 1, 149, 3
     - 1,548 on 1,242 edges: 79, 1, 80, 1, 1,385, 2
   * - gcell edges short of physical tracks
     - 0
     - 0
   * - wire length at global route
     - 479,280 um
     - 496,656 um (+3.6%)
   * - setup at SS after placement, WNS and TNS
     - -0.4 ps, -0.4 ps
     - +3.1 ps, 0
   * - setup at SS at global route, WNS and TNS
     - +0.5 ps, 0
     - -21.4 ps, -21.4 ps
   * - worst classes at global route
     - ``first_positive`` +0.5 ps, ``rgb`` +10.8 ps
     - ``pair_low`` -21.4 ps, ``zone_addend`` +14.6 ps
   * - hold at FF at global route (memory inputs, before hold repair)
     - -12.6 ps
     - -12.4 ps
   * - swap, context read to line-buffer port register (setup, hold)
     - +207.8 ps, +235.7 ps
     - +194.0 ps, +235.7 ps
   * - swap, line-buffer read to save register
     - +455.7 ps, +201.1 ps
     - +518.6 ps, +202.4 ps
   * - swap, save register to context write
     - +546.2 ps, +3.9 ps
     - +510.1 ps, +20.3 ps
   * - swap, port register to line-buffer write
     - +599.8 ps, -10.4 ps
     - +505.9 ps, -7.2 ps

The global routes, per layer (``make compact-global-route``)::

   paired   M2   310681   64452   20.75%   1 /  0 /  2
            M6   373717  137953   36.91%   2 /  0 / 149
            Total 2424217 658907  27.18%   3 /  3 / 157
   split    M2   309282   62182   20.11%   2 /  0 / 79
            M4   383307  133124   34.73%   2 /  0 / 80
            M6   375423  135556   36.11%   2 /  0 / 1385
            Total 2431078 684231  28.15%   6 /  3 / 1548

Release 1.1's own global route, after its clock tree and at the same
adjustment, left 1,201 tracks over the adjusted capacity (1,176 on M6) in the
rebuild that the pin comparison reads, and release 1.1 routes without a
fault. Neither arrangement is short of real tracks, so the figures compare the
two floorplans and do not predict a failed route.

The swap classes at global route, setup at SS (``make compact-stage-report
STAGE=3_global_route``)::

   paired  memory paths out of context (max): 1 classes
             buffers.ports[].data[]             worst    207.8 ps  paths 256
           memory paths into context (max): 4 classes
             switch_control.save_data[]         worst    546.2 ps  paths 512
   split   memory paths out of context (max): 1 classes
             buffers.ports[].data[]             worst    194.0 ps  paths 256
           memory paths into context (max): 4 classes
             switch_control.save_data[]         worst    510.1 ps  paths 512

Cause and choice
----------------

Split rows stand a line buffer pair below each context pair, so two columns of
memory reach from the south edge to the north edge, broken only by the swap
channels and the 3.6 um gaps. Over a memory only M6 runs east to west, since
the memories block M1 to M4 and M5 and M7 run north to south. The lanes, which
run from the raw input in the west to the RGB output in the east, are split
among the channels and gaps, and their wires cross the columns on M6. The
overflow stands in two upright bands over line buffers 1 and 2 and the context
memories above them (``runs/compact_split.png``), and the router took 20 extra
passes against 6. The detours cost split rows 24.5 ps of setup from placement
to global route. Its worst path starts at the window register
``buffers.current_top[31]`` beside line buffer 2, runs through lane 2's adders
in the swap channel east of context 2, and ends at
``lanes[2].pixel.pair_low[3][4]`` in the bay west of it, crossing context 2
twice, at -21.4 ps.

Paired columns leave the whole strip below the context memories to the lanes,
where every layer runs east to west. Their overflow is a tenth of split rows',
137 of its 157 tracks on M6 over line buffers 1 and 2, their wire is 3.5%
shorter, and setup is met at global route. The swap paths keep +207.8 ps out
of a context memory and +546.2 ps into one at SS, more than in split rows and
well inside the period, so no register stage is needed at their far end. Paired columns are kept, and they
are the default of ``COMPACT_ARRANGEMENT``. Hold into the memories is 10 to
13 ps short in both arrangements at ideal clocks, which the flow's hold repair
after the tree must close. The save register keeps only +3.9 ps of hold at FF
into a context memory in paired columns, against +20.3 ps in split rows,
because the registers stand beside the memory.

.. figure:: compact_paired.png
   :width: 640

   Paired columns (run 35), drawn by ``make compact-picture`` from the placed
   DEF, with the global route's cells over capacity in dark blue.

.. figure:: compact_split.png
   :width: 640

   Split rows (run 36), drawn the same way.

The 441-row step
----------------

Paired columns showed room at global route, so run 37 tried 441 rows
(``COMPACT_ROWS=441``). The columns, with their grid-bound channels, reach
171.588 um, and 441 rows put the keep-out's west edge at 170.248 um. The
memory rules stopped the floorplan::

   floorplan: paired arrangement, core 441 rows, 179.820 x 119.070 um, die 184.248 x 122.850 um
   floorplan: die area 22634.9 um2, aspect 1.4998, cells 6632.5 um2, macros 7794.9 um2, utilization 67.38%
   macro rule: zone_statistics.memory.memory enters the keep-out

The north row needs 1.34 um more than that core gives. A strap phase of its
own would save at most the 0.4 um of the tracker's offset, because every
other channel is set by whole grid steps, so paired columns stay at 449
rows, and the 441-row step was not routed.

Not checked
-----------

No clock tree, detailed route, extraction or sign-off ran on either
arrangement, so the setup and hold figures are the placement's and the global
route's estimates at ideal clocks, before the flow's repairs. The memory clock
gates' hook and the spare cells' hook are release 1.3's, and only the spare
cells' one ran. The runs used 2 threads (``LAYOUT_THREADS=2``), so their
databases are not those that the releases' 8 threads would build. Release
1.1's final DEF, which the pin comparison reads, was rebuilt on 2 threads in
the same build folder; its pins are placed by script and do not depend on the
thread count. The static and dynamic drop of the grid on the smaller die, the
routability of the 441-row step, and the split arrangement with a register
stage at the far end of its swap paths were not tried.
