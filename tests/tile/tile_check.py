"""Frames through one fec_tile, cycle by cycle against the decode window of model/window.py.

The other tiles are replaced by a script of incoming messages and grants, chosen while the
model runs so that messages reach components in the pipeline with the rounds of their results.
"""

import argparse
import random
import subprocess
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import gf  # noqa: E402
import window  # noqa: E402
from params import P  # noqa: E402

WORDS = P["WORDS"]
PER_TILE = P["COMPONENTS_PER_TILE"]
SLOTS = P["ERASURE_SLOTS"]
WINDOW = P["WINDOW"]
RESET_CYCLES = 10


def set_lanes(lanes):
    steps = (255 + lanes - 1) // lanes
    window.ISSUE_INTERVAL = max(steps, 4)
    window.DECODE_LATENCY = P["DECODE_FIXED_DEPTH"] + steps


class TileWindow(window.Window):
    """Decode window of one tile, the exchange centre replaced by a script."""

    def __init__(self, state, pass_limit, number, rng, grant_rate, message_rate, hammer, focus):
        super().__init__(state, pass_limit)
        self.focus = focus
        self.pending = {}
        self.number = number
        self.rng = rng
        self.grant_rate = grant_rate
        self.message_rate = message_rate
        self.hammer = hammer
        self.inbox_script = {}
        self.allow = [rng.random() < grant_rate for _ in range(WINDOW)]
        self.outputs = []
        self.tile = self.tiles[number]
        self.tile.inbox = self.choose_message(-1)

    def run(self):
        for cycle in range(WINDOW):
            self.step(cycle)
        return self

    def choose_message(self, cycle):
        # the message that will be in the input register in cycle + 1
        rng = self.rng
        if cycle + 1 >= WINDOW:
            return None
        if self.focus and rng.random() < 0.3:
            # one or two new errors for a clean component, so that its flip list fills up
            index = rng.choice(self.focus)
            component = self.number * PER_TILE + index
            busy = any(flight.index == index for flight in self.tile.flights)
            if not busy and (not self.state.dirty(component) or self.pending.get(index, 0) == 1):
                round_ = rng.randrange(1, 256)
                self.pending[index] = 0 if self.pending.get(index, 0) else rng.choice([1, 2]) - 1
                self.inbox_script[cycle + 1] = (index, round_, 1)
                return window.Message(-1, -1, self.number, index, round_, 1, -1)
        ending = [flight for flight in self.tile.flights if flight.commit == cycle + 1]
        if ending and rng.random() < 0.5:
            # a message in the commit cycle itself
            flight = ending[0]
            flips = [r for r, flip in flight.result.actions if flip]
            options = [rng.randrange(1, 256)] + flips + list(flight.tracker)
            round_ = rng.choice(options)
            if len(flight.tracker) == SLOTS and rng.random() < 0.7:
                round_ = options[0]
            flip = 1 if rng.random() < 0.85 else 0
            self.inbox_script[cycle + 1] = (flight.index, round_, flip)
            return window.Message(-1, -1, self.number, flight.index, round_, flip, -1)
        if self.commits and self.commits[-1][0] == cycle and rng.random() < 0.5:
            # the other end's copy of a flip, one cycle after the commit that listed it
            _, component, messages = self.commits[-1]
            flips = [message.round for message in messages if message.flip]
            if flips:
                index = component % PER_TILE
                round_ = rng.choice(flips)
                self.inbox_script[cycle + 1] = (index, round_, 1)
                return window.Message(-1, -1, self.number, index, round_, 1, -1)
        if rng.random() >= self.message_rate:
            return None
        listed = [x for x in range(PER_TILE) if self.state.flips[self.number * PER_TILE + x]]
        if listed and rng.random() < 0.25:
            # a flip that crossed with the other end's
            index = rng.choice(listed)
            round_ = rng.choice(self.state.flips[self.number * PER_TILE + index])
            self.inbox_script[cycle + 1] = (index, round_, 1)
            return window.Message(-1, -1, self.number, index, round_, 1, -1)
        tile = self.tile
        base = self.number * PER_TILE
        choice = rng.random()
        index = rng.randrange(PER_TILE)
        round_ = rng.randrange(1, 256)
        flights = tile.flights
        if flights and rng.random() < self.hammer:
            # many rounds for one result, so that its tracker fills
            flight = flights[0]
            index = flight.index
            untracked = [r for r, flip in flight.result.actions if flip and r not in flight.tracker]
            if untracked and rng.random() < 0.6:
                round_ = rng.choice(untracked)
            elif flight.tracker and rng.random() < 0.3:
                round_ = rng.choice(flight.tracker)
            self.inbox_script[cycle + 1] = (index, round_, 1)
            return window.Message(-1, -1, self.number, index, round_, 1, -1)
        if flights and choice < 0.55:
            flight = rng.choice(flights)
            index = flight.index
            rounds = [r for r, _ in flight.result.actions] + list(flight.tracker)
            rounds += list(self.state.erasures(flight.component))
            if rounds and rng.random() < 0.85:
                round_ = rng.choice(rounds)
        elif choice < 0.75:
            erasures = self.state.erasures(base + index)
            if erasures:
                round_ = rng.choice(erasures)
        flip = 1 if rng.random() < 0.8 else 0
        self.inbox_script[cycle + 1] = (index, round_, flip)
        return window.Message(-1, -1, self.number, index, round_, flip, -1)

    def step(self, cycle):
        tile = self.tile
        output = tile.output
        self.outputs.append(None if output is None else
                            (output.tile, output.index, output.round, output.flip))

        self.sequence(tile, cycle)

        message = tile.inbox
        if message is not None:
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

        pushes = []
        updates = []
        for flight in tile.flights:
            if flight.commit == cycle:
                updates.append(self.commit(tile, flight, cycle, pushes))
        tile.flights = [flight for flight in tile.flights if flight.commit > cycle]

        self.deliver(cycle, [] if message is None else [message], updates)

        granted = self.allow[cycle] and tile.output is not None and not tile.grant
        tile.inbox = self.choose_message(cycle)
        if tile.output is None or tile.grant:
            tile.output = tile.queue.popleft() if tile.queue else None
        tile.grant = granted
        tile.queue.extend(pushes)
        if len(tile.queue) > P["QUEUE_DEPTH"]:
            raise AssertionError(f"queue overflow in cycle {cycle}")

        if cycle == WINDOW - 1:
            tile.queue = deque()
            tile.output = None
            tile.grant = False
            tile.inbox = None


def make_frame(rng, load, focus):
    # errors and flags on an all-zero codeword, per component of the tile
    data = [[0] * PER_TILE for _ in range(WORDS)]
    flags = [[0] * PER_TILE for _ in range(WORDS)]
    for x in range(PER_TILE):
        if rng.random() < 0.15:
            continue
        errors = rng.choice([0, 1, 1, 2, 2, 3, 4] if load == "heavy" else [0, 1, 1, 2])
        flagged = rng.choice([0, 0, 1, 2, 3, 4, 6])
        positions = rng.sample(range(WORDS), errors + flagged)
        for word in positions[:errors]:
            data[word][x] = 1
        for word in positions[errors:]:
            flags[word][x] = 1
        if errors and rng.random() < 0.5:
            flags[positions[0]][x] = 1
    for x in focus:
        # four wrong hard decisions, all flagged
        for word in range(WORDS):
            data[word][x] = 0
            flags[word][x] = 0
        for word in rng.sample(range(WORDS), 4):
            data[word][x] = 1
            flags[word][x] = 1
    return data, flags


def receive(number, data, flags):
    components = window.COMPONENTS
    s1 = [0] * components
    s3 = [0] * components
    parity = [0] * components
    slots = [[] for _ in range(components)]
    for word in range(WORDS):
        round_ = word + 1
        for x in range(PER_TILE):
            component = number * PER_TILE + x
            if data[word][x]:
                s1[component] ^= round_
                s3[component] ^= gf.CUBE[round_]
                parity[component] ^= 1
            if flags[word][x] and len(slots[component]) < SLOTS:
                slots[component].append(round_)
    return window.State(s1, s3, parity, slots)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lanes", type=int, default=P["CHIEN_P"])
    parser.add_argument("--frames", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    set_lanes(args.lanes)
    rng = random.Random(args.seed)
    number = rng.randrange(16)

    # frame layout: words back to back, with idle cycles in some frames
    cycles = []
    blank = {"reset": 0, "valid": 0, "first": 0, "last": 0, "round": 0, "data": 0, "flag": 0,
             "in_valid": 0, "in_index": 0, "in_round": 0, "in_flip": 0, "allow": 0,
             "req_valid": 0, "req_round": 0, "limit": 0}
    for _ in range(RESET_CYCLES):
        cycles.append(dict(blank, reset=1))
    for _ in range(rng.randint(2, 20)):
        cycles.append(dict(blank))

    frames = []
    for index in range(args.frames):
        limit = rng.choice([4, 4, 4, 3, 2, 1, 0]) if index else 4
        load = rng.choice(["heavy", "light"])
        focus = rng.sample(range(PER_TILE), 2) if rng.random() < 0.4 else []
        data, flags = make_frame(rng, load, focus)
        gappy = rng.random() < 0.4
        for word in range(WORDS):
            while gappy and rng.random() < 0.05:
                cycles.append(dict(blank))
            data_word = sum(bit << x for x, bit in enumerate(data[word]))
            flag_word = sum(bit << x for x, bit in enumerate(flags[word]))
            cycles.append(dict(blank, valid=1, first=int(word == 0), last=int(word == WORDS - 1),
                               round=word + 1, data=data_word, flag=flag_word))
        frames.append({"last": len(cycles) - 1, "limit": limit, "data": data, "flags": flags, "focus": focus})
        for _ in range(rng.choice([0, 0, 0, 3, 40])):
            cycles.append(dict(blank))
    end = frames[-1]["last"] + 3 + 2 * WORDS + 10
    while len(cycles) < end:
        cycles.append(dict(blank))

    expected_out = [None] * len(cycles)
    expected_flips = [0] * len(cycles)
    expected_failed = [None] * len(cycles)
    previous_sample = 0
    stats = {}
    for frame in frames:
        last = frame["last"]
        # the pass limit register is sampled two cycles after the last word
        for cycle in range(previous_sample, last + 2):
            cycles[cycle]["limit"] = frame["limit"]
        previous_sample = last + 2

        state = receive(number, frame["data"], frame["flags"])
        model = TileWindow(state, frame["limit"], number, rng, rng.choice([0.3, 0.7, 1.0]),
                           rng.choice([0.05, 0.15, 0.3, 0.6]), rng.choice([0.0, 0.0, 0.3]),
                           frame["focus"]).run()
        start = last + 3
        for cycle, message in model.inbox_script.items():
            index, round_, flip = message
            cycles[start + cycle - 1].update(in_valid=1, in_index=index, in_round=round_, in_flip=flip)
        for cycle in range(WINDOW):
            cycles[start + cycle]["allow"] = int(model.allow[cycle])
            expected_out[start + cycle] = model.outputs[cycle]
        for r in range(WORDS):
            cycles[last + 252 + r].update(req_valid=1, req_round=r + 1)
            bits = 0
            for x in range(PER_TILE):
                if (r + 1) in state.flips[number * PER_TILE + x]:
                    bits |= 1 << x
            expected_flips[last + 254 + r] = bits
        failed = sum(state.dirty(number * PER_TILE + x) for x in range(PER_TILE))
        expected_failed[last + 254] = failed
        longest = max(len(state.flips[number * PER_TILE + x]) for x in range(PER_TILE))
        stats["longest_list"] = max(stats.get("longest_list", 0), longest)
        for key, value in model.stats.items():
            stats[key] = stats.get(key, 0) + value

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    stimulus_path = work / "stimulus.txt"
    response_path = work / "response.txt"
    order = ["reset", "valid", "first", "last", "round", "data", "flag", "in_valid", "in_index",
             "in_round", "in_flip", "allow", "req_valid", "req_round", "limit"]
    with stimulus_path.open("w") as handle:
        for cycle in cycles:
            handle.write(" ".join(f"{cycle[key]:x}" for key in order) + f" {number:x}\n")
    subprocess.run([args.sim, f"+stimulus={stimulus_path}", f"+response={response_path}"], check=True,
                   stdout=subprocess.DEVNULL)

    lines = response_path.read_text().split("\n")
    checked = 0
    mismatches = []
    for cycle in range(RESET_CYCLES + 2, len(cycles)):
        # four-state simulators show x in data registers that nothing reads
        fields = [None if set(value) & set("xXzZ") else int(value, 16) for value in lines[cycle].split()]
        out_valid, out_tile, out_index, out_round, out_flip, flip_bits, failed_valid, failed_count = fields
        got_out = (out_tile, out_index, out_round, out_flip) if out_valid else None
        problems = []
        if None in (out_valid, flip_bits, failed_valid):
            problems.append("unknown control output")
        if got_out != expected_out[cycle]:
            problems.append(f"exchange out {got_out}, expected {expected_out[cycle]}")
        if flip_bits != expected_flips[cycle]:
            problems.append(f"flip bits {flip_bits:04x}, expected {expected_flips[cycle]:04x}")
        got_failed = failed_count if failed_valid else None
        if got_failed != expected_failed[cycle]:
            problems.append(f"failed {got_failed}, expected {expected_failed[cycle]}")
        checked += 1
        if problems:
            mismatches.append(f"cycle {cycle}: " + "; ".join(problems))

    outputs = sum(1 for item in expected_out if item is not None)
    flips = sum(1 for item in expected_flips if item)
    failures = [item for item in expected_failed if item is not None]
    print(f"  {outputs} cycles with a message out, {flips} flip words, failed counts {failures}")
    print(f"  tile {number}, {len(frames)} frames, {len(cycles)} cycles, events: "
          + " ".join(f"{key}={value}" for key, value in sorted(stats.items())))
    for line in mismatches[:15]:
        print(line)
    failed = 1 if mismatches else 0
    print(f"{1 - failed} passed, {failed} failed")
    return failed


if __name__ == "__main__":
    sys.exit(main())
