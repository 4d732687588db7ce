import random

import format_selector as model


def line_of_words(words):
    words = list(words) + [words[0]] * (8 - len(words))
    return b"".join((word % (1 << 64)).to_bytes(8, "little") for word in words)


def line_of_elements(elements, width):
    return b"".join((element % (1 << (8 * width))).to_bytes(width, "little") for element in elements)


def page_of_lines(lines):
    lines = list(lines)
    lines += [bytes(model.LINE_BYTES)] * (model.LINES - len(lines))
    return b"".join(lines)


def page_with(*placements):
    page = bytearray(model.PAGE_BYTES)
    for position, content in placements:
        page[position:position + len(content)] = content
    return bytes(page)


def string_hash(text):
    return model.lz_hash(int.from_bytes(text, "little"))


def assert_clean_hashes(data):
    # Hand-worked LZ examples assume that distinct strings never share a
    # table entry, which this asserts for every position of the data.
    seen = {}
    for position in range(len(data) - 3):
        string = data[position:position + 4]
        entry = string_hash(string)
        assert seen.setdefault(entry, string) == string, (position, string, seen[entry])


def page_of_class(size_class, seed=1):
    # Random lines among zero lines cost a little over 64 bytes each in
    # either format.
    rng = random.Random(seed)
    count = (4, 12, 24, 40)[size_class]
    page = page_of_lines([rng.randbytes(model.LINE_BYTES) for _ in range(count)])
    chosen = model.estimate(page, 8)
    assert chosen.format in (model.BDI, model.LZ) and chosen.size_class == size_class
    return page


def read(selector, address, tag=0):
    (reply,) = selector.ingress(model.CONFIG_READ, tag, model.config_data(address))
    return model.decode(reply)


def write(selector, address, value, tag=0):
    (reply,) = selector.ingress(model.CONFIG_WRITE, tag, model.config_data(address, value))
    return model.decode(reply)


def send_page(selector, page, tag=0):
    (descriptor,) = selector.page(tag, page)
    return model.decode(descriptor)
