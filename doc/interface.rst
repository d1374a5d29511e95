Hacksaw-DBF interface
=====================

This document gives what is seen at the ports and registers of ``hacksaw_dbf``.
Sample formats, orders and the algorithms behind the outputs are in the
specification (Hacksaw-DBF specification), which this document cites by section.

Ports
-----

=============== ===== ====== ========= =============================================
Port            Dir   Width  Clock     Function
=============== ===== ====== ========= =============================================
clk             in    1                core clock, 909 ps
rst_n           in    1      async     core reset, active low
rec_valid       in    1      clk       reconstruction word valid
rec_data        in    40     clk       four reconstructed samples (spec 3.1)
rec_ready       out   1      clk       block accepts a rec word
org_valid       in    1      clk       original word valid
org_data        in    40     clk       four original samples (spec 3.3)
org_ready       out   1      clk       block accepts an org word
side_valid      in    1      clk       side-information word valid
side_data       in    32     clk       one block's side information (spec 3.2)
side_ready      out   1      clk       block accepts a side word
dbk_valid       out   1      clk       deblocked word valid
dbk_data        out   40     clk       four deblocked samples (spec 3.3)
dbk_ready       in    1      clk       receiver accepts a dbk word
par_valid       out   1      clk       parameter word valid
par_data        out   64     clk       parameter word (spec 7.5)
par_ready       in    1      clk       receiver accepts a parameter word
reg_clk         in    1                register clock, 4 ns
reg_rst_n       in    1      async     register reset, active low
reg_req         in    1      reg_clk   register request
reg_write       in    1      reg_clk   1 write, 0 read
reg_addr        in    8      reg_clk   register address
reg_wdata       in    32     reg_clk   write data
reg_ack         out   1      reg_clk   request acknowledged
reg_rdata       out   32     reg_clk   read data, valid with reg_ack
test_mode       in    1                0 in functional mode
scan_en         in    1                scan shift enable
scan_in         in    16               scan chain inputs
scan_out        out   16               scan chain outputs
=============== ===== ====== ========= =============================================

Links
-----

A word moves in a cycle where valid and ready are both high. A sender holds
valid and the word until it moves; the block does the same on dbk and par, and
raises valid without waiting for ready. The block may hold ready low for any
number of cycles, and it holds rec, org and side ready low while the core is in
reset and until it has swept its statistics and taken its first configuration
(spec 10.1). The three input links are independent: each may run ahead of the
others by any amount, and the block throttles each with its ready.

Registers
---------

Addresses are word addresses on ``reg_addr``. Unlisted addresses read as zero and
ignore writes.

======= ================= ====== ============================================== =========
Address Name              Access Fields                                         Reset
======= ================= ====== ============================================== =========
0x00    CONTROL           rw     [0] deblock_enable, [1] sao_enable luma,       0x1F
                                 [2] sao_enable Cb, [3] sao_enable Cr,
                                 [4] merge_enable
0x01    PICTURE_SIZE      rw     [7:0] width in regions, [24:16] height in      0x010E00F0
                                 regions; a write clamps width to 1..240 and
                                 height to 1..270
0x02    LAMBDA            rw     [15:0] lambda                                  0x40
0x03    DEBLOCK_OFFSETS   rw     [4:0] alpha_offset, [12:8] beta_offset,        0
                                 [20:16] chroma_qp_offset, each two's
                                 complement
0x04    COMMIT            w      any write commits the register file (spec 8.2) n/a
0x05    STATUS            r      [15:0] picture count, [23:16] sequence number  0
                                 of the last transfer the core took, [24]
                                 transfer open, [25] commit waiting, [26] core
                                 in reset
0x06    COMMIT_SEQ        r      [7:0] sequence number of the last transfer     0
                                 opened
======= ================= ====== ============================================== =========

Unused bits read as zero. COMMIT reads as zero. Writes to STATUS and COMMIT_SEQ
are ignored. A transfer carries CONTROL, PICTURE_SIZE, LAMBDA, DEBLOCK_OFFSETS
and the transfer's sequence number. The sequence number counts transfers opened
since the register reset, including the automatic ones after a reset and those
later withdrawn, and wraps at 256. STATUS[24] is 1 from the cycle a transfer
opens until it has closed or its withdrawal has ended.

STATUS follows the core with a bounded delay. The core advances the picture
count, and takes the sequence number of an open transfer, when a picture starts
(specification, sections 8.1 and 8.3). That is at least five clk cycles before the
picture's fifth rec word is accepted. A STATUS read whose reg_req is first
sampled high more than two clk cycles plus two reg_clk cycles after the change
returns the new values. Software should allow one more reg_clk cycle for
synchronizer resolution (14 ns in all at the specified clocks), and longer
during the first 20 reg_clk cycles after either reset input rises, while the
core sends its status again. During a core reset STATUS[23:0] reads zero, from at
most one reg_clk cycle after STATUS[26] rises. A read as the core reset begins
shows the last word that the core sent, or zero, never a mix, because the core
holds its word through its own reset.

Outcomes where requests meet
----------------------------

- A register write and a commit are never simultaneous, because the port takes
  one request at a time. A write after a commit changes the register file but
  not a transfer that is already open. It goes with the commit's transfer if
  that transfer has not opened yet (commit waiting).
- A transfer that is open at least four reg_clk cycles before a picture's first
  rec word is offered is taken at that picture's start (spec 8.1). A transfer
  that opens later, even after the picture's first rec word is offered, may be
  taken for it or wait for the next picture.
- A commit while a transfer opened by an earlier commit is open sets *commit
  waiting*, and one transfer with the file's values at the time it opens follows
  the first. Further commits while waiting add nothing.
- A commit while an automatic transfer (spec 8.2) is open and not yet taken
  withdraws it. The commit's transfer, with the file's values when it opens and
  the next sequence number, opens a few reg_clk cycles later, so the withdrawn
  transfer's number is used up. Until then STATUS shows commit waiting and
  COMMIT_SEQ the withdrawn transfer's number. A picture that starts as the commit
  comes takes either the withdrawn transfer or none, and a picture in flight
  finishes with its own settings.
- A core reset withdraws an open transfer and keeps a waiting commit. STATUS[24]
  can stay 1 for a few reg_clk cycles until the withdrawal has ended. While the
  core is in reset no transfer opens, and a commit sets commit waiting (STATUS
  reads 0x06000000 once the withdrawal has ended). When the core leaves reset the
  bank opens one transfer of the register file as it then stands, which the core
  takes at once.
- The statistics of a class hit by consecutive samples, by both luma lanes in the
  same cycle, or across a CTU boundary are exact (spec 6); no hit is lost.
- The order in which the rec, side and org words of one region arrive relative to
  each other is free.
- STATUS read in the same cycle as a status update from the core shows either
  the old or the new value, never a mix, because status crosses as held values.
