#!/usr/bin/env python3
"""Content stamp for a flow stage."""

import hashlib
import pathlib
import sys


def main():
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sys.argv[2:]:
        # Hash a setting given on the command line as its text
        if "=" in name:
            digest.update(name.encode() + b"\0")
            continue
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: {name} is missing")
        digest.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    text = digest.hexdigest() + "\n"

    # Rewrite only on a change, so that make sees the stage as stale by content
    if stamp.exists() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp.name} inputs changed")


if __name__ == "__main__":
    main()
