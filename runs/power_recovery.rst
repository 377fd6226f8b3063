=================================================
Run record: workload power recovery, release 1.1
=================================================

:Runs: PW1, PW2, PW3a, PW3, L6, SO4, L7, L8, SO6, SO7
:Starting point: R2 (release 1.0, commit 72e8a31, layout L5)

1 Target
========

Release 1.0 reads 35.28 mW on the workload run of the testbench, at the
typical corner. Release 1.1 has a goal of 31.7 mW or less (10% below), with
every other target of release 1.0 held and the testbench unchanged. The
breakdown of R2 (power_breakdown.rst) put four fifths of the power in
registers and the clocks that reach them: 1,813 link-domain flip-flops were
clocked in every cycle and took 12.0 mW, and the clock-tree buffers 8.2 mW.

Each attempt below was built from synthesis to GDS and measured by the
sign-off command's power check alone (`signoff run --only power`), which
simulates the routed netlist on the workload and takes about four minutes.
The flow builds this block to GDS in about three minutes, so every attempt
was judged on the routed layout rather than at placement.

2 Attempts
==========

2.1 PW1: no repairs kept from timing-driven placement
-----------------------------------------------------

R2's layout held 5,205 rebuffer cells. The flow logs show that timing-driven
global placement kept its repairs from the iteration at an overflow of 0.18,
when the worst slack read -2.49 ns on a placement still spread and before
the scan chains were stitched; the finished layout met setup by 2.18 ns.
PW1 set GPL_KEEP_OVERFLOW to 0, so that only the repairs after placement and
after the clock tree, on the finished placement, stay.

The rebuffer cells fell to 2,037, but repair after placement made up for
them with slew, capacitance and fanout buffers (2,194, 564 and 1,097, against
245, 65 and 519), so the repair buffers as a whole went from 9,069 to 8,867
cells and from 2.68 to 2.78 mW. Power moved from 35.28 to 35.32 mW. A
repair buffer's switching power is that of the wire behind it, which stays
whoever drives it, and the internal power of all 5,205 rebuffer cells of R2
was 0.13 mW. The setting stays, since repairs made for an unfinished
placement have no reason in the finished one, but it saves no power.

2.2 PW2: smaller leaf buffers in the clock trees
------------------------------------------------

The tree builder sized every leaf buffer by its load and chose buf_4 and
buf_8 for clusters of up to eight registers. The internal power of the tree
buffers was 4.2 mW of their 8.2 mW. PW2 named sg13g2_buf_2 as the leaf
buffer (CTS_LEAF_BUFFER). The builder then made smaller clusters under more
leaves (2,603 tree buffers for 1,694), and the clock trees' power fell to
6.2 mW. Power moved from 35.32 to 33.29 mW.

The clock check on PW2's routed database gave, at the slow corner, an
insertion delay of 1.59 ns and a skew of 0.43 ns on link_clk (limits 2.7 and
0.6 ns), 1.32 and 0.32 ns on pix_clk and 1.33 and 0.05 ns on byp_clk.

2.3 PW3: clock gates at the source in the RTL
---------------------------------------------

The registers clocked in every cycle that held or were unused in most
cycles were put behind clock gates (mhb_clock_gate), each gate with an
enable that the logic already computes or that marks an idle character:

- Lane receivers: the decoded and character registers load only when the
  incoming or the held word is not five COM characters; the comma search
  registers five slot summaries in place of 50 comma positions.
- Deskew unit: current, previous and link_data registers on the same idle
  rule, and the pending-marker registers only while a marker is found or
  pending.
- Link layer: the class, check and framing stages load only while the stage
  or the stage ahead holds a clock with another character than COM, AM or
  an errored one (503 bits).
- eCBUS unit: character path, parsers and writer on their valid and write
  conditions (82 bits).
- Pixel units: the TMDS encoders' data, TERC4 and disparity-step stages, the
  data-island builder's sequence and fetch registers, the video path's
  character registers, the timing generator's vertical counts and decode
  stages and the line-buffer reader's marker and read registers (596 bits).

The clock gates of the routed netlist rose from 142 to 175 (173 in L7, section 3). PW3a, with the eCBUS and pixel changes
alone on PW2's flow, read 31.50 mW; PW3, with all of them, 27.63 mW.

3 Results
=========

The table below gives the power by kind for each run, in mW at the typical
corner, from scripts/power_breakdown.py on each run's power table, and the
number of repair buffers. Repair buffers are the cells that the flow's
repair steps name rebuffer, hold, fanout, load_slew, max_cap, input and
output.

====================  ======  ======  ======  ======  ======  ======
Kind                  R2      PW1     PW2     PW3a    PW3     L7
====================  ======  ======  ======  ======  ======  ======
Flip-flops            19.839  19.730  19.672  17.818  14.171  14.466
Clock-tree buffers    8.228   8.267   6.221   6.227   5.651   5.189
Clock gates           0.265   0.266   0.264   0.295   0.337   0.329
SRAMs                 1.463   1.463   1.463   1.465   1.465   1.464
Other logic           2.694   2.713   2.706   2.687   2.510   2.490
Repair buffers        2.683   2.775   2.852   2.895   3.384   2.993
Fill, decap, antenna  0.110   0.110   0.110   0.109   0.109   0.110
Total                 35.284  35.324  33.288  31.497  27.627  27.040
Repair buffer cells   9,069   8,867   8,897   9,555   9,990   9,065
====================  ======  ======  ======  ======  ======  ======

The flip-flops clocked in every cycle of the workload are counted below, by
domain.

====================  ======  ======  ======  ======  ======  ======
Domain                R2      PW1     PW2     PW3a    PW3     L7
====================  ======  ======  ======  ======  ======  ======
link_clk              1,813   1,813   1,813   1,731   696     702
pix_clk               1,175   1,175   1,175   583     583     632
byp_clk               4       4       4       4       4       4
====================  ======  ======  ======  ======  ======  ======

The worst slacks of each routed layout, from the flow's own report
(extracted wires, propagated clocks, the flow's SDC), are given below in ns,
with the standard-cell area.

====  =============================  =============================  ==========
Run   Setup, slow: link / pix / byp  Hold, fast: link / pix / byp   Cell area
====  =============================  =============================  ==========
R2    2.377 / 2.917 / 2.083          0.112 / 0.103 / 0.146          886,302
PW1   2.143 / 2.865 / 2.358          0.102 / 0.128 / 0.145          889,548
PW2   2.498 / 2.833 / 1.857          0.089 / 0.121 / 0.154          886,215
PW3a  0.871 / 2.431 / 2.038          0.051 / 0.093 / 0.142          896,905
PW3   0.666 / 2.414 / 1.923          0.087 / 0.097 / 0.154          896,591
L7    1.729 / 2.791 / 1.633          0.113 / 0.130 / 0.143          889,310
====  =============================  =============================  ==========

In PW3a and PW3 the worst link setup path is a reset recovery check at a
register's reset pin (u_lane_rx1.word_q[47] in PW3a, u_ecbus.pin_valid in
PW3), behind the reset synchronizer's buffer tree. In L7 it is again a
data path of the link layer, into a byte gate's enable of the staging
registers.

PW3's changes were committed (2ab1870, 48424f9, 336ca39) with the goal
(9e5705f). L6 rebuilt the layout from those commits in an empty build
folder and gave PW3's DEF exactly.

Coverage on L6's RTL read 99.02% of lines and 97.03% of branches, below
release 1.0's 97.60%. Three of the new gates, on the timing generator's
vertical counts, the line-buffer reader's read sequencing and the eCBUS
slot lock, made the last branch of their blocks unreachable, and the first
also repeated the counters' conditions in a block of its own. Those
registers are clocked as in release 1.0 again (1f4346b), which gave 99.08%
of lines and 97.71% of branches. L7 is the layout of that RTL, at 27.04 mW;
its power is 0.59 mW below PW3's although three gates fewer, because the
placement and the clock tree came out differently (the tree's 5.19 mW
against 5.65).

4 Checks of the RTL changes
===========================

Each unit's change and the three together passed all twelve runs of the
testbench on the RTL (`signoff run --only design,bench`, 17 of 17 items).
Outside the repository, three further simulations were run once. The lane
and deskew units were simulated side by side with their release 1.0
versions on random traffic (seven seeds of about 285,000 cycles), comparing
every gated register. The link layer's gated registers were compared in
every clock with ungated copies loaded from the same expressions, over the
twelve runs. The TMDS, PLL and register-write outputs of the pixel and
eCBUS changes were compared cycle by cycle with release 1.0's in the twelve
runs. None showed a difference where a value is read. These simulations are
not part of the project's checks and are not kept.
The sign-off run on L6 is section 5.

5 Sign-off runs
===============

SO4, a whole sign-off run on L6 with --record, was stopped after 21 checks
had passed, once the coverage shortfall of section 3 was found.

The project's rule check then found one miss on L7: the detailed router
reached the input pin of a link_clk trunk buffer (clkbuf_leaf_5_link_clk)
through 2.8 um of Metal3, where the clock trunk rule allows a via stack
with a jog of 2.0 um at most. The ECO stage now routes such trunks again
(flow/eco/10_trunk_access.tcl, 3cfb19a): it finds every trunk net with a
longer wire below the clock layers, removes its wires and those of the
other nets on its cells, and routes them again. On L7 a reroute of the one
net alone took the same 2.84 um path; with the 11 nets of its cells it ran
1.88 um, and the rule check passed with no miss. L8 is L7 with that ECO;
its worst slacks in the flow's report moved by 1 ps at most.

SO6 is the whole sign-off run on L8 (584e4f0). 30 checks passed, and the
faults check failed on one item: the build of the clock-leaf fault, which
puts a delay cell in place of a leaf buffer, found no router access to the
delay cell's pin, since the buf_2 leaves are narrower than the delay cell,
and a fault that cannot be built is no catch. The fault script now takes a
leaf buffer at least as wide as the delay cell and moves on to the next one
where the router refuses it (a committed change of tests/faults only). A
run of the faults check alone on L8 then caught all 11 faults. On L8 the
planted delay took link_clk's skew at the slow corner from 0.449 to
1.249 ns.

The figures of SO6 are given below.

======================================  ======================================
Figure                                  SO6 on L8
======================================  ======================================
Setup slack, slow corner                1.514 ns func (byp_clk recovery),
                                        6.018 ns shift
Hold slack, fast corner                 0.017 ns, u_lb_wr.write_data[31] to
                                        u_lb_mem_3 A_DIN[31]
Workload power                          27.04 mW (goal 31.7 mW at most)
Static IR drop                          0.74% VDD, 0.61% VSS
Coverage                                99.08% lines, 97.71% branches
Mutants caught                          29 of 30, 18 of 20 control
DRC, LVS                                0 markers, 10 of 10 items clean
Goals                                   4 of 4
======================================  ======================================

The static IR drop doubled against R2 (0.34% VDD) while the power fell by a
quarter. Its worst point lies in the bypass corridor at (1,720.4, 1,421.0)
um, at a slew buffer of the bypass bus (load_slew48134); L8 holds 2,046
slew buffers where L5 held 245, as section 2.1 explains. The drop stays a
quarter of the 3% limit. The worst hold path is the line-buffer write data
into an SRAM, whose 0.355 ns hold time binds, as in release 1.0.

The recorded figures in runs/signoff.csv come from SO7, a run of the checks
that give them (bench, size, placement, routing, power, slack, constrained
and exceptions) on L8 with --record.

6 Not tried
===========

The goal was met by the third attempt, so these were left out:

- Downsizing cells with more drive than their paths need (the repair's
  power recovery). Logic other than registers, tree and repair buffers
  takes 2.5 mW on L8, so little is left there.
- A smaller hold margin than the 0.15 ns of HOLD_SLACK_MARGIN. The hold
  buffers take 0.39 mW, and the smallest hold slack of L8 is 0.017 ns at an
  SRAM data pin, so the margin stays.
- Clock gates on the lanes' raw stream registers (word_q, tail_q, window_q,
  shifted_q), the bypass pipeline's data stages beyond their valid gates,
  and the synchronizers. Their data changes in most cycles, or they must
  sample in every cycle.
