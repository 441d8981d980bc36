Routing at the line buffers' pin edges
======================================

The first layouts of the RTL reached detailed routing but did not close it, and the final report stopped
at the extraction on the shorts that were left (``RCX-0577``).

Cause
-----

Almost every fault lay at the pin edges of the line buffers of the second pair, on M4, between signal wires
and the memories' own M4 supply bars and obstructions::

    violation type: Metal Spacing
        srcs: net:_12071_ inst:buffers.buffers\[2\].memory.memory
        bbox = (118.9600, 16.3680) - (119.0290, 16.3920) on Layer M4
    violation type: Cut Short
        srcs: net:VSS
        bbox = (123.6290, 10.2400) - (123.6680, 10.2800) on Layer V8

The first run had two causes. An M9 strap ran along a pin edge, so the via stacks from M9 to the memory's M4
supply bars stood beside its pins. And at one strap the V8 cuts of the memory grid and of the M8 mesh fell
on each other, because the memory grid reached one micron beyond the memory (its halo).

Fixes
-----

1. The M9 straps were given a pitch and offset of their own (``STRAP_PITCH``, ``STRAP_OFFSET``), and every
   macro pin edge is placed midway between two straps, so that no via stack stands within 1.3 um of a pin.
   The memory grid lost its halo.
2. The remaining faults were all at one line buffer. The line buffers' pins are 24 nm squares on the pin
   edge, and those placed with the pin centred between two M5 tracks were routed clean, so every pin edge is
   now put on that phase of the 0.048 um grid.
3. The channels of the context pairs were widened from 14.04 to 17.55 um.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - router faults left
     - shorts at extraction
   * - 1
     - first layout of the RTL
     - 863
     - 78
   * - 2
     - pin edges between straps, no halo on the memory grid
     - 570
     - 25
   * - 3
     - pins centred between M5 tracks
     - 88
     - 17
