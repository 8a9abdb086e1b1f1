Residency and feedback unit
===========================

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   bank_map
   slice_pins
   models
   verification
   design_review
   releases
