"""Sparse Merkle stack walk"""

from collections import Counter, namedtuple

try:
    from . import poseidon2
except ImportError:
    import poseidon2

DEPTH = 64
CONTEXTS = 4
KEY_MASK = (1 << 64) - 1
RESET = "reset"

IngressBeat = namedtuple("IngressBeat", "tdata tuser tlast")
Compression = namedtuple("Compression", "context depth left right result")
EgressBeat = namedtuple("EgressBeat", "context depth digest last")


def key_beat(key):
    return IngressBeat(key & KEY_MASK, 0, 0)


def value_beat(value):
    return IngressBeat(poseidon2.pack(value), 0, 1)


def update_beats(key, value):
    return [key_beat(key), value_beat(value)]


def flush_beat():
    return IngressBeat(0, 1, 1)


def context_of(key):
    return key >> 62


def shared_prefix(key, previous):
    return DEPTH - (key ^ previous).bit_length()


def defaults_rows(depth_defaults):
    """Place D[1..64] in the 64-row table, D[d] in row d mod 64."""
    if len(depth_defaults) != DEPTH + 1:
        raise ValueError("give D[0] to D[64]")
    return [list(depth_defaults[DEPTH if row == 0 else row]) for row in range(DEPTH)]


def consistent_defaults(empty_leaf):
    """D[64] is the empty leaf and every D[d] is C(D[d + 1], D[d + 1])."""
    table = [None] * (DEPTH + 1)
    table[DEPTH] = list(empty_leaf)
    for depth in range(DEPTH - 1, -1, -1):
        table[depth] = poseidon2.compress(table[depth + 1], table[depth + 1])
    return table


class Context:
    def __init__(self):
        self.previous = None
        self.running = None
        self.stack = {}


class StackWalk:
    """Dispatcher checks, four context stacks, flush and root merge."""

    def __init__(self, rows):
        if len(rows) != DEPTH or any(len(row) != 8 for row in rows):
            raise ValueError("the defaults table has 64 rows of eight elements")
        self.rows = [list(row) for row in rows]
        self.reset()

    def default(self, depth):
        return self.rows[depth % DEPTH]

    # A core reset drops the open packet, every context and every unsent
    # result, and clears the error counters.
    def reset(self):
        self.packet = []
        self.contexts = [Context() for _ in range(CONTEXTS)]
        self.errors = {"frame": 0, "canonical": 0, "order": 0}
        self.dropped = []
        self.packets = 0
        self.compressions = {context: [] for context in range(CONTEXTS)}
        self.egress = []
        self.roots = []

    def beat(self, tdata, tuser, tlast):
        self.packet.append(IngressBeat(tdata, tuser & 1, tlast & 1))
        if tlast & 1:
            packet = self.packet
            self.packet = []
            self.packets += 1
            self.accept(packet)

    def accept(self, packet):
        if len(packet) == 1 and packet[0].tuser == 1:
            self.flush()
        elif len(packet) == 2 and packet[0].tuser == 0 and packet[1].tuser == 0:
            self.update(packet[0].tdata & KEY_MASK, packet[1].tdata)
        else:
            self.drop("frame")

    def drop(self, kind):
        self.errors[kind] += 1
        self.dropped.append((self.packets - 1, kind))

    def update(self, key, value_word):
        value = poseidon2.unpack(value_word)
        if any(element >= poseidon2.P for element in value):
            self.drop("canonical")
            return

        state = self.contexts[context_of(key)]
        if state.previous is not None and key <= state.previous:
            self.drop("order")
            return

        # fold the previous path and keep its left node
        if state.previous is not None:
            level = shared_prefix(key, state.previous) + 1
            self.fold(state, state.previous, level)
            state.stack[level] = state.running

        state.running = self.compress(context_of(key), DEPTH, value,
                                      poseidon2.key_chunks(key) + [0, 0, 0, 1])
        state.previous = key

    def fold(self, state, key, level):
        context = context_of(key)
        for depth in range(DEPTH, level, -1):
            if (key >> (DEPTH - depth)) & 1:
                sibling = state.stack.pop(depth, None)
                if sibling is None:
                    sibling = self.default(depth)
                left, right = sibling, state.running
            else:
                if depth in state.stack:
                    raise AssertionError(f"left child at depth {depth} over a stacked sibling")
                left, right = state.running, self.default(depth)
            state.running = self.compress(context, depth - 1, left, right)

    def compress(self, context, depth, left, right, last=0):
        result = poseidon2.compress(left, right)
        self.compressions[context].append(
            Compression(context, depth, list(left), list(right), result))
        self.egress.append(EgressBeat(context, depth, poseidon2.pack(result), last))
        return result

    def flush(self):
        tops = []
        for state in self.contexts:
            if state.previous is None:
                tops.append(self.default(2))
                continue
            self.fold(state, state.previous, 2)
            if state.stack:
                raise AssertionError("stack not empty after the flush fold")
            tops.append(state.running)

        # merge the four quarters
        lower = self.compress(0, 1, tops[0], tops[1])
        upper = self.compress(2, 1, tops[2], tops[3])
        root = self.compress(0, 0, lower, upper, last=1)
        self.roots.append(root)
        self.contexts = [Context() for _ in range(CONTEXTS)]

    def egress_by_context(self):
        """Expected egress as a multiset of (depth, digest, last) per context."""
        result = {context: Counter() for context in range(CONTEXTS)}
        for beat in self.egress:
            result[beat.context][(beat.depth, beat.digest, beat.last)] += 1
        return result


def run(items, rows):
    """Walk a list of ingress beats; RESET in the list stands for a core reset."""
    walk = StackWalk(rows)
    for item in items:
        if item == RESET:
            walk.reset()
        else:
            walk.beat(*item)
    return walk


def plain_tree(leaves, rows):
    """Hash the sparse tree of a dict key -> value8 bottom-up.

    Returns the root and the multiset of nodes per context in the form of
    StackWalk.egress_by_context. Empty subtrees at depth 2 and below are
    D[d]; the depth-1 nodes and the root are always hashed.
    """
    def default(depth):
        return rows[depth % DEPTH]

    nodes = {context: Counter() for context in range(CONTEXTS)}

    def node(depth, keys):
        if not keys:
            return default(depth)
        if depth == DEPTH:
            (key,) = keys
            digest = poseidon2.leaf_hash(key, leaves[key])
        else:
            bit = DEPTH - 1 - depth
            left = node(depth + 1, [k for k in keys if not (k >> bit) & 1])
            right = node(depth + 1, [k for k in keys if (k >> bit) & 1])
            digest = poseidon2.compress(left, right)
        nodes[context_of(keys[0])][(depth, poseidon2.pack(digest), 0)] += 1
        return digest

    keys = sorted(leaves)
    quarters = [node(2, [k for k in keys if context_of(k) == c]) for c in range(CONTEXTS)]
    lower = poseidon2.compress(quarters[0], quarters[1])
    upper = poseidon2.compress(quarters[2], quarters[3])
    root = poseidon2.compress(lower, upper)
    nodes[0][(1, poseidon2.pack(lower), 0)] += 1
    nodes[2][(1, poseidon2.pack(upper), 0)] += 1
    nodes[0][(0, poseidon2.pack(root), 1)] += 1
    return root, nodes
