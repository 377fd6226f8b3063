==========
Run table
==========

Each row is one run of the flow on the complete design, with the commit of
its inputs. Slacks are the worst per clock at the slow corner, in ns, from
the stage's own report (placement: ideal clocks; routing: extracted wires and
propagated clocks, the flow's SDC). Hold is the worst over both corners.
Overflow is global routing's, in tracks. DRC is the router's own count of
violations after detailed routing. Area is the standard-cell area in um2.

========  =======  ===============  =====================  ===  ======  ========  ====  =========  =========================
Run       Commit   Stage reached    WNS link / pix / byp   TNS  Hold    Overflow  DRC   Area       Record
========  =======  ===============  =====================  ===  ======  ========  ====  =========  =========================
S1        5a8a8f9  synthesis        -                      -    -       -         -     584,363    synthesis_sizing.rst
S2        465cb57  synthesis        -                      -    -       -         -     630,017    synthesis_sizing.rst
P1        465cb57  placement        2.241 / 2.497 / 1.563  0    -       -         -     838,365    first_full_pass.rst
L1        465cb57  GDS              1.998 / 1.143 / 1.676  0    0.063   4         0     894,020    first_full_pass.rst
F1        a561126  GDS              1.997 / 3.011 / 1.734  0    0.065   0         0     -          floorplan_closure.rst
L2        0903cf7  GDS              1.765 / 2.701 / 1.736  0    0.014   0         0     -          final_pass.rst
T1        0903cf7  GDS              1.745 / 2.884 / 1.935  0    0.066   0         0     893,536    final_pass.rst
T2        0903cf7  GDS              1.736 / 2.588 / 1.761  0    0.061   0         0     898,322    final_pass.rst
L3        3dfeda3  GDS              1.745 / 2.884 / 1.935  0    0.066   0         0     893,536    final_pass.rst
S4        4e80886  synthesis        -                      -    -       -         -     629,034    final_pass.rst
L4        4e80886  GDS              2.399 / 3.025 / 2.123  0    0.052   0         0     886,302    final_pass.rst
SO2       db93aeb  sign-off on L4   see record                                                       final_pass.rst
R1        d0e1d1b  make signoff     2.399 / 3.025 / 2.123  0    0.052   0         0     886,302    final_pass.rst
B1        c2a388a  GDS              2.399 / 3.025 / 2.123  0    0.052   0         0     886,302    stage_restart.rst
B2        5704a1d  GDS              2.399 / 3.025 / 2.123  0    0.052   0         0     886,302    stage_restart.rst
L5        bb7fbba  GDS              2.377 / 2.917 / 2.083  0    0.103   0         0     886,302    closure.rst
SO3       ed10493  sign-off on L5   see record                                                       closure.rst
R2        72e8a31  release 1.0      2.377 / 2.917 / 2.083  0    0.103   0         0     886,302    release_1_0.rst
PW1       09e9818  GDS              2.143 / 2.865 / 2.358  0    0.102   0         0     889,548    power_recovery.rst
PW2       09e9818  GDS              2.498 / 2.833 / 1.857  0    0.089   0         0     886,215    power_recovery.rst
PW3a      09e9818  GDS              0.871 / 2.431 / 2.038  0    0.051   0         0     896,905    power_recovery.rst
PW3       09e9818  GDS              0.666 / 2.414 / 1.923  0    0.087   0         0     896,591    power_recovery.rst
L6        9e5705f  GDS              0.666 / 2.414 / 1.923  0    0.087   0         0     896,591    power_recovery.rst
SO4       980f454  sign-off on L6   stopped early                                                    power_recovery.rst
L7        1f4346b  GDS              1.729 / 2.791 / 1.633  0    0.113   0         0     889,310    power_recovery.rst
L8        3cfb19a  GDS, trunk ECO   1.728 / 2.791 / 1.633  0    0.113   0         0     889,310    power_recovery.rst
SO6       584e4f0  sign-off on L8   see record                                                       power_recovery.rst
SO7       d756be8  record on L8     see record                                                       power_recovery.rst
R3        9791f9e  release 1.1      1.728 / 2.791 / 1.633  0    0.113   0         0     889,310    release_1_1.rst
L9        ae81457  GDS, spares      1.548 / 2.495 / 2.293  0    0.082   0         0     914,790    release_1_2.rst
SO8       a8c9dd5  sign-off on L9   cut off                                                          release_1_2.rst
SO9       ae81457  record on L9     see record                                                       release_1_2.rst
SO10      d5b7cfc  faults on L9     see record                                                       release_1_2.rst
R4        e58f6f5  release 1.2      1.548 / 2.495 / 2.293  0    0.082   0         0     914,790    release_1_2.rst
S5        4c87a09  synthesis, ECO   -                      -    -       -         -     630,124    release_1_3.rst
L10a      4c87a09  GDS, ECO         -1.87 / - / -          -    -       -         0     914,790    release_1_3.rst
L10       e1d1c5f  GDS, ECO         0.504 / 2.495 / 2.293  0    0.082   -         0     914,790    release_1_3.rst
SO11      894ce7a  record on L10    see record                                                       release_1_3.rst
R5        96ee156  release, cut     0.504 / 2.495 / 2.293  0    0.082   -         0     914,790    release_1_3.rst
R6        96e045e  release 1.3      0.504 / 2.495 / 2.293  0    0.082   -         0     914,790    release_1_3.rst
SO12      008128b  sign-off on L10  see record                                                       release_1_3.rst
CA1       159086e  GDS, derivative  2.106 / 2.537 / 1.870  0    0.096   0         0     -          release_1_4.rst
CB1       159086e  global route     -                      -    -       5         -     -          release_1_4.rst
SO13      c07febe  sign-off on CA1  see record                                                       release_1_4.rst
CH1       c07febe  GDS, hold trial  2.210 / 2.810 / 1.829  0    0.124   0         0     -          release_1_4.rst
CS1       c07febe  GDS, spares      2.086 / 2.710 / 1.864  0    0.061   0         0     -          release_1_4.rst
CS2       c07febe  GDS, SRAM hold   2.090 / 2.688 / 1.844  0    0.001   0         0     892,277    release_1_4.rst
L11       ac146e4  GDS, derivative  2.090 / 2.688 / 1.844  0    0.001   0         0     892,277    release_1_4.rst
SO14      324efbd  record on L11    see record                                                       release_1_4.rst
G1        e58f6f5  tree step        see record                                                       clock_growth.rst
R7        a7bdb63  release 1.4      2.090 / 2.688 / 1.844  0    0.001   0         0     892,277    release_1_4.rst
S6        0f30bef  synthesis, SP    -2.45 / -1.39 / -      -    -       -         -     821,577    release_1_5.rst
SA1       0f30bef  global route     0.472 / - / -          -    -       250       -     -          release_1_5.rst
SB1       0f30bef  global route     0.389 / - / -          -    -       765       -     -          release_1_5.rst
S7        0f30bef  synthesis, SP    met                    -    -       -         -     818,810    release_1_5.rst
SA4       0f30bef  global route     0.665 / 2.278 / 1.732  -    -       177       -     -          release_1_5.rst
SB3       0f30bef  global route     0.891 / 2.446 / 1.569  -    -       813       -     -          release_1_5.rst
SA2       0f30bef  GDS, derivative  0.666 / 2.686 / 1.818  -    -       0         0     -          release_1_5.rst
SB2       0f30bef  tree step        0.704 / 2.456 / 1.876  -    -       0         -     -          release_1_5.rst
SA3       0f30bef  tree step        0.595 / 2.182 / 1.743  -    -       0         -     -          release_1_5.rst
L12a      0f30bef  GDS, derivative  0.733 / - / -          0    0.062   0         0     -          release_1_5.rst
S8        2a2ace5  synthesis, SP    met                    -    -       -         -     819,693    release_1_5.rst
L12       2a2ace5  GDS, derivative  0.737 / 2.884 / 2.105  0    0.118   0         0     -          release_1_5.rst
L13       ac6d0db  GDS, derivative  0.744 / 2.908 / 2.105  0    0.102   0         0     1,159,700  release_1_5.rst
SO15      ac6d0db  sign-off on L13  see record                                                       release_1_5.rst
L14       2747d57  GDS, derivative  0.805 / 2.472 / 2.009  0    0.044   0         0     1,153,761  release_1_5.rst
SO16      2747d57  sign-off on L14  see record                                                       release_1_5.rst
SO17      2747d57  record on L14    see record                                                       release_1_5.rst
D5        08cc738  density on L11   see record                                                       drc_density_l11.txt
D6        2747d57  density on L14   see record                                                       drc_density_l14.txt
R8        d0cbd38  release 1.5      see record                                                       release_1_5.rst
L15a      9eef6ed  GDS              -                      -    -       -         -     -          release_1_6.rst
L18a      9eef6ed  GDS, derivative  -                      -    -       -         -     -          release_1_6.rst
SO18a     418938b  sign-off, L15b   stopped                                                          release_1_6.rst
SO19a     418938b  sign-off, L16b   stopped                                                          release_1_6.rst
L15       cf3d4c4  GDS              2.189 / 2.361 / 1.882  0    0.100   0         0     925,075    release_1_6.rst
L16       cf3d4c4  GDS, rel. 1.3    1.687 / 2.895 / 2.172  0    0.106   0         0     927,353    release_1_6.rst
L17       cf3d4c4  GDS, derivative  1.904 / 2.197 / 1.711  0    0.068   0         0     924,709    release_1_6.rst
L18b      cf3d4c4  GDS, derivative  0.869 / 2.268 / 1.972  0    0.109   0         0     1,173,790  release_1_6.rst
SO18      d6dde03  record on L15    see record                                                       release_1_6.rst
SO19      d6dde03  record on L16    see record                                                       release_1_6.rst
SO20      d6dde03  record on L17    see record                                                       release_1_6.rst
SO21      d6dde03  record on L18b   see record                                                       release_1_6.rst
L18       adb06b7  GDS, derivative  0.870 / 2.257 / 1.968  0    0.109   0         0     1,173,790  release_1_6.rst
SO22      adb06b7  record on L18    see record                                                       release_1_6.rst
R9        f6fa4e7  release 1.6      stopped                                                          release_1_6.rst
R10       463eb4b  release 1.6      see record                                                       release_1_6.rst
P1        62a1f0e  scratch sweep    see record                                                       release_1_7.rst
L19       f33d288  GDS              1.732 / 1.837 / 2.203  0    0.106   0         0     935,006    release_1_7.rst
L20       f33d288  GDS, rel. 1.3    1.525 / 1.691 / 1.681  0    0.061   0         0     942,626    release_1_7.rst
L21a      f33d288  GDS, derivative  -                      -    -       -         -     -          release_1_7.rst
L22       f33d288  GDS, derivative  0.847 / 2.240 / 2.222  0    0.116   0         0     1,181,250  release_1_7.rst
SO23      f33d288  record on L19    see record                                                       release_1_7.rst
SO24      f33d288  record on L20    see record                                                       release_1_7.rst
SO25      f33d288  on L21a          stopped: spare check                                             release_1_7.rst
SO26      f33d288  record on L22    see record                                                       release_1_7.rst
L21       e0fe047  GDS, derivative  1.664 / 2.251 / 1.266  0    0.030   0         0     924,295    release_1_7.rst
SO27      e0fe047  record on L19    see record                                                       release_1_7.rst
SO28      e0fe047  record on L21    see record                                                       release_1_7.rst
L23       37990e2  GDS              1.262 / 2.853 / 2.194  0    0.121   0         0     922,615      island_count.rst
L24       37990e2  GDS              1.208 / 2.443 / 1.712  0    0.060   0         0     935,955      island_count.rst
L25       37990e2  GDS, derivative  1.030 / 1.714 / 1.367  0    0.041   0         0     929,695      island_count.rst
L26       37990e2  GDS, derivative  0.752 / 2.711 / 2.029  0    0.093   0         0     1,174,720    island_count.rst
L26a      37990e2  ECO, stopped     -                      -    -       -         -     -            island_count.rst
L26b      37990e2  GDS, derivative  -                      -    -       -         -     -            island_count.rst
L26c      37990e2  GDS, derivative  -                      -    -       -         -     -            island_count.rst
L26d      37990e2  GDS, derivative  -                      -    -       -         -     -            island_count.rst
L26e      37990e2  GDS, derivative  -                      -    -       -         -     -            island_count.rst
L26f      37990e2  GDS, derivative  -                      -    -       -         -     -            island_count.rst
L26g      37990e2  GDS, derivative  0.738 / 2.878 / 2.103  0    0.071   0         0     1,181,910    island_count.rst
L26h      37990e2  GDS, derivative  0.712 / 2.658 / 1.990  0    0.075   0         0     1,175,390    island_count.rst
L26i      37990e2  report, stopped  -                      -    -       -         -     -            island_count.rst
L18r      adb06b7  GDS, derivative  0.870 / 2.257 / 1.968  0    0.109   0         0     1,173,790    island_count.rst
SO29      dc340f7  record on L23    see record                                                       island_count.rst
SO30      dc340f7  record on L24    see record                                                       island_count.rst
SO31      dc340f7  record on L25    see record                                                       island_count.rst
SO32      c368692  record on L26    see record                                                       island_count.rst
========  =======  ===============  =====================  ===  ======  ========  ====  =========  =========================

S1 and S2 ran on the link layer while it was still being written (the working
tree of the commit given), and P1 and L1 on that same netlist. T1 and T2
were clock-tree trials on L2's netlist with settings given on the command
line; T1's settings were then committed and L3 repeated it exactly. The
figures that the README quoted until L5 came from S4, L4 and SO2. B1 and B2
rebuilt L4's DEF exactly from empty build folders, with the flow redone by
stage. L5 adds decap cells before detailed routing and metal fill. The
density and extra-rule runs D1 and D2 and the testbench run mutA are in
closure.rst. R2 is the release run of release 1.0: make signoff, make views
and a release run of the sign-off command from a clean checkout, with L5's
DEF exactly. PW1 to PW3 were the power-recovery attempts of release 1.1,
each on the working tree of 09e9818 with the changes that power_recovery.rst
gives. L6 rebuilt PW3's DEF exactly from the commits that followed. SO4, a
whole sign-off run on L6, was stopped once three clock gates were taken out
again for branch coverage, and L7 is the layout of that RTL. L8 adds the
ECO stage that routes again the clock trunks reaching a pin on a long jog.
SO6 was the whole sign-off run on L8, and SO7 the run of the recorded
figures' checks with --record. R3 is the release run of release 1.1: make
signoff and a release run of the sign-off command from a clean checkout,
with L8's DEF exactly. L9 adds the spare modules after global placement;
it was first built in the working tree of the spare commits, from R3's
build restarted at placement, and SO9 rebuilt it from an empty build folder
at ae81457 with the same views byte for byte. SO8 was a whole sign-off run
on that first build, cut off when the machine was shut down, and SO9 the
whole run with --record on the rebuilt L9; SO10 ran its faults check again
after two of the project's checks were mended. R4 is the release run of release
1.2: make signoff and a release run of the sign-off command from a clean
checkout. S5 synthesized the patched copy of release 1.3, whose netlist
is the reference of the ECO's equivalence check. L10a and L10 are the
metal-only ECO on L9's routed database: L10a, in the working tree of
4c87a09, spread the new logic over five spare modules and missed setup, and
L10 packs it into the two nearest. Neither routed globally again, so they
have no overflow figure. SO11 was the whole sign-off run of the ECO's
configuration with --record on L10. R5 was to be the release run of
release 1.3, make signoff, which rebuilds L9 and L10, and a release run of
the ECO's configuration from a clean checkout; it rebuilt both layouts byte
for byte, but two of its three sign-off runs stopped on a time-out of the
routing check. R6 is the release run of release 1.3: the same two steps
from a clean checkout of 96e045e, one after the other, with both layouts
rebuilt byte for byte and all three sign-off runs ending SIGNOFF PASS.
SO12 was a whole run of the ECO's configuration on L10 with the longer
time-outs of 008128b, and D4 the density and extra-rule run on L10's GDS.
The README quotes R4 for L9 and R6 for L10.
CA1 to L11 are the compact derivative of release 1.4, laid out anew from
its own synthesis of the patched RTL. CA1 is the west-column floorplan's
first pass and CB1 the east-column arrangement, built through global route
only, with MACRO_COLUMN and CLOCK_PIN_X on make's command line; its
overflow is what the repairs' incremental routing left. SO13 was a whole
run of the derivative's configuration on CA1. CH1 (HOLD_SLACK_MARGIN of
0.2 on the command line), CS1 (spares after detailed placement, in the
working tree) and CS2 (CS1 with SRAM_HOLD_UNCERTAINTY of 0.15 on the
command line) were trials in build folders of their own; CS2's hold is
under the flow's SDC with that uncertainty. L11 is the derivative's layout
at ac146e4, equal to CS2's, and SO14 its whole run with --record. G1 is the
set of scratch builds and probes that found what grew release 1.2's
clock trees. R7 is the release run of release 1.4: make signoff from
a clean checkout of a7bdb63, with the derivative's sign-off run as its
release run, rebuilding L9, L10 and L11 byte for byte. The README quotes
R7 for L11.
S6 to R8 are the single-port derivative of release 1.5 (runs/release_1_5.rst).
S6 to S8 are its syntheses; S6 read the first RTL with the full-size flow
constraints, whose missing bounds on the FIFO crossings gave the slacks
shown. SA1 to SA5 are the north-west column, SB1 to SB3 the column in the
west edge's middle, in the working tree of the commits shown, in build
folders of their own; their slacks are the placed ones. L12a, L12 and L13
are routed from SA3's and SA5's settings, L13 with the SRAM hold setting;
SO15 was L13's whole sign-off run, which missed the power goal. L14 is laid
out from the RTL with the lower power, SO16 and SO17 are its whole runs
(SO17 with --record), D5 and D6 the density and extra-rule runs on L11 and
L14, and R8 the release run of release 1.5. The README quotes SO16 and SO17
for L14.
L15a to R10 are the layouts and runs of release 1.6 (runs/release_1_6.rst),
with five RTL faults mended in every level. L15 is release 1.2's level, L16
release 1.3's level laid out at full size from its own synthesis in release
1.2's outline, L17 the compact and L18 the single-port derivative. L15a and
L18a, at 9eef6ed, each left a clock trunk on Metal3 that the rules check
found (clknet_1_1__f_byp_clk, 2.36 um, and clknet_3_3__f_pix_clk, 2.60 um).
Their databases were rebuilt since, so their figures can no longer be read
and are given as -. SO18a and SO19a were whole sign-off runs at 418938b, with
the trunk edits in place, on layouts L15b and L16b. SO18a stopped at the spare
check, which found u_lane_rx1.word_q[3] 205.8 um from the nearest link-domain
spare module, and SO19a failed the electrical check on B_DOUT[5] of
u_lb_mem_5 (71.6 fF against 64 fF at the slow corner). Both were stopped.
L15 to L17 and L18b are laid out at cf3d4c4, with the three trunk edits, the spare
modules after detailed placement and a capacitance margin of 20% in repair
on every layout. Their slacks and hold are from the flow's 6_timing.rpt and
their area from 6_report.json. SO18 to SO21 are their whole sign-off runs
with --record at d6dde03. SO18 to SO20 ended SIGNOFF PASS, and SO21 ended
SIGNOFF OPEN on the mutants check, with mutants 15 and 22 surviving as on L14.
L18b, the single-port layout of SO21, had no decap cell, since the trunk-pin
edit removed every filler before it moved a cell. L18 is laid out at
adb06b7, where the edit clears fill only round the moved cell, and SO22 is
its whole sign-off run with --record, SIGNOFF OPEN on the mutants check
alone. R9 was a release run on f6fa4e7, stopped when L18b's missing decap
cells were found, and R10 the release run of release 1.6 at 463eb4b; the
README quotes SO18 to SO20 and SO22, which R10 rebuilt byte for byte.
P1 to SO28 are the layouts and runs after release 1.6 (runs/release_1_7.rst),
with three more RTL faults mended in every level. P1 was a scratch sweep of
the drop bound before a lane's alignment loss, outside the repository. L19,
L20, L21a and L22 were laid out at f33d288 and SO23 to SO26 were their
whole sign-off runs with --record (make signoff). SO23 failed only because
a planted fault's build stopped on an inverting clock leaf, SO24 on the
mutant bar alone, SO25 stopped at the spare check before the sign-off
command ran, since a register of L21a ended 210.2 um from its module, and
SO26 failed on the power goal with its mutant bar open. L21 is the compact
derivative laid out again with the spare modules aimed 40 um inside their
distance, and SO27 (L19 again) and SO28 (L21) are the whole runs with
--record at e0fe047: SO27 ended SIGNOFF PASS and SO28 failed on the mutant
bar alone. L21a's database was rebuilt since, so its figures are given as
-. The README quotes SO24 and SO26 to SO28.
L23 to SO32 are the layouts and runs with the island count mended in every
level (runs/island_count.rst). L23 to L26 were laid out at 37990e2, and
SO29 to SO31 (make signoff-base, signoff-eco and signoff-compact with
--record, at dc340f7) and SO32 (make signoff-sp with --record, at c368692)
are their whole sign-off runs. L26a to L26i were trials of the single-port
derivative's clock tree and repair settings on the same RTL, each in a
folder of its own; the databases of L26a to L26f and L26i were overwritten
by the next trial, so their figures are given as -, and their tree sizes
and power are in the record. L18r is L18 laid out again at adb06b7, with
L18's figures exactly.
Synthesis areas are the netlist's logic cells; layout areas are the
placed standard cells after the tree and repair, fill aside.
