# ----------------------------------------------------------------------------
# output_function.py  Pruned bit-reversal order and soft-bit combining
# ----------------------------------------------------------------------------

import numpy as np

MAX_LENGTH = 8192
MAX_COUNT = 65528
LLR_LIMIT = 127
FILLER_VALUE = 127
SEEK_BUDGET = 12


def legal_lengths():
    return range(8, MAX_LENGTH + 1, 8)


def mother_log2(length):
    n = 3
    while (1 << n) < length:
        n += 1
    return n


def bit_reverse(value, n):
    value = np.asarray(value, dtype=np.int64)
    reversed_value = np.zeros_like(value)
    for bit in range(n):
        reversed_value |= ((value >> bit) & 1) << (n - 1 - bit)
    return reversed_value


# ----------------------------------------------------------------------------
# Sequential order
# ----------------------------------------------------------------------------

# Mansour, A Parallel Pruned Bit-Reversal Interleaver, Section II, Algorithm 1.
# One run for x = N-1 visits every y below it, so the whole order is recorded.
def sequential_order(length):
    n = mother_log2(length)
    reverse_table = bit_reverse(np.arange(1 << n), n).tolist()
    order = [0] * length
    y = 0
    skipped = 0
    while y <= length - 1:
        candidate = reverse_table[y + skipped]
        if candidate >= length:
            skipped += 1
        else:
            order[y] = candidate
            y += 1
    return np.array(order, dtype=np.int64)


# ----------------------------------------------------------------------------
# Parallel count
# ----------------------------------------------------------------------------

# Classes of invalid linear addresses, one for each zero bit of N-1
# (Mansour, Section IV). Each class is (j, sigma): the linear addresses whose
# bits j:0 equal sigma.
def invalid_classes(length):
    n = mother_log2(length)
    classes = []
    for bit in range(n):
        if ((length - 1) >> bit) & 1:
            continue
        smallest = (((length - 1) >> bit) | 1) << bit
        low_bits = n - 1 - bit
        sigma = int(bit_reverse(smallest, n)) & ((1 << (low_bits + 1)) - 1)
        classes.append((low_bits, sigma))
    return classes


# beta(y): invalid linear addresses in [0, y] (Mansour, Section IV, Algorithm 3)
def beta(y, classes):
    y = np.asarray(y, dtype=np.int64)
    count = np.zeros_like(y)
    for low_bits, sigma in classes:
        mask = (1 << (low_bits + 1)) - 1
        count += (y >> (low_bits + 1)) + ((y & mask) >= sigma)
    return count


# alpha(x) by the iteration of Mansour, Section III, Algorithm 2. Returns
# alpha, the steps after which it stopped changing, and the passes of the
# loop including the one that sees no change.
def seek(length, x=None):
    classes = invalid_classes(length)
    if x is None:
        x = np.arange(length, dtype=np.int64)
    x = np.asarray(x, dtype=np.int64)
    alpha = np.zeros_like(x)
    steps = np.zeros_like(x)
    passes = np.zeros_like(x)
    active = np.ones(x.shape, dtype=bool)
    step = 0
    while active.any():
        step += 1
        following = beta(x + alpha, classes)
        changed = active & (following != alpha)
        steps[changed] = step
        passes[active] = step
        alpha = np.where(changed, following, alpha)
        active = changed
    return alpha, steps, passes


def linear_addresses(length):
    alpha, _, _ = seek(length)
    return np.arange(length, dtype=np.int64) + alpha


def parallel_order(length):
    return bit_reverse(linear_addresses(length), mother_log2(length))


# ----------------------------------------------------------------------------
# Block function
# ----------------------------------------------------------------------------

def saturate(value):
    return np.clip(value, -LLR_LIMIT, LLR_LIMIT)


# Soft bits are combined in ascending k, clipped after every step, so the
# result depends on their order (+100, +100, -100 gives +27).
def combine(length, soft_bits):
    soft_bits = np.asarray(soft_bits, dtype=np.int64)
    count = len(soft_bits)
    stored = np.zeros(length, dtype=np.int64)
    first = soft_bits[:length]
    stored[:len(first)] = saturate(first)
    for start in range(length, count, length):
        piece = soft_bits[start:start + length]
        stored[:len(piece)] = saturate(stored[:len(piece)] + piece)
    return stored


def descriptor_error(length, count, start, filler_start, filler_count):
    if length < 8 or length > MAX_LENGTH or length % 8:
        return "length"
    if count < 8 or count > MAX_COUNT or count % 8:
        return "count"
    if start < 0 or start >= length:
        return "start"
    if filler_start < 0 or filler_start > length:
        return "filler_start"
    if filler_count < 0 or filler_count > length - filler_start:
        return "filler_count"
    return None


# The N output LLRs of a block, in port order (x = S, S+1, ... wrapping at N)
def block_output(length, count, start, filler_start, filler_count, soft_bits):
    error = descriptor_error(length, count, start, filler_start, filler_count)
    if error:
        raise ValueError("descriptor field out of range: " + error)
    if len(soft_bits) != count:
        raise ValueError("expected %d soft bits, got %d" % (count, len(soft_bits)))
    stored = combine(length, soft_bits)
    x = (start + np.arange(length)) % length
    position = parallel_order(length)[x]
    value = np.where(position < count, stored[np.minimum(position, length - 1)], 0)
    filler = (x >= filler_start) & (x < filler_start + filler_count)
    return np.where(filler, FILLER_VALUE, value)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_paper_examples():
    results = []

    # N = 12, M = 16 (Mansour, Section II, Example 1)
    expected = [0, 8, 4, 2, 10, 6, 1, 9, 5, 3, 11, 7]
    results.append(("order for N = 12", list(sequential_order(12)) == expected
                    and list(parallel_order(12)) == expected))

    # N = 96, x = 9 gives alpha = 3 (Mansour, Section II, Table II)
    alpha, _, _ = seek(96, [9])
    results.append(("alpha(9) = 3 for N = 96", int(alpha[0]) == 3))
    return results


def check_combining():
    results = []
    soft_bits = np.zeros(600, dtype=np.int64)
    soft_bits[[0, 200, 400]] = [100, 100, -100]
    results.append(("+100, +100, -100 gives +27", int(combine(200, soft_bits)[0]) == 27))

    soft_bits = np.zeros(200, dtype=np.int64)
    soft_bits[5] = -128
    results.append(("-128 alone gives -127", int(combine(200, soft_bits)[5]) == -127))

    soft_bits = np.array([-128, 127, 127, 1, -1, -1, -128, -128] * 3)
    results.append(("clip at every step", list(combine(8, soft_bits)) == [-127, 127, 127, 3, -3, -3, -127, -127]))

    # Filler first, then untransmitted positions, then stored values
    length = 24
    soft_bits = np.arange(1, 17)
    values = block_output(length, 16, 0, 20, 4, soft_bits)
    order = parallel_order(length)
    expected = [127 if x >= 20 else (0 if order[x] >= 16 else order[x] + 1) for x in range(length)]
    results.append(("filler and untransmitted lanes", list(values) == expected))

    from_zero = block_output(length, 16, 0, 0, 0, soft_bits)
    from_five = block_output(length, 16, 5, 0, 0, soft_bits)
    results.append(("start offset rotates the order", list(from_five) == list(np.roll(from_zero, -5))))
    return results


def check_all_lengths():
    mismatches = []
    largest_steps = {}
    largest_passes = {}
    worst_length = {}
    for length in legal_lengths():
        n = mother_log2(length)
        alpha, steps, passes = seek(length)
        sequential = sequential_order(length)
        parallel = bit_reverse(np.arange(length) + alpha, n)
        if not np.array_equal(sequential, parallel):
            mismatches.append(length)
        if steps.max() > largest_steps.get(n, -1):
            largest_steps[n] = int(steps.max())
            worst_length[n] = length
        largest_passes[n] = max(largest_passes.get(n, 0), int(passes.max()))
    return mismatches, largest_steps, largest_passes, worst_length


def report(lines):
    failures = 0
    lines.append("Output function")
    lines.append("=" * 78)
    lines.append("")

    checks = check_paper_examples() + check_combining()
    lines.append("%-56s %s" % ("Check", "Result"))
    lines.append("-" * 78)
    for name, passed in checks:
        lines.append("%-56s %s" % (name, "pass" if passed else "FAIL"))
        failures += 0 if passed else 1

    mismatches, largest_steps, largest_passes, worst_length = check_all_lengths()
    passed = not mismatches
    failures += 0 if passed else 1
    name = "parallel count = Algorithm 1, N = 8 to 8192, every x"
    lines.append("%-56s %s" % (name, "pass" if passed else "FAIL " + str(mismatches[:8])))
    lines.append("")

    lines.append("Seek steps by mother size. A step is one evaluation of beta. 'Steps' is")
    lines.append("the last step that changed alpha, 'passes' adds the step that finds no")
    lines.append("change, as an iteration with early stop needs it.")
    lines.append("")
    lines.append("%4s %6s %10s %6s %7s" % ("n", "M", "worst N", "steps", "passes"))
    lines.append("-" * 38)
    for n in sorted(largest_steps):
        lines.append("%4d %6d %10d %6d %7d" % (n, 1 << n, worst_length[n], largest_steps[n], largest_passes[n]))
    lines.append("")
    most_steps = max(largest_steps.values())
    most_passes = max(largest_passes.values())
    within = most_steps <= SEEK_BUDGET
    failures += 0 if within else 1
    lines.append("Largest step count %d against a budget of %d: %s." % (most_steps, SEEK_BUDGET, "pass" if within else "FAIL"))
    lines.append("An iteration that stops when alpha does not change needs one more")
    lines.append("evaluation (%d for N = %d). Stopping after n-1 steps at the latest keeps" % (most_passes, worst_length[13]))
    lines.append("the seek within %d, as Mansour, Section III, Theorem 2 allows." % SEEK_BUDGET)
    lines.append("")
    return failures
