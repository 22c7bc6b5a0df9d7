Partition ECO on constraints read after the extraction
=====================================================

Run 22 is the partition of record. It was built again from the clock tree on commit d494980, whose layout
constraints are the same as run 21's, so its tree, global route and detailed route came out as run 21's: the same
figures at every stage, 0 violations after the detailed route's eighth pass, and 96 minutes for the route stage with
the top's router beside it. Only the ECO stage differs: it now reads the extracted routes before the constraints,
so that ``at_mean_arrival`` takes its reference register on the routed clock tree (see run 21).

ECO round
---------

=============================  ====================  ====================
Figure (flow)                  Run 21                This run
=============================  ====================  ====================
setup / hold before the round  +20.7 / +10.6 ps      -5.1 / +10.6 ps (3 endpoints)
ECO round                      none                  12 cells resized (11 to a faster Vt, 1 up)
router after the round         none                  33 violations after the restart's first pass (13.6 min),
                                                     0 after the second (12.5 min)
setup / hold after the stage   +20.7 / +10.6 ps      +14.5 / +10.6 ps
=============================  ====================  ====================

Own checks on the routed database: scan shift passed, the target report passed (the same figures as run 21), and the
technology-rule report counted padding 0, kept-free M7 tracks 0 and 716 clock wires off M5/M6.

Signoff
-------

``signoff run --record`` on four cores, beside the top's detailed route, gave::

    FAIL  ir           1 of 2 items passed, 883 s
          fail drop/VSS: 0.57857 % (at most 0.5), 4.05 mV at clkbuf_1_0__f_core_clk (48.6, 28.08)
    SIGNOFF FAIL xpt_partition (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

=============================  ====================  ====================
Figure (``signoff``)           Run 16                This run
=============================  ====================  ====================
setup at SS                    +18.8 ps              +12.9 ps
hold at FF                     +7.9 ps               +6.7 ps
static IR drop, VDD / VSS      0.250% (worst)        0.46% / 0.58%, limit 0.5%
power on the workload          27.95 mW              28.0 mW
=============================  ====================  ====================

The output budget now passes. The VSS drop is a single spot: the average over the grid is 0.2 mV, and the worst
4.05 mV lies at the east end of a row that stops at x 49.1 um (``PHY_EDGE_ROW_96_2_Right``), where the tree builder
put a root buffer of the register tree (``clkbuf_1_0__f_core_clk``, BUFx12f, the largest current on VSS at
0.53 mA) with its dummy load beside it. The rail there reaches the M5 straps only at its other end. Run 16's tree
had no root buffer at a row end. The fix, not built yet, is to keep the tree's root and trunk buffers off row ends
that have no strap, or to give such row ends a strap of their own; either needs the partition built again from
the grid or the tree. The partition is therefore not signed off on the main line's RTL.
