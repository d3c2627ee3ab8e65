# Reference model tests

import json
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import make_golden  # noqa: E402
import tce_model as model  # noqa: E402


def number(value):
    return int(value, 0) if isinstance(value, str) else value


def hex_bytes(text):
    return bytes.fromhex(text.replace(" ", ""))


def descriptor(fields):
    return model.Descriptor(**{name: number(value) for name, value in fields.items()})


def l2_function(spec):
    patterns = {"low_byte": model.low_byte_l2, "golden": model.golden_l2}
    base = patterns[spec["pattern"]]
    sectors = {number(address): hex_bytes(text) for address, text in spec.get("sectors", {}).items()}
    return lambda address: sectors.get(address) or base(address)


def walk_cases():
    return sorted(path for path in CASES.glob("model_*.json") if "descriptors" in json.loads(path.read_text()))


def check_port(expected, beat, where):
    if expected is None:
        return
    if expected == "idle" or "idle" in expected:
        assert (beat.valid, beat.strb, beat.row, beat.data) == (0, 0, 0, bytes(32)), \
            f"{where}: expected no valid bank, got {beat}"
        if expected != "idle":
            assert beat.group == expected["group"], f"{where}: group {beat.group}"
        return
    assert beat.valid == number(expected["valid"]), f"{where}: valid {beat.valid:#04x}"
    assert beat.group == expected["group"], f"{where}: group {beat.group}"
    assert beat.row == expected["row"], f"{where}: row {beat.row}"
    assert beat.strb == number(expected["strb"]), f"{where}: strb {beat.strb:#010x}"
    if expected["data"] is None:
        assert beat.data is None, f"{where}: data should be unknown"
    else:
        assert beat.data == hex_bytes(expected["data"]), f"{where}: data {beat.data.hex()}"


@pytest.mark.parametrize("leave", ["early", "late"])
@pytest.mark.parametrize("path", walk_cases(), ids=lambda path: path.stem)
def test_case(path, leave):
    case = json.loads(path.read_text())
    descriptors = [descriptor(fields) for fields in case["descriptors"]]
    result = model.run(descriptors, l2_function(case["l2"]), case.get("errors", ()), leave)

    # Compare the read order
    reads = [["meta" if entry.sector.metadata else "value", entry.sector.index, entry.sector.address]
             for entry in result.sectors]
    expected_reads = [[kind, index, number(address)] for kind, index, address in case["reads"]]
    assert reads == expected_reads

    # Compare the beats that the case lists
    for position, ports in case.get("beats", {}).items():
        for port, expected in enumerate(ports):
            check_port(expected, result.beats[int(position)][port], f"sector {position} port {port}")

    # Compare the beat words
    for key, text in case.get("words", {}).items():
        position, port = (int(part) for part in key.split("."))
        assert f"{result.beats[position][port].word():077x}" == text

    # Compare commits, completions and what the barriers hold at the end
    assert [list(entry.commit) for entry in result.sectors] == \
        [[bar, count, bool(error)] for bar, count, error in case["commits"]]
    assert [list(entry) for entry in result.completions] == case["completions"]
    for bar, state in case.get("barriers", {}).items():
        barrier = result.barriers.barriers[int(bar)]
        assert (barrier.expected, barrier.committed, barrier.armed) == \
            (state["expected"], state["committed"], state["armed"])


def test_descriptor_word():
    case = json.loads((CASES / "model_descriptor_word.json").read_text())
    desc = descriptor(case["descriptor"])
    assert f"{desc.word():032x}" == case["word"]
    assert model.Descriptor.from_word(desc.word()) == desc


def test_descriptor_field_range():
    with pytest.raises(model.ModelError):
        model.Descriptor(src=1 << 34, meta=0, length=0, mode=0, fmt=0, swz=0, row=0, meta_row=0, bar=0, bar_last=0)


def random_descriptor(rng):
    mode = rng.choice([0, 1, 2, 3])
    sectors = rng.choice([1, 2, 3, 5, 8, 9, 17])
    return model.Descriptor(
        src=rng.randrange(1 << 34), meta=rng.randrange(1 << 34),
        length=64 * (sectors - 1) + rng.randrange(64), mode=mode, fmt=rng.randrange(2),
        swz=rng.randrange(4), row=rng.randrange(1024), meta_row=rng.randrange(1024),
        bar=rng.randrange(4), bar_last=rng.randrange(2))


def random_descriptors(seed, count=12):
    rng = random.Random(seed)
    descriptors = [random_descriptor(rng) for _ in range(count)]
    # Close every barrier so that each use completes
    closing = [model.Descriptor(src=0, meta=0, length=0, mode=0, fmt=0, swz=0, row=0, meta_row=0,
                                bar=bar, bar_last=1) for bar in range(4)]
    return descriptors + closing


@pytest.mark.parametrize("seed", range(20))
def test_random_tiles(seed):
    descriptors = random_descriptors(seed)
    errors = set(random.Random(seed + 100).sample(range(60), 3))
    early = model.run(descriptors, model.golden_l2, errors, "early")
    late = model.run(descriptors, model.golden_l2, errors, "late")

    # Check that leave order does not change any result
    assert early.completions == late.completions
    assert early.beats == late.beats

    # Check bank disjointness and one group per port
    for beats in early.beats:
        assert model.banks_disjoint(beats)

    # Check that every descriptor commits its byte count
    committed = {}
    for entry in early.sectors:
        committed[id(entry.sector.descriptor)] = committed.get(id(entry.sector.descriptor), 0) + entry.commit[1]
    for desc in descriptors:
        assert committed[id(desc)] == desc.byte_count

    # Check that the closing descriptors leave every barrier idle
    for barrier in early.barriers.barriers:
        assert barrier == model.Barrier()


def test_golden_files_current():
    for name, lines in make_golden.golden_lines().items():
        path = CASES / name
        assert path.read_text().splitlines() == lines, f"{name} is stale: rerun model/make_golden.py"


def test_golden_completion_order():
    early = model.run(make_golden.DESCRIPTORS, model.golden_l2, leave="early")
    late = model.run(make_golden.DESCRIPTORS, model.golden_l2, leave="late")
    assert early.completions == late.completions
    assert len(early.completions) == sum(desc.bar_last for desc in make_golden.DESCRIPTORS)


def test_golden_coverage():
    descriptors = make_golden.DESCRIPTORS
    assert {desc.mode for desc in descriptors} == {0, 1, 2, 3}
    assert {desc.fmt for desc in descriptors if desc.mode in (1, 2)} == {0, 1}
    assert {desc.swz for desc in descriptors} == {0, 1, 2, 3}
    assert any(desc.walk_mode == 0 and desc.length & 0x3F != 0x3F for desc in descriptors)
    assert any(desc.walk_mode != 0 and desc.value_sectors % desc.group_sectors for desc in descriptors)
    assert sum(len(model.walk(desc)) for desc in descriptors) < 600

    # Check the address and row wraps of value and metadata sectors
    def wraps(desc, metadata, value):
        sequence = [value(sector) for sector in model.walk(desc) if sector.metadata == metadata]
        return any(later < earlier for earlier, later in zip(sequence, sequence[1:]))

    for metadata in (False, True):
        assert any(wraps(desc, metadata, lambda sector: sector.address) for desc in descriptors)
        assert any(wraps(desc, metadata, lambda sector: sector.row) for desc in descriptors)

    # Check that one barrier covers several descriptors and is used twice
    bars = [desc.bar for desc in descriptors]
    assert max(bars.count(bar) for bar in bars) >= 3
    assert any(sum(desc.bar_last for desc in descriptors if desc.bar == bar) > 1 for bar in bars)
