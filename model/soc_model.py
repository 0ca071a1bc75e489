"""SoC side of the cases: box scene, head pose, renderer, source windows and history reader."""

from dataclasses import dataclass, field

import numpy as np

from timewarp_model import AGE_MAX, TILE, TILE_BEATS, Beat, Descriptor, make_color, pack_history

INVALID_HISTORY = pack_history(0, 0, 0, AGE_MAX)


@dataclass(frozen=True)
class Box:
    """A rectangle facing the viewer, in scene pixels (its eye position at the zero pose)."""

    left: int
    top: int
    right: int
    bottom: int
    depth: int
    color: tuple
    stripe: int = 7


@dataclass(frozen=True)
class Scene:
    """A far wall with openings onto the sky (depth 0) and boxes in front of it.

    The renderer covers the eye and an overscan border, from which the
    windows of the edge tiles are taken. A scene with a floor has neither
    wall nor boxes. Its depth is the same along each row and is given for
    the 32 rows of a tile row, which repeat down the eye."""

    tiles_x: int
    tiles_y: int
    overscan: int = 48
    wall_depth: int = 0x10_0000
    openings: tuple = ()
    boxes: tuple = ()
    floor: tuple = ()

    @property
    def width(self):
        return self.tiles_x * TILE

    @property
    def height(self):
        return self.tiles_y * TILE

    @property
    def tiles(self):
        return self.tiles_x * self.tiles_y

    def origin(self, tile):
        return (tile % self.tiles_x) * TILE, (tile // self.tiles_x) * TILE


@dataclass(frozen=True)
class Pose:
    """Rotation in 1/64 pixel, and a translation that moves a layer of depth d
    by (translation * d16) >> 16 in 1/64 pixel, the parallax law of the engine."""

    rot_x: int = 0
    rot_y: int = 0
    trans_x: int = 0
    trans_y: int = 0

    def shift(self, d16):
        return self.rot_x + ((self.trans_x * d16) >> 16), self.rot_y + ((self.trans_y * d16) >> 16)


@dataclass
class Rendered:
    colors: np.ndarray
    depths: np.ndarray
    overscan: int


# Textures

def _clip(values):
    return np.clip(values, 0, 1023)


def _sky_texture(ax, ay):
    return _clip(150 + ay // 2), _clip(260 + ay // 3), _clip(720 - ay // 4 + (ax % 9) * 2)


def _wall_texture(ax, ay):
    row = ay // 5
    offset = (row % 2) * 6
    brick = (ax + offset) // 12
    mortar = ((ay % 5) == 0) | (((ax + offset) % 12) == 0)
    tint = (brick * 37 + row * 91) % 64
    return (np.where(mortar, 700, 520 + 3 * tint + (ax % 5)),
            np.where(mortar, 690, 360 + 2 * tint + (ay % 3)),
            np.where(mortar, 660, 250 + tint))


def _box_texture(box, ax, ay):
    band = ((2 * ax + ay) // box.stripe) % 2
    red, green, blue = box.color
    ramp = (ax - box.left) * 3 + (ay - box.top)
    return _clip(red + 90 * band + ramp % 97), _clip(green + 60 * band), _clip(blue + 40 * band + ramp % 31)


def _floor_texture(ax, ay):
    grout = ((ax % 16) == 0) | ((ay % 16) == 0)
    tint = ((ax // 16) * 53 + (ay // 16) * 29) % 48
    return (np.where(grout, 430, 610 + 2 * tint + (ax % 3)),
            np.where(grout, 420, 540 + tint),
            np.where(grout, 400, 430 + tint + (ay % 4)))


def _scene_pixel(pose, d16, columns, rows):
    shift_x, shift_y = pose.shift(d16)
    return (64 * columns + 32 - shift_x) >> 6, (64 * rows + 32 - shift_y) >> 6


def render(scene, pose):
    """Rendered image of the eye and its overscan border at one pose."""
    border = scene.overscan
    rows, columns = np.mgrid[-border:scene.height + border, -border:scene.width + border].astype(np.int64)

    if scene.floor:
        depths = np.array(scene.floor, dtype=np.int64)[rows % TILE]
        ax, ay = _scene_pixel(pose, depths >> 8, columns, rows)
        return Rendered(make_color(*_floor_texture(ax, ay)), depths, border)

    colors = np.zeros(rows.shape, dtype=np.int64)
    depths = np.zeros(rows.shape, dtype=np.int64)

    def paint(mask, ax, ay, texture, depth):
        red, green, blue = texture
        colors[mask] = make_color(red, green, blue)[mask]
        depths[mask] = ((depth & ~0xFF) + ((ax * 29 + ay * 47) & 0xFF))[mask] if depth else 0

    ax, ay = _scene_pixel(pose, 0, columns, rows)
    paint(np.ones(rows.shape, dtype=bool), ax, ay, _sky_texture(ax, ay), 0)

    ax, ay = _scene_pixel(pose, scene.wall_depth >> 8, columns, rows)
    wall = np.ones(rows.shape, dtype=bool)
    for left, top, right, bottom in scene.openings:
        wall &= ~((ax >= left) & (ax < right) & (ay >= top) & (ay < bottom))
    paint(wall, ax, ay, _wall_texture(ax, ay), scene.wall_depth)

    for box in sorted(scene.boxes, key=lambda item: item.depth):
        ax, ay = _scene_pixel(pose, box.depth >> 8, columns, rows)
        inside = (ax >= box.left) & (ax < box.right) & (ay >= box.top) & (ay < box.bottom)
        paint(inside, ax, ay, _box_texture(box, ax, ay), box.depth)

    return Rendered(colors, depths, border)


# Source windows

def window_span(pose, low, high):
    """First and last source offset (pixels, from the tile edge) for a pose
    and a parallax range, both in 1/64 pixel."""
    first = -((pose + high + 32) >> 6)
    last = -((pose + low + 32 - 64 * TILE) >> 6) - 1
    return first, last


def landing(rendered, origin, pose_x, pose_y, tx, ty):
    """Mask of the rendered pixels that land in the tile, and their d16."""
    rows, columns = rendered.depths.shape
    source_x = np.arange(columns, dtype=np.int64) - rendered.overscan - origin[0]
    source_y = np.arange(rows, dtype=np.int64) - rendered.overscan - origin[1]
    d16 = rendered.depths >> 8
    x = ((source_x[None, :] << 6) + pose_x + ((tx * d16) >> 16) + 32) >> 6
    y = ((source_y[:, None] << 6) + pose_y + ((ty * d16) >> 16) + 32) >> 6
    return (x >= 0) & (x < TILE) & (y >= 0) & (y < TILE), d16


def tile_window(rendered, origin, pose_x, pose_y, tx, ty):
    """Source window (win_x, win_y, win_w, win_h) from the tile's depth range.

    The depth range is taken over the rendered pixels that land in the tile,
    and the window is checked to hold every one of them."""
    hits, d16 = landing(rendered, origin, pose_x, pose_y, tx, ty)
    if not hits.any():
        raise ValueError(f"no rendered pixel lands in the tile at {origin}")
    depth_low = int(d16[hits].min())
    depth_high = int(d16[hits].max())

    def span(pose, translation):
        ends = sorted(((translation * depth_low) >> 16, (translation * depth_high) >> 16))
        return window_span(pose, ends[0], ends[1])

    first_x, last_x = span(pose_x, tx)
    first_y, last_y = span(pose_y, ty)
    width = last_x - first_x + 1
    width += width % 2
    height = last_y - first_y + 1
    window = (first_x, first_y, width, height)
    check_window(rendered, origin, window, hits)
    return window, (depth_low, depth_high)


def check_window(rendered, origin, window, hits):
    win_x, win_y, width, height = window
    border = rendered.overscan
    rows, columns = rendered.depths.shape
    left = origin[0] + win_x + border
    top = origin[1] + win_y + border
    if left < 0 or top < 0 or left + width > columns or top + height > rows:
        raise ValueError(f"window {window} of the tile at {origin} leaves the rendered image")
    outside = hits.copy()
    outside[top:top + height, left:left + width] = False
    if outside.any():
        raise ValueError(f"window {window} of the tile at {origin} misses {int(outside.sum())} landing pixels")


def window_beats(rendered, origin, descriptor, spare=None):
    border = rendered.overscan
    left = origin[0] + descriptor.win_x + border
    top = origin[1] + descriptor.win_y + border
    width = descriptor.width
    area = np.s_[top:top + descriptor.height, left:left + width]
    words = rendered.colors[area] | (rendered.depths[area] << 30)
    if spare is not None:
        words = words | (spare[:words.shape[0], :words.shape[1]] << 54)
    flat = [int(value) for value in words.reshape(-1).astype(np.uint64)]
    count = len(flat) // 2
    return [Beat(flat[2 * k] | (flat[2 * k + 1] << 64), k == 0, k == count - 1) for k in range(count)]


# History reader

def motion(previous, current):
    return (current.rot_x - previous.rot_x + 32) >> 6, (current.rot_y - previous.rot_y + 32) >> 6


def history_words(store, origin, shift):
    """The 1,024 history words of a tile, displaced by (mx, my)."""
    words = np.full((TILE, TILE), INVALID_HISTORY, dtype=np.uint64)
    if store is not None:
        height, width = store.shape
        rows = np.arange(TILE) + origin[1] - shift[1]
        columns = np.arange(TILE) + origin[0] - shift[0]
        inside = ((rows >= 0) & (rows < height))[:, None] & ((columns >= 0) & (columns < width))[None, :]
        source = store[np.clip(rows, 0, height - 1)[:, None], np.clip(columns, 0, width - 1)[None, :]]
        words = np.where(inside, source, words)
    return [int(value) for value in words.reshape(-1)]


def history_beats(words):
    return [Beat(words[2 * k] | (words[2 * k + 1] << 64), k == 0, k == TILE_BEATS - 1)
            for k in range(TILE_BEATS)]


def beat_words(beats):
    mask = (1 << 64) - 1
    return [half for beat in beats for half in (beat.data & mask, beat.data >> 64)]


@dataclass
class FrameInputs:
    descriptors: list = field(default_factory=list)
    pix_beats: list = field(default_factory=list)
    hist_beats: list = field(default_factory=list)
    origins: list = field(default_factory=list)
    depth_ranges: list = field(default_factory=list)
    shifts: list = field(default_factory=list)


class SocSide:
    """One eye as the SoC sees it: renders each frame and keeps the history
    that the engine wrote out in the frame before."""

    def __init__(self, scene, reproject=True):
        self.scene = scene
        self.reproject = reproject
        self.store = None
        self.previous_display = {}

    def frame(self, render_pose, display_poses):
        scene = self.scene
        rendered = render(scene, render_pose)
        inputs = FrameInputs()
        for tile in range(scene.tiles):
            origin = scene.origin(tile)
            display = display_poses[tile]
            pose_x = display.rot_x - render_pose.rot_x
            pose_y = display.rot_y - render_pose.rot_y
            tx = display.trans_x - render_pose.trans_x
            ty = display.trans_y - render_pose.trans_y
            window, depth_range = tile_window(rendered, origin, pose_x, pose_y, tx, ty)
            descriptor = Descriptor(tile=tile, last=tile == scene.tiles - 1,
                                    win_w=window[2], win_h=window[3], win_x=window[0], win_y=window[1],
                                    pose_x=pose_x, pose_y=pose_y, tx=tx, ty=ty)
            shift = (0, 0)
            if self.reproject and tile in self.previous_display:
                shift = motion(self.previous_display[tile], display)
            inputs.descriptors.append(descriptor)
            inputs.pix_beats += window_beats(rendered, origin, descriptor)
            inputs.hist_beats += history_beats(history_words(self.store, origin, shift))
            inputs.origins.append(origin)
            inputs.depth_ranges.append(depth_range)
            inputs.shifts.append(shift)
        self.previous_display = dict(enumerate(display_poses))
        return inputs

    def store_outputs(self, inputs, result):
        """Keep the frame's new history for the history reader of the next frame."""
        store = np.zeros((self.scene.height, self.scene.width), dtype=np.uint64)
        for origin, tile in zip(inputs.origins, result.tiles):
            words = np.array([pack_history(*word) for word in tile.words], dtype=np.uint64)
            store[origin[1]:origin[1] + TILE, origin[0]:origin[0] + TILE] = words.reshape(TILE, TILE)
        self.store = store


def eye_image(scene, inputs, result, part):
    """Eye array of one part of the buffer words: 'color' or 'filled'."""
    image = np.zeros((scene.height, scene.width), dtype=np.int64)
    for origin, tile in zip(inputs.origins, result.tiles):
        if part == "color":
            values = [word[0] for word in tile.words]
        else:
            values = [int(word[3] != 0) for word in tile.words]
        image[origin[1]:origin[1] + TILE, origin[0]:origin[0] + TILE] = np.array(values).reshape(TILE, TILE)
    return image


def ideal_image(scene, pose):
    """Colors the eye should show at a display pose, rendered directly."""
    rendered = render(scene, pose)
    border = scene.overscan
    return rendered.colors[border:border + scene.height, border:border + scene.width]

