Slab test
=========

The slab test (``rtu_slab``) intersects one ray with the four child boxes of a node in every cycle. It takes the node as it arrives from the cache, the ray's origin, its per-axis reciprocals and its 16-bit interval, and returns per child a hit bit and a 16-bit entry distance. The arithmetic is reduced-precision fixed point in a window chosen per node and axis. Every rounding is toward the outside and a widening covers the rest, so the reduced interval of a child always contains its exact interval. This note defines the arithmetic bit for bit. The model in ``model/slab.py`` follows it step by step and the RTL matches the model on every output bit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Clock and synchronous reset, active low. The reset clears the valid pipeline only.
   * - ``in_valid``, ``in_side``
     - in
     - A node to test, and a side field carried to the output unchanged.
   * - ``in_node[319:0]``
     - in
     - The node, in the format of the interface note.
   * - ``in_origin[95:0]``
     - in
     - Ray origin x, y, z (FP32, x in bits 31:0).
   * - ``in_axis[95:0]``
     - in
     - Per axis, the ray bus axis value: the reciprocal, or on a small axis the widening.
   * - ``in_small[2:0]``
     - in
     - Small axes x, y, z.
   * - ``in_tmin[15:0]``, ``in_tmax[15:0]``
     - in
     - The ray's interval as distance codes.
   * - ``out_valid``, ``out_side``
     - out
     - Four cycles after ``in_valid`` and ``in_side``.
   * - ``out_hit[3:0]``
     - out
     - Child k is not empty and its reduced interval meets the ray's interval.
   * - ``out_entry[63:0]``
     - out
     - Entry code of child k in bits 16k+15:16k, never below ``in_tmin``.
   * - ``out_kind[7:0]``, ``out_base[23:0]``
     - out
     - The node's child kinds and child base, passed through.

Every input comes from a register in the tile and every output leaves a register. A node is accepted in every cycle and nothing stalls.

Distance codes
--------------

A distance code is bits 30:15 of a non-negative FP32 value, so it holds an 8-bit exponent and an 8-bit mantissa and codes order like values. ``FEFF`` is the largest finite code and ``FFFF`` is the top code, which stands for +inf. The slab test rounds entry distances down and exit distances up. Entries at or above 2^128 saturate to ``FEFF`` and exits to ``FFFF``.

Arithmetic
----------

The steps below are done for each axis a, once per node, and then for each of the 24 planes. All quantities are integers. Division by a power of two rounds toward minus infinity (floor) throughout.

Unpacking
~~~~~~~~~

A significand is ``2^23 + fraction`` for a biased exponent above 0, and 0 for exponent 0 (zero and subnormal values count as zero). The node origin field is FP32 bits 31:8, and its significand has eight zero bits below the field. An exponent of 255 is taken as a number like any other, since intake has already retired rays with an infinity or a NaN.

Difference on the grid
~~~~~~~~~~~~~~~~~~~~~~

With ``E_top`` the larger of the exponents of the node origin N and the ray origin o, both significands are shifted right by ``E_top - E`` (bits shifted out are dropped) and the signed difference ``D = N' - o'`` is formed exactly. D counts the grid unit ``g = 2^(E_top - 150)`` and ``|D| < 2^25``.

The operand with the smaller exponent can lose bits. This is flagged as ``lost`` when o is not zero and ``E_o < E_top``, or when N is not zero and ``E_N + 8 < E_top``. When ``lost`` is clear, D is exact. When it is set, D is not zero and its error is below one grid unit.

Window
~~~~~~

With L the bit length of ``|D|`` and ``H = e - E_top + 31`` (e is the biased grid exponent of the axis), the window position is ``J = H`` for ``D = 0`` and ``J = max(L, H)`` otherwise. The window unit is ``u = 2^(K - 20)`` with ``K = E_top + E_r - 276 + J``. Every plane distance of the axis is below ``2^(K+1)``, so the window holds them all with 20 fraction bits. H places the grid step so that ``255 x step`` fits, and L places the difference.

The reduced difference is ``d = floor(|D| x 2^(12 - J))``, 12 bits.

The reduced reciprocal on an axis that is not small is the top 12 bits of the axis value's significand (``m``), with its exponent ``E_r`` and its sign as ``negative``. On a small axis it is exactly 1: ``m = 2^11``, ``E_r = 127`` and ``negative`` clear.

The step, in window units, is ``s = floor(m x 2^(H - J))``.

Bases and widening
~~~~~~~~~~~~~~~~~~

The base product is ``P = d x m``, negated when exactly one of ``D < 0`` and ``negative`` holds. It is the distance of plane 0 in units of u/16.

The widening, in window units, is ``W = 2048 + C + Z``:

- The cancellation term C is 0 when ``lost`` is clear. Otherwise it is ``2^(21 - J)`` for ``J <= 21`` and 1 above.
- The small-axis term Z is 0 on an axis that is not small. On a small axis, with ``E_w`` the exponent of the axis value and ``y = E_w - E_top - J + 43``, Z is 1 when ``E_w = 0`` or ``y <= 0``, ``2^21`` when ``y >= 21``, and ``2^y`` otherwise. ``2^y`` is above the widening in window units, so Z rounds the widening up to a power of two (at most doubling it), which takes a decoder where a shifter would be needed.

The two bases, in coarse units of 64u, are::

    near_base = floor((P - 16 x 255 x s x [negative] - 16 x W) / 1024)
    far_base  = floor((P - 16 x 255 x s x [negative] + 16 x W) / 1024)

On a negative axis the base holds the distance of plane 255, and plane bytes enter as ``255 - q``, so that every partial product below is non-negative.

Plane distances
~~~~~~~~~~~~~~~

For child k the near plane is ``lo`` and the far plane ``hi``. On a negative axis they swap, and each byte is replaced by ``255 - q``. With ``q'`` the resulting byte and ``d_i`` its bits 2i+1:2i, the distance in coarse units is::

    dist = base + sum over i = 0..3 of floor(d_i x s x 4^i / 64)

where base is ``near_base`` or ``far_base``. The partial products are truncated to coarse units one by one before they are summed, which drops the low columns of the multiplier. ``|dist| < 2^17``.

Code conversion
~~~~~~~~~~~~~~~

For ``dist > 0`` with bit length n, the code exponent is ``E = X + n`` where ``X = E_top + E_r + J - 164``. The mantissa is the 8 bits below the leading one (bits 15:8 of ``dist x 2^(17 - n)``) and sticky says that a bit below them is set.

.. list-table::
   :header-rows: 1

   * - Case
     - Near code (rounded down)
     - Far code (rounded up)
   * - ``dist < 0``
     - 0
     - (the child misses)
   * - ``dist = 0``
     - 0
     - 0
   * - ``E >= 255``
     - ``FEFF``
     - ``FFFF``
   * - ``E <= 0``
     - 0
     - ``0100``
   * - otherwise
     - ``E x 256 + mantissa``
     - ``E x 256 + mantissa + sticky``, and ``FFFF`` if that reaches ``FF00``

Child result
~~~~~~~~~~~~

For each child, over the axes that are not small::

    entry = max(in_tmin, near codes)
    exit  = min(FFFF, far codes)

The child misses when the far distance of any axis is negative, or when the near distance of a small axis is positive. The hit bit is set when the child's kind is internal or leaf, the child does not miss, ``entry <= exit`` and ``entry <= in_tmax``. ``out_entry`` is the entry, also for a child that is not hit.

Small axes
----------

A direction component below 2^-32 in magnitude gets no reciprocal. Its axis value is the widening, an upper bound of the travel along the axis within the ray's interval. On such an axis the reciprocal is exactly 1, so the plane distances are the plane coordinates relative to the ray origin. The near plane is widened by ``-Z`` and the far plane by ``+Z``, on top of W. The axis then rejects the child when its lower bound of ``lo - o - w`` is above 0 or its upper bound of ``hi - o + w`` is below 0, and otherwise sets no limit (near code 0, far code ``FFFF``). The saturated term ``2^21`` exceeds every distance in the window, so an axis whose widening saturates never rejects. A ray with a zero component gets a widening of 0 and the child is rejected exactly when the origin lies outside its planes.

Derivation of the widening
--------------------------

This section bounds the difference between the exact plane distance ``t = (N + q x step - o) / dir`` and ``dist`` in window units. With ``r_t = m x 2^(E_r - 138)`` the reduced reciprocal and ``D_t = d x 2^(J - 12) x g`` the reduced difference, the reduced distance before any truncation to the window is ``v = (D_t + q x step) x r_t``.

- Intake rounds ``1/dir`` toward zero to FP32 and keeps 12 of its 24 significand bits, so ``r_t = (1 - e) / dir`` with ``0 <= e < 2^-11 + 2^-23``.
- Writing ``t = (v + (D - D_t) x r_t) / (1 - e)`` with D exact gives ``|t - v| <= (e |v| + |D - D_t| |r_t|) / (1 - e)``.
- ``|v| < 2^21`` units, since ``d x m / 16 < 2^20`` and ``255 x s < 2^20``. The first term is below 1025 units.
- Truncating the difference to 12 bits costs less than ``2^(J - 12) g |r_t|``, which is 256 units. The grid truncation costs less than ``g |r_t|`` when ``lost`` is set, which is below ``2^(20 - J)`` units.
- The factor ``1 / (1 - e)`` adds less than 1 unit to the first two, and the grid term stays below ``2^(21 - J)``.

The window then adds its own truncations:

.. list-table::
   :header-rows: 1

   * - Source
     - Bound (window units)
   * - Reciprocal error (FP32 rounding and 12-bit truncation) times ``|v|``
     - 1025
   * - Difference, 12-bit truncation relative to the window
     - 256
   * - Factor ``1 / (1 - e)``
     - 1
   * - Step truncated to the window, times ``q <= 255``
     - 255
   * - Dropped partial products (63 + 60 + 48)
     - 171
   * - Floor of the base to coarse units
     - 64
   * - Total, before the cancellation term
     - 1772

So 2048 units cover every term but the grid truncation, with 276 to spare, and C covers that one. Entry codes round down and exit codes round up, so the codes keep the containment. Saturation keeps it too: an entry is lowered to ``FEFF`` or 0 and an exit is raised to ``FFFF`` or ``0100``.

In window units the widening is about ``2^-10`` of the largest distance on the axis. For a ray crossing a node, that is about one grid step of the node on each side of every child box. The model's near-miss test measures it: rays aimed 0.25 grid steps past a face are always accepted, 18% of those aimed 1 step past, and none at 4 steps or more.

The containment holds for every input with a normal reciprocal. The bounds of the interface note keep the reciprocal normal and the window exponents inside the code range, so saturation does not occur there.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - Per axis: the difference and its bit length, on two paths as in a floating-point adder. A subtraction of operands whose exponents differ by at most one takes the near path (magnitude compare, a one-bit shift, subtraction, full leading-one count). Every other case takes the far path (alignment shift, addition or subtraction), whose bit length can only be 23, 24 or 25. The result is the same exact difference either way.
   * - 2
     - Per axis: window position, reduced difference (both candidates for J shifted in parallel), product with the step and widening terms added in the multiplier's tree, step and 3 x step, code exponent and its saturation limits. Plane bytes are selected and inverted by sign in stage 1 and carried.
   * - 3
     - Per plane: the four partial products and the base summed, and the bit length of the sum.
   * - 4
     - Per plane: normalization and code. Per child: entry as the one-hot maximum of all pairwise compares, the entry held against each axis's exit, and the hit.

The hit compares the entry with the exit of every axis in turn, which is the same as a compare with their minimum. For an axis that does not saturate, ``entry <= code + sticky`` is checked as ``entry - code <= sticky``, so no far code is incremented.

Each stage's registers are behind a clock gate of their own, which opens with the valid of the node that enters the stage (``in_valid`` for stage 1, the valid pipeline for the later stages and the output registers). Only the valid pipeline runs on ``clk``. A bubble leaves every stage holding its last node, so the outputs other than ``out_valid`` keep the last result, and they are unknown after reset until the first node has passed. The child sort reads them only with ``out_valid``.

Verification
------------

``python3 -m pytest model/test_slab.py`` checks the containment against exact rational arithmetic (``Fraction``). Every hit child of the exact test must be hit, and its entry code must be at or below the exact entry rounded down. The cases are 3,000 random nodes and rays across scales, origins on planes and at node origins, and components that are zero, subnormal, small and just above the small limit. The edge cases are:

- an axis-parallel ray: origin (0, 5, 0), direction (1, 0, 0), child box x 2..4, y 0..10 at node origin y = 0;
- a ray of t_max +inf, and a negative t_min taken as 0;
- t_min = t_max = 1 + 2^-12 against a box whose exact exit is 1.0010 (t_min rounds down);
- boxes that the ray touches at a corner or along a face;
- empty children and kind 3;
- origins, directions and grid steps at the extremes of the interface bounds;
- cancellation, and an origin whose last bit falls off the grid of the node origin;
- a small axis (direction 2^-33, t_max 2^40) that carries the ray 20 to 40 units before it reaches the box.

With the widening set to 0, the random, cancellation and dropped-bit tests fail. With only the cancellation term removed, the dropped-bit test fails, and with only the small-axis term removed, the small-axis test fails. Of the random cases' non-empty children, 803 are exact hits and 7,267 exact misses, and 442 of the misses (6%) are accepted. The random rays are aimed at a child of the node, so many of them pass within a grid step or two of a box.

``python3 tests/unit/slab/run.py`` builds a testbench in ``build/slab/``. It drives 4,000 vectors from the model (edge cases, rays inside the bounds, and random bit patterns that reach the saturation paths) with random bubbles, and applies a reset in mid-traffic. It checks every output bit and the latency of 4 cycles, and exits non-zero on any mismatch. With one expected bit flipped (``--corrupt``) it fails.

The derivation above is the argument for containment. The tests sample it and do not prove it.

Size and timing
---------------

``rtu_slab`` was synthesized alone and flat at the SS corner (0.63 V, 100 C) with the RVT and LVT libraries. The constraints were a 1,176 ps clock, 35 ps of setup uncertainty, a 5% late derate and 97 ps of input delay for the tile's registers. Two figures of slack are given. The layout estimate of synthesis includes wires, the clock tree and the sizing that placement will repair. The static timing of the unplaced netlist uses ideal clocks and the cells as synthesized.

.. list-table::
   :header-rows: 1

   * - Synthesis goal
     - Area
     - Speed
   * - Cells
     - 21,349
     - 23,957
   * - Registers
     - 1,808
     - 1,816
   * - Layout estimate
     - met, 6 ps to spare
     - 978 ps period
   * - Netlist slack, stage 1 / 2 / 3 / 4 (ps)
     - -234 / -103 / -103 / -138
     - -16 / -10 / +92 / +70

With the area goal (hierarchy kept), the cells divide as follows: the three axis units take about 2,900 each, the 24 plane units about 340 each with their leading-one counts, and the pipeline registers and stage 4 take about 4,400. With the area goal every stage is longer than the plan's 925 ps of logic. With the speed goal stages 3 and 4 fit, and stages 1 and 2, which each hold close to a full floating-point operation, are still slightly long.

This is about 80% of the plan's 27,000 instances for a whole tile, against the plan's aim of well under half. Most of the size follows from the precision, through the 12-bit operands, the 24 plane conversions and the two-path difference. By the derivation above, 10-bit operands would shrink the multiplier and the planes but make the widening about four times as wide.
