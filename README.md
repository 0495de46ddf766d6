# Pimento-PCE

Pimento-PCE is the ingress packet classifier of one 1.6 Tb/s pipeline of a
12.8 Tb/s switch. Four lanes each take a 128-bit key per cycle over a credit
link, look it up in a shared four-entry ternary rule cache, and send misses to
one of four rule banks. A bank compares the key with every way of one of its
256 buckets in the SRAM cycle and returns the matching rule, which the top
caches and puts back in key order for its lane. The design is built for ASAP7
at 1.0 GHz with OpenROAD-flow-scripts: a top level, `pimento_pce`, with one
hardened partition, `pce_bank`, placed four times, 52 SRAM macros, memory
BIST and scan.

![pimento_pce routed](runs/pimento_pce_route.png)

*`pimento_pce` after its bounded detailed route (run `pimento_pce_route_6`):
the top's logic in the west spine, coloured by reorder buffer, with the four copies
of `pce_bank` east of it and the output stage on the east edge. Red marks
detailed routing's violations, in the middle of the spine east of the
reorder buffers and over `u_bank1` and `u_bank2` just east of their M6
bands. The routed partition is in `runs/pce_bank_route.png` (run
`pce_bank_route_8`, cells coloured by way).*

## Status

`pce_bank` is signed off: `signoff run signoff/pce_bank.toml` ends with
SIGNOFF PASS on the partition built from an empty build folder with the
flow of commit e12aaf7 (run `pce_bank_route_9`), whose grid keeps signal
wires off the M3 pads of its via stacks. The partition before that change,
run `pce_bank_route_8` (flow of 33aec0c, rebuilt with the same layout at
7400b40, 890394a and 55f60bd), also ended with SIGNOFF PASS, but holds
3,709 M3 gaps under the design rule manual's M3.S.2 that sign-off does not
see (run `layout_gaps_1`); it is the partition inside the top's route_6
layout and behind every partition figure below that names it.
`pimento_pce` is routed but not signed off: its sign-off on
`pimento_pce_route_6` (RTL of 890394a, sign-off at bbddf2b, with
`pce_bank_route_8` inside) ends with SIGNOFF FAIL, and every miss of the top
is listed in `signoff/pending`. The top has not been built on
`pce_bank_route_9`.
Two gaps in sign-off itself are open at both levels: its timer drops the
clock behind every clock gate in the `shift` mode, so `make scan-timing`
stands in for the scan shift hops, and its layout check reads some windows of
a large die with a deck that drops gaps at short edges, so `make layout-gaps`
measures the whole die; the top fails it (see Open). The figures below name the run that made
them (rows of `runs/runs.csv`; bench, coverage and mutant figures are CI's).
CI passed on commit f591596 in a fresh clone in 17.7 min (1,061 s); the
commit after it changes only documents.

- `pce_bank` (run `pce_bank_route_9`): SIGNOFF PASS, 27 checks passing with
  `--record`. Setup is met by 31.0 ps into the registers and by 13.6 ps at
  the return outputs, hold by 12.6 ps at FF, the port registers lie within
  31.6 ps of their mean, clock slew is 32.9 ps at TT, and the drop is 0.26%
  on VDD and 0.24% on VSS. The partition keeps its signals out of 21 bands
  of M6 in its west 13.0 um, so that the top's nets on M7 over a bank can
  step down to the spine there, and out of 63,052 M3 obstructions 7 nm wider
  than the M3 pads of its grid's via stacks. `make layout-gaps` finds no
  marker on its whole GDS. The netlist checks, `make scan-timing`, the port
  slack, flat timing, the drop across levels and the views have not been run
  on it; their partition figures below are of `pce_bank_route_8`, where
  `make scan-timing` timed 4,902 scan hop endpoints, every one clocked, with
  hold +11.6 ps at FF.
- `pimento_pce` (run `pimento_pce_route_6`, the current RTL): global route
  overflows 5,075 times, and detailed routing, bounded to two passes, ends
  with 36,382 violations. Sign-off (SIGNOFF FAIL, 20 passed; failed: slack,
  electrical, constrained; open: equiv, rtl, routing, drc, lvs, clocks,
  1 h 45 min at eight threads) gives:
  - setup -784.0 ps at SS in `func` (-663.0 in `route_5`), into clock gate
    enables that the tree clocks early;
  - hold -269.7 ps at FF (-285.9), in the reorder buffers and on scan hops,
    with the key inputs at -192.0 ps;
  - 903 pins over the slew limit at SS (684) and one clock gate 0.25 fF over
    its capacitance limit;
  - a lockup latch behind that gate 138.2 ps short of its pulse width;
  - `u_bank0/test_scan_in[3]` unconstrained in `shift` and `bist`;
  - 391.5 mW on the workload with the banks' 82.14 mW each, and a drop of
    1.41% (VSS) against 1.5%;
  - 35,878 routing violations, 4,193 DRC markers in 19 rules and 1,326 LVS
    shorts from the unfinished routing.

  The netlist checks, the BIST fault sweep (52 of 52 macros), the
  equivalence of synthesized and final netlists apart from the banks'
  scan-in pins, gatesim, coverage and mutants pass on it.
- `make views` built the hand-off views of both levels from `pce_bank_route_8`
  and `pimento_pce_route_6` and checked them (Integration notes, Views); the
  top's views are of a design that is not signed off.

| area | state |
|---|---|
| specification, interface, review table | written (`doc/`), with the scan and BIST maps; the review table holds the floorplan change's findings FR-1 to FR-4, the rule cache review's RC-1 and the bucket index review's BI-1 to BI-5 |
| protocol models | with the rule write drain and every lane's results checked against its earlier keys' rules, the four main runs and `pipeline_whole` end with no error and the twelve broken variants stop with their errors (`make model`; Protocol models gives the states and times) |
| RTL | complete at `WAYS` = 4; changed after the freeze at the top only (see RTL freeze) |
| bench | 12 runs pass in Verilator, with a check in each that no lane is given a rule write's old rule after its new one, the quiet-bank and busy-bank rule write cases in `config`, and the lanes' one configuration packet a cycle in `peak`; coverage and mutants pass at both levels in CI; the top's three surviving mutants are the listed ones of `bench_mutants_1` |
| `pce_bank` | SIGNOFF PASS from an empty build folder with its grid's M3 pads kept clear (run `pce_bank_route_9`, flow of e12aaf7), and before that with its M6 bands (run `pce_bank_route_8`, flow of 33aec0c), and before them (run `pce_bank_route_7`, 4142af5) |
| `pimento_pce` | routed with its global route's overflow (5,075) and detailed routing bounded to two passes (36,382 violations); sign-off fails in slack, electrical and constrained, and is open in equiv, rtl, routing, drc, lvs and clocks (run `pimento_pce_route_6`) |
| netlist checks | on the routed netlists of `pce_bank_route_8` and `pimento_pce_route_6`: scan shift through every chain, four-state reset, BIST, the sweep of a planted fault in each of the 52 macros and the macro paths pass (run `netlist_checks_6`) |
| flat timing | fails in every mode on `pimento_pce_route_6`: DR-1 setup -164.5 ps at SS and hold -179.3 ps at FF, DR-2 setup -111.2 ps at SS and hold -78.3 ps at FF |
| layout gaps | `make layout-gaps` on the whole die of each level's GDS: `pce_bank` passes (`pce_bank_route_9`; 3,709 M3.S.2 gaps of 21.0 nm at the grid's via stacks in `pce_bank_route_8`); `pimento_pce` fails with 32,065 markers, the gaps beside wire ends among them (`pimento_pce_route_6`; run `layout_gaps_1`) |
| scan shift timing | `make scan-timing`: `pce_bank` passes, `pimento_pce` fails hold by 229.0 ps at FF on 80 of 15,657 hop endpoints (`pimento_pce_route_6`) |

Open, with their figures and causes:

- Sign-off's timer loses the rising clock through `ICGx1_ASAP7_75t_R`
  whenever a case analysis holds the gate's SE pin at 1 or its ENA pin at
  any value; a netlist of one gate and one register shows it. The `shift`
  mode holds every gate's SE at 1, so sign-off leaves 12,221 of the top's
  15,657 scan hop endpoints and 2,746 of the partition's 4,902 without a
  clock and reports no miss for them, and flat timing's `shift` mode shares
  the gap. `make scan-timing` (`scripts/scan_timing.tcl`) stands in: it
  reads each level's `shift` constraints without the case analysis on
  `test_mode` and `test_scan_enable`, checks every scan flop's SI pin, every
  lockup latch, every partition scan-in pin and the scan outputs, and fails
  on a miss or on an endpoint without a clock. With the mode's own case
  analysis kept (`SCAN_KEEP_CASE=1`) it fails on both levels for the
  endpoints without a clock. The item stays open in `signoff/pending` as a
  tool row.
- Sign-off's layout check runs the flow's KLayout deck on 36 windows of
  10 um or a fifth of a die, whichever is more, and in that deck M1.S.1 to
  M3.S.1 drop every marker that touches an edge shorter than 36 nm while
  M1.S.2 to M3.S.2 keep only markers that touch no edge longer than 36 nm, so
  a gap beside a wire's end, or a tip facing a side, is never reported: a
  10 nm gap from an 18 nm M1 wire's end to another wire's side gives it no
  marker. `make layout-gaps` (`scripts/layout_gaps.py`) stands in on the
  whole die of each level: every gap under a metal's least spacing at any
  edge, M2's and M3's spacings at short edges (S.2 to S.5 of the ASAP7 design
  rule manual, Table 3.12.1) and every cut under a via's least width. It
  leaves out M1's spacings at short edges, which the kit's own cells break,
  and the corner-to-corner spacing. `make layout-gaps-test` runs it on twelve
  small layouts in CI. Its results (run `layout_gaps_1`):
  - `pce_bank`: no marker (run `pce_bank_route_9`). In `pce_bank_route_8` it
    found 3,709 gaps of 21.0 nm on M3, each from the 34 nm end of an M3 pad
    of the grid's M2 to M5 via stacks to a signal wire's side on the next
    track, against 25 nm (M3.S.2), since the technology LEF lets the router
    keep 18 nm there; the partition's grid now keeps the router 25 nm from
    those pads.
  - `pimento_pce` (run `pimento_pce_route_6`, rebuilt from an empty build
    folder with the flow of 55f60bd, with `pce_bank_route_8` inside):
    32,065 markers. Gaps under the least spacing: 11 on M1 (17.0 nm at
    (8.056, 157.780) um), 779 on M2, 4,327 on M3 (down to 3.0 nm at
    (2.699, 303.219) um), 853 on M4, 196 on M5, 161 on M6 and 12 on M7; at
    short edges 2,501 tip-to-tip gaps on M2 and, on M3, 22,116 tip-to-side
    gaps (14,836 of them the route_8 partition's via-stack pads, 5,371 more
    at the top grid's) and 1,096 tip-to-tip gaps; 9 V3 cuts under 18 nm and
    4 V4 cuts under 24 nm (12.5 nm at (82.627, 205.461) um), all four inside
    the banks' outlines, where the partition's own GDS has none. They come
    from detailed routing bounded to two passes over an overflowing global
    route and from the grids' via-stack pads; the top's grid does not yet
    keep the router off its pads, and the top has not been built on
    `pce_bank_route_9`.

  The item stays open in `signoff/pending` as a tool row.
- The top's global route overflows 5,075 times after the tree, in the
  middle of the spine, on M7 over the banks' west strip and on edges over
  the banks with no track (runs `pimento_pce_route_3` to `_6`). The
  floorplan script itself warns that the worst cut needs a 98.94 um spine
  where the die goal leaves 64.53 um. Detailed routing is bounded to two
  passes and leaves 36,382 violations; nothing is wired above M7 since the
  global route script resets the layer range.
- The top's timing rests on that routing and on its tree (run
  `pimento_pce_cts_6`): the builder roots the register tree over the banks
  and its last level drives leaves over up to 150 um, so the registers spread
  over 589.6 ps at SS in `route_6`; clock gates are clocked at the root of
  their gated branch, so their enables lose 100 to 300 ps, and setup repair
  stalls on them (-549.0 ps at global routing). Bands of the spine fed before
  the tree halve the spread on estimates but add 255 ps of insertion and
  stall repair worse (-418.1 ps); they are an option, off. The hold misses
  at the key inputs, in the reorder buffers and on scan hops come from the
  same tree's late leaves.
- `u_bank0/test_scan_in[3]` has no arrival in `shift` and `bist`. Its lockup
  latch is clocked by a clone of lane 3's FIFO clock gate, as the scan
  stitching takes the launching flop's gated clock. In `bist` that gate is
  held off, because the lanes run only in `func`; in `shift` the timer drops
  its clock. `scan_lockup_122`, clocked behind the overloaded gate of
  `g_bank[2].u_request_copy/g_lane[1]`, misses its pulse width.
- The drop across both levels is measured (`make ir-levels` on
  `pimento_pce_route_6`): at most 1.51% at `u_bank3` on VSS against 2%.
- `make signoff` has not run from a clean checkout to its end, and no
  release is declared. The top's overflow target has been missed by three
  different attempts, so hand-off can go on from the best routed top
  (`pimento_pce_route_6`, on the current RTL).

| target | required | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | `pce_bank` setup +31.0 ps into registers and +13.6 ps at outputs at SS (func, bist); `pimento_pce` -784.0 ps (func), -677.3 ps (bist) | `pce_bank_route_9`, `pimento_pce_route_6` |
| hold at FF | met with 10 ps uncertainty | `pce_bank` +12.6 ps; `pimento_pce` -269.7 ps (-193.5 ps at SS) | `pce_bank_route_9`, `pimento_pce_route_6` |
| partition budgets | `req_*` arrive at 350 ps, `ret_*` leave with 350 ps | inside the bank met: +17.0 ps on the request inputs and +29.7 ps at the return outputs at SS (`make bank-port-slack`); flat on the routed top: DR-1 setup -164.5 ps, hold -179.3 ps; DR-2 setup -111.2 ps, hold -78.3 ps | `pce_bank_route_8`, `pimento_pce_route_6` (flat) |
| lookups, four lanes, no locality | at least 2,400 per 1,000 cycles | 3,367 | bench, workload |
| lookups, every key hits | at least 4,000 per 1,000 cycles | 4,000 | bench, peak |
| one bank under conflict | at least 1,000 per 1,000 cycles | 1,000 (one, two, three and four lanes) | bench, bank |
| memory BIST | all 52 macros, under 6,000 cycles, pass or fail per macro | 2,567 cycles; a fault planted in each of the 52 macros in turn flags exactly its own bit | bench, `netlist_checks_6` |
| macro paths | at most one cell at a macro input, none on read data | met by the partition's 12 macros and the top's 4 | `netlist_checks_6` |
| `pce_bank` size | 12,500 planned, at most 40,000; 12 macros | 12,622 cells at synthesis, 21,041 placed; 12 macros | `pce_bank_route_9` |
| `pimento_pce` size | 55,000 planned, at most 110,000; 4 macros | 56,664 cells at synthesis, 74,371 placed; 4 macros | `pimento_pce_route_6` |
| partition utilization | 52% at the start | 52% in the floorplan; die 249.97 x 120.15 um (30,033 um2, goal 31,000) | `pce_bank_route_8` |
| outline | near 1.6:1 (1.52 to 1.68), die at most 165,000 um2, channels at most 12 um | routed 328.37 x 502.47 um, 1.53, 164,998 um2, channels 2.97 and 11.61 um; global route overflow 5,075 after the tree | `pimento_pce_route_6` |
| layers | partition M1 to M6, top to M7, M8 and M9 power | partition routed on M2 to M6; top on M2 to M7, none above | `pce_bank_route_8`, `pimento_pce_route_6` |
| SLVT | at most 28% of cells | `pce_bank` 10.7% (2,320 of 21,651 in the final netlist); `pimento_pce` 0% (none of 74,371); the whole design 5.8% | `pce_bank_route_8`, `pimento_pce_route_6` (`make layout-figures`) |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | `pce_bank` 0.26% VDD, 0.24% VSS (`pce_bank_route_9`); `pimento_pce` 1.41% with the banks' 82.14 mW each (391.5 mW in all); across both levels at most 1.51% (VSS at `u_bank3`) | `pce_bank_route_8`, `pimento_pce_route_6` (`make ir-levels`) |
| scan | four chains per level, lengths within 10% | `pce_bank` 1,217 and 1,218 flops with 28 lockup latches; top 8,732 to 8,737 flops a chain through chain k of each bank, on the routed netlists | `netlist_checks_6` |
| four-state reset | no control output unknown after reset | passes on both routed netlists | `netlist_checks_6` |
| clock tree | port registers within 50 ps of their mean, clock slew within 60 ps at TT, bank registers level with the top's | `pce_bank`: port registers 31.6 ps, clock slew 32.9 ps, register insertion 362.6 ps mean with 120.6 ps skew (SS, the flow's extraction; `pce_bank_route_9`); top: port registers 334.4 ps, clock slew 658.4 ps on 69 pins, register insertion 773.6 ps mean with 589.6 ps skew (SS, extracted), bank registers 54.7 ps ahead to 230.2 ps behind the top's mean | `pce_bank_route_8`, `pimento_pce_route_6` |

## RTL freeze

The RTL was frozen at commit 9eaa374, after the first routed runs asked for
its last change (the word macros' write data from a register of each way,
asked for by the macro-path check of `pce_bank_route_1`). A later change
needs a reason from a report, a review or a failing test. Nine have been
made since, all at the top, and the partition's RTL is unchanged in logic:

| commit | change | reason |
|---|---|---|
| f481e17 | the request buffers' assertion waits for the bank's first reset (simulation only) | sign-off gatesim of `pimento_pce_route_2` failed it before any reset |
| 2313aa8, 8020a62 | request registers copied per bank, beside each bank's pin edge, each with its own bank's bucket index | flat timing of `pimento_pce_route_2`: the request path (DR-1) missed setup by 907.0 ps with the spine wire in its cycle; design review FR-3 |
| 2b3219a | rule cache entries held in the compare's form, the location's bank one-hot | sign-off's RTL comparison of `pimento_pce_route_2` (1,238 registers, `runs/pimento_pce_route_2_rtl.rst`) and the cache's routing markers |
| d4296e1 | the reorder buffers and the output stage talk one way per cycle: pushes east, a registered credit west, six results held per lane | the placed trial's worst path, the handshake to the output stage in the east column and back in one cycle (1,309.5 ps, run `pimento_pce_floorplan_trial_4`) |
| 5f86c54 | each lane selects its target bank as the key loads into L1 and the bucket index from L1 to L2, so the request copies only register the index | the copies' 16 index selects (about 16,000 cells beside the banks) and their 547.2 ps in the cycle that also carries the spine wire (run `pimento_pce_synth_5`); reviewed as BI-1 to BI-5 |
| 182217d | the nine reset registers of `u_reset` kept apart with a keep on each always block | synthesis had merged them into one, which drove the lanes and the banks through one buffer chain (run `pimento_pce_floorplan_trial_11`) |
| fdf1f83, 2cf2bbc | the rule cache's compare and insert select built as eight kept slices of 16 key bits, the entry registers unchanged | the cache's entry nets, 1,004 of the 3,038 placed nets across the middle channel (run `pimento_pce_floorplan_trial_11`); proven equal by `make cache-equiv` |
| 5f409b5 | the configuration unit's answer select built as eight kept slices of 16 value and mask bits | the vertical overflow beside the cache band on the unit's nets (run `pimento_pce_floorplan_trial_12`); proven equal by `make config-equiv`, which reads the unit at this commit |
| 8a8c019 | a commit or delete waits in lane 0's lookup register until every lookup past the lookup stage has its result, and the cache is cleared as it leaves; lanes 1 to 3 take a configuration packet every cycle | the bench's write order cases, in which a lane was given a rewritten rule and then the rule it replaced (20 errors on 7400b40), and `peak`, in which lanes 1 to 3 answered a configuration packet every other cycle |

The bench passes unchanged on the new RTL, and a new run (`positions`) tests
every bucket position of every bank's copy on every lane. The outline target
is held by the project's floorplan check (`flow/pimento_pce/targets.json`).

`WAYS` stays at 4. The partition came to 12,463 cells at synthesis against a
plan of 20,000, and five or six ways would bring it nearer. They would also
raise the macro count from 52 to 64 or 76 and the partition's macro area by a
quarter or a half, against the plan's 52 macros and its 255 x 118 um bank, so
four ways are nearest the planned size as a whole. The top is far over its
plan instead, because the plan left out the input FIFOs (4,096 flops), the
return registers (1,236) and the write queues; `WAYS` does not change it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file; `pce_defs.vh` sets `WAYS`; `rtl/macros/` holds the project's own models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model, the case generator and the two Murphi models |
| `tests/cases/` | case files written by `model/gen_cases.py` |
| `constraints/` | SDC for each level and mode (`func`, `shift`, `bist`) |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks of each level, and shared scripts in `flow/common/` |
| `signoff/` | sign-off configurations, the locked limits and the list of open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, protocol models, design review and integration notes |
| `runs/` | the run table (`runs.csv`), a record of each run that decided something, and layout pictures |

## Tools

The build needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`, default
`/opt/orfs/flow`) with its asap7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3 with pytest, and `rumur` for the protocol models. The
sign-off is the installed `signoff` command, which the project configures in
`signoff/` and does not contain.

## Build and test

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): model tests, the floorplan check's cases, the gap check's cases, `signoff run --only lock,design,bench,coverage,mutants` on both levels, placement of `pce_bank` with its checks and views, `signoff run --early` on both levels, and the floorplan check |
| `make sim` | every bench run in Verilator, directly |
| `make model` | the Murphi models (outside CI, a few minutes) |
| `make bank-place`, `make bank-cts`, `make bank-route`, `make bank-final` | the partition through each stage |
| `make bank-eco` | repair of the routed partition with extracted parasitics, rerouting only what it changed; a stage of `make signoff` |
| `make cache-equiv`, `make config-equiv` | Yosys equivalence of the sliced rule cache and configuration unit against their unsliced versions (read from the repository's history; the configuration unit at the commit of its slices) |
| `make top-place`, `make top-place-repair`, `make top-cts`, `make top-route`, `make top-final` | the top through each stage |
| `make bank-check`, `make top-check` | the floorplan and scan targets on a placed database, with each port on its own side and, at the top, each bank's pins on its pin edge |
| `make floorplan-test` | the floorplan check on small databases with pins on the wrong side, each of which it must name |
| `make bank-clocks`, `make top-clocks` | insertion delay and skew, one corner a session, and the partitions' registers against the top's |
| `make netlist-checks` | scan shift, four-state reset, BIST with planted faults and macro paths on the final netlists |
| `make flat-timing`, `make ir-levels`, `make layout-figures` | flat timing of both levels, the drop across both levels, and the figures sign-off does not measure |
| `make layout-gaps` | on the whole die of each level's final GDS, every gap under a metal's least spacing at any edge, M2's and M3's spacings at short edges, and every cut under a via's least width (the stand-in for sign-off's windows and its deck's short edges); `make layout-gaps-test` runs it on small layouts that it must pass or fail |
| `make scan-timing` | setup and hold of every scan shift hop of both levels with the clock gates' SE pins left free, from the sign-off netlists and SPEF (the stand-in for sign-off's `shift` mode behind clock gates) |
| `make bank-port-slack`, `make top-port-slack` | the worst slack at each group of a level's ports, per mode and corner, from its sign-off netlist and SPEF |
| `make bank-abstract`, `make top-abstract` | the flow's LEF and Liberty of each level for the level above, one corner a session |
| `make views` | hand-off views of both levels in `build/views/`, from the final databases and the two sign-off runs (Integration notes, Views) |
| `make signoff` | both levels from a clean build to GDS, the floorplan check of each, sign-off of each with `--record`, and the project's own checks |

`build/` holds every result and is not committed. `make signoff` has not yet
run from a clean checkout to its end; the runs above were made stage by
stage with the same targets, and the partition's half of it, from an empty
build folder, is run `pce_bank_route_8`. `make top-route` runs `flow/common/global_route_congested.tcl`
(`make top-grt`), so that global routing keeps any overflow, and then the
flow's detailed routing, bounded to two passes (`make top-drt`).
