Clean make signoff with the ECO stage
=====================================

``make signoff`` in a fresh clone of main with an empty home folder, as one command, with the flow
pinned to 14 threads (``FLOW_CPUS=0-13 FLOW_THREADS=14 SIGNOFF_CORES=14``).

First try (7500dc3), stopped at global route
--------------------------------------------

Synthesis with the register arrays mapped by word (run 011), placement and the tree with the
clock balance ran, on 8 threads. The tree step printed:

::

   CLOCK BALANCE clk from the tree builder: 7227 registers, earliest 309.2, median 350.3, latest 377.8, skew 68.6 ps
   CLOCK BALANCE clk after pass 1 (0 drivers one level higher, 14 buffers): 7227 registers, earliest 320.9, median 350.2, latest 377.8, skew 56.9 ps

Global route's repair took setup from -80.8 ps to +5.7 ps and put in 1,631 hold buffers for 948
endpoints, mostly SRAM data and address pins. Its legalization then stopped:

::

   Total Placement Failures:         50
   [INFO DPL-0034] Detailed placement failed on the following 50 instances:
   [INFO DPL-0035]  hold10130
   [INFO DPL-0035]  input283
   ...
   [ERROR DPL-0036] Detailed placement failed.

Diagnosis: the instances are ``input*`` port buffers of the north edge's ``s_prev_*`` ports and
hold buffers on those paths, at x = 21 to 24 um, y = 258 to 261 um, in the channel between the
two previous-hash macros (x = 18 to 30 um), which placement had filled to about 74% at its top.
The legalizer's default window (500 sites, 100 rows, about 27 um each way) reaches no free site
from there.

Fix (5d4aff6): the stage's own calls of ``detailed_placement`` get a 100 um window each way
(``flow/global_route.tcl`` wraps the command for that stage), and so does the ECO stage's
legalization.
