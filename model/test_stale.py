"""Stale history: a word stored with age 63 loses its confidence."""

import pytest

from timewarp_model import (AGE_MAX, CONFIDENCE_MAX, DEPTH_MASK, TILE_BEATS, TILE_PIXELS, Beat, Descriptor,
                            FrameSet, TimewarpModel, apply_splat, blend, load_word, make_color, pack_history,
                            pack_pixel, pack_warped)

RESET = FrameSet()
OLD = make_color(400, 410, 420)
NEW = make_color(600, 200, 420)
DEPTH = 0x40_0000


# History load

@pytest.mark.parametrize("age", (62, 63))
@pytest.mark.parametrize("confidence", (1, 9, 15))
def test_stale_history_is_loaded_with_confidence_zero(age, confidence):
    word = pack_history(OLD, confidence, DEPTH, age)
    assert load_word(word) == (OLD, 0, DEPTH, AGE_MAX)


def test_confidence_is_cleared_from_arriving_age_62_on():
    for age in range(AGE_MAX + 1):
        for confidence in range(CONFIDENCE_MAX + 1):
            word = pack_history(OLD, confidence, DEPTH, age)
            kept = 0 if age >= 62 else confidence
            assert load_word(word) == (OLD, kept, DEPTH, min(age + 1, AGE_MAX)), (age, confidence)


def test_only_confidence_and_age_bits_change():
    confidence_and_age = (0xF << 30) | (0x3F << 58)
    white = make_color(1023, 1023, 1023)
    for age, confidence in ((61, 15), (62, 0), (63, 0)):
        word = pack_history(white, 15, DEPTH_MASK, age)
        loaded = load_word(word)
        assert pack_history(*loaded) & ~confidence_and_age == word & ~confidence_and_age
        assert loaded[1] == confidence


def test_word_from_outside_the_eye_is_unchanged():
    assert load_word(pack_history(0, 0, 0, 63)) == (0, 0, 0, 63)


# Splat on the loaded word

@pytest.mark.parametrize("offset", (0, 1, -RESET.tolerance))
def test_splat_replaces_stale_history_within_tolerance(offset):
    word = load_word(pack_history(OLD, 12, DEPTH, 62))
    assert apply_splat(word, NEW, DEPTH + offset, RESET) == (NEW, 1, DEPTH + offset, 0)


def test_splat_still_blends_into_history_of_age_61():
    word = load_word(pack_history(OLD, 12, DEPTH, 61))
    assert apply_splat(word, NEW, DEPTH, RESET) == (blend(OLD, NEW, RESET.weights[12]), 13, DEPTH, 0)


# Whole tile

def history_beats(word):
    return [Beat(word | (word << 64), k == 0, k == TILE_BEATS - 1) for k in range(TILE_BEATS)]


def run_tile(age, width):
    model = TimewarpModel()
    model.restart()
    tile = Descriptor(0, True, width, 32, 0, 0, 0, 0, 0, 0)
    pixel = pack_pixel(NEW, DEPTH)
    pix = [Beat(pixel | (pixel << 64), k == 0, k == tile.beats - 1) for k in range(tile.beats)]
    return model.run([tile], pix, history_beats(pack_history(OLD, 12, DEPTH, age)))


def words_of(beats):
    return [beat.data >> (64 * half) & ((1 << 64) - 1) for beat in beats for half in range(2)]


def test_unsplatted_stale_history_fills_and_goes_out_with_confidence_zero():
    result = run_tile(62, 0)
    assert words_of(result.hist_beats) == [pack_history(OLD, 0, DEPTH, AGE_MAX)] * TILE_PIXELS
    warped = pack_warped(OLD, True)
    assert [beat.data for beat in result.warp_beats] == [warped | (warped << 32)] * TILE_BEATS


@pytest.mark.parametrize("age, expected", ((61, (blend(OLD, NEW, RESET.weights[12]), 13, DEPTH, 0)),
                                           (62, (NEW, 1, DEPTH, 0)),
                                           (63, (NEW, 1, DEPTH, 0))))
def test_flat_tile_on_history_either_side_of_the_limit(age, expected):
    result = run_tile(age, 32)
    assert words_of(result.hist_beats) == [pack_history(*expected)] * TILE_PIXELS
