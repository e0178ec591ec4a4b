.. ==========================================================================
.. index.rst
.. Contents of the documentation folder
.. ==========================================================================

==============================
Eukelade-P2MP documentation
==============================

The engine is specified in three documents. The port specification gives
what is seen at the ports and registers, the specification gives the design,
its floorplan and its clocking, and the design review keeps the findings
against the plan with their fixes and covering runs. The integration notes
give the chip team the clocks, resets, port budgets, pins, power hookup,
revisions and hand-off views of the signed-off block.

.. toctree::
   :maxdepth: 2

   interface
   plan
   design_review
   integration
