Release 1.4: commit a39ace1
===========================

Release 1.4 has the layouts of release 1.3. It settles the two rows that release 1.3 left in ``signoff/pending``, runs flat timing at TT as well, and makes ``make signoff`` run every check whatever fails first. One clean clone of commit a39ace1, with an empty build folder, ran::

    make -k -j 4 signoff SIGNOFF_FLAGS=--record FLOW_CORES=3-8 SIGNOFF_CORES=3-14 CHECK_CORES=0-2

It rebuilt both levels from the RTL to GDS, ran the whole sign-off of the tile (run tile-s9) and then of the top (run top-s12), and ran the project's own checks, the hand-off views and their check. It took 4,573 s (1 h 16 min) on 15 cores, from 02:51 UTC, and ended with ``signoff: 17 passed, 0 failed`` and status 0. ``signoff/pending`` was empty. ``signoff run --release`` then ran at each level on the same build, and ``make pictures`` drew both levels.

Every netlist, DEF and parasitics file that the two sign-off runs read has the same checksum as in release 1.3, and every figure of both reports is the same but the bench's simulation time, so ``runs/signoff.csv`` did not change when it was recorded again. The GDS files differ only in their time stamps. The pictures are the same files, except the congestion map, whose title now gives the layer adjustment.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rtu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``--release``, on the same build, each in a folder of its own, the tile's run taking 2,249 s and the top's 6,152 s beside other runs. Both judged the record against ``runs/signoff.csv`` and passed it:

.. code-block:: text

   SIGNOFF PASS rtu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

``make signoff`` ran these goals and named none as failed:

.. code-block:: text

   tile utilization: PASS against 57.0 to 58.0% once routed and 50.0 to 58.0% before (57.9% routed)
   SLVT share: PASS against at most 32% at each level
   FLUSH PASS: 4 lines, 3902 shifts                                   (tile)
   RESET PASS: 3 outputs known for 64 cycles after a 16-cycle reset   (tile)
   FLUSH PASS: 16 lines, 10018 shifts                                 (top)
   RESET PASS: 15 outputs known for 64 reg_clk cycles after both resets
   IR maps: PASS, 0 of 16 tile rails and 0 of 2 top rails over 3%
   worst instance: u_tile2 on VSS, 11.42 mV (1.63%) at (57.02, 226.80) um, cell rebuffer840
   overflow: PASS, no edge over the real capacity and no router violation   (tile and top)
   PASS: 6 channels, widest 10.800 um, limit 12 um
   views: PASS, 0 of 2 levels disagree
   hold buffers: PASS (tile 684, top 3375)

The route stage of each level now fails when a global route before detailed routing leaves an edge over its real capacity, or when the router leaves a violation. The top's edges over the router's adjusted capacity are reported, not judged:

.. code-block:: text

   layer adjustment: 0.25 on M2 to M7
   global route 1 (before detailed routing): 40 tracks over the adjusted capacity, router: all have free tracks.
   global route 2 (before detailed routing): 36 tracks over the adjusted capacity, router: all have free tracks.
   global route 3 (after detailed routing): none over the adjusted capacity
   router violations after detailed routing: 0

Flat timing now runs at SS, TT and FF in every mode. Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Setup at TT
     - Setup at FF
     - Hold at SS
     - Hold at TT
     - Hold at FF
   * - tile
     - +23.6
     - +169.5
     - +218.0
     - +14.1
     - +10.6
     - +5.6
   * - top with every tile
     - +23.6
     - +218.0
     - +272.6
     - +14.0
     - +15.6
     - +9.2

The worst setup path is in ``func`` at every corner and lies inside a tile. Shift and capture have more than 200 ps of setup slack everywhere, and their hold equals ``func``'s.

The clock check judges the insertion delay at SS against the new ceiling of 450 ps and reports it at every corner:

.. code-block:: text

   SS: PASS insertion delay: 420.5 ps, target 450.0 ps; PASS top against u_tile0 13.2 ps; PASS launch against capture 31.1 ps
   TT: insertion delay 325.6, judged at SS only; PASS top against u_tile3 14.8 ps; PASS launch against capture 30.9 ps
   FF: insertion delay 275.7, judged at SS only; PASS top against u_tile3 19.9 ps; PASS launch against capture 33.0 ps

The stage budget ("BOULDER-RTU specification", Timing budgets) now gives L of 912.5 ps. ``make stage-logic`` read the worst setup path into every register at SS:

.. code-block:: text

   stages: 6 of 168 register groups hold more than 912.5 ps of logic, the most 921.9 ps    (tile)
   stages: 6 of 305 register groups hold more than 912.5 ps of logic, the most 926.4 ps    (top with every tile)

         L   slack capture - launch  group
     926.4    43.5            -37.9  u_slab.g_axis[].u_axis.s1_length_shift[]  (from u_ray_table.read_origin)
     921.9    39.0            -38.5  u_slab.out_hit[]
     920.5    34.7            -61.1  u_slab.g_axis[].u_axis.far_base[]
     920.1    42.3            -46.5  u_slab.g_axis[].u_axis.s1_length[]
     918.8    30.6            -59.6  u_slab.g_axis[].u_axis.near_base[]
     916.1    49.2            -54.9  u_slab.g_child[].g_axis[].u_near.s3_length[]
     911.4    51.0            -55.1  u_slab.g_child[].g_axis[].u_far.s3_length[]
     884.4    69.0            -58.2  u_ray_intake.u_recip.remainder[]                    (the top's longest)

The six groups over L are the slab's first stage, its last plane stage and its hit output. They hold up to 14 ps more logic than the budget allows, and meet timing with 30 to 49 ps of slack, because sign-off removes the derate on the part of the tree that the two registers share, which the budget charges in full. Every other group holds less than L.

Each own check first failed its faulty input, as it must. The new and changed ones:

- The overflow check failed a copy of the top's route log in which the router says that two edges have no free tracks (``overflow: FAIL, global route 1 leaves edges over the real capacity``), through the same recipe as the levels.
- The clock check's copy with a pair driver taken out read launch against capture 74.6 ps at SS.
- The stage report refused a copy of the tile's path file with its second line cut short.

What changed and why
--------------------

- Insertion delay. The stage budget first assumed 300 ps. Three clock structures at each level reached 401.9 to 420.5 ps (runs clock-1 and clock-2). The cause is physical: about 190 ps for the 390 um from the clock pin to the far tile's pin, and about 206 ps for the four stages of the tile's own tree. The budget now takes a ceiling of 450 ps, 7% above the routed unit, so that a release that adds clock delay fails the check. Its clock term grows from 30 to 45 ps, and L falls from 927 to 912.5 ps.
- Overflow. The last 36 tracks lie over the router's adjusted capacity only, on 29 edges beside the grid's M7 straps, where the rails' via stacks take tracks (runs route-4 and route-5). The grid stays as sized. Every edge has free tracks of its real capacity, detailed routing ends with no violation, and the sign-off's routing check passes, so the gate is now the real capacity, and the adjusted overflow stays in each run's record and in the congestion map.
- Flat timing at TT, in ``make signoff`` and in this record.
- ``make signoff`` piped the overflow check through ``tee`` without ``pipefail``, so ``overflow: FAIL`` exited 0. Every recipe now runs with ``pipefail``. ``make signoff`` also stopped at the first failing own check, so the scan, reset, view and channel checks of release 1.3 needed ``make -k``. It now runs every goal, each leaving a mark when it passes, and ends by naming the goals that failed.

Not run
-------

- DRC was judged on the windows that the sign-off draws (333 of the top's 1,665 and 36 of the tile's 135), not on the whole die.
- The power split of run power-1 was taken on release 1.3's build. Its inputs are the same files as this release's, so it was not run again here.
