First top-level clock tree and global route
===========================================

The top was taken from its floorplan through the clock tree and a first global route, on the netlist synthesized
from the RTL of commit 33a1d7d and the partition views of run 04, with six threads. It reads the views as written
(LEF, and Liberty at SS and FF from sessions of one corner each). This run was made to find the top's layout
problems early, so its figures describe a netlist that the review fixes have since changed.

Clock tree
----------

=========================  ======================================
Figure                     After the clock tree
=========================  ======================================
setup worst slack at SS    -232.7 ps (one path, see below)
hold worst slack at FF     -18.8 ps, TNS -1,490 ps
register clock at SS       265 to 602 ps, mean 516 ps
register clock at FF       131 to 302 ps, mean 258 ps
utilization                86% of the core, with the macros
=========================  ======================================

The one setup miss ran from ``hresetn`` through the reset synchronizer's test bypass to ``ahb_hreadyout``, against
the two 2.0 ns AHB-Lite budgets. The layout constraints left ``test_mode`` free, and no mode has that path at the
4 ns period (``test_mode`` is 0 in func, and shift runs at 10 ns). The top's layout constraints now hold
``test_mode`` at 0. The hold misses are on scan paths, where the registers' clock arrival spreads over 337 ps.

For ``core_clk`` the tree builder made a macro tree of 181 sinks, which holds the four partitions' clock pins, beside
a register tree of 2,011 sinks and a tree for each gated net, and took the partitions' insertion delay from their
Liberty (``min_clock_tree_path`` and ``max_clock_tree_path``, about 230 ps at SS). The other 177 sinks of the macro
tree were not identified in this run. The registers' clock came out at a mean of 516 ps.
Whether that is the balancing against the partitions' insertion delay was not traced path by path in this run. That
latency and its spread are the next work at the top.

Global route
------------

Global routing ended with overflow after its 50 extra passes (about 50 minutes)::

    M6              366286         92493           25.25%             2 /  1 / 81
    M7              299949         54339           18.12%             1 /  2 / 64
    Total          2509510        824143           32.84%             3 /  3 / 145
    [ERROR GRT-0116] Global routing finished with congestion.

The 145 overflows lie at x = 61 to 65 um and y = 162 to 218 um, over the east SRAM, which stood flush against the
partitions. The nets there are the shadow configuration (``shadow_source``, ``shadow_fade_step``), the line numbers
and the input words, which all run from the logic column to the partitions' west pins and can only cross the SRAM on
M5 to M7. The west column is now 80 um wide, which leaves a channel of about 13 um east of the east SRAM for M2 to
M4 as well, and keeps the outline's aspect ratio at 1.340 with the final partition size (1.403 with 70 um).

A second attempt routes this database in detail with the overflow allowed (``ROUTE_ALLOW_CONGESTION=1``) and the
timing gate off, only to give the sign-off checks of the top a first figure on a GDS. It is a trial, not a candidate
for sign-off.
