FIFO_DEPTHS = range(6, 13)


def gray(value):
    return value ^ (value >> 1)


def binary(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value


def pointer_width(depth):
    return (2 * depth - 1).bit_length()


def pointer_codes(depth):
    # the 2N codes sit in the middle of the full sequence, so the wrap joins
    # positions i and 2^k-1-i, which differ only in the top bit
    if depth not in FIFO_DEPTHS:
        raise ValueError(f"FIFO_DEPTH {depth} is outside 6 to 12")
    count = 2 * depth
    first = ((1 << pointer_width(depth)) - count) // 2
    return [gray(first + index) for index in range(count)]


def pointer_position(depth, code):
    return pointer_codes(depth).index(code)


def fifo_level(depth, write_code, read_code):
    return (pointer_position(depth, write_code) - pointer_position(depth, read_code)) % (2 * depth)


def queue_pointer(count, bits):
    return gray(count % (1 << bits))


def queue_count(code):
    return binary(code)
