# ============================================================================
# reference.py : chunk framing, sort and output code
# ============================================================================

from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

BIN_BITS          = 12
ID_BITS           = 20
ID_MASK           = (1 << ID_BITS) - 1
ID_MODULUS        = 1 << ID_BITS
BIN_COUNT         = 1 << BIN_BITS
CHUNK_PAIRS       = 4096
NIBBLE_DATA_BITS  = 3
NIBBLE_DATA_MASK  = (1 << NIBBLE_DATA_BITS) - 1
CONTINUATION      = 0x8
CODE_NIBBLES_MAX  = 7
SIZE_ENTRY_BYTES  = 2


# ----------------------------------------------------------------------------
# Pairs and beats
# ----------------------------------------------------------------------------

def make_pair(bin_index, primitive_id):
    return (bin_index << ID_BITS) | (primitive_id & ID_MASK)


def pair_bin(pair):
    return pair >> ID_BITS


def pair_id(pair):
    return pair & ID_MASK


@dataclass(frozen=True)
class Beat:
    pair0: int
    pair1: int = 0
    keep: int = 0b11
    last: bool = False


def frame_chunks(beats):
    """Return the closed chunks and the pairs of a chunk still open."""
    chunks = []
    held = []
    for beat in beats:
        for index, pair in enumerate((beat.pair0, beat.pair1)):
            if not (beat.keep >> index) & 1:
                continue
            held.append(pair)
            if len(held) == CHUNK_PAIRS:
                chunks.append(held)
                held = []

        if beat.last and held:
            chunks.append(held)
            held = []
    return chunks, held


# ----------------------------------------------------------------------------
# Sort and runs
# ----------------------------------------------------------------------------

def sort_chunk(pairs):
    return sorted(pairs, key=pair_bin)


def bin_runs(pairs):
    """Return the kept IDs of every bin and the number of dropped duplicates."""
    runs = [[] for _ in range(BIN_COUNT)]
    dropped = 0
    for pair in pairs:
        run = runs[pair_bin(pair)]
        if run and run[-1] == pair_id(pair):
            dropped += 1
            continue
        run.append(pair_id(pair))
    return runs, dropped


# ----------------------------------------------------------------------------
# Output code
# ----------------------------------------------------------------------------

def value_nibbles(value):
    nibbles = []
    while True:
        data = value & NIBBLE_DATA_MASK
        value >>= NIBBLE_DATA_BITS
        if value == 0:
            nibbles.append(data)
            return nibbles
        nibbles.append(data | CONTINUATION)


def run_values(ids):
    values = []
    previous = None
    for primitive_id in ids:
        if previous is None:
            values.append(primitive_id + 1)
        else:
            values.append((primitive_id - previous) % ID_MODULUS)
        previous = primitive_id
    return values


def encode_run(ids):
    nibbles = []
    for value in run_values(ids):
        nibbles.extend(value_nibbles(value))
    if len(nibbles) % 2:
        nibbles.append(0)
    return bytes(nibbles[k] | (nibbles[k + 1] << 4) for k in range(0, len(nibbles), 2))


@dataclass
class ChunkOutput:
    stream: bytes
    sizes: list
    pair_count: int
    duplicate_count: int

    @property
    def size_list(self):
        return b"".join(size.to_bytes(SIZE_ENTRY_BYTES, "little") for size in self.sizes)


def encode_chunk(pairs):
    runs, dropped = bin_runs(sort_chunk(pairs))
    coded = [encode_run(run) for run in runs]
    return ChunkOutput(
        stream=b"".join(coded),
        sizes=[len(run) for run in coded],
        pair_count=len(pairs),
        duplicate_count=dropped,
    )


def compact(beats):
    chunks, _ = frame_chunks(beats)
    return [encode_chunk(chunk) for chunk in chunks]


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

def decode_run(run):
    nibbles = []
    for byte in run:
        nibbles.append(byte & 0xF)
        nibbles.append(byte >> 4)

    values = []
    value = 0
    shift = 0
    count = 0
    for position, nibble in enumerate(nibbles):
        if count == 0 and nibble == 0:
            # A zero nibble can only open the pad, which is the last nibble.
            if position != len(nibbles) - 1:
                raise ValueError("zero nibble inside a run")
            break
        value |= (nibble & NIBBLE_DATA_MASK) << shift
        shift += NIBBLE_DATA_BITS
        count += 1
        if count > CODE_NIBBLES_MAX:
            raise ValueError("value longer than seven nibbles")
        if not nibble & CONTINUATION:
            values.append(value)
            value = 0
            shift = 0
            count = 0
    if count:
        raise ValueError("run ends inside a value")

    ids = []
    for value in values:
        if not ids:
            if not 1 <= value <= ID_MODULUS:
                raise ValueError("first value out of range")
            ids.append(value - 1)
        else:
            if not 1 <= value < ID_MODULUS:
                raise ValueError("difference out of range")
            ids.append((ids[-1] + value) % ID_MODULUS)
    return ids


def decode_chunk(stream, sizes):
    if len(sizes) != BIN_COUNT:
        raise ValueError("size list must have one entry for each bin")
    if sum(sizes) != len(stream):
        raise ValueError("size list does not match the stream length")

    runs = []
    offset = 0
    for size in sizes:
        runs.append(decode_run(stream[offset:offset + size]))
        offset += size
    return runs


def decode_size_list(size_list):
    if len(size_list) != BIN_COUNT * SIZE_ENTRY_BYTES:
        raise ValueError("size list must be 8192 bytes")
    return [int.from_bytes(size_list[k:k + SIZE_ENTRY_BYTES], "little")
            for k in range(0, len(size_list), SIZE_ENTRY_BYTES)]
