T11 and T12: the top's chains along the built tree, shift-mode hold and slew
============================================================================

Runs T11 and T12 take the top (RTL 93fb886, lane of L5) from T9's clock tree
(``4_1_cts.odb``, commit 2c43efa) through a changed repair. Both walk the
top's scan chains again along the built tree and repair hold in shift mode on
the global route. T11 also fitted the global route's wire values to T9's
extraction and met slew at SS there; its detailed route ran at twice T9's
violations and was stopped after three rounds. T12 keeps the first two
changes and mends slew after routing by Vt swaps. Times are at SS unless a
corner is named. All detailed routes ran with 8 threads.

Scan chains along the built tree
--------------------------------

The top's chains are stitched by location before the tree exists (stage
3_4): each band of flops is walked east through every other flop and back
west through the rest, so that every chain starts and ends beside its ports
on the west edge. Consecutive flops then hang on different leaf buffers
about as often as not, and such a hop takes hold delay cells. In T9, 87 of
the 107 HB4xp67 cells in the box next to the last output pins sat on scan
hops.

The new stage 4_1_scan_order (``flow/fbc_top/scan_order.py``) keeps each
chain's flops and ports and its west-to-west shape, but walks it a leaf
group at a time: the groups are sorted by their mean x, the chain runs east
through every other group and back west through the rest, and each group is
walked nearest first. No chain ends on a synchronizer's first stage. On
T9's tree::

    hops across leaf nets      2,217 before, 796 after
    hop length                 12,654 um before, 13,057 um after

At the repair on the global route (5_1), T12 against T9 (HB cells counted
by the pin that their chain ends on)::

                                          T9                T12
    cells after repair (taps aside)       23,015            22,222
    hold buffers, SS pass at 4_2          1,049             900
    HB cells ending on a scan input       1,254 of 2,358    438 of 1,566
    the same, in the box                  87                29
    box x 105-118, y 0-10 um, rows full   86.3%             81.9%
    setup at SS (global route), TNS       -18.4, -613.5     -18.2, -202.6
    hold at FF (global route)             +10.0             +10.1

Hold in shift mode on the global route
--------------------------------------

In shift mode every input port but the resets counts from the mean arrival
of the whole tree, and the control registers behind the control clock gate
sit about 40 ps after it (T9, TT: the reference register at 392.7 ps, the
control registers at 434.8 ps). In func mode the AXI4-Lite inputs count from
the control registers' own arrival, so their hold miss shows in shift mode
alone, which the repair on the global route did not time. A session at FF
in shift mode now follows the func sessions, with the scan flops' enables
held at 1 and the clock gates' enables free (``shift_enables.tcl``), and the
endpoints with less than 200 ps of setup at SS held out. It put in 22 hold
buffers.

T11: wire values fitted to the extraction
-----------------------------------------

T9's 197 slew misses at SS lie on long merge-stage nets, mostly the scan
flops' QN outputs that feed the next merge stage about 100 um away on M6.
On the same nets the global route's estimate read the slews 1.35 to 1.5
times short (median 1.48 over the 197 pins, 1.35 over all pins above
200 ps). The routed lengths match the guides (108 against 113 um on
``_03485_``); the wire capacitance does not (27.1 against 18.2 fF). Nets
with more than 85% of their length on one layer extracted at, per um
(the platform's values in brackets)::

    M2   0.196 fF   32.9 ohm   (0.185, 46.2)
    M3   0.159 fF   32.5 ohm   (0.154, 36.3)
    M4   0.220 fF   24.4 ohm   (0.189, 20.3)
    M5   0.172 fF   20.8 ohm   (0.172, 19.3)
    M6   0.236 fF   15.8 ohm   (0.176, 11.9)
    M7   0.177 fF   14.2 ohm   (0.147, 12.5)

M6 carries the input bus densely along the spine. With these values in the
global route's estimate the slew error fell to 1.2 (median over pins above
200 ps). T11 used them, and a last slew pass at SS with 30% in hand after
the hold sessions, with ``scan_en``'s constant lifted, since repair_design
passes over nets that a constant holds (the control registers' scan enables
behind a hold cell stayed at 403 ps otherwise). It met every slew on the
global route with about 800 buffers on the long nets (T9: 157), at 23,032
cells, setup -14.8 ps (TNS -406) and hold +10.1 ps at FF.

The detailed route did not take them::

    round     0        1        2
    T9        35,217   15,805   13,466
    T11       60,248   35,093   28,782

The router's markers doubled along the whole strip from x = 40 to 200 um,
and the nets that the buffers made (``net*``) rose 2.6 times against 2 times
for the rest. Rounds also took longer (17 minutes for the third). T11 was
stopped, and the flow took its wire values and slew pass out again: slew is
mended after routing instead.

T12: slew by Vt swaps after routing
-----------------------------------

The timing ECO's last step (``eco_slew.tcl``) steps the driver of each net
over 304 ps (5% under the limit) to the next faster Vt. Footprint and pins
stay, so the route does too. A swap stands if the net's worst slew falls,
setup does not fall by more than 0.5 ps, and the cell's hold at FF, timed
after the setup swaps, keeps 8 ps after the swap's cost there (a third of
its gain at SS, as the timing ECO charges it). Tried on T9's final database
outside the flow: 198 pins over the limit before, 87 after, worst 409.0 to
385.7 ps, 74 swaps, SLVT 6.83% to 6.97%. Of the drivers left, 42 are held
by hold at FF, 19 are SLVT already (flops, BUFx2, INVx1), and 26 gained
nothing.

T12: detailed route
-------------------

T12 (commits 7631be0 and 39afa86) was routed with 16 rounds, as T9 was,
with ``make TOP_DR_END_ITER=16 TOP_ROUTE_REPAIR_ROUNDS=0 top-gds``, in 124
minutes::

    round   0       1       2       3      4      5      6      7      8      9    10   11   12   13   14   15
    T9      35,217  15,805  13,466  6,144  4,258  3,103  2,407  1,962  1,433  1,093 357  217  202  147  101  101
    T12     33,042  15,485  12,465  6,222  4,490  3,457  2,463  1,970  1,382  947   375  235  197  174  131  130

130 violations are left. 125 of them lie in x = 105.9 to 124.7 um, y = 0.1
to 8.6 um: the same corner of the strip, at the east end of the row of
``m_axis`` pins (M5, 0.288 um apart, the last at x = 111.5 um). The scan
order took that box (x = 105 to 125 um, y = 0 to 9 um) from 1,039 cells at
85.3% to 952 at 80.5%, and its HB4xp67 cells from 152 to 69; the markers did
not follow. The nets they name most are the scan enable of the merge and
output flops there (``net1974``, 23), the supplies (31) and ``m_axis``
nets. Of the other five, two lie on M3 at (166.6, 6.7) beside VDD, one is
a short on M7 between two lane outputs at (92.4, 20.5), and two name the M6
wire of a repeater beside lane 4's obstruction at (16.43, 146.4), the same
kind as in T8 and T9. The box holds 240 SDFHx1 of the output stage and
merge stages 0 and 1 beside the pin row; the next step there is fewer
cells near those pins (a partial placement blockage or padding over the
box before placement), not fewer hold cells.

T12: timing ECO
---------------

Extracted, as the ECO reads it::

    extracted                      before ECO      after ECO
    setup, SS, func (ps)           -8.1            +10.4
    hold, SS, func / shift (ps)    +26.3           +26.3
    hold, FF, func (ps)            -12.2 (37)      -4.9 (1)
    hold, FF, shift (ps)           -12.2 (37)      -4.9 (1)
    slew over 320 ps at SS         167 pins        47 pins
    SLVT share                     7.07%           7.42%

185 + 8 hold swaps at FF (LVT to RVT), 24 setup swaps at SS and 102 slew
swaps. The one hold miss left at FF is the reset of lane 5 (``u_lane_5/rst_n``
from ``u_clocks_resets.lane_rst_n_q[5]_reg``, -4.9 ps). The AXI4-Lite inputs
meet hold in shift mode in the flow's sessions. Of the 47 slew pins left,
most hang on SDFHx1 flops already SLVT or held by their hold at FF (11 to
19 ps), on a BUFx2 already SLVT driving six merge-stage gates (387 ps), and
on a clock gate's test enable (``_21198_/SE``, 342 ps at SS) behind a
BUFx24 already SLVT; those need bigger drivers, which change the footprint
and the route.

Sign-off of T12
---------------

``signoff run signoff/fbc_top.toml -j 4`` on T12's final database::

    SIGNOFF OPEN fbc_top (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical,
      record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - check
     - T9
     - T12
   * - setup, SS, func
     - +7.5 ps
     - +10.4 ps
   * - hold, func
     - +23.3 ps (SS), -5.5 ps (FF, 42 endpoints)
     - +26.3 ps (SS), -4.9 ps (FF, 1 endpoint, lane 5's reset)
   * - hold, shift
     - +4.7 ps (SS), -8.6 ps (TT, 5), -12.2 ps (FF, 49)
     - -4.9 ps (FF, the same lane reset), AXI4-Lite inputs met
   * - port registers from the mean, SS
     - 26.2 ps (limit 47.15)
     - 31.8 ps; the clocks check passes
   * - slew over 320 ps
     - 197 pins at SS (worst 409 ps), 1 at FF
     - 46 at SS (worst 409 ps), 7 at TT, 7 at FF (worst 350.5 ps)
   * - static drop, VDD / VSS
     - 1.140% / 1.639%
     - 1.166% / 1.637%
   * - routing markers (sign-off's check)
     - 77
     - 99
   * - LVS shorts
     - 13, all next to the last output pins
     - 14: 13 there, 1 on M7 between two lane outputs
   * - DRC rules failing
     - 3 on M4 (14 markers)
     - 5 on M4, V3 and V4 (27 markers), all in the box
   * - power, virus, TT
     - 160.8 mW
     - 160.7 mW

The one hold miss, from ``u_clocks_resets.lane_rst_n_q[5]_reg`` through one
INVx1 to lane 5's ``rst_n``, runs on two RVT cells; the lane's view puts
121.7 ps of hold time at that pin. The slew at the clock gate's test enable
reads higher at FF (350.5 ps) than at SS (342 ps) behind the same BUFx24.

Own checks on T12
-----------------

``make own-checks`` on T12's final database::

    four-state                  pass
    scan shift                  pass (top 172 of 172 chains, lane 20 of 20)
    Vt share, lane and top      pass
    drop, lane                  pass
    drop, top (1.25x virus)     pass: VDD 1.457%, VSS 1.360% against 2.625%;
                                lane copies with the lane's own drop 1.343% /
                                1.400% against 3%
    flat timing                 FAIL: func SS setup -33.8 ps, s_axis_tvalid to
                                u_distributor.valid_q[2]; FF hold -13.0 ps on
                                lane 5's reset from lane_rst_n_q[5] in func and
                                shift; shift SS passes
    power ratio, lane and top   not measured: the machine that held T12's
                                databases was replaced while the check ran

The flat setup miss at SS is on an input whose budget counts from the mean
clock arrival: loaded flat, the lanes' registers join that mean, which moves
every input budget later than sign-off's view of the lanes does. The flat
hold at FF is the same lane reset as sign-off's, 8 ps worse inside the lane
than through its view.
