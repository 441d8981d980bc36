Power at the slow and typical corners
=====================================

The power check of commit 34d88ee was run with ``make check-power`` on the
layout of run 15 (commit 17ac022), that is its final netlist, database and
SPEF. It simulated ``workload``, ``idle`` and ``quarter`` on the final
netlist, once for each window and once more for its activity, and reported
each run at SS and at TT in a layout session of its own. The same SPEF served
both corners, because the kit's extraction rules hold one corner. The check
passed::

    corner   run         std cells mW  memories mW*  annotated   ratio  limit
    slow     workload          18.336        42.953     99.95%
    slow     idle               1.204        42.719     99.95%    6.6%    15%
    slow     quarter            6.704        43.134     99.95%   36.6%    40%
    typical  workload          21.981        42.954     99.95%
    typical  idle               0.809        42.719     99.95%    3.7%    15%
    typical  quarter            7.620        43.137     99.95%   34.7%    40%
    * memories from their typical views at both corners, an estimate
    PASS power_ratio: slow idle 6.6%, quarter 36.6% of 18.34 mW; typical idle 3.7%, quarter 34.7% of 21.98 mW

Results
-------

All figures are in mW. The memories have typical views only, so their figures
are estimates at both corners, and they stay out of the ratios.

=======  ============  ==============  ===================  ==============  =========  =====
corner   run           standard cells  memories (estimate)  pins annotated  ratio      limit
=======  ============  ==============  ===================  ==============  =========  =====
slow     ``workload``  18.34           42.95                99.95%          full load
slow     ``idle``      1.20            42.72                99.95%          6.6%       15%
slow     ``quarter``   6.70            43.13                99.95%          36.6%      40%
typical  ``workload``  21.98           42.95                99.95%          full load
typical  ``idle``      0.81            42.72                99.95%          3.7%       15%
typical  ``quarter``   7.62            43.14                99.95%          34.7%      40%
=======  ============  ==============  ===================  ==============  =========  =====

Slow corner (SS, 0.63 V, 100 C):

============  ===================  ========  =========  =======  ======
run           group                internal  switching  leakage  total
============  ===================  ========  =========  =======  ======
``workload``  clock                1.499     2.564      0.045    4.108
``workload``  sequential           7.854     1.031      0.306    9.191
``workload``  combinational        2.224     2.612      0.201    5.037
``workload``  memories (estimate)  41.434    0.229      1.289    42.953
``workload``  standard cells       11.577    6.207      0.553    18.336
``idle``      clock                0.165     0.318      0.057    0.540
``idle``      sequential           0.115     0.000      0.316    0.431
``idle``      combinational        0.000     0.000      0.233    0.233
``idle``      memories (estimate)  41.430    0.000      1.289    42.719
``idle``      standard cells       0.280     0.318      0.606    1.204
``quarter``   clock                0.775     1.140      0.051    1.965
``quarter``   sequential           2.345     0.280      0.315    2.940
``quarter``   combinational        0.702     0.884      0.213    1.799
``quarter``   memories (estimate)  41.474    0.371      1.289    43.134
``quarter``   standard cells       3.822     2.303      0.579    6.704
============  ===================  ========  =========  =======  ======

Typical corner (TT, 0.7 V, 25 C):

============  ===================  ========  =========  =======  ======
run           group                internal  switching  leakage  total
============  ===================  ========  =========  =======  ======
``workload``  clock                1.823     3.286      0.004    5.113
``workload``  sequential           9.508     1.326      0.033    10.867
``workload``  combinational        2.602     3.373      0.027    6.001
``workload``  memories (estimate)  41.434    0.231      1.289    42.954
``workload``  standard cells       13.933    7.984      0.064    21.981
``idle``      clock                0.201     0.398      0.005    0.604
``idle``      sequential           0.140     0.000      0.035    0.175
``idle``      combinational        0.000     0.000      0.030    0.030
``idle``      memories (estimate)  41.430    0.000      1.289    42.719
``idle``      standard cells       0.341     0.398      0.070    0.809
``quarter``   clock                0.935     1.454      0.005    2.394
``quarter``   sequential           2.845     0.360      0.034    3.239
``quarter``   combinational        0.824     1.136      0.028    1.988
``quarter``   memories (estimate)  41.474    0.374      1.289    43.137
``quarter``   standard cells       4.603     2.950      0.067    7.620
============  ===================  ========  =========  =======  ======

From the typical to the slow corner
-----------------------------------

At SS the workload's standard-cell power falls from 21.98 to 18.34 mW. Its
dynamic part falls by a factor of 0.81 with the lower supply, while the
standard-cell leakage grows 8.6 times, from 0.064 to 0.553 mW. The idle run
stops the logic and keeps only the clock tree toggling, so at SS leakage is
half of its power (0.61 of 1.20 mW), and its ratio rises from 3.7% to 6.6%.
The quarter ratio rises from 34.7% to 36.6%, which leaves 0.63 mW below its
limit at SS. No ratio misses at either corner.

The memories draw 42.7 to 43.1 mW in every run. Their Liberty views put the
internal power on the clock pin whatever the chip enable does, and the memory
clocks are not gated, so these figures hardly follow the load.

The sign-off power group of the same layout, over the same workload window,
gave 21.79 mW of standard cells at TT, and 79.34 mW for the whole block with
the memories' Liberty power and the specification's estimated memory power.
*Project checks*, section *Power ratios*, compares the two group by group.

Not measured
------------

Glitch power is not counted, because the simulation has no cell delays. The
fast corner is not reported, since no target is stated there.

The 1.2 GHz part
----------------

The power check of the 1.2 GHz part (``make speed-check-power``, with the
memories counted, the bench at 833 ps and the tracker memory's clock pin held
to no edge in ``idle``) ran on the layout of run 24. 208,746 of 208,934 pins (99.91%) had activity from
the simulation in every run. All figures are in mW, and the memories' are
estimates from their typical views.

=======  ============  ======  ==========  =============  ========  ========  ============
corner   run           clock   sequential  combinational  memories  standard  whole block
=======  ============  ======  ==========  =============  ========  ========  ============
slow     ``workload``  4.931   10.721      5.729          23.015    21.381    44.396
slow     ``idle``      0.598   0.525       0.297          1.289     1.419     2.708
slow     ``quarter``   2.337   3.389       1.897          6.800     7.622     14.421
typical  ``workload``  6.144   12.738      6.734          23.017    25.617    48.634
typical  ``idle``      0.666   0.279       0.041          1.289     0.986     2.275
typical  ``quarter``   2.853   3.780       2.017          6.800     8.650     15.450
=======  ============  ======  ==========  =============  ========  ========  ============

The ratios are 6.6% idle and 35.6% quarter for the standard cells at SS (3.8%
and 33.8% at TT), and 6.1% and 32.5% for the whole block at SS (4.7% and
31.8% at TT), against 15% and 40%. In ``idle`` every memory clock pin is
still, so the memories draw only their leakage (1.289 mW), where release 1.2's
tracker memory was clocked on every cycle. At SS the standard cells' leakage
is 0.63 mW of the workload's 21.38 mW and 0.69 mW of the idle run's 1.42 mW.
