#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("--rtl", default=str(Path(__file__).resolve().parents[2] / "rtl"))
    parser.add_argument("--exclude", nargs="*", default=[], help="modules taken as hard macros")
    arguments = parser.parse_args()

    sources = {path.stem: path for path in sorted(Path(arguments.rtl).glob("*.sv"))}
    if arguments.top not in sources:
        sys.exit(f"no file for module {arguments.top} in {arguments.rtl}")

    bodies = {name: strip_comments(path.read_text()) for name, path in sources.items()}
    needed = []
    pending = [arguments.top]
    while pending:
        name = pending.pop()
        if name in needed:
            continue
        needed.append(name)
        for other in sources:
            if other in needed or other in arguments.exclude:
                continue
            if re.search(rf"^\s*{re.escape(other)}\b", bodies[name], flags=re.MULTILINE):
                pending.append(other)

    print(" ".join(str(sources[name]) for name in sorted(needed)))


if __name__ == "__main__":
    main()
