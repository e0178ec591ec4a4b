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
against the plan with their fixes and covering runs.

.. toctree::
   :maxdepth: 2

   interface
   plan
   design_review
