Top on the partition's clock-tree views (trial)
===============================================

The top was taken from its floorplan into detailed routing with the flow of commit 64be920, six threads, on the
netlist synthesized from the frozen RTL, while the partition of run 07 was still in detailed routing. It read
partition views written from run 07's clock-tree database, with placement parasitics, one corner per session (a
trial script outside the flow). Their LEF has the routed partition's outline and pins, but its M1 to M6
obstructions end 2.3 um further from the south edge and 0.9 um further from the north edge than run 07's routed
view's (0.37 and 0.18 um from those edges), so a top routed on them could short against the partition's wires there.
Their Liberty gives the insertion delay and arcs of the unrouted partition: 180 to 240 ps of clock-tree path at SS,
against 185 to 299 ps in run 07's routed view. The run was made to find the top's problems at the clock tree
and in routing early. It is not a candidate for sign-off, and it was stopped in detailed routing to give its cores
to the global-route trials named in run 07's record.

Figures
-------

=========================  ===================  ===================
Figure                     Clock tree           Global route
=========================  ===================  ===================
setup worst slack at SS    +21.6 ps             +19.0 ps
hold worst slack at FF     +6.2 ps              +4.4 ps
core_clk registers at SS   452-573 ps, mean     460-581 ps, mean
                           528 ps               536 ps
core_clk port registers    -11 to +24 ps        -13 to +23 ps
hclk registers at SS       316-352 ps           311-350 ps
SLVT share                 15.7%                15.1%
utilization with macros    82%                  83%
routing overflow           none                 0
=========================  ===================  ===================

Placement used 52,071 um\ :sup:`2` (80% of the core with the macros). The clock tree stage put one or two BUFx4 in
front of each partition's clock pin, for a target of 284.9 ps (the top registers' mean of 494.6 ps at that point
less the views' 209.8 ps of insertion): the pins came to 290.3, 296.9, 291.5 and 300.5 ps. Hold repair after the tree
then found 3,531 endpoints under the 10 ps margin, worst -106.9 ps and TNS -46.7 ns; each of the 560 endpoints that
its log named as the worst along the way was a scan input (the first on ``u_switch_generator`` registers). It
inserted 7,901 hold buffers, which moved the registers' mean
clock arrival from 494.6 to 528 ps.

Global routing took 85 minutes with its repair rounds. The first round buffered 618 long wires and 308 slew
violations (1,148 buffers on 626 nets, 211 cells resized); the second and third added 291 and 73 buffers and 305
and 93 hold buffers. Usage was 20% on M2, 38% on M3, 16% on M4, 33% on M5, 19% on M6 and 12% on M7. The
clock-detour report lists 73 of 1,626 clock nets.

The first pass of detailed routing took 60 minutes and found 16,300 violations, mostly on M2 (7,690) and M3
(4,764). The run was stopped in the second pass.

What the run shows
------------------

* The partition-pin delay works as intended on these views; whether it holds on the routed partition's views is
  for the full run.
* The hold buffers after the tree are the top's largest cost: 7,901 cells for 7,616 flip-flops, with the worst
  misses on scan inputs, where a chain passes between clock-tree leaves. Stitching the chains after the tree, in the order of the leaves,
  would remove most of them; it was not tried.
* With the top's first detailed pass at an hour on six threads, the top needs about three to four hours from the
  floorplan to a routed database, after the partition's views exist.
