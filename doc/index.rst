Residency and feedback unit
===========================

.. toctree::
   :maxdepth: 2

   plan
   interface
   models
   verification
   design_review
