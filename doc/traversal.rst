Traversal
=========

A lane walks a compressed four-wide bounding-volume hierarchy (BVH) for each of its
64 rays. This chapter fixes the node layout, the box-test arithmetic and the order in
which nodes are visited and leaf records are sent. The Python reference model
(``model/``) implements exactly these rules, and the lane RTL matches it bit for bit.

Node layout
-----------

A node is one 64-byte line. A node index is 26 bits wide, and the line's byte address
in the L1 is the index shifted left by six. The L1 returns the line in two 256-bit
beats, low beat (bits 255:0) first. Bits not listed are zero.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 31:0, 63:32, 95:64
     - node origin x, y, z
     - binary32
   * - 103:96, 111:104, 119:112
     - plane exponent x, y, z (``e``)
     - signed 8-bit, two's complement
   * - 123:120
     - child present mask, bit ``c`` for slot ``c``
     - 1 = present
   * - 127:124
     - child kind, bit ``c`` for slot ``c``
     - 1 = leaf, 0 = inner
   * - 153:128
     - inner base index
     - node index
   * - 191:160
     - leaf base
     - primitive index, 32 bits
   * - 217:192
     - parent index
     - node index
   * - 219:218
     - this node's slot in its parent
     - 0 to 3
   * - 220
     - root flag
     - 1 on the root only
   * - 239:224
     - primitive count of leaf slot ``c`` in bits ``227+4c:224+4c``
     - 1 to 15
   * - 256+48c+47 : 256+48c
     - planes of child ``c``: ``lo_x``, ``lo_y``, ``lo_z``, ``hi_x``, ``hi_y``, ``hi_z``,
       from the lowest byte up
     - unsigned 8-bit

The box of child ``c`` on axis ``a`` spans ``origin[a] + lo[a] * 2^e[a]`` to
``origin[a] + hi[a] * 2^e[a]``, exactly. The builder quantizes outward (floor for
``lo``, ceiling for ``hi``), so the quantized box encloses the exact one.

The inner children of a node are stored contiguously. An inner child in slot ``c``
has the index ``inner_base + n``, where ``n`` counts the present inner children in
slots below ``c``. A leaf child in slot ``c`` covers ``count[c]`` primitives starting
at ``leaf_base + m``, where ``m`` is the sum of the counts of the present leaf children
in slots below ``c``. Slots that are not present are never tested.

Ray format
----------

A ray carries origin ``o``, inverse direction ``d`` (the shader core computes
``1/direction`` per axis, so a component is ``+inf`` or ``-inf`` for an axis-parallel
ray), ``t_min`` and ``t_max``, all binary32, and an 8-bit tag. ``t_max`` is lowered
during traversal by returned distances.

Box-test arithmetic
-------------------

Every result of the box test is rounded outward, so a box that exact arithmetic
reports hit is never reported missed. ``RD`` and ``RU`` round a real value to
binary32 toward minus and plus infinity, with IEEE overflow (``RD`` of a large
positive value is the largest finite number, ``RU`` of it is ``+inf``). Subnormal
operands are read as zero of the same sign. A result whose magnitude lies below the
smallest normal number is rounded to zero or to the smallest normal number, in the
rounding direction, so that no subnormal number is ever produced.

Node setup runs once per node and ray, for each axis ``a``:

* ``diff_lo = RD(origin[a] - o[a])`` and ``diff_hi = RU(origin[a] - o[a])``.
* If ``d[a]`` is an infinity, the axis is *parallel*: ``base_lo = diff_lo``,
  ``base_hi = diff_hi`` and ``scale = 2^e[a]``. The plane results below are then
  offsets in space and not distances along the ray.
* Otherwise, with ``d[a]`` of sign bit 0: ``base_lo = RD(diff_lo * d[a])`` and
  ``base_hi = RU(diff_hi * d[a])``. With sign bit 1: ``base_lo = RD(diff_hi * d[a])``
  and ``base_hi = RU(diff_lo * d[a])``. ``scale = 2^e[a] * d[a]``, kept exactly
  (24-bit significand, sign, and an exponent wider than binary32's, so that it never
  overflows or underflows).
* A product of zero and an infinity is zero.

The box tester takes one child a cycle (``BOX_TESTS_PER_CYCLE`` = 1) and forms, for
each axis, the exact products ``p_lo = lo * scale`` and ``p_hi = hi * scale`` (8 by
24 bits, no rounding), then two additions:

* if the axis is parallel or ``d[a]`` has sign bit 0: ``near = RD(base_lo + p_lo)``,
  ``far = RU(base_hi + p_hi)``;
* otherwise: ``near = RD(base_lo + p_hi)``, ``far = RU(base_hi + p_lo)``.

A parallel axis passes when ``near <= 0`` and ``far >= 0`` (the ray origin lies inside
the slab). Whether or not it passes, it then takes ``near = -inf`` and ``far = +inf``
for the entry and exit below, and a child with a parallel axis that does not pass is
missed.

The child's entry is ``max(near_x, near_y, near_z, t_min)`` and its exit is
``min(far_x, far_y, far_z, t_max)``. The child is hit when ``entry <= exit``.
Comparisons follow IEEE 754: ``-0`` equals ``+0``, and any comparison with a NaN is
false. ``max`` and ``min`` return a NaN operand when there is one, and a child whose
entry or exit is a NaN is missed. A ray with a NaN field therefore hits nothing and
ends with its end-of-ray record alone.

The key of a present child is ``(entry, slot)``. Keys compare by entry first, as
above, and equal entries (``-0`` and ``+0`` included) by slot. A NaN entry orders after every number. The key is defined for
every present child, hit or missed.

Traversal order
---------------

Each ray keeps a current node ``C``, a stack of at most eight node indices, a lost
flag ``L`` and its ``t_max``. A ray starts with ``C`` set to the root index from the
``ROOT`` register, an empty stack and ``L`` clear, and visits ``C``.

Visiting a node ``N`` (``C`` becomes ``N``):

1. Test every present child. Order the hit children by the key ``(entry, slot)``,
   ascending.
2. Send a leaf record for each hit leaf child, in key order. If any were sent, wait
   until one distance has been received for each of them. A received distance ``t``
   replaces ``t_max`` when ``t < t_max``.
3. If inner children were hit, push all but the first onto the stack, farthest key
   first, so that the nearest of them is popped first, and visit the first.
4. Otherwise pop: if the stack holds an entry, visit the entry taken from it.
   Otherwise, if ``L`` is set, backtrack. Otherwise the ray ends.

The stack is a ring of eight entries. A push onto a full stack overwrites the oldest
entry and sets ``L``. ``L`` stays set until the ray ends.

Backtracking climbs from ``C`` when a pop finds the stack empty and ``L`` set:

1. If ``C`` is the root, the ray ends.
2. Fetch the parent ``P`` of ``C`` and test its children again with the current
   ``t_max``. Let ``k`` be the key of the slot that ``C`` occupies in ``P``, computed
   whether or not that slot is hit now.
3. If some hit inner child of ``P`` has a key greater than ``k``, visit the one with
   the smallest such key. Leaf children of ``P`` are not sent again.
4. Otherwise set ``C`` to ``P`` and repeat from 1.

Because ``t_max`` only falls, a child that was missed once stays missed, and every
sibling with a key below ``k`` has been visited or missed already. Backtracking
therefore visits no node twice and sends no leaf record twice.

Leaf and end records
--------------------

A ray's records leave in the order of this chapter: the leaf records of each visited
node in key order, nodes in visiting order, and the end-of-ray record last. Records of
different rays may interleave in any order. A tag retires when its end-of-ray record
is accepted on the leaf port.

Axis-parallel rays
------------------

Using ``2^e`` in place of ``2^e * d`` for a parallel axis keeps the ray's position on
that axis. Multiplying by the infinite component instead would give
``-inf + inf`` for both planes of any child with the origin inside the slab, and the
box could not be told from one beside it.

Signs, zeros and NaNs
---------------------

These rules complete the arithmetic where IEEE 754 leaves a choice or the rules above
do not reach.

* A sum of two zeros of one sign keeps that sign. Any other exact zero sum is ``+0``
  when rounded up and ``-0`` when rounded down.
* The sign of a zero product is the exclusive OR of the operand signs, zero times an
  infinity included. ``lo * scale`` with ``lo = 0`` takes the sign of ``scale``.
* Every NaN that an addition or multiplication produces is ``0x7FC00000``.
* A NaN inverse direction gives a NaN scale. A zero or subnormal inverse direction
  gives a zero scale and is not a parallel axis, so that axis gives a near and far of
  zero for every box.
* ``max`` and ``min`` order ``-0`` below ``+0``. With a NaN operand they return the
  first NaN in the order x, y, z, then ``t_min`` or ``t_max``, unchanged. Subnormal
  ``t_min`` and ``t_max`` are read as zero of the same sign.
* A slot that is not present has entry, child index, count and hit of zero, and follows
  the present slots in the order, by slot. Inner child indices wrap at 26 bits and leaf
  bases at 32 bits.
* The inner children pushed and visited are those found in step 1 of a visit. They are
  not tested again after the node's distances arrive.
* The root is the node whose root flag is set.
