from collections import deque

BANKS = 4
SETS = 32
WAYS = 2


class NodeCache:
    """The node cache's placement: bank on index bits 1:0, set on bits 6:2, two ways."""

    def __init__(self, policy='lru'):
        self.policy = policy
        self.ways = {}
        self.fills = 0

    def lookup(self, index):
        key = (index % BANKS, (index // BANKS) % SETS)
        tag = index // (BANKS * SETS)
        return key, tag

    def access(self, index):
        key, tag = self.lookup(index)
        lines = self.ways.setdefault(key, [])
        if tag in lines:
            if self.policy == 'lru':
                lines.remove(tag)
                lines.append(tag)
            return True
        if len(lines) == WAYS:
            lines.pop(0)
        lines.append(tag)
        self.fills += 1
        return False


def estimate(fetch_lists, slots=256, latency=0, policy='lru'):
    """Interleaves the rays' node fetches round robin over the ray slots and counts line
    requests; a fetch of a line whose fill is still outstanding joins it."""
    cache = NodeCache(policy)
    waiting = deque(fetch_lists)
    active = []
    while waiting and len(active) < slots:
        active.append(deque(waiting.popleft()))
    outstanding = {}
    time = 0
    fetches = 0
    requests = 0
    while active:
        still = []
        for fetch_list in active:
            index = fetch_list.popleft()
            fetches += 1
            time += 1
            if outstanding.get(index, -1) > time:
                pass
            elif not cache.access(index):
                requests += 1
                outstanding[index] = time + latency
            if fetch_list:
                still.append(fetch_list)
            elif waiting:
                still.append(deque(waiting.popleft()))
        active = still
    return {'fetches': fetches, 'requests': requests,
            'hit_rate': 1.0 - requests / fetches if fetches else 0.0}
