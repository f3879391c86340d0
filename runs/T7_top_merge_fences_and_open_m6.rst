T7: merge stages in their fences, M7 given back over the lanes, repair on the global route
========================================================================================

Run T7 takes the top (RTL 93fb886, lane of L5) from the floorplan through
global route, repair on the global route's parasitics and detailed routing,
which had not finished when this record was written. The flow changes are
in commits 26e3b47 and a6f7e02. Four global routes (A to C below) were
judged before the one that was routed in detail. Times are at SS unless a
corner is named.

Merge stages
------------

In T6 global placement pulled each merge stage toward the lane outputs at
the spine, and about 1,300 of its cells were legalized into the spine, 90 um
from the rest of the stage. A stage is now its own registers and the logic
that feeds only them, traced back from their D pins to the registers, ports
and macro pins before them. After the whole placement, the stages are placed
again inside fences of 21 strip rows under their columns while everything
else stays put, and the fences go before legalization::

    merge stage 0: 2348 cells, 347.5 um2 fenced in 21 rows under u_lane_0
    merge stage 3: 1508 cells, 297.9 um2 fenced in 21 rows under u_lane_3
    0 of 8550 merge-stage cells outside the strip

Two simpler orders failed. The placer counts a placement blockage anywhere
on the die against every fence, and with the spine closed it read the
fences at -4% utilization and diverged (GPL-0305). Placing the stages first
and then everything else with the stages held also diverged, since cells
that the first pass had left in the channels could not leave them once the
channels were closed (overflow stuck at 1.15 for 1,000 iterations).

M7 over the lanes
-----------------

With every merge cell in the strip, a column's two lanes send their 544
output wires down over the south lane on M7, the only top layer there. The
first global route of T7 (A below) still read the merge stages' lane inputs
at 132 fF, with guides up to 921 um long for nets 100 um apart. Over a lane
the router saw four or five free M7 tracks in each gcell of nine, even where
no net crossed. A route of the bare grid with twenty nets showed the cause:
the router halves the capacity of the layer above a block's top
obstruction, and the lane's abstract blocked M6 whole::

    gcell capacity/usage of M7 over u_lane_5, no nets routed
    lane abstract as written:   9/5 9/5 9/5 9/5 9/5 9/5 9/5 9/5
    M6 taken out of it:         9/0 9/0 9/0 9/0 9/0 9/0 9/0 9/0

An abstract that kept the lane's own M6 shapes (253 of them) left the
halving over most of each lane (B). The abstract now leaves M6 open, and
the top closes M6 over each lane by a routing obstruction of its own, which
the router takes as it is; M7 keeps all nine tracks.

Clock levels
------------

In T6 the register tree's root ran from the clock pin at the spine down to
the strip straight across a south lane, and the global route sent it round
by the north channel, about 500 um. The tree's balance chain now steps down
the west column to the strip. The tree's padding counts every port
register, the lanes' chain registers included (1,063, was 671).

The new stage ``5_1_repair`` balances the levels again on the global
route's parasitics, with buffers beside the earlier side's root (one
buffer moved the levels by 15.9 ps), and then repairs slew, setup and hold
at SS and hold at FF on the same parasitics, routing what it moves again.
The global route's own reports now read its parasitics too: on the route of
T6 they read -1,738 ps of setup and -337 ps of hold, where the placement's
estimate had read +2.8 ps, and extraction then read -1,683 ps and -299 ps.

.. list-table::
   :header-rows: 1

   * - global route
     - overflow
     - lane output nets over 1.6 times their span
     - setup / hold at SS on its parasitics (ps)
   * - T6 (D)
     - 473
     - not read
     - -1,738 / -337
   * - T7 A: fences, lane abstract as in T6
     - 75
     - 493
     - -1,241 / -535
   * - T7 A2: A, the register tree's root chain down the west column
     - 92
     - 481
     - -1,479 / -282
   * - T7 B: A2, the lane's M6 shapes kept in the abstract
     - 391
     - 808
     - -1,019 / -488
   * - T7 C: A2, M6 open, the top's M6 obstruction
     - 0
     - 0 (260 nets of any kind, 9 mm in all)
     - +4.2 / +12.9
   * - C after ``5_1_repair``
     - 0
     - 0
     - -1.9 / +16.6 (FF hold +2.2)

Route C took 27 s, against 25 minutes for T6's. Repair on its parasitics
added 230 buffers on 119 nets for slew, 2 hold cells at SS and 38 at FF.
On route A the same repair had not finished its first pass over the nets
after 40 minutes, each repeater being routed again through the detours.

The early drop estimate read 1.55% on VSS with the M5 straps at 5.4 um and
1.54% at 2.7 um, so the denser M5 grid was not built.

Detailed routing
----------------

The router reads the repaired database of route C, with up to 40 rounds.
Its counts after each round (the stage's own log, 8 threads), against T6::

    round   0       1       2       3       4       5
    T6 (D)  19,241  4,417   4,477   1,099   840     699
    T7      39,791  23,375  19,397  12,578  10,153  9,067

    round   6       7
    T6 (D)  672     668
    T7      8,425   7,742   (stopped after 94 minutes)

The first round's violations lie on the lower layers::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     M6
    CutSpcTbl            0      0      0    923      0    900      0      0
    Short             7378    262   1379     41   4716     52    173    547
    eolKeepOut        6405      0   1996      0   4190      0    621    291

The global route had left no gcell over capacity, but the strip's M2 read
over 90% in 638 of its 12,474 gcells, and the strip's rows are filled
unevenly. Cell area over row area in 10 um bins of the strip, after repair::

    x (um)   10    30    40    90    130   140   200   210   250   300   350
    T6       0.84  0.41  0.70  0.83  0.76  0.74  0.94  0.96  0.61  0.49  0.21
    T7       0.79  1.00  0.90  0.86  0.97  0.99  0.55  0.79  0.46  0.25  0.62

Under column 0 the output stage (2,362 cells), merge stage 0 (2,109) and the
header logic (649) share 93 um of strip, and the strip holds 54,082 pins
against T6's 47,424. The east half stays at 25 to 60%. Two trials, judged
at global route, did not spread it. Fences of 28 rows made the strip's M2
worse (927 gcells over 90%, setup -62 ps on the router's parasitics).
Fences shifted 25 um east freed x = 20 to 30 um (49%) but filled x = 190 to
210 um, where merge stage 1 met the distributor (97 to 99%), with 866 gcells
of M2 over 90% and setup -20 ps. A third trial placed everything else
again around the held stages with the channels closed, so that the output
stage would leave the fence rows, and the placer diverged (GPL-0305), as in
the second order above. The output stage and merge stage 0 need more of the
strip than column 0's width, without moving merge stage 1 onto the
distributor.

The route was stopped after its eighth round, at 7,742 violations and a
fall of about 8% a round, when it could no longer end within the session.

Placement without fences
------------------------

With M7 whole over the lanes, T6's placement might no longer have needed
the fences: its timing misses came from nets sent round the lanes, and the
lanes' M7 is what had sent them round. Route D places the stages as T6 did
(no fences, about 1,300 merge cells legalized into the spine) on the flow of
route C otherwise::

    global route     overflow  setup/hold at SS (ps)  M2 gcells of the strip over 90%  densest 10 um bin
    C (fences)       0         -1.9 / +16.6            638                              1.00 (x = 30 um)
    D (no fences)    0         +6.9 / +25.3            387                              1.00 (x = 210 um)

both after repair on the global route's parasitics, where D reads hold
+10.0 ps at FF. D's nets are as straight as C's (200 nets of any kind over
1.6 times their span, 8.7 mm in all). D's detailed route was started in
place of C's, and its counts, with C's and T6's::

    round   0       1       2       3       4       5       6       7       8      9      10
    T6 (D)  19,241  4,417   4,477   1,099   840     699     672     668     565    536    -
    T7 C    39,791  23,375  19,397  12,578  10,153  9,067   8,425   7,742   -      -      -
    T7 D    30,530  11,911  9,188   3,180   1,947   1,499   1,356   1,266   1,160  1,006  739

D converges far faster than C but stays above T6's count, still M2 and M4
shorts and end-of-line spacing (170 and 106 shorts after round 8). It was
stopped at the end of the session, after round 10, so neither placement
reached a final database. D leaves the merge stages where T6 had them,
which the specification does not plan for; which of the two is taken, and
how the strip is relieved, is the next step.

Sign-off
--------

The lane was signed off again whole with the replayed virus vectors as its
power workload (``signoff run signoff/fbc_lane.toml -j 4``)::

    SIGNOFF PASS fbc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    power_mw=15.722  drop/VDD 0.28643 % (at most 0.3)  drop/VSS 0.28114 % (at most 0.3)

Its views were written again with M6 left out of the abstract; the three
Liberty files and the netlist came out identical to L5's. The top was not
signed off in T7, since its detailed route had not finished, and the
figures of its last whole run stay those of T6.

Own checks
----------

Every own script was run on its bad input (``make own-checks-bad``) and
failed as it must. The reworked drop check reads the lane at 1.25 times
sign-off's drop on the same grid (0.363% and 0.354%), and the top's drop
maps of T6 are in ``runs/drop_maps_T6.rst``. The lane's power ratio on the
replayed vectors is 1.431 (15.722 mW over 10.989 mW).

Open
----

- The top's detailed route (above), then its whole sign-off run with the
  own checks on its final database.
- The static drop at the top (2.51% and 2.67% in T6 against 2.1%). The
  early estimate read 1.55% with M5 straps at 5.4 um and 1.54% at 2.7 um,
  so the rails and the M5 grid are not where the drop is.
- The top's ratio of virus to sustained power on the replayed vectors.
