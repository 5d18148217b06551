import random
import sys
from collections import deque
from dataclasses import dataclass, field
from fractions import Fraction

import numpy as np

from model import arith
from model import node as node_format

MAX_LEAF_COUNT = 15


@dataclass
class BinaryNode:
    primitives: list = None
    left: 'BinaryNode' = None
    right: 'BinaryNode' = None
    area: float = 0.0


@dataclass
class WideNode:
    # each child is a WideNode or a list of triangle indices (a leaf), in slot order; None is an empty slot
    children: list = field(default_factory=list)
    index: int = 0
    parent: 'WideNode' = None
    parent_slot: int = 0


def surface_area(low, high):
    extent = np.maximum(high - low, 0.0)
    return 2.0 * (extent[0] * extent[1] + extent[1] * extent[2] + extent[2] * extent[0])


def box_areas(low, high):
    extent = np.maximum(high - low, 0.0)
    return 2.0 * (extent[:, 0] * extent[:, 1] + extent[:, 1] * extent[:, 2] + extent[:, 2] * extent[:, 0])


def build_binary(triangles, max_leaf=4, bins=16, traversal_cost=1.0):
    """Binned SAH build; leaves hold 1 to max_leaf triangles (up to 15 when they cannot be split)."""
    triangles = np.asarray(triangles, dtype=np.float64)
    low = triangles.min(axis=1)
    high = triangles.max(axis=1)
    centroid = 0.5 * (low + high)
    sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))

    def build(indices):
        box_low = low[indices].min(axis=0)
        box_high = high[indices].max(axis=0)
        area = surface_area(box_low, box_high)
        count = len(indices)
        if count == 1:
            return BinaryNode(primitives=list(indices), area=area)

        best = None
        for axis in range(3):
            first = centroid[indices, axis].min()
            last = centroid[indices, axis].max()
            if last <= first:
                continue
            position = ((centroid[indices, axis] - first) / (last - first) * bins).astype(int)
            position = np.minimum(position, bins - 1)
            counts = np.bincount(position, minlength=bins)
            bin_low = np.full((bins, 3), np.inf)
            bin_high = np.full((bins, 3), -np.inf)
            np.minimum.at(bin_low, position, low[indices])
            np.maximum.at(bin_high, position, high[indices])
            left_low = np.minimum.accumulate(bin_low, axis=0)[:-1]
            left_high = np.maximum.accumulate(bin_high, axis=0)[:-1]
            right_low = np.minimum.accumulate(bin_low[::-1], axis=0)[::-1][1:]
            right_high = np.maximum.accumulate(bin_high[::-1], axis=0)[::-1][1:]
            left_count = np.cumsum(counts)[:-1]
            right_count = count - left_count
            costs = (box_areas(left_low, left_high) * left_count
                     + box_areas(right_low, right_high) * right_count)
            costs[(left_count == 0) | (right_count == 0)] = np.inf
            split = int(np.argmin(costs))
            if np.isfinite(costs[split]) and (best is None or costs[split] < best[0]):
                best = (costs[split], axis, position <= split)

        leaf_cost = area * count
        if best is not None:
            split_cost = traversal_cost * area + best[0]
            if count <= max_leaf and leaf_cost <= split_cost:
                return BinaryNode(primitives=list(indices), area=area)
            left_side = indices[best[2]]
            right_side = indices[~best[2]]
        else:
            # every centroid in one place: split by position in the list
            if count <= MAX_LEAF_COUNT:
                return BinaryNode(primitives=list(indices), area=area)
            left_side = indices[:count // 2]
            right_side = indices[count // 2:]
        return BinaryNode(left=build(left_side), right=build(right_side), area=area)

    return build(np.arange(len(triangles)))


def collapse(binary, rng=None, spread=False):
    """Collapses a binary tree to four-wide nodes by opening the largest inner child.
    With spread set, nodes with fewer than four children get them in random slots."""
    if binary.primitives is not None:
        return WideNode(children=[list(binary.primitives), None, None, None])
    children = [binary.left, binary.right]
    while len(children) < 4:
        inner = [child for child in children if child.primitives is None]
        if not inner:
            break
        widest = max(inner, key=lambda child: child.area)
        position = children.index(widest)
        children[position:position + 1] = [widest.left, widest.right]
    converted = [list(child.primitives) if child.primitives is not None else collapse(child, rng, spread)
                 for child in children]
    slots = list(range(len(converted)))
    if spread and rng is not None and len(converted) < 4:
        slots = sorted(rng.sample(range(4), len(converted)))
    wide = WideNode(children=[None] * 4)
    for child, slot in zip(converted, slots):
        wide.children[slot] = child
    return wide


def build(triangles, max_leaf=4, seed=1, spread=True):
    rng = random.Random(seed)
    return collapse(build_binary(triangles, max_leaf=max_leaf), rng, spread)


@dataclass
class Image:
    base_index: int
    root_index: int
    lines: list
    primitive_base: int
    primitives: list

    def line(self, index):
        return self.lines[index - self.base_index]

    def triangles_of(self, base, count):
        start = base - self.primitive_base
        return self.primitives[start:start + count]


def layout(root, base_index, primitive_base):
    """Numbers the nodes breadth first, so that the inner children of a node are contiguous,
    and orders the primitives so that the leaf children of a node are contiguous."""
    root.index = base_index
    root.parent = None
    order = [root]
    queue = deque([root])
    next_index = base_index + 1
    primitives = []
    leaf_bases = {}
    while queue:
        wide = queue.popleft()
        leaf_bases[id(wide)] = primitive_base + len(primitives)
        for slot, child in enumerate(wide.children):
            if isinstance(child, WideNode):
                child.index = next_index
                child.parent = wide
                child.parent_slot = slot
                next_index += 1
                order.append(child)
                queue.append(child)
            elif child is not None:
                if not 1 <= len(child) <= MAX_LEAF_COUNT:
                    raise ValueError('leaf of %d primitives' % len(child))
                primitives.extend(child)
    return order, leaf_bases, primitives


def child_box(child, low, high):
    if isinstance(child, WideNode):
        members = [child_box(grandchild, low, high) for grandchild in child.children if grandchild is not None]
        return np.min([m[0] for m in members], axis=0), np.max([m[1] for m in members], axis=0)
    return low[child].min(axis=0), high[child].max(axis=0)


def plane_exponent(extent):
    # smallest e with extent <= 255 * 2^e
    if extent == 0:
        return None
    exponent = extent.numerator.bit_length() - extent.denominator.bit_length() - 8
    while extent > 255 * arith.power_of_two(exponent):
        exponent += 1
    while exponent > -128 and extent <= 255 * arith.power_of_two(exponent - 1):
        exponent -= 1
    return max(-128, min(127, exponent))


def quantize(boxes):
    """Node origin, exponents and outward planes for the child boxes (exact binary32 corners)."""
    origin = []
    exponents = []
    for axis in range(3):
        start = min(Fraction(float(box[0][axis])) for box in boxes)
        end = max(Fraction(float(box[1][axis])) for box in boxes)
        origin.append(start)
        exponents.append(plane_exponent(end - start))
    known = [exponent for exponent in exponents if exponent is not None]
    exponents = [exponent if exponent is not None else (max(known) if known else 0) for exponent in exponents]
    planes = []
    for box in boxes:
        low = []
        high = []
        for axis in range(3):
            step = arith.power_of_two(exponents[axis])
            lo_value = (Fraction(float(box[0][axis])) - origin[axis]) / step
            hi_value = (Fraction(float(box[1][axis])) - origin[axis]) / step
            low.append(lo_value.numerator // lo_value.denominator)
            high.append(-((-hi_value.numerator) // hi_value.denominator))
        planes.append((low, high))
    return origin, exponents, planes


def encode_image(root, triangles, base_index, primitive_base=0):
    triangles = np.asarray(triangles, dtype=np.float32)
    wide_triangles = triangles.astype(np.float64)
    low = wide_triangles.min(axis=1)
    high = wide_triangles.max(axis=1)
    order, leaf_bases, primitives = layout(root, base_index, primitive_base)
    lines = []
    for wide in order:
        node = node_format.Node()
        present = [slot for slot, child in enumerate(wide.children) if child is not None]
        boxes = [child_box(wide.children[slot], low, high) for slot in present]
        origin, exponents, planes = quantize(boxes)
        node.origin = [arith.round_value(value, up=False) for value in origin]
        node.exponent = exponents
        inner = [slot for slot in present if isinstance(wide.children[slot], WideNode)]
        node.inner_base = wide.children[inner[0]].index if inner else 0
        node.leaf_base = leaf_bases[id(wide)]
        for slot, (plane_low, plane_high) in zip(present, planes):
            node.present |= 1 << slot
            node.lo[slot] = plane_low
            node.hi[slot] = plane_high
            if not isinstance(wide.children[slot], WideNode):
                node.leaf |= 1 << slot
                node.count[slot] = len(wide.children[slot])
        if wide.parent is None:
            node.is_root = True
        else:
            node.parent = wide.parent.index
            node.parent_slot = wide.parent_slot
        lines.append(node_format.encode(node))
    return Image(base_index=base_index, root_index=base_index, lines=lines,
                 primitive_base=primitive_base, primitives=primitives)


def check_image(image, triangles):
    """Checks that every child box encloses its triangles and that the links agree."""
    triangles = np.asarray(triangles, dtype=np.float64)
    problems = []
    for offset, line in enumerate(image.lines):
        index = image.base_index + offset
        node = node_format.decode(line)
        for slot in range(4):
            if not (node.present >> slot) & 1:
                continue
            if (node.leaf >> slot) & 1:
                members = image.triangles_of(node.child_index(slot), node.count[slot])
                points = triangles[members].reshape(-1, 3)
            else:
                child = node_format.decode(image.line(node.child_index(slot)))
                if child.parent != index or child.parent_slot != slot or child.is_root:
                    problems.append('node %d slot %d: parent link' % (index, slot))
                points = None
            if points is not None:
                for axis in range(3):
                    step = arith.power_of_two(node.exponent[axis])
                    corner = arith.decode(node.origin[axis])[2]
                    start = corner + node.lo[slot][axis] * step
                    end = corner + node.hi[slot][axis] * step
                    if any(not start <= Fraction(float(value)) <= end for value in points[:, axis]):
                        problems.append('node %d slot %d axis %d: box' % (index, slot, axis))
    return problems
