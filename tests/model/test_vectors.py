import filecmp
import os

import pytest

import format_selector as model
import gen_vectors

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "cases")


def load(name, filename):
    with open(os.path.join(CASES, name, filename)) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == gen_vectors.HEADER
    values = [line for line in lines if not line.startswith("//")]
    count = int(values[0], 16)
    assert len(values) == count + 1
    return values[1:]


def stimulus(name):
    transfers = []
    for text in load(name, "stimulus.hex"):
        assert len(text) == 133
        value = int(text, 16)
        assert value >> 530 == 0
        transfers.append((value >> 528, value >> 512 & 0xFFFF, value & ((1 << 512) - 1)))
    return transfers


def expected(name):
    lines = load(name, "expected.hex")
    assert all(len(text) == 32 for text in lines)
    return [int(text, 16) for text in lines]


def replay(transfers):
    selector = model.Selector(lanes=gen_vectors.LANES)
    outputs = []
    pages = []
    lines = []
    for transfer in transfers:
        if transfer[0] == model.PAGE_BEAT:
            lines.append(transfer[2].to_bytes(64, "little"))
            if len(lines) == 64:
                pages.append(b"".join(lines))
                lines = []
        outputs += selector.ingress(*transfer)
    assert not lines
    return outputs, pages


@pytest.mark.parametrize("name", gen_vectors.SETS)
def test_committed_vectors_are_current(name, tmp_path):
    gen_vectors.generate(str(tmp_path), [name])
    for filename in ("stimulus.hex", "expected.hex"):
        assert filecmp.cmp(tmp_path / name / filename, os.path.join(CASES, name, filename), shallow=False)


@pytest.mark.parametrize("name", gen_vectors.SETS)
def test_expected_follows_from_stimulus(name):
    outputs, pages = replay(stimulus(name))
    assert outputs == expected(name)
    assert len(pages) < 60


def test_workload_set():
    transfers = stimulus("workload")
    outputs, pages = replay(transfers)
    assert len(pages) >= 40
    assert {kind for kind, _, _ in transfers} == {model.PAGE_BEAT}
    formats = {model.decode(word)["format"] for word in outputs}
    assert formats == {model.ZERO, model.SAME, model.BDI, model.LZ, model.UNCOMPRESSED}


def test_formats_set_covers_every_format_and_line_code():
    outputs, pages = replay(stimulus("formats"))
    descriptors = [model.decode(word) for word in outputs]
    assert {d["format"] for d in descriptors} == {model.ZERO, model.SAME, model.BDI, model.LZ, model.UNCOMPRESSED}
    assert {d["class"] for d in descriptors if d["format"] == model.BDI} == {0, 1, 2, 3}
    assert {d["class"] for d in descriptors if d["format"] == model.LZ} == {0, 1, 2, 3}
    assert {512, 514, 1024, 1026, 2048, 2050, 3072, 3074} <= {d["cost"] for d in descriptors}
    codes = {model.line_code(page[i:i + 64]) for page in pages for i in range(0, 4096, 64)}
    assert codes == set(range(9))
    ties = [page for page in pages if model.bdi_cost(page) == model.lz_cost(page, 8)]
    assert ties


def test_random_set_covers_configuration_and_fallback():
    transfers = stimulus("random")
    outputs, pages = replay(transfers)
    words = [model.decode(word) for word in outputs]
    replies = [word for word in words if word["reply"]]
    descriptors = [word for word in words if not word["reply"]]
    assert {kind for kind, _, _ in transfers} == {0, 1, 2, 3}
    assert {(r["address"], r["write"]) for r in replies if not r["error"]} >= {
        (address, 0) for address in range(12) if address != 3} | {(address, 1) for address in range(4, 8)}
    assert {(r["address"], r["write"]) for r in replies if r["error"]} >= {(3, 0), (12, 0), (0, 1), (8, 1)}
    requested = [model.estimate(page, 8) for page in pages]
    fallbacks = [d for d, e in zip(descriptors, requested) if d["format"] in (model.BDI, model.LZ)
                 and d["class"] > e.size_class]
    full = [d for d, e in zip(descriptors, requested) if d["format"] == model.UNCOMPRESSED
            and e.format != model.UNCOMPRESSED]
    assert fallbacks and full


def test_random_set_holds_the_stale_hash_sequence():
    _, pages = replay(stimulus("random"))
    string = gen_vectors.stale_hash_string()
    page = gen_vectors.stale_hash_page(string, 200)
    zero = bytes(4096)
    assert any(pages[i:i + 3] == [page, zero, page] for i in range(len(pages) - 2))
