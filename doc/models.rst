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
   exchange                       3,751,739      181 s        no error
   pipeline                       936,930        78 s         no error, drains from every state
   exchange, overflow rule        221            0 s          counterexample 1
   exchange, stale command check  9              0 s          counterexample 2
   ============================== ============== ============ =================================

Times are for the checker alone on two threads. The whole target,
with generation and compilation of the four checkers, took 278 s.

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
  command.

The last invariant holds in every run, so with full pointers the
generation compare never decides a pairing under the sequential rules.
The generation is still needed in the pipeline, where an IU selects
between command ways read before older results are known.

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
macros have no read-during-write path. The context cache has 2 words and
the command write queue 1 word. A run feeds up to 5 descriptors (commands,
data IUs, responses and aging slots) with any gaps between them.

The model applies the sequential rules to each descriptor as it passes E7
and compares its outcome (overflow, new, conflict, updated, completed,
lost, miss, stale), its byte count and the ways it takes. The invariants
are:

* the newest context of every valid exchange is in the cache, or in the
  context macro when it is not cached,
* the newest entry of every valid command is in the write queue, or in the
  command macro when it is not queued,
* the valid maps equal the sequential state, except for the change of the
  descriptor in the update register,
* every dirty word belongs to a valid exchange.

Every state must also reach a state with an empty pipeline, and no state
may be without a next state.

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
   E5     command ways: a command with a free way writes its entry there and
          reads the other way, other descriptors read both, with the queue
          bypassed into the read; the queue drains on idle command ways
   E6     second cache lookup of the matching way
   E7     outcome with the valid maps corrected by the update register; the
          context base from the update register (distance 1), the second
          lookup, or the E4 read; new and updated contexts written into the
          cache; takeovers with no free command way pushed into the queue
   E8     valid maps set and cleared; the cached word of a cleared exchange
          dropped
   ====== =====================================================================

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
  one.

Removing any one bypass makes the model fail within seconds. This was run
once by hand for the distance-1 forwarding, the second lookup, the hold
rule on the exchange set and the queue bypass into the E5 read.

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
* A command entry written through the queue may still be drained over a
  later direct write to the same way. No run reached this case, and the
  pipeline chapter removes the queued word on such a write.
* One command set is modelled, so the command index is not. The command
  read at E5 of a data IU uses the index of a context that can be older
  than a takeover at distance 1 to 3. The pipeline must correct the pairing
  at E7 from the update register and younger results, as the pipeline
  chapter describes. The model does not check this.
* XFER_RDY and ABTS take the paths of data IUs and responses and are left
  out. Byte counts are kept modulo 2 and the generation on 1 bit.
* Six descriptors explored 6.5 million states in 170 s without an error,
  but the drain check did not finish within 300 s, so the run is cut to
  five.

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
   2   command (1, X1, C1); command (1, X1, C0)         The entry of command C1 stays valid and
                                                         points at the exchange now owned by C0,
                                                         as the limitation in the interface
                                                         specification states. A following
                                                         command (1, X0, C1) reports a conflict on
                                                         the command table, and two such entries
                                                         make a later command overflow.
   === ================================================ ==========================================

The first counterexample led to a change of the sequential rules in the
interface specification (section "Exchange tracking", Command, rule 1): an
overflowing command removes the exchange entry that matches its key. The
removed exchange's command entry stays valid, as after a reuse, and the
clean exchange run checks exactly that rule.
