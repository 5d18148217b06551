from dataclasses import dataclass, field

NODE_BITS = 512
INDEX_BITS = 26
INDEX_MASK = (1 << INDEX_BITS) - 1


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed8(value):
    return value - 256 if value & 0x80 else value


@dataclass
class Node:
    origin: list = field(default_factory=lambda: [0, 0, 0])
    exponent: list = field(default_factory=lambda: [0, 0, 0])
    present: int = 0
    leaf: int = 0
    inner_base: int = 0
    leaf_base: int = 0
    parent: int = 0
    parent_slot: int = 0
    is_root: bool = False
    count: list = field(default_factory=lambda: [0, 0, 0, 0])
    lo: list = field(default_factory=lambda: [[0, 0, 0] for _ in range(4)])
    hi: list = field(default_factory=lambda: [[0, 0, 0] for _ in range(4)])

    def child_index(self, slot):
        # inner children are contiguous, leaf primitives likewise
        kind = (self.leaf >> slot) & 1
        below = [c for c in range(slot) if (self.present >> c) & 1 and ((self.leaf >> c) & 1) == kind]
        if kind:
            return (self.leaf_base + sum(self.count[c] for c in below)) & 0xFFFFFFFF
        return (self.inner_base + len(below)) & INDEX_MASK


def decode(line):
    node = Node()
    node.origin = [bits(line, 32 * axis, 32) for axis in range(3)]
    node.exponent = [signed8(bits(line, 96 + 8 * axis, 8)) for axis in range(3)]
    node.present = bits(line, 120, 4)
    node.leaf = bits(line, 124, 4)
    node.inner_base = bits(line, 128, 26)
    node.leaf_base = bits(line, 160, 32)
    node.parent = bits(line, 192, 26)
    node.parent_slot = bits(line, 218, 2)
    node.is_root = bool(bits(line, 220, 1))
    node.count = [bits(line, 224 + 4 * slot, 4) for slot in range(4)]
    for slot in range(4):
        planes = bits(line, 256 + 48 * slot, 48)
        node.lo[slot] = [bits(planes, 8 * axis, 8) for axis in range(3)]
        node.hi[slot] = [bits(planes, 24 + 8 * axis, 8) for axis in range(3)]
    return node


def encode(node):
    line = 0
    for axis in range(3):
        line |= (node.origin[axis] & 0xFFFFFFFF) << (32 * axis)
        line |= (node.exponent[axis] & 0xFF) << (96 + 8 * axis)
    line |= (node.present & 0xF) << 120
    line |= (node.leaf & 0xF) << 124
    line |= (node.inner_base & INDEX_MASK) << 128
    line |= (node.leaf_base & 0xFFFFFFFF) << 160
    line |= (node.parent & INDEX_MASK) << 192
    line |= (node.parent_slot & 3) << 218
    line |= int(bool(node.is_root)) << 220
    for slot in range(4):
        line |= (node.count[slot] & 0xF) << (224 + 4 * slot)
        for axis in range(3):
            line |= (node.lo[slot][axis] & 0xFF) << (256 + 48 * slot + 8 * axis)
            line |= (node.hi[slot][axis] & 0xFF) << (256 + 48 * slot + 24 + 8 * axis)
    return line
