.. ============================================================================
.. check_fault.rst: the floorplan check on a damaged database
.. ============================================================================

=============================================
Run check-1: floorplan check on a bad input
=============================================

The floorplan and scan target check (``make check-floorplan``) was run on a
copy of the tile's clone-stage database of commit f4c65a6 in which
``tests/cases/move_tile_pin.tcl`` had moved the ``feat_valid`` pin to the
east edge. The check failed on that target alone, as it should:

.. code-block:: text

   FAIL  pins on the west edge              122 pins, 1 elsewhere feat_valid
   pass  pins on the south edge             140 pins, 0 elsewhere
   CHECK FLOORPLAN FAIL (1 targets missed)

On the undamaged database every target passed. The same damage is a
``[[fault]]`` of the tile's sign-off configuration, so the whole sign-off run
repeats this case.
