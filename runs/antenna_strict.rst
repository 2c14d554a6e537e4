.. ============================================================================
.. antenna_strict.rst   Strict antenna rules on release 1.1's GDS
.. ============================================================================

======================
Run antenna_strict
======================

1 Method
========

The kit's antenna deck credits a protection diode to a gate wherever on
the gate's net the diode sits. A diode that joins the net only on a
higher metal does not protect the gate while the lower metals are etched,
so such a gate passes the deck but can still be damaged. The sign-off
command's antenna check does not apply this reading either.
``scripts/antenna_strict.py`` therefore writes a copy of the kit's deck
into the build folder in which a diode counts on a layer only when the
metal up to that layer already joins it, and runs it on a GDS. It fails
on any marker, on a missing or unread report, and when the kit's deck no
longer holds the lines that it edits.

``make eco-antenna-strict`` ran it on release 1.1's whole ``final.gds``,
with the seven SRAMs' layouts merged (MD5
``9654ea9a5de57217bc893c8246f9492b``, built by ``make eco-gds`` from the
ECO's ``final.def`` of record "ECO 1") at 8 threads, on commit
``2852dab``. Nearly all of the deck runs on one core (103% of a core on
average), and it took 74 minutes and 6.0 GB. An earlier run of the same
edits, made by hand on the same GDS, also gave no marker in 86 minutes.

Its self-test (``make antenna-strict-selftest``, in CI) builds a probe of
two ``sg13g2_inv_1`` cells whose inputs carry a 144 um2 Metal2 plate,
about 600 times their gate area. One has no diode, and the other has an
``sg13g2_antennanp`` joined through Metal3. The strict deck flags both,
and the kit's deck only the first.

2 Result
========

The lines below are the script's summary.

.. code-block:: text

   antenna_strict: 0 markers in 31 rules of build/eco1/final.gds

No gate of the block exceeds any antenna ratio of the kit, even with
diodes credited only from the layer at which they join. This covers the
nets of the block's inputs as far as the block's own metal goes, with no
credit for a driver in the chip. The chip's metal on those nets is
counted by the chip's own check from the gate areas and metal areas of the
abstract (integration notes, section 9).

3 Not run
=========

* Release 1.0's GDS was not run. Release 1.1 keeps its wiring except on
  the 1,692 nets that the ECO rerouted and the nets of the 207 cells that
  it removed.
* The extra and density rules of the kit's DRC, which sign-off leaves
  out above 10,000 cells, were not run here either.
