T5: the top's first route, its clock leaves and a whole sign-off run
====================================================================

Run T5 takes the top of T4 (RTL 93fb886) on the lane views of L5 through
global and detailed routing, GDS and its first whole sign-off run. The flow
changes are in commit a7358a1 and the ones after it, named below.

Global route: M7 over the lanes
-------------------------------

In T4 the lanes' outputs came down the 10 um centre column instead of over
the south lanes on M7, although M7 over a lane carried no wire of the lane.
The router's M7 map over the north lanes, where no wire of the top runs,
read two thirds of every gcell as used (the probe's congestion map, value
66.7% with no guide there), with and without the top's M7 straps. The router
takes M7 as a transition layer over the lanes: its default V6 via is wider
than 0.8 of the M7 pitch, so it halves M7's capacity over every obstruction
of the layer below, here the lanes' whole M6. It then rounds every reduced
capacity down, so the 5% adjustment on M7 took one more track of the four
that were left in a gcell::

    M7 resources   911,122   (M7 adjustment 5%, M3 and M5 25%)
    M7 resources 1,126,127   (M7 adjustment 0)

The top's wires over a lane are straight through-routes with no via below
M7, so M7 keeps its whole capacity, and M3 and M5 keep back 15% instead of
25%. On the placed top of T4's flow the probe (five rounds) fell from 6,281
to 1,795 overflow. Two other tries were measured on the same probe and taken
back:

- each merge stage's registers and single-owner gates stretched over the
  strip under their own column after global placement: 12,049 with the old
  adjustments, 5,133 with the new ones, against 1,803 without. The AND-OR
  gate that joins a column's two lanes sits in the spine between their pins,
  and moving the stage drew its outputs over lane 3's east edge;
- the placer's own regions (INCLUSIVE, then EXCLUSIVE with groups) for the
  merge stages: the first changed nothing, the second diverged (GPL-0305),
  as did a second global placement around registers held under the columns.

With overflow left after its rounds, the router took the clock nets'
non-default rule off one net at a time and started its rounds again; after
the tree it ran for over half an hour that way. The rules now come off before
routing.

Clock tree: the SRAM and the leaves
-----------------------------------

The SRAM's clock pin was hung on the nearest leaf whose buffer drove a
register clock pin; in T4 that was a leaf of ``ctl_clk`` (the control
clock's tree and the gated branches are named alike)::

    SRAM clock on clknet_2_2__leaf_ctl_clk, 9.561 um from its pin        (T4)
    SRAM clock on clknet_leaf_2_clk_regs, 12.568 um from its pin         (T5)

The leaf is now traced back through buffers to the clock port.

T4 left 276 of the 671 port registers more than 30 ps from the mean arrival.
The builder's upper levels run along the spine, drawn there by the 320 lane
chain port registers in the west column, and the strip's leaves hang 95 um
below on repeaters, one level more or less by region::

    leaf                      depth  port registers  offset from the mean
    clknet_leaf_66_clk_regs   13     14              -40.5 ps   (x = 90 um)
    clknet_leaf_59_clk_regs   14     12               -0.9 ps   (x = 115 um)
    clknet_leaf_87_clk_regs   15     16              +58.8 ps   (x = 17 um)

Two changes to the builder were tried on the same placement and left out: a
tree of its own for the west column's registers (the strip's tree then spread
its port registers by 230 ps, 619 beyond 30 ps), and buffers every 20 um
instead of 40 (245 beyond 30 ps, clock-pin slew 190 ps). What was kept pads
the early leaves: the flops of every leaf net that arrive before the 90th
percentile of the port registers' arrival go behind a chain of delay
buffers, one for each 20 ps, in rounds until none is more than 10 ps early.
Padding a leaf's driver instead also delayed the branches below it and
overshot by 200 ps::

    padding round 0: target 455.7 ps at SS, 637 delay buffers added
    padding round 1: target 455.7 ps at SS, 0 delay buffers added
    ss: 671 port registers, farthest -23.1 ps from the mean, 0 beyond 30 ps

Repair
------

With 540 ps of insertion at SS, the 5% derates part registers on different
leaves by about 50 ps, and hold at SS read 27 ps short on the padded tree
where FF was met. Hold is now repaired at SS too, after setup, and again at
FF. After repair, on placement parasitics::

    stage 4_2_repair, corner ss: worst slack max -29.1, worst slack min 8.7
    stage 4_2_repair, corner ff: worst slack max 249.3, worst slack min 6.5

against -115.8 ps of setup in T4. The paths short at SS start at
``m_axis_tready`` and ``h_axis_tready``: the port budget leaves 563 ps, and
hold at SS and FF puts two or three buffers on the port input.

Pins of the mirrored row
------------------------

The first detailed route stopped at pin access::

    [ERROR DRT-0073] No access point for u_lane_4/cfg_force_raw (fbc_lane).

A lane's M5 pins sit 12 nm past a multiple of the 48 nm pitch, on its own
tracks, and the lane origins stand on the pitch. Mirrored about the y axis, a
pin moves to x0 + width - x, 36 nm past the pitch: all 577 M5 pins of each
north lane stood half a pitch off the top's tracks, and those of the south
lanes none. The floorplan now reads the pins' offset from the lane's
abstract and moves the north row west by the amount that puts them back on
track, 24 nm (commit da9fff1)::

    lane M5 pins 12 dbu past the pitch; north row shifted -24 dbu
    u_lane_4 MY [16008, 109080] M5 pins 577 off track 0

Detailed routing then completed pin access on all 4,616 lane pins. The frozen
outline (``doc/outline.rst``) gives the north row's new origins.

Global route after the tree
---------------------------

With the padded tree and the north row moved, global routing after repair
ran 20 rounds in 20 minutes and left 3,176 overflow (M6 1,884, M4 437, M7
354, M2 352, M5 87, M3 62); the same route with 30 rounds on the tree before
the move left 885 after 31 minutes. The channels at the cut, against usable
tracks after each layer's adjustment::

    strip                215.6 um   84%     gather channel  215.6 um   91%
    spine                 18.0 um   88%     spine           311.9 um   90%
    centre column         59.7 um   85%     north channel    18.0 um   67%
    M7 over u_lane_2      59.7 um   29%

About a third of what is left lies in gcells of no capacity just inside the
lanes' bus edges, where the router reaches the lanes' pins sideways; the rest
is horizontal, in the spine and the gather channel. Repair on global-route
parasitics was left out: ``repair_design`` had not passed its first report
line after 20 minutes on one thread (28,927 nets), where the lane's takes a
minute. Slew, capacitance and setup are read at sign-off on the extracted top.
Timing at the global route, on placement parasitics::

    stage 5_1_global_route, corner ss: worst slack max 13.9, worst slack min -0.8
    stage 5_1_global_route, corner ff: worst slack max 265.1, worst slack min 5.3

Detailed routing
----------------

Pin access completed on all lane pins. The router came down slowly from its
first round (the stage's own log; 8 threads)::

    round           0       1      2      3      4      5      6      7      8      9
    violations 31,573  13,168  8,325  4,759  3,859  3,271  2,985  2,711  2,443  2,137

about 12% a round after the fourth, at 4 to 8 minutes a round. That run was
stopped after round 9 to leave time for a sign-off run, and the stage now
stops after the number of rounds in ``TOP_DR_END_ITER``, 4 by default (commit
a410754). The database signed off below comes from the stage's script with
that setting, run outside make on 6 threads from the same global route; the
router is deterministic across thread counts (its first rounds read 31,573,
13,168 and 8,325 in both runs). It holds 3,859 violations::

    Viol/Layer     M2   V2   M3   V3   M4   V4   M5   V5   M6   V6   M7
    CutSpcTbl       0    0    0  164    0   88    0   26    0   21    0
    EOL            83    0   85    0  105    0   40    0   10    0    1
    Metal Spacing  75    0  125    0   67    0   72    0   11    0    3
    Short         282   24  228    4  280    5   53    2  469    4    6
    eolKeepOut    354    0  286    0  604    0  197    0   63    0    6

3,029 of them lie in the strip, most from x = 215 to 245 um, where the
distributor and merge stage 2 stand under the pixel pins; 334 over the north
lanes' edges, 248 over the south lanes', 198 in the gather channel and 50 in
the spine. The strip holds the tree's 616 delay buffers and the hold buffers
of both corners on top of its logic, and its pins have too little room on M2
to M4.

Layout
------

The picture of T5's GDS (M2 to M7 with the lanes' layout, M8 and M9 left
out) was replaced by that of T6, and that by the pictures of T7. In T5 and T6, M7
over the south row carries both rows' lane outputs down to the strip.

Sign-off run
------------

The lane's whole run passed again first (``build/signoff/fbc_lane``), since
the top's check of levels reads it::

    SIGNOFF PASS fbc_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's whole run, on the database above (``signoff run
signoff/fbc_top.toml -j 8``, 24 minutes, most of it in the deck)::

    SIGNOFF FAIL fbc_top (not signed off): 10 passed; failed: gatesim, equiv, rtl, placement,
      macros, grid, power, corners, parasitics, levels; open: structure, crossings, routing, ir,
      drc, lvs, slack, clocks, electrical, record

Every check under "failed" failed only on its own pending row, under which
nothing failed any more; the rows are gone. Of the open ones:

- structure: two constant outputs (``s_axil_bresp[0]``, ``s_axil_rresp[0]``)
  and 32 unread inputs (``s_axil_wdata[31:3]``, ``s_axil_wstrb[3:1]``), as
  the register map has them; listed under ``[[allow]]``, the check passes
  (``--only structure``).
- crossings: the entry for the resets in mode shift matched nothing, since
  signoff does not search that mode; without it the check passes (``--only
  crossings``).
- ir: the whole run read a bump file of an older grid. Written again from
  the final grid, the drop reads 2.15% on VDD at the spine's bus repeaters
  and 2.32% on VSS at the header SRAM, against 2.1% (``--only ir``)::

      fail drop/VDD: 2.1471 % (at most 2.1), 15 mV at bus_in_data_225_east_1 (267.975, 103.95)
      fail drop/VSS: 2.3227 % (at most 2.1), 16.3 mV at u_header.u_hdr_ram.u_ram (4.18, 20.784)

- routing, drc, lvs: the router's 3,859 violations; the deck fails 12 of 15
  rules (M4.S.2 206, M4.AUX.3 86, M5.S.2 80 and fewer), LVS finds 110
  shorts, VDD to VSS among them.
- slack, clocks, electrical: behind the shorts, clock nets in the strip are
  cut or joined, and their leaves arrive up to 580 ps late::

      fail setup/func/SS: -1.0462 ns, u_merge_0.up_ready_q_reg/QN to u_merge_0.out_payload_q[95]_reg/D
      fail hold/func/SS: -0.61839 ns, u_merge_0.out_payload_q[137]_reg/QN to u_out_stage.skid_data_q[137]_reg/D
      fail port_skew/func/SS/clk: 0.57917 ns (at most 0.04715), u_out_stage.out_data_q[151]_reg/CLK
      fail slew/func/SS: 629 pins over; worst clkbuf_leaf_61_clk_regs/A 1.688 ns (at most 0.32)
      fail slew/func/TT: 104.58 ps (at most 60), u_merge_2.out_payload_q[246]_reg/CLK; 35 of 3734 pins over

  The last is the tree's own: a BUFx4 pad buffer at the first flop of a
  gated leaf drives 14 flops over 84 um.

Figures of the run: virus power 146.61 mW (each lane at the 14.15 mW of its
own run), 806,470 um of wire, 20,043 timed endpoints.

Own checks
----------

``make own-checks`` on the final databases of both levels::

    PASS  four_state fbc_top: no unknown control output in 210 cycles, 24 tiles and 24 headers out
    PASS  scan_shift fbc_top: 172 of 172 chains shift (284 to 317 stages, 517 cycles)
    PASS  vt_share fbc_top: 1564 of 25798 cells SLVT, 6.1% (limit 32%)
    FAIL  power_ratio fbc_lane: virus 14.154 mW, sustained 11.285 mW, ratio 1.254 (at least 1.3)
    FAIL  power_ratio: the power check in build/signoff/fbc_top/report.json says fail
    FAIL  ir_drop fbc_lane VDD: worst 97.00 mV (15.40%) at 17.69 mW (1.25 x virus), limit 18.9 mV
    FAIL  ir_drop fbc_top VDD: worst 367.00 mV (58.25%) at 179.50 mW (1.25 x virus), limit 18.9 mV
    FAIL  flat_timing func SS: 3042 drivers without parasitics
    FAIL  flat_timing func SS: worst setup -1046.2 ps, worst hold -618.4 ps
    FAIL  flat_timing func FF: worst setup -600.9 ps, worst hold -587.8 ps
    FAIL  flat_timing shift SS: worst setup 870.3 ps, worst hold -593.3 ps

The lane's virus workload is 1.254 times its sustained one, short of 1.3.
The top's ratio cannot be read from signoff's power, which counts each lane
at its own virus run in both workloads (146.61 against 137.06 mW). The own
drop check reads 15.4% on the lane at 1.25 times virus power where signoff
reads 0.26% at virus power on the same grid; the two disagree by far more
than the power, so the check's feed model is suspect and its figure is not
taken as the lane's drop.

Flat timing reads the same worst paths as the top's own run, since the
damaged clock nets of the strip dominate both; 3,042 drivers were left
without parasitics when both levels' SPEF were read, which the check fails
on by itself and which stays open with it. The own drop check's top figure
(58%) comes from the same feed model as its lane figure and is not taken
either.

Open
----

- The strip's routing: the pad buffers on early leaves should be fewer and
  stronger and stand at their flops' centre, and the strip needs room where
  the pixel bus rises under the distributor and merge stage 2, before the
  router can finish (3,859 violations after 4 rounds, 2,137 after 9).
- Repair on global-route parasitics, left out of the flow.
- The static drop at the bumps (2.32% VSS at the header SRAM, 2.15% VDD at
  the spine's bus repeaters, against 2.1%).
- The lane's power ratio (1.254 against 1.3), and the own drop and flat
  timing checks' own faults (feed model, unannotated drivers).

