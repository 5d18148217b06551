from fractions import Fraction
from functools import lru_cache

from model import node as node_format

NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
MAX_FINITE = Fraction((1 << 24) - 1) * Fraction(2) ** 104
MIN_NORMAL = Fraction(1, 1 << 126)


# binary32 values

@lru_cache(maxsize=None)
def power_of_two(exponent):
    if exponent >= 0:
        return Fraction(1 << exponent)
    return Fraction(1, 1 << -exponent)


@lru_cache(maxsize=1 << 16)
def decode(word):
    """Returns ('nan', word), ('inf', sign) or ('num', sign, exact value)."""
    sign = (word >> 31) & 1
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    if exponent == 0xFF:
        if fraction:
            return ('nan', word)
        return ('inf', sign)
    if exponent == 0:
        # subnormal operands are read as zero of the same sign
        return ('num', sign, Fraction(0))
    magnitude = ((1 << 23) | fraction) * power_of_two(exponent - 150)
    return ('num', sign, -magnitude if sign else magnitude)


def encode_zero(sign):
    return sign << 31


def encode_infinity(sign):
    return NEGATIVE_INFINITY if sign else POSITIVE_INFINITY


def round_value(value, up, zero_sign=0):
    """Rounds an exact value to binary32 toward plus (up) or minus infinity."""
    if value == 0:
        return encode_zero(zero_sign)
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    away = up != bool(sign)

    # below the smallest normal number: zero or the smallest normal number
    if magnitude < MIN_NORMAL:
        if away:
            return (sign << 31) | (1 << 23)
        return encode_zero(sign)

    numerator = magnitude.numerator
    denominator = magnitude.denominator
    exponent = numerator.bit_length() - denominator.bit_length()
    if (numerator << max(0, -exponent)) < (denominator << max(0, exponent)):
        exponent -= 1
    shift = exponent - 23
    if shift >= 0:
        significand, remainder = divmod(numerator, denominator << shift)
    else:
        significand, remainder = divmod(numerator << -shift, denominator)
    if away and remainder:
        significand += 1
    if significand == 1 << 24:
        significand = 1 << 23
        exponent += 1

    # overflow: the largest finite number toward zero, infinity away from it
    if exponent > 127:
        if away:
            return encode_infinity(sign)
        return (sign << 31) | 0x7F7FFFFF
    return (sign << 31) | ((exponent + 127) << 23) | (significand - (1 << 23))


def negate(operand):
    if operand[0] == 'nan':
        return operand
    if operand[0] == 'inf':
        return ('inf', 1 - operand[1])
    return ('num', 1 - operand[1], -operand[2])


def add(left, right, up):
    if left[0] == 'nan' or right[0] == 'nan':
        return NAN
    if left[0] == 'inf' and right[0] == 'inf':
        if left[1] != right[1]:
            return NAN
        return encode_infinity(left[1])
    if left[0] == 'inf':
        return encode_infinity(left[1])
    if right[0] == 'inf':
        return encode_infinity(right[1])
    total = left[2] + right[2]
    if total == 0:
        # two zeros of one sign keep it, and any other exact zero is -0 when rounding down
        if left[2] == 0 and right[2] == 0 and left[1] == right[1]:
            zero_sign = left[1]
        else:
            zero_sign = 0 if up else 1
        return encode_zero(zero_sign)
    return round_value(total, up)


def subtract(left, right, up):
    return add(left, negate(right), up)


def multiply(left, right, up):
    if left[0] == 'nan' or right[0] == 'nan':
        return NAN
    sign = left[1] ^ right[1]
    if left[0] == 'inf' or right[0] == 'inf':
        # a product of zero and an infinity is zero
        if (left[0] == 'num' and left[2] == 0) or (right[0] == 'num' and right[2] == 0):
            return encode_zero(sign)
        return encode_infinity(sign)
    product = left[2] * right[2]
    if product == 0:
        return encode_zero(sign)
    return round_value(product, up)


def less_equal(left_word, right_word):
    left = decode(left_word)
    right = decode(right_word)
    if left[0] == 'nan' or right[0] == 'nan':
        return False
    return order_value(left) <= order_value(right)


def order_value(operand):
    if operand[0] == 'inf':
        return float('-inf') if operand[1] else float('inf')
    return operand[2]


def total_key(operand):
    # -0 below +0, so that maximum and minimum do not depend on operand order
    if operand[0] == 'num' and operand[2] == 0:
        return (Fraction(0), 0 if operand[1] else 1)
    return (order_value(operand), 0)


def canonical(word):
    operand = decode(word)
    if operand[0] == 'num' and operand[2] == 0:
        return encode_zero(operand[1])
    return word


def maximum(words):
    return select(words, max)


def minimum(words):
    return select(words, min)


def select(words, pick):
    # the first NaN operand wins, unchanged
    for word in words:
        if decode(word)[0] == 'nan':
            return word
    best = pick(words, key=lambda word: total_key(decode(word)))
    return canonical(best)


# node setup and box test

def node_setup(ray_origin, ray_inverse, node_origin, exponents):
    setup = []
    for axis in range(3):
        origin = decode(ray_origin[axis])
        corner = decode(node_origin[axis])
        inverse = decode(ray_inverse[axis])
        diff_lo = subtract(corner, origin, up=False)
        diff_hi = subtract(corner, origin, up=True)
        negative = bool((ray_inverse[axis] >> 31) & 1)
        power = power_of_two(exponents[axis])

        if inverse[0] == 'inf':
            setup.append({
                'parallel': True,
                'negative': negative,
                'base_lo': diff_lo,
                'base_hi': diff_hi,
                'scale': ('num', 0, power),
            })
            continue

        if negative:
            base_lo = multiply(decode(diff_hi), inverse, up=False)
            base_hi = multiply(decode(diff_lo), inverse, up=True)
        else:
            base_lo = multiply(decode(diff_lo), inverse, up=False)
            base_hi = multiply(decode(diff_hi), inverse, up=True)
        if inverse[0] == 'nan':
            scale = ('nan', NAN)
        else:
            scale = ('num', inverse[1], power * inverse[2])
        setup.append({
            'parallel': False,
            'negative': negative,
            'base_lo': base_lo,
            'base_hi': base_hi,
            'scale': scale,
        })
    return setup


def scale_fields(axis_setup):
    """Returns (sign, exponent, significand) with scale = significand * 2^(exponent - 23)."""
    scale = axis_setup['scale']
    if scale[0] == 'nan':
        return None
    sign = scale[1]
    magnitude = abs(scale[2])
    if magnitude == 0:
        return (sign, 0, 0)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    significand = magnitude / Fraction(2) ** (exponent - 23)
    assert significand.denominator == 1
    return (sign, exponent, int(significand))


def plane_product(plane, scale):
    if scale[0] == 'nan':
        return scale
    return ('num', scale[1], plane * scale[2])


def box_test(setup, planes_lo, planes_hi, t_min, t_max):
    """Returns (hit, entry, exit, axes); axes holds near, far and the slab pass per axis."""
    axes = []
    nears = []
    fars = []
    passed = True
    for axis in range(3):
        current = setup[axis]
        product_lo = plane_product(planes_lo[axis], current['scale'])
        product_hi = plane_product(planes_hi[axis], current['scale'])
        base_lo = decode(current['base_lo'])
        base_hi = decode(current['base_hi'])
        if current['parallel'] or not current['negative']:
            near = add(base_lo, product_lo, up=False)
            far = add(base_hi, product_hi, up=True)
        else:
            near = add(base_lo, product_hi, up=False)
            far = add(base_hi, product_lo, up=True)

        inside = True
        if current['parallel']:
            inside = less_equal(near, 0) and less_equal(0, far)
            passed = passed and inside
            nears.append(NEGATIVE_INFINITY)
            fars.append(POSITIVE_INFINITY)
        else:
            nears.append(near)
            fars.append(far)
        axes.append({'near': near, 'far': far, 'parallel': current['parallel'], 'inside': inside})

    entry = maximum(nears + [t_min])
    exit_ = minimum(fars + [t_max])
    hit = passed and less_equal(entry, exit_)
    return hit, entry, exit_, axes


# node test as seen at the ports of the node test unit

def ray_fields(ray):
    if isinstance(ray, int):
        return {
            'origin': [(ray >> (32 * axis)) & 0xFFFFFFFF for axis in range(3)],
            'inverse': [(ray >> (96 + 32 * axis)) & 0xFFFFFFFF for axis in range(3)],
            't_min': (ray >> 192) & 0xFFFFFFFF,
            't_max': (ray >> 224) & 0xFFFFFFFF,
        }
    return ray


def key_of(entry, slot):
    # NaN entries order after every number, ties by slot
    value = decode(entry)
    if value[0] == 'nan':
        return (1, 0, slot)
    return (0, order_value(value), slot)


def node_test(ray, line, t_max=None):
    ray = ray_fields(ray)
    node = node_format.decode(line)
    if t_max is None:
        t_max = ray['t_max']
    setup = node_setup(ray['origin'], ray['inverse'], node.origin, node.exponent)

    result = {
        'present': node.present,
        'hit': 0,
        'leaf': node.leaf,
        'entry': [0, 0, 0, 0],
        'child': [0, 0, 0, 0],
        'count': [0, 0, 0, 0],
        'parent': node.parent,
        'parent_slot': node.parent_slot,
        'is_root': int(node.is_root),
    }
    present_slots = [slot for slot in range(4) if (node.present >> slot) & 1]
    for slot in present_slots:
        hit, entry, _, _ = box_test(setup, node.lo[slot], node.hi[slot], ray['t_min'], t_max)
        result['hit'] |= int(hit) << slot
        result['entry'][slot] = entry
        result['child'][slot] = node.child_index(slot)
        if (node.leaf >> slot) & 1:
            result['count'][slot] = node.count[slot]

    # present slots by key, then absent slots by slot
    ordered = sorted(present_slots, key=lambda slot: key_of(result['entry'][slot], slot))
    ordered += [slot for slot in range(4) if slot not in present_slots]
    result['order'] = ordered
    return result


def pack_result(result):
    """Packs a node_test result into the port values of rtu_node_test."""
    packed = {
        'present': result['present'],
        'hit': result['hit'],
        'leaf': result['leaf'],
        'entry': 0,
        'order': 0,
        'child': 0,
        'count': 0,
        'parent': result['parent'],
        'parent_slot': result['parent_slot'],
        'is_root': result['is_root'],
    }
    for slot in range(4):
        packed['entry'] |= result['entry'][slot] << (32 * slot)
        packed['child'] |= result['child'][slot] << (32 * slot)
        packed['count'] |= result['count'][slot] << (4 * slot)
        packed['order'] |= result['order'][slot] << (2 * slot)
    return packed


def round_nearest(value):
    """Rounds to nearest binary32, ties to even, with the same subnormal and overflow rules."""
    down = round_value(value, up=False)
    up = round_value(value, up=True)
    if down == up:
        return down
    low = decode(down)
    high = decode(up)
    if low[0] != 'num':
        return up
    if high[0] != 'num':
        return down
    below = value - low[2]
    above = high[2] - value
    if below < above or (below == above and not down & 1):
        return down
    return up
