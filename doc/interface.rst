================================
mhb_core interface specification
================================

This document defines what is seen at the ports and registers of mhb_core,
the MHL-to-HDMI bridge core. It is the reference for the testbench and the
reference model. Where two requests can meet on one address or resource, the
outcome is stated, or the order is stated to be free.

1 Ports
=======

The ports are listed by interface in the table below. Budgets are relative to
the mean clock arrival at the block's registers, in mode func.

======================  =====  =========  ======  =====================================
Port                    Dir    Clock      Edge    Function
======================  =====  =========  ======  =====================================
link_clk                in     own        north   link clock, 120 MHz
pix_clk                 in     own        south   pixel clock from the PLL, up to 74.25 MHz
byp_clk                 in     own        north   bypass clock, 148.5 MHz
link_rst_n              in     async      west    link-domain reset, active low
pix_rst_n               in     async      west    pixel-domain reset, active low
byp_rst_n               in     async      west    bypass-domain reset, active low
lane0_word[49:0]        in     link_clk   north   lane 0, five 10-bit characters, bit 0 first
lane1_word[49:0]        in     link_clk   north   lane 1, five 10-bit characters, bit 0 first
ecbus_data[7:0]         in     link_clk   north   eCBUS character
ecbus_k                 in     link_clk   north   eCBUS character is a K code
ecbus_valid             in     link_clk   north   eCBUS character present
byp_in_data[119:0]      in     byp_clk    north   bypass data
byp_in_valid            in     byp_clk    north   bypass word present
byp_out_data[119:0]     out    byp_clk    south   bypass data, two clocks later
byp_out_valid           out    byp_clk    south   bypass word present
tmds_ch0[39:0]          out    pix_clk    south   TMDS channel 0, four characters
tmds_ch1[39:0]          out    pix_clk    south   TMDS channel 1, four characters
tmds_ch2[39:0]          out    pix_clk    south   TMDS channel 2, four characters
pll_freq_word[23:0]     out    pix_clk    west    requested pixel frequency, 10 Hz units
pll_freq_toggle         out    pix_clk    west    changes once for each new word
test_mode               in     static     west    1 in scan test
scan_en                 in     shift      west    scan shift enable
scan_in[7:0]            in     shift      west    scan chain inputs
scan_out[7:0]           out    shift      west    scan chain outputs
======================  =====  =========  ======  =====================================

The input and output delays are those of the specification's limits: lane
words 3.3 ns, eCBUS 4.2 ns and bypass input 3.0 ns; TMDS characters 5.4 ns,
PLL word 6.7 ns and bypass output 3.4 ns.

Every output is driven by a register. In each TMDS bus, character 0 is in
bits 9:0 and is sent first, and bit 0 of each character is the first bit sent
(q_out[0] of the HDMI 1.4 specification, section 5.4.4).

2 Link lanes
============

2.1 Characters
--------------

Each lane carries 8b/10b characters with running disparity, coded as in
IEEE 802.3, clause 36, with bit a of a code group sent first. A lane word holds
five characters' worth of bits in the order received, bit 0 first. Character
boundaries may fall at any of the ten bit offsets of the word, and the offset
is found by the lane receiver.

The control characters in the table below are used. Any other K code is a
code error.

========  =========  ====  ==============================================
Name      Code       Hex   Use
========  =========  ====  ==============================================
COM       K28.5      BC    idle and character alignment
AM        K28.3      7C    alignment marker, on both lanes at once
SOP       K27.7      FB    start of packet
EOP       K29.7      FD    end of packet
SKP       K23.7      F7    filler inside a packet's payload
========  =========  ====  ==============================================

2.2 Character alignment
-----------------------

The receiver searches every word for the ten-bit code group of COM (either
disparity) at each of the ten bit offsets, looking across the boundary into the
previous word. A lane becomes aligned when COM has been found at the same
offset twice without a COM at another offset in between. Two COMs at the
same offset in one word count as two finds. A lane stays aligned until COM is
found at another offset, which becomes the new candidate, or until four
consecutive words each hold at least one character error. While a lane is not
aligned, nothing it carries is used.

A character error is a code group that is not in the code table, a K code not
listed above, or a code group of the wrong running disparity. After a
disparity error the receiver takes its running disparity from the received
code group. The disparity of the first character after alignment is not
checked.

2.3 Lane deskew
---------------

The transmitter stripes the link stream over the two lanes one character at a
time: stream characters 0, 2, 4 and so on go to lane 0, and 1, 3, 5 to lane 1.
It sends an AM on both lanes in the same character slot at least once in every
8,192 characters of each lane, and never two AM pairs within 256 characters of
a lane. AM characters are sent only between packets.

The deskew unit delays the earlier lane by a whole number of characters so
that the two characters of each AM pair leave it together. It tolerates a skew
of up to 5 x (DESKEW_DEPTH - 2) characters between the lanes, 110 characters
at the implemented depth of 24. With a larger skew, up to 256 - 5 x (DESKEW_DEPTH
- 2) characters, the lanes are never locked. Beyond that a marker can pair
with the next pair's marker of the other lane, which no receiver can tell
apart.
Lock is gained at the first AM pair whose two markers lie within that skew and
whose later marker arrives while both lanes are aligned. A pair that arrives
within three lane words after a lane became aligned may be passed over, and
lock is then gained at the next pair. Lock is lost at once when either lane
loses alignment. The markers that leave the deskew unit are counted in stream
order: an AM on both lanes in the same output slot is a matched pair, and an
AM on one lane without an AM in the same slot of the other is an unmatched
marker. Lock is lost at the second unmatched marker with no matched pair
between the two, in the link clock that carries it, so two unmatched markers
in one link clock lose lock in that clock. A matched pair clears the count,
and the count is empty at every gain of lock and after a link reset. Once
lost, lock is sought again from the next AM pair. Release 1.2 lost lock at the
first unmatched marker.

A lone unmatched marker leaves the deskew unit as received: the AM on one
lane, and in the same slot of the other lane the character that arrived in
place of its AM. Between packets the link layer ignores both (section 2.4).
The table below gives the outcome of each case.

==============================  ===========================  ===========================================
Case                            Lock                         Link stream
==============================  ===========================  ===========================================
One lane's AM received as a     held                         AM and a character error in one slot,
code error of the same                                       both ignored
running disparity
One lane's AM received as a     held                         as above, and the lane's next character is
code error that changes the                                  a disparity error (section 2.2); where it
running disparity                                            is the SOP or a header character of a
                                                             packet, that packet is lost
One lane's AM received as a     held                         AM and a data character in one slot, both
data character                                               ignored between packets
Lane skew changed by 1 to 110   lost at the second marker    characters between the two markers pass
characters                      of the next AM pair, gained  with the old alignment
                                again at the pair after it
Unmatched markers in two AM     lost at the second           as for a lone unmatched marker until then
pairs, no matched pair between
Unmatched, matched, unmatched   held                         each lone marker as above
Lane alignment lost             lost at once                 nothing from that clock on
Link reset                      lost, count emptied          nothing until lock is gained again
==============================  ===========================  ===========================================

Neither rule finds a change of lane skew before the next AM pair, which can be
up to 8,192 characters later, so packets received in between are dropped or
misframed. The present rule adds only the characters between the two markers
of that pair, at most 110, which release 1.2 dropped. A single bit error in an
AM character no longer stops the link side, where release 1.2 lost lock and
the pixel side resynchronized (sections 4.1 and 4.4).

After deskew the link stream runs at ten characters per link clock, in stream
order. The link layer uses the stream only while the deskew unit is locked.

2.4 Packets
-----------

Outside packets the stream carries COM, AM and SKP, which are ignored. A
packet is framed as follows:

=========  =========================================================
Character  Content
=========  =========================================================
SOP        start of packet
H0         packet type
H1         flags: bit 0 frame start (FS), bit 1 line start (LS)
H2         header CRC
payload    data characters
EOP        end of packet
=========  =========================================================

SKP is allowed anywhere inside a packet, header included, and is ignored.

H2 is the CRC-8 of H0 followed by H1, with polynomial x^8 + x^2 + x + 1,
initial value 0, no reflection and no final inversion (the CRC-8/SMBUS
parameters, whose check value over the ASCII string "123456789" is F4h).

The packet types are:

====  ================================  =====================================
H0    Type                              Payload
====  ================================  =====================================
01h   packetized video, 24 bits         three bytes per pixel
02h   packed-pixel video, 16 bits       two bytes per pixel, YCbCr 4:2:2
03h   data-island packet                31 bytes: HB0 to HB2, PB0 to PB27
====  ================================  =====================================

A packet is dropped whole when its header CRC is wrong, its type is not
listed, or (for a data-island packet) its payload is not exactly 31 data
characters. A character error, or a K code other than SKP, inside a packet
ends it, and so does a clock in which the deskew unit is not locked. A packet
that ends at the lanes less than 5 link clocks before the word in which a lane
loses alignment is dropped as well, or less than 27 where its EOP is on the
lane that leads by the largest tolerated skew. Pixels already taken from a
video packet stay; a data-island packet that ends so is dropped whole. A
data-island packet whose header arrives while the link side is stopped
(section 4.1), with the deskew unit locked again and the pixel side yet to
acknowledge, is dropped whole when it ends after the link side runs again.
This happens after a lane alignment loss, since the stop takes up to about 25
link clocks at a pixel clock of 18.5625 MHz and the next AM pair is at least
51 link clocks away. An SOP inside a packet ends the packet as a character
error would and starts a new one. A video packet with LS or FS and no payload
still starts a line.

2.5 Video
---------

A 24-bit pixel is sent as bytes B0, B1, B2, which become HDMI channels 0, 1
and 2 (blue, green and red for RGB). A packed pixel is sent as C, Y, where C
is Cb for even pixels of a line and Cr for odd ones. It is placed in the
24-bit HDMI 4:2:2 container as channel 0 = 00h, channel 1 = Y and channel
2 = C. Pixels never straddle packets. Bytes left over at the end of a video
packet are discarded.

The first video packet of a line has LS set, and the first line of a frame
also has FS. FS alone counts as a line start too. Further packets of the line follow in pixel order without LS.
The link layer gathers pixels into line-buffer words of four pixels, pixel 0
in bits 23:0. A partly filled word is discarded when the next line starts.
Active widths are multiples of four pixels, so the last word of a complete
line is always full.

Packed-pixel video is streamed at the source's pixel rate, with SKP between
pixels. At most eight packed-pixel payload characters (four pixels) may arrive
in one link clock, counted over all packets in that clock. If more arrive,
the pixel that holds the ninth character, the pixels after it in that clock
and all later pixels of that line are dropped. A line start costs five
characters (SOP, three header characters and the previous packet's EOP), so
a source that keeps four pixels in every clock across a line start sends the
new header in the spare characters of the last clocks of the previous line. Packetized 24-bit video can
carry at most ten characters (3.33 pixels) in a clock and never overflows this
way.

2.6 Data-island packets
-----------------------

A data-island packet's 31 bytes are the HDMI packet header HB0 to HB2 and the
four subpackets, PB0 to PB6 being subpacket 0, PB7 to PB13 subpacket 1 and so
on. The block adds the BCH parity. At most six data-island packets may arrive
in any 64 consecutive link clocks. Packets are stored in the order received
and sent in that order, one island at a time (section 5.3).

3 eCBUS and registers
=====================

3.1 Slot frame
--------------

eCBUS carries one character in every link clock in which ecbus_valid is 1.
Valid characters form frames of 25 slots. Slot 0 holds the sync character
K28.5 (ecbus_k = 1, BCh), slot 1 the command channel and slots 2 to 24 the
burst channel. In a channel slot, a character with ecbus_k = 0 is a byte of
that channel, K28.1 (3Ch) is an empty slot, K27.7 (FBh) is a start of burst in
a burst slot, and any other K code is a protocol error in that channel.

The unit is unlocked after reset. A K28.5 while unlocked makes that character
slot 0 and locks the unit. While locked, the character in slot 0 must be
K28.5; anything else unlocks the unit, and a K28.5 in any other slot unlocks
it and relocks with that character as slot 0. Sync loss discards a partly
received command and a burst whose checksum has not yet been received.

3.2 Command channel
-------------------

A command is three bytes in successive command slots (empty slots between
them are allowed): 60h, the register address and the data. A first byte other
than 60h is ignored. A protocol error or sync loss discards a partly received
command. A complete command writes the register at once.

3.3 Burst channel
-----------------

A burst starts with K27.7, followed by the bytes ADDR, COUNT, COUNT data
bytes and CHECK. COUNT is 1 to 16. The sum of ADDR, COUNT, the data bytes and
CHECK is 0 modulo 256. Empty slots are skipped and a burst may span frames.
When CHECK is right, the data bytes are written to registers ADDR, ADDR + 1
and on, in order, one write per link clock, with the address wrapping at FFh.
A wrong CHECK, a COUNT of 0 or over 16, a protocol error, a new K27.7 before
CHECK, or sync loss before CHECK discards the whole burst, and nothing of it
is written.

3.4 Register writes that meet
-----------------------------

The registers take one write per link clock. A command write is ready in the
clock after its data byte arrives, and a burst's first write two clocks after
its CHECK arrives, so a command whose data byte arrives k clocks after CHECK
meets the burst's write k - 1 (the first write being write 0). When a command
write and a burst write are ready in the same clock, the command write is
applied first and the burst write one clock later, and the rest of the burst
follows. On one register, the burst's value is therefore the one that
remains. Writes to addresses that hold no register are ignored.

3.5 Register map
----------------

Every register is 8 bits wide, written only, and reset by link_rst_n. Fields
wider than 8 bits are little-endian over consecutive addresses, and bits above
a field's width are ignored. The reset values describe 3840 x 2160 at 30 Hz.
Horizontal values are in pixels and must be even; vertical values are in
lines.

=======  ==============  =====  ===========  ==============================================
Address  Name            Bits   Reset        Function
=======  ==============  =====  ===========  ==============================================
00h      COMMIT          -      -            any write commits the configuration
01h      CONTROL         3      07h          bit 0 data islands on, bit 1 HSYNC active
                                             high, bit 2 VSYNC active high
02h      H_ACTIVE        13     3840         active pixels per line, a multiple of 4
04h      H_FRONT         13     176          horizontal front porch
06h      H_SYNC          13     88           horizontal sync width
08h      H_BACK          13     296          horizontal back porch
0Ah      V_ACTIVE        13     2160         active lines
0Ch      V_FRONT         13     8            vertical front porch
0Eh      V_SYNC          13     10           vertical sync width
10h      V_BACK          13     72           vertical back porch
12h      FILL_COLOR      24     000000h      blank fill pixel, channel 0 in bits 7:0
15h      PLL_NOMINAL     24     7,425,000    nominal pixel frequency, 10 Hz units
18h      SET_POINT       10     400          fill set point, words
1Ah      LOOP_GAIN       8      64h          bits 3:0 KP_SHIFT, bits 7:4 KI_SHIFT
1Bh      SETTLE          16     64           PLL settle time, units of 256 pixel clocks
1Dh      ACQ_LAG         13     1024         acquisition lag, characters, even, at least 10
1Fh      ISLAND_POS      13     16           island start after active video, characters
21h      ISLAND_MAX      2      2            packets per island, 0 to 3
=======  ==============  =====  ===========  ==============================================

Registers take effect in the pixel domain only through a commit (section
4.3).

4 Clock domains and resets
==========================

4.1 Link state
--------------

The link side is running when the deskew unit is locked and the pixel side
has acknowledged the last time the link stopped. The running state goes to the
pixel side through a two-stage synchronizer and comes back through another.
After a link reset, or whenever lock is lost, the link side stops and stays
stopped until the pixel side has been seen to record the stop (or the pixel
domain is in reset). After a link reset or a pixel reset it also waits for
the pixel side's acknowledge of the reset (section 5.3). The pixel side gives
it five pixel clocks after a link reset is asserted or after the pixel domain
leaves reset, whichever is later, and it reaches the link side through a
three-stage synchronizer. A link reset of any length is therefore always seen
by the pixel side, at any pixel clock.

While the link side is stopped, nothing is written to the line buffer, only
the packets already in the staging FIFO are written to the packet buffer, and
the pixel side neither reads the write pointers nor takes line or frame
markers.

4.2 Line buffer
---------------

The line buffer holds 1,024 words of four pixels. The writer writes one word
per link clock at most, at consecutive addresses, and marks the first word of
every line and of every frame with a marker that holds its address. A line
that ends before its first whole word has no marker. The reader starts every
active output line at the address of the most recent line marker, and reads
only words below the synchronized write pointer. The read pointer that goes
back to the writer is the address of the next word to be read.

========================  ======================================================
Case                      Outcome
========================  ======================================================
Buffer full               a word that would overwrite a word not yet read is
                          dropped with the rest of its line
Word not yet written      underflow: the rest of that output line is sent in
                          FILL_COLOR
No new line marker        an output line for which no line marker has arrived
                          since the previous active line is sent in FILL_COLOR
Both ports, one address   the read returns the old word: the reader never reads
                          a word at or past the synchronized write pointer
========================  ======================================================

The write pointer reaches the pixel side through three-stage synchronizers,
one stage more than the link state's, so a pointer change caused by a link
reset never arrives before the stop it belongs to. The markers are held with
their address and announced by a toggle, also through three stages.

4.3 Configuration transfer
--------------------------

A write to COMMIT copies all registers into a transfer register in the link
domain, which has no reset, and requests the transfer. The pixel side takes
the transfer register at the end of the current output frame, or at once if
no configuration is applied yet, and acknowledges. A commit made while a
transfer is open is sent after the acknowledge. A link reset ends an open
request without a transfer, and a request is never raised while the link
domain is in reset, so the pixel side's configuration changes only on a
commit.

When the pixel domain leaves reset, its configuration is empty and the link
side sends its transfer register again, if a commit has been made since the
last link reset. If a transfer was open when the pixel domain was reset, the
pixel side takes it on leaving reset and then takes the resent copy as well,
so the same configuration is applied twice and the output resynchronizes
twice. A commit waiting behind that transfer, or one that lands before the
resend starts, is sent in place of the resent copy or after it, which is free;
either way the newest commit is applied last. Until a configuration is
applied, the TMDS outputs send the control character of {C1, C0} = 00 on all
channels.

The handshake relies on the pixel clock never being faster than 74.25 MHz.

4.4 Frame lock
--------------

Applying a configuration drops frame lock. The frequency loop then sends the
configuration's PLL_NOMINAL word with a toggle and waits SETTLE x 256 pixel
clocks. The timing generator meanwhile sends the configured timing, starting
on the last line of a frame's vertical blanking so that the first active line
has its preamble and guard band, with FILL_COLOR in the active area. Taken at
the end of a frame, the configured timing starts with its own last blanking
line right after the old frame's last line. After the wait, and once the link
side is running, the first frame marker that arrives restarts the output
timing: the output's first active line of the frame begins ACQ_LAG characters
later, which must leave room for its video preamble and guard band (section
5.1). Where ACQ_LAG exceeds a line, the part beyond one line lengthens the
last blanking line, at its sync levels and with no toggle at its start. The
output frame is then locked to the input frame, and the TV sees one
resynchronization.

Lock is lost when the link side stops (a link reset, or lane or deskew lock
lost), when a configuration is applied, and at a pixel reset. While unlocked
the output keeps its timing and sends FILL_COLOR in the active area.

4.5 Frequency loop
------------------

The frequency word requests the pixel frequency in units of 10 Hz. At the
start of each active output line, while locked, the fill (the synchronized
write pointer less the address of the newest line marker that has arrived) is
compared with SET_POINT, and the word becomes

    PLL_NOMINAL + (error << KP_SHIFT) + (integral >> KI_SHIFT)

where error = fill - SET_POINT and the integral is the sum of the errors since
the configuration was applied, this line's error included, held within
-8,388,608 and 8,388,607 (24 bits, two's complement). The shift >> is
arithmetic and rounds toward minus infinity, and a word below 0 or above
FFFFFFh is sent as 0 or FFFFFFh. A line for which no new line marker has
arrived takes no sample.

While locked, the word is sent with a toggle at the start of every output
line. The toggle at a line's start carries the word of the previous active
line's sample, or the held word if that line took none, so blanking lines
after the first repeat the held word. Two toggles are always at least 64 pixel
clocks apart. Where lines are shorter than 64 pixel clocks, a line's toggle
waits until 64 clocks after the previous one, so not every line has its own. A
toggle that the 64-clock rule delays carries the newest word computed by then.
A toggle that announces a configuration and that the rule delays carries the
PLL_NOMINAL of the configuration applied by then. While unlocked, the word and
the integral are held and nothing is sent. After a pixel reset, the
announcement of the default word goes first, and the word of a configuration
applied meanwhile follows 64 pixel clocks later.

4.6 Resets
----------

Each domain's reset is asserted asynchronously and released on the second
clock edge of that domain. No port accepts a transfer while the logic behind
it is in reset. The effect of a reset of one domain alone on the others is
given below.

==========  ==============================================================
Reset       Effect
==========  ==============================================================
link_rst_n  Lane alignment, deskew, the packets in the staging FIFO and the
            packet buffer, eCBUS state and registers are cleared. The link
            side stops (section 4.1), so the pixel side loses frame lock,
            keeps its timing and configuration, sends FILL_COLOR in the
            active area and holds the frequency word. The transfer register
            keeps its contents. The bypass is not affected.
pix_rst_n   The pixel configuration is cleared and the TMDS outputs send
            control characters until it is sent again (section 4.3). The
            frequency word returns to 7,425,000 with the toggle at 0, and 64
            pixel clocks after the reset ends the toggle changes once to
            announce it. The link side drops data-island packets until the
            pixel side runs again, and video until then and a new frame
            start. Packets waiting in the staging FIFO and the packet buffer
            are dropped. The bypass is not affected.
byp_rst_n   Both bypass valid bits clear, so byp_out_valid is 0 two byp_clk
            edges after the reset is asserted at the latest. The other
            domains are not affected.
==========  ==============================================================

In the first clock after a reset ends, a port takes its input as it would at
any other time: a lane word, an eCBUS character or a bypass word in that clock
is taken.

5 Pixel side
============

5.1 Output timing
-----------------

Each output line starts with H_ACTIVE active pixels, followed by the front
porch, the sync pulse and the back porch. Each frame starts with V_ACTIVE
active lines, followed by the vertical front porch, sync and back porch. VSYNC
changes with the first character of a line. The block emits four characters
per pixel clock on each channel, so a line whose length is not a multiple of
four starts at character 2 of a clock; such lines alternate between phase 0
and phase 2. Horizontal values are even, so no other phase occurs.

The control periods, preambles, guard bands and data islands follow the HDMI
1.4 specification, section 5.2. Every video period is preceded by an eight
character video preamble and a two character video guard band, which lie in
the back porch.

5.2 Video
---------

Active pixels come from the line buffer while locked, and are FILL_COLOR
while unlocked or after an underflow. Channel 0 carries bits 7:0 of each
pixel, channel 1 bits 15:8 and channel 2 bits 23:16.

5.3 Data islands
----------------

With CONTROL bit 0 set, every line carries at most one data island, whose
preamble starts ISLAND_POS characters after the end of the active video. The
island holds the stored packets, in order, up to ISLAND_MAX of them (none if
the packet buffer is empty or ISLAND_MAX is 0). Each packet takes 32
characters, with a two character guard band before and after the island, as
the HDMI 1.4 specification, section 5.2.3, describes. The island, its preamble
and guard bands must fit in the horizontal blanking before the video preamble.
Channel 0 carries HSYNC and VSYNC in TERC4 bits 0 and 1 throughout. An island
under way when a configuration is applied or a frame marker restarts the
output timing (section 4.4) is cut, its unfinished packet is sent whole later,
and the first island after such a restart may hold fewer packets than are
stored. The first line of an applied timing may carry no island where
H_ACTIVE + ISLAND_POS is less than 12.

The packet buffer holds 64 packets and its staging FIFO four more, so 68
packets can wait. A data-island packet that arrives while both are full is
dropped. Packets that arrive while CONTROL bit 0 is clear are stored and sent
once it is set. Stored packets are kept while the link side is stopped. After
a link reset, an island already under way when the pixel side sees the reset
(two pixel clocks after it is asserted) may finish its packets, and no other
packet received before the reset is sent. A packet received after the link
side runs again is stored as at any other time. An empty buffer gives an
island-free line.

5.4 PLL word
------------

pll_freq_word changes only in the clock in which pll_freq_toggle changes, and
is then held until the next change, which comes no sooner than 64 pixel clocks
later and normally once per line.

6 Bypass
========

A word on byp_in_data with byp_in_valid set leaves on byp_out_data with
byp_out_valid set exactly two byp_clk edges later. byp_out_valid is 1 for one
clock for each input word. While byp_out_valid is 0, byp_out_data holds the
last word sent, or the word whose valid bit byp_rst_n cleared.

7 Single-port derivative
========================

The single-port derivative (level mhb_core_sp, block specification,
section 15) has the ports, registers, link protocol and reset effects given
above, with the differences in the table below. Its line buffer is read
through a request FIFO and a return FIFO on the link clock, and the video
path takes each word D = 13 pixel clocks after the reader decides it, where
release 1.3 takes it three clocks after.

====================  =========================================================
Item                  Single-port derivative
====================  =========================================================
TMDS characters       those of release 1.3 ten pixel clocks later, the whole
                      character stream alike (control periods, islands, guard
                      bands and video)
Other outputs         pll_freq_word, pll_freq_toggle, byp_out_data,
                      byp_out_valid and scan_out as in release 1.3, cycle for
                      cycle; the fill that the frequency loop samples is taken
                      at the same instant from the same write pointer
Buffer full           the writer sees a word's space up to D pixel clocks
                      later, because a word is released only once its data
                      has been taken, so a line can be dropped where release
                      1.3 kept it while the buffer is within about D words of
                      full
link_rst_n            up to D + 3 words already decided are lost and their
                      slots show FILL_COLOR, until frame lock is lost as in
                      section 4.6
pix_rst_n             as in section 4.6; the words in flight on the link side
                      are dropped with the pixel side's state, and the ten
                      clocks of characters that release 1.3 sends just
                      before the reset are not sent
Both ports, one       not applicable: one port, and a word that the write
address               pointer counts is read from the holding register while
                      it is not yet in a macro
====================  =========================================================
