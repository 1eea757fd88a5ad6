#!/usr/bin/env python3
# ============================================================================
# stamp.py : content stamp of a stage's inputs
# ============================================================================
"""Write the SHA-256 of the named files and words to STAMP, only if it changed.

Make compares the stamp's date, which then moves only with the inputs'
content, so a stage reruns when what it reads is new, not when it is touched.
"""
import hashlib
import sys
from pathlib import Path


def main() -> int:
    if len(sys.argv) < 2:
        print("usage: stamp.py STAMP [FILE | word:TEXT]...", file=sys.stderr)
        return 2
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    lines = []
    for item in sys.argv[2:]:
        if item.startswith("word:"):
            entry = hashlib.sha256(item.encode()).hexdigest()
        else:
            path = Path(item)
            if not path.is_file():
                print(f"stamp.py: missing input {item}", file=sys.stderr)
                return 1
            entry = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{entry}  {item}")
    text = "\n".join(lines) + "\n"
    digest.update(text.encode())
    content = f"{digest.hexdigest()}\n{text}"
    if stamp.is_file() and stamp.read_text() == content:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(content)
    return 0


if __name__ == "__main__":
    sys.exit(main())
