import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def main():
    views, final, commit = sys.argv[1:4]
    entries = []
    for line in sys.stdin:
        line = line.strip()
        if not line:
            continue
        name, view, command = line.split("|", 2)
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"views: {path} is missing or empty")
        entries.append((name, view, os.path.getsize(path), digest(path), command))
    listed = {name for name, *_ in entries}
    for name in sorted(os.listdir(views)):
        if os.path.isfile(os.path.join(views, name)) and name not in listed and name not in ("MANIFEST.txt", "MANIFEST.txt.new"):
            sys.exit(f"views: {name} is in {views} but not in the manifest")

    print(f"Hand-off views of gibsons_chan from {final}.*, scripts at commit {commit}")
    print("SHA-256 is cut to 16 hex digits.")
    print()
    width = max(len(name) for name, *_ in entries)
    print(f"{'file':<{width}}  {'corner or mode':<17} {'bytes':>11}  {'sha256':<16}  command")
    for name, view, size, sha, command in entries:
        print(f"{name:<{width}}  {view:<17} {size:>11}  {sha:<16}  {command}")


main()
