.. ============================================================================
.. eco/README.rst : release 1.3 functional change and its patches
.. ============================================================================

Release 1.3 functional change
=============================

Release 1.3 changes the deskew lock rule of release 1.2 (interface
specification, section 2.3) by an engineering change in metal alone on the
routed layout L9. Release 1.2's RTL, testbench and flow stay as they are, so
that make rebuilds L9, and everything of the change is kept here.

====================  =======================================================
File                  Content
====================  =======================================================
``rtl.patch``         the strike register and the marker count of mhb_deskew
``bench.patch``       the testbench and model changes below
``deskew_nets.py``    finds the joined nets of L9's netlist by simulation
``lock_eco.tcl``      wires the new logic onto spare cells of L9's database
``held_route.tcl``    routes the patched nets with all other wiring held
``def_wires.py``      takes the routed wiring of the patched nets from a DEF
``splice.tcl``        puts that wiring into the database, clears fill beside it
``moved_nets.py``     compares L10's nets with L9's
``new_paths.tcl``     slack through the ends of the new logic
``area_image.tcl``    picture of the patched area
====================  =======================================================

Layout
------

``make eco-layout`` starts from L9's final database and writes layout L10 as
the flow variant eco, then the flow's report and GDS steps and the final
DEF, netlist and GDS in build/eco/final. The joined nets are found by
function, not by name: 4,096 random patterns through the deskew unit's
output logic match each of the RTL's terms (the marker of each lane and
slot, the slot compare, the old mismatch term and ready) to exactly one net
of L9's netlist, and the script stops if a term matches none or several.

The new logic uses 24 spare cells (23 gates and the flop) of modules
spare_link_06, spare_link_24 and spare_link_02, the ones nearest the lock
register, and the four gates of the old mismatch term, which the change
frees beside the lock logic. The first form of the logic spread the slot chain over five modules and missed
setup by 2.35 ns at the slow corner on 150 to 400 um hops, so the chain now
runs through the two nearest modules, with their buf_4 cells on the two
long hops. The strike flop takes the lock register's clock leaf, reset and
scan enable nets, and joins scan chain 3 between two neighbouring deskew
registers. No cell is added, removed, moved or resized.

The router moves untouched neighbours and clock trunks of a routed database
even when they are fixed. The patched nets are therefore routed in a scratch
session from the DEF with every other net held as special wiring, and their
wiring is spliced into the database. Twelve untouched nets whose wires
covered an output pin of a used spare are routed again with them, and the
frozen check of the ECO's sign-off names each of them.

Test changes
------------

``eco/bench.patch`` holds the testbench and reference model of release 1.3.
``make eco-src`` applies it with ``eco/rtl.patch`` to the copy in
``build/eco/src``, so release 1.2's files stay as they are. The patch adds
cases to four of the twelve runs and removes or weakens no check. No case
file changes, and the model still writes the committed ones unchanged.

=========================  ===================================================
File                       Reason
=========================  ===================================================
``tb/mhb_tb_pkg.sv``       character kind 3, a bit error in bit j of a code
                           group, with which a marker becomes K28.4
``tb/mhb_link_source.sv``  sends kind 3, keeping the lane's running disparity
                           of the character that was sent
``tb/mhb_core_tb.sv``      the new cases of ``errors``, ``link_reset``,
                           ``skew`` and ``islands``, and the tasks that send
                           marker pairs with one lane's character replaced,
                           island packets, and characters paired as in the
                           alignment before a skew move
``tb/README.rst``          the new cases in the runs table, the answer to
                           mutant 106 in section 4.5, and section 5 on the
                           lock rule with the faults each case catches
``model/mhb_model.py``     ``lock_loss``, the lock rule of either release over
                           the marker words of the deskew output, a lane
                           receiver after the interface specification,
                           section 2.2, and their checks in ``--check``
=========================  ===================================================

Each new case fails on release 1.2's RTL or on a fault planted in a copy of
release 1.3's, as section 5 of the testbench README lists.
