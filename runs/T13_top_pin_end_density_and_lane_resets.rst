T13: a lower density at the east end of the output pins, the lanes' resets held apart
====================================================================================

Run T13 takes the top (RTL 93fb886, lane of L5 rebuilt on a new machine)
from synthesis through the flow of commit d54b823, which changes three things
against T12 (commit b34a385), each at a cause that T12's records name. It was
judged at the global route, sent to the detailed route, and stopped there:
after eight rounds its violations stood above T12's at every round, at
more than twice T12's count from the fifth round on. The flow went back to T12's afterwards, so
that ``make`` rebuilds the best routed database, T12's. Times are at SS
unless a corner is named. The top ran with 12 threads (T12: 8).

The lane again
--------------

The machine was replaced, so the lane was built again from committed files
(``make lane-gds lane-views``, 6 threads, 104 minutes of stages, 91 of them
in the detailed route, which ended at 0 violations after its fifth round).
``signoff run signoff/fbc_lane.toml -j 3`` on it::

    SIGNOFF PASS fbc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    setup_slack_ns=0.017806 hold_slack_ns=0.003086 power_mw=15.722 cell_area_um2=4467.3

the figures of L5. The lane's own checks pass on it: four-state, Vt share
(4.0% SLVT), power ratio (15.722 over 10.989 mW, 1.431) and drop at 1.25
times virus power (VDD 0.359%, VSS 0.351%, limit 0.375%).

Change 1: the east end of the output pins at a lower density
------------------------------------------------------------

In T9 and T12 almost every routing violation left after 16 rounds lay in
x = 105.9 to 124.7 um, y = 0.1 to 8.6 um, at the east end of the ``m_axis``
pin row, where the output stage's and merge stages 0 and 1's flops fill the
rows beside the pins. Fewer hold cells there (T12) had not taken the
markers away. ``place.tcl`` now puts a partial placement blockage over that
end for the first global placement only, from 10 um west of the last pin to
16 um east of it and 10 um up from the strip's edge, leaving the placer 60%
of its sites::

    output pin end: partial blockage at 60% over x 101.53 to 127.53 um, y 0.27 to 10.27 um

The box x = 105 to 125 um, y = 0 to 9 um (``box_util``, cells taps aside,
share of the rows' area)::

    stage                      T12                      T13
    placement (3_3)            -                        514 cells, 44.6%
    after the tree (4_1)       -                        560 cells, 48.4%
    global route, repaired     -                        650 cells, 53.9%, 61 HB, 148 SDFH
    final database             952 cells, 80.5%, 69 HB4, 240 SDFHx1

and x = 105 to 118 um, y = 0 to 10 um at the global route after repair:
81.9% in T12, 54.3% in T13. The cells went to the strip round about. The
fullest windows of 20 x 9 um in the strip at T13's global route::

    x 177-197, y 0-9     94.5%   (pixel input pins)
    x 141-161, y 0-9     88.8%
    x  65- 85, y 0-9     86.9%
    x  41- 61, y 3-12    86.3%
    x  85-105, y 0-9     81.2%
    x 121-141, y 0-9     75.0%

T12's windows at the global route were not measured. At placement they
can be compared: T12's ``place.tcl`` was run again on T13's
``3_2_repeaters.odb`` (the same netlist), outside the flow::

                                    T12's placement         T13's placement
    box x 105-125, y 0-9            820 cells, 73.6%        514 cells, 44.6%
    fullest 20 x 9 um windows       77.0%, 76.4%, 76.1%     77.1%, 76.5%, 76.1%
    merge-stage cells outside       108 of 8,550            191 of 8,550
      the strip

So at placement the blockage moved the box's cells without making another
window fuller than T12's fullest, but it pushed 83 more merge-stage cells
out of the strip, whose nets then detour (the cause of T6's merge-stage
misses); the later repairs took T13's fullest windows to 86 to 95%. The global route had no overflow; the strip's channel load at its
three cuts read 65%, 55% and 49% of usable tracks.

Change 2: the lanes' resets held to their own hold margin at FF
---------------------------------------------------------------

T12's one hold miss was lane 5's reset, from
``u_clocks_resets.lane_rst_n_q[5]_reg`` to ``u_lane_5/rst_n`` (-12.2 ps at
FF extracted before the timing ECO, -4.9 ps after), on cells that are RVT
already, so the ECO's Vt swaps cannot mend it. On T13's global route the
eight lane resets read +33.0 to +118.6 ps at FF (lane 5 +49.6 ps), so the
extraction took some 55 to 60 ps off that path in T12, against about 20 ps
on the endpoints that the ECO mended. After each FF session's own hold
repair, one more pass now holds these eight endpoints alone to 70 ps: every
other endpoint (the registers' data pins, among them the lanes' own through
their timing models, the clock gates' enables, the macros' inputs and the
outputs) is set aside for it by ``set_false_path -hold``. A first version set
aside the lanes' resets with the rest, since ``all_registers -data_pins``
returns the lanes' pins too, and found nothing to do. The pass put 12 hold
buffers on the resets at the repair after the tree; on the global route
they read::

    lane reset hold at FF after their own pass, ps: u_lane_0/rst_n 110.3, u_lane_1/rst_n 88.0,
      u_lane_2/rst_n 78.1, u_lane_3/rst_n 73.7, u_lane_4/rst_n 126.2, u_lane_5/rst_n 91.4,
      u_lane_6/rst_n 74.3, u_lane_7/rst_n 72.7

Whether 70 ps covers the extraction's loss was not measured, since T13 was
not extracted.

Change 3: drivers one size up where the global route's slew runs high
---------------------------------------------------------------------

T12's 46 slew misses at SS hang on long merge-stage nets whose drivers were
SLVT already, and the global route's estimate read those slews 1.35 to 1.5
times short (T11). In the SS session on the global route, every scan flop,
buffer and inverter whose net reads over 213 ps (320 ps over 1.5) at a load
goes one size up with its Vt kept; the scan flops are otherwise kept from
repair. No net is added::

    204 drivers one size up for slews over 213 ps on the global route:
      INVx5 9 INVx2 42 INVx3 5 SDFHx2 141 BUFx24 6 BUFx3 1

Its effect on the extracted slews was not measured.

The global route
----------------

::

                                         T12                   T13
    cells after repair (taps aside)      22,222                23,098
    buffers from repair_design at 4_2    -                     1,007 in 501 nets
    setup, SS, after repair (ps)         -18.2 (TNS -202.6)    +21.1
    hold, SS (ps)                        +22.6                 +18.7
    hold, FF (ps)                        +10.1                 -2.0 (TNS -10.3)
    overflow                             0                     0

The hold miss at FF is on the lane scan inputs, ``scan_in[35]`` to
``lane_scan_in_q[35]_reg`` and its neighbours, which the FF session read as
met. The port budgets count from the clock arrival at a register near the
mean arrival, which the signoff tool's ``at_mean_arrival`` chooses when the
SDC is read. The repair sessions read the SDC before the wires are
estimated, and the register chosen then sits 16 ps after the mean on the
global route at FF (361.2 against 345.2 ps), so the input ports' hold looked
16 ps better to the repair than to the stage's report (+14.2 against
-1.8 ps on that path). Read after the estimate, the choice is the report's,
but ``repair_timing -hold`` then found 142 endpoints short, inserted no
buffer and read them met afterwards (tried on ``5_1_repair_ss.odb`` at FF,
with the SDC read once after the estimate and read twice); the flow kept
the order it had. The timing ECO reads the SDC after the extracted
parasitics, as sign-off does. This is listed as an open weakness of the
repair on the global route.

The detailed route, stopped
---------------------------

``make TOP_DR_END_ITER=16 TOP_ROUTE_REPAIR_ROUNDS=0 top-gds``, 12 threads::

    round        0       1       2       3      4      5      6      7
    T9           35,217  15,805  13,466  6,144  4,258  3,103  2,407  1,962
    T12          33,042  15,485  12,465  6,222  4,490  3,457  2,463  1,970
    T13          35,159  16,464  14,432  7,659  5,790  5,336  4,802  4,498
    T13 minutes  22      22      11      17     19     19     17     14

The router's table after round 7 (T13)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    123      0     85      0     11      0      1      0
    EOL                  0    198      0     96      0     86      0     13      0      8      0      0
    Metal Spacing        0    145      0    170      0     98      0     12      0      8      0      0
    Recheck              2     34      0     14      0      1      0      0      0      0      0      0
    Short                0    895     43    222      5    400      0     14      1     52      1      3
    eolKeepOut           0    759      0    330      0    560      0     60      0     45      0      3

T12's 16 rounds took 124 minutes with 8 threads; T13's first eight took 141
with 12, and from the fourth round on the router used four to five cores
(round 5: 76 minutes of CPU time in 19), the sign of a few hard areas
routed one after another. From round 3 on T13 converged at about half T12's
pace (4,498 after round 7 against 1,970). At that pace the 16 rounds would
have ended about two hours later, after the time left for the timing ECO and
sign-off, so the run was stopped at the start of its ninth round.

Where the markers lay
---------------------

The router writes each round's markers beside its final report
(``5_2_detail_route_drc.rpt-N.rpt``, from ``-drc_report_iter_step 1``);
read afterwards (T14's session), they place T13's hard area (marker
centres, the strip being y = 0.27 to 10.26 um)::

    after round                          3        5        7
    all markers                          7,659    5,336    4,498
    strip, x 105-125 (T12's box)         52       0        0
    strip, x 140-160                     722      476      312
    strip, x 160-200                     4,920    4,312    3,980
    strip, whole                         7,013    5,070    4,400

So the blockage cleared the box beside the last output pins, and the
violations moved to x = 160 to 200 um, between merge stage 1's column and
the pixel input pins, where the global route's fullest windows read 88.8%
(x 141-161) and 94.5% (x 177-197).

What T13 does show:

- The lower density beside the last output pins took that box from about
  82% to 54% full at the global route, as intended.
- It came with 876 more cells than T12 at the global route (repair_design
  after the tree put in 1,007 buffers; T12's count there was not kept), and
  with windows of the strip at 86 to 95% elsewhere along the south edge.
- The box's markers went (none there from round 5 on); the cells that left
  it filled the strip east of it, x = 160 to 200 um, where nearly all of
  the later markers lay.

The partial blockage moved the crowding rather than removing it: the
strip's west half was full (72 to 75% of its rows at placement, T12's
netlist) while the strip east of the pixel pins stood near half full. Run
T14 lowers the density of the whole first placement instead.

State after T13
---------------

The flow files changed for T13 (``place.tcl``, ``repair.tcl`` and the
thread count in ``top.mk``) went back to commit b34a385's, so that ``make
TOP_DR_END_ITER=16 TOP_ROUTE_REPAIR_ROUNDS=0 top-gds`` rebuilds T12's
databases; T13's flow stays in commit d54b823. Every figure in
``signoff/pending`` and the README remains T12's.
