.. ============================================================================
.. README.rst   Patches of ECO 2 against release 2.0
.. ============================================================================

==================================
HSD decoder: ECO 2 patches
==================================

The head's RTL, testbench, model and test cases are release 2.0's, and
``make`` rebuilds release 2.0's routed layout from them byte for byte.
Release 2.1 adds the read-only register ``IRQ_STATUS`` and sets ``ID`` to
0x4853_4403 (interface specification, section 4) in metal alone on that
layout. Its change is held here as patches against the head's files.

=================  ===========================================================
Patch              Content
=================  ===========================================================
``rtl.patch``      Register bank: ``IRQ_STATUS`` and the new ``ID``
``model.patch``    Reference model: the new ``ID``
``tb.patch``       Testbench checks of ``IRQ_STATUS`` and its description
``cases.patch``    ``id.hex`` of the cases and the control unit bench
=================  ===========================================================

``make eco-src`` copies the head's files into ``build/eco2/src/``, applies
the patches in the order of their names and writes the design description
of the copy to ``build/eco2/design.json``, which the sign-off
configuration ``signoff/hsd_eco2.toml`` reads. A patch that no longer
applies stops the build. The checkout itself is never patched.

The patches are written by ``make eco-patches ECO_EDIT=FOLDER`` from an
edited copy of the head's ``rtl``, ``model``, ``tb``, ``tests`` and ``doc``
folders, one patch for each folder that differs. The documents describe
release 2.1 in the head itself, so no ``doc`` patch is written.

The layout of release 2.1 is built by ``make eco-layout`` from release
2.0's routed database and recorded in ``runs/eco2.rst``.
