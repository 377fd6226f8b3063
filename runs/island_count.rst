==============================================================================
Run record: islands at character 4, derivative power, layouts L23 to L26
==============================================================================

:Runs: L23, L24, L25, L26, L26a to L26i, L18r, SO29, SO30, SO31, SO32
:Starting point: layouts L19 to L22 and runs SO24, SO26 to SO28 (commit c83ee64)

1 Target
========

A data island whose preamble starts at character 4 of a line that begins at
character 2 of a clock was sent with the previous line's packet count, or
not at all. The fault lay in the timing generator of rtl/, so release 1.2's
level, release 1.3's patched copy, the compact derivative and the
single-port derivative all had it. It is mended at its cause, with a case in
the testbench that fails on the RTL of c83ee64 and passes after the mend in
release 1.2's, release 1.3's and the single-port derivative's testbenches.
The four levels are laid out once from the mended sources, as L23 to L26,
each with its own whole sign-off run and the project's own checks. The
single-port derivative's workload power, which L22 put over its goal, was
worked on in the same layout run.

2 Fault, mend and test
======================

The timing generator took the island's packet count one clock before the
clock that holds the preamble's first character, at an offset of -4 or -6
characters from the preamble, and only on the line it counts. A line that
begins at character 2 of a clock holds characters 2 to 5 in its first
whole clock, so with H_ACTIVE 4 and ISLAND_POS 0 the clock before the
preamble is the previous line's last clock, whose offset counts from that
line. No count was taken there, and the island ran on the count of the line
before (0 after a restart or an acquisition). The mend also takes the count
in the wrap clock from the next line's first offset, when the preamble lies
in the next line's first clock, and lets the count point fall on the
lengthened line after an acquisition, whose clock at character -2 is the
one before a preamble at character 4.

The case joins the islands run: lines of 418 characters (phases 0 and 2 in
turn, ISLAND_MAX 3, two bursts of five packets) and of 408 with ACQ_LAG 110
(every line at phase 2, ISLAND_MAX 1 and 2, eight packets each), with the
packets at six in 64 link clocks. On the RTL of c83ee64 it printed eight
errors in release 1.2's testbench, four of which are below; release 1.3's
and the single-port derivative's printed the same eight and 16 more of
packets never received in their own last islands case, since the packets
that the old RTL never sent stayed in the buffer.

::

    BENCH ERROR 522228614 islands: 5 packets, lines of 418 characters, ISLAND_MAX 3: no island on a line starting at character 2 of a clock, 5 packets stored
    BENCH ERROR 558821170 islands: 5 packets, lines of 418 characters, ISLAND_MAX 3: island of 3 packets on a line starting at character 2 of a clock, 2 stored
    BENCH ERROR 620329526 islands: 8 packets, lines of 408 characters, ISLAND_MAX 1: every packet shown (8 missing)
    BENCH ERROR 682026434 islands: 8 packets, lines of 408 characters, ISLAND_MAX 2: every packet shown (8 missing)

On the mended RTL every run of the three testbenches passed (sign-off
command, lock, design and bench checks: 17 of 17 items each). The islands
run grew from 480 to 659 us of simulated time in release 1.2's testbench.
No check was changed or removed. Of the case's own checks, three failed on
the old RTL; the others (the phase of a line, no island once every packet
is shown, islands on phase-2 lines, the timing without break) were each
seen to fail on a planted fault in a scratch copy of the testbench.

3 Specification
===============

Interface specification, section 5.3, now says that the first line of an
applied timing may carry no island where H_ACTIVE + ISLAND_POS is less
than 12. The two restart clocks carry that line's first characters and the
count is taken a clock before the preamble, so a preamble at character 8 or
10 of that line has no count point. The design keeps this behaviour, which
HDMI 1.4 allows, and no RTL, test or layout changed for it.

4 Layouts
=========

The mended RTL changes synthesis, so every layout is new. The flow
settings are those of L19 to L22.

=======  ============================  ================================
Layout   Level                         DEF MD5
=======  ============================  ================================
L23      release 1.2's, mhb_core       edc59ab9d3b435ea4c2181c8127ba792
L24      release 1.3's, mhb_core_eco   26373a50792be641415667ba024e3fc4
L25      compact derivative            9b76cba09db0c83690904a297b8c43f1
L26      single-port derivative        783f2c7643b5578713a97a35515dea86
=======  ============================  ================================

L18r is L18 laid out again at its own commit adb06b7, for the comparison in
section 5. Its DEF (46d737e332d204b399568d36c7f894f0) gives the slacks,
hold and area of L18's row in runs/runs.rst exactly.

5 Workload power of the single-port derivative
==============================================

L22 read 31.786 mW against the goal of 31.7 mW, and L26, from the mended
RTL with the same settings, read 31.789 mW in a power check of its own
(`signoff run --only power`), although its link clock tree has 3,086
buffers against L22's 3,279. The breakdown of that run
(scripts/power_breakdown.py) against L18's (SO22, 31.279 mW) puts 0.412 mW
of the 0.510 mW rise in the clock-tree buffers (5.931 against 5.519 mW),
spread over all three trees: link 3.758 against 3.601 mW, pix 1.587 against
1.457 and byp 0.586 against 0.461. The flip-flops, SRAMs and repair cells
moved by less than 0.1 mW together.

Most of the tree power is in the trees above the clock gates, which toggle
in every clock: on L26 the link tree's 253 buffers there take 2.74 mW, the
pixel tree's 216 take 1.33 mW and the bypass tree's 13 take 0.30 mW, while
the 3,664 buffers behind the 227 clock gates take 1.57 mW. A trace of the
netlists of L26 and of L18r shows where they differ. On L26 the pixel tree
reaches its clock gates at levels 4 to 6 and its ungated registers at level
8, against 3 to 5 and 7 on L18r, with 23 buf_1 delay cells at level 5 that
balance the ungated registers against the gated branches; the bypass tree
reaches its two stage gates at level 4 with five buf_16, against level 3
and three. The placement that the new netlist got moved the gated
registers of u_lb_take out to the east edge (x up to 1,410 um against
1,238), and the tree builder answered with the extra level. A register's
clock-pin internal power in the kit's typical library is flat from 0.097
to 0.174 ns of clock slew, so a tighter slew at the leaves saves nothing in
the registers.

The trials below each changed one setting of the single-port derivative
from L26, on the same RTL. Power is the sign-off command's power check
where it was run; the others were judged by their trees.

=======  =====================================  ==============================================
Layout   Change from L26                        Result
=======  =====================================  ==============================================
L26a     set_max_transition 0.11 -clock_path    link tree 4,409 buffers (leaves held to
         in the flow's SDC                      84.7 ps); the trunk-pin edit of the ECO stage
                                                could not place a moved leaf buffer
                                                (97.5% local use); stopped
L26b     as L26a, 0.13 ns                       link tree 4,045 buffers; not measured
L26c     leaf slew aim 1.25 times               link tree 3,952 buffers; not measured
L26d     leaf slew aim 1.5 times                link tree 3,574 buffers; not measured
L26e     sg13g2_buf_4 leaves                    link tree 2,596 buffers, but clock power at
                                                uniform activity 12.3 mW against 11.1
L26f     tree skew bound 0.4 ns (0.3)           link tree 3,273 buffers, 440 of them above
                                                the gates in 12 levels; 32.661 mW
L26g     tree skew bound 0.5 ns                 31.725 mW; the pixel tree above its gates
                                                30 buffers (0.26 mW) against 67 (0.51 mW);
                                                link skew 0.568 ns at the slow corner
                                                against the limit of 0.6
L26h     tree skew bound 0.6 ns                 31.610 mW; link skew 0.634 ns at the slow
                                                corner (own clock check), over the limit
L26i     power recovery after the clock tree    544 cells smaller and 146 buffers fewer,
         with 0.3 ns setup margin               about 0.6% of the logic's power at uniform
                                                activity; the final report stopped on 8 nets
                                                touching other metal after the trunk edits
=======  =====================================  ==============================================

Only L26h met the goal, and its link skew broke the limit. A wider skew
bound takes the pixel tree's balancing level away, but the link tree's skew
then comes within 0.03 ns of the limit at 0.5 ns and over it at 0.6 ns,
and at 0.4 ns the tree builder built a larger link tree. The leaf settings
gave larger trees or more clock power, and the power recovery gained too
little to close the gap by itself. L26 therefore keeps the settings of L22,
and the miss stays open in signoff/pending with the figure of SO32.

6 Sign-off runs SO29 to SO32
============================

`make signoff-base`, `make signoff-eco` and `make signoff-compact` with
--record ran side by side at dc340f7 (SO29 to SO31), and
`make signoff-sp` with --record at c368692 (SO32), each at four threads.
Every own check passed before each sign-off run started, and the model
check passed on all four layouts. All eleven jobs of `make proofs` gave
their expected results on the mended RTL. The verdicts:

=======  ======  ============  ================================================
Run      Layout  Verdict       Checks
=======  ======  ============  ================================================
SO29     L23     SIGNOFF PASS  31 passed; frozen, levels, record not applicable
SO30     L24     SIGNOFF OPEN  30 passed; mutants 28 of 30 (bar 96%), pending
SO31     L25     SIGNOFF OPEN  30 passed; mutants 28 of 30 (bar 96%), pending
SO32     L26     SIGNOFF OPEN  29 passed; goals (power 31.789 mW against 31.7)
                               and mutants 28 of 30, both pending
=======  ======  ============  ================================================

The draw of mutants is that of SO23 to SO28, and the survivors are the same:
17 and 27 in every level but the single-port derivative, 15 and 22 there,
with 99 and 106 among the control mutants of release 1.2's testbench and
99 in release 1.3's. The goals check of SO32 printed:

::

    OPEN  goals        2 of 3 items passed, 0 s
            fail power_mw: 31.789 (at most 31.7)

The main figures against those of the layouts they replace:

=========================  ===============  ===============  ===============  ===============
Figure                     L23 (L19)        L24 (L20)        L25 (L21)        L26 (L22)
=========================  ===============  ===============  ===============  ===============
Setup, func, slow (ns)     1.230 (2.241)    1.205 (1.469)    1.082 (1.207)    0.727 (0.863)
Hold, fast (ns)            0.077 (0.066)    0.052 (0.051)    0.080 (0.100)    0.109 (0.109)
Power at workload (mW)     27.23 (27.28)    27.34 (27.80)    27.39 (27.25)    31.79 (31.79)
IR drop, worst rail (%)    0.45 (0.31)      0.27 (0.25)      0.34 (0.91)      0.81 (0.88)
Logic cells                29,600 (29,406)  29,459 (29,417)  29,459 (29,417)  35,124 (35,115)
Spare modules, cells       69, 966          72, 1,008        81, 1,134        82, 1,148
                           (71, 994)        (72, 1,008)      (81, 1,134)      (84, 1,176)
Coverage, lines/branches   99.22/97.99      99.22/98.17      99.22/98.17      99.25/98.25
Mutants, all/control       28/30, 18/20     28/30, 19/20     28/30, 19/20     28/30, 20/20
=========================  ===============  ===============  ===============  ===============

7 Open and not run
==================

- No release run was made; the work is not released.
- L24 and L25 miss release 1.3's mutant bar (28 of 30 against 29), and L26
  its mutant bar and the power goal; the three are not signed off.
- The kit's density deck and extra DRC rules were not run on L23 to L26.
- The trials L26b to L26f were judged by their trees; only L26f, L26g and
  L26h had a power check. Their databases, but those of L26g and L26h, were
  overwritten by the next trial.
- The case of section 2 sends each burst at one place in the line, and its
  island sizes are checked from the first island after the packets are
  stored, a point that the testbench sets, since the specification gives
  no latency for it. That the count point now also falls on the lengthened
  line after an acquisition is not checked by any run: the specification
  allows the first island after a restart to hold fewer packets.
- The worst-path records and the power breakdowns of release 1.2's level,
  release 1.3's level and the compact derivative were not renewed for L23
  to L25.
