Protocol models
===============

The ordering and replay rules of exchange tracking are checked in two
Murphi models before and beside the pipeline RTL. The exchange model runs
the sequential rules of the interface specification (section "Exchange
tracking") against the frames that initiators and targets send. The
pipeline model runs the lookup pipeline cycle by cycle and compares every
result with the same sequential rules. Both use the smallest size at
which requests collide: every key falls into one exchange set and one
command set of two ways.

Both models hold the two rules for a replacing command whose matched
exchange's own old command entry fills its set (interface specification,
sections Builds and Command). The constant ``OWN_ENTRY_FREE`` is true for
release 1.1, which counts that entry as a free way, and false for release
1.0, which counts it as occupied. The pipeline model also has the constant
``OWN_AHEAD`` for release 1.1's path of an old entry that the stage directly
ahead has just written (lookup pipeline chapter, section Own old command
entry in release 1.1), and ``AHEAD_FREE`` for the mask of that entry's way
when the stage ahead took it over in place (same chapter, section Command
behind a takeover). The derivative has that mask, and release 1.5 takes it
into the two-pipeline builds. Every constant is true in the models.

``make model`` generates each checker with rumur (Debian package
``rumur``), compiles it with ``-O2 -mcx16`` and runs it on two threads in
``build/model``. It is not part of CI. A run fails when the checker reports
an error, runs past 300 s, or cannot be built. The target also runs five
variants, each a copy of a model with one or two constants set false by an
edit in ``model/model.mk``. A variant passes only when its checker stops on
an error with the expected message. Its copy is made again whenever the
model or ``model/model.mk`` changes.

.. table:: Variants that must end in a counterexample

   =========================== =========================== ===================================================================================== ====
   variant                     constants set false         expected error                                                                        see
   =========================== =========================== ===================================================================================== ====
   ``exchange_overflow_match`` ``OVERFLOW_REMOVES_MATCH``, ``IU of an exchange that is not tracked updated a paired entry``                      1
                               ``OWN_ENTRY_FREE``
   ``exchange_stale_command``  ``REMOVE_REPLACED_COMMAND`` ``invariant "no stale command entry" failed``                                         2
   ``pipeline_own_entry``      ``OWN_ENTRY_FREE``          ``command overflowed on the old command entry of the exchange it replaces``           3, 4
   ``pipeline_own_ahead``      ``OWN_AHEAD``               ``command overflowed on the old command entry of the exchange it replaces``           4
   ``pipeline_ahead_free``     ``AHEAD_FREE``              ``command one place behind a takeover in place, on its new exchange key, overflowed`` 5
   =========================== =========================== ===================================================================================== ====

.. table:: Runs of ``make model``

   =========================== ============== ============ ===========================================
   run                         states         time         result
   =========================== ============== ============ ===========================================
   exchange                    514,027        24 s         no error
   pipeline                    2,413,286      192 s        no error, drains from every state
   exchange_overflow_match     137            0 s          counterexample 1
   exchange_stale_command      9              0 s          counterexample 2
   pipeline_own_entry          238,340        3 s          sequence of counterexample 4, release 1.0
   pipeline_own_ahead          245,929        4 s          counterexample 4
   pipeline_ahead_free         317,138        5 s          counterexample 5
   =========================== ============== ============ ===========================================

Times are for the checker alone on two threads, on a machine shared with
other runs. The state count of a run that ends in a counterexample depends
on the order in which the two threads find it. The whole target, with
generation and compilation of the seven checkers, took 6 min 32 s. The
pipeline model finishes its exploration after about 53 s and spends the
rest on the drain check. Two separate runs of ``make model-pipeline``
took 181 s and 186 s, so the model runs at 60% to 64% of the time limit.

Exchange model
--------------

The model holds two initiators, two OX_IDs and two command identifiers
(scalarsets, reduced by symmetry), one target, and the block's exchange
and command sets of two ways each. Each of the four exchange keys has an
exchange on the wire, which is closed or open with its command identifier,
its XFER_RDY flag, its data frames and its status: untracked, paired,
broken (a later tracked command took its command key) or lost. At most
three exchanges are open at once, which is enough to fill a set and
overflow it.

A rule sends one frame on the wire, and the block applies the sequential
rules to it at once:

* a command for any key, also while that OX_ID or command identifier is
  still open (the initiator has given that exchange up),
* XFER_RDY before the first data frame, one data frame, a response or an
  ABTS of an open exchange,
* an aging report of any valid entry at any time (threshold and time are
  not modelled).

The block raises an error for any frame that the wire's state makes
unexpected: an IU of a paired exchange that misses or fails the pairing
check, and an IU of an untracked, broken or given-up exchange that updates
a paired entry. A completion, aborted or lost record of a paired exchange
must carry the number of data frames sent. The invariants are:

* no set holds two valid entries with one key,
* every open paired exchange is held in a valid entry that pairs and has
  the wire's byte count, so it is closed exactly once and with the right
  count,
* an exchange pointer and a command pointer that meet were written by one
  command,
* every valid command entry points at a valid exchange entry that points
  back at it (no stale command entry).

The third invariant holds in every run, so with full pointers the
generation compare never decides a pairing under the sequential rules.
The generation is still needed in the pipeline, where an IU selects
between command ways read before older results are known.

A command that replaces an exchange, or removes it because the command is
not tracked, removes that exchange's command entry when their pairing
holds (interface specification, section "Exchange tracking", Command).
The model makes the command's lookups first and removes the old entry
before the command writes its own, so the old entry still gives a
conflict or fills the set for that command alone. The constant
``REMOVE_REPLACED_COMMAND`` selects the rule, and ``make model`` runs a
copy with it false, which must end in counterexample 2.

With ``OWN_ENTRY_FREE`` true, a command whose command set is full and holds
no entry of its key takes the way of its matched exchange's old command
entry when their pairing holds. With it false, that entry fills the set as
in release 1.0, and the model passes as well (514,327 states, 53 s on one
thread). The model has no cycles, so it has no back-to-back case. It
computes each outcome from the rule itself, and the wire invariants are
its check. Under release 1.1's rule an overflowing command never matches a
paired exchange, so counterexample 1 exists only under release 1.0's rule,
and its variant sets ``OWN_ENTRY_FREE`` false as well.

Decisions and omissions
~~~~~~~~~~~~~~~~~~~~~~~

* A frame of an exchange that its initiator has given up by reusing the
  OX_ID is never sent afterwards, since it carries the same key as the new
  exchange and no analyzer can tell the two apart.
* Exchanges have one data frame and one XFER_RDY. Two data frames and a
  read or write direction took the state space past 30 million states
  without finishing.
* Links, time, latency, the restart flag and the per-link counters are
  left out. Records are checked when they are made, not queued.

Pipeline model
--------------

The model runs the stages E2 to E8 of one pipeline on every clock edge,
with one exchange set and one command set of two ways, three exchange keys
and three command keys (scalarsets), and an aging slot for either way.
Each table keeps its validity in a flop valid map. The key ways are
accessed at E3, the context ways at E4 and the command ways at E5, and the
macros have no read-during-write path. The context cache has 2 words, the
command write queue 2 words and the cleanup queue 2 entries, and the
generation has 1 bit. A run feeds up to 5 descriptors (commands, data IUs,
responses and aging slots) with any gaps between them. Cleanup slots are
made by the pipeline and do not count among the five.

A run starts from reset, or from a start state that holds one valid command
entry (Z) in either command way, with any command key.
Z's exchange lies in another exchange set. It stands for a command of that
set that has retired with its context written back, and whose exchange is
never looked up again. That command took one descriptor and one
generation, so these runs feed up to four. Every pointer compare
(IU pairing, old entry pairing, hiding compare, cleanup free and the
sequential rules) fails on Z, as the exchange index compare does in the
block, and a command of the model can still replace Z through a command
conflict. Without Z a full command set always goes with a full exchange
set, so the exchange hold keeps a second command of one exchange out of the
stage right behind the first, and release 1.1's stage-ahead case can't
occur. A third start state holds two such entries (P and Q) with different
keys, one in each command way, and leaves three descriptors (see Command
behind a takeover in place).

The model applies the sequential rules to each descriptor as it passes E7
and compares its outcome (overflow, new, conflict, updated, completed,
lost, miss, stale), its byte count and the ways it takes. A command that
replaces or removes an exchange removes that exchange's command entry in
the sequential state when their pairing holds, after its own lookups, and
an untracked command removes the exchange of its key. With
``OWN_ENTRY_FREE`` true, that paired old entry is a free way of the
command's set unless it holds the command's key. The invariants
are:

* the newest context of every valid exchange is in the cache, or in the
  context macro when it is not cached,
* the newest entry of every valid command is in the write queue, or in the
  command macro when it is not queued,
* the valid maps equal the sequential state, except for the change of the
  descriptor in the update register and for a removed command entry whose
  live cleanup entry still waits,
* every live cleanup entry of a removed command entry names a way that is
  still valid, holds the removed word (key, exchange way and generation),
  and is free in the sequential state,
* the cleanup slots in flight carry as many queue entries as there are
  slots,
* every dirty word belongs to a valid exchange.

These checks are made as each descriptor passes E7 or retires:

* a command's hiding compare clears only ways that the sequential rules
  have removed,
* no command sees a conflict on a removed command entry, or overflows on
  one,
* no command overflows while its matched exchange's paired old entry and
  one other entry without its key fill its set, whatever the constants
  (release 1.0's logic fails this check),
* a command with no free way and no entry of its key takes the way of that
  old entry,
* a conflict record has the command-table bit exactly when the sequential
  rules find the command's key,
* a command that replaces or removes an exchange pushes that exchange's
  command way, exchange way and generation,
* a cleanup slot frees only a way that the sequential rules have removed,
  and only while its newest word is the removed word,
* a cleanup slot pops the entry that it carried, and a live entry of a
  removed command entry is never popped without its valid bit being
  cleared,
* the cleanup queue is never full at a push.

Every state must also reach a state with an empty pipeline and an empty
cleanup queue, and no state may be without a next state.

The pipeline as modelled works as follows.

.. table:: Pipeline model stages

   ====== =====================================================================
   edge   work in the cycle before the edge
   ====== =====================================================================
   E2     input register; a descriptor is held here by the admission rules
   E3     free exchange and command ways from the valid maps and the claims
          of older commands; a command writes its key into its free way and
          reads the other way, other descriptors read both
   E4     key compare against ways that are valid or claimed by an older
          command; the context of the matching way from the cache or the
          macro; a reusing command moves its claim to the matching way; an
          exchange overflow releases the command claim; write-back of dirty
          words on idle context ways
   E5     command ways: a command with a free way writes its entry there,
          which removes any queued word of that way, and reads the other
          way; a cleanup slot reads the way of its entry; other descriptors
          read both; the youngest queued word of a way is bypassed into the
          read; the oldest queued word drains when its way is idle
   E6     second cache lookup of the matching way; hiding compare of each
          command way that a command read against the live cleanup entries
          and the entry that the stage ahead forms, on exchange way and
          generation, leaving out entries whose way the retiring stage changes
   E7     outcome with the valid maps less the hidden ways, then corrected by
          the update register; the context base from the update register
          (distance 1), the second lookup, or the E4 read; new and updated
          contexts written into the cache; a command without a free command
          way masks the way of its matched exchange's paired old entry
          (see Own old command entry), then takes over its match or a way
          that is free by now through the queue; a command whose exchange
          key matched a valid entry pushes the old context's command way
          and generation; a cleanup slot frees
          its entry when the way is valid, points back, its queue entry is
          live and the retiring stage does not change it
   E8     valid maps set and cleared; the cached word of a cleared exchange
          dropped; every cleanup entry of a way that the retiring stage
          writes or clears is killed; a cleanup slot pops its entry; a dead
          head that no slot carries is dropped in a cycle without a new slot
   ====== =====================================================================

A command that reuses an exchange key reads the old context at E4 and at
the second lookup as an IU does, so its base at E7 comes through the same
forwarding. A cleanup slot enters E3 from the cleanup queue with the oldest
live entry that no slot carries, in any cycle in which one waits, while the
head of the input register stands aside. It has no exchange way, so it
reads no key or context, writes no context, cache word or exchange valid
bit, and is never a forwarding source. Its one effect is the command valid
bit that it clears.

A descriptor is held at E2 while any of these is true:

* the free or clean cache words are fewer than the commands and data IUs
  in E2 to E6,
* it is a command, its exchange set has no free unclaimed way, and an
  older descriptor in flight may free one: a response, an aging slot, a
  command in E3 whose key is not compared yet, a command in E4 to E6 that
  holds an exchange claim, or a command that decides late, up to retire,
  since it removes the exchange of its key when it is not tracked,
* it is a command without a free command way, and the queue has fewer free
  words than the commands without a free command way in E3 to E6, plus
  one,
* it is a command, and the cleanup queue entries (dead ones included) plus
  the commands in E3 to E6 are not below the queue's size.

A command without a free command way at E3 reserves both command ways until
E7, so a younger command decides late as well. Cleanup slots do not count
for the hold rules or the cache words.

These are the holds of the block (lookup pipeline chapter, sections
Admission and Hold rule). The model formerly also held a command whose
command set had no free unclaimed way while an older command, response or
aging slot was in flight. The block has no such hold and decides that
command late at E7, and the hold kept every command out of the stage right
behind an older one, so it was dropped. Without it, and before the
exchange hold counted the command in E3 and the late command up to retire,
a command overflowed on an exchange way that the sequential rules had freed
in two sequences of (exchange key, command key): (X1, K1), (X0, K0),
(X1, K2), (X2, K2), with the fourth entering while the third was in E3, and
(X1, K1), (X0, K0), (X1, K2), (X1, K1), with the fourth entering while the
untracked third retired. Both are cases for the testbench.

Removing any one bypass made the model, before the cleanup was added,
fail within seconds. This was run once by hand for the distance-1
forwarding, the second lookup, the hold rule on the exchange set and the
queue bypass into the E5 read.

Copies of the model with one cleanup rule changed were run by hand on one
thread each, before the changes for release 1.1 (at 1,486,560 states), and
have not been run again since. A passing time includes the drain check.

.. table:: Pipeline model with one cleanup rule broken

   =============================================== ============ ====== =====================================================
   change                                          states       time   result
   =============================================== ============ ====== =====================================================
   no hiding compare                               1,022,186    55 s   command saw a conflict on a removed command entry
   kill only when a way is cleared                 1,103,037    61 s   a live removed entry no longer points back
   cleanup slot ignores the live bit               1,191,363    61 s   slot freed an entry that the sequential rules keep
   generation left out of the hiding compare       1,486,560    188 s  no error
   queue bypass takes the oldest word              1,486,560    196 s  no error
   direct write leaves the queued words            1,486,560    199 s  no error
   =============================================== ============ ====== =====================================================

The first three fail on the sequence (X1, C1), (X1, C0), (X1, C1) of one
initiator. Without the hiding compare the third command conflicts with the
removed entry of C1. Otherwise it finds that way hidden, no match and no
free way at E3, and takes the hidden way through the command write queue,
so the valid bit stays set. Its word carries the same exchange way and,
with a generation of 1 bit, the same generation as the removed word, and
only the kill by the write keeps the cleanup slot from freeing it. With 7
bits this takes 128 commands between the first and the third.

The last three pass with the state count of that model. The
generation adds nothing to the hiding compare while every write kills. No
run puts two queued words for one way in the command write queue, or
writes a way directly while a word for it is queued, so the youngest-word
bypass and the removal of queued words on a direct write are modelled but
not exercised at these sizes.

A live cleanup entry can be popped without a free. A command that replaces
an exchange whose pairing a later command already broke pushes an entry
that is live but does not point back, and the slot leaves it alone. The
model finds this in (X1, C1), (X1, C0), (X2, C0), (X1, C1) when the check
at the pop leaves out the sequential state (1,475,901 states, 71 s, also
before release 1.1). A check in the RTL that a live entry is never popped
without its free must therefore also require that the read word pointed
back.

Own old command entry
~~~~~~~~~~~~~~~~~~~~~

A late command whose exchange key matches a valid exchange at E7 takes the
old command entry of that exchange from the select of its base. When the
update register wrote the matched way's context, the entry is the one in
that context and is paired. Otherwise it comes from the second lookup or the
E4 read, and is paired when the E5 read of its command way points back at
the matched way with the context's generation. With ``OWN_ENTRY_FREE`` true,
the command clears that way's registered valid bit after the hiding compare
and before the correction for the update register. It does so only when the
entry is paired, its E5 read does not hold the command's key, and the update
register neither sets nor clears that way. The command then finds the way
free and takes it through the command write queue, and its own write kills
the cleanup entry that it pushed for that way.

The update register may have just written that entry itself. Its context is
then the matched one, its command change sets the entry's way, and the
newest word of the way does not hold the command's key. With ``OWN_AHEAD``
true, such a command skips the update register's correction of both
command valid bits and of its queued word, as the flipped command address
does in the block. It sees the registered bits less its hidden ways, in
which the entry's bit is still clear, and the E5 read. With ``OWN_AHEAD``
false, the correction sets that bit again and the command overflows
(counterexample 4).

.. table:: Runs by hand on copies of the pipeline model

   ====================================================== ======= ========= ====== ==========
   run                                                    threads states    time   result
   ====================================================== ======= ========= ====== ==========
   ``OWN_ENTRY_FREE`` false, overflow check on the old    2       2,426,881 200 s  no error
   entry removed (release 1.0 logic and rules)
   cover: tracked on the stage-ahead path, with the set   1       536,236   24 s   reached
   holding C1's entry and Z and no entry of C2's key
   cover: stage-ahead path with Z still valid             1       517,301   25 s   reached
   ====================================================== ======= ========= ====== ==========

Each cover adds one error statement to the tracked path. In the second,
C1 carries Z's command key, removes Z through a command conflict and takes
the other way. C2 right behind skips the correction that clears Z's bit,
finds C1's way free and takes it, with the outcome of the sequential rules
(a conflict with the exchange-table bit alone, since Z's way is free
anyway). These runs were made before the start state with P and Q was
added.

Command behind a takeover in place
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage ahead may also have taken its way over in place, through a
command conflict, its own old entry or a hidden way. The way's bit is then
already set in the registered valid bits, and skipping the correction
leaves it set. A command on the new exchange key one place behind, whose
set holds one more entry without its key, finds the set full and
overflows, where the interface specification (section Command) gives a
conflict with the exchange-table bit alone. With ``AHEAD_FREE`` true, a
command on the stage-ahead path also clears the way of the entry that the
update register wrote, as ``ahead_free`` does in the block. The model
passes that way to the visibility test in place of the own old entry,
which ``own_entry`` never gives for a way that the update register
changes. For a way that the stage ahead allocated, the bit is clear anyway
and the mask changes nothing.

The check of the sequential rules at E7 names this case with a message of
its own when an overflowing command is on the stage-ahead path and its old
entry's way is valid in the registered bits, so ``pipeline_ahead_free``
stops on counterexample 5. With ``OWN_ENTRY_FREE`` or ``OWN_AHEAD`` false
no command takes that path, and sequence 5 ends with the message of
counterexample 4.

The case needs P and Q. A command in E3 counts for the exchange hold, so a
command right behind it enters only when an exchange way is neither valid
nor claimed beside the claim of the command ahead. The command ahead (A)
must therefore open a new exchange while the set's other exchange way is
free. At the E7 of the command behind (B), the command set must hold A's
entry and a second valid entry without B's key. In the sequential state
every entry of the modelled exchange set is paired with a valid exchange,
which would have filled the other exchange way when B arrived, so with one
start entry the second entry is Z. The way that A took over in place then
held a valid entry of the modelled set at A's E3. If A took it through a
command conflict, that entry's exchange stays valid. If it was A's own old
entry, A reused an exchange. If it was hidden, its cleanup entry was queued
when B arrived or pushed by a command then in E4 to E6, and with a cleanup
queue of 2 the room rule holds B. The model therefore passed with
``AHEAD_FREE`` false until P and Q were added. P and Q took two descriptors
and two generations, so these runs feed up to three, which the case needs.
Counterexample 5 is the case of the bench behind a takeover (Verification,
section Command behind a takeover) at one cycle.

.. table:: Runs by hand for the command behind a takeover in place

   ====================================================== ======= ========= ====== ================
   run                                                    threads states    time   result
   ====================================================== ======= ========= ====== ================
   cover: stage-ahead path on a way taken over in place,  2       687,198   12 s   reached
   without P and Q
   ``AHEAD_FREE`` false, without P and Q                  2       2,384,156 51 s   no error
   cover: tracked one place behind a takeover in place    2       315,940   5 s    reached
   ``pipeline_ahead_free``                                1       624,139   29 s   counterexample 5
   ``pipeline_own_entry`` and ``pipeline_own_ahead``      1       554,049   22 s   counterexample 4
   ====================================================== ======= ========= ====== ================

The first three runs leave out the drain check. In the first cover, a
response closes the exchange of an earlier command and clears its command
way as A enters E3. A decides late and takes over Z's way in place, and B
finds the cleared way free. In the second cover, B is tracked in the
sequence of counterexample 5 with a conflict record that has the
exchange-table bit alone.

Decisions and omissions
~~~~~~~~~~~~~~~~~~~~~~~

* A command's reuse decision at E4 is only a guess. An older response or
  aging slot in flight can still free the matching entry, and an older
  command whose claim it matched can still overflow on the command side.
  The outcome is therefore decided at E7. A command whose match has gone
  is placed as new in the matching way, whose key is already written.
* An exchange claim of a command that overflows on the command side can be
  released only at E7, not at E4. The hold rule covers the younger
  commands in between.
* The hold and the free-way choice are made in the same cycle at the input
  register. Holding before E2 would miss the claim of the descriptor just
  ahead, which has not made it yet.
* The cache and the queue are written at E7 and the valid maps at E8, as
  the plan states. The pipeline chapter writes the cache at E8 and replaces
  the second lookup by retire history registers. That variant is not
  modelled. The old entry of a cached base therefore comes from the second
  lookup, its pairing is checked against the E5 read, and the pairing terms
  of the history sources (no command change by a later stage) are left to
  the testbench.
* Z, P and Q are always retired commands. A command of their exchange
  sets in flight, and their contexts still dirty in the context cache, are
  not modelled.
* The conflict record's exchange-table bit is checked only through the
  cleanup push, not as a bit of the record.
* A direct write at E5 removes the queued words of its way, as the
  pipeline chapter states. With cleanup slots a way can be freed and
  written directly while an older word for it is still queued.
* One command set is modelled, so the command index is not. The command
  read at E5 of a data IU uses the index of a context that can be older
  than a takeover at distance 1 to 3. The pipeline must correct the pairing
  at E7 from the update register and younger results, as the pipeline
  chapter describes. The model does not check this.
* XFER_RDY and ABTS take the paths of data IUs and responses and are left
  out. Byte counts are kept modulo 2 and the generation on 1 bit, so the
  hiding compare and the cleanup slot's compare alias after two commands.
  The live bit alone must then keep a rewritten entry from being freed.
* With one command set, every old command entry lies in the set of the
  command that replaces its exchange, and the command and exchange indices
  of a cleanup entry are not modelled. The access of a cleanup slot to
  another command set, and the index part of the hiding compare, are left
  to the unit bench.
* The room rule is kept with a cleanup queue of 2 entries in place of 8.
  It then lets at most two commands be in E3 to E6 at once, where the
  pipeline allows four, so three commands within four cycles are not
  explored.
* A cleanup slot may enter in any cycle in which a live entry waits,
  which covers the idle, held and forced ninth cycles. The window, the
  record credits and the freeing bound are not modelled.
* A slot pops the oldest entry that a slot carries, so it carries its entry
  by identity. The race between a pick and a drop of the head in one
  cycle, which a queue that carries by position could have, is not
  modelled. The model drops a dead head only in a cycle without a pick.
* Where the sequential rules have a free command way and the command also
  matches, because the free way is a hidden entry, the command takes over
  its match. The way is not visible at the ports, and the model accepts
  either. A command with a free way and a paired old entry may likewise
  take either.
* Before the cleanup was added, six descriptors explored 6.5 million
  states in 170 s without an error, but the drain check did not finish
  within 300 s, so the run is cut to five.

Counterexamples
---------------

Each counterexample is a case for the testbench. Keys of the exchange model
(1 and 2) are written as (initiator, OX_ID, command identifier), and keys of
the pipeline model (3 to 5) as (exchange key, command key). All keys fall
in one exchange set and one command set. Only the exchanges of Z, P and Q
lie in other exchange sets.

.. table:: Counterexamples

   === ================================================ ==========================================
   no  sequence                                         outcome and expected behaviour
   === ================================================ ==========================================
   1   command (1, X1, C1); command (0, X0, C0);         Under release 1.0's rule the third
       command (1, X1, C0), the OX_ID reused with a      command overflows on the command set,
       new command identifier; XFER_RDY, data and        and by the sequential rules nothing
       response of (1, X1)                               changes. The new exchange's XFER_RDY
                                                         pairs with the replaced exchange, and
                                                         its response would close that with the
                                                         old start time. The model passes only
                                                         when the overflowing command also
                                                         removes the exchange entry that matched
                                                         its key, with no record. The IUs then
                                                         count as misses.
   2   command (1, X1, C1); command (1, X1, C0)         Without the removal of the replaced
                                                         exchange's command entry, the entry of
                                                         C1 stays valid and points at the exchange
                                                         now owned by C0. A following command
                                                         (1, X0, C1) reports a conflict on the
                                                         command table, and two such entries make
                                                         a later command overflow. The sequential
                                                         rules now remove the entry, and the model
                                                         passes with the no-stale check.
   3   command (X1, K1); command (X0, K0); four idle     The third command finds K0's way still
       cycles; command (X1, K2), entering the input      claimed at E3 and decides late. At E7
       register while (X0, K0) is in the update stage    its exchange key matches X1, K2 matches
                                                         neither entry, and the set holds K1,
                                                         X1's own old entry, and K0. Release 1.0
                                                         overflows and removes X1 and K1. Release
                                                         1.1 tracks the command with a conflict
                                                         record that has the exchange-table bit
                                                         alone, takes K1's way through the command
                                                         write queue and replaces X1. Its own
                                                         write kills its cleanup entry for K1.
   4   start with Z (K0) in command way 0; command C1    C1 takes exchange way 0 and command way
       (X1, K2); command C2 (X1, K1) in the next cycle   1. C2 finds no free command way at E3,
                                                         decides late, and at E4 matches X1
                                                         through C1's claim. When C2 reaches E7,
                                                         C1 in the update register opens X1 with
                                                         its entry in way 1, which is X1's old
                                                         entry for C2 and does not hold K1.
                                                         Without the stage-ahead path the
                                                         correction sets way 1 again, way 0 holds
                                                         Z, and C2 overflows, removing X1 and C1's
                                                         entry. Release 1.0 overflows in the same
                                                         way. With the path, C2 takes way 1
                                                         through the command write queue, sends a
                                                         conflict record with the exchange-table
                                                         bit alone and replaces X1, and its own
                                                         write kills its cleanup entry for C1's
                                                         entry.
   5   start with P (K0) in command way 0 and Q (K1) in  A finds no free command way at E3 and
       way 1; command A (X1, K0); command B (X1, K2) in  decides late. At E7 it opens X1 in
       the next cycle                                    exchange way 0 and takes over P's way in
                                                         place through a command conflict. B
                                                         decides late as well and matches X1
                                                         through A's claim. When B reaches E7, A
                                                         in the update register has written X1
                                                         with its entry in way 0, which is X1's
                                                         old entry for B and does not hold K2. B
                                                         skips the correction, but way 0 is still
                                                         valid from P. Without the mask, A's
                                                         entry and Q fill the set and B
                                                         overflows, removing X1 and A's entry.
                                                         With it, B takes way 0 through the
                                                         command write queue, sends a conflict
                                                         record with the exchange-table bit
                                                         alone and replaces X1.
   === ================================================ ==========================================

The first counterexample led to a change of the sequential rules in the
interface specification (section "Exchange tracking", Command, rule 1): an
overflowing command removes the exchange entry that matches its key. The
second counterexample led to the removal of the replaced or removed
exchange's command entry in the same step. The third is release 1.0's
limitation (interface specification, section Limitations, and design review,
row R51), and the fourth is the back-to-back case of design review row R64.
The fifth is the miss behind a takeover in place of releases 1.1 and 1.2,
which the mask corrects.

Counterexample 3 was found on one thread from the reset state, before the
start states with Z were added. ``pipeline_own_entry`` now stops first on
the shorter sequence of counterexample 4. ``pipeline_own_ahead`` finds
counterexample 4 on one thread and on two, and ``pipeline_ahead_free``
finds counterexample 5 on both.
