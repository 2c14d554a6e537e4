.. ============================================================================
.. lane_sharing.rst   Lane stages sharing products and weight updaters
.. ============================================================================

====================================================
Run lane_sharing
====================================================

1 Cause
=======

The size check of the whole sign-off run failed on the synthesized
netlist:

.. code-block:: text

   OPEN  size   1 of 2 items passed
         fail cells: 1.1108e+05 cells (at most 99000), buffers and ties aside;
         66000 planned

Two attempts without an RTL change had gained 0.4% (synthesis for area)
and 2.1% (equal registers merged, which the sign-off RTL check cannot
pair), as ``runs/first_synthesis.rst`` records. Each lane took about
24,000 cells, 10,700 of them in the six products of stage 2 and their
carry-save tree, and its six weight updaters most of the rest beside the
bin limit and about 800 flops. Each of these works in one cycle of the
lane's six.

2 Change
========

Commit ``54c35fe`` gives each lane one array of three Booth products and
three weight updaters, each used in two cycles (specification, section
4.2). Stage 2 forms the directional products with the central term, and
stage 3 the spectral products on the same array, added to stage 2's
carry-save pair ahead of the final addition. The spectral weights are
updated in the cycle after stage 6. The change was built in three steps,
each synthesized with the project's script at three lanes.

=========================================  =========  =========  ==========
Step                                       Logic      Registers  Estimated
                                           cells                 slack (ns)
=========================================  =========  =========  ==========
Before, the same script on commit 3b22454  111,082    6,311      +0.10
Products shared, one half select           99,869     6,313      -0.42
Half select registered in four copies      100,034    6,326      -0.09
Weight updaters shared as well             95,562     6,344      -0.02
=========================================  =========  =========  ==========

Logic cells are all cells less buffers and tie cells, as the size check
counts them. The estimate is synthesis's own, with ideal clocks and wires
by fan-out. Its latest path ends in stage 3 (``second_half`` to
``sample_predicted``). With one half select, that select drove about 600
mux selects across three lanes through a chain of inverters, about
0.5 ns, so it is registered in four copies a lane.

3 Function
==========

The pass 2 unit testbench passed all 74 runs (every case at three and
four lanes, and the check that a changed expected sample fails). The
step with shared products alone was also run with stage 2's pair left out
of stage 3, and the cases ``nl_m2`` and ``first_sample`` failed, so the
bench sees the second half. The top-level bench passed its twelve runs in
``signoff run --only lock,design,bench,coverage,mutants``.

4 Not checked here
==================

Layout timing of the new stage 3 is judged on the routed layout and the
whole sign-off run (``runs/signoff_freeze.rst``). The first two steps of
the table were built on a scratch branch and are not part of the
project's history.
