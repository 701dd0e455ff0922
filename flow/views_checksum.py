"""SHA-256 and byte count of a hand-off file without the dates that each write puts in it.

A GDS gets its library and structure dates zeroed, and a SPEF loses its *DATE line, so
that a rebuild of the same layout gives the same checksum and the same count. The SPEF's
*DATE line names the weekday and the month, so its length varies from day to day.
Prints the checksum and the number of bytes that it covers.
"""
import hashlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def gds_digest(path):
    digest = hashlib.sha256()
    count = 0
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            raise SystemExit(f"{path}: bad GDS record at byte {position}")
        record = data[position:position + length]
        if record[2] in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        count += length
        position += length
        if record[2] == 0x04:
            break
    return digest.hexdigest(), count


def spef_digest(path):
    digest = hashlib.sha256()
    count = 0
    with open(path, "rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE"):
                digest.update(line)
                count += len(line)
    return digest.hexdigest(), count


def main():
    path = sys.argv[1]
    if path.endswith(".gds"):
        checksum, count = gds_digest(path)
    elif path.endswith(".spef"):
        checksum, count = spef_digest(path)
    else:
        with open(path, "rb") as stream:
            data = stream.read()
        checksum, count = hashlib.sha256(data).hexdigest(), len(data)
    print(checksum, count)


if __name__ == "__main__":
    main()
