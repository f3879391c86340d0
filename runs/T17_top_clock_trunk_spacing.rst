T17: clock trunks at double spacing, guarded delay cells
=========================================================

Run T17 is T16 (``runs/T15b_T16_top_eco_cells_and_strip_tracks.rst``) with
two flow changes, both made before the run: the clock trunks get a rule of
double spacing at the global route (commit 1fba95b), and stage 5_5's delay
cells are guarded by setup at SS (commit 05ddb45). It started from T16's
repaired tree (``4_2_repair.odb``, unchanged) and was built with the flow of
commit 2e08c94 (the same stages as 1fba95b) by ``make TOP_DR_END_ITER=14
TOP_ROUTE_REPAIR_ROUNDS=0 top-gds``, 8 threads. Times are at SS unless a
corner is named.

Global route
------------

Every clock net that drives no register and spans more than 10 um, 79 nets,
gets the rule ``clock_trunk`` (double spacing on M2 to M7) before the global
route. Against T16 (the figures of both runs' ``5_1`` reports)::

                                         T16                 T17
    overflow                             0                   0
    wirelength                           722,032 um          724,812 um
    setup at SS before / after repair    -43.9 / -13.4 ps    -37.3 / -18.1 ps
    TNS at SS after repair               -197.5 ps           -423.2 ps
    hold at FF after repair              +10.1 ps            +10.0 ps

Detailed route
--------------

::

    round      0        1        2        3       4       5       6       7
    T16        27,810   8,958    6,475    1,429   674     390     250     166
    T17        31,335   10,607   8,050    2,874   1,764   1,156   914     756

    round      8        9        10       11      12      13      14
    T16        106      93       76       59      55      55      22
    T17        427      200      28       8       8       1       1

T17 started higher and ran slower through round 9, and then fell to one
violation after round 13 (T16: 55), in 13,080 s (T16: 9,019 s). The one left
(``5_2_detail_route_drc.rpt``)::

    violation type: Short
        srcs: net:VDD net:clknet_0__11376_
        bbox = (268.5920, 5.1360) - (268.6960, 5.1420) on Layer M4

``clknet_0__11376_`` is the root net of a gated clock's tree: a BUFx12f at
(275.2, 5.4) um drives two BUFx12f at (261.7, 5.1) and (288.5, 4.9), 27 um
along the strip on M4, and carries ``clock_trunk``. It crosses the VDD strap
of the M5 supply pair at x = 268.58 to 268.70 um, whose via ladder puts an
M4 pad in every row of the strip, where T16 had 12 of its 13 markers. At
twice the spacing the trunk finds no M4 track between the pads; clock nets
route on M4 to M7 only, so it cannot pass under on M3.

Timing ECO (5_4)
----------------

Extracted, as the ECO reads it::

                                        T16 before / after   T17 before / after
    setup, SS, func (ps)                +4.7 / +9.4          -5.2 (4) / +8.6
    hold, SS (ps)                       +6.4 / +12.9         +17.9 / +17.9
    hold, FF, func (ps)                 -23.4 (173) / -15.4  +4.3 / +4.3
    hold, FF, shift (ps)                -23.4 / -15.4        +0.8 / +4.3
    slew over 320 ps at SS              119 / 22 pins        109 / 31 pins
    port registers from the mean, SS    -22.8 / +41.1 ps     -37.8 / +16.1 ps
    SLVT                                7.3%                 7.06% / 7.25% of 22,305 cells

The hold misses of T16 are gone. The register tree's trunk
``clknet_1_1_0_clk_regs``, which T16's router put between two input bus
wires for 89 um (22.5 fF of wire capacitance), reads 11.9 fF in T17's
extraction (T15: 11.4 fF). The ECO made 8 hold swaps at FF in shift mode
(on paths into ``u_axil_regs``), 8 setup swaps and 66 slew swaps.

Stage 5_5
---------

Both hold sessions found no endpoint short at FF, so no delay cell went
in. The slew session (``5_5_resize.txt``)::

    pins over the limit on the extracted wires: 31 before, 20 after the steps (estimate before rerouting)
    7 cells one size up (two INVx1 to INVx2, four SDFHx1 to SDFHx2, BUFx2 to BUFx4)
    0 split buffers
    0 delay cells from the hold session

The 20 pins left hang on eight merge-stage flops (``u_merge_1`` and
``u_merge_2`` ``out_payload_q``, SDFHx1, LVT) whose QN nets run 80 to 100 um
west along the strip to the next stage's OA222 and to a scan neighbour. Each
step was refused by the hold guard, for example::

    _15660_/C2  362.2 ps  driver u_merge_2.out_payload_q\[110\]_reg: hold at FF 16.7 ps, cost 19.9 ps

The guard took the cell's worst pin from the timing ECO's last FF
sessions, 12.1 to 24.8 ps for these flops. At FF on T17's final database they
read 11.5 to 25.3 ps of hold at their own D and SI pins (paths that
they capture, which a size step does not change) and 27.2 to 65.7 ps at
their QN (the paths they launch, which it does).

The stage's router (iterations 0 to 7 over the whole die, 8 threads) stopped
twice on a pin without access point (``u_header.out_data_q[0]_reg/SE``, then
``u_merge_1.skid_payload_q[88]_reg/SI`` in iteration 2) and routed both
pins' nets again on its third try: 835, 334, 294, 18, 8, 8, 1 and 1
violations, 10,420 s for the stage. It did not remove the short above, the
only violation left.

Sign-off
--------

``signoff run signoff/fbc_top.toml -j 6`` (2,373 s for its DRC)::

    SIGNOFF FAIL fbc_top (not signed off): 24 passed; failed: slack; open:
    routing, drc, lvs, electrical, record

    slack         met in every mode and corner: setup +6.7 ps at SS
                  (s_axis_tvalid to u_distributor.valid_q[2]_reg/D), hold
                  +4.2 ps at FF (u_header.out_data_q[63]_reg/QN to
                  u_out_stage.out_data_q[15]_reg/SI), +14.1 ps at TT,
                  +18.0 ps at SS; it fails only on T16's pending row, with
                  nothing left under it
    routing       1 short: VDD to clknet_0__11376_ on M4 at (268.644, 5.139)
                  um; 0 of 25,131 signal nets open
    lvs           1 short, the same
    drc           2 markers, both M4.AUX.3 at (268.59, 5.14) and (268.70,
                  5.14), the same wire (164 sampled windows of 820)
    electrical    slew: 20 pins at SS in both modes (worst 363 ps at
                  _15660_/C2), none at TT or FF; capacitance met
    clocks        pass; port registers 37.9 ps from the mean at SS (at most
                  47.15), 26.1 ps at TT, 19.4 ps at FF
    ir            1.161% VDD, 1.636% VSS (at most 2.1%)
    power         160.48 mW at TT on the virus vectors
    parasitics    pass

Against T16, T17 takes the routing from 13 violations to 1, the LVS shorts
from 2 to 1 and the DRC markers from 18 to 2, and meets hold at FF (-15.4 to
+4.2 ps); setup stays met. What stands between T17 and a pass is one clock
trunk's M4 wire across a supply via ladder and 20 slew pins on eight flops.

What T18 changes
----------------

Commit 8b9770c makes two changes to stage 5_5, one for each of T17's two
open items; stage 5_4's choices do not change (its summary on T17's route
is the same line for line):

- The timing ECO's slack files carry hold at FF over each cell's output
  pins alone (``hold_ff_out_ps``), and stage 5_5 guards a size step by it,
  since a step moves only the cell's output arrival. On T17's ECO database
  the slew session then makes 21 steps on 20 cells and leaves one driver
  over its 304 ps target in the estimate (T17: 8 steps on 7 cells, 14
  drivers).
- The nets that the route's last markers name lose their wires in stage
  5_5 and are routed in its router run, a clock trunk among them without
  its double spacing (``clknet_0__11376_`` on T17).

Run T18 is T17's route (``5_2_route_repair.odb`` and ``5_3_extract.spef``,
unchanged) through stages 5_4 and 5_5 of commit 8b9770c, by the same
command. Its stage 5_5 was still routing when this record was written (its
first try stopped on ``u_header.out_data_q[0]_reg/SE``, as T17's did); it
has no figures here.

Own checks on T17
-----------------

``make own-checks`` on T17's final database and sign-off: 9 of 9 pass::

    four-state, scan shift        pass (172 of 172 top chains, 20 of 20 lane chains)
    Vt share                      lane 4.0%, top 7.2% (1,617 of 22,305 cells SLVT)
    power ratio                   lane 1.431, top 1.476 (160.501 over 108.723 mW)
    drop at 1.25 x virus power    top 1.443% VDD, 1.360% VSS; lanes and top
                                  added 1.343% and 1.399% (target 3%)
    flat timing                   func SS setup +6.2, hold +18.0 ps
                                  func FF setup +254.8, hold +4.2 ps
                                  shift SS setup +881.3, hold +18.0 ps
                                  shift FF setup +910.3, hold +4.2 ps
                                  hold inside each lane copy +7.7 ps at FF

Seven of flat timing's eight figures equal sign-off's. Setup at SS in
func mode reads +6.2 ps flat, on a path from inside lane 3
(``u_lane_3/u_predict.pair_code_q[28]_reg``) to the top's
``lane_scan_out_q[75]_reg/D``; sign-off, which times the lanes through
their Liberty views, reads its worst at +6.7 ps on ``s_axis_tvalid`` into
``u_distributor.valid_q[2]_reg/D``, so the lane's slow view gives that
lane-to-top path at least 0.5 ps more than the flat netlist does.
