"""Bit-exact reference model of Hacksaw-DBF."""

from collections import Counter
from dataclasses import dataclass, replace
from typing import NamedTuple

import numpy as np

SAMPLE_MAX = 1023
MASK64 = (1 << 64) - 1

ALPHA = (
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    4, 4, 5, 6, 6, 7, 8, 9, 10, 11, 13, 14, 16, 18, 20, 23,
    25, 29, 32, 36, 40, 45, 51, 57, 64, 72, 81, 91, 102, 114, 128, 144,
    161, 181, 203, 228, 255, 255, 255, 255, 255, 255, 255, 255, 255, 255, 255, 255,
)
BETA = tuple(0 if i < 16 else 2 + ((i - 16) >> 1) for i in range(64))

LUMA, CB, CR = 0, 1, 2
CLASS_COUNT = (256, 64, 64)

# register addresses
CONTROL = 0x00
PICTURE_SIZE = 0x01
LAMBDA = 0x02
DEBLOCK_OFFSETS = 0x03
COMMIT = 0x04
STATUS = 0x05
COMMIT_SEQ = 0x06


def clip3(low, high, value):
    return min(high, max(low, value))


def sign(value):
    return (value > 0) - (value < 0)


def signed5(field):
    field &= 0x1F
    return field - 32 if field & 0x10 else field


# settings and registers

@dataclass(frozen=True)
class Config:
    deblock_enable: int = 1
    sao_enable: tuple = (1, 1, 1)
    merge_enable: int = 1
    width: int = 240
    height: int = 270
    lambda_: int = 0x40
    alpha_offset: int = 0
    beta_offset: int = 0
    chroma_qp_offset: int = 0

    def with_(self, **changes):
        return replace(self, **changes)


REGISTER_RESET = {
    CONTROL: 0x1F,
    PICTURE_SIZE: 0x010E00F0,
    LAMBDA: 0x40,
    DEBLOCK_OFFSETS: 0,
}


class RegisterFile:
    """The writable registers, as the register port leaves them."""

    def __init__(self):
        self.values = dict(REGISTER_RESET)

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CONTROL:
            self.values[CONTROL] = data & 0x1F
        elif address == PICTURE_SIZE:
            width = clip3(1, 240, data & 0xFF)
            height = clip3(1, 270, (data >> 16) & 0x1FF)
            self.values[PICTURE_SIZE] = (height << 16) | width
        elif address == LAMBDA:
            self.values[LAMBDA] = data & 0xFFFF
        elif address == DEBLOCK_OFFSETS:
            self.values[DEBLOCK_OFFSETS] = data & 0x001F1F1F

    def config(self):
        control = self.values[CONTROL]
        size = self.values[PICTURE_SIZE]
        offsets = self.values[DEBLOCK_OFFSETS]
        return Config(
            deblock_enable=control & 1,
            sao_enable=((control >> 1) & 1, (control >> 2) & 1, (control >> 3) & 1),
            merge_enable=(control >> 4) & 1,
            width=size & 0xFF,
            height=(size >> 16) & 0x1FF,
            lambda_=self.values[LAMBDA],
            alpha_offset=signed5(offsets),
            beta_offset=signed5(offsets >> 8),
            chroma_qp_offset=signed5(offsets >> 16),
        )


def config_registers(cfg):
    """Register values that select cfg, as (address, data) pairs."""
    control = (cfg.deblock_enable | (cfg.sao_enable[0] << 1) | (cfg.sao_enable[1] << 2)
               | (cfg.sao_enable[2] << 3) | (cfg.merge_enable << 4))
    offsets = ((cfg.alpha_offset & 0x1F) | ((cfg.beta_offset & 0x1F) << 8)
               | ((cfg.chroma_qp_offset & 0x1F) << 16))
    return [
        (CONTROL, control),
        (PICTURE_SIZE, (cfg.height << 16) | cfg.width),
        (LAMBDA, cfg.lambda_),
        (DEBLOCK_OFFSETS, offsets),
    ]


# side information

class Block(NamedTuple):
    qp: int
    intra: int
    coded: int
    motion: int


def decode_side(word):
    word = int(word)
    return Block(word & 0x3F, (word >> 6) & 1, (word >> 7) & 1, (word >> 8) & 0xFF)


def encode_side(block, unused=0):
    return ((block.qp & 0x3F) | (block.intra << 6) | (block.coded << 7)
            | ((block.motion & 0xFF) << 8) | ((unused & 0xFFFF) << 16))


def decode_side_map(side):
    rows, cols = side.shape
    return [[decode_side(side[r, c]) for c in range(cols)] for r in range(rows)]


# edge decision

def boundary_strength(p_block, q_block):
    if p_block.intra or q_block.intra:
        return 2
    if p_block.coded or q_block.coded or p_block.motion != q_block.motion:
        return 1
    return 0


def thresholds(p_qp, q_qp, cfg, chroma=False):
    """(alpha, beta) of a segment between blocks of QP p_qp and q_qp."""
    qp = (p_qp + q_qp + 1) >> 1
    if chroma:
        qp = clip3(0, 63, qp + cfg.chroma_qp_offset)
    alpha = 4 * ALPHA[clip3(0, 63, qp + cfg.alpha_offset)]
    beta = 4 * BETA[clip3(0, 63, qp + cfg.beta_offset)]
    return alpha, beta


def segment_parameters(p_block, q_block, cfg, chroma=False):
    """(bs, alpha, beta) of one segment."""
    alpha, beta = thresholds(p_block.qp, q_block.qp, cfg, chroma)
    return boundary_strength(p_block, q_block), alpha, beta


# line filters
#
# p and q list the samples outwards from the edge: p = (p0, p1, p2) and
# q = (q0, q1, q2) for luma, (p0, p1) and (q0, q1) for chroma.

LUMA_BRANCHES = ("bs0", "step", "strong", "normal", "weak", "none")
CHROMA_BRANCHES = ("bs0", "step", "normal", "weak", "none")


def luma_branch(p, q, bs, alpha, beta):
    p0, p1, p2 = p
    q0, q1, q2 = q
    d = abs(p0 - q0)
    if bs == 0:
        return "bs0"
    if d >= alpha:
        return "step"
    fl = (abs(p1 - p0) < beta) + (abs(p2 - p0) < beta)
    fr = (abs(q1 - q0) < beta) + (abs(q2 - q0) < beta)
    fs = fl + fr
    if bs == 2 and fs == 4 and d < (alpha >> 2) + 2:
        return "strong"
    if fs >= 3:
        return "normal"
    if fs == 2:
        return "weak"
    return "none"


def _normal(p0, p1, q0, q1):
    return (((p1 + 2 * p0 + q0 + 2) >> 2, (2 * p1 + p0 + q0 + 2) >> 2),
            ((q1 + 2 * q0 + p0 + 2) >> 2, (2 * q1 + q0 + p0 + 2) >> 2))


def _weak(p0, q0):
    return (3 * p0 + q0 + 2) >> 2, (3 * q0 + p0 + 2) >> 2


def luma_line(p, q, bs, alpha, beta):
    """New (p, q) of one luma line across an edge."""
    p0, p1, p2 = p
    q0, q1, q2 = q
    branch = luma_branch(p, q, bs, alpha, beta)
    if branch == "strong":
        new_p = ((p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3,
                 (p2 + p1 + p0 + q0 + 2) >> 2,
                 (5 * p2 + p1 + p0 + q0 + 4) >> 3)
        new_q = ((q2 + 2 * q1 + 2 * q0 + 2 * p0 + p1 + 4) >> 3,
                 (q2 + q1 + q0 + p0 + 2) >> 2,
                 (5 * q2 + q1 + q0 + p0 + 4) >> 3)
    elif branch == "normal":
        (np0, np1), (nq0, nq1) = _normal(p0, p1, q0, q1)
        new_p = (np0, np1, p2)
        new_q = (nq0, nq1, q2)
    elif branch == "weak":
        np0, nq0 = _weak(p0, q0)
        new_p = (np0, p1, p2)
        new_q = (nq0, q1, q2)
    else:
        new_p = (p0, p1, p2)
        new_q = (q0, q1, q2)
    return new_p, new_q


def chroma_branch(p, q, bs, alpha, beta):
    p0, p1 = p
    q0, q1 = q
    if bs == 0:
        return "bs0"
    if abs(p0 - q0) >= alpha:
        return "step"
    smooth = abs(p1 - p0) < beta and abs(q1 - q0) < beta
    if bs == 2 and smooth:
        return "normal"
    if smooth:
        return "weak"
    return "none"


def chroma_line(p, q, bs, alpha, beta):
    """New (p, q) of one chroma line across an edge."""
    p0, p1 = p
    q0, q1 = q
    branch = chroma_branch(p, q, bs, alpha, beta)
    if branch == "normal":
        (np0, np1), (nq0, nq1) = _normal(p0, p1, q0, q1)
        return (np0, np1), (nq0, nq1)
    if branch == "weak":
        np0, nq0 = _weak(p0, q0)
        return (np0, p1), (nq0, q1)
    return (p0, p1), (q0, q1)


# one edge of a plane
#
# The plane may be a whole picture or a filter window; origin gives the
# picture position of its [0, 0] (luma or chroma units), and block_at maps a
# luma picture position (column, row) to the Block that covers it.

def filter_edge(plane, origin, vertical, edge, lines, block_at, cfg, chroma, branches=None):
    """Filter the lines of one edge at plane column (vertical) or row `edge`."""
    left, top = origin
    taps = 2 if chroma else 3
    scale = 2 if chroma else 1
    parameters = {}
    for line in lines:
        if vertical:
            p_cells = [(line, edge - 1 - i) for i in range(taps)]
            q_cells = [(line, edge + i) for i in range(taps)]
            p_luma = (scale * (left + edge) - 1, scale * (top + line))
            q_luma = (scale * (left + edge), scale * (top + line))
        else:
            p_cells = [(edge - 1 - i, line) for i in range(taps)]
            q_cells = [(edge + i, line) for i in range(taps)]
            p_luma = (scale * (left + line), scale * (top + edge) - 1)
            q_luma = (scale * (left + line), scale * (top + edge))
        p_block = block_at(*p_luma)
        q_block = block_at(*q_luma)
        key = (p_block, q_block)
        if key not in parameters:
            parameters[key] = segment_parameters(p_block, q_block, cfg, chroma)
        bs, alpha, beta = parameters[key]
        p = tuple(int(plane[cell]) for cell in p_cells)
        q = tuple(int(plane[cell]) for cell in q_cells)
        if chroma:
            branch = chroma_branch(p, q, bs, alpha, beta)
            new_p, new_q = chroma_line(p, q, bs, alpha, beta)
        else:
            branch = luma_branch(p, q, bs, alpha, beta)
            new_p, new_q = luma_line(p, q, bs, alpha, beta)
        if branches is not None:
            branches[("chroma" if chroma else "luma", branch, bs)] += 1
        for cell, value in zip(p_cells + q_cells, new_p + new_q):
            assert 0 <= value <= SAMPLE_MAX
            plane[cell] = value


# picture-wide deblocking

def picture_block_lookup(blocks):
    def block_at(column, row):
        return blocks[row >> 3][column >> 3]
    return block_at


def deblock_picture(rec_planes, side, cfg, branches=None):
    """Deblocked planes: all vertical edges of the picture, then all horizontal."""
    planes = [np.array(plane, dtype=np.int64) for plane in rec_planes]
    if not cfg.deblock_enable:
        return planes
    blocks = decode_side_map(side)
    block_at = picture_block_lookup(blocks)
    for vertical in (True, False):
        for component, plane in enumerate(planes):
            chroma = component != LUMA
            grid = 8
            rows, cols = plane.shape
            extent = cols if vertical else rows
            lines = range(rows if vertical else cols)
            for edge in range(grid, extent, grid):
                filter_edge(plane, (0, 0), vertical, edge, lines, block_at, cfg, chroma, branches)
    return planes


# slot order and areas

def slot_order(width, height):
    """Regions (x, y) in the order they enter."""
    for cy in range((height + 3) // 4):
        for cx in range((width + 3) // 4):
            for x in range(4 * cx, min(4 * cx + 4, width)):
                for y in range(4 * cy, min(4 * cy + 4, height)):
                    yield x, y


def area_bounds(x, y, width, height):
    """((X0, X1, Y0, Y1), (XC0, XC1, YC0, YC1)) of the area of region (x, y)."""
    luma = (max(16 * x - 4, 0),
            16 * width - 1 if x == width - 1 else 16 * x + 11,
            max(16 * y - 4, 0),
            16 * height - 1 if y == height - 1 else 16 * y + 11)
    chroma = (max(8 * x - 3, 0),
              8 * width - 1 if x == width - 1 else 8 * x + 4,
              max(8 * y - 3, 0),
              8 * height - 1 if y == height - 1 else 8 * y + 4)
    return luma, chroma


def pack_word(samples):
    word = 0
    for i, sample in enumerate(samples):
        word |= (int(sample) & 0x3FF) << (10 * i)
    return word


def unpack_word(word, count=4):
    return [(word >> (10 * i)) & 0x3FF for i in range(count)]


def row_words(samples, padding=None):
    """Link words of one row; padding positions take values from `padding`."""
    words = []
    for start in range(0, len(samples), 4):
        chunk = [int(s) for s in samples[start:start + 4]]
        while len(chunk) < 4:
            chunk.append(next(padding) if padding is not None else 0)
        words.append(pack_word(chunk))
    return words


def dbk_words(planes, x, y, width, height, padding=None):
    """Words of the area of region (x, y) in dbk (and org) link order."""
    (x0, x1, y0, y1), (xc0, xc1, yc0, yc1) = area_bounds(x, y, width, height)
    words = []
    for row in range(y0, y1 + 1):
        words += row_words(planes[LUMA][row, x0:x1 + 1], padding)
    for component in (CB, CR):
        for row in range(yc0, yc1 + 1):
            words += row_words(planes[component][row, xc0:xc1 + 1], padding)
    return words


def rec_words(planes, x, y):
    """The 96 rec link words of region (x, y)."""
    words = []
    for row in range(16 * y, 16 * y + 16):
        words += row_words(planes[LUMA][row, 16 * x:16 * x + 16])
    for component in (CB, CR):
        for row in range(8 * y, 8 * y + 8):
            words += row_words(planes[component][row, 8 * x:8 * x + 8])
    return words


def side_words(side, x, y):
    """The four side words of region (x, y), in raster order of its blocks."""
    return [int(side[2 * y + dy, 2 * x + dx]) for dy in (0, 1) for dx in (0, 1)]


# classification

DIRECTIONS = (
    ((0, -1), (0, 1)),      # horizontal: left, right
    ((-1, 0), (1, 0)),      # vertical: above, below
    ((-1, -1), (1, 1)),     # 135 degrees: above-left, below-right
    ((-1, 1), (1, -1)),     # 45 degrees: above-right, below-left
)


def classify_sample(patch, chroma=False):
    """Class of patch[1][1] from its 3x3 patch [row][column] (neighbours already
    replaced by the sample where they lie outside the picture)."""
    s = int(patch[1][1])
    edge_type = 0
    for bit, ((ra, ca), (rb, cb)) in enumerate(DIRECTIONS):
        if 2 * s > int(patch[1 + ra][1 + ca]) + int(patch[1 + rb][1 + cb]):
            edge_type |= 1 << bit
    band = s >> (8 if chroma else 6)
    return 16 * band + edge_type


def sample_patch(plane, row, column):
    """3x3 patch around a sample, outside neighbours replaced by the sample."""
    rows, cols = plane.shape
    s = int(plane[row, column])
    return [[int(plane[r, c]) if 0 <= r < rows and 0 <= c < cols else s
             for c in (column - 1, column, column + 1)]
            for r in (row - 1, row, row + 1)]


def classify_plane(plane, chroma=False):
    """Class of every sample of a deblocked plane."""
    plane = np.asarray(plane, dtype=np.int64)
    rows, cols = plane.shape
    padded = np.pad(plane, 1)
    inside = np.pad(np.ones_like(plane, dtype=bool), 1)
    edge_type = np.zeros_like(plane)
    for bit, ((ra, ca), (rb, cb)) in enumerate(DIRECTIONS):
        a = padded[1 + ra:1 + ra + rows, 1 + ca:1 + ca + cols]
        b = padded[1 + rb:1 + rb + rows, 1 + cb:1 + cb + cols]
        a = np.where(inside[1 + ra:1 + ra + rows, 1 + ca:1 + ca + cols], a, plane)
        b = np.where(inside[1 + rb:1 + rb + rows, 1 + cb:1 + cb + cols], b, plane)
        edge_type |= (2 * plane > a + b).astype(np.int64) << bit
    band = plane >> (8 if chroma else 6)
    return 16 * band + edge_type


# statistics

def ctu_bounds(cx, cy, width, height):
    """Luma and chroma bounds of the output CTU (cx, cy), as area_bounds."""
    first_x, first_y = 4 * cx, 4 * cy
    last_x, last_y = min(4 * cx + 3, width - 1), min(4 * cy + 3, height - 1)
    (x0, _, y0, _), (xc0, _, yc0, _) = area_bounds(first_x, first_y, width, height)
    (_, x1, _, y1), (_, xc1, _, yc1) = area_bounds(last_x, last_y, width, height)
    return (x0, x1, y0, y1), (xc0, xc1, yc0, yc1)


def ctu_statistics(dbk_planes, org_planes, cx, cy, width, height, classes=None):
    """[(count, sum)] of each component, numpy arrays of 256, 64 and 64 classes."""
    bounds = ctu_bounds(cx, cy, width, height)
    stats = []
    for component in (LUMA, CB, CR):
        x0, x1, y0, y1 = bounds[0 if component == LUMA else 1]
        if classes is None:
            class_map = classify_plane(dbk_planes[component], component != LUMA)
        else:
            class_map = classes[component]
        window = (slice(y0, y1 + 1), slice(x0, x1 + 1))
        labels = class_map[window].ravel()
        residual = (np.asarray(org_planes[component], dtype=np.int64)[window]
                    - np.asarray(dbk_planes[component], dtype=np.int64)[window]).ravel()
        size = CLASS_COUNT[component]
        count = np.bincount(labels, minlength=size).astype(np.int64)
        total = np.zeros(size, dtype=np.int64)
        np.add.at(total, labels, residual)
        assert count.max() < (1 << 13)
        assert -(1 << 23) <= total.min() and total.max() < (1 << 23)
        stats.append((count, total))
    return stats


# offset search

def class_cost(count, total, lambda_, magnitude):
    if magnitude == 0:
        return 0
    return (count * magnitude * magnitude - 2 * magnitude * abs(total)
            + lambda_ * (magnitude + 1))


def class_decision(count, total, lambda_):
    """(offset, cost) of one class: the least J(m), smaller m on a tie."""
    best_magnitude, best_cost = 0, 0
    for magnitude in range(1, 8):
        cost = class_cost(count, total, lambda_, magnitude)
        if cost < best_cost:
            best_magnitude, best_cost = magnitude, cost
    return sign(total) * best_magnitude, best_cost


def distortion(count, total, offset):
    return count * offset * offset - 2 * offset * total


class OffsetSet(NamedTuple):
    on: tuple        # (luma, Cb, Cr)
    offsets: tuple   # three tuples of 256, 64 and 64 signed offsets


def offset_words(offsets):
    """The 64-bit words of one component's offsets, 16 classes a word."""
    words = []
    for j in range(len(offsets) // 16):
        word = 0
        for i in range(16):
            word |= (offsets[16 * j + i] & 0xF) << (4 * i)
        words.append(word)
    return words


def signature(offset_set):
    sig = offset_set.on[0] | (offset_set.on[1] << 1) | (offset_set.on[2] << 2)
    for component in (LUMA, CB, CR):
        words = offset_words(offset_set.offsets[component])
        if not offset_set.on[component]:
            words = [0] * len(words)
        for word in words:
            sig = (((sig << 1) | (sig >> 63)) & MASK64) ^ word
    return sig


def header_word(cx, cy, on, merge_left, merge_above, pic_count):
    return (cx | (cy << 8) | (on[0] << 16) | (on[1] << 17) | (on[2] << 18)
            | (merge_left << 19) | (merge_above << 20)
            | ((pic_count & 0xFFFF) << 24) | (1 << 63))


def search_ctu_detail(stats, cfg, left_set, sig_above, cx, cy, pic_count):
    """The search of section 7 with its intermediate results, as a dict."""
    on = []
    offsets = []
    best = []
    for component in (LUMA, CB, CR):
        count, total = stats[component]
        decisions = [class_decision(int(n), int(s), cfg.lambda_) for n, s in zip(count, total)]
        best_cost = sum(cost for _, cost in decisions)
        enabled = int(bool(cfg.sao_enable[component]) and best_cost < 0)
        on.append(enabled)
        best.append(best_cost)
        offsets.append(tuple(offset for offset, _ in decisions) if enabled
                       else (0,) * CLASS_COUNT[component])
    new_set = OffsetSet(tuple(on), tuple(offsets))
    j_new = sum(best[k] for k in range(3) if on[k])

    merge_left = 0
    j_left = None
    if cfg.merge_enable and cx > 0 and left_set is not None:
        j_left = 0
        for component in (LUMA, CB, CR):
            if left_set.on[component]:
                count, total = stats[component]
                j_left += sum(distortion(int(n), int(s), o) for n, s, o
                              in zip(count, total, left_set.offsets[component]))
        merge_left = int(j_left <= j_new)
    final_set = left_set if merge_left else new_set
    final_signature = signature(final_set)

    merge_above = int(bool(cfg.merge_enable) and cy > 0 and not merge_left
                      and final_signature == sig_above)

    words = [header_word(cx, cy, final_set.on, merge_left, merge_above, pic_count)]
    if not (merge_left or merge_above):
        for component in (LUMA, CB, CR):
            if final_set.on[component]:
                words += offset_words(final_set.offsets[component])
    return {
        "words": words, "final_set": final_set, "signature": final_signature,
        "new_set": new_set, "best": best, "j_new": j_new, "j_left": j_left,
        "merge_left": merge_left, "merge_above": merge_above,
    }


def search_ctu(stats, cfg, left_set, sig_above, cx, cy, pic_count):
    """(parameter words, final set, signature) of one output CTU."""
    result = search_ctu_detail(stats, cfg, left_set, sig_above, cx, cy, pic_count)
    return result["words"], result["final_set"], result["signature"]


def decode_header(word):
    return {
        "cx": word & 0xFF, "cy": (word >> 8) & 0xFF,
        "on": ((word >> 16) & 1, (word >> 17) & 1, (word >> 18) & 1),
        "merge_left": (word >> 19) & 1, "merge_above": (word >> 20) & 1,
        "pic_count": (word >> 24) & 0xFFFF, "marker": word >> 63,
    }


# whole pictures
#
# A picture is a list of three planes [Y, Cb, Cr] indexed [row, column], and
# its side information an array of raw side words indexed [block row, block
# column].

@dataclass
class PictureResult:
    dbk_planes: list
    rec_words: list
    side_words: list
    org_words: list
    dbk_words: list
    par_words: list
    ctus: list           # search_ctu_detail of each CTU in raster order
    branches: Counter


def process_picture(cfg, rec, org, side, pic_count, org_padding=None):
    """Every link word of one picture. org_padding, an iterator, fills the
    org padding positions that the block ignores."""
    width, height = cfg.width, cfg.height
    assert rec[LUMA].shape == (16 * height, 16 * width)
    assert side.shape == (2 * height, 2 * width)
    branches = Counter()
    dbk = deblock_picture(rec, side, cfg, branches)
    classes = [classify_plane(dbk[k], k != LUMA) for k in (LUMA, CB, CR)]

    rec_stream, side_stream, org_stream, dbk_stream = [], [], [], []
    for x, y in slot_order(width, height):
        rec_stream += rec_words(rec, x, y)
        side_stream += side_words(side, x, y)
        dbk_stream += dbk_words(dbk, x, y, width, height)
        org_stream += dbk_words(org, x, y, width, height, org_padding)

    par_stream = []
    ctus = []
    signatures_above = {}
    for cy in range((height + 3) // 4):
        left_set = None
        for cx in range((width + 3) // 4):
            stats = ctu_statistics(dbk, org, cx, cy, width, height, classes)
            result = search_ctu_detail(stats, cfg, left_set, signatures_above.get(cx),
                                       cx, cy, pic_count)
            par_stream += result["words"]
            left_set = result["final_set"]
            signatures_above[cx] = result["signature"]
            result["stats"] = stats
            ctus.append(result)
    return PictureResult(dbk, rec_stream, side_stream, org_stream, dbk_stream,
                         par_stream, ctus, branches)


def run_pictures(pictures, first_count=1):
    """dbk and par words of a list of (cfg, rec, org, side), the first picture
    after a core reset counted as first_count."""
    dbk, par = [], []
    for index, (cfg, rec, org, side) in enumerate(pictures):
        result = process_picture(cfg, rec, org, side, first_count + index)
        dbk += result.dbk_words
        par += result.par_words
    return dbk, par


# region-by-region schedule (section 4.5), kept as a self-check

LUMA_WINDOW, CHROMA_WINDOW = 20, 11


# offsets of side_blocks_t's fields: cur[0..3], left[0..1], above[0..1], above_left
SIDE_BLOCK_ORDER = ((0, 0), (1, 0), (0, 1), (1, 1), (-1, 0), (-1, 1), (0, -1), (1, -1), (-1, -1))


def region_blocks(blocks, x, y):
    """The nine blocks that region (x, y) may use, keyed by block offset from
    its top-left block; blocks outside the picture are left out."""
    bx, by = 2 * x, 2 * y
    nine = {}
    for dx, dy in SIDE_BLOCK_ORDER:
        if 0 <= by + dy < len(blocks) and 0 <= bx + dx < len(blocks[0]):
            nine[(dx, dy)] = blocks[by + dy][bx + dx]
    return nine


def filter_region(windows, nine, x, y, cfg, branches=None):
    """Filter one region's windows in place: [luma 20x20, Cb 11x11, Cr 11x11]."""
    if not cfg.deblock_enable:
        return windows
    width, height = cfg.width, cfg.height
    bx, by = 2 * x, 2 * y

    def block_at(column, row):
        if not (0 <= column < 16 * width and 0 <= row < 16 * height):
            return None
        return nine[((column >> 3) - bx, (row >> 3) - by)]

    last_column = x == width - 1
    for vertical in (True, False):
        for component, window in enumerate(windows):
            chroma = component != LUMA
            if chroma:
                origin = (8 * x - 3, 8 * y - 3)
                edges = (3,)
                lines = range(3, 11) if vertical else range(1, 11 if last_column else 9)
            else:
                origin = (16 * x - 4, 16 * y - 4)
                edges = (4, 12)
                lines = range(4, 20) if vertical else range(1, 20 if last_column else 17)
            for edge in edges:
                if (origin[0] if vertical else origin[1]) + edge == 0:
                    continue
                # lines outside the picture hold don't-care samples
                inside = [line for line in lines
                          if (origin[1] if vertical else origin[0]) + line >= 0]
                filter_edge(window, origin, vertical, edge, inside, block_at, cfg,
                            chroma, branches)
    return windows


def deblock_by_regions(rec_planes, side, cfg, carry_corner=True, check_final=True,
                       rng=None):
    """Deblock by the window schedule of section 4.5 and assemble the areas.

    With carry_corner, window column 0 rows 1 to 3 (chroma rows 1 and 2) are
    reloaded from the left region's column 16 (chroma 8) after the top rows,
    because the left region's horizontal edge at window row 4 has changed them
    and the copy that arrives from above predates that change."""
    width, height = cfg.width, cfg.height
    rng = rng or np.random.default_rng(0)
    reference = deblock_picture(rec_planes, side, cfg) if check_final else None
    blocks = decode_side_map(side)
    out = [np.full(plane.shape, -1, dtype=np.int64) for plane in rec_planes]
    sizes = (LUMA_WINDOW, CHROMA_WINDOW, CHROMA_WINDOW)
    reach = (4, 3, 3)                   # window rows and columns before the region
    top_rows = (4, 3, 3)
    store = [np.full((top_rows[k], plane.shape[1]), -1, dtype=np.int64)
             for k, plane in enumerate(rec_planes)]
    strips = {}
    previous = None
    last_q = {}
    for y in range(height):
        last_q[y] = min(4 * (y // 4) + 3, height - 1) - 4 * (y // 4)

    for x, y in slot_order(width, height):
        q = y % 4
        windows = []
        for k in (LUMA, CB, CR):
            size, lead = sizes[k], reach[k]
            unit = 16 if k == LUMA else 8
            plane = rec_planes[k]
            window = rng.integers(0, SAMPLE_MAX + 1, (size, size)).astype(np.int64)

            # rec samples
            window[lead:, lead:] = plane[unit * y:unit * y + unit, unit * x:unit * x + unit]

            # strip from the left region
            if x > 0:
                window[lead:, :lead] = strips[q][k][0]

            # top rows from the region above or the pre-filter row store
            if y > 0:
                if q > 0:
                    window[:lead, :] = previous[k][size - lead:, :]
                else:
                    left = unit * x - lead
                    for column in range(size):
                        if 0 <= left + column < plane.shape[1]:
                            window[:lead, column] = store[k][:, left + column]

            if carry_corner and x > 0 and y > 0:
                window[1:lead, 0] = strips[q][k][1]
            windows.append(window)

        filter_region(windows, region_blocks(blocks, x, y), x, y, cfg)

        for k in (LUMA, CB, CR):
            size, lead = sizes[k], reach[k]
            unit = 16 if k == LUMA else 8
            window = windows[k]
            left, top = unit * x - lead, unit * y - lead
            rows, cols = rec_planes[k].shape

            # window part that must be final now
            if check_final:
                last_row = size - 1 if y == height - 1 else unit
                last_col = size - 1 if x == width - 1 else unit
                for r in range(last_row + 1):
                    for c in range(last_col + 1):
                        if 0 <= top + r < rows and 0 <= left + c < cols:
                            assert window[r, c] == reference[k][top + r, left + c], (
                                f"region ({x}, {y}) plane {k} window ({r}, {c}) not final")

            # area
            (x0, x1, y0, y1) = area_bounds(x, y, width, height)[0 if k == LUMA else 1]
            part = out[k][y0:y1 + 1, x0:x1 + 1]
            assert (part == -1).all(), "areas overlap"
            part[...] = window[y0 - top:y1 - top + 1, x0 - left:x1 - left + 1]

            # strip for the right neighbour, and the pre-filter rows
            strips.setdefault(q, [None, None, None])[k] = (
                window[lead:, size - lead:].copy(), window[1:lead, unit].copy())
            if q == last_q[y]:
                end = size if x == width - 1 else unit
                for column in range(end):
                    if 0 <= left + column < cols:
                        store[k][:, left + column] = window[size - lead:, column]
        previous = windows

    for plane in out:
        assert (plane >= 0).all(), "areas leave a gap"
    return out
