"""Writes the case of the known-fault test for design review DR31 into the folder given: workload_neg45 twice in a
row, with the output expected by the reference model. The test's script calls it; nothing here is committed data."""
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import make_cases


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: dr31_case.py FOLDER")
    make_cases.CASES = Path(sys.argv[1])
    swaths = make_cases.workload(-45, random.Random(-45)) + make_cases.workload(-45, random.Random(-45))
    settings, inputs, outputs = make_cases.write_case("neg_twice", swaths)
    print(f"neg_twice {settings} settings {inputs} input {outputs} output words")


if __name__ == "__main__":
    main()
