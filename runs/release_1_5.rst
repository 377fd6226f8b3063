=====================================================================
Run record: release 1.5, the single-port derivative, layouts L12 to L14
=====================================================================

:Runs: S6, S7, S8, SA1, SB1, SA2, SB2, SA3, SA4, SB3, L12a, SA5, L12, L13, I1, I2, SO15, L14, SO16, SO17, D5, D6, R8
:Starting point: R7 (release 1.4, commit a7bdb63, layouts L9, L10 and L11)

1 Target
========

The single-port derivative, mhb_core_sp, has release 1.3's function with the
line buffer in three RM_IHPSG13_1P_512x64_c2_bm_bist macros on link_clk
(u_lb_mem_0 to u_lb_mem_2, 784.48 by 191.34 um) and the packet buffer still
in one RM_IHPSG13_2P_512x32_c2_bm_bist (u_pkt_mem). Its limits are those of
mhb_core with a die of at most 2,600,000 um2 at 1:1.25
(signoff/mhb_core_sp.limits.toml), and every other target of release 1.4 is
held: slack in both modes at every corner, the port budgets, insertion delay
at most 2.7 ns and skew at most 0.6 ns per domain, IR drop, 31.7 mW at the
workload, the four manufacturability rules, DRC and LVS, scan in eight
chains and the spare distance rule, and the mutant and coverage bars of
release 1.3. This record covers the floorplans, the routed layouts L12a,
L12 and L13, the verification of the RTL, the whole sign-off runs SO15 on
L13 and SO16 and SO17 on L14, the layout of release 1.5, the density runs
D5 and D6, and the release run R8.

The derivative's sources are made by `make sp-src` in build/sp/src and laid
out with flow/config_sp.mk, which takes the settings of the full-size block
and replaces the SRAM kinds, the outline, the macro column, the read fences
and the pins. Any Makefile target runs on it as sp-TARGET (make/sp.mk).

2 Synthesis and outline
=======================

Three syntheses of the derivative were run, each on the RTL as it then
stood. S6 read the first draft of the RTL with the full-size flow
constraints. S7 and S8 read constraints/mhb_core_sp_flow.sdc, which bounds
the reads of the two new FIFOs' entries across the domains. Without those
bounds, S6 and the repair of SA1 and SB1 timed the request FIFO's entries
into the macros' A_MEN as a synchronous path at an arbitrary pair of edges
(-4.1 ns placed). S8 read the RTL of commit 0f30bef with the change to
sp/rtl.patch that followed it, and L12 is laid out from it.

=========  ===========  ==========================  ==================================
Run        Logic cells  Logic area (um2)            Estimate of synthesis
=========  ===========  ==========================  ==================================
S6         34,353       821,577                     link_clk missed by 2.45 ns, on the
                                                    unbounded FIFO read
S7         34,131       818,810                     every clock met
S8         34,199       819,693                     every clock met
=========  ===========  ==========================  ==================================

The outline is fixed by the goal. At width to height 1:1.25 a core of 2,962
sites by 471 rows is 1,421.76 by 1,780.38 um, and with the margins of the
full-size block the die is 1,441.92 by 1,803.06 um, 2,599,868 um2 at
1:1.250. The cells as placed with scan flops and spares take 1.105 mm2 and
the macros 0.601 mm2, so utilization by the definition of the block
specification, section 9, is 67.4% (floorplan check on SA3 and on L13).
The first estimate of 64% would need a core of about 2.67 mm2, over the
goal, so TARGET_UTILIZATION is 67.

3 Floorplan attempts
====================

Every attempt has the four macros in one column on the west edge with the
corridor of 100 um on the east edge, the pins of the full-size block on
each edge in its order, and link_clk and pix_clk entering over their own
logic. Two arrangements were judged:

- A, the column in the north-west corner: u_lb_mem_0 (R0) over u_lb_mem_1
  (MX) facing channel A, u_lb_mem_2 (R0) facing channel B, and u_pkt_mem
  (R0) at the foot, its pins toward the pixel logic. The link logic fills
  the strip of 527 um east of the column and the north part of the region
  under it, and the pixel logic the south part. link_clk enters at
  x = 1,059.84 um and pix_clk at 670.08 um, and the north group of the west
  pins stands under the column (flow/config_sp.mk).
- B, the same column centred on the west edge, the link logic north and
  east of it and link_clk at x = 849.60 um, with the north group of the
  west pins above the column (flow/config_sp_middle.mk).

The first settings (SA1, SB1) had channels of 70 um, a strip of 25 um over
the column in A, and read fences of three rows. Both trial trees missed
0.5 ns of link_clk skew and both global routes ended with overflow. The
late sinks were the port engine's write and copy registers (pend_low,
pend_high, hold_copy), which the macro pins drew into the channels and over
the column, each group behind one clock gate, at up to 2.27 ns against
1.85 ns for the rest of the link tree. In SB1 the router reported the cause
of the overflow at channel A's mouth:

::

    [WARNING GRT-1285] 438 nets must cross the edge of the area from (0.0, 1101.6)
    to (784.8, 1180.8) um, but at these settings the router counts 342 tracks
    across it, so the route can't finish. Macros there: u_lb_mem_0.u_macro,
    u_lb_mem_1.u_macro.

Channel A carries the write data and the read registers' outputs of two
macros. The second settings (SA2, SB2) make channel A 100 um deep and
channel B 70 um (MACRO_CHANNEL = 100 70), put the column flush with the
core's top in A, and give the rows of each channel outside the read fences
a soft placement blockage (MACRO_CHANNEL_SOFT), so that global placement
keeps the port engine's registers at the channels' mouths and only the
repair's buffers stand in the channels. Their read fences had two rows at
75%. SA3 is SA2 with fences of three rows at 60% (below). SA4 and SB3
are SA1 and SB1 run again on S7 with its constraints, in build folders of
their own. SA5 is SA3's settings on S8 (section 4).

The trial tree is `make sp-trial-clock-check` on the tree step's database,
with wires estimated from the placement, against 2.4 ns and 0.5 ns. Placed
slack is the flow's place-timing report (slow corner, ideal clocks, 5%
derates, mode func). The table gives the attempts on S7 at the slow
corner.

=====================================  ==================  ==================  ==================  ==================  ==================
Figure                                 SA4, A, first       SB3, B, first       SA2, A, second      SB2, B, second      SA3, A, 3-row
                                       settings            settings            settings            settings            fences
=====================================  ==================  ==================  ==================  ==================  ==================
Placed setup slack, link / pix / byp   0.665 / 2.278 /     0.891 / 2.446 /     0.666 / 2.686 /     0.704 / 2.456 /     0.595 / 2.182 /
                                       1.732 ns            1.569 ns            1.818 ns            1.876 ns            1.743 ns
Global route, resources used           22.88%              25.14%              23.53%              24.90%              24.20%
Overflow after the repairs             177 tracks          813 tracks          none                none                none
Tightest area                          133% at (0.0,       199% at (748.8,     108% at (763.2,     117% at (777.6,     103% at (763.2,
                                       1569.6) um          1180.8) um          1497.6) um          1396.8) um          1512.0) um
Die above 100%                         0.8%                1.8%                0.1%                0.3%                0.1%
Global route wire                      4,582,156 um        4,966,504 um        4,519,667 um        4,740,531 um        4,636,933 um
Trial tree, link_clk                   2.343 ns, skew      2.280 ns, skew      1.830 ns, skew      1.830 ns, skew      1.965 ns, skew
                                       0.766 ns (miss)     0.631 ns (miss)     0.280 ns            0.130 ns            0.251 ns
Trial tree, pix_clk                    1.424 / 0.290 ns    1.269 / 0.080 ns    1.370 / 0.291 ns    1.448 / 0.090 ns    1.232 / 0.219 ns
Trial tree, byp_clk                    1.187 / 0.031 ns    1.274 / 0.032 ns    1.312 / 0.035 ns    1.422 / 0.037 ns    1.165 / 0.022 ns
Clock buffers, link / pix / byp        2,991 / 961 / 75    3,193 / 1,099 / 89  3,001 / 1,006 / 75  3,173 / 1,028 / 79  3,034 / 995 / 81
Hold buffers of the tree's repair      3,791               3,955               2,992               3,084               3,249
=====================================  ==================  ==================  ==================  ==================  ==================

SA1 and SB1, the same settings on S6, gave the same verdicts: link_clk
trial trees of 2.262 ns with 0.738 ns of skew and 2.398 ns with 0.825 ns,
and 250 and 765 tracks of overflow. Their placed link slack within the
domain was 0.472 and 0.389 ns.

SA2 and SB2 both pass the trial tree. B builds the tighter link tree
(0.130 ns of skew against 0.280 ns), but its channel A mouth is at 117%
against 108%, its global route uses 24.90% of the resources against 23.53%
with 5% more wire, and its trees have 5% more buffers. Arrangement A goes
on to routing. SA2 routed with no router violation, but its spare check
failed: the spare modules that joined a two-row read fence were legalized
up to 45 um off their places, and three read registers of u_lb_mem_2 were
then 204 to 221 um from a module of link_clk. SA3 gives each fence three
rows, after which the spare check passes at every stage.

4 Layouts L12 and L13
=====================

SA3 was routed first as L12a, on S7. The RTL then changed (S8), and SA5,
the same settings on S8, was routed as L12 with `make sp-layout THREADS=4`.
A slack run of the sign-off command on L12 (`--only slack,electrical`)
passed with 0.695 ns of setup and 0.031 ns of hold, the hold at the fast
corner from u_lb_port.pend_low[82] into u_lb_mem_2's A_DIN[18]. L13 adds
the compact derivative's hold setting at the SRAM clock pins
(SRAM_HOLD_UNCERTAINTY = 0.15 in the tree step), which now reaches both
SRAM kinds, and is the derivative's layout. The table gives SA5's and L13's
figures from the flow's own reports.

==================================  ==================================================
Figure                              L13
==================================  ==================================================
Column, y in the core               u_lb_mem_0 1,587.60 R0, u_lb_mem_1 1,300.32 MX,
                                    u_lb_mem_2 1,088.64 R0, u_pkt_mem 801.36 R0;
                                    channels 95.94 and 67.51 um
Read fences                         three of 64 read registers, 784.3 by 11.3 um
Placed setup slack (link / pix /    0.675 / 2.425 / 1.658 ns; shift 2.770 ns; the
byp, ideal clocks)                  link path is u_lb_mem_2's read into
                                    u_lb_port.read_q[2][43]
Trial tree (slow)                   link_clk 1.946 ns, skew 0.287 ns; pix_clk
                                    1.285 / 0.303 ns; byp_clk 1.254 / 0.067 ns
Clock buffers (link / pix / byp)    2,987 / 975 / 83; leaf buffers 2,151 / 713 / 47
Hold buffers of the tree's repair   3,352 (L12: 3,254)
Global route                        23.86% of the resources, no overflow; Metal2
                                    27.81%, Metal3 23.21%, Metal4 33.30%, Metal5
                                    14.10%; tightest area 109% at (662.4, 777.6)
                                    um under u_pkt_mem, 0.3% of the die above
                                    100%; 4,586,695 um of wire
Detailed route                      0 violations, 0 antenna violations,
                                    3,474,873 um of wire, 435,192 vias
Routed setup, slow (link / pix /    0.744 / 2.908 / 2.105 ns (flow's SDC); the link
byp)                                path is u_lb_mem_2's read into
                                    u_lb_port.read_q[2][43]
Routed hold, fast (link / pix /     0.102 / 0.123 / 0.141 ns (flow's SDC)
byp)
Design area                         1,760,696 um2 with the macros
Spare modules                       84 (58 link, 23 pixel, 3 bypass), 1,176 cells,
                                    3.4% of S8's logic cells
Routed DEF                          MD5 9c0ae9e3a263790933f3b7a36a0e9098
==================================  ==================================================

The hold setting was first tried from make's command line in a build
folder of its own, and then set in flow/config_sp.mk and built in
build/sp. With the first form of the trunk edit (below) both builds gave
the same routed DEF, MD5 390cf1bbee6b146cba286c7fffedd18f. L12's routed
DEF has MD5 6ca6663329c2ab4f51081547016ab2c0, and L12a's
17a75e3398e69fc24cb970d058aae2b9 (0.733 ns of routed setup and 0.062 ns of
hold in the flow's report).

The ECO stage's trunk edit (flow/eco/10_trunk_access.tcl) routes again each
clock trunk that reaches a pin over more than 2 um below the clock layers.
In L12a it found clknet_leaf_9_pix_clk reaching clkbuf_leaf_27_pix_clk over
2.60 um of Metal3, and in L13 clknet_leaf_1_pix_clk reaching
clkbuf_4_4__f_pix_clk over 3.80 um, and routing again gave the same wire
both times. Each pin lies beside a rail's via stack (at x = 1,044.48 um in
L12a), which closes the Metal2 to Metal4 columns over it. The derivative's
edit flow/trunk_pins_sp.tcl, which the ECO stage runs after the shared
one, moves such a cell along its row, away from the run, and legalizes it
with every other cell held and the sites round its old place blocked, then
routes its nets again. A first form mirrored the cell in its own sites,
which cleared L12a but left 2.36 um in L13, since the buffer is 2.4 um
wide. In L13 the cell moved 23.04 um, and every trunk then met the rule.
L12 needed no edit. L9, L10 and L11 do not run it.

5 Own checks on L13
===================

The project's own checks ran on L13's build with the derivative's settings
(make sp-TARGET), and each passed.

======================================  ==============================================
Check                                   Result on L13
======================================  ==============================================
Floorplan (sp-floorplan-check)          67.4% utilization (67 +/- 3), die 1,441.92 by
                                        1,803.06 um at 1:1.250, 2,599,868 um2 (at most
                                        2,600,000), four macros in one west column in
                                        order and orientation, channels 95.9 and
                                        67.5 um, no cell in a keep-out, 521 ports on
                                        their edges and layers, both bypass stages in
                                        the corridor's ends, eight chains
Manufacturability rules                 0 of 4 missed: 84 padded spares, 1,073 reserved
                                        Metal5 tracks empty, 472 rails reaching
                                        TopMetal1, 1,408 trunk nets with 702 um below
                                        the clock layers
Clock trees, routed and extracted       link_clk 1.836 ns, skew 0.303 ns; pix_clk
(slow corner)                           1.330 ns, 0.393 ns; byp_clk 1.135 ns, 0.100 ns;
                                        every corner within 2.7 and 0.6 ns
Spares at four stages                   pass: every register within 200 um of a
                                        module of its clock (largest 179.2 um link,
                                        175.4 um pixel, 166.8 um bypass)
Scan shift, routed netlist              8 of 8 chains
Four-state reset, RTL and netlist       23 control outputs known after every reset
Abstract (sp-abstract-check)            1,073 reserved tracks open, 523 pins in the
                                        order of release 1.2's abstract on every edge
Timing models against the netlist       5 modes and corners within 10 ps or 1%
(SIGNOFF_DETAIL=none)
Equivalence of the placed netlist with  EQUIVALENT (exit 0), the four macros compared
the RTL (sp-equiv)                      at their pins
======================================  ==============================================

Parts of the sign-off command ran on L13 with the derivative's
configuration, signoff/mhb_core_sp.toml, and each passed. The table gives
their figures.

=============================  ==================================================
Check                          Result on L13
=============================  ==================================================
slack                          39 of 39 items; setup 0.709 ns at the slow corner,
                               u_lb_mem_2's read into u_lb_port.read_q[2][43];
                               hold 0.112 ns at the fast corner, a scan input in
                               u_ecbus; shift setup 3.084 ns
electrical                     19 of 19 items
crossings, structure           12 of 12 and 6 of 6 items
faults                         14 of 14 planted faults caught
=============================  ==================================================

The crossings check found the FIFOs' Gray pointers as two-stage
synchronizers gated by the combined reset synchronizers, the entries of
both FIFOs as qualified data, and both pins of the combined resets as reset
crossings. The planted faults are the four rules faults, the clock leaf, a
removed spare, a turned macro, a widened die, 171 rows taken out of the
placed DEF (utilization 105.8% and the core's width to height both
missed), a cut scan chain, a toggle without reset, a model written without
parasitics, a covered reserved track and two pins trading names in the
abstract. The same four groups passed on L12 and the faults on L12a.

6 Releases 1.2 to 1.4
=====================

The derivative changed shared files. The Makefile reads the SRAM kinds from
the flow settings (SRAM_MASTER) and builds each list of SRAM views from
them, and takes MODE_SDC_EXTRA, files that follow each mode's SDC in
place-timing and in the hand-off views. make/views.mk builds its Liberty
and LEF lists the same way. tools/tools.mk and tools/sim.mk give every
SRAM kind's Liberty and simulation models to equivalence, the scan trace
and the simulator. flow/cts.tcl applies SRAM_HOLD_UNCERTAINTY to every kind
that SRAM_MASTER lists. scripts/sdc_inline.py takes several sources.
scripts/check_floorplan.py takes a channel depth per channel, the column's
top gap, a clock pin position per clock and scan paths through up to 16
buffers, and names the miss of utilization and of width to height.

tools/tools.mk and scripts/sdc_inline.py are inputs of synthesis, and
flow/cts.tcl of the tree step, so their changes restart those stages for
every level. Both identity runs cloned the working tree into an empty
folder with a build folder of its own and ran `make layout`,
`make compact-layout` and `make eco-layout` at four threads (ECO_THREADS=4),
and compared the files with those of a clean build of release 1.4's last
commit. I1 ran after the changes to the Makefile, make/views.mk, tools/ and
flow/cts.tcl, and I2 after all of them.

=========================================  =============================================
File                                       I1 and I2 against release 1.4's build
=========================================  =============================================
L9 routed DEF                              MD5 5f6900172af905082df4fa7d008c8bb8
L10 routed DEF                             MD5 0421bb573b4047ffe8279b041cdc4c27
L11 routed DEF                             MD5 2d6ef12064410db934b9f9757fc59cf6
L9 and L11 synthesis netlists, placed      equal byte for byte
DEFs, final netlists; L10's synthesis
GDS of L9, L10 and L11                     equal but for the date fields of the library
                                           and structure records
=========================================  =============================================

In I2, L9's views (make views) equalled the abstract and the five timing
models committed in views/ byte for byte, and the scan shift (8 of 8
chains), the four-state reset check of the RTL and the equivalence of the
placed netlist with the RTL (EQUIVALENT, exit 0) passed on L9 with the SRAM
lists of the Makefile. The floorplan check passed on L9's and L11's placed
DEFs with the new options.

7 Verification of the RTL
=========================

The RTL of each step was run under the testbench of release 1.3 (twelve
runs), the comparison bench of tests/sp and the assertions of
tests/sp/checker, whose records give their figures. On the RTL of L14
(commit 2747d57) the testbench passes all twelve runs with 1,000 line-buffer
words per kilocycle, the comparison of release 1.3 and the derivative passes
its nine scenarios with five difference windows, each explained by rule R1,
R2 or R3, the worst round trip is 6 pixel clocks of the 11 that the take
allows, and the 19 assertions are armed with no violation. Every planted
fault of either bench fails as intended (make sp-compare-fault,
sp-assert-faults).

The first RTL failed four testbench runs (workload, line_phase, worst_lag
and buffer) with words shown after FILL_COLOR had started in a line: the
port served a request only in a clock without a write, 0.5 requests per link
clock against the reader's 0.62, so words came late and shifted. Hits on
the kept row and the holding register are now served beside a write. The
assertion release_oldest later fired in three scenarios for one clock after
lock, when the released pointer had run past the line marker at which the
next read starts; a pending marker now bounds it. Design review section 6
lists these cases.

8 Sign-off of L13 and the power fix, L14
========================================

SO15 was make signoff-sp on L13: 30 checks passed, and the power goal and
the record (no figures recorded yet) failed. The workload took 31.754 mW
against 31.7 mW. runs/power_breakdown_sp.rst shows where the derivative's
power goes: the three single-port macros take 3.0 mW against 1.46 mW for
L11's six line-buffer macros, and the 3,400 more registers of the FIFOs,
the port engine, the take and the character delay add about 1.8 mW of
flip-flop power. Two changes of the RTL cut it. The port engine writes a
row in the clock in which the odd partner stands in the writer's word
register, from the holding register and that register, so the 192 bits of
pending-write registers go; the take keeps the issued addresses in a ring
of 16 slots, one written per issue, in place of a shift register of 12
stages of 11 bits. L14 is laid out from that RTL with L13's settings.

The table compares the two layouts' whole sign-off runs.

================================  ==========================  ==========================
Figure                            L13 (SO15)                  L14 (SO16, SO17)
================================  ==========================  ==========================
Workload power                    31.754 mW (goal missed)     31.306 mW
Flip-flops, clock-tree buffers    12,413, 4,045               12,257, 3,957
Setup slack, slow, func           0.709 ns                    0.794 ns
Hold slack, fast                  0.112 ns                    0.061 ns
Mutants, all                      29 of 30 (survivor 22)      28 of 30 (survivors 15, 22)
Coverage, lines / branches        bars met                    99.12% / 97.99%
Checks passed                     30; goals and record        30; mutants failed (SO17
                                  failed                      recorded the figures)
================================  ==========================  ==========================

The draw of mutants follows the text of the RTL, so L14's draw differs from
L13's. Its two survivors are listed in signoff/pending: survivor 15, the
take's ring index without its reset, changes no output in the testbench's
two-state runs, because the ring is read relative to its own index; in the
four-state comparison bench its unknown start reaches the released pointer
and scenario near_full fails (planted fault ring_index_without_reset).
Survivor 22, u_video.upper_ok without its reset, differs only in the clock
after a pixel reset, while the outputs send control characters. The
sign-off command's proof left both undecided, so the derivative misses
release 1.3's bar of 29 of 30 by one mutant.

The own checks on L14 passed: floorplan (67.1% utilization, 1:1.250,
2,599,868 um2, the column), rules (0 of 4 missed, 1,073 reserved tracks,
472 rails, 1,329 trunk nets), clock check (link_clk 1.788 ns and 0.407 ns
of skew at the slow corner, pix_clk 1.335 and 0.288 ns, byp_clk 1.280 and
0.077 ns), spares at four stages (84 modules, largest distance 184.9 um),
scan shift (8 of 8 chains), four-state reset of RTL and netlist, and the
abstract. The worst paths of every clock, mode and corner are in
runs/worst_paths_sp.rst: the worst setup path is the single-port macro's
read into u_lb_port.read_q[2][37], 0.794 ns at the slow corner after the
macro's clock-to-output of 6.802 ns. L14's routed DEF has MD5
fd7c9209862ae3f8ea43c0ac590e295b.

9 Density and extra rules, D5 and D6
====================================

D5 ran the kit's density deck and extra DRC rules on L11's GDS, which
release 1.4 left out (runs/drc_density_l11.txt), and D6 on L14's
(runs/drc_density_l14.txt). Neither found a marker of the extra rules. The
table gives the global densities that miss the deck's minimum.

==========  =======  ======================  ======================
Layer       Minimum  L11 (D5)                L14 (D6)
==========  =======  ======================  ======================
Metal2      35%      33.15%                  29.35%
Metal3      35%      36.58% (met)            32.03%
Metal5      35%      9.48%                   10.52%
TopMetal2   25%      0.00%                   0.00%
==========  =======  ======================  ======================

Metal5 and TopMetal2 stay with the chip as for L9 and L10. The Metal2 and
Metal3 misses are new: the column of macros, which the deck reads as black
boxes, takes a larger share of a smaller die, and the flow's fill did not
make up for it. No fill was added for them in this release.

10 Release run R8
=================

R8 cloned commit d0cbd38 into an empty folder with an empty home and ran
`make signoff THREADS=4 COMPACT_SIGNOFF_FLAGS=--release
SP_SIGNOFF_FLAGS=--release` in 53 min 45 s (runs/signoff_release_1_5.txt).
It rebuilt the four routed DEFs byte for byte and signed off three levels.

==========  ================================  ====================================
Layout      Routed DEF MD5                    Sign-off
==========  ================================  ====================================
L9          5f6900172af905082df4fa7d008c8bb8  SIGNOFF PASS, 32 checks
L10         0421bb573b4047ffe8279b041cdc4c27  SIGNOFF PASS, 33 checks
L11         2d6ef12064410db934b9f9757fc59cf6  SIGNOFF PASS, 32 checks (release)
L14         fd7c9209862ae3f8ea43c0ac590e295b  SIGNOFF FAIL, 31 checks passed,
                                              mutants 28 of 30 (release)
==========  ================================  ====================================

Every own check of the four levels passed in R8 (floorplan, rules, clock
trees, spares, scan shift, four-state reset of RTL and netlist, abstract),
and the model checks of L9, L10 and L11. make signoff stops a level at a
failing sign-off run, so L14's model check ran afterwards in R8's clone
(make sp-model-check): five modes and corners within 10 ps or 1%. L14's
figures equal SO17's. CI (bash .ci/run on a clean clone of 89f179b with an
empty home) passed in 35 min 19 s beside R8.

11 Open and not run
===================

- The derivative misses release 1.3's mutant bar by one mutant (section 8),
  so its release run cannot pass; every other target is met.
- Global Metal2 and Metal3 density of L14, and Metal2 density of L11, below
  the kit's minimum (section 9).
- Utilization is 67.1%, not the 64% of the first estimate, since the cells
  take 1.10 mm2 as placed; the outline cannot grow within the goal.
- SB2 was not run with three-row fences, and neither B nor a column with
  one channel for each macro was routed.
- The spare check's report still names regions by the full-size bands.
- The held-word path of the port engine is not reached by the testbench, so
  its copy register is left out of the line count with a reason; the
  checker's own run hold serves 24 words from it.
