#!/usr/bin/env python3
# Blanco-ADEC table generator

import argparse
import math
import os


# A/52 log-addition table (latab)
LATAB = [
    0x40, 0x3f, 0x3e, 0x3d, 0x3c, 0x3b, 0x3a, 0x39, 0x38, 0x37,
    0x36, 0x35, 0x34, 0x34, 0x33, 0x32, 0x31, 0x30, 0x2f, 0x2f,
    0x2e, 0x2d, 0x2c, 0x2c, 0x2b, 0x2a, 0x29, 0x29, 0x28, 0x27,
    0x26, 0x26, 0x25, 0x24, 0x24, 0x23, 0x23, 0x22, 0x21, 0x21,
    0x20, 0x20, 0x1f, 0x1e, 0x1e, 0x1d, 0x1d, 0x1c, 0x1c, 0x1b,
    0x1b, 0x1a, 0x1a, 0x19, 0x19, 0x18, 0x18, 0x17, 0x17, 0x16,
    0x16, 0x15, 0x15, 0x15, 0x14, 0x14, 0x13, 0x13, 0x13, 0x12,
    0x12, 0x12, 0x11, 0x11, 0x11, 0x10, 0x10, 0x10, 0x0f, 0x0f,
    0x0f, 0x0e, 0x0e, 0x0e, 0x0d, 0x0d, 0x0d, 0x0d, 0x0c, 0x0c,
    0x0c, 0x0c, 0x0b, 0x0b, 0x0b, 0x0b, 0x0a, 0x0a, 0x0a, 0x0a,
    0x0a, 0x09, 0x09, 0x09, 0x09, 0x09, 0x08, 0x08, 0x08, 0x08,
    0x08, 0x08, 0x07, 0x07, 0x07, 0x07, 0x07, 0x07, 0x06, 0x06,
    0x06, 0x06, 0x06, 0x06, 0x06, 0x06, 0x05, 0x05, 0x05, 0x05,
    0x05, 0x05, 0x05, 0x05, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04,
    0x04, 0x04, 0x04, 0x04, 0x04, 0x03, 0x03, 0x03, 0x03, 0x03,
    0x03, 0x03, 0x03, 0x03, 0x03, 0x03, 0x03, 0x03, 0x03, 0x02,
    0x02, 0x02, 0x02, 0x02, 0x02, 0x02, 0x02, 0x02, 0x02, 0x02,
    0x02, 0x02, 0x02, 0x02, 0x02, 0x02, 0x02, 0x02, 0x01, 0x01,
    0x01, 0x01, 0x01, 0x01, 0x01, 0x01, 0x01, 0x01, 0x01, 0x01,
    0x01, 0x01, 0x01, 0x01, 0x01, 0x01, 0x01, 0x01, 0x01, 0x01,
    0x01, 0x01, 0x01, 0x01, 0x01, 0x01, 0x01, 0x01, 0x01, 0x01,
    0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00,
    0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00,
    0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00,
    0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00,
    0x00, 0x00, 0x00, 0x00, 0x00, 0x00,
]

# A/52 hearing threshold (hth), one row a band, one column an fscod
HTH = [
    (0x04d0, 0x04f0, 0x0580), (0x04d0, 0x04f0, 0x0580), (0x0440, 0x0460, 0x04b0),
    (0x0400, 0x0410, 0x0450), (0x03e0, 0x03e0, 0x0420), (0x03c0, 0x03d0, 0x03f0),
    (0x03b0, 0x03c0, 0x03e0), (0x03b0, 0x03b0, 0x03d0), (0x03a0, 0x03b0, 0x03c0),
    (0x03a0, 0x03a0, 0x03b0), (0x03a0, 0x03a0, 0x03b0), (0x03a0, 0x03a0, 0x03b0),
    (0x03a0, 0x03a0, 0x03a0), (0x0390, 0x03a0, 0x03a0), (0x0390, 0x0390, 0x03a0),
    (0x0390, 0x0390, 0x03a0), (0x0380, 0x0390, 0x03a0), (0x0380, 0x0380, 0x03a0),
    (0x0370, 0x0380, 0x03a0), (0x0370, 0x0380, 0x03a0), (0x0360, 0x0370, 0x0390),
    (0x0360, 0x0370, 0x0390), (0x0350, 0x0360, 0x0390), (0x0350, 0x0360, 0x0390),
    (0x0340, 0x0350, 0x0380), (0x0340, 0x0350, 0x0380), (0x0330, 0x0340, 0x0380),
    (0x0320, 0x0340, 0x0370), (0x0310, 0x0320, 0x0360), (0x0300, 0x0310, 0x0350),
    (0x02f0, 0x0300, 0x0340), (0x02f0, 0x02f0, 0x0330), (0x02f0, 0x02f0, 0x0320),
    (0x02f0, 0x02f0, 0x0310), (0x0300, 0x02f0, 0x0300), (0x0310, 0x0300, 0x02f0),
    (0x0340, 0x0320, 0x02f0), (0x0390, 0x0350, 0x02f0), (0x03e0, 0x0390, 0x0300),
    (0x0420, 0x03e0, 0x0310), (0x0460, 0x0420, 0x0330), (0x0490, 0x0450, 0x0350),
    (0x04a0, 0x04a0, 0x03c0), (0x0460, 0x0490, 0x0410), (0x0440, 0x0460, 0x0470),
    (0x0440, 0x0440, 0x04a0), (0x0520, 0x0480, 0x0460), (0x0800, 0x0630, 0x0440),
    (0x0840, 0x0840, 0x0450), (0x0840, 0x0840, 0x04e0),
]

# A/52 bap table (baptab)
BAPTAB = [
    0, 1, 1, 1, 1, 1, 2, 2, 3, 3, 3, 4, 4, 5, 5, 6,
    6, 6, 6, 7, 7, 7, 7, 8, 8, 8, 8, 9, 9, 9, 9, 10,
    10, 10, 10, 11, 11, 11, 11, 12, 12, 12, 12, 13, 13, 13, 13, 14,
    14, 14, 14, 14, 14, 14, 14, 15, 15, 15, 15, 15, 15, 15, 15, 15,
]

# Annex E hebap table
HEBAPTAB = [
    0, 1, 2, 3, 4, 5, 6, 7, 8, 8, 8, 8, 9, 9, 9, 10,
    10, 10, 10, 11, 11, 11, 11, 12, 12, 12, 12, 13, 13, 13, 13, 14,
    14, 14, 14, 15, 15, 15, 15, 16, 16, 16, 16, 17, 17, 17, 17, 18,
    18, 18, 18, 18, 18, 18, 18, 19, 19, 19, 19, 19, 19, 19, 19, 19,
]

# A/52 band sizes (bndsz)
BNDSZ = [1] * 28 + [3] * 7 + [6] * 6 + [12] * 4 + [24] * 5

# A/52 bit allocation parameter tables
SLOWDEC = [0x0f, 0x11, 0x13, 0x15]
FASTDEC = [0x3f, 0x53, 0x67, 0x7b]
SLOWGAIN = [0x540, 0x4d8, 0x478, 0x410]
DBPBTAB = [0x000, 0x700, 0x900, 0xb00]
FLOORTAB = [0x2f0, 0x2b0, 0x270, 0x230, 0x1f0, 0x170, 0x0f0, -0x800]
FASTGAIN = [0x080, 0x100, 0x180, 0x200, 0x280, 0x300, 0x380, 0x400]


def round_half_up(value):
    return int(math.floor(value + 0.5))


def q15(value):
    return max(-32768, min(32767, round_half_up(value * 32768.0)))


def bessel_i0(x):
    total = 1.0
    term = 1.0
    k = 1
    while term > 1e-18 * total:
        term *= (x / 2.0) ** 2 / (k * k)
        total += term
        k += 1
    return total


def kbd_window(length, alpha):
    quarter = length / 4.0
    kernel = []
    for n in range(length // 2 + 1):
        ratio = (n - quarter) / quarter
        kernel.append(bessel_i0(math.pi * alpha * math.sqrt(max(0.0, 1.0 - ratio * ratio))))
    total = sum(kernel)
    window = []
    running = 0.0
    for n in range(length // 2):
        running += kernel[n]
        window.append(math.sqrt(running / total))
    return window


def build_tables():
    tables = {}

    # Compute FFT twiddles
    tables["twiddle_cos"] = [q15(math.cos(2 * math.pi * i / 128)) for i in range(64)]
    tables["twiddle_sin"] = [q15(math.sin(2 * math.pi * i / 128)) for i in range(64)]

    # Compute pre- and post-twiddles
    tables["xcos1"] = [q15(-math.cos(2 * math.pi * (8 * k + 1) / 4096)) for k in range(128)]
    tables["xsin1"] = [q15(-math.sin(2 * math.pi * (8 * k + 1) / 4096)) for k in range(128)]
    tables["xcos2"] = [q15(-math.cos(2 * math.pi * (8 * k + 1) / 2048)) for k in range(64)]
    tables["xsin2"] = [q15(-math.sin(2 * math.pi * (8 * k + 1) / 2048)) for k in range(64)]

    # Compute the KBD window
    tables["window"] = [q15(value) for value in kbd_window(512, 5.0)]

    # Compute the six-point IDCT weights
    idct = []
    for m in range(3):
        for j in range(6):
            scale = math.sqrt(1.0 / 6.0) if j == 0 else math.sqrt(2.0 / 6.0)
            idct.append(q15(scale * math.cos(math.pi * (2 * m + 1) * j / 12.0)))
    tables["idct"] = idct

    # Compute symmetric quantizer levels, index bap * 16 + code
    levels = [0] * 128
    for bap, count in ((1, 3), (2, 5), (3, 7), (4, 11), (5, 15)):
        for code in range(count):
            level = (2.0 * code - (count - 1)) / count
            value = round_half_up(level * (1 << 23))
            levels[bap * 16 + code] = max(-(1 << 23), min((1 << 23) - 1, value))
    tables["levels"] = levels

    # Copy the bit allocation tables
    tables["latab"] = list(LATAB)
    hth = [0] * 256
    for fscod in range(3):
        for band in range(50):
            hth[fscod * 64 + band] = HTH[band][fscod]
    tables["hth"] = hth
    tables["baptab"] = list(BAPTAB)
    tables["hebaptab"] = list(HEBAPTAB)

    # Derive band start and mask tables from the band sizes
    bndtab = [0] * 64
    start = 0
    for band, size in enumerate(BNDSZ):
        bndtab[band] = start
        start += size
    bndtab[50] = start
    masktab = [0] * 256
    for band, size in enumerate(BNDSZ):
        for bin_index in range(bndtab[band], bndtab[band] + size):
            masktab[bin_index] = band
    tables["bndtab"] = bndtab
    tables["bndsz"] = list(BNDSZ)
    tables["masktab"] = masktab

    tables["slowdec"] = list(SLOWDEC)
    tables["fastdec"] = list(FASTDEC)
    tables["slowgain"] = list(SLOWGAIN)
    tables["dbpbtab"] = list(DBPBTAB)
    tables["floortab"] = list(FLOORTAB)
    tables["fastgain"] = list(FASTGAIN)

    # Compute SPX blend factors and band reciprocals
    tables["nblend"] = [q15(math.sqrt(r / 32.0)) for r in range(32)]
    tables["sblend"] = [q15(math.sqrt(1.0 - r / 32.0)) for r in range(32)]
    tables["recip"] = [round_half_up(65536.0 / (12 * n)) if 1 <= n <= 17 else 0 for n in range(32)]

    return tables


def check_tables(tables):
    assert tables["bndtab"][50] == 253
    assert len(tables["latab"]) == 256
    assert len(tables["hth"]) == 256
    assert all(0 <= value < 32768 for value in tables["window"])
    assert tables["levels"][1 * 16 + 2] == 5592405
    assert tables["recip"][1] == 5461


def hex_word(value, width):
    digits = (width + 3) // 4
    return "%d'h%0*x" % (width, digits, value & ((1 << width) - 1))


def rom_case(lines, select, select_width, output, output_width, values, full):
    lines.append("    always @(*) begin")
    lines.append("        case (%s)" % select)
    for index, value in enumerate(values):
        if value != 0 or full:
            lines.append("            %d'd%d: %s = %s;" % (select_width, index, output, hex_word(value, output_width)))
    if not full:
        lines.append("            default: %s = %s;" % (output, hex_word(0, output_width)))
    lines.append("        endcase")
    lines.append("    end")


def rom_module(name, ports, body):
    lines = ["// Generated by scripts/gen_tables.py", "", "module %s (" % name]
    lines.append(",\n".join("    " + port for port in ports))
    lines.append(");")
    lines.append("")
    lines.extend(body)
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_roms(tables, rtl_dir):
    modules = {}

    # Simple one-output tables
    simple = [
        ("adec_rom_window", "index", 8, "value", 16, tables["window"]),
        ("adec_rom_latab", "index", 8, "value", 7, tables["latab"]),
        ("adec_rom_baptab", "address", 6, "bap", 4, tables["baptab"]),
        ("adec_rom_hebaptab", "address", 6, "hebap", 5, tables["hebaptab"]),
        ("adec_rom_masktab", "bin", 8, "band", 6, tables["masktab"]),
        ("adec_rom_bndtab", "band", 6, "first_bin", 8, tables["bndtab"]),
        ("adec_rom_recip", "subbands", 5, "value", 16, tables["recip"]),
    ]
    for name, select, select_width, output, output_width, values in simple:
        full = len(values) == (1 << select_width) and all(value != 0 for value in values)
        body = []
        rom_case(body, select, select_width, output, output_width, values, full)
        ports = [
            "input  wire [%d:0] %s" % (select_width - 1, select),
            "output reg  [%d:0] %s" % (output_width - 1, output),
        ]
        modules[name] = rom_module(name, ports, body)

    # Paired cosine and sine tables
    paired = [
        ("adec_rom_twiddle", 6, tables["twiddle_cos"], tables["twiddle_sin"]),
        ("adec_rom_pretwiddle_long", 7, tables["xcos1"], tables["xsin1"]),
        ("adec_rom_pretwiddle_short", 6, tables["xcos2"], tables["xsin2"]),
    ]
    for name, select_width, cosines, sines in paired:
        body = []
        rom_case(body, "index", select_width, "cosine", 16, cosines, False)
        body.append("")
        rom_case(body, "index", select_width, "sine", 16, sines, False)
        ports = [
            "input  wire [%d:0] index" % (select_width - 1),
            "output reg  [15:0] cosine",
            "output reg  [15:0] sine",
        ]
        modules[name] = rom_module(name, ports, body)

    # Blend factors
    body = []
    rom_case(body, "ratio", 5, "nblend", 16, tables["nblend"], False)
    body.append("")
    rom_case(body, "ratio", 5, "sblend", 16, tables["sblend"], False)
    ports = ["input  wire [4:0]  ratio", "output reg  [15:0] nblend", "output reg  [15:0] sblend"]
    modules["adec_rom_blend"] = rom_module("adec_rom_blend", ports, body)

    # Six-point IDCT weights as one constant bus
    body = []
    for index, value in enumerate(tables["idct"]):
        body.append("    assign weights[%d +: 16] = %s;" % (16 * index, hex_word(value, 16)))
    ports = ["output wire [18*16-1:0] weights"]
    modules["adec_rom_idct"] = rom_module("adec_rom_idct", ports, body)

    # Quantizer levels, selected by bap and code together
    body = ["    wire [6:0] select;", "", "    assign select = {bap, code};", ""]
    rom_case(body, "select", 7, "level", 24, tables["levels"], False)
    ports = ["input  wire [2:0]  bap", "input  wire [3:0]  code", "output reg  [23:0] level"]
    modules["adec_rom_levels"] = rom_module("adec_rom_levels", ports, body)

    # Hearing threshold, selected by fscod and band
    body = ["    wire [7:0] select;", "", "    assign select = {fscod, band};", ""]
    rom_case(body, "select", 8, "value", 12, tables["hth"], False)
    ports = ["input  wire [1:0]  fscod", "input  wire [5:0]  band", "output reg  [11:0] value"]
    modules["adec_rom_hth"] = rom_module("adec_rom_hth", ports, body)

    # Bit allocation parameters
    body = []
    for select, select_width, output, output_width, values in (
        ("sdcycod", 2, "sdecay", 8, tables["slowdec"]),
        ("fdcycod", 2, "fdecay", 8, tables["fastdec"]),
        ("sgaincod", 2, "sgain", 12, tables["slowgain"]),
        ("dbpbcod", 2, "dbknee", 12, tables["dbpbtab"]),
        ("floorcod", 3, "floor", 16, tables["floortab"]),
        ("fgaincod", 3, "fgain", 12, tables["fastgain"]),
    ):
        if body:
            body.append("")
        rom_case(body, select, select_width, output, output_width, values, True)
    ports = [
        "input  wire [1:0]  sdcycod",
        "input  wire [1:0]  fdcycod",
        "input  wire [1:0]  sgaincod",
        "input  wire [1:0]  dbpbcod",
        "input  wire [2:0]  floorcod",
        "input  wire [2:0]  fgaincod",
        "output reg  [7:0]  sdecay",
        "output reg  [7:0]  fdecay",
        "output reg  [11:0] sgain",
        "output reg  [11:0] dbknee",
        "output reg  [11:0] fgain",
        "output reg  [15:0] floor",
    ]
    modules["adec_rom_ba_params"] = rom_module("adec_rom_ba_params", ports, body)

    for name, text in sorted(modules.items()):
        path = os.path.join(rtl_dir, name + ".v")
        with open(path, "w") as handle:
            handle.write(text)
        print("wrote %s" % path)


def write_header(tables, path):
    order = [
        ("twiddle_cos", "int16_t"), ("twiddle_sin", "int16_t"),
        ("xcos1", "int16_t"), ("xsin1", "int16_t"),
        ("xcos2", "int16_t"), ("xsin2", "int16_t"),
        ("window", "int16_t"), ("idct", "int16_t"),
        ("levels", "int32_t"),
        ("latab", "uint8_t"), ("hth", "uint16_t"),
        ("baptab", "uint8_t"), ("hebaptab", "uint8_t"),
        ("bndtab", "uint8_t"), ("bndsz", "uint8_t"), ("masktab", "uint8_t"),
        ("slowdec", "uint8_t"), ("fastdec", "uint8_t"),
        ("slowgain", "uint16_t"), ("dbpbtab", "uint16_t"),
        ("floortab", "int16_t"), ("fastgain", "uint16_t"),
        ("nblend", "int16_t"), ("sblend", "int16_t"), ("recip", "uint16_t"),
    ]
    lines = [
        "/* Generated by scripts/gen_tables.py */",
        "",
        "#ifndef ADEC_TABLES_H",
        "#define ADEC_TABLES_H",
        "",
        "#include <stdint.h>",
        "",
        "/* hth is indexed fscod * 64 + band, levels bap * 16 + code, idct m * 6 + j */",
    ]
    for name, ctype in order:
        values = tables[name]
        lines.append("")
        lines.append("static const %s tab_%s[%d] = {" % (ctype, name, len(values)))
        for start in range(0, len(values), 12):
            chunk = ", ".join(str(value) for value in values[start:start + 12])
            lines.append("    %s," % chunk)
        lines.append("};")
    lines.append("")
    lines.append("#endif")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %s" % path)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Write model/tables.h and rtl/adec_rom_*.v")
    parser.add_argument("--root", default=root, help="repository root")
    args = parser.parse_args()

    tables = build_tables()
    check_tables(tables)
    write_header(tables, os.path.join(args.root, "model", "tables.h"))
    write_roms(tables, os.path.join(args.root, "rtl"))


if __name__ == "__main__":
    main()
