import math
import random
import struct
import sys
from fractions import Fraction

from model import arith
from model import node as node_format

SPECIAL = [
    0x00000000, 0x80000000,
    0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FA5A5A5,
    0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000,
    0x3F800000, 0xBF800000,
]

FIELDS = [
    ('origin', 96), ('inverse', 96), ('t_min', 32), ('t_max', 32), ('node', 512),
    ('present', 4), ('hit', 4), ('leaf', 4), ('entry', 128), ('order', 8),
    ('child', 128), ('count', 16), ('parent', 26), ('parent_slot', 2), ('is_root', 1),
]


def float_bits(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


def random_float(rng, low, high):
    return arith.round_nearest(Fraction(rng.uniform(low, high)))


def inverse_of(direction):
    if direction == 0:
        return arith.NEGATIVE_INFINITY if math.copysign(1.0, direction) < 0 else arith.POSITIVE_INFINITY
    return arith.round_nearest(1 / Fraction(direction))


def random_node(rng, exponent_range=(-6, 2), origin_range=(-64.0, 64.0)):
    node = node_format.Node()
    node.origin = [random_float(rng, *origin_range) for _ in range(3)]
    node.exponent = [rng.randint(*exponent_range) for _ in range(3)]
    node.present = rng.choice([0xF, 0xF, 0xF, 0x7, 0x3, 0x1, 0x8, 0x5, 0xA, 0xE, rng.randint(0, 15)])
    node.leaf = rng.randint(0, 15)
    node.inner_base = rng.getrandbits(26)
    node.leaf_base = rng.getrandbits(32)
    node.parent = rng.getrandbits(26)
    node.parent_slot = rng.randint(0, 3)
    node.is_root = rng.random() < 0.1
    for slot in range(4):
        if (node.present >> slot) & 1 and (node.leaf >> slot) & 1:
            node.count[slot] = rng.randint(1, 15)
        for axis in range(3):
            if rng.random() < 0.8:
                low = rng.randint(0, 150)
                high = rng.randint(low + 60, 255)
            else:
                low = rng.randint(0, 255)
                high = rng.randint(low, 255)
            node.lo[slot][axis] = low
            node.hi[slot][axis] = high
    return node


def ray_near(rng, node, inside=False):
    origin = []
    for axis in range(3):
        corner = arith.decode(node.origin[axis])[2]
        span = 255 * Fraction(2) ** node.exponent[axis]
        if inside:
            position = corner + span * Fraction(rng.random())
        else:
            position = corner + span * Fraction(rng.uniform(-1.0, 2.0))
        origin.append(arith.round_nearest(position))
    # aim at a point of one child box most of the time
    slots = [slot for slot in range(4) if (node.present >> slot) & 1] or [0]
    slot = rng.choice(slots)
    direction = []
    for axis in range(3):
        corner = arith.decode(node.origin[axis])[2]
        step = Fraction(2) ** node.exponent[axis]
        low = node.lo[slot][axis]
        high = node.hi[slot][axis]
        target = corner + step * Fraction(rng.uniform(low, high))
        direction.append(float(target - arith.decode(origin[axis])[2]) + rng.gauss(0, 0.05) * float(step * 255))
    if rng.random() < 0.2:
        direction = [rng.gauss(0, 1) for _ in range(3)]
    inverse = [inverse_of(component) for component in direction]
    return origin, inverse


def ordinary(rng):
    node = random_node(rng)
    origin, inverse = ray_near(rng, node, inside=rng.random() < 0.3)
    t_min = rng.choice([0, 0, 0, float_bits(rng.uniform(0, 1)), 0x80000000])
    t_max = rng.choice([arith.POSITIVE_INFINITY, arith.POSITIVE_INFINITY, float_bits(rng.uniform(0.5, 3)), float_bits(rng.uniform(0, 1))])
    return origin, inverse, t_min, t_max, node


def parallel(rng):
    origin, inverse, t_min, t_max, node = ordinary(rng)
    axes = rng.sample(range(3), rng.choice([1, 1, 2, 3]))
    for axis in axes:
        inverse[axis] = rng.choice([arith.POSITIVE_INFINITY, arith.NEGATIVE_INFINITY])
        slot = rng.randint(0, 3)
        corner = arith.decode(node.origin[axis])[2]
        step = Fraction(2) ** node.exponent[axis]
        choice = rng.random()
        if choice < 0.3:
            # on a plane exactly
            plane = rng.choice([node.lo[slot][axis], node.hi[slot][axis]])
            origin[axis] = arith.round_nearest(corner + plane * step)
        elif choice < 0.5:
            # just outside a plane
            origin[axis] = arith.round_value(corner + node.lo[slot][axis] * step, up=False)
            origin[axis] = arith.round_nearest(arith.decode(origin[axis])[2] - step / 1024)
        elif choice < 0.8:
            # inside the slab
            plane = Fraction(rng.uniform(node.lo[slot][axis], node.hi[slot][axis]))
            origin[axis] = arith.round_nearest(corner + plane * step)
    return origin, inverse, t_min, t_max, node


def ties(rng):
    origin, inverse, t_min, t_max, node = ordinary(rng)
    node.present = 0xF
    source = rng.randint(0, 3)
    for slot in range(4):
        if rng.random() < 0.6:
            node.lo[slot] = list(node.lo[source])
            node.hi[slot] = list(node.hi[source])
    if rng.random() < 0.5:
        origin, _ = ray_near(rng, node, inside=True)
        t_min = rng.choice([0, 0x80000000])
    return origin, inverse, t_min, t_max, node


def extreme(rng):
    origin, inverse, t_min, t_max, node = ordinary(rng)
    words = origin + inverse + [t_min, t_max] + node.origin
    for _ in range(rng.randint(1, 3)):
        words[rng.randrange(len(words))] = rng.choice(SPECIAL)
    origin, inverse, t_min, t_max, node.origin = words[0:3], words[3:6], words[6], words[7], words[8:11]
    if rng.random() < 0.3:
        node.exponent[rng.randrange(3)] = rng.choice([127, -128, 100, -100])
    return origin, inverse, t_min, t_max, node


def scaled(rng):
    # huge or tiny magnitudes that reach overflow and the smallest normal number
    exponent = rng.choice([-125, -120, -110, 100, 110, 120, 126])
    origin, inverse, t_min, t_max, node = ordinary(rng)
    factor = Fraction(2) ** exponent
    for axis in range(3):
        node.origin[axis] = arith.round_nearest(arith.decode(node.origin[axis])[2] * factor)
        origin[axis] = arith.round_nearest(arith.decode(origin[axis])[2] * factor)
        node.exponent[axis] = max(-128, min(127, node.exponent[axis] + exponent))
    if rng.random() < 0.5:
        for axis in range(3):
            inverse[axis] = arith.round_nearest(arith.decode(inverse[axis])[2] / factor)
    return origin, inverse, t_min, t_max, node


def garbage(rng):
    node_line = rng.getrandbits(512)
    node = node_format.decode(node_line)
    return ([rng.getrandbits(32) for _ in range(3)], [rng.getrandbits(32) for _ in range(3)],
            rng.getrandbits(32), rng.getrandbits(32), node)


KINDS = [(ordinary, 30), (parallel, 15), (ties, 15), (extreme, 20), (scaled, 12), (garbage, 8)]


def vector_line(origin, inverse, t_min, t_max, line):
    ray = {'origin': origin, 'inverse': inverse, 't_min': t_min, 't_max': t_max}
    packed = arith.pack_result(arith.node_test(ray, line))
    values = {
        'origin': origin[0] | origin[1] << 32 | origin[2] << 64,
        'inverse': inverse[0] | inverse[1] << 32 | inverse[2] << 64,
        't_min': t_min,
        't_max': t_max,
        'node': line,
    }
    values.update(packed)
    return ' '.join(format(values[name], '0%dx' % ((width + 3) // 4)) for name, width in FIELDS)


def generate(count, seed):
    rng = random.Random(seed)
    generators = [kind for kind, weight in KINDS for _ in range(weight)]
    for _ in range(count):
        origin, inverse, t_min, t_max, node = rng.choice(generators)(rng)
        yield vector_line(origin, inverse, t_min, t_max, node_format.encode(node))


def main(arguments):
    if len(arguments) != 3:
        sys.stderr.write('usage: python3 -m model.vectors N SEED OUT\n')
        return 2
    count = int(arguments[0])
    seed = int(arguments[1])
    with open(arguments[2], 'w') as out:
        out.write('// generated by python3 -m model.vectors %d %d\n' % (count, seed))
        out.write('// ' + ' '.join('%s[%d]' % (name, width) for name, width in FIELDS) + '\n')
        for text in generate(count, seed):
            out.write(text + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
