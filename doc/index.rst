Gather copy unit
================

.. toctree::
   :maxdepth: 1

   plan
   interface
   request_path
   return_path
   models
   verification
   design_review
   integration
   pins_base
   pins_strip
