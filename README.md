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

![fbc_lane after detailed routing (M2 to M9 layers shown, M2 to M6 used), run L3](doc/images/fbc_lane.png)

**Status: the lane is signed off; the top is not.** `fbc_lane` passes its
whole sign-off run (L5, run again with the new virus workload in T6,
`SIGNOFF PASS fbc_lane`), with its figures recorded in `runs/signoff.csv`.
The top has reached GDS and a whole sign-off run twice at full size (T5, T6)
and fails it. In T6 its detailed route ended with 223 violations after 16
rounds (T5: 3,859 after 4), none in the strip's logic, but about 1,300
merge-stage cells legalized into the spine leave nets that detour around the
lanes, and these dominate its timing and slew misses. Every miss is listed
in `signoff/pending` with its figure. The RTL is frozen at commit 93fb886,
with the outline and pin order in `doc/outline.rst`. Figures below come from
the runs named, on the commits given in `runs/runs.rst`.

![fbc_top after detailed routing (M2 to M7), run T6](doc/images/fbc_top.png)

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sign-off, lane | `SIGNOFF PASS` | PASS, 28 checks | L5, T6 |
| setup, lane | slack >= 0 at 0.943 ns, every mode and corner | +17.8 ps (extracted) | L5 |
| hold, lane | slack >= 0 | +3.1 ps (FF) | L5 |
| static drop in a lane | <= 0.3% at virus power | 0.29% (worst rail, new virus workload) | T6 |
| lane DRC, LVS, routing, slew | clean | clean | L5 |
| setup at SS, top (placed, ideal clock) | within 47 ps (5%) at trial netlist | +117.6 ps | T4 |
| setup and hold, top (after the tree and repair, placement parasitics) | slack >= 0 | setup +2.6 ps, hold +15.0 ps (SS); hold +9.4 ps (FF) | T6 |
| sign-off, top | `SIGNOFF PASS` | not signed off: routing, LVS, DRC, slack, clocks, electrical, IR open (see `signoff/pending`) | T6 |
| setup and hold, top (extracted, sign-off) | slack >= 0 | setup -1,683 ps, hold -299 ps (SS), behind merge-stage nets that detour around the lanes | T6 |
| top detailed route | no violation | 223 violations after 16 rounds (65 inside the lanes, 65 at the edge pins, 93 where the centre column meets the spine) | T6 |
| top port registers from the mean arrival | within 47 ps (5%) | 28 ps as built (SS, placement parasitics, lane chain registers left out); 118 ps extracted, the lane chain registers latest | T6 |
| sustained throughput | >= 6.4 pixels a cycle | 8.0 | `fbc_top_tb +test=sustained` |
| lane tile interval | <= 40 cycles | 32 | `fbc_lane_tb +test=sustained`, `+test=virus` |
| lane size | about 25,000 cells | 27,203 synthesized, 29,063 placed | L2, L3 |
| top's own logic | about 16,000 cells | 13,292 synthesized, 21,995 after the tree and repair, taps aside | T1, T6 |
| SLVT share | <= 32% each level | lane 4.0%, top 7.4% (final databases) | T5, T6 |
| scan chains | <= 400 flops | lane 20 of 314 to 315; top 12 of 284 to 285, lane chains 317 at the top | L2, T4 |
| lane utilization | 58% at start | 58.0% at floorplan, 62% routed | L2, L5 |
| strip utilization | 54% at start | 53.6% at floorplan, scan flops counted | T4 |
| plain channels | <= 10 um | 9.99 um gather channel, 9.984 um centre column | T4 |
| static drop at the top | <= 2.1% at virus power | 2.67% (VSS, strip under the pixel pins), 2.51% (VDD, the spine's bus repeaters), fed over each bump's pad | T6 |
| channel load at global route | <= 80% of usable tracks | after the tree: spine 84 to 99%, gather channel 74%, strip 74%, centre column 89%, north channel 76%; overflow 473 | T6 |
| virus power over sustained | >= 1.3 | lane 1.384 (15.62 over 11.29 mW); top not measurable from signoff, which counts each lane at its own virus run | T6 |
| lane power, virus workload | | 15.62 mW at TT | T6 |
| top power, virus workload | | 163.2 mW at TT, each lane at 15.62 mW | T6 |
| mutants caught | 26 of 30 and 14 of 20 | 49 of 50 at each level | mutant runs, commit 0085604 |
| line and branch coverage | >= 90% | 100% at both levels | commit 0085604 |

## What is closed and what is open

Closed: the specification, interface, outline and review table (`doc/`), the
reference model, the RTL of both levels (frozen), both self-checking benches
with mutants and coverage, constraints for both modes, the lane through GDS
and sign-off, the top's flow through clock trees and repair, the scan shift
simulation through every chain of both levels, the lane's virus-to-sustained power ratio
(1.384, T6), and CI.

Open, with their rows in `signoff/pending`:

- The top's timing, slew and clocks (T6): about 1,300 cells of the merge
  stages, left over the south lanes by global placement, are legalized into
  the spine, 90 um from the rest of their stage. Their nets detour around the
  lanes, with slews up to 2.7 ns, and setup at SS reads -1,683 ps (hold
  -299 ps, at the lanes' reset). They must go to the strip under their own
  column before legalization; moving every cell left over the lanes pushed
  the strip's other nets across the south row, so the move has to be
  limited to cells whose nets lie in the strip.
- The top's routing (T6): 223 violations after 16 rounds, 65 on M6 inside
  the lanes, 65 at the south and west pins beside the first power straps
  and 93 where the centre column meets the spine. LVS (8 shorts) and DRC
  follow from them.
- The port registers of the lanes' scan chains in the west column, which
  the flow's balancing leaves out and sign-off counts (118 ps from the mean).
- Repair on global-route parasitics is left out of the top's flow:
  `repair_design` did not pass its first report line in 20 minutes.
- The static drop at the top, 2.67% on VSS and 2.51% on VDD against 2.1%
  with the new virus workload (T6); a wider M8 and M9 took only a tenth of
  a point off on a trial database.
- The top's virus-to-sustained power ratio cannot be read from signoff's
  power, which counts each lane at its own virus run.
- The own drop check at 1.25 times virus power reads 15.4% on the lane where
  signoff reads 0.29%; its feed model is suspect and its figures are not
  taken. The lane's hold margin for flat timing (+3.1 ps against the 8 ps
  aimed at) waits for a clean top.

## Building and testing

The project needs the machine's `signoff` command (the sign-off of record),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Build results go to
`build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: benches and mutants at both levels, the lane through placement, `--early` at both levels, the floorplan and scan target checker, the model's tests |
| `make lane-place`, `make lane-final`, `make lane-views` | the lane through placement, to its final database and GDS, and its views for the top |
| `make top-place`, `make top-congestion`, `make top-cts`, `make top-global-route`, `make top-final`, `make top-gds` | the top through placement and a congestion probe, its clock trees and repair, global and detailed route, and its GDS |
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
