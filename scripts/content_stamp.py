#!/usr/bin/env python3
"""Content stamp for make."""
import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--value", action="append", default=[], help="a setting that the stage depends on")
    parser.add_argument("files", nargs="*")
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    for value in args.value:
        digest.update(b"value\0" + value.encode() + b"\0")
    for path in args.files:
        if not os.path.isfile(path):
            print(f"content_stamp: missing input {path}", file=sys.stderr)
            return 1
        digest.update(b"file\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
    text = digest.hexdigest() + "\n"

    # Touch the stamp only when the hash changes, so that make goes by content, not by date
    old = None
    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()
    if old != text:
        os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
        with open(args.stamp, "w") as handle:
            handle.write(text)
        print(f"content_stamp: {args.stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
