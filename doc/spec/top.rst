Traversal unit top
==================

The top (``rtu_top``) holds the eight tiles and the logic around them. It takes rays, prepares them and sends them to every tile, connects the tiles to the cache's four node ports, arbitrates their leaf requests onto the two leaf ports, merges the hit returns into a nearest hit per slot and sends bounds back to the tiles. When a ray is finished everywhere it returns the result. Its ports and registers are those of "BOULDER-RTU interface". The tiles are ``u_tile0`` to ``u_tile7``, each with ``tile_id`` tied to its number.

.. list-table::
   :header-rows: 1

   * - Module
     - Content
   * - ``rtu_ray_intake``
     - Ray port, holding register, ray checks, distance codes, slot choice, epochs, tags, ray bus
   * - ``rtu_recip``
     - Shared radix-8 reciprocal of the direction components
   * - ``rtu_node_port``
     - Arbitration, credits and return steering for one node port and its two tiles
   * - ``rtu_hit_merge``
     - Hit port registers, nearest hit per slot, bound lanes
   * - ``rtu_leaf_arb``
     - Tile leaf buffers, round robin onto the leaf ports, done events, outstanding counts
   * - ``rtu_retire``
     - Retire decision and result port
   * - ``rtu_csr``
     - Register port, handshake between the clocks, configuration and counters
   * - ``rtu_top_reset``
     - Reset synchronizers and the registered core reset tree

Pipeline
--------

Every port is registered close to its pin. An input reaches its register through at most an enable or a two-way choice, and an output leaves a register through the port enable alone. Counting edges of ``clk`` from the cycle in which a transfer takes place at a pin (cycle 0):

.. list-table::
   :header-rows: 1

   * - Path
     - Edge 1
     - Edge 2
     - Edge 3
   * - Ray in
     - holding register
     - checks and codes registered, reciprocal starts
     - first reciprocal step
   * - Node request from a tile
     - port register (``nodeP_req_valid``)
     -
     -
   * - Node return
     - return register, drives the tile's input register
     - tile input register
     -
   * - Hit return
     - hit port register
     - nearest hit and lane stage
     - bound lane register, to every tile
   * - Leaf request from a tile
     - tile buffer in the top
     - leaf port register
     - outstanding count
   * - Done event from a tile
     - tile buffer in the top
     - done event register
     - slot's done bit, retire decision follows

The tiles register the bound lanes at their inputs (edge 4) and cull at edge 5. The merge's compare and update is the only loop of the top, and it closes in one cycle.

Ray intake
----------

The intake holds one ray beyond the ``NUM_RAYS`` slots. ``ray_in_ready`` is high when the holding register is empty, ``CONTROL.INTAKE_EN`` is set and the intake is out of reset. The holding register also takes the current ``SCENE_BASE`` and ``SCENE_MASK``, and it has its own clock gate, since it is written once per ray.

In the cycle after acceptance the intake checks the ray and registers the results:

- A negative t_min, -0 included, is replaced by +0.
- The ray is rejected if any field is a NaN, if an origin or direction component is infinite, or if t_min is then greater than t_max.
- A direction component with a biased exponent below 95 (magnitude below 2^-32, zero and subnormals included) marks its axis small.
- t_min is converted to its 16-bit code rounding down (FP32 bits 30:15), and t_max rounding up, with +inf giving ``FFFF``.

On a small axis the ray bus carries the widening t_max x 2^(e - 126) instead of a reciprocal, where e is the direction's biased exponent. A subnormal has e = 0, so ``floor(log2 |d|) + 1 = e - 126`` holds for it too. It is an exponent add on t_max. The widening is 0 for a zero component and +inf for an infinite t_max. When the product falls below the normal range, which takes t_max below about 2^-95, it is raised to 2^-126 (``00800000``) so that it still bounds the travel.

Reciprocal
~~~~~~~~~~

The reciprocal of a non-small component is the FP32 value of 1/d truncated toward zero, as an exact digit recurrence gives it. For d = 1.m x 2^(e-127) the significand of 1/1.m lies in (0.5, 1) when m > 0, so its first quotient bit is always 1. The recurrence starts from the remainder after that bit, r = 2 - 1.m, and each step takes three more bits:

- The trials 8r - kd for k = 1 to 7 are formed at once, each as a carry-save sum of 8r and at most two shifted copies of d (7d is 8d - d), followed by one carry-propagate add.
- The trials fall as k rises, so their signs form a thermometer code. The largest non-negative trial gives the digit and the next remainder.

Eight steps give 25 quotient bits, of which the last is dropped. The result exponent is 253 - e, or 254 - e with a zero significand when m = 0. Components of 2^126 and above give subnormal reciprocals, shifted right by one or two places, which truncation allows without further bits.

The unit is shared by the three axes and skips small axes and rejected rays:

.. list-table::
   :header-rows: 1

   * - Axes divided
     - Edges from acceptance to the allocation
     - Edges from acceptance to beat 3 on the ray bus
   * - 3
     - 26
     - 29
   * - 2
     - 18
     - 21
   * - 1
     - 10
     - 13
   * - 0
     - 2
     - 5

These hold when a slot is free. Otherwise the prepared ray waits in the holding register, so a freed slot starts its walk within a few cycles. The next ray is accepted once the last beat has left, so intake takes at most one ray every 30 cycles when all three axes are divided. A workload with fewer than about 90 node tests per ray is limited by intake before it reaches 3 node tests per cycle.

Allocation and ray bus
~~~~~~~~~~~~~~~~~~~~~~

When the ray is prepared and a slot is free, the intake takes the lowest free slot, toggles its epoch and writes its tag into the slot's tag register (one clock gate per slot). The allocation, with the ray's t_max and the reject flag, goes to the merge and the retire tracker one cycle later. A ray that is not rejected is sent in four beats on consecutive cycles, as the ray bus table of "BOULDER-RTU interface" gives them, with ``ray_walk[k]`` set to the ray's ``SCENE_MASK`` bit k. A rejected ray takes a slot too, but its eight done bits are set at allocation and nothing is broadcast, so it leaves as a miss through the normal retire path.

Node ports
----------

Node port p serves tiles 2p and 2p + 1. The port accepts a tile's request when it holds fewer than 8 requests, counted from acceptance until the node returns, and its skid entry is free. When both tiles request, the tile that was not served last goes first, and a lone requester is served every cycle. Note that the ready of one tile depends on the other tile's valid in the same cycle, so both tiles of a pair are placed beside their port.

Accepted requests go to the port register. While the cache holds ``nodeP_req_ready`` low, one more request waits in a skid entry, so the tiles' ready never waits on the cache's ready pin. An 8-entry FIFO keeps the requesting tile of every accepted request. ``nodeP_rsp_ready`` is high whenever the port is out of reset, because no request is accepted without room for its return. A return is registered once with its tile from the head of the FIFO, and that register drives the tile's node input register directly. Returns also count for ``NODE_COUNT``.

Hit merge
---------

Each slot holds its best hit as a distance, a found bit and a primitive. At allocation the distance is the ray's t_max and found is clear. Hits are ordered by the key (distance, no hit, primitive), in which a found hit comes before the initial t_max at the same distance, so a hit at exactly t_max is taken.

A hit return is registered at the hit port (edge 1). A return merges when found is set and the distance's sign bit is clear. In the next cycle each port's hit is compared with the current best of its slot, and the two hits with each other. When both hit one slot, the nearest of the three stands, ties going to the lower primitive. Terminate is taken only with a merged hit. It is merged like any other hit, so a nearer hit in the same cycle keeps its place.

A lane is sent for a hit that changed its slot's best, or that terminates. Lane i carries the slot, the epoch read at the compare (edge 2), the slot's merged distance converted rounding up, and terminate. ``merge_busy`` marks a slot while a return of it is in the hit register, the lane stage or the lane register, so a slot is never freed, and its epoch never toggled, under a lane of the old ray. ``hitJ_ready`` is high whenever the merge is out of reset.

Leaf arbiter
------------

Each tile's leaf queue feeds a two-entry buffer in the top, so ``leaf_ready`` is a register output at full rate. A done event at a buffer head is passed to the retire tracker at once and uses no leaf port. Every cycle the arbiter takes at most one leaf request for each leaf port, round robin over the tiles with a request at their head, port 0 first. Each leaf port has an output register and a skid entry, like the node ports.

A tile is not offered to a port while an earlier request of that tile waits in the other port's registers. Each tile's requests therefore leave at the leaf ports in the order that the tile made them, although one port may stall while the other runs. The request data is the leaf index, the slot, the slot's tag and four zero bits.

A slot's outstanding count rises one cycle after its request is granted and falls at each hit return, found or not. Both ports may move one count in the same cycle. A subtree has nodes on 16 levels, 0 to 15, and a node on level 15 may still have four leaf children, so a subtree has at most 4^16 leaves. A walk requests each at most once, since a replayed node makes no leaf entry, so a ray has at most 8 x 4^16 = 2^35 leaf requests. The count is 36 bits wide and holds all of them in flight. A done event of a tile reaches the retire tracker through the same buffer, behind the tile's requests, so every request of the tile is counted before its done bit is set.

Retire
------

A slot retires when its eight done bits are set, its outstanding count is zero and the merge holds nothing for it. Done events whose epoch differs from the slot's are dropped. A round robin over the slots picks one that may retire whenever the result register is empty, and the result is loaded as below. The slot stays allocated until the result is taken at the result port, and only then can intake use it again.

.. list-table::
   :header-rows: 1

   * - Result
     - ``result_distance``
     - ``result_prim``
   * - Hit found
     - merged distance, sign clear
     - merged primitive
   * - Miss, or rejected ray
     - ``7F800000``
     - ``FFFFFFFF``

Register block
--------------

The register map is that of "BOULDER-RTU interface". ``ID`` and ``STATUS`` live in the register domain and are answered at the next ``reg_clk`` edge, as are writes to them and accesses to the other addresses below 0x10. ``STATUS.CORE_RESET`` is the core's reset tree leaf, synchronized into ``reg_clk`` and registered once without a reset, so it is true at the first access after a register reset.

An access to a core address is passed to the core by a four-phase level handshake. Both levels reset to 0 in their own domain.

.. list-table::
   :header-rows: 1

   * - State (``reg_clk``)
     - Code
     - Action
   * - Idle
     - 00
     - On ``csr_req``, answer a register address at once, or hold the address, write flag and data
   * - Wait free
     - 01
     - Raise the request level once the synchronized acknowledge is low
   * - Wait done
     - 11
     - On the synchronized acknowledge, take the core's read data, drop the request level and raise ``csr_ack``
   * - Answer
     - 10
     - Drop ``csr_ack`` when ``csr_req`` falls

Every step of the state changes one bit of its code.

The core acts when its synchronized request is high, its acknowledge is low and its tree leaf is out of reset. It performs the access, registers the read data and raises the acknowledge, which it drops once the request is low again. The held access and the core's read data cross between the clocks unsynchronized, and each is stable for at least two edges of the receiving clock before the level that qualifies it arrives.

Three rules keep a reset of one side from creating or repeating an access:

- No reset may leave the registers that cross to the other domain, or decide what crosses, in a state that no single edge of their clock gives. A reset pin falls at any time, so registers that sample the synchronizer output can take the fall at different edges. On the register side only ``csr_ack``'s register and a reset register sample it as data. The port state and the request level take it through an OR with the reset register, which holds the fall off until the reset register has taken it, so they enter reset together at the second ``reg_clk`` edge with ``reg_rst_n`` low, while ``csr_ack`` falls at the first. The release is not registered again: they leave reset with ``csr_ack``'s register, when the synchronizer output rises at the second ``reg_clk`` edge after ``reg_rst_n`` rises, and a request raised by then is answered at the third. In the cycle after that edge the reset register is still low, so a new fall reaches the port state and the request level at once, and their registers can take it at different edges. They then hold their reset values, and a split does no harm: the port state's two registers together give Idle or the next state, because a step changes one bit, and the request level cannot rise from Idle. The arming and the held access have no reset. The core side takes its registered tree leaf and no port enable, so its acknowledge and its read data are decided at one ``clk`` edge.
- The held access loads only at a ``reg_clk`` edge at which the port is idle and the request level is already low, and the request level rises from Wait free, one edge later at the earliest. The core stops sampling the held access two ``clk`` edges after the request level falls, before the next ``reg_clk`` edge, so no reset or new access changes it under the core.
- A ``csr_req`` that stays high through a whole register reset is not taken again, since the core may have performed it already. The arming falls at the edge after the port leaves Idle and rises at any edge with ``csr_req`` low, in a reset or out of it, so it follows the port state's registers and never samples a reset. The port takes a new access once it has seen ``csr_req`` low at any edge of the reset or after it. A request that rose in the cycle after a release and that a new fall in that cycle kept the port from taking is taken after the new reset, since the core never saw it.

Counters take their events through one register stage. A write and a count in the same cycle leave the written value. ``CONTROL``, ``SCENE_BASE`` and ``SCENE_MASK`` share a clock gate that opens for a write to them and during reset.

Resets
------

Each reset is asserted at its pin through one reset synchronizer per domain and applied synchronously. The core reset then runs through two registered levels. The root register feeds one leaf register per tile (``rst_n`` of the tile) and one per top unit, so the tiles and the top leave reset on the same edge. Counting edges of ``clk`` after ``rst_n`` rises, the synchronizer releases at edge 2, the root at edge 3 and the leaves at edge 4, and edge 5 is the first at which the unit acts. That is within the 8 cycles that the interface allows.

No port accepts a transfer in reset. Every ready and valid at a port is the logic's own signal ANDed with the unit's port enable, which is the synchronizer output ANDed with the unit's leaf. The synchronizer output falls at once with ``rst_n``, so the ports close before the first ``clk`` edge with ``rst_n`` low, two edges before the tree reaches the logic. Everything that the enable decides in these two edges is reset by the tree, apart from a transfer at the pins, which the core reset may take or drop. The register block has no port enable, because its acknowledge and read data cross to ``reg_clk`` and survive the core reset.

The register reset reaches the register block through its own synchronizer, whose output falls at once with ``reg_rst_n``. Only ``csr_ack``'s register and the block's reset register sample its fall. Both take it as data, so either can go metastable at the edge that meets the fall; the reset register then has one ``reg_clk`` period to settle before the rest of the register side takes it. The port state and the request level enter reset through the OR with the reset register, one edge after ``csr_ack`` outside the cycle after a release, and leave it with the synchronizer output, as given under Register block.

The path from the synchronizer output to the port outputs needs a timing exception in the constraints. Its rise never reaches a port, because the unit's leaf rises two edges later and masks it. Its fall is the asynchronous assertion, which must reach the ports within one ``clk`` period. It is therefore constrained as a maximum delay of one ``clk`` period rather than as a path from a register to a port. As a synchronous path it misses the output budget of the south ports by a few picoseconds at the first synthesis, and by more once the synchronizer is placed far from some of the port groups.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The specification's minimum lengths are 16 ``clk`` cycles (18.8 ns) for ``rst_n`` and 4 ``reg_clk`` cycles (20 ns) for ``reg_rst_n``. For the top's own logic both are long enough.

The core reset is set by the handshake. Suppose the core performs an access and raises its acknowledge just before ``rst_n`` falls. The register side can still catch that acknowledge, complete the access and drop the request level. The core must then see the request low before it acts again, or it repeats the access after the reset. The worst case is:

.. list-table::
   :header-rows: 1

   * - Step
     - Time after the acknowledge rises
   * - Acknowledge through the register side's synchronizer (two ``reg_clk`` edges)
     - 10 ns
   * - State machine drops the request level (next ``reg_clk`` edge)
     - 15 ns
   * - Request through the core's synchronizer (two ``clk`` edges)
     - 17.4 ns

The core acts no earlier than edge 5 after ``rst_n`` rises, which is at least 4.7 ns after the rise. The core side stops acting only when the tree's leaf falls, at the second ``clk`` edge after ``rst_n`` falls, so the acknowledge rises at most 2.4 ns after ``rst_n`` falls. A reset of L cycles therefore needs 1.176 L + 4.7 > 17.4 + 2.4 ns, which gives L of 13 cycles or more. The 16 cycles leave 3.7 ns. With a 4-cycle reset the ``csr`` unit test shows accesses performed again after their acknowledge. The tree needs only three edges in reset to apply it. The tile's own needs are given in "Traversal tile".

The register reset must hold the request level low long enough for the core to see it fall, which takes two ``clk`` edges (2.4 ns) and so one ``reg_clk`` edge. It must also last until the acknowledge synchronizer holds the core's true level, which it does once two edges have passed in reset. The reset register delays the entry by one edge and not the release, so a pin held low for N ``reg_clk`` cycles keeps the port state in reset for N + 1 edges, or for N where the reset register takes the fall one edge late. Two cycles therefore meet both, and the specification's 4 leave a margin of two edges. The ``csr`` unit test, in which every register takes the fall at the first edge, passes with a one-cycle register reset as well.

A core reset that hits between the core's acknowledge and the register side seeing it can leave the register side waiting, and the core then performs the access again after the reset. The first performance is erased by the reset, so exactly one performance is seen from the ports.

Unit tests
----------

``tests/unit/top/run.sh`` builds each harness with Verilator in ``build/top/unit`` and runs it. Every harness has been seen to fail on a changed copy of the RTL.

.. list-table::
   :header-rows: 1

   * - Harness
     - Checks
   * - ``recip``
     - Every result against the exact truncated quotient, on 180 edge divisors and 20,000 random sets of one to three axes, and the cycle count
   * - ``intake``
     - Reject rule, codes, reciprocals and widenings on the ray bus, beat order, slot choice, epochs, tags and the allocation latency, on 12,900 random and special rays
   * - ``merge``
     - Two hits on one slot in one cycle, ties between ports and with the held hit, terminate with a nearer hit, a hit at t_max, ignored returns, and 200,000 random cycles against a per-slot model, lanes and ``merge_busy`` included
   * - ``node_port``
     - Turns between contending tiles, a lone requester every cycle, both at full rate, the 8-request limit, and returns steered in order under random stalls and latencies
   * - ``leaf_arb``
     - Port 0 for a lone request, equal round-robin shares at two requests per cycle, per-tile order at the ports, request fields, and no zero count while a request ahead of a passed done event is out. One slot then has 4,095, 4,096, 5,000 and 8,192 requests from all tiles taken on both ports and held before any returns, while another slot holds 100. Neither count may read zero before its last return, and the idle slots' counts must stay at zero
   * - ``leaf_count``
     - One slot's count written through the simulator as it stands after 2^35 - k leaf requests (k up to 40), then the last k requests from all tiles on both ports and up to 40 returns, on six slots. The count must read exactly 2^35 and then 2^35 less the returns, never zero, and the idle slots must stay at zero. Counts just above 2^32, 2^33, 2^34, 3 x 2^33 and 7 x 2^32 may read zero only at their last return. The arithmetic near the top is what runs: 2^35 real requests and the retire tracker's use of the zero flag are not
   * - ``csr``
     - About 10,000 accesses from a random start state, with core, register and joint resets of minimum length at random points of a transfer and accesses in the first cycle after each reset. No access may be created, performed twice between core resets or performed after its acknowledge. Read values and the counters' write-wins rule are checked too
   * - ``csr_status``
     - ``STATUS`` read at the first ``reg_clk`` edge after a register reset alone of 4 to 6 cycles, 400 times with the phases of the pin and of both clocks swept, must be 0. After a core reset that ended inside a register reset, the first read must be 0 once ``rst_n`` has been high for 8 ``clk`` and 4 ``reg_clk`` cycles. While a core reset that began that long ago lasts, it must be 1
   * - ``csr_release``
     - 4,000 register resets alone of 4 to 7 cycles, with ``reg_clk`` from 2.4 to 12 ns and the pin's rise swept against both clocks. A read of ``ID`` or ``STATUS`` raised after the first, the second or a later edge of the reset, or after the rise but before the third ``reg_clk`` edge after it, must be answered at that third edge, and later ones at the next edge. A core access raised in the reset must be performed from the second ``clk`` edge after the request level rises at the fourth edge, and answered three ``reg_clk`` edges after the core's acknowledge. A request held high through the reset must not be answered until it has been seen low, and one dropped at an edge of the reset and raised again must be answered at the third edge. ``csr_ack`` must be low from the first edge of the reset to the second after the rise
   * - ``csr_skew``
     - A copy of ``rtu_csr`` generated from the source, in which every register that samples a reset input falling with its pin (the synchronized register reset, and a port enable where the block has one) takes it through its own branch, early or one edge late by a mask. A late branch sees its input as it was just after the previous edge, and a register of up to 4 bits takes the fall bit by bit. Every mask is run with the fall in each cycle of a ``SCENE_MASK`` write's hand-off to the core, and of a core read of ``SCENE_BASE`` whose read data register holds another value. The core may perform only an access that was made, once, with its own fields, an acknowledged read must return the register's value, and every core register must end at its reset value or at the value of the last write that the core performed. ``csr_ack`` must fall at the first ``reg_clk`` edge, or at the second when its own branch is late. Every mask is also run with a second register reset falling across the cycle after a first one's release, just after a write of ``SCENE_MASK``, a read of ``ID`` or a write of ``STATUS`` was raised, and the core must never perform an address below 0x10. A split inside a wider register, a branch more than one edge late and metastability are not modelled
   * - ``top``
     - The top with its eight tiles on a two-level scene, with 300 rays under random stalls and random hit returns (ties, ignored returns and terminates included). Each ray gives one result: the nearest of its merged hits, one of them after a terminate, or a miss. A ``SCENE_MASK`` write changes only later rays. A core reset of minimum length in mid-traffic closes every port, and the ray port opens again within 8 cycles
