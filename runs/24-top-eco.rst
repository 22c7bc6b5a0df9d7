Top ECO on run 22's partition
=============================

Run 24 takes run 23's routed top (0 violations) through the ECO stage, fill, GDS and a full ``signoff run`` on
commit 5b9b852, against the partition of run 22, whose signoff had failed static IR. It was run to see the top's own
checks on the fade-lane fix while the partition was built again (run 25); the top of record is run 26, the same
route through the same ECO stage against run 25's views.

ECO stage
---------

=============================  ==================================================
Figure (flow, 12 threads)      This run
=============================  ==================================================
before the round               setup +23.0 ps, hold -14.0 ps at 98 endpoints, 10 slew violations
round                          8 drivers upsized, 125 hold buffers, 276 nets touched
router restart                 340, 24, 14 and 0 violations; 72.8 min, peak 25.6 GB
stage                          79.9 min
after the stage                setup +35.8 ps, hold +4.9 ps, 0 slew and 0 capacitance violations
=============================  ==================================================

The hold misses were at the top's input registers ``in_data[*]``, on the input ports' budget (worst -20.6 ps at
``in_data[6]`` in the repair's own estimate), not at the partition boundaries. The global-route stage had read
+2.7 ps of hold; it reads the constraints before its first parasitic estimate, so that ``at_mean_arrival`` may take
another reference register there than in the ECO stage, which reads them after the extraction. That is not
measured for this run.

Signoff
-------

``signoff run`` on six cores (without ``--record``), beside the partition's detailed route::

    FAIL  levels       0 of 1 items passed, 0 s
          fail xpt_partition: build/signoff/xpt_partition/report.json says FAIL
    FAIL  record       20 of 21 items passed, 0 s
          fail setup_slack_ns: 0.035769, recorded as 0.014587 (within 0.0188)
    SIGNOFF FAIL muhabura_xpt (not signed off): 28 passed; failed: levels, record

``levels`` failed on run 22's partition, and ``record`` on the setup figure, which is 21 ps better than run 20's in
``runs/signoff.csv``. Every other check passed: setup +35.8 ps at SS and hold +4.9 ps at FF in both modes, static
IR drop 2.03% (14.2 mV) from the assumed bumps, 137.0 mW on the workload, DRC 0 and LVS passing, 41,774 placed cells.
