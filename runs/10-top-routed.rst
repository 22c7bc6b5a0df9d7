Top routed to GDS, and its first full signoff run
==================================================

Detailed routing started from run 09's global-route database (the flow of commit 077539c up to global routing,
clock-tree step before commit 497f005), with the new detailed-route stage of commit 5f03305 on twelve threads. Two
branches followed it. The main build ran the ECO stage, which was killed by the kernel's out-of-memory handler in
its router (21 GB, beside the signoff run and another routing run), so it has no result. A second build folder took
the routed database through the ECO stage with ``ECO_ROUNDS = 0`` (fill only, commit fe22290), the finish stage and
the GDS stream, and that database had the top's first full ``signoff`` run and the project's own checks.

Detailed routing took 290 minutes and all 64 passes: 16,566 violations after the first (44 minutes), then 2,704,
1,945, 160, 55, and 13 to 37 from the sixth pass on, where each pass ran on one or two cores. The 13 left are all
on M6 at x = 218.04 to 218.27 um, the partitions' east edge: 11 shorts between a net's wire end and a partition's
M6 obstruction, and 2 spacing violations to a VSS strap there. The obstruction is the abstract's bloated M6, so
these need not be shorts in the merged GDS; signoff's DRC on the GDS decides that.

=============================  ===========================  ==========================================
Figure                         Global route (run 09)        Routed, fill only (flow's own extraction)
=============================  ===========================  ==========================================
setup at SS                    +2.6 ps                      -13.2 ps, 5 endpoints
hold at FF                     +9.9 ps                      -6.6 ps
slew over the limit            not counted                  68 pins
utilization with macros        83%                          83%, 53,783 um2
SLVT share                     15.1%                        14.8%
router violations              not routed                   13
=============================  ===========================  ==========================================

The worst setup path runs from the top's input register ``in_data[312]`` in the west column through six buffers
across the die to ``u_part3/in_data[312]``, captured at the partition's clock pin at 275 ps against a launch at
573 ps. It is one of the paths that the early partition clock pins hurt (see run 09); commit 497f005 raises them.

Own checks on this database: flat timing in sta gave setup -34.0 ps at SS (5 endpoints, across a partition
boundary) and hold -21.8 ps at FF (129 endpoints, at the top's input registers such as ``frame_strobe`` and
``in_data``; +3.6 ps across boundaries). In shift mode, setup passed with 5.6 ns to spare, and the constrained check
found 5 endpoints without a constraint, the D pins of ``u_config_crossing/in_reset`` and of each partition's
``rst_q``. Scan shift passed on the final netlist (9 chains, 26,624 flops). The technology-rule report: padding 0,
kept-free M7 tracks 0, clock layers 551.

The full ``signoff`` run (configuration copied with this build's database and GDS, so ``runs/signoff.csv`` holds
its figures under the name ``top10n``) ended SIGNOFF FAIL: 17 checks passed, and structure, crossings, macros,
grid, routing, ir, drc, lvs, slack, electrical, sdc and levels failed. In DRC and LVS the GDS and the database
disagree on the place of 198,838 cells (``_405_``, INVx1, "not at its place in the GDS"), and the deck reports
ACTIVE.S.2A 10,513 times; this was not traced. Power on the workload was 136.6 mW.

===========  ============================================================================================
Check        Finding
===========  ============================================================================================
grid         the partitions' VSS and the M6 VSS straps over them cut off from the top's VSS
ir           5.25% on VDD at ``u_part2`` against 2.5%; VSS not in one piece
slack        setup -13.2 ps at SS (5 endpoints), hold -9.0 ps at FF (22 endpoints)
electrical   slew over 0.32 ns at 68 pins at SS, worst 0.392 ns
routing      the 13 router violations
crossings    720 crossings without an entry; entries since written, passed in an ``--only`` run
structure    ``ahb_htrans[0]`` unread; since listed, passed in an ``--only`` run
sdc          no output budget for the scan outputs in func mode; since given, passed in an ``--only`` run
levels       the partition's run (run 07) does not pass
===========  ============================================================================================

Findings for the next top run:

* The top's grid has almost no VSS straps on M7: 5, against 86 for VDD. The kept-free M7 tracks are blocked by
  obstructions, and pdngen put the first VDD strap 0.112 um further right than the offset asked for, which left each
  VSS strap 0.016 um from an obstruction, so pdngen dropped them without a message. Probes with other offsets either
  dropped VDD instead or failed the channel repair at the east strip. Signoff reads the partitions' VSS as cut off
  from the grid, and the IR check reads 5.25% drop on VDD.
* The 13 router violations at the partitions' east edge come from wire ends on the partitions' M6 pins.
* The ECO stage needs about 21 GB at the top.
