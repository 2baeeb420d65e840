Release 1.6 candidate: commit eef3bdd
=====================================

Release 1.6 keeps the RTL and function of release 1.5. It regains the bench coverage and the mutant tests that release 1.5 lost, halves the hold buffers, moves the intersection pins to the foot of the channel that carries their wires, and gives both levels spare cells for a later metal-only change. The changes came from runs coverage-1, mutants-5, mutants-6, hold-1, route-7 and spares-1:

- The ``saturation`` set drives the slab's distance codes beyond their range with rays outside the interface note's conservative bounds, in the ``exact`` run, and ``make formal`` proves the intake's case default unreachable. The ``ties`` and ``inside`` sets catch the two survivors that release 1.5 drew.
- ``make mutant-proofs`` proves the slab's valid without its pipeline reset the same as the design, and the short stack ordered by position equal to the design under conditions on its pushes.
- Hold repair may use the kit's delay cells, and the top's port budgets count from the register that sign-off picks at FF.
- The intersection pins sit in a 40 um window at the foot of the channel between ``u_tile4`` and ``u_tile5``.
- Each level carries sets of spare cells (8 in the tile, 47 at the top), placed after global placement, tied, and kept from optimization, with their flops on the core clock outside the scan chains.
- The power split counts the bound lane registers with the hit merge again.

One clean clone of commit eef3bdd, with an empty build folder, ran::

    make -k -j 4 signoff SIGNOFF_FLAGS=--record FLOW_CORES=3-8 SIGNOFF_CORES=3-14 CHECK_CORES=0-2

It rebuilt both levels from the RTL to GDS, ran the whole sign-off of the tile (run tile-s11) and then of the top (run top-s14), and the project's own checks, in 4,663 s (1 h 18 min) from 10:56 UTC. Make ended with ``signoff: 20 passed, 1 failed``. The power split stopped on ``spare_0_flop``, whose outputs load nothing and so have no activity in the peak window. Commit 5d6dbaf teaches the split that spare flops are idle and changes nothing else, and ``make power-split`` then passed on the same build. A first run at commit 350aece had been stopped after its hand-off scan description failed on an inverter pair that setup repair put after a lockup latch, which commit eef3bdd mends, so the run above is the second.

The condition for release 1.6, one clean ``make signoff`` at the release commit itself, is therefore not met: the layouts and sign-off runs below come from eef3bdd, and the power split's figures from 5d6dbaf's script on that build. A whole run at 5d6dbaf or later is still to be made.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rtu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``--release``, on the same build, the tile's run on cores 0 to 2 beside the top's sign-off (3,706 s), and the top's after it on cores 3 to 14 (2,867 s). Both judged the record against the figures that this run wrote to ``runs/signoff.csv`` and passed it:

.. code-block:: text

   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Bench
-----

Both sign-off runs ran the grown bench: every run, set, seed and check of release 1.5, and the ``saturation``, ``ties`` and ``inside`` sets in the ``exact`` run, which takes 95,615 cycles at seed 19. The workload still gives 3.241 node tests per cycle.

.. list-table:: Coverage (lines and branches)
   :header-rows: 1

   * - Level
     - Release 1.4
     - Release 1.5
     - Release 1.6
   * - tile
     - 98.55%, 95.93%
     - 98.26%, 94.50%
     - 98.84%, 98.97% (681 of 689, 288 of 291)
   * - top
     - 98.75%, 96.88%
     - 98.59%, 96.11%
     - 99.37%, 99.07% (1,268 of 1,276, 534 of 539)

The top leaves out one point, the intake's case default, which ``make formal`` proves unreachable from reset for every input. The points still not reached are listed in the verification note (section Coverage).

.. list-table:: Mutants caught, with the sign-off's own draw
   :header-rows: 1

   * - Level and draw
     - Release 1.5
     - Release 1.6
   * - tile, general (needs 26)
     - 29 of 30
     - 30 of 30
   * - tile, control (needs 14)
     - 19 of 20
     - 19 of 20
   * - top, general
     - 27 of 30, one more proved equivalent
     - 28 of 30, one more proved equivalent
   * - top, control
     - 19 of 20
     - 19 of 20

The tile's bound lane survivor is caught by the ``ties`` rays and the top's entry maximum survivor by the ``inside`` rays (run mutants-5). Four survive, as before:

- ``rtu_short_stack.sv:102`` (top). ``make mutant-proofs`` proves the stack equal to its mutant under two conditions on its pushes. One of them is proved on the child sort. The other, that a push never goes to a level that holds a valid entry of its slot, is not proved (run mutants-6).
- ``rtu_short_stack.sv:255`` (top). The argument in the verification note holds under conditions that it now states, and it is not proved.
- ``rtu_node_port.sv:80`` (top). It changes an index only while its valid is low, which the interface gives no meaning.
- ``rtu_slab.sv:30`` (tile). The slab's valid is proved the same with resets of the interface's minimum length. The earlier reason was wrong for the payload, which differs at ``node_req_index`` only while ``node_req_valid`` is low, the same class as the node port's survivor.

Hold buffers
------------

The hold buffers were traced path by path in run hold-1. The tile's jump from 291 to 771 port buffers in release 1.5 was mostly a change of class, since the enable multiplexers that the gates replaced had held the repair's buffers in the functional class, and the gated registers did not sit later against the mean than release 1.4's. Moving groups of port registers up the clock tree only moved their buffers to the paths that leave them, so no clock tree change was kept. The fix is in the repair: it may use the kit's delay cells, with the port buffers held. On the release layouts (``make hold-buffers``, power from the sign-off's instance tables):

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.5
     - Release 1.6
   * - tile, count (port paths)
     - 809 (771)
     - 566 (533)
   * - tile, area
     - 69.56 um2
     - 43.27 um2
   * - tile, power
     - 0.145 mW
     - 0.049 mW
   * - top, count (port paths)
     - 3,592 (3,582)
     - 1,823 (1,768)
   * - top, area
     - 301.81 um2
     - 148.34 um2
   * - top, power
     - 0.485 mW
     - 0.147 mW

With the spare flops on the tree, the top's sign-off hold first missed by 13 ps at the node return ports, because the flow's two-corner session counted the port budgets from another register than sign-off's session of the fast corner. The top's flow now names that register (run hold-1).

Routing
-------

The south strip's 183 tracks over the router's adjusted capacity were intersection wires running west under ``u_tile5`` from pins placed west of the channel that they climb (run route-7). With the pins at the channel's foot:

.. code-block:: text

   global route 2 (before detailed routing): 41 tracks over the adjusted capacity, router: all have free tracks.
   router violations after detailed routing: 0
   as detailed routing starts: 41 tracks over the adjusted capacity (global route 2)
   overflow: PASS, no edge over the real capacity and no router violation

Release 1.5 started detailed routing with 221 tracks over, and release 1.4 with 36. The 41 left sit on the band's strap columns, at the notch corner and at the head of the intersection channel, none in the strip. The aim of 36 or fewer is not met. The tile has none.

Spare cells
-----------

Each set holds two NAND2, two NOR2, two inverters, a buffer, an AO22 (the kit has no multiplexer cell), an AO21 and one scan flop of the kind that every register of the design uses, with every input on the set's tie cell and the outputs open. The flops hang on the core clock, off the scan chains. Their registers' resets are synchronous, through logic, so a spare flop takes its reset from the reset net and a spare gate. The sizing is derived in the floorplan note (section Spare cells).

.. list-table:: ``make spares`` on the release layouts
   :header-rows: 1

   * - Level
     - Sets
     - Cells
     - Area
     - Farthest logic cell
     - Nearest set to the register port and hit merge
   * - tile
     - 8
     - 88
     - 9.10 um2
     - 27.1 um
     -
   * - top
     - 47
     - 517
     - 53.45 um2
     - 27.3 um
     - 0.5 um and 1.3 um, their flops 5.7 and 10.2 um from a reset load

Every spare flop reaches ``clk`` through the tree (9 or 10 cells at the top). The tile routes at 57.6% on its release 1.5 outline.

Peak power
----------

Both runs read the power at the TT corner over the bench's peak window, 366.912 to 486.864 ns of the ``workload`` run, as in release 1.5. ``make power-split`` gives the tables below, and the same script on release 1.5's build gives the other column.

.. list-table:: By level (mW)
   :header-rows: 1

   * - Level
     - Release 1.5 (tile-s10, top-s13)
     - Release 1.6 (tile-s11, top-s14)
     - Change
   * - each tile
     - 9.297
     - 9.326
     - +0.3%
   * - eight tiles
     - 74.377
     - 74.606
     - +0.3%
   * - top's own cells
     - 13.605
     - 13.358
     - -1.8%
   * - unit
     - 87.982
     - 87.965
     - -0.02%

.. list-table:: By group (mW)
   :header-rows: 1

   * - Group
     - Tile, 1.5
     - Tile, 1.6
     - Top's own, 1.5
     - Top's own, 1.6
   * - clock network
     - 1.955
     - 2.061
     - 2.087
     - 2.390
   * - clock gates
     - 0.739
     - 0.736
     - 0.017
     - 0.017
   * - registers
     - 2.902
     - 2.910
     - 5.163
     - 5.185
   * - combinational logic
     - 2.862
     - 2.838
     - 1.554
     - 1.404
   * - port and slew buffers
     - 0.220
     - 0.221
     - 1.663
     - 1.286
   * - setup repeaters
     - 0.450
     - 0.488
     - 2.628
     - 2.922
   * - hold buffers
     - 0.145
     - 0.049
     - 0.484
     - 0.147
   * - leakage
     - 0.023
     - 0.023
     - 0.010
     - 0.007
   * - total
     - 9.297
     - 9.326
     - 13.605
     - 13.358

The unit stays within release 1.5's 87.98 mW by 0.02 mW. The hold buffers save 0.10 mW a tile and 0.34 mW at the top. The spare flops and the spare cells' leakage add 0.008 mW a tile and 0.048 mW at the top, and each clock network grew with its spare flops and the new placement. The bound lane registers count with the hit merge again.

Timing
------

.. list-table:: Timing (ps)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - tile sign-off, setup at SS / hold at FF
     - +25.9 / +5.7
     - +27.6 / +10.1
   * - top sign-off, setup at SS / hold at FF
     - +46.7 / +6.4
     - +49.9 / +9.6
   * - flat, setup at SS
     - +25.8
     - +26.8
   * - flat, hold at SS / TT / FF
     - +18.4 / +18.2 / +9.8
     - +17.2 / +19.0 / +10.1
   * - insertion delay at SS / TT / FF
     - 415.4 / 323.6 / 275.0
     - 426.8 / 331.8 / 282.2

The insertion delay rose by 11 ps at SS, within the 450 ps ceiling, since the spare flops added loads to the trees.

Own checks
----------

.. code-block:: text

   tile utilization: PASS (52.7% at the floorplan, 54.7% placed, 57.6% routed)
   SLVT share: PASS against at most 32% at each level (0%)
   FLUSH PASS: 4 lines, 3902 shifts                                   (tile)
   RESET PASS: 3 outputs known for 64 cycles after a 16-cycle reset   (tile)
   FLUSH PASS: 16 lines, 10018 shifts                                 (top)
   RESET PASS: 15 outputs known for 64 reg_clk cycles after both resets
   IR maps: PASS, 0 of 16 tile rails and 0 of 2 top rails over 3%
   worst instance: u_tile2 on VSS, 10.70 mV (1.53%) at (42.17, 322.38) um, cell clk_branch_25537
   top's own cells, top grid only, VDD: 9.50 mV (1.36%); VSS: 8.99 mV (1.28%)
   overflow: PASS, no edge over the real capacity and no router violation   (tile and top)
   PASS: 6 channels, widest 10.368 um, limit 12 um
   spares rtu_tile: PASS; spares rtu_top: PASS
   mutant proofs: 3 of 3 proved
   views: PASS, 0 of 2 levels disagree
   clock balance, SS: PASS insertion delay 426.8 ps (ceiling 450); top against u_tile6 18.1 ps; launch against capture 34.2 ps
   stages: 3 of 308 register groups hold more than 912.5 ps of logic, the most 927.3 ps
   power split: PASS, groups and units add up to 13.3582 mW within 0.1%   (top, at 5d6dbaf)

The three register groups over the stage budget's L are slab groups, as in releases 1.4 and 1.5. They meet timing through the clock path that their registers share.

Not run and open
----------------

- One clean ``make signoff`` at the release commit: the run was made at eef3bdd, and its power split failed there (above).
- DRC was judged on the windows that the sign-off draws, not on the whole die.
- The top's tracks over the adjusted capacity are 41, not 36 or fewer.
- Two of the top's survivors are not proved: draw 27 rests on an argument, and draw 23's proof on an unproved condition.
- The power of each tile at its own activity: all eight count at ``u_tile0``'s, as before.
- ``make handoff`` ran again on the same build after the ``--release`` runs and rebuilt nothing (53 views, view check passed inside ``make signoff``).
- CI on a clean clone passed its 7 goals twice: at commit 5d6dbaf in 2,170 s on cores 0 to 2 beside the top's ``--release`` run, and at commit d3d0a21 with an empty HOME in 620 s on all 15 cores, within its 20-minute aim.
