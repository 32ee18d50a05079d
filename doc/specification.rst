==========================
edp_unpacker specification
==========================

1. Design
=========

edp_unpacker is the transfer-unit unpacker of the automotive eDP receive path. It
takes four deskewed, decoded lanes from the PHY, four symbols per lane per link cycle,
and delivers a valid/ready stream of four pixels per pixel cycle to the scaler core.
In each lane a front end descrambles the symbols, decodes the control symbols and drops
transfer-unit fill. A gearbox cuts the lane's bit stream into pixel units of 16 to 48
bits, a crossbar restores pixel order across the lanes, and a packer puts the units into
144-bit words of a 256-entry FIFO into the pixel clock domain. On the pixel side the
components are placed and MSB-aligned to 12 bits, 4:2:0 line pairs are joined through a
line store, and a timing generator rebuilds sync and data enable from the Main Stream
Attributes. An APB4 port holds the control, attribute and error counter registers.

The block is one flat level on IHP SG13G2 with nine SRAM macros: five
RM_IHPSG13_2P_256x32_c2_bm_bist for the FIFO and four RM_IHPSG13_1P_256x64_c2_bm_bist for
the line store. Its fixed names are listed in the following table.

==========================  ===========================================================
Item                        Value
==========================  ===========================================================
Top module                  ``edp_unpacker``
Link clock, reset           ``link_clk`` (7.407 ns, 135 MHz), ``link_rst_n``
Pixel clock, reset          ``pix_clk`` (8.333 ns, 120 MHz), ``pix_rst_n``
APB clock, reset            ``pclk`` (20 ns, 50 MHz), ``presetn``
Modes                       ``func``, ``shift`` (every clock at 40 ns)
Sizing parameter            ``GEARBOX_BITS``, 79 in this design, 79 to 96 supported
Scan chains                 ``SCAN_CHAINS``, 18 (section 11)
Port prefixes               ``phy_`` (west), ``vid_`` (east), ``apb_`` (north)
==========================  ===========================================================

The plan put the window at 80 bits. The first synthesis came out at about 38,000 cells
with the plain ABC mapping, well above the planned 31,000, so the design uses 79 bits, the
smallest window it supports and the one that comes nearest the planned count. The window
alone does not reach that count, and the design is neither padded nor cut to meet it.

The planned size is taken from one synthesis of the whole design at RTL b2bfbf7. The
flow's flat synthesis gives 53,859 cells, nine SRAM macros included and ABC's buffers
left out. Synthesized with the hierarchy kept (``make size-by-unit``), the design comes
to 58,482 cells, because logic is no longer merged across unit boundaries. The split
by unit in the following table is taken from that run, so that each share is a
fraction of 58,482. The size limit of sign-off is a ceiling set at twice the first
estimate, not this planned size.

============================  ======  =====
Unit                          Cells   Share
============================  ======  =====
``unit_packer``               15,486  26.5%
``unit_unpacker``             12,029  20.6%
``lane_gearbox`` (x4)         9,486   16.2%
``timing_generator``          3,750   6.4%
``lane_symbol_decode`` (x4)   3,301   5.6%
``msa_capture``               3,048   5.2%
``component_mapper``          2,562   4.4%
``line_store``                1,494   2.6%
``lane_descrambler`` (x4)     1,344   2.3%
``stream_output``             1,083   1.9%
``apb_regs``                  943     1.6%
``fifo_read``                 835     1.4%
Handshakes, synchronizers     812     1.4%
``error_counters`` (x2)       729     1.2%
``pixel_crossbar``            658     1.1%
``fifo_write``                371     0.6%
``lane_queue`` (x4)           148     0.3%
``phy_input``                 144     0.2%
Reset synchronizers, top      259     0.4%
Total                         58,482
============================  ======  =====

The resets are active low. Every port and register is specified in the document
edp_unpacker interface, which also gives the outcome wherever two requests meet.

The link delivers up to 128 bits of symbols a cycle, which is 17.28 Gb/s of payload on
four lanes at 540 Mbaud each. The pixel side delivers at most four pixels a cycle at
120 MHz, which is 480 Mpix/s. Every format runs at link rate on every lane count
(section 4.3), so the pixel side and the stream's own rate set the limit.

2. Pixel formats
================

2.1 Pixel units
---------------

A unit is what the gearbox cuts from a lane. It is one pixel in RGB, YCbCr 4:4:4 and
YCbCr 4:2:2, and one horizontal pair of a line in YCbCr 4:2:0. The unit width P and the
number of units per FIFO word, k = floor(144 / P), are given for each format in the
following table.

===============  ====  ===  ==  =================================================
Format           bpc   P    k   Components, first to last in the unit
===============  ====  ===  ==  =================================================
RGB              6     18   8   R, G, B
RGB              8     24   6   R, G, B
RGB              10    30   4   R, G, B
RGB              12    36   4   R, G, B
RGB              16    48   3   R, G, B
YCbCr 4:4:4      8     24   6   Cb, Y, Cr
YCbCr 4:4:4      10    30   4   Cb, Y, Cr
YCbCr 4:4:4      12    36   4   Cb, Y, Cr
YCbCr 4:4:4      16    48   3   Cb, Y, Cr
YCbCr 4:2:2      8     16   9   even pixel Cb, Y, odd pixel Cr, Y
YCbCr 4:2:2      10    20   7   even pixel Cb, Y, odd pixel Cr, Y
YCbCr 4:2:2      12    24   6   even pixel Cb, Y, odd pixel Cr, Y
YCbCr 4:2:2      16    32   4   even pixel Cb, Y, odd pixel Cr, Y
YCbCr 4:2:0      8     24   6   upper line Y0, Y1, Cb, lower line Y0, Y1, Cr
YCbCr 4:2:0      10    30   4   upper line Y0, Y1, Cb, lower line Y0, Y1, Cr
===============  ====  ===  ==  =================================================

YCbCr at 6 bits and YCbCr 4:2:0 at 12 or 16 bits are unsupported. A frame in an
unsupported format is dropped and counted (error counter 4). A frame is judged only
while CTRL.enable is set and the link side is packing or holds a new MSA capture. Hwidth counts pixels, so a
4:2:0 line has Hwidth/2 units. Hwidth is even in 4:2:2 and 4:2:0.

2.2 Format source
-----------------

The format comes from the MSA's MISC fields unless the APB override is enabled, in
which case the override's format and depth replace both. MISC0[2:1] selects the colour
format (00 RGB, 01 YCbCr 4:2:2, 10 YCbCr 4:4:4, 11 unsupported). MISC0[7:5] selects the
depth (000 6, 001 8, 010 10, 011 12, 100 16 bits, others unsupported). MISC1[6] = 1 means
YCbCr 4:2:0, and MISC0[2:1] is then ignored. Internally the format is coded as fmt[1:0]
(0 RGB, 1 YCbCr 4:4:4, 2 YCbCr 4:2:2, 3 YCbCr 4:2:0) and the depth as bpc[2:0], coded
as MISC0[7:5].

2.3 Output placement
--------------------

Each component is MSB-aligned to 12 bits with zero LSBs: a 6-bit component is shifted
left by 6, an 8-bit one by 4 and a 10-bit one by 2, a 12-bit one is taken as it is and
a 16-bit one is shifted right by 4. Pixel p of a beat sits at vid_data[36p +: 36], with
R or Cr at [35:24], G or Y at [23:12] and B or Cb at [11:0].

In 4:2:2, pixels 2i and 2i+1 both take the Cb of pixel 2i and the Cr of pixel 2i+1. In
4:2:0, the pair (Y0, Y1) of an upper line takes the Cb of its own unit and the Cr of the
lower line's pair at the same position. The lower line's pair takes its own Cr and the
upper pair's Cb.

3. Symbol stream
================

3.1 Control symbols
-------------------

A symbol with its K flag set is a control symbol. The recognized control symbols and
their decoded byte values are listed in the following table. Any other K symbol is an
unexpected control symbol.

====  ==================================  =====  =====
Name  Function                            Code   Value
====  ==================================  =====  =====
BS    blanking start                      K28.5  0xBC
BE    blanking end                        K27.7  0xFB
SR    scrambler reset, every 512th BS     K28.0  0x1C
SS    secondary data start                K28.2  0x5C
SE    secondary data end                  K29.7  0xFD
FS    fill start                          K30.7  0xFE
FE    fill end                            K23.7  0xF7
====  ==================================  =====  =====

3.2 Scrambler
-------------

Every active lane has its own 16-bit LFSR with the polynomial x^16 + x^5 + x^4 + x^3 + 1
in Galois form. It is 0xFFFF after reset. For each symbol the LFSR takes eight steps,
and step i (i = 0 to 7) gives bit i of the symbol's key byte::

    key[i] = lfsr[15];
    lfsr   = {lfsr[14:0], 1'b0} ^ (lfsr[15] ? 16'h0039 : 16'h0000);

The LFSR steps on every symbol, control or data. A data symbol is XORed with its key
byte (data[i] ^ key[i]), while a control symbol is not. An SR symbol sets the LFSR to
0xFFFF for the symbol that follows it, so the SR's own eight steps are not applied.
Every lane sees SR at the same position. After a link reset the descramblers are in step
with the source again from the next SR.

3.3 Lane framing
----------------

Every active lane carries the same control symbols at the same positions. A line
consists of a blanking period and an active period.

The blanking period starts with BS, or SR in its place. Three data symbols follow: VB-ID,
Mvid[7:0] and Maud[7:0]. VB-ID bit 0 is the vertical blanking flag, 1 in vertical
blanking, and belongs to the line that follows the BS. Any number of dummy data symbols
may follow, then optionally the MSA packet and other secondary packets, then BE. A line
in vertical blanking carries no BE.

The MSA packet is SS SS, the lane's share of the 24 MSA bytes and SE. MSA byte i (i = 0
to 23) is carried on lane (i mod L) at the (i div L)-th data position after SS SS, for L
active lanes. A packet whose lane shares are incomplete at SE, with bytes missing or
extra, is discarded. A packet is accepted only when every active lane has opened it
since the last resync, every lane closes it in the same cycle as lane 0, and each lane
has delivered exactly 24/L bytes. A packet that opens and closes in one cycle is
discarded, and a new SS, a BS or SR or a BE abandons an open packet without an error,
also when both packets open in one link cycle. A packet can also open in the link cycle
in which the packet ahead of it closes, whether that one is accepted or discarded. SS
followed at once by SE closes an empty packet without an error. The MSA bytes are given
in order in the following table.

=====  =====================  =====  =====================
Byte   Content                Byte   Content
=====  =====================  =====  =====================
0      Mvid[23:16]            12     Vstart[7:0]
1      Mvid[15:8]             13     VSP<<7 | VSW[14:8]
2      Mvid[7:0]              14     VSW[7:0]
3      Htotal[15:8]           15     Hwidth[15:8]
4      Htotal[7:0]            16     Hwidth[7:0]
5      Vtotal[15:8]           17     Vheight[15:8]
6      Vtotal[7:0]            18     Vheight[7:0]
7      HSP<<7 | HSW[14:8]     19     Nvid[23:16]
8      HSW[7:0]               20     Nvid[15:8]
9      Hstart[15:8]           21     Nvid[7:0]
10     Hstart[7:0]            22     MISC0
11     Vstart[15:8]           23     MISC1
=====  =====================  =====  =====================

SS followed by a data symbol, not by a second SS, starts another secondary packet, which
is ignored up to its SE.

After BE the data symbols are pixel data. Fill is FS, any number of data symbols and FE,
and fill symbols are dropped. The line ends at the next BS or SR, which may also arrive
inside fill. At line end, leftover bits of less than one unit in a lane are discarded.

A frame starts at the BS or SR whose VB-ID bit 0 is 0 when the VB-ID of the previous BS
or SR had bit 0 set. Only lane 0's VB-ID is used, and after a reset the first frame
start needs a VB-ID with bit 0 set ahead of it. The BE that follows opens the frame's
first line.

3.4 Pixel data
--------------

Within a lane, bits are taken MSB first from each data symbol, symbols in order. Pixel p
of a line (pair p in 4:2:0) is carried on lane (p mod L). A unit is the next P bits of
its lane's stream, and its first bit is unit bit P-1.

When the line's unit count is not a multiple of L, the lanes l >= (units mod L) carry
one unit fewer. The source then pads these lanes with zero data symbols to the same
symbol count as the others, as every lane carries its control symbols at the same
positions, so each of them delivers one padding unit. A unit whose pixel index is at or
beyond the line's unit count is padding and is dropped without an error.

The source sends transfer units of 32 to 64 symbols a lane. Each transfer unit starts
with its data symbols and ends with its fill, and the data symbols sent from the line's
BE up to any point are never fewer than the stream's average for that time, less one
symbol. The average is a data fraction f = Mvid/Nvid * b / (8L) of the lane's symbols,
for b bits a pixel (P, or P/2 in 4:2:0), and f = 1 means no fill. The pacing and the
line start delay rely on this rule.

3.5 Front-end errors
--------------------

The front end reports two kinds of framing error, each a one-cycle pulse. An event in
any lane in a cycle counts one in the error counters.

* Control symbol error (counter 0): an unexpected control symbol, BE outside blanking,
  SE with no open SS, SS inside active data or fill, or FS outside active data.
* Fill framing error (counter 1): FE outside fill, FS inside fill, or BE inside fill.

FS or BE inside fill counts as a fill framing error only. A BE behind a BS or SR in the
same cycle, which no legal blanking period contains, is a control symbol error and is
ignored, so its line is lost. A symbol counted by counter 0 or 1 is dropped and never
changes the framing state. After a reset, and when a lane becomes active, the decoder
waits for the first BS or SR and until then reports only unexpected control symbols.
Lanes l >= L are held idle and never report errors.

4. Link pipeline
================

4.1 Stages
----------

The link side is a pipeline in link_clk from the input register to the FIFO write. Its
stages are listed in the following table.

=====  ===================================  ================================================
Stage  Unit                                 Register at the end of the stage
=====  ===================================  ================================================
1      ``phy_input``                        symbols and K flags
2      ``lane_descrambler``,                compacted data bytes (0 to 4 a lane), line
       ``lane_symbol_decode``               start and end, VB-ID, MSA bytes, error pulses
3      ``lane_queue``                       the same fields again, for timing slack
4      ``lane_gearbox``                     window register and up to two unit registers
5      ``pixel_crossbar``                   eight unit slots in pixel order
6      ``unit_packer``                      word decision (slots taken), sideband, residue
7      ``fifo_write``                       word read from the residue, sideband and
                                            address at the macros' A port
=====  ===================================  ================================================

Each stage adds one cycle. A unit whose last symbol is at phy_symbol in cycle c is at the
macros' pins in cycle c + S for S stages when it waits nowhere, and the macros store it
at the edge that ends that cycle. The gearbox's bit-pointer update is its only loop and closes in one
cycle.

4.2 Front end
-------------

The descrambler's keystream is computed a cycle ahead, with the scrambler reset possible
at any of the four symbol positions. The decoder drops control symbols and fill and
compacts the remaining data bytes of the active period, first in time at the top. It
flags a line start when a BE is in the cycle (the bytes then follow the BE) and a line
end when a BS or SR is in the cycle (the bytes then precede it). It also passes the
lane's VB-ID and its compacted MSA bytes to ``msa_capture``.

Of the MSA packets seen in a link cycle, the decoder passes on only the packet that
closes ahead of any open and the packet that opens in the cycle and is still open at its
end. The bytes of every other packet are dropped. When both fall in one cycle, the new
packet holds at most one byte there (SE SS SS byte) and the closing packet none.
``msa_capture`` writes that byte into its assembly buffer one cycle late, after it has
copied the closed packet to the attribute registers.

4.3 Gearbox
-----------

The gearbox window holds n bits, with W = GEARBOX_BITS. Each cycle it adds the lane's new
bits, a = n + 8 * count, and cuts two units if a >= 2P, one if a >= P and none otherwise,
keeping a - kP bits. This keeps n < P after every cycle, so a window of W >= P + 31 bits
always accepts the 32 new bits of a full cycle, and no unit waits in the gearbox. Since
a < P + 32, two units meet only when P is 30 bits or less, and three never meet. Every
format runs at link rate on 1, 2 and 4 lanes with the window of 79 bits used in this
design, and with any window up to 96 bits. A gearbox that cut one unit a cycle
would not. RGB at 10 bits and 140 Mpix/s on one lane, a legal rate, brings 32
bits a cycle in a burst against 30 cut, so the window would gain 2 bits every cycle and
overflow within the first transfer unit.

The widest unit, 48 bits, sets the lower bound W >= 79, and 96 bits is the upper bound
accepted after trial synthesis. Since n + 32 <= 79 for every unit, no window bit beyond
the 79th ever holds data. The RTL checks the range with an immediate assertion.
At 64 bits the 36- and 48-bit units (RGB and 4:4:4 at 12 and 16 bits) could not take a
full cycle's 32 bits after a remainder of P - 1 bits and would run below link rate,
which is why the design accepts windows of 79 to 96 bits only.

A line start clears the window before the new bytes are added. At a line end the bits
left after the last whole unit are discarded. The gearbox output carries up to two units
right-aligned, their count, a start-of-line flag on the first unit of a line and an
end-of-line flag, which may come with no unit.

4.4 Crossbar
------------

Slot i (i = 0 to 7) takes unit (i div L) of lane (i mod L), so the slots are in pixel
order. All active lanes complete their units in the same cycles, except at line end
where lanes l >= (units mod L) may have one unit fewer. The valid slots form a prefix of
0 to 8 units. Units at or beyond the line's unit count are padding and are dropped
(section 3.4). A beat is in step when the active lanes have equal line start and end
flags and unit counts that never rise with the lane index and differ by at most one.
Any other beat gives a lane alignment error (counter 2) and is dropped whole, flags
included. Lane codes other than one and two lanes act as four.

4.5 Packer
----------

The packer places unit j of a word at bits [j*P +: P] of the 144-bit data. It writes at
most one word a cycle, under the following rules.

* A full word is written as soon as k units are present, oldest first.
* A partial word, with fewer than k units, is written when the oldest unit in the
  residue reaches the age limit A (section 5), or at line end. A unit that arrives in
  cycle t is thus written by cycle t + A. Only the two header cycles of a frame start
  can delay it, and they fall in blanking.
* A line end that finds no unit held, in a line short of its unit count, is written as
  a word of no units with eol set, and eof on the frame's last line. When the unit limit
  below drops a line's last unit, its eol and eof move to the newest unit kept.
* The residue before that cycle's word is taken and the arriving beat together hold at
  most 16 units. The newest units beyond them are dropped and a queue overflow error
  pulses (counter 3).
* Word bits above count * P are 0.
* A word that finds the FIFO full is dropped and cuts the frame (section 6.3).
* While the pixel domain is in reset, units are dropped without an error.

4.6 Frame control
-----------------

``msa_capture`` holds the frame control. After any reset, after a resync and after an
unsupported format, the write side drops units until a frame start that follows a new
complete MSA capture. A capture made while the pixel domain is in reset updates the
attributes but does not count as new. A resync is forced by every change of the lane
count or of the enable bit (edp_unpacker interface, section 6.1).

At each accepted frame start the link side latches the frame's format, from the MSA or
from the override as the override register stands at that frame start, and writes
header 0 and header 1 into the FIFO in two consecutive cycles. This happens in blanking ahead of the frame's first
line, so the headers never compete with units. Every later frame start is accepted
while the format is supported, with the latest MSA captured. Each accepted frame start
also steps the frame number, a 5-bit Gray count that header 0 carries and that crosses
to the pixel side through a 2-stage synchronizer (section 7.3).

The frame start is decided in the cycle in which lane 0's VB-ID leaves the decoder, and
the gearboxes take the new P one cycle later. Packing starts one cycle after the
decision, or two where the MSA closes in the decision cycle, and not at all where a
resync or the pixel side's reset comes in the cycle after the decision. The fmt and
bpc that STATUS shows are a second copy of the frame's format, loaded in the cycle in
which packing starts, so that the link shadow never holds link_packing 0 with the
format of a frame that was not packed (edp_unpacker interface, section 4.3). Since VB-ID, Mvid and Maud precede BE
(section 3.3), the frame's first pixel byte reaches a gearbox two cycles after the
decision at the earliest, when the new P is in place.

Lines of a frame are numbered from 0 at the frame's first BE. The line's unit count is
Hwidth in units (pixels, or pairs in 4:2:0). A line whose units, counted before any
queue overflow drop, padding included, differ at line end from that count rounded up to
a multiple of L is counted as a line length error (counter 5). The frame's last unit is
the last unit of line Vheight - 1.

5. Latency
==========

5.1 Bound
---------

A pixel's latency is counted in link cycles from the cycle its last symbol is at
phy_symbol to the cycle its word is at the macros' pins and is stored at that cycle's
closing edge. It is at most 12 cycles for every pixel, format, lane count and
transfer-unit size of 32 to 64 symbols at the highest rate. A word seen at the inputs of
``u_fifo_write`` with word_valid high and full low in cycle t is stored at the end of
cycle t + 1, so the latency testbench checks t + 1 - c <= 12 at those ports. The bound
applies to the FIFO write of both lines of a 4:2:0 pair, since the line store is on the
pixel side.

The line start delay of section 7.6 relies on the bound of 12 cycles, not on the
design's own worst case, so the figures of this section can change within the bound
and leave it valid.

5.2 Derivation
--------------

A pixel's latency is the pipeline's S stages plus its wait in the packer. The gearbox
cuts every unit in the cycle its last bits arrive (section 4.3) and the crossbar takes
up to 8 units a cycle, so the packer is the only place where a unit waits. There it can
wait behind a full word, when more than k units arrive in one cycle, or in the residue
for a partial word. The age rule writes every unit at most A cycles after it arrives,
so the latency is at most S + A, which must not exceed 12.

The age rule also covers the queueing, since the burst arrival rate on 4 lanes, 128/P
units a cycle, exceeds one word of k units a cycle only for 30-bit units (4.27 against
4). During such a burst the queue grows by 0.27 units a cycle for at most 13.3 cycles
(a 64-symbol transfer unit at 83% data), which stays below one word. On 1 and 2 lanes at
most 2 units a lane arrive in a cycle, and the packer never queues.

The current values are given in the following table.

==================================================  ======  =====
Item                                                Symbol  Value
==================================================  ======  =====
pipeline stages, input register to FIFO write       S       7
residue age limit, in cycles after a unit arrives   A       5
worst case, S + A                                           12
worst case measured by the latency testbench                12
bound                                                       12
==================================================  ======  =====

5.3 Partial words in fill
-------------------------

The age limit is as large as the bound allows, because a partial word costs the pixel
side a read cycle for fewer than k units. The pixel side reads one word per pix_clk
cycle, which allows 0.222 * T reads in a transfer unit of T symbols (7.11 at 32, 14.22
at 64). On 4 lanes every beat carries 4 or 8 units, so units of 30 to 36 bits (4 a
word) never leave a partial word before line end. Units of 48 bits (3 a word) do: with
an age limit of 2 cycles partial words appear below 353 Mpix/s (T = 64) with as little
as 0.24 reads of headroom a transfer unit, while with 5 cycles there are none at T = 32,
and at T = 64 they start below 279 Mpix/s with at least 3.1 reads of headroom. On 2
lanes the top rates load the read side to at most 60%.

The age rule is needed for fill periods. With RGB 6 bits on 4 lanes at 480 Mpix/s and
64-symbol transfer units, the data rate is half the link's, so each transfer unit
carries 32 data symbols and 32 symbols of fill a lane, which is 14 2/9 units a lane.
After five transfer units a lane has delivered 1,280 bits, 71 units, and the four lanes
284 pixels, which is 35 words of 8 and 4 pixels over. Without the age rule these four
pixels would wait in the residue through the 8 cycles of fill and the first data cycle
of the sixth transfer unit, S + 9 cycles in all. With the rule they are written as a
partial word at the age limit.

6. FIFO
=======

6.1 Words
---------

The FIFO holds 256 words of 160 bits, {side[15:0], data[143:0]}, in five 256x32 two-port
macros. Macro m (m = 0 to 4) holds bits [32m +: 32]. Port A writes in link_clk and
port B reads in pix_clk, and the read data is registered at the macros' pins. The
sideband fields are given in the following table.

=======  =========================================================================
Bits     Field
=======  =========================================================================
[15:14]  kind: 0 pixel units, 1 header 0, 2 header 1, 3 reserved
[13:10]  unit count, 1 to 9, or 0 in an end-only word (pixel words)
[9]      sol: the first unit opens a line
[8]      eol: the last unit closes a line
[7]      sof: the word holds the frame's first unit
[6]      eof: the word holds the frame's last unit
[5]      lower: 4:2:0 lower line (odd line number)
[4:0]    line number mod 32
=======  =========================================================================

A pixel word of no units carries only the eol, and the eof on a frame's last line, of a
line whose units have all been written (section 4.5). In header 1 the sideband holds only
the kind, and its other bits are 0. Header 0 also
holds the frame number in [4:0] and the cut mark in [13] (section 6.3), with its other
bits 0. Header 0 carries the frame's timing attributes in its data bits, as given in the
following table.

=========  =======================
Bits       Field
=========  =======================
[15:0]     Htotal
[31:16]    Vtotal
[47:32]    Hstart
[63:48]    Vstart
[79:64]    HSP<<15 | HSW
[95:80]    VSP<<15 | VSW
[111:96]   Hwidth
[127:112]  Vheight
[135:128]  MISC0
[143:136]  MISC1
=========  =======================

Header 1 carries the pacing and the format in force, as given in the following table.

=========  ========================================
Bits       Field
=========  ========================================
[23:0]     Mvid
[47:24]    Nvid
[49:48]    fmt
[52:50]    bpc
[58:53]    P
[62:59]    k
[63]       override in force
[143:64]   0
=========  ========================================

6.2 Pointers
------------

The pointers are 9-bit binary counters with Gray copies. Each Gray pointer crosses to
the other domain through a 3-stage synchronizer. Each domain also receives the other's
reset state through a 2-stage synchronizer of its own, the peer-in-reset flag. Section 9
gives the reset scheme that keeps the pointers consistent.

6.3 Overflow and cut
--------------------

``fifo_write`` writes a header 0 only when the FIFO has room for both header words, and
header 1 follows in the next cycle, so a header pair is always stored whole. A word that
finds the FIFO full, or a header 0 that finds a single free entry, is dropped and cuts
the frame. Every later word is then dropped until a header 0 finds room for the pair.
That header pair is written with the cut mark set in header 0, and the cut ends. Each
dropped word counts one FIFO overflow error (counter 6), except while the pixel domain
is in reset. A frame whose header pair meets the cut is thus lost whole, and no unit is
ever read with the format of another frame.

The cut crosses to the pixel side as a level through a 2-stage synchronizer. It falls
one link cycle before the write pointer that holds the marked header is published, and
that pointer crosses in 3 stages, so the pixel side sees the cut end before it can read
the marked header. From the cut until it reads the marked header 0, the pixel side drops
every word of the FIFO, one a pix_clk cycle, and holds the unpacker, mapper, line store
and timing generator as after a link reset. The output sends the beats already in its
buffer and then keeps vid_valid at 0. The marked header pair starts the pixel side again
as a header pair does after a link reset. A full FIFO is empty 256 pix_clk cycles
(2.1 us) after the pixel side sees the cut, and the cut lasts at least until the next
frame start, so the marked frame is shown whole when the vertical blanking ahead of it
lasts at least that long.

7. Pixel side
=============

7.1 Unpacking and mapping
-------------------------

``fifo_read`` passes the words in order, header words included, with valid and ready.
``unit_unpacker`` loads header words into the frame registers and splits pixel words
into beats of four pixels, pixels 4b to 4b+3 of the line in beat b, joining units across
words where partial words require it. The last beat of a line is partial when Hwidth is
not a multiple of 4. In 4:2:0 a beat of each line holds two pairs. A header pair that
arrives before the frame in progress has ended closes that frame. ``unit_unpacker``
keeps the frame number of the last header 0 it has read for the timing generator. A word
of no units closes the units left in the unpacker, and is dropped when none are left. A
header word that arrives while units of a line that never ended are left, as after a
resync, drops them, so that no unit of a cut line reaches the next frame.
``component_mapper`` places the components (section 2.3) and pairs the 4:2:2 chroma.

7.2 Line store
--------------

In 4:2:0 the upper line of each pair is written into four 256x64 single-port macros as
960 words of two pairs: pair 2w at [29:0] and pair 2w+1 at [61:32] of word w, with the
macro chosen by w[9:8]. This holds 3,840 pixels at up to 10 bits a component. The upper
line's beats are written into the store as they pass. During the lower line each
stored word is read ahead and joined with the arriving pairs, and each lower beat leaves
as two beats, the joined upper beat first. The macros' clock-to-output
is 5.2 to 5.4 ns at the slow corner, so the read data is registered at their pins.

7.3 Line timing
---------------

The timing generator takes each frame's timing from its header words. A line is laid
out in beats of four pixels in the order given in the following table. The active part
is rounded up to whole beats and the other parts down, and a negative front porch,
horizontal or vertical, counts as 0.

==============  ======================================  =================================
Part            Beats                                   Beat content
==============  ======================================  =================================
active          ceil(Hwidth/4)                          de = 1, pixels
front porch     floor((Htotal - Hstart - Hwidth)/4)     de = 0
hsync           floor(HSW/4)                            de = 0, hsync = 1
back porch      the rest of floor(Htotal/4), at least   de = 0
                one beat, adjusted (section 7.7)
==============  ======================================  =================================

Blanking beats carry data 0 and pixel_valid 0. The syncs are active high at the port,
and their polarity bits are readable in the attribute registers.

In 4:2:0 an upper line has the same layout with de held at 0 in its active beats, so
the scaler sees its hsync but no pixels. A lower line sends 2 * ceil(Hwidth/4) active
beats, upper and lower beats alternating, upper first, with vid_lower_line set on the
lower beats. Its active beats are paced at twice the stream's rate, so both lines leave
in one line time. At 240 Mpix/s this uses the pixel side's full capacity.

The timing generator reads the frame number when each line event is due. An event due
under a frame number other than the one of the frame it shows is the first line of a new
frame, and after a reset of either side or a cut the first event is one whatever its
number. The opens still pending from the frame before are dropped, and the line it opens
is line 0. A frame line in progress completes its active part, front porch and hsync
first, so a frame that the output has fallen behind on ends there, without its vertical
blanking. Its beats left when the next frame's header pair is read may be paced at
either frame's rate. The first line opened after vertical blanking or after a new header
pair is line 0 as well, and every later one is the previous line plus one. When the
first line of a frame opens before the frame's header 0 has been read, the units and
headers ahead of it belong to older frames and are dropped. The seek lasts over the
frame's later opens until its own header 0 has been read, and a header read meanwhile
never restarts the line count. Its active beats are not held back meanwhile but leave
empty until the line's sol is found (section 7.9). After the frame's last line the
generator paces blanking lines of floor(Htotal/4) beats on its own: the vertical front
porch of Vtotal - Vstart - Vheight lines, then VSW lines with vid_vsync set on every
beat, then Vstart - VSW blank lines, the last of which waits in its back porch until the
next frame's first line opens. Where Vstart - VSW is 0 or less, the line before them
waits in its back porch instead, with vid_vsync clear on the added beats: the last vsync
line, or the last front porch line where VSW is 0, or the frame's last line where
Vtotal - Vheight is 0. After a reset the generator starts with one blank line, which
waits in its back porch for the first open. Blanking lines keep their hsync beats. When
the next frame's header pair is read before the vertical blanking ends, the rest of the
blanking follows that frame's timing.

7.4 Pacing
----------

The generator paces beats at the stream's pixel rate. The stream's rate is
540 MHz * Mvid/Nvid, since Mvid/Nvid is the ratio of the pixel clock to the link
symbol rate of 540 Mbaud. At four pixels a beat and 120 MHz, the beats due per pix_clk
cycle are 540 / 480 * Mvid/Nvid = 9 * Mvid / (8 * Nvid). A credit accumulator therefore
adds 9 * Mvid every pix_clk cycle and turns each 4 * Nvid of it into a half-beat token,
so the arithmetic is exact in integers. A beat costs two tokens, and an active beat of a
4:2:0 lower line one. An active beat of a frame line is due when the tokens on hand
exceed two, and a blanking beat when they exceed one. The tokens are capped 4 beats
above what a beat sent on time leaves, at nine in a frame line's active part and at
eight elsewhere, so a stall of vid_ready is made up by at most 4 beats sent back to
back. One cycle after the cap is reached the remainder below one token is cleared.
Beats are sent only when due and only one a cycle, so a stream faster than 480 Mpix/s
leaves at 480 Mpix/s.

The active beats of a 4:2:0 lower line are paced in groups of four, the joined upper and
lower beats of an even pair position and then those of the odd one. A beat is due when
the tokens on hand exceed the beats left in its group (5, 4, 3 and 2 tokens), so group g
is due 4g + 5 tokens after the line opens. During a lower line's active part the cap is
12 tokens, since up to four of them wait for a group, so a stall is made up by the same
8 tokens as elsewhere.

A line open clears the tokens and the remainder. The line's first active beat is due
when three tokens (one and a half beats of credit) have accrued, which at the top rate
is two cycles after the line opens, and active beat b is due after 2b + 3 tokens. Each
active beat is then due one token (2 pixel periods) after the average arrival time of
its last pixel. That token covers a unit that ends inside a symbol (section 7.6). The
first front porch beat follows the last active beat by one token, so beat k of the
line is due after 2k + 2 tokens from the front porch on, and the line keeps its length
in beats. Were the first beat due at the open itself, a slow stream on one lane would
underflow at every line start, since its fourth pixel can come one beat period after the
first (1 lane, RGB 8 bits, 25 Mpix/s: about 70 ns short).

7.5 Supported rates
-------------------

Streams up to 480 Mpix/s are supported in every format, and up to 240 Mpix/s in 4:2:0,
on every lane count whose link carries them. The link's capacity is L * 4,320 Mb/s of
payload over P bits a unit. A stream faster than 480 Mpix/s is supported for 32-bit units
(4:2:2 16 bits) up to the full link rate of 540 Mpix/s, with lines of at most 3,840
pixels, as in the workload (section 7.8). Its line period must then leave the pixel
side time to send the active part, front porch and hsync at 480 Mpix/s, so Htotal must
be at least 1.125 times their sum.

7.6 Line start delay
--------------------

Each BE of a packed frame raises line_event 3 link cycles after the BE is at phy_symbol,
and the event reaches the pixel side as a toggle through a 2-stage synchronizer. The
line opens 22 pix_clk cycles after the synchronized event, and up to 3 opens are kept
pending. The first active beat leaves the generator in cycle event + 22 + m, where
m = ceil(12 * Nvid / (9 * Mvid)) is three tokens in whole cycles (ceil(20 * Nvid /
(9 * Mvid)), five tokens, in a 4:2:0 lower line), and is at the video port one cycle
later. At 480 Mpix/s m is 2, so the first beat is at the port LINE_DELAY = 25 cycles
after the event. The first unit must be at the generator's input by the first beat's
cycle. The time it needs is summed in the following table, counted from the start of
the link cycle that holds the BE.

=============================================  =======  ======  ========  ==========
Step                                           Clock    Cycles  Time      Sum
                                                                (ns)      (ns)
=============================================  =======  ======  ========  ==========
first unit's last symbol, 6 symbols of 48      link     2       14.8      14.8
bits after a BE in the last position
latency bound, to the cycle of the macro       link     12      88.9      103.7
write
macro write and write pointer update at the    link     1       7.4       111.1
end of that cycle
Gray pointer synchronizer, 3 stages and phase  pix      4       33.3      144.4
empty compare and read request                 pix      1       8.3       152.8
macro read, registered at the pins             pix      1       8.3       161.1
unpacker, mapper and line store registers to   pix      4       33.3      194.4
the generator's input
=============================================  =======  ======  ========  ==========

The event cycle starts at least 37.9 ns after the start of the BE's cycle, since the
toggle changes at the end of the fourth link cycle (29.6 ns) and the synchronizer adds
at least one pix_clk period. At the top rate the first beat's cycle, event + 24, then
starts at least 37.9 + 200.0 = 237.9 ns after the BE's cycle, which leaves 43.5 ns over
the sum of 194.4 ns.

At any rate the margin follows from the pacing (section 7.4) and the source's rule
(section 3.4). The last pixel of beat b ends at lane bit P(u + 1) of its unit u, which
on every lane count is the average arrival of 4b + 4 pixel periods after the BE. The
unit is complete only with the symbol that holds that bit, and the rule lets the symbol
come one symbol time after the average reaches the symbol's end. The symbol's end
lies up to 8 - gcd(P, 8) bits beyond the unit's end, which is r = (8 - gcd(P, 8)) * L / P
pixel periods. The largest r of each unit width is given in the following table.

=================  ========  ========  ========
Unit width P       r on 1    r on 2    r on 4
(bits)             lane      lanes     lanes
=================  ========  ========  ========
16, 24, 32, 48     0         0         0
18                 0.33      0.67      1.33
20, 30             0.2       0.4       0.8
36                 0.11      0.22      0.44
=================  ========  ========  ========

The symbol's link cycle therefore starts at most 7.4 ns (the BE in the last position
and one symbol time) plus 4b + 4 + r pixel periods after the start of the BE's cycle,
and the unit is at the generator's input 179.6 ns later (the table's rows after the
first). Active beat b leaves the generator in a cycle that starts at least 37.9 +
183.3 = 221.2 ns plus 2b + 3 tokens, or 4b + 6 pixel periods, after the start of the
BE's cycle. The margin is therefore at least 34.2 ns plus 2 - r pixel periods, which is
at least 35.6 ns at 480 Mpix/s and larger at lower rates, for every format and lane
count. An active beat due after 2b + 2 tokens would leave 34.2 ns less r pixel periods,
which is too little for 18-bit units on 4 lanes below 39 Mpix/s.

A 4:2:0 lower line has a rule of its own. Its joined upper beat at pair position b takes
the Cr of lower pairs 2b and 2b + 1, and the lower pairs are cut in lane groups, on 4
lanes pairs 4g to 4g + 3 (pixels 8g to 8g + 7) together. Group g of four beats is due
4g + 5 tokens, or 8g + 10 pixel periods, after the open (section 7.4). The average
arrival of the group's last symbol is 8g + 8 pixel periods for 24-bit pairs and at most
8g + 9.6 for 30-bit pairs, whose end rounds up by at most 0.75 symbol. No beat of a lower
line is therefore due before its units at any rate, and on 1 and 2 lanes the groups
arrive no later. At 240 Mpix/s group 0's last symbol is in the sixth link cycle, 44.4 ns
after the start of the BE's cycle against 14.8 ns in the table, and the first beat leaves
the generator in cycle event + 27, which leaves a margin of 38.9 ns.

The pixel side must
keep its read path within the 6 cycles of the table. The margin covers a clock offset
that drifts by 35 ns over the line's active time, which is 0.44% for a 3,840-pixel line
at 480 Mpix/s. The design is specified for pix_clk within 0.1% of its nominal ratio to
link_clk and for active times of up to 35 us.

7.7 Back porch adjustment
-------------------------

The blanking-end event sets the line start. The generator cuts the previous line's back
porch short, or extends it with extra blanking beats, so that the line opens 22 cycles
after the synchronized event. Front porch and hsync beats of a frame line are always
complete. If the event comes before they are, the line opens right after the last hsync
beat with no back porch. This is a timing adjustment and not counted as a line start
error. A generated blank line is cut at once by an open, except that its hsync beats
complete. A frame line whose next event never comes stays in its back porch.

In steady traffic the back porch stays between 3 beats below and 2 beats above its
nominal length. The range comes from the synchronizer's phase, the credit's phase and
the rounding of the line period to link cycles, and from the extra token of the active
part (section 7.4). Above 240 Mpix/s that token can end the active part one cycle later,
which the output makes up only where it has cycles to spare, so at 480 Mpix/s it costs
the back porch one beat. The back porch is shortened, down to 0 beats, when the output
has fallen behind, after vid_ready stalls of more than 4 beats or with a stream faster
than 480 Mpix/s. The scaler must accept a back porch of 0 beats up to its nominal length plus 2 beats plus
the clock offset's share, which is the offset times floor(Htotal/4) beats (1 beat at
0.1% for Htotal up to 4,000). The last blank line before a frame can in addition be
(Vtotal - Vheight) x (Htotal mod 4) / 4 beats longer, and longer or shorter by the clock
offset's share over those Vtotal - Vheight lines, since the blanking lines are paced at
floor(Htotal/4) beats. Active, front porch and hsync lengths never change, and a frame
line keeps the lengths it had at its open when the next frame's header pair is read
during it.

7.8 FIFO occupancy
------------------

The FIFO's peak occupancy for the fastest stream of each format is the sum of three
terms, which are counted in pixels and then divided by the pixels per word. The drain
is at most 480 Mpix/s. In 4:2:0 the units of both lines are drained at the stream's
rate, the upper line's into the line store and the lower line's to the port.

* Line start: the pixels that arrive between the line's first FIFO write and its first
  due beat. The write is stored S + 1 link cycles after the start of the BE's cycle at
  the earliest, 59.3 ns with the S of section 5, and a deeper pipeline only lowers the
  figures. The beat leaves at most 254.6 ns after the start of that cycle (29.6 ns for
  the event to leave the link side, 3 pix_clk cycles of synchronizer and 24 to the end
  of the first beat's cycle) plus three tokens. That is 195.3 ns at the stream's rate
  plus 6 pixels. A 4:2:0 lower line's first beat is due after five tokens instead of
  three (section 7.4), which adds 4 pixels.
* Burst: a transfer unit's data arrives at the link rate in its first part, so at the
  end of a burst the FIFO holds (1 - f) of the unit's pixels more than average, for a
  data fraction f. The figure is taken at 64 symbols.
* Rate excess: for a stream faster than 480 Mpix/s, Hwidth * (1 - 480 / rate).

One partial word at the end of a burst is added. The figures are given in the following
table for 4 lanes. On 1 and 2 lanes the rates and bursts are lower, and the peak stays
below 20 words, partial words from the age rule included.

=========================  ==  ==  ========  =====  =========  =====  =====  ======  =====
Formats                    P   k   Rate      f      Burst      Start  Burst  Excess  Peak
                                   (Mpix/s)         (Mpix/s)   (pix)  (pix)  (pix)   words
=========================  ==  ==  ========  =====  =========  =====  =====  ======  =====
4:2:2 8                    16  9   480       0.444  1,080      100    32     0       16
RGB 6                      18  8   480       0.500  960        100    28     0       18
4:2:2 10                   20  7   480       0.556  864        100    25     0       19
RGB, 4:4:4 8, 4:2:2 12     24  6   480       0.667  720        100    19     0       21
RGB, 4:4:4 10              30  4   480       0.833  576        100    9      0       29
4:2:2 16                   32  4   480       0.889  540        100    6      0       28
4:2:2 16 (workload)        32  4   540       1.000  540        111    0      427     136
RGB, 4:4:4 12              36  4   480       1.000  480        100    0      0       26
RGB, 4:4:4 16              48  3   360       1.000  360        76     0      0       27
4:2:0 8                    24  6   240       0.167  1,440      57     24     0       8
4:2:0 10                   30  4   240       0.208  1,152      57     23     0       11
=========================  ==  ==  ========  =====  =========  =====  =====  ======  =====

The workload sends 3,840-pixel lines of 4:2:2 at 16 bits with no fill, one unit a lane
a cycle, which is 540 Mpix/s against the drain of 480 Mpix/s. Over the line's 960 link
cycles the rate difference leaves 3,840 / 9 = 427 pixels, about 107 words. The line
start adds about 28 words and one partial word, so the peak is about 136 of the 256
entries. The FIFO empties
before the next line when the line period meets the rule of section 7.5.

7.9 Pixel-side errors
---------------------

At line open the FIFO head must be the line's sol unit, a word with sol set and the line
number mod 32. Otherwise a line start error pulses once for the line (counter 8) and
units are discarded until the matching sol, a word with eof or the sol of the next line.
Active beats are held back while units are discarded. When an active beat is due and its
units are not there, a FIFO underflow error pulses (counter 7) and a beat with de = 1,
pixel_valid = 0 and data 0 is sent in its place. The units of a beat sent empty are
dropped when they arrive, so beat b of a line always holds pixels 4b to 4b+3, and in
4:2:0 vid_lower_line follows the beat's slot. After the line's eol, or after a search
that ended without a match, the remaining active beats are sent the same way without an
error. A sol unit that reaches a line whose own sol has been taken belongs to a later
line, so it ends the line, whose remaining active beats leave empty without an error. A
search ends with the frame's last line, and once a later frame's header pair has been
read. The units of a 4:2:0 upper line are taken as they arrive and never underflow.
While a first line seeks its frame's header pair (section 7.3), the eof and next sol
stops do not apply, and the line's sol is matched only after that header 0 has been
read.

Units still queued after a frame's last line are late units of that frame. In vertical
blanking they are dropped without an error until the next header pair has been read or a
first line is pending, so that they never hold the next frame's header pair back past
its first line.

The check tells lines apart by their number mod 32 only, so it realigns the output
within a frame only while the FIFO holds fewer than 32 lines. Lines must therefore be at
least 8k units long, at least 8 of the 256 words each. That is 72 pixels at 16-bit
units, 24 pixels at 48-bit units and 96 pixels in 4:2:0 at 8 bits. Every video format
meets this condition. Across frames the output realigns at each frame's first line, by
the frame number.

7.10 Stream output
------------------

``stream_output`` is a two-entry skid buffer, so vid_ready is taken straight into a
register. The generator advances only on accepted beats. vid_valid is 0 while pix_rst_n
is low and until both header words of a frame have been read. After a cut (section 6.3)
the beats already in the buffer leave, and vid_valid is then 0 until the marked header
pair has been read.

8. Clocks and modes
===================

The block has three clocks, and they are mutually asynchronous. Their periods are given
in the following table.

========  ======  ========  ===========  =====================================
Clock     MHz     Period    Shift        Domain
                  (ns)      period (ns)
========  ======  ========  ===========  =====================================
link_clk  135     7.407     40           PHY input, lanes, crossbar, packer,
                                         FIFO write, frame control
pix_clk   120     8.333     40           FIFO read, unpacker, mapper, line
                                         store, timing generator, stream output
pclk      50      20.0      40           APB registers and shadows
========  ======  ========  ===========  =====================================

The link clock gives 5.4 Gb/s per lane at four symbols a cycle. The pixel clock covers
the panel's fastest mode at four pixels a cycle. In ``func`` mode scan_en and test_mode
are 0. In ``shift`` mode both are 1 and every clock runs at 40 ns from its own port.
Every register bank of 8 bits or more with a load enable is clocked through a
``clock_gate`` cell, which scan_en forces on.

9. Resets
=========

9.1 Reset of one domain
-----------------------

Each domain has its own reset with asynchronous assertion and synchronous release through
a ``reset_sync`` of two flops. In shift mode test_mode bypasses the synchronizer with the
port reset. What a reset of each domain alone does is given in the following table.

==========  =================================  =====================================
Reset       Inside its domain                  In the other domains
==========  =================================  =====================================
link_rst_n  Lanes, crossbar, packer, frame     The pixel side stops reading, ignores
            control, write pointer and link    the write pointer and clears its read
            counters are reset. The PHY        pointer. It sends the beats already in
            input is ignored and the           the skid buffer, then holds vid_valid
            attributes are lost.               at 0 until the next header pair. It
                                               counts no underflow or line start
                                               error for the line it abandons. The
                                               APB side reads 0 from the link
                                               shadows and sends CTRL again after
                                               the release.
pix_rst_n   Read side, unpacker, line store    The link side stops writing, drops
            state, generator, output and       units without an error and clears its
            pixel counters are reset.          write pointer. After the release it
            vid_valid is 0 at once.            waits for a frame start after a new
                                               MSA capture. The APB side reads 0
                                               from the pixel shadows.
presetn     Registers take their reset         The other domains keep running. After
            values and shadows read 0.         the release CTRL is sent with its
            apb_pready is 0.                   reset value, which forces a resync
                                               if it changes the lane count or
                                               enable. A clear in flight is lost.
==========  =================================  =====================================

A domain's own pointers, synchronizers and FIFO logic reset asynchronously with its own
reset. The running domain learns of the peer's reset through the 2-stage peer-in-reset
flag. Since the flag's synchronizer is one stage shorter than the pointer's, the running
domain sees the peer's reset before the peer's pointer jump reaches it. While the flag
is set, the running domain stops FIFO access, ignores the incoming pointer and clears
its own pointers synchronously, and the link side drops words without counting them.
Each side also treats its peer as in reset for 2 cycles after its own reset ends. It
resumes when the flag falls. The link side then waits
for a frame start after a new MSA, and the pixel side discards words up to the next
header. Handshakes in flight are abandoned and restarted once both sides are out of
reset (edp_unpacker interface, section 6.1).

9.2 Minimum reset length
------------------------

Every reset must be held low for at least 16 pclk periods, 320 ns. The longest action a
reset must complete is seen from pclk: the APB side must sample a peer's in-reset flag
through 2 stages, which takes up to 3 pclk periods, and act on it in a fourth, 80 ns in
all. The link and pixel domains need at most 3 of their own cycles to see a peer flag
and one to clear their pointers, 33 ns at most. The peer's own pointer then stays 0
until its reset_sync releases, so no stale pointer can cross. A reset's own domain
resets asynchronously and needs no clock during the reset. The 320 ns therefore give a
margin of four over the longest need, and every peer flag is sure to see the pulse, with
one figure for all three resets. Resets may
be released in any order.

10. Control and status
======================

``apb_regs`` loads its outputs in the setup phase, so every access completes with no
wait state, except one whose access phase is open when the APB reset ends, which takes
one. Control
values (lane count, enable, override) reach the link domain by a handshake that carries
the whole CTRL word. Attribute copies and error counters are kept in their own domains
and copied into pclk shadows by a continuous handshake loop. The edp_unpacker interface
gives the registers, the handshake timing and the outcome of every pair of requests that
can meet.

11. Test
========

The block has full scan. Every chain stays within one clock domain, so no lockup latch
is needed, and holds at most 500 flops. The chain count N is the sum over the three
domains of ceil(flops / 450), which leaves 10% of each chain free for repair and ECO
flops. It was set from the flop counts of the first synthesis, given in the following
table, and is frozen with the RTL as SCAN_CHAINS = 18.

========  =====  ======
Domain    Flops  Chains
========  =====  ======
link_clk  4,370  10
pix_clk   2,586  6
pclk      461    2
total     7,417  18
========  =====  ======

The scan ports stand in the RTL with scan_out tied low and are stitched by the
flow. In shift mode every clock gate is forced on and each reset synchronizer is
bypassed by its port. The SRAM BIST pins are tied inactive.

12. Floorplan
=============

12.1 Outline
------------

The outline is a 2:1 rectangle, wider than tall, fixed at RTL freeze. Its starting
utilization is the standard-cell area after scan replacement over the placeable core,
which is the core less the macros, their halos and any hard keep-out. It is 46%, low
because the crossbar is wire-bound. With about 0.64 mm2 of cells, 0.85 mm2 of macros
(five of 702.8 x 137.0 um and four of 784.5 x 118.8 um) and 0.35 mm2 of halos, the
placeable core is 0.64 / 0.46 = 1.39 mm2 and the core about 2.6 mm2, about 2,300 um by
1,150 um.

The floorplan steps the row count from that estimate until the measured utilization
comes closest to 46%. The frozen outline and its utilization are given in the
following table. The figures of run r13 come from ``make check-targets`` and the area
report on its final database. The macro area with halos was read only on run b6, the
column arrangement, and was not measured on r13.

=======================================  ===========================  =========
Item                                     Value                        Run
=======================================  ===========================  =========
die                                      2,537.76 x 1,281.42 um       r13
core                                     2,517.60 x 1,258.74 um       r13
margin between core and die              10.08 um east and west,      r13
                                         11.34 um north and south
cell area after scan replacement         913,135 um2                  r13
macros with 20 um halos                  1,180,937 um2                b6
placeable rows                           1,973,430 um2                r13
starting utilization                     46.27%                       r13
final utilization (logic and antenna     59.82% (77,220 cells and     r13
cells)                                   407 diodes)
=======================================  ===========================  =========

12.2 Macros and channels
------------------------

The macros are arranged by the data flow. The regions are given in the following table.

==============  ===========================================================================
Region          Content
==============  ===========================================================================
west band       four lanes as horizontal stripes, lane 0 southmost beside link_clk, each
                lane's PHY pins at its stripe's height
centre west     crossbar and packer, at low density, as each output draws on all four lanes
centre          FIFO: five macros stacked horizontally, two face-to-face pairs and one
                single, write registers at each channel's west end, read registers at its
                east end
east            line store: two banks back to back at the north core edge and two at
                the south, the inner banks facing the pixel region between them
pixel region    unpacker, mapper, line store control, timing generator and stream
                output, between the FIFO's read ends, the inner banks and the video pins
north centre    ``apb_regs`` and the APB pins
==============  ===========================================================================

All macro pins lie on one long edge in Metal2, with data bits spread over 700 to 785 um.
The macros obstruct Metal1 to Metal4, so nothing crosses them north to south below
TopMetal1 and only Metal5 crosses them east to west. A FIFO pair's channel is sized
from the nets it carries plus a band of rows for the pin registers, 130 um (at 110 um
the southern channel overflowed in global routing, run b12). The four
line-store banks form one address space, so the write data and address reach every
bank and the read data of all four meet in one queue. The inner bank at each edge
faces the pixel region, and the outer bank faces a 70 um channel along the core edge
that carries only its own nets, towards the gap west of the line store. No macro then
stands between the FIFO's read ends and the video pins, and no bank's pin edge is
crossed by other nets. Two banks side by side at each edge would need 1,609 um of the
1,164 um east of the FIFO. Halos are at least 20 um.

A net between two channels of one stack, or between a channel and a unit north or
south of the stack, must turn north or south beside the stack. The gap between the FIFO
and line-store stacks is therefore 380 um, and the line store stands at the east halo.
Every net with loads in more than one channel of a stack is led there by buffers: one
beside each channel of loads that the driver's own channel does not hold, and one beside
the driver's channel when the driver lies within the stack. Every SRAM output with a
load drives a buffer fixed in the first row past the halo at its pin, so that the pin
sees a short wire against its 64 fF limit. The frozen outline has a core of 2,517.60 x
1,258.74 um and a die of 2,537.76 x 1,281.42 um at 46% starting utilization (46.27%
in run b13).

The earlier arrangement, with the line store as one column east of the FIFO (run b6,
on which runs r6 and s6 were routed), is described in the record ``routing_second``.
The frozen RTL is routed on the arrangement above as run r13.

12.3 Pins
---------

Pins use Metal3 on the west and east edges and Metal4 on the north and south edges.
link_clk is the southmost west pin and pix_clk the middle east pin, both on Metal5.
The test ports and resets are on the south edge, with one scan port pair for each
chain spread over the width. The place of every pin is given in the edp_unpacker
integration notes, section 3.

13. Clock distribution
======================

13.1 Trunks
-----------

The link and pixel clock trunks run on Metal4 and Metal5 at double width and spacing
from the entry pin to the last trunk branch. link_clk enters at the south-west corner,
and its taps stand at the centre of each lane stripe, at the crossbar, at the west end
of each FIFO channel and in the region north of the FIFO. pix_clk enters mid-east,
and its taps stand in each channel that line-store pins face, in any band of the store
at least 60 um high that holds no such channel, at the east end of each FIFO channel
and north of the FIFO. In the arrangement of section 12.2 the store has three such
channels and no other band, so pix_clk has seven taps. The trunk buffers
are placed by script from the taps: a driver reaches its taps directly while they lie
within the trunk span, and taps beyond it are split at the median of their longer side
behind a buffer of their own. Each trunk net carries the non-default rule
``clock_trunk``. pclk has an ordinary tree.

13.2 Leaf trees
---------------

A leaf tree is built below each tap, below each clock gate and for pclk, from
sg13g2_buf_2, sg13g2_buf_4 and sg13g2_buf_8, with sinks clustered 8 at a time within
60 um. A clock gate is copied so that each copy drives the registers of one tap region
from their centre. Registers are grouped by the point where their branch leaves a tap,
a gate or the port, and each group is delayed by a buffer chain until its latest
register is within a stage of the clock's latest. The kit's fanout limit of 8 binds
clock nets too.

13.3 Figures
------------

Both clocks are held to 2.7 ns of insertion delay and 0.6 ns of skew at the slow
corner, with slews of at most 0.3 ns. The figures measured on the routed layout (run
r13, ``make clock-checks`` with max RC at the slow corner and min RC at the fast, and
its trunk report) are given in the following table, latest arrivals with the grade's
derates. The figures after the clock tree were read only on run b6 (placement
parasitics, column arrangement), and the last row gives run r6 for comparison.

==========================  ====================  ====================  ==========
Item                        link_clk              pix_clk               Run
==========================  ====================  ====================  ==========
trunk nets, taps            11 nets, 9 taps       12 nets, 7 taps       r13
sinks                       4,460                 2,727                 r13
insertion / skew, slow      2.480 / 0.336 ns      2.161 / 0.348 ns      b6
insertion / skew, slow      2.438 / 0.532 ns      2.054 / 0.373 ns      r13
insertion / skew, fast      0.991 / 0.164 ns      0.860 / 0.136 ns      r13
worst clock slew, slow      0.301 ns              0.168 ns              r13
trunk segments on Metal4    78                    75                    r13
and Metal5, double width
breaks of the trunk rule    2 on 1 net            5 on 3 nets           r13
trunk segments off Metal4   474 for both clocks                         r6
and Metal5
==========================  ====================  ====================  ==========

On run r13 the global route takes only the trunk nets as clock nets, on Metal4 and
Metal5, and the trunks keep that rule except for 7 short runs on Metal2 and Metal3
next to pins, 13.44 um at worst, which the trunk report does not take as pin access.
The worst clock slew is 0.301 ns at clock_delay64745/A, one pin over the limit in each
mode. The latest link_clk register is in ``u_packer.g_entry[9]`` at 2.438 ns, where on
run r6 it was behind the entry gates of ``g_entry[14]`` at 4.391 ns (records
``routing_third`` and ``closure_second``).

14. Power
=========

Metal1 rails feed the rows. TopMetal1 straps run north to south over the whole height
and are the block's supply pins. Metal5 straps cross each macro east to west, join the
macro's Metal4 straps (VDD! and VDDARRAY! to VDD, VSS! to VSS) and reach TopMetal1.
They stay over the macros, so Metal5 remains free for signals in the channels.
TopMetal2 belongs to the chip, and the block draws nothing on it.

The static drop budget is 3% of the supply on each rail, from the TopMetal1 pins to
the cell rails. The chip's grid above the pins has its own share of the chip's limit,
since the drops add. Half of the budget is given to the rails. Each rail is fed by
straps on both sides, so its worst drop is j R P^2 / 8 for a current j per um of rail,
a resistance R per um and a strap pitch P, and the pitch is the largest multiple of the
TopMetal1 track (2.28 um) below that limit and below half the narrowest macro, so that
every macro is crossed by two strap pairs. The grid and its figures are given in the
following table. The grid rows were read on run b6. Run r13 was built by the same grid
script on the same outline and macros, and its grid rows were not read again. Its
power and drop come from sign-off run s13.

================================  ==========================================  =========
Item                              Value                                       Run
================================  ==========================================  =========
Metal1 rails                      0.44 um, one pair for every two rows        b6
TopMetal1 straps                  4.0 um wide, 4.0 um apart, 351.12 um        b6
                                  pitch, eight VDD and eight VSS
Metal5 macro straps               2.0 um wide, 2.0 um apart, 40 um pitch      b6
power assumed for the pitch       60 mW at 1.2 V                              b6
pitch for half the budget         1,563 um                                    b6
rail drop at 351.12 um            0.91 mV of 36 mV, at 60 mW                  b6
power on the workload             67.47 mW, typical corner                    s13
static drop, sign-off             0.38% (4.56 mV) on VDD, 0.35% (4.2 mV)      s13
                                  on VSS
================================  ==========================================  =========

The pitch is bound by the macros, not by the drop, so the measured power above the
assumed 60 mW leaves the rails far within their share.

15. Timing budgets
==================

The margins in the following table apply in every mode. Setup is checked at
slow_1p08V_125C and hold at the slow and fast corners.

=======================  ==============================================================
Item                     Value
=======================  ==============================================================
OCV                      5% early and late on cells and nets
aging                    4% more late cell delay, so the late cell derate is
                         1.05 * 1.04 = 1.092, applied as 1.09
setup uncertainty        3% of each period: 0.2222 ns link, 0.25 ns pixel, 0.6 ns APB,
                         1.2 ns in shift
hold uncertainty         50 ps
PHY input delay          3.0 ns to link_clk, leaving 4.19 ns to the input register
video outputs            4.2 ns to pix_clk, leaving 3.88 ns from the clock pin,
                         insertion delay included
vid_ready input          4.2 ns, leaving 3.88 ns to the skid buffer's register
APB                      9 ns each way to pclk, leaving 10.4 ns on each side
scan ports               12 ns each way in shift, 30% of the period
transition               0.6 ns on data nets, 0.3 ns on clock nets
clock crossings          set_max_delay of at most 7.4 ns, with set_false_path -hold
=======================  ==============================================================

Every port register sits by its pins with no logic between, so the port budgets are
mostly clock insertion and wire. The inputs' minimum delay is 0 ns while the capture
clock arrives up to 2.7 ns after the clock pin, so hold repair adds delay between the
input pins and their registers. The APB outputs come from registers loaded in the setup
phase, so no path runs from an APB input to an APB output.

The three clocks are asynchronous. Each crossing is bounded by set_max_delay of at most
7.4 ns, one period of the fastest clock, so that the bits of a Gray pointer or a
handshake word settle within one period of the receiving clock. set_false_path -hold
removes the meaningless hold checks. Clock groups are not used, because they would
remove the max delay bound as well and leave the crossings unchecked.

16. Verification
================

The specification and a Python reference model come before the RTL. The self-checking
testbench, written from this specification by someone other than the RTL's author,
contains a DisplayPort source model following section 3 exactly and checks every output
bit in every cycle against the model. Its runs are selected by +test=NAME and are given
in the following table.

==================  ===================================================================
Run                 Content
==================  ===================================================================
workload            4:2:2 16 bits on 4 lanes, 3,840-pixel lines with no fill, FIFO
                    occupancy check, prints ``FIGURE pixels_per_kcycle N``, activity
                    for power
formats             every format and depth of section 2.1, unsupported ones included,
                    lane padding, STATUS and MSA registers
lanes               1, 2 and 4 lanes at the top RGB 8-bit rate, MSA bytes on every lane
                    count, a line with units past its end
latency             highest rates with 64-symbol transfer units (RGB 6, 4:2:2 10,
                    RGB 8), and 4:2:0 8 and 10 bits with 3,840-pixel line pairs at
                    240 Mpix/s, every counter 0
directed            the generated cases of tests/cases, the line length counter past
                    256 and to saturation, then cleared
attributes          the review's four attribute and control cases, overrides around
                    frame starts
resets              random start, resets of 320 ns alone and together, each reset alone
                    in mid-traffic with an access in the first cycle after it, a link
                    reset released while presetn is held, with frames shown on the
                    CTRL reset values before presetn is released
reset_sweep_link    link reset in consecutive cycles of pointer traffic
reset_sweep_pix     pixel reset in consecutive cycles of pointer traffic
errors              every error counter's event and clears, line start errors at most
                    one a line after a slow frame and after a FIFO overflow
registers           every register, pslverr cases, strobes, accesses during resets
backpressure        random and burst vid_ready stalls, pix_clk 0.3% slow, FIFO filled
                    to full at every pointer phase
header_drop         vid_ready low from line 6 of an RGB 8 frame to line 6 of the RGB 10
                    frame behind it at 480 Mpix/s, so that the header pair meets the
                    cut, with at most the 2 buffered beats before the next frame start,
                    that frame and the next shown whole with line timing checked, and
                    every counter but the FIFO overflow at 0. Then vid_ready low over
                    five frames of 128-pixel lines, with the second frame to start
                    after the stall shown whole.
extra_units         1 lane, RGB 8 at 180 Mpix/s with no fill, four units past the end
                    of line 0 or 1 of a 3-line frame at widths 252 to 255, so that a
                    unit past the end comes alone in its cycle. Each such frame must
                    give one line length error and no other counter event, and the
                    next line must open on its own sol.
lower_line_pace     4:2:0 at 8 and 10 bits on 1, 2 and 4 lanes at 25 to 60 Mpix/s, data
                    at the average or one symbol behind it, every pixel and no counter
                    event
lower_line_slots    4:2:0 lower lines and RGB lines whose data is held back behind a fill
                    block until beats underflow, every later beat in its own slot and
                    the next lines whole
stall_realign       vid_ready low for 7 to 9 us over two frame starts, then a resync,
                    every later frame whole
reset_frame_number  link and pixel resets after which the first frame has the frame
                    number kept, that frame whole
closing_line        the next frame's header pair read during a frame's last line, which
                    keeps its front porch and hsync lengths
empty_last_line     a frame whose last line carries BE and fill only, the next frame
                    whole
lost_line_end       a line cut by the 16-unit limit and short lines whose last units
                    leave by the age rule, each closed short and the next lines whole
abandoned_msa       SS SS directly followed by a complete MSA packet at every symbol
                    position on 1, 2 and 4 lanes, each packet captured
resync_cut          a resync in line 0 of RGB and 4:2:0 frames, the next frame whole
                    with no line start error
symbol_rounding     18, 20, 30 and 36-bit units that end inside a symbol at low rates
                    on 1, 2 and 4 lanes, every active beat carrying its pixels
msa_behind_discard  an MSA packet directly behind a discarded one, with the SE and the
                    next SS SS in one link cycle, the packet captured
blank_line_count    steady frames with vid_ready at 1 on 1, 2 and 4 lanes, Htotal mod 4
                    of 0 to 3, 1 to 42 blank lines and pix_clk at both ends of its
                    tolerance: Vtotal - Vheight blank lines between frames, vid_vsync
                    on the VSW lines after the front porch lines, and the last blank
                    line's back porch within the bounds of section 7.7
clear_in_flight     two ERR_CLEAR writes with 0 to 9 idle pclk periods between them,
                    so that the second meets the first one's transfer in each of its
                    phases and after it: link counters 0 and 1 in both orders at each
                    gap, each holding one event, and pixel counter 8 then 7 after a
                    slow frame's underflows at gaps 0, 3, 6 and 9; every counter named
                    by either write reads 0 after the clears (the edp_unpacker
                    interface, requests that meet), and counters 0 and 1 count one
                    event each after them
status_format       66 trials, each of which stops packing (42 resyncs by the enable
                    bit, 12 link resets and 12 pixel resets around a frame's MSA) and
                    sends the next frame in another format, its MSA at the start of
                    the last blank line or ending 0 to 6 symbols before the frame's
                    first BS, some in the link cycle of its VB-ID; STATUS read back to
                    back from each disruption until 60 link cycles after that BS: a
                    read with link_packing 0 shows the format of the last read with
                    link_packing 1, or 0 after a link reset, and each frame is read as
                    packed in its own format (the edp_unpacker interface, STATUS)
==================  ===================================================================

A bench holds at most twelve runs in design.json, so sign-off runs header_drop,
extra_units, the twelve runs from lower_line_pace to blank_line_count, clear_in_flight
and status_format as a second bench of the same top, named in its configuration.
``make repairs`` runs the twelve and status_format in continuous integration, and
``make repairs-before`` runs them on the RTL before their repairs, where each must
fail (status_format on the RTL of c955c17). Both
benches count for the coverage and mutant checks, which also fail when a run fails
on the unchanged RTL. Sign-off's bench check runs only the runs of design.json, so
``make recovery`` runs header_drop as well. ``make faults`` writes each one-line fault
of tests/faults/faults.txt into a copy of the RTL and runs the bench run named for it,
which must fail: clear_in_flight for a link clear that keeps its pending bits while the
handshake takes them.

With +late_line=D the errors run sends its slow frame with 64-pixel lines in 256-pixel
line periods at 1/D of its stated rate, follows six more frames, resets the pixel domain
and follows three more. It fails when a line of those frames opens one or more line
events late, or a frame opens before vsync has ended. ``make recovery`` runs it at half
the stated rate, and continuous integration runs that target.

The workload run measures the throughput at the PHY input: for each line, the line's
pixels over the link cycles from the cycle holding its first pixel symbol to the cycle
holding its last, times 1,000, provided every pixel later leaves the port correct and
no error counter moved. The target is 4,000, four pixels a link cycle. The project's own
latency testbench measures the same figure at
the ports of ``u_fifo_write`` and asserts the 12-cycle bound on every pixel.

17. Known limitations
=====================

The following points are open in this design.

* A cut that ends at a frame start less than 2.1 us after it began can leave words of
  the cut frame in the FIFO when the marked frame's first line event is due. That event
  is then lost while the pixel side is held, and the marked frame is shown one line late
  without its last line. The next frame's first line opens on its own event, without
  vertical blanking ahead of it (section 7.3). No run reaches this case.
* RGB 10 at exactly 480 Mpix/s leaves no spare beat in a line. In the header_drop run
  a line of the frames after the realigned ones opened with a back porch 4 beats short,
  one beat beyond the bound of section 7.7. The run checks line timing on the
  realigned frames only, and the cause has not been traced.
* The twelve-cycle bound is met with no margin: the worst case, S + A, equals it.
* The gearboxes take a new unit size one cycle after the frame decision. A stream that
  breaks the blanking rule of section 3.3, with fewer than three data symbols between
  BS and the frame's first BE, can have its first bytes cut with the previous unit size.
  The decoder rejects such a BE only when it shares a cycle with the BS, and no
  testbench run sends this case.
