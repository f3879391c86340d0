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

**Status: both levels are signed off.** `fbc_lane` passes its whole
sign-off run on the replayed virus vectors (`SIGNOFF PASS fbc_lane: 28
passed`, runs L5 and T7, figures in `runs/signoff.csv`), and rebuilt from
committed files for runs T13 and T19 it reads the same figures to the last
digit (setup +17.8 ps, hold +3.1 ps, 15.722 mW). `fbc_top` passes its whole
sign-off run on run T20 (`SIGNOFF PASS fbc_top: 29 passed`, with its figures
recorded in `runs/signoff.csv` by that run), and the project's own checks pass on
T20's database. On the same builds, `signoff run --release` passes at both
levels (`SIGNOFF PASS fbc_lane: 28 passed`, `SIGNOFF PASS fbc_top: 30
passed`, the top's figures within their bars of the record). Release 1.0
also asks for one `make signoff` from a clean checkout, which rebuilds both
levels: run T21 (`runs/T21_clean_checkout_make_signoff.rst`) ran it on a
fresh clone of commit 09fde12 with an empty `build/`, and it exited 0
after 6 h 21 min on the build machine, with `SIGNOFF PASS fbc_lane: 27 passed`,
`SIGNOFF PASS fbc_top: 29 passed` (record 17 of 17 and 18 of 18 against
`runs/signoff.csv`) and the own checks 10 of 10; the lock check is not
applicable in a clone outside the project's folder, and passes at both
levels on T21's build in the project's checkout (`--only lock`). The lane rebuilt to
its recorded figures. The top's global route on this machine departs from
T19's (wirelength 724,744 um against 724,812), so T21's top is not T20's
layout to the wire; it signs off at setup +6.2 ps (SS) and hold +4.5 ps
(FF), within the record's bars of T20's +9.1 ps and +4.2 ps.

Run T20 is run T19's layout (commit 62fa82f to the detailed route, commit
1ae79cf from stage 5_3) with stage 5_6 of commit a018d65 added after the
last ECO. Every route since T16 had left its last violations at one M5 VDD
stripe of the strip, x = 268.644 um, against the M4 pads of the via stacks
(VIA23, VIA34, VIA45) that the stripe drops on each rail: in T19 a short to
`net2272` and a spacing marker on `_00306_`, which were also sign-off's one
LVS short and four DRC markers. Stage 5_6 removes the supply via stack under
each such marker from its rail and leaves the signal wires as routed; on
T19's database it removed two VDD stacks, and sign-off reads 0 router
violations, 0 shorts, 0 open nets, a clean LVS and 0 DRC markers (in the
deck's 164 sampled windows of 820), with
setup, hold, slew, clocks, drop and power at T19's figures (setup +9.1 ps
at SS, hold +4.2 ps at FF, drop 1.1607% on VDD and 1.1% on VSS). See
`runs/T20_top_supply_via_stacks.rst`.

![M4 at the VDD stripe at x = 268.644 um before and after stage 5_6, run T20](doc/images/fbc_top_supply_vias.png)

The header SRAM counts 4.05 mW in both drop analyses (its Liberty power
plus the locked `macro_mw` of 1.05 mW), and the project's drop check reads
sign-off's figure times 1.25 on both rails of T20's database (VDD 1.443%
against 1.451%, VSS 1.371% against 1.375%); it fails where they differ by
more than 2%.

The RTL is frozen at commit 93fb886, with the outline and pin order in
`doc/outline.rst`. Figures below come from the runs named, on the commits
given in `runs/runs.rst`; each run's story is in its record in `runs/`.

![fbc_top placement by unit and region, final database of run T20](doc/images/fbc_top_placement.png)

![fbc_top global-route congestion, run T19](doc/images/fbc_top_congestion.png)

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sign-off, lane | `SIGNOFF PASS` | PASS, 28 checks (replayed virus vectors), rebuilt with the same figures, also from a clean checkout's `make signoff` (T21) | L5, T7, T13, T19, T21 |
| setup, lane | slack >= 0 at 0.943 ns, every mode and corner | +17.8 ps (extracted) | L5 |
| hold, lane | slack >= 0 | +3.1 ps (FF) | L5 |
| static drop in a lane | <= 0.3% at virus power | 0.286% VDD, 0.281% VSS (virus vectors) | T7 |
| lane DRC, LVS, routing, slew | clean | clean | L5 |
| setup at SS, top (placed, ideal clock) | within 47 ps (5%) at trial netlist | +117.6 ps | T4 |
| setup and hold, top (after the tree and repair, placement parasitics) | slack >= 0 | setup -1.7 ps, hold +17.6 ps (SS); hold +9.9 ps (FF) | T12 |
| setup and hold, top (global route, its own parasitics, after repair on them) | slack >= 0 | setup -18.2 ps (TNS -202.6), hold +22.6 ps (SS); hold +10.1 ps (FF) | T12 |
| sign-off, top | `SIGNOFF PASS` | PASS, 29 checks (replayed virus vectors), figures recorded in `runs/signoff.csv`; rebuilt from a clean checkout by `make signoff`, PASS with setup +6.2 ps (SS), hold +4.5 ps (FF), within the record's bars | T20, T21 |
| setup and hold, top (extracted, sign-off) | slack >= 0 | met in every mode and corner: setup +9.1 ps (SS), hold +4.2 ps (FF), +13.9 ps (TT), +16.1 ps (SS) | T19, T20 |
| slew and capacitance, top (sign-off) | <= 320 ps, Liberty's capacitance | met at SS, TT and FF in both modes: worst 303.8 ps at SS; lane input pins at most 235.3 ps (SS), 202.3 (TT), 203.4 (FF) | T19, T20 |
| top routing, LVS, DRC (sign-off) | clean | 0 router violations, 0 shorts, 0 of 25,131 signal nets open; LVS 0 shorts, 0 opens; 0 DRC markers in the deck's 164 sampled windows of 820 (T19: 2 router violations at the VDD via stacks at x = 268.644 um, which stage 5_6 removed) | T20 |
| top port registers from the mean arrival | within 47.15 ps (5%) | 38.1 ps at SS, 26.3 at TT, 19.5 at FF (sign-off's port skew figure); the clocks check passes | T19, T20 |
| sustained throughput | >= 6.4 pixels a cycle | 8.0 | `fbc_top_tb +test=sustained` |
| lane tile interval | <= 40 cycles | 32 | `fbc_lane_tb +test=sustained`, `+test=virus` |
| lane size | about 25,000 cells | 27,203 synthesized, 29,063 placed | L2, L3 |
| top's own logic | about 16,000 cells | 13,292 synthesized, 22,222 after the tree and repair, taps aside | T1, T12 |
| SLVT share | <= 32% each level | lane 4.0%, top 7.2% (1,617 of 22,305 cells; final databases) | L5, T19, T20 |
| scan chains | <= 400 flops | lane 20 of 314 to 315; top 12 of 284 to 285, lane chains 317 at the top | L2, T4 |
| lane utilization | 58% at start | 58.0% at floorplan, 62% routed | L2, L5 |
| strip utilization | 54% at start | 53.6% at floorplan, scan flops counted | T4 |
| plain channels | <= 10 um | 9.99 um gather channel, 9.984 um centre column | T4 |
| static drop at the top | <= 2.1% at virus power | sign-off 1.161% (VDD, spine bus repeaters, (153.01, 103.95) um), 1.1% (VSS, at the header SRAM, (4.18, 20.78) um), fed over each bump's pad; the own check at 1.25 times reads 1.443% and 1.371% at the same places, within 0.6% of sign-off's times 1.25 | T19, T20 |
| static drop, whole block, lanes and top added | <= 3% at 1.25 times virus power | worst point of each rail: 1.448% on VDD at the pin of the top's spine bus repeater `bus_in_data_224_west_1`, (153.01, 103.95) um; 1.400% on VSS in `u_lane_0`; maps in `runs/drop_maps_T19.rst`, the own check on T20 reading the same figures | T19, T20 |
| channel load at global route | <= 80% of usable tracks | after the tree, at the cuts of `5_1_global_route_channels.rpt`: strip 46 to 54%, gather channel 17 to 69%, spine 18 to 61%, north channel 17 to 50%, centre column 43%, M7 over each south lane 39 to 42%; overflow 0 | T16 |
| virus power over sustained | >= 1.3 | lane 1.431 (15.722 over 10.989 mW); top 1.490 (157.551 over 105.773 mW) with each lane at its own workload's power, both on the replayed vectors | T7, T19, T20 |
| lane power, virus workload | | 15.72 mW at TT (replayed vectors) | T7 |
| top power, virus workload | | 157.5 mW at TT, each lane at 15.72 mW and the header SRAM at 4.05 mW (replayed vectors; sign-off 157.53 mW) | T19, T20 |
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
generator, the own drop check and the drop maps before and after the hot-spot fixes (`runs/drop_maps_T6.rst`, `runs/drop_maps_T8.rst`) and on T19's grid (`runs/drop_maps_T19.rst`; the check reads the same figures on T20's),
the hand-off views (`make handoff`), the integration notes
(`doc/integration.rst`), and CI.

Closed at the top's sign-off (T20, `SIGNOFF PASS fbc_top: 29 passed`,
each item with the record that closed it):

- Routing, LVS and DRC: every route since T16 left its last violations at
  the VDD via stacks of the M5 stripe at x = 268.644 um (T16: 12 of 13,
  T17: 1, T19: 2), and routing the marker nets again only moved them.
  Stage 5_6 removes the supply via stack under each such marker from its
  rail (T20: two VDD stacks, on the rails at y = 4.59 and 5.13 um), and a
  second session of the router's checker fails if a marker that led to a
  removal is still there or a new one appears; sign-off reads 0 router
  violations, 0 shorts, 0 opens and 0 DRC markers (review P26).
- Setup and hold in every mode and corner: +9.1 ps at SS, +4.2 ps at FF
  (T6: -1,683 ps of setup; T16: hold -15.4 ps at FF, mended by the clock
  trunks' double spacing in T17).
- Slew and capacitance at SS, TT and FF in both modes, the lane input pins
  included: stage 5_5 guards a size step by the hold at the cell's outputs
  (review P32) and the SDCs set the 320 ps limit on the whole design
  (review P33).
- Static drop: 1.161% on VDD and 1.1% on VSS against 2.1% at virus power;
  the whole block's worst points at 1.25 times, 1.448% on VDD and 1.400% on
  VSS, against 3%. The header SRAM counts 4.05 mW in sign-off and in the own
  check alike (review P34).
- Port registers within 38.1 ps of the mean arrival at SS against 47.15,
  and the whole clocks check.
- The M6 straps stop at the lane edges (T9); the box at the east end of the
  `m_axis` pins holds no violation since T16; stage 5_5 fails on a changed
  cell's net without wires (T15b), and sign-off reads no open net.
- The lane's hold margin in flat timing: no lane path comes out worse in
  flat timing than alone.
- The sign-off record: the T20 run wrote the top's figures to
  `runs/signoff.csv`.

Nothing stands in `signoff/pending`. Known weaknesses, none of them a
sign-off miss:

- The repair on the global route reads the SDC before the wires are
  estimated, so the input ports' hold looks 16 ps better to it than to
  sign-off (review P28); the ECO's hold swaps mend what is left after
  routing.
- The DRC deck runs in 164 of the die's 820 windows, drawn by sign-off;
  the other windows are not checked by the deck. The router's checker,
  which reads the whole die, finds no violation.
- Stage 5_6 mends a marker by taking a supply via stack off its rail, not by
  routing the signal wire again; each rail it touches keeps the stacks of
  the other stripes, and sign-off's drop check judges the grid that is left
  (T20: unchanged to the last digit it gives).
- Every figure that includes the header SRAM rests on its typical-only
  model, with 1.05 mW added by the locked limits (see `doc/integration.rst`).
- A clean checkout's `make signoff` (run T21) rebuilds a top whose global
  route differs from T19's on this machine, from the same inputs and the
  same placement, so the top layout is reproduced within the record's bars
  (setup +6.2 ps against +9.1) and not to the wire.
- Flat timing reads setup +6.2 ps at SS on a path from inside a lane to a
  top register, where sign-off on the lanes' views reads +9.1 ps at worst on
  any path: there the lane's views are at least 2.9 ps optimistic. On
  T21's build flat timing reads +1.2 ps against sign-off's +6.2 ps, 5.0 ps.

The project's own checks on T20 (`make own-checks`) pass, 10 of 10:
four-state, scan shift (172 of 172 top chains, 20 of 20 lane chains), Vt
share (lane 4.0%, top 7.2%), both power ratios (lane 1.431, top 1.490), the
drop checks at both levels (each rail within 2% of sign-off's figure times
1.25) and flat timing (setup +6.2 ps at SS; hold equal to sign-off's) and
the slew at the lane input pins in sign-off's six timing sessions (at most
235.3 ps).

## Building and testing

The project needs the machine's `signoff` command (the sign-off of record),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Build results go to
`build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: benches and mutants at both levels, the lane through placement, `--early` at both levels, the floorplan and scan target checker, the model's tests |
| `make lane-place`, `make lane-final`, `make lane-views` | the lane through placement, to its final database and GDS, and its views for the top |
| `make top-place`, `make top-congestion`, `make top-cts`, `make top-global-route`, `make top-groute-repair`, `make top-detail-route`, `make top-route-repair`, `make top-eco`, `make top-resize`, `make top-supply-vias`, `make top-final`, `make top-gds` | the top through placement and a congestion probe, its clock trees and repair, global route and repair on its parasitics, detailed route, the routing ECO on the router's last markers, extraction and the timing ECO (port-register clock drivers, then Vt swaps for hold and setup), the hold and slew ECO by delay cells, bigger drivers and split buffers with their nets routed again (`TOP_RESIZE_ROUNDS=1`, the default), the supply via stacks taken off their rails under the router's last markers, the final database and its GDS |
| `make handoff` | the top's hand-off views in `build/handoff/` (see `doc/integration.rst`) |
| `make lane-picture`, `make top-picture`, `make top-congestion-picture`, `make top-window-picture` | placement by unit and region, the global route's congestion, and M4 around stage 5_6's removed via stacks before and after it, into `doc/images/` |
| `make vectors`, `make activity-virus`, `make activity-sustained` | the virus and sustained vectors in `tests/cases/`, and activity files from the top bench replaying them |
| `make drop-maps DROP_RUN=Tn DROP_LANE_RUN=Ln` | per-rail drop maps of the top and of every lane copy at 1.25 times virus power |
| `make signoff` | both levels built to their GDS and the lane's views, where their inputs changed, then every level's whole sign-off run and the project's own checks |
| `python3 -m pytest tests` | the reference model's tests |

Every top stage reads the lane's views from the lane's build, so a top
target builds the lane first. The top's floorplan alone can be built on an
abstract of the lane's planned outline, `make top-floorplan
TOP_LANE_VIEWS=build/fbc_top/placeholder`, as CI does where the lane has
not been built; a stage from placement on stops at once on it.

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
