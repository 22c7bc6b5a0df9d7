Top with a whole grid and aligned outputs, to global routing
============================================================

Run 10's signoff run left three faults that no ECO could mend: the GDS did not match the database, the partitions'
VSS was cut off from the top's, and 13 routing violations sat at the partitions' east edge. This run is the top
rebuilt from its floorplan with the fixes, on run 07's partition views, with the flow of commit 60021f1 (the scripts
of the stages before the global route did not change after they ran). It was taken to global routing only, since
detailed routing takes about five hours at the top.

GDS stream
----------

The top's stream rule set ``ADDITIONAL_LEFS`` on make's command line, which replaces the list to which the platform
adds the RVT and SLVT LEFs. KLayout then found 119 of the top's masters in no LEF and made a dummy macro of no size
for each, so every flipped instance of those masters was placed one row too low::

    Warning: Macro not found in LEF file: INVx1_ASAP7_75t_R - creating dummy macro

Signoff's DRC and LVS on run 10 counted 198,838 cells not at their places, and the front-end rule failures
(``ACTIVE.S.2A``, ``LIG.LISD.S.9A`` and others) came from the overlapping rows. The stream rule now names the LEFs
of all three threshold voltages, writes the layer file afresh, and fails unless the merge log names no missing
macro (commit 0becaf4). Run 10's final DEF, streamed again so, passed signoff's ``drc`` (3 of 3, 46 minutes), and
its ``lvs`` passed 6 of 7 items, VSS being open as below (``--only`` runs).

Power grid
----------

pdngen starts the M7 strap pair with the ground strap, measures the offset to its centre, and drops without a
message a strap that stands at the least spacing from an obstruction. In run 10 it kept 86 VDD straps on M7 and 5 VSS
straps, so nothing joined the partitions' VSS pins to the top's. The pdn stage now puts the pair on tracks 1 and 3
of each group of four M7 tracks, lifts the kept-free tracks' obstructions while pdngen runs and restores them, and
stops unless both supplies have equal on-track strap counts (this run: 86 and 86, 4,570 vias from M6 to M7 each).

The IR drop was judged by signoff's ``ir`` check alone, on run 10's routed database with its grid removed and built
again by the new pdn stage:

========================================  =============  =============
Grid (on run 10's routed database)        VDD            VSS
========================================  =============  =============
run 10 as routed                          5.25%          not in one piece
M7 mended, M8/M9 mesh at 20 um            5.24%          4.63%
M7 mended, M8/M9 mesh at 5.2 um           2.14%          1.90%
as above, bumps on every strap under      1.95%          1.74%
their pad
========================================  =============  =============

The worst point is inside a partition (``u_part2``), where the current reaches the partitions' M6 pins through the
0.032 um M7 straps. The mesh of 1.6 um straps at a pitch of 5.2 um (1.0 um apart) is now the pdn stage's, and the
bump map feeds each strap of a rail under a bump's 16 um pad. The top's limit is 2.5%.

Outputs and routing
-------------------

Run 10's 13 violations were on nets from the partitions' ``out_data`` pins to the top's output buffers. The top's
output ports stood up to 2 um off the partition pins that drive them, so each route jogged in the 3 um east strip.
The floorplan now places each ``sdi_out`` port at the y and on the layer of its partition pin (368 ports).

The first global route used the partition's per-layer adjustments (M2 0.45, M3 0.35, M5 and M6 0.15). It moved
about a tenth of the M2 and M3 demand upwards, but its setup slack was -67.7 ps (TNS -368.7 ps), on paths from the
top's input registers across the west column to the de-embedders' clock gates, and the stage stopped at its slack
limit. Its repair put 1,152 buffers on 631 nets, against 300 on 272 nets with the uniform adjustment. Both global routes needed about 18 extra
iterations to clear their overflow, as run 09's did, so the overflow was not the adjustments' doing. The top went
back to 0.25 on every layer (commit 60021f1), and the global route was repeated from the same clock-tree database:
setup -22.1 ps (TNS -38.6 ps) and hold +9.3 ps, within the stage's limits of -25 ps and -5 ps. Its worst path runs
from the input register ``in_data[86]`` (clock at 624 ps) through six buffers to a de-embedder's clock gate, whose
clock pin sees the clock 200 ps earlier than the registers do.

Clock tree and hold
-------------------

The partitions' clock pins were delayed to 362 to 372 ps, against a target of 359.3 ps from the mean core_clk
arrival at 6,165 top registers (601.2 ps) and the partitions' insertion delay (241.9 ps). Hold repair after the
tree stopped at OpenROAD's limit of 20% of the instances (RSZ-0060, 8,516 buffers, -22 ps); the scan inputs of the
SDFH flops take about 2.2 buffers an endpoint. The top's limit is now 30%, and the repair finished with 9,359
buffers (commit 29a46c1).

=============================  ====================  =====================  =====================
Figure                         Run 09                This run, adjusted     This run, uniform
=============================  ====================  =====================  =====================
setup / hold after the tree    +17.1 / +6.8 ps       +5.3 / +6.7 ps         same tree
setup / hold at global route   +2.6 / +9.9 ps        -67.7 / +2.3 ps        -22.1 / +9.3 ps
hold buffers after the tree    8,419                 9,359                  9,359
M2 / M3 demand                 114,379 / 282,415     102,280 / 253,321      128,045 / 301,540
utilization with macros        83%, 53,783 um2       83%, 53,900 um2        83%, 53,896 um2
=============================  ====================  =====================  =====================

Overflow was 0 in all three global routes. Not run: detailed routing, ECO, GDS and signoff of this top. The partition views are run 07's; the partition's
LEF from run 11 on has the same pins but a lower obstruction edge (0.133 um against 0.373 um), so the top must be
routed on the partition that it will be signed off with.
