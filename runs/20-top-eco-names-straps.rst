Top ECO with net names, strap ends and hold at the partition pins
=================================================================

Run 20 repeats only the ECO stage and the finish of run 19, on run 19's detailed route (commit 238658c's RTL, run
16's partition), with the ECO stage of commit 6a7639f on twelve threads. Run 19's signoff had failed on two faults
of the database and its flat timing on the partition's views (see run 19's record). The stage now:

- renames each net that has an instance's name (one: ``partition_clock_delay4957``, renamed
  ``partition_clock_delay4957_net0``), so that the netlist written from the database reads back;
- extends the 87 M7 supply straps that end flush with their M7-M8 via arrays by 24 nm past the end cut, after
  checking that no other M7 shape lies within the extension and the M7 spacing (it stops on one, shown on a copy of
  run 19's database with an M7 shape placed 40 nm above a strap end);
- raises the hold uncertainty at the four partitions' clock pins from 8 ps to 20 ps for its repair, because the
  partition's views leave out the 5% derate on its own clock and data paths.

ECO round
---------

=============================  ======================  ======================
Figure (flow)                  Run 19                  This run
=============================  ======================  ======================
hold at FF before the round    -12.5 ps (171 ends)     -15.4 ps (229 ends, TNS -387.8 ps), with the 20 ps at the
                                                       partition pins
hold buffers added             194                     269
nets routed again              236                     311 (584 touched)
router passes                  577 / 8 / 4 / 0         749 / 17 / 10 / 1 / 1 / 0
router time                    80 min                  93 min (45.7 and 34.6 min for the first two passes, with the
                                                       machine's load at 12 to 25 from other runs)
setup at SS / hold at FF after +14.6 / +2.4 ps         +14.6 / +2.4 ps
ECO stage                      86.7 min                99.6 min, peak 25.4 GB
=============================  ======================  ======================

The worst hold path after the round is not at a partition pin, so the flow's figure is the same as in run 19. Fill,
GDS and the merge-log check passed.

Signoff
-------

``signoff run --record`` on ten cores (40 minutes) gave::

    SIGNOFF FAIL muhabura_xpt (not signed off): 24 passed; failed: structure, crossings, ir, drc; open: levels

Structure, crossings, IR and DRC failed only on their pending rows (``nothing fails under the pending row``): each
passed. The rows were removed. Levels stayed open because the partition's signoff report was older than a change
to ``rtl/audio_buffer.sv``; run 16's partition was signed off again on the present checkout (SIGNOFF PASS, 28
checks, setup +18.8 ps, hold +7.9 ps, 27.95 mW, the same figures), and the top's signoff was run again after it on fifteen cores
(1 h 47 min with the partition's run beside it at first)::

    SIGNOFF PASS muhabura_xpt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The design is still not signed off as a whole: the clock-layer rule of the technology-rule report is not met at
either level, and flat timing misses by 0.4 ps (below).

=============================  ==================================================
Figure (signoff, first run)    This run
=============================  ==================================================
setup, SS / TT / FF            +14.6 / +240.5 / +289.3 ps
hold, SS / TT / FF             +15.7 / +13.8 / +5.1 ps (the same in shift mode)
static IR drop                 1.95% (13.7 mV), limit 2.5%
power on the workload          136.3 mW, 123.8 mW of it in the SRAM macros
DRC                            0 violations beyond those of a stock block
LVS, grid, macros, routing     pass
clock skew / port skew         70.6 ps / 38.7 ps; clock slew 36.8 ps
wire length                    471,268 um, 451,752 vias
=============================  ==================================================

Own checks
----------

- Flat timing (sta, the flow's netlists and extraction): every net annotated, no unconstrained endpoint in either
  mode, setup +14.6 ps at SS (+16.9 ps across a boundary), shift mode met at both corners, and hold across the
  partition boundaries +4.6 ps at FF (run 19: -6.1 ps). Hold at FF in func mode misses at two endpoints, -0.4 and
  -0.2 ps, from ``ahb_hwdata[6]`` into ``u_register_file/g_slot[2].lines[6]`` and ``g_slot[1].length[6]``. The
  input budget counts from the mean arrival of ``hclk`` at the port registers, and signoff's extraction gives the
  top +5.1 ps.
- Technology rules: padding 0, kept-free M7 tracks 0, clock layers 2,035 (run 19's routing; the ECO left the clock
  nets as they were).
- Target report: TARGETS PASS (SLVT 16.8% at the top and 17.8% over the block, aspect 1.340, channels 1.944 um,
  81.9% of the core with the partitions and SRAMs, 41,216 standard cells at the top and 173,956 over the block).
- Scan shift on the final netlists: 9 chains, 26,822 flops, SCAN SHIFT PASS.
- Clock insertion across the hierarchy (func mode; shift mode the same):

  ==========  ======  =========  ===========  ===========  ========
  Clock       Corner  Level      Range, ps    Mean, ps     Skew, ps
  ==========  ======  =========  ===========  ===========  ========
  core_clk    SS      top        476.7-553.9  517.9        77.2
  core_clk    SS      u_part1    546.3-591.8  573.0        45.6
  core_clk    SS      all        476.7-591.8  545.2        115.1
  core_clk    FF      all        240.1-315.3  282.2        75.1
  hclk        SS      top        280.7-316.5  296.8        35.9
  hclk        FF      top        134.1-156.4  144.2        22.3
  ==========  ======  =========  ===========  ===========  ========

What is left at the cause
-------------------------

The ECO repairs two faults that arise earlier in the flow. The tree stage gives a partition delay buffer and its
output net the same prefix, and the numbers of the two counters met; the grid stage fills the whole M8 strap
width with 21 cuts. After this run the tree stage names its nets apart and the grid stage takes 20 cuts for the
M7-M8 connection, which pdngen centres (43 nm of M7 beyond the end cuts in a probe of run 19's grid stage, against
4 nm, and no end under 11 nm against 142). Both take effect at the next build from the grid stage.

.. image:: muhabura_xpt_route.png
   :width: 480
