Marias-BRG
==========

Marias-BRG is the PCIe Gen5 x8 transaction-layer bridge between one controller
and the FPGA fabric, built as the hard block ``marias_brg``.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   model_checking
   floorplan
   clock_tree
   clock_gates
