import hashlib
import pathlib
import sys


def main():
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        path = pathlib.Path(item)
        digest.update(item.encode() + b"\0")
        if path.is_file():
            digest.update(path.read_bytes())
        else:
            digest.update(b"missing\0")
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
