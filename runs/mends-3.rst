Run mends-3: register reset in the cycle after a release
========================================================

One fault of the top's RTL at release 1.8 (commit 841dc9b) was mended at its cause, and the register block's reset-skew unit test now has cases that fail on the RTL before the mend and pass after it. The fault came from mends-2, which took the register side's release from the synchronizer output through an OR with the reset register. The tile's RTL did not change.

Cause
-----

``rtl/rtu_csr.sv`` had ``entry_rst_n <= reg_rst_n`` and ``state_rst_n = entry_rst_n || reg_rst_n``. The OR holds the state's reset off after a fall only while ``entry_rst_n`` is high. At the edge where the synchronizer output rises (R2), ``entry_rst_n`` takes the output's old value, 0, so for the next ``reg_clk`` cycle the OR passed a new fall of the synchronizer output straight to the D logic of the port state, the request level, the arming and the held access. Their registers could take it at different edges, and nothing bounds the spread between the branches of that net: each is only held within 1,176 ps of the pin. With a write of ``SCENE_MASK`` = 0x0F raised just after R2 and a second register reset falling just before R3, the held data could be cleared at R3 while the port state took the write. The request level then rose at R4 and stayed high for a whole ``reg_clk`` cycle, and the core wrote 0x00000000 to ``SCENE_MASK``, so every later ray missed. Release 1.7's registered reset had no such window.

Mend
----

Nothing that knows of a release at R2 is registered before R3, short of a second load on the synchronizer's first stage. The state must answer a request at R3, so the registers that act at R3 must take the synchronizer output in that cycle. The mend (commit 9f01370) therefore makes a split there harmless rather than impossible:

- The held access has no reset. It loads only at an edge at which the port is idle and the request level is already low, so no reset can change it under the core.
- The arming has no reset. It falls at the edge after the port leaves Idle and rises at any edge with ``csr_req`` low. It follows the port state's registers, and ``reset_seen`` and ``req_was_low`` are gone. A request taken before a reset is therefore never taken again until it is seen low, and the arming at the first edges of a reset works as before (the ``csr_release`` test passes unchanged).
- The port state is Gray coded: Idle 00, Wait free 01, Wait done 11, Answer 10. Each step changes one bit, so a step out of Idle that its two registers take at different edges leaves Idle or the next state. In the binary code Idle to Answer changes both bits and could leave Wait free, which passes a register address to the core.
- The request level cannot rise from Idle, which is where the state is in that cycle.

The release stays where the documents give it: the state leaves reset with ``csr_ack`` at the second ``reg_clk`` edge after ``reg_rst_n`` rises, and a register address raised by then is answered at the third. Outside the cycle after a release the OR still holds the fall off until the edge after it, as in release 1.8.

One behaviour of the window is kept and now written down. A request raised just after R2, with the next fall before R3, is not taken before the new reset when the port state takes the fall at R3, and is taken after it, since the core never saw it. Release 1.8 did the same. The interface now lets such a request be taken after the new reset or wait until it is seen low.

Tests
-----

``csr_skew`` generates a copy of ``rtu_csr`` in which each register that samples the register reset takes it through its own branch, early or one edge late by a mask. Two defects of the model hid the fault, and both were mended (commit 72c5f01):

- A late branch saw the value of its input from just before the previous edge. In the cycle after a release that value is 0, so a late branch took the fall at R3 like the others. It now sees the value from just after the previous edge, which the testbench writes after each rising edge.
- A register variable took the fall as one branch. Variables of up to 4 bits now take it bit by bit, so the port state's two registers split. Wider ones stay one branch each, which keeps the masks at 2^10 on release 1.8's RTL.

Three new scenarios (commit 63d97d2) run a register reset alone of 4 cycles, raise an access just after the edge at which the synchronizer output rises, and let a second register reset of 4 cycles fall at 17 points across that cycle, under every mask and at 3 offsets of ``reg_clk`` against ``clk``: a write of ``SCENE_MASK`` = 0x0F, a read of ``ID``, and a write of ``STATUS``. New checks: the core never performs an address below 0x10, a read of ``ID`` answers 52545530, and every core register ends at its reset value or at the last value that the core wrote. Commit 094a38a also tightened the ``csr_ack`` check to what the top note gives: ``csr_ack`` may stay high at the first edge of the reset only where its own branch is late.

``sh tests/unit/top/csr_skew.sh DIR`` was run on copies of the register block in ``DIR``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Branches
     - New scenarios (write of ``SCENE_MASK``, read of ``ID``, write of ``STATUS``)
   * - release 1.8 (841dc9b)
     - 10
     - FAIL: 11,424, 6,528 and 6,528 of 52,224 cases each, e.g. ``performed write 12 data 00000000, an access never made`` and ``the core performed read 00, an address of the register side``
   * - release 1.8, with the late branch as the old model had it
     - 10
     - PASS, so the model's mend was needed to see the fault
   * - mended, port state binary again
     - 5
     - FAIL the read of ``ID`` and the write of ``STATUS`` (204 of 1,632 cases each), ``the core performed read 00, an address of the register side``. The write of ``SCENE_MASK`` passes, since Idle to Wait free changes one bit in either code
   * - mended, held access reset again as in release 1.8
     - 8
     - FAIL the write of ``SCENE_MASK`` (2,856 of 13,056), ``performed write 12 data 00000000``
   * - mended (9f01370)
     - 5
     - PASS: 1,632 cases each. The write of ``SCENE_MASK`` is cancelled in all and performed, once with 0x0F, in 408
   * - mended, ``csr_ack`` cleared through the OR
     - 5
     - FAIL 204 of 1,632 for ``ID`` and ``STATUS``, and 128 of 1,024 at the write's hand-off, ``csr_ack high at edge 1 of the register reset``

The two older scenarios pass on every copy but the last. No copy shows the old arming failing in the cycle after a release. Its split there could only skip the capture of ``csr_req`` at the state's first reset edge, and a request that this let through after the new reset had not reached the core. The arming lost its reset with the held access because it then follows the port state alone, with two registers fewer, and ``csr_release``, which holds requests through a reset and drops them at each of its edges, passes on it. ``csr_skew.sh`` takes 12 s on the mended RTL and 44 s on release 1.8's, whose 10 branches give 1,024 masks. The whole ``tests/unit/top/run.sh`` passes. ``csr``, ``csr_status``, ``csr_release`` and ``top`` pass on the mended RTL, and ``csr`` passes with a one-cycle register reset as well.

Not modelled: a split inside a register wider than 4 bits, a branch more than one edge late, and metastability. The testbench drops ``csr_req`` in every reset, so a request held high through a second reset in the cycle after a release, which the interface now lets go either way, is not run.
