#!/usr/bin/env python3
"""usage: flow/eco/layout_digest.py FILE ... | --check DIGESTS

Prints an MD5 digest of each layout file in the form of md5sum, or checks
the files that DIGESTS lists. A GDS file is digested with the modification
and access times of its library and structure headers set to zero, because
the writer stamps them with the clock, so that two writes of the same
layout give the same digest. Any other file is digested as it is.
"""

import hashlib
import struct
import sys

# Record types whose twelve 16-bit values are two timestamps.
STAMPED = {0x0102, 0x0502}   # BGNLIB, BGNSTR


def digest(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    if path.endswith(".gds"):
        position = 0
        while position + 4 <= len(data):
            length, kind = struct.unpack(">HH", data[position:position + 4])
            if length < 4 or position + length > len(data):
                raise ValueError(f"{path}: bad GDS record at byte {position}")
            if kind in STAMPED:
                data[position + 4:position + length] = bytes(length - 4)
            position += length
            if kind == 0x0400:       # ENDLIB
                break
        else:
            raise ValueError(f"{path}: no ENDLIB record")
    return hashlib.md5(data).hexdigest()


def main(arguments):
    if not arguments:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        if arguments[0] != "--check":
            for path in arguments:
                print(f"{digest(path)}  {path}")
            return 0
        if len(arguments) != 2:
            print(__doc__.strip(), file=sys.stderr)
            return 2
        failed = checked = 0
        with open(arguments[1]) as handle:
            for line in handle:
                if not line.strip() or line.startswith("#"):
                    continue
                expected, path = line.split(None, 1)
                path = path.strip()
                found = digest(path)
                checked += 1
                if found == expected:
                    print(f"{path}: OK")
                else:
                    failed += 1
                    print(f"{path}: FAILED, digest {found}, expected {expected}")
    except (OSError, ValueError) as error:
        print(f"FAIL layout digest: {error}")
        return 1
    if checked == 0:
        print(f"FAIL layout digest: {arguments[1]} lists no file")
        return 1
    if failed:
        print(f"FAIL layout digest: {failed} of {checked} files differ from {arguments[1]}")
        return 1
    print(f"PASS layout digest: {checked} files as in {arguments[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
