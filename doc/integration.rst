Muhabura-XPT integration notes
==============================

Muhabura-XPT comes to you as one hardened block, ``muhabura_xpt``, with four hardened partitions (``u_part0`` to
``u_part3``) and two 2048x39 SRAMs inside. Its outline is 222.156 x 297.72 um (aspect ratio 1.340), fixed at RTL
freeze. It uses M1 to M7 for signals, and M8 and M9 carry its power mesh. The function at the ports and the register
map are in :doc:`interface`, and the design behind these notes is in :doc:`specification`.

The partition of record is run 25 (commit f60dd27), and its signoff gave SIGNOFF PASS. The top of record is run 26
(commit f60dd27), which takes run 23's detailed route through the ECO stage, fill and GDS against run 25's partition
views. Its signoff gave SIGNOFF PASS with 29 checks, the levels check against run 25's partition included. The design
is not signed off: the project's technology-rule report fails at both levels on the clock-layer rule, a target of the
specification, and no ``make signoff`` run from a clean checkout has been made (see Known misses). Every figure below names its run, and a figure that was not measured is stated as such.

Pins
----

The table gives each pin group with its edge, layer and span along the edge. The full list, with every pin's centre,
is ``doc/pins/muhabura_xpt.csv``. Both files are written by ``scripts/pin_map.tcl`` from a database of the top, here
from run 26's routed database. To write them again from another build, run ``make pin-map PIN_MAP_DB=DATABASE
PIN_MAP_RUN=RUN``. The script stops when a signal pin has no shape or touches no edge of the outline.

.. include:: pins/muhabura_xpt.inc

The stream pins are ordered by input and output. The 23 pins of input i (20 data bits, valid and the 2-bit tag) lie
together, input 0 at the south end of the west edge (y 1.5 to 19.2 um) and input 15 at the north end (y 278.5 to
296.2 um). M4 and M6 alternate along each edge. Outputs 4p to 4p+3 lie on the east edge beside ``u_part`` p, output 0
at y 3.7 to 20.2 um and output 15 at y 278.4 to 295.0 um. Every south-edge pin lies within the west column
(x < 80 um), because ``u_part0`` fills the rest of the south edge.

Port budgets and slack
----------------------

The budgets are the delays outside the block, counted from the mean clock arrival at the block's port registers
(``constraints/muhabura_xpt.common.sdc``). Every input is timed with a BUFx2 driver and every output with a 4 fF
load. The same budgets hold in both modes, except for ``core_rst_n``.

==================  ========  ========  ====  =================================================
Group               Clock     Max       Min   Ports
==================  ========  ========  ====  =================================================
stream inputs       core_clk  425 ps    0     ``sdi_in_data``, ``sdi_in_valid``, ``sdi_in_sub`` (west)
stream outputs      core_clk  375 ps    0     ``sdi_out_data``, ``sdi_out_valid``, ``sdi_out_sub`` (east)
genlock             core_clk  470 ps    0     ``genlock_frame``, ``genlock_line`` (south)
AHB-Lite inputs     hclk      2,000 ps  0     ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
                                              ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``, ``hresetn`` (south)
AHB-Lite outputs    hclk      2,000 ps  0     ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp`` (south)
scan inputs         core_clk  425 ps    0     ``scan_in[7:0]`` (south)
scan outputs        core_clk  375 ps    0     ``scan_out[7:0]`` (south)
scan chain 8        hclk      2,000 ps  0     ``scan_in[8]``, ``scan_out[8]`` (south)
core reset, shift   core_clk  425 ps    0     ``core_rst_n`` (south), shift mode only
==================  ========  ========  ====  =================================================

In functional mode ``core_rst_n`` has no budget. It is bounded by one core period (941 ps) to the clear pins of the
core reset synchronizer, without a hold check. In shift mode the synchronizer is bypassed, so ``core_rst_n`` is timed
as a tester input like ``scan_in[7:0]``.

The slack of each group below was taken from run 26's signoff timing check, with the extracted parasitics of each
corner, in the same way as the partition's (next section). Each figure is the worst slack of the endpoints whose
worst path starts at an input of the group or ends at an output of it, and the count is that of the setup check at
SS. The two clear pins of the AHB-Lite reset synchronizer, which ``hresetn`` reaches, count with the AHB-Lite inputs.
Every row but the last is from functional mode.

==================  =========  ===========  ===========  ===========  ===========
Group               Endpoints  Setup, SS    Setup, FF    Hold, SS     Hold, FF
==================  =========  ===========  ===========  ===========  ===========
stream inputs       368        +50.9 ps     +275.3 ps    +13.1 ps     +5.5 ps
stream outputs      368        +216.7 ps    +360.8 ps    +150.9 ps    +74.7 ps
genlock             8          +154.8 ps    +300.2 ps    +52.7 ps     +6.7 ps
AHB-Lite inputs     653        +1,571.6 ps  +1,745.1 ps  +17.8 ps     +7.2 ps
AHB-Lite outputs    34         +1,127.5 ps  +1,495.2 ps  +152.7 ps    +77.0 ps
scan inputs         8          +131.0 ps    +271.8 ps    +72.0 ps     +23.5 ps
scan outputs        8          +212.3 ps    +372.5 ps    +115.5 ps    +57.9 ps
scan chain 8        2          +1,780.1 ps  +1,869.5 ps  +17.5 ps     +8.1 ps
core reset, shift   2,025      +8,744.8 ps  +9,038.9 ps  +68.3 ps     +41.0 ps
==================  =========  ===========  ===========  ===========  ===========

In shift mode the hold figures of the other groups are the same, and every setup slack is above 5.5 ns. In
functional mode ``core_rst_n`` meets its bound to the clear pins of the core reset synchronizer by 915.2 ps at SS.
The least slack at the ports is at the stream inputs, +50.9 ps of setup at SS (``sdi_in_data[225]``) and +5.5 ps of
hold at FF (``sdi_in_data[236]``). The block's worst paths are internal. Its worst setup slack at SS, +35.8 ps, is on
a path from a stream register of the audio buffer to a clock gate in a de-embedder, and its worst hold slack at FF,
+4.9 ps, is on a scan path into a stream input register.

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

The slack of each group was taken from run 25's signoff timing check in functional mode, with the extracted
parasitics of each corner. Each figure is the worst slack of the endpoints whose worst path starts at an input of the
group or ends at an output of it. In shift mode the hold figures are the same and every setup slack is above 9 ns.

=======================  =========  ==========  ==========  ==========  ==========
Ports                    Endpoints  Setup, SS   Setup, FF   Hold, SS    Hold, FF
=======================  =========  ==========  ==========  ==========  ==========
``rst_n``                1          +166.4 ps   +239.3 ps   +43.8 ps    +17.9 ps
``scan_in``              2          +168.9 ps   +234.6 ps   +36.3 ps    +16.6 ps
``in_*``                 368        +119.0 ps   +217.6 ps   +22.3 ps    +10.6 ps
``abuf_note_*``          26         +112.9 ps   +205.2 ps   +26.2 ps    +12.3 ps
``abuf_rsp_*``           39         +86.9 ps    +184.7 ps   +27.7 ps    +15.1 ps
``sw_*``                 48         +140.7 ps   +224.4 ps   +30.6 ps    +12.5 ps
``cfg_*``                88         +64.0 ps    +176.6 ps   +26.2 ps    +11.5 ps
``scan_out``             2          +104.8 ps   +199.8 ps   +137.2 ps   +65.9 ps
``abuf_req_*``           13         +7.6 ps     +145.9 ps   +127.0 ps   +63.7 ps
``stat_*``               16         +13.0 ps    +144.4 ps   +127.5 ps   +63.4 ps
``out_*``                92         +177.1 ps   +310.7 ps   +123.7 ps   +62.3 ps
=======================  =========  ==========  ==========  ==========  ==========

The worst output slack, +7.6 ps at ``abuf_req_addr[2]``, is also the partition's worst setup slack at SS. Note that
these figures hold each partition alone against its budget. Whether the top meets the other side of each budget is
known from flat timing of the routed top (``make flat-timing``). Run 26's top with run 25's partition, timed flat on
the flow's netlists and extraction of both levels, meets every path across a partition boundary, with +69.8 ps of
setup at SS and +6.9 ps of hold at FF in functional mode (see Known misses).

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

The figures below were measured on run 26's routed netlist, linked with run 25's partition netlist, each with the
flow's extraction of its level. The arrival counts from the ``core_clk`` or ``hclk`` pin, with no driver outside
the block. The SRAMs' clock pins, 2 at the top and 4 in each partition, are counted apart and are not in the "all"
rows. The top's own figures are the same as the flow's report after run 26's ECO stage.

==========  ====  ======  =========  =======  ========  ========  ========  ========
Clock       Mode  Corner  Level      Pins     Min, ps   Max, ps   Mean, ps  Skew, ps
==========  ====  ======  =========  =======  ========  ========  ========  ========
core_clk    func  SS      top        6,381    531.8     618.0     581.2     86.2
core_clk    func  SS      u_part0    4,748    581.4     625.4     602.0     44.0
core_clk    func  SS      u_part1    4,748    559.6     603.6     580.2     44.0
core_clk    func  SS      u_part2    4,748    574.9     618.9     595.5     44.0
core_clk    func  SS      u_part3    4,748    575.4     619.4     596.0     44.0
core_clk    func  SS      all        25,373   531.8     625.4     590.3     93.6
core_clk    func  SS      SRAMs      18       582.1     613.1     597.9     31.0
core_clk    func  FF      top        6,381    268.9     312.4     295.3     43.5
core_clk    func  FF      u_part0    4,748    292.7     321.3     309.2     28.6
core_clk    func  FF      u_part1    4,748    275.9     304.4     292.4     28.6
core_clk    func  FF      u_part2    4,748    286.7     315.3     303.2     28.6
core_clk    func  FF      u_part3    4,748    290.8     319.3     307.3     28.6
core_clk    func  FF      all        25,373   268.9     321.3     301.1     52.4
core_clk    func  FF      SRAMs      18       296.7     318.3     309.4     21.6
hclk        func  SS      top        1,453    283.7     317.1     297.3     33.4
hclk        func  FF      top        1,453    136.9     159.9     144.2     23.0
==========  ====  ======  =========  =======  ========  ========  ========  ========

Shift mode (``make clock-insertion``, all four runs measured) gave the same figures at both corners. The script holds
each clock gate's test enable at 0 in place of 1, because OpenSTA drops the rising edge through the ICG with it at 1
(see Known misses), and the gate's clock arc is then the one that functional mode uses.

On average, the registers of ``u_part0``, ``u_part2`` and ``u_part3`` are clocked 14 to 21 ps later than the top's at
SS and 8 to 14 ps later at FF, and those of ``u_part1`` 1 to 3 ps earlier. ``u_part0`` is the latest at both
corners. The clock tree stage delays each partition's clock pin so that the insertion delay of the partition's timing
view brings its registers to the top's mean arrival (:doc:`specification`, Clock). Run 26 keeps the tree of run 23,
which was built against the early timing views of run 21's partition, written from its global route. Only run 26's
ECO stage read run 25's final views. The offset measured here was not traced further.

Alone, with the flow's extraction and the driving cell of its constraints on ``core_clk``, run 25's partition gives
278.0 ps of mean insertion delay at SS (257.3 to 301.3 ps, 44.0 ps of skew over 4,748 register clock pins) and 137.2
ps at FF (120.7 to 149.3 ps), as the project's target report measured it. Signoff gave 41.6 ps of skew and 12.5 ps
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
cycles are not used. When ``sdi_out_valid`` is low, ``sdi_out_data`` and ``sdi_out_sub`` are zero. In run 26's
signoff, the top-level testbench measured 8 cycles in each of its runs, with no spread between routes.

The genlock strobes are sampled like the stream inputs: a strobe high on the port in cycle t counts for the words
that enter in cycle t. Every output word, TRS included, is its active source's word of eight cycles earlier, so the
output's line timing is its source's, delayed by exactly eight cycles. At a switch it moves by the offset between the
old and the new source.

- Each of the four standard slots counts lines from its own ``genlock_frame`` and ``genlock_line`` strobes. Its line
  number steps half a line before each nominal EAV, and the block writes it into LN0 and LN1 at the next EAV of each
  output on that slot. A source within half a line of the reference therefore carries the right line number.
- An output changes source once, inside its slot's commit window on the switching line, just after its commit word,
  which it counts in the words that it takes (in the active part of that line), or at the window's end if it finds
  none. The words lost or repeated at the splice are active words of the switching line, never a TRS, LN, CRC or
  blanking word, for a new source within 32 words of the old one. The window and the commit rules are given in
  :doc:`interface` (Standard slots; Commit and splice).
- The block rewrites LN, CRC and ANC checksums on every output, so the serializer sees consistent words after a
  splice.

Kept-free M7 tracks and routing over the block
----------------------------------------------

One M7 track in four is kept free over the whole outline for your nets that cross the block (block implementation
specification, section Technology rules). These are the tracks whose index on the kit's M7 grid is a multiple of
four. The grid starts 0.016 um from the block's west edge at a pitch of 0.064 um, so the kept-free tracks lie at
x = 0.016 + 0.256k um (k = 0, 1, 2 and so on). Of the 3,471 M7 tracks over the outline, 868 are kept free (count
from run 26's database). The block leaves them empty. Its M7 power straps lie on the three tracks between two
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

The project's technology-rule report counts any shape of the block on a kept-free track. It read 0 on run 25's
partition and on run 26's routed top.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V at the slow corner. Its power pins are the straps of its M9
mesh, 42 for each net in run 26's database, where your bumps or your grid connect. The static drop from the bumps to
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

===============================  =============  ========================  ========================
Level and database               Sources        VDD                       VSS
===============================  =============  ========================  ========================
partition, run 25 (signoff)      its M6 straps  0.252% (1.76 mV)          0.250% (1.75 mV)
top, run 26 (signoff)            assumed bumps  2.03% (14.2 mV)           1.69% (11.8 mV)
===============================  =============  ========================  ========================

Both figures are from signoff's static IR check on the routed database of the run named. The partition's worst drop is
at the FIFO macro of output 0. The top's worst drops are in ``u_part3`` on VDD and in ``u_part1`` on VSS, both at x
149.0 um. The partition limit is 0.5% and the top's 2.5%. The drops are estimates, because signoff takes the SRAMs'
power only from their Liberty views and the specification's figures (3 mW for each 2048x39 macro, 1.5 mW for each
256x32 macro). Each partition counts in the top's analysis with the 28.0 mW of run 25, and the whole block draws 137.0
mW on the workload at TT (run 26).

Targets that signoff does not measure
-------------------------------------

``scripts/targets_report.tcl`` gives the specification's targets that signoff does not measure, from a level's
database (``make targets-part``, ``make targets-top``). It stops without a figure on a missing database, SPEF or
partition view, and on a figure it cannot form, such as a register clock pin without a clock arrival. The partition
was measured on run 25's routed database and its floorplan database, and the top on run 26's routed database with
run 25's partition database and final timing views. Both reports passed.

=====================================  =================================  =========================================
Figure                                 Partition, run 25 (routed)         Top, run 26 (routed)
=====================================  =================================  =========================================
utilization at the start               55.8% (target 56%)
utilization, final                     64.4%, 67.4% with the padding      82.0% of the core with partitions and
                                                                          SRAMs; 53.2% of the core beside the
                                                                          partitions (54.6% with the padding)
outline and aspect ratio               138.132 x 72.36 um                 222.156 x 297.72 um, 1.340
                                                                          (target 1.2 to 1.4)
channels between partitions                                               3 of 1.944 um (limit 10 um)
SLVT share of instances                18.6% of 33,399 (limit 28%)        16.6% of 41,775; 18.1% of the whole
                                                                          block, 175,371 (limit 28%)
standard cells, own                    33,399 (estimate about 26,000)     41,775 (estimate about 15,000)
``core_clk`` insertion, mean at SS     278.0 ps, skew 44.0 ps             581.2 ps, skew 86.2 ps
``core_clk`` insertion, mean at FF     137.2 ps, skew 28.6 ps             295.3 ps, skew 43.5 ps
``hclk`` insertion, mean at SS                                            297.3 ps, skew 33.4 ps
``hclk`` insertion, mean at FF                                            144.2 ps, skew 23.0 ps
=====================================  =================================  =========================================

The cell counts leave out fill, decap and tap cells and include the clock tree and the hold buffers (1,533 added
after the tree and 37 at global route in run 25's partition, and at the top 3,347 after the tree and 242 at global
route in run 23 and 126 in run 26's ECO stage), which the specification's estimates do not hold. The whole block has
175,371 standard cells against the specification's estimate of about 119,000. The partition's outline is from run
25's signoff report. The clock figures of each level count its own registers only. The figures across the hierarchy
are under Clocks.

Known misses
------------

Signoff passed at both levels (runs 25 and 26), so the top's earlier misses are closed. The project's
technology-rule report still fails at both levels on the clock-layer rule, a target of the specification that signoff
does not judge, and the top's hand-off Liberty check fails. The open items stand in ``signoff/pending`` and in the
table below.

==========================  ================  ========================================================================
Item                        State             Figure
==========================  ================  ========================================================================
technology rules            open              The clock-layer rule is not met at either level. Run 25's partition has
                                              710 clock trunk wires off M5/M6 and run 26's top 2,031 off M6/M7, each
                                              longer than the 0.2 um that a drop to a pin takes. Padding and kept-free
                                              M7 tracks read 0 at both levels. The pieces lie where the detailed
                                              router climbs from the clock pins, and the flow has no setting left that
                                              makes it drop straight to them.
flat timing of clock gates  open, tool fault  OpenSTA 3.1.0 drops the rising edge through the ICG when the test enable
                                              is held at 1. The project's flat timing and clock insertion scripts hold
                                              it at 0 in shift mode instead (562 of 562 gates in run 26's shift runs).
flat timing                 closed            Run 26 with run 25's partition was timed flat in sta on the flow's
                                              netlists and extraction. In functional mode it gave +13.4 ps of setup at
                                              SS (+69.8 ps across a partition boundary) and +1.8 ps of hold at FF
                                              (+6.9 ps across a boundary), and in shift mode +5,541.1 ps and +4.9 ps.
                                              Every net was annotated, and no endpoint was unconstrained. The worst
                                              hold path runs from ``ahb_hwdata[7]`` into the register file, where
                                              signoff's extraction gives +7.2 ps.
top slack                   closed            Run 26's signoff gave +35.8 ps of setup at SS and +4.9 ps of hold at FF,
                                              in both modes.
top IR drop                 closed            Run 26's signoff gave 2.03% on VDD and 1.69% on VSS from the assumed
                                              bumps, against 2.5% (estimates, see Power).
top grid and macros         closed            Run 26's grid and macro checks passed, with every supply pin and shape
                                              connected.
top electrical              closed            Run 26's signoff found no slew or capacitance violation at any corner in
                                              either mode (worst slew 0.301 ns against 0.32 ns).
top routing                 closed            Run 23's detailed route and run 26's ECO route ended with 0 violations,
                                              and signoff's routing check passed.
top constraints,            closed            Run 26's SDC, constraint coverage, exception, crossing and structure
crossings, structure                          checks passed.
top levels                  closed            Run 26's levels check passed on run 25's partition signoff report.
top hand-off Liberty        open              ``make handoff-top`` on run 26: the Liberty read-back check fails. On
                                              ``core_clk`` 2 to 8 of 384 inputs' setup or hold arcs stand 10 to 17 ps
                                              off their median, on ``hclk`` 1 to 3 ports a kind up to 64 ps
                                              (``ahb_hwdata[0]``, ``ahb_hsel``, ``scan_out[8]``, ``ahb_hresp``), and
                                              the insertion ranges of ``hclk`` (SS) and of ``core_clk`` (FF) do not
                                              hold the views' clock-to-output offsets. Traced in part (see Hand-off
                                              views).
top layout, DRC, LVS        closed            In run 26's signoff the GDS and the database agree and LVS passed. DRC
                                              found no violation beyond the 16 rules that stock blocks also break
                                              (103,016 markers, not judged). The DRC deck ran on 138 of the die's 690
                                              windows, as drawn by signoff.
==========================  ================  ========================================================================

Hand-off views
--------------

The hand-over holds the GDS, the signed-off partition and top databases, the constraints of both modes
(``constraints/muhabura_xpt.func.sdc``, ``constraints/muhabura_xpt.shift.sdc``), each partition's port budgets (above
and in ``constraints/xpt_partition.common.sdc``), and the technology-rule report, whose three counts must be zero at
both levels. The Makefile builds the views from the project's checkout and the installed tools (``make handoff-part``,
``make handoff-top``). The partition's set has been built from run 25, with its manifest, and its views were read
back. The top's set has been built from run 26: its views read back in OpenROAD and Yosys, their ports match the LEF
and both modes' SDC read cleanly, but its Liberty check fails (some ``hclk`` ports' arcs stand up to 64 ps off the
median of their kind, ``hclk``'s clock-to-output offset lies under its insertion, and the fast view gives
``core_clk`` a minimum insertion above its maximum), so no manifest is written and the top's Liberty views are not
handed over until that is traced.

Part of it has been traced in sta on run 26's routed top with signoff's SS extraction. The check takes each input's
slack from signoff's per-endpoint report, which lists a port only where its path is an endpoint's worst. The worst
path from ``ahb_hwdata[1]`` ends at the enable of the configuration crossing's clock gate with +1,584.9 ps, where the
best entry for that port reads +1,644.6 ps, so 59.7 of its 64.1 ps come from the check's reference. The scan inputs
that stand 10 to 15 ps off end at the partitions' scan pins, where the partitions' own setup and hold arcs take the
place of a top register's. The ``hclk`` outputs that stand off start on other branches of ``hclk``'s tree than most
(``scan_out[8]`` behind the crossing's clock gate, 292.1 ps of insertion at SS, ``ahb_hresp`` behind the register
branch's seven delay buffers, 309.6 ps), and the size of their offsets is not explained. In the fast view,
``write_timing_model`` counts the partitions' own minimum insertion into ``core_clk``'s ``min_clock_tree_path``
(258.5 ps, close to the earliest partition clock pin at 150.6 ps plus the partition view's 107.1 ps) but stops its
``max_clock_tree_path`` at the partitions' clock pins (179.8 ps, the latest pin's 188.7 ps without the 5% late
derate), so the view's insertion range is not the block's. Use the insertion figures above, which
``scripts/clock_insertion.tcl`` measures across the hierarchy. ``hclk``'s clock-to-output offset is not traced.
