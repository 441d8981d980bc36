Clock tree and port skew
========================

Run 10 was the first layout that the router, the rule deck and the electrical
checks all passed. Sign-off failed one group::

    FAIL  clocks       14 of 16 items passed
            fail port_skew/func/SS/clk: 0.093418 ns (at most 0.04545),
            switch_control.ready_port$_SDFF_PP0_/CLK at 0.4284, mean 0.3349;
            3 of 310 port registers over

Bounding the tree's skew at 40 ps (run 7) had not been enough. The clock path
of ``switch_control.ready_port`` showed why: the registers outside every clock
gate are few, and the tree delays them to meet the gated branches through a
chain of buffers, one of which was a BUFx2 that drove 19 fF once routed::

     9   19.39  152.64   78.26 1234.67 ^ clkbuf_9_0__f_clk/Y (BUFx2_ASAP7_75t_R)
     3    3.52   35.33   67.72 1302.39 ^ clkbuf_leaf_11_clk/Y (BUFx2_ASAP7_75t_R)

Run 11 built the tree of LVT buffers of x4 and up, as the plan asks. Its
latency fell by about 90 ps and the TT and FF corners passed, but the retimed
reset register still arrived 71 ps after the mean at the slow corner. Its
branch driver, a BUFx4, drove 51 fF: the fourteen memory clock buffers, which
are hung on the tree after it is built, had all chosen the two ungated leaves
under it and added their own wires to it::

    16   50.34  168.88   82.60 1130.13 ^ clkbuf_2_0__f_clk/Y (BUFx4_ASAP7_75t_L)

Evening out the tree after the memory buffers were in (run 12) reduced the
overshoot to 52 ps, and the tree builder's own estimate of the skew from 152
to 133 ps, but left the overloaded driver as it was. Run 13 hangs the memory
buffers on a trunk buffer of their own (BUFx16f) beside that driver, fed
from the driver's input, so that they arrive with the leaves without loading
them. The estimated skew fell to 59 ps, the reset register's clock arrived at
209 ps, and the clock group passed::

    PASS  clocks       16 of 16 items passed, 616 s

.. list-table::
   :header-rows: 1

   * - run
     - change
     - worst port register off the mean (SS)
     - clock group
   * - 10
     - skew bounded at 40 ps
     - 93 ps
     - fail
   * - 11
     - LVT buffers of x4 and up
     - 71 ps
     - fail (SS only)
   * - 12
     - tree evened out after the memory buffers
     - 52 ps
     - fail (SS only)
   * - 13
     - memory buffers on a trunk of their own
     - within 45 ps
     - pass

Only the clock group was signed off on runs 12 and 13. Run 14 rebuilt run 13
from a clean checkout and ran the whole sign-off.
