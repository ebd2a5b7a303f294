#!/usr/bin/env python3
# Content stamp for make

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [-s TEXT | FILE]...")
    stamp = sys.argv[1]
    digest = hashlib.sha256()
    arguments = iter(sys.argv[2:])

    # Name files inside the build folder relative to it, so that a moved or copied build stays current
    build_root = os.environ.get("BUILD_ROOT", "build").rstrip("/") + "/"
    for argument in arguments:
        if argument == "-s":
            digest.update(b"text\0" + next(arguments).encode() + b"\0")
            continue
        name = "$B/" + argument[len(build_root):] if argument.startswith(build_root) else argument
        digest.update(b"file\0" + name.encode() + b"\0")
        with open(argument, "rb") as source:
            digest.update(source.read())
    value = digest.hexdigest() + "\n"

    # Rewrite the stamp only when the inputs changed, so that its date moves only then
    try:
        with open(stamp) as old:
            if old.read() == value:
                return
    except FileNotFoundError:
        pass
    with open(stamp, "w") as new:
        new.write(value)
    print(f"{stamp}: inputs changed")


main()
