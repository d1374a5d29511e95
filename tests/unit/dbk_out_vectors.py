#!/usr/bin/env python3
"""Vectors for the dbk_out unit bench: windows at area_copy and the expected outputs.

Each case is a list of pictures of random deblocked samples. The window of a region holds
the picture where the specification makes it final and random values elsewhere, so a
sample that dbk_out must not use shows up as a mismatch.

    python3 tests/unit/dbk_out_vectors.py build/dbkout/cases
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import hacksaw_model as model  # noqa: E402

LUMA, CB, CR = 0, 1, 2

# (width, height) of the pictures of each case, in regions
CASES = {
    # height 2 mod 4 and width not a multiple of 4, degenerate pictures, a one-row
    # last CTU row, exact CTUs, and the corner sample of every region column
    "mixed": [(5, 6), (1, 1), (2, 1), (1, 3), (4, 8), (9, 5), (3, 7), (6, 2)],
    # the widest picture: luma words past 255 in u_dbk_row_1, and every signature column
    "wide": [(240, 5)],
}

REGION_FIELDS = (
    ("x", 8), ("y", 9), ("q", 2), ("cx", 8), ("cy", 8),
    ("first_col", 1), ("first_row", 1), ("last_col", 1), ("last_row", 1),
    ("ctu_top", 1), ("ctu_bottom", 1), ("ctu_first", 1), ("ctu_last", 1),
    ("pic_first", 1), ("pic_last", 1),
)


def region_word(x, y, width, height):
    cx, cy = x >> 2, y >> 2
    bottom = min(4 * cy + 3, height - 1)
    right = min(4 * cx + 3, width - 1)
    fields = {
        "x": x, "y": y, "q": y % 4, "cx": cx, "cy": cy,
        "first_col": x == 0, "first_row": y == 0,
        "last_col": x == width - 1, "last_row": y == height - 1,
        "ctu_top": y % 4 == 0, "ctu_bottom": y == bottom,
        "ctu_first": x == 4 * cx and y == 4 * cy,
        "ctu_last": x == right and y == bottom,
        "pic_first": x == 0 and y == 0,
        "pic_last": x == width - 1 and y == height - 1,
    }
    word = 0
    for name, bits in REGION_FIELDS:
        word = (word << bits) | int(fields[name])
    return word, fields


def window_of(plane, x, y, width, height, size, lead, unit, rng):
    """Window after filtering: final samples from the picture, the rest random."""
    window = rng.integers(0, 1024, (size, size))
    last_row = size - 1 if y == height - 1 else unit
    last_col = size - 1 if x == width - 1 else unit
    top, left = unit * y - lead, unit * x - lead
    rows, cols = plane.shape
    for r in range(last_row + 1):
        for c in range(last_col + 1):
            if 0 <= top + r < rows and 0 <= left + c < cols:
                window[r, c] = plane[top + r, left + c]
    return window


def patch_item(plane, row, col, rows_span, cols_span):
    """Patch samples [i][j] at (row - 1 + i, col - 1 + j) and outside flags."""
    rows, cols = plane.shape
    samples, outside = 0, 0
    bit = 0
    for i in range(rows_span):
        for j in range(cols_span):
            r, c = row - 1 + i, col - 1 + j
            if 0 <= r < rows and 0 <= c < cols:
                samples |= int(plane[r, c]) << (10 * bit)
            else:
                outside |= 1 << bit
            bit += 1
    return samples, outside


def store_words(row_samples, first, last):
    """Twelve-sample words first..last of one stored row, zeros past the width."""
    words = []
    for index in range(first, last + 1):
        word = 0
        for i in range(12):
            column = 12 * index + i
            if column < len(row_samples):
                word |= int(row_samples[column]) << (10 * i)
        words.append((index, word))
    return words


def area_writes(planes, x, y, width, height):
    """(sram, address, data) written by the bottom area of region (x, y)."""
    (x0, x1, _, y1), (xc0, xc1, _, yc1) = model.area_bounds(x, y, width, height)
    writes = []
    last = x == width - 1
    luma_row = planes[LUMA][y1]
    first = x0 // 12
    final = (16 * width + 11) // 12 - 1 if last else (x1 + 1) // 12 - 1
    for index, word in store_words(luma_row, first, final):
        writes.append((index >> 8, index & 0xFF, word))
    first = xc0 // 12
    final = (8 * width + 11) // 12 - 1 if last else (xc1 + 1) // 12 - 1
    for index, word in store_words(planes[CB][yc1], first, final):
        writes.append((1, 64 + index, word))
    for index, word in store_words(planes[CR][yc1], first, final):
        writes.append((2, index, word))
    return sorted(writes)


def make_case(name, pictures, seed):
    rng = np.random.default_rng(seed)
    regions, windows, dbk, luma_items, chroma_items, writes = [], [], [], [], [], []
    for width, height in pictures:
        planes = [rng.integers(0, 1024, (16 * height, 16 * width)),
                  rng.integers(0, 1024, (8 * height, 8 * width)),
                  rng.integers(0, 1024, (8 * height, 8 * width))]
        for x, y in model.slot_order(width, height):
            area = len(regions)
            word, fields = region_word(x, y, width, height)
            regions.append(word)
            for k, (size, lead, unit) in enumerate(((20, 4, 16), (11, 3, 8), (11, 3, 8))):
                window = window_of(planes[k], x, y, width, height, size, lead, unit, rng)
                windows += [int(v) for v in window.flatten()]
            dbk += model.dbk_words(planes, x, y, width, height)

            (x0, x1, y0, y1), (xc0, xc1, yc0, yc1) = model.area_bounds(x, y, width, height)
            for row in range(y0, y1 + 1):
                for col in range(x0, x1 + 1, 2):
                    samples, outside = patch_item(planes[LUMA], row, col, 3, 4)
                    last = fields["ctu_last"] and row == y1 and col == x1 - 1
                    luma_items.append((int(last) << 132) | (outside << 120) | samples)
            for comp in (CB, CR):
                for row in range(yc0, yc1 + 1):
                    for col in range(xc0, xc1 + 1):
                        samples, outside = patch_item(planes[comp], row, col, 3, 3)
                        last = fields["ctu_last"] and comp == CR and row == yc1 and col == xc1
                        chroma_items.append((int(last) << 100) | ((comp - 1) << 99)
                                            | (outside << 90) | samples)

            if fields["ctu_bottom"] and not fields["last_row"]:
                for sram, address, data in area_writes(planes, x, y, width, height):
                    writes.append((area << 138) | (sram << 136) | (address << 128) | data)

            # the model's own packing of the area must agree with the patches above
            assert len(model.dbk_words(planes, x, y, width, height)) == (
                (y1 - y0 + 1) * ((x1 - x0 + 4) // 4)
                + 2 * (yc1 - yc0 + 1) * ((xc1 - xc0 + 4) // 4))

    folder = os.path.join(sys.argv[1], name)
    os.makedirs(folder, exist_ok=True)

    def write(file, values, digits):
        with open(os.path.join(folder, file), "w") as handle:
            handle.write("// generated by tests/unit/dbk_out_vectors.py\n")
            for value in values:
                handle.write(f"{value:0{digits}x}\n")

    write("len.hex", [len(regions), len(dbk), len(luma_items), len(chroma_items),
                      len(writes), 0, 0, 0], 8)
    write("region.hex", regions, 12)
    write("window.hex", windows, 3)
    write("dbk.hex", dbk, 10)
    write("lp.hex", luma_items, 34)
    write("cp.hex", chroma_items, 26)
    write("wr.hex", writes, 39)
    print(f"{name}: {len(regions)} areas, {len(dbk)} dbk words, {len(luma_items)} pairs, "
          f"{len(chroma_items)} chroma items, {len(writes)} store writes")


def main():
    for seed, (name, pictures) in enumerate(CASES.items()):
        make_case(name, pictures, seed + 1)


if __name__ == "__main__":
    main()
