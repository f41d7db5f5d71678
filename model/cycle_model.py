# ============================================================================
# cycle_model.py : cycle model of the chunk sort schedule
# ============================================================================

import argparse
import textwrap
from collections import deque
from dataclasses import dataclass, field, replace

from model.reference import BIN_BITS, CHUNK_PAIRS, pair_bin
from model.workloads import MESH_STEP, WORKLOADS, mesh_order

# ----------------------------------------------------------------------------
# Sizes and fixed latencies
# ----------------------------------------------------------------------------

BANK_COUNT         = 8
BANK_PAIRS         = 512
WORD_BITS          = 9
LANES_PER_BANK     = 2
LANE_COUNT         = BANK_COUNT * LANES_PER_BANK
PORTS_PER_BANK     = 2
DIGITS_PER_BEAT    = 6
HALF_PAIRS         = BANK_PAIRS // 2
ROTATION_STEP      = BANK_PAIRS // BANK_COUNT

# Edges from the accepting edge of a fill beat to the SRAM write of its pairs
FILL_WRITE_LATENCY = 3

# Edges from a bank's last SRAM write to the top's next command: busy register,
# top input register, second low sample, command register
HANDOVER           = 4

# READOUT command to first beat on the request lanes, then the top's lane
# input register
READOUT_LATENCY    = 4

# Bank prefix (three adder levels), digit scan with the carried base and the
# final add, each about one cycle at 1.0 GHz
PREFIX_STAGES      = 4

# Delivery register and offset-table write
LOAD_LATENCY       = 2

# Edges from a freed lane-buffer entry to the bank's credit counter
CREDIT_RETURN      = 3

# Drain command register and bank input register ahead of the SRAM read
DRAIN_READ_LATENCY = 2

# Source SRAM read to destination SRAM write without contention
SCATTER_LATENCY    = 8

# A pass still running after this many edges has locked up
DEADLOCK_EDGES     = 100_000


@dataclass(frozen=True)
class Config:
    radix_bits:          int  = 6
    odd_descending:      bool = True
    lane_depth:          int  = 8
    scatter_depth:       int  = 16
    receive_depth:       int  = 16
    allocator_rounds:    int  = 1
    queue_ports:         bool = True
    lane_planes:         bool = True
    first_pass_rotation: int  = 0
    half_streams:        bool = False
    last_pass_spread:    bool = True

    @property
    def digit_count(self):
        return 1 << self.radix_bits

    @property
    def pass_count(self):
        return (BIN_BITS + self.radix_bits - 1) // self.radix_bits

    @property
    def table_beats(self):
        return (self.digit_count + DIGITS_PER_BEAT - 1) // DIGITS_PER_BEAT

    @property
    def prefix_cycles(self):
        last_table_write = READOUT_LATENCY + self.table_beats - 1 + PREFIX_STAGES + LOAD_LATENCY
        return last_table_write + 1


def digit(pair, pass_index, radix_bits):
    return (pair_bin(pair) >> (pass_index * radix_bits)) & ((1 << radix_bits) - 1)


# ----------------------------------------------------------------------------
# Prefix step
# ----------------------------------------------------------------------------

def offset_tables(histograms, config):
    tables = [[0] * config.digit_count for _ in range(BANK_COUNT)]
    base = 0
    for value in range(config.digit_count):
        for bank in range(BANK_COUNT):
            count = histograms[bank][value]
            descending = config.odd_descending and bank % 2
            tables[bank][value] = base + count - 1 if descending else base
            base += count
    return tables


def first_positions(histograms, config):
    return offset_tables(histograms, replace(config, odd_descending=False))


# ----------------------------------------------------------------------------
# Scatter pass
# ----------------------------------------------------------------------------

def read_plan(count, descending):
    addresses = range((count + 1) // 2)
    plan = []
    for address in (reversed(addresses) if descending else addresses):
        words = [word for word in (2 * address, 2 * address + 1) if word < count]
        plan.append(words[::-1] if descending else words)
    return plan


@dataclass(frozen=True)
class Segment:
    low:        int
    high:       int
    descending: bool

    def words(self):
        span = range(self.low, self.high)
        return list(reversed(span)) if self.descending else list(span)


def rotated_plan(count, split):
    """Read words split to count - 1, then 0 to split - 1, after one idle cycle."""
    plan = [[(word + split, 0) for word in words] for words in read_plan(count - split, False)]
    plan.append([])
    plan += [[(word, 1) for word in words] for words in read_plan(split, False)]
    return plan


def stream_plan(streams):
    """Read the streams one word a cycle each, the first stream taking an SRAM both want."""
    pointers = [0] * len(streams)
    plan = []
    while any(pointer < len(words) for pointer, (words, _) in zip(pointers, streams)):
        busy = set()
        cycle = []
        live = [index for index, (words, _) in enumerate(streams) if pointers[index] < len(words)]
        for index in live:
            words, table = streams[index]

            # A stream left alone takes both SRAMs
            for _ in range(2 if len(live) == 1 else 1):
                if pointers[index] == len(words) or words[pointers[index]] % 2 in busy:
                    break
                busy.add(words[pointers[index]] % 2)
                cycle.append((words[pointers[index]], table))
                pointers[index] += 1
        plan.append(cycle)
    return plan


def rotation_split(bank, config):
    return ROTATION_STEP * (config.first_pass_rotation * bank % BANK_COUNT)


def bank_plan(count, bank, pass_index, config):
    """Return one bank's reads as cycles of (word, table), and the segment of every table."""
    descending = config.odd_descending and bank % 2 == 1

    # Rotated first pass, every bank ascending
    if config.first_pass_rotation and pass_index == 0:
        split = rotation_split(bank, config)
        if 0 < split < count:
            return rotated_plan(count, split), [Segment(split, count, False), Segment(0, split, False)]
        descending = False

    # Two streams over the halves, the half that comes first in the bank's order leading
    elif config.half_streams and count > HALF_PAIRS:
        segments = [Segment(0, HALF_PAIRS, descending), Segment(HALF_PAIRS, count, descending)]
        order = (1, 0) if descending else (0, 1)
        return stream_plan([(segments[table].words(), table) for table in order]), segments

    plan = [[(word, 0) for word in words] for words in read_plan(count, descending)]
    return plan, [Segment(0, count, descending)]


def segment_offsets(buffer, first, segment, pass_index, config):
    """Running offsets of one segment, from the bank's first position of each digit."""

    # The bank takes the pairs below the segment from a histogram of its writes,
    # and the model counts them in the buffer.
    below = [0] * config.digit_count
    for word in range(segment.high if segment.descending else segment.low):
        below[digit(buffer[word], pass_index, config.radix_bits)] += 1
    step = -1 if segment.descending else 0
    return [position + count + step for position, count in zip(first, below)]


@dataclass
class PassResult:
    first_read:        int = -1
    first_write:       int = -1
    last_write:        int = -1
    max_scatter:       int = 0
    max_lane:          int = 0
    max_receive:       int = 0
    max_receive_count: int = 0
    busy_banks:        list = field(default_factory=list)

    @property
    def cycles(self):
        return self.last_write - self.first_read + 1

    @property
    def mean_busy_banks(self):
        """Destination banks written in a cycle, averaged from the first write to the last."""
        writing = self.busy_banks[self.first_write:self.last_write + 1]
        return sum(writing) / len(writing)


@dataclass
class Entry:
    bank:  int
    word:  int
    pair:  int


def placed_bank(position, pass_index, config):
    """Bank of a position: the last pass spreads each run over the banks, eight positions a bank."""
    bank = position >> WORD_BITS
    if config.last_pass_spread and pass_index == config.pass_count - 1:
        bank = (bank + (position >> 6) + (position >> 3)) % BANK_COUNT
    return bank


def run_pass(buffers, counts, histograms, pass_index, config):
    """Scatter one pass; return the written buffers, the next histograms and the figures."""
    result = PassResult()
    total = sum(counts)
    first = first_positions(histograms, config)
    next_histograms = [[0] * config.digit_count for _ in range(BANK_COUNT)]
    written = [[None] * BANK_PAIRS for _ in range(BANK_COUNT)]
    write_count = 0

    # Source banks
    plans = []
    offsets = []
    steps = []
    for bank in range(BANK_COUNT):
        plan, segments = bank_plan(counts[bank], bank, pass_index, config)
        plans.append(plan)
        offsets.append([segment_offsets(buffers[bank], first[bank], segment, pass_index, config)
                        for segment in segments])
        steps.append([-1 if segment.descending else 1 for segment in segments])
    next_read = [0] * BANK_COUNT
    reserved = [0] * BANK_COUNT
    sram_out = [[] for _ in range(BANK_COUNT)]
    read_register = [[] for _ in range(BANK_COUNT)]
    scatter_queue = [deque() for _ in range(BANK_COUNT)]
    lane_register = [None] * LANE_COUNT
    credits = [config.lane_depth] * LANE_COUNT
    credit_returns = {}

    # Crossbar
    lane_buffer = [[] for _ in range(LANE_COUNT)]
    grant_pointer = [[0] * LANES_PER_BANK for _ in range(2 * BANK_COUNT)] if config.queue_ports else [0] * BANK_COUNT
    accept_pointer = [0] * LANE_COUNT
    receive_count = [[0, 0] for _ in range(BANK_COUNT)]
    count_history = deque(maxlen=3)
    lane_output = []
    crossbar_output = []

    # Destination banks
    delivery_register = [[] for _ in range(BANK_COUNT)]
    receive_queue = [[deque(), deque()] for _ in range(BANK_COUNT)]

    # Stages are updated from the SRAM write back to the source read, so that
    # each one takes its upstream register as it was before the edge.
    edge = 0
    while write_count < total:

        # Read throttle, sampled before this edge's pops
        read_allowed = [reserved[bank] + 2 <= config.scatter_depth for bank in range(BANK_COUNT)]

        # SRAM writes from the receive queues or bypass
        result.busy_banks.append(0)
        for bank in range(BANK_COUNT):
            bank_written = False
            for parity in (0, 1):
                queue = receive_queue[bank][parity]
                queue.extend(entry for entry in delivery_register[bank] if entry.word % 2 == parity)
                if queue:
                    entry = queue.popleft()
                    if written[bank][entry.word] is not None:
                        raise AssertionError(f"bank {bank} word {entry.word} written twice")
                    written[bank][entry.word] = entry.pair
                    next_histograms[bank][digit(entry.pair, pass_index + 1, config.radix_bits)] += 1
                    write_count += 1
                    bank_written = True
                    result.last_write = edge
                    if result.first_write < 0:
                        result.first_write = edge
                result.max_receive = max(result.max_receive, len(queue))
            result.busy_banks[edge] += bank_written

        # Delivery and crossbar output registers
        delivery_register = [[] for _ in range(BANK_COUNT)]
        for entry in crossbar_output:
            delivery_register[entry.bank].append(entry)
        crossbar_output = lane_output

        # The crossbar's count must equal what the bank holds two edges later
        if len(count_history) >= 2:
            for bank in range(BANK_COUNT):
                for parity in (0, 1):
                    held = len(receive_queue[bank][parity]) + sum(
                        1 for entry in delivery_register[bank] if entry.word % 2 == parity)
                    if held != count_history[-2][bank][parity]:
                        raise AssertionError(f"receive count of bank {bank} out of step")

        # Allocation
        if config.queue_ports:
            sent = allocate_queues(lane_buffer, receive_count, grant_pointer, accept_pointer, config)
        else:
            sent = allocate(lane_buffer, receive_count, grant_pointer, accept_pointer, config)
        for lane, _ in sent:
            credit_returns.setdefault(edge + CREDIT_RETURN, []).append(lane)
        lane_output = [entry for _, entry in sent]
        count_history.append([row[:] for row in receive_count])
        result.max_receive_count = max(result.max_receive_count, max(max(row) for row in receive_count))

        # Lane buffers
        for lane in range(LANE_COUNT):
            if lane_register[lane] is not None:
                lane_buffer[lane].append(lane_register[lane])
            result.max_lane = max(result.max_lane, len(lane_buffer[lane]))

        # Request lanes, head of the scatter queue to the lowest lane with a credit
        lane_register = [None] * LANE_COUNT
        for bank in range(BANK_COUNT):
            queue = scatter_queue[bank]
            for lane in range(LANES_PER_BANK * bank, LANES_PER_BANK * (bank + 1)):
                if queue and credits[lane] > 0:
                    lane_register[lane] = queue.popleft()
                    credits[lane] -= 1
                    reserved[bank] -= 1
        for lane in credit_returns.pop(edge, []):
            credits[lane] += 1

        # Offset assignment into the scatter queue
        for bank in range(BANK_COUNT):
            for table, pair in read_register[bank]:
                value = digit(pair, pass_index, config.radix_bits)
                position = offsets[bank][table][value]
                offsets[bank][table][value] += steps[bank][table]
                target = placed_bank(position, pass_index, config)
                scatter_queue[bank].append(Entry(target, position % BANK_PAIRS, pair))
            result.max_scatter = max(result.max_scatter, len(scatter_queue[bank]))
        read_register = sram_out

        # Source reads, throttled on the free scatter-queue entries
        sram_out = [[] for _ in range(BANK_COUNT)]
        for bank in range(BANK_COUNT):
            if next_read[bank] == len(plans[bank]):
                continue
            if not read_allowed[bank]:
                continue
            cycle = plans[bank][next_read[bank]]
            next_read[bank] += 1
            if len({word % 2 for word, _ in cycle}) < len(cycle):
                raise AssertionError(f"bank {bank} reads one SRAM twice in a cycle")
            sram_out[bank] = [(table, buffers[bank][word]) for word, table in cycle]
            reserved[bank] += len(cycle)
            if result.first_read < 0:
                result.first_read = edge

        edge += 1
        if edge > DEADLOCK_EDGES:
            raise AssertionError("scatter pass does not finish")

    return written, next_histograms, result


def allocate_queues(lane_buffer, receive_count, grant_pointer, accept_pointer, config):
    """Match lanes to receive queues, each with two ports; return (lane, entry) for every accepted grant."""
    limit = config.receive_depth - 2
    queues = 2 * BANK_COUNT

    # Requests
    requests = [set() for _ in range(queues)]
    for lane in range(LANE_COUNT):
        for entry in lane_buffer[lane]:
            if receive_count[entry.bank][entry.word % 2] <= limit:
                requests[2 * entry.bank + entry.word % 2].add(lane)

    # Grants, two for each queue. With planes, port j of a queue serves lane j of
    # every bank, with a pointer of its own.
    grants = [[] for _ in range(LANE_COUNT)]
    granted = [[] for _ in range(queues)]
    for queue in range(queues):
        if config.lane_planes:
            for plane in range(LANES_PER_BANK):
                pointer = grant_pointer[queue][plane]
                for step in range(BANK_COUNT):
                    lane = LANES_PER_BANK * ((pointer + step) % BANK_COUNT) + plane
                    if lane in requests[queue]:
                        grants[lane].append(queue)
                        granted[queue].append(lane)
                        break
            continue
        for step in range(LANE_COUNT):
            if len(granted[queue]) == 2:
                break
            lane = (grant_pointer[queue][0] + step) % LANE_COUNT
            if lane in requests[queue]:
                grants[lane].append(queue)
                granted[queue].append(lane)

    # Accepts, one for each lane
    accepted = {}
    for lane in range(LANE_COUNT):
        for step in range(queues):
            queue = (accept_pointer[lane] + step) % queues
            if queue in grants[lane]:
                accepted[lane] = queue
                accept_pointer[lane] = (queue + 1) % queues
                break

    # Grant pointers move past the last accepted grant
    for queue in range(queues):
        taken = [lane for lane in granted[queue] if accepted.get(lane) == queue]
        if config.lane_planes:
            for lane in taken:
                grant_pointer[queue][lane % LANES_PER_BANK] = (lane // LANES_PER_BANK + 1) % BANK_COUNT
        elif taken:
            grant_pointer[queue][0] = (taken[-1] + 1) % LANE_COUNT

    # Oldest entry for the queue, and the receive counts
    sent = []
    new_grants = [[0, 0] for _ in range(BANK_COUNT)]
    for lane in sorted(accepted):
        bank, parity = divmod(accepted[lane], 2)
        for index, entry in enumerate(lane_buffer[lane]):
            if entry.bank == bank and entry.word % 2 == parity:
                sent.append((lane, lane_buffer[lane].pop(index)))
                new_grants[bank][parity] += 1
                break
    for bank in range(BANK_COUNT):
        for parity in (0, 1):
            count = receive_count[bank][parity]
            receive_count[bank][parity] = count + new_grants[bank][parity] - (1 if count else 0)
    return sent


def allocate(lane_buffer, receive_count, grant_pointer, accept_pointer, config):
    """Match lanes to delivery ports; return (lane, entry) for every accepted grant."""
    limit = config.receive_depth - 2

    # Requests
    requests = [set() for _ in range(BANK_COUNT)]
    for lane in range(LANE_COUNT):
        for entry in lane_buffer[lane]:
            if receive_count[entry.bank][entry.word % 2] <= limit:
                requests[entry.bank].add(lane)

    accepted = {}
    ports_left = [PORTS_PER_BANK] * BANK_COUNT
    for round_index in range(config.allocator_rounds):

        # Grants from every destination bank with a free port
        grants = [[] for _ in range(LANE_COUNT)]
        granted = [[] for _ in range(BANK_COUNT)]
        for bank in range(BANK_COUNT):
            for step in range(LANE_COUNT):
                if len(granted[bank]) == ports_left[bank]:
                    break
                lane = (grant_pointer[bank] + step) % LANE_COUNT
                if lane in requests[bank] and lane not in accepted:
                    grants[lane].append(bank)
                    granted[bank].append(lane)

        # Accepts, one grant for each lane
        for lane in range(LANE_COUNT):
            for step in range(BANK_COUNT):
                bank = (accept_pointer[lane] + step) % BANK_COUNT
                if bank in grants[lane]:
                    accepted[lane] = bank
                    ports_left[bank] -= 1
                    if round_index == 0:
                        accept_pointer[lane] = (bank + 1) % BANK_COUNT
                    break

        # Grant pointers move past the last accepted grant of the first round
        if round_index == 0:
            for bank in range(BANK_COUNT):
                taken = [lane for lane in granted[bank] if accepted.get(lane) == bank]
                if taken:
                    grant_pointer[bank] = (taken[-1] + 1) % LANE_COUNT

    # Oldest eligible entry of each accepted lane, and the receive counts
    sent = []
    new_grants = [[0, 0] for _ in range(BANK_COUNT)]
    for lane in sorted(accepted):
        bank = accepted[lane]
        for index, entry in enumerate(lane_buffer[lane]):
            if entry.bank == bank and receive_count[bank][entry.word % 2] <= limit:
                sent.append((lane, lane_buffer[lane].pop(index)))
                new_grants[bank][entry.word % 2] += 1
                break
    for bank in range(BANK_COUNT):
        for parity in (0, 1):
            count = receive_count[bank][parity]
            receive_count[bank][parity] = count + new_grants[bank][parity] - (1 if count else 0)
    return sent


# ----------------------------------------------------------------------------
# Chunk schedule
# ----------------------------------------------------------------------------

@dataclass
class ChunkSchedule:
    pair_count:   int
    passes:       list
    sorted_pairs: list
    drain_wait:   int = 0
    period:       int = 0


def bank_counts(pair_count):
    return [min(max(pair_count - BANK_PAIRS * bank, 0), BANK_PAIRS) for bank in range(BANK_COUNT)]


def sort_chunk(pairs, config=Config()):
    counts = bank_counts(len(pairs))
    buffers = [[None] * BANK_PAIRS for _ in range(BANK_COUNT)]
    histograms = [[0] * config.digit_count for _ in range(BANK_COUNT)]

    # Fill
    for position, pair in enumerate(pairs):
        bank = position >> WORD_BITS
        buffers[bank][position % BANK_PAIRS] = pair
        histograms[bank][digit(pair, 0, config.radix_bits)] += 1

    # Passes
    results = []
    for pass_index in range(config.pass_count):
        buffers, histograms, result = run_pass(buffers, counts, histograms, pass_index, config)
        results.append(result)

    last = config.pass_count - 1
    sorted_pairs = [buffers[placed_bank(position, last, config)][position % BANK_PAIRS]
                    for position in range(len(pairs))]
    schedule = ChunkSchedule(len(pairs), results, sorted_pairs)
    schedule_chunk(schedule, config)
    return schedule


def schedule_chunk(schedule, config):
    """Place the steps of one chunk on edges counted from its first accepted beat."""
    beats = (schedule.pair_count + 1) // 2
    edge = beats - 1 + FILL_WRITE_LATENCY

    # The previous chunk of the same size drains from the edge before this first beat
    drain_last_read = -1 + beats - 1 + DRAIN_READ_LATENCY

    for index, result in enumerate(schedule.passes):
        first_read = edge + HANDOVER + config.prefix_cycles
        if index == 0 and first_read <= drain_last_read:
            schedule.drain_wait = drain_last_read + 1 - first_read
            first_read = drain_last_read + 1
        edge = first_read + result.cycles - 1

    schedule.period = edge + HANDOVER + 1
    return schedule


# ----------------------------------------------------------------------------
# Study
# ----------------------------------------------------------------------------

STUDY_CONFIGS = [
    ("baseline",                         {}),
    ("all ascending",                    {"odd_descending": False}),
    ("one plane",                        {"lane_planes": False}),
    ("RECEIVE_DEPTH 8",                  {"receive_depth": 8}),
    ("SCATTER_DEPTH 32",                 {"scatter_depth": 32}),
    ("bank ports",                       {"queue_ports": False, "receive_depth": 8}),
    ("bank ports, LANE_DEPTH 16",        {"queue_ports": False, "receive_depth": 8, "lane_depth": 16}),
    ("bank ports, two rounds",           {"queue_ports": False, "receive_depth": 8, "allocator_rounds": 2}),
    ("bank ports, LANE_DEPTH 16, 2 rds", {"queue_ports": False, "receive_depth": 8, "lane_depth": 16,
                                          "allocator_rounds": 2}),
    ("rotated first pass",               {"first_pass_rotation": -1}),
    ("rotated first pass, upwards",      {"first_pass_rotation": 1}),
    ("half streams",                     {"half_streams": True}),
]

RADIX_CHOICES = (6, 4)
SPREAD_SEEDS  = range(1, 9)
PERIOD_TARGET = 2800
READ_ORDERS   = ("baseline", "rotated first pass", "rotated first pass, upwards", "half streams")
MESH_STEPS    = (0.2, 0.35, MESH_STEP, 0.7, 1.0)
STEP_SEEDS    = range(1, 5)


def study_config(radix_bits, changes):
    return replace(Config(radix_bits=radix_bits), **changes)


def bin_order_bound(config):
    """Lower bound of the first pass in bin order while the banks stay in step."""
    run = BANK_PAIRS // BANK_COUNT
    window = config.scatter_depth + LANES_PER_BANK * (config.lane_depth + 1)
    groups = 2 if config.odd_descending else 1
    busy = min(BANK_COUNT, groups * (1 + -(-window // run)))
    return window, busy, CHUNK_PAIRS // (PORTS_PER_BANK * busy) + SCATTER_LATENCY


def figure_rows(seed):
    rows = []
    for radix_bits in RADIX_CHOICES:
        for name, changes in STUDY_CONFIGS:
            config = study_config(radix_bits, changes)
            for workload, generate in WORKLOADS.items():
                rows.append((radix_bits, name, workload, sort_chunk(generate(seed), config)))
    return rows


def seed_spread(workload="reference scene", names=None):
    spread = []
    for name, changes in STUDY_CONFIGS:
        if names is not None and name not in names:
            continue
        config = study_config(RADIX_CHOICES[0], changes)
        periods = [sort_chunk(WORKLOADS[workload](seed), config).period for seed in SPREAD_SEEDS]
        spread.append((name, min(periods), sum(periods) / len(periods), max(periods)))
    return spread


def mesh_step_sweep():
    """Mean and largest first pass of mesh order over cursor steps, for each read order."""
    sweep = []
    changes = dict(STUDY_CONFIGS)
    for name in READ_ORDERS:
        config = study_config(RADIX_CHOICES[0], changes[name])
        cells = []
        for step in MESH_STEPS:
            cycles = [sort_chunk(mesh_order(seed, step=step), config).passes[0].cycles for seed in STEP_SEEDS]
            cells.append((sum(cycles) / len(cycles), max(cycles)))
        sweep.append((name, cells))
    return sweep


# ----------------------------------------------------------------------------
# Figures document
# ----------------------------------------------------------------------------

def rst_table(caption, header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", ""]
    lines.append(rule)
    lines.append("   " + " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in cells[1:]:
        lines.append("   " + " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines + [""]


def heading(title, mark):
    return [title, mark * len(title), ""]


def paragraph(text):
    return textwrap.wrap(text, width=76, break_on_hyphens=False) + [""]


def figures_document(seed, rows, spread, mesh_spread, sweep):
    baseline = Config()
    radix_four = replace(baseline, radix_bits=4)
    lines = [
        ".. " + "=" * 75,
        ".. figures.rst : scatter pass and chunk period figures",
        ".. " + "=" * 75,
        f".. Generated by: python3 -m model.cycle_model --seed {seed} --rst model/figures.rst",
        "",
        "=" * 39,
        "Osuna-PBC compactor: model figures",
        "=" * 39,
        "",
    ]

    # Schedule
    lines += heading("1. Chunk schedule", "=")
    lines += paragraph(
        "The cycle model moves every pair of one chunk through the fill, the prefix "
        "steps and the scatter passes, register by register, with the scatter stages "
        "and the allocator of the specification (sections 4 and 5), and checks the "
        "result against a stable sort. Where the specification leaves a choice open, "
        "the head of the scatter queue goes to the lower request lane with a credit, "
        "and an accepted lane sends its oldest eligible entry for the granting bank.")
    lines += paragraph(
        "A pass is counted from the edge of its first source read to the edge of its "
        f"last SRAM write, inclusive, so a pass without contention takes "
        f"{BANK_PAIRS // 2 + SCATTER_LATENCY} cycles. The chunk period runs from the "
        "first accepted beat to the next chunk's first beat, with beats offered in "
        "every cycle. The fixed parts of the schedule are listed below.")
    fixed = [
        ("fill, 2 pairs a beat", f"{CHUNK_PAIRS // 2:,}", f"{CHUNK_PAIRS // 2:,}"),
        ("last fill beat to its SRAM write", FILL_WRITE_LATENCY, FILL_WRITE_LATENCY),
        ("last SRAM write to the next command", HANDOVER, HANDOVER),
        ("READOUT command to first pass read", baseline.prefix_cycles, radix_four.prefix_cycles),
        ("source read to SRAM write", SCATTER_LATENCY, SCATTER_LATENCY),
        ("credit loop, send to reuse", 3 + CREDIT_RETURN, 3 + CREDIT_RETURN),
    ]
    lines += rst_table("Fixed schedule figures (cycles)",
                       ["Step", "RADIX_BITS 6", "RADIX_BITS 4"], fixed)
    lines += paragraph(
        f"The prefix step takes {READOUT_LATENCY} cycles to the first histogram beat at "
        f"the top, ``TABLE_BEATS`` beats, {PREFIX_STAGES} stages of prefix adders and "
        f"{LOAD_LATENCY} cycles to the offset-table write, and the pass reads from the "
        "next edge. The next chunk's fill starts one edge after the end of the last "
        "pass, so the period is the sum of the fill, the hand-overs, the prefix steps "
        "and the passes.")
    drain_wait = max(schedule.drain_wait for *_, schedule in rows)
    drain_read = CHUNK_PAIRS // 2 - 2 + DRAIN_READ_LATENCY
    if drain_wait:
        waiting = f"the first pass waits up to {drain_wait} cycles for its write buffer"
    else:
        waiting = "the first pass never waits for its write buffer in the runs below"
    lines += paragraph(
        f"The previous chunk's drain issues its last read at edge {drain_read:,} of "
        f"the period, and {waiting}.")

    # Pass figures
    lines += heading("2. Pass figures", "=")
    lines += paragraph(
        f"Every workload is one chunk of {CHUNK_PAIRS:,} pairs with seed {seed}. The "
        "baseline is the specification's design: odd banks reading downwards, a "
        "last pass that spreads its positions over the banks, "
        "``LANE_DEPTH`` 8, ``SCATTER_DEPTH`` 16, ``RECEIVE_DEPTH`` 16 and one "
        "allocator round whose destinations are the sixteen receive queues, two "
        "ports each, port j serving lane j of every bank. One plane lets either port "
        "of a queue serve any lane. The rows named bank ports use the earlier allocator, whose "
        "destinations are the eight banks with two ports each, with "
        "``RECEIVE_DEPTH`` 8. A second allocator round lets unmatched banks grant "
        "unmatched lanes, and no pointer moves in it. The last three rows change "
        "the source banks' read order (section 5). The figures are listed "
        "below, in cycles.")
    for radix_bits in RADIX_CHOICES:
        selected = [row for row in rows if row[0] == radix_bits]
        pass_count = len(selected[0][3].passes)
        header = ["Configuration", "Workload"] + [f"Pass {k + 1}" for k in range(pass_count)] + ["Period"]
        body = [[name, workload] + [result.cycles for result in schedule.passes] + [schedule.period]
                for _, name, workload, schedule in selected]
        lines += rst_table(f"Pass figures, RADIX_BITS {radix_bits}", header, body)

    figures = {(radix_bits, name, workload): [result.cycles for result in schedule.passes]
               for radix_bits, name, workload, schedule in rows}
    if all(figures[key] == figures[(key[0], "SCATTER_DEPTH 32", key[2])]
           for key in figures if key[1] == "baseline"):
        lines += paragraph(
            "A deeper scatter queue changes no figure, because the lane buffers and "
            "the allocator, not the source reads, limit every pass.")

    # Seed spread
    lines += heading("3. Reference scene", "=")
    fixed_part = {}
    for radix_bits, name, workload, schedule in rows:
        fixed_part[radix_bits] = schedule.period - sum(result.cycles for result in schedule.passes)
    budget = PERIOD_TARGET - fixed_part[6]
    per_pass_four = (PERIOD_TARGET - fixed_part[4]) // radix_four.pass_count
    too_short = per_pass_four < BANK_PAIRS // 2 + SCATTER_LATENCY
    lines += paragraph(
        f"The throughput target of {PERIOD_TARGET:,} cycles is set on the reference "
        f"scene. With ``RADIX_BITS`` 6 the fixed part of the period is "
        f"{fixed_part[6]:,} cycles, so the passes may take {budget} cycles together, "
        f"{budget // baseline.pass_count} each on average. With ``RADIX_BITS`` 4 the "
        f"fixed part is {fixed_part[4]:,} cycles, and each pass would have to take "
        f"{per_pass_four} cycles"
        + (", less than a pass without contention" if too_short else "")
        + f". The period over seeds {SPREAD_SEEDS[0]} to {SPREAD_SEEDS[-1]} "
        "with ``RADIX_BITS`` 6 is listed below.")
    lines += rst_table("Reference scene period over seeds (cycles)",
                       ["Configuration", "Minimum", "Mean", "Maximum"],
                       [(name, low, f"{mean:.0f}", high) for name, low, mean, high in spread])
    meeting = [name for name, _, _, high in spread if high <= PERIOD_TARGET]
    if meeting:
        lines += paragraph("The target is met on every seed by " + " and ".join(meeting) + " only.")
    else:
        lines += paragraph("No configuration meets the target on every seed.")

    # Bin order
    lines += heading("4. Bin order", "=")
    window, busy, bound = bin_order_bound(baseline)
    _, busy_ascending, bound_ascending = bin_order_bound(replace(baseline, odd_descending=False))
    first_pass = {name: schedule.passes[0].cycles for radix_bits, name, workload, schedule in rows
                  if radix_bits == 6 and workload == "bin order"}
    run = BANK_PAIRS // BANK_COUNT
    lines += paragraph(
        "In bin order every bank holds the same digit sequence. In the first pass a "
        f"bank reading upwards sends {run} pairs to destination bank 0, then {run} to "
        "bank 1, and so on, and a bank reading downwards starts at bank 7. A bank "
        f"holds at most {window} pairs that are read but not granted (scatter queue, "
        f"lane registers and lane buffers), less than one run of {run}, so while the "
        "banks stay in step the banks reading in one direction keep at most two "
        "destination banks busy. A destination bank takes two pairs a cycle, which "
        f"gives at least {bound_ascending:,} cycles with every bank ascending "
        f"({busy_ascending} banks busy) and {bound} cycles with odd banks descending "
        f"({busy} banks busy). The model gives {first_pass['all ascending']:,} and "
        f"{first_pass['baseline']} cycles. The round-robin allocator keeps the banks "
        "close to step, and a schedule that staggers them could beat the bound.")

    # Read orders
    lines += heading("5. Read order of the first pass", "=")
    lines += paragraph(
        "In the rotated first pass, bank b reads its buffer from the split word "
        f"{ROTATION_STEP} * (-b mod {BANK_COUNT}) up to its last word, then, after one "
        "idle cycle, from word 0 up to the split, and every bank reads upwards. The "
        "words from the split on take running offsets that start after the pairs of "
        "the same digit below the split, and the words below it start at the digit's "
        "first position in the bank, so the pass stays stable. The second pass reads "
        "as in the baseline. In bin order the eight banks start on eight different "
        "destination banks and move on together, so every destination bank takes two "
        f"pairs a cycle. The upwards variant splits bank b at word {ROTATION_STEP} * b, "
        "which gives bin order the same schedule.")
    lines += paragraph(
        "With half streams, every bank reads two streams over the two halves of its "
        "buffer, one word a cycle each from different SRAMs, in the bank's own "
        "direction and with a running-offset table for each half. In bin order the "
        "streams of the banks that read in one direction still move together, so "
        "about four destination banks are busy, each asked for four pairs a cycle.")
    lines += paragraph(
        f"The figures with seed {seed} and ``RADIX_BITS`` 6 are listed below, in cycles "
        "except busy banks, the mean number of destination banks written in a cycle "
        "from the first write of the first pass to its last.")
    body = []
    for workload in WORKLOADS:
        for radix_bits, name, row_workload, schedule in rows:
            if radix_bits == 6 and row_workload == workload and name in READ_ORDERS:
                body.append([workload, name] + [result.cycles for result in schedule.passes]
                            + [schedule.period, f"{schedule.passes[0].mean_busy_banks:.1f}"])
    lines += rst_table("Read orders",
                       ["Workload", "Read order", "Pass 1", "Pass 2", "Period", "Busy banks"], body)
    periods = {(name, workload): schedule.period for radix_bits, name, workload, schedule in rows
               if radix_bits == 6}
    lines += paragraph(
        "Mesh order is the workload that a fixed split can harm. Its banks start "
        "about 110 bins apart, so each bank starts about two destination banks "
        "below the one before it, and the upwards split moves each bank about as "
        "far the other way, which lines the banks up again. The period of mesh "
        f"order over seeds {SPREAD_SEEDS[0]} to {SPREAD_SEEDS[-1]} is listed below.")
    lines += rst_table("Mesh order period over seeds (cycles)",
                       ["Read order", "Minimum", "Mean", "Maximum"],
                       [(name, low, f"{mean:.0f}", high) for name, low, mean, high in mesh_spread])
    step_means = {name: sum(mean for mean, _ in cells) / len(cells) for name, cells in sweep}
    lines += paragraph(
        "How far the banks start apart depends on the mesh's density, so the first "
        "pass of mesh order was also taken over the cursor step, the chance that the "
        f"cursor moves on after a primitive ({MESH_STEP} in the workload), with seeds "
        f"{STEP_SEEDS[0]} to {STEP_SEEDS[-1]}. The mean and the largest first pass are "
        "listed below, in cycles.")
    lines += rst_table("Mesh order first pass over the cursor step (cycles, mean/largest)",
                       ["Read order"] + [f"step {step}" for step in MESH_STEPS] + ["Mean"],
                       [[name] + [f"{mean:.0f}/{high}" for mean, high in cells] + [f"{step_means[name]:.0f}"]
                        for name, cells in sweep])
    rotated = {workload: periods[("rotated first pass", workload)] for workload in WORKLOADS}
    over = [workload for workload, period in rotated.items() if period > PERIOD_TARGET]
    mesh_high = {name: high for name, _, _, high in mesh_spread}
    lines += paragraph(
        "No fixed read order is neutral for every regular input, but over these steps "
        f"the rotated first pass gives a mean first pass of {step_means['rotated first pass']:.0f} "
        f"cycles against {step_means['baseline']:.0f} in the baseline. With seed {seed} it "
        + ("meets the target on every workload" if not over else "misses the target on " + " and ".join(over))
        + f", and over seeds mesh order reaches {mesh_high['rotated first pass']:,} cycles "
        f"against {mesh_high['baseline']:,} in the baseline.")

    # Occupancy
    lines += heading("6. Buffer occupancy", "=")
    lines += paragraph(
        "The largest occupancy seen in the baseline with ``RADIX_BITS`` 6 is listed "
        "below. The receive count is the crossbar's count of a receive queue. It "
        "also covers the delivery register and the pair being written, so the queue "
        "itself never holds more than ``RECEIVE_DEPTH`` - 2 pairs.")
    occupancy = []
    for radix_bits, name, workload, schedule in rows:
        if radix_bits == 6 and name == "baseline":
            occupancy.append((workload,
                              max(result.max_scatter for result in schedule.passes),
                              max(result.max_lane for result in schedule.passes),
                              max(result.max_receive for result in schedule.passes),
                              max(result.max_receive_count for result in schedule.passes)))
    lines += rst_table("Largest occupancy, baseline (entries)",
                       ["Workload", "Scatter queue", "Lane buffer", "Receive queue", "Receive count"],
                       occupancy)
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rst", help="write the figures document to this file")
    arguments = parser.parse_args()

    rows = figure_rows(arguments.seed)
    for radix_bits, name, workload, schedule in rows:
        passes = " ".join(f"{result.cycles:5d}" for result in schedule.passes)
        print(f"{radix_bits:2d}  {name:26s} {workload:16s} {passes:18s} {schedule.period:6d}")

    if arguments.rst:
        spread = seed_spread()
        mesh_spread = seed_spread("mesh order", READ_ORDERS)
        sweep = mesh_step_sweep()
        with open(arguments.rst, "w") as document:
            document.write(figures_document(arguments.seed, rows, spread, mesh_spread, sweep))


if __name__ == "__main__":
    main()
