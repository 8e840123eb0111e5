"""Routed wire length of every net on each layer, for openroad -python."""

import sys

import odb

if len(sys.argv) != 3:
    print("routed layers: usage: openroad -python routed_layers.py DATABASE CSV")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
layers = [layer.getName() for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"]
decoder_codes = odb.dbWireDecoder

# Walk each wire's paths, summing the segments between points on one layer
rows = 0
with open(sys.argv[2], "w") as output:
    output.write(",".join(["net", "routed_um"] + layers) + "\n")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        lengths = dict.fromkeys(layers, 0)
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            previous = None
            while True:
                code = decoder.next()
                if code == decoder_codes.END_DECODE:
                    break
                if code in (decoder_codes.PATH, decoder_codes.JUNCTION, decoder_codes.SHORT, decoder_codes.VWIRE):
                    previous = None
                elif code in (decoder_codes.POINT, decoder_codes.POINT_EXT):
                    point = decoder.getPoint()
                    layer = decoder.getLayer().getName()
                    if previous is not None and previous[2] == layer:
                        lengths[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    previous = (point[0], point[1], layer)
                elif code in (decoder_codes.VIA, decoder_codes.TECH_VIA) and previous is not None:
                    previous = (previous[0], previous[1], decoder.getLayer().getName())
        total = wire.getLength() if wire is not None else 0
        output.write(",".join([net.getName(), f"{total / scale:.3f}"] + [f"{lengths[layer] / scale:.3f}" for layer in layers]) + "\n")
        rows += 1
print(f"routed layers: {rows} nets written to {sys.argv[2]}")
