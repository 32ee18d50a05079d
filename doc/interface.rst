======================
edp_unpacker interface
======================

1. Ports
========

1.1 Clocks and resets
---------------------

The block has three asynchronous clocks, each with its own active-low reset. Their ports
are listed in the following table.

==========  =====  =========  ========  ==============================================
Name        Width  Direction  Clock     Description
==========  =====  =========  ========  ==============================================
link_clk    1      in         -         link clock, 135 MHz (7.407 ns)
link_rst_n  1      in         async     link domain reset
pix_clk     1      in         -         pixel clock, 120 MHz (8.333 ns)
pix_rst_n   1      in         async     pixel domain reset
pclk        1      in         -         APB clock, 50 MHz (20 ns)
presetn     1      in         async     APB domain reset
==========  =====  =========  ========  ==============================================

Each reset is asserted asynchronously and released in its domain on the second rising
clock edge after the port rises. The logic behind a port is in reset from the port's
fall to that edge. Every reset must be held low for at least 16 pclk periods (320 ns).

1.2 PHY
-------

The PHY delivers four deskewed, decoded lanes, four symbols per lane per link cycle,
as listed in the following table. The symbol stream is specified in the edp_unpacker
specification, section 3.

==========  =====  =========  ========  ==============================================
Name        Width  Direction  Clock     Description
==========  =====  =========  ========  ==============================================
phy_symbol  128    in         link_clk  lane l symbol s at [32l + 8s +: 8], s = 0
                                        first in time, as a decoded byte
phy_ctrl    16     in         link_clk  K flag of lane l symbol s at bit 4l + s
==========  =====  =========  ========  ==============================================

There is no valid signal, since a trained link delivers symbols in every cycle. Lanes at
or above the lane count in CTRL are ignored. The PHY input is ignored while the link
logic is in reset.

1.3 Video
---------

The video port is a valid/ready stream of one beat of four pixels per pix_clk cycle, as
listed in the following table.

===============  =====  =========  ========  =========================================
Name             Width  Direction  Clock     Description
===============  =====  =========  ========  =========================================
vid_data         144    out        pix_clk   pixel p at [36p +: 36]: [35:24] R or Cr,
                                             [23:12] G or Y, [11:0] B or Cb, each
                                             MSB-aligned to 12 bits
vid_valid        1      out        pix_clk   a beat is offered
vid_ready        1      in         pix_clk   the scaler accepts the beat
vid_hsync        1      out        pix_clk   horizontal sync, active high
vid_vsync        1      out        pix_clk   vertical sync, active high
vid_de           1      out        pix_clk   data enable, set on active beats
vid_pixel_valid  4      out        pix_clk   bit p set when pixel p holds a pixel
vid_lower_line   1      out        pix_clk   the beat belongs to a 4:2:0 lower line
===============  =====  =========  ========  =========================================

1.4 APB
-------

The register port is a 32-bit APB4 completer, as listed in the following table.

===========  =====  =========  =====  =============================================
Name         Width  Direction  Clock  Description
===========  =====  =========  =====  =============================================
apb_paddr    12     in         pclk   byte address
apb_psel     1      in         pclk   select
apb_penable  1      in         pclk   access phase
apb_pwrite   1      in         pclk   1 write, 0 read
apb_pwdata   32     in         pclk   write data
apb_pstrb    4      in         pclk   byte strobes, used by writes of CTRL only
apb_pprot    3      in         pclk   bit 0 set for a privileged access, bits 2:1 not used
apb_prdata   32     out        pclk   read data
apb_pready   1      out        pclk   the access completes
apb_pslverr  1      out        pclk   the access failed
===========  =====  =========  =====  =============================================

1.5 Test
--------

The test ports are listed in the following table. The chain count SCAN_CHAINS is 18,
set from the first synthesis (edp_unpacker specification, section 11).

==========  ===========  =========  =============  ====================================
Name        Width        Direction  Clock          Description
==========  ===========  =========  =============  ====================================
scan_en     1            in         -              1 in shift mode, 0 in func
test_mode   1            in         -              1 in shift mode, where it bypasses
                                                   the reset synchronizers, 0 in func
scan_in     SCAN_CHAINS  in         chain's clock  chain inputs
scan_out    SCAN_CHAINS  out        chain's clock  chain outputs, the last flop of each
                                                   chain
==========  ===========  =========  =============  ====================================

2. Video stream
===============

2.1 Handshake
-------------

A beat is transferred at a rising pix_clk edge with vid_valid and vid_ready both set.
Once vid_valid is set, it stays set and the beat stays unchanged until the beat is
accepted, except when pix_rst_n falls. The block offers a beat only when one is due by
the pacing, so vid_valid can be 0 between beats at stream rates below 480 Mpix/s. It is
also 0 while units ahead of a line are discarded at its start.

vid_valid is 0 in the following cases:

* while the pixel logic is in reset,
* after a pixel reset, until both header words of a frame have been read,
* after a link reset, once the beats already in the output buffer are accepted, until
  the next header pair,
* after a FIFO overflow, once the beats already in the output buffer are accepted, until
  the header pair that ends the cut (edp_unpacker specification, section 6.3).

2.2 Outputs in every cycle
--------------------------

While vid_valid is 0, vid_data, vid_pixel_valid, vid_de, vid_hsync, vid_vsync and
vid_lower_line are all 0. While vid_valid is 1, the outputs hold one of the beats given
in the following table.

==========  ======  ============  ==============  ============  ==================
Beat        vid_de  pixel_valid   vid_data        lower_line    hsync, vsync
==========  ======  ============  ==============  ============  ==================
active      1       1111, or the  pixels, 0 in    1 on 4:2:0    0
                    last beat's   invalid pixel   lower beats
                    mask          slots
empty       1       0000          0               as active     0
blanking    0       0000          0               0             as the line layout
==========  ======  ============  ==============  ============  ==================

An empty beat stands in for an active beat whose units are missing, counted as an
underflow, or that follows the line's last unit. Pixel p of a beat is valid when bit p
of vid_pixel_valid is set. The last beat of a line
with n = Hwidth mod 4 not zero has bits [n-1:0] set. vid_hsync is set on the hsync beats
of every line, blank lines included. vid_vsync is set on every beat of the VSW lines of
vertical blanking. The line layout, the 4:2:0 beat order and the back porch adjustment
are specified in the edp_unpacker specification, sections 7.3 to 7.7.

3. APB access
=============

3.1 Timing
----------

apb_pready, apb_pslverr and apb_prdata are registers loaded at the edge that ends the
setup phase, so no path runs from an APB input to an APB output. Every access therefore
completes with no wait state. The one exception is an access whose access phase is open
when the APB logic leaves reset. It takes one wait state and completes at the second
pclk edge after the release. pready is 1 only in the cycle that completes an access,
and it is 0 while presetn is low.

A read returns the register's value at the end of the setup phase. apb_prdata holds it
in the access-phase cycle with pready 1 and is 0 in every other cycle. apb_pslverr is 1
in the access-phase cycle with pready 1 of a failed access, and 0 in every other
cycle.

3.2 Errors
----------

An access fails, with pslverr set, in the following cases:

* an address that is not in the register map (section 4),
* a misaligned address, with paddr[1:0] not 0,
* a write to a read-only register,
* a write with pprot[0] = 0 to CTRL or ERR_CLEAR.

A failed write changes nothing and a failed read returns 0. Reads are not checked for
privilege, and pprot[2:1] are not used. A read of ERR_CLEAR returns 0 without an error.

3.3 Byte strobes
----------------

A write of CTRL changes only the bytes whose pstrb bit is set. Writes of ERR_CLEAR take
the whole word whatever the strobes.

4. Registers
============

4.1 Register map
----------------

The registers are listed in the following table. Unlisted addresses up to 0xFFC are
unmapped. Bits not listed in a register read 0 and ignore writes.

==========  ===========  ======  ===========  ======================================
Address     Name         Access  Reset value  Content
==========  ===========  ======  ===========  ======================================
0x000       ID           RO      0x4544_5055  block identifier, "EDPU" in ASCII
0x004       CTRL         RW      0x0000_0005  enable, lane count, override
0x008       STATUS       RO      0x0000_0000  reset and frame state
0x00C       ERR_CLEAR    WO      0x0000_0000  counter clear, reads 0
0x010       MSA_MVID     RO      0x0000_0000  Mvid
0x014       MSA_NVID     RO      0x0000_0000  Nvid
0x018       MSA_TOTAL    RO      0x0000_0000  Htotal, Vtotal
0x01C       MSA_START    RO      0x0000_0000  Hstart, Vstart
0x020       MSA_SYNC     RO      0x0000_0000  horizontal and vertical sync
0x024       MSA_SIZE     RO      0x0000_0000  Hwidth, Vheight
0x028       MSA_MISC     RO      0x0000_0000  MISC0, MISC1, last VB-ID
0x040 + 4n  ERR_COUNT n  RO      0x0000_0000  error counter n, n = 0 to 8 (0x040 to
                                              0x060)
==========  ===========  ======  ===========  ======================================

The reset values of STATUS and of the copies hold after a reset of all three domains.
The copies read 0 while the domain they come from is in reset, and until the first copy
taken after that reset or after the APB reset has arrived.

4.2 CTRL
--------

CTRL holds the control values of the link domain. Its fields are given in the following
table.

=======  ============  =====  =================================================
Bits     Field         Reset  Function
=======  ============  =====  =================================================
[0]      enable        1      0 stops packing (drops units), 1 packs
[2:1]    lanes         2      0 one lane, 1 two, 2 four, 3 reserved (acts as four)
[4]      override_en   0      1 replaces the MSA format by the fields below
[9:8]    override_fmt  0      0 RGB, 1 YCbCr 4:4:4, 2 YCbCr 4:2:2, 3 YCbCr 4:2:0
[14:12]  override_bpc  0      0 6, 1 8, 2 10, 3 12, 4 16 bits, others unsupported
=======  ============  =====  =================================================

A change of lanes or enable forces a resync when it reaches the link domain (section
6.1). The front end and counters 0 and 1 run whatever the enable bit. The override
applies from the next frame start (section 6.2). A read returns the value last written,
lanes = 3 included.

4.3 STATUS
----------

STATUS shows the reset and frame state. Its fields are given in the following table.

=======  ===================  ======================================================
Bits     Field                Function
=======  ===================  ======================================================
[0]      link_in_reset        the link logic is in reset
[1]      pixel_in_reset       the pixel logic is in reset
[2]      link_packing         the link side is packing a frame
[3]      pixel_has_frame      the pixel side has a frame's headers
[5:4]    fmt                  format of the frame being packed, latched at its start
[10:8]   bpc                  depth of the frame being packed, latched at its start
=======  ===================  ======================================================

Bits [0] and [1] come through 2-stage synchronizers and read 1 for 2 pclk cycles after
the APB reset ends. Bits [2], [5:4] and [10:8] come from the link shadow and bit [3] from
the pixel shadow (section 5.2), and read 0 while their domain is in reset. While
link_packing is 0, fmt and bpc keep the values of the last frame packed, 0 after a link
reset. fmt and bpc change only in the link cycle in which link_packing rises, so a
frame whose start is decided but whose packing does not start (a resync or a pixel
reset in the next cycle) never shows in them.

4.4 Attribute copies
--------------------

The attribute registers hold the latest complete MSA capture, as given in the following
table. MSA_MISC[23:16] holds the latest VB-ID byte received.

=========  ===========  ==========================  ==========================
Address    Name         [15:0] or [23:0]            [31:16]
=========  ===========  ==========================  ==========================
0x010      MSA_MVID     Mvid in [23:0]              0
0x014      MSA_NVID     Nvid in [23:0]              0
0x018      MSA_TOTAL    Htotal                      Vtotal
0x01C      MSA_START    Hstart                      Vstart
0x020      MSA_SYNC     HSP<<15 | HSW               VSP<<15 | VSW
0x024      MSA_SIZE     Hwidth                      Vheight
0x028      MSA_MISC     MISC0 in [7:0], MISC1 in    [23:16] last VB-ID
                        [15:8]
=========  ===========  ==========================  ==========================

4.5 Error counters
------------------

Each ERR_COUNT n holds a 16-bit count in [15:0] that saturates at 0xFFFF, with [31:16]
at 0. An event in any lane in a cycle counts one. Writing 1 to bit n of ERR_CLEAR clears
counter n. The counters are listed in the following table.

==  ===============  ======  =============================================================
n   Counter          Domain  Event
==  ===============  ======  =============================================================
0   ctrl symbol      link    unexpected K symbol, BE outside blanking, SE with no open
                             SS, SS inside active data or fill, FS outside active data
1   fill framing     link    FE outside fill, FS inside fill, BE inside fill
2   lane align       link    lanes not in step at the crossbar
3   queue overflow   link    units beyond the packer's 16-unit residue
4   unsupported      link    frame start in an unsupported format while enabled
5   line length      link    a line's units, counted before any queue overflow drop,
                             padding included, differ from Hwidth in units rounded up
                             to a multiple of the lane count
6   fifo overflow    link    a word dropped because the FIFO is full, and each word
                             dropped after it until a header pair fits
7   fifo underflow   pixel   an active beat due with no units
8   line start       pixel   the FIFO head is not the opening line's sol unit
==  ===============  ======  =============================================================

5. Crossing timing
==================

5.1 Control values
------------------

CTRL reaches the link domain by a handshake that carries the whole word. A write starts a
transfer once the previous one is acknowledged. The new value is in force in the link
domain within 3 pclk periods (60 ns) after the write's access phase when no transfer is
in flight, and within 8 pclk periods (160 ns) in every case. When the link domain leaves
reset, the APB side sends CTRL again, and the link domain has it within 12 pclk periods
(240 ns) of the link logic's release. Until then the link domain uses the reset values
of CTRL.

ERR_CLEAR bits travel the same way to the domain of each counter, bits 0 to 6 to the
link domain and bits 7 and 8 to the pixel domain, with the same delays.

5.2 Shadows
-----------

Attribute copies, STATUS bits and counters are copied into pclk shadows by a continuous
handshake loop from each domain. A read returns a value that the source domain held at
most 10 pclk periods (200 ns) before the read's access phase. All fields of one register
come from the same sample. A counter read 18 pclk periods or more after a clear's access
phase returns the events counted since the clear.

6. Requests that meet
=====================

6.1 Outcomes
------------

Where two requests can meet on one register or resource, the outcome is given in the
following table.

=======================  ================================================================
Case                     Outcome
=======================  ================================================================
counter clear and        The clear wins, and the counter reads 0 after that cycle. An
increment in the same    event in the next cycle counts 1.
counter cycle
clear written while      The bits are ORed into the next transfer, so every counter
another clear is in      named by either write is cleared.
flight
CTRL written while a     The latest value wins. An intermediate value may never reach
transfer is in flight    the link domain.
override written around  The override applies to whole frames in both domains, since the
a frame start            frame's format travels in its header 1 (section 6.2).
lane count or enable     Resync: from the cycle the value arrives the link side drops
changed                  units until a frame start after a new complete MSA capture. The
                         line cut short is not checked for length. On the pixel side the
                         active beats of the line in progress whose units were dropped
                         are underflow beats (counter 7). Blanking beats follow until
                         the new frame's header pair and its first line. The next
                         frame counts no line start error. A write that
                         leaves enable and the decoded lane count unchanged does not
                         resync, and lane codes 2 and 3 both mean four lanes.
FIFO full                The word is dropped and cuts the frame: every later word is
                         dropped until a header 0 finds room for both header words, and
                         counter 6 counts each dropped word. The pixel side sends the
                         beats already in the output buffer, drops the FIFO's content
                         and keeps vid_valid at 0 until the header pair that ends the
                         cut, whose frame then starts as after a link reset. The cut
                         itself counts no underflow or line start error (edp_unpacker
                         specification, section 6.3).
APB access during        The access completes at once. A write of CTRL is held and sent
another domain's reset   after the link domain leaves reset. A clear for a domain in
                         reset is sent after its release and clears what it counted
                         since. Reads return the shadows, which read 0 for the domain in
                         reset, and STATUS[0] or [1] shows the reset.
handshake in flight      The transfer is abandoned. CTRL is sent again with its current
during a reset           value once the link domain is out of reset. A clear in flight
                         when its counters' domain resets is dropped, since that reset
                         clears the counters. A clear in flight or pending during the
                         APB reset is lost.
reset of one domain      Specified in the edp_unpacker specification, section 9.1. In
during traffic           short, a link reset ends the pixel side's frame after the
                         buffered beats, a pixel reset sets vid_valid to 0 at once and
                         the link side drops units without an error, and an APB reset
                         resends CTRL with its reset value.
access in the first      An APB access whose access phase is open when the APB reset
cycle after a reset      ends takes one wait state (section 3.1). After a link or pixel
                         reset, an APB access completes at once, a CTRL write reaches the
                         link domain within section 5.1's times, and vid_valid stays 0
                         until a header pair.
vid_ready held low       The pacing credit grows to at most 4 beats, which are sent back
                         to back when ready returns. A later line start shortens the back
                         porch. If the FIFO fills, the frame is cut (FIFO full). Line
                         events lost meanwhile are made good at the next frame's first
                         line (edp_unpacker specification, section 7.3).
line event before front  The line opens right after the hsync beats with no back porch,
porch and hsync are      and no error is counted.
complete
counter at 0xFFFF        The counter holds 0xFFFF until it is cleared.
counter read soon after  The order is free. A read within 18 pclk periods of the
a clear                  clear's access phase returns either the count from before the
                         clear or the events counted since it.
two attribute registers  The order is free. Each register is one sample, but two
read around a new MSA    registers read one after the other can come from different
capture                  captures.
FIFO entry written and   Never in one cycle. A word is read only after the write
read                     pointer that covers it has crossed its 3-stage synchronizer,
                         so port B never reads the entry that port A is writing.
line store write and     Never in one cycle. Upper lines write and lower lines read,
read                     and a write restarts the read, so each single-port macro has
                         at most one access a cycle.
line event with three    The event is dropped without an error, so one line fewer is
opens pending            opened. The next open is checked as in the edp_unpacker
                         specification, section 7.9.
=======================  ================================================================

6.2 Override window
-------------------

The link side latches the format at each accepted frame start from the override value
in force in the link domain at that frame start, and sends it in header 1, which the
pixel side uses for the whole frame. A frame start whose BS or SR is at phy_symbol before
the end of the write's access phase takes the old value. A frame start more than 8 pclk
periods (160 ns) after the end of the access phase takes the new value. Within these
160 ns the order is free, and the frame takes either the old or the new value, in both
domains alike. Which frame is first depends on whether the handshake completes before
the frame start is decoded.
