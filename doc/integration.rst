Muhabura-XPT integration notes
==============================

Muhabura-XPT comes to you as one hardened block, ``muhabura_xpt``, with four hardened partitions and two SRAMs
inside. Its outline is about 210 x 260 um, fixed at RTL freeze, and it uses M1 to M7 for signals and M8 and M9 for
power. The function at the ports and the register map are in :doc:`interface`, and the design behind these notes is
in :doc:`specification`.

Ports
-----

The budgets are the delays outside the block, counted from the mean clock arrival at the block's port registers.
Every input is timed with a BUFx2 driver and every output with a 4 fF load.

=================================================  ==========  ======  ======================  =================
Ports                                              Edge        Layers  Clock                   Outside budget
=================================================  ==========  ======  ======================  =================
``sdi_in_data``, ``sdi_in_valid``, ``sdi_in_sub``  west        M4, M6  ``core_clk``            input 425 ps
``sdi_out_data``, ``sdi_out_valid``,               east        M4, M6  ``core_clk``            output 375 ps
``sdi_out_sub``
``genlock_frame``, ``genlock_line``                south       M5      ``core_clk``            input 470 ps
``ahb_*``                                          south       M5      ``hclk``                input and output
                                                                                               2.0 ns
``core_clk``, ``hclk``                             south       M7      clock
``core_rst_n``                                     south       M5      asynchronous,           input 425 ps
                                                                       ``core_clk`` in shift   in shift
``hresetn``                                        south       M5      ``hclk``, asserted      input 2.0 ns
                                                                       asynchronously
``test_mode``, ``scan_en``                         south       M5      static, shift
``scan_in[7:0]``, ``scan_out[7:0]``                south       M5      ``core_clk``, shift
``scan_in[8]``, ``scan_out[8]``                    south       M5      ``hclk``, shift
=================================================  ==========  ======  ======================  =================

Along the west edge beside the block's west SRAM, the stream inputs are on M6 only. The stream outputs are ordered
along the east edge from output 0 at the south to output 15 at the north. All south-edge pins lie within about 70 um
of the block's south-west corner.

Clocks and resets
-----------------

==============  ==================  ==============  ===========================================
Clock           Functional period   Shift period    Note
==============  ==================  ==============  ===========================================
``core_clk``    941 ps              10 ns           stream path and the core
``hclk``        4.0 ns              10 ns           AHB-Lite, asynchronous to ``core_clk``
==============  ==================  ==============  ===========================================

The clock ports are on M7 so that the block's clock wiring stays on the layers that the clock rule allows. Reach
them on M7 from beyond the south edge.

Both resets are active low. Each may be asserted asynchronously, and its release is synchronized inside the block
to its own clock, two cycles after the pin rises. Hold each reset low for at least four cycles of both clocks. Each
reset acts on its own domain alone, so you may reset the AHB-Lite side without disturbing the video, as the Resets
section of :doc:`interface` describes.

Hold ``test_mode`` and ``scan_en`` at 0 in functional mode. In scan shift, drive both to 1 and run both clocks at
100 MHz. There are nine chains. Chains 0 to 7 are on ``core_clk`` and chain 8 is on ``hclk``. While ``test_mode`` is
1 the reset synchronizers pass their pins straight to the flip-flops, so drive ``core_rst_n`` from the tester like
``scan_in[7:0]``, within the same 425 ps of ``core_clk``.

AHB-Lite while in reset
-----------------------

The block holds ``ahb_hreadyout`` low while its AHB-Lite slave is in reset, which includes the two ``hclk`` cycles
after ``hresetn`` rises. An address phase to the block that ends in those cycles is captured by flip-flops that
``hresetn`` clears directly, and its data phase is held until the slave leaves reset and then served normally, even
where another slave drove HREADY high. For this, ``hresetn`` must rise synchronously to ``hclk``, as AHB-Lite
requires, and it is timed as an AHB-Lite input. This differs from the AHB-Lite habit of driving HREADYOUT high during reset. It is deliberate, because no port of the
block accepts a transfer while the logic behind it is in reset.

In a usual AHB-Lite interconnect, the response multiplexor forwards the block's HREADYOUT only for a data phase to
the block, so other slaves are not stalled. If your interconnect or its protocol checker expects HREADYOUT high
during reset, exempt this slave, or keep ``ahb_hsel`` low until two ``hclk`` cycles after ``hresetn`` rises. Note
also that a COMMIT or CLEAR write while the core is in reset gets an ERROR response.

Latency
-------

A word that is on ``sdi_in_*`` in cycle t leaves on ``sdi_out_*`` in cycle t+8, on every one of the 256 routes,
with its valid bit and tag. The latency is fixed and does not depend on the route, the switch state or the audio
path. When ``sdi_out_valid`` is low, ``sdi_out_data`` and ``sdi_out_sub`` are zero. The genlock strobes are sampled
like the stream inputs, so the serializers and your genlock timing can assume exactly eight cycles between the
block's input and output ports.

Kept-free M7 tracks
-------------------

One M7 track in four is kept free over the whole outline for your nets that cross the block. These are the tracks
whose index on the kit's M7 grid (pitch 0.064 um, first track 0.016 um from the block's west edge) is a multiple of
four. Nothing of the block lies on them, and the block's M7 power straps keep the kit's spacing to them. In the LEF
view, M7 is obstructed everywhere except along these tracks, so that your router sees exactly the tracks that it may
use. M1 to M6 are obstructed over the whole outline, and M8 and M9 carry the block's power mesh.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V at the slow corner. Its power pins are the straps of its M9
mesh, where your bumps or your grid connect. The block's static drop, from the bump positions to any cell, is
limited to 3% of the supply, 2.5% in the top level and 0.5% in each partition. To analyse it, the block models each bump
as source points spread over its pad. Give the project your bump positions and pad size over the block, so that the
analysis uses the real feed.

Hand-off views
--------------

The Makefile builds every view from the project's own checkout and the installed tools.

==============  ===============================================================================================
View            Contents
==============  ===============================================================================================
GDS             the whole block, partitions and SRAMs merged
LEF             outline, signal pins with their layers, power pins on M9, obstructions on M1 to M7 with the
                kept-free M7 tracks left open
Liberty         port timing at SS, TT and FF, each written in a session of its own. No driving cell is counted on
                the clock ports, so add your own clock driver's delay
netlist         gate-level Verilog of the top level and the four partitions, with scan stitched
SPEF            parasitics of the top level and of each partition, from the kit's one set of RC rules
SDC             ``constraints/muhabura_xpt.func.sdc`` and ``constraints/muhabura_xpt.shift.sdc``
==============  ===============================================================================================

The technology-rule script's report on both routed databases comes with the views. Each of its three counts must be
zero at both levels.

Partition port budgets
----------------------

These budgets hold between the top level and each partition, and they come with the hand-over. The figures in this
table come from ``constraints/xpt_partition.func.sdc``, which reads them from the common partition constraints that
both modes share. They are copied here by hand. Where the two differ, the constraints bind.

=====================================================  ======  ========  ===========  ===========  ===================
Ports                                                  Edge    Kind      Outside max  Outside min  Left to partition
=====================================================  ======  ========  ===========  ===========  ===================
``rst_n``, ``scan_in``, ``in_*``, ``abuf_note_*``,     west    input     600 ps       20 ps        313 ps
``abuf_rsp_*``, ``sw_*``, ``cfg_*``
``scan_out``, ``abuf_req_*``, ``stat_*``               west    output    600 ps       0 ps         313 ps
``out_*``                                              east    output    450 ps       0 ps         463 ps
=====================================================  ======  ========  ===========  ===========  ===================

The partition budgets count from the mean clock arrival at the partition's registers, with 28 ps of setup
uncertainty and the functional period of 941 ps. How they were derived is given in :doc:`specification` (Bus wire).
