==============================================================================
Run record: release 1.7, three packet and timing faults mended, layouts L19 to L22
==============================================================================

:Runs: P1, L19, L20, L21, L22, SO23, SO24, SO25, SO26, R11
:Starting point: R10 (release 1.6, commit 463eb4b, layouts L15 to L18)

1 Target
========

Three faults left after release 1.6, two of them in its own mends, are
mended at their causes in rtl/, and so in release 1.2's level, release 1.3's
patched copy, the compact derivative and the single-port derivative. Each
has a case in the testbench that fails on the RTL of release 1.6 and passes
after the mend, in release 1.2's testbench and, through eco/bench.patch, in
release 1.3's and the single-port derivative's. The four levels are laid
out once from the mended sources, as L19 to L22, each with its own whole
sign-off run and the project's own checks.

2 Faults, mends and tests
=========================

The table gives each fault, the mend and the case that shows it, with what
the case printed on the RTL of release 1.6 (commit 32007fa). The messages
were the same in all three testbenches, which the sign-off command's lock,
design and bench checks ran with the new testbench and the old RTL.

=====  ================================  =====================================  ====================  ==========================================
Fault  Seen at the ports                 Mend                                   Case (run)            Before the mend
=====  ================================  =====================================  ====================  ==========================================
1      the four packets waiting in the   mhb_link_rx: the staging FIFO keeps    68 packets over a     68 packets shown in order (4 missing);
       staging FIFO at a link stop       its packets and its word index         stop; one and six     1 packet ending 5 link clocks before
       were never sent                   through a stop and drains into the     packets ending 5 and  the loss (1 missing); 6 packets, the
                                         buffer meanwhile; only a pixel or      7 link clocks before  last ending 7 before it (4 missing)
                                         link reset empties it                  a loss (islands)
2      after a link reset, packets       mhb_link_rx, mhb_island, mhb_lb_wr:    link resets of 0.3    2 or 3 packets from before the reset in
       from before it were sent and      the rebase flag is acknowledged by     and 100 ns during     islands begun after it; 4 of 10, 16, 12
       later ones dropped, since the     the pixel side, which first sends a    and between islands,  and 24 new packets shown; with islands
       buffer counted as full until a    read pointer past every packet an      at 74.25 and 25 MHz,  off, 4 of 11 shown and 3 from before
       flush ended                       island may have counted; the link      with islands on and   the reset
                                         side starts there and runs after the   off (islands)
                                         acknowledge; the flush drops the rest
                                         after 15 clocks and any island under
                                         way; a pixel reset takes the same
                                         handshake
3      the restart clocks sent HSYNC     mhb_timing: the restart pairs are      H_ACTIVE 4, H_FRONT   characters 4 to 7 of the last blanking
       inactive where an applied timing  decoded from the applied values        0 (and 2, and V_BACK  line 354h where 0ABh is due, and 154h
       with H_FRONT 0 has it active      (HSYNC, VSYNC, video preamble and      0) at both frame-end  where 2ABh is due with V_BACK 0; the
                                         guard band)                            phases and after a    same after a pixel reset (4 errors)
                                                                                pixel reset (config)
=====  ================================  =====================================  ====================  ==========================================

Fault 2's first mend kept the pointer take after a pixel reset and stopped
the staging FIFO's drain during a stop. A read of the plan before layout
(design review, section 7) showed that a pixel reset left the link side
counting the buffer as full against a read pointer of 0, the cause of fault
2 in another place, and that packets staged at a stop could fill the FIFO
against a burst once the link side ran again. Both were mended before any
layout run that is recorded here. The new runs' CPU time stays under 2.5 s
(islands) and 1.7 s (config) per level, against the mutant runs' limit of
15 s. No run was added, and no check was changed or removed.

P1 was a scratch sweep on the mended RTL, outside the repository, of the
distance between the end of a data-island packet at the lanes and the lane
word in which a lane loses alignment: 1 to 40 link clocks, at skews of 0
and 110 characters either way, with either lane losing alignment and the
EOP on either lane. A packet ending less than 5 link clocks before the loss
was dropped and one ending 5 or more was kept, except with the EOP on the
lane that leads by 110 characters, where the bound is 27. On the RTL of
release 1.6 the bounds were 13 and 35, since the staging FIFO was emptied at
the stop. The interface specification, section 2.4, gives the mended bounds.

3 Specification
===============

The interface specification states what the design does in three places
where it said otherwise or nothing. Section 4.3 now says that a commit
waiting behind an open transfer at a pixel reset is sent in place of the
resent copy or after it: the design sends it in place, so the newest commit
is applied last with one resynchronization saved. Section 4.5 says that an
announcing toggle that the 64-clock rule delays carries the PLL_NOMINAL of
the configuration applied by then: a configuration replaced within the
spacing has its word never sent. Section 2.4 gives P1's drop bound. None of
the three needed RTL, a test or a layout run.

4 Layouts
=========

The mended RTL changes synthesis, so every layout is new. Each level was
laid out at three threads, and again from its synthesis onwards at four,
with the same DEF byte for byte, so the flow's results do not depend on the
thread count. Their views and pictures were made before the sign-off runs.

=======  ============================  ================================
Layout   Level                         DEF MD5
=======  ============================  ================================
L19      release 1.2's, mhb_core       13f01c052dea10dc718eac241a5cec44
L20      release 1.3's, mhb_core_eco   12a9d9c6f20626bcbf2aa81ca9ae7225
L21      compact derivative            725c3e9a9b7157513e75e6e8765d226c
L22      single-port derivative        1728a52316fb24a7b0aad6b9add05fa3
=======  ============================  ================================

On L21a the clock-tree stage moved u_lb_wr.write_address[5] 28 um, to
210.2 um from the nearest link module, and the spare check failed from 4_cts
on. The compact derivative's modules now aim 40 um inside the 200 um
(flow/config_compact.mk), which gives L21 81 modules and a largest distance
of 194.6 um at every stage.

5 Sign-off runs SO23 to SO28
============================

`make signoff THREADS=4` with --record on all four levels ran at f33d288
(SO23 to SO26, 60 minutes), and `make signoff-base` and
`make signoff-compact` with --record at e0fe047 (SO27 and SO28). Every own
check passed before each sign-off run that started, and the model check
passed on all four layouts. The verdicts (runs/signoff_1_7.txt):

=======  ======  ============  ================================================
Run      Layout  Verdict       Checks
=======  ======  ============  ================================================
SO23     L19     SIGNOFF FAIL  30 passed; faults: the build of clock_leaf_delay
                               stopped on an inverting leaf (sg13g2_inv_8)
SO24     L20     SIGNOFF FAIL  30 passed; mutants 28 of 30 (bar 96%)
SO25     L21a    not run       the spare check failed before it
SO26     L22     SIGNOFF FAIL  29 passed; power 31.786 mW (goal 31.7);
                               mutants open (28 of 30)
SO27     L19     SIGNOFF PASS  31 passed; frozen, levels, record not applicable
SO28     L21     SIGNOFF FAIL  30 passed; mutants 28 of 30 (bar 96%)
=======  ======  ============  ================================================

The planted fault now skips leaves without pin X, and its build alone then
passed 12 of 12 on L19 before SO27. The survivors of the current draw are
17 and 27 in every level but the single-port derivative, with 99 and 106
among the control mutants of release 1.2's testbench and 99 in release
1.3's. Mutant 27, pop taken as word_index == 7 without issue, was caught
before the staging FIFO drained through a stop; it now reaches no write,
and the proof m27_func shows it (tb/README.rst section 4.6). Release 1.2's
level keeps its own bar of 26 of 30; release 1.3's level and the compact
derivative miss release 1.3's bar of 29 and are listed in signoff/pending.

The single-port derivative's power rose 0.507 mW over L18. make
sp-power-breakdown on SO26's folder, set beside runs/power_breakdown_sp.rst
(SO22 on L18), puts 0.455 mW of it in the clock-tree buffers (4,363 cells,
5.974 mW, against 3,964 and 5.519 mW): the link clock tree has 3,279 buffers for 8,662 sinks against 2,986
for 8,659, with 2,370 leaf buffers against 2,222, and more buffers of
fanout 1 and 2 above the leaves. The units' own power moved by less than
0.05 mW. No layout change has been tried.

The main figures against those of the layouts they replace:

=========================  ===============  ===============  ===============  ===============
Figure                     L19 (L15)        L20 (L16)        L21 (L17)        L22 (L18)
=========================  ===============  ===============  ===============  ===============
Setup, func, slow (ns)     2.241 (1.966)    1.469 (1.676)    1.207 (1.801)    0.863 (0.813)
Hold, fast (ns)            0.066 (0.029)    0.051 (0.063)    0.100 (0.086)    0.109 (0.093)
Power at workload (mW)     27.28 (27.53)    27.80 (27.62)    27.25 (27.34)    31.79 (31.28)
IR drop, worst rail (%)    0.31 (0.55)      0.25 (0.43)      0.91 (0.31)      0.88 (0.87)
Logic cells                29,406 (29,465)  29,417 (29,372)  29,417 (29,372)  35,115 (34,904)
Spare modules, cells       71, 994          72, 1,008        81, 1,134        84, 1,176
                           (71, 994)        (74, 1,036)      (67, 938)        (86, 1,204)
Coverage, lines/branches   99.22/97.99      99.22/98.17      99.22/98.17      99.25/98.25
Mutants, all/control       28/30, 18/20     28/30, 19/20     28/30, 19/20     28/30, 20/20
=========================  ===============  ===============  ===============  ===============

6 Open and not run
==================

- No release run was made; the work is not released.
- L20 and L21 miss release 1.3's mutant bar (28 of 30 against 29), and L22
  its mutant bar and the power goal; the three are not signed off.
- The kit's density deck and extra DRC rules were not run on L19 to L22.
- Spare cells are 3.3% to 3.9% of the logic cells, above the plan's 1% to
  3%.
- Design review cases F7 and F8 (a video guard band before a frame-end
  apply, and register values that the restart clocks cannot carry) stay
  open; F3 and F5 are argued in the block specification but no run sends
  their inputs.
- The proof of mutant 27 covers mhb_link_rx alone; that the one clock of a
  different write pointer reaches no port rests on the block specification,
  section 7.
- L20's smallest margin is 0.051 ns of hold at the fast corner (SO24).
- The worst-path and power-breakdown records in runs/ remain those of the
  release 1.6 runs SO18 to SO22; they were not renewed for L19 to L22.
