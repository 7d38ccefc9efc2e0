import hashlib
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

from ganges_model import (BLOCK, MODE_16X8, MODE_DUAL, MODE_FIELD, Config, derive_opposite, estimate_field,
                          estimate_macroblock, inside, pack, positions_read, predict, search_partition, unpack)
from pictures import texture


def textured(seed, config):
    rng = np.random.default_rng(seed)
    return texture(rng, BLOCK * config.height, BLOCK * config.width, 40)


def planted(reference, other, vector, config):
    cur = other.copy()
    for mby in range(config.height):
        for mbx in range(config.width):
            x0 = BLOCK * mbx
            y0 = BLOCK * mby
            if inside(*vector, x0, y0, config):
                cur[y0:y0 + BLOCK, x0:x0 + BLOCK] = predict(reference, x0, y0, *vector)
    return cur


# WHOLE-PEL

def test_zero_motion_gives_zero_word():
    config = Config(width=3, height=2)
    field_a = textured(1, config)
    field_b = textured(2, config)
    words = estimate_field(field_a, field_a, field_b, config)
    assert words == [0] * 6


def test_known_shift_is_found_in_field_b():
    config = Config(width=4, height=2)
    field_a = textured(3, config)
    field_b = textured(4, config)
    cur = planted(field_b, textured(5, config), (6, -4), config)
    words = estimate_field(cur, field_a, field_b, config)
    results = [unpack(word) for word in words]

    # lower row but its last macroblock, where the block fits
    for result in results[4:7]:
        assert result["mode"] == MODE_FIELD
        assert result["select0"] == 1
        assert result["vector0"] == (6, -4)
        assert result["cost"] == 0


# HALF-PEL

@pytest.mark.parametrize("vector", [(5, 2), (4, 3), (-7, -9)])
def test_planted_half_pel_shift(vector):
    config = Config(width=3, height=3)
    field_a = textured(6, config)
    field_b = textured(7, config)
    cur = planted(field_a, textured(8, config), vector, config)
    x0, y0 = BLOCK, BLOCK
    assert inside(*vector, x0, y0, config)
    result = unpack(estimate_macroblock(cur[y0:y0 + BLOCK, x0:x0 + BLOCK], field_a, field_b, 1, 1, config))
    assert result["select0"] == 0
    assert result["vector0"] == vector
    assert result["cost"] == 0


def test_half_pel_rounding():
    picture = np.array([[0, 1], [1, 1]] * 1, dtype=np.uint8)
    picture = np.tile(picture, (9, 9))
    assert predict(picture, 0, 0, 1, 0)[0, 0] == 1
    assert predict(picture, 0, 0, 0, 1)[0, 0] == 1
    assert predict(picture, 0, 0, 1, 1)[0, 0] == 1
    assert predict(picture, 0, 0, 1, 1)[0, 1] == 1


def test_range_masks_the_half_pel_past_the_end():
    config = Config(width=3, height=2)
    field_a = textured(9, config)
    end = 4 * config.columns - 2
    cur = predict(field_a, 0, 0, end + 1, 0)
    lanes = search_partition(1, cur, field_a, 0, 0, config)
    assert lanes[0].valid
    assert lanes[0].vx == end


def test_left_partition_is_empty_at_the_left_edge():
    config = Config(width=3, height=2)
    field_a = textured(10, config)
    lanes = search_partition(0, field_a[:BLOCK, :BLOCK].astype(np.int32), field_a, 0, 0, config)
    assert not any(lane.valid for lane in lanes)


# TIES

def flat_results(tie_rule):
    config = Config(width=2, height=2, tie_rule=tie_rule)
    flat = np.full((32, 32), 90, dtype=np.uint8)
    return [unpack(word) for word in estimate_field(flat, flat, flat, config)]


def test_tie_keeps_first_candidate():
    # partition 0, group 0, dy = -16, first column inside the field (dx = -16)
    result = flat_results("first")[3]
    assert result["mode"] == MODE_FIELD
    assert result["select0"] == 0
    assert result["vector0"] == (-32, -32)


def test_tie_small_vector_prefers_shortest():
    result = flat_results("small_vector")[3]
    assert result["select0"] == 0
    assert result["vector0"] == (-1, 0)


# DUAL-PRIME

@pytest.mark.parametrize("mv, second_bottom, expected", [
    ((5, 3), 1, (3, 3)),
    ((-5, -3), 0, (-3, -3)),
    ((0, 0), 1, (0, 1)),
    ((4, -4), 0, (2, -3)),
    ((-1, 1), 1, (-1, 2)),
])
def test_dual_prime_derivation(mv, second_bottom, expected):
    assert derive_opposite(*mv, second_bottom) == expected


def test_planted_dual_prime_wins():
    config = Config(width=3, height=2, second_bottom=1)
    rng = np.random.default_rng(11)
    field_b = textured(12, config)
    field_a = textured(13, config)
    x0, y0 = BLOCK, 0
    mv = (-6, 8)
    ax, ay = derive_opposite(*mv, 1)
    assert (ax, ay) == (-3, 5)

    # field A region at (ax + 1, ay - 1) = (-2, 4) is field B's block with noise
    same = predict(field_b, x0, y0, *mv)
    signs = rng.integers(0, 2, (BLOCK, BLOCK)) * 2 - 1
    field_a[y0 + 2:y0 + 18, x0 - 1:x0 + 15] = np.clip(same + 8 * signs, 0, 255)
    cur = (same + predict(field_a, x0, y0, -2, 4) + 1) >> 1

    result = unpack(estimate_macroblock(cur, field_a, field_b, 1, 0, config))
    assert result["mode"] == MODE_DUAL
    assert result["vector0"] == mv
    assert result["vector1"] == (-2, 4)
    assert result["differential"] == (1, -1)
    assert result["cost"] == 0


# MODE DECISION

def test_split_motion_picks_16x8():
    config = Config(width=3, height=2)
    field_a = textured(14, config)
    field_b = textured(15, config)
    x0, y0 = BLOCK, 0
    cur = predict(field_a, x0, y0, 4, 7).copy()
    cur[8:] = predict(field_b, x0, y0, -9, 2)[8:]
    result = unpack(estimate_macroblock(cur, field_a, field_b, 1, 0, config))
    assert result["mode"] == MODE_16X8
    assert (result["select0"], result["vector0"]) == (0, (4, 7))
    assert (result["select1"], result["vector1"]) == (1, (-9, 2))
    assert result["cost"] == 0


@pytest.mark.parametrize("bias, mode, cost", [(0, MODE_16X8, 0), (9, MODE_16X8, 9), (10, MODE_FIELD, 10)])
def test_bias_16x8_and_mode_tie(bias, mode, cost):
    # Flat field A with one marker that only the lower half can match, at
    # vector (8, 4), where a brighter pixel spoils the upper half. The best
    # single vector misses the marker (cost 10), 16x8 costs the bias alone.
    config = Config(width=3, height=2, bias_16x8=bias)
    field_a = np.full((32, 48), 100, dtype=np.uint8)
    field_a[13, 25] = 110
    field_a[5, 25] = 160
    field_b = np.zeros((32, 48), dtype=np.uint8)
    cur = np.full((BLOCK, BLOCK), 100, dtype=np.int32)
    cur[11, 5] = 110
    result = unpack(estimate_macroblock(cur, field_a, field_b, 1, 0, config))
    assert result["mode"] == mode
    assert result["cost"] == cost
    if mode == MODE_16X8:
        assert (result["select1"], result["vector1"]) == (0, (8, 4))


# RESULT WORD

def test_result_word_layout():
    word = pack(2, 1, (-3, 5), 0, (7, -8), (-1, 1), 1234)
    assert word == 0xBF4283F8D00004D2


# COMMITTED CASES

# BANK READS

@pytest.mark.parametrize("width, height", [(1, 1), (2, 3), (3, 2), (9, 2), (120, 34)])
def test_positions_read_follow_the_field_rule(width, height):
    config = Config(width=width, height=height)
    columns = config.columns
    for mby in range(height):
        for mbx in range(width):
            x0 = BLOCK * mbx
            y0 = BLOCK * mby
            for partition in range(4):
                base = -2 * columns if partition % 2 == 0 else 0
                count = 0
                for group in range(2):
                    for dy in range(-16, 17):
                        dxs = [base + group * columns + column for column in range(columns)]
                        if any(inside(2 * dx, 2 * dy, x0, y0, config) for dx in dxs):
                            count += 1
                assert positions_read(partition, mbx, mby, config) == count


CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] in ("// generated by model/gen_cases.py", "// generated by model/gen_eco_ties.py")
    return [int(line, 16) for line in lines[1:]]


def read_fields(path, count, lines, pixels):
    values = np.array(read_hex(path), dtype=np.uint8)
    assert values.size == count * lines * pixels
    return values.reshape(count, lines, pixels)


# Cases too large to keep: tests/cases holds their generator's settings and
# the checksum of every file that it writes.
WRITTEN_CASES = {"field_1080i": "gen_field_1080i.py"}


def check_written_case(folder, generator, out):
    subprocess.run([sys.executable, str(Path(__file__).resolve().parent / generator),
                    "--settings", str(folder / "settings.json"), "--out", str(out)], check=True)
    sums = {}
    for line in (folder / "SHA256SUMS").read_text().splitlines():
        digest, file_name = line.split()
        sums[file_name] = digest
    assert sorted(path.name for path in out.iterdir()) == sorted(sums)
    for file_name, digest in sums.items():
        assert hashlib.sha256((out / file_name).read_bytes()).hexdigest() == digest, file_name


@pytest.mark.parametrize("name", sorted(path.name for path in CASES_DIRECTORY.iterdir()))
def test_case_files_match_model(name, tmp_path):
    folder = CASES_DIRECTORY / name
    if name in WRITTEN_CASES:
        check_written_case(folder, WRITTEN_CASES[name], tmp_path / name)
        return
    width, height, second_bottom, bias_16x8, bias_dp, frames, columns = read_hex(folder / "params.hex")[:7]
    lines = BLOCK * height
    pixels = BLOCK * width
    first = read_fields(folder / "first.hex", frames, lines, pixels)
    second = read_fields(folder / "second.hex", frames + 1, lines, pixels)
    for tie_rule, file_name in (("first", "expect.hex"), ("small_vector", "expect_small.hex")):
        config = Config(width, height, second_bottom, bias_16x8, bias_dp, columns, tie_rule)
        words = []
        for frame in range(frames):
            words += estimate_field(second[frame + 1], first[frame], second[frame], config)
        assert read_hex(folder / file_name) == words
