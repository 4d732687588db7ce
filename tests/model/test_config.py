import pytest

import format_selector as model
from builders import page_of_class, page_with, read, send_page, write

REPLY = 1 << 127


def beats(page):
    return [int.from_bytes(page[line * 64:line * 64 + 64], "little") for line in range(64)]


# REPLY WORDS
def test_id_reply_word():
    selector = model.Selector(lanes=8)
    (reply,) = selector.ingress(model.CONFIG_READ, 0x1234, 0)
    assert reply == REPLY | 0x1234 << 64 | 0x0000000850435301


def test_id_at_four_lanes():
    assert read(model.Selector(lanes=4), model.ID)["data"] == 0x0000000450435301


def test_write_reply_word():
    selector = model.Selector()
    value = 0xFFFF_FFFF_C002_0007
    (reply,) = selector.ingress(model.CONFIG_WRITE, 0xBEEF, model.config_data(model.REGION2, value))
    assert reply == REPLY | 1 << 88 | 6 << 80 | 0xBEEF << 64 | 0x0002_0007


def test_only_address_and_write_data_count():
    selector = model.Selector()
    noise = 0xABCDEF << 8 | 0x5A5A << 128 | 1 << 511
    (reply,) = selector.ingress(model.CONFIG_WRITE, 1, model.config_data(model.REGION0, 0x30005) | noise)
    assert model.decode(reply)["address"] == model.REGION0
    assert read(selector, model.REGION0 | 0x100)["data"] == 0x30005


# ERRORS ON ADDRESSES
@pytest.mark.parametrize("address", [3, 12, 13, 0x80, 0xFF])
def test_read_of_missing_register(address):
    reply = read(model.Selector(), address, tag=9)
    assert reply == {"reply": True, "data": 0, "tag": 9, "address": address, "write": 0, "error": 1, "zeros": 0}


@pytest.mark.parametrize("address", [0, 1, 2, 3, 8, 9, 10, 11, 12, 0xFF])
def test_write_to_read_only_or_missing_register(address):
    selector = model.Selector()
    send_page(selector, page_of_class(0))
    before = [read(selector, a)["data"] for a in range(12)]
    reply = write(selector, address, 0x1234_5678_9ABC_DEF0, tag=5)
    assert reply == {"reply": True, "data": 0, "tag": 5, "address": address, "write": 1, "error": 1, "zeros": 0}
    assert [read(selector, a)["data"] for a in range(12)] == before


# COUNTERS
def test_pages_counts_every_descriptor():
    selector = model.Selector()
    send_page(selector, bytes(4096))
    send_page(selector, b"\x07" * 4096)
    send_page(selector, page_of_class(2))
    write(selector, model.REGION3, 1 | 1 << 16)
    send_page(selector, page_of_class(3))
    send_page(selector, page_of_class(3))
    assert read(selector, model.PAGES)["data"] == 5


def test_pages_wraps():
    selector = model.Selector()
    selector.pages = 0xFFFFFFFF
    send_page(selector, bytes(4096))
    assert read(selector, model.PAGES)["data"] == 0


def test_reserved_beats_are_counted_in_order():
    selector = model.Selector()
    outputs = []
    for line, beat in enumerate(beats(page_of_class(0))):
        if line == 10:
            outputs += selector.ingress(model.RESERVED, 1, 0)
            outputs += selector.ingress(model.RESERVED, 2, (1 << 512) - 1)
        if line == 20:
            outputs += selector.ingress(model.CONFIG_READ, 3, model.ERRORS)
            outputs += selector.ingress(model.RESERVED, 4, 0)
        outputs += selector.ingress(model.PAGE_BEAT, 0, beat)
    replies = [model.decode(word) for word in outputs]
    assert [word["reply"] for word in replies] == [True, False]
    assert replies[0]["data"] == 2 << 32
    assert read(selector, model.ERRORS)["data"] == 3 << 32


# ORDER
def test_configuration_in_mid_page_acts_before_the_page():
    selector = model.Selector()
    send_page(selector, page_of_class(0), tag=1)
    outputs = []
    for line, beat in enumerate(beats(page_of_class(0, seed=2))):
        if line == 30:
            outputs += selector.ingress(model.CONFIG_READ, 0xC0, model.config_data(model.PAGES))
            outputs += selector.ingress(model.CONFIG_WRITE, 0xC1, model.config_data(model.REGION0, 7 | 4 << 16))
        outputs += selector.ingress(model.PAGE_BEAT, 2 if line == 0 else 0xFFFF, beat)
    pages_read, region_write, descriptor = [model.decode(word) for word in outputs]
    assert (pages_read["tag"], pages_read["data"]) == (0xC0, 1)
    assert (region_write["tag"], region_write["data"]) == (0xC1, 7 | 4 << 16)
    assert (descriptor["tag"], descriptor["region"], descriptor["slot"]) == (2, 7, 0)
    assert read(selector, model.FREE0)["data"] == 3


def test_earlier_page_keeps_the_old_region():
    selector = model.Selector()
    first = send_page(selector, page_of_class(0))
    write(selector, model.REGION0, 7 | 4 << 16)
    second = send_page(selector, page_of_class(0))
    assert (first["region"], first["slot"]) == (0, 0)
    assert (second["region"], second["slot"]) == (7, 0)
    assert selector.free(model.free_data(0, 0, 0)) == "stale"


def test_page_tag_is_the_first_beat_tag():
    selector = model.Selector()
    outputs = []
    for line, beat in enumerate(beats(bytes(4096))):
        outputs += selector.ingress(model.PAGE_BEAT, 0x1000 + line, beat)
    assert model.decode(outputs[0])["tag"] == 0x1000


# DESCRIPTOR WORDS
def test_descriptor_word_of_an_allocated_page():
    selector = model.Selector()
    write(selector, model.REGION0, 0x1357 | 10 << 16)
    string_page = page_with((200, b"BAAC"))
    send_page(selector, string_page)
    (descriptor,) = selector.page(0xA5A5, string_page)
    assert descriptor == 39 << 114 | 0x1357 << 98 | 1 << 85 | 0 << 83 | model.LZ << 80 | 0xA5A5 << 64


def test_descriptor_word_of_a_same_page():
    (descriptor,) = model.Selector().page(0x0102, (0x8000000000000001).to_bytes(8, "little") * 512)
    assert descriptor == 8 << 114 | model.SAME << 80 | 0x0102 << 64 | 0x8000000000000001


def test_descriptor_word_of_a_zero_page():
    (descriptor,) = model.Selector().page(0xFFFF, bytes(4096))
    assert descriptor == 0xFFFF << 64
