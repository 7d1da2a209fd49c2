Niobrara-RTE
============

Niobrara-RTE is the retry engine of the NIC's lossy-fabric port. It keeps a
copy of every descriptor sent until the destination acknowledges it, and sends
the copies again after a NACK or a time-out. It is built in ASAP7 at 800 MHz
as four hardened slices under one top.

.. toctree::
   :maxdepth: 2

   spec
   interface
   models
   design_review
   constraints
   flow
   integration
