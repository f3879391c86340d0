T14: the strip's first placement at a lower density
====================================================

Run T14 takes the top (RTL 93fb886, lane of L5 as rebuilt for T13) from
T12's netlist and scan stages through the flow of commit cf51238, which
changes the first global placement and keeps two of T13's repair changes.
Times are at SS unless a corner is named. The top ran with 8 threads, as
T12 did.

Why the density
---------------

T9's and T12's routes ended with nearly all their violations in the box
x = 105 to 125 um, y = 0 to 9 um, at the east end of the ``m_axis`` pins.
T13 cleared that box with a partial placement blockage, and its router's
per-round marker files (see T13's record) put the violations instead at
x = 160 to 200 um, where the displaced cells went. Both point to the same
cause: the strip's west half, where the output stage and merge stages 0
and 1 stand, is full, while the strip east of the pixel pins is about half
full. Share of the strip's rows that cells fill, in 20 um slices, on T12's
placement and on T14's (``place.tcl`` of each on the same
``3_2_repeaters.odb``)::

    x (um)       T12 (0.78)   T14 (0.70)
    0-20         73.2%        67.0%
    20-40        47.1%        54.8%
    40-60        72.1%        65.0%
    60-80        71.5%        67.1%
    80-100       74.7%        67.4%
    100-120      71.7%        64.7%
    120-140      72.2%        66.0%
    140-160      71.7%        67.3%
    160-180      62.6%        63.1%
    180-200      57.9%        64.4%
    200-220      42.6%        66.4%
    220-240      16.1%        24.9%
    240-380      (stages 2 and 3 in their fences, 43 to 55% in T14)

The first global placement runs with the whole die open to it but the
north channel and the west column, at a target density of 0.78 since T6,
when 0.70 stalled. On the present floorplan it converges at 0.70 and at
0.65; at 0.65, 724 merge-stage cells stayed above the strip, against 207 at
0.70 and 108 at 0.78, so 0.70 was taken. The spread moved merge stage 1
east into the pixel input zone: x = 200 to 220 um went from 42.6% to
66.4% at placement.

Change 1: first placement at 0.70, merge cells put back into the strip
----------------------------------------------------------------------

``place.tcl`` runs the first global placement at 0.70. The merge-stage
cells of stages 0 and 1 that it leaves above the strip (306, in the spine
and the SRAM rows) join the second pass, which already places stages 2 and
3 in fences under their columns, in a fence over the strip west of stage
2's::

    merge stages 0 and 1: 306 cells above the strip placed again inside it
    0 of 8550 merge-stage cells outside the strip

At placement (T12's figures from T12's ``place.tcl`` run on the same
``3_2_repeaters.odb``)::

                                         T12          T14
    strip's west half, x 40-160          71.5-74.7%   65.0-67.4%
    box x 105-125, y 0-9                 73.6%        66.0%
    merge-stage cells above the strip    108          0
    setup at SS, ideal clocks (ps)       +115.3       +108.6

A second form was tried at placement and dropped: moving merge stage 1's
cells out of the pixel input zone (x = 180.8 to 240.6 um) into the same
fence piled 1,064 cells into x = 140 to 180 um, 94 to 96% full.

Change 2 and 3: T13's lane-reset pass and driver upsizing
---------------------------------------------------------

Both come back from T13 unchanged: a hold pass at FF that holds the eight
lane resets alone to 70 ps, and drivers one size up, with their Vt kept,
where the global route reads a slew over 213 ps.

The global route
----------------

::

                                         T12                   T14
    cells after repair (taps aside)      22,222                22,087
    buffers from repair_design at 4_2    985 in 489 nets       875 in 434 nets
    setup at SS after the tree (4_2)     -1.7                  +12.2
    setup at SS, global route, repaired  -18.2 (TNS -202.6)    +4.0
    hold at SS / FF, global route        +22.6 / +10.1         +16.0 / +10.1
    overflow                             0                     0
    drivers one size up                  -                     239 (189 SDFHx1 to x2)
    lane resets at FF, after their pass  -                     +72.3 to +126.2 ps (4_2)

Every slew met on the global route. The fullest 20 x 9 um windows of rows
after repair: x 197-217 (the pixel input zone, with 223 hold buffers on
the pixel inputs, the distributor and merge stage 1's east end) at 88.9%,
then 78.7% (x 137-157) and 78.2% (x 89-109). The box x 105-118, y 0-10 at
the east end of the output pins read 70.7% (T12 81.9%), and x 105-125,
y 0-9 72.0% (T12's final database 80.5%).

The detailed route, stopped
---------------------------

::

    round          0        1
    T12            33,042   15,485
    T13            35,159   16,464
    T14            39,028   19,928
    T14 minutes    36       38

The markers after round 1 (the router's ``5_2_detail_route_drc.rpt-1.rpt``)
lie along the whole strip, not in one place::

    strip x 0-40          15
    strip x 40-105        3,331
    strip x 105-125       918
    strip x 125-180       6,338
    strip x 180-240       4,307
    strip x 240-405       2,400
    gather channel        762
    spine                 915
    north channel         802

By driver, nets of the 189 flops put one size up (SDFHx2) carried 1,305
marker references, 6.9 a net, against 1.5 a net for the 3,225 SDFHx1 nets;
the nine BUFx24 nets 768. Those are the long merge-stage nets, so part of
the difference is their length.

At 36 to 38 minutes a round and about a third more violations than T12
after each round, 16 rounds would not have ended within the session, so
the run was stopped during round 2. What it shows:

- A lower density for the whole first placement did not make the strip
  easier to route: the violations spread along it rather than gathering
  in one box. Spreading the cells lengthens the strip's nets, whose
  horizontal tracks are its limit (the strip's cuts read 47 to 63% of
  usable tracks at the global route, gcells up to 100%).
- Both runs with the driver upsizing (T13 and T14) routed slower than T12
  from round 0 on; whether the upsizing adds to that was not separated.

The next run (T15) goes back to T12's placement and leaves the upsizing
out, keeping only the lane-reset pass, so that its route can be compared
with T12's round by round.
