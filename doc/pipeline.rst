Lookup pipeline
===============

Each lookup pipeline (``exa_pipe``) applies the sequential rules of the
interface specification, section Exchange tracking, to its descriptors in
the order in which the crossbar passes them, one descriptor per cycle. It
holds an exchange table and a command table in six single-port macros, keeps
the valid bits of both tables in flops, and keeps every context change in a
write-back cache. Every descriptor takes the same path through the stages. A
younger descriptor gets an older one's result by forwarding, and the only
stalls are at the pipeline input.

Tables
------

.. table:: Macros of one pipeline

   ========= =================== ===== ====================================================================
   table     macro               ways  word
   ========= =================== ===== ====================================================================
   key       ``fakeram_256x64``  2     exchange key {initiator, target, OX_ID}
   context   ``fakeram_256x128`` 2     ``context_t``
   command   ``fakeram_256x64``  2     ``command_entry_t`` (tag 48, exchange index 8, way 1, generation 7)
   ========= =================== ===== ====================================================================

The valid bit of every entry is held in an ``exa_valid_map`` (256 sets of two
valid bits), one for each table, so a reset empties both tables in one cycle
and no macro is ever initialized. The command map also holds a victim bit for
every set (see Command table). The ``valid`` field of the context word is
written but never read.

The generation is a 7-bit counter of the pipeline, given to every command in
acceptance order whether it is tracked or not. It is written into the
command's context and its command entry.

Stages
------

Edges are those of the plan, section Pipeline edges. A descriptor enters the
input register at E2 and, unless it is held there, moves one stage per cycle
to the record register at E8. Stages E3 to E8 never stall, so the distance
between two descriptors is fixed once both have left the input register.

.. table:: Work at each edge

   ===== ====================== ===================================================================
   edge  registered or latched  work in the cycle before the edge
   ===== ====================== ===================================================================
   E2    input register         crossbar (outside the pipeline)
   E3    key ways               admission, exchange valid map at the set, reservations, free way;
                                a command writes its key into its free way and reads the other way,
                                every other descriptor reads both ways
   E4    context ways           key compare, table way, cache lookup; the context of the table way
                                is read unless it is cached, also for a command whose key matched;
                                one write-back into an idle way
   E5    command ways           early context from the cache word or the read data; command set
                                looked up one cycle before, free command way; a command writes its
                                entry into the free way and reads the other, or reads both; an IU
                                reads the way named by the context, a cleanup slot the way of its
                                entry; queue drains in idle ways
   E6    check register         queue bypass into the command read data, tag compare, hiding
                                compare, pointer and generation compare, both valid maps at the
                                check sets
   E7    update register        exchange hit, context base with forwarding, pairing, outcome,
                                new context, table changes, age, queue push, cleanup push
   E8    record register        record and statistic formed; valid maps, cache write or drop,
                                cleanup queue kill and pop
   ===== ====================== ===================================================================

Admission
---------

The input register has a skid register behind it, and ``request_ready`` is
high while the skid register is empty and the aging slot is not forced, so it
never depends on ``request_valid``. The head moves to E3 only when all of the
following hold.

.. table:: Admission rules at the input register

   ================ ============================= =====================================================
   rule             applies to                    condition
   ================ ============================= =====================================================
   record credits   command, response, ABTS,      uncommitted credits above 0
                    aging slot
   context cache    command, XFER_RDY, data       free or clean words more than the commands, XFER_RDY
                                                  and data IUs in E3 to E7 (at most five)
   command queue    command                       queued words, plus commands in E3 and E4, plus
                                                  commands in E5 and E6 that decide late, below 4
   cleanup queue    command                       queued old entries, plus commands in E3 to E6,
                                                  below 8
   hold             command                       see Exchange table
   ================ ============================= =====================================================

The uncommitted credits start at ``FIFO_DEPTH`` after reset. They fall by one
for each admitted descriptor that may send a record, rise by
``credit_return``, and rise by one when such a descriptor retires without a
record. A record therefore always has a FIFO entry. Data and XFER_RDY IUs
never send a record and pass without a credit.

Aging slot
~~~~~~~~~~

The pipeline takes one aging slot in every 16-cycle window. The slot is
due from the ``age_window_start`` cycle. The position is sampled in that
cycle and held in a register for the rest of the window, because the aging
schedule advances ``age_position`` inside the windows of every pipeline but
the first. The slot goes to E3 in the first cycle in which the input
register is empty. In the window's last cycle, ``request_ready`` is low and
the slot takes the place of the head. The slot carries ``now``, ``epoch``
and ``time_running`` from the cycle it is taken, and whether any threshold
is set.

A slot needs a record credit, and the last free credit is kept for it.
While a slot is due, a head that may send a record does not take the last
credit. It stands aside instead, and the slot takes that credit and goes to
E3 in the same cycle. The decision is made from registers alone (the
credit count, the head's IU class and the due flag). Stalls of the input register never delay the slot, and a
slot is skipped only when no credit is free in any cycle of its window. It
is then dropped when the next window starts, and its entry is checked
again one sweep (8,192 cycles) later. A whole window without a free credit
needs every credit promised to a record in flight or in the FIFO and none
returned within the window, so it occurs only under backpressure at the event
port. An entry past its threshold is therefore checked within
8,192 × (n + 1) cycles, where n is the number of its slots skipped in this
way, and its record leaves E8 five cycles after the slot enters E3.

A cleanup slot (see Old command entries) takes the cycles that neither the
head nor the aging slot uses, and the ninth cycle of a window while an old
entry waits. In that ninth cycle ``request_ready`` is low and the head
stands aside, as in the last cycle for the aging slot, and the aging slot
does not enter.

Exchange table
--------------

A command chooses its free way at E3 from the valid map and the
reservations of the commands in E3 to E7 of the same set. A command with a
free way reserves it until it retires. A command without one reserves both
ways, because it may still take the way that holds its own key. With both
ways free the way is the pipeline's allocation toggle, which flips on every
such choice. Consecutive new exchanges of a pipeline therefore alternate
between the two context ways, whatever their sets held before. The spread
matters to the context cache, because a dirty word is written back only in
a cycle in which its way is not read.

At E7 the command finds its outcome with the valid bits as they stand after
every older descriptor:

* with a free way, it is placed there. If the other way holds its key and is
  valid, that is a reuse: the other way is invalidated and its cached word
  dropped.
* without a free way, the way whose key matches is taken over if it is still
  valid, or allocated again if an older response, ABTS or aging slot of that
  key has freed it. The key is already in place in both cases. With no
  matching way the command overflows.

A command that is not tracked because its command set is full still removes
the valid exchange entry that holds its key, with or without a free
exchange way. It clears that way in the valid map and drops its cached word
at E8, exactly as a close does, so younger descriptors of the key see the
removal through the same valid-map corrections and get a miss. The hold rule
already covers it, because such a command decides its command side late.

Hold rule
~~~~~~~~~

A command whose exchange set has no free way is held in the input register
while a descriptor or aging slot in E3 to E7 of the same set may still free
a way. The set has no free way when its valid bits and the ways reserved by
the commands in E3 to E7 cover both ways, so it need not hold two exchanges
in acceptance order. These may free a way:

* any command in E3,
* a command in E4 to E7 that may reuse (it has a free way, and its other
  way matched its key at E3) or whose command side decides late,
* a response or ABTS of another key,
* a live aging slot, in E3 because its key is not yet read, and from E4 on
  when its key is another.

A close of the command's own key does not hold it, because the way that the
close frees already holds that key. No command is exempt in this way, so a
command behind an older command of its set that replaces an entry is held
until that command retires, even where both carry the same exchange key.
The held command enters E3 six edges after the last descriptor or aging
slot that holds it. Held cycles are counted in the unit bench.

Latency behind a hold
~~~~~~~~~~~~~~~~~~~~~

The bounds of the interface specification's second latency exception
follow from the hold rule and the slot's buffers. A held command enters E3
at most five cycles later than it could have. A command of the set right
behind a command that holds it only while that command is in E3 enters
two edges after it. One behind a command that holds it until it retires
(a possible reuse, a command side that decides late, or in the derivative
a command that entered a full set at once) enters six edges after it, so
each such command moves every command behind it by up to four cycles.

The port accepts a descriptor only while at most four descriptors of its
slot wait ahead of it for the pipeline (the input and skid registers and
two entries of the slot stage), and when four wait, the descriptor that
entered E3 last did so at least two edges before the accept edge. Each of
the five enters E3 at most six edges after the one ahead of it, so a
command of a held run enters E3 at most 6 x 5 - 2 = 28 edges after its
accept edge. Its record is transferred nine edges later, 37 cycles after
the accept edge. An aging or cleanup slot that takes the cycle in which a
command would enter moves it and the commands behind it by one cycle. A
live aging slot of the set holds the next command as a descriptor of the
set does, which adds up to six cycles. In the derivative a command that
entered a full set at once also holds the next command until its key is
written, which takes no extra cycle unless a live aging slot reads that key
way in the cycle set aside for the write.

A descriptor that waits behind held commands and is not held itself enters
E3 one edge after the descriptor ahead of it, so its latency exceeds that
descriptor's only by the aging and cleanup slots that enter in between. In
the few cycles in which the slot's buffers drain after a hold, at most two
such slots enter (the slots of two aging windows, or an aging slot and the
cleanup slot of the ninth cycle), so its record comes at most two cycles
after the bound of the last held command ahead of it.

Context cache
-------------

``exa_ctx_cache`` holds 16 words, fully associative on index and way, each
with a valid and a dirty bit. Every context change goes into it at E8: a
command writes its new context, and an XFER_RDY or data IU its update. A
write to an index and way that is already cached overwrites that word, so a
command that takes over an entry replaces the old exchange's word.
Otherwise the write takes a free word, or failing that a clean one. A word
is dropped without write-back only in the retire cycle that clears its
exchange's valid bit (response, ABTS, aging, reuse). The data of each word is
clocked through its own clock gate, enabled only when the word is written.

At E4 one dirty word a cycle is written back into a context way that the
descriptor entering E4 does not read. The lowest-numbered dirty word of
each way is that way's candidate, and the late way select takes way 0's
where way 0 is idle and has one, else way 1's where way 1 is idle. A cycle
in which neither way is read therefore drains one word, way 0 first. While
the descriptors read one way in every cycle, the dirty words of that way
cannot drain, and the admission rule stops the pipeline (plan, section
Context cache).

The admission rule keeps a free or clean word for every descriptor in
flight that may retire with a context, so a write never finds the cache
full.

Forwarding
~~~~~~~~~~

The early context of a descriptor is the cache word found at E3 or else the
macro read at E4. It contains every result retired five or more cycles
before. The update at E7 takes its base from the youngest older result for
the same index and way, found in this order:

.. table:: Sources of the context base

   ========== ================================================
   distance   source
   ========== ================================================
   1          update register
   2 to 4     retire history registers (three stages after E8)
   5 or more  early context
   ========== ================================================

A way that was not valid at E3 can be valid at E7 only through a command
at distance 1 to 4, so the base of such a hit always comes from the update
register or the history. The loop that must close in one cycle is update
register to update register. This differs from the plan's second cache
lookup at the update stage. The history registers keep the update stage to a
five-way priority select and the byte-count adder, and no cached word can be
evicted from under a descriptor in flight.

Command table
-------------

A command chooses its free command way at E4, from the command valid map
(looked up at E3 and corrected for the retire at E4) and the reservations of
the commands in E5 to E7 of the same set. With both ways free it takes the
set's victim bit, which every tracked command sets to the way that it did not
take, unless it takes over the entry of its command key in place. With a free
way it writes its entry there at E5 and reads the other way. A matching valid
entry there is invalidated at retire.

A command without a free command way reads both ways and decides late, at
E7. It takes over the matching way, allocates a way that an older descriptor
has freed in the meantime, or overflows. Its entry goes into the command
write queue (``exa_pipe_queue``, 4 words) when it moves to E8. A command that
decides late reserves both ways of its set until E7, so a younger command of
that set decides late as well. The queue drains its oldest word at any E5
edge where that word's way is idle. A direct write by a younger command into
the same index and way removes the queued word. Queued words are bypassed
into the command read data at E6. A word pushed in the same cycle is
compared at E7.

Pairing
~~~~~~~

An XFER_RDY, data, response or ABTS IU, or an aging slot, reads at E5 the
command way named by its early context. Its pairing holds when the entry is
valid and names this exchange's index and way and the context's generation.
When the base comes from a younger source, the pairing held when that result
was made. It then holds at E7 unless a command in between changed or freed
that command entry, which the update register and the history registers
record. The command way is known from the context, so only one command way
is read and the other stays free for queue drains.

Old command entries
-------------------

A command that replaces or removes a valid exchange must also remove that
exchange's command entry when the pairing holds. The entry lies in another
command set, and no command port is free for it at a fixed edge, so the
pipeline queues the old entry, hides it from later commands and frees it
later in a cleanup slot of its own. No record or counter depends on the
time of the free.

The old entry is found through the old exchange's context. A command whose
key matches a valid exchange way at E3 reads that way's context at E4, as
an IU does, unless the cache holds it. At E7 the old context, taken with
the usual forwarding, gives the command index, command way and generation
of the old entry. These fields come from a select of their own on copies of
the update register, so the update loop keeps its loads.

Cleanup queue
~~~~~~~~~~~~~

``exa_cleanup_queue`` is a shift queue of eight entries in flops. A command
pushes an entry at its E7 edge when it finds a valid exchange of its key
after the corrections (a takeover in place, a reuse into the free way, or
the removal by a command that is not tracked). The entry is pushed whether
or not the old pairing held, because only the command entry can tell.

.. table:: Cleanup queue entry

   =============== ===== ==================================================
   field           bits  source
   =============== ===== ==================================================
   command index   8     old context
   command way     1     old context
   exchange index  8     the command's exchange index
   exchange way    1     the way of the exchange hit at E7
   generation      7     old context
   live            1     set at the push, cleared by a later change
   =============== ===== ==================================================

At every E8 edge the retiring stage's command change (its command index and
the ways that it sets or clears) clears the live bit of every queued entry
of that command entry. A takeover in place sets the bit that is already set,
so it kills as well. An entry pushed at the same edge is not touched,
because the retiring stage is older than the command that pushed it. A live
entry is therefore exactly as the replacement left it.

Hiding
~~~~~~

At E6 a command compares each command way that it read, after the command
write queue bypass, with every live entry of its command index and that
way, on exchange index, exchange way and generation (16 bits). It also
compares the entry that the stage one ahead forms at E7, and uses that
result only if the stage ahead did push. Each result is registered at E6,
and at E7 a hidden way counts as free before the correction for the stage
ahead. A hidden entry gives no conflict, is not cleared by the command and
can be allocated through the command write queue, whose write then kills
the queued entry. IUs and aging slots do not hide, since they never pair
with an old entry.

The entry of a command that replaced its exchange points at the old
exchange, and no other exchange can hold that index and way while the old
one is valid, so the compare is exact. An entry whose pairing was already
broken points elsewhere and stays visible. The generation guards the case
of a takeover in place 128 commands after the old exchange, where index and
way match again.

A command with a free way may write the identifier of a hidden entry into
its set, so a set can hold two valid entries with one key until the slot
frees the hidden one. The tag matches are taken only after the hidden bits
are cleared, and an assertion checks that a command never sees two visible
entries of its key.

Cleanup slot
~~~~~~~~~~~~

The slot carries the oldest entry that no slot carries yet, and enters E3
only when that entry is live. A dead one is dropped in one cycle instead.
Exactly one entry leaves the queue per cycle, either the pop of a slot at
its E8 edge or the drop of a dead entry in a cycle without a pop, so the
carried entries are always the oldest. An assertion checks that the entry
popped is the one that the slot carried.

The slot enters in a cycle in which the aging slot does not enter and the
head is absent, stands aside, or is stopped by the record credits, the
context cache, the command write queue or the cleanup queue. The hold rule
is left out, because its result comes late. The forced flag is set for the
ninth cycle of a window when an entry that no slot carries waited in the
eighth. Dead entries count for it and for the room rule, so a forced cycle
can pass without a slot.

.. table:: Cleanup slot at each edge

   ===== =====================================================================
   edge  work
   ===== =====================================================================
   E3    enters with the entry in its command index, exchange index, aging way
         and generation fields, a cleanup flag and the command way; no key way
   E4    no context way, so both are free for write-backs
   E5    reads the entry's command way at its command index
   E6    queue bypass, and the pointer and generation compare against the
         carried exchange index, exchange way and generation
   E7    frees the entry when the way is valid after the corrections, the
         compare held (or the word pushed by the stage ahead matches), the
         entry is live, and the retiring stage does not change that entry
   E8    clears the command valid bit, records the change in the retire
         history, pops the queue
   ===== =====================================================================

The slot travels as an aging slot that is never live, so it reports
nothing. It takes no forwarded base, is never a forwarding source itself,
reads and writes no context or cache word, needs no cache word in the
admission rule, takes and returns no record credit, writes no exchange valid
bit and does not move the aging sweep. Its only effect is the clear of one
command valid bit. The command write queue bypass takes the youngest queued
word of an index and way, so a word of the old exchange that is still queued
and a later word for the freed way give the right read data.

A command is admitted only while the queued entries and the commands in E3
to E6 stay below eight, since each of them may push one entry. The rule can
hold a command only when four or more entries wait, and the interface
specification allows such a command up to 20 cycles from accept to record.

Records and statistics
----------------------

``record_valid``, ``record``, ``statistic_valid`` and ``statistic`` are
registers loaded at E8, six edges after the input register, so the pipeline
adds exactly six cycles to the specification's accept-to-record latency.
Elapsed time is the 40-bit age formed at E7.

.. table:: Records and statistics of one descriptor

   ================================ =================================================
   outcome                          output at E8
   ================================ =================================================
   command overflow                 ``command_record_t``, type 5, a bit per full table
   command reuse                    ``command_record_t``, type 4, a bit per matched table
   paired response                  ``exchange_record_t``, type 1
   paired ABTS                      ``exchange_record_t``, type 3
   aging slot past its threshold    ``exchange_record_t``, type 2
   IU with no valid exchange        statistic, ``miss``
   IU with a broken pairing         statistic, ``stale``
   ================================ =================================================

Reset
-----

``reset`` is synchronous and active high. It clears the input and skid
registers, every stage valid bit, both valid maps, the cache valid and dirty
bits, the queue, the cleanup queue with its counts and forced flag, the retire
history, the aging schedule and the generation,
and sets the uncommitted credits to ``FIFO_DEPTH``. ``request_ready`` is low
during reset. No macro is written by the reset.

Timing
------

The two single-cycle paths through a macro are E3 to E4 (key read data,
64-bit compare, table way, context address and enable) and E4 to E5 (context
read data or cache word, command index and way, command address and enable).
Valid-map lookups feed registers except at the input register, where the
set lookup decides the free way and the hold.

Three paths were short of time at placement, and each was shortened
without a new stage:

* The command write data is selected by whether the descriptor entering E5
  is a command, not by the way that an IU reads, because an IU never writes.
* The cache gives the index and data of its write-back candidate for each
  way, so each context way takes its own candidate. The late busy flags only
  choose which way writes.
* The head has a valid-map lookup port of its own for the free way and the
  hold, so the aging position no longer passes the input mux in front of the
  load enable of the input register. The other port still serves the
  descriptor entering E3.

Synthesis of one pipeline alone at the slow corner (LVT, 909 ps, 27 ps
uncertainty, the request at 600 ps into the cycle) gives:

.. table:: Synthesis of one pipeline

   =============================== ================
   figure                          value
   =============================== ================
   cells                           27,745
   registers                       6,747
   cell area                       9,689 um2
   worst slack, ideal clock        -30 ps
   worst slack, layout estimate    +6 ps
   =============================== ================

The ideal figure leaves the buffering of large fanouts to layout, and its
worst path starts at a stage index bit that drives 46 pins. The layout
estimate counts those buffers. Its worst path is the update register loop
(+6 ps), then the tag compare into the check register (+12 ps). Before the
three changes above, the same run gave 26,167 cells and +17 ps. The write
data paths gained slack in the ideal run: the command way by 137 ps and the
context way by 110 ps. These figures come from synthesis alone, and placed
timing has not been rerun with this RTL. The registers are dominated by the
cache (2,224), the valid maps (1,536) and the stage registers.

The credit rule for the aging slot adds a compare of the credit count and
the head's IU class to the select of the head. Synthesis of the whole block
at two pipelines with the same settings gives 79,165 cells and an ideal
worst slack of -98 ps with the rule, against 78,770 cells and -129 ps
without it. In both runs the 20 worst paths end in the update stage,
apart from the hold rule into the skid register (-67 ps with the rule),
and none starts at the credit count.

The cleanup of old command entries keeps its new logic off the update loop.
The push fields and the queue kill come from copies of the update register,
each queue entry's hiding compare has a register of its own at E6, and the
late push flag reaches only the queue count. Synthesis of the whole block at
two pipelines with the same settings (``make synth``, two threads, in a
build folder of its own) gives:

.. table:: Synthesis of the block, frozen RTL, cleanup RTL and toggle way

   ======================================== ============ ============ ============
   figure                                   frozen RTL   cleanup RTL  toggle way
   ======================================== ============ ============ ============
   cells                                    79,165       82,868       81,038
   registers                                22,395       22,941       22,425
   cell area                                23,644 um2   24,159 um2   23,847 um2
   worst slack, ideal clock                 -98.1 ps     -137.7 ps    -104.4 ps
   worst slack, layout estimate             +4.4 ps      +2.3 ps      +10 ps
   ======================================== ============ ============ ============

By either measure the worst path of the first two runs is the update
register loop, so their figures are also those of the paths into the update
register. The layout estimate is the one compared. The ideal figure moves by
tens of picoseconds with changes off the loop, and earlier versions of the
cleanup RTL gave -104.3 ps and -188.2 ps with the same loop logic. The hiding
compare into its registers comes next by the estimate, at +3.9 ps. Placed
timing has not been rerun with this RTL.

The toggle way column is the cleanup RTL with the exchange way taken from the
allocation toggle alone (see Exchange table), synthesized in the same way.
The two exchange maps lose 512 victim flops, and the update register of each
pipeline its two victim fields. By the layout estimate the worst path now
runs from the stage register at E5 into the pointer compare of the check
register. By ideal clocks the worst paths end in the cleanup queue entries,
and the update register follows at -83.1 ps. Placed timing has not been run
with this RTL.

Verification
------------

The unit bench in ``tests/unit/pipe`` runs the pipeline under Verilator
against a sequential model of the specification's rules. Memory models
return noise after a write or an idle cycle. The model takes descriptors in
the pipeline's admission order, checks every record and statistic cycle by
cycle, and checks that every new exchange is placed into a way that is free
in the model. It also checks that each aging slot is taken at most once,
inside its own window and with the position of the window's first cycle,
while the bench moves ``age_position`` one cycle after the window starts,
and that no slot is skipped in a window in which a credit was free in any
cycle. The model removes the paired command entry of a replaced or removed
exchange after the command's own lookups. Cleanup slots are kept out of the
retire order and counted, and the RTL assertions are built in.
``run.sh`` builds it and runs the modes below, eight seeds each and 200,000
cycles for the random modes. A separate
four-state bench (``tb_pipe_xcheck.sv``) checks that no control output is
unknown after reset while the memories return unknown data.

.. table:: Unit bench runs

   ============ ========================================================================
   mode         traffic
   ============ ========================================================================
   directed     fixed sequences, each after a reset: an untracked command that removes
                the exchange of its key, followed by IUs of that key at gaps of 0 to 6
                cycles and by a new exchange of the key, with one or both exchange ways
                valid; a response after a close left a stale word in the cache; two
                takeovers in the command queue at once, held there by reads of the
                first word's way; every cache word dirty in one context way, with every
                descriptor reading that way
   random       few keys in two or three sets of each table, every IU class, random
                gaps, credit starvation, resets, time stops, epoch changes, low thresholds
   dense        one or two sets, mostly back-to-back commands and responses
   spread       48 keys over 24 sets
   sequences    8 exchanges, each a whole command, XFER_RDY, data and response sequence
   streams      64 exchanges, four streams of whole sequences interleaved cycle by cycle
   interleaved  64 open exchanges, data frames round-robin
   ============ ========================================================================

.. table:: Accepted descriptors per cycle, 150,000 cycles after warm-up, whole windows

   ============ ======================== =========================================
   mode         rate                     stall cycles
   ============ ======================== =========================================
   sequences    0.937473 to 0.937500     hold only, 0 to 4
   streams      0.937387 to 0.937500     hold only, 0 to 18
   interleaved  0.937500                 none
   ============ ======================== =========================================

Each mode ran with eight seeds. The bar is 15/16 = 0.9375. The held cycles
of the streamed runs come from a command into a set that two exchanges
already fill while a response of one of them is in flight. With 64 exchanges
picked at random for every
frame, runs of reads on one context way leave the dirty words of that way no
idle slot, and the cache rule stalled for about 0.2% of cycles (0.9357 and
0.9364 in two seeds). That figure is of this traffic alone. A turn order
that groups the exchanges of one context way falls to 0.647750 descriptors
a cycle (verification chapter, section Misses).

Every run of the table passed, and so did three dense runs of 1,000,000
cycles. Each random and dense run of 200,000 cycles removed between 105 and
391 exchanges by an untracked command, with 21 to 160 IUs of the removed key
at each distance of 1 to 5 descriptors behind it. The random and dense runs
skipped about a fifth of their aging slots, all in windows without a free
credit in any cycle. The pipeline before the credit rule for the aging slot
fails that check within 1,100 cycles in the random and dense runs of seeds
1 and 2. The four-state
bench ran 3,000 cycles with no unknown control output and 491 records.

With the cleanup RTL, every run of the table passed again at the same rates,
with no assertion failure. Each random, dense and spread run removed 4,964
to 9,547 paired command entries in the model, and 346 to 1,583 cleanup slots
entered, of which 0 to 741 freed an entry. The other slots found their entry
dead, because a later command had rewritten it or taken its hidden way. In
the directed mode, the 14 removals by untracked commands took 14 slots, and
each freed its entry. The sequences, streams and interleaved runs pushed no
entry.

With the exchange way taken from the allocation toggle alone, all 56 runs
passed again with no assertion failure, at the rates and hold cycles of the
table.

Three changes to the cleanup RTL were tried against two seeds of 50,000
cycles in the directed, random, dense and spread modes. Without hiding, 4 of
the 8 runs fail, and without the hiding of the entry pushed by the stage
ahead, 1 of 8. Without the live bit in the slot's free condition, none
fails, so the kill rule is left to the generation case of the testbench.

Limitations
-----------

In release 1.0, a command whose set is full with its old exchange's entry
and another entry overflows, although its own step frees one of them, as
the specification states. Taking the removal into account would make the
command's decision depend on its forwarded context. Release 1.1 removes the
limitation without that dependence (see the next section).

Own old command entry in release 1.1
------------------------------------

In release 1.1 a late command counts its matched exchange's own old command
entry as a free way of its set (interface specification, section Command).
The RTL in ``rtl/`` is the frozen release 1.0 and does not have this logic.
The RTL of release 1.1 is the copy of ``rtl/`` that ``eco/r51.patch``
patches (Kit update and ECO, section Functional ECO (release 1.1)). In that
copy each pipeline holds an ``exa_own_entry`` (instance ``u_own``) at the
update stage. Every input of the module is an existing register, and the
module adds none, so the update stage gains only a mask on its registered
command valid bits and an XOR on one address bit, and the update loop keeps
its loads.

.. table:: Inputs of ``exa_own_entry``

   ===================== ================================= ==================================================
   source register       inputs                            content
   ===================== ================================= ==================================================
   check register,       ``slot_valid``, ``slot_aging``,   the command, its command index, whether it has a
   the command           ``slot_iu``, ``command_index``,   free command way, its free exchange way or its
                         ``has_cfree``, ``has_free``,      exchange hit and way, the exchange valid bits,
                         ``free_way``, ``match``,          the tag compare of each command way and of the
                         ``overflow``, ``exchange_way``,   word pushed by the stage ahead, and the exchange
                         ``exchange_valid``,               index compare with each forwarding source
                         ``tag_equal``,
                         ``tag_equal_next``,
                         ``same_index``
   check register,       ``early_command_index``,          command index and way of the early context, and
   early context         ``early_command_way``,            the pointer compare of the E5 read
                         ``pointer_equal``,
                         ``pointer_way``
   update register,      ``d1_valid``,                     the exchange valid bits that the stage ahead
   exchange change       ``d1_exchange_set``,              sets and clears
                         ``d1_exchange_clear``
   update register,      ``d1_written``, ``d1_way``,       the context that the stage ahead writes and its
   written context       ``d1_command_index``,             command entry, from the copies of the update
                         ``d1_command_way``                register
   update register,      ``d1_change_index``,              the command index and the command ways that the
   command change        ``d1_change``                     stage ahead sets or clears
   update register,      ``d1_late``, ``d1_tracked``,      whether the stage ahead pushes a word into the
   push                  ``d1_slot_command_index``,        command write queue, and its index and way
                         ``d1_push_way``
   retire history h8     ``h8_writer``, ``h8_way``,        the context that it wrote with its command entry,
                         ``h8_command_index``,             and its command change
                         ``h8_command_way``,
                         ``h8_change_index``,
                         ``h8_change``
   retire history h9     the same fields, ``h9_``          as for h8
   retire history h10    ``h10_writer``, ``h10_way``,      the context that it wrote with its command entry
                         ``h10_command_index``,
                         ``h10_command_way``
   ===================== ================================= ==================================================

The matched exchange's way is the way other than the free one when the
command has a free exchange way, and its exchange way otherwise. The command
reuses it when that way is valid after the stage ahead's exchange change,
and, without a free exchange way, when it does not overflow on the exchange
table. The old entry is then taken from the select that gives the base
context (see Forwarding), youngest first. Each source carries the pairing
term that the base has.

.. table:: Sources of the old entry

   ========== ===================== ========================================================
   distance   source                pairing term
   ========== ===================== ========================================================
   1          update register       holds, since that stage wrote the entry
   2          history h8            holds, since that stage wrote the entry
   3          history h9            h8's command change does not alter the entry
   4          history h10           neither h8's nor h9's command change alters the entry
   5 or more  early context         the pointer compare held, for the matched way
   ========== ===================== ========================================================

A source is taken when it wrote the context of the command's exchange index
and the matched way, and no younger source did. Its entry counts as the
command's own old entry when it lies in the command's set (its command index
equals the command's), its pairing term holds, the stage ahead's command
change does not touch its way, and the tag of that way is not the
command's key.

``own_free`` has the bit of that way set for a command that has no free
command way and reuses its exchange. ``exa_pipe`` clears the bit from the
registered command valid bits before it clears the hidden bits and before
the stage-ahead correction:

.. code-block:: none

   command_valid_now = s6_command_valid & ~own_free & ~hidden_now

The command finds the way free and takes it on the late path, through the
command write queue. A way whose tag matches still wins, so a command whose
key is held by the set's other entry replaces that entry, and its old entry
is freed later by the cleanup slot. The command pushes its cleanup entry for
the old entry at E7 as before, and its own write kills that entry at E8.

An old entry that the stage directly ahead has just written is left out of
``own_free``, because the stage-ahead correction would set the bit again.
``own_ahead`` covers it. It is set for the same command when the update
register is the selected source, its entry lies in the command's set, the
update register's command change touches that way, and the entry does not
hold the command's key. The key is compared with the word that the stage
ahead pushes into the command write queue when it pushes that way, and with
the E5 read otherwise. ``own_ahead`` flips bit 0 of the command address that
the stage-ahead correction and the push compare use:

.. code-block:: none

   command_address_now = s6_command_address ^ own_ahead

The correction then passes the command by, and the way's registered valid
bit stays clear, because the stage ahead sets it only at E8. The push
compare reads no push either, which does not matter for a way that the
command takes over. Without this path, of two commands of one exchange key
back to back, the first opening the exchange with both exchange ways free,
the second overflows (design review, row R64).

The pipeline unit bench runs the frozen RTL only. Release 1.1 is checked by
the testbench on the patched copy (Verification, section Release 1.1 bench)
and by the pipeline model (Protocol models, section Own old command entry).

Four-pipeline derivative
------------------------

In the four-pipeline derivative each pipeline is a hardened block, so its
RTL is the release 1.1 copy with a second patch, ``quad/pipes.patch``. The
patch changes the block's boundary, lets a command into a full set
without waiting for a close in flight, and corrects the outcome of a
command right behind a takeover. The stages, edges and forwarding above
are unchanged.

Registered inputs
~~~~~~~~~~~~~~~~~

Every input except ``clk`` and ``scan_en`` ends in a register of the first
stage. ``request_valid``, ``request`` and ``epoch`` enter the input and
skid registers as before, and ``credit_return`` enters the credit count
through its adder. The other inputs have registers of their own.

.. table:: Input registers of the block

   ===================== ======================= =================================================
   input                 register                used by
   ===================== ======================= =================================================
   ``reset``             ``reset_q``             every register with a reset and the submodules
   ``age_window_start``  ``age_window_start_q``  the aging schedule, as the unregistered pulse was
   ``age_position``      ``age_position_q``      the aging position, as the unregistered one was
   ``now``               ``now_q``               the aging slot's time, loaded at E4
   ``epoch``             ``epoch_q``             the aging slot's epoch, loaded at E4
   ``time_running``      ``time_running_q``      whether the aging slot is live
   ``age_threshold``     ``age_threshold_q``     the threshold at E7, and ``any_threshold``
   ``pipe_id``           ``pipe_id_q``           the source field of every record
   ===================== ======================= =================================================

``exa_aging`` issues ``age_window_start`` and moves ``age_position`` one
cycle early, so the registered pulse falls in the cycle of the released
pulse and every window stays where it was. The aging slot loads ``now_q``
and ``epoch_q`` at its E4 edge, one cycle after it is taken, so it carries
the time of the cycle in which it was taken, as before. ``any_threshold``
is a register of the OR of ``age_threshold_q``, so a threshold reaches the
slot two cycles after it reaches the block, and ``time_running_q`` decides
a slot's ``live`` bit one cycle after the run status changes. Neither is
seen at the ports, because a threshold write is answered later than that
and the run status crosses from ``ts_clk`` with a lag of several cycles.

``request_ready`` is a register loaded with the value that the released
expression takes after the edge. It is low in reset, while the skid
register is full, in the forced aging cycle and in the forced cleanup
cycle. A second
register with the same input gates the input buffer, so the port register
drives only the port. The records, the statistics and ``request_ready``
leave registers, and ``scan_out`` is tied to 0.

Commands into a full set
~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 a command whose exchange set has no free way is held at the
input while a descriptor in E3 to E7 of its set may free a way (see Hold
rule). At four pipelines each slot feeds one pipeline, so a command that the
framer sends right behind the response of another exchange of its set loses
up to five cycles, and the workload falls short of 3.75 descriptors per
cycle. The derivative splits the descriptors that may free a way in two.

.. table:: Descriptors that may free a way of the head's full set

   ============================================ ==================================================
   descriptor in E3 to E7 of the set            the head command
   ============================================ ==================================================
   a command in E3, or one that may reuse the   is held as in release 1.1
   other way, decides its command side late or
   entered late itself
   a response or ABTS of another key, or a live enters at once, marked late, when no other late
   aging slot                                   command is in E3 to E7 and no key is pending;
                                                otherwise it is held
   ============================================ ==================================================

A late command has no free way at E3. It reads both key ways and, like a
command without a free way, takes over or allocates again a way that holds
its key. With no key of its own in the set it learns its way only at E7,
where it takes a way that the valid bits show free after every older
descriptor, or overflows on the exchange table. Its command side always decides late,
so its command entry carries the final exchange way through the command
write queue, and it reserves both exchange ways until it retires.

Such a command has not written its key into the way, so the key is
pending. The update stage loads ``pending_valid``, ``pending_index``,
``pending_way`` and ``pending_key``, and the key is written in the next
cycle in which that key way is idle. A command held for it stands aside
for one cycle (``pending_forced``) to make such a cycle, and an aging slot
that cannot report reads no key. A command that writes its own key into
that way drops the pending key. Descriptors that read the key ways before
the write find the new key as follows.

.. table:: Where a descriptor behind a late command finds its key

   ========== ============================================================================
   distance   source
   ========== ============================================================================
   1          at E6, the key of the command at E7, if it may allocate that way
   2 and 3    at E6, ``pending_key``, if the update register or h8 allocated that way
   4 or more  at E4, ``pending_key`` in place of the key way's read data while it is pending
   ========== ============================================================================

The compare at E6 replaces the match of that way before it enters the check
register, so the update stage is unchanged. A command at distance 1 that
does not allocate the way leaves it free, and a match on a free way gives no
hit. An aging slot at distance 1 to 3 takes ``pending_key`` for its record.
Commands of the set never follow a late command closely, because the late
command holds them until it retires.

A command therefore waits for its set only behind an older command of the
set, at most five cycles, or behind another late command and its pending
key, at most six cycles, the sixth when a live aging slot reads the pending
key's way in the cycle set aside for it.

Record credits
~~~~~~~~~~~~~~

An aging slot takes a record credit only when it is live, that is while an
AGE_THRESHOLD is not 0 and the time base runs, and it keeps the last credit
from the head only then. A slot that cannot report passes without a credit and
is never skipped. The merger returns a credit in the cycle of its pop
(Slot, crossbar, merger and support units, section Four-pipeline
derivative), so a credit is out for about 10 cycles. Both count at four
pipelines, where a burst of responses from one slot reaches one pipeline
alone.

Command behind a takeover
~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 a command whose old entry the stage directly ahead has just
written skips that stage's correction through ``own_ahead`` (see Own old
command entry in release 1.1). That frees the way only when the stage ahead
allocated it, because its bit in the check register is then still clear.
When the stage ahead took over an entry in place, the way was valid before,
so its bit is already set in the check register and the command still finds
its set full. A command on the new exchange key of such a takeover, one
place behind it, therefore overflows on the command table, where the
interface specification requires a conflict on the exchange table alone.

The derivative clears that way from the registered command valid bits as
well, beside ``own_free``:

.. code-block:: none

   ahead_free = {s7_written_command_way, !s7_written_command_way} & {2{own_ahead}}
   command_valid_now = s6_command_valid & ~own_free & ~ahead_free & ~hidden_now

For a way that the stage ahead allocated, the mask changes nothing. Its
inputs are ``own_ahead`` and a copy of the update register, and
``own_ahead`` already reaches the correction through the command address
compare, so the mask lies beside a deeper path and the update loop keeps
its length (see Synthesis of the block). ``exa_own_entry`` is unchanged.

Release 1.5 takes the same mask into the two-pipeline builds. Its inputs
are signals that the update stage of the release 1.1 copy already has, so
it needs no other part of the derivative's patch, and the takeover cases
pass with it alone (chapter Kit update and ECO, section Release 1.5).

Synthesis of the block
~~~~~~~~~~~~~~~~~~~~~~

``make quad-synth-pipe`` synthesizes the block alone on the updated kit
with its own constraints at 909 ps. The released copy at four pipelines was
synthesized in the same way for comparison.

.. table:: Synthesis of ``exa_pipe``, released copy and derivative

   ======================== ====================================== ======================================
   figure                   released copy                          derivative
   ======================== ====================================== ======================================
   cells                    27,034                                 29,081
   registers                6,762                                  7,162
   cell area                9,703 um2                              9,956 um2
   worst slack, ideal clock -201.9 ps, ``age_window_start`` to     -70.2 ps, a cleanup queue entry from
                            ``s3_map``                             its carried pointer
   layout estimate          178 ps short, ``age_window_start`` to  8 ps short, ``request_ready``
                            ``request_ready``                      register to its port
   input to output paths    ``age_window_start`` and ``reset`` to  none
                            ``request_ready``
   ======================== ====================================== ======================================

The next paths of the derivative are further cleanup queue entries (down
to -38.5 ps) and the hold rule into the input register (-34.8 ps). The
8 ps of the estimate lie within the 3% by which layouts depart from it, and
they fall on the port budget of ``request_ready``, which the crossbar's
grant shares.

The correction of the command behind a takeover was synthesized against
the derivative without it, in the same way.

.. table:: Synthesis of ``exa_pipe`` before and after the correction behind a takeover

   ========================================== ============== =================
   figure                                     before         after
   ========================================== ============== =================
   cells                                      29,003         29,081
   registers                                  7,162          7,162
   cell area                                  9,953.5 um2    9,956.1 um2
   worst slack, ideal clock                   -35.2 ps       -70.2 ps
   total negative slack, ideal clock          -736 ps        -4,223 ps
   update register, ideal clock               +7.2 ps        +9.4 ps
   update register, layout estimate           -6.9 ps        -4.0 ps or better
   hold rule into the input register          -26.6 ps       -34.8 ps
   from the change and written way registers  +11.3 ps       +43.3 ps
   layout estimate, whole block               9 ps short     8 ps short
   ========================================== ============== =================

In both runs the worst path runs inside ``exa_cleanup_queue`` from the
carried pointer to the entries. Neither that path nor the hold rule takes
any logic of the correction. The queue path lengthens on the entry select,
which drives 46 to 47 pins and which the ideal run leaves unbuffered. The paths from the update
stage's change and written way registers, which feed ``own_ahead`` and the
mask, gained slack. By the layout estimate, which counts the buffers, the
block and the update loop both gain.
