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
top is open on routing, DRC, LVS, hold at FF, slew and the record. Its last
whole sign-off run, T16 (commit 59696cd, `SIGNOFF OPEN fbc_top: 23
passed`), holds the strip's M4 and M6 back by 35% at the global route
west of the pixel pins, so that through-wires take the gather channel: the
router ended at 22 violations after 14 rounds (T15: 151) and sign-off reads
13, with 2 LVS shorts and 18 DRC markers, all but one at a single place
under merge stage 2 (x = 268.5 um, against the supply), and none left in
the box at the east end of the `m_axis` pins that three earlier attempts
had missed. Setup is met everywhere (+9.4 ps at SS), the static drop, the
port registers' skew and the clocks check pass. Still open, each with its
figure in `signoff/pending`:

- Hold at FF: -15.4 ps on 50 endpoints from merge stage 0 into the output
  stage (T16). The register tree's trunk down the centre column was routed
  between two input bus wires for 89 um, 20.0 fF of coupling against 7.5
  fF in T15, which put half the top's registers 19 ps late. Run T15b, T15's
  route through stage 5_5 (commit b9d0997), met hold and setup in every
  mode and corner (+1.7 ps at FF, +30.9 ps at SS).
- Routing, DRC and LVS at x = 268.5 um (T16), and one M6 marker beside
  lane 4's obstruction, present since T8.
- Slew: 21 pins at SS (T16, stage 5_5 off; T15b with it: 32 on T15's
  route, from 72), none at TT or FF.

Run T17, at this commit (1fba95b and the records after it), adds two fixes
from T16: double spacing for the clock trunks at the global route, and a
setup guard for stage 5_5's delay cells. Its detailed route was running
when this commit was made; see
`runs/T15b_T16_top_eco_cells_and_strip_tracks.rst`.

Run T12 walks the top's chains again along the built tree, repairs hold in
shift mode on the global route, and mends slew after routing by Vt swaps;
see `runs/T11_T12_top_scan_order_and_slew.rst`. Run T11 met slew on the
global route instead, with about 800 buffers, and was stopped: its detailed
route ran at twice T9's violations. T12's databases came from the flow of
commit b34a385 with `make TOP_DR_END_ITER=16 TOP_ROUTE_REPAIR_ROUNDS=0
top-gds`, since its route was bounded at 16 rounds for time. T15's came
from commit aa79812 with `make TOP_DR_END_ITER=14 TOP_ROUTE_REPAIR_ROUNDS=0
top-gds` (15 rounds, 4 h 44 min). T16's came from commit 59696cd with `make
TOP_DR_END_ITER=14 TOP_ROUTE_REPAIR_ROUNDS=0 TOP_RESIZE_ROUNDS=0 top-gds`; the
present commit's flow is T17's, whose command is the same without
`TOP_RESIZE_ROUNDS=0`. Run T13 (commit d54b823) lowered the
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
taken through sign-off; see `runs/T15_top_lane_resets.rst`. The RTL is frozen at
commit 93fb886, with the outline and pin order in `doc/outline.rst`.
Figures below come from the runs named, on the commits given in `runs/runs.rst`.

![fbc_top placement by unit and region, final database of run T16](doc/images/fbc_top_placement.png)

![fbc_top global-route congestion, run T16](doc/images/fbc_top_congestion.png)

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
| sign-off, top | `SIGNOFF PASS` | not signed off (`SIGNOFF OPEN`, 23 checks pass, clocks and IR among them): routing, DRC, LVS, slack (hold at FF), electrical and record open (see `signoff/pending`) | T16 |
| setup and hold, top (extracted, sign-off) | slack >= 0 | T16: setup +9.4 ps (SS); hold -15.4 ps at FF on 50 endpoints (a clock trunk coupled to the input bus), +2.5 ps at TT. T15b: met in every mode and corner, setup +30.9 ps (SS), hold +1.7 ps (FF) | T16, T15b |
| top detailed route | no violation | 22 after 14 rounds (sign-off reads 13), all but one at x = 268.5 um under merge stage 2 (T15: 151, T15b: 120) | T16 |
| top port registers from the mean arrival | within 47.15 ps (5%) | 40.7 ps at SS (sign-off's port skew figure; T15b 34.6 ps); the clocks check passes | T16 |
| sustained throughput | >= 6.4 pixels a cycle | 8.0 | `fbc_top_tb +test=sustained` |
| lane tile interval | <= 40 cycles | 32 | `fbc_lane_tb +test=sustained`, `+test=virus` |
| lane size | about 25,000 cells | 27,203 synthesized, 29,063 placed | L2, L3 |
| top's own logic | about 16,000 cells | 13,292 synthesized, 22,222 after the tree and repair, taps aside | T1, T12 |
| SLVT share | <= 32% each level | lane 4.0%, top 7.3% (final databases) | L5, T16 |
| scan chains | <= 400 flops | lane 20 of 314 to 315; top 12 of 284 to 285, lane chains 317 at the top | L2, T4 |
| lane utilization | 58% at start | 58.0% at floorplan, 62% routed | L2, L5 |
| strip utilization | 54% at start | 53.6% at floorplan, scan flops counted | T4 |
| plain channels | <= 10 um | 9.99 um gather channel, 9.984 um centre column | T4 |
| static drop at the top | <= 2.1% at virus power | 1.163% (VDD, spine bus repeaters), 1.636% (VSS, at the header SRAM), fed over each bump's pad (T6: 2.51% and 2.67%) | T16 |
| channel load at global route | <= 80% of usable tracks | after the tree, at the cuts of `5_1_global_route_channels.rpt`: strip 46 to 54%, gather channel 17 to 69%, spine 18 to 61%, north channel 17 to 50%, centre column 43%, M7 over each south lane 39 to 42%; overflow 0 | T16 |
| virus power over sustained | >= 1.3 | lane 1.431 (15.722 over 10.989 mW); top 1.475 (160.561 over 108.820 mW) with each lane at its own workload's power, both on the replayed vectors | T7, T16 |
| lane power, virus workload | | 15.72 mW at TT (replayed vectors) | T7 |
| top power, virus workload | | 160.5 mW at TT, each lane at 15.72 mW (replayed vectors) | T16 |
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

Closed at the top's sign-off in runs T8, T9, T12, T15, T15b and T16, which
had been open in T6:

- Setup at every corner and mode (T16: +9.4 ps at SS; T15b: +30.9 ps;
  T6: -1,683 ps).
- Hold on T15's route (T15b): met in every mode and corner, +1.7 ps at FF.
  T15's last miss, -2.7 ps at FF on the scan hop from
  `u_header.out_data_q[63]` to `u_out_stage.out_data_q[15]/SI`, took a
  BUFx2 delay cell in stage 5_5 (+12.1 ps); the lanes' resets (T12: -4.9
  ps on lane 5) meet since the repair on the global route holds them to
  70 ps at FF; hold in shift mode, the AXI4-Lite inputs included, since
  that repair has a shift-mode session at FF (T12). T16's route misses hold
  again (below).
- Static drop: 1.163% on VDD and 1.636% on VSS against 2.1% (T16; T15b
  1.149% and 1.637%). The M5 pairs stand 3.0 um apart, and M8 and M9 are
  wider.
- The lanes' reset hold through the merge cells: they no longer detour
  around the lanes, and the clock levels are balanced again on the global
  route.
- Port registers: 40.7 ps from the mean arrival at SS against 47.15
  (T16; T15b 34.6 ps), and the whole clocks check passes.
- M6 over the lanes: the core M6 straps stop at the lane edges, which
  closed T8's M6 DRC errors and its short from VDD to a lane input (T9).
- The box at the east end of the `m_axis` pins (x = 105 to 125 um of the
  strip), where T12 to T15 left 125 to 151 routing violations: T16 leaves
  none there (below).
- The lane's hold margin in flat timing: hold inside each lane copy reads
  +7.7 ps at FF in both modes (T15, T15b, T16), against +3.1 ps for the
  lane alone, on a path from its scan input port;
  no lane path comes out worse in flat timing than alone, so the lane was
  not rebuilt for margin.

Open, with their rows in `signoff/pending`:

- Routing, LVS and DRC. Three attempts at the box missed: walking the
  chains along the built tree (T12: 130 violations after 16 rounds), a
  partial placement blockage over it (T13: the markers moved to x = 160 to
  200 um, where the displaced cells went) and a first placement at a
  density of 0.70 for the whole strip (T14: the markers spread along the
  strip). The box held 263 flops of the output stage and merge stages 0
  and 1, 59 clock buffers and 69 hold buffers in 206 um2 (84%), and on
  T15's global route the strip's horizontal tracks ran 72-84% full along
  its west half while its vertical ones stood at a third. The fourth
  attempt, T16, keeps T15's placement and holds the strip's M4 and M6 back
  by 35% at the global route from the west column to the pixel pins, so
  that through-wires take the gather channel (at the box's west edge the
  strip's wires fell from 361 to 269 and the gather channel's rose from
  264 to 359 of 523 usable tracks): its router ended at 22 violations
  after 14 rounds against T15's 151, sign-off reads 13 with 2 LVS shorts
  and 18 DRC markers, and all but one lie on M4 at x = 268.4 to 268.6 um
  under merge stage 2, against VDD and VSS, where the region adjustment
  does not reach and the strip's horizontal tracks run 84% full. The other
  is the M6 marker beside lane 4's obstruction at (16.43, 154.96), present
  since T8. See `runs/T15b_T16_top_eco_cells_and_strip_tracks.rst`.
- Hold at FF on T16's route: -15.4 ps on 50 endpoints from merge stage 0's
  output register into the output stage's skid register, whose clock
  arrives 76 ps after the launch clock. The register tree's trunk
  `clknet_1_1_0_clk_regs` was routed between two input bus wires for 89
  um (20.0 fF of coupling against 7.5 fF in T15 on the same route), 19 ps
  more at SS on the buffer it drives. Stage 5_5, which mended T15's miss,
  stopped on T16's database: one of its 51 delay cells would have left
  12.7 ps of setup at SS, under the 50 ps it asked; T16 was finished with
  the stage off. The flow now gives clock trunks double spacing (commit
  1fba95b) and guards each delay cell by setup at SS (commit 05ddb45);
  run T17 takes both.
- Slew: 21 pins over 320 ps at SS (worst 373 ps), none at TT or FF (T16,
  stage 5_5 off). On T15's route stage 5_5 took 72 pins to 32 (T15b) by 11
  size steps and three split scan-enable nets; the pins left hang on
  merge-stage flops and one lane-reset register, all SLVT, whose size step
  the hold guard at FF refused, and on a BUFx5 driving six pins. Meeting
  slew on the global route instead took about 800 buffers and doubled the
  detailed route's violations (T11, stopped).
- Stage 5_5's open net (T15b, P30): legalization left a split buffer in
  place and its new net got no guides; fixed in the flow (commit a315102),
  not yet shown on a rebuilt database, since T16 ran with the stage off.
- The repair on the global route reads the SDC before the wires are
  estimated, so the register that `at_mean_arrival` chooses as the port
  budgets' reference sits 16 ps after the mean at FF, and the input ports'
  hold looks 16 ps better to the repair than to sign-off (T13: the lane
  scan inputs at -2.0 ps in the stage's report, met in the repair).
  Reading it after the estimate left `repair_timing -hold` inserting no
  buffer for endpoints that it had found short; the ECO's hold swaps and
  stage 5_5's delay cells mend what is left after routing.
- The project's own checks on T16 (`make own-checks`): 8 pass, flat
  timing fails on sign-off's hold miss at FF (-15.4 ps). Four-state, scan
  shift (172 of 172 top chains, 20 of 20 lane chains), Vt share at both
  levels (top 7.3%), both power ratios (lane 1.431, top 1.475 with each
  lane at its own run of the workload) and the drop checks at both levels
  pass (top at 1.25 times virus power 1.457% on VDD and 1.360% on VSS;
  lanes and top added 1.343% and 1.400% against 3%). Flat timing now
  equals sign-off in all eight figures of T16 (setup and hold at SS and FF
  in both modes): in shift mode it holds the scan flops' own enables at 1
  instead of the port, since OpenSTA passes no clock through a clock gate
  whose test enable is held, which had left the registers behind the gates
  untimed (P31).

## Building and testing

The project needs the machine's `signoff` command (the sign-off of record),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Build results go to
`build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: benches and mutants at both levels, the lane through placement, `--early` at both levels, the floorplan and scan target checker, the model's tests |
| `make lane-place`, `make lane-final`, `make lane-views` | the lane through placement, to its final database and GDS, and its views for the top |
| `make top-place`, `make top-congestion`, `make top-cts`, `make top-global-route`, `make top-groute-repair`, `make top-detail-route`, `make top-route-repair`, `make top-eco`, `make top-resize`, `make top-final`, `make top-gds` | the top through placement and a congestion probe, its clock trees and repair, global route and repair on its parasitics, detailed route, the routing ECO on the router's last markers, extraction and the timing ECO (port-register clock drivers, then Vt swaps for hold and setup), the hold and slew ECO by delay cells, bigger drivers and split buffers with their nets routed again (`TOP_RESIZE_ROUNDS=1`, the default), the final database and its GDS |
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
