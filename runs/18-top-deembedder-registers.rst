Top with the de-embedders' input registers
==========================================

The top was built from synthesis with commit 238658c, on three threads beside run 17's detailed route, on run 16's
abstract and early views. Against run 17 only the RTL changed: each de-embedder takes its word, valid bit, tag and
the arrival stamp through a register of its own (218 flops).

After the tree
--------------

=============================  ====================  =====================
Figure (flow, after the tree)  Run 17                This run
=============================  ====================  =====================
setup at SS / hold at FF       +16.3 / +7.9 ps       +58.5 / +7.0 ps
core_clk at SS, registers      483 to 563 ps         499 to 580 ps
hold buffers                   2,508 (1,075 ends)    2,825 (1,174 ends)
SLVT share                     17.8%                 17.5%
=============================  ====================  =====================

The de-embedders' clock-gate paths are gone from the top of the list. The worst setup path now runs inside an
audio read queue (``g_queue[3].u_queue``, +58.5 ps), and the next one from a new input register
(``deembed_sub[25]``) to a de-embedder's slot gate (+59.2 ps).

Global route
------------

The first global route did not settle as run 17's did. After its first 50 congestion iterations (about 50 minutes)
it took the non-default rule off the root of ``core_clk``, after 50 more off a de-embedder's slot clock, and it was
still iterating after two hours when this record was written (run 17: 27 iterations, 19 minutes). A probe routed
this run's tree with three congestion iterations to see where the overflow sits:

=====================  =========  =========
Overflow after three   Run 17     This run
iterations
=====================  =========  =========
M6 (horizontal)        93         68
M7 (vertical)          60         63
all layers             171        148
=====================  =========  =========

In both runs the overflow sits over the south end of the east SRAM (x 50 to 70 um, y 130 to 180 um), and the nets
named there are largely the same: stream input bits, the switching-line bus, the SRAMs' read data and a few clock
leaves. Over the SRAM, M6 is the only horizontal layer, and these nets cross it between the column of logic between
the SRAMs and the partitions. Run 17's route got through them in 27 iterations and this one has not, with nearly the
same demand, so the root-only rule took away most of the trouble but not its cause. What is left to try, in order:
more global-route capacity on M5 to M7, which over the SRAMs carry only through-wires and no pin access (the
partition already routes with 0.15 on M5 and M6), and then keeping the logic that talks to the partitions out of the
column between the SRAMs.
