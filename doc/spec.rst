Hacksaw-DBF specification
=========================

Hacksaw-DBF deblocks the reconstructed picture of one 3840-wide tile column of an
AVS3 8K60 4:2:0 10-bit encoder, classifies every deblocked sample for enhanced SAO,
gathers per-class statistics of the coding error, and chooses each CTU's offsets
with a rate-distortion search. The chip carries two copies, one per tile column.
The block is one flat level, ``hacksaw_dbf``, in ASAP7, clocked at 1.1 GHz
(909 ps) at SS 0.63 V 100 C.

This document is the plan worked out to the bit. The reference model
(``model/hacksaw_model.py``) implements sections 2 to 8 exactly, and the testbench
checks every output word against it. Ports and registers are in the Hacksaw-DBF
interface.

.. contents::
   :local:
   :depth: 1

1. Terms
--------

Sample values are unsigned 10-bit integers (0 to 1023). ``>>`` is an arithmetic
shift right, ``clip3(a, b, v)`` is ``min(b, max(a, v))``, ``|v|`` is the absolute
value and ``sign(v)`` is -1, 0 or 1.

A *region* is 16x16 luma samples with the two 8x8 chroma blocks (Cb, Cr) under
them. A *CTU* is 64x64 luma, that is 4x4 regions. A *block* is an 8x8 luma block
with its two 4x4 chroma blocks, and carries one side-information word.

The picture is ``W`` regions wide and ``H`` regions high (register
``PICTURE_SIZE``; 1 <= W <= 240, 1 <= H <= 270). The luma plane is ``16W x 16H``
and each chroma plane ``8W x 8H``. Region ``(x, y)`` has its luma corner at
``(16x, 16y)`` and its chroma corner at ``(8x, 8y)``. CTU ``(cx, cy)`` holds the
regions with ``x >> 2 == cx`` and ``y >> 2 == cy``. There are ``CW = ceil(W/4)``
CTU columns and ``CH = ceil(H/4)`` CTU rows. The CTUs of the right column and
the bottom row can be narrower or shorter than four regions.

2. Processing order
-------------------

Regions enter in *slot order*: CTUs in raster order, and inside a CTU, down each
region column and then to the right::

    for cy in 0 .. CH-1
      for cx in 0 .. CW-1
        for x in 4cx .. min(4cx+3, W-1)
          for y in 4cy .. min(4cy+3, H-1)
            region (x, y)

We call ``q = y mod 4`` the region row inside the CTU. The left neighbour of a
region was processed one CTU column's worth of slots earlier, which is four slots
except in a CTU row of fewer region rows (the last row of an 8K picture has two).
Data kept for the left neighbour is therefore indexed by ``q``. The region above
is the previous slot when ``q > 0``; when ``q == 0`` its data comes from row
storage, written a CTU row earlier.

The first region of a picture is region (0, 0). After the last region
``(W-1, H-1)`` the next region entering is region (0, 0) of the next picture.

3. Links
--------

All four sample links carry 40-bit words of four samples. Sample ``i`` of a word
(i = 0 to 3) sits in bits ``10i+9 : 10i`` and is the leftmost first. A word
transfers in a cycle where its link's valid and ready are both high.

3.1 Reconstruction link (``rec``)
  96 words a region, in this order: luma rows 0 to 15 of the region (four words a
  row), then Cb rows 0 to 7 (two words a row), then Cr rows 0 to 7.

3.2 Side-information link (``side``)
  Four words a region, one for each of its blocks, in raster order: top-left,
  top-right, bottom-left, bottom-right. The fields are:

  ======= ========= ==============================================================
  Bits    Field     Meaning
  ======= ========= ==============================================================
  5:0     qp        quantization parameter of the block, 0 to 63
  6       intra     the block is intra coded
  7       coded     the block has non-zero coefficients
  15:8    motion    motion tag; two inter blocks with equal tags share motion
  31:16   (unused)  ignored by the block
  ======= ========= ==============================================================

  The side words of a region may arrive before, between or after its rec words.
  The block needs all four before it filters the region.

3.3 Output areas, and the deblocked (``dbk``) and original (``org``) links
  Region ``(x, y)`` emits one *area*: the samples that its processing makes final.
  In luma picture coordinates the area covers columns ``X0 .. X1`` and rows
  ``Y0 .. Y1``:

  - ``X0 = max(16x - 4, 0)``, ``X1 = 16W - 1`` if ``x == W-1``, else ``16x + 11``
  - ``Y0 = max(16y - 4, 0)``, ``Y1 = 16H - 1`` if ``y == H-1``, else ``16y + 11``

  and in each chroma plane:

  - ``XC0 = max(8x - 3, 0)``, ``XC1 = 8W - 1`` if ``x == W-1``, else ``8x + 4``
  - ``YC0 = max(8y - 3, 0)``, ``YC1 = 8H - 1`` if ``y == H-1``, else ``8y + 4``

  So the output grid lags the input grid by four luma rows and columns and three
  chroma rows and columns, the areas at the left and top edges are clipped, and the
  last region of each row and column also flushes the rest of the picture. Luma
  areas are 12, 16 or 20 samples wide and chroma areas 5, 8 or 11.

  The dbk link carries each area in row order: the luma rows, then the Cb rows,
  then the Cr rows. Every row starts a new word and takes ``ceil(width/4)`` words.
  Positions past the end of a row are padding and are zero. A normal area is 96
  words; the largest (the bottom-right region) is 100 + 2 x 33 = 166 words.

  The org link carries the original samples in exactly the same order and packing,
  one original for each deblocked sample. The block ignores org padding positions.

3.4 Parameter link (``par``)
  64-bit words, one CTU after another in CTU raster order (section 7.5).

4. Deblocking
-------------

Deblocking changes samples next to the edges of the 8x8 luma grid and the 8x8
chroma grid (16x16 luma). It is done by region (section 4.5), and the result is
the same as filtering every vertical edge of the picture first and every
horizontal edge afterwards, because no vertical edge reads a sample that a
horizontal edge has already changed. The boundary strengths, thresholds and
filters of this section and the classes of section 5 are the block's own
definition, not the loop filter and SAO classification of the AVS3 standard.

4.1 Which edges are filtered
  A luma vertical edge lies at every column ``X`` that is a multiple of 8 with
  ``0 < X < 16W``, and a horizontal edge at every row ``Y`` multiple of 8 with
  ``0 < Y < 16H``. Chroma edges lie at chroma columns and rows that are multiples
  of 8, again excluding 0. The left edge of the tile column and the top edge of the
  picture are never filtered: the left neighbour is in the other copy. Nothing is
  filtered when ``CONTROL.deblock_enable`` is 0.

  An edge is graded in *segments*: eight luma lines between two blocks, or four
  chroma lines between the chroma parts of two blocks. Each line across an edge is
  filtered on its own.

4.2 Boundary strength
  For the blocks P (left or above) and Q (right or below) of a segment::

    BS = 2  if P.intra or Q.intra
    BS = 1  else if P.coded or Q.coded or P.motion != Q.motion
    BS = 0  otherwise

  A chroma line at chroma row ``r`` (vertical edge) or chroma column ``c``
  (horizontal edge) takes the BS of the luma blocks that cover luma row ``2r`` or
  luma column ``2c``.

4.3 Thresholds
  ``qp_avg = (P.qp + Q.qp + 1) >> 1``. For luma
  ``alpha = 4 * ALPHA[clip3(0, 63, qp_avg + alpha_offset)]`` and
  ``beta = 4 * BETA[clip3(0, 63, qp_avg + beta_offset)]``. For chroma, ``qp_avg``
  is replaced by ``qpc = clip3(0, 63, qp_avg + chroma_qp_offset)`` in both
  formulas. The offsets are signed 5-bit fields of ``DEBLOCK_OFFSETS``.

  ``ALPHA[0..63]``::

     0   0   0   0   0   0   0   0   0   0   0   0   0   0   0   0
     4   4   5   6   6   7   8   9  10  11  13  14  16  18  20  23
    25  29  32  36  40  45  51  57  64  72  81  91 102 114 128 144
   161 181 203 228 255 255 255 255 255 255 255 255 255 255 255 255

  ``BETA[i] = 0`` for ``i < 16``, else ``2 + ((i - 16) >> 1)`` (2 to 25).

4.4 Line filters
  All outputs of a line are computed from the line's values before the line is
  filtered. Results stay within 0 to 1023 without clipping.

  *Luma* reads three samples on each side, ``p2 p1 p0 | q0 q1 q2``, and changes up
  to three on each side. With ``d = |p0 - q0|``::

    if BS == 0 or d >= alpha: no change
    FL = (|p1 - p0| < beta) + (|p2 - p0| < beta)
    FR = (|q1 - q0| < beta) + (|q2 - q0| < beta)
    FS = FL + FR                                   (0 to 4)

    strong, if BS == 2 and FS == 4 and d < (alpha >> 2) + 2:
      p0' = (p2 + 2p1 + 2p0 + 2q0 + q1 + 4) >> 3
      p1' = (p2 + p1 + p0 + q0 + 2) >> 2
      p2' = (5p2 + p1 + p0 + q0 + 4) >> 3
      q0' = (q2 + 2q1 + 2q0 + 2p0 + p1 + 4) >> 3
      q1' = (q2 + q1 + q0 + p0 + 2) >> 2
      q2' = (5q2 + q1 + q0 + p0 + 4) >> 3
    else normal, if FS >= 3:
      p0' = (p1 + 2p0 + q0 + 2) >> 2
      p1' = (2p1 + p0 + q0 + 2) >> 2
      q0' = (q1 + 2q0 + p0 + 2) >> 2
      q1' = (2q1 + q0 + p0 + 2) >> 2
    else weak, if FS == 2:
      p0' = (3p0 + q0 + 2) >> 2
      q0' = (3q0 + p0 + 2) >> 2
    else: no change

  *Chroma* reads two samples on each side, ``p1 p0 | q0 q1``, and changes up to
  two on each side::

    if BS == 0 or d >= alpha: no change
    A = |p1 - p0| < beta and |q1 - q0| < beta
    if BS == 2 and A:  the luma "normal" equations above (p1, p0, q0, q1 change)
    else if A:         the luma "weak" equations above (p0, q0 change)
    else: no change

  Here ``alpha`` and ``beta`` are the chroma thresholds of 4.3.

4.5 Deblocking by region
  The filter works on a window of 20x20 luma and 11x11 samples of each chroma
  component. For region ``(x, y)`` the luma window row ``R`` and column ``C``
  (0 to 19) hold picture sample ``(16x - 4 + C, 16y - 4 + R)``, and the chroma
  window ``(8x - 3 + C, 8y - 3 + R)`` (0 to 10). Window positions outside the
  picture hold don't-care values that never reach an output.

  Loading:

  - rows 4 to 19, columns 4 to 19 (chroma 3 to 10, 3 to 10): the region's rec samples;
  - rows 4 to 19, columns 0 to 3 (chroma rows 3 to 10, columns 0 to 2): the
    *strip*, which is the window columns 16 to 19 (chroma 8 to 10) of the left
    region as it left that region's processing;
  - rows 0 to 3, columns 0 to 19 (chroma rows 0 to 2, columns 0 to 10): window rows
    16 to 19 (chroma 8 to 10) of the region above as it left that region's
    processing. For ``q == 0`` and ``y > 0`` these come from the pre-filter row
    store (section 9.1);
  - then, over those, column 0 rows 1 to 3 (chroma column 0, rows 1 and 2): column
    16 (chroma 8) of the left region's window as it left that region's processing.
    The left region's horizontal edge at its row 4 changes these samples after the
    copy above them was taken, so the copy from above is stale there. They travel
    with the strip (section 9.2).

  Filtering, in this order:

  1. Vertical edges at luma window columns 4 and 12, rows 4 to 19; at chroma window
     column 3, rows 3 to 10. An edge at picture column 0 is skipped.
  2. Horizontal edges at luma window rows 4 and 12, columns 1 to 16 (1 to 19 when
     ``x == W-1``); at chroma window row 3, columns 1 to 8 (1 to 10 when
     ``x == W-1``). An edge at picture row 0 is skipped.

  After filtering, luma window rows 0 to 16 and columns 0 to 16 are final (all of
  rows and columns up to 19 in the last region row and column), and so are chroma
  rows and columns 0 to 8 (to 10). The area of section 3.3 is the window part
  ``R, C = 0 .. 15`` (chroma ``0 .. 7``), clipped and extended as that section
  says. Row 16 and column 16 (chroma 8) are the final neighbours that
  classification needs below and to the right.

  The next region down takes the window rows 16 to 19 (chroma 8 to 10) as its rows
  0 to 3 (0 to 2). The next region to the right takes columns 16 to 19 (chroma 8
  to 10), rows 4 to 19 (chroma 3 to 10), as its strip. The bottom region of each
  CTU row (the last ``q`` of the CTU row) writes rows 16 to 19 of window columns
  0 to 15 (chroma rows 8 to 10 of columns 0 to 7; all columns when ``x == W-1``)
  to the pre-filter row store, for the next CTU row.

  The side information needed for region ``(x, y)``, with block column
  ``bx = 2x`` and block row ``by = 2y``: its own four blocks; the left blocks
  ``(bx-1, by)`` and ``(bx-1, by+1)``; the blocks above ``(bx, by-1)`` and
  ``(bx+1, by-1)``; and the block above-left ``(bx-1, by-1)``, which the
  horizontal edges at window columns 1 to 3 need.

5. Classification
-----------------

Every sample of an area is classified with its eight neighbours in the deblocked
picture of the same component. A neighbour outside the picture takes the value of
the sample itself. For sample ``s`` with neighbours ``a`` and ``b`` on either side
along a direction, the direction's type bit is ``2s > a + b``. The four
directions and their bits are:

===== ============================= ================================
Bit   Direction                      Neighbours a, b
===== ============================= ================================
0     horizontal                     left, right
1     vertical                       above, below
2     diagonal 135 degrees           above-left, below-right
3     diagonal 45 degrees            above-right, below-left
===== ============================= ================================

``type`` is the 4-bit number of these bits. The band is the top of the sample:
``band = s >> 6`` for luma (16 bands) and ``s >> 8`` for chroma (4 bands).

- luma ``class = 16 * band + type`` (0 to 255)
- chroma ``class = 16 * band + type`` (0 to 63, per component)

The residual of a sample is ``org - dbk``, a signed value from -1023 to 1023.

6. Statistics
-------------

Statistics are gathered per *output CTU*: all areas emitted by the regions of one
CTU. For each component and class, ``count`` is the number of samples of that
class and ``sum`` is the sum of their residuals. Counts fit 13 bits and sums 24
bits two's complement for every CTU, including the extended areas at the right and
bottom edges (at most 68 x 68 luma samples, all of one class).

7. Offset search and parameters
-------------------------------

The search runs once per output CTU, after its last area has been accumulated.
All settings it uses are those of the picture that the CTU belongs to.

7.1 Class cost
  For a class with count ``n`` and sum ``s``, and a magnitude ``m`` from 1 to 7::

    J(m) = n * m*m - 2 * m * |s| + lambda * (m + 1)

  with ``J(0) = 0``. The chosen magnitude ``m*`` is the ``m`` in 0..7 with the
  least ``J``; on equal cost the smaller ``m`` wins. The class offset is
  ``sign(s) * m*`` (0 when ``m*`` is 0). ``lambda`` is the 16-bit ``LAMBDA``
  register. Costs are exact integers (at most 36 bits with sign, summed).

7.2 Component decision
  For component ``k`` (Y, Cb, Cr) ``best_k`` is the sum of ``J(m*)`` over its
  classes (luma 256, chroma 64 each). The component is *on* when
  ``CONTROL.sao_enable[k]`` is 1 and ``best_k < 0``. An off component has all
  offsets zero. The new set's cost is ``J_new`` = sum of ``best_k`` over the
  components that are on.

7.3 Merge left
  If ``CONTROL.merge_enable`` is 1 and ``cx > 0``, the left CTU's final set
  (on flags and offsets) is evaluated on this CTU's statistics::

    D(o) = n * o*o - 2 * o * s          (o signed, D(0) = 0)
    J_left = sum over the components on in the left set, of the sum over classes of D(o_left)

  The CTU merges left when ``J_left <= J_new``. Its final set is then the left
  CTU's set. Otherwise the final set is the new set.

7.4 Merge above and the signature
  The *signature* of a set is 64 bits. Start with ``sig = {61'b0, on_Cr, on_Cb,
  on_Y}``; then for each of the 24 offset words of section 7.5 in order (16 luma,
  4 Cb, 4 Cr, a word of zeros for an off component),
  ``sig = {sig[62:0], sig[63]} ^ word``.

  If ``CONTROL.merge_enable`` is 1, ``cy > 0``, the CTU did not merge left, and the
  signature of its final set equals the stored signature of CTU ``(cx, cy-1)``, the
  CTU merges above. Every CTU stores the signature of its final set for the CTU
  below it. A signature collision codes merge-above for a slightly different set.
  The decoder and the encoder's own SAO stage both apply the set that the coded
  flag names, so only coding efficiency is lost, in that CTU and in CTUs that
  merge from it.

  Note that a CTU whose components are all off merges left when the left set is
  all off too (both costs are 0), and otherwise merges above when the set above is
  all off (both signatures are 0).

7.5 Parameter words
  Each CTU sends a header word, then, unless it merged left or above, the offset
  words of each component that is on, luma first, then Cb, then Cr.

  ======== ================================================================
  Bits     Header field
  ======== ================================================================
  7:0      ``cx``
  15:8     ``cy``
  16       luma on
  17       Cb on
  18       Cr on
  19       merge left
  20       merge above
  23:21    zero
  39:24    picture count (section 8.3) of the CTU's picture, low 16 bits
  62:40    zero
  63       1
  ======== ================================================================

  When the CTU merged, the on bits are those of the final set. An offset word ``j``
  of a component holds classes ``16j`` to ``16j + 15``; class ``16j + i`` sits in
  bits ``4i+3 : 4i`` as a 4-bit two's complement offset (-7 to 7). Luma has 16
  words and each chroma component 4, so a CTU sends at most 25 words.

8. Configuration
----------------

8.1 Settings
  The core filters, classifies and searches each picture with one set of settings:
  ``CONTROL``, ``PICTURE_SIZE``, ``LAMBDA`` and ``DEBLOCK_OFFSETS`` as carried by
  the last transfer that the core took, at or before the picture's start (8.2).
  Every stage switches to a picture's settings when that picture's first data
  reaches it, so the last CTU of picture ``N`` is searched with picture ``N``'s
  lambda even when picture ``N+1`` has begun.

  The core decides at the picture's *start*, the cycle after its first rec word
  has been accepted and every rec word of the previous picture has been loaded.
  A transfer that is open at least four ``reg_clk`` cycles before that word is
  offered on the link is taken for the picture. Software that wants settings
  applied to a picture therefore writes them, writes ``COMMIT``, waits until
  ``COMMIT_SEQ`` shows the new transfer open and ``STATUS`` shows no commit
  waiting, and waits four more ``reg_clk`` cycles before it offers the picture.
  After a register reset alone this finishes without a picture being offered,
  because the commit withdraws the automatic transfer (8.2).

8.2 Commit
  Ordinary register writes change only the register file. A write to ``COMMIT``
  opens a *transfer* that carries the whole register file and the next sequence
  number to the core. The bank also opens *automatic* transfers by itself, after
  the register reset and when the core leaves reset (10.1). The core takes an
  open transfer at the next picture start (8.1), or at once if it has just left
  reset and has taken none yet. A transfer that opens less than four ``reg_clk``
  cycles before the picture's first rec word is offered, or after it, may be
  taken for that picture or wait for the next one.

  A commit written while a transfer opened by an earlier commit is open sets
  *commit waiting*, and a new transfer with the register file's values at that
  time opens as soon as the first one has closed. The first one closes at a
  picture start, or at once if the core has just left reset.

  A commit written while an automatic transfer is open and not yet taken
  withdraws that transfer, and the commit's transfer opens as soon as the
  withdrawal has ended, a few ``reg_clk`` cycles later. It carries the register
  file as it stands when it opens, with the next sequence number, so the
  withdrawn transfer's number is used up. Until then ``STATUS`` shows commit
  waiting and ``COMMIT_SEQ`` shows the withdrawn transfer's number. A picture in
  flight finishes with its own settings, and the commit's transfer is taken at a
  later picture start like any other. A picture that starts as the commit comes
  may take the withdrawn transfer, or take none and keep the settings that the
  core has.

  While the core is in reset no transfer opens. A commit in this time sets
  commit waiting, and the transfer that opens when the core leaves reset
  carries it.

8.3 Picture count and status
  The core counts pictures since its reset, and the count becomes 1 at the first
  picture's start (8.1). ``STATUS`` shows the count, the sequence number of the
  last transfer that the core took, and the state of the transfer.

9. Memory maps
--------------

All row-store SRAMs are fakeram_256x128 (256 words of 128 bits), single ported. A
word holds twelve samples, sample ``i`` in bits ``10i+9 : 10i``, and an 8-bit spare
field in bits 127:120.

9.1 Pre-filter row store (nine SRAMs)
  Luma row ``r`` (0 to 3: window rows 16 to 19 of the CTU row's bottom regions)
  at picture column ``X``: word ``w = 320r + X div 12``, sample ``X mod 12``; SRAM
  ``u_pre_luma_(w div 256)``, address ``w mod 256``.

  Chroma component ``k`` (0 Cb, 1 Cr), row ``r`` (0 to 2: window rows 8 to 10), at
  chroma column ``XC``: word ``w = 160(3k + r) + XC div 12``; SRAM
  ``u_pre_chroma_(w div 240)``, address ``w mod 240``.

  Spare fields carry the side information of the bottom block row for the next
  CTU row, sixteen bits a block: ``{motion[7:0], coded, intra, qp[5:0]}``. Chroma
  word column ``j = XC div 12`` covers blocks ``3j``, ``3j+1`` and ``3j+2``. Block
  ``3j + r`` has its low byte ``{coded, intra, qp}`` in the Cb word of row ``r`` and
  its high byte ``motion`` in the Cr word of row ``r``. Luma spare fields are zero.

  Words are written whole, in increasing column order, by the bottom regions of a
  CTU row. A word is written once all twelve of its samples are known (the last
  word of a row is completed with zeros at the end of the picture's width). A
  region column reads its rows before any word that it needs is overwritten,
  because the words are completed one region column late.

9.2 Strip
  The strip of region row ``q`` sits in ``u_pre_chroma_q`` at addresses 240 to 250.
  Luma: words 0 to 5 at addresses 240 to 245, word ``k`` holding window rows
  ``4 + 3k`` to ``6 + 3k`` (stopping at 19), each row's columns 16 to 19 as four
  consecutive samples (word 5 holds row 19 alone). Chroma: Cb at 246 and 247, Cr
  at 248 and 249, each word four window rows (3 to 6, then 7 to 10) of columns 8
  to 10. Word 10, at address 250, holds the samples that the next region reloads
  into its column 0 (section 4.5): luma window column 16 rows 1 to 3 as samples 0
  to 2, Cb window column 8 rows 1 and 2 as samples 3 and 4, and Cr as samples 5
  and 6. Addresses 251 to 255 are unused. Unused sample positions are zero.

  Window column 0 rows 17 to 19 (chroma 9 and 10) go stale the same way in a
  region that is not a bottom region. Nothing reads them there: the next region
  down reloads them through word 10, and a bottom region writes them to the
  pre-filter row store only after its own filtering, when they are exact.

9.3 Deblocked row store (three SRAMs)
  For the classifier, the last area row of the CTU row above (luma picture row
  ``64cy - 5``, chroma row ``32cy - 4``) is kept by picture column. Luma word ``i``
  (``X div 12``, 0 to 319): ``u_dbk_row_0`` addresses 0 to 255, then
  ``u_dbk_row_1`` addresses 0 to 63. Cb word ``j`` (0 to 159): ``u_dbk_row_1``
  address ``64 + j``. Cr word ``j``: ``u_dbk_row_2`` address ``j``. The merge
  signature of CTU column ``cx`` (0 to 59) sits in bits 63:0 of ``u_dbk_row_2``
  address ``160 + cx``. The bottom regions of each CTU row overwrite the row in
  place, written whole and in column order as in 9.1. The top region of each
  region column keeps the above-right sample that the next column needs, because
  the next column's own read would find it overwritten.

9.4 Statistics SRAMs (ten fakeregfile_128x64)
  A word holds one class: ``sum`` in bits 23:0 (two's complement), ``count`` in
  bits 36:24, zero above. Each luma lane has two banks of two SRAMs;
  ``class[7]`` selects the SRAM (``_lo``, ``_hi``) and ``class[6:0]`` is the
  address. The chroma lane has one SRAM per bank, Cb classes at addresses 0 to 63
  and Cr at 64 to 127.

10. Clocks, resets and modes
----------------------------

====== ======== ======= ======== ==================================================
Clock  Port     func    shift    Sinks
====== ======== ======= ======== ==================================================
clk    clk      909 ps  10 ns    core flops; 32 SRAM clock pins on the 22 SRAMs
reg    reg_clk  4 ns    10 ns    register bank
====== ======== ======= ======== ==================================================

The clocks are asynchronous. In ``func`` mode ``test_mode`` and ``scan_en`` are
held at 0, and in ``shift`` mode the tester holds both at 1. The shift
constraints leave both free, so that the clocks pass the clock gates and every
scan hop and the transitions of the two controls are timed at the 10 ns shift
clock.

10.1 Resets
  ``rst_n`` and ``reg_rst_n`` are active low and asynchronous. Each passes a
  two-flop reset synchronizer (``reset_sync``), bypassed in test mode, and the
  logic behind it is reset synchronously. The minimum assertion is 8 cycles of
  its own clock for ``rst_n`` and 8 cycles of ``reg_clk`` for ``reg_rst_n``: two
  for the synchronizer, one for the clock gate's latch, and the rest to clear the
  handshakes that cross to the other domain (10.3).

  The logic behind a reset is in reset from the second rising edge of its clock
  with the reset input low (the first in test mode) until two edges after the
  input rises, or in test mode until the input rises. Input ready is low after that
  edge, and words offered before it may be dropped.

  A core reset alone discards every picture in flight, empties all pipelines and
  output links (``dbk_valid`` and ``par_valid`` fall), clears the ten statistics
  SRAMs (128 cycles after the reset ends), and keeps the input links not ready
  until the sweep has ended and the core has taken a configuration transfer. A
  core reset withdraws an open transfer and keeps a waiting commit. When the core
  leaves reset the bank opens one transfer of the register file as it then
  stands, which the core takes at once. The picture count restarts at 0.

  A register reset alone returns the register file to its defaults and opens a
  transfer of them, sequence number 1. The core finishes the current picture with
  the settings it has, and takes the new transfer at the next picture start. A
  commit before then withdraws it (8.2). ``reg_ack`` stays low during the reset,
  and a request must not be raised before the reset ends.

  With both in reset, the bank opens one transfer of the defaults, sequence
  number 1, which the core takes at once.

10.2 Register port
  Four-phase: the requester raises ``reg_req`` with ``reg_write``, ``reg_addr``
  and ``reg_wdata`` held; the bank performs the access and raises ``reg_ack`` (with
  ``reg_rdata`` valid for a read); the requester drops ``reg_req``; the bank drops
  ``reg_ack``. A new request may be raised once ``reg_ack`` is low.

10.3 Crossings
  Configuration crosses from ``reg_clk`` to ``clk`` as held values with a
  four-phase request and acknowledge, each through a two-flop synchronizer
  (``bit_sync``). The held values change only while no transfer is open. Status
  crosses back the same way. The core holds its status word through its own
  reset, because the bank may still take it in the few ``reg_clk`` cycles before
  it sees the core in reset. The bank clears its copy while it sees the core in
  reset. After its reset the core sends no status until it has taken a transfer,
  because an acknowledge of a request from before the reset may still be on its
  way. The bank opens that transfer only after it has seen the core leave reset,
  when its acknowledge has fallen, and the word is zero until then, as is the
  bank's copy. Each side also sees the other's reset as a synchronized level. Each
  crossing's data path is bounded by a ``set_max_delay`` of one destination
  period.

10.4 Clock gating
  Register groups are clocked through ``clock_gate`` (ICGx*_ASAP7_75t_R, test
  enable on ``test_mode``). Every gate takes ``clk`` or ``reg_clk`` itself, so
  gates are never cascaded. A unit's activity is ANDed into the enable of each
  of its gates, and each gate's own term follows the write enable of its
  register group. Activity is the unit's input valid (itself a flop, so the
  first beat after an idle cycle is captured) ORed with a flop computed a cycle
  ahead that covers a non-empty pipeline, staged writes, the statistics sweep,
  the reset exit and any open crossing handshake. Every enable comes from
  flops, through at most a three-input AND or OR, because a gate sees the clock
  one branch ahead of the flops that compute its enable.

  Each domain's synchronized reset is ORed into every gate enable. In the front
  end (filter_control included), classify, rd_search and the FIFOs each gate ORs
  in its own kept copy of the unit's reset flop, loaded from the same
  synchronizer output in the same cycle, because one reset flop fanned out to
  every gate of a unit misses the gates' early clock by up to 232 ps.

  In a FIFO deeper than four entries each entry gate ANDs its own bit of a
  one-hot write pointer with a kept copy of the push. Each copy serves at most
  eight gates and is loaded a cycle ahead from the producer's next valid (the
  org buffer's next valid and the splitter's next mode in classify) and the
  FIFO's next ready. A valid fanned out to 64 gates misses their clock by up to
  122 ps, and a ready decoded into every entry misses setup by up to 117 ps.
  Where one flop enables many, as region_control's load_valid (about 150 work
  registers), kept copies loaded with the flop's exact next value share the
  load, each serving about 30 flops. region_control's region start is itself a
  flop, loaded a cycle ahead from the next values of the five flops behind it
  (load_valid, the two descriptor valids, next_first and take_done), because
  decoded from those flops in the cycle of use it reached the descriptor
  registers, the walker and the work slices across the core 100 ps late at SS;
  the walker and the work slices each take a kept copy of it.
  classify's chroma slice entry and stage data registers (about 140 flops)
  load on kept copies of the slice and stage valids, whose next values are
  formed from the copies themselves, so that the copies can be placed with the
  registers they load and apart from the pops and gates of the two flops.
  region_control's ``area_copy`` opens the 31 row gates of ``dbk_out``'s output
  window (20 luma, 11 chroma), whose tile copies lie across the core: each row
  gate takes its own kept copy (``window_copy``), loaded with ``area_copy``'s
  next value on its clock and reset, because one flop driving every row gate
  missed their clock by 122.7 ps at SS.
  Each kept copy is a flop in its own generate block, because synthesis merges
  equal bits of a kept vector into one flop, which would then drive every gate
  of the group (all 64 entry gates of a FIFO).

  The synchronizers, the reset synchronizers, the link input registers and each
  unit's activity flops stay ungated, as do region_control's copies of the last
  column and row, because the first settings after a reset can arrive while its
  root gate is closed. Each statistics bank has its own gate on its ``rclk`` and
  ``wclk``, enabled by the bank's current user, and each row SRAM has its own
  gate on its chip enable.

10.5 Scan
  Every flop is a scan flop (SDFHx1, whose only output is inverted, so each
  stage inverts). Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``,
  15 on ``clk`` and chain 15 on ``reg_clk``, shifted with ``scan_en`` and
  ``test_mode`` high at 100 MHz. Chains are stitched after global placement.
  The flops behind one clock gate within one 60 um tile stay together along a
  chain, so that a shift hop almost never joins two branches of the tree, and the
  groups follow each other in a serpentine through 15 vertical bands of equal
  flop count. A synchronizer's two stages are stitched together, first stage
  first, so no chain ends on a first stage.

10.6 Clock tree
  Each gate drives the flops of one register group, and its tree is built below
  it. Before the tree is built, every gate is copied once for each 60 um tile
  that its flops occupy, each copy placed at the centroid of its flops, and every
  SRAM clock pin gets its own copy of its gate beside the pin. A gate whose flops
  spread over the die would have up to eight buffer levels and about 170 ps of
  spread behind it, and leaf wire delay does not scale between the corners as
  buffer delay does, so a spread that is balanced at SS reopens at FF. Leaves
  hold at most 12 flops within 20 um. After the tree, each early leaf is
  delayed by buffers behind its gate until its arrival is as close as possible
  to the target at both SS and FF. The target is the latest flop, or the 99th percentile when the
  last percent spans more than 15 ps. The SRAM clock pins are set 25 ps ahead of
  that at FF (44 ps at SS), so that read data leaves the macro early enough for
  the flops behind it.

11. Microarchitecture
---------------------

11.1 Units and files
  One module per file in ``rtl/``. Types and constants shared between units are
  in ``rtl/hacksaw_pkg.sv``.

  ==================== ==========================================================
  Module               Function
  ==================== ==========================================================
  ``hacksaw_dbf``      top: ports, reset synchronizers, unit instances
  ``reset_sync``       two-flop reset synchronizer, bypassed in test mode
  ``bit_sync``         two-flop synchronizer (flops ``meta_q``, ``sync_q``)
  ``clock_gate``       ICG wrapper (instance ``u_icg``)
  ``sram_row``         fakeram_256x128 wrapper (instance ``u_macro``)
  ``sram_stat``        fakeregfile_128x64 wrapper (instance ``u_macro``)
  ``link_in``          rec, org and side skid buffers at the west pins
  ``reg_bank``         register port, register file, held copy (reg_clk)
  ``config_shadow``    core side of the crossings, shadow settings (clk)
  ``region_control``   slot order, picture settings, window loading, strip,
                       pre-filter rows and side information
  ``row_store``        the twelve row SRAMs and their clock gate
  ``filter_window``    the 20x20 and 2 x 11x11 window with its load, shift and
                       filter ports
  ``edge_decision``    boundary strength and thresholds for each segment
  ``filter_line``      one luma or chroma line filter (parameter ``CHROMA``)
  ``filter_control``   sequence of vertical and horizontal edge passes
  ``dbk_out``          output window, classifier rings, deblocked-row store,
                       dbk link, classifier streams, signature port
  ``classify``         org splitter and the three classifier lanes
  ``stat_accumulate``  statistics banks, read-modify-write loops, sweep
  ``rd_search``        offset search, merge, signatures, parameter words
  ``param_out``        parameter word FIFO and par link registers
  ==================== ==========================================================

  Instance names in the top: ``u_core_reset``, ``u_reg_reset``, ``u_link_in``,
  ``u_reg_bank``, ``u_config_shadow``, ``u_region_control``, ``u_row_store``,
  ``u_filter_window``, ``u_filter_control``, ``u_dbk_out``, ``u_classify``,
  ``u_stat_accumulate``, ``u_rd_search``, ``u_param_out``. SRAM wrappers:
  ``u_row_store.u_pre_luma_0`` to ``_4``, ``u_pre_chroma_0`` to ``_3``,
  ``u_dbk_row_0`` to ``_2``; ``u_stat_accumulate.u_stat_l0_b0_lo``,
  ``_l0_b0_hi``, ``_l0_b1_lo``, ``_l0_b1_hi``, ``_l1_b0_lo``, ``_l1_b0_hi``,
  ``_l1_b1_lo``, ``_l1_b1_hi``, ``_c_b0``, ``_c_b1``.

11.2 Common rules
  Internal streams use valid and ready; a beat moves when both are high, and
  valid and the payload hold until it moves. Every unit takes ``clk``, ``rst``
  (synchronous, active high, from ``u_core_reset``) and ``test_mode``. Units whose
  gates keep reset copies (10.4) also take ``rst_next``, the synchronizer output
  from which their ``rst`` is loaded. The
  settings of a picture travel as ``cfg_t`` (package) with its data.

  At the ports, an input pin reaches only a flop or one 2:1 level in front of
  the flops that it loads. ``link_in``'s pin stage writes its two entries in
  turn, and its ready counts a word in every cycle that ready was high, so
  that ready never waits for the valid pin and the link still moves a word in
  every cycle. ``par_ready`` reaches each flop of ``param_out`` through one gate
  and at most one 2:1 multiplexer.

11.3 Wrappers
  ``clock_gate (clk_in, enable, test_enable, clk_out)``: ``clk_out`` follows
  ``clk_in`` in cycles whose ``enable`` was high before the rising edge.
  ``test_enable`` is ``test_mode``.

  ``reset_sync (clk, rst_n_in, test_mode, rst)``: ``rst`` is high while
  ``rst_n_in`` was low at either of the last two rising edges; in test mode
  ``rst = !rst_n_in``.

  ``bit_sync (clk, d, q)``: ``q`` is ``d`` after two flops.

  ``sram_row (clk, test_mode, ce, we, addr[7:0], wd[127:0], rd[127:0])``: read
  data of a read with ``ce`` high appears on ``rd`` after the rising edge and is
  used by the logic in the next cycle only. ``ce`` is forced low in test mode. A
  write stores ``wd`` whole.

  ``sram_stat (rclk, wclk, test_mode, ren, raddr[6:0], rdata[63:0], wen,
  waddr[6:0], wdata[63:0])``: same rules. A read and a write of one address in the
  same cycle give undefined read data, and the logic never relies on it.

11.4 Front end: region_control, filter_window, filter_control
  ``region_control`` walks the slot order of section 2 and, for each region:

  1. at a picture boundary, asks ``config_shadow`` for the settings
     (``take_req``/``take_ack``) and keeps them for the picture;
  2. pushes a CTU descriptor to ``rd_search`` at the first region of each CTU,
     and an area descriptor to ``classify`` (``area_desc_t``);
  3. loads the window: rec words through the rec load port, the strip (words of
     section 9.2, read from ``u_pre_chroma_q``, word 5 and word 10 after the top rows), and the top rows (the
     ``shift_up`` command for ``q > 0``; rows assembled from pre-filter words for
     ``q == 0`` and ``y > 0``);
  4. collects the four side words, and passes the nine blocks of section 4.5 to
     ``filter_control`` (``side_blocks_t``);
  5. starts ``filter_control`` and waits for ``filter_done``;
  6. when ``dbk_out`` is ready, pulses ``area_copy`` with the region descriptor;
  7. stores the strip (window columns 16 to 19), and for the bottom region of a
     CTU row the pre-filter rows with their spare side-information fields;
  8. moves on. Loading of the next region overlaps steps 6 and 7 where the window
     allows it (the strip and bottom rows are read before they are overwritten).

  The input links are closed (``links_open`` low) from a core reset until the
  statistics sweep has ended and the first configuration has been taken.
  The root gate of ``region_control`` wakes on a flop registered from the rec
  link's pin stage (``rec_pin_valid`` of ``link_in``), so it opens a cycle
  before the word reaches the core stage.

  ``filter_window`` ports (every write lands one edge after its enable, because
  the window registers the index and word first, so the filter starts only
  after the strip and top write enables have been low for a cycle; reads are
  combinational from the flops):

  ======================== ==== =========================================================
  Port                     Dir  Meaning
  ======================== ==== =========================================================
  rec_we, rec_index[6:0],  in   rec word ``rec_index`` (0 to 95 in link order) of the
  rec_data[39:0]                region into rows 4..19 / cols 4..19 (chroma 3..10)
  strip_we,                in   strip word 0..10 of section 9.2 into columns 0..3
  strip_index[3:0],             (chroma 0..2); samples in row order, as in 9.2
  strip_data[119:0]
  top_we, top_plane[1:0],  in   one top row: plane 0 luma (row 0..3, 20 samples),
  top_row[1:0],                 1 Cb, 2 Cr (row 0..2, 11 samples in bits 109:0)
  top_data[199:0]
  shift_up                 in   rows 16..19 to 0..3, chroma 8..10 to 0..2, all columns
  luma[19:0][19:0][9:0]    out  the whole luma window ``[row][col]``
  cb[10:0][10:0][9:0],     out  the chroma windows
  cr[10:0][10:0][9:0]
  ======================== ==== =========================================================

  ``filter_window`` also has the private read and write ports that
  ``filter_control`` and the filter lines use; their form is internal to those
  two modules. ``filter_control`` takes ``filter_start`` (a pulse) with the
  region descriptor, ``cfg_t`` and ``side_blocks_t``, which stay stable until it
  answers with ``filter_done`` (a pulse). No load port is used in between.

11.5 dbk_out
  ``dbk_out`` copies the luma rows and columns 0 to 19 and chroma 0 to 10 of the
  window, with the region descriptor and settings, in the cycle of
  ``area_copy`` (``area_ready`` high means its output window is free). It adds
  the top ring (row -1) and left ring (column -1): the left ring is kept per
  ``q`` from the left region's area column 15; the top ring is the previous
  area's row 15 for ``q > 0``, or is read from the deblocked-row store for
  ``q == 0`` and ``y > 0``, with its column -1 sample taken from the left ring
  (it is the sample that the store has lost, section 9.3). Neighbours outside the
  picture are replaced by the sample itself (section 5) before the classifier
  streams are formed. ``dbk_out`` then

  - sends the area on the dbk link in the order of section 3.3;
  - sends the luma samples as pairs (two neighbouring samples of a row with the
    3x4 patch around them) and the chroma samples one at a time (3x3 patch),
    marking the last pair and the last chroma item of each CTU;
  - writes the bottom areas' row 15 (chroma row 7) to the deblocked-row store;
  - serves ``rd_search``'s signature reads and writes on ``u_dbk_row_2``.

  The registered luma row select is kept in three copies, one for each group of
  seven columns of the row port, because a single copy would drive 210
  multiplexer bits.
  For the same reason ``first_row``, which selects the start rows, is kept in
  15 copies, one for each seven luma columns of a row and one for each chroma
  row. The dbk link's ready only chooses between two next states worked out
  from flops, for its valid, its skid entry, the line load and the data flops.

  The output window is free again when the dbk link, both classifier streams and
  the store writes have taken all they need from it.

11.6 Back end: classify, stat_accumulate, rd_search, param_out
  ``classify`` splits org words by the area descriptors into a luma FIFO and a
  chroma FIFO (padding dropped), pairs each classifier item with its original,
  and forms class and residual for lanes 0 and 1 (the two samples of a luma pair)
  and lane 2 (chroma, address ``{comp, class[5:0]}``). The FIFOs are deep enough
  that the luma lanes never wait for the chroma originals of the same area, which
  follow the luma originals on the link. The two original FIFOs (64 and 16
  entries) write and read through one-hot pointers, so their read is an AND-OR
  of the entries rather than a binary multiplexer. Each reads through a
  two-entry ring whose write toggles belong to the storage and whose read
  toggles belong to the lane, so that no path makes a round trip between them
  in one cycle. The ring adds a cycle of latency and passes two words in three
  cycles, which is more than the lanes take.

  Each lane takes its originals from a one-word register slice placed beside
  its stage, which loads the FIFO's head whenever it is empty or being emptied.
  The stage's load then reads only the slice's valid, and the FIFO's valid
  loads the slice's valid flop alone. The slice adds a cycle of latency and
  keeps the lane's rate.

  ``stat_accumulate`` keeps two banks; after reset it sweeps all ten SRAMs to zero
  (``sweep_busy``). Each lane issues its read in cycle ``t``, adds in cycle
  ``t+1`` and writes from a register in cycle ``t+2``. An update whose
  ``{bank, class}`` matches one of the two previous updates of its lane takes that
  update's result instead of the SRAM data; the tag compares are made from
  registered tags, so that only the three-way select and the 24-bit add sit in
  the loop. At the end of a CTU (all three lanes have passed their last item) the
  lanes switch banks; a lane that reaches the next CTU's first item while the
  other bank is still being searched stalls. Three cycles after the last update
  of a closed bank entered its loop, the bank is offered to ``rd_search``, which
  reads each class once (``{count, sum}`` of the two luma lanes or of the chroma
  lane, one cycle after the request); ``stat_accumulate`` writes zero to each word
  read, one cycle later. ``search_done`` frees the bank.

  ``rd_search`` pops the CTU descriptor, evaluates ``CANDIDATES`` magnitudes a
  cycle (``ceil(7 / CANDIDATES)`` cycles a class, classes in order luma 0 to 255,
  Cb 0 to 63, Cr 0 to 63), keeps the new offsets in one of two offset files and
  the left CTU's in the other, reads the signature above, decides, and sends the
  words of section 7.5 to ``param_out``. At ``CANDIDATES`` = 4 a CTU takes 768
  cycles plus about 40, against 4096 of accumulation at the required rate.

11.7 Clock gates
  Large register groups (window rows, output window rows, FIFO entries, offset
  files, ring stores, register file) sit behind ``clock_gate`` instances whose
  enables are their registered write enables ANDed with the unit's registered
  activity and ORed with ``rst`` or a kept copy of it (10.4). Where a write enable could not be known
  a cycle ahead, the write request and its data are registered and the write
  lands one cycle later, after a check that no read of the group falls in that
  cycle. The window's strip and top writes and the register bank's accesses are
  such writes. The link input registers, the synchronizers and the reset
  synchronizers are not gated.

12. Sizes, outline and power
----------------------------

12.1 Rate
  A 3840 x 4320 tile column at 60 pictures a second is 995 million luma samples a
  second, or 3.89 million regions. At 256 cycles a region that needs 995 MHz, and
  10% for picture-level work gives the 1.1 GHz (909 ps) clock. The block takes a
  region in about 150 cycles when the links never stall and the search keeps up
  (12.2), so paced input leaves the pipeline idle for about 40% of each slot.

12.2 Search margin
  A CTU's search takes 384 x ceil(7 / ``CANDIDATES``) + 43 cycles whatever the
  CTU's size, 1,579 at ``CANDIDATES`` = 2. At the required rate the next CTU
  accumulates for 256 cycles a region, 4,096 cycles in a CTU of 4x4 regions and
  2,048 in the two-region-row CTUs of an 8K picture's last row. The rate holds
  while each CTU's search fits in the next CTU's accumulation, which at
  ``CANDIDATES`` = 2 needs a next CTU of at least seven regions, as every CTU of
  an 8K picture has. In smaller CTUs, such as those of a picture one region wide
  or of a CTU row one region high (four regions, 1,024 cycles), the search sets
  the pace at one CTU per search.

12.3 Planned size
  The plan estimates 50,000 cells. The run record "Run 01: first synthesis at
  full size" measures the design at 155,823 cells with ``CANDIDATES`` = 4 and
  145,303 with 2 (about 21,000 um2 of cells, 34,800 flops). Most of them sit in
  the filter window, the output window and rings, the org FIFOs and the offset
  files that the function needs.
  ``CANDIDATES`` is therefore 2, the end of its range nearest the plan, and the
  planned size is about 150,000 cells, under the ceiling of 1.5 x 100,000
  synthesized logic cells. The RTL as frozen synthesizes to 150,773 cells and
  41,344 um2 with its SRAMs, by Yosys's count.

12.4 Outline
  The outline is sized from the synthesis and routed area of the RTL as frozen.
  In that sizing, synthesis gives 21,229 um2 of cells and 19,663 um2 of SRAMs,
  the scan flops add about 2,700 um2, and the clock tree, its balancing buffers
  and the repairs add about 3,800 um2. A core sized from the synthesis alone at
  53% (361.58 x 225.99 um) is 59.4% full once routed, with 28,883 um2 of cells.
  The core is therefore sized from the routed area. At 53%, the 48,800 um2 of
  routed cells and SRAMs ask for 92,000 um2, and the core of 383.62 x 239.76 um
  (91,976 um2, 888 rows of 7,104 sites) keeps 1.6:1 in a 385.776 x 241.92 um
  die, with the long edges north and south. Placement fills about 49% of it.
  The synthesis of the RTL as frozen (12.3) is 1.1% larger than that of the
  sizing.

  Macros, pins and the power grid are placed by the scripts in ``flow/`` from
  the data flow: pre-filter SRAMs along the south edge in pin-facing pairs, the
  deblocked-row SRAMs continuing that row eastwards in the same pairing, the
  test pins east of them on the south edge, statistics SRAMs in two columns
  flush with the north-east corner with their loops in the channel, the search
  and parameter output west of those columns, the register bank south-east, and
  the dbk pins on the east edge below the columns.

  The SRAMs close M1 to M4, so over them only M6 runs east-west, and the
  block's traffic runs east-west along its long axis. The SRAMs therefore stand
  along the south and east edges, out of the way of that traffic. No two SRAM
  rows overlap in x, because every east-west route on M2 and M4 there would
  have to pass the band between them. No row of SRAMs stands in the north band,
  because dbk_out would spread to both sides of it and about 1,160 nets would
  cross it on M6, more than M6 can carry over an SRAM. The statistics columns stand at
  the east edge because further west they would stand across dbk_out's buses.

12.5 Power grid
  VDD and VSS run on M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at
  10.8 um and an M8/M9 mesh of 2 um straps on a 6 um pitch that carries nothing
  else. In the logic the mesh comes down through the M7 straps to the M6 straps,
  so that M6, which carries most of the east-west traffic with M4, holds no via
  stacks. Over each SRAM, M5 straps at 2.7 um cross its M4 pins and stack
  straight up to every M8 strap above it, in place of the M6 straps. The static
  IR analysis feeds each rail from bumps on a 50 um pitch in x and y, VDD and
  VSS offset by 25 um, each bump on the M9 straps under its 16 um pad, with 4 mW
  per fakeram_256x128 and 2 mW per fakeregfile_128x64 at full load.
