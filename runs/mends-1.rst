Run mends-1: leaf count and register block resets
==================================================

Four faults of the top's RTL at release 1.6 (RTL of eef3bdd) were mended in commit 415b946, each at its cause, and each has a unit test that fails on the old RTL and passes on the new one. The tile's RTL did not change.

Causes and mends
----------------

- Leaf count. ``rtu_leaf_arb`` counted a slot's leaf requests in flight in 12 bits, so 4,096 requests held at the intersection units wrapped the count to zero, and the retire tracker freed the slot as a miss while every request was still out. The interface sets no such limit. A subtree of 16 levels has at most 4^15 leaves, and a walk requests each at most once, so a ray makes at most 8 x 4^15 = 2^33 leaf requests. The count is now 34 bits, which holds every one of them.
- ``STATUS.CORE_RESET`` after a register reset alone. The register reset set the status register to 1, and the register left reset at the same edge at which a read waiting through the reset loaded ``csr_rdata``. The register now follows the synchronized core state with no reset of its own.
- Register reset at the hand-off of an access. The synchronized register reset falls with its pin, asynchronously to ``reg_clk``, and was sampled as data by the port state, the request level, the held access and the arming. Two flops of one net could take it at different edges, which could clear the held data while the request level stayed high for a whole ``reg_clk`` cycle, so the core performed a write of 0 or to another address. Only ``csr_ack``'s register and a new reset register (``u_csr.state_rst_n``) sample it now, and the rest of the register side takes that register at the second edge, all at once. ``csr_ack`` still falls at the first edge.
- Core reset at the perform of a read. ``perform`` took the port enable, which falls with ``rst_n``, so the acknowledge and the load of the read data could be decided at different edges, and the register side could answer with the previous read's data. The core side now acts on its registered tree leaf alone, and the register block has no port enable. The other units keep theirs, because the tree resets everything that they decide within two edges.

The constraints and the sign-off crossing reason now say where the reset assertion goes after the synchronizers. The minimum core reset, recomputed for an acknowledge that can rise up to two ``clk`` edges after ``rst_n`` falls, is 13 cycles, against the interface's 16.

Tests
-----

Each case was run on the RTL of bc432e9 (with that commit's harness where the ports differ) and on the mended RTL, with ``tests/unit/top/run.sh``'s build commands:

.. list-table::
   :header-rows: 1

   * - Harness
     - RTL of bc432e9
     - Mended RTL
   * - ``leaf_arb``, 4,095, 4,096, 5,000 and 8,192 requests of one slot held
     - ``FAIL held 4096 requests of slot 5, cycle 209603: slot count zero while its requests are held``, the same for 5,000 and 8,192; 4,095 passes
     - ``PASS leaf_arb: 0 failures``
   * - ``csr_status``
     - ``FAIL csr_status: 509 failures, first reads of 1 after 400 of 400 register resets alone, after 109 of 109 judged core resets ending inside one``
     - ``PASS csr_status: 0 failures``
   * - ``csr_skew``, register reset at a write's hand-off
     - ``FAIL``: 896 of 16,384 cases, 224 of 512 masks of 9 branches, among them "write 12 data 00000000"
     - ``PASS``: 0 of 128 cases, 4 masks of 2 branches
   * - ``csr_skew``, core reset at a read's perform
     - ``FAIL``: 192 of 26,624 cases, 32 of 128 masks of 7 branches, "read of 11 answered 00000001, the register held 00abcdef at its perform"
     - ``PASS``: 0 of 208 cases, no branch left to skew

``csr_skew`` generates a copy of ``rtu_csr`` from its source, in which each register that samples a reset input falling with its pin takes it through its own branch, either at the first edge or one edge late by a mask. With the mended block's reset register bypassed it fails again (448 of 8,192 cases). Each old defect was also shown alone on a copy that mends only the other side. The model cannot show a split inside one register (a change of ``SCENE_BASE`` into ``CONTROL`` through some bits of the held address), a branch more than one edge late, or metastability. ``csr_ack`` may fall one edge late where its own branch is late, which the interface now allows by stating that the first edge with a reset pin low is the first one that comes one ``clk`` period after the fall.

The ``csr`` harness now starts its checks once the core reset has reached the tree leaf. With the port enable gone from ``perform``, its random power-up state could perform an access in the first two edges, before any access was made. The tree clears that state before the register side leaves its own reset.

Layout
------

Only the top's layout changed. A development build of 415b946 gave SIGNOFF PASS for the tile and 29 of 30 top checks, the record failing as expected on the new cell count (18,424 synthesized cells against 16,981). The top met setup by 57.7 ps and hold by 6.9 ps, and drew 88.584 mW at the peak window (87.965 mW in release 1.6). Its own cells drew 13.978 mW against 13.358 mW, mostly in the leaf arbiter's wider counts and their clock. The router started detailed routing 28 tracks over its adjusted capacity, against 41 in release 1.6. The release run is recorded in release-1.7.

Not run: a top-level bench case with 4,096 leaf requests of one ray (the unit harness holds them at the arbiter), and the held address split between edges, which needs a skew inside one register.
