Top: SIGNOFF PASS on the partition of record
============================================

Run 26 is the top of record. It is run 23's detailed route (0 violations, 156.6 minutes) taken through the ECO
stage, fill and GDS again on commit f60dd27, against run 25's final partition views, on twelve threads. The grid
stage ran again for the new grid script and gave a database byte-identical to run 23's, so nothing before the ECO
stage changed.

ECO stage
---------

=============================  ==================================================
Figure (flow, 12 threads)      This run (run 24, against run 22's views)
=============================  ==================================================
before the round               setup +23.0 ps, hold -14.0 ps, 10 slew violations (the same)
round                          8 drivers upsized, 126 hold buffers at 99 endpoints (125 at 98)
router restart                 340, 23, 14 and 0 violations; 71.9 min, peak 24.9 GB (72.8 min)
stage                          80.2 min (79.9 min)
after the stage                setup +35.8 ps, hold +4.9 ps (the same)
=============================  ==================================================

As in run 24, the hold misses were at the top's input registers ``in_data[*]`` on the input ports' budget. Routing
the top took 156.6 minutes of detailed routing and 80.2 minutes of ECO, and its signoff run 40 minutes on ten
cores (DRC the last to end, at 2,376 s), about 4.6 hours together against the three hours aimed at.

Signoff
-------

``signoff run --record`` on ten cores, with the project's own checks beside it::

    PASS  levels       1 of 1 items passed
    SIGNOFF PASS muhabura_xpt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ====================  ====================
Figure (``signoff``)           Run 20                This run
=============================  ====================  ====================
setup at SS                    +14.6 ps              +35.8 ps
hold at FF                     +5.1 ps               +4.9 ps
static IR drop, VDD / VSS      1.95% (worst)         2.03% / 1.69% from the assumed bumps, limit 2.5%
power on the workload          136.3 mW              137.0 mW
DRC / LVS                      pass                  pass (0 violations)
placed cells                   41,216                41,775
=============================  ====================  ====================

The ``levels`` check read ``build/signoff/part-release/report.json``, the partition's ``signoff run --release`` on
run 25 (SIGNOFF PASS, 29 checks), which judged the same database as the recorded run. ``signoff run --release`` on
this run's top, on eight cores, gave SIGNOFF PASS with 30 checks.

Own checks
----------

=============================  ==================================================
Check (routed database)        Result
=============================  ==================================================
technology rules               padding 0, kept-free M7 tracks 0, clock wiring off M6/M7 2,031 (run 20: 2,035):
                               not met
scan shift                     passed, 9 chains, 26,822 scan flops, flushed for 3,174 clocks
target report                  passed: aspect 1.340, channels 1.944 um, SLVT 16.6% at the top and 18.1% over
                               the block, 41,775 cells at the top and 175,371 in all
flat timing (sta, both         passed: func setup +13.4 ps at SS (+69.8 ps across a partition boundary), func
netlists, flow extraction)     hold +1.8 ps at FF (+6.9 ps across a boundary), shift hold +4.9 ps at FF, shift
                               setup over 5.5 ns; every net annotated, no check_setup finding
=============================  ==================================================

Run 20's flat-timing miss (-0.4 ps of hold at two ``hclk`` endpoints from ``ahb_hwdata[6]``) is gone: the worst
flat hold in functional mode is now +1.8 ps at FF. The flat setup figure (+13.4 ps) is lower than signoff's top
figure because flat timing includes the partitions' own paths: its worst path runs inside each partition, from
``slot[7]`` to ``g_output[3].u_output/stream_data[7]``; the partition's own signoff gives +7.6 ps on signoff's
extraction.
