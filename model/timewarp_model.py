"""Reference model of the timewarp engine, bit-exact at the ports, without cycle timing."""

from dataclasses import dataclass, field
from typing import NamedTuple

TILE = 32
TILE_PIXELS = TILE * TILE
TILE_BEATS = TILE_PIXELS // 2

COLOR_MASK = (1 << 30) - 1
DEPTH_MASK = (1 << 24) - 1
CHANNEL_MAX = 1023
CONFIDENCE_MAX = 15
AGE_MAX = 63
DROPS_MAX = 0xFFFF

RESET_TOLERANCE = 0x01_0000
RESET_WEIGHTS = (255, 128, 85, 64, 51, 43, 37, 32, 28, 26, 23, 21, 20, 18, 17, 16)

# register map
ADDR_ID = 0x00
ADDR_CONTROL = 0x01
ADDR_STATUS = 0x02
ADDR_CORE_STATUS = 0x04
ADDR_SPLAT_DROPS = 0x05
ADDR_TOLERANCE = 0x08
ADDR_WEIGHT = 0x10
ID_VALUE = 0x5457_0200
CONTROL_RESTART = 1 << 0
CONTROL_COMMIT = 1 << 1

# CORE_STATUS fields
STATUS_HALTED = 1 << 16
STATUS_DESC_DROPPED = 1 << 17
STATUS_PIX_FRAMING = 1 << 18
STATUS_HIST_FRAMING = 1 << 19


class Beat(NamedTuple):
    data: int
    user: bool = False
    last: bool = False


@dataclass(frozen=True)
class FrameSet:
    tolerance: int = RESET_TOLERANCE
    weights: tuple = RESET_WEIGHTS


# Field packing

def make_color(red, green, blue):
    return (red << 20) | (green << 10) | blue


def color_channels(color):
    return (color >> 20) & CHANNEL_MAX, (color >> 10) & CHANNEL_MAX, color & CHANNEL_MAX


def pack_pixel(color, depth, spare=0):
    return (color & COLOR_MASK) | ((depth & DEPTH_MASK) << 30) | ((spare & 0x3FF) << 54)


def unpack_pixel(word):
    return word & COLOR_MASK, (word >> 30) & DEPTH_MASK


def pack_history(color, confidence, depth, age):
    assert 0 <= confidence <= CONFIDENCE_MAX and 0 <= depth <= DEPTH_MASK and 0 <= age <= AGE_MAX
    return (color & COLOR_MASK) | (confidence << 30) | (depth << 34) | (age << 58)


def unpack_history(word):
    return (word & COLOR_MASK, (word >> 30) & 0xF, (word >> 34) & DEPTH_MASK, (word >> 58) & 0x3F)


def pack_warped(color, filled):
    return (color & COLOR_MASK) | (int(filled) << 30)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


@dataclass(frozen=True)
class Descriptor:
    tile: int
    last: bool
    win_w: int
    win_h: int
    win_x: int
    win_y: int
    pose_x: int
    pose_y: int
    tx: int
    ty: int

    def __post_init__(self):
        if not 0 <= self.tile < 1 << 13:
            raise ValueError(f"tile number {self.tile} does not fit 13 bits")
        if not (0 <= self.win_w < 64 and 0 <= self.win_h < 64):
            raise ValueError(f"window {self.win_w} x {self.win_h} does not fit 6 bits")
        for name in ("win_x", "win_y", "pose_x", "pose_y", "tx", "ty"):
            if not -0x8000 <= getattr(self, name) < 0x8000:
                raise ValueError(f"{name} = {getattr(self, name)} does not fit 16 bits")

    @property
    def width(self):
        return self.win_w & 0x3E

    @property
    def height(self):
        return self.win_h

    @property
    def beats(self):
        return self.width // 2 * self.height

    def to_bytes(self):
        head = self.tile | (int(self.last) << 15)
        fields = (head, self.win_w | (self.win_h << 8), self.win_x, self.win_y,
                  self.pose_x, self.pose_y, self.tx, self.ty)
        return b"".join((value & 0xFFFF).to_bytes(2, "little") for value in fields)

    def to_int(self):
        return int.from_bytes(self.to_bytes(), "little")

    @classmethod
    def from_bytes(cls, data):
        words = [int.from_bytes(data[2 * k:2 * k + 2], "little") for k in range(8)]
        return cls(tile=words[0] & 0x1FFF, last=bool(words[0] >> 15),
                   win_w=words[1] & 0x3F, win_h=(words[1] >> 8) & 0x3F,
                   win_x=signed16(words[2]), win_y=signed16(words[3]),
                   pose_x=signed16(words[4]), pose_y=signed16(words[5]),
                   tx=signed16(words[6]), ty=signed16(words[7]))


# Warp arithmetic

def parallax(translation, d16):
    return (translation * d16) >> 16


def destination(descriptor, column, row, depth):
    d16 = depth >> 8
    x_fixed = ((descriptor.win_x + column) << 6) + descriptor.pose_x + parallax(descriptor.tx, d16)
    y_fixed = ((descriptor.win_y + row) << 6) + descriptor.pose_y + parallax(descriptor.ty, d16)
    return (x_fixed + 32) >> 6, (y_fixed + 32) >> 6


# Blend arithmetic

def blend_channel(history, source, weight):
    diff = source - history
    product = weight * diff
    step = (abs(product) + 128) >> 8
    if product < 0:
        step = -step
    if diff != 0 and step == 0:
        step = 1 if diff > 0 else -1
    return min(max(history + step, 0), CHANNEL_MAX)


def blend(history_color, source_color, weight):
    channels = zip(color_channels(history_color), color_channels(source_color))
    return make_color(*(blend_channel(h, s, weight) for h, s in channels))


# Buffer update

def load_word(word):
    color, confidence, depth, age = unpack_history(word)
    age = min(age + 1, AGE_MAX)

    # Stale history still fills the pixel but counts as empty, so the next
    # splat replaces it rather than blending into it.
    if age == AGE_MAX:
        confidence = 0
    return color, confidence, depth, age


def apply_splat(word, color, depth, frame_set):
    word_color, confidence, word_depth, age = word
    if age == 0:
        if depth > word_depth:
            return color, confidence, depth, 0
        return word
    if confidence == 0 or abs(depth - word_depth) > frame_set.tolerance:
        return color, 1, depth, 0
    weight = frame_set.weights[confidence]
    return blend(word_color, color, weight), min(confidence + 1, CONFIDENCE_MAX), depth, 0


# Resolve

def resolve(words):
    warp_beats = []
    hist_beats = []
    for beat in range(TILE_BEATS):
        left = 2 * beat
        pair = (words[left], words[left + 1])
        warped = [pack_warped(color, age != 0) for color, _, _, age in pair]
        history = [pack_history(*word) for word in pair]
        user = beat == 0
        last = beat == TILE_BEATS - 1
        warp_beats.append(Beat(warped[0] | (warped[1] << 32), user, last))
        hist_beats.append(Beat(history[0] | (history[1] << 64), user, last))
    return warp_beats, hist_beats


@dataclass
class TileResult:
    descriptor: Descriptor
    descriptor_index: int
    frame_set: FrameSet
    loaded: list
    words: list
    splats: int = 0
    drops: int = 0
    trace: dict = None

    @property
    def filled(self):
        return sum(1 for word in self.words if word[3] != 0)


@dataclass
class RunResult:
    warp_beats: list = field(default_factory=list)
    hist_beats: list = field(default_factory=list)
    tiles: list = field(default_factory=list)
    pix_left: int = 0
    hist_left: int = 0


class RegisterFile:
    """Ring-side registers: staging set, committed set and the static reads.

    A commit copies the staging set at once. When a pending commit would make
    it wait depends on timing, which the bench controls."""

    def __init__(self):
        self.staging_tolerance = RESET_TOLERANCE
        self.staging_weights = list(RESET_WEIGHTS)
        self.committed = FrameSet()

    def staging(self):
        return FrameSet(self.staging_tolerance, tuple(self.staging_weights))

    def write(self, address, data):
        if address == ADDR_TOLERANCE:
            self.staging_tolerance = data & DEPTH_MASK
        elif ADDR_WEIGHT <= address < ADDR_WEIGHT + 16:
            self.staging_weights[address - ADDR_WEIGHT] = data & 0xFF
        elif address == ADDR_CONTROL and data & CONTROL_COMMIT:
            self.committed = self.staging()

    def read(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_TOLERANCE:
            return self.staging_tolerance
        if ADDR_WEIGHT <= address < ADDR_WEIGHT + 16:
            return self.staging_weights[address - ADDR_WEIGHT]
        if address in (ADDR_STATUS, ADDR_CORE_STATUS, ADDR_SPLAT_DROPS):
            raise ValueError(f"register 0x{address:02x} depends on timing and is not modelled here")
        return 0


def frame_set_writes(frame_set):
    writes = [(ADDR_TOLERANCE, frame_set.tolerance)]
    writes += [(ADDR_WEIGHT + index, weight) for index, weight in enumerate(frame_set.weights)]
    return writes


class Phase(NamedTuple):
    splat: int = None
    resolve: int = None
    load: int = None


def phase_schedule(descriptors):
    """Phases of the frames that a list of taken descriptors runs, by
    descriptor index: preload, one phase per tile, final resolve."""
    phases = []
    for index, descriptor in enumerate(descriptors):
        first = index == 0 or descriptors[index - 1].last
        if first:
            phases.append(Phase(load=index))
        phases.append(Phase(index, None if first else index - 1, None if descriptor.last else index + 1))
        if descriptor.last:
            phases.append(Phase(resolve=index))
    return phases


class _Stream:
    """One input stream consumed by count, with the framing check."""

    def __init__(self, beats, synced):
        self.beats = beats
        self.position = 0
        self.synced = synced
        self.framing_error = False

    def take(self, count):
        if count == 0:
            return []

        # After a restart the stream is searched for its first tuser beat.
        if not self.synced:
            while self.position < len(self.beats) and not self.beats[self.position].user:
                self.position += 1
            self.synced = True
        if self.position + count > len(self.beats):
            raise ValueError(f"stream ends {self.position + count - len(self.beats)} beats short")
        taken = self.beats[self.position:self.position + count]
        self.position += count
        for index, beat in enumerate(taken):
            if beat.user != (index == 0) or beat.last != (index == count - 1):
                self.framing_error = True
        return taken

    def left(self):
        return len(self.beats) - self.position


class TimewarpModel:
    """Works tile by tile: history load, splats in arrival order, resolve.

    Only the descriptor check, the status flags, the splat drop count and the
    stream framing carry over from one tile to the next."""

    def __init__(self):
        self.halted = True
        self.expected_tile = 0
        self.desc_dropped = False
        self.pix_framing = False
        self.hist_framing = False
        self.splat_drops = 0
        self.frame_set = FrameSet()
        self.pix_synced = False
        self.hist_synced = False

    def core_reset(self):
        self.halted = True
        self.expected_tile = 0
        self.desc_dropped = False
        self.pix_framing = False
        self.hist_framing = False
        self.splat_drops = 0

    def restart(self):
        if not self.halted:
            return
        self.halted = False
        self.pix_synced = False
        self.hist_synced = False
        self.desc_dropped = False
        self.pix_framing = False
        self.hist_framing = False
        self.splat_drops = 0

    def core_status(self):
        status = self.expected_tile
        status |= STATUS_HALTED if self.halted else 0
        status |= STATUS_DESC_DROPPED if self.desc_dropped else 0
        status |= STATUS_PIX_FRAMING if self.pix_framing else 0
        status |= STATUS_HIST_FRAMING if self.hist_framing else 0
        return status

    def splat_tile(self, descriptor, beats, loaded, frame_set, trace=False):
        words = list(loaded)
        result = TileResult(descriptor, -1, frame_set, loaded, words, trace={} if trace else None)
        half = descriptor.width // 2
        for index, beat in enumerate(beats):
            row, pair = divmod(index, half)
            for lane in range(2):
                column = 2 * pair + lane
                color, depth = unpack_pixel(beat.data >> (64 * lane))
                x, y = destination(descriptor, column, row, depth)
                result.splats += 1
                if not (0 <= x < TILE and 0 <= y < TILE):
                    result.drops += 1
                    continue
                address = y * TILE + x
                words[address] = apply_splat(words[address], color, depth, frame_set)
                if trace:
                    result.trace.setdefault(address, []).append((column, row, depth))
        return result

    def run(self, descriptors, pix_beats, hist_beats, frame_sets=None, trace=False):
        """Run a case: frame_sets maps a descriptor index to the working set of
        the tiles from that descriptor on."""
        if self.halted:
            raise RuntimeError("the engine is halted: restart it before traffic")
        frame_sets = frame_sets or {}
        pix = _Stream(pix_beats, self.pix_synced)
        hist = _Stream(hist_beats, self.hist_synced)
        output = RunResult()
        for index, descriptor in enumerate(descriptors):
            if index in frame_sets:
                self.frame_set = frame_sets[index]
            if descriptor.tile != self.expected_tile:
                self.desc_dropped = True
                continue

            loaded = [load_word(beat.data >> (64 * half)) for beat in hist.take(TILE_BEATS) for half in range(2)]
            tile = self.splat_tile(descriptor, pix.take(descriptor.beats), loaded, self.frame_set, trace)
            tile.descriptor_index = index
            self.splat_drops = min(self.splat_drops + tile.drops, DROPS_MAX)

            warp_beats, new_history = resolve(tile.words)
            output.warp_beats += warp_beats
            output.hist_beats += new_history
            output.tiles.append(tile)
            self.expected_tile = 0 if descriptor.last else self.expected_tile + 1

        self.pix_synced = pix.synced
        self.hist_synced = hist.synced
        self.pix_framing |= pix.framing_error
        self.hist_framing |= hist.framing_error
        output.pix_left = pix.left()
        output.hist_left = hist.left()
        return output
