"""Random decode cases through the tile's decode pipeline, checked against model/decode.py."""

import argparse
import random
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import gf  # noqa: E402
from decode import berlekamp_massey, decode, syndrome_vector  # noqa: E402

VETO_ORDER = ["degree", "roots", "forney", "capacity", "parity"]
SLOTS = 4


def place_slots(rng, rounds):
    # valid slots with holes, as messages leave them in the decode bank
    positions = sorted(rng.sample(range(SLOTS), len(rounds)))
    slot_round = [rng.randrange(256) for _ in range(SLOTS)]
    valid = 0
    for position, round_ in zip(positions, rounds):
        slot_round[position] = round_
        valid |= 1 << position
    return slot_round, valid


def pattern_case(rng, errors, erasures):
    rounds = rng.sample(range(1, 256), errors + erasures)
    error_rounds = rounds[:errors]
    erasure_rounds = rounds[errors:]
    flipped = list(error_rounds) + [r for r in erasure_rounds if rng.random() < 0.5]
    s1 = s3 = parity = 0
    for round_ in flipped:
        s1 ^= round_
        s3 ^= gf.CUBE[round_]
        parity ^= 1
    return s1, s3, parity, erasure_rounds


def random_case(rng):
    erasures = rng.randint(0, SLOTS)
    s1 = rng.randrange(256) if rng.random() < 0.85 else 0
    s3 = rng.randrange(256) if rng.random() < 0.85 else 0
    parity = rng.randrange(2)
    return s1, s3, parity, rng.sample(range(1, 256), erasures)


def make_cases(rng, count):
    cases = []
    kinds = []
    while len(cases) < count:
        choice = rng.random()
        if choice < 0.45:
            erasures = rng.randint(0, 4)
            errors = rng.randint(0, (4 - erasures) // 2)
            case = pattern_case(rng, errors, erasures)
            kind = f"correctable e={errors} f={erasures}"
        elif choice < 0.65:
            erasures = rng.randint(0, 4)
            errors = rng.randint((5 - erasures + 1) // 2, 4)
            case = pattern_case(rng, errors, erasures)
            kind = f"beyond e={errors} f={erasures}"
        else:
            case = random_case(rng)
            kind = f"random f={len(case[3])}"
        cases.append(case)
        kinds.append(kind)
    return cases, kinds


def scaled_equal(left, right):
    ratio = None
    for a, b in zip(left, right):
        if (a == 0) != (b == 0):
            return False
        if a:
            value = gf.div(a, b)
            if ratio is None:
                ratio = value
            elif ratio != value:
                return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases, kinds = make_cases(rng, args.count)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    vector_path = work / "vectors.txt"
    result_path = work / "results.txt"
    lines = []
    for s1, s3, parity, erasures in cases:
        slot_round, valid = place_slots(rng, erasures)
        gap = 0 if rng.random() < 0.7 else rng.randint(1, 5)
        lines.append(f"{s1:02x} {s3:02x} {parity:x} " + " ".join(f"{r:02x}" for r in slot_round)
                     + f" {valid:x} {gap}")
    vector_path.write_text("\n".join(lines) + "\n")

    subprocess.run([args.sim, f"+vectors={vector_path}", f"+results={result_path}"], check=True,
                   stdout=subprocess.DEVNULL)

    locators = []
    results = []
    done = None
    for line in result_path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "locator":
            locators.append(([int(v, 16) for v in fields[2:7]], int(fields[7])))
        elif fields[0] == "result":
            veto = int(fields[2], 16)
            valid = int(fields[3], 16)
            rounds = [int(v, 16) for v in fields[4:8]]
            flips = int(fields[8], 16)
            results.append((veto, valid, rounds, flips))
        elif fields[0] == "done":
            done = [int(v) for v in fields[1:]]

    failures = []
    if done is None or done[0] != len(cases) or done[1] != len(cases):
        failures.append(f"expected {len(cases)} results, run reports {done}")
    if done is not None and done[2]:
        failures.append(f"{done[2]} results left the pipeline at the wrong cycle")
    if len(locators) != len(cases):
        failures.append(f"expected {len(cases)} locators, found {len(locators)}")

    passed = 0
    failed = 0
    outcomes = {}
    for number, (case, kind) in enumerate(zip(cases, kinds)):
        if number >= len(results) or number >= len(locators):
            failed += 1
            continue
        s1, s3, parity, erasures = case
        expected = decode(s1, s3, parity, tuple(erasures))
        reference_locator, reference_length = berlekamp_massey(syndrome_vector(s1, s3), tuple(erasures))
        locator, length = locators[number]
        veto, valid, rounds, flips = results[number]
        problems = []
        if length != reference_length or not scaled_equal(locator, reference_locator[:5]) \
                or any(reference_locator[5:]):
            problems.append(f"locator {locator} L={length}, model {reference_locator} L={reference_length}")
        if expected.ok:
            actions = [(rounds[j], (flips >> j) & 1) for j in range(4) if (valid >> j) & 1]
            if veto:
                problems.append(f"veto {veto:05b}, model accepts {expected.describe()}")
            elif tuple(actions) != tuple(expected.actions):
                problems.append(f"actions {actions}, model {list(expected.actions)}")
        else:
            first = next((VETO_ORDER[b] for b in range(5) if (veto >> b) & 1), None)
            if first != expected.reason:
                problems.append(f"veto {veto:05b} ({first}), model {expected.reason}")
        key = f"{kind}: {'ok' if expected.ok else expected.reason}"
        outcomes[key] = outcomes.get(key, 0) + 1
        if problems:
            failed += 1
            if len(failures) < 20:
                failures.append(f"case {number} s1={s1:02x} s3={s3:02x} p={parity} erasures={erasures}: "
                                + "; ".join(problems))
        else:
            passed += 1

    for key in sorted(outcomes):
        print(f"  {outcomes[key]:5d}  {key}")
    for failure in failures:
        print(failure)
    if failures and not failed:
        failed = 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
