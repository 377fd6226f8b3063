=================================================
Run record: clock-tree growth from L8 to L9
=================================================

:Runs: G1 (scratch builds and probes of the tree step)
:Starting point: R4 (release 1.2, commit e58f6f5, layout L9) and R3 (release
                 1.1, commit 9791f9e, layout L8)

This record follows up section 4.2 of runs/release_1_2.rst. With the same
sinks, the clock trees of L9 (e58f6f5) have 3,683 buffers against 3,036 in
L8 (9791f9e), and the tree builder decided differently about waiting for a
later tree. The scratch builds and probes below locate the cause.

1 Cause
=======

The spare flops flip the builder's decision, and L9's database then sits
above a second choice of the builder that gives the larger trees. Each of
the 66 spare modules holds one sg13g2_sdfrbpq_1 whose clock pin is tied low,
so L9's placed database has 66 registers that no clock reaches. With 54 or
more such registers, the tree builder stops building a tree to end later for
the hold of paths into a later tree. It then names, as its reason, a clock
gate whose enable is reached from outside the tree without a hold check.
With 53 or fewer it waits as in L8. The count alone decides. It held for the
first and for the last flops by name, with their pins tied, open or
unconnected, and for unwired flops added to L8's own placed database at the
places of L9's spares. A thousand extra clocked registers did not move it,
so it is not a share of the registers.

Without the wait, L9's database gets sharper leaves on all three clocks. The
largest slew at a register falls from between 150 and 165 ps to between 126
and 137 ps, and leaf buffers rise from 1,820 to 2,057 on link_clk. That step
is the 21% growth. It needs the spare gates as well as the flops. With the
flops removed from L9's placed database, the builder waits and builds 3,151
buffers. With 212 of the 660 spare gates removed, in name order or every
seventh first, it still does not wait, but builds 3,152. One unwired
sg13g2_nand2_1 added back restores 3,683, while an unwired sg13g2_inv_1 or
two unwired sg13g2_decap_4 cells do not. How the builder makes this second
choice was not found. It is not a general effect of the decision. L8's
placement with 54 unwired flops added stops waiting and still builds 3,035
buffers, and the other scratch builds that do not wait end between 3,038 and
3,198.

2 Mechanism at the clock gate
=============================

The gate that L9's builder names, u_tmds_enc2.u_data_gate.u_cell
(sg13g2_slgcp_1), is reached from outside the pix_clk tree only through its
test enable, in both placed databases. Its SCE pin is driven by the scan_en
port through the scan-enable buffers. The flow SDC declares scan_en a static
test control (bound_asynchronous_input in constraints/mhb_core_common.sdc),
which bounds its late paths and removes its hold checks. Its GATE pin comes
from the six u_timing.pair_a_stage[3] and pair_b_stage[3] registers of
pix_clk, inside the tree, with hold checked. All 173 clock gates take SCE
from scan_en alone. The way that the builder names is therefore the same in
L8, where the builder did not look for it. Other builds named
u_lb_rd.u_word_gate or u_cfg_sync.u_shadow_gate, whose test enables also
come from scan_en alone.

The trace of the named gate in the two placed databases gives the figures
below (trace_gate.tcl).

================================================  ============  ============
Item                                              L8            L9
================================================  ============  ============
Source behind SCE                                 scan_en       scan_en
Early check at SCE                                none          none
Late bound at SCE, slack (ns)                     4.17          4.19
Hold slack at GATE, pix_clk (ns)                  0.42          0.41
Clock gates with SCE from scan_en alone           173 of 173    173 of 173
Edge-triggered registers with a clock pin         8,939         9,005
Registers without a clock at their clock pin      0             66
================================================  ============  ============

Everything else that entered the tree step was ruled out. The synthesis
netlist, the floorplan database and the placed SDC of L8 and L9 are
identical, and global placement wrote the same report in both. The build
nospare keeps all of L9's flow files, including the SPARE_* settings, the
global_place_post.tcl hook and the Makefile's stage inputs, and switches only
the insertion off. It reproduces L8's trees exactly. The build l9 reproduces
L9's trees exactly.

3 Scratch builds
================

Each build below ran placement and the tree step from L9's synthesis and
floorplan, at THREADS=4 with the flow's default placement seed. The first
three rows each add one difference to the row above. Every later row changes
one thing in l9. The decision column sums up what the builder reported.
"Waits" means that it let a tree end up to the given time later, so that
paths into a later tree keep their hold. "No wait" means that it did not,
because no hold check covers a way into the named clock gate from outside
the tree. Buffers, leaf buffers and latency are given for link_clk, pix_clk
and byp_clk in that order.

.. list-table::
   :header-rows: 1
   :widths: 12 30 17 15 24 22 8

   * - Build
     - Change
     - Buffers (total)
     - Leaf buffers
     - Latency (ps)
     - Decision
     - Time (s)
   * - nospare
     - L9's flow with the spare insertion switched off
     - 2,351 / 626 / 59 (3,036)
     - 1,770 / 458 / 38
     - 1157-1539 / 1463-1759 / 1327-1416
     - Waits, 280 ps
     - 23.4
   * - gates_only
     - Insertion on, modules without the flop (858 cells)
     - 2,368 / 633 / 85 (3,086)
     - 1,763 / 473 / 48
     - 1315-1670 / 1183-1472 / 1362-1431
     - Waits, 291 ps
     - 22.7
   * - l9
     - The flop back in each module, as at e58f6f5 (924 cells)
     - 2,780 / 822 / 81 (3,683)
     - 2,057 / 545 / 49
     - 1316-1685 / 1402-1687 / 1440-1515
     - No wait, u_tmds_enc2.u_data_gate
     - 8.8
   * - flops_only
     - Modules of the flop and its ties alone (198 cells)
     - 2,263 / 692 / 83 (3,038)
     - 1,675 / 491 / 54
     - 1222-1576 / 1246-1542 / 1343-1370
     - No wait, u_lb_rd.u_word_gate
     - 6.8
   * - plain_flops
     - sg13g2_dfrbpq_1 in place of sg13g2_sdfrbpq_1
     - 2,380 / 657 / 87 (3,124)
     - 1,784 / 477 / 52
     - 1232-1598 / 1153-1440 / 1354-1376
     - No wait, u_lb_rd.u_word_gate
     - 11.9
   * - flops_sinks
     - Spare flop clock pins on their domain's clock (sinks 6,498 / 2,274 / 247)
     - 2,377 / 642 / 64 (3,083)
     - 1,758 / 451 / 41
     - 1215-1578 / 1600-1885 / 1308-1357
     - Waits, 441 ps
     - 24.8
   * - no_ties
     - No tie cells, spare inputs left open (726 cells)
     - 2,374 / 653 / 63 (3,090)
     - 1,797 / 464 / 37
     - 1326-1673 / 1516-1808 / 1496-1611
     - No wait, u_lb_rd.u_word_gate
     - 9.2
   * - spares_moved
     - Each module 60 um right of its planned centre
     - 2,403 / 640 / 59 (3,102)
     - 1,751 / 458 / 38
     - 1185-1532 / 1366-1641 / 1277-1373
     - No wait, u_cfg_sync.u_shadow_gate
     - 6.1
   * - link_pix
     - Spares for link_clk and pix_clk only (63 modules)
     - 2,293 / 804 / 101 (3,198)
     - 1,727 / 536 / 53
     - 1110-1538 / 1497-1723 / 1204-1232
     - No wait, u_cfg_sync.u_shadow_gate
     - 7.9
   * - link_byp
     - Spares for link_clk and byp_clk only (47 modules)
     - 2,318 / 608 / 83 (3,009)
     - 1,717 / 454 / 51
     - 1401-1742 / 1420-1643 / 1310-1356
     - Waits, 249 ps
     - 28.4

The build nospare matches L8's tree step in every figure, and l9 matches
L9's. Only the run times differ, since other runs shared the machine. L8's
step took 51 s and L9's took 10 s. Every build that waited took 22 to 29 s,
and every build that did not wait took 6 to 12 s. The builds with 47 or fewer
spare flops, or with clocked spare flops, waited. Those with 63 or 66
unclocked spare flops did not.

4 Probes of the tree step
=========================

To separate the two choices, the tree step was run alone on L8's and L9's
placed databases from the release runs, read only, after an edit in memory
(tree_step.tcl, with the step's settings taken from the flow). The probes
give the results below. "Unwired" cells have no pin connected and stand at the places
of L9's spares.

===  ==================================================  ===========  ===============
No.  Edit                                                Buffers      Decision
===  ==================================================  ===========  ===============
p00  L9 as placed                                        3,683        No wait
p01  L9, 66 spare flops removed                          3,151        Waits, 330 ps
p02  L9, spare flop clock pins left open                 3,683        No wait
p03  L9, all five spare flop pins left open              3,683        No wait
p04  L9, spare flops on their domain's clock             3,106        Waits, 294 ps
p05  L9, 53 spare flops kept (the last 53 by name)       3,164        Waits, 313 ps
p06  L9, 54 spare flops kept (the last 54 by name)       3,683        No wait
p07  L9, 53 spare flops kept (the first 53 by name)      3,164        Waits, 313 ps
p08  L9, 54 spare flops kept (the first 54 by name)      3,683        No wait
p09  L9, all 660 spare gates removed                     3,164        No wait
p10  L9, all 198 spare ties removed                      3,683        No wait
p11  L9, dont_touch cleared on every spare               3,683        No wait
p12  L9, 211 spare gates removed in name order           3,683        No wait
p13  L9, 212 spare gates removed in name order           3,152        No wait
p14  L9, 211 spare gates removed, every seventh first    3,683        No wait
p15  L9, 212 spare gates removed, every seventh first    3,152        No wait
p16  p15 and one unwired sg13g2_nand2_1                  3,683        No wait
p17  p15 and one unwired sg13g2_inv_1                    3,152        No wait
p18  p15 and two unwired sg13g2_decap_4                  3,152        No wait
p19  L9, all ties and 14 spare gates removed             3,683        No wait
p20  L9, all ties and 211 spare gates removed            3,152        No wait
p21  L8 as placed                                        3,036        Waits, 280 ps
p22  L8 and 53 unwired spare flops                       3,036        Waits, 280 ps
p23  L8 and 54 unwired spare flops                       3,035        No wait
p24  L8, 54 unwired flops, 1,000 flops on link_clk       3,214        No wait
p25  L8, 66 unwired flops, 700 unwired nand2_1           3,067        No wait
p26  L8, 66 unwired flops, 1,100 unwired nand2_1         3,067        No wait
===  ==================================================  ===========  ===============

Apart from p04, which adds 66 sinks, the probes on L9's database give one
of two sets of trees. The large set has 2,780 / 822 / 81 buffers, and the
small set has 2,446 to 2,459 / 643 or 644 / 62. Probe p01, which waits, and
p13, which does not, build nearly the same trees (3,151 and 3,152). Probes
p12 to p20 place the step between the two sets at a size of the spare logic.
It does not matter which gates are removed, the ties count as well (p12
against p20), and the decap cells do not count (p18).

5 Commands
==========

The scripts and patches are in runs/clock_growth/. The scripts were
rewritten for the repository from those of the scratch study. With them, a
fresh clone of the repository repeated the builds nospare and l9, the probes
p00, p05 and p06, the two lists of spare places and both traces. The trees
and decisions matched the tables above, the lists and traces
matched the scratch study's files, and the flow's logs of placement and of
the tree step differed from the scratch study's only in run time and memory.

The scripts run from any folder of a checkout and find it from their own
place. They take PDK_ROOT and FLOW_HOME from the environment, and the
variables in the following table set the rest.

===========  ===============================================  ==================
Variable     Meaning                                          Default
===========  ===============================================  ==================
L9_BUILD     Build folder of release 1.2 (L9)                 none
L8_BUILD     Build folder of release 1.1 (L8)                 none
SCRATCH      Scratch root of the builds and probes            build/clock_growth
PROBE_LOGS   Folder of the probes' logs, lists and traces     SCRATCH/probes
BASE_COMMIT  Commit of the builds' worktrees                  e58f6f5
THREADS      Threads of the flow and of the tree step         4
===========  ===============================================  ==================

The builds run in worktrees of the checkout at e58f6f5, under
build/clock_growth/worktrees/, each with its own build folder
build/clock_growth/NAME/. The checkout's own files stay as they are. A build
takes the patch named after it, and l9 takes none. The patches also apply at
later commits, since flow/config.mk, flow/global_place_post.tcl and
flow/spare_cells.tcl were still those of e58f6f5 at 0a1df7c. The folder
build/clock_growth/seed holds a copy of release 1.2's synthesis and
floorplan from L9_BUILD, whose stage digests equal those that make computes
at e58f6f5 (synthesis c60518a4b55eac9b, floorplan c35461f24503fd01).
run_build.sh makes the seed on its first call.

The builds run as below, from the top of the checkout.

::

   S=runs/clock_growth
   $S/run_build.sh nospare
   $S/run_build.sh gates_only
   $S/run_build.sh l9
   $S/run_build.sh flops_only
   $S/run_build.sh plain_flops
   $S/run_build.sh flops_sinks
   $S/run_build.sh no_ties
   $S/run_build.sh spares_moved
   $S/run_build.sh link_pix
   $S/run_build.sh link_byp

For one build NAME, run_build.sh does the following.

::

   git worktree add --detach build/clock_growth/worktrees/NAME e58f6f5
   git -C build/clock_growth/worktrees/NAME apply $PWD/runs/clock_growth/NAME.patch
   cp -a build/clock_growth/seed build/clock_growth/NAME
   ln -sfn $PWD/build/clock_growth/NAME build/clock_growth/worktrees/NAME/build
   make -C build/clock_growth/worktrees/NAME cts THREADS=4

The tree step's log is then
build/clock_growth/NAME/flow/logs/ihp-sg13g2/mhb_core/base/4_1_cts.log, and
summary.py prints its figures.

The probes run tree_step.tcl through layout_run.sh. That script takes the
layout tool's command and the flow's tool variables from tools/tools.mk.
With those variables, flow_settings.mk expands the step's settings from
flow/config.mk and the platform's configuration, as the flow does for its
own tree step. The tree builder's options are therefore flow/config.mk's
CTS_ARGS, which holds CTS_CLUSTER_SIZE, CTS_BUF_DISTANCE, CTS_LEAF_BUFFER and
the tool include's CTS_TOOL_ARGS with CTS_MAX_SKEW. A probe reads the placed
database, its SDC and the manufacturing rules of the build folder that it is
given, and writes its log to build/clock_growth/probes. The probes and
traces run as below, from the top of the checkout.

::

   S=runs/clock_growth
   P=$PWD/build/clock_growth/probes
   $S/make_lists.sh
   $S/run_probe.sh p00_l9 $L9_BUILD
   KIND=flops $S/run_probe.sh p01_no_flops $L9_BUILD remove_kind.tcl
   PINS=CLK $S/run_probe.sh p02_clk_open $L9_BUILD open_flop_pins.tcl
   PINS="D SCD SCE CLK RESET_B" $S/run_probe.sh p03_pins_open $L9_BUILD open_flop_pins.tcl
   $S/run_probe.sh p04_flops_clocked $L9_BUILD clock_flops.tcl
   FROM=13 TO=65 $S/run_probe.sh p05_53_flops $L9_BUILD keep_flops.tcl
   FROM=12 TO=65 $S/run_probe.sh p06_54_flops $L9_BUILD keep_flops.tcl
   FROM=0 TO=52 $S/run_probe.sh p07_53_flops_first $L9_BUILD keep_flops.tcl
   FROM=0 TO=53 $S/run_probe.sh p08_54_flops_first $L9_BUILD keep_flops.tcl
   KIND=gates $S/run_probe.sh p09_no_gates $L9_BUILD remove_kind.tcl
   KIND=ties $S/run_probe.sh p10_no_ties $L9_BUILD remove_kind.tcl
   $S/run_probe.sh p11_free_dont_touch $L9_BUILD free_dont_touch.tcl
   COUNT=211 STRIDE=1 $S/run_probe.sh p12_211_gates_off $L9_BUILD remove_gates.tcl
   COUNT=212 STRIDE=1 $S/run_probe.sh p13_212_gates_off $L9_BUILD remove_gates.tcl
   COUNT=211 STRIDE=7 $S/run_probe.sh p14_211_gates_off_s7 $L9_BUILD remove_gates.tcl
   COUNT=212 STRIDE=7 $S/run_probe.sh p15_212_gates_off_s7 $L9_BUILD remove_gates.tcl
   COUNT=212 STRIDE=7 ADD_MASTER=sg13g2_nand2_1 ADD_COUNT=1 PLACES=$P/l9_spares.list \
     $S/run_probe.sh p16_212_off_nand2_on $L9_BUILD remove_gates.tcl
   COUNT=212 STRIDE=7 ADD_MASTER=sg13g2_inv_1 ADD_COUNT=1 PLACES=$P/l9_spares.list \
     $S/run_probe.sh p17_212_off_inv_on $L9_BUILD remove_gates.tcl
   COUNT=212 STRIDE=7 ADD_MASTER=sg13g2_decap_4 ADD_COUNT=2 PLACES=$P/l9_spares.list \
     $S/run_probe.sh p18_212_off_decaps_on $L9_BUILD remove_gates.tcl
   COUNT=14 STRIDE=7 TIES=0 $S/run_probe.sh p19_ties_off_14_gates_off $L9_BUILD remove_gates.tcl
   COUNT=211 STRIDE=7 TIES=0 $S/run_probe.sh p20_ties_off_211_gates_off $L9_BUILD remove_gates.tcl
   $S/run_probe.sh p21_l8 $L8_BUILD
   UNCLOCKED=53 PLACES=$P/l9_spare_flops.list $S/run_probe.sh p22_l8_53_flops $L8_BUILD add_flops.tcl
   UNCLOCKED=54 PLACES=$P/l9_spare_flops.list $S/run_probe.sh p23_l8_54_flops $L8_BUILD add_flops.tcl
   UNCLOCKED=54 CLOCKED=1000 PLACES=$P/l9_spare_flops.list \
     $S/run_probe.sh p24_l8_54_flops_1000_clocked $L8_BUILD add_flops.tcl
   UNCLOCKED=66 GATES=700 GATE_PLACES=$P/l9_spares.list PLACES=$P/l9_spare_flops.list \
     $S/run_probe.sh p25_l8_66_flops_700_nand2 $L8_BUILD add_flops.tcl
   UNCLOCKED=66 GATES=1100 GATE_PLACES=$P/l9_spares.list PLACES=$P/l9_spare_flops.list \
     $S/run_probe.sh p26_l8_66_flops_1100_nand2 $L8_BUILD add_flops.tcl
   for b in l8 l9; do
     B=$L8_BUILD; [ $b = l9 ] && B=$L9_BUILD
     R=$B/flow/results/ihp-sg13g2/mhb_core/base
     DATABASE=$R/3_place.odb SDC=$R/3_place.sdc GATE_CELL=u_tmds_enc2.u_data_gate.u_cell \
       $S/layout_run.sh $S/trace_gate.tcl > $P/trace_$b.log 2>&1
   done

6 What failed or went unchecked
===============================

The tree builder's rules were read only from its behaviour. The switch at 54
unclocked registers was found by bisection and held in every probe, but
whether it is a fixed count or a share of something other than the
registers was not settled. The second choice, which gives the large trees,
was located only in L9's database, which sits 211 spare gates (about
2,070 um2 of cells) above its edge. Its rule was not found, and it did not
appear on L8's placement with up to 1,100 unwired gates added (p25, p26).

The probes add unwired cells over cells that are already placed, without
legalization, and the tree builder sees those overlaps. Only the tree step
was compared. Timing repair, routing, routed timing and power were not
rebuilt for any scratch build. No change to the flow that would restore the
wait in L9 was tried beyond the builds in the table. Every build started from
the seed, so a build from an empty folder was not run, although its stage
digests agree with the seed's. The run times depend on the load from other
runs on the machine.

The other eight builds and 24 probes were not repeated with the rewritten
scripts. Their results come from the scratch study's scripts, which read
the same settings from literals and fixed folders. The edit scripts that
the repeat did not use differ from the scratch ones only in their comments.

7 Files
=======

The patches are in runs/clock_growth/, one a build and named after it, and
the build l9 needs none. The scripts beside them are run_build.sh,
run_probe.sh, make_lists.sh, layout_run.sh with flow_settings.mk, the tree
step tree_step.tcl with spares.tcl and the edit scripts, list_spares.tcl,
trace_gate.tcl and summary.py. summary.py finds the figures in the tree
step's log with the patterns of tools/clock_growth_messages.py. Each build's
folder build/clock_growth/NAME/ holds its make.log and the flow's logs, and
its worktree is build/clock_growth/worktrees/NAME/. The probes' logs, the
traces and the lists of L9's spare places are in build/clock_growth/probes/.
After build/clock_growth is deleted, git worktree prune forgets the
worktrees.
