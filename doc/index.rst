Whanganui-RXEQ
==============

Whanganui-RXEQ is the PAM4 receive equalization and margining block of one direction of an x8 PCIe 6.0/CXL retimer,
on ASAP7 at a 1.0 GHz lane clock.

.. toctree::
   :maxdepth: 2

   specification
   interface
   physical
   integration
   verification
   design_review
