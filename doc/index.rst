Foggia-MPC
==========

Foggia-MPC is a four-axis predictive current controller for robot-joint servo drives in IHP SG13G2. These chapters are its reference manual.

.. toctree::
   :maxdepth: 2

   specification
   interface
   physical
   verification
   integration
   design_review
