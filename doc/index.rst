Felsite-MPI
===========

.. toctree::
   :maxdepth: 2

   spec
   interface
   units
   test
   floorplan
   verification
   integration
   design_review
