T21: make signoff from a clean checkout
=======================================

Run T21 is ``make signoff`` on a fresh clone of commit 09fde12, with an
empty ``build/``, on the build machine (an AMD EPYC, 15 cores, 47 GB), at the
flow's thread counts (6 for the lane, 8 for the top, 14 for the top's
detailed route and its ECO routers). Times are at SS unless a corner is
named.

What make built
---------------

On a clean clone of commit 09fde12, ``make -n lane-gds lane-views
top-gds`` lists every stage of both levels to the top's GDS (lane: 1_synth
to 6_gds and the five views; top: 1_synth to 6_gds, stages 5_4 to 5_6
included), and ``make signoff`` built them in that order.

The lane
--------

The lane's stages took 4,409 s, 3,902 of them in the detailed route, whose
five rounds read 12,166, 1,842, 1,325, 30 and 0 violations, T19's counts.
On the clean clone's lane build, beside the top's stages,
``signoff run signoff/fbc_lane.toml -j 6`` (the command that ``make
signoff`` runs later, with a report folder of its own)::

    SIGNOFF PASS fbc_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    setup_slack_ns=0.017806 hold_slack_ns=0.003086 power_mw=15.722 cell_area_um2=4467.3 wire_length_um=1.8657e+05

The record check passes 17 of 17 against ``runs/signoff.csv``: the lane
rebuilds to L5's figures on this machine too. The lock check had no source
of the locked limits beside the clone, which lies outside the project's
folder, and so was not applicable; in the project's checkout it passes.

The top to the global route
---------------------------

Synthesis to the repaired global route took 653 s. Placement, the
trees and the repair before the global route read T12's figures (setup
-1.7 ps and hold +17.6 ps at SS, hold +9.9 ps at FF, 22,018 cells). The
global route departs from T17's and T19's, which were equal::

                                         T19                 T21
    overflow                             0                   0
    wirelength                           724,812 um          724,744 um
    setup at SS before / after repair    -37.3 / -18.1 ps    -44.5 / -20.1 ps
    TNS at SS after repair               -423.2 ps           -616.9 ps
    hold at FF after repair              +10.0 ps            +10.1 ps
    pins over 320 ps at SS after repair  11 (398.8 ps)       11 (398.8 ps)

The global route run a second time on this machine, on T21's
``4_2_repair.odb`` at 8 threads, read 724,744 um again, so the stage
repeats here; the difference from T19 lies between the machines (the tool
build or the system's libraries), since the stage's inputs and the
placement before it are equal. At the global route's cuts the channels
read: strip 45 to 53%, gather channel 19 to 69%, spine 19 to 64%, north
channel 18 to 51%, centre column 44%, M7 over the lanes 38 to 41%.

Detailed route and the timing ECO
---------------------------------

The detailed route (14 rounds, 14 threads, 8,033 s) read::

    round    0       1       2      3      4      5      6     7    8    9   10  11  12  13
    T19   31,335  10,607  8,050  2,874  1,764  1,156                           8   1   1
    T21   31,659  10,557  8,263  2,696  1,767  1,412  1,032  844  489  288  45   7   6   0

(T19's record gives its rounds 0 to 5 and its last three) and ended with no violation, where T17's and T19's routes had left one.
The routing ECO (no round by default) passed it on unchanged.

Stage 5_4 on the extracted wires: setup at SS -15.8 ps before (TNS -18.1
ps, 3 endpoints), +6.0 ps after six setup swaps (5 RVT to LVT, 1 LVT to
SLVT); hold at FF +2.9 ps before, +3.9 ps after one hold swap in func mode
(none in shift mode); 64 slew swaps at SS took the pins over 320 ps from
111 to 31 (SLVT 7.24% of 22,287 cells); the port-register clock step made
no swap.

Stage 5_5: no hold delay cell in either mode (hold +3.9 ps at FF);
``round 0: 15 drivers over 304 ps, 15 steps``, ``round 1: 0 drivers``, 15
cells one size up, 7 of them moved by legalization, 58 nets routed again.
Stage 5_5's router, on the 58 nets, read 1,405, 505, 433, 73, 42, 32, 32
and 1 violation: a metal spacing on M4 between VDD and the clock net
``clknet_1_0__leaf__11376_`` at (268.592, 6.222) um, at the via ladder
where T17's and T19's routes had left theirs. Stage 5_6 took the one VDD
via stack under it (4 shapes) out of the rail and left 0 markers for
sign-off. Wirelength 688,710 um, 332,056 vias. The top's GDS was written
5 h 20 min after the run began.

Sign-off
--------

``make signoff`` then ran both levels' sign-off and the project's own
checks, and exited 0 after 6 h 21 min in all::

    SIGNOFF PASS fbc_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    own checks: 10 passed, 0 failed

The top's sign-off, on its extracted wires and the lane's views::

    setup/func/SS   +6.2 ps   s_axis_tvalid to u_distributor.valid_q[2]_reg/D
    setup/func/FF   +260.9 ps
    hold/func/SS    +16.6 ps  u_merge_3.out_payload_q[181]_reg/QN to u_merge_2.skid_payload_q[224]_reg/SI
    hold/func/FF    +4.5 ps   u_header.out_data_q[63]_reg/QN to u_out_stage.out_data_q[15]_reg/SI
    shift mode      setup +880.9 ps (SS), hold +4.5 ps (FF)
    routing         0 violations, 0 shorts, 0 of 25,113 signal nets open
    lvs             0 shorts, 0 of 25,115 nets open
    drc             0 judged markers (164 sampled windows of 820)
    placed cells    22,287 (taps aside), utilisation 77.9%
    power           157.5 mW at virus activity

The record check passes 18 of 18 against ``runs/signoff.csv``, which holds
T20's figures: setup 6.2 ps against 9.1 (bar 18.9 ps), hold 4.5 ps against
4.2, wirelength 688,710 um against 688,741, cell area 3,285.5 um2 against
3,287.7. The own checks read flat timing at SS setup +1.2 ps and hold
+16.6 ps, at FF hold +4.5 ps; lane input pins at most 235.8 ps slew (limit
320 ps); combined static drop 1.343% VDD and 1.400% VSS (target 3.0%);
virus-to-sustained power ratio 1.431 in the lane and 1.489 at the top
(at least 1.3); all 172 top and 20 lane scan chains shift; SLVT 4.0% in
the lane and 7.2% at the top (limit 32%).

So a clean checkout's ``make signoff`` rebuilds both levels and signs
them off on this machine. Its top is not T20's layout to the wire, since
the global route departs from T19's; its figures lie within the record's
bars. The lock check was not applicable in the clone, which lies outside
the project's folder. In the project's checkout, with ``build/`` on T21's
build, ``signoff run signoff/NAME.toml --only lock`` reads ``PASS lock 2 of
2 items passed`` for fbc_lane and fbc_top.
