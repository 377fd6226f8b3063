.. ============================================================================
.. eco/README.rst : release 1.3 functional change and its patches
.. ============================================================================

Release 1.3 functional change
=============================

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
