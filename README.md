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
fbc_lane: 28 passed`), with its figures recorded in `runs/signoff.csv`;
rebuilt from committed files on a new machine for run T13, it passed again
with the same figures (setup +17.8 ps, hold +3.1 ps, 15.722 mW). The
top's last whole sign-off run (T15b: T15's route from commit aa79812 through
stage 5_5 of commit b9d0997, `SIGNOFF FAIL fbc_top: 23 passed`) meets setup
and hold in every mode and corner (setup +30.9 ps at SS, hold +1.7 ps at
FF), the port registers' skew, the clocks check and the static drop. It
fails on parasitics, for one net that stage 5_5 left without wires (fixed
in the flow at commit a315102, not yet rebuilt), and on slack only because
the pending list still held a row for it, since removed. Still open, each
with its figure in `signoff/pending`:

- 120 routing violations (sign-off's check reads 124) after T15's 15
  rounds and stage 5_5's 8 router iterations, 11 LVS shorts and 31 DRC
  markers on M4 and V4 in the deck's 164 sampled windows. 116 of the
  violations lie in x = 100 to 140 um at the east end of the `m_axis` pin
  row, beside 263 flops of the output stage and merge stages 0 and 1 (84%
  full). Run T16 (commit 59696cd) holds the strip's M4 and M6 back by 35%
  at the global route from the west column to the pixel pins, so that
  through-wires take the gather channel: its detailed route counted 27,810,
  8,958, 6,475, 1,429, 674, 390, 250, 166, 106, 93, 76, 59 and 55
  violations over rounds 0 to 12 against T15's 34,581 ... 297, with none
  left in that box;
  it was still routing at this commit (see
  `runs/T15b_T16_top_eco_cells_and_strip_tracks.rst`).
- Slew: 32 pins at SS (worst 404 ps against 320), none at TT and 8 at FF
  (T15: 72, 33 and 62), on merge-stage flops already SLVT whose size step
  the hold guard at FF refused.

Run T12 walks the top's chains again along the built tree, repairs hold in
shift mode on the global route, and mends slew after routing by Vt swaps;
see `runs/T11_T12_top_scan_order_and_slew.rst`. Run T11 met slew on the
global route instead, with about 800 buffers, and was stopped: its detailed
route ran at twice T9's violations. T12's databases came from the flow of
commit b34a385 with `make TOP_DR_END_ITER=16 TOP_ROUTE_REPAIR_ROUNDS=0
top-gds`, since its route was bounded at 16 rounds for time. T15's came
from commit aa79812 with `make TOP_DR_END_ITER=14 TOP_ROUTE_REPAIR_ROUNDS=0
top-gds` (15 rounds, 4 h 44 min), which the present commit repeats. Run T13 (commit d54b823) lowered the
placement density at the east end of the output pins (that box 54% full at
the global route, against 82% in T12), held the lanes' resets to their own
70 ps of hold at FF and put 204 drivers one size up where the global
route's slew ran high; its detailed route stayed above T12's violations at
every round, converging at about half T12's pace, and was stopped after
eight rounds, so the flow went back to T12's; see
`runs/T13_top_pin_end_density_and_lane_resets.rst`. Run T14 (commit
cf51238) ran the strip's first placement at a density of 0.70 instead of
0.78 and put the merge cells left above the strip back into it: setup met
on the global route (+4.0 ps), but its detailed route ran a third above
T12's violations, spread along the whole strip, and was stopped in its
third round; see `runs/T14_top_strip_density.rst`. Run T15 is T12's flow
with the lanes' resets held to 70 ps at FF, routed to its database and
signed off; see `runs/T15_top_lane_resets.rst`. The RTL is frozen at
commit 93fb886, with the outline and pin order in `doc/outline.rst`.
Figures below come from the runs named, on the commits given in `runs/runs.rst`.

![fbc_top placement by unit and region, final database of run T15](doc/images/fbc_top_placement.png)

![fbc_top global-route congestion, run T15](doc/images/fbc_top_congestion.png)

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sign-off, lane | `SIGNOFF PASS` | PASS, 28 checks (replayed virus vectors) | L5, T7 |
| setup, lane | slack >= 0 at 0.943 ns, every mode and corner | +17.8 ps (extracted) | L5 |
| hold, lane | slack >= 0 | +3.1 ps (FF) | L5 |
| static drop in a lane | <= 0.3% at virus power | 0.286% VDD, 0.281% VSS (virus vectors) | T7 |
| lane DRC, LVS, routing, slew | clean | clean | L5 |
| setup at SS, top (placed, ideal clock) | within 47 ps (5%) at trial netlist | +117.6 ps | T4 |
| setup and hold, top (after the tree and repair, placement parasitics) | slack >= 0 | setup -1.7 ps, hold +17.6 ps (SS); hold +9.9 ps (FF) | T12 |
| setup and hold, top (global route, its own parasitics, after repair on them) | slack >= 0 | setup -18.2 ps (TNS -202.6), hold +22.6 ps (SS); hold +10.1 ps (FF) | T12 |
| sign-off, top | `SIGNOFF PASS` | not signed off (`SIGNOFF FAIL`, 23 checks pass, clocks and IR among them): parasitics failed on one open net of stage 5_5 (fixed in the flow, not rebuilt), slack failed only on a stale pending row; routing, DRC, LVS, electrical and record open (see `signoff/pending`) | T15b |
| setup and hold, top (extracted, sign-off) | slack >= 0 | met in every mode and corner: setup +30.9 ps (SS), hold +1.7 ps (FF), +13.9 ps (TT), +21.3 ps (SS); T15's one miss (-2.7 ps at FF on a scan hop) mended by a delay cell in stage 5_5 | T15b |
| top detailed route | no violation | 120 after T15's 15 rounds and stage 5_5's 8 iterations, 116 of them at the east end of the output pins (T15b); T16, with the strip's M4 and M6 held back at the global route, 55 after round 12 against T15's 297, routing at this commit | T15b, T16 |
| top port registers from the mean arrival | within 47.15 ps (5%) | 34.6 ps at SS (sign-off's port skew figure); the clocks check passes | T15b |
| sustained throughput | >= 6.4 pixels a cycle | 8.0 | `fbc_top_tb +test=sustained` |
| lane tile interval | <= 40 cycles | 32 | `fbc_lane_tb +test=sustained`, `+test=virus` |
| lane size | about 25,000 cells | 27,203 synthesized, 29,063 placed | L2, L3 |
| top's own logic | about 16,000 cells | 13,292 synthesized, 22,222 after the tree and repair, taps aside | T1, T12 |
| SLVT share | <= 32% each level | lane 4.0%, top 7.4% (final databases) | L5, T15b |
| scan chains | <= 400 flops | lane 20 of 314 to 315; top 12 of 284 to 285, lane chains 317 at the top | L2, T4 |
| lane utilization | 58% at start | 58.0% at floorplan, 62% routed | L2, L5 |
| strip utilization | 54% at start | 53.6% at floorplan, scan flops counted | T4 |
| plain channels | <= 10 um | 9.99 um gather channel, 9.984 um centre column | T4 |
| static drop at the top | <= 2.1% at virus power | 1.149% (VDD, spine bus repeaters), 1.637% (VSS, at the header SRAM), fed over each bump's pad (T6: 2.51% and 2.67%) | T15b |
| channel load at global route | <= 80% of usable tracks | after the tree, at the cuts of `5_1_global_route_channels.rpt`: strip 46 to 54%, gather channel 17 to 69%, spine 18 to 61%, north channel 17 to 50%, centre column 43%, M7 over each south lane 39 to 42%; overflow 0 | T16 |
| virus power over sustained | >= 1.3 | lane 1.431 (15.722 over 10.989 mW); top 1.476 (160.820 over 108.947 mW) with each lane at its own workload's power, both on the replayed vectors | T7, T15b |
| lane power, virus workload | | 15.72 mW at TT (replayed vectors) | T7 |
| top power, virus workload | | 160.8 mW at TT, each lane at 15.72 mW (replayed vectors) | T15b |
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

Closed at the top's sign-off in runs T8, T9, T12, T15 and T15b, which had
been open in T6:

- Setup and hold at every corner and mode (T15b): setup +30.9 ps at SS,
  hold +1.7 ps at FF (T6: setup -1,683 ps). T15's last hold miss, -2.7 ps
  at FF on the scan hop from `u_header.out_data_q[63]` to
  `u_out_stage.out_data_q[15]/SI`, took a BUFx2 delay cell in stage 5_5
  (+12.1 ps); the lanes' resets (T12: -4.9 ps on lane 5) meet after
  extraction since the repair on the global route holds them to 70 ps at
  FF; hold in shift mode, the AXI4-Lite inputs included, since the repair
  on the global route has a shift-mode session at FF (T12).
- Static drop: 1.149% on VDD and 1.637% on VSS against 2.1% (T15, T15b;
  T12 1.166% and 1.637%). The M5 pairs stand 3.0 um apart, and M8 and M9
  are wider.
- The lanes' reset hold through the merge cells: they no longer detour
  around the lanes, and the clock levels are balanced again on the global
  route.
- Port registers: 34.6 ps from the mean arrival at SS against 47.15
  (T15b), and the whole clocks check passes.
- M6 over the lanes: the core M6 straps stop at the lane edges, which
  closed T8's M6 DRC errors and its short from VDD to a lane input (T9).
- The lane's hold margin in flat timing: hold inside each lane copy reads
  +7.7 ps at FF in func mode and +9.3 ps in shift mode (T15 and T15b),
  against +3.1 ps for the lane alone, on a path from its scan input port;
  no lane path comes out worse in flat timing than alone, so the lane was
  not rebuilt for margin.

Open, with their rows in `signoff/pending`:

- Routing, LVS and DRC. Three attempts at the box at the east end of the
  `m_axis` pin row (x = 105 to 125 um of the strip) missed: walking the
  chains along the built tree (T12: 130 violations after 16 rounds, the
  best routed figure), a partial placement blockage over the box (T13: the
  markers moved to x = 160 to 200 um, where the displaced cells went) and
  a first placement at a density of 0.70 for the whole strip (T14: the
  markers spread along the strip); see their records. The box holds 263
  flops of the output stage and merge stages 0 and 1, 59 clock buffers and
  69 hold buffers in 206 um2 (84%), and on T15's global route the strip's
  horizontal tracks ran 72-84% full along its west half while its vertical
  ones stood at a third. T15b, T15's route with stage 5_5's 8 router
  iterations, ends at 120 violations (sign-off's check reads 124), 116 in
  that box, with 11 LVS shorts and 31 DRC markers on M4 and V4 there, and
  one open net that stage 5_5 left (P30, fixed in the flow at commit
  a315102). The fourth attempt, T16, keeps T15's placement and holds the
  strip's M4 and M6 back by 35% at the global route from the west column
  to the pixel pins, so that through-wires take the gather channel: a
  quarter of the strip's wires at the box's west edge moved up (361 to 269
  at x = 112.3 um; the gather channel 264 to 359 of 523 usable tracks),
  and its detailed route stayed far below T15's at every round, with the
  box clear from round 3 on and what was left at x = 252 to 272 um under
  merge stage 2 (see `runs/T15b_T16_top_eco_cells_and_strip_tracks.rst`).
  It was still routing at this commit.
- Slew: 32 pins over 320 ps at SS (worst 404 ps), none at TT and 8 at FF
  (T15b; T15: 72, 33 and 62). Stage 5_5 stepped 11 drivers one size up and
  split three scan-enable nets of repair_design's buffer chain whose BUFx24
  drivers could grow no more; the pins left hang on fourteen merge-stage
  flops and one lane-reset register, all SLVT, whose size step the hold
  guard at FF refused, and on a BUFx5 driving six pins. Meeting slew on the
  global route instead took about 800 buffers and doubled the detailed
  route's violations (T11, stopped).
- Parasitics (T15b): the open net above has no parasitics, which also
  fails flat timing's annotation count.
- The repair on the global route reads the SDC before the wires are
  estimated, so the register that `at_mean_arrival` chooses as the port
  budgets' reference sits 16 ps after the mean at FF, and the input ports'
  hold looks 16 ps better to the repair than to sign-off (T13: the lane
  scan inputs at -2.0 ps in the stage's report, met in the repair).
  Reading it after the estimate left `repair_timing -hold` inserting no
  buffer for endpoints that it had found short; the ECO's hold swaps and
  stage 5_5's delay cells mend what is left after routing.
- The project's own checks on T15b (`make own-checks`): 8 pass, flat
  timing fails. Four-state, scan shift (172 of 172 top chains, 20 of 20
  lane chains), Vt share at both levels, both power ratios (lane 1.431, top
  1.476 with each lane at its own run of the workload) and the drop checks
  at both levels pass (top at 1.25 times virus power 1.429% on VDD and
  1.361% on VSS; lanes and top added 1.343% and 1.400% against 3%). Flat
  timing meets setup and hold in both modes at SS and FF (setup +26.1 ps at
  SS, hold +1.7 ps at FF) and fails only on the open net's missing
  parasitics.

## Building and testing

The project needs the machine's `signoff` command (the sign-off of record),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Build results go to
`build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: benches and mutants at both levels, the lane through placement, `--early` at both levels, the floorplan and scan target checker, the model's tests |
| `make lane-place`, `make lane-final`, `make lane-views` | the lane through placement, to its final database and GDS, and its views for the top |
| `make top-place`, `make top-congestion`, `make top-cts`, `make top-global-route`, `make top-groute-repair`, `make top-detail-route`, `make top-route-repair`, `make top-eco`, `make top-resize`, `make top-final`, `make top-gds` | the top through placement and a congestion probe, its clock trees and repair, global route and repair on its parasitics, detailed route, the routing ECO on the router's last markers, extraction and the timing ECO (port-register clock drivers, then Vt swaps for hold and setup), the slew ECO by bigger drivers with their nets routed again (`TOP_RESIZE_ROUNDS=1`; off by default), the final database and its GDS |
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
