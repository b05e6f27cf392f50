import pytest

from cre import gray


def one_bit_steps(codes):
    return all(bin(codes[index] ^ codes[(index + 1) % len(codes)]).count("1") == 1
               for index in range(len(codes)))


@pytest.mark.parametrize("depth", range(6, 13))
def test_pointer_steps_change_one_bit(depth):
    codes = gray.pointer_codes(depth)
    assert len(codes) == 2 * depth
    assert len(set(codes)) == 2 * depth
    assert max(codes) < 1 << gray.pointer_width(depth)
    assert one_bit_steps(codes)


def test_plain_gray_fails_at_depth_six():
    codes = [gray.gray(index) for index in range(12)]
    assert (codes[-1], codes[0]) == (0b1110, 0b0000)
    assert not one_bit_steps(codes)


def test_pointer_widths_and_ends():
    assert [gray.pointer_width(depth) for depth in range(6, 13)] == [4, 4, 4, 5, 5, 5, 5]
    assert gray.pointer_codes(6)[0] == 0b0011 and gray.pointer_codes(6)[-1] == 0b1011
    assert gray.pointer_codes(8) == [gray.gray(index) for index in range(16)]
    # depths out of range
    with pytest.raises(ValueError):
        gray.pointer_codes(5)
    with pytest.raises(ValueError):
        gray.pointer_codes(13)


def test_fifo_level():
    for depth in range(6, 13):
        codes = gray.pointer_codes(depth)
        for read in range(2 * depth):
            for level in range(depth + 1):
                write = (read + level) % (2 * depth)
                assert gray.fifo_level(depth, codes[write], codes[read]) == level


def test_queue_pointers():
    for bits in (7, 9):
        codes = [gray.queue_pointer(count, bits) for count in range(1 << bits)]
        assert one_bit_steps(codes)
        assert [gray.queue_count(code) for code in codes] == list(range(1 << bits))
