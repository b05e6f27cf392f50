#!/usr/bin/env python3
import argparse
import hashlib
from pathlib import Path

MANIFEST = "MANIFEST.tsv"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="List every file of a hand-off folder with its size and SHA-256.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--run", required=True, help="the run whose layouts are handed off")
    parser.add_argument("--commit", required=True)
    arguments = parser.parse_args()

    # files and manifest rows
    files = sorted(path for path in arguments.folder.rglob("*") if path.is_file() and path.name != MANIFEST)
    if not files:
        raise SystemExit(f"{arguments.folder} holds no file")
    rows = ["file\tbytes\tsha256\trun\tcommit"]
    for path in files:
        name = path.relative_to(arguments.folder).as_posix()
        rows.append(f"{name}\t{path.stat().st_size}\t{sha256(path)}\t{arguments.run}\t{arguments.commit}")
    (arguments.folder / MANIFEST).write_text("\n".join(rows) + "\n")
    print(f"{arguments.folder / MANIFEST}: {len(files)} files")


if __name__ == "__main__":
    main()
