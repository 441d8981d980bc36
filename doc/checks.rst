Project checks
==============

The sign-off command measures most targets of the block. The checks described
here cover the rest: the four-state reset behaviour, equivalence of the
layout's netlists with the RTL, scan shift through every chain, the idle and
partial-load power ratios, the SLVT share and the share of gated registers.
Each is a short script under ``checks/`` whose result is one line,
``PASS name: figure`` or ``FAIL name: figure (limit)``, and which exits
non-zero on a fail. A check whose
input is missing, whose tool stops, or whose output cannot be read prints a
``FAIL`` line with ``not run`` and the reason.

The targets are in ``checks/checks.mk``, which the top Makefile includes. The
commands of the simulator, the equivalence checker and the layout tool are
taken from ``tools/checks.mk``. Work files go to ``build/checks/``.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - input
     - limit
   * - ``check-xprop``
     - ``xprop.py``
     - RTL and synthesized netlist
     - no unknown control output
   * - ``check-equiv``
     - ``equivalence.py``
     - synthesized netlist and placed database
     - proved equal
   * - ``check-scan``
     - ``scan_shift.py``
     - placed database and the stitch record
     - every chain shifts by its length
   * - ``check-power``
     - ``power_ratio.py``
     - final netlist, database and SPEF
     - idle 15%, quarter 40% of the workload
   * - ``check-vt``
     - ``vt_share.py``
     - final netlist
     - SLVT at most 32% of the cells
   * - ``check-gating``
     - ``clock_gating.py``
     - final netlist
     - at least 95% of the registers behind a clock gate

``check-xprop-final``, ``check-equiv-final`` and ``check-scan-final`` run the
same checks on the final netlist. ``make test-checks`` runs the tests in
``tests/checks/``, which give each script a sound input that must pass and a
broken or missing one that must fail.

Four-state reset
----------------

The testbench ``blenheim_dpc_reset_tb`` instantiates ``blenheim_dpc`` with the
memory models of ``tb/models/``, drives every input to a quiet value and runs
``clk`` at 909 ps and ``ring_clk`` at 10 ns. Every register and memory starts
unknown. Both resets are held low for 8 ring cycles (about 88 core cycles) and
then released, the ring reset first.

Sampling starts after the resets have been low for 4 ring cycles and goes on
for 640 core cycles after ``rst_n`` rises. In the middle of every ``clk``
cycle ``s_raw_tready``, ``switch_ready``, ``m_rgb_tvalid``, ``m_rgb_tlast`` and
``m_rgb_tuser`` must be 0 or 1, and ``m_rgb_tdata`` too while
``m_rgb_tvalid`` is high. ``ring_out_ctrl`` is sampled in the middle of every
``ring_clk`` cycle. The check needs at least 600 core and 50 ring samples.

In the RTL run, ``ICGx1_ASAP7_75t_L`` is replaced by a behavioural model in
``checks/models/`` (a latch that is open while the clock is low, and an AND
gate). A netlist runs with the kit's cell models and without timing. The kit
ships them under RVT names only, so ``cell_models.py`` writes renamed copies
for the LVT and SLVT cells into the build folder at run time.

The negative test is the case of finding R8: a valid register whose clock
gate opens on input data alone stays unknown through the reset.

Equivalence
-----------

The reference is the RTL, written as a flat netlist of word-level cells with
``scan_out`` removed. The candidate is a copy of the layout's netlist in which
``scan_out`` is no longer a port. A placed or final database is first written
out as a netlist without taps, fill and decaps. The check runs with:

- both clocks listed, and the glitch rule off, as it must be with two clocks
- ``scan_en`` held at 0
- the stage netlists of synthesis as hints
- an unknown value in the reference taken as any value, when the reference
  holds reads that can pass the end of an array (the statistics unit has two)
- a budget of 2,400 s

Only a proof passes. A run that ends without an answer fails.

Scan shift
----------

The stitch step records each chain as ``scan stitch: chain N has M flops`` in
the log of global placement. The check first compares the number of scan
flops in the netlist with the sum of the chain lengths. The testbench
``blenheim_dpc_scan_tb`` then holds ``scan_en`` at 1, drives ``clk`` and
``ring_clk`` together at 5 ns, and shifts a 32-bit maximal-length sequence
into all 16 chains for the longest chain plus 256 cycles.

For each chain the script looks for the one delay and polarity under which
every known output bit equals an input bit. It must be exactly the recorded
length, and inverted when the length is odd, because ``SDFH`` has only ``QN``
and the stitch adds no inverter.

Power ratios
------------

The bench runs ``workload``, ``idle`` and ``quarter`` on the final netlist and
prints the window of each (``FIGURE workload_start_ns`` and ``_end_ns``, and
likewise for the others). Each run is simulated once to read its window and
to see ``BENCH PASS``, and again to write the activity of that window alone.
The simulator records nets, so ``pin_activity.py`` gives every cell pin the
activity of its net. The window of the activity file must match the bench's
within 1%.

The power is reported by the layout tool at the typical corner: the TT
libraries of all three thresholds, the memories' typical views, the final
database, ``constraints/func.sdc`` with propagated clocks and the final SPEF.
At least 95% of the pins must have activity from the file. Standard-cell power
is the total less the macro and pad groups.

.. list-table::
   :header-rows: 1

   * - ratio
     - limit
   * - idle over workload
     - 15%
   * - quarter over workload
     - 40%

SLVT share
----------

The share is the number of cells whose master ends in ``_SL`` over all
standard cells of the final netlist (or DEF). Taps, fill, decaps and the
memories are not counted. The limit is 32%.

Clock gating
------------

The script reads the final netlist as one flat module and follows the clock
pin of every register (``SDFH`` and any other flip-flop or latch of the kit)
back through buffers, inverters and ``ICG`` cells to a clock port. A register
is gated when at least one ``ICG`` lies on that path. A register whose clock
reaches anything else, such as a logic gate or an undriven net, fails the
check, as does a netlist with a statement it cannot read or with no registers.
Registers are assigned to units by the top-level instance in their name, and
the two top-level reset registers form a row of their own.

Ahead of its result line the check prints a table by unit (registers behind a
gate, behind two gates, all registers, share) and lists the ungated registers
by group with their clock port. The reason for each ungated group is given in
the specification, under *Clock gating*.

Results
-------

The figures below come from run 14 of the layout runs, the rebuild of commit
17fa3bb from a clean checkout with ``make signoff``, which runs these checks
after the sign-off command.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - figure
   * - floorplan and layout targets
     - final DEF
     - 14 of 14 passed: outline 1.4994:1, starting utilization 53.99%,
       keep-out clear of cells, pins and wires with obstructions on every
       layer, no pin on the north edge, signals up to M7, 16 chains
   * - four-state reset
     - final netlist
     - 0 unknown in 684 core and 63 ring samples
   * - equivalence
     - final netlist
     - proved equal
   * - scan shift
     - final netlist
     - 16 chains of 342 to 791 flops (11,942 in all), each shifting by exactly
       its length
   * - power ratios
     - final netlist and database, extracted parasitics, typical corner
     - idle 3.7% (0.80 mW), quarter 35.2% (7.70 mW) of 21.90 mW
   * - SLVT share
     - final netlist
     - 3.9% (2,048 of 52,510 standard cells)

The clock gating check was added after run 14. On the final netlist of run 15
(commit 17ac022), whose layout databases equal those of run 14, it gave 99.9%
(11,932 of 11,942 registers behind a clock gate, 11,497 of them behind two).

The RTL, the synthesized netlist and the globally placed design are checked
for the four-state reset, equivalence and scan shift in every CI run.
