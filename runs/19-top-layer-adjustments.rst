Top with global-route adjustments per layer, on the partition's final views
==========================================================================

The top was built again from its clock-tree stage with the flow of commit 54c278f (layer adjustments of commit
4165a58, views of 54c278f), on twelve threads, from run 18's placement (commit 238658c's RTL, the de-embedders' input registers). Two
things changed against run 18: the global-route adjustments per layer, and the partition's timing views that the
stages up to detailed routing read (the final views of run 16 in place of its early views).

Global-route capacity over the SRAMs
------------------------------------

Run 18's first global route did not settle (see its record): the overflow sat over the south end of the east SRAM,
where M1 to M4 are blocked, M6 is the only horizontal layer, and at the uniform adjustment of 0.25 a global-route
cell between two M6 straps kept 2 tracks (the probe's congestion report: ``capacity:2 usage:3`` at y 180.7 um). The
adjustment keeps room for the via stacks down to the cells' pins, which M6 and M7 need least. Five probes routed run
18's clock-tree database with the same script as the stage's first global route (up to 50 congestion iterations,
overflow allowed so that each reports), on four or six threads:

=====  ==========================================  ==========  ======  ========  =========  =========
Probe  Adjustments (0.25 on every other layer)     Iterations  Time    Overflow  M2 / M3    Wire
                                                                                  demand     length
=====  ==========================================  ==========  ======  ========  =========  =========
A      M5 0.15, M6 0.10, M7 0.10                   15          230 s   0         114,498    554,721
                                                                                  / 281,155  um
B      M5 0.10, M6 0, M7 0                         10          122 s   0         108,584    535,683
                                                                                  / 267,190  um
C      M2 0.40, M3 0.30, M5 0.15, M6 0.05, M7 0.05 17          276 s   0         105,214    565,937
                                                                                  / 272,611  um
D      M2 0.45, M3 0.35, M5 0.10, M6 0, M7 0       13          148 s   0         92,231     548,953
                                                                                  / 237,044  um
E      M2 0.40, M3 0.30, M5 0.10, M6 0.05, M7 0.05 16          231 s   0         103,498    561,685
                                                                                  / 270,428  um
=====  ==========================================  ==========  ======  ========  =========  =========

Every probe cleared the overflow that run 18's uniform 0.25 did not clear in two hours, so the capacity over the
SRAMs was the cause. D is the flow's setting now: it settles almost as fast as B and takes a fifth of the demand off
M2 and M3, where run 17's detailed route spent its first passes (after pass 0: 3,258 eolKeepOut, 2,490 recheck and
1,203 short violations on M2; 1,760 recheck and 1,367 spacing on M3; 11,200 of 17,031 on the two layers). The same
M2 and M3 values had cost run 12 -67.7 ps of setup at global route, on paths into the de-embedders' clock gates that
commit 238658c has since cut with a register stage; this run shows what they cost now.

Partition views
---------------

Run 16's early views, written from its global routes, put the partition's outputs 28.6 ps (SS) and 15.1 ps (FF)
later on average than its final views, and its clock tree 10.0 ps (SS) longer. The top's stages up to detailed
routing had read the early views, so that the top could start before the partition was routed; a tree balanced to
them leaves the ECO that much hold at the partition boundary. The final views of record exist, so the top now reads
them from the floorplan on (``TOP_PARTITION_VIEWS=early`` keeps the early start).

After the tree
--------------

=============================  ====================  =====================
Figure (flow, after the tree)  Run 18                This run
=============================  ====================  =====================
setup at SS / hold at FF       +58.5 / +7.0 ps       +20.8 / +6.0 ps
core_clk at SS, registers      499 to 580 ps         482.6 to 564.1 ps
hold buffers                   2,825 (1,174 ends)    2,739 (1,137 ends)
SLVT share                     17.5%                 17.6%
=============================  ====================  =====================

Global route
------------

The first global route settled in 11 congestion iterations, and the whole stage (the route, the repairs and their
incremental routes) took 22.1 minutes:

=============================  ======================  ======================
Figure (flow, global route)    Run 17                  This run
=============================  ======================  ======================
first global route             18:47 min, 27 iter.     about 4 min, 11 iter.
whole stage                    81 min                  22.1 min
overflow                       0                       0
setup at SS / hold at FF       -16.5 / +0.7 ps         +11.1 / +6.2 ps
repair buffers (design)        not recorded            1,057 on 611 nets
hold buffers in the stage      not recorded            313
wire length                    not recorded            549,442 um
=============================  ======================  ======================

Demand after the stage: M2 26.2%, M3 42.5%, M4 19.1%, M5 33.7%, M6 16.5%, M7 15.8% of the adjusted resource. The
worst setup path now runs inside an audio read queue (``g_queue[3].u_queue/g_entry[3].address[11]`` to its
``count[1]``, +11.1 ps), and the next one outside the queues from a de-embedder input register
(``deembed_sub[24]``) to a slot gate (+61.0 ps). The layout picture at global route is
``runs/muhabura_xpt_groute.png``.

Detailed route
--------------

The detailed route took 189.9 minutes on twelve threads to no violation and no antenna violation, with a peak of
25.2 GB. Run 17 (uniform 0.25, old RTL, same thread count) had taken about 200 minutes to reach 2 violations after
seven passes and was stopped there.

=====  ===========================  ===========================
Pass   Run 17: violations, time     This run: violations, time
=====  ===========================  ===========================
0      17,031, 41.4 min             13,314, 37.8 min
1      2,853, 59.1 min              2,005, 58.9 min
2      2,076, 43 min                1,679, 37.4 min
3      131, 24 min                  170, 27.3 min
4      50, 6 min                    69, 9.3 min
5      22, 11 min                   13
6      4, 6 min                     2 (passes 6 to 23, about 15 min in all)
24                                  0
=====  ===========================  ===========================

After pass 0, M2 still held 2,541 eolKeepOut and 2,107 recheck violations, and M3 1,292 recheck and 834 spacing
ones, so the reservation on M2 and M3 cut the first passes' violations by a fifth but not their time: passes 0 to
2 took 134 minutes against 143. With M6 and M7 at 0, the upper layers had more of the early violations (M5 to M7 with
their vias: 2,584 after pass 0 against run 17's 1,673), and they were gone by pass 3. The router's time goes to the first three passes over the
standard-cell area (about 25 CPU hours of the 30.6), which this run did not locate further, since the route stage
writes no report for each pass.

ECO
---

The ECO stage read the route stage's extraction of the detailed routes. Before its round the flow timed:

=============================  ======================  ======================
Figure (flow)                  Global route            Extracted routes
=============================  ======================  ======================
setup at SS                    +11.1 ps                -13.9 ps (1 endpoint)
hold at FF                     +6.2 ps                 -12.5 ps (171 ends, TNS -253.6 ps)
slew over 0.32 ns              0 pins                  31 pins
core_clk at SS, registers      483.7 to 563.0 ps       476.7 to 553.9 ps
=============================  ======================  ======================

The setup path is the same audio read queue path as at global route (``g_entry[3].address[11]`` to ``count[1]``).
The worst hold paths run from the stream inputs to the top's input registers (``sdi_in_sub[30]`` to
``in_sub[30]``, -12.5 ps), and the slew misses sit on one de-embedder's nets (``g_input[15]``, up to 320.6 ps
against 320 ps). The round upsized 16 drivers in three steps until no slew miss was left, added 4 repair buffers and
194 hold buffers, and resized 2 cells for the setup path. Its detailed route of the 236 nets that the round touched
ran a full pass over the die (39.7 minutes, 7.6 CPU hours, 577 violations), then 8, 4 and 0 violations, 80 minutes
in all on twelve threads (peak 25.0 GB); the ECO's router costs about as much as the full route's first passes,
however small the change. After the round, on the same extraction:

=============================  ======================
Figure (flow, after the ECO)   This run
=============================  ======================
setup at SS                    +14.6 ps
hold at FF                     +2.4 ps
slew and capacitance misses    0
router / antenna violations    0 / 0
SLVT share                     16.8%
=============================  ======================

Fill and the GDS followed (the merge-log check passed: every placed macro came from a LEF). The whole build from
the tree took 5 h 0 min: tree 6.6 min, global route 22.1, detailed route 189.9, extraction and ECO 86.7, finish
and stream about 5. 
Signoff
-------

The full ``signoff run --record`` on eleven cores (about 55 minutes, 54 of them in drc) ended::

    SIGNOFF FAIL muhabura_xpt (not signed off): 12 passed; failed: gatesim, equiv, rtl, macros, grid, routing,
    power, lvs, parasitics, slack, electrical, sdc; open: structure, crossings, ir, drc, levels

Grid, routing, LVS, SDC, slack, electrical and macros failed only because their pending rows, from run 10, had
nothing left to fail on (``nothing fails under the pending row ... remove the row``): each of those checks passed
on this database (setup +14.6 ps, hold +5.1 ps, LVS 7 of 8 with the eighth item the stale row). The rows are
removed. Two faults remain:

- The netlist that signoff writes from the database does not read back::

      ERROR: Cannot add cell `\partition_clock_delay4957' because a signal with the same name was already created

  The tree stage's ``insert_buffer -buffer_name partition_clock_delay -net_name partition_clock_delay`` numbers
  buffers and nets from one counter, so one delay buffer got the name of an earlier buffer's output net. Verilog
  keeps nets and instances in one name space. This stopped rtl, equiv, gatesim, power, ir, structure and
  crossings, and left the net without parasitics (the parasitics check). One net in the database has the fault.
- Seven ``V7.M7.EN.1`` errors (``Min. enclosure of V7 by M7 on at least two opposite sides : 11nm``) at y 295.06 um
  (x 21.6 to 26.7 um) and y 2.30 um (x 164.9 to 172.6 um). pdngen ends 87 M7 VSS straps flush with the M7-M8 via
  array under the last M8 strap, at 140 ends. The via has no M7 enclosure of its own and its 21 cuts fill its
  1.6 um to 4 nm of each end, so the end cut has 4 nm of M7 beyond it against 11 nm. The geometry is the same at
  every such end, though the deck flagged 7.

Every other DRC rule that failed is one that stock blocks fail too. The project's own checks on this database:

- Technology rules: padding 0, kept-free M7 tracks 0, clock layers 2,035 pieces over 0.2 um off M6/M7, on 627 of
  the 671 trunk nets. By layer, 690 on M3, 552 on M4, 413 on M5 and 380 on M2; 1,615 are centred within 0.5 um of
  a pin of their own net and 86 more than 2 um from one. By driver, 1,489 on nets of BUFx12f root and branch
  buffers, 366 on clock gates' outputs and 170 on BUFx8.
- Flat timing (the flow's netlists and extraction, sta): setup +14.6 ps at SS (+17.2 ps across a boundary), and no
  unconstrained endpoint in either mode, the five of run 10 included. Hold at FF misses by 6.1 ps in both modes
  (24 endpoints in func, 22 in shift), all but two of them config inputs of ``u_part1`` launched from
  ``u_config_crossing``'s shadow registers. The same path has +5.3 ps at the top with the partition's views: its
  hold check there is 81.4 ps, where the flat path needs 93 ps, since write_timing_model writes the partition's
  arcs without the 5% derate on its own 150 ps of clock latency and 60 ps of data path. The other two endpoints
  (hclk, ``ahb_hwdata[6]`` into the register file) miss by 0.4 and 0.2 ps. The check also failed on the one net
  without parasitics.

Run 20 repeats the ECO stage on this routed database with three additions: the nets that carry an instance's name
are renamed, the M7 straps that end flush with their via arrays are extended by 24 nm, and the hold uncertainty
at the partitions' clock pins is raised from 8 to 20 ps for the repair, which covers the views' missing derate
with 1 ps to spare on the worst path. The tree stage's naming and the grid's strap ends remain as they are, so that
the routed database stands; both are now repaired after routing on every build.

.. image:: muhabura_xpt_route.png
   :width: 480
