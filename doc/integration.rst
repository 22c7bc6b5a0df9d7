Muhabura-XPT integration notes
==============================

Muhabura-XPT comes to you as one hardened block, ``muhabura_xpt``, with four hardened partitions (``u_part0`` to
``u_part3``) and two 2048x39 SRAMs inside. Its outline is 222.156 x 297.72 um (aspect ratio 1.340), fixed at RTL
freeze. It uses M1 to M7 for signals, and M8 and M9 carry its power mesh. The function at the ports and the register
map are in :doc:`interface`, and the design behind these notes is in :doc:`specification`.

The partition and the top of record are run 30 (commit 7326182), one ``make signoff`` from a clean checkout that
built both levels from synthesis. Signoff gave SIGNOFF PASS at both: the partition with 27 checks and the top with 28,
the levels check against the partition's report included. The design is not signed off: the project's
technology-rule report fails at both levels on the clock-layer rule, a target of the specification (see Known
misses). Every figure below names its run, and a figure that was not measured is stated as such.

Pins
----

The table gives each pin group with its edge, layer and span along the edge. The full list, with every pin's centre,
is ``doc/pins/muhabura_xpt.csv``. Both files are written by ``scripts/pin_map.tcl`` from a database of the top, here
from run 30's routed database. To write them again from another build, run ``make pin-map PIN_MAP_DB=DATABASE
PIN_MAP_RUN=RUN``. The script stops when a signal pin has no shape or touches no edge of the outline.

.. include:: pins/muhabura_xpt.inc

The stream pins are ordered by input and output. The 23 pins of input i (20 data bits, valid and the 2-bit tag) lie
together, input 0 at the south end of the west edge (y 1.5 to 19.2 um) and input 15 at the north end (y 278.5 to
296.2 um). M4 and M6 alternate along each edge. Outputs 4p to 4p+3 lie on the east edge beside ``u_part`` p, output 0
at y 3.1 to 19.8 um and output 15 at y 278.3 to 295.0 um. Every south-edge pin lies within the west column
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

The slack of each group below is from run 30's signoff timing check, with the extracted parasitics of each corner,
as ``scripts/port_slack.py`` writes it (``make port-slack``). Each figure is the worst slack of the endpoints whose
worst path starts at an input of the group or ends at an output of it, the setup columns from the max-side checks
(setup, recovery) and the hold columns from the min-side ones (hold, removal), and the count is that of the max side
at SS. The two clear pins of the AHB-Lite reset synchronizer, which ``hresetn`` reaches, count with the AHB-Lite
inputs. Every row but the last is from functional mode.

.. include:: slack/muhabura_xpt.inc

In shift mode the hold figures of the other groups are the same, and every setup slack is above 5.5 ns. In
functional mode ``core_rst_n`` meets its bound to the clear pins of the core reset synchronizer by 906.7 ps at SS.
The least slack at the ports is at the stream inputs, +97.5 ps of setup at SS (``sdi_in_data[296]``) and +6.3 ps of
hold at FF (``sdi_in_data[294]``), which is also the block's worst hold slack. Its worst setup slack at SS, +23.3 ps,
is internal, from a de-embedder's word register to the enable of a clock gate.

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

The slack of each group is from run 30's signoff timing check in functional mode, with the extracted parasitics
of each corner, written by ``scripts/port_slack.py`` as for the top. In shift mode the hold figures are the same and
every setup slack is above 9 ns.

.. include:: slack/xpt_partition.inc

The worst output slack, +26.2 ps at ``stat_underflow[2]`` at SS, lies above the partition's worst setup slack,
+12.8 ps inside it. These figures hold each partition alone against its budget. Whether the top meets the other side
of each budget is known from flat timing of the routed top (``make flat-timing``). Run 30's top with its partition,
timed flat on the flow's netlists and extraction of both levels, meets every path across a partition boundary, with
+89.6 ps of setup at SS and +1.7 ps of hold at FF in functional mode (see Known misses).

The partition's timing views carry no on-chip variation: ``write_timing_model`` ignores ``set_timing_derate``, so
each arc is the path's delay without the 5% derates that signoff applies inside the partition. A timer that reads a
view derates its clock-to-output arcs with the top's own derates, as any cell's delay, but not its setup and hold
arcs, which are timing checks. At the top, signoff therefore times the paths into the partitions without the derate
of their part inside the partition. Flat timing times them with it, and it is the figure to use for those paths. In
run 30 the worst hold path across a partition boundary runs from ``u_config_crossing/shadow_fade_step[111]`` to the
``fade_step[47]`` register of ``u_part1``: +1.7 ps flat at FF, where the top's signoff reads +16.2 ps at
``u_part1/cfg_fade_step[47]`` against the view's hold arc. How much of the 14.5 ps is the missing derate and how much
the partition's clock arrival (next section) was not traced.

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

The figures below were measured on run 30's routed netlists of the top and the partition, each with the flow's
extraction of its level. The arrival counts from the ``core_clk`` or ``hclk`` pin, with no driver outside the block.
The SRAMs' clock pins, 2 at the top and 4 in each partition, are counted apart and are not in the "all" rows. The
top's own figures are the same as the project's target report on run 30's top.

==========  ====  ======  =========  =======  ========  ========  ========  ========
Clock       Mode  Corner  Level      Pins     Min, ps   Max, ps   Mean, ps  Skew, ps
==========  ====  ======  =========  =======  ========  ========  ========  ========
core_clk    func  SS      top        6,449    449.5     535.8     491.3     86.3
core_clk    func  SS      u_part0    4,861    507.8     564.9     537.9     57.0
core_clk    func  SS      u_part1    4,861    537.6     594.7     567.7     57.0
core_clk    func  SS      u_part2    4,861    513.7     570.7     543.8     57.0
core_clk    func  SS      u_part3    4,861    515.2     572.2     545.3     57.0
core_clk    func  SS      all        25,893   449.5     594.7     534.4     145.2
core_clk    func  SS      SRAMs      18       498.0     587.5     553.5     89.5
core_clk    func  FF      top        6,449    224.4     278.3     253.8     53.9
core_clk    func  FF      u_part0    4,861    260.5     294.6     279.1     34.1
core_clk    func  FF      u_part1    4,861    284.1     318.3     302.7     34.1
core_clk    func  FF      u_part2    4,861    260.4     294.5     279.0     34.1
core_clk    func  FF      u_part3    4,861    263.8     297.9     282.3     34.1
core_clk    func  FF      all        25,893   224.4     318.3     277.8     93.8
core_clk    func  FF      SRAMs      18       265.9     317.9     293.0     51.9
hclk        func  SS      top        1,453    283.5     346.1     298.2     62.5
hclk        func  FF      top        1,453    135.5     181.2     144.6     45.7
==========  ====  ======  =========  =======  ========  ========  ========  ========

Shift mode (``make clock-insertion``, all four runs measured) gave the same figures at both corners. The script holds
each clock gate's test enable at 0 in place of 1, because OpenSTA drops the rising edge through the ICG with it at 1
(see Known misses), and the gate's clock arc is then the one that functional mode uses.

On average, the partitions' registers are clocked 46.6 to 76.4 ps later than the top's at SS and 25.2 to 48.9 ps
later at FF, ``u_part1`` the latest at both corners. The clock tree stage delays each partition's clock pin so that
the insertion delay of the partition's timing view brings its registers to the top's mean arrival
(:doc:`specification`, Clock), and in run 30 it read the partition's final views. The figure that the stage takes from the
slow view, the midpoint of ``min_clock_tree_path`` and ``max_clock_tree_path``, is 206.8 ps, where the partition's
registers are clocked 233.1 ps after its clock pin on average (late arrival at SS, the 38.6 ps of the driving cell
taken off the target report's figure below). That accounts for 26.3 ps of the offset, part of it the view's missing
derate (see Partition port budgets); the rest, 20 to 50 ps, was not traced. Flat timing, which sees these arrivals, meets every path across a partition boundary
in both modes at SS and FF.

Alone, with the flow's extraction and the driving cell of its constraints on ``core_clk``, run 30's partition gives
271.7 ps of mean insertion delay at SS (241.5 to 298.5 ps, 57.0 ps of skew over 4,861 register clock pins) and 134.5
ps at FF (115.9 to 150.0 ps), as the project's target report measured it. Signoff gave 54.6 ps of skew and 17.1 ps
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
cycles are not used. When ``sdi_out_valid`` is low, ``sdi_out_data`` and ``sdi_out_sub`` are zero. In run 30's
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
from run 30's database). The block leaves them empty. Its M7 power straps lie on the three tracks between two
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

The project's technology-rule report counts any shape of the block on a kept-free track. It read 0 on run 30's
routed partition and top.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V at the slow corner. Its power pins are the straps of its M9
mesh, 42 for each net in run 30's database, where your bumps or your grid connect. The static drop from the bumps to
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
partition, run 30 (signoff)      its M6 straps  0.254% (1.78 mV)          0.274% (1.92 mV)
top, run 30 (signoff)            assumed bumps  2.05% (14.3 mV)           1.75% (12.3 mV)
===============================  =============  ========================  ========================

Both figures are from signoff's static IR check on the routed database of the run named. The partition's worst drop is
on VSS at a clock buffer near its centre (x 89.4 um, y 50.8 um), and on VDD at the FIFO macro of output 0. The top's
worst drops are in ``u_part0`` on VDD and in ``u_part2`` on VSS, both at x 149.0 um. The partition limit is 0.5% and the top's 2.5%. The drops are estimates, because signoff takes the SRAMs'
power only from their Liberty views and the specification's figures (3 mW for each 2048x39 macro, 1.5 mW for each
256x32 macro). Each partition counts in the top's analysis with the 28.2 mW of run 30, and the whole block draws 137.6
mW on the workload at TT (run 30).

Targets that signoff does not measure
-------------------------------------

``scripts/targets_report.tcl`` gives the specification's targets that signoff does not measure, from a level's
database (``make targets-part``, ``make targets-top``). It stops without a figure on a missing database, SPEF or
partition view, and on a figure it cannot form, such as a register clock pin without a clock arrival. The partition
was measured on run 30's routed database and its floorplan database, and the top on run 30's routed database with
the partition's routed database and final timing views of the same run. Both reports passed.

=====================================  =================================  =========================================
Figure                                 Partition, run 30 (routed)         Top, run 30 (routed)
=====================================  =================================  =========================================
utilization at the start               55.7% (target 56%)
utilization, final                     64.6%, 67.6% with the padding      81.9% of the core with partitions and
                                                                          SRAMs; 53.1% of the core beside the
                                                                          partitions (54.4% with the padding)
outline and aspect ratio               138.132 x 72.36 um                 222.156 x 297.72 um, 1.340
                                                                          (target 1.2 to 1.4)
channels between partitions                                               3 of 1.944 um (limit 10 um)
SLVT share of instances                18.1% of 33,814 (limit 28%)        17.1% of 41,222; 17.9% of the whole
                                                                          block, 176,478 (limit 28%)
standard cells, own                    33,814 (estimate about 26,000)     41,222 (estimate about 15,000)
``core_clk`` insertion, mean at SS     271.7 ps, skew 57.0 ps             491.3 ps, skew 86.3 ps
``core_clk`` insertion, mean at FF     134.5 ps, skew 34.1 ps             253.8 ps, skew 53.9 ps
``hclk`` insertion, mean at SS                                            298.2 ps, skew 62.5 ps
``hclk`` insertion, mean at FF                                            144.6 ps, skew 45.7 ps
=====================================  =================================  =========================================

The cell counts leave out fill, decap and tap cells and include the clock tree and the hold buffers (1,810 added
after the tree and 21 at global route in run 30's partition, and at the top 2,763 after the tree, 379 at global route
and 104 in the ECO stage), which the specification's estimates do not hold. The whole block has 176,478 standard
cells against the specification's estimate of about 119,000. The partition's outline is from run 30's signoff report.
The clock figures of each level count its own registers only. The figures across the hierarchy are under Clocks.

Known misses
------------

Signoff passed at both levels in run 30. The project's technology-rule report still fails at both levels on the
clock-layer rule, a target of the specification that signoff does not judge, and the top's hand-off Liberty check
fails. The open items stand in ``signoff/pending`` and in the table below.

==========================  ================  ========================================================================
Item                        State             Figure
==========================  ================  ========================================================================
technology rules            open              The clock-layer rule is not met at either level. Run 30's partition has
                                              656 clock trunk wires off M5/M6 and its top 1,954 off M6/M7, each
                                              longer than the 0.2 um that a drop to a pin takes. Padding and kept-free
                                              M7 tracks read 0 at both levels. The pieces lie where the detailed
                                              router climbs from the clock pins, and the flow has no setting left that
                                              makes it drop straight to them.
flat timing of clock gates  open, tool fault  OpenSTA 3.1.0 drops the rising edge through the ICG when the test enable
                                              is held at 1. The project's flat timing and clock insertion scripts hold
                                              it at 0 in shift mode instead (562 of 562 gates in run 30's shift runs).
flat timing                 closed            Run 30 was timed flat in sta on the flow's netlists and extraction of
                                              both levels, with the port budgets counted from the same reference
                                              registers as the top's signoff. In functional mode it gave +12.8 ps of
                                              setup at SS (+89.6 ps across a partition boundary) and +1.7 ps of hold
                                              at FF (+1.7 ps across a boundary), and in shift mode +5,518.0 ps and
                                              +1.7 ps. Every net was annotated, and no endpoint was unconstrained.
partition views             open              The views carry no derate (see Partition port budgets), so the top's
                                              signoff times the paths into the partitions without the derate of their
                                              part inside. Flat timing covers those paths.
top slack                   closed            Run 30's signoff gave +23.3 ps of setup at SS and +6.3 ps of hold at FF,
                                              in both modes.
top IR drop                 closed            Run 30's signoff gave 2.05% on VDD and 1.75% on VSS from the assumed
                                              bumps, against 2.5% (estimates, see Power).
top grid and macros         closed            Run 30's grid and macro checks passed, with every supply pin and shape
                                              connected.
top electrical              closed            Run 30's signoff found no slew or capacitance violation at any corner in
                                              either mode.
top routing                 closed            Run 30's detailed route and ECO route ended with 0 violations, and
                                              signoff's routing check passed.
top constraints,            closed            Run 30's SDC, constraint coverage, exception, crossing and structure
crossings, structure                          checks passed.
top levels                  closed            Run 30's levels check passed on the partition's signoff report of the
                                              same run.
top hand-off Liberty        open              ``make handoff-top`` on run 30: the Liberty read-back check fails. On
                                              ``hclk`` the setup arcs of ``ahb_hwdata[1]`` and ``ahb_hsel`` stand up
                                              to 54 ps off their median at each corner, and at each corner the view's
                                              ``core_clk`` insertion range is inverted (SS: 357.8 ps at least, 310.5
                                              ps at most) and does not hold the clock-to-output offset. Traced in part
                                              (see Hand-off views).
top layout, DRC, LVS        closed            In run 30's signoff the GDS and the database agree and LVS passed. DRC
                                              found no violation beyond the rules that stock blocks also break
                                              (103,167 markers, not judged).
==========================  ================  ========================================================================

Hand-off views
--------------

The hand-over holds the GDS, the signed-off partition and top databases, the constraints of both modes
(``constraints/muhabura_xpt.func.sdc``, ``constraints/muhabura_xpt.shift.sdc``), each partition's port budgets (above
and in ``constraints/xpt_partition.common.sdc``), and the technology-rule report, whose three counts must be zero at
both levels. The Makefile builds the views from the project's checkout and the installed tools (``make handoff-part``,
``make handoff-top``). The partition's set is built from run 30, and its views read back in OpenROAD, Yosys and sta,
their ports match the LEF, both modes' SDC read cleanly, and its Liberty arcs agree with signoff's slacks within 10
ps of the median offset of their kind (7.4 ps at most, at SS), so it has its manifest (``runs/30-partition-handoff.rst``).
The top's set is built from run 30 as well: its views read back in OpenROAD and Yosys, their ports match the LEF and
both modes' SDC read cleanly, but its Liberty check fails, so no manifest is written and the top's Liberty views are
not handed over until that is traced.

The Liberty check compares each view's arcs with the figures that signoff's slacks imply. It derates the views'
clock-to-output arcs by signoff's late derate before the comparison, because ``write_timing_model`` writes no derate
and a timer that reads the view derates those arcs; the setup and hold arcs, which a timer does not derate, are
compared as written. Two kinds of miss remain at the top. The check takes each input's slack from signoff's
per-endpoint report, which lists a port only where its path is an endpoint's worst, and on run 26's top the worst
path from ``ahb_hwdata[1]`` ended at the enable of the configuration crossing's clock gate 59.7 ps short of the best
entry for that port, which accounts for most of its offset (``ahb_hsel``'s was not traced). In each view,
``write_timing_model`` counts the partitions' own minimum insertion into ``core_clk``'s ``min_clock_tree_path`` but
stops its ``max_clock_tree_path`` at the partitions' clock pins, so the view's insertion range is not the block's.
Use the insertion figures above, which ``scripts/clock_insertion.tcl`` measures across the hierarchy.
