Second full pass and the supply vias
====================================

Run 5 had the narrower M9 straps, a buffer on each scan output and the scan
enable relaxed in the layout's constraints. Its sign-off passed the M7 width
rule and failed three other groups::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between:
            m_rgb_tready, s_raw_tuser[0]
    FAIL  clocks       14 of 16 items passed
            fail port_skew/func/SS/clk: 0.093901 ns (at most 0.04545),
            reset_n$_DFF_P_/CLK at 0.4025, mean 0.3086; 3 of 310 port registers over
    FAIL  drc          3 of 4 items passed
            fail rule/M5.W.3: 5516 of 'M5 horizontal width may not be an even
            integer multiple of its minimum width' at (93.19, 47.49) ...

The project's own checks on the final layout all passed: layout targets 14 of
14, equivalence, scan shift through the 16 chains, four-state reset, idle
power 3.6% and quarter-duty power 34.7% of the workload's 22.2 mW, and 6.0%
SLVT.

Causes and fixes
----------------

Port buffers. The stock flow buffers the ports before global placement, but
left these two out, and timing repair had taken out others in run 4. After
global placement, the flow now gives every signal port that lacks one a buffer
beside its pin, scan ports included, and marks all port buffers so that
repair keeps them (run 6).

Port skew. The tree builder spends skew on slow paths unless it is bounded.
It had delayed the clocks of the port registers with the tightest input
budgets, the retimed reset (``rst_n``, 455 ps) and the switch command, by up to
94 ps beyond the port registers' mean. Run 7 bounded the skew at 40 ps. The
tree's own skew fell to 14.7 ps, its latency rose by about 50 ps, and the
flow's final setup slack rose from 7.2 to 18.2 ps.

M5 width. Each via stack from an M9 strap down to the rails or the memories
has a pad on every layer it crosses. Five cuts 0.114 um apart made the M5 pad
0.48 um wide, an even multiple of the 24 nm M5 width. Four cuts 0.144 um apart
make it 0.456 um. Run 8 changed the pitch in the rail and memory stacks only,
and the router found 2,454 V8 faults where those stacks met the M8 mesh's own
cuts. Run 9 gave the mesh the same pitch, but its three rows of cuts no longer
fit the 0.32 um M8 strap, so two rows sat beside the stack's cut (3,272 V8
spacing faults). Run 10 keeps 0.144 um across the strap and 0.114 um along it
in every grid, so that the mesh's middle row lies on the stack's cut, and
routed with no fault.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - router faults
     - flow's final setup slack
   * - 5
     - (sign-off above)
     - 0
     - -4.2 ps
   * - 6
     - every port buffered and kept
     - 0
     - +7.2 ps
   * - 7
     - skew bounded at 40 ps
     - 0
     - +18.2 ps
   * - 8
     - four cuts across the strap in the rail and memory stacks
     - 2,454 (V8)
     - +8.0 ps
   * - 9
     - the same pitch in the mesh
     - 3,272 (V8 spacing)
     - not read
   * - 10
     - 0.144 um across, 0.114 um along the strap in every grid
     - 0
     - +8.0 ps
