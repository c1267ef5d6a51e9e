Top run R29: the top by make on B25's routed views (not finished)
==================================================================

R29 is the top as ``make LEVEL=itc_top gds`` builds it, from the RTL on the views
that ``make signoff_bank_build`` wrote from B25's final database, at commit 75688c8,
8 threads, on a new machine, beside B25's sign-off and the bank's probes. It differs
from R28, whose floorplan, tree and routing took the views of the bank's tree stage.
Every SRAM path rests on the typical-only views, so the slack figures are estimates.

.. code-block:: text

   stage times (s): synthesis 35, floorplan 13, grid 14, global placement 1,250,
   scan 13, placement 477, tree 828, hold repair 1,327, shift hold 233,
   global routing 1,818

* Tree: a trunk of 14 repeaters and 21 delay buffers at the bank pins. After the tree
  and hold repair, setup -12.1 ps at SS (TNS -32.1 ps) and hold +18.8 ps at SS and
  +5.3 ps at FF in func and bist; shift hold +29.6 ps and +15.1 ps; 10,401 hold cells
  (R28 on the tree views: -58.8 ps, +18.0 ps, 9,971).
* Global routing: no overflow before or after repair; 10,683 hold cells. On the
  global routes setup misses by 252.3 ps at SS (TNS -39,917.9 ps) on
  ``u_regs.rt_up`` to ``u_regs.u_file.counter[3][26]``, a path through three hold
  buffers of 84 ps each, and hold by 23.4 ps at SS and 22.5 ps at FF, on
  ``l2_ret_data[101]`` to ``u_miss_seq.ret_data[101]`` at SS (R28: -168.2, -13.0,
  -21.0).

* Detailed routing: the router ended at its limit of 10 iterations in 124.5 minutes,
  up to 27.7 GB, with 1 marker (R28: 0 after 6 iterations):

  .. code-block:: text

     29915 6603 4971 312 15 2 2 1 1 1 1
     violation type: Metal Spacing
       srcs: obstruction: (30 times) net:net30705
       bbox = (346.7390, 203.4240) - (346.8000, 203.4480) on Layer M4

* The ECO started on this routing and was stopped at the hand-in, in its first
  minutes, so R29 has no ECO, final database or sign-off in this record. The next
  run of ``make LEVEL=itc_top gds`` starts again from the ECO if the build folder
  is kept.

The layout picture of R29's routing stage is ``runs/itc_top_r29_route.png``.
