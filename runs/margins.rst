Timing margins by class on run 15
=================================

The figures below are the sign-off timing of run 15 (commit 17ac022), the
final layout with extracted parasitics, 5% derates on cells and wires, 10% on
the memories, 27 ps of setup uncertainty and 8 ps of hold. Every path that
touches a memory rests on the memories' typical-only views, so its figures
are estimates. The composition of the worst paths was read from a separate
timing session on the same database, parasitics and constraints, which gave
the same register-to-register slacks as the sign-off to 0.01 ps.

.. list-table::
   :header-rows: 1

   * - class
     - mode and corner
     - worst slack
     - path
     - unit
   * - setup
     - ``func``, slow
     - +29.4 ps
     - ``class_zone_column[0]`` to ``zone_addend[124]``
     - ``statistics``
   * - setup into a memory
     - ``func``, slow
     - +287 ps (estimate)
     - ``transfer_read`` to line buffer 2 ``raddr_in[4]``
     - ``context_switch`` to ``line_buffers``
   * - setup from a memory
     - ``func``, slow
     - +468 ps (estimate)
     - line buffer 0 ``rdata_out[2]`` to ``save_data[2]``
     - ``line_buffers`` to ``context_switch``
   * - setup from an input port
     - ``func``, slow
     - +58.6 ps
     - ``m_rgb_tready`` to ``output_stage.head[83]``
     - ``rgb_output``
   * - setup to an output port
     - ``func``, slow
     - +173 ps
     - ``port_reset_n`` to ``s_raw_tready``
     - top level
   * - clock crossing (900 ps bound)
     - both modes, slow
     - +687 ps
     - ``ring.request_active`` to ``request_sync.first_stage``
     - ``ring_node`` to ``config_registers``
   * - hold
     - ``func``, fast
     - +8.5 ps
     - ``pair_bottom[6]`` to ``pair_bottom[0]/SI`` in lane 1
     - ``pixel_lane``
   * - hold on a functional input
     - ``func``, fast
     - +10.1 ps
     - ``centre_minus_threshold[6]`` to ``select_minus_threshold[6]`` in lane 1
     - ``pixel_lane``
   * - hold
     - ``shift``, fast
     - +8.5 ps
     - as in ``func``
     - ``pixel_lane``
   * - hold
     - ``shift``, slow
     - +23.0 ps
     - ``pair_upper[11]`` to ``prepared_pixel[11]/SI`` in lane 3
     - ``pixel_lane``
   * - setup of the chains
     - ``shift``, slow
     - +2,736 ps
     - ``scan_in[2]`` to ``select_top[3]/SI`` in lane 3
     - ``pixel_lane``
   * - setup to an output port
     - ``shift``, slow
     - +2,387 ps
     - ``ring_reset_n`` to ``ring_out_ctrl``
     - ``ring_node``

Setup at the slow corner
------------------------

The worst setup paths are logic depth. Each is a carry chain with a compare
or select behind it (nine to eleven full adders of about 40 ps each on the
lane and tracker paths, a carry lookahead of AND-OR cells on the statistics
path), and the wire delay of the extracted nets is under 6 ps on each path.
The clock tree adds to it: with the derates, the capture register's clock
arrives 29 to 52 ps before the launch register's, of which only 5 to 25 ps
comes back as common-path pessimism.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack
     - unit
     - make-up
   * - ``zone_statistics.class_zone_column[0]``
     - ``zone_statistics.zone_addend[124]``
     - +29.4 ps
     - ``statistics``
     - 752 ps of logic in 30 cells (zone match, then the conditional sum of
       four lanes' colour values), 15 ps of clock, 6 ps of wire
   * - ``zone_statistics.class_zone_column[2]``
     - ``zone_statistics.zone_addend[110]``
     - +29.8 ps
     - ``statistics``
     - as above
   * - ``zone_statistics.class_zone_column[2]``
     - ``zone_statistics.zone_addend[152]``
     - +31.0 ps
     - ``statistics``
     - as above
   * - ``zone_statistics.class_zone_column[2]``
     - ``zone_statistics.zone_addend[108]``
     - +32.6 ps
     - ``statistics``
     - as above
   * - ``lanes[0].pixel.prepared_tag[0]``
     - ``tracker.lanes[1].qualified``
     - +32.8 ps
     - ``pixel_lane`` to ``defect_tracker``
     - 694 ps of logic in 20 cells (stripe and frame column adds, then the
       frame width compare), 40 ps of clock, 2 ps of wire
   * - ``buffers.history_bottom[29]``
     - ``lanes[0].pixel.pair_gradient[1][11]``
     - +35.3 ps
     - ``line_buffers`` to ``pixel_lane``
     - 698 ps of logic in 18 cells (vertical difference, then the select on
       its sign at a fanout of 29), 36 ps of clock, 3 ps of wire

The worst path as the sign-off reported it (times in ns)::

                        0.0244    0.0010    0.2679 ^ zone_statistics.class_zone_column[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         3    1.9069    0.0362    0.0699    0.3378 v zone_statistics.class_zone_column[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    0.5712    0.0165    0.0259    1.0896 v _62259_/Y (AO22x1_ASAP7_75t_SL)
                        0.0165    0.0000    1.0896 v zone_statistics.zone_addend[124]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                        0.0324    0.0012    1.1369 ^ zone_statistics.zone_addend[124]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0270    1.1099   clock uncertainty
                                  0.0246    1.1345   clock reconvergence pessimism
                                 -0.0154    1.1190   library setup time
                                            0.0294   slack (MET)

The memory paths keep more than 280 ps, so memory access does not limit the
clock. The ports keep at least 58 ps against their fixed budgets. The path
from ``m_rgb_tready`` fans out to the load of the output skid buffer and
carries a hold buffer of 30 ps.

Hold at the fast corner
-----------------------

Hold is met with the 8 ps uncertainty included. The 29 endpoints below 10 ps
are all scan links, where one flop's ``QN`` drives the next flop's ``SI``
directly and the next flop is clocked from another leaf buffer (26 ps later
on the worst link, both flops behind one bank gate). The closest functional
input keeps 10.1 ps. Below 20 ps there are 7,176 endpoints, 92% of them scan
links. The ``shift`` mode gives the same figures, because the timer keeps both
the ``D`` and the ``SI`` arcs in both modes. Of the 25,214 hold endpoints 60
differ, by at most 4 ps, and none of them is below 12 ps. The closest output
is ``scan_out[13]`` at +46.5 ps.

At 866 ps
---------

A clock 5% faster (866 ps) was timed in its own session on the run 15
database with the slow-corner parasitics and the functional constraints, the
period of ``clk`` changed and every port budget kept as it is. It gave a
worst setup slack of -13.6 ps and a total of -178.8 ps over 35 endpoints.
These are exactly the endpoints that have less than 43 ps in the sign-off,
since every path of ``clk`` loses the 43 ps. The crossings keep their 900 ps
bound, and hold does not depend on the period.

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints failing at 866 ps
     - with less than 43 ps left at 866 ps
     - all endpoints
   * - ``statistics``
     - 31
     - 156
     - 3,471
   * - ``pixel_lane``
     - 3
     - 160
     - 6,132
   * - ``defect_tracker``
     - 1
     - 4
     - 1,354
   * - ``rgb_output``
     - 0
     - 63
     - 5,563
   * - ``defect_lookup``
     - 0
     - 8
     - 3,102
   * - ``raw_input``
     - 0
     - 5
     - 239
   * - all
     - 35
     - 396
     - 25,295

The 31 statistics endpoints are 31 of the 168 bits of ``zone_addend``, all
from the zone match of ``class_zone_column``. The three lane endpoints are
``pair_gradient[1][11]`` of lane 0 and ``pair_mean[1][10]`` of lane 1, both
fed from the line buffers' history registers, and ``diagonal_total[12]`` of
lane 1. The tracker endpoint is ``qualified`` of lane 1. The closest input
port path at 866 ps is ``m_rgb_tready`` into the output skid buffer, with
15.6 ps left.

The next 5% is therefore held by one addend stage of the statistics unit,
about 14 ps short, with the carry chains of the lanes close behind. The
figures suggest three ways of reaching it, none of which was tried: moving
the zone match of each lane into the stage before the addend, which is an RTL
change; SLVT full adders on the carry chains, which the SLVT share allows
(3.9% of the cells against 32%); and balancing the clock tree so that the
capture registers of these paths are not clocked 29 to 52 ps early.

What was not checked
--------------------

Only setup in ``func`` at the slow corner was timed at 866 ps. No repair,
clock tree or routing was run for the faster clock, so the figures at 866 ps
show the margin of the present layout, not what a layout built for 866 ps
would reach. The second session timed the paths from input ports up to
3.5 ps worse than the sign-off, so the port figures above are the
sign-off's.
