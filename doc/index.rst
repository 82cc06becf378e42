Kasai-EXA documentation
=======================

Kasai-EXA is the NVMe-over-FC exchange analyzer block of the SAN probe,
built on ASAP7 at 1.1 GHz with two lookup pipelines. The plan is its
specification, with the floorplan and the clocking. The interface
specification gives what is seen at the ports and in the registers, and
rules where the two differ. The chapters after them describe the lookup
pipeline with the cleanup of old command entries, the other units, the
physical design, the kit update and its ECO, the protocol models, the
testbench, and the project's own checks of simulation, equivalence,
layout, kit and hand-off views. The design review keeps every case found
against the plan with its covering run, and the integration notes give
what the chip must provide and the hand-off views of every build.

One ``make signoff`` builds and signs off all four builds: the original
build, the kit-update and functional ECO builds, and the fast build. The
records of the flow and sign-off runs are kept in ``runs/``, the open
items of sign-off in ``signoff/pending``, and the tools that run each step
in ``tools/README.rst``.

.. toctree::
   :maxdepth: 1

   plan
   interface
   pipeline
   units
   flow
   eco
   models
   verification
   checks
   design_review
   integration
