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

``make model`` generates each checker with rumur (Debian package
``rumur``), compiles it with ``-O2 -mcx16`` and runs it on two threads in
``build/model``. It is not part of CI. A run fails when the checker reports
an error, runs past 300 s, or cannot be built. The target also runs the
exchange model in two further configurations and fails unless each still
ends in its known counterexample (see below).

.. table:: Runs of ``make model``

   ============================== ============== ============ =================================
   run                            states         time         result
   ============================== ============== ============ =================================
   exchange                       514,327        26 s         no error
   pipeline                       1,486,560      141 s        no error, drains from every state
   exchange, overflow rule        69             0 s          counterexample 1
   exchange, no command removal   9              0 s          counterexample 2
   ============================== ============== ============ =================================

Times are for the checker alone on two threads. The state count of a run
that ends in a counterexample depends on the order in which the two
threads find it. The whole target, with generation and compilation of the
four checkers, took 203 s.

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

The model applies the sequential rules to each descriptor as it passes E7
and compares its outcome (overflow, new, conflict, updated, completed,
lost, miss, stale), its byte count and the ways it takes. A command that
replaces or removes an exchange removes that exchange's command entry in
the sequential state when their pairing holds, after its own lookups, and
an untracked command removes the exchange of its key. The invariants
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
          way takes over its match or a way that is free by now through the
          queue; a command whose exchange key matched a valid entry pushes
          the old context's command way and generation; a cleanup slot frees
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
  older descriptor in flight may free one (a response, an aging slot, or a
  command before E7 that holds a claim),
* it is a command, its command set has no free unclaimed way, and an older
  command, response or aging slot is in flight,
* it is a command without a free command way, and the queue has fewer free
  words than the commands without a free command way in E3 to E6, plus
  one,
* it is a command, and the cleanup queue entries (dead ones included) plus
  the commands in E3 to E6 are not below the queue's size.

A command without a free command way at E3 reserves both command ways until
E7, so a younger command decides late as well. Cleanup slots do not count
for the hold rules or the cache words.

Removing any one bypass made the model, before the cleanup was added,
fail within seconds. This was run once by hand for the distance-1
forwarding, the second lookup, the hold rule on the exchange set and the
queue bypass into the E5 read.

Copies of the present model with one cleanup rule changed were run by hand
on one thread each. A passing time includes the drain check.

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

The last three pass with the same state count as the model. The
generation adds nothing to the hiding compare while every write kills. No
run puts two queued words for one way in the command write queue, or
writes a way directly while a word for it is queued, so the youngest-word
bypass and the removal of queued words on a direct write are modelled but
not exercised at these sizes.

A live cleanup entry can be popped without a free. A command that replaces
an exchange whose pairing a later command already broke pushes an entry
that is live but does not point back, and the slot leaves it alone. The
model finds this in (X1, C1), (X1, C0), (X2, C0), (X1, C1) when the check
at the pop leaves out the sequential state (1,475,901 states, 71 s). A
check in the RTL that a live entry is never popped without its free must
therefore also require that the read word pointed back.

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
  modelled.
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
  either.
* Before the cleanup was added, six descriptors explored 6.5 million
  states in 170 s without an error, but the drain check did not finish
  within 300 s, so the run is cut to five.

Counterexamples
---------------

Each counterexample is a case for the testbench. Keys are written as
(initiator, OX_ID, command identifier), all in one exchange set and one
command set.

.. table:: Counterexamples

   === ================================================ ==========================================
   no  sequence                                         outcome and expected behaviour
   === ================================================ ==========================================
   1   command (1, X1, C1); command (0, X0, C0);         The third command overflows on the
       command (1, X1, C0), the OX_ID reused with a      command set, and by the sequential rules
       new command identifier; XFER_RDY, data and        nothing changes. The new exchange's
       response of (1, X1)                               XFER_RDY pairs with the replaced
                                                         exchange, and its response would close
                                                         that with the old start time. The
                                                         model passes only when the overflowing
                                                         command also removes the exchange entry
                                                         that matched its key, with no record.
                                                         The IUs then count as misses.
   2   command (1, X1, C1); command (1, X1, C0)         Without the removal of the replaced
                                                         exchange's command entry, the entry of
                                                         C1 stays valid and points at the exchange
                                                         now owned by C0. A following command
                                                         (1, X0, C1) reports a conflict on the
                                                         command table, and two such entries make
                                                         a later command overflow. The sequential
                                                         rules now remove the entry, and the model
                                                         passes with the no-stale check.
   === ================================================ ==========================================

The first counterexample led to a change of the sequential rules in the
interface specification (section "Exchange tracking", Command, rule 1): an
overflowing command removes the exchange entry that matches its key. The
second counterexample led to the removal of the replaced or removed
exchange's command entry in the same step.
