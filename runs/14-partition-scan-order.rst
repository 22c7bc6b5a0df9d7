Partition with scan chains in clock-leaf order, signed off
==========================================================

The partition was built from an empty folder on a new machine, from synthesis to views, with eight threads: the
flow of commit b078017, and the ECO stage of commit eff0e28. Against run 11 it has three changes that reach the
layout: the scan chains are put in clock-leaf order after the tree, global route repairs slew after each round's
hold buffers and once more at the end, and the abstract is written from the grid's database with whole-layer
obstructions. This is the partition of record.

Scan order and hold buffers
---------------------------

Run 11 added 4,595 hold buffers after the tree, most of them on the scan inputs of SDFH flops. The chains were
stitched along a snake through the placement before the tree existed, so that two neighbours in a chain often hang
on different clock leaves. The shift path from one flop's QN to the next flop's SI has no logic, so any skew in the
wrong direction needs buffers. The clock-tree stage now reorders each chain after the tree is built: the flops of
one leaf net follow each other, leaves in the order of their flops' mean position in the old chain, with the first
and last flops kept. A probe on this build's tree measured the hold slack at every SI pin before repair, the worse
of the two corners:

==================================  ================  ==================
Scan inputs, before repair          Location order    Clock-leaf order
==================================  ================  ==================
on the same leaf as their driver    1,058             4,168
below the 15 ps repair margin       2,282             273
below 0                             722               65
worst slack                         -30.9 ps          -17.1 ps
scan wire, flop to flop             27,656 um         25,660 um
==================================  ================  ==================

Hold repair after the tree then added 1,746 buffers for 856 endpoints (run 11: 4,595), and global route 25 more.
The scan shift simulation passes both chains (2,374 flops each) on the final netlist.

Slew
----

Run 11 ended with 6 pins at 0.341 ns against 0.32 ns after detailed routing, on a NAND2x1 over seven loads. Hold
repair had run after the last ``repair_design`` of global route, so the nets that its buffers loaded were not
repaired for slew again. Each repair round now repairs slew and capacitance first (``ROUTE_REPAIR_DESIGN``), and the
stage repairs once more after the last round. The global route ended with no pin over either limit, and signoff's
worst slew on the routed database is 0.248 ns, so the ECO stage found nothing to repair and only filled.

=============================  ==================  ==================
Figure (flow)                  Run 11              This run
=============================  ==================  ==================
setup / hold after the tree    +31.0 / +9.2 ps     +28.7 / +10.7 ps
setup / hold at global route   +26.1 / +15.0 ps    +26.6 / +15.0 ps
overflow                       0                   0
detailed routing               115 min, 8 threads  80 min, 8 threads
router violations, passes 0-2  10,288 / 1,639      10,131 / 1,687 / 1,311
router violations, end         0                   0
setup / hold before the ECO    +17.6 / +6.9 ps     +36.8 / +10.6 ps
slew misses before the ECO     6                   0
=============================  ==================  ==================

Signoff
-------

``signoff run signoff/xpt_partition.toml --record`` on the final database: SIGNOFF PASS, 28 checks passed
(frozen, antenna, rebuilt, levels, faults and record not applicable). The first run of the same database failed
only on a stale pending row for slew, which was removed, and the run was repeated on commit 101403a, which brings
the bench's new runs (the partition's bench now runs all seven, in 49 s): SIGNOFF PASS again, with the same layout
figures.

=============================  ==================  ==================
Figure (signoff)               Run 11, fill only   This run
=============================  ==================  ==================
setup, worst (SS)              +6.7 ps             +27.1 ps
hold, worst (FF)               +3.2 ps             +7.0 ps
slew, worst (SS)               0.341 ns, 6 over    0.248 ns, 0 over
clock slew                     41.8 ps             23.3 ps
skew at port registers         not recorded        20.5 ps (at most 47.1)
static IR drop, VSS            0.435%              0.262%
power on the workload          28.0 mW             27.9 mW
die area                       9,995 um2           9,995 um2 (goal 9,996)
=============================  ==================  ==================

The output budget that run 13 missed by 3.6 ps at ``stat_overflow[0]`` is met here, as every port budget is (36 of
36 slack items), with the worst output at ``out_data[43]`` +61.1 ps; run 13's miss was not traced to a cause.

The project's own checks on the final database: the target report passes (SLVT 18.1%, 55.6% at the floorplan,
64.5% routed, insertion delay 273 ps mean at SS with 48.6 ps of skew), and scan shift passes. The technology-rule
report fails on the clock-layer rule. With the bound for a pin drop tightened from 1 um to 0.2 um (see the report's
comment for the via-stack geometry), it counts 692 clock wires off M5/M6, with padding and the kept-free M7 tracks
at 0; at the old bound it counted 71 (run 11: 90).

Clock-layer rule
----------------

Of the 71 pieces over 1 um, 53 are on M4, 9 on M3 and 9 on M2, on 27 trunk nets. Their global-route guides already
run there: a fresh global route from the tree's database put 24 trunk guides of over 1.2 um on M2 to M4 (5 nets),
and after the repair rounds' incremental routes there were 35 (10 nets). The longest piece (10.8 um on M4, on
``clknet_1_1__leaf_core_clk`` at y = 19.8 um) follows such a guide. Of the fresh route's 23 guides on M4, 8 lie in a
gcell row (0.57 um) that an M6 strap pair (0.672 um at a pitch of 5.4 um) covers by more than half, and 6 more touch
or adjoin such a row. Since 5.4 um is not a multiple of the gcell, every other strap pair takes nearly all of one
row's M6 tracks, and a clock trunk whose horizontal run falls in that row is given M4. The rest follow the global
router's choices under congestion. A strap pitch that puts every pair across a gcell boundary leaves M6 tracks in
every row. A probe rebuilt this run from its technology-rule database to global route with the M6 pitch at 5.13 um
(nine gcells, every pair's centre within 0.015 um of a gcell boundary), everything else unchanged:

=======================================  =================  =================
Global route, clock trunks               M6 pitch 5.4 um    M6 pitch 5.13 um
=======================================  =================  =================
guides over 1.2 um on M2 to M4           35 (146 um)        9 (74 um)
trunk nets with such guides              10                 3
setup / hold                             +26.6 / +15.0 ps   +26.3 / +15.1 ps
=======================================  =================  =================

The probe was not routed in detail, and the partition of record keeps the 5.4 um pitch; the next partition build
is to take 5.13 um, with the drop checked again.

ECO router
----------

Any router session on a saved routed database started from about 270 false M1/M2 spacing violations (run 11). The
cause is the clock tree's non-default rule, with double spacing on M1 to M3: a new session checks the tapered pin
vias and patches of those nets with the rule's spacing, while the session that routed them did not. A reduced case
(the flow's gcd example with the rule on its leaf nets) showed 34 such violations on restart and none with the
rule's M1/M2 spacing held at the layers'. The ECO stage now holds that spacing while it routes and restores it
after. On this database the ECO stage had nothing to repair, so a probe ran the stage on the same routed database
with raised margins (``ECO_SETUP_MARGIN=40``, ``ECO_HOLD_MARGIN=12``), which forced a round: 2 cells swapped to
another Vt and 4 hold buffers, 14 nets routed again. Its router then ran::

    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

against 534, then 261 held from the fifth pass to the 16th, in run 11's second attempt. The round ended with setup
+40.2 ps and hold +12.2 ps in the flow's extraction, and 0 router and 0 antenna violations. On four threads beside
other runs it took 108 minutes, 97 of them in the router, whose first two passes each go over the whole block
(about 35 minutes a pass); an ECO round at the top will meet the same cost. Run 11's database no longer exists
(the machine was replaced), so the fix was shown on this run's database instead.
