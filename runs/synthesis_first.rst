First synthesis of the RTL
==========================

The first synthesis of the complete RTL at two lanes ran with the functional constraints, the slow corner
and LVT, RVT and SLVT cells, registers kept by name and polarity, and flops held to LVT. It took 11 s on
four threads.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 28,027
   * - logic cells (buffers and ties aside)
     - 28,009
   * - flops
     - 8,920
   * - clock gates (instantiated)
     - 300
   * - macros
     - 10
   * - cell area without macros
     - 4,500 um2 (12,295 um2 with them)
   * - threshold mix
     - LVT 39.1%, RVT 57.6%, SLVT 3.3%

The synthesis estimate missed the 909 ps clock by 15 ps on the path from the switch controller's ready
register to ``switch_ready`` (``FLOW-040``, ``FLOW-046``), which layout then closed. Two reads past the end of
``zone_sums`` and ``bin_counts`` in the statistics unit were reported (``SV-276``). The logic cell count is
56% of the 50,000 that the floorplan of the plan assumed, so the die came out at 190.3 x 126.9 um rather than
about 205 x 137 um.

Four lanes
----------

The two syntheses that set ``LANES``, of one version of the RTL, gave 27,360
cells at two lanes and 36,981 at four (the two-lane run above is of another
version). ``LANES`` was set to 4, which comes nearest the 50,000 standard
cells of the specification once scan, the clock trees and repair are added. The frozen RTL (commit 0073a1a) synthesizes at four lanes,
in run 14, to:

.. list-table::
   :header-rows: 1

   * - figure
     - two lanes (above)
     - four lanes (frozen RTL)
   * - cells
     - 28,027
     - 39,162
   * - logic cells (buffers and ties aside)
     - 28,009
     - 39,134
   * - flops
     - 8,920
     - 11,942
   * - clock gates (instantiated)
     - 300
     - 313
   * - threshold mix
     - LVT 39.1%, RVT 57.6%, SLVT 3.3%
     - LVT 40.6%, RVT 54.0%, SLVT 5.4%
   * - synthesis estimate of the 909 ps clock
     - missed by 15 ps
     - met with 4 ps to spare

The final layout of run 14 holds 52,510 placed standard cells, taps, port
buffers, the clock trees and repair buffers included.
