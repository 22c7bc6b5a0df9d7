Top with root-only clock spacing, global route in 81 minutes
============================================================

The top was built again from its floorplan with the flow of commit 68a6a10, on four threads, on run 16's abstract
and early timing views. Three changes reach it: the M6 straps at 5.13 um as in the partition, double spacing on the
clock trees' root nets only (it was on every net above the leaves), and hold repair back to OpenROAD's cap of 20% of
the instances. Synthesis was not repeated (same RTL and settings as run 15).

Global route
------------

Run 15's first global route took 1 h 56 min and 117 congestion iterations, with the non-default rule taken off two
clock nets on the way. The overflow that was left after the first iterations sat over the east SRAM, where M6 is the
only horizontal layer and the trunks above the leaves may use only M6 and M7. With the tree's default of double
spacing on every trunk net, 518 of the 1,672 clock nets took two tracks each there. The clock trees now keep the rule
on their root nets only. A probe built the same floorplan, placement and tree with the rule on every trunk net, to
compare the two from the same tree (setup +16.3 ps, hold +7.9 ps after it in both):

=======================================  =====================  ====================
First global route                       Rule on trunk nets     Rule on root nets
=======================================  =====================  ====================
congestion iterations                    over 50, not ended     27
time to no overflow                      not reached in 40 min  18 min 47 s
=======================================  =====================  ====================

The probe was stopped after 51 iterations. The whole stage, with its two repair rounds and the incremental routes
after them, took 81 minutes (run 15: over 3 hours, not finished). Its routing report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              495356        123364           24.90%             0 /  0 /  0
    M3              663742        310282           46.75%             0 /  0 /  0
    M4              505532        104005           20.57%             0 /  0 /  0
    M5              559957        216765           38.71%             0 /  0 /  0
    M6              417670         86624           20.74%             0 /  0 /  0
    M7              331210         47855           14.45%             0 /  0 /  0
    Total          2973467        888895           29.89%             0 /  0 /  0

Hold buffers
------------

With the cap back at 20%, hold repair after the tree added 2,508 buffers for 1,075 endpoints (run 15: 3,213 for
1,310), and the global-route rounds 604 and 38 more.

=============================  ====================  =====================
Figure (flow)                  Run 15                This run
=============================  ====================  =====================
after the tree, setup / hold   +26.2 / +7.5 ps       +16.3 / +7.9 ps
hold buffers after the tree    3,213                 2,508
end of global route            not reached           -16.5 / +0.7 ps
core_clk at SS, registers      490 to 598 ps         522 to 634 ps
=============================  ====================  =====================

De-embedder enables
-------------------

The worst path at the end of global route (-16.5 ps, TNS -36.4 ps) runs from the stream input register
``in_data[263]``, which drives the bus next to the partitions (its first repeater stands at (76, 246) um), through
eight repeaters over about 220 um to input 13's de-embedder near (33, 66) um, and into its clock gates' enables::

    539.1  in_data[263]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
    612.4  in_data[263]$_DFF_P_/QN
   1104.7  place3435/Y (BUFx4f_ASAP7_75t_SL)
   1275.4  u_audio_buffer/g_input[13].u_deembedder/u_pending_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
   1330.9  clock at the gate, 408.7 ps after the edge; setup time 72.0 ps
    -16.5  slack (VIOLATED)

The wire cannot be shortened by placement: the input registers belong by the partitions' bus and the de-embedders by
the SRAMs. The de-embedders now take their words, valid bits, tags and the stamp through a register stage of their
own (commit 238658c), so that the wire has a whole cycle and the compares start beside the gates. Entries and
stamps are unchanged and each write comes one cycle later, within the 768 cycles that the specification allows; the
top's bench, mutants and coverage gave the same results as before. Run 18 is built on that RTL.

.. image:: muhabura_xpt_groute.png
   :width: 360

Detailed route
--------------

Detailed routing started on twelve threads from the database above, before the RTL change, so that the router's
passes over the top could be measured; this build will not be signed off. Its first passes, against run 10's
290 minutes in all on twelve threads:

=====  ==========  ==========  =====================================================
Pass   Minutes     Violations  Most frequent (layer)
=====  ==========  ==========  =====================================================
0      41          17,031      M2 end-of-line keep-out 3,258, M2 recheck 2,490
1      59          2,853       M3 metal spacing 586, M2 end-of-line keep-out 510
2      43          2,076       M3 metal spacing 452, M2 end-of-line keep-out 378
3      24          131
4      6           50
5      11          22
6      6           4
=====  ==========  ==========  =====================================================

The router peaked at 24.3 GB. The first three passes took 143 minutes and left 2,076 violations, the largest groups
M3 spacing (452) and M2 end-of-line keep-out (378); the next four went quickly, to 4 violations after 190 minutes in
all, against run 10's 290. The first passes over the whole top remain the cost. The router does not say where its
violations sit until it ends; the next top route should write its report after every pass (``detailed_route
-drc_report_iter_step``) to find them. The run was still routing when this record was written.
