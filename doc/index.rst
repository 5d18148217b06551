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
   node_cache_rtl
   top
   test
   floorplan
   top_backend
   model
   verification
   own_checks
   design_review
   integration
   release
