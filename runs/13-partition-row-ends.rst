Partition with M5 straps at the macros' row ends, split clock leaves and buffered long nets
========================================================================================

This run is run 11 with three changes made for the checks that run 07 failed: M5 straps where rows end at the FIFO
macros' halos, clock leaf nets split where their registers spread over more than 35 um, and long nets buffered at
global route. It started from run 11's synthesized netlist, with the flow of commit 29a46c1 up to global routing
and its ECO stage of commit bbe8703.

Row ends at the macros
----------------------

Run 07's worst static drop (0.559% on VDD, 0.641% on VSS, against the partition's 0.5%) was at a clock buffer on a
row that ends 2.1 um west of a FIFO macro. The nearest M5 strap stood 2.5 um further west and the next one east
crosses no rail, so that rail end was fed from one side only. After pdngen, the pdn stage now adds an M5 strap pair
just inside each row end at a macro's halo that has no strap of either supply within 2 um, with via stacks and vias
copied from pdngen's own. Eight straps were added. Re-gridded so on run 07's routed database, signoff's ``ir`` check
alone read 0.262% on VDD and 0.260% on VSS, now at a FIFO macro; re-gridded without them it read 0.559% and 0.641%,
as run 07's own run did. Run 11, without the straps, read 0.406% and 0.435% in its own placement.

Clock leaves and long nets
--------------------------

Run 07's slew and clock-slew misses all sat in output 3's first fade lane: a gated clock whose stamp registers,
46 um apart, hung on one leaf buffer (142 ps of clock slew at TT against 60 ps), and a 12-load net over 60 um from a
BUFx6f (0.373 ns at SS against 0.32 ns). Run 11's tree had the same nets. The clock-tree stage now cuts a leaf net
whose registers spread over more than 35 um at the widest gap between them, and gives the far group a buffer of its
own. It split 3 nets; a first version that cut at the median put registers from both ends on the new buffer, and
was replaced before this run. Global-route repair now buffers nets over 50 um: 681 buffers on 503 nets.

=============================  =====================  =====================
Figure (flow)                  Run 11                 This run
=============================  =====================  =====================
setup / hold after the tree    +31.0 / +9.2 ps        +31.0 / +9.2 ps
setup / hold at global route   +26.1 / +15.0 ps       +26.7 / +15.0 ps
cell area at global route      6,194 um2, 66%         6,303 um2, 68%
overflow                       0                      0
detailed routing               115 min, 8 threads     126 min, 6 threads
router violations              0                      0
setup / hold before the ECO    +17.6 / +6.9 ps        +13.6 / +12.5 ps
slew misses before the ECO     6                      6
=============================  =====================  =====================

The ECO round upsized one driver, which cleared the 6 slew misses on the extracted routes, but its router stopped
with DRT-1231 on a re-embedder flop's D pin that the round had not touched, and the retry would have stopped on
writing its report (see run 11). The routed database was therefore taken through fill only, finish and views, and
had a full ``signoff run --record`` under the configuration's copy ``part13`` (build folders differ): SIGNOFF FAIL,
17 checks passed.

The clock-leaf split named a buffer ``clock_split2717`` in one call and a net ``clock_split2717`` in another,
because ``insert_buffer`` counts both with one counter. Yosys would not read the final netlist, so gatesim, equiv,
rtl, structure, crossings, power and ir could not run, and the SPEF reader could not place that net's nodes
(parasitics failed on it at all three corners). The split now names buffers and nets apart (commit 29fba8c). Of the
checks that ran, DRC, LVS, routing, clocks and SDC pass; slew fails at 6 pins (0.353 ns, on output 1's first fade
lane), and setup fails at one output port, ``stat_overflow[0]``, by 3.6 ps against its budget; hold is +10.2 ps.
Run 11 stays the partition of record.
