Layout runs
===========

Each run is one pass of the flow from the synthesized netlist. Runs 1 to 3
were trial layouts of the two-lane RTL, whose figures beyond routing were not
kept. Slack is the sign-off's where a sign-off ran (extracted parasitics,
every mode and corner), and otherwise the flow's own final report at the slow
corner, marked (flow). Area is the standard-cell area, in a die of
27,656 um2 from run 4 to run 34 and from run 38 (releases 1.1 to 1.5 in runs
43 and 44, and release 1.7 in run 45), and in the compact part's die of 23,438 um2 in runs 35 to 37, 41 and 42
(release 1.6 in runs 43 and 44). Global routing ended without overflow in every run
from run 4 to run 34. Runs 35 and 36 were routed globally before any clock tree, and
their column gives the tracks over the router's adjusted capacity; no
routing edge was short of its physical tracks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - global-route overflow
     - DRC
     - area
     - record
   * - 1
     - 71919f7
     - detailed route (two lanes)
     - not kept
     - not kept
     - not kept
     - not kept
     - 863 router faults, 78 shorts
     - not kept
     - Routing at the line buffers' pin edges
   * - 2
     - edits of ba7b930
     - detailed route (two lanes)
     - not kept
     - not kept
     - not kept
     - not kept
     - 570 router faults, 25 shorts
     - not kept
     - Routing at the line buffers' pin edges
   * - 3
     - ba7b930
     - detailed route (two lanes)
     - not kept
     - not kept
     - not kept
     - not kept
     - 88 router faults, 17 shorts
     - not kept
     - Routing at the line buffers' pin edges
   * - 4
     - d2d8797
     - sign-off
     - +12.6 ps
     - 0
     - +0.3 ps
     - 0
     - 2,765 (M7.W.2)
     - 8,673 um2
     - First full pass at four lanes
   * - 5
     - c679193
     - sign-off
     - +1.3 ps
     - 0
     - +5.1 ps
     - 0
     - 5,516 (M5.W.3)
     - 8,682 um2
     - Second full pass
   * - 6
     - 65b89a0
     - GDS
     - +7.2 ps (flow)
     - 0
     - not read
     - 0
     - 0 router faults
     - not read
     - Second full pass and the supply vias
   * - 7
     - 9e7c2ec
     - GDS
     - +18.2 ps (flow)
     - 0
     - not read
     - 0
     - 0 router faults
     - not read
     - Second full pass and the supply vias
   * - 8
     - 5288c23
     - GDS
     - +8.0 ps (flow)
     - 0
     - not read
     - 0
     - 2,454 router faults (V8)
     - not read
     - Second full pass and the supply vias
   * - 9
     - 5288c23 and the mesh pitch
     - GDS
     - not read
     - not read
     - not read
     - 0
     - 3,272 router faults (V8 spacing)
     - not read
     - Second full pass and the supply vias
   * - 10
     - c7c31e6
     - sign-off
     - +25.4 ps
     - 0
     - +5.9 ps
     - 0
     - 0
     - 8,790 um2
     - Clock tree and port skew
   * - 11
     - 2f464c5
     - sign-off of clocks, slack, electrical and placement
     - +23.6 ps
     - 0
     - +7.6 ps
     - 0
     - 0 router faults
     - 8,739 um2
     - Clock tree and port skew
   * - 12
     - 2f464c5 and the tree repair
     - sign-off of clocks
     - +15.2 ps (flow)
     - 0
     - not read
     - 0
     - 0 router faults
     - not read
     - Clock tree and port skew
   * - 13
     - 32a4f2c
     - sign-off of clocks
     - +18.7 ps (flow)
     - 0
     - not read
     - 0
     - 0 router faults
     - not read
     - Clock tree and port skew
   * - 14
     - 17fa3bb
     - sign-off, SIGNOFF PASS
     - +29.4 ps
     - 0
     - +8.5 ps
     - 0
     - 0
     - 8,478 um2
     - Sign-off from a clean checkout
   * - 15
     - 17ac022
     - sign-off, SIGNOFF PASS, figures equal to the record
     - +29.4 ps
     - 0
     - +8.5 ps
     - 0
     - 0
     - 8,478 um2
     - Sign-off from a clean checkout
   * - 16
     - 17ac022 and a region of the raw input's registers
     - global route (trial)
     - -58.7 ps (flow)
     - -77.5 ps
     - -5.8 ps (flow)
     - 0
     - not routed
     - 8,715 um2
     - Raw input region
   * - 17
     - 17ac022 and a region of the raw input and its gates
     - global route (trial)
     - +14.1 ps (flow)
     - 0
     - +10.0 ps (flow)
     - 0
     - not routed
     - 8,658 um2
     - Raw input region
   * - 18
     - eda9803 (release 1.0)
     - release sign-off, SIGNOFF PASS, figures equal to the record
     - +29.4 ps
     - 0
     - +8.5 ps
     - 0
     - 0
     - 8,478 um2
     - Release 1.0
   * - 19
     - 45a00c2 (release 1.1)
     - release sign-off, SIGNOFF PASS, figures equal to the record
     - +29.4 ps
     - 0
     - +8.5 ps
     - 0
     - 0
     - 8,478 um2
     - Release 1.1
   * - 20
     - e47af77 and the memory clock gating ECO on run 19's database
     - ECO to GDS, whole sign-off of ``blenheim_dpc-memory_gating``: FAIL
       (frozen); equivalence check inconclusive
     - +29.4 ps
     - 0
     - +6.8 ps
     - 0 (incremental)
     - 0
     - 8,481 um2
     - Memory clock gating ECO
   * - 21
     - 5844b8e (release 1.2)
     - release sign-off of both configurations, SIGNOFF PASS, figures equal
       to the record; release 1.1's database rebuilt byte for byte
     - +29.4 ps
     - 0
     - +6.8 ps
     - 0 (incremental)
     - 0
     - 8,481 um2
     - Release 1.2
   * - 22
     - 346ea9f, with release 1.2's patch alone in place of the speed grade's
     - GDS at 833 ps, sign-off ``--only timing``: FAIL (hold at FF)
     - +23.9 ps
     - 0
     - -0.07 ps
     - 0
     - not read
     - not kept
     - The 1.2 GHz speed grade
   * - 23
     - 132b5bf with the speed grade's patch (merged in 950536c), memory clock
       gates as synthesized
     - GDS at 833 ps, sign-off ``--only timing``: PASS
     - +23.6 ps
     - 0
     - +8.3 ps
     - 0
     - 0
     - not kept
     - The 1.2 GHz speed grade
   * - 24
     - 15aba56, memory clock gates sized to ``ICGx5``
     - GDS at 833 ps, sign-off ``--only timing``: PASS; every project check
       passed
     - +24.1 ps
     - 0
     - +8.2 ps
     - 0
     - 0
     - 8,720 um2
     - The 1.2 GHz speed grade
   * - 25
     - cc1db3a's record, run 24's layout
     - whole sign-off of ``blenheim_dpc_1200`` with ``--record``, SIGNOFF
       PASS
     - +24.1 ps
     - 0
     - +8.2 ps
     - 0
     - 0
     - 8,720 um2
     - The 1.2 GHz speed grade
   * - 26
     - c568e46 (release 1.3)
     - release sign-off of all three configurations, SIGNOFF PASS, figures
       equal to the record; every project check passed
     - +29.4, +29.4 and +24.1 ps (releases 1.1 and 1.2, 1.2 GHz part)
     - 0
     - +8.5, +6.8 and +8.2 ps
     - 0
     - 0
     - 8,478, 8,481 and 8,720 um2
     - Release 1.3
   * - 27
     - 5844b8e (release 1.2)
     - rebuild of releases 1.1 and 1.2 to their views, for the rebuild
       comparison of run 26: 36 files equal
     - not signed off
     - not signed off
     - not signed off
     - 0
     - not signed off
     - 8,481 um2
     - Release 1.3
   * - 28
     - c568e46 (release 1.3)
     - rebuild of the 1.2 GHz part to its views, for the rebuild comparison
       and digests of release 1.3: 19 files equal to run 26's
     - not signed off
     - not signed off
     - not signed off
     - 0
     - not signed off
     - 8,720 um2
     - Release 1.3
   * - 29
     - edits of 202d06f, release 1.4's metal change on run 26's layout of
       the 1.2 GHz part
     - ECO to GDS of ``blenheim_dpc_1200-block_id``: 28 spare cells
       connected, 48 nets routed on M2 and M3; ``SIGNOFF PASS`` with the
       locked runs only
     - +24.1 ps
     - 0
     - +8.1 ps
     - 0 (changed nets only)
     - 0
     - 8,720 um2 (no cell added)
     - Identification register ECO
   * - 30
     - a6bd6cc (release 1.4)
     - release run from a clean checkout: ``SIGNOFF PASS`` under all four
       configurations, record compared; every project check passed; releases
       1.1 to 1.3 equal to their digests
     - +29.4, +29.4, +24.1 and +24.1 ps (releases 1.1, 1.2, 1.3 and 1.4)
     - 0
     - +8.5, +6.8, +8.2 and +8.1 ps
     - 0
     - 0
     - 8,478, 8,481, 8,720 and 8,720 um2
     - Release 1.4
   * - 31
     - 6b82f24
     - a plain ``make`` from a clean checkout at the default 4 threads, the
       layout on its pinned 8: all 16 files of releases 1.1 to 1.4 equal to
       their digests
     - not signed off
     - not signed off
     - not signed off
     - 0
     - not signed off
     - as run 30
     - Release 1.4
   * - 32
     - d8dc23f to 9244d9e, release 1.5's metal change on release 1.4's layout
       of the 1.2 GHz part
     - ECO to GDS of ``blenheim_dpc_1200-reset_read``: 2 spare cells and 16
       pin changes, 3 branches and 2 new nets routed on M2 and M3, masks V1,
       M2, V2 and M3 changed; every layout group passed; whole sign-off
       ``SIGNOFF PASS``, 29 passed, figures recorded
     - +24.1 ps
     - 0
     - +8.1 ps
     - 0
     - 0
     - 8,720 um2 (no cell added)
     - Read across a core reset ECO
   * - 33
     - 9244d9e (release 1.5)
     - release run from a clean checkout: ``SIGNOFF PASS`` under the four
       configurations of releases 1.1 to 1.4, record compared, and their
       project checks passed; releases 1.1 to 1.4 equal to their digests;
       release 1.5's sign-off failed at its first step for a design
       description that a plain ``make`` did not write; in the same build folder after ``make reset-read-rtl``, ``SIGNOFF PASS`` under ``blenheim_dpc_1200-reset_read``, record compared, and every project check passed
     - +29.4, +29.4, +24.1 and +24.1 ps (releases 1.1 to 1.4)
     - 0
     - +8.5, +6.8, +8.2 and +8.1 ps
     - 0
     - 0
     - 8,478, 8,481, 8,720 and 8,720 um2
     - Release 1.5
   * - 34
     - e9ea38c
     - release run of releases 1.4 and 1.5 from a clean checkout: all 20
       files of releases 1.1 to 1.5 equal to their digests; ``SIGNOFF PASS``
       under both configurations, record compared; every project check of
       release 1.5 passed, and two of release 1.4 lacked release 1.3's
       parasitics
     - +24.1 and +24.1 ps
     - 0
     - +8.1 and +8.1 ps
     - 0
     - 0
     - 8,720 and 8,720 um2
     - Release 1.5
   * - 35
     - 7161f41
     - the compact part in paired columns, placement and a global route
       before the clock tree, on 2 threads
     - +0.5 ps (global route, ideal clocks)
     - 0
     - -12.6 ps at FF (memory inputs, before hold repair)
     - 157
     - not routed
     - 7,940 um2
     - The compact part's floorplan
   * - 36
     - 1af3831
     - the compact part in split rows, placement and a global route before
       the clock tree, on 2 threads
     - -21.4 ps (global route, ideal clocks)
     - -21.4 ps
     - -12.4 ps at FF (memory inputs, before hold repair)
     - 1,548
     - not routed
     - 7,964 um2
     - The compact part's floorplan
   * - 37
     - 7161f41
     - the compact part in paired columns on 441 rows: stopped at the
       macro placement, the statistics memory in the keep-out
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - The compact part's floorplan
   * - 38
     - 67e2da3 (release 1.5)
     - release run of all five configurations from a clean checkout, two
       sign-offs at a time at 7 threads: all 20 files equal to their digests;
       ``SIGNOFF PASS`` under every configuration, record compared; every
       project check passed; 156 minutes, peak 29.0 GiB
     - +29.4, +29.4, +24.1, +24.1 and +24.1 ps (releases 1.1 to 1.5)
     - 0
     - +8.5, +6.8, +8.2, +8.1 and +8.1 ps
     - 0
     - 0
     - 8,478, 8,481, 8,720, 8,720 and 8,720 um2
     - Release run
   * - 39
     - c054fee
     - release 1.5 alone from a clean checkout at 8 cores: 16 files of
       releases 1.1, 1.3, 1.4 and 1.5 equal to their digests; ``SIGNOFF
       PASS`` under ``blenheim_dpc_1200-reset_read``, record compared; every
       project check passed; 75 minutes
     - +24.1 ps
     - 0
     - +8.1 ps
     - 0
     - 0
     - 8,720 um2
     - Release run
   * - 40
     - c054fee
     - release 1.4 alone from a clean checkout at 7 cores: 12 files of
       releases 1.1, 1.3 and 1.4 equal to their digests; ``SIGNOFF PASS``
       under ``blenheim_dpc_1200-block_id``, record compared; every project
       check passed; 74 minutes
     - +24.1 ps
     - 0
     - +8.1 ps
     - 0
     - 0
     - 8,720 um2
     - Release run
   * - 41
     - dd00c69 (release 1.6)
     - the compact part's development build at 8 threads, paired columns on
       449 rows, to GDS and hand-off views; whole sign-off ``SIGNOFF PASS``
       under ``blenheim_dpc_compact`` (28 passed), record written; every
       project check of release 1.6 passed
     - +35.8 ps
     - 0
     - +6.6 ps
     - 0
     - 0
     - 8,929 um2
     - Release 1.6, the compact part
   * - 42
     - dd00c69
     - release 1.6 alone from a clean checkout at 14 cores: 8 files of
       releases 1.1 and 1.6 equal to their digests; ``SIGNOFF PASS`` under
       ``blenheim_dpc_compact``, record compared; every project check passed;
       51 minutes, peak 14.8 GiB
     - +35.8 ps
     - 0
     - +6.6 ps
     - 0
     - 0
     - 8,929 um2
     - Release 1.6, the compact part
   * - 43
     - 7ac5972 (release 1.6)
     - release run of all six configurations from a clean checkout, two
       sign-offs at a time at 7 threads: all 24 files equal to their digests;
       ``SIGNOFF PASS`` under every configuration, record compared; every
       project check passed; 154 minutes, peak 28.2 GiB
     - +29.4, +29.4, +24.1, +24.1, +24.1 and +35.8 ps (releases 1.1 to 1.6)
     - 0
     - +8.5, +6.8, +8.2, +8.1, +8.1 and +6.6 ps
     - 0
     - 0
     - 8,478, 8,481, 8,720, 8,720, 8,720 and 8,929 um2
     - Release 1.6, the compact part
   * - 44
     - 12fe061
     - a plain ``make`` from a clean checkout at ``NUM_CORES=4``, the layout
       on its pinned 8: all 24 files of releases 1.1 to 1.6 equal to their
       digests (``make check-digests``), 26 minutes; ``make
       compact-power-breakdown`` at edcf0b4 on this build made the power
       check's activity and wrote the tables of run 43's layout byte for byte
     - not signed off
     - not signed off
     - not signed off
     - 0
     - not signed off
     - as run 43
     - Power of the compact part by unit and by clock gate
   * - 45
     - 7687050
     - release 1.7's metal change on release 1.2's routed layout in a
       development build, then ``signoff run --record`` under
       ``blenheim_dpc-reset_read`` and ``make release-checks-1.7``: ``SIGNOFF
       PASS``, every project check passed, 4 of 42 layers changed (V1, M2,
       V2, M3)
     - +29.4 ps
     - 0
     - +6.8 ps
     - 0
     - 0
     - 8,481 um2
     - Read across a core reset ECO of the 1.1 GHz part
   * - 46
     - 37a9873 (release 1.7)
     - release run of all seven configurations from a clean checkout, two
       sign-offs at a time at 7 threads: all 28 files equal to their digests;
       ``SIGNOFF PASS`` under every configuration, record compared; every
       project check passed; 76 minutes, peak 30.4 GiB
     - +29.4, +29.4, +24.1, +24.1, +24.1, +35.8 and +29.4 ps (releases 1.1
       to 1.7)
     - 0
     - +8.5, +6.8, +8.2, +8.1, +8.1, +6.6 and +6.8 ps
     - 0
     - 0
     - as run 43, and 8,481 um2 for release 1.7
     - Release 1.7
