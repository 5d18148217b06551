from dataclasses import dataclass, field
from fractions import Fraction

from model import arith
from model import node as node_format

STACK_ENTRIES = 8
END_OF_RAY = 1 << 8


def leaf_record(tag, base, count):
    return (base << 32) | (count << 12) | (tag & 0xFF)


def end_record(tag):
    return END_OF_RAY | (tag & 0xFF)


def ray_data(origin, inverse, t_min, t_max, tag):
    word = 0
    for axis in range(3):
        word |= origin[axis] << (32 * axis)
        word |= inverse[axis] << (96 + 32 * axis)
    return word | (t_min << 192) | (t_max << 224) | ((tag & 0xFF) << 256)


def ray_fields(word):
    fields = arith.ray_fields(word)
    fields['tag'] = (word >> 256) & 0xFF
    return fields


def less(left, right):
    return arith.less_equal(left, right) and not arith.less_equal(right, left)


@dataclass
class Result:
    records: list = field(default_factory=list)
    distances: list = field(default_factory=list)
    visits: int = 0
    fetches: list = field(default_factory=list)
    lost: bool = False
    backtracks: int = 0
    longest_climb: int = 0


def traverse(fetch, root_index, ray, distance, stack_entries=STACK_ENTRIES):
    """Walks one ray (ray_data word) as in Traversal; fetch(index) gives a node line and
    distance(ray, base, count) the primitive unit's answer for a leaf record."""
    fields = ray_fields(ray)
    tag = fields['tag']
    t_max = fields['t_max']
    stack = []
    result = Result()

    def test(index):
        result.visits += 1
        result.fetches.append(index)
        line = fetch(index)
        return node_format.decode(line), arith.node_test(fields, line, t_max)

    current = root_index
    node, outcome = test(current)
    while True:
        hits = [slot for slot in outcome['order'] if (outcome['hit'] >> slot) & 1]
        leaves = [slot for slot in hits if (node.leaf >> slot) & 1]
        inner = [slot for slot in hits if not (node.leaf >> slot) & 1]

        # leaf records in key order, then one distance each
        sent = [leaf_record(tag, outcome['child'][slot], outcome['count'][slot]) for slot in leaves]
        for record in sent:
            answer = distance(fields, record >> 32, (record >> 12) & 0xF)
            result.records.append(record)
            result.distances.append(answer)
        for answer in result.distances[len(result.distances) - len(sent):]:
            if less(answer, t_max):
                t_max = answer

        # nearest inner child next, the others on the stack, farthest first
        if inner:
            for slot in reversed(inner[1:]):
                if len(stack) == stack_entries:
                    stack.pop(0)
                    result.lost = True
                stack.append(outcome['child'][slot])
            current = outcome['child'][inner[0]]
            node, outcome = test(current)
            continue

        if stack:
            current = stack.pop()
            node, outcome = test(current)
            continue
        if not result.lost:
            break

        # backtrack by parent pointers
        found = None
        climb = 0
        while found is None:
            if node.is_root:
                break
            slot_here = node.parent_slot
            parent = node.parent
            parent_node, parent_outcome = test(parent)
            result.backtracks += 1
            climb += 1
            result.longest_climb = max(result.longest_climb, climb)
            order = parent_outcome['order']
            later = order[order.index(slot_here) + 1:]
            siblings = [slot for slot in later
                        if (parent_outcome['hit'] >> slot) & 1 and not (parent_node.leaf >> slot) & 1
                        and (parent_node.present >> slot) & 1]
            if siblings:
                found = parent_outcome['child'][siblings[0]]
            else:
                current = parent
                node, outcome = parent_node, parent_outcome
        if found is None:
            break
        current = found
        node, outcome = test(current)

    result.records.append(end_record(tag))
    return result


# primitive unit

def cross(a, b):
    return (a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0])


def dot(a, b):
    return a[0] * b[0] + a[1] * b[1] + a[2] * b[2]


def ray_line(fields):
    """Exact origin and direction of a ray, or None when the primitive unit finds no hit for it."""
    origin = []
    direction = []
    for axis in range(3):
        start = arith.decode(fields['origin'][axis])
        inverse = arith.decode(fields['inverse'][axis])
        if start[0] != 'num' or inverse[0] == 'nan':
            return None
        if inverse[0] == 'inf':
            direction.append(Fraction(0))
        elif inverse[2] == 0:
            return None
        else:
            direction.append(1 / inverse[2])
        origin.append(start[2])
    return origin, direction


def hit_distance(fields, triangle):
    """Exact distance to a triangle (three binary32 vertices), or None."""
    line = ray_line(fields)
    if line is None:
        return None
    origin, direction = line
    vertex = [[Fraction(float(value)) for value in point] for point in triangle]
    edge1 = [vertex[1][axis] - vertex[0][axis] for axis in range(3)]
    edge2 = [vertex[2][axis] - vertex[0][axis] for axis in range(3)]
    p = cross(direction, edge2)
    determinant = dot(edge1, p)
    if determinant == 0:
        return None
    offset = [origin[axis] - vertex[0][axis] for axis in range(3)]
    u = dot(offset, p) / determinant
    if u < 0 or u > 1:
        return None
    q = cross(offset, edge1)
    v = dot(direction, q) / determinant
    if v < 0 or u + v > 1:
        return None
    return dot(edge2, q) / determinant


def closest_hit(fields, triangles):
    """The primitive unit's answer: the nearest hit in [t_min, t_max] of the ray as sent,
    rounded to nearest binary32, or +inf."""
    t_min = arith.decode(fields['t_min'])
    t_max = arith.decode(fields['t_max'])
    if t_min[0] == 'nan' or t_max[0] == 'nan':
        return arith.POSITIVE_INFINITY
    best = None
    for triangle in triangles:
        distance = hit_distance(fields, triangle)
        if distance is None:
            continue
        if t_min[0] == 'num' and distance < t_min[2]:
            continue
        if t_min[0] == 'inf' and t_min[1] == 0:
            continue
        if t_max[0] == 'num' and distance > t_max[2]:
            continue
        if t_max[0] == 'inf' and t_max[1] == 1:
            continue
        if best is None or distance < best:
            best = distance
    if best is None:
        return arith.POSITIVE_INFINITY
    return arith.round_nearest(best)


def distance_function(image, triangles):
    def distance(fields, base, count):
        members = image.triangles_of(base, count)
        return closest_hit(fields, [triangles[member] for member in members])
    return distance
