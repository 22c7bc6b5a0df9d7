Partition with dead logic removed and per-layer routing adjustments
===================================================================

The partition was built from an empty folder with the flow of commit e700fb7 on three threads, beside the top's
detailed routing (run 10). Three changes since run 07 reach it: the floorplan stage removes logic that drives
nothing before scan, the global route uses the per-layer adjustments (M2 0.45, M3 0.35, M5 and M6 0.15), and
routing is split into a global-route stage and a detailed-route stage. The run was taken to the global-route
database only, which the next detailed routing starts from.

The floorplan stage removed 10 instances and 10 nets, among them the five unread flops (``rsp_data[27]`` and the
four ANC rebuilders' ``out_tag[2]``) that had reached the scan chains in run 07. The chains now hold 4,748 flops,
2,374 each.

=============================  =================  ==================
Figure                         Run 07             This run
=============================  =================  ==================
flops in the chains            4,753              4,748
placement                      5,535 um2, 59%     5,533 um2, 59%
setup / hold after the tree    +29.8 / +11.4 ps   +31.0 / +9.2 ps
hold buffers after the tree    4,338              4,595
setup / hold at global route   +25.9 / +15.0 ps   +26.1 / +15.0 ps
overflow                       0                  0
M2 demand at global route      115,078 (54.1%)    86,322 (57.0%)
M3 demand at global route      139,442 (48.4%)    110,917 (46.2%)
M5 demand at global route      44,146 (19.5%)     47,132 (18.5%)
M6 demand at global route      48,782 (30.1%)     62,764 (33.8%)
global-route stage time        20 min, 8 threads  15.6 min, 3 threads
=============================  =================  ==================

Demand is in global-routing track units, and the percentages are of the capacity left after each layer's
adjustment, so they do not compare directly. M2 and M3 carry a quarter and a fifth less wire than in run 07, and
M6 more.

Detailed routing
----------------

Detailed routing resumed from the global-route database in the next session (flow of commit 5e07fd1, eight
threads) and ended with no violation after 115 minutes, against 222 minutes for run 07. The first two passes left
10,288 and 1,639 violations (run 07: 14,870 and 3,459).

The ECO round then resized one driver, which took the 6 slew misses on the extracted routes to none, but its
detailed routing stopped in the third pass::

    [ERROR DRT-1231] Pin g_output\[1\].u_output/u_crc.g_bank\[3\].bank\[33\]$_DFF_P_/SI does not have access point

The pin is on a net that the ECO had not touched. The database was therefore taken through the ECO stage with fill
only (``ECO_ROUNDS=0``), finish and views, and had a full ``signoff run --record``.

The ECO now takes the wires off such a net and routes again (commit bbe8703). Repeated so, the round's second
attempt went past the third pass, but it did not converge: its router started from 534 violations (273 in the first
attempt, on a routed database that the route stage had left with none) and held 261 from the fifth pass to the
16th and last, 34 on M1 and 227 on M2, all metal spacing. The stage then stopped on writing its report, because
``tee`` had not substituted the report's path (fixed in commit 8e81f43). Run 13's ECO round started from 279. A
probe ran one plain ``detailed_route`` pass on run 11's saved routed database, with no ECO edit: it too left 261
violations, so they come from reading the routed database into a new router session, not from the ECO's edits,
while signoff's DRC passes the GDS. Not yet traced further.

============================  ===================  ==========================
Figure (signoff)              Run 07               This run, fill only
============================  ===================  ==========================
setup, worst (SS)             +8.4 ps              +6.7 ps
hold, worst (FF)              +4.1 ps              +3.2 ps
slew over 0.32 ns (SS)        25 pins, 0.373 ns    6 pins, 0.341 ns
clock slew                    142 ps at 2 pins     41.8 ps, within 60 ps
static IR drop, VDD / VSS     0.559% / 0.641%      0.406% / 0.435%
RTL comparison                fails                passes
DRC, LVS                      pass                 pass
power on the workload         28.1 mW              28.0 mW
============================  ===================  ==========================

The verdict was SIGNOFF FAIL with 22 checks passed. Besides the 6 slew misses, ``structure`` failed on the input
``abuf_rsp_data[27]``, which no flop reads since the floorplan stage removed ``rsp_data[27]``: it is the stored
parity bit P of an audio response word, and each fade lane writes P afresh. It is now listed under ``[[allow]]``.
Three pending rows (``rtl``, ``ir``, ``clocks``) had nothing left under them and were removed.

The project's own checks on this database: scan shift passes (2 chains of 2,374 flops), the target report passes
(SLVT 16.6%, 55.6% at the floorplan), and the technology-rule report fails on the clock-layer rule with 90 clock
wires over 1 um on M2 to M4 (119 in run 07), with padding and kept-free tracks at 0.
