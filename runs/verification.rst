Testbench, coverage and mutants at four lanes
=============================================

The first sign-off runs of the testbench side, on the RTL, testbench and cases
of commit ba7b930, already met every bar. The testbench passed all twelve runs
in 28.3 s of simulation, and coverage and mutants passed with a few points
left::

    PASS  coverage     3 of 3 items passed, 70 s
    rtl/config_registers.v:151  config_registers  else   if (request_seen)
    rtl/config_registers.v:157  config_registers  elsif  if (!request_seen) begin
    PASS  mutants      2 of 2 items passed, 504 s
    note: survivor 15 (all): rtl/sram_statistics.v:10: buffers.buffers[0].memory.clk
          inverted at pin clk of zone_statistics.memory.memory
    note: survivor 108 (control): rtl/statistics.v:592: '!port_write' stuck at 1, in
          the logic of zone_statistics.read_returning

Survivors 14, 21 and 24 were the other three.

Uncovered branches
------------------

Both branches drop an access whose request falls while the core decodes it or
performs it. The ring request stays up for at least one ring cycle, which is 11
core cycles, so the core can see it this briefly only when it leaves a reset
just before a ring reset takes the request away. The ``ring_errors`` run now
sends a read as a core reset starts and a ring reset right after it, with core
resets of 38 to 41 cycles. The lengths of 39 and 40 reach the two branches.
The sweep keeps them reached if earlier operations move the phase of the
clocks by a cycle.

Memory read ports
-----------------

Survivor 15 inverts the clock of the statistics memory, so the word arrives
half a cycle early. The memory models held read data until the next read, and
the early word was still there when it was taken. Survivor 108 loads the read
data register after writes too. That can show only if a write changes the
read data, which the models did not allow.

The kit's own models give the old word on a write and unknown data in a cycle
without an access. The models now do the same, with the word inverted at the
first edge without an access in place of unknown data. Before the change all
twelve runs were tried with the old word on writes, and with read data
inverted at every edge without an access, and passed. With the new models they
pass with the same figures, and the four-state reset check of the RTL passes.
``ring_reset`` now catches survivor 15.

Survivor 108 and the other three change no output under legal input, so no
test can catch them. The verification description (section Results) gives
the reason for each.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before (ba7b930)
     - after (6c8134a)
     - bar
     - result
   * - testbench
     - 12 of 12 runs, 28.3 s
     - 12 of 12 runs, 24.9 s
     - every run, under 40 s
     - pass
   * - line coverage
     - 975 of 978 (99.7%)
     - 978 of 978 (100%)
     - 90%
     - pass
   * - branch coverage
     - 412 of 414 (99.5%)
     - 414 of 414 (100%)
     - 90%
     - pass
   * - mutants, all modules
     - 26 of 30
     - 27 of 30
     - 26 of 30
     - pass
   * - mutants, control logic
     - 19 of 20
     - 19 of 20
     - 14 of 20
     - pass

The runs were ``signoff run signoff/blenheim_dpc.toml --only lock,design,bench``,
``--only coverage`` and ``--only mutants -j 4``, each into its own folder.
A mutant run after the model change alone gave the same 27 of 30 and 19 of 20.

Not run here: the gate-level runs of sign-off (``gatesim``) and the idle and
partial-load power check, which need the synthesized and final netlists. Both
use the new memory models. The one inversion after each burst of accesses
adds a little activity on the memories' read data, so the power ratios should
be measured again.
