==========
Otisco-CRE
==========

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   protocol_model
