BOULDER-RTU interface
=====================

BOULDER-RTU takes rays, walks the scene's bounding volume hierarchy with eight traversal tiles and returns the nearest hit of each ray. This note gives what is seen at the ports of ``rtu_top`` and ``rtu_tile`` and in the registers, fully enough to verify the unit from them. Every port is valid/ready unless noted. A transfer takes place in a cycle of its clock in which both valid and ready are high. A valid that has been raised stays high, with its data unchanged, until the transfer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 850 MHz. Every port below is synchronous to it, except the register port.
   * - ``reg_clk``
     - in
     - Register clock, 200 MHz, asynchronous to ``clk``. Only the register port is synchronous to it.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released synchronously inside. Minimum length 16 ``clk`` cycles.
   * - ``reg_rst_n``
     - in
     - Register reset, active low. Asserted asynchronously, released synchronously inside. Minimum length 4 ``reg_clk`` cycles.

Both clocks run during reset. The two resets are independent and may overlap in any way. A reset pin is asynchronous, so the first edge at which it is low means the first edge that comes at least one ``clk`` period (1.176 ns) after it falls.

Rays and results
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ray_in_valid``, ``ray_in_ready``
     - in, out
     - Ray handshake.
   * - ``ray_in_data[255:0]``
     - in
     - FP32 fields, lowest first: origin x, y, z (95:0), direction x, y, z (191:96), t_min (223:192), t_max (255:224).
   * - ``ray_in_tag[15:0]``
     - in
     - Returned with the result and sent with every leaf request of the ray. The unit does not interpret the tag, so rays in flight may share one.
   * - ``result_valid``, ``result_ready``
     - out, in
     - Result handshake.
   * - ``result_tag[15:0]``
     - out
     - Tag of the ray.
   * - ``result_distance[31:0]``
     - out
     - FP32 distance of the reported hit, or +inf (``7F800000``) for a miss.
   * - ``result_prim[31:0]``
     - out
     - Primitive index of the reported hit, or ``FFFFFFFF`` for a miss.

The unit holds ``NUM_RAYS`` rays in slots (8) and one more in a holding register. ``ray_in_ready`` is high when the holding register is empty, ``CONTROL.INTAKE_EN`` is set and the core is out of reset. An accepted ray takes its copy of ``SCENE_BASE`` and ``SCENE_MASK`` in the cycle of the transfer, so a register write affects only rays accepted after it.

A NaN in any field, t_min included whatever its sign, makes the ray a miss. Otherwise intake replaces a negative t_min (or -0) by +0, and takes a t_max of -0 as +0. A ray whose origin or direction holds an infinity, or whose t_min is then greater than t_max, is a miss too, so every ray with a negative t_max is a miss. Intake answers each of these misses without a walk. A t_max of +inf is legal.

Results leave in any order. Each accepted ray gives exactly one result. The result of a ray that no hit return terminated is its nearest hit: the hit of least distance among all hit returns of the ray with found set, ties going to the lower primitive index, or a miss if there is none. For a ray that a terminate ended, the result is a hit of that ray (a hit return of it with found set) within its interval, not always the nearest.

The walk is conservative for rays and scenes inside these bounds:

- origin components, node origins and plane coordinates of magnitude below 2^32, with subnormal values taken as zero;
- direction components of magnitude below 2^32;
- grid step exponents from 2^-32 to 2^24 (biased ``ex``, ``ey``, ``ez`` from 95 to 151).

A direction component whose magnitude is below 2^-32 (zero and subnormals included) is small. On a small axis the tile compares the ray origin with the child's planes in coordinates, widened by an upper bound of the travel along that axis within the ray's interval, and uses no reciprocal.

Node ports
----------

Node port p (0 to 3) serves tiles 2p and 2p+1.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``nodeP_req_valid``, ``nodeP_req_ready``
     - out, in
     - Node request handshake.
   * - ``nodeP_req_index[23:0]``
     - out
     - Node index.
   * - ``nodeP_rsp_valid``, ``nodeP_rsp_ready``
     - in, out
     - Node return handshake. ``nodeP_rsp_ready`` is high whenever the core is out of reset.
   * - ``nodeP_rsp_data[319:0]``
     - in
     - The node, in the format below.

The cache returns the nodes of one port in the order of the requests, at any latency of one cycle or more. A port has at most 8 requests outstanding. When both tiles of a port have a request, the port takes them in turn; a tile that requests alone is served every cycle.

.. list-table:: Node format
   :header-rows: 1

   * - Bits
     - Field
   * - 71:0
     - Node origin x, y, z, each FP32 bits 31:8 (the builder clears the 8 low mantissa bits)
   * - 95:72
     - Grid step exponents ex, ey, ez, 8 bits each, biased like FP32 (step 2^(e-127))
   * - 119:96
     - Child base index
   * - 127:120
     - Child kinds, 2 bits each, child 0 lowest: 0 empty, 1 internal, 2 leaf, 3 taken as empty
   * - 319:128
     - Planes, 8 bits each. Byte p = 6 x child + 2 x axis + h (axis x 0, y 1, z 2; h 0 for lo, 1 for hi)

Child k has index ``child_base + k`` (modulo 2^24). Its box on axis a runs from ``origin_a + lo x 2^(e_a-127)`` to ``origin_a + hi x 2^(e_a-127)``, with lo at most hi. The root of tile k's subtree for a ray is node ``SCENE_BASE + k``, using the ray's copy of ``SCENE_BASE``. A subtree is at most 16 levels deep, its root at level 0.

Leaf requests and hit returns
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``leafJ_req_valid``, ``leafJ_req_ready``
     - out, in
     - Leaf request handshake, J = 0, 1.
   * - ``leafJ_req_data[47:0]``
     - out
     - Leaf index (23:0), slot (27:24), ray tag (43:28), zero (47:44).
   * - ``hitJ_valid``, ``hitJ_ready``
     - in, out
     - Hit return handshake. ``hitJ_ready`` is high whenever the core is out of reset.
   * - ``hitJ_slot[3:0]``
     - in
     - Slot of the leaf request that this return answers.
   * - ``hitJ_found``
     - in
     - A primitive of the leaf was hit within the ray's interval.
   * - ``hitJ_terminate``
     - in
     - End the ray: no further leaf requests are needed. Taken only with found.
   * - ``hitJ_distance[31:0]``, ``hitJ_prim[31:0]``
     - in
     - FP32 distance and primitive index of the hit, valid with found.

Every leaf request gets exactly one hit return on the hit port of the same number, in any order and at any latency. Requests of a ray that the unit made before its walk stopped can still leave after a terminate, and each leaf request among them still gets its hit return. The intersection unit returns in a return its nearest hit among the leaf's primitives, with distance from the ray's t_min (after the clamp to +0) to its t_max. A hit with its sign bit set is ignored.

A tile offers one leaf request at a time, and its requests leave in the order that the tile made them, across both leaf ports. Each cycle the leaf arbiter takes at most one request for each leaf port, round robin over the tiles that have one, port 0 first. Which tile and which leaf port a request goes to is otherwise free, as is the order between tiles.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``csr_req``
     - in
     - Request level. Raised with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable, held until ``csr_ack`` rises, then dropped.
   * - ``csr_ack``
     - out
     - Acknowledge level. Rises when the access is done (``csr_rdata`` valid for a read) and falls after ``csr_req`` falls.
   * - ``csr_write``
     - in
     - 1 for a write, 0 for a read.
   * - ``csr_addr[7:0]``
     - in
     - Register address.
   * - ``csr_wdata[31:0]``, ``csr_rdata[31:0]``
     - in, out
     - Write and read data. ``csr_rdata`` holds its value while ``csr_ack`` is high.

The port is a four-phase handshake on ``reg_clk``: a new request is raised only after ``csr_ack`` has fallen. Addresses 0x00 to 0x0F are in the register domain and are answered at once. Addresses 0x10 to 0xFF are in the core domain. An access to a core address is passed to the core by a level handshake between the domains, and ``csr_ack`` stays low until the core is out of reset and has performed it.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - ``52545530``
     - Identification.
   * - 0x01
     - ``STATUS``
     - RO
     - live
     - Bit 0 ``CORE_RESET``: the core domain is in reset, as seen from the register domain. It follows the core's reset with a delay of at most 4 ``reg_clk`` cycles, so a core reset shorter than that can pass unseen.
   * - 0x10
     - ``CONTROL``
     - RW
     - 1
     - Bit 0 ``INTAKE_EN``: the ray port may accept rays.
   * - 0x11
     - ``SCENE_BASE``
     - RW
     - 0
     - Bits 23:0, the index of tile 0's subtree root; tile k starts at ``SCENE_BASE + k``.
   * - 0x12
     - ``SCENE_MASK``
     - RW
     - ``FF``
     - Bit k set: tile k walks each ray. Clear: tile k reports done at once.
   * - 0x13
     - ``IN_FLIGHT``
     - RO
     - 0
     - Bits 3:0, rays accepted whose result has not been taken, the holding register included.
   * - 0x20
     - ``RAY_COUNT``
     - RW
     - 0
     - Results taken at the result port.
   * - 0x21
     - ``NODE_COUNT``
     - RW
     - 0
     - Node returns taken at the four node ports.
   * - 0x22
     - ``LEAF_COUNT``
     - RW
     - 0
     - Leaf requests taken at the two leaf ports.
   * - 0x23
     - ``RESTART_COUNT``
     - RW
     - 0
     - Restarts of a walk from its subtree root after a stack overflow, over all tiles.

Other addresses read as 0 and ignore writes. Unused bits read as 0. The counters are 32 bits wide and wrap. A write to a counter sets it to the written value; when a write and a count meet in one cycle, the write wins and that cycle's count is lost. A write to a read-only register is ignored and acknowledged.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - Test mode: the reset synchronizers are bypassed by their pins.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Test buses, shared between the tiles' chains and the top's own chains as the test access note gives.

In functional use ``scan_en`` and ``test_mode`` are held at 0, and ``scan_out`` carries no meaning.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two hit returns for one slot in one cycle
     - Both are merged with the slot's best hit in one step. The nearest wins, ties going to the lower primitive index.
   * - A terminate and a nearer found hit for one slot
     - The nearest merged hit is the result, and the terminate ends the ray.
   * - Both tiles of a node port request in one cycle
     - The port takes them in turn. A tile that requests alone is served every cycle.
   * - Several tiles with a leaf request
     - Round robin over the tiles that have one, port 0 first, at most one request per leaf port per cycle.
   * - A bound and a push of the same slot in one tile cycle
     - The bound applies to the pushed entries too.
   * - A register write and a count of the same counter in one cycle
     - The write wins, and that cycle's count is lost.
   * - A register write to ``SCENE_BASE`` or ``SCENE_MASK`` while rays are in flight
     - Rays already accepted keep their copy. Rays accepted later use the new value.
   * - Results of several finished rays
     - The order is free.
   * - Accesses during and after each reset
     - As given under "Resets".

Resets
------

Core reset (``rst_n``) alone:

- every ray in flight and in the holding register is lost without a result; the cache and the intersection units are reset with the core, so no node or hit return crosses the reset;
- ``ray_in_ready``, ``nodeP_rsp_ready`` and ``hitJ_ready`` are low, and ``result_valid``, ``nodeP_req_valid`` and ``leafJ_req_valid`` are low, from the first ``clk`` edge at which ``rst_n`` is low until the unit is out of reset, at most 8 ``clk`` cycles after ``rst_n`` rises;
- the core registers return to their reset values;
- ``STATUS.CORE_RESET`` reads 1, and a core access waits with ``csr_ack`` low until the core is out of reset and has performed it. An access that the core performs at one of the first two ``clk`` edges at which ``rst_n`` is low is taken as made before the reset and can be acknowledged. An access to a register address is answered as usual.

Register reset (``reg_rst_n``) alone:

- ray traffic and the core registers are untouched;
- ``csr_ack`` is low from the first ``reg_clk`` edge at which ``reg_rst_n`` is low; an access in progress is cancelled: the core performs it once or not at all, and no access is created;
- a ``csr_req`` held high through the reset is not taken as a new request until it has been seen low; one that was low at a ``reg_clk`` edge less than one ``clk`` period after the fall, and rose before the next edge, may be taken after the reset or wait until it has been seen low, and so may one that rose after the second ``reg_clk`` edge after the rise that ended a previous register reset, where the fall comes before the third;
- the first access after the reset is answered normally.

A reset of one side can cancel an access but never create one or repeat one. A core reset returns every core register to its reset value, so an access that the core had performed but not yet acknowledged is performed again after the reset, with the effect of one access made after it.

Tile interface
--------------

``rtu_tile`` is hardened once and placed eight times. Its ports, all on ``clk``:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Clock and synchronous reset, active low, from the top's registered reset tree.
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - Scan. The chains are stitched after placement.
   * - ``tile_id[2:0]``
     - in
     - The tile's number k, tied at the top.
   * - ``ray_valid``, ``ray_beat[1:0]``, ``ray_slot[3:0]``, ``ray_epoch``, ``ray_data[63:0]``
     - in
     - Ray bus, four beats a ray (below), no ready.
   * - ``ray_walk``
     - in
     - With beat 3: 1 to walk the ray, 0 to report done at once (``SCENE_MASK`` bit k).
   * - ``bound_valid[1:0]``, ``bound_slot[7:0]``, ``bound_epoch[1:0]``, ``bound_value[31:0]``, ``bound_terminate[1:0]``
     - in
     - Two bound lanes, lane i in bits 4i+3:4i of the slot and 16i+15:16i of the value. No ready.
   * - ``node_req_valid``, ``node_req_ready``, ``node_req_index[23:0]``
     - out, in, out
     - Node request.
   * - ``node_rsp_valid``, ``node_rsp_data[319:0]``
     - in
     - Node return, in request order, no ready.
   * - ``leaf_valid``, ``leaf_ready``, ``leaf_done``, ``leaf_slot[3:0]``, ``leaf_epoch``, ``leaf_index[23:0]``
     - out, in, out, out, out, out
     - Leaf queue output: a leaf request, or a done event (``leaf_done`` high) for the slot. ``leaf_done``, ``leaf_slot``, ``leaf_epoch`` and ``leaf_index`` are payload and mean something only while ``leaf_valid`` is high. ``leaf_done`` is cleared by reset but reloads from the queue's head entry, which has no reset, whenever the output register is free, so it can be unknown while ``leaf_valid`` is low (after reset, for example).
   * - ``restart``
     - out
     - High for one cycle when a walk restarts from its subtree root.

.. list-table:: Ray bus beats
   :header-rows: 1

   * - Beat
     - Bits 31:0
     - Bits 63:32
   * - 0
     - origin x
     - origin y
   * - 1
     - origin z
     - axis value x
   * - 2
     - axis value y
     - axis value z
   * - 3
     - t_min (15:0), t_max (31:16)
     - scene base (55:32), small axes x y z (58:56), zero (63:59)

The beats of one ray come in order in consecutive cycles. The axis value is the FP32 reciprocal of the direction component rounded toward zero, or on a small axis the widening ``2^(floor(log2 |d|) + 1) x t_max`` (0 when the component is zero, +inf when t_max is +inf, ``floor(log2 |d|)`` taken as -127 for a subnormal, and a nonzero widening below 2^-126 raised to 2^-126).

Distances in the tile are 16-bit codes of non-negative values: bits 30:15 of the FP32 value, so codes order like values. t_min is converted rounding down and t_max rounding up. A t_max of +inf, or a finite one that rounds up past the largest finite code ``FEFF``, gives the top code ``FFFF``. A bound is the merged hit distance converted rounding up.

A bound lane with a slot and epoch that match the slot's current ray drops every stack entry of that slot whose distance is greater than the bound. With terminate set it drops every entry of the slot and stops the slot's walk. A bound that reaches the stacks in the same cycle as a push of that slot applies to the pushed entries too. A mismatched epoch is ignored.

A tile makes no leaf request or push for a stopped walk, and reports done only after the last node of the walk has left its child sort. Its done event follows all its leaf requests for the slot.
