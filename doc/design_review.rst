Design review
=============

The architecture was reviewed before design work by working concrete cases
through it and recomputing its budgets. Rows DR-1 to DR-10 are the findings of
that review and rows R2-1 to R2-5 those of a second round. Rows FR-1 to FR-4
come from the review of the top's floorplan change after the first routed
top, RC-1 from the review of the rule cache's stored form, and BI-1 to BI-5
from the review of the bucket index select in the lane. Every finding is
fixed in the architecture and in Interface. The last column names the
testbench run or the flow run that covers each finding, and says plainly when
that run has not been made yet. Testbench results are from commit cd86474.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The macros sample address and enables one edge after their input
       registers load and drive read data 218 ps later. With the way input
       registers loading at *t*\ +2, read data was registered at *t*\ +4 and
       the rule reached the top at *t*\ +5, one cycle past the four-cycle
       return.
     - serious
     - The way input registers load at *t*\ +1, straight from an arriving
       request when its lane wins. The lane sends the 8-bit bucket index, and
       refused requests wait in the buffer.
     - The testbench's latency run passes, with a lone miss's result after
       exactly edge 11, four cycles of it from the lane request register to
       the top's return register. The placed request path has +79.5 ps
       inside ``pce_bank`` (run ``pce_bank_place_4``), and at the top it
       reaches the banks at 526.6 ps against 350 (run
       ``pimento_pce_place_4``, open). Flat timing has not been run.
   * - DR-2
     - The return path from the read registers through compare, way select
       and the wires of both levels took 830 to 860 ps inside the bank before
       OCV and 1,040 to 1,110 ps flat at the slow corner in RVT.
     - serious
     - The compare runs from ``rd_out`` in the SRAM cycle and only its hit
       bit is registered (about 700 ps). The crossing cycle carries select and
       wire (about 700 ps flat). ``req_*`` and ``ret_*`` budgets are 350 ps.
     - The placed return path has +69.5 ps inside ``pce_bank`` against its
       350 ps output budget (run ``pce_bank_place_4``), and +26.8 ps into the
       top's return registers with the bank pins at 650 ps (run
       ``pimento_pce_place_4``). Flat timing has not been run.
   * - DR-3
     - A credit taken at L1 came back five cycles later, so two buffer
       entries gave one lane 0.4 and two lanes 0.8 lookups per cycle into one
       bank, against one per cycle under any conflict.
     - serious
     - Three entries per lane in every bank and the credit returned at
       grant, a three-cycle loop (see Specification, Buffer sizes).
     - The testbench's bank run passes at 1,000 lookups per 1,000 cycles
       with one, two, three and four lanes into one bank.
   * - DR-4
     - The reorder macro has one write port. An uncontended miss and a hit
       five keys later write on the same edge, and four returns and a hit can
       finish for one lane at once. A miss's tag was not returned.
     - serious
     - A nine-entry write queue per lane, reserved at L1 and drained one
       word per cycle. The output reads a slot from the queue until it is
       written. The bank returns ``key[13:0]``.
     - The testbench's finish run passes, with one lane's misses to four
       banks granted together while it hits and every result in key order.
   * - DR-5
     - A 128-bit packet with its type and tag has no room for a 128-bit value
       or mask, so a three-packet rule write could not load a general rule.
     - serious
     - Value and mask are written in 64-bit halves. A rule write is five
       packets, staged in the way's write data registers.
     - The testbench's config run passes. It writes every bit of value and
       mask, reads it back in all nine parts and looks it up.
   * - DR-6
     - A returned rule replaced the LRU entry even when it was already
       cached. After an invalidation each late copy of a hot rule evicted
       another, so the cache took 130 to 5,750 cycles to settle and some
       traffic never reached four lookups per cycle. The rule number is
       shared by split rules and cannot name a cached rule.
     - moderate
     - A return whose location (bank, bucket and way) is cached refreshes
       that entry and replaces nothing.
     - The testbench's peak run, started right after a rule write's answer,
       passes at 4,000 lookups per 1,000 cycles.
   * - DR-7
     - A registered ``test_scan_enable`` or ``test_mode`` in a bank loads
       shift data at the first shift edge, so the bank's chains alternate
       between shift and capture and no case analysis can hold them.
     - moderate
     - The three static test inputs reach the banks as buffered nets with no
       register.
     - The ``shift`` mode's case analysis at the top's ports holds every scan
       enable and clock-gate test pin, and sign-off's early run of both
       levels passes. Scan shift simulation has not been run.
   * - DR-8
     - A parser that keeps its credits across a reset, or leaves reset one
       cycle after the lanes, holds credits for entries that do not exist or
       stays one credit short.
     - moderate
     - The parser clears its count with ``rst_n``, the initial credits follow
       a stated delay, and a key that arrives with no credit owed is dropped
       and counted.
     - The testbench's reset run passes. It resets in mid-traffic with the
       parser released one cycle early, with ``rst_n``, one cycle late and
       four cycles late, makes an access right after the first credit, and
       resets while the banks send their initial credits, each reset followed
       by every lane at full rate into its own bank.
   * - DR-9
     - The reset synchronizer and reset registers are scan flops. After shift
       they hold shift data, and ``key_credit`` and ``res_valid`` toggle during
       shift and run free until the lanes leave reset.
     - moderate
     - Both outputs are low while ``test_mode`` is high, and ``rst_n`` stays
       low for eight cycles after the test inputs return.
     - The testbench's bist and reset runs pass. They check both outputs low
       in the test modes and in reset. Scan shift and four-state reset
       simulations have not been run.
   * - DR-10
     - Four banks of 112 um and three channels of 12 um needed 484 um in a
       480 um die. With no east column, the middle channel's mouth held about
       194 pin slots for 200 result pins and the output stage.
     - moderate
     - The die is derived from its parts, about 310 x 510 um with banks of
       about 255 x 118 um and a 15 um east column (see Specification,
       Floorplan).
     - The floorplan check of ``pce_bank`` in CI passes (run
       ``pce_bank_place_4``). The top's outline came to 1:1.41 because its
       logic needs an 84.24 um spine to route (run
       ``pimento_pce_floorplan_trial_2``, open).
   * - R2-1
     - After BIST every word of every macro is zero. A zero mask compares no
       bit, so every unwritten entry matches every key and its word is ORed
       into each lookup of its bucket.
     - serious
     - Reset writes the never-matching entry into every way of every bucket,
       and a delete is the same write.
     - The testbench's unwritten and bist runs pass, each looking up unwritten
       buckets after reset.
   * - R2-2
     - Two cached copies of a wildcard rule, read from different buckets,
       both match one key. While software rewrites the copies one at a time,
       the key gets the OR of the old and the new word.
     - serious
     - Every copy compares all bank-select and bucket bits with the values
       of its own location (see Interface, Rules and matching). The reference
       model checks it.
     - The testbench's unwritten run passes with a rule stored as two
       copies. The reference model's rule-set check covers the finding too.
   * - R2-3
     - The top's IR-drop check leaves out the four banks' current, so the
       drop at the banks' supply pins, which adds to their own 0.5%, is
       understated.
     - moderate
     - Sign-off's drop check of the top carries each bank's power at its
       supply pins, and ``make ir-levels`` adds the top's drop at each bank's
       pins to the bank's own drop.
     - ``make ir-levels`` on ``pimento_pce_route_2`` and ``pce_bank_route_2``
       fails, with 5.50 to 6.15% on VDD and 8.42 to 9.21% on VSS against 2%.
       The top's new grid is analysed in run ``pimento_pce_grid_1`` but not
       yet built into a routed top.
   * - R2-4
     - A position write leaves rules read under the old mapping in flight.
       They return after the invalidation and stay cached under the old
       positions.
     - serious
     - The position write drains the lanes, applies the positions,
       invalidates the cache and then answers (see Interface, Configuration
       packets).
     - The testbench's config run with position writes behind up to eight
       outstanding misses, the ``position_drain`` case file, and the message
       model with its broken variants (see Protocol models). All pass.
   * - R2-5
     - The lanes accepted keys and issued requests while BIST ran, so keys
       met macros that held test patterns and were driven by the engines.
     - moderate
     - While ``test_bist_mode`` is high, ``key_credit`` and ``res_valid`` are
       low, keys are ignored and no lane issues a request.
     - The testbench's bist run passes, with the parser sending whenever it
       holds a credit.
   * - FR-1
     - The die-area goal of 165,000 um2 leaves less spine than the plan drew.
       The bank (250 um), a 15 um east column, margins and a 65 um spine give
       335.5 x 500.3 um, 167,850 um2.
     - serious
     - The east column is narrowed to what the output stage needs. The
       floorplan script derives die 328.37 x 502.47 um (164,998 um2, 1.53:1),
       spine 65.23 um and east column 8.86 um.
     - The floorplan check's outline window and sign-off's die-area goal. The
       placed trial gives 1.53 (run ``pimento_pce_floorplan_trial_4``), and
       neither check has run on a routed top yet.
   * - FR-2
     - A horizontal cut through the cache carries 2,500 to 2,800 nets against
       about 3,090 vertical tracks in a 65 um spine after power and the
       reserve on M3, and spreading the compare north and south repeats the
       cut.
     - serious
     - Nets that only pass the middle run on M7 over the banks' west strip,
       which global routing now offers (its range ends above M7), the spine's
       width is derived from the worst cut, and the cache is treated at its
       structure.
     - Global routing's overflow at the platform's reserve. The placed trial
       before the request copies overflows 30,796 times, with 3,440 nets
       across the worst placed cut against 3,007 tracks (run
       ``pimento_pce_floorplan_trial_4``). Open.
   * - FR-3
     - With the return registers beside each bank's pins, the cycle after
       them would carry up to 250 um of wire and the cache insertion, about
       1,120 ps.
     - serious
     - The return registers stay beside the cache and the write queues. Only
       the request registers move to the bank pins, copied per bank, each
       copy taking its own bank's bucket index.
     - The lane-to-copy cycle's logic is 547.2 ps before wire in the
       synthesized netlist (run ``pimento_pce_synth_3``). After setup repair
       of the placed top (run ``pimento_pce_cts_5``) no path of the top is
       worse than -2.8 ps in the flow's placement estimate. Flat timing of
       DR-1, DR-2 and that cycle with extracted parasitics has not run on
       this RTL.
   * - FR-4
     - The size table stood below the recorded synthesis (55,430 cells in
       run ``pimento_pce_place_4``, not 50,000), and the request copies add
       about 1,700 flip-flops.
     - minor
     - The planned size is the first synthesis, and the locked ceiling is
       110,000. No logic was added or removed to move a count.
     - Sign-off's size check (``signoff run --only size``) passes at 72,160
       cells on the synthesized netlist with the copies (run
       ``pimento_pce_synth_3``).
   * - RC-1
     - The specification's budgets had no row for the two top cycles that
       the stored form changes, the cache compare and the insertion, so the
       change could not be checked against the 710 ps that FR-3 relies on.
     - minor
     - Both cycles are rows of Specification, Timing budgets, with the
       conversion on the insertion cycle's data leg. A cycle model of the
       cache from Interface alone matched the RTL every cycle over ten random
       runs and one directed run with extreme masks, flushes and resets, and
       caught three broken copies.
     - After setup repair of the placed top (run ``pimento_pce_cts_5``) no
       path of the top is worse than -2.8 ps in the flow's placement
       estimate. Flat timing of both cycles has not run on this RTL.
   * - BI-1
     - The pipeline model still checked the old schedule, the bank selected
       at L2 and the index at L3. A drain that left a key in a lookup
       register would let it take its bank under the old positions and its
       index under the new ones, and the model would not see it.
     - moderate
     - The model marks keys in the lookup register at a position write,
       selects the bank as a key loads and checks both selections at the
       move from L1 to L2.
     - ``make model`` on the new model (Protocol models).
   * - BI-2
     - The request copy cycle's row summed its figures without the 5% derate
       and left out its worst path, the valid from the credit count and the
       issue.
     - minor
     - The row holds the valid path (197.8 ps of logic, run
       ``pimento_pce_synth_6``) and the derate, 419 to 455 of 970 ps.
     - After setup repair of the placed top (run ``pimento_pce_cts_5``) no
       path of the top is worse than -2.8 ps in the flow's placement
       estimate. Timing with extracted parasitics has not run on this RTL.
   * - BI-3
     - The change adds a cycle with no budget row, from the FIFO head through
       the bank select into the lookup register, 559.3 ps of logic (run
       ``pimento_pce_synth_5``) with the wire from the FIFO beside the key
       pins.
     - minor
     - A row of Specification, Timing budgets, 666 to 740 of 970 ps.
     - After setup repair of the placed top (run ``pimento_pce_cts_5``) no
       path of the top is worse than -2.8 ps in the flow's placement
       estimate. Timing with extracted parasitics has not run on this RTL.
   * - BI-4
     - Every lane now takes all 224 bucket-position bits, where each copy took
       its own bank's 56, and each lane's index goes to all four copies. The
       middle cut, the floorplan's limit, gains about 112 position nets and
       32 index nets.
     - moderate
     - None needed. Placed on this RTL, the position nets do not show among
       the units that cross the middle channel, and 26 to 28 cross the
       middle of an inner bank. The middle cut fell from 3,133 placed nets
       on the RTL before to 3,038, and to 2,648 with the cache in strips.
     - Runs ``pimento_pce_floorplan_trial_9``,
       ``pimento_pce_floorplan_trial_11`` and
       ``pimento_pce_floorplan_trial_12`` (``make top-cuts``).
   * - BI-5
     - Interface gave no outcome for a key in another lane's lookup stage, or
       loading in the cycle a position write reaches its own, while the
       change's argument rests on it.
     - minor
     - A row of Interface, Requests that meet, in which such a key completes
       under the positions before the write and the write waits for its
       result.
     - The positions and config runs pass on this RTL (run
       ``pimento_pce_synth_5``). No testbench case holds a key in a lookup
       register across a position write on purpose.
