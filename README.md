# Turnstone-FBC

Turnstone-FBC is the lossless framebuffer compression encoder of a GPU write
path. It takes 8x4 tiles of 32-bit RGBA pixels on a 256-bit AXI4-Stream input,
eight pixels a cycle, codes each tile on its own in one of eight identical lanes
(pair hash, 16-entry match window, median predictor, prefix-coded tokens,
bit-aligned packer with raw fallback), and sends the coded tiles in arrival
order on a 256-bit AXI4-Stream output, with a 64-bit header stream kept in a
256x32 SRAM. Configuration is AXI4-Lite at half the core clock. The block is
built in ASAP7 for 1.06 GHz at SS, 0.63 V, 100 C: the lane `fbc_lane` is
hardened once and placed eight times in the top `fbc_top`.

![fbc_lane placement by unit, run L5](doc/images/fbc_lane_placement.png)

**Status: the lane is signed off; the top is not.** `fbc_lane` passes its
whole sign-off run on the replayed virus vectors (run T7, `SIGNOFF PASS
fbc_lane: 28 passed`), with its figures recorded in `runs/signoff.csv`. The
top's last whole sign-off run (T8, `SIGNOFF FAIL fbc_top: 22 passed`) passes
the static drop for the first time (1.143% on VDD and 1.642% on VSS against
2.1%), and fails only on that check's now unused pending row. Setup is met
at every corner (+5.6 ps at SS). Still open, each with its figure in
`signoff/pending`:

- 11 routing markers next to the output pins and on M6 beside a lane, with
  3 shorts in LVS.
- 15 DRC markers on M6.
- Hold: 10.6 ps at SS and 28 ps at FF inside merge stages 0 and 1, and
  41.6 ps on AXI4-Lite inputs in shift mode.
- Slew on 117 pins (worst 403 ps against 320).
- Port-register skew at SS, 48.1 ps against 47.15.

Run T8 cleared the strip over the pixel input pins, which had held 97% of
the unfenced route's markers. It also placed the M5 straps 3.0 um apart
for the drop, padded the pin-dense cells for the router, and added a timing
ECO stage and a routing ECO stage; see
`runs/T8_top_pixel_zone_grid_and_eco.rst`. T8's databases are rebuilt by
`make TOP_DR_END_ITER=16 TOP_ROUTE_REPAIR_ROUNDS=0 top-gds`, since its
route was bounded at 16 rounds for time. The RTL is frozen at commit
93fb886, with the outline and pin order in `doc/outline.rst`. Figures below
come from the runs named, on the commits given in `runs/runs.rst`.

![fbc_top placement by unit and region, final database of run T8](doc/images/fbc_top_placement.png)

![fbc_top global-route congestion, run T8](doc/images/fbc_top_congestion.png)

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sign-off, lane | `SIGNOFF PASS` | PASS, 28 checks (replayed virus vectors) | L5, T7 |
| setup, lane | slack >= 0 at 0.943 ns, every mode and corner | +17.8 ps (extracted) | L5 |
| hold, lane | slack >= 0 | +3.1 ps (FF) | L5 |
| static drop in a lane | <= 0.3% at virus power | 0.286% VDD, 0.281% VSS (virus vectors) | T7 |
| lane DRC, LVS, routing, slew | clean | clean | L5 |
| setup at SS, top (placed, ideal clock) | within 47 ps (5%) at trial netlist | +117.6 ps | T4 |
| setup and hold, top (after the tree and repair, placement parasitics) | slack >= 0 | setup -2.2 ps, hold +10.9 ps (SS); hold +9.4 ps (FF) | T8 |
| setup and hold, top (global route, its own parasitics, after repair on them) | slack >= 0 | setup -2.7 ps, hold +13.8 ps (SS); hold +9.7 ps (FF); before repair -39.4 and +9.8 ps | T8 |
| sign-off, top | `SIGNOFF PASS` | not signed off: routing, LVS, DRC, slack, clocks and electrical open (see `signoff/pending`); 22 checks pass, IR among them | T8 |
| setup and hold, top (extracted, sign-off) | slack >= 0 | setup +5.6 ps (SS, func); hold -10.6 ps (SS) and -28.0 ps (FF) in func mode inside merge stages 0 and 1, -41.6 ps in shift mode on AXI4-Lite inputs (T6: -1,683 and -299 ps) | T8 |
| top detailed route | no violation | 11 violations after 16 rounds, next to the output pins and on M6 beside a lane (T6: 223 after 16; T7: 7,742 after 8, stopped) | T8 |
| top port registers from the mean arrival | within 47.15 ps (5%) | 48.1 ps at SS (11 of 1,010 port registers over, the earliest `u_distributor.data_q[204]`), 44.2 ps at TT (T6: 118 ps) | T8 |
| sustained throughput | >= 6.4 pixels a cycle | 8.0 | `fbc_top_tb +test=sustained` |
| lane tile interval | <= 40 cycles | 32 | `fbc_lane_tb +test=sustained`, `+test=virus` |
| lane size | about 25,000 cells | 27,203 synthesized, 29,063 placed | L2, L3 |
| top's own logic | about 16,000 cells | 13,292 synthesized, 23,458 after the tree and repair, taps aside | T1, T8 |
| SLVT share | <= 32% each level | lane 4.0%, top 6.5% (final databases) | L5, T8 |
| scan chains | <= 400 flops | lane 20 of 314 to 315; top 12 of 284 to 285, lane chains 317 at the top | L2, T4 |
| lane utilization | 58% at start | 58.0% at floorplan, 62% routed | L2, L5 |
| strip utilization | 54% at start | 53.6% at floorplan, scan flops counted | T4 |
| plain channels | <= 10 um | 9.99 um gather channel, 9.984 um centre column | T4 |
| static drop at the top | <= 2.1% at virus power | 1.143% (VDD, spine bus repeaters), 1.642% (VSS, at the header SRAM), fed over each bump's pad (T6: 2.51% and 2.67%) | T8 |
| channel load at global route | <= 80% of usable tracks | after the tree: strip 46 to 68%, gather channel 16 to 47%, spine 16 to 65%, north channel 17 to 50%, centre column 40%, M7 over each south lane 37 to 43%; overflow 0 | T8 |
| virus power over sustained | >= 1.3 | lane 1.431 (15.722 over 10.989 mW); top 1.477 (160.900 over 108.966 mW) with each lane at its own workload's power, both on the replayed vectors | T7, T8 |
| lane power, virus workload | | 15.72 mW at TT (replayed vectors) | T7 |
| top power, virus workload | | 160.9 mW at TT, each lane at 15.72 mW (replayed vectors) | T8 |
| mutants caught | 26 of 30 and 14 of 20 | lane 49 of 50; top 49 of 50, the survivor the unreachable bit 6 of the tile count (mutant 13) | mutant runs, commits 0085604 (lane) and cf79ccc (top) |
| line and branch coverage | >= 90% | 100% at both levels | commit 0085604 |

## What is closed and what is open

Closed: the specification, interface, outline and review table (`doc/`), the
reference model, the RTL of both levels (frozen), both self-checking benches
with mutants and coverage, constraints for both modes, the lane through GDS
and sign-off, the top's flow through clock trees, repair, global route and
repair on the global route's parasitics, the scan shift simulation through
every chain of both levels, the lane's virus-to-sustained power ratio (1.431
on the replayed vectors, T7), the virus and sustained vectors with their
generator, the own drop check and the drop maps (`runs/drop_maps_T6.rst`, `runs/drop_maps_T8.rst`),
the hand-off views (`make handoff`), the integration notes
(`doc/integration.rst`), and CI.

Closed at the top's sign-off in run T8, which had been open in T6:

- Static drop: 1.143% on VDD and 1.642% on VSS against 2.1%. The M5
  pairs stand 3.0 um apart, and M8 and M9 are wider.
- Setup at every corner and mode: +5.6 ps at SS, against -1,683 ps in T6.
- The lanes' reset hold: the merge cells no longer detour around the lanes,
  and the clock levels are balanced again on the global route.
- The drop is measured over the bumps as before, and the ir check's pending
  row is now unused.

Open, with their rows in `signoff/pending`:

- Routing, LVS and DRC. The detailed route was stopped after 16 rounds for
  time, with 11 violations. Ten lie next to the last output pins, where the
  2.98 um channel between lanes 0 and 1 meets the strip, and one lies on M6
  beside lane 4's obstruction. LVS finds 3 shorts: two at those violations,
  and VDD to an input bus net (`bus_in_data_145`). The deck finds 15
  markers on M6 (M6.AUX.3 and M6.S.1) over the south lanes, at y = 76 to
  93 um. The routing ECO stage (`make top-route-repair`) routes the
  markers' nets again among the wires that stay. It is not yet
  part of a signed-off run, and its first try stopped on two scan-enable
  pins without access points (DRT-1231), whose nets it now routes again too.
- Hold: -10.6 ps at SS and -28.0 ps at FF in func mode, inside merge stages 0
  and 1, where the capture registers' clock arrives up to 140 ps after the
  launch's at FF. In shift mode, -41.6 ps on the AXI4-Lite inputs to
  `u_axil_regs`. These registers sit behind the control clock gate, whose
  scan enable is held at 1 in shift mode, so OpenSTA passes no clock to them
  and the flow leaves them untimed, while sign-off times them. The timing ECO
  mended setup and 23 hold misses by 140 Vt swaps. The rest need new cells
  and a route.
- Slew: 117 pins over 320 ps at SS (worst 403 ps), on merge-stage nets.
- Port registers: 48.1 ps from the mean arrival at SS against 47.15, on 11
  of 1,010 (the earliest is `u_distributor.data_q[204]`).
- The project's own checks on T8 (`make own-checks`): 8 pass, and flat
  timing fails. Its func-mode setup reads -12.8 ps at SS, on a lane scan
  input from the west column (`lane_scan_in_q[152]` to `u_lane_7`), a path
  that sign-off's lane abstract does not show. Its hold misses are those of
  sign-off. The drop maps after the grid change are in
  `runs/drop_maps_T8.rst`.
- The lane's hold margin for flat timing: the lane holds +3.1 ps at FF alone
  (L5), where flat timing has read hold inside a block 4 to 6 ps worse.

## Building and testing

The project needs the machine's `signoff` command (the sign-off of record),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Build results go to
`build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: benches and mutants at both levels, the lane through placement, `--early` at both levels, the floorplan and scan target checker, the model's tests |
| `make lane-place`, `make lane-final`, `make lane-views` | the lane through placement, to its final database and GDS, and its views for the top |
| `make top-place`, `make top-congestion`, `make top-cts`, `make top-global-route`, `make top-groute-repair`, `make top-detail-route`, `make top-route-repair`, `make top-eco`, `make top-final`, `make top-gds` | the top through placement and a congestion probe, its clock trees and repair, global route and repair on its parasitics, detailed route, the routing ECO on the router's last markers, extraction and the timing ECO by Vt swaps, the final database and its GDS |
| `make handoff` | the top's hand-off views in `build/handoff/` (see `doc/integration.rst`) |
| `make lane-picture`, `make top-picture`, `make top-congestion-picture` | placement by unit and region, and the global route's congestion, into `doc/images/` |
| `make vectors`, `make activity-virus`, `make activity-sustained` | the virus and sustained vectors in `tests/cases/`, and activity files from the top bench replaying them |
| `make drop-maps DROP_RUN=Tn DROP_LANE_RUN=Ln` | per-rail drop maps of the top and of every lane copy at 1.25 times virus power |
| `make signoff` | every level's whole sign-off run and the project's own checks |
| `python3 -m pytest tests` | the reference model's tests |

`.ci/run` installs what CI uses and calls `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, review table, integration notes |
| `rtl/` | SystemVerilog of the lane, the top and the wrappers |
| `tb/` | the two benches, the reference encoder and the SRAM model |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis and OpenROAD stages for each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and a record of each |
