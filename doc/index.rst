.. ===========================================================================
.. index.rst : contents of the Saponite-LX documents
.. ===========================================================================

=============
Saponite-LX
=============

Saponite-LX is the chip-to-chip link exchange of a radio network emulator
chip, built in ASAP7 at a 1.125 GHz core clock. Its documents are the
following.

.. toctree::
   :maxdepth: 2

   interface
   specification
   constraints
   design_review
   integration
