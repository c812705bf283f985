.. ---------------------------------------------------------------------
.. index.rst
.. Chapters of the bream-rxcm specification
.. ---------------------------------------------------------------------

=================================
bream-rxcm
=================================

bream-rxcm is the receive credit and queue manager of a PCIe Gen5 x8
endpoint in ASAP7 at 1.125 GHz. The specification opens with the design
and its plan, followed by the interface and a chapter for each level.

.. toctree::
   :maxdepth: 2

   plan
   interface
   partitions
   ingress
   bank
   top
   model
   floorplan
   verification
   design_review
