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

*`pimento_pce` after its bounded detailed route (run `pimento_pce_route_2`):
the top's logic in the west spine, coloured by reorder buffer, with the four
copies of `pce_bank` east of it and the output stage on the east edge. Red
marks detailed routing's violations, most of them in the patch where the
rule cache sits. This is still the last routed top; its RTL and floorplan
have since changed (see Status). The placed top on the current RTL, with the
cache in strips, is in `runs/pimento_pce_place.png` (run
`pimento_pce_floorplan_trial_13`, placement density), and the routed
partition in `runs/pce_bank_route.png` (run `pce_bank_route_3`, cells
coloured by way).*

## Status

Neither level is signed off. Every miss is listed in `signoff/pending`, and
the figures below name the run that made them (rows of `runs/runs.csv`; bench,
coverage and mutant figures are CI's). The figures in this section come from
the runs named, made with the flow of the commits they name; the README was
last brought up to date at the commit that records `pce_bank_route_6`. CI
passed on commit 0fa4cac in a fresh clone in 29.0 min, with two flow runs
beside it on the same machine (25.9 min alone on 7cfad04); the commits after
it change run records, pending rows and this file only.

- `pce_bank` from an empty build folder (run `pce_bank_route_6`, commit
  efcd204): the partition's half of `make signoff` stops in the ECO stage,
  whose detailed route ends with one M2 end-of-line fault between a held net
  and a new one. Sign-off of the router's database passes 25 checks. The
  port registers are within 47.8 ps of their mean and setup into the
  registers is met, so only two misses remain, the return outputs by
  16.1 ps on 1 of 340 endpoints and the clock slew of one lockup latch
  (61.3 ps against 60), both of which the ECO stage repaired in the run
  before. Hold is +13.6 ps at FF and the drop 0.21% and 0.29%.
- `pce_bank` (run `pce_bank_eco_4`, flow of commit 7cfad04): the ECO stage
  on the routed database of `pce_bank_route_5`, now a stage of
  `make signoff`. Its whole `signoff run` passes 25 checks, among them hold
  (+7.7 ps at FF), clock slew (40.4 ps at TT against 60), data slew, static
  drop (0.28%), drc, lvs, routing and equivalence, and its figures are in
  `runs/signoff.csv`. It misses setup by 1.8 ps on 2 request paths and the
  return outputs' budget by 16.8 ps (12 of 340), and the port registers
  spread 81.9 ps from their mean against 50. Both come from the tree: the
  west band's leaves hang from an H-tree node behind the macro row, 140 ps
  from node to leaf, and way 0's select registers launch 79 ps past the mean.
  Bringing the west band to the mean by splitting its clock nets (run
  `pce_bank_eco_3`) cost the request paths 85 ps of setup, because they
  rely on that late capture, so it was taken out.
- `pimento_pce` has not been routed since `pimento_pce_route_2` (RTL 9eaa374,
  16 checks passing). On the current RTL the floorplan script derives a die
  of 328.37 x 502.47 um (1.53:1, 164,998 um2) with a 64.53 um spine. The
  rule cache's compare and insert select, and the configuration unit's
  answer select, are now built as slices of 16 key bits kept through
  synthesis (proven equal to the unsliced units by `make cache-equiv` and
  `make config-equiv`), and the floorplan stacks them with their registers
  as eight strips across the cache's band. The placed top's trial global
  route at the platform's reserve fell from 42,743 overflow (run
  `pimento_pce_floorplan_trial_11`) to 13,742 and then 5,063 (runs
  `pimento_pce_floorplan_trial_12` and `_13`). What is left is mostly
  horizontal over the inner banks' pin edges. Setup before repair is
  -406.9 ps, in a reorder buffer's reservation, and -2.8 ps after the
  flow's placement repair; the builder's tree on it leaves 239.6 ps of
  register skew (run `pimento_pce_cts_5`). The nine reset registers
  are kept apart in synthesis, which had merged them into one.
- `make views` builds the hand-off views of both levels and checks them
  (Integration notes, Views). It was run on `pce_bank_route_5` and
  `pimento_pce_route_2`, not on a signed-off design.

| area | state |
|---|---|
| specification, interface, review table | written (`doc/`), with the scan and BIST maps; the review table holds the floorplan change's findings FR-1 to FR-4, the rule cache review's RC-1 and the bucket index review's BI-1 to BI-5 |
| protocol models | all runs pass and the ten broken variants fail as expected, on the pipeline with the bank selected as a key loads into L1 (run `protocol_models_1`) |
| RTL | complete at `WAYS` = 4; changed after the freeze at the top only (see RTL freeze) |
| bench | 12 runs pass in Verilator; coverage and mutants pass at both levels in CI; the top's three surviving mutants are the listed ones of `bench_mutants_1` |
| `pce_bank` | from an empty build: routed clean, 25 checks pass, outputs -16.1 ps on one endpoint and one clock pin at 61.3 ps fail, because the ECO stage stopped on one M2 fault (run `pce_bank_route_6`); before, with the ECO: port skew 81.9 ps and slack -16.8 ps (run `pce_bank_eco_4`) |
| `pimento_pce` | placed with the cache in strips, trial global route 5,063 overflow (run `pimento_pce_floorplan_trial_13`); last routed database `pimento_pce_route_2` on the old RTL and floorplan |
| netlist checks | scan shift, four-state reset, BIST of all 52 macros with a planted fault, and macro paths passed on both routed netlists of `pimento_pce_route_2` (run `netlist_checks_3`); not run since |
| flat timing | last run on `pimento_pce_route_2`; fails (DR-1 setup -907.0 ps, DR-2 hold -111.2 ps) |

Open, with their figures and causes:

- The top's floorplan is bound by the die-area goal. With the cache in
  strips, 2,285 placed nets cross the spine at the middle channel, and the
  trial global route overflows 5,063 times, 2,712 of it on M6, over the
  west edge of `u_bank1` and `u_bank2`, where each bank has 922 pins on M4
  and the return nets of all four banks turn west into the cache's strips
  (run `pimento_pce_floorplan_trial_13`).
- The top's tree, its routing, its drop, flat timing and the netlist checks
  are as in `pimento_pce_route_2`; the rows of `signoff/pending` give their
  figures. The top's grid and bumps are redesigned from the measured power
  (run `pimento_pce_grid_1`), and the flow's own drop analysis gives 0.93%
  on VDD and 1.10% on VSS on a placed top against 1.5%, not yet confirmed by
  sign-off.
- The partition's port-register skew and return outputs come from its tree
  (see above). The request paths into the west band carry about 430 ps of
  hold cells, added for the same inputs' hold against registers clocked
  later than the mean, so the band cannot come to the mean without a faster
  request path.
- The ECO stage reads its parasitics with 188 nets of cloned clock gates
  unannotated, and saw setup 24 ps worse than sign-off in
  `pce_bank_eco_4` (`runs/pce_bank_eco_3.rst`).
- `make signoff` from an empty build folder stops in the partition's ECO
  stage on one M2 end-of-line fault against wiring the stage holds fixed
  (run `pce_bank_route_6`). A retry that gave the held nets near the fault
  their guides back was refused by the router (DRT-0218) and is not in the
  flow. No release is declared.
- The top rebuilt on an empty build folder with the partition's placed views
  gives the same synthesis and floorplan as trial 13, and its trial global
  route stops at GRT-0228, an edge usage of 65,535 (run
  `pimento_pce_place_7`).

| target | required | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | `pce_bank` setup -1.8 ps into registers and -16.8 ps at outputs at SS (func, bist); `pimento_pce` -917.4 ps (func), flat -917.4 ps; the current top placed before repair -406.9 ps | `pce_bank_eco_4`, `pimento_pce_route_2`, `pimento_pce_floorplan_trial_13` |
| hold at FF | met with 10 ps uncertainty | `pce_bank` +7.7 ps; `pimento_pce` -104.7 ps; flat -133.1 ps at FF, -163.9 ps at SS | `pce_bank_eco_4`, `pimento_pce_route_2` |
| partition budgets | `req_*` arrive at 350 ps, `ret_*` leave with 350 ps | inside the bank missed: -1.8 ps from `req_valid`, outputs -16.8 ps (met in `pce_bank_route_3`: +25.6 and +16.5 ps); placed top before repair: request paths 184.4 ps inside their 350 ps, return paths 80.6 ps with the bank pins at 650 ps; flat: DR-1 setup -907.0 ps, DR-2 setup +10.8 ps, hold -111.2 ps before the request copies | `pce_bank_eco_4`, `pimento_pce_floorplan_trial_13`, `pimento_pce_route_2` |
| lookups, four lanes, no locality | at least 2,400 per 1,000 cycles | 3,356 | bench, workload |
| lookups, every key hits | at least 4,000 per 1,000 cycles | 4,000 | bench, peak |
| one bank under conflict | at least 1,000 per 1,000 cycles | 1,000 (one, two, three and four lanes) | bench, bank |
| memory BIST | all 52 macros, under 6,000 cycles, pass or fail per macro | 2,567 cycles; a fault planted in one macro flags exactly its own bit | bench, `netlist_checks_3` |
| macro paths | at most one cell at a macro input, none on read data | met by all 52 macros on both routed netlists | `netlist_checks_3` |
| `pce_bank` size | 12,500 planned, at most 40,000; 12 macros | 12,622 cells at synthesis; 12 macros | `pce_bank_eco_4` |
| `pimento_pce` size | 55,000 planned, at most 110,000; 4 macros | 57,003 cells at synthesis (sign-off's size check passed at 72,160 before the output and index changes); 4 macros | `pimento_pce_floorplan_trial_13` |
| partition utilization | 52% at the start | 52% in the floorplan; die 249.97 x 120.15 um (30,033 um2, goal 31,000) | `pce_bank_eco_4` |
| outline | near 1.6:1 (1.52 to 1.68), die at most 165,000 um2, channels at most 12 um | placed 328.37 x 502.47 um, 1.53, 164,998 um2, channels 2.97 and 11.61 um, trial global route 5,063 overflow; last routed top 354.73 x 500.31 um (1.41) | `pimento_pce_floorplan_trial_13`, `pimento_pce_route_2` |
| layers | partition M1 to M6, top to M7, M8 and M9 power | partition routed on M2 to M6; top routed on M2 to M7 | `pce_bank_route_3`, `pimento_pce_route_2` |
| SLVT | at most 28% of cells | `pce_bank` 10.3% (2,281 of 22,140); `pimento_pce` 0% | `pce_bank_route_3`, `pimento_pce_route_2` |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | `pce_bank` 0.27% VDD, 0.28% VSS; `pimento_pce` 6.85% VDD, 7.22% VSS (over, old grid) | `pce_bank_eco_4`, `pimento_pce_route_2` |
| scan | four chains per level, lengths within 10% | `pce_bank` 1,217 and 1,218 flops with 28 lockup latches; top 8,731 to 8,736 flops a chain through chain k of each bank on the current placed netlists (`doc/scan_map.rst`, commit 0126801); 8,245 and 8,249 on the routed netlists of `netlist_checks_3` | `netlist_checks_3` |
| four-state reset | no control output unknown after reset | passes on both routed netlists | `netlist_checks_3` |
| clock tree | port registers within 50 ps of their mean, clock slew within 60 ps at TT, bank registers level with the top's | `pce_bank`: port registers 81.9 ps, clock slew 40.4 ps (81.2 ps on a lockup latch before the ECO gave it a buffer), register insertion 388.0 ps mean with 128.7 ps skew in `pce_bank_route_5` (SS, the flow's extraction); top: 776.5 ps mean, 242.9 ps skew, bank registers 101.2 to 168.7 ps ahead of the top's mean; on a placed trial, the new partition pin feed put the banks' registers -4.2 to +37.4 ps off the top's mean (`pimento_pce_cts_4`) | `pce_bank_eco_4`, `pimento_pce_route_2` |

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
| `make ci` | the test command (`.ci/run` calls it): model tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, placement of `pce_bank` with its checks and views, `signoff run --early` on both levels, and the floorplan check |
| `make sim` | every bench run in Verilator, directly |
| `make model` | the Murphi models (outside CI, a few minutes) |
| `make bank-place`, `make bank-cts`, `make bank-route`, `make bank-final` | the partition through each stage |
| `make bank-eco` | repair of the routed partition with extracted parasitics, rerouting only what it changed; a stage of `make signoff` |
| `make cache-equiv`, `make config-equiv` | Yosys equivalence of the sliced rule cache and configuration unit against their unsliced versions (read from the repository's history) |
| `make top-place`, `make top-place-repair`, `make top-cts`, `make top-route`, `make top-final` | the top through each stage |
| `make bank-check`, `make top-check` | the floorplan and scan targets on a placed database |
| `make bank-clocks`, `make top-clocks` | insertion delay and skew, one corner a session, and the partitions' registers against the top's |
| `make netlist-checks` | scan shift, four-state reset, BIST with planted faults and macro paths on the final netlists |
| `make flat-timing`, `make ir-levels`, `make layout-figures` | flat timing of both levels, the drop across both levels, and the figures sign-off does not measure |
| `make bank-abstract`, `make top-abstract` | the flow's LEF and Liberty of each level for the level above, one corner a session |
| `make views` | hand-off views of both levels in `build/views/`, from the final databases and the two sign-off runs (Integration notes, Views) |
| `make signoff` | both levels from a clean build to GDS, sign-off of each with `--record`, and the project's own checks |

`build/` holds every result and is not committed. `make signoff` has not yet
run from a clean checkout; the runs above were made stage by stage with the
same targets. `make top-route` runs `flow/common/global_route_congested.tcl`
(`make top-grt`), so that global routing keeps any overflow, and then the
flow's detailed routing, bounded to two passes (`make top-drt`).
