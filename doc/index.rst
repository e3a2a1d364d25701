Bamburgh-CQE
============

Bamburgh-CQE is the multipath completion queue engine of one port of a
400G RDMA NIC, built in ASAP7 at 850 MHz. The design plan gives the
design, its floorplan and clocking and the derivation of its sizes and
budgets. The interface specification gives what you see at the ports and
registers, and the other documents cover the partitions, the timing
constraints, the model check and the design review.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   constraints
   model_check
