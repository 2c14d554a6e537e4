.. ============================================================================
.. README.rst   Patches of ECO 1 against the frozen release 1.0
.. ============================================================================

==================================
HSD decoder: ECO 1 patches
==================================

Release 1.0 is frozen: its RTL, testbench, model, test cases, constraints
and layout scripts are kept as they were signed off, and ``make`` still
rebuilds its routed database byte for byte. ECO 1 adds the read-only
register ``ERROR_WORD`` (interface specification, section 3) and is held
here as patches against the frozen files.

=================  ===========================================================
Patch              Content
=================  ===========================================================
``cases.patch``    Test case generator and the cases that it writes
``model.patch``    Reference model: the error position of pass 1
``rtl.patch``      Decoder, control unit, register bank and top level
``tb.patch``       Testbench checks of ``ERROR_WORD`` and its description
=================  ===========================================================

``make eco-src`` copies the frozen files into ``build/eco1/src/``, applies
the patches in the order of their names and writes the design description
of the copy to ``build/eco1/design.json``. A patch that no longer applies
stops the build. The checkout itself is never patched.

The ECO is built on release 1.0's routed database by ``make eco-layout``
(``flow/eco1.tcl``), signed off with ``signoff/hsd_eco1.toml``, and
recorded in ``runs/eco1.rst``. A patch is made with ``diff -ruN`` between a
clean copy of the frozen files and the edited copy, with the time stamps
taken off the file lines.
