T6: room in the strip and the spine, and the top's second route
===============================================================

Run T6 takes the top of T5 (RTL 93fb886, lane views of L5) through the tree,
repair, global and detailed route again, with the strip and the spine given
the room that T5's router lacked. The flow changes are in commits cd350eb
and ece7b31. Every step was judged at global route before detailed routing
started. The benches' virus workload changed during the run (commit
ec477be), which raised the power that sign-off reads at both levels.

Hold delay cells
----------------

T5 mended hold with BUFx2 alone, since the platform's list of cells that
repair never picks bars every fractional-drive cell and the HB delay cells
with them. It took 4,669 hold buffers, 2,062 of them in front of the input
ports' buffers and about 1,900 on scan inputs. Those in front of the pixel
pins filled the strip under them to 97% of its rows::

    bin (um)   use    hold buffers (um2)      bin (um)   use    hold buffers (um2)
    195        0.96   25.5                    225        0.98   47.5
    210        0.99   37.3                    240        0.68   19.9

HB4xp67 gives 82 ps at SS and 42 ps at FF for 1.4 times the area of BUFx2
(28 and 16 ps). Hold repair at SS now may use the four HB cells. Given the
same cells, the FF session, which cannot see setup at SS, put two HB4 on
``h_axis_tready`` and left setup at SS 94 ps short, so the SS session writes
the endpoints with less than 200 ps of setup slack at SS, and the FF session
repairs in two passes: with the HB cells, those endpoints and the input
stems that reach them held out, then with BUFx2 for what is left.

Clock tree pads
---------------

A padded leaf's delay chain now stands at its registers' centre and ends in a
BUFx8, like the leaf drivers. In T5 a BUFx4 at the leaf's first register
drove 14 registers over 84 um, and their clock pins saw 104.6 ps of slew at
TT against 60.

Placement
---------

Global placement is now routability-driven. On the same tree and repair, the
global route's overflow fell from 5,510 to 4,485 and the strip's fullest
gcell from 98% to 95%. A further try moved every cell that global placement
had left over the lanes down to the strip (2,742 cells), since about 1,300 of
them were legalized into the spine; the strip's nets then crossed the south
lanes, and overflow rose to 18,434 (M3 and M5 over the south row). It was
taken back.

Spine
-----

The detailed route of the routability-driven placement (below, B) ended with
394 violations after 16 rounds, 330 of them shorts on M6 between 2 and 59 um
inside the lanes, against the lanes' obstruction and supply straps::

    Viol/Layer          V3     M4     M5     M6     V6
    CutSpcTbl            2      0      0      0      1
    Metal Spacing        0      3     36      0      0
    Short                0     19      1    330      0

The global route had put them there. The spine carries the input bus on M4
and M6 beside the wires of the gates that join each column's two lanes, and
with 15% of M4 and M6 kept back it read 84 to 88% full at the cuts; the
router spilled about 3,500 of its 4,485 overflow into the lanes' blocked M6.
The bus wires are straight and have no vias between the repeaters, so M4
and M6 now keep back 5%, and the router gets 30 rounds instead of 20. On the
same placement and tree the overflow fell to 473, 324 of it inside the
lanes.

.. list-table::
   :header-rows: 1

   * - global route after the tree
     - overflow
     - inside the lanes
     - strip's fullest gcell
     - setup at SS (ps)
   * - T5
     - 3,176
     - 2,097
     - 141%
     - +13.9
   * - A: HB hold cells, pads at the centre
     - 5,510
     - 4,493
     - 98%
     - -16.1
   * - B: A with routability-driven placement
     - 4,485
     - 3,455
     - 95%
     - +2.8
   * - C: B with the cells over the lanes moved to the strip
     - 18,434
     - 16,931
     - 148%
     - not read
   * - D: B with 5% on M4 and M6, 30 rounds
     - 473
     - 324
     - 95%
     - +2.8

Repair of B and D (the same database), on placement parasitics::

    stage 4_2_repair, corner ss: worst slack max +2.6, worst slack min +15.0
    stage 4_2_repair, corner ff: worst slack max +258.3, worst slack min +9.4
    hold cells 2,168 (1,089 at SS, 1,079 at FF), delay pads 311

Detailed routing
----------------

The router's counts after each round (the stage's own log, 8 threads)::

    round   0       1      2      3      4      5      6      7    8    ...  15
    T5      31,573  13,168 8,325  4,759  3,859  (stopped after 4)
    B       29,188  6,700  3,716  1,527  1,153  1,111  1,013  962  925  ...  394
    D       19,241  4,417  4,477  1,099  840    699    672    668  565  ...  223

D took 87 minutes, as B did. Of its 223 violations, 65 are on M6 inside the
lanes (B: 330), 37 at the south pins on M5, 28 at the west pins on M3 and M4,
and 93 in the spine where the centre column meets it (x = 210 to 220
um), where the input bus rises beside lane 6's first outputs. None is
in the strip's logic::

    Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      7      0      4      0      1      0
    EOL                  1      3      0      3      0      0      0      1
    Metal Spacing        2      8      0      4      0     38      0      1
    Short               10     10      0     30      0      0      0     60
    eolKeepOut           6      9      0     22      0      0      0      3

The pin markers have a cause of their own. A south pin may stand one
minimum spacing from an M5 strap, but its wire then runs beside the strap's
0.12 um width for the whole pin depth, which the spacing table does not
allow; and the west pins' M4 wires meet the M3 and M4 landing shapes of the
via stacks under the VSS strap at x = 0.3 um.

Layout
------

The picture of T6's GDS (M2 to M7 with the lanes' layout) showed little more
than a solid overlay and was replaced by the placement and congestion
pictures of run T7 (``doc/images/fbc_top_placement.png``,
``doc/images/fbc_top_congestion.png``).

Sign-off
--------

The database of D was signed off whole (``signoff run signoff/fbc_top.toml
-j 12``), after the lane's run passed again with the new workload
(``SIGNOFF PASS fbc_lane: 28 passed``). The top's verdict::

    SIGNOFF OPEN fbc_top (not signed off): 22 passed; open: routing, ir, drc, lvs, slack,
      clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - item
     - T5
     - T6 (D)
   * - router's markers at sign-off
     - 3,859
     - 227
   * - deck rules failing
     - 12 of 15
     - 6 of 15 (62 markers on 164 of 820 windows)
   * - LVS shorts
     - 110
     - 8
   * - setup at SS (ps)
     - -1,046
     - -1,683
   * - hold at SS (ps)
     - -618
     - -299
   * - port registers beyond 47 ps (SS)
     - 262 of 1,011
     - 453 of 1,010 (118 ps at most)
   * - pins over the slew limit (SS)
     - 629
     - 969
   * - static drop, VDD / VSS
     - 2.15% / 2.32%
     - 2.51% / 2.67%
   * - virus power
     - 146.61 mW
     - 163.2 mW

The routing is nearly clean, but the timing is worse. About 1,300 cells of
the merge stages, which global placement had left over the upper half of the
south lanes, were legalized into the spine, 90 um above the rest of their
stage. Their nets run around the lanes through the west column (guides
spanning 0 to 112 um in x and 2 to 196 um in y) and load their drivers with
about 100 fF, so slews reach 2.7 ns and the worst setup path, from
``u_merge_0.up_ready_q_reg`` through such a net, misses by 1,683 ps::

    10   97.0  351.9  113.0 1181.2 v _13720_/Y (BUFx2_ASAP7_75t_L)
     1  101.6  564.2 1107.5 2288.7 v _13756_/Y (OA222x2_ASAP7_75t_R)
     2    1.7  500.0  941.1 3229.8 ^ _13757_/Y (INVx1_ASAP7_75t_SL)

The flow balances the port registers without the chain registers of the
lanes in the west column, which sign-off counts as port registers; they
arrive up to 118 ps after the mean at SS. The worst hold miss is the lanes'
reset (``u_clocks_resets.lane_rst_n_q[5]_reg`` to ``u_lane_5/rst_n``,
-299 ps). The drop rose with the new workload's power: 2.51% on VDD at the
spine's bus repeaters and 2.67% on VSS at the strip under the pixel pins.
With the bumps fed over their whole pad (commit cd350eb) the same grid read
0.2 to 0.3 points less than with one point a strap; widening M9 to 4 um and
M8 to 3 um took another 0.1 off on the database of T5, not enough to pass,
and was not built.

Own checks
----------

The project's own checks on the final databases of both levels (``make
own-flat-timing``, the others one by one)::

    PASS  four_state fbc_top: no unknown control output in 210 cycles, 24 tiles and 24 headers out
    PASS  scan_shift fbc_top: 172 of 172 chains shift (284 to 317 stages, 517 cycles)
    PASS  vt_share fbc_top: 1633 of 21986 cells SLVT, 7.4% (limit 32%)
    PASS  power_ratio fbc_lane: virus 15.617 mW, sustained 11.285 mW, ratio 1.384 (at least 1.3)
    FAIL  power_ratio fbc_top: virus 163.183 mW, sustained 147.543 mW, ratio 1.106 (at least 1.3)
    FAIL  ir_drop fbc_lane VDD: worst 97.90 mV (15.54%) at 19.52 mW (1.25 x virus)
    FAIL  flat_timing func SS: worst setup -1707.5 ps, worst hold -316.4 ps
    FAIL  flat_timing func FF: worst setup -1135.5 ps, worst hold -353.7 ps

Flat timing now reads every loaded driver annotated; the 3,059 drivers that
drive nothing (the trees' dummy loads and the unread inputs) are counted
apart, and a new bad-input run that leaves one lane's parasitics out fails on
28,392 drivers. Its misses are the top's own. The top's power ratio still
counts each lane at its own virus run in both workloads, and the own drop
check's feed model still disagrees with sign-off's, so neither figure is
taken.

Open
----

- Cells of the merge stages in the spine (about 1,300): they must go to
  the strip under their own column before legalization, limited to cells
  whose nets lie in the strip, since moving all 2,742 cells left over the
  lanes pushed the strip's other nets across the south row.
- The lane chains' registers in the flow's port balancing, and the lanes'
  reset hold (-299 ps).
- The pins beside the first straps (wide-metal spacing from M5 straps, the
  first M5 strap off the west edge), and the remaining M6 shorts at the
  lanes' bus edges.
- The static drop (2.51% and 2.67% against 2.1%), which a wider M8 and M9
  alone does not close.
- Repair on global-route parasitics, still left out of the flow.
