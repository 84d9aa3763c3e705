# Writes a copy of a GDS file with the first shape of one structure on one layer
# (Metal2 unless told otherwise) moved in x by one database unit, which the
# layout comparison must refuse.
import sys

source, target, structure = sys.argv[1], sys.argv[2], sys.argv[3]
wanted = int(sys.argv[4]) if len(sys.argv) > 4 else 10

data = bytearray(open(source, "rb").read())
position = 0
inside = False
element = None
layer = datatype = None
while position + 4 <= len(data):
    length = int.from_bytes(data[position:position + 2], "big")
    kind = data[position + 2]
    if length < 4:
        break
    body = data[position + 4:position + length]

    # structure name, shape start, layer, points
    if kind == 0x06:
        inside = bytes(body).rstrip(b"\0").decode("ascii", "replace") == structure
    elif kind in (0x08, 0x09, 0x2D):
        element = {0x08: "BOUNDARY", 0x09: "PATH", 0x2D: "BOX"}[kind]
        layer = datatype = None
    elif kind in (0x0A, 0x0B, 0x0C, 0x15, 0x11):
        element = None
    elif kind == 0x0D:
        layer = int.from_bytes(body[:2], "big", signed=True)
    elif kind == 0x0E:
        datatype = int.from_bytes(body[:2], "big", signed=True)
    elif kind == 0x10 and inside and element and layer == wanted:
        for point in range(position + 4, position + length, 8):
            x = int.from_bytes(data[point:point + 4], "big", signed=True) + 1
            data[point:point + 4] = x.to_bytes(4, "big", signed=True)
        open(target, "wb").write(data)
        print("gds_moved_shape: a %s on layer %d/%d of %s moved one database unit in x, record at byte %d" % (
            element, layer, datatype, structure, position))
        sys.exit(0)
    elif kind == 0x04:
        break
    position += length

sys.exit("gds_moved_shape: no shape on layer %d in structure %s of %s" % (wanted, structure, source))
