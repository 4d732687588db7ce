#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of its inputs changes, so that make reruns a stage on content."""
import hashlib
import pathlib
import sys


def main():
    if len(sys.argv) < 2 or "--" not in sys.argv:
        print("usage: content_stamp.py STAMP [NAME=VALUE ..] -- FILE ..", file=sys.stderr)
        return 2
    stamp = pathlib.Path(sys.argv[1])
    split = sys.argv.index("--")
    settings, files = sys.argv[2:split], sys.argv[split + 1:]
    lines = [f"setting {setting}" for setting in settings]
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"content_stamp: {name} is missing", file=sys.stderr)
            return 1
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    text = "\n".join(lines) + "\n"
    if stamp.exists() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"content_stamp: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
