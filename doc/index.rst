Kasai-EXA documentation
=======================

Kasai-EXA is the NVMe-over-FC exchange analyzer block of the SAN probe.
The plan is its specification, with the floorplan and the clocking. The
interface specification gives what is seen at the ports and in the
registers, and rules where the two differ. The chapters after them
describe the lookup pipeline, the other units, the flow, the protocol
models and the testbench.

.. toctree::
   :maxdepth: 1

   plan
   interface
   pipeline
   units
   flow
   models
   verification
   checks
   design_review
   integration
