#!/usr/bin/env python3
import argparse
import os
import random
import statistics
import sys
import time
from collections import deque
from dataclasses import dataclass, field

# SIZES
SLICES = 4
SETS = 512
WAYS = 2
STORE_ENTRIES = 16
MAX_DISPLACEMENT = 7
LIST_ENTRIES = 1024
MAX_EDGES = 4096
MAX_SHIFT = 28
ID_BITS = 30
KEY_BITS = 28
INDEX_BITS = 9
ID_BUFFER_KEYS = 4096

# ENCODINGS
ERROR_ID = 0xFFFF
EMPTY_WORD = 0xFFFFFFFF
ID_MASK = (1 << ID_BITS) - 1

# STATUS AND IRQ_STATUS BITS
STATUS_BUSY = 1 << 0
STATUS_DONE = 1 << 1
STATUS_ERR_TABLE = 1 << 2
STATUS_ERR_LIST = 1 << 3
STATUS_START_REFUSED = 1 << 4
IRQ_DONE = 1 << 0
IRQ_ERROR = 1 << 2

# SLOW PATH
# Each neighbour set read on the slow path costs a read cycle and a compare cycle. A relabel lookup
# that probes also holds both lanes for a stop cycle and an answer cycle.
PROBE_CYCLES = 2
RELABEL_PROBE_CYCLES = 2
# The lanes stall only for a key on the slow path, so a key found at home or in the store costs
# nothing. Before commit 186747a they stalled on the spill flag alone, and such a key cost the stop
# and answer cycles (2), which --found-stall 2 reproduces.
RELABEL_FOUND_STALL = 0


def key_of(node_id, shift):
    low = node_id & ((1 << shift) - 1)
    high = node_id >> (shift + 2)
    return (high << shift) | low


def slice_of(node_id, shift):
    return (node_id >> shift) & 3


def id_of(key, slice_index, shift):
    low = key & ((1 << shift) - 1)
    high = key >> shift
    return (high << (shift + 2)) | (slice_index << shift) | low


class SliceTable:
    """Dedup table of one slice: 512 sets of two ways, overflow store, displacement, unique list."""

    def __init__(self):
        self.ways = [[None, None] for _ in range(SETS)]
        self.spill = [False] * SETS
        self.store = {}
        self.keys = []
        self.err_table = False
        self.err_list = False
        self.displaced = 0
        self.largest_displacement = 0
        self.dropped = 0

    def find(self, key):
        """Return (offset or None, neighbour sets read); 0 sets when the lookup stays on the fast path."""
        home = key & (SETS - 1)
        tag = key >> INDEX_BITS
        for entry in self.ways[home]:
            if entry is not None and entry[0] == tag and entry[2] == 0:
                return entry[1], 0
        if key in self.store:
            return self.store[key], 0

        # a key is displaced only past sets that were full, and no entry leaves a set within a batch
        if None in self.ways[home] or len(self.store) < STORE_ENTRIES:
            return None, 0
        for distance in range(1, MAX_DISPLACEMENT + 1):
            ways = self.ways[(home + distance) % SETS]
            for entry in ways:
                if entry is not None and entry[0] == tag and entry[2] == distance:
                    return entry[1], distance
            if None in ways:
                return None, distance
        return None, MAX_DISPLACEMENT

    def dedup(self, key):
        """Look up or insert one key; return the slow-path cycles that it cost (0 on the fast path)."""
        offset, probes = self.find(key)
        cost = PROBE_CYCLES * probes
        if offset is not None:
            return cost

        # list full
        if len(self.keys) == LIST_ENTRIES:
            self.err_list = True
            self.dropped += 1
            return cost

        home = key & (SETS - 1)
        tag = key >> INDEX_BITS
        offset = len(self.keys)

        # home ways
        for way in range(WAYS):
            if self.ways[home][way] is None:
                self.ways[home][way] = (tag, offset, 0)
                self.keys.append(key)
                return cost

        # overflow store
        if len(self.store) < STORE_ENTRIES:
            self.store[key] = offset
            self.keys.append(key)
            return cost

        # displacement into the set where the probes stopped
        target = (home + probes) % SETS
        for way in range(WAYS):
            if self.ways[target][way] is None:
                self.ways[target][way] = (tag, offset, probes)
                self.spill[home] = True
                self.keys.append(key)
                self.displaced += 1
                self.largest_displacement = max(self.largest_displacement, probes)
                return cost
        self.err_table = True
        self.dropped += 1
        return cost

    def lookup(self, key):
        """Return (offset or None, relabel class): sets read on the slow path, -1 for a key found at
        home or in the store while its home set has spilled, else 0."""
        offset, probes = self.find(key)
        if not self.spill[key & (SETS - 1)]:
            return offset, 0
        if probes:
            return offset, probes
        return offset, -1

    def relabel(self, key, base):
        """Return (local ID, slow-path cycles of the lookup alone); only a miss whose home set has
        spilled probes."""
        offset, lookup_class = self.lookup(key)
        cost = relabel_stall([lookup_class])
        if offset is None:
            return ERROR_ID, cost
        return base + offset, cost


def relabel_stall(classes, found_stall=None):
    """Cycles that a pair of relabel lookups holds both lanes of its slice (the stop cycle, the probes
    of each lane in turn and the answer cycle), from the lookups' relabel classes."""
    if found_stall is None:
        found_stall = RELABEL_FOUND_STALL
    probes = 0
    found_spilled = False
    for lookup_class in classes:
        if lookup_class > 0:
            probes += lookup_class
        elif lookup_class < 0:
            found_spilled = True
    if probes:
        return RELABEL_PROBE_CYCLES + PROBE_CYCLES * probes
    return found_stall if found_spilled else 0


@dataclass
class BatchResult:
    refused: bool
    edge_count: int
    slice_shift: int
    edge_beats: list = field(default_factory=list)
    uniq_beats: list = field(default_factory=list)
    unique_counts: list = field(default_factory=lambda: [0] * SLICES)
    bases: list = field(default_factory=lambda: [0] * SLICES)
    err_table: bool = False
    err_list: bool = False
    status: int = 0
    irq_status: int = 0
    error_keys: int = 0
    displaced: int = 0
    largest_displacement: int = 0
    dedup_slow_cycles: int = 0
    relabel_slow_cycles: int = 0
    slice_streams: list = field(default_factory=list)
    dedup_costs: list = field(default_factory=list)
    relabel_costs: list = field(default_factory=list)
    dedup_placed: list = field(default_factory=list)
    relabel_classes: list = field(default_factory=list)
    beat_slices: list = field(default_factory=list)


def edge_ids(beats, edge_count):
    """Return [(src, dst)] for the batch; reserved bits and the unused upper edge are ignored."""
    edges = []
    for index in range(edge_count):
        beat = beats[index // 2]
        word = (beat >> (64 * (index % 2))) & ((1 << 64) - 1)
        edges.append((word & ID_MASK, (word >> 32) & ID_MASK))
    return edges


def run_batch(edge_count, slice_shift, beats, words=True):
    """Model one batch from the sampler beats to every output that the ports and registers show.
    Without words, the output beats are left out and only what the cycle model needs is kept."""
    if not 1 <= edge_count <= MAX_EDGES or not 0 <= slice_shift <= MAX_SHIFT:
        return BatchResult(refused=True, edge_count=edge_count, slice_shift=slice_shift,
                           status=STATUS_START_REFUSED)
    ids = []
    for src, dst in edge_ids(beats, edge_count):
        ids += [src, dst]
    return run_ids(edge_count, slice_shift, ids, words)


def run_ids(edge_count, slice_shift, ids, words=True):
    """run_batch for the endpoint IDs in edge order (src0, dst0, src1, dst1, ...)."""
    result = BatchResult(refused=False, edge_count=edge_count, slice_shift=slice_shift)
    ids = ids[:2 * edge_count]
    low_mask = (1 << slice_shift) - 1
    high_shift = slice_shift + 2
    slices = [(node_id >> slice_shift) & 3 for node_id in ids]
    keys = [((node_id >> high_shift) << slice_shift) | (node_id & low_mask) for node_id in ids]
    result.beat_slices = [slices[index:index + 4] for index in range(0, len(ids), 4)]
    result.slice_streams = streams = [[] for _ in range(SLICES)]
    appends = [stream.append for stream in streams]
    for key, slice_index in zip(keys, slices):
        appends[slice_index](key)

    # Scatter and dedup, slice by slice in the order of arrival. A later arrival of a key costs what
    # its first did: the table only fills, and a found key's sets and a dropped key's sets stay as
    # they were.
    tables = [SliceTable() for _ in range(SLICES)]
    result.dedup_costs = []
    result.dedup_placed = []
    for table, stream in zip(tables, streams):
        seen = {}
        placed = [False] * len(stream)
        for position, key in enumerate(stream):
            if key not in seen:
                listed = len(table.keys)
                seen[key] = table.dedup(key)
                placed[position] = len(table.keys) != listed
        costs = [seen[key] for key in stream]
        result.dedup_costs.append(costs)
        result.dedup_placed.append(placed)
        result.dedup_slow_cycles += sum(costs)

    # prefix sum
    base = 0
    for slice_index, table in enumerate(tables):
        result.unique_counts[slice_index] = len(table.keys)
        result.bases[slice_index] = base
        base += len(table.keys)

    # relabel, each key looked up once in the final tables
    result.relabel_costs = []
    result.relabel_classes = []
    local_ids = []
    for slice_index, (table, stream) in enumerate(zip(tables, streams)):
        known = {}
        for key in stream:
            if key not in known:
                offset, lookup_class = table.lookup(key)
                local_id = ERROR_ID if offset is None else result.bases[slice_index] + offset
                known[key] = (local_id, lookup_class, relabel_stall([lookup_class]))
        entries = [known[key] for key in stream]
        result.relabel_classes.append([entry[1] for entry in entries])
        relabel_costs = [entry[2] for entry in entries]
        result.relabel_costs.append(relabel_costs)
        result.relabel_slow_cycles += sum(relabel_costs)
        result.error_keys += sum(1 for entry in entries if entry[0] == ERROR_ID)
        local_ids.append(known)
    lanes = [ids[index:index + 4] for index in range(0, len(ids), 4)]
    if words:
        positions = [0] * SLICES
        for beat_slices, beat_ids in zip(result.beat_slices, lanes):
            word = 0
            for lane in range(4):
                local_id = ERROR_ID
                if lane < len(beat_ids):
                    slice_index = beat_slices[lane]
                    key = streams[slice_index][positions[slice_index]]
                    positions[slice_index] += 1
                    local_id = local_ids[slice_index][key][0]
                word |= local_id << (16 * lane)
            result.edge_beats.append(word)

    # unique list
    for slice_index, table in enumerate(tables):
        if not words:
            break
        for row in range(0, len(table.keys), 4):
            word = 0
            for position in range(4):
                if row + position < len(table.keys):
                    value = id_of(table.keys[row + position], slice_index, slice_shift)
                else:
                    value = EMPTY_WORD
                word |= value << (32 * position)
            result.uniq_beats.append(word)

    # status
    result.err_table = any(table.err_table for table in tables)
    result.err_list = any(table.err_list for table in tables)
    result.displaced = sum(table.displaced for table in tables)
    result.largest_displacement = max(table.largest_displacement for table in tables)
    result.status = STATUS_DONE
    if result.err_table:
        result.status |= STATUS_ERR_TABLE
    if result.err_list:
        result.status |= STATUS_ERR_LIST
    result.irq_status = IRQ_DONE
    if result.err_table or result.err_list:
        result.irq_status |= IRQ_ERROR
    return result


# CASE GENERATION

def choose_ids(rng, unique, shift, pattern, target_slice):
    """Return `unique` distinct IDs in the order of their first arrival."""
    if pattern == "uniform":
        return rng.sample(range(1 << ID_BITS), unique)
    if pattern == "one_slice":
        keys = rng.sample(range(1 << KEY_BITS), unique)
    elif pattern == "one_set":
        index = rng.randrange(SETS)
        tags = rng.sample(range(1 << (KEY_BITS - INDEX_BITS)), unique)
        keys = [(tag << INDEX_BITS) | index for tag in tags]
    elif pattern == "full_list":
        tags = rng.sample(range(1 << (KEY_BITS - INDEX_BITS)), unique)
        keys = [(tag << INDEX_BITS) | (position % SETS) for position, tag in enumerate(tags)]
    else:
        raise ValueError(f"unknown pattern {pattern}")
    return [id_of(key, target_slice, shift) for key in keys]


def endpoint_ids(seed, edges, unique, shift=None, pattern="uniform", target_slice=0):
    """Return (slice_shift, IDs of the 2 x edges endpoints in edge order, generator) for a batch whose
    IDs first arrive in the order choose_ids gives."""
    rng = random.Random(seed)
    if shift is None:
        shift = rng.randrange(MAX_SHIFT + 1)
    endpoints = 2 * edges
    unique = min(unique, endpoints)
    ids = choose_ids(rng, unique, shift, pattern, target_slice)

    # Every ID once, the rest drawn again, then shuffled. The draws are those of rng.randrange and
    # rng.shuffle written out, which takes a third of the time; a test holds them equal.
    getrandbits = rng.getrandbits
    order = list(range(unique))
    bits = unique.bit_length()
    for _ in range(endpoints - unique):
        value = getrandbits(bits)
        while value >= unique:
            value = getrandbits(bits)
        order.append(value)
    for index in range(len(order) - 1, 0, -1):
        limit = index + 1
        bits = limit.bit_length()
        other = getrandbits(bits)
        while other >= limit:
            other = getrandbits(bits)
        order[index], order[other] = order[other], order[index]

    # renamed, so that first arrivals follow the list
    rename = {}
    for position in order:
        if position not in rename:
            rename[position] = len(rename)
    return shift, [ids[rename[position]] for position in order], rng


def make_beats(seed, edges, unique, shift=None, pattern="uniform", target_slice=0, clean=False):
    """Return (slice_shift, beats) for a batch whose IDs first arrive in the order choose_ids gives."""
    shift, sequence, rng = endpoint_ids(seed, edges, unique, shift, pattern, target_slice)
    beats = []
    for beat_index in range((edges + 1) // 2):
        word = 0
        for edge in range(2):
            index = 2 * beat_index + edge
            if index < edges:
                src, dst = sequence[2 * index], sequence[2 * index + 1]
            elif clean:
                src, dst = 0, 0
            else:
                src, dst = rng.randrange(1 << ID_BITS), rng.randrange(1 << ID_BITS)
            if not clean:
                src |= rng.randrange(4) << ID_BITS
                dst |= rng.randrange(4) << ID_BITS
            word |= (src | (dst << 32)) << (64 * edge)
        beats.append(word)
    return shift, beats


def spill_found_beats(seed, edges, shift=MAX_SHIFT, target_slice=1, clean=False):
    """Return (slice_shift, beats) for a batch whose IDs all go to one slice, with 100 spilled sets
    whose home keys make up most of the lookups. Sets 4i and 4i + 2 (banks 0 and 2) each hold two
    keys at home and displace a third into the set above, once set 511 has filled its ways and the
    store. The later lookups alternate between the two banks, so the lanes take two keys a cycle, and
    one lookup in 32 is a displaced key, which takes the slow path."""
    rng = random.Random(seed)
    spilled_pairs = 100

    def key(tag, index):
        return (tag << INDEX_BITS) | index

    # first arrivals: set 511 with the whole store, then each spilled set
    sequence = [key(tag, SETS - 1) for tag in rng.sample(range(1, 1 << 19), WAYS + STORE_ENTRIES)]
    home_keys = [[], []]
    displaced_keys = [[], []]
    for pair in range(spilled_pairs):
        for bank, index in enumerate((4 * pair, 4 * pair + 2)):
            tags = rng.sample(range(1, 1 << 19), WAYS + 1)
            keys = [key(tag, index) for tag in tags]
            sequence += keys
            home_keys[bank] += keys[:WAYS]
            displaced_keys[bank].append(keys[WAYS])

    # lookups in alternating banks
    while len(sequence) < 2 * edges:
        bank = len(sequence) % 2
        if len(sequence) % 32 == 0:
            sequence.append(rng.choice(displaced_keys[bank]))
        else:
            sequence.append(rng.choice(home_keys[bank]))
    sequence = sequence[:2 * edges]

    beats = []
    for beat_index in range((edges + 1) // 2):
        word = 0
        for lane in range(4):
            position = 4 * beat_index + lane
            if position < len(sequence):
                node_id = id_of(sequence[position], target_slice, shift)
            elif clean:
                node_id = 0
            else:
                node_id = rng.randrange(1 << ID_BITS)
            if not clean:
                node_id |= rng.randrange(4) << ID_BITS
            word |= node_id << (32 * lane)
        beats.append(word)
    return shift, beats


def write_hex(path, values, digits, command):
    with open(path, "w") as handle:
        handle.write(f"// made by {command}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(directory, edge_count, slice_shift, beats, result, command, cycles=None):
    """Write the batch's input and expected outputs as hex files for $readmemh, and with cycles the
    cycle model's BATCH_CYCLES and its count with the old found-key stall."""
    os.makedirs(directory, exist_ok=True)
    summary = [
        edge_count,
        slice_shift,
        len(beats),
        len(result.edge_beats),
        len(result.uniq_beats),
        result.status,
        *result.unique_counts,
        *result.bases,
        result.irq_status,
        result.error_keys,
    ]
    write_hex(os.path.join(directory, "batch.hex"), summary, 8, command)
    write_hex(os.path.join(directory, "smp.hex"), beats, 32, command)
    write_hex(os.path.join(directory, "edge.hex"), result.edge_beats, 16, command)
    write_hex(os.path.join(directory, "uniq.hex"), result.uniq_beats, 32, command)
    if cycles is not None:
        write_hex(os.path.join(directory, "cycles.hex"), cycles, 8, command)


# MONTE CARLO OF TABLE CAPACITY

def monte_carlo(batches, unique, seed, occurrences, one_slice=False, margin=None):
    """Insert `unique` distinct uniformly spread keys per batch; count displacement and losses."""
    rng = random.Random(seed)
    shift = MAX_SHIFT
    needing_displacement = 0
    with_err_table = 0
    displaced_counts = []
    dropped_counts = []
    largest_displacement = 0
    slow_cycles = []
    for _ in range(batches):
        tables = [SliceTable() for _ in range(SLICES)]
        dedup_slow = 0
        if one_slice:
            members = [(0, key) for key in rng.sample(range(1 << KEY_BITS), unique)]
        else:
            members = [(slice_of(node_id, shift), key_of(node_id, shift))
                       for node_id in rng.sample(range(1 << ID_BITS), unique)]
        for slice_index, key in members:
            dedup_slow += tables[slice_index].dedup(key)

        # later arrivals and relabel lookups, each key used `occurrences` times
        relabel_slow = 0
        for slice_index, key in members:
            table = tables[slice_index]
            _, probes = table.find(key)
            dedup_slow += (occurrences - 1) * PROBE_CYCLES * probes
            relabel_slow += occurrences * table.relabel(key, 0)[1]

        displaced = sum(table.displaced for table in tables)
        dropped = sum(table.dropped for table in tables)
        displaced_counts.append(displaced)
        dropped_counts.append(dropped)
        slow_cycles.append((dedup_slow, relabel_slow))
        if displaced or dropped:
            needing_displacement += 1
        if any(table.err_table for table in tables):
            with_err_table += 1
        largest_displacement = max([largest_displacement] + [t.largest_displacement for t in tables])
    totals = sorted(cycles[0] + cycles[1] for cycles in slow_cycles)
    return {
        "batches": batches,
        "unique": unique,
        "slow_p99": totals[int(0.99 * batches)],
        "slow_p999": totals[int(0.999 * batches)],
        "slow_max": totals[-1],
        "over_margin": None if margin is None else sum(1 for total in totals if total > margin),
        "needing_displacement": needing_displacement,
        "with_err_table": with_err_table,
        "displaced_mean": statistics.mean(displaced_counts),
        "displaced_max": max(displaced_counts),
        "dropped_mean": statistics.mean(dropped_counts),
        "dropped_max": max(dropped_counts),
        "largest_displacement": largest_displacement,
        "dedup_slow_mean": statistics.mean(cycles[0] for cycles in slow_cycles),
        "dedup_slow_max": max(cycles[0] for cycles in slow_cycles),
        "relabel_slow_mean": statistics.mean(cycles[1] for cycles in slow_cycles),
        "relabel_slow_max": max(cycles[1] for cycles in slow_cycles),
    }


# CYCLE MODEL OF THE RTL
# The model steps the RTL's control registers cycle by cycle. It carries no data, only which key
# or beat sits where, and takes every lookup's outcome from the reference model above. Cycle 0 is
# the cycle after the edge that accepts START, so BATCH_CYCLES is the cycle in which the last unique
# beat transfers, plus one. The relabel phase starts from an idle pipeline, so several found-key
# stalls can share one run of scatter and drain.
#
# Stages, each a register of the RTL (cycle = the cycle in which the later signal is first seen):
#   sampler ready                1   ready flop loaded at the accepting edge + 1 (riu_hub_ingress)
#   transfer to queue head       2   link register, beat queue level (riu_hub_ingress, riu_hub_queue)
#   relabel read to queue head   3   reader push register, link register, queue level (riu_hub_reader)
#   issue to slice queue         3   landing, far-leg (riu_spine_forward), slice input register; a key
#                                    meeting an empty queue leaves in the cycle it arrives
#   release to usable credit     3   slice credit register, far-leg return register, credit counter
#   ID buffer row                1   holding register, then the bank write; a read returns to a row
#                                    buffer 2 cycles later (riu_slice_idbuf)
#   dedup feed to decision       2   issue and resolve registers; a probe holds the loop 2 cycles a set
#   slice drained to idle seen   3   active, busy register (riu_slice_control), status return register
#   relabel pop to compare       1   lane registers with the table read (riu_slice_relabel)
#   compare to counted response  2   slice response register, response queue level (riu_spine_response)
#   route entry to head          1   route copy register (riu_spine_forward), then the route queue head
#   assembly to edge_valid       1   edge output register (riu_spine_reassembly)
#   assembly to usable entry     2   release register, reservation counter (riu_spine_credit)
#   pull to readout entry        7   ROW_RETURN

INGRESS_DEPTH = 16      # riu_slice INGRESS_DEPTH, and the top's credit counters (riu_spine_credit)
RESPONSE_DEPTH = 16     # response queue entries per slice, reserved at issue (riu_spine_credit)
ROUTE_DEPTH = 16        # route entries of relabel beats (riu_spine_credit)
HUB_QUEUE_DEPTH = 4     # beat queue between the link register and the issue check (riu_hub_queue)
ID_BUFFER_ROWS = 1024   # ID buffer rows of four keys per slice (riu_slice_idbuf)
DRAIN_WAIT = 8          # cycles the sequencer waits after SCATTER_END before it reads busy
UNIQUE_BUFFER = 8       # readout buffer entries of unique rows (riu_spine_unique)
ROW_RETURN = 7          # pull to a filled readout entry: landing, far-leg, slice input, list read,
                        # slice row register, return register, entry (riu_spine_unique, riu_slice_ulist)

CMD_START, CMD_SCATTER_END, CMD_RELABEL, CMD_UNIQUE = range(4)


@dataclass
class Stimulus:
    """What the bench does at the ports, in cycles after the accepting edge: the cycle from which
    the first sampler beat is offered, the idle cycles that the sampler puts between a transfer and
    the next beat, and edge_ready and uniq_ready per cycle. None is always offered, or always ready;
    cycles beyond a list are ready."""
    first_offer: int = None
    gaps: list = None
    edge_ready: list = None
    uniq_ready: list = None


def beat_keys_per_slice(result):
    """Keys per slice of every beat, kept with the result for later runs of the cycle model."""
    counts = getattr(result, "beat_counts", None)
    if counts is None:
        counts = []
        for lane_slices in result.beat_slices:
            beat = [0, 0, 0, 0]
            for slice_index in lane_slices:
                beat[slice_index] += 1
            counts.append(beat)
        result.beat_counts = counts
    return counts


def scatter_phase(result, stimulus, depth, figures, record):
    """Step the batch from cycle 0 through scatter and the dedup drain; return the cycle in which the
    sequencer is in its prefix-sum phase. Every slice, queue and counter is then idle."""
    beat_counts = beat_keys_per_slice(result)
    beat_total = len(beat_counts)
    last_beat = beat_total - 1
    dedup_costs = result.dedup_costs
    placed_keys = result.dedup_placed
    offered_from = -1 if stimulus.first_offer is None else stimulus.first_offer
    gaps = stimulus.gaps
    smp_times = figures["smp_times"]

    # sequencer: the accepting edge has sent START
    scattering = True
    cmd_valid = True
    cmd_code = CMD_START
    drain_count = 0

    # hub: sampler link, link register, beat queue
    ready_q = False
    remaining = 0
    taken = 0
    in_valid = False
    in_beat = 0
    beats = deque()

    # spine: credits, and the landing, far-leg and slice input registers (keys per slice, command)
    credit = [depth] * SLICES
    credit_return = [0] * SLICES
    slice_credit = [0] * SLICES
    landing = far = arriving = None
    landing_cmd = far_cmd = arriving_cmd = None

    # slices: ingress queue (keys, then at most one command), control, ID buffer, dedup loop, unique list
    waiting = [0] * SLICES
    cmd_waiting = [None] * SLICES
    scatter_ended = [True] * SLICES
    active = [False] * SLICES
    busy = [False] * SLICES
    status_busy = [False] * SLICES
    fill = [0] * SLICES
    hold_valid = [False] * SLICES
    hold_size = [0] * SLICES
    stored = [deque() for _ in range(SLICES)]
    write_row = [0] * SLICES
    read_row = [0] * SLICES
    read_pending = [0] * SLICES
    row_buffers = [deque() for _ in range(SLICES)]   # sizes of the rows in the two row buffers, oldest first
    word_index = [0] * SLICES
    fed = [0] * SLICES
    issue_key = [None] * SLICES
    resolve_key = [None] * SLICES
    normal_from = [0] * SLICES
    probe_end = [-1] * SLICES
    probe_key = [0] * SLICES
    unique_total = [0] * SLICES
    appended = [None] * SLICES
    dirty = [False] * SLICES
    write_request = [False] * SLICES

    cycle = 0
    while True:
        slices_idle = not (status_busy[0] or status_busy[1] or status_busy[2] or status_busy[3])

        # ISSUE
        # The queue head leaves when every slice that it addresses has a credit for each of its keys,
        # and never beside a command
        issue = False
        if beats and not cmd_valid:
            head = beats[0]
            counts = beat_counts[head]
            issue = counts[0] <= credit[0] and counts[1] <= credit[1] and counts[2] <= credit[2] and \
                counts[3] <= credit[3]
        level_next = len(beats) + in_valid - issue

        # SAMPLER LINK
        # Ready comes from a flop, formed for either outcome of the link's valid
        accept = ready_q and taken < beat_total and cycle >= offered_from
        if not scattering:
            ready_next = False
        elif accept:
            ready_next = remaining != 1 and level_next < HUB_QUEUE_DEPTH - 1
        elif cmd_valid and cmd_code == CMD_START:
            ready_next = beat_total != 0 and level_next < HUB_QUEUE_DEPTH
        else:
            ready_next = remaining != 0 and level_next < HUB_QUEUE_DEPTH

        # SLICES
        for s in range(SLICES):
            keys = waiting[s]
            if arriving is not None:
                if arriving[s] and cmd_waiting[s] is not None:
                    raise ValueError("cycle model: keys behind a command in a slice queue")
                keys += arriving[s]
            cmd = cmd_waiting[s] if arriving_cmd is None else arriving_cmd

            # ID buffer: a full row needs the holding register free by the end of the cycle
            hold = hold_valid[s]
            rows = stored[s]
            hold_write = hold and len(rows) < ID_BUFFER_ROWS
            if not hold or hold_write or fill[s] < 2:
                take_limit = 2
            else:
                take_limit = 3 - fill[s]

            # release of two keys at most; a command leaves alone, after every key before it
            released = 0
            if keys:
                released = 1 if (take_limit == 1 or keys == 1) else 2
                if take_limit == 0:
                    released = 0
            scatter_end = start = False
            if not keys and cmd is not None:
                if cmd == CMD_START:
                    start = True
                elif cmd == CMD_SCATTER_END:
                    scatter_end = not hold or hold_write
                else:
                    raise ValueError("cycle model: a relabel command in scatter")
            waiting[s] = keys - released
            cmd_waiting[s] = None if (start or scatter_end) else cmd
            slice_credit_next = released

            # ID buffer write combine and FIFO; a row read returns to a row buffer two cycles later
            fill_now = fill[s]
            pending = read_pending[s]
            buffers = row_buffers[s]
            row_done = released and (fill_now == 3 or (fill_now == 2 and released == 2))
            read_issue = rows and len(buffers) + (pending != 0) < 2 and \
                not (hold_write and (write_row[s] - read_row[s]) % 4 == 0)
            idbuf_idle = not fill_now and not hold and not rows and not pending and not buffers

            # DEDUP LOOP
            # A key that probes holds the loop two cycles a set and is decided in the last
            normal = cycle >= normal_from[s]
            feed_take = normal and len(buffers) != 0
            placed = False
            if normal:
                key = resolve_key[s]
                if key is not None:
                    cost = dedup_costs[s][key]
                    if cost:
                        normal_from[s] = cycle + cost + 1
                        probe_end[s] = cycle + cost
                        probe_key[s] = key
                    else:
                        placed = placed_keys[s][key]
            elif probe_end[s] == cycle:
                placed = placed_keys[s][probe_key[s]]
            dedup_idle = normal and issue_key[s] is None and resolve_key[s] is None and appended[s] is None
            drained = scatter_ended[s] and idbuf_idle and dedup_idle
            list_idle = not dirty[s] and not write_request[s]
            flush_write = drained and dirty[s] and not write_request[s]

            # UPDATE: ID buffer
            if read_issue:
                read_pending[s] = rows.popleft()
                read_row[s] += 1
            else:
                read_pending[s] = 0
            if hold_write:
                rows.append(hold_size[s])
                write_row[s] += 1
            if row_done or (scatter_end and fill_now):
                hold_valid[s] = True
                hold_size[s] = 4 if row_done else fill_now
            elif hold_write:
                hold_valid[s] = False
            fill[s] = 0 if scatter_end else (fill_now + released) % 4
            if feed_take:
                if word_index[s] == buffers[0] - 1:
                    buffers.popleft()
                    word_index[s] = 0
                else:
                    word_index[s] += 1
            if pending:
                buffers.append(pending)

            # UPDATE: dedup loop and unique list
            if normal:
                resolve_key[s] = issue_key[s]
                if feed_take:
                    issue_key[s] = fed[s]
                    fed[s] += 1
                else:
                    issue_key[s] = None
            offset = appended[s]
            if offset is not None:
                write_request[s] = offset % 4 == 3
                dirty[s] = offset % 4 != 3
            else:
                write_request[s] = flush_write
                if flush_write:
                    dirty[s] = False
            appended[s] = None
            if placed:
                appended[s] = unique_total[s]
                unique_total[s] += 1

            # UPDATE: control, status and credit
            status_busy[s] = busy[s]
            busy[s] = active[s]
            if start:
                active[s] = True
                scatter_ended[s] = False
            elif drained and list_idle:
                active[s] = False
            if scatter_end:
                scatter_ended[s] = True
            credit[s] += credit_return[s]
            credit_return[s] = slice_credit[s]
            slice_credit[s] = slice_credit_next

        # UPDATE: spine and hub
        issued = None
        if issue:
            issued = beat_counts[head]
            credit[0] -= issued[0]
            credit[1] -= issued[1]
            credit[2] -= issued[2]
            credit[3] -= issued[3]
            beats.popleft()
        arriving, far, landing = far, landing, issued
        arriving_cmd, far_cmd, landing_cmd = far_cmd, landing_cmd, (cmd_code if cmd_valid else None)
        if in_valid:
            beats.append(in_beat)
        in_valid = accept
        if accept:
            if taken == 0:
                figures["smp_first"] = cycle
            figures["smp_last"] = cycle
            if record:
                smp_times.append(cycle)
            in_beat = taken
            taken += 1
            if gaps is not None and taken < beat_total:
                offered_from = cycle + 1 + gaps[taken]
        if ready_q and figures["ready_first"] is None:
            figures["ready_first"] = cycle
        remaining = beat_total if (cmd_valid and cmd_code == CMD_START) else remaining - accept
        ready_q = ready_next

        # UPDATE: sequencer
        cmd_valid = False
        if scattering:
            if issue and head == last_beat:
                scattering = False
                cmd_valid = True
                cmd_code = CMD_SCATTER_END
                drain_count = 0
                figures["scatter_end"] = cycle + 1
        elif drain_count != DRAIN_WAIT:
            drain_count += 1
        elif slices_idle:
            # the relabel phase starts from an idle pipeline
            if beats or in_valid or any(waiting) or credit != [depth] * SLICES or any(slice_credit) \
                    or any(credit_return) or any(active) or any(hold_valid) or any(row_buffers):
                raise ValueError("cycle model: the pipeline is not idle after the drain")
            return cycle + 1
        cycle += 1


def relabel_phase(result, found_stall, stimulus, depth, response_depth, start, figures, record):
    """Step the batch from the cycle in which the sequencer sends RELABEL, with every queue and counter
    idle, to the transfer of the last unique beat; set the figures and return BATCH_CYCLES."""
    beat_counts = beat_keys_per_slice(result)
    beat_slices = result.beat_slices
    beat_total = len(beat_counts)
    last_beat = beat_total - 1
    banks = getattr(result, "banks", None)
    if banks is None:
        banks = result.banks = [[key & 3 for key in stream] for stream in result.slice_streams]
    classes = result.relabel_classes
    unique_counts = result.unique_counts
    list_rows = [(count + 3) // 4 for count in unique_counts]
    last_slice = max([s for s in range(SLICES) if unique_counts[s]], default=0)
    list_empty = not any(unique_counts)
    edge_ready_list = stimulus.edge_ready
    uniq_ready_list = stimulus.uniq_ready
    edge_times = figures["edge_times"]
    uniq_times = figures["uniq_times"]

    # stall of each lookup alone (relabel_stall); a pair's is worked out only when one of them stalls
    stalls = []
    for slice_classes in classes:
        stalls.append([RELABEL_PROBE_CYCLES + PROBE_CYCLES * lookup_class if lookup_class > 0 else
                       (found_stall if lookup_class else 0) for lookup_class in slice_classes])

    # sequencer: RELABEL is sent in this cycle
    unique_phase = False
    cmd_valid = True

    # hub: relabel reader, link register, beat queue
    reader_remaining = beat_total
    reader_index = 0
    reader_push = None
    in_valid = False
    in_beat = 0
    beats = deque()

    # spine: credits, reservations, route entries; keys on their way to the slices
    credit = [depth] * SLICES
    credit_return = [0] * SLICES
    slice_credit = [0] * SLICES
    response_free = [response_depth] * SLICES
    response_release = [0] * SLICES
    route_used = 0
    route_release = False
    landing = far = arriving = None
    route_push = None
    next_key = [0] * SLICES

    # slices: ingress queue, relabel lanes and their response register. RELABEL reaches each slice's
    # input register 3 cycles from now and sets its relabel mode a cycle later, 2 cycles before the
    # first key can arrive, so the lanes are taken as in relabel mode throughout.
    queue = [deque() for _ in range(SLICES)]
    lanes = [[] for _ in range(SLICES)]
    lookup_from = [0] * SLICES
    answer_cycle = [-1] * SLICES
    answer_count = [0] * SLICES
    response_valid = [0] * SLICES

    # top: response queues, route queue, edge output, unique readout
    response_level = [0] * SLICES
    routes = deque()
    edge_loaded = False
    edge_beat = 0
    skid_valid = False
    skid_beat = 0
    pull_slice = 0
    slice_loaded = False
    rows_left = 0
    allocated = 0
    readout = deque()
    uniq_loaded = False
    uniq_last = False

    figures["relabel_start"] = start
    cycle = start
    while True:
        unique_mode = unique_phase and not cmd_valid

        # ISSUE
        # In relabel a beat also needs a response entry per key and a route entry
        issue = False
        if beats and not cmd_valid:
            head = beats[0]
            counts = beat_counts[head]
            issue = route_used != ROUTE_DEPTH and \
                counts[0] <= credit[0] and counts[0] <= response_free[0] and \
                counts[1] <= credit[1] and counts[1] <= response_free[1] and \
                counts[2] <= credit[2] and counts[2] <= response_free[2] and \
                counts[3] <= credit[3] and counts[3] <= response_free[3]

        # RELABEL READER
        # Reads on their way to the link register count as queue entries
        read_enable = not unique_phase and reader_remaining != 0 and \
            len(beats) + (reader_push is not None) + in_valid < HUB_QUEUE_DEPTH

        # SLICES
        # A pair of lookups stops the lanes for a key on the slow path, and with a found-key stall also
        # for a key found in a spilled set; it answers in the last cycle of the stop. The second key at
        # the queue head goes along only from another table bank.
        response_next = [0, 0, 0, 0]
        for s in range(SLICES):
            squeue = queue[s]
            if arriving is not None and arriving[s]:
                squeue.extend(arriving[s])
            released = 0
            if cycle >= lookup_from[s]:
                lane_keys = lanes[s]
                stalled = False
                if lane_keys:
                    slice_stalls = stalls[s]
                    if len(lane_keys) == 1:
                        held = slice_stalls[lane_keys[0]]
                    elif slice_stalls[lane_keys[0]] or slice_stalls[lane_keys[1]]:
                        held = relabel_stall([classes[s][key] for key in lane_keys], found_stall)
                    else:
                        held = 0
                    if held:
                        stalled = True
                        lookup_from[s] = cycle + held
                        answer_cycle[s] = cycle + held - 1
                        answer_count[s] = len(lane_keys)
                    else:
                        response_next[s] = len(lane_keys)
                if stalled or not squeue:
                    lanes[s] = []
                else:
                    first = squeue.popleft()
                    if squeue and banks[s][squeue[0]] != banks[s][first]:
                        lanes[s] = [first, squeue.popleft()]
                        released = 2
                    else:
                        lanes[s] = [first]
                        released = 1
            if answer_cycle[s] == cycle:
                response_next[s] = answer_count[s]
            credit[s] += credit_return[s]
            credit_return[s] = slice_credit[s]
            slice_credit[s] = released

        # REASSEMBLY
        # A beat is assembled when the response queues hold all of its keys, and its route entry has
        # been in the route queue for a cycle
        if route_push is not None:
            routes.append((route_push, cycle))
        assemble = False
        if routes and not skid_valid and routes[0][1] < cycle:
            counts = beat_counts[routes[0][0]]
            assemble = counts[0] <= response_level[0] and counts[1] <= response_level[1] and \
                counts[2] <= response_level[2] and counts[3] <= response_level[3]
        edge_ready = edge_ready_list is None or cycle >= len(edge_ready_list) or edge_ready_list[cycle]
        edge_transfer = edge_loaded and edge_ready
        edge_done = edge_transfer and edge_beat == last_beat
        if edge_transfer and record:
            edge_times.append(cycle)

        # UNIQUE READOUT
        # Slices are read in order, one row a cycle while the readout buffer has room
        pull_now = unique_mode and slice_loaded and pull_slice < SLICES and rows_left != 0 and \
            allocated != UNIQUE_BUFFER
        uniq_ready = uniq_ready_list is None or cycle >= len(uniq_ready_list) or uniq_ready_list[cycle]
        read_now = bool(readout) and readout[0][0] <= cycle and (not uniq_loaded or uniq_ready)
        uniq_transfer = uniq_loaded and uniq_ready
        if uniq_transfer and record:
            uniq_times.append(cycle)
        if (uniq_transfer and uniq_last) or (unique_mode and list_empty):
            figures["total"] = cycle + 1
            return cycle + 1

        # UPDATE: response queues, reservations, route entries, edge output
        if assemble:
            assembled = routes.popleft()[0]
            popped = beat_counts[assembled]
        else:
            popped = (0, 0, 0, 0)
        issued = beat_counts[head] if issue else (0, 0, 0, 0)
        for s in range(SLICES):
            response_level[s] += response_valid[s] - popped[s]
            response_valid[s] = response_next[s]
            response_free[s] += response_release[s] - issued[s]
            response_release[s] = popped[s]
            credit[s] -= issued[s]
        route_used += issue - route_release
        route_release = assemble
        if edge_loaded and not edge_ready:
            if assemble:
                skid_valid = True
                skid_beat = assembled
        elif skid_valid:
            edge_loaded = True
            edge_beat = skid_beat
            skid_valid = False
        else:
            edge_loaded = assemble
            if assemble:
                edge_beat = assembled

        # UPDATE: unique readout
        allocated += pull_now - read_now
        if pull_now:
            readout.append((cycle + ROW_RETURN, rows_left == 1 and pull_slice == last_slice))
        if not uniq_loaded or uniq_ready:
            uniq_loaded = read_now
            if read_now:
                uniq_last = readout.popleft()[1]
        if not unique_mode:
            pull_slice = 0
            slice_loaded = False
            rows_left = 0
        elif not slice_loaded:
            rows_left = list_rows[pull_slice % SLICES]
            slice_loaded = True
        elif rows_left == 0:
            if pull_slice < SLICES:
                pull_slice += 1
                slice_loaded = False
        elif pull_now:
            rows_left -= 1

        # UPDATE: spine and hub
        keys = None
        if issue:
            keys = [[], [], [], []]
            for slice_index in beat_slices[head]:
                keys[slice_index].append(next_key[slice_index])
                next_key[slice_index] += 1
            beats.popleft()
        arriving, far, landing = far, landing, keys
        route_push = head if issue else None
        if in_valid:
            beats.append(in_beat)
        in_valid = reader_push is not None
        if in_valid:
            in_beat = reader_push
        reader_push = reader_index if read_enable else None
        if read_enable:
            reader_remaining -= 1
            reader_index += 1

        # UPDATE: sequencer
        cmd_valid = False
        if not unique_phase and edge_done:
            unique_phase = True
            cmd_valid = True
            figures["edge_end"] = cycle + 1
        cycle += 1


def batch_cycles(result, found_stall=None, stimulus=None, depth=INGRESS_DEPTH, response_depth=RESPONSE_DEPTH,
                 record=False):
    """Return the cycles of one batch from the reference model's result: "total" is BATCH_CYCLES.
    With record, the cycles of every transfer on the three links are kept as well."""
    return batch_cycles_pair(result, [found_stall], stimulus, depth, response_depth, record)[0]


def batch_cycles_pair(result, found_stalls, stimulus=None, depth=INGRESS_DEPTH, response_depth=RESPONSE_DEPTH,
                      record=False):
    """The cycle model for several found-key stalls on the same batch, which share the scatter phase.
    A stall that no lookup meets gives the same figures, which are then copied."""
    stimulus = stimulus or Stimulus()
    shared = {"ready_first": None, "smp_first": None, "smp_last": None, "scatter_end": None,
              "smp_times": [], "edge_times": [], "uniq_times": []}
    prefix = scatter_phase(result, stimulus, depth, shared, record)
    found_spilled = any(-1 in slice_classes for slice_classes in result.relabel_classes)
    runs = []
    done = {}
    for found_stall in found_stalls:
        if found_stall is None:
            found_stall = RELABEL_FOUND_STALL
        key = found_stall if found_spilled else 0
        if key not in done:
            figures = dict(shared, edge_times=[], uniq_times=[])
            relabel_phase(result, found_stall, stimulus, depth, response_depth, prefix + 1, figures, record)
            if not record:
                del figures["smp_times"], figures["edge_times"], figures["uniq_times"]
            done[key] = figures
        runs.append(dict(done[key]))
    return runs


def batch_figures(result, figures):
    """Phase cycles of a batch from the cycle model's figures."""
    keys = sum(len(lanes) for lanes in result.beat_slices)
    return {
        "scatter": figures["scatter_end"],
        "keys_per_cycle": keys / (figures["smp_last"] - figures["smp_first"] + 1),
        "dedup_drain": figures["relabel_start"] - figures["scatter_end"],
        "relabel": figures["edge_end"] - figures["relabel_start"],
        "unique": figures["total"] - figures["edge_end"],
        "total": figures["total"],
        "slow_cycles": result.dedup_slow_cycles + result.relabel_slow_cycles,
    }


def nominal_result(seed, edges=MAX_EDGES, unique=1024):
    """The reference model's result of the nominal batch of a seed, without output beats."""
    shift, ids, _ = endpoint_ids(seed, edges, unique)
    return run_ids(edges, shift, ids, words=False)


def throughput(seed, depth=INGRESS_DEPTH, fifo_entries=RESPONSE_DEPTH, edges=MAX_EDGES, unique=1024,
               found_stall=None):
    """Model a nominal batch cycle by cycle; return its phase cycles."""
    result = nominal_result(seed, edges, unique)
    figures = batch_cycles(result, found_stall, depth=depth, response_depth=fifo_entries)
    return batch_figures(result, figures)


# MONTE CARLO OF BATCH CYCLES
BATCH_CYCLE_LIMIT = 5400    # statement of work: a nominal batch completes within 5,400 cycles
FOUND_STALL_BEFORE = 2      # relabel lanes before commit 186747a


def cycle_chunk(seeds):
    """BATCH_CYCLES of the nominal batches of the seeds, with the lanes as they are and as they were."""
    totals = []
    for seed in seeds:
        result = nominal_result(seed)
        after, before = batch_cycles_pair(result, [0, FOUND_STALL_BEFORE])
        totals.append((seed, after["total"], before["total"], result.displaced))
    return totals


def percentile(ordered, fraction):
    """Nearest-rank percentile of a sorted list."""
    rank = -(-fraction * len(ordered) // 1)
    return ordered[max(0, int(rank) - 1)]


def cycle_monte_carlo(batches, first_seed=1, jobs=1, chunk=50):
    """Run the cycle model on the nominal batches of seeds first_seed on, in processes of their own;
    return [(seed, BATCH_CYCLES, BATCH_CYCLES with the found-key stall, displaced keys)] in seed order."""
    seeds = list(range(first_seed, first_seed + batches))
    chunks = [seeds[index:index + chunk] for index in range(0, batches, chunk)]
    if jobs <= 1:
        parts = [cycle_chunk(part) for part in chunks]
    else:
        import multiprocessing
        with multiprocessing.Pool(jobs) as pool:
            parts = pool.map(cycle_chunk, chunks, chunksize=1)
    return [row for part in parts for row in part]


def cycle_summary(rows, column):
    ordered = sorted(row[column] for row in rows)
    return {
        "mean": statistics.mean(ordered),
        "p9999": percentile(ordered, 0.9999),
        "max": ordered[-1],
        "over": sum(1 for value in ordered if value > BATCH_CYCLE_LIMIT),
    }


# THROTTLE
# The alarm path, one clk edge at a time. Element k of every list is the value after edge k: the
# capture flop's alarm, the core's copies of MASK and HOLD, and the core control reset asserted
# inside at that edge. The reset also clears the capture flop and both copies, so the caller gives
# them as 0 in its cycles. With HOLD 0 this is the path of release 1.0.1. Every case of the hold
# table gives one level at every edge, so the model has no free level.


@dataclass
class ThrottleState:
    captured: int = 0
    unmasked: int = 0     # mask stage
    count: int = 0        # hold cycles left
    mask: int = 0
    hold: int = 0


def throttle_step(last, captured, mask, hold, reset=0):
    """The state after the next edge and the level of throttle after it."""
    if reset:
        return ThrottleState(), 0
    # MASK in the copy stops the hold at the next edge, the mask stage one edge later
    level = int(bool(last.unmasked or (last.count and not last.mask)))
    if last.mask:
        count = 0
    elif last.unmasked:
        count = last.hold
    else:
        count = max(last.count - 1, 0)
    state = ThrottleState(captured=int(bool(captured)), unmasked=int(bool(last.captured and not last.mask)),
                          count=count, mask=int(bool(mask)), hold=hold & 0xFF)
    return state, level


def throttle_levels(captured, mask, hold, reset=None):
    """throttle after each edge, from the per-edge lists; the state before the first edge is the reset one."""
    reset = reset or [0] * len(captured)
    state = ThrottleState()
    levels = []
    for values in zip(captured, mask, hold, reset):
        state, level = throttle_step(state, *values)
        levels.append(level)
    return levels


def alarm_captured(alarm):
    """The capture flop's alarm from the sensor's alarm output after each edge."""
    return [0] + list(alarm[:-1])


def throttle_stimulus(seed, cycles):
    """Random per-edge inputs that meet every case of the hold: alarms short and long, returns during
    and just after a hold, MASK and HOLD changing at any point, and control resets."""
    rng = random.Random(seed)
    alarm = []
    mask = []
    hold = []
    reset = []
    level = 0
    left = 0
    mask_copy = 0
    hold_copy = 0
    reset_left = 0
    for _ in range(cycles):
        if left == 0:
            level ^= 1
            if level:
                left = rng.choice([1, 1, 2, 3, rng.randrange(4, 40)])
            else:
                left = rng.choice([1, 2, hold_copy, hold_copy + 1, hold_copy + 2, rng.randrange(1, 80)]) or 1
        left -= 1
        if rng.randrange(60) == 0:
            hold_copy = rng.choice([0, 1, 2, 3, 4, 5, rng.randrange(256), 255])
        if rng.randrange(150) == 0:
            mask_copy ^= 1
        if reset_left == 0 and rng.randrange(700) == 0:
            reset_left = rng.randrange(1, 12)
        if reset_left:
            reset_left -= 1
            mask_copy = 0
            hold_copy = 0
        alarm.append(level)
        mask.append(mask_copy)
        hold.append(hold_copy)
        reset.append(int(reset_left > 0))
    captured = alarm_captured(alarm)
    captured = [0 if cleared else value for value, cleared in zip(captured, reset)]
    return captured, mask, hold, reset


def write_throttle_trace(directory, seed, cycles, command):
    """throttle.hex for $readmemh, one edge a line: reset, captured alarm, MASK, HOLD, then the level
    in bit 0."""
    captured, mask, hold, reset = throttle_stimulus(seed, cycles)
    levels = throttle_levels(captured, mask, hold, reset)
    words = [(cleared << 12) | (alarm << 11) | (masked << 10) | (held << 2) | level
             for cleared, alarm, masked, held, level in zip(reset, captured, mask, hold, levels)]
    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "throttle.hex"), words, 4, command)
    return levels


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of one Gregale-RIU batch")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--edges", type=int, default=MAX_EDGES, help="EDGE_COUNT")
    parser.add_argument("--unique", type=int, default=1024, help="distinct IDs in the batch")
    parser.add_argument("--shift", type=int, default=None, help="SLICE_SHIFT (default: drawn from the seed)")
    parser.add_argument("--pattern", default="uniform",
                        choices=["uniform", "one_slice", "one_set", "full_list", "spill_found"])
    parser.add_argument("--slice", type=int, default=0,
                        help="slice that one_slice, one_set, full_list and spill_found fill")
    parser.add_argument("--clean", action="store_true", help="zero the ignored bits instead of random")
    parser.add_argument("--out", help="folder for batch.hex, smp.hex, edge.hex and uniq.hex")
    parser.add_argument("--cycles", action="store_true",
                        help="BATCH_CYCLES of the cycle model, with --out also in cycles.hex, with the count"
                             " for a found-key stall of 2 after it")
    parser.add_argument("--monte-carlo", type=int, metavar="BATCHES", help="table capacity over random batches")
    parser.add_argument("--one-slice", action="store_true", help="Monte Carlo with every ID in one slice")
    parser.add_argument("--occurrences", type=int, default=8, help="uses of each ID, for slow-path cycles")
    parser.add_argument("--margin", type=int, help="count batches whose slow-path cycles exceed this")
    parser.add_argument("--found-stall", type=int,
                        help="relabel stall of a pair whose keys are found, one in a spilled set (default 0,"
                             " as the lanes do; 2 before commit 186747a)")
    parser.add_argument("--throughput", action="store_true", help="cycle model of nominal batches")
    parser.add_argument("--depth", type=int, default=INGRESS_DEPTH, help="INGRESS_DEPTH")
    parser.add_argument("--fifo", type=int, default=RESPONSE_DEPTH, help="response queue entries per slice")
    parser.add_argument("--batches", type=int, default=20, help="batches for --throughput")
    parser.add_argument("--cycle-monte-carlo", type=int, metavar="BATCHES",
                        help="BATCH_CYCLES of nominal batches from seed --seed on, found-key stalls 0 and 2")
    parser.add_argument("--jobs", type=int, default=1, help="processes for --cycle-monte-carlo")
    parser.add_argument("--rows", help="file for the rows of --cycle-monte-carlo, one batch a line")
    parser.add_argument("--rows-in", nargs="+", help="summarize rows files of runs in parts as one run")
    parser.add_argument("--throttle-trace", type=int, metavar="CYCLES",
                        help="write throttle.hex to --out: random alarm, MASK, HOLD and resets with throttle")
    args = parser.parse_args(argv)
    command = "python3 model/riu_ref.py " + " ".join(sys.argv[1:] if argv is None else argv)
    global RELABEL_FOUND_STALL
    if args.found_stall is not None:
        RELABEL_FOUND_STALL = args.found_stall

    if args.monte_carlo:
        figures = monte_carlo(args.monte_carlo, args.unique, args.seed, args.occurrences, args.one_slice,
                              args.margin)
        batches = figures["batches"]
        print(f"command: {command}")
        print(f"batches {batches}, unique IDs per batch {figures['unique']}"
              f"{', all in one slice' if args.one_slice else ''}")
        print(f"batches needing displacement: {figures['needing_displacement']}"
              f" ({100.0 * figures['needing_displacement'] / batches:.2f}%)")
        print(f"batches with err_table: {figures['with_err_table']}"
              f" ({100.0 * figures['with_err_table'] / batches:.3f}%)")
        print(f"displaced keys per batch: mean {figures['displaced_mean']:.4f}, max {figures['displaced_max']}")
        print(f"dropped keys per batch: mean {figures['dropped_mean']:.4f}, max {figures['dropped_max']}")
        print(f"largest displacement: {figures['largest_displacement']}")
        print(f"dedup slow-path cycles per batch: mean {figures['dedup_slow_mean']:.2f},"
              f" max {figures['dedup_slow_max']}")
        print(f"relabel slow-path cycles per batch: mean {figures['relabel_slow_mean']:.2f},"
              f" max {figures['relabel_slow_max']}")
        print(f"slow-path cycles per batch, both passes: 99th percentile {figures['slow_p99']},"
              f" 99.9th {figures['slow_p999']}, max {figures['slow_max']}")
        if args.margin is not None:
            print(f"batches with slow-path cycles above {args.margin}: {figures['over_margin']}"
                  f" ({100.0 * figures['over_margin'] / batches:.3f}%)")
        return 0

    if args.cycle_monte_carlo or args.rows_in:
        started = time.perf_counter()
        if args.rows_in:
            # rows written by earlier runs in parts (--rows), summed as one run
            rows = []
            for path in args.rows_in:
                for number, line in enumerate(open(path), 1):
                    if line.startswith("#"):
                        continue
                    words = line.split()
                    if len(words) != 4:
                        raise SystemExit(f"{path}:{number}: not a row of seed, cycles, cycles with stall, displaced")
                    rows.append(tuple(int(word) for word in words))
            rows.sort()
            seeds = [row[0] for row in rows]
            if seeds != list(range(seeds[0], seeds[0] + len(seeds))):
                raise SystemExit("the rows' seeds are not one unbroken range")
        else:
            rows = cycle_monte_carlo(args.cycle_monte_carlo, args.seed, args.jobs)
        elapsed = time.perf_counter() - started
        if args.rows:
            with open(args.rows, "w") as handle:
                handle.write(f"# made by {command}\n# seed, BATCH_CYCLES, with found-key stall"
                             f" {FOUND_STALL_BEFORE}, displaced keys\n")
                for row in rows:
                    handle.write(" ".join(str(value) for value in row) + "\n")
        print(f"command: {command}")
        print(f"nominal batches: seeds {rows[0][0]} to {rows[-1][0]} ({len(rows)}), {MAX_EDGES} edges,"
              f" 1024 unique IDs" + ("" if args.rows_in else
              f"; {args.jobs} processes, {elapsed:.1f} s, {1000.0 * elapsed / len(rows):.1f} ms"
              f" a batch ({1000.0 * elapsed * args.jobs / len(rows):.1f} ms of one process)"))
        print(f"batches with displaced keys: {sum(1 for row in rows if row[3])}")
        for label, column in (("found-key stall 0 (lanes as they are)", 1),
                              (f"found-key stall {FOUND_STALL_BEFORE} (lanes before)", 2)):
            figures = cycle_summary(rows, column)
            print(f"{label}: BATCH_CYCLES mean {figures['mean']:.1f}, 99.99th percentile {figures['p9999']},"
                  f" max {figures['max']}, above {BATCH_CYCLE_LIMIT}: {figures['over']}")
        gains = [row[2] - row[1] for row in rows]
        worst = max(rows, key=lambda row: row[2] - row[1])
        print(f"batches that the stall slows: {sum(1 for gain in gains if gain)}, by up to {max(gains)} cycles"
              f" (seed {worst[0]}: {worst[2]} against {worst[1]})")
        return 0

    if args.throttle_trace:
        if not args.out:
            raise SystemExit("--throttle-trace needs --out")
        levels = write_throttle_trace(args.out, args.seed, args.throttle_trace, command)
        print(f"command: {command}")
        print(f"throttle: {args.throttle_trace} edges, {levels.count(1)} high")
        return 0

    if args.throughput:
        runs = [throughput(args.seed + index, args.depth, args.fifo) for index in range(args.batches)]
        print(f"command: {command}")
        print(f"batches {len(runs)}, INGRESS_DEPTH {args.depth}, response queue {args.fifo},"
              f" found-key stall {RELABEL_FOUND_STALL}")
        for name in ["keys_per_cycle", "scatter", "dedup_drain", "relabel", "unique", "total", "slow_cycles"]:
            values = [run[name] for run in runs]
            print(f"{name}: mean {statistics.mean(values):.2f}, min {min(values):.2f}, max {max(values):.2f}")
        return 0

    if args.pattern == "spill_found":
        shift, beats = spill_found_beats(args.seed, args.edges, MAX_SHIFT if args.shift is None else args.shift,
                                         args.slice, args.clean)
    else:
        shift, beats = make_beats(args.seed, args.edges, args.unique, args.shift, args.pattern, args.slice,
                                  args.clean)
    result = run_batch(args.edges, shift, beats)
    print(f"EDGE_COUNT {args.edges} SLICE_SHIFT {shift} STATUS {result.status:#x}"
          f" UNIQUE_COUNT {result.unique_counts} BASE {result.bases}"
          f" edge beats {len(result.edge_beats)} uniq beats {len(result.uniq_beats)}"
          f" keys to 16'hFFFF {result.error_keys} displaced {result.displaced}")
    cycles = None
    if args.cycles:
        runs = batch_cycles_pair(result, [RELABEL_FOUND_STALL, FOUND_STALL_BEFORE])
        cycles = [runs[0]["total"], runs[1]["total"]]
        print(f"BATCH_CYCLES {cycles[0]} (found-key stall {RELABEL_FOUND_STALL});"
              f" {cycles[1]} with a found-key stall of {FOUND_STALL_BEFORE}")
    if args.out:
        write_case(args.out, args.edges, shift, beats, result, command, cycles)
    return 0


if __name__ == "__main__":
    sys.exit(main())
