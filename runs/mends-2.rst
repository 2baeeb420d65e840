Run mends-2: register reset release, arming and leaf count width
================================================================

Three faults of the top's RTL at release 1.7 (commit 3c556aa) were mended, each at its cause, and each has a unit test that fails on the RTL before its mend and passes after it. All three came from the mends of run mends-1. The tile's RTL did not change.

Causes and mends
----------------

- Register reset release (commit 6a767d2). The reset register that mends-1 added (``u_csr.state_rst_n``) registered the synchronizer output once more, so it delayed the release as well as the entry. After a register reset the port state was still in reset at the second ``reg_clk`` edge after ``reg_rst_n`` rose, and a request raised in the reset got ``csr_ack`` at the fourth edge, one later than the integration notes' "two ``reg_clk`` edges after ``reg_rst_n`` rises" and the top note's answer at the next edge. Every access raised in the first cycles after a register reset came one edge late, core addresses included. Only the entry needs the register. The register is now ``u_csr.entry_rst_n``, and the register side takes ``state_rst_n = entry_rst_n || reg_rst_n``: the register holds the OR high until the edge after the fall, so the state still enters reset at the second edge, one after ``csr_ack``, while the rise of the synchronizer output, which comes from a register at a ``reg_clk`` edge, passes at once, and the state leaves reset together with ``csr_ack``'s register. ``csr_ack``'s clear is now ``reg_rst_n`` alone, the same function as before. This keeps one release for both. Taking the synchronizer's first stage into the reset register, the other way to release at the second edge, would give that stage two loads that can resolve one edge apart after a metastable release, and leave the port answering with ``csr_ack`` still held in reset.
- Arming after the first edge of a register reset (commit 683b513). Found while the test of the first fault was written. The arming entered reset with the port state, one edge after ``csr_ack``, and sampled ``csr_req`` there alone. A request that was low at the first edge of the reset and rose before the second was never taken, and its ``csr_ack`` never came, although the interface arms the port on ``csr_req`` seen low at any edge of the reset. It has the same cause, the entry one edge late, and appeared in release 1.7. The arming now also takes ``csr_req`` as it was at the edge before (``u_csr.req_was_low``). Where the reset register takes the fall one edge late, that edge is one at which the port saw ``csr_req`` low and took nothing, so a request raised after it is still a new one. Only a request low at an edge less than one ``clk`` period after the fall can go either way, and the interface now leaves that window free.
- Leaf count width (commit 6a767d2). The count was sized from 4^15 leaves a subtree, but a node on level 15, the last of the 16 levels, may still have four leaf children, so a subtree has up to 4^16 leaves and a ray 8 x 4^16 = 2^35 leaf requests. The 34-bit count held 2^34 - 1. ``COUNT_W`` is now ``$clog2(NUM_TILES) + 2 * MAX_LEVELS + 1`` = 36.

The top note's register block, reset and leaf arbiter sections, both SDCs' reset comments and the sign-off reset crossing's reason now give the entry through the reset register, the release with the synchronizer output, the OR through which the fall reaches the register block's state, and 2^35 requests in a 36-bit count. The minimum register reset was recounted: a pin held low for N ``reg_clk`` cycles keeps the register side's state in reset for N + 1 edges, or N where the reset register takes the fall late, so two cycles meet its needs and the specification's 4 leave two edges. The integration notes' reset table was already right and did not change.

Tests
-----

Each harness was run on the RTL before its mend and on the mended RTL, with ``tests/unit/top/run.sh``'s build commands:

.. list-table::
   :header-rows: 1

   * - Harness
     - RTL before the mend
     - Mended RTL
   * - ``csr_release`` (RTL of 12a1dd7, release 1.7's)
     - ``FAIL csr_release: 2797 failures, 4000 register resets``, e.g. ``csr_ack at R4, expected R3, address 00 raised after R2`` and ``perform from clk edge 11 after R4, expected 2, address 12 raised in the reset after its edge 2``. Its first version, without the cases after the first reset edge, failed 2,521 times in 3,000 resets there, every case raised before the third edge after the rise
     - ``PASS csr_release: 0 failures, 4000 register resets``
   * - ``csr_release`` (RTL of 6a767d2, release mended but arming not)
     - ``FAIL csr_release: 360 failures`` (146 cases, all raised after the first reset edge), e.g. ``never acknowledged, address 00 raised in the reset after its edge 1``
     - as above, with 183 requests raised after the first edge, 931 held through the reset and 910 dropped in it
   * - ``leaf_count`` (RTL of 12a1dd7)
     - ``FAIL leaf_count: 28 failures, count 34 bits``, e.g. ``count zero while requests are taken, 34359738348 requests in flight``
     - ``PASS leaf_count: 0 failures, count 36 bits, 6 slots filled to 34359738368 requests``

``csr_release`` sweeps the pin's rise against both clocks and ``reg_clk`` from 2.4 to 12 ns, and fails when a phase bin or a kind of request stays empty. It also holds a request high through the reset, which must not be answered until it has been seen low: with the arming forced to 1 it failed all 931 such cases and nothing else. ``leaf_count`` writes a slot's count through the simulator as it stands after 2^35 - k requests and takes the last k through the ports, so it runs the arithmetic near the top, not 2^35 real requests, and it does not reach the retire tracker.

``csr_skew`` now finds 9 reset branches in the register block (2 before). It passes on the mended RTL, and with the reset register bypassed (``state_rst_n = reg_rst_n``) it fails 896 of 16,384 cases, 224 of 512 masks, e.g. ``performed read 00 data 00000000, an access never made``. The older harnesses (``csr``, ``csr_status``, ``leaf_arb``, ``top``, ``csr_skew``) pass on the RTL before these mends as well, which is why the two new ones were needed.

Not modelled: metastability of the two registers that sample the register reset's fall as data (the top note now says that the reset register has one ``reg_clk`` period to settle), and 2^35 real leaf requests.

Layout
------

Only the top's layout changed. A development build of commit 6a767d2, before the arming mend, routed the top with setup +56.4 ps and hold +10.2 ps in the flow's own timing, and its bench passed (``signoff run --only lock,design,bench``: 15 of 15). The release run (release-1.8), from a clean clone of commit 841dc9b with all three mends, gave SIGNOFF PASS at both levels. The top met setup by 73.1 ps and hold by 3.7 ps (57.7 and 6.9 ps in release 1.7), and drew 88.433 mW at the peak window (88.584 mW). The top has 17 flops more, the wider counts' 16 bits and ``req_was_low``; the reset register was renamed, not added. The router started detailed routing 28 tracks over its adjusted capacity, as in release 1.7. No ECO or metal-only change was made: the new layout was built from the RTL, so there is no patch to keep.
