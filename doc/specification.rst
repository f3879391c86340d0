Turnstone-FBC specification
===========================

Turnstone-FBC is a lossless framebuffer compression encoder for the GPU write
path. It takes 8x4 tiles of 32-bit RGBA pixels on a 256-bit AXI4-Stream input,
one row of eight pixels a beat, and codes every tile on its own so that a tile
can be decoded without its neighbours. Eight identical lanes do the coding,
each one tile at a time. The top level hands tiles to the lanes in turn,
collects the coded tiles back in arrival order onto a 256-bit output stream,
and sends one 64-bit header beat per tile on a third stream. Software sets the
block up over AXI4-Lite at half the core clock.

The block is built in ASAP7 for 1.06 GHz at SS, 0.63 V and 100 C. Everything
seen at the ports and registers, including the coded bitstream, is given in
*Turnstone-FBC interface*. This page explains how the design produces that
behaviour and how it is laid out, timed, tested and verified. Figures marked
as estimates are planning figures, and they are replaced once the first
synthesis has run (see `Figures from the first synthesis`_).

Two levels
----------

The lane ``fbc_lane`` is hardened once and placed eight times in the top
``fbc_top``. The four instances ``u_lane_0`` to ``u_lane_3`` form the south
row and are placed mirrored about the x axis (MX). The instances
``u_lane_4`` to ``u_lane_7`` form the north row and are placed mirrored about
the y axis (MY). With that orientation both rows turn their bus edge, which
carries every lane pin, towards the horizontal channel between the rows. We
call that channel the spine. Lane ``k`` and lane ``k + 4`` stand in the same
column. The north row is mirrored so that its output pins lie over the west
half of the lane below it, while the south lane's lie over the east half.
Placed R0, as first planned, both lanes of a column sent their outputs down
over the south lane in one 43 um band of M7, which overflowed (run T4).

The top's own logic (distributor, merge, header and control) sits in a strip
along the south edge, with the header SRAM in a column at the west end. The
names ``fbc_lane`` and ``fbc_top`` are also the sign-off names, and the limits
in ``signoff/fbc_lane.limits.toml`` and ``signoff/fbc_top.limits.toml`` use
them.

Units
-----

The planned cell counts below include each unit's share of scan, clock gates
and buffering. They are estimates until the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 8 16 60 12

   * - level
     - unit
     - function
     - planned cells
   * - lane
     - tile buffer
     - Two tile slots in flops (ping-pong), each 32 pixels of 32 bits. A slot
       is written one row a cycle, read one pixel a cycle in raster order with
       the pixel's left, upper and upper-left neighbours, and read whole when
       the tile goes raw.
     - 6,000
   * - lane
     - hash
     - Hash of each pixel pair and a 32-bucket table in flops. Bucket read,
       same-bucket bypass and update happen in one cycle.
     - 1,500
   * - lane
     - match
     - History window of ``WINDOW_DEPTH`` pixels in flops (32 by default),
       candidate check and run extension.
     - 7,000
   * - lane
     - predict
     - Median edge detector per channel, deltas and their zigzag mapping.
     - 1,500
   * - lane
     - pack
     - Token choice, prefix codes, bit-aligned packer and the raw decision.
     - 4,000
   * - lane
     - output buffer
     - One coded tile as 256-bit beats, with its size, raw flag and
       frame-start mark.
     - 3,500
   * - lane
     - control, clock tree, repair
     -
     - 1,500
   * - top
     - distributor
     - Input register that also drives the broadcast bus, beat and tile
       counters, round-robin lane choice, ``tlast`` check.
     - 2,000
   * - top
     - merge
     - Chain of four two-entry stages, one under each lane column, ending at
       the output stage by the ``m_axis`` pins.
     - 6,500
   * - top
     - header
     - Header record, header FIFO over the SRAM, prefetch, index counter and
       ``h_axis`` register.
     - 1,500
   * - top
     - control
     - AXI4-Lite slave and registers, control clock gate and its phase flop,
       reset synchronizers, event and counter logic.
     - 2,500
   * - top
     - clock tree, repeaters, repair
     -
     - 3,500

A lane is planned at 25,000 cells and the top's own logic at 16,000, so the
block holds about 8 x 25,000 + 16,000 = 216,000 placed cells. The parameter
that moves the lane most is ``WINDOW_DEPTH`` (16 to 32). It stays at 32
unless the first synthesis puts a lane far above 25,000 cells.

Data flow
---------

Distributor
~~~~~~~~~~~

Every beat taken on ``s_axis`` is registered once, in the port register,
which drives one 256-bit bus to all eight lanes together with ``in_valid``
for the chosen lane only. The distributor counts beats in
fours and tiles modulo eight from reset, so tile ``n`` always goes to lane
``n mod 8``. It compares ``s_axis_tlast`` with the count, reads
``s_axis_tuser`` on a tile's first beat and sends it as ``in_user``, and
drives ``in_last`` on the fourth beat by count. ``s_axis_tready`` is the
registered result of the rule given in the interface (the next lane has a
free slot, or the tile is already started).

Lane pipeline
~~~~~~~~~~~~~

A lane loads a tile into the free slot of its tile buffer while it codes the
tile in the other slot. Coding runs at one pixel a cycle through these stages:

#. The read stage fetches pixel ``i``, its right neighbour for the hash
   pair, and its left, upper and upper-left neighbours for the predictor.
#. The hash stage turns the pair ``(P[i], P[i+1])`` into a 5-bit bucket
   number.
#. The table stage reads the bucket, bypasses a write to the same bucket from
   the pixel before, and writes ``i`` into it. This is the one-cycle loop that
   the architecture fixes. It cannot be pipelined away because pixel
   ``i + 1`` may hash to the bucket that pixel ``i`` writes.
#. The match stage checks the candidate (valid, within ``WINDOW_DEPTH``,
   equal pixel, ``cfg_literal_only`` low) or extends the open run. The run
   extension is a second loop, because the comparison decides the next window
   address. The next entry is read ahead so that the loop closes in one cycle.
#. The predict stage forms the four channel deltas with the median edge
   detector and maps them to ``z``.
#. The token stage closes or opens a match and forms the match and literal
   codes, at most 58 bits for one pixel.
#. The pack stage shifts the codes into the tile's beats at the running bit
   position and adds their length to the running size ``S``.
#. The finished tile moves to the output buffer.

About eight pixels are in flight, so the first pixels of tile ``n + 8`` enter
while the last pixels of tile ``n`` are still in the later stages.

The table therefore must not be cleared when the next tile starts reading.
Every bucket carries a valid bit, and all 32 valid bits are cleared in the
cycle in which the new tile's pixel 0 passes the table stage. Pixel 0's own
write happens in that same cycle and wins for its bucket. At that point the
previous tile's pixels have all left the table stage, so the clear cannot
reach them. The same-bucket bypass is disabled across the tile boundary.
Reset clears the valid bits as well.

A tile parity bit alone would not do here. Tiles A, B and C in turn give A and
C the same parity, so a bucket that A wrote and B did not would look current
to C. The window needs neither a parity nor a clear. A candidate always comes
from the cleared table, so it names a pixel of the current tile. The match
stage has already written that pixel into the window, except for the two
newest, which it compares from its own pixel taps. A run starts at a candidate
and ends at pixel 31, so its pointer stays inside the tile as well.

The packer builds the coded tile bit-aligned from bit 0. When ``S`` reaches
1,024 bits, or ``cfg_force_raw`` was set when the tile started, the tile goes
raw and its four input beats are read whole from the tile buffer slot. The
slot is released once the tile's beats are in the output buffer. The output
buffer holds one finished tile and presents ``out_size``, ``out_raw`` and
``out_user`` with every beat, while the packer works on the next tile.

``cfg_force_raw`` and ``cfg_literal_only`` are sampled when a tile starts, so
a setting never changes inside a tile.

Merge
~~~~~

Coded tiles must leave in tile order, although a lane with a short tile
finishes long before a neighbour with a long one. The merge is a chain of
four register stages along the strip, one under each lane column, that ends
at the output stage beside the ``m_axis`` pins in the western half of the
strip. Tiles move from east to west.

Each stage follows the tile order on its own. Stage ``j`` sees only tiles
coded in columns ``j`` and east of it, and it knows which of those must pass
next. It takes that tile from its own column (lane ``j`` or ``j + 4``) when
the tile was coded there, and from the stage to its east otherwise. Because
every stage forwards one bus, a cut anywhere through the strip crosses about
270 wires (beat, last flag, size, raw flag, frame-start mark, valid and
ready), not one bus per column.

Ready is registered in both directions, so a stage must accept the beats
already on their way when it lowers ready. Each stage therefore has two
entries, which keep the chain at one beat a cycle.

The output stage drives ``m_axis`` from its registers and forms
``m_axis_tkeep`` from the size on a compressed tile's last beat.

Headers
~~~~~~~

The merge is the only place where tile order holds, so the header record is
written there. It is written when the output stage takes a tile's first beat,
because the lane presents the size, raw flag and frame-start mark with every
beat. A consumer that waits for a header before it takes the data therefore
always gets it. The record is the lower 32 bits of the header beat (size,
raw, frame_start and beats) and is written into the header FIFO.

The FIFO is 256 records in one single-port SRAM (``fakeram7_256x32`` behind
the wrapper ``fbc_hdr_ram``). A write and a read can want the SRAM in the same
cycle. The write always wins, so the data stream never waits for the header
stream. Writes can come every cycle while a backlog of one-beat tiles drains
after an output stall, but they average at most one every four cycles
because the input carries a tile in four beats, so reads always catch up.
The SRAM's ``rd_out`` is captured in the cycle after each read, and a
two-entry prefetch behind it lets ``h_axis`` send a beat every cycle. When
the FIFO is full the output stage holds the next tile's first beat, and the
tile already in the output stage still leaves.

The index in bits 63:32 is counted on the stream side as each beat leaves.
It is 0 for the first beat after reset and for every frame-start record, and
counts up by one otherwise. The frame-start mark travels with the tile from
``s_axis_tuser`` through ``in_user`` and ``out_user`` into the record, so the
index restarts exactly at the tile that carried it, even while tiles of the
previous frame are still in the lanes.

Throughput
~~~~~~~~~~

A lane codes 32 pixels in 32 cycles and loads the next tile meanwhile, and
the valid-bit clear needs no gap between tiles. The goal of 40 cycles leaves
eight for handing a tile to the output buffer and for the four beats of a raw
tile, so a lane takes a new tile at least every 40 cycles while its output is
never stalled. Eight lanes then sustain 8 x 32 / 40 = 6.4 pixels a cycle,
against eight a cycle that the input can carry. When every tile goes raw the
output carries 8 x 4 = 32 beats every 40 cycles, which is 80% of one beat a
cycle, so the merge keeps up.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - what it clocks
   * - ``clk``
     - port ``clk``
     - 0.943 ns (1.06 GHz)
     - lanes, distributor, merge, header, the phase flop
   * - ``ctl_clk``
     - clock gate on ``clk``, open every second edge
     - 1.886 ns (530 MHz)
     - AXI4-Lite slave, registers, ``irq``
   * - ``scan_clk``
     - port ``clk`` in shift mode
     - 10 ns (100 MHz)
     - every flop, with every clock gate open

Control clock
~~~~~~~~~~~~~

The control clock is made inside the block from the core clock by a clock
gate in a wrapper, so both clocks share one root and every path between them
is timed as synchronous. The chip's clock controller owns the phase and sends
it on ``ctl_clk_en``, an ordinary core-clock input. A port flop captures it
one core edge before each control edge and drives the gate's enable, so the
gate's latch never sits on a port path. This flop has no reset. A core reset
alone therefore never stops ``ctl_clk``, and AXI4-Lite keeps working through
it. After power-up the flop holds a random value for one cycle and then
follows the port.

The SDC defines ``ctl_clk`` as a generated clock at the gate's output and
gives the AXI4-Lite port delays against it.

Crossings between the core and control domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only every second core edge is a control edge. A core pulse one cycle long
can fall between two control edges and be missed, and a control strobe one
control cycle long covers two core edges and acts twice. Static timing passes
both. We avoid both cases with two rules:

* Core events (frame start, input error, header FIFO full) set sticky bits in
  the core domain, and the control side reads them as levels. TILE_COUNT,
  ERROR_COUNT and STATUS are read the same way.
* A control command (an EVENT write of 1, a COMMAND write) reaches the core as
  a strobe that the core takes only in the cycle that the phase flop marks,
  so it acts exactly once.

Resets
~~~~~~

``rst_n`` (core) and ``ctl_rst_n`` (control) are active low and may change at
any time. Each passes through a synchronizer wrapper on its own clock made of
two plain flops, with the raw reset as the first flop's data input, so both
assertion and release take effect on a clock edge. Letting the raw reset act
asynchronously would drive synchronous logic, the other domain and the ports
at an arbitrary point in the cycle, with metastable command strobes and
configuration flops as the result. Every other register is reset
synchronously from the synchronizer output, and every valid and ready at a
port is gated by it. The top drives each lane's ``rst_n`` from a register of
its own behind the core synchronizer, and each lane captures its ``rst_n`` in a
boundary register of its own, so the lanes enter reset two cycles after the
top.

The minimum lengths are set in the interface. Their basis is the time the
reset needs to reach every register while the raw reset is still asserted.

.. list-table::
   :header-rows: 1

   * - step
     - ``rst_n`` (``clk`` cycles)
     - ``ctl_rst_n`` (``ctl_clk`` cycles)
   * - first edge may go metastable and be lost
     - 1
     - 1
   * - two synchronizer flops
     - 2
     - 2
   * - lane reset register in the top
     - 1
     -
   * - lane's boundary register on ``rst_n``
     - 1
     -
   * - one edge with the reset active at every register
     - 1
     - 1
   * - total
     - 6
     - 4
   * - minimum in the interface
     - 8
     - 4 (8 ``clk`` cycles)

The core reset keeps two cycles in hand. The control reset has no spare
cycle by this count, but a pulse of ``N`` cycles still gives at least ``N - 2`` active edges at every
register once it has passed the synchronizer, so two edges at the minimum.
``ctl_clk_en`` must keep running during either reset.

What each reset does to its own domain and what the other domain sees
during it are given in *Turnstone-FBC interface*, section Resets, and in its
table of requests that meet.

Modes
~~~~~

There are two modes, ``func`` and ``shift``. In ``shift`` the tester's
100 MHz clock comes in on ``clk``, ``scan_en`` is 1, every clock gate
(the control clock gate too) is held open through its test enable, and the
SRAM's ``ce_in`` is held low so that the macro neither reads nor writes. The
scan clock never runs with the functional clocks.

Test
----

Every flop is a mux-D scan flop. ASAP7's scan flop (SDFH) has only a QN
output, so every flop inverts the bit that passes through it in shift, and
the shift simulation allows for that. The SRAM is not in the chains.

Scan ports are declared in the RTL with their outputs tied low, and the flow
swaps the flops and stitches the chains by location after placement. No chain
ends on the first flop of a reset synchronizer. Chains hold 400 flops or
fewer.

.. list-table::
   :header-rows: 1

   * - level
     - flops (estimate)
     - chains
     - flops a chain
     - room before 400
   * - lane
     - about 5,000
     - ``N_LANE_CHAINS`` = 20
     - about 250
     - 60%
   * - top's own logic
     - about 3,400
     - 12
     - about 285
     - 40%

The top's own flops are about 270 in the distributor, 2,150 in the four
two-entry merge stages at 269 bits an entry, 580 in the output register and
its skid entry, 250 in the header logic and 200 in control. 3,400 flops do not fit 8 chains of 400, so the top has 12 chains
of its own. The top's scan ports are 8 x 20 + 12 = 172 inputs and as many
outputs, with bits 20k to 20k + 19 for lane ``k`` and 160 to 171 for the
top's own chains.

At the top each lane chain starts and ends in a plain port register beside
its west pin, so it is two stages longer there than inside the lane (317 at
most). The func mode holds the scan ports to the core budgets (inputs 380 ps,
outputs 425 ps), and the far lanes' chain ends are about 400 um from their
pins, 166 ps too far for the output budget (run T2). These registers are not
scan flops and stay off the top's own chains. The top's own chains run east
through every other flop of a band of the strip and back west through the
rest, so every chain starts and ends near the west pins.

Clock gates are inserted by synthesis wherever a register group has an
enable, with ``scan_en`` on the gate's test enable. Port registers are left
out. They load through a multiplexer enable on a free-running clock, because
sign-off holds every register on a port path within 30 ps of the clock's mean
arrival and a gate in front of it would break that.

Floorplan
---------

Outline
~~~~~~~

From the south edge upwards the die holds the strip of top logic, a plain
gather channel, the south row, the spine, the north row and a plain north
channel. A column at the west end holds the SRAM at the bottom, where it
joins the strip, and carries the wiring of the west pins above it. Between
the lane columns stand vertical channels of about 3, 10 and 3 um. The centre
one carries the input bus from the distributor up to the spine.

A lane's area follows from its planned cells. About 5,000 scan flops take
0.36 um2 each (SDFHx1 is 1.35 x 0.27 um) and about 20,000 other cells take
0.09 um2 on average, so a lane needs about 1,820 + 1,800 = 3,620 um2 of cells.
At the starting utilization of 58% that is 6,250 um2. At 1.18:1 it gives
86 um by 270 rows of 0.27 um, which is 86 x 72.9 um at 57.8%.

The strip is sized the same way. About 3,400 flops at 0.36 um2 and 12,600
other cells at 0.09 um2 make about 2,370 um2, which needs 4,390 um2 of rows at
54%. The 6 um rows beside the SRAM give 252 um2 of that, and the strip spans
the 360 um east of the west column, so it needs 11.5 um and gets 44 rows
(11.9 um).

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - region
     - size (estimate)
     - basis
   * - lane
     - 86 x 72.9 um
     - 3,620 um2 of cells at 58%, 1.18:1
   * - strip
     - 11.9 um high
     - 2,370 um2 of cells at 54%, less the SRAM rows
   * - gather channel
     - 10 um
     - merge chain bus, 58% of its tracks
   * - spine
     - 10 um
     - input bus, lane handshakes and resets, clock trunk
   * - north channel
     - 10 um
     - lane scan, ``scan_en`` and ``cfg_`` from the west pins
   * - vertical channels
     - 3, 10 and 3 um
     - clock branches to the strip, and the input bus in the centre one
   * - west column
     - 16 um
     - 8.36 um SRAM, 6 um rows, about 1.6 um halo
   * - die
     - 376 x 188 um
     - 2.0:1

The die width is 16 + 4 x 86 + 3 + 10 + 3 = 376 um. Its height is
11.9 + 10 + 72.9 + 10 + 72.9 + 10 = 187.7 um, rounded to 188 um. The
outline joins the limits at RTL freeze, with the pin order, after these
figures have been replaced by those of the first synthesis.

The spine, the north channel and the west column above the SRAM have rows,
which hold the repeaters of the lane wiring and the lane chains' port
registers. The gather channel and the vertical channels are plain.

Lane wiring
~~~~~~~~~~~

The flow places three groups of cells itself, before global placement, so
that the wires between the lanes and the strip take the routes planned for
them. The global router left to itself runs every wire by its shortest path,
and in the first trial floorplan that put the lanes' scan wires and twice the
input bus into the spine (runs T1 to T3).

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - cells
     - where
     - why
   * - nine buffers for each bit of the input bus (258 bits)
     - spine: one at the centre column, one above the bit's pin on every lane
     - The centre buffer drives a chain west and one east, and each lane's
       buffer drives its lane and the next buffer. Every bit then crosses
       each cut of the spine exactly once.
   * - one buffer for each lane scan pin (320)
     - north channel, straight above the pin
     - The wire to the lane pin drops on M7 over the north row, and the wire
       to the west pins runs along the north channel, out of the spine.
   * - the lane chains' port registers (320) with their port buffers
     - west column, beside each scan pin
     - The func mode holds every port to the core budgets, and a far lane's
       chain end is 400 um from its pin.

Global placement runs with the spine, the north channel and the west column
closed, so the strip's logic stays in the strip. The channels open again for
timing repair. Over the lanes, M7 carries only straight through-wires, so
global routing keeps back a twentieth of its tracks instead of a quarter. Each
lane's 270 outputs come down over the south lane of its column within the
43 um band of its ``out_data`` pins, the north lane's over the west half and
the south lane's over the east half.

Channels and tracks
~~~~~~~~~~~~~~~~~~~

Horizontal tracks come from M2 (7 tracks in each 0.27 um row, as the platform
lays them), M4 (0.048 um pitch) and M6 (0.064 um pitch), which is 62.4 tracks
per um. Global route takes 25% off every layer. Vertical tracks come from M3
(0.036 um), M5 (0.048 um) and M7 (0.064 um), 64.2 per um before the same cut.

.. list-table::
   :header-rows: 1

   * - cut
     - wires
     - usable tracks
     - load
   * - spine, west end
     - 258 bus (``in_data``, ``in_last``, ``in_user``), 16 handshakes,
       8 resets, clock
     - 10 um: (259 + 208 + 156) x 0.75 = 467
     - 61%
   * - north channel, west end
     - 8 x 40 lane scan, about 10 others (``scan_en``, ``cfg_``)
     - 10 um: 467
     - 71%
   * - gather channel
     - 269-bit stage bus, valid and ready
     - 10 um: 467
     - 58%
   * - centre vertical channel
     - 258 bus, 16 handshakes, 8 resets
     - 10 um: (278 + 208 + 156) x 0.75 = 481
     - 59%
   * - M7 over a south lane
     - 2 x 272 lane output wires (its own and the north lane's), M7 straps
     - 86 um / 0.064 x 0.75 = 1,007
     - 54%, about 65% with straps

An 8 um north channel (374 tracks) was enough for 13 to 16 chains a lane.
With 20 chains a lane has 40 scan wires, and the 330 wires would load an 8 um
channel to 88%, so the north channel is 10 um. Every channel is planned
under 80% of its usable tracks at global route. A channel that overflows is
cured by moving wires, never by widening a plain channel past 10 um.

Every lane pin sits on the bus edge, about 577 signal pins on 86 um, which is
one pin every 0.15 um on average, so they are placed on more than one
layer.

Pins
~~~~

The south edge carries 617 pins. From west to east they are ``h_axis``
beside the SRAM, then ``m_axis`` beside the output stage, then ``s_axis``
centred under the centre vertical channel, where the input bus turns north.
Each interface keeps its bits in the fabric port's order, ascending from west
to east. The west edge carries ``clk`` at the spine's height, the resets,
``ctl_clk_en``, AXI4-Lite, ``irq`` and the 345 scan pins, whose wiring runs up
the west column into the north channel. The exact order and position of every
pin are generated into ``flow/fbc_top/pin_order.txt`` and frozen with the
outline.

Routing by level
~~~~~~~~~~~~~~~~

Lanes route signals on M1 to M6 and have their power pins on M6. The top
routes signals to M7, so M7 over both rows belongs to the top, and M8 and M9
carry power only. The lane's abstract blocks M1 to M5 whole and leaves M6 to
an obstruction that the top draws over each lane. Both close M6 to the top's
router equally, but the global router halves the capacity of the layer above
a block's own top obstruction, and with M6 in the abstract it read four M7
tracks a gcell over the lanes instead of nine (run T7).

Routes follow the data. The input bus leaves the distributor, rises through
the centre channel and runs along the spine on M4 and M6, where every lane
taps it. Lane outputs leave the bus edge and run south on M7, over the south
row, to the merge stages in the strip, and the chain's bus runs in the gather
channel. Lane scan and ``cfg_`` run east in the north channel and drop on M7
over the north row to the spine.

The clock enters on the west edge at the spine's height. The lanes take it
from a trunk of their own along the spine: a buffer at the pin, one halfway
to the centre, one at the centre, one between each pair of columns and one at
each column, which drives the column's two lanes. The top's registers take it
from a tree built by the tool with the lanes' and the SRAM's clock pins off
the net, and the SRAM's clock pin then goes on the leaf nearest to it. The
register tree is delayed at its root until the top's registers arrive with the
lanes' flops, one lane insertion delay (267 ps at SS, from the lane's own
clock report) after the lanes' clock pins. The control clock gate sits on the
register tree, balanced so that the control registers arrive with the core
registers they exchange data with. Both balances are made at SS with that
corner alone loaded, because with a second corner in the session the
generated ``ctl_clk`` takes the slow corner's latency at the fast one too.

Merge placement
~~~~~~~~~~~~~~~

Each merge stage is its own registers (549 at most, 200 um2) and the logic
that feeds only them, back to the registers, ports and lane pins before it
(about 1,800 gates, 147 um2), so a stage takes about 350 um2. The strip has
37 rows (9.99 um) over the whole die.

Stages 0 and 1 stand in the strip where the whole placement puts them,
beside the output pins under columns 0 and 1. Stages 2 and 3 are placed
again after it, each inside a fence over the full height of the strip
under its own column, at a density of 0.55, with everything else held. The
fence of stage 2 starts 4 um east of the last pixel input pin. Left to the
whole placement, both stages sat over the pixel input pins, where the
distributor's 260 registers, their input buffers and about 520 hold buffers
already fill the strip. East of the centre column, 16 x 7.5 um held 653
cells at 88%, and 97% of the detailed route's markers were there after
eight rounds (run T8, placement D). With the two fences that zone holds
46%. Fencing every stage into the upper 21 rows under its column (run T7)
filled the strip under column 0 to 100% instead.

The wires follow the stage. A column's two lanes send 2 x 272 output wires
down on M7 over the south lane, 42% of its 1,300 M7 tracks after the straps
(93.3 um at 0.064 um, less the 0.544 um straps every 5.4 um). The chain's
bus of about 270 wires runs west through the strip and the gather channel
on M4 and M6, which give 2 x 10 um of 0.048 and 0.064 um tracks, about 360
tracks a channel, and the column drops cross the gather channel on M5 and
M7. On the global route of run T7 no gcell of the strip or the gather
channel was over capacity.

SRAM placement
~~~~~~~~~~~~~~

All 75 signal pins of ``fakeram7_256x32`` (8.36 x 42 um) lie on M4 along one
42 um edge, from ``rd_out`` at the bottom to ``clk`` at the top, and cannot
be reached when the macro is turned through 90 degrees. It stands upright and
mirrored (MY), flush with the west core edge, with its pins facing east into
6 um of standard-cell rows. Those rows hold the FIFO's SRAM-side registers and
the hold buffers that the SRAM inputs need.

Power
-----

Each lane has M1 and M2 rails and M5 and M6 straps, and its M6 straps are its
power pins. The top adds M7 straps across the lanes, joined to wide M8 and M9
straps that carry power only.

Power enters through a 50 um bump array over the whole block, VDD and VSS in
a checkerboard, so each rail's bumps are 100 um apart along a row. The array
is centred on the die, and chip integration places the block so that it lands
on the chip's bump grid. On the estimated 376 x 188 um die that is 8 columns
by 4 rows, 16 bumps a rail. The drop analysis feeds each bump on the M9
straps under its pad, taken as 16 um across.

Static drop must stay at or below 3% per rail at 1.25 times the power-virus
power. Drop is linear in current, so that is 3 / 1.25 = 2.4% at the virus
power itself, which is where sign-off measures it. The inside of a lane gets
0.3% and the top (bumps to lane pins) 2.1%, and the locked limits hold these
figures. The SRAM is counted at 4 mW at least: its Liberty power (3.0 mW at
the core clock) plus the locked ``macro_mw`` of 1.05 mW, 4.05 mW in both the
sign-off and the project's drop analysis.

At an estimated 1.6 W/mm2 the block draws about 113 mW at virus power. A
checkerboard gives each bump twice the area of a grid with every rail's bumps
50 um apart, so the stock M8 and M9 mesh would leave the top's share too
small. M8 and M9 are therefore sized by a static drop estimate on
the first floorplan, before the outline freezes. Hot spots found later are
cleared by added straps and vias and by spreading clock buffers, with setup
and hold kept closed on the same database.

The top's grid is the lane's rails and M5 and M6 straps, M7 pairs of
0.544 um every 10.8 um, M8 of 2 um every 6 um and M9 of 4 um every 10 um,
with 1 um between the rails on M8 and M9. The M5 pairs of 0.12 um stand
3.0 um apart, closer than in the lane (4.32 um). The top's hot spots are short
rows of strong buffers: the input bus repeaters in the spine and the pixel
input buffers in the strip. There the 18 nm rails (28 ohm/um for M1 and M2
together) and the M2 to M5 via stack took three quarters of the drop on run
T6's database, and only a shorter rail run between stacks reduces it. On
T6's cells at 1.25 times virus power the own check read 3.137% on VDD and
3.327% on VSS with M5 every 5.4 um, and 1.807% and 2.166% with the grid
above, against the top's 2.625%. The denser M5 takes about 6% more of the
M5 tracks in the spine and the strip, and no M6 or M7 track.

Timing budgets
--------------

Usable period
~~~~~~~~~~~~~

At SS the period is 943 ps. Setup uncertainty takes 28 ps, leaving 915 ps.
OCV is 5% on cells and nets, late on the data and launch clock and early on
the capture clock. On a path of about 820 ps the data derate costs about
40 ps, and on about 500 ps of clock path that launch and capture do not share
the clock derate costs about 50 ps more. About 825 ps are left for
clock-to-Q, logic and setup, roughly 25 gate levels a stage. Both loops in
the lane (the hash table's read, bypass and update, and the run extension)
must fit under 800 ps, and they are checked at the first placement.

Across the lane boundary
~~~~~~~~~~~~~~~~~~~~~~~~

Every lane output comes from a register, and every lane input reaches its
first register through no more than an enable or reset multiplexer (the tile
buffer takes ``in_data`` directly). Those registers are on port paths, where
sign-off holds the clock arrival within 30 ps of the mean, so the lane's tree
must be balanced across all of them. Because ``rst_n`` reaches every register
of the lane, that means the whole lane.

We split every path across the lane boundary at the lane pin. The top's tree
reaches the lane's registers at the same mean arrival as its own, so the two
shares of a path add up to the 943 ps period. The top's share is 400 ps from
its register through about 270 um of repeated wire to a lane input pin, and
350 ps from a lane output pin through about 170 um of M7 to the capture
register in the strip. The lane gets the rest, and its own uncertainty and
derate come out of that.

.. list-table::
   :header-rows: 1

   * - lane ports
     - path
     - top's share
     - lane's share
     - lane SDC delay
   * - ``in_data``, ``in_valid``, ``in_last``, ``in_user``, ``rst_n``,
       ``cfg_force_raw``, ``cfg_literal_only``, ``out_ready``
     - top register to lane pin, then lane pin to lane input flop
     - 400 ps
     - 943 - 400 = 543 ps
     - input 400 ps
   * - ``in_ready``, ``out_data``, ``out_valid``, ``out_last``,
       ``out_size``, ``out_raw``, ``out_user``
     - lane output flop to lane pin, then lane pin to top register
     - 350 ps
     - 943 - 350 = 593 ps
     - output 350 ps

The lane's SDC gives these as input and output delays counted from the mean
clock arrival, with minimum delays of 0 as at the top. In shift mode every
lane port has 3.0 ns, as at the top. The lane needs only a port buffer and a
flop on each side, about 80 to 120 ps, so a whole boundary path comes to
about 500 ps of the 825 ps usable. The rest covers skew between the top's
tree and each lane's own tree, and the difference between timing the top
against the lane's abstract and timing it flat. The flat timing script
reports every boundary path, and a few ps are left for hold inside a lane,
which reads worse flat than alone.

The top's own port budgets are the locked ones: 0.38 ns on core-clock inputs,
0.425 ns on core-clock outputs, 0.95 ns on AXI4-Lite, and both resets bounded
to one core period.

Vt plan
-------

SLVT cells are kept to 32% or less of the cells at each level, counted
separately for the lane and for the top's own cells. Synthesis maps against
every slow-corner library, SLVT included (1,749 SLVT cells, 6.4%, in the
lane's trial netlist), and timing repair and the ECOs may pick any flavour. No
stage swaps cells with slack back to a slower flavour. A project script counts
the share on each level's final netlist and fails above 32%; the lane reads
4.0% and the top 7.2% (run T17).

Verification
------------

The reference model in ``model/`` implements the interface bit for bit and
includes a decoder that takes every coded tile back to its pixels. Its
directed cases include back-to-back tiles whose last pixels would match stale
or cleared entries, a table left over from before reset, frame starts with
older tiles still in the lanes, and a coded tile at exactly 1,024 bits. These
cases are stored under ``tests/cases/`` and replayed in the benches.

Both testbenches are self-checking and written from the interface. Every
coded tile, header beat and register read is checked bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - bench
     - run
     - what it does
   * - ``fbc_top_tb``
     - ``+test=sustained``
     - Offers a tile whenever the block is ready and never stalls either
       output. Prints ``FIGURE pixels_per_cycle`` (goal at least 6.4) and
       gives the sustained activity.
   * - ``fbc_top_tb``
     - ``+test=virus``
     - Under 20,000 cycles. Every lane takes tiles of alternating
       complementary pixels mixed with the shortest matches, with the output
       never stalled.
   * - ``fbc_top_tb``
     - ``+test=stalls``
     - Random stalls on all three streams while noisy and flat tiles
       alternate, long output holds that stop every lane with its next tile
       waiting, and a consumer that takes each header before its data
       (raw tiles from lane 0 included). Checks tile order against headers.
   * - ``fbc_top_tb``
     - ``+test=resets``
     - Each reset alone and both together, in mid-traffic, at the minimum
       length, from a random state. A transfer is offered in every cycle
       around assertion, an access comes in the first cycle after release,
       and AXI4-Lite is used during a core reset. A core reset also comes
       while records are held behind ``h_axis`` with the header prefetch
       buffer's read side on entry 1, followed by header stalls.
   * - ``fbc_top_tb``
     - ``+test=phase``
     - Each core event and each command in both control phases, and an
       event swept across its clear.
   * - ``fbc_top_tb``
     - ``+test=header_stall``
     - Holds ``h_axis_tready`` low until the 256-entry FIFO fills, then
       releases it under full input.
   * - ``fbc_top_tb``
     - ``+test=regs``
     - Every register, reset value, write strobe, unmapped address, a read
       and a write to one register together, ``irq``, and a settings change
       under traffic (each tile coded under one setting).
   * - ``fbc_top_tb``
     - ``+test=malformed``
     - Missing and early ``tlast``, with the event and ``ERROR_COUNT``.
   * - ``fbc_top_tb``
     - ``+test=random +seed=1``
     - Random tiles, frames and handshakes, with frame-start indices.
   * - ``fbc_top_tb``
     - ``+test=cases``
     - Replays the model's directed cases at the ports.
   * - ``fbc_lane_tb``
     - ``+test=sustained``
     - Offers a tile whenever the lane is ready and never stalls its output.
       Prints ``FIGURE tile_interval_cycles`` (goal at most 40).
   * - ``fbc_lane_tb``
     - ``+test=virus``
     - The lane's share of the virus workload. Prints
       ``FIGURE tile_interval_cycles``.
   * - ``fbc_lane_tb``
     - ``+test=stale``
     - Tiles A, B and C back to back, and the first tiles after reset, whose
       pixels would match entries left by an earlier tile.
   * - ``fbc_lane_tb``
     - ``+test=config``
     - ``cfg_force_raw`` and ``cfg_literal_only`` sampled per tile.
   * - ``fbc_lane_tb``
     - ``+test=random +seed=1``
     - Random tiles, input gaps and ``out_ready`` stalls.
   * - ``fbc_lane_tb``
     - ``+test=backpressure``
     - Holds the output across tile ends so that the lane stops with a coded
       tile waiting, with the next tile in the pipeline or arriving during
       the stop.
   * - ``fbc_lane_tb``
     - ``+test=reset``
     - ``rst_n`` in mid-tile, then traffic.
   * - ``fbc_lane_tb``
     - ``+test=cases``
     - Replays the model's directed cases at the lane's ports.

Only the sustained and virus runs print ``tile_interval_cycles``, because
sign-off takes the largest value over every run that prints it, and a run
with gaps would print more than 40. Only ``fbc_top_tb +test=sustained``
prints ``pixels_per_cycle``.

Sign-off draws 30 mutants over all modules, of which the benches must catch
26, and 20 more in control logic, of which they must catch 14. Mutants run
from the first landing whose bench passes, and coverage (90% of lines and
branches) from RTL freeze. Gate-level simulation repeats every run on the
synthesized and final netlists of each level.

Four mutants survive across the default draw and ``--seed 2``, and none can
change an output. In the lane, a stuck enable of the predictor's upper-left
register during a stall cannot matter, because a stall starts only when pixel
31 leaves the last stage, and the pixel then in the predictor is in row 0,
which never uses the median. At the top, bit 6 of the count of tiles inside
the block (for ``STATUS.busy``) is never reached, since at most 42 tiles fit
inside. An inverted bit of the hash only renames buckets. The reset of a
lane's read-valid register is redundant, since its inputs are reset within
two cycles of a reset that lasts at least 8.

Power is taken at both levels from ``+test=virus``, and the sustained run
gives the figure that the virus must beat by 1.3 times. The drop maps at 1.25
times virus power, per rail, are made before and after any hot-spot fix.

The project's own scripts cover what sign-off does not measure. They run a
shift simulation through every chain, a four-state simulation in which no
control output is unknown after reset, flat timing across both levels, the
SLVT count at each level, and a check of the placed design and the flow's
settings against this floorplan (utilization, keep-outs, pin sides, SRAM
orientation and rows, chains, routing layers).

Main sizes
----------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - placed cells
     - about 216,000
     - 8 x 25,000 + 16,000
   * - throughput
     - 6.4 pixels a cycle
     - 8 lanes x 32 pixels / 40 cycles
   * - output load, all raw
     - 80%
     - 32 beats every 40 cycles
   * - usable period
     - about 825 ps
     - 943 - 28 ps, less about 90 ps of derate
   * - lane
     - 86 x 72.9 um (estimate)
     - 3,620 um2 at 58%
   * - strip
     - 11.9 um (estimate)
     - 2,370 um2 at 54%, 360 um wide
   * - die
     - 376 x 188 um (estimate)
     - see Outline
   * - south-edge pins
     - 617
     - 260 ``s_axis`` + 291 ``m_axis`` + 66 ``h_axis``
   * - west-edge pins
     - 456
     - 344 scan + ``scan_en`` + 106 AXI4-Lite + ``irq`` + 4 clock, reset
       and phase
   * - scan ports
     - 172 in, 172 out
     - 8 x 20 + 12
   * - drop at virus power
     - 2.4%
     - 3% / 1.25, split 0.3% lane and 2.1% top

Figures from the first synthesis
--------------------------------

The first synthesis replaced the estimates above. The lane came out 22% over
its planned 25,000 cells at a depth of 32, so ``WINDOW_DEPTH`` was set to 16,
the legal depth nearest 25,000 cells. No function was cut, and the planned
size of a lane is now the measured one. The top's own logic came out under its
estimate. The die follows from the real lane outline.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - measured
     - run
   * - lane cells at depth 32
     - 25,000
     - 30,510
     - L1
   * - lane cells at depth 16
     - 25,000
     - 27,203 (29,063 placed and routed)
     - L2, L3
   * - lane flops
     - 5,000
     - 6,281
     - L2
   * - lane cell area
     - 3,620 um2
     - 4,167 um2 with scan flops, 4,488 um2 routed
     - L2, L3
   * - lane outline
     - 86 x 72.9 um
     - 93.312 x 78.840 um (1.18:1)
     - L2
   * - top cells, own logic
     - 16,000
     - 13,292
     - T1
   * - top flops, own logic
     - 3,400
     - 3,404
     - T1
   * - top cell area, own logic
     - 2,370 um2
     - 1,829 um2
     - T1
   * - die
     - 376 x 188 um
     - 405.216 x 194.130 um (2.09:1), then 405.216 x 198.180 um (2.04:1)
       with the north channel at 10 um and the strip sized for scan flops
     - T1, T4
   * - strip height
     - 11.9 um
     - 8.10 um (30 rows), then 9.99 um (37 rows)
     - T1, T4
   * - placed cells in all
     - about 216,000
     - about 246,000 (8 x 29,063 + 13,292 before the top's repair)
     - L3, T1
   * - longest chain, lane
     - 250
     - 315
     - L2
   * - SLVT share, lane and top
     - at most 32%
     - 3.9% and 10.6%
     - L3, T1
   * - hash table loop, run extension loop
     - under 800 ps
     - met within the lane's +15 ps setup slack at sign-off
     - L3
