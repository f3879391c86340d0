Turnstone-FBC outline and pin order
===================================

The outline and the pin order below are frozen with the RTL. A change needs a
reason from a report, a review or a failing test, and it changes this file,
the floorplan scripts and the generated pin lists together. CI holds every
placed pin of both levels to the committed pin lists
(``flow/fbc_lane/pin_order.txt`` and ``flow/fbc_top/pin_order.txt``, written
by the pin scripts), together with the orientation of every macro.

Lane
----

``fbc_lane`` is 93.312 x 78.840 um (run L2). Every signal pin is on M5 on its
bus edge, the south edge in R0, 0.192 um deep, and the M6 straps are its
supply pins. Positions are the pin centres from the lane's west edge.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - from x (um)
     - to x (um)
   * - ``scan_in[0:19]``
     - 20
     - 1.01
     - 3.26
   * - ``scan_out[0:19]``
     - 20
     - 3.36
     - 5.18
   * - ``scan_en``, ``cfg_force_raw``, ``cfg_literal_only``
     - 3
     - 5.28
     - 5.47
   * - ``in_data[0:255]``
     - 256
     - 5.95
     - 45.50
   * - ``in_last``, ``in_user``, ``in_valid``, ``in_ready``, ``clk``,
       ``rst_n``, ``out_ready``, ``out_valid``, ``out_last``, ``out_raw``,
       ``out_user``
     - 11
     - 46.08
     - 47.52
   * - ``out_size[0:10]``
     - 11
     - 47.71
     - 49.25
   * - ``out_data[0:255]``
     - 256
     - 49.44
     - 92.26

Top
---

``fbc_top`` is 405.216 x 198.180 um (run T4). The lanes stand at these
origins. The south row is mirrored about the x axis so that both rows face
the spine, and the north row about the y axis so that the two rows' output
pins lie over different halves of the south lanes. The north row stands
24 nm west of its columns: mirrored about the y axis, a lane's M5 pins fall
half a pitch off the top's tracks at the column's own x, and detailed routing
found no access point to them (DRT-0073, run T5).

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
   * - ``u_lane_0`` to ``u_lane_3``
     - MX
     - x = 16.032, 112.320, 215.616, 311.904; y = 20.250
   * - ``u_lane_4`` to ``u_lane_7``
     - MY
     - x = 16.008, 112.296, 215.592, 311.880; y = 109.080
   * - ``u_header.u_hdr_ram.u_ram`` (``fakeram7_256x32``)
     - MY
     - 0, 0

From the south edge up, the die holds the strip (9.99 um of rows above one
edge row), the gather channel (9.99 um), the south row, the spine (9.99 um),
the north row and the north channel (10.26 um). Between the lane columns stand
channels of 2.976, 9.984 and 2.976 um, and the west column is 16.032 um.

South-edge pins are on M5 and west-edge pins on M4, 0.192 um deep. Each group
keeps its bits in ascending order, south-edge groups from west to east and
west-edge groups from south to north.

In run T7 the south pins moved by up to 2.5 um, with their order kept, since
a pin now keeps the spacing that the M5 table gives the 0.12 um straps over
the pin's depth (0.072 um) rather than the minimum (0.024 um). In run T6, 37
pins beside the straps broke M5 spacing in detailed routing. In run T8 the M5
straps moved to a 3.0 um pitch for the static drop, and the south pins moved
again by up to 0.53 um, in the same order.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - first (um)
     - last (um)
   * - south
     - ``h_axis_tdata[0:63]``, ``h_axis_tvalid``, ``h_axis_tready``
     - 66
     - x = 9.372
     - x = 22.476
   * - south
     - ``m_axis_tdata[0:255]``, ``m_axis_tkeep[0:31]``, ``m_axis_tlast``,
       ``m_axis_tvalid``, ``m_axis_tready``
     - 291
     - x = 24.492
     - x = 111.516
   * - south
     - ``s_axis_tdata[0:255]``, ``s_axis_tlast``, ``s_axis_tuser``,
       ``s_axis_tvalid``, ``s_axis_tready``
     - 260
     - x = 184.812
     - x = 236.556
   * - west
     - ``rst_n``, ``ctl_rst_n``, ``ctl_clk_en``
     - 3
     - y = 43.980
     - y = 44.652
   * - west
     - AXI4-Lite in channel order (``aw``, ``w``, ``b``, ``ar``, ``r``), then
       ``irq``
     - 107
     - y = 44.988
     - y = 80.604
   * - west
     - ``scan_in[160:171]``, then ``scan_out[160:171]``
     - 24
     - y = 80.940
     - y = 88.668
   * - west
     - ``clk``
     - 1
     - y = 104.076
     - y = 104.076
   * - west
     - ``scan_en``, ``scan_in[0:159]``, ``scan_out[0:159]``
     - 321
     - y = 106.092
     - y = 182.892
