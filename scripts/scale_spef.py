#!/usr/bin/env python3
"""Scale the capacitances of a SPEF file, for a corner of an extraction that has nominal rules only."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--cap-scale", type=float, required=True)
    args = parser.parse_args()

    section = None
    nets = 0
    caps = 0
    with open(args.spef) as source, open(args.out, "w") as target:
        for number, line in enumerate(source, 1):
            if line.startswith("*"):
                words = line.split()
                keyword = words[0]
                if keyword == "*D_NET":
                    if len(words) != 3:
                        raise SystemExit(f"scale_spef: line {number}: unparsed *D_NET: {line.strip()}")
                    line = f"*D_NET {words[1]} {float(words[2]) * args.cap_scale:.6g}\n"
                    nets += 1
                    section = None
                elif keyword in ("*CAP", "*RES", "*CONN", "*END"):
                    section = keyword
            elif section == "*CAP" and line.strip():
                words = line.split()
                if len(words) not in (3, 4):
                    raise SystemExit(f"scale_spef: line {number}: unparsed capacitance: {line.strip()}")
                words[-1] = f"{float(words[-1]) * args.cap_scale:.6g}"
                line = " ".join(words) + "\n"
                caps += 1
            target.write(line)
    if nets == 0:
        raise SystemExit("scale_spef: no *D_NET in the file")
    print(f"scale_spef: {nets} nets, {caps} capacitances times {args.cap_scale}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
