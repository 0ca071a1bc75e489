"""SoC model: window placement, history reader and the case comparison."""

import numpy as np
import pytest

from gen_cases import compare, throughput
from soc_model import (INVALID_HISTORY, Box, Pose, Scene, check_window, history_words, landing, render,
                       tile_window, window_span)
from timewarp_model import TILE, Descriptor


@pytest.mark.parametrize("pose", range(-200, 200, 7))
def test_exact_span_of_a_flat_tile_is_32(pose):
    first, last = window_span(pose, 0, 0)
    assert last - first + 1 == TILE
    hits = sorted((((column << 6) + pose + 32) >> 6) for column in range(first, last + 1))
    assert hits == list(range(TILE))


def test_window_widens_with_the_parallax_spread_and_sits_opposite_the_displacement():
    scene = Scene(2, 1, overscan=24, boxes=(Box(20, -30, 44, 60, 0xA0_0000, (500, 500, 500)),))
    rendered = render(scene, Pose())
    window, (low, high) = tile_window(rendered, scene.origin(0), 100, 0, 400, 0)
    assert low == 0x1000 and high == 0xA000
    win_x, win_y, width, height = window
    spread = ((400 * high) >> 16) - ((400 * low) >> 16)
    assert win_x < 0 and width % 2 == 0
    assert TILE + spread // 64 <= width <= TILE + spread // 64 + 3
    assert (win_y, height) == (0, TILE)


def test_floor_keeps_one_depth_per_row_and_widens_the_window_by_its_spread():
    floor = tuple((10_000 + 1_400 * (row + 8)) << 8 for row in range(TILE))
    scene = Scene(2, 2, overscan=24, floor=floor)
    rendered = render(scene, Pose(rot_x=300))
    assert (rendered.depths == rendered.depths[:, :1]).all()
    assert rendered.depths[24 + 33, 0] == floor[1] and rendered.depths[24 - 1, 0] == floor[31]
    window, (low, high) = tile_window(rendered, scene.origin(3), 200, 0, -120, 0)
    assert (low, high) == (floor[0] >> 8, floor[31] >> 8)
    assert window[2:] == (34, 32)


def test_window_check_rejects_a_window_that_misses_pixels():
    scene = Scene(2, 1, overscan=24, boxes=(Box(20, -30, 44, 60, 0xA0_0000, (500, 500, 500)),))
    rendered = render(scene, Pose())
    window, _ = tile_window(rendered, scene.origin(1), 100, 0, 400, 0)
    hits, _ = landing(rendered, scene.origin(1), 100, 0, 400, 0)
    check_window(rendered, scene.origin(1), window, hits)
    win_x, win_y, width, height = window
    with pytest.raises(ValueError, match="misses"):
        check_window(rendered, scene.origin(1), (win_x + 2, win_y, width - 2, height), hits)
    with pytest.raises(ValueError, match="leaves"):
        check_window(rendered, scene.origin(1), (win_x + 40, win_y, width, height), hits)


def test_history_reader_displaces_across_tiles():
    store = np.arange(32 * 64, dtype=np.uint64).reshape(32, 64)
    words = history_words(store, (32, 0), (3, -2))
    assert words[0] == store[2, 29]
    assert words[29 * 32 + 5] == store[31, 34]
    assert words[30 * 32 + 5] == INVALID_HISTORY
    assert history_words(store, (0, 0), (1, 0))[0] == INVALID_HISTORY
    assert history_words(None, (0, 0), (0, 0)) == [INVALID_HISTORY] * 1024


def test_throughput_of_plain_windows():
    # With 512 beats the side jobs set the pace, two tiles in 512 + 16 + 522.
    tiles = [Descriptor(k, k == 63, 32, 32, 0, 0, 0, 0, 0, 0) for k in range(64)]
    average, rate = throughput(tiles)
    assert average == pytest.approx(525, abs=0.5) and rate == pytest.approx(65536 / 34120)


def test_throughput_of_wide_windows():
    # With 544 beats the splats set the pace, 4 idle cycles at every swap.
    tiles = [Descriptor(k, k == 63, 34, 32, 0, 0, 0, 0, 0, 0) for k in range(64)]
    average, rate = throughput(tiles)
    assert average == pytest.approx(548, abs=0.5) and rate == pytest.approx(1.8407, abs=1e-4)


def test_compare_finds_changed_missing_and_extra_files(tmp_path):
    expected = tmp_path / "expected"
    actual = tmp_path / "actual"
    for folder in (expected, actual):
        (folder / "case").mkdir(parents=True)
        (folder / "case" / "counts.hex").write_text("// generated\n00000001\n")
    assert compare(expected, actual) == []
    (actual / "case" / "counts.hex").write_text("// generated\n00000002\n")
    (expected / "case" / "pix.hex").write_text("")
    (actual / "case" / "stale.hex").write_text("")
    assert compare(expected, actual) == ["case/pix.hex (missing)", "case/stale.hex (not generated)",
                                         "case/counts.hex"]
