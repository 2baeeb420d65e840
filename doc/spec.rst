BOULDER-RTU specification
=========================

BOULDER-RTU is the ray traversal unit of the GPU's ray-tracing core. It accepts a ray, walks the scene's bounding volume hierarchy and returns the nearest hit. The unit is built in ASAP7 as eight copies of one traversal tile (``rtu_tile``) under a top (``rtu_top``). The core clock runs at 850 MHz at the SS corner (0.63 V, 100 C). There are no memories. All state is held in flip-flops.

The scene root is eight-wide, and tile k walks the subtree under root child k depth first through compressed four-wide nodes. The scene builder interleaves primitives over the eight subtrees, so every subtree spans the scene and every tile has work for every ray. All eight tiles traverse each ray at once.

This note gives the design as a whole and derives its main sizes and margins. The ports and registers are specified in the interface note, which is the reference for verification. The units are specified in their own notes, all in doc/:

.. list-table::
   :header-rows: 1

   * - Note
     - Content
   * - "BOULDER-RTU interface"
     - Ports, registers, field layouts, resets and ordering rules
   * - "Slab test"
     - Reduced-precision slab arithmetic and its widening
   * - "Traversal tile"
     - Tile pipeline, contexts, short stack, pop select, restart trail and leaf queue
   * - "Traversal unit top"
     - Intake and reciprocal, node ports, hit merge, leaf arbiter, retire tracker, register block and reset lengths
   * - "Reference model"
     - Reference model and scene builder
   * - "Test cases"
     - Format of the generated test cases
   * - "Top-level testbench"
     - Testbench runs and what they check
   * - "Tile implementation flow"
     - Tile floorplan, grid, scan and port budgets
   * - "Tile clock tree and routing"
     - Tile clock tree, repair, routing, fill and GDS
   * - "Top floorplan and power grid"
     - Top floorplan, bump map and power grid
   * - "Top scan, clock tree and routing"
     - Top scan chains, clock tree with the tiles as sinks, routing and the GDS merge
   * - "Test access"
     - Scan test buses, their width allocation and the chains as built
   * - "Targets measured by the project"
     - IR maps of every tile instance, SLVT share and tile utilization
   * - "Flat timing and clock balance"
     - Timing of the top with all eight tile netlists, insertion delay and skew over all registers
   * - "Design review"
     - Faults found in the plan and the tests that cover them

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Content
   * - tile
     - ``rtu_tile_sched``
     - Contexts, ready selection, one node request per cycle, done detection
   * - tile
     - ``rtu_ray_table``
     - Per-slot ray constants, 16-bit bound, epoch, scene base
   * - tile
     - ``rtu_slab``
     - Reduced-precision slab test of four child boxes per cycle
   * - tile
     - ``rtu_child_sort``
     - Child order, next child, pushes, leaf requests
   * - tile
     - ``rtu_short_stack``
     - Four entries per slot, cull, overflow, restart trail
   * - tile
     - ``rtu_pop_select``
     - Two-cycle pop
   * - tile
     - ``rtu_leaf_queue``
     - One entry per node, expanded into leaf requests, and done events
   * - top
     - ``rtu_ray_intake``
     - Ray port, holding register, slots, FP32 ray state, reciprocal, ray bus
   * - top
     - ``rtu_node_port`` (4)
     - Arbitration between two tiles, credits, return steering
   * - top
     - ``rtu_hit_merge``
     - Comparator tree, best hit per slot, bound broadcast
   * - top
     - ``rtu_leaf_arb``
     - Leaf arbiter and outstanding-leaf counts
   * - top
     - ``rtu_retire``
     - Retire tracker and result port
   * - top
     - ``rtu_csr``
     - Register port, handshake between the clock domains, counters, configuration
   * - both
     - ``rtu_sync``, ``rtu_reset_sync``, ``rtu_clock_gate``
     - Synchronizer, reset synchronizer and clock gate wrappers

Node loop
---------

A ray holds one of ``NUM_RAYS`` slots, and every tile keeps one traversal context per slot. A context has at most one node request outstanding. One step of a context goes as follows:

1. The tile's scheduler picks one ready context per cycle and sends its node index to the top.
2. The node port arbiter forwards it to the cache, which returns nodes in request order, 6 cycles later at the port. The return is steered back to the tile.
3. The slab test computes entry and exit distances of the four child boxes.
4. The child sort orders the hit children. Leaf children become leaf requests. The nearest internal child is the next request, and the other internal children are pushed on the slot's short stack.
5. With no internal child left, the context takes the stack entry that the pop select chose while the node was in flight.

A port serves 2 x ``NUM_RAYS`` contexts. With a loop of L cycles from one request to the next of the same context and A contexts active on average, a port is busy A / L of its cycles. The goal of 3.0 node tests per cycle is 0.75 per port, so at a loop of 14 cycles a port needs 0.75 x 14 = 10.5 of its 16 contexts active on average. The loop is budgeted as below, and the measured figure is in the tile note.

.. list-table:: Loop budget
   :header-rows: 1

   * - Cycles
     - Step
   * - 1
     - Tile request register to the port's request register
   * - 6
     - Cache, at the port
   * - 1
     - Port return register
   * - 1
     - Tile node input register
   * - 4
     - Slab stages, the pop select running in the last two
   * - 1
     - Child sort into the tile's request register

Timing budgets
--------------

The period at SS is 1,176 ps. A stage loses 35 ps of setup uncertainty, the scan flop's clock-to-output of 97 ps and setup of 36 ps, and 5% OCV on the data path and on the launch and capture clocks. The clock term is 5% of the insertion delay on each of the two clocks, so the logic and wire of a stage L meet (97 + L) x 1.05 + 0.1 x insertion + 36 + 35 <= 1176.

The budget first assumed an insertion delay of 300 ps, which gave a clock term of 30 ps and L of about 925 ps. The routed unit has 420.5 ps at SS over all 65,864 registers (release-1.3). The far tile's clock pin lies 390 um from the clock port, which takes about 190 ps, and the tile's own tree has four stages in a tile 146 um tall, which take about 206 ps. Three clock structures at each level did not bring it below 401.9 ps (runs clock-1 and clock-2). The budget now takes a ceiling of 450 ps, about 7% above the routed figure, so that the clock balance check catches a release that lengthens the tree. The clock term becomes 45 ps and L becomes 912 ps.

The term charges the derate of the whole tree to both clocks. Sign-off removes it on the part of the tree that the two registers share, which for two registers of one tile is most of it, and every mode meets timing at SS, TT and FF in flat timing with the real tree. Against the new L, ``make stage-logic`` reads the worst path into every register. Six of the 305 register groups hold more logic than L, all in the slab: the first stage's shift and base registers and the hit output, with up to 926 ps. Their paths meet timing with 30 to 49 ps of slack. Every other group, the top's included, holds less than L (release-1.4).

Port budgets count from the mean clock arrival at the registers. An input delay of d leaves 1,176 - d ps inside before the same register overhead:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay
     - Left inside
   * - ray and result
     - 530 ps
     - 646 ps
   * - node ports
     - 410 ps
     - 766 ps
   * - intersection ports
     - 590 ps
     - 586 ps
   * - register port
     - 2.0 ns of 5.0 ns
     - 3.0 ns

Every port is registered with no logic between its pin and its register, so the logic inside a port path is a register and its wire. The intersection ports' registers stand in the band at the head of the channel that carries their wires, about 150 um from their pins (run route-7), which the budgets above allow at about 0.85 ps/um of buffered wire at SS.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
     - Reaches
   * - ``clk``
     - 1.176 ns
     - func
     - top and tiles
   * - ``reg_clk``
     - 5.0 ns, asynchronous to ``clk``
     - func
     - register block only
   * - both, from their pins
     - 10 ns
     - shift, capture
     - all scan flops

The modes are ``func``, ``shift`` (``scan_en`` = 1, ``test_mode`` = 1) and ``capture`` (``scan_en`` = 0, ``test_mode`` = 1). Uncertainty is 35 ps for setup and 8 ps for hold in every mode, with 5% OCV.

Each reset is asserted asynchronously at its pin and released through a two-stage reset synchronizer of its domain. In test mode the synchronizer is bypassed by its pin. The core reset then goes through a registered tree to the tiles, and the top's own logic is released in the same cycle as the tiles. Registers that need a reset have a synchronous one. Datapath registers have none. The register block reaches core registers by a four-phase level handshake between the domains, so the idle state is the reset state on both sides. The reset rules seen at the ports, and the minimum reset lengths, are in the interface note.

Power and IR drop
-----------------

The limit is a static drop of 3% per rail at 1.25 times peak power, which is 2.4% at peak. Since the drops of the top grid and of a tile's own grid add, it is shared as 2.0% for the top grid and 0.4% inside a tile at peak (2.5% and 0.5% at 1.25 times peak). Peak is the busiest window of the sustained workload, with every node port returning a node each cycle while hits keep culling. Bumps sit on a 50 um pitch, alternating VDD and VSS, so each VDD bump feeds about 5,000 um2. The tiles beside the notch are the weakest, and the per-instance maps name the worst.

Sizing
------

``NUM_RAYS`` is the sizing parameter, planned at 8 and accepted from 6 to 10. It lives in ``rtu_pkg`` because tiles are instantiated without parameter overrides. After the first synthesis it is set to the value nearest the planned size (27,000 instances per tile, 17,000 for the top's own logic) among those that reach 3.0 node tests per cycle on the sustained workload. The sizing run record in runs/ gives the counts, the candidates and the choice.
