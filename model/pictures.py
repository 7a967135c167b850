# ============================================================================
# pictures.py
# Synthetic test pictures for the DSC model and cases
# ============================================================================

import random

KINDS = ("gradient", "grain", "flat", "edges", "bars", "text", "mixed")


def _gradient(width, height, rng):
    tilt = rng.randrange(1, 4)
    phase = rng.randrange(256)
    return [[((x * 255) // max(width - 1, 1), (y * 255) // max(height - 1, 1),
              (phase + tilt * (x + y)) % 256) for x in range(width)] for y in range(height)]


def _noise(width, height, rng):
    return [[tuple(rng.randrange(256) for _ in range(3)) for _ in range(width)] for _ in range(height)]


def _grain(width, height, rng):
    base = _gradient(width, height, rng)
    spread = rng.randrange(16, 64)
    return [[tuple(min(max(value + rng.randrange(-spread, spread + 1), 0), 255) for value in pixel)
             for pixel in row] for row in base]


def _flat(width, height, rng):
    color = tuple(rng.randrange(256) for _ in range(3))
    return [[color] * width for _ in range(height)]


def _edges(width, height, rng):
    light = tuple(rng.randrange(192, 256) for _ in range(3))
    dark = tuple(rng.randrange(0, 64) for _ in range(3))
    cell_x = rng.randrange(2, 9)
    cell_y = rng.randrange(1, 5)
    return [[light if (x // cell_x + y // cell_y) % 2 else dark for x in range(width)] for y in range(height)]


def _bars(width, height, rng):
    palette = [tuple(rng.randrange(256) for _ in range(3)) for _ in range(rng.randrange(3, 9))]
    bar = max(width // len(palette), 1)
    return [[palette[min(x // bar, len(palette) - 1)] for x in range(width)] for _ in range(height)]


def _text(width, height, rng):
    # Few colors in short runs, so the history is hit from both lines
    background = tuple(rng.randrange(256) for _ in range(3))
    ink = [tuple(rng.randrange(256) for _ in range(3)) for _ in range(3)]
    rows = []
    for y in range(height):
        row = []
        x = 0
        while x < width:
            run = rng.randrange(1, 7)
            color = background if rng.random() < 0.55 else rng.choice(ink)
            row.extend([color] * run)
            x += run
        rows.append(row[:width])
    for y in range(1, height):
        if rng.random() < 0.5:
            rows[y] = list(rows[y - 1])
    return rows


def _mixed(width, height, rng):
    left = _gradient(width, height, rng)
    right = _grain(width, height, rng)
    middle = _text(width, height, rng)
    split_one = width // 3
    split_two = 2 * width // 3
    return [[left[y][x] if x < split_one else middle[y][x] if x < split_two else right[y][x]
             for x in range(width)] for y in range(height)]


def make_picture(kind, width, height, seed):
    """Rows of (R, G, B) tuples of one synthetic picture."""
    rng = random.Random(seed)
    return {"gradient": _gradient, "noise": _noise, "grain": _grain, "flat": _flat, "edges": _edges,
            "bars": _bars, "text": _text, "mixed": _mixed}[kind](width, height, rng)


def picture_series(width, height, count, seed):
    """Distinct pictures cycling through every kind."""
    return [make_picture(KINDS[index % len(KINDS)], width, height, seed * 1000 + index) for index in range(count)]
