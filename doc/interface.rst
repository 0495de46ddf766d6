Interface
=========

Pimento-PCE has one clock, ``clk``, and one reset, ``rst_n``. Every port of
``pimento_pce`` is sampled or driven on the rising edge of ``clk``. Keys enter
on the west edge over a credit link, results leave on the east edge with
valid and ready, and the test ports are on the south edge. The hardened
partition ``pce_bank`` is placed four times (``u_bank0`` to ``u_bank3``) and
talks to the top over the request and return ports described below. The
sizing parameter ``WAYS`` is 4 and comes from ``rtl/pce_defs.vh``.

Top-level ports
---------------

=====================  ====  =====  ==========================================
Port                   Dir   Width  Function
=====================  ====  =====  ==========================================
``clk``                in    1      clock, 1.0 GHz in ``func`` and ``bist``,
                                    100 MHz in ``shift``
``rst_n``              in    1      reset, active low, asynchronous to the
                                    design and synchronized inside it
``key_valid``          in    4      one per lane, a key is offered this cycle
``key_data``           in    512    lane *i* in bits 128\ *i*\ +127 to
                                    128\ *i*
``key_credit``         out   4      one pulse per credit returned to the
                                    parser, one per lane
``res_valid``          out   4      one per lane, ``res_data`` holds a result
``res_ready``          in    4      one per lane, the result is taken when
                                    ``res_valid`` and ``res_ready`` are both
                                    high at an edge
``res_data``           out   192    lane *i* in bits 48\ *i*\ +47 to 48\ *i*
``test_mode``          in    1      scan test mode, static in each mode
``test_scan_enable``   in    1      scan shift enable, static in each mode
``test_bist_mode``     in    1      memory BIST mode, static in each mode
``test_scan_in``       in    4      scan chain inputs
``test_scan_out``      out   4      scan chain outputs
``test_bist_start``    in    1      starts the memory BIST march
``test_bist_done``     out   1      the march has ended
``test_bist_fail``     out   52     one fail flag per macro
=====================  ====  =====  ==========================================

Key format
----------

A key is 128 bits. Bits 127 to 124 are its type. Type ``4'hF`` marks a
configuration packet, and every other type is a lookup. Bits 13 to 0 are the
tag, which is returned unchanged in the key's result. The other bits (the
5-tuple and metadata) have no fixed meaning to the classifier, because rules
compare every bit of the key.

Rules and matching
------------------

A rule has a 128-bit value, a 128-bit mask and a 32-bit word. A mask bit of 1
means that the key bit is compared. A key matches a rule when
``((key ^ value) & mask) == 0``. The word is the action and the original rule
number, and it is returned as the result word of a match. Its layout is
software's own.

Rules are stored in four banks of 256 buckets with ``WAYS`` ways each. Two
configured key bit positions select the bank and eight more select the bucket
within it:

- bank = ``{key[bank_position[1]], key[bank_position[0]]}``
- bucket bit *k* = ``key[bucket_position[bank][k]]``, for *k* from 0 to 7

A key is compared with every way of its one bucket, and with the rule cache.
Software must keep the stored rules disjoint, so that no key matches more
than one of them (rules that overlap are split before loading, as described in
*PC-DUOS+: A TCAM Architecture for Packet Classifiers* and in *High
Performance Parallel Scalable Packet Classification Architecture with Popular
Rule Caching*, section II.E). Every stored rule must also compare every
bank-select and bucket bit of the positions in force, with the value of those
bits equal to its own location. A rule that leaves some of those bits free in
software's table is stored as one copy in each bucket that it covers, each
copy with those bits set to its own location. A cached rule then matches only
keys that its own bucket would be asked about, and copies in the cache are
disjoint as well. The classifier does not check either rule, and the result
of a key that matches two cached entries is the OR of their words. A position
write therefore needs the stored rules rewritten for the new positions.

Reset writes a never-matching entry into every way of every bucket. Its value
and mask are both ``{4'hF, 124'b0}``, so it can only match a key of type
``4'hF``, and such keys are never looked up. Its word is 0. A deleted rule is
the same entry.

Results
-------

A result is 48 bits, ``{kind[1:0], tag[13:0], word[31:0]}``.

=====  =================  =================================================
Kind   Name               Word
=====  =================  =================================================
0      no match           0
1      match              the word of the matching rule
2      configuration      the answer of the packet (see Configuration
       answer             packets)
3      error              1: configuration packet on lane 1, 2 or 3.
                          2: unknown opcode.
                          3: way, part or register address out of range.
=====  =================  =================================================

Every key that is accepted gets exactly one result, on its own lane, and each
lane's results leave in the order in which its keys were accepted. Results of
different lanes are independent.

Key credit link
---------------

Each lane has an eight-entry input FIFO, and the parser holds one credit per
free entry. The parser may drive ``key_valid[i]`` high in a cycle only while it
holds a credit for lane *i*, and uses one credit for each key it sends. Each
pulse of ``key_credit[i]`` returns one credit. A lane returns a credit when a
key leaves its input FIFO for the lookup stage.

The parser clears its credit count while ``rst_n`` is low. After reset the
lanes return their eight initial credits in eight consecutive cycles. Counting
the first rising edge of ``clk`` at which ``rst_n`` is high as edge 1, the
first pulse of ``key_credit`` is driven from edge 8 or from edge 9, depending on
how the reset synchronizer resolves. A parser that leaves reset up to four
cycles after ``rst_n`` rises therefore sees every initial credit. A credit
counts from the edge from which its pulse is driven, so a key sampled at that
edge or later uses it.

A key that arrives while its lane is owed no credit (the parser has used all
that the lane returned) is dropped. It gets no result, and the lane's
dropped-key counter increments (register ``0x10`` + *i*, saturating at
``16'hFFFF``).

Result port
-----------

``res_valid[i]`` stays high, with ``res_data`` unchanged, until the result is
taken. ``res_ready[i]`` can be held low for any time. ``res_data`` of a lane is 0
while its ``res_valid`` is low. The output stage has a skid buffer, so
``res_ready`` reaches only the output stage's own registers and never the
reorder buffer.

Latency
-------

Counting the rising edge of ``clk`` at which a key is sampled on ``key_valid``
and ``key_data`` as edge 0, and with its result taken at once, ``res_valid`` of
that key's result rises after edge 5 for a cache hit and after edge 11 for a
miss that meets no other request at its bank. A register read and every refused
packet are answered by the top, after edge 5 like a hit. A position write is
answered after edge 6 at the earliest, once its wait has ended. A commit or
delete is answered after edge 12 at the earliest, because it spends at least one
cycle in lane 0's lookup register for its drain. Of a miss's 11
cycles, four run from the request registers (edge 4) to the top's return
register (edge 8). The first ``key_credit`` pulse for a key is driven from edge
2, when the key leaves the input FIFO for the lookup stage, when that stage is
free.

Performance
-----------

Each lane accepts one key per cycle when its results are taken. A hit leaves
no bank work, so four lanes that hit sustain four lookups per cycle. Each bank
grants one request in every cycle in which a request waits for it, so a bank
completes one lookup per cycle under any conflict, including from one lane
alone.

Rule cache
----------

The rule cache holds four entries shared by the four lanes. Each entry holds a
rule and its location (bank, bucket and way). A lookup that matches a valid
entry is a hit and gets that entry's word. A miss is sent to its bank, and the
returned rule of a match is inserted into the cache. A returned rule whose
location is already cached refreshes that entry and replaces nothing. Any
other returned match replaces the least recently used entry, preferring an
invalid entry. A result of no match inserts nothing.

The returned rules of one cycle choose their entries from the LRU order held
at the start of that cycle. The refreshes of the cycle are found first, among
the entries that the cycle does not clear. Each insertion then takes, banks 0
to 3 in turn, the least recently used entry (an invalid one first) that no
refresh or earlier insertion of the cycle takes, so four returns in one cycle
replace four different entries. A hit updates the order one cycle after its
lookup, because the hit is registered first. Within the update of one cycle,
the registered hits come first, lanes 0 to 3 in turn, then the refreshes and
insertions, banks 0 to 3 in turn. Each makes its entry the most recently used.
A registered hit whose entry was replaced or cleared in its lookup cycle is
dropped, and one whose entry was refreshed is kept. The order only decides
which rule is replaced, never the result of a key.

Any configuration answer that returns from a bank invalidates the cache in the
cycle in which it arrives in the top's return register, and every entry held
before that cycle is cleared. Because each bank returns in grant order, no
rule that was read before a write can be inserted after that write's
invalidation. Rules returned by other banks in the cycle of an invalidation
are inserted after it.

A commit or delete reaches its bank only after a drain. From the edge at which
the write enters lane 0's lookup register no lane loads its lookup register,
and the write waits there until every lookup that has passed the lookup stage
on any lane has its result in its reorder buffer. The cache is cleared at the
edge at which the write then enters lane 0's miss register, and the lanes load
keys again from that edge. A rewritten or deleted rule therefore hits no
compare from that edge on, two edges before the bank grants the write. Keys
loaded after the clear are compared with entries inserted after it and, when
they miss, are granted after the write, so no rule that the bank read before
the write is inserted after the clear.

An invalidation clears the entries at the edge that ends its cycle, so a
compare in that cycle still sees the entries that it clears and can hit them.
No lane compares in the cycle of the clear that precedes a rule write or
follows a position write, and every entry that a rule write's answer clears
was read after the write.

Answers made in the top, other than a position write's, leave the cache as it
is.

Configuration packets
---------------------

Configuration packets are keys of type ``4'hF``, accepted on lane 0 only. On
lanes 1 to 3 they get an error result (word 1) and change nothing. Every
configuration packet on lane 0 gets exactly one result on lane 0, in key order.
Lane 0 starts no lookup behind a configuration packet until that packet's
answer has been written into its reorder buffer.

==========  ====================================================
Bits        Field
==========  ====================================================
127:124     type, ``4'hF``
123:120     opcode
119:118     bank
117:110     bucket
109:107     way
106:78      reserved, must be 0, ignored
77:14       payload (64 bits)
13:0        tag
==========  ====================================================

Fields and payload bits that an opcode does not name are ignored.

======  ================  ==================================================
Opcode  Name              Action and answer word
======  ================  ==================================================
1       value low         payload is staged as value[63:0] of the way in
                          the bank. Answer word 1.
2       value high        payload is staged as value[127:64]. Answer word 2.
3       mask low          payload is staged as mask[63:0]. Answer word 3.
4       mask high         payload is staged as mask[127:64]. Answer word 4.
5       commit            the staged value and mask of the way, and
                          payload[31:0] as the word, are written into the
                          way at the bucket. Answer word 5.
6       read rule         payload[3:0] selects part *p* of the rule at the
                          bank, bucket and way. Parts 0 to 3 are
                          value[32p+31:32p], 4 to 7 are
                          mask[32(p-4)+31:32(p-4)], and 8 is the word. The
                          answer word is that part.
7       delete            the never-matching entry is written into the way
                          at the bucket. Answer word 7.
8       bucket positions  payload[55:0] holds the eight bucket positions of
                          the bank, position *k* in bits 7\ *k*\ +6 to
                          7\ *k*. Answer word 8.
9       bank positions    payload[13:0] holds the two bank-select
                          positions, position *k* in bits 7\ *k*\ +6 to
                          7\ *k*. Answer word 9.
10      read register     payload[7:0] is the register address. The answer
                          word is the register.
other   none              error result, word 2
======  ================  ==================================================

Opcodes 1 to 7 are carried to the bank in the bank field as ordinary requests,
staged in that way's write data registers and answered by the bank through the
return path. A commit or delete first waits in lane 0's lookup register, with
every lane stopped, until each lookup past the lookup stage has its result (see
Rule cache). Staged halves stay until a later staging packet or a delete of
that way overwrites them, so a commit writes whatever was staged last for that
way. A delete loads the way's staged value and mask with the never-matching
entry and writes it, and reset loads them with the same entry. A commit or
delete writes the value, mask and word macros of the way in one cycle. A way
field of ``WAYS`` or more in opcodes 1 to 7, a part above 8 and an unknown
register address give an error result (word 3) and change nothing.

Opcodes 8 to 10 are handled in the top. A position write (8 or 9) first stops
every lane from starting a lookup and waits until every lookup that has passed
the lookup stage on any lane has its result in its reorder buffer. Then it
changes the positions, invalidates the rule cache and answers. Without the
wait, a miss issued with the old positions could return after the
invalidation and cache a rule under the old mapping.

=========  ============================================  ===============
Address    Register                                      Reset value
=========  ============================================  ===============
0x00+2b    bank *b* bucket positions 0 to 3, position     positions 16 to
           *k* in bits 7\ *k*\ +6 to 7\ *k*                19
0x01+2b    bank *b* bucket positions 4 to 7, position     positions 20 to
           *k*\ +4 in bits 7\ *k*\ +6 to 7\ *k*            23
0x08       bank-select positions, position *k* in bits   14 and 15
           7\ *k*\ +6 to 7\ *k*
0x10+i     lane *i* dropped-key counter, bits 15:0       0
=========  ============================================  ===============

Requests that meet
------------------

============================================  ==============================
Case                                          Outcome
============================================  ==============================
A lookup and a rule write (commit or          A key that enters its lookup
delete) to the same bucket                    register no later than the
                                              edge at which the write
                                              enters lane 0's gets the old
                                              rule, and every later key
                                              gets the new one, so each
                                              lane's keys see the write in
                                              key order. No lane loads a
                                              key between the two groups
                                              (see Rule cache). Every key
                                              accepted after the write's
                                              answer has been taken from
                                              the result port sees the new
                                              rule set.
A hit and a returned rule in one cycle        Returns choose their entries
                                              from the order held at the
                                              start of the cycle, and the
                                              hit moves its entry one cycle
                                              later, as above.
Two returns of one cached location            The second refreshes the
                                              entry, nothing is replaced.
Several lanes' requests to one bank in one    One is granted. The others
cycle                                         wait in their lanes' buffers.
                                              A lane's waiting head request
                                              is granted before any request
                                              that becomes a head later.
                                              Heads that start waiting in
                                              one cycle are ordered
                                              round-robin from the lane
                                              after the one just granted,
                                              so that lane goes last. A head
                                              request therefore waits for at
                                              most three grants to other
                                              lanes.
Up to four returns and a hit finish for one   All are written into the
lane in one cycle                             lane's reorder buffer, and its
                                              results still leave in key
                                              order.
A reorder slot read and written in one cycle  The output takes the word that
                                              is written, with no cycle
                                              lost.
A reorder slot whose word the output took     The slot is reserved again
from the write queue                          only after that word has left
                                              the write queue, so the queue
                                              never holds two words of one
                                              slot.
A configuration packet on lane 1, 2 or 3      Error result (word 1) in key
                                              order, nothing changes.
A key that arrives with no credit owed        Dropped, counted, no result.
A position write while lookups are past the   The write waits until each
lookup stage                                  has its result in its reorder
                                              buffer.
A position write while another lane holds a   The key completes under the
key in its lookup stage, or loads one in the  positions before the write,
cycle the write reaches its own               and the write waits for its
                                              result. The order of keys on
                                              other lanes against the write
                                              is otherwise free.
============================================  ==============================

Partition ports
---------------

``pce_bank`` has all pins on its west edge. Its ``rst_n`` is a synchronous,
registered reset from the top.

======================  ====  =====  =========================================
Port                    Dir   Width  Function
======================  ====  =====  =========================================
``clk``                 in    1      clock
``rst_n``               in    1      synchronous reset, active low
``req_valid``           in    4      one per lane
``req_key``             in    512    lane *i* in bits 128\ *i*\ +127 to 128\ *i*
``req_index``           in    32     bucket, lane *i* in bits 8\ *i*\ +7 to 8\ *i*
``req_slot``            in    20     reorder slot, lane *i* in bits 5\ *i*\ +4
                                     to 5\ *i*
``req_credit``          out   4      one pulse per grant, one per lane
``ret_valid``           out   1      a return this cycle
``ret_lane``            out   2      lane of the request
``ret_slot``            out   5      reorder slot of the request
``ret_kind``            out   2      result kind
``ret_tag``             out   14     tag of the request's key
``ret_bucket``          out   8      bucket of the request
``ret_way``             out   3      way that matched, or the packet's way
``ret_rule``            out   288    ``{value, mask, word}``
``test_mode``           in    1      as at the top, buffered, not registered
``test_scan_enable``    in    1      as at the top, buffered, not registered
``test_bist_mode``      in    1      as at the top, buffered, not registered
``test_bist_start``     in    1      from the top's BIST controller
``test_scan_in``        in    4      scan chain inputs
``test_scan_out``       out   4      scan chain outputs
``test_bist_done``      out   1      this bank's march has ended
``test_bist_fail``      out   12     bit 3\ *w* value, 3\ *w*\ +1 mask,
                                     3\ *w*\ +2 word macro of way *w*
======================  ====  =====  =========================================

Request and return timing
-------------------------

The top's request registers load a request at edge *t*, so ``req_valid[i]``,
``req_key``, ``req_index`` and ``req_slot`` of lane *i* are stable from edge *t*
to edge *t*\ +1. The bank reads ``req_key``, ``req_index`` and ``req_slot`` of
lane *i* only while ``req_valid[i]`` is high, and the top may change them in
any other cycle. The top sends a request only while it holds a credit for
that bank and lane. At edge *t*\ +1 the bank either grants the request, and
its way input registers load the index, or stores it in the lane's
three-entry buffer. The bank grants exactly one waiting request in every cycle
in which one waits, and ``req_credit[i]`` is high for the one cycle after each
grant of lane *i*. The top counts it at edge *t*\ +2, so a request at *t*\ +3
can use it. With three credits, one lane alone keeps a bank busy.

The macros sample at edge *t*\ +2 and their read data is registered at edge
*t*\ +3, where the ternary compare of each way registers its hit bit. From
edge *t*\ +3 to *t*\ +4 the bank drives ``ret_*`` for the request granted at
edge *t*\ +1, and the top registers them at edge *t*\ +4. Returns leave in
grant order, one per cycle at most. For a lookup, ``ret_kind`` is match or no
match, ``ret_way`` is the way that matched, and ``ret_rule`` is that way's rule
(0 and 0 for no match). For a configuration packet, ``ret_kind`` is
configuration answer, ``ret_way`` is the packet's way, and ``ret_rule`` is the
rule read at the packet's bucket and way, before any write by the same packet.
``ret_tag`` is bits 13 to 0 of the request's key and ``ret_bucket`` its index.
The other ``ret_*`` outputs are 0 while ``ret_valid`` is low.

After its reset ends, a bank writes the never-matching entry into every bucket
(all ways at once, 256 cycles), then drives ``req_credit`` to ``4'b1111`` for
three cycles. While ``test_bist_mode`` is high it does neither, and it grants
nothing.

Reset
-----

There is one clock domain and one reset. ``rst_n`` is synchronized by two
flip-flops and distributed as registered synchronous resets to the lanes and
to each bank. ``rst_n`` must be low for at least 16 cycles of ``clk``.

From the fourth rising edge of ``clk`` after ``rst_n`` falls until reset ends,
``key_credit`` and ``res_valid`` are low, and keys are ignored. Counting edges
as in Key credit link, keys sampled up to edge 2 after ``rst_n`` rises are
ignored (up to edge 3 when the first credit pulse is driven from edge 9), and
from the next edge a key with no credit owed is dropped and counted. Reset
empties every FIFO, pipeline stage, request buffer, reorder buffer and the rule
cache, restores the default key bit positions, and clears the dropped-key
counters. After reset, each bank writes the never-matching entry into all ways
of its 256 buckets (256 cycles), and then returns three credits to every lane
on ``req_credit``. Keys accepted before then wait in the lanes.

``test_mode``, ``test_scan_enable`` and ``test_bist_mode`` change only while
``rst_n`` is low. ``rst_n`` must stay low for at least eight cycles after they
return to 0, because the reset registers hold shift data until then.

Memory BIST
-----------

BIST runs only while ``test_bist_mode`` is high. It is started in this
order:

#. Hold ``rst_n`` low and set ``test_bist_mode``.
#. Release ``rst_n`` and wait at least 16 cycles.
#. Drive ``test_bist_start`` high for at least one cycle.

Every macro then runs March C- (10 operations a word) in parallel.
``test_bist_done`` is low from reset until the march ends. It rises less than
6,000 cycles after ``test_bist_start`` and stays high until reset. From then on
``test_bist_fail`` is valid, and a bit is 1 when its macro read a wrong value.
While ``test_bist_mode`` is high, ``key_credit`` and ``res_valid`` are low,
keys are ignored and no lane issues a request. After BIST, the macros hold test
patterns, so a reset (which reloads the never-matching entries) must follow
before functional use.

======================  =========================================================
Fail bit                Macro
======================  =========================================================
12\ *b*\ +3\ *w*        ``u_bank``\ *b*, way *w*, value macro (256x128)
12\ *b*\ +3\ *w*\ +1    ``u_bank``\ *b*, way *w*, mask macro (256x128)
12\ *b*\ +3\ *w*\ +2    ``u_bank``\ *b*, way *w*, word macro (256x32)
48\ +\ *i*              lane *i* reorder macro (32x46)
======================  =========================================================

The fail bus is 12 x ``WAYS`` + 4 bits wide at the top and 3 x ``WAYS`` bits
in each bank.

Scan
----

In ``shift`` mode (``test_mode`` and ``test_scan_enable`` high, ``clk`` at
100 MHz) chain *k* runs from ``test_scan_in[k]`` through the top's own segment
*k* and then chain *k* of ``u_bank0`` to ``u_bank3`` to ``test_scan_out[k]``.
While ``test_mode`` is high, ``key_credit`` and ``res_valid`` are low. In the
RTL the scan outputs are tied low, and the chains are stitched after
synthesis.
