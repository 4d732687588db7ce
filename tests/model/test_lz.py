import format_selector as model
from builders import assert_clean_hashes, page_with, string_hash


# HASH
def test_hash_of_abcd():
    # x = 0x44434241: x[5:0] 1, x[11:6] 9, x[17:12] 52, x[23:18] 16,
    # x[29:24] 4, x[31:30] 1
    assert model.lz_hash(0x44434241) == 1 ^ 9 ^ 52 ^ 16 ^ 4 ^ 1 == 41


def test_hash_of_all_ones():
    assert model.lz_hash(0xFFFFFFFF) == 63 ^ 63 ^ 63 ^ 63 ^ 63 ^ 3 == 60


# SEGMENT COSTS
def test_zero_segment():
    # byte 0 is a literal, then position 1 hits the entry written at 0
    assert model.lz_segment_cost(bytes(512)) == 1 + 3


def test_previous_position_is_seen():
    assert model.lz_segment_cost(b"AAAAAAAA") == 1 + 3


def test_repeat_hit_at_last_hashed_position():
    segment = b"ABCDefghABCD"
    assert_clean_hashes(segment)
    assert model.lz_hits(segment) == [False] * 8 + [True] + [False] * 3
    assert model.lz_segment_cost(segment) == 8 + 3


def test_literal_after_match():
    segment = b"ABCDefghABCDq"
    assert_clean_hashes(segment)
    assert model.lz_segment_cost(segment) == 9 + 3


def test_overlapping_hits_make_one_run():
    # hits at 5 and 6 cover bytes 5 to 9
    segment = b"ABCDEABCDE"
    assert_clean_hashes(segment)
    assert model.lz_match_bytes(segment) == [False] * 5 + [True] * 5
    assert model.lz_segment_cost(segment) == 5 + 3


def test_adjacent_hits_make_one_run():
    segment = b"ABCDEFGHABCDEFGH"
    assert_clean_hashes(segment)
    assert model.lz_segment_cost(segment) == 8 + 3


def test_gap_makes_two_runs():
    # hit at 5 covers 5 to 8, byte 9 is a literal, hit at 10 covers 10 to 13
    segment = b"ABCDxABCDyABCD"
    assert_clean_hashes(segment)
    assert model.lz_segment_cost(segment) == 6 + 2 * 3


def test_colliding_string_evicts_entry():
    evicting = b"\x00BCD"
    assert string_hash(evicting) == string_hash(b"ABCD")
    segment = b"ABCD" + evicting + b"ABCD"
    assert not any(model.lz_hits(segment))
    assert model.lz_segment_cost(segment) == 12


# LANES AND PAGES
def test_segment_end_does_not_carry_into_next_lane():
    # Lane 0 ends on a hit at 508, which covers its last byte. Lane 1 starts
    # with an empty table and no match in progress.
    page = page_with((100, b"BAAC"), (508, b"BAAC"))
    assert_clean_hashes(page[:512])
    lane0 = 1 + 3 + 4 + 3
    assert model.lz_segment_cost(page[:512]) == lane0
    assert model.lz_cost(page, 8) == lane0 + 7 * 4


def test_string_across_lanes_is_never_looked_up():
    # Joined, lane 0's tail "xB" and lane 1's head "AAC" would hit BAAC
    page = page_with((100, b"BAAC"), (510, b"xB"), (512, b"AAC"))
    assert_clean_hashes(page[:512])
    assert_clean_hashes(page[512:1024])
    lane0 = 1 + 3 + 4 + 3 + 2
    lane1 = 4 + 3
    assert model.lz_cost(page, 8) == lane0 + lane1 + 6 * 4


def test_four_lanes_see_longer_segments():
    # At 8 lanes each copy of the string sits in its own lane. At 4 lanes
    # both share lane 0 and the second copy is a hit inside one long run.
    page = page_with((200, b"BAAC"), (712, b"BAAC"))
    assert_clean_hashes(page[:1024])
    assert model.lz_cost(page, 8) == 2 * (1 + 3 + 4 + 3) + 6 * 4
    assert model.lz_cost(page, 4) == (1 + 3 + 4 + 3) + 3 * 4


# STALE TABLE ENTRY
def test_stale_entry_sequence():
    # A page with BAAC once in lane 0, a zero page, and a page of the same
    # parity with BAAC at the same place. Lane 0 costs a literal, a run, the
    # four literals and a run, the other lanes a literal and a run. A table
    # kept from two pages back would make the string a hit, 32 bytes.
    string_page = page_with((200, b"BAAC"))
    assert_clean_hashes(string_page[:512])
    lz = (1 + 3 + 4 + 3) + 7 * 4
    bdi = 32 + 40
    assert lz == 39 and bdi == 72
    selector = model.Selector(lanes=8)
    first = model.decode(selector.page(0x0A, string_page)[0])
    zero = model.decode(selector.page(0x0B, bytes(4096))[0])
    second = model.decode(selector.page(0x0C, string_page)[0])
    assert (first["format"], first["cost"], first["class"], first["slot"]) == (model.LZ, 39, 0, 0)
    assert (zero["format"], zero["cost"]) == (model.ZERO, 0)
    assert (second["format"], second["cost"], second["class"], second["slot"]) == (model.LZ, 39, 0, 1)
