Muhabura-XPT integration notes
==============================

Muhabura-XPT comes to you as one hardened block, ``muhabura_xpt``, with four hardened partitions (``u_part0`` to
``u_part3``) and two 2048x39 SRAMs inside. Its outline is 222.156 x 297.72 um (aspect ratio 1.340), fixed at RTL
freeze. It uses M1 to M7 for signals, and M8 and M9 carry its power mesh. The function at the ports and the register
map are in :doc:`interface`, and the design behind these notes is in :doc:`specification`.

The partition is signed off: run 16 gave SIGNOFF PASS. The top has been built through global route (run 17, on run
16's abstract and early timing views) and has not been routed yet. Every figure below names its run. A figure of the
top is from run 17 before routing and marked so, from an older run where that run is named, or stated as not yet
measured.

Pins
----

The table gives each pin group with its edge, layer and span along the edge. The full list, with every pin's centre,
is ``doc/pins/muhabura_xpt.csv``. Both files are written by ``scripts/pin_map.tcl`` from the top's floorplan
database, here from run 17's. To write them again from another build, run ``make pin-map PIN_MAP_DB=DATABASE
PIN_MAP_RUN=RUN``. The script stops when a signal pin has no shape or touches no edge of the outline.

.. include:: pins/muhabura_xpt.inc

The stream pins are ordered by input and output. The 23 pins of input i (20 data bits, valid and the 2-bit tag) lie
together, input 0 at the south end of the west edge (y 1.5 to 19.2 um) and input 15 at the north end (y 278.5 to
296.2 um). M4 and M6 alternate along each edge. Outputs 4p to 4p+3 lie on the east edge beside ``u_part`` p, output 0
at y 4.2 to 20.6 um and output 15 at y 278.5 to 295.0 um. Every south-edge pin lies within the west column
(x < 80 um), because ``u_part0`` fills the rest of the south edge.

Port budgets and slack
----------------------

The budgets are the delays outside the block, counted from the mean clock arrival at the block's port registers
(``constraints/muhabura_xpt.common.sdc``). Every input is timed with a BUFx2 driver and every output with a 4 fF
load. The same budgets hold in both modes, except for ``core_rst_n``.

==================  ========  ========  ====  ================  =================================================
Group               Clock     Max       Min   Slack, SS and FF  Ports
==================  ========  ========  ====  ================  =================================================
stream inputs       core_clk  425 ps    0     not yet measured  ``sdi_in_data``, ``sdi_in_valid``, ``sdi_in_sub``
                                                                (west)
stream outputs      core_clk  375 ps    0     not yet measured  ``sdi_out_data``, ``sdi_out_valid``,
                                                                ``sdi_out_sub`` (east)
genlock             core_clk  470 ps    0     not yet measured  ``genlock_frame``, ``genlock_line`` (south)
AHB-Lite inputs     hclk      2,000 ps  0     not yet measured  ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,
                                                                ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``,
                                                                ``ahb_hready``, ``hresetn`` (south)
AHB-Lite outputs    hclk      2,000 ps  0     not yet measured  ``ahb_hrdata``, ``ahb_hreadyout``,
                                                                ``ahb_hresp`` (south)
scan inputs         core_clk  425 ps    0     not yet measured  ``scan_in[7:0]`` (south)
scan outputs        core_clk  375 ps    0     not yet measured  ``scan_out[7:0]`` (south)
scan chain 8        hclk      2,000 ps  0     not yet measured  ``scan_in[8]``, ``scan_out[8]`` (south)
core reset, shift   core_clk  425 ps    0     not yet measured  ``core_rst_n`` (south), shift mode only
==================  ========  ========  ====  ================  =================================================

In functional mode ``core_rst_n`` has no budget. It is bounded by one core period (941 ps) to the clear pins of the
core reset synchronizer, without a hold check. In shift mode the synchronizer is bypassed, so ``core_rst_n`` is timed
as a tester input like ``scan_in[7:0]``.

No port slack of the top has been measured on a routed database. For orientation only, run 17 at the end of global
route (flow timing on parasitics estimated from the global routes, not routed) ended at -16.5 ps of setup at SS and
+0.7 ps of hold at FF over all paths, port paths included. Its worst setup path is internal, from a stream input
register to a clock gate in a de-embedder. Its worst hold path runs from ``sdi_in_data[117]`` to its input register.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

These budgets hold between the top and each partition, and they come with the hand-over. They are set in
``constraints/xpt_partition.common.sdc``, which both modes of the partition read, and derived in :doc:`specification`
(Bus wire). They count from the mean clock arrival at the partition's registers, with 28 ps of setup uncertainty and
the functional period of 941 ps.

=============  ===========  ===========  ===================  =======================================================
Group          Outside max  Outside min  Left to partition    Ports
=============  ===========  ===========  ===================  =======================================================
west inputs    600 ps       20 ps        313 ps               ``rst_n``, ``scan_in``, ``in_*``, ``abuf_note_*``,
                                                              ``abuf_rsp_*``, ``sw_*``, ``cfg_*``
west outputs   600 ps       0 ps         313 ps               ``scan_out``, ``abuf_req_*``, ``stat_*``
east outputs   450 ps       0 ps         463 ps               ``out_*``
=============  ===========  ===========  ===================  =======================================================

The slack of each group was taken from run 16's signoff timing check in functional mode, with the extracted
parasitics of each corner. Each figure is the worst slack of the endpoints whose worst path starts at an input of the
group or ends at an output of it. In shift mode the hold figures are the same and every setup slack is above 9 ns.

=======================  =========  ==========  ==========  ==========  ==========
Ports                    Endpoints  Setup, SS   Setup, FF   Hold, SS    Hold, FF
=======================  =========  ==========  ==========  ==========  ==========
``rst_n``                1          +164.9 ps   +241.0 ps   +40.1 ps    +15.6 ps
``scan_in``              2          +148.3 ps   +215.6 ps   +19.6 ps    +10.9 ps
``in_*``                 368        +102.7 ps   +203.9 ps   +25.4 ps    +12.3 ps
``abuf_note_*``          26         +145.9 ps   +226.5 ps   +24.3 ps    +12.5 ps
``abuf_rsp_*``           39         +100.3 ps   +196.9 ps   +32.0 ps    +14.0 ps
``sw_*``                 48         +120.3 ps   +218.7 ps   +36.7 ps    +16.5 ps
``cfg_*``                88         +60.3 ps    +175.1 ps   +29.7 ps    +14.1 ps
``scan_out``             2          +93.0 ps    +201.0 ps   +128.5 ps   +68.8 ps
``abuf_req_*``           13         +40.1 ps    +166.0 ps   +183.0 ps   +95.9 ps
``stat_*``               16         +18.8 ps    +164.8 ps   +151.1 ps   +75.9 ps
``out_*``                92         +193.1 ps   +314.4 ps   +114.9 ps   +57.9 ps
=======================  =========  ==========  ==========  ==========  ==========

The worst output slack, +18.8 ps at ``stat_overflow[3]``, is also the partition's worst setup slack at SS. Note that
these figures hold each partition alone against its budget. Whether the top meets the other side of each budget is
known only from flat timing of a routed top (``make flat-timing``), which has not been run on one.

Clocks
------

============  ======  ======  ==========  ==========  ========  ==========================================
Clock         Edge    Layer   Pin centre  Functional  Shift     Contents
============  ======  ======  ==========  ==========  ========  ==========================================
``core_clk``  south   M7      x 30.03 um  941 ps      10 ns     stream path, audio path, switching
``hclk``      south   M7      x 40.02 um  4.0 ns      10 ns     AHB-Lite slave and register file
============  ======  ======  ==========  ==========  ========  ==========================================

The two clocks are asynchronous. The clock pins are on M7 so that the block's clock wiring stays on the layers that
the clock rule allows (M6 and M7 at the top, M5 and M6 in the partitions). Reach them on M7 from beyond the south
edge, off the kept-free tracks.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_insertion.tcl`` measures the clock arrival at every register clock pin of the top and of the four
partitions, across the hierarchy, for each clock, mode and corner (``make clock-insertion``). It takes the late
arrival at SS and the early arrival at FF, and stops without a figure on a missing file, missing parasitics, or a
register clock pin without an arrival. Signoff's own clock figures count the registers of one level only.

Because the top is not routed, the figures below were measured on run 17's netlist at the end of global route, with
parasitics estimated from its global routes (``scripts/estimated_parasitics.tcl`` with
``ESTIMATE_SOURCE=global_routing``), linked with run 16's partition netlist and its signoff extraction. They are
global-route estimates and will change with routing. The arrival counts from the ``core_clk`` or ``hclk`` pin, with
no driver outside the block. The SRAMs' clock pins, 2 at the top and 4 in each partition, are counted apart and are
not in the "all" rows. The top's own figures lie up to 2.6 ps below the flow's report at the end of global route
(522.3 to 633.9 ps at SS for ``core_clk``, mean 557.8 ps). That difference was not traced.

==========  ====  ======  =========  =======  ========  ========  ========  ========
Clock       Mode  Corner  Level      Pins     Min, ps   Max, ps   Mean, ps  Skew, ps
==========  ====  ======  =========  =======  ========  ========  ========  ========
core_clk    func  SS      top        6,163    520.1     631.4     555.2     111.3
core_clk    func  SS      u_part0    4,748    544.3     589.8     571.0     45.6
core_clk    func  SS      u_part1    4,748    543.4     588.9     570.1     45.6
core_clk    func  SS      u_part2    4,748    553.7     599.3     580.4     45.6
core_clk    func  SS      u_part3    4,748    563.5     609.0     590.2     45.6
core_clk    func  SS      all        25,155   520.1     631.4     572.4     111.3
core_clk    func  SS      SRAMs      18       547.7     602.5     580.4     54.9
core_clk    func  FF      top        6,163    271.9     354.3     291.7     82.5
core_clk    func  FF      u_part0    4,748    279.4     314.6     299.4     35.2
core_clk    func  FF      u_part1    4,748    276.8     312.1     296.9     35.2
core_clk    func  FF      u_part2    4,748    280.9     316.1     300.9     35.2
core_clk    func  FF      u_part3    4,748    290.6     325.9     310.7     35.3
core_clk    func  FF      all        25,155   271.9     354.3     299.5     82.5
core_clk    func  FF      SRAMs      18       292.9     320.8     307.4     27.9
hclk        func  SS      top        1,453    321.2     349.9     332.6     28.7
hclk        func  FF      top        1,453    154.7     181.1     162.4     26.4
==========  ====  ======  =========  =======  ========  ========  ========  ========

Shift mode (``make clock-insertion``, all four runs passed) gave the same figures to 0.1 ps at both corners. The
script holds each clock gate's test enable at 0 in place of 1, because OpenSTA drops the rising edge through the ICG
with it at 1 (see Known misses), and the gate's clock arc is then the one that functional mode uses.

Each partition's registers are clocked 15 to 35 ps later than the top's on average at SS, and 5 to 19 ps later at FF.
``u_part3`` is the latest at both corners. The clock tree stage delays each partition's clock pin so that the
insertion delay of the partition's timing view brings its registers to the top's mean arrival (:doc:`specification`,
Clock). The offset measured here was not traced further. Its share between the early views that run 17 read, which
come from run 16's global route, and the parasitics of this measurement is not known.

Alone, with the flow's extraction and the driving cell of its constraints on ``core_clk``, run 16's partition gives
276.1 ps of mean insertion delay at SS (249.3 to 294.9 ps, 45.6 ps of skew over 4,748 register clock pins) and 136.5
ps at FF (116.5 to 151.7 ps), as the project's target report measured it. Signoff gave 43.8 ps of skew and 19.1 ps
at the port registers.

Resets and modes
----------------

The function is given in :doc:`interface` (Clocks, resets and modes; Resets; Test) and :doc:`specification`
(Clocks, resets and modes; Scan). What you need for integration is summarized here.

Both resets are active low, ``core_rst_n`` for the core and ``hresetn`` for the AHB-Lite side. Each may be asserted
asynchronously, and its release is synchronized inside the block to its own clock, two cycles after the pin rises.
Hold each reset low for at least four cycles of both clocks, with both clocks running.

At power-on:

1. Hold ``test_mode`` and ``scan_en`` at 0, start both clocks, and hold both resets low.
2. Release ``hresetn`` synchronously to ``hclk``, as AHB-Lite requires. ``ahb_hreadyout`` stays low until the second
   rising edge of ``hclk`` at which ``hresetn`` is high.
3. Release ``core_rst_n``. If edge k is the first rising edge of ``core_clk`` at which it is high, the first stream
   word taken is the one sampled at edge k+2. The outputs show ``sdi_out_valid`` low until then.
4. Program the OUTPUT and SLOT registers, then write COMMIT and wait until BUSY reads 0. Until the first commit, each
   output takes input o and the slots have their reset values. STATUS.CORE_RESET reads 1 after power-on until a
   commit.

Each reset acts on its own domain alone. ``hresetn`` alone resets the register file and leaves the video, switching
and fades running on the shadow registers. ``core_rst_n`` alone returns the core to its reset map (output o from
input o) and empties the audio path while the register file keeps its contents. Within three core cycles after
``core_rst_n`` falls, every ``sdi_out_valid`` is low. After a core reset, write COMMIT again to load the configuration
that the register file still holds. STATUS.CORE_RESET tells software that the core was reset since the last commit,
and a COMMIT or CLEAR while the core is in reset gets an ERROR response.

AHB-Lite while in reset
~~~~~~~~~~~~~~~~~~~~~~~

The block holds ``ahb_hreadyout`` low while its AHB-Lite slave is in reset, which includes the two ``hclk`` cycles
after ``hresetn`` rises. An address phase to the block that ends in those cycles is kept, and its data phase is held
until the slave leaves reset and is then served normally, even where another slave drove HREADY high. For this,
``hresetn`` must rise synchronously to ``hclk``, and it is timed as an AHB-Lite input. This differs from the AHB-Lite
habit of driving HREADYOUT high during reset, and it is deliberate, because no port of the block accepts a transfer
while the logic behind it is in reset.

In a usual AHB-Lite interconnect, the response multiplexor forwards the block's HREADYOUT only for a data phase to
the block, so other slaves are not stalled. If your interconnect or its protocol checker expects HREADYOUT high
during reset, exempt this slave, or keep ``ahb_hsel`` low until two ``hclk`` cycles after ``hresetn`` rises.

Scan shift
~~~~~~~~~~

The block has two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0 and static. In ``shift``, drive both to 1
and run both clocks at 100 MHz from the tester. Every clock gate is then open and the reset synchronizers pass their
pins straight through, so drive ``core_rst_n`` from the tester like ``scan_in[7:0]``, within the same 425 ps of
``core_clk``. There are nine chains. Chains 0 to 7 hold only ``core_clk`` flip-flops, and chain 2p+c starts in chain
c of ``u_part`` p. Chain 8 holds only ``hclk`` flip-flops. The flip-flops of the two reset synchronizers are in no
chain.

Latency and the switching line
------------------------------

A word that is on ``sdi_in_*`` in cycle t leaves on ``sdi_out_*`` in cycle t+8, on every one of the 256 routes, with
its valid bit and tag (:doc:`interface`, Latency). The latency is fixed. It does not depend on the route, the switch
state or the audio path, and there is no back-pressure. The specification's limit is 10 cycles, and the two spare
cycles are not used. When ``sdi_out_valid`` is low, ``sdi_out_data`` and ``sdi_out_sub`` are zero. In run 16's
signoff, the top-level testbench measured 8 cycles in each of its runs.

The genlock strobes are sampled like the stream inputs: a strobe high on the port in cycle t counts for the words
that enter in cycle t. Every output word, TRS included, is its active source's word of eight cycles earlier, so the
output's line timing is its source's, delayed by exactly eight cycles. At a switch it moves by the offset between the
old and the new source.

- Each of the four standard slots counts lines from its own ``genlock_frame`` and ``genlock_line`` strobes. Its line
  number steps half a line before each nominal EAV, and the block writes it into LN0 and LN1 at the next EAV of each
  output on that slot. A source within half a line of the reference therefore carries the right line number.
- An output changes source once, inside its slot's commit window on the switching line, just after the commit word
  of its current source (in the active part of that line), or at the window's end if that source shows none. The
  words lost or repeated at the splice are active words of the switching line, never a TRS, LN, CRC or blanking
  word, for a new source within 32 words of the old one. The window and the commit rules are given in
  :doc:`interface` (Standard slots; Commit and splice).
- The block rewrites LN, CRC and ANC checksums on every output, so the serializer sees consistent words after a
  splice.

Kept-free M7 tracks and routing over the block
----------------------------------------------

One M7 track in four is kept free over the whole outline for your nets that cross the block (block implementation
specification, section Technology rules). These are the tracks whose index on the kit's M7 grid is a multiple of
four. The grid starts 0.016 um from the block's west edge at a pitch of 0.064 um, so the kept-free tracks lie at
x = 0.016 + 0.256k um (k = 0, 1, 2 and so on). Of the 3,471 M7 tracks over the outline, 868 are kept free (count
from run 17's database). The block leaves them empty. Its M7 power straps lie on the three tracks between two
kept-free tracks (:doc:`specification`, Power). M7 is vertical, so your nets can cross the block only from south to
north on these tracks.

================  =================================================================================
Layer             Over the block
================  =================================================================================
M1 to M6          the block's own; nothing of yours
M7                yours on the kept-free tracks only, the rest the block's signals and straps
M8, M9            the block's power mesh (1.6 um straps, a VDD and VSS pair every 5.2 um); keep
                  your signals off them
================  =================================================================================

The project's technology-rule report counts any shape of the block on a kept-free track. It read 0 on run 16's
partition and on run 10's routed top. It has not run on a routed top since the grid and the outline changed.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V at the slow corner. Its power pins are the straps of its M9
mesh, 42 for each net in run 17's database, where your bumps or your grid connect. The static drop from the bumps to
any cell is limited to 3% of the supply, shared out as 2.5% in the top level and 0.5% in each partition
(:doc:`specification`, Power).

Until you give the bump positions, the analysis assumes a bump map. ``flow/scripts/bumps.tcl`` writes its feed points
from the top's grid into ``signoff/muhabura_xpt.bumps.toml``, which the top's signoff configuration reads.

=====================  ==========================================================================================
Item                   Assumed
=====================  ==========================================================================================
pitch                  each rail every 40 um in x and every 50 um in y
VDD bumps              x = 10, 50, 90, 130, 170, 210 um; y = 25, 75, 125, 175, 225, 275 um (36 bumps)
VSS bumps              x = 30, 70, 110, 150, 190 um; same rows (30 bumps)
pad                    16 um, feeding each of its rail's M9 straps under the pad at five points over 80% of the
                       pad's height
=====================  ==========================================================================================

Give the project your bump positions and pad size over the block, so that the analysis uses the real feed. The
measured drops are these:

=========================================  ==========================  ================  ==================
Level and database                         Sources                     VDD               VSS
=========================================  ==========================  ================  ==================
partition, run 16 (signoff)                its M6 straps               0.250%            0.248%
top, run 10 routed, 20 um M8/M9 mesh       assumed bumps               5.25%             not in one piece
top, run 10 re-gridded, 5.2 um mesh        assumed bumps               2.14%             1.90%
top, routed with the present grid          assumed bumps               not yet measured  not yet measured
=========================================  ==========================  ================  ==================

The run 10 figures are from signoff's IR check on run 10's routed database, the second line after that database was
given the present M7 straps and M8/M9 mesh (a probe, listed with the known misses). The partition limit is 0.5% and
the top's 2.5%.

Targets that signoff does not measure
-------------------------------------

``scripts/targets_report.tcl`` gives the specification's targets that signoff does not measure, from a level's
database (``make targets-part``, ``make targets-top``). It stops without a figure on a missing database, SPEF or
partition view, and on a figure it cannot form, such as a register clock pin without a clock arrival. The partition
was measured on run 16's routed database and its floorplan database. The top has no routed database, so its figures
come from run 17's database at the end of global route, with parasitics estimated from its global routes, and will
change with routing.

=====================================  =================================  =========================================
Figure                                 Partition, run 16 (routed)         Top, run 17 (global route)
=====================================  =================================  =========================================
utilization at the start               55.6% (target 56%)
utilization, final                     64.6%, 67.4% with the padding      82.0% of the core with partitions and
                                                                          SRAMs; 53.2% of the core beside the
                                                                          partitions (54.6% with the padding)
outline and aspect ratio               138.132 x 72.36 um                 222.156 x 297.72 um, 1.340
                                                                          (target 1.2 to 1.4)
channels between partitions                                               3 of 1.944 um (limit 10 um)
SLVT share of instances                18.1% of 33,185 (limit 28%)        16.8% of 41,285; 17.8% of the whole
                                                                          block, 174,025 (limit 28%)
standard cells, own                    33,185 (estimate about 26,000)     41,285 (estimate about 15,000)
``core_clk`` insertion, mean at SS     276.1 ps, skew 45.6 ps             555.2 ps, skew 111.3 ps
``core_clk`` insertion, mean at FF     136.5 ps, skew 35.3 ps             291.7 ps, skew 82.5 ps
``hclk`` insertion, mean at SS                                            332.6 ps, skew 28.7 ps
``hclk`` insertion, mean at FF                                            162.4 ps, skew 26.4 ps
=====================================  =================================  =========================================

The cell counts leave out fill, decap and tap cells and include the clock tree and the hold buffers (1,746 added
after the tree in run 16's partition, 2,508 after the tree and 642 at global route in run 17's top), which the
specification's estimates do not hold. The whole block has 174,025 standard cells against the specification's
estimate of about 119,000. The top's report read run 16's final timing views of the partition. The clock figures of
each level count its own registers only. The figures across the hierarchy are under Clocks.

Known misses
------------

The design is not signed off at the top. These misses stand in ``signoff/pending`` with their figures, and each is
open until a routed top is signed off.

==========================  ================================================================================
Item                        Figure and state
==========================  ================================================================================
top grid and macros         run 10: the partitions' VSS pins were cut off from the top's VSS. The grid stage now
                            stops unless both supplies have equal strap counts; not yet in a routed run.
top IR drop                 run 10: 5.25% on VDD against 2.5%. 2.14% and 1.90% with the present mesh on run
                            10's re-gridded database; not yet in a routed run.
top electrical              run 10, fill only: slew over 0.32 ns at 68 pins at SS.
top slack                   run 10, no ECO round: setup -13.2 ps at SS, hold -9.0 ps at FF. Run 17 at global
                            route, in the flow: setup -16.5 ps at SS, hold +0.7 ps at FF.
top routing                 run 10: 13 router violations at the partitions' east edge; the output pins are now
                            level with the partition pins, not yet routed.
top constraints             run 10: the scan outputs had no budget in functional mode; mended and passed in a
                            partial signoff run, not yet in a full run.
top crossings, structure    run 10: missing entries, now written and passed in partial signoff runs.
top levels                  the top's levels check has not run on run 16's signed-off partition.
top layout, DRC, LVS        run 10: routed with fill only; the GDS and the database differed in 198,838 cells
                            through the stream rule, since mended; LVS found VSS open (see grid).
technology rules            run 16 partition: the clock-layer rule is not met (662 clock wires off M5/M6, 31
                            of them over 1 um); padding and kept-free M7 tracks 0. Run 10 top: clock-layer rule
                            not met.
flat timing                 run 10: setup -34.0 ps at SS across a partition boundary, hold -21.8 ps at FF;
                            routed netlists not yet timed since.
flat timing of clock gates  a fault of OpenSTA 3.1.0 with the ICG's test enable held at 1, worked around by
                            holding it at 0 in the project's timing scripts.
==========================  ================================================================================

Hand-off views
--------------

The hand-over holds the GDS, the signed-off partition and top databases, the constraints of both modes
(``constraints/muhabura_xpt.func.sdc``, ``constraints/muhabura_xpt.shift.sdc``), each partition's port budgets (above
and in ``constraints/xpt_partition.common.sdc``), and the technology-rule report, whose three counts must be zero at
both levels. The Makefile builds the views from the project's checkout and the installed tools. No routed top has
been built with the present outline and grid, so no view of the top exists yet.
