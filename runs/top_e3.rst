.. ============================================================================
.. top_e3.rst: hold ECO on the routed top of run top-t6
.. ============================================================================

=============================================
Run top-e3: hold ECO on the routed top-t6
=============================================

Run top-e3 is the hold ECO stage (``flow/hoya_sct/eco.tcl``, commit 0e771ff,
the same script as c73a356) on the routed database of run top-t6
(``5_2_route.odb``), in a scratch folder, at 8 threads on 7 CPUs. It was
stopped after 86 minutes, during the second pass of the detailed route,
to give its memory to the release run's detailed route. The stage has
therefore still not been run to its end on this top.

1. What ran
===========

The stage extracted the routed database and read the same timing as the
final stage of top-t6, so the extraction of the two agrees.

=================================== ==================== ====================
Figure                              SS                   FF
=================================== ==================== ====================
Setup, worst and total              -15.4 ps, -38.9 ps   +136.8 ps, 0
Hold, worst and total               -32.1 ps, -112.9 ps  -47.1 ps, -3,588.9 ps
All flip-flops, insertion and skew  590.4 ps, 103.0 ps   413.6 ps, 103.8 ps
=================================== ==================== ====================

It then put delay cells in front of every endpoint below 5 ps of hold at
SS or FF. No endpoint lacked the setup room for a cell.

.. code-block:: text

   hold_cells: pass 1: 302 endpoints below 5 ps, 302 cells inserted
   hold_cells: pass 2: 90 endpoints below 5 ps, 90 cells inserted
   hold_cells: pass 3: 3 endpoints below 5 ps, 3 cells inserted
   eco: 395 delay cells for hold
   eco: 52272 nets routed again

The detailed route from the guides then ran as in top-t6. Its first pass
left 18,657 violations in 34.6 minutes (top-t6: 18,717 in 25.5 minutes, on
8 free CPUs). The second pass had reached 70% with 6,333 violations after
44.7 minutes when the run was stopped. Top-t6's second pass ended at 2,309.

2. Open
=======

* Whether the 395 cells close hold once routed and extracted is not known.
  The stage reads hold on the routed wires, so its margin of 5 ps holds
  only the drift between its own reading and the final stage's, which
  agreed here.
* The stage routes every signal net again, so it takes as long as the
  detailed route (about 100 minutes and 25 GB) and can't run beside
  another detailed route or a sign-off run on this machine.
