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
    T15 minutes    12       15       21       18       17

After round 15 the route holds 150 violations (T12 130), 127 of them in
x = 105 to 125 um of the strip, the box at the east end of the output pins
(round 15's marker file), so T12's placement gives the same sticking place
again, with the 21 reset-pass buffers and the repair's choices after them
as the only differences before routing. The router then began one more
round (its iteration 16, within ``-droute_end_iter 16``) and was still in
it, 15 minutes on, when the session ended; no routed database, extraction,
timing ECO or sign-off of T15 exists, so its hold, slew, DRC and LVS
figures are not measured.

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
