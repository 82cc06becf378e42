Frame-interleaved throughput with the context ways grouped
==========================================================

Each pipeline keeps its contexts in two single-port 256x128 ways behind a
16-word write-back cache. A data IU that misses the cache reads its way at
E4, and its update retires into the cache as a dirty word. A dirty word is
written back at an E4 edge at which its way is not read, and a descriptor
that may need a word is admitted only while the free or clean words
outnumber the descriptors in flight. When the turn order serves the
exchanges of one way one after another, that way is read in every cycle,
its dirty words find no edge, and the cache rule stops the pipeline until
reads of the other way or idle cycles let them drain. The allocation
toggle alternates the ways in opening order, so the testbench's
``interleaved`` run, which serves its exchanges in opening order, meets no
stall.

Bound
-----

Take a stretch of n descriptors that all miss the cache, n0 of which read
way 0. Every one of them leaves a dirty way-0 word, and at most W words
(the cache) can still hold such an update when the stretch ends, so way 0
needs n0 reads and at least n0 - W writes within the stretch. The stretch
therefore takes at least max(16n/15, 2 n0 - W) cycles, whatever the
write-back policy. For a run of n misses on one way the rate is at most
min(15/16, n / (2n - W)). It reaches 15/16 only while n is at most 15W/14,
which is 17 exchanges at 16 words, 34 at 32 and 68 at 64, and it falls
towards 1/2 as the run grows. Over a long stretch in which a fraction f of
the misses read one way, the rate is at most 1/(2f), so 15/16 needs f
below 8/15.

A turn order can group up to every open exchange of one way, which is 256
a pipeline, and closes can leave every open exchange in one way. With
single-port ways, 15/16 for any turn order therefore needs a cache of
about 14/15 of a way (239 words of 128 bits a pipeline, nearly a whole way
in flops), or a way that takes a read and a write in the same
cycle: a two-port macro (one read and one write port) for each context
way, four in the two-pipeline block. Banking a way by index does not
help by itself, because a turn order can group the exchanges of one bank
as easily as those of one way.

Testbench
---------

``eco/tb/exa_interleaved_ways_tb.sv`` runs on the top with the
testbench's reference model and traffic package, and binds a probe into every
``exa_pipe``. The probe reads the context way of each command's cache
write while the exchanges open, and counts the cycles in which the cache
rule holds the head and the context reads of each way. Every case starts
after a core reset, and every rate is taken over whole aging windows and
held to 15/16 with no tolerance, as in the ``interleaved`` run.

.. table:: Cases

   ================ =============================================================================
   case             traffic
   ================ =============================================================================
   opening order    link 0, 64 exchanges opened back to back, each in an exchange set and a
                    command set of its own; data IUs of random length in every cycle, served in
                    opening order; 16,000 cycles
   input A          the same exchanges served in the order 0, 2, ..., 62, 1, 3, ..., 63; 16,000
                    cycles
   input B          on every link 48 exchanges on random keys (key seeds 1 to 3), each in an
                    exchange set and a command set of its own in its pipeline, opened link after
                    link; data IUs on every slot in every cycle, each link's exchanges in turn in
                    the order of their sets and a slot's two links taking turns; 30,000 cycles
   runs of R        link 0, 64 exchanges (2R where that is more) served in runs of R exchanges of
                    one way, from the ways that the probe read, R from 1 to 128; 4,096 cycles
   latency          after opening order and input A, the data IUs go on and the response of the
                    next exchange in the turn order follows every 15 of them; accept to
                    completion against 13 cycles, with ``ev_ready`` high
   ================ =============================================================================

The bench checks its own stimulus. Each pipeline must write one context
for every command it was sent. Opening order and input A are formed only
where consecutive new exchanges take alternate ways. The runs that the
data IUs make in accept order must be exactly R long, the slot must
present a descriptor in every cycle of the window, and each response is
accepted only after the completion before it has left. Input B reports the
largest excess of one way over the other in any stretch of the window.
Two of these checks failed while the bench was written, on a turn order
that put two runs of the same way together (runs of 12 and 20 read as 24
and 40) and on an opening that ended before the last commands retired (188
contexts for 192 commands).

Responses sent back to back after the data hit the record credit rule
(8 credits of about 11 cycles) and took 16 cycles in opening order too,
so the latency case spaces them.

Figures of the released RTL
---------------------------

Releases 1.0, 1.1 and 1.5 gave the same figures in every case.

.. table:: Descriptors a cycle of the lowest pipeline, and latency in cycles

   ==================== ==================== ===========
   case                 releases 1.0 to 1.5  derivative
   ==================== ==================== ===========
   opening order        0.937500             0.937500
   latency after it     13                   13
   input A              0.647750             0.647750
   latency after it     16                   16
   input B, seed 1      0.894633             0.860933
   input B, seed 2      0.822867             0.890633
   input B, seed 3      0.926333             0.936167
   runs of 1 to 8       0.937500             0.937500
   runs of 12           0.937256             0.937256
   runs of 16           0.886230             0.886230
   runs of 20           0.771973             0.771973
   runs of 24           0.725342             0.725342
   runs of 32           0.645996             0.645996
   runs of 48           0.588379             0.588379
   runs of 64           0.560547             0.560547
   runs of 96           0.535156             0.535156
   runs of 128          0.522949             0.522949
   ==================== ==================== ===========

.. code-block:: none

   case input A: pipeline 0 0.647750 descriptors a cycle over 16000 cycles, 64 exchanges, way runs 32 to 32
     (323 whole), excess of one way 32, 5135 cycles held by the cache rule, context reads 4972 and 4948: FAIL
   case input A latency: largest 16 cycles from accept to completion over 64 responses among the data, one at
     a time, bound 13: FAIL
   case input B, keys of seed 2: lowest pipeline 1 0.822867 descriptors a cycle over 30000 cycles; ...
     pipeline 1 0.822867 (way runs up to 9, excess of one way 29, 3705 cycles held by the cache rule): FAIL

Input B stalls with no run longer than 11, because the excess of one way
over a stretch (15 to 29 data IUs in the lowest pipelines) is what fills
the cache. One cycle held by the cache rule in 4,096 fails runs of 12.

Attempts
--------

Each attempt is a patch on the release 1.5 copy, measured with this bench,
every run of the release 1.5 design file and the workload on seeds 1 to
12.

The design already writes back in every cycle in which a way is not read
(aging and cleanup slots, commands without a reuse, cache hits), but only
one word a cycle, way 0 first, so an aging cycle inside a run of way-1
reads writes back nothing useful. Attempt 1 (``attempt1.patch``) writes
back one word in each idle way in the same cycle. It lifts runs of 12 to
15/16 and brings every run to within 5% of the bound, input A to 0.660937
against 0.6667. It cannot pass the bound.

Attempt 2 (``attempt2.patch``) takes a new exchange's way from a parity of
its key under a mask whose bytes differ, which no parity of the set index
contains, in place of the toggle. Input A no longer groups the ways and
passes, but the runs fall at 16 as before, and the ways split unevenly
(in input B one way ran ahead of the other by up to 2,500 data IUs),
which the toggle never does. The
``interleaved`` run fails at 0.834635 on fresh sets and 0.911458 with a
history. A first parity, bit i of byte i, put 40 of 63 consecutive new
exchanges of the bench's keys into the same way.

Attempt 3 (``attempt3.patch``) sets ``CACHE_WORDS`` to 32, and
``attempt3_64.patch`` to 64. Inputs A and B pass, and the runs fall where
the bound says, at 48 and at 96. Synthesis of the derivative's
``exa_pipe`` alone (stock kit, ideal clocks, before repair) gave the
cost below. With 64 words the worst path moves into the update loop
(``s7_effect``). The released builds are frozen layouts, so neither size
can go in by ECO. At 32 words the two-pipeline block grows by about 8,700
cells.

.. table:: Synthesis of ``exa_pipe`` by cache size

   ======== ======= ========== ========== =========
   words    cells   area, um2  WNS, ps    TNS, ns
   ======== ======= ========== ========== =========
   16       29,818  10,019     -101.7     -6.3
   32       34,153  11,066     -113.5     -15.3
   64       49,815  13,824     -163.2     -25.3
   ======== ======= ========== ========== =========

.. table:: Attempts on release 1.5, descriptors a cycle of the lowest pipeline

   ==================== ========= ========= ========= =========== =========== ============
   case                 release   attempt 1 attempt 2 attempt 3,  attempt 3,  bound at 16
                        1.5                           32 words    64 words    words
   ==================== ========= ========= ========= =========== =========== ============
   opening order        0.937500  0.937500  0.935813  0.937500    0.937500    0.9375
   input A              0.647750  0.660937  0.937500  0.937500    0.937500    0.6667
   latency after A      16        17        13        13          13
   input B, lowest      0.822867  0.840500  0.885067  0.937500    0.937500
   runs of 12           0.937256  0.937500  0.937500  0.937500    0.937500    0.9375
   runs of 16           0.886230  0.930908  0.887207  0.937500    0.937500    0.9375
   runs of 24           0.725342  0.746338  0.722412  0.937500    0.937500    0.7500
   runs of 32           0.645996  0.658447  0.645020  0.937500    0.937500    0.6667
   runs of 48           0.588379  0.593018  0.590332  0.726074    0.937500    0.6000
   runs of 64           0.560547  0.564697  0.565430  0.652100    0.937500    0.5714
   runs of 96           0.535156  0.537842  0.537842  0.587158    0.731201    0.5455
   runs of 128          0.522949  0.524170  0.523438  0.558838    0.650146    0.5333
   ``interleaved`` run  0.937500  0.937500  0.834635  0.937500    0.937500
   design file runs     12 of 12  12 of 12  11 of 12  12 of 12    12 of 12
   workload, 1 to 12    1.875000  1.875000  1.875000  1.875000    1.875000
   ==================== ========= ========= ========= =========== =========== ============

The bound at 32 words is 0.75, 0.6667, 0.6 and 0.5714 for runs of 48, 64,
96 and 128, and at 64 words 0.75 and 0.6667 for runs of 96 and 128.
Opening order and input A are not formed in attempt 2, because its ways
do not alternate.

Conclusion
----------

No attempt meets 15/16 for every turn order, and none can with
single-port context ways. The cache size only moves the run length at
which the rate falls, and the write-back policy only brings the rate to
the bound. The condition stays a miss. The best figures of a change that
the released memories allow are those of the 32-word cache: 15/16 up to
runs of 32, 0.726074 at runs of 48 and 0.558838 at runs of 128. A
two-port context way is the change that would sustain 15/16 for any
order.

Commands
--------

.. code-block:: none

   make CHECK_THREADS=2 interleaved-ways eco2-interleaved-ways eco3-interleaved-ways quad-interleaved-ways
   make CHECK_THREADS=2 eco3-interleaved-ways-control
   make CHECK_THREADS=2 eco3-bench eco3-workload-seeds ECO3_BENCH_DIR=$PWD/build/interleaved_ways/release15_bench
   make CHECK_THREADS=2 eco3-interleaved-ways-attempt WAYS_ATTEMPT=runs/interleaved_ways/attempt1.patch
   (the same for attempt2.patch, attempt3.patch and attempt3_64.patch)
   make synth SYNTH_TOP=exa_pipe SYNTH_SDC=constraints/exa_pipe_func.sdc NUM_PIPES=4 SYNTH_THREADS=2 \
     SYNTH_DIR=... RTL_FILES="..."   (a copy of the derivative's pipeline files with CACHE_WORDS changed)

The four targets on the released RTL fail on the cases above, and the
control target passes (0.937500, 13 cycles).

Not run
-------

The attempts ran only on the release 1.5 copy in the simulator. They were
not run on the derivative, in Verilator, at gate level or through layout,
and the pipeline's unit bench and the Murphi models were not run on them.
The synthesis figures are of one block with ideal clocks. The bench
reaches into the design, so it cannot stand among the sign-off benches.
The fast build's copies were not run.
