===============================
Run record: release 1.1 (R3)
===============================

1 Run
=====

Release 1.1 is commit 9791f9e. Run R3 cloned it into an empty folder, with
build/ a link to an empty folder, an empty HOME and an environment of PATH,
PDK_ROOT, FLOW_HOME and TMPDIR alone, and ran these two steps on the same
build:

::

    make signoff THREADS=4
    signoff run signoff/mhb_core.toml --release -j 6 --out build/signoff/mhb_core.release

make signoff synthesized the RTL, ran every stage of the flow to GDS,
the trunk ECO included, wrote the hand-off views (`make views` is its first
step after the layout), ran the project's own checks and the whole sign-off,
and then checked the timing models against that run. The release run of the
sign-off command started once make signoff had begun its own sign-off run,
with its own output folder, and the two ran side by side on the same built
files. The routed DEF of R3 equals that of L8 byte for byte (MD5
395415268e48c97d236bc52360c700a5), so every figure of SO6 and of the own
checks on L8 holds for the release.

2 Verdicts
==========

Both sign-off runs of R3 ended SIGNOFF PASS, as the table below shows. The
verdict lines of both are in runs/signoff_release_1_1.txt.

===========================================  ===========  ==========================================
Step                                         Wall time    Verdict
===========================================  ===========  ==========================================
make signoff THREADS=4                       98 min       SIGNOFF PASS mhb_core: 32 passed; not
                                                          applicable: frozen, levels
signoff run signoff/mhb_core.toml            65 min       SIGNOFF PASS mhb_core: 32 passed; not
--release -j 6, beside make signoff                       applicable: frozen, levels
===========================================  ===========  ==========================================

The release run's report.json gives release true and no check left out. Its
record check passed 17 of 17 figures against runs/signoff.csv (written by
SO7), its goals check 4 of 4 with 27.04 mW against the goal of 31.7 mW, and
the views that make signoff built passed the rebuilt check (6 of 6)
against views/. The faults check caught all eleven faults in both runs. A
release of over 10,000 cells leaves the kit's extra DRC rules out, as the
whole runs do here. The two runs shared the machine, so their wall times
are longer than those of a run alone.

3 Own checks
============

The project's own checks ran inside make signoff on the release build, with
the results in the table below.

==================================  ===================================================
Check                               Result in R3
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
floorplan (run after R3 on its      check_floorplan: PASS, utilization 48.5%
placed DEF)
==================================  ===================================================

4 Figures against the README
============================

Every figure of the README's results table was compared with R3's release
run, as the table below shows. Only the density row comes from another run.

=======================================  ==============================  ==============================
Target                                   README (SO6, L8)                R3
=======================================  ==============================  ==============================
Setup slack, slow corner                 1.514 ns func, 6.018 ns shift   1.5139 ns func, 6.0181 ns shift
Hold slack, fast corner                  0.017 ns                        0.016597 ns func, 0.016591 shift
Clock insertion delay, slow              1.51 / 1.74 / 1.35 ns           1.509 / 1.739 / 1.346 ns
Clock skew, slow                         0.45 / 0.31 / 0.20 ns           0.449 / 0.312 / 0.203 ns
Static IR drop                           0.74% VDD, 0.61% VSS            0.743% VDD, 0.608% VSS
Power at the workload                    27.04 mW                        27.04 mW (goal 31.7 mW met)
Line-buffer words per 1,000 link clocks  1,000                           1,000
Utilization at placement                 48.5%                           48.5%
Outline                                  1,792.32 x 2,237.76 um die      die_area_um2 4,010,782 (goal met)
Logic cells                              29,513                          29,513
Manufacturability rules                  0 of 4 rules missed             0 of 4 rules missed
DRC and LVS                              0 markers, LVS clean            0 markers, LVS 10 of 10
Density after fill                       all but Metal5 and TopMetal2    not run on L8 (D2 on L5)
Coverage, lines and branches             99.08%, 97.71%                  99.076%, 97.707%
Mutants caught                           29 of 30, 18 of 20              29 of 30, 18 of 20
=======================================  ==============================  ==============================

Release 1.0 caught 19 of 20 control mutants of its own draw. The clock
gates of release 1.1 changed the draw; of its survivors, 17 and 99 change
no output (tests/formal), and 106 is a weakness of the locked testbench
(tb/README.rst section 4).


5 Not checked
=============

- The kit's extra DRC rules and density rules are not part of make signoff
  or of a release run of this size, and were not run on L8. They ran on L5
  in D2 (runs/closure.rst).
- The proofs of mutants 10, 17, 99 and 103 (`make proofs`) are not part of
  R3; they ran on the same RTL outside it, with the expected results.
- Mutant 106 survives and is a weakness of the locked testbench
  (tb/README.rst section 4.5, signoff/pending).
