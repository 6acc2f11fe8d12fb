Moundbuilder-MRE
================

Moundbuilder-MRE is the multicast IPsec replication engine of the carrier router chip.

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   integration
   models
   verification
   releases
