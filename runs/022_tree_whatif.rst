Clock insertion: what the tree's own stages cost (edits of run 022's tree, not built)
=====================================================================================

Run 022's final layout reads ``clk`` at 384.8 ps at SS against 350 (``make check-clock``), as
run 021 did. The miss is not a tail: the 8,765 ``clk`` registers arrive at 354.6 ps on average.
The latest register's clock path on the extracted layout, at SS with the 5% late derate (wire
and cell delay together for each stage):

::

   clk (in)                           10.4   port, BUFx2 driving cell
   clock_root        BUFx24_SL  25.9 + 15.8 wire   to the trunk corner
   clock_trunk_corner BUFx24_SL 31.6 + 17.5 wire   to the centre
   clock_centre_west BUFx24_SL  32.7 + 28.7 wire   to the tap
   clock_tap_north_west BUFx24_SL 35.6 + 0.7
   clkbuf_0_...      BUFx24_SL  27.6 + 12.4        tree builder's root below the tap
   clkbuf_2_1_0_...  BUFx12f_SL 33.1 + 10.7        13 loads, 45 fF
   clkbuf_leaf_38_.. BUFx8_SL   42.4 + 11.7        4 clock gates, 26 fF
   _105875__copy16   ICGx5_L    44.8 + 3.1         18 registers
   tile_cache.check_tag[26]/CLK                    384.8

The pin to the tap takes 198 ps and the tap's tree with its clock gate 186 ps. The tree
builder's root below each tap is driven by the tap buffer beside it (0.7 ps of wire), so one
BUFx24 stage on every path only repeats the one before it, and the clock gates are LVT.

Edits
-----

``runs/022_tree_whatif.tcl`` edits the tree of run 022's tree step (``4_cts.odb``, byte for byte
run 021's) and ``scripts/check_clock.tcl`` measures each edit at the placement estimate, at SS
in the functional mode; ``runs/022_tree_whatif.sh`` runs them and wrote
``runs/022_tree_whatif.txt``. The placement estimate reads about 100 ps more than the extracted
layout (486.3 against 384.8 ps at the latest register), so only its differences count. The swap
of the clock gates changes no net, so it was also measured on the final layout, extracted.

.. list-table:: ``clk`` registers at SS, placement estimate (ps)
   :header-rows: 1

   * - edit
     - mean
     - latest
     - skew
     - SRAM clock lead
   * - tree as built
     - 448.0
     - 486.3
     - 67.1
     - -29.2 to 60.6
   * - A: clock gates SLVT
     - 443.0
     - 478.3
     - 61.9
     - -33.1 to 55.0
   * - B: no tree root below the taps
     - 427.7
     - 456.4
     - 63.0
     - -49.6 to 36.3
   * - A and B
     - 422.7
     - 452.5
     - 64.7
     - -53.5 to 30.7
   * - A, B and no tap buffers (centre drives the tap trees)
     - 437.0
     - 486.0
     - 133.2
     - -90.3 to 3.4
   * - A, B and no SRAM gate buffers at the taps
     - 465.2
     - 527.1
     - 152.6
     - -101.0 to 48.5
   * - A, B and BUFx12f leaves for BUFx8
     - 423.6
     - 464.1
     - 81.0
     - -55.0 to 27.4

On the final layout, extracted, the SLVT clock gates take the latest register from 384.8 to
376.1 ps and the skew from 60.4 to 55.7 ps.

Reading
-------

- Bypassing the tree builder's root below each tap is the one edit that shortens every path:
  29.9 ps off the latest register at the estimate. With SLVT clock gates as well the latest
  register moves 33.8 ps earlier, which would put the extracted layout at about 351 ps, still
  over 350.
- Both edits move the registers and not the SRAMs, whose gates hang on their own tap buffers.
  The SRAM clocks' lead over their launching registers falls by about 25 ps, which costs the
  SRAM read paths setup and gives their input paths hold to repair.
- Every edit that takes a buffer out above the taps, or enlarges the leaves, makes the latest
  register later: the centre buffers or the level above then drive the quadrants' wire.
- The clock gates' SLVT swap alone is a routed-database edit (no new routing), worth 8.7 ps on
  the final layout. It was not applied: it leaves the miss, and it changes the hold that the
  ECO stage closed.

None of these edits was built through routing, and no flow change came of them. The rest of
the miss lies between the pin and the taps (198 ps): three BUFx24 stages and 62 ps of wire from
the corner pin, where the requirements put the clock's entry, to the quadrants' taps. No edit
tried here shortens that part.
