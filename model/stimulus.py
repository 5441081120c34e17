# Pictures, motion and scale factors for the test cases

import numpy as np

import ime_model as model

OCTAVES = ((13, 2), (5, 1), (2, 1))


def lattice(ix, iy, seed):
    value = (ix * 374761393 + iy * 668265263 + seed * 2246822519) & 0xFFFFFFFF
    value = ((value ^ (value >> 13)) * 1274126177) & 0xFFFFFFFF
    value ^= value >> 16
    return value & 0xFF


def value_noise(xs, ys, period, seed):
    ix = xs // period
    iy = ys // period
    fx = xs % period
    fy = ys % period
    top = lattice(ix, iy, seed) * (period - fx) + lattice(ix + 1, iy, seed) * fx
    bottom = lattice(ix, iy + 1, seed) * (period - fx) + lattice(ix + 1, iy + 1, seed) * fx
    return (top * (period - fy) + bottom * fy) // (period * period)


def texture(width_blocks, height_blocks, seed):
    ys, xs = np.mgrid[0:16 * height_blocks, 0:16 * width_blocks].astype(np.int64)
    total = np.zeros_like(xs)
    weights = 0
    for octave, (period, weight) in enumerate(OCTAVES):
        total += weight * value_noise(xs, ys, period, seed * 8 + octave)
        weights += weight
    return (total // weights).astype(np.uint8)


def flat_picture(width_blocks, height_blocks, value):
    return np.full((16 * height_blocks, 16 * width_blocks), value, dtype=np.uint8)


def clamped_region(picture, x0, y0, width, height):
    rows = np.clip(np.arange(y0, y0 + height), 0, picture.shape[0] - 1)
    columns = np.clip(np.arange(x0, x0 + width), 0, picture.shape[1] - 1)
    return picture[np.ix_(rows, columns)]


def window_row_top(by):
    return 32 * (by // 2) - model.TREE_BLOCK_TOP


def reference_window(reference, bx, by):
    x0 = 16 * bx - model.WINDOW_LEFT
    y0 = window_row_top(by)
    return clamped_region(reference, x0, y0, model.WINDOW_COLUMNS, model.WINDOW_ROWS)


def current_block(reference, bx, by, motion, noise, rng, flat_value=None):
    if flat_value is not None:
        return np.full((16, 16), flat_value, dtype=np.uint8)
    block = clamped_region(reference, 16 * bx + motion[0], 16 * by + motion[1], 16, 16).astype(np.int32)
    if noise:
        offsets = np.array([rng.randint(-noise, noise) for _ in range(256)], dtype=np.int32).reshape(16, 16)
        block = block + offsets
    return np.clip(block, 0, 255).astype(np.uint8)


def reference_beats(reference, width_blocks, height_blocks):
    beats = []
    for by in range(0, height_blocks, 2):
        for column in range(-3, width_blocks + 3):
            region = clamped_region(reference, 16 * column, window_row_top(by), 16, model.WINDOW_ROWS)
            for row in region:
                beats.append(int.from_bytes(row.tobytes(), "little"))
    return beats


def row_words(block):
    return [int.from_bytes(row.tobytes(), "little") for row in block]


def distance_scale(tb, td):
    tb = max(-128, min(127, tb))
    td = max(-128, min(127, td))
    numerator = 16384 + (abs(td) >> 1)
    tx = numerator // abs(td)
    if td < 0:
        tx = -tx
    return max(-4096, min(4095, (tb * tx + 32) >> 6))


def scale_factors(target, ref_distances, class_distances):
    target_distance = ref_distances[target]
    spatial = tuple(distance_scale(target_distance, distance) for distance in ref_distances)
    col_target = tuple(distance_scale(target_distance, distance) for distance in class_distances)
    col_ref0 = tuple(distance_scale(ref_distances[0], distance) for distance in class_distances)
    return {"spatial_scale": spatial, "col_target": col_target, "col_ref0": col_ref0}
