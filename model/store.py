ALL_READY = 0xFFFFFFFF


def pattern_count(pattern, start, stop):
    if stop <= start:
        return 0
    periods, remainder = divmod(stop - start, 32)
    total = periods * bin(pattern & ALL_READY).count('1')
    for cycle in range(start + 32 * periods, stop):
        total += (pattern >> (cycle % 32)) & 1
    return total


class ReadySchedule:
    def __init__(self, changes):
        self.changes = [(0, ALL_READY)] + sorted(changes)

    def spans(self, start, stop):
        for index, (cycle, pattern) in enumerate(self.changes):
            following = self.changes[index + 1][0] if index + 1 < len(self.changes) else None
            low = max(start, cycle)
            high = stop if following is None else min(stop, following)
            if low < high:
                yield low, high, pattern

    def count(self, start, stop):
        return sum(pattern_count(pattern, low, high) for low, high, pattern in self.spans(start, stop))

    def reach(self, start, needed, limit):
        # first cycle by which `needed` ready cycles have passed since start
        if needed <= 0:
            return start
        for low, high, pattern in self.spans(start, limit):
            available = pattern_count(pattern, low, high)
            if available < needed:
                needed -= available
                continue
            ones = bin(pattern & ALL_READY).count('1')
            cycle = low + 32 * max(0, (needed - 1) // ones - 1)
            needed -= pattern_count(pattern, low, cycle)
            while needed > 0:
                needed -= (pattern >> (cycle % 32)) & 1
                cycle += 1
            return cycle
        return None


# the drain takes at most one word a ready cycle plus what its queue and skid
# buffer hold, and at least one word every second ready cycle after a commit
class StoreBounds:
    def __init__(self, capacity, schedule, drain_hold):
        self.capacity = capacity
        self.schedule = schedule
        self.drain_hold = drain_hold
        self.commits = []

    def commit(self, earliest, latest, words):
        self.commits.append((earliest, latest, words))

    def used_bounds(self, cycle):
        total = sum(entry[2] for entry in self.commits)
        if not self.commits:
            return 0, 0

        drained_most = min(total, self.schedule.count(self.commits[0][0], cycle) + self.drain_hold)
        drained_least = 0
        finished = 0
        for earliest, latest, words in self.commits:
            start = max(latest, finished)
            done = self.schedule.reach(start, 2 * words + 20, cycle + 1)
            if done is None or done + 20 > cycle:
                break
            finished = done + 20
            drained_least += words
        return total - drained_most, total - drained_least

    def free_bounds(self, cycle):
        least_used, most_used = self.used_bounds(cycle)
        return self.capacity - most_used, self.capacity - least_used
