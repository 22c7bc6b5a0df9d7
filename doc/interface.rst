Muhabura-XPT interface
======================

Muhabura-XPT switches sixteen 12G-SDI streams to sixteen outputs on one core clock. This document gives what you see
at its ports and in its registers, fully enough to build a model of the block and verify it. Every number that
verification needs is given here once.

Clocks, resets and modes
------------------------

=============  ==========================  ==================================================
Clock          Period                      Contents
=============  ==========================  ==================================================
``core_clk``   941 ps (1.0625 GHz)         stream path, audio path, switching, shadow registers
``hclk``       4.0 ns (250 MHz)            AHB-Lite slave and register file
=============  ==========================  ==================================================

The two clocks are asynchronous. In scan shift both run at 100 MHz from the tester.

Each domain has its own active-low reset, ``core_rst_n`` and ``hresetn``. A reset is asserted asynchronously and
released two cycles of its own clock after the pin rises. Hold each reset low for at least four cycles of both clocks.
What a reset of one domain alone does is given in `Resets`_.

``test_mode`` and ``scan_en`` are 0 in functional mode. In scan shift both are 1, every clock gate is open and the
reset synchronizers pass their pin straight through.

Ports
-----

Top level ``muhabura_xpt``
~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  =====  ==========  ========================================================
Port                 Dir    Width  Clock       Description
===================  =====  =====  ==========  ========================================================
``sdi_in_data``      in     320    core_clk    input i at bits 20i+19 to 20i, Y at the upper ten bits
``sdi_in_valid``     in     16     core_clk    input i carries a word in this cycle
``sdi_in_sub``       in     32     core_clk    sub-stream tag of input i at bits 2i+1 to 2i
``sdi_out_data``     out    320    core_clk    output o at bits 20o+19 to 20o
``sdi_out_valid``    out    16     core_clk    output o carries a word in this cycle
``sdi_out_sub``      out    32     core_clk    sub-stream tag of output o
``genlock_frame``    in     4      core_clk    frame strobe of slot s at bit s
``genlock_line``     in     4      core_clk    line strobe of slot s at bit s
``ahb_hsel``         in     1      hclk        AHB-Lite slave select
``ahb_haddr``        in     12     hclk        byte address
``ahb_htrans``       in     2      hclk        transfer type
``ahb_hwrite``       in     1      hclk        write
``ahb_hsize``        in     3      hclk        transfer size, must be 32 bits
``ahb_hwdata``       in     32     hclk        write data
``ahb_hready``       in     1      hclk        previous transfer has ended
``ahb_hrdata``       out    32     hclk        read data
``ahb_hreadyout``    out    1      hclk        this slave's transfer may end
``ahb_hresp``        out    1      hclk        1 for ERROR
``core_clk``         in     1                  core clock
``hclk``             in     1                  AHB clock
``core_rst_n``       in     1      async       core reset, active low
``hresetn``          in     1      hclk        AHB reset, active low, asserted asynchronously
``test_mode``        in     1      static      test mode
``scan_en``          in     1      shift       scan enable
``scan_in``          in     9      shift       chains 0 to 7 in core_clk, chain 8 in hclk
``scan_out``         out    9      shift       chain outputs
===================  =====  =====  ==========  ========================================================

Partition ``xpt_partition``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top holds four identical partitions, ``u_part0`` to ``u_part3``. Partition p drives outputs 4p to 4p+3. Every
partition port is registered inside the partition, and every port is on ``core_clk``.

======================  =====  =====  ==============================================================
Port                    Dir    Width  Description
======================  =====  =====  ==============================================================
``core_clk``            in     1      core clock
``rst_n``               in     1      synchronized core reset, active low
``scan_en``             in     1      scan enable
``scan_in``             in     2      chain inputs
``scan_out``            out    2      chain outputs
``in_data``             in     320    the sixteen input words, registered once at the top
``in_valid``            in     16     their valid bits
``in_sub``              in     32     their sub-stream tags
``out_data``            out    80     the partition's four output words, output k at bits 20k+19 to 20k
``out_valid``           out    4      their valid bits
``out_sub``             out    8      their sub-stream tags
``abuf_note_valid``     in     2      write note of audio SRAM m at bit m
``abuf_note_input``     in     8      its input, SRAM m at bits 4m+3 to 4m
``abuf_note_channel``   in     8      its channel
``abuf_note_index``     in     8      its ring index
``abuf_req_valid``      out    1      audio buffer read request
``abuf_req_addr``       out    12     its address {input, channel, index}
``abuf_rsp_valid``      in     1      read response
``abuf_rsp_data``       in     39     its audio buffer entry
``sw_window``           in     4      commit window of slot s at bit s
``sw_line``             in     44     line number of slot s at bits 11s+10 to 11s
``cfg_source``          in     16     pending source of output k at bits 4k+3 to 4k
``cfg_slot``            in     8      standard slot of output k at bits 2k+1 to 2k
``cfg_fade_step``       in     64     fade step of output k at bits 16k+15 to 16k
``stat_fade``           out    4      output k has a fade running
``stat_armed``          out    4      output k has a switch outstanding, as SWITCHING
``stat_underflow``      out    4      one-cycle pulse, output k's FIFO underflowed
``stat_overflow``       out    4      one-cycle pulse, output k's FIFO overflowed
======================  =====  =====  ==============================================================

Stream words
------------

A word is 20 bits of data with a valid bit and a 2-bit sub-stream tag. The upper ten bits (19 to 10) carry the Y
channel and the lower ten bits (9 to 0) the C channel of one 3G-SDI sub-stream. A 12G-SDI source carries four
sub-streams whose words are interleaved one by one, tags 0, 1, 2, 3, 0, and so on. Valid may be low in any cycle,
and averages 0.56 for a 12G-SDI source. An output never applies back-pressure and never drops a valid word outside a
switch.

Within one sub-stream, each channel follows the usual digital line structure:

==========  ============================================================================
Word        Content
==========  ============================================================================
EAV         3FF 000 000 XYZ with XYZ bit 6 (H) set
LN0, LN1    line number, ``LN0 = {~L[6], L[6:0], 00}``, ``LN1 = {1, 000, L[10:7], 00}``
CR0, CR1    line CRC, ``CR0 = {~C[8], C[8:0]}``, ``CR1 = {~C[17], C[17:9]}``
HANC        horizontal blanking, may hold ANC packets
SAV         3FF 000 000 XYZ with XYZ bit 6 (H) clear
active      picture words
==========  ============================================================================

A TRS is recognized on the Y channel of a sub-stream: three consecutive words of that sub-stream equal to 3FF, 000
and 000, and the fourth is XYZ. The block reads bit 6 of XYZ and no other XYZ bit. The eight words EAV to CR1 of all
four sub-streams form a 32-word group at the start of every line, in which word 12 is the XYZ of sub-stream 0 and
word 31 is CR1 of sub-stream 3.

Latency
~~~~~~~

A word that is on ``sdi_in_*`` in cycle t leaves on ``sdi_out_*`` in cycle t+8, on every one of the 256 routes, with
its valid bit and tag. When ``sdi_out_valid`` is low, ``sdi_out_data`` and ``sdi_out_sub`` are zero.

Switching
---------

Each output has an active source, from which it takes its words, and a pending source, set by software. An output
whose pending source differs from its active one, and which has no fade running, is armed. An armed output changes
to its pending source once, at its standard's switching line, and at a word that cannot break a TRS.

Standard slots
~~~~~~~~~~~~~~

Four slots each give a line number and a commit window, timed from their genlock strobes. The strobes are sampled
like stream inputs: a strobe that is high on the port in cycle t counts for the words that enter in cycle t.

``genlock_line[s]`` high in cycle t0 marks the nominal EAV that begins a line of slot s. ``genlock_frame[s]`` high in
the same cycle marks that line as line 1. A frame strobe without a line strobe is ignored. Let N be the number of the
line begun by the latest line strobe, counted from 1 after the last frame strobe and wrapping from LINES to 1, and
let ``next(N)`` be N+1, or 1 when N is LINES or more. For a word entering in cycle t, with t0 the cycle of the latest
line strobe at or before t:

- the slot's line number is N while ``t - t0 < HALF`` and ``next(N)`` from then on, so that it steps half a line
  before each nominal EAV. After core reset N is 0 and the line number is 0 until the first line strobe. The count
  ``t - t0`` stops at 65,535.
- the window opens for the word that enters ``OPEN`` cycles after the line strobe of the line before the switching
  line (the line for which ``next(N)`` is ``SWITCH_LINE``), and stays open for ``LENGTH`` consecutive cycles,
  whatever strobes come in between. A window of length 0 never opens and leaves a window that is open as it is. If
  OPEN is longer than a line, a second such strobe before the window opens starts the count again. Windows that
  overlap merge into one, which closes at the later of their two ends. OPEN is taken as it is at that strobe, so a
  commit that loads another OPEN does not move a window that is already counting. LENGTH is taken when the window
  opens.

LINES, SWITCH_LINE, HALF, OPEN and LENGTH are the slot's registers (see `Registers`_). The window should be centred
on the commit point (see `Commit and splice`_) of a source that is in time with the reference. You get this with
LENGTH one line and OPEN equal to HALF plus the cycles from the nominal EAV to the commit point, and a source can
then lead or lag the reference by up to half a line. In the 1125-line format the commit point follows the 1,152nd
word of the line, about 2,060 cycles after the nominal EAV, so OPEN is 9,930. The reset value of OPEN, equal to
HALF, centres the window on the nominal EAV instead, which leaves a source about 5,800 cycles of lag.

Commit and splice
~~~~~~~~~~~~~~~~~

For an armed output, with W the window of its slot:

1. Inside W, the output commits just after its commit word, the eighth valid word of sub-stream 3 after an SAV XYZ
   of sub-stream 3 in the words that the output takes, where none of the eight is an XYZ. The commit then falls in
   the active part of the switching line, and the commit word itself is still taken from the old source. After a
   commit, an output that arms again in the same window finds a commit word only after a whole SAV TRS of
   sub-stream 3 in its own words, and otherwise commits at the window's end.
2. If no such word enters while the output is armed and W is open (a dark, unlocked or far-off source, or an output
   that arms late), the output commits just after the word that enters in the first cycle after W closes, valid or
   not, also if it arms in that cycle.
3. After a commit, the output takes words from the new source and keeps valid low until a valid word of
   sub-stream 0 from the new source enters. From that word on, every valid word of the new source passes.
4. Commit and arming are judged on the word entering in a cycle: the output arms in the cycle after its pending
   source changes or its fade ends, and an output that arms while W is open can commit in the same window.

A new source within 32 words of the active source, either way, switches cleanly. The words lost or repeated at the
splice are then active words of the switching line, at most eight of each sub-stream, and never a TRS, LN, CRC or
blanking word. The output takes the whole blanking interval of the switching line from the old source and that of
the next line from the new source. ST 299 allows audio in the first and places none in the second, so no audio
packet is cut, and every packet that the output carries keeps its header. A packet that a source places across the
commit point in the active part of the switching line is cut. The output still counts the cut packet's remaining
words in the new source, at most 260 of them (the rest of the flag, DID, SDID or DBN, DC, 255 user words and the
checksum), and writes its checksum word where that count ends. For a new source within 32 words this is an active
word of the switching line. Packets of the new source that begin before it in the same channel and sub-stream are
not seen, so their checksums pass unchanged, and audio packets among them in the C channel of sub-stream 0 are not
re-embedded.

A longer lead loses more active words, and stays clean up to four times the number of active words of a sub-stream
less 32 (7,648 words in the 1125-line format). Where a packet crosses the commit point, the limit is four times
the number of active words less 1,072 (6,608 words), because beyond it the cut packet's checksum word can fall on
the TRS of the next EAV. A lag of more than 32 words can repeat an SAV or blanking word of the switching line, and
the receiver may flag one errored line. A source beyond half a line commits at the window's
end, which can break one line.

Line number and CRC rewriting
-----------------------------

The block rewrites every output's line numbers, line CRCs and ANC checksums so that they describe the words sent.

- LN0 and LN1 are the first and second words of a sub-stream after its EAV XYZ in the output. Both channels are
  rewritten with the line number of the output's slot taken when that XYZ word entered the block. A word that
  completes a TRS is never rewritten as an LN or CR word. An EAV XYZ starts new positions and an SAV XYZ ends them.
- CR0 and CR1 are the third and fourth words after the EAV XYZ. Each channel's CRC is CRC-18 with polynomial
  x^18 + x^5 + x^4 + 1. The register C[17:0] starts at zero and takes the ten bits of each word from bit 0 to bit
  9. For each bit d, ``f = d ^ C[0]`` and then ``C = {f, C[17:1]} ^ (f ? 18'h03000 : 0)``, so the feedback enters
  bits 17, 13 and 12 and C[0] is the first bit sent in CR0. The CRC covers every word of that channel and
  sub-stream as sent, from the word after the latest SAV XYZ through LN1 of the next EAV. If no SAV XYZ came
  since reset or since the last LN1, the CRC covers nothing and is zero. Words after LN1 up to the next SAV XYZ are
  not covered.
- Word positions count from the output's own TRS, so LN and CRC words that a lagging new source repeats after the
  splice come after CR1 and pass unchanged.
- An ANC packet starts with the ancillary data flag 000 3FF 3FF in one channel of one sub-stream, followed by DID,
  SDID or DBN, DC, DC[7:0] user words and the checksum. Its checksum word is rewritten as the sum of bits 8 to 0 of
  DID through the last user word, modulo 512, with bit 9 the inverse of bit 8. The flag is looked for only outside a
  packet, in the words as sent after the LN rewrite. The CRC rewrite comes after the checksum rewrite, so a packet
  that spans an EAV group, as the rest of a packet cut at a splice can, sums its CR0 and CR1 words as received.
  The checksum sums the words as they leave the LN rewrite, and where a packet's count ends on an LN or CR word,
  that word is sent in its place. This applies to every packet in every sub-stream, both channels.

Audio
-----

Each input can carry 16 audio channels in ST 299 audio packets in the C channel of sub-stream 0. The block
de-embeds them into the audio buffer, crossfades across a switch, and re-embeds the faded groups in the outputs.
Audio in sub-streams 1 to 3 and packets of groups above ``FADE_GROUPS`` pass unchanged. ``FADE_GROUPS`` is 2 in this
release, so groups 1 and 2 are faded and groups 3 and 4 pass unchanged. Every group is still de-embedded.

Audio packet
~~~~~~~~~~~~

An audio packet is a packet whose DID is that of a group and whose DC word is 218 (24 user words).

========  ==============  ====================================================
Word      Name            Content
========  ==============  ====================================================
0 to 2    ADF             000 3FF 3FF
3         DID             group 1 2E7, group 2 1E6, group 3 1E5, group 4 2E4
4         DBN             data block number 1 to 255, then 1
5         DC              218
6, 7      CLK0, CLK1      audio clock phase, never changed
8 to 23   channel words   four words X0 to X3 for each of the group's channels
24 to 29  ECC0 to ECC5    error correction code
30        CS              checksum
========  ==============  ====================================================

Group g (1 to 4) carries channels 4(g-1) to 4(g-1)+3 of the input. In every user word, bit 8 is the even parity of
bits 7 to 0 and bit 9 its inverse. The channel words hold the 24-bit sample S, the AES3 bits V, U, C and P, and the
block flag Z:

====  ===========================================
Word  Bits 7 to 0
====  ===========================================
X0    S[3:0] at 7 to 4, Z at 3, 0 at 2 to 0
X1    S[11:4]
X2    S[19:12]
X3    P at 7, C at 6, U at 5, V at 4, S[23:20] at 3 to 0
====  ===========================================

ECC bit b of ECC word k (k = 0 to 5, b = 0 to 7) comes from a 6-bit shift register r, which starts at zero and
takes bit b of the 24 words ADF0 to X3 of channel 4 (words 0 to 23) in order. For each bit m:
``f = m ^ r[5]`` and then ``r = {r[4:0], 0} ^ (f ? 6'b101111 : 0)``. ECCk bit b is ``r[5-k]`` at the end, so ECC0
carries the x^5 coefficient of the remainder. This is the code with generator x^6 + x^5 + x^3 + x^2 + x + 1. Bits 8
and 9 of the ECC words follow the user-word rule.

De-embedder
~~~~~~~~~~~

One de-embedder watches the C channel of sub-stream 0 of each input. When a packet's checksum word arrives it
compares all ten bits of the checksum word with the checksum rule (see `Line number and CRC rewriting`_) and checks
all six ECC words. A packet that fails either check is dropped and sets the input's bit in DEEMBED_ERROR. A packet
that passes writes its four samples to the audio buffer. Its DBN is also compared with the group's previous DBN
plus 1 (255 is followed by 1); a mismatch sets the error bit and the samples are still written. The previous DBN is
that of the group's last packet that passed both checks since core reset, or 0 if none has, and a packet is
compared only when its DBN and the previous one are both non-zero.

The write notes of a packet that passes come within 48 core cycles after its checksum word enters the block, and a
failed check sets the input's DEEMBED_ERROR bit within 48 core cycles too.

Audio buffer
~~~~~~~~~~~~

The audio buffer holds 16 samples of each of the 256 channels in two 2048x39 SRAMs, inputs 0 to 7 in SRAM 0 and
inputs 8 to 15 in SRAM 1. Each channel is a ring of 16 entries, addressed ``{input[3:0], channel[3:0], index[3:0]}``
(bit 11 selects the SRAM). Each de-embedded sample goes to the next index of its channel, starting at index 0
after core reset. An entry holds:

=========  =============================================================
Bits       Field
=========  =============================================================
23 to 0    sample S
24 to 28   V, U, C, P, Z
38 to 29   arrival stamp, bits 15 to 6 of a count of core cycles, taken when the packet's
           checksum word enters
=========  =============================================================

Only differences of stamps are used, in units of 64 cycles. A stamp wraps every 1,024 units (65,536 cycles), which
does not limit the age to which the pairing rule of `Crossfade`_ applies.

Each SRAM takes one access a cycle. Writes go first, round robin among its eight inputs. A cycle without a write
serves one read, round robin among the partitions whose oldest request addresses that SRAM. After each write the
top sends a write note (input, channel, index) to every partition in the next cycle, on the note bus of that SRAM.
A read that a note triggers therefore returns the data that the note announced.

A partition sends a read request as a one-cycle pulse on ``abuf_req_valid`` with its address, and has at most four
requests outstanding. The top serves each partition's requests in order and returns each entry on
``abuf_rsp_valid`` and ``abuf_rsp_data``, in the same order, at most one a cycle.

Sizing. A 1080-line 12G-SDI line lasts about 15,700 core cycles. The worst write burst on one SRAM is the 16
channels of its 8 inputs in one horizontal blanking interval, 128 writes. Each de-embedder holds one packet's four
samples until they are written, and each input's samples are granted within 8 cycles each when all eight contend,
so a packet drains in at most 32 cycles, before the next packet of that input can complete its first channel
(at least 48 cycles later). The read demand is two reads per faded sample, 16 outputs x 2 groups x 4 channels x 2,
at most 256 reads per audio sample period, shared by the two SRAMs, which is about 0.01 of each SRAM's cycles at
48 kHz.

Crossfade
~~~~~~~~~

Each output has ``FADE_GROUPS`` fade lanes. Lane g serves group g+1, its channels 4g to 4g+3. The lane takes every
write note whose input is the output's active source and whose channel is one of its four. For each, it reads the new
sample, and during a fade also the paired old-source sample, forms the output sample, and writes it to the output's
FIFO. A lane handles the notes of one packet, channel 4g to 4g+3 in that order, as a sample set.

A commit starts a fade on the output if its fade step is not zero. Every lane then fades from the old source (the
previous active source) to the new one. The n-th sample set written after the commit (n = 0, 1, ...) uses the gain
``g = min(n x FADE_STEP, 65536)``, with the FADE_STEP that the output's shadow held at that commit. This step holds
until the lane's fade ends, even if a later COMMIT loads another. The lane's fade ends after it writes a set with
g = 65536. It also ends if the lane writes no sample set for 131,072 cycles, and may then end as early as 65,536
cycles after its last set or the commit. Outside a fade g is 65536. With FADE_STEP 0 no fade starts and the new
source passes at once. A set whose notes straddle a commit is incomplete and is overwritten by the next set. A set
whose notes all came before the commit is the old source's and is written unfaded after the commit. It does not
count in n, but its write restarts the 131,072-cycle count.

The output sample is ``old + ((new - old) * g) >>> 16``, computed on 24-bit two's-complement samples with the
difference taken to 25 bits and the shift arithmetic (rounding toward minus infinity). V, U, C and Z are the new
sample's, and P is recomputed as the even parity of S, V, U and C, so that S, V, U, C and P together have even
parity.

The paired old sample is the old source's latest sample of the same channel that the lane has seen a note for
(before the commit, since it last became the output's active source, or after it).
Its stamp must lie within 511 units before or at the new sample's stamp, otherwise the old sample is taken as zero
in every field. The units are counted over the whole time between the two samples, not modulo 1024, so an old
sample that entered more than 511 units (32,704 cycles) before the new one is zero however long ago it was written.
If the old source's packet of that channel ends within 512 cycles of the new source's packet, before or after it,
at the input ports, the order is free: either that sample or the old source's previous one can be paired.

Output FIFO and re-embedder
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each output has a 256x32 FIFO, addressed ``{channel[3:0], index[3:0]}``. Each faded group has its own ring of 16
sample sets with a write pointer, a read pointer and an occupancy of 0 to 16. An entry holds S at bits 23 to 0 and V,
U, C, P, Z at bits 24 to 28, with bits 31 to 29 zero.

- A lane writes its set at the write pointer and then advances it. If the occupancy was already 16, the oldest set is
  discarded, the read pointer advances and an overflow is recorded (UNDERFLOW register, bit 16+o).
- When an audio packet of a faded group passes sub-stream 0 of the output, the re-embedder rewrites its sixteen
  channel words from one sample set and its six ECC words. The occupancy when the packet's DC word passes decides
  which set:

  ==========  ==============================================================
  Occupancy   Set used
  ==========  ==============================================================
  0           silence (all fields zero), and an underflow is recorded
  1           the set at the read pointer, which does not advance
  2           the set at the read pointer, which then advances
  3 to 16     the oldest sets are discarded until two remain, then as for 2
  ==========  ==============================================================

So the re-embedded audio runs exactly two sample sets behind the source once packets of a group are at least 1,024
cycles apart, and a slip is corrected at the next packet. A lane writes a set within 768 cycles after its packet's
checksum word entered the block, while the audio buffer load stays within the sizing above. The re-embedded channel
words carry the fields of the `Audio packet`_ table, with bits 2 to 0 of X0 zero and bits 8 and 9 recomputed. The
DID, DBN, DC, CLK and CS words are not changed here (CS is rewritten with every ANC checksum).

Registers
---------

The AHB-Lite slave is 32 bits wide on ``hclk``. Transfers with ``ahb_hsize`` other than 2 or an address that is not
a multiple of 4 get a two-cycle ERROR response. Other reads and writes complete with no wait state, except a COMMIT
or CLEAR while a handshake runs and any transfer while the slave is in reset (see `Commit`_ and `Resets`_). A write takes
effect at the end of its data phase, so a read that follows it returns the new value. Unmapped addresses read as
zero and ignore writes.

=========  ===============  ====  ===========================================================  ======================
Address    Name             Type  Fields                                                       Reset
=========  ===============  ====  ===========================================================  ======================
000 + 4o   OUTPUT_o         RW    SOURCE [3:0], SLOT [5:4], FADE_STEP [31:16]                  SOURCE o, others 0
100 + 10s  SLOT_s_FRAME     RW    LINES [10:0], SWITCH_LINE [26:16]                            LINES 1125, SWITCH 7
104 + 10s  SLOT_s_HALF      RW    HALF [15:0]                                                  7870
108 + 10s  SLOT_s_OPEN      RW    OPEN [15:0]                                                  7870
10C + 10s  SLOT_s_LENGTH    RW    LENGTH [15:0]                                                15741
200        CONTROL          RW    COMMIT [0], CLEAR [1] (write 1 to act), BUSY [0] on read     0
204        STATUS           RO    BUSY [0], CORE_RESET [1], CORE_IN_RESET [2]                  see text
208        FADE             RO    output o has a fade running, bit o                           0
20C        SWITCHING        RO    output o has a switch outstanding, bit o (see below)         0
210        DEEMBED_ERROR    RO    sticky, input i had a de-embedding error, bit i              0
214        UNDERFLOW        RO    sticky, output o: FIFO underflow at bit o, overflow at 16+o  0
218        ID               RO    4D585054                                                     4D585054
=========  ===============  ====  ===========================================================  ======================

Fields not listed read as zero. The OUTPUT and SLOT registers are the pending configuration. SWITCHING bit o is set
while output o's pending source differs from its active one, whether or not a fade keeps it from arming, and while
it waits for its first sub-stream 0 word after a commit, so a switch is complete when SWITCHING and FADE are both
clear.

Commit
~~~~~~

Writing 1 to COMMIT copies the whole pending configuration into a hold register and hands it to the core through a
request and acknowledge handshake. The core then loads its shadow registers from the hold register, in one core
cycle, and those shadows are all that the core uses. Writing 1 to CLEAR clears the sticky status bits through the
same handshake, together with a commit or alone. While the handshake runs, BUSY reads 1 and register writes go on to
the pending configuration without waiting.

- A write to CONTROL while BUSY is 1 or while the core is in reset gets one wait state first, because the slave
  sees the write data only in the data phase. Writing 0 to both bits then ends with OKAY and does nothing.
- A COMMIT or CLEAR write while BUSY is 1 gets wait states until the handshake ends, then starts its own. It
  copies the pending configuration as it stands when its data phase ends, so register writes made while it waited
  are loaded with it.
- A COMMIT or CLEAR write while the core is in reset (CORE_IN_RESET) gets that wait state and then the two-cycle ERROR
  response, and starts nothing.
  A handshake that is in flight when the core enters reset is cancelled, and its configuration is not loaded.
- The shadows load at least 2 core cycles and at most 8 core cycles plus 3 hclk cycles after the COMMIT data phase
  ends. BUSY stays 1 until the core's acknowledge has fallen again, which can also follow an ``hresetn`` alone.
  BUSY reads 0 again within 8 core cycles plus 8 hclk cycles after the data phase of the COMMIT or CLEAR ends,
  unless a reset comes between. Which switching line takes a commit that loads within 64 cycles of a window's
  opening is free.
- A sticky bit that is set in the cycle in which CLEAR acts stays set.

Status bits reach the registers through two-flop synchronizers, so they lag the core by up to three hclk cycles.

Resets
------

``hresetn`` alone resets the register file and the handshake's hclk side, and nothing else. The
core keeps its shadow registers, and traffic, switching and fades run on. A COMMIT or CLEAR whose data phase ended at least one hclk cycle
before ``hresetn`` falls still loads in the core, and one that the reset catches sooner may load or not.
CORE_RESET keeps its value.

``core_rst_n`` alone resets the core: shadows return to the reset values in the table above (output o from input o),
the audio buffer rings, FIFOs, fades and rewriting state are emptied, the sticky DEEMBED_ERROR and UNDERFLOW bits
are cleared, and CORE_RESET is set until the next commit
(a CLEAR alone leaves it set). CORE_RESET also reads 1 after power-on.
The register file keeps its contents. Within three core cycles after ``core_rst_n`` falls, all sixteen
``sdi_out_valid`` bits are low. Stream words that enter while the core is in reset are ignored. If edge k is the first
rising edge of ``core_clk`` at which ``core_rst_n`` is high, the first word taken is the one sampled at edge k+2, and
it leaves eight cycles later like any other.

No port accepts a transfer while the logic behind it is in reset:

- ``ahb_hreadyout`` is low while the slave's synchronized reset holds. It releases at the second rising edge of
  ``hclk`` at which ``hresetn`` is high. Note that this differs from the AHB-Lite habit of driving HREADYOUT high
  during reset.
- An address phase that ends at the first or the second of those edges is kept, also when another slave drives
  ``ahb_hready``. Its data phase gets wait states until the synchronized reset releases and is then served
  normally, so a transfer whose address phase ends at the first edge gets one wait state and one that ends at the
  second gets none. A transfer of a bad size or address gets its two-cycle ERROR response after that wait, with
  ``ahb_hresp`` low during it. An address phase that ends while ``hresetn`` is low is ignored.
- The slave samples ``hresetn`` at those edges directly, so ``hresetn`` must rise synchronously to ``hclk``, as
  AHB-Lite requires. It may fall at any time.
- A COMMIT or CLEAR while the core is in reset gets ERROR, as above.
- The stream word sampled at edge k+2 above, the first cycle after the core's synchronized reset releases, is taken
  normally.

Where requests meet
-------------------

=============================================  ===================================================================
Requests                                       Outcome
=============================================  ===================================================================
register write and COMMIT                      a write before the COMMIT is in the hold register, one after it is not
two COMMITs, or a COMMIT and a CLEAR           the second waits for the first handshake to end, then starts
                                               its own with the pending configuration of that time
COMMIT and a switching window                  a load before the window counts for it, within 64 cycles of its
                                               opening the outcome is free
two windows of one slot                        they merge into one, which closes at the later end, and a
                                               window of length 0 leaves an open one as it is
COMMIT during a fade                           the running fade keeps its step, and the new source waits for the
                                               fade to end
arming and the end of a fade                   the output arms in the cycle after the fade ends
fade ends of the lanes of one output           each lane ends by its own sets or its own timeout, and the
                                               output's fade runs, and FADE reads 1, until the last lane ends
de-embedder write and fade read                the write goes first, reads wait, a note follows its write
two partitions reading one SRAM                round robin, each partition's requests return in order
write notes of both SRAMs in one cycle         both are taken, each lane keeps a queue per channel
FIFO write and re-embedder read                the read goes first, the lane's write waits a cycle
FIFO write and occupancy check in one cycle    the write counts first
sticky status set and CLEAR                    the bit stays set
``hresetn`` rising and an address phase        one that ends at the first or second ``hclk`` edge with
                                               ``hresetn`` high is served once the slave leaves reset (see
                                               `Resets`_)
old and new sample within 512 cycles           either pairing can happen (see `Crossfade`_)
=============================================  ===================================================================

Test
----

In scan shift (``test_mode`` = ``scan_en`` = 1) every flip-flop but those of the two reset synchronizers is in a scan
chain. Chains 0 to 7 hold only core_clk flip-flops and chain 8 only hclk flip-flops. Chain 2p+c starts in chain c of
partition p. The chains are stitched after synthesis, and in the RTL every ``scan_out`` bit is tied low.
