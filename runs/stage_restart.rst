=====================================
Run record: flow restarts by stage
=====================================

1 Change
========

Until commit c2a388a the Makefile emptied the flow's folders whenever any
flow script or setting changed, and otherwise left the stages to the dates of
their databases. Since that commit every stage leaves a stamp in
build/stamps, named by a digest of its own inputs and of the stage before it
(scripts/stage_digest.py). The stages and their own inputs are listed in the
table below.

==========  ======================================================================
Stage       Own inputs
==========  ======================================================================
synth       RTL files, SDC files, design.json, SDC inliner, synthesis script and
            tool include
floorplan   opening lines and the sections Netlist, Floorplan and Power grid of
            flow/config.mk, and the floorplan, track, grid and reserved-track
            scripts
place       section Placement, padding and scan stitching scripts
cts         section Clock tree and repair, flow/cts.tcl
grt         section Routing, flow/global_route.tcl, the clock trunk hook
route       none of its own (detailed routing and fill cells)
eco         flow/eco.tcl and every edit in flow/eco/
finish      section Finishing, flow/final_report.tcl (fill, report, GDS)
==========  ======================================================================

A stage runs the flow's unconditional steps, removes its own stamp and every
later one first, and stamps itself only when it ends without error. A file
whose date changes and whose content does not redoes nothing, and a stage
whose inputs change restarts the flow there. The digest script stops make
when a section of flow/config.mk belongs to no stage, so a new setting cannot
escape the digests.

2 Runs
======

All runs used THREADS=4 on clean clones with empty build folders, except
where the table says that a run continued in the folder of the run before.

=====  ========  ==================================================  ==========  =================
Run    Commit    What was done                                       Wall time   Stages run
=====  ========  ==================================================  ==========  =================
B1     c2a388a   make layout from an empty build folder              2 min 18 s  all eight
B1-T   c2a388a   every checked-out file touched, then make layout    0.5 s       none
B1-C   5704a1d   clock-tree script changed, make layout in B1        1 min 46 s  cts to finish
B1-E   5704a1d   one probe edit in flow/eco/, make layout in B1-C    1 min 14 s  eco, finish
B2     5704a1d   make layout from an empty build folder              3 min 5 s   all eight
=====  ========  ==================================================  ==========  =================

The change of B1-C adds a report of slew, load and fanout violators to the
clock-tree stage's log. It printed none. The stamps of synth, floorplan and
place kept their names, and make printed "Nothing to be done" in B1-T.

The probe of B1-E reported the hold slack of the routed database as loaded by
flow/eco.tcl, with the global-route SDC and without extracted parasitics, so
its figure (-0.465 ns) is no timing result. It showed that an ECO reads the
routed database and that finishing follows it. The probe was removed after
the run and is not in the repository.

3 Results
=========

The final DEF and database of each run are compared in the table below by
their MD5 sums. The GDS files differ in their time stamps only, so the DEF
stands for the layout.

=====  ==================================  ==================================
Run    build/final/mhb_core.def            6_final.odb
=====  ==================================  ==================================
L4     7d5eb7215d9a1955fcd98e308e1b9374    not compared
B1     7d5eb7215d9a1955fcd98e308e1b9374    6e2a22c27eba37a9036395f22c6b6c98
B1-C   7d5eb7215d9a1955fcd98e308e1b9374    6e2a22c27eba37a9036395f22c6b6c98
B1-E   7d5eb7215d9a1955fcd98e308e1b9374    not compared
B2     7d5eb7215d9a1955fcd98e308e1b9374    6e2a22c27eba37a9036395f22c6b6c98
=====  ==================================  ==================================

The restart at the clock tree (B1-C) gave the same layout as the full
rebuild with the same scripts (B2), and both equal L4, the layout that was
signed off. make signoff from a clean checkout still runs every stage, since
no stamp exists there.

4 Not checked
=============

The flow and the kit are installed tools and are not part of the digests: a
new version of either redoes nothing until a stamp is removed by hand
(rm -rf build/stamps).
