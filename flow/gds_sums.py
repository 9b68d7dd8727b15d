# ==============================================================================
# gds_sums.py : SHA-256 of GDS streams with time stamps zeroed
# ==============================================================================

import argparse
import hashlib
import re
import struct
import sys

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05

# BGNLIB and BGNSTR carry twelve 2-byte integers: the modification and the
# access time, each as year, month, day, hour, minute and second.
STAMP_RECORDS = (BGNLIB, BGNSTR)
STAMP_BYTES = 24


class StreamError(Exception):
    pass


# The whole stream is checked before a piece is used, so that no sum or copy
# is made of a broken file
def zeroed_pieces(path):
    with open(path, "rb") as stream:
        data = stream.read()
    if len(data) < 4 or data[2] != HEADER:
        raise StreamError("no HEADER record at the start")

    record_header = struct.Struct(">HB")
    pieces = []
    position = 0
    start = 0
    stamps = 0
    while True:
        if position + 4 > len(data):
            raise StreamError(f"stream ends inside a record header at byte {position}")
        length, record = record_header.unpack_from(data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise StreamError(f"record of length {length} at byte {position}")

        if record in STAMP_RECORDS:
            if length != 4 + STAMP_BYTES:
                raise StreamError(f"time stamp record of length {length} at byte {position}")
            pieces.append(data[start:position + 4])
            pieces.append(bytes(STAMP_BYTES))
            start = position + length
            stamps += 1

        position += length
        if record == ENDLIB:
            break

    # Writers may pad the stream with zeros up to a tape block
    if data[position:].strip(b"\0"):
        raise StreamError(f"data after ENDLIB at byte {position}")
    if stamps == 0:
        raise StreamError("no BGNLIB record")
    pieces.append(data[start:])
    return pieces


def zeroed_sum(path):
    digest = hashlib.sha256()
    for piece in zeroed_pieces(path):
        digest.update(piece)
    return digest.hexdigest()


def read_sums(path):
    sums = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            match = re.fullmatch(r"([0-9a-f]{64})  (\S+)\n?", line)
            if not match:
                raise StreamError(f"{path}:{number}: unparsed line")
            sums.append((match.group(1), match.group(2)))
    if not sums:
        raise StreamError(f"{path}: no sums")
    return sums


def check(sums_path):
    failed = 0
    sums = read_sums(sums_path)
    for expected, path in sums:
        try:
            verdict = "OK" if zeroed_sum(path) == expected else "FAILED"
        except (OSError, StreamError) as error:
            verdict = f"FAILED ({error})"
        if verdict != "OK":
            failed += 1
        print(f"{path}: {verdict}")
    print(f"gds-sums: {len(sums) - failed} of {len(sums)} GDS files match {sums_path} with time stamps zeroed")
    return failed == 0


parser = argparse.ArgumentParser()
parser.add_argument("gds", nargs="*", help="GDS files to sum")
parser.add_argument("--check", metavar="SUMS", help="sum file to compare with")
parser.add_argument("--zeroed-copy", metavar="GDS", help="write the one GDS given with its time stamps zeroed")
args = parser.parse_args()

try:
    if args.check:
        if args.gds or args.zeroed_copy:
            parser.error("--check takes no GDS files")
        sys.exit(0 if check(args.check) else 1)

    if not args.gds:
        parser.error("no GDS files")

    if args.zeroed_copy:
        if len(args.gds) != 1:
            parser.error("--zeroed-copy takes exactly one GDS file")
        pieces = zeroed_pieces(args.gds[0])
        with open(args.zeroed_copy, "wb") as copy:
            copy.writelines(pieces)

    for path in args.gds:
        print(f"{zeroed_sum(path)}  {path}")
except (OSError, StreamError) as error:
    print(f"gds-sums: {error}")
    sys.exit(1)
