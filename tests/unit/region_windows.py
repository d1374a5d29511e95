#!/usr/bin/env python3
"""Region windows of the reference model for front_filter_tb (written to the build folder).

For each picture the model's region schedule is run with its filter wrapped, so that
the window of every region is recorded before and after filtering. Samples outside
the picture are marked with 0x400, because the window holds don't-care values there.
"""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import hacksaw_model as model  # noqa: E402
import make_cases  # noqa: E402

PICTURES = [
    # width, height, deblock_enable, alpha, beta, chroma offsets
    (5, 6, 1, 0, 0, 0),
    (1, 3, 1, 3, -2, 1),
    (2, 1, 1, 0, 0, 0),
    (4, 5, 1, -4, 5, -3),
    (7, 2, 1, 6, 6, 2),
    (3, 3, 0, 0, 0, 0),
    (9, 9, 1, 2, -1, 0),
]


def window_lines(windows, x, y, width, height):
    lines = []
    for component, window in enumerate(windows):
        unit, lead = (16, 4) if component == model.LUMA else (8, 3)
        size = window.shape[0]
        for r in range(size):
            for c in range(size):
                px, py = unit * x - lead + c, unit * y - lead + r
                inside = 0 <= px < unit * width and 0 <= py < unit * height
                lines.append(f"{int(window[r, c]):03x}" if inside else "400")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="folder for the vectors")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    noise = make_cases.Noise(2027)
    recorded = []
    original_filter = model.filter_region

    def recording_filter(windows, nine, x, y, cfg, branches=None):
        before = [window.copy() for window in windows]
        result = original_filter(windows, nine, x, y, cfg, branches)
        recorded.append((x, y, before, [window.copy() for window in windows]))
        return result

    model.filter_region = recording_filter

    pics, rec, side, win = [], [], [], []
    regions = 0
    for width, height, deblock, alpha, beta, chroma in PICTURES:
        cfg = model.Config(deblock_enable=deblock, width=width, height=height,
                           alpha_offset=alpha, beta_offset=beta, chroma_qp_offset=chroma)
        planes, _ = make_cases.natural_picture(noise, width, height)
        side_map = make_cases.natural_side(noise, width, height, unused=True)
        recorded.clear()
        model.deblock_by_regions(planes, side_map, cfg)
        pics.append(f"{width:x} {height:x} {deblock:x} {alpha & 31:x} {beta & 31:x} "
                    f"{chroma & 31:x} {regions:x} 0")
        order = list(model.slot_order(width, height))
        assert [(x, y) for x, y, _, _ in recorded] == order
        for x, y, before, after in recorded:
            rec.extend(f"{word:010x}" for word in model.rec_words(planes, x, y))
            side.extend(f"{word:08x}" for word in model.side_words(side_map, x, y))
            win.extend(window_lines(before, x, y, width, height))
            win.extend(window_lines(after, x, y, width, height))
        regions += len(order)

    files = {
        "front_len.hex": [f"{len(PICTURES):x} {regions:x}"],
        "front_pics.hex": pics,
        "front_rec.hex": rec,
        "front_side.hex": side,
        "front_win.hex": win,
    }
    for name, lines in files.items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"{len(PICTURES)} pictures, {regions} regions written to {args.out}")


if __name__ == "__main__":
    main()
