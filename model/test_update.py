"""Buffer update rules, history load, resolve and the tile sequence of the model."""

import pytest

from timewarp_model import (DROPS_MAX, STATUS_DESC_DROPPED, STATUS_HALTED, STATUS_HIST_FRAMING,
                            STATUS_PIX_FRAMING, TILE_BEATS, Beat, Descriptor, FrameSet, RegisterFile,
                            Phase, TimewarpModel, apply_splat, blend, frame_set_writes, load_word,
                            make_color, pack_history, pack_pixel, phase_schedule, resolve, unpack_history)

RESET = FrameSet()
TOLERANCE = RESET.tolerance
OLD = make_color(400, 410, 420)
NEW = make_color(600, 200, 420)


# Table rows

def test_same_frame_nearer_splat_takes_the_pixel():
    assert apply_splat((OLD, 7, 1000, 0), NEW, 1001, RESET) == (NEW, 7, 1001, 0)


@pytest.mark.parametrize("depth", (999, 1000))
def test_same_frame_farther_or_equal_splat_is_discarded(depth):
    word = (OLD, 7, 1000, 0)
    assert apply_splat(word, NEW, depth, RESET) == word


def test_empty_history_is_replaced():
    assert apply_splat((OLD, 0, 1000, 5), NEW, 1000, RESET) == (NEW, 1, 1000, 0)


@pytest.mark.parametrize("offset", (TOLERANCE + 1, -(TOLERANCE + 1), 0x80_0000, -0x7F_0000))
def test_history_outside_tolerance_is_replaced_on_either_side(offset):
    depth = 0x80_0000
    assert apply_splat((OLD, 9, depth, 3), NEW, depth + offset, RESET) == (NEW, 1, depth + offset, 0)


@pytest.mark.parametrize("offset", (0, TOLERANCE, -TOLERANCE, 12))
@pytest.mark.parametrize("confidence", (1, 4, 14, 15))
def test_history_within_tolerance_is_blended(offset, confidence):
    depth = 0x80_0000
    result = apply_splat((OLD, confidence, depth, 63), NEW, depth + offset, RESET)
    expected_confidence = min(confidence + 1, 15)
    assert result == (blend(OLD, NEW, RESET.weights[confidence]), expected_confidence, depth + offset, 0)


def test_tolerance_and_weights_come_from_the_working_set():
    narrow = FrameSet(10, (0,) + (200,) * 15)
    assert apply_splat((OLD, 3, 500, 1), NEW, 511, narrow) == (NEW, 1, 511, 0)
    assert apply_splat((OLD, 3, 500, 1), NEW, 510, narrow) == (blend(OLD, NEW, 200), 4, 510, 0)


# Arrival order

def test_newer_splat_compares_with_the_blended_result():
    # history 400, confidence 4; A blends, B is nearer than A and takes the pixel
    frame_set = FrameSet(256, (255, 128, 85, 64, 64) + RESET.weights[5:])
    gray = make_color(400, 400, 400)
    word = (gray, 4, 5000, 1)
    word = apply_splat(word, make_color(600, 600, 600), 5000, frame_set)
    assert word == (make_color(450, 450, 450), 5, 5000, 0)
    word = apply_splat(word, make_color(800, 800, 800), 5016, frame_set)
    assert word == (make_color(800, 800, 800), 5, 5016, 0)


def test_removed_near_object_is_replaced_in_both_orders():
    hand = (make_color(1000, 900, 800), 15, 0xC0_0000, 1)
    wall = make_color(300, 300, 300)
    near = make_color(700, 100, 100)
    assert apply_splat(hand, wall, 0x10_0000, RESET) == (wall, 1, 0x10_0000, 0)

    # background first, then the near surface
    word = apply_splat((near, 5, 0x90_0000, 1), wall, 0x10_0000, RESET)
    assert apply_splat(word, near, 0x90_0000, RESET) == (near, 1, 0x90_0000, 0)

    # near surface first, then the background
    word = apply_splat((near, 5, 0x90_0000, 1), near, 0x90_0000, RESET)
    assert apply_splat(word, wall, 0x10_0000, RESET) == word == (near, 6, 0x90_0000, 0)


# History load and resolve

@pytest.mark.parametrize("age, loaded", ((0, 1), (1, 2), (60, 61), (61, 62)))
def test_history_load_raises_age(age, loaded):
    word = pack_history(make_color(1, 2, 3), 9, 0xABCDEF, age)
    assert load_word(word) == (make_color(1, 2, 3), 9, 0xABCDEF, loaded)


def test_history_word_layout():
    word = pack_history(make_color(1023, 0, 1), 15, 0xFF_FFFF, 63)
    assert word == (0x3F << 58) | (0xFF_FFFF << 34) | (15 << 30) | (1023 << 20) | 1
    assert unpack_history(word) == (make_color(1023, 0, 1), 15, 0xFF_FFFF, 63)


def test_resolve_marks_filled_pixels_and_frames_the_tile():
    words = [(make_color(k % 1024, 0, 0), k % 16, k, k % 3) for k in range(1024)]
    warp, history = resolve(words)
    assert len(warp) == len(history) == TILE_BEATS
    assert [beat.user for beat in warp].count(True) == 1 and warp[0].user
    assert warp[-1].last and not any(beat.last for beat in warp[:-1])
    first = warp[0].data
    assert first & 0xFFFF_FFFF == make_color(0, 0, 0)
    assert (first >> 32) == make_color(1, 0, 0) | (1 << 30)
    assert history[3].data >> 64 == pack_history(*words[7])
    assert all(beat.data >> 31 & 1 == 0 and beat.data >> 63 == 0 for beat in warp)


# Tile sequence and status

def tile_beats(descriptor, depth=0x1000, color=0):
    pixel = pack_pixel(color, depth)
    count = descriptor.beats
    return [Beat(pixel | (pixel << 64), k == 0, k == count - 1) for k in range(count)]


def history_stream(tiles, word=pack_history(0, 0, 0, 63)):
    return [Beat(word | (word << 64), k % TILE_BEATS == 0, k % TILE_BEATS == TILE_BEATS - 1)
            for k in range(tiles * TILE_BEATS)]


def descriptor(tile, last=False, width=32, height=32, **fields):
    values = dict(win_x=0, win_y=0, pose_x=0, pose_y=0, tx=0, ty=0)
    values.update(fields)
    return Descriptor(tile, last, width, height, **values)


def test_phase_schedule_of_a_frame_and_a_one_tile_frame():
    tiles = [descriptor(0), descriptor(1), descriptor(2, last=True), descriptor(0, last=True)]
    assert phase_schedule(tiles) == [Phase(load=0), Phase(0, None, 1), Phase(1, 0, 2), Phase(2, 1, None),
                                     Phase(resolve=2), Phase(load=3), Phase(3, None, None), Phase(resolve=3)]


def test_unexpected_tile_numbers_are_dropped_and_flagged():
    model = TimewarpModel()
    model.restart()
    taken = [descriptor(0), descriptor(1, last=True)]
    sequence = [descriptor(1), taken[0], descriptor(0), descriptor(7, last=True), taken[1]]
    pix = tile_beats(taken[0]) + tile_beats(taken[1])
    result = model.run(sequence, pix, history_stream(2))
    assert [tile.descriptor_index for tile in result.tiles] == [1, 4]
    assert model.core_status() == STATUS_DESC_DROPPED
    assert len(result.warp_beats) == 2 * TILE_BEATS


def test_expected_tile_number_follows_the_last_flag():
    model = TimewarpModel()
    model.restart()
    model.run([descriptor(0), descriptor(1)], tile_beats(descriptor(0)) * 2, history_stream(2))
    assert model.core_status() == 2
    model.run([descriptor(2, last=True)], tile_beats(descriptor(0)), history_stream(1))
    assert model.core_status() == 0


def test_window_width_bit_zero_is_ignored_and_empty_windows_take_no_beats():
    assert descriptor(0, width=35, height=33).beats == 17 * 33
    assert descriptor(0, width=0, height=40).beats == 0
    assert descriptor(0, width=40, height=0).beats == 0
    model = TimewarpModel()
    model.restart()
    result = model.run([descriptor(0, True, width=1, height=32)], [], history_stream(1))
    assert result.tiles[0].filled == 1024


def test_descriptor_bytes():
    item = descriptor(8191, last=True, width=62, height=63, win_x=-32768, win_y=32767, pose_x=-1, pose_y=2,
                      tx=-3, ty=4)
    data = item.to_bytes()
    assert data[:4] == bytes((0xFF, 0x9F, 62, 63))
    assert data[4:6] == bytes((0x00, 0x80)) and data[8:10] == bytes((0xFF, 0xFF))
    assert Descriptor.from_bytes(data) == item
    assert item.to_int() & 0xFF == 0xFF
    with pytest.raises(ValueError):
        descriptor(0, win_x=32768)


def test_splat_drops_saturate():
    model = TimewarpModel()
    model.restart()
    model.splat_drops = DROPS_MAX - 10
    outside = descriptor(0, True, win_x=40)
    model.run([outside], tile_beats(outside), history_stream(1))
    assert model.splat_drops == DROPS_MAX


def test_framing_errors_are_flagged_and_data_used_by_count():
    clean = TimewarpModel()
    clean.restart()
    tiles = [descriptor(0), descriptor(1, last=True)]
    pix = tile_beats(tiles[0], color=5) + tile_beats(tiles[1], color=9)
    expected = clean.run(tiles, pix, history_stream(2))

    model = TimewarpModel()
    model.restart()
    broken = list(pix)
    broken[TILE_BEATS] = broken[TILE_BEATS]._replace(user=False)
    history = history_stream(2)
    history[-1] = history[-1]._replace(last=False)
    result = model.run(tiles, broken, history)
    assert result.warp_beats == expected.warp_beats
    assert model.core_status() == STATUS_PIX_FRAMING | STATUS_HIST_FRAMING


def test_restart_discards_beats_until_tuser_and_clears_status():
    model = TimewarpModel()
    assert model.core_status() == STATUS_HALTED
    with pytest.raises(RuntimeError):
        model.run([], [], [])
    model.restart()
    model.splat_drops = 5
    model.restart()
    assert model.splat_drops == 5

    tile = descriptor(0, True)
    leftover = [Beat(pack_pixel(1, 0xFF_FFFF) * 3, False, k == 3) for k in range(4)]
    history = history_stream(1)
    result = model.run([tile], leftover + tile_beats(tile, color=3), history[200:] + history)
    assert result.pix_left == 0 and result.hist_left == 0
    assert model.core_status() == 0

    model.core_reset()
    assert model.core_status() == STATUS_HALTED and model.splat_drops == 0


def test_register_file():
    registers = RegisterFile()
    assert registers.read(0x00) == 0x5457_0200
    assert registers.read(0x03) == 0 and registers.read(0x01) == 0
    registers.write(0x08, 0xFFFF_FFFF)
    registers.write(0x1F, 0x1234)
    assert registers.read(0x08) == 0xFF_FFFF and registers.read(0x1F) == 0x34
    assert registers.committed == FrameSet()
    registers.write(0x01, 0x2)
    staged = registers.committed
    registers.write(0x10, 7)
    assert registers.committed == staged and staged.weights[15] == 0x34
    for address, data in frame_set_writes(FrameSet()):
        registers.write(address, data)
    assert registers.staging() == FrameSet()
