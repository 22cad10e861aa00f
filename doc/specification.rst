==========================
Padang-FRLRX specification
==========================

Design
======

Padang-FRLRX is the FRL receive link layer of a two-port TV SoC, built in
ASAP7 with the kit's ``fakeregfile`` and ``fakeram`` macros and clocked at
1.0 GHz. Eight lane partitions take characters from the PHY, find character
alignment, check the training patterns, deskew, decode and correct them. The
top merges each port's four lanes, parses super-blocks, buffers active video
and regenerates 4:4:4 timing at four pixels per pixel clock, steering the
pixel clock's synthesizer from the buffer's fill. Registers sit behind an
AXI4-Lite slave.

.. list-table:: Levels
   :header-rows: 1
   :widths: 18 14 34 34

   * - Level
     - Module
     - Instances
     - Kind
   * - lane partition
     - ``frl_lane``
     - 8 (``u_lane0`` to ``u_lane7``)
     - hardened block
   * - top
     - ``frlrx``
     - 1
     - block, with the partition placed as a macro

Lanes 0 to 3 form port 0 and lanes 4 to 7 form port 1. The modes are
``func`` and ``shift``.

Data flow
---------

A lane receives one 36-bit word per ``rx_clk`` cycle (333 MHz, 12 Gbps),
which holds two 18-bit characters at an unknown bit offset. The lane's rx
side registers the word at the west edge, slips it into alignment, checks
training patterns and writes aligned words into the elastic buffer. On
``core_clk`` the lane discards words until a super-block that starts with an
SSB marker is at the buffer's head, and then offers each readable word to
the top with one ``lane_credit`` pulse. The top reads the four lanes of a
port together with ``lane_read``. Each lane decodes the word, computes the
Reed-Solomon syndromes of the four interleaved code words of each character
block, decides whether they are correctable, corrects the data characters
out of its block buffer, descrambles them and sends them east. Parity words
stay in the lane.

In the top, each port merges its four lanes into a port word of eight
characters, votes on the marker slots, and parses the packet stream. Video
packets are packed into 128-bit rate-buffer entries of four pixels. The rate
buffer (two single-port SRAMs) runs on ``core_clk``, and only a small
flop-based FIFO crosses to ``pix_clk``, where the timing generator pops one
entry per active pixel clock and drives ``vidN_data``, ``vidN_de``,
``vidN_hsync`` and ``vidN_vsync``. ``fsyn_steer`` turns the rate buffer's
fill into the synthesizer's frequency word.

Throughput
----------

A lane word is 36 bits at 333.33 MHz, one word every three core cycles. The
top reads at most one word every two core cycles (500 Mword/s), which is
faster than a lane at +300 ppm (333.43 Mword/s), so the elastic buffers stay
near empty on the slowest lane. Of each 1,021 words of a super-block, 1,004
carry packet data, so a port receives 327.8 M port words per second. Video
packets carry eight pixels in two port words, which gives 1,311 Mpixel/s at
most. The 3840 x 2160 active area at 120 Hz (1,188 Mpixel/s of regenerated
timing over 4,400 pixels by 2,250 lines) needs 995 Mpixel/s, which is 76%
of that capacity.

Link format
===========

The link format follows the structure of the Fixed Rate Link in the HDMI
Specification Version 2.1 (16b/18b characters, RS(255,251) character blocks
and super-blocks). Its code values, marker meanings and scrambler are this
design's own and are defined completely here, so a transmitter model is
written from this section and not from that specification.

Characters and words
--------------------

A character is 18 bits, ``ch[17:0]``. The header ``ch[1:0]`` is 2'b01 for a
data character and 2'b10 for a control character. Headers 2'b00 and 2'b11
are code violations. The payload is ``pay[15:0] = ch[17:2]``, with the low
byte ``pay[7:0]`` and the high byte ``pay[15:8]``.

Bit 0 of a character is sent first. ``rx_data[35:0]`` holds 36 consecutive
serial bits with ``rx_data[0]`` the earliest. An aligned word ``w[35:0]``
holds character A in ``w[17:0]``, sent first, and character B in
``w[35:18]``.

Control characters
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Name
     - ``pay[7:0]``
     - ``pay[15:8]``
     - Use
   * - SR
     - 8'hE1
     - 8'h1E
     - super-block marker
   * - SSB
     - 8'hD2
     - 8'h2D
     - super-block marker that also restarts the descrambler
   * - LTP
     - 8'hFF
     - pattern value
     - link training pattern

A marker word is one aligned word of two identical marker characters and is
matched on all 36 bits: SR SR is 36'h1_EE18_7B86 and SSB SSB is
36'h2_DD28_B74A. Any other word, including one with a single wrong bit, is
not a marker.

Training pattern
----------------

Before data a lane receives LTP characters. Their ``pay[15:8]`` follows the
8-bit Fibonacci LFSR x^8 + x^6 + x^5 + x^4 + 1,
``next(p) = {p[6:0], p[7]^p[5]^p[4]^p[3]}``, so that consecutive LTP
characters in character order (A, then B, then the next word's A) carry
``p``, ``next(p)``, ``next(next(p))`` from any non-zero start value.
The code byte is all ones so that, in a stream of LTP characters, no bit
offset other than the true one shows a valid header in every character: the
ten fixed bits of an LTP character hold exactly one 01 or 10 pair, its header,
so alignment cannot lock at a wrong offset during training.
An LTP character is an error when the character before it was also LTP and
its value differs from ``next()`` of that character's value. An LTP
character that follows a marker word is not checked.

The lane counts LTP characters only once its pair order is fixed, and only
a marker word fixes it. A training sequence must therefore contain at least
one SR SR word, with training words before and after it. Two marker words
must never be sent back to back, in training or elsewhere: at the wrong half
of the pair, the word made of the first marker's character B and the second
marker's character A is itself SR SR (or SSB SSB), and the lane would fix
the wrong order.

Scrambler
---------

Each lane has its own additive scrambler, a 16-bit Fibonacci LFSR
x^16 + x^5 + x^4 + x^3 + 1 with seed 16'hFFFF. Each key bit is ``k = s[15]``,
after which ``s = {s[14:0], s[15]^s[4]^s[3]^s[2]}``. A data character takes
16 key bits, and key bit ``j`` is XORed into ``pay[j]``, ``j = 0`` first.

The LFSR advances only on the 502 data characters of a character block, and
not on parity characters, markers or training characters. After an SSB
marker word it is at the seed for the first data character of the next
block. After an SR marker word it continues. The transmitter scrambles the
data characters and then computes the parity over the scrambled bytes.
Parity characters are sent unscrambled with header 2'b01. The receiver
therefore corrects first and descrambles afterwards.

Character blocks and the Reed-Solomon code
------------------------------------------

A character block is 510 characters (255 words): characters 0 to 501 are
data and 502 to 509 are parity, all with header 2'b01. A control or
violation header inside a block is a code violation, and the payload is used
as received.

The 1,020 bytes of a block are numbered so that byte ``2c`` is ``pay[7:0]``
of character ``c`` and byte ``2c+1`` is its ``pay[15:8]``. Byte ``b`` belongs
to code word ``b mod 4`` as its symbol ``b div 4``. Block word ``m``
(characters ``2m`` and ``2m+1``) therefore carries symbol ``m`` of every code
word:

.. list-table::
   :header-rows: 1

   * - Code word
     - 0
     - 1
     - 2
     - 3
   * - Byte of word ``m``
     - A ``pay[7:0]``
     - A ``pay[15:8]``
     - B ``pay[7:0]``
     - B ``pay[15:8]``

Each code word is a systematic RS(255,251) word over GF(2^8) with
p(x) = x^8 + x^4 + x^3 + x^2 + 1 (0x11D), alpha = 0x02 and generator
g(x) = (x - alpha^0)(x - alpha^1)(x - alpha^2)(x - alpha^3). Symbol ``m``
is the coefficient of x^(254-m). Words 0 to 250 carry data and words 251 to
254 carry the four parity symbols, from the coefficient of x^3 down to
x^0. An error in symbol ``m`` has the locator X = alpha^(254-m).

Super-blocks
------------

A super-block on a lane is 1,021 words: word 0 is a marker word (SR SR or
SSB SSB) and words 1 to 1,020 are four character blocks of 255 words. The
transmitter sends the marker words of a super-block on the four lanes of a
port together. How often it sends SSB instead of SR is its own choice.
A port can start only on an SSB, so the interval between SSBs sets the time
to start.

Striping
--------

The packet stream of a port is striped character by character over its four
lanes. Port character ``8m + L`` is lane ``L``'s character A and port
character ``8m + 4 + L`` is lane ``L``'s character B of the lanes' ``m``-th
data word (``L`` = 0 to 3). A port word therefore holds characters
``c0`` to ``c7`` = L0.A, L1.A, L2.A, L3.A, L0.B, L1.B, L2.B, L3.B, where
each is a 16-bit payload.

Packets
-------

A packet starts with a header character ``c0`` of a port word, and its type
is ``c0[15:12]``:

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Type
     - Length
     - Meaning
   * - 4'h0 GAP
     - 1 word
     - filler
   * - 4'h1 VIDEO
     - 2 words
     - ``c0[11:0]`` is sent as zero and ignored. The following 15 characters
       (``c1`` to ``c7`` of this word and ``c0`` to ``c7`` of the next, called
       ``c8`` to ``c15``) carry eight pixels.
   * - 4'h2 LINE
     - 1 word
     - line start. ``c0[0]`` = 1 marks the first line of a frame. The next
       video pixel is the first of a line. ``c1`` to ``c7`` are ignored.
   * - others
     - 1 word
     - packet error, the word is dropped

Packets may straddle SR markers and block boundaries but not an SSB marker,
before which the transmitter pads with GAP.

Pixel packing
-------------

The 240-bit vector ``{c15, ..., c2, c1}`` of a video packet holds pixel
``p`` (0 to 7) in bits ``[30p+29:30p]``, so ``c1`` is bits ``[15:0]``. A
pixel is 30 bits of 4:4:4 video at 10 bits per component: ``[29:20]`` R or
Cr, ``[19:10]`` G or Y, ``[9:0]`` B or Cb.

Rate-buffer entries
-------------------

A video packet gives two entries of 128 bits, the first with pixels 0 to 3
and the second with pixels 4 to 7:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Contents
   * - ``[119:0]``
     - four pixels, the earlier pixel in the lower bits (pixel 0 in
       ``[29:0]``)
   * - ``[120]``
     - line start: first entry of a line
   * - ``[121]``
     - frame start: first entry of a frame
   * - ``[127:122]``
     - zero

The first entry after a LINE packet carries line start, and also frame start
when the latest LINE packet had ``c0[0]`` set.

Lane partition
==============

.. list-table:: Units of ``frl_lane``
   :header-rows: 1
   :widths: 26 10 64

   * - Unit
     - Clock
     - Job
   * - ``lane_capture``
     - rx
     - input register for ``rx_data`` at the west edge
   * - ``lane_align``
     - rx
     - bit slip over 36 offsets, header lock, pair order
   * - ``lane_training``
     - rx
     - training pattern check and count
   * - ``lane_eb_write``
     - rx
     - writes aligned words into the elastic buffer, Gray write pointer
   * - elastic buffer
     - rx / core
     - ``sram_1r1w_64x64`` on ``fakeregfile_64x64``, one word per entry
   * - ``lane_eb_read``
     - core
     - flush, discard to SSB, credits, reads on ``lane_read``
   * - ``lane_decode``
     - core
     - 16b/18b decode of both characters, code violations
   * - ``rs_syndrome``
     - core
     - four syndromes for each of the four code words
   * - ``rs_bm``
     - core
     - Berlekamp-Massey, one unit per code word, one iteration per cycle
   * - ``rs_chien_forney``
     - core
     - correctability decision, Chien search and Forney error values,
       ``RS_PAR`` characters per cycle
   * - block buffer
     - core
     - ``sram_1r1w_128x64`` on ``fakeregfile_128x64``, 256 word slots of
       data words
   * - ``lane_correct``, ``lane_descramble``
     - core
     - applies error values, descrambles, flags uncorrectable blocks
   * - ``lane_regs``
     - core
     - counters and configuration on the register bus

The units from ``lane_decode`` to ``lane_descramble`` are grouped in
``lane_fec``, which carries the ``RS_PAR`` parameter.

Alignment
---------

``lane_align`` keeps a window of two captured words, ``{rx_data(t),
rx_data(t-1)}``, and takes the aligned word as ``window[k+35:k]`` for the
offset ``k`` (0 to 35).

While hunting, the lane counts good headers (01 or 10) in a row, two per
word. A word with a bad header moves ``k`` by one (modulo 36), clears the
count and makes the lane ignore the next two words, which were taken with
the old offset. After 64 good headers in a row (32 words) the lane is
header-locked. Header lock fixes the offset modulo 18 only, because offsets
``k`` and ``k + 18`` both see a header in every 18 bits.

While locked, the lane checks the headers in consecutive windows of 32 words
(64 headers) from the lock, and unlocks and hunts again when a window holds
16 or more bad headers. Each loss of lock is counted.

Once locked, the first marker settles the pair order. A word that is SR SR
or SSB SSB fixes the order as it is. A word whose character B is a marker
character, followed by a word whose character A is the same marker
character, shows that the lane is at the wrong half: ``k`` becomes
``(k + 18) mod 36``, the order is fixed and the next two words are ignored.
No word is written to the elastic buffer until the order is fixed, and a
loss of lock clears the order.

Once the order is fixed, a marker split over two words in the same way
shows that the offset has moved by 18 bits, which leaves every header good.
The lane then loses lock as it does on bad headers, counts the loss and
hunts again, and the first marker after the new lock settles the order.

Training check
--------------

``lane_training`` looks at every aligned word written while the lane is
locked with its order fixed. It counts LTP characters and LTP errors as
defined in the training pattern section. Both counts cross to the core
domain and are kept there, so an rx reset alone does not clear them.

A lane that fixes its order by the 18-bit slip ignores the next two words,
and one of them can fall before the slip takes effect. Four or six LTP
characters after the marker then go uncounted, so ``LTP_COUNT`` can read
4 or 6 below the number of LTP characters that follow the marker. The
first character after the ignored words is not checked.

Elastic buffer and credits
--------------------------

``lane_eb_write`` writes every aligned word into the elastic buffer, one per
``rx_clk``, while the lane is locked with its order fixed, and moves a Gray
write pointer. When it sees the buffer full it drops the word and raises the
overflow flag, which crosses to the core domain and stays set until the next
restart.

On the core side ``lane_eb_read`` has three states. In DRAIN, entered on a
reset or a restart, it moves its read pointer to the synchronized write
pointer. In DISCARD it reads and
drops words until the word at the head is SSB SSB. It then enters RUN, keeps
that word at the head and sends one ``lane_credit`` pulse for each word that
its synchronized write pointer makes readable, the head SSB word included.
A pulse stands for one word only. In RUN it reads the head word only
on ``lane_read``.

Read control is by credit because the loop through the boundary registers
is five cycles deep (lane credit register, top input register, deskew
decision, ``lane_read`` register, lane input register). A read decision
taken on a fill level would be five cycles stale and would read past the
last written word. The top keeps one credit count per lane and reads only
when every count of the port is non-zero, and not on two consecutive
cycles, so reads are at least two cycles apart.

The elastic buffer also absorbs the skew between the lanes of a port. The
port reads at the pace of its latest lane, so an earlier lane holds as many
extra words as it leads. About four entries are taken by the pointer
synchronizers and the credit loop. Lanes of a port may be skewed by up to
48 words (144 ns at 12 Gbps), which leaves 16 entries of margin.

Restart
-------

A one-cycle ``lane_restart`` pulse flushes the lane. The lane drops its read
pipeline and the block in progress, stops credits, clears its overflow flag
and enters DRAIN. There the read pointer walks forward one entry a cycle
until it reaches the synchronized write pointer as it was at the restart,
and the lane then enters DISCARD. The pointer walks instead of jumping
because a jump would change several bits of its Gray copy at once, and the
write side could sample a value that the pointer never held. A reset on
either side also returns the lane to DRAIN.

The lane sends no ``lane_credit`` for 31 cycles after ``lane_restart``
reaches its input register, and drops overflow events that arrive in that
time. Those events were raised before the restart and are still crossing
from the rx side, and the flush has already discarded the words they
concern.

Decode
------

``lane_decode`` splits each word read from the elastic buffer into its two
characters and counts code violations: a header of 2'b00 or 2'b11 on any
character, and a control header on a character inside a block. Words
dropped in DISCARD are not decoded, and their code violations are not
counted. ``lane_fec`` frames the stream with a slot counter started by the
SSB word of the run: slot 0 is the marker, followed by four blocks of 255
words.

Reed-Solomon decoding
---------------------

``rs_syndrome`` accumulates S_j = c(alpha^j), j = 0 to 3, for each of the
four code words of a block, ``RS_PAR`` characters per cycle. When all four
syndromes of a code word are zero the code word has no error.

``rs_bm`` runs Berlekamp-Massey, one iteration per cycle and four
iterations, and gives the error locator Lambda(x) and the register length L.
The Lambda register holds degree 2. Berlekamp-Massey never gives a locator
of higher degree than L, and any L above 2 is uncorrectable already, so the
higher coefficients are not needed for the decision. A code word is
uncorrectable when any of these holds:

* deg(Lambda) differs from L,
* L is above 2,
* deg(Lambda) is 2 and Lambda1 is 0,
* deg(Lambda) is 2 and Tr(Lambda2 / Lambda1^2) is 1.

The first rule catches syndromes for which Berlekamp-Massey ends with a
locator shorter than its register, for example S = (0, 1, 1, 1), which gives
L = 2 and Lambda = 1 + x, or S = (1, 0, 0, 0), which gives L = 1 and
Lambda = 1. The other rules hold because the code has full length: every
non-zero field element is a symbol position, so a degree-1 locator always
has its root, and a degree-2 locator with Lambda1 non-zero has two distinct
roots exactly when the trace is 0. A locator that passes the test therefore
has deg(Lambda) distinct roots, and the Chien search does not count them.

The decision is taken before the first character of the block leaves. An
uncorrectable code word leaves unaltered, while the other code words of the
same block are still corrected and their symbols counted in
``CORRECTED_SYMBOLS``. ``lane_uncorrectable`` is high on every output word
of a block in which any code word is uncorrectable, and ``UNCORRECTABLE``
counts each such code word once.

``rs_chien_forney`` evaluates Lambda at the positions in output order, from
symbol 0 (X = alpha^254) to symbol 250, ``RS_PAR`` characters per cycle.
Parity symbols are not searched, since parity words do not leave. Error
values follow Forney with b = 0: e = X Omega(X^-1) / Lambda'(X^-1), where
Omega(x) = S(x) Lambda(x) mod x^4 and S(x) = S0 + S1 x + S2 x^2 + S3 x^3.

Block buffer and correction latency
-----------------------------------

The block buffer holds the data words of a block while its code words are
decoded. It is a ``sram_1r1w_128x64`` used as 256 word slots (two 32-bit
payload words an entry, written by mask) in a circular order. Parity words
are not written.

The correction latency counts from the cycle in which the elastic buffer
read of a block's last word (word 254) is issued to the cycle in which the
block's first data word is on ``lane_data``. It must not exceed 16 core
cycles. The read of a word is issued two cycles after the ``lane_read``
that asks for it, so the testbench measures the latency at the partition's
pins, on a copy of each lane, as the cycle of word 0 on ``lane_data`` less
the cycle of the ``lane_read`` for word 254, less two. Every word holds one
symbol of each interleaved code word, so these two words end and start all
four code words of the block. At ``RS_PAR`` = 2 the latency is 12:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Ends at cycle
   * - elastic buffer read
     - 1
     - 1
   * - decode, with the last syndrome update going straight into the
       Berlekamp-Massey registers
     - 1
     - 2
   * - Berlekamp-Massey, four iterations
     - 4
     - 6
   * - inverse of Lambda1 and product Lambda0 Lambda2
     - 1
     - 7
   * - Forney terms and correctability decision
     - 1
     - 8
   * - first Chien position and block buffer read
     - 1
     - 9
   * - error value and read data registered
     - 1
     - 10
   * - correct
     - 1
     - 11
   * - descramble and output register
     - 1
     - 12

At ``RS_PAR`` = 1 the last syndrome update and the first output word each
wait for a second character, and the latency is 14.

``lane_fec`` measures its own part from the cycle its input holds the last
word (cycle 1) to its output, 11 cycles at ``RS_PAR`` = 2 and 13 at
``RS_PAR`` = 1. The lane keeps the largest value in ``LATENCY_MAX``, and the
correction latency is that value plus one. The testbench checks the register
against its own measurement.

After the first word a block leaves at one word per cycle at ``RS_PAR`` = 2
and at one word every two cycles at ``RS_PAR`` = 1.

The same bound sizes the block buffer. A block takes 251 of the 256 slots,
so the next block's sixth data word (word 5) is written into the slot of
this block's word 0. Reads are at least two cycles apart, so the next
block's words 0 to 5 are read at cycles 2 to 12 at the earliest, and word 5
is written at the end of cycle 14, after its read and decode. With a
latency of ``N`` cycles the slot of word 0 is read at cycle ``N - 3`` at
``RS_PAR`` = 2 and ``N - 4`` at ``RS_PAR`` = 1:

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 44

   * - ``RS_PAR``
     - Latency
     - Slot of word 0 read
     - Margin to the overwrite
   * - 2
     - 12
     - cycle 9
     - 5 cycles, growing by one with each word, because this block is read
       at one word a cycle and the next is written at one word per two
       cycles or slower
   * - 1
     - 14
     - cycle 10
     - 4 cycles, and never less for later words, because reads and writes
       both move at most one word per two cycles

At the 16-cycle bound the slot is still read before cycle 14 at either
setting. A latency of 17 at ``RS_PAR`` = 2 would read the slot in the cycle
it is overwritten.

Descrambling and output
-----------------------

``lane_descramble`` holds the lane's LFSR. It is set to the seed when the
lane starts on its own SSB and again on each ``lane_ssb`` pulse, which the
top sends for every SSB slot of the port. After the start, the
lane's own SSB word does not reset the LFSR, so a lane with a damaged SSB
word stays in step with the others. The top sends ``lane_ssb`` within
eight cycles after the marker slot leaves the lanes, and the next block's
first word leaves at least 200 cycles later.

The output stream of a super-block is the marker slot word (payloads and
headers as received, ``lane_marker`` high), then the 251 data words of each
of the four blocks. ``lane_ctrl`` is meaningful on the marker slot word
only. The block buffer keeps no headers, since a control header inside a
block is already a code violation, so block words leave with ``lane_ctrl``
= 2'b00. The marker slot of super-block ``n+1`` leaves after the
last word of block 3 of super-block ``n``. The pipeline has a fixed length
for a given ``RS_PAR``, so the four lanes of a port, which read together,
give their words in the same cycles.

RS_PAR sizing
-------------

``RS_PAR`` is the number of characters per cycle in the syndrome and Chien
search units. ``lane_fec`` accepts 1 and 2 only, and any other value stops
elaboration. A value of 4 would bring nothing, because a block arrives at
most one word every two cycles and already leaves at one word a cycle at
``RS_PAR`` = 2. The design uses ``RS_PAR`` = 2.

The cell counts below are Yosys figures for ``lane_fec`` alone (read with
``read_slang``, flattened, mapped with ``dfflibmap`` and ``abc`` to the
ASAP7 RVT cells at TT), and the latencies come from the ``lane_fec`` unit
test.

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 18 14 16

   * - ``RS_PAR``
     - ``lane_fec`` cells (flops)
     - ``lane_fec`` latency (cycles)
     - Correction latency (cycles)
     - Block output
     - Block buffer margin (cycles)
   * - 1
     - 13,597 (1,093)
     - 13
     - 14
     - one word per two cycles
     - 4
   * - 2
     - 13,834 (1,106)
     - 11
     - 12
     - one word a cycle
     - at least 5

``RS_PAR`` = 2 costs 237 cells (1.7% of ``lane_fec``) and saves two cycles
of latency and doubles the output rate of a block. In the same Yosys mapping
the whole partition is 17,719 cells at commit 718a2a7. The flow's own
synthesis, with its scan flops, gave 20,789 cells at commit 73785cb, close
to the 20,000-cell estimate.

Top
===

.. list-table:: Units of ``frlrx``
   :header-rows: 1
   :widths: 30 12 58

   * - Unit
     - Clock
     - Job
   * - ``port_deskew`` (x2)
     - core
     - credits, ``lane_read``, start, marker vote, restarts
   * - ``port_merge``, ``superblock_parser`` (x2)
     - core
     - port words of eight characters, packet parsing
   * - ``video_unpack`` (x2)
     - core
     - rate-buffer entries of four pixels
   * - ``rate_buffer`` (x2)
     - core
     - two ``sram_sp_256x128`` banks on ``fakeram_256x128``, arbitration,
       start threshold
   * - ``pixel_fifo`` (x2)
     - core / pix
     - 8 entries of 122 bits in flops, Gray pointers, head register on
       ``pix_clk``
   * - ``timing_gen`` (x2)
     - pix
     - DE, HSYNC and VSYNC from registers and the entries' flags
   * - ``fsyn_steer`` (x2)
     - core
     - PI control from rate-buffer fill to the frequency word
   * - ``axi_lite_slave``, ``reg_file``
     - cfg
     - registers
   * - ``lane_reg_bridge``
     - cfg / core
     - lane registers over the core-clock register bus

Deskew
------

``port_deskew`` keeps a credit count (0 to 64, the buffer's depth) for each
of its four lanes. A credit adds one, and each ``lane_read`` takes one from
every count. It raises ``lane_read`` to all four lanes when every count is
non-zero and it did not raise it in the previous cycle.

The deskew has four states:

* HOLD: ``lane_read`` is low and the counts are zero. The port is in HOLD
  after the core reset and stays there while it is disabled (``CONTROL``)
  or any of its lanes is down (``lane_status[3]``). It moves to RESTART when
  neither holds.
* RESTART: entered from HOLD or on a restart cause in WAIT or RUN. In its
  first cycle the deskew pulses ``lane_restart`` to its four lanes. The
  counts stay zero and credits are ignored for eight cycles, after which
  the deskew moves to WAIT, or back to HOLD if the port is disabled or a
  lane is down.
* WAIT: credits are counted and reads issued. Each lane credits only once
  SSB SSB is at its head, so the first read takes the SSB word from all four
  lanes. The first marker slot must be voted SSB, and it makes the port
  running and the deskew move to RUN, with a ``lane_ssb`` pulse like every
  accepted SSB. Any other first slot restarts the port.
* RUN: reads go on, and every marker slot is voted.

The eight cycles without credits cover the credits that were in flight when
the restart was sent, and the return of the cleared overflow flag, so no
stale credit or status reaches the new start. A restart cause in HOLD or
RESTART has no further effect. A restart whose flush falls between the
arrivals of an SSB on skewed lanes is followed by one more restart, counted
in ``RESTARTS``.

Marker vote and restart rules
-----------------------------

The lanes flag each marker slot with ``lane_marker`` from their own framing.
A marker slot is accepted as SR or SSB when at least three of the four lanes
show that marker word (``lane_ctrl`` = 2'b11 and ``lane_data`` =
32'h1EE1_1EE1 for SR or 32'h2DD2_2DD2 for SSB). Otherwise it is rejected. A
lane misses an accepted slot when its word is not the accepted marker, and
misses a rejected slot when its word is neither marker word.

An SSB slot makes the deskew pulse ``lane_ssb`` to the four lanes, so a
lane whose SSB word was damaged restarts its descrambler with the others. A
rejected slot takes its kind from the lanes whose word is a marker word,
because the two words are 16 bits apart and bit errors do not turn one into
the other. A rejected slot in which at least one lane shows SSB and none
shows SR is therefore an SSB slot, and it pulses ``lane_ssb`` in the same
cycle as an accepted one. The parser is told of every ``lane_ssb``.
``MARKER_MISSES`` counts the slots in which at least one lane missed.

The port goes from WAIT or RUN to RESTART when any of the following holds.
Every such restart is counted in ``RESTARTS``, except one caused by a
disable.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Cause
     - Why
   * - the port is disabled
     - software request
   * - a lane is down (``lane_status[3]``)
     - its words are no longer in step
   * - a lane reports overflow (``lane_status[2]``)
     - words were dropped, and the healthy lanes must be flushed too
   * - ``lane_valid`` or ``lane_marker`` differs between the four lanes in
       a cycle
     - the lanes are out of step
   * - two consecutive slots are rejected
     - the link is lost, not damaged
   * - a rejected slot shows neither marker word, or both
     - the descrambler key of the next super-block is unknown
   * - one lane misses two consecutive slots
     - that lane has slipped, for example by losing an rx word, while the
       other three still carry the vote

A single bit error in one lane's marker therefore costs one counted miss and
no restart. A restart drops at least a super-block (about 3.06 us), during
which the sink takes about 3,640 pixels, more than the rate buffer holds,
so a restart always shows on the video output.

When a restart cause and an SSB slot fall on the same slot, the restart
wins and no ``lane_ssb`` is sent.

Merge and parser
----------------

``port_merge`` forms a port word from the four lanes' words in the cycle
that they are valid together, with ``c0`` to ``c7`` as given under
striping. Marker slot words go to the vote and are not passed to the
parser. The port word's uncorrectable flag is the OR of the four lanes'.

``superblock_parser`` takes one port word per cycle. At the port start and
after every SSB slot it expects a packet header, and it then follows the
packet lengths of the packet table. A port word with the uncorrectable flag
is parsed like any other and counted in ``UNCORRECTABLE_WORDS``. A packet
error is counted in ``PACKET_ERRORS``, the word is dropped and the next word
is taken as a header.

Unpack
------

``video_unpack`` turns each video packet into two rate-buffer entries and
sets the line-start and frame-start flags from the last LINE packet.
Both entries are complete when the packet's second word arrives, and they
are written on consecutive cycles, so writes to the rate buffer are at most
one per cycle and alternate between banks.

Rate buffer
-----------

Each port's rate buffer holds 512 entries (2,048 pixels) in two
``sram_sp_256x128`` banks: entry ``k`` is in bank ``k mod 2`` at row
``(k div 2) mod 256``. A write has priority over a read in the same bank,
and the read waits one cycle. Because consecutive writes alternate between
banks, a read waits at most one cycle.

A write that finds the buffer full is an overflow. Fullness is judged before
the cycle's read, so a read in the same cycle does not make room for that
write. The write is dropped and counted in ``PACKET_ERRORS``, since a packet
is lost.

A frame-start entry that waits at the pixel FIFO's head outside a shown
frame realigns the port when the buffer overflows while it waits. After a
stop, or after a frame whose line 0, clock 0 found no frame start, it also
realigns the port once the fill exceeds ``RB_START`` by more than 16
entries (timing generator and underflow). The buffer drops its contents and
starts again as described below for a start of the port. The pixel side
sees the port as not running for eight core cycles, so that it drains the
pixel FIFO of the waiting entry and those behind it. After a late frame
start the realignment lasts until the pixel side has drained, and the eight
cycles follow. The video starts again at the next frame start, as after a
start from idle.

The generator's wait reaches ``core_clk`` through ``u_start_held_sync`` and
``u_start_late_sync``, and the comparison of the fill with ``RB_START`` plus
16 reaches ``pix_clk`` through ``u_fill_late_sync``. All three are level
crossings. The comparison is held through a realignment until the pixel
side has drained, so the waiting entry cannot start a frame as the fill
drops.

The buffer is held empty while the port is not running and while the port's
pixel reset is asserted (as seen in ``core_clk``). When neither holds, it
drops arriving entries until one carries frame start, which it writes as its
head. It keeps that entry at the head until the fill reaches ``RB_START``
entries, or the buffer is full, and from then on passes entries to the
pixel FIFO whenever the FIFO has room. The fill is the number of entries
written and not yet passed, and is read in ``RB_FILL``.

Pixel FIFO
----------

``pixel_fifo`` carries entry bits ``[121:0]`` from ``core_clk`` to
``pix_clk`` in eight flop entries with Gray pointers. The entry at the head
is copied into a register on ``pix_clk``, so the ``core_clk`` entries reach
only that register and no other pixel logic, and the FIFO can hold nine
entries in all. Both pointers reset together when either side is in reset.

The FIFO is not reset when the port stops running. Instead the timing
generator drains it, popping and dropping every entry while the port is not
running, so that no entry written before a restart, a disable, a lane going
down or a realignment of the rate buffer is shown after it. A copy of the
port's ``running`` register, which is also low during a realignment and
for eight cycles after it, reaches ``pix_clk`` through a ``sync_bit`` of its own
(``u_running_sync``), a level crossing. A stop lasts at least as long as the
eight quiet cycles of RESTART, which the synchronizer catches at any
``pix_clk`` period below 8 ns. A restart that an SSB follows closely can end
before every stale entry has been popped, and the drain therefore goes on
after the port runs again until the FIFO is empty.

When the port runs again, the new frame-start entry leaves the rate buffer
only once the fill has reached ``RB_START``, and at the full link rate a
port writes about one entry every 3 ns. The drain is normally over long
before that. If it is not, which can happen only with a small ``RB_START``,
the new frame-start entry is dropped as well and the video starts at the
next frame start. With the default ``RB_START`` of 256 the margin is several
hundred nanoseconds.

Timing generator and underflow
------------------------------

``timing_gen`` counts pixel clocks of four pixels each. A line has clocks
0 to ``H_TOTAL - 1``, of which 0 to ``H_ACTIVE - 1`` are active. A frame has
lines 0 to ``V_TOTAL - 1``, of which 0 to ``V_ACTIVE - 1`` are active. HSYNC
is asserted on clocks ``H_SYNC_START`` to ``H_SYNC_START + H_SYNC_WIDTH - 1``
of every line, and VSYNC on lines ``V_SYNC_START`` to
``V_SYNC_START + V_SYNC_WIDTH - 1``, changing at clock 0 of a line.
``SYNC_POLARITY`` gives the asserted level. The outputs are registered, and
``vidN_data`` is ``entry[119:0]`` while DE is high and zero otherwise.

The generator is idle after reset, with DE low, data zero and the syncs
inactive. While idle it pops and drops entries that do not carry frame
start. When the FIFO's head carries frame start and the port is running,
the frame starts at line 0, clock 0, and frames follow one another from
then on. A frame whose line 0, clock 0 finds no frame-start entry at the
head underflows there. Every active clock pops one entry.

An underflow is an active clock at which the FIFO is empty, or the first pop
of a line that does not carry line start (and frame start on line 0). From
an underflow on, DE is low and the pixel data zero for the rest of the
frame, and the syncs follow the frame's timing. ``UNDERFLOWS`` counts the
underflow once. Because the link goes on delivering the broken frame, the
generator pops and drops every entry that does not carry frame start from
the underflow on, and keeps a frame-start entry at the head, so that the
next frame can follow at once. At the end of the frame that underflowed, the
generator starts the next frame at once if its frame-start entry is at the
head. If not, it goes idle and waits for one as after reset.
``PORT_STATUS[5]`` (video locked) is high while the generator runs a frame
that has had no underflow.

A frame-start entry can reach the head long before the end of a blank
frame, for example when the port runs again in a stopped frame, or when the
source's frames are longer than the programmed timing. While it waits the
rate buffer fills, and a frame started from it would start every later
frame late by the wait. After an underflow in a frame that runs in step
with the source, the entries dropped from the broken frame make up for the
wait, and the frame start is shown at the end of the blank frame. After a
stop, or after a frame whose line 0, clock 0 found no frame start, the
frames are out of step with the source. The waiting frame start is then
shown only if the fill lies within 16 entries of ``RB_START`` at the end of
the blank frame, which is the spread of fills at a start from idle. Once
the fill passes that margin, the port realigns (rate buffer), the waiting
entry is drained with the FIFO and that frame is lost. The generator goes
idle at the end of the blank frame and starts with the next frame start as
after reset. An idle generator likewise starts no frame from a frame start
whose fill has passed the margin. A lag of up to 16 entries can therefore
remain after a wait, so ``RB_START`` must leave room for 16 entries above
the largest fill that a frame reaches. The margin is taken from
``RB_START``, so ``FSYN_TARGET`` should lie within it, or the frequency
steering moves the fill at which frames start out of the margin and every
such wait loses its frame.

A frame start that waits at the head in the blanking of a shown frame is not
drained, and an overflow then drops writes only. An idle generator starts a
frame as soon as ``timing_ready`` is high, and the handover takes a few
pixel clocks, far less than the buffer needs to fill.

While the port is not running, and until the drain that follows is over, the
generator drops every entry, frame starts included, and starts no frame. A
frame that is being shown when the port stops underflows at its next active
clock, and is finished in blanking as above. This holds even if the port
runs again before that clock, because the entries that follow belong to the
new data.

Each frame runs on its own copy of the timing registers, which the
generator takes while it is idle and at the end of every frame. The core
side keeps a copy of the registers and hands it to the pixel side by a
handshake on ``timing_ready``. A write to a timing register drops
``timing_ready``. Once the pixel side has seen it low, the core copy takes
the new values and ``timing_ready`` rises again. While ``timing_ready`` is
low at the pixel side, the generator takes no copy, and starts no frame
from idle or at the end of a blank frame. A frame that follows a frame
without underflow starts at once and keeps the copy of the frame before it.
A frame that is being shown when the timing is changed is therefore finished
with the timing it started with, and the first frame that starts after the
handover uses the new values. ``timing_ready`` is also low during a pixel
reset, and after a core reset until the register file has left its reset.
After a reset the syncs stay low until the first copy,
two to three pixel clocks after ``timing_ready`` rises.

Frequency steering
------------------

``fsyn_steer`` samples the fill in the last cycle of every period of 1,024
core cycles. Cycle 0 of the first period is the cycle in which ``core_rst``
is released at the partitions, 4 core cycles after ``core_rst_n``. At each
sample it computes:

* ``error = fill - FSYN_TARGET`` (entries, signed),
* ``integral = integral + error``, saturating at the signed 32-bit limits,
* ``word = FSYN_NOMINAL + ((Kp * error + Ki * integral) >>> shift)``, with
  ``Kp``, ``Ki`` and ``shift`` from ``FSYN_GAIN`` (unsigned). The product
  sum is formed in 41 bits, shifted arithmetically, and its low 32 bits are
  added to ``FSYN_NOMINAL`` modulo 2^32, so the gains must keep the
  correction within range.

An update uses the values that ``FSYN_GAIN``, ``FSYN_TARGET`` and
``FSYN_NOMINAL`` hold in its sample cycle. A write during an update applies
from the next update.

A 41-bit addition does not fit one core cycle, so every sum is formed eight
bits a cycle over six cycles, and the products are formed by shift and add,
one multiplier bit at a time. The new word is on ``fsynN_word``
39 + 7 n + ``shift`` cycles after the sample, where n is the number of set
bits in ``Kp`` and ``Ki`` together, so between 39 and 182 cycles. The
synthesizer's frequency rises with the word, so a filling buffer speeds the
pixel clock up. While the port is not running, or its pixel reset is
asserted, the word is held at ``FSYN_NOMINAL``, the integral is cleared and
an update in progress is dropped. ``fsyn_load`` is high for one cycle with
every update, and with every change of the word while it is held.

Registers
---------

The AXI4-Lite slave and the register file run on ``cfg_clk``. Lane
registers are reached through ``lane_reg_bridge`` on each lane's core-clock
register bus. The register map and the bus protocols are in the interface
document.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 14 26 22 18

   * - Clock
     - Period
     - Source
     - Reaches
     - Reset
   * - ``core_clk``
     - 1.000 ns
     - chip PLL, south pin
     - top and every partition
     - ``core_rst_n``
   * - ``cfg_clk``
     - 2.000 ns
     - divide-by-2 of ``core_clk`` in the top, rising with a ``core_clk``
       rising edge
     - AXI4-Lite slave, register file, ``cfg_clk_out``
     - ``core_rst_n``
   * - ``rx_clk0`` to ``rx_clk7``
     - 3.000 ns
     - PHY, west pins
     - one partition each (``rx_clk`` there)
     - ``rx_rst_n0`` to ``rx_rst_n7``
   * - ``pix_clk0``, ``pix_clk1``
     - 3.367 ns (297 MHz)
     - fractional-N synthesizers, east pins
     - one video output each
     - ``pix_rst_n0``, ``pix_rst_n1``
   * - ``scan_clk``
     - 10.0 ns
     - tester, south pin
     - every register, in ``shift`` only
     - none

``core_clk`` and ``cfg_clk`` are synchronous and timed together. Every
other pair is asynchronous and crosses through synchronizers (two-flop
``sync_bit`` on Gray pointers and levels, ``sync_pulse`` for events).

Clocking plan
-------------

``core_clk`` enters at the south edge next to the partition column, where
its root mux is fixed beside the pin. Three branches leave the mux: a
balanced spine to the eight partitions' ``core_clk`` pins, the tree of the
top's own registers and clock gates, and the ``cfg_clk`` divider. The spine
has four levels of buffers in the channel east of the column (one at the
root, one at the column's middle, one for each half and one for each pair
of partitions), so every partition pin sees the same wire length from the
root. The top's tree is built by the tree builder without the partition
pins, and a chain of delay buffers between its root and its first buffer
is sized in the flow until the mean arrival of the top's registers equals
the partition pins' arrival plus the centre of the partitions' own latency,
as their slow timing view gives it. The top's registers then sit in the
band of the partitions' leaves.

.. list-table:: Insertion and skew budgets
   :header-rows: 1
   :widths: 60 20 20

   * - Budget
     - Limit (ps)
     - Share of
   * - insertion, top pin to partition pin
     - 245
     - 595
   * - insertion, partition pin to leaf
     - 350
     - 595
   * - insertion, top pin to any ``core_clk`` leaf
     - 595
     -
   * - skew inside a partition
     - 60
     - 100
   * - skew between the eight partition pins
     - 20
     - 100
   * - skew through the hierarchy
     - 100
     -
   * - ``cfg_clk`` insertion, top pin to leaf
     - 420
     -

The partition's 60 ps and the pins' 20 ps give 80 ps across all partition
leaves. The top's own ``core_clk`` registers are balanced into the band of
the partitions' leaf arrivals, so they add nothing to the spread, and 20 ps
of the 100 ps remain for corner and derate differences.

``cfg_clk`` is divided at the root, by a divider clocked straight from the
root mux, and must reach its leaves within 420 ps. Its registers sit in the
north band, 220 to 300 um from the ``core_clk`` pin, so most of that budget
is wire. The divider, its inverter, the clock buffer and the cfg mux are
SLVT cells of the strongest drive, placed beside the root mux, and buffers
that repair put on that path are taken out. A root buffer beside the mux
drives a trunk of SLVT BUFx24 repeaters at most 60 um apart to the first
buffer of the built tree, and every buffer of that tree is swapped to its
SLVT cell of the same drive. The trunk is left out of the ``core_clk``
balancing. A register more than 40 um from its leaf buffer moves to a copy
of that buffer beside it, which keeps the clock pin's slew within its
limit. The ``cfg_clk`` registers lead the ``core_clk`` registers by at least
125 ps at SS where the insertion limit allows it with 20 ps to spare, which
the tree's delay chain enforces.

The lead is what the two trees' limits leave. The ``cfg_clk`` leaves must
arrive within 420 ps, and the top's ``core_clk`` registers must sit inside
the partitions' leaf band, which flat timing read at 537.5 to 593.1 ps at SS
on run 028, later than the 500 ps that the plan assumed. The plan's lead of
100 to 150 ps therefore cannot hold at SS together with the skew limit
through the hierarchy. The lead costs one picosecond of hold delay on each
``cfg_clk`` to ``core_clk`` hop for each picosecond, and the ``core_clk`` to
``cfg_clk`` hops lose the same in setup. Both kinds of hop are timed at every
corner, by sign-off with the partitions as views and by flat timing, and
their hold buffers count against the top's hold-buffer budget. The lead is
not held to a range of its own, and it shrinks with the delays at the faster
corners. As built on run 030 (flat timing on sign-off's netlists and
parasitics, mid-point of early and late arrival) the ``cfg_clk`` registers
arrive within 390.7 ps at SS, and the lead is 150.8 ps at SS, 108.0 ps at
TT and 80.3 ps at FF on the means. Flat timing's worst ``func`` hold is
positive at every corner, +3.5 ps at FF on one of those hops.

The crossings between ``cfg_clk`` and ``core_clk`` (the register bridge) are
timed as synchronous paths with that offset and take hold delay where
needed. ``rx_clk`` stays in its partition's west part and is kept short,
which eases hold at the lane inputs.

Each rate-buffer SRAM takes its clock from a buffer beside its clock pin,
fed from the register tree. That buffer's input is moved up the tree, one
level at a time, until the SRAM's clock arrives no more than 10 ps after the
earliest register that drives its inputs, because the SRAM's inputs have a
50 ps hold window and its write-data registers sit on an early gated branch.

``scan_clk`` enters at the south edge beside ``core_clk``. In ``shift`` the
trees must arrive together, because every functional path between two of
them is timed on ``scan_clk``. The scan inputs of the ``cfg_clk`` and
``pix_clk`` root muxes get delay chains, sized in the flow with
``test_mode`` at 1, until their registers arrive with the top's ``core_clk``
registers. These chains carry no functional clock.

The partitions' ``scan_clk`` pins are fed by a twin of the ``core_clk``
spine, whose buffers stand 4 um east of their twins and whose root takes
``scan_clk`` at the core mux's scan input. Each partition is signed off with
a BUFx2 driving both clock ports. Its ``core_clk`` port loads about 15 fF,
so under that driver its ``scan_clk`` edge leads the ``core_clk`` edge at
the ports' first loads by 14.7, 21.5 and 33.5 ps at FF, TT and SS (run
028), and the partition's hold between its rx and core trees is repaired
with that lead. The partition's views give the lead for each corner. The
top's ECO opens with three alignment sessions at TT on the routed top: each
reads both ports' arrivals at their first loads on the top's and the
partition's netlists and parasitics, takes buffers off the scan spine's
delay chain while a ``scan_clk`` port is late, and puts a set of buffers in
front of each early ``scan_clk`` pin, until every port is as near its aim
as the smallest buffer's delay allows (about 11.5 ps at TT). The aim is 5 ps
later than the lead, because the hops from a partition's rx tree into its
core tree have less hold than those the other way (-0.8 to +5.3 ps against
+15.5 ps at FF on run 030). One more such session follows the ECO's last
route, which can route every net again and move the ports: on run 030 it
left two ports 10 ps early. Hold repair in ``shift`` at FF, TT and SS
follows that session, because its buffers move the ports after every
earlier repair: on run 031 one buffer of about 10 ps, where 5.5 ps was
wanted, put ``u_lane1``'s port 9 ps past its aim, and its lane inputs lost
3.7 ps of hold at FF against the partition's fast view. The session list
ends with one more plain route of the whole top, limited to the router's
first two passes, and a hold session at FF in each mode. The sessions after
the last route hold every net they do not touch as fixed wiring, where the
router checks no corner spacing, and on run 032 they left one such marker.

Below the ``scan_clk`` pin the two spines share no path, so timing across
the hierarchy derates each on its own, about 10% of a pin's arrival between
the two. The partition therefore keeps 33, 37 and 45 ps of hold at FF, TT
and SS on paths from one of its trees to the other in ``shift``, which
covers that derate, the alignment's resolution and flat timing's 5 ps
difference inside a partition.

cfg_clk_out and cfg_phase
-------------------------

``cfg_clk_out`` forwards ``cfg_clk`` from the north end of the ``cfg_clk``
trunk, near the AXI slave's registers, through a buffer beside its pin. The fabric must clock its side of the AXI4-Lite port from
``cfg_clk_out``, so both sides use the same edge, and the 1.1 ns budgets
hold at every corner.

``cfg_phase`` is a ``cfg_clk`` register that toggles on every ``cfg_clk``
rising edge. It may be sampled only with ``cfg_clk_out``, where it
alternates from one cycle to the next and lets the fabric align a divider of
its own. It is timed over a 2 ns cycle, so a fabric that samples it on
``core_clk`` instead can infer a phase that differs by one core cycle
between corners.

Resets
======

``core_rst_n`` resets the core and cfg domains and, as the registered
``core_rst``, the partitions' core side. ``rx_rst_nN`` resets lane N's rx
side and ``pix_rst_nN`` port N's pixel side. Every reset may change
asynchronously at its pin and passes through a two-stage ``reset_sync`` in
its own domain, and the logic uses the synchronous reset that results,
because no ASAP7 scan flop has an asynchronous reset.

The top registers its synchronized core reset once more and then drives one
register per partition, so ``core_rst`` at every partition asserts and
releases 4 core cycles after ``core_rst_n`` at the pin.

Every two-clock buffer resets both its pointers together. A reset on either
side reaches the other side through a reset synchronizer, the buffer stays
in reset until both sides are out of reset, and a port does not accept a
transfer while the logic behind it is in reset.

``cfg_clk`` runs while the core domain is in reset. In the cycle after the
release the divider restarts low, so the ``cfg_clk`` edges keep a fixed
phase to the release, and one low phase of ``cfg_clk`` can last a core cycle
longer. The cfg domain stays in reset for a few ``cfg_clk`` cycles after
that. ``cfg_clk_out`` follows ``cfg_clk``. In simulation ``cfg_clk`` is
unknown until the first release, since the divider has no reset.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - Its own domain
     - Other lanes and the top's core side
     - Pixel side
   * - ``core_rst_n``
     - The AXI slave raises no ready. The register file, deskew, parser,
       rate buffers and every partition's core side are reset, and the rate
       buffers are emptied. ``fsyn_word`` returns to its reset value and the
       status outputs are low.
     - Every lane's rx side is held in reset through its synchronizer and
       loses alignment, and the lanes relock after release.
     - The pixel side is reset through its own synchronizer of
       ``core_rst_n``: the pixel FIFOs are flushed and the timing
       generators are idle, as in a pixel reset.
   * - ``rx_rst_nN``
     - Lane N loses alignment and writes nothing.
     - Lane N's core side flushes and reports the lane down. Its port
       restarts and holds until the lane is up again, and then restarts
       once more, which flushes the healthy lanes. It starts on the next
       SSB, or on the one after when the lane fixed its pair order on that
       SSB, whose word the restart then flushes. The lane's registers stay
       readable. The other port is not affected.
     - The rate buffer and the pixel FIFO are emptied, the timing generator
       underflows and waits for the next frame start, ``fsyn_word`` returns
       to nominal.
   * - ``pix_rst_nN``
     - The pixel FIFO is flushed and the timing generator is idle with DE
       low, data zero and the syncs low, and at their inactive level after
       release.
     - The port keeps running, and its counters keep counting. The rate
       buffer is held empty until release, then waits for a frame start and
       ``RB_START``, and ``fsyn_word`` is held at nominal.
     - The other port is not affected.

Scan and clock gating
=====================

Every functional register is a scan flop, except the first stage of each
synchronizer. Clock gates are ``clock_gate`` wrappers on ``ICGx1``, with
``scan_en`` on the test pin so that every gate is open during shift.

In ``shift``, ``test_mode`` and ``scan_en`` are 1, and a ``clock_mux`` at
every root (``core_clk``, ``cfg_clk`` after the divider, each ``pix_clk``,
and each partition's ``rx_clk``) selects ``scan_clk``. The partition has no
mux on ``core_clk``, which arrives already muxed from the top. Only
``scan_clk`` is timed in ``shift``.

Chains follow clock domains. A partition has one ``rx`` chain
(``scan_in[0]`` to ``scan_out[0]``) and three ``core`` chains
(``scan_in[3:1]`` to ``scan_out[3:1]``). The top has eight chains, and
chain N carries partition N and an eighth of the top's own scan flops. The
top's flops are sorted from north to south and cut into eight bands of
equal count, band 0 the northernmost. Chain N runs:

#. from ``scan_in[N]`` through band N, grouped by clock in the order
   ``core_clk``, ``cfg_clk``, ``pix_clk0``, ``pix_clk1``, with a lockup
   latch after each group, and within a clock by gated branch, the
   nearest branch next,
#. through core chains 1, 2 and 3 of partition N,
#. through a lockup latch on partition N's ``core_clk``,
#. through the ``rx`` chain of partition N to ``scan_out[N]``.

The lockup latches are ``DLLx1`` cells, transparent while their clock is
low, and take the clock of the segment that launches into them, which gives
every hop between two clock trees half a shift cycle of hold margin. A hop
between two gated branches of one clock has no latch and needs the
branches' skew as hold delay in both modes, which is why each branch is
stitched whole. ``core_clk`` comes first because ``scan_in`` is timed on
``core_clk`` in ``func``. The
chain ends on the ``rx`` chain because that tree cannot be reached from the
top, so no latch is needed at ``scan_out``.

.. list-table:: Chains as stitched (top at global route, run 019, commit af17696)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - partition chains
     - ``rx`` 355 flops, ``core`` 569, 570 and 570, 2,064 in all
   * - top scan flops per chain
     - 868 or 869, of 6,947
   * - chain length
     - 2,932 to 2,933 flops
   * - lockup latches
     - 29 (3 to 5 a chain)

The RTL ties ``scan_out`` low and leaves ``scan_in`` unused, and the chains
are stitched in the flow after global placement.

Size
====

The first estimates were 20,000 cells for a partition and 18,000 for the
top. The flow's synthesis, which flattens each level, gives 20,710 standard
cells for the partition at ``RS_PAR`` = 2 and 25,660 for the top, on the RTL
of commit 5fa8db8. The top's planned size is therefore 25,660 cells after
synthesis, 43% above its estimate. The floorplan below was sized from the
top's first synthesis (25,634 cells), 26 cells fewer. The partition is
within 4% of its estimate.

The flat netlist does not say which unit a cell belongs to, so the cells are
counted by unit in a second synthesis that keeps every module. It is the
flow's own synthesis with the same RTL, libraries, dont-use list and
settings, run with ``SYNTH_HIERARCHICAL=1`` and ``SYNTH_MINIMUM_KEEP_SIZE=0``
into a folder of its own (``make frlrx-size`` and ``make frl_lane-size``).
``scripts/unit_size.py`` counts that netlist and gives each unit the cells of
the ``rtl/lib`` wrappers that it instantiates (clock gates, synchronizers and
clock muxes). Macros are not counted. The ``frl_port`` row holds the port's
own logic outside its units, and the ``frlrx`` row the top's own logic: the
clock muxes, the ``cfg_clk`` divider, the reset synchronizers and the
partition boundary registers.

.. list-table:: Standard cells by unit (hierarchical synthesis, commit 5fa8db8 RTL)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Instances
     - Cells
     - Flops
   * - ``port_deskew``
     - 2
     - 964
     - 112
   * - ``port_merge``
     - 2
     - 542
     - 260
   * - ``superblock_parser``
     - 2
     - 1,496
     - 718
   * - ``video_unpack``
     - 2
     - 1,282
     - 488
   * - ``rate_buffer``
     - 2
     - 2,254
     - 604
   * - ``pixel_fifo``
     - 2
     - 6,566
     - 2,258
   * - ``timing_gen``
     - 2
     - 2,416
     - 322
   * - ``fsyn_steer``
     - 2
     - 3,266
     - 434
   * - ``port_regs``
     - 2
     - 904
     - 66
   * - ``event_counter``
     - 10
     - 3,390
     - 320
   * - ``frl_port``
     - 2
     - 80
     - 28
   * - ``axi_lite_slave``
     - 1
     - 471
     - 91
   * - ``reg_file``
     - 1
     - 3,559
     - 499
   * - ``lane_reg_bridge``
     - 1
     - 626
     - 97
   * - ``frlrx``
     - 1
     - 1,464
     - 679
   * - sum of the top's units
     -
     - 29,280
     - 6,976
   * - top, flat (the flow's synthesis)
     -
     - 25,660
     - 6,976
   * - ``frl_lane``, one partition, hierarchical
     - 1
     - 22,163
     - 2,091
   * - ``frl_lane``, one partition, flat
     - 1
     - 20,710
     - 2,091

The two flop-based pixel FIFOs are the largest unit, with a third of the
top's flops.

The units add up to 29,280 cells, which is 3,620 (14.1%) more than the flat
25,660. The flops agree exactly, so the whole difference is combinational:
2,046 more logic cells, 1,569 more buffers and inverters and 5 more tie
cells. A unit synthesized alone keeps the logic behind outputs that its
neighbours never read and cannot fold the constants that reach its inputs,
and each module is mapped and buffered apart, so a net that crosses a unit
boundary can be buffered on both sides. The partition shows the same effect,
22,163 cells with its hierarchy against 20,710 flat (7.0%). The flat count
is the one that is built, so the plan uses 25,660, and the unit counts give
each unit's share with its boundary cost included.

Floorplan
=========

The targets are those of the routed design, so the estimates include scan
flops, the clock tree, repair and hold buffers, at 0.15 um2 a cell on
average. A row is 0.27 um high.

Lane partition
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Estimate
     - As built
   * - cells
     - 20,000 at 0.15 um2 = 3,000 um2
     - 20,789 after the flow's synthesis (commit 73785cb)
   * - ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 234 um2
     - 234 um2
   * - ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 281 um2
     - 281 um2
   * - core
     - 167 x 38.88 um = 6,493 um2, 144 rows
     - 166.968 x 38.88 um (3,092 sites) = 6,492 um2, 143 rows
   * - utilization
     - 3,515 / 6,493 = 54.1%
     - 3,484 / 6,492 = 54% routed and hold-repaired, by the flow's own
       area report (run 006)
   * - cell area at the 54% limit
     - 0.54 x 6,493 - 515 = 2,991 um2, about 19,940 cells
     -

The estimate sat 0.1% above the specification's 54% limit, which is why the
partition had to come in near 20,000 cells. The project's utilization
script has not yet been run on a routed partition.

The partition's die is its core, 166.968 x 38.88 um on whole sites. It has
143 rows and none on its south edge: the ground rail of a row there would
lie on the die edge, where the grid generator drops every via to it. In
run 005 that row's 177 cells had no ground, and in run 006, without the
row, the ground net is whole. The partition's abstract gives
it a 167.0 x 38.88 um footprint in the top.

Data flows west to east inside the partition. Capture, alignment and
training logic lie along the west edge. The elastic buffer is placed at
x = 20 um, flush with the north edge (rounded down to the M4 pitch, so it
spans y = 10.848 to 38.848 um), which leaves 18 um of rows west of it for
the capture logic. Decode and Reed-Solomon logic fill the middle, the block
buffer is placed at x = 100 um flush with the south edge, east of the
syndrome logic, and the output registers lie along the east edge. The block
buffer's 2 um halo leaves 3.28 um (12 rows) of cells above it. The kit's
macros have their pins on the west side of their LEF, so both are mirrored
(MY) to face their pins east, into the core-clock datapath. No
standard-cell row beside a macro may be shorter than 14 um.

Global placement pulls some ``rx_clk`` registers east toward the core logic
that reads them. They are moved back west of x = 40 um after global
placement, and the ``rx_clk`` root mux is placed beside the ``rx_clk`` pin.
In run 004 this cut the ``rx_clk`` insertion at SS from 253 ps to 172 ps
and the lane inputs' hold delay from 175 ps to 110 ps. A placement region
does the same job badly, because the legalizer treats it as a fence and
refuses the lane input buffers at the west pins (run 003).

Top
---

The first floorplan sized the top for 18,000 cells (2,700 um2) in a
216 x 315 um core with a 49 um east region. The first synthesis of the top by the flow, with
its scan flops, gave 25,634 cells and 4,187 um2 (commit 8ac9b5d). In that
outline it is (4,187 + 5,618) / 16,096 = 61% of the top's area
outside the partitions, against the 52% limit, before any clock tree,
repair or hold buffer. The partition column stays as it was and the core
is widened. The east region is sized for the routed top, with 20% added to
the synthesized area for repair, the clock tree and hold buffers:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - top cells, synthesized
     - 4,187 um2
   * - with 20% for repair, tree and hold buffers
     - 5,024 um2
   * - ``fakeram_256x128`` (16.72 x 84.0 um), four
     - 5,618 um2
   * - area needed at 52%
     - (5,024 + 5,618) / 0.52 = 20,465 um2
   * - east region at the column's height of 314.82 um
     - 20,465 / 314.82 = 65.0 um, made 66 um
   * - core
     - 166.968 + 66 = 232.968 um, on whole sites 4,314 sites = 232.956 um,
       by 314.82 um = 73,339 um2
   * - die
     - 234.968 x 316.82 um, 1.35 times taller than wide
   * - partition footprints
     - 8 x 167.0 x 38.88 um = 51,943 um2
   * - top area outside the partitions
     - 73,339 - 51,943 = 21,396 um2
   * - utilization at the estimate
     - (5,024 + 5,618) / 21,396 = 49.7%

The core's corners lie on the site grid counted from the die origin
(0.054 by 0.27 um), at (1.026, 1.08) and (233.982, 315.9) um, because the
floorplan would otherwise shrink the core to that grid and lose one of the
1,166 rows that the column needs. Utilization is measured by the project's
own script as cells plus macros over the level's core area, less the
partitions' footprints at the top.

The partitions stack in one column along the west edge, lane 0 at the
north, all R0. Their origins lie on a 0.192 um grid, a common multiple of
the M4 and M6 pitches, so that every partition pin (M4 on the west edge, M6
on the east) lies on a track of the top. The 146-row pitch of 39.42 um
rounds down to 39.36 um on that grid. Lanes 0 to 3 are placed down from the
core's north edge and lanes 4 to 7 up from its south edge, so the gaps are
0.48 um and the one between lanes 3 and 4 takes the remainder, 0.672 um.
The gaps are blocked for cells.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Lane
     - South edge y (um)
     - Lane
     - South edge y (um)
   * - 0
     - 276.864
     - 4
     - 119.232
   * - 1
     - 237.504
     - 5
     - 79.872
   * - 2
     - 198.144
     - 6
     - 40.512
   * - 3
     - 158.784
     - 7
     - 1.152

Every top port gets a buffer at the top, because the top's own netlist
must buffer its ports. The lane ports (``rx_data*``, ``rx_clk*``,
``rx_rst_n*``) are buffered in a strip of standard-cell rows 2.430 um wide
between the core's west edge and the partition column: 1,166 rows of 44
sites, each with a tap at its west end. Each lane port's buffer stands in
the row that holds its partition pin, so the wire runs straight east from
the die-edge pin through the buffer to the partition. ``rx_clk`` and its
``rx_data`` take the same cell (BUFx2), so the 60 ps input hold at the pin
still holds at the partition's capture registers. The buffers are fixed and
their nets are kept from repair. The strip's rows stop one site (0.054 um)
short of the partitions, because the partitions' own M1 and M2 rails end at
their west faces up to 0.234 um off the top's rows, and abutted rail ends
would break the tip-to-tip spacing. The partitions block M1 to M6 beside
the strip, so it gets its own supply: its M2 rails reach the first M5 pair,
which lies inside the strip, and an M7 pair centred in the strip joins the
core's M6 and M8 straps. Each ``scan_out`` port's buffer sits beside its
pin at the south edge.

Every partition spans x = 3.456 to 170.424 um, a point on both the
0.192 um pin grid and the site grid, which leaves an east region of
63.558 um. Each port's two rate-buffer SRAMs face each other across an
access strip. The specification's limit of 12 um on any channel wins over
the 15 um strip of the first floorplan, so the access strip is 12.000 um
wide. Bank 0 is mirrored (MY) so that its pins face east into the access
strip, and bank 1 is R0 with its pins facing west. The 18.118 um left
beside the pair are split into two gaps of 9.059 um, one between the column
and bank 0 and one between bank 1 and the core's east edge. Each pair is
centred on its two lanes and snapped to the M4 track: port 0's pair spans
y = 195.264 to 279.264 um beside lanes 1 and 2, and port 1's y = 37.632 to
121.632 um beside lanes 5 and 6. The halos are stated per face: the
partitions' west faces have none, their other faces and the SRAMs 1 um.

The rows in the access strip and the gaps are shorter than 14 um, where the
stock tap insertion places no tap of its own. The flow adds a tap to every
row segment left without one. In practice the endcaps that the stock
insertion puts at both ends of every segment are tap cells, and every cell
is within the kit's 30 um of one.

The bands north and south of each pair (36.6 um at the north and south
edges and 73.6 um between the pairs) hold the merge, parser and unpack
logic, the AXI slave and register file toward the north pins, and the
frequency steering, status and scan logic toward the south pins. The pixel
outputs reach the east pins on M6 over bank 1, where the macro has no
obstruction on M5 and above.

The first placement of the top (commit 76dd36c) gave these figures from the
project's floorplan check:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (top placement)
     - Value
   * - top cells
     - 24,907 without taps and endcaps, 4,318 um2 with them
   * - utilization
     - (4,318 + 5,618) / 21,396 = 46.4%
   * - widest channel
     - 12.000 um (the access strips), then 10.258 um
   * - row segments with a tap
     - 2,446 of 2,446, farthest cell 24.9 um from its tap
   * - taps added by the flow
     - 0

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - west
     - ``rx_clkN``, ``rx_rst_nN`` and ``rx_dataN[35:0]`` on M4, each on the
       track of the partition pin that it feeds
   * - east
     - ``pix_clkN``, ``pix_rst_nN`` and ``vidN_*`` on M6, beside port N's
       SRAM pair, with the clock and reset in the middle of the group
   * - north
     - ``s_axi_*``, ``cfg_phase`` and ``cfg_clk_out`` on M5, over the east
       region
   * - south
     - ``core_clk`` on M5, 2 um east of the partition column, then
       ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_clk``,
       ``scan_in[7:0]``, ``scan_out[7:0]``, ``status_*`` and ``fsyn*``

Each lane pin sits on the west edge opposite its partition pin, so the top's
wire is a straight stub of about 1 um. These nets are kept from buffering
and repair, which would move their drivers away from the column and use up
the 60 ps input hold budget.

A partition has ``rx_clk``, ``rx_rst_n`` and ``rx_data[35:0]`` on its west
edge on M4, the clock and reset in the middle of the data pins, and all
other pins on its east edge on M6. The pins are placed after the power grid
so that the M6 pins fall between the supply straps. M6 lets the top reach a
lane over a rate-buffer SRAM, where M4 is blocked.

Power
=====

A partition routes signals on M2 to M6 and builds its grid from the M1 rails
up to M6 straps, which are its supply pins. The top routes signals on M2 to M7
and carries power on M8 and M9, from which it drops to the partitions' M6
pins and to its own grid. The SRAMs have their supply pins on M4.

The static IR drop limit of 3% per rail is shared because the drops of the
two levels add: 1% in the partition and 2% at the top (7 mV and 14 mV of the
kit's 0.7 V nominal supply). IR analysis uses 2, 3 and 6 mW for the
``fakeregfile_64x64``, ``fakeregfile_128x64`` and ``fakeram_256x128``, which
gives 5 mW of SRAM power per partition and 24 mW at the top.

Results
=======

The testbench prints the first three figures, and the runs that cover each
review finding are listed in the design review. The testbench figures come
from its ``workload`` run at commit 718a2a7.

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 14 14

   * - Figure
     - Definition
     - Target
     - Result
     - Run
   * - ``lane_gbps``
     - sustained line rate of the slowest lane over whole super-blocks with
       nothing lost
     - at least 12.0
     - 12.003
     - ``workload``
   * - ``port_mpixel_s``
     - pixels of regenerated timing per microsecond for the slower port,
       over whole lines in which every active pixel came from the link
     - at least 1,188
     - 1,188.001
     - ``workload``
   * - ``rs_latency_cycles``
     - correction latency, largest over all code words
     - at most 16
     - 12
     - ``latency``
   * - hold-buffer area, partition
     - hold buffers over standard-cell area
     - at most 8%
     - 3.81% (111.9 um2), routed after the ECO
     - run 028
   * - hold-buffer area, top
     - hold buffers over standard-cell area
     - at most 10%
     - 8.85% (446.3 um2) after the ECO, with the port buffers
     - run 026
   * - utilization, partition
     - by the floorplan check, routed after the ECO
     - at most 54%
     - 53.6%
     - run 028
   * - utilization, top
     - by the floorplan check, routed after the ECO
     - at most 52%
     - 50.7%, with the port-buffer strip
     - run 026

The top's sign-off timing takes each partition from its routed Liberty views
and the SRAMs from their typical-only views, so paths through them are
estimates. Flat timing reads both levels' netlists and extracted parasitics.
The top's timing figures are in the README's table of targets, with their
runs.
