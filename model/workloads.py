# ============================================================================
# workloads.py : seeded pair streams of the tile grid
# ============================================================================

import random

from model.reference import Beat, CHUNK_PAIRS, ID_MASK, BIN_COUNT, make_pair

GRID           = 64
SCENE_TILES    = 12
MESH_STEP      = 0.5
BIN_ORDER_RUN  = 8


# ----------------------------------------------------------------------------
# Generators
# ----------------------------------------------------------------------------

def tile_bin(x, y):
    return y * GRID + x


def reference_scene(seed, pair_count=CHUNK_PAIRS, first_id=0):
    rng = random.Random(seed)
    pairs = []
    primitive_id = first_id
    while len(pairs) < pair_count:
        tiles = rng.randint(1, SCENE_TILES)
        width = rng.choice([w for w in range(1, tiles + 1) if tiles % w == 0])
        height = tiles // width
        left = rng.randrange(GRID - width + 1)
        top = rng.randrange(GRID - height + 1)
        for y in range(top, top + height):
            for x in range(left, left + width):
                pairs.append(make_pair(tile_bin(x, y), primitive_id))
        primitive_id = (primitive_id + 1) & ID_MASK
    return pairs[:pair_count]


def uniform_bins(seed, pair_count=CHUNK_PAIRS, first_id=0):
    rng = random.Random(seed)
    return [make_pair(rng.randrange(BIN_COUNT), first_id + k) for k in range(pair_count)]


def mesh_order(seed, pair_count=CHUNK_PAIRS, first_id=0, step=MESH_STEP):
    rng = random.Random(seed)
    pairs = []
    primitive_id = first_id
    cursor = rng.randrange(GRID * GRID)
    while len(pairs) < pair_count:
        x = cursor % GRID
        y = cursor // GRID
        width = rng.randint(1, 2)
        height = rng.randint(1, 2)
        for row in range(y, min(y + height, GRID)):
            for column in range(x, min(x + width, GRID)):
                pairs.append(make_pair(tile_bin(column, row), primitive_id))
        primitive_id = (primitive_id + 1) & ID_MASK

        # Cursor moves on after two primitives on average
        if rng.random() < step:
            cursor = (cursor + 1) % (GRID * GRID)
    return pairs[:pair_count]


def bin_order(pair_count=CHUNK_PAIRS, first_id=0):
    return [make_pair((k // BIN_ORDER_RUN) % BIN_COUNT, first_id + k) for k in range(pair_count)]


WORKLOADS = {
    "reference scene": reference_scene,
    "uniform bins":    uniform_bins,
    "mesh order":      mesh_order,
    "bin order":       lambda seed, pair_count=CHUNK_PAIRS, first_id=0: bin_order(pair_count, first_id),
}


# ----------------------------------------------------------------------------
# Fill beats
# ----------------------------------------------------------------------------

def to_beats(pairs, last=True):
    beats = []
    for k in range(0, len(pairs), 2):
        if k + 1 < len(pairs):
            beats.append(Beat(pairs[k], pairs[k + 1], 0b11))
        else:
            beats.append(Beat(pairs[k], 0, 0b01))
    if last and beats:
        beats[-1] = Beat(beats[-1].pair0, beats[-1].pair1, beats[-1].keep, True)
    return beats
