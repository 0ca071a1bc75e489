"""Warp arithmetic: parallax floor, round half up, exact sums and lanes."""

import pytest

from timewarp_model import (TILE_BEATS, Beat, Descriptor, TimewarpModel, destination, pack_history,
                            pack_pixel, parallax)


def descriptor(**fields):
    values = dict(tile=0, last=True, win_w=32, win_h=32, win_x=0, win_y=0, pose_x=0, pose_y=0, tx=0, ty=0)
    values.update(fields)
    return Descriptor(**values)


@pytest.mark.parametrize("pose, column", ((31, 5), (32, 6), (95, 6), (96, 7), (-32, 5), (-33, 4), (-96, 4),
                                          (-97, 3)))
def test_position_rounds_half_up(pose, column):
    assert destination(descriptor(pose_x=pose), 5, 0, 0) == (column, 0)
    assert destination(descriptor(pose_y=pose), 0, 5, 0) == (0, column)


def test_negative_positions_round_toward_plus_infinity_at_half():
    assert destination(descriptor(win_x=-1, pose_x=32), 0, 0, 0)[0] == 0
    assert destination(descriptor(win_x=-1, pose_x=31), 0, 0, 0)[0] == -1


@pytest.mark.parametrize("translation, d16, expected", ((-1, 1, -1), (1, 1, 0), (-1, 0, 0), (-3, 0x5555, -1),
                                                         (-32768, 0xFFFF, -32768), (32767, 0xFFFF, 32766),
                                                         (-2048, 2048 * 3, -192), (-2048, 2048 * 3 + 1, -193)))
def test_parallax_is_floored(translation, d16, expected):
    assert parallax(translation, d16) == expected


def test_parallax_uses_the_top_16_depth_bits():
    item = descriptor(tx=1024)
    assert destination(item, 0, 0, 0x10_00FF) == destination(item, 0, 0, 0x10_0000) == (1, 0)
    assert destination(item, 0, 0, 0x0F_FFFF) == (1, 0)
    assert destination(item, 0, 0, 0x07_FFFF) == (0, 0)


def test_sums_are_exact():
    item = descriptor(win_x=512, pose_x=-32768, win_y=-300, pose_y=19200)
    assert destination(item, 7, 3, 0) == (7, 3)
    assert destination(descriptor(win_x=32767, pose_x=32767), 0, 0, 0) == (32767 + 512, 0)


def test_lanes_and_drops():
    item = descriptor(win_w=4, win_h=2, win_x=30, tx=-64)
    pixels = [pack_pixel(k + 1, 0) for k in range(8)]
    beats = [Beat(pixels[2 * k] | (pixels[2 * k + 1] << 64), k == 0, k == 3) for k in range(4)]
    word = pack_history(0, 0, 0, 63)
    history = [Beat(word | (word << 64), k == 0, k == TILE_BEATS - 1) for k in range(TILE_BEATS)]
    model = TimewarpModel()
    model.restart()
    result = model.run([item], beats, history)
    words = result.tiles[0].words

    # columns 30 and 31 land, 32 and 33 are dropped; lane 1 carries the odd columns
    assert [words[30][0], words[31][0], words[62][0], words[63][0]] == [1, 2, 5, 6]
    assert model.splat_drops == 4
