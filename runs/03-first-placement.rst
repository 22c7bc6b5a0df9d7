First placement of both levels
==============================

Both levels were taken through the project's floorplan, rule, grid, scan and placement stages at 941 ps, on the
RTL of commit f76d86d and the flow of commit d11b480, with eight threads. The partition was placed first and its
abstract (LEF from the placed database, Liberty at SS from a session with a trial clock tree) stood in for it at the
top.

Partition size
--------------

An earlier pass of the same flow, on the RTL with ``FADE_GROUPS`` = 4 (run 02), sized the strip at 136 x 88 um for
56% and placed with +23.2 ps of slack. A strip that tall makes the four-strip stack 370 um high against a 210 um wide
outline, an aspect of about 1.7, outside the 1.2 to 1.4 that the specification allows. With ``FADE_GROUPS`` = 2, set
from the cell count (see :doc:`01-first-synthesis`), the strip is 136.0 x 67.5 um and the outline fits.

==========================  ==================  ==================
Figure                      Partition           Top
==========================  ==================  ==================
cells after synthesis       29,098              33,752
outline                     core 136.0 x 67.5   212.2 x 287.3 um
aspect                      not judged          1.354
start utilization           55.8%               not applicable
utilization after placing   60%                 84% with macros
placed instances            30,769              38,170
SLVT share                  18.8%               18.0%
scan flip-flops, chains     4,769 in 2          7,612 in 9
worst setup slack at SS     +69.5 ps            +168.7 ps
total negative slack        0                   0
==========================  ==================  ==================

Lines from the reports::

    xpt_partition: Netlist area 5124.4 um2, core 135.972 x 67.500 um, utilization 55.8%
    xpt_partition: worst slack max 69.5
    muhabura_xpt: Outline 212.166 x 287.280 um, aspect 1.354
    muhabura_xpt: worst slack max 168.7

The floorplan check passed on both databases (pin sides, macro orientation, a 25 um logic column between the SRAMs,
channels of 2 um between the strips, 829 of 3,315 M7 tracks kept free, chains 0 to 7 of 770 top flops each behind a
partition chain and chain 8 of 1,451 hclk flops). The technology-rule report counted zero violations of each rule on
both placed databases. The clock-layer count is zero only because no clock net is routed yet.

What was not run
----------------

Clocks are ideal, so hold, clock skew and the partitions' insertion delay are not in these figures, and the top's
slack rests on the trial partition view, which was written at SS only and with a driving cell on the clock. No
global route was run, so routing overflow is unknown. The power grid has had no DRC and no IR analysis.
