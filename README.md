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
have since changed (see Status). The routed partition is in
`runs/pce_bank_route.png` (run `pce_bank_route_3`, cells coloured by way).*

## Status

Neither level is signed off. Every miss is listed in `signoff/pending`, and
the figures below name the run that made them (rows of `runs/runs.csv`; bench,
coverage and mutant figures are CI's).

- `pce_bank` (run `pce_bank_route_5`, flow of commit f506629) routes clean,
  and its whole `signoff run` passes 25 checks, hold (+8.0 ps) and the static
  drop (0.27% and 0.28%) among them. Moving each clock leaf buffer to its
  registers took the clock slew from 240.3 ps on 45 pins to 81.2 ps on one
  lockup latch (limit 60 at TT). It fails on setup, -25.2 ps at `ret_rule`
  (7 outputs) and -7.3 ps on 3 request paths, where `pce_bank_route_3` had
  +16.5 ps, on 79.5 ps of port-register skew against 50, on one pin 7.6 ps
  over the data slew limit, and on `record`, since `runs/signoff.csv` still
  holds `pce_bank_route_3`'s figures.
- `pimento_pce` has new RTL and a new floorplan, neither yet routed. The
  request registers are copied per bank beside each bank's pin edge, the
  rule cache holds its entries in the form that the compare reads, the
  reorder buffers talk to the output stage one way per cycle, and each lane
  now selects its bucket index a cycle before the copies, which only
  register it (commit 5f86c54, run `pimento_pce_synth_5`: 56,686 cells, from
  72,817). The floorplan script derives a die of 328.37 x 502.47 um (1.53:1,
  164,998 um2) with a 65.23 um spine. Its placed trials on the RTL before the
  index change left 30,796 global routing overflow at the platform's reserve
  without the copies (run `pimento_pce_floorplan_trial_4`). With them, global
  placement now converges once the fences are released before detailed
  placement and the trial repairs are not kept, and the trial global route
  overflows 23,280 at the reserve, 15,000 of its vertical overflow in the
  cache band, with setup at -586.6 ps before repair, led by the lanes' reset
  fanout (run `pimento_pce_floorplan_trial_6`).
  The last routed top is still `pimento_pce_route_2` (RTL 9eaa374), whose
  whole run failed with 16 checks passing.
- The ECO stage (`make bank-eco`, `flow/common/eco.tcl`) now converges. On
  `pce_bank_route_3`'s routed database it removed the slew pin (worst
  302.4 ps against 320 at sign-off) and kept setup at +16.5 ps and hold at
  +8.4 ps. It reroutes only the 256 nets it changed or crowded and holds the
  rest as fixed wiring, with its detailed route clean in four passes in
  30.7 min on 4 threads (run `pce_bank_eco_2`). It is not yet a stage of
  `make signoff`, and it has not been run on `pce_bank_route_5`.

| area | state |
|---|---|
| specification, interface, review table | written (`doc/`), with the scan and BIST maps; the review table holds the floorplan change's findings FR-1 to FR-4, the rule cache review's RC-1 and the bucket index review's BI-1 to BI-5 |
| protocol models | all runs pass and the ten broken variants fail as expected, on the pipeline with the bank selected as a key loads into L1 |
| RTL | complete at `WAYS` = 4; changed after the freeze for the request copies and the cache's stored form (see RTL freeze) |
| bench | 12 runs pass in Verilator; coverage 99.7% of lines and 99.6% of branches at the top, 100% and 100% in the partition; mutants caught: partition 28 of 30 and 19 of 20, top 29 of 30 and 19 of 20 (CI on commit fb21633), and no survivor shows at the top's ports (run `bench_mutants_1`) |
| `pce_bank` | routed clean, whole sign-off run: 25 checks pass; slack (-25.2 ps), clocks (port skew 79.5 ps, clock slew 81.2 ps on one pin), electrical (one slew pin) and record fail (run `pce_bank_route_5`) |
| `pimento_pce` | synthesized with the request copies; new floorplan placed without them only; last routed database `pimento_pce_route_2` on the old RTL and floorplan |
| netlist checks | scan shift, four-state reset, BIST of all 52 macros with a planted fault, and macro paths passed on both routed netlists of `pimento_pce_route_2` (run `netlist_checks_3`); not run on `pce_bank_route_3` |
| flat timing | last run on `pimento_pce_route_2`; fails (DR-1 setup -907.0 ps, DR-2 hold -111.2 ps) |

Open, with their figures and causes:

- The top's floorplan is bound by the die-area goal. The worst cut, through
  the rule cache at the middle channel, carries 3,440 placed nets across the
  spine against 3,007 tracks at the platform's reserve (the estimate with
  the copies asks for an 83.34 um spine against 65.23 um), and global routing
  now offers M7 over the banks, whose effect has not been measured. Global
  placement with the copies' regions did not converge.
- The handshake between each reorder buffer and the output stage in the east
  column went there and back in one cycle (1,309.5 ps on the placed trial).
  It is now one way per cycle, with a credit returned from a register
  (commit d4296e1, synthesis run `pimento_pce_synth_4`: 72,817 cells), and
  has not been placed.
- The request copies' cycle now holds the spine wire and 194.7 ps of logic
  (the valid from the credit count), and the lane's new bank select and
  bucket index cycles 559.3 and 606.5 ps before wire, in the synthesized
  netlist (run `pimento_pce_synth_5`). The index change sends every bank's
  bucket positions to every lane, which adds about 144 nets to the middle
  cut (review finding BI-4); no floorplan has been run on it yet.
- The top's grid and bumps are redesigned from the measured power (run
  `pimento_pce_grid_1`). The flow's own drop analysis, calibrated against
  sign-off's figures on `pimento_pce_route_2` (0.99 and 1.07), gives 0.93% on
  VDD and 1.10% on VSS on the placed top against 1.5%, where the old grid gave
  6.68% and 6.74%. Sign-off's own drop check has not run on it, nor has a
  route.
- The top's tree and its routing are as in `pimento_pce_route_2`; the rows of
  `signoff/pending` give their figures.
- The rule cache's RTL comparison (1,238 differing registers in
  `pimento_pce_route_2`) came from synthesis recoding a 2-bit field as a
  one-hot state machine (`runs/pimento_pce_route_2_rtl.rst`); the RTL now
  holds it one-hot, and no routed top has been compared since.
- `make signoff` has not run from a clean checkout.

| target | required | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | `pce_bank` setup -25.2 ps at SS (func, bist; +16.5 ps in `pce_bank_route_3`); `pimento_pce` -917.4 ps (func), flat -917.4 ps | `pce_bank_route_5`, `pimento_pce_route_2` |
| hold at FF | met with 10 ps uncertainty | `pce_bank` +8.0 ps; `pimento_pce` -104.7 ps; flat -133.1 ps at FF, -163.9 ps at SS | `pce_bank_route_5`, `pimento_pce_route_2` |
| partition budgets | `req_*` arrive at 350 ps, `ret_*` leave with 350 ps | inside the bank missed: -7.3 ps from `req_valid`, outputs -25.2 ps (met in `pce_bank_route_3`: +25.6 and +16.5 ps); flat: DR-1 setup -907.0 ps, DR-2 setup +10.8 ps, hold -111.2 ps before the request copies | `pce_bank_route_5`, `pimento_pce_route_2` |
| lookups, four lanes, no locality | at least 2,400 per 1,000 cycles | 3,356 | bench, workload |
| lookups, every key hits | at least 4,000 per 1,000 cycles | 4,000 | bench, peak |
| one bank under conflict | at least 1,000 per 1,000 cycles | 1,000 (one, two, three and four lanes) | bench, bank |
| memory BIST | all 52 macros, under 6,000 cycles, pass or fail per macro | 2,567 cycles; a fault planted in one macro flags exactly its own bit | bench, `netlist_checks_3` |
| macro paths | at most one cell at a macro input, none on read data | met by all 52 macros on both routed netlists | `netlist_checks_3` |
| `pce_bank` size | 12,500 planned, at most 40,000; 12 macros | 12,622 cells at synthesis; 12 macros | `pce_bank_route_3` |
| `pimento_pce` size | 55,000 planned, at most 110,000; 4 macros | 56,686 cells at synthesis (sign-off's size check passed at 72,160 before the output and index changes); 4 macros | `pimento_pce_synth_5` |
| partition utilization | 52% at the start | 52% in the floorplan, 56.5% routed; die 249.97 x 120.15 um (30,033 um2, goal 31,000) | `pce_bank_route_5` |
| outline | near 1.6:1 (1.52 to 1.68), die at most 165,000 um2, channels at most 12 um | placed trial 328.37 x 502.47 um, 1.53, 164,998 um2, channels 2.97 and 11.61 um; last routed top 354.73 x 500.31 um (1.41) | `pimento_pce_floorplan_trial_4`, `pimento_pce_route_2` |
| layers | partition M1 to M6, top to M7, M8 and M9 power | partition routed on M2 to M6; top routed on M2 to M7 | `pce_bank_route_3`, `pimento_pce_route_2` |
| SLVT | at most 28% of cells | `pce_bank` 10.3% (2,281 of 22,140); `pimento_pce` 0% | `pce_bank_route_3`, `pimento_pce_route_2` |
| static IR drop | 2% per rail (0.5% partition, 1.5% top) | `pce_bank` 0.27% VDD, 0.28% VSS; `pimento_pce` 6.85% VDD, 7.22% VSS (over) | `pce_bank_route_5`, `pimento_pce_route_2` |
| scan | four chains per level, lengths within 10% | `pce_bank` 1,217 and 1,218 flops with 28 lockup latches; top 8,245 and 8,249 flops a chain through chain k of each bank | `netlist_checks_3` |
| four-state reset | no control output unknown after reset | passes on both routed netlists | `netlist_checks_3` |
| clock tree | port registers within 50 ps of their mean, clock slew within 60 ps at TT, bank registers level with the top's | `pce_bank`: port registers 79.5 ps, clock slew 81.2 ps on one lockup latch (240.3 ps on 45 pins in `pce_bank_route_3`), register insertion 388.0 ps mean with 128.7 ps skew (SS, the flow's extraction); top: 776.5 ps mean, 242.9 ps skew, bank registers 101.2 to 168.7 ps ahead of the top's mean; on a placed trial, the new partition pin feed put the banks' registers -4.2 to +37.4 ps off the top's mean (`pimento_pce_cts_4`) | `pce_bank_route_5`, `pimento_pce_route_2` |

## RTL freeze

The RTL was frozen at commit 9eaa374, after the first routed runs asked for
its last change (the word macros' write data from a register of each way,
asked for by the macro-path check of `pce_bank_route_1`). A later change
needs a reason from a report, a review or a failing test. Three have been
made since, all at the top, and the partition's RTL is unchanged in logic:

| commit | change | reason |
|---|---|---|
| f481e17 | the request buffers' assertion waits for the bank's first reset (simulation only) | sign-off gatesim of `pimento_pce_route_2` failed it before any reset |
| 2313aa8, 8020a62 | request registers copied per bank, beside each bank's pin edge, each with its own bank's bucket index | flat timing of `pimento_pce_route_2`: the request path (DR-1) missed setup by 907.0 ps with the spine wire in its cycle; design review FR-3 |
| 2b3219a | rule cache entries held in the compare's form, the location's bank one-hot | sign-off's RTL comparison of `pimento_pce_route_2` (1,238 registers, `runs/pimento_pce_route_2_rtl.rst`) and the cache's routing markers |
| d4296e1 | the reorder buffers and the output stage talk one way per cycle: pushes east, a registered credit west, six results held per lane | the placed trial's worst path, the handshake to the output stage in the east column and back in one cycle (1,309.5 ps, run `pimento_pce_floorplan_trial_4`) |
| 5f86c54 | each lane selects its target bank as the key loads into L1 and the bucket index from L1 to L2, so the request copies only register the index | the copies' 16 index selects (about 16,000 cells beside the banks) and their 547.2 ps in the cycle that also carries the spine wire (run `pimento_pce_synth_5`); reviewed as BI-1 to BI-5 |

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
| `make bank-eco` | repair of the routed partition with extracted parasitics (out of `make signoff` until its reroute keeps untouched wires) |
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
