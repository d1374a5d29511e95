# Reference model against values worked by hand from the specification
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import hacksaw_model as model  # noqa: E402

CFG = model.Config()


def block(qp=40, intra=0, coded=0, motion=0):
    return model.Block(qp, intra, coded, motion)


# edge decision

def test_boundary_strength():
    assert model.boundary_strength(block(intra=1), block()) == 2
    assert model.boundary_strength(block(), block(intra=1, coded=1)) == 2
    assert model.boundary_strength(block(), block(coded=1)) == 1
    assert model.boundary_strength(block(motion=3), block(motion=4)) == 1
    assert model.boundary_strength(block(qp=10), block(qp=50)) == 0


def test_thresholds():
    # qp_avg (30 + 35 + 1) >> 1 = 33; ALPHA[35] = 36, BETA[30] = 2 + 7
    cfg = CFG.with_(alpha_offset=2, beta_offset=-3, chroma_qp_offset=-5)
    assert model.thresholds(30, 35, cfg) == (144, 36)
    # chroma: qpc 28, ALPHA[30] = 20, BETA[25] = 2 + 4
    assert model.thresholds(30, 35, cfg, chroma=True) == (80, 24)
    assert model.thresholds(63, 63, CFG.with_(alpha_offset=5)) == (1020, 100)
    assert model.thresholds(10, 10, CFG.with_(alpha_offset=-16)) == (0, 0)
    assert model.thresholds(40, 40, CFG) == (256, 56)


def test_side_word():
    word = 0xBEEF_0000 | (7 << 8) | (1 << 7) | 45
    assert model.decode_side(word) == block(qp=45, intra=0, coded=1, motion=7)
    assert model.encode_side(block(qp=45, coded=1, motion=7)) == word & 0xFFFF


# line filters, alpha 256 and beta 56 (qp 40)

LINE = ((104, 102, 100), (120, 121, 122))


def test_luma_strong():
    assert model.luma_branch(*LINE, 2, 256, 56) == "strong"
    assert model.luma_line(*LINE, 2, 256, 56) == ((109, 107, 103), (114, 117, 119))


def test_luma_normal():
    assert model.luma_line(*LINE, 1, 256, 56) == ((108, 107, 100), (116, 117, 122))
    # BS 2 but d = 70 is not below (256 >> 2) + 2
    step = ((100, 100, 100), (170, 170, 170))
    assert model.luma_branch(*step, 2, 256, 56) == "normal"
    assert model.luma_line(*step, 2, 256, 56) == ((118, 118, 100), (153, 153, 170))


def test_luma_weak_none_and_skips():
    rough = ((100, 100, 100), (120, 180, 200))
    assert model.luma_branch(*rough, 2, 256, 56) == "weak"
    assert model.luma_line(*rough, 2, 256, 56) == ((105, 100, 100), (115, 180, 200))
    rougher = ((100, 100, 200), (120, 180, 200))
    assert model.luma_branch(*rougher, 2, 256, 56) == "none"
    assert model.luma_line(*rougher, 2, 256, 56) == rougher
    jump = ((100, 100, 100), (400, 400, 400))
    assert model.luma_branch(*jump, 2, 256, 56) == "step"
    assert model.luma_line(*jump, 2, 256, 56) == jump
    assert model.luma_line(*LINE, 0, 256, 56) == LINE


def test_chroma_lines():
    line = ((100, 104), (120, 118))
    assert model.chroma_line(*line, 2, 256, 56) == ((106, 107), (115, 114))
    assert model.chroma_line(*line, 1, 256, 56) == ((105, 104), (115, 118))
    assert model.chroma_branch(*line, 1, 20, 56) == "step"
    rough = ((100, 200), (120, 118))
    assert model.chroma_line(*rough, 2, 256, 56) == rough
    assert model.chroma_branch(*line, 0, 256, 56) == "bs0"


def test_deblock_small_picture():
    # two regions, a step of 20 at luma column 16, every block intra at qp 40
    luma = np.full((16, 32), 100, dtype=np.int64)
    luma[:, 16:] = 120
    chroma = np.full((8, 16), 512, dtype=np.int64)
    side = np.full((2, 4), model.encode_side(block(intra=1)), dtype=np.int64)
    cfg = CFG.with_(width=2, height=1)
    out = model.deblock_picture([luma, chroma, chroma], side, cfg)
    expected = luma.copy()
    expected[:, 13:19] = [103, 105, 108, 113, 115, 118]
    assert (out[0] == expected).all()
    assert (out[1] == chroma).all() and (out[2] == chroma).all()
    off = model.deblock_picture([luma, chroma, chroma], side, cfg.with_(deblock_enable=0))
    assert (off[0] == luma).all()


# areas and links

def test_area_bounds_and_words():
    assert model.area_bounds(0, 0, 3, 2) == ((0, 11, 0, 11), (0, 4, 0, 4))
    assert model.area_bounds(1, 0, 3, 2) == ((12, 27, 0, 11), (5, 12, 0, 4))
    assert model.area_bounds(2, 1, 3, 2) == ((28, 47, 12, 31), (13, 23, 5, 15))
    assert model.area_bounds(0, 0, 1, 1) == ((0, 15, 0, 15), (0, 7, 0, 7))
    planes = [np.zeros((32, 48), dtype=np.int64), np.zeros((16, 24), dtype=np.int64),
              np.zeros((16, 24), dtype=np.int64)]
    assert len(model.dbk_words(planes, 2, 1, 3, 2)) == 166
    assert len(model.dbk_words(planes, 1, 0, 3, 2)) == 12 * 4 + 2 * 5 * 2
    assert model.pack_word([1, 2, 3, 4]) == 0x100300801
    assert model.unpack_word(0x100300801) == [1, 2, 3, 4]
    assert model.row_words([1, 2, 3, 4, 5]) == [0x100300801, 5]


def test_slot_order():
    slots = list(model.slot_order(5, 6))
    assert slots[:6] == [(0, 0), (0, 1), (0, 2), (0, 3), (1, 0), (1, 1)]
    assert slots[16:22] == [(4, 0), (4, 1), (4, 2), (4, 3), (0, 4), (0, 5)]
    assert slots[22] == (1, 4)
    assert len(slots) == 30


# classification

PATCH = [[500, 520, 480],
         [490, 510, 530],
         [505, 515, 495]]


def test_classify_sample():
    # horizontal 1020 > 1020 no, vertical no, 135 yes, 45 yes: type 12
    assert model.classify_sample(PATCH) == 16 * 7 + 12
    assert model.classify_sample(PATCH, chroma=True) == 16 * 1 + 12


def test_classify_picture_border():
    plane = np.array([[10, 20], [30, 5]])
    # outside neighbours take 10; only 2 * 10 > 10 + 5 holds
    assert model.classify_plane(plane)[0, 0] == 4
    assert model.classify_sample(model.sample_patch(plane, 0, 0)) == 4
    full = np.array(PATCH)
    assert model.classify_plane(full)[1, 1] == 16 * 7 + 12


def test_statistics():
    size = 16
    dbk = [np.full((size, size), 512, dtype=np.int64),
           np.full((8, 8), 300, dtype=np.int64), np.full((8, 8), 300, dtype=np.int64)]
    org = [plane + 3 for plane in dbk]
    org[0][0, 0] = 500
    stats = model.ctu_statistics(dbk, org, 0, 0, 1, 1)
    count, total = stats[0]
    assert count[16 * 8] == 256 and count.sum() == 256
    assert total[16 * 8] == 255 * 3 - 12
    assert stats[1][0][16] == 64 and stats[1][1][16] == 192


# search

def tiny_stats(luma=(), cb=(), cr=()):
    stats = []
    for size, entries in zip((256, 64, 64), (luma, cb, cr)):
        count = np.zeros(size, dtype=np.int64)
        total = np.zeros(size, dtype=np.int64)
        for label, n, s in entries:
            count[label], total[label] = n, s
        stats.append((count, total))
    return stats


def test_class_decision():
    # J(m) = 4 m^2 - 40 m + 10 (m + 1): -16, -34, -44, -46, -40
    assert model.class_decision(4, 20, 10) == (4, -46)
    # J(1) = J(2) = -4: the smaller magnitude wins
    assert model.class_decision(2, -3, 0) == (-1, -4)
    assert model.class_decision(0, 0, 0) == (0, 0)
    assert model.class_decision(1, 100, 0) == (7, 49 - 1400)


SIGNATURE = (1 << 37) | (1 << 24)


def test_search_tiny():
    cfg = CFG.with_(lambda_=10)
    stats = tiny_stats(luma=[(3, 4, 20)], cb=[(0, 2, -3)])
    words, final, sig = model.search_ctu(stats, cfg, None, None, 1, 2, 5)
    assert words[0] == 0x8000000005010201
    assert model.decode_header(words[0])["on"] == (1, 0, 0)
    assert words[1] == 0x4000 and words[2:] == [0] * 15
    assert final.on == (1, 0, 0)
    # 1, rotated and xored with 0x4000, then rotated 23 times
    assert sig == SIGNATURE

    left = model.OffsetSet((1, 0, 0), (tuple(3 if c == 3 else 0 for c in range(256)),
                                       (0,) * 64, (0,) * 64))
    # J_left = 4 * 9 - 2 * 3 * 20 = -84 <= -46
    words, final, _ = model.search_ctu(stats, cfg.with_(merge_enable=1), left, None, 1, 2, 5)
    assert words == [0x8000000005090201] and final is left
    words, _, _ = model.search_ctu(stats, cfg.with_(merge_enable=0), left, None, 1, 2, 5)
    assert len(words) == 17
    wrong_sign = left._replace(offsets=(tuple(-3 if c == 3 else 0 for c in range(256)),
                                        (0,) * 64, (0,) * 64))
    words, _, _ = model.search_ctu(stats, cfg, wrong_sign, None, 1, 2, 5)
    assert len(words) == 17

    words, _, _ = model.search_ctu(stats, cfg, None, SIGNATURE, 0, 2, 5)
    assert words == [0x8000000005110200]
    words, _, _ = model.search_ctu(stats, cfg.with_(sao_enable=(0, 1, 1)), None, 0, 0, 2, 5)
    # every component off: the set's signature is zero, so it merges above
    assert words == [0x8000000005100200]


def test_registers():
    registers = model.RegisterFile()
    assert registers.config() == model.Config()
    registers.write(model.PICTURE_SIZE, 0xFE00FF06)
    registers.write(model.DEBLOCK_OFFSETS, 0xFFFEE2FC)
    registers.write(model.CONTROL, 0xFFFFFFEA)
    registers.write(0x10, 0xFFFFFFFF)
    cfg = registers.config()
    assert (cfg.width, cfg.height) == (6, 1)
    assert (cfg.alpha_offset, cfg.beta_offset, cfg.chroma_qp_offset) == (-4, 2, -2)
    assert (cfg.deblock_enable, cfg.sao_enable, cfg.merge_enable) == (0, (1, 0, 1), 0)
    registers.write(model.PICTURE_SIZE, 0x01FF00FF)
    assert (registers.config().width, registers.config().height) == (240, 270)


# region schedule against the picture-wide order

def random_picture(seed, width, height):
    rng = np.random.default_rng(seed)
    planes = []
    for unit, spread in ((16, 40), (8, 20), (8, 20)):
        shape = (unit * height, unit * width)
        steps = np.kron(rng.integers(-spread, spread + 1, (shape[0] // 4, shape[1] // 4)),
                        np.ones((4, 4), dtype=np.int64))
        texture = rng.integers(-6, 7, shape) * rng.integers(0, 3, shape)
        planes.append(np.clip(512 + steps + texture, 0, 1023))
    side = np.zeros((2 * height, 2 * width), dtype=np.int64)
    for r in range(2 * height):
        for c in range(2 * width):
            side[r, c] = model.encode_side(model.Block(
                int(rng.integers(24, 52)), int(rng.random() < 0.3),
                int(rng.random() < 0.3), int(rng.integers(0, 2))))
    return planes, side


@pytest.mark.parametrize("seed, width, height", [(1, 5, 6), (2, 9, 5), (3, 1, 3), (4, 2, 1)])
def test_region_schedule_matches_picture_order(seed, width, height):
    planes, side = random_picture(seed, width, height)
    cfg = CFG.with_(width=width, height=height, alpha_offset=seed % 3)
    reference = model.deblock_picture(planes, side, cfg)
    regions = model.deblock_by_regions(planes, side, cfg)
    for expected, got in zip(reference, regions):
        assert (expected == got).all()


def test_region_schedule_without_corner_differs():
    # the left region's horizontal edge changes window column 16, rows 1 to 3,
    # and the copy that the next region takes from above predates it
    planes, side = random_picture(5, 5, 6)
    cfg = CFG.with_(width=5, height=6)
    reference = model.deblock_picture(planes, side, cfg)
    literal = model.deblock_by_regions(planes, side, cfg, carry_corner=False, check_final=False)
    rows, cols = np.nonzero(reference[0] != literal[0])
    assert len(rows) > 0
    assert set(cols % 16) == {12} and set(rows % 16) <= {13, 14, 15}


# committed cases

def test_cases_match_model(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "make_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    committed = ROOT / "tests" / "cases"
    for folder in sorted(tmp_path.iterdir()):
        for path in sorted(folder.iterdir()):
            assert path.read_text() == (committed / folder.name / path.name).read_text(), path


def test_case_layout():
    for folder in sorted((ROOT / "tests" / "cases").glob("*/len.hex")):
        folder = folder.parent

        def tokens(name):
            text = (folder / name).read_text().splitlines()
            return [int(t, 16) for line in text if not line.startswith("//") for t in line.split()]
        sizes = tokens("len.hex")
        assert len(sizes) == 8
        for index, name in enumerate(("rec", "side", "org", "dbk", "par")):
            assert len(tokens(f"{name}.hex")) == sizes[index + 1]
        assert len(tokens("reg.hex")) == 2 * sizes[6]
        table = np.array(tokens("pics.hex")).reshape(sizes[0], 8)
        assert (table[:, 0] % 96 == 0).all() and table[0, 6] >= 4


# a wrong model must fail the checks above

def test_mutated_filter_is_caught(monkeypatch):
    def mutated(p, q, bs, alpha, beta):
        new_p, new_q = original(p, q, bs, alpha, beta)
        if model.luma_branch(p, q, bs, alpha, beta) == "strong":
            new_p = (new_p[0], new_p[1], (4 * p[2] + p[1] + p[0] + q[0] + 4) >> 3)
        return new_p, new_q

    original = model.luma_line
    monkeypatch.setattr(model, "luma_line", mutated)
    with pytest.raises(AssertionError):
        test_luma_strong()
    with pytest.raises(AssertionError):
        test_deblock_small_picture()


def test_mutated_search_is_caught(monkeypatch):
    def ties_to_larger(count, total, lambda_):
        best_magnitude, best_cost = 0, 0
        for magnitude in range(1, 8):
            cost = model.class_cost(count, total, lambda_, magnitude)
            if cost <= best_cost:
                best_magnitude, best_cost = magnitude, cost
        return model.sign(total) * best_magnitude, best_cost

    monkeypatch.setattr(model, "class_decision", ties_to_larger)
    with pytest.raises(AssertionError):
        test_class_decision()
