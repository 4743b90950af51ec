#!/usr/bin/env python3
import argparse
import os
import random
import statistics
import sys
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
# The lanes stall on the spill flag alone, so a key found in a spilled set still costs the stop and
# answer cycles
RELABEL_FOUND_STALL = 2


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

    def relabel(self, key, base):
        """Return (local ID, slow-path cycles); only a miss whose home set has spilled probes."""
        offset, probes = self.find(key)
        cost = 0
        if self.spill[key & (SETS - 1)]:
            cost = RELABEL_PROBE_CYCLES + PROBE_CYCLES * probes if probes else RELABEL_FOUND_STALL
        if offset is None:
            return ERROR_ID, cost
        return base + offset, cost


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
    beat_slices: list = field(default_factory=list)


def edge_ids(beats, edge_count):
    """Return [(src, dst)] for the batch; reserved bits and the unused upper edge are ignored."""
    edges = []
    for index in range(edge_count):
        beat = beats[index // 2]
        word = (beat >> (64 * (index % 2))) & ((1 << 64) - 1)
        edges.append((word & ID_MASK, (word >> 32) & ID_MASK))
    return edges


def run_batch(edge_count, slice_shift, beats):
    """Model one batch from the sampler beats to every output that the ports and registers show."""
    if not 1 <= edge_count <= MAX_EDGES or not 0 <= slice_shift <= MAX_SHIFT:
        return BatchResult(refused=True, edge_count=edge_count, slice_shift=slice_shift,
                           status=STATUS_START_REFUSED)

    result = BatchResult(refused=False, edge_count=edge_count, slice_shift=slice_shift)
    edges = edge_ids(beats, edge_count)
    lanes = []
    for index in range(0, edge_count, 2):
        lanes.append([edges[index][0], edges[index][1]])
        if index + 1 < edge_count:
            lanes[-1] += [edges[index + 1][0], edges[index + 1][1]]

    # scatter and dedup
    tables = [SliceTable() for _ in range(SLICES)]
    result.slice_streams = [[] for _ in range(SLICES)]
    result.dedup_costs = [[] for _ in range(SLICES)]
    for beat_ids in lanes:
        result.beat_slices.append([slice_of(node_id, slice_shift) for node_id in beat_ids])
        for node_id in beat_ids:
            slice_index = slice_of(node_id, slice_shift)
            key = key_of(node_id, slice_shift)
            result.slice_streams[slice_index].append(key)
            cost = tables[slice_index].dedup(key)
            result.dedup_costs[slice_index].append(cost)
            result.dedup_slow_cycles += cost

    # prefix sum
    base = 0
    for slice_index, table in enumerate(tables):
        result.unique_counts[slice_index] = len(table.keys)
        result.bases[slice_index] = base
        base += len(table.keys)

    # relabel
    result.relabel_costs = [[] for _ in range(SLICES)]
    for beat_ids in lanes:
        local = []
        for node_id in beat_ids:
            slice_index = slice_of(node_id, slice_shift)
            key = key_of(node_id, slice_shift)
            local_id, cost = tables[slice_index].relabel(key, result.bases[slice_index])
            result.relabel_costs[slice_index].append(cost)
            result.relabel_slow_cycles += cost
            if local_id == ERROR_ID:
                result.error_keys += 1
            local.append(local_id)
        while len(local) < 4:
            local.append(ERROR_ID)
        word = 0
        for lane, local_id in enumerate(local):
            word |= local_id << (16 * lane)
        result.edge_beats.append(word)

    # unique list
    for slice_index, table in enumerate(tables):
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


def make_beats(seed, edges, unique, shift=None, pattern="uniform", target_slice=0, clean=False):
    """Return (slice_shift, beats) for a batch whose IDs first arrive in the order choose_ids gives."""
    rng = random.Random(seed)
    if shift is None:
        shift = rng.randrange(MAX_SHIFT + 1)
    endpoints = 2 * edges
    unique = min(unique, endpoints)
    ids = choose_ids(rng, unique, shift, pattern, target_slice)

    # every ID once, the rest drawn again, then renamed so that first arrivals follow the list
    order = list(range(unique)) + [rng.randrange(unique) for _ in range(endpoints - unique)]
    rng.shuffle(order)
    rename = {}
    for position in order:
        if position not in rename:
            rename[position] = len(rename)
    sequence = [ids[rename[position]] for position in order]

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


def write_hex(path, values, digits, command):
    with open(path, "w") as handle:
        handle.write(f"// made by {command}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(directory, edge_count, slice_shift, beats, result, command):
    """Write the batch's input and expected outputs as hex files for $readmemh."""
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


# CYCLE MODEL OF THE CREDIT LOOPS

# Edges from an issue at the landing register to the slice queue write, and from a queue
# release to the credit being usable again by the issue logic
FORWARD_EDGES = 2
RELABEL_RESULT_EDGES = 3
FIFO_FREE_EDGES = 2
UNIQUE_PULL_EDGES = 7
PHASE_EDGES = 20


def scatter_cycles(beat_slices, dedup_costs, depth, loop):
    """Return (cycle of the last issue + 1, cycle at which every slice has finished dedup)."""
    return_edges = loop - FORWARD_EDGES
    credits = [depth] * SLICES
    credit_returns = {}
    arrivals = {}
    queues = [0] * SLICES
    combine = [0] * SLICES
    buffer_keys = [0] * SLICES
    ready_rows = [[] for _ in range(SLICES)]
    dedup_free = [0] * SLICES
    dedup_index = [0] * SLICES
    total = [sum(1 for beat in beat_slices for s in beat if s == slice_index) for slice_index in range(SLICES)]
    cycle = 0
    issued = 0
    last_issue = 0
    finished = [0] * SLICES
    while issued < len(beat_slices) or any(dedup_index[s] < total[s] for s in range(SLICES)):
        for slice_index, count in credit_returns.pop(cycle, {}).items():
            credits[slice_index] += count

        # issue one beat when every addressed slice has room
        if issued < len(beat_slices):
            need = [0] * SLICES
            for slice_index in beat_slices[issued]:
                need[slice_index] += 1
            if all(credits[s] >= need[s] for s in range(SLICES)):
                for slice_index in range(SLICES):
                    credits[slice_index] -= need[slice_index]
                    if need[slice_index]:
                        slot = arrivals.setdefault(cycle + FORWARD_EDGES, [0] * SLICES)
                        slot[slice_index] += need[slice_index]
                issued += 1
                last_issue = cycle

        for slice_index, count in enumerate(arrivals.pop(cycle, [0] * SLICES)):
            queues[slice_index] += count

        for slice_index in range(SLICES):
            # queue release into the write combiner, two keys a cycle while the ID buffer has room
            release = min(2, queues[slice_index], ID_BUFFER_KEYS - buffer_keys[slice_index])
            if release:
                queues[slice_index] -= release
                buffer_keys[slice_index] += release
                returns = credit_returns.setdefault(cycle + return_edges, {})
                returns[slice_index] = returns.get(slice_index, 0) + release
                combine[slice_index] += release
                while combine[slice_index] >= 4:
                    combine[slice_index] -= 4
                    ready_rows[slice_index].append([cycle + 3, 4])
            if issued == len(beat_slices) and queues[slice_index] == 0 and combine[slice_index]:
                ready_rows[slice_index].append([cycle + 3, combine[slice_index]])
                combine[slice_index] = 0

            # dedup, one key a cycle plus slow-path cycles
            rows = ready_rows[slice_index]
            if dedup_free[slice_index] <= cycle and rows and rows[0][0] <= cycle:
                row = ready_rows[slice_index][0]
                cost = dedup_costs[slice_index][dedup_index[slice_index]]
                dedup_free[slice_index] = cycle + 1 + cost
                dedup_index[slice_index] += 1
                buffer_keys[slice_index] -= 1
                row[1] -= 1
                if row[1] == 0:
                    ready_rows[slice_index].pop(0)
                finished[slice_index] = cycle + 1 + cost
        cycle += 1
    return last_issue + 1, max(finished)


def relabel_cycles(beat_slices, relabel_costs, slice_keys, depth, loop, fifo_entries):
    """Return the cycles from the first relabel issue to the last edge beat leaving, edge_ready held high."""
    return_edges = loop - FORWARD_EDGES
    credits = [depth] * SLICES
    fifo_free = [fifo_entries] * SLICES
    credit_returns = {}
    fifo_returns = {}
    arrivals = {}
    queues = [[] for _ in range(SLICES)]
    stalled_until = [0] * SLICES
    next_key = [0] * SLICES
    result_time = [[] for _ in range(SLICES)]
    beat_keys = []
    counters = [0] * SLICES
    for beat in beat_slices:
        positions = []
        for slice_index in beat:
            positions.append((slice_index, counters[slice_index]))
            counters[slice_index] += 1
        beat_keys.append(positions)
    for slice_index in range(SLICES):
        result_time[slice_index] = [None] * counters[slice_index]

    cycle = 0
    issued = 0
    emitted = 0
    while emitted < len(beat_slices):
        for slice_index, count in credit_returns.pop(cycle, {}).items():
            credits[slice_index] += count
        for slice_index, count in fifo_returns.pop(cycle, {}).items():
            fifo_free[slice_index] += count

        # issue
        if issued < len(beat_slices):
            need = [0] * SLICES
            for slice_index in beat_slices[issued]:
                need[slice_index] += 1
            if all(credits[s] >= need[s] and fifo_free[s] >= need[s] for s in range(SLICES)):
                for slice_index in range(SLICES):
                    credits[slice_index] -= need[slice_index]
                    fifo_free[slice_index] -= need[slice_index]
                for slice_index, position in beat_keys[issued]:
                    arrivals.setdefault(cycle + FORWARD_EDGES, []).append((slice_index, position))
                issued += 1

        for slice_index, position in arrivals.pop(cycle, []):
            queues[slice_index].append(position)

        # two lanes per slice, the second only on another bank and never behind a slow key
        for slice_index in range(SLICES):
            if stalled_until[slice_index] > cycle or not queues[slice_index]:
                continue
            queue = queues[slice_index]
            first = queue.pop(0)
            released = 1
            cost = relabel_costs[slice_index][first]
            result_time[slice_index][first] = cycle + RELABEL_RESULT_EDGES + cost
            if cost:
                stalled_until[slice_index] = cycle + 1 + cost
            elif queue:
                second = queue[0]
                same_bank = (slice_keys[slice_index][first] & 3) == (slice_keys[slice_index][second] & 3)
                if not same_bank and relabel_costs[slice_index][second] == 0:
                    queue.pop(0)
                    released = 2
                    result_time[slice_index][second] = cycle + RELABEL_RESULT_EDGES
            returns = credit_returns.setdefault(cycle + return_edges, {})
            returns[slice_index] = returns.get(slice_index, 0) + released

        # reassembly, one beat a cycle in edge order
        if emitted < issued:
            times = [result_time[s][p] for s, p in beat_keys[emitted]]
            if all(time is not None and time < cycle for time in times):
                for slice_index, _ in beat_keys[emitted]:
                    frees = fifo_returns.setdefault(cycle + FIFO_FREE_EDGES, {})
                    frees[slice_index] = frees.get(slice_index, 0) + 1
                emitted += 1
        cycle += 1
    return cycle


def throughput(seed, depth, loop, fifo_entries, edges=MAX_EDGES, unique=1024):
    """Model a nominal batch through the credit loops; return the phase cycles."""
    shift, beats = make_beats(seed, edges, unique)
    result = run_batch(edges, shift, beats)
    keys_total = sum(len(beat) for beat in result.beat_slices)
    scatter_end, dedup_end = scatter_cycles(result.beat_slices, result.dedup_costs, depth, loop)
    relabel = relabel_cycles(result.beat_slices, result.relabel_costs, result.slice_streams, depth, loop,
                             fifo_entries)
    unique_phase = len(result.uniq_beats) + UNIQUE_PULL_EDGES + 1
    return {
        "scatter": scatter_end,
        "keys_per_cycle": keys_total / scatter_end,
        "dedup_drain": max(0, dedup_end - scatter_end),
        "phases": PHASE_EDGES,
        "relabel": relabel,
        "unique": unique_phase,
        "total": max(scatter_end, dedup_end) + PHASE_EDGES + relabel + unique_phase,
        "slow_cycles": result.dedup_slow_cycles + result.relabel_slow_cycles,
    }


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of one Gregale-RIU batch")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--edges", type=int, default=MAX_EDGES, help="EDGE_COUNT")
    parser.add_argument("--unique", type=int, default=1024, help="distinct IDs in the batch")
    parser.add_argument("--shift", type=int, default=None, help="SLICE_SHIFT (default: drawn from the seed)")
    parser.add_argument("--pattern", default="uniform", choices=["uniform", "one_slice", "one_set", "full_list"])
    parser.add_argument("--slice", type=int, default=0, help="slice that one_slice, one_set and full_list fill")
    parser.add_argument("--clean", action="store_true", help="zero the ignored bits instead of random")
    parser.add_argument("--out", help="folder for batch.hex, smp.hex, edge.hex and uniq.hex")
    parser.add_argument("--monte-carlo", type=int, metavar="BATCHES", help="table capacity over random batches")
    parser.add_argument("--one-slice", action="store_true", help="Monte Carlo with every ID in one slice")
    parser.add_argument("--occurrences", type=int, default=8, help="uses of each ID, for slow-path cycles")
    parser.add_argument("--margin", type=int, help="count batches whose slow-path cycles exceed this")
    parser.add_argument("--found-stall", type=int,
                        help="relabel stall of a key found in a spilled set (default 2, as the lanes do)")
    parser.add_argument("--throughput", action="store_true", help="cycle model of a nominal batch")
    parser.add_argument("--depth", type=int, default=16, help="INGRESS_DEPTH")
    parser.add_argument("--loop", type=int, default=7, help="credit loop in cycles")
    parser.add_argument("--fifo", type=int, default=16, help="response FIFO entries per slice")
    parser.add_argument("--batches", type=int, default=20, help="batches for --throughput")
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

    if args.throughput:
        runs = [throughput(args.seed + index, args.depth, args.loop, args.fifo) for index in range(args.batches)]
        print(f"command: {command}")
        print(f"batches {len(runs)}, INGRESS_DEPTH {args.depth}, credit loop {args.loop}, FIFO {args.fifo}")
        for name in ["keys_per_cycle", "scatter", "dedup_drain", "phases", "relabel", "unique", "total",
                     "slow_cycles"]:
            values = [run[name] for run in runs]
            print(f"{name}: mean {statistics.mean(values):.2f}, min {min(values):.2f}, max {max(values):.2f}")
        return 0

    shift, beats = make_beats(args.seed, args.edges, args.unique, args.shift, args.pattern, args.slice, args.clean)
    result = run_batch(args.edges, shift, beats)
    print(f"EDGE_COUNT {args.edges} SLICE_SHIFT {shift} STATUS {result.status:#x}"
          f" UNIQUE_COUNT {result.unique_counts} BASE {result.bases}"
          f" edge beats {len(result.edge_beats)} uniq beats {len(result.uniq_beats)}"
          f" keys to 16'hFFFF {result.error_keys} displaced {result.displaced}")
    if args.out:
        write_case(args.out, args.edges, shift, beats, result, command)
    return 0


if __name__ == "__main__":
    sys.exit(main())
