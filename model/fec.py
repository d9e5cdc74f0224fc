import argparse
import os
import sys
from dataclasses import dataclass
from pathlib import Path

for _variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_variable, "2")

import numpy as np

import frame
import gf
from params import P, local_module
from window import State, Window

WORDS = P["WORDS"]
LANES = P["LANES"]
SLOTS = P["ERASURE_SLOTS"]
COMPONENTS = frame.COMPONENTS
MAX_PASSES = P["MAX_PASSES"]
component_code = local_module("code")
CUBES = np.array(gf.CUBE, dtype=np.int64)
ROUNDS = np.broadcast_to(np.arange(1, WORDS + 1, dtype=np.int64)[:, None], (WORDS, LANES))


class InvariantError(AssertionError):
    pass


@dataclass
class Decoded:
    words: list
    corrected_bits: int
    failed_components: int
    window: Window


def as_bits(words):
    if isinstance(words, np.ndarray) and words.shape == (WORDS, LANES):
        return words.astype(np.uint8)
    return frame.words_to_bits([int(word) for word in words])


def receive(data_bits, flag_bits):
    s1 = np.zeros(COMPONENTS, dtype=np.int64)
    s3 = np.zeros(COMPONENTS, dtype=np.int64)
    parity = np.zeros(COMPONENTS, dtype=np.int64)
    hit = data_bits.astype(bool)
    for ends in (frame.END_A, frame.END_B):
        np.bitwise_xor.at(s1, ends[hit], ROUNDS[hit])
        np.bitwise_xor.at(s3, ends[hit], CUBES[ROUNDS[hit]])
        np.bitwise_xor.at(parity, ends[hit], 1)

    # slots fill in arrival order, and further flags are hard decisions
    slots = [[] for _ in range(COMPONENTS)]
    for word in range(WORDS):
        lanes = np.nonzero(flag_bits[word])[0]
        for component in np.concatenate([frame.END_A[word, lanes], frame.END_B[word, lanes]]):
            if len(slots[component]) < SLOTS:
                slots[component].append(word + 1)
    return State(s1, s3, parity, slots)


def output_bits(data_bits, state):
    listed = np.zeros((COMPONENTS, WORDS + 1), dtype=np.uint8)
    for component, rounds in enumerate(state.flips):
        listed[component, rounds] = 1
    mask = listed[frame.END_A, ROUNDS] ^ listed[frame.END_B, ROUNDS]
    return data_bits ^ mask


def check_invariant(window, out_bits):
    state = window.state
    s1 = list(state.s1)
    s3 = list(state.s3)
    parity = list(state.parity)
    for message in window.pending():
        if message.flip:
            s1[message.target] ^= message.round
            s3[message.target] ^= gf.CUBE[message.round]
            parity[message.target] ^= 1
    array = frame.bits_to_array(out_bits)
    for component in range(COMPONENTS):
        expected = component_code.row_syndrome(array[component], component)
        if (s1[component], s3[component], parity[component]) != expected:
            raise InvariantError(
                f"component {component}: state {s1[component]:02x} {s3[component]:02x} {parity[component]} "
                f"but output row gives {expected[0]:02x} {expected[1]:02x} {expected[2]}")


def decode_frame(data_words, flag_words, pass_limit, trace=False, check=True):
    data_bits = as_bits(data_words)
    flag_bits = as_bits(flag_words)
    state = receive(data_bits, flag_bits)
    window = Window(state, min(int(pass_limit), MAX_PASSES), trace=trace).run()
    out_bits = output_bits(data_bits, state)
    if check:
        check_invariant(window, out_bits)
    words = [frame.bits_to_word(out_bits[word]) for word in range(WORDS)]
    corrected = int((out_bits != data_bits).sum())
    return Decoded(words, corrected, window.failed, window)


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def read_case(folder):
    folder = Path(folder)
    stream = read_hex(folder / "input.hex")
    expected = read_hex(folder / "expected.hex")
    summary = read_hex(folder / "frames.hex")
    frames = []
    mask = (1 << LANES) - 1
    for index in range(summary[0]):
        lines = stream[index * WORDS:(index + 1) * WORDS]
        frames.append({
            "data": [value & mask for value in lines],
            "flags": [value >> LANES for value in lines],
            "expected": expected[index * WORDS:(index + 1) * WORDS],
            "pass_limit": summary[1 + 3 * index],
            "corrected_bits": summary[2 + 3 * index],
            "failed_components": summary[3 + 3 * index],
        })
    return frames


def main(argv=None):
    parser = argparse.ArgumentParser(description="re-run a testbench case through the reference model")
    parser.add_argument("--case", required=True, help="case folder, for example tests/cases/workload")
    parser.add_argument("--trace", help="trace file to write")
    args = parser.parse_args(argv)

    mismatches = 0
    lines = []
    for index, item in enumerate(read_case(args.case)):
        result = decode_frame(item["data"], item["flags"], item["pass_limit"], trace=bool(args.trace))
        wrong_words = [word for word in range(WORDS) if result.words[word] != item["expected"][word]]
        same = (not wrong_words and result.corrected_bits == item["corrected_bits"]
                and result.failed_components == item["failed_components"])
        mismatches += not same
        rules = " ".join(f"{name}={count}" for name, count in sorted(result.window.stats.items()))
        print(f"frame {index}: pass_limit={item['pass_limit']} corrected_bits={result.corrected_bits} "
              f"failed_components={result.failed_components} {'match' if same else 'MISMATCH'}")
        if wrong_words:
            print(f"  words differing from expected.hex: {wrong_words[:10]}")
        if args.trace:
            lines.append(f"frame {index} pass_limit {item['pass_limit']}")
            lines.extend(result.window.trace)
            lines.append(f"frame {index} corrected_bits {result.corrected_bits} "
                         f"failed_components {result.failed_components} {rules}")
    if args.trace:
        Path(args.trace).parent.mkdir(parents=True, exist_ok=True)
        Path(args.trace).write_text("\n".join(lines) + "\n")
        print(f"trace written to {args.trace}")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
