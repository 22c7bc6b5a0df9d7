Top at the frozen outline, on the partition's early views
=========================================================

The top was built from an empty folder with the flow of commit 742519a: synthesis, floorplan, grid, scan,
placement, clock tree and global route, on four threads beside run 14. It reads run 14's abstract, which is written
from the partition's grid database and no longer changes with the partition's routes, and run 14's early timing
views, written from the partition's global route. The stages up to detailed routing do not rerun when those views
change; the ECO and signoff read the final views.

Outline and partition pins
--------------------------

The top is 222.156 x 297.72 um (66,141 um2), the outline fixed at RTL freeze; run 10 was 298.08 um tall, because the
floorplan rounded the height up to two rows. The partitions now stand at y = 1.152, 75.456, 149.76 and 224.064 um,
each origin on a multiple of 0.192 um, the common pitch of M4 and M6, which carry the partitions' edge pins. The
channels are 1.944 um. A probe on the floorplan database read every partition pin against the top's track grid:

==================================  ================  ==================
Partition pins on the top's tracks  Row-pitch origins This run
==================================  ================  ==================
on track                            0                 2,792
off track                           2,792             0
==================================  ================  ==================

On the row pitch (0.27 um) the first origin was 1.08 um, 22.5 M4 pitches, and none of the partitions' origins was a
multiple of both pitches, so no pin lay on the top's tracks and the router reached each one off its tracks. The
SRAMs are now placed so that their M4 pins lie on M4 tracks, as the partition's FIFO macros are.

Hold repair
-----------

Run 12's hold repair stopped at OpenROAD's limit of 20% of the instances (8,516 buffers, RSZ-0060) at -22 ps, and
run 09's added 8,419 for 3,855 endpoints; most sat on the SDFH scan inputs. The chains are now put in clock-leaf
order after the tree (see run 14). Hold repair after the tree found 1,310 endpoints and added 3,213 buffers, 8.1%
of the 39,448 cells, and ended at +7.5 ps at FF. The 30% limit that run 12 needed was left in this build's settings
and was not reached.

A probe on the clock-tree database found 2,494 instances under the hold buffers' names (the rest of the 3,213 were
not traced). Their chains end on 1,129 scan inputs, 482 D pins, 68 partition input pins and 795 other buffers; by
the endpoint's module, 1,391 end at the top's own registers, 882 in the audio buffer and 171 in the switching-line
generator.

The top's clock leaves are small (1,289 leaves for 6,163 core_clk flops), and leaf order put 65 scan links across
an SRAM edge in the north of the west column (2,109 um), against 25 (457 um) in location order; the scan wire grew
from 31,663 to 50,903 um. A probe that grouped leaves only within runs of 16 flops found 2,679 hold endpoints instead
of 1,310, and its first global route, cut at five congestion iterations, left an overflow of 84 against 94 for the
leaf order. The scan links are therefore not what fills the routing over the SRAMs, and the leaf order stays.

Clock tree
----------

.. image:: muhabura_xpt_cts.png
   :width: 360

The picture is the placement after the tree: the top's cells fill the west column around and below the two SRAMs,
and the four partitions stand along the east side.

=============================  ====================  =================
Figure (flow, after the tree)  Run 12                This run
=============================  ====================  =================
core_clk at SS, registers      not recorded          490 to 598 ps
setup / hold                   not recorded          +26.2 / +7.5 ps
hold buffers                   8,516 (limit)         3,213
=============================  ====================  =================

The partitions' clock pins were delayed by 2 to 4 buffers to 360 to 368 ps, against a target of 356.8 ps from the
early views' insertion delay of 214.2 ps. The final views give 200.2 ps, so the partitions' registers are clocked
about 14 ps earlier than the top was built for; the ECO reads the final views.

The worst setup path after the tree runs from the input register ``in_data[304]`` through two placement buffers and
the de-embedder's enable logic to ``u_audio_buffer/g_input[15].u_deembedder/u_ecc_gate/u_icg`` (+26.2 ps). The gate
is clocked at 387 ps, 193 ps before the registers, and its setup time is 67.8 ps. The gate is an ICGx1 at
(43.0, 67.2) um with 48 registers behind it, through two levels of five buffers; the tree builder brings its clock
through a chain of delay buffers to 387 ps so that those registers meet the rest. The data side spends 175 ps from
the input register to the de-embedder's logic (an inverter and two BUFx3 placement buffers).

A probe rebuilt the tree with all 160 de-embedder clock gates swapped to ICGx4 before it: the gate's clock came
6 ps later (392.7 ps), that path +27.9 ps against +26.2 ps, but another de-embedder gate path fell to +20.5 ps,
and hold repair added 3,104 buffers. A stronger gate does not move its clock enough, so it was not taken. What is
left is to bring the enable logic next to its input registers, or to retime the enable by one register stage.

Global route
------------

The first global route took 1 h 56 min to reach no overflow, after 100 congestion iterations and with the
non-default rule taken off two clock nets. Its overflow after five iterations (94, on M6 and M7) sat over the east
SRAM (x 58 to 67 um), where only M6 runs horizontally: input bus bits, SRAM read data and switching-line nets.

The first global route's final report, before the repair rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              495560        133934           27.03%             0 /  0 /  0
    M3              663742        323621           48.76%             0 /  0 /  0
    M4              505532        103639           20.50%             0 /  0 /  0
    M5              559973        201335           35.95%             0 /  0 /  0
    M6              423409         83500           19.72%             0 /  0 /  0
    M7              331270         45246           13.66%             0 /  0 /  0
    Total          2979486        891275           29.91%             0 /  0 /  0

The stage then repaired slew and long wires (1,390 buffers on 722 nets) and routed the changed nets again in 40
minutes. Its first repair round, on the global routes' parasitics, ended at +15.8 ps of setup (17 endpoints
repaired, 26 cells resized) and +10.0 ps of hold (160 buffers), and was routing the changed nets again when this
record was written; detailed routing is for the next session.
