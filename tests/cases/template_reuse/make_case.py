"""Writes the template_reuse run into tests/cases/template_reuse/.

Each lane looks up mostly one template, so most of its lookups are served by
the lane's held copy of the last template read, while software writes, clears
and reads that template under the traffic. Gaps of zero to two idle cycles
between descriptors move the lookups against the writes' acknowledges, so some
lookups of the written template fall in the cycle of the acknowledge and some
in the cycle after it. Invalid and bad-length headers on the same template sit
between the others and leave the copy as it is.

The run is not one of the sign-off bench's eleven runs. It runs on the same
testbench with +test=template_reuse, for example through
make bench-gates GATES_TESTS=template_reuse.
"""

import argparse
import sys
from pathlib import Path

CASES = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(CASES.parent.parent / "model"))

import hes_model as m  # noqa: E402
import make_cases as cases  # noqa: E402

LANES = m.LANES

# descriptors of a lane in one pass of its region; the release plays it until the
# stop. Every descriptor on a written template needs an expected row for each of
# its table versions, and the bench holds 4,096 rows a lane.
PASS_LENGTH = 160

# rounds of table commands under traffic
ROUNDS = 12


def lane_policies(pool, lane, shared, other):
    """Policies of one lane on its own header bank and list pair, so that its lookups
    keep the rhythm of its descriptors."""
    shared_policies = [pool.add(bank=lane, pair=lane, templates=[shared]) for _ in range(6)]
    errors = [pool.add(bank=lane, pair=lane, templates=[shared], error=kind)
              for kind in (m.STATUS_INVALID, m.STATUS_BAD_LENGTH)]
    overflow = pool.add(bank=lane, pair=lane, templates=[shared], error=m.STATUS_OVERFLOW)
    other_policies = [pool.add(bank=lane, pair=lane, templates=[other]) for _ in range(2)]
    return shared_policies, errors, overflow, other_policies


def add_traffic(case, lane, shared_policies, errors, overflow, other_policies):
    """Runs of 20 to 60 descriptors on the shared template, with an error header or an
    overflow now and then, each run closed by one or two lookups of the other template."""
    rng = case.rng
    first = len(case.descriptors[lane])
    while len(case.descriptors[lane]) - first < PASS_LENGTH:
        run = rng.randrange(20, 61)
        for _ in range(run):
            roll = rng.random()
            if roll < 0.08:
                policies = errors
            elif roll < 0.11:
                policies = [overflow]
            else:
                policies = shared_policies
            case.add_descriptors(lane, policies, 1, gaps=(0, 0, 1, 1, 2))
        case.add_descriptors(lane, other_policies, rng.randrange(1, 3), gaps=(0, 1))
    case.regions[lane] = (first, len(case.descriptors[lane]) - first)


def template_reuse(seed):
    case = cases.Case("template_reuse", seed)
    rng = case.rng
    pool = cases.Pool(case)
    shared, other = pool.templates_everywhere(2)

    for lane in range(LANES):
        add_traffic(case, lane, *lane_policies(pool, lane, shared, other))
    case.release(range(LANES))
    case.wait(100)

    for step in range(ROUNDS):
        for lane in rng.sample(range(LANES), LANES):
            case.write_template(lane, shared, cases.random_template(rng), bump=True)
            case.wait(rng.randrange(0, 24))
        if step % 4 == 1:
            lane = rng.randrange(LANES)
            case.read(m.TABLE_TEMPLATE, shared, lane=lane)
            case.write_template(lane, other, cases.random_template(rng), bump=True)
        if step % 4 == 3:
            # A clear zeroes the shared template under traffic, and a write
            # brings it back while the lane still looks it up.
            lane = rng.randrange(LANES)
            case.clear(m.TABLE_TEMPLATE, lane, bump=True)
            case.wait(rng.randrange(20, 80))
            case.write_template(lane, shared, cases.random_template(rng), bump=True)
            case.write_template(lane, other, cases.random_template(rng), bump=True)
        case.wait(rng.randrange(10, 60))

    case.stop()
    case.drain()
    for lane in range(LANES):
        case.read(m.TABLE_TEMPLATE, shared, lane=lane)
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    command_line = f"python3 tests/cases/template_reuse/make_case.py --seed {args.seed}"
    case = template_reuse(args.seed)
    case.write(CASES, command_line)
    rows = sum(case.params[cases.PARAM_ROW_COUNT:cases.PARAM_ROW_COUNT + LANES])
    print(f"{case.name}: {len(case.ops)} operations, {rows} expected rows")


if __name__ == "__main__":
    main()
