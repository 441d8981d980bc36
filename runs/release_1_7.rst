Release 1.7, the read across a core reset on the 1.1 GHz part
==============================================================

Run 45, the development run of the metal change, is recorded in *Read across
a core reset ECO of the 1.1 GHz part*. It gave ``SIGNOFF PASS`` under
``blenheim_dpc-reset_read`` with setup +29.4 ps at SS and hold +6.8 ps at FF,
and its build wrote release 1.7's four digests.

Run 46: the release run of all seven configurations
----------------------------------------------------

Run 46 cloned commit 37a9873 into an empty folder, with an empty build folder
and an empty HOME, and ran ``make signoff NUM_CORES=14
SIGNOFF_FLAGS=--release``. The continuous-integration script of 232720a ran
beside it at 8 threads for its first 16 minutes. It ended with status 0 after
76 minutes. The summary that it left in ``build/release_run``::

    release run of releases 1.1 1.2 1.3 1.4 1.5 1.6 1.7: 28 of 28 jobs passed
    cores 14: 2 slot(s) of 7 threads; memory limit 44.0 GiB
    started 09:48:13, ended 11:03:46, wall time 75.6 min
    peak memory of the whole run 30.4 GiB (resident, all jobs together)

.. list-table::
   :header-rows: 1

   * - job
     - start
     - minutes
     - peak GiB
   * - builds 1.1 to 1.7
     - 09:48
     - 1.2 to 2.3 each
     - 0.9 to 1.6
   * - digests
     - 09:56
     - 1.4
     - 0.1
   * - sign-offs 1.1 to 1.7, two at a time
     - 09:55 to 10:35
     - 12.3 to 13.7 each
     - 14.1 to 18.5
   * - extractions 1.1 to 1.5 and 1.7
     - 10:36
     - 1.6 to 2.1 each
     - 9.1 to 9.3
   * - checks 1.1 to 1.7
     - 10:47
     - 2.5 to 6.2 each
     - 1.4 to 1.6

Every release rebuilt equal to its digests, and the start checks passed::

    PASS release_digests: 28 files of 1.1 1.2 1.3 1.4 1.5 1.6 1.7 under build match runs/release_digests.txt
    PASS reset_read_1100_start: 4 files of 1.2 under build match runs/release_digests.txt

Every configuration was signed off as a release, with the record compared
(25 of 25 items each)::

    SIGNOFF PASS blenheim_dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS blenheim_dpc-memory_gating: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS blenheim_dpc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS blenheim_dpc_1200-block_id: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS blenheim_dpc_1200-reset_read: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS blenheim_dpc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS blenheim_dpc-reset_read: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup at SS, hold at FF and the workload's power were those of run 43 for
releases 1.1 to 1.6. Release 1.7 gave setup +29.4 ps, hold +6.8 ps
(6.766 against release 1.2's 6.765), 57.52 mW with 35.81 mW in the memories,
a static drop of 1.49%, a port skew of 20.7 ps and a clock slew of 35.6 ps,
all release 1.2's, and a wire length of 398,853 um against 398,795.

The project's checks gave 21, 22, 24, 28, 32, 26 and 25 ``PASS`` lines for
releases 1.1 to 1.7. The one ``FAIL`` line, in release 1.5's log, is the start
check failing inside its own test, which then passes. Release 1.7's checks
included the fault of ``reset_offsets`` on release 1.2's RTL (``BENCH FAIL
ring.hex operation 258 (header 51 address 0022) returned data 00000000,
expected 00000f00 (mask ffffffff), status 01``), its test on release 1.7's
RTL, and the capture gap at 909 ps (smallest gap 20,083 ps at 32 cycles or
more). Release 1.7 is therefore released from commit 37a9873 with releases 1.1
to 1.6. The commits after it change records, documents and the steps of
continuous integration, and none changes a file that the digests cover or
that a sign-off reads.
