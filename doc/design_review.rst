Hacksaw-DBF design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix that the specification now carries, and the bench run or
flow run that covers it. Bench runs are named by their plusargs
(``test=...``); the specification is cited by section.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Region (5, 4) grades its top edge in slot 980, but the side information of
       the blocks above arrived in slot 23 and was not kept anywhere.
     - serious
     - The bottom block row's side information travels in the spare fields of the
       chroma pre-filter words (spec 9.1), sixteen bits a block.
     - ``test=edges`` (CTU-row edges with intra, coded and QP changes above)
   * - R2
     - A root gate on the statistics unit stops the idle bank's clocks during the
       search, so reads are stale and clears are lost.
     - serious
     - Each bank has its own gate on ``rclk`` and ``wclk``, enabled by its
       current user; the row-store gate counts signature requests (spec 10.4).
     - ``test=workload`` (paced, lanes idle in every slot), ``test=regs``
   * - R3
     - A late write is taken at a CTU boundary in mid-picture, so one picture is
       filtered with two settings.
     - serious
     - Settings are taken only at a picture's first region and travel with the
       picture (spec 8.1); status reports the picture count.
     - ``test=regs`` (writes and a commit in mid-picture)
   * - R4
     - Reset never reaches flops behind a closed gate; a ready flop that powers
       up at 1 takes a word during reset.
     - serious
     - The synchronized reset is ORed into every gate enable; synchronizers and
       input registers are ungated; links are closed in reset (spec 10.1, 10.4).
     - ``test=resets``; gate-level runs from random and all-ones starts
   * - R5
     - With a toggle request, a reset of one domain leaves the other's view of the
       configuration undefined.
     - serious
     - Four-phase transfer of held values, each side sees the other's reset, one
       full transfer after either reset, links closed until the core has taken it
       (spec 10.1, 10.3).
     - ``test=resets`` (register reset in every cycle of a transfer, both resets)
   * - R6
     - The statistics SRAMs hold random words after power-up, and the first CTUs
       accumulate on them.
     - serious
     - All ten SRAMs are swept to zero after each core reset while the links stay
       closed (spec 10.1).
     - ``test=resets``; gate-level runs from random starts
   * - R7
     - A flat area hits one class on both sides of a bank swap; a class-only
       forwarding tag carries the old CTU's sum into the new bank.
     - serious
     - Forwarding compares ``{bank, class}``; the search starts three cycles after
       the last update of its bank (spec 11.6).
     - ``test=flat``
   * - R8
     - The bottom region of a column overwrites the deblocked row in place, and
       the next column's top region needs the old sample at its column -1.
     - moderate
     - The left ring's row -1 entry keeps that sample (spec 9.3, 11.5).
     - ``test=edges``, ``test=workload``
   * - R9
     - In a two-region-row CTU the left region is two slots back, not four.
     - moderate
     - Left-neighbour data is indexed by the region row inside the CTU (spec 2).
     - ``test=edges`` (height 2 mod 4)
   * - R10
     - An SRAM clock lead sized at SS is too small at FF, and one sized for FF
       breaks the skew limit at SS.
     - moderate
     - The lead is 25 ps at FF (about 44 ps at SS), flops within 30 ps at SS, and
       the remaining hold cells are in the cell budget.
     - clock-tree stage: balancing reads both corners (specification 10.6); run 19
       E met hold at SS and FF after repair, skew 116.6 ps at SS and 71.6 at FF
       with placement parasitics; not yet run on a routed database
   * - R11
     - The size target counts placed cells, the sizing rule counted synthesized
       ones.
     - moderate
     - Logic cells are counted at synthesis and on the first placed database after
       the tree and repair; ``CANDIDATES`` follows the placed count.
     - run table in ``runs/``

Cases from the second review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The last CTU of picture N is searched after picture N+1 has loaded its
       settings, so it uses N+1's lambda.
     - serious
     - Settings travel with the picture; each stage switches when the picture's
       first data reaches it (spec 8.1).
     - ``test=regs`` (back-to-back pictures with different lambda)
   * - S2
     - A register reset in mid-picture closes the links until a transfer that the
       core takes only at the next picture, which never comes.
     - serious
     - Only a core reset closes the links; after a register reset alone the core
       finishes the picture with its settings and takes the new transfer at the
       next picture (spec 10.1).
     - ``test=resets``
   * - S3
     - Several writes cannot reach one picture together: either they straddle
       pictures or the port deadlocks.
     - serious
     - Writes change only the register file; a COMMIT sends the whole file as one
       transfer, and a commit during an open transfer waits (spec 8.2).
     - ``test=regs``
   * - S4
     - Clipped chroma areas do not fill four-sample words and their packing was
       undefined on both links.
     - moderate
     - Every area row starts a new word; padding is zero on dbk and ignored on org
       (spec 3.3).
     - ``test=edges`` (tiny and clipped pictures)

Review of the clock-gating change
---------------------------------

The change of specification 10.4 and 11.7 (no cascaded gates, registered
enables, SRAM gate copies with a lead, leaf balancing) was reviewed against the
requirements, the specification and ``runs/04_clock_tree.rst``, without the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Work that the block starts itself (the statistics sweep after a core
       reset, the register bank's transfer when the core leaves reset) has no
       valid input, so a gate that only follows valid input and a non-empty
       pipeline never opens and the links stay closed.
     - serious
     - The RTL's activity terms include the sweep, the reset exit and the open
       handshakes (the bank's status gate opens on the synchronized core reset);
       specification 10.4 now lists them.
     - ``test=resets`` (core reset alone, links must reopen before the next
       picture); a reset followed by a long quiet stretch is not yet a run
   * - G2
     - A beat that arrives after an idle cycle is accepted at an edge that a
       gate driven only by last cycle's activity has gated off, so the item is
       lost.
     - serious
     - Each unit's gates also open on the unit's input valid, which is itself a
       flop, so the first beat is captured (specification 10.4).
     - ``test=workload`` and ``test=noise`` (paced input, idle cycles in every
       slot, every word compared with the model)
   * - G3
     - Balancing to the 97th percentile of flop arrivals leaves about 3% of
       flops up to 76 ps late, so with the SRAM lead the skew is about 120 ps
       even with every SRAM pin on target.
     - serious
     - The target is the latest flop unless the last percent spans more than
       15 ps, and every gate is copied per 60 um tile of its flops
       (specification 10.6). Still open: in run 19 E about nine late leaves
       behind classify's luma store gates leave 116.6 ps at SS.
     - the project's skew script at SS and FF (``scripts/checks/``) on run 19 E's
       tree with placement parasitics; not yet run on a routed database
   * - G4
     - With typical-only SRAM views (50 ps hold), register-driven SRAM inputs
       are 12 to 19 ps short of hold at FF even with the 25 ps lead, about
       1,000 to 3,000 hold buffers in the SRAM channels.
     - minor
     - The hold buffers are counted in the planned size (specification 12.3)
       and left to repair.
     - hold slack at FF in the sign-off run; not yet run
   * - G5
     - A window write that lands one cycle after its enable could be read by a
       filter that starts in that cycle.
     - moderate
     - The filter starts only after the strip and top write enables have been
       low for a cycle (specification 11.4).
     - ``test=edges`` and ``test=workload`` (every deblocked word compared)

The review also estimated the idle clock power of the upper tree at 1.6 to
2.8 mW against a workload of 20 to 45 mW, and SLVT leakage at 100 C as a risk
to the idle limit; neither was shown to fail, and both wait for the power
check on the routed database.

