Placed timing of the four-lane RTL
==================================

The RTL was pipelined for 909 ps from its first version, and four changes
came from the synthesis estimates of the first trial netlists, each of which
named the path below as its worst:

.. list-table::
   :header-rows: 1

   * - worst path before
     - change
   * - statistics accumulate and read-modify-write, about 70 ps short
     - per-zone and per-bin addends registered ahead of the row banks,
       saturation on the way to the memory
   * - ``switch_ready`` behind an AND gate with the reset, 15 ps short of its
       455 ps port budget
     - ``switch_ready`` driven straight from a register
   * - input credit count behind the handshake, and five-operand adds in the
       demosaic's first stage
     - credit count prepared ahead of the handshake, diagonal sum in the
       first stage, two-operand adds ahead of the operand multiplexers

With ``LANES`` at 4 the synthesized netlist has 39,162 cells (11,942
registers), and synthesis estimated the clock met with 4 ps to spare on a
statistics path (``zone_statistics.class_inside[0]`` to ``zone_addend[152]``).
Placement (run 4: scan flops, clock gates, 5% derates and 27 ps of setup
uncertainty, ideal clock) gave:

::

    slow setup wns 7.2 tns 0.0 hold wns -5.0 tns -19.6
    fast setup wns 146.2 tns 0.0 hold wns -12.7 tns -1087.6

    Endpoint                                  Required  Actual   Slack
    lanes[2].pixel.pair_bottom[10]/D           857.74   850.56    7.18
    lanes[1].pixel.horizontal_near[11]/D       842.55   825.35   17.19
    lookup.flagged_pixels[12]/D                853.51   835.00   18.52

The worst path after placement is the carry chain of a demosaic sum in lane 2
(eleven full adders, 770 ps of logic), which is within the 45 ps that the
placed design may miss. The hold misses at placement lie on the memories'
address and data pins, which need about 58 ps of hold, and are repaired after
the clock tree.
