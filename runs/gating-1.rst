Run gating-1: valid-gated slab stages and tile payload registers
================================================================

The tile's peak power is mostly register and clock power, and most of it came from registers on the free-running clock: 3,174 of the tile's 7,674 registers, 1,820 of them in the slab test, while the slab receives a valid node on about half of the cycles of the peak window. The slab's stage registers, the node input register, the ray table's slab read registers and the tile's ray and bound lane input registers now sit behind clock gates that open with the valid of the data entering them.

We ran the slab and tile unit tests, the four-state reset test of the tile on the RTL and on the synthesized netlist, the tile synthesis, and at both levels ``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 3`` on cores 0 to 2. The baseline is the CI run of the same command on commit 87eafc2, whose RTL, testbench and cases equal those of commit a39ace1, and a synthesis of a39ace1 in a second folder. No layout, power or whole sign-off run was made.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - a39ace1
     - Gated
   * - Cells
     - 36,934
     - 36,551
   * - Cell area (um2)
     - 5,464.8
     - 5,424.6
   * - Registers
     - 7,674
     - 7,674
   * - Clock gates
     - 110
     - 119
   * - Registers behind a clock gate
     - 4,500
     - 6,943
   * - Registers on the free clock
     - 3,174
     - 731
   * - WNS, TNS (ps, ideal clocks)
     - -83.8, -6,488.7
     - -66.5, -2,975.7

The area falls by 40 um2, mostly because the enable multiplexers of the node input and ray table read registers are gone.

.. list-table:: Newly gated registers in the synthesized tile
   :header-rows: 1

   * - Group
     - Enable
     - Registers
   * - Slab stage 1
     - ``stage_valid[1]``
     - 559
   * - Slab stage 2
     - ``valid_pipe[0]``
     - 502
   * - Slab stage 3
     - ``valid_pipe[1]``
     - 652
   * - Slab output
     - ``valid_pipe[2]``
     - 103
   * - Node input register
     - ``node_rsp_valid``
     - 320
   * - Ray table read registers
     - ``node_rsp_valid``
     - 191
   * - Ray input registers
     - ``ray_valid``
     - 72
   * - Bound lane registers
     - ``bound_valid[i]``
     - 44

Seven gates now drive 72 to 652 registers. The clock tree stage splits a gate of more than 32 registers only once, which would leave these gates with up to 326 registers each. That stage must split them into copies of at most 32 registers before the tile is laid out again. The seven then become 78 gates, 64 more than a single split gives, or about 45 um2 at 0.70 um2 a gate (an estimate, since no layout was run).

Bench, coverage and mutants
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - Gated
   * - Tile bench
     - pass, 3.241 node tests per cycle
     - pass, 3.241 node tests per cycle
   * - Tile lines, branches
     - 98.549% (679 of 689), 95.932% (283 of 295)
     - 98.258% (677 of 689), 94.502% (275 of 291)
   * - Tile mutants, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Top bench
     - pass
     - pass
   * - Top lines, branches
     - 98.748% (1262 of 1278), 96.875% (527 of 544)
     - 98.592% (1260 of 1278), 96.111% (519 of 540)
   * - Top mutants, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20

The coverage that was lost is the saturation of ``under_to`` in ``rtu_slab_axis`` and the low saturation of the code in ``rtu_slab_plane``. Legal inputs never saturate (slab note, section "Derivation of the widening"), and a valid node sees the same stage values with or without the gates, so these points were reached only by the slab's stages working on the registers' random start values before the first node. The testbench's cases would need a node that saturates to cover them again.

Every bar is still met, but each level has one survivor more than the baseline. The draw follows the netlist, so the two runs drew different mutants, and both new survivors sit in logic whose values on a valid node the gates do not change:

- Tile, mutant 11: bit 0 of bound lane 1's value register stuck at 0 (``rtu_tile``, ``g_lane[1].row_value``). The bench does not tell the lowest bit of a lane's bound apart.
- Top, mutant 11: in tile 1's slab, a later child plane with a larger near code no longer clears ``near_wins`` of an earlier one (``rtu_slab``, entry maximum). The bench has no node in which this changes an entry or a hit.

The remaining survivors are those of the baseline (tile 97, top 23, 27 and 107). No mutant drawn at either level forces a new gate's enable high.

What followed
-------------

The tile was then laid out with the gates, and the clock tree stage's split was changed in three steps (runs recorded in ``runs/release-1.5.rst``):

- Copies of at most 32 registers, the x8 gate for every copy: 291 gate cells, and the tile routed at 58.6% on an outline one step narrower, over the utilization target. Its peak power was 9.25 mW against 10.72 mW.
- Copies of at most 64 registers: 154 gate cells, 57.3% routed on the outline of release 1.4, 8.80 mW, but a clock slew of 117 ps at TT against the limit of 60 at the registers of the larger copies.
- Copies of at most 32 registers again, with the x5 gate for a copy of at most 19: 58.2% on the outline of release 1.4. Every gate as x5 copies of at most 19 registers took 59.6%, since the tree above 469 copies and the hold buffers grew by more than the gates saved. The tile was therefore made one width step wider and the channels one step narrower, which is release 1.5.
