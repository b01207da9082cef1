"""GF(2^8) with field polynomial x^8 + x^4 + x^3 + x^2 + 1 and alpha = 0x02."""

POLYNOMIAL = 0x11D
ORDER = 255

EXP = [0] * (2 * ORDER)
LOG = [None] * 256

value = 1
for power in range(ORDER):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= POLYNOMIAL
for power in range(ORDER, 2 * ORDER):
    EXP[power] = EXP[power - ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def power(a, n):
    if a == 0:
        return 0 if n else 1
    return EXP[(LOG[a] * n) % ORDER]


def trace(z):
    total = 0
    term = z
    for _ in range(8):
        total ^= term
        term = mul(term, term)
    return total


# Root of y^2 + y = z
#
# y -> y^2 + y is linear over GF(2) with kernel {0, 1}, and its image is the
# set of trace-0 elements. We take the root with bit 0 clear and write the map
# z -> y as a fixed 8 x 8 matrix, so the RTL can use the same XOR network.
# Trace-1 inputs give some value that the decoder never uses.

def _solve_quadratic_table():
    roots = {}
    for y in range(256):
        if y & 1:
            continue
        roots[mul(y, y) ^ y] = y
    return roots


def _quadratic_matrix():
    roots = _solve_quadratic_table()

    # basis: seven trace-0 elements and one trace-1 element mapped to zero
    basis = []
    images = []
    rank_rows = []
    for candidate in range(1, 256):
        if trace(candidate) != 0:
            continue
        reduced = candidate
        for row in rank_rows:
            reduced = min(reduced, reduced ^ row)
        if reduced:
            rank_rows.append(reduced)
            basis.append(candidate)
            images.append(roots[candidate])
        if len(basis) == 7:
            break
    odd = next(z for z in range(1, 256) if trace(z) == 1)
    basis.append(odd)
    images.append(0)

    # invert the basis matrix over GF(2): express every unit vector in it
    columns = []
    for bit in range(8):
        unit = 1 << bit
        for combination in range(256):
            total = 0
            image = 0
            for index in range(8):
                if combination >> index & 1:
                    total ^= basis[index]
                    image ^= images[index]
            if total == unit:
                columns.append(image)
                break
    # row i of the matrix holds, in bit j, the coefficient of z bit j in y bit i
    matrix = []
    for out_bit in range(8):
        row = 0
        for in_bit in range(8):
            if columns[in_bit] >> out_bit & 1:
                row |= 1 << in_bit
        matrix.append(row)
    return matrix


QUADRATIC_MATRIX = _quadratic_matrix()


def quadratic_root(z):
    y = 0
    for out_bit, row in enumerate(QUADRATIC_MATRIX):
        y |= (bin(row & z).count("1") & 1) << out_bit
    return y
