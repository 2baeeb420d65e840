Run coverage-1: the slab's saturation branches reached again
=============================================================

Release 1.5 put the tile's pipeline registers behind clock gates, and the bench's coverage fell at both levels. The points lost were the saturation arms of ``under_to`` (``rtu_slab_axis.sv:222``) and the low code (``rtu_slab_plane.sv:73`` and ``74``). Before the gates, the slab computed on its registers' start values until the first node arrived, and those values gave a code exponent far below the range. No case set had a node whose codes saturate, and the high side (``over_from`` and the high code) had never been reached at all.

Cause
-----

The code exponent of a plane distance of bit length n is ``X + n``, with ``X = E_top + E_r + J - 164`` (slab note, section Code conversion). Since J is at least the grid position H, ``E_top + J`` is at least ``e + 31``, so X is at least ``e + E_r - 133``. Within the interface bounds (grid exponents from 95 to 151, coordinates below 2^32, direction components from 2^-32 to 2^32) X lies between 57 and 178, so every code exponent lies between 58 and 195 and no code saturates. This is an argument on paper, and no run or proof checks it. The low arms need ``E_r`` near zero, that is a direction component of about 2^110 or more, on a node whose grid is fine and whose origin is close to the ray's. The high arms need X of 224 or more, which an origin near 2^100 to 2^120 gives with a direction of 2^-32.

Fix
---

The ``saturation`` set (commits 0ef5da1 to 1e02962) holds 64 tiny boxes just above 2^-16 on a grid of 2^-30 and six rays along x (cases note, section Sets). Its walks are compared in the ``exact`` run before the ``exact`` set. Its intervals meet each saturated code with a code of their own, so that in the model a wrong low or high code on either side changes a walk. The intake's case default, which no input reaches, is left out of the top's figures with a proof (``make formal``, commit 65b9dd9).

Commands, on commit 781ba32 (before) and 65b9dd9 (after), on two cores of a shared machine:

::

   taskset -c 0-1 signoff run signoff/rtu_tile.toml --only design,bench,coverage -j 2 --out build/signoff/cov-tile
   taskset -c 0-1 signoff run signoff/rtu_top.toml --only design,bench,coverage -j 2 --out build/signoff/cov-top

Lines of the last reports:

::

   rtu_tile  lines     98.839 % (at least 90), 681 of 689 covered
             branches  98.969 % (at least 90), 288 of 291 covered
   rtu_top   exclude/rtu_ray_intake/default:_begin this exclusion matches 1 points
             lines     99.373 % (at least 90), 1268 of 1276 covered
             branches  99.072 % (at least 90), 534 of 539 covered

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Before (781ba32)
     - After (65b9dd9)
   * - Tile, lines
     - 98.55%
     - 98.26%
     - 98.84%
   * - Tile, branches
     - 95.93%
     - 94.50%
     - 98.97%
   * - Top, lines
     - 98.75%
     - 98.59%
     - 99.37% (99.22% with the intake's default)
   * - Top, branches
     - 96.88%
     - 96.11%
     - 99.07% (98.89% with the intake's default)
   * - Bench time, tile (``rtl_simulation_s``)
     -
     - 15.7 s
     - 15.6 s
   * - Bench time, top (``rtl_simulation_s``)
     -
     - 15.0 s
     - 16.5 s
   * - ``exact`` run at seed 19
     - 91,742 cycles
     - 91,742 cycles
     - 93,663 cycles

The ``exact`` run at seed 19 also passed in the four-state simulator, with the same 93,663 cycles. The model's tests passed (147). The proof passes in about a second, and with its property narrowed to four states it fails with a counterexample at step 7.

Not run: the mutant check, which draws from the same RTL but whose catches may move with the new walks. Still not reached at both levels: a parked leaf or node request of a walk that a terminate stops while the tile's output is stalled, and at the top two arms of the register port, one of which only the scan enable opens (testbench note, section Coverage).
