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
whole sign-off run (L5, `SIGNOFF PASS fbc_lane`, run again for T5), with its
figures recorded in `runs/signoff.csv`. The top has reached GDS and a whole
sign-off run (T5) at full size, and fails it: its detailed route was stopped
after 4 rounds with 3,859 violations, mostly in the crowded strip, and the
shorts this leaves on clock nets dominate its timing, clock and electrical
misses. Every miss is listed in `signoff/pending` with its figure. The RTL is
frozen at commit 93fb886, with the outline and pin order in
`doc/outline.rst`. Figures below come from the runs named, on the commits
given in `runs/runs.rst`.

![fbc_top after detailed routing (M2 to M7), run T5](doc/images/fbc_top.png)

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sign-off, lane | `SIGNOFF PASS` | PASS, 27 checks | L5 |
| setup, lane | slack >= 0 at 0.943 ns, every mode and corner | +17.8 ps (extracted) | L5 |
| hold, lane | slack >= 0 | +3.1 ps (FF) | L5 |
| static drop in a lane | <= 0.3% at virus power | 0.26% (VSS), 0.25% (VDD) | L5 |
| lane DRC, LVS, routing, slew | clean | clean | L5 |
| setup at SS, top (placed, ideal clock) | within 47 ps (5%) at trial netlist | +117.6 ps | T4 |
| setup and hold, top (after the tree and repair, placement parasitics) | slack >= 0 | setup +13.9 ps, hold -0.8 ps (SS); hold +5.3 ps (FF) | T5 |
| sign-off, top | `SIGNOFF PASS` | FAIL: routing, LVS, DRC, slack, clocks, electrical open (see `signoff/pending`) | T5 |
| setup and hold, top (extracted, sign-off) | slack >= 0 | setup -1,046 ps, hold -618 ps (SS), behind shorted clock nets | T5 |
| top detailed route | no violation | 3,859 violations after 4 rounds (3,029 in the strip) | T5 |
| top port registers from the mean arrival | within 47 ps (5%) | 26 ps as built (SS, placement parasitics); 579 ps extracted, behind the damaged clock nets | T5 |
| sustained throughput | >= 6.4 pixels a cycle | 8.0 | `fbc_top_tb +test=sustained` |
| lane tile interval | <= 40 cycles | 32 | `fbc_lane_tb +test=sustained`, `+test=virus` |
| lane size | about 25,000 cells | 27,203 synthesized, 29,063 placed | L2, L3 |
| top's own logic | about 16,000 cells | 13,292 synthesized, 25,196 after the tree and repair | T1, T4 |
| SLVT share | <= 32% each level | lane 4.0%, top 6.1% (final databases) | T5 |
| scan chains | <= 400 flops | lane 20 of 314 to 315; top 12 of 284 to 285, lane chains 317 at the top | L2, T4 |
| lane utilization | 58% at start | 58.0% at floorplan, 62% routed | L2, L5 |
| strip utilization | 54% at start | 53.6% at floorplan, scan flops counted | T4 |
| plain channels | <= 10 um | 9.99 um gather channel, 9.984 um centre column | T4 |
| static drop at the top | <= 2.1% at virus power | 2.32% (VSS, at the header SRAM), 2.15% (VDD, at the spine's bus repeaters), fed at the bumps | T5 |
| channel load at global route | <= 80% of usable tracks | after the tree: spine 88 to 90%, gather channel 91%, strip 84%, centre column 85%, north channel 67%; overflow 3,176 | T5 |
| virus power over sustained | >= 1.3 | lane 1.254 (14.15 over 11.29 mW); top not measurable from signoff, which counts each lane at its own virus run | T5 |
| lane power, virus workload | | 14.15 mW at TT | L5 |
| top power, virus workload | | 146.61 mW at TT, each lane at 14.15 mW | T5 |
| mutants caught | 26 of 30 and 14 of 20 | 49 of 50 at each level | mutant runs, commit 0085604 |
| line and branch coverage | >= 90% | 100% at both levels | commit 0085604 |

## What is closed and what is open

Closed: the specification, interface, outline and review table (`doc/`), the
reference model, the RTL of both levels (frozen), both self-checking benches
with mutants and coverage, constraints for both modes, the lane through GDS
and sign-off, the top's flow through clock trees and repair, the scan shift
simulation through every chain of both levels, and CI.

Open, with their rows in `signoff/pending`:

- The top's detailed route (run T5): the router came down from 31,573
  violations to 2,137 in 9 rounds at about 12% a round, and the flow stops it
  after 4 (3,859). Most lie in the strip between x = 215 and 245 um, where
  the distributor and merge stage 2 stand with the tree's delay buffers and
  both corners' hold buffers. LVS (110 shorts) and DRC follow from it, and so
  do the extracted timing (setup -1,046 ps, hold -618 ps at SS), the port
  skew (579 ps) and the slew misses, all behind shorted or detoured clock
  nets. The global route after the tree leaves 3,176 overflow, a third of it
  at the lanes' pins.
- The top's clock-pin slew: 104.6 ps at TT against 60 at 35 flops, behind
  the BUFx4 delay buffers that pad early leaves and drive flops over up to
  84 um.
- Repair on global-route parasitics is left out of the top's flow:
  `repair_design` did not pass its first report line in 20 minutes.
- The static drop at the top, 2.32% on VSS at the header SRAM and 2.15% on
  VDD at the spine's bus repeaters, against 2.1% (T5, fed at the bumps).
- The lane's virus-to-sustained power ratio, 1.254 against 1.3 (T5); the
  top's cannot be read from signoff's power, which counts each lane at its
  own virus run.
- The own drop check at 1.25 times virus power reads 15.4% on the lane where
  signoff reads 0.26%; its feed model is suspect and its figures are not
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
