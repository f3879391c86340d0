T15: T12's placement with the lanes' resets held apart
======================================================

Run T15 takes the top (RTL 93fb886, lane of L5 as rebuilt for T13) through
T12's flow (commit b34a385) with one change, T13's hold pass of the eight
lane resets at FF (commit 574fe28). T13 and T14 had changed the placement
and routed slower than T12; T15 keeps T12's placement so that its route can
be read against T12's round by round. The slew ECO by bigger drivers (stage
``5_5_resize``, commit b60d249, off by default) was written while T15
routed, and is meant for T15's routed database. Times are at SS unless a
corner is named. The top ran with 8 threads, as T12 did.

The lanes' resets at FF
-----------------------

T12's one hold miss after the ECO was lane 5's reset (-4.9 ps at FF, from
``u_clocks_resets.lane_rst_n_q[5]_reg`` through one INVx1, both RVT). After
each FF session's own hold repair, one more pass holds the eight
``u_lane_*/rst_n`` endpoints alone to 70 ps, every other endpoint set aside
by ``set_false_path -hold`` for that pass only (the exceptions are removed
again in the same session; no SDC carries them)::

    after the tree (4_2), before the pass, ps:  45.1 42.6 41.2 84.6 80.8 13.0 42.1 46.0
    after the tree (4_2), after it:             77.8 74.5 73.4 84.6 80.8 77.6 73.7 78.3
    global route (5_1), after it:               85.7 79.8 70.0 81.6 82.6 84.8 79.5 78.3
                                                (lanes 0 to 7)

The FF session at 4_2 put in 3 and 3 hold buffers of its own and 21 in the
reset pass; at 5_1 the pass found all eight above 70 ps and added none.

The global route
----------------

::

                                         T12                   T15
    cells after repair (taps aside)      22,222                22,275
    buffers from repair_design at 4_2    985 in 489 nets       985 in 489 nets
    setup at SS after the tree (4_2)     -1.7                  -1.7
    setup at SS, global route, repaired  -18.2 (TNS -202.6)    -16.1 (TNS -140.7)
    hold at SS / FF, global route        +22.6 / +10.1         +22.1 / +10.1
    overflow                             0                     0
    box x 105-118, y 0-10                81.9%                 84.2%

The detailed route
------------------

``make TOP_DR_END_ITER=16 TOP_ROUTE_REPAIR_ROUNDS=0 top-gds``, 8 threads,
on this machine (T12's route ran on the machine that was replaced before
T13)::

    round          0        1        2        3       4       5       6       7       8       9       10
    T12            33,042   15,485   12,465   6,222   4,490   3,457   2,463   1,970   1,382   947     375
    T14            39,028   19,928   -        -       -       -       -       -       -       -       -
    T15            34,581   16,523   13,274   6,258   4,802   3,907   3,277   2,790   1,780   1,330   448
    T15 minutes    44       42       19       23      17      13      9       13      13      16      14

    round          11       12       13       14       15
    T12            235      197      174      131      130
    T15            341      297      234      151      150
    T15 minutes    12       15       21       18       20

After round 15 the route holds 150 violations (T12 130), 127 of them in
x = 105 to 125 um of the strip, the box at the east end of the output pins
(round 15's marker file), so T12's placement gives the same sticking place
again, with the 21 reset-pass buffers and the repair's choices after them
as the only differences before routing. The router then began one more
round (its iteration 16, within ``-droute_end_iter 16``) and was still in
it, 15 minutes on, when the session ended, so that first route left no
database. The route was run again to its database (next section).

From round 4 on T15 converges more slowly than T12 on the same placement;
the 21 hold buffers of the lane-reset pass are the only cells that differ
before routing, besides the repair's own choices that follow from them
(22,275 cells against 22,222 after repair on the global route).

Round 0 shared the cores with a CI run for about 15 minutes. At 42 to 44
minutes a round, against T12's 124 minutes for all 16 rounds on the old
machine, the route is the long pole of a session here: T13's rounds with 12
threads took 22, 22, 11, 17 and 19 minutes.

Markers after round 1 (marker centres; the strip is y = 0.27 to 10.26 um)::

                              T14       T15
    strip x 0-40              15        63
    strip x 40-105            3,331     3,247
    strip x 105-125           918       2,102
    strip x 125-180           6,338     4,515
    strip x 180-240           4,307     2,099
    strip x 240-405           2,400     2,285
    gather channel            762       629
    spine                     915       825
    north channel             802       589

The route again, to its database
--------------------------------

Commit aa79812 runs the detailed route with 12 threads (``TOP_DR_THREADS``)
and was started from T15's global route with ``make TOP_DR_END_ITER=14
TOP_ROUTE_REPAIR_ROUNDS=0 top-gds``, which stops after round 14. Every
round gave the same count as the first route at 8 threads (34,581 after
round 0 to 151 after round 14), so the router repeats across thread counts
here. The threads did not buy time: round 0 took 41:54 against 44:23,
with about 8.2 cores busy out of 12, and the 15 rounds took 17,041 s
(4 h 44 min; ``runtime.txt``). The stage's log was overwritten 57 minutes
after the run by a picture target that started the route again (its
``TOP_DR_END_ITER`` left at the default) and was stopped after 15 minutes;
the picture targets now build nothing. The counts above were read from
that log while the route ran. After round 14: 151 violations, 127 of them in x = 105 to
125 um of the strip and 147 in x = 105 to 137 um (round 14's marker file,
which is the final report).

What fills that box (x = 105 to 125 um, y = 0 to 10.3 um, 206 um2 of
rows; cells on the global route's database)::

    flops: merge stage 1   120 SDFHx1
           output stage     76 SDFHx1
           merge stage 0    67 SDFHx1
    clock: 30 delay pads (BUFx8, BUFx4), 20 leaf buffers (BUFx8), 9 others
    hold buffers            69 HB4xp67
    scan enable             5 BUFx24 and BUFx12 of repair_design's chain
    cell area               172.5 um2 of 206 (84%)

The global route's load, by direction, in the strip (average and
hottest gcell, %)::

    x (um)          20-40   40-105   105-137   137-190   190-240   240-380
    horizontal      54/88   77/100   84/100    79/98     74/95     72/100
    vertical        28/83   33/84    36/86     37/89     36/81     33/81

The strip's horizontal tracks (M2, M4, M6) carry the chain bus and are the
scarce resource along the whole west half, while its vertical tracks stay
at a third. 47 of the 151 markers name one of four scan-enable nets of
repair_design's buffer chain (62 to 66 enable pins each, driven by BUFx24),
which cross the box in overlapping 20 to 25 um spans.

Extraction, ECO and sign-off
----------------------------

The routed database went through the routing ECO stage at 0 rounds, the
extraction, the timing ECO and the final stage (849 s in all). Extracted,
as the ECO reads it (T12's figures from its record)::

                                        T12 before / after   T15 before / after
    setup, SS, func (ps)                -8.1 / +10.4         -4.8 (21) / +26.1
    hold, SS, func and shift (ps)       +26.3 / +26.3        +21.3 / +21.3
    hold, FF, func and shift (ps)       -12.2 (37) / -4.9 (1) -6.0 (7) / -2.7 (1)
    slew over 320 ps at SS              167 / 47 pins        206 / 72 pins
    SLVT share                          7.07% / 7.42%        7.05% / 7.37%

The ECO made 61 + 1 hold swaps at FF (LVT to RVT), 26 setup swaps at SS and
99 slew swaps.

The one hold miss after the ECO is
``u_header.out_data_q[63]_reg/QN`` to ``u_out_stage.out_data_q[15]_reg/SI``,
a scan hop, in both modes at FF. The eight lane resets no longer miss:
the pass on the global route held them after extraction. The slew misses
sit on the scan-enable net ``load_slew1967`` (a BUFx24 already SLVT, over
the out-stage and merge-stage 1 flops in the box) and on merge-stage 2
flops held by their hold at FF.

Sign-off of T15 (``signoff run signoff/fbc_top.toml -j 6``, 2,510 s for
its slowest check, the DRC)::

    SIGNOFF OPEN fbc_top (not signed off): 24 passed; open: routing, drc,
    lvs, slack, electrical, record

    routing       sign-off reads 118 violations (router: 151), all but one
                  in x = 105 to 137 um of the strip; one on M6 beside lane
                  4's obstruction at (16.43, 150.6)
    lvs           13 shorts, all at those violations, two to VDD and VSS
                  (T12: 14, one of them between two lane outputs on M7)
    drc           6 rules in 164 sampled windows: M4.AUX.3 14, M4.S.1 12,
                  M4.S.2 4, V3.S.1 1, V3.S.2 2, V4.S.1-2-3 1
    slack         hold -2.7 ps at FF, func and shift, one endpoint
                  (u_header.out_data_q[63]_reg/QN to
                  u_out_stage.out_data_q[15]_reg/SI); setup +26.1 ps
    electrical    slew: 72 pins at SS, 33 at TT, 62 at FF; worst 409 ps at
                  _16355_/C2 (SS), 388 ps at u_out_stage.out_data_q[229]_reg/SE
                  (FF)
    ir            1.149% VDD (8.04 mV at a spine bus repeater, 153.0, 104.0),
                  1.637% VSS (11.5 mV at the header SRAM); at most 2.1%
    power         160.81 mW at TT, each lane at 15.72 mW (replayed virus
                  vectors)

Against T12, T15 closes the lanes' reset hold and gains 15.7 ps of setup
at SS, on more routing violations (151 against 130) and more slew pins (72
against 46), all in or beside the same box.

Own checks on T15 (``make own-checks``: 8 passed, 1 failed)::

    four-state, scan shift        pass (172 of 172 top chains, 20 of 20 lane chains)
    Vt share                      pass at both levels
    power ratio                   lane 1.431, top 1.476 (160.830 over 108.951 mW)
    drop at 1.25 x virus power    top 1.429% VDD, 1.361% VSS; lanes and top
                                  added 1.343% and 1.400% (target 3%)
    flat timing                   func SS setup +26.1, hold +21.2; shift SS
                                  hold +22.5; func and shift FF hold -2.7 (FAIL)

Flat timing (commit aa79812) now counts the port budgets from the reference
registers that sign-off chose (``lane_scan_out_q[5]_reg/CLK`` for clk at
SS in func mode), and its only miss is sign-off's scan hop at FF. The
bad input (two reference registers for one clock) was refused
(``make own-bad-flat-timing-reference``).

