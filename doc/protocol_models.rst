Protocol models
===============

The order in which the lanes, the rule cache, the banks and the configuration
logic exchange keys, rules and answers decides whether a key can be given a
stale rule, whether a result can be lost or doubled, and whether a credit can
leak. These rules are model-checked with two Murphi models, run with Rumur:

- ``model/pce_messages.m`` holds the messages between the parts, each
  delivered at any time after it is sent. A message that its receiver does not
  expect in its present state is an error.
- ``model/pce_pipeline.m`` holds the pipeline of Interface cycle by cycle,
  with its tables and only the stalls and bypasses that Interface and the
  Specification state. One rule of the model is one rising edge of ``clk``.

Both are at the smallest size at which requests collide: two lanes, two banks,
one bucket with one way in each bank, so that a location is a bank, and a
two-entry cache. ``make model`` generates each run with Rumur, compiles it with
``cc -O2 -mcx16`` and runs it with two verifier threads. A run fails when it
reports an error it should not, misses the error it should report, or runs
past five minutes.

Message model
-------------

Lane 0 sends lookups to bank 0, one rule write (commit) to bank 0 and one
position write. Lane 1 sends lookups to both banks. A key enters a lane's
lookup stage when the lane holds a free reorder slot, is not stopped and, on
lane 0, has no configuration packet waiting for its answer.

================================  ==================  ========================
Message                           From, to            Unexpected when
================================  ==================  ========================
request (lookup or commit)        lane, bank buffer   the lane's buffer is full
credit                            bank, lane          the lane holds all its
                                                      credits
return (rule, no match, answer)   bank, top           its slot waits for no
                                                      result, or its lane has no
                                                      request out
position write                    lane 0, config      one is already held
stop, resume                      config, lane        the lane is already
                                                      stopped, or is not
drained                           lane, config        no position write waits,
                                                      or the lane reported
                                                      already
================================  ==================  ========================

A bank grants any lane's oldest buffered request and puts the return in its
own return channel, so returns reach the top in each bank's grant order and in
any order between banks. The top inserts or refreshes a returned rule, and a
rule write's answer clears the cache. The cache's order is updated at once, so
the registered hits of the pipeline are not modelled here.

For a position write, the configuration logic sends a stop to every lane. A
lane reports drained when its lookup stage is empty and it has no key looked
up but not sent and no request out. When every lane has reported, the
positions change, the cache is cleared, the answer is written and every lane
is sent a resume.

Pipeline model
--------------

================================  ============================================
Stage or table                    Contents in the model
================================  ============================================
lookup register (L1)              key, bank, reorder slot and a reserved
                                  write-queue entry, with the bank selected
                                  with the positions before the edge at which
                                  it loads and a hit decided from the entries
                                  held before the edge
miss register (L2)                key, bank and bucket index, the index
                                  selected with the positions before the edge
lane request register (L3)        key, bank and bucket index, loaded for one
                                  cycle per request while a credit for the
                                  bank is held
bank credits                      three per lane and bank, returned by a pulse
                                  after each grant and counted one edge later
request buffers and resolver      buffered requests are granted before arriving
                                  ones, arrivals of one cycle in either order
way input, macro and read stages  granted (t+1), sampled (t+2, the rule write
                                  happens here), read (t+3)
return registers                  one per bank in the top (t+4), with
                                  insertion, refresh, invalidation and the
                                  reorder write at t+5
rule cache                        two entries with location and LRU order,
                                  victims chosen from the order before the
                                  edge, and hits registered and counted one
                                  edge later
reorder buffer                    two slots per lane, a two-entry write queue
                                  reserved at L1 and drained one word a cycle,
                                  the output reading the head slot from the
                                  queue or from the SRAM
output stage                      one register, emptied when the result port is
                                  ready
================================  ============================================

The parser is not modelled, and a key reaches the lookup register in any cycle
in which that register can take it. Lane 0 offers lookups to bank 0, one
commit to bank 0 and one position write, and lane 1 offers lookups to both
banks. The position write holds lane 0's lookup register. While it does, no
lane loads its lookup register, and it is applied at the first edge at which
every key past the lookup register of every lane has its result in the reorder
buffer. At that edge the cache is cleared and the answer is written.

The commit holds lane 0's lookup register in the same way and is released at
the first such edge, where the cache is cleared. It moves on to the miss
register at the next edge, at which the lanes load keys again. The hardware
clears the cache one edge after the release, in a cycle in which no lane
compares and no rule returns. In runs with the commit, lane 1 also offers
other keys of bank 0, which match no rule and so never hit. An other key
stands for a key that only the commit's new rule matches, because the
model's rule write replaces the bank's rule with none, as a delete does.

Properties
----------

The data checks use marks that the hardware does not have. A rule read from a
bank is marked old when a rule write to that bank happens before its answer
reaches the top. A lookup is marked as under an old mapping when its bank was
selected before a position write was applied. A rule read from a bank, and a
cache entry made from it, also carries the number of rule writes that the
bank had made before the read. A result of bank 0 keeps that number in its
reorder slot, and each lane's results are checked against it in key order as
they leave.

=====================================  ================  =====================
Property                               Kind              Models
=====================================  ================  =====================
bank credits are conserved (lane       invariant         both
credits, requests in flight and
buffered, credits returning)
no request finds its buffer full, no   assertion         both
credit or message arrives unexpected
every key past the lookup register     invariant,        pipeline
holds exactly one slot and one         assertion
write-queue entry, and every result
finds its slot waiting
one cache entry per location, and      invariant         both, LRU in the
the LRU order holds every entry once                     pipeline only
no rule read before an answered        invariant         both
write is cached
lane 0 is never given a rule older     assertion         both
than a rule write ahead of it
no lane is given a rule older than     assertion         pipeline
one given to its earlier keys
no request takes its bank and bucket   assertion         both
under two mappings
no rule under an old mapping is        invariant         both
cached
every accepted key gets its result     liveness, and     both
(the model can always drain)           Rumur's deadlock
                                       check
=====================================  ================  =====================

Results per lane leave in key order because slots are reserved at L1 in key
order and read in slot order. The model checks the rest of that argument,
which is that each result is written into the slot its key reserved, and
written once.

Decisions
---------

The models rest on the following decisions. Interface states the first two,
the fifth, the sixth and the seventh. The third and fourth are not stated
there, and an implementation that decides them otherwise is not covered by
these runs.

- A position write waits for every lookup that has passed the lookup stage,
  not only for requests already sent to a bank, and for every lookup register
  to empty. The bank of a miss is selected as its key loads into L1 and its
  bucket index at L2, so a key in a lookup register would otherwise mix two
  mappings.
- The stop of a position write holds only the lookup registers. If it also
  held the lane request registers, a miss waiting at L2 could never drain and
  the position write would wait for ever.
- A reorder slot whose word is read out of the write queue stays reserved
  until the queue has written that word into the SRAM. A slot then never has
  two words in the queue, and a late write never lands in a slot reserved
  again.
- Refreshes of one cycle are found first. Insertions then take entries in bank
  order from the order held before the cycle, each the least recently used
  entry, an invalid one first, that no refresh or earlier insertion of the
  cycle takes. Without this, a return could replace the entry that a return of
  another bank refreshes in the same cycle.
- Rules returned by other banks in the cycle of an invalidation are inserted
  after it. This is safe because a bank returns one item per cycle, so the
  answering bank returns nothing else in that cycle.
- Lane 0 loads nothing into its lookup register behind any configuration
  packet until that packet's answer is in its write queue.
- A commit or delete waits in lane 0's lookup register for the drain of a
  position write, with every lane stopped, and the cache is cleared as it
  leaves. Without the drain, a lane's key can miss and be granted after the
  write while a later key of that lane hits the replaced rule in the cache.
  Without the clear, a key loaded after the drain can still hit it.

Runs and results
----------------

``model/pce_pipeline.m`` as written holds a rule write and a position write in
one run, with result-port stalls. That run takes past the limit, so
``make model`` runs the model in three parts, the rule write without
result-port stalls. Two runs by name lie outside ``make model``. With
result-port stalls, the rule write alone (``pipeline_writes_stalls``)
explored 3,373,512 states and fired 9,783,028 rules in 669 seconds with no
error. The whole model (``pipeline_whole``) explored 9,073,204 states and
fired 27,492,428 rules in 1,942 seconds with no error. Most of that time is
its liveness proof, which runs on one thread. The figures below are from one
run of ``make model`` with two verifier threads and two runs at a time, on the
model with rule writes drained.

=====================  ==========================  =========  ==========  ======
Run                    Settings                    States     Rules       s
=====================  ==========================  =========  ==========  ======
messages               as written                  3,358,943  17,531,330  137
pipeline_lookups       no configuration packets    82,302     270,163     21
pipeline_writes        one rule write, no          775,606    1,726,858   202
                       result-port stalls
pipeline_positions     one position write          667,126    2,042,810   157
=====================  ==========================  =========  ==========  ======

All four end with no error and prove the liveness property. Each broken
variant below must stop with its error, and did.

=========================  ===============================  ==================
Run                        Change                           Error
=========================  ===============================  ==================
messages_drain_issued      the drain waits only for         bank and bucket
                           requests sent to a bank          selected under two
                                                            mappings
pipeline_drain_issued      the drain waits only for         no rule under an
                           requests sent to a bank          old mapping is
                                                            cached
pipeline_drain_lookups     the drain does not wait for the  no rule under an
                           other lanes' lookup registers    old mapping is
                                                            cached
pipeline_drain_mixed       the drain waits for nothing,     bank and bucket
                           with three reorder slots, one    selected under two
                           credit per lane and bank and no  mappings
                           rule cached
messages_drain_lanes,      the drain does not wait for      no rule under an
pipeline_drain_lanes       requests sent to a bank          old mapping is
                                                            cached
pipeline_stop_holds        the stop also holds the lane     deadlock
                           request registers
pipeline_lane0_free        lane 0 does not wait behind a    lane 0 given a rule
                           configuration packet, and a      older than its own
                           rule write is sent at once       write
pipeline_write_free        a rule write is sent at once,    lane given a rule
                           with no drain and no clear       older than one
                                                            given to its
                                                            earlier keys
pipeline_write_no_clear    a rule write waits for the       lane given a rule
                           drain, but the cache is not      older than one
                           cleared as it leaves             given to its
                                                            earlier keys
pipeline_no_invalidate     neither the release of a rule    no rule read before
                           write nor its answer clears the  an answered write
                           cache                            is cached
pipeline_wait_bound        a request may be passed by at    request waits for
                           most one grant of the other      more grants than
                           lane, and heads that start       the interface
                           waiting together go in any       allows
                           order
=========================  ===============================  ==================

What the models leave out
-------------------------

- Neither model holds the key credit link and input FIFO, reset, BIST,
  dropped keys, buckets and ways (a location is a bank), rule contents (a
  location holds a rule or none), or configuration packets on lanes 1 to 3,
  which the top answers like a hit.
- Lane 0 looks up and writes bank 0 only. Each run holds at most one rule
  write and one position write. Because lane 0 holds one configuration packet
  in flight at a time, a second one adds only a later repeat.
- The message model sends a rule write to its bank without the drain, so it
  checks lane 0 against its own write only. The order of each lane's keys
  against a rule write is checked in the pipeline model alone.
- The pipeline runs of ``make model`` never hold a rule write and a position
  write together, which only the complete run above does. The message
  model has two credits per lane and bank instead of three, because three took
  past five minutes. With two reorder slots per lane, a lane never has more
  than two requests out, so the third credit is never used in either model.
- The output stage is one register instead of a skid pair, and the cache has
  two entries instead of four.
- With two reorder slots and three credits, a lane never holds a miss in L2
  for want of a credit, so no passing run holds a key in a lookup register
  behind a stalled miss while a position write is applied. Only the broken
  ``pipeline_drain_mixed`` reaches that case, with three slots and one credit.
  The passing run with three slots and one credit had not ended after 3.26
  million states and 250 seconds, when it was stopped.

Counterexamples and their tests
-------------------------------

The position-write counterexamples show why a position write follows the
sequence of Interface, Configuration packets. In
``pipeline_drain_issued`` a lane 1 lookup loads its lookup register with its
bank one edge before the position write loads lane 0's. The key misses and
holds its bank and bucket index, both under the old positions, in L2 when the
position write, seeing no request out, is applied. The request then goes out
under the old mapping, and its rule is inserted after the cache was cleared.
``pipeline_drain_lookups`` is the same sequence with the key one stage behind,
in the lookup register when the write is applied. In ``pipeline_drain_mixed``
a lane 1 key waits in its lookup register behind a miss that has no credit
when the position write is applied, and takes its bucket index under the new
positions. In ``pipeline_drain_lanes`` a lane 0 miss is in its bank when the
position write behind it is applied, and its rule is inserted at the next
edge, after the cache was cleared.

With rules that compare the bank and bucket bits of both mappings, as
Interface, Rules and matching requires of every stored rule, a key's result is
the same under either mapping, so these faults cannot show as a wrong result
at the result port. ``tests/cases/position_drain.txt`` writes the positions
while lanes 1 to 3 look up six rules without pause, more than the cache holds,
so that misses are in flight when the positions change. It checks every
result, and a design whose stop also held the lane request registers would
hang on it.

``tests/cases/write_race.txt`` covers the rule-write runs in three parts. In
each, lane 0 commits a new rule over an old one with the same word, so that
keys matching both get the same result before and after. In the first part
lanes 1 to 3 have the old rule cached when the commit starts. In the second
they miss on the way, with four other rules keeping the cache missing, while
the commit is granted. After each answer has been taken, keys that only the
old rule matches must get no match, which fails when an old copy is cached.
In the third part lane 0 looks up right behind its own commit.

The rule-write counterexamples show why a rule write is drained and why the
cache is cleared as it leaves. In ``pipeline_write_free`` lane 0 looks up bank
0 and sends its commit at the next edge, and a lane 1 key of bank 0 loads one
edge behind the commit. That key finds the cache empty and is granted after
the commit. Lane 0's lookup, granted before the commit, returns the old rule,
which is inserted before the commit's answer clears the cache, and lane 1's
next key hits it. In ``pipeline_write_no_clear`` the old rule is cached when
the commit is released. Lane 1 then sends an other key, which is granted after
the commit, and a key of the old rule, which hits the entry in the cycle in
which the commit's answer clears it.

``pipeline_wait_bound`` checks the bound of Interface, Requests that meet,
in its two-lane form, with the order among heads that start waiting together
left free. Both lanes miss into bank 0 on two edges in a row. Lane 0's first
request is granted and lane 1's waits. At the next edge lane 1's waiting
request is granted and both second requests arrive together. If lane 1's goes
first, lane 0's second request waits for two grants, and the run stops with
its error. The resolver orders such heads round-robin from the lane after the
one just granted, so lane 1 goes last and that trace cannot occur in the
design. The model does not hold the resolver's order, so no run proves the
bound. The testbench's bank run checks it where lanes 1 to 3 keep bank 0
busy: each lone miss of lane 0 must return within three cycles of the miss
latency.

A further fault lies in the rules for stored rules. A rule held in one bucket
that leaves a bucket bit free is, once cached, the answer to keys of another
bucket that its bank would answer with no match. Interface, Rules and matching
therefore requires every stored rule to compare its own bank and bucket bits,
and the reference model's rule-set check flags a rule that does not.
