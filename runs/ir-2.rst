Run ir-2: IR maps of the eight tile instances on the routed top
===============================================================

``make ir-maps`` on layout top-r5 (commit bb8405f, the routed and filled top) and the routed tile of run tile-s2. The top's own cells draw the power of run top-s6 (15.680 mW over the workload's busiest window, from its instance report), and each tile copy the 9.361 mW of the tile's own run tile-s2, which is how run top-s6 counts the copies too. All of it is scaled to 1.25 times, at 0.7 V. Every bump is a source over its pad on M9. The top grid's drop at each instance's supply pins is added to the routed tile's own map, placed by the instance's orientation.

.. code-block:: text

   instance  orient  VDD top  VDD tile  VDD %  VSS top  VSS tile  VSS %  verdict
   u_tile0   MX         4.33      2.53   0.98     7.04      2.63   1.38  PASS
   u_tile1   MX         3.18      2.53   0.82     3.96      2.63   0.94  PASS
   u_tile2   MX         2.60      2.53   0.73    10.09      2.63   1.82  PASS
   u_tile3   R0         2.65      2.53   0.74     9.03      2.63   1.67  PASS
   u_tile4   R0         3.23      2.53   0.82     3.53      2.63   0.88  PASS
   u_tile5   R0         4.33      2.53   0.98     3.58      2.63   0.89  PASS
   u_tile6   R0         3.71      2.53   0.89     2.85      2.63   0.78  PASS
   u_tile7   R0         8.94      2.53   1.64     2.88      2.63   0.79  PASS
   top cells, top grid only: VDD 20.56 mV, VSS 11.40 mV
   worst instance: u_tile2 on VSS, 12.71 mV (1.82%) at (37.04, 282.96) um, cell clkbuf_leaf_24_clk
   IR maps: PASS, 0 of 16 rails over 3%

All 16 tile rails pass the specification's 3% (21.0 mV). The faulty copy, a tile with its VDD pins cut over its southern half, failed exactly the eight VDD rails first. The top's own cells see up to 20.56 mV on VDD from the top grid alone (2.94%), close to the limit; that figure is the grid's worst node under the top's cells, not a tile rail, and the maps give it no verdict. The top analysis gives one voltage per tile supply pin, so any spread of the top grid's drop across a tile is not in the maps. The first try of this run stopped with "no power of u_tile0 ...", since the top's run lists only its own cells; the script now takes the copies as that run does.
