Test access
===========

BOULDER-RTU has full scan with mux-D scan flops, and its clock gates take their test enable from ``scan_en``. Each tile brings four chains to its ``scan_in[3:0]`` and ``scan_out[3:0]``, and the top's own logic is stitched into four chains as well. Chains are stitched by location after global placement.

The 16 ``scan_in`` and 16 ``scan_out`` pins of ``rtu_top`` are grouped into test buses. A bus of width w takes w adjacent ``scan_in`` pins and the ``scan_out`` pins of the same numbers. Each scan line runs from ``scan_in[k]`` through every core on its bus to ``scan_out[k]``. The cores of a bus are therefore concatenated, and all 16 lines shift at once in shift mode.

The flops of the register block on ``reg_clk`` form one segment of one of the top's chains. A lockup latch is placed wherever a chain passes from one clock to the other, because in shift mode both clocks come from their own pins and the skew between them is not balanced.

Width allocation
----------------

The buses are sized with the P2 model of "Design of System-on-a-Chip Test Access Architectures using Integer Linear Programming" (Section 3). For a total width W and B buses, P2 chooses the width of each bus and the bus of each core so that the largest bus test time is least. The unit maps onto it as follows:

- Each tile and the top's own logic is a core. Its test width is its number of chains, because the tiles have no wrapper and their functional pins are observed by the scan of the top.
- A core whose longest chain holds L flops takes t = (p + 1) L + p cycles alone for p patterns.
- On a bus of width w, a core of test width n takes (n - w + 1) t cycles. Its w - 1 longest chains get a line each and the others are joined on the remaining line.
- The cores of one bus are counted one after another, and the test time is the largest bus total.
- No bus is wider than the narrowest core. With four chains in every core, W = 16 needs at least four buses.

``scripts/testbus.py`` solves P2 for every bus count from that minimum up to the number of cores (nine) and keeps the shortest test time, taking fewer buses on a tie. Three constraints are added to the published model. Every bus is at least one bit wide, bus widths are listed in falling order, and identical cores take buses in their listed order. The last two remove only relabelled copies of a solution and leave the optimum unchanged. Without them the solver did not prove the six-bus case within five minutes.

The top's own logic gets four chains, as a tile does. The model charges a core for each chain beyond its bus width, and a top with fewer chains would narrow every bus, so four is the best count.

Result for the planned figures
------------------------------

These figures are estimates, taken from the planned sizes before either level was synthesized:

- tile: 5,500 flops (the middle of the planned 5,000 to 6,000), four chains of 1,375
- top's own logic: 4,000 flops, about 100 of them on ``reg_clk``, four chains of 1,000
- 2,000 patterns for the unit

.. list-table:: Test buses, P2 optimum for W = 16 (estimated flop counts, 2,000 patterns)
   :header-rows: 1

   * - Bus
     - Width
     - Pins
     - Cores
     - Line lengths (flops)
     - Test cycles
   * - 0
     - 4
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - tile0, tile1
     - 2,750
     - 5,506,750
   * - 1
     - 4
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - tile2, tile3
     - 2,750
     - 5,506,750
   * - 2
     - 4
     - ``scan_in[11:8]``, ``scan_out[11:8]``
     - tile4, tile5, top
     - 3,750
     - 7,509,750
   * - 3
     - 4
     - ``scan_in[15:12]``, ``scan_out[15:12]``
     - tile6, tile7
     - 2,750
     - 5,506,750

.. list-table:: Cores
   :header-rows: 1

   * - Core
     - Flops
     - Chains
     - Chain lengths
     - Bus
     - Cycles alone
     - Cycles on bus
   * - tile0
     - 5,500
     - 4
     - 1,375, 1,375, 1,375, 1,375
     - 0
     - 2,753,375
     - 2,753,375
   * - tile1
     - 5,500
     - 4
     - 1,375, 1,375, 1,375, 1,375
     - 0
     - 2,753,375
     - 2,753,375
   * - tile2
     - 5,500
     - 4
     - 1,375, 1,375, 1,375, 1,375
     - 1
     - 2,753,375
     - 2,753,375
   * - tile3
     - 5,500
     - 4
     - 1,375, 1,375, 1,375, 1,375
     - 1
     - 2,753,375
     - 2,753,375
   * - tile4
     - 5,500
     - 4
     - 1,375, 1,375, 1,375, 1,375
     - 2
     - 2,753,375
     - 2,753,375
   * - tile5
     - 5,500
     - 4
     - 1,375, 1,375, 1,375, 1,375
     - 2
     - 2,753,375
     - 2,753,375
   * - tile6
     - 5,500
     - 4
     - 1,375, 1,375, 1,375, 1,375
     - 3
     - 2,753,375
     - 2,753,375
   * - tile7
     - 5,500
     - 4
     - 1,375, 1,375, 1,375, 1,375
     - 3
     - 2,753,375
     - 2,753,375
   * - top
     - 4,000
     - 4
     - 1,000, 1,000, 1,000, 1,000
     - 2
     - 2,003,000
     - 2,003,000

The optimum is four buses of four bits. Each bus carries one tile pair (tiles 2p and 2p+1, which share node port p and are placed as a pair), and bus 2 also carries the top's own logic. No core is serialized, so the chains of every core map one to one onto the lines of its bus. P2 gives 7,509,750 cycles, about 75 ms at the 100 MHz shift clock. Every bus count from five to nine gives 8,260,125 cycles or more.

Because all lines shift at once, a pattern loads in as many cycles as the longest line holds (3,750 flops on bus 2), and the test takes (p + 1) x 3,750 + p = 7,505,750 cycles. The P2 figure is slightly higher because it counts the p capture cycles once for each core on a bus, so it is a safe bound. Note that P2 keeps the chains of each core whole, and the lines of bus 2 hold 750 flops more than an even spread of all 48,000 flops over 16 lines would. The four buses are equal before the top is added, so the stitching step may put the top's chains on whichever bus lies nearest to the top's logic without changing the time.

Chains as built
---------------

With the synthesized counts of release 1.9 (7,674 flops in a tile, 4,745 in the top's own logic, 84 of them on ``reg_clk``), P2 gives the same four buses of four bits with a tile pair on each, and puts the top's own logic on one of them. The buses are equal without it, so the top's chains go on bus 2, after ``u_tile5``, which stands south of the band's middle. The RTL of ``rtu_top`` wires the tiles' pins into the buses, so only the top's own chains are stitched in the layout. The scan flush simulation traced these lengths in the routed netlists of release 1.9:

.. list-table:: Scan lines of the routed top
   :header-rows: 1

   * - Lines
     - Bus
     - Parts
     - Flops per line
   * - 0 to 3
     - 0
     - ``u_tile0`` chain k, ``u_tile1`` chain k
     - 3,836 to 3,838
   * - 4 to 7
     - 1
     - ``u_tile2``, ``u_tile3``
     - 3,836 to 3,838
   * - 8 to 11
     - 2
     - ``u_tile4``, ``u_tile5``, top chain k
     - 5,022 to 5,025
   * - 12 to 15
     - 3
     - ``u_tile6``, ``u_tile7``
     - 3,836 to 3,838

A tile's chains hold 1,918 and 1,919 flops, and the top's own chains 1,186 and 1,187. The ``reg_clk`` flops form one segment in the middle of top chain 3 (line 11), between two lockup latches. ``scan_lockup_3_0`` passes the chain from ``clk`` to ``reg_clk`` and ``scan_lockup_3_1`` back to ``clk``. Each is a low-transparent latch on the clock leaf of the flop that launches into it, and neither adds a shift cycle. The chain therefore ends on a core flop, never a synchronizer's first stage, and ``scan_out[11]`` stays in the ``clk`` domain. The four flops of the two reset synchronizers have an asynchronous reset and no scan twin, so they stay off the chains. Test mode bypasses them.

The spare flops stay off the chains as well, one in each set of spare cells ("Top floorplan and power grid", section "Spare cells"), which makes 8 in each tile and 52 in the top's own logic in release 1.9. Their D, SI and SE are tied low, so they capture 0 in every mode and never shift. The scan flush lets flops named ``*spare_*_flop`` stay off the lines, and the scan description lists them with the synchronizer flops under "Flops off the lines".

The longest line holds 5,025 flops, so 2,000 patterns take 2,001 x 5,025 + 2,000 = 10,057,025 cycles, 100.6 ms at the 100 MHz shift clock. P2 gives 10,063,026 cycles for the same counts. Bus 2 is 31% longer than the others, and this is the cost of keeping every core's chains whole.

Regenerating the allocation
---------------------------

The planned figures are built into the script. This command solves them and writes the tables above and the JSON file that the stitching step reads:

.. code-block:: sh

   python3 scripts/testbus.py --json build/testbus/testbus.json --rst build/testbus/testbus.rst

Once both levels are synthesized, the flop counts come from the gate netlists:

.. code-block:: sh

   python3 scripts/testbus.py --netlist build/rtu_tile/synth/rtu_tile.v \
       --netlist build/rtu_top/synth/rtu_top.v \
       --json build/testbus/testbus.json --rst build/testbus/testbus.rst

The model is solved by OR-Tools (Python package ``ortools``) with its SCIP backend on one thread. ``scripts/test_testbus.py`` solves a three-core case worked by hand and checks that bad inputs fail.

The netlists are read as follows:

- The flops of a core are the instances of ASAP7 flop cells (``DFF*``, ``SDF*``) in its module and below it. The module of the other core is left out, so the top's count excludes the tiles.
- The clock pin of every flop is traced back through buffers, inverters, clock gates and hierarchy to a port of the core. Flops on a clock other than ``clk`` become segments of their own.
- Latches (``DHL*``, ``DLL*``) are counted and reported, but put on no chain.

The script exits with status 1 when an input cannot be read, when a flop's clock cannot be traced to a port, or when P2 has no solution for the width and bus count asked for.

Input and output
----------------

An optional JSON input file replaces the planned figures. It holds ``width`` (W), ``patterns`` and a list ``cores``, each entry with these fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``name``
     - Core name. With a count above one, the copies are numbered (``tile0`` to ``tile7``).
   * - ``module``
     - Module counted in the netlists.
   * - ``instance``
     - Instance name in ``rtu_top``, numbered like the name. Empty for the top's own logic.
   * - ``count``
     - Number of copies, 1 by default.
   * - ``clock``
     - Clock of the main segment, ``clk`` by default.
   * - ``flops``, ``chains``
     - Flop count and number of chains. The flops are spread evenly over the chains.
   * - ``segments``
     - Flops on other clocks, by clock name. Each segment stays whole on one chain.
   * - ``chain_lengths``
     - Chain lengths, in place of ``flops`` and ``chains``.

The JSON output gives the allocation for the stitching step:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``buses[].width``, ``buses[].scan_in``, ``buses[].scan_out``
     - Bus width and the pin numbers of its lines.
   * - ``buses[].cores``
     - Cores on the bus.
   * - ``buses[].lines[]``
     - One entry per line: its pins, its length in flops and its parts, each a core and the chain numbers of that core joined on the line.
   * - ``cores[]``
     - Per core: instance, bus, flop count, chains with their clock segments, cycles alone and on its bus.
   * - ``test_cycles``
     - P2 test time.
   * - ``longest_line``, ``concurrent_cycles``
     - Longest line, and the test time with all lines shifting at once.
   * - ``candidates``
     - The P2 optimum for each bus count tried.
