Residency and feedback unit
===========================

.. toctree::
   :maxdepth: 2

   plan
   interface
   models
