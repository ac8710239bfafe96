#!/usr/bin/env python3

import hashlib
import sys
from pathlib import Path


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: stamp.py STAMP [--set NAME=VALUE ...] FILE ...")
    stamp = Path(argv[1])
    settings = []
    files = []
    words = iter(argv[2:])
    for word in words:
        if word == "--set":
            settings.append(next(words, ""))
        else:
            files.append(word)

    digest = hashlib.sha256()
    for setting in settings:
        digest.update(b"set\0" + setting.encode() + b"\0")
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: {stamp.name}: input {name} is missing")
        digest.update(b"file\0" + name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    lines = [digest.hexdigest()] + [f"set {s}" for s in settings] + [f"file {f}" for f in files]
    text = "\n".join(lines) + "\n"

    # Keep the old date when nothing changed, so that make skips the stage.
    if stamp.is_file() and stamp.read_text().split("\n", 1)[0] == lines[0]:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp.name} changed")


if __name__ == "__main__":
    main(sys.argv)
