Top on the fade-lane fix
========================

Run 23 builds the top from synthesis on commit 0b365e4, on twelve threads, from an empty build folder. Its stages up
to detailed routing read run 21's abstract (from the grid database, so it does not change with the partition's
routes) and run 21's early timing views, written from the partition's global routes (``TOP_PARTITION_VIEWS=early``),
so that the top's floorplan started 27 minutes after the partition's synthesis, where the final views came 100
minutes after it. The ECO stage reads the final
views of the partition of record (run 22). Against run 19 the top has the fade-lane fix in its partitions, the tree
stage's delay-net names, the grid's 20-cut M7-M8 arrays, and hold repair against the 20 ps at the partitions' clock
pins from the tree stage on, not only in the ECO.

Tree and global route
---------------------

=============================  ======================  ======================
Figure (flow)                  Run 19                  This run
=============================  ======================  ======================
hold buffers at the tree       not recorded            3,347
setup / hold after the tree    not recorded            +20.2 / +5.6 ps
global route overflow          0                       0 (M3 42.8%, M5 34.9% of capacity)
setup / hold at global route   not recorded            +26.6 / +2.7 ps
tree and global-route stages   6.6 + 22.1 min          6.2 + 21.5 min
=============================  ======================  ======================

The partitions' clock pins were delayed by 2 to 4 buffers to 373.5 to 390.8 ps, against a target of 376.6 ps from the
early views' insertion delay of 229.2 ps; the top's registers spread over 548.5 to 640.8 ps at SS after global
routing (mean 600.9 ps).

Detailed route
--------------

The detailed router writes its violations after every pass (commit 0b365e4). The table is the second route, which
ran from 18:09 beside run 22's partition router and signoff at first, then alone:

=====  ==========  =================  ==================================================
Pass   Violations  Time               Where (20 um bins with the most, first route)
=====  ==========  =================  ==================================================
0      13,588      35.8 min
1      2,072       45.3 min           x 60 to 80 um: 299 at y 80, 203 at y 120, 177 at y 60
2      1,547       24.0 min           x 60 to 80 um: 228 at y 80, 197 at y 120, 193 at y 60
3      175         17.7 min
4      34          6.4 min
5 to   13 to 0     about 25 min
=====  ==========  =================  ==================================================

The stage took 156.6 minutes to 0 violations and 0 antenna violations, with a peak of 25.9 GB (run 19: 189.9
minutes). The first three passes tear up and route every net in each window, whatever its count, so they take most
of the stage. After them the violations sit in the channel between the east SRAM and the partitions (x 60 to 80 um),
where the top's logic meets the partitions' west pins, and on M2 and M3. The ECO stage, fill, GDS and signoff were
not run in this session.

The first detailed route was killed by the kernel's out-of-memory handler in its fourth pass (818 violations at
half of the pass, 2 h 27 min in), with 25.5 GB resident. Two partition routers ran beside it at about 12 GB each: a
build of the partition that had been stopped kept its router, because the stop matched the partition's name, which
the router's own command line does not carry. The route was started again at 18:09 from the same global route, at
a lower priority than the partition's run 22.
