import hashlib
import os
import sys


def main():
    stamp = sys.argv[1]
    words = sys.argv[2:]
    digest = hashlib.sha256()
    for word in words:
        digest.update(word.encode())
        digest.update(b"\0")
        if os.path.isfile(word):
            with open(word, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
    text = digest.hexdigest() + "\n"
    if os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".new", "w") as handle:
        handle.write(text)
    os.replace(stamp + ".new", stamp)


main()
