Isabelline-RTU
==============

.. toctree::
   :maxdepth: 2

   specification
   interface
   traversal
   node_test
   lane
   node_cache
   top
   test
   floorplan
   model
   verification
   design_review
