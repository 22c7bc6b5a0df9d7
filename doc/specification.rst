Muhabura-XPT specification
==========================

Muhabura-XPT is the clean-switch crosspoint core of a 16x16 12G-SDI broadcast router chip. It takes sixteen
deserialized and descrambled 12G-SDI streams and gives each of its sixteen outputs one of them. An output changes
source only on its standard's switching line, at a word that cannot break a timing reference signal (TRS). The block
rewrites line numbers, line CRCs and ANC checksums so that they describe the words sent, and it crossfades the
embedded audio of up to four groups per output across a switch. It runs on one core clock of 1.0625 GHz in ASAP7,
with an AHB-Lite register port on its own 250 MHz clock.

The targets are those of the Muhabura-XPT block implementation specification (section Targets). What you see at the
ports and in the registers is specified in :doc:`interface`, which is the reference for the RTL, the model and the
testbench. Figures marked "estimate" rest on the kit's Liberty tables or on the planned cell counts, and the run
records replace them with measured figures as the layout proceeds.

RTL freeze
----------

The RTL was frozen on 2026-12-20, after the changes that the first partition layout and sign-off (run 04) and the
second review of the plan (design review, findings 13 to 16) called for. The outline was fixed with it, from the
partitions' size and the first top-level global route (run 05), as `Outline`_ derives. From then on, an RTL change is made only for a report, a review finding or a
failing test, and its commit message names which.

Two RTL changes were made after freeze. The de-embedders register their inputs beside them, for run 17's worst
setup path at the top. A fade lane reads a sample set that is in work at a commit from the old source also in the
commit cycle, for the failing bench run ``test=old_sets``. `Audio path`_ describes both.

Design
------

Levels and names
~~~~~~~~~~~~~~~~

The block is one top level and four identical hardened partitions.

=========  =================  ==================================  =====================  ========================
Level      Module             Instances                           Cells (estimate)       Macros
=========  =================  ==================================  =====================  ========================
Top        ``muhabura_xpt``   1                                   15,400 of its own      2 x fakeram7_2048x39
Partition  ``xpt_partition``  4, ``u_part0`` to ``u_part3``       28,800 each            4 x fakeram7_256x32 each
=========  =================  ==================================  =====================  ========================

Partition p serves outputs 4p to 4p+3. The partition is instantiated with no parameter override. Its only sizing
parameter is ``FADE_GROUPS``, the number of audio groups faded per output, which lives in the package ``xpt_pkg`` and
is 2 in this release. The block implementation specification (section Function) allows 2 to 4, and it is the
parameter that moves the partition's size most. The first synthesis gave 29,074 cells at 2, 35,471 at 3 and 42,194
at 4, so 2 is the setting nearest the estimate of about 26,000 (see `Cells and utilization`_).

Memories, clock gates and synchronizers are reached only through wrappers, so that a change of kit touches only
these files.

================  ====================================================================================
Wrapper           Contents
================  ====================================================================================
``sram_2048x39``  one fakeram7_2048x39 (instance ``u_macro``), audio buffer
``sram_256x32``   one fakeram7_256x32 (instance ``u_macro``), output FIFO
``clock_gate``    one ICGx1 cell, with its test enable on ``scan_en``
``sync_2ff``      two flip-flops per bit, no reset
``reset_sync``    two flip-flops with asynchronous reset, bypassed when ``test_mode`` is 1
================  ====================================================================================

Clocks, resets and modes
~~~~~~~~~~~~~~~~~~~~~~~~

==============  ======================  ===========  =====================================================
Clock           Functional period       Shift        Contents
==============  ======================  ===========  =====================================================
``core_clk``    941 ps (1.0625 GHz)     10 ns        stream path, audio path, switching, shadow registers
``hclk``        4.0 ns (250 MHz)        10 ns        AHB-Lite slave and register file
==============  ======================  ===========  =====================================================

The two clocks are asynchronous. Setup uncertainty is 28 ps and hold uncertainty 8 ps in every mode. Setup is signed
off at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF (block implementation specification, section Targets).

Each domain has its own active-low reset, ``core_rst_n`` and ``hresetn``. It is asserted asynchronously and released
through a ``reset_sync`` in its own domain. Every other flip-flop has a synchronous reset or none, because ASAP7 has
no scan flip-flop with an asynchronous reset. A reset of one domain alone acts on that domain alone. ``hresetn``
alone changes no output, and ``core_rst_n`` alone returns the core to its reset map and empties the audio path while
the register file keeps its contents. The Resets section of :doc:`interface` gives the exact behaviour.

The block has two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``, both are 1, both clocks
run at 100 MHz from the tester, every clock gate is open and the reset synchronizers pass their pins straight
through.

Data path and pipeline
~~~~~~~~~~~~~~~~~~~~~~

Each stream word is 23 bits (20 bits of data, valid and a 2-bit sub-stream tag), so the input bus is 368 bits wide.
There is no back-pressure anywhere on the video path. Every route has the same fixed latency of 8 core cycles, from
the cycle in which a word is on ``sdi_in_*`` to the cycle in which it is on ``sdi_out_*``. The block implementation
specification (section Targets) allows 10, so two cycles stay in reserve for a bus stage. `Bus wire`_ shows that the
bus does not need one.

=====  ==============  =========================  ====================================================================
Stage  Register        Place                      Work in the cycle before the register
=====  ==============  =========================  ====================================================================
1      input           top, west logic column     port to register, 425 ps outside the block
2      bus             partition, west edge       the wire from the top column across to the four partitions
3      crossbar        partition                  16:1 one-hot select of 23 bits per output, TRS tracking per
                                                  sub-stream, commit decision at the switching line
4      re-embed A      partition                  audio channel words of the faded groups replaced from the output FIFO
5      re-embed B      partition                  the six ST 299 ECC words recomputed over the rewritten words
6      ANC             partition                  ST 291 checksum rewritten for every ANC packet, LN0 and LN1 rewritten
7      CRC             partition                  CR0 and CR1 rewritten for each sub-stream and channel
8      output          partition, east edge       drives ``out_*``, data zero when valid is low, then one top-level
                                                  buffer to the port, 375 ps outside the block
=====  ==============  =========================  ====================================================================

The ANC and CRC stages work on the output stream after the crossbar, so the checksums and CRCs describe the words
actually sent, and the CRC stage follows the ANC stage because the CRC covers the rewritten line numbers.

A packet that spans an EAV group is the one exception. ST 291 places no packet there, but a splice can make one,
because the ANC stage counts the rest of a packet cut at the commit point in the new source's words, and in a new
source that leads far enough that rest reaches across the next EAV group. The ANC stage then sums CR0 and CR1 as
it receives them, since the CRC stage rewrites them one stage later. The checksum sent disagrees with the words
sent only where the rewritten CRC words differ from the received ones, and only on a packet that a receiver
discards anyway, since a TRS lies inside it. Summing the rewritten CRC words would need the CRC stage's
result fed back into the checksum stage for a packet that is already broken, so the design keeps the received
words. The rule is in the Line number and CRC rewriting section of :doc:`interface`.

Per-sub-stream state (TRS detection, packet parser, ANC checksum, both CRC-18 registers, ECC) is held in four copies,
selected by the word's tag, read and written back in the cycle in which the word passes. The state is kept in
flip-flops that are read combinationally, so that a word of the same sub-stream in the very next cycle sees the
updated state without a separate bypass.

Switching
~~~~~~~~~

The switching-line generator at the top keeps four standard slots. Each slot counts lines from its own genlock frame
and line strobes, gives the line number that the ANC stage writes into LN0 and LN1, and opens a commit window around
its programmed switching line. With OPEN set to HALF plus the cycles from the nominal EAV to the commit point, the
window spans half a line either side of the commit point, so a source may lead or lag the reference by up to half a
line.

An output arms when its pending source differs from its active source and no fade is running on it. An armed output
commits inside its window just after its commit word, the eighth valid word of sub-stream 3 after an SAV XYZ of
sub-stream 3 in the words that the output takes, in the active part of the switching line, where RP 168 places the
switching point. The output thus takes the blanking interval of the
switching line, which ST 299 allows to carry audio, whole from the old source, and that of the next line, which
carries none, from the new source. If no such word comes while the window is open (a dark or unlocked input), the
output commits when the window closes, so a dead source never holds an output. After the
commit, the output's valid stays low until the new source presents a sub-stream 0 word. A source within 32 words of
the old source, either way, switches cleanly, since the words lost or repeated at the splice are then active words.

An earlier plan committed just after the sub-stream 3 CR1 word, at the end of the EAV group. A new source that led
by 16 words then lost the flag and DID of an audio packet placed right after its EAV group, so the output carried a
packet without its header and the lane's set for that packet was never read, which cost one sample set at the next
packet (design review, finding 13).

The exact rules, including the timing of the slot's line number and window and the outcome beyond 32 words, are in
the Switching section of :doc:`interface`.

Audio path
~~~~~~~~~~

The audio path is decoupled from the video path by the output FIFOs, so nothing on it can change the video latency.

A de-embedder per input at the top parses the ST 299 audio packets in the C channel of sub-stream 0, checks their
checksum, ECC and DBN, and writes each sample as a 39-bit entry into the audio buffer. The buffer is two 2048x39
SRAMs (inputs 0 to 7 and 8 to 15), with a ring of 16 samples for each of the 256 channels. After each write the top
sends a write note to all four partitions.

The de-embedders do not read the input registers directly, because those stay by the partitions' bus, too far away
for the flag compares to reach the de-embedder's clock gate enables in the same cycle. The audio buffer registers each
input's C word, valid and tag beside its de-embedder, and delays the arrival stamp with them. Every entry and stamp
is the same as without this stage. Each write comes one cycle later, still inside the 768 cycles in which a lane
must write its sample set (`Audio buffer`_).

Each output has ``FADE_GROUPS`` fade lanes. A lane reads every new-source sample of its group and, during a fade,
the paired old-source sample from the audio buffer, forms the crossfaded sample and writes it into the output's
256x32 FIFO. A new selection never arms while the output's fade runs, so a fade always ends before the next starts.
The re-embedder rewrites the faded groups' packets in sub-stream 0 of the output stream from the FIFO, two sample
sets behind the source, and recomputes their ECC words. Audio in sub-streams 1 to 3 and groups above
``FADE_GROUPS`` pass unchanged. The Audio section of :doc:`interface` gives the pairing, gain, FIFO and
underflow rules.

A lane that is still working on a sample set when its output commits reads the rest of that set from the old
source, because all of the set's notes came before the commit. The commit reaches the lane in the same cycle as the
new active source, so the lane takes the old source from that cycle on. Before this was corrected after freeze, the
lane took it one cycle later, and a read granted in the commit cycle returned the new source's sample (bench run
``test=old_sets``).

Control and crossings
~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite slave on ``hclk`` holds the pending configuration. A commit copies it into a hold register, so that
later register writes never wait, and hands the hold register to the ``core_clk`` domain through a four-phase
request and acknowledge handshake. The core loads its shadow registers from the hold register in one cycle, with a
load enable that comes only from the synchronized request. Every value that the core uses lives in these shadow
registers, so neither a live register write nor ``hresetn`` alone can reach the stream path. Configuration reaches
the partitions as registered ``core_clk`` signals that change only at a handshake.

The hold and shadow register banks are clocked through clock gates, since they load rarely.

===============================  ============  ============  ==============================================
Crossing                         From          To            Scheme
===============================  ============  ============  ==============================================
commit or clear request          ``hclk``      ``core_clk``  ``sync_2ff``
acknowledge                      ``core_clk``  ``hclk``      ``sync_2ff``
hold register to shadows         ``hclk``      ``core_clk``  data held stable, loaded on the synchronized
                                                             request only
status bits                      ``core_clk``  ``hclk``      ``sync_2ff`` for each bit, levels only
``core_rst_n``, ``hresetn``      pin           own domain    ``reset_sync``, and ``hresetn`` also directly
                                                             into the AHB slave's address-phase flip-flops,
                                                             because its release is synchronous to ``hclk``
===============================  ============  ============  ==============================================

The sticky status bits (DEEMBED_ERROR, UNDERFLOW) are kept in the ``core_clk`` domain and cleared through the same
handshake. In the constraints, every path between the two clocks is bounded to one core period with its clock
latency ignored and has no hold check. No clock groups or full false paths are used, so a crossing that grows shows
in timing.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle, taller than wide, so that the two long edges carry the 368 stream inputs on the west and
the 368 stream outputs on the east. It is fixed at RTL freeze at **222.156 x 297.72 um** (66,140 um\ :sup:`2`,
aspect ratio 1.340), derived as follows:

- Each partition is sized for 56% utilization of its synthesized cells (5,183 um\ :sup:`2`) on a core 135.972 um
  wide, which gives 68.58 um of core height. Its core is raised by 1.62 um so that the FIFO macros' pins sit on M4
  tracks, and with its margins the partition is 138.132 x 72.36 um.
- Four partitions, three 2 um channels and the top's 1.08 um margins give 297.72 um of height.
- The width is the west column (80 um), a partition and the east strip (4 um), rounded to the site: 222.156 um.

The west column was planned at 70 um for about 15,000 top cells. The top synthesizes to about 33,800 cells, and
the first top-level global route (run 05) overflowed over the east SRAM, where every signal from the logic column
to the partitions crosses on M5 to M7. A 70 um column would also give an aspect ratio of 1.403, over the limit of 1.4
in the block implementation specification (section Targets). The column is therefore 80 um wide.

::

              west column, 80 um           four partition strips, 138 um         east strip
   297.7 +----------+---------+----------+--------------------------------------+---+
         |          |         |          | u_part3                              |   |
         |  SRAM    |  logic  |  SRAM    +--------------------------------------+   |
         |  (MY)    |  column |          | u_part2                              | o |
         | 20.3 um  |  25 um  | 20.3 um  +--------------------------------------+ u |
         |          |         |          | u_part1                              | t |
    93.4 +----------+---------+----------+                                      | p |
         | AHB slave, switching-line     +--------------------------------------+ u |
         | generator, crossings, resets, | u_part0                              | t |
         | clock entry                   |                                      |   |
       0 +-------------------------------+--------------------------------------+---+
         0                              80                                     218  222
         south edge: AHB-Lite, genlock, clocks, resets, test

West column
~~~~~~~~~~~

The top's own region is a column along the west edge, 80 um wide.

- Its north part holds the two 2048x39 SRAMs, each 20.33 x 166.6 um with all pins on one long edge (M4). They
  stand face to face, the west one mirrored, with a logic column of about 25 um between them. The logic column
  holds the input registers, the de-embedders, the audio buffer's arbiter and queues, and both SRAM ports, so that
  the SRAM pins face the logic that uses them. The two SRAMs and the logic column take 65.7 um, which leaves a
  channel of about 13 um east of the east SRAM, where the signals between the logic column and the partitions
  can use M2 to M4 as well as the layers above the SRAM.
- Its south part, 93.4 um tall, holds the AHB-Lite slave and register file, the configuration and status crossings,
  the switching-line generator, the reset synchronizers and the clock entry, next to their pins on the south edge.

Partition strips
~~~~~~~~~~~~~~~~

The four partitions are horizontal strips, planned at about 136 x 63 um (8,568 um\ :sup:`2`) and placed at
136.0 x 67.5 um of core in the first placement, stacked from south to north with ``u_part0`` at the south. Their sizes are rounded to whole sites (0.054 um) and rows (0.27 um), for example
136.08 x 63.18 um. Four strips of 63.18 um leave about 7 um of the 260 um height, so the channels between them are
about 2 um, well inside the 10 um that the block implementation specification (section Targets) allows. A thin
top-level strip of about 4 um along the east edge holds the 368 output port buffers.

Inside a strip, data flows from west to east. The bus register and the crossbars sit at the west edge, the fade
lanes and re-embedders in the middle, and the ANC and CRC stages and the output registers at the east edge. The four
256x32 FIFO macros (8.36 x 42 um each) stand in a row against the strip's north edge, pins facing the re-embedder
logic. They take 33.4 um of the strip's width and leave 21 um below them, where M2, M4 and M6 carry the stream
eastwards. The FIFO macros obstruct only M1 to M4, so M5 and M6 also pass over them.

Pins
~~~~

===================================  ====================  ===========  ======  ===========================
Pins                                 Edge                  Layers       Count   Room on the edge
===================================  ====================  ===========  ======  ===========================
stream inputs ``sdi_in_*``           top, west             M4, M6       368     260 um
stream outputs ``sdi_out_*``         top, east             M4, M6       368     260 um
AHB-Lite, genlock, resets, test      top, south, x < 70    M5           116     1,450 M5 tracks
``core_clk``, ``hclk``               top, south, x < 70    M7           2       off the kept-free tracks
partition west ports                 strip, west           M4, M6       607     about 1,150 pin positions
partition east ports ``out_*``       strip, east           M4, M6       92      about 1,150 pin positions
partition ``core_clk``               strip, west           M6           1
===================================  ====================  ===========  ======  ===========================

The pin positions on a strip edge count every second track of M4 (0.048 um pitch) and M6 (0.064 um pitch) over
63 um. Where the west SRAM lies against the west edge, its M4 obstruction leaves only M6 for the stream input pins
beside it. The stream output pins are ordered so that outputs 4p to 4p+3 lie beside ``u_part`` p. All south-edge
pins lie within the west column, because ``u_part0`` fills the rest of the south edge and a top-level wire can cross
a partition only vertically on M7.

Kept-free M7 tracks and the input bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One M7 track in four is kept free over the whole outline for the chip's own nets that cross the core (block
implementation specification, section Technology rules). The kept-free tracks are those whose index on the kit's
M7 grid (pitch 0.064 um, first track 0.016 um from the west edge) is a multiple of four. Of the 3,281 M7 tracks
across 210 um, 821 are kept free and 2,460 remain for the top. The top holds a routing blockage on each kept-free
track.

Partitions use M1 to M6, and M7 is vertical, so no top-level wire can run horizontally across a partition. The input
bus therefore reaches each strip from the west only.

1. The input registers in the logic column drive a vertical spine in the west column on M3, M5 and the free M7
   tracks. The logic column alone offers about 520 M5 tracks and 290 usable M7 tracks, and M5 and M7 also pass over
   both SRAMs.
2. At each strip, the bus turns east on M6 over the east SRAM to the strip's west edge, and drops to M4 in the gap
   between the SRAM and the strip where a pin is on M4. ``u_part0`` lies south of the SRAMs and can be reached on M4
   and M6 directly.

Each strip has about 600 nets on its west edge. Over the east SRAM they use about 600 of the 980 M6 tracks in a
strip's height, which is the densest point of the top's routing.

Power
-----

The supply is 0.63 V at the slow corner. The block is estimated at about 70 mW, about 1.35 W/mm\ :sup:`2` (design
review, finding 9), of which the 18 macros take 30 mW by the figures that the block implementation
specification (section Targets) gives for the analysis: 3 mW for each 2048x39 and 1.5 mW for each 256x32.

================  ===========================================================================================
Level             Grid
================  ===========================================================================================
Partition         M1 and M2 rails along the cell rows, M5 and M6 straps, power pins on M6.
FIFO macros       M5 straps over each macro's M4 supply pins.
Top               M1 and M2 rails, M5 and M6 straps in the west column and the east strip, M7 straps over the
                  whole outline off the kept-free tracks, and an M8 and M9 mesh with the power pins on M9.
Audio SRAMs       M5 straps over each macro's M4 supply pins.
================  ===========================================================================================

The top's M7 straps drop onto the partitions' M6 power pins. An M7 strap is built from minimum-width wires
(0.032 um) on the three tracks between two kept-free tracks. The next width that M7 allows, 0.16 um, needs 0.072 um
of spacing and does not fit in the 0.256 um between two kept-free tracks. Note that the via arrays between M6 and
M7 and above M7 need a cut pitch set by hand, because the grid generator's defaults break the kit's via spacing.

For the static IR analysis, each bump is modelled as source points spread over its pad on the top straps, because a
single point per bump concentrates the current in the thin M9 and overstates the drop (design review, finding 9).
The bump positions are the chip team's (see :doc:`integration`). Until they are given, the analysis assumes a bump
for each rail every 40 um in x and every 50 um in y, with 16 um pads, each centred on one of its rail's M9 straps and
the two rails' bumps 20 um apart in x. Each bump feeds its strap at five points spread over 80% of its pad's height.
``flow/scripts/bumps.tcl`` writes these points from the top's grid into ``signoff/muhabura_xpt.bumps.toml``.

Static IR drop is at most 3% per rail (block implementation specification, section Targets). A partition's cells
see the top's drop at the partition's power pins plus the partition's own drop, so the limit is shared out between
the levels.

==========  ======  ==========  ====================================================================
Level       Share   At 0.63 V   Reason
==========  ======  ==========  ====================================================================
top         2.5%    15.8 mV     the feed from the bumps through M9 carries the whole block's current
partition   0.5%    3.2 mV      a strip's own M1 to M6 grid carries only its share
==========  ======  ==========  ====================================================================

The design review (finding 9) estimated about 2.3% at the top with one source point per bump, against 2% in the
first split, and about 0.2% in a partition. Hence the split of 2.5% and 0.5%, which still adds up to 3%.

Clock
-----

``core_clk`` enters on M7 at the south edge of the west column, off the kept-free tracks. Its tree runs north on
M6 and M7 in the west column, serves the top's own registers, and reaches each partition's M6 clock pin at the
strip's west edge. ``hclk`` enters beside it on M7 and serves a small tree in the south part of the west column.

The technology rule limits the clock-tree wiring above the final leaf drivers to M5 and M6 inside partitions and to
M6 and M7 at the top. The clock pins are placed on those layers (M7 at the top's south edge, M6 at each partition),
so that no root net has to leave them. The nets from the leaf drivers to the flip-flops may use any layer.

Each partition's tree is built first, and its insertion delay is read from the routed partition's Liberty view, not
from an earlier abstract, because an abstract taken before routing differs from the routed block. The tree builder
delays the top's registers to match each partition's latest register (``max_clock_tree_path``), which leaves them
about 70 ps after the partition's registers on average. The clock tree stage then puts buffers in front of each
partition's clock pin until the pin's arrival plus the partition's mean insertion delay (the mean of
``min_clock_tree_path`` and ``max_clock_tree_path``) reaches the mean arrival of the top's ``core_clk`` registers at SS. The paths
between top registers and partition registers (the bus, the audio requests and responses, the switching and
configuration signals, the status) then see little skew. The audio SRAMs' clock pins hang on the register tree, not on a separate macro tree, so
that they are clocked with the registers that feed them. The registers on port paths at both levels must stay
within the sign-off's port-skew bar.

Scan
----

Every flip-flop but those of the two reset synchronizers is in a scan chain, and a chain never mixes the two clock
domains. The partition has the ``core_clk`` domain only and two chains. The top has nine chains.

.. list-table::
   :header-rows: 1
   :widths: 8 80 12

   * - Chain
     - Path
     - Clock
   * - 2p+c
     - top ``scan_in[2p+c]``, chain c of ``u_part`` p, then a share of the top's ``core_clk`` flip-flops, to top
       ``scan_out[2p+c]`` (p = 0 to 3, c = 0 or 1)
     - ``core_clk``
   * - 8
     - top ``scan_in[8]``, the top's ``hclk`` flip-flops, to top ``scan_out[8]``
     - ``hclk``

The plan first had eight chains. With two chains in each partition, those eight had no room for the ``hclk``
flip-flops without mixing domains in one chain, so a ninth chain was added (design review, finding 11).
The chains are stitched after synthesis by location, and in the RTL every ``scan_out`` bit is tied low. No chain
ends on a synchronizer's first stage. The hop from a partition's ``scan_out`` to the top's flip-flops stays in one
clock domain and needs no lockup latch, and its hold is repaired in the shift mode.

Technology rules
----------------

The block implementation specification (section Technology rules) adds three rules to the kit. A project script
applies them at build time at both levels, and they only tighten the kit.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Rule
     - Content
     - Applied by
   * - 1
     - one placement site of spacing on each side of every cell with five or more signal pins, held through placement
       and every ECO
     - placement padding on the masters found by their signal pin count, in every placement and ECO step
   * - 2
     - clock-tree wiring above the final leaf drivers only on M5 and M6 inside partitions and on M6 and M7 at the top
     - clock pins on M7 at the top and on M6 at each partition, tree wiring limited to these layers
   * - 3
     - one M7 track in four kept free over the whole outline
     - a routing blockage on each kept-free track at the top

Rule 1 pads every scan flip-flop (SDFHx1 has CLK, D, SI, SE and QN) and the wide gates such as AO22 and AO222. A
second project script counts the violations of each rule in the routed databases, and all three counts must be zero
at both levels.

Budgets
-------

The gate delays below are read from the kit's SS LVT Liberty at 20 ps input slew and 2 fF load, with the 5% late
derate where stated. They are estimates until placed timing replaces them.

==================================  ========  ==========================================
Cell and arc                        Delay     Use
==================================  ========  ==========================================
SDFHx1, CLK to QN                   67 ps     launch
SDFHx1, setup of D                  24 ps     capture
XOR2xp5                             41 ps     CRC tree
AO22x1                              38 ps     4:1 one-hot select, write-back select
MAJx2                               35 ps     carry stage of the checksum adder
BUFx4 into 10 fF                    44 ps     repeater every 50 um of M6
fakeram7 (both), CLK to rd_out      218 ps    typical view only
fakeram7 (both), setup and hold     50 ps     typical view only
==================================  ========  ==========================================

Port timing
~~~~~~~~~~~

The port budgets follow from the period and the outside delays of the block implementation specification (section
Targets), counted from the mean clock arrival at the registers.

===========================  ================================  =========================================================
Path                         Budget inside the block           Use (estimate)
===========================  ================================  =========================================================
port to input register       941 - 425 - 28 = 488 ps           one buffer, 20 to 45 um of wire over the west SRAM, setup
                                                               and derate, about 70 ps, so about 420 ps to spare
output register to port      941 - 375 - 28 = 538 ps           clock to output, one top-level buffer in the east strip
                                                               and a few microns of wire, about 130 ps, so about
                                                               400 ps to spare
genlock to input register    941 - 470 - 28 = 443 ps           as for the stream inputs
AHB-Lite                     4,000 - 2,000 - 28 = 1,972 ps     slave logic on ``hclk``
===========================  ================================  =========================================================

Bus wire
~~~~~~~~

The longest bus net runs from an input register at the north end of the logic column to the bus register of
``u_part0`` at the south, about 260 um north to south and 70 um west to east, so about 330 um. Its fanout is four
partitions and the audio buffer.

The partition's constraints split the cycle at the partition's west pins. With a repeater every 50 um of M6 (BUFx4,
49 ps with the derate and the wire) and a launching register (DFFHQNx2) of 94 ps into the first segment, 330 um
costs about 94 + 7 x 49 = 437 ps (estimate). The top is given 600 ps for it, which leaves 163 ps for the branches to
four strips and for detours. The partition keeps 941 - 600 - 28 = 313 ps from the pin to its bus register, which
needs only a buffer and the setup time. The other west-edge signals (audio notes, requests and responses, switching
and configuration, status) span the same distances and take the same 600 ps. The east outputs take 375 ps outside
the top plus about 50 ps for the port buffer and 25 ps spare, 450 ps in all, which leaves the partition 463 ps. The
figures stand in the partition's constraints and in :doc:`integration`.

The whole bus path thus needs about 437 ps in the top and about 60 ps inside the partition (a buffer and the setup
time), about 500 ps of the 913 ps left after the uncertainty (estimate). No bus stage is needed, and the two reserve
cycles of latency stay unused.

SRAM read path
~~~~~~~~~~~~~~

Both SRAM types have only a typical view, so they are derated by 10% in place of 5%. A read gives its data
218 x 1.10 = 240 ps after the macro's clock. The data goes to a register in the logic column (audio buffer) or next to
the re-embedder (FIFO) with no logic in between, a few microns from the pins that face it. With the register's setup
and the uncertainty, the path needs about 300 ps of 941 ps (estimate). The SRAM inputs need 50 ps of setup and 50 ps
of hold at every corner (55 ps with the derate). The hold is met with about five buffers per input pin. That gives
about 520 hold buffers at the top (two macros of 52 inputs) and 840 in each partition (four macros of 42 inputs),
which are counted in the cell estimates below.

CRC and checksum cycle
~~~~~~~~~~~~~~~~~~~~~~

The line CRC and the ANC checksum each update once per word, in one cycle, with the state selected by the
sub-stream tag (block implementation specification, section Known risks).

- CRC. The parallel update of CRC-18 (x^18 + x^5 + x^4 + 1) by ten bits makes each next-state bit the XOR of at most
  six state and data bits, three levels of XOR2. The path is clock to output (67 ps), a 4:1 one-hot select of the
  state (two levels, 76 ps), the XOR tree (123 ps), a write-back select (38 ps) and the buffering of the tag's
  fanout (about 40 ps). With setup, uncertainty and derate it needs about 415 ps of 941 ps (estimate).
- Checksum. The 9-bit sum modulo 512 replaces the XOR tree with a 9-bit adder. Even as a ripple adder of eight
  carry stages and a final XOR, about 320 ps, the path needs about 620 ps of 941 ps (estimate).

Cells and utilization
~~~~~~~~~~~~~~~~~~~~~

The block implementation specification (section Function) estimates about 26,000 cells per partition and 15,000 at
the top. The estimate below, by unit, is the basis of the strip size.

=========================  ===============  ==================================
Partition unit             Cells            Count
=========================  ===============  ==================================
bus register               400              1
crossbar                   400              per output, 4
re-embedder                1,200            per output, 4
ANC and CRC stages         1,800            per output, 4
fade lane                  800              per lane, ``FADE_GROUPS`` x 4
FIFO control               300              per output, 4
hold buffers at the FIFOs  840              1
total at FADE_GROUPS = 4   about 28,800
total at FADE_GROUPS = 3   about 25,600
=========================  ===============  ==================================

=================================  ===============
Top unit                           Cells
=================================  ===============
input registers                    800
de-embedders                       16 x 600
audio buffer logic                 1,000
AHB-Lite slave and crossings       2,500
switching-line generator           600
output port buffers                368
hold buffers at the SRAMs          530
total                              about 15,400
=================================  ===============

A strip is sized at 56% utilization of cells and macros over its area, before the padding rule (block
implementation specification, section Targets).

===========================================================  ======================
Item                                                         Value
===========================================================  ======================
strip area, 136 x 63 um                                      8,568 um\ :sup:`2`
at 56%                                                       4,798 um\ :sup:`2`
four FIFO macros, 8.36 x 42 um each                          1,404 um\ :sup:`2`
left for standard cells                                      3,394 um\ :sup:`2`
largest average cell for 28,800 cells                        0.118 um\ :sup:`2`
padding, 2 sites (0.029 um\ :sup:`2`) per padded cell        about 280 um\ :sup:`2`
density after padding, if a third of the cells are padded    about 59%
===========================================================  ======================

The average of 0.118 um\ :sup:`2` (about eight sites) and the padded third are estimates. The first synthesis gives
the cell count and area per unit, and the first placed partition gives the utilization. If the count at
``FADE_GROUPS`` = 4 does not fit at 56%, the strip grows before the outline is fixed. The top needs about
1,800 um\ :sup:`2` of cells (estimate) beside the 6,774 um\ :sup:`2` of its two SRAMs, about 45% of the west column
and east strip.

Audio buffer
~~~~~~~~~~~~

The sizing is given in the Audio buffer section of :doc:`interface`. A line lasts 15,741 core cycles in the
1125-line structure of each sub-stream at 60 frames per second, which is the reset value of a slot's LENGTH. The
worst write burst on one SRAM is 16 channels of its 8 inputs in one horizontal blanking interval, 128 writes, and
each de-embedder holds one packet's four samples until they are written. The read demand is two reads
per faded sample, 16 outputs x 4 groups x 4 channels x 2 = 512 reads per audio sample. In the worst case, where all
of them address one SRAM in a line that also carries its full burst, that SRAM serves 640 accesses in 15,741 cycles,
about 4% of its cycles. Writes go first, so the last read of such a line is served within 128 + 512 = 640 cycles
of the burst's start, inside the 768 cycles in which a lane must write its sample set.

Vt mix
~~~~~~

Synthesis and repair use LVT first. SLVT may be used by timing repair on at most 28% of the instances (block
implementation specification, section Targets). The limit is held at each level on its own, at most about 8,000 of
a partition's 28,800 cells and 4,300 of the top's 15,400, so that the whole block also stays within it. A project
script counts the SLVT instances of each routed level.
