Traversal tile
==============

The traversal tile (``rtu_tile``) walks one subtree of every ray in flight. It keeps one traversal context per slot, so ``NUM_RAYS`` walks run side by side, and it tests one node per cycle. A context has at most one node request outstanding. Its ports are those of the tile table in "BOULDER-RTU interface", section "Tile interface".

.. list-table::
   :header-rows: 1

   * - Module
     - Content
   * - ``rtu_ray_table``
     - Per-slot ray constants, subtree root, epoch, 16-bit bound and bound lane matching
   * - ``rtu_tile_sched``
     - Context states, round-robin issue, request and holding registers, return order, leaf queue credit, done events
   * - ``rtu_slab``
     - Slab test of the four children, four stages (described in its own note)
   * - ``rtu_child_sort``
     - Child order, next node, pushes, leaf entry, restart and done decisions
   * - ``rtu_short_stack``
     - Stack entries, cull, push and overflow, restart trail, context read for the child sort
   * - ``rtu_pop_select``
     - Two-cycle choice of the next stack entry
   * - ``rtu_leaf_queue``
     - Node entries and done events in one FIFO, expanded into single leaf requests

Pipeline
--------

A node return is taken in cycle 0 (``node_rsp_valid`` high). The slot of the oldest outstanding request is at the head of the return-order FIFO, so the ray table row of that slot is read in the same cycle and registered with the node.

.. list-table:: Node step
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - Return at the tile pins. Node input register and ray table read register load at the end of the cycle.
   * - 1
     - Slab stage 1.
   * - 2
     - Slab stage 2.
   * - 3
     - Slab stage 3. Pop select cycle 1 compares the slot's entries with the slot's bound.
   * - 4
     - Slab stage 4. Pop select cycle 2 takes the first survivor. The context is read (level, replay state, trail search, subtree root).
   * - 5
     - Child sort. The next node index goes straight into the request register when it is free and no waiting context is ready. The commit register loads.
   * - 6
     - ``node_req_valid`` high. The commit writes the slot's stack entries, trail, level and leaf queue entry at the end of the cycle.

From ``node_rsp_valid`` to the next ``node_req_valid`` of the same context the tile takes 6 cycles. The unit test measured this with one ray in flight, the request port always ready and a return latency of 3 cycles. All 587 steps of the run took exactly 6 cycles, whether the next node came from a child, a pop or a restart. With the top's return and request registers, the next request leaves at the unit's pins 8 cycles after the node return arrived there, and the cache's 6 cycles make this the 14-cycle loop of the specification (section "Node loop"). The figure rises only when the request register is held by the port, or when another context of the tile is waiting to issue.

Clock gating
------------

Payload registers that load only with a valid are behind clock gates that open with that valid, so their clock stops in the cycles between transfers. The gates are instances of ``rtu_clock_gate`` with ``scan_en`` as their test enable.

.. list-table::
   :header-rows: 1

   * - Registers
     - Enable
     - Readers
   * - Ray input registers (``ray_in_beat``, ``ray_in_slot``, ``ray_in_epoch``, ``ray_in_data``, ``ray_in_walk``)
     - ``ray_valid``
     - Ray table, by ``ray_in_valid``
   * - Bound lane registers, one gate per lane
     - ``bound_valid[i]``
     - Ray table and stacks, by ``lane_valid`` and ``lane_live``
   * - Node input register (``node_data``)
     - ``node_rsp_valid``
     - Slab stage 1, by ``stage_valid[1]``
   * - Ray table read registers (``read_origin``, ``read_axis``, ``read_small``, ``read_tmin``, ``read_tmax``)
     - ``node_rsp_valid``
     - Slab stage 1, by ``stage_valid[1]``
   * - Slab stages 1 to 4, one gate per stage
     - Valid of the node entering the stage
     - Next stage, and the child sort by ``slab_valid``

The valid pipelines, the slot pipeline, the bound registers, the commit and leaf entry registers of the child sort and the context read registers stay on ``clk``. A gated register holds an unknown value after reset until its first load. No control output depends on one without its valid, so ``node_req_valid``, ``leaf_valid`` and ``restart`` stay known after reset.

Context states
--------------

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - ``IDLE``
     - No walk, or the walk has reported done.
   * - ``READY``
     - The next node index is held in the context and waits to be issued.
   * - ``BUSY``
     - A node of the context is in the request or holding register, at the cache, in the slab or in the child sort.

Beside the state each context has a ``stopped`` bit (a terminate has arrived), a ``done_pending`` bit, the depth of its last node, a replay level for restarts and an ``incomplete`` bit.

A ray starts on beat 3 of the ray bus. The beats are written straight into the slot's row, one clock-gated group per beat, since a slot is free for the whole time that its next ray's beats arrive. The bound is set to t_max on beat 3. The subtree root (``SCENE_BASE`` field plus ``tile_id``) is added in the next cycle, and the context then becomes ``READY`` with the root, or, with ``ray_walk`` low, reports done at once.

The scheduler issues one node per cycle. Waiting ``READY`` contexts are served round robin and always go first. The child sort's next node goes straight into the request register only when none is waiting. An issue needs one free node entry of the leaf queue (see below) and a free holding register. A request issued while the request register waits for ``node_req_ready`` is parked in the holding register, so that ``node_req_ready`` only drives the request register's clock gate. The slot of each accepted request is pushed into the return-order FIFO (``NUM_RAYS`` deep, one per context), and each return pops it.

Child order
-----------

The slab returns per child a hit bit and an entry code (rounded down, never below t_min). The hit bit uses the ray's own interval, not the bound, so the order of a node's children depends on the ray and the node alone:

- leaf children first, in child order
- internal children next, by entry code, ties to the lower child number

The position of an internal child in this order (0 to 3) is its rank. The bound only skips children. A child is entered, pushed or requested only if its entry code is not greater than the slot's current bound. Because the order is by entry code, the internal children that survive the bound are always a prefix of the order, and a child skipped now will be skipped at every later visit, since a bound never rises. A surviving child is marked last when no surviving internal child follows it.

For a node of a walking context the child sort does the following:

- Every surviving leaf child goes into the node's leaf queue entry.
- The surviving internal child of rank 0 is the next node, at the node's level plus one.
- The other surviving internal children are pushed, in rank order.
- With no surviving internal child, the context takes the pop select's entry.
- With no entry either, the context restarts or reports done (below).

A node of a stopped context makes no leaf entry, push or request. The context reports done once that node has left the child sort.

Short stack
-----------

Each slot has ``STACK_DEPTH`` (4) entries in flip-flops. An entry holds the node index, the entry code, the level, the rank in its parent's order, the last bit and a valid bit. An entry stays in the position where it was written, and the walk order of a slot's entries follows from their fields, deepest level first, then lower rank. Two valid entries of one slot never have the same level and rank, since all entries of one level are children of the same node on the current path. The position only breaks a tie in the hardware.

A push writes the free positions of the slot in push order, with one clock gate per entry. The commit stage needs only the levels, ranks and valid bits of the committing slot for this, which keeps the logic shared by all slots small.

Overflow. When the pushes do not fit, the stored entries last in walk order (shallowest level, then last rank) are dropped to make room, and the context is marked incomplete. A push is always deeper than the stored entries, so a new entry is never the one dropped.

Cull. A bound lane is registered at the tile input (edge 4 of the hit path). In the next cycle the lane compares its value with the four entries of its own slot and clears every entry that is greater (edge 5). An equal entry stays. A terminate clears all four entries. A lane whose epoch does not match the slot's ray is ignored. In the same cycle the bound register takes the lowest matching lane value.

A push is compared with the bound of the cycle before, in the child sort. When it is written, one cycle later, it is compared again with the bound register and with the lanes of that cycle, so a bound that reaches the stacks together with a push of the slot applies to the pushed entries too. The choice of free positions uses the valid bits as they stood at the start of the cycle, and the cull of the cycle clears entries afterwards. A stored entry that is culled in the very cycle of a push still counts as stored when room is made. It can therefore cost an overflow, which only means an extra restart later.

Pop select
----------

The pop select works on the slot of the node in slab stage 3 and 4:

- Cycle 1 compares every valid entry with the slot's bound register and keeps those that are not greater. It also registers the walk order between each pair of the slot's entries.
- Cycle 2 masks the survivors with the valid bits as they stand and takes the first one in walk order, which is the first survivor of the deepest level.

The node's own surviving children take precedence over this choice. The chosen entry is used in the child sort only if its valid bit is still set in that cycle, so a cull that lands between the choice and its use is honoured. The entry is removed in the commit cycle by clearing its valid bit, once. If the chosen entry was culled in between, other entries of the slot may remain. The tile then clears the whole stack, marks the context incomplete and restarts from the trail, which resumes at the same place.

A cull whose lane reaches the tile in the child sort cycle itself is not seen by that cycle's choice. The entry is entered anyway and its children are compared with the lowered bound, so only a node test is spent.

Restart trail
-------------

Each context keeps a trail with, for every level 1 to 15, the rank of the child entered at that level and its last bit (3 bits a level). Entering a node at level l, by a child or by a pop, writes trail entry l and sets the context's depth to l. Trail entries deeper than the depth are stale and are never read.

When a node yields no next node and the stack is empty, the context looks for the deepest level m, from 1 up to its depth, whose trail entry is not last:

- If the context is not incomplete, or no such level exists, the walk is done.
- Otherwise the trail entry at m advances to the next rank, and its last bit is set until that child is visited. The replay level is set to m, ``restart`` is pulsed for one cycle and the root is the next node, at level 0.

This search is done in slab stage 4 from the registered trail, so a restart costs no extra cycle. A node at level j below the replay level m is replayed:

- It makes no leaf entry, since its leaves were requested on its first visit.
- For j below m - 1 the child of rank trail(j + 1) is entered and nothing is pushed.
- For j = m - 1 the child of the advanced rank is entered, the surviving children after it are pushed, and the replay ends.

If the trail child of a replayed node is now beyond the bound, so are all children after it, and the whole subtree is pruned. The node is then treated like a node without a next node, and the search starts again at the node's own level. The walk resumes exactly where the dropped entries would have taken it, because dropped entries are always the end of the remaining walk in order. It terminates because the trail only advances. Subtrees deeper than 16 levels are outside the specification's bounds, and their walk is not defined.

Leaf queue
----------

The leaf queue is one FIFO of node entries and done events. A node entry holds the slot, the epoch, the child base and a 4-bit mask of the surviving leaf children. A done event holds the slot and the epoch. Each cycle the output takes one item, which is the lowest remaining child of the head entry (``leaf_index`` = child base + k) or the done event. The head entry leaves the FIFO with its last leaf.

Node returns cannot be stalled, so every request holds a node entry from its issue. The child sort either fills the entry (one write a cycle, a cycle after the sort) or gives it back when the node has no surviving leaf child or its walk has stopped. The queue holds 12 node entries and one done event per slot, 20 entries at ``NUM_RAYS`` = 8. A slot has at most one done event outstanding, since its next ray starts only after the retire tracker has taken the last one. A done event is written in the same cycle as the last node entry of its slot at the earliest, and then behind it, so it never passes the slot's leaf requests. The output register has a holding register behind it, so ``leaf_ready`` only drives the output register's clock gate.

Stop and done
-------------

A terminate sets the slot's ``stopped`` bit and clears its stack in the cycle after the lane is registered. From that cycle on:

- The context is never picked for issue. A request of the slot parked in the holding register is dropped with its node entry.
- Node entries of the slot that reach the head of the leaf queue are dropped whole. A leaf of the slot parked in the queue's holding register is dropped.
- A return of the slot makes no leaf entry or push.

Requests and leaves that were already at the ports stay there until they are taken, as the handshake requires. Nothing else of the walk appears at the ports from the second cycle after the lane is registered.

A context reports done when its last node has left the child sort and either its walk is stopped, or its stack is empty and the trail has no level left to resume. A context that is ``READY`` when a terminate arrives reports done at once.

Reset
-----

The tile registers ``rst_n`` once before it reaches the control registers, because the pin arrives late and fans out widely. ``node_req_valid``, ``leaf_valid`` and ``restart`` are therefore low from the second ``clk`` edge at which ``rst_n`` is low. Datapath registers, the ray table rows, the stack fields and the queue storage have no reset.

Results
-------

The unit test (``tests/unit/tile/run.sh``) builds the tile with its testbench in Verilator and plays the top on generated scenes. For every ray it checks that no leaf is requested twice, that no leaf outside the walk allowed by the slab's results is requested, and that every leaf whose exact box the ray enters within its interval, with all its ancestors, at or before the final bound is requested. Without bound lanes the requested set must equal the slab's walk, and every node of that walk must have been fetched. It also checks the done event order, node requests and leaves that appear after a terminate, outputs during a reset, and the queue's fill and credit.

.. list-table::
   :header-rows: 1

   * - Run
     - Scene and top
     - Result
   * - walk
     - Random scenes to level 6, no hits
     - Pass (2 seeds)
   * - cull
     - Random scenes, bound lanes from 60% of leaves
     - Pass (2 seeds)
   * - terminate
     - As cull, a quarter of the hits terminate
     - Pass (2 seeds)
   * - deep, deepcull
     - A spine to level 12 or 14 with three siblings a level, overflows and restarts, no hits or 30% hits
     - Pass (2 seeds each)
   * - mixed
     - Both scene kinds, hits, terminates, rays without a walk
     - Pass (2 seeds)
   * - stall
     - Request port ready 30%, leaf port ready 15%, returns up to 20 cycles late, 30% of hits terminate
     - Pass (2 seeds)
   * - reset
     - Core reset of 16 cycles in mid-traffic
     - Pass (2 seeds)
   * - latency
     - One ray, port always ready, return latency 3
     - 6 cycles a step
   * - all but latency
     - ``NUM_RAYS`` set to 6 and to 10
     - Pass (1 seed each)

Each check was seen to fail on a changed copy of the RTL, with one of these faults:

- a push dropped
- the trail not advanced
- a done event written before the node entry
- the stop ignored
- a parked request kept after a terminate
- stopped leaves sent from the queue
- the leaf queue kept out of reset
- an unknown output in a four-state simulation
- an unused signal, for the lint step

The same runs pass in a four-state simulation, where the testbench also checks that no control output is unknown after reset.

A synthesis of ``rtu_tile`` alone at the SS corner with the RVT and LVT libraries and the functional constraints gave the figures below. They come from synthesis only, with wires estimated, and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, whole tile
     - 38,893 (7,674 registers, 110 clock gates)
   * - Cells, slab test
     - 20,675
   * - Cells, rest of the tile
     - 18,218 (short stack 6,558, ray table 4,387, leaf queue 2,161, child sort 1,454, pop select 1,294, scheduler 1,094, tile level 1,270)
   * - Worst slack, with the layout estimate of synthesis
     - +13 ps, in the slab
   * - Worst slack, ideal clocks before buffering
     - -132 ps in the slab, -11 ps outside it (bound lane to the bound register)

The tile is about 44% above the planned 27,000 instances, and the slab test alone takes about 77% of that plan. The sizing of ``NUM_RAYS`` must take this into account. No layout of the tile has been run against these figures yet.
