Firenzo-SFS
===========

Firenzo-SFS is a four-carrier DVB-S2X beam-hopping superframe sync detector in
IHP SG13G2 at 180 MHz, built as four search partitions and a top level.

.. toctree::
   :maxdepth: 2

   plan
   interface
   datapath
   floorplan
   integration
   checks
   design_review
   eco
   release
