"""SHA-1 of a GDS file with the dates of its library and structure headers set to zero."""
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502

for path in sys.argv[1:]:
    digest = hashlib.sha1()
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                sys.exit(f"{path}: truncated record header")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                sys.exit(f"{path}: record of length {length}")
            data = stream.read(length - 4)
            if len(data) != length - 4:
                sys.exit(f"{path}: truncated record")
            if kind in (BGNLIB, BGNSTR):
                data = bytes(24) + data[24:]
            digest.update(header + data)
    print(f"{digest.hexdigest()}  {path.rsplit('/', 1)[-1]} (dates masked)")
