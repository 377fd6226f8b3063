==================================================================
Run record: the compact derivative, layout L11 (CA1 to R7)
==================================================================

:Runs: CA1, CB1, SO13, CH1, CS1, CS2, L11, SO14, G1, R7
:Starting point: R6 (release 1.3, commit 96e045e, layouts L9 and L10)

1 Target
========

The chip asks for area back. The compact derivative, mhb_core_compact, has
release 1.3's function in a die of at most 3,000,000 um2, 25.2% below the
4,010,782 um2 of the full-size block, laid out anew on all layers beside
releases 1.2 and 1.3. Its limits are those of mhb_core with the die-area
goal in place of the full-size outline (signoff/mhb_core_compact.limits.toml),
and every other target of release 1.3 is held: slack in both modes at every
corner, the port budgets, insertion delay at most 2.7 ns and skew at most
0.6 ns per domain, IR drop, 31.7 mW at the workload, the manufacturability
rules, DRC and LVS, scan, the bypass stages, throughput, spares and the
mutant and coverage bars of the ECO's configuration.

The derivative starts from its own synthesis of release 1.3's patched RTL
(build/compact/synth, 28,575 logic cells as in S5) and runs the full-size
flow with flow/config_compact.mk (doc/spec.rst section 14). The outline is
fixed by the goal: a core of 1,529.28 by 1,912.68 um and a die of 1,549.44
by 1,935.36 um, 2,998,724 um2, at 64.8% utilization by the specification's
definition.

2 Floorplan attempts
====================

Two columns of SRAMs and the corridor would take 1,471 of the 1,529 um of
core width, so every arrangement has the seven macros in one column.
Two arrangements were judged at placement, global route and a trial tree
before any routing:

- CA1, the column on the west edge, each slice's two banks facing one
  channel, the logic region of 733.8 um east of it, and both clocks
  entering 200 um east of the column (CLOCK_PIN_X = 905).
- CB1, the column against the corridor on the east side, the logic region
  west of it, and both clocks entering 200 um west of the column
  (MACRO_COLUMN = east, CLOCK_PIN_X = 550 on make's command line).

The trial tree is `make trial-clock-check` on the tree step's database,
with wires estimated from the placement, against 2.4 ns of insertion and
0.5 ns of skew. The table below gives the figures of both at the slow
corner.

=====================================  =============================  =============================
Figure                                 CA1, west column               CB1, east column
=====================================  =============================  =============================
Placed setup slack, func (link / pix   1.084 / 2.399 / 1.572 ns       0.844 / 0.407 / 1.532 ns
/ byp, ideal clocks)
Setup slack after the tree's repair    1.694 ns                       0.323 ns
Global route, resources used           19.27%, no overflow            20.49%, 5 tracks of overflow
                                                                      left after the repairs
Tightest area                          108% (channel 1's mouth),      127% at (835.2, 590.4) um,
                                       0.1% of the die above 100%     1.2% of the die above 100%
Trial tree, link_clk                   1.680 ns, skew 0.385 ns        1.727 ns, skew 0.320 ns
Trial tree, pix_clk                    1.420 ns, skew 0.334 ns        1.771 ns, skew 0.297 ns
Trial tree, byp_clk                    1.318 ns, skew 0.028 ns        1.402 ns, skew 0.090 ns
Clock buffers (link / pix / byp)       2,384 / 670 / 75               2,188 / 710 / 68
=====================================  =============================  =============================

Both trial trees stay inside 2.4 ns and 0.5 ns. CB1 is worse at every
other figure: global routing ended the repairs with overflow, and its placed
pixel slack is 0.407 ns (at u_island.subpacket_parity), against 2.399 ns in
CA1. Its congestion was not analysed further. The incremental routing after
the repairs reported CB1's overflow only as a warning, which the layout's
overflow gate did not read; the gate reads it since d6f5206. CA1 goes on.
A column in the middle with logic on both sides was not tried: each slice's
channel would then open on both sides, so its write logic and its read
logic would face each other across 685 um of macro.

CA1 routed to GDS on the first pass with no router violation. SO13, a whole
run of the derivative's configuration on it, passed 30 of 31 checks, with
setup 1.868 ns, hold 0.049 ns and 27.31 mW. It failed the faults check on
two entries: the outline fault's text stood in the passing output too, and
the spare check failed without a fault, since two reset synchronizer
registers lay 264 and 499 um from a module of their clock (section 3).

3 Layout L11
============

Two changes separate L11 from CA1, each tried in a build of its own.

Spares. Global placement put cells that connect to the west-edge pins over
the macro column, and legalization moved them up to 230 um into the nearest
free rows: u_link_reset_sync.sync_stage[1] from y = 1,789 to 1,905 um and
u_pix_reset_sync.sync_stage[1] from 1,387 to 1,618 um. The modules had been
put down at their places after global placement. In CS1
(flow/spare_cells_legal.tcl) the modules go in after detailed placement,
with every other cell locked while they are legalized. The spare check then
passed at every stage, with 69 modules (44 link, 22 pixel, 3 bypass) and
966 cells.

Hold into the SRAMs. CS1's slack check gave 0.033 ns of hold at the fast
corner into u_pkt_mem's A_ADDR[4]. CH1 raised the repair's hold margin from
0.15 to 0.2 ns and took 7,171 hold buffers against 2,246, for 0.124 ns of
worst hold in the flow's report, and was dropped. CS2 keeps the margin
and adds 0.1 ns of hold uncertainty at the SRAM clock pins for the repair
alone (SRAM_HOLD_UNCERTAINTY = 0.15): 2,140 hold buffers against CS1's
2,069, and 0.067 ns of hold at sign-off into u_lb_mem_2's A_DIN[6], with
setup at 1.848 ns. CS2's routed DEF is L11's byte for byte.

The table below gives L11's stage figures from the flow's own reports.

======================================  ==============================================
Figure                                  L11
======================================  ==============================================
Placed setup slack, func (link / pix /  1.026 / 2.302 / 1.572 ns; shift 5.880 ns
byp, ideal clocks)
Clock buffers (link / pix / byp)        2,210 / 604 / 71, 2,885 in all; leaf buffers
                                        1,626 / 453 / 48
Hold buffers of the tree's repair       2,140
Global route                            19.29% of the resources, no overflow; Metal2
                                        24.31%, Metal3 19.70%, Metal4 28.45%, Metal5
                                        9.76%; tightest area 104% in channel 1, 0.1%
                                        of the die above 100%; 3,733,950 um of wire
Detailed route                          0 violations, 0 antenna violations
Routed setup, slow (link / pix / byp)   2.090 / 2.688 / 1.844 ns (flow's SDC)
Standard-cell area                      892,277 um2 (die 2,998,724 um2, 67% of the
                                        core with the macros)
Routed DEF                              MD5 2d6ef12064410db934b9f9757fc59cf6
======================================  ==============================================

Over the same sinks, the trees have 22% fewer buffers than L9's 3,683 and
5% fewer than L8's 3,036, on a die 25% smaller. The tree builder again did
not wait for a later tree, as in L9, and the derivative also has more than
53 unclocked spare flops (69), which section 7 finds to decide that. The
share of the smaller die in the smaller trees was not separated.

.. image:: ../doc/images/mhb_core_compact_layout.png
   :width: 400
   :alt: routed layout L11

The picture (`make compact-images`) shows the column on the west edge with
the wires of each channel running to its mouth, the logic region and the
corridor on the east edge; doc/images/mhb_core_compact_clock_trees.png
shows the trees, link_clk in yellow from the north pin and pix_clk in cyan
from the south pin.

4 Sign-off of L11 (SO14)
========================

SO14 ran the derivative's configuration on L11 at -j 4 with --record, in
the working build, after make compact-layout, compact-views and
compact-views-update:

::

    signoff run signoff/mhb_core_compact.toml --out build/signoff/mhb_core_compact --record -j 4

It ended SIGNOFF PASS with 31 checks passed (frozen and levels not
applicable, and record writing runs/signoff.csv rather than comparing). The
table gives its main figures against L10's in R6.

=======================================  ==============================  ==============================
Figure                                   L11 (SO14)                      L10 (R6)
=======================================  ==============================  ==============================
Setup slack, func, slow                  1.848 ns at byp_out_valid;      0.375 ns
                                         1.895 ns inside the block
Setup slack, shift, slow                 5.793 ns                        5.979 ns
Hold slack, fast                         0.067 ns, u_lb_wr.write_data    0.062 ns
                                         into u_lb_mem_2's A_DIN[6]
Port-register skew from the mean        0.099 / 0.092 / 0.034 ns        within 0.5 ns
(link / pix / byp, slow)
Static IR drop                           0.40% VDD, 0.35% VSS            0.65% VDD, 0.55% VSS
Power at the workload                    26.88 mW                        27.66 mW
Die area                                 2,998,724 um2                   4,010,782 um2
Wire length                              2,846,700 um                    -
Bench, gate simulation                   17 of 17, 24 of 24              17 of 17, 24 of 24
Mutants                                  29 of 30, 19 of 20              29 of 30, 19 of 20
Coverage                                 99.08% lines, 97.89% branches   99.08%, 97.89%
Faults                                   13 of 13                        10 of 10
DRC, LVS, antenna, routing               pass                            pass
=======================================  ==============================  ==============================

The survivors are mutants 17 and 99, as in R6. The faults check planted
each of the thirteen faults of the configuration in a copy and saw each own
check fail on it: the four rules faults, the clock leaf, a removed spare, a
turned macro, a widened die, a cut scan chain, a toggle without reset, a
model written without parasitics, a covered reserved track and two pins
trading names in the abstract. runs/worst_paths_compact.rst gives the worst
paths of each clock, mode and corner, and runs/power_breakdown_compact.rst
the power by kind: the 2,885 clock-tree buffers take 5.24 mW, against
5.76 mW for the 3,683 of L9 in R6's run of release 1.2. The model check
then held the derivative's timing models to the netlist and to SO14 within
10 ps or 1% at all five modes and corners.

The routing check's two sessions took 11 minutes (tile 37) and 29.5 minutes
(tile 46.3) at four threads, beside no other sign-off run.

5 Own checks on L11
===================

The project's own checks ran on L11's build with the derivative's settings
(make compact-TARGET), and each passed.

======================================  ==============================================
Check                                   Result on L11
======================================  ==============================================
Floorplan (compact-floorplan-check)     64.8% utilization (65 +/- 3), die 1,549.44 by
                                        1,935.36 um at 1:1.249, 2,998,724 um2 (at most
                                        3,000,000), seven macros in one west column in
                                        order and orientation, channels 67.5 um, no cell
                                        in a keep-out, 521 ports on their edges and
                                        layers, both bypass stages in the corridor's
                                        ends, eight chains
Manufacturability rules                 0 of 4 missed: 69 padded spares, 1,152 reserved
                                        Metal5 tracks empty, 507 rails reaching
                                        TopMetal1, 989 trunk nets with 493 um below the
                                        clock layers
Clock trees, routed and extracted       link_clk 1.616 ns, skew 0.371 ns; pix_clk
(slow corner)                           1.383 ns, 0.303 ns; byp_clk 1.239 ns, 0.079 ns
Trial tree (compact-trial-clock-check)  link_clk 1.711 / 0.361 ns, pix_clk 1.476 /
                                        0.266 ns, byp_clk 1.352 / 0.032 ns
Abstract                                1,152 reserved tracks open, 523 pins in the
                                        order of release 1.2's abstract on every edge
Spares at four stages                   pass: 69 modules, every register within 200 um
                                        of a module of its clock (largest 177.7 um link,
                                        179.7 um pixel, 167.3 um bypass)
Scan shift, routed netlist              8 of 8 chains
Four-state reset, RTL and netlist       23 control outputs known after every reset
======================================  ==============================================

The routed trees are within 1.7 ns and 0.4 ns at the slow corner, against
1.67 ns and 0.48 ns for link_clk in L9, so the review's case of trees that
span the whole column (doc/design_review.rst, C1) is met with more margin
than at full size. Each check has a planted fault under the derivative's
configuration (section 4).

6 Releases 1.2 and 1.3
======================

The derivative changed shared files: flow/floorplan_size.tcl counts the
macro columns, flow/cts.tcl takes SRAM_HOLD_UNCERTAINTY, the Makefile takes
the flow settings as FLOW_CONFIG, the overflow gate reads one message more
(tools/tools.mk, which is an input of synthesis), and the floorplan and
abstract checks take the derivative's plan. Each change of a stage's input
made the stages after it run again for L9 and L10. After the last of them
(ac146e4), make rebuilt L9 from synthesis with a routed DEF of MD5
5f6900172af905082df4fa7d008c8bb8 and L10 on it with MD5
0421bb573b4047ffe8279b041cdc4c27, the DEFs of releases 1.2 and 1.3. The
floorplan check passed on L9's placed DEF and the abstract check on L9's
abstract with the new options. R7 (section 8) rebuilds and signs off both
from a clean checkout.

7 Clock-tree growth of release 1.2 (G1)
=======================================

The cause of L9's 21% larger clock trees against L8 was looked for on L9's
own flow, apart from the derivative: scratch builds from L9's netlist and
floorplan with the spare insertion switched off, then one difference at a
time, and probes of the tree step alone on the release databases
(runs/clock_growth.rst, scripts and patches in runs/clock_growth/). The
committed layouts were not touched.

The build with the insertion off reproduces L8's trees exactly, and L9's
flow reproduces L9's. The spare flops decide: with 54 or more registers
whose clock pin no clock reaches (L9 has 66, their clocks tied low), the
tree builder stops waiting for a later tree, and with 53 or fewer it waits
as in L8. L9's database then also sits above a size of spare logic at which
the builder builds the larger trees: with the flops removed it waits and
builds 3,151 buffers, and with 212 of the 660 spare gates removed it does
not wait but builds 3,152, against 3,683. The rule of that second step was
not found. The derivative's tree step made the same decision not to wait,
with 69 unclocked spare flops, and builds 2,885 buffers.

8 Release run R7
================

R7 cloned a7bdb63, the commit that adds the records of SO14, into an empty
folder, with build/ a link to an empty folder, an empty HOME and an
environment of PATH, PDK_ROOT, FLOW_HOME and TMPDIR alone, and ran:

::

    make signoff THREADS=4 COMPACT_SIGNOFF_FLAGS=--release

make built L9, then L10 and L11 beside the rest of L9's sign-off, each
level in a make of its own, and the derivative's sign-off run was its
release run. CI (`bash .ci/run` on a clean clone of a7bdb63 with an empty
HOME, at the lowest priority) ran beside R7's first 24 minutes and passed
in 24 minutes.

=======================================  ==================================================
Step                                     Result
=======================================  ==================================================
L9 rebuilt                               routed DEF MD5 5f6900172af905082df4fa7d008c8bb8,
                                         equal to R4's
L10 rebuilt on it                        routed DEF MD5 0421bb573b4047ffe8279b041cdc4c27,
                                         equal to R6's
L11 rebuilt from its own synthesis       routed DEF MD5 2d6ef12064410db934b9f9757fc59cf6,
                                         equal to SO14's; views equal to views/compact/
Own checks of the three levels           pass: floorplan (L11), scan shift 8 of 8 chains,
                                         four-state reset on RTL and netlist, rules,
                                         clocks, abstract, spares (L9 and L11 at four
                                         stages, L10 with the used cells), models at
                                         five modes and corners; L10's mask XOR only
                                         metal and via layers
Derivative's release run, -j 4           SIGNOFF PASS mhb_core_compact: 32 passed; not
                                         applicable: frozen, levels; report.json gives
                                         release true
L10's sign-off run                       SIGNOFF PASS mhb_core_eco: 33 passed; not
                                         applicable: levels; frozen 19 of 19 against
                                         the rebuilt L9
L9's sign-off run                        SIGNOFF PASS mhb_core: 32 passed; not
                                         applicable: frozen, levels
make signoff, 93 min                     exit 0 (05:25 to 06:58)
=======================================  ==================================================

The derivative's release run gave SO14's figures: setup 1.848 ns, hold
0.067 ns, 26.88 mW, and its record check passed 17 of 17 figures against
runs/signoff.csv. Its faults check caught 13 of 13, goals passed 3 of 3
(die area, throughput, power), mutants 29 of 30 and 19 of 20 with
survivors 17 and 99, coverage 99.08% of lines and 97.89% of branches, and
the model check then passed at all five modes and corners. L10's and L9's runs gave R6's figures (setup 0.375 and 1.569 ns, hold
0.062 and 0.066 ns, 27.66 and 27.64 mW), and their record checks passed 17
of 17 figures, faults 10 of 10 and 12 of 12, goals 4 of 4 each.
runs/signoff_release_1_4.txt holds the verdict lines, and
runs/worst_paths_compact.rst is written from the release run's reports.

The routing check's sessions took the times below, from each session's
command file to its last report line.

==========  ===================  ===================
Level       Tile 37              Tile 46.3
==========  ===================  ===================
L11         9.2 min              26.5 min
L10         23.8 min             34.9 min
L9          20.0 min             44.1 min
==========  ===================  ===================

Every run set patience = 6, which allows each session 60 minutes; this is
the first release run with that setting. With three sign-off runs and CI on
the machine, L9's second session took 44.1 minutes, which the default
30 minutes would have stopped.

Release 1.4 is commit a7bdb63, signed off by R7 for all three levels.
Releases 1.2 (e58f6f5) and 1.3 (96e045e) stay buildable and signed off from
the same checkout, and R7 rebuilt their layouts byte for byte.

9 Not run
=========

- The kit's density deck and extra DRC rules were not run on L11's GDS
  (make drc-extra with the derivative's variables). Metal5 keeps the
  reserved tracks of L9, so its density stays below the kit's minimum as in
  D3 and D4, and TopMetal2 stays with the chip.
- A middle column, or any arrangement beside CA1 and CB1, was not built.
- The cause of CB1's overflow and of its slower pixel paths was not traced.
- The spare check's report names each module's region by the full-size
  floorplan's bands, so on L11 it calls most modules "bypass corridor". The
  distances and the verdict do not depend on it.
- The rule by which the tree builder builds the larger trees on L9's
  database (section 7) was not found, and the share of the smaller die in
  L11's smaller trees was not separated from that of the spare flops.
