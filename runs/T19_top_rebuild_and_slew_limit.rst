T19: both levels rebuilt, the slew limit in the top's SDCs
==========================================================

The machine was replaced before run T18 (T17's route through the stages 5_4
and 5_5 of commit 8b9770c) reached its sign-off, and every database went with
it; T18 left no figure. Run T19 builds both levels again from committed
files on the new machine, with the top's SDCs setting the library's slew
limit (commit 62fa82f). Times are at SS unless a corner is named.

The machine
-----------

An Intel Xeon at 2.0 GHz, 15 cores, 47 GB. The lane's detailed route took
8,127 s for the five rounds that T13's rebuild ran in about 91 minutes
(5,460 s), so stages run about 1.5 times slower than on T17's machine.

The lane again
--------------

``make lane-gds lane-views`` (6 threads, commit 1b0130d, whose lane inputs
are those of L5): the detailed route read 12,166, 1,842, 1,325, 30 and 0
violations after its five rounds. ``signoff run signoff/fbc_lane.toml -j 3``::

    SIGNOFF PASS fbc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    setup_slack_ns=0.017806 hold_slack_ns=0.003086 power_mw=15.722 cell_area_um2=4467.3

the figures of L5, T7 and T13 to the last digit; its record check passes
against ``runs/signoff.csv``.

The slew limit in the top's SDCs
--------------------------------

The lane's timing views, written by ``write_timing_model``, carry no
``max_transition`` on the lane's input pins, and neither top SDC set a
limit. The flow set 320 ps on the whole design in its own sessions at SS,
but sign-off held the 2,280 lane input pins at the top (pixel bus,
handshakes, resets, ``cfg_``, ``scan_en``, ``scan_in``) to no limit at any
corner. Both SDCs now set ``set_max_transition 320 [current_design]``, and
the locked limits of ``fbc_top`` require it (``max_slew_ns = 0.32``). The
flow's own copies of the limit in placement and repair are gone, since the
SDC that those sessions read sets it; stage 5_5's slew sessions still set
their target below it.

Top through the global route
----------------------------

``make TOP_DR_END_ITER=14 TOP_ROUTE_REPAIR_ROUNDS=0 TOP_DR_THREADS=14
top-gds`` (commit 62fa82f, 8 threads up to the detailed route). Synthesis to
the repaired global route took 15 minutes. Every figure of the global route
and its repair equals T17's, the SDC change notwithstanding::

                                         T17                 T19
    overflow                             0                   0
    wirelength                           724,812 um          724,812 um
    setup at SS before / after repair    -37.3 / -18.1 ps    -37.3 / -18.1 ps
    TNS at SS after repair               -423.2 ps           -423.2 ps
    hold at FF after repair              +10.0 ps            +10.0 ps

On the repaired global route's parasitics, with ``scan_en`` free as sign-off
checks slew, the lane input pins read at most 199.8 ps at SS
(``u_lane_5/out_ready``) and 177.2 ps at FF (``u_lane_7/scan_en``), none of
2,280 over 320 ps. Eleven pins of the whole design are over at SS, all on
the control clock domain's scan enable net (398.8 ps at
``u_axil_regs.ctrl_q[0]_reg/SE``); none at FF.

Detailed route and the routing ECO
----------------------------------

The detailed route ran with 14 threads in place of 12, so that its 14
rounds end within one session on this machine (now the flow's default). It
read T17's counts round for round, 31,335, 10,607, 8,050, 2,874, 1,764 and
1,156 after rounds 0 to 5 and 8, 1 and 1 after the last three, in 19,053 s
(5 h 18 min), and left T17's one violation: the double-spaced clock trunk
``clknet_0__11376_`` shorted to VDD on M4 at (268.64, 5.14) um. The stage's
log went: on the next day a make without ``TOP_DR_END_ITER=14`` changed the
stage's stamp and started the route again with 40 rounds, which was stopped
after 30 minutes, before it wrote anything; the database of the 14 rounds
was kept, and the stamp was written back to its inputs. Since commit 1ae79cf
the flow's defaults are the route's values (14 rounds, no routing-ECO round),
so a plain ``make`` rebuilds this database.

Stages 5_3 to 6 ran from commit 1ae79cf by ``make top-gds``. The timing ECO
(stage 5_4) made T17's choices swap for swap: 8 hold swaps at FF in shift
mode (on paths into ``u_axil_regs``), 8 setup swaps at SS; setup at SS went
from -5.2 to +8.6 ps, hold at FF stayed at +4.3 ps.

Stage 5_5 (10,941 s)::

    round 0: 21 drivers over 304 ps, 20 steps
    round 1: 2 drivers over 304 ps, 1 steps
    round 2: 1 drivers over 304 ps, 0 steps
    pins over the limit on the extracted wires: 31 before, 0 after the steps (estimate before rerouting)
    20 cells one size up, 0 split buffers, 0 delay cells; 8 of them moved by legalization, 78 nets routed again
    1 nets of the main route's markers routed again, 1 of them clock trunks without their double spacing: clknet_0__11376_

Of the 20 cells, 17 are merge-stage flops ``out_payload_q`` (SDFHx1 to
SDFHx2), the kind on which T17's guard refused every step; the guard now
reads the hold at each cell's outputs. The two pins on which T17's and T18's routers stopped with
DRT-1231 had their nets routed from the first try (commit 1ae79cf), and the
router ran once, with no restart: 1,618, 414, 392, 42, 21, 21, 5 and 2
violations after its iterations 0 to 7. The trunk routes clean at plain
spacing; the two violations left lie at the same place, on M4 against VDD
at x = 268.644 um, where the via ladder of an M5 supply pair puts an M4 pad
in every row of the strip::

    Metal Spacing  _00306_ and VDD   (268.592, 5.112) - (268.696, 5.118) on M4
    Short          net2272 and VDD   (268.592, 4.578) - (268.696, 4.584) on M4

``_00306_`` runs from ``_17348_`` (OA21x2, x = 272.1 um) to
``u_merge_2.out_payload_q[121]_reg/D`` (x = 264.8 um), and ``net2272``
joins two input bus buffers at x = 236.7 and 277.0 um. That ladder has
held the route's last violations since T16 (T16: 12 of 13, T17: 1, T19:
2); routing the marker nets again moved them to other nets.

Sign-off
--------

``signoff run signoff/fbc_top.toml -j 12`` on the final database of commit
1ae79cf (1,618 s in all, the DRC last)::

    SIGNOFF FAIL fbc_top (not signed off): 25 passed; failed: electrical; open: routing, drc, lvs, record
    setup_slack_ns=0.009108 hold_slack_ns=0.004163 power_mw=157.53 wire_length_um=6.8874e+05

    slack        met in every mode and corner: setup +9.1 ps at SS (s_axis_tvalid to
                 u_distributor.valid_q[2]_reg/D), hold +4.2 ps at FF, +13.9 ps at TT, +16.1 ps at SS
    electrical   slew: 0 pins over 320 ps at SS, TT and FF in both modes (worst 303.8 ps at
                 _16420_/C2 at SS, 287.6 ps at TT, 286.0 ps at FF); capacitance met; it fails
                 only on its pending row, which now has nothing under it (removed)
    routing      2 violations at x = 268.644 um (above); 0 signal nets open
    lvs          1 short, VDD to net2272
    drc          4 markers in 164 sampled windows of 820: M4.AUX.3 at (268.59, 4.58) and
                 (268.70, 4.58), M4.S.1 at (268.64, 5.11) and (268.64, 5.12) um
    clocks       pass; port registers 38.1 ps from the mean at SS (at most 47.15), 26.3 ps
                 at TT, 19.5 ps at FF; clock slew at TT 59.6 ps (at most 60)
    ir           1.1607% VDD at bus_in_data_224_west_1 (153.009, 103.95) um,
                 1.1% VSS (7.7 mV) at u_header.u_hdr_ram.u_ram (4.18, 20.784) um
    power        157.53 mW at TT on the virus vectors (T17: 160.48 with the SRAM at 7.0 mW)

Against T17, T19 meets the slew limit at every corner in both modes (T17:
20 pins over at SS), with the lane input pins held to it, and keeps setup
and hold. The routing, LVS and DRC items are the two wires at the via
ladder.

Slew at the lane input pins
---------------------------

``scripts/lane_pin_slew.tcl`` (``make own-lane-pin-slew``) reads each of sign-off's six timing sessions
of the top as sign-off read it (its Liberty files, the database, its
parasitics and the constraints it wrote out, one corner a session) and
reports the 2,280 input pins of the eight lane copies; on the lane's own
session, which has no lane copy, it fails::

    func  SS  worst 235.3 ps at u_lane_7/in_valid, 0 over 320 ps
    func  TT  worst 202.3 ps at u_lane_2/scan_en,  0 over
    func  FF  worst 203.4 ps at u_lane_2/scan_en,  0 over
    shift SS  worst 235.3 ps at u_lane_7/in_valid, 0 over
    shift TT  worst 202.3 ps at u_lane_2/scan_en,  0 over
    shift FF  worst 203.4 ps at u_lane_2/scan_en,  0 over

The top's VSS drop against sign-off
-----------------------------------

Static drop is linear in current, so the project's drop check at 1.25 times
virus power should read sign-off's figure times 1.25 on each rail of the
same database. On T17 VDD did (1.161% x 1.25 = 1.451% against 1.443%) and
VSS did not: sign-off read 1.636% at the header SRAM
(``u_header.u_hdr_ram.u_ram``, (4.18, 20.784) um), the own check 1.360% in
the strip. Both rails agreed on T6; since T8's grid the strip's drop fell,
and the SRAM became sign-off's worst VSS point.

The cause is the SRAM's power. The locked limits held ``macro_mw = {
fakeram7_256x32 = 4.0 }``, which sign-off adds to the power that Liberty and
the workload give each instance of the macro, and the kit's Liberty gives the
SRAM 3.0 mW at the core clock (1.345 pJ on every clock edge and 128.9 uW of
leakage). Sign-off therefore drew 7.0 mW at the SRAM, while the own check
put 4 mW in place of the table's figure. The SRAM joins VSS far from its
feed points (52 um, against 16 um on VDD), so the extra 3 mW made it
sign-off's worst VSS point; VDD's worst point is the spine's repeaters, so
VDD agreed. Resistances and solver were already the same in both (sign-off's
drop script sets M1 1.268, M4 0.487, M7 to M9 0.401 ohm a square, V1 to V3
17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3 ohm a cut).

Shown once, on one routed database (T19's ``5_2_route_repair.odb``) with
the old lock: ``signoff run --only power,ir`` reads 160.47 mW, the SRAM at
3.0046 mW in its power table and 7.0046 mW in its drop script, and::

    drop/VDD   1.1607 %, 8.12 mV at bus_in_data_224_west_1 (153.009, 103.95)
    drop/VSS   1.636 %, 11.5 mV at u_header.u_hdr_ram.u_ram (4.18, 20.784)

The own check with the SRAM at the table's figure plus the old 4 mW::

    VDD  1.443% at bus_in_data_224_west_1, sign-off x 1.25 = 1.451%, 0.55% apart
    VSS  2.043% at u_header.u_hdr_ram.u_ram, sign-off x 1.25 = 2.045%, 0.10% apart

and with the new lock's 1.05 mW against that same sign-off run, the check
fails on the rail where the two disagree::

    PASS  ir_drop fbc_top VDD agrees with sign-off: 1.443% against sign-off's 1.1607% x 1.25 = 1.451%, 0.55% apart (at most 2.0%)
    FAIL  ir_drop fbc_top VSS agrees with sign-off: 1.371% against sign-off's 1.6360% x 1.25 = 2.045%, 32.94% apart (at most 2.0%)

The mend (commit 3e4467b): the locked limits now hold ``macro_mw = {
fakeram7_256x32 = 1.05 }``, which counts the SRAM at 4.05 mW, never below
the requirements' 4 mW; the own check takes every instance's power from
sign-off's table plus ``macro_mw`` (a lane copy its own run's power, as
sign-off does), fails if the SRAM counts under 4 mW, and fails on a rail
more than 2% from sign-off's figure times 1.25 on the same database. The
lane reads 0.359% and 0.351% at 1.25 times, 0.15% and 0.00% from sign-off's
0.2864% and 0.2811% times 1.25.

On T19's final database, with the lock of commit 3e4467b (the SRAM at its
3.0 mW of Liberty power plus 1.05 mW), sign-off reads 1.1607% on VDD at the
spine's bus repeaters and 1.1% (7.7 mV) on VSS at the SRAM, and the own
check at 1.25 times virus power reads::

    VDD  1.443% at bus_in_data_224_west_1 (153.01, 103.95), sign-off x 1.25 = 1.451%, 0.55% apart
    VSS  1.371% at u_header.u_hdr_ram.u_ram (4.18, 20.784), sign-off x 1.25 = 1.375%, 0.26% apart
    lane copies with the lane's own drop: 1.343% on VDD (u_lane_3), 1.400% on VSS (u_lane_0), target 3%

The maps are in ``runs/drop_maps_T19.rst``. Every power figure of the top
fell by about 2.95 mW: 157.53 mW of virus power at TT in sign-off (T17:
160.48), 157.551 over 105.773 mW sustained in the own ratio check, 1.490.

Own checks on T19
-----------------

``make own-checks`` steps on T19's final databases and sign-off runs, each
passing:

- four-state and scan shift (172 of 172 top chains, 20 of 20 lane chains);
- Vt share: lane 4.0%, top 7.2% (1,617 of 22,305 cells SLVT);
- power ratio: lane 1.431, top 1.490 (157.551 over 105.773 mW);
- drop at 1.25 times virus power as above, both rails within 2% of
  sign-off's figure times 1.25;
- slew at the lane input pins, as above;
- flat timing: setup +6.2 ps at SS in func mode on a path from inside a
  lane to a top register (sign-off, on the lanes' views, +9.1 ps); hold
  +16.1 ps at SS and +4.2 ps at FF in both modes, as sign-off reads.

The drop check's new bad inputs fail as they should: the lane at twice
sign-off's power fails on agreement on both rails, and limits that count
the SRAM at 3.5 mW fail on the requirements' 4 mW.

What comes next
---------------

The top's last items are the two wires at the M5 pair's via ladder at
x = 268.644 um, which every route since T16 has left there. Every M5 pair
of the strip carries the same ladder (VIA23, VIA34 and VIA45 at each of the
strip's 19 VDD rails, a pair every 3 um, read from the final database); the violations gather at
this one. The next run works on that place, the ladders' M4 pads there
against the M4 tracks that cross it, judged at the global route before it is
routed.

