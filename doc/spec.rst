============================
mhb_core block specification
============================

1 Design
========

mhb_core is the MHL-to-HDMI bridge core of a phone-to-TV adapter chip on IHP
SG13G2. It takes MHL 3 video from a phone over two link lanes and drives the
HDMI 1.4 input of a TV.

Each lane arrives from the receive PHY at 6 Gbps as one 50-bit word per link
clock (120 MHz). Per lane, the block finds the 10-bit character boundaries,
decodes 8b/10b and deskews the lane against the other. The link layer frames
packets, checks their headers and unpacks packed-pixel and packetized video
into 96-bit words of four 24-bit pixels, which are written into a line buffer
of six two-port SRAMs. Audio and InfoFrame packets go to a seventh SRAM. In the
pixel domain the block rebuilds HDMI timing and emits four TMDS or TERC4
characters per lane per pixel clock. A loop steered by the line buffer's fill
sends a 24-bit frequency word to the chip's fractional-N PLL once per line, so
that the pixel clock tracks the incoming video. Configuration arrives in-band
over eCBUS as register writes. An independent 120-bit HDMI bypass bus crosses
the block from north to south through exactly two register stages.

The block is implemented flat, as one level named mhb_core. The ports,
registers and link protocol are specified in the mhb_core interface
specification; this document gives the structure, clocking, budgets and
floorplan.

2 Clocks, resets and modes
==========================

The three clocks are mutually asynchronous, and each enters on its own port
and has its own tree.

=========  ===========  ==============================  ================  ============
Clock      Period       Frequency                       Source            Entry
=========  ===========  ==============================  ================  ============
link_clk   8.333 ns     120 MHz (6 Gbps, 50-bit words)  RX PHY            north centre
pix_clk    13.468 ns    74.25 MHz, highest (4K30)       fractional-N PLL  south centre
byp_clk    6.734 ns     148.5 MHz                       HDMI receive PHY  north, east end
=========  ===========  ==============================  ================  ============

pix_clk enters at the south centre beside the TMDS pins that it times, because
a west entry would need over 2.3 mm of tree to reach the east macros against
the 2.7 ns insertion limit.

Each domain has an active-low reset on the west edge. Assertion is
asynchronous, and release is synchronized by a two-flop reset synchronizer in
the domain, which test_mode bypasses. What a reset of each domain does to the
other two is given in the interface specification, section 4.6.

Two sign-off modes exist. In mode func, test_mode and scan_en are 0. In mode
shift, test_mode and scan_en are 1 and all three clocks run at 40 ns (25 MHz)
from the tester through the same ports.

3 Units
=======

Data flows from north to south, from the link domain through the line buffer
into the pixel domain. The table gives each unit with the plan's cell
estimate at DESKEW_DEPTH = 16, before scan insertion.

======================  ===============  =====  ===========================================  ==========
Unit                    Module           Clock  Function                                     Est. cells
======================  ===============  =====  ===========================================  ==========
Lane receiver (x2)      mhb_lane_rx      link   comma search over ten offsets of a 59-bit    2 x 1,600
                                                window, barrel shift, five 8b/10b decoders
Lane deskew             mhb_deskew       link   FIFO of DESKEW_DEPTH words per lane, marker  4,500
                                                search, character-granular realignment
Link layer              mhb_link_rx      link   framing over ten characters per clock,       5,500
                                                header CRC, video unpacking, packet staging
Line-buffer write       mhb_lb_wr        link   write address and bank, Gray pointer,        500
                                                overflow, markers, link state
eCBUS unit              mhb_ecbus        link   slot lock, command and burst parsers,        1,500
                                                checksum, write arbitration
Register file           mhb_regs         link   configuration registers                      1,500
Configuration transfer  mhb_cfg_sync     both   transfer register and queued copy,           700
                                                handshake, pixel shadow
Line-buffer read        mhb_lb_rd        pix    read address, synchronized pointers, fill,   500
                                                underflow
Timing generator        mhb_timing       pix    character-granular counters, phase 0 or 2,   1,400
                                                frame acquisition, periods and windows
Data-island builder     mhb_island       pix    packet prefetch, BCH parity, TERC4 bits      2,000
Video path              mhb_video        pix    word to pixels, two-pixel rotation, fill     1,500
TMDS encoder (x3)       mhb_tmds_enc     pix    four characters per clock, disparity loop    3 x 1,000
Frequency loop          mhb_freq_loop    pix    fill error, P and I terms, word per line     700
Bypass pipeline         mhb_bypass       byp    two 121-bit stages, data gated by valid      400
Wrappers                mhb_sram_2p,     any    kit cells and synchronizers                  300
                        mhb_clock_gate,
                        mhb_sync,
                        mhb_reset_sync
======================  ===============  =====  ===========================================  ==========

DESKEW_DEPTH is the sizing parameter. It sets the tolerated lane skew, never
the throughput, and is chosen between 8 and 24 to bring the logic cell count
(buffers and tie cells aside) nearest the planned 30,000. The first synthesis
of the complete RTL gave 27,478 logic cells at depth 16 and 28,809 at depth
24, about 165 cells per step of depth, so the depth is 24 and the tolerated
skew 110 characters. Depth 24 still falls short of 30,000, so the planned
size is corrected to 29,000 logic cells, and nothing is added to reach the
old figure.

Deskew lock. From release 1.3 the deskew unit keeps lock through a lone
unmatched marker (interface specification, section 2.3). Beside the lock
register it holds one register, strike, which records an unmatched marker
that did not lose lock. In each link clock the five output slots are taken in
order: an unmatched marker with strike set loses lock, an unmatched marker
sets strike, and a matched pair clears it. strike is cleared whenever the
output is not ready, and so at every gain of lock, and by the link reset. The
unit's marker compare already exists for the old rule, so the change is one
register and about 21 gates on the compare's outputs. Release 1.2 lost lock
at the first unmatched marker and had no such register. Release 1.3's level
is laid out from its own synthesis of the changed RTL (section 13).

4 Rates
=======

A 4K30 line has 3,840 active pixels in a total of 4,400, and a frame 2,250
lines, so the pixel rate is 297 MHz and the pixel clock, at four pixels per
clock, is 74.25 MHz. The line period is 14.81 us.

Two lanes of 6 Gbps carry 9.6 Gbps after 8b/10b, which is ten characters per
link clock. Packetized 24-bit video needs 891 MB/s at 4K30 against 1,200 MB/s
available. A video packet whose payload fills all ten characters of a link
word carries 3.33 pixels, or 0.833 of a buffer word. Packed-pixel video is
streamed at the source's pixel rate, 2.475 pixels per link clock at 4K30, and
the link protocol allows at most four pixels (eight characters) in one link
clock. The write port therefore never needs back-pressure, and it must write
one word in every link clock at that limit. The workload measures this as
bench_lb_words_per_kcycle, whose specified minimum is 1,000.

5 Memories
==========

All seven memories are RM_IHPSG13_2P_512x32_c2_bm_bist behind mhb_sram_2p.
Port A writes on link_clk and port B reads on pix_clk. A_DLY and B_DLY are
tied to 1, the BIST enables to 0 and the bit masks to 1.

==========================  ===================================  ==========================================
Instance                    Use                                  Mapping
==========================  ===================================  ==========================================
u_lb_mem_0 to u_lb_mem_5    line buffer, 1,024 words of 96 bits  bank = address bit 9; macro k holds slice
                            (4,096 pixels)                       k mod 3 of bank k div 3
u_pkt_mem                   audio and InfoFrame packets          64 slots of 8 words: header word, then
                                                                 28 subpacket bytes
==========================  ===================================  ==========================================

One 4K line is 960 words, so the buffer holds one line and 64 words of slack.
The read clock-to-output is 6.62 ns at the slow corner, so every read is
registered in the pixel domain right after the macro, with the 2:1 bank
multiplexer as the only logic before that register.

A staging FIFO of four packets (32 words) sits ahead of u_pkt_mem. The link
delivers a 31-byte packet in about 3.4 link clocks, and the SRAM takes its
eight words in eight, so a run of six back-to-back packets leaves up to 28
words waiting. The interface specification limits the link to six packets in
any 64 link clocks, which the FIFO absorbs.

6 Line-buffer margins
=====================

The frequency loop holds the lag L between the start of an input line and the
start of the corresponding output line. The fill sampled at the output line's
start is the number of words of the input line already written, w x L, where
w is the write rate. The reader takes 74.25 words/us and needs 12.93 us for a
line.

The worst build-up comes with full-payload bursts. At the end of an input
line the buffer holds C = 960 - 74.25 (T - L) words, where T is the time the
line takes to arrive, plus what remains of the previous output line when
L is under 1.87 us.

==========================  ============  ======  =============  =================
Burst                       w (words/us)  T (us)  C at L = 0     L for C = 1,024
==========================  ============  ======  =============  =================
24-bit, full payload        100           9.60    386            10.46 us
Packed pixel, 4 per clock   120           8.00    366 + 139      8.86 us
Packed pixel, pixel rate    74.25         12.93   139            13.8 us
==========================  ============  ======  =============  =================

No burst can underflow for L of zero or more, because no input is slower than
the reader. The default SET_POINT of 400 words gives L = 4.0, 3.3 and 5.4 us
for the three bursts, inside the safe window of 0 to 8.86 us for every one of
them. The default acquisition lag of 1,024 characters (3.45 us at 74.25 MHz)
starts the loop near that point.

7 Clock-domain crossings
========================

Every crossing uses mhb_sync and is listed in the sign-off configuration.

=========  =========  ============================================  ===================================
From       To         Signal                                        Scheme
=========  =========  ============================================  ===================================
link       pix        line-buffer and packet write pointers         Gray, three stages
pix        link       line-buffer and packet read pointers          Gray, two stages
link       pix        line and frame markers                        toggle, three stages; held 11-bit
                                                                    address qualified by it
link       pix        link running state                            two stages
link       pix        packet buffer emptied by a link or pixel      two stages
                      reset
pix        link       acknowledge of that reset                     three stages
pix        link       echo of the link running state                two stages, reset value 1
pix        link       pixel domain out of reset                     two stages
link       pix        configuration request                         two stages (four-phase handshake)
link       pix        configuration transfer register               qualified by the request
pix        link       configuration acknowledge                     two stages
pins       each       link_rst_n, pix_rst_n, byp_rst_n              reset synchronizer, bypassed in
                                                                    test_mode
=========  =========  ============================================  ===================================

A marker holds the whole 11-bit write pointer of its line's first word,
which the writer keeps until the next line starts. The reader takes it
unchanged when the toggle arrives, however far it then leads the
synchronized write pointer, so the marker is right at any pixel clock.

The link running state needs the echo because a short link reset can fall
wholly between two edges of a slow pixel clock. After a link reset, or when
lane or deskew lock is lost, the link side stays stopped until the echo shows
that the pixel side has seen the stop. The pointers have one synchronizer
stage more than the running state, so a pointer change caused by a link reset
never reaches the pixel side before the stop. The island builder receives the
running state through a register of the line-buffer reader, so it takes the
packet write pointer through one more register as well.

A stop without a reset leaves both packet pointers where they are. The
staging FIFO keeps draining into the buffer, one step of the write pointer
per packet, so that its packets neither wait for the link side to run again
nor fill it when the link side does. Only a pixel reset or a link reset
empties it. The island builder holds the last write pointer that it saw
while the link side ran, keeps fetching and sending the packets below it
during the stop, and takes the new write pointer once the link side runs.

A link reset or a pixel reset sets the link side's rebase flag, which holds
until the pixel side acknowledges it. Meanwhile the link side sets its packet
write pointer to the read pointer that it receives, and does not run. In the
first clock that sees the flag, the island builder moves its stored pointer
past every packet that an island may already have counted (those in its two
entries or on their way there, and the next one when both are full) and sends
that as its read pointer, so the link side's emptied buffer starts there. It
offers no island from then on, and the stored pointer holds. An island that
the timing generator counted before takes at most six clocks to start, so
after 15 clocks, and once no island and no fetch is under way, the island
builder moves its fetch and send pointers to the stored pointer, which drops
every packet left from before the reset. After a pixel reset all three
pointers are 0, and the buffer starts at slot 0. The acknowledge follows the
flag three clocks late, one clock after the read pointer, and the link side
synchronizes it in three stages, one more than the read pointer, so the
pointer that it takes in its last rebase clock is the one sent. The link side
then starts at that slot with the buffer empty, and a later packet is written
as soon as the link side runs. A second link reset soon after the first can
meet an acknowledge left over from it, but the flush outlasts that
acknowledge's round trip, so the read pointer is still the one sent and the
start slot is the same. The reset handling is the only move in which the
packet read pointer changes by more than one step, and the link side writes
nothing until it has taken the new pointer.

8 Timing budgets
================

The budgets below are at the slow corner (1.08 V, 125 C), with 5% derates and
a setup uncertainty of 3% of each period (0.250, 0.405 and 0.203 ns).

====================================  ===================  ================================================
Path                                  Available            Plan
====================================  ===================  ================================================
lane pin to first register            4.78 ns              raw capture register near the pins
eCBUS pin to first register           3.88 ns              raw capture register near the pins
line-buffer write register to SRAM    8.08 ns less setup   registers in the north band, buffered wires of
                                      (up to 0.97 ns)      up to 1.6 mm
SRAM read to first pixel register     13.06 ns less 6.62   bank multiplexer only, register in the channel
                                      ns clock-to-output
TMDS disparity loop                   13.06 ns for four    counts and both deltas one stage earlier; the
                                      characters           loop holds the sign and zero tests, a select and
                                                           a 5-bit add per character
bypass pin to stage 1                 3.53 ns              stage 1 within 250 um of the north pins
bypass stage 1 to stage 2             6.53 ns less         about 2 mm of buffered Metal4 in the corridor
                                      clock-to-output and
                                      setup
bypass stage 2 to pin                 3.13 ns              stage 2 within 250 um of the south pins
TMDS register to pin                  7.66 ns              output registers in the south band
PLL register to pin                   6.36 ns              output registers at the west edge
====================================  ===================  ================================================

Hold is checked at the slow and fast corners with 50 ps of uncertainty. SRAM
inputs need up to 1.03 ns of hold at the slow corner and 0.40 ns at the fast
corner, so hold is repaired near the macro pins at both corners.

9 Floorplan
===========

Utilization is the area of the standard cells, as placed with scan flops
before clock-tree synthesis and repair, plus the macro area, over the core
area. The outline is a rectangle of width to height 1:1.25 at 48%
utilization, fixed at RTL freeze. The plan's first estimate is 0.62 mm2 of
cells and 1.05 mm2 of macros (7 x 685.49 x 219.77 um), so the core is about
1,665 by 2,085 um and the die, with a 10 um margin, about 1,685 by 2,105 um.

The outline was fixed at the RTL freeze of release 1.0 (commit 4e80886),
whose netlist had 0.77 mm2 of cells with scan flops; the tie cells and
repair buffers of placement add 7.5%, so the outline is a core of 1,772.16
by 2,215.08 um and a die of 1,792.32 by 2,237.76 um (4.011 mm2). Later RTL
changes keep it. The floorplan check measures 49.2% utilization at
placement on layout L15, release 1.2's level (0.88 mm2 of cells with the
spare modules).

The macros' signal pins all lie on the bottom edge, on Metal2. They are used
in R0 or MX only, in two columns: the west column flush with the core's west
edge, and the east column ending at the bypass corridor. The rows run from
north to south as follows, in core coordinates.

============  ===============  ==========================================================
Region        y (um)           Contents
============  ===============  ==========================================================
North band    1,565 to 2,085   lane receivers under the lane pins, deskew, link layer,
                               eCBUS unit and registers at the west end, line-buffer writer
                               above the centre channel
Row A         1,345 to 1,565   u_lb_mem 0 (west) and 3 (east), R0, pins facing channel AB
Channel AB    1,275 to 1,345   write and read logic of rows A and B
Row B         1,055 to 1,275   u_lb_mem 1 and 4, MX, pins facing channel AB
Row C         815 to 1,035     u_lb_mem 2 and 5, R0, pins facing channel C
Channel C     745 to 815       write and read logic of row C and of the packet buffer
Packet row    525 to 745       u_pkt_mem (west), MX, pins facing channel C
South band    0 to 525         line-buffer reader, video path, timing generator, island
                               builder, TMDS encoders under the TMDS pins, frequency loop
                               near the PLL pins
============  ===============  ==========================================================

The centre channel between the columns is about 190 um wide, or about 400
Metal4 tracks. No Metal2 or Metal4 track crosses an SRAM, so between y = 525
and 1,565 um every vertical signal and clock trunk uses the centre channel or
the corridor. The bypass corridor is 100 um wide along the east edge for the
full height, and no macro enters it. A placement region holds the bypass cells
there, with stage 1 in the north 250 um and stage 2 in the south 250 um,
because a stage of 121 padded scan flops with its port and clock buffers
fills about 145 um of corridor.

The grid is Metal1 rails with Metal5 and TopMetal1 straps, which are also the
block's supply pins. Metal5 straps cross the macros to reach their Metal4
supply pins, and lie between the reserved tracks, so each is at most 1.0 um
wide. A row is nine Metal5 tracks and the reserved pattern repeats every four,
so the grid script builds the via stacks with a jog of at most 0.84 um on
Metal2 or Metal4, so that every Metal5 landing falls between reserved tracks
and every rail reaches TopMetal1. TopMetal2 belongs to the chip. Static IR
drop is at most 3% on each rail.

Spare cells
-----------

The layout carries spare modules in the base layers, so that a small
functional or timing fix found after the masks are made changes only metal
and via layers. A module is fourteen cells, all of masters that the netlist
already uses:

=================  =====  ===================================================
Master             Count  Use in a fix
=================  =====  ===================================================
sg13g2_nand2_1     2      any two-input function, with the inverters
sg13g2_nor2_1      2      any two-input function, with the inverters
sg13g2_inv_1       2      polarity, or a small delay
sg13g2_a21oi_1     1      and-or-invert, a gated select or enable
sg13g2_mux2_2      1      a select, or a hold path for a register
sg13g2_xor2_1      1      parity, compare or an inverted control
sg13g2_buf_4       1      a long or heavy net, or a hold delay
sg13g2_sdfrbpq_1   1      a register, the design's scan flop with reset
sg13g2_tiehi       1      ties of the module's inputs
sg13g2_tielo       2      ties of the module's inputs
=================  =====  ===================================================

The mix is sized for a fix of one to three registers and a few tens of gates
in any unit: such a fix draws on the two or three modules nearest the logic
that it changes, and every register of the design has a module of its own
clock within 200 um (Manhattan distance, to the mean position of the
module's cells).

Count and spread. Modules are placed over the standard-cell area of each
clock domain, where its registers are: link_clk over the north band, the
centre channel and the link logic that reaches into the south band;
pix_clk over the south band and the read registers in the centre channel;
byp_clk over the two ends of the bypass corridor and its reset synchronizer.
The count per domain follows from the distance rule over the domain's
registers, and so from the domain's logic. A trial insertion on the placement
of release 1.1, before any layout, needed 39 link, 18 pixel and 3 bypass
modules (60, or 840 cells) with the modules aimed 10 um inside the distance;
in layout that left one register 201.3 um from its module after
legalization, so the modules are aimed 20 um inside. Layout L15 has 48 link,
21 pixel and 2 bypass modules: 71 modules, 994 cells, 3.4% of the 29,465
logic cells (781 gates and flops without the ties, 2.7%). The distance rule
needs this count, a little above 3% with the ties, and the rule is kept.
Largest distance in L15: 180.3 um (link), 179.5 um (pixel), 163.5 um
(bypass), after routing and fill.

=========================  =========  ========  ========
Region                     link_clk   pix_clk   byp_clk
=========================  =========  ========  ========
North band                 26         0         0
Centre and row channels    15         4         0
South band                 7          17        0
Bypass corridor            0          0         2
=========================  =========  ========  ========

The two bypass modules stand in the corridor's stage regions, one at each
end. The link modules of the south band cover link registers that
placement put there beside the pixel logic that reads them, most of them in
the register file and the configuration transfer unit.

Names and ties. Every spare cell's name starts with ``spare_``, then the domain,
the module's number, the cell's kind and its number in the module:
spare_link_07_nand2_1 is the second NAND of link module 7. Each
module has its own tie cells, each tie driving at most eight pins (the
constraints' fanout limit). The flop's reset pin is tied high and its clock,
data, scan data and scan enable pins low, so its clock is low, its reset
inactive and its scan enable off; the gates' inputs fill the high tie and then
go low. Outputs are left open. The gates, the ties and the tie nets are
dont_touch. The spare flop is not dont_touch, since the tree builder stops on
a dont_touch flop, and it is on no scan chain and no clock tree: it is put in
after the chains are stitched and its clock pin is tied.

Placement. The modules go in after detailed placement, once every register
stands in its row (flow/spare_cells_legal.tcl). Global placement leaves some
cells near the west-edge pins over the macros, and legalization moves them
up to 230 um into the nearest free rows, so modules put down at their
earlier places could miss them. The placed cells are locked, and
flow/spare_cells.tcl finds each domain's registers by clock query, counts
them in 10 um buckets, and covers them greedily with modules centred on
buckets that hold registers of the domain, 20 um inside the distance for
legalization. A module whose centre falls in a placement region (the bypass
stages, the read-register fences) joins that region. Detailed placement
then legalizes the spares alone, and the other cells are released. The padding rule
of section 10 applies by master, so the spare flop, the only spare with five
or more signal pins, gets its site on each side, and the project's rule check
counts the padded spares.

The spare check (scripts/check_spares.tcl, make spare-check) reads the
database after placement, the clock tree, routing and fill, and compares it
with the plan that the insertion wrote: every planned spare present, of its
master and with its dont_touch flag, every module with the full mix, every
input tied by its own module's ties, no output or pin reaching other logic or
a clock net, and every register within the distance.

Release 1.3's level (section 13) gets its own modules in the same way, and
none of them is used.

10 Manufacturability rules
==========================

The rules are fixed for the product. A setup script derives them from the
installed kit and only adds restrictions.

==========================================  ==================================================
Rule                                        Implementation
==========================================  ==================================================
Clock nets from the root to the last        layer range for clock trunks at global and
buffer use Metal4 and Metal5 only           detailed routing; after routing, every layout
                                            runs the three edits of flow/eco/ in turn: a
                                            trunk that reaches a pin on a longer jog is
                                            routed again (10_trunk_access.tcl), a tree
                                            cell whose trunk pin still sits beside a
                                            rail's via stack moves along its row
                                            (20_trunk_pins.tcl), and a trunk that crosses
                                            a column of rail stacks below Metal4 away from
                                            its pins is routed again alone, with Metal2
                                            and Metal3 obstructed over the column
                                            (30_trunk_detours.tcl)
Cells with five or more signal pins, scan   placement padding by master, found by query, at
flops included, get one empty site on each  every placement and repair step
side
Every fourth Metal5 track stays empty       routing blockages on those tracks over the whole
                                            block, macros included, and gaps in the LEF
                                            abstract's Metal5 obstruction
Signals use Metal1 to Metal5                maximum routing layer Metal5
==========================================  ==================================================

11 Clock trees and scan
=======================

Each domain has its own tree, with insertion delay at most 2.7 ns and skew at
most 0.6 ns at every corner. link_clk enters at the north centre and pix_clk
at the south centre, so neither tree spans more than about 1.8 mm. The trunk
buffers are up to 800 um apart, not the plan's 200 um: at 200 um a link tree
took 24 levels and 2.63 ns of the 2.7 ns limit once routed, and at 400 um the
pixel tree reached 2.72 ns once the read registers were fenced into the
centre channel, against 1.81 ns at 800 um. The SRAM clock pins are sinks of both trees.
byp_clk enters at the north-east corner, and its trunk runs down the corridor
on Metal4 to a split that balances the stage-1 and stage-2 registers. The
leaf buffers are sg13g2_buf_2, which drive smaller clusters than the buf_4
and buf_8 that the tree builder picks by load, for about a quarter less
clock-tree power at the workload.

Clock gating uses sg13g2_slgcp_1 behind mhb_clock_gate, whose test enable is
scan_en. A register that holds, or whose value is not read, in most cycles
is clocked through a gate whose enable the logic already computes: a valid,
a state, or a character that is not idle. The character pipelines of the
lane receivers, the deskew unit and the link layer load only when the
incoming or the held word carries other characters than COM (in the link
layer, COM, AM or errored ones), so through blanking they hold their last
idle word, which equals the word they would load. The routed block has 174 clock
gates (L15).

The block has full scan in eight chains, stitched by placement after global
placement. Chains 0 to 4 hold link_clk flops, chains 5 and 6 pix_clk flops
and chain 7 byp_clk flops, balanced within each domain, so no chain crosses a
domain and no lockup latch is needed. No chain ends on the first stage of a
synchronizer. In test_mode the reset synchronizers pass the reset pins
through.

12 Verification
===============

A Python reference model follows this specification and the interface
specification, and makes the bench's cases. The self-checking SystemVerilog
testbench is written from the specifications, not from the RTL, and checks
the ports only. Its runs and the review findings that each covers are listed
in the testbench's README and in the design review record.

13 Engineering change of release 1.3
====================================

Release 1.3 changes the deskew lock rule of section 3 and nothing else of
the function. Release 1.2's RTL, testbench, constraints and flow scripts
stay as they are, so make builds release 1.2's level from them, and the
change is kept apart in eco/ as two patches, one for the RTL and one for the
testbench and reference model. make eco-src applies both to a copy of the
sources in build/eco/src, and make eco-bench runs the patched testbench on
the patched RTL.

Release 1.3's level (sign-off configuration mhb_core_eco) is laid out anew
on all layers from its own synthesis of the patched copy, in build/eco, with
release 1.2's outline and flow settings (flow/config.mk), as the compact
derivative of section 14 is laid out in its own outline. Its floorplan,
pins, grid, spare modules, clock trees and scan chains are built as in
sections 9 to 11, under the rules of section 10, and its cells, wiring and
every mask are its own. Every Makefile target runs on it under the prefix
eco-, such as make eco-layout, make eco-views and make signoff-eco.

14 Compact derivative
=====================

The compact derivative, mhb_core_compact, has release 1.3's function (the
RTL with the patch of section 13) in a die of at most 3,000,000 um2, 25%
below the full-size outline. It is laid out anew on all layers from its own
synthesis of the patched RTL, with the flow settings of flow/config_compact.mk,
which take those of the full-size block and replace the outline, the macro
column, the pins and two placement and repair settings. The block's ports,
clocks, modes, constraints and every limit but the outline are those of the
full-size block.

Outline. At width to height 1:1.25, a die of 3,000,000 um2 is at most
1,549.2 um wide. The core is 3,186 sites by 506 rows, 1,529.28 by
1,912.68 um, and with the margins of the full-size block (10.08 um at the
sides, 11.34 um at the top and bottom) the die is 1,549.44 by 1,935.36 um,
or 2,998,724 um2 at 1:1.249. The cells as placed with the spare modules
take 0.86 mm2 and the macros 1.05 mm2, so utilization by the definition of
section 9 is 65.4% (floorplan check on the placed design of layout L17).

Macro column. Two columns of macros and the bypass corridor would take
1,471 um of the 1,529 um core width and leave no centre channel, so the
seven SRAMs stand in one column flush with the core's west edge. Each slice
of the line buffer has its two banks face one channel, and the packet
buffer faces the strip under the column. Rows start on a multiple of four
cell rows, where the reserved Metal5 pattern repeats, and the rows are given
below from north to south in core coordinates.

============  ====================  ==================================================
Region        y (um)                Contents
============  ====================  ==================================================
Top strip     1,882.97 to 1,912.68  cells of the north-west pins
u_lb_mem_0    1,663.20 to 1,882.97  R0, pins facing channel 0
Channel 0     1,595.69 to 1,663.20  slice 0: write registers and read fence
u_lb_mem_3    1,375.92 to 1,595.69  MX, pins facing channel 0
u_lb_mem_1    1,134.00 to 1,353.77  R0, pins facing channel 1
Channel 1     1,066.49 to 1,134.00  slice 1
u_lb_mem_4    846.72 to 1,066.49    MX, pins facing channel 1
u_lb_mem_2    604.80 to 824.57      R0, pins facing channel 2
Channel 2     537.29 to 604.80      slice 2
u_lb_mem_5    317.52 to 537.29      MX, pins facing channel 2
u_pkt_mem     75.60 to 295.37       R0, pins facing the bottom strip
Bottom strip  0 to 75.60            packet-buffer logic and the south-west pins' cells
============  ====================  ==================================================

The column spans x = 0 to 685.49 um of the core. Its back-to-back macros
stand 22.15 um apart, two keep-outs of 10 um on the row grid. The logic
region east of the column is 733.8 um wide from the keep-out to the bypass
corridor, which stays 100 um wide along the east edge with the two bypass
stages fenced into its 250 um ends. Placement puts the lane receivers and the
deskew unit in the north part of the logic region, the link layer and the
eCBUS unit in the middle, and the pixel units (video path, timing generator,
island builder, TMDS encoders and frequency loop) in the south part. Each
channel's 128 read registers are fenced with their bank multiplexers at the
channel's east mouth, 111.4 by 45.4 um at 60% density. The grid,
reserved tracks, padding and trunk rules are those of sections 9 and 10.

Pins. Every edge holds the pins of the full-size block in the same order.
link_clk and pix_clk enter at x = 905.28 um of the die, about 200 um east of
the column, and the eCBUS, lane 0 and TMDS lane 0 pins pack west of them over
the logic region. The bypass buses stay centred on the corridor. The
west-edge pins keep their two groups at the ends of the column: the PLL
word and toggle, pix_rst_n and the ports of scan chains 5 and 6 from 10 um
above the core's south edge, and link_rst_n, byp_rst_n, test_mode, scan_en
and the ports of the other chains ending 10 um below its north edge.

The table below gives the pin groups along the north and south edges, in
microns of the die.

================================  =================  ==========================
Pins                              Edge               x (um)
================================  =================  ==========================
ecbus_data, ecbus_k, ecbus_valid  north              700.80 to 744.00
lane0_word                        north              754.08 to 895.20
link_clk                          north              905.28
lane1_word                        north              915.36 to 1,056.48
byp_in_valid, byp_in_data,        north              1,431.36 to 1,547.52
byp_clk
tmds_ch0                          south              725.28 to 837.60
tmds_ch1, pix_clk in its middle   south              847.68 to 962.88
tmds_ch2                          south              972.96 to 1,085.28
byp_out_valid, byp_out_data       south              1,431.84 to 1,547.04
================================  =================  ==========================

Spare modules. Global placement leaves some cells that connect to the
west-edge pins over the macro column, and legalization moves them up to
230 um into the nearest free rows. The modules go in after detailed
placement as in section 9, and only they are legalized again. The module
mix, names, ties and the distance rule are those of section 9.

Hold into the SRAMs. The full-size repair margin left 0.033 ns of hold at
the fast corner into the packet buffer's address at sign-off, because the
long write nets of the column lose more of the margin to the extracted
wires. The derivative's tree step therefore repairs hold into the SRAMs to
0.15 ns of clock uncertainty at their clock pins (0.05 ns elsewhere), which
adds 71 hold buffers. This is a setting of the flow alone; sign-off times
the block with the constraints of section 8. On layout L17 the worst hold
slack at the fast corner is 0.086 ns, into the packet buffer's write data
(SO20).

15 Single-port derivative
=========================

The single-port derivative, mhb_core_sp, has release 1.3's function at its
ports in a die of at most 2,600,000 um2, 13.3% below the compact derivative
and 35.2% below the full-size outline. Its line buffer holds the same 1,024
words of 96 bits in three single-port RM_IHPSG13_1P_512x64_c2_bm_bist
macros on link_clk, which take 450,309 um2 against 903,900 um2 for the six
two-port macros. A single port has one clock, so the line buffer's
crossing moves out of the macros into a request FIFO, a link-side port
engine and a return FIFO. The sources are release 1.3's patched RTL with
the patch and new modules of sp/ on top (sp/README.rst), built by make
sp-src; the top module is still mhb_core with the same ports. Clocks,
modes, constraints and every limit but the outline are those of the
full-size block.

15.1 Memories
-------------

Macro s holds slice s (bits 32s+31 to 32s) of both words of a row. Row r
holds word 2r in bits 31 to 0 and word 2r+1 in bits 63 to 32, so a word
address w selects row w[9:1] and half w[0]. The three macros share their
address, enable and write controls. The packet buffer is unchanged.

==========================  ==================================  ===========================================
Instance                    Macro                               Use
==========================  ==================================  ===========================================
u_lb_mem_0 to u_lb_mem_2    RM_IHPSG13_1P_512x64_c2_bm_bist,    line buffer, slice s in u_lb_mem_s, one
                            link_clk                            access per link clock, written with masks
u_pkt_mem                   RM_IHPSG13_2P_512x32_c2_bm_bist     packets, as in section 5
==========================  ==================================  ===========================================

The read clock-to-output is 6.42 ns at the slow corner against the link
period of 8.333 ns, so each macro's output goes straight into the port
engine's read register, with no logic before it.

15.2 Line-buffer path
---------------------

The writer keeps release 1.3's pointer, markers, toggles and full check,
and hands each accepted word, with its address, to the port engine in the
clock in which the write pointer counts it. The reader decides the same
words at the same instants as in release 1.3, and each issued address goes
to the link side through the request FIFO.

==============  ============  ============================================================
Unit            Clock         Function
==============  ============  ============================================================
u_lb_port       link_clk      holding register, pending row write, one macro access per
                              clock, kept row, read register, returns in request order
u_lb_req        pix to link   request FIFO, 16 entries of 10 bits, Gray pointers
u_lb_ret        link to pix   return FIFO, 16 entries of 96 bits, Gray pointers
u_lb_take       pix_clk       issue pipeline of D - 1 stages with a ring of the issued
                              addresses, take into the word register, oldest request in
                              flight
u_char_delay    pix_clk       character kind, control and TERC4 inputs of the encoders,
                              delayed by D - 3 clocks
==============  ============  ============================================================

Writes. An even word waits in the holding register for its odd partner,
and the pair is written as one row with every mask bit set, in the clock in
which the partner stands in the writer's word register. A lone even word is
written into its half with the mask after 16 link clocks, and an odd word
whose partner has gone alone is written into its half. The wait is
longer than the shortest round trip of a request (about eight link clocks),
so a reader close behind the writer can meet a held word. Writes come at
most every other clock at the highest write rate of one word per link
clock, and at most two come in a row (a lone even word and then its
partner).

Port. The pending write has the port first. A request for the even word in
the holding register is served from that register, and a request for the
row of the last macro read (the kept row, still in the read register) from
the read register. Both need no access and are served beside a write, while
any other request waits for a clock without one. Every write to the kept
row, whole or masked half, clears it, so a hit never returns data older than
the macro's. At the highest write and read rates the port is busy 0.81 of
the clocks: 0.5 for row writes and 0.31 for reads, since the reader takes
74.25 words/us and every second word hits the kept row. The engine serves
one request per clock and pushes each word into the return FIFO two clocks
after serving it, whatever its source, so the words return in request order.
A request is served only while the return FIFO, counted with the words in
those two stages, has room.

Take. The video path takes each word D = 13 pixel clocks after its issue,
where release 1.3 took it three clocks after. The worst round trip, from the
issue to the word's arrival at the return FIFO's pixel side, counts as two
link clocks of synchronizer and two of writes ahead of the read, one queued
request, three link clocks through the engine and two pixel clocks of
synchronizer: 93.6 ns, or 7.0 pixel clocks at 74.25 MHz. A word must be
seen at the pixel side within 11 pixel clocks of its issue to be taken, and
the comparison bench of tests/sp measured at most 6. The character kind, control and
TERC4 inputs of the encoders are delayed by D - 3 = 10 clocks to match, so
the TMDS characters are release 1.3's, ten pixel clocks later. A take finds
the return FIFO empty only if a word has not returned, and then pops
nothing and shows no word, so no pointer can pass the other. Such a late
word would then be taken one slot late, and every later word with it, until
the next reset of either domain; the take does not realign.

Release to the writer. The pointer that the writer sees moves one word per
pixel clock toward the lowest, counted from itself, of the read pointer, the
oldest request still in the issue pipeline and a pending line marker, and
crosses as an 11-bit Gray pointer as in release 1.3. Words that the reader
skips (the read pointer follows the write pointer while unlocked, and a
lock loss moves it) are released as well. The marker's term keeps the words
from the marker on, at which the next read starts, from being released while
the unlocked read pointer runs past them, so no word is released before its
data has been taken. The writer therefore sees space up to D pixel clocks later than in
release 1.3, so the ports can differ from release 1.3 only while the buffer
is within about D words of full.

15.3 Crossings and resets
-------------------------

Both FIFOs' Gray pointers cross through two-flop mhb_sync synchronizers,
and their entries are read across the domains behind the pointer that shows
them, bounded by the crossing bound of section 8 (constraints/mhb_core_sp.sdc).
The read pointer and markers cross as in section 7.

Two more reset synchronizers, u_lb_link_reset_sync and u_lb_pix_reset_sync,
take link_rst_n AND pix_rst_n, so that a reset of either domain is asserted
at once on both sides of both FIFOs, the holding register and the issue
pipeline, and released through each domain's synchronizer. The table gives
what each reset alone does to the words in flight.

==========  ==================================================================
Reset       Words in flight
==========  ==================================================================
link_rst_n  The issue pipeline's valid bits clear at once, so the words
            issued in the last D - 1 clocks and those issued before the pixel
            side sees the stop (up to D + 3 words) are lost, and their slots
            show FILL_COLOR. Frame lock is then lost as in the interface
            specification, section 4.6.
pix_rst_n   Both FIFOs, the holding register and the pending write are
            emptied, and words that the writer hands over before it stops
            are not written. They belong to lines that the reader never
            reads, because it takes no marker and no word until the link
            side runs again after a new frame start. The character delay
            is cleared with the encoders, so the last ten clocks of
            characters before the reset are not sent.
==========  ==================================================================

The pixel side issues no request while either side is in reset, because the
link state that a request needs stays stopped until both are out of reset.

15.4 Floorplan
--------------

At width to height 1:1.25, a die of 2,600,000 um2 is at most 1,442.2 um
wide. The core is 2,962 sites by 471 rows, 1,421.76 by 1,780.38 um, and
with the margins of the full-size block the die is 1,441.92 by 1,803.06 um,
or 2,599,868 um2 at 1:1.250. The cells as placed with the spare modules take
1.118 mm2 and the macros 0.601 mm2, so utilization by the definition of
section 9 is 67.9% (floorplan check on layout L18's placed design), above
the 64% of the first estimate, which would need a core of about 2.67 mm2.

The four macros stand in one column flush with the core's west edge and
top. The rows are given below from north to south in core coordinates.

============  ====================  ==================================================
Region        y (um)                Contents
============  ====================  ==================================================
u_lb_mem_0    1,587.60 to 1,778.94  R0, pins facing channel A
Channel A     1,491.66 to 1,587.60  read fences of slices 0 and 1, write nets of both
u_lb_mem_1    1,300.32 to 1,491.66  MX, pins facing channel A
u_lb_mem_2    1,088.64 to 1,279.98  R0, pins facing channel B
Channel B     1,021.13 to 1,088.64  read fence of slice 2
u_pkt_mem     801.36 to 1,021.13    R0, pins facing the pixel logic below
============  ====================  ==================================================

The column spans x = 0 to 784.48 um of the core, and the link logic fills
the strip of about 527 um east of it and the north part of the region under
it. The pixel logic fills the south part across the full width, and the
bypass corridor keeps 100 um on the east edge with its two stages fenced
into its ends. Channel A carries the pins of two macros, and at 70 um the
router found 438 nets to enter its mouth over 342 tracks, so it is 100 um
deep. Outside the read fences the channels' rows have a soft placement
blockage, which keeps the port engine's write and copy registers at the
channels' mouths, where they no longer lengthen the link tree. Each macro's
64 read registers are fenced along its pin edge in three rows of the
channel next to the keep-out, with the 1.2 ns that the macro's 6.42 ns
clock-to-output leaves them at the slow corner.

Pins. Every edge holds the pins of the full-size block in the same order,
checked against release 1.2's abstract. link_clk enters the north edge at
x = 1,059.84 um of the die, over the link strip, and pix_clk the south edge
at x = 670.08 um, over the middle of the pixel logic. The west-edge pins
keep their two groups, the north one under the column.

Other settings. The spare modules go in after detailed placement as in
section 9, and hold into the SRAMs is repaired to 0.15 ns of clock
uncertainty at their clock pins, which took the port engine's write data
into u_lb_mem_2 from 0.031 to 0.112 ns of hold at sign-off for 98 more hold
buffers (layouts L12 and L13).
