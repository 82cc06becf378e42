Kasai-EXA interface specification
==================================

Kasai-EXA takes one 256-bit descriptor per FCP frame from the link framers
on four descriptor slots, tracks NVMe-over-FC exchanges of eight links in
``NUM_PIPES`` lookup pipelines, and sends 128-bit event records to the capture
writer, two per cycle. This document gives what is seen at the ports and in
the registers, to the level needed to verify the block from outside. The
plan document gives the implementation.

The sizing parameter ``NUM_PIPES`` is 2 in this implementation (2 to 4
are accepted, and BLOCK_INFO reports it). The statements below hold with
pipelines ``0`` to ``NUM_PIPES-1``.

The builds of the block differ in the number of lookup pipelines, in two
rules of the command table and in the version that BLOCK_INFO reports.
Software reads NUM_PIPES and the version together to know which rules
hold.

.. table:: Builds

   ======= ================================== ========= ======= ============================= ===============================
   release build                              NUM_PIPES version command whose old entry fills command one place behind a
                                                                its set                       takeover in place, on its key
   ======= ================================== ========= ======= ============================= ===============================
   1.0     original                           2         1       overflows (see Limitations)   overflows (see Limitations)
   1.0     kit update (same function)         2         1       overflows (see Limitations)   overflows (see Limitations)
   1.1     functional ECO of the kit update   2         2       is tracked                    overflows (see Limitations)
   1.2     fast build at 1.2 GHz              2         2       is tracked                    overflows (see Limitations)
   1.3     four-pipeline derivative           4         2       is tracked                    is tracked, as specified
   1.4     four-pipeline derivative, respun   4         2       is tracked                    is tracked, as specified
   1.5     takeover ECO of release 1.1        2         3       is tracked                    is tracked, as specified
   1.5     takeover ECO of the fast build     2         3       is tracked                    is tracked, as specified
   ======= ================================== ========= ======= ============================= ===============================

Ports
-----

.. table:: Ports of ``kasai_exa``

   ============== ===== ============ ===== ==========================================
   port           dir   width        edge  function
   ============== ===== ============ ===== ==========================================
   core_clk       in    1            west  core clock, 1.1 GHz
   ts_clk         in    1            west  time base clock, 250 MHz, asynchronous
   core_rst_n     in    1            west  core domain reset, active low, asynchronous
   ts_rst_n       in    1            west  time base reset, active low, asynchronous
   scan_mode      in    1            west  test mode, 0 in function
   scan_en        in    1            west  scan shift enable, 0 in function
   scan_in        in    16           west  scan chain inputs
   scan_out       out   16           west  scan chain outputs
   desc_valid     in    4            south slot ``s`` presents a descriptor
   desc_data      in    4 x 256      south descriptor of slot ``s`` at bits ``256s+255:256s``
   desc_ready     out   4            south slot ``s`` accepts at this edge
   ev_valid       out   2            south record 0 and record 1 valid
   ev_data        out   2 x 128      south record ``r`` at bits ``128r+127:128r``
   ev_ready       in    1            south the capture writer takes the pair
   ============== ===== ============ ===== ==========================================

Every port is registered next to its pin and no path runs from an input
to an output. All descriptor and event ports belong to ``core_clk``.

Descriptor bus
~~~~~~~~~~~~~~

A slot transfers a descriptor at a rising edge of ``core_clk`` where both
``desc_valid[s]`` and ``desc_ready[s]`` are high. ``desc_ready`` is a
register and does not depend on ``desc_valid`` in the same cycle. A framer
may present or withdraw a descriptor in any cycle. Slot ``s`` carries links
``2s`` and ``2s+1`` by the framer's wiring, but the block routes by the link
field of each descriptor, not by the slot.

Event bus
~~~~~~~~~

The two records of the bus are transferred together at a rising edge where
``ev_ready`` and ``ev_valid[0]`` are high. ``ev_valid[1]`` is high only
with ``ev_valid[0]``. While ``ev_ready`` is low, a valid pair holds its
values, and outputs without a pair (``ev_valid[0]`` low) may take one. Each
record is sent exactly once.

Descriptor layout
-----------------

Bits are numbered within one slot's 256 bits.

.. table:: Frame descriptor (kind 0)

   ======== ========== ======================================================
   bits     field      meaning
   ======== ========== ======================================================
   7:0      r_ctl      FC R_CTL
   31:8     d_id       FC D_ID
   55:32    s_id       FC S_ID
   79:56    f_ctl      FC F_CTL (not used by the block)
   95:80    ox_id      FC OX_ID
   111:96   rx_id      FC RX_ID (not used by the block)
   119:112  opcode     NVMe opcode (not used by the block)
   135:120  sq_id      NVMe submission queue ID (command IU)
   151:136  command_id NVMe command identifier (command IU)
   167:152  status     NVMe status (not used by the block)
   199:168  length     command IU: expected data length in bytes; data IU: payload bytes
   202:200  link       link number, 0 to 7
   203      direction  0: S_ID is the initiator, 1: S_ID is the target
   205:204  kind       0: frame, 1: configuration packet, 2 and 3: ignored
   255:206  reserved   ignored
   ======== ========== ======================================================

The block classifies a frame by its R_CTL.

.. table:: Frame classes

   ======= =========== =====================================================
   R_CTL   class       effect on a paired exchange
   ======= =========== =====================================================
   0x06    command     opens an exchange (see below)
   0x05    XFER_RDY    state becomes transfer ready
   0x01    data        transferred bytes grow by ``length`` (modulo 2^32)
   0x07    response    completion record, exchange and command closed
   0x81    ABTS        aborted record, exchange and command closed
   other   none        ignored, nothing counted
   ======= =========== =====================================================

The exchange key is {initiator ID, target ID, OX_ID}, 64 bits, where the
initiator ID is S_ID if ``direction`` is 0 and D_ID if it is 1. The
command key is {initiator ID, SQ ID, command identifier}, 56 bits.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A descriptor of kind 1 is a configuration packet. It uses bits 63:0 and
ignores the rest.

.. table:: Configuration packet (kind 1)

   ======= ========== ====================================================
   bits    field      meaning
   ======= ========== ====================================================
   7:0     opcode     0x01 read, 0x02 write, other values are errors
   15:8    address    register address
   47:16   write_data value to write
   63:48   tag        returned in the answer
   ======= ========== ====================================================

Every packet is answered by exactly one configuration record. Packets are
answered in the order in which they were accepted. Packets accepted in one
cycle on several slots are answered in slot order, lowest first.

Registers
---------

All registers are 32 bits and are reset by ``core_rst_n``.

.. table:: Register map

   ========= ============== ===== ==================================================
   address   name           type  function
   ========= ============== ===== ==================================================
   0x00      BLOCK_INFO     RO    [3:0] NUM_PIPES, [15:8] version (1 to 3), others 0
   0x01      LINK_MAP       RW    [2l+1:2l] pipeline of link ``l``, [31:16] read 0, and writes to them are ignored
   0x10-0x17 AGE_THRESHOLD  RW    age in time base ticks beyond which link ``l`` reports lost; 0 disables
   0x20-0x27 MISS_COUNT     RC    IUs of link ``l`` that matched no exchange
   0x28-0x2F STALE_COUNT    RC    IUs of link ``l`` whose exchange failed the pairing check
   ========= ============== ===== ==================================================

RC: a read does not change it, and a write clears it whatever the data.

The reset value of LINK_MAP sends link ``l`` to pipeline ``(l/2) mod
NUM_PIPES``, which is ``0x00005050`` with two pipelines and ``0x0000FA50``
with four; the other registers reset to 0. With fewer than four pipelines,
a field written with a value of ``NUM_PIPES`` or more is stored as that
value less ``NUM_PIPES``. A counter wraps at 2^32. A read or write of an
unused address, or an unknown opcode, answers with the error bit set and
data 0, and changes nothing. A write answers with the register's value
after the write. A write to BLOCK_INFO changes nothing and answers its
value without the error bit. Increments that reach a counter in the cycle
of its clear are kept, so the answer to the clear reads 0 and the next read
may already be higher. Whether an IU still in a pipeline counts before or
after a read or clear of its counter is free.

A write of LINK_MAP or AGE_THRESHOLD takes effect at one point between the
packet's accept edge and the transfer of its answer. Descriptors accepted
and aging checks made before the packet use the old value, those after the
answer use the new one, and those in between may use either.

The per-link counters count only frames of classes XFER_RDY, data,
response and ABTS. The link of a count is the link field of the frame.

Event records
-------------

Every record is 128 bits. Bits 3:0 give its type and bits 6:4 its source:
the pipeline number, or 7 for the configuration unit.

.. table:: Record types

   ==== =========== ======================================================
   type name        sent when
   ==== =========== ======================================================
   1    completion  a response closes a paired exchange
   2    lost        the aging scanner finds an open exchange older than its link's threshold
   3    aborted     an ABTS closes a paired exchange
   4    conflict    a command reuses a valid exchange key or command key
   5    overflow    a command is not tracked because a table set is full
   6    config      answer to a configuration packet
   ==== =========== ======================================================

.. table:: Completion, lost and aborted records

   ======== ============ =====================================================
   bits     field        meaning
   ======== ============ =====================================================
   3:0      type         1, 2 or 3
   6:4      source       pipeline
   9:7      link         the link of the command that opened the exchange
   10       restart      the time base restarted while the exchange was open
   11       zero         0
   15:12    reserved     0
   31:16    ox_id        OX_ID of the exchange
   55:32    initiator    initiator ID of the exchange
   95:56    elapsed      time base ticks since the command, modulo 2^40
   127:96   transferred  data bytes counted, modulo 2^32
   ======== ============ =====================================================

``elapsed`` is the difference of the core time taken for the two
descriptors (the command and the response, ABTS or, for a lost record,
the time of the aging check), in time base ticks of 4 ns, modulo 2^40.

.. table:: Conflict and overflow records

   ======== ================ ================================================
   bits     field            meaning
   ======== ================ ================================================
   3:0      type             4 or 5
   6:4      source           pipeline
   9:7      link             link of the command
   10       table_exchange   conflict: exchange key reused; overflow: exchange set full
   11       table_command    conflict: command key reused; overflow: command set full
   14:12    reserved         0
   15       reserved         0
   31:16    ox_id            OX_ID of the command
   55:32    initiator        initiator ID
   71:56    command_id       command identifier
   87:72    sq_id            SQ ID
   111:88   target           target ID
   127:112  reserved         0
   ======== ================ ================================================

.. table:: Configuration answer

   ======== ========== =====================================================
   bits     field      meaning
   ======== ========== =====================================================
   3:0      type       6
   6:4      source     7
   7        write      1 for a write packet
   9:8      reserved   0
   17:10    address    the packet's address
   33:18    tag        the packet's tag
   65:34    data       read value, or value after the write
   66       error      unknown opcode or address
   127:67   reserved   0
   ======== ========== =====================================================

Exchange tracking
-----------------

Each pipeline keeps an exchange table and a command table, each of 256
sets of two ways. Each pipeline processes its descriptors in the order in
which the crossbar passes them: the descriptors of each slot in their
accept order, and those of the slots that share the pipeline interleaved
round-robin in an order that is free. The outcome of every descriptor is
that of the sequential rules below applied in that order, one pipeline at
a time.
Descriptors of different pipelines have no effect on each other.

A descriptor's set in the exchange table is the XOR of the eight bytes of
its exchange key. Its set in the command table is the command identifier's
low byte XOR the six bytes of {initiator ID, SQ ID, command identifier
[15:8]}. The pipeline of a descriptor is LINK_MAP's field for its link at
the time the descriptor passes the slot stage.

Command
~~~~~~~

A command looks up its exchange key and its command key among the valid
entries of their sets, as the tables stand before the command.

#. If the exchange key does not match and both exchange ways are valid,
   or the command key does not match and both command ways are valid, the
   command is not tracked and one overflow record is sent with a bit for
   each full table. An exchange entry that matches the exchange key is
   removed, without a record, because its OX_ID now belongs to a command
   that is not tracked. Apart from the removal of that exchange's command
   entry (see below), nothing else changes.
#. Otherwise the command is tracked. If either key matched, one conflict
   record is sent, with a bit for each table that matched. The matching
   exchange entry is replaced by the new exchange. In the command table
   the new entry takes a free way if there is one, and a matching entry is
   then removed; with no free way it replaces the matching entry.
#. The new exchange records the link, the time, the expected length, zero
   transferred bytes and the command's entry, and the new command entry
   points at the exchange.

The way that an entry takes is not visible at the ports. A set never holds
two valid entries with one key.

A replaced exchange, and one removed by an overflowing command, sends no
record. When its pairing holds (see below), its command entry is removed in
the same step, before the command's own command entry is written, so its
command identifier and its way are free for every later command of the
pipeline. The old entry gives the command a conflict on the command table
when it holds the command's key. When it lies in the command's set and
does not hold the key, release 1.0 counts it as an occupied way, because
the command's lookups are made before the removal. Release 1.1 counts it
as a free way, so a command whose set holds only that entry and one other
entry without its key is tracked and sends a conflict record with the
exchange bit alone. An entry of the set that holds
the command's key is still the one that the command replaces.

The block frees the old entry some cycles after the step (see Ordering and
throughput), but no record or counter depends on that time. A later
command at any distance has the outcome of these rules.

XFER_RDY, data, response and ABTS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Such an IU looks up its exchange key. If no valid entry matches, the IU
counts in MISS_COUNT of its link. If one matches, the IU takes effect only
when the exchange's pairing holds, that is, when its command entry is valid
and still points at that exchange, as written by the command that opened
it. Otherwise the pairing is broken (a later command reused the command
key) and the IU counts in STALE_COUNT of its link. No record is sent for a
miss or a broken pairing.

A response or an ABTS of a paired exchange sends its record and removes
both the exchange entry and its command entry.

Aging
~~~~~

Each pipeline checks one exchange entry every 16 cycles, in a sweep over
all 512 entries. An entry that is valid, whose link's AGE_THRESHOLD is not
0 and whose age in time base ticks exceeds that threshold (unsigned, on 40
bits) is reported as lost and removed, and its command entry is removed
when the pairing holds. While the time base is in reset, no entry is
reported. A pipeline takes its aging slot in every 16-cycle window, also
while it stalls, and keeps its last free record credit for the slot while
the slot is due. A slot is skipped only when none of the pipeline's record
credits is free in any cycle of its window, which happens only while
``ev_ready`` holds records back, and its entry is then checked again one
sweep (8,192 cycles) later. An
exchange is therefore reported within 8,192 x (n + 1) cycles after it
passes its threshold, where n is the number of its entry's slots skipped
in this way. The order of a lost record against the records of other
descriptors of the same exchange in flight is free, but exactly one of the
lost record and the closing record is sent.

Limitations
~~~~~~~~~~~

In release 1.0, a command whose exchange key matches a valid exchange is
not tracked when its command set holds two valid entries and neither has
its key, even if one of them is the matched exchange's own command entry.
The command sends an overflow record with the command bit and no conflict
record, the matched exchange and its command entry are removed, and the
command's later IUs count as misses. The rule is kept because the command
decides from its lookups alone, and taking the removal into account would
place the command's outcome on the update path that must close in one
cycle. Release 1.1 removes this limitation.

In releases 1.1 and 1.2 the same outcome remains for one case. A command
on the exchange key of a command that has just taken over an entry of its
full command set in place, one or two cycles behind it in the same
pipeline, overflows with the command bit where the rules above track it
and send a conflict record with the exchange bit. The derivative (releases
1.3 and 1.4) and the release 1.5 builds follow the rules, and BLOCK_INFO
tells the builds apart (see Builds).

In every build, a pipeline does not keep one descriptor per cycle less one
in 16, nor the latency bound of 13 cycles, under frame-interleaved traffic
whose turn order groups the exchanges of one context way. A new exchange
whose set has both ways free takes the way opposite to the one that the
previous such exchange of its pipeline took, so serving every second
exchange in opening order, such as the even openings and then the odd,
reads one way in every cycle. Each context way is a single-port memory, so
the dirty context words of a way read in every cycle cannot be written
back, and the context cache stops the pipeline. A run of n IUs that miss
the context cache on one way is taken at no more than n/(2n - 16)
descriptors a cycle, which tends to 1/2 for long runs. This is a miss
against the requirement. Served in opening order, the exchanges keep the
rate and the bound.

The generation that pairs an exchange with its command entry has seven
bits. A pairing broken by a command reuse is taken as intact if, after
exactly a multiple of 128 further commands of the same pipeline, a
command entry pointing at the same exchange entry is written again. The
reference model does not model this alias.

Ordering and throughput
-----------------------

Records of one source leave in the order in which their causes were
processed. Records of different sources are interleaved in a round-robin
order that is free. Within one transfer, record 0 is older than record 1
when both come from one source.

A pipeline accepts one descriptor per cycle except in one cycle of every
16, which it uses for aging: the first cycle of its window in which no
descriptor waits for it, or the window's last cycle. A slot that carries
links of several pipelines, or several slots that share a pipeline, are
served round-robin. The IUs of an open exchange back to back are accepted
without a stall. A pipeline also stops accepting:

* while its record FIFO could not take every record that its descriptors
  in flight may send (eight credits, each out for about 11 cycles, so a
  pipeline that sends a record for every descriptor runs at no more than
  8 in 11),
* while its context cache has fewer free or clean words than the
  descriptors in flight that may need one, which frame-interleaved traffic
  brings about where it groups the exchanges of one context way (see
  Limitations),
* while its command write queue has no room for a takeover by every
  command in flight,
* while its cleanup queue of eight entries has no room for the old command
  entry of every command in flight, which needs at least four old entries
  waiting at once,
* while it holds a command whose exchange set is full but may be freed by
  an older descriptor or aging check in flight.

A set counts as full for the last rule when its valid entries and the ways
taken by older commands in flight leave no free way, so a command can also
be held behind an older command of its set that replaces an entry,
including one on its own exchange key.

The old command entry of a command that replaces or removes an exchange is
freed in a cycle in which the pipeline takes neither a descriptor nor its
aging slot, because no descriptor waits or the waiting one is stopped by
one of the first four rules above. Old entries are freed in order. While
one waits, the pipeline also gives up the ninth cycle of every window to
it. An old entry that a later command has already rewritten or removed is
dropped without such a cycle, but it still counts for the cleanup queue
rule and for the ninth cycle, so a ninth cycle can pass unused. Traffic in
which no command reuses the exchange key of a valid exchange never gives
up a cycle in this way. A pipeline that receives only commands, each
replacing an exchange, runs at about 15 in 32, with one cycle for each
command, one for each old entry and the aging cycle of each window.

An old entry is freed at most 141 cycles after the accept edge of its
command, plus the cycles that the command waited for its pipeline. This
time is not visible at the ports, since no record or counter depends on
it, and the bound serves checks inside the block.

Latency from the accept edge of a descriptor to the edge at which its
record is transferred is at most 13 cycles when ``ev_ready`` is high, no
other record waits, no descriptor of another slot waits for the same
pipeline, no earlier descriptor of its slot waits for another pipeline, and
the pipeline has a record credit free. Three exceptions take longer, and
their bounds below hold under the same conditions. A command held by the
cleanup queue rule is the first. It may take up to 20 cycles, and this
happens only when four or more commands of its pipeline replaced or removed
an exchange within the last 134 cycles.

A command held by the hold rule is the second exception. It waits until the
older descriptors and aging checks that may free a way of its set retire,
at most five cycles, so its record comes at most 19 cycles after its accept
edge. An aging check of the set that the pipeline takes during a hold
extends it in the same way and adds up to six cycles to every bound of this
paragraph. Commands of the same set right behind the held one wait in the
pipeline's input during the hold. Each is then held behind the command
ahead of it for one cycle at most, or until that command retires where it
may replace an entry of the set, goes into a full command set without
overflowing on the exchange table, or, in the derivative, entered a full
set at once. Where none is held longer than one cycle, the n-th command of
such a run, the held one counted first, comes at most 19 cycles after its
accept edge for n of 1 or 2 and 17 + n cycles for n of 3 or 4, and no
command of the run waits longer than 21 cycles. Each command that holds the
next one until it retires adds up to four cycles to the bound of every
command behind it. Each aging or cleanup slot beyond the first that the
pipeline takes during the run adds one cycle to these bounds. No command of
such a run takes longer than 37 cycles, plus one for each aging or cleanup
slot that its pipeline takes meanwhile. Any other descriptor that waits
behind held commands is delayed with them, and its record comes at most two
cycles after the bound of the last of them. This holds in release 1.1 and
the derivative alike.

A command whose command set is full when it reaches its pipeline, such as a
takeover in place, decides late and holds a word of the command write queue
until an idle command way takes the word. Commands that follow each other
with no gap leave no way idle, so the command write queue rule can stop
the pipeline for up to three cycles at a time. This contention for the
command table's one write port is the third exception, in release 1.1 and
the derivative alike. It covers every command that reaches its pipeline
while an earlier command into a full command set is in flight or a word of
one still waits in the command write queue, however long ago that command
was accepted. Such a command's record is transferred at most 19 cycles
after its accept edge. Where m commands into full command sets come back
to back with the queue empty before them, the command itself and those
ahead of it in the run counted, the bound is 11 + m cycles for m of 3 or
more and 13 cycles for m of 2 or fewer. With no such command in flight and
no such word waiting, the bound of 13 cycles stands.

A wait for the context cache has no bound. A descriptor accepted while its
pipeline waits for the context cache is delayed by that wait, beyond the
bounds above. The wait occurs where frame-interleaved traffic groups the
exchanges of one context way, and it is a miss against the requirement
(see Limitations).

Clocks and resets
-----------------

``core_clk`` and ``ts_clk`` are asynchronous. The time base counts
``ts_clk`` cycles on 64 bits and is carried to the core domain as a Gray
code. The core time lags the time base by up to four core cycles plus one
``ts_clk`` cycle.

.. table:: Resets

   =========== ================== ======================================================
   reset       minimum length     effect
   =========== ================== ======================================================
   core_rst_n  16 core_clk cycles tables emptied, FIFOs emptied, registers to reset values, core time kept
   ts_rst_n    4 ts_clk cycles    time base restarts at 0, core time holds then continues
   =========== ================== ======================================================

Both resets are asynchronous at the pins and are synchronized in their own
domains, so they act two to three cycles of their clock after the pin
falls and end two to three cycles after it rises.

At power-up both resets must be asserted together, with both clocks
running, for at least 8 ``ts_clk`` cycles. The core time has no reset of
its own, because a core reset alone must keep it, and it is cleared only
while the core domain is in reset and the time base is stopped. After
power-up either reset may be asserted alone.

While the core domain is in reset, ``desc_ready`` and ``ev_valid`` are low,
so no port accepts or offers a transfer. They may rise in the first cycle
after the reset ends. Records waiting at the port when the reset starts are
lost with it.

A reset of the time base alone loses no exchange. The core time stops
while the time base is in reset and continues from the value it held
when the time base runs again, so open exchanges keep their ages, and no
aging report is made while it is stopped. Each restart increments a
restart count, and a record of an exchange opened before a restart has
its restart bit set. The restart count has two bits, so four restarts
during one exchange leave the bit clear.

Scan
----

In mode ``shift`` (``scan_mode`` and ``scan_en`` high) the 16 chains shift
from ``scan_in[i]`` to ``scan_out[i]`` at 100 MHz on both clocks. In
function ``scan_out`` is undefined.

Four-pipeline derivative
------------------------

The four-pipeline derivative is the release 1.1 function built with
``NUM_PIPES`` = 4, each lookup pipeline hardened once as the block
``exa_pipe`` and placed four times. The ports of ``kasai_exa``, their
timing and the south edge order are those of the released builds.
BLOCK_INFO reads 4 in bits 3:0 and version 2 in bits 15:8, and LINK_MAP
resets to ``0x0000FA50``.

The block is instantiated without a parameter override, with
``FIFO_DEPTH`` at its default of 8, which is the merger's depth. It keeps
the port names of the released pipeline and adds the ports below.

.. table:: Ports that ``exa_pipe`` adds in the derivative

   ========== ===== ===== ==============================================================
   port       dir   width function
   ========== ===== ===== ==============================================================
   pipe_id    in    3     pipeline number, tied at the top, the source field of its records
   scan_in    in    4     scan chain inputs, driven by top ``scan_in[4b+3:4b]``, not read in the RTL
   scan_out   out   4     scan chain outputs, tied to 0 in the RTL, drive top ``scan_out[4b+3:4b]``
   ========== ===== ===== ==============================================================

In mode ``shift`` chain ``k = 4b + i`` of the top runs from ``scan_in[k]``
through chain ``i`` of pipeline ``b`` and then through a segment of the
top's flops to ``scan_out[k]``. Chain 0 ends on the ``ts_clk`` flops. In
function the top's ``scan_out`` is undefined.

.. table:: Scan chains of the derivative

   ============ ================ ========== ============== ==========================
   chains       block chain      in block   top segment    ``scan_out`` after n shifts
   ============ ================ ========== ============== ==========================
   0, 4, 8, 12  0 of block b     1,791      703            n = 2,494, as shifted in
   1, 5, 9      1 of block b     1,791      703            n = 2,494, as shifted in
   13           1 of block 3     1,791      702            n = 2,493, inverted
   2, 6, 10     2 of block b     1,790      703            n = 2,493, inverted
   3, 7, 11     3 of block b     1,790      703            n = 2,493, inverted
   14           2 of block 3     1,790      702            n = 2,492, as shifted in
   15           3 of block 3     1,790      702            n = 2,492, as shifted in
   ============ ================ ========== ============== ==========================

The lengths and polarities are those of the routed top that the
scan-shift check ran on before release 1.3 (``make quad-scan-shift``). They follow the layout, and the hand-off lists
them again for each build.

Every input of the block except ``clk`` and ``scan_en`` enters a
register, every output but ``scan_out`` leaves a register, and no path runs from an input to an output.
``age_window_start`` and ``age_position`` therefore come one cycle before
the window that they start.

Three rules of section Ordering and throughput differ in the derivative.
They change only when a pipeline stops accepting. The outcome of every
descriptor, and every record and counter, is that of release 1.1, apart
from the case after the list.

* A command whose exchange set is full, and which only a response, ABTS
  or aging check in flight may free, is not held. It enters at once and
  takes the freed way, or overflows if none is freed. A command is held
  only while an older command of its set in flight may free a way, or
  while another command that entered in this way is in flight or its key
  is not yet written. It waits at most six cycles, which is the second
  latency exception of that section in the derivative, with the same
  bounds for the held command and its run.
* A record credit is out for about 10 cycles, so a pipeline that sends a
  record for every descriptor runs at 8 in 10.
* An aging check takes a record credit only while an AGE_THRESHOLD is not
  0 and the time base runs, and it is never skipped otherwise.

A command on the new exchange key of the command right ahead of it in its
pipeline, where that command took over an entry of their full command set,
gets the conflict record with the exchange bit alone that section Command
requires, while release 1.1 sends an overflow record with the command bit.

South edge pin order
--------------------

The pin script reads this table. Pins are placed west to east in the
order of the rows, and within a row from the first bit to the last.

.. table:: South edge, west to east
   :name: south-pin-order

   ===== ============ ========= ========
   group port         first bit last bit
   ===== ============ ========= ========
   0     desc_data    0         255
   0     desc_valid   0         0
   0     desc_ready   0         0
   1     desc_data    256       511
   1     desc_valid   1         1
   1     desc_ready   1         1
   2     desc_data    512       767
   2     desc_valid   2         2
   2     desc_ready   2         2
   3     desc_data    768       1023
   3     desc_valid   3         3
   3     desc_ready   3         3
   4     ev_data      0         127
   5     ev_data      128       255
   6     ev_valid     0         1
   6     ev_ready     0         0
   ===== ============ ========= ========
