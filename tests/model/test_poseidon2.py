"""Poseidon2 model tests"""

from fractions import Fraction

from model import poseidon2


def test_field_operations():
    print("field: add, sub, mul and sbox wrap at p")
    p = poseidon2.P
    assert p == 0x7F000001
    assert poseidon2.add(p - 1, 2) == 1
    assert poseidon2.sub(0, 1) == p - 1
    assert poseidon2.mul(p - 1, p - 1) == 1
    assert poseidon2.sbox(2) == 8
    assert poseidon2.sbox(p - 1) == p - 1


def test_constants_are_canonical():
    print("constants: counts and range")
    assert len(poseidon2.EXTERNAL_INITIAL) == 4
    assert len(poseidon2.EXTERNAL_FINAL) == 4
    assert all(len(row) == 16 for row in poseidon2.EXTERNAL_INITIAL + poseidon2.EXTERNAL_FINAL)
    assert len(poseidon2.INTERNAL) == 20
    every = [x for row in poseidon2.EXTERNAL_INITIAL + poseidon2.EXTERNAL_FINAL for x in row]
    every += poseidon2.INTERNAL + poseidon2.INTERNAL_DIAGONAL
    assert all(0 <= x < poseidon2.P for x in every)
    assert len(every) == 148 + 16


def test_internal_diagonal():
    print("diagonal: the fractions of p3-koala-bear 0.8.0")
    fractions = [Fraction(-2), 1, 2, Fraction(1, 2), 3, 4, Fraction(-1, 2), -3, -4,
                 Fraction(1, 2**8), Fraction(1, 8), Fraction(1, 2**24), Fraction(-1, 2**8),
                 Fraction(-1, 8), Fraction(-1, 16), Fraction(-1, 2**24)]
    for value, fraction in zip(poseidon2.INTERNAL_DIAGONAL, fractions):
        fraction = Fraction(fraction)
        assert value * fraction.denominator % poseidon2.P == fraction.numerator % poseidon2.P


def test_crate_known_answer():
    print("permute: known answer of test_default_koalabear_poseidon2_width_16")
    state = [894848333, 1437655012, 1200606629, 1690012884, 71131202, 1749206695, 1717947831,
             120589055, 19776022, 42382981, 1831865506, 724844064, 171220207, 1299207443,
             227047920, 1783754913]
    expected = [1934285469, 604889435, 133449501, 1026180808, 1830659359, 176667110, 1391183747,
                351743874, 1238264085, 1292768839, 2023573270, 1201586780, 1360691759,
                1230682461, 748270449, 651545025]
    assert poseidon2.permute(state) == expected


def test_compress_and_leaf_hash():
    print("compress: first eight of the permutation, leaf hash key chunks")
    left, right = list(range(8)), list(range(8, 16))
    assert poseidon2.compress(left, right) == poseidon2.permute(left + right)[:8]
    key = 0x0123_4567_89AB_CDEF
    value = [7] * 8
    assert poseidon2.key_chunks(key) == [0xCDEF, 0x89AB, 0x4567, 0x0123]
    assert poseidon2.leaf_hash(key, value) == poseidon2.compress(
        value, [0xCDEF, 0x89AB, 0x4567, 0x0123, 0, 0, 0, 1])


def test_non_canonical_state_rejected():
    print("permute: an element equal to p is refused")
    try:
        poseidon2.permute([poseidon2.P] + [0] * 15)
    except ValueError:
        return
    raise AssertionError("non-canonical state accepted")
