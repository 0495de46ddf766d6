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

*`pimento_pce` after its bounded detailed route (run `pimento_pce_route_5`):
the top's logic in the west spine, coloured by reorder buffer, with the four copies
of `pce_bank` east of it and the output stage on the east edge. Red marks
detailed routing's violations, in the middle of the spine east of the
reorder buffers and over `u_bank1` and `u_bank2` just east of their M6
bands. The routed partition is in `runs/pce_bank_route.png` (run
`pce_bank_route_8`, cells coloured by way).*

## Status

`pce_bank` is signed off: `signoff run signoff/pce_bank.toml` ends with
SIGNOFF PASS on the partition built from an empty build folder with the
flow of commit 33aec0c (run `pce_bank_route_8`), and again, with the same
layout, when both levels were rebuilt at 7400b40 and 890394a (run
`pimento_pce_route_6`). The top of `pimento_pce_route_6` is the first on the
RTL with the rule write drain and the lanes' configuration packet rate; it is
routed but has not been through sign-off, so the top's figures below are
those of `pimento_pce_route_5`. `pimento_pce` is routed
but not signed off, and every miss of the top is listed in
`signoff/pending`. The figures below name the run that made them (rows of
`runs/runs.csv`; bench, coverage and mutant figures are CI's). CI passed on
commit 45d173d in a fresh clone in 17.2 min (1,029 s), against an aim of
20 min; the commits after it change only documents.

- `pce_bank` (run `pce_bank_route_8`): SIGNOFF PASS, 28 checks passing with
  `--record`, and 29 when it was run again from the project's root on the
  same databases (`pimento_pce_route_5`): the first run, made in another
  folder, had recorded no GDS among its inputs, so the top's levels check
  could not find it and the top's power and drop gave the banks no current. Setup is met by 18.8 ps into the registers and by 29.4 ps at
  the return outputs, hold by 11.6 ps at FF, the port registers lie within
  43.6 ps of their mean, clock slew is 34.3 ps at TT, and the drop is 0.21%
  on VDD and 0.29% on VSS. The partition keeps its signals out of 21 bands
  of M6 in its west 13.0 um, so that the top's nets on M7 over a bank can
  step down to the spine there.
- `pimento_pce` (run `pimento_pce_route_5`, scripts of 18b998d from
  global routing on, on `pimento_pce_route_4`'s tree): global routing now
  repairs slew and capacitance on its own parasitics (637 buffers), and the
  flow's constraints give scan-shift endpoints the shift period. Its global
  route overflows 4,931 times, so the overflow target stays missed after
  three different attempts (`pimento_pce_floorplan_trial_13`,
  `pimento_pce_place_8`, `pimento_pce_place_9` and `_10`). Detailed
  routing, bounded to two passes, ends with 32,996 violations. Sign-off
  (SIGNOFF FAIL, 19 passed) now counts each bank with its own run's
  82.23 mW: 391.9 mW in all, and the drop is 1.38% against 1.5% (route_4's
  1.37% left the banks out). Setup misses by 663.0 ps at SS (-697.8 in
  `route_4`) into clock gate enables that the tree clocks early; hold misses
  by 285.9 ps at FF at the key input registers; 684 pins are over the slew
  limit (2,098), none over capacitance (2). gatesim, size and equiv did not
  run: this run's build folder lacked the synthesized netlist
  (`1_2_yosys.v`), a setup error of the run, not of the design; they passed
  on `route_4`.
- `pimento_pce` (run `pimento_pce_route_6`, current RTL, its own tree):
  global route overflows 5,075 times with setup at -673.2 ps after its
  repair, detailed routing ends with 36,382 violations after two passes, and
  the registers spread over 589.6 ps at SS (437.7 in `route_5`). The floorplan
  check, which now holds every port to its own side and every partition pin
  to its edge, passes. Sign-off, flat timing, the drop across both levels,
  the netlist checks and the views were not run on it.
- `make views` builds the hand-off views of both levels and checks them
  (Integration notes, Views). `make views-bank` was run on
  `pce_bank_route_8` and `make views-top` on `pimento_pce_route_4` (610 s,
  the netlist and the three SPEF files read together with no name missing);
  the top's views are of a design that is not signed off.

| area | state |
|---|---|
| specification, interface, review table | written (`doc/`), with the scan and BIST maps; the review table holds the floorplan change's findings FR-1 to FR-4, the rule cache review's RC-1 and the bucket index review's BI-1 to BI-5 |
| protocol models | with the rule write drain and every lane's results checked against its earlier keys' rules, the four main runs and `pipeline_whole` end with no error and the twelve broken variants stop with their errors (`make model`; Protocol models gives the states and times) |
| RTL | complete at `WAYS` = 4; changed after the freeze at the top only (see RTL freeze) |
| bench | 12 runs pass in Verilator, with a check in each that no lane is given a rule write's old rule after its new one, the quiet-bank and busy-bank rule write cases in `config`, and the lanes' one configuration packet a cycle in `peak`; coverage and mutants pass at both levels in CI; the top's three surviving mutants are the listed ones of `bench_mutants_1` |
| `pce_bank` | SIGNOFF PASS from an empty build folder with its M6 bands (run `pce_bank_route_8`, flow of 33aec0c), and before them (run `pce_bank_route_7`, 4142af5) |
| `pimento_pce` | routed with its global route's overflow (4,931) and detailed routing bounded to two passes (32,996 violations); sign-off fails in slack, routing, drc, lvs, clocks, electrical and the RTL comparison, and gatesim, size and equiv did not run for a missing netlist in the run's folder (run `pimento_pce_route_5`) |
| netlist checks | not run on `pimento_pce_route_5`; on the routed netlists of `pce_bank_route_8` and `pimento_pce_route_4`: scan shift through every chain, four-state reset, BIST, the sweep of a planted fault in each of the 52 macros and the macro paths pass (run `netlist_checks_5`) |
| flat timing | fails in every mode on `pimento_pce_route_5`: DR-1 setup -90.4 ps, DR-2 setup -64.9 ps and hold -213.1 ps at SS |

Open, with their figures and causes:

- The top's global route overflows 4,931 times after the tree, in the
  middle of the spine, on M7 over the banks' west strip and on edges over
  the banks with no track (runs `pimento_pce_route_3` and `_4`). The
  floorplan script itself warns that the worst cut needs a 98.94 um spine
  where the die goal leaves 64.53 um. Detailed routing is bounded to two
  passes and leaves 32,996 violations; nothing is wired above M7 since the
  global route script resets the layer range (`pimento_pce_route_5`).
- The top's timing rests on that routing and on its tree (run
  `pimento_pce_cts_6`): the builder roots the register tree over the banks
  and its last level drives leaves over up to 150 um, so the registers spread
  over 437.7 ps at SS; clock gates are clocked at the root of their gated
  branch, so their enables lose 100 to 300 ps, and setup repair stalls on
  them (-549.0 ps at global routing). Bands of the spine fed before the tree
  halve the spread on estimates but add 255 ps of insertion and stall repair
  worse (-418.1 ps); they are an option, off. The key inputs' hold
  (-285.9 ps at FF) is the same tree's late leaf. Sign-off's `func` and
  `bist` modes no longer time the banks' `test_scan_in` pins (-339.3 ps at TT
  in `route_5`), with the reason beside the exception; no full sign-off run
  has used the exception yet. An early sign-off run on `route_6`'s final
  database finds the exception matching its paths, and fails `constrained`
  on one endpoint, `u_bank0/test_scan_in[3]`, unconstrained in `shift` and
  `bist`; its cause has not been looked into.
- The drop across both levels is measured (`make ir-levels` on
  `pimento_pce_route_5`): at most 1.51% at `u_bank3` on VSS against 2%.
- `make signoff` has not run from a clean checkout to its end, and no
  release is declared. The top's overflow target has been missed by three
  different attempts, so hand-off can go on from the best routed top
  (`pimento_pce_route_5`); `make views-top` was last run on `route_4`.

| target | required | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | `pce_bank` setup +18.8 ps into registers and +29.4 ps at outputs at SS (func, bist); `pimento_pce` -663.0 ps (func, bist), -697.8 ps in `pimento_pce_route_4` | `pce_bank_route_8`, `pimento_pce_route_5` |
| hold at FF | met with 10 ps uncertainty | `pce_bank` +11.6 ps; `pimento_pce` -285.9 ps (-236.8 ps at SS) | `pce_bank_route_8`, `pimento_pce_route_5` |
| partition budgets | `req_*` arrive at 350 ps, `ret_*` leave with 350 ps | inside the bank met: +18.8 ps into registers, outputs +29.4 ps; placed top after repair: request paths +198.3 ps inside their 350 ps, return paths +77.5 ps with the bank pins at 650 ps; flat on the routed top: DR-1 setup -118.2 ps, DR-2 setup -181.2 ps, DR-2 hold -211.6 ps | `pce_bank_route_8`, `pimento_pce_route_3` (placed), `pimento_pce_route_4` (flat) |
| lookups, four lanes, no locality | at least 2,400 per 1,000 cycles | 3,356 | bench, workload |
| lookups, every key hits | at least 4,000 per 1,000 cycles | 4,000 | bench, peak |
| one bank under conflict | at least 1,000 per 1,000 cycles | 1,000 (one, two, three and four lanes) | bench, bank |
| memory BIST | all 52 macros, under 6,000 cycles, pass or fail per macro | 2,567 cycles; a fault planted in each of the 52 macros in turn flags exactly its own bit | bench, `netlist_checks_5` |
| macro paths | at most one cell at a macro input, none on read data | met by the partition's 12 macros and the top's 4 | `netlist_checks_5` |
| `pce_bank` size | 12,500 planned, at most 40,000; 12 macros | 12,622 cells at synthesis, 21,651 placed; 12 macros | `pce_bank_route_8` |
| `pimento_pce` size | 55,000 planned, at most 110,000; 4 macros | 57,003 cells at synthesis (sign-off's size check passed at 72,160 before the output and index changes); 4 macros | `pimento_pce_floorplan_trial_13` |
| partition utilization | 52% at the start | 52% in the floorplan; die 249.97 x 120.15 um (30,033 um2, goal 31,000) | `pce_bank_route_8` |
| outline | near 1.6:1 (1.52 to 1.68), die at most 165,000 um2, channels at most 12 um | routed 328.37 x 502.47 um, 1.53, 164,998 um2, channels 2.97 and 11.61 um; global route overflow 4,931 after the tree | `pimento_pce_route_4` |
| layers | partition M1 to M6, top to M7, M8 and M9 power | partition routed on M2 to M6; top on M2 to M7, none above | `pce_bank_route_8`, `pimento_pce_route_4` |
| SLVT | at most 28% of cells | `pce_bank` 10.7% (2,320 of 21,651 in the final netlist); `pimento_pce` 0% (none of 74,803) | `pce_bank_route_8`, `pimento_pce_route_4` |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | `pce_bank` 0.21% VDD, 0.29% VSS; `pimento_pce` 1.38% with the banks' 82.23 mW each (391.9 mW in all); across both levels at most 1.51% (VSS at `u_bank3`) | `pce_bank_route_8`, `pimento_pce_route_5` (`make ir-levels`) |
| scan | four chains per level, lengths within 10% | `pce_bank` 1,217 and 1,218 flops with 28 lockup latches; top 8,731 to 8,736 flops a chain through chain k of each bank, on the routed netlists | `netlist_checks_5` |
| four-state reset | no control output unknown after reset | passes on both routed netlists | `netlist_checks_5` |
| clock tree | port registers within 50 ps of their mean, clock slew within 60 ps at TT, bank registers level with the top's | `pce_bank`: port registers 43.6 ps, clock slew 34.3 ps, register insertion 386.0 ps mean with 83.9 ps skew (SS, the flow's extraction); top: port registers 318.7 ps, clock slew 404.3 ps on 5 pins, register insertion 723.4 ps mean with 459.9 ps skew (SS, extracted), bank registers 42.1 ps ahead to 46.3 ps behind the top's mean | `pce_bank_route_8`, `pimento_pce_route_4` |

## RTL freeze

The RTL was frozen at commit 9eaa374, after the first routed runs asked for
its last change (the word macros' write data from a register of each way,
asked for by the macro-path check of `pce_bank_route_1`). A later change
needs a reason from a report, a review or a failing test. Eight have been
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
| 5f409b5 | the configuration unit's answer select built as eight kept slices of 16 value and mask bits | the vertical overflow beside the cache band on the unit's nets (run `pimento_pce_floorplan_trial_12`); proven equal by `make config-equiv` |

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
| `make ci` | the test command (`.ci/run` calls it): model tests, the floorplan check's cases, `signoff run --only lock,design,bench,coverage,mutants` on both levels, placement of `pce_bank` with its checks and views, `signoff run --early` on both levels, and the floorplan check |
| `make sim` | every bench run in Verilator, directly |
| `make model` | the Murphi models (outside CI, a few minutes) |
| `make bank-place`, `make bank-cts`, `make bank-route`, `make bank-final` | the partition through each stage |
| `make bank-eco` | repair of the routed partition with extracted parasitics, rerouting only what it changed; a stage of `make signoff` |
| `make cache-equiv`, `make config-equiv` | Yosys equivalence of the sliced rule cache and configuration unit against their unsliced versions (read from the repository's history) |
| `make top-place`, `make top-place-repair`, `make top-cts`, `make top-route`, `make top-final` | the top through each stage |
| `make bank-check`, `make top-check` | the floorplan and scan targets on a placed database, with each port on its own side and, at the top, each bank's pins on its pin edge |
| `make floorplan-test` | the floorplan check on small databases with pins on the wrong side, each of which it must name |
| `make bank-clocks`, `make top-clocks` | insertion delay and skew, one corner a session, and the partitions' registers against the top's |
| `make netlist-checks` | scan shift, four-state reset, BIST with planted faults and macro paths on the final netlists |
| `make flat-timing`, `make ir-levels`, `make layout-figures` | flat timing of both levels, the drop across both levels, and the figures sign-off does not measure |
| `make bank-abstract`, `make top-abstract` | the flow's LEF and Liberty of each level for the level above, one corner a session |
| `make views` | hand-off views of both levels in `build/views/`, from the final databases and the two sign-off runs (Integration notes, Views) |
| `make signoff` | both levels from a clean build to GDS, the floorplan check of each, sign-off of each with `--record`, and the project's own checks |

`build/` holds every result and is not committed. `make signoff` has not yet
run from a clean checkout to its end; the runs above were made stage by
stage with the same targets, and the partition's half of it, from an empty
build folder, is run `pce_bank_route_8`. `make top-route` runs `flow/common/global_route_congested.tcl`
(`make top-grt`), so that global routing keeps any overflow, and then the
flow's detailed routing, bounded to two passes (`make top-drt`).
