bench_mutants_1: surviving mutants, reset runs and two bench checks
===================================================================

Sign-off's function checks ran on both levels before and after the bench
changes of this run (commits e805d5e, 2c9de26 and 6402cca), on 3 threads::

    signoff run signoff/pimento_pce.toml --only design,bench,mutants -j 3 --out build/signoff/tb_top
    signoff run signoff/pce_bank.toml --only design,bench,mutants -j 3 --out build/signoff/tb_bank

The mutation figures are unchanged, because no survivor changes anything
that a port of the top can show under the Interface's rules. Each keeps its
reason below, and no test was written against the RTL's internals.

==========================  =======  =========================  ==========
Level, draw                 Mutants  before (7b79d08)           after
==========================  =======  =========================  ==========
``pimento_pce``, all        30       29 caught                  29 caught
``pimento_pce``, control    20       18 caught                  18 caught
``pce_bank``, all           30       27 caught, 28 on a rerun   27 caught
``pce_bank``, control       20       19 caught                  19 caught
==========================  =======  =========================  ==========

The survivors after are the same seven as before. Sign-off's proof of the
partition's mutant 10 is cut off at about a minute. On a rerun at 7b79d08 it
finished and replaced the mutant as equivalent, and the mutant drawn in its
place was caught. After the changes it stopped undecided again::

    10,all,equivalent,,"rtl/pce_bank_req.v:167: u_req.g_lane[3].count_next[0] stuck at 1 in '|count_next', ..."
    Networks are equivalent.  Time =    15.83 sec
    10,all,survived,,"rtl/pce_bank_req.v:167: u_req.g_lane[3].count_next[0] stuck at 1 in '|count_next', ..."
    Reached limit on the number of timeframes (8).

Every bench run passes at both levels, 4.8 s for the twelve runs of the top
(``reset`` 0.9 s).

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mutant
     - Reason it stays
   * - top 23
     - ``is_config`` of bank 2 ignores ``ret_valid``. A bank drives
       ``ret_kind`` to 0 while ``ret_valid`` is low (Interface, Request and
       return timing), so a configuration answer is never seen without a
       return, and the cache is flushed exactly as before.
   * - top 92
     - ``u_bank1``'s march ends after its first element, which writes zeros
       and reads nothing. A fail bit rises only when its macro reads a wrong
       value (Interface, Memory BIST), which the macro models never do, and
       ``test_bist_done`` waits for the other three banks' full marches, so
       its edge does not move. The bench cannot plant a fault in a macro
       without reaching inside the design. The planted fault of
       ``netlist_checks_3`` is a netlist check outside sign-off's bench.
   * - top 96
     - One bit of the cache's order (``older[0][2]``) keeps its value through
       reset. After reset every entry is invalid, an invalid entry is taken
       first (Interface, Rule cache), and the insertion that makes an entry
       valid writes its order against every other entry, so the order held
       through reset is never read.
   * - bank 10
     - Proved equivalent by sign-off on one run, undecided on the other.
       The order that the resolver keeps for a lane with no waiting head is
       never read and is written again when the lane's next head arrives.
   * - bank 14
     - ``last_lane[0]`` stuck at 1 changes which of several requests that
       arrive together is granted first, and the order of the heads they
       leave. The Interface leaves both free (Requests that meet: one is
       granted, and the order among heads that start waiting together is
       free), and a head still waits for at most three grants.
   * - bank 24
     - A configuration packet with an opcode of 8 to 15 would return a rule
       part. The top answers opcodes 8 to 15 itself and carries only 1 to 7
       to a bank (Interface, Configuration packets), and the bench reaches a
       bank only through the top.
   * - bank 92
     - Lane 1's first buffer entry loads ``req_key``, ``req_index`` and
       ``req_slot`` while ``req_valid`` is low, which the Interface forbids
       (Request and return timing). Loading a free entry changes nothing.
       With all three entries full the entry written next is the head, but
       the top changes a lane's request registers without ``req_valid`` only
       in the cycle after a new request for the bank enters L2, at the
       earliest one cycle after the last one was sent. By the credit loop
       (request at *t*, credit used at *t*\ +3) and the wait bound (three
       grants), the head of a full buffer is granted at the latest at the edge
       at which the changed registers would load. A monitor on a
       scratch copy of the bench counted 1,568 cycles with a full buffer over
       eleven runs and none with a waiting head exposed, and with the
       mutation planted every run passes. Only a bench of the partition
       alone could show it.

Later runs
----------

Sign-off numbers each draw afresh, so the same mutations carry other numbers
in later runs. In CI on commit cbdc592 the top's survivors are 27 (mutant 23
above, ``is_config`` of bank 2 without ``ret_valid``), 91 (92 above,
``u_bank1``'s march) and 95 (96 above, ``older`` through reset), and the
partition's are 14, 24 and 92, the same mutations as above. The partition's
mutant 10 was proved equivalent in that run and in its sign-off run of
``pce_bank_route_8`` from the project's root, so it no longer survives there.

Reset runs
----------

There is one reset, ``rst_n``. The banks' registered resets come only from
the top (Specification, Reset), so they cannot be asserted alone, and the
ports allow them to be tested only through ``rst_n``.

Before this run the ``reset`` run made three mid-traffic resets (the parser
released a cycle early, a cycle late and four cycles late), checked that each
lane's first key was sent in the first cycle its credit allowed and that the
eight initial credits came from edge 8 or 9 in consecutive cycles, and
counted dropped keys. Every run checks that ``key_credit`` and ``res_valid``
are low from the fourth edge after ``rst_n`` falls. The ``smoke``,
``latency`` and ``bist`` runs check the initial credits, ``bist`` also across
the test modes, and ``smoke`` and ``config`` reset before their case files.
Nothing checked that the first key was accepted by a bank in its first cycle,
that a reset during the banks' sweep or initial credits lost or doubled no
credit, or that keys driven during reset were ignored.

The ``reset`` run now adds the following.

- Four mid-traffic resets, with ``rst_n`` low for 16 and 20 cycles and the
  parser released a cycle early, with ``rst_n``, a cycle late and four late.
  Each is taken with keys in the FIFOs, misses queued at one busy bank, one
  lane's results held by ``res_ready`` and rules in the cache.
- Random keys driven while ``rst_n`` is low, from its fourth edge on. The
  drop counters read 0 afterwards.
- After every reset, each lane's first key is sent in the first cycle its
  credit allows and misses into a bank of its own. The four results must rise
  in one cycle, after the 256-cycle sweep, and 261 cycles after the first
  ``key_credit`` pulse as after the first reset (edge 269 after ``rst_n``
  rises).
- Keys of the rules cached before each mid-traffic reset, which must find no
  match.
- 27 resets whose ``rst_n`` falls 10, 129 and 247 to 271 cycles after the
  previous rise, with a miss of every lane waiting for the banks' credits.
  Each is followed by the first-key check and by every lane missing into a
  bank of its own at one key per cycle (at least 99 in 100 cycles). A lost
  bank credit would slow a lane, and a doubled one trips the request
  buffer's assertion.
- A last reset taken with new positions, staged halves in every bank and a
  commit in flight. The registers then read their reset values, a commit
  writes the never-matching entry and every stored rule is gone.

Each new check fails once on a bad input, with ``+break=first_bank``
(lane 3's first miss to lane 1's bank, edges 269 and 270), ``first_offset``,
``full_rate`` (lane 1 takes 73 keys in 100 cycles), ``reset_keys`` (model
counts a dropped key) and ``reset_staging``. On a scratch copy of the RTL,
which is not committed, the new run also failed on a cache whose valid bits
keep through reset, on a bank whose initial-credit count keeps through reset
(first misses 258 cycles after the first credit, and 34 keys in 100 cycles)
and on lane credit counters that keep through reset (the request buffer's
assertion). The previous ``reset`` run passed on the first two.

Two bench checks reviewed
-------------------------

The ``positions`` run (476a3dc) expects what Interface, Rules and matching
requires, and its rules keep the storage rule at every lookup. Its rules
compared the key bit at one place in each of the eight groups of 16, and every
bucket position then named one of those bits, all equal in each key. A bucket
select that read another group's bit therefore read the same value, and the
run passed with a select that ORs in a wrong group and with the model reading
a wrong group. The rules now compare one bit in each group at a place of its
own, so any wrong group or place is a bit that the key fills at random, and
``+break=positions_group`` fails (752 errors). The run had no ``+break``
before. It still cannot tell a position from another of the same set, which
the ``config`` run's random position sets cover.

The full-rate drain of the ``backpressure`` run (5ccabe8) follows
Specification, Buffer sizes, Output stage, where six entries keep one result
per cycle, and it failed on a gap. It asked for 32 results in a row, the
reorder slots, but a stopped lane holds 46 keys, so 38 results are waiting
when ``res_ready`` rises (the output stage's six on top of the 32 slots). It
now asks for every result whose key has left the FIFO, counted from the
parser's credits, so a gap after the 34th result (``+break=drain_late_gap``)
fails where it passed before.

Not run or not met
------------------

The top's coverage passed as before, 739 of 741 lines and 246 of 247
branches (``--only coverage``). The two lines left are the reorder macros'
fail flags in ``pce_bist_ctrl``, which, like the top's mutant 92, need a
macro that reads a wrong value. The partition's coverage and gate-level
simulation were not run. The partition's mutant 92 would need a bench of
``pce_bank`` alone, which the sign-off configuration does not name. Specification, Buffer sizes, Reorder buffer
still says a slot is freed when its result is taken from the port, while a
stopped lane holds 46 keys, six more than that would allow.
