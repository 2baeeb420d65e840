Test cases
==========

A case set holds a scene and a list of rays with their expected results. The testbench loads it into its model of the BVH cache and of the intersection units, offers the rays in order and checks every result. The sets live in ``tests/cases/SET/`` and are written by ``model/gen_cases.py`` from fixed seeds, so a rerun gives the same files. A test compares the committed files with a fresh run.

Files
-----

Each set is four text files read with ``$readmemh``. Every line holds one hex word, lower-case, with no comments or blank lines.

.. list-table::
   :header-rows: 1

   * - File
     - Word
     - Content
   * - ``meta.hex``
     - 32 bits
     - Five words: node lines, rays, hit records, ``SCENE_BASE``, ``SCENE_MASK``
   * - ``nodes.hex``
     - 320 bits
     - Line i is the node at index i, in the node format of the interface note
   * - ``rays.hex``
     - 512 bits
     - One ray per line, in issue order
   * - ``hits.hex``
     - 96 bits
     - Hit records, grouped by ray in ray order

The ``exact``, ``faces``, ``far``, ``pops``, ``trail``, ``lanes``, ``stack``, ``bounds``, ``saturation``, ``ties`` and ``inside`` sets have a fifth file, ``walks.hex``, described under Walks below, and ``pops``, ``bounds`` and ``ties`` a sixth, ``culls.hex``.

The bench writes ``SCENE_BASE`` and ``SCENE_MASK`` before the set's first ray whenever they differ from their reset values. Lines of ``nodes.hex`` that hold no node are zero. This includes every leaf index, since internal and leaf children share one index space and child k of a node has index ``child_base + k`` in both cases. Every index that a walk of the set can request is below the node line count.

.. list-table:: Ray word
   :header-rows: 1

   * - Bits
     - Field
   * - 255:0
     - The ``ray_in_data`` value
   * - 271:256
     - Tag, equal to the line number
   * - 303:272
     - Expected distance, FP32 (``7F800000`` for a miss)
   * - 335:304
     - Expected primitive (``FFFFFFFF`` for a miss)
   * - 336
     - Occlusion ray
   * - 337
     - Answered as a miss by the intake checks
   * - 383:352
     - Index of the ray's first hit record
   * - 415:384
     - Number of hit records of the ray

.. list-table:: Hit record
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Hit distance, FP32
   * - 63:32
     - Primitive index
   * - 87:64
     - Index of the leaf that holds the primitive
   * - 95:88
     - Zero

All other bits are zero. A ray's records list every primitive that it hits at a distance from its t_min (a negative t_min taken as +0) to its t_max, nearest first, and no other primitive. A ray that the intake answers has no records.

Walks
-----

``walks.hex`` holds, for every ray of the set, the node and leaf requests that each tile makes when the ray walks alone and every leaf request is answered with found clear. No bound then moves, so each tile's requests follow from the slab test, the child order, the short stack and the restart trail alone. The words are 32 bits wide and come from the walk of ``model/traverse.py``.

Word 0 is the number of lines in the file. The rays follow in ray order, each as a flags word and then one block per tile, tiles 0 to 7:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - Flags
     - Bit 0 set for a pair ray (see the ``exact`` set below). Other bits zero.
   * - Block word 0
     - Node requests of the tile (15:0) and its restarts from the subtree root (31:16)
   * - Block word 1
     - Leaf requests of the tile
   * - Node words
     - The node indices in request order, the subtree root first
   * - Leaf words
     - The leaf indices in request order

Indices are those of ``nodes.hex`` and fill bits 23:0. Each subtree has its own nodes and leaves, so an index names its tile. A ray that intake answers has blocks of zero counts. The root appears once more than the tile restarts.

Intersection unit and checks
----------------------------

The bench answers a leaf request for leaf L and ray tag R with the nearest of R's records whose leaf is L, ties going to the lower primitive index. The return has found set with that distance and primitive, or found clear when there is no such record. For an occlusion ray, terminate equals found.

For a ray that no terminate ended, the result must equal the expected distance and primitive exactly. The result of an occlusion ray must equal the distance and primitive of one of its records, and it may be a miss only when the ray has no records. The expected fields of an occlusion ray still give its nearest hit.

Sets
----

The generator prints, for every set, the node test counts of the model's walk, in which a found return culls one node loop after its leaf request. The figures below are from that run.

.. list-table::
   :header-rows: 1

   * - Set
     - Rays
     - Nodes (lines)
     - ``SCENE_BASE``
     - Node tests per ray per tile (std)
     - Leaf requests per node test
   * - ``workload``
     - 900
     - 680 (2408)
     - 0
     - 13.13 (3.86)
     - 0.348
   * - ``deep``
     - 60
     - 328 (1861)
     - ``0003FD``
     - 82.4 (4.7)
     - 0.408
   * - ``edge``
     - 89
     - 40 (104)
     - 0
     - 2.09 (0.88)
     - 0.467
   * - ``occlusion``
     - 240
     - 40 (168)
     - 0
     - 2.06 (0.28)
     - 0.811
   * - ``exact``
     - 92
     - 168 (472)
     - ``000020``
     - 16.89 (11.13)
     - 0.490
   * - ``faces``
     - 396
     - 8 (40)
     - 0
     - 1.00 (0.00)
     - 1.049
   * - ``trail``
     - 3
     - 488 (1224)
     - 0
     - 152.3 (12.1)
     - 0.291
   * - ``lanes``
     - 8
     - 512 (1304)
     - ``000010``
     - 2.00 (0.00)
     - 0.500
   * - ``stack``
     - 2
     - 96 (168)
     - 0
     - 3.00 (0.00)
     - 0.333
   * - ``bounds``
     - 3
     - 264 (424)
     - ``000030``
     - 3.00 (0.00)
     - 0.333
   * - ``saturation``
     - 6
     - 8 (16)
     - 0
     - 1.00 (0.00)
     - 1.000
   * - ``ties``
     - 2
     - 264 (424)
     - ``000030``
     - 3.00 (0.00)
     - 0.333
   * - ``inside``
     - 12
     - 40 (72)
     - 0
     - 2.33 (0.47)
     - 0.429

- ``workload`` is the sustained workload. A closed room of wall panels holds 8,000 small boxes, and 900 camera rays with an open interval look across it from one wall. The model walks 94,529 node tests, about 31,500 cycles at 3 per cycle. The per-tile means lie from 11.6 to 13.7 node tests per ray, and leaf requests stay well below the 0.67 per node test that two leaf ports take.
- ``deep`` places 2,400 tiny random boxes under comb hierarchies 11 levels deep, so most nodes have four hit internal children. Stacks overflow and the model restarts about 68 times per ray over the eight tiles, about 4,100 times over the 60 rays. Few rays hit anything (19 hit records), so culling does not hide the overflow. The set had 120 rays until the bench's run time was cut, and its first 60 are kept. The scene sits at ``SCENE_BASE`` = ``0003FD``, so the roots cross a carry at ``000400``. A larger base would make ``nodes.hex`` grow by one line per index below it.
- ``edge`` holds a grid of unit boxes, nine equal boxes beside it, two boxes sharing a face and a long box reached along one axis. Its rays cover zero, -0, subnormal and small direction components, a direction of zero length, t_max of +inf, negative and -inf t_min, negative t_max, NaN and infinite fields, t_min above t_max, t_min equal to t_max at a hit distance and short of one, t_min of +inf, a subnormal t_max, equal distances that the primitive index decides, origins inside boxes and on shared faces, an origin component that is subnormal and taken as zero, and rays that hit nothing. Eleven rays are answered by the intake.
- ``occlusion`` holds columns of 32 thin plates. Three rays in four are occlusion rays from below a column towards a point above it, mostly straight up, with t_max at that point, so a leaf often holds several hits of one ray. Every fourth ray is a closest-hit ray with an open interval, so both kinds share the unit. Since a terminate reaches the other tiles only after a loop, the set makes many leaf requests per node test, which matters here only for its run time.

- ``exact`` places 1,280 small random boxes under comb hierarchies 6 levels deep. Twenty-four random rays overflow the stacks and restart about 30 times each over the eight tiles. Sixty rays come in 30 pairs that differ in one origin component by one FP32 step: one ray just misses a box child of some tile's root and the other just hits it. Their directions have, on that axis, a component at or just below the small threshold (2^-32), a smaller normal or subnormal one, zero, or an ordinary one, and their t_max runs from 24 to 2^30. The pairs reach every tile, every child position and every axis. The last eight rays never overflow, walk at least 6 nodes in every tile and are flagged as pair rays, for the tests of two found returns in one cycle.
- ``faces`` holds 256 random boxes, so every tile's root has four leaf children and a walk is one node. Its rays come in pairs on the faces of the root children, as in ``exact``. For every tile and axis there are six pairs with a small component on that axis, chosen so that the exponent y of the small-axis term Z (slab note, section Bases and widening) is about -30, -18, -8, -1, 6 and 16 at the root. Where the component would have to reach the small threshold, t_max grows instead. One pair per child of every tile has an ordinary direction. Thirty-two rays start from 0.1 to 0.4 before a face of a root child, one per child of every tile, with t_max below 1, whose code has bit 14 set. The last twelve rays put a near plane at the top of the slab's window, one for every child position and axis: the plane's distance in coarse units (slab note, section Plane distances) has bit length 15, the two bits below its leading one are clear, its code is the child's entry, and the child's hit would change if the entry came from the other planes alone. They start up to twice the root's extent before it, with that axis's component just above a power of two, so that the reciprocal's mantissa is full, and are found by a random search from a fixed seed.
- ``far`` holds 256 random boxes, as ``faces`` does, with walk files. For every tile and axis its rays start off a root child on that axis with a small direction component, where the widening term of that axis is at its lower limit (a shift of -11 in the slab note's terms). The origin lies either beyond the whole root on the axis, so that the difference sets the window, or beside the child within the root's grid, so that the grid step does.
- ``trail`` places 3,400 tiny random boxes under comb hierarchies at the full depth of 16 levels, so every tile's subtree reaches level 15. Its rays are the fewest, out of 40 random ones, whose walks restart from every trail level from 1 to 14 in every tile. Level 15 is not among them, since its entries are the deepest and an overflow never drops one. Three rays are enough. Each restarts about 107 times over the eight tiles and takes about 150 node tests in every tile.
- ``lanes`` places 4,000 small random boxes above two floor boards per tile. Every tile's root holds the boards as a leaf child and three internal children above them, and the subtrees are four levels deep. Its eight rays start below the floor and look up into the boxes with t_max 24, so every tile's first leaf request is the floor, made at the root, while the tile still has 8 to 15 nodes to walk. None of them overflows, and all are flagged as pair rays. With hits, the floor ends every walk after the root and one more node, which the table shows.
- ``stack`` holds one hierarchy of thin boxes along x in every tile, built from each box's path from the root, so that its walk places the stack entries against their walk order. The root pushes B, C and D into positions 0 to 2 and enters A. Popping B and C frees positions 0 and 1, so C's pushes C1, C2 and C3 take positions 0, 1 and 3. Popping C1 and C2 frees positions 0 and 1 again, and C2's two pushes land below D, at level 1 in position 2, and C3, at level 2 in position 3. The four entries fit, so no entry may be dropped and the walk has no restart. Its two rays run along x and walk 12 nodes in every tile. With hits, the nearest board ends the walk after three nodes.
- ``bounds`` holds one hierarchy of thin boxes along x in every tile, built from each box's path as in ``stack``, for walks that one found return cuts short. The return answers leaf F, the nearest child of every root, and its distance is a bound that ``culls.hex`` gives with a step, in the format of ``pops`` below with zero tile and node words. The walks in ``walks.hex`` are those of the model with the stack culled by that bound after the step's first nodes and every later node tested with it, in every tile. The first ray meets a search from depth 4 while trail level 5 holds a stale entry that is not last: T's children P and Q are pushed, P's second child is culled, and Q, popped from level 4, has nothing below it. The other two run down a chain to level 15, where the bound culls the last children of a level-14 node after the second or the third of them is popped, so that the walks restart from trail level 15 at rank 1 and at rank 2. Only a bound can leave level 15 open. Each step and bound are the first that give the wanted walk, found by walking the model.
- ``saturation`` holds 64 tiny random boxes whose node origins lie just above 2^-16, with a grid step of 2^-30, and six rays along x through primitive 0 of tile 0. They lie outside the conservative bounds of the interface note but are legal at the ports, and they drive the slab's distance codes out of their range. Two have reciprocals below the normal range, one and two places down, and a third has a reciprocal exponent of 17. The term X of the code exponent (slab note, section Code conversion) is then below -31 for the first two and between -31 and 0 for the third, so their plane codes are 0 and ``0100``. The two of them that start before the scene also drop the last bit of their origin on the grid of the node origin. Two more start at 2^120 and 2^100 with a direction of -2^-32 on x, so X is above 255 for one and between 224 and 255 for the other, and their codes are ``FEFF`` and ``FFFF``. The last starts inside primitive 0 with a small y component and a t_max of zero, whose widening is zero. Four of the intervals meet a saturated code with a code of their own (t_min of 2^-126 and +inf, t_max of zero and ``7F7F8000``, whose code is ``FEFF``), so that a wrong low or high code, near or far, changes a walk. Every tile walks its root alone and requests its one leaf. The set's test in ``model/test_saturation.py`` checks from the committed files that tile 0 meets every such case.
- ``ties`` holds the ``bounds`` hierarchy, and its two rays run along x as the first ``bounds`` ray does, from two origins. At step 6 the stack holds P's child P1 at entry code ``823F``, the only odd code stored, and ``culls.hex`` gives that code as the bound, from that step. P1 ties with the bound and is kept, and the generator checks that a bound one code lower changes the walk in every tile. The first leaf request comes at step 1.
- ``inside`` holds four boxes along x in every tile, A to D at the root's child positions 0 to 3, each 1.5 wide with gaps of 0.5. Every ray has t_min 4.0 and starts 3.0 before the near face of one child, so its t_min lies inside that child and the child's entry is t_min. The plane's code (3.0) and t_min's code differ in exponent. Four rays run along x (the one in D towards -x), and the next child along each has its entry at 5.0. Eight run along y and z with t_max 5.0, one for each child. The generator checks in every tile that the child started in is requested first and, along x, the next child second.
- ``pops`` takes the rays of ``exact`` that never overflow, two for every tile, each with one step at which a cull can take away the stack entry that the tile has just chosen to pop. Its sixth file, ``culls.hex``, holds in word 0 the number of lines and then three words per ray: the tile in bits 7 to 0 with the step from bit 8 up, the culling distance as an FP32 word, and the node index. A tile of 255 marks a ray with no timed return. The bench returns a found hit with that distance in the cycle after the node of that step comes back.

Every set's files stay below 200 KB.
