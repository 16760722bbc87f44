Long tree nets split after the tree (tried and dropped), and the final report's fault
=====================================================================================

Run 014's latest ``clk`` registers hang on tree nets that cross a macro column. On the extracted
base layout of run 014 (one corner loaded, SS) the arrivals split as follows:

::

   registers  p0 321  p1 336  p5 348  p25 360  p50 366  p75 374  p95 393  p99 417  p100 463 ps
   gated 4,999 (mean 368.4), on leaf buffers 2,228 (mean 367.7)

So the tree builder balances gated against ungated registers well on average, and the skew comes
from two tails of about 70 registers each. The late tail sits below four leaf buffers of the
north-west tap (``clkbuf_leaf_21`` to ``_24``) in the channels at x = 120 and 168 um. Their parent
``clknet_2_1_0_clock_tap_north_west_out_regs`` (a BUFx12f at (70, 187)) drives ten loads up to
104 um away across the scroll and tag macro columns:

::

   clkbuf_2_1_0_clock_tap_north_west_out_regs  BUFx12f  in 283.8  slew  36.7  at (70.4, 187.4)
   clkbuf_leaf_22_clock_tap_north_west_out_regs BUFx8   in 394.4  slew 253.9  at (168.2, 192.8)
   tile_cache.write_tag[17]                    SDFHx1   in 445.9

Trial
-----

From run 014's placement (``3_place.odb``) with the flow of 91a3c16, in a clone, a pass after the
tree moved every load of a tree net lying more than 55 um from its driver onto a new BUFx12f
placed amid its group (25 buffers), ahead of the clock balance. The tree step, hold, global and
detailed route (0 markers) and extraction then ran as in ``make``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``clk`` at SS, base layout, extracted
     - run 014
     - trial
   * - p50
     - 366 ps
     - 350 ps
   * - p1 to p99
     - 336 to 417 ps (81)
     - 329 to 396 ps (67)
   * - earliest, latest, skew (``check_clock.tcl``)
     - 320.6, 462.5, 141.9 ps
     - 316.6, 487.1, 170.5 ps
   * - hold buffers after the tree step
     - 5,412
     - 5,290

The body of the distribution moved as intended, but the skew grew. The new latest registers
(17, up to 487.1 ps) sit below one gate copy (``_57023__copy11``) that ``clkbuf_leaf_36`` of the
tap's gate tree, a BUFx8 in the channel at x = 116 um, drives across a scroll macro column at
224 ps of slew, together with four other gate copies. The tree builder clusters clock-gate sinks
apart from registers, and that cluster spans 45 um, below the split distance. In the tree step
the balance pass also hung 24 drivers one level higher, onto the new buffers' nets, and made them
long again.

A second trial clustered the gate sinks like the registers (``-macro_clustering_size 4
-macro_clustering_max_diameter 20``). Its tree step read a latest arrival of 542.1 ps at placement
and 574.0 ps after the balance, which hung 32 drivers one level higher; 26 gate copies ended on
one wire buffer's net. It was stopped before global routing.

Neither change is kept. What the trials show for the next floorplan: the leaf nets of the gate
tree need the same spread limit as the register leaves, and the balance pass should stop hanging
drivers one level higher (both trials, and run 015, made nets long that way), keeping only its
delay buffers ahead of early registers.

Final report fault
------------------

The trial's ``do-finish`` ended in a segmentation fault in the final report's post hook
(``flow/final_report.tcl``), which sourced the stage report in the stock report's session. Since
9917aec the stage report loads the design and reads the constraints again on the final tree. Run
in a session of its own, the same report wrote ``6_final_summary.txt`` on that layout. ``make
finish`` and ``flow-step STEP=finish`` now run it that way (bca596e); the clean ``make signoff`` of
91a3c16 would have stopped at ``make finish``.

Not checked: the trials ran no ECO stage and no sign-off; the two-corner summary above reads
-38.2 ps of setup at SS, which the ECO stage normally mends.
