T15b and T16: delay cells and split buffers after routing; the strip's tracks at the global route
================================================================================================

Run T15b takes T15's routed database (commit aa79812, see
``runs/T15_top_lane_resets.rst``) through a new form of stage
``5_5_resize`` (commit b9d0997). Run T16 is T15's flow from its repaired
tree (``4_2_repair.odb``, unchanged) with one change to the global route
(commit 59696cd), and the stage 5_5 of commit a315102 after its detailed
route. Times are at SS unless a corner is named.

T15b: hold and slew after routing
---------------------------------

T15's timing ECO left one hold miss at FF, -2.7 ps on the scan hop
``u_header.out_data_q[63]_reg/QN`` to ``u_out_stage.out_data_q[15]_reg/SI``,
where the capture clock arrives 58 ps after the launch clock: every Vt swap
on that path was barred by its setup slack at SS. It also left 72 pins over
the 320 ps slew limit at SS, on flops and buffers that were SLVT already or
held by their hold at FF, and on three scan-enable nets driven by BUFx24
cells (62 to 72 enable pins each).

Stage 5_5 now has two parts:

- ``eco_hold.tcl``, one session at FF in each mode, puts the smallest
  delay cell of a list (BUFx2 and the four HB cells, RVT) before each
  endpoint still short of hold, until it reaches the ECO's 5 ps margin,
  and fails if none does. In func mode it put one BUFx2_ASAP7_75t_R before
  ``u_out_stage.out_data_q[15]_reg/SI`` (-2.7 to +12.1 ps; worst hold at FF
  then +1.7 ps); the shift session found no miss.
- ``eco_resize.tcl`` steps the drivers of nets still over the slew target
  (304 ps) one size up, guarded by hold at FF, and, where a buffer or
  inverter is at its biggest size already, hands the farther half of its
  loads to a new BUFx12f at their centre. It checks 50 ps of setup at SS
  through each delay cell (764.1 ps through the one above), legalizes the
  new and grown cells with every other cell locked, destroys the wires of
  their nets and routes them again (router iterations 0 to 7).

Its report (``5_5_resize.txt``)::

    pins over the limit on the extracted wires: 72 before, 45 after the steps (estimate before rerouting)
    11 cells one size up (9 SDFHx1 to SDFHx2, INVx1 to INVx2, BUFx2 to BUFx5)
    3 split buffers: 36 of the 72 loads of wire1958, 35 of 71 of wire1962, 32 of 64 of load_slew1967
    1 delay cell from the hold session

Fourteen merge-stage flops and one lane-reset register stayed at SDFHx1,
refused because their hold at FF (13.0 to 24.8 ps) less the step's
estimated cost (17.1 to 22.9 ps) fell under the 8 ps guard; the BUFx5
that ``_15672_`` became still drives six pins at about 325 ps in the
estimate.

The router's iterations on the whole die, which search T15's markers again
as well, counted 1,446, 450, 319, 201, 160, 134, 121 and 120 violations
(T15's route: 151), in 3,842 s with one retry on a pin without access
point (``u_merge_2.skid_payload_q[117]_reg/SE``). 116 of the 120 lie in
x = 100 to 140 um of the strip.

Sign-off of T15b (``signoff run signoff/fbc_top.toml -j 6``, 2,280 s for
its DRC)::

    SIGNOFF FAIL fbc_top (not signed off): 23 passed; failed: parasitics,
    slack; open: routing, drc, lvs, electrical, record

    slack         met in every mode and corner: setup +30.9 ps at SS,
                  hold +1.7 ps at FF (T15: -2.7 ps); it fails only because
                  the pending list still held a row for it
    electrical    slew: 32 pins at SS (T15: 72), TT met (T15: 33), 8 at FF
                  (T15: 62); worst 404 ps at _16355_/C2 (SS), 323 ps at
                  u_merge_1.skid_payload_q[74]_reg/SE (FF)
    routing       router 124 violations; one open net
    parasitics    the same net partly unrouted
    lvs           11 shorts (T15: 13) and the open
    drc           31 markers (T15: 34) in the deck's 164 sampled windows
    ir            1.637% (VSS), as T15
    power         160.80 mW at TT

The open net is ``eco_split_net_04848``, the first split buffer's new net:
that buffer stood on a legal site already, so legalization did not move
it, and the incremental global route, which routes only the nets that
change after it starts, gave the net no guides; the detailed route then
left it without wires, and said nothing. The two buffers that
legalization moved had their nets routed. Commit a315102 moves each new
or grown cell by a site and back once the incremental route has started,
and makes the stage fail if any net of a changed cell has no wires after
the detailed route. The same commit makes the stage the default
(``TOP_RESIZE_ROUNDS=1``).

T16: the strip's tracks at the global route
-------------------------------------------

On T15's global route the strip's horizontal tracks (M2, M4, M6) ran 77
to 84% full on average from x = 40 to 190 um (100% in the hottest gcells)
while the gather channel above the strip ran 59 to 71%, and the vertical
tracks of both about a third. 127 of the detailed route's 151 violations
after round 14 lay in x = 105 to 125 um of the strip, most on M4 and its
vias, 47 of them on scan-enable nets crossing the box. Through-wires that
run along the strip take tracks that the cells' own pins and short nets
need there.

Commit 59696cd gives the global route a region adjustment: over the strip
from the west column to the pixel input pins (x = 16 to 184 um, y = 0 to
10.26 um) M4 and M6 keep back 35% of their tracks, so that through-wires
take the gather channel. Nothing else changes: the placement, the tree and
the repair before the global route are T15's (the same ``4_2_repair.odb``).

Global route (T15 and T16; the load is against each run's own capacity,
which T16 lowers in the strip)::

                                         T15                 T16
    M4 / M6 resources                    700,146 / 462,978   677,893 / 449,107
    overflow                             0                   0
    wirelength                           717,057 um          722,032 um
    strip, horizontal, x = 40-105        77/100 %            85/100 %
    strip, horizontal, x = 105-137       84/100 %            89/100 %
    gather channel, horizontal, 40-105   59/93 %             68/93 %
    gather channel, horizontal, 105-137  71/90 %             81/95 %
    setup at SS before / after repair    -58.4 / -16.1 ps    -43.9 / -13.4 ps
    TNS at SS after repair               -140.7 ps           -197.5 ps
    hold at FF after repair              +10.1 ps            +10.1 ps

Wires across the cuts at x = 112.3 um, the box's west edge, against the
usable tracks there (``5_1_global_route_channels.rpt``, which counts
usable tracks at the flow's layer adjustments, not the region's)::

                        T15            T16
    strip               361 (71%)      269 (53%)
    gather channel      264 (50%)      359 (69%)

A quarter of the strip's wires at that cut moved up into the gather
channel, which stays under the plan's 80%.

Detailed route, ``make TOP_DR_END_ITER=14 TOP_ROUTE_REPAIR_ROUNDS=0``
(12 threads, niced, beside T15b's stage 5_5 and sign-off for its first
rounds)::

    round      0        1        2        3       4       5       6       7       8       9
    T15        34,581   16,523   13,274   6,258   4,802   3,907   3,277   2,790   1,780   1,330
    T16        27,810   8,958    6,475    1,429   674     390     250     166     106     93

    round      10       11       12
    T15        448      341      297
    T16        76       59       55

From round 3 on the box at x = 105 to 125 um holds no marker. After round
9, 87 of T16's 93 markers lie at x = 260 to 280 um of the strip, under
merge stage 2's fence, where T15 also had 132 after round 9 and 4 after
round 10; T16's stayed (69 of 76 after round 10, on M2, M3 and M4, 14 of
74 in x = 240 to 290 um on the scan-enable net ``net1951``). The region
adjustment ends at the pixel pins (x = 184 um) and does not cover that
zone, whose horizontal tracks the global route loads to 84%, as it did the
box in T15. The route ended after round 14 with 22 violations (round 13: 55), in
9,019 s: 20 at x = 268 um of the strip, one on M6 beside lane 4's
obstruction at (16.43, 154.96), as in every run since T8, and one more.

    round      10       11       12       13       14
    T15        448      341      297      234      151
    T16        76       59       55       55       22

Extraction, timing ECO and sign-off of T16
------------------------------------------

The timing ECO read T16's routed top quite unlike T15's (extracted, as
the ECO reads it)::

                                        T15 before / after   T16 before / after
    setup, SS, func (ps)                -4.8 (21) / +26.1    +4.7 / +9.4
    hold, SS (ps)                       +21.3 / +21.3        +6.4 / +12.9
    hold, FF, func and shift (ps)       -6.0 (7) / -2.7 (1)  -23.4 (173) / -15.4 (51)
    slew over 320 ps at SS              206 / 72 pins        119 / 22 pins
    port registers from the mean, SS    -34.1 / +17.7 ps     -22.8 / +41.1 ps

It made 349 hold swaps at FF (LVT to RVT), one setup swap and 67 slew
swaps. Nearly all of the hold misses run from merge stage 0's output
register into the output stage's skid register (``u_merge_0.out_payload_q``
to ``u_out_stage.skid_data_q``, about 60 ps of data path), whose clock
arrives 76 ps after the launch clock at FF (capture at 393.1 ps, launch at
317.1 ps; in T15 that capture clock arrived at 380.7 ps). Along the capture clock's path the one buffer that differs is
``clkbuf_1_1_1_clk_regs``, 53.7 ps at FF against 34.8 in T15: the net it
is driven by, ``clknet_1_1_0_clk_regs``, runs 88.9 um on M5 down the centre
column in both runs, but in T16 the router put it between two wires of the
input bus (``lane_in_data[230]`` and ``lane_in_data[80]``) for its whole
length, 20.0 fF of coupling in the extraction against 7.5 fF in T15, and
its wire capacitance doubled (22.5 against 11.4 fF). Half of the top's
register tree hangs below that buffer.

Stage 5_5 (commit a315102) stopped on T16's ECO database: its hold session
put 51 delay cells on those paths, and the slew session found one
(``eco_hold_13``, before ``u_out_stage.out_data_q[227]_reg/D``) leaving
12.7 ps of setup at SS through it, under the 50 ps it asked, and stopped
as written. T16's final database was therefore made with the stage off,
``make TOP_DR_END_ITER=14 TOP_ROUTE_REPAIR_ROUNDS=0 TOP_RESIZE_ROUNDS=0
top-gds``, and signed off (``signoff run signoff/fbc_top.toml -j 6``, run
from a second checkout of the same commit beside the first, 2,331 s for
its DRC)::

    SIGNOFF OPEN fbc_top (not signed off): 23 passed; open: routing, drc,
    lvs, slack, electrical, record; the lock check found no locked limits
    beside that checkout to compare and was not applicable (it passed from
    the main checkout in T15b, on the same committed limits)

    routing       sign-off reads 13 violations (router: 22): 12 on M4 at
                  x = 268.4 to 268.6 um, y = 3.8 to 7.6 um, against VDD and
                  VSS, and the M6 marker beside lane 4's obstruction
    lvs           2 shorts, both there (T15: 13, T15b: 11 and an open)
    slack         setup met; hold at FF -15.4 ps in both modes, 50
                  endpoints (TNS -206.6 ps), on the paths above
    electrical    slew: 21 pins at SS (worst 373 ps at _16355_/C2), none
                  at TT or FF
    parasitics    pass
    drc           18 markers, all at x = 268.4 to 268.5 um, y = 3.8 to
                  7.6 um: M4.AUX.3 8, M4.S.1 10 (T15: 34 in 6 rules,
                  T15b: 31)
    ir            1.163% VDD, 1.636% VSS (at most 2.1%)
    clocks        pass; port registers 40.7 ps from the mean at SS
                  (at most 47.15)
    power         160.54 mW at TT

What stands at x = 268.4 to 268.7 um there (T16's final database): a pair
of M5 supply straps, VSS at 268.39 to 268.51 um and VDD at 268.58 to 268.70
um, under an M9 VDD strap of a bump (268.1 to 272.1 um), each with a via
ladder down to the M2 rails in every row of the strip (0.54 um apart), and
a VDD M3 stripe beside them, so that M4 is cut there in every row. The
markers are the M4 wires that cross that ladder under merge stage 2, where
the global route loads the strip's horizontal tracks to 84% and the region
adjustment of commit 59696cd (x = 16 to 184 um) does not reach.

Against T15b, T16 takes the routing from 124 violations to 13, the LVS
shorts from 11 to 2 and the DRC markers from 31 to 18, and moves what is
left from the east end of the output pins to one place under merge stage
2, beside the supply at x = 268.5 um. It loses hold at FF to the coupling
on the clock trunk, which stage 5_5 could not mend within the setup at SS
of those paths.

Own checks on T16
-----------------

``make own-checks`` on T16's final database and sign-off: 8 passed, 1
failed::

    four-state, scan shift        pass (172 of 172 top chains, 20 of 20 lane chains)
    Vt share                      lane 4.0%, top 7.3% (1,618 of 22,284 cells SLVT)
    power ratio                   lane 1.431, top 1.475 (160.561 over 108.820 mW)
    drop at 1.25 x virus power    top 1.457% VDD, 1.360% VSS; lanes and top
                                  added 1.343% and 1.400% (target 3%)
    flat timing                   FAIL: func FF hold -15.4 ps (sign-off's
                                  miss); func SS setup +9.4, hold +12.9;
                                  shift SS hold +26.7; shift FF hold +1.2 ps
                                  (shift figures before the fix below)

In shift mode at FF flat timing first read +1.2 ps, where sign-off reports
the same -15.4 ps path from ``u_merge_0.out_payload_q[244]_reg`` to
``u_out_stage.skid_data_q[244]_reg/D`` in shift mode as in func mode. The
launching register sits behind a clock gate, and OpenSTA passes no clock
edge through a clock gate whose test enable is held at 1: with ``scan_en``
held at the port, every register behind a gate went untimed in flat timing
in shift mode, while sign-off times them. Flat timing now puts the constant
on the scan flops' own enables (53,662 pins, the lanes' included) and
leaves the gates' enables free, as the flow's shift sessions do; run again
on T16 it reads::

    func SS    setup +9.4, hold +12.9 ps       (sign-off: +9.4, +12.9)
    func FF    setup +264.3, hold -15.4 ps     (sign-off: +264.3, -15.4)
    shift SS   setup +878.9, hold +12.9 ps     (sign-off: +878.9, +12.9)
    shift FF   setup +909.1, hold -15.4 ps     (sign-off: +909.1, -15.4)

and hold inside each lane copy +7.7 ps at FF in both modes. The shift-mode
figures of earlier runs (T15b: hold +29.9 ps at SS) left those registers
out.

What T17 changes
----------------

Two flow changes follow from T16, both committed before its run:

- The clock trunks get a rule of double spacing at the global route
  (commit 1fba95b): every clock net that drives no register and spans
  more than 10 um, 79 nets on T16's tree. On T16's repaired tree the
  global route read overflow 0 and setup after the repair -18.1 ps at SS
  (TNS -423.2 ps; T16 -13.4 ps, TNS -197.5 ps), hold at FF +10.0 ps, and
  the gather channel at the box's west edge 363 of 523 tracks (69%).
- Stage 5_5's delay cells are guarded by setup at SS (commit 05ddb45):
  each is charged at SS twice the hold it adds at FF against the capture
  cell's setup from the timing ECO, and must leave 20 ps; misses without
  that room are listed. Run alone on T16's ECO database the guarded hold
  session put 49 cells and listed 6 misses (-0.1 to -1.3 ps, on
  ``u_out_stage.out_data_q`` D pins with 43 to 48 ps of setup).

Run T17 is T16 with both, started from T16's ``4_2_repair.odb`` with
``make TOP_DR_END_ITER=14 TOP_ROUTE_REPAIR_ROUNDS=0 top-gds``. Its
detailed route counted 31,335 violations after round 0 (T16: 27,810; T15:
34,581) and was still running when this record was written; it has no
figures here yet.


Own checks on T15b
------------------

``make own-checks`` on T15b's final database and sign-off: 8 passed, 1
failed::

    four-state, scan shift        pass (172 of 172 top chains, 20 of 20 lane chains)
    Vt share                      lane 4.0%, top 7.4% (1,645 of 22,270 cells SLVT)
    power ratio                   lane 1.431, top 1.476 (160.820 over 108.947 mW)
    drop at 1.25 x virus power    top 1.429% VDD, 1.361% VSS; lanes and top
                                  added 1.343% and 1.400% (target 3%)
    flat timing                   FAIL: one loaded driver without parasitics
                                  (eco_split_0, the open net above); timing
                                  itself: func SS setup +26.1, hold +21.2;
                                  func FF hold +1.7; shift SS hold +29.9;
                                  shift FF hold +1.7 ps

Flat timing now lists hold inside each lane copy. At FF the worst lane
endpoint reads +7.7 ps in func mode (``u_tile_buffer.slot_rows[607]_reg/SI``,
the same in all eight copies; 4,666 endpoints under 20 ps in each) and
+9.3 ps in shift mode (``in_data_q[161]_reg/SI``); at SS no lane endpoint
is under 20 ps. The lane alone holds +3.1 ps at FF, on a path from its
``scan_in[15]`` port whose budget the top replaces with a real driver.
No path inside a lane comes out worse in flat timing than the lane's own
worst, so the lane is not rebuilt for margin (the 4 to 6 ps that the kit's
notes report did not appear here). The same lines on T15's database (the
run before the ECO cells) read the same.
