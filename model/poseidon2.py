"""Poseidon2 over KoalaBear"""

# Constants are those of the Rust crate p3-koala-bear, version 0.8.0 exactly
# (src/poseidon2.rs: KOALABEAR_POSEIDON2_RC_16_EXTERNAL_INITIAL, lines 119 to 141,
# KOALABEAR_POSEIDON2_RC_16_EXTERNAL_FINAL, lines 151 to 173,
# KOALABEAR_POSEIDON2_RC_16_INTERNAL, lines 183 to 187, and the diagonal V of
# internal_layer_mat_mul for width 16, lines 410 to 428). The crate keeps field
# elements in Montgomery form, but its source writes them canonically, as here.

P = (1 << 31) - (1 << 24) + 1

WIDTH = 16
HALF_FULL_ROUNDS = 4
PARTIAL_ROUNDS = 20


def add(a, b):
    return (a + b) % P


def sub(a, b):
    return (a - b) % P


def mul(a, b):
    return (a * b) % P


def sbox(x):
    return pow(x, 3, P)


EXTERNAL_INITIAL = [
    [0x7ee56a48, 0x11367045, 0x12e41941, 0x7ebbc12b, 0x1970b7d5, 0x662b60e8, 0x3e4990c6, 0x679f91f5,
     0x350813bb, 0x00874ad4, 0x28a0081a, 0x18fa5872, 0x5f25b071, 0x5e5d5998, 0x5e6fd3e7, 0x5b2e2660],
    [0x6f1837bf, 0x3fe6182b, 0x1edd7ac5, 0x57470d00, 0x43d486d5, 0x1982c70f, 0x0ea53af9, 0x61d6165b,
     0x51639c00, 0x2dec352c, 0x2950e531, 0x2d2cb947, 0x08256cef, 0x1a0109f6, 0x1f51faf3, 0x5cef1c62],
    [0x3d65e50e, 0x33d91626, 0x133d5a1e, 0x0ff49b0d, 0x38900cd1, 0x2c22cc3f, 0x28852bb2, 0x06c65a02,
     0x7b2cf7bc, 0x68016e1a, 0x15e16bc0, 0x5248149a, 0x6dd212a0, 0x18d6830a, 0x5001be82, 0x64dac34e],
    [0x5902b287, 0x426583a0, 0x0c921632, 0x3fe028a5, 0x245f8e49, 0x43bb297e, 0x7873dbd9, 0x3cc987df,
     0x286bb4ce, 0x640a8dcd, 0x512a8e36, 0x03a4cf55, 0x481837a2, 0x03d6da84, 0x73726ac7, 0x760e7fdf],
]

INTERNAL = [
    0x54dfeb5d, 0x7d40afd6, 0x722cb316, 0x106a4573, 0x45a7ccdb, 0x44061375, 0x154077a5, 0x45744faa,
    0x4eb5e5ee, 0x3794e83f, 0x47c7093c, 0x5694903c, 0x69cb6299, 0x373df84c, 0x46a0df58, 0x46b8758a,
    0x3241ebcb, 0x0b09d233, 0x1af42357, 0x1e66cec2,
]

EXTERNAL_FINAL = [
    [0x43e7dc24, 0x259a5d61, 0x27e85a3b, 0x1b9133fa, 0x343e5628, 0x485cd4c2, 0x16e269f5, 0x165b60c6,
     0x25f683d9, 0x124f81f9, 0x174331f9, 0x77344dc5, 0x5a821dba, 0x5fc4177f, 0x54153bf5, 0x5e3f1194],
    [0x3bdbf191, 0x088c84a3, 0x68256c9b, 0x3c90bbc6, 0x6846166a, 0x03f4238d, 0x463335fb, 0x5e3d3551,
     0x6e59ae6f, 0x32d06cc0, 0x596293f3, 0x6c87edb2, 0x08fc60b5, 0x34bcca80, 0x24f007f3, 0x62731c6f],
    [0x1e1db6c6, 0x0ca409bb, 0x585c1e78, 0x56e94edc, 0x16d22734, 0x18e11467, 0x7b2c3730, 0x770075e4,
     0x35d1b18c, 0x22be3db5, 0x4fb1fbb7, 0x477cb3ed, 0x7d5311c6, 0x5b62ae7d, 0x559c5fa8, 0x77f15048],
    [0x3211570b, 0x490fef6a, 0x77ec311f, 0x2247171b, 0x4e0ac711, 0x2edf69c9, 0x3b5a8850, 0x65809421,
     0x5619b4aa, 0x362019a7, 0x6bf9d4ed, 0x5b413dff, 0x617e181e, 0x5e7ab57b, 0x33ad7833, 0x3466c7ca],
]

# The internal matrix is the all-ones matrix plus diag(INTERNAL_DIAGONAL), so
# element i becomes sum(state) + INTERNAL_DIAGONAL[i] * state[i].
INTERNAL_DIAGONAL = [
    2130706431,  # -2
    1,
    2,
    1065353217,  # 1/2
    3,
    4,
    1065353216,  # -1/2
    2130706430,  # -3
    2130706429,  # -4
    2122383361,  # 1/2^8
    1864368129,  # 1/8
    2130706306,  # 1/2^24
    8323072,     # -1/2^8
    266338304,   # -1/8
    133169152,   # -1/16
    127,         # -1/2^24
]

# 4x4 block of the external matrix, MDSMat4 of p3-poseidon2 0.8.0
# (src/external.rs), which p3-monty-31 0.8.0 applies for KoalaBear
EXTERNAL_BLOCK = [
    [2, 3, 1, 1],
    [1, 2, 3, 1],
    [1, 1, 2, 3],
    [3, 1, 1, 2],
]


def external_layer(state):
    blocks = []
    for base in range(0, WIDTH, 4):
        chunk = state[base:base + 4]
        blocks.append([sum(m * x for m, x in zip(row, chunk)) % P for row in EXTERNAL_BLOCK])

    # add the column sums over the four blocks
    sums = [sum(block[k] for block in blocks) % P for k in range(4)]
    return [(blocks[i // 4][i % 4] + sums[i % 4]) % P for i in range(WIDTH)]


def internal_layer(state):
    total = sum(state) % P
    return [(total + INTERNAL_DIAGONAL[i] * state[i]) % P for i in range(WIDTH)]


def full_round(state, constants):
    state = [sbox(add(x, c)) for x, c in zip(state, constants)]
    return external_layer(state)


def partial_round(state, constant):
    state = list(state)
    state[0] = sbox(add(state[0], constant))
    return internal_layer(state)


def permute(state):
    if len(state) != WIDTH or any(not 0 <= x < P for x in state):
        raise ValueError("state must be 16 canonical elements")

    state = external_layer(list(state))
    for constants in EXTERNAL_INITIAL:
        state = full_round(state, constants)
    for constant in INTERNAL:
        state = partial_round(state, constant)
    for constants in EXTERNAL_FINAL:
        state = full_round(state, constants)
    return state


def compress(left, right):
    if len(left) != 8 or len(right) != 8:
        raise ValueError("compress takes two lists of eight elements")
    return permute(list(left) + list(right))[:8]


def key_chunks(key):
    return [(key >> shift) & 0xFFFF for shift in (0, 16, 32, 48)]


def leaf_hash(key, value):
    if not 0 <= key < (1 << 64):
        raise ValueError("key must fit in 64 bits")
    return compress(value, key_chunks(key) + [0, 0, 0, 1])


def pack(elements):
    word = 0
    for i, x in enumerate(elements):
        word |= x << (32 * i)
    return word


def unpack(word, count=8):
    return [(word >> (32 * i)) & 0xFFFFFFFF for i in range(count)]
