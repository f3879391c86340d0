T8: the pixel input zone cleared, a denser M5 grid, and a timing ECO stage
=========================================================================

Run T8 takes the top (RTL 93fb886, lane of L5) through placement, global
route and detailed routing again, on the flow of T7 with three changes: the
merge stages 2 and 3 are placed again in fences east of the pixel input
pins, the M5 straps of the top stand 3.0 um apart, and a timing ECO stage by
Vt swaps follows the detailed route. Times are at SS unless a corner is
named. All detailed routes here ran with 8 threads.

Where the unfenced route stuck
------------------------------

Placement D of T7 (no fences) was routed again, this time with the router
writing its markers after every round. The counts repeat T7's exactly, and
after eight rounds 1,124 of the 1,160 markers lie in the strip between
x = 200 and 240 um::

    markers after round 8 by region and 20 um bin of x
    strip 220   553
    strip 200   522
    spine 200    30   (where the centre column meets the spine)
    others       55

Most of them sit in 16 x 7.5 um east of the centre column, over the pixel
input pins (``s_axis_tdata[127:206]`` at a 0.2 um pitch). That box holds
653 cells at 88% of its rows: 226 hold buffers (two HB4xp67 on each pixel
input), 157 distributor registers, 72 input buffers, 24 clock pad buffers
and 55 cells of merge stage 2. The whole placement had put merge stages 1
to 3 over the same zone, while the strip east of x = 280 um stayed under
20% full. The route was stopped after round 10, at 739 violations, as in
T7.

Merge stages 2 and 3 in fences
------------------------------

After the whole placement, merge stages 2 and 3 are placed again, each in a
fence over the full height of the strip under its own column, starting 4 um
east of the last pixel pin for stage 2, with everything else held. The first
try at the whole placement's density of 0.78 packed both stages into the
western half of their fences (90 to 93% in 40 um bins). At 0.55 they spread
over the fences. Cell area over row area in the strip, 40 um bins, all 37
rows, after repair on the global route::

    x (um)           0     40    80    120   160   200   240   280   320   360
    D (no fences)    61    80    86    85    83    91    43    39    41    2
    fences at 0.55   61    84    88    85    75    49    65    53    64    15

The pixel zone (x = 186 to 240 um, the whole strip height) falls from 87%
to about half (46% with the old grid, 52% with the new one). Stages 0 and 1
stay beside the output pins.

Power grid
----------

The top's own drop check read 3.137% on VDD and 3.327% on VSS on T6's
database at 1.25 times virus power, against 2.625%. Each rail's grid was
written as a netlist and solved, and the drop traced from the worst cell
back to its bump. At both hot spots the 18 nm M1 and M2 rails (28 ohm/um
together) and the M2 to M5 via stack took about three quarters of the
drop::

    drop from the worst cell to its bump (mV)   VDD, spine   VSS, strip
    M1 and M2 rail to the nearest stack          9.61          5.03
    V2 to V4 stack                               6.83          5.53
    M5 and V5                                    1.39          4.96
    M6, M7 and their vias                        2.43          3.38
    M8 and M9 to the bump                        1.65          4.38
    total                                       21.96         23.29

The hot spots are short rows of strong buffers, the input bus repeaters in
the spine (0.36 mW in 5.6 um of one row) and the pixel input buffers in the
strip (0.8 mW in five rows). Only more stacks along a row shorten the rail
run, and ten grids were tried on T6's cells::

    grid                                         VDD %    VSS %    M5 tracks added
    as T7 (M5 pairs every 5.4 um)                2.977    3.634    -
    M8 every 6 um, M9 4 um wide                  2.849    3.344    0
    M5 every 3.6 um, with that M8 and M9         2.046    2.493    3.4%
    M5 every 3.0 um                              2.014    2.449    6.0%
    M5 every 3.0 um, with that M8 and M9         1.807    2.166    6.0%
    M5 every 2.7 um, with that M8 and M9         1.746    2.036    7.9%

The fifth row is built (``flow/fbc_top/pdn.tcl``), with the bump points
written again (``signoff/fbc_top.bumps.toml``, 128 points a rail). The south
pins keep their order and move by up to 0.53 um to stay clear of the new
straps.

The denser M5 costs detailed routing. On the same placement the first two
rounds read 36,198 and 16,981 violations with the new grid against 30,656
and 12,621 with the old one, about 35% more in every bin of the strip.

Padding the pin-dense cells
---------------------------

With the pixel zone cleared, the markers moved to the merge stages
themselves: 20 x 4.5 um of merge stage 2 held 401 cells at only 61% of its
rows, and 30 x 3.5 um of merge stage 1 521 cells at 69%, yet both gave
hundreds of markers. Their cells are the stages' OA222 multiplexers
(seven pins each), scan flops and the select buffers that drive them. Every
master with six signal pins or more (150 of them) now keeps a free site on
each side through every legalization (``set_placement_padding -masters``),
which adds about 1.5% to the strip's cell area. With the new grid the first
two rounds fell from 36,198 and 16,981 to 28,898 and 10,474 violations,
below the old grid's 30,656 and 12,621 without padding. A run with padding
on the old grid came out behind the new grid with padding (2,914 against
2,361 after round 3) and was stopped.

Detailed routing
----------------

The route of record ran with 16 rounds (``make TOP_DR_END_ITER=16``), a
bound set for time, in 90 minutes. Counts after each round::

    round   0       1       2      3      4      5    6    7    8    9    10   11  12  13  14  15
    T8      28,898  10,474  8,985  2,361  1,141  613  473  305  274  238  151  44  38  38  11  11
    T7 D    30,530  11,911  9,188  3,180  1,947  1,499 1,356 1,266 1,160 1,006 739  -   -   -   -   -

The 11 left, as sign-off's routing check also finds them::

    Viol/Layer          M2     M3     M4     M6
    EOL                  1      0      0      1
    Metal Spacing        0      2      0      1
    Short                1      1      1      0
    eolKeepOut           3      0      0      0

Ten lie next to the last output pins, where the 2.98 um channel between
lanes 0 and 1 meets the strip (x = 109.4 to 112.6 um, y = 0.5 to 3.3 um),
and one on M6 beside the top's obstruction over lane 4.

The routing ECO stage ``5_2_route_repair`` takes the nets that the router's
last markers name, destroys their wires, routes them globally again among the
rest and lets the detailed router finish them. Its first try on this route
stopped after four minutes of detailed routing with DRT-1231: two scan-enable
pins of merge-stage flops, on nets that it had not touched, had no access
point left among the wires that stay. The router names such pins only in its
log, so the stage's driver (``route_repair.sh``) hands them to the next try,
which routes their nets again as well. The second try, with the two nets
added, passed pin access and counted 188, 81, 55, 32, 32, 27 and 17
violations over its first seven rounds. Each round covers the whole die, so
it takes minutes however few the markers. It was still routing when this
record was written, and the signed-off database below was taken with the
stage at 0 rounds (``make TOP_DR_END_ITER=16 TOP_ROUTE_REPAIR_ROUNDS=0
top-gds``).

Timing ECO stage
----------------

Stages ``5_3_extract`` and ``5_4_eco`` now stand between the detailed route
and the final database. The ECO swaps cells between Vt flavours, which
share footprint and pins, so no wire changes. Hold goes first, at FF in func
and then shift mode, guarded by each cell's setup slack at SS. Setup goes
last at SS, guarded by hold at FF. Every session times one corner in one
mode and passes its cells' worst slacks to the next in a small table. On
T6's routed top it mended 187 setup misses at SS and 118 hold misses at FF
within its reach of 30 and 15 ps, with no new miss in any corner and mode;
the rest of T6's misses are beyond any swap.

After extraction the ECO read setup -13.9 ps at SS (4 endpoints) and hold
-28.3 ps at FF (68 endpoints). It made 132 hold swaps at FF (35 SLVT to LVT,
97 LVT to RVT) and 8 setup swaps at SS (6 RVT to LVT, 2 LVT to SLVT)::

    extracted, func mode           before ECO      after ECO
    setup at SS (ps)               -13.9           +5.6
    hold at SS (ps)                -16.6           -10.6
    hold at FF (ps)                -28.3           -28.0
    hold misses at FF              68              45
    SLVT share                     6.63%           6.49%

The hold misses left at FF lie inside merge stage 1, from its ready
registers to its payload registers, whose clock arrives 140 ps after the
launch's at FF (335.4 and 475.4 ps). They are beyond a swap's reach.

Sign-off
--------

``signoff run signoff/fbc_top.toml -j 8`` on the final database::

    SIGNOFF FAIL fbc_top (not signed off): 22 passed; failed: ir; open: routing, drc, lvs,
      slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The ir check fails only because its pending row from T6 matched nothing.
The drop passes::

    drop/VDD  1.143 % (at most 2.1), 8 mV at bus_in_data_224_west_1 (153.009, 103.95)
    drop/VSS  1.642 % (at most 2.1), 11.5 mV at u_header.u_hdr_ram.u_ram (4.18, 20.784)

.. list-table::
   :header-rows: 1

   * - check
     - T6
     - T8
   * - setup, SS, func
     - -1,683 ps
     - +5.6 ps
   * - hold
     - -299 ps (SS, lanes' reset)
     - -10.6 ps (SS), -28.0 ps (FF), -41.6 ps (shift, SS)
   * - port registers from the mean, SS
     - 118 ps
     - 48.1 ps (limit 47.15)
   * - slew over 320 ps, SS
     - 969 pins (worst 2.716 ns)
     - 117 pins (worst 403 ps)
   * - static drop, VDD / VSS
     - 2.51% / 2.67%
     - 1.143% / 1.642%
   * - routing markers
     - 227
     - 11
   * - LVS shorts
     - 8
     - 3
   * - DRC rules failing
     - 6
     - 2 (M6.AUX.3 7, M6.S.1 8)
   * - power, virus, TT
     - 163.2 mW
     - 160.9 mW

The shift-mode hold misses (-41.6 ps at SS, 17 endpoints, from
``s_axil_wdata`` to ``u_axil_regs``) were not seen by the flow. These
registers sit behind the control clock gate, whose scan enable shift mode
holds at 1. OpenSTA then passes no clock through the gate, so the flow's
shift-mode sessions leave them untimed, while sign-off times them. The two
M6 rules fail over the south lanes at y = 76 to 93 um, and their cause has
not yet been read. The port registers over the limit are 11 of 1,010, the
earliest ``u_distributor.data_q[204]`` at 546.1 ps against a mean of
594.2 ps.
