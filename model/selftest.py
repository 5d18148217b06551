import random
import sys
from fractions import Fraction

from model import arith
from model import cache
from model import gen_cases
from model import node as node_format
from model import scene
from model import traverse
from model import vectors

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append('%s: got %s, expected %s' % (name, show(got), show(expected)))


def show(value):
    if isinstance(value, int) and not isinstance(value, bool):
        return '0x%08x' % value
    return repr(value)


def f32(value):
    return vectors.float_bits(value)


# rounding

def test_rounding():
    third = Fraction(1, 3)
    check('RD(1/3)', arith.round_value(third, up=False), 0x3EAAAAAA)
    check('RU(1/3)', arith.round_value(third, up=True), 0x3EAAAAAB)
    check('RD(-1/3)', arith.round_value(-third, up=False), 0xBEAAAAAB)
    check('RU(-1/3)', arith.round_value(-third, up=True), 0xBEAAAAAA)
    check('RD(1)', arith.round_value(Fraction(1), up=False), 0x3F800000)
    check('RU(1)', arith.round_value(Fraction(1), up=True), 0x3F800000)

    # overflow
    huge = Fraction(2) ** 200
    check('RD(2^200)', arith.round_value(huge, up=False), 0x7F7FFFFF)
    check('RU(2^200)', arith.round_value(huge, up=True), 0x7F800000)
    check('RD(-2^200)', arith.round_value(-huge, up=False), 0xFF800000)
    check('RU(-2^200)', arith.round_value(-huge, up=True), 0xFF7FFFFF)
    check('RU(max finite + half ulp)', arith.round_value(arith.MAX_FINITE + Fraction(2) ** 103, up=True), 0x7F800000)

    # below the smallest normal number
    tiny = Fraction(1, 2 ** 140)
    check('RD(2^-140)', arith.round_value(tiny, up=False), 0x00000000)
    check('RU(2^-140)', arith.round_value(tiny, up=True), 0x00800000)
    check('RD(-2^-140)', arith.round_value(-tiny, up=False), 0x80800000)
    check('RU(-2^-140)', arith.round_value(-tiny, up=True), 0x80000000)
    check('RU(2^-126 * 1.5 - 2^-126)', arith.subtract(arith.decode(0x00C00000), arith.decode(0x00800000), up=True), 0x00800000)

    # subnormal operands read as zero
    check('subnormal operand', arith.decode(0x00000001), ('num', 0, Fraction(0)))
    check('negative subnormal operand', arith.decode(0x807FFFFF), ('num', 1, Fraction(0)))

    # exact zero sums
    one = arith.decode(0x3F800000)
    minus_one = arith.decode(0xBF800000)
    check('RD(1 - 1)', arith.add(one, minus_one, up=False), 0x80000000)
    check('RU(1 - 1)', arith.add(one, minus_one, up=True), 0x00000000)
    check('RD(-0 + -0)', arith.add(arith.decode(0x80000000), arith.decode(0x80000000), up=False), 0x80000000)
    check('RU(-0 + -0)', arith.add(arith.decode(0x80000000), arith.decode(0x80000000), up=True), 0x80000000)

    # specials
    infinity = arith.decode(0x7F800000)
    check('inf - inf', arith.subtract(infinity, infinity, up=True), arith.NAN)
    check('0 * inf', arith.multiply(arith.decode(0x80000000), infinity, up=True), 0x80000000)
    check('max with NaN', arith.maximum([0x3F800000, 0x7FA5A5A5, 0x7FC00000]), 0x7FA5A5A5)
    check('max of zeros', arith.maximum([0x80000000, 0x00000000]), 0x00000000)
    check('min of zeros', arith.minimum([0x00000000, 0x80000000]), 0x80000000)
    check('max of subnormal', arith.maximum([0xFF800000, 0x00000005]), 0x00000000)


def test_rounding_against_nearest():
    # the two directed roundings bracket the value, one unit in the last place apart
    rng = random.Random(7)
    for _ in range(2000):
        value = Fraction(rng.uniform(-1e30, 1e30)) * Fraction(rng.random()) ** rng.randint(0, 8)
        down = arith.decode(arith.round_value(value, up=False))
        up = arith.decode(arith.round_value(value, up=True))
        if down[0] != 'num' or up[0] != 'num':
            continue
        if not down[2] <= value <= up[2]:
            failures.append('rounding does not bracket %s' % value)
            return
        if down[2] != up[2]:
            gap = up[2] - down[2]
            ulp = Fraction(2) ** (max(abs(down[2]), abs(up[2])).numerator.bit_length()
                                  - max(abs(down[2]), abs(up[2])).denominator.bit_length() - 24)
            if gap > 2 * ulp:
                failures.append('rounding gap too wide at %s' % value)
                return


# box tests worked by hand

def test_touching_point():
    # x slab of zero thickness at t = 3 * d exactly, which binary32 cannot hold: only
    # outward rounding (entry 1.0, exit 1.0000001) reports the hit; inward rounding misses
    setup = arith.node_setup([0x00000000, 0x00000000, 0x00000000],
                             [0x3EAAAAAB, 0x3F800000, 0x7F800000],
                             [0x40400000, 0xBF800000, 0x00000000],
                             [0, 0, 0])
    check('base_lo x', setup[0]['base_lo'], 0x3F800000)
    check('base_hi x', setup[0]['base_hi'], 0x3F800001)
    check('parallel z', setup[2]['parallel'], True)
    hit, entry, exit_, axes = arith.box_test(setup, [0, 0, 0], [0, 4, 1], 0x00000000, 0x7F800000)
    check('touching hit', hit, True)
    check('touching entry', entry, 0x3F800000)
    check('touching exit', exit_, 0x3F800001)
    check('parallel near on the plane', axes[2]['near'], 0x80000000)
    check('parallel far', axes[2]['far'], 0x3F800000)
    check('parallel inside', axes[2]['inside'], True)


def test_touching_sum():
    # the same for the box-test sums: the x slab is the single plane 2^24 + 0.5, between
    # the binary32 numbers 2^24 and 2^24 + 2, and the y slab starts on it
    setup = arith.node_setup([0x00000000, 0x00000000, 0x00000000],
                             [0x3F800000, 0x3F800000, 0x7F800000],
                             [0x4B800000, 0x4B800000, 0xBF800000],
                             [-1, -1, 0])
    hit, entry, exit_, axes = arith.box_test(setup, [1, 1, 0], [1, 255, 2], 0x00000000, 0x7F800000)
    check('sum near x', axes[0]['near'], 0x4B800000)
    check('sum far x', axes[0]['far'], 0x4B800001)
    check('sum far y', axes[1]['far'], 0x4B800040)
    check('sum touching hit', (hit, entry, exit_), (True, 0x4B800000, 0x4B800001))


def test_parallel_slab():
    # ray along x, y inside and outside the child's y slab
    node_origin = [0x00000000, 0x00000000, 0x00000000]
    inverse = [0x3F800000, 0x7F800000, 0x7F800000]
    inside = arith.node_setup([f32(-1.0), f32(1.5), f32(1.5)], inverse, node_origin, [0, 0, 0])
    hit, entry, exit_, axes = arith.box_test(inside, [1, 1, 1], [2, 2, 2], 0, 0x7F800000)
    check('parallel inside hit', hit, True)
    check('parallel inside entry', entry, f32(2.0))
    check('parallel inside exit', exit_, f32(3.0))
    check('parallel inside near y', axes[1]['near'], f32(-0.5))
    outside = arith.node_setup([f32(-1.0), f32(2.5), f32(1.5)], inverse, node_origin, [0, 0, 0])
    hit, entry, exit_, axes = arith.box_test(outside, [1, 1, 1], [2, 2, 2], 0, 0x7F800000)
    check('parallel outside hit', hit, False)
    check('parallel outside far y', axes[1]['far'], f32(-0.5))
    check('parallel outside entry', entry, f32(2.0))


def test_negative_direction():
    setup = arith.node_setup([f32(5.0), f32(0.5), f32(0.5)], [0xBF800000, 0x7F800000, 0xFF800000],
                             [0, 0, 0], [0, -1, -1])
    check('negative flag', setup[0]['negative'], True)
    check('negative scale', arith.scale_fields(setup[0]), (1, 0, 1 << 23))
    hit, entry, exit_, _ = arith.box_test(setup, [1, 0, 0], [2, 2, 2], 0, 0x7F800000)
    check('negative hit', hit, True)
    check('negative entry', entry, f32(3.0))
    check('negative exit', exit_, f32(4.0))
    hit, entry, exit_, _ = arith.box_test(setup, [1, 0, 0], [2, 2, 2], f32(3.5), f32(3.5))
    check('t_min = t_max inside', (hit, entry, exit_), (True, f32(3.5), f32(3.5)))
    hit, _, _, _ = arith.box_test(setup, [1, 0, 0], [2, 2, 2], f32(3.5), f32(3.25))
    check('t_min > t_max', hit, False)
    hit, entry, _, _ = arith.box_test(setup, [1, 0, 0], [2, 2, 2], 0x7FC00001, 0x7F800000)
    check('NaN t_min', (hit, entry), (False, 0x7FC00001))


def test_node_fields():
    node = node_format.Node()
    node.origin = [0, 0, 0]
    node.present = 0b1111
    node.leaf = 0b0101
    node.inner_base = 100
    node.leaf_base = 0xFFFFFFFF
    node.count = [2, 0, 5, 0]
    node.parent = 0x3FFFFFF
    node.parent_slot = 2
    node.is_root = True
    for slot in range(4):
        node.lo[slot] = [0, 0, 0]
        node.hi[slot] = [255, 255, 255]
    line = node_format.encode(node)
    check('node round trip', node_format.encode(node_format.decode(line)), line)
    check('root flag bit', (line >> 220) & 1, 1)
    check('count bits', (line >> 224) & 0xFFFF, 0x0502)

    # ray from inside every box: all entries are t_min (-0), ordered by slot
    ray = {'origin': [f32(1.0)] * 3, 'inverse': [f32(1.0)] * 3, 't_min': 0x80000000, 't_max': 0x7F800000}
    result = arith.node_test(ray, line)
    check('hit mask', result['hit'], 0b1111)
    check('children', result['child'], [0xFFFFFFFF, 100, 1, 101])
    check('counts', result['count'], [2, 0, 5, 0])
    check('order of ties', result['order'], [0, 1, 2, 3])
    check('entries', result['entry'], [0x80000000] * 4)
    packed = arith.pack_result(result)
    check('packed order', packed['order'], 0b11100100)
    check('packed parent', (packed['parent'], packed['parent_slot'], packed['is_root']), (0x3FFFFFF, 2, 1))


def test_order():
    # entries 1, 5 and 11 in slots 1, 3 and 0, slot 0 beyond t_max, slot 2 absent
    node = node_format.Node()
    node.present = 0b1011
    node.lo = [[10, 0, 0], [0, 0, 0], [0, 0, 0], [4, 0, 0]]
    node.hi = [[12, 255, 255], [255, 255, 255], [255, 255, 255], [8, 255, 255]]
    ray = {'origin': [f32(-1.0), f32(1.0), f32(1.0)], 'inverse': [f32(1.0), 0x7F800000, 0x7F800000],
           't_min': 0, 't_max': f32(6.0)}
    result = arith.node_test(ray, node_format.encode(node))
    check('order', result['order'], [1, 3, 0, 2])
    check('hit', result['hit'], 0b1010)
    check('entry of slot 0', result['entry'][0], f32(11.0))
    result = arith.node_test(dict(ray, t_min=0x7FC00000), node_format.encode(node))
    check('NaN order', result['order'], [0, 1, 3, 2])


def test_outward():
    # the rounded slab always encloses the exact one
    rng = random.Random(11)
    for _ in range(300):
        origin, inverse, t_min, t_max, node = vectors.ordinary(rng)
        setup = arith.node_setup(origin, inverse, node.origin, node.exponent)
        for slot in range(4):
            _, _, _, axes = arith.box_test(setup, node.lo[slot], node.hi[slot], t_min, t_max)
            for axis in range(3):
                d = arith.decode(inverse[axis])[2]
                start = arith.decode(origin[axis])[2]
                corner = arith.decode(node.origin[axis])[2]
                step = Fraction(2) ** node.exponent[axis]
                ends = sorted([(corner + node.lo[slot][axis] * step - start) * d,
                               (corner + node.hi[slot][axis] * step - start) * d])
                near = arith.decode(axes[axis]['near'])[2]
                far = arith.decode(axes[axis]['far'])[2]
                if not (near <= ends[0] and far >= ends[1]):
                    failures.append('slab not outward: slot %d axis %d' % (slot, axis))
                    return
                if ends[1] - ends[0] > 0 and (far - near) > (ends[1] - ends[0]) * Fraction(1001, 1000) + Fraction(1, 2 ** 100):
                    failures.append('slab too wide: slot %d axis %d' % (slot, axis))
                    return


# traversal

def test_directed():
    # squares at x = 10, 20, ..., 160 in four nodes of four leaves; the slanted ray leaves
    # the squares' y range beyond x = 64, and every leaf of a node is sent before a distance
    case = gen_cases.directed()
    ten, twenty, thirty, forty = f32(10.0), f32(20.0), f32(30.0), f32(40.0)
    expected = [
        ([ten, twenty, thirty, forty], 3),
        ([ten], 2),
        ([], 1),
        ([ten], 2),
        ([thirty, forty], 3),
        ([f32(60.0)], 2),
        ([thirty], 2),
        ([f32(5.0), f32(15.0)], 3),
    ]
    for number, (result, (distances, visits)) in enumerate(zip(case.results, expected)):
        check('directed ray %d distances' % number, result.distances, distances)
        check('directed ray %d visits' % number, result.visits, visits)
        check('directed ray %d end record' % number, result.records[-1], traverse.END_OF_RAY | number)
        check('directed ray %d records' % number, len(result.records), len(distances) + 1)
    first = case.results[0].records
    check('directed leaf records', [(record >> 32, (record >> 12) & 0xF) for record in first[:4]],
          [(gen_cases.PRIMITIVE_BASE + 2 * number, 2) for number in range(4)])


def test_backtracking():
    # the ring stack with backtracking sends exactly the records of an unbounded stack
    case = gen_cases.overflow()
    check('overflow rays lose entries', sum(result.lost for result in case.results) >= 4, True)
    check('overflow climbs to the root', max(result.longest_climb for result in case.results) >= 3, True)
    for number, (ray, result) in enumerate(zip(case.rays, case.results)):
        unbounded = traverse.traverse(case.image.line, case.image.root_index, ray, case.distance,
                                      stack_entries=1 << 20)
        check('overflow ray %d records' % number, result.records, unbounded.records)
        leaves = result.records[:-1]
        check('overflow ray %d sends each leaf once' % number, len(set(leaves)), len(leaves))


def test_closest_hit():
    # the nearest distance found equals the nearest over every triangle
    triangles = scene.procedural(9, cells=4, blobs=3, blob_triangles=8, size=16.0)
    case = gen_cases.Case('check', triangles)
    rng = random.Random(9)
    for number in range(40):
        origin = [f32(rng.uniform(-20, 20)), f32(rng.uniform(5, 20)), f32(rng.uniform(-20, 20))]
        inverse = [vectors.inverse_of(rng.gauss(0, 0.5)), vectors.inverse_of(-abs(rng.gauss(0, 1)) - 1.0),
                   vectors.inverse_of(rng.gauss(0, 0.5))]
        result = case.add(origin, inverse)
        fields = traverse.ray_fields(case.rays[-1])
        every = traverse.closest_hit(fields, list(triangles))
        found = min([arith.decode(word)[2] for word in result.distances if arith.decode(word)[0] == 'num'],
                    default=None)
        check('closest hit of ray %d' % number,
              arith.decode(every)[2] if arith.decode(every)[0] == 'num' else None, found)


def test_cache():
    # node indices 0, 128 and 256 share bank 0 and set 0; the third evicts the least recent
    model = cache.NodeCache('lru')
    check('cache sequence', [model.access(index) for index in (0, 128, 0, 256, 0, 128, 1)],
          [False, False, True, False, True, False, False])


TESTS = [test_rounding, test_rounding_against_nearest, test_touching_point, test_touching_sum,
         test_parallel_slab, test_negative_direction, test_node_fields, test_order, test_outward,
         test_directed, test_backtracking, test_closest_hit, test_cache]


def main():
    for test in TESTS:
        before = len(failures)
        test()
        print('%-32s %s' % (test.__name__, 'pass' if len(failures) == before else 'FAIL'))
    for failure in failures:
        print('  ' + failure)
    if failures:
        print('SELFTEST FAIL (%d)' % len(failures))
        return 1
    print('SELFTEST PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
