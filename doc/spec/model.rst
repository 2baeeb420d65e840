Reference model
===============

The reference model computes what BOULDER-RTU must return for a ray in a scene, and the testbench checks the unit against it. It is written in Python with the standard library and NumPy, and it holds the scene builder, the intake's rules, a walk of each tile that follows the traversal rules of the specification, a search over all primitives, and a cycle estimate of the node loop. The reduced-precision slab test is modelled bit for bit in its own module and is described in the slab note. The case sets in ``tests/cases`` are written by ``model/gen_cases.py`` from fixed seeds.

.. list-table::
   :header-rows: 1

   * - Module
     - Content
   * - ``fp.py``
     - FP32 bit patterns, exact rounding of rationals, 16-bit distance codes, 24-bit node origins
   * - ``intake.py``
     - ``ray_constants(ray_bits)``: clamp, reject rule, reciprocal, small axes, widening, interval codes
   * - ``node.py``
     - Packing and unpacking of the 320-bit node
   * - ``scene.py``
     - Box primitives, exact ray-box distances, the builder and the search over all primitives
   * - ``traverse.py``
     - The walk of one tile and of all eight tiles for one ray
   * - ``slab_exact.py``
     - A slab test in exact arithmetic, used by the tests as a second, independent slab
   * - ``throughput.py``
     - Node tests per cycle against ``NUM_RAYS``
   * - ``gen_cases.py``
     - The case sets and a reader that checks their layout

The tests run with ``python3 -m pytest model``.

Intake
------

``ray_constants`` returns the values that the intake sends on the ray bus. It follows the interface note and settles the points that it leaves open:

- A t_min with its sign bit set that is not a NaN (negative values, -0 and -inf) becomes +0.
- A ray is answered as a miss when any of its eight fields is a NaN, when an origin or direction component is infinite, or when the clamped t_min compares greater than t_max. The compare is an FP32 compare, so a t_max of -0 passes with an interval of zero length and is coded as 0.
- The reciprocal is 1/d rounded toward zero to FP32, computed exactly.
- A component whose magnitude is below 2^-32 (bit pattern below ``2F800000``) is small. Its widening is 0 for a zero component, +inf when t_max is +inf, and otherwise ``2^(floor(log2 |d|) + 1) x t_max`` with ``floor(log2 |d|)`` taken as -127 for a subnormal. The product is exact unless it falls below the normal range, and there it is rounded up so that it still bounds the travel.
- The t_min code is FP32 bits 30:15 of the clamped value, which rounds down (``FF00`` for +inf). The t_max code rounds up, and a value that rounds to the code of +inf (``FF00``) or above becomes the top code ``FFFF``.

For a rejected ray the other keys are zero.

Primitives
----------

A primitive is a solid axis-aligned box whose corners are FP32 values of magnitude below 2^32. A box is simple to intersect exactly and makes equal distances on different primitives easy to build, which the tie tests need. The distance at which a ray meets a box is the exact entry distance of the ray into the box, clamped to the ray's t_min (after the clamp to +0). The box is hit when that distance is at most both the exact exit distance and t_max. A zero direction component sets no limit when the origin lies within the box's two planes on that axis (faces included) and misses otherwise. The exact distance is then rounded to the nearest FP32 value, ties to even, and a value past the largest finite FP32 value is saturated to it.

A subnormal origin component is taken as zero, as in the unit. Since t_min and t_max are FP32 values and the rounding is monotonic, every reported distance lies in the ray's interval. A ray whose origin lies inside a box meets it at t_min. The search over all primitives uses a widened double-precision test to pick candidates and decides each candidate in exact arithmetic.

Scene builder
-------------

The root is eight-wide. Primitive i goes to the subtree of tile i mod 8, so every subtree spans the scene. For the workload the primitives are first put in Morton order of their centres, so that each tile gets an even share of every region.

Each subtree is a four-wide hierarchy built top down:

- A group of at most 8 primitives is a leaf.
- A larger group is cut at the median centre along the axis of its widest spread of centres, and each half larger than 8 is cut once more the same way. This gives two to four children, each a leaf or an internal node.
- A subtree is at most 16 levels deep, its root at level 0. The builder fails rather than go deeper.

The deep set uses a comb hierarchy instead. Above 36 primitives a node has one chain child and three side children of 9 primitives each, taken in primitive order and so without regard to position. Every child box then spans most of the scene, and a ray hits all four children of most nodes. The child slots rotate with the level, so the chain child is not always child 0. Near the depth limit, and for groups of 36 or fewer, the median cut is used.

Node indices are allocated densely. The roots of the eight subtrees are ``SCENE_BASE + k``. The children of a node take the next free block of indices, one per child, in breadth-first order within a subtree and one subtree after the other. Internal and leaf children share the index space, and a leaf index holds no node. A subtree with no primitives has a root whose four children are empty.

A node is quantized from the exact boxes of its children, where the exact box of a child bounds every primitive below it:

- The node origin on each axis is the lowest child corner rounded down to an FP32 value with its 8 low mantissa bits clear. A subnormal result is replaced by +0 or by -2^-126, whichever lies below.
- The grid step exponent is the smallest biased exponent from 95 to 151 for which 255 steps reach the highest child corner.
- A child's lo plane is rounded down and its hi plane rounded up to the grid.

Every primitive therefore lies inside its leaf box and inside every ancestor box after quantization, so every hit point does too. The builder's tests check that rule directly for every child plane of every node.

Traversal
---------

``walk_ray`` runs the eight tiles of one ray in lock step, one node test each in turn, with one merged bound. A tile's walk follows the traversal rules of the specification:

- The slab test gives a hit flag and an entry code for each child. The order of a node's hit children is leaf children first, then internal children by entry code, ties by child index. The order depends on the ray and the node alone.
- A child whose entry code is greater than the bound is skipped, and one equal to it is kept. Surviving leaf children become leaf requests. The first surviving internal child is entered, and the others are pushed, each with its node index, entry code, level, position in its node's order, and a bit that is set for the last pushed child of the node.
- A push into a full stack of 4 entries drops the entry that the walk would take last (shallowest level, then last in order), which may be the new one, and marks the context incomplete.
- With no surviving internal child, the walk pops the first entry in order of the deepest level.
- A hit return that is found lowers the bound to the merged distance rounded up, and every stack entry of the ray above the bound is dropped in every tile. For an occlusion ray a found hit stops every tile.

The trail holds, for each level above the current node, the position of the child that was entered and whether it was the last one left. Entering a child appends to it, and a pop from level l keeps the first l - 1 levels and appends the popped entry's position and last bit. When the stack runs empty on an incomplete context, the walk restarts:

- The target is the deepest trail level whose last bit is clear. With none, the walk is done.
- The walk descends from the subtree root and keeps its incomplete mark. Above the target it enters the child at the trail's position and pushes nothing, as the tile does, so siblings dropped at shallower levels are reached by later restarts. At the target it enters the first surviving internal child after the trail's position and pushes the rest. It makes no leaf request on the way down, because those nodes made theirs on their first visit.
- A child on the path that the bound now skips ends the descent, since every later child of that node is skipped too. The walk then pops as usual.

The trail position only advances, so the walk ends. When no hit culls, the tests show that a walk with a stack of 4 requests exactly the leaves that it requests with an unbounded stack, each once. The walk also records each tile's node and leaf requests in order, which the generator writes for the ``exact`` set.

A found return can merge at once or a given number of rounds after its leaf request, where a round is one node test of every tile. The tests use both. The generator and the throughput estimate use one round, which is one 14-cycle loop and close to the unit's path from a leaf request through the intersection unit and the merge to the stacks. Leaf port and node port back-pressure are not modelled in the walk.

Tests
-----

The tests in ``model/test_*.py`` cover the following. Every test file was also run against deliberately broken model code and seen to fail, and some of those runs are kept as tests.

.. list-table::
   :header-rows: 1

   * - Test file
     - What it checks
   * - ``test_fp.py``
     - Rounding modes against the FP32 conversion of the host, codes at their edges, node origins rounded down
   * - ``test_intake.py``
     - Clamp, every reject case, reciprocal truncation, the small threshold, widening values and bounds, interval codes
   * - ``test_scene.py``
     - Dense indices, interleaving, depth, leaf sizes, field bounds, and every primitive inside every ancestor's planes (also on a node with a plane moved inward, which must fail). Exact box distances, and the candidate filter of the search against the exact test.
   * - ``test_traverse.py``
     - The walk gives the nearest hit of the search over all primitives on random scenes with both slab tests, on comb scenes that restart, with ties and with masked tiles. Occlusion results are hit records. The leaves of a walk with restarts equal those of an unbounded stack, which a wrong overflow rule fails. A slab that loses hits is caught.
   * - ``test_throughput.py``
     - The estimate against closed-form cases: saturated ports, a loop-limited port, a tile that requests alone, and the intake limit
   * - ``test_exact.py``
     - The ``exact`` set's walks equal a fresh run, name only their own tile's nodes and leaves, restart where the set needs it, cover the small components, and hold boundary pairs on every tile, child position and axis. A damaged ``walks.hex`` is rejected.
   * - ``test_saturation.py``
     - The ``saturation`` set's committed walks reach, in tile 0, every arm of the slab's code limits and saturated codes, the cleared step and the shifted cancellation term, and its rays reach the intake's subnormal reciprocals and zero widening, decided as the RTL decides them. The ``far`` set, within the interface bounds, fails the same checks.
   * - ``test_cases.py``
     - The committed sets equal a fresh run of the generator, their layout, their expected results and their coverage of the required cases. For every hit record, the reduced slab test hits the record's leaf and each of its ancestors with an entry no greater than the record's bound, so a walk can reach it.

Throughput estimate
-------------------

``throughput.py`` estimates node tests per cycle from the per-tile node test counts of the workload's rays, taken from the walk with the reduced-precision slab. The estimate steps cycle by cycle:

- Each tile's scheduler offers the context that has been ready longest. Node port p takes one request per cycle from tiles 2p and 2p + 1, in turn when both offer one.
- A context is ready again 13 cycles after its request was taken, which covers the 6-cycle node return.
- A ray enters a free slot from the holding register, and its contexts start 6 cycles later. The model takes 24 cycles for the intake to prepare the next ray. A slot is free 12 cycles after the loop of its last node test ends, for the leaf requests, hit returns, merge, retire and the result.
- Rays are always offered and results always taken. The rate is measured between the 5% and 95% points of the issued node tests.

With 900 rays of 13.13 node tests per ray per tile:

.. list-table::
   :header-rows: 1

   * - ``NUM_RAYS``
     - Node tests per cycle
     - Active contexts per port
   * - 6
     - 2.82
     - 8.9
   * - 7
     - 3.20
     - 10.2
   * - 8
     - 3.47
     - 11.4
   * - 9
     - 3.65
     - 12.5
   * - 10
     - 3.75
     - 13.5

The estimate reaches the specification's goal of 3.0 at 7 rays and above. It leaves out stalls at the leaf ports and any loop cycle beyond 13, so it is an upper figure. The node port credits are not modelled because a 6-cycle return keeps at most 6 of the 8 requests outstanding. The intake sets a second limit. At one ray per 24 cycles the workload must average at least 72 node tests per ray (9 per tile) for 3.0, and the workload was built with about 13 per tile for that reason. At 8 rays and 3.47 node tests per cycle the workload makes about 1.2 leaf requests per cycle, against the 2 that the leaf ports take.
