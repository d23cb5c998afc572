import argparse
import dataclasses
import os
import random
import statistics
import sys

# BLOCK CONSTANTS
# The lane count is the RTL's define PVF_NUM_LANES, 3 unless --define PVF_NUM_LANES=N gives another (set_lanes).
NUM_LANES = 3
EVENT_SPACING = 1440 // NUM_LANES
MAX_CANDIDATES = 256
MAX_VERTICES = 8
WINDOW = 8
DEADLINE = 1420
SLOT = 1536
ZWIN_RESET = 0x96
TWIN_RESET = 0x64
WEIGHT_CAP = 400
SUM_LOW = -(1 << 21)
SUM_HIGH = (1 << 21) - 1
DROPPED_MAX = 0xFFFF

# LANE SCHEDULE
INPUT_LATENCY = 2  # start edge to the lane, from the ingest row of the schedule table
PREFIX_CYCLES = 16
SCATTER_TAIL = 4
EDGES_TAIL = 4
READBACK_CYCLES = 100
HANDOFF_CYCLES = 9  # one header and eight vertex words, one a cycle

NEVER = 1 << 30


# TRACK WORD

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


@dataclasses.dataclass(frozen=True)
class Track:
    z0: int
    time: int
    pt: int
    stubs: int = 6
    chi2: int = 0
    mva: int = 0

    @classmethod
    def unpack(cls, word):
        return cls(signed16(word >> 48), signed16(word >> 32), (word >> 16) & 0xFFFF,
                   (word >> 12) & 0xF, (word >> 8) & 0xF, word & 0xFF)

    def pack(self):
        limits = ((self.z0, -32768, 32767), (self.time, -32768, 32767), (self.pt, 0, 0xFFFF),
                  (self.stubs, 0, 15), (self.chi2, 0, 15), (self.mva, 0, 255))
        for value, low, high in limits:
            if not low <= value <= high:
                raise ValueError(f"track field out of range: {self}")
        return ((self.z0 & 0xFFFF) << 48 | (self.time & 0xFFFF) << 32 | self.pt << 16
                | self.stubs << 12 | self.chi2 << 8 | self.mva)

    def passes_cuts(self):
        return self.stubs >= 4 and self.chi2 <= 11 and self.pt >= 128

    def z_bin(self):
        return (self.z0 + 32768) >> 10

    def weight(self, sat_en=False):
        weight = self.pt >> 4
        return min(weight, WEIGHT_CAP) if sat_en else weight


def linked(first, second, zwin, twin):
    return abs(first.z0 - second.z0) <= zwin and abs(first.time - second.time) <= twin


# OUTPUT WORDS

def saturate(value):
    return max(SUM_LOW, min(SUM_HIGH, value))


def divide(total, sum_w):
    magnitude = abs(total) * 64 // sum_w
    quotient = -magnitude if total < 0 else magnitude
    return max(-32768, min(32767, quotient))


def vertex_word(z, t, sum_w, count):
    return (z & 0xFFFF) << 48 | (t & 0xFFFF) << 32 | (sum_w & 0xFFFFF) << 12 | (count & 0x1FF)


def header_word(event, lane, vertices, truncated, dropped, accepted):
    return ((event & 0xFFFF) << 48 | (lane & 0x3) << 46 | (vertices & 0xF) << 42 | int(truncated) << 41
            | min(dropped, DROPPED_MAX) << 25 | (accepted & 0x1FF))


# VERTEX FINDING

@dataclasses.dataclass
class Component:
    root: int
    sum_w: int = 0
    sum_z: int = 0
    sum_t: int = 0
    count: int = 0
    last: int = 0
    saturated: bool = False

    def add(self, track, index, sat_en):
        weight = track.weight(sat_en)
        unsaturated_z = self.sum_z + weight * track.z0 // 64
        unsaturated_t = self.sum_t + weight * track.time // 64
        self.sum_z = saturate(unsaturated_z)
        self.sum_t = saturate(unsaturated_t)
        self.saturated |= self.sum_z != unsaturated_z or self.sum_t != unsaturated_t
        self.sum_w += weight
        self.count += 1
        self.last = index

    def z(self):
        return divide(self.sum_z, self.sum_w)

    def t(self):
        return divide(self.sum_t, self.sum_w)

    def word(self):
        return vertex_word(self.z(), self.t(), self.sum_w, self.count)


@dataclasses.dataclass
class Finding:
    tracks: list  # accepted tracks in index order
    parent: list  # parent array after the edge phase, None where never written
    is_root: list
    joins: list  # separate roots joined by each track
    components: dict  # root to component
    ranking: list

    def vertices(self, completed=None):
        ranked = self.ranking
        if completed is not None:
            ranked = [component for component in ranked if component.root in completed]
        return ranked[:MAX_VERTICES]


def build_edges(tracks, zwin, twin):
    count = len(tracks)
    parent = [None] * count
    is_root = [True] * count
    labels = {}
    joins = []
    for new in range(count):
        roots = {labels[old] for old in labels if linked(tracks[old], tracks[new], zwin, twin)}
        joins.append(len(roots))
        roots.add(new)

        # union, larger roots under the smallest
        lowest = min(roots)
        for root in roots - {lowest}:
            parent[root] = lowest
            is_root[root] = False
        for old in labels:
            if labels[old] in roots:
                labels[old] = lowest
        labels[new] = lowest
        labels.pop(new - WINDOW, None)
    return parent, is_root, joins


def find_root(parent, is_root, index):
    while not is_root[index]:
        index = parent[index]
    return index


def find_vertices(candidates, zwin=ZWIN_RESET, twin=TWIN_RESET, sat_en=False):
    accepted = [track for track in candidates if track.passes_cuts()]
    ordered = sorted(accepted, key=Track.z_bin)
    parent, is_root, joins = build_edges(ordered, zwin, twin)

    components = {}
    for index, track in enumerate(ordered):
        root = find_root(parent, is_root, index)
        components.setdefault(root, Component(root)).add(track, index, sat_en)

    ranking = sorted(components.values(), key=lambda component: (-component.sum_w, component.root))
    return Finding(ordered, parent, is_root, joins, components, ranking)


# CYCLE ESTIMATE

@dataclasses.dataclass
class Timeline:
    track_slot: list  # first fit slot of each track
    slots: int
    find_steps: int
    deepest: int
    dropped_writes: int


def fit_timeline(finding, splitting=True):
    # A root track issues no read because its flag is in flops. Every other track reads its own entry and
    # then one entry a cycle until the data read is a root, so each read after the first is a find step.
    parent = list(finding.parent)
    is_root = finding.is_root
    track_slot = []
    slot = 0
    steps = 0
    deepest = 0
    dropped = 0
    pending = None

    def write_back(address):
        nonlocal pending, dropped
        if pending is not None:
            entry, value = pending
            if address is not None and entry >> 2 == address >> 2:
                dropped += 1
            else:
                parent[entry] = value
        pending = None

    for index in range(len(parent)):
        track_slot.append(slot)
        if is_root[index]:
            write_back(None)
            slot += 1
            continue

        # walk, one read a slot
        path = [index]
        while True:
            address = path[-1]
            value = parent[address]
            write_back(address)
            visited = len(path) - 2
            if visited >= 0 and (splitting or visited % 2 == 0):
                pending = (path[visited], value)
            slot += 1
            if is_root[value]:
                break
            path.append(value)
        steps += len(path) - 1
        deepest = max(deepest, len(path))
    return Timeline(track_slot, slot, steps, deepest, dropped)


@dataclasses.dataclass
class Schedule:
    lengths: dict  # cycles of each phase
    ends: dict  # cycle from the start edge by which each phase has ended
    extra_writes: int
    timeline: Timeline
    flush: int
    truncated: bool
    margin: int  # deadline less fit end


def lane_schedule(finding, intake_end, fit_gate=0, output_gate=0, splitting=True):
    count = len(finding.tracks)
    timeline = fit_timeline(finding, splitting)
    extra = sum(max(0, joins - 1) for joins in finding.joins)

    flush = sum(component.last + WINDOW >= count for component in finding.components.values())

    lengths = {
        "ingest": NEVER if intake_end is None else intake_end + 1,
        "prefix": PREFIX_CYCLES,
        "scatter": count + SCATTER_TAIL,
        "edges": count + extra + EDGES_TAIL,
        "fit": timeline.slots + flush,
        "readback": READBACK_CYCLES,
        "handoff": HANDOFF_CYCLES,
    }
    ends = {"ingest": INPUT_LATENCY + lengths["ingest"]}
    ends["prefix"] = ends["ingest"] + lengths["prefix"]
    ends["scatter"] = ends["prefix"] + lengths["scatter"]
    ends["edges"] = ends["scatter"] + lengths["edges"]
    fit_start = max(ends["edges"], fit_gate)
    ends["fit"] = fit_start + lengths["fit"]
    truncated = ends["fit"] > DEADLINE
    ends["readback"] = min(ends["fit"], DEADLINE) + lengths["readback"]
    ends["handoff"] = max(ends["readback"], output_gate) + lengths["handoff"]
    return Schedule(lengths, ends, extra, timeline, flush, truncated, DEADLINE - ends["fit"])


def literal_open_peak(finding):
    # Open registers when a component is released only as a new one starts, reading the fit's rule literally
    open_roots = set()
    last = {}
    peak = 0
    for index in range(len(finding.tracks)):
        root = find_root(finding.parent, finding.is_root, index)
        if root not in open_roots:
            stale = [other for other in open_roots if last[other] == index - WINDOW]
            open_roots.difference_update(stale)
            open_roots.add(root)
        last[root] = index
        peak = max(peak, len(open_roots))
    return peak


# LANE CYCLES
# Cycles are named by the edge that ends them, counted from the start edge S of the event.

EVENT_START_CYCLE = 2  # the lane sees a track two edges after its transfer
CUT_CYCLE = DEADLINE  # offers of this cycle on are lost
LAST_TRACK_OFFSET = DEADLINE - 1  # latest transfer that can be a candidate


@dataclasses.dataclass
class LaneCycles:
    sort_start: int
    edges_start: int
    fit_start: int  # NEVER when the cut comes first
    found: list  # cycle in which each track's root leaves the find loop
    find_steps: int  # parent reads after each walk's first
    offers: dict  # root to the cycle in which it is written and offered
    done: int  # cycle in which the fit would finish without the cut
    take: int  # cycle in which the lane finishes or is cut
    cut: bool

    def completed(self):
        return {root for root, cycle in self.offers.items() if not self.cut or cycle < CUT_CYCLE}


def find_cycles(finding):
    # The find loop of the lane, one cycle at a time. Returns the cycle, counted from the first loop cycle, in
    # which each track's root is found, and the number of extra parent reads.
    count = len(finding.tracks)
    parent = list(finding.parent)
    is_root = list(finding.is_root)

    def root_flag(index):
        return index < count and is_root[index]

    found = [None] * count
    start = 0
    start_valid = count > 0
    second_valid = count > 1
    start_is_root = root_flag(0)
    second_is_root = root_flag(1)
    walking = False
    current = read_node = prior_node = 0
    prior_valid = False
    read_value = None
    steps = 0
    cycle = 0
    while start_valid or walking:
        entry = read_value
        entry_is_root = walking and is_root[entry]
        continue_walk = walking and not entry_is_root
        finish = walking and entry_is_root
        resolve = not walking and start_valid and start_is_root
        launch_index = start + 1 if resolve else start
        launch_ready = (second_valid and not second_is_root) if resolve else (start_valid and not start_is_root)
        launch = launch_ready and (not walking or entry_is_root)

        if finish:
            found[current] = cycle
        if resolve:
            found[start] = cycle

        # read, and the grandparent write unless it meets the read on one word
        read_value = None
        if continue_walk:
            read_value = parent[entry]
            steps += 1
        elif launch:
            read_value = parent[launch_index]
        if walking and prior_valid:
            conflict = (launch_ready and launch_index >> 2 == prior_node >> 2) if entry_is_root \
                else entry >> 2 == prior_node >> 2
            if not conflict:
                parent[prior_node] = entry

        consumed = int(resolve) + int(launch)
        if consumed:
            third = root_flag(start + 2)
            fourth = root_flag(start + 3)
            if consumed == 1:
                start_is_root, second_is_root = second_is_root, third
            else:
                start_is_root, second_is_root = third, fourth
            start += consumed
            start_valid = start < count
            second_valid = start + 1 < count
        if continue_walk:
            prior_node, read_node = read_node, entry
        elif launch:
            read_node = current = launch_index
        prior_valid = continue_walk
        walking = continue_walk or launch
        cycle += 1
    return found, steps


def lane_cycles(finding, last_candidate, fit_gate=0):
    # last_candidate is the transfer offset of the event's last candidate, None while ingest is still open at the
    # deadline. fit_gate is the first cycle in which the lane's previous hand-off has ended.
    count = len(finding.tracks)
    extra = sum(max(0, joins - 1) for joins in finding.joins)
    if last_candidate is None:
        return LaneCycles(NEVER, NEVER, NEVER, [], 0, {}, NEVER, CUT_CYCLE + 2, True)

    sort_start = last_candidate + EVENT_START_CYCLE + 1
    if count:
        edges_start = sort_start + 21 + count
        wait_start = edges_start + 5 + count + extra
    else:
        edges_start = sort_start + 19
        wait_start = edges_start + 2
    fit_start = max(wait_start, fit_gate) + 1
    if fit_start > CUT_CYCLE:
        return LaneCycles(sort_start, edges_start, NEVER, [], 0, {}, NEVER, max(CUT_CYCLE, sort_start), True)

    found, steps = find_cycles(finding)
    loop_start = fit_start + 1
    sums = [loop_start + cycle + 5 for cycle in found]  # found, read, weight, products, accumulate

    # open-component registers, lowest free register first
    root_of = [find_root(finding.parent, finding.is_root, index) for index in range(count)]
    offers = {}
    slots = {}
    last = {}
    for index in range(count):
        root = root_of[index]
        for slot, held in list(slots.items()):
            if last[held] == index - WINDOW and held != root:
                offers[held] = sums[index] + 1
                del slots[slot]
        if root == index:
            slots[min(set(range(WINDOW)) - set(slots))] = root
        last[root] = index
    flush = (sums[-1] if count else fit_start) + 1
    for slot in sorted(slots):
        offers[slots[slot]] = flush + 1
        flush += 1
    done = flush + 2 if count else fit_start + 2

    cut = done > CUT_CYCLE
    return LaneCycles(sort_start, edges_start, fit_start, found, steps, offers, done, CUT_CYCLE if cut else done, cut)


def handoff_cycles(take, vertex_count, free_from):
    # Readback, division and hand-off after the cycle that takes the list. free_from is the first cycle in which
    # the lane's result buffer is free. Returns the cycle in which the header is handed over and the first cycle
    # in which the back phases are idle again.
    reading, read_rank, load_valid = True, 0, False
    operand_valid, busy, step, finishing = False, False, 7, False
    result_count = 0
    cycle = take + 2
    while True:
        accum_ren = reading and read_rank < vertex_count and not operand_valid and not load_valid
        take_divider = operand_valid and not busy
        if result_count == vertex_count and not finishing:
            break
        reading = reading and (accum_ren or read_rank < vertex_count)
        read_rank += accum_ren
        operand_valid = True if load_valid else operand_valid and not take_divider
        load_valid = accum_ren
        result_count += finishing
        finishing = busy and step == 7
        if take_divider:
            busy, step = True, 0
        elif busy:
            busy, step = step != 7, step + 1 if step != 7 else step
        cycle += 1
    wait = max(cycle + 2, free_from)
    return wait + 1, wait + 2 + vertex_count


# INPUT STREAM

@dataclasses.dataclass
class EventRecord:
    number: int
    lane: int
    start: int
    transfers: list = dataclasses.field(default_factory=list)  # (edge, track)
    closed: bool = False
    finding: Finding = None
    cycles: LaneCycles = None
    handoff: int = 0  # cycle in which the header is handed to the output unit
    accepted: int = 0
    dropped: int = 0
    vertices: list = dataclasses.field(default_factory=list)
    truncated: bool = False
    words: list = dataclasses.field(default_factory=list)  # (edge, last, data)


def admit(entries, ready_from=0):
    # entries are (valid, last, word) as the source offers them. A valid entry is held until trk_ready takes
    # it and an entry with valid low is one idle cycle.
    events = []
    current = None
    allowed = ready_from
    edge = 0
    position = 0
    while position < len(entries):
        valid, last, word = entries[position]
        if not valid:
            position += 1
            edge += 1
            continue
        if current is not None or edge >= allowed:
            if current is None:
                number = len(events)
                current = EventRecord(number, number % NUM_LANES, edge)
                events.append(current)
            current.transfers.append((edge, Track.unpack(word)))
            if last:
                current.closed = True
                allowed = max(current.start + EVENT_SPACING, edge + 2)
                current = None
            position += 1
        edge += 1
    return events


def run_stream(entries, zwin=ZWIN_RESET, twin=TWIN_RESET, sat_en=False, ready_from=0):
    events = admit(entries, ready_from)
    back_idle = [-NEVER] * NUM_LANES
    buffer_free = [-NEVER] * NUM_LANES
    previous_list_end = -NEVER

    for event in events:
        start = event.start
        in_time = [(edge, track) for edge, track in event.transfers if edge - start <= LAST_TRACK_OFFSET]
        candidates = [track for _, track in in_time[:MAX_CANDIDATES]]

        # intake ends on the 256th candidate or on trk_last
        if len(in_time) >= MAX_CANDIDATES:
            last_candidate = in_time[MAX_CANDIDATES - 1][0] - start
        elif event.closed and len(in_time) == len(event.transfers):
            last_candidate = event.transfers[-1][0] - start
        else:
            last_candidate = None

        finding = find_vertices(candidates, zwin, twin, sat_en)
        cycles = lane_cycles(finding, last_candidate, back_idle[event.lane] - start)
        event.finding = finding
        event.cycles = cycles
        event.accepted = len(finding.tracks)
        event.truncated = cycles.cut
        event.vertices = finding.vertices(cycles.completed())

        # drops are counted until the header is handed over
        header, idle = handoff_cycles(start + cycles.take, len(event.vertices), buffer_free[event.lane])
        event.handoff = header - start
        counted = [edge for edge, _ in event.transfers if edge <= header - 3]
        event.dropped = len(counted) - event.accepted
        back_idle[event.lane] = idle

        header_edge = start + SLOT
        words = [header_word(event.number, event.lane, len(event.vertices), event.truncated, event.dropped,
                             event.accepted)]
        words += [component.word() for component in event.vertices]
        event.words = [(header_edge + offset, int(offset == len(words) - 1), word)
                       for offset, word in enumerate(words)]
        if header_edge <= previous_list_end:
            raise RuntimeError(f"event {event.number} list overlaps the previous list")
        previous_list_end = event.words[-1][0]
        buffer_free[event.lane] = previous_list_end
    return events


def event_entries(tracks):
    return [(1, int(index == len(tracks) - 1), track.pack()) for index, track in enumerate(tracks)]


# WORKLOAD

@dataclasses.dataclass
class WorkloadEvent:
    tracks: list
    hard_z: int


def workload_event(rng):
    tracks = []
    hard_z = 0
    for vertex in range(27):
        hard = vertex == 0
        vertex_z = rng.randint(-15000, 15000)
        vertex_time = rng.randint(-500, 500)
        if hard:
            hard_z = vertex_z
        for member in range(48 if hard else 8):
            if hard and member < 4:
                pt = rng.randint(150 * 64, 500 * 64)
            elif hard:
                pt = 128 + rng.randint(0, 6271)
            else:
                pt = 128 + rng.randint(0, 383)
            tracks.append(Track(vertex_z + rng.randint(-100, 100), vertex_time + rng.randint(-40, 40), pt,
                                rng.randint(3, 6), rng.randint(0, 15), rng.randint(0, 255)))
    rng.shuffle(tracks)
    return WorkloadEvent(tracks, hard_z)


def summary(values):
    return f"{statistics.mean(values):8.1f} {max(values):6d}"


def run_workload(count, seed, splitting):
    rng = random.Random(seed)
    phases = ["ingest", "prefix", "scatter", "edges", "fit", "readback", "handoff"]
    lengths = {phase: [] for phase in phases}
    ends = {phase: [] for phase in phases}
    stats = {name: [] for name in ("accepted", "components", "singletons", "largest", "extra", "steps", "deepest",
                                   "dropped_writes", "flush", "saturated", "literal_peak", "margin", "loop_steps",
                                   "done")}
    join_histogram = [0] * 5
    truncated = 0
    hard_found = [0, 0]
    top_saturated = 0

    for _ in range(count):
        event = workload_event(rng)
        finding = find_vertices(event.tracks)
        schedule = lane_schedule(finding, MAX_CANDIDATES - 1, splitting=splitting)
        for phase in phases:
            lengths[phase].append(schedule.lengths[phase])
            ends[phase].append(schedule.ends[phase])
        cycles = lane_cycles(finding, MAX_CANDIDATES - 1)
        truncated += cycles.cut

        for joins in finding.joins:
            join_histogram[joins] += 1
        components = finding.components.values()
        stats["accepted"].append(len(finding.tracks))
        stats["components"].append(len(components))
        stats["singletons"].append(sum(component.count == 1 for component in components))
        stats["largest"].append(max(component.count for component in components))
        stats["extra"].append(schedule.extra_writes)
        stats["steps"].append(schedule.timeline.find_steps)
        stats["deepest"].append(schedule.timeline.deepest)
        stats["dropped_writes"].append(schedule.timeline.dropped_writes)
        stats["flush"].append(schedule.flush)
        stats["saturated"].append(sum(component.saturated for component in components))
        stats["literal_peak"].append(literal_open_peak(finding))
        stats["margin"].append(schedule.margin)
        stats["loop_steps"].append(cycles.find_steps)
        stats["done"].append(cycles.done)
        top_saturated += finding.ranking[0].saturated

        # leading vertex against the generated hard vertex, without and with the weight cap
        capped = find_vertices(event.tracks, sat_en=True)
        for index, leader in enumerate((finding.ranking[0], capped.ranking[0])):
            hard_found[index] += abs(leader.z() - event.hard_z) <= 100

    walk = "every entry read" if splitting else "every other entry read"
    print(f"reference workload: {count} events of 256 tracks, seed {seed}, ZWIN {ZWIN_RESET}, TWIN {TWIN_RESET}, "
          f"grandparent write on {walk}")
    print()
    table = {"ingest": 256, "prefix": 16, "scatter": 260, "edges": 420, "fit": 330, "readback": 100, "handoff": 8}
    print(f"{'phase':10s} {'table':>6s} {'cycles mean':>12s} {'max':>6s} {'ends mean':>12s} {'max':>6s}")
    for phase in phases:
        print(f"{phase:10s} {table[phase]:6d} {summary(lengths[phase]):>19s} {summary(ends[phase]):>19s}")
    print(f"events reaching the deadline at cycle {DEADLINE}: {truncated} of {count} from the lane's cycles, "
          f"smallest estimated margin {min(stats['margin'])} cycles")
    print()
    print(f"{'statistic':34s} {'mean':>8s} {'max':>6s}")
    labels = {
        "accepted": "accepted tracks",
        "components": "components",
        "singletons": "single-track components",
        "largest": "largest component (tracks)",
        "extra": "extra union writes",
        "steps": "find steps",
        "deepest": "longest walk (reads)",
        "dropped_writes": "dropped halving writes",
        "flush": "open registers flushed",
        "literal_peak": "open registers, literal release",
        "margin": "deadline margin (cycles)",
        "loop_steps": "find steps, lane's loop",
        "done": "fit end, lane's cycles",
    }
    for name, label in labels.items():
        print(f"{label:34s} {summary(stats[name])}")
    print(f"minimum accepted tracks {min(stats['accepted'])}")
    print("tracks joining k separate roots: " + ", ".join(f"k={k} {n}" for k, n in enumerate(join_histogram)))
    print(f"components with a saturated sum: {sum(stats['saturated'])}, {top_saturated} of them leading")
    print(f"leading vertex within 1 mm of the hard vertex: {hard_found[0]} of {count} events, "
          f"{hard_found[1]} with the weight cap")


# LANE COUNT

def set_lanes(count):
    # The released block has three lanes and the derivative two; the hand cases are worked for those two counts
    global NUM_LANES, EVENT_SPACING
    if count not in (2, 3):
        raise ValueError(f"PVF_NUM_LANES={count}: the model knows the block at 2 and 3 lanes")
    NUM_LANES = count
    EVENT_SPACING = 1440 // count


def apply_defines(defines):
    # Each NAME=VALUE as the design file's "defines" give it to the RTL and the bench
    for define in defines:
        name, equals, value = define.partition("=")
        if name != "PVF_NUM_LANES" or not equals or not value.strip().isdigit():
            raise ValueError(f"unknown define {define!r}: the model takes PVF_NUM_LANES=N")
        set_lanes(int(value))


def define_options():
    # The options that give this lane count, as a command line shows them; none for the released three lanes
    return "" if NUM_LANES == 3 else f" --define PVF_NUM_LANES={NUM_LANES}"


def vector_file_names():
    # The vector run's files, which the bench picks by the same define: vectors_tracks.hex and vectors_expect.hex
    # for three lanes, vectors_2lane_tracks.hex and vectors_2lane_expect.hex for two
    stem = "vectors" if NUM_LANES == 3 else f"vectors_{NUM_LANES}lane"
    return f"{stem}_tracks.hex", f"{stem}_expect.hex"


# VECTOR EVENTS

def one_track_event():
    return [Track(-2345, 17, 3000, 5, 3, 77)]


def oversize_event(rng):
    tracks = workload_event(rng).tracks
    extra = [Track(rng.randint(-3000, 3000), rng.randint(-200, 200), rng.randint(2000, 8000), 6, 0, 0)
             for _ in range(44)]
    return tracks + extra


def rejected_event():
    tracks = []
    for index in range(24):
        z0 = -30000 + 2500 * index
        if index % 3 == 0:
            tracks.append(Track(z0, index, 128 + 10 * index, 3, 5, index))
        elif index % 3 == 1:
            tracks.append(Track(z0, index, 2000, 6, 12 + index % 4, index))
        else:
            tracks.append(Track(z0, index, 127 - index, 4, 11, index))
    return tracks


def isolated_event(rng):
    # z steps of 257 exceed ZWIN, so no two tracks link, and equal weights test the tie order
    tracks = [Track(-32768 + 257 * index, rng.randint(-32768, 32767), 128 + 16 * (index * 37 % 50), 4, 11, index)
              for index in range(256)]
    rng.shuffle(tracks)
    return tracks


def interleaved_event(rng):
    tracks = []
    for _ in range(40):
        tracks.append(Track(3584 + rng.randint(-60, 60), -300 + rng.randint(-30, 30), rng.randint(128, 4000)))
        tracks.append(Track(3584 + rng.randint(-60, 60), 300 + rng.randint(-30, 30), rng.randint(128, 4000)))
    return tracks


def corner_event():
    tracks = []

    # link at distance 8, fillers apart in time
    tracks.append(Track(100, 0, 1600))
    tracks += [Track(100, 1000 + 200 * filler, 128) for filler in range(7)]
    tracks.append(Track(110, 50, 1600))

    # no link at distance 9
    tracks.append(Track(5000, 0, 2400))
    tracks += [Track(5000, 1000 + 200 * filler, 128) for filler in range(8)]
    tracks.append(Track(5010, 50, 2400))

    # saturated sums at both ends of z
    tracks += [Track(32000, 0, 65535) for _ in range(3)]
    tracks += [Track(-32000, -7, 65535) for _ in range(3)]

    # negative means
    tracks.append(Track(-5, -501, 2000))
    tracks.append(Track(-20000, -30000, 1000))

    # two roots joined by a later track, and a walk of two reads
    tracks += [Track(-10000, 0, 500), Track(-10000, 190, 500), Track(-10000, 190, 500), Track(-10000, 95, 500)]

    # one track joining four separate roots
    tracks += [Track(20000 + dz, dt, 700) for dz, dt in ((-80, -60), (80, -60), (-80, 60), (80, 60), (0, 0))]
    return tracks


def dense_event(rng):
    return [Track(-8000 + rng.randint(-300, 300), rng.randint(-250, 250), 128 + rng.randint(0, 1000))
            for _ in range(256)]


def star_run_event(rng):
    # Hubs that each join four separate members, in one z bin and 900 apart in time, with an anchor beside a
    # member one time in four. Weights grow in arrival order, so the last hubs lead the ranking.
    corners = ((-100, -60), (100, -60), (-100, 60), (100, 60))
    tracks = []
    motif = 0
    while len(tracks) < MAX_CANDIDATES:
        base_t = -30000 + 900 * motif
        group = []
        for dz, dt in corners:
            group.append(Track(500 + dz, base_t + dt, 128 + 40 * motif + rng.randint(0, 200)))
            if rng.randint(0, 3) == 0:
                group.append(Track(500 + dz * 3 // 2, base_t + dt, 128 + 40 * motif + rng.randint(0, 200)))
        rng.shuffle(group)
        group.append(Track(500, base_t, 128 + 40 * motif + rng.randint(0, 200)))
        tracks += group
        motif += 1
    return tracks[:MAX_CANDIDATES]


def cut_offsets(tracks, fit_end):
    # Spreads the tracks so that the fit would end near fit_end, with a component offered in the last cycle before
    # the cut. Every cycle of the fit moves one for one with the last track, so any reference that lets the fit
    # start before the cut gives the same offsets; the 256th track at full rate is one at any lane count.
    reference = len(tracks) - 1
    cycles = lane_cycles(find_vertices(tracks), reference)
    shift = fit_end - cycles.done
    while CUT_CYCLE - 1 - shift not in cycles.offers.values():
        shift += 1
    last = reference + shift
    if not len(tracks) - 1 <= last <= EVENT_SPACING + 40:
        raise RuntimeError(f"the fit cannot end near cycle {fit_end} with the last track before {EVENT_SPACING + 40}")
    return [index * last // (len(tracks) - 1) for index in range(len(tracks))]


def handoff_offsets(rng, tracks):
    # Full rate up to the 256th track, then 40 more spread over the cycles around the hand-off
    extra = [Track(rng.randint(-3000, 3000), rng.randint(-200, 200), rng.randint(128, 4000)) for _ in range(40)]
    entries = event_entries(tracks + extra)
    handoff = run_stream(entries)[0].handoff
    return tracks + extra, list(range(len(tracks))) + [handoff - 24 + 2 * index for index in range(40)]


def vector_events():
    # name, tracks, and the transfer offset of each track from the start edge where it is not at full rate
    rng = random.Random(11)
    named = [
        ("reference workload", workload_event(rng).tracks, None),
        ("one track", one_track_event(), None),
        ("reference workload", workload_event(rng).tracks, None),
        ("300 tracks", oversize_event(rng), None),
        ("no accepted track", rejected_event(), None),
        ("256 isolated tracks", isolated_event(rng), None),
        ("two interleaved vertices", interleaved_event(rng), None),
        ("corner cases", corner_event(), None),
        ("dense cluster", dense_event(rng), None),
        ("reference workload", workload_event(rng).tracks, None),
    ]
    cut = star_run_event(rng)
    late, late_offsets = handoff_offsets(rng, workload_event(rng).tracks[:MAX_CANDIDATES])
    # one-track events on the other lanes, then one on the cut event's lane, whose fit waits for its hand-off
    others = [("one track", one_track_event(), None)] * (NUM_LANES - 1)
    return named + [("hubs cut at the deadline", cut, cut_offsets(cut, 1460))] + others + [
        ("one track behind the cut", one_track_event(), None),
        ("drops around the hand-off", late, late_offsets),
    ]


def timed_entries(tracks, offsets):
    if offsets is None:
        return event_entries(tracks)
    entries = []
    for index, (track, offset) in enumerate(zip(tracks, offsets)):
        if index:
            entries += [(0, 0, 0)] * (offset - offsets[index - 1] - 1)
        entries.append((1, int(index == len(tracks) - 1), track.pack()))
    return entries


def describe_take(event):
    cycles = event.cycles
    if not cycles.cut:
        return f"fit ends at cycle {cycles.take}"
    offered = len(cycles.completed())
    return f"cut at cycle {cycles.take}, {offered} of {len(event.finding.components)} components offered"


def write_vectors(directory):
    named = vector_events()
    entries = []
    for _, tracks, offsets in named:
        entries += timed_entries(tracks, offsets)
    events = run_stream(entries)

    command = f"python3 model/pvf_model.py{define_options()} vectors --out {directory}"
    tracks_lines = [f"// Generated by {command}", "// Edges count from the first transfer",
                    "// Bits 81:66 hold a track's transfer offset from its event's start edge, 0 for at once"]
    expect_lines = tracks_lines[:2]
    for (name, _, offsets), event in zip(named, events):
        tracks_lines.append(f"// event {event.number} {name}, {len(event.transfers)} tracks from edge {event.start}")
        for index, (edge, track) in enumerate(event.transfers):
            offset = 0 if offsets is None else offsets[index]
            last = int(edge == event.transfers[-1][0])
            tracks_lines.append(f"{offset << 66 | 1 << 65 | last << 64 | track.pack():017x}")
        expect_lines.append(f"// event {event.number} lane {event.lane} {name}, header at edge "
                            f"{event.words[0][0]}, {len(event.vertices)} vertices, accepted {event.accepted}, "
                            f"dropped {event.dropped}, {describe_take(event)}")
        expect_lines += [f"{1 << 65 | last << 64 | word:017x}" for _, last, word in event.words]
    tracks_lines.append(f"{0:017x}")
    expect_lines.append(f"{0:017x}")

    os.makedirs(directory, exist_ok=True)
    for name, lines in zip(vector_file_names(), (tracks_lines, expect_lines)):
        with open(os.path.join(directory, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"{len(events)} events, {len(tracks_lines)} track lines, {len(expect_lines)} expected lines")
    for (name, _, _), event in zip(named, events):
        print(f"event {event.number} {name:26s} start {event.start:5d} accepted {event.accepted:3d} "
              f"dropped {event.dropped:3d} vertices {len(event.vertices)} {describe_take(event)}")


# VECTOR FILES

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def expect_file(tracks_path, out_path, zwin, twin, sat_en):
    entries = []
    tracks = []
    offsets = []
    for value in read_hex(tracks_path):
        if not value >> 65 & 1:
            break
        tracks.append(Track.unpack(value & ((1 << 64) - 1)))
        offsets.append(value >> 66)
        if value >> 64 & 1:
            entries += timed_entries(tracks, offsets)
            tracks = []
            offsets = []
    events = run_stream(entries, zwin, twin, sat_en)

    lines = [f"// Generated by python3 model/pvf_model.py expect from {os.path.basename(tracks_path)}"]
    for event in events:
        lines.append(f"// event {event.number} lane {event.lane}, header at edge {event.words[0][0]}")
        lines += [f"{1 << 65 | last << 64 | word:017x}" for _, last, word in event.words]
    lines.append(f"{0:017x}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


# SELF-CHECK

def hand_cases():
    # Expected values are worked by hand from the interface rules, not by this model
    cases = []

    def expect(name, got, want):
        cases.append((name, got, want))

    # link at distance 8 but not 9, ties to the lower root
    tracks = ([Track(0, 0, 1600)] + [Track(0, 1000 + 200 * n, 128) for n in range(7)] + [Track(10, 50, 1600)]
              + [Track(5000, 0, 2400)] + [Track(5000, 1000 + 200 * n, 128) for n in range(8)]
              + [Track(5000, 50, 2400)])
    finding = find_vertices(tracks)
    vertices = finding.vertices()
    expect("distance 8 roots", [vertex.root for vertex in vertices], [0, 9, 18, 1, 2, 3, 4, 5])
    expect("distance 8 counts", [vertex.count for vertex in vertices], [2, 1, 1, 1, 1, 1, 1, 1])
    expect("distance 8 sum_w", [vertex.sum_w for vertex in vertices], [200, 150, 150, 8, 8, 8, 8, 8])
    expect("distance 8 z and t", (vertices[0].z(), vertices[0].t()), (4, 24))
    expect("distance 9 z", vertices[1].z(), 4999)

    # saturation after every addition, with and without the weight cap
    tracks = [Track(32000, 0, 65535)] * 3
    vertex = find_vertices(tracks).vertices()[0]
    expect("positive saturation", (vertex.sum_z, vertex.sum_w, vertex.z()), (2097151, 12285, 10925))
    tracks = [Track(-32000, 0, 65535)] * 3
    vertex = find_vertices(tracks).vertices()[0]
    expect("negative saturation", (vertex.sum_z, vertex.z()), (-2097152, -10925))
    tracks = [Track(32000, 0, 65535)] * 3
    vertex = find_vertices(tracks, sat_en=True).vertices()[0]
    expect("weight cap", (vertex.sum_w, vertex.sum_z, vertex.z()), (1200, 600000, 32000))
    tracks = [Track(0, 32000, 65535), Track(0, 32000, 65535), Track(0, -32000, 65535)]
    vertex = find_vertices(tracks, twin=0xFFFF).vertices()[0]
    expect("saturation order", (vertex.sum_t, vertex.t()), (49651, 258))

    # rounding toward zero and clipping
    vertex = find_vertices([Track(-5, -1, 384)]).vertices()[0]
    expect("negative mean", (vertex.sum_z, vertex.z(), vertex.sum_t, vertex.t()), (-2, -5, -1, -2))
    expect("clip high", divide(2097151, 8), 32767)
    expect("clip low", divide(-2097152, 8), -32768)

    # cuts and stable bin order
    tracks = [Track(1000, 0, 128), Track(10, 500, 128), Track(0, 0, 2000, stubs=3), Track(-1, 1000, 128),
              Track(0, 0, 2000, chi2=12), Track(1024, 1500, 128), Track(0, 0, 127)]
    finding = find_vertices(tracks)
    expect("cuts", len(finding.tracks), 4)
    expect("bin order", [vertex.z() for vertex in finding.vertices()], [-8, 1000, 8, 1024])

    # union of two roots and a walk of two reads
    tracks = [Track(0, 0, 128), Track(0, 190, 128), Track(0, 190, 128), Track(0, 95, 128)]
    finding = find_vertices(tracks)
    schedule = lane_schedule(finding, 3)
    expect("union parents", finding.parent, [None, 0, 1, 0])
    expect("union joins", finding.joins, [0, 0, 1, 2])
    expect("union cycles", (schedule.extra_writes, schedule.timeline.find_steps, schedule.flush), (1, 1, 1))
    tracks = [Track(dz, dt, 128) for dz, dt in ((-80, -60), (80, -60), (-80, 60), (80, 60), (0, 0))]
    finding = find_vertices(tracks)
    expect("four roots", (finding.joins, finding.parent, lane_schedule(finding, 4).extra_writes),
           ([0, 0, 0, 0, 4], [None, 0, 0, 0, 0], 3))
    expect("schedule ends", [schedule.ends[phase] for phase in ("ingest", "prefix", "scatter", "edges", "fit")],
           [6, 22, 30, 39, 45])

    # lane cycles of a one-track event and of a cut one, from the schedule's rules
    cycles = lane_cycles(find_vertices([Track(0, 0, 128)]), 0)
    expect("one-track cycles", (cycles.sort_start, cycles.edges_start, cycles.fit_start, cycles.offers, cycles.take),
           (3, 25, 32, {0: 40}, 42))
    expect("one-track hand-off", handoff_cycles(42, 1, -NEVER), (59, 61))
    cycles = lane_cycles(find_vertices([Track(0, 0, 128)]), 1388)
    expect("cut one-track event", (cycles.fit_start, cycles.done, cycles.cut, cycles.completed()),
           (1420, 1430, True, set()))

    # header fields
    expect("header", header_word(65537, 2, 3, True, 70000, 256), 0x00018FFFFE000100)
    expect("vertex word", vertex_word(-2, 300, 0xFFFFF, 256), 0xFFFE012CFFFFF100)

    # admission and slots, by hand for each lane count: the long event outlasts the admission interval, so the
    # next start is its last track's edge + 2
    long_tracks, starts, lanes, headers, dropped, ready = {
        3: (600, [0, 480, 960, 1440, 2041], [0, 1, 2, 0, 1], [1536, 2016, 2496, 2976, 3577], 344, [8, 488]),
        2: (900, [0, 720, 1440, 2160, 3061], [0, 1, 0, 1, 0], [1536, 2256, 2976, 3696, 4597], 644, [8, 728]),
    }[NUM_LANES]
    entries = (event_entries([Track(0, 0, 128)]) * 3 + event_entries([Track(0, 0, 128)] * long_tracks)
               + event_entries([Track(0, 0, 128)]))
    events = run_stream(entries)
    expect("start edges", [event.start for event in events], starts)
    expect("lanes", [event.lane for event in events], lanes)
    expect("header edges", [event.words[0][0] for event in events], headers)
    expect("long event", (events[3].accepted, events[3].dropped, events[3].vertices[0].count), (256, dropped, 256))
    entries = [(0, 0, 0)] * 5 + event_entries([Track(0, 0, 128)] * 2) + [(0, 0, 0)] + event_entries([Track(0, 0, 1)])
    events = run_stream(entries, ready_from=8)
    expect("ready after reset", [event.start for event in events], ready)
    expect("rejected header", events[1].words, [(ready[1] + SLOT, 1, 0x0001400002000000)])
    return cases


def random_cases(count=300, seed=5):
    # union-find components against a plain graph search on dense random events
    rng = random.Random(seed)
    failures = []
    for trial in range(count):
        zwin = rng.choice([0, 20, 150, 400])
        twin = rng.choice([0, 30, 100, 300])
        tracks = [Track(rng.randint(-1500, 1500), rng.randint(-400, 400), rng.randint(100, 3000), rng.randint(3, 6))
                  for _ in range(rng.randint(1, 300))]
        finding = find_vertices(tracks, zwin, twin)
        ordered = finding.tracks
        label = list(range(len(ordered)))
        for new in range(len(ordered)):
            for old in range(max(0, new - WINDOW), new):
                if linked(ordered[old], ordered[new], zwin, twin):
                    low, high = sorted((label[old], label[new]))
                    label = [low if value == high else value for value in label]
        expected = {index: label[index] for index in range(len(ordered))}
        got = {index: find_root(finding.parent, finding.is_root, index) for index in range(len(ordered))}
        writes = sum(finding.joins)
        if got != expected or max(finding.joins, default=0) > 4 or writes != len(ordered) - len(finding.components):
            failures.append(trial)
    return failures


def run_check(corrupt):
    cases = hand_cases()
    if corrupt:
        names = [name for name, _, _ in cases]
        if corrupt not in names:
            print(f"unknown case {corrupt}", file=sys.stderr)
            return 2
        index = names.index(corrupt)
        name, got, want = cases[index]
        cases[index] = (name, got, (want, "corrupted"))

    failed = 0
    for name, got, want in cases:
        if got != want:
            failed += 1
            print(f"FAIL {name}: got {got}, expected {want}")
        else:
            print(f"pass {name}")
    failures = random_cases()
    if failures:
        failed += 1
        print(f"FAIL union-find against graph search, trials {failures[:10]}")
    else:
        print("pass union-find against graph search, 300 random events")
    print(f"{len(cases) + 1 - failed} passed, {failed} failed")
    return 1 if failed else 0


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(prog="pvf_model.py")
    parser.add_argument("--define", action="append", default=[], metavar="PVF_NUM_LANES=N",
                        help="a define of the design file, as the RTL and the bench take it (lane count, 3 if not given)")
    commands = parser.add_subparsers(dest="command", required=True)

    workload = commands.add_parser("workload", help="cycle estimates for the reference workload")
    workload.add_argument("--events", type=int, default=100)
    workload.add_argument("--seed", type=int, default=1)
    workload.add_argument("--halving", action="store_true",
                          help="write the grandparent on every other entry of a walk")

    vectors = commands.add_parser("vectors", help="write the bench vector files")
    vectors.add_argument("--out", default="tests/cases")

    expect = commands.add_parser("expect", help="expected words for a track vector file")
    expect.add_argument("tracks")
    expect.add_argument("--out", required=True)
    expect.add_argument("--zwin", type=lambda text: int(text, 0), default=ZWIN_RESET)
    expect.add_argument("--twin", type=lambda text: int(text, 0), default=TWIN_RESET)
    expect.add_argument("--sat-en", action="store_true")

    check = commands.add_parser("check", help="hand-worked cases")
    check.add_argument("--corrupt", metavar="CASE", help="spoil the expected value of one case")

    arguments = parser.parse_args()
    try:
        apply_defines(arguments.define)
    except ValueError as error:
        parser.error(str(error))
    if arguments.command == "workload":
        run_workload(arguments.events, arguments.seed, not arguments.halving)
        return 0
    if arguments.command == "vectors":
        write_vectors(arguments.out)
        return 0
    if arguments.command == "expect":
        return expect_file(arguments.tracks, arguments.out, arguments.zwin, arguments.twin, arguments.sat_en)
    return run_check(arguments.corrupt)


if __name__ == "__main__":
    sys.exit(main())
