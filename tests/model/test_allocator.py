import format_selector as model
from builders import page_of_class, read, send_page, write


def region(number, size):
    return number | size << 16


def free_counts(selector):
    return [read(selector, model.FREE0 + size_class)["data"] for size_class in range(4)]


def errors(selector):
    value = read(selector, model.ERRORS)["data"]
    return value & 0xFFFF, value >> 16 & 0xFFFF, value >> 32 & 0xFFFF


# RESET FILL AND FIND-FIRST
def test_reset_fill():
    selector = model.Selector()
    assert free_counts(selector) == [8192] * 4
    for size_class in range(4):
        assert read(selector, model.REGION0 + size_class)["data"] == 0
        descriptor = send_page(selector, page_of_class(size_class))
        assert (descriptor["class"], descriptor["slot"], descriptor["region"]) == (size_class, 0, 0)
    assert free_counts(selector) == [8191] * 4


def test_lowest_free_slot_is_taken():
    selector = model.Selector()
    page = page_of_class(0)
    assert [send_page(selector, page)["slot"] for _ in range(3)] == [0, 1, 2]
    assert selector.free(model.free_data(0, 0, 1)) == "freed"
    assert free_counts(selector)[0] == 8192 - 2
    assert [send_page(selector, page)["slot"] for _ in range(2)] == [1, 3]


def test_free_before_last_beat_is_applied_first():
    selector = model.Selector()
    page = page_of_class(0)
    send_page(selector, page)
    outputs = []
    for line in range(64):
        if line == 63:
            selector.free(model.free_data(0, 0, 0))
        beat = int.from_bytes(page[line * 64:line * 64 + 64], "little")
        outputs += selector.ingress(model.PAGE_BEAT, 1, beat)
    assert model.decode(outputs[0])["slot"] == 0


# FALLBACK AND FULL REGIONS
def test_fallback_to_next_class_with_room():
    selector = model.Selector()
    write(selector, model.REGION0, region(5, 1))
    write(selector, model.REGION1, region(9, 1))
    write(selector, model.REGION2, region(3, 2))
    page = page_of_class(0)
    placed = [send_page(selector, page) for _ in range(4)]
    assert [(d["format"] in (model.BDI, model.LZ), d["class"], d["slot"], d["region"]) for d in placed] == [
        (True, 0, 0, 5),
        (True, 1, 0, 9),
        (True, 2, 0, 3),
        (True, 2, 1, 3),
    ]
    assert free_counts(selector) == [0, 0, 0, 8192]


def test_no_class_left_gives_uncompressed():
    selector = model.Selector()
    for size_class in range(4):
        write(selector, model.REGION0 + size_class, region(size_class + 1, 1))
    page = page_of_class(0)
    cost = model.estimate(page, 8).cost
    for size_class in range(4):
        assert send_page(selector, page)["class"] == size_class
    last = send_page(selector, page, tag=0x77)
    assert last == {
        "reply": False, "same_value": 0, "tag": 0x77, "format": model.UNCOMPRESSED,
        "class": 0, "slot": 0, "region": 0, "cost": cost,
    }
    assert cost <= 512
    assert read(selector, model.PAGES)["data"] == 5


def test_no_fallback_to_smaller_class():
    selector = model.Selector()
    write(selector, model.REGION3, region(4, 1))
    page = page_of_class(3)
    assert send_page(selector, page)["class"] == 3
    assert send_page(selector, page)["format"] == model.UNCOMPRESSED
    assert free_counts(selector) == [8192, 8192, 8192, 0]


def test_zero_and_same_pages_take_no_slot():
    selector = model.Selector()
    for size_class in range(4):
        write(selector, model.REGION0 + size_class, region(1, 1))
        send_page(selector, page_of_class(size_class))
    assert send_page(selector, bytes(4096))["format"] == model.ZERO
    assert send_page(selector, b"\x01" * 4096)["format"] == model.SAME


# REGION WRITES
def test_region_write_refills():
    selector = model.Selector()
    page = page_of_class(1)
    send_page(selector, page)
    send_page(selector, page)
    write(selector, model.REGION1, region(0, 0))
    assert free_counts(selector)[1] == 8192
    assert send_page(selector, page)["slot"] == 0


def test_region_sizes_at_the_limits():
    selector = model.Selector()
    for size, slots in ((0, 8192), (1, 1), (8191, 8191), (8192, 8192), (8193, 8192), (0x3FFF, 8192)):
        reply = write(selector, model.REGION2, region(0xBEEF, size))
        assert reply["data"] == 0xBEEF | size << 16
        assert read(selector, model.REGION2)["data"] == 0xBEEF | size << 16
        assert free_counts(selector)[2] == slots


# FREES
def test_stale_free():
    selector = model.Selector()
    page = page_of_class(0)
    send_page(selector, page)
    write(selector, model.REGION0, region(2, 8))
    assert selector.free(model.free_data(0, 0, 0)) == "stale"
    assert errors(selector) == (1, 0, 0)
    assert free_counts(selector)[0] == 8


def test_free_of_slot_at_or_above_size_is_invalid():
    selector = model.Selector()
    write(selector, model.REGION0, region(2, 8))
    send_page(selector, page_of_class(0))
    assert selector.free(model.free_data(0, 2, 8)) == "invalid"
    assert selector.free(model.free_data(0, 2, 8191)) == "invalid"
    assert errors(selector) == (0, 2, 0)
    assert free_counts(selector)[0] == 7


def test_double_free_is_invalid():
    selector = model.Selector()
    send_page(selector, page_of_class(2))
    assert selector.free(model.free_data(2, 0, 0)) == "freed"
    assert selector.free(model.free_data(2, 0, 0)) == "invalid"
    assert selector.free(model.free_data(2, 0, 5)) == "invalid"
    assert errors(selector) == (0, 2, 0)
    assert free_counts(selector)[2] == 8192


def test_stale_is_judged_before_invalid():
    selector = model.Selector()
    write(selector, model.REGION3, region(2, 8))
    assert selector.free(model.free_data(3, 3, 100)) == "stale"
    assert errors(selector) == (1, 0, 0)


def test_free_ignores_unused_bits():
    selector = model.Selector()
    send_page(selector, page_of_class(1))
    noise = 1 << 15 | 0xFFFFFFFF << 32
    assert selector.free(model.free_data(1, 0, 0) | noise) == "freed"


def test_error_counters_saturate():
    selector = model.Selector()
    write(selector, model.REGION0, region(1, 4))
    for _ in range(0x10002):
        selector.free(model.free_data(0, 0, 0))
    selector.free(model.free_data(0, 1, 5))
    assert errors(selector) == (0xFFFF, 1, 0)


def test_reset_restores_everything():
    selector = model.Selector()
    write(selector, model.REGION0, region(1, 4))
    send_page(selector, page_of_class(0))
    selector.free(model.free_data(0, 0, 0))
    selector.ingress(model.RESERVED, 0, 0)
    selector.reset()
    assert free_counts(selector) == [8192] * 4
    assert read(selector, model.REGION0)["data"] == 0
    assert read(selector, model.PAGES)["data"] == 0
    assert read(selector, model.ERRORS)["data"] == 0
    assert send_page(selector, page_of_class(0))["slot"] == 0
