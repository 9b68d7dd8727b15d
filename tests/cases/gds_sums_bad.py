# ==============================================================================
# gds_sums_bad.py : GDS copies with new time stamps and a moved vertex
# ==============================================================================

import struct
import sys

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
BOUNDARY = 0x08
XY = 0x10

source, restamped_path, moved_path = sys.argv[1:4]
with open(source, "rb") as stream:
    data = stream.read()

restamped = bytearray(data)
moved = bytearray(data)

# Every modification and access time becomes 1999-12-31 23:59:59
stamp = struct.pack(">6H", 1999, 12, 31, 23, 59, 59) * 2
record_header = struct.Struct(">HB")
position = 0
in_boundary = False
vertex_byte = None
while position < len(data):
    length, record = record_header.unpack_from(data, position)
    if length < 4:
        sys.exit(f"gds-sums-bad: record of length {length} at byte {position} of {source}")
    if record in (BGNLIB, BGNSTR):
        restamped[position + 4:position + length] = stamp
    elif record == BOUNDARY:
        in_boundary = True
    elif record == XY and in_boundary and vertex_byte is None and length >= 4 + 4 * 8:
        vertex_byte = position + 4 + 8 + 3
    position += length
    if record == ENDLIB:
        break

# The low byte of the second vertex's x moves that vertex by one database
# unit and leaves the polygon closed.
if vertex_byte is None:
    sys.exit(f"gds-sums-bad: no polygon in {source}")
moved[vertex_byte] ^= 0x01

if restamped == data:
    sys.exit(f"gds-sums-bad: {source} already carries the new time stamps")

with open(restamped_path, "wb") as stream:
    stream.write(restamped)
with open(moved_path, "wb") as stream:
    stream.write(moved)
print(f"gds-sums-bad: {restamped_path} with new time stamps, {moved_path} with byte {vertex_byte} changed")
