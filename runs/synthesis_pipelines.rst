First synthesis at four, three and two pipelines
================================================

The RTL was synthesized at every pipeline count that the requirements
allow, to choose the size before the outline was frozen.

.. table:: Synthesis at each pipeline count

   =========== =========== ========= ================ ==============================
   pipelines   cells       flops     area (synthesis) timing estimate at 909 ps
   =========== =========== ========= ================ ==============================
   4           139,246     38,211    43,624.9         not judged (effort 2)
   3           108,824     30,295    33,543.0         not judged (effort 2)
   2           78,183      22,395    not recorded     28 ps short (effort 2)
   2           76,482      22,395    23,310.1         met with 2 ps to spare (effort 3)
   =========== =========== ========= ================ ==============================

Log lines of the chosen build::

   Note: [FLOW-040] 76482 cells, 22395 of them registers, area 23310.1; the clock of 909 ps is met with 2 ps to spare
   Note: [FLOW-046] the latest path runs from g_pipe[1].u_pipe.s5[220]$_DFF_P_/QN to g_pipe[1].u_pipe.s6_tag_equal[1]$_DFF_P_/D

Four pipelines would give about 160,000 instances after scan, the clock
tree and repair, beyond what the sign-off run fits on this machine, and
three about 117,000. Two pipelines come nearest the planned 80,000
instances, so ``NUM_PIPES`` is 2 and the throughput goal stands in the
pending list at 1.875 descriptors per cycle. Synthesis runs at effort 3,
since effort 2 missed the estimate.
