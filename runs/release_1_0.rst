===============================
Run record: release 1.0 (R2)
===============================

1 Run
=====

Release 1.0 is commit 72e8a31. Run R2 cloned it into an empty folder, with
build/ a link to an empty folder, an empty HOME and a PATH of the installed
tools alone, and ran these three steps on the same build:

::

    make signoff THREADS=4
    make views
    signoff run signoff/mhb_core.toml --release -j 8

make signoff synthesized the RTL, ran every stage of the flow to GDS, wrote
the hand-off views, ran the project's own checks and the whole sign-off, and
then checked the timing models against that run. The routed DEF of R2 equals
that of L5 byte for byte (MD5 9c2c85fcf3cb28968ddcb9e124587280), so every
figure of SO3 and of the own checks on L5 holds for the release.

2 Verdicts
==========

Both sign-off runs of R2 ended SIGNOFF PASS, as the table below shows. The
verdict lines of both are in runs/signoff_release_1_0.txt.

===========================================  ===========  ==========================================
Step                                         Wall time    Verdict
===========================================  ===========  ==========================================
make signoff THREADS=4                       85 min       SIGNOFF PASS mhb_core: 32 passed; not
                                                          applicable: frozen, levels
make views                                   1 min 19 s   exit 0
signoff run signoff/mhb_core.toml            51 min 50 s  SIGNOFF PASS mhb_core: 32 passed; not
--release -j 8                                            applicable: frozen, levels
===========================================  ===========  ==========================================

The release run's report.json gives release true and no check left out. Its
record check passed 17 of 17 figures against runs/signoff.csv, and the
views that make views rebuilt passed the rebuilt check (6 of 6) against
views/. The faults check caught all eleven faults in both runs. A release
of over 10,000 cells leaves the kit's extra DRC rules out, as the whole
runs do here.

3 Own checks
============

The project's own checks ran inside make signoff on the release build, with
the results in the table below.

==================================  ===================================================
Check                               Result in R2
==================================  ===================================================
scan shift, routed netlist          SCAN SHIFT PASS: 8 of 8 chains
four-state reset, RTL and netlist   XCHECK PASS: 23 control outputs known after every
                                    reset (both)
manufacturability rules             check_rules: PASS, 0 misses on each of 4 rules
clock insertion and skew            check_clocks: PASS, 9 clock and corner rows
abstract read-back                  check_abstract: 1332 reserved tracks open, 523
                                    pins in order
timing models                       check_models: PASS, 5 modes and corners, 7 port
                                    groups, within 10 ps or 1%
floorplan (run after R2 on its      check_floorplan: PASS, utilization 48.0%
placed DEF)
==================================  ===================================================

make signoff took 85 minutes, of which the whole sign-off run took about 78
with four threads.

4 Figures against the README
============================

Every figure of the README's targets table was compared with R2, as the
table below shows. Only the density row comes from another run.

=======================================  ==============================  ==============================
Target                                   README (SO3, L5, S4)            R2
=======================================  ==============================  ==============================
Setup slack, slow corner                 2.182 ns func, 5.941 ns shift   2.1825 ns func, 5.9409 ns shift
Hold slack, fast corner                  0.034 ns                        0.034241 ns func, 0.03427 shift
Clock insertion delay, slow              1.54 / 1.36 / 1.38 ns           1.537 / 1.358 / 1.382 ns
Clock skew, slow                         0.37 / 0.20 / 0.03 ns           0.367 / 0.200 / 0.030 ns
Static IR drop                           0.34% VDD, 0.30% VSS            0.344% VDD, 0.303% VSS
Power at the workload                    35.28 mW                        35.28 mW
Line-buffer words per 1,000 link clocks  1,000                           1,000
Utilization at placement                 48.0%                           48.0%
Outline                                  1,792.32 x 2,237.76 um die      die_area_um2 4,010,782 (goal met)
Logic cells                              28,752                          28,752
Manufacturability rules                  0 of 4 rules missed             0 of 4 rules missed
DRC and LVS                              0 markers, LVS clean            0 markers, LVS 10 of 10
Density after fill                       all but Metal5 and TopMetal2    not run in R2 (D2 on the same
                                                                         DEF)
Coverage, lines and branches             99.02%, 97.60%                  99.015%, 97.597%
Mutants caught                           29 of 30, 19 of 20              29 of 30, 19 of 20
=======================================  ==============================  ==============================

5 Not checked
=============

- The kit's extra DRC rules and density rules are not part of make signoff
  or of a release run of this size. They ran on the same DEF in D2
  (runs/closure.rst): 0 markers from the extra rules, and density misses on
  Metal5 and TopMetal2 alone.
- The proofs of mutants 10 and 103 (`make proofs`) are not part of R2.
