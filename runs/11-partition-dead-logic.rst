Partition with dead logic removed and per-layer routing adjustments, to global routing
=====================================================================================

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
M6 more. Whether this shortens detailed routing, as the trial on run 07's clock-tree database suggested (first-pass
violations down 31%), is not yet known: detailed routing was not started in this session.

Not run: detailed routing, ECO, GDS, views and ``signoff``. The top of run 10 uses run 07's partition.
