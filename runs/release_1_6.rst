==========================================================================
Run record: release 1.6, five functional faults mended, layouts L15 to L18
==========================================================================

:Runs: L15a, L18a, SO18a, SO19a, L15, L16, L17, L18b, SO18, SO19, SO20, SO21, L18, SO22, R9, R10
:Starting point: R8 (release 1.5, commit d0cbd38, layouts L9, L10, L11 and L14)

1 Target
========

Five faults of the RTL, seen at the ports against the interface
specification, are mended at their causes in the sources of every level:
rtl/ for release 1.2's level, and through it the patched copy of release
1.3, the compact derivative and the single-port derivative. Each has a case
in the testbench that fails on the RTL as it stood and passes after the
mend, in release 1.2's testbench and, through eco/bench.patch, in release
1.3's and the single-port derivative's. The four layouts are built once
from the mended sources, each with its own whole sign-off run and the
project's own checks. The locked limits now plan 30,000 cells, so the size
check bounds each netlist at 45,000 cells.

2 Faults, mends and tests
=========================

The table gives each fault with the unit where it was mended and the case
that shows it, and what the case printed on the RTL before the mend (the
sign-off command's design and bench checks on the new testbench with the
old RTL, in each of the three testbenches).

=====  ================================  =====================================  ====================  ==========================================
Fault  Seen at the ports                 Mend                                   Case (run)            Before the mend
=====  ================================  =====================================  ====================  ==========================================
1      a configuration taken at a frame  mhb_timing: apply_allowed set a        apply at a frame end  1 break at each apply; frames end at
       end left six characters of an     clock earlier, the two restart         in mid-clock and at   characters 2 and 2 of a clock, not 2 and 0
       old active line and two clocks    clocks send the new timing's last      a clock edge
       of 354h before the new timing     blanking line                          (config)
2      an acquisition in the clock of    mhb_timing: no line_start or           acquisition at slot   FILL_COLOR not sent in the acquisition
       an active line's start sent       line_tick from the acquisition clock   0 and slot 2          clock, a PLL toggle before the restart,
       buffer data and a toggle while                                           (acquisition)         input line 0 not on the first locked line
       unlocked and lost input line 0                                                                 (7 errors)
3      a link stop without reset         mhb_island: stored pointer held over   stops with 14 and 8   11 of 16 packets missing with ISLAND_MAX
       dropped the stored packets, and   a stop; mhb_link_rx: rebase flag and   packets stored, a     1, null packets; with the flag removed, 11
       an island counted before it sent  write pointer 96 slots ahead after a   link reset (islands)  stored packets shown in six lines after a
       null packets                      link reset                                                   link reset
4      register writes after a COMMIT    mhb_cfg_sync: a queued copy taken at   commit behind an      the second commit applied with the value
       that waits behind an open         a COMMIT made during a transfer        open transfer         written after it
       transfer were applied with it                                            (config)
5      a line marker taken 1,024 words   mhb_lb_wr, mhb_lb_rd: the marker       640-pixel line pairs  line 42 shown in FILL_COLOR; marker
       off at slow pixel clocks          crosses as the whole 11-bit address    at 5.5 MHz, 22        written at 1,888 taken as 864; loop words
                                                                                phases (line_phase)   1,064 from the nominal
=====  ================================  =====================================  ====================  ==========================================

Fault 3's first mend kept the packets over a stop but learned of a link
reset only when the link side ran again, so the stored packets went on
being sent through the stop that follows a reset. The rebase flag now
reaches the pixel side through a two-flop synchronizer while the link side
is stopped, and the case allows at most three stored packets (those an
island may already have counted) in the six lines after the reset. On the
first mend it failed with 11.

After all five mends the bench passes every run in the three testbenches.
The twelve runs of release 1.2's testbench took 8.3 s of simulation before
the new cases and 11.4 s after, within the 40 s that the sign-off allows. The mutant draws of the mended
RTL, with release 1.2's and release 1.3's benches, were run ahead of the layouts (make bench and
make eco-bench): 29 of 30 and 18 of 20 for release 1.2, 29 of 30 and 19 of
20 for release 1.3, the bars of each. The formal proofs of make proofs pass
on the mended RTL with their failing counterparts failing.

3 Layouts
=========

The mended RTL changes synthesis, so no layout of release 1.5 could be
kept. Release 1.3's level was a change in metal alone on L9: its script
finds the nets that it joins by simulating L9's netlist, and on the first
synthesis of the mended RTL it found no net that gives the ready term
(deskew-nets: no net gives ready), because synthesis had folded the term
into larger gates. Every mask changes with the mended RTL anyway, so
release 1.3's level is now laid out from its own synthesis of the patched
RTL, in release 1.2's outline and flow settings, as the compact derivative
is in its own (make/eco_layout.mk). Its sign-off configuration loses the
frozen check against L9 and gains the planted faults of a layout of its
own. The ECO's scripts stay in eco/ and ran at d0cbd38.

The first layouts at 9eef6ed each built in one to two minutes a level.
L15a missed the clock-trunk rule on one trunk:

    clock trunk layers      MISS          1  1024 trunk nets of 3146 clock nets, 514 um of wire below the clock layers
                              clknet_1_1__f_byp_clk runs 2.4 um on Metal3

It reaches the pin of clkbuf_2_1__f_byp_clk on a jog of 2.36 um, which the
trunk edit routed again with the same result; the single-port derivative's
trunk-pin edit, which moves such a cell along its row, now runs on every
layout (flow/eco/20_trunk_pins.tcl). L18a kept clknet_3_3__f_pix_clk 2.60 um
on Metal3 after both edits. That run lies away from the net's pins, where
the trunk crosses the via-stack column under a TopMetal1 VSS strap (x
891.98 to 894.18 um) at the height of a Metal5 VDD strap (y 919.72 to
920.72 um), so neither clock layer can cross there. A third edit
(flow/eco/30_trunk_detours.tcl) obstructs Metal2 and Metal3 over the column
4 um each way, routes the net alone again and removes the obstructions; the
trunk then ran 1.88 um below the clock layers, and all four layouts passed
the rules check.

The next make signoff with these edits stopped on two misses, and both runs
were stopped. SO18a's spare check found u_lane_rx1.word_q[3] 205.8 um from
the nearest link module after legalization, and SO19a's electrical check
found u_lb_mem_5 B_DOUT[5] driving 71.6 fF at the slow corner against its
64 fF limit (64.4 fF typical; sign-off takes the extracted capacitance
times 1.12 at the slow corner). The full-size flow now puts the spare
modules in after detailed placement, as both derivatives do, and repair
works to CAP_MARGIN = 20 on every layout (cf3d4c4). L15 to L17 and L18b
are the layouts of that flow. Their views and pictures were made from them
before the sign-off runs.

L18b had no decap cell: its power record showed no fill and decap leakage
and its DEF 201,059 plain fill cells. The trunk-pin edit had moved
u_lb_take.u_word_gate.u_cell and removed every filler of the layout to
legalize it, then put plain fill back. It now clears fill and decap cells
only in the moved cell's row and the rows beside it, over four times the
move and 20 um more each way (39 cells in L18, which keeps 50,374 decap
cells), at adb06b7. L15 to L17, where no cell moves, were rebuilt byte for
byte. L18 is the single-port layout of release 1.6.

=======  ============================  ================================
Layout   Level                         DEF MD5
=======  ============================  ================================
L15      release 1.2's, mhb_core       64391e21393b6810aa0b9229a05d96f2
L16      release 1.3's, mhb_core_eco   6b1bc62aac8fc8fd9ccd6b1c52b21864
L17      compact derivative            e6f7d71833bd1f6aaa7c45ddb29a3dc2
L18b     single-port derivative        56588d52be5b9abededb0ee188222b3a
L18      single-port derivative        46d737e332d204b399568d36c7f894f0
=======  ============================  ================================

4 Sign-off runs SO18 to SO22
============================

`make signoff THREADS=4` with --record on all four levels ran at d6dde03 in
47.9 minutes and renewed runs/signoff.csv (SO18 to SO21), and
`make signoff-sp THREADS=8` with --record ran on L18 at adb06b7 in 22.1
minutes (SO22). Every own check passed before
each sign-off run (views, floorplan, scan shift through 8 of 8 chains,
four-state reset on the RTL and the final netlist, rules, clocks, abstract,
spares at four stages), and the model check passed after each.

=======  ======  ============  ================================================
Run      Layout  Verdict       Checks
=======  ======  ============  ================================================
SO18     L15     SIGNOFF PASS  31 passed; frozen, levels, record not applicable
SO19     L16     SIGNOFF PASS  31 passed; frozen, levels, record not applicable
SO20     L17     SIGNOFF PASS  31 passed; frozen, levels, record not applicable
SO21     L18b    SIGNOFF OPEN  30 passed; mutants open (28 of 30, bar 96%)
SO22     L18     SIGNOFF OPEN  30 passed; mutants open (28 of 30, bar 96%)
=======  ======  ============  ================================================

The size check of each run, under the locked limits' plan of 30,000 cells:

    mhb_core          cells  29465 cells (at most 45000), buffers and ties aside; 30000 planned
    mhb_core_eco      cells  29372 cells (at most 45000), buffers and ties aside; 30000 planned
    mhb_core_compact  cells  29372 cells (at most 45000), buffers and ties aside; 30000 planned
    mhb_core_sp       cells  34904 cells (at most 45000), buffers and ties aside; 30000 planned

The main figures against those of the layouts they replace (L18 from
SO22):

=========================  ===============  ===============  ===============  ===============
Figure                     L15 (L9)         L16 (L10)        L17 (L11)        L18 (L14)
=========================  ===============  ===============  ===============  ===============
Setup, func, slow (ns)     1.966 (1.569)    1.676 (0.375)    1.801 (1.848)    0.813 (0.794)
Hold, fast (ns)            0.029 (0.066)    0.063 (0.062)    0.086 (0.067)    0.093 (0.061)
Power at workload (mW)     27.53 (27.64)    27.62 (27.66)    27.34 (26.88)    31.28 (31.31)
IR drop, worst rail (%)    0.55 (0.65)      0.43 (0.65)      0.31 (0.40)      0.87 (1.03)
Logic cells                29,465 (29,513)  29,372 (29,513)  29,372 (28,575)  34,904 (34,199,
                                                                              S8)
Spare modules, cells       71, 994          74, 1,036        67, 938          86, 1,204
                           (66, 924)        (66, 924)        (69, 966)        (84, 1,176)
Coverage, lines/branches   99.21/98.12      99.21/98.30      99.21/98.30      99.24/98.37
Mutants, all/control       29/30, 18/20     29/30, 19/20     29/30, 19/20     28/30, 20/20
=========================  ===============  ===============  ===============  ===============

The survivors are those of the earlier draws: 17 (u_video.upper_ok without
reset) and 99 (u_lb_rd.word_first without reset), which the project's
proofs show equivalent in mode func, and 106 in release 1.2's testbench; 15
and 22 on the single-port derivative. L18's two survivors keep it from its
bar, as on L14.

5 Release run R10
=================

R10 cloned 463eb4b into an empty folder with an empty home and ran

::

    make signoff THREADS=4 BASE_SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release \
      COMPACT_SIGNOFF_FLAGS=--release SP_SIGNOFF_FLAGS=--release

in 53 min 57 s. make exited 2 on the single-port derivative's run, so its
model check ran afterwards in the same clone (make sp-model-check, PASS).
Every layout was rebuilt with the DEF of its sign-off run byte for byte
(section 3), and every own check passed. The verdicts, with the record
check against runs/signoff.csv in each (runs/signoff_release_1_6.txt):

    SIGNOFF PASS mhb_core: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS mhb_core_eco: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS mhb_core_compact: 32 passed; not applicable: frozen, levels
    SIGNOFF FAIL mhb_core_sp (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels

A release run takes no pending row, so L18's open mutant bar fails there,
as L14's did in R8. A first release run, R9 on f6fa4e7, was stopped after
eight minutes when L18b's missing decap cells were found.

6 Open and not run
==================

- L18 misses the mutant bar, 28 of 30 against 29; it is not signed off.
- The kit's density deck and extra DRC rules were not run on L15 to L18.
- Spare cells are 3.2% to 3.5% of the logic cells with the modules put in
  after detailed placement, above the plan's 1% to 3%.
- Release 1.2's testbench still lacks the island case that catches mutant
  106; release 1.3's has it.
- The restart clocks of fault 1's mend assume that HSYNC starts at least ten
  characters into the line and that a frame ends with a blanking line.
- After a link reset, packets beyond the staging FIFO are dropped for up to
  three islands while the counted packets go out, and the mend of fault 3
  assumes that lane alignment and lock take more than about 6 link clocks
  after the reset (12 in the testbench).
- L15's smallest margin is 0.029 ns of hold into u_lb_mem_0's A_DIN[5] at
  the fast corner (runs/worst_paths.rst).
