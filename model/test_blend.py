"""Blend arithmetic: a static input is reached exactly at every weight."""

import pytest

from timewarp_model import CHANNEL_MAX, blend, blend_channel, make_color

CORNERS = (0, 1, 2, 7, 8, 9, 127, 128, 511, 512, 513, 895, 1015, 1016, 1021, 1022, 1023)


def blend_without_minimum_step(history, source, weight):
    product = weight * (source - history)
    step = (abs(product) + 128) >> 8
    return min(max(history + (step if product >= 0 else -step), 0), CHANNEL_MAX)


def settle(function, history, source, weight, limit=4096):
    """Apply a static input until the history stops moving and return it."""
    for _ in range(limit):
        result = function(history, source, weight)
        low, high = sorted((history, source))
        if not low <= result <= high:
            raise AssertionError(f"w={weight}: {history} -> {result} leaves [{low}, {high}]")
        if result == history:
            return history
        history = result
    raise AssertionError(f"w={weight}: no fixed point after {limit} steps")


def check_settles(function, weight):
    for history in CORNERS:
        for source in CORNERS:
            final = settle(function, history, source, weight)
            assert final == source, f"w={weight}: {history} stops at {final}, input {source}"


@pytest.mark.parametrize("weight", range(1, 256))
def test_static_input_settles_exactly(weight):
    check_settles(blend_channel, weight)


@pytest.mark.parametrize("weight", range(0, 256))
def test_no_dead_band(weight):
    history = 512
    for diff in range(-512, 512):
        step = blend_channel(history, history + diff, weight) - history
        if diff:
            assert step != 0, f"w={weight}, diff={diff}"
            assert abs(step) <= abs(diff) and (step > 0) == (diff > 0)
        else:
            assert step == 0


@pytest.mark.parametrize("weight", (0, 1, 2, 16, 51, 127, 128, 129, 254, 255))
def test_result_between_history_and_source(weight):
    for history in CORNERS:
        for source in range(CHANNEL_MAX + 1):
            result = blend_channel(history, source, weight)
            assert min(history, source) <= result <= max(history, source)


def test_rounding_is_half_away_from_zero():
    # w * diff = +-128 is exactly half an LSB of the step
    assert blend_channel(100, 101, 128) == 101
    assert blend_channel(101, 100, 128) == 100
    assert blend_channel(0, 3, 128) == 2
    assert blend_channel(3, 0, 128) == 1
    assert blend_channel(400, 600, 64) == 450


def test_dead_band_without_minimum_step():
    # the settling check must catch a blend that stops short of its input
    assert settle(blend_without_minimum_step, 0, 7, 16) == 0
    stuck = [(weight, history, source)
             for weight in range(1, 256) for history in CORNERS for source in CORNERS
             if settle(blend_without_minimum_step, history, source, weight) != source]
    assert len(stuck) > 1000
    with pytest.raises(AssertionError, match="stops at"):
        check_settles(blend_without_minimum_step, 16)


def test_channels_blend_alone():
    history = make_color(0, 1023, 500)
    source = make_color(1023, 0, 500)
    assert blend(history, source, 128) == make_color(512, 511, 500)
