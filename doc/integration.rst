============================
mhb_core integration notes
============================

1 Design
========

mhb_core is the MHL-to-HDMI bridge core of the adapter chip, delivered as a
flat hard macro on IHP SG13G2. It holds 29,465 logic cells and seven
two-port SRAMs, and runs on three mutually asynchronous clocks: link_clk
(120 MHz), pix_clk (up to 74.25 MHz) and byp_clk (148.5 MHz). Its ports,
registers and protocols are defined in the interface specification, and its
structure and budgets in the block specification. These notes give what the
chip needs to place, connect, clock, power and test the block.

These notes describe release 1.2's level at the release commit given in the
README, and section 12 gives what release 1.3's level changes. The RTL
carries release 1.1's clock gates at the source (174 in the routed netlist)
and the mends of five functional faults listed in the README, and the
block holds 71 spare modules in the base layers (section 11), so that a
small fix after the masks are made changes only metal and via layers.

The layout is L15: the flow with buf_2 leaf buffers in the clock trees, no
repairs kept from timing-driven placement, the spare modules put in after
detailed placement, the three clock-trunk edits of the block
specification, section 10, and repair to a capacitance margin of 20%.
Unless a figure names another source, it comes from SO18, the whole
sign-off run on L15, or from the files that L15 wrote (build/final/). SO18
passed all 31 checks of the design and the layout, and its faults check
caught all twelve planted faults of the project's own checks. The release
run is given in the README.

2 Hand-off views
================

`make views` writes the hand-off views from the routed database of the
layout into build/views/, and `make signoff` builds them before the
sign-off run. The abstract and the timing models are also committed under
views/, and every whole sign-off run holds the committed files to the ones
just built. The views are listed in the table below.

===============================  ==============================================
View                             Content
===============================  ==============================================
mhb_core.gds                     layout with fill, merged with the SRAM layouts
mhb_core.lef                     outline, pins in the order of section 4,
                                 supply pins on TopMetal1, antenna data of
                                 every pin, obstructions that leave the
                                 reserved Metal5 tracks open
mhb_core_func_slow.lib,          timing models of mode func (test_mode and
mhb_core_func_typ.lib,           scan_en at 0) at the slow, typical and fast
mhb_core_func_fast.lib           corners
mhb_core_shift_slow.lib,         timing models of mode shift at the slow and
mhb_core_shift_fast.lib          fast corners
mhb_core.v                       routed netlist with the scan chains stitched,
                                 decap and fill cells left out
mhb_core_slow.spef,              extracted parasitics; the slow and fast files
mhb_core_typ.spef,               scale the capacitance by 1.12 and 0.88, as the
mhb_core_fast.spef               sign-off extraction does
mhb_core_MODE_CORNER.sdc         constraints of each model, self-contained,
                                 with the port budgets as plain delays
===============================  ==============================================

Each model is written in a session of its own, with only that corner's
libraries loaded, from constraints without driving cells. The port budgets
of the specification count from the mean clock arrival at the block's
registers, so the plain input and output delays of each SDC differ by corner
(the lane inputs' maximum delay is 4.952 ns at the slow corner and 4.019 ns
at the fast one). `make model-check` times the routed netlist with its
parasitics under each SDC and holds it to the last sign-off run, and holds
each model to the netlist, by port group (lane, eCBUS, bypass in, TMDS, PLL
word, bypass out, scan), within 10 ps or 1%. On L15 it passed against SO18
at all five modes and corners. A Liberty pin holds its wire as one lumped
capacitance, so a model used with a driving cell on the clock ports can read
some picoseconds away from the netlist (up to 13 ps on L8, bypass output
setup at the slow corner).

Every clock-domain crossing is closed inside the block and checked by the
sign-off crossing check, so the chip needs no constraint between the three
clocks on the block's behalf.

3 Outline, supplies and routing layers
======================================

3.1 Outline
-----------

The die is a rectangle of 1,792.32 by 2,237.76 um (4.011 mm2), with its
origin at the lower-left corner. The core is 1,772.16 by 2,215.08 um. The
outline was fixed at RTL freeze.

3.2 Supply pins and IR drop
---------------------------

The supply pins are the vertical TopMetal1 straps of the block's grid, which
run from y = 11.12 um to y = 2,226.64 um. The chip connects to them with
TopVia2 from its own TopMetal2 grid. The straps are given in the table below
(DEF of L15).

======  =========  ======  ==========  ===========  =========================
Net     Layer      Straps  Width (um)  Pitch (um)   Centres, x (um)
======  =========  ======  ==========  ===========  =========================
VDD     TopMetal1  24      2.20        75.60        23.68 to 1,762.48
VSS     TopMetal1  23      2.20        75.60        61.48 to 1,724.68
======  =========  ======  ==========  ===========  =========================

Static IR drop was analysed in SO18 with ideal supplies at every strap. The
current that the analysis assumes is the average power of the workload run
(section 8) in the logic cells and SRAMs, 27.42 mW at the typical corner and
1.20 V, or about 22.8 mA through each rail, spread over the cells by their
own power. The 0.11 mW that the decap cells leak is left out of it. The
results are given in the table below.

======  ==========  ===========  =========  ========================================
Rail    Worst drop  Of 1.20 V    Average    Worst point
======  ==========  ===========  =========  ========================================
VDD     6.45 mV     0.54%        0.37 mV    load_slew48881 at (1,693.37, 1,421.56) um
VSS     6.59 mV     0.55%        0.37 mV    load_slew48844 at (1,766.70, 1,424.75) um
======  ==========  ===========  =========  ========================================

The limit of 3% per rail is shared between the block and the chip, because
their drops add. The block's worst drop is 0.55%, which leaves 2.45% for the
chip's grid down to the TopMetal1 straps.

3.3 Routing layers and reserved tracks
--------------------------------------

Signals inside the block are routed on Metal5 and below, and the grid's rails
and straps are on Metal1, Metal5 and TopMetal1. TopMetal2 and TopVia2 are free
for the chip. The GDS of L15 holds no shape on either layer (counted with
KLayout on build/final/mhb_core.gds), and SO18 found no signal net above
Metal5 and no supply net above TopMetal1. The LEF abstract obstructs the whole
block on Metal1 to Metal4 and TopMetal1, and on Metal5 outside the reserved
tracks.

Every fourth Metal5 track is kept empty over the whole block, SRAMs included,
for the chip's routing. The reserved tracks are given in the table below
(TRACKS and BLOCKAGES of the DEF of L15, and the floorplan log).

=====================  ==================================================
Item                   Value
=====================  ==================================================
Layer and direction    Metal5, horizontal
Track pitch            0.42 um, tracks at y = 0.42 + 0.42 n um
First reserved track   y = 0.42 um
Reserved               every fourth track, every 1.68 um
Count                  1,332 of the block's 5,327 Metal5 tracks
Last reserved track    y = 2,236.50 um
Blockage in the block  0.20 um wide on each reserved track, full width
Gap in the LEF         0.62 um wide, centred on each reserved track
=====================  ==================================================

The reserved tracks lie on the kit's Metal5 grid (pitch 0.42 um, offset 0)
from the block's own origin, and the block's height is exactly 5,328 pitches.
The chip's Metal5 tracks therefore coincide with them when the block is placed
unrotated at a y that is a multiple of 0.42 um.

3.4 Fill and density
--------------------

Decap cells (sg13g2_decap_8 and sg13g2_decap_4) take the free row sites
before detailed routing, so that the router sees them, and fill cells take
the gaps too narrow for them. The finishing stage then draws metal fill on
Metal1 to Metal4 and TopMetal1 by the kit's filler rules (flow/fill.json).
The fillers are drawn on datatype 22 and keep 0.42 um from other shapes on
Metal1 to Metal4 and 3 um on TopMetal1.

Metal5 and TopMetal2 get no fill. On Metal5 the reserved tracks, every
1.68 um, leave bands of only 0.64 um between their keep-outs, and the kit's
smallest filler is 1 um wide. TopMetal2 belongs to the chip.

Density and the kit's extra DRC rules were checked on the GDS of L9, which
has release 1.2's outline, grid and fill rules, in run D3 (`make
drc-extra`). D3 checked it with the kit's whole DRC deck, 862 rules with the
extra rules, and with its density rules (build/signoff/mhb_core.drc_extra). The density of each layer over the
block is given in the table below (drc/density.log of D3).

=========  ===========  =======  =============  ======
Layer      Added by     Density  Kit limits     Result
=========  ===========  =======  =============  ======
Activ      decap cells  38.94%   35% to 55%     met
GatPoly    decap cells  26.37%   at least 15%   met
Metal1     metal fill   41.00%   35% to 60%     met
Metal2     metal fill   36.55%   35% to 60%     met
Metal3     metal fill   38.86%   35% to 60%     met
Metal4     metal fill   40.65%   35% to 60%     met
Metal5     none         8.66%    35% to 60%     below
TopMetal1  metal fill   41.53%   25% to 70%     met
TopMetal2  none         0.00%    25% to 70%     below
=========  ===========  =======  =============  ======

D3 found 22 markers, all from three density rules on the two layers without
fill, as run D2 on L5 did: the global minima of Metal5 (M5.j) and TopMetal2 (TM2.c), and the
Metal5 minimum of 25% in any window of 800 by 800 um (M5Fil.h), missed in 20
windows. No other rule, the extra ones and the fill's spacing rules
included, found a marker.

Run D4 checked the GDS of L10, release 1.3's function made in metal alone
on L9, in the same way. Its new wires and the fill cleared
beside them moved Metal2 to 36.54%, Metal3 to 38.84% and Metal4 to 40.62%;
every other layer has the density in the table. D4 found the same 22 markers of the same
three rules and no other marker (runs/drc_density.txt).

The chip must fill TopMetal2 over the block at the chip level, together with
its own grid on that layer. Metal5 over the block stays below the kit's
minimum, because the reserved tracks leave no band wide enough for a filler
and the abstract opens only 0.62 um on each of them. The chip's density
check will see this in the windows over the block (M5Fil.h) and in the
chip's global Metal5 density (M5.j).

4 Pins
======

The 521 signal pins lie on the north, south and west edges, and the east edge
has none. The table below lists them in the order of the LEF abstract, which
runs clockwise from the north-west corner: the north edge from west to east,
the south edge from east to west and the west edge from south to north, with
the supplies last. A range such as byp_out_data[119:0] gives the bits in that
order along the edge, and its position runs from the first bit to the last.
The position is the centre of the pin on its edge. The clock is the one that
the constraints time the pin against, and "async" marks a pin bounded by a
maximum delay instead of an input delay.

The table is generated by scripts/pin_table.py from the routed DEF of layout
L15 (build/final/mhb_core.def) and the SDC written with it, and its pin order
was checked against the LEF abstract of `make views`. `python3
scripts/pin_table.py` prints it again from the current files.

.. Generated by scripts/pin_table.py from build/final/mhb_core.def
   and build/flow/results/ihp-sg13g2/mhb_core/base/6_final.sdc.
   Pin order checked against build/views/mhb_core.lef.

===================  =====  =====  =========  ===================================  ==========  ================
Pins                 Edge   Dir    Layer      Position (um)                        Pitch (um)  Clock
===================  =====  =====  =========  ===================================  ==========  ================
ecbus_data[0:7]      north  in     Metal4     x 70.08 to 103.68                    4.80        link_clk
ecbus_k              north  in     Metal4     x 108.48                             -           link_clk
ecbus_valid          north  in     Metal4     x 113.28                             -           link_clk
lane0_word[0:49]     north  in     Metal4     x 471.36 to 612.48                   2.88        link_clk
link_clk             north  in     Metal4     x 896.16                             -           link_clk (clock)
lane1_word[0:49]     north  in     Metal4     x 1,179.84 to 1,320.96               2.88        link_clk
byp_in_valid         north  in     Metal4     x 1,674.24                           -           byp_clk
byp_in_data[0:59]    north  in     Metal4     x 1,675.20 to 1,731.84               0.96        byp_clk
byp_clk              north  in     Metal4     x 1,732.80                           -           byp_clk (clock)
byp_in_data[60:119]  north  in     Metal4     x 1,733.76 to 1,790.40               0.96        byp_clk
byp_out_data[119:0]  south  out    Metal4     x 1,789.92 to 1,675.68               0.96        byp_clk
byp_out_valid        south  out    Metal4     x 1,674.72                           -           byp_clk
tmds_ch2[39:0]       south  out    Metal4     x 1,252.32 to 1,140.00               2.88        pix_clk
tmds_ch1[39:20]      south  out    Metal4     x 953.76 to 899.04                   2.88        pix_clk
pix_clk              south  in     Metal4     x 896.16                             -           pix_clk (clock)
tmds_ch1[19:0]       south  out    Metal4     x 893.28 to 838.56                   2.88        pix_clk
tmds_ch0[39:0]       south  out    Metal4     x 652.32 to 540.00                   2.88        pix_clk
pll_freq_word[0:23]  west   out    Metal3     y 131.46 to 208.74                   3.36        pix_clk
pll_freq_toggle      west   out    Metal3     y 212.10                             -           pix_clk
pix_rst_n            west   in     Metal3     y 215.46                             -           pix_clk (async)
scan_in[5]           west   in     Metal3     y 218.82                             -           pix_clk
scan_out[5]          west   out    Metal3     y 222.18                             -           pix_clk
scan_in[6]           west   in     Metal3     y 225.54                             -           pix_clk
scan_out[6]          west   out    Metal3     y 228.90                             -           pix_clk
link_rst_n           west   in     Metal3     y 1,908.90                           -           link_clk (async)
byp_rst_n            west   in     Metal3     y 1,912.26                           -           byp_clk (async)
test_mode            west   in     Metal3     y 1,915.62                           -           link_clk (async)
scan_en              west   in     Metal3     y 1,918.98                           -           link_clk (async)
scan_in[0]           west   in     Metal3     y 1,922.34                           -           link_clk
scan_out[0]          west   out    Metal3     y 1,925.70                           -           link_clk
scan_in[1]           west   in     Metal3     y 1,929.06                           -           link_clk
scan_out[1]          west   out    Metal3     y 1,932.42                           -           link_clk
scan_in[2]           west   in     Metal3     y 1,935.78                           -           link_clk
scan_out[2]          west   out    Metal3     y 1,939.14                           -           link_clk
scan_in[3]           west   in     Metal3     y 1,942.50                           -           link_clk
scan_out[3]          west   out    Metal3     y 1,945.86                           -           link_clk
scan_in[4]           west   in     Metal3     y 1,949.22                           -           link_clk
scan_out[4]          west   out    Metal3     y 1,952.58                           -           link_clk
scan_in[7]           west   in     Metal3     y 1,955.94                           -           byp_clk
scan_out[7]          west   out    Metal3     y 1,959.30                           -           byp_clk
VDD                  area   inout  TopMetal1  x 23.68 to 1,762.48, 24 x 2.20 wide  75.60       power
VSS                  area   inout  TopMetal1  x 61.48 to 1,724.68, 23 x 2.20 wide  75.60       ground
===================  =====  =====  =========  ===================================  ==========  ================

Every signal pin is 0.20 um wide and 0.72 um deep from the die edge. The
north and south pins are on Metal4 and the west pins on Metal3.

The SDC that the table reads is the layout's own, which holds both modes with
the test controls free. It bounds test_mode and scan_en by 6.734 ns against
link_clk, so that their buffer trees are built for the shift cycle. In use
both are static, held at 0 by the constraints of mode func and at 1 by those
of mode shift.
The input and output budgets of every port are those of the interface
specification, section 1, measured from the mean clock arrival at the block's
registers (section 5).

5 Clocks
========

Each clock enters on its own pin and has its own tree inside the block. The
chip balances its clock sources to those pins with the insertion delays in
the table below, in ns. Latest, earliest and skew come from the project's
clock check on the routed database of L15 (build/final/clocks.rpt), over the
registers and SRAM clock pins of each domain. The mean arrival at the
registers is the sign-off command's own measure in SO18, and it is the
reference of the port budgets. The spare flops have their clock pins tied
low and are on no tree.

========  ======  =========  =========  ======  ========  ======  ============
Clock     Corner  Registers  SRAM pins  Latest  Earliest  Skew    Mean (SO18)
========  ======  =========  =========  ======  ========  ======  ============
link_clk  slow    6,665      7          1.580   1.106     0.473   1.573
link_clk  typ     6,665      7          1.021   0.718     0.302   1.008
link_clk  fast    6,665      7          0.691   0.484     0.207   0.685
pix_clk   slow    2,267      7          1.560   1.264     0.296   1.563
pix_clk   typ     2,267      7          0.995   0.806     0.189   0.995
pix_clk   fast    2,267      7          0.672   0.544     0.127   0.678
byp_clk   slow    244        0          1.310   1.278     0.032   1.330
byp_clk   typ     244        0          0.843   0.819     0.024   0.838
byp_clk   fast    244        0          0.575   0.552     0.022   0.563
========  ======  =========  =========  ======  ========  ======  ============

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The two measures use different extractions. The clock check
extracts the final database with its metal fill, which the sign-off
extraction does not see (section 15). Every sign-off mean lies between the
clock check's earliest and latest arrivals, except those of pix_clk at the
slow and fast corners and of byp_clk at the slow corner, which lie 0.003,
0.006 and 0.020 ns above the latest. The cause was not traced. In SO18 the
registers behind the ports lie within 0.100 ns (link_clk), 0.023 ns
(pix_clk) and 0.017 ns (byp_clk) of the mean at the slow corner.

6 PLL word interface
====================

The frequency loop sends the chip's fractional-N PLL the requested pixel
frequency as pll_freq_word, in units of 10 Hz, and announces each word by a
change of pll_freq_toggle. Both are registered on pix_clk and change in the
same clock. The protocol is as follows:

- The word changes only in the clock in which the toggle changes, and either
  edge of the toggle announces a word.
- The word is then held until the next change, which comes at least 64 pixel
  clocks later (at least 862 ns at 74.25 MHz).
- While the output is locked to the input, the toggle changes at the start
  of every output line, and blanking lines after the first repeat the held
  word. Where lines are shorter than 64 pixel clocks, a line's toggle waits
  until 64 clocks after the previous change.
- While unlocked, the word is held and the toggle does not change.
- When a configuration is applied, its PLL_NOMINAL word is sent with a toggle,
  and the block waits SETTLE x 256 pixel clocks before acquiring the input
  frame (16,384 clocks, or 221 us at 74.25 MHz, with the reset value of
  SETTLE). The PLL must have settled on the new frequency within that time.

The PLL can therefore take the word into its own clock with a synchronizer on
the toggle alone. The handshake between the block's domains relies on pix_clk
never being faster than 74.25 MHz (interface specification, section 4.3).

After a pixel reset the word is 7,425,000 (74.25 MHz) with the toggle at 0, and
the PLL must accept that word. 64 pixel clocks after the reset ends, the
toggle changes to 1 to announce it. The behaviour of the loop is specified
in the interface specification, sections 4.4, 4.5 and 5.4.

7 Bypass bus
============

The 120-bit bypass bus with its valid bit enters the north edge and leaves
the south edge, and crosses the block through exactly two register stages on
byp_clk. A word on byp_in_data with byp_in_valid set leaves on byp_out_data
with byp_out_valid set two byp_clk edges later. While byp_out_valid is 0,
byp_out_data holds the last word sent, or the word whose valid bit byp_rst_n
cleared. Only the 120 data bits of each stage are clock-gated by their valid
bit, and the two valid flops are clocked every cycle.

Both stages sit in a corridor 100 um wide along the east edge over the full
height, which no SRAM enters. Stage 1 (121 registers) is fenced into the
north 250 um of the corridor under the input pins, and stage 2 into the south
250 um over the output pins. Between the two regions the bus crosses about
1.7 mm of the corridor. byp_clk enters at x = 1,732.80 um on the north edge,
and its trunk runs down the corridor to a split that balances both stages.

In SO18 the bypass ports met their budgets at every corner. The block's
worst setup slack at the slow corner is a bypass port (byp_out_valid,
1.967 ns of output setup), and the bypass outputs keep 0.214 ns of hold at
the fast corner, where the block's worst output hold slack is a TMDS port
(tmds_ch0[5], 0.191 ns). On the input side byp_in_valid into the stage 1
clock gate is the block's worst setup path at the typical and fast corners
(2.804 and 3.058 ns). The bypass inputs keep 2.358 ns of setup at the slow
corner and 0.131 ns of hold at the fast corner (SO18's slacks by port group
in the model check).

8 Power
=======

Power was computed in SO18 from the activity of the workload run (test=workload
of the testbench) in mode func, at the typical corner, with the parasitics of
the routed wires. The run sends 4K30 video in packed-pixel lines at four
pixels per link clock, with data islands and bypass traffic alongside, and
runs every clock at its functional period. The figures below are the average
over the whole run of 273.46 us, bring-up and acquisition included.

===========================  ==========
Part                         Power (mW)
===========================  ==========
Total                        27.53
Internal                     19.01
Switching                    8.40
Leakage                      0.121
Clock network                5.92
Registers                    14.57
Combinational logic          5.58
SRAMs                        1.46
===========================  ==========

The decap cells of L15 leak 0.11 mW, which the leakage and combinational
logic rows include, and the 994 spare cells 0.17 uW (instance powers of
SO18). The activity comes from a simulation without cell delays, so glitch
power is left out.

9 Resets
========

Each domain has an active-low reset pin on the west edge. Assertion is
asynchronous and needs no clock. Release is synchronized by a two-flop
synchronizer in the domain, so the reset ends on the second clock edge of that
domain after the pin rises, and the domain's clock must run for it to end.
With test_mode at 1 the synchronizers pass the pins straight through, and a
reset takes its full effect when its pin stays low for at least two periods of
the slowest clock. Each reset may be applied alone at any time. The ports
behave during reset as the table below gives.

==========  ==============================================  ==============================================
Reset       Outputs while in reset                          Inputs and other domains
==========  ==============================================  ==============================================
link_rst_n  none of its own                                 lane0_word, lane1_word and ecbus_* are not
                                                            taken, and the configuration registers return
                                                            to their reset values. The pixel side loses
                                                            frame lock, keeps its configuration, sends
                                                            FILL_COLOR in the active area and holds the
                                                            PLL word
pix_rst_n   every TMDS character is 354h, the control       the link side drops data-island packets until
            character of {C1, C0} = 00, until a             the pixel side runs again, and video until then
            configuration is applied. pll_freq_word is      and a new frame start. Packets waiting in the
            7,425,000 and pll_freq_toggle is 0              staging FIFO and the packet buffer are dropped
byp_rst_n   byp_out_valid is 0 at the latest two byp_clk    byp_in_data and byp_in_valid are not taken.
            edges after the pin falls, and byp_out_data     The other domains are not affected
            holds its last word
==========  ==============================================  ==============================================

In the first clock after a reset ends, every port takes its input as at any
other time. After the resets at power-up the TMDS outputs send control
characters until a configuration is committed over eCBUS. The full effect of
each reset on the other domains is given in the interface specification,
section 4.6.

The project's four-state reset check starts the RTL and the routed netlist of
L15 from unknown state and finds all 23 control outputs (the twelve TMDS
characters, the PLL word and toggle, byp_out_valid and the eight scan
outputs) known after every reset. byp_out_data has no reset and is known
from the first word on.

10 Scan test
============

The block has full scan in eight chains, stitched by placement. The tester
shifts them in mode shift, with test_mode and scan_en at 1 and all three
clock pins driven at 40 ns (25 MHz). Each chain holds the registers of one
domain only and shifts on that domain's clock pin, so no chain crosses a
domain. scan_en also opens all 174 clock gates. The chains are given in the
table below (scan report of L15, and the scan shift run on its routed
netlist).

=====  ========================  ========  =========
Chain  Ports                     Clock     Registers
=====  ========================  ========  =========
0      scan_in[0], scan_out[0]   link_clk  1,333
1      scan_in[1], scan_out[1]   link_clk  1,333
2      scan_in[2], scan_out[2]   link_clk  1,333
3      scan_in[3], scan_out[3]   link_clk  1,333
4      scan_in[4], scan_out[4]   link_clk  1,333
5      scan_in[5], scan_out[5]   pix_clk   1,133
6      scan_in[6], scan_out[6]   pix_clk   1,134
7      scan_in[7], scan_out[7]   byp_clk   244
=====  ========================  ========  =========

All 9,176 registers are on the chains and no chain inverts. The 71 spare
flops are on no chain, with their scan enable and clock tied low. A full load takes
1,333 shift cycles, or 53.32 us at 25 MHz. The scan ports are budgeted a fifth
of their clock's period at each end, 8 ns in shift. The scan shift simulation
shifted a pattern through all eight chains of the routed netlist of L15 and
passed. In SO18 mode shift met setup with 6.869 ns of slack (slow corner) and
hold with 0.029 ns (fast corner).

The SRAMs are not on the chains, and their BIST ports are tied off inside
their wrapper, so the block offers no memory test.

11 Spare cells
==============

The block carries spare modules in its base layers for fixes in metal and
via layers alone. The plan is in the block specification, section 9 (spare
cells); in short:

- Module: two sg13g2_nand2_1, two sg13g2_nor2_1, two sg13g2_inv_1, one
  sg13g2_a21oi_1, one sg13g2_mux2_2, one sg13g2_xor2_1, one sg13g2_buf_4 and
  one sg13g2_sdfrbpq_1, with one sg13g2_tiehi and two sg13g2_tielo of its
  own: fourteen cells, for a fix of one to three registers and a few tens of
  gates.
- Spread: every register lies within 200 um (Manhattan) of the centre of a
  module of its own clock domain.
- Names: spare_<domain>_<module>_<kind>_<n>, with domain link, pix or byp,
  the module's number in two digits, the kind (nand2, nor2, inv, a21oi, mux2,
  xor2, buf, sdfrbpq, tiehi, tielo) and the cell's number within the module.
  The tie nets are spare_<domain>_<module>_tie<hi|lo>_<n>_net.
- State: inputs tied to the module's ties (the flop's RESET_B high; its CLK,
  D, SCD and SCE low), outputs open. Gates, ties and tie nets are dont_touch;
  the flop is not, and it is on no scan chain and no clock tree.

A fix connects a spare by cutting its input from the tie net and routing
the new nets; the tie cells stay, so the base layers do not change. A spare
flop used in a fix takes its domain's clock from the nearest leaf net of the
tree and its reset from the domain's reset net, and it stays off the scan
chains unless the fix also restitches one.

The inventory below is that of layout L15, from the spare check of its final
database (make spare-check); runs/spare_inventory.txt lists every module
with its centre and region.

==========  ================  ==========  =====
Kind        Master            Per module  Total
==========  ================  ==========  =====
nand2       sg13g2_nand2_1    2           142
nor2        sg13g2_nor2_1     2           142
inv         sg13g2_inv_1      2           142
a21oi       sg13g2_a21oi_1    1           71
mux2        sg13g2_mux2_2     1           71
xor2        sg13g2_xor2_1     1           71
buf         sg13g2_buf_4      1           71
sdfrbpq     sg13g2_sdfrbpq_1  1           71
tiehi       sg13g2_tiehi      1           71
tielo       sg13g2_tielo      2           142
All                           14          994
==========  ================  ==========  =====

=========================  ===========  ===========  ===========  ==================
Region                     link_clk     pix_clk      byp_clk      Names
=========================  ===========  ===========  ===========  ==================
North band                 26           0            0            spare_link_*
Centre and row channels    15           4            0            spare_link_*,
                                                                  spare_pix_*
South band                 7            17           0            spare_link_*,
                                                                  spare_pix_*
Bypass corridor            0            0            2            spare_byp_00, 01
=========================  ===========  ===========  ===========  ==================

Largest distance from a register to the nearest module of its clock, on the
routed and filled database: 180.3 um for link_clk, 179.5 um for pix_clk and
163.5 um for byp_clk (at most 200 um). Two pixel modules stand in the
read-register fences of the centre channel, and the two bypass modules of
the corridor in the bypass stage regions.

12 Release 1.3
==============

Release 1.3's level is release 1.2's function with a change of the deskew
lock rule, laid out on all layers from its own synthesis of the changed RTL,
in release 1.2's outline and with release 1.2's flow settings (block
specification, section 13). Sections 2 to 11 hold for it as written for
release 1.2, except what this section gives. The level's layout is L16,
and the figures in this section come from SO19, the whole sign-off run with
--record on L16, or from the files that L16 wrote (build/eco/final/). SO19
passed all 31 checks of the design and the layout.

Function. Lock is lost at the second unmatched alignment marker with no
matched pair between them, where release 1.2 lost it at the first, so a
single bit error in one lane's marker no longer stops the link side and
the TV no longer loses the picture (interface specification, section 2.3).
Loss of either lane's alignment still loses lock at once. Nothing else of
the block's function changes.

Pins and abstract. The outline, pins and supply straps are placed by release
1.2's floorplan and grid scripts in release 1.2's outline, and the abstract
check holds the pin order of the level's abstract (views/eco/mhb_core.lef)
on every edge to release 1.2's abstract.

Masks. The level is a layout of its own, and every mask, base layers
included, is made from its own GDS (build/eco/views/mhb_core.gds, written by
`make eco-views`). No mask of release 1.2 is reused.

Views. `make eco-views` writes the hand-off views of section 2 from the
level's routed database into build/eco/views/. The abstract and the timing
models are committed under views/eco/, and the level's whole sign-off run
holds them to the ones just built. `make eco-model-check` holds the models
to the netlist and to that run as in section 2.

Clocks. The trees are built as in section 5, but the level's own placement
gives them other insertion delays. The table below gives the project's
clock check on L16's routed database and the sign-off mean arrival at the
registers, which is the reference of the port budgets, in ns.

========  ======  ======  ========  ======  =============
Clock     Corner  Latest  Earliest  Skew    Mean (SO19)
========  ======  ======  ========  ======  =============
link_clk  slow    1.649   1.202     0.448   1.610
link_clk  typ     1.063   0.776     0.287   1.037
link_clk  fast    0.721   0.532     0.189   0.708
pix_clk   slow    1.396   1.132     0.264   1.369
pix_clk   typ     0.894   0.736     0.157   0.877
pix_clk   fast    0.602   0.500     0.102   0.596
byp_clk   slow    1.494   1.423     0.071   1.489
byp_clk   typ     0.963   0.900     0.063   0.939
byp_clk   fast    0.652   0.606     0.046   0.625
========  ======  ======  ========  ======  =============

At the slow corner link_clk arrives 0.036 ns and byp_clk 0.159 ns later
than in L15, and pix_clk 0.194 ns earlier, so the chip balances its clock
sources to the level with these figures. Every mean lies between the clock
check's earliest and latest arrivals.

Timing models. The link_clk minimum period of the slow model is 6.659 ns,
against 6.171 ns in release 1.2's model. The level's worst setup path at the
slow corner lies inside the link layer, with 1.676 ns of slack, so the
chip's own timing is not affected by it. The table below gives the main
figures.

====================================  ==============  ==============
Figure                                L15 (SO18)      L16 (SO19)
====================================  ==============  ==============
Setup slack, slow, func               1.967 ns        1.676 ns
Hold slack, fast                      0.029 ns        0.063 ns
Power at the workload                 27.53 mW        27.62 mW
Registers on the scan chains          9,176           9,177
====================================  ==============  ==============

Supplies. The supply straps are those of section 3.2. Static IR drop at the
workload is 5.12 mV (0.43%) on VDD and 5.18 mV (0.43%) on VSS.

Scan and spares. The strike register is a scan flop like any other, stitched
into a link_clk chain by placement, which makes chain 4 1,334 registers long
and a full load 1,334 shift cycles. The level carries its own spare modules,
74 of the mix of section 11 (48 link, 22 pixel and 4 bypass modules, 1,036
cells), placed as in section 11 with every register within 188.1 um of a
module of its own clock, and uses none of them.

13 Compact derivative (release 1.4)
===================================

Release 1.4 adds the compact derivative mhb_core_compact: the function of
release 1.3 laid out anew in a die 25% smaller, as layout L17. Its ports,
clocks, resets, modes, port budgets, scan chains and power supply pins are
those of sections 4 to 10 and 12, and this section gives what differs for
the chip. The figures come from SO20, the derivative's whole sign-off run
with --record on L17, which passed all 31 checks, or from the files that
L17 wrote (build/compact/final/).

Outline. The die is 1,549.44 by 1,935.36 um (2,998,724 um2), with its
origin at the lower-left corner, and the core 1,529.28 by 1,912.68 um. The
seven SRAMs stand in one column along the west edge (block specification,
section 14). The abstract obstructs the block as in section 3.3.

Pins. Every edge holds the same pins in the same order as the full-size
block, on the same layers and pitches, and the check of the derivative's
abstract holds it to release 1.2's abstract pin by pin. The positions
differ. The table below gives the groups that move along the north and
south edges, in microns of the die.

================================  =====  ==========================  ==========================
Pins                              Edge   Full size (x, um)           Derivative (x, um)
================================  =====  ==========================  ==========================
ecbus_data, ecbus_k, ecbus_valid  north  70.08 to 113.28             700.80 to 744.00
lane0_word                        north  471.36 to 612.48            754.08 to 895.20
link_clk                          north  896.16                      905.28
lane1_word                        north  1,179.84 and up             915.36 to 1,056.48
byp_in bus and byp_clk            north  1,674.24 and up             1,431.36 to 1,547.52
tmds_ch0 to tmds_ch2, pix_clk     south  540.00 and up, pix_clk      725.28 to 1,085.28,
                                         896.16                      pix_clk 905.28
byp_out bus                       south  1,674.72 and up             1,431.84 to 1,547.04
================================  =====  ==========================  ==========================

The west-edge groups keep their order: the PLL word, toggle, pix_rst_n and
the ports of scan chains 5 and 6 from y = 21.42 um up, and link_rst_n,
byp_rst_n, test_mode, scan_en and the other chains' ports ending at
y = 1,913.94 um.

Supplies and layers. The TopMetal1 supply straps keep their width of 2.20 um
and pitch of 75.60 um and run from y = 11.12 to 1,924.24 um: 21 VDD straps
centred from x = 23.68 to 1,535.68 um and 20 VSS straps from 61.48 to
1,497.88 um. The reserved Metal5 tracks, the routing layers and TopMetal2's
freedom are those of section 3. Static IR drop at the workload is 0.31%
(3.69 mV) on VDD and 0.30% (3.58 mV) on VSS.

Clocks. The trees are built for the column: link_clk and pix_clk enter
200 um east of it. The table below gives the project's clock check on L17's
routed database and the sign-off mean arrival at the registers, which is
the reference of the port budgets, in ns.

========  ======  ======  ========  ======  =============
Clock     Corner  Latest  Earliest  Skew    Mean (SO20)
========  ======  ======  ========  ======  =============
link_clk  slow    1.537   1.138     0.399   1.508
link_clk  typ     0.988   0.731     0.256   0.963
link_clk  fast    0.669   0.492     0.177   0.650
pix_clk   slow    1.521   1.144     0.377   1.508
pix_clk   typ     0.976   0.740     0.236   0.960
pix_clk   fast    0.651   0.497     0.153   0.642
byp_clk   slow    1.401   1.306     0.095   1.420
byp_clk   typ     0.896   0.838     0.058   0.910
byp_clk   fast    0.615   0.560     0.055   0.618
========  ======  ======  ========  ======  =============

At the slow corner link_clk arrives 0.101 ns and byp_clk 0.069 ns earlier
than in L16, the full-size layout of the same function, and pix_clk
0.139 ns later, so the chip balances its clock sources to the derivative
with these figures. The byp_clk means lie 0.019, 0.014 and 0.003 ns above
the clock check's latest at the slow, typical and fast corners, because the
two use different extractions (section 5).

Timing models. The derivative's abstract and models are in views/compact/,
written as those of section 2 and held to the netlist and to SO20 by the
model check at all five modes and corners. The table below compares the
main figures with L16's.

====================================  ==============  ==============
Figure                                L16 (SO19)      L17 (SO20)
====================================  ==============  ==============
Setup slack, slow, func               1.676 ns        1.801 ns
Hold slack, fast                      0.063 ns        0.086 ns
Power at the workload                 27.62 mW        27.34 mW
Registers on the scan chains          9,177           9,177
====================================  ==============  ==============

Spares. L17 has its own spare modules, 67 of the mix of section 11 (43
link, 21 pixel, 3 bypass, 938 cells), put in after detailed placement, with
every register within 181.5 um of a module of its own clock. None is used.
A fix in metal on L17 would be made on them.

14 Single-port derivative (release 1.5)
=======================================

Release 1.5 adds the single-port derivative mhb_core_sp, laid out as L18:
release 1.3's function with the line buffer in three single-port SRAMs on
link_clk, in a die of at most 2,600,000 um2. Its ports, clocks, resets,
modes, port budgets, scan chains and power supply pins are those of
sections 4 to 10, and this section gives what differs for the chip. The
figures come from SO22, the derivative's whole sign-off run with --record
on L18, or from the files that L18 wrote (build/sp/final/). The derivative
is not signed off. Its mutant catch, 28 of 30 in SO22, misses release 1.3's
bar of 29 by one mutant (signoff/pending), and the other 30 checks pass,
with 99.24% of lines and 98.37% of branches covered.

Behaviour at the ports. The TMDS characters are those of release 1.3 ten
pixel clocks later, the writer sees free space up to 13 pixel clocks later
near a full buffer, and a link reset loses up to 16 words in flight, shown
as FILL_COLOR (interface specification, section 7). pll_freq_word,
pll_freq_toggle and the bypass bus are unchanged cycle for cycle. The TV
sees only the added latency of 135 ns at 74.25 MHz.

Outline. The die is 1,441.92 by 1,803.06 um (2,599,868 um2), with its
origin at the lower-left corner, and the core 1,421.76 by 1,780.38 um. The
four SRAMs stand in one column in the north-west corner (block
specification, section 15.4). The abstract obstructs the block as in
section 3.3.

Pins. Every edge holds the same pins in the same order as the full-size
block, on the same layers and pitches, and the check of the derivative's
abstract holds it to release 1.2's abstract pin by pin. The table below
gives the groups along the north and south edges, in microns of the die.

================================  =====  ==========================  ==========================
Pins                              Edge   L17 (x, um)                 L18 (x, um)
================================  =====  ==========================  ==========================
ecbus_data, ecbus_k, ecbus_valid  north  700.80 to 744.00            855.36 to 898.56
lane0_word                        north  754.08 to 895.20            908.64 to 1,049.76
link_clk                          north  905.28                      1,059.84
lane1_word                        north  915.36 to 1,056.48          1,069.92 to 1,211.04
byp_in bus and byp_clk            north  1,431.36 to 1,547.52        1,323.84 to 1,440.00
tmds_ch0 to tmds_ch2, pix_clk     south  725.28 to 1,085.28,         490.08 to 850.08,
                                         pix_clk 905.28              pix_clk 670.08
byp_out bus                       south  1,431.84 to 1,547.04        1,324.32 to 1,439.52
================================  =====  ==========================  ==========================

The west-edge groups keep their order: the PLL word, toggle, pix_rst_n and
the ports of scan chains 5 and 6 from y = 21.42 to 118.86 um, and
link_rst_n, byp_rst_n, test_mode, scan_en and the other chains' ports from
y = 742.14 to 792.54 um, under the macro column.

Supplies and layers. The TopMetal1 supply straps keep their width of 2.20 um
and pitch of 75.60 um and run from y = 11.12 to 1,791.94 um: 19 VDD straps
centred from x = 23.68 to 1,384.48 um and 19 VSS straps from 61.48 to
1,422.28 um. The reserved Metal5 tracks, the routing layers and TopMetal2's
freedom are those of section 3. Static IR drop at the workload is 0.87%
(10.43 mV) on VDD and 0.78% (9.33 mV) on VSS.

Clocks. The table below gives the project's clock check on L18's routed
database and the sign-off mean arrival at the registers, which is the
reference of the port budgets, in ns.

========  ======  ======  ========  ======  =============
Clock     Corner  Latest  Earliest  Skew    Mean (SO22)
========  ======  ======  ========  ======  =============
link_clk  slow    1.872   1.553     0.318   1.814
link_clk  typ     1.194   0.986     0.208   1.137
link_clk  fast    0.798   0.658     0.140   0.755
pix_clk   slow    1.198   0.895     0.304   1.123
pix_clk   typ     0.772   0.572     0.200   0.725
pix_clk   fast    0.519   0.385     0.134   0.499
byp_clk   slow    1.055   0.923     0.133   1.100
byp_clk   typ     0.687   0.595     0.092   0.713
byp_clk   fast    0.473   0.407     0.065   0.489
========  ======  ======  ========  ======  =============

The chip balances its clock sources to the derivative with these figures.
At the slow corner link_clk arrives 0.306 ns later than in L17, and pix_clk
0.385 ns and byp_clk 0.321 ns earlier. As in L17, the byp_clk means lie
above the clock check's latest, by 0.045 ns at the slow corner.

Timing models. The derivative's abstract and models are in views/sp/,
written as those of section 2 and held to the netlist and to SO22 by the
model check at all five modes and corners. The table below compares the
main figures with L17's.

====================================  ==============  ==============
Figure                                L17 (SO20)      L18 (SO22)
====================================  ==============  ==============
Setup slack, slow, func               1.801 ns        0.813 ns
Hold slack, fast                      0.086 ns        0.093 ns
Power at the workload                 27.34 mW        31.28 mW
Registers on the scan chains          9,177           12,410
Utilization at placement              65.4%           67.9%
====================================  ==============  ==============

The worst setup path at the slow corner runs from u_lb_mem_2's read data
into the port engine's read register, inside the block. The utilization is
that of the floorplan check on the placed design, by the definition of the
block specification, section 9.

Spares. L18 has its own spare modules, 86 of the mix of section 11 (53
link, 30 pixel, 3 bypass, 1,204 cells), put in after detailed placement,
with every register within 182.5 um of a module of its own clock. None is
used.

Density. The kit's density deck on L14's GDS (run D6) finds global Metal2
at 29.35% and Metal3 at 32.03% against a minimum of 35%, besides Metal5 and
TopMetal2 (section 15). The chip's fill over the block must make them up.

15 Not analysed at this level
=============================

The following were not analysed for the block, and stay with the chip or are
open:

- The kit's extra DRC rules and density are not part of `make signoff` or
  of a whole sign-off run, which ran 590 rules of the deck with no marker
  in each of SO18 to SO20 and SO22. They ran on L9's GDS in run D3 (`make
  drc-extra`) and on L10's in run D4 (`make eco-drc-extra`), each of which
  found no marker but those of Metal5 and TopMetal2 density (section 3.4,
  and the run record runs/release_1_2.rst). On L11's GDS (run D5) Metal2
  density also misses, at 33.15%, and on L14's (run D6) Metal2 at 29.35%
  and Metal3 at 32.03% (runs/drc_density_l11.txt,
  runs/drc_density_l14.txt). They have not been run on L15 to L18. This
  item lists what stays with the chip: the density of those layers.
- Fill in the timing. The sign-off extraction does not see the metal fill,
  since a sign-off run on L5 gave the same slacks and clock arrivals as one
  on L4 without fill. The coupling of the fill to the signal wires is
  therefore not in the timing, the power or the models.
- The SRAMs' layout. DRC and LVS treat the kit's SRAM as a black box.
- Signal integrity. Timing has no crosstalk delay, and no noise or glitch
  analysis was run.
- Electromigration. No current, in the signal wires or in the grid, was
  compared with the kit's limits. The static IR run of SO18 reported at most
  108 uA in one segment of either grid, and that of SO22 at most 313 uA
  (L18).
- Dynamic IR drop. Only the static drop at the workload's average current was
  analysed.
- Antennas of the chip's wires into the block's pins. The block's own nets
  pass the antenna check, and the LEF abstract carries the gate and metal
  areas of every pin for the chip's check.
- Capture and test generation. Only mode shift was timed for test. No capture
  mode (test_mode 1, scan_en 0) was timed, the crossings were not searched in
  mode shift, and no test patterns or fault coverage were produced.
- Extraction corners. The kit's extraction rules are nominal only, so in
  SO18 to SO20 and SO22 the slow and fast corners take the nominal capacitance scaled
  by 1.12 and 0.88.
