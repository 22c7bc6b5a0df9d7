Top on the routed partition's views, to global routing
=====================================================

The top was started from its floorplan in the build folder with the flow of commit 077539c and eight threads, on
the netlist synthesized from the frozen RTL and the views of run 07's routed partition (``make top-route`` with the
partition's views and GDS held as made, because the flow's partition settings had changed after run 07). It was
still in its route stage when this record was written, late in the session, and the session's end stops it, so only
its figures up to global routing are recorded here.

=========================  ==========================  ==============================
Figure                     This run                    Run 08 (clock-tree views)
=========================  ==========================  ==============================
placement                  52,077 um2, 80%             52,071 um2, 80%
views' insertion at SS     241.9 ps mean               209.8 ps mean
top mean at the pin step   545.4 ps                    494.6 ps
partition pin target       303.4 ps                    284.9 ps
partition pins             310.5 to 322.0 ps (1 to 3   290.3 to 300.5 ps (1 or 2
                           BUFx4 each)                 BUFx4 each)
hold repair                3,855 endpoints, 8,419      3,531 endpoints, 7,901
                           buffers                     buffers
setup / hold after tree    +17.1 / +6.8 ps             +21.6 / +6.2 ps
core_clk registers at SS   517-645 ps, mean 590.5 ps   452-573 ps, mean 528 ps
hclk registers at SS       318-351 ps                  316-352 ps
utilization with macros    82%                         82%
=========================  ==========================  ==============================

Global routing took 43 minutes with its repair rounds and ended with no overflow: setup +2.6 ps, hold +9.9 ps,
core_clk registers at 535 to 665 ps (mean 603 ps) at SS, 83% utilization. The rounds buffered 614, 222 and 67 long
wires (1,130, 252 and 69 buffers) and added 64 and 50 hold buffers. The worst setup path runs from ``scan_in[6]``
through five buffers to ``u_part3/scan_in[0]``, captured at the partition's clock pin at 286 ps against a launch
budget that counts from the top registers' mean of 605 ps, so it is one of the paths that the early partition pins
hurt.

Two findings for the next top run:

* The partition-pin step reads the top registers' mean arrival before timing repair, and the stage's own figure
  after repair is 45 ps later (33 ps in run 08), so the partitions' registers end up clocked about 45 ps before the
  top's on average. A probe on this run's clock-tree database traced it to the registers counted: the step averaged
  every register clock pin outside the partitions, hclk's included (540.8 ps over 7,618 pins), while core_clk's
  alone average 590.5 ps over 6,165 pins. The step now counts only the pins of the partitions' own clock (commit
  497f005); the partitions' pins, at 310 to 321 ps, would then need about 35 ps more.
* The hold buffers after the tree grew with the routed views (8,419), again for about as many flip-flops (7,616).
