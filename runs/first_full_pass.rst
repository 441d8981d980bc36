First full pass at four lanes
=============================

Run 4 took the four-lane RTL from synthesis to GDS with the flow as it stood
after the line-buffer pin fixes (runs 1 to 3), and ran the whole sign-off on
it. Synthesis gave 39,162 cells (11,942 registers) and estimated the 909 ps
clock met with 4 ps to spare. Placement met it with 7.2 ps (slow corner,
ideal clock, 27 ps uncertainty and 5% derates). The layout then routed with
no router violation, and the flow's own final report read 6.4 ps of setup
slack.

Sign-off passed 26 groups and failed three::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 4 ports meet logic with no buffer or pad between:
            scan_out[11], scan_out[12], scan_out[13], scan_out[1]
    FAIL  drc          3 of 4 items passed
            fail rule/M7.W.2: 2765 of 'Max. horizontal width of M7 : 640nm'
            at (177.30, 58.32) in blenheim_dpc, (184.32, 58.32) in blenheim_dpc, ...
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for blenheim_dpc

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
   * - setup slack, func, slow corner
     - +12.6 ps (``zone_statistics.class_inside[0]`` to ``zone_addend[96]``)
   * - hold slack, worst of modes and corners
     - +0.3 ps
   * - standard-cell area
     - 8,673 um2 in a die of 27,656 um2
   * - workload power, typical corner
     - 72.0 mW, 57.5 mW of it in the memories
   * - IR drop
     - 0.95% of VDD
   * - coverage, mutants, gate-level runs
     - passed

Causes and fixes
----------------

The M7 markers lie on every via stack of the M9 straps, one strap pitch apart.
A stack from an M9 strap down to the M2 rails or to the memories' M4 bars
takes the strap's width on each layer it crosses, and the straps were 0.8 um
wide, while M7 allows at most 0.64 um. The straps are now 0.544 um, a width of
M7's width table, with their pitch unchanged, and the macros' pin edges are
placed midway between two strap centres.

The four scan outputs were driven straight from the last flop of their chain,
whose output also feeds the core's logic. The stitching now puts a buffer of
its own in front of every scan output and marks it so that timing repair keeps
it.

The scan enable was timed in the layout at the functional clock against a
455 ps budget, which made it the worst path after the clock tree (-79 ps at
the first repair pass) although it is static in both modes. The layout now
gives its paths three core cycles.

The power grid change moves the memories by up to 0.4 um, so the next run is
judged again at detailed routing before sign-off.
