import random

import pytest

import format_selector as model
from builders import line_of_elements, line_of_words, page_of_lines

# A base whose two 32-bit halves differ widely, so that no 4- or 2-byte
# base fits a line built on it.
B = 0x0123456789ABCDEF
E = 0x40000000
H = 0x2000


# LINE ENCODINGS
LINES = {
    "zero": (line_of_words([0]), 0),
    "repeat": (line_of_words([B]), 8),
    "repeat of one word pattern": (line_of_words([0x0000000100000001]), 8),
    "base 8 delta 1 at +127 and -128": (line_of_words([B, B + 127, B - 128, B + 1]), 16),
    "base 8 delta 1 past +127": (line_of_words([B, B + 128, B - 128, B + 1]), 24),
    "base 8 delta 1 past -128": (line_of_words([B, B + 127, B - 129, B + 1]), 24),
    "base 8 delta 1 wrapping": (line_of_words([(1 << 64) - 1, 0, 126]), 16),
    "base 4 delta 1 at +127 and -128": (line_of_elements([E, E + 127, E - 128, E + 1] + [E] * 12, 4), 20),
    "base 4 delta 1 past +127": (line_of_elements([E, E + 128, E - 128, E + 1] + [E] * 12, 4), 36),
    "base 8 delta 2 at +32767 and -32768": (line_of_words([B, B + 32767, B - 32768]), 24),
    "base 8 delta 2 past +32767": (line_of_words([B, B + 32768, B - 32768]), 40),
    "base 2 delta 1 at +127 and -128": (line_of_elements([H, H + 127, H - 128, H + 1] + [H] * 28, 2), 34),
    "base 2 delta 1 past +127": (line_of_elements([H, H + 128, H - 128, H + 1] + [H] * 28, 2), 64),
    "base 4 delta 2 at +32767 and -32768": (line_of_elements([E, E + 32767, E - 32768] + [E] * 13, 4), 36),
    "base 4 delta 2 past +32767": (line_of_elements([E, E + 32768, E - 32768] + [E] * 13, 4), 64),
    "base 8 delta 4 at ends": (line_of_words([B, B + (1 << 31) - 1, B - (1 << 31)]), 40),
    "base 8 delta 4 past the top": (line_of_words([B, B + (1 << 31), B - (1 << 31)]), 64),
    "base 8 delta 4 past the bottom": (line_of_words([B, B + 1, B - (1 << 31) - 1]), 64),
}


@pytest.mark.parametrize("name", LINES)
def test_line_size(name):
    line, size = LINES[name]
    assert model.line_size(line) == size


def test_four_byte_elements_run_low_half_first():
    # Read high half first, the base would be E + 100 and the line would
    # fit delta 1.
    first = ((E + 100) << 32) | E
    rest = ((E + 200) << 32) | (E + 200)
    line = line_of_words([first] + [rest] * 7)
    assert model.elements(line, 4)[:3] == [E, E + 100, E + 200]
    assert model.line_size(line) == 36


def test_two_byte_elements_run_low_first():
    first = H | (H + 100) << 16 | (H + 200) << 32 | (H + 200) << 48
    rest = (H + 200) * 0x0001000100010001
    line = line_of_words([first] + [rest] * 7)
    assert model.elements(line, 2)[:4] == [H, H + 100, H + 200, H + 200]
    assert model.line_size(line) == 40


def test_bdi_page_cost():
    # 10 zero lines, 20 repeat lines, 20 base 8 delta 1 lines, 14 raw lines
    lines = [line_of_words([0])] * 10
    lines += [line_of_words([B + i]) for i in range(20)]
    lines += [line_of_words([B + i, B + i + 100]) for i in range(20)]
    lines += [bytes(range(i, i + 64)) for i in range(14)]
    assert model.line_size(lines[-1]) == 64
    expected = 32 + 10 * 0 + 20 * 8 + 20 * 16 + 14 * 64
    assert model.bdi_cost(page_of_lines(lines)) == expected == 1408


# PAGE FORMATS
def test_zero_page():
    chosen = model.estimate(bytes(4096), 8)
    assert (chosen.format, chosen.cost) == (model.ZERO, 0)


def test_same_page_carries_its_word():
    word = 0xFEDCBA9876543210
    chosen = model.estimate(word.to_bytes(8, "little") * 512, 8)
    assert (chosen.format, chosen.cost, chosen.same_value) == (model.SAME, 8, word)


def test_one_differing_byte_is_not_same():
    page = bytearray((0x1111111111111111).to_bytes(8, "little") * 512)
    page[4095] = 0x10
    chosen = model.estimate(bytes(page), 8)
    assert chosen.format in (model.BDI, model.LZ)


def test_one_nonzero_byte_is_not_zero():
    page = bytearray(4096)
    page[4095] = 1
    chosen = model.estimate(bytes(page), 8)
    assert chosen.format in (model.BDI, model.LZ)


# CHOICE AND CLASS
@pytest.mark.parametrize("bdi, lz, format, cost, size_class", [
    (600, 600, model.BDI, 600, 1),
    (600, 599, model.LZ, 599, 1),
    (512, 900, model.BDI, 512, 0),
    (900, 513, model.LZ, 513, 1),
    (1024, 4096, model.BDI, 1024, 1),
    (1025, 4096, model.BDI, 1025, 2),
    (2048, 4096, model.BDI, 2048, 2),
    (4128, 2049, model.LZ, 2049, 3),
    (3072, 4096, model.BDI, 3072, 3),
])
def test_choice_and_class(bdi, lz, format, cost, size_class):
    chosen = model.choose(bdi, lz)
    assert (chosen.format, chosen.cost, chosen.size_class) == (format, cost, size_class)


def test_cost_above_3072_is_uncompressed():
    chosen = model.choose(3074, 3073)
    assert (chosen.format, chosen.cost) == (model.UNCOMPRESSED, 3073)


def test_page_of_random_bytes_is_uncompressed():
    page = random.Random(7).randbytes(4096)
    assert model.bdi_cost(page) == 32 + 64 * 64
    chosen = model.estimate(page, 8)
    assert (chosen.format, chosen.cost) == (model.UNCOMPRESSED, 4096)
