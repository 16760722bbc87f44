Kokomo-TENC tile encoder integration notes
==========================================

The chip sees ``tenc`` as one hard block of 250.128 x 270.0 um (core 245.808 x 265.68 um inside
a 2.16 um margin). It uses M1 to M7 only and holds 16 fakeram macros, none of them visible at
the boundary. Its 499 signal pins sit on all four edges, with the clock entering at the
southwest corner. VDD and VSS are taken from the chip grid at M7 points on a 50 um array. The
design behind the block is in the specification, and its port behaviour in the interface
specification.

The block is not signed off (Open items). The views below are built from the final layout:
the main run's routed database after the ECO stage (``make eco``). Figures are those of run 027,
``make signoff`` from a clean checkout, unless another run is named.

Hand-off views
--------------

``make handoff`` writes the views of the final layout to ``build/handoff``, once ``make finish``
and ``make eco`` have built it.
``make signoff`` builds it all from a clean checkout, kit included, and then runs the sign-off
command and the project's own checks. Nothing in ``build/`` is committed.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - contents
   * - ``tenc.gds``
     - final layout, written with the cut kit's layer map, so it holds no layer above M7
   * - ``tenc.lef``
     - abstract LEF of the final layout, occupied layers bloated, from a session at the
       typical corner
   * - ``tenc_slow.lib``, ``tenc_typical.lib``, ``tenc_fast.lib``
     - timing models of the block in functional mode, one session per corner, with the
       extracted parasitics and the propagated tree
   * - ``tenc.v``
     - final netlist, scan chains stitched
   * - ``tenc.spef``
     - extracted parasitics. ASAP7 has one set of extraction rules, so one SPEF serves every
       corner.
   * - ``tenc_func.sdc``, ``tenc_shift.sdc``
     - each mode's constraints as written on the built tree at the slow corner
   * - ``tenc_pin_order.csv``
     - the pin order table (Pins)
   * - ``tenc_scan_chains.txt``
     - the order of every scan chain after the clock tree
   * - ``tenc_macro_power.csv``
     - the power figure of each macro type that the IR analysis counts at full access (Power)

Notes on the views:

- Each Liberty file is written in a session that loads only its own corner's libraries. With
  several corners loaded, a fast view took the slow corner's clock to output.
- The models are written with zero clock source latency, so the block's own insertion delay is
  inside every arc.
- ``set_driving_cell`` is left out of the written SDC and the models, because the timing model
  would count the driver into every arc from a port. The chip supplies its own drivers.
- The chains are reordered by clock net after the tree, so the scan chain listing must come from
  the same build as the netlist.

Cut kit
-------

The set-up script rebuilds the ASAP7 kit cut to M1-M7 from the installed platform.

::

   make kit

It runs ``scripts/make_kit.py``, which reads ``$FLOW_HOME/platforms/asap7`` (``/opt/orfs/flow``
by default) and writes ``build/kit/asap7``, and then ``scripts/check_kit.py`` on the result. The
two can also be run alone with ``--source`` and ``--dest``, or ``--installed`` and ``--cut``.

- Removed: M8, M9, V7, V8 and the vias that use them, from the technology LEF, the RC and track
  scripts, the extraction rules, the OpenLane settings and the KLayout layer map and layer
  properties.
- Unchanged: every other file and every other line, which the check compares with the installed
  kit. It fails on any file that differs otherwise and on any layer left above M7.

The flow, the sign-off configuration and the GDS layer check all use this kit.

Pins
----

Every port has a fixed place in the pin order table, ``flow/pin_order.csv`` (handed off as
``tenc_pin_order.csv``). The order counts from south to north on the west and east edges and
from west to east on the north and south edges. West and east pins are on M4, north and south
pins on M5. Their coordinates follow the macro plan (specification, section Pins) and are in
the abstract LEF.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - edge
     - order
     - ports
   * - west
     - 0-63
     - ``s_pix_tdata[0]`` to ``s_pix_tdata[63]``
   * -
     - 64-70
     - ``s_pix_tvalid``, ``s_pix_tready``, ``s_pix_tlast``, ``s_pix_tuser[0:1]``,
       ``s_pix_tdest[0:1]``
   * -
     - 71-134
     - ``s_pix_tdata[64]`` to ``s_pix_tdata[127]``
   * - north
     - 0-31
     - ``s_prev_tdata[0]`` to ``s_prev_tdata[31]``
   * -
     - 32-37
     - ``s_prev_tvalid``, ``s_prev_tready``, ``s_prev_tuser[0:1]``, ``s_prev_tdest[0:1]``
   * -
     - 38-69
     - ``s_prev_tdata[32]`` to ``s_prev_tdata[63]``
   * -
     - 70-101
     - ``m_hash_tdata[0]`` to ``m_hash_tdata[31]``
   * -
     - 102-107
     - ``m_hash_tvalid``, ``m_hash_tready``, ``m_hash_tuser[0:1]``, ``m_hash_tdest[0:1]``
   * -
     - 108-139
     - ``m_hash_tdata[32]`` to ``m_hash_tdata[63]``
   * - east
     - 0-31
     - ``m_cmd_tdata[0]`` to ``m_cmd_tdata[31]``
   * -
     - 32-33
     - ``m_cmd_tvalid``, ``m_cmd_tready``
   * -
     - 34-65
     - ``m_cmd_tdata[32]`` to ``m_cmd_tdata[63]``
   * - south
     - 0-2
     - ``clk``, ``rst_n``, ``s_axil_aresetn``
   * -
     - 3-15
     - ``s_axil_awaddr[0:7]``, ``s_axil_awprot[0:2]``, ``s_axil_awvalid``, ``s_axil_awready``
   * -
     - 16-53
     - ``s_axil_wdata[0:31]``, ``s_axil_wstrb[0:3]``, ``s_axil_wvalid``, ``s_axil_wready``
   * -
     - 54-57
     - ``s_axil_bresp[0:1]``, ``s_axil_bvalid``, ``s_axil_bready``
   * -
     - 58-70
     - ``s_axil_araddr[0:7]``, ``s_axil_arprot[0:2]``, ``s_axil_arvalid``, ``s_axil_arready``
   * -
     - 71-106
     - ``s_axil_rdata[0:31]``, ``s_axil_rresp[0:1]``, ``s_axil_rvalid``, ``s_axil_rready``
   * -
     - 107-109
     - ``reg_clk_phase``, ``test_mode``, ``scan_en``
   * -
     - 110-157
     - ``scan_in[k]`` at 110 + 2k and ``scan_out[k]`` at 111 + 2k, k = 0 to 23

The scroll index's row words widen ``s_prev_tuser`` and ``m_hash_tuser`` to two bits each
(Hash streams), so the north edge has 140 pins. The layouts of runs 013 to 016 have the first
index and 138 pins there.

``clk`` and ``rst_n`` are placed apart from the rest of the south edge, ``clk`` 1 um inside the
core's west end and ``rst_n`` four tracks east of it, where the chip's clock controller sits.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - signal
     - at the boundary
   * - ``clk``
     - core clock, 943 ps in functional mode and 10 ns in scan shift. The root buffer sits at
       the pin. Insertion target 350 ps at the slow corner, skew 80 ps. Run 027's final layout,
       from the pin to every sink, registers and the macros' clock pins alike (``make
       check-clock``): 262.9 to 336.7 ps at SS, 217.7 to 279.7 ps at TT and 194.6 to 252.2 ps
       at FF, so 73.8, 62.0 and 57.6 ps of skew. For the chip's clock balance take the
       insertion from the Liberty views, which carry the block's own tree inside every arc.
   * - ``clk_reg``
     - not a port. ``clk`` divided by two inside the block, the AXI4-Lite port's clock, with an
       insertion target of 420 ps; 339.7 to 361.4 ps at SS, 280.0 to 302.5 ps at TT and 249.5
       to 273.5 ps at FF. The card's AXI4-Lite master runs on the register clock and
       finds its rising edges from ``reg_clk_phase``, a registered output that is 1 in the core
       cycle whose closing edge is a register-clock rising edge. In the handed-off SDC it is a
       generated clock at the clock gate's output.
   * - ``rst_n``
     - core reset, active low, asynchronous at the pin, at least 8 ``clk`` cycles
   * - ``s_axil_aresetn``
     - register reset, active low, asynchronous at the pin, at least 16 ``clk`` cycles
   * - ``test_mode``, ``scan_en``
     - 0 and 0 in functional mode. In scan test ``test_mode`` is 1, so both domains shift on
       ``clk``, and ``scan_en`` is 1 while shifting.

- Both resets go through two-flop synchronizers on ``clk``. The constraints bound each reset
  from its pin by one core period (943 ps) and check no hold on it.
- While ``rst_n`` alone is asserted the register clock stops (``reg_clk_phase`` = 0). While
  ``s_axil_aresetn`` is asserted the register clock runs at the core rate and ``reg_clk_phase``
  is 1 in every cycle, so the master sees a register-clock edge on every core edge.
- After ``rst_n`` the block initializes for the 2,048-cycle cache clear and sends
  ``CACHE_FLUSH`` as its first command. ``s_pix_tready`` and ``s_prev_tready`` stay 0 until
  then. The interface specification, section Resets, gives the exact behaviour of each reset.

Port budgets
~~~~~~~~~~~~

Every port is registered at the boundary. A budget is the external delay that the block
allows, in both directions, from the mean clock arrival at the block's port registers. The
block's constraints assume a ``BUFx2_ASAP7_75t_R`` driver on every input and 10 fF on every
output. In scan shift every port has 3 ns of the 10 ns shift clock.

``test_mode`` and ``scan_en`` are set to 0 by case analysis in functional mode, so they have no
budget there. The scan shift constraints leave them free, so that their paths to every scan
flop's SE pin, every clock gate's test enable and the register clock gate are timed at the
shift clock with the 3 ns of the scan ports, the change of ``scan_en`` between shift and capture
included. In run 027 the shift mode's worst setup slack at SS is +526.9 ps (on ``rst_n``), so
theirs is at least that.

The last two columns are the block's own figures on run 019's final layout in functional mode:
the worst setup slack against the budget at SS, and the worst hold slack at FF, with a hold
requirement of zero external delay (``scripts/port_figures.tcl``, which reads the final layout
with the sign-off command's parasitics of each corner; every corner is in
``runs/019_ports.txt``). An input group's setup slack is what the chip may add to its budget;
a negative hold slack would be what the chip must add to its own minimum delay.

.. list-table::
   :header-rows: 1
   :widths: 30 8 9 13 20 20

   * - ports
     - edge
     - clock
     - budget, in and out
     - setup slack at SS, ps
     - hold slack at FF, ps
   * - ``s_pix_*``
     - west
     - ``clk``
     - 380 ps
     - in +23.7, out +325.3
     - in +19.6, out +77.7
   * - ``s_prev_*``
     - north
     - ``clk``
     - 520 ps
     - in +53.4, out +106.0
     - in +28.6, out +132.9
   * - ``m_hash_*``
     - north
     - ``clk``
     - 470 ps
     - in +20.6, out +166.3
     - in +50.0, out +63.7
   * - ``m_cmd_*``
     - east
     - ``clk``
     - 425 ps
     - in +65.1, out +269.5
     - in +22.4, out +40.6
   * - ``s_axil_*`` (not ``s_axil_aresetn``)
     - south
     - ``clk_reg``
     - 940 ps
     - in +525.3, out +738.0
     - in +16.0, out +52.3
   * - ``reg_clk_phase``, ``scan_in``, ``scan_out``
     - south
     - ``clk``
     - 470 ps
     - in +174.5, out +138.7
     - in +16.2, out +50.4
   * - ``test_mode``, ``scan_en``
     - south
     - ``clk``
     - none (3 ns in scan shift)
     - not timed
     - not timed

Registers
---------

The AXI4-Lite slave (``s_axil_*``) runs on ``clk_reg``, half the core clock, with 32-bit
registers at word addresses from 0x00 to 0x40. The map, fields and reset values are in the
interface specification (section Registers). ``PARAM`` gives ``SCROLL_CANDIDATES`` (8), each
display's ``DISP_GEOM`` is set before its first frame, and ``CTRL.enable`` is sampled at each
frame start. ``STATUS[0]`` (init busy) is 1 through the 2,048-cycle cache clear after a core
reset.

Scan
----

Every flop is a muxed-D scan flop, stitched into 24 chains after placement, ``scan_in[k]`` to
``scan_out[k]`` for k = 0 to 23 on the south edge. Chains hold at most 450 flops by the flow's
rule: the final layout has 8,955 flops in chains of at most 382. The ASAP7
scan flop's output is QN, so every chain inverts between neighbours, and the pattern generator
must follow the chain order that the build writes (``tenc_scan_chains.txt``), since the chains
are reordered by clock net after the tree.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - mode
     - settings
   * - functional (``func``)
     - ``test_mode`` = 0, ``scan_en`` = 0, ``clk`` at 943 ps
   * - scan shift (``shift``)
     - ``test_mode`` = 1, and ``scan_en`` = 1 while shifting, ``clk`` at 10 ns (100 MHz). The
       register clock's gate has ``test_mode`` as its test enable, so both domains shift on
       every edge of ``clk``, and the synthesized clock gates have ``scan_en`` as theirs. The
       constraints leave both ports free and time them at 10 ns (Port budgets).

Each mode has its own constraints (``tenc_func.sdc``, ``tenc_shift.sdc`` in the hand-off
views), and sign-off times both. The register-clock flops have a chain of their own.

Hash streams
------------

The block keeps no frame of hashes itself. A stream engine on the card stores what the block
sends on ``m_hash`` and plays it back on ``s_prev`` for the display's next frame, and the
block's scroll detector and previous-frame compare depend on it. The word formats, both orders
and the block's checks are in the interface specification (section Hashes).

The engine's duties:

- Store every ``m_hash`` word of each display's frame in arrival order, split by ``tuser[1]``
  into a tile area and a row area. A display needs two such frames, the one being played back
  and the one being stored. The largest frame (3840 x 2160) has 32,400 tile words and 8,640 row
  words, 328 KB, so four displays need 2.6 MB.
- Play back, for every accepted pixel frame and for no dropped one, the display's previous
  frame in the ``s_prev`` order, with two read pointers: the row pointer sends the row words of
  rows 0 to min(128, H) - 1, then the tile pointer sends stripe 0's W/16 tile words, then the
  row pointer sends the next min(16, H - 128 - 16sy) rows (none when that is 0 or less), and
  so on stripe by stripe. ``tuser[0]`` goes on the first word, ``tuser[1]`` keeps the word's
  kind, and ``tdest`` is the display.
- For a display's first frame after a core reset, and for a frame after the display's geometry
  has changed, send the new geometry's word count in the ``s_prev`` order, with the right kinds
  and any values. The block treats the frame as fresh, checks only the kinds, and takes the
  words as fast as they come, up to one a cycle.
- After a core reset, restart at a frame boundary. The block drops words until one with
  ``tuser[0]`` = 1.
- Keep the next frame's words ready. Once the current frame's ``s_prev`` words are all in and the
  current frame has passed its row H - 33, the block takes the next frame's first word and its
  row words of rows 0 to 127 before that frame's pixels start, which saves a stall of up to about
  1,000 cycles at the frame start. When the next frame is of the same display as the current
  one, these rows are the first rows of the frame still being stored, and they are already in
  the row area.
- Deliver each stripe's tile words promptly once the block takes them. The block takes them
  when the stripe two before has been looked up in the cache, about one stripe ahead of where
  it needs them, and it stalls the pixel input if they are not in by the lookup of the stripe's
  second row.

Both streams stay well under a word a cycle. ``m_hash`` carries one row word per band row and,
on a stripe's last row, one tile word every four beats, and ``s_prev`` carries the same words
in another order. The block takes the words strictly in order and never skips one, so the
engine can send from plain first-in, first-out buffers behind its two read pointers.

Power
-----

The grid's M7 straps are the block's supply pins. The chip grid must feed each net at M7 points
on a 50 um array, in block coordinates (origin at the die's southwest corner):

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - net
     - x (um)
     - y (um)
   * - VDD
     - 2.8 + 50i, i = 0 to 4
     - 12.5 + 50j, j = 0 to 5
   * - VSS
     - 27.8 + 50i, i = 0 to 4
     - 37.5 + 50j, j = 0 to 4

That is 30 points for VDD and 25 for VSS on the 270 um die. The M7 straps alternate VDD and VSS every 25/13 um from the first VDD
column, so a strap of the right net lies under every point. ``make feed-points`` writes the
points of the placed database (or of ``FEED_ODB``) as sign-off ``[power]`` sources to
``build/fp/feed_points.toml``, and fails if any point has no M7 strap of its net under it
(``scripts/feed_points.tcl``).

The static drop limit is 3% of the 0.7 V supply, 21 mV per rail, measured from these points.
The plan gives the whole of it to this level, so any drop in the chip grid up to the feed
points comes on top.

For IR analysis every macro is counted at full access with the figures below, which stand in
the locked limits (``signoff/tenc.limits.toml``, ``[power]``).

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18

   * - macro
     - count
     - mW each
     - mW
   * - ``fakeram7_2048x39``
     - 4
     - 3.0
     - 12.0
   * - ``fakeram_256x128``
     - 8
     - 3.0
     - 24.0
   * - ``fakeram_256x64``
     - 3
     - 1.5
     - 4.5
   * - ``fakeram7_128x64``
     - 1
     - 1.5
     - 1.5
   * - total
     - 16
     -
     - 42.0

The specification estimates the block at 130 mW, up to 190 mA, with the macros' own clock energy
and the logic added to these figures.

Open items
----------

The block is not signed off. Run 027 (``make signoff`` from a clean checkout) passes sign-off
slack at every corner in both modes (setup +10.3 ps at SS, hold +7.8 ps at FF), electrical,
clocks, routing, DRC, LVS, IR (11.3 mV, 1.61%, at the M7 feed points on the sustained
workload's activity; the chip grid's own drop up to the feed points comes on top), power
(61.8 mW at TT, 46.1 mW of it the macros' estimate), the comparison of the final netlist with
the RTL and the bench on the final netlist. Open, each in ``signoff/pending``:

- A band-stripe whose rows agree loses its copy-rect when one of its rows found its index
  bucket full, about one in 1,000 on random rows (specification, Range). The stream stays
  correct, since tile commands are sent instead.
- The outline starts at 53.5%, not 52%, since the die keeps to the locked ceiling of 67,600 um2
  (specification, section Floorplan).
- The block holds 69,991 standard cells against the plan's about 50,000.

Cache keys with tag 0 and tag 1 alias, a known and accepted weakness that does not break the
stream (specification, section Open points).
