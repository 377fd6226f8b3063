.. ============================================================================
.. eco/README.rst : release 1.3 functional change and its patches
.. ============================================================================

Release 1.3 functional change
=============================

Release 1.3 changes the deskew lock rule of release 1.2 (interface
specification, section 2.3). Release 1.2's RTL, testbench and flow stay as
they are, so that make builds release 1.2's level from them, and the change
is kept here as two patches. ``make eco-src`` applies both to a copy of the
sources in ``build/eco/src``.

The files of this folder are listed in the table below. The two patches are
in use. The scripts made the change in metal alone on layout L9 and are kept
outside the build and CI.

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

Release 1.3's level is laid out on all layers from its own synthesis of the
patched copy, in release 1.2's outline and with release 1.2's flow settings
(``flow/config.mk``), in ``build/eco``. Every Makefile target runs on it
under the prefix ``eco-``: ``make eco-layout`` builds the layout,
``make eco-views`` writes its hand-off views (committed under
``views/eco``), and ``make signoff-eco`` runs the layout, the views, the own
checks and the whole sign-off with ``signoff/mhb_core_eco.toml``. The block
specification, section 13, describes the level.

Metal-only ECO scripts
----------------------

The scripts of the table, with ``scripts/gds_xor.py``, build layout L10,
release 1.3's change made in the metal and via layers alone on L9's routed
database and spare cells. They ran with ``make eco-layout``,
``make eco-xor`` and ``make eco-image`` at commit d0cbd38 (release 1.5),
whose Makefile builds L9 and then L10 on it. The targets that run them are
those of that commit.

``deskew_nets.py`` finds the joined nets by function, not by name: 4,096
random patterns through the deskew unit's output logic match each of the
RTL's terms (the marker of each lane and slot, the slot compare, the old
mismatch term and ready) to exactly one net of L9's netlist, and the script
stops if a term matches none or several. ``lock_eco.tcl`` wires the new
logic onto 24 spare cells of modules spare_link_06, spare_link_24 and
spare_link_02 and onto the four gates of the old mismatch term, which the
change frees. The router moves untouched neighbours and clock trunks of a
routed database even when they are fixed, so ``held_route.tcl`` routes the
patched nets in a scratch session from the DEF with every other net held as
special wiring, and ``def_wires.py`` and ``splice.tcl`` put that wiring into
the database. ``scripts/gds_xor.py`` compares the layers of L9's and L10's
GDS.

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
