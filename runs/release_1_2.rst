====================================================
Run record: spare cells and release 1.2 (L9 to R4)
====================================================

:Runs: SP1, SP2, L9, SO8, SO9, SO10, D3, R4
:Starting point: R3 (release 1.1, commit 9791f9e, layout L8)

1 Target
========

Release 1.2 puts spare cells into the base layers, so that a small
functional or timing fix found after the masks are made changes only metal
and via layers, and runs the kit's density deck and extra DRC rules on the
released GDS. The RTL, the outline, the floorplan of the units, the
testbench, its case files and the model are those of release 1.1, and every
target of release 1.1 is kept. The plan (a fourteen-cell module of the
netlist's own masters, every register within 200 um of a module of its own
clock, names starting with spare\_, ties of their own) was committed in the
floorplan section of doc/spec.rst and in doc/integration.rst (ecfc725)
before the insertion script.

2 Insertion
===========

flow/spare_cells.tcl runs after global placement and after the scan
chains are stitched (flow/global_place_post.tcl). It finds each domain's
registers by a clock query on the database, counts them in 10 um buckets,
and covers them greedily: a module is centred on the bucket of the domain
that covers most registers not yet within reach, until every register is
covered. Legalization then places the spares with the rest. Its settings are
in flow/config.mk (SPARE_MODULE, SPARE_DISTANCE, SPARE_SPREAD, SPARE_BUCKET,
SPARE_TIE_LOADS). Three insertions were tried, all on the RTL and floorplan
of release 1.1; SP1 and SP2 were judged by the spare check at placement.

======  ==================================  =======  =====  ==============================
Run     Module centre, reach                Modules  Cells  Largest distance after
                                                            legalization
======  ==================================  =======  =====  ==============================
SP1     mean of the covered registers,      60       840    200.4 um (fail)
        190 um (10 um of spread)
SP2     bucket centre, 190 um               60       840    201.3 um at
                                                            u_cfg_sync.hold[162] (fail)
L9      bucket centre, 180 um (20 um of     66       924    189.5 um link, 180.1 um pix,
        spread)                                             167.3 um byp (pass)
======  ==================================  =======  =====  ==============================

Legalization moves the module's cells, and the mean of the cells then lies
a little away from where the module was aimed, so a reach of 190 um left a
register just outside 200 um in both trials. With
20 um of spread, L9 needs 44 link, 19 pixel and 3 bypass modules. That is
924 cells, 3.1% of the 29,513 logic cells (726 gates and flops without the
ties, 2.5%), a little above the 1% to 3% that the plan aimed at: the
distance rule sets the count, and it was kept.

The modules by region are given in the table below (spare check of L9's
final database; runs/spare_inventory.txt lists every module with its
centre).

=========================  ========  =======  =======
Region                     link_clk  pix_clk  byp_clk
=========================  ========  =======  =======
North band                 23        0        1
Centre and row channels    13        4        0
South band                 8         15       0
Bypass corridor            0         0        2
=========================  ========  =======  =======

The eight link modules of the south band cover link registers that
placement put beside the pixel logic that reads them, mostly in the
configuration transfer unit (223 registers there) and the register file
(217). The north band's bypass module stands at the west edge beside the
bypass reset synchronizer. Two pixel modules stand in the read-register
fences of the centre channel, and the two corridor modules in the bypass
stage regions.

3 The spares at every stage
===========================

`make spare-check` (scripts/check_spares.tcl) reads the databases after
placement, the clock tree, routing and fill, and compares each with the plan
that the insertion wrote. In SO9's build it passed at all four stages with
the counts below, equal to the plan at each stage.

=========  ==========  =====
Kind       Master      Cells
=========  ==========  =====
nand2      nand2_1       132
nor2       nor2_1        132
inv        inv_1         132
a21oi      a21oi_1        66
mux2       mux2_2         66
xor2       xor2_1         66
buf        buf_4          66
sdfrbpq    sdfrbpq_1      66
tiehi      tiehi          66
tielo      tielo         132
=========  ==========  =====

At each stage every planned spare was present, of its master, with the
gates and ties dont_touch and the flops free of it; every input was tied by
its own module's ties, no output or pin reached other logic or a clock net,
and every register lay within 200 um of a module of its clock. Repair and
the clock tree resized or removed none. The largest distances moved from
190.8, 180.1 and 171.1 um (link, pix, byp) at placement to 189.5, 180.1 and
167.3 um after routing and fill.

The check was seen to fail on a bad input: tests/faults/spare_removed.tcl
removes the NAND spare_byp_00_nand2_0 from a copy of the final database,
and the check then reported the missing cell and the short module and
failed. That fault is planted in every whole sign-off run (faults check).

The scan trace (scripts/scan_trace.py) counts the 66 spare flops apart and
requires each off the chains with its scan enable and clock tied low; on a
netlist with one spare flop's scan enable on scan_en and its clock tied
high it reported both misses. The placed flow check accepts an unclocked
register pin only where it is a spare flop's clock. The rule check counts
the padded spare flops, which the padding rule covers as the only spare
master with five or more signal pins.

4 Layout L9 against L8
======================

L9 is L8's flow with the spares inserted, rebuilt from an empty build folder
in SO9 (the views of that build equal those committed at ae81457 byte for
byte). The comparison below reads L8 as rebuilt from commit 9791f9e on the
same machine, whose routed DEF equals R3's byte for byte (MD5
395415268e48c97d236bc52360c700a5).

4.1 Placement
-------------

`make place-timing` (slow corner, ideal clocks) gave a worst slack of
1.470 ns in mode func and 6.036 ns in shift on L9, against 1.440 and
6.036 ns on L8. The spares took 12,095 um2 of the rows (183.3 um2 a module)
and left the units where they were.

4.2 Clock trees
---------------

The clock trees of L9 are larger than those of L8 with the same sinks, as
the table below gives (the tree step's log).

========  =====  =====================  =====================  ========================
Clock     Sinks  Buffers L8 / L9        Leaf buffers L8 / L9   Latency (ps) L8 / L9
========  =====  =====================  =====================  ========================
link_clk  6,454  2,351 / 2,780          1,770 / 2,057          1,157-1,539 / 1,317-1,685
pix_clk   2,255  626 / 822              458 / 545              1,463-1,759 / 1,402-1,687
byp_clk   244    59 / 81                38 / 49                1,327-1,416 / 1,440-1,515
========  =====  =====================  =====================  ========================

In L8 the tree builder reported that it built the trees to end up to 280 ps
later than it could, for the hold of paths into a later tree, and took 51 s.
In L9 it reported that it did not wait for a later tree, since hold is not
checked on one way from outside the tree (to the clock gate
u_tmds_enc2.u_data_gate), and took 10 s. With the same settings it then built
smaller clusters under more leaves: the largest slew at a register fell from
162 to 132 ps (link_clk), and the trees grew from 3,036 to 3,683 buffers
(+21%), 385 of them leaf buffers. The cause of the different decision inside
the tree builder was not found. The trees meet
every limit (section 6), and the growth costs the area and power given in
sections 4.5 and 6.

4.3 Routed timing
-----------------

The flow's routed report (extracted wires, propagated clocks, the flow's
SDC) gives the worst slacks below, in ns.

================  ================================  ================================
Clock and corner  L8                                L9
================  ================================  ================================
link_clk, slow    1.728 at a clock-gate enable      1.548 at the reset of
                  (u_link_rx assembly gate 30)      u_lane_rx0.offset[2]
pix_clk, slow     2.791 at u_tmds_enc2.disparity    2.495 at the clock-gate enable
                                                    u_timing.u_format_gate
byp_clk, slow     1.633 at the reset of             2.293 at the output
                  u_bypass.stage2_valid             byp_out_data[106]
hold, fast        0.113 / 0.130 / 0.143             0.109 / 0.082 / 0.142
(link/pix/byp)
================  ================================  ================================

In the flow's report, link and pixel setup lost 0.18 and 0.30 ns and
byp_clk gained 0.66 ns; hold at the fast corner fell to 0.082 ns on
pix_clk. The flow's report is not sign-off's: the sign-off timing of SO9
(section 6, runs/worst_paths.rst) has its worst setup paths at the link
assembly clock gate (1.569 ns, where the flow's report of L8 had its worst),
at the pixel disparity register (2.700 ns) and at the bypass reset's recovery
(1.650 ns, 1.514 ns in L8), and its worst hold path at an SRAM data pin
(0.066 ns at the fast corner, 0.017 ns in L8). How much of each move comes
from the clock trees and how much from the placement around the spares was
not separated.

4.4 Congestion and picture
--------------------------

Global routing of L9 used 13.83% of the resources against 13.61% (Metal2
16.71% against 16.47%), with no overflow, and 3,886,421 um of wire against
3,817,332 um. The global router's report of its congestion map gives the
tightest area in the centre channel, (979.2, 849.6) to (1,008.0, 878.4) um,
at 114% of what detailed routing can fill, against 111% in L8 at (993.6,
864.0) to (1,022.4, 892.8) um, and 0.2% of the die above 100% against 0.1%.
Spare module link_30 stands just beside that area, at (974.0, 886.4) um. No
map picture was drawn. The detailed router ended with no violation, as
in L8.

The routed picture of L9 (doc/images/mhb_core_layout.png) shows the same
bands, channel and corridor as L8's. The spare picture
(doc/images/mhb_core_spares.png, `make layout-images`) shows the modules by
domain (link green, pix yellow, byp cyan) spread over the standard-cell area
of each domain, none over an SRAM.

4.5 Area
--------

The standard cells take 914,790 um2 at global routing, against 889,310 um2
(+25,480 um2, 2.9%). The spares take 12,095 um2. Most of the rest is the
larger clock trees of section 4.2 (647 more buffers) and more hold buffers
(2,397 buf_1 hold buffers against 2,052).

5 Own checks on L9
==================

The project's own checks ran in SO9's build, with the results in the table
below.

==================================  ===================================================
Check                               Result
==================================  ===================================================
scan shift, routed netlist          SCAN SHIFT PASS: 8 of 8 chains, 8,939 registers on
                                    them, 66 spare flops off them
four-state reset, RTL and netlist   XCHECK PASS (both)
manufacturability rules             check_rules: PASS, 0 misses on each of 4 rules
clock insertion and skew            check_clocks: PASS, 9 clock and corner rows
abstract read-back                  check_abstract: 1332 reserved tracks open, 523
                                    pins in order
spare cells, 4 stages               spare-check: PASS at 3_place, 4_cts, 5_route,
                                    6_final
timing models                       check_models: PASS, 5 modes and corners, 7 port
                                    groups, within 10 ps or 1%, against SO9
==================================  ===================================================

6 Sign-off runs
===============

SO8 was a whole sign-off run on the first build of L9 (working tree of
a8c9dd5, before the views were committed). It was cut off when the machine
was shut down, and its report was lost with the build. Until then its
rebuilt check had failed, as expected with the views not yet committed, and
the design, size, structure, equivalence, placement, crossings, grid,
antenna, electrical, parasitics, corners, slack, bench, LVS, exceptions,
constrained, clocks, sdc and power checks had passed. The sign-off checks
that read the spares (structure, equivalence, crossings, power) passed with
the spares in place and no setting for them.

SO9 is the whole sign-off run on L9, rebuilt from an empty build folder at
ae81457, with --record (`signoff run signoff/mhb_core.toml --record -j 8`,
61 minutes beside run D3). It ended SIGNOFF FAIL with 30 checks passed and
one failed: faults, 10 of 12 items. Two planted faults of the project's own
checks were not caught, both because those checks did not yet know the
spares:

- floorplan_macro_turned: the floorplan check failed on the clean layout,
  since it read the 66 spare flops as scan flops in no chain, and a fault
  whose check fails without it is no catch.
- spare_removed: the spare check failed on the damaged database, but
  make spare-check printed only its verdict, not the missing cell that the
  fault expects to be named.

The floorplan check now requires every scan flop but the spares on a chain
and every spare flop on none, and make spare-check prints each miss (d5b7cfc);
each was seen to fail on a bad input (section 3, and a placed DEF with one
spare flop renamed out of the spare names and one with a chain flop renamed
into them). SO10, the faults check alone on SO9's build at d5b7cfc
(`--only faults`), then caught all 12 faults.

The record check of SO9 wrote its 15 figures to runs/signoff.csv (e58f6f5)
and compared none. The figures of SO9 are given below, with those of SO6 on
L8.

======================================  =============================  =============================
Figure                                  SO6 on L8                      SO9 on L9
======================================  =============================  =============================
Setup slack, slow corner                1.514 ns func (byp_clk         1.569 ns func (link_clk
                                        recovery), 6.018 ns shift      clock-gate enable), 5.979 ns
                                                                       shift
Hold slack, fast corner                 0.017 ns, SRAM data pin        0.066 ns, SRAM data pin
                                                                       (u_lb_mem_0 A_DIN[8])
Workload power                          27.04 mW                       27.64 mW (goal 31.7 mW)
Clock network power                     5.52 mW                        6.09 mW
Static IR drop                          0.74% VDD, 0.61% VSS           0.65% VDD, 0.55% VSS
Cell area                               889,310 um2                    914,790 um2
Wire length (sign-off)                  2,932,260 um                   2,984,844 um
Coverage                                99.08% lines, 97.71% branches  99.08% lines, 97.71% branches
Mutants caught                          29 of 30, 18 of 20             29 of 30, 18 of 20
DRC, LVS                                0 markers, 10 of 10            0 markers, 10 of 10
Goals                                   4 of 4                         4 of 4
======================================  =============================  =============================

Power rose by 0.60 mW, of which the clock network is 0.57 mW (section 4.2);
the 924 spare cells leak 0.2 uW in all (power/instances.tsv of SO9). The
sign-off checks that read the spares passed with them in place and no
setting for them: structure (6 of 6), equivalence (6 of 6; the spare cells
reach no port or register), crossings (9 of 9) and power (5 of 5).

7 Density and extra DRC rules (D3)
==================================

D3 ran the kit's whole DRC deck with its extra rules (862 rules) and its
density rules on the GDS of L9 (`make drc-extra`, which runs the sign-off
command's drc check alone on a copy of the configuration with both
switched on), in SO9's build at ae81457, at -j 4 in 4,809 s beside SO9.
R4's GDS has the same layout: the files are of the same size and differ
only in 1,512 bytes of the library's and structures' date fields, and
KLayout's layout comparison finds them identical. The excerpt is in
runs/drc_density.txt, and the densities are given below with those of D2
on L5.

==========  ========  ========  ===============  =====================
Layer       L5 (D2)   L9 (D3)   Kit's limits     Result on L9
==========  ========  ========  ===============  =====================
Activ       38.99%    38.94%    35% to 55%       met
GatPoly     26.60%    26.37%    at least 15%     met
Metal1      41.09%    41.00%    35% to 60%       met
Metal2      36.63%    36.55%    35% to 60%       met
Metal3      39.16%    38.86%    35% to 60%       met
Metal4      40.92%    40.65%    35% to 60%       met
Metal5      8.76%     8.66%     35% to 60%       below (M5.j, M5Fil.h)
TopMetal1   41.53%    41.53%    25% to 70%       met
TopMetal2   0.00%     0.00%     25% to 70%       below (TM2.c)
LBE         0.00%     0.00%     at most 20%      met
==========  ========  ========  ===============  =====================

D3 ended with the drc check failing on 22 markers, all from three density
rules on the two layers that get no fill, as in D2: the global minima of
Metal5 (M5.j) and TopMetal2 (TM2.c), and the Metal5 minimum of 25% in any
window of 800 by 800 um (M5Fil.h), missed in 20 windows. Every other part of
the deck, the extra rules in six tiles included, found no marker. Metal5
stays below the minimum because the reserved tracks, every 1.68 um, leave
bands of 0.64 um between their keep-outs, below the kit's smallest filler of
1 um; TopMetal2 belongs to the chip, which fills it with its own grid. Both
stay listed for the chip (doc/integration.rst section 3.4). Against L5, no
layer's density moved by more than 0.3 points; no density run was made on
L8.

8 Release run R4
================

Release 1.2 is commit e58f6f5. Run R4 cloned it into an empty folder, with
build/ a link to an empty folder, an empty HOME and an environment of PATH,
PDK_ROOT, FLOW_HOME and TMPDIR alone, and ran these two steps on the same
build:

::

    make signoff THREADS=4
    signoff run signoff/mhb_core.toml --release -j 6 --out build/signoff/mhb_core.release

make signoff synthesized the RTL, ran every stage of the flow to GDS, wrote
the hand-off views, ran the project's own checks and the whole sign-off, and
then checked the timing models against that run. The release run started
once make signoff had begun its own sign-off run, and the two ran side by
side on the same built files. R4's routed DEF equals that of SO9's build
byte for byte (MD5 5f6900172af905082df4fa7d008c8bb8), and its GDS has the
same layout (section 7).

===========================================  ===========  ==========================================
Step                                         Wall time    Verdict
===========================================  ===========  ==========================================
make signoff THREADS=4                       98 min       SIGNOFF PASS mhb_core: 32 passed; not
                                                          applicable: frozen, levels
signoff run signoff/mhb_core.toml            60 min       SIGNOFF PASS mhb_core: 32 passed; not
--release -j 6, beside make signoff                       applicable: frozen, levels
===========================================  ===========  ==========================================

The release run's report.json gives release true and no check left out. Its
record check passed 17 of 17 figures against runs/signoff.csv (written by
SO9), its goals check 4 of 4 with 27.64 mW against the goal of 31.7 mW, the
views that make signoff built passed the rebuilt check (6 of 6) against
views/, and the faults check caught all twelve faults, the removed spare
among them. The verdict lines of both runs are in
runs/signoff_release_1_2.txt. The project's own checks ran inside make
signoff with the results below; the floorplan check ran after R4 on its
placed DEF.

==================================  ===================================================
Check                               Result in R4
==================================  ===================================================
scan shift, routed netlist          SCAN SHIFT PASS: 8 of 8 chains
four-state reset, RTL and netlist   XCHECK PASS: 23 control outputs known after every
                                    reset (both)
manufacturability rules             check_rules: PASS, 0 misses on each of 4 rules; 66
                                    padded spare cells with 127 neighbours
clock insertion and skew            check_clocks: PASS, 9 clock and corner rows
abstract read-back                  check_abstract: 1332 reserved tracks open, 523
                                    pins in order
spare cells                         spare-check: PASS at 3_place, 4_cts, 5_route and
                                    6_final
timing models                       check_models: PASS, 5 modes and corners, 7 port
                                    groups, within 10 ps or 1%
floorplan                           check_floorplan: PASS, utilization 48.8%, 8
                                    chains, 66 spare flops in none
==================================  ===================================================

Every figure of the README's results table comes from R4, from its release
run or, for insertion delay, skew, utilization and the spare cells, from its
own checks, but the density row, which comes from D3. They equal SO9's
figures of section 6.

The proofs of mutants 10, 17, 99 and 103 (`make proofs`) are not part of R4
and were not run again for release 1.2, whose RTL is release 1.1's.

9 Not checked and open
======================

- The cause of the tree builder's other decision in L9 (section 4.2) was not
  found, and its option to wait for later trees was not tried.
- No fix was made with the spares, so no metal-only ECO on them was run.
- Mutant 106 survives, as in release 1.1 (signoff/pending).
