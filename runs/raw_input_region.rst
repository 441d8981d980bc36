Raw input region
================

The placement of run 15 split the raw input and lookup across context 0. Its
worst path at global routing started at the beat register in the first swap
channel and crossed the memory four times to a lookup register west of it::

    input_stage.beat_valid -> lookup.flagged_pixels[60]   slack +22.6 ps
    108 um, 32 ps of wire, 7 repeaters

Two trials held the unit west of context 0 and line buffer 0 by a region
made in the macro script, and ran from the floorplan to global routing on
the netlist of run 15. Neither reached detailed routing or sign-off.

The first trial put only the registers and clock gates of ``input_stage``
and ``lookup`` into the region's group, since only they carry the units'
names. The placer kept the lookup's gates outside the region, away from
their registers::

    [INFO GPL-0014] Region name: raw_input_region.
    [INFO GPL-0018] Movable instances area:        621.502 um^2
    [INFO GPL-0019] Utilization:                    21.365 %

The second trial added every gate whose loads all lie in the group, 6,316
cells in all (1,191 um2). The beat paths left the worst list, but the raw
input's row counters moved to the north end of the region. The paths from
``s_raw_tuser[1]`` to them (+15.5 ps) became the unit's worst, and those
from them to the tracker (+15.6 ps) the tracker's second worst.

.. list-table::
   :header-rows: 1

   * - at global routing
     - run 15
     - run 16
     - run 17
   * - worst setup slack
     - +12.4 ps
     - -58.7 ps
     - +14.1 ps
   * - raw input and lookup, worst
     - +22.6 ps
     - not timed
     - +15.5 ps
   * - tracker, worst
     - +19.0 ps
     - not timed
     - +14.5 ps
   * - pixel lanes, worst
     - +23.3 ps
     - not timed
     - +31.1 ps
   * - wire length
     - 497,601 um
     - 627,578 um
     - 531,237 um
   * - standard cells
     - 52,510
     - 55,851
     - 55,070

The design's worst path lies in the statistics at every stage, and the
region only moved the raw input's loss from one path to another, so it was
not kept. Slack of the units comes from a timing session of each global-route
database with the constraints of ``func``, the SS libraries and global-route
parasitics.
