"""Vectors of the isolation check: python3 tests/x_checks/isolation_case.py --out tests/cases"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import cases, vectors  # noqa: E402
from model.fec import MODE, STATUS  # noqa: E402

COMMAND = "python3 tests/x_checks/isolation_case.py --out tests/cases"


# The run enters low-power mode in mid-traffic and stays there to the end,
# so that the switched tiles are off for the whole second half.
def isolation():
    case = cases.Case("isolation", 211, "low-power entry in mid-traffic, windows and a STATUS word with VDD_SW off")
    ber = cases.THRESHOLD_BER / 2
    case.start()
    for _ in range(3):
        case.random_window(ber)
    case.config(MODE, 1, "MODE: enter low-power mode")
    for _ in range(10):
        case.random_window(ber)
    case.config(STATUS, note="STATUS in low-power mode")
    for _ in range(6):
        case.random_window(ber)
    case.config(STATUS, note="STATUS after the last window")
    case.drain()
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the isolation run's vectors from the model.")
    parser.add_argument("--out", default="tests/cases", type=pathlib.Path)
    arguments = parser.parse_args()
    case = isolation()
    case.run()
    vectors.write_case(arguments.out / case.name, COMMAND, case.inputs, case.outputs, case.stimulus.notes)
    print(case.report())
    return 0


if __name__ == "__main__":
    sys.exit(main())
