Verification
============

The top-level testbench ``kasai_exa_tb`` drives ``kasai_exa`` only at its
ports, as the Kasai-EXA interface specification describes them, and checks
every event record against a reference model written from the same
document. The design stands once, as instance ``dut``, with its own
parameter values. The testbench reads ``NUM_PIPES`` from BLOCK_INFO after
reset, so the same runs serve the RTL and netlists of any size from 2 to 4.

.. table:: Testbench files

   ============================ ==================================================
   file                         contents
   ============================ ==================================================
   ``tb/exa_ref_model.sv``      reference model and scoreboard (package ``exa_ref_model``)
   ``tb/exa_traffic.sv``        descriptor builders, keys placed in chosen sets, workload generator
   ``tb/kasai_exa_tb.sv``       clocks, resets, slot drivers, capture writer, checks and runs
   ``tb/models/``               behavioural models of ``fakeram_256x64``, ``fakeram_256x128`` and ``ICGx1_ASAP7_75t_L``
   ============================ ==================================================

The memory models register their read data. After a cycle without
``ce_in`` it is unknown, and after a write it is the old word inverted,
which differs from both the old and the new word, so a design that relied
on held or read-during-write data fails in either simulator. They serve
simulation of the RTL outside sign-off, which uses the kit's own views
(these return the old word on a write).

Testbench
---------

Each slot has a driver that presents either directed descriptors from its
queue or the output of the workload generator, and keeps a descriptor
until it is accepted. A directed queue can also hold its slot's
``desc_valid`` low for a given number of cycles between two descriptors.
The capture writer drives ``ev_ready`` high, low, or
in random runs of 1 to 24 cycles. At every rising edge of ``core_clk`` the
testbench takes the records transferred at that edge, then the descriptors
accepted at it (lowest slot first), and hands both to the model.

The reference model applies the sequential rules of the section
"Exchange tracking" one descriptor at a time, in acceptance order, one
pipeline at a time. The pipeline of a descriptor is the model's LINK_MAP
at its accept edge. The design interleaves slots that share a pipeline
round-robin, so it can process a descriptor ahead of one that another slot
accepted earlier. Every link has keys of its own, so the order changes an
outcome only where a descriptor of one slot frees or takes the last way of
a set that a command of the other slot meets at about the same time. The
directed runs that feed one pipeline from several slots give each slot
sets of its own or place a few exchanges in random sets. The workload
generator keeps at most two open exchanges in a set of a pipeline, counted
from the command's generation to the response's, so only a command
generated for a set just after another slot's response in that set can
meet such a case. A run that met one would fail on a record mismatch, and
no run recorded in this chapter failed in this way. Table sets are kept as
bags of at most two entries, because the way an entry takes is not
visible. Every command gets a serial number, and an IU is paired only
while the command entry named by its exchange still carries the serial of
the command that opened it.
Configuration packets are answered from the model's registers at their
accept edge.

Records are compared per source in order. Completion, aborted, conflict,
overflow and configuration records must match the model's next record of
their source in every bit but ``elapsed``, and ``restart`` where a ts reset
makes it ambiguous. Lost records are judged when they arrive: the exchange
must be open in the model on a link whose threshold is not 0, ``elapsed``
must exceed the threshold and not exceed the exchange's age, and the byte
count must match. A lost record whose exchange was closed by an IU that
reached the pipeline after the aging check replaces that closing record,
and the IU counts as a miss.

Every run also checks:

* no descriptor accepted and ``desc_ready`` and ``ev_valid`` low from the
  fourth rising edge after ``core_rst_n`` falls to the third after it rises
  (the synchronizer and the handshake register take three edges),
* no unknown bit on ``desc_ready`` or ``ev_valid`` once the first reset has
  acted, and none in a transferred record,
* ``ev_valid[1]`` only with ``ev_valid[0]``, and outputs held while
  ``ev_ready`` is low,
* no record missing at the end, after the slots have drained with
  ``ev_ready`` high, and no record unexpected or taken twice,
* MISS_COUNT and STALE_COUNT of every link equal to the model after the
  drain,
* a watchdog of 40,000 cycles, or 150,000 in the ``cleanup`` run.

A run ends with ``BENCH PASS``, or prints ``BENCH FAIL`` with the first
mismatches and ends with ``$error``. Runs are selected with ``+test=NAME``
and seeded with ``+seed=N``. ``+period_ns`` sets the ``core_clk`` period,
and ``ts_clk`` runs at 4.0 ns with a start phase taken from the seed.

A run can advance the time base by running ``ts_clk`` at 2 ps while no
descriptor is in flight, because at 4 ns no run of the design description
reaches a stamp bit above bit 13. The block then sees a Gray code that
moves many counts between two core samples. No check depends on this,
since the testbench counts every edge. The ``ev_ready`` run does this
once.

Time tolerance
~~~~~~~~~~~~~~

The testbench counts rising edges of ``ts_clk`` while ``ts_rst_n`` is high
and takes this count at each accept edge. The core time lags the time base
by up to four core cycles plus one ``ts_clk`` cycle (section "Clocks and
resets"), 7.6 ns at 1.1 GHz, so each end of an interval can gain or lose at
most two time base edges, and ``elapsed`` is within 2 ticks of the count.
A descriptor can wait a few cycles in its slot's skid buffer and the
crossbar before its time is taken, which adds at most one tick for a wait
of up to 4 cycles. The tolerance is therefore 3 ticks.

A ts reset stops the core time 1 to 3 ``ts_clk`` cycles after the pin falls
and restarts it 2 to 4 cycles after the pin rises, while the testbench
stops its count at the pin. Each ts reset within an exchange adds 4 ticks
to the tolerance. For a descriptor accepted from 8 cycles before a ts reset
falls to 40 cycles after it rises, the restart bit may take either value.

Where ``ev_ready`` was low in the last 4,096 cycles, or during an overflow
storm, a descriptor can wait far longer before its time is taken. There
``elapsed`` is only checked to lie between the response's accept less the
latest possible time of the command and the response's record less the
command's accept. The latest time of a command is bounded by the first
record of its pipeline caused by a later descriptor.

Runs
----

.. list-table:: Runs
   :header-rows: 1
   :widths: 14 50 18 18

   * - run
     - stimulus and checks
     - review findings
     - figures
   * - ``workload``
     - All four slots valid in every cycle with the default link map. NVMe
       reads and writes of 4 KB to 128 KB in 2 KB data frames, the last
       frame carrying the remainder, 32 open commands per link, each link direction sending whole sequences, the
       four streams of a slot interleaved at random cycle by cycle. 512
       cycles of warm-up, then 256 windows of 16 cycles measured. The rate
       must reach ``NUM_PIPES`` x 15/16. This is also the activity for power.
     - R10
     - ``desc_per_cycle``
   * - ``latency``
     - One descriptor at a time with ``ev_ready`` high: command, reusing
       command (conflict record), response or ABTS (completion or aborted
       record), and configuration reads. Spacing of 53 cycles a round steps
       each kind through all 16 aging phases of every pipeline. The largest
       latency must be at most 13.
     - R13, R16
     - ``event_latency_cycles``
   * - ``forwarding``
     - Two exchanges alternating at gaps of 1 to 6 in a sequence of 64 data
       frames (in one set for odd gaps), across aging slots. A takeover of a
       reused OX_ID followed by data at distances 1 to 5. An exchange
       conflict and a command conflict in the sets of a valid exchange, then
       more of its bytes at distances 1 to 3. 32 exchanges closed, each
       followed by a new exchange in its set with data. Data lengths of
       2^32 - 1. The run begins, from the state of reset, with the freed
       way case (see below) on every pipeline.
     - R1, R3, R9, R11
     -
   * - ``allocation``
     - Two commands into one exchange set and one command set at distances 1
       to 8, the sets empty, half full and full, new, reusing the exchange
       key or reusing the command key, with IUs 8 to 1 descriptors behind. A
       full command set with a reused identifier, then IUs at distances 1 to
       3. Commands back to back into three full command sets, the first two
       reusing identifiers. A command just behind a response or ABTS that
       frees its full exchange or command set, at distances 0 to 5. A reused
       identifier with the other way free. An exchange slot reused, which
       removes its first command entry, then the new pairing broken at once,
       while that removal may still be pending in the block. Four takeovers back
       to back into full command sets while IUs keep the command ways busy.
       Both counterexamples of the exchange model (see below), at distances
       0 to 3. The command identifier of every exchange that a reuse or an
       overflow removes is then used again, and must report no conflict.
       400 random
       commands and IUs per pipeline over four exchange keys and four
       command keys of one set each. Last, 1,200 random descriptors on every
       slot at once, 24 exchange keys in 8 sets and 12 command keys in 4
       sets per slot, with data lengths over all 32 bits, so that two slots
       share a pipeline and wait on it, and the context cache is refilled
       throughout with dirty words. The run begins, from the state of
       reset, with the takeover case (see below) on every pipeline.
     - R2, R4, R18, R19, R21, R22
     -
   * - ``ev_ready``
     - The workload with random ``ev_ready`` runs and 10% random gaps in
       ``desc_valid`` for 3,000 cycles, then ``ev_ready`` low for 10,000
       cycles under the workload and released, with data lengths and
       every ID field (initiator, target, OX_ID, SQ ID, command identifier)
       drawn over all their bits, so that the skid buffers hold every
       length and key bit. Then 48 configuration packets
       over all slots while ``ev_ready`` is low, more than the configuration
       FIFO holds. Last, the time base is advanced to 0xFC100 ticks, so
       that stamp bits 14 to 19 are set, and 12 commands and their
       responses are presented on every slot while ``ev_ready`` is low for
       200 cycles, so that every skid entry holds a command or a response.
     - R5, R7
     -
   * - ``storm``
     - 400 commands per pipeline into full exchange and command sets, all
       pipelines at once with ``ev_ready`` high, every record once. The
       event bus must carry at least min(1.875, ``NUM_PIPES`` x 8/12) records
       a cycle over 24 windows. Then bursts of 48, 17 and 33 exchanges per
       pipeline, in one way and then two to a set, with three rounds of data
       IUs over them, so that every IU misses the context cache with every
       cached word dirty.
     - R7, R17, R25
     - ``storm_records_per_cycle``
   * - ``core_reset``
     - LINK_MAP and a threshold away from their reset values, then the
       workload. Core reset of 16 cycles at 8 positions around a slot
       dropping ready, with the framers presenting throughout. A command on
       every pipeline and two register reads are presented from the release
       on, and the commands are closed later. The workload continues across
       each reset, so IUs of exchanges open before it count as misses.
       Throughput measured over 128 windows after the last reset.
     - R6, R8, R15
     - ``desc_per_cycle_after_reset``
   * - ``ts_reset``
     - Thresholds of 3,000 ticks. 64 exchanges open across a ts reset of 4
       cycles, half closed after it and half kept open for a whole sweep.
       22 further ts resets with the fall stepped over one ``ts_clk`` period
       in 0.18 ns steps, each with new commands in the first cycles after
       it. One ts reset of 500 ticks, so that an elapsed time counting the
       reset would fail by far. No lost record may appear. The long-lived
       exchanges see 24 restarts, so their restart bit must be clear.
     - R8
     -
   * - ``both_resets,config``
     - Power-up with both resets for 8 ``ts_clk`` cycles, then three resets
       of both at their minimum lengths (16 core cycles, 4 ``ts_clk``
       cycles) in mid-workload, with commands from the release on. The
       ``config`` test follows in the same simulation, from the state that
       the resets leave, because the sign-off allows twelve runs. Every
       register read, written and read back. BLOCK_INFO
       written. Unknown addresses and opcodes read, written and checked to
       change nothing. Misses and broken pairings of every class on every
       link, some sent on another slot, with ignored R_CTL values and kinds
       2 and 3. Counters read, cleared and read again. Links 0 and 1 moved
       to other pipelines while the other slots carry the workload. Packets
       on all four slots in one cycle, writes and reads of one register.
     - R6, R8, R29
     -
   * - ``aging``
     - Thresholds of 250 to 325 ticks on one link per pipeline and 0 on the
       other. 40 quiet exchanges per pipeline on the first link, 8 on the
       second. Every exchange past its threshold must be reported within
       8,192 cycles plus 512. The first two lost records of each pipeline
       give the sweep's position and step, and 16 closing IUs per pipeline
       are then aimed at the sweep within 16 cycles either side, so that
       lost and closing records meet.
     -
     -
   * - ``interleaved``
     - Two phases, each measured over 48 windows of 16 cycles. On fresh
       sets, per pipeline two links with 32 open reads each in sets that
       have held no exchange, data frames round-robin over the 64
       exchanges in opening order, all slots valid in every cycle. Then,
       after a core reset, on sets with a history: on one slot per
       pipeline 64 exchanges are opened in 64 sets in turn and closed, 64
       new exchanges are opened in the same sets in the same order, and
       their data frames are served round-robin. In each phase the rate of
       every pipeline must reach 15/16. The figure is the lowest pipeline of both phases.
     - R20, R58
     - ``interleaved_desc_per_cycle``
   * - ``cleanup``
     - Directed cases of the removal of a replaced exchange's command
       entry (see Cleanup run).
     - R18
     - ``reuse_burst_desc_per_cycle``

The ``forwarding``, ``allocation``, ``storm`` and ``cleanup`` runs go
once through every group of slots that covers the pipelines, so that with
fewer than four pipelines every slot still carries them.

Directed cases
~~~~~~~~~~~~~~

Both cases use one initiator, target and SQ ID per pipeline, chosen so
that every set they touch is empty in the model. OX_IDs whose high and
low bytes have the same XOR fall into one exchange set (0x0101, 0x0202,
0x0303), and command identifiers whose bytes have the same XOR fall into
one command set (0x0100 and 0x0302). Steps are 8 idle cycles apart unless
stated, and every threshold is 0. After each case the testbench reads
MISS_COUNT and STALE_COUNT of the link, and fails if the model's own
counts did not change as the case intends, so that a case that no longer
forms is seen.

In the freed way case, commands F (OX_ID 0x0101), W1, W2 and W3 (0x0001
to 0x0003) and A (0x0202) are opened. A receives a data IU of 160 bytes
and its response, then W3 its response. Command B (0x0303) then takes the
way that A freed in the set of F, and receives 64 bytes and its response.
B must complete with 64 bytes and no IU may count as a miss or stale. The
case is repeated with 0 to 14 further exchanges opened before it and kept
open until it ends, so that the context cache word that A and B use takes
every position of the 16-word cache.

In the takeover case, two or four command sets are filled with two
commands each (identifiers 0x0100 and 0x0302, 0x0200 and 0x0103, and so
on). Commands with the identifiers of the first entries then take them
over, back to back or 1 to 3 cycles apart, and 12 data IUs of the
exchanges taken over follow at once. After 40 idle cycles every exchange
receives its response. The model expects a conflict record of the command
table for each takeover, completions for the takeovers and the second
entries, and every data IU and response of an exchange taken over counted
as stale without a record. The exchanges taken over are then replaced by
new commands and closed, so the sets end empty. The case runs with four
takeovers back to back (data on the first exchange, and spread over all
four), with two at gaps of 0 to 3 cycles, and with the second entries
opened first.

Cleanup run
~~~~~~~~~~~

A command that replaces an exchange, or removes it because the command is
not tracked, removes that exchange's command entry in the same step when
their pairing holds (section "Exchange tracking", Command). The command's
own lookups still see the old entry. The ``cleanup`` run checks this rule
at the ports. Its keys follow the directed cases above: OX_IDs 0x0101,
0x0202 and 0x0303 share an exchange set, identifiers 0x0100, 0x0302 and
0x0203 share one command set and 0x0200, 0x0301 and 0x0002 another.
Every case keeps a log of the records that the model expects and compares
it with the records that the case states, counts the command entries that
the model removed, and clears and reads MISS_COUNT and STALE_COUNT of its
links, so that a case that no longer forms is seen. A core reset comes
before each family of cases, and after any case with a mismatch, so that
entries left by the block stay within one case.

.. list-table:: Cases of the ``cleanup`` run
   :header-rows: 1
   :widths: 18 52 30

   * - case
     - sequence
     - records the model expects
   * - old identifier
     - A (0x0101, 0x0100), 8 idle cycles, B (0x0101, 0x0200), g idle
       cycles, D (0x0001, 0x0100) with 64 bytes, responses of D and B, for
       g of 0 to 8, 12, 16 and 160. Again with E (0x0002, 0x0302) open, so
       that the set of 0x0100 is full, again with D carrying 0x0203 into
       that set, and again with 0x0200 and 0x0301 open and B carrying
       0x0002, so that B is not tracked.
     - conflict of B on the exchange table (overflow on the command table
       when B is not tracked), completions of 64 and 0 bytes, none for D
   * - many reuses
     - 32 rounds of A (new OX_ID, identifier alternately in sets S1 and
       S2, 100 bytes), B (A's OX_ID, identifier in S3) and B's response,
       then two new commands into each of S1 and S2. Back to back, and with
       160 idle cycles after each B.
     - 32 conflicts of B on the exchange table, no overflow
   * - reuse burst
     - On every slot at once, each with its own initiator and sets: 32
       exchanges in 16 command sets, 40 idle cycles, 32 commands reusing
       their OX_IDs with identifiers in 16 other sets, 32 commands with new
       OX_IDs and the old identifiers, then 2,048 bytes and a response for
       each of the 64. Again with ``ev_ready`` low for 2,000 cycles from
       the first reusing command.
     - 32 conflicts on the exchange table per slot, 64 completions of
       2,048 bytes, no miss or stale IU
   * - former counterexample 2
     - (1, X1, C1) with data, (1, X1, C0), 0 to 3 data IUs of another
       exchange or 160 idle cycles, (1, X0, C1) with data and responses.
       Then (1, X1, C1), (1, X1, C0), (1, X1, C2), (1, X0, C1), its
       response and (1, X0, C0) back to back, closed afterwards.
     - conflicts on the exchange table only, for (1, X1, C0) and
       (1, X1, C2), and a completion for every exchange
   * - replacing command overflows on its old entry
     - A (0x0101, 0x0100) and E (0x0001, 0x0302) fill a command set, B
       (0x0101, 0x0203) with data and response, then F (0x0303, 0x0203)
       and G (0x0010, 0x0100) with data and responses.
     - overflow of B on the command table only, two misses, completions
       of F, G and E (a limitation of the sequential rules)
   * - cleanup slot ahead of IUs
     - X (0x0303, 0x0100) with 1,000 bytes, R (0x0303, 0x0200) after 12
       idle cycles, then after g of 0 to 10 idle cycles four data IUs of
       R, and after 8 more a last data IU and the response.
     - conflict of R on the exchange table, completion of R's own 762
       bytes
   * - cleanup slot against the aging slot
     - Threshold of 300 ticks. Two probe exchanges are reported lost, and
       their sets and cycles give the sweep. Both ways of six sets are
       filled and taken over at each of the two visits of the set, 18 to
       23 cycles before the predicted check.
     - conflicts and completions of the takeovers, no lost record
   * - generation wrap
     - X (0x0101, 0x0100) in a full exchange set and a full command set,
       127, 128 or 129 commands (each with its response), then X's keys
       again, data before and 160 cycles after, then D (0x0020, 0x0100)
       before or after X's response.
     - conflict of both tables, then a command conflict for D and a stale
       response, or X's completion of 90 bytes and no record for D
   * - held command
     - Eight commands replacing exchanges back to back, 8 to 14 data IUs
       without records, then D replacing another exchange, on each
       pipeline in turn. Only D's record is timed.
     - conflicts, D's record within 20 cycles
   * - reuse burst, figure
     - The first reuse burst, accepted reusing commands per cycle from the
       first accept to the last on the slowest pipeline.
     - printed as ``reuse_burst_desc_per_cycle``, not asserted

The sweep order is not stated in the specification. The aging case takes
the two probes as one entry every 16 cycles, both ways of a set 4,096
cycles apart, and fails when they do not fit. Whether an aging slot
actually fell one to four stages behind a cleanup slot cannot be seen at
the ports.

The model bounds the latency of a record by 13 cycles, or by 20 cycles
when four or more commands of its pipeline pushed an old entry within 134
cycles before the hold, as the specification states, since such a command
may wait for the cleanup queue. Neither the push nor the hold shows at the
ports, so the model bounds both from the side that can only widen the
window. A push comes at least 5 cycles before its command's record is
transferred (E7 to E12), and a hold at least 2 cycles after the accept. A
replacing command therefore counts when (accept of the held command + 2)
- (its record cycle - 5) < 134, and only records transferred before the
held command's record count, so a command never counts itself. Before
this reading the model used 141 cycles from the accept, the specification's
bound for freeing an entry, and counted the held command too. All 12 runs
passed on the frozen RTL with the reconciled window, with unchanged
figures. The bound is applied only where a run times records, which is in
the ``latency`` run and for D in the held command case.

Every case of the ``cleanup`` run passes on the RTL with the cleanup of old
command entries (see Results for the run and commit):

.. list-table:: ``cleanup`` run cases, sign-off run at 0cdb408
   :header-rows: 1
   :widths: 60 20 20

   * - case
     - passed
     - failed
   * - old identifier
     - 96
     - 0
   * - many reuses
     - 4
     - 0
   * - reuse burst
     - 2
     - 0
   * - former counterexample 2
     - 10
     - 0
   * - replacing command overflows on its old entry
     - 2
     - 0
   * - cleanup slot ahead of IUs
     - 22
     - 0
   * - cleanup slot against the aging slot
     - 1
     - 0
   * - generation wrap
     - 12
     - 0
   * - held command
     - 14
     - 0

D's record came 12 to 18 cycles after its accept in the held command
cases, against the bound of 20. The reuse burst gives
``reuse_burst_desc_per_cycle`` 0.551724. The RTL before the cleanup, which
frees no entry, gave 0.820513 in the same case. The run takes about 0.5 s
of Verilator run time.

Release 1.1 bench
~~~~~~~~~~~~~~~~~

The bench of release 1.1 is ``tb/`` with the patch ``eco/r51.patch``
applied to a copy (``make eco2-source``), and its design file is
``eco/design.json``. Its reference model counts a replacing command's own
old entry as a free way when it lies in the command's set, its pairing
holds and it does not hold the command's key, with no exception, and
expects version 2 from BLOCK_INFO. Each run prints how many commands took
their old entry's way, and how many of them came right behind the command
that opened their exchange. The ``cleanup`` run gains these cases, on both
pipelines of both slot groups:

.. list-table:: Release 1.1 cases of the ``cleanup`` run
   :header-rows: 1
   :widths: 18 52 30

   * - case
     - sequence
     - records the model expects
   * - old entry fills the set
     - A (0x0101, 0x0100) and E (0x0001, 0x0302) fill S1 in either order,
       B (0x0101, 0x0203) with 64 bytes and response, then F (0x0303,
       0x0203) and G (0x0010, 0x0100) with data and responses.
     - conflict of B on the exchange table, completions of B, F, G and E,
       no miss
   * - old entry in another set
     - A (0x0101, 0x0200), E1 and E2 fill S1, B (0x0101, 0x0203), then G
       (0x0010, 0x0200).
     - overflow of B on the command table, two misses (the rule does not
       apply)
   * - second replacement
     - X0 (0x0101, 0x0200), Z (0x0001, 0x0302), C1 (0x0101, 0x0100), 0, 1,
       2 or 4 idle cycles, C2 (0x0101, 0x0203) with data, then D, and again
       with C2 placed at or right after the cleanup slot of X0's entry
     - conflicts of C1 and C2 on the exchange table, completions of C2,
       D and Z
   * - back to back behind an opener
     - Z (0x0001, 0x0302), C1 (0x0101, 0x0100) opening a new exchange in
       an exchange set with both ways free, 0, 1 or 2 idle cycles, C2
       (0x0101, 0x0203) with 64 bytes, D (0x0002, 0x0100) with 16 bytes.
       Again with C1 replacing X0 (0x0101, 0x0200). The case checks that
       C2 was accepted gap + 1 cycles after C1.
     - conflict of C2 on the exchange table (and of C1 when it replaces),
       completions of C2, D and Z
   * - other entry's key, own entry's key
     - A and Z fill S1, B (0x0101) on Z's or on A's identifier, then a
       replacement C (0x0101, 0x0405) into the full set.
     - conflict of B on both tables, conflict of C on the exchange table,
       completion of C
   * - generation wrap and core reset
     - The old entry case 127 to 129 commands after X, and with a core
       reset while eight old entries wait.
     - as the specification gives for each

The ``cleanup`` run holds 217 cases with these. On the 1.1 RTL all pass.
On the frozen RTL 54 fail, 12 of them in the back-to-back cases, and every
run fails at its first BLOCK_INFO answer, which reads version 1. On a
variant of the 1.1 RTL without the flipped address bit (R64) exactly the
back-to-back case at gap 0 fails, on both pipelines of both slot groups.
The other eleven runs keep their figures on the 1.1 RTL. In sign-off 6 the
bench of the patched copy passed 16 of 16 items, the gate-level runs 24
of 24 on the synthesized and the final netlists of the functional ECO,
the mutants drawn from the patched RTL 30 of 30 and 17 of 20 in control,
and coverage 100% of lines and 99.7% of branches. The allocation run has
102 commands that took their old entry's way, and the cleanup run 112.

Last free way at four pipelines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four-pipeline derivative has a testbench of its own for one case,
``quad/tb/exa_last_way_tb.sv`` (module ``exa_last_way_tb``), since the
locked files hold the twelve runs. It drives ``kasai_exa`` of the copy that
``make quad-source`` builds, with the reference model and the descriptor
builders of the release 1.1 bench compiled beside it. Under the default
link map each slot feeds a pipeline of its own.

In every case a command takes the last free way of its set on one target
pipeline, while the other three slots send data IUs of one exchange each in
every cycle. A core reset before each case starts the tables, the aging
windows and the context cache afresh. The cases are every combination of:

* the target pipeline, 0 to 3,
* the set that the command fills: its exchange set, its command set or both,
* how the set was filled: none (the command takes the first way, as a
  control), one entry, one entry after a command that moves the allocation
  toggle, two entries of which a response closed the first or the second
  long before, two entries of which a response right ahead of the command
  closes one, and two entries of which an ABTS two descriptors ahead
  closes one,
* the slot busy with 48 data IUs before the command, so that its buffers
  are full, or idle for 12 cycles, so that the pipeline runs dry,
* 0 to 3 idle cycles after the command,
* 64 following descriptors: data IUs of the command's own exchange, data
  IUs of an exchange in another set, a command into the same set (which
  overflows) and two into other sets before data, or three commands into
  other sets before data.

These are 2,688 cases. Every record is compared with the model, every case
checks that the command met exactly one entry in each set that it fills
(none in the control), and MISS_COUNT and STALE_COUNT of the target link
are read back after the case.

The throughput check takes every span of 16 cycles in which a slot
presented a descriptor in each cycle, so every aging window is among them
whatever its phase. Such a span may lose one cycle to the aging slot, and
more only where a stall that the specification lists may act. The
testbench decides this from the ports and the model as the table gives,
and fails on any other span with fewer than 15 accepts. A stall reaches
the slot a few cycles late, so a listed stall also covers spans that start
up to 4 cycles after it ends.

.. table:: Listed stalls as the last-way testbench bounds them

   ===================== ============================================================ ==================
   stall                 taken to act on a span of the pipeline                       cycles it may take
   ===================== ============================================================ ==================
   aging slot            always                                                       1
   record credits        8 or more commands, responses and ABTS accepted from 16      any
                         cycles before the span to its end
   event backpressure    ``ev_ready`` low within 64 cycles before the span            any
   context cache         more than 10 commands since the last core reset              any
   command write queue   within 16 cycles after a command that met a full command     any
                         set, or 64 after one that took over an entry
   cleanup queue         within 160 cycles after a command on a valid exchange key    any
   hold rule             within 13 cycles after a command held as the readings below  5 for each
                         state, with the older descriptor accepted at most 8 cycles   held command
                         before it
   ===================== ============================================================ ==================

The credits are taken as out for 16 cycles, above the specification's
figure of about 11, and the cache as able to hold the contexts of ten
exchanges. No case reaches the cache, backpressure or cleanup rows.

``make quad-last-way`` runs the case on the derivative's copy and prints
one PASS or FAIL line. ``make quad-last-way-bad`` builds the release 1.1
copy with ``tests/cases/quad_pipes_only.patch`` (``NUM_PIPES`` set to 4 and
nothing else) and must see the case fail. The derivative's patch committed
with the case holds the same single change, so both targets see the
results below. A run takes about 530,000 cycles and 5 s in the simulator.

.. table:: Last-way cases on the copy with ``NUM_PIPES`` set to 4 alone

   ================================================== ========= ========
   how the set was filled                             cases     failed
   ================================================== ========= ========
   none (first way)                                   384       0
   one entry                                          384       0
   one entry, toggle moved                            384       0
   two entries, first closed long before              384       0
   two entries, second closed long before             384       0
   two entries, one closed by a response right ahead  384       195
   two entries, one closed by an ABTS two ahead       384       180
   ================================================== ========= ========

All 375 failures are in cases that fill the exchange set (189 of 896) or
both sets (186 of 896), none in the command set alone, and they are spread
over the four pipelines (97, 90, 90 and 98), both lead-ins and every gap.
The worst span accepts 10 of 16 (the aging slot and five more cycles) at
gap 0 with the slot busy, and the worst spans at gaps 1 to 3 accept 11 to
13, since the idle cycles take part of the stall. A command that follows
into the same set is held by the hold rule in any reading, which covers
the span, so only 3 of those cases fail. With ``+hold_freed_set`` every
case passes, because no stall exceeds the five cycles that the rule
allows.

The locked ``workload`` run at four pipelines on the same copy gives:

.. table:: ``workload`` run at four pipelines, release 1.1 copy with ``NUM_PIPES`` set to 4

   ===== ================ ===== ================ ===== ================
   seed  desc_per_cycle   seed  desc_per_cycle   seed  desc_per_cycle
   ===== ================ ===== ================ ===== ================
   1     3.749512         5     3.750000         9     3.749756
   2     3.750000         6     3.750000         10    3.750000
   3     3.750000         7     3.750000         11    3.749268
   4     3.749023         8     3.750000         12    3.748535
   ===== ================ ===== ================ ===== ================

Seeds 1, 4, 9, 11 and 12 fall short by 2, 4, 1, 3 and 6 cycles. A copy of
the locked testbench that logs every accept and every cycle with
``desc_ready`` low shows where. Each short span of seeds 1, 4 and 11, and
one of seed 12, follows a command accepted one to three cycles behind the
response that closes an entry of its full exchange set, which is the
failure of the cases above. The short spans of seed 9 and the other three
of seed 12 follow 8 or 9 commands and responses on one slot within 11
cycles, which the record credits limit whatever the sets hold.

Command behind a takeover
~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/tb/exa_takeover_follow_tb.sv`` (module ``exa_takeover_follow_tb``)
holds one case of the release 1.1 rule, with the reference model and the
descriptor builders of the release 1.1 bench compiled beside it as for the
last-way case. ``make takeover-follow`` runs it on the release 1.1 copy
(``eco/design.json``) and ``make quad-takeover-follow`` on the derivative's
copy. Each prints one PASS or FAIL line and fails the make call with the
case.

Two commands fill a command set S of the target pipeline with the entries
P and Q. Command A reuses P's command key with a new exchange key X, so it
takes over P's entry in place and sends a conflict record on the command
table. Command B follows on X with a new command key of S. S then holds
A's entry, which is X's own paired entry, and Q's entry without B's key.
By section Command of the interface specification, release 1.1 counts
A's entry as a free way, so B is tracked and sends one conflict record
with the exchange bit alone, and the same section gives this outcome to a
later command at any distance. B's exchange then takes four data IUs of
512 bytes and a response, whose completion must carry 2,048 bytes. P's
exchange lost its pairing to A, so its response counts as stale, and
MISS_COUNT and STALE_COUNT of the link must read 0 and 1.

The cases are every combination of:

* the target pipeline, each of those that BLOCK_INFO reports,
* P placed in S before or after Q, so that A takes over either way,
* B accepted 1 to 4 cycles after A, with the cycles between idle or filled
  with data IUs of another exchange of the pipeline (the two coincide at 1),
* the other pipelines idle and the target slot idle before A, or the other
  pipelines and the target slot busy with data IUs in every cycle,
* a lead-in of 24 to 39 cycles, which moves A through every phase of the
  aging window.

These are 112 cases a pipeline, each after a core reset. Every record is
compared with the reference model, which follows the specification in
this case, and the records of A and B, the completion on X and the two
counters are also compared with the rule directly. The testbench measures
how far behind A the port accepted B, in cycles and in descriptors of the
pipeline. A case that a listed stall moved off its distance is still
judged, since the outcome does not depend on it, but each variant must
meet its distance in at least one phase.

.. table:: Failed cases by the spacing of A and B at the port

   ============================================ =============== ============== ==============
   B accepted behind A                          release 1.1     derivative,    derivative,
                                                                first patch    corrected
   ============================================ =============== ============== ==============
   1 cycle, next descriptor of the pipeline     120 of 124      240 of 248     0 of 248
   2 cycles, next descriptor of the pipeline    18 of 128       34 of 256      0 of 256
   3 or 4 cycles, next descriptor               0 of 260        0 of 520       0 of 520
   2 to 5 cycles, other descriptors between     0 of 384        0 of 768       0 of 768
   all cases                                    138 of 896      274 of 1,792   0 of 1,792
   ============================================ =============== ============== ==============

``make takeover-follow`` fails, and the case is a listed miss of release
1.1, whose RTL is frozen. The derivative's patch corrects the valid bits
that the update stage reads for a way that the command directly ahead has
just taken over (lookup pipeline chapter, section Four-pipeline
derivative), and ``make quad-takeover-follow`` passes all 1,792 cases on
it. The first patch of the derivative, without that correction, failed as
release 1.1 does. In every failing case of release 1.1 B sends an overflow record with
the command bit, which is the release 1.0 outcome, X is removed, and B's
five IUs count as misses (MISS_COUNT reads 5). The failures fall evenly on
every pipeline and on both ways. A failing B is always the next
descriptor of its pipeline, accepted one cycle behind A, or two cycles
behind with the slot busy at some lead-in lengths. The four cases at one
cycle that pass have the slot busy, at one lead-in length on each
pipeline. No case with a descriptor between A and B fails, and none at
three cycles or more. On the frozen release 1.0 RTL all 896 cases fail
with the same overflow. The runs take about 2.5 s and 5.5 s.

Takeover cases in the sign-off bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The builds of release 1.5 carry the cases of the command behind a takeover
in their own sign-off bench. The takeover patch adds
``tb/exa_takeover_cases.sv`` to the top-level testbench, and its test
``takeover`` runs after the allocation test in the run
``+test=allocation,takeover +seed=4``, so the bench keeps twelve runs. The
allocation test runs first and is unchanged. The 896 cases then follow with
the variants and lead-in lengths of ``exa_takeover_follow_tb``, each after a
core reset. The records of A and B, the completion on X and the two counters
are judged against the rule as well as by the reference model. The run
prints ``takeover-follow cases 896 on 2 pipelines, failed N`` with the
failures by pipeline, way, distance and spacing. It ends with BENCH FAIL
when a case fails or when a variant meets its distance in no lead-in
length. The patch also sets the model's BLOCK_INFO answer to version 3, and
the other eleven runs print the same lines as before.

``make eco3-takeover-bench-bad`` is the failing case. It runs the same run
on the release 1.1 copy, with the model's BLOCK_INFO answer set back to
version 2 in a copy of the testbench. The target passes only when the run
fails, its count reads 138 failed cases and no BLOCK_INFO failure is
printed. With the model left at version 3, the run also fails at the
power-up read in cycle 78, and the target then fails although the count
still reads 138. Without the mask of the correction, the other eleven runs
still pass, so the takeover run is the only sign-off run that covers it.

.. table:: Takeover cases in the sign-off bench

   =================================================== ========= =======================================
   run                                                 simulator result
   =================================================== ========= =======================================
   ``signoff run --only bench``, ``kasai_exa_eco3``    Verilator 12 of 12 runs pass, 0 of 896 cases fail;
                                                                 6.5 s for all runs, 2.1 s for this one
   ``make eco3-bench``                                 project   12 runs pass
   ``make eco3-takeover-follow``                       project   0 of 896 cases fail
   ``make takeover-follow`` (release 1.1)              project   138 of 896 cases fail (listed miss)
   ``make eco3-takeover-bench-bad``                    project   the run fails with 138 of 896, and the
                                                                 target passes
   ``make eco3-workload-seeds``                        project   the workload gives 1.875 on seeds 1 to
                                                                 12 (with 1.9 asked, all 12 fail)
   corrected copy without the mask                     both      11 runs pass, the takeover run fails
                                                                 with 138 of 896
   =================================================== ========= =======================================

As in the standalone testbench, the failing cases of release 1.1 are 120
of 124 with B one cycle behind A and 18 of 128 at two cycles, both with B
the next descriptor of the pipeline.

In the development runs of both release 1.5 builds, gate simulation
passed all twelve runs on the synthesized and final netlists from every
start (about 200 s of simulator time for each start of the takeover run
on the final netlist, against 560 s for the ``ev_ready`` run). Mutants
(30 of 30, 17 of 20 in control) and coverage (lines 100%, branches
99.74%) equal release 1.1's, with the same three control survivors,
which sections Results and Command victim bit work through.

Mutants of the lookup pipeline block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hardened block ``exa_pipe`` is signed off with ``signoff/exa_pipe.toml``,
which tests it where it stands in the derivative's top
(``dut.g_pipe[0].u_pipe``) with the twelve runs of the locked testbench. Its
mutants are drawn from the block's RTL and act on all four copies. The
twelve runs caught 22 of 30 mutants over all modules and 16 of 20 in
control logic, against bars of 26 and 14.

``signoff/quad.benches.toml`` adds three benches of the same top, which
count for coverage and mutants:

.. table:: Extra benches of the lookup pipeline block

   ============================================= =========================== ==================
   bench                                         runs                        Verilator run time
   ============================================= =========================== ==================
   ``exa_last_way_tb`` (last free way)           ``+pipe=0``, 672 cases      4.3 s
   ``exa_takeover_follow_tb`` (behind takeover)  ``+seed=1``, 1,792 cases    7.8 s
   ``exa_pipe_cases_tb`` (directed cases)        9, one for each case        1.1 s
   ============================================= =========================== ==================

The takeover bench runs on every pipeline, because with ``+pipe`` it still
asks for the variants of every pipeline and fails. With the 8.3 s of the
twelve runs, all runs together take about 22 s in the mutant check.

``quad/tb/exa_pipe_cases_tb.sv`` holds one directed case for each run,
chosen with ``+case=NAME``. Like the other two benches it drives only the
ports of ``kasai_exa`` with the reference model and the descriptor
builders of the release 1.1 bench compiled beside it, compares every
record with the model and reads MISS_COUNT and STALE_COUNT after every
variant. Each case also checks the records that its rule requires
directly. The cases run on pipeline 0, fed by slot 0 under the reset link
map, and a core reset comes before every variant.

.. list-table:: Directed cases of ``exa_pipe_cases_tb``
   :header-rows: 1
   :widths: 16 44 40

   * - case
     - sequence and check
     - mutant that it catches
   * - ``threshold_bit``
     - Link 5 is moved to pipeline 0 and AGE_THRESHOLD 5 set to 0x80, with
       every other threshold 0. A quiet exchange on link 5 must be reported
       lost within 8,192 + 512 cycles after it passes the threshold.
     - 15, bit 167 of the thresholds inverted where they arm the aging
       check, so that no exchange ages under exactly this setting
   * - ``cleanup_kill``
     - A replacing command leaves the old command entry of set 0xFF behind
       0 to 7 other old entries, and two commands right behind it fill both
       ways of a set one index bit away. A command with the old identifier
       60 cycles later must not conflict. 64 variants.
     - 4, bit 5 of the kill index stuck at 1 in the compare of one queue
       entry, which drops the old entry as rewritten and leaves its command
       entry valid
   * - ``takeover_repeat``
     - A takes over an entry of its full command set with a new exchange
       key, and B repeats A 1 to 3 cycles behind, with either entry placed
       first and 8 lead-in lengths. B must conflict on both tables and its
       exchange complete with 2,048 bytes.
     - 7, the tag compare of the own-entry rule behind a takeover stuck, so
       that B takes A's entry as a free way and loses the command bit
   * - ``closing_neighbour``
     - After 0 to 13 other exchanges, K and C open in one exchange set and
       C closes. Then W opens in the set of L, L's response follows W
       directly and six data IUs of K follow that. W and K must complete
       with their bytes. 112 variants.
     - 18, the way of cache word 8 stuck at 1 in the drop compare. The
       close of L also drops W's dirty word, and W sends no completion.
   * - ``freed_set_again``
     - A response right ahead frees the full set of a command, and 64 idle
       cycles later again for a second command, with the slot presenting in
       every cycle. Every 16 cycles must accept 15 descriptors.
     - 29, the busy flag of key way 0 stuck, so that a key pending in way 0
       is never written and the second command is held (9 of 16 accepted)
   * - ``freed_sets_pair``
     - Two commands into two full sets that responses ahead of them free,
       both responses first and the commands back to back, or each
       response right ahead of its command with 0 to 4 descriptors between
       the pairs. Both commands must keep their exchanges.
     - 90 (control), a late command at E4 left out of the hold. The second
       command enters late too, the first one's key is lost and its IUs
       miss.
   * - ``abort_credits``
     - Twelve exchanges are aborted while ``ev_ready`` is low for 200
       cycles, with and without six aborts of unknown exchanges before.
       Every aborted record must come once.
     - 96 (control), an ABTS at the head taking no record credit. The
       pipeline's record FIFO overflows and records are lost.
   * - ``generation_alias``
     - A takeover 124 to 128 commands after the exchange whose command
       entry it takes, its new exchange in the other way of that exchange's
       set, and a data IU of the old exchange right behind it. The IU and
       the old exchange's response must count as stale.
     - 108 (control), the way compare of the pairing check behind a pushing
       command inverted. At exactly 128 commands the IU counts as paired
       and STALE_COUNT reads 1.
   * - ``queue_latency``
     - Two takeovers into full command sets, 1 to 5 new commands and a
       command reusing an identifier of a set with a free way, back to back
       with ``ev_ready`` high. Every record must come within 13 cycles.
     - 20, the command at E6 always counted for the command write queue
       rule. The last record takes 14 cycles, where the design takes 13.
       The case now runs 2, 3 and 4 takeovers and asserts the third
       latency exception's bound (see below).

Each case was run alone on its mutant with the sign-off's build of the
bench (``mutants/bench3/obj/bench +case=NAME +signoff_mutant=N``) and
failed, and it fails on the same mutated RTL with seeds 1 to 5 too. With no
mutant on, every case passes with seeds 1 to 6, on that build and on the
source RTL. The sign-off names the last-way bench as the run that catches
mutants 15, 20 and 29, because it comes first. Its window check sees the
longer stall that each of them causes.

.. table:: Mutants of ``exa_pipe``, run ``build/quad/mut_3``

   ==================================== ============ ============
   benches                              all          control
   ==================================== ============ ============
   locked testbench alone               22 of 30     16 of 20
   with the three extra benches         28 of 30     19 of 20
   bar                                  26 of 30     14 of 20
   ==================================== ============ ============

Coverage with all benches is 100% of lines (805 of 805) and 99.7% of
branches (289 of 290), as with the locked testbench alone. The branch not
taken is an aging slot whose entry's key is still pending. At a release
only the design's own bench counts, where the mutants stay at 22 of 30.

Three mutants remain, and no check that follows from the specification
can tell them from the design:

* 0 inverts the victim enable of command set 8 in the command valid map.
  It changes only the way that a command entry takes when both ways are
  free, as mutants 98 and 107 of the release sign-off do (see Command
  victim bit).
* 14 resets the dirty bit of cache word 1 to 1. The cache writes a new
  context into its lowest free word, so word 1 is first written only once
  word 0 is valid. Until then at most one word is valid, the count of free
  or clean words is 15 instead of 16, and the cache rule compares it with
  at most five descriptors in flight. From the first write on, the word is
  dirty in both.
* 95 writes entry 3 of the command write queue at every push. Entry 3
  holds a queued word only while four words are queued, and then every
  push goes there anyway. At other times the copy repeats the youngest
  word, which the bypass already finds at its own position. The drain
  reads entry 0 alone, and the copy's valid bit clears in the next cycle
  without a push.

Testbench of the lookup pipeline block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hardened block ``exa_pipe`` is signed off with a testbench of its own,
``exa_pipe_tb``, which drives the block alone at its ports. The block stands
once, as instance ``dut``, with ``FIFO_DEPTH`` at its default. The bench
writes no file, calls nothing outside SystemVerilog and reads no signal
inside ``dut``. Its design file is ``quad/exa_pipe.json``, and the block's
sign-off takes no other bench, so its bars are those of a release.

.. table:: Files of the block bench

   ================================ =========================================================
   file                             contents
   ================================ =========================================================
   ``quad/tb/exa_pipe_model.sv``    reference model of the pipeline at its ports (package ``exa_pipe_model``)
   ``quad/tb/exa_pipe_stimulus.sv`` crossbar queue, workload generator and cases (package ``exa_pipe_stimulus``)
   ``quad/tb/exa_pipe_tb.sv``       clock, merger, capture writer, aging schedule, time base, checks
   ================================ =========================================================

All inputs are driven at the falling edge of ``clk`` and all outputs are
sampled there, so a zero-delay netlist sees no race at the rising edge.

Reference model
^^^^^^^^^^^^^^^

The model applies the sequential rules of the interface specification,
section Exchange tracking, to the descriptors in the order in which
``request_ready`` and ``request_valid`` accept them, with the release 1.1
rule for a replacing command's own old command entry. Table sets are bags of
at most two entries, because the way that an entry takes is not visible at
the ports. Every command gets a serial number, and an IU is paired only while
the command entry named by its exchange still carries the serial of the
command that opened it. The generation alias is not modelled.

Records and statistics are formed from the request fields, as the slot stage
delivers them. The record's source is ``pipe_id``, ``elapsed`` is the stamp
of the closing descriptor less the stamp of the command, and ``restart`` is
set when the epoch taken with the closing descriptor differs from the epoch
taken with the command. Every record and statistic is compared in order, in
all 128 bits, and none may leave fewer than six edges after its descriptor
was accepted.

A lost record is judged when it arrives. Its aging check entered E3 five
edges before the record, so every descriptor accepted seven or more edges
earlier is older than the check, except at most two that waited in the input
and skid registers while the check passed them. The model takes the check
back over those descriptors, places it at the latest position where an open
exchange matches the record (link, initiator, OX_ID, byte count, a threshold
that the age exceeds, and the time, run status and epoch of a cycle 3 to 10
edges before the record), and applies the descriptors behind it again. A
descriptor with an output that has not arrived is always younger than the
check.

The model keeps its own copy of the eight thresholds and writes it as the
block's ports are specified. A write on the threshold bus holds from the
edge that takes the bus, and the copy is cleared at every edge at which
the block's registered reset is high, which is from the second edge of a
reset to the first edge after it ends. A write in the first cycle after
``reset`` falls is therefore lost, and the first write kept is one in the
second cycle. A lost record is judged against every value that its link's
threshold held in the 12 cycles before it arrived, because the check read
the threshold at E7.

Drivers
^^^^^^^

.. list-table:: Drivers of the block bench
   :header-rows: 1
   :widths: 22 78

   * - port
     - driver
   * - ``request_valid``, ``request``
     - the crossbar: the next descriptor of the case's queue is presented, whatever
       ``request_ready`` shows, until it is taken; ``stamp`` is ``now`` of the cycle
       in which it was first presented
   * - ``credit_return``
     - the merger of the top: transport register, a FIFO of 8 records, the pair
       select over five sources and the holding stage of two pairs; the credit of
       each popped record returns in the cycle of the pop; the other four sources
       send in 20% of cycles within their own credits
   * - ``age_window_start``, ``age_position``
     - the aging schedule of the top: a phase counter from the end of the reset,
       the pulse in the cycle of phase ``(4p + 15) mod 16`` for ``pipe_id`` p, the
       position advanced in the cycle of phase 15
   * - ``now``, ``time_running``, ``epoch``
     - the time base: a tick every 4 ns of the clock, held while the time base is
       stopped, and the next epoch in the first cycle in which it runs again
   * - ``age_threshold_write``, ``age_threshold_link``, ``age_threshold_value``
     - the case's writes, one a cycle in the order queued; between writes the link
       and value lines carry random values
   * - ``reset``, ``pipe_id``
     - set by the case; ``pipe_id`` changes only in reset

The capture writer behind the merger takes every pair, takes pairs in random
runs of 1 to 24 cycles, or holds ``ev_ready`` low.

The workload presents a descriptor in every cycle. Each of the pipeline's two
links carries 32 open commands, and each link direction sends whole
sequences: a command of 4 KB to 128 KB, a XFER_RDY for a write, data frames
of 2 KB with the remainder in the last, and the response. The four streams
are interleaved at random cycle by cycle, and no two open exchanges share an
exchange set or a command set. After 512 cycles of warm-up the run measures
256 windows of 16 cycles and prints their start and end as
``window_start_ns`` and ``window_end_ns``, which the sign-off's power check
takes as its window.

Checks
^^^^^^

Every run checks, besides the records and statistics:

* no unknown bit on ``request_ready``, ``record_valid`` or
  ``statistic_valid`` outside reset,
* ``request_ready`` low from the first cycle after ``reset`` rises to the
  last cycle in which it is high, and ``record_valid`` and
  ``statistic_valid`` low from the second cycle after it rises to the first
  cycle after it falls,
* no record and statistic in one cycle,
* never more than 8 records of the block in the merger's FIFO,
* every output expected by the model within 20,000 cycles of the last
  descriptor, and nothing unexpected,
* a watchdog of 400,000 cycles, and 20,000 cycles without a descriptor taken.

Where a descriptor was presented in every cycle, the window checks count the
descriptors taken in every span of 16 cycles and ask for at least 15. They
run in the workload, behind the close of a full set (``freed_set_again``) and
in a stream of new commands behind a takeover (``command_stream``), where the
pipeline chapter's admission rules give no stall beyond the aging slot. In
the ``aging`` and ``threshold_writes`` cases every exchange past its
threshold must be reported within 8,192 + 600 cycles while the port takes
every record.

Cases and runs
^^^^^^^^^^^^^^

A run takes a list of cases, ``+test=A,B,...``, and ``+seed=N``. Every case
but ``workload`` and ``pipe`` starts with a reset of 16 cycles. The
``pipe`` case sets ``pipe_id`` to a random value from 0 to 7 in a reset,
and ``pipe_id`` is otherwise the seed modulo 4.
A case that sets thresholds writes all eight links back to back, in a
random order, and the reset at the start of a case clears them.

.. list-table:: Cases of the block bench
   :header-rows: 1
   :widths: 20 80

   * - case
     - stimulus
   * - ``workload``
     - the workload above; the rate must be 15/16 in every span of 16 cycles
   * - ``resets``
     - the workload with random commands on few keys, a reset of 4 to 16 cycles at
       8 positions with the crossbar presenting throughout, a command with data and
       response right after each reset, and the workload again
   * - ``backpressure``
     - 2,000 random descriptors with random ``ev_ready``, 400 more with
       ``ev_ready`` low for 2,000 cycles, then the workload with random
       ``ev_ready``
   * - ``abort_credits``
     - twelve aborts while ``ev_ready`` is low for 200 cycles, with and without
       six aborts of unknown exchanges ahead and a gap
   * - ``aging``
     - a threshold of 250 to 325 ticks on one link, 40 quiet exchanges on it and
       8 on the other link, closing IUs spread over a sweep, the sweep bound checked
   * - ``aging_dense``
     - thresholds of 2 to 40 ticks on every link and 9,000 random descriptors over
       64 keys, with the time base stopped for 300 cycles, so that lost records
       meet IUs of their exchanges
   * - ``threshold_bit``
     - one threshold bit alone (link 5 bit 7, then a random link and bit), a quiet
       exchange that must be reported
   * - ``threshold_writes``
     - two rounds of 1,500 random descriptors over 48 keys while links are written
       every 20 to 300 cycles (one write, one link twice back to back, or 2 to 8
       writes back to back, each value 0, 1 to 12, 2 to 40 or 200 to 400 ticks),
       then settled values for a sweep with the sweep bound checked; then three
       resets, with a write in each of the eight cycles around the rise and the
       eight around the end, one quiet exchange per link after it, and as many
       lost records as links whose last write was kept
   * - ``time``
     - exchanges open across 6 stops of the time base of 4 to 200 cycles, times
       near the wrap of 40 bits and anywhere in it
   * - ``forwarding``
     - two exchanges alternating at gaps 1 to 6 with data, a takeover with data
       at distances 0 to 5, conflicts with data behind, closes each followed by a
       new exchange in the set, lengths of 2^32 - 1
   * - ``closing_neighbour``
     - 0 to 13 exchanges, with and without one more that leaves the allocation
       toggle, then K and C in one set, C closed, W in the set of L, L's response
       right behind W and six data IUs of K
   * - ``allocation``
     - two commands into one set at distances 1 to 8, the sets empty, half full and
       full, new, on the exchange key or on the command key, with IUs behind
   * - ``freed_behind_close``
     - a command right behind the response or ABTS that frees its full exchange or
       command set, at distances 0 to 5
   * - ``freed_set_again``
     - a response right ahead frees the full set of a command, and 64 cycles later
       again for a second command, with the crossbar presenting in every cycle
   * - ``freed_sets_pair``
     - two commands into two full sets freed by responses ahead of them, together
       or each right behind its response with 0 to 4 descriptors between
   * - ``takeover_repeat``
     - a takeover of an entry of a full command set repeated 1 to 3 cycles behind,
       either entry first, 8 lead-ins, data and response on the new exchange
   * - ``takeovers``
     - 2 to 4 takeovers back to back with 12 data IUs of the exchanges taken over
   * - ``storm``
     - 400 commands into full exchange sets, then bursts of 48, 17 and 33 exchanges
       with three rounds of data
   * - ``cleanup_kill``
     - 0 to 7 old entries ahead, the old entry of command set 0xFF, both ways of a
       set one index bit away right behind, the old identifier 60 cycles later,
       4 lead-ins: 256 variants
   * - ``generation_alias``
     - a takeover in place 126 to 130 commands after the exchange whose entry it
       takes, its exchange in the other way of that set, a data IU of the old
       exchange right behind, 6 lead-ins; the takeover's OX_ID is chosen after it
       takes the old command's initiator, so that its key stays in the set
   * - ``reuse_burst``
     - 64 exchanges replaced three times back to back, then every replaced
       identifier used again
   * - ``command_stream``
     - 40 to 47 new commands back to back, behind a takeover whose word waits in
       the command write queue, or behind none
   * - ``reuse_behind_write``
     - a replacing command 1 to 5 descriptors behind a command, data IU or XFER_RDY
       of the other way of its set, and its old identifier used again
   * - ``random``, ``dense``, ``spread``
     - 2,400 to 3,600 random descriptors over 12 keys in 3 sets, 6 keys in one
       exchange set, or 48 keys in 24 sets: every IU class, commands on mixed keys,
       random gaps
   * - ``pipe``
     - ``pipe_id`` set to a random value in reset

The derivative's directed cases of ``exa_pipe_cases_tb`` are carried to the
block's ports as ``threshold_bit``, ``cleanup_kill``, ``takeover_repeat``,
``closing_neighbour``, ``freed_set_again``, ``freed_sets_pair``,
``abort_credits`` and ``generation_alias``. The accept-to-record latency
cases stay at the top.

.. table:: Runs of the block bench (sign-off's build, ``+verilator+seed+1``)

   ==== ================================================================== ======= =========== ======= ========== ========
   run  cases                                                              cycles  descriptors records statistics time (s)
   ==== ================================================================== ======= =========== ======= ========== ========
   1    ``workload``                                                       4,645   4,321       97      0          0.03
   2    ``resets,random,time``                                             9,822   6,094       1,576   1,856      0.05
   3    ``backpressure,abort_credits,dense``                               17,222  8,958       2,494   3,187      0.06
   4    ``aging,threshold_bit,threshold_writes``                           81,038  3,176       1,481   1,152      0.29
   5    ``aging_dense,random``                                             31,271  12,600      5,452   5,421      0.11
   6    ``forwarding,closing_neighbour,spread``                            6,926   3,965       1,289   1,079      0.03
   7    ``allocation,freed_behind_close,freed_set_again,freed_sets_pair``  8,551   4,934       506     311        0.03
   8    ``takeover_repeat,takeovers,storm``                                4,580   1,533       725     98         0.02
   9    ``cleanup_kill,generation_alias,reuse_burst,command_stream,``      50,743  14,960      7,786   105        0.18
        ``reuse_behind_write``
   10   ``pipe,dense,random,resets,threshold_writes``                      71,971  13,142      4,278   4,714      0.29
   11   ``pipe,spread,dense,backpressure``                                 19,718  11,214      3,382   4,051      0.11
   12   ``pipe,random,aging_dense,time``                                   32,419  12,720      5,458   5,329      0.15
   ==== ================================================================== ======= =========== ======= ========== ========

The twelve runs take 1.35 s of simulation together, and the sign-off's
bench check, with the build, 36 s. Runs 4, 5, 10 and 12 report 312, 676,
240 and 670 lost records. The figures are those of the bench on the
threshold write bus, whose random draws for the idle bus lines also moved
the other runs' traffic.
The workload run takes 3,840 descriptors in its 4,096 measured cycles,
0.9375 a cycle, which is the top's rate per pipeline (3.75 over four),
with 97 completion records.

``make quad-pipe-bench`` runs the twelve runs in the simulator in four
states, with the project's memory models, on the copy that ``make
quad-source`` builds, and ``make quad-pipe-bench-bad`` runs the ``time``
case on a copy patched with ``tests/cases/pipe_bench_restart.patch``, in
which ``restart`` compares bit 0 of the epochs alone, and the
``threshold_writes`` case on a copy patched with
``tests/cases/pipe_bench_threshold_reset.patch``, whose threshold copy is
cleared by ``reset`` instead of its register, so that it keeps a write in
the first cycle after a reset. The model rejects the first completion of an
exchange that saw two restarts, and the lost records of the link that the
kept write armed. Both targets passed (12 of 12 runs, and both patched
copies failed as intended).

Results
^^^^^^^

.. table:: Sign-off of the block with its own bench

   ======================== ==================== ==================== ================================
   check                    first run            with the added cases threshold write bus (release 1.4)
   ======================== ==================== ==================== ================================
   bench                    10 of 12 runs        12 of 12 runs        12 of 12 runs
   mutants, all             23 of 30             28 of 30 (bar 26)    28 of 30 (bar 26)
   mutants, control         18 of 20             18 of 20 (bar 14)    19 of 20 (bar 14)
   lines                    not run              99.75% (809 of 811)  99.75% (813 of 815)
   branches                 not run              99.32% (292 of 294)  99.66% (296 of 297)
   power (workload window)  not run              62.715 mW            not run
   ======================== ==================== ==================== ================================

The lines and the branch not reached are those of an aging slot whose
entry's key is still pending, as with the top's bench. The power check ran
on the block's routed layout with the workload's activity from 484 ns to
4,208 ns, without glitch power and with the macros at the specification's
figures, and reads 62.715 mW against 62.4 mW with the top's workload.
The mutant figures are from the bench before its last change, which only
lengthened the wait of ``threshold_bit``. The sign-off command refuses
``--release`` together with ``--only`` (a release runs every check), so the
early mutant runs were plain ``--only mutants`` runs; with no extra bench
left in the block's configuration they apply the release's bars. The
block's whole run with the final bench then read 28 of 30 and 18 of 20
(survivors 0, 14 and 96 of that draw), coverage passing, gate-level runs
24 of 24 and 62.7 mW.

The release 1.4 column is ``signoff run signoff/exa_pipe.toml --only
design,bench,mutants,coverage -j 4`` on the derivative's RTL with the
threshold write bus and the bench above (SIGNOFF PARTIAL, every check run
passing). Its draw holds the release 1.3 survivors at the same places, as
0, 14, 95 and 108. With the corrected ``generation_alias``, run 9 catches
108, and 0, 14 and 95 survive (see Survivors in release 1.4). The same
run with the bench before that correction read 28 of 30 and 18 of 20. The
draw holds two mutants of the threshold copy (15 and 28), and run 9 catches
both. Gate-level runs, power and the rest of the block's checks were not
run with this bench.

The first run of the bench check failed the workload's window check and
the overflow count of ``freed_set_again``. The workload then drew keys at
random, so new exchanges could share sets and a few spans lost cycles to
the context cache rule. It now keeps one open exchange per set, as the top's
workload does. The overflow count read the whole run instead of the case.

The first mutant run left seven survivors over all modules, and five of them
were answered with the cases ``cleanup_kill`` (now after a reset and at
four lead-ins, so that the old entry meets the mutated queue entry),
``closing_neighbour`` (now after a reset, so that W's word is word 8 of
the cache at either toggle parity), ``reuse_burst`` (identifiers used again),
``command_stream`` and ``reuse_behind_write``. Two mutants of control
logic end in a hang of the simulator (a loop without time) and count as
caught. Four survive:

* 0 inverts the victim enable of command set 8 in the command valid map. It
  changes only the way that a command entry takes when both ways are free,
  which no port shows.
* 14 resets the dirty bit of cache word 1 to 1. Word 1 is first written only
  when word 0 is valid, and from that write on the word is dirty in both, so
  only the count of free or clean words differs, by one, while it is far above
  the five descriptors that the cache rule compares it with.
* 95 writes entry 3 of the command write queue at every push. Entry 3 holds a
  queued word only while four are queued, and then every push goes there
  anyway, and at other times the copy repeats the youngest word, which the
  bypass already finds at its own position.
* 108 inverts the way compare of the pairing check behind a command that
  pushes into the command write queue. The ``generation_alias`` case aims at
  it with a takeover in place 126 to 130 commands after the exchange, and
  the top's case catches it, but at the block's ports no IU right behind
  the takeover has been seen to count as paired. Why the block's case misses
  it is open.

Not run: gate-level runs of this bench (the sign-off's gatesim), IR drop
with this workload's power, and a four-state run from a random start.

Survivors of sign-off 8
~~~~~~~~~~~~~~~~~~~~~~~

The top's mutant check in sign-off 8 ran the locked testbench alone, because
the top's configuration takes no extra bench. It left five survivors (6, 9
and 26 over all modules, 91 and 110 in control logic), and the block's check
with its own bench left 0 and 14 over all modules and 96 and 109 in control
logic. Three of the top's survivors change records at the ports and are now
caught by the two cases of ``quad/tb/exa_mutant_cases_tb.sv``. The others
change nothing that the specification fixes at the ports.

.. table:: Cases of ``exa_mutant_cases_tb``

   ==================== ================================================================= ============
   case                 sequence and check                                                mutants
   ==================== ================================================================= ============
   ``slot_crossing``    After a core reset, a command of link 2p or 2p+1 enters on one     9, 91
                        slot and its data IU and response on another, for every pipeline
                        and every ordered pair of slots (48 variants). Each exchange
                        must complete with its bytes, and MISS_COUNT and STALE_COUNT
                        must agree with the model.
   ``command_refill``   Two commands fill command set 0x00, 0xE5 or 0xFF of each           6
                        pipeline and then close, in either order. Two new commands of
                        the set must both be tracked and complete (24 variants).
   ``ready_phase``      After a core reset, every slot presents a data IU in every         26
                        cycle. Each slot must be refused once in 16 cycles, slot s
                        4s cycles after slot 0 (4 rounds, 320 cycles each).
   ==================== ================================================================= ============

Both cases pass on the derivative's RTL in the simulator (``make
quad-mutant-cases``) and in Verilator with seeds 1 to 5 and random initial
values. ``make quad-mutant-cases-bad`` runs each case on a copy of the RTL
with the fault that it aims at (``tests/cases/quad_steer_step.patch`` and
``tests/cases/quad_command_valid_kept.patch``), and both fail. The mutant
runs below used the sign-off's mutated netlist of the top, built in Verilator
with this bench in place of the locked one and run with
``+signoff_mutant=N``.

.. table:: Runs on the mutated top

   ======== ============================= ===============================
   mutant   ``slot_crossing``             ``command_refill``
   ======== ============================= ===============================
   none     pass (145 records checked)    pass (145 records checked)
   6        pass                          fail, 4 errors
   9        fail, 72 errors               pass
   26       pass                          pass
   91       fail, 16 errors               pass
   110      pass                          pass
   ======== ============================= ===============================

Mutant 6 (top, command valid map of pipeline 2). Bit 0 of set 0xE5 is
taken as 1 where a write to the set keeps the ways that it does not clear.
Any write to the set that does not clear way 0 then marks way 0 valid. When
the entry in way 0 has closed and the entry in way 1 closes after it, the
set is left with a valid way 0 that holds the closed entry's tag. The next
command of the set takes way 1, and the one after it finds no free way and
sends an overflow record with the command bit, where section Command
requires both to be tracked. ``command_refill`` fails on this record
(pipeline 2, set 0xE5, order 0), and its second new command sends no
completion.

Mutant 9 (top, slot stage 2). Bit 1 of the initiator ID is left out of the
exchange set that slot 2 computes, so descriptors of an initiator with that
bit set take another exchange set on slot 2 than on the other slots. The
specification gives the exchange set as the fold of the key and routes by
the link field, not by the slot, so a data IU or response on slot 2 must
find the exchange that a command on another slot opened. The locked
testbench sends each link on its own slot, where the wrong set is used
consistently and no record changes. In ``slot_crossing`` every variant with
slot 2 on one side of the pair misses the exchange, sends no completion and
counts the IUs in MISS_COUNT.

Mutant 26 (top, pipeline 0). The forced aging term is left out of
``request_ready``, so in the last cycle of a window whose aging slot is
still due the block raises ready. The descriptor taken in that cycle waits
in the block's skid register while the aging slot enters, the skid then
lowers ready for the next cycle, and every descriptor enters the lookup
stages in the same cycle as in the design. The mutant moves the cycle that
the pipeline refuses from the last cycle of one window to the first cycle of
the next, and no record, counter or record cycle changes. At the top's ports
only the cycle in which ``desc_ready`` falls moves by one, and the number of
descriptors accepted in any 16 cycles with a descriptor waiting stays at 15
or more. The specification states one refused cycle in 16 but gives no phase
of the aging windows at the top's ports, so no check that follows from it
can tell the mutant from the design. The ten cases of
``exa_pipe_cases_tb`` and both new cases pass on it, and
``queue_latency`` with 16 aging phases gives the design's latencies (12 and
13 cycles at one and two takeovers). The block's own specification
(lookup pipeline chapter) states that ``request_ready`` is low in the
window's last cycle, so the block bench could catch the same change at the
block's ports, but the block's draw does not hold it.

Mutant 91 (top, crossbar of pipeline 0). The grant of the slot two places
after the last granted slot is stuck at 0. When that slot is the only one
presenting, the crossbar grants no slot while it still signals a request,
the pipeline takes an empty descriptor and the last grant does not move, so
the slot is never served. The reset link map sends links 0 and 1 only on
slot 0, where the grant never needs this step. In ``slot_crossing`` the IUs
of a command on slot a, sent on slot a + 2, are never taken by the
pipeline, and the exchange sends no completion. A command on slot 1 right
after the reset (the last grant resets to slot 3) waits until slot 0 is
granted, so its data IU on slot 0 passes it and misses, and the exchange
completes with 0 bytes.

Mutant 110 (top, command valid map of pipeline 0). The set compare of the
victim write is inverted for set 0x44, as in mutant 98 of the release
sign-off. The victim bit of that set follows the writes of every other set,
so only the way that a later command of the set takes into two free ways
changes. Section Command states that this way is not visible at the ports,
and section Command victim bit gives the argument, which holds unchanged
for the derivative because the block's RTL has the same victim logic.

Mutant 0 (block). The victim enable of command set 8 is inverted in the
command valid map. As for mutant 110, it changes only the way that a
command takes when both ways of the set are free, which no port shows (see
Command victim bit).

Mutant 14 (block). The reset value of the dirty bit of cache word 1 is 1.
The cache writes a new context into its lowest free word, so word 1 is
written first only once word 0 is valid, and from that write on the word is
dirty in the design and in the mutant alike. Until then at most one word is
valid, and the count of free or clean words reads 15 instead of 16. The
cache rule compares that count with at most five descriptors in flight, so
no admission decision and no port changes.

Mutant 96 (block, command write queue). The compare ``tail == 3`` is stuck
at 1 where entry 3's data register loads, so every push also writes its
word into entry 3. Entry 3 is valid only while the queue holds four words,
and then the push goes to entry 3 anyway (``tail`` is 3). A push at a lower
position happens only while the count is 3 or less, and entry 3's valid bit
is then clear and stays clear, since it is set only by a push at position 3,
which writes the right word. The lookups and the shift read an entry's data
only together with its valid bit, and the drain reads entry 0 only with its
valid bit, so in every reachable state each valid entry holds the same word
as in the design and no port can differ.

Mutant 109 (block, control). ``s6_way`` is inverted in the way compare of
the early pairing check behind a command one stage ahead. This survivor is
the earlier mutant 108 in the present draw. The top's ``generation_alias``
case catches it, but no IU behind the takeover has been seen to count as
paired at the block's ports, and it is still open why the block's case of
that name misses it. No block case was added for it.

Not run: a new run of the sign-off's mutant check on either level with the
new bench (the top's configuration would need it as an extra bench), and a
proof for mutants 26 and 96. The arguments above are reasoning on the RTL,
and for 26 the runs listed.

Survivors in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 changes ``exa_pipe.sv`` at the threshold inputs alone, so the
survivors of sign-off 8 were found again in the new RTL by their text. The
block's draw holds them at the same places under the numbers below. The
top's mutant check was not run again, so its numbers are those of sign-off
8.

.. table:: Survivors of sign-off 8 in release 1.4

   =================== ================================================ ============================================ ====================================
   mutant              site                                             how settled                                  run
   =================== ================================================ ============================================ ====================================
   block 108 (was 109) ``exa_pipe.sv`` line 1068, ``s6_way`` inverted   killed by ``generation_alias`` of the        block sign-off, run 9 (19 of 20 in
                       in the way compare of ``paired_early``           block bench, corrected                       control)
   top 26              ``exa_pipe.sv`` line 250 (was 236), the forced   killed by ``ready_phase`` of                 ``make quad-mutant-cases``,
                       aging term of ``ready_next`` stuck at 1 in       ``exa_mutant_cases_tb``                      ``quad-mutant-cases-bad``
                       pipeline 0
   block 14            ``exa_ctx_cache.sv`` line 138, the dirty bit of  proved equal at the cache's ports, with       ``make quad-survivor-proofs``, 23 s
                       cache word 1 reset to 1                          ``replaceable`` as the block reads it
   block 95 (was 96)   ``exa_pipe_queue.sv`` line 82, entry 3's word    proved equal at the queue's ports for every  ``make quad-survivor-proofs``, 18 s
                       written at every push                            push that finds room, with the drain as the  and 70 s
                                                                        block reads it, and the block proved to
                                                                        push only then
   block 0             ``exa_valid_map.sv`` line 55, the victim enable  open                                         block-level sequential equivalence,
                       inverted for command set 0x32                                                                 undecided after 25 minutes
   top 110             ``exa_valid_map.sv`` line 55, the set compare    open                                         not run
                       of the victim write inverted for set 0x44 in
                       pipeline 0
   =================== ================================================ ============================================ ====================================

Sign-off 9 then ran both levels' mutant checks on the release's RTL, the
block's with this bench. The block's survivors were 0 and 14 over all
modules and 96 in control logic, where 96 is the queue entry site of the
table (95 in the draw above); the pairing check's way compare was killed.
The top's survivors were 6, 9 and 26 over all modules and 91 in control
logic. 6 and 9 are the sites that ``slot_crossing`` and
``command_refill`` caught in release 1.3, and 26 the site of
``ready_phase``; none of those benches is in the top's configuration. 91
is new in release 1.4: bit 0 of the link constant inverted in the compare
``age_threshold_link == 3'(l)`` of pipeline 3's threshold copy, so that
link l's copy takes the writes to link l xor 1; the locked testbench,
the top's only bench in sign-off, does not tell it apart. A copy of the RTL with that change in every block
(``age_threshold_link == 3'(l ^ 1)``) made ``make quad-threshold-bus``
fail at cycle 113 (``age_threshold_q of pipeline 0 differs on link 2``),
run by hand with ``tests/cases/threshold_bus_link_decode.patch`` in place
of the late copy's; it was not run
on sign-off 9's mutated netlist, which changes pipeline 3 alone.

Block 108. The case ``generation_alias`` was written for this mutant but
never formed it. Its takeover took a new exchange identifier in the old
exchange's set and then the old command's initiator, which is part of the
exchange key, so the takeover's exchange fell into another set. The
pairing check then compared different exchange indexes, and the inverted
way compare changed nothing. The case now chooses the OX_ID after the
initiator, and at 128 commands, where the generations alias, the data IU
behind the takeover counts as paired on the mutant and the model expects
it stale. The cases ``allocation`` and ``reuse_behind_write`` built keys
in the same way and now keep theirs in the intended set too.

Top 26. In the design each pipeline refuses the last cycle of a window
whose aging slot is still due, and with the mutant pipeline 0 refuses the
first cycle of the next window instead. The specification places the
window of pipeline p at phase 4p of a frame, and the reset link map sends
slot s to pipeline s, so with every slot presenting in every cycle slot s
must be refused once in 16 cycles, 4s cycles after slot 0. The mutant
moves slot 0's refusal by one cycle, and ``ready_phase`` fails with slot 1
refused 3 cycles after slot 0. The case's failing copy,
``tests/cases/quad_ready_forced_aging.patch``, leaves out the term in the
copy whose ``pipe_id`` is 0, as the mutant does in ``g_pipe[0]``. At the
block's own ports ``request_ready`` differs, so no proof of equivalence
exists there.

Proofs. ``make quad-survivor-proofs`` applies each mutation as a patch
from ``tests/cases`` to a copy of the derivative's RTL and proves it
against an unpatched copy, from a start of zeros and under any inputs. The
cache's word registers load at ``clk`` under their clock gate's enable,
which is what the gate passes at each edge, and the kit memories give read
data that is free in every cycle. The context cache is proved with
sequential equivalence with induction between the two AIGER netlists, and
the command write queue and the block's room rule with property-directed
reachability, each to a decided end within 900 s. Two facts of
``exa_pipe.sv`` limit what the proofs compare. ``replaceable`` is read only
against the count of descriptors in flight that need a word, which is a sum
of five bits, so counts of 6 and more are compared as 6. The drain's way,
index and word reach a command way's enable, address and write data only
with ``drain_valid``, so they are compared only then. The queue proof also
assumes that no push comes while the queue has no room (``tail`` equal to
the depth with no pop), and the block proof shows that the block never
makes such a push. ``make quad-survivor-proofs-bad`` runs each proof on an
observable change and requires a counterexample: cache word 1 valid from
reset (found by simulation), entry 2 written at every push (frame 6), and
a queue pushed in every cycle and never drained (frame 4).

Blocks 0 and top 110. Both change only which way of a command set the
victim bit names when both ways are free, and the ports show no way.
Equality holds only under a relation that swaps the two ways of that set
in the tables, the cache and the queue, which neither signal
correspondence nor these inductions find. The block-level run of
sequential equivalence on mutant 0 (AIGER netlists of the whole block
with the memories as pins) reduced the miter from 14,296 to 12,073
registers and was stopped undecided after 25 minutes, as was the same run
on mutant 14 before its proof at the cache's ports. Both stay listed,
with the argument of section Command victim bit.

Latency after takeovers and held commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Case ``queue_latency`` of ``exa_pipe_cases_tb`` sends k takeovers into full
command sets, then 1 to 5 new commands and a command that reuses an
identifier in a set with a free way, back to back on slot 0 with
``ev_ready`` high, at 4 aging phases. The bench takes the accept cycle of
every command at the port and the cycle of its conflict record, and
asserts the bound of the exception above for every record. The default run
covers k = 2, 3 and 4 (60 variants). ``+takeovers=N`` runs one count from 1
to 24, and ``+phases=N`` sets the number of aging phases. ``+pipes=2``
lets the same bench run on the release 1.1 copy.

With three takeovers the last record takes 14 cycles on the release 1.1
copy and on the derivative, so the cycle is not brought by the
derivative's patch. In both the head is stopped by the command write queue
rule, which counts the late commands at E3 to E6 and the queued words
against a depth of 4, for two cycles before the last command enters.

.. table:: Largest latency from accept to record, k takeovers back to back

   ====== ================ ============ =========
   k      release 1.1      derivative   bound
   ====== ================ ============ =========
   1      12               12           13
   2      13               13           13
   3      14               14           14
   4      15               15           15
   5      16               16           16
   6      17               17           17
   7      not run          18           18
   8      not run          18           19
   9      not run          18           19
   10     not run          19           19
   12     not run          19           19
   16     not run          19           19
   24     not run          19           19
   ====== ================ ============ =========

The release 1.1 column used 4 aging phases. The derivative's rows from k = 3 used
16 aging phases and rows 1 and 2 used 4. No record took more than 19 cycles.
The bound comes from these runs and the rule, and is not proved. A run of late
commands admits three and then stops for three cycles, and the seven
descriptor places between the port and E3 (port register, slot stage and its
two skid entries, crossbar register, input and skid registers) fill with
descriptors that each wait one cycle more than the one ahead. 12 + 7 = 19.

Case ``held_latency`` times the derivative's second exception. An exchange
set is filled, then either a command that replaces an exchange of the set
comes first, or a response frees a way and a command takes that way at once.
The held command of the set follows after 0 to 2 data IUs, with 0 or 1 more
command of the set behind it, at 4 aging phases (48 variants). The held
command overflows, so its record shows the hold. Every command record must
come within 13 + 6 = 19 cycles, and the case fails if no record behind a
close passes 13 cycles, since then it no longer reaches the hold.

.. table:: Largest latency in ``held_latency``

   ================================ =========== ===========
   variant                          release 1.1 derivative
   ================================ =========== ===========
   replacement ahead                14          14
   close ahead, held command        18          17
   close ahead, one command behind  19          18
   ================================ =========== ===========

In the derivative the held command waits 5 cycles at the head (a probe of
the pipeline's head in a private copy of the bench), so it stays within the
stated six. With more commands of the set behind it (``+behind=8``) the
latency grows by one cycle for each, to 20 and 21 cycles at the third and
fourth, in both releases, and then falls back to 17 once the port stops
accepting. Each waits no more than six cycles at the head, but the wait of
the one ahead adds to its latency. The specification bounds such a run,
where no command is held longer than one cycle, at 17 + n cycles from its
third command and at most 21. The commands behind overflow on the exchange
table into command sets of their own, so none is held longer, and a third
run of the case, ``+case=held_latency +behind=8 +held_bound=21``, asserts
the bound: 21 measured.

.. table:: Runs of the latency cases

   ================================================== ==========================================
   run                                                result
   ================================================== ==========================================
   ``make quad-queue-latency``                        PASS. Derivative ``queue_latency`` (60
                                                      variants) and ``held_latency`` (48), and
                                                      the release 1.1 copy ``queue_latency``
   ``make quad-queue-latency-bad``                    PASS. Both checks fail: the derivative
                                                      with every command at E6 counted by the
                                                      queue rule (``tests/cases/quad_queue_rule_e6.patch``)
                                                      takes 14 cycles at k = 2, and
                                                      ``held_latency`` with ``+held_bound=17``
                                                      fails 4 variants at 18 cycles
   the other eight cases of the bench, derivative     PASS
   both new cases built in Verilator, derivative      PASS, with the same figures
   sign-off ``--only design,bench``, top and block    PASS (16 and 15 items). This check runs
                                                      the locked bench's twelve runs alone; the
                                                      extra benches run in the mutant and
                                                      coverage checks of the whole runs
   ================================================== ==========================================

Threshold write bus against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 carries the eight age thresholds from the configuration unit to
each block on a write bus (``age_threshold_write``, ``age_threshold_link``,
``age_threshold_value``) into a copy in the block, where release 1.3
carried all 256 bits and registered them at the block's input. The
testbench ``quad/tb/exa_threshold_bus_tb.sv`` (module
``exa_threshold_bus_tb``) drives both tops with the same port inputs and
both clocks. The release 1.3 copy is built from ``rtl/``,
``eco/r51.patch`` and ``quad/release13/pipes.patch``, which is generated
from commit 0a33238, and ``quad/release13/prefix_names.py`` prefixes each
of its modules and its package with ``r13_`` (``make
quad-release13-source``), so that both tops compile into one simulation.
The memory and clock gate models are shared.

From the first release of ``core_rst_n`` on, the testbench compares at
every falling edge of ``core_clk`` the ports ``desc_ready``, ``ev_valid``,
both records of ``ev_data`` and ``scan_out``, and for every pipeline p the
256 bits of ``g_pipe[p].u_pipe.age_threshold_q``. The compare is
four-state, so an unknown bit must be unknown in both tops. Any difference
fails the run. Slot drivers, descriptor builders and the reference model
are those of the other directed benches of the derivative, and the model
checks every record but the lost records. Those are judged by the equality
of the two tops alone, because the model checks a lost record against the
threshold at its arrival, which the writes of these cases change in the
meantime.

An aging compare is counted in the blocks of release 1.4 when the aging
slot at E7 is live, meets a valid entry and reads a threshold other than 0.
A write lands in the cycle in which release 1.3's ``age_threshold_q``
first shows it, and its offset is counted from the last cycle in which the
block's ``age_window_start_q`` was high (the top's ``age_window_start[p]``
one cycle earlier). The testbench measures the latency from a send to the
landing with one write, and then aims each write at an offset.

Every case but ``reset`` starts with a core reset, sets every link to a
long threshold, and opens one exchange of each of a pipeline's two links
in both ways of all 256 exchange and command sets of every pipeline (2,048
exchanges). After 400 more cycles every exchange is older than any short
threshold. The written values alternate on each link between short
thresholds (8 to 39 ticks) and long ones (0x40000000 and above), so the
result of a compare shows which value it read.

.. table:: Cases of ``exa_threshold_bus_tb``

   ============= ==========================================================
   case          writes
   ============= ==========================================================
   ``offsets``   one write of each link of every pipeline at each of the
                 16 offsets of that pipeline's window, which must land
                 there
   ``same_link`` at every offset of every pipeline, three writes of one
                 link, back to back on one slot and on slots 0 to 2 in one
                 cycle
   ``all_links`` at every offset of pipeline 0, the eight links back to
                 back on one slot, and two links on each of the four slots
                 in the same cycles
   ``reset``     one write sent from 3 cycles after the fall of
                 ``core_rst_n`` to 12 cycles before it (16 resets), four
                 writes presented during the reset and taken at its
                 release, and four sent 0 to 3 cycles after the release.
                 After each reset sets 4 to 35 are filled again and checked
                 against these values for 600 cycles
   ============= ==========================================================

Each case prints its compares, how many of them read a value written in
the case, how many of those reported the exchange lost and how many kept
it, and how many read a threshold in the cycle in which it landed. A case
fails if it ran no compare, or if the values that it wrote decided no
compare lost or none kept. The first three cases also fail unless a write
landed at each of the 16 offsets of every pipeline.

.. table:: ``make quad-threshold-bus`` at the commit of this testbench

   ============= ====== ====== ======== ============== ===== ===== ==============
   case          writes cycles compares read a written lost  kept  in the landing
                                        value                       cycle
   ============= ====== ====== ======== ============== ===== ===== ==============
   ``offsets``   129    5,161  1,288    586            182   404   6
   ``same_link`` 385    5,099  1,272    637            228   409   12
   ``all_links`` 257    2,020  503      256            122   134   8
   ``reset``     145    12,320 2,293    2,048          916   1,132 0
   ============= ====== ====== ======== ============== ===== ===== ==============

The two tops agreed in all 24,693 cycles compared, over 1,448 lost
records. Around the reset, the blocks' copies cleared 5 cycles after the
fall of ``core_rst_n``. Writes sent 2 to 12 cycles before the fall landed
1 to 11 cycles before the clear. The write sent one cycle before the fall
reached the configuration unit in a cycle of its reset, 3 cycles after the
fall, and was dropped. Writes sent in the cycle of the fall and one
cycle after it never reached the unit, and those sent 2 and 3 cycles
after it were taken at the release. The same figures came with seeds 2
and 3, which change only the keys.

``make quad-threshold-bus-bad`` applies
``tests/cases/threshold_bus_late.patch`` to a copy of release 1.4, which
adds one register stage on the bus inside ``exa_pipe`` so that the copy
loads one edge late, and passes only when the run fails with the threshold
check. It failed at cycle 111, on the first threshold write of the run
(``age_threshold_q of pipeline 0 differs on link 0``), and stopped after
21 errors. In a private copy of the testbench without the threshold check,
the late copy also failed at the ports, from cycle 1,235 of the
``offsets`` case, with a lost record that release 1.3 does not send.

The simulator takes about 1.5 s for the whole run, and each make target
about 8 s with the copies in place. The run keeps ``ev_ready`` high, the
reset link map and the harness's fixed ``ts_clk`` phase, and compares RTL
only. It reaches inside both tops, so it is not a bench of either sign-off
configuration, and neither CI nor ``make signoff`` runs it.

Readings of the specification
-----------------------------

Where the specification leaves a point open, the testbench takes the
stricter reading:

* The latency bound and the workload rate are asserted in their runs, not
  only reported as figures.
* The frame-interleaved bar of 0.94 a pipeline is read as 15/16 (0.9375),
  the most that one aging slot in 16 allows.
* The storm bound is not stated as a number. The testbench asks for two
  records a cycle less one in 16, or eight credits of about 11 cycles per
  pipeline taken as 12, whichever is lower.
* Records of one source may swap only when their causes came through
  different slots within 32 cycles, because the crossbar serves such slots
  round-robin.
* The last-way testbench lists a hold only for a command whose exchange set
  or command set is full in acceptance order while an older response, ABTS,
  command on a valid exchange key or command of the same set is in flight.
  With the plusarg ``+hold_freed_set`` it also lists one for a set that such
  a descriptor frees, which the specification's hold rule counts as full
  until that descriptor retires. On the command set, where the
  specification lists no hold, both readings are looser than the
  specification, and for a full command set the listing adds nothing to
  the command write queue row of its table. Neither reading lists every
  hold behind an older command that replaces an entry, or any behind an
  aging check, and no case makes one, since every command opens a new key
  and every threshold stays 0.
* LINK_MAP is written with bits 31:16 at 0 only, so no run checks that
  writes to them are ignored.
* Links are moved in LINK_MAP only while they carry no traffic, so the
  order of descriptors in flight on a moved link is never judged.
* Counters are read and cleared only when no IU is in flight.

Results
-------

The results below come from one sign-off run at commit 0cdb408, whose RTL
holds the cleanup of old command entries and the exchange way taken from
the allocation toggle alone (commit 3f8f297), with the testbench of this
chapter. The run is ``signoff run signoff/kasai_exa.toml --only
design,bench,mutants,coverage -j 3``, called the sign-off run at 0cdb408
below. It builds the testbench in Verilator (``--binary --timing``) with
the kit's memory views and runs each entry of the design description with
its seed, at the RTL's own ``NUM_PIPES`` of 2.

.. table:: Sign-off run at 0cdb408

   ========== ======== ===================================================== ======
   check      result   items                                                 time
   ========== ======== ===================================================== ======
   design     pass     14 of 14                                              25 s
   bench      pass     16 of 16, every run ends with ``BENCH PASS``          120 s
   coverage   pass     lines 100% (1,049 of 1,049), branches 99.7% (378 of   122 s
                       379)
   mutants    pass     30 of 30 over all modules, 17 of 20 in control logic  584 s
   ========== ======== ===================================================== ======

.. table:: Runs of the sign-off run at 0cdb408

   ======================= ================ ====================
   run                     records checked  Verilator run time
   ======================= ================ ====================
   ``workload``            201              0.06 s
   ``latency``             113              0.03 s
   ``forwarding``          1,345            0.13 s
   ``allocation``          3,650            0.15 s
   ``ev_ready``            347              3.2 s
   ``storm``               2,025            0.04 s
   ``core_reset``          81               0.08 s
   ``ts_reset``            311              0.09 s
   ``both_resets,config``  225              0.05 s
   ``aging``               117              0.16 s
   ``interleaved``         529              0.07 s
   ``cleanup``             7,159            0.55 s
   ======================= ================ ====================

Most of the ``ev_ready`` run's time goes into the advance of the time base.
The twelve runs were also built in Verilator outside the sign-off, from
the same commit with the memory models of ``tb/models``, and every run
passes with seeds 1 to 6. In the four-state simulator, from the same
commit with the same models (``make bench-four-state``), all twelve runs
pass with the records and figures of the sign-off run.

.. table:: Figures

   ============================== ========= =========
   figure                         2 pipes   4 pipes
   ============================== ========= =========
   desc_per_cycle                 1.875000  3.749512
   event_latency_cycles           12        12
   storm_records_per_cycle        1.401042  2.000000
   desc_per_cycle_after_reset     1.875000  3.750000
   interleaved_desc_per_cycle     0.937500  0.937500
   reuse_burst_desc_per_cycle     0.551724  not taken
   ============================== ========= =========

The column for two pipelines is the sign-off run at 0cdb408. The column
for four pipelines was taken before the directed cases, the wide ID
fields, the cleanup and the history phase were added, and has not been
taken again. With seeds 1 to 6 the storm run gives 1.395833 to 1.406250
and the other figures do not change.

In the ``interleaved`` run both pipelines reach 0.937500 on fresh sets and
on sets with a history. The same testbench in Verilator on the RTL of
commit d0177ef, before the toggle way, failed the history phase:

.. table:: ``interleaved`` run, descriptors a cycle

   ======== =============== ======================= ========================
   pipeline fresh sets      history, before toggle  history, sign-off run at
                            way (d0177ef)           0cdb408
   ======== =============== ======================= ========================
   0        0.937500        0.601562                0.937500
   1        0.937500        0.596354                0.937500
   ======== =============== ======================= ========================

On that RTL a command into an empty exchange set took the set's victim
bit XOR a toggle that every such command flips. The 64 exchanges of the
history left the victim bits opposite to the toggle's order, so every new
exchange took way 1, every cache miss read way 1, and the dirty words of
way 1 were written back only in the cycles without such a read. The
alternation between the context ways that the cache needs therefore held
only in sets that had held no exchange. With the toggle alone, consecutive
new exchanges alternate between the ways in every set, so the reads
alternate where the exchanges are served in opening order, as in this run.
A turn order that groups the exchanges of one way still stalls (section
Misses).

The reference model applies rule 1 of the section "Exchange tracking" as
now written, so an overflowing command removes the exchange entry that
matches its exchange key. It also removes the command entry of an
exchange that a command replaces or removes, when their pairing holds,
after the command's own lookups. The RTL does the same, and the
``allocation`` and ``cleanup`` runs pass on it.

An earlier pipeline failed the ``allocation`` run at cycle 1652 on the RTL
as Yosys reads it for the mutant check, with every initial state, while
the source RTL passed in both simulators. In the case of an exchange slot
reused and its new pairing broken, the completion of 160 bytes of the
command that reused the command key was never sent. The command queue
bypass took a part-select at a variable offset (the entry's way), which
the reading for mutation turned into a select partly out of range, and
two-state simulation filled the bits outside the range at random. The
bypass now takes one constant slice per way, and the ``allocation`` run
passes on both readings.

Older results that were not taken again at 0cdb408:

* The ``core_reset`` and ``both_resets`` runs passed from random initial
  register values in both simulators, ``config`` in the four-state
  simulator and ``ts_reset`` and ``workload`` in Verilator.
* At four pipelines, last run before the directed cases, every run passed
  with seeds 1 to 6 except the workload run. Over seeds 1 to 12 it fell
  short with seeds 1, 2, 4, 9, 11 and 12 (3.7488 to 3.7498 descriptors a
  cycle). Each shortfall follows a command that takes the last free way
  of its exchange set or command set, after which its slot loses 2 to 5
  cycles in one window. On the release 1.1 copy such shortfalls come from
  the hold rule while the response that frees the way is in flight, and
  from the record credits, both listed stalls (section Last free way at
  four pipelines). With keys that never place two live exchanges in one
  set, eight seeds gave 3.750000 at four pipelines.
* The measured ``elapsed`` lay within 1 tick of the testbench's count in
  every exchange without a ts reset, against the 3 ticks allowed.

The one branch that the twelve runs do not take is the scan path of the
reset synchronizer.

The mutant check runs all twelve runs on the RTL as Yosys reads it. It
catches 30 of 30 mutants over all modules, with one more proved
equivalent and replaced, and 17 of 20 in control logic, against bars of
26 and 14. The freed way case of the ``forwarding`` run catches the word
valid bit of the context cache stuck at 1 in the lookup (mutant 1), where
B completes with 224 bytes (its own 64 and the 160 of A). The takeover
case of the ``allocation`` run catches the entry valid condition of the
command queue (mutant 6), where the fourth of four takeovers back to back
is lost. The last case of the ``ev_ready`` run catches bit 185 of skid
entry 2 of slot 1 stuck at 0 (mutant 26), which is bit 19 of the stamp.
The ``cleanup`` run catches a clock gate enable of the record FIFO stuck
at 1 and the output register load stuck at 1 (mutants 97 and 101). These
survive:

.. table:: Mutant survivors, sign-off run at 0cdb408

   ============================================ ======== ==========================================
   place                                        mutant   reason
   ============================================ ======== ==========================================
   command valid map of pipeline 0, victim bit  98       changes only a command way, which the
   of set 0x44, set compare inverted (control)           specification leaves free
   command valid map of pipeline 0, victim bit  107      changes only a command way, which the
   of set 0x2c, set compare inverted (control)           specification leaves free
   pipeline 1, close test of the descriptor at  102      cannot change the ports
   E6 in the hold rule (control)
   ============================================ ======== ==========================================

Command victim bit
~~~~~~~~~~~~~~~~~~

The command valid map keeps a victim bit for every set. A command whose
command set has both ways free, counting the ways that commands in flight
hold, writes its entry into the way that the victim bit names, and every
tracked command sets the bit to the way that it did not take, except a
takeover in place. Mutants 98
and 107 invert the set compare of the victim write for one set each. The
victim bit of that set then follows the writes of every other set, and a
write to the set itself leaves it. So the mutants change the command way
of some later commands into that set, and nothing else.

The specification states that the way of an entry is not visible at the
ports. Overflow, conflict and pairing depend on the valid bits and keys
of a set alone, and the pairing check compares the exchange index, way
and generation that the command entry holds, not the entry's own way. A
command reads or writes both command ways at E5, so its own timing does
not depend on the way either. The command way reaches the ports only
through the command write queue, whose oldest word drains at an E5 edge
where that word's way is idle, while an IU reads the way of its own
command entry at that stage. A different way can therefore move the drain of a
takeover word, and with it the cycle at which the pipeline stops for the
queue rule. The specification allows that stop whenever the queue has no
room, and a queue word exists only after a command without a free
command way, so no check that follows from the specification can tell
the mutants apart. A copy of the RTL with the compare inverted in every
set of both command maps, run outside the sign-off in Verilator, passed
all twelve runs with the same figures and record counts.

Generation advance
~~~~~~~~~~~~~~~~~~

This case survived the draws before the toggle way change, as mutant 28.
The present draw does not hold it, and its mutant 28 is a different one,
which is caught. The reasoning below was made on the RTL before the
cleanup of old command entries and has not been worked through again for
the cleanup queue, whose hiding compare also reads the generation.

The mutant advances the generation in the cycles in which a command waits
at the head instead of those in which it is admitted, so commands admitted
back to back share one value. A command writes the same generation, that
of its stage register, into its context and into its command entry, so
the two agree whatever the counter does. The generation is compared at
the check stage, between the command entry that the context names and the
context, together with the exchange index and way, and again at the
update stage for a command one stage ahead that pushes a takeover into
the queue.

A valid command entry that names an exchange entry by index and way was
written by the command whose context that exchange entry holds. A command
places its own exchange at the entry that its command entry names and
writes its context there, and a command entry is only written again by a
later command, which names that command's own exchange. The exchange model
(protocol models, section "Exchange model") holds the same invariant in
every state. So whenever index, way and valid bit agree, the generations
agree too, in the design and in the mutant, and when they do not agree the
generation decides nothing. At the update stage, a command one stage ahead
that names the IU's index and way is a tracked command writing that entry,
its result is forwarded to the IU and marks it paired, and the generation
compare is not used. No port sequence tells the mutant apart, and for the
same reason the alias of 128 commands that the specification lists among
its limitations does not show at the ports.

A simulation outside the bench drove the RTL and a copy without the
generation compare with the same random traffic over three to eight
exchange keys and command keys, with and without aging and gaps in
``ev_ready``, and found no difference at the ports in 400 sequences of
30,000 cycles. The same traffic against the mutated RTL of this mutant and of
mutant 102 found none either, while a copy without both the index and the
generation compare differed within 1,400 cycles.

Close test of the hold rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 102 drops the aging term from the close test of the register
``s5`` (the descriptor at E6) where the hold rule asks whether an older
descriptor may free a way of the head's set. With the mutant, a register
whose aging bit is set counts as a close if its class is response or ABTS.
An aging slot is built from zero with only its valid, aging, index, way,
stamp, epoch and live fields set, so its class is ``IU_NONE`` when it
enters E3, and the stages after it copy the class unchanged (E4 replaces
only the key of an aging slot). A descriptor from the head enters with
its aging bit clear, and reset clears every stage register. So in every
state reached from reset a register with its aging bit set holds class
``IU_NONE``, the close test gives the same value with and without the
aging term, and the hold and every cycle after it are the same. No port
sequence tells the mutant apart. The invariant was proved by k-induction
at depth 3 on the pipeline alone, with the macros and clock gates cut
out, outside the project's targets. The earlier reading of this survivor,
that no run aims a command at an aging slot that frees a way, does not
hold, since no stimulus changes the value.

Misses
~~~~~~

None of the twelve runs fails at commit 0cdb408. The history phase of the
``interleaved`` run, a listed miss while it ran only with ``+history``,
now runs by default and passes.

Frame-interleaved traffic whose turn order groups the exchanges of one
context way misses the specification's rate of 15/16 a pipeline and its
latency bound of 13 cycles, in every build. The cause and the bound on a
run of misses are given in the plan, section Context cache. The directed
bench ``eco/tb/exa_interleaved_ways_tb.sv`` runs on the top with this
testbench's reference model and traffic, checks that its own stimulus
forms, and holds every rate to 15/16 over whole aging windows with no
tolerance. At commit 2e80fc3 it gave the figures below on the lowest
pipeline. Releases 1.0, 1.1 and 1.5 gave the same figures in every case.

.. table:: Directed bench of the context ways, descriptors a cycle and latency in cycles

   ============== =============================================== =================== ============
   case           traffic                                         releases 1.0 to 1.5 derivative
   ============== =============================================== =================== ============
   opening order  link 0, 64 exchanges, data IUs in every cycle   0.937500, 13        0.937500, 13
                  served in opening order
   input A        the same exchanges served 0, 2, ..., 62, then   0.647750, 16        0.647750, 16
                  1, 3, ..., 63
   input B        48 exchanges a link on random keys, data IUs on 0.822867 to         0.860933 to
                  every slot, key seeds 1 to 3                    0.926333            0.936167
   runs of 1 to 8 64 exchanges served in runs of that many        0.937500            0.937500
                  exchanges of one way
   runs of 12     as above                                        0.937256            0.937256
   runs of 16     as above                                        0.886230            0.886230
   runs of 32     as above                                        0.645996            0.645996
   runs of 128    as above, 256 exchanges                         0.522949            0.522949
   ============== =============================================== =================== ============

The latency is that of responses sent one at a time among the data, with
``ev_ready`` high and no other record waiting. Runs of 20, 24, 48, 64 and
96 fall between these figures.

.. table:: Targets of the directed bench

   ====================================== ========================== ====================================================
   target                                 copy                       result
   ====================================== ========================== ====================================================
   ``make interleaved-ways``              release 1.0                fails on the cases above
   ``make eco2-interleaved-ways``         release 1.1                fails on the cases above
   ``make eco3-interleaved-ways``         release 1.5                fails on the cases above
   ``make quad-interleaved-ways``         derivative                 fails on the cases above
   ``make eco3-interleaved-ways-control`` release 1.5, opening order passes at 0.937500 and 13 (CI)
   ``make eco3-interleaved-ways-miss``    release 1.5, input A       passes while input A fails with 0.647750 and 16 (CI)
   ====================================== ========================== ====================================================

The bench ran in the four-state simulator only. It was not run at gate
level, in Verilator or on the fast build's copy, and it reaches into the
design, so it stands outside the sign-off benches.

Not covered
-----------

* ``elapsed`` across the 40-bit wrap of the time base (about 73 minutes of
  time base) and counters wrapping at 2^32 are not reachable in a short
  run.
* The time base while it is stopped is only checked through the absence
  of lost records, not by an exchange that passes its threshold during a
  ts reset.
* The race of aging against a closing IU depends on the sweep order that
  the first lost records suggest. The aging run prints how many closing
  IUs were aimed and how many met the sweep (5 of 48 at seed 11).
* Stamp bits 20 to 39 are never set in a skid entry. The advance of the
  time base to bit 19 already costs most of the ``ev_ready`` run's time.
* Scan shift is checked by its own simulation, not by this testbench.
