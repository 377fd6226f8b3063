===========================================================
Run record: deskew lock change in metal alone (L10 to R6)
===========================================================

:Runs: S5, L10a, L10, SO11, R5 (not completed), R6, D4, SO12
:Starting point: R4 (release 1.2, commit e58f6f5, layout L9)

1 Target
========

Release 1.3 changes the deskew lock rule. Release 1.2 lost lock when an AM
left the deskew unit on one lane only, so a single bit error in one lane's
marker stopped the link side and cost the TV a picture. The new rule loses
lock at the second unmatched marker with no matched pair between them
(interface specification, section 2.3). The change is made as it would be
once release 1.2's masks exist: release 1.2's RTL, testbench and scripts
stay as they are, the RTL and test changes are patches in eco/ that make
applies to a copy, and the layout change is a script on L9's routed
database that uses L9's spare cells and changes metal and via layers alone.
Every target of release 1.2 is kept.

2 Function and tests
====================

The RTL patch adds one register, strike, to mhb_deskew, and replaces the
mismatch term of the lock logic with a count of unmatched markers over the
five output slots in order. The patched copy synthesizes to 28,575 logic
cells (S5, `make eco-synth`), against 29,513 for release 1.2's RTL. The
netlist of S5 is only the reference of the ECO's equivalence check; L10
keeps L9's cells.

The test patch adds the cases of the change to four of the twelve bench runs
(errors, link_reset, skew and islands), and the lock rule of either release
to the model. Each new case fails on release 1.2's RTL or on a fault planted
in a copy of the patched deskew unit; the table of the patched testbench
README, section 5, gives which. The island case of the interface
specification, section 2.4, kills control mutant 106, which survived
release 1.2's draw. SO11's function checks on the patched copy:

=====================  ===============================  ===========================
Check                  Bar of the ECO's configuration   SO11
=====================  ===============================  ===========================
bench                  every run passes                 17 of 17 items
mutants                29 of 30                         29 of 30
control mutants        18 of 20                         19 of 20
coverage, lines        99.08%                           99.08%
coverage, branches     97.71%                           97.89%
gatesim                every run on both netlists       24 of 24 items
=====================  ===============================  ===========================

The two survivors are mutants 17 and 99 of the earlier draws, in units that
the change does not touch. Their proofs m17_func and m99_video (make proofs)
pass on the patched RTL; the sign-off's own proof gave no answer within its
time in SO11, so they count as survivors there.

3 Layout L10
============

`make eco-layout` starts from L9's 6_final.odb, writes the flow variant eco,
and runs the flow's report and GDS steps on it. eco/deskew_nets.py finds the
nets to join by simulation: 4,096 random patterns through the output logic
of the deskew unit in L9's netlist match each term of the RTL (the marker
of each lane and slot, each slot's compare, the mismatch term and ready) to
exactly one net. It stopped, as it should, on a copy of the netlist with one
slot's XNOR made an AND.

L10a wired the logic in the form first planned, the five slot steps spread
over five modules (spare_link_13, 26, 24, 02 and 06, 21 gates). It routed
clean and passed DRC and LVS, but missed setup at the slow corner by
2.346 ns in sign-off on 23 endpoints (link_error, link_k, link_valid and
locked), since every hop between modules ran 150 to 400 um on the x1 marker
gates. With every gate at the lock logic, the placement estimate was
+1.56 ns, so wire and not depth was the cause. L10 packs the chain into the
two modules nearest the lock register, drives the two long hops from the
modules' buf_4 cells, and ends on the four gates of the old mismatch term,
which the change frees beside the lock logic:

==============  =========  ======================================  ===============
Module          Distance   Cells used                              Function
==============  =========  ======================================  ===============
spare_link_06   118.0 um   2 inv, 2 nand2, 2 nor2, mux2, a21oi,     slots 0 and 1
                           buf_4
spare_link_24   146.9 um   2 inv, 2 nand2, 2 nor2, mux2, a21oi,     slots 2 and 3
                           xor2, buf_4
spare_link_02   238.6 um   inv, xor2, a21oi, nor2, sdfrbpq          slot 4, strike
Lock logic      -          _32593_ inv, _32592_ nand2, _32421_      loss of lock
                           nand3, _32594_ nor2b
==============  =========  ======================================  ===============

The strike flop spare_link_02_sdfrbpq_0 drives the net u_deskew.strike. It
takes clknet_leaf_112_link_clk (five loads before, six after, within the
fanout limit of eight), net50531 (the lock register's reset source) and
net53798 (its scan enable source), and joins scan chain 3 between
u_deskew.g_entry[3].stored0[30] and u_deskew.current0[28], which then holds
1,290 flops. No hold repair was needed, so no spare buffer or inverter went
to hold. No cell was added, removed, moved or resized.

The router moves untouched neighbours and clock trunks of a routed database
even when they are fixed. eco/held_route.tcl therefore reads the patched
DEF in a scratch session, makes the other 45,955 nets special wiring,
routes only the patched nets (0 violations, 0 antenna violations), and
eco/splice.tcl puts their wiring into the patched database. Twelve untouched
nets had a wire over an output pin of a used spare, which had no net in L9
and which the router could not reach otherwise; they were released and
routed with the patched nets:

::

    _01783_  clknet_leaf_12__00725_  net53188  net54148  net57429  net9086
    u_deskew.current0[28]  u_deskew.current0[32]  u_deskew.g_entry[16].stored0[31]
    u_deskew.g_entry[17].stored0_idle  u_deskew.g_entry[23].stored0_idle
    u_deskew.previous0[17]

No clock trunk moved, so the trunk-access repair of L9 was not run again.
The new wire is 7,206 um. Metal fill was cleared within 0.42 um of the new
shapes only (60 shapes on Metal2, 153 on Metal3, 224 on Metal4), and none was
added. Fillers, decaps and ties stay. eco/moved_nets.py compares L10's DEF
with L9's: no component or special net differs, and no net beyond the 53
patched and 12 released ones.

.. image:: ../doc/images/mhb_core_eco_area.png
   :width: 480
   :alt: patched area of L10

The picture (`make eco-image`) shows the patched area: used spares in cyan,
the freed gates and the lock and strike registers in magenta, the patched
nets in green and the released ones in yellow.

4 Sign-off of L10 (SO11)
========================

SO11 ran every check of signoff/mhb_core_eco.toml on L10 with --record, in
the working tree of 894ce7a with L10's views as committed in 64ece5d, in
about 100 minutes beside the project's own checks and a CI run. It ended
SIGNOFF PASS with 32 checks, the record not compared (its first figures)
and levels not applicable.

::

    PASS  frozen       19 of 19 items passed, 410 s
    PASS  equiv        6 of 6 items passed, 412 s
    PASS  slack        39 of 39 items passed, 4536 s
    PASS  lvs          10 of 10 items passed, 5197 s
    PASS  faults       10 of 10 items passed, 222 s
    figures: ... power_mw=27.659 ... setup_slack_ns=0.37458 hold_slack_ns=0.062144 ...
    SIGNOFF PASS mhb_core_eco: 32 passed; not applicable: levels, record

The frozen check holds L10 to L9's final DEF: the same cells in the same
places, pins, pin order, outline and ports, and every shape on Metal1 to
TopMetal2 and their vias, except on the nets that the change wires, the
twelve released nets and the fill cleared beside them. It reported
cells_added, cells_removed, cells_resized and cells_moved 0 and
nets_rerouted 66 (the 65 nets and the fill). The equivalence check proved
L10's netlist equal to S5, the synthesized patched copy, and the rtl check
to the patched RTL.

==================================  ================  ================
Figure                              L9 (R4)           L10 (SO11)
==================================  ================  ================
Setup slack, slow, func             1.569 ns          0.375 ns
Hold slack, fast                    0.066 ns          0.062 ns
Power at the workload               27.64 mW          27.66 mW
Cell area                           914,790 um2       914,790 um2
Wire length                         2,984,840 um      2,989,080 um
Timed endpoints                     40,897            40,903
==================================  ================  ================

The worst setup path of L10 runs through the new logic, from
u_deskew.shift0[2] through the slot 0 marker and compare (_32276_,
_32322_) into spare_link_06, spare_link_24 and the freed gates, and on
through the valid term to u_deskew.link_error[2]. The part in the spares
and freed gates takes 1.98 ns of its 7.21 ns:

::

    0.6493    5.9985 ^ _32322_/Y (sg13g2_xnor2_1)
    0.2519    6.2503 v spare_link_06_nand2_1/Y (sg13g2_nand2_1)
    0.3081    6.5584 ^ spare_link_06_mux2_0/X (sg13g2_mux2_2)
    0.1393    6.6977 v spare_link_06_a21oi_0/Y (sg13g2_a21oi_1)
    0.2152    6.9129 v spare_link_06_buf_0/X (sg13g2_buf_4)
    0.2220    7.1349 ^ spare_link_24_a21oi_0/Y (sg13g2_a21oi_1)
    0.4992    7.6342 v spare_link_24_mux2_0/X (sg13g2_mux2_2)
    0.1278    7.7619 ^ _32592_/Y (sg13g2_nand2_1)
    0.2185    7.9804 ^ _32594_/Y (sg13g2_nor2b_1)
    0.2259    8.2063 ^ remap54283/X (sg13g2_and2_1)
    ...       8.9169   data arrival time
              9.2915   data required time
              0.3746   slack (MET)

runs/worst_paths_l10.rst gives the worst path of every clock, mode and
corner of SO11. The link clock's minimum period in L10's slow
timing model rose from 6.764 to 7.961 ns with it, within the 8.333 ns
period.

5 Own checks on L10
===================

=====================================  ====================================================
Check                                  Result on L10
=====================================  ====================================================
Manufacturability rules                0 misses: padding, reserved Metal5 tracks, 764 rails
(make eco-rules-check)                 to TopMetal1, 1,270 clock trunk nets
Clock insertion and skew               pass at every corner
(make eco-clock-check)
Spare check, plan less the used        pass: 24 used and connected, 900 left; failed on a
(make eco-spare-check)                 database with one more spare removed (fault)
Scan trace and shift                   8 of 8 chains, 8,940 flops on chains, the strike
(make eco-scan-shift)                  flop on chain 3; without the used list the trace
                                       reports the flop as 3 misses
Four-state reset (make eco-xcheck)     XCHECK PASS on the patched RTL and L10's netlist
Abstract and models                    pass; LEF equal to L9's
(make eco-abstract-check,
eco-model-check)
Mask XOR (make eco-xor)                only metal and via layers differ (section 6)
=====================================  ====================================================

6 Mask layers
=============

scripts/gds_xor.py compares L9's and L10's GDS layer by layer (KLayout,
flattened). The layers that differ are below. Every front-end layer in the
GDS (Activ, GatPoly, Cont, pSD and NWell), Metal1, TopVia1 and TopMetal1 is
equal, and neither GDS has shapes on TopVia2 or TopMetal2.
runs/gds_xor_l10.txt holds the whole report.

=========  ==========  =========  ==========  ============
Layer      Shapes      XOR (um2)  Fill        XOR (um2)
           differing              differing
=========  ==========  =========  ==========  ============
Via1       98          2.46       -           -
Metal2     236         209.07     60          369.00
Via2       285         9.79       -           -
Metal3     166         561.05     153         1,068.00
Via3       101         3.65       -           -
Metal4     66          620.14     224         1,484.00
Via4       39          1.41       -           -
Metal5     19          188.31     -           -
=========  ==========  =========  ==========  ============

The change therefore needs eight masks of release 1.2 made again: Via1 to
Via4 and Metal2 to Metal5.

7 Release runs R5 and R6
=========================

7.1 R5
------

A first attempt ran `make -j2 signoff` on a clean clone of cd4533e, to run
the two levels side by side. make handed its second job slot to the flow's
own make, which started the fill-cell step of L9 before detailed routing
had written its database, and stopped after 145 s (ORD-0007: 5_2_route.odb
does not exist). The flow's make now always gets -j1, and make signoff runs
the two levels as two plain makes once L9's layout is built (96ee156).

The second attempt cloned 96ee156 into an empty folder, with an empty build
folder, an empty HOME and an environment of PATH, PDK_ROOT, FLOW_HOME and
TMPDIR alone, and ran `make signoff THREADS=4`; once L10's views were
built, `signoff run signoff/mhb_core_eco.toml --release -j 4` started
beside it on the same build. A CI run of 96ee156 ran at the same time for
its first 24 minutes, so up to four runs shared the 15 cores.

=======================================  ==================================================
Step                                     Result
=======================================  ==================================================
L9 rebuilt from release 1.2's RTL and    routed DEF MD5 5f6900172af905082df4fa7d008c8bb8,
scripts                                  equal to R4's
L10 rebuilt on it                        DEF, netlist and patched synthesis equal to SO11's
                                         byte for byte
Own checks of L10 (scan shift, four-     pass
state reset, rules, clocks, abstract,
spares)
Sign-off run of the ECO's level          routing passed in 5,732 s; the run had not ended
                                         when this record was written
Sign-off run of release 1.2's level      ERROR routing, 5 of 6 items: openroad's check of
                                         tile 46 had not finished after 30 minutes
ECO's release run                        ERROR routing, the same time-out at 4,727 s; then
                                         stopped, since it could no longer pass
=======================================  ==================================================

The routing check runs the router's rule check over the whole die twice,
in tiles of 37 and of 46.3 um, each in one openroad session of four threads
under the sign-off command's limit of 30 minutes. With three sign-off runs
and CI at once, the second session of two runs passed that limit. R5 was
therefore not a release run, and its release was made again as R6.

7.2 R6
------

R6 cloned 96e045e, the commit after 96ee156 that adds this record and
changes no source, script or configuration, into an empty folder, with
build/ a link to an empty folder, an empty HOME and an environment of PATH,
PDK_ROOT, FLOW_HOME and TMPDIR alone. It ran the two steps one after the
other on the same build:

::

    make signoff THREADS=4
    signoff run signoff/mhb_core_eco.toml --release -j 8 --out build/signoff/mhb_core_eco.release

A first attempt at run D4 (section 8) ran beside make signoff at the
lowest priority from its 11th to its 37th minute and was then stopped;
nothing else ran beside R6.

=======================================  ==================================================
Step                                     Result
=======================================  ==================================================
L9 rebuilt from release 1.2's RTL and    routed DEF MD5 5f6900172af905082df4fa7d008c8bb8,
scripts                                  equal to R4's; synthesized and routed netlists
                                         equal to SO11's build
L10 rebuilt on it                        DEF (MD5 0421bb573b4047ffe8279b041cdc4c27),
                                         netlist and patched synthesis equal to SO11's
                                         byte for byte; views equal to views/eco/
Own checks of both levels                pass: scan shift 8 of 8 chains, four-state reset
                                         on RTL and netlist, rules, clocks, abstract,
                                         spares (L9 at four stages, L10 with the used
                                         cells), models; L10's mask XOR only metal and
                                         via layers, as in section 6
make signoff THREADS=4, 98 min           SIGNOFF PASS mhb_core_eco: 33 passed; not
                                         applicable: levels. SIGNOFF PASS mhb_core: 32
                                         passed; not applicable: frozen, levels
ECO's release run, -j 8, 58 min          SIGNOFF PASS mhb_core_eco: 33 passed; not
                                         applicable: levels; report.json gives release
                                         true and no check left out
=======================================  ==================================================

Every figure of R6's three sign-off runs equals SO11's for L10 and R4's for
L9 to the digits that this record and the README give: setup slack 0.375
ns (L10) and 1.569 ns (L9), hold 0.062 and 0.066 ns, power 27.66 and 27.64
mW. The record check of each run passed 17 of 17 figures against
runs/signoff.csv, the goals check 4 of 4, the rebuilt check 6 of 6 against
the committed views of its own layout, and the faults check 10 of 10 (L10)
and 12 of 12 (L9). The ECO's frozen check passed 19 of 19 items against
L9's rebuilt DEF, with cells added, removed, resized and moved 0 and
nets_rerouted 66, and its equivalence check proved L10's netlist equal to
the patched synthesis (6 of 6). Mutants: 29 of 30 and 19 of 20 on the
patched RTL (survivors 17 and 99), 29 of 30 and 18 of 20 on release 1.2's
(survivors 17, 99 and 106). Coverage: 99.08% of lines and 97.89% of
branches on the patched RTL, 99.08% and 97.71% on release 1.2's. The lock
check passed in all three runs. runs/signoff_release_1_3.txt holds the
verdict lines, and runs/worst_paths_l10.rst is written from the release
run's reports.

The routing check passed in each run, but close to its limit: its second
session took 26 minutes in both levels of make signoff and 28.5 minutes in
the release run, for most of which it was the only process running
(openroad takes four threads at -j 8 as at -j 4). A later release run may stop on it again under
any load; the README lists this.

Release 1.3 is commit 96e045e, signed off by R6. Release 1.2 (commit
e58f6f5) stays buildable and signed off from the same checkout.

7.3 After the release: SO12
---------------------------

After R6 both sign-off configurations set patience = 6 (008128b), which
allows each tool six times its time-out, 60 minutes for each routing
session. SO12 ran the whole ECO configuration at 008128b in SO11's build,
at -j 4 beside run D4 (section 8). The routing check's first session ended
31 minutes after its command was written and its second 25 minutes after,
so the first would have reached the earlier limit. SO12 ended SIGNOFF PASS
with 33 checks and the figures of R6 (setup 0.375 ns, hold 0.062 ns, 27.66
mW; record 17 of 17, faults 10 of 10). Commits made while SO12 ran
changed records, the tools README and the model check (3d2b52d); of these
only the model check runs inside it, in the faults check's copy of the
project, and there with the sign-off detail off, where the change does
not act.

8 Density and extra DRC rules (D4)
==================================

D4 ran the kit's whole DRC deck with its extra rules (862 rules) and its
density rules on the GDS of L10, by `make drc-extra` on the ECO's
configuration (the recipe of `make eco-drc-extra`, added after it), in
SO11's build, at -j 8 in 4,559 s beside SO12. R6's GDS has the same
layout: scripts/gds_xor.py finds no layer changed between the two. It
found the 22 markers of D3 on L9 and no other: the global minima of Metal5
(M5.j) and TopMetal2 (TM2.c), and the Metal5 minimum in 20 windows of 800
by 800 um (M5Fil.h). Every other part of the deck, the extra rules in six
parts included, found no marker (runs/drc_density.txt).

==========  ========  ========  ===============  =====================
Layer       L9 (D3)   L10 (D4)  Kit's limits     Result on L10
==========  ========  ========  ===============  =====================
Activ       38.94%    38.94%    35% to 55%       met
GatPoly     26.37%    26.37%    at least 15%     met
Metal1      41.00%    41.00%    35% to 60%       met
Metal2      36.55%    36.54%    35% to 60%       met
Metal3      38.86%    38.84%    35% to 60%       met
Metal4      40.65%    40.62%    35% to 60%       met
Metal5      8.66%     8.66%     35% to 60%       below (M5.j, M5Fil.h)
TopMetal1   41.53%    41.53%    25% to 70%       met
TopMetal2   0.00%     0.00%     25% to 70%       below (TM2.c)
LBE         0.00%     0.00%     at most 20%      met
==========  ========  ========  ===============  =====================

Metal2 to Metal4 lose 0.01 to 0.03 points to the fill cleared beside the
new wires; both layers below the kit's minimum stay with the chip, as for
release 1.2.

9 Not run
=========

- No hold repair and no timing ECO ran; none was needed.
- The model check in R6 matched the sign-off run's layout by its path;
  pointed at a layout that the run only read as its frozen start, it
  would have passed. After R6 the check was changed to take the run's
  configuration and hold the DEF to its files.def: given L9's DEF against
  SO11's run it fails ("signoff/mhb_core_eco.toml times
  build/eco/final/mhb_core.def, not build/final/mhb_core.def"), where the
  script of R6 passed; given L10's and L9's DEF against their own runs it
  passes.
