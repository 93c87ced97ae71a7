"""Round sequencer cycle model"""

import argparse
import random
import sys

CONTEXTS = 4
WIDTH = 16
LANE_LATENCY = 10
EXTERNAL_CYCLES = 2
INTERNAL_CYCLES = 1
OUTPUT_CYCLES = 2
GOAL = 112.0

# Round index -1 is the initial external layer, 0 to 3 and 24 to 27 are full
# rounds, 4 to 23 partial rounds.
FIRST_PARTIAL = 4
LAST_PARTIAL = 23
LAST_ROUND = 27

IDLE, MATRIX, ISSUE, OUTPUT = range(4)

POLICIES = ("partial-first", "pair-only", "lockstep")


def is_partial(round_index):
    return FIRST_PARTIAL <= round_index <= LAST_PARTIAL


class Job:
    __slots__ = ("context", "release", "after", "start", "done", "tag")

    def __init__(self, context, release=0, after=(), tag=""):
        self.context = context
        self.release = release
        self.after = list(after)
        self.start = None
        self.done = None
        self.tag = tag


class ContextState:
    __slots__ = ("phase", "round", "remaining", "issue_from", "matrix_from",
                 "done_at", "idle_from", "job", "jobs", "next_job", "completed")

    def __init__(self):
        self.phase = IDLE
        self.round = -1
        self.remaining = 0
        self.issue_from = 0
        self.matrix_from = 0
        self.done_at = 0
        self.idle_from = 0
        self.job = None
        self.jobs = []
        self.next_job = 0
        self.completed = 0


class Engine:
    """Lanes, linear layer and round sequencer of the four contexts."""

    def __init__(self, lanes, policy, egress_entries=64, egress_latency=2):
        if policy not in POLICIES:
            raise ValueError(f"unknown policy {policy}")
        self.lanes = lanes
        self.policy = policy
        self.contexts = [ContextState() for _ in range(CONTEXTS)]
        self.linear_free_at = 0
        self.cycle = 0
        self.rotation = 0
        self.egress_entries = egress_entries
        self.egress_latency = egress_latency
        self.egress_reserved = 0
        self.egress_peak = 0
        self.egress_pending = []
        self.lane_busy = 0
        self.finished = []
        self.hooks = []

    def add_jobs(self, context, jobs):
        self.contexts[context].jobs.extend(jobs)

    def ready(self, job, cycle):
        if job.release is None or job.release > cycle:
            return False
        return all(other.done is not None and other.done < cycle for other in job.after)

    # A start loads the state register; the initial layer follows on the
    # linear layer from the next cycle.
    def start_jobs(self, cycle):
        for state in self.contexts:
            if state.phase != IDLE or state.idle_from > cycle or state.next_job >= len(state.jobs):
                continue
            job = state.jobs[state.next_job]
            if not self.ready(job, cycle) or self.egress_reserved >= self.egress_entries:
                continue
            self.egress_reserved += 1
            self.egress_peak = max(self.egress_peak, self.egress_reserved)
            state.next_job += 1
            state.job = job
            job.start = cycle
            state.phase = MATRIX
            state.round = -1
            state.matrix_from = cycle + 1

    def serve_linear_layer(self, cycle):
        if self.linear_free_at > cycle:
            return
        waiting = [index for index, state in enumerate(self.contexts)
                   if state.phase == MATRIX and state.matrix_from <= cycle]
        if not waiting:
            return

        # partial rounds first, then lower context
        waiting.sort(key=lambda index: (not is_partial(self.contexts[index].round), index))
        state = self.contexts[waiting[0]]
        length = INTERNAL_CYCLES if is_partial(state.round) else EXTERNAL_CYCLES
        self.linear_free_at = cycle + length
        if state.round == LAST_ROUND:
            state.phase = OUTPUT
            state.done_at = cycle + length + OUTPUT_CYCLES - 1
            return
        state.round += 1
        state.phase = ISSUE
        state.remaining = 1 if is_partial(state.round) else WIDTH
        state.issue_from = cycle + length

    def issue_order(self, candidates):
        if self.policy == "partial-first":
            return sorted(candidates, key=lambda index: (not is_partial(self.contexts[index].round),
                                                         index))
        if self.policy == "pair-only":
            return sorted(candidates)
        return candidates

    def issue(self, cycle):
        candidates = [index for index, state in enumerate(self.contexts)
                      if state.phase == ISSUE and state.issue_from <= cycle]
        if not candidates:
            return
        slots = self.lanes
        granted = dict.fromkeys(candidates, 0)

        # Lockstep shares the lanes one slot at a time from a rotating pointer.
        if self.policy == "lockstep":
            order = sorted(candidates, key=lambda index: (index - self.rotation) % CONTEXTS)
            self.rotation = (self.rotation + 1) % CONTEXTS
            while slots:
                progress = False
                for index in order:
                    if slots and granted[index] < self.contexts[index].remaining:
                        granted[index] += 1
                        slots -= 1
                        progress = True
                if not progress:
                    break
        else:
            for index in self.issue_order(candidates):
                take = min(slots, self.contexts[index].remaining)
                granted[index] = take
                slots -= take
                if not slots:
                    break

        for index, count in granted.items():
            if not count:
                continue
            state = self.contexts[index]
            state.remaining -= count
            self.lane_busy += count
            if state.remaining == 0:
                state.phase = MATRIX
                state.matrix_from = cycle + LANE_LATENCY

    def finish(self, cycle):
        for state in self.contexts:
            if state.phase == OUTPUT and state.done_at == cycle:
                state.phase = IDLE
                state.idle_from = cycle + 1
                state.job.done = cycle
                state.completed += 1
                self.finished.append(state.job)
                self.egress_pending.append(cycle + self.egress_latency)
                state.job = None

        # release egress entries as beats leave, one a cycle
        if self.egress_pending and self.egress_pending[0] <= cycle:
            self.egress_pending.pop(0)
            self.egress_reserved -= 1

    def busy(self):
        return any(state.phase != IDLE or state.next_job < len(state.jobs)
                   for state in self.contexts) or self.egress_pending

    def step(self):
        cycle = self.cycle
        for hook in self.hooks:
            hook(cycle)
        self.finish(cycle)
        self.start_jobs(cycle)
        self.serve_linear_layer(cycle)
        self.issue(cycle)
        self.cycle += 1

    def run(self, limit=50_000_000):
        while self.busy():
            if self.cycle >= limit:
                raise RuntimeError("schedule did not drain")
            self.step()
        return self.cycle


def rate(engine, begin, end=None):
    """Cycles per compression from begin up to the point where a context runs dry."""
    if end is None:
        end = min(state.jobs[-1].done for state in engine.contexts if state.jobs)
    count = sum(1 for state in engine.contexts for job in state.jobs
                if job.done is not None and begin <= job.done <= end)
    if not count:
        raise RuntimeError("no compression in the measured window")
    return (end - begin + 1) / count


def synchronized(lanes, policy, count=60, offsets=(0, 0, 0, 0)):
    """Unlimited work, every context released at its offset."""
    engine = Engine(lanes, policy)
    for context in range(CONTEXTS):
        engine.add_jobs(context, [Job(context, offsets[context]) for _ in range(count)])
    engine.run()

    # second half of the window for the steady figure
    end = min(state.jobs[-1].done for state in engine.contexts)
    return {
        "window": rate(engine, 0),
        "steady": rate(engine, end // 2),
        "lane_use": engine.lane_busy / (engine.cycle * lanes),
    }


def after_reset(lanes, policy, count=60):
    """Contexts released as their first update comes through ingress.

    After the reset ends, s_axis_tready rises one cycle later, the interleaved
    updates of contexts 0 to 3 take two beats each, and an update reaches its
    context four cycles after its value beat (queue write, available flag,
    request and read).
    """
    offsets = tuple(1 + 2 * context + 1 + 4 for context in range(CONTEXTS))
    return synchronized(lanes, policy, count, offsets)


def after_flush(lanes, policy, count=60, warmup=12, tail=62):
    """Steady work, a flush fold and root merge, then new work from the root on."""
    engine = Engine(lanes, policy)
    before = {c: [Job(c) for _ in range(warmup + tail)] for c in range(CONTEXTS)}
    lower = Job(0, after=[before[0][-1], before[1][-1]], tag="depth 1")
    upper = Job(2, after=[before[2][-1], before[3][-1]], tag="depth 1")
    root = Job(0, after=[lower, upper], tag="root")
    merges = {0: [lower, root], 1: [], 2: [upper], 3: []}

    after = {}
    for context in range(CONTEXTS):
        after[context] = [Job(context, after=[root] if index == 0 else ())
                          for index in range(count)]
        engine.add_jobs(context, before[context] + merges[context] + after[context])
    engine.run()

    # measure from the cycle in which every context has reached depth 2
    begin = max(before[c][-1].done for c in range(CONTEXTS)) + 1
    return {
        "window": rate(engine, begin),
        "merge": root.done - begin + 1,
        "lane_use": engine.lane_busy / (engine.cycle * lanes),
    }


def batch_costs(keys_by_context):
    """Compressions of each update of a batch, and of each context's flush fold."""
    costs = {}
    for context, keys in keys_by_context.items():
        previous = None
        updates = []
        for key in keys:
            if previous is None:
                updates.append(1)
            else:
                shared = 64 - (key ^ previous).bit_length()
                updates.append(64 - shared)
            previous = key
        costs[context] = (updates, 62 if keys else 0)
    return costs


def equal_work_keys(updates, seed=1):
    """The same 62-bit offsets in every quarter, so each context does equal work."""
    generator = random.Random(seed)
    offsets = sorted(generator.sample(range(1 << 62), updates))
    return {context: [(context << 62) | offset for offset in offsets] for context in range(CONTEXTS)}


class Ingress:
    """Ingress stream, four update queues and update fetch."""

    QUEUE_UPDATES = 32
    FETCH_LATENCY = 3

    def __init__(self, engine, keys_by_context, jobs_by_update):
        self.engine = engine
        self.jobs_by_update = jobs_by_update
        self.stream = []
        longest = max(len(keys) for keys in keys_by_context.values())
        for index in range(longest):
            for context in range(CONTEXTS):
                if index < len(keys_by_context[context]):
                    self.stream += [("key", context, index), ("value", context, index)]
        self.stream.append(("flush", None, None))
        self.position = 0
        self.queued = [0] * CONTEXTS
        self.arrived = [[] for _ in range(CONTEXTS)]
        self.fetched = [0] * CONTEXTS
        self.marker_at = None
        self.blocked_until = 0
        self.read_cycles = set()
        self.ready = False
        self.stall_cycles = 0
        self.first_beat = None

    def tick(self, cycle):
        # take a beat when the registered tready is high
        if self.position < len(self.stream):
            if self.ready:
                self.accept(cycle)
            else:
                self.stall_cycles += 1

        # fetch the next update once the previous one has started
        for context in range(CONTEXTS):
            index = self.fetched[context]
            updates = self.jobs_by_update[context]
            if index >= len(updates) or index >= len(self.arrived[context]):
                continue
            if self.arrived[context][index] > cycle:
                continue
            if index > 0 and updates[index - 1][0].start is None:
                continue
            read = cycle + 1
            while read in self.read_cycles or read + 1 in self.read_cycles:
                read += 1
            self.read_cycles.update((read, read + 1))
            for job in updates[index]:
                job.release = read + 1 + self.FETCH_LATENCY
            self.queued[context] -= 1
            self.fetched[context] += 1

        # A read takes the single port, so tready is lowered a cycle ahead.
        self.ready = (all(count < self.QUEUE_UPDATES for count in self.queued)
                      and cycle + 1 >= self.blocked_until
                      and cycle + 1 not in self.read_cycles)

    def accept(self, cycle):
        kind, context, index = self.stream[self.position]
        self.position += 1
        if self.first_beat is None:
            self.first_beat = cycle
        if kind == "key":
            self.queued[context] += 1
        elif kind == "value":
            self.arrived[context].append(cycle + 1)
        else:
            self.blocked_until = cycle + 1 + CONTEXTS
            self.marker_at = cycle + CONTEXTS


def long_run(lanes, policy, updates=40, seed=1):
    """Equal work per context through ingress, queues, egress and a flush."""
    engine = Engine(lanes, policy)
    keys = equal_work_keys(updates, seed)
    costs = batch_costs(keys)
    jobs_by_update = {}
    tails = {}
    every = []
    for context in range(CONTEXTS):
        update_costs, tail = costs[context]
        jobs_by_update[context] = [[Job(context, None) for _ in range(cost)] for cost in update_costs]
        tails[context] = [Job(context, None) for _ in range(tail)]
        every += [job for group in jobs_by_update[context] for job in group] + tails[context]

    ingress = Ingress(engine, keys, jobs_by_update)

    # flush fold waits for the marker behind the last update
    def release_tails(cycle):
        if ingress.marker_at is not None and cycle >= ingress.marker_at + Ingress.FETCH_LATENCY:
            for context in range(CONTEXTS):
                for job in tails[context]:
                    if job.release is None:
                        job.release = cycle

    lower = Job(0, after=[tails[0][-1], tails[1][-1]], tag="depth 1")
    upper = Job(2, after=[tails[2][-1], tails[3][-1]], tag="depth 1")
    root = Job(0, after=[lower, upper], tag="root")
    for context in range(CONTEXTS):
        merge = {0: [lower, root], 2: [upper]}.get(context, [])
        engine.add_jobs(context, [job for group in jobs_by_update[context] for job in group]
                        + tails[context] + merge)
    every += [lower, upper, root]

    engine.hooks = [ingress.tick, release_tails]
    engine.run()
    end = root.done + engine.egress_latency
    return {
        "window": (end - ingress.first_beat + 1) / len(every),
        "compressions": len(every),
        "egress_peak": engine.egress_peak,
        "lane_use": engine.lane_busy / (engine.cycle * lanes),
    }


CASES = ("synchronized", "after reset", "after flush", "long")


def figures(lanes, policy):
    return {
        "synchronized": synchronized(lanes, policy)["window"],
        "after reset": after_reset(lanes, policy)["window"],
        "after flush": after_flush(lanes, policy)["window"],
        "long": long_run(lanes, policy)["window"],
    }


def main():
    parser = argparse.ArgumentParser(description="cycles per compression of the round sequencer")
    parser.add_argument("--lanes", type=int, action="append", choices=(1, 2, 3))
    parser.add_argument("--policy", action="append", choices=POLICIES)
    parser.add_argument("--goal", type=float, default=GOAL)
    arguments = parser.parse_args()
    lane_counts = arguments.lanes or [1, 2, 3]
    policies = arguments.policy or list(POLICIES)

    print("cycles per compression")
    print(f"{'lanes':>5}  {'policy':<14}" + "".join(f"{case:>25}" for case in CASES))
    failed = False
    for lanes in lane_counts:
        for policy in policies:
            result = figures(lanes, policy)
            print(f"{lanes:>5}  {policy:<14}" + "".join(f"{result[case]:>25.2f}" for case in CASES),
                  flush=True)
            if lanes == 2 and policy == "partial-first":
                worst = max(result.values())
                if worst > arguments.goal:
                    print(f"FAIL: LANES = 2 gives {worst:.2f} cycles per compression, "
                          f"goal {arguments.goal:.0f}")
                    failed = True
                else:
                    print(f"pass: LANES = 2 worst case {worst:.2f}, goal {arguments.goal:.0f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
