ACL lookup engine
=================

The ACL lookup engine returns the action of the winning rule for every packet key of a switch pipe pair, at one key per cycle and 1.125 GHz in ASAP7. Rules are held in SRAM buckets chosen by hashing the key, with no TCAM, and are rewritten through an AHB-Lite port by filling a shadow row and moving one pointer. The block is built as four bank partitions under one top, and these pages specify it, record its review and describe how to integrate it.

.. toctree::
   :maxdepth: 2

   plan
   interface
   update_protocol
   floorplan
   integration
   design_review
