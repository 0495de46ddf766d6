Specification
=============

Pimento-PCE is the ingress packet classifier of one 1.6 Tb/s pipeline of a
12.8 Tb/s switch. It is built on ASAP7 at 1.0 GHz as a top level,
``pimento_pce``, that holds four copies of one hardened partition,
``pce_bank``. Ports, formats, registers and the outcome of requests that meet
are fixed in Interface and are not repeated here.

Function
--------

Four lanes each take one 128-bit key per cycle from the header parser over a
credit link (see Interface, Key credit link). A lane first compares its key
with the rule cache, which holds four recently used rules shared by all
lanes. A hit returns the cached word. A miss is sent to one of four rule banks,
chosen by two configured key bits, and names one of that bank's 256 buckets by
eight more (see Interface, Rules and matching). The bank compares the key with
the ``WAYS`` rules of the bucket at once and returns the matching rule with its
location. The top inserts the rule in the cache (see Interface, Rule cache)
and writes the result into the lane's reorder buffer, which releases results
in key order on the east edge (see Interface, Results and Result port).

Software splits overlapping rules into disjoint ones before it loads them, so
at most one stored rule matches any key and neither the cache nor a bank has a
priority encoder. This premise is taken from *PC-DUOS+: A TCAM Architecture
for Packet Classifiers*, section III-A, where a set of independent rules is
stored in a TCAM that has no priority encoder, and from *High Performance
Parallel Scalable Packet Classification Architecture with Popular Rule
Caching*, section II.E, where rule splitting lets a cached rule give the same
result as the full rule set. The classifier does not check the premise.
Section Rule storage and deletion gives the two storage rules that keep
unwritten entries and stored copies consistent with it.

Peak rate is four lookups per cycle, or 4 G lookups/s against the 2.4 G
minimum-size packets/s of a 1.6 Tb/s pipeline. A hit leaves no bank work. Each
bank grants one request in every cycle in which one waits, so it completes one
lookup per cycle under any conflict (see Interface, Performance). The
testbench measures three rates against these goals:

==========================================  ==============================
Run                                         Goal (lookups per 1,000 cycles)
==========================================  ==============================
four lanes at full load, no cache locality  at least 2,400
every key hits                              at least 4,000
two to four lanes miss into one bank        at least 1,000
==========================================  ==============================

Configuration packets travel in lane 0's key stream and are answered on its
result port. A rule write is sent to its bank only after the lanes have
drained, and the rule cache is cleared as it leaves, so each lane's keys see
it in key order (see Interface, Configuration packets and Requests that
meet). The ordering rules of the cache, the rule writes and the
bank returns are model-checked, as described in Protocol models.

Pipeline
--------

Edges are counted as in Interface, Latency. Edge 0 is the rising edge of
``clk`` at which the key input register samples a key. The stage labels L0 to
L3 are the top's, and *t* is the edge at which the request registers load.
The table gives the schedule of a key that meets no stall, no other
request at its bank and a result port that takes its result at once.

.. list-table::
   :header-rows: 1
   :widths: 8 10 8 74

   * - Edge
     - Stage
     - Level
     - Registered at this edge
   * - 0
     - L0
     - top
     - Key input register of the lane, beside the key pins.
   * - 1
     -
     - top
     - Input FIFO entry. A key passes through the FIFO even when it is empty.
   * - 2
     - L1
     - top
     - Lookup register: key, its target bank from the two bank-select bits,
       reorder slot and a write-queue entry, loaded only when all three are
       free. The key leaves the FIFO, and the lane drives a ``key_credit``
       pulse from this edge.
   * - 3
     - L2
     - top
     - The cache compare runs from the lookup register. A hit's word enters
       the write queue. A miss registers its key, its target bank, held
       one-hot, and the bucket index from the target bank's positions.
   * - 4
     - L3, *t*
     - top
     - Request registers of the target bank's copy, beside that bank's pins:
       key, slot and bucket index, loaded when the lane holds a credit for
       the bank. The wire along the spine lies in the cycle before this edge.
   * - 5
     - *t*\ +1
     - bank
     - The hold-priority resolver grants one lane among the arriving and the
       buffered requests. The winner's bucket index, enables and word bits
       (``key[45:14]``) load the way input registers, which launch the
       macros, and its key, lane and slot load the grant register. A refused
       request enters its lane's buffer. ``req_credit`` of the granted lane
       is driven from this edge.
   * - 6
     - *t*\ +2
     - bank
     - The macros sample. The grant register is copied into a key register
       beside each way. The top counts the credit.
   * - 7
     - *t*\ +3
     - bank
     - Read registers load ``rd_out`` with no cell before them. In the same
       cycle ``rd_out`` feeds each way's ternary compare, whose hit bit is
       registered.
   * - 8
     - *t*\ +4
     - top
     - The one-hot way select drives the 288-bit rule, the lane, slot, kind,
       tag and location across the boundary into the bank's return register
       in the top.
   * - 9
     - *t*\ +5
     - top
     - Cache insertion or refresh. The result enters the lane's write queue.
   * - 10
     -
     - top
     - Earliest write of the word into the reorder macro.
   * - 11
     -
     - top
     - Output stage register. ``res_valid`` rises after this edge.

A hit's word enters the write queue at edge 3 and its ``res_valid`` rises
after edge 5. A configuration packet on lanes 1 to 3 is answered with an error
result on the same schedule as a hit. On lane 0, opcodes 1 to 7 go through
L3 like a miss, a commit or delete one cycle later, after its drain. They go
to the bank named in the packet, with the packet's bucket as the index.
Opcodes 8 to 10 are handled in the top (see Interface, Configuration packets).

A request that the lane issues always finds room in its bank, because each
credit stands for one buffer entry. A miss therefore waits in L2 only while the
lane has no credit for the target bank, and the request registers hold it for
one cycle. A credit is returned when the request is granted, which is what the
request buffer depth rests on (see Buffer sizes).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Count
     - Contents and function
   * - ``pce_lane``
     - 4
     - Key input register, eight-entry input FIFO and key credits, lookup
       register, bank select and bucket index select, L2 register, one
       credit counter (0 to 3) for
       each bank and the issue to it, dropped-key counter, reorder slot
       allocation and write-queue reservation.
   * - ``pce_request_copy``
     - 4
     - Request registers of the four lanes for one bank, beside that bank's
       pins: valid, key, slot and the bucket index from the lane's L2
       register. One clock gate per lane, open while the lane's L2 holds a
       request for the bank. Reset with its bank.
   * - ``pce_rule_cache``
     - 1
     - Four entries of rule (288 bits, held as described under Buffer
       sizes), location (bank one-hot, bucket and way) and valid bit, the
       LRU order, the ternary compare of four lanes against four entries,
       insertion, refresh and invalidation.
   * - ``pce_cache_slice``
     - 8
     - The cache's compare and insert select for 16 key bits of every lane,
       entry and return. Each slice's gates read only its own bits, so the
       floorplan can stack the eight slices.
   * - ``pce_rob``
     - 4
     - Nine-entry write queue, 32 valid and kind bits, the 32x46 macro
       that holds tag and word of each slot, and the count of the output
       stage's credits for the lane.
   * - ``pce_result_out``
     - 1
     - East output stage of the four lanes with a skid buffer, so
       ``res_ready`` reaches only a register. Each take returns a credit to
       the lane's reorder buffer.
   * - ``pce_config``
     - 1
     - Lane 0 decode of opcodes 8 to 10, the bucket positions of every bank
       and the two bank-select positions, register reads, answers, and the
       drain that precedes a position write, a commit or a delete. The drain
       also waits for every
       lane's lookup register to empty, because that register holds a target
       bank selected with the positions in force when the key loaded.
   * - ``pce_answer_slice``
     - 8
     - The configuration unit's select of a returned value or mask word
       for 16 value and mask bits of every return. Each slice reads only the
       return registers of one cache strip, so the floorplan can place it in
       that strip. The action word and the final OR stay in ``pce_config``.
   * - ``pce_bist_ctrl``
     - 1
     - Starts every BIST engine, runs the march of the four reorder macros,
       collects the 52 fail flags and drives ``test_bist_done``.
   * - ``pce_reset_sync``
     - 1
     - Two-flop synchronizer of ``rst_n`` (a ``pce_sync``) and the registered
       synchronous resets of the lanes and of each bank.
   * - ``pce_bank_req``
     - 1 per bank
     - Three-entry request buffer for each lane, hold-priority resolver,
       grant register, credit pulses, configuration answers and the reset
       sweep.
   * - ``pce_bank_way``
     - ``WAYS`` per bank
     - Way input registers, write data registers (value, mask and word)
       loaded by configuration packets, the three SRAM wrappers, key
       register, read registers, ternary compare and hit register.
   * - ``pce_bank_return``
     - 1 per bank
     - One-hot way select and the ``ret_*`` outputs.
   * - ``pce_bank_bist``
     - 1 per bank
     - March C- engine, and one comparator and fail flag for each of the
       bank's macros.

The SRAMs, the clock gate and the synchronizer are used only through their
wrappers: ``pce_sram_256x128``, ``pce_sram_256x32``, ``pce_sram_32x46``,
``pce_clock_gate`` (``ICGx1_ASAP7_75t_R``, test enable from ``test_mode`` or
``test_scan_enable``) and ``pce_sync``. The bucket and bank-select positions
are held in ``pce_config`` and not in the banks, so the top computes the
index that the bank uses. The lane's bank select and its bucket index use one
select of key bits by position, ``pce_key_select``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 18 13 8 6 8 11 14

   * - Macro
     - Wrapper
     - Size (um)
     - Per bank
     - Top
     - Total
     - Budget (mW)
     - Holds
   * - ``fakeram_256x128``
     - ``pce_sram_256x128``
     - 16.72 x 84.0
     - 2 x ``WAYS`` = 8
     -
     - 32
     - 4.0
     - rule value or mask
   * - ``fakeram7_256x32``
     - ``pce_sram_256x32``
     - 8.36 x 42.0
     - ``WAYS`` = 4
     -
     - 16
     - 1.5
     - rule word
   * - ``fakeregfile_32x46``
     - ``pce_sram_32x46``
     - 6.08 x 16.8
     -
     - 4
     - 4
     - 1.0
     - reorder tag and word

There are 52 macros at ``WAYS`` = 4. A bank reads its 12 macros in every
cycle in which it grants, so the budgets add up to 38 mW for a busy bank and
156 mW for the design. The signal pins of a macro are all on one edge (west in
R0), on M4, and the macros obstruct M1 to M4.

The macros' Liberty has a typical view only (0.7 V, 25 C). Clock to read data
is 218 ps, and setup and hold are 50 ps on every input. These instances carry a
10% derate at every corner, so every figure that rests on them, timing and
power alike, is an estimate.

The shipped simulation models OR a write into the stored word, and the
register file's model has ports that differ from its Liberty. Each wrapper's
model is therefore the project's own. A write stores the word as given, and a
read in the cycle of a write to the same address returns the old word, which
is what lets a commit return the rule it replaces (see Interface, Request and
return timing). The design uses ``rd_out`` only in the cycle after an access
with ``ce_in`` high, and never reads a reorder slot from the macro in the cycle
in which that slot is written, because the word is then taken from the write
queue.

Rule storage and deletion
-------------------------

Each way of each bucket holds one rule in three macros at the bucket's
address: value, mask and word. A commit or a delete writes all three in one
granted cycle from the way's write data registers.

Reset writes the never-matching entry into every way of every bucket, and a
delete writes the same entry (see Interface, Rules and matching, and
Interface, Reset). An entry must never match by accident. After power-up the
macros hold arbitrary words, and after BIST March C- leaves every word zero.
A zero mask compares no key bit, so every unwritten entry would match every
key, and with no priority encoder its word would be ORed into the result of
every lookup of its bucket. The never-matching entry compares only the type
field and requires ``4'hF``, which no lookup carries.

A rule whose bank-select or bucket bits are wildcards has to be stored in every
bucket that its keys can reach, or a bank lookup would miss it. Every such
copy must compare all bank-select and bucket bits, with the values of that
copy's own location (see Interface, Rules and matching). A bank compares a key
only with its own bucket, but the cache compares it with rules read from any
bucket. Without the rule, two cached copies can both match one key. While
software rewrites the copies of a rule one at a time, the cache can hold the
new copy from one bucket and the old copy from another, and a key that
matches both gets the OR of the two words. With the rule, an entry can match
only keys that map to its own location, so cached entries are disjoint
whenever the rules of each bucket are.

Clocking
--------

There is one clock, ``clk``, and no other clock or clock domain. It runs at
1.0 GHz in ``func`` and ``bist`` and at 100 MHz in ``shift``. Setup is timed at
the slow corner (0.63 V, 100 C) and hold at the slow and the fast corners,
with 5% OCV, 30 ps of setup uncertainty and 10 ps of hold uncertainty in
every mode. Clock gates are ``pce_clock_gate`` instances, whose test enable
keeps them open while ``test_mode`` or ``test_scan_enable`` is high.

Buffer sizes
------------

Request buffer
   Three entries for each lane in every bank. A credit is spent when the
   request registers load at *t*, the bank grants at *t*\ +1 and pulses
   ``req_credit`` in the following cycle, and the top counts it at *t*\ +2, so
   a request at *t*\ +3 can use it. The loop is three cycles, so three credits
   let one lane alone issue a request in every cycle and keep its bank busy.
   With two, one lane would reach two requests in three cycles. Each credit
   stands for one entry, so the buffer can hold every request that the lane
   can have outstanding and cannot overflow.

Write queue
   Nine entries for each lane. An entry is reserved at L1 and freed when its
   word is written into the reorder macro. For an uncontended miss
   (see Interface, Latency) the reservation is made at edge 2, the word
   enters the queue at edge 9 and is written at edge 10, and the entry can be
   reserved again from edge 11. A lane that misses on every key therefore
   holds nine entries at once while it takes one key per cycle. The queue
   drains one word per cycle. Up to four returns and a hit can enter it in one
   cycle, and because every entry was reserved in advance it never overflows.

Input FIFO
   Eight entries for each lane. A key sampled at edge 0 leaves the FIFO at
   edge 2 and its credit pulse is driven from there. A parser that registers
   ``key_credit`` at edge 3 and launches its next key from its output
   register at edge 4 has that key sampled at edge 5. This loop of five cycles
   needs five credits for one key per cycle. The other three entries allow the
   parser up to three more register stages in the loop, in either direction,
   without losing rate, and absorb stalls of the lookup stage.

Reorder buffer
   32 slots for each lane. A slot is taken at L1 and freed when the buffer
   issues its result to the output stage, which holds up to six results of
   the lane, so a lane whose port is stalled holds up to 38 results past its
   FIFO. A request in
   the last entry of its lane's buffer can wait up to 11 grants at a busy
   bank, so such a miss holds its slot for about 22 cycles. Every key behind
   it holds a slot too, so 22 slots keep a lane at one key per cycle through
   that wait when the keys behind it hit. The other ten absorb cycles in which
   ``res_ready`` is low. 32 is also the depth of the platform's register file
   and the range of the 5-bit slot. The buffer issues a result only while it
   holds a credit of its output stage (see Output stage).

Output stage
   Six results for each lane, in two output registers and four skid entries
   behind them (``PCE_RESULT_ENTRIES``). The reorder buffer starts with one
   credit for each, spends one at every issue, and counts one back for every
   pulse of the output stage's take register. The reorder buffers stand in
   the spine and the output stage in the east column, so every signal between
   them crosses the bank row, and each crosses once in a cycle. The push
   valid and kind leave the reorder buffer's push registers, and the word
   leaves its write data or read data register through one 2:1 select. They
   end at the output stage's registers and clock gates. The credit leaves the
   take register and ends at the reorder buffer's count. A register stands
   at each end of the long wire already, so no stage is added on it. A stage
   added at either end would lengthen the loop below by a cycle and cost
   another skid entry.

   The loop is longest for a result read from the reorder macro. Its read is
   registered at edge *e*, the push and read data registers load at *e*\ +2
   and an output register at *e*\ +3. Taken at once, the result loads the
   take register at *e*\ +4, the count holds the credit at *e*\ +5, and an
   issue at *e*\ +6 can use it. The loop is six cycles, so six entries keep
   one result per cycle. A result from the write queue is pushed at the edge
   of its issue, and its loop is four cycles.

   ``res_ready`` enters the next state of four registers of each lane only:
   the select of the shown output register, the valid, the flag that the
   other output register holds the next result, and the take register. It
   reaches no data register and no clock gate. An output register is loaded
   only when the registers show it empty, so a taken register is refilled in
   the cycle after the take while the other one is shown. A result that
   arrives while nothing is shown loads both.

Rule cache
   Four entries, as required. A returned rule whose location is already
   cached refreshes that entry, so repeated misses on one rule after an
   invalidation do not evict the others.

   An entry holds its rule in the form that the ternary compare reads: the
   bits that must be one (``value & mask``) and the bits that must be zero
   (``mask & ~value``), each inverted to suit the flops' inverted output,
   and the word. The returned rule is converted after the return registers,
   on its way to insertion. The cache never outputs a value or a mask, so
   the form changes nothing that it returns, and it spares the compare an
   AND gate per bit of every entry. The bank of an entry's location is held
   one-hot, the form that the refresh compare reads. Synthesis takes a 2-bit
   code there for a state machine and recodes it, and the entries' registers
   then mean different things in the RTL and in the netlist.

Timing budgets
--------------

Two single-cycle paths cross the partition boundary and cannot be pipelined
without breaking the four-cycle return of Interface, Request and return
timing. The request path runs from the request registers, which stand against
the bank's pin edge, through the resolver and the index select into the way
input registers. The return path runs from the read and hit registers through
the way select and the wires of both levels into the top's return register.
Both are closed flat with extracted parasitics of both levels. The partition
budgets split each path as follows.

============================================  =======  =======
Item (ps)                                     Request  Return
============================================  =======  =======
period                                        1,000    1,000
setup uncertainty                             30       30
OCV on the divergent clock branches           20       20
left for data and setup                       950      950
top share (``req_*`` in, ``ret_*`` out)        350      350
bank share                                    600      600
============================================  =======  =======

The clock term assumes about 200 ps of latency on each side past the point
where the branches of the launching and the capturing register part, derated
5% late on one and 5% early on the other. The partition's port budgets are
``req_*`` at 350 ps input delay and ``ret_*`` at 350 ps output delay.
``req_credit`` leaves a register in the bank with 500 ps left for the top, and
the credits and the BIST handshake are register to register.

The return figures are those of Design review, DR-2, read from Liberty tables
at the slow corner in RVT. The request figures are estimated the same way,
with wire scaled from the review's 100 to 130 ps across a bank. Cells and
wires are derated 5% and the macro's 218 ps by 10%. None of these rests on a
placed design.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Path
     - Parts before derate
     - Derated (ps)
   * - return, bank share
     - scan flop 96, select buffer tree 156, 4-way AND-OR 111, wire across
       the bank 100 to 130
     - 486 to 518 of 600
   * - return, top share
     - the review's flat 1,040 to 1,110 less its bank part of 830 to 860,
       that is wire from the bank pin to the return register, its buffers
       and setup
     - 220 to 263 of 350
   * - request, top share
     - scan flop 96, up to 40 um of wire to the bank's pins 20 to 26
     - 122 to 128 of 350
   * - request copy cycle, in the top
     - the valid, the worst path, from a credit count through the issue into
       the copy's valid register (197.8 in the synthesized netlist, run
       ``pimento_pce_synth_6``), buffers to four copies about 60, up to
       250 um of wire 125 to 160, setup 16
     - 419 to 455 of 970
   * - bank select cycle, in the top
     - FIFO read pointer through the FIFO head and the bank select into the
       lookup register's bank (559.3 in the synthesized netlist, run
       ``pimento_pce_synth_5``), 100 to 200 um of wire from the FIFO beside
       the key pins 60 to 130, setup 16
     - 666 to 740 of 970
   * - bucket index cycle, in the top
     - L1 bank register and its buffers to the position select, then the
       index select (606.5 in the synthesized netlist, run
       ``pimento_pce_synth_5``), setup 16
     - about 650 of 970, before wire
   * - cache compare cycle, in the top
     - lookup register to the hit and its word, with the compare reading
       the entries' flops directly, the 128-bit AND and the hit word select
       (706.4 in the synthesized netlist, run ``pimento_pce_synth_3``),
       setup 16
     - about 720 of 970, before wire
   * - insertion cycle, in the top
     - return register 96, the victim choice and insert select (about 710
       with the wires of the first routed top, run ``pimento_pce_route_2``),
       and the conversion to the stored form, which lies on the data leg
       beside the victim choice
     - about 720 of 970
   * - result push, spine to east column
     - scan flop 96, the word's 2:1 select and its buffers 160 (synthesized
       netlist, run ``pimento_pce_synth_4``), 250 to 300 um of wire 125 to
       190, inverter into a skid entry 28, setup 16
     - 446 to 515 of 970
   * - result credit, east column to spine
     - scan flop 96, inverter and buffer 42, 250 to 300 um of wire 125 to
       190, the credit count's adder 118 (synthesized netlist, run
       ``pimento_pce_synth_4``), setup 16
     - 417 to 485 of 970
   * - request, bank share
     - input buffer 25, resolver 120, index and enable select 80,
       distribution across the bank 140 to 170, setup 25
     - 410 to 441 of 600
   * - compare cycle, in the bank
     - macro to read data 218, XNOR and OR 113, 128-bit AND 251, setup 25
     - 650 to 700 of 970

The compare sits in the SRAM cycle and not in the crossing cycle, because
compare, select and wire together come to 1,040 to 1,110 ps flat (Design
review, DR-2). With the compare in the SRAM cycle, the crossing cycle carries
select and wire only, about 700 ps flat. The request registers are copied for
each bank and stand against its pin edge, so the request path's top share
holds no spine wire. That wire lies in the cycle from L2 to the copies, which
holds no logic but buffers because the lane selects the bucket index a cycle
earlier, and it is why the lanes sit level with the middle of the bank column.

The results and their credits cross the bank row between the reorder buffers
and the output stage, about 250 to 300 um, and each path crosses once in a
cycle (see Buffer sizes, Output stage). A handshake that crosses there and
back in one cycle takes 1,309.5 ps placed, before repair (run
``pimento_pce_floorplan_trial_4``), of which 448.5 ps is logic (run
``pimento_pce_synth_4``), so a crossing costs about 430 ps of wire and
buffers. At that figure the push and the credit, derated, meet setup with
about 200 ps to spare.

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and
uncertainty, is within 5% of the period (50 ps) by the end of the trial
netlist, and SLVT cells are at most 28% of each level's cells. The macros'
50 ps hold on every input is met with delay buffers at the macro pins, which
sets the width of the logic channels in the bank. The top's port budgets are
listed in Integration notes, Ports and budgets.

Floorplan
---------

The floorplan is derived from its parts. The bank's sizes below are
estimates for ``WAYS`` = 4. Placed, the bank has a core of 247.1 x 118.0 um
at 52.9% utilization (run ``pce_bank_place_4``). The top's floorplan script
reads its sizes from the synthesized netlist (ports, cell areas and the nets
that cross the middle), rounds them to whole rows (0.270 um) and sites, and
records the values it uses. The top's sizes below are those of run
``pimento_pce_floorplan_trial_13``.

Bank
~~~~

A bank's macros stand in one row through its middle, unrotated, with their
pins facing logic. Rotation by 90 degrees would put the M4 pins on an edge
parallel to the M4 tracks, so only R0 and MY are used. Each way is a pair of
256x128 macros, the value macro mirrored (MY) and the mask macro in R0,
facing each other across a logic channel. The channel holds the way input and
write data registers, the key register, the read and hit registers, the
compare, the BIST comparators and the macros' hold buffers. The four 256x32
macros stand in two columns of two, 84 um tall like the 256x128, and face each
other across a fifth channel at the west end of the row. Neighboring pairs
stand back to back. The request buffers, resolver, grant register, way select
and BIST engine sit in a west band against the pins.

===============================================  ===========
Part (x, west to east)                           Width (um)
===============================================  ===========
west band: request, resolver, return, BIST       38
word macros, two columns of 8.36                 16.72
value and mask macros, eight of 16.72            133.76
five logic channels of 12                        60
east margin                                      6.5
total                                            about 255
===============================================  ===========

The height is the macro row (84 um) and a row of cells above and below it of
17 um each, 118 um in all. The rows carry the horizontal distribution. Just
east of the word channel about 1,210 nets cross any north-south line: 256 bits
of read data from each of four ways on their way to the way select, the
128-bit key on its way to every way, and index, enables, hit bits, BIST and
scan. Over the macros only M6 runs horizontally, about 1,100 tracks after the
power straps. The two rows add about 800 usable M4 and M6 tracks, which brings
the use to about two thirds.

The macros cover 12,640 um2. At the planned 20,000 cells (about 5,000 scan
flops of 0.365 um2 and 15,000 other cells near 0.08 um2) the cells cover about
3,000 um2. Macros and cells fill 52% of the 30,090 um2 core, which is the
utilization that the floorplan check holds.

All 922 pins are on the west edge on M4, where 118 um offers about
2,450 tracks, so a pin takes one track in 2.67. The order of the pins is the same for all four
banks, because one abstract is placed four times.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Place and size
   * - die
     - 328.37 x 502.47 um (164,998 um2, 1.53:1), with 2.16 um from the core
       to each edge
   * - spine
     - west, 64.53 um wide, full height
   * - banks
     - 249.97 x 120.15 um, east of the spine, ``u_bank0`` at the north to
       ``u_bank3`` at the south, all in R0 with their pin edge on the spine
   * - channels
     - 11.61 um between ``u_bank1`` and ``u_bank2``, 2.97 um between the
       other neighbors
   * - east column
     - 9.56 um wide, the output stage over the middle 191.84 um
   * - key pins and FIFOs
     - west edge, one lane over each half of an outer bank, lane 0 at the
       north end to lane 3 at the south end, each lane's FIFO in a
       24.03 x 57.92 um region beside its pins
   * - cache
     - a band of 59.02 x 93.15 um from the west edge, centered on the
       middle channel, a copy's width and a halo short of the banks, cut
       into eight strips of 16 key bits, bits 127 to 112 at the north, with
       the rest of the cache between the two halves
   * - lanes, reorder buffers, return registers, configuration
     - the spine beside ``u_bank1`` and ``u_bank2``, around the cache, with
       the reorder register files just north and south of the cache
   * - request copies
     - a region along each bank's pin edge, 4.43 um wide over the full
       height of an outer bank, and 6.70 um wide beside an inner bank from
       the cache band to the bank's far end (79.38 um), clear of the register
       files
   * - ``clk``, ``rst_n``
     - middle of the west edge
   * - result pins
     - east edge, lane 0 to lane 3 from north to south over the output
       stage's span
   * - test pins
     - south edge, under the spine

Every bank touches the spine with its pin edge, so each bank pin is reached
from the spine with no crossing. Each lane's keys enter beside its FIFO, and
the FIFO's head (128 bits) runs on to the lane's lookup register in the
middle. The lanes are ordered from north to south in the order of their
result pins on the east edge, so that lanes 0 and 1 with their reorder
buffers lie north of the middle channel and lanes 2 and 3 south of it, and
no lane's wires cross another lane's. Lane 0 takes the configuration
packets, and the configuration unit sits in the middle beside it. The
reset synchronizer, the BIST controller and the scan ends take the free
cells of the spine.

The cache is given a band of its own at 50% fill, across the spine from the
west edge and no taller than its area needs, so that its compare stays
together and is not spread along the spine. The compare and the insert
select are built as eight slices of 16 key bits (see Units), and the band is
cut into eight strips, stacked in the order of the banks' pins, high bits to
the north. A strip holds its slice, the entry registers of its bits and the
return registers of its value and mask bits, so that no entry net leaves its
strip. The configuration unit's answer slice on the same bits joins the
strip, because it reads those return registers. The rest of the cache (the
final reduction, the words, the LRU order and the return select) takes a
strip between the two halves. Each strip is as tall as its share of the
cell area. Between the band and the banks a column a copy's width wide is
left free, and the copies beside the inner banks stop at the band. The rest
of the configuration unit and the buffers that repair adds on the cache's
and the copies' nets stand in that column.

The regions of the FIFOs, the cache, the output stage and the request copies
each hold their part's cells and no others in global placement. Each region
is cut into bands of 14 rows with 2 free rows between them, where cells of no
region that work with the part can stand among its cells. Timing-driven
placement keeps none of its trial repairs, because its buffers belong to no
region and could stand only in those free rows, and the fences are released
before detailed placement, which then legalizes the repair buffers where
they stand.

The output stage's 208 wires leave the reorder buffers and cross in the
middle channel, which is level with them. The output stage sits in the east
column beside the result pins, sized to its cells at the placement density
over the middle channel and three quarters of each inner bank. The outer
channels keep only the row halos apart.

The banks occupy M1 to M6 and M7 is vertical, so the top crosses a bank only
from north to south on M7, and its east-west wires pass in the channels. A
net from ``u_bank0`` that has no other pin in the north half can turn east
in the channel under ``u_bank0``, run south on M7 over the west strip of
``u_bank1`` and come back in the middle channel, and likewise from
``u_bank3`` over ``u_bank2``. The channels' horizontal tracks bound this to
130 nets on each side. Global routing blocks the top layer of its range
over a macro that obstructs the layer below it, so the top's range ends at
M8 with none of M8's tracks offered (see Layers).

A net on M7 over a bank can reach the spine only on a horizontal layer, and
over a bank that blocks M1 to M6 the only one left is M8, which carries the
supply. A bank therefore keeps its own signals out of bands of M6 over its
west 13.0 um, and the top's nets step between M7 and M6 there. The bands
are the upper halves of the gaps between the bank's M6 strap pairs, 21
bands of 2.26 um at its 5.4 um strap pitch. The bank keeps the lower halves
for its own wiring, because its clock routes on M5 and M6 only and the
strip holds port registers. The strip ends well before the first macro,
40.3 um from the west edge. The bands are routing obstructions made after
the bank's grid (``flow/pce_bank/post_pdn.tcl``), and the bank's abstract
leaves them out of its M6 obstruction once no signal wire of the bank lies
in them (``flow/common/write_abstract.tcl``).

The floorplan script derives the sizes as follows (run
``pimento_pce_floorplan_trial_13``), at the platform's reserve of a quarter of
every layer's tracks and less the tracks under the supply straps (46.1 per um
vertically on M3, M5 and M7, 44.0 horizontally on M2, M4 and M6, 10.5 on M7
alone).

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Figure
     - Value
     - From
   * - cells after the scan swap
     - 10,358.8 um2
     - FIFOs 548.7 each, request copies 208.7 each, cache with the return
       registers of the value and mask bits and the answer slices 1,970.1,
       middle parts 4,720.1, output stage 639.0
   * - growth to the routed cells
     - 1.22
     - 9,354 to 11,425 um2 in ``pimento_pce_route_2``
   * - nets across the middle, at the cache's north and south edges
     - 2,373 and 2,281
     - each net's parts, north or south of the middle
   * - nets through the cache (estimate)
     - 4,690
     - all nets between the halves, half of those between a half and the
       middle parts, half of the cache's nets with three pins or more
   * - nets passing an inner bank
     - 329 north, 315 south
     - nets whose only pins in their half are on the outer bank
   * - middle channel
     - 11.61 um
     - 208 output wires and the passing nets, within the 12 um limit
   * - outer channels
     - 2.97 um
     - two row halos, 130 tracks
   * - spine for the worst cut
     - 98.94 um
     - (4,690 - 130) / 46.1
   * - spine for the middle parts
     - 58.91 um
     - middle parts and cache x 1.22 at 0.55 over 251.91 um
   * - spine within the die goal
     - 64.53 um
     - 165,000 um2 at a height of 502.47 um, less the banks, the east
       column and the margins
   * - east column
     - 9.56 um
     - 639.0 um2 x 1.22 at 0.55 over 191.84 um in bands, and the halo
   * - cache band
     - 93.15 um
     - 1,970.1 um2 x 1.22 at 0.50 in bands, across the spine less a halo
       and an outer copy's width, 59.02 um
   * - request copies, FIFOs
     - 4.43 um, 24.03 um
     - each part x 1.22 at 0.55 in bands, over a bank's height or half of
       it less the halos
   * - request copies beside the inner banks
     - 6.70 um
     - the same over the bank's height less the cache band's overlap,
       (93.15 - 11.61) / 2, that is 79.38 um

The spine is the widest that the die goal allows, 34.4 um short of what the
estimate for the cut through the cache asks. The estimate counts every net
of the cache with three pins or more as half a crossing, which the strips do
not bear out, and it counts more than placement gives. The placed top and its
trial global route at the platform's reserve give these figures, against a
cache in one band without its slices:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Placed top
     - cache in one band
     - cache and answer select in strips
   * - run
     - ``pimento_pce_floorplan_trial_11``
     - ``pimento_pce_floorplan_trial_13``
   * - placed nets across the middle channel
     - 3,038
     - 2,285
   * - trial global route overflow
     - 42,743
     - 5,063

In one band, 1,004 of the nets across the middle channel are the cache's
entry nets. With the strips, most of the overflow is horizontal, on M6 and
M4, over the west edge of the inner banks, where their pins stand and the
return nets turn west into the strips. The top does not yet route at the
platform's reserve within the die goal.

Layers
~~~~~~

=========  ========================================  ===========================
Layer      Bank                                      Top
=========  ========================================  ===========================
M1, M2     cell wiring, supply rails                 cell wiring, supply rails
M3         signals                                   signals, spine buses
M4         signals, macro pins, bank pins            signals, channel crossings
M5         signals, supply straps                    signals, spine buses,
                                                     supply straps
M6         signals outside the bands of the west     signals, channel crossings,
           strip, supply straps (the bank's supply   steps to M7 in the banks'
           pins)                                     west strip, supply straps
M7                                                   signals, spine buses,
                                                     nets over the banks' west
                                                     strip, supply straps
M8, M9                                               supply only (M8 is in
                                                     global routing's range
                                                     with no tracks offered)
=========  ========================================  ===========================

Power grid and IR drop
----------------------

A bank's grid has rails on M1 and M2, straps on M5 and M6, and connections
from M5 to the macros' M4 supply pins. Its M6 straps are its supply pins, and
it has no ring. The top repeats the rails and the M5 and M6 straps in the
spine, the channels and the east column. Above them it has M7 straps, M8 and
M9 straps that carry only power, and bumps on M9. The bumps are the top's
supply pins, and every figure below follows the floorplan's outline, bank
positions and register file positions as the flow finds them.

The static drop limit is 2% of the supply per rail (14 mV at the typical
corner's 0.7 V). Because the drops of the two levels add, the limit is shared
out as 0.5% (3.5 mV) inside a bank, from its M6 pins to its cells and
macros, and 1.5% (10.5 mV) in the top, from the bumps to the banks' pins and
the top's own cells. The top's grid is sized for 1.2% (8.4 mV), which leaves
room for the difference between the project's drop analysis and sign-off's.

Currents
~~~~~~~~

The currents follow from the power in the testbench's workload run at the
typical corner:

.. list-table::
   :header-rows: 1
   :widths: 28 26 26 20

   * - Consumer
     - Power
     - Current a rail
     - Source
   * - whole design
     - 388.7 mW
     - 555 mA
     - run ``pimento_pce_route_2``
   * - each bank
     - 82.2 mW
     - 117.5 mA, or 3.9 uA/um2 over its 250 x 120 um
     - run ``pce_bank_route_2``
   * - each reorder register file
     - 5.5 mW of Liberty power and the 1.0 mW macro power of the limits
     - 9.3 mA
     - Liberty, limits
   * - top's own cells
     - the rest, about 34 mW
     -
     -

The drop analysis does not spread a macro's current over its area. It draws
the whole current of each supply pin of a bank or register file at the middle
of that pin, and the pin's own strap carries it from there to the nearest via
unless a via stands within 0.32 um of that middle. A bank's 117.5 mA therefore
enters the top's grid at 23 points on one north-south line through the middle
of the bank, 5.1 mA at each, and a register file's 9.3 mA at 11 points on the
line through its middle. The grid is built around these lines, and the
derivations below give both the drop that the analysis sees and the drop of
the current spread over the bank.

Grid
~~~~

Sheet resistances are the platform's resistances per um (for M8 and M9 the
extraction rules') times the layer's minimum width: M5 0.463, M6 0.380, M7
0.401, M8 0.336 and M9 0.356 ohm per square. A cut of V5 is 11.8 ohm, of V6
and V7 8.2 ohm and of V8 6.3 ohm.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Level
     - Straps and vias
     - Derivation
   * - M7 over the banks
     - 0.544 um, a VDD and a VSS strap 0.64 um apart (middles) at a pitch of
       5.4 um, one pair astride the pins' middle, none within 20 um of the
       bank's west edge
     - 0.401 / 0.544 = 0.74 ohm/um. A pin's 5.1 mA runs up and down the strap
       to the M8 straps of its rail. Midway between them it is 2.55 mA x 0.74
       x 2.7 um = 5.1 mV. At the M8 phase used the pins stand at most 1.1 um
       (VDD) and 2.3 um (VSS) from one, 3.3 and 5.0 mV by the same count, and
       the measured drops (run ``pimento_pce_grid_1``) are lower because the
       pins' own M6 straps share the current. Spread over the bank, a strap
       takes 3.9 uA/um2 x 5.4 x 5.4 um = 0.11 mA between M8 straps, which
       drops 0.06 mV.
   * - V6 (M6 to M7)
     - 3 x 7 cuts at 0.08 um on each crossing
     - 8.2 / 21 = 0.39 ohm. The analysis puts a whole pin through one
       crossing, and 5.1 mA x 0.39 = 2.0 mV. Spread, 0.11 mA drops 0.04 mV.
   * - M7 elsewhere
     - 0.544 um, VDD and VSS 5.4 um apart at a pitch of 10.8 um
     - The top's own cells take 34 mW over the spine's 42,000 um2
       (1.1 uA/um2). A strap takes 1.1 uA/um2 x 10.8 x 5.4 um = 64 uA
       between M8 straps, 0.03 mV.
   * - M8
     - 1.6 um, VDD and VSS 2.7 um apart at a pitch of 5.4 um, the VDD straps
       at the banks' mean VDD pin phase
     - 0.336 / 1.6 = 0.21 ohm/um. A pin's 5.1 mA runs 1.5 um to the nearest
       M9 strap of its rail, which drops 1.6 mV. Spread, a strap takes
       3.9 uA/um2 x 5.4 um x 12 um = 0.25 mA from half a column spacing, and
       0.25 x 0.21 x 12 / 2 = 0.32 mV.
   * - V7 (M7 to M8)
     - 21 x 7 cuts at 0.078 um
     - 8.2 / 147 = 0.056 ohm, and 5.1 mA drops 0.29 mV
   * - M9
     - 1.6 um at 2.7 um, six straps of the bump's rail under each column
       of pads, and between columns 24 um or more apart one strap of each
       rail
     - 0.356 / 1.6 = 0.22 ohm/um, 0.037 ohm/um for a bundle of six. A bump
       of a full column feeds 3.9 uA/um2 x 49 x 25 um = 4.8 mA, and the
       bundle carries half of it over half a row, 2.4 mA x 0.037 x 12.5 / 2
       = 0.56 mV.
   * - V8 (M8 to M9)
     - 14 x 14 cuts at 0.114 um
     - 6.3 / 196 = 0.032 ohm, under 0.1 mV
   * - register files
     - own M5 straps of 0.504 um (VDD and VSS 0.576 um apart astride the
       pins' middle, at 2.4 um), an M6 strap of 0.288 um along every M4 pin,
       and M7 pairs at 2.56 um astride the middle
     - 0.463 / 0.504 = 0.92 ohm/um on M5 and 8 cuts (1.5 ohm) from each M4
       pin. A pin's 0.85 mA gives 1.3 mV, and the M6 strap along the pin
       keeps the M5 run under 0.1 um.

Bumps
~~~~~

The pads are 16 um square, and no two pads stand closer than 8 um. VDD columns
alternate with VSS columns, and each column's pads land on the M9 straps of
its rail under the pad. A VDD column and a VSS column stand with their pads
1.2 um apart either side of the banks' middle, so that the analysis's line of
bank current has an M9 strap of each rail 1.9 um away. Their bumps take
alternate rows, 50 um apart in each column and staggered by 25 um, which gives
the 9 um clearance. A second pair stands 24 um apart either side of the
register files' middle, and the other columns stand 24 to 25.4 um apart out to
the die's edges. Every column but the banks' pair takes a bump on every row,
25 um apart. A rail thus has a bump for every 1,220 um2 in most of the die,
4.8 mA each over the banks, and 280 bumps in all on the outline of
``pimento_pce_route_2`` (run ``pimento_pce_grid_1``).

Each site is taken as a pad fed along every M9 strap under it, because a
single point per site overstates the drop on the thin M9. The analysis feeds
a supply pin at the middle of its box, so each strap under a pad is cut into
pieces of 2 um.

Clock tree
----------

``clk`` enters at the middle of the west edge. A trunk on M5 and M7 runs
north and south along the spine to each bank's clock pin, at the middle of the
bank's pin edge, and to the top's local trees: the lanes, cache and reorder
buffers in the middle, the output stage through the middle channel, and the
reset synchronizer and BIST controller at the south end.

The top's latency to a bank's clock pin is shorter than its latency to its own
flops by the bank's insertion delay, so the registers on both sides of the
boundary see the same arrival. The insertion delay is taken from the routed
bank's own timing views. Each macro's clock pin sits on the same branch as the
way or reorder registers that launch and capture it, because an SRAM clocked
apart from its registers upsets the 50 ps hold at its inputs. The tree is
built for the registers alone, and each macro clock pin then gets a buffer of
its own, fed from the ungated tree where its arrival is about 30 ps ahead of
the mean arrival at the registers that launch into the macro. A bank's clock
pin is also taken off the tree before it is built and fed afterwards, through
buffers beside the bank's pin edge, at the top's register mean less the bank's
own mean insertion from its clock report at SS.

In the bank, the builder's tree is corrected before the macro buffers and hold
repair. The builder places its buffers by its own geometry, and legalization
moves those that fall on a macro into the channels between the macros. A leaf
of a way channel's gated branch can then stand across a macro from its
registers, which breaks the clock slew limit (36 to 53 um from its registers
in the tree of run ``pce_bank_route_3``). Each leaf buffer more than 15 um
from the median of its registers therefore moves there. A register more than
25 ps later than the mean then moves to a leaf of its branch within 15 um that
arrives within 12.5 ps of the mean.

Reset
-----

There is one reset, ``rst_n``. It is asynchronous at the pin and passes the
two-flop synchronizer in ``pce_reset_sync``. From there, registered
synchronous resets go to the lanes and to each bank's ``rst_n``. With one clock
domain there is one reset domain, and no part of the design can be reset
alone. A bank's reset comes only from the top.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Level
     - While in reset
     - After reset ends
   * - top
     - From the fourth edge after ``rst_n`` falls, ``key_credit`` and
       ``res_valid`` are low and keys are ignored. FIFOs, pipeline registers,
       write queues, reorder valid bits, the cache and the output stage are
       emptied. The positions return to their defaults, the dropped-key
       counters clear and every bank credit counter is zero.
     - Each lane returns its eight key credits in eight consecutive cycles,
       the first from edge 8 or edge 9, counting the first edge with
       ``rst_n`` high as edge 1 (see Interface, Key credit link). Keys
       then wait in the lanes until the banks return their credits.
   * - bank
     - Request buffers, resolver state and the pipeline are emptied. No
       request is taken and nothing is granted. The staged value and mask of
       every way are loaded with the never-matching entry.
     - The bank writes the never-matching entry into all ways of its 256
       buckets, one bucket a cycle, and then drives ``req_credit`` to
       ``4'b1111`` for three cycles (see Interface, Request and return
       timing). In ``bist`` it does neither.

The rules across reset are those of Interface, Reset and Interface, Key credit
link. ``rst_n`` is low for at least 16 cycles. The parser clears its credit
count while ``rst_n`` is low, and a parser that leaves reset up to four cycles
after ``rst_n`` rises sees every initial credit. A key that arrives while its
lane is owed no credit is dropped and counted. Between the levels, the top's
bank credit counters start at zero and only the bank's initial pulses add to
them, so a difference between the release of the lanes and the release of a
bank can neither lose nor double a credit. No bank takes a request during its
sweep, and none arrives then, because the top holds no credit for it.

The test inputs change only while ``rst_n`` is low, and ``rst_n`` stays low for
at least eight cycles after they return to 0. The synchronizer and the reset
registers are scan flops and hold shift data until ``rst_n`` has passed
through them.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 14 14 38

   * - Mode
     - ``clk``
     - ``test_mode``
     - ``test_scan_enable``
     - ``test_bist_mode``
     - What runs
   * - ``func``
     - 1.0 GHz
     - 0
     - 0
     - 0
     - classification
   * - ``shift``
     - 100 MHz
     - 1
     - 1
     - 0
     - the four scan chains shift
   * - ``bist``
     - 1.0 GHz
     - 0
     - 0
     - 1
     - memory BIST march

The three test inputs are static in each mode. They reach the banks as
buffered nets with no register, so case analysis at the top's ports holds
every scan enable and clock-gate test pin at both levels. A registered copy
would be a scan flop and would shift with the chain.

While ``test_mode`` is high, ``key_credit`` and ``res_valid`` are low and
every clock gate is open. While ``test_bist_mode`` is high, ``key_credit`` and
``res_valid`` are low, keys are ignored, no lane issues a request, and the
banks run no reset sweep, grant nothing and return no credit. A mode change is
made with ``rst_n`` low, as given under Reset. The macros hold test patterns
after BIST, so a reset in ``func`` must follow before the design classifies.

Scan capture (``test_mode`` high, ``test_scan_enable`` low) is applied at the
shift clock of 100 MHz and has no constrained mode of its own. Its paths are
the functional ones, timed at 1.0 GHz in ``func``. Hold in capture, with the
clock gates open and the outputs held low, is not timed separately.

Memory BIST
-----------

One at-speed march runs on all 52 macros in parallel: one engine in each bank
for its 12 macros and one in ``pce_bist_ctrl`` for the four reorder macros.
The march is March C- with a solid background:

    up or down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0);
    up or down (r0)

It makes 10 operations a word, one per cycle. A 256-word macro takes 2,560
cycles and a 32-word macro 320. Starting the engines, turning between the six
elements and comparing the last reads (registered two edges after the
address) add a few tens of cycles, so ``test_bist_done`` rises about 2,600
cycles after ``test_bist_start``, against the limit of 6,000. A second
background, such as a checkerboard for coupling within a word, would also fit.
Faults between bits of one word are not targeted by the solid background.

Each macro has its own comparator and fail flag. The fail bits and the
sequence that starts the march are given in Interface, Memory BIST.

BIST addresses, data and enables are selected ahead of the way input and
write data registers, so in a bank there is no BIST cell between a
functional launch flop and a macro input. Read data goes straight to its
functional read register and the compare, and the BIST comparator reads
that register. At the reorder macros BIST adds at most one cell at any input,
and none on read data before its first register.

Scan
----

Each level has four scan chains, and the chains of one level are within 10%
of each other in length. Chain *k* of the top runs from ``test_scan_in[k]``
through the top's own segment *k* and then through chain *k* of ``u_bank0``
to ``u_bank3`` to ``test_scan_out[k]`` (see Interface, Scan). Estimated from
the flop counts under Size, a bank's chains are about 1,250 flops long and the
top's own segments about 3,000, so each chain at the top's ports is about
8,000 flops, and one load takes about 80 us at 100 MHz.

ASAP7 has no working scan insertion in this flow. The project's own scripts
swap every flop for a scan flop after synthesis and stitch the chains after
global placement. No flop of the design has an asynchronous set or reset, and
ASAP7's scan flops have none, so every flop can be swapped. The stitch takes
the flops of one clock branch (the free clock or one clock gate) after
another, north to south, and cuts the sequence into four chains of equal
length. A lockup latch, transparent while ``clk`` is low, sits wherever a
chain leaves one clock branch for another, at both levels, and at the top
also from the top's segment into ``u_bank0`` and between consecutive banks.
Each chain of the top ends on ``u_bank3``, so no chain ends on the first
stage of the reset synchronizer.

Testbench
---------

One self-checking testbench drives the top's ports and serves both levels.
Its parser keeps the key credit link, its consumer takes results at a rate
that each run sets, and every result is compared with a model of the rule
table, the positions and the registers. A run is chosen with ``+test=NAME``.
The partition is tested as the four banks inside the top, and its sign-off
list leaves out the ``positions`` run, which exercises the top's request
copies only. A bank's reset comes from ``rst_n`` alone, so the banks' resets
are tested through ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - ``smoke``
     - Register reset values, a miss, a hit and a no match for each of
       three rules on changing lanes, 400 mixed keys, and the ``smoke`` case
       file after a reset.
   * - ``workload``
     - 64 rules, four lanes at full load with mixed keys, and the rate of the
       first goal under Function.
   * - ``peak``
     - Every key hits, at 4,000 lookups per 1,000 cycles.
   * - ``bank``
     - One to four lanes missing into one bank at 1,000 lookups per 1,000
       cycles, each lane's share of the grants, and a lone miss that waits
       for at most three grants beside three busy lanes.
   * - ``config``
     - Every opcode, every value and mask bit, staging in every way, errors
       2 and 3, packets on lanes 1 to 3, a rule changed and deleted under
       traffic, position writes under traffic and behind misses, random
       position sets, every key bit as each bank-select position, and the
       three case files.
   * - ``reset``
     - Resets in mid-traffic, with keys in the FIFOs, misses queued at a busy
       bank, results held by ``res_ready`` and rules in the cache, with
       ``rst_n`` low for 16 and 20 cycles and the parser released a cycle
       early, with ``rst_n``, a cycle late and four cycles late. Keys offered
       while ``rst_n`` is low are ignored, and keys of the rules cached before
       a reset find no match after it. After every reset each lane's first key
       is sampled in the first cycle its credit allows and misses into a bank
       of its own, and the four results rise together after the banks' sweep,
       as long after the first ``key_credit`` pulse as after the first reset.
       27 resets fall while the banks sweep or send their initial credits,
       each followed by every lane missing into its own bank at one key per
       cycle. Keys with no credit owed are dropped and counted, and a last
       reset clears positions, staged halves, stored rules and a rule write
       in flight.
   * - ``backpressure``
     - Random and stopped ``res_ready``, a stopped lane holding its FIFO and
       reorder slots, and after a stop every waiting result leaving one per
       cycle.
   * - ``finish``
     - One lane's misses to four banks granted in one cycle beside hits, and
       misses to four banks under contention.
   * - ``latency``
     - Hit, miss, error and credit latencies, the LRU order and refreshes, a
       hit beside a return, and a return beside an invalidation.
   * - ``bist``
     - The march's duration and fail flags, quiet outputs in ``bist`` and
       with ``test_mode`` high, and functional use after a reset.
   * - ``unwritten``
     - Keys to unwritten buckets find no match, and four copies of one rule
       each give their own word.
   * - ``positions``
     - Every key bit as each bucket position of every bank on every lane,
       with rules whose compared bits lie in different groups and places, so
       that a select of a wrong group or place reads a free key bit. Top only.

Size
----

================  ==============  ===============  =======  ==================
Level             Planned cells   Cell ceiling     Macros   Die area goal
================  ==============  ===============  =======  ==================
``pce_bank``      12,500          40,000           12       at most 31,000 um2
``pimento_pce``   55,000 own      110,000          4        at most 165,000 um2
whole design      about 105,000                    52
================  ==============  ===============  =======  ==================

The planned counts are those of the first synthesis. The requirements
estimate 20,000 cells for a bank, 16,000 for the top and 96,000 placed in
all. The top's estimate left out most of the storage that its function
needs (table below), about 14,300 flip-flops, so its planned size follows the
first synthesis and its ceiling is twice that. No logic is added or removed
to move a count. The die area goals hold the top near 1.6:1 at the banks'
stack height of about 500 um, and give the bank its 52% core with room for a
pin-access margin.

The storage alone sets a floor under these counts. These flip-flop counts are
estimates from the units' contents at ``WAYS`` = 4.

=====================================  ===========
Storage                                Flip-flops
=====================================  ===========
bank: request buffers                  1,690
bank: four ways                        2,880
bank: grant register, pipeline, BIST   about 400
bank total                             about 5,000
top: key input registers and FIFOs     4,610
top: L1 and L2 registers               1,129
top: request copies                    2,270
top: return registers                  1,290
top: rule cache                        1,210
top: write queues                      1,940
top: reorder valid, kind and credits   396
top: output stage                      1,212
top: configuration                     about 330
top total                              about 14,300
=====================================  ===========

The flow's synthesis gave these figures:

.. list-table::
   :header-rows: 1
   :widths: 20 34 16 30

   * - Level
     - Cells
     - Flip-flops
     - Run
   * - ``pce_bank``
     - 12,463 (13,754 placed)
     - 4,742
     - ``pce_bank_place_4``
   * - ``pimento_pce`` own
     - 55,430 (about 50,600 without buffers and ties)
     - 13,453
     - ``pimento_pce_place_4``
   * - whole design
     - about 105,000
     -
     -

``WAYS`` sets the rule capacity (256 x ``WAYS`` per bank) and nothing in
throughput or latency. It is planned at 4 and may be set from 3 to 6 once,
after the first synthesis of ``pce_bank``. The value whose design comes
nearest the planned size as a whole (cells and macros of both levels) is
taken, and both levels are rebuilt with it. ``WAYS`` stays at 4. Five or six
ways would bring the bank nearer 20,000 cells, but raise the macros from 52
to 64 or 76 and the bank's macro area by a quarter or a half. Each way
changes a bank by about 15% of its cells and about 50 um of width, and
changes the BIST fail bits (3 x ``WAYS`` per bank, 12 x ``WAYS`` + 4 at the
top). Any value other than 4 needs the floorplan derived again, because the
die's width follows the bank's.
