#!/usr/bin/env python3

import hashlib
import pathlib
import sys

USAGE = "usage: stamp.py STAMP [--value TEXT]... [FILE]..."


def digest(words):
    total = hashlib.sha256()
    values = []
    files = []
    index = 0
    while index < len(words):
        if words[index] == "--value":
            values.append(words[index + 1])
            index += 2
        else:
            files.append(words[index])
            index += 1

    for value in values:
        total.update(b"value\0" + value.encode() + b"\0")

    for name in sorted(set(files)):
        path = pathlib.Path(name)
        total.update(b"file\0" + name.encode() + b"\0")
        if not path.is_file():
            total.update(b"missing\0")
            continue
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit(USAGE)
    stamp = pathlib.Path(sys.argv[1])
    new = digest(sys.argv[2:]) + "\n"

    # Leave the stamp untouched when nothing changed, so that its date stays
    # older than the stage output and make skips the stage.
    if stamp.is_file() and stamp.read_text() == new:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(new)


if __name__ == "__main__":
    main()
