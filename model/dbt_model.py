"""Reference model of dbt_core, written from the specification alone.

The crossing counter, the latency-buffer commands, the trigger FIFO, the window
reads and the lane starts are followed edge by edge. The datapath and the event
words are computed per trigger. gen_cases.py drives the model to write the
testbench cases in tests/cases/.
"""

import math
import random
from collections import deque
from dataclasses import dataclass, field, replace

STRIPS = 128
SLICES = 4
SLICE_STRIPS = STRIPS // SLICES
ROWS = 512
LANES = 4
WINDOWS = 3
N = 96 // LANES
FIFO_DEPTH = 8
TRIGGER_CREDITS = 3
EVENT_BUFFER_WORDS = 1024
CROSSING_WRAP = 4096
EVENT_WRAP = 4096
FILL_LIMIT = 1023
MARKER = 0x00000001

REG_LATENCY = 0x0000
REG_WEIGHTS = 0x0004
REG_ACCEPTS = 0x0008
REG_DROPPED = 0x000C
REG_LOST = 0x0010
REG_INFO = 0x0014
PEDESTAL_BASE = 0x1000
THRESHOLD_BASE = 0x2000
LATENCY_RESET = 256
LATENCY_MAX = 510
INFO_VALUE = (WINDOWS << 4) | LANES


class ScenarioError(Exception):
    """A case relies on behaviour that the specification leaves open."""


def baseline(j, strip):
    return 16 + ((j * 7 + strip * 13) % 5)


def baseline_row(j):
    return [baseline(j, strip) for strip in range(STRIPS)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def weights_of(register):
    return (signed(register, 6), signed(register >> 8, 6), signed(register >> 16, 6))


def weights_register(w1, w2, w3):
    for weight in (w1, w2, w3):
        if not -32 <= weight <= 31:
            raise ValueError(f"weight {weight} does not fit 6 bits")
    return (w1 & 0x3F) | ((w2 & 0x3F) << 8) | ((w3 & 0x3F) << 16)


def crrc_weights(tau_crossings, scale):
    """Three-tap deconvolution of a CR-RC pulse sampled once per crossing."""
    q = math.exp(-1.0 / tau_crossings)
    return (round(scale), round(-2.0 * q * scale), round(q * q * scale))


def crrc_shape(time, tau_crossings):
    if time <= 0.0:
        return 0.0
    x = time / tau_crossings
    return x * math.exp(1.0 - x)


# Registers

@dataclass
class Config:
    latency: int = LATENCY_RESET
    weights: int = 0
    pedestal: list = field(default_factory=lambda: [0] * STRIPS)
    threshold: list = field(default_factory=lambda: [0] * STRIPS)

    def copy(self):
        return Config(self.latency, self.weights, list(self.pedestal), list(self.threshold))


def decode_address(address):
    fixed = {REG_LATENCY: ("latency", 0), REG_WEIGHTS: ("weights", 0),
             REG_ACCEPTS: ("accepts", 0), REG_DROPPED: ("dropped", 0),
             REG_LOST: ("lost", 0), REG_INFO: ("info", 0)}
    if address in fixed:
        return fixed[address]
    for base, name in ((PEDESTAL_BASE, "pedestal"), (THRESHOLD_BASE, "threshold")):
        if base <= address < base + 4 * STRIPS:
            return name, (address - base) // 4
    return None


READ_ONLY = {"accepts", "dropped", "lost", "info"}


def register_access(config, address, write, size, data, status):
    """One AHB access on an idle core. Returns (error, read data, change)."""
    if size != 2 or address & 3:
        return True, 0, None
    decoded = decode_address(address)
    if decoded is None:
        return True, 0, None
    name, index = decoded
    if write:
        if name in READ_ONLY:
            return True, 0, None
        if name == "latency":
            if data >> 9:
                raise ScenarioError("LATENCY write with bits above the field")
            if not 1 <= data <= LATENCY_MAX:
                return True, 0, None
            return False, 0, ("latency", 0, data)
        if name == "weights":
            return False, 0, ("weights", 0, data & 0x3F3F3F)
        if name == "pedestal":
            return False, 0, ("pedestal", index, data & 0xFF)
        return False, 0, ("threshold", index, data & 0xFFF)
    values = {"latency": config.latency, "weights": config.weights,
              "accepts": status[0] & 0xFFFF, "dropped": status[1] & 0xFFFF,
              "lost": status[2] & 0xFFFF, "info": INFO_VALUE}
    if name == "pedestal":
        return False, config.pedestal[index], None
    if name == "threshold":
        return False, config.threshold[index], None
    return False, values[name], None


def apply_change(config, change):
    kind, index, value = change
    if kind == "latency":
        config.latency = value
    elif kind == "weights":
        config.weights = value
    elif kind == "pedestal":
        config.pedestal[index] = value
    else:
        config.threshold[index] = value


# Datapath

def deconvolve(raw, pedestal, weights):
    """d(K-1), d(K) and d(K+1) of one strip from its raw samples of K-3 to K+1."""
    w1, w2, w3 = weights
    s = [value - pedestal for value in raw]
    return tuple(w1 * s[i] + w2 * s[i - 1] + w3 * s[i - 2] for i in (2, 3, 4))


def strip_flags(d, threshold):
    before, now, after = d
    above = now > threshold
    hit = above and now > before and now > after
    pileup = hit and (before > threshold or after > threshold)
    return above, hit, pileup


@dataclass(frozen=True)
class Cluster:
    first: int
    last: int
    pileup: bool
    halo_west: bool
    halo_east: bool


def find_clusters(above, hit, pileup):
    clusters = []
    strip = 0
    while strip < STRIPS:
        if not hit[strip]:
            strip += 1
            continue
        first = strip
        while strip + 1 < STRIPS and hit[strip + 1]:
            strip += 1
        last = strip
        clusters.append(Cluster(first, last, any(pileup[first:last + 1]),
                                first > 0 and above[first - 1],
                                last < STRIPS - 1 and above[last + 1]))
        strip += 1
    return clusters


def strip_table(window_rows, config):
    """Per strip (d values, above, hit, pileup) for a window of five rows."""
    weights = weights_of(config.weights)
    table = []
    for strip in range(STRIPS):
        d = deconvolve([row[strip] for row in window_rows], config.pedestal[strip], weights)
        table.append((d,) + strip_flags(d, config.threshold[strip]))
    return table


def trigger_clusters(window_rows, config):
    table = strip_table(window_rows, config)
    return find_clusters([t[1] for t in table], [t[2] for t in table], [t[3] for t in table])


def meeting_clusters(window_rows, first, second):
    """Clusters of a trigger that a register write meets, where each strip may take either value.

    The outcome is fixed only when it is the same for every choice, so the hit and pile-up
    flags must agree, and an above flag that differs must not be a halo of a cluster.
    """
    table_first = strip_table(window_rows, first)
    table_second = strip_table(window_rows, second)
    hit = [t[2] for t in table_first]
    for strip, (one, other) in enumerate(zip(table_first, table_second)):
        if one[2:] != other[2:]:
            raise ScenarioError(f"strip {strip} is hit or piled up with only one of the values")
        if one[1] != other[1] and any(0 <= n < STRIPS and hit[n] for n in (strip - 1, strip + 1)):
            raise ScenarioError(f"a halo next to strip {strip} depends on which value it takes")
    clusters = trigger_clusters(window_rows, first)
    assert clusters == trigger_clusters(window_rows, second)
    return clusters


# Slice cluster words and the merge, kept apart from find_clusters as a cross-check

@dataclass(frozen=True)
class SliceWord:
    last_word: bool
    empty: bool
    first: int = 0
    last: int = 0
    pileup: bool = False
    open_west: bool = False
    open_east: bool = False
    halo_west: bool = False
    halo_east: bool = False

    def encode(self):
        return ((self.last_word << 16) | (self.empty << 15) | (self.first << 10) | (self.last << 5)
                | (self.pileup << 4) | (self.open_west << 3) | (self.open_east << 2)
                | (self.halo_west << 1) | int(self.halo_east))


def slice_words(index, above, hit, pileup):
    base = index * SLICE_STRIPS
    west_above, west_hit = (above[base - 1], hit[base - 1]) if index > 0 else (False, False)
    east = base + SLICE_STRIPS
    east_above, east_hit = (above[east], hit[east]) if index < SLICES - 1 else (False, False)
    local_above = above[base:east]
    local_hit = hit[base:east]
    local_pileup = pileup[base:east]
    words = []
    strip = 0
    while strip < SLICE_STRIPS:
        if not local_hit[strip]:
            strip += 1
            continue
        first = strip
        while strip + 1 < SLICE_STRIPS and local_hit[strip + 1]:
            strip += 1
        last = strip
        halo_west = local_above[first - 1] if first > 0 else west_above
        halo_east = local_above[last + 1] if last < SLICE_STRIPS - 1 else east_above
        words.append(SliceWord(False, False, first, last, any(local_pileup[first:last + 1]),
                               first == 0 and west_hit, last == SLICE_STRIPS - 1 and east_hit,
                               halo_west, halo_east))
        strip += 1
    if not words:
        return [SliceWord(True, True)]
    words[-1] = replace(words[-1], last_word=True)
    return words


def merge_slices(streams):
    clusters = []
    open_cluster = None
    for index, words in enumerate(streams):
        for word in words:
            if word.empty:
                continue
            first = index * SLICE_STRIPS + word.first
            last = index * SLICE_STRIPS + word.last
            if word.open_west:
                if open_cluster is None or open_cluster[1] != first - 1:
                    raise AssertionError("slice word open to the west without an open neighbour")
                open_cluster = (open_cluster[0], last, open_cluster[2] or word.pileup,
                                open_cluster[3], word.halo_east)
            else:
                if open_cluster is not None:
                    raise AssertionError("open cluster not joined")
                open_cluster = (first, last, word.pileup, word.halo_west, word.halo_east)
            if not word.open_east:
                clusters.append(Cluster(*open_cluster))
                open_cluster = None
    if open_cluster is not None:
        raise AssertionError("cluster left open at strip 127")
    return clusters


def slice_streams(window_rows, config):
    table = strip_table(window_rows, config)
    above = [t[1] for t in table]
    hit = [t[2] for t in table]
    pileup = [t[3] for t in table]
    return [slice_words(index, above, hit, pileup) for index in range(SLICES)]


# Event words

def header_word(crossing, event, dropped, overwritten, unfilled):
    return ((0b10 << 30) | ((crossing % CROSSING_WRAP) << 18) | ((event % EVENT_WRAP) << 6)
            | (min(dropped, 15) << 2) | (int(overwritten) << 1) | int(unfilled))


def cluster_word(cluster):
    return ((0b01 << 30) | (cluster.first << 23) | (cluster.last << 16)
            | (int(cluster.pileup) << 2) | (int(cluster.halo_west) << 1) | int(cluster.halo_east))


def trailer_word(count):
    return (0b11 << 30) | (count << 23)


def event_words(crossing, event, dropped, overwritten, unfilled, clusters):
    if overwritten or unfilled:
        clusters = []
    return ([header_word(crossing, event, dropped, overwritten, unfilled)]
            + [cluster_word(c) for c in clusters] + [trailer_word(len(clusters))])


def decode_word(word):
    kind = word >> 30
    if kind == 0b10:
        return {"kind": "header", "crossing": (word >> 18) & 0xFFF, "event": (word >> 6) & 0xFFF,
                "dropped": (word >> 2) & 0xF, "overwritten": bool(word & 2), "unfilled": bool(word & 1)}
    if kind == 0b01:
        if word & 0x0000FFF8:
            raise ValueError(f"cluster word {word:08x} has bits 15:3 set")
        return {"kind": "cluster", "cluster": Cluster((word >> 23) & 0x7F, (word >> 16) & 0x7F,
                                                      bool(word & 4), bool(word & 2), bool(word & 1))}
    if kind == 0b11:
        if word & 0x007FFFFF:
            raise ValueError(f"trailer word {word:08x} has bits 22:0 set")
        return {"kind": "trailer", "count": (word >> 23) & 0x7F}
    if word == MARKER:
        return {"kind": "marker"}
    raise ValueError(f"word {word:08x} is no link word")


def decode_events(words):
    """Split an expected word list into segments (between markers) of events."""
    segments = [[]]
    event = None
    for word in words:
        item = decode_word(word)
        if item["kind"] == "marker":
            if event is not None:
                raise ValueError("marker inside an event")
            segments.append([])
        elif item["kind"] == "header":
            if event is not None:
                raise ValueError("header inside an event")
            event = dict(item, clusters=[])
        elif item["kind"] == "cluster":
            if event is None:
                raise ValueError("cluster outside an event")
            event["clusters"].append(item["cluster"])
        else:
            if event is None or item["count"] != len(event["clusters"]):
                raise ValueError("trailer count does not match")
            segments[-1].append(event)
            event = None
    if event is not None:
        raise ValueError("event without trailer")
    return segments


# Cycle model

@dataclass
class PipelineParams:
    """Timing of the path from the lanes to the link, which the specification leaves free."""
    word_delay: int = 40
    merge_period: int = 1
    path_words: int = 8
    output_words: int = 2
    credit_delay: int = 1


@dataclass
class Variant:
    """Readings of points that the specification leaves open. No case may depend on them."""
    name: str = "nominal"
    reset_phase: int = 1
    fifo_skew: int = 0
    sample_skew: int = 0
    skip_flagged: bool = False
    crossing_before_capture: bool = False
    pipeline: PipelineParams = field(default_factory=PipelineParams)
    link_seed: int = 1


@dataclass
class CoreInput:
    end: int
    core_resets: list
    strobe_aligns: list
    accepts: list
    counter_resets: list
    # (cycle, kind, index, value), with True added for a write that meets a trigger on purpose
    config_writes: list
    links: list
    rows: dict
    drain: int = 60000
    latency_margin: int = 200
    config_margin: int = 200
    meeting_lead: int = 60
    # False while the rows are not planned yet, so a met trigger takes the value of its lane start
    meeting_check: bool = True
    allow_capture_accepts: bool = False


class Trigger:
    def __init__(self, **values):
        self.__dict__.update(values)


@dataclass
class Epoch:
    index: int
    reset_cycle: int
    first_edge: int
    triggers: list = field(default_factory=list)
    captures: list = field(default_factory=list)
    accepts: list = field(default_factory=list)
    drops: list = field(default_factory=list)
    dropped_accepts: list = field(default_factory=list)
    lost: list = field(default_factory=list)
    end_cycle: int = None



class Pipeline:
    """Cluster FIFOs, merge, event buffer and link, under the trigger credits."""

    def __init__(self, params):
        self.params = params
        self.reset()

    def reset(self):
        self.jobs = deque()
        self.path = deque()
        self.stored = deque()
        self.next_step = 0
        self.credit_returns = deque()
        self.sent = []

    def add(self, trigger, ready, slice_ops, credit):
        ops = [(False, True, None)]
        ops += [(True, produces, None) for produces in slice_ops]
        ops += [(False, True, trigger)]
        last_slice = max((index for index, op in enumerate(ops) if op[0]), default=None)
        self.jobs.append([ready, ops, 0, credit, last_slice])

    def idle(self):
        return not self.jobs and not self.path and not self.stored

    def step(self, edge, ready):
        returned = 0
        while self.credit_returns and self.credit_returns[0] <= edge:
            self.credit_returns.popleft()
            returned += 1
        if ready and self.stored:
            trigger = self.stored.popleft()
            if trigger is not None:
                self.sent.append((trigger, edge))
        if self.path and len(self.stored) < EVENT_BUFFER_WORDS + self.params.output_words:
            self.stored.append(self.path.popleft())
        if self.jobs and edge >= self.next_step:
            job = self.jobs[0]
            ready_edge, ops, position, credit, last_slice = job
            if edge >= ready_edge:
                _, produces, trailer_of = ops[position]
                if not produces or len(self.path) < self.params.path_words:
                    if produces:
                        self.path.append(trailer_of)
                    if credit and position == last_slice:
                        self.credit_returns.append(edge + self.params.credit_delay)
                    job[2] = position + 1
                    self.next_step = edge + self.params.merge_period
                    if job[2] == len(ops):
                        self.jobs.popleft()
        return returned


class CoreResult:
    def __init__(self):
        self.epochs = []
        self.phase = None
        self.lane_starts = []
        self.last_edge = None

    def words(self):
        words = []
        for epoch in self.epochs:
            if epoch.index > 0:
                words.append(MARKER)
            for trigger in epoch.triggers:
                if trigger.started is not None:
                    words.extend(trigger.words)
        return words

    def epoch_at(self, cycle):
        for epoch in reversed(self.epochs):
            if epoch.reset_cycle <= cycle:
                return epoch
        return None

    def status_at(self, cycle):
        """ACCEPTS, DROPPED and LOST at a cycle, and the distance to the nearest change."""
        epoch = self.epoch_at(cycle)
        accepts = sum(1 for edge in epoch.accepts if edge <= cycle)
        dropped = sum(1 for edge in epoch.drops if edge <= cycle)
        lost = sum(1 for edge in epoch.lost if edge <= cycle)
        changes = epoch.accepts + epoch.drops + epoch.lost
        nearest = min((abs(edge - cycle) for edge in changes), default=10 ** 9)
        return (accepts, dropped, lost), nearest


class CoreModel:
    def __init__(self, stimulus, variant=None):
        self.stimulus = stimulus
        self.variant = variant or Variant()

    def row(self, j):
        row = self.stimulus.rows.get(j)
        return row if row is not None else baseline_row(j)

    def run(self):
        stim = self.stimulus
        variant = self.variant
        size = stim.end + stim.drain + 8

        # Inputs per edge
        strobe = bytearray(size)
        aligns = sorted(stim.strobe_aligns)
        for index, start in enumerate(aligns):
            stop = aligns[index + 1] if index + 1 < len(aligns) else size
            for edge in range(start, min(stop, size), 3):
                strobe[edge] = 1
        bench_row = [0] * size
        count = -1
        for edge in range(1, size):
            count += strobe[edge]
            bench_row[edge] = max(count, 0)
        accept = bytearray(size)
        for edge in stim.accepts:
            accept[edge] = 1
        counter_reset = bytearray(size)
        for edge in stim.counter_resets:
            counter_reset[edge] = 1
        in_reset = bytearray(size)
        first_edges = set()
        for start, length in stim.core_resets:
            for edge in range(start, start + length + 2):
                in_reset[edge] = 1
            first_edges.add(start + length + 2)
        link = bytearray(size)
        links = sorted(stim.links)
        for index, (start, mode, probability, seed) in enumerate(links):
            stop = links[index + 1][0] if index + 1 < len(links) else size
            if mode == 0:
                link[start:stop] = b"\x01" * (stop - start)
            elif mode == 2:
                rng = random.Random(seed * 7919 + variant.link_seed)
                for edge in range(start, stop):
                    link[edge] = rng.random() < probability / 256.0
        config_writes = sorted(stim.config_writes, key=lambda item: item[0])

        result = CoreResult()
        phase_history = bytearray(size)
        result.phase = phase_history
        result.strobe = strobe
        result.bench_row = bench_row
        memory = [None] * ROWS
        pipeline = Pipeline(variant.pipeline)
        state = {}

        def clear():
            state.update(
                config=Config(), latency_changed=-10 ** 9, datapath_changed=-10 ** 9,
                captures_done=0, captures_loaded=0, crossing=0, fifo=deque(), unread=deque(),
                first_read_pending=[], rewrite_pending=[], sequence=None, windows={},
                last_start=-10 ** 9, meeting_before={},
                credits=TRIGGER_CREDITS, event_number=0, pending_drops=0, delayed=None,
                pending={}, written=-4)
            pipeline.reset()

        epoch = None
        config_index = 0
        sent_seen = 0
        was_in_reset = False
        clear()

        def release_windows(edge):
            windows = state["windows"]
            for trigger in [t for t, free in windows.items() if free is not None and free <= edge]:
                del windows[trigger]

        def finish_event(trigger, edge, credit):
            flagged = trigger.overwritten or trigger.unfilled
            clusters = []
            slice_ops = [False] * SLICES
            if not flagged:
                # Every captured crossing is written, so the reset's zeros in rows 509 to 511
                # can only reach unfilled windows
                expected = [(epoch.index, trigger.K - 3 + k) for k in range(5)]
                if trigger.read_data != expected:
                    raise ScenarioError(f"trigger of the accept at {trigger.accept} read crossings "
                                        f"{trigger.read_data} instead of {expected}")
                trigger.window_rows = [epoch.captures[got[1]] for got in trigger.read_data]
                rows = [self.row(j) for j in trigger.window_rows]
                config = state["config"]
                trigger.config = config.copy()
                trigger.meeting = meeting_config(edge)
                if trigger.meeting is None or not stim.meeting_check:
                    clusters = trigger_clusters(rows, config)
                else:
                    clusters = meeting_clusters(rows, config, trigger.meeting)
                streams = slice_streams(rows, config)
                if merge_slices(streams) != clusters:
                    raise AssertionError(f"slice words of the accept at {trigger.accept} merge wrongly")
                slice_ops = [not word.empty and not word.open_east
                             for words in streams for word in words]
            trigger.clusters = clusters
            trigger.words = event_words(trigger.crossing, trigger.event, trigger.dropped,
                                        trigger.overwritten, trigger.unfilled, clusters)
            pipeline.add(trigger, edge + variant.pipeline.word_delay, slice_ops if credit else [], credit)

        # A write that meets a trigger on purpose: the other value that the trigger may take
        meetings = [(w[0], w[1:4]) for w in config_writes if len(w) > 4 and w[4]]

        def meeting_config(edge):
            near = [(cycle, change) for cycle, change in meetings
                    if cycle - stim.meeting_lead <= edge <= cycle + stim.config_margin]
            if not near:
                return None
            if len(near) > 1:
                raise ScenarioError(f"lane start at {edge} meets more than one register write")
            cycle, change = near[0]
            if cycle <= edge:
                if cycle not in state["meeting_before"]:
                    raise ScenarioError(f"lane start at {edge}: the write at {cycle} met is before a reset")
                return state["meeting_before"][cycle]
            other = state["config"].copy()
            apply_change(other, change)
            return other

        def start_lanes(edge):
            fifo = state["fifo"]
            while fifo:
                head = fifo[0]
                if head.skip:
                    if head.last_read is None or edge < head.last_read + 1:
                        return
                    fifo.popleft()
                    head.started = edge
                    finish_event(head, edge, False)
                    continue
                if head.last_read is None or edge < head.last_read + 3:
                    return
                if edge < state["last_start"] + N or state["credits"] == 0:
                    return
                fifo.popleft()
                head.started = edge
                state["last_start"] = edge
                state["credits"] -= 1
                state["windows"][head] = edge + N
                result.lane_starts.append(edge)
                if edge - state["datapath_changed"] < stim.config_margin:
                    raise ScenarioError(f"lane start at {edge} within {stim.config_margin} cycles "
                                        f"of a configuration write at {state['datapath_changed']}")
                finish_event(head, edge, True)
                return

        def take_accept(edge, count, crossing_value):
            epoch.accepts.append(edge)
            if edge - state["latency_changed"] < stim.latency_margin:
                raise ScenarioError(f"accept at {edge} within {stim.latency_margin} cycles "
                                    f"of a LATENCY write at {state['latency_changed']}")
            latency = state["config"].latency
            if len(state["fifo"]) >= FIFO_DEPTH:
                epoch.drops.append(edge)
                state["pending_drops"] += 1
                epoch.dropped_accepts.append(Trigger(accept=edge, A=count, L=latency, K=count - latency))
                return
            trigger = Trigger(
                accept=edge, A=count, L=latency, K=count - latency,
                window_row=(count - latency - 3) % ROWS,
                unfilled=min(count, FILL_LIMIT) < latency + 3,
                overwritten=False, overwrite_edge=None, crossing=crossing_value,
                event=state["event_number"], dropped=min(state["pending_drops"], 15),
                dropped_count=state["pending_drops"], phase=phase_history[edge],
                read_start=None, first_read=None, last_read=None, read_data=[None] * 5, held=[],
                started=None, skip=False, words=None, clusters=None, window_rows=None,
                config=None, meeting=None, sent=None, epoch=epoch.index, rewrite=None)
            state["event_number"] = (state["event_number"] + 1) % EVENT_WRAP
            state["pending_drops"] = 0
            state["fifo"].append(trigger)
            state["unread"].append(trigger)
            state["first_read_pending"].append(trigger)
            state["rewrite_pending"].append(trigger)
            epoch.triggers.append(trigger)

        edge = 0
        for edge in range(1, size):
            if in_reset[edge]:
                if not was_in_reset:
                    if epoch is not None:
                        epoch.end_cycle = edge
                    epoch = Epoch(len(result.epochs), edge, None)
                    result.epochs.append(epoch)
                    clear()
                    sent_seen = 0
                was_in_reset = True
                phase_history[edge] = 0
                if config_index < len(config_writes) and config_writes[config_index][0] <= edge:
                    raise ScenarioError(f"configuration write at {config_writes[config_index][0]} "
                                        f"while the core is in reset")
                continue
            was_in_reset = False

            # Phase counter
            if edge in first_edges:
                epoch.first_edge = edge
                phase = variant.reset_phase
            elif strobe[edge - 1]:
                phase = 1
            else:
                phase = (phase_history[edge - 1] + 1) % 3
            phase_history[edge] = phase

            # Register writes from the AHB side
            config = state["config"]
            while config_index < len(config_writes) and config_writes[config_index][0] <= edge:
                cycle, kind, index, value = config_writes[config_index][:4]
                meets = len(config_writes[config_index]) > 4 and config_writes[config_index][4]
                if meets:
                    if kind == "latency":
                        raise ScenarioError(f"LATENCY write at {cycle} marked as meeting a trigger")
                    state["meeting_before"][cycle] = config.copy()
                apply_change(config, (kind, index, value))
                if kind == "latency":
                    state["latency_changed"] = cycle
                elif not meets:
                    state["datapath_changed"] = cycle
                    if result.lane_starts and cycle - result.lane_starts[-1] < 60:
                        raise ScenarioError(f"configuration write at {cycle} while lanes run")
                config_index += 1

            # Slice actions of the commands loaded two edges before
            count_before = state["captures_done"]
            captured = False
            for command in state["pending"].pop(edge, ()):
                kind = command[0]
                if kind == "capture":
                    epoch.captures.append(bench_row[edge + variant.sample_skew])
                    state["captures_done"] += 1
                    captured = True
                elif kind == "write":
                    memory[command[1]] = command[2]
                else:
                    trigger, slot, row = command[1], command[2], command[3]
                    trigger.read_data[slot] = memory[row]

            # Crossing number
            crossing_before = state["crossing"]
            if counter_reset[edge]:
                state["crossing"] = 0
            elif captured:
                state["crossing"] = (crossing_before + 1) % CROSSING_WRAP
            crossing_value = state["crossing"]
            if variant.crossing_before_capture and captured and not counter_reset[edge]:
                crossing_value = crossing_before
            # The crossing number of an accept on a capture edge depends on whether it counts that
            # capture, which the specification leaves open, so cases avoid those edges.
            if accept[edge] and captured and not stim.allow_capture_accepts:
                raise ScenarioError(f"accept at {edge} on a capture edge")
            if counter_reset[edge] and captured:
                raise ScenarioError(f"counter reset at {edge} on a capture edge")

            # Lane start and trigger FIFO
            release_windows(edge)
            if variant.fifo_skew >= 0:
                start_lanes(edge)
            if variant.fifo_skew == 1:
                if state["delayed"] is not None:
                    take_accept(*state["delayed"])
                    state["delayed"] = None
                if accept[edge]:
                    state["delayed"] = (edge, count_before, crossing_value)
            elif accept[edge]:
                take_accept(edge, count_before, crossing_value)
            if variant.fifo_skew == -1:
                start_lanes(edge)

            # Slots of the commands loaded now. The slot-1 edge right after a capture edge is a
            # write slot too, so a crossing shortened by a strobe at phase 2 costs no write.
            previous_phase = phase_history[edge - 1]
            write_slot = previous_phase == 0 or (previous_phase == 1 and phase_history[edge - 2] == 2)
            read_slot = previous_phase in (1, 2) and not write_slot

            # Window reads
            unread = state["unread"]
            if state["sequence"] is None:
                while unread and edge >= unread[0].accept + 1:
                    candidate = unread[0]
                    if candidate.unfilled and variant.skip_flagged:
                        unread.popleft()
                        state["first_read_pending"].remove(candidate)
                        candidate.skip = True
                        candidate.read_start = edge
                        candidate.last_read = edge
                        continue
                    if len(state["windows"]) >= WINDOWS:
                        break
                    unread.popleft()
                    candidate.read_start = edge
                    state["windows"][candidate] = None
                    state["sequence"] = [candidate, 0]
                    break
            sequence = state["sequence"]
            # A read of a crossing that is still in the delay line waits for the write slot of its
            # row. Row K-3 is always written by then, and the later rows can be late only at
            # LATENCY 3 or less, after strobes sampled at phase 1.
            if (sequence is not None and read_slot and sequence[1] > 0
                    and sequence[0].K - 3 + sequence[1] > state["written"]):
                sequence[0].held.append(sequence[1])
            elif sequence is not None and read_slot:
                trigger, slot = sequence
                if slot == 0:
                    trigger.first_read = edge
                    state["first_read_pending"].remove(trigger)
                row = (trigger.window_row + slot) % ROWS
                state["pending"].setdefault(edge + 2, []).append(("read", trigger, slot, row))
                sequence[1] = slot + 1
                if slot == 4:
                    trigger.last_read = edge
                    state["sequence"] = None
                    if trigger.overwritten and variant.skip_flagged:
                        trigger.skip = True
                        state["windows"][trigger] = edge + 1

            # Write and capture commands
            if write_slot:
                crossing_index = state["captures_loaded"] - 3
                row = crossing_index % ROWS
                state["written"] = crossing_index
                for trigger in state["first_read_pending"]:
                    if trigger.window_row == row and not trigger.overwritten:
                        trigger.overwritten = True
                        trigger.overwrite_edge = edge
                rewritten = [t for t in state["rewrite_pending"] if t.window_row == row]
                for trigger in rewritten:
                    trigger.rewrite = edge
                    state["rewrite_pending"].remove(trigger)
                value = (epoch.index, crossing_index if crossing_index >= 0 else None)
                state["pending"].setdefault(edge + 2, []).append(("write", row, value))
            elif previous_phase == 2:
                state["captures_loaded"] += 1
                state["pending"].setdefault(edge + 2, []).append(("capture",))

            # Merge, event buffer and link
            state["credits"] += pipeline.step(edge, link[edge])
            while sent_seen < len(pipeline.sent):
                trigger, when = pipeline.sent[sent_seen]
                trigger.sent = when
                if trigger.overwritten or trigger.unfilled:
                    epoch.lost.append(when)
                sent_seen += 1
            if len(pipeline.sent) > 4096:
                del pipeline.sent[:sent_seen]
                sent_seen = 0

            if (edge > stim.end and not state["fifo"] and state["sequence"] is None
                    and pipeline.idle() and state["delayed"] is None):
                break

        for trigger in result.epochs[-1].triggers:
            if trigger.started is None:
                raise ScenarioError(f"trigger of the accept at {trigger.accept} never started")
        result.last_edge = edge
        return result


# Steady-phase scheduler for long accept sequences

def fast_schedule(accepts, latency, windows=WINDOWS, lanes_cycles=N, fifo_depth=FIFO_DEPTH):
    """Window reads and lane starts with a strobe at every edge divisible by 3 and no credit limit.

    Returns one entry per accept: None when dropped, else (first read edge, overwritten).
    """
    outcome = []
    starts = []
    last_read_prev = -10 ** 9
    accepted = 0
    for accept in accepts:
        if accepted >= fifo_depth and starts[accepted - fifo_depth] > accept:
            outcome.append(None)
            continue
        count = accept // 3
        earliest = max(accept + 1, last_read_prev + 1)
        if accepted >= windows:
            earliest = max(earliest, starts[accepted - windows] + lanes_cycles)
        reads = []
        edge = earliest
        while len(reads) < 5:
            if (edge - 1) % 3 != 0:
                reads.append(edge)
            edge += 1
        triggered = count - latency
        overwrite_sram_edge = 3 * triggered + 1536
        overwritten = reads[0] + 2 > overwrite_sram_edge
        start = reads[4] + 3
        if accepted:
            start = max(start, starts[accepted - 1] + lanes_cycles)
        starts.append(start)
        last_read_prev = reads[4]
        accepted += 1
        outcome.append((reads[0], overwritten))
    return outcome


def random_accepts(rng, count, first, mean_gap=120.24, minimum=9):
    """Accept cycles with exponential gaps above the minimum spacing."""
    cycles = []
    cycle = first
    for _ in range(count):
        cycles.append(cycle)
        cycle += minimum + int(rng.expovariate(1.0 / (mean_gap - minimum)) + 0.5)
    return cycles


def monte_carlo_loss(latency, windows, accepts=1_000_000, seed=1):
    """Lost (overwritten) and dropped triggers per 1000 accepts at 1 MHz."""
    rng = random.Random(seed)
    cycles = random_accepts(rng, accepts, 3000)
    outcome = fast_schedule(cycles, latency, windows=windows)
    lost = sum(1 for item in outcome if item is not None and item[1])
    dropped = sum(1 for item in outcome if item is None)
    return 1000.0 * lost / accepts, 1000.0 * dropped / accepts
