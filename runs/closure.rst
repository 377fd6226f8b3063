============================================
Run record: closure of the signed-off layout
============================================

1 Starting point
================

Layout L4 (RTL frozen at 4e80886, outline fixed at d0e1d1b) ended SIGNOFF PASS
in run SO2 and again in the release run R1. Seven mutants survived, the
project's own checks had not been seen to fail inside the sign-off run, the
kit's extra DRC rules and density rules had not been run, the flow redid
every stage on any change, and the record gave no path-level account of the
margins. This record gives each decision taken since, with its figures. The
RTL was not changed.

The runs named here are listed in the table below.

=====  ========  ===========================================================
Run    Commit    Content
=====  ========  ===========================================================
D1     2c01e8a   kit's extra DRC rules and density rules on L4's GDS
                 (--only drc, own configuration copy with both switched on)
B1     c2a388a   make layout from an empty build folder (runs/stage_restart.rst)
mutA   working   lock, design, bench, coverage and mutants checks with the new
       tree      testbench cases, before they were committed at 06325fb
L5     bb7fbba   layout with decap cells and metal fill
D2     ed10493   kit's extra DRC rules and density rules on L5's GDS
SO3    ed10493   whole sign-off on L5 with --record: SIGNOFF PASS
=====  ========  ===========================================================

2 Outline goal
==============

The locked limits now hold the outline fixed at RTL freeze as a goal,
die_area_um2 between 4,010,700 and 4,010,900. The copy is in
signoff/mhb_core.limits.toml. In SO3 the goals check passed 3 of 3 items:
the workload's line-buffer words (1,000 per 1,000 link clocks, at least
1,000) and both bounds of the die area (4,010,782 um2).

3 Surviving mutants
===================

Each survivor of SO2 got a case in an existing run. The bench keeps its twelve
runs, the most that the sign-off command takes, and each run stays within
its budget of 40 s of simulation. tb/README.rst (section 4) gives each case. The table
below gives the result.

======  ====================================  ==============================
Mutant  Change                                Caught by
======  ====================================  ==============================
10      u_tmds_enc0.disparity never reset     none at the ports in mode func
                                              (proof, section 3.1)
26      first comma search inverted           skew
27      u_link_rx.issue stuck at 1            pixel_reset (test mode)
98      framed_before compare stuck at 0      line_phase
100     buffer_full fill test stuck at 1      link_reset
103     framed_tail_write never reset         none (proof, section 3.1)
111     second comma search stuck at 0        skew
======  ====================================  ==============================

The mutants check caught 27 of 30 and 16 of 20 control mutants in SO2, 29 of
30 and 19 of 20 in mutA, and the same in SO3. Coverage rose from 98.95% to
99.02% of lines and from 97.04% to 97.60% of branches.

3.1 The two equivalent mutants
------------------------------

Mutant 10 differs at the ports only after a pixel reset that holds no rising
edge of pix_clk, which needs test_mode. In mode func the reset synchronizer
holds the pixel domain in reset for two edges, and the second clears the
count before a character leaves the encoder. A miter of the reset
synchronizer, the encoder and a copy without the disparity reset
(tests/formal/proof_m10.sv) is proved equal with test_mode at 0 and fails
at step 7 with test_mode free.

Mutant 103 never enables a byte: both bounds of the tail range are reset with
framed_tail_write, so the range is empty until all three are loaded again.
A shadow register without reset beside mhb_link_rx
(tests/formal/proof_m103.sv) gives the same byte enables as the design, and
a copy with the shadow loaded inverted fails at step 5. `make proofs` runs
the four jobs (1 min 15 s) and expects exactly these results. Neither proof
runs in the sign-off or in CI.

4 Faults in the project's own checks
====================================

signoff/mhb_core.toml plants eleven faults, one for each own check or rule
of a check. Each damages a copy of a built file or patches a copy of a
source, and the check must fail with the message given. The faults check
passed 11 of 11 in SO3 (111 s). The faults are listed in the table below.

============================  ===============================  ======================================
Fault                         Check                            Message
============================  ===============================  ======================================
rules_padding                 routed rules, padding            0.00 um apart
rules_reserved_track          routed rules, reserved Metal5    of the reserved track at
rules_rail_stack              routed rules, rail reach         has no stack to TopMetal1
rules_trunk_layer             routed rules, clock trunk layer  um on Metal3
clock_leaf_delay              clock insertion and skew         check_clocks: FAIL
floorplan_macro_turned        floorplan                        u_lb_mem_1 is N, not FS
flow_port_misnamed            placed-design flow check         constraint names nothing
scan_chain_cut                scan shift                       SCAN SHIFT MISS
xcheck_toggle_reset           four-state reset                 XCHECK MISS
views_reserved_track_covered  abstract read-back               reserved tracks not cleared
views_model_without_spef      timing-model check               where the model and the netlist
                                                               disagree
============================  ===============================  ======================================

The clock fault turns one link-clock leaf buffer into a delay cell and
reroutes its two nets, which took link_clk's slow-corner skew from 0.363 to
0.936 ns (limit 0.6). The checks no longer wait for the flow's stage stamps,
so a damaged copy is checked as it stands.

5 Extra DRC rules and density
=============================

5.1 Before
----------

D1 ran the kit's density rules on L4 (29 min) and found every layer but
GatPoly under its minimum. The layout then had no fill at all. The extra
rules ran in six tiles of one thread each. One tile ended with 0 markers
after 37 min. The other five were stopped before they ended, once the fill
below had changed the layout, and gave no result.

5.2 Cause and fix
-----------------

Plain fill cells left the free row sites (about half the core) without
Activ, and no metal fill was drawn. Two changes in the flow scripts answer
this. flow/decap.tcl places sg13g2_decap_8 and sg13g2_decap_4 in the free
sites before detailed routing, so the router sees them (placed after routing
they break M1.b), with fill cells in the gaps left over. The finishing stage
runs the flow's density fill with flow/fill.json, written from the kit's
filler rules: 5 by 2 um fillers (3 by 1 um in narrow gaps) on Metal1 to
Metal4 along each layer's direction, 1.2 um apart and 0.42 um from other
metal, and 10 by 5 um fillers on TopMetal1, 3 um from each other and from
the straps. The platform sets its own fill rules over the design's, so the
Makefile passes flow/fill.json on the command line.

Metal5 and TopMetal2 are not filled. The reserved Metal5 tracks repeat every
1.68 um, and a filler must keep 0.42 um from the chip's wire on each track,
which leaves bands of 0.64 um, below the kit's minimum filler width of
1 um. TopMetal2 belongs to the chip.

5.3 After
---------

D2 ran the same rules on L5. The densities are compared in the table below
(global figures, in percent of the die).

==========  ========  ========  ================  =================================
Layer       L4 (D1)   L5 (D2)   Rule              Result on L5
==========  ========  ========  ================  =================================
Activ       29.90     38.99     35 to 55          pass
GatPoly     19.35     26.60     15 at least       pass
Metal1      24.73     41.09     35 to 60          pass
Metal2      14.57     36.63     35 to 60          pass
Metal3      16.63     39.16     35 to 60          pass
Metal4      16.46     40.92     35 to 60          pass
Metal5       8.76      8.76     35 to 60          M5.j and 20 windows of M5Fil.h
TopMetal1    5.71     41.53     25 to 70          pass
TopMetal2    0.00      0.00     25 to 70          TM2.c, the chip's layer
==========  ========  ========  ================  =================================

The density markers on L5 are M5.j (1), M5Fil.h (20 windows of 800 um) and
TM2.c (1), all for the reasons above. D2 took 86 minutes at -j 4, and its
drc check failed on these three rules alone (runs/drc_density.txt). No rule of the layout itself was
broken: the main rules in SO3 found 0 markers, and the extra rules in D2
found 0 markers in each of their six tiles.

The decap cells raised the workload's power from 35.17 mW (SO2) to
35.28 mW (SO3), and left the slack and the clock trees as they were: worst
setup 2.182 ns and worst hold 0.034 ns in both runs.

5.4 Decision
------------

The extra rules stay out of make signoff. They ran clean in D2, but in six
tiles of one thread each that took 19 to 67 minutes apiece, and the longest
tile alone took longer than the whole run SO3 (64 minutes) beside it. A
release run of this size leaves them out too. Density stays out of make
signoff as well, because Metal5 and TopMetal2 stay under their minimum for
reasons that the block cannot change, and D2 is its record.

6 Flow restarts by stage
========================

Each stage now redoes itself only when the content of its inputs changes.
runs/stage_restart.rst gives the runs: a touched checkout redid nothing, a
changed clock-tree script restarted at the clock tree and gave the same DEF
and database as a full rebuild, and an ECO edit restarted at the ECO stage.

7 Worst paths and margins
=========================

runs/worst_paths.rst gives the worst setup and hold path of each clock and
mode in SO3 and what limits each. The fast-corner hold slack of 0.034 ns is
a register-to-SRAM path, u_lb_rd.address[8] to B_ADDR[8] of u_lb_mem_2, set
by the SRAM's hold time of 0.328 ns. It rests on two buffers of timing
repair's rebuffering (rebuffer11567, sg13g2_buf_1, and rebuffer11559,
sg13g2_buf_16), not on an inserted hold cell, so an ECO that upsizes
rebuffer11567 or unloads its net cuts it directly.

8 Not done or not checked
=========================

- Metal5 and TopMetal2 density, for the reasons in section 5.
- The shift-mode setup reports of SO3 list too few paths to settle the worst
  link_clk and byp_clk path in shift; runs/worst_paths.rst gives the range.
- The formal proofs of mutants 10 and 103 are not part of the sign-off or
  CI.
- The clock check reads insertion delays 0.012 to 0.043 ns later on L5 than
  on L4, while SO3's clock arrivals and slacks equal SO2's. Its own
  extraction reads the database with the fill; whether sign-off's extraction
  counts the fill was not traced.
