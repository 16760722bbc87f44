Register arrays mapped by word, and the clock balance
=====================================================

Two changes at 7500dc3, each tried alone before the clean ``make signoff`` of run 012.

Register comparison
-------------------

Runs 009 and 010 failed the sign-off check of the final netlist against the RTL:

::

   FAIL rtl registers: 688 of 7024 registers' next states differ from the RTL:
        cmd_format.command_fifo.store[1][0], cmd_format.command_fifo.store[1][10], ... and 683 more
   note: 352 registers of the RTL have no partner: tile_queue.copy_command[34],
         cmd_format.command_fifo.store[2][47], ...
   note: 465 registers of the final netlist have no partner: cmd_format.command_fifo.store[0][100], ...

Diagnosis: the check reads the RTL with ``memory_collect`` and ``memory_map`` (its own Yosys
script in the check's folder), which gives one flop word per array index
(``store[0]`` to ``store[14]``, 50 bits each, in the command FIFO). The flow's synthesis left the
arrays to the generic memory passes, which merged the 15 words of 50 bits into two of 400 and 350
bits (``store[0][0..399]``, ``store[1][0..349]``), so the names no longer pointed at the same
bits. The vote's ``slot_mask`` words kept their names but not their bit order.

Fix: ``flow/synth.tcl`` runs ``proc``, ``flatten``, ``memory_collect`` and ``memory_map`` before
generic synthesis. The synthesized netlist (flow variant ``rtlnames``) then has 15 words of 50
bits in the command FIFO, 34,105 cells against 33,518 and 7,227 flops against 7,231, of the
same cell area to three figures.

Check: ``signoff run --only rtl`` with a copy of the configuration whose database is that
synthesized netlist (read into OpenROAD and linked, no placement), in build/:

::

   PASS  rtl          7 of 7 items passed, 910 s
         note: compared only with scan_en = 0, test_mode = 0
         note: not a full proof: 133 of 23697 compare points rest on 20000 random cycles
               (pixel_in.width_tiles[0], pixel_in.width_tiles[1], prev_compare.prefetch_width_tiles[0] and 130 more)

Clock balance
-------------

Registers of ``clk`` on the routed layout of run 010, slow corner, extracted, grouped by tap
(read with a session of the project's, not committed):

::

   tap           registers   earliest  mean   latest (ps)
   north-west    2,625       337       373    441
   south-west    3,084       324       347    382
   south-east    1,333       297       351    367
   (SRAM access gates' own sinks are macros and are not counted)

The 126 registers later than 400 ps sit under three clock-gate copies (``_55750__copy17``,
``_55750__copy18``, ``_55759__copy7``) and seven north-west leaf buffers; the 94 earlier than
320 ps are ungated registers that the south-east tree hangs straight on its last level of
``BUFx24`` buffers, a gate delay ahead of the gated registers beside them.

``flow/clock_balance.tcl`` (specification, Clock structure) runs after the tree builder and once
in the ECO stage. Tried on copies of run 009's tree database (placement parasitics) and of run
010's final layout (extracted, one pass, without legalization or rerouting):

::

   run 009 tree, placement:  from the tree builder: earliest 305.7, median 353.6, latest 396.9, skew 91.1 ps
                             after pass 2 (2 gate copies one level higher, 12 buffers): earliest 325.7, latest 379.8, skew 54.1 ps
   run 010 final, extracted: 18 drivers one level higher, 14 buffers; latest 441.0 to 385.4 ps
                             (new nets without parasitics, so an estimate)

The tree step of run 012 printed:

::

   CLOCK BALANCE clk from the tree builder: 7227 registers, earliest 309.2, median 350.3, latest 377.8, skew 68.6 ps
   CLOCK BALANCE clk after pass 1 (0 drivers one level higher, 14 buffers): earliest 320.9, median 350.2, latest 377.8, skew 56.9 ps
