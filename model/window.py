from collections import Counter, deque
from dataclasses import dataclass, field

import gf
from decode import MAX_ACTIONS, decode
from params import P

TILES = P["TILES"]
PER_TILE = P["COMPONENTS_PER_TILE"]
COMPONENTS = TILES * PER_TILE
SLOTS = P["ERASURE_SLOTS"]
DECODE_LATENCY = P["DECODE_LATENCY"]
ISSUE_INTERVAL = P["ISSUE_INTERVAL"]
QUEUE_DEPTH = P["QUEUE_DEPTH"]
FLIP_LIST_SIZE = P["FLIP_LIST_SIZE"]
WINDOW = P["WINDOW"]
MAX_PASSES = P["MAX_PASSES"]
STAND_BACK_EVENTS = {"stand": "stand_back", "lapse": "stand_back_lapse", "retry": "retry"}


@dataclass
class Message:
    serial: int
    source: int
    tile: int
    index: int
    round: int
    flip: int
    commit: int
    arrival: int = -1
    event: str = None

    @property
    def target(self):
        return self.tile * PER_TILE + self.index

    def describe(self):
        kind = "flip" if self.flip else "resolve"
        return f"#{self.serial} {self.source}->{self.target} d={self.round:02x} {kind}"


@dataclass
class Flight:
    component: int
    index: int
    issue: int
    commit: int
    result: object
    tracker: list = field(default_factory=list)
    overflow: bool = False
    touched: bool = False


@dataclass
class Tile:
    number: int
    pointer: int
    passes: int = 0
    last_issue: int = -(1 << 30)
    flights: list = field(default_factory=list)
    queue: deque = field(default_factory=deque)
    output: Message = None
    grant: bool = False
    inbox: Message = None


class State:
    def __init__(self, s1, s3, parity, slots):
        self.s1 = [int(v) for v in s1]
        self.s3 = [int(v) for v in s3]
        self.parity = [int(v) for v in parity]
        self.slots = [list(row) + [0] * (SLOTS - len(row)) for row in slots]
        self.stale = [0] * COMPONENTS
        self.retry = [0] * COMPONENTS
        self.standing = [set() for _ in range(COMPONENTS)]
        self.flips = [[] for _ in range(COMPONENTS)]

    def dirty(self, component):
        return bool(self.s1[component] or self.s3[component] or self.parity[component])

    def erasures(self, component):
        return tuple(round_ for round_ in self.slots[component] if round_)

    def toggle_syndrome(self, component, round_):
        self.s1[component] ^= round_
        self.s3[component] ^= gf.CUBE[round_]
        self.parity[component] ^= 1

    def suspended(self, component):
        return bool(self.stale[component] or (self.standing[component] and not self.retry[component]))

    # A flip of a listed round is taken as a crossing. The higher end stands back on that round
    # until the lower end flips it again, and the lower end is bound to decode again. A flip that
    # reverses one which had already reached the lower end looks the same, and no second flip follows.
    def apply(self, message):
        component = message.target
        event = None
        if message.flip and message.round in self.flips[component]:
            if component < component ^ message.round:
                event = "retry"
            elif message.round in self.standing[component]:
                event = "lapse"
            else:
                event = "stand"
        if message.flip:
            self.toggle_syndrome(component, message.round)
        slots = self.slots[component]
        for slot in range(SLOTS):
            if slots[slot] == message.round:
                slots[slot] = 0
        return event

    # after the commits of the cycle, which clear the stand-backs and the retry bit
    def settle(self, message, event):
        component = message.target
        self.stale[component] = 0
        if event == "retry":
            self.retry[component] = 1
        elif event == "lapse":
            self.standing[component].discard(message.round)
        elif event == "stand" and message.round in self.flips[component]:
            self.standing[component].add(message.round)
        if not self.standing[component] <= set(self.flips[component]):
            raise AssertionError(f"component {component} stands back on a round that it does not list")


def toggled(rounds, changes):
    result = list(rounds)
    for round_ in changes:
        if round_ in result:
            result.remove(round_)
        else:
            result.append(round_)
    return result


class Window:
    def __init__(self, state, pass_limit, trace=False):
        self.state = state
        self.pass_limit = min(int(pass_limit), MAX_PASSES)
        self.tiles = [Tile(number, number % PER_TILE) for number in range(TILES)]
        self.centre = [None] * TILES
        self.pointers = [0] * TILES
        self.messages = []
        self.stats = Counter()
        self.trace = [] if trace else None
        self.failed = None
        self.peak_queued = (0, -1, -1)
        self.commits = []
        self.issues = {}

    def log(self, cycle, text):
        if self.trace is not None:
            self.trace.append(f"{cycle:3d} {text}")

    def run(self):
        for cycle in range(WINDOW):
            self.step(cycle)
        self.failed = sum(self.state.dirty(component) for component in range(COMPONENTS))
        self.classify_conflicts()
        if self.trace is not None:
            self.trace.sort(key=lambda line: int(line.split()[0]))
        return self

    def step(self, cycle):
        self.measure_queues(cycle)

        # pass sequencer
        for tile in self.tiles:
            self.sequence(tile, cycle)

        # trackers see the message in the input register, including a result issued
        # in this cycle, because the issue read the state before the message applies
        for tile in self.tiles:
            message = tile.inbox
            if message is None:
                continue
            for flight in tile.flights:
                if flight.index != message.index or not flight.issue <= cycle <= flight.commit:
                    continue
                flight.touched = True
                if not message.flip:
                    continue
                if message.round in flight.tracker:
                    flight.tracker.remove(message.round)
                elif len(flight.tracker) < SLOTS:
                    flight.tracker.append(message.round)
                else:
                    flight.overflow = True

        # commit decisions on the state at the start of the cycle
        pushes = [[] for _ in range(TILES)]
        updates = []
        for tile in self.tiles:
            for flight in tile.flights:
                if flight.commit == cycle:
                    updates.append(self.commit(tile, flight, cycle, pushes[tile.number]))
            tile.flights = [flight for flight in tile.flights if flight.commit > cycle]

        self.deliver(cycle, [tile.inbox for tile in self.tiles if tile.inbox is not None], updates)

        # centre arbitration on the registers at the start of the cycle
        centre = [None] * TILES
        granted = [False] * TILES
        for destination in range(TILES):
            for offset in range(TILES):
                source = (self.pointers[destination] + offset) % TILES
                tile = self.tiles[source]
                if tile.output is not None and not tile.grant and tile.output.tile == destination:
                    centre[destination] = tile.output
                    granted[source] = True
                    self.pointers[destination] = (source + 1) % TILES
                    self.log(cycle, f"c{destination:x} grant t{source:x} {tile.output.describe()}")
                    break

        # exchange registers
        for tile in self.tiles:
            tile.inbox = self.centre[tile.number]
            if tile.output is None or tile.grant:
                tile.output = tile.queue.popleft() if tile.queue else None
            tile.grant = granted[tile.number]
            tile.queue.extend(pushes[tile.number])
            if len(tile.queue) > QUEUE_DEPTH:
                raise AssertionError(f"tile {tile.number} queue overflow in cycle {cycle}")
        self.centre = centre

        if cycle == WINDOW - 1:
            self.flush(cycle)

    # incoming messages and commits both apply, and a message acts on the stand-back state after
    # a commit in the same cycle
    def deliver(self, cycle, messages, updates):
        state = self.state
        events = [(message, state.apply(message)) for message in messages]
        for update in updates:
            update()
        for message, event in events:
            state.settle(message, event)
            message.arrival = cycle
            message.event = event
            self.log(cycle, f"t{message.tile:x} apply {message.describe()} {event or ''}".rstrip())
            if event is not None:
                self.stats[STAND_BACK_EVENTS[event]] += 1

    def sequence(self, tile, cycle):
        state = self.state
        if tile.passes >= self.pass_limit:
            return
        index = tile.pointer
        component = tile.number * PER_TILE + index
        if not state.dirty(component) or state.suspended(component):
            self.stats["skip"] += 1
            self.advance(tile)
            return

        # a result that commits in this cycle still counts, since it pushes at the end of it
        in_pipeline = [flight for flight in tile.flights if flight.issue < cycle <= flight.commit]
        blocked = []
        if any(flight.index == index for flight in in_pipeline):
            blocked.append("pipeline")
        if cycle < tile.last_issue + ISSUE_INTERVAL:
            blocked.append("interval")
        if len(tile.queue) + MAX_ACTIONS * (len(in_pipeline) + 1) > QUEUE_DEPTH:
            blocked.append("queue")
        if cycle + DECODE_LATENCY > WINDOW - 1:
            blocked.append("window")
        if blocked:
            for reason in blocked:
                self.stats[f"wait_{reason}"] += 1
            if "pipeline" in blocked:
                self.log(cycle, f"t{tile.number:x} wait x={index:x} {' '.join(blocked)}")
            return

        erasures = state.erasures(component)
        result = decode(state.s1[component], state.s3[component], state.parity[component], erasures)
        tile.flights.append(Flight(component, index, cycle, cycle + DECODE_LATENCY, result))
        tile.last_issue = cycle
        self.issues.setdefault(component, []).append(cycle)
        self.stats["issue"] += 1
        self.log(cycle, f"t{tile.number:x} issue x={index:x} comp={component} pass={tile.passes} "
                        f"s1={state.s1[component]:02x} s3={state.s3[component]:02x} "
                        f"p={state.parity[component]} erasures=[{' '.join(f'{e:02x}' for e in erasures)}] "
                        f"-> {result.describe()}")
        self.advance(tile)

    def advance(self, tile):
        tile.pointer = (tile.pointer + 1) % PER_TILE
        if tile.pointer == tile.number % PER_TILE:
            tile.passes += 1

    def commit(self, tile, flight, cycle, pushes):
        state = self.state
        component = flight.component
        result = flight.result
        reason = None
        if not result.ok:
            reason = "failed"
        elif flight.overflow:
            reason = "overflow"
        elif any(round_ not in result.flips for round_ in flight.tracker):
            reason = "untracked"
        else:
            # the partner decides a round that the component stands back on, so its flip is
            # dropped like a tracked one and the stand-back is kept
            standing = state.standing[component]
            held = [round_ for round_ in result.flips if round_ in standing]
            actions = [(round_, flip) for round_, flip in result.actions
                       if not (flip and (round_ in flight.tracker or round_ in standing))]
            flips = [round_ for round_, flip in actions if flip]
            # room is checked after the tracked and held rounds are dropped
            new_list = toggled(state.flips[component], flips)
            if len(new_list) > FLIP_LIST_SIZE:
                reason = "fliplist"

        if reason is not None:
            self.stats[f"discard_{reason}"] += 1
            stale = 0 if flight.touched else 1
            self.log(cycle, f"t{tile.number:x} discard x={flight.index:x} comp={component} {reason} "
                            f"tracker=[{' '.join(f'{r:02x}' for r in flight.tracker)}] stale={stale}")

            def update():
                state.stale[component] = stale
            return update

        dropped = [round_ for round_ in result.flips if round_ in flight.tracker]
        if dropped:
            self.stats["dropped"] += len(dropped)
        if held:
            self.stats["held"] += len(held)
        self.stats["commit"] += 1
        messages = []
        for round_, flip in actions:
            target = component ^ round_
            message = Message(len(self.messages), component, target // PER_TILE, target % PER_TILE,
                              round_, flip, cycle)
            self.messages.append(message)
            messages.append(message)
        pushes.extend(messages)
        self.commits.append((cycle, component, tuple(messages)))
        self.log(cycle, f"t{tile.number:x} commit x={flight.index:x} comp={component} "
                        f"dropped=[{' '.join(f'{r:02x}' for r in dropped)}] "
                        f"held=[{' '.join(f'{r:02x}' for r in held)}] "
                        f"push=[{', '.join(m.describe() for m in messages)}]")

        def update():
            for round_ in flips:
                state.toggle_syndrome(component, round_)
            state.slots[component] = [0] * SLOTS
            state.flips[component] = new_list
            state.stale[component] = 0
            state.retry[component] = 0
            state.standing[component] = set(held)
        return update

    def measure_queues(self, cycle):
        waiting = [0] * TILES
        for tile in self.tiles:
            for message in tile.queue:
                waiting[message.tile] += 1
            if tile.output is not None and not tile.grant:
                waiting[tile.output.tile] += 1
        most = max(waiting)
        if most > self.peak_queued[0]:
            self.peak_queued = (most, waiting.index(most), cycle)

    def flush(self, cycle):
        lost = sum(1 for message in self.messages if message.arrival < 0)
        self.stats["flushed"] += lost
        self.log(cycle, f"flush {lost} messages")
        for tile in self.tiles:
            tile.queue.clear()
            tile.output = None
            tile.grant = False
            tile.inbox = None
        self.centre = [None] * TILES
        self.pointers = [0] * TILES

    def pending(self):
        return [message for message in self.messages if message.arrival < 0]

    def classify_conflicts(self):
        by_bit = {}
        for message in self.messages:
            key = (min(message.source, message.target), max(message.source, message.target), message.round)
            by_bit.setdefault(key, []).append(message)
        never = 1 << 30
        for group in by_bit.values():
            for first in group:
                for second in group:
                    if first.source >= second.source or first.source != second.target:
                        continue
                    # each end committed before the other end's message reached it
                    first_arrival = first.arrival if first.arrival >= 0 else never
                    second_arrival = second.arrival if second.arrival >= 0 else never
                    if not (first_arrival > second.commit and second_arrival > first.commit):
                        continue
                    if first.flip and second.flip:
                        self.stats["double_commit"] += 1
                        if first.round % PER_TILE == 0 and first.tile != second.tile:
                            self.stats["double_commit_l0"] += 1
                        settled = max(first_arrival, second_arrival)
                        if all(any(cycle > settled for cycle in self.issues.get(end, []))
                               for end in (first.source, second.source)):
                            self.stats["double_commit_retried"] += 1
                        self.log(first.commit, f"double commit {first.describe()} / {second.describe()}")
                    elif first.flip != second.flip:
                        self.stats["resolve_flip"] += 1
                        self.log(first.commit, f"resolve and flip {first.describe()} / {second.describe()}")
